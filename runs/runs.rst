Runs
====

One row per run that decided something. Slacks are at SS for setup and at
FF for hold (ideal clocks before the tree), in the functional mode. The
records beside this file give the reports behind each row.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
     - Record
   * - two-notch tile
     - tile
     - placed
     - +35.3
     - 0
     - +8.4
     - 0
     - \-
     - 63.9 x 128.0 um, 37,685 cells
     - tile_notches.rst, tile_place.rst
   * - one-notch tile
     - tile
     - placed
     - +79.7
     - 0
     - +11.4
     - 0
     - \-
     - 46.2 x 92.3 um, SLVT 25.7%
     - tile_place.rst
   * - one-notch tile, SLVT recovery
     - tile
     - placed
     - +57.3
     - 0
     - +11.9
     - 0
     - \-
     - SLVT 20.0%
     - tile_place.rst
   * - tile, first sign-off run
     - tile
     - GDS, sign-off FAIL (stale pending rows only)
     - +21.0
     - 0
     - +6.6
     - 0
     - 0
     - 4,268 um2 die, 2,300 um2 cells
     - tile_backend.rst
   * - tile back end
     - tile
     - signed off (SIGNOFF PASS)
     - +21.0
     - 0
     - +6.6
     - 0
     - 0
     - 4,268 um2 die, 2,300 um2 cells
     - tile_backend.rst
   * - tile on the frozen RTL
     - tile
     - GDS, SIGNOFF PASS (27 passed)
     - +21.0
     - 0
     - +6.6
     - 0
     - 0
     - 4,268 um2 die, 2,300 um2 cells
     - top_signoff.rst
   * - top on the two-notch tile
     - top
     - placed
     - +1.9
     - 0
     - -293 (before the tree)
     - 0
     - \-
     - 167.2 x 546.8 um
     - top_place.rst
   * - top on the one-notch tile
     - top
     - placed
     - +42.7
     - 0
     - -139 (before the tree)
     - 0
     - \-
     - 131.8 x 404.5 um
     - top_place.rst
   * - top back end
     - top
     - routed, GDS
     - +34.2
     - 0
     - -1.0
     - 0
     - 0 (router)
     - 131.8 x 404.5 um
     - top_backend.rst
   * - top, first whole sign-off run
     - top
     - GDS, sign-off FAIL (placed tile's views)
     - -504.1
     - -76,470
     - -276.4
     - 0
     - 118 (M5.AUX.3)
     - 10,316 cells, 71%
     - top_backend.rst
   * - top on the routed tile's views
     - top
     - GDS, sign-off FAIL (24 passed)
     - +21.4
     - 0
     - -30.3 (shift SS)
     - 0
     - DRC fail (patches lost)
     - 131.8 x 404.5 um
     - top_signoff.rst
   * - top rebuilt from placement
     - top
     - GDS, sign-off FAIL (28 passed)
     - +24.2
     - 0
     - +5.9
     - 0
     - 0
     - 10,432 cells, 71%
     - top_signoff.rst
   * - top after the slew ECO
     - top
     - GDS, SIGNOFF PASS
     - +24.2
     - 0
     - +5.9
     - 0
     - 0
     - 10,432 cells, 71%
     - top_signoff.rst
   * - own checks on the final databases
     - both, flat
     - flat timing FAIL at FF, the other checks pass
     - +15.7
     - 0
     - -13.8
     - \-
     - \-
     - \-
     - top_signoff.rst
   * - tile, gate-driven clock and 15 ps hold margin
     - tile
     - GDS, SIGNOFF PASS (28 passed)
     - +21.7
     - 0
     - +12.8
     - 0
     - 0
     - 2,313 um2 of cells, 46.2 x 92.3 um
     - closure.rst
   * - top, gates beside the tile pins, trial at 4 threads
     - top
     - global route
     - +5.3
     - 0
     - +8.1
     - 0
     - \-
     - 131.8 x 404.5 um
     - closure.rst
   * - top, gates beside the tile pins
     - top
     - GDS through the ECO
     - +24.0
     - 0
     - +2.1 (flow SDC)
     - 0
     - 0 (router)
     - 10,577 cells, 71%
     - closure.rst
   * - own checks on those databases
     - both, flat
     - flat timing passes in every mode and corner
     - +24.0
     - 0
     - +3.4
     - \-
     - \-
     - \-
     - closure.rst
   * - clean ``make signoff`` of commit 30690c3
     - both
     - GDS, SIGNOFF PASS at both levels, every own check passes
     - +21.7 tile, +24.0 top
     - 0
     - +12.8 tile, +3.4 top
     - 0
     - 0
     - 4,268 and 53,292 um2
     - closure.rst
   * - two-notch tile ``anc_tile2``, copy at tile level
     - anc_tile2
     - placed
     - +37.2
     - 0
     - \-
     - 0
     - \-
     - 64.8 x 129.6 um, 38,355 cells
     - tile2_place.rst
   * - two-notch tile ``anc_tile2``, copy in notch 1 (final RTL)
     - anc_tile2
     - placed
     - +22.6
     - 0
     - +8.1
     - 0
     - \-
     - 63.5 x 126.9 um, 36,726 cells
     - tile2_place.rst
   * - clean ``make signoff`` of commit 0dbfb52 (release 1.0.1)
     - both
     - GDS, every check passes but ``rebuilt`` (1.0's views), every own check passes
     - +28.5 tile, +18.4 top
     - 0
     - +12.8 tile, +4.0 top
     - 0
     - 0
     - 4,268 and 53,292 um2
     - clock_model.rst, README (Status)
   * - clean ``make PRODUCT=picrite_anc16 signoff`` of commit 0dbfb52
     - both, derivative
     - GDS; sign-off fails gatesim (tile), electrical (top, one pin); flat hold -5.0 ps at FF
     - +21.9 tile, +33.3 top
     - 0
     - +14.0 tile, +3.6 top
     - 0
     - 0
     - 8,058.7 and 90,261.9 um2
     - sixteen_signoff.rst
   * - same clone at 9554c2c, late stage and top rebuilt
     - both, derivative
     - SIGNOFF PASS at both levels, every own check passes
     - +21.9 tile, +33.4 top
     - 0
     - +14.0 tile, +3.6 top
     - 0
     - 0
     - 8,058.7 and 90,261.9 um2
     - sixteen_signoff.rst
   * - ``make PRODUCT=picrite_anc16 signoff`` of commit 80cd9b1 in a new clone
     - both, derivative
     - SIGNOFF PASS at both levels, every own check passes, make exits 0
     - +21.9 tile, +33.4 top
     - 0
     - +14.0 tile, +3.6 top
     - 0
     - 0
     - 8,058.7 and 90,261.9 um2
     - sixteen_signoff.rst
   * - development checkout, derivative top from its tree: LVT chains, RVT gates, balanced at both corners
     - top, derivative
     - routed and ECO; tiles within the window at the stage, tile 3 0.1 ps outside at FF once routed
     - +19.7 top (ECO)
     - 0
     - -2.0 routed, +2.0 after the ECO
     - 0
     - 0
     - 90,261.9 um2
     - tile_clocks.rst
   * - development checkout, derivative top from its tree: SLVT chains and gates (flow of dd05db8)
     - top, derivative
     - GDS and views; every tile within the window routed, the late check found nothing
     - +32.7 top (ECO)
     - 0
     - -7.6 routed, +4.8 after the ECO
     - 0
     - 0
     - 90,261.9 um2
     - tile_clocks.rst
   * - ``make PRODUCT=picrite_anc16 signoff`` of commit dd05db8 in a new clone
     - both, derivative
     - SIGNOFF PASS at both levels (no views committed yet), every own check passes, make exits 0
     - +21.9 tile, +32.7 top
     - 0
     - +14.0 tile, +7.5 top
     - 0
     - 0
     - 8,058.7 and 90,261.9 um2
     - tile_clocks.rst
   * - ``make PRODUCT=picrite_anc16 signoff`` of commit 0e58d16 in a new clone (release 1.1)
     - both, derivative
     - SIGNOFF PASS at both levels, committed views rebuilt, outline goals met, every own check passes, make exits 0
     - +21.9 tile, +32.7 top
     - 0
     - +14.0 tile, +7.5 top
     - 0
     - 0
     - 8,058.7 and 90,261.9 um2
     - tile_clocks.rst, README (Release 1.1)
   * - development checkout, both tops' views written again on the databases of b6b591b (flow of 2d4be7e)
     - top, both designs
     - views only; the tile model's own paths left picrite_anc16 7.2 ps off flat at SS, the tile timed at the pin slews brought every figure within 2.5 ps
     - as 1.0.1 and 1.1
     - 0
     - as 1.0.1 and 1.1
     - 0
     - 0
     - as 1.0.1 and 1.1
     - clock_tree_paths.rst
   * - ``make signoff`` of commit 2d4be7e in a new clone (release 1.0.2)
     - both
     - SIGNOFF PASS at both levels, committed views rebuilt, every own check passes (24), make exits 0; databases and stage reports equal those of 1.0.1's flow
     - +28.5 tile, +18.4 top
     - 0
     - +12.8 tile, +4.0 top
     - 0
     - 0
     - 4,268 and 53,292 um2
     - clock_tree_paths.rst, README (Release)
   * - ``make PRODUCT=picrite_anc16 signoff`` of commit 2d4be7e in a new clone (release 1.1.1)
     - both, derivative
     - SIGNOFF PASS at both levels, committed views rebuilt, outline goals met, every own check passes (24), make exits 0; tile DEF, SPEF, views and stage reports equal those of 1.1's flow, the tile's databases from global route on differ in 398 bytes
     - +21.9 tile, +32.7 top
     - 0
     - +14.0 tile, +7.5 top
     - 0
     - 0
     - 8,058.7 and 90,261.9 um2
     - clock_tree_paths.rst, README (Release)
   * - ECO 1 (clip counter) on release 1.0.2's routed top, stages run one by one in the development build
     - picrite_anc_eco1
     - patched bench, mutants and coverage pass; compare, edit and placement done; the incremental route ended on the same M2 markers beside the new cells in every round (166, then 173 with a free site beside each new cell); with the nets whose wires cross the new cells added before the route, 63 markers after eight iterations
     - \-
     - \-
     - \-
     - 0
     - 63 router markers (last attempt, round 1 not ended)
     - 434 cells added, 106 removed
     - eco1.rst
   * - Repaired top RTL (1cc8630), first layout, development build
     - picrite_anc
     - GDS; sign-off failed ``sdc`` on ``hresetn`` (no port budget); own four-state checks failed on the 76 crossing data flops left without reset
     - +26.0 (flow's ECO report)
     - 0
     - +3.2 (flow's ECO report)
     - 0
     - 0
     - \-
     - top_repairs.rst
   * - Repaired top RTL (ac1ed62), second layout
     - picrite_anc
     - sign-off timing met; flat timing failed hold at FF, tile 5 into ``pair_q[2]``; an ECO hold margin of 12 ps then took sign-off hold to -3.2
     - +42.6 routed
     - 0
     - -3.2 flat at FF (model +4.8)
     - 0
     - 0
     - \-
     - top_repairs.rst
   * - Repaired top, ECO against the tiles' earliest clock branch (b31a34e)
     - both
     - SIGNOFF PASS at both levels (``--record`` at the top), every own check passes
     - +28.5 tile, +48.8 top
     - 0
     - +12.8 tile, +3.1 top (flat +3.1)
     - 0
     - 0
     - 4,268 and 53,292 um2
     - top_repairs.rst
   * - Repaired derivative top (ac1ed62)
     - both, derivative
     - tile SIGNOFF PASS; top fails ``electrical`` (322.7 ps against 320 at SS), ``clocks`` (62.9 ps against 60 at TT) and ``record``
     - +21.9 tile, +8.4 top
     - 0
     - +14.0 tile, +6.9 top
     - 0
     - 0
     - 8,058.7 and 90,261.9 um2
     - top_repairs.rst
   * - Repaired derivative top, electrical stage on the routed database (6c5c848)
     - top, derivative
     - SIGNOFF PASS (``--record``, then with the new models committed), every own check passes
     - +10.8
     - 0
     - +6.9 (flat +6.9)
     - 0
     - 0
     - 90,261.9 um2, 10,967 cells
     - top_repairs.rst
