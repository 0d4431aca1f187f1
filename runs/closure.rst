Closure: tile clocks in context and flat timing
================================================

Both levels passed their own sign-off runs at commit ``65ca8f0``, but the
design as a whole did not: flat timing at FF missed hold by 13.8 ps on the
ADC inputs and by 5.4 ps on a tile-to-spine path, and inside the tiles it
read +0.3 ps where the tile alone read +6.6 ps. All three came back to one
cause, the clock that each tile receives in the top. This record gives the
fixes and their figures. The development runs below were made stage by
stage in ``build/`` with the flow that the clean run then repeats from an
empty folder; the clean run has its own section at the end.

Tile clock in context
---------------------

Each tile's clock gate ``g_tile[i].u_icg`` sits in the spine and drives its
tile's ``clk_smp`` pin alone. At ``65ca8f0`` the placer had put the gates
of tiles 6 and 7 about 60 um north of their tiles, on an unbuffered wire,
and the tree builder had balanced the gates' inputs rather than the tiles'
registers. The top's clock report after the tree read (pin arrival plus
the tile model's insertion, against the mean of the top's registers):

.. code-block:: text

   macro pin                          corner    pin  insertion  registers  from mean
   g_tile\[2\].u_tile/clk_smp         ss      216.4      227.8      444.3      -62.0
   g_tile\[4\].u_tile/clk_smp         ss      259.2      227.8      487.0      -19.2
   g_tile\[6\].u_tile/clk_smp         ss      398.4      227.8      626.3      120.0
   g_tile\[6\].u_tile/clk_smp         ff      240.1      129.2      369.3       53.7

and the routed layout had 331 and 341 ps of slew at the gates of tiles 6
and 7 at SS, over the kit's 320 ps, which the ECO then swapped to LVT.

