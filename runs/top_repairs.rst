Top repairs: crossing data under reset, the AHB reset, status events, LO delay
==============================================================================

Five faults of the top's RTL in releases 1.0.2 and 1.1.1, found after those
releases and listed as T1 to T5 in the design review. None touches the
tile. This record gives, for each, the bench check that shows it, the lines
that the check printed on the released RTL and the result after the change,
and then the new layouts of both tops and their sign-off.

The RTL change is commits ``1cc8630`` and ``ac1ed62``.

Causes and fixes
----------------

T1. ``anc_bridge_smp`` cleared its returned read data and error flag on
the ``clk_smp`` reset, together with the acknowledge. The ``hclk`` side
completes on ``request & acknowledge_seen``, and ``acknowledge_seen`` and
the ``clk_smp`` reset state reach it through separate synchronizers, so for
up to two ``hclk`` edges it still saw the old acknowledge, had not yet seen
the reset, and took the cleared data. The two registers now load only when
an access ends, and the reset clears them only once the ``clk_smp`` side
sees the request low, because the ``hclk`` side completes only while its
request is high.

T2. ``anc_ahb_slave`` cleared the request address, write flag and data on
the ``hclk`` reset, on the edge on which ``anc_bridge_hclk`` drops the
request. The ``clk_smp`` side still sees the request for up to two of its
edges and may start an access from the data. In the RTL every bit changes
on one edge, so the access read address 0, but in silicon each bit may
arrive anywhere in the 1,000 ps of the SDC's bound. The three registers now
load only when the slave takes a transfer, and the reset clears them at its
third ``hclk`` edge, 5 ns after the request fell, when the ``clk_smp`` side
can no longer start from them (two of its edges and the 1 ns bound, 3 ns at
most). A simulation assertion in ``anc_bridge_smp`` fails when they change at an edge at which
an access may start.

T3. The slave reset ``ahb_hreadyout`` low and was released through the
two flops of ``anc_rst_sync``, so HREADYOUT was low during the reset and
an address phase in the first cycle after the release was ignored. AHB-Lite
releases HRESETn on an ``hclk`` edge, so ``hresetn`` now resets the
``hclk`` side directly, the SDC times it as an AHB input (1,100 ps), and
``ahb_hreadyout`` resets high. A register of ``hresetn`` (``ahb_running``)
feeds the ``clk_smp`` side's synchronizer, so that crossing still starts
at a flop and keeps its ``set_max_delay`` bound. The crossing tables of
both tops list ``ahb_running`` in place of ``ahb_rst_n`` and no longer
name ``hresetn`` as a reset crossing.

T4. ``anc_ctx_ctrl`` registered ``sequence_done`` and ``save_done`` on the
edge that changed ``state``, and ``anc_smp_regs`` set the events from them
one edge later. ``anc_mbist`` did the same with ``done``. The three now come
from the last cycle of the sequence or of MBIST, so ``SEQ_DONE``,
``CTX_VALID`` and ``MBIST_DONE`` change on the edge at which ``STATE`` or
``MBIST_BUSY`` changes.

T5. ``anc_ctx_ctrl`` dropped a pending LO delay broadcast whenever
``state`` was not ON, and the power-up's own broadcast at ``g+34`` carries
the value of that moment. A pending broadcast is now kept while the tiles
are out of reset and goes out in the next free bus cycle.

Bench checks
------------

The checks were written from the interface document into the existing
runs, since the bench has ten of its twelve runs and the ECO copy adds two.
Each was run on the RTL of commit ``1489285`` (the T2 assertion patched in
for T2) and on the repaired RTL, on both products.

