Top clock tree and routing
==========================

The placed top of commit c6d7317 was taken through its clock trees and
routing on 4 threads by
``make -o build/picrite_anc/3_place.odb top-cts top-global-route top-route``,
followed by ``build/picrite_anc/6_final.odb``, ``latest.png`` and
``top-late-modes TOP_MODE_STAGE=6_final TOP_MODE_PARASITICS=rcx``. The
``-o`` keeps make away from the placed top's own inputs, so that nothing
under ``build/anc_tile/`` is rewritten. Timing in the stages is the flow's
own SDC with the slow and fast corners loaded together, placement
parasitics after the tree and global-route parasitics after global
routing.

Tile views with the tile's tree
-------------------------------

The views in ``build/anc_tile/views/`` come from the placed tile, which has
no clock tree yet. Their setup and hold arcs are found on an ideal clock,
and their clock tree paths come from the bare clock net of about 1,080
flops, so they say nothing about the latency that the routed tile will
have.

.. code-block:: text

   anc_tile_ss.lib  clk_smp  min_clock_tree_path 323.7  max_clock_tree_path 2878.1

The tree builder reads the maximum as the tile's insertion delay, so a top
balanced on these views would have delayed its own registers by about
2.5 ns. The top therefore writes its own views from the tile's tree stage
(``build/anc_tile/4_cts.odb``) into ``build/picrite_anc/tile_views/``, with
the tile's clock propagated and one corner a session
(``flow/top/tile_clock_views.tcl``). Their arcs then include the tile's
latency, and the clock tree paths match the tile's own arrival report
(234.9 ps mean at SS, 130.3 ps at FF).

.. list-table::
   :header-rows: 1

   * - Corner
     - Min clock tree path (ps)
     - Max clock tree path (ps)
   * - SS
     - 219.2
     - 248.4
   * - TT
     - 155.6
     - 180.5
   * - FF
     - 119.9
     - 143.5

The tile's tree stage carries placement parasitics only. Once the routed
tile's views exist, the top's tree stage must be run again on them, since
its stamp covers the view files.

Clock trees
-----------

The SRAM's clock pin is taken off ``clk_smp`` before the tree is built and
hung afterwards on a copy of the nearest leaf buffer of the register tree,
fed from that buffer's input net. Each tile is clocked through its own
clock gate in the spine, so the tile pins are not on the register tree at
all. The tree builder's latency balancing adds the insertion delay from
the tile view to each tile pin and delayed the register tree to match with
14 buffers. Its ``-balance_levels`` option is obsolete in this release and
was dropped.

The arrivals after repair are taken from ``4_cts_arrival.rpt`` (ps). A
tile's registers count as its pin arrival plus the view's insertion delay.

.. list-table::
   :header-rows: 1

   * - Sinks
     - SS
     - FF
   * - clk_smp registers (1,278), min / mean / max
     - 518.6 / 534.2 / 553.7
     - 311.8 / 324.5 / 335.6
   * - hclk registers (89), min / mean / max
     - 83.8 / 84.7 / 85.8
     - 45.5 / 46.4 / 47.4
   * - tile registers, from the clk_smp mean
     - -51.3 to +16.8
     - -50.5 to +0.7
   * - SRAM clock pin, from the clk_smp mean
     - +12.9
     - +9.3

The tiles of rows 1 and 2 on the left (tiles 2 and 4) land about 50 ps
early and their neighbours on the right about 25 ps early, because each
gate's output net has a single sink and gets no tree of its own. Timing
absorbs it, but a tighter landing would need per-tile delay on the gate
outputs.

``report_clock_skew`` gives 418 ps of setup skew on ``clk_smp``, between a
tile gate's enable register (573 ps) and the gate's clock pin (171 ps).
That is the latency balancing at work, since the gates sit ahead of the
delay buffers. The enable paths still meet setup. Its hold skew figure
(-365 ps, tile pin against ``pair_q``) leaves out the tile's internal
latency and is not a skew between registers. The register-only spread is
35 ps at SS and 24 ps at FF.

Repair and routing
------------------

The stage reports give these slacks and hold buffer counts.

.. list-table::
   :header-rows: 1

   * - Point (flow SDC, SS and FF)
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Hold buffers
   * - placement, before the tree
     - +42.7
     - 0
     - -139.0
     - 
   * - tree built, before repair
     - +17.7
     - 0
     - -25.0
     - 
   * - tree, after repair
     - +20.8
     - 0
     - +7.7
     - 278
   * - global route, before repair
     - -11.1
     - -24.7
     - -0.2
     - 
   * - global route, after repair
     - +7.4
     - 0
     - +8.1
     - 32

The hold repair after the tree started from the SRAM inputs
(``u_sram.u_ram/wd_in[17]`` at -25.0 ps). The worst setup path at global
route is the one seen at placement, from ``iso_en`` through the 800 clamp
enables and a pair adder into ``pair_q`` (+7.4 ps).

Global routing on M2 to M7 has no overflow.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              596246         42778            7.17%             0 /  0 /  0
   M3             1221841        133469           10.92%             0 /  0 /  0
   M7              722771          9465            1.31%             0 /  0 /  0
   Total          5956302        266299            4.47%             0 /  0 /  0

The kit's technology LEF has no antenna rules, so ``repair_antennas`` and
``check_antennas`` found nothing. This is no evidence about antennas on
nets into the tile abstract or the SRAM, which carry no antenna values.

