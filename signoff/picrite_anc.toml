include = "signoff/picrite_anc.limits.toml"
design = "design.json"

[files]
synth = "build/picrite_anc/1_synth.v"
odb = "build/picrite_anc/6_final.odb"
gds = "build/picrite_anc/6_final.gds"

# Hardened tile, placed eight times on VDD_NB
[[macro]]
name = "anc_tile"
lef = "build/anc_tile/views/final/anc_tile.lef"
gds = "build/anc_tile/6_final.gds"
report = "build/signoff_anc_tile/report.json"
lib = { slow = "build/anc_tile/views/final/anc_tile_ss.lib", typical = "build/anc_tile/views/final/anc_tile_tt.lib", fast = "build/anc_tile/views/final/anc_tile_ff.lib" }

[[macro]]
name = "fakeram_256x64"

[[mode]]
name = "func"
sdc = ["constraints/picrite_anc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/picrite_anc_shift.sdc"]

[[mode]]
name = "tiles_off"
sdc = ["constraints/picrite_anc_tiles_off.sdc"]

# Regulator request, a clk_smp register ORed with test_mode
[[timing.port]]
name = ["pwr_nb_on"]
modes = ["func", "tiles_off"]
output_ns = [0.0, 0.5]

# AHB reset, released on an hclk edge as AHB-Lite requires, with the other
# AHB inputs' budget
[[timing.port]]
name = ["hresetn"]
modes = ["func", "tiles_off"]
input_ns = [0.0, 1.1]

# rst_smp_n, asserted asynchronously and released through anc_rst_sync.
# hresetn is released on an hclk edge, as AHB-Lite requires, and is an
# ordinary hclk input.
[[crossing]]
scheme = "reset"
from = ["rst_smp_n"]
modes = ["func", "tiles_off"]
reason = "outside pin, released through the two flops of its own domain"

[[crossing]]
scheme = "other"
from = ["rst_smp_n"]
modes = ["shift"]
reason = "scan shift runs with the reset released; the reset synchronizer is no scan flop and holds its state"

# Scan data outside shift
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["g_tile[*].u_tile.scan_in"]
modes = ["func", "tiles_off"]
reason = "scan inputs carry no data outside shift: scan_en is held low, so no flop behind a tile's scan_in captures them"

# Outside pin
[[crossing]]
scheme = "synchroniser"
from = ["pwr_nb_good"]
reason = "regulator power-good, an outside pin with no timing relation to clk_smp"

# Four-phase handshake
[[crossing]]
scheme = "synchroniser"
from = ["request"]
reason = "handshake request from hclk, synchronized in clk_smp, acted on at its rising edge"

[[crossing]]
scheme = "synchroniser"
from = ["acknowledge"]
reason = "handshake acknowledge from clk_smp, synchronized in hclk"

[[crossing]]
scheme = "qualified"
from = ["bridge_address", "bridge_write", "bridge_wdata"]
reason = "address, write flag and data change only when a transfer is taken, and an hclk reset clears them 5 ns after it has dropped the request, so they hold while clk_smp may start from them, which it does after the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["acknowledge_data", "acknowledge_error"]
reason = "read data and error change only when an access ends, and a clk_smp reset clears them only once the request is seen low, so they hold while hclk may complete from them, which it does after the synchronized acknowledge rises"

# Reset states passed between the domains, and the interrupt level
[[crossing]]
scheme = "synchroniser"
from = ["ahb_running"]
reason = "hclk reset state, an hclk register, passed to clk_smp through two flops in assertion and release"

[[crossing]]
scheme = "synchroniser"
from = ["smp_rst_n"]
reason = "clk_smp reset state, passed to hclk through two flops in assertion and release"

[[crossing]]
scheme = "synchroniser"
from = ["irq_level"]
reason = "interrupt level, a clk_smp register, synchronized into hclk"

# The top's own chains are stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in[32]", "scan_in[33]", "scan_in[34]", "scan_in[35]", "scan_out[32]", "scan_out[33]", "scan_out[34]", "scan_out[35]"]
stage = "layout"
reason = "the layout flow swaps every flop for its scan twin and stitches chains 32 to 35, whose outputs the RTL ties low"

