Picrite-ANC integration notes
=============================

Picrite-ANC is delivered as one hard macro, ``picrite_anc``, with eight
copies of the hardened tile ``anc_tile`` inside it. The chip sees only the
top's ports, and must provide the clocks, resets, regulator handshake and
supplies around it.

Unless a table says otherwise, the figures come from the final layouts
that both sign-off runs judged, ``build/anc_tile/6_final.odb`` (SHA-256
``376b0f41``) and ``build/picrite_anc/6_final.odb`` (SHA-256
``03e821d2``), and from the views written from them. Each table names the
run that made it, and every run is listed with its command at the end, so
that any figure can be refreshed from a new run.

Clocks
------

``clk_smp`` is the ADC sample clock divided by four, 1.0 GHz, and must be
phase-aligned with the ADC output so that ``smp_in_data`` meets its 450 ps
input budget. ``hclk`` is the fabric's AHB clock, 400 MHz, with no phase
relation to ``clk_smp``. In scan shift both run at 100 MHz. The block
contains its own clock gates for the tiles and for each notch, so neither
clock needs to be gated outside for idle power.

The port budgets count from the clock as it reaches the top's registers,
so the chip's clock tree must allow for the block's own latency. The table
gives it in mode func, midway between early and late arrival, over the
top's registers. The reference register is the one that the SDC takes as
nearest the mean at that corner (see Port budgets).

.. list-table:: Clock latency from the clock pin (ps)
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - Earliest
     - Mean
     - Latest
     - Reference register
   * - ``clk_smp``
     - SS
     - 1279
     - 430.2
     - 474.8
     - 490.9
     - ``u_ctx_ctrl.stamp[35]``
   * - ``clk_smp``
     - TT
     - 1279
     - 327.5
     - 361.6
     - 375.6
     - ``u_est_tree.pair_q[3][65]``
   * - ``clk_smp``
     - FF
     - 1279
     - 270.3
     - 298.4
     - 310.9
     - ``u_ctx_ctrl.stamp[41]``
   * - ``hclk``
     - SS
     - 89
     - 72.0
     - 73.0
     - 73.6
     - ``bridge_wdata[24]``
   * - ``hclk``
     - TT
     - 89
     - 51.4
     - 52.6
     - 53.3
     - ``ahb_hrdata[18]``
   * - ``hclk``
     - FF
     - 89
     - 40.2
     - 41.5
     - 42.3
     - ``ahb_hrdata[24]``

These arrivals come from the top's sign-off run
``build/signoff_picrite_anc``, from the ``sink`` and ``reference`` lines of
``timing/func/<corner>/sta.tsv`` and the figures
``clock_arrival_<clock>_func_<corner>_ns`` of its ``report.json``. The
modes shift and tiles_off give the same arrivals.

The 99 ``clk_smp`` registers on port paths lie within 32.3 ps of the mean
at SS (the earliest is ``u_err_stage.smp_in_q[22]`` at 442.5 ps), 23.4 ps
at TT and 18.3 ps at FF, and the 80 ``hclk`` port registers within 1.3 ps.
Sign-off allows 50 ps and 125 ps.

The flow's own arrival report at global routing
(``build/picrite_anc/reports/5_1_global_route_arrival.rpt``) reads
516.7 ps at SS for ``clk_smp``. It was made on estimated parasitics before
the ECO stage and is not the figure to use. It also gives the arrival at
each tile's clock pin, 221.2 to 394.4 ps at SS, on top of 227.8 ps inside
the tile by its Liberty model.

Port budgets
------------

Every port budget in ``constraints/picrite_anc.sdc`` counts from the mean
clock arrival at the registers, through the procedure ``at_mean_arrival``
that the sign-off provides for SDC files (``/opt/signoff/sdc.tcl``). Once
the clock tree is built, that call returns
``-clock CLOCK -reference_pin PIN``, where PIN is the register clock pin
whose arrival is nearest the mean over all register clock pins of that
clock. Macros are left out of the mean when the SDC is read in OpenROAD.
Before the tree is built it returns the clock alone, and the budgets then
count from the ideal edge at the clock port.

