# Picrite-ANC

Picrite-ANC is a full-band ingress canceller for the ADC output of a DOCSIS
4.0 cable modem. It takes four real 12-bit samples per cycle of a 1.0 GHz
clock (4.0 GS/s), subtracts an estimate of the strong narrowband
interferers built by a bank of adaptive notches (sign-error delayed LMS on
an NCO per notch), and hands four cleaned samples per cycle to the
channelizer. It is built in ASAP7 for SS, 0.63 V, 100 C as two hardened
levels: eight copies of the notch tile `anc_tile` on the switchable rail
VDD_NB, and the top `picrite_anc` with the estimate tree, error stage,
isolation clamps, AHB-Lite slave, context save and restore, MBIST and one
256x64 SRAM on VDD_AON.

<img src="runs/picrite_anc_final.png" alt="routed top: eight tiles beside the spine with the SRAM at mid-height" height="330">

The routed top (131.8 x 404.5 um): two columns of four tiles, the right
column mirrored, the spine between them with the SRAM beside the left
column at mid-height.

## Status

Both levels are routed to GDS from the frozen RTL (commit `fffd7b8`, see
the plan's RTL freeze section), and the design is **signed off**: one
`make signoff` in a fresh clone of commit `30690c3`, from an empty
`build/` and an empty `HOME`, gave SIGNOFF PASS at both levels and every
own check passed, flat timing in every mode and corner included. The
figures below come from that run (`runs/closure.rst`, section Clean run);
the sign-off runs are recorded in `runs/signoff.csv`. Nothing is pending in
`signoff/pending`.

| Target | Limit | Measured | Level, run |
|---|---|---|---|
| Throughput | 4 samples per cycle | 4.000 | bench, workload run |
| Loop latency | at most 14 cycles | 11 | bench, latency run |
| Setup, every mode, SS | met | +21.7 ps (func), shift +9,021.7 | tile, sign-off |
| Hold, every mode, SS and FF | met | +12.8 ps (FF, both modes), SS +25.4 | tile, sign-off |
| Setup, every mode, SS | met | +24.0 ps (func), shift +415.1, tiles_off +87.3 | top, sign-off |
| Hold, every mode, SS and FF | met | +3.4 ps (FF, every mode), SS +23.0 | top, sign-off |
| Flat timing, both levels' netlists and SPEF | met in every mode | setup +24.0 ps at SS, hold +3.4 ps at FF, tiles inside +12.8 ps, no slew miss | `make check-flat-timing` |
| SLVT share | at most 25% | 19.5% | tile, `make check-vt-share-tile` |
| SLVT share | at most 25% | 9.8% | top, `make check-vt-share-top` |
| Static IR, tile share | 0.5% at workload power | VDD 0.27%, VSS 0.31% | tile, sign-off |
| Static IR, top share | 1.9% at workload power | VDD_NB 0.68%, VDD_AON 1.49%, VSS 0.75% | top, sign-off |
| Static IR, both levels at 1.25x workload | 3% | VDD_NB 1.19%, VDD_AON 1.86%, VSS 1.33% | sum of the two runs |
| Block power, workload | | 87.6 mW at TT (8 x 9.5 mW tiles) | top, sign-off (tiles from their own run) |
| Idle power | at most 15% of full load | 13.18% (11.66 of 88.48 mW) | `make check-idle-power` |
| Isolation netlist check | every tile output clamped | 800 of 800 | `make check-isolation` |
| UPF against the layout | domains, rails, clamps and supplies | passed | `make check-upf`, `make check-upf-supply` |
| Four-state top, tile outputs unknown, isolation on | output equals delayed input | passed on the final netlist | `make check-iso-x` |
| Four-state reset, no control output unknown | pass | passed on the final netlist | `make check-xreset` |
| Scan shift through every chain | every chain shifts | 4 tile chains and 36 top chains | `make check-scan-shift` |
| MBIST and state restore on the final netlist | pass | passed from four start states | sign-off gatesim, mbist and power_cycle runs |
| Coverage, lines and branches | 90% | 99.6% and 99.6% | sign-off |
| Mutants | 85% of 30, 70% of 20 in control | 97% and 95% | sign-off, `runs/mutants.rst` |
| Outline | tile at most 4,270 um2, die at most 53,300 um2 | 4,268 um2 (46.2 x 92.3 um), 53,292 um2 (131.8 x 404.5 um) | sign-off goals |

The tile has 19,291 cells at synthesis with one notch per tile (the
two-notch tile had 37,685, see `runs/tile_notches.rst`) and 2,313 um2 of
cells at 58%. The top has 9,715 cells of its own at synthesis and 10,577
placed, at 71%. Each tile's clock gate stands beside the tile's clock pin
and gives it 37 to 40 ps of slew at SS, against a budget of 45 ps (the
plan's section Clock tree).

IR maps of every rail at both levels are drawn by `make ir-maps` from the
two sign-off runs; those of the clean run are in `runs/`. The SDC sets no
clock-path slew limit, so no clock slew check of the project's own
applies.

Known weaknesses, listed in the closure record: the tile's timing model
reads hold on its outputs 17 ps better than flat timing at FF (one arc per
output, from the latest clock branch), so the flat check is what holds
those paths; the SRAM has a typical-only model, so every figure that
touches it is an estimate; the kit's extraction rules hold one corner, so
each level has one SPEF; OpenROAD's UPF reader takes no supply commands, so
no tool of the kit reads the UPF's supply half, which the project's own
`make check-upf-supply` holds against the routed top instead.

## Release

Release 1.0 is commit `bbf3a52`. It differs from commit `30690c3`, whose
clean `make signoff` is described above, only by the committed views under
`views/`, their `[[rebuilt]]` entries and documents, so that run's
databases serve it. `signoff run --release` on them, in the clean clone
checked out at `bbf3a52` with an empty `HOME`, gave:

```
SIGNOFF PASS anc_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
SIGNOFF PASS picrite_anc: 31 passed; not applicable: frozen, antenna, faults
```

Both runs passed `rebuilt` (4 of 4 views each). The hand-off views are
built by `make handoff` (the clean run handed off 23 files with a
manifest), and the integration notes in `doc/integration.rst` describe
them.

## Layout of the repository

| Path | Content |
|---|---|
| `doc/` | plan (the specification, with floorplan and clocking), interface, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level testbench and simulation models of the kit cells used in the RTL |
| `model/` | the bit-exact reference model and the generator of `tests/cases/` |
| `tests/` | model unit tests, the sample-path vectors, and the benches and fault inputs of the project's own checks |
| `constraints/` | SDC by level and mode (func, shift, tiles_off), and the UPF |
| `flow/` | the OpenROAD and Yosys stages, Python on OpenDB for floorplan, pins, scan and bumps, and the make rules |
| `scripts/` | the project's own checks: floorplan, isolation, SLVT share, UPF supplies, flat timing, model against flat, idle power, IR maps, and the hand-off manifest |
| `signoff/` | sign-off configuration of each level, the locked limits, and the pending list |
| `runs/` | run records, the table of runs, `signoff.csv`, layout pictures and IR maps |
| `views/` | the LEF abstracts and Liberty models of both levels, generated by `make views-commit` and checked by sign-off against fresh ones |

## Tools

OpenROAD, OpenSTA (`sta`), Yosys (with read_slang), Verilator, Icarus
Verilog, KLayout, and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`. The installed `signoff` command is the project's sign-off;
only its SIGNOFF PASS counts as signed off. Python 3 with pytest and NumPy
runs the model.

## Build and test

```
make -j 4 ci        # the landing checks (the test command that CI runs)
make tile-final     # tile to GDS; tile-views-final writes its views
make top-final      # top to GDS on the routed tile's views, through its ECO stage
make top-views-final  # the top's netlist, SPEF, LEF and Liberty
make checks         # the project's own checks (checks-bad feeds each a broken input)
make handoff        # GDS, LEF, Liberty, netlist, SPEF, SDC and UPF of both levels in build/handoff, with a manifest
make signoff        # rebuild both levels, run both sign-off runs, the own checks, the hand-off and the IR maps (about 2 hours on 8 threads)
```

`build/` is kept out of the repository. `make ci` runs the model's unit
tests, `signoff run` for lock, design, bench and mutants on the top, for
lock, design and bench on the tile, and for coverage at both levels, the
tile flow through placement with its constraint and floorplan checks, and
`signoff run --early` on the placed tile and the synthesized top.
