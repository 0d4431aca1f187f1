Picrite-ANC design review
=========================

Before design work started, the plan was held against the requirements
by working concrete cases through it. The first round covered area and
pins against the floorplan, timing budgets across boundaries and corners,
the clock and power plans, and the design's own hazards. A second round
worked more cases through the power sequencing, the crossing and the
isolation timing.

Each row gives the failing case as it was found, its severity, the fix
that the specification now carries, and the test or run that covers it.
Testbench runs are named by their plusargs.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With one notch enabled on an 800 LSB carrier, disabling it lets the
       root clock gate close with ``est`` still holding a share, so the
       output keeps a four-sample pattern. A write that re-enables the
       notch lands behind the closed gate and is lost. After power-up,
       enable flops at 0 keep the gate closed and the synchronous reset
       never acts.
     - high
     - Registers, weights, accumulators, run counts, port flops and ``est``
       are on the ungated branch. A disabled notch's share is forced to
       zero. Each gate stays open for 4 cycles after the last disable and
       while the tile reset is asserted.
     - ``test=idle`` (disable mid-stream, re-enable after the gate closed)
       and ``test=resets``
   * - R2
     - ``iso_en`` and the ``pwr_nb_on`` register sit in a scan chain, so a
       shift pattern closes every clamp half the time and toggles the
       regulator enable at 50 MHz.
     - high
     - Clamps pass while ``test_mode`` is high, and ``pwr_nb_on`` is its
       register ORed with ``test_mode``. The shift mode holds both by case
       analysis.
     - scan shift simulation through every chain (first full pass) and the
       isolation netlist check
   * - R3
     - ``rst_smp_n`` asserted between request and acknowledge leaves the
       AHB side waiting for the whole reset, and after release the
       ``clk_smp`` side sees the old request and does the write twice.
     - high
     - Reset states pass between the domains. The AHB side ends a waiting
       transfer with ERROR and refuses new ones while the ``clk_smp`` side
       is in reset. The ``clk_smp`` side acts only on a rising request.
       Minimum reset lengths cover the handshake.
     - ``test=resets``
   * - R4
     - The saved context lacks the NCO phase, so after a 2 ms gap the
       restored weight meets its LO at an arbitrary angle and leaves up to
       twice the carrier.
     - high
     - Word 1 of each record holds ``PHASE[31:4]``. Restore advances each
       phase by the cycles that passed (see item S1).
     - ``test=power_cycle``
   * - R5
     - One flop added between the error stage and the tiles shifts the
       error by four samples against a fixed LO delay, which inverts the
       gradient at 500 MHz.
     - medium
     - The LO delay is selectable from 6 to 9 cycles (``CTRL.LO_DELAY``),
       and the stage count is fixed before the tile is hardened.
     - ``test=convergence`` (250 MHz, 500 MHz, 1.5 GHz)
   * - R6
     - A weight saturated at 0x1FFFF rounds to 2048, which reads as -2048
       in 12 bits. Two notches at 1,200 and 1,000 LSB wrap the 16-bit tile
       sum.
     - high
     - Rounding saturates to plus or minus 2047 and the tile sum saturates
       at 16 bits.
     - ``test=saturation`` (one share driven to both weight limits, which
       the tile sum saturates) and the model unit tests (two-notch tile
       sum). The block is built with one notch per tile, so no two notches
       share a tile sum in the RTL as built.
   * - R7
     - One VDD_NB bump per tile in a 140 um die gives about 3.1% of drop at
       1.25 times peak power for the top alone, against its share.
     - high
     - The drop is split into 0.5% for the tile and 1.9% for the top at
       workload power. Bumps are modelled by their pad footprint on wide M9
       straps, M8 and M9 carry power only, and an early grid study is run
       before the die is fixed.
     - early IR study record, and ``signoff`` ir at both levels
   * - R8
     - In a 25 um spine the SRAM's pin edge faces only 8.3 um of room for
       about 375 hold buffers and the traffic past the macro.
     - medium
     - Spine about 35 um, SRAM 3 to 4 um from one tile column with its pins
       toward the spine logic.
     - top placement and global route, and hold at the SRAM pins

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - One count ``N`` started after the save serves sixteen phases read at
       different cycles. A 100 MHz carrier read five cycles before the count
       starts comes back half a turn off.
     - high
     - Each phase is advanced by the cycles between its own read and its
       own write.
     - ``test=power_cycle`` (gap not a multiple of the carrier period)
   * - S2
     - A power-up soon after a power-down sees the old power-good still
       high and opens the clamps on a rail that is still falling.
     - high
     - After ``pwr_nb_on`` falls, including through ``rst_smp_n``, the
       controller raises it again only after the synchronized power-good
       has been low.
     - ``test=power_cycle`` (quick power-up)
   * - S3
     - MBIST running during a save, or before a power-up, overwrites the
       context, and a cold start restores a context that was never saved.
     - high
     - A valid bit per context, cleared by reset, by MBIST start and by an
       AHB write into the context. Restore is skipped without it. MBIST
       and save or restore refuse to overlap.
     - ``test=power_cycle`` (no valid context) and ``test=mbist``
   * - S4
     - The path from ``iso_en`` through 800 clamps to the pair registers is
       untimed in every mode, though isolation is released with estimates
       live, so one lane's sign bit may open a cycle early.
     - medium
     - No case analysis on ``iso_en`` in the functional mode, so its paths
       are timed. It is one register.
     - functional-mode timing at both corners
   * - S5
     - The assertion of one domain's reset enters the other domain
       unsynchronized while that domain runs, and can leave the AHB
       response malformed.
     - medium
     - Both assertion and release of each reset state pass through two
       flops, and the minimum reset lengths include that passage.
     - ``test=resets`` and the crossings check
   * - S6
     - The LO delay is a tile register, so a power cycle returns it to 6
       after layout has needed 7, inverting the gradient at 500 MHz.
     - medium
     - ``CTRL.LO_DELAY`` in the top is written to every tile after each
       tile reset, before hold is released.
     - ``test=power_cycle`` (LO delay kept)

