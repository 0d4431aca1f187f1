# Release 1.0: eight one-notch tiles
TILE := anc_tile
TOP := picrite_anc
TOP_DESIGN := design.json
BUILD ?= build

# Tile outputs in the routed top's ECO. The tile model gives each output
# one clock-to-output arc from the tile's latest clock branch, so flat
# timing read the worst tile-to-spine hold path 8 ps below the model (+4.8
# against -3.2 ps at FF). The ECO's FF session therefore reads a copy of the
# tile's FF model whose arcs start at the earliest branch.
TOP_ECO_TILE_EARLY := yes
