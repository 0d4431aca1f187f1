Tile back end
=============

The one-notch tile was taken from placement to GDS on 4 threads by
``make tile-route tile-final tile-views-final``, starting from the
``3_place.odb`` of the place stage that swaps SLVT back to 20%. The clock
tree, global route and detailed route stages repair at SS (setup) and FF
(hold) together, with the flow SDC, in which ``scan_en`` and ``test_mode``
are free. The final timing comes from one session per mode and corner on
the SPEF that OpenRCX extracts with the platform's rules.

Clock tree
----------

The tree builder sees three clock nets, with 289 sinks on the ungated
branch, the root gate (whose only load is the notch gate), and 799 sinks
below the notch gate. It balanced the two branches with 7 delay buffers,
and the register arrivals at SS lie within 9 ps of each other. The first
tree left the root gate as an ICGx1 driving the notch gate 10 um away,
which gave 73 ps of slew at the notch gate's clock pin at SS. The stage now
upsizes every gate that drives another gate to ICGx2 before the tree is
built, and that pin is at 44 ps at SS and 29 ps at TT on the final layout.

Right after the tree, setup at SS was -41 ps and hold at FF -35 ps. Both
came from the port budgets, which now count from the mean arrival of
about 230 ps with 5% derates. Setup failed on the ``scan_en`` tree (a
shift path that only the flow SDC times at 1 GHz), and hold on the port
flops behind ``reg_wdata``. Repair with SLVT barred met both with 116 hold
buffers. The tile's clock report gives these register arrivals (ps).

.. code-block:: text

   corner  registers    min   mean    max  port registers  spread from mean
   ss           1076  224.9  228.3  233.2             147               4.0
   tt           1076  158.5  163.2  171.8             147               8.2
   ff           1076  121.8  127.2  138.1             147              10.3

Routing
-------

Global route has no overflow (M2 46%, M3 43%, M4 5% of capacity), so the
layer adjustment of 0.25 leaves M4 to M6 almost empty. The stage stops
before detailed routing if setup is below -10 ps or hold below -2 ps, and
it passed at +5.4 and +8.7 ps. ASAP7 has no antenna rules, so
``repair_antennas`` and ``check_antennas`` find nothing. Detailed routing
took 36 minutes on 4 threads and ended with no violation.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 5301.
   [INFO DRT-0199]   Number of violations = 874.
   [INFO DRT-0199]   Number of violations = 599.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 0.

Results
-------

.. list-table:: Setup and hold (ps), flow SDC before the final layout
   :header-rows: 1

   * - Stage
     - Setup SS
     - Hold
     - SLVT
   * - placed, ideal clock
     - -1.2
     - \-
     - 20.0%
   * - tree built, before repair
     - -41.3
     - -34.6
     - \-
   * - tree built, repaired
     - +4.2
     - +8.2
     - 19.7%
   * - global route
     - +5.4
     - +8.7
     - 19.7%
   * - final, func SS / FF
     - +21.0
     - +6.6
     - 19.7%
   * - final, shift SS / FF
     - +9044
     - +10.3
     - 19.7%

.. list-table:: Final layout, extracted, one corner per session (ps)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - TNS
     - Hold WNS
     - Clock pin slew
   * - func
     - SS
     - +21.0
     - 0
     - +12.7
     - 43.9
   * - func
     - TT
     - +284.2
     - 0
     - +13.6
     - 28.6
   * - func
     - FF
     - +336.8
     - 0
     - +6.6
     - 20.9
   * - shift
     - SS
     - +9044
     - 0
     - +33.2
     - 43.9
   * - shift
     - TT
     - +9317
     - 0
     - +17.8
     - 28.6
   * - shift
     - FF
     - +9345
     - 0
     - +10.3
     - 20.9

The worst setup path at SS is still the one from placement, from the
``LO_DELAY`` register through the tap select into ``lod_cos[8]``. The tile
holds 18,721 standard cells (3,688 SLVT, 19.7%) at 58% utilization. The
tree has 80 buffers, 7 delay buffers and 12 dummy loads, repair added 117
hold buffers, and the signal wire is 72.8 mm long. The GDS is streamed by
the flow's ``def2stream.py`` with a run-time copy of the platform's
KLayout technology, and every cell has its GDS.

The views of the routed tile are in ``build/anc_tile/views/final`` (LEF
abstract with the occupied layers blocked, SS, TT and FF timing models
written without the port driver, netlist and SPEF). The top still reads
the placed views in ``build/anc_tile/views``.

First sign-off run
------------------

``signoff run signoff/anc_tile.toml --out build/signoff_tile_full`` on this
layout took 11 minutes and ends in FAIL, but every item that fails is a
row of the pending list under which nothing fails any more. No check
fails on the design itself, and ``record`` is open until
``runs/signoff.csv`` has the tile's row.

.. code-block:: text

   FAIL  slack        30 of 31 items passed, 113 s
           fail pending/*: nothing fails under the pending row anc_tile:slack: remove the row
   FAIL  drc          3 of 4 items passed, 619 s
           fail pending/*: nothing fails under the pending row anc_tile:drc: remove the row
           note: 9299 markers lie in 13 rules that stock blocks break too, and are not judged

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func SS
     - +21.0 ps
   * - hold slack, func and shift FF
     - +6.6 ps
   * - clock latency, skew
     - 228 ps, 16.3 ps
   * - port register skew
     - 10.3 ps
   * - clock pin slew at TT
     - 22.3 ps
   * - router violations, DRC violations
     - 0, 0
   * - power, IR drop
     - 9.5 mW, 0.31%

Sign-off
--------

``signoff run signoff/anc_tile.toml --record`` on the layout built from
commit dbf3d67 ended in SIGNOFF PASS. 26 checks passed, and the rest do
not apply, since there is no macro, the kit has no antenna rules, and
nothing is frozen or rebuilt. Its figures are in ``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        30 of 30 items passed, 110 s
   PASS  drc          3 of 3 items passed, 690 s
   PASS  ir           2 of 2 items passed, 710 s
   figures: ... power_mw=9.505 period_ns=1 setup_slack_ns=0.021026 hold_slack_ns=0.006621
   SIGNOFF PASS anc_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Sign-off reads a static drop of 0.31% (2.19 mV) against the tile's 0.5%,
16.3 ps of clock skew, 10.3 ps of spread at the port registers and 22 ps
of clock-pin slew at TT. The project's own checks on the final tile pass,
with SLVT at 19.70% of standard cells and a shift through all four
chains.

Not checked
-----------

The SDC sets no clock-path transition limit, so no own clock-slew check
was written, and the slews above are measured figures only.

In shift mode OpenSTA stops the clock at both gates, because
``test_mode`` holds their test enable high, so the gated registers are not
timed in the shift rows of our own reports. Sign-off times them and finds
the same hold slack in shift as in func (+6.6 ps at FF).