A budget is therefore measured from the clock edge as it reaches the
reference register, not from the edge at the clock pin. At SS, for
example, the reference register of ``clk_smp`` sees the edge 474.8 ps after
the pin. ``smp_in_data`` must then be stable at its port 924.8 ps after the
edge at the ``clk_smp`` pin (450 ps max), and must not change before
474.8 ps (0 ps min). The chip can meet this by delivering ``clk_smp`` to the
block that much earlier than to its ADC interface registers, or by
counting the latency in its own budget.

.. list-table:: Port budgets (ps, max and min)
   :header-rows: 1

   * - Ports
     - Clock
     - Direction
     - func and tiles_off
     - shift
   * - ``smp_in_valid``, ``smp_in_data[47:0]``
     - ``clk_smp``
     - in
     - 450, 0
     - 2500, 0
   * - ``smp_out_valid``, ``smp_out_data[47:0]``
     - ``clk_smp``
     - out
     - 400, 0
     - 2500, 0
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``,
       ``ahb_hready``
     - ``hclk``
     - in
     - 1100, 0
     - 2500, 0
   * - ``ahb_hreadyout``, ``ahb_hrdata[31:0]``, ``ahb_hresp``, ``irq``
     - ``hclk``
     - out
     - 1200, 0
     - 2500, 0
   * - ``pwr_nb_on``
     - ``clk_smp``
     - out
     - 500, 0
     - 2500, 0
   * - ``scan_en``, ``test_mode``, ``scan_in[34:0]``
     - ``clk_smp``
     - in
     - not timed
     - 2500, 0
   * - ``scan_out[34:0]``
     - ``clk_smp``
     - out
     - not timed
     - 2500, 0
   * - ``scan_in[35]``, ``scan_out[35]``
     - ``hclk``
     - in, out
     - not timed
     - 2500, 0
   * - ``rst_smp_n``, ``pwr_nb_good``
     - ``clk_smp``
     - in, asynchronous
     - 1000 max delay, no hold
     - 1000 max delay, no hold
   * - ``hresetn``
     - ``hclk``
     - in, asynchronous
     - 1000 max delay, no hold
     - 1000 max delay, no hold

The budgets are those of ``constraints/picrite_anc.sdc`` at commit
``65ca8f0``, as the top's sign-off run read them
(``timing/<mode>/<corner>/effective.sdc`` in
``build/signoff_picrite_anc``). Outside shift the scan ports carry nothing.
``scan_en`` and ``test_mode`` are held at 0 by case analysis, and paths
from ``scan_in`` and to ``scan_out`` are false. The asynchronous inputs each
enter a two-flop synchronizer and are bounded by ``set_max_delay``, which
ignores clock latency. Every input is driven by ``BUFx2_ASAP7_75t_R`` and
every output drives 10 fF.

Pins
----

The top's die is 131.76 x 404.46 um, with its origin at the lower left
corner. Its 265 signal pins are on three edges, with 51 on the north
edge, 49 on the south edge and 165 on the west edge. Every signal pin is a
0.4 um stub that touches the die edge, 0.024 um wide on M4 and M5 and
0.032 um wide on M6 and M7. Positions are pin centres along the edge, in
um from the origin.

