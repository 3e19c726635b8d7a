include = ["signoff/zel.limits.toml", "signoff/zel.power.toml"]
name = "zel_eco"
design = "build/eco12/design.json"
patience = 4

# Release 1.2: the step_min change and the spare cells, made by the ECO stage on release 1.1's
# routed database before fill. The design file and RTL are the patched copy that make builds.
[files]
synth = "build/eco12/synth/zel_synth.v"
def = "build/zel12/final/zel.def"
gds = "build/zel12/final/zel.gds"

[frozen]
start = "build/zel/eco/zel.def"
keep = ["placement", "pins", "pin_order", "outline"]
reason = "release 1.2 is an ECO on release 1.1's routed database: new cells in free sites only, and the outline, pins and pin order of release 1.1"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/zel_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zel_shift.sdc"]

[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement, and the ECO's new and spare flops join them; scan_enable and test_mode are 0 in functional operation"

[decks]
extra_rules = false

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.u_read.read_gray", "u_fifo.u_write.write_gray", "u_fifo.u_read.u_phase.phase", "u_fifo.u_write.u_phase.phase"]
reason = "Gray-coded FIFO pointers and the Gray-coded reset phase of each FIFO side, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_pix_n", "rst_fab_n"]
modes = ["func"]
reason = "asynchronous reset pins, asserted at once and released through a reset synchronizer in each domain and in the BIST unit"

[[rebuilt]]
committed = "signoff/zel.power.toml"
built = "build/zel12/final/power_sources.toml"

# Release 1.2's own goals, set before its first run: release 1.1's die and cell-area goals, and
# no cell of release 1.1's routed database moved or removed.
[[goal]]
figure = "die_area_um2"
max = 5342173.0

[[goal]]
figure = "cell_area_um2"
max = 2451000.0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0
