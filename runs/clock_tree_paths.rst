Clock-tree paths of the tops' Liberty models
============================================

A chip clock tree that balances a hard macro against its other sinks
takes the macro's insertion delay from ``min_clock_tree_path`` and
``max_clock_tree_path`` on its clock pins. The tops' models of releases
1.0.1 and 1.1 carried figures there that did not describe their registers
(``picrite_anc`` at TT even gave a ``clk_smp`` minimum above its maximum).
This record traces the cause in the view writer and the fix that went into
the top's view stage for releases 1.0.2 and 1.1.1. The layouts and the
tiles' views are those of 1.0.1 and 1.1.

Figures are in ps from the macro's clock pin, in mode func, with no
on-chip variation and no driver on the clock port, which is how the views
are written. Each cell gives the rise and the fall figure.

Cause
-----

``write_timing_model`` (OpenSTA in OpenROAD) finds the figures with
``findClkDelays(clk, scene, true)``. That function visits every register
clock pin, the tiles' ``clk_smp`` pins and the SRAM's ``clk`` among them,
and keeps the pin whose latency is earliest or latest, where the latency
of a tile pin includes the tile model's own clock-tree path (the ``true``).
``MakeTimingModel::makeClkTreePaths`` then writes the ``delay`` of that
pin, which is the arrival at the pin alone, not the ``latency`` that chose
it. We read this in a public copy of the OpenSTA source
(``search/MakeTimingModel.cc`` and ``search/ClkLatency.cc``), not in the
source of the installed build, so the view stage also prints
``report_clock_latency -include_internal_latency``, which runs the same
search. In the FF session of ``picrite_anc`` it gives:

.. code-block:: text

   rise -> rise
       min     max
     0.000   0.000 source latency
   128.851         network latency g_tile[2].u_tile/clk_smp
           157.054 network latency g_tile[0].u_tile/clk_smp
   110.891 134.317 internal clock latency

The earliest and latest sinks are tile pins, chosen with the tile's own
110.9 and 134.3 ps added, and the model's figures are 128.9 and 157.1 ps,
the pin arrivals without them. Wherever the extreme sink is a register or
the SRAM the figure is right, so the error depends on the corner. In
``picrite_anc`` at SS every extreme is a top register or the SRAM, and the
writer's figures were right. At TT the minimum rise came from a register
(296.2 ps) and the maximum from a tile pin (184.5 ps), which is how the
minimum came to lie above the maximum. In ``picrite_anc16`` at SS both
extremes are tile pins (300.0 and 322.9 ps, against 489.8 and 580.8 ps at
the registers). At FF its maximum is a top register (364.9 ps) and its
minimum a tile pin (197.7 ps), which is why the FF maximum lay above the
SS one.

Each session reads one corner's libraries only. The view stage now
prints the Liberty libraries it holds, and the FF sessions list the kit's
FF libraries, ``anc_tile_ff`` (or ``anc_tile2_ff``) and ``fakeram_256x64``.
The SRAM has one typical model, which every corner reads.

Fix
---

No setting of ``write_timing_model`` changes which value it writes, so
the view stage keeps the writer's file in ``views/final/writer/`` and
writes the two groups of each clock pin again from the same session's
arrivals. The sinks are every register of the top that
``all_registers -clock_pins`` returns (the SRAM included) and every tile's
clock pin, to which the tile's own earliest or latest register arrival is
added. Every other line of the model stays as the writer gives it, and
each rewritten pin carries a comment that says why.

Two ways of taking the tile's own paths were tried.

1. The tile model's ``min_clock_tree_path`` and ``max_clock_tree_path``.
   These are timed with the 40 ps clock slew that the tile's views assume
   at SS (20 ps at FF). The derivative's SLVT tile gates give 27.3 ps
   rising and 20.9 ps falling at SS (15.9 and 13.7 ps at FF), and its
   tile's registers come 2.4 to 4.8 ps sooner at those slews. Held against
   flat timing, ``picrite_anc16`` at SS was 7.2 ps late on the minimum fall
   and 5.2 ps on the maximum fall, outside the 5 ps that the check allows.
