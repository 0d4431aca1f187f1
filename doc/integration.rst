Picrite-ANC integration notes
=============================

Picrite-ANC is delivered as one hard macro, ``picrite_anc``, with eight
copies of the hardened tile ``anc_tile`` inside it. The chip sees only the
top's ports, and must provide the clocks, resets, regulator handshake and
supplies around it.

Unless a table says otherwise, the figures come from the sign-off runs of
commit ``30690c3`` and from the final layouts that they judged,
``build/anc_tile/6_final.odb`` (SHA-256 ``e296e153``) and
``build/picrite_anc/6_final.odb`` (SHA-256 ``eeb17926``), with the views
written from them. Both layouts were built stage by stage with the flow of
that commit, not by one ``make signoff`` from an empty ``build/``. Each
table names the run that made it, and every run is listed with its command
at the end, so that any figure can be refreshed from a new run.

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
nearest the mean at that corner (see Port budgets). Register names are
given without their synthesis suffix (``$_SDFFE_PN0P_`` and the like).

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
     - 436.9
     - 476.1
     - 492.1
     - ``acknowledge_data[2]``
   * - ``clk_smp``
     - TT
     - 1279
     - 332.7
     - 362.2
     - 374.7
     - ``sram_rdata[63]``
   * - ``clk_smp``
     - FF
     - 1279
     - 274.7
     - 298.5
     - 309.1
     - ``sram_rdata[16]``
   * - ``hclk``
     - SS
     - 89
     - 71.2
     - 72.2
     - 73.2
     - ``ahb_hrdata[27]``
   * - ``hclk``
     - TT
     - 89
     - 51.1
     - 52.0
     - 53.0
     - ``u_irq_sync.stage``
   * - ``hclk``
     - FF
     - 89
     - 40.0
     - 41.0
     - 42.1
     - ``u_irq_sync.stage``

These arrivals come from the top's sign-off run
``build/signoff_picrite_anc``, from the ``sink`` and ``reference`` lines of
``timing/func/<corner>/sta.tsv`` and the figures
``clock_arrival_<clock>_func_<corner>_ns`` of its ``report.json``. The
modes shift and tiles_off give the same arrivals.

The 99 ``clk_smp`` registers on port paths lie within 16.0 ps of the mean
at SS (the farthest is ``u_err_stage.smp_in_q[47]`` at 492.1 ps), 12.5 ps
at TT and 10.6 ps at FF, and the 80 ``hclk`` port registers within 1.1 ps.
Sign-off allows 50 ps and 125 ps (the ``port_skew`` items of its check
``clocks``).

Inside the block, each tile's clock comes from its own clock gate
``g_tile[i].u_icg`` in the spine. The flow places the gate beside the
tile's ``clk_smp`` pin and sizes it until the slew at the pin is at most
45 ps at SS, which is the clock that the tile was closed with (the
Picrite-ANC plan, section "Clock tree"). Every gate ended up as an
``ICGx3_ASAP7_75t_R``. Where a tile's registers came out early after the
tree, the gate's clock input is delayed by ``BUFx2_ASAP7_75t_R`` cells. The
ECO stage's clock report on the routed, extracted layout (``make top-eco``,
``build/picrite_anc/reports/5_3_eco_arrival.rpt``) gives the following at
each tile's clock pin.

.. list-table:: Tile clock pins on the routed top, mode func (ps)
   :header-rows: 1

   * - Tile
     - Delay buffers
     - Slew, SS
     - Slew, FF
     - Arrival, SS
     - Arrival, FF
   * - 0
     - 0
     - 39.7
     - 20.2
     - 236.9
     - 157.6
   * - 1
     - 0
     - 38.9
     - 19.8
     - 234.8
     - 155.8
   * - 2
     - 3
     - 38.1
     - 19.0
     - 253.0
     - 148.7
   * - 3
     - 2
     - 37.1
     - 18.6
     - 254.3
     - 154.0
   * - 4
     - 3
     - 38.2
     - 19.1
     - 256.2
     - 150.9
   * - 5
     - 2
     - 37.1
     - 18.6
     - 256.1
     - 154.9
   * - 6
     - 0
     - 39.8
     - 20.1
     - 235.4
     - 155.2
   * - 7
     - 1
     - 37.1
     - 18.6
     - 266.3
     - 170.5

