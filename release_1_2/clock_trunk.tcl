# Before the tree builder: release 1.0's trunk and net list, with no dummy loads

source $::env(SCC_ROOT)/flow/scripts/clock_trunk.tcl

# Dummy loads
# In release 1.1 the builder balanced its branches with 1,109 dummy loads,
# 1.8 mW and 130.5 um2 in the workload. The leaf trim after the tree evens
# out the branches instead. BUFx4 leaves would save about 1 mW more, but they
# made the core tree's skew 9 ps and its latest register 5 ps worse by the
# estimate, which scan_clk's skew over all trees cannot spare (run r16).
set ::env(CTS_ARGS) [string map {"-sink_clustering_enable" "-sink_clustering_enable -dont_use_dummy_load"} $::env(CTS_ARGS)]
puts "clock_trunk: tree builder arguments $::env(CTS_ARGS)"
