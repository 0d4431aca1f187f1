Functional ECO 1: output clip counter
=====================================

Release 1.2 is release 1.0.2's routed top with the clip counter added as a
functional ECO. We synthesized the patched RTL with the release's own
rule, found the changed registers by comparing the two netlists, copied
their cones into a copy of the routed database and routed only what the
edit touched. This record gives the run, the figures before and after, and
what failed on the way. The stages are described in the Picrite-ANC plan,
section "Functional ECO 1: output clip counter".

Comparison
----------

A first comparison hashed each register's cone by structure, with buffers,
sizes and thresholds left out. It called 965 of the 1,368 registers
changed, because ABC maps the whole flat netlist afresh after any change
to its input. A register's cone in the new netlist is then a different
but equal circuit, for example the estimate sum ``est_sum[10]``:

.. code-block:: text

   OLD OA21.Y(A1=AOI21.Y(A1=AOI22.Y(A1=AND3.Y(...
   NEW AND2.Y(A=INV.Y(A=reg:smp_rst_n),B=XNOR2.Y(A=INV.Y(A=XOR2.Y(...

A miter per register in Yosys (``sat -prove``) took about 2.7 s a cone,
and ``equiv_simple`` on the whole cut netlist had not finished after
15 minutes, so both were stopped. The stage now puts both netlists, with
their registers cut, into one AIG and merges it with ABC's ``&fraig -x``,
which takes under a second. Equal D functions end on one literal.

Of the 1,391 registers of the patched netlist, 1,337 merged with their
release counterparts, 31 did not, and 23 are new. Synthesis names a flop
after a wire that it drives, and the patch adds the wire ``err_data`` on
``err_q``, so the 48 ``err_q`` flops (four of them named ``err_sign`` in
1.0.2) came out as ``err_data[0]`` to ``err_data[47]``. Each pairs with its
release flop by the function of its D pin, before the comparison.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Registers
     - Count
     - Why
   * - ``regs_rdata`` bits 0 to 5, 8 to 10
     - 9
     - the read-data mux gains ``CLIP_COUNT``
   * - ``acknowledge_data`` bits 6, 7, 11 to 15
     - 7
     - these bits were constant zero in 1.0.2
   * - ``bridge_address``, ``bridge_write``, ``ahb_hresp``, the slave's
       ``busy`` and ``first``
     - 14
     - the slave now accepts 0x014
   * - ``ahb_hrdata[4]``
     - 1
     - ``ID`` bit 4, the revision
   * - ``clip_count[0]`` to ``[15]`` (new)
     - 16
     - the counter
   * - ``regs_rdata`` bits 6, 7, 11 to 15 (new)
     - 7
     - constant zero in 1.0.2, so synthesis had removed them

The seven new read-data flops were not in the plan's first estimate of 16
new flops. Every field of a 16-bit count needs its bit of the read-data
register, and in 1.0.2 no register read a value in those seven bits.

Edit
----

The copy plan lists 409 cells (76 of them buffers that ABC placed for
load), whose inputs reach 172 registers, ports and macro pins. The edit
reads each register leaf at its flop's QN net and each input port after
its input buffers (the release's input hold buffers stay in front of the
new gates). A changed register is hung on its new cone behind the
buffers that feed only its D pin, so its hold buffers stay.

Route
-----

The route stage needs the most attempts, and each one costs 15 to 40
minutes on 8 threads, most of it in the detailed router's first
iteration, which visits the whole die however few nets it routes.

1. ``global_route -start_incremental`` right after reading the database,
   the touched nets' wires destroyed, ``-end_incremental``, then
   ``detailed_route``. The global router printed nothing, so it had no
   state to be incremental on, and the detailed router worked from the
   release's guides of every net. It ran for 15.5 minutes with every net
   in its reach, ended with no violation, and failed our stage:
   ``[ERROR FLW-0064] unrouted nets left``. The new nets had no guides.
2. The same with the guides of every untouched net cleared, so that the
   router would meet those nets' wires as fixed. Stopped after the track
   assignment, since the new nets still had no guides.
3. A full global route first, for guides of every net including the new
   ones, then the touched nets' wires destroyed and every other net's
   guides cleared. The router kept every untouched wire, which is what we
   want, but its markers fell only from 2,281 to 181 in seven iterations,
   almost all of them M2 shorts next to the new cells:

   .. code-block:: text

      Viol/Layer          M1     M2     M3
      EOL                  0      3      1
      Metal Spacing        2     30      3
      Short                0    116      5
      eolKeepOut           0     18      3

   A new cell sits on sites that were filler, under M2 wires of nets that
   the router may not move, so its pins cannot be reached. The markers
   lie in three clusters in the spine, around the new flops at x 60 to
   80 um, y 170 to 200 um, and by the AHB decode near the west edge.
4. Rounds: each round's marker nets join the next round. The round
   report read the marker names as a Tcl list, which dropped every name
   with escaped brackets, and the nets already routed in the round before
   kept their wires, so round 2 reproduced round 1's 166 markers exactly.
5. Rounds again, with every marker net's wires destroyed, the nets
   routed in the round before included, and with each name read as text.
   Round 2 routed 722 nets and ended on the same 166 markers, at the same
   coordinates, as round 1, and the stage stopped on its own check:
   ``[ERROR FLW-0068] ... router violations on the same nets as the round
   before``.
6. The same with a free site on either side of every new cell, so that
   no new cell abuts a routed one (0 abutting pairs after placement). The
   mean move from the start position grew from 4.8 to 5.2 um. Round 1 ended
   on 173 markers and round 2, with 725 nets routed, on the same 173:

   .. code-block:: text

      round 1: 629 nets routed again, 173 router violations
      round 2: 725 nets routed again, 173 router violations
      [ERROR FLW-0068] 173 router violations on the same nets as the round before

   46 of the markers are shorts between a net and a new scan flop, and
   the same spots come back with whichever flop the placer puts there.
   ``net1439`` shorts at (75.847, 190.962) to (76.397, 190.980) um on M2
   with ``clip_count[6]`` in attempt 5 and with ``clip_count[15]`` in
   attempt 6. ``SDFHx1_ASAP7_75t_L`` carries M2 obstructions across most
   of its width (for example 0.016 to 0.900 um at a height of 0.144 um)
   and its ``D`` pin on M2, so a scan flop put on former filler sites lies
   under the M2 wires of its routed neighbours. 7. A diagnostic run of round 1 alone with three router iterations,
   which writes its database (``/tmp``, not a stage of the flow). Of its
   186 markers, the first short with a new flop is typical:

   .. code-block:: text

      Short net:net2082 inst:clip_count\[1\]$_SDFF_PN0_ 64.7100 176.9580 64.9670 176.9760 M2
        net net2082 untouched wire guides 0 special? False wiretype ROUTED

   The net is one that the edit did not touch, with its release wires and
   no guides, so the router was right not to move it. Such nets are the
   markers' nets of round 1, and round 2 destroyed their wires and gave
   them guides, yet ended on identical markers at identical coordinates.
   We take that to mean that a second ``detailed_route`` in the same
   session works on the router's own copy of the design from the first
   call and does not see the database's changes. This is not proved; we
   read no router source.

8. The placement stage now finds the blocking nets before the first
   route: every untouched net with a wire shape over a new cell's M1 or
   M2 geometry, read with OpenDB's wire path iterator and each master's
   own layers (M2 only for the scan flops). Over the whole cell outline it
   found 404 such nets, over the layers that each cell uses 63, so the
   route starts with 692 nets. The router's markers in round 1 fell to 63,
   against 166 to 173 in every earlier attempt:

   .. code-block:: text

      Number of violations = 2492, 256, 184, 89, 77, 66, 64, 63, 63

   Round 1 had not ended when this record was written, so its last count
   and the rounds after it are not recorded here.

The next attempts, after attempt 8: run each round in a session of its
own. Should both
fail, the fallback from the routing notes remains, every signal wire
destroyed and the guides kept, which routes every net again and breaks the
nets-rerouted goal, a miss that would stand in the pending list with its
figure.

What else failed
----------------

The first loop-path guard of the edit took every net that feeds ``err_q``
and stopped on ``_00014_``, the synchronized ``clk_smp`` reset, which
feeds every synchronous reset, the new flops' included. The guard now
takes only the nets on paths from ``sum_q`` and ``smp_in_q`` to ``err_q``
(412 nets), and none of them gains or loses a load.

A command line assembled from ``make -n`` and run in a shell started the
release's own stage commands as well, which rewrote
``build/anc_tile/2_1_scan.odb``, ``3_2_scan.odb`` and the same two files of
the top with their own inputs, and several logs. The rewritten files are
the products of the same commands on the same inputs, so the stage stamps
were left as they were and the two ``3_2_scan.odb`` were given back their
place in time. The release's final databases, GDS and views were not
touched. The release's route and ECO logs of this build were lost with it.

Figures so far
--------------

From the stages in this checkout's build, run one by one with the flow of
the commit that adds this record.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Item
     - Budget
     - Measured
   * - Registers changed, added, removed
     - 31, 23, 0
     - 31, 23, 0 (``make eco-compare``)
   * - Cells added by the edit
     - at most 480 with repair
     - 434: 409 cone cells, 23 ``SDFHx1_ASAP7_75t_L``, 2
       ``BUFx8_ASAP7_75t_L`` leaves (``make eco-edit``)
   * - Cells removed by the edit
     - at most 130
     - 106 (the netlist estimate was 113)
   * - Loop-path nets with changed loads
     - 0
     - 0 of 412
   * - Existing nets with changed loads
     -
     - 148, among them the 48 ``err_q`` outputs (2 to 4 loads each)
   * - New cells' move from their start position
     -
     - mean 4.8 um, largest 14.6 um
   * - Chain 33
     - at most 600
     - 449 flops (426 before), the new flops between
       ``u_mbist.check[1]`` and ``access_address[11]``
   * - Leaf buffers
     - 2
     - ``eco1_clock_leaf0`` (16 flops, copy of
       ``clkbuf_leaf_61_clk_smp_regs``), ``eco1_clock_leaf1`` (7 flops,
       copy of ``clkbuf_leaf_62_clk_smp_regs``)

On the patched copy, ``signoff run signoff/picrite_anc_eco1.toml --only
lock,design,bench,mutants,coverage`` passed every group: the bench's 12
runs, coverage, and mutants at 29 of 30 (all) and 19 of 20 (control),
with the same two survivors as release 1.0.2 (``runs/mutants.rst``). Two
mutants drew on the new logic, a bit of the 0x800 constant in
``anc_clip_count`` and a bit of the slave's new bound, and ``clip_resets``
caught both. The bench prints ``bench_clip_model_total=2627``, the
full-scale samples of the model's saturation case, which its 133 reads
during the stream and a final read add up to exactly.

Not run yet: the repair, fill, views and clock-report stages, the ECO's
sign-off beyond its function groups, its own checks, and the bad-input
runs of the ECO's checks (``make checks-bad-eco``), which need the clock
report. The sign-off run of the ECO level without a final database
(``build/signoff_eco1_open``) failed every layout, timing and
equivalence check on the missing file, as expected, and its list of
failed checks is the pending list.

After the top repairs
---------------------

The work on this ECO is deferred. After the top repairs (run record "Top
repairs"), the three patches were made again against the repaired RTL,
model and bench, with the same changes. On the patched copy,
``signoff run signoff/picrite_anc_eco1.toml --only
lock,design,bench,coverage,mutants`` passes: 12 bench runs,
``bench_clip_model_total=2627``, coverage 99.6% of lines and 99.7% of
branches, mutants 29 of 30 and 19 of 20 (``runs/mutants.rst``). The layout stages
were not run on the repaired top, and ``make signoff`` and ``make handoff``
no longer call them. Every figure above comes from commit ``1489285`` and
release 1.0.2's routed top.