.. list-table:: Top signal pins, in order along each edge
   :header-rows: 1

   * - Edge
     - Pins
     - Layers
     - From
     - To
   * - north
     - ``smp_in_data[0]`` to ``[23]``
     - M5 and M7 alternating, bit 0 on M5
     - 49.692
     - 64.592
   * - north
     - ``smp_in_valid``, ``clk_smp``, ``rst_smp_n``
     - M5, M7, M5
     - 65.244
     - 66.540
   * - north
     - ``smp_in_data[24]`` to ``[47]``
     - M7 and M5 alternating, bit 24 on M7
     - 67.152
     - 82.044
   * - south
     - ``smp_out_data[0]`` to ``[23]``
     - M5 and M7 alternating, bit 0 on M5
     - 49.740
     - 65.232
   * - south
     - ``smp_out_valid``
     - M5
     - 65.868
     - 65.868
   * - south
     - ``smp_out_data[24]`` to ``[47]``
     - M7 and M5 alternating, bit 24 on M7
     - 66.576
     - 82.044
   * - west, channel below row 2
     - ``scan_in[k]``, ``scan_out[k]`` for k = 16 to 31
     - ``scan_in`` on M4, ``scan_out`` on M6
     - 95.772
     - 103.696
   * - west, middle channel
     - ``hclk``, ``hresetn``, ``ahb_hsel``, ``ahb_htrans[0:1]``,
       ``ahb_hready``, ``ahb_hwrite``, ``ahb_hsize[0:2]``,
       ``ahb_haddr[0:11]``, ``ahb_hreadyout``, ``ahb_hresp``, ``irq``
     - M4 and M6 alternating, ``hclk`` on M4
     - 198.204
     - 200.172
   * - west, middle channel
     - ``ahb_hwdata[k]``, ``ahb_hrdata[k]`` for k = 0 to 31
     - ``ahb_hwdata`` on M6, ``ahb_hrdata`` on M4
     - 200.208
     - 205.356
   * - west, middle channel
     - ``pwr_nb_on``, ``pwr_nb_good``, ``scan_en``, ``test_mode``
     - M6, M4, M6, M4
     - 205.456
     - 205.692
   * - west, middle channel
     - ``scan_in[k]``, ``scan_out[k]`` for k = 32 to 35
     - ``scan_in`` on M6, ``scan_out`` on M4
     - 205.776
     - 206.316
   * - west, channel below row 0
     - ``scan_in[k]``, ``scan_out[k]`` for k = 0 to 15
     - ``scan_in`` on M4, ``scan_out`` on M6
     - 300.828
     - 308.752

The supply pins are the M9 straps of the top's grid, 1.6 um wide on a
4 um pitch, from y = 2.151 to 402.309 um.

.. list-table:: Top supply pins (M9 straps, left and right edges in um)
   :header-rows: 1

   * - Net
     - Straps
     - Span
   * - VDD_NB
     - 11 over each tile column
     - 2.672 to 44.272 and 83.888 to 125.488
   * - VDD_AON
     - 8 over the spine
     - 49.280 to 78.880
   * - VSS
     - 30, one beside each of the above
     - 4.672 to 127.488

The tile is 46.224 x 92.34 um. All its 152 signal pins are on the east
edge, which faces the spine. The tiles of the right column are mirrored
(MY), so their pins face west in the top. Positions run from south to
north, in um from the tile's origin.

.. list-table:: Tile signal pins, south to north on the east edge
   :header-rows: 1

   * - Pins
     - Layers
     - From
     - To
   * - ``scan_in[0]``, ``scan_out[0]``
     - M4, M6
     - 1.356
     - 2.192
   * - ``reg_wdata[k]``, ``reg_rdata[k]`` for k = 0 to 15
     - ``reg_wdata`` on M4, ``reg_rdata`` on M6
     - 2.556
     - 20.944
   * - ``est[0]`` to ``[31]``, with ``scan_in[1]`` and ``scan_out[1]``
       after ``est[4]``
     - M4 and M6 alternating, ``est[0]`` on M4
     - 21.564
     - 41.104
   * - ``reg_addr[0:3]``, ``reg_sel``, ``reg_wr``, ``rst_n``,
       ``err_sign[0:1]``
     - M4 and M6 alternating, ``reg_addr[0]`` on M4
     - 41.724
     - 46.476
   * - ``scan_in[2]``, ``scan_out[2]``, ``clk_smp``
     - M6, M4, M6
     - 47.056
     - 48.272
   * - ``err_sign[2:3]``, ``err_valid``, ``hold``, ``scan_en``,
       ``test_mode``
     - M4 and M6 alternating, ``err_sign[2]`` on M4
     - 48.828
     - 51.792
   * - ``est[32]`` to ``[63]``, with ``scan_in[3]`` and ``scan_out[3]``
       after ``est[59]``
     - M4 and M6 alternating, ``est[32]`` on M4
     - 52.380
     - 71.568
   * - ``reg_wdata[k]``, ``reg_rdata[k]`` for k = 16 to 31
     - ``reg_wdata`` on M4, ``reg_rdata`` on M6
     - 72.588
     - 90.960

