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
