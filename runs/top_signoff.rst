Top on the routed tile's views, and its sign-off runs
======================================================

The first whole sign-off run of the top, in the record "Top clock tree and
routing", failed mainly because the top had been built against the placed
tile's LEF and Liberty. The top was then rebuilt on the routed tile's
views (``build/anc_tile/views/final/``), and the fourth whole sign-off run
on it passed.

Rebuild on the routed tile's views
----------------------------------

``make top-final`` at commit ``d7ae624`` (8 threads) rebuilt the top from
synthesis through the new ECO stage to GDS. The routed tile's LEF blocks
M1 to M6 over each tile, so global routing lost about 43% of the M3
resource (1,221,841 to 690,433) and still had no overflow. The flow's own
SDC gave this timing at both corners.

.. list-table::
   :header-rows: 1

   * - Point
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - global route, after repair
     - +5.1
     - +8.1
   * - routed, extracted (ECO stage)
     - +21.4
     - +2.6

The ECO stage found nothing to mend. ``top-late-modes`` timed each
sign-off mode on the extracted layout, one corner a session (ps).

.. list-table::
   :header-rows: 1

   * - Mode
     - SS setup
     - SS hold
     - TT hold
     - FF setup
     - FF hold
   * - func
     - +21.4
     - +7.9
     - +4.8
     - +320.5
     - +3.5
   * - shift
     - +407.5
     - +7.9
     - +4.8
     - +647.5
     - +3.5
   * - tiles_off
     - +96.9
     - +7.9
     - +4.8
     - +320.5
     - +3.5

Second whole sign-off run
-------------------------

