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
256x64 SRAM on VDD_AON. A derivative with two notches per tile, which
tracks sixteen carriers (`anc_tile2` and `picrite_anc16`), is built from
the same checkout beside it.

<img src="runs/picrite_anc_final.png" alt="routed top: eight tiles beside the spine with the SRAM at mid-height" height="330">

The routed top after the top repairs (131.8 x 404.5 um, development run of
commit `b31a34e`): two columns of four tiles, the right column mirrored, the
spine between them with the SRAM beside the left column at mid-height.

## Status

The top's RTL was repaired after releases 1.0.2 and 1.1.1 for five faults
(design review T1 to T5, `runs/top_repairs.rst`): the crossing's held data
under each reset, `ahb_hreadyout` and the first transfer around `hresetn`,
the edge of the `STATUS` events, and a `LO_DELAY` write during a power-up.
The tiles' RTL did not change, and their rebuilt views are byte for byte
those of the releases. Both tops were laid out again from the repaired RTL.

* Eight carriers (`anc_tile`, `picrite_anc`): both levels give SIGNOFF PASS (`anc_tile`
  29 passed, `picrite_anc` 30 passed with `record` writing the new figures
  to `runs/signoff.csv`), every own check of `make checks` passes on the
  final databases, the summed IR check passes, and `make handoff` gathered
  23 files with a manifest.
* Sixteen carriers (`anc_tile2`, `picrite_anc16`): both levels give
  SIGNOFF PASS (`anc_tile2` 29 passed, `picrite_anc16` 31 passed after a
  run with `record` writing the new figures). The first layout of the
  repaired top missed one data slew and one clock-pin slew. A late stage
  of the derivative's flow (`5_5_electrical`) mended both on the routed
  database. Every own check of `make PRODUCT=picrite_anc16 checks` and the
  summed IR check pass, and `make PRODUCT=picrite_anc16 handoff` gathered
  25 files with a manifest.
* Releases 1.0.2 and 1.1.1 stay commit `c876bac`, signed off as described
  under Release below. They have the RTL from before the repairs, so faults
  T1 to T5 are in them.
* Functional ECO 1 (the output clip counter, planned as release 1.2) is
  deferred. Its patch applies to the repaired RTL, and the patched copy
  passes lock, design, bench, coverage and mutants at level
  `picrite_anc_eco1`. Its layout stages last ran at commit `1489285` on
  release 1.0.2's routed top and did not close (see Functional ECO 1 below).

The figures below come from the development build, made stage by stage
(not from one `make signoff` in a fresh clone), with the flow of commit
`b31a34e` for the eight-carrier design and of commit `6c5c848` for the
derivative, and from the sign-off runs on it. No release was made of them.

### Eight carriers after the top repairs

