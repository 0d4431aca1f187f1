Sign-off of the sixteen-carrier derivative
==========================================

The derivative was built from an empty ``build/`` in a fresh clone of
commit 0dbfb52 with ``make PRODUCT=picrite_anc16 signoff`` (8 threads, an
empty ``HOME``). The tile's outline is the one that the plan derives from
the synthesized cell area, 63.504 x 126.9 um, and the die 166.32 x
542.7 um.

First run
---------

Both levels were routed without violations, and the sign-off runs passed
every check but three at each level.

.. list-table::
   :header-rows: 1

   * - Level
     - Failed
     - Cause
   * - ``anc_tile2``
     - gatesim (0 of 22)
     - the D1 assertion on the row copies of ``iso_en`` fired at the first
       edge: the tile-level bench runs the top as RTL, registers start
       random there, and the reset synchronizer released before any reset
       had loaded the copies
   * - ``anc_tile2``
     - record
     - no row in ``runs/signoff.csv`` yet
   * - ``picrite_anc16``
     - electrical
     - one pin 1.5 ps over the SS slew limit of 320 ps
       (``output3599/A``, 88 um from the x1 scan flop ``tile_rdata[25]``)
   * - ``picrite_anc16``
     - levels, record
     - the tile's run failed; no row yet

Every own check passed except flat timing, which found the same slew and a
hold miss at FF in every mode:

.. code-block:: text

   mode       corner setup_wns  hold_wns tile_hold t2s_hold s2t_hold slew result
   func       ff         260.4      -5.0      14.0      7.0     69.7    0 FAIL
   func       ss          26.4      18.9      31.0     64.0    121.6    1 FAIL

The hold miss is on the sample inputs into ``u_err_stage.smp_in_q``.
Hierarchical sign-off met it, since its port budgets count from the top's
registers. Flat timing counts them from the register nearest the mean of
all registers, which is a tile register, and the tiles ran 21 to 36 ps
ahead of the top's registers at FF. The top's clock report on the routed
database showed the same offsets:

.. code-block:: text

   macro pin                   corner    pin  insertion  registers  from mean
   g_tile\[0\].u_tile/clk_smp  ss      305.3      227.9      533.2      -43.1
   g_tile\[0\].u_tile/clk_smp  ff      186.0      134.7      320.6      -36.0
   g_tile\[2\].u_tile/clk_smp  ss      349.3      227.9      577.2        0.9
   g_tile\[2\].u_tile/clk_smp  ff      198.6      134.7      333.3      -23.3

The tree balances the tile gates at SS on placement estimates with RVT
delay buffers. Their delay halves from SS to FF, while the top's LVT tree
loses less, so every tile ends up ahead at FF. Routing then moved tiles 0
and 6 another 35 ps ahead at SS.

Fixes
-----

* The assertion compares the copies only after ``rst_n`` has been low once.
  It is outside synthesis, so no netlist changed. Gatesim of the tile then
  passed 22 of 22 on the first run's netlists.
* A late stage on the routed ECO database (``5_4_slew.odb``, derivative
  only) puts LVT delay buffers in front of each tile gate until the tile
  is at most 8 ps ahead at FF and at most 25 ps behind at SS, routes the
  touched clock nets again, extracts, and then moves every driver whose
  net reaches a load above 300 ps to the next faster flavour, with the
  ECO's hold swap rounds after it.

On the first run's database, with RVT buffers in that trial, the balance
added one to three buffers a tile, took the FF offsets from -24.5 to
-37.8 ps to -4.0 to -15.1 ps, and routed with no violations. The slew swaps
took the two drivers over 300 ps to 280.7 and 289.9 ps.

Second run
----------

The fixes were committed, and the clone of the first run was brought to
commit 9554c2c. Make ran again only what they changed: the top's synthesis
(the same netlist), the new late stage on the first run's ECO database,
the top's final stage and views. The tile and every earlier stage of the
top stood. With the LVT buffer the late stage gave:

.. code-block:: text

   block pin                   buffers  ss before  ff before  ss after  ff after (ps)
   g_tile\[0\].u_tile/clk_smp        4      -45.0      -37.8      22.0      -0.2
   g_tile\[2\].u_tile/clk_smp        1       -0.9      -25.1      14.1     -16.4
   g_tile\[6\].u_tile/clk_smp        3      -42.3      -35.9       7.5      -7.7
   tile_rdata\[25\]$_SDFF_PN0_  SDFHx1_ASAP7_75t_SL  321.5 to 280.7 ps
   place3395                   BUFx5_ASAP7_75t_SL   305.0 to 289.9 ps

Tiles 2 to 5 took one buffer each, since a second would have put them
more than 25 ps behind at SS. Then ``signoff run --record`` gave:

.. code-block:: text

   SIGNOFF PASS anc_tile2: 25 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS picrite_anc16: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

``lock`` was not applicable because the clone's folder has no locked limits
beside it. Every own check passed (``make PRODUCT=picrite_anc16 checks``),
and ``make handoff`` handed off 25 files.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - top setup, func, SS (sign-off)
     - +33.3 ps
     - +33.4 ps
   * - top hold, FF (sign-off)
     - +3.6 ps
     - +3.6 ps
   * - worst slew at SS
     - 321.5 ps (limit 320)
     - under the limit
   * - flat hold, FF
     - -5.0 ps
     - +3.6 ps
   * - flat setup, SS
     - +26.4 ps
     - +26.4 ps
   * - tile to top hold, flat FF
     - +7.0 ps
     - +16.0 ps
   * - top to tile hold, flat FF
     - +69.7 ps
     - +59.9 ps
   * - tile to top setup, flat SS
     - +86.8 ps
     - +51.9 ps

Tile clock against flat timing
------------------------------

The top's clock report of the late stage and flat timing, func mode, means
over the eight tiles (report) or over the registers (flat):

.. list-table::
   :header-rows: 1

   * - Mean clock arrival (ps)
     - SS, report
     - SS, flat
     - FF, report
     - FF, flat
   * - top registers
     - 579.0
     - 579.0
     - 359.2
     - 359.2
   * - tile registers
     - 594.1
     - 604.6
     - 349.0
     - 352.6
   * - tiles less top
     - +15.1
     - +25.6
     - -10.2
     - -6.6

They agree within 3.6 ps at FF and 10.5 ps at SS, so the 5 ps aim is met
at FF only. At SS the limit is the model. It gives each tile one insertion
figure, the midpoint of its shortest and longest clock-tree path, while
the two-notch tile's registers lean to the late end: flat timing puts them
between 562.2 and 629.3 ps, whose midpoint is 595.8 ps against a mean of
604.6 ps. That accounts for 8.8 ps of the 10.5. In release 1.0.1 the
one-notch tile's registers are spread evenly, and the two views agree
within 4.6 ps (``clock_model.rst``).

Third run
---------

``make PRODUCT=picrite_anc16 signoff`` of commit 80cd9b1 in a new clone,
from an empty ``build/`` and an empty ``HOME`` (8 threads), rebuilt both
levels. Its ECO and late-stage reports equal the second run's line for
line, and it gave:

.. code-block:: text

   SIGNOFF PASS anc_tile2: 26 passed
   SIGNOFF PASS picrite_anc16: 29 passed

with all 20 own checks passing, flat timing in every mode and corner included, and the hand-off and IR maps built (make exited 0).

Checks on broken inputs
-----------------------

``make PRODUCT=picrite_anc16 -k -j2 checks-bad`` on the second run's
databases ended with every own check failing on its broken inputs, 32
of 32 (``failed as expected``).

Later change
------------

For release 1.1 the tile clock gates are balanced at both corners after
the tree, and the late stage of this record only checks them on the
routed database (record "Tile clocks of the derivative at the clock
tree"). The figures of this record are those of the flow of 80cd9b1.