The tile's supply pins are 17 VDD and 17 VSS straps on M6, 0.288 um wide,
across the tile from x = 1.080 to 45.144 um, one pair every 5.4 um.

The pin figures were read with OpenDB (``openroad -python``) from
``build/picrite_anc/6_final.odb`` and ``build/anc_tile/6_final.odb``.
``flow/top/pins.py`` and ``flow/tile/pins.py`` place the pins at the
floorplan stage, and later stages keep them.

Resets
------

``rst_smp_n`` and ``hresetn`` may be asserted at any time, in any order,
and need no relation to each other. Each must stay low for its minimum
length with the clock running. After ``rst_smp_n`` the tiles are off and
isolated, and software must power them up before the canceller corrects
anything. The SRAM keeps its contents through a reset, but every saved
context is marked invalid.

.. list-table:: Reset lengths
   :header-rows: 1

   * - Reset
     - Driven by
     - Minimum low time
   * - ``rst_smp_n``
     - the chip
     - 32 ``clk_smp`` cycles (32 ns)
   * - ``hresetn``
     - the chip
     - 16 ``hclk`` cycles (40 ns)
   * - tile ``rst_n``
     - the context controller
     - 16 tile clock cycles

The minimum lengths are derived in the Picrite-ANC plan, section "Clocks
and resets". The bench's ``resets`` run and the four-state reset check
hold ``rst_smp_n`` and ``hresetn`` low for these minimum lengths.

The AHB slave drives ``ahb_hreadyout`` low while it is in reset, and for
the two ``hclk`` edges that its reset synchronizer needs after ``hresetn``
rises. A master that leaves reset at once therefore waits instead of
having its first transfer ignored. Interconnect that expects HREADYOUT high
during reset must take this into account.

Power sequencing with the regulator
-----------------------------------

VDD_NB is switched by an external regulator controlled by ``pwr_nb_on``,
which reports back on ``pwr_nb_good``. The block waits for ``pwr_nb_good``
to go low after each off command before it raises ``pwr_nb_on`` again, so
the regulator must drive ``pwr_nb_good`` low when the rail is down and
high once it is within tolerance. Switching takes milliseconds. Shorter
idle gaps should use clock gating only, which is done by disabling the
notches (``NCTRL.EN``).

Software powers down with ``CMD.POWER_DOWN`` and up with ``CMD.POWER_UP``,
selecting one of four saved contexts with ``CTRL.CTX``. Completion sets
``STATUS.SEQ_DONE``, which can raise ``irq``. The registers are described in
the Picrite-ANC interface, section "Top registers", and the reasons for
each step in the Picrite-ANC plan, section "Power domains and sequencing".
The sequences run on ``clk_smp`` as follows.

.. list-table:: Power-down, from ON
   :header-rows: 1

   * - Step
     - Length (``clk_smp`` cycles)
   * - Hold is asserted to every tile so that the last weight update lands.
     - 8
   * - The 16 notch records are saved to the SRAM, one 40-cycle slot each.
     - 640
   * - On one edge ``CTX_VALID`` is set, ``iso_en`` and tile ``rst_n`` are
       asserted, the tile clocks stop and ``pwr_nb_on`` falls. ``STATE`` is
       OFF and ``SEQ_DONE`` is set.
     - 648 after ``STATE`` turns SAVE

The regulator may then take VDD_NB down, and must drive ``pwr_nb_good``
low once it is down. The block does not wait for that before OFF.

In the power-up below, g is the first ``clk_smp`` edge that samples
``pwr_nb_good`` high after ``pwr_nb_on`` has risen.

