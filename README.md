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

Both levels are routed to GDS from the frozen RTL. This commit holds the
closure of flat timing: each tile's clock gate is placed beside the tile's
clock pin, sized for a 45 ps slew budget and delayed until the tile's
registers meet the top's, the tile is closed with a 15 ps hold margin and
the clock that the top delivers, and the tile's timing views carry slew
limits on their inputs and no on-chip variation of their own. On
development databases made stage by stage with this flow, every own check
passes, flat timing included, and the tile's sign-off gives SIGNOFF PASS
(`runs/closure.rst`). The figures in the table below are still those of
commit `65ca8f0`, the last commit whose sign-off runs were recorded, and
the design is **not signed off** until one clean `make signoff` from an
empty `build/` gives SIGNOFF PASS at both levels with every own check
passing.

The RTL is frozen at commit `fffd7b8` (see the plan's RTL freeze section).

| Target | Limit | Measured | Level, run |
|---|---|---|---|
| Throughput | 4 samples per cycle | 4.000 | bench, workload run |
| Loop latency | at most 14 cycles | 11 | bench, latency run |
| Setup, every mode, SS | met | +21.0 ps (func) | tile, sign-off |
| Hold, every mode, SS and FF | met | +6.6 ps (func, FF) | tile, sign-off |
| Setup, every mode, SS | met | +24.2 ps (func); shift +384.6, tiles_off +48.9 | top, sign-off |
| Hold, every mode, SS and FF | met | +5.9 ps (FF, every mode); SS +25.5 | top, sign-off |
| Flat timing, both levels' netlists and SPEF | met | setup met; hold -13.8 ps at FF (inputs), SS met | `make check-flat-timing` |
| SLVT share | at most 25% | 19.7% | tile, `make check-vt-share-tile` |
| SLVT share | at most 25% | 10.0% | top, `make check-vt-share-top` |
| Static IR, tile share | 0.5% at workload power | 0.31% | tile, sign-off |
| Static IR, top share | 1.9% at workload power | VDD_NB 0.68%, VDD_AON 1.31%, VSS 0.75% | top, sign-off |
| Static IR, both levels at 1.25x workload | 3% | VDD_NB 1.23%, VDD_AON 1.63%, VSS 1.33% | sum of the two runs |
| Block power, workload | | 87.3 mW at TT (8 x 9.5 mW tiles) | top, sign-off (tiles from their own run) |
| Idle power | at most 15% of full load | 13.18% (11.61 of 88.08 mW) | `make check-idle-power` |
| Isolation netlist check | every tile output clamped | 800 of 800 | `make check-isolation` |
| UPF read against the layout | domains, rails and clamps | passed | `make check-upf` |
| Four-state top, tile outputs unknown, isolation on | output equals delayed input | passed on the final netlist | `make check-iso-x` |
| Four-state reset, no control output unknown | pass | passed on the final netlist | `make check-xreset` |
| Scan shift through every chain | every chain shifts | 4 tile chains and 36 top chains | `make check-scan-shift` |
| MBIST and state restore on the final netlist | pass | passed | sign-off gatesim, mbist and power_cycle runs |
| Coverage, lines and branches | 90% | 99.6% and 99.6% | sign-off |
| Mutants | 85% of 30, 70% of 20 in control | 97% and 95% | sign-off, `runs/mutants.rst` |

The tile has 19,291 cells at synthesis with one notch per tile (the
two-notch tile had 37,685, see `runs/tile_notches.rst`): 2,300 um2 of
cells, a 46.2 x 92.3 um outline at 58%, and a 131.8 x 404.5 um die. The
top has 9,715 cells of its own at synthesis and 10,432 placed.

IR maps of both rails from the top's sign-off run are in `runs/`
(`picrite_anc_ir_*.png`, drawn by `make ir-maps`). The SDC sets no
clock-path slew limit, so no clock slew check of the project's own
applies; sign-off's own check reads 31 ps at TT at the worst clock pin. The
bad-input runs of the checks (`make checks-bad`) were last made on earlier
databases of this session, not on the final ones.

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
| `scripts/` | the project's own checks: floorplan, isolation, SLVT share, flat timing, idle power, IR maps |
| `signoff/` | sign-off configuration of each level, the locked limits, and the pending list |
| `runs/` | run records, the table of runs, `signoff.csv`, layout pictures and IR maps |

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
make signoff        # rebuild both levels, run both sign-off runs, the IR maps and the own checks (hours)
```

`build/` is kept out of the repository. `make ci` runs the model's unit
tests, `signoff run` for lock, design, bench and mutants on the top, for
lock, design and bench on the tile, and for coverage at both levels, the
tile flow through placement with its constraint and floorplan checks, and
`signoff run --early` on the placed tile and the synthesized top.