Sixteen-carrier derivative
--------------------------

The derivative's plan (the plan's section "Sixteen-carrier derivative") was
held against the requirements in two rounds. The first worked the
derivative's floorplan, timing and power through release 1.0's measured
figures and gave D1 to D5. The second, by a reviewer who had only the
requirements and the plan, recomputed the outline, die, bumps, wire
budgets, loop latency, scan and IR split, found them sound, and gave D6
and D7.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - ``iso_en`` through 800 clamp enables and a pair adder into
       ``pair_q`` is 1.0's worst functional path (+24.0 ps in func against
       +87.3 ps in tiles_off at SS). The 553 um die puts the clamps of
       rows 0 and 3 another 56 to 75 um away, 22 to 56 ps of repeated
       wire.
     - medium
     - Each tile row has its own copy of ``iso_en`` beside its clamps,
       loaded at the same edges (``anc_copy_reg`` in the context
       controller). The isolation check accepts the four enables.
     - top setup in func at SS, hierarchical and flat; the isolation
       netlist check; the isolated-top simulation
   * - D2
     - The two-notch tile placed at +35.3 ps, and 1.0's tile lost 35.6 ps
       from placement to sign-off, so it projects to about 0 ps. Its worst
       path was the one LO delay register driving 80 tap selects.
     - medium
     - Notch 1 keeps its own copy of the LO delay register, written by the
       same bus write. The two-notch tile was placed again in the current
       flow before its outline was fixed: +22.6 ps in func at SS, worst
       path a quarter-wave table lookup of notch 1, the copy's path
       +34.7 ps (``runs/tile2_place.rst``).
     - tile setup at SS at placement and sign-off; the bench's LO delay
       writes and power-cycle restore
   * - D3
     - 1.0's worst VDD_AON drop (1.49%) is at the west end of the middle
       channel, fed sideways from the spine. The derivative's channels are
       64.8 um long, which gives about 1.9% to 2.4% against the top's
       1.9%.
     - medium
     - Every channel gets VDD_AON straps on M7, one in each gap between a
       column's VSS and VDD_NB straps, with vias to the M8 VDD_AON strap
       above it (VSS already crosses the channels on M7). The early
       top-grid IR study, repeated on the derivative's die with the
       channel loads in, reads 1.61% on VDD_AON with the straps against
       6.58% without.
     - the early IR study (``runs/early_ir.rst``), ``signoff ir`` of
       ``picrite_anc16`` and the summed 1.25x table
   * - D4
     - ``picrite_anc`` instantiates ``anc_tile`` with its default of one
       notch, so a two-notch top would report ``0x414E_4302`` over eight
       one-notch tiles, and the flow matched the master name ``anc_tile``.
     - medium
     - ``anc_tile2`` is a wrapper that sets two notches, ``picrite_anc16``
       instantiates it, and the tile master is a level setting of the
       flow.
     - the sixteen-carrier workload and power-cycle runs on RTL and on the
       final netlist
   * - D5
     - The top's three ``clk_smp`` chains hold 1,800 flops at 600 each. An
       estimate-path stage in all four rows costs 272 flops, so more than
       one would need a fourth chain.
     - low
     - No stage is added. A fourth ``clk_smp`` chain is the rule should
       more than one estimate stage ever be added.
     - scan shift simulation through every chain
   * - D6
     - The requirements give the top M1 to M7 for signals and M8 and M9
       for power. Straps on M7 in the channels take tracks from the
       west-edge signals that cross them.
     - low
     - 1.0's grid already carries M7 straps over the whole die at
       0.544 um on a 5.4 um pitch, which land on the tiles' M6 pins, and
       the floorplan check holds signals, not straps, to M1 to M7. The
       channel straps follow the same rule and are counted in the
       routing of the top.
     - the top's global route overflow and the floorplan check
   * - D7
     - The derivative changes RTL that 1.0 froze, and the claim that 1.0's
       netlists are unchanged was not shown. The new tile views drop the
       ICGx2 driver from the model, so 1.0's top balance and hold repair
       change.
     - low
     - Every RTL change names its finding (D1, D2, D4). 1.0's top netlist
       was synthesized again and is byte for byte the same. Its tile
       netlist differs, because abc maps the changed tile differently
       although no logic is added at one notch, so 1.0 is rebuilt and
       signed off again in full as release 1.0.1.
     - the clean run of release 1.0.1

