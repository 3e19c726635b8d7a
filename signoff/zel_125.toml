include = ["signoff/zel_125.limits.toml", "signoff/zel.power.toml"]
name = "zel_125"
design = "design.json"
patience = 4

[files]
synth = "build/synth/zel_synth.v"
def = "build/zel/final/zel.def"
gds = "build/zel/final/zel.gds"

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
reason = "scan chains are stitched by location after the first global placement; scan_enable and test_mode are 0 in functional operation"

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
built = "build/zel/final/power_sources.toml"

# The 125 MHz part's own goals, set before release 2.0's first run and kept for release 2.1:
# release 1.1's die, and the synthesized-cell budget of the fixed outline (2,234,000 um2 with scan
# flops, 63% of the free rows) plus 12% for clock trees, ties, spare groups and repair buffers.
[[goal]]
figure = "die_area_um2"
max = 5342173.0

[[goal]]
figure = "cell_area_um2"
max = 2502000.0
