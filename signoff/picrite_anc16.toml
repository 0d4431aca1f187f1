include = "signoff/picrite_anc16.limits.toml"
design = "designs/picrite_anc16.json"

[files]
synth = "build/sixteen/picrite_anc16/1_synth.v"
odb = "build/sixteen/picrite_anc16/6_final.odb"
gds = "build/sixteen/picrite_anc16/6_final.gds"

# Hardened tile, placed eight times on VDD_NB
[[macro]]
name = "anc_tile2"
lef = "build/sixteen/anc_tile2/views/final/anc_tile2.lef"
gds = "build/sixteen/anc_tile2/6_final.gds"
report = "build/sixteen/signoff_anc_tile2/report.json"
lib = { slow = "build/sixteen/anc_tile2/views/final/anc_tile2_ss.lib", typical = "build/sixteen/anc_tile2/views/final/anc_tile2_tt.lib", fast = "build/sixteen/anc_tile2/views/final/anc_tile2_ff.lib" }

[[macro]]
name = "fakeram_256x64"

[[mode]]
name = "func"
sdc = ["constraints/picrite_anc16_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/picrite_anc16_shift.sdc"]

[[mode]]
name = "tiles_off"
sdc = ["constraints/picrite_anc16_tiles_off.sdc"]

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
sources.VDD_NB = [["M9", 28.112, 15.35], ["M9", 28.112, 19.35], ["M9", 28.112, 23.35], ["M9", 28.112, 27.35], ["M9", 32.112, 15.35], ["M9", 32.112, 19.35], ["M9", 32.112, 23.35], ["M9", 32.112, 27.35], ["M9", 36.112, 15.35], ["M9", 36.112, 19.35], ["M9", 36.112, 23.35], ["M9", 36.112, 27.35], ["M9", 28.112, 115.35], ["M9", 28.112, 119.35], ["M9", 28.112, 123.35], ["M9", 28.112, 127.35], ["M9", 32.112, 115.35], ["M9", 32.112, 119.35], ["M9", 32.112, 123.35], ["M9", 32.112, 127.35], ["M9", 36.112, 115.35], ["M9", 36.112, 119.35], ["M9", 36.112, 123.35], ["M9", 36.112, 127.35], ["M9", 28.112, 215.35], ["M9", 28.112, 219.35], ["M9", 28.112, 223.35], ["M9", 28.112, 227.35], ["M9", 32.112, 215.35], ["M9", 32.112, 219.35], ["M9", 32.112, 223.35], ["M9", 32.112, 227.35], ["M9", 36.112, 215.35], ["M9", 36.112, 219.35], ["M9", 36.112, 223.35], ["M9", 36.112, 227.35], ["M9", 28.112, 315.35], ["M9", 28.112, 319.35], ["M9", 28.112, 323.35], ["M9", 28.112, 327.35], ["M9", 32.112, 315.35], ["M9", 32.112, 319.35], ["M9", 32.112, 323.35], ["M9", 32.112, 327.35], ["M9", 36.112, 315.35], ["M9", 36.112, 319.35], ["M9", 36.112, 323.35], ["M9", 36.112, 327.35], ["M9", 28.112, 415.35], ["M9", 28.112, 419.35], ["M9", 28.112, 423.35], ["M9", 28.112, 427.35], ["M9", 32.112, 415.35], ["M9", 32.112, 419.35], ["M9", 32.112, 423.35], ["M9", 32.112, 427.35], ["M9", 36.112, 415.35], ["M9", 36.112, 419.35], ["M9", 36.112, 423.35], ["M9", 36.112, 427.35], ["M9", 28.112, 515.35], ["M9", 28.112, 519.35], ["M9", 28.112, 523.35], ["M9", 28.112, 527.35], ["M9", 32.112, 515.35], ["M9", 32.112, 519.35], ["M9", 32.112, 523.35], ["M9", 32.112, 527.35], ["M9", 36.112, 515.35], ["M9", 36.112, 519.35], ["M9", 36.112, 523.35], ["M9", 36.112, 527.35], ["M9", 130.608, 15.35], ["M9", 130.608, 19.35], ["M9", 130.608, 23.35], ["M9", 130.608, 27.35], ["M9", 134.608, 15.35], ["M9", 134.608, 19.35], ["M9", 134.608, 23.35], ["M9", 134.608, 27.35], ["M9", 138.608, 15.35], ["M9", 138.608, 19.35], ["M9", 138.608, 23.35], ["M9", 138.608, 27.35], ["M9", 130.608, 115.35], ["M9", 130.608, 119.35], ["M9", 130.608, 123.35], ["M9", 130.608, 127.35], ["M9", 134.608, 115.35], ["M9", 134.608, 119.35], ["M9", 134.608, 123.35], ["M9", 134.608, 127.35], ["M9", 138.608, 115.35], ["M9", 138.608, 119.35], ["M9", 138.608, 123.35], ["M9", 138.608, 127.35], ["M9", 130.608, 215.35], ["M9", 130.608, 219.35], ["M9", 130.608, 223.35], ["M9", 130.608, 227.35], ["M9", 134.608, 215.35], ["M9", 134.608, 219.35], ["M9", 134.608, 223.35], ["M9", 134.608, 227.35], ["M9", 138.608, 215.35], ["M9", 138.608, 219.35], ["M9", 138.608, 223.35], ["M9", 138.608, 227.35], ["M9", 130.608, 315.35], ["M9", 130.608, 319.35], ["M9", 130.608, 323.35], ["M9", 130.608, 327.35], ["M9", 134.608, 315.35], ["M9", 134.608, 319.35], ["M9", 134.608, 323.35], ["M9", 134.608, 327.35], ["M9", 138.608, 315.35], ["M9", 138.608, 319.35], ["M9", 138.608, 323.35], ["M9", 138.608, 327.35], ["M9", 130.608, 415.35], ["M9", 130.608, 419.35], ["M9", 130.608, 423.35], ["M9", 130.608, 427.35], ["M9", 134.608, 415.35], ["M9", 134.608, 419.35], ["M9", 134.608, 423.35], ["M9", 134.608, 427.35], ["M9", 138.608, 415.35], ["M9", 138.608, 419.35], ["M9", 138.608, 423.35], ["M9", 138.608, 427.35], ["M9", 130.608, 515.35], ["M9", 130.608, 519.35], ["M9", 130.608, 523.35], ["M9", 130.608, 527.35], ["M9", 134.608, 515.35], ["M9", 134.608, 519.35], ["M9", 134.608, 523.35], ["M9", 134.608, 527.35], ["M9", 138.608, 515.35], ["M9", 138.608, 519.35], ["M9", 138.608, 523.35], ["M9", 138.608, 527.35]]
sources.VDD_AON = [["M9", 79.36, 65.35], ["M9", 79.36, 69.35], ["M9", 79.36, 73.35], ["M9", 79.36, 77.35], ["M9", 83.36, 65.35], ["M9", 83.36, 69.35], ["M9", 83.36, 73.35], ["M9", 83.36, 77.35], ["M9", 87.36, 65.35], ["M9", 87.36, 69.35], ["M9", 87.36, 73.35], ["M9", 87.36, 77.35], ["M9", 79.36, 165.35], ["M9", 79.36, 169.35], ["M9", 79.36, 173.35], ["M9", 79.36, 177.35], ["M9", 83.36, 165.35], ["M9", 83.36, 169.35], ["M9", 83.36, 173.35], ["M9", 83.36, 177.35], ["M9", 87.36, 165.35], ["M9", 87.36, 169.35], ["M9", 87.36, 173.35], ["M9", 87.36, 177.35], ["M9", 79.36, 265.35], ["M9", 79.36, 269.35], ["M9", 79.36, 273.35], ["M9", 79.36, 277.35], ["M9", 83.36, 265.35], ["M9", 83.36, 269.35], ["M9", 83.36, 273.35], ["M9", 83.36, 277.35], ["M9", 87.36, 265.35], ["M9", 87.36, 269.35], ["M9", 87.36, 273.35], ["M9", 87.36, 277.35], ["M9", 79.36, 365.35], ["M9", 79.36, 369.35], ["M9", 79.36, 373.35], ["M9", 79.36, 377.35], ["M9", 83.36, 365.35], ["M9", 83.36, 369.35], ["M9", 83.36, 373.35], ["M9", 83.36, 377.35], ["M9", 87.36, 365.35], ["M9", 87.36, 369.35], ["M9", 87.36, 373.35], ["M9", 87.36, 377.35], ["M9", 79.36, 465.35], ["M9", 79.36, 469.35], ["M9", 79.36, 473.35], ["M9", 79.36, 477.35], ["M9", 83.36, 465.35], ["M9", 83.36, 469.35], ["M9", 83.36, 473.35], ["M9", 83.36, 477.35], ["M9", 87.36, 465.35], ["M9", 87.36, 469.35], ["M9", 87.36, 473.35], ["M9", 87.36, 477.35]]
sources.VSS = [["M9", 30.112, 65.35], ["M9", 30.112, 69.35], ["M9", 30.112, 73.35], ["M9", 30.112, 77.35], ["M9", 34.112, 65.35], ["M9", 34.112, 69.35], ["M9", 34.112, 73.35], ["M9", 34.112, 77.35], ["M9", 38.112, 65.35], ["M9", 38.112, 69.35], ["M9", 38.112, 73.35], ["M9", 38.112, 77.35], ["M9", 30.112, 165.35], ["M9", 30.112, 169.35], ["M9", 30.112, 173.35], ["M9", 30.112, 177.35], ["M9", 34.112, 165.35], ["M9", 34.112, 169.35], ["M9", 34.112, 173.35], ["M9", 34.112, 177.35], ["M9", 38.112, 165.35], ["M9", 38.112, 169.35], ["M9", 38.112, 173.35], ["M9", 38.112, 177.35], ["M9", 30.112, 265.35], ["M9", 30.112, 269.35], ["M9", 30.112, 273.35], ["M9", 30.112, 277.35], ["M9", 34.112, 265.35], ["M9", 34.112, 269.35], ["M9", 34.112, 273.35], ["M9", 34.112, 277.35], ["M9", 38.112, 265.35], ["M9", 38.112, 269.35], ["M9", 38.112, 273.35], ["M9", 38.112, 277.35], ["M9", 30.112, 365.35], ["M9", 30.112, 369.35], ["M9", 30.112, 373.35], ["M9", 30.112, 377.35], ["M9", 34.112, 365.35], ["M9", 34.112, 369.35], ["M9", 34.112, 373.35], ["M9", 34.112, 377.35], ["M9", 38.112, 365.35], ["M9", 38.112, 369.35], ["M9", 38.112, 373.35], ["M9", 38.112, 377.35], ["M9", 30.112, 465.35], ["M9", 30.112, 469.35], ["M9", 30.112, 473.35], ["M9", 30.112, 477.35], ["M9", 34.112, 465.35], ["M9", 34.112, 469.35], ["M9", 34.112, 473.35], ["M9", 34.112, 477.35], ["M9", 38.112, 465.35], ["M9", 38.112, 469.35], ["M9", 38.112, 473.35], ["M9", 38.112, 477.35], ["M9", 77.36, 15.35], ["M9", 77.36, 19.35], ["M9", 77.36, 23.35], ["M9", 77.36, 27.35], ["M9", 81.36, 15.35], ["M9", 81.36, 19.35], ["M9", 81.36, 23.35], ["M9", 81.36, 27.35], ["M9", 85.36, 15.35], ["M9", 85.36, 19.35], ["M9", 85.36, 23.35], ["M9", 85.36, 27.35], ["M9", 77.36, 115.35], ["M9", 77.36, 119.35], ["M9", 77.36, 123.35], ["M9", 77.36, 127.35], ["M9", 81.36, 115.35], ["M9", 81.36, 119.35], ["M9", 81.36, 123.35], ["M9", 81.36, 127.35], ["M9", 85.36, 115.35], ["M9", 85.36, 119.35], ["M9", 85.36, 123.35], ["M9", 85.36, 127.35], ["M9", 77.36, 215.35], ["M9", 77.36, 219.35], ["M9", 77.36, 223.35], ["M9", 77.36, 227.35], ["M9", 81.36, 215.35], ["M9", 81.36, 219.35], ["M9", 81.36, 223.35], ["M9", 81.36, 227.35], ["M9", 85.36, 215.35], ["M9", 85.36, 219.35], ["M9", 85.36, 223.35], ["M9", 85.36, 227.35], ["M9", 77.36, 315.35], ["M9", 77.36, 319.35], ["M9", 77.36, 323.35], ["M9", 77.36, 327.35], ["M9", 81.36, 315.35], ["M9", 81.36, 319.35], ["M9", 81.36, 323.35], ["M9", 81.36, 327.35], ["M9", 85.36, 315.35], ["M9", 85.36, 319.35], ["M9", 85.36, 323.35], ["M9", 85.36, 327.35], ["M9", 77.36, 415.35], ["M9", 77.36, 419.35], ["M9", 77.36, 423.35], ["M9", 77.36, 427.35], ["M9", 81.36, 415.35], ["M9", 81.36, 419.35], ["M9", 81.36, 423.35], ["M9", 81.36, 427.35], ["M9", 85.36, 415.35], ["M9", 85.36, 419.35], ["M9", 85.36, 423.35], ["M9", 85.36, 427.35], ["M9", 77.36, 515.35], ["M9", 77.36, 519.35], ["M9", 77.36, 523.35], ["M9", 77.36, 527.35], ["M9", 81.36, 515.35], ["M9", 81.36, 519.35], ["M9", 81.36, 523.35], ["M9", 81.36, 527.35], ["M9", 85.36, 515.35], ["M9", 85.36, 519.35], ["M9", 85.36, 523.35], ["M9", 85.36, 527.35], ["M9", 128.608, 65.35], ["M9", 128.608, 69.35], ["M9", 128.608, 73.35], ["M9", 128.608, 77.35], ["M9", 132.608, 65.35], ["M9", 132.608, 69.35], ["M9", 132.608, 73.35], ["M9", 132.608, 77.35], ["M9", 136.608, 65.35], ["M9", 136.608, 69.35], ["M9", 136.608, 73.35], ["M9", 136.608, 77.35], ["M9", 128.608, 165.35], ["M9", 128.608, 169.35], ["M9", 128.608, 173.35], ["M9", 128.608, 177.35], ["M9", 132.608, 165.35], ["M9", 132.608, 169.35], ["M9", 132.608, 173.35], ["M9", 132.608, 177.35], ["M9", 136.608, 165.35], ["M9", 136.608, 169.35], ["M9", 136.608, 173.35], ["M9", 136.608, 177.35], ["M9", 128.608, 265.35], ["M9", 128.608, 269.35], ["M9", 128.608, 273.35], ["M9", 128.608, 277.35], ["M9", 132.608, 265.35], ["M9", 132.608, 269.35], ["M9", 132.608, 273.35], ["M9", 132.608, 277.35], ["M9", 136.608, 265.35], ["M9", 136.608, 269.35], ["M9", 136.608, 273.35], ["M9", 136.608, 277.35], ["M9", 128.608, 365.35], ["M9", 128.608, 369.35], ["M9", 128.608, 373.35], ["M9", 128.608, 377.35], ["M9", 132.608, 365.35], ["M9", 132.608, 369.35], ["M9", 132.608, 373.35], ["M9", 132.608, 377.35], ["M9", 136.608, 365.35], ["M9", 136.608, 369.35], ["M9", 136.608, 373.35], ["M9", 136.608, 377.35], ["M9", 128.608, 465.35], ["M9", 128.608, 469.35], ["M9", 128.608, 473.35], ["M9", 128.608, 477.35], ["M9", 132.608, 465.35], ["M9", 132.608, 469.35], ["M9", 132.608, 473.35], ["M9", 132.608, 477.35], ["M9", 136.608, 465.35], ["M9", 136.608, 469.35], ["M9", 136.608, 473.35], ["M9", 136.608, 477.35]]

# AHB-Lite transfer type
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave treats SEQ and NONSEQ alike, so only htrans[1] (active transfer) is read"

# Views committed from the release run, held against the ones that sign-off rebuilds
[[rebuilt]]
committed = "views/picrite_anc16/picrite_anc16.lef"
built = "build/sixteen/picrite_anc16/views/final/picrite_anc16.lef"

[[rebuilt]]
committed = "views/picrite_anc16/picrite_anc16_ss.lib"
built = "build/sixteen/picrite_anc16/views/final/picrite_anc16_ss.lib"

[[rebuilt]]
committed = "views/picrite_anc16/picrite_anc16_tt.lib"
built = "build/sixteen/picrite_anc16/views/final/picrite_anc16_tt.lib"

[[rebuilt]]
committed = "views/picrite_anc16/picrite_anc16_ff.lib"
built = "build/sixteen/picrite_anc16/views/final/picrite_anc16_ff.lib"
