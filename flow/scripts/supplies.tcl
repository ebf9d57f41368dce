# Supply pins of the cells that placement, the tree and repair added
# global_connect skips cells marked do-not-touch, such as the clock trunk
# buffers, so their mark is lifted while they are connected.
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend held $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