.. list-table::
   :header-rows: 1
   :widths: 8 14 40 38

   * - Item
     - Run
     - Check
     - On the released RTL
   * - T1
     - ``resets``
     - ``rst_smp_n`` falls at 54 times 0.3 ns apart after the address
       phase of a ``STATUS`` read with the tiles ON, a refused
       ``POWER_DOWN``, an SRAM read and a low-half SRAM write during MBIST.
       Each must end with ERROR or the right value
     - 15, 16, 16 and 16 of 54 fall times wrong
   * - T2
     - ``resets``
     - ``hresetn`` cuts a ``CTRL`` write of 0x331 at 100 times across the
       transfer. The next read must be served, and ``CTRL`` must hold the
       old value or 0x331
     - the assertion fired 41 times in the run, the first in the existing
       SRAM-write sweep of the same run
   * - T3
     - ``resets``
     - ``ahb_hreadyout`` at every ``hclk`` edge of a 17-edge reset with
       ``ahb_hready`` high, then a read of ``CTRL`` (0x321) or two IDLE
       transfers in the first cycles after the release
     - HREADYOUT low at 16 of 17 edges, the read OKAY with 0, both IDLE
       transfers stalled
   * - T4
     - ``power_cycle``, ``mbist``
     - ``STATUS`` polled back to back across the change to OFF, to ON and
       the end of MBIST, with the first read moved one ``clk_smp`` edge
       over 20 points. Every read must show the old state with its old
       events or the new state with its new ones
     - point 9 of each sweep read 0x0001_0012, 0x0003_0010 and 0x0000_0010
   * - T5
     - ``power_cycle``
     - ``CTRL`` written with ``LO_DELAY`` = 3 at ``g+58`` to ``g+73``, then
       ``CTRL`` and every tile's ``LO_DELAY`` read after ON
     - every tile read 1

Lines from the released RTL (``picrite_anc``, signoff bench logs):

.. code-block:: text

   BENCH FAIL 26022.914 ns: rst_smp_n 9.60 ns after the address phase of a STATUS read with the tiles on: OKAY with 00000000, expected ERROR or OKAY with 00000110
   BENCH FAIL 32539.042 ns: rst_smp_n 7.80 ns after the address phase of a POWER_DOWN write while OFF: OKAY with 00000000, expected ERROR
   [43922000] %Error: anc_bridge_smp.sv:95: Assertion failed in picrite_anc_tb.dut.u_bridge_smp: request data changed while an access may start: 00300000331 to 00000000000
   BENCH FAIL 52316.518 ns: hresetn, read in the first cycle: ahb_hreadyout not high at 16 of the 17 hclk edges in reset, from edge 2 on
   BENCH FAIL 52326.066 ns: hresetn, read in the first cycle: read of CTRL ended OKAY with 00000000 after 2 wait states, expected OKAY with 00000321
   BENCH FAIL 28962.920 ns: power-down, sweep point 9, first read 14.62 ns after edge OFF-20: read 0 of the poll gave STATUS 00010012, expected 00010011 before the change or 00030112 after it (bits ffffffef)
   BENCH FAIL 29736.920 ns: power-up, sweep point 9, first read 14.62 ns after edge g+671: read 0 of the poll gave STATUS 00030010, expected 00030014 before the change or 00030110 after it (bits ffffffff)
   BENCH FAIL 35523.920 ns: MBIST end, sweep point 9, first read 14.62 ns after edge irq-26: read 0 of the poll gave STATUS 00000010, expected 00000018 before the change or 00000210 after it (bits ffffffff)
   BENCH FAIL 46886.920 ns: LO_DELAY written during the restore: 0x41c reads 00000001, expected 00000003

On the repaired RTL every run of both products ends with BENCH PASS and the
assertion does not fire. The sweeps still reach both sides: 22 of the
``STATUS`` reads were answered and 32 cut, 36 of the ``CTRL`` writes landed
and 64 were dropped, and each T4 sweep has first reads on both sides of the
change. The bench's wall time went from 5.4 to 7.4 s (``picrite_anc``) and
from 9.6 to 10.8 s (``picrite_anc16``), summed over the runs.

Weaknesses of these checks, as found:

* T2 is visible only through the assertion, since the RTL changes every
  bit on one edge. On the released RTL the run stops at the first
  assertion, which comes from the older SRAM-write sweep of the same run.
  The count above comes from the same binary run again with Verilator's
  error limit raised.
* The T4 sweeps place their reads by pausing ``hclk`` once, which shifts
  ``hclk`` against ``clk_smp`` for the rest of the run, and the MBIST sweep
  anchors on ``irq`` with an estimated lag of 6 edges. The window sits at
  point 9 of 0 to 19 on the released RTL, so the margin is about 8 points.
* The bench's bus monitor now fails HREADYOUT low outside a data phase
  from the first edge after ``hresetn`` and HREADYOUT low inside the
  reset from its second sampled edge on (the first sample comes before
  any edge has reset the slave). On the released RTL every run fails at
  it, the first at 6.42 ns of the workload run.
