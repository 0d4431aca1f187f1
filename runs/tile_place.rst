Tile placement
==============

The one-notch tile floorplans at 46.2 x 92.3 um (2.00:1) with 58.3%
utilization at the floorplan, and placement meets setup with 80 ps to
spare. The run was ``make tile-place`` on the RTL of commit 49fa106 with
the flow of commit b05b972 (one notch per tile), on 4 threads. Timing is at
SS in the functional mode with the sign-off SDC, 5% derates, uncertainty
and scan flops, before the clock tree (ideal clocks, placement
parasitics).

The worst path runs from the ``LO_DELAY`` register through the tap select
of the delay line and the quarter-wave table into the downmix LO register.

.. code-block:: text

   Startpoint: lo_delay[0]$_SDFFE_PN0P_
   Endpoint: notch[0].u_notch.lane[0].lod_cos[8]$_SDFF_PN0_
       27   24.7  131.0   60.2  354.3 ^ _23056_/Y (NOR2x2_ASAP7_75t_SL)
       33   24.8  139.8   89.0  444.8 ^ _23125_/Y (XNOR2x2_ASAP7_75t_SL)
                                79.7   slack (MET)

``LO_DELAY`` is static in operation, but its fanout of 40 tap selects is
the longest logic here. Under the flow's own SDC, which leaves
``scan_en`` free at 1 GHz, the worst path is the ``scan_en`` tree to 1,076
scan enables at +1.6 ps. That path is a shift-mode path and is timed at
10 ns in sign-off.

.. list-table::
   :header-rows: 1

   * - Tile
     - Outline (um)
     - Cells placed
     - Setup WNS (ps)
     - TNS
     - Hold (ps, ideal)
     - SLVT
   * - two notches (earlier run, same flow)
     - 63.9 x 128.0
     - 37,700
     - +35.3
     - 0
     - +8.4
     - 19.8%
   * - one notch
     - 46.2 x 92.3
     - 19,200
     - +79.7
     - 0
     - +11.4
     - 25.7% (24.6% with taps counted)

The floorplan check (``make check-floorplan-tile``) passes. It finds every
signal pin on the east edge on M4 or M6, the power pins on M6, taps within
30 um, and four chains of 269 flops from ``scan_in[c]`` to
``scan_out[c]``.

SLVT share
----------

The first one-notch placement reported 24.6% SLVT, but that figure counted
the 836 tap cells. Over standard cells alone it was 25.67%, over the limit
(``make check-vt-share-tile``). Synthesis maps every critical cone to SLVT,
and most of those cells keep ample slack after placement. A trial that
swapped every SLVT cell with more than 40 ps of slack to LVT left 9 SLVT
cells and cost about 80 ps of functional slack.

The place stage now swaps SLVT cells to LVT, largest slack first, until
the share is 20%, repairs setup again, and fails above 25% counted over
standard cells. The second row below is ``make tile-place`` with this
stage, from the flow of commit 33f96c0.

.. list-table::
   :header-rows: 1

   * - One-notch tile
     - SLVT (standard cells)
     - Setup WNS, SS func (ps)
     - Hold (ps, ideal)
   * - before the recovery
     - 25.67%
     - +79.7
     - +11.4
   * - after, recovery to 20%
     - 20.00%
     - +57.3
     - +11.9

The clock tree, hold repair, routing and the second corner were not run
at this point.