Detailed routing ended with no violations after four passes (2,612,
275, 161, 0), in 54 minutes on 4 threads.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 153845 um.
   Total number of vias = 104192.

The final stage placed fill and found every shape of VDD_NB, VDD_AON and
VSS connected (PSM-0040). The design is at 71% utilization with 10,316
standard cells, 11.7% of them SLVT.

Routed timing
-------------

The table gives setup and hold of each sign-off mode on ``6_final.odb``
(ps), with parasitics extracted by the kit's rules and one corner loaded a
session.

.. list-table::
   :header-rows: 1

   * - Mode
     - SS setup
     - SS hold
     - TT setup
     - TT hold
     - FF setup
     - FF hold
   * - func
     - +34.2
     - +8.6
     - +215.5
     - +1.4
     - +268.4
     - -1.0
   * - shift
     - +343.9
     - +8.6
     - +515.1
     - +1.4
     - +600.7
     - -1.0
   * - tiles_off
     - +108.0
     - +8.6
     - +215.5
     - +1.4
     - +268.4
     - -1.0

Setup TNS is zero everywhere. The one hold miss is an input port path at
FF, on the ADC sample input register.

.. code-block:: text

   u_err_stage.smp_in_q[31]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)  331.1  330.1   -1.0 (VIOLATED)
   u_err_stage.smp_in_q[35]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)  330.2  330.3    0.1 (MET)

The port's hold budget counts from the mean register arrival, and these
registers are clocked a little after it. The 8 ps hold margin at global
route was not enough once the wires were extracted. A hold buffer on each
of the few ``smp_in_data`` bits under 2 ps, or a larger hold margin for
the input registers, should close it.

Open items
----------

* FF hold on ``smp_in_q[31]`` (-1.0 ps) after extraction, as above.
* ``signoff/picrite_anc.toml`` and ``TILE_VIEWS`` still name the placed
  tile's views, which time the tile on an ideal clock. Sign-off of this
  layout needs the routed tile's views in both places, and the top's tree
  must be built again on them.
* The GDS merge (``make build/picrite_anc/6_final.gds``) takes the tile's
  GDS as it stands in ``build/anc_tile/``, and the SRAM, which has no
  layout in the kit, is let through as an empty cell. The merge wrote
  ``6_final.gds`` (73 MB) with no orphan cells. The tile's GDS comes from
  its own routed run, while the top's timing used views of the tile's tree
  stage, so the two describe slightly different tiles until the views are
  written from the routed tile.
* No ``signoff`` check was run at this stage, nor IR drop on the routed
  grid, nor a check that the hold buffers sit in front of the SRAM pins.
  The count of hold buffers per endpoint group was not taken.
* A clean build reaches ``top-cts`` through the tile views rule, which
  writes ``build/anc_tile/views/.stamp``. That is why these runs used
  ``-o``. The Makefile itself needs no change.

First whole sign-off run
------------------------

``signoff run signoff/picrite_anc.toml`` was run on this layout, with the
tile's Liberty and LEF from its placed stage, as the configuration then
named them. Most checks pass on the layout (design, bench, coverage, mutants,
gate simulation, equivalence, placement, grid, macros, routing, power,
corners, parasitics, clocks, sdc, constrained, exceptions). It found the
following open.

.. code-block:: text

   OPEN  slack   fail setup/func/SS: -0.50411 ns, g_tile[6].u_tile/est[0] to u_est_tree.pair_q[3][67]
                 fail hold/func/SS: -0.58806 ns, reg_sel[1]$_SDFF_PN0_/QN to g_tile[1].u_tile/reg_sel
   OPEN  electrical  fail capacitance/func/SS: worst g_tile[4].u_icg.u_icg/GCLK 136 fF (at most 46.08)
   OPEN  lvs     fail shorts: 5 shorts: ... g_tile[0].est[57] to g_tile[0].est[62] ...
   OPEN  ir      power.sources: ['M9', 87.792, 67.375] lies on no wire of VDD_AON

* Slack and electrical failed because the placed tile's Liberty times the
  tile on an unbuffered clock net, so its clock pin carries the load of
  every flop and its arcs the wrong latency. The routed tile's views
  (``build/anc_tile/views/final``) are now named for the Liberty, and the
  top's tree has to be rebuilt on them.
* LVS found shorts because the placed tile's LEF has no routing
  obstructions, so the top's router crossed the tile's own wires. The top
  must be routed again against the routed tile's LEF.
* IR failed because the feed points were written for the earlier
  167 x 547 um die, and ``flow/top/bumps.py`` finds no M9 strap under the
  first pad on this die.
* DRC found 118 markers of M5.AUX.3 (M5 may not bend) in the top's own
  routing, on the 115 of 574 windows that the deck ran. Stock blocks have
  none, so the top's router settings for M5 need a look.
* Also reported, and since answered in the configuration, were
  ``ahb_htrans[0]`` unread and the scan inputs into the tiles unlisted as
  a crossing in the functional modes.

The run also gives the whole block's workload power, 87.5 mW with every
tile's own run counted, and 149,127 logic cells over both levels. The
levels check passes, since the tile's own run passed on the same GDS and
RTL. The run ended in SIGNOFF FAIL. The failures other than those above
were pending rows under which nothing failed, and those rows are
removed.