* ``bench_stream_start_ns`` moved from 1,158.9 to 1,148.9 ns, 5 ns from
  the bench's ``hresetn`` release, now just after an ``hclk`` edge, and 5
  ns from the slave leaving reset two edges earlier.

Layout
------

Both tops were laid out again from synthesis with the flow unchanged, on
the tile views of a rebuild of the tiles, which came out byte for byte as
the committed ones (LEF and the three Liberty files of both tiles). The
tops' LEF files are also unchanged.

The first layout of ``picrite_anc`` (RTL of ``1cc8630``) failed the own
four-state checks: the 76 request and return data flops of the crossing
had no reset and stayed unknown after reset (``unknown flop
bridge_wdata[15]$_DFFE_PP_.state``, ``76 unknown always-on flops at the
end``). Its sign-off run also failed ``sdc`` on ``hresetn``, which no port
budget of the locked limits names:

.. code-block:: text

   fail input_delay/func: hresetn: no [[timing.port]] gives input_ns (the SDC has [0, 1.1] ns against the mean clock arrival at SS)

Commit ``ac1ed62`` clears the data in reset again, but only once the other
side can no longer take them, and gives ``hresetn`` the AHB inputs' budget
in each top's configuration. Every other check of that run passed,
``crossings`` with ``ahb_running`` among them.

The second layout passed sign-off timing, but the own flat timing check
failed hold at FF by 3.2 ps on three paths from tile 5 into
``u_est_tree.pair_q[2]``, where the sign-off run, which times the tiles by
their Liberty models, read +4.8 ps:

.. code-block:: text

   mode       corner setup_wns setup_tns  hold_wns  hold_tns tile_hold t2s_setup  t2s_hold ...  result
   func       ff         333.4       0.0      -3.2     -11.4      14.6     508.1      -3.2 ...  FAIL

The tile model gives each output one clock-to-output arc, taken from the
tile's latest clock branch (``max_clock_tree_path`` 134.3 ps rise against
``min_clock_tree_path`` 110.9 ps at FF), so an output from an earlier
branch leaves sooner than the model says. A first attempt raised the ECO's
hold margin to 12 ps for every path. Its threshold swaps after the reroute
then took the worst hold in the model from +2.8 to -3.2 ps, and sign-off
failed (``hold_slack_ns=-0.003175``). The kept fix leaves the margin at 2
ps and lets the ECO's FF session read a copy of the tile's FF model whose
rising-edge arcs are moved earlier by that span, 23.4 ps rise and 26.3 ps
fall (``flow/top/tile_early_lib.py``, ``TOP_ECO_TILE_EARLY``). The ECO then
inserted 25 hold buffers on the tile-to-spine paths:

.. code-block:: text

   routed                 setup   42.6 ps, hold  -17.5 ps
   30 threshold swaps, 25 hold buffers, all signal nets routed again
   buffers, rerouted      setup   48.8 ps, hold  -11.7 ps
   3 threshold swaps for hold after the reroute

These slacks are those of the ECO's own session, with the earlier tile
arcs and the flow's 20 ps input hold margin (the worst, -11.7 ps, is an
``smp_in_data`` input).

The third layout, with the flow of commit ``b31a34e``, signs off. Its
sign-off run with ``--record`` gave ``SIGNOFF PASS picrite_anc: 30 passed;
not applicable: frozen, antenna, faults, record``, and the tile's gave
``SIGNOFF PASS anc_tile: 29 passed``. Every own check of ``make checks``
passes on the final databases. Against release 1.0.2:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.2
     - Repaired top
   * - Setup at SS, func (sign-off)
     - +18.4 ps
     - +48.8 ps
   * - Hold at FF, every mode (sign-off)
     - +4.0 ps
     - +3.1 ps
   * - Flat hold at FF, tile to spine
     - \-
     - +7.7 ps (worst flat hold +3.1 ps)
   * - Top cells at synthesis, placed
     - 9,715 and 10,592
     - 9,988 and 10,933
   * - SLVT share, top
     - 9.9%
     - 7.0%
   * - Static IR, top share, VDD_AON
     - 1.47%
     - 1.45%
   * - Block power, workload, TT
     - 87.6 mW
     - 87.8 mW
   * - Top scan chains
     - 426, 426, 425, 87
     - 425, 425, 424, 90


