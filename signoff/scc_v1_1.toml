# Evaporite-SCC release 1.1 sign-off configuration: the functional ECO on the
# release 1.0 layout, with the patched RTL and testbench of eco/

include = "signoff/scc.limits.toml"
design = "eco/design.json"

# The mutant check proves a surviving mutant harmless within a time-out, and
# proofs on this 80,000-cell design need longer than the default.
patience = 3

# cfg_clk is core_clk divided by two in the same generator, edge-aligned
related_clocks = [["core_clk", "cfg_clk"]]

# the ECO variant judged and the release 1.0 variant that it starts from
[vars]
variant = "base_eco_v1_1"
start = "base_eco"

# the synthesized patched RTL stands as the netlist for equivalence
[files]
synth = "build/flow/results/asap7/scc/v1_1_synth/1_2_yosys.v"
odb = "build/flow/results/asap7/scc/$variant/6_final.odb"
gds = "build/flow/results/asap7/scc/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the kit's register file model has the wrong ports, and its RAM model ORs writes
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "cfg_rst_n", "rx_rst_n_*"]
reason = "asynchronous reset pins, each released through a two-stage reset synchronizer in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_lane_rx.write_pointer_gray*"]
to = ["g_lane[*].u_buffer.u_write_pointer_sync.*"]
reason = "Gray-coded write pointer from rx_clk_i into core_clk, one bit changes per block"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_lane_rx.locked*"]
to = ["g_lane[*].u_buffer.u_locked_sync.*"]
reason = "lane lock flag from rx_clk_i into core_clk, a level held for many blocks"

[[crossing]]
scheme = "synchroniser"
from = ["u_aligner.g_lane[*].u_reader.read_pointer_gray*"]
to = ["g_lane[*].u_buffer.u_read_pointer_sync.*"]
reason = "Gray-coded read pointer from core_clk into rx_clk_i, one bit changes per word"

[[crossing]]
scheme = "synchroniser"
from = ["u_aligner.g_lane[*].u_reader.release_flag*", "u_aligner.g_lane[*].u_reader.relock_flag*"]
to = ["g_lane[*].u_buffer.u_release_sync.*", "g_lane[*].u_buffer.u_relock_sync.*"]
reason = "release and relock flags from core_clk into rx_clk_i, levels held for at least 32 core cycles"

# scan flops, chains and their ports are added in the layout
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan replacement and chain stitching are done on the placed database"

# AXI4-Lite ports that the register map fixes
[[allow]]
what = "constant_output"
names = ["s_axi_rresp", "s_axi_bresp[0]"]
reason = "reads are always OKAY and writes OKAY or SLVERR, so these response bits are always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "registers are 32 bits at word offsets, so the byte address bits are ignored"

# release 1.0 layout, kept but for the cells and nets of the change list
[frozen]
start = "build/flow/results/asap7/scc/$start/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "release 1.1 changes one register's reset value on the signed-off layout"

[[goal]]
figure = "cells_moved"
max = 0

# The change list adds one AO21 and touches no start cell.
[[goal]]
figure = "cells_added"
max = 1

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The stage routes the change list's four nets (three start nets rewired and
# the new one) and any held net whose wires stop their route. In its route
# (run r12) one such neighbour moved too, an M2 wire beside the new cell that
# the old D net could not pass: five nets in all.
[[goal]]
figure = "nets_rerouted"
max = 5