Every slew is within the 45 ps budget. The report's register arrivals at
SS and FF equal those of the top's sign-off above. The gate cells and the
delay buffers were read with OpenDB from ``build/picrite_anc/6_final.odb``.

The report also adds the insertion delay of the tile's timing model
(228.1 ps at SS and 129.9 ps at FF) to each pin arrival and compares the
sum with the mean of the top's registers. By that measure the tiles'
registers lie between 13.2 ps ahead (tile 1) and 18.3 ps behind (tile 7) at
SS, and between 19.9 ps ahead and 1.9 ps behind at FF. Flat timing, which
times the tile netlists in place, puts them earlier. Its clock reports
(``build/checks/flat/flat_func_<corner>.clocks.rpt``) give the mean of the
tiles' 8,608 registers as 455.5 ps at SS against 476.2 ps for the top's
registers, and 272.6 against 298.5 ps at FF, so the tiles run 20.7 and
25.9 ps ahead. We have not traced this difference. It is close to the
delay of the ICGx2 that the tile's own SDC puts in front of its clock port
(22.4 ps at SS and 10.9 ps at FF in the setup reports of the tile's
sign-off run), which suggests that the model's insertion delay still
counts that driver. Flat timing passes with the tiles where they are (see
Views).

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
example, the reference register of ``clk_smp`` sees the edge 476.1 ps after
the pin. ``smp_in_data`` must then be stable at its port 926.1 ps after the
edge at the ``clk_smp`` pin (450 ps max), and must not change before
476.1 ps (0 ps min). The chip can meet this by delivering ``clk_smp`` to the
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
``30690c3``, as the top's sign-off run read them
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
``build/picrite_anc/6_final.odb`` and ``build/anc_tile/6_final.odb``, and
are the same as on the layouts of commit ``65ca8f0``. ``flow/top/pins.py``
and ``flow/tile/pins.py`` place the pins at the floorplan stage, and later
stages keep them.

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
``scan_out[35:0]``. Chains 0 to 31 run through the tiles, with 269 flops
each, and chains 32 to 35 through the top, with 426, 426, 425 and 87 flops
(``make check-scan-shift`` on the final netlists, ``build/checks/scan/``).
MBIST is started and read over AHB.

Bumps and power grid
--------------------

The top's grid uses M8 and M9 and reaches the tiles' M6 power pins through
M7. Bumps are on a 50 um pitch. VDD_NB and VSS alternate over each tile
column, and VDD_AON and VSS alternate over the spine. VSS is common to both
domains. Both rails run at 0.7 V nominal, so no level shifters are needed.

The static IR drop is judged at each level by its own sign-off run, at
the workload's power at TT (87.6 mW for the block, with each tile at the
9.55 mW of its own run) and with ideal supplies at the feed points. The
top is fed at its bump footprints (96 points on VDD_NB, 48 on VDD_AON and
144 on VSS) and the tile over its 17 M6 pin shapes of each rail. The
tile's VDD is the top's VDD_NB and VSS is shared, so a tile cell sees the
drops of both levels added. The specification's 3% holds at 1.25 times the
workload power, and since the drop is linear in current we scale the sum
by 1.25 (the Picrite-ANC plan, section "Budgets").

