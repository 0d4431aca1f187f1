Mutant runs of the testbench
============================

The sign-off's mutants check was run four times on the top's bench. The
draw covers every module, the tile's included, since the top's bench tests
the tiles where they stand. The third and fourth runs drew the same
mutants as the second (two of them sit a few lines lower in the fixed
bridge).

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - Run
     - Command
     - Source
   * - first
     - ``signoff run signoff/picrite_anc.toml --only lock,design,bench,coverage,mutants``
     - commit 49fa106
   * - second
     - the same
     - commit 0065257
   * - third
     - ``signoff run signoff/picrite_anc.toml --only lock,design,bench,mutants --out build/bench_dev/so_mutants``
     - working tree after 683fe44
   * - fourth
     - ``signoff run signoff/picrite_anc.toml -j 2 --only lock,design,bench,mutants --out build/stale_dev/so_mutants``
     - working tree after d7ae624, with the bridge fix described below

The share of mutants caught rose as follows.

.. list-table::
   :header-rows: 1

   * - Run
     - All modules
     - Control logic
   * - first
     - 25 of 30 (83%)
     - 15 of 20 (75%)
   * - second
     - 29 of 30 (97%)
     - 15 of 20 (75%)
   * - third
     - 29 of 30 (97%)
     - 19 of 20 (95%)
   * - fourth
     - 29 of 30 (97%)
     - 19 of 20 (95%)

In the third run, 4 mutants over all modules and 2 in control logic were
proved equivalent by the tool, and 1 was set aside (an SRAM address bit
inverted at every access). Line and branch coverage over the ten runs
stand at 977 of 981 lines (99.6%) and 544 of 546 branches (99.6%), from
``signoff run signoff/picrite_anc.toml --only coverage``.

The first run caught 25 of 30 mutants over all modules (83%, 85% needed)
and 15 of 20 in control logic. Three survivors showed behaviour that the
specification had left unsaid, so the interface document now states it and
the bench checks it.

* The reset value of ``err_q`` leaked to ``smp_out_data`` for one cycle,
  and the reset synchronizer's second flop lost its asynchronous reset.
  The outputs are now checked at every edge around each ``rst_smp_n``
  pulse.
* ``CTX_VALID`` was set before the save had ended. It is now polled
  through every save.
* A clamp of tile 7 was stuck open. The output is now compared with the
  input through the whole OFF period, with live estimates held in every
  tile.

Each new check was seen to fail on a copy of the RTL carrying the matching
fault, and the first bench passes those copies.

The second run left five survivors. Three of them change what is seen at
the ports, and the bench now catches them.

* The power-up's 16-cycle wait before releasing hold is cut to one cycle,
  so hold and ``iso_en`` fall 15 cycles early. The interface document now
  gives the power-up's cycle count from the edge that samples
  ``pwr_nb_good``, and the power-cycle run checks that the first output
  corrected by the restored notches leaves exactly 695 edges after it. The
  fault gives 680.
* The ``clk_smp`` half of the crossing loads the address in every cycle
  but the one that starts the access. The address stays right only while
  the ``hclk`` side holds it, and ``hresetn`` clears it. The reset run now
  cuts an SRAM write that waits for a save with ``hresetn``, and checks
  that the write lands in its own word and ``CTX_VALID[0]`` stays set. The
  fault sends it to word 0 and clears ``CTX_VALID[0]``.
* Bit 19 of the free-running cycle count is stuck high. The count then skips
  2^19 whenever its low bits wrap, and a restore across the wrap comes back
  ``f * 2^21`` off. The new run ``long_gap`` saves a notch at ``FREQ_A``
  soon after reset, restores it 2^19 cycles after the reset release and
  checks the restored phase.

Each new check was seen to fail on a copy of the RTL carrying the matching
fault, and on the sign-off's own mutant of it.

``long_gap`` runs 526,089 cycles. The figures below are single runs on a
machine shared with a layout job, so they move with its load.

