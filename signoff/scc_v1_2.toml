# Evaporite-SCC release 1.2 sign-off configuration: release 1.1's function,
# built anew by release 1.2's flow for less power and area

include = "signoff/scc.limits.toml"
design = "release_1_2/design.json"

# The mutant check proves a surviving mutant harmless within a time-out, and
# proofs on this 80,000-cell design need longer than the default.
patience = 3

# cfg_clk is core_clk divided by two in the same generator, edge-aligned
related_clocks = [["core_clk", "cfg_clk"]]

# the release 1.2 variant judged, and the release 1.0 variant whose
# floorplan shows the footprint that release 1.1 handed off
[vars]
variant = "v1_2"
start = "base"

[files]
synth = "build/flow/results/asap7/scc/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/scc/$variant/6_final.odb"
gds = "build/flow/results/asap7/scc/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["release_1_2/func.sdc"]

[[mode]]
name = "shift"
sdc = ["release_1_2/shift.sdc"]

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

# release 1.1's ports, pin shapes, pin order and outline, as release 1.0's
# flow places them at the floorplan, so that the chip's LEF does not change
[frozen]
start = "build/flow/results/asap7/scc/$start/2_1_floorplan.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.2 rebuilds release 1.1 on the same footprint"

# 5% below release 1.1's 107.2 mW (run r12), same workload and window
[[goal]]
figure = "power_mw"
max = 101.8

# 5% below release 1.1's 11,670.4 um2 of cells (run r12)
[[goal]]
figure = "cell_area_um2"
max = 11087

# Flat timing of a block inside a top has read hold 4 to 6 ps worse than the
# block alone, and this block is placed four times in the receiver.
[[goal]]
figure = "hold_slack_ns"
min = 0.006

# The recovery may spend about 5 ps of release 1.1's worst setup margin
# (19.6 ps, run r12).
[[goal]]
figure = "setup_slack_ns"
min = 0.015
