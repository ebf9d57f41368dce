# Evaporite-SCC sign-off configuration of the current release, 1.3

include = "signoff/scc.limits.toml"
design = "design.json"

# The mutant check proves a surviving mutant harmless within a time-out, and
# proofs on this 80,000-cell design need longer than the default.
patience = 3

# cfg_clk is core_clk divided by two in the same generator, edge-aligned
related_clocks = [["core_clk", "cfg_clk"]]

# the layout variant judged, and the release 1.0 floorplan variant that shows
# the footprint handed off since release 1.0
[vars]
variant = "v1_3"
start = "base"

[files]
synth = "build/flow/results/asap7/scc/$variant/1_2_yosys.v"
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
reason = "Gray-coded write pointer from rx_clk_i into core_clk. A locked lane moves one bit per block. Several bits move only while the lane reports unlocked, at acquisition and one lane cycle after a lane reset has cleared the lock flag, and the core has seen the flag fall by then. The release decision and the stop watch act on the pointer only while the synchronized flag is high, and the underflow check, which acts on it always, can only drop a release that the fallen flag drops anyway"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_lane_rx.locked*"]
to = ["g_lane[*].u_buffer.u_locked_sync.*"]
reason = "lane lock flag from rx_clk_i into core_clk, a level held for at least one lane cycle (four core cycles). A lane reset can end a lock in the lane cycle after it starts, while the pointer is at 0 or 32, outside the release window"

[[crossing]]
scheme = "synchroniser"
from = ["u_aligner.g_lane[*].u_reader.read_pointer_gray*"]
to = ["g_lane[*].u_buffer.u_read_pointer_sync.*"]
reason = "Gray-coded read pointer from core_clk into rx_clk_i. It moves one bit per word while released, holds for 32 core cycles after the release falls, and is then cleared to 0, several bits at once, at least 32 core cycles before the next release. The lane reads it only after four lane cycles of the release flag, when it has settled"

[[crossing]]
scheme = "synchroniser"
from = ["u_aligner.g_lane[*].u_reader.release_flag*", "u_aligner.g_lane[*].u_reader.relock_flag*"]
to = ["g_lane[*].u_buffer.u_release_sync.*", "g_lane[*].u_buffer.u_relock_sync.*"]
reason = "release and relock flags from core_clk into rx_clk_i. A drop in the cycles after a release can end the release flag after a single core cycle. The lane uses the flag only to arm its overflow check after four lane cycles of it, against a read pointer that holds for 32 core cycles after the flag falls, so a short level raises no overflow whether it is caught or not. The relock flag is held until the lane reports unlocked, and lasts one core cycle only for a lane that has left lock by itself, which is in hunt or in a fresh confirm either way"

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

# the ports and, on each edge, their order, as release 1.0's flow places them
# at the floorplan; release 1.3's outline (289.17 um x 118.26 um, for 53%
# starting utilization) and the pins' shapes and places on it are its own
[frozen]
start = "build/flow/results/asap7/scc/$start/2_1_floorplan.odb"
keep = ["ports", "pin_order"]
reason = "release 1.3 keeps the port list and each edge's pin order handed off since release 1.0; its outline and pin places are new"
