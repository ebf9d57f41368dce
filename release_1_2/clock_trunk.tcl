# Before the tree builder: release 1.0's trunk and net list, with smaller
# leaf buffers and no dummy loads

source $::env(SCC_ROOT)/flow/scripts/clock_trunk.tcl

# Leaf buffers and dummy loads
# In release 1.1 the builder chose BUFx8 for each leaf cluster of about nine
# registers, and balanced its branches with 1,109 dummy loads: together 9.3
# and 1.8 mW of the clock network's 11.1 mW in the workload. BUFx4 drives such
# a cluster within the slew limit, and the leaf trim after the tree evens out
# the branches instead of the dummy loads.
set ::env(CTS_ARGS) [string map {"-sink_clustering_enable" "-sink_clustering_enable -sink_clustering_buffer BUFx4_ASAP7_75t_L -dont_use_dummy_load"} $::env(CTS_ARGS)]
puts "clock_trunk: tree builder arguments $::env(CTS_ARGS)"