# Bumps: 16 um pads on a 50 um pitch, VDD_NB over the tile columns and VDD_AON over the
# spine, each alternating with VSS. The feed points lie on the net's M9 straps under each
# pad and follow the die, so they are written by flow/top/bumps.py --toml FILE from the
# routed database.
[power]
mode = "func"
sources.VDD_NB = [["M9", 11.472, 21.23], ["M9", 11.472, 25.23], ["M9", 11.472, 29.23], ["M9", 11.472, 33.23], ["M9", 15.472, 21.23], ["M9", 15.472, 25.23], ["M9", 15.472, 29.23], ["M9", 15.472, 33.23], ["M9", 19.472, 21.23], ["M9", 19.472, 25.23], ["M9", 19.472, 29.23], ["M9", 19.472, 33.23], ["M9", 11.472, 121.23], ["M9", 11.472, 125.23], ["M9", 11.472, 129.23], ["M9", 11.472, 133.23], ["M9", 15.472, 121.23], ["M9", 15.472, 125.23], ["M9", 15.472, 129.23], ["M9", 15.472, 133.23], ["M9", 19.472, 121.23], ["M9", 19.472, 125.23], ["M9", 19.472, 129.23], ["M9", 19.472, 133.23], ["M9", 11.472, 221.23], ["M9", 11.472, 225.23], ["M9", 11.472, 229.23], ["M9", 11.472, 233.23], ["M9", 15.472, 221.23], ["M9", 15.472, 225.23], ["M9", 15.472, 229.23], ["M9", 15.472, 233.23], ["M9", 19.472, 221.23], ["M9", 19.472, 225.23], ["M9", 19.472, 229.23], ["M9", 19.472, 233.23], ["M9", 11.472, 321.23], ["M9", 11.472, 325.23], ["M9", 11.472, 329.23], ["M9", 11.472, 333.23], ["M9", 15.472, 321.23], ["M9", 15.472, 325.23], ["M9", 15.472, 329.23], ["M9", 15.472, 333.23], ["M9", 19.472, 321.23], ["M9", 19.472, 325.23], ["M9", 19.472, 329.23], ["M9", 19.472, 333.23], ["M9", 112.688, 21.23], ["M9", 112.688, 25.23], ["M9", 112.688, 29.23], ["M9", 112.688, 33.23], ["M9", 116.688, 21.23], ["M9", 116.688, 25.23], ["M9", 116.688, 29.23], ["M9", 116.688, 33.23], ["M9", 120.688, 21.23], ["M9", 120.688, 25.23], ["M9", 120.688, 29.23], ["M9", 120.688, 33.23], ["M9", 112.688, 121.23], ["M9", 112.688, 125.23], ["M9", 112.688, 129.23], ["M9", 112.688, 133.23], ["M9", 116.688, 121.23], ["M9", 116.688, 125.23], ["M9", 116.688, 129.23], ["M9", 116.688, 133.23], ["M9", 120.688, 121.23], ["M9", 120.688, 125.23], ["M9", 120.688, 129.23], ["M9", 120.688, 133.23], ["M9", 112.688, 221.23], ["M9", 112.688, 225.23], ["M9", 112.688, 229.23], ["M9", 112.688, 233.23], ["M9", 116.688, 221.23], ["M9", 116.688, 225.23], ["M9", 116.688, 229.23], ["M9", 116.688, 233.23], ["M9", 120.688, 221.23], ["M9", 120.688, 225.23], ["M9", 120.688, 229.23], ["M9", 120.688, 233.23], ["M9", 112.688, 321.23], ["M9", 112.688, 325.23], ["M9", 112.688, 329.23], ["M9", 112.688, 333.23], ["M9", 116.688, 321.23], ["M9", 116.688, 325.23], ["M9", 116.688, 329.23], ["M9", 116.688, 333.23], ["M9", 120.688, 321.23], ["M9", 120.688, 325.23], ["M9", 120.688, 329.23], ["M9", 120.688, 333.23]]
sources.VDD_AON = [["M9", 62.08, 71.23], ["M9", 62.08, 75.23], ["M9", 62.08, 79.23], ["M9", 62.08, 83.23], ["M9", 66.08, 71.23], ["M9", 66.08, 75.23], ["M9", 66.08, 79.23], ["M9", 66.08, 83.23], ["M9", 70.08, 71.23], ["M9", 70.08, 75.23], ["M9", 70.08, 79.23], ["M9", 70.08, 83.23], ["M9", 62.08, 171.23], ["M9", 62.08, 175.23], ["M9", 62.08, 179.23], ["M9", 62.08, 183.23], ["M9", 66.08, 171.23], ["M9", 66.08, 175.23], ["M9", 66.08, 179.23], ["M9", 66.08, 183.23], ["M9", 70.08, 171.23], ["M9", 70.08, 175.23], ["M9", 70.08, 179.23], ["M9", 70.08, 183.23], ["M9", 62.08, 271.23], ["M9", 62.08, 275.23], ["M9", 62.08, 279.23], ["M9", 62.08, 283.23], ["M9", 66.08, 271.23], ["M9", 66.08, 275.23], ["M9", 66.08, 279.23], ["M9", 66.08, 283.23], ["M9", 70.08, 271.23], ["M9", 70.08, 275.23], ["M9", 70.08, 279.23], ["M9", 70.08, 283.23], ["M9", 62.08, 371.23], ["M9", 62.08, 375.23], ["M9", 62.08, 379.23], ["M9", 62.08, 383.23], ["M9", 66.08, 371.23], ["M9", 66.08, 375.23], ["M9", 66.08, 379.23], ["M9", 66.08, 383.23], ["M9", 70.08, 371.23], ["M9", 70.08, 375.23], ["M9", 70.08, 379.23], ["M9", 70.08, 383.23]]
sources.VSS = [["M9", 13.472, 71.23], ["M9", 13.472, 75.23], ["M9", 13.472, 79.23], ["M9", 13.472, 83.23], ["M9", 17.472, 71.23], ["M9", 17.472, 75.23], ["M9", 17.472, 79.23], ["M9", 17.472, 83.23], ["M9", 21.472, 71.23], ["M9", 21.472, 75.23], ["M9", 21.472, 79.23], ["M9", 21.472, 83.23], ["M9", 13.472, 171.23], ["M9", 13.472, 175.23], ["M9", 13.472, 179.23], ["M9", 13.472, 183.23], ["M9", 17.472, 171.23], ["M9", 17.472, 175.23], ["M9", 17.472, 179.23], ["M9", 17.472, 183.23], ["M9", 21.472, 171.23], ["M9", 21.472, 175.23], ["M9", 21.472, 179.23], ["M9", 21.472, 183.23], ["M9", 13.472, 271.23], ["M9", 13.472, 275.23], ["M9", 13.472, 279.23], ["M9", 13.472, 283.23], ["M9", 17.472, 271.23], ["M9", 17.472, 275.23], ["M9", 17.472, 279.23], ["M9", 17.472, 283.23], ["M9", 21.472, 271.23], ["M9", 21.472, 275.23], ["M9", 21.472, 279.23], ["M9", 21.472, 283.23], ["M9", 13.472, 371.23], ["M9", 13.472, 375.23], ["M9", 13.472, 379.23], ["M9", 13.472, 383.23], ["M9", 17.472, 371.23], ["M9", 17.472, 375.23], ["M9", 17.472, 379.23], ["M9", 17.472, 383.23], ["M9", 21.472, 371.23], ["M9", 21.472, 375.23], ["M9", 21.472, 379.23], ["M9", 21.472, 383.23], ["M9", 60.08, 21.23], ["M9", 60.08, 25.23], ["M9", 60.08, 29.23], ["M9", 60.08, 33.23], ["M9", 64.08, 21.23], ["M9", 64.08, 25.23], ["M9", 64.08, 29.23], ["M9", 64.08, 33.23], ["M9", 68.08, 21.23], ["M9", 68.08, 25.23], ["M9", 68.08, 29.23], ["M9", 68.08, 33.23], ["M9", 60.08, 121.23], ["M9", 60.08, 125.23], ["M9", 60.08, 129.23], ["M9", 60.08, 133.23], ["M9", 64.08, 121.23], ["M9", 64.08, 125.23], ["M9", 64.08, 129.23], ["M9", 64.08, 133.23], ["M9", 68.08, 121.23], ["M9", 68.08, 125.23], ["M9", 68.08, 129.23], ["M9", 68.08, 133.23], ["M9", 60.08, 221.23], ["M9", 60.08, 225.23], ["M9", 60.08, 229.23], ["M9", 60.08, 233.23], ["M9", 64.08, 221.23], ["M9", 64.08, 225.23], ["M9", 64.08, 229.23], ["M9", 64.08, 233.23], ["M9", 68.08, 221.23], ["M9", 68.08, 225.23], ["M9", 68.08, 229.23], ["M9", 68.08, 233.23], ["M9", 60.08, 321.23], ["M9", 60.08, 325.23], ["M9", 60.08, 329.23], ["M9", 60.08, 333.23], ["M9", 64.08, 321.23], ["M9", 64.08, 325.23], ["M9", 64.08, 329.23], ["M9", 64.08, 333.23], ["M9", 68.08, 321.23], ["M9", 68.08, 325.23], ["M9", 68.08, 329.23], ["M9", 68.08, 333.23], ["M9", 110.688, 71.23], ["M9", 110.688, 75.23], ["M9", 110.688, 79.23], ["M9", 110.688, 83.23], ["M9", 114.688, 71.23], ["M9", 114.688, 75.23], ["M9", 114.688, 79.23], ["M9", 114.688, 83.23], ["M9", 118.688, 71.23], ["M9", 118.688, 75.23], ["M9", 118.688, 79.23], ["M9", 118.688, 83.23], ["M9", 110.688, 171.23], ["M9", 110.688, 175.23], ["M9", 110.688, 179.23], ["M9", 110.688, 183.23], ["M9", 114.688, 171.23], ["M9", 114.688, 175.23], ["M9", 114.688, 179.23], ["M9", 114.688, 183.23], ["M9", 118.688, 171.23], ["M9", 118.688, 175.23], ["M9", 118.688, 179.23], ["M9", 118.688, 183.23], ["M9", 110.688, 271.23], ["M9", 110.688, 275.23], ["M9", 110.688, 279.23], ["M9", 110.688, 283.23], ["M9", 114.688, 271.23], ["M9", 114.688, 275.23], ["M9", 114.688, 279.23], ["M9", 114.688, 283.23], ["M9", 118.688, 271.23], ["M9", 118.688, 275.23], ["M9", 118.688, 279.23], ["M9", 118.688, 283.23], ["M9", 110.688, 371.23], ["M9", 110.688, 375.23], ["M9", 110.688, 379.23], ["M9", 110.688, 383.23], ["M9", 114.688, 371.23], ["M9", 114.688, 375.23], ["M9", 114.688, 379.23], ["M9", 114.688, 383.23], ["M9", 118.688, 371.23], ["M9", 118.688, 375.23], ["M9", 118.688, 379.23], ["M9", 118.688, 383.23]]

# AHB-Lite transfer type
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave treats SEQ and NONSEQ alike, so only htrans[1] (active transfer) is read"

# Committed abstract and timing models, written by make top-views-final and copied by make views-commit
[[rebuilt]]
committed = "views/picrite_anc/picrite_anc.lef"
built = "build/picrite_anc/views/final/picrite_anc.lef"

[[rebuilt]]
committed = "views/picrite_anc/picrite_anc_ss.lib"
built = "build/picrite_anc/views/final/picrite_anc_ss.lib"

[[rebuilt]]
committed = "views/picrite_anc/picrite_anc_tt.lib"
built = "build/picrite_anc/views/final/picrite_anc_tt.lib"

[[rebuilt]]
committed = "views/picrite_anc/picrite_anc_ff.lib"
built = "build/picrite_anc/views/final/picrite_anc_ff.lib"
