# Placed timing at the slow corner with one mode's SDC: openroad -exit with SCC_ODB, SCC_SDC, SCC_REPORT

source /opt/orfs/flow/platforms/asap7/liberty_suppressions.tcl
suppress_message STA 1212
set lib_dir /opt/orfs/flow/platforms/asap7/lib/NLDM
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_2*] {
      read_liberty $lib
    }
  }
}
read_liberty $lib_dir/fakeregfile_64x64.lib
read_liberty $lib_dir/fakeram_256x128.lib
read_db $::env(SCC_ODB)
read_sdc $::env(SCC_SDC)
source /opt/orfs/flow/platforms/asap7/setRC.tcl
estimate_parasitics -placement

set report $::env(SCC_REPORT)
report_tns > $report
report_wns >> $report
report_worst_slack -min >> $report
report_check_types -max_slew -max_capacitance -violators >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