.. list-table::
   :header-rows: 1

   * - Build of the bench
     - CPU time of ``long_gap``
   * - RTL, sign-off bench check
     - 4.1 s (limit 20 s a run)
   * - Mutant build, no mutant on, in the sign-off mutant check
     - 6.7 s and 6.9 s (limit 45 s, set by the tool)
   * - Mutant build, the two survivors and mutant 111
     - 6.5 s to 11.9 s
   * - Final netlist of the earlier top, built with the sign-off's own
       compile command
     - 13.9 s

All ten runs of the RTL bench take 5.2 s together. The gate-level runs were
not taken by the sign-off itself, and its time limit there was not read.

The other two survivors are equivalent at the ports of the RTL.

* Bit 1 of a notch's run count is inverted. The count is read only against 4
  and 12. Inverting bit 1 reorders the count within each aligned group of
  four (2, 1, 0, 3, then 6, 5, 4, 7, and so on, ending at 15 in both), so
  both thresholds are passed in the same cycles.
* The test enable of tile 1's root clock gate is stuck at 0. The gate then
  closes in test mode once every notch of the tile is disabled and drained.
  The registers behind it reach the ports only through the share and the
  gradient, which the run count keeps at zero until the pipeline has
  refilled after the gate opens (Picrite-ANC plan, "Run count and clock
  gating"), and ``scan_out`` is tied low in the RTL. The scan shift
  simulation on the netlist is the check for it.

Between the third and fourth runs a fault in the ``clk_smp`` half of the
crossing was found and fixed. When ``hresetn`` cut an SRAM write that was
still waiting for a save, the next access started right after the release
was acknowledged as soon as the cut write ended, with the cut write's
return data. A ``CTRL`` read then came back OKAY with 0x00000000. The edge
detector of the request only followed the request between accesses, so
the new request was taken as already seen, and the end of the cut access
was acknowledged to it. The bridge now clears the detector whenever the
request is low, and acknowledges the end of an access only to the request
that started it. The new request then waits for the cut write to end and
is served as an access of its own. The interface document now says that
such an access is held with wait states until the cut write has ended.

The reset run now makes the cut write twice. The first time, no access is
made until the save is over, so the write is judged alone as before. The
second time, after a power-up, ``CTRL`` is written with a nonzero
``LO_DELAY``, and is read in the first cycle after the ``hresetn``
release while ``pwr_nb_on`` is still high. The read must end OKAY with the
written value, and the cut write must still land in its own word.

.. list-table::
   :header-rows: 1

   * - Bridge
     - ``CTRL`` read after the release (written 0x00000301)
     - Reset run
   * - d7ae624
     - OKAY, 0x00000000 after 198 wait states
     - FAIL, 1 error
   * - fixed
     - OKAY, 0x00000301 after 199 wait states
     - PASS

Both benches were built with Verilator outside the sign-off, and the reset
run gave the same verdicts with seeds 1 to 6. The other nine runs pass on
both. The fourth run leaves the same two survivors as the third, and both
are still equivalent at the ports of the RTL as argued above. Line and
branch coverage over the ten runs on the fixed bridge stand at 986 of 990
lines (99.6%) and 549 of 551 branches (99.6%), from
``signoff run signoff/picrite_anc.toml -j 2 --only lock,design,bench,coverage --out build/stale_dev/so_bench``.
No mutant of the draw falls on the new acknowledge condition, so the
check has been seen to fail only on the bridge of d7ae624.

Sixteen-carrier derivative
--------------------------

The derivative is judged at two levels, ``anc_tile2`` and
``picrite_anc16``, and both take the derivative's top bench. The tile has no
bench of its own and is tested where it stands in the top. Because the
bench body is shared, every run below was repeated on the two levels of
release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - Run
     - Command
     - Source
   * - first
     - ``signoff run signoff/anc_tile2.toml --only coverage,mutants --out build/cm_anc_tile2``,
       and the same for ``picrite_anc16`` into ``build/cm_picrite_anc16``
     - commit 0dbfb52
   * - second
     - ``signoff run signoff/LEVEL.toml --only lock,design,bench,coverage,mutants --out build/mutants_dev/OUT``
       for ``anc_tile2`` (``t2``), ``picrite_anc16`` (``t16``),
       ``anc_tile`` (``t1``) and ``picrite_anc`` (``top1``)
     - working tree after 0dbfb52, bench unchanged
   * - third
     - the same four commands
     - working tree with the new latency check described below, RTL of
       0dbfb52 (see below for ``picrite_anc``)

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - All modules
     - Control logic
     - Survivors
   * - ``anc_tile2``
     - first
     - 30 of 30 (1 proved equivalent)
     - 15 of 20
     - 95, 96, 101, 108, 109
   * - ``anc_tile2``
     - second
     - 30 of 30 (1 proved equivalent)
     - 16 of 20 (2 proved equivalent)
     - 95, 96, 101, 109
   * - ``picrite_anc16``
     - first and second
     - 30 of 30 (5 proved equivalent, 1 set aside)
     - 18 of 20 (1 proved equivalent)
     - 95, 100
   * - ``anc_tile``
     - second
     - 30 of 30 (1 proved equivalent)
     - 18 of 20
     - 99, 103
   * - ``picrite_anc``
     - second
     - 29 of 30 (4 proved equivalent, 1 set aside)
     - 19 of 20 (2 proved equivalent)
     - 12, 105
   * - ``anc_tile2``
     - third
     - 30 of 30 (1 proved equivalent)
     - 15 of 20
     - 95, 96, 101, 108, 109
   * - ``picrite_anc16``
     - third
     - 30 of 30 (5 proved equivalent, 1 set aside)
     - 18 of 20 (1 proved equivalent)
     - 95, 100
   * - ``anc_tile``
     - third
     - 30 of 30 (1 proved equivalent)
     - 18 of 20
     - 99, 103
   * - ``picrite_anc``
     - third, clean copy
     - 29 of 30 (4 proved equivalent, 1 set aside)
     - 19 of 20 (2 proved equivalent)
     - 12, 105
   * - ``picrite_anc``
     - third, working tree
     - 29 of 30 (2 proved equivalent, 1 set aside)
     - 18 of 20 (3 proved equivalent)
     - 12, 97, 103

Line and branch coverage did not move between the runs: 420 of 420 lines
and 327 of 327 branches for ``anc_tile2``, 992 of 996 lines and 553 of 555
branches for ``picrite_anc16``, 415 of 415 and 324 of 324 for
``anc_tile``, and 986 of 990 and 549 of 551 for ``picrite_anc``.
The new latency check lengthens the latency run, which was the shortest,
so ``bench_min_cycles`` rises from 3,849 to 5,819 for the derivative and from
2,329 to 3,394 for release 1.0. ``bench_cycles``, which is recorded, stays
at 5,819 and 5,179. All runs of the RTL bench take 9.2 s together on
``anc_tile2``, against 8.3 s in the second run.

Mutant 108 of ``anc_tile2`` (notch 1's delay line left without reset)
survived the first run and was proved equivalent in the second. The proof
is cut off after about a minute, and the machine was shared with two
layout flows, so the same mutant can fall either way. Its place in the
draw went to 110 (the root gate enable stuck at 1, also proved
equivalent) and then to 111 (the notch write decode, caught).

The third run of ``picrite_anc`` in the working tree read an
``anc_ctx_ctrl.sv`` that had been changed outside this work a few seconds
before the run started, and was later committed as 83e6f79 (the
isolation-copy assertion now waits for a reset). The change moved the draw, and its new
survivor 97 lies in that file. We therefore repeated the run on a copy of
commit 0dbfb52 with only the new bench file in it (``--only
design,bench,coverage,mutants --out build/mutants_dev/top1_clean``). It drew
the same mutants as the second run, and its survivors are the two that
the earlier runs above already explain (105 there is 103 in the working
tree's draw). The other three third runs read the RTL before the change.

Once 83e6f79 was in, we ran the derivative's two commands once more on it
with the new bench (``--out build/mutants_dev/t2_83e6f79`` and
``t16_83e6f79``). All five checks pass at both levels. ``anc_tile2`` caught
30 of 30 (1 proved equivalent) and 16 of 20 in control logic (2 proved
equivalent), with survivors 95, 96, 101 and 109, and its runs now start
from all ones. ``picrite_anc16`` caught 30 of 30 (5 proved equivalent, 1
set aside) and 19 of 20 (3 proved equivalent). Mutant 100 was proved
equivalent there, as argued below, and 95 is its only survivor.

Survivors
~~~~~~~~~

Every survivor of the derivative, and both of ``anc_tile``, sits in a
notch's clock gate enable or in a register behind that gate. The gated
registers are ``ph``, ``lo``, ``lod``, the delay line ``dl``, ``wr``,
``prod`` and ``grad``. Only ``prod`` and ``grad`` lead anywhere: ``prod``
to ``est`` through the share, and ``grad`` into the weight, which adds it
at every edge of the free clock. We use the plan's convention that a value
"after edge t" is held between edges t and t+1.

*Refill.* When ``EN`` is written to 1 at edge e, the gate is open at edge
e+1 and at every later edge while ``EN`` stays 1. The share is forced to
zero until the run count is 4 after edge e+4, and by then ``prod`` is
built from ``ph``, ``lo`` and ``wr`` taken at edge e+1 or later. The gradient is
zero until the run count is 12 after edge e+12. The first gradient that can
be nonzero is taken at edge e+13 from ``lod`` after e+12, which comes from
``dl_D`` after e+11 and so from ``ph`` after e+11-D. With D at most 9 that
is edge e+2 or later. Whatever the gated registers held before edge e+1
therefore never reaches ``est``, ``reg_rdata`` or a weight (Picrite-ANC
plan, "Run count and clock gating").

*Drain.* When ``EN`` is written to 0 at edge d, the run count is cleared at
edge d+1. The gradient taken at d+1 still counts, and the weight adds it at
d+2. The gradient taken at d+2 and at every later edge up to the next
enable is zero. A gate that is open at d+1 and d+2 thus leaves ``grad`` at
zero for the rest of the disabled time, whatever it does afterwards. The
RTL keeps it open through d+4.

A change that keeps the gate open wherever the RTL opens it, or that
differs only after edge d+2 of a disable, is therefore invisible at the
ports. It only clocks registers whose contents are never read.

.. list-table::
   :header-rows: 1
   :widths: 16 38 46

   * - Mutant
     - Change
     - Gate of that notch, with ``EN`` cleared at edge d
   * - ``anc_tile2`` 95, ``anc_tile`` 99
     - the drain count does not stop at 0 (``drain != 3'd0`` stuck at 1)
     - open at d+1 to d+4, then counts 0, 7, 6 and on, open 7 edges in 8
   * - ``anc_tile2`` 96
     - bit 0 of every value loaded into ``drain`` inverted
     - ``drain`` holds 5 after any enable and 1 after a reset, so the gate
       stays open
   * - ``anc_tile2`` 101
     - bit 0 of the counted-down value inverted
     - ``drain`` runs 4, 2, 0, 1, 1 and on: open at d+1 and d+2, closed at
       d+3, then open
   * - ``anc_tile2`` 109
     - notch 0's gate enable stuck at 1
     - always open, with the root gate
   * - ``picrite_anc16`` 95 (tile 2, notch 1)
     - ``drain`` loaded with 4 at every edge
     - open at every edge once out of reset
   * - ``anc_tile2`` 108 (first and third runs)
     - notch 1's ``dl`` not reset
     - unchanged; ``dl`` is refilled before it is read (Refill)
   * - ``picrite_anc16`` 100 (tile 1, notch 0)
     - the reset term dropped from the gate enable
     - unchanged outside reset; an idle notch is not clocked in reset
   * - ``anc_tile`` 103
     - the reset term inverted
     - open at every edge outside reset; an idle notch is not clocked in
       reset

The last two need one more step. The gate is held open in reset so that
the gated registers are cleared (Picrite-ANC design review, item R1). Without
that term, a reset that arrives while the notch is enabled or draining
still finds the gate open at its first edge, since the gate's latch took
``EN`` before the reset cleared it. A reset that arrives while the notch is
idle leaves the gated registers as they were. From any state reached from
the check's start, ``grad`` is then already zero (Drain), and the rest is
refilled before use (Refill). The check starts every run of
``picrite_anc16`` and ``anc_tile`` from all ones, where ``EN`` is 1, and
every run of ``anc_tile2`` from zeros. From all ones, the ``anc_tile2``
build of 0dbfb52 stops on the assertion on the ``iso_en`` copies in
``anc_ctx_ctrl`` before reset, as we saw on its latency run (83e6f79 makes
that assertion wait for a reset). Neither start reaches the failing
state.

That state does exist in silicon. A notch that powers up with ``EN`` and
``drain`` at 0 and ``grad`` nonzero keeps ``grad`` through the reset, and
its weight integrates it from the reset release on. The RTL bench cannot
build that state, since the RTL keeps the tile's state through a VDD_NB
power-down and the bench may not reach inside the design. We ran the
``latency``, ``idle`` and ``ahb`` runs of the ``picrite_anc16`` mutant
build of the second run with mutant 100
on from random starts (``+verilator+rand+reset+2``, seeds 1 to 8), and all
24 passed, as did the same runs with no mutant. These two stay as
survivors, and the reset term is recorded here as a rule that only review
holds.

A check on the gate itself
~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan gives the gate enable exactly (``EN``, four cycles after it falls,
and the tile reset), so an assertion on it would be a check taken from the
specification, and it would catch every survivor above except 108. We did
not add one, for three reasons.

* The design check fails a bench that reaches inside ``dut`` (item
  ``bench/inside``).
* The mutants check does not simulate the RTL hierarchy. It builds the
  bench on Yosys's flattened netlist of the level, in which ``drain`` and
  the gate enable are unnamed nets, and gatesim builds it on the flattened
  synthesized and final netlists. A probe by RTL name would not build
  there.
* The bench cannot tell these builds apart. The sign-off passes the same
  defines to the RTL, mutant and netlist builds (``FUNCTIONAL``,
  ``UNIT_DELAY`` and the design's and bench's own), and the only marks of
  a netlist are inside ``dut``. An ``[[extra_bench]]`` stays out of
  gatesim, but the mutants check builds it on the same flattened netlist,
  and it does not count at a release.

What the gate saves is power, and the place to judge it is power, in the
sign-off's power check and the idle-power check on the final netlist. We
have not run either on these mutants.

The drain's function is a different matter. The ``latency`` run already
writes ``EN`` 0 with a new ``STEP`` to every notch while it adapts, and
checks that each weight stands at exactly two gradient steps. Both
gradients come from a DC tone and are equal, so a gate that misses edge
d+1 and opens again at d+2 adds the gradient of edge d twice and gives the
same weight. Two extra draws with ``--seed 2`` and ``--seed 3`` (``signoff
run signoff/anc_tile2.toml --only mutants --seed N``) left exactly such a
survivor: bit 2 of notch 1's ``drain`` inverted at the register output,
which reads 0 once ``EN`` falls, closes the gate at d+1 and counts down
again from d+2. The ``latency`` run now repeats the check with a tone of
an eighth of a turn per sample, which flips its sign every group. The two
gradients are then 1022 and 0 (I) and 4 and 0 (Q), in either order, and
each weight must stand at one step of 1022 and of 4. On a copy of the RTL
with that fault in notch 1, the run fails with 11 errors, all in notch 1
and all in the new check (``WEIGHT_I after a write of EN 0 and STEP 6,
sign flipping: 0x428 reads 00000000, expected 000003fe``). The earlier
checks of the run still pass there, as they did on the sign-off's own
mutant. The run passes on the RTL and now ends at 5,954 cycles, under its
8,000 ns watchdog. With the new check, the ``--seed 2`` draw catches that
mutant in the latency run (``--out build/mutants_dev/t2_seed2_after``), and
its remaining survivors are of the kinds in the table above: a gate enable
stuck at 1, the delay line without reset, and two drain counts that never
settle at 0.

Tile sum and notch write decode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The draw ranks every cell by a hash of its own source text and target,
spread so that one module or signal cannot crowd out the rest, and the
all-modules draw takes one cell from each module first. Whether the tile's
sum or its notch write decode is drawn therefore depends on the seed alone,
and we left the draw as it is.

In the derivative's draws, the sum is reached only through its saturation
(``anc_tile2`` 26, proved equivalent) and the ``estimate`` register
(``anc_tile2`` 2, caught). No draw so far has put a mutant on the adder of
the two shares. The notch write decode (``reg_addr_q[3] == 1'(n)``, on a
notch that the report does not name) appears in the second run of
``anc_tile2`` as mutant 111, caught by ``mbist``, and twice with ``--seed
3``, both caught by ``latency``. The ``picrite_anc16`` draw reaches the
tile only at the LO delay load. Notch 1 itself is well reached, with 16 of
the 30 all-modules mutants of ``anc_tile2`` inside it.

To cover what the draw leaves out, we built the derivative's bench outside
the sign-off on copies of the RTL with five faults of our own in
``anc_tile.sv``. The unchanged copy passes all eleven runs.

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Fault
     - Runs that fail
   * - notch 1's share left out of the sum
     - workload, latency, idle, convergence, saturation, power_cycle
   * - notch 1's share added without sign extension
     - workload, idle, convergence, saturation, power_cycle
   * - notch 1 written at notch 0's addresses instead of its own
     - workload, latency, idle, convergence, saturation, lo_delay, ahb,
       power_cycle, long_gap
   * - notch 1 written at its own and at notch 0's addresses
     - latency, idle, power_cycle
   * - notch 1 read at notch 0's addresses
     - latency, idle, lo_delay, ahb, power_cycle, long_gap

These copies and their builds are outside the repository, and were run
with the bench as it stood before the new latency check. A ``[[fault]]``
entry for each would make the sign-off repeat them. None has been added.

Survivor 97 of the working-tree run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the mutated netlist of that run, mutant 97 inverts the constant 1 that
the reset selects into ``iso_en[0]``, so it is the reset value
``iso_en[0] <= 1'b1`` of the power sequence. The isolate value is merged
into an OR there and the open value is 0, so neither is a constant 1. The
line is wrong because Yosys read ``anc_ctx_ctrl.sv`` with the line
numbers of 0dbfb52, where that reset branch spans lines 179 to 193, while
the report quotes line 179 of the changed file, the ``end`` of the
assertion block.
The draw itself most likely moved through the same mixed read. Run on
83e6f79 with the new check below (``signoff run signoff/picrite_anc.toml
--only lock,design,bench,mutants --out build/mut97/run``), it draws the same
mutants as the clean copy of 0dbfb52, each six lines further down in
``anc_ctx_ctrl.sv``, with the same verdicts. Mutant 97 is not drawn there.

The fault reaches the ports. ``rst_smp_n`` stops the tile clocks at the
same edge at which it asserts tile ``rst_n``, so a tile never clocks its
own reset and keeps its last estimate. A notch that is correcting when the
reset falls would then go on correcting the output until the next
power-up, whereas the plan has the tiles isolated from the reset on and
samples passing through uncorrected (Picrite-ANC plan, "Power domains and
sequencing"). The ``resets`` run had no notch enabled at any of its resets,
so every held estimate was zero. It now sets a DC estimate on tile 2 (two
shares summing to 19,210, which takes 1,201 off every lane) just before its
``rst_smp_n`` with the tiles on, and checks that the output equals the
input from the release up to the next power-up. We built the bench outside
the sign-off on the RTL, on a copy with ``iso_en[0]`` resetting to 0, and
on the working-tree run's own mutant build, repeated from its
``build.log.cmd`` with the new bench. Copies and builds are outside the
repository.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Build, ``resets`` run
     - Result
   * - RTL of 83e6f79
     - pass
   * - RTL of 83e6f79, derivative bench, from zeros, all ones and random
     - pass
   * - copy with ``iso_en[0]`` resetting to 0
     - fail, 8 errors
   * - mutant build of the working-tree run, mutant 97, old bench
     - pass
   * - the same with the new bench
     - fail, 8 errors
   * - the same with the new bench and no mutant
     - pass

The first failures come at the reset release, for example ``rst_smp_n fell
after edge 14925 and rose after edge 14958: output 185d800aabc8b, expected
1d0e9e9f5c13c``. In the bench check the run now ends at 18,913 cycles,
against 18,755 before, well inside its 40,000 ns watchdog. In
``build/mut97/run`` all four checks pass, with 29 of 30 caught (4 proved
equivalent, 1 set aside) and 19 of 20 in control logic (2 proved
equivalent). Its survivors are 12 and 105, the
two already explained above.

Not checked
~~~~~~~~~~~

Gatesim was not run, so the new latency check has run only on the RTL and
on the mutant builds. It reads nothing inside ``dut`` and drives only the
tone source that the run already used, so the netlist builds take it
unchanged. The lock check was not run on the clean copy of ``picrite_anc``.
Gatesim was not run with the new ``resets`` check either, and the
derivative's sign-off was not repeated with it. Mutant 97 was shown caught
only on the repeated mutant build, since the sign-off no longer draws it.

After the top repairs
---------------------

With the repaired top (commits ``1cc8630`` to ``7ab1500``), the top's
sign-off draws the same survivors as before, 12 and 103 (the ICG test
enable and the notch's run count, explained above), with 29 of 30 caught
and 19 of 20 in control logic. The ECO level's draw on the patched copy
(``signoff run signoff/picrite_anc_eco1.toml --only
lock,design,bench,coverage,mutants``) on the final RTL (``ac1ed62``)
catches 29 of 30 and 19 of 20, with survivors 13 and 103, the same two as
above under the ECO's numbering. An earlier draw, on the RTL of
``1cc8630`` whose crossing data had no reset at all, caught 29 of 30 and
18 of 20 and left a new survivor, 99:

.. code-block:: text

   survivor 99 (control): .../rtl/anc_ahb_slave.sv:53: u_ahb_slave.accept stuck at 1 in 'rst_n && ahb_hreadyout && accept', in the logic of u_ahb_slave.bridge_address

With ``accept`` stuck at 1, the request address and write flag also load in
idle cycles from whatever the bus drives. We hold that no input sequence
shows this at an output, and the tool's proof did not decide it within its
time. The request data are read only by the ``clk_smp`` side, and only
from an edge at which its synchronized request is high and not yet served.
The request rises only after a transfer has been taken, which loads the
registers again and brings ``ahb_hreadyout`` low until the transfer ends,
so no idle load can fall between the taking of a transfer and its start in
``clk_smp``. After the transfer ends the ``clk_smp`` side has marked the
request as served until it sees it low. An ``hclk`` reset drops the request
but stops every load, and its minimum length of 16 cycles outlasts the
two ``clk_smp`` edges in which the old request can still be seen. This is
an argument, not a proof. The final RTL's draw no longer picks this term.
