# Sixteen-carrier derivative: eight two-notch tiles, built beside release 1.0
TILE := anc_tile2
TOP := picrite_anc16
TOP_DESIGN := designs/picrite_anc16.json
BUILD ?= build/sixteen

# Synthesis keeps the register copies of the LO delay and the isolation
# enable apart
SYNTH_KEEP_COPIES := 1

# Power grid
# VDD_AON straps on M7 over the channels, 0.544 um wide
export TOP_CHANNEL_STRAPS := 0.544
# Early IR study on the derivative's die, 1.6 of the top's 7.4 mW in the west channels
IR_TILE_SIZE := 64.8 129.6
IR_TILE_MW := 19
IR_SPINE_MW := 7.4
IR_CHANNEL_LOADS := 0:64.8:0.1 1:64.8:1.0 1:20:0.4 2:64.8:0.1

# Slew repair after the ECO, 20 ps below the SS Liberty limit of 320 ps, for
# long nets whose slew lies at the limit after routing
TOP_ECO_DATA_SLEW := 300

# Tile clocks on the routed die, checked: at most 10 ps ahead of or behind
# the top's registers at FF, 25 ps at SS
TOP_ECO_BLOCK_EARLY := 10
TOP_ECO_BLOCK_LATE := 25

# Tile clocks at the tree: the tree's own balance with LVT delay buffers,
# then a stage that builds each tile gate's delay again and balances it at
# both corners (flow/top/tile_clocks.tcl). Its chains and the gates are
# SLVT: on this die an SLVT buffer loses about 39% of its delay from SS to
# FF, as the top's tree does (38%), where an LVT buffer loses 44% and an
# RVT one 50%.
# Its clock wires take the capacitance per micron that the extraction of
# the routed top of 80cd9b1 gave: 0.093 to 0.106 fF/um on the long trunks
# in the spine that feed the outer tile gates, 0.14 on average over all
# clock nets. With 0.095 for the tile side and 0.13 for the register side,
# the estimate on that routed database put every tile within 4 ps of the
# extracted offsets at both corners.
TOP_TILE_CLOCK_DELAY_BUFFER := BUFx2_ASAP7_75t_L
TOP_TILE_CLOCK_TRUNK_C := 0.095
TOP_TILE_CLOCK_LEAF_C := 0.13
TOP_TILE_CLOCK_EARLY := 10
TOP_TILE_CLOCK_LATE := 25
TOP_TILE_CLOCK_BUFFER := BUFx2_ASAP7_75t_SL
TOP_TILE_CLOCK_MAX_BUFFERS := 14
TOP_TILE_CLOCK_GATE_VT := SL

# Hold margin of the routed top's ECO and threshold swaps. The worst hold
# paths after routing are the top's own scan shift paths, which ended at
# the margin of 2 ps.
TOP_ECO_HOLD_MARGIN := 6

# Electrical repair after the slew stage (flow/top/eco_electrical.tcl). On
# the routed top of ac1ed62 the tree had hung one register (reg_sel[0]) on
# a trunk net, 62.9 ps at its clock pin at TT against 60, and one net of
# 153 um kept two loads at 322.7 ps at SS behind an SLVT driver. The stage
# routes every signal net again and repeats the slew stage's swaps.
TOP_ECO_ELECTRICAL := yes