.. list-table:: Static IR drop at the workload power, % of 0.7 V
   :header-rows: 1

   * - Rail
     - Tile, limit 0.5%
     - Top, limit 1.9%
     - Sum times 1.25, limit 3%
   * - VDD_NB (the tile's VDD)
     - 0.268 (1.88 mV)
     - 0.680 (4.76 mV)
     - 1.18
   * - VDD_AON
     - no tile share
     - 1.487 (10.41 mV)
     - 1.86
   * - VSS
     - 0.313 (2.19 mV)
     - 0.755 (5.28 mV)
     - 1.33

The drops are the ``ir`` items of ``build/signoff_anc_tile/report.json``
and ``build/signoff_picrite_anc/report.json``, with the solver's output in
``ir/<net>.log`` of each run. Adding the two worst points is pessimistic,
because they need not lie on the same cell. The largest figure is VDD_AON at
the top, whose worst point is the ``hclk`` tree buffer
``clkbuf_3_0_0_hclk`` near the west edge (10.9, 201.2 um). The top's worst
VSS point is the SRAM, whose power is an estimate (see What was not
checked).

``make ir-maps`` draws a map of each rail from both sign-off runs
(``scripts/ir_map.py``) into ``IR_MAP_OUT``, which is ``runs/`` by default
and ``build/ir_maps`` under ``make signoff``. The top's maps are
``picrite_anc_ir_<net>.png`` with the bump feed points marked, and the
tile's are ``anc_tile_ir_VDD.png`` and ``anc_tile_ir_VSS.png``. The maps
in ``runs/`` were drawn by the clean ``make signoff`` of commit
``30690c3``.

Views
-----

``make tile-views-final`` writes the tile's hand-off views from its routed
database into ``build/anc_tile/views/final/``: the LEF abstract, Liberty
for SS, TT and FF (one corner per session), the netlist and the SPEF. The
tile's GDS is ``build/anc_tile/6_final.gds``. ``make top-views-final``
writes the same set for the top into ``build/picrite_anc/views/final/``,
and the top's GDS is ``build/picrite_anc/6_final.gds``. The constraints are
``constraints/picrite_anc_{func,shift,tiles_off}.sdc``.

``make handoff`` (``flow/handoff.mk``, ``scripts/handoff_manifest.py``)
gathers these views of both levels into ``build/handoff/``, one folder per
level, with the SDC and UPF files under their own paths in
``constraints/``, so that the files they source or load resolve from the
hand-off folder as they do from the checkout. The SDC files also source
the sign-off's ``/opt/signoff/sdc.tcl``, which is not handed off. The
manifest, ``build/handoff/manifest.json``, gives the commit and any file
modified in the checkout, the SHA-256 of the extraction rules and of
``sdc.tcl``, and for every file its size, SHA-256, the make target and
command that built it, and the database it came from. ``make handoff``
fails on a missing or empty view, on a constraint file that sources or
loads a file left out, and on extraction rules with other than one corner.

Each level is extracted once. The kit's rules
(``$FLOW_HOME/platforms/asap7/rcx_patterns.rules``) hold one extraction
corner, so the same SPEF is read at SS, TT and FF, and the wires do not
vary between corners (23.39 pF of wire capacitance at every corner of the
top's sign-off).

``make views-commit`` copies the LEF and the three Liberty files of each
level into ``views/anc_tile/`` and ``views/picrite_anc/`` in the
repository, after checking that each starts with its generator line.
Sign-off's ``rebuilt`` check holds a committed view against the one just
built (equal, and Liberty figures within 1%) for every view that the
level's configuration lists under ``[[rebuilt]]``. The committed views are
those of the clean run of commit ``30690c3``, and both configurations list
them. The release runs (README, section Release) judged them.

The power intent is ``constraints/picrite_anc.upf`` (UPF 2.1). It loads
``constraints/picrite_anc_domains.upf`` with the domains, the isolation
strategy and the no-shift rule, and adds the supplies and power states.
OpenROAD's UPF reader takes only the domains file, since it has no supply
commands, and ``make check-upf`` holds that file against the top database
(domain members, rails of every power pin, every clamp on VDD_AON with its
enable from ``clamp_pass``). ``make check-upf-supply``
(``scripts/check_upf_supply.py``) reads the whole file, supplies and power
states included, and holds it against the routed top. It matches every
supply net and port with a power or ground net and port of the database,
checks each domain's power and ground pins against its supply set, the
clamps against SS_AON, and the no-shift rule against the supply sets'
voltages (both 0.7 V).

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
     - pass
   * - Tile gate-level netlist
     - the tile's sign-off, checks ``equiv``, ``rtl`` (both with
       ``scan_en`` at 0) and ``gatesim``, on its own export of the tile's
       ``6_final.odb``
     - pass
   * - Tile GDS
     - the tile's sign-off, checks ``drc`` and ``lvs``
     - pass, DRC on 36 of the tile's 50 windows
   * - LEF and Liberty of both levels, committed under ``views/``
     - sign-off's ``rebuilt`` check in the release runs
     - see the README, section Release
   * - Top netlist and SPEF
     - ``make check-flat-timing``, ``make model-vs-flat``, and the SPEF by
       ``make check-idle-power``
     - pass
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
     - ``make check-upf-supply``
     - pass

The results come from ``build/signoff_picrite_anc/report.json`` and
``build/signoff_anc_tile/report.json`` (both SIGNOFF PASS), and from the
own checks on the final databases in ``build/checks`` (``flat/summary.txt``,
``idle_power/idle_power.log``, ``upf.log``, ``upf_supply.log``). Idle
standard-cell power is 11.664 mW against 88.480 mW at full load, which is
13.18% where the specification allows 15%.

Flat timing (``scripts/flat_timing.tcl``) times the netlists and SPEF of
both levels together, one mode and corner a session, and fails on a setup,
hold or slew miss. It passes in every mode and corner. The worst hold at
FF, +3.4 ps, is an SRAM address input, as in the top's sign-off.

.. list-table:: Flat timing of both levels, worst slack (ps)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
     - Hold inside the tiles
     - Hold, tile to spine
     - Hold, spine to tile
     - Slew violations
   * - func
     - SS
     - 24.0
     - 23.0
     - 30.6
     - 70.2
     - 173.4
     - 0
   * - shift
     - SS
     - 428.0
     - 23.0
     - 30.6
     - 70.2
     - 62.3
     - 0
   * - tiles_off
     - SS
     - 27.0
     - 23.0
     - 30.6
     - no paths
     - 173.4
     - 0
   * - func
     - FF
     - 312.4
     - 3.4
     - 12.8
     - 13.6
     - 87.2
     - 0
   * - shift
     - FF
     - 667.6
     - 3.4
     - 12.8
     - 13.6
     - 26.9
     - 0
   * - tiles_off
     - FF
     - 312.4
     - 3.4
     - 12.8
     - no paths
     - 87.2
     - 0

The figures are those of ``build/checks/flat/summary.txt``, with each
session's worst paths in ``flat_<mode>_<corner>.rpt`` beside it. At commit
``65ca8f0`` flat timing failed hold at FF by -13.8 ps on ``smp_in_data``
and by -5.4 ps from a tile to the spine (run record "Closure: tile clocks
in context and flat timing", section "Before and after").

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
     - power-good seen at edge 2748 from seed 1 and from all ones (2743
       and 2758 from seeds 2 and 3), first corrected output 695 edges
       later in all four (g+695). From seed 1: gap of 1799 cycles,
       residual 4065.6 before power-down, 5293.1 right after release and
       4094.6 after the cycle (LSB squared per sample)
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
     - 800 of 800 tile outputs clamped by 800 clamp cells, from ``iso_en``
       over 30 enable nets

The top's timing repair may resize a clamp, because the clamps lie on the
estimate paths into the pair adders. In this layout it upsized the clamps of
``est[48]`` in tiles 2 and 3 to ``AND2x4_ASAP7_75t_SL``. The other clamps
are 796 ``AND2x2_ASAP7_75t_R`` and 2 ``AND2x2_ASAP7_75t_SL``, as read with
OpenDB from the database. An AND2 of any drive clamps alike, so the UPF's
isolation strategy lists AND2x2, AND2x4 and AND2x6 in the R, L and SL
flavours, and ``make check-isolation`` accepts the same cells.

The results come from the logs
``build/signoff_picrite_anc/gatesim/final/run.test=<test>.<start>.log`` and
the ``gatesim`` items of ``report.json``, and from ``build/checks``
(``iso_x/sim.log``, ``xreset/sim.log``, ``isolation.log``) of the own
checks on the final databases. These commands repeat the runs.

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
     - 313.2
     - 267.9
     - 163.9
     - 173.4
   * - SS
     - ``reg_*``, ``rst_n`` (in)
     - 302.8
     - 262.4
     - 176.9
     - 181.8
   * - SS
     - ``est`` (out)
     - 111.0
     - 135.2
     - 107.7
     - 70.2
   * - SS
     - ``reg_rdata`` (out)
     - 413.2
     - 435.5
     - 139.2
     - 100.0
   * - FF
     - ``err_sign``, ``err_valid``, ``hold`` (in)
     - 603.7
     - 580.5
     - 85.2
     - 89.1
   * - FF
     - ``reg_*``, ``rst_n`` (in)
     - 580.2
     - 559.0
     - 86.8
     - 87.2
   * - FF
     - ``est`` (out)
     - 494.9
     - 506.4
     - 30.8
     - 13.6
   * - FF
     - ``reg_rdata`` (out)
     - 640.9
     - 650.4
     - 49.2
     - 31.8

The table was made by ``make model-vs-flat``, which the own checks on the
final databases run, on ``build/picrite_anc/views/final`` and
``build/anc_tile/views/final``. The table is
``build/model_vs_flat/table.txt``, each session's worst paths are in
``<view>_<corner>.rpt`` beside it, and its slew violators in
``<view>_<corner>.slew.rpt``. The tile's Liberty files are the ones that
the top's sign-off read (SHA-256 ``7acae7e1`` at SS, ``3fd17180`` at FF).
A flat session takes under three minutes on one thread and a model session
under half a minute.

The model reads hold on the tile outputs better than flat timing does, by
17 ps at FF and by 37 to 39 ps at SS. This is how ``write_timing_model``
works. It writes one clock-to-output arc for each output, taken from the
tile's latest clock branch, although the tile's clock tree spans a range
(in ``build/anc_tile/views/final/anc_tile_ff.lib`` the FF model has a
``min_clock_tree_path`` of 117.7 ps and a ``max_clock_tree_path`` of
142.1 ps). An output launched from an earlier branch leaves the tile
sooner than the model says. Hold margin on the tile outputs can therefore
not be taken from the model, and the flat check is what holds those
paths. Flat, they hold by +13.6 ps at FF on ``est`` and by +31.8 ps on
``reg_rdata``. The difference is not a second derate, because both levels'
views are written without on-chip variation of their own
(``unset_timing_derate`` in ``flow/tile/views.tcl`` and
``flow/top/views.tcl``).

The same arc puts the model's output setup 10 to 24 ps below flat, which
errs on the safe side. Input hold agrees within 10 ps, with the model
lower. The model reads input setup 21 to 45 ps higher than flat. Its setup
and hold constraints are single values, characterized with an ideal input
transition, while the top's broadcast nets reach the tile pins slowly and
slow down the first buffer inside the tile. Setup still has more than
262 ps of slack either way.

The tile's views put a max_transition of 250 ps on every data input. The
limit is below the kit's 320 ps because the first cells sit a few um
inside the pins. The top's repair therefore buffers its broadcast nets for
the tiles, and the top's sign-off checks those pins (worst 235.1 ps at
``g_tile[6].u_tile/scan_in[1]`` at SS, check ``electrical``). None of the
four sessions finds a pin over its max_transition, and flat timing counts
0 slew violations in every mode and corner. On the layouts of commit
``65ca8f0``, before the limit was added, 75 pins at SS and 46 at FF inside
the tiles were over the kit's limit flat, with the worst at 515 ps.

What was not checked
--------------------

* The SRAM has a typical Liberty model only (0.7 V, 25 C), which every
  corner uses with a 10% derate, so every path that touches the SRAM is an
  estimate. Its inputs hold by +3.4 ps at FF (``u_sram.u_ram/addr_in[2]``,
  the worst hold of the top's sign-off). Its power is the Liberty's
  2.82 mW, to which the top's sign-off adds 3 mW (5.82 mW in its power and
  IR runs) where the specification gives 3 mW in all. The SRAM's
  power, the block power and the IR drop near it are estimates. The kit has
  no layout for it, so DRC and LVS see its LEF pins only.
* The DRC deck ran on 115 of the top's 574 windows of 10 um, 76 of them over
  the spine, and on 36 of the tile's 50 windows. The other 459 and 14
  windows were not checked, and ``signoff run ... --seed N`` draws others.
  Markers of the rules that stock blocks break too are not judged (127,321
  in 21 rules at the top, 9,250 in 14 at the tile). These figures are in
  the notes of check ``drc`` in both runs' ``report.json``, and the window
  clips in ``build/signoff_picrite_anc/drc``.
* LVS traces the GDS's metal and vias to the cells' pins and extracts no
  device, since the kit has no LVS deck. At the top the tiles are traced to
  their pins only.
* The tile's model reads hold on the tile outputs higher than flat timing
  does (see Tile model against flat timing), so the top's sign-off does not
  bound those paths, and only flat timing does.
* Flat timing puts the tiles' registers earlier than the model's insertion
  delay, by which the flow balances them (see Clocks). The cause was not
  traced.
* The top's own LEF and Liberty are checked only against fresh copies of
  themselves (``rebuilt``), not against a level above. The tile's TT
  Liberty was not compared with flat timing, and the model against flat
  comparison covers mode func only.
* The isolation check lists 11 always-on buffers between a tile output and
  its clamp (``buffer on the tile side`` in ``build/checks/isolation.log``).
  Their inputs float while VDD_NB is off, and the current that this draws
  was not estimated.
* Block power leaves out glitch power, since its activity comes from a run
  without cell delays.
* The ``power_cycle`` and ``mbist`` runs never had both levels' netlists
  together. The top's gate-level runs use the tile RTL and the tile's use
  the top RTL. Only the idle power check simulates both netlists, in its
  workload and idle runs.
* The bad-input runs of the own checks (``make checks-bad``) were made on
  the final databases of the clean run after it ended, not inside
  ``make signoff``.

Runs behind this note
---------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Output
   * - Top sign-off, SIGNOFF PASS, layout of the flow of commit ``30690c3``
     - ``signoff run signoff/picrite_anc.toml --out build/signoff_picrite_anc``
     - ``build/signoff_picrite_anc``
   * - Tile sign-off, SIGNOFF PASS, layout of the flow of commit ``30690c3``
     - ``signoff run signoff/anc_tile.toml --out build/signoff_anc_tile``
     - ``build/signoff_anc_tile``
   * - The top's ECO stage and its clock report on the extracted layout
     - ``make top-eco``
     - ``build/picrite_anc/reports/5_3_eco_arrival.rpt``
   * - Own checks on the final databases, with flat timing, the UPF supply
       check and the model against flat timing
     - ``make -k checks CHECK_TILE_DB=build/anc_tile/6_final.odb
       CHECK_TOP_DB=build/picrite_anc/6_final.odb XCHECK_DESIGN=netlist``
     - ``build/checks``, ``build/model_vs_flat``
   * - Pins, clamp cells, tile clock gates and their delay buffers
     - OpenDB (``openroad -python``) on both ``6_final.odb``
     - printed only