.. list-table:: Power-up, from OFF
   :header-rows: 1

   * - Step
     - Edge
   * - The block waits until the synchronized ``pwr_nb_good`` has been low
       since ``pwr_nb_on`` last fell, then raises ``pwr_nb_on`` and waits
       for ``pwr_nb_good``.
     - up to g
   * - The tile clocks start with tile ``rst_n`` asserted, which is held for
       16 cycles.
     - after g+2
   * - ``CTRL.LO_DELAY`` is broadcast to every tile 16 cycles after the
       reset is released.
     - 
   * - If ``CTX_VALID`` of the context is set, the 16 records are restored,
       one 40-cycle slot each. Otherwise the notches stay as reset left
       them.
     - 
   * - Hold and ``iso_en`` fall 17 cycles after the last slot, and the
       clamps open.
     - after g+691
   * - The first output group corrected by a restored notch leaves.
     - g+695

The block has no time-out. A regulator that never reports power-good
leaves ``STATE`` at WAKE. The power-up edges are those of the Picrite-ANC
interface and are checked by the bench's ``power_cycle`` run (see the
results on the final netlist below). The power-down length of 648 cycles
is counted from the context controller's RTL (``anc_ctx_ctrl``), and no run
prints it.

Test
----

``test_mode`` opens every isolation clamp and forces ``pwr_nb_on`` high, so
VDD_NB must be up before scan starts. After test mode, apply
``rst_smp_n`` and ``hresetn`` before functional use. There are 36 scan
chains, each of at most 600 flops, on ``scan_in[35:0]`` and
``scan_out[35:0]``. Chains 0 to 31 run through the tiles and chains 32 to
35 through the top. MBIST is started and read over AHB.

Bumps and power grid
--------------------

The top's grid uses M8 and M9 and reaches the tiles' M6 power pins through
M7. Bumps are on a 50 um pitch. VDD_NB and VSS alternate over each tile
column, and VDD_AON and VSS alternate over the spine. VSS is common to both
domains. Both rails run at 0.7 V nominal, so no level shifters are needed.

Views
-----

``make tile-views-final`` writes the tile's hand-off views from its routed
database into ``build/anc_tile/views/final/``: the LEF abstract, Liberty
for SS, TT and FF (one corner per session), the netlist and the SPEF. The
tile's GDS is ``build/anc_tile/6_final.gds``. ``make top-views-final``
writes the same set for the top into ``build/picrite_anc/views/final/``,
and the top's GDS is ``build/picrite_anc/6_final.gds``. The constraints are
``constraints/picrite_anc_{func,shift,tiles_off}.sdc``.

The power intent is ``constraints/picrite_anc.upf`` (UPF 2.1). It loads
``constraints/picrite_anc_domains.upf`` with the domains, the isolation
strategy and the no-shift rule, and adds the supplies and power states.
OpenROAD's UPF reader takes only the domains file, since it has no supply
commands, and ``make check-upf`` holds that file against the top database
(domain members, rails of every power pin, every clamp on VDD_AON with its
enable from ``clamp_pass``).

.. list-table:: Views and how each was checked
   :header-rows: 1

   * - View
     - Checked by
     - Result
   * - Tile LEF
     - the top's sign-off, check ``macros`` (LEF, Liberty and model held
       against the LEF the layout was made with)
     - 0 differences
   * - Tile Liberty, SS, TT, FF
     - the top's sign-off timing, which reads it, and ``make
       model-vs-flat`` at SS and FF
     - see Tile model against flat timing. TT is not compared.
   * - Tile netlist and SPEF
     - ``make check-flat-timing``, ``make check-idle-power``
     - flat timing fails hold at FF (see below), idle power passes
   * - Tile gate-level netlist
     - the tile's sign-off, checks ``equiv``, ``rtl`` (both with
       ``scan_en`` at 0) and ``gatesim``, on its own export of the tile's
       ``6_final.odb``
     - pass
   * - Tile GDS
     - the tile's sign-off, checks ``drc`` and ``lvs``
     - pass, DRC on 36 of the tile's 50 windows
   * - Top LEF and Liberty
     - no run
     - not checked
   * - Top netlist and SPEF
     - ``make check-flat-timing``, ``make model-vs-flat``, and the SPEF by
       ``make check-idle-power``
     - flat timing fails hold at FF, idle power passes
   * - Top gate-level netlist
     - the top's sign-off, checks ``equiv``, ``rtl`` (both with ``scan_en``
       at 0) and ``gatesim``, on its own export of the top's
       ``6_final.odb``
     - pass
   * - Top GDS
     - the top's sign-off, checks ``drc`` and ``lvs``
     - pass, DRC on 115 of 574 windows, SRAM as its LEF pins
   * - SDC, three modes
     - the top's sign-off, checks ``sdc``, ``constrained``, ``exceptions``
       and ``slack``
     - pass
   * - UPF, domains file
     - ``make check-upf``
     - pass
   * - UPF, supplies and power states
     - no run
     - not checked

