Tile clocks of the derivative at the clock tree
===============================================

In the derivative's clean run of commit 80cd9b1 the top's tree balanced
the eight tile clock gates at SS alone, with RVT delay buffers, on the
placement estimate of the clock wires. Once routed and extracted, every
tile ran ahead of the top's registers at FF, by 21 to 36 ps, and the tiles
of the outer rows (0, 1, 6 and 7) ran up to 43 ps ahead at SS as well.
A late stage on the routed die then added LVT buffers in front of the
gates, which left four tiles 16 ps ahead at FF and flat hold at +3.6 ps.
This record follows the two causes back to the tree and the fix that went
into the flow before release 1.1.

Offsets are a tile's registers (its clock pin plus the insertion delay in
its view) against the mean of the top's ``clk_smp`` registers, in ps, with
+ for a tile that is later. They come from the top's clock report
(``reports/*_arrival.rpt`` of each stage) unless a row says otherwise.

.. list-table:: Tile offsets of the clean run of 80cd9b1 (ps)
   :header-rows: 1

   * - Stage, parasitics
     - Tiles 0 and 6, SS
     - Tiles 2 to 5, SS
     - Tiles 0 and 6, FF
     - Tiles 2 to 5, FF
   * - tree, placement estimate
     - -9.4 to -7.9
     - 7.4 to 10.6
     - -10.1 to -9.3
     - -18.8 to -16.6
   * - global route, its estimate
     - -16.3 to -16.1
     - 7.6 to 10.1
     - -16.6 to -16.5
     - -20.4 to -19.3
   * - routed, extracted
     - -43.1 to -38.2
     - -1.1 to 3.6
     - -36.0 to -32.6
     - -24.4 to -21.7
   * - after the late stage, extracted
     - 10.2 to 24.6
     - 13.7 to 16.0
     - -6.5 to 1.1
     - -16.6 to -15.2

Corner scaling
--------------

Each tile gate's delay chain and the gate itself were RVT. An RVT buffer
loses half its delay from SS to FF (27 to 13.5 ps for a BUFx2 in the
chain), an LVT one 44% and an SLVT one about 39%, while the top's tree
from its root to the registers loses 38% (452 to 281 ps, routed). A tile
balanced to its registers at SS therefore runs ahead at FF by about half
of its chain's delay. The kit's ICGx4 loses 47% in RVT, 42% in LVT and
39% in SLVT (its Liberty tables at a mid load).

Clock wires
-----------

The flow estimates every clock wire with M5's resistance and capacitance
(19.3 ohm/um, 0.172 fF/um). The extracted routed top of 80cd9b1 gave its
108 clock nets 0.140 fF/um on average, and the two nets that feed the
outer rows' gates much less: ``clknet_1_1_1_clk_smp`` and
``clknet_1_0_1_clk_smp`` run 196 um from their leaf buffer at mid-spine to
the gates of rows 0 and 3 (59 um on M4, 137 um on M5) with 18.2 and
20.7 fF, 0.093 and 0.106 fF/um. Their path resistance matched M5's
figure (2,361 ohm to the far gates). Arrivals along every clock pin were
compared between the estimate and the extraction on that database. With a
clock-wire capacitance of 0.095 fF/um, the tile side stayed within 1 ps
of the extraction relative to the root. The register side then came out
15 ps early at SS and 10 ps at FF, since the leaf nets among the logic,
partly on M2 and M3, carry more. With 0.13 fF/um for the register side
and 0.095 for the tile side, the estimate put every tile within 4 ps of
its extracted offset at both corners (tiles 0 and 6: -40.8 and -33.5
against -43.1 and -36.0 extracted; tile 2: -0.1 and -22.8 against 0.9
and -23.3).

Fix
---

A new stage after the tree, ``flow/top/tile_clocks.tcl``
(``4_1_tile_clocks.odb``, derivative only), takes the tree's delay buffers
off the tile gates and times the tiles with that two-class estimate. Each
gate gets a new chain, one buffer at a time while its tile is ahead at FF,
and the count nearest the window is kept. Buffers are then swapped one
flavour slower or faster while that brings the tile nearer. The window is
the aim of the release: every tile within 10 ps of the top's registers at
FF and 25 ps at SS. The stage then repairs hold as after the tree. The
late stage no longer changes the layout. It times the tiles on the
extracted routed database and stops the flow when one lies outside that
window.

.. list-table:: Attempts, offsets in ps (SS / FF)
   :header-rows: 1

   * - Attempt
     - Stage estimate, tiles 0 and 6
     - Stage estimate, tiles 2 to 5
     - Routed, tiles 0 and 6
     - Routed, tiles 2 to 5
   * - LVT chains, RVT gates, trimmed to R or SL
     - 12.8 / -2.7 and 13.0 / -2.5
     - 18.0 to 18.4 / -8.0 to -7.6
     - 9.2 / -7.4 and 12.3 / -5.5
     - 18.5 to 19.9 / -10.1 to -9.1
   * - SLVT chains, RVT gates (not routed)
     - 6.2 / -2.6 and -0.1 / -5.0
     - 10.5 to 10.9 / -6.5 to -6.1
     - \-
     - \-
   * - SLVT chains and SLVT gates
     - 0.7 / -0.8 and 0.7 / -0.7
     - 7.3 to 7.7 / -3.7 to -3.3
     - -6.5 / -7.7 and -4.3 / -6.2
     - 3.2 to 5.8 / -8.5 to -6.9

The first attempt missed the window by 0.1 ps at FF on tile 3 once
routed. An RVT gate and an LVT chain lose more of their delay at FF than
the top's tree, so the inner tiles, which need the longest chains, could
not be brought within 10 ps at FF without leaving 25 ps at SS. The routed
database of that attempt also showed the old late stage at work. Its
first buffer went in without a step measured beforehand, and took tiles 2
to 5 to 35 to 37 ps at SS.

The second attempt put SLVT buffers in the chains. It was judged at the
stage only. The RVT gate still left the inner tiles 17 ps later at SS
than at FF.

The third attempt also turned the gates into SLVT (``ICGx4_ASAP7_75t_SL``
in place of ``_R``), and is the flow of release 1.1. The chains are six
SLVT buffers in front of the outer tiles' gates and eight in front of the
inner ones', and no tile needed a trim. A tile's offsets move by a few ps
after its own chain is built, as the chains of its neighbours on the same
trunk load it. The stage report (``4_1_tile_clocks_balance.rpt``):

.. code-block:: text

   block pin                            tree ss   tree ff buffers        ss        ff
   g_tile\[0\].u_tile/clk_smp             -33.0     -27.6       6       5.6       3.5
   g_tile\[2\].u_tile/clk_smp              -4.3     -19.1       8       9.0      -2.4
   after the balance
   g_tile\[0\].u_tile/clk_smp               0.7      -0.8 in window
   g_tile\[2\].u_tile/clk_smp               7.7      -3.3 in window

The tree columns give the tree's own LVT balance timed with the two-class
estimate. They show the fault the stage removes: tile 0 would have run
33 ps ahead at SS and the inner tiles 19 ps ahead at FF.

Third attempt, stage by stage
-----------------------------

.. list-table:: Tile offsets of the flow of release 1.1, SS / FF (ps)
   :header-rows: 1

   * - Stage, parasitics
     - Tiles 0, 1, 6, 7
     - Tiles 2 to 5
   * - tree, flow's estimate (``4_cts_arrival.rpt``)
     - -9.2 to 9.5 / -9.5 to 0.9
     - 6.0 to 6.2 / -13.6 to -13.3
   * - tile clock stage, two-class estimate (``4_1_tile_clocks_balance.rpt``)
     - 0.3 to 0.7 / -1.1 to -0.7
     - 7.3 to 7.7 / -3.7 to -3.3
   * - tile clock stage, flow's estimate (``4_1_tile_clocks_arrival.rpt``)
     - 24.2 to 24.7 / 17.2 to 17.7
     - 18.3 to 20.6 / 2.6 to 3.9
   * - global route, its estimate (``5_1_global_route_arrival.rpt``)
     - 15.9 to 17.3 / 11.0 to 11.6
     - 10.7 to 15.3 / -3.9 to -1.4
   * - routed, extracted (``5_3_eco_arrival.rpt``)
     - -6.5 to -4.0 / -7.7 to -6.0
     - 3.2 to 5.8 / -8.5 to -6.9
   * - after the ECO, extracted (``5_4_balance.rpt``)
     - -5.1 to -1.9 / -6.8 to -4.3
     - 4.6 to 7.1 / -7.6 to -6.0

Third attempt, routed
---------------------

The flow of commit dd05db8 rebuilt the top from its tree in the
development checkout. The top's clock report of the routed database on
its extracted parasitics (``5_3_eco_arrival.rpt``), before the ECO:

.. list-table:: Tile offsets, routed and extracted (ps)
   :header-rows: 1

   * - Tile
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - SS
     - -6.5
     - -6.3
     - 5.2
     - 3.2
     - 5.8
     - 3.8
     - -4.3
     - -4.0
   * - FF
     - -7.7
     - -7.6
     - -7.3
     - -8.5
     - -6.9
     - -8.1
     - -6.2
     - -6.0

Every tile lies within 10 ps of the top's registers at FF and within
25 ps at SS before any late stage, against 21 to 36 ps at FF and up to
43 ps at SS in the clean run of 80cd9b1. The estimate of the stage read
every tile 2 to 7 ps later at both corners than the extraction did. The
outer tiles moved most, since they hang on the long trunks. The flow's
own estimates at the tree and at global route, which keep one clock-wire
capacitance, read the outer tiles 17 ps late at FF (``4_1_tile_clocks_arrival.rpt``)
and 11 ps late (``5_1_global_route_arrival.rpt``), and are no guide to the
routed offsets.

The ECO then repaired hold to the derivative's 6 ps margin as far as it
could (routed -7.6 ps on ``u_err_stage.smp_in_q[10]``, +4.8 ps after 16
threshold swaps and one buffer, all signal nets routed again). The late
stage found every tile in the window (``5_4_balance.rpt``) and changed
nothing:

.. code-block:: text

   window: at most 10 ps ahead or behind at FF, 25 ps at SS (+ is behind)
   block pin                            ss (ps)   ff (ps)
   g_tile\[0\].u_tile/clk_smp              -5.1      -6.8  in window
   g_tile\[3\].u_tile/clk_smp               4.8      -7.4  in window
   g_tile\[5\].u_tile/clk_smp               4.6      -7.6  in window

The same check, run on the ECO's database of the clean run of 80cd9b1
(``5_3_eco.odb`` and ``5_3_eco.spef`` there), failed as it should, with
``[ERROR FLW-0046] 8 tiles outside the clock window on the routed
database`` (tile 0 at -45.0 ps at SS and -37.8 ps at FF).

What stays open
---------------

Every tile still runs 4 to 8 ps ahead at FF once routed, since the stage's
estimate is 2 to 7 ps late there. The capacitances of the two-class
estimate come from one routed top, and a changed floorplan would need
them measured again. The tile's own tree was not rebalanced, so the
model's single insertion figure still places the two-notch tile's
registers early at SS against flat timing (the sixteen-carrier sign-off
record, section Tile clock against flat timing).

Clean runs
----------

``make PRODUCT=picrite_anc16 signoff`` of commit dd05db8 and then of
commit 0e58d16 (the same flow with the derivative's views committed), each
in a new clone with an empty ``build/`` and an empty ``HOME`` (8 threads),
rebuilt both levels. Their stage reports equal those of the development
checkout line for line. Flat timing, func mode:

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - 80cd9b1
     - 0e58d16
   * - top setup, SS (sign-off)
     - +33.4
     - +32.7
   * - top hold, FF (sign-off)
     - +3.6
     - +7.5
   * - flat setup, SS
     - +26.4
     - +26.4
   * - flat hold, FF
     - +3.6
     - +7.5
   * - tile to top hold, flat FF
     - +16.0
     - +25.0
   * - top to tile hold, flat FF
     - +59.9
     - +52.6
   * - tiles less top registers, report / flat, SS
     - +15.1 / +25.6
     - +1.1 / +9.7
   * - tiles less top registers, report / flat, FF
     - -10.2 / -6.6
     - -6.2 / -2.9

The top's clock report and flat timing now agree within 3.3 ps at FF and
8.6 ps at SS. At SS the limit is the tile model. Its single insertion
figure is the midpoint of the tile's shortest and longest clock paths,
while flat timing puts the two-notch tile's registers between 545.5 and
610.5 ps, whose midpoint (578.0 ps) lies 11.2 ps before their mean
(589.2 ps). Only a rebalanced tile tree would close that, and the tile was
left as it is.

Both runs gave SIGNOFF PASS at both levels and passed every own check,
and their make exited 0. The record and release runs on the second one are
given in the README, section Release 1.1.