Functional ECO 1
----------------

The clip counter was reviewed as a change to the released top, against
the requirements, the plan's ECO section and the released RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The first plan cleared ``CLIP_COUNT`` by a write. Firmware reads,
       then clears in the next transfer, and the read's acknowledge, the
       request's fall and the write's request each cross two
       synchronizers, so the clear lands 16 to 23 ``clk_smp`` cycles after
       the count was sampled. With four lanes clipping, 64 to 92 clips are
       wiped unseen on every clear, and a clear is needed because the count
       saturates after 16,384 cycles of full clipping.
     - medium
     - Clear on read. The edge that samples the count for a read loads it
       with that edge's own full-scale samples, so nothing is lost between
       two reads. A write has no effect. A read that ``hresetn`` cuts
       after it has started in ``clk_smp`` still clears, which the
       integration notes state.
     - ``clip_count`` (back-to-back reads whose sum and a final read equal
       the model's total exactly, saturation at 0xFFFF) and
       ``clip_resets`` (``hresetn`` cutting a read)
   * - E2
     - A flag registered beside ``err_q`` from the range test on the
       20-bit sum is a new register whose cone reaches back through the
       carry network to ``sum_q`` and ``smp_in_q``, since gate names do not
       match between a new synthesis and the routed database. The ECO then
       copies most of four adders (300 to 600 cells) and puts a gate load on
       each of the 124 inputs of the loop path.
     - medium
     - Count the output samples at full scale (0x7FF or 0x800), tested on
       ``err_q`` one cycle after the saturation. Every saturated sample is
       at full scale, and the copied cones stop at ``err_q``.
     - the ECO edit, which stops on any load change between ``sum_q`` or
       ``smp_in_q`` and ``err_q``, the ECO record's cell counts and loop
       slack, and the bench's count against the model
   * - E3
     - The top's leaves drive at most 16 sinks within 12 um. Sixteen or
       twenty more clock pins on a BUFx4 leaf take its load from about 10
       to 23 fF, its delay from 41 to 59 ps and its slew from 37 to 74 ps
       at SS, so its own 16 registers are clocked 9 to 17 ps later at SS,
       against +18.4 ps of setup and +4.0 ps of hold, on nets that a
       repair of the changed nets does not reach.
     - medium
     - The new flops get leaf buffers of their own, each a copy of the
       nearest leaf fed from that leaf's input net, listed under the
       frozen table's exceptions.
     - ``make eco-report`` (arrival and slew at every sink of each touched
       clock net before and after, existing sinks within 2 ps) and
       sign-off timing at SS and FF

Top repairs
-----------

The rows below are faults of the top's RTL in releases 1.0.2 and 1.1.1,
each shown by a directed case after those releases, and the change that
mends it. T3 changes the plan's reset scheme, and the plan's sections on
resets and on the crossing describe the scheme as it is now.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - A ``STATUS`` read whose answer has crossed, cut by ``rst_smp_n``
       7.9 to 11.7 ns after its address phase, answers OKAY with 0. The
       ``clk_smp`` reset cleared the returned data while the ``hclk`` side
       still completed from the acknowledge that it had seen. A refused
       ``CMD`` write answered OKAY in the same window.
     - high
     - The returned data and error flag load only when an access ends, and
       the ``clk_smp`` reset clears them only once it sees the request low.
     - ``test=resets`` (``rst_smp_n`` swept across reads and refused
       writes)
   * - T2
     - ``hresetn`` within one ``hclk`` period of a request cleared the held
       address, write flag and data while the ``clk_smp`` side could still
       start from them for two edges. In silicon the capture can mix old
       and cleared bits, and a lost bit 11 leaves an access that no unit
       answers, so the crossing stays busy until ``rst_smp_n``.
     - high
     - The request data load only when the slave takes a transfer, and the
       ``hclk`` reset clears them at its third edge, 5 ns after the request
       fell. A simulation assertion in the ``clk_smp`` half fails when
       they change at an edge at which an access may start.
     - ``test=resets`` (``hresetn`` swept across writes)
   * - T3
     - ``ahb_hreadyout`` was low during the ``hclk`` reset, against
       AHB-Lite, and the slave ignored an address phase in the first cycle
       after the release, because its reset passed a two-flop synchronizer.
     - high
     - ``hresetn``, which AHB-Lite releases on an ``hclk`` edge, resets the
       ``hclk`` side directly and is timed as an AHB input. A register
       passes its state to the ``clk_smp`` side's synchronizer.
       ``ahb_hreadyout`` resets high.
     - ``test=resets`` (``ahb_hreadyout`` at each edge of the reset, a read
       and an IDLE transfer in the first cycles after the release)
   * - T4
     - ``SEQ_DONE``, ``CTX_VALID`` and ``MBIST_DONE`` were set one
       ``clk_smp`` edge after the state change that they report, so a
       poll could read OFF without the saved context, ON without
       ``SEQ_DONE``, or MBIST neither busy nor done.
     - medium
     - The events come from the last cycle of the sequence or of MBIST and
       are set on the edge at which the state changes.
     - ``test=power_cycle`` and ``test=mbist`` (``STATUS`` polled back to
       back across each transition, over a sweep of start times)
   * - T5
     - A ``CTRL.LO_DELAY`` write during a restore, after the power-up's own
       broadcast, never reached the tiles, because a pending broadcast was
       dropped outside ON.
     - medium
     - A pending broadcast is kept while the tiles are out of reset and
       goes out in the next free bus cycle.
     - ``test=power_cycle`` (write during the restore, every tile's
       ``LO_DELAY`` read after ON)