The results come from ``build/signoff_picrite_anc/report.json`` and
``build/signoff_anc_tile/report.json`` (both SIGNOFF PASS), and from the
own checks of ``make signoff`` on the final databases in ``build/checks``
(``flat/summary.txt``, ``idle_power/idle_power.log``, ``upf.log``). Flat
timing passes at SS and fails at FF, by -13.8 ps of hold on
``smp_in_data`` and -5.4 ps from tile 3's ``reg_rdata``, and stays on the
pending list.

Isolation, restore and MBIST on the final netlist
-------------------------------------------------

The top's sign-off simulates its own gate-level export of
``build/picrite_anc/6_final.odb`` (``build/signoff_picrite_anc/layout/final.v``)
under the project's testbench, with the tiles as their RTL and the SRAM as
the kit's model, from three random starts (Verilator seeds 1, 2 and 3) and
from all ones. Its ``bench`` check, by contrast, runs the RTL. The tile's
sign-off runs the same tests with the tile's netlist inside the top's RTL.
The own four-state checks run on the netlist that ``make`` writes from the
same database (``build/checks/netlist/picrite_anc.v``) with the tiles'
outputs unknown.

.. list-table:: Results on the final netlist
   :header-rows: 1

   * - Run
     - Result
     - Figures
   * - ``gatesim``, ``test=power_cycle``, four starts
     - BENCH PASS in all four
     - power-good seen at edge 2748, first corrected output after edge
       3443 (g+695), gap of 1799 cycles, residual 4065.6 before
       power-down, 5293.1 right after release and 4094.6 after the cycle
       (LSB squared per sample)
   * - ``gatesim``, ``test=mbist``, four starts
     - BENCH PASS in all four
     - MBIST done within 2600 and 2603 cycles (2,560 accesses), in OFF and
       in ON, with ``MBIST_FAIL`` clear
   * - ``make check-iso-x``, input stream seed 7
     - PASS
     - 397 groups compared, 0 mismatches, 0 cycles with an unknown
       always-on flop, 0 cycles with ``pwr_nb_on`` not low
   * - ``make check-xreset``
     - PASS
     - 0 cycles with an unknown control output, 0 unknown always-on flops
       at the end
   * - ``make check-isolation``, on the database
     - PASS
     - 800 of 800 tile outputs clamped, from ``iso_en`` over 31 enable nets

The results come from the logs
``build/signoff_picrite_anc/gatesim/final/run.test=<test>.<start>.log`` and
the ``gatesim`` items of ``report.json``, and from ``build/checks``
(``iso_x/sim.log``, ``xreset/sim.log``, ``isolation.log``) of ``make
signoff``. The three own checks were repeated into
``build/integration/checks`` with the same results. These commands repeat
the runs.

.. code-block:: sh

   signoff run signoff/picrite_anc.toml --only gatesim --out build/gatesim_top
   sh build/signoff_picrite_anc/gatesim/final/run.test=power_cycle.seed1.log.cmd
   make check-isolation check-xreset check-iso-x XCHECK_DESIGN=netlist \
     CHECK_TOP_DB=build/picrite_anc/6_final.odb CHECK_TILE_DB=build/anc_tile/6_final.odb