| Target | Limit | Measured | Level, run |
|---|---|---|---|
| Throughput | 4 samples per cycle | 4.000 | bench, workload run |
| Loop latency | at most 14 cycles | 11 | bench, latency run |
| Setup, every mode, SS | met | +28.5 ps (func), shift +9,028.5 | tile, sign-off |
| Hold, every mode, SS and FF | met | +12.8 ps (FF, both modes), SS +18.7 | tile, sign-off |
| Setup, every mode, SS | met | +48.8 ps (func), shift +386.7, tiles_off +60.3 | top, sign-off |
| Hold, every mode, SS and FF | met | +3.1 ps (FF, every mode), SS +27.6 | top, sign-off |
| Flat timing, both levels' netlists and SPEF | met in every mode | setup +33.8 ps at SS, hold +3.1 ps at FF (tile to spine +7.7), tiles inside +14.6 ps, no slew miss | `make check-flat-timing` |
| SLVT share | at most 25% | tile 19.5%, top 7.0% | `make check-vt-share` |
| Static IR, tile share | 0.5% at workload power | VDD 0.36%, VSS 0.29% | tile, sign-off |
| Static IR, top share | 1.9% at workload power | VDD_NB 0.68%, VDD_AON 1.45%, VSS 0.75% | top, sign-off |
| Static IR, both levels at 1.25x workload | 3% | VDD_NB 1.30%, VDD_AON 1.81%, VSS 1.30% | `make check-ir-sum` |
| Block power, workload | | 87.8 mW at TT (8 x 9.56 mW tiles) | top, sign-off |
| Idle power | at most 15% of full load | 13.33% (11.82 of 88.66 mW) | `make check-idle-power` |
| Isolation netlist check | every tile output clamped | 800 of 800 | `make check-isolation` |
| UPF against the layout | domains, rails, clamps and supplies | passed | `make check-upf`, `make check-upf-supply` |
| Four-state top with tile outputs unknown and isolation on, four-state reset | output equals delayed input, no always-on flop and no control output unknown | passed on the final netlist | `make check-iso-x`, `make check-xreset` |
| Scan shift through every chain | at most 600 flops a chain | 4 tile chains, top chains of 425, 425, 424 and 90 | `make check-scan-shift` |
| Clock-tree paths of the Liberty models against flat register arrivals | within 5 ps at SS and FF | passed at both levels | `make check-clock-tree-paths` |
| MBIST, power cycle and every bench run on the final netlist | pass | passed (20 of 20) | sign-off gatesim |
| Coverage, lines and branches | 90% | 99.6% and 99.6% | sign-off |
| Mutants | 85% of 30, 70% of 20 in control | 97% and 95% | sign-off, `runs/mutants.rst` |
| Outline | tile at most 4,270 um2, die at most 53,300 um2 | 4,268 um2 (46.2 x 92.3 um), 53,292 um2 (131.8 x 404.5 um) | sign-off goals |

Mutant survivors and why each stands are in `runs/mutants.rst`. Known
weaknesses: the SRAM has a typical-only model, so every figure that
touches it is an estimate; the kit's extraction rules hold one corner, so
each level has one SPEF; OpenROAD's UPF reader takes no supply commands,
so `make check-upf-supply` holds the UPF's supply half against the routed
top. The tile model gives each tile output one clock-to-output arc from
the tile's latest clock branch, so it reads hold on those outputs better
than flat timing does. The top's ECO stage therefore repairs hold at FF
against a copy of the tile's FF model whose arcs start at the earliest
branch (`flow/top/tile_early_lib.py`), and flat timing is what holds those
paths.

## Sixteen-carrier derivative