Derivative
----------

The derivative's layout of the repaired RTL (flow of ``b31a34e``) passed
every sign-off check except three. ``electrical`` failed on two loads of
one long net at 322.7 ps against the SS limit of 320 ps. The slew stage had
swapped its driver ``place2945`` to SLVT (329.4 to 322.7 ps) and had no
faster flavour left. The net runs 153 um up the spine, from the buffer at
y = 178 um to an adder at y = 331 um. ``clocks`` failed on the clock pin of
``reg_sel[0]`` at 62.9 ps against 60 ps at TT. It is the one register that
the tree hung on a trunk net (``clknet_3_7_1_clk_smp_regs``, a BUFx12f
that also drives six leaf buffers), 77 um from the trunk's driver.
``record`` failed because the figures were new. Flat timing failed on the
same two slews.

A new stage on the slew stage's database (``5_5_electrical`` in
``flow/top/eco_electrical.tcl``, commit ``6c5c848``, set by
``TOP_ECO_ELECTRICAL`` for the derivative only) moves each register on a trunk net to the trunk's
nearest leaf buffer and gives each net still over the 300 ps threshold a
buffer of the driver's master halfway to its loads. On this database it
did:

.. code-block:: text

   reg_sel\[0\]$_SDFF_PN0_  69.0 ps at SS on clknet_3_7_1_clk_smp_regs, moved to clknet_leaf_6_clk_smp_regs (21.0 um away)
   net2944                 322.7 ps at SS, 2 loads, buffer BUFx5_ASAP7_75t_SL at (94.0, 254.7) um
   net2274                 307.3 ps at SS, 1 loads, buffer BUFx5_ASAP7_75t_SL at (94.2, 220.2) um

The route of the six edited nets took three attempts.

1. The rounds of the ECO 1 route (every other net keeping its wires and
   losing its guides) ended on 26 markers in round 1 and on the same 26 in
   round 2. None was on an edited net. All were M2 ``Metal Spacing``
   between a clock net with the tree's non-default rule (double spacing)
   and a rail or a neighbour, with gaps of 0.018 and 0.027 um, so none is
   below the layer's minimum spacing. The same wires had passed sign-off's
   DRC deck. A last round on the router's whole schedule left the same 26.
2. Every signal net routed again from a fresh global route, as the ECO
   stage does, ended clean. But the new wiring added coupling to the scan
   flop ``u_est_tree.pair_q[3][58]``, whose net runs 107 um to the adder
   tree. Its capacitance went from 16.7 to 25.8 fF and its slew from 259.4
   to 391.6 ps, and 344.6 ps in SLVT, so ``electrical`` would fail again.
3. Kept: the clock nets lose the non-default rule and keep their wires,
   then only the edited nets are routed. One round, no markers:

   .. code-block:: text

      round 1: 6 nets routed again, 0 router violations
      rerouted               setup   10.8 ps, hold    0.2 ps
      net2944                                  worst load slew   82.8 ps at SS
      electrical_split_03917                   worst load slew   81.3 ps at SS

   The slew swaps after it found no driver over 300 ps. The stage's slacks
   are those of its own two-corner session, with the flow's 20 ps input
   hold margin.

The sign-off run of the new layout with ``--record`` passed every check but
``rebuilt`` (the committed top models were those of the previous layout)
and the three pending rows, which no longer failed. With the rows removed
and the new models committed, the run gave ``SIGNOFF PASS``. Flat timing,
the idle power and the summed IR checks passed, and so did every other own
check of ``make PRODUCT=picrite_anc16 checks``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Previous layout
     - With the electrical stage
   * - Setup at SS, func (sign-off)
     - +8.4 ps
     - +10.8 ps
   * - Hold at FF, every mode (sign-off)
     - +6.9 ps
     - +6.9 ps
   * - Worst data slew at SS (sign-off ``electrical``)
     - 322.7 ps, 2 pins over
     - 293.3 ps
   * - Worst clock-pin slew at TT (sign-off ``clocks``)
     - 62.9 ps, 1 pin over
     - 38.2 ps
   * - Placed cells, cell area
     - 10,965, 1,513.6 um2
     - 10,967, 1,513.8 um2
   * - Wire length
     - 191,570 um
     - 191,578 um