Each ``.cmd`` file beside a log repeats that one run on the already built
bench.

Tile model against flat timing
------------------------------

The top is signed off with each tile as its Liberty model, while the flat
timing check times the tile netlists in place. To see how far the model
holds at its own pins, ``scripts/model_vs_flat.tcl`` times the top in mode
func once with the model and once flat, one view and corner a session,
and reports the worst setup and hold slack of the paths through each group
of tile pins, over all eight tiles. An input pin of the model ends its
path, so inputs are matched with ``-to`` there and with ``-through`` flat.
It also lists every pin over its max_transition. The script fails with a
FAIL line on a missing input, a link or parasitics fault, or a port group
with no paths. ``make checks-bad-model-vs-flat`` shows it failing on a
missing tile Liberty file and on a false path that takes every ``est`` pin
out of timing.

.. list-table:: Worst slack through the tile pins, mode func (ps)
   :header-rows: 1

   * - Corner
     - Tile pins
     - Setup, model
     - Setup, flat
     - Hold, model
     - Hold, flat
   * - SS
     - ``err_sign``, ``err_valid``, ``hold`` (in)
     - 369.8
     - 279.8
     - 140.8
     - 142.1
   * - SS
     - ``reg_*``, ``rst_n`` (in)
     - 356.7
     - 263.5
     - 132.9
     - 136.6
   * - SS
     - ``est`` (out)
     - 70.5
     - 72.3
     - 84.0
     - 49.2
   * - SS
     - ``reg_rdata`` (out)
     - 356.1
     - 352.2
     - 80.5
     - 45.6
   * - FF
     - ``err_sign``, ``err_valid``, ``hold`` (in)
     - 601.6
     - 547.7
     - 52.0
     - 56.4
   * - FF
     - ``reg_*``, ``rst_n`` (in)
     - 586.3
     - 515.4
     - 55.9
     - 56.1
   * - FF
     - ``est`` (out)
     - 461.9
     - 463.5
     - 11.1
     - -4.9
   * - FF
     - ``reg_rdata`` (out)
     - 593.6
     - 591.2
     - 10.8
     - -5.4

The table was made by
``make model-vs-flat MODEL_VS_FLAT=build/integration/model_vs_flat``, with
the scripts of commit ``65ca8f0`` and ``scripts/model_vs_flat.tcl``, on
``build/picrite_anc/views/final`` and ``build/anc_tile/views/final``. The
table is ``table.txt`` in that folder, each session's worst paths are in
``<view>_<corner>.rpt``, and its slew violators in
``<view>_<corner>.slew.rpt``. The tile's Liberty files are the ones that
the top's sign-off read (SHA-256 ``74fbe1cb`` at SS, ``ec37ba2a`` at FF). A
flat session takes about three and a half minutes on one thread and a
model session under half a minute.

The model agrees with the flat timing within 4 ps on output setup and
within 5 ps on input hold. It reads the output hold 35 ps too high at SS
and 16 ps too high at FF, where the flat paths from ``est`` and
``reg_rdata`` into the spine miss hold by 4.9 and 5.4 ps. On
``reg_rdata[10]`` of tile 3 at FF the flat launch reaches the tile pin
16.5 ps earlier than the model's clock-to-output arc puts it. Hold margin
on the tile outputs can therefore not be taken from the model, and this is
the tile-to-spine miss of the flat timing check.

The model also reads the input setup 54 to 93 ps too high. Its setup and
hold constraints are single values, characterized with an ideal input
transition, while the broadcast nets of the top reach the tile pins slowly
(515 ps at ``reg_wdata[27]`` of tile 0 at SS) and slow down the first buffer
inside the tile. Setup still has more than 263 ps of slack either way.

