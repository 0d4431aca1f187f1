# Picrite-ANC sixteen-carrier derivative: the two-notch tile, one hardened partition placed eight times on VDD_NB
kind = "block"
kit = "asap7"
cells = 48000                  # twice the planned 24,000 cells of a two-notch tile

[limits]
ir_drop_pct = 0.5              # tile share of 2.4% at workload power (3% at 1.25x), the top has 1.9%

[routing]
top_layer = "M6"               # tile signals M1 to M6
top_supply_layer = "M6"        # M7 is the top's signal layer, M8 and M9 the top's power

# the tile has no tiles_off mode: it is unpowered there and is timed clamped at the top
[[timing.clock]]
name = "clk_smp"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_smp"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# outline of the derivative: the synthesized two-notch tile at 58% utilization, a 2:1 rectangle of 63.504 x 126.9 um
[[goal]]
figure = "die_area_um2"
max = 8060
