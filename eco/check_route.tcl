# The router's rule check over one box of a routed design, in a session of
# its own (a second check in one session reads the design as the first one
# found it). Run by eco/apply.tcl on the patched database written as DEF.
# SCC_CHECK_DEF, SCC_CHECK_BOX (database units) and SCC_CHECK_REPORT; LEFs
# as the flow reads them.
if {[info exists ::env(NUM_CORES)]} {
  set_thread_count $::env(NUM_CORES)
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
if {[info exists ::env(ADDITIONAL_LEFS)]} {
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
}
read_def $::env(SCC_CHECK_DEF)
file delete $::env(SCC_CHECK_REPORT)
drt::check_drc -box $::env(SCC_CHECK_BOX) -output_file $::env(SCC_CHECK_REPORT) -marker_name eco_check
if {![file exists $::env(SCC_CHECK_REPORT)]} {
  error "check_route: the rule check wrote no report"
}
puts "check_route: [[[ord::get_db_block] findMarkerCategory eco_check] getMarkerCount] markers in $::env(SCC_CHECK_BOX)"
