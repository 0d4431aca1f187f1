Early IR study of the top grid
==============================

This study checks the top's power grid and bump plan against the top's
share of static drop, 1.9% of 0.7 V (13.3 mV) at workload power, before
the tile and the top are placed for real. It is an estimate. The loads
are spread evenly, the power figures come from vectorless analysis, and
the die is the planned one, with a second run on the larger die that the
measured tile gives. The study's scripts came in with commit b05b972,
and both cases are repeated by ``make top-ir-study``.

Grid and bumps
--------------

The grid is the flow's own (``flow/top/grid.tcl``), run on the planned
die with a stand-in tile of the planned size. It has these straps.

.. list-table::
   :header-rows: 1

   * - Layer
     - Nets
     - Width, pitch (um)
     - Extent
   * - M7
     - VDD_NB and VSS over the tile columns, VDD_AON and VSS over the spine
     - 0.544, 5.4 per pair
     - full height
   * - M8
     - VDD_NB, VSS, VDD_AON in turn
     - 1.6, 6.0 per group
     - full width
   * - M9
     - as M7
     - 1.6, 4.0 per pair
     - full height

M7 lands on the tiles' M6 supply pins and on the spine's M6 straps, which
reach the standard cell rails through M5. The bumps sit in three columns
50 um apart, centred on the die (x = 19.8, 69.8 and 119.8 um), with rows
50 um apart from the die centre. The outer columns carry VDD_NB and VSS
in turn, and the spine column VSS and VDD_AON, offset by one row, so that
the ground bumps form a checkerboard. On the planned die that gives 10
VDD_NB, 4 VDD_AON and 13 VSS bumps. Each bump feeds PSM through every
M9 node of its net under the 16 um pad.

Loads
-----

The loads come from the synthesized netlists, analysed without vectors at
TT (``make top-power-estimate``) with every net toggling a quarter of the
cycles, which is the busy end for a datapath fed with full-band samples,
so we take the result as the peak workload power. Wire (0.5 fF a net,
about 3 um at the platform's signal RC) and a clock tree (1 fF a flop)
are not in a netlist yet and were added by hand.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells, flops
     - Netlist (mW)
     - Wire (mW)
     - Clock tree (mW)
     - Total (mW)
     - Per cell (uW)
   * - anc_tile
     - 37,700, 2,009
     - 13.2
     - 1.2
     - 1.0
     - 15.4
     - 0.41
   * - picrite_anc, own cells
     - 10,000, 1,367
     - 4.3
     - 0.3
     - 0.7
     - 5.3
     - 0.53

The synthesized tile is about 1.6 times the planned 24,000 cells. For the
planned die we scale by the planned counts. 24,000 cells at 0.41 uW give
9.9 mW a tile, and 14,000 cells at 0.53 uW give 7.4 mW for the top's own
logic, to which the SRAM adds the 3 mW of the specification. Each tile's
9.9 mW is drawn evenly from its M6 supply pins, and the spine's 10.4 mW
evenly from fill cells that cover every free site between the columns.
VSS carries the sum, 89.7 mW.

Results
-------

PSM, with M8 and M9 at 0.4 ohm a square (as sign-off takes them), gives
these drops.

.. list-table::
   :header-rows: 1

   * - Net
     - Load (mW)
     - Bumps
     - Worst drop (mV)
     - Worst drop (%)
     - Budget (%)
   * - VDD_NB
     - 79.2
     - 10
     - 2.9
     - 0.42
     - 1.9
   * - VDD_AON
     - 10.4
     - 4
     - 1.9
     - 0.27
     - 1.9
   * - VSS
     - 89.7
     - 13
     - 2.8
     - 0.40
     - 1.9

The drop is linear in current, so VDD_NB reaches the 1.9% budget only at
about 4.5 times the estimated tile power.

The SRAM needed a workaround. With the macro in the network, PSM reports
a bowl about 100 um across centred on the SRAM, 140 mV deep on VDD_AON
(20%) and 75 mV on VSS (11%), and the depth hardly changes when the macro
is given no current at all. Removing the instance from the study's own
copy of the database takes VDD_AON below 0.3%, so the bowl comes from how
the macro enters PSM's network and not from the grid or the load. The
figures above are taken without the instance, with its 3 mW spread over
the spine. The grid over the SRAM was inspected and is whole. Its M4 pins
reach the M5 straps through 165 vias a net, and M5 to M9 run across it.

Conclusion for the bump plan
----------------------------

A 50 um bump pitch with 16 um pads on 1.6 um M8 and M9 straps meets the
top's share with a wide margin on all three nets, so the bump plan of the
specification stands, and one VDD_AON bump in two rows over the spine is
enough.

The measured tile is 63.9 x 128.0 um, so the die becomes 167.2 x 546.8 um
and carries 12 VDD_NB, 5 VDD_AON and 16 VSS bumps on the same plan. The
tile's power density stays near 1.9 W/mm2 either way, so the drop per bump
span changes little. We ran that case too, with the synthesized counts
(15.4 mW a tile, 5.3 mW of spine logic and the SRAM's 3 mW).

.. list-table::
   :header-rows: 1

   * - Net
     - Load (mW)
     - Bumps
     - Worst drop (mV)
     - Worst drop (%)
   * - VDD_NB
     - 123
     - 12
     - 3.4
     - 0.49
   * - VDD_AON
     - 8.3
     - 5
     - 1.4
     - 0.20
   * - VSS
     - 131
     - 16
     - 3.1
     - 0.45

The first case is ``make top-ir-study`` with its defaults, which writes
to ``build/ir_study``, and the second is ``make top-ir-study`` with
``IR_STUDY=build/ir_study/measured IR_TILE_SIZE="63.936 127.98" IR_TILE_MW=15.4 IR_SPINE_MW=5.3``.

Not checked
-----------

* The SRAM bowl is not explained. Sign-off's ir check reads the SRAM
  through the same solver and must be watched for it.
* Current density and electromigration, the tile's own 0.5%, and dynamic
  drop were not studied.
* The loads are uniform. Real activity, clock gating and the placed
  clock trees will move both the total and the hot spots.