The second run,
``signoff run signoff/picrite_anc.toml --out build/signoff_picrite_anc``, was
made on that layout with the tile's own run (SIGNOFF PASS) beside it. It
gave SIGNOFF FAIL with 24 checks passed. LVS is clean (the five shorts into the
tile's wiring are gone), the 118 M5 bends are gone, and IR passes with
the new bump feed points.

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 909 s
   PASS  ir           3 of 3 items passed, 949 s
   PASS  power        4 of 4 items passed, 518 s     (87.316 mW)
   FAIL  slack        fail hold/shift/SS: -0.030262 ns, scan_in[33] to u_ctx_ctrl.count[2]$_SDFFE_PN0P_/SI
   FAIL  routing      fail rules/Min_Area/M3: 437 ...
                      note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
   FAIL  drc          fail rule/V1.M2.EN.2: 7372 of 'enclosure of V1 by M2 on one side : 5nm' ...
   FAIL  rtl          fail registers: 35 of 1385 registers' next states differ from the RTL: u_bridge_smp.request_seen, ...
   FAIL  levels       fail anc_tile: build/signoff_anc_tile/report.json says PASS, but changed since: rtl/anc_bridge_smp.sv

The causes and fixes are as follows.

* Shift hold failed from ``scan_in[33]`` and ``scan_in[34]`` because the
  flow's own SDC mode false-pathed every scan input, so the first flop of
  each top chain never got hold repair. The flow mode now times their hold
  (commit ``d159201``).
* Routing and DRC failed because the new ECO stage extracted parasitics in
  the session that then wrote the routed database, and extraction drops
  the router's patches (minimum-area and via-enclosure fills). Extraction
  now runs in a session of its own (``flow/top/spef.tcl``), and the ECO
  reads its SPEF.
* RTL and levels failed because the bridge fix (commit ``fffd7b8``) was
  made while this run was under way, so the netlist was older than the
  RTL. The tile's run was repeated on the new RTL and passed again.

Both fixes went into a rebuild of the top from placement, together with a
30 ps input hold margin in the flow's own SDC mode
(``flow_input_hold_margin``), which flat timing asks for (see below).

What was not checked here
-------------------------

* The DRC deck ran on 115 of the die's 574 windows, as the command
  chooses, and did not check the rest of the die.
* The SRAM has no layout in the kit and enters LVS and DRC as its LEF pins.

Rebuild from placement
----------------------

``make top-final`` at commit ``e6b67dc`` (8 threads) rebuilt the top from
placement on, with the bridge fix in the netlist, scan-input hold repair
and the 30 ps input hold margin in the flow's own mode. The margin took
the tree stage's hold buffers from 278 to 514. Global routing had no overflow at
+6.3 ps setup and +8.0 ps hold (flow SDC, both corners). Detailed routing
ended clean, and the ECO stage, with the input margin lowered to 10 ps,
found nothing to mend (setup +24.2 ps, hold +5.9 ps on extracted
parasitics).

Third whole sign-off run
------------------------

The third run,
``signoff run signoff/picrite_anc.toml --out build/signoff_picrite_anc --record``,
gave SIGNOFF FAIL with 28 checks passed, among them slack in every mode
and corner, routing, DRC, LVS, IR, levels, rtl and gatesim. The one
failure was the slew at two tile clock gates.

.. code-block:: text

   FAIL  electrical   fail slew/func/SS: 2 pins over; worst g_tile[7].u_icg.u_icg/GCLK 0.3412 ns (at most 0.32),
                      g_tile[6].u_icg.u_icg/GCLK 0.3313 ns (at most 0.32)

Each tile's clock gate sits in the spine and drives its tile's clock pin
alone, over a wire that no tree buffers. The gates of tiles 6 and 7 were
placed about 60 um north of their tiles. The ECO stage now moves a clock
gate or clock buffer whose output slew is over 290 ps to the next faster
flavour of the same footprint, so the routing stays as it is. In a trial
session on the routed database, RVT to LVT gave 268.6 and 276.0 ps, and
SLVT would have given 232.0 and 238.6 ps. The stage swapped both gates to
LVT and left setup and hold where they were (+24.2 and +5.9 ps).

Fourth whole sign-off run
-------------------------

The fourth run was
``signoff run signoff/picrite_anc.toml --out build/signoff_picrite_anc --record``
on the layout after that ECO (flow of commit ``9799a7f``), with the tile's
run on the same RTL beside it. It gave SIGNOFF PASS.

.. code-block:: text

   PASS  electrical   19 of 19 items passed
                      slew/func/SS 0 pins over; worst g_tile[7].u_icg.u_icg/GCLK 0.276 ns (at most 0.32)
   PASS  slack        63 of 63 items passed
   PASS  ir           3 of 3 items passed   VDD_NB 0.677%, VDD_AON 1.306%, VSS 0.753% (at most 1.9)
   PASS  drc          3 of 3 items passed, 1536 s
   SIGNOFF PASS picrite_anc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Second run
     - Third run
     - Fourth run
   * - verdict
     - FAIL (24 passed)
     - FAIL (28 passed)
     - PASS (29 passed)
   * - setup, func SS (ps)
     - +21.4
     - +24.2
     - +24.2
   * - hold, worst mode and corner (ps)
     - -30.3 (shift SS)
     - +5.9 (FF)
     - +5.9 (FF)
   * - worst clock-gate slew at SS (ps)
     - under 320
     - 341.1
     - 276.0
   * - DRC, LVS, routing
     - fail, pass, fail
     - pass
     - pass
   * - IR, worst rail (top share 1.9%)
     - 1.14% (VDD_AON)
     - 1.31% (VDD_AON)
     - 1.31% (VDD_AON)
   * - block power, workload at TT (mW)
     - 87.32
     - 87.28
     - 87.29

The own checks on the same final layout (``make -k checks`` with the
final databases of both levels) pass for isolation (800 of 800 clamped),
SLVT share (tile 19.7%, top 10.0%), scan shift (4 tile chains and 36 top
chains), four-state reset and isolated top on the final netlist, the UPF
against the layout, and idle power (11.61 of 88.08 mW, 13.18%). Flat
timing fails at FF.

.. code-block:: text

   mode       corner setup_wns  hold_wns tile_hold  t2s_hold  s2t_hold  result
   func       ss          15.7       7.4       7.4      45.6     136.6  ok
   func       ff         312.7     -13.8       0.3      -5.4      56.1  FAIL
   shift      ff         667.7     -13.8       0.3      -5.4      14.8  FAIL
   tiles_off  ff         312.7     -13.8       0.3      none      56.1  FAIL

The input misses are on ``smp_in_data`` into ``smp_in_q``. Flat, the port
budget counts from the register nearest the mean clock arrival of all
registers, and with the tiles' 8,608 registers in the count that is a tile
register about 48 ps before the top's own register mean at FF (30 ps at
SS, which the flow's margin covers). The hierarchical sign-off counts from
the top's registers, where the same paths hold by +5.9 ps or more. The
tile-to-spine miss (-5.4 ps, tile 3's ``reg_rdata`` into ``tile_rdata``)
and the +0.3 ps of hold inside the tiles show the tile netlist timing a few
ps worse flat than its Liberty model at the top. Both stay open in
``signoff/pending``. A larger input margin at FF, and hold margin on the
tile-to-spine read-data paths, are the next fixes to try.

The bad-input runs of the own checks were not repeated on these final
databases, and the DRC deck ran on 115 of 574 windows only.
