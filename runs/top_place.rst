Top placement
=============

The die follows from the measured tile. It is 131.8 x 404.5 um, with a
35.0 um spine and 10.2 um channels. The SRAM stands 3.5 um from the left
tile column at mid-height, mirrored so that its pins face the spine logic.
The top has 9,985 cells at synthesis (16.1% SLVT) and 1,367 flops,
stitched into three ``clk_smp`` chains of about 426 flops and one ``hclk``
chain of 87. Global routing at placement shows no overflow.

The run was ``make top-views top-place top-modes top-check`` on 4 threads,
with the RTL of commit 49fa106 and the flow of commit 33f96c0 (the tile
placed with its SLVT recovery), on views of the placed one-notch tile
(``make top-views``, from ``build/anc_tile/3_place.odb``). Timing is
before the clock tree, with ideal clocks and placement parasitics, the
sign-off SDC of each mode, 5% derates and uncertainty. The table gives
each mode at SS as ``make top-modes`` reports it.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup WNS (ps)
     - TNS
     - Hold WNS (ps)
   * - func
     - +42.7
     - 0
     - -139.0
   * - shift
     - +329.4
     - 0
     - +33.9
   * - tiles_off
     - +157.1
     - 0
     - +33.9

The worst functional path starts at the isolation register and runs
through a clamp and the 17-bit pair adder into ``pair_q``. It is timed
because the functional mode sets no case on ``iso_en``, so every clamp
switches within the cycle.

.. code-block:: text

   Startpoint: iso_en$_SDFFE_PN1P_
   Endpoint: u_est_tree.pair_q[2][67]$_SDFF_PN0_
                                42.7   slack (MET)

An earlier run on the tile views from before the SLVT recovery gave
+20.6 ps on the same kind of path. The tile's port timing moved with the
recovery.

The functional hold figure is before any hold repair, with the tile views
carrying the placed tile's estimated clock latency. It is left to the clock
tree stage, which balances the top's tree against the tiles' latency.

The floorplan check (``make top-check``) passes. It finds eight tiles in
two mirrored columns, the spine and channel widths, the SRAM's orientation
and distance, and 268 ports on their edges. ``make top-check-bad`` moves
the SRAM and unmirrors a tile, and the check fails on it as it should.

The clock tree, hold repair, routing, GDS and any sign-off run beyond the
early one were not run at this point.