2. The routed tile timed at the top's slews. A first pass of the view
   stage records the mean slew at the tile clock pins, for each edge and
   side, ``flow/top/tile_spans.tcl`` times the tile's netlist and SPEF at
   those slews (the tile's views stay as they are), and the second pass
   takes its arrivals. This brought every figure within 2.5 ps of flat
   timing, and it is the flow.

.. list-table:: ``clk_smp`` figures of the tops' models against flat timing, development databases (ps)
   :header-rows: 1

   * - Top, corner
     - Writer, min
     - Writer, max
     - Now, min
     - Now, max
     - Flat, min
     - Flat, max
   * - ``picrite_anc``, SS
     - 386.2, 419.2
     - 460.2, 492.5
     - 386.2, 419.2
     - 460.2, 492.5
     - 386.2, 416.9
     - 460.2, 492.5
   * - ``picrite_anc``, TT
     - 296.2, 164.3
     - 184.5, 194.3
     - 296.2, 307.0
     - 350.8, 367.3
     - not timed
     - not timed
   * - ``picrite_anc``, FF
     - 128.9, 132.6
     - 157.1, 166.2
     - 239.5, 243.0
     - 291.1, 303.0
     - 237.9, 241.2
     - 291.1, 303.2
   * - ``picrite_anc16``, SS
     - 300.0, 317.7
     - 322.9, 340.9
     - 492.4, 511.4
     - 581.2, 621.2
     - 489.8, 509.0
     - 580.8, 620.7
   * - ``picrite_anc16``, TT
     - 234.9, 246.6
     - 247.3, 258.2
     - 375.2, 386.8
     - 441.0, 460.3
     - not timed
     - not timed
   * - ``picrite_anc16``, FF
     - 197.7, 203.4
     - 364.9, 379.3
     - 309.3, 314.5
     - 364.9, 379.3
     - 307.9, 312.7
     - 364.9, 379.3

The ``hclk`` figures reach only the top's registers, and the new ones
equal the writer's to within 0.0001 ps. The writer's files of both tops
are byte for byte the committed views of releases 1.0.1 and 1.1 after
their generator line.

Check
-----

``make check-clock-tree-paths`` times each level flat at SS and FF, the
tile alone at the clock slew of its views and the top with every tile as
its routed netlist and SPEF, with the SDC read as the views read it. It
takes the earliest and latest arrival over every register clock pin that
``all_registers`` returns for each clock, and fails where a model figure
lies more than 5 ps away. The tiles' models match their flat arrivals
exactly, since they are written from the same session, and the tops'
figures above lie within 2.5 ps. ``make checks-bad-clock-tree-paths``
feeds it a missing model and the writer's own FF model of the top, which
fails at -109.1 ps (``picrite_anc``) and -110.2 ps (``picrite_anc16``) on
the ``clk_smp`` minimum rise.

The check does not hold TT, which the specification does not ask for,
and it takes one slew at every tile pin of the top, as the views do. The
tile's arrivals in the second pass come from one mean slew for the eight
tiles, whose pins lie within 1 ps of each other. A chip that drives the
top's clock pin with a slower edge than the ideal one of the views will
see somewhat later arrivals.

The table's writer and attempt figures come from the development
checkout's sessions on databases built from commit ``b6b591b``, whose
layouts and tile views are those of releases 1.0.1 and 1.1. The clean runs
of commit ``2d4be7e`` for releases 1.0.2 and 1.1.1 gave the same "Now" and
"Flat" figures to the 0.1 ps, and both tables of ``make
check-clock-tree-paths`` are in ``runs/release_1.0.2_1.1.1.txt``. In those
clones ``make checks-bad-clock-tree-paths`` failed as expected on both
broken inputs.
