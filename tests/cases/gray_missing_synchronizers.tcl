# Bad database for the Gray report: lane 2's read pointer bus and bit 3 of lane 5's write pointer lose their
# first-stage names. openroad -no_init -exit with SCC_ODB (the routed database) and SCC_BAD_ODB (the copy)

read_db $::env(SCC_ODB)
set renamed 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set plain [string map {\\ {}} $name]
  if {[regexp {^g_lane\[2\]\.u_buffer\.u_read_pointer_sync\.stage0\[} $plain]
      || [regexp {^g_lane\[5\]\.u_buffer\.u_write_pointer_sync\.stage0\[3\]} $plain]} {
    $inst rename [string map {stage0 renamed0} $name]
    incr renamed
  }
}
if {$renamed != 7} {
  puts "gray_missing_synchronizers: renamed $renamed first stages, expected 7"
  exit 1
}
write_db $::env(SCC_BAD_ODB)
