include = "signoff/anc_tile2.limits.toml"
design = "designs/anc_tile2.json"

[files]
synth = "build/sixteen/anc_tile2/1_synth.v"
odb = "build/sixteen/anc_tile2/6_final.odb"
gds = "build/sixteen/anc_tile2/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/anc_tile2_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/anc_tile2_shift.sdc"]

# Error broadcast from err_q at the spine centre to eight tiles
[[timing.port]]
name = ["err_sign*", "err_valid", "hold"]
modes = ["func"]
input_ns = [0.0, 0.50]

# Register bus and reset from the context controller
[[timing.port]]
name = ["reg_sel", "reg_wr", "reg_addr*", "reg_wdata*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.50]

# Read data through the clamp and the OR of eight tiles
[[timing.port]]
name = ["reg_rdata*"]
modes = ["func"]
output_ns = [0.0, 0.50]

# Estimates through the clamp and the 17-bit pair add to pair_q
[[timing.port]]
name = ["est*"]
modes = ["func"]
output_ns = [0.0, 0.55]

# Scan and test ports at half a cycle
[[timing.port]]
name = ["scan_en", "test_mode", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.50]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.50]

# Scan shift keeps the tile's functional budgets, well inside the 10 ns cycle
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

# Clock from the tile's clock gate in the spine
[[timing.port]]
name = ["clk_smp"]
driver = "ICGx2_ASAP7_75t_R"

# Driver and load of every port
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps every flop for its scan twin and stitches the four chains of the two-notch tile, whose outputs the RTL ties low"

# Views committed from the release run, held against the ones that sign-off rebuilds
[[rebuilt]]
committed = "views/anc_tile2/anc_tile2.lef"
built = "build/sixteen/anc_tile2/views/final/anc_tile2.lef"

[[rebuilt]]
committed = "views/anc_tile2/anc_tile2_ss.lib"
built = "build/sixteen/anc_tile2/views/final/anc_tile2_ss.lib"

[[rebuilt]]
committed = "views/anc_tile2/anc_tile2_tt.lib"
built = "build/sixteen/anc_tile2/views/final/anc_tile2_tt.lib"

[[rebuilt]]
committed = "views/anc_tile2/anc_tile2_ff.lib"
built = "build/sixteen/anc_tile2/views/final/anc_tile2_ff.lib"