The same slow nets break the kit's transition limit of 320 ps, which only
the flat sessions can see, since the model's input pins carry no
max_transition. Flat, 75 input pins of the first cells behind 30 tile
inputs, most of them ``reg_wdata``, are over the limit at SS (worst 515.3 ps
at ``g_tile[0].u_tile/hold1473/A``) and 46 at FF (worst 464.7 ps). They lie
in the tiles of rows 0 and 3, with a few in rows 1 and 2. The model
sessions find no pin over its limit, and neither did the top's sign-off.

What was not checked
--------------------

* The SRAM has a typical Liberty model only (0.7 V, 25 C), which every
  corner uses with a 10% derate, so every path that touches the SRAM is an
  estimate. Its inputs hold by +7.3 ps at FF after the ECO stage
  (``build/picrite_anc/reports/5_3_eco_after.rpt``). Its power is the
  Liberty's 2.82 mW, to which the top's sign-off adds 3 mW (5.82 mW in its
  power and IR runs) where the specification gives 3 mW in all. The SRAM's
  power, the block power and the IR drop near it are estimates. The kit has
  no layout for it, so DRC and LVS see its LEF pins only.
* The DRC deck ran on 115 of the top's 574 windows of 10 um, 74 of them over
  the spine, and on 36 of the tile's 50 windows. The other 459 and 14
  windows were not checked, and ``signoff run ... --seed N`` draws others.
  Markers of the rules that stock blocks break too are not judged (127,459
  in 20 rules at the top, 9,299 in 13 at the tile). These figures are in
  the notes of check ``drc`` in both runs' ``report.json``, and the window
  clips in ``build/signoff_picrite_anc/drc``.
* LVS traces the GDS's metal and vias to the cells' pins and extracts no
  device, since the kit has no LVS deck. At the top the tiles are traced to
  their pins only.
* The supply half of the UPF (supplies and power states) is read by no
  tool in these runs. ``make check-upf`` reads the domains file only.
* The top's LEF and Liberty views were not read by any check, and the
  tile's TT Liberty was not compared with flat timing. The model against
  flat comparison covers mode func only.
* Flat timing fails at FF and is on the pending list.
* The transition limit at the first cells inside the tiles is broken by the
  top's register bus nets (see Tile model against flat timing), and no
  hierarchical check looks there.
* The isolation check lists 24 always-on buffers between a tile output and
  its clamp (``buffer on the tile side`` in ``build/checks/isolation.log``).
  Their inputs float while VDD_NB is off, and the current that this draws
  was not estimated.
* Block power leaves out glitch power, since its activity comes from a run
  without cell delays.
* The ``power_cycle`` and ``mbist`` runs never had both levels' netlists
  together. The top's gate-level runs use the tile RTL and the tile's use
  the top RTL. Only the idle power check simulates both netlists, in its
  workload and idle runs.
* The bad-input runs of the own checks (``make checks-bad``) were last made
  on earlier databases, not on the final ones.

Runs behind this note
---------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Output
   * - Top sign-off, SIGNOFF PASS, layout of the flow of commit ``9799a7f``
     - ``signoff run signoff/picrite_anc.toml --out build/signoff_picrite_anc``
     - ``build/signoff_picrite_anc``
   * - Tile sign-off, SIGNOFF PASS
     - ``signoff run signoff/anc_tile.toml --out build/signoff_anc_tile``
     - ``build/signoff_anc_tile``
   * - Own checks on the final databases
     - ``make -k checks CHECK_TILE_DB=build/anc_tile/6_final.odb
       CHECK_TOP_DB=build/picrite_anc/6_final.odb XCHECK_DESIGN=netlist``
     - ``build/checks``
   * - Isolation, four-state reset and isolated top, repeated
     - ``make check-isolation check-xreset check-iso-x`` with the settings
       above and ``CHECKS=build/integration/checks``
     - ``build/integration/checks``
   * - Tile model against flat timing
     - ``make model-vs-flat MODEL_VS_FLAT=build/integration/model_vs_flat``
     - ``build/integration/model_vs_flat``
   * - The same, on broken inputs
     - ``make checks-bad-model-vs-flat MODEL_VS_FLAT=build/integration/model_vs_flat``
     - ``build/integration/model_vs_flat/bad``