The derivative puts two notches in each of the eight tiles, so it tracks
sixteen carriers with the same ports, clocks, modes, port budgets and
targets (the plan's section Sixteen-carrier derivative, and the interface
document for notch 1's registers and the `ID` value). Its tile `anc_tile2`
is hardened on its own outline at 58% utilization, and its top
`picrite_anc16` places eight of them. `make PRODUCT=picrite_anc16 signoff`
builds and signs it off in `build/sixteen`.

<img src="runs/picrite_anc16_final.png" alt="routed derivative top: eight two-notch tiles beside the spine" height="330">

The routed derivative top after the top repairs (166.3 x 542.7 um,
development run of commit `6c5c848`).

Both levels are signed off (see Status). The electrical stage takes the
tree's double-spacing rule off the clock nets, which keep the wires routed
under it, so that the router can route the six nets that the stage edits
beside them (`runs/top_repairs.rst`, section Derivative). The figures, from
the same development build:

| Target | Limit | Measured | Level, run |
|---|---|---|---|
| Throughput | 4 samples per cycle | 4.000 (sixteen carriers) | bench, workload run |
| Loop latency | at most 14 cycles | 11 | bench, latency run |
| Setup, every mode, SS | met | +21.9 ps (func), shift +9,021.9 | tile, sign-off |
| Hold, every mode, SS and FF | met | +14.0 ps (FF), SS +24.9 | tile, sign-off |
| Setup, every mode, SS | met | +10.8 ps (func), shift +285.5, tiles_off +10.8 | top, sign-off |
| Hold, every mode, SS and FF | met | +6.9 ps (FF, every mode), SS +25.8 | top, sign-off |
| Slew and capacitance | Liberty limits | no pin over, worst slew 293.3 ps at SS | top, sign-off `electrical` |
| Clock-pin slew at TT | at most 60 ps | 38.2 ps worst (0 of 1,369 pins over) | top, sign-off `clocks` |
| Flat timing, both levels' netlists and SPEF | met in every mode | setup +10.8 ps at SS, hold +6.9 ps at FF, tiles inside +14.0 ps, no slew miss | `make PRODUCT=picrite_anc16 check-flat-timing` |
| SLVT share | at most 25% | tile 18.7%, top 9.9% | `check-vt-share` |
| Static IR, tile share | 0.5% at workload power | VDD 0.30%, VSS 0.29% | tile, sign-off |
| Static IR, top share | 1.9% at workload power | VDD_NB 0.69%, VDD_AON 0.74%, VSS 1.08% | top, sign-off |
| Block power, workload | | 153.0 mW at TT (8 x 17.7 mW tiles) | top, sign-off |
| Static IR, both levels at 1.25x workload | 3% | VDD_NB 1.24%, VDD_AON 0.93%, VSS 1.72% | `check-ir-sum` |
| Idle power | at most 15% of full load | 10.70% (17.91 of 167.33 mW) | `check-idle-power` |
| Isolation, UPF, four-state top and reset | pass | passed | own checks |
| Scan shift through every chain | at most 600 flops a chain | 4 tile chains of 502 and 503, top chains of 426, 426, 425 and 90 | `check-scan-shift` |
| MBIST, power cycle, bench on the final netlist | pass | passed (22 of 22) | sign-off gatesim |
| Coverage, lines and branches | 90% | tile 100% and 100%, top 99.6% and 99.5% | sign-off |
| Mutants | 85% of 30, 70% of 20 in control | tile 100% and 80%, top 100% and 90% | sign-off |
| Outline | tile at most 8,060 um2, die at most 90,270 um2 | 8,058.7 um2, 90,261.9 um2 | sign-off goals |

## Functional ECO 1: output clip counter (deferred)

Release 1.2 was planned as `CLIP_COUNT` at 0x014 (read-only, cleared by a
read) with `ID` at `0x414E_4311`, added to the routed top as a functional
ECO. The change is a patch in `eco/` that make applies to a copy under
`build/picrite_anc_eco1/src`, and the ECO is a chain of make stages on a
copy of the top's routed database (`flow/eco1.mk`, `flow/eco/`), signed
off as its own level `picrite_anc_eco1` (`signoff/picrite_anc_eco1.toml`).
The plan and its budgets are in the Picrite-ANC plan (section "Functional
ECO 1: output clip counter"), the review findings E1 to E3 in the design
review, and the run record in `runs/eco1.rst`.

The work is deferred. The patches apply to the repaired RTL and bench, and
`signoff run signoff/picrite_anc_eco1.toml --only
lock,design,bench,coverage,mutants` passes on the patched copy (bench 12
runs, CLIP_COUNT total 2,627 equal to the model's, mutants 29 of 30 and 19
of 20, `runs/mutants.rst`). CI runs its lock, design and bench. The layout
stages (`make eco-final` and after) are outside `make signoff`, `make
handoff` and CI. They last ran at commit `1489285`, on release 1.0.2's
routed top, where the compare, edit and placement stages passed and the
incremental route ended on 63 router markers at best. The level's open
items stand in `signoff/pending`.

## Release

The releases below were made before the top repairs. Their target tables
are in the README of each release commit and in the run records named
here.

### Releases 1.0.2 and 1.1.1

Releases 1.0.2 (eight carriers) and 1.1.1 (sixteen carriers) are commit
`c876bac`. It differs from commit `2d4be7e` only
by documents, since the record runs left `runs/signoff.csv` as it was.
`make signoff` and `make
PRODUCT=picrite_anc16 signoff` of `2d4be7e` ran side by side, each in a
fresh clone with an empty `build/` and an empty `HOME` at 8 threads. Both
exited 0 with SIGNOFF PASS at all four levels, `rebuilt` and the outline
goals included, and each passed all 24 of its own checks, the clock-tree
paths of the models among them. Then `signoff run --record` at `2d4be7e`
and `signoff run --release` at the release commit ran on each clone's
databases, with the same empty `HOME`. The release runs gave:

```
SIGNOFF PASS anc_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
SIGNOFF PASS picrite_anc: 31 passed; not applicable: frozen, antenna, faults
SIGNOFF PASS anc_tile2: 29 passed; not applicable: frozen, macros, antenna, levels, faults
SIGNOFF PASS picrite_anc16: 31 passed; not applicable: frozen, antenna, faults
```

Every verdict line of the clean, record and release runs is in
`runs/release_1.0.2_1.1.1.txt`, with the clock-tree path tables of both
clean runs. Both clones had the locked limits beside them, so every run
compared the lock.

Only the tops' Liberty models differ from 1.0.1 and 1.1. Clean runs of
commit `b6b591b`, which has the flow of 1.0.1 and 1.1, were made in two
other clones the same day. Against them, every stage report of both
designs (85 and 102), every tile view and the final databases of both
levels of 1.0.2 are byte for byte the same. The GDS and SPEF files differ only in the date
in their headers. The derivative tile's global-route database differs in
398 bytes of the same size, and so do its routed and final databases and
their stage stamps, while its DEF, SPEF and views are equal, so its
layout is the same. This global-route step is therefore not repeatable to
the byte, which an incremental build sees as a changed input. Checked out
at `2d4be7e`, the two clones of `b6b591b` changed one stage stamp each,
that of the top's views, and wrote only the top's views again. `make
handoff` gathered 23 files for 1.0.2 and 25 for 1.1.1, each with a
manifest from commit `2d4be7e` and no file modified in the checkout.

### Release 1.1

Release 1.1, the sixteen-carrier derivative, is commit `e57378f`. It
differs from commit `0e58d16`, whose clean `make PRODUCT=picrite_anc16
signoff` is described in `runs/sixteen_signoff.rst` and `runs/tile_clocks.rst`, only by the
run's figures in `runs/signoff.csv` and by documents. That run's make
exited 0 and gave SIGNOFF PASS at both levels, `rebuilt` and the outline
goals included, and all 20 own checks passed:

```
SIGNOFF PASS anc_tile2: 29 passed; not applicable: frozen, macros, antenna, levels, faults
SIGNOFF PASS picrite_anc16: 31 passed; not applicable: frozen, antenna, faults
```

Then, on the same databases in the same clone with the same empty `HOME`,
`signoff run --record` at `0e58d16` and `signoff run --release` at the
release commit gave:

```
SIGNOFF PASS anc_tile2: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
SIGNOFF PASS picrite_anc16: 30 passed; not applicable: frozen, antenna, faults, record
SIGNOFF PASS anc_tile2: 29 passed; not applicable: frozen, macros, antenna, levels, faults
SIGNOFF PASS picrite_anc16: 31 passed; not applicable: frozen, antenna, faults
```

The first two lines are the record runs, the last two the release runs
(all in `runs/release_1.1.txt`). The tile's recorded figures equal those
already in `runs/signoff.csv`.

The clone's folder had the locked limits beside it, so `lock` compared
them in every run. In the same clone, release 1.0.1's build folders from
its own clean run were copied beside the derivative's, and make was run
for both levels of release 1.0.1 and their views. No stage stamp changed,
so no layout or view of 1.0.1 was rebuilt. Make only re-read the top's
unchanged synthesized netlist into its database and wrote one timing
report of the tile again, byte for byte as before, since the clone's
checkout is newer than the copied files. A second pass found nothing to
do. The open points of release 1.1 are listed in the README of commit
`e57378f`.

### Release 1.0.1

Release 1.0.1 is commit `da19d1b`. It differs from commit `0dbfb52`, whose
clean `make signoff` is recorded in `runs/runs.rst` and `runs/clock_model.rst`, by the committed views of that
run and their figures in `runs/signoff.csv`, two bench checks (latency and
reset runs), a simulation-only assertion and flow stages of the
derivative, and documents. The flow stamps of the clean clone showed that
none of these reaches a netlist or layout of release 1.0.1: pulled into
the clone, only the top's synthesis ran again and wrote the same netlist,
and at `da19d1b` and again at `dcddc3b` make found nothing to rebuild
for either level or its views. `signoff run --record` (at `f8f0fdc`) and then `signoff run
--release` on the clean run's databases, in that clone checked out at the
release commit with an empty `HOME`, gave:

```
SIGNOFF PASS anc_tile: 28 passed; not applicable: lock, frozen, macros, antenna, levels, faults
SIGNOFF PASS picrite_anc: 30 passed; not applicable: lock, frozen, antenna, faults
```

The clone's folder had no locked limits beside it, so these runs could not
compare the lock; the development checkout's runs and CI do.

The reason for 1.0.1 is the tile's timing model. The view writer left the
SDC's driving cell on the tile's clock port, so every arc of 1.0's tile
model carried an ICGx2's delay that the top already counts in its own
clock gate, and the top balanced its gates against tile registers about
20 ps later than the real ones (`runs/clock_model.rst`).

Release 1.0 is commit `bbf3a52`, recorded at `4805253`. Its clean run is
described in `runs/closure.rst`, and `signoff run --release` passed at both
levels on that run's databases. It stays signed off as built, with the
tile model fault described above.

The hand-off views are built by `make handoff` (the clean run of release
1.0.1 handed off 23 files with a manifest, that of release 1.1 25 files),
and the integration notes in `doc/integration.rst` describe them.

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
| `scripts/` | the project's own checks: floorplan, isolation, SLVT share, UPF supplies, flat timing, model against flat, clock-tree paths of the models, idle power, IR maps, and the hand-off manifest |
| `eco/` | functional ECO 1 (deferred): the patches to the RTL, model and bench, and the design description of the patched copy |
| `signoff/` | sign-off configuration of each level, the locked limits, and the pending list |
| `runs/` | run records, the table of runs, `signoff.csv`, layout pictures and IR maps |
| `views/` | the LEF abstracts and Liberty models of both levels of both designs, generated by `make views-commit` (with `PRODUCT=picrite_anc16` for the derivative) and checked by sign-off against fresh ones |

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
make PRODUCT=picrite_anc16 signoff  # the same for the sixteen-carrier derivative, in build/sixteen (about 2 hours)
make eco-final      # ECO 1 on the routed top (deferred, not run by make signoff): patch, compare, edit, place, route, repair, fill, GDS
make eco-views eco-report eco-checks  # its views, the clock report before and after, and the own checks on it
```

`build/` is kept out of the repository. CI runs `.ci/run` in a fresh
clone with an empty `HOME`, which installs what it uses and runs `make -j 4
ci`. `make ci` runs the model's unit
tests, `signoff run` for lock, design, bench and mutants on the top, for
lock, design and bench on the tile, and for coverage at both levels, the
tile flow through placement with its constraint and floorplan checks, and
`signoff run --early` on the placed tile and the synthesized top. It
does the same for the derivative, without its mutants and coverage, which
its sign-off runs, and runs lock, design and bench of the ECO level on its
patched copy.

`PRODUCT=picrite_anc16` selects the derivative for every target above
(`flow/products/`). Both designs share the scripts, and their build
folders, SDC, UPF, views and modules never collide.