The flow now places every gate beside its tile's clock pin, found by query
(``place_block_clock_gates`` in ``flow/block_clocks.tcl``, called by the
top's placement), sizes it after the tree until the pin's slew is within
45 ps at SS, and delays the gate's clock input with BUFx2 cells until the
tile's registers are at most 10 ps ahead of the top's at SS. The tile's own
SDC now drives its clock port from an ICGx2 with a 60 ps input transition,
which gives 41 to 49 ps at the port, so the tile is closed with the clock
that the top delivers. The plan's section on the clock tree derives the
budget. The top's placement log gives lines such as

.. code-block:: text

   [INFO FLW-0030] g_tile\[6\].u_icg.u_icg placed at (50.58, 50.44) beside g_tile\[6\].u_tile/clk_smp
   [INFO FLW-0032] g_tile\[6\].u_icg.u_icg is ICGx3_ASAP7_75t_R, 40.5 ps at g_tile\[6\].u_tile/clk_smp

(message numbers of the development run; the flow now prints them as
FLW-0040 and FLW-0042). Every gate became an ICGx3, and the eight gates
took 0, 0, 3, 2, 3, 2, 0 and 1 delay buffers. On the routed, extracted
layout the ECO stage's clock report (``5_3_eco_arrival.rpt``) reads:

.. list-table::
   :header-rows: 1

   * - Tile
     - Slew SS (ps)
     - Slew FF (ps)
     - Registers from mean, SS (ps)
     - Registers from mean, FF (ps)
   * - 0, 1
     - 39.7, 38.9
     - 20.2, 19.8
     - -11.1, -13.2
     - -11.1, -12.8
   * - 2, 3
     - 38.1, 37.1
     - 19.0, 18.6
     - +5.0, +6.3
     - -19.9, -14.6
   * - 4, 5
     - 38.2, 37.1
     - 19.1, 18.6
     - +8.2, +8.1
     - -17.7, -13.7
   * - 6, 7
     - 39.8, 37.1
     - 20.1, 18.6
     - -12.6, +18.3
     - -13.4, +1.9

Every slew is within the 45 ps budget. The delay buffers and the tile's own
tree scale differently between corners, so the tiles that needed buffers
stay up to 20 ps early at FF. The ECO's clock-gate swap found nothing to
do (``0 threshold swaps for clock slew``).

Hold inside the tile
--------------------

The tile's flow now repairs hold with a 15 ps margin, 8 ps for the tile
alone and 7 ps for the difference that flat timing showed at ``65ca8f0``.
The tile's sign-off reads hold +12.8 ps at FF (was +6.6 ps) and setup
+21.7 ps at SS (was +21.0 ps). Flat, with the gates beside the pins, the
tiles' internal hold is +12.8 ps at FF in every mode, so flat and alone now
agree.

Tile outputs: the model against the netlist
-------------------------------------------

The tile's timing model and its netlist were compared at the tile pins of
the top (``make model-vs-flat``, ``scripts/model_vs_flat.tcl``). Three
differences were found.

* Flat, 75 pins at SS and 46 at FF were over the kit's 320 ps slew limit,
  worst 515 ps. They were the first cells inside the tiles behind the
  top's broadcast register-bus nets. The model's input pins had no slew
  limit, so neither the top's repair nor its sign-off saw them. The tile's
  views now put a 250 ps ``max_transition`` on every data input, and the
  flat check counts slew violations. Both runs below read 0.
* The views were written with the tile's on-chip variation in their arcs,
  and the top then applied its own on top. They are now written without it
  (``unset_timing_derate`` in both levels' view writers).
* ``write_timing_model`` writes one arc for each output, from the tile's
  latest clock branch (the FF model has a ``min_clock_tree_path`` of
  117.7 ps and a ``max_clock_tree_path`` of 142.1 ps). The top therefore
  reads hold on the tile outputs better than flat timing does, by 17 ps at
  FF and 37 ps at SS after the fixes above. This difference remains, and
  the flat check is what holds those paths. Flat, they now hold by
  +13.6 ps at FF (was -5.4 ps).

.. code-block:: text

   corner group                     model_setup  flat_setup  model_hold  flat_hold
   ss     est                             111.0       135.2       107.7       70.2
   ss     reg_rdata                       413.2       435.5       139.2      100.0
   ff     est                             494.9       506.4        30.8       13.6
   ff     reg_rdata                       640.9       650.4        49.2       31.8

ADC inputs and the port-budget reference
----------------------------------------

Sign-off counts the port budgets from the register nearest the mean clock
arrival of the level's registers. Flat, the tiles' 8,608 registers
outweigh the top's 1,280, and at ``65ca8f0`` the reference fell 28 ps
before the top's own mean at FF (270.8 against 298.5 ps), where the inputs
held by 5.9 ps hierarchically. With the tile clocks balanced the flat
reference is 276.0 ps, 22.5 ps early, and the top's ECO now repairs input
hold with a 20 ps margin (was 10 ps). The ADC inputs hold flat at FF, and
the worst flat hold at FF is now an SRAM address input at +3.4 ps.

Flat timing in every mode and corner
------------------------------------

``make check-flat-timing`` runs func, shift and tiles_off at SS and FF, in
a session each, and fails on a setup, hold or slew miss. On the development
databases (``build/checks/flat/summary.txt``):

.. code-block:: text

   mode       corner setup_wns  hold_wns tile_hold t2s_setup  t2s_hold s2t_setup  s2t_hold  slew  result
   func       ss          24.0      23.0      30.6     135.2      70.2     262.4     173.4     0  ok
   shift      ss         428.0      23.0      30.6    7117.3      70.2    7069.0      62.3     0  ok
   tiles_off  ss          27.0      23.0      30.6      none      none     262.4     173.4     0  ok
   func       ff         312.4       3.4      12.8     506.4      13.6     559.0      87.2     0  ok
   shift      ff         667.6       3.4      12.8    7260.0      13.6    7240.0      26.9     0  ok
   tiles_off  ff         312.4       3.4      12.8      none      none     559.0      87.2     0  ok

Clamps resized by the repair
----------------------------

The own checks on the development databases failed once. The top's timing
repair had upsized the clamps of ``est[48]`` in tiles 2 and 3, which now
lie on the critical estimate paths, to AND2x4_ASAP7_75t_SL:

.. code-block:: text

   FAIL g_tile\[2\].u_tile/est[48] reaches g_tile\[2\].g_clamp\[48\].u_clamp.u_and/A (AND2x4_ASAP7_75t_SL) without a clamp
   FAIL 798 clamped tile outputs, expected 800
   FAIL clamp g_tile[2].g_clamp[48].u_clamp.u_and has master AND2x4_ASAP7_75t_SL, not one of AND2x2_ASAP7_75t_R AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL

An AND2 of any drive clamps alike, so the UPF's isolation cells now list
AND2x2, AND2x4 and AND2x6 in all three flavours, and the isolation check
accepts the same cells. Both checks then passed (800 clamps).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``65ca8f0``
     - Development run
   * - Flat hold at FF, worst
     - -13.8 ps (ADC input)
     - +3.4 ps (SRAM address)
   * - Flat hold at FF, tile to spine
     - -5.4 ps
     - +13.6 ps
   * - Flat hold at FF, inside the tiles
     - +0.3 ps
     - +12.8 ps
   * - Flat slew violations, SS and FF
     - not checked (75 and 46)
     - 0 and 0
   * - Slew at the tile clock pins, SS
     - up to 341 ps before the ECO
     - 37.1 to 39.8 ps
   * - ECO threshold swaps for clock slew
     - 2
     - 0
   * - Top setup after routing, flow SDC
     - \-
     - +24.0 ps
   * - Tile sign-off, setup SS and hold FF
     - +21.0 ps, +6.6 ps
     - +21.7 ps, +12.8 ps

Open points. The model's hold optimism on the tile outputs was measured
but not removed. The balance is judged by the tile model's insertion delay:
flat timing puts the tiles' registers on average 20.7 ps ahead of the
top's at SS and 25.9 ps at FF (``flat_func_*.clocks.rpt``), where the
model's view gives 13 ps ahead to 18 ps behind. The cause of that
difference was not traced; flat timing passes with it.

Clean run
---------

``make signoff`` ran once in a fresh clone of commit ``30690c3``, with an
empty ``build/``, an empty ``HOME``, and the flow's thread count pinned at
8, from 07:45 to 09:41 (116 minutes). The command was::

   git clone <checkout> clean && cd clean
   env -i HOME=<empty folder> PATH=$PATH FLOW_HOME=/opt/orfs/flow PYTHON_EXE=/opt/eda/bin/python3 make signoff

It ended with exit status 0. Every database and view it built is byte for
byte the same as the development run's (``6_final.odb`` of both levels and
the tile's timing models were compared with ``cmp``), so the figures above
are also this run's.

.. list-table:: Time per stage (minutes, from the log times)
   :header-rows: 1

   * - Stage
     - Tile
     - Top
   * - synthesis, floorplan
     - 2
     - 1
   * - placement
     - 3
     - 5
   * - clock tree
     - 2
     - 3
   * - global route
     - 2
     - 1.5
   * - detailed route
     - 22.5
     - 33
   * - ECO
     - \-
     - 1
   * - final, GDS, views and timing reports
     - 7
     - 5.5
   * - sign-off run (beside the top's flow, and beside the own checks)
     - 13
     - 29
   * - own checks, ``make -j4 checks``
     - \-
     - 25

The verdict lines:

.. code-block:: text

   SIGNOFF PASS anc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS picrite_anc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS SLVT share 19.54% is at most 25%
   PASS SLVT share 9.82% is at most 25%
   PASS isolation
   PASS UPF constraints/picrite_anc_domains.upf against build/picrite_anc/6_final.odb
   PASS UPF supplies of constraints/picrite_anc.upf against build/picrite_anc/6_final.odb
   PASS scan shift, 4 chains
   PASS scan shift, 36 chains
   PASS four-state reset
   PASS isolated top with unknown tiles
   PASS flat timing func ss
   PASS flat timing shift ss
   PASS flat timing tiles_off ss
   PASS flat timing func ff
   PASS flat timing shift ff
   PASS flat timing tiles_off ff
   PASS model against flat, model ss
   PASS model against flat, model ff
   PASS model against flat, flat ss
   PASS model against flat, flat ff
   PASS idle power
   handed off 23 files to build/handoff, commit 30690c3

Setup and hold of the clean run (ps), from the two sign-off reports and
the flat check. Flat timing covers SS and FF only. "Inside tiles" is the
worst path between registers of one tile, timed flat.

.. list-table::
   :header-rows: 1

   * - Timing
     - Mode
     - Setup SS
     - Hold SS
     - Setup TT
     - Hold TT
     - Setup FF
     - Hold FF
   * - anc_tile
     - func
     - +21.7
     - +25.4
     - +274.2
     - +22.6
     - +358.7
     - +12.8
   * - anc_tile
     - shift
     - +9,021.7
     - +25.4
     - +9,274.3
     - +22.6
     - +9,358.7
     - +12.8
   * - picrite_anc
     - func
     - +24.0
     - +23.0
     - +247.3
     - +11.6
     - +344.6
     - +3.4
   * - picrite_anc
     - shift
     - +415.1
     - +23.0
     - +563.7
     - +11.6
     - +644.6
     - +3.4
   * - picrite_anc
     - tiles_off
     - +87.3
     - +23.0
     - +294.8
     - +11.6
     - +344.6
     - +3.4
   * - flat
     - func
     - +24.0
     - +23.0
     - \-
     - \-
     - +312.4
     - +3.4
   * - flat
     - shift
     - +428.0
     - +23.0
     - \-
     - \-
     - +667.6
     - +3.4
   * - flat
     - tiles_off
     - +27.0
     - +23.0
     - \-
     - \-
     - +312.4
     - +3.4
   * - flat, inside tiles
     - every mode
     - \-
     - +30.6
     - \-
     - \-
     - \-
     - +12.8

Static IR drop at the workload's power: tile VDD 0.27% and VSS 0.31%, top
VDD_NB 0.68%, VDD_AON 1.49% and VSS 0.75%. Added per rail and scaled to
1.25 times the workload, VDD_NB reaches 1.19%, VDD_AON 1.86% and VSS 1.33%,
against 3%. The maps of this run are ``anc_tile_ir_*.png`` and
``picrite_anc_ir_*.png`` beside this record, and the layout pictures
``anc_tile_final.png`` and ``picrite_anc_final.png``.

Bad inputs and release runs
---------------------------

After the clean run, ``make -k checks-bad`` ran in the same clone on its
final databases. Each of the 30 broken inputs made its check fail with the
expected message (exit status 0), among them::

   failed as expected: FAIL g_tile\[2\].u_tile/est[5] reaches _14001_/A (MAJx2_ASAP7_75t_SL) without a clamp
   failed as expected: FAIL scan shift, 32 of 36 chains
   failed as expected: FAIL slew: 465688 pins over their max_transition in func_ss, listed in build/checks/flat/bad/slew/flat_func_ss.slew.rpt
   failed as expected: FAIL idle power 100.00% of full load, above 15.0%
   failed as expected: FAIL group est: no setup paths

The release commit adds only the committed views, the ``[[rebuilt]]``
entries and documents to commit ``30690c3``, so nothing that the build
reads changed and the clean run's databases serve. ``signoff run
--release`` then ran at both levels in the clone, checked out at the
release commit, with an empty ``HOME``:

.. code-block:: text

   signoff run signoff/anc_tile.toml --release
   PASS  rebuilt      4 of 4 items passed, 0 s
   SIGNOFF PASS anc_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
   signoff run signoff/picrite_anc.toml --release
   PASS  rebuilt      4 of 4 items passed, 1 s
   SIGNOFF PASS picrite_anc: 31 passed; not applicable: frozen, antenna, faults
