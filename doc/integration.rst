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

The top's Liberty models (``views/picrite_anc/picrite_anc_<corner>.lib``)
carry the block's own latency as ``min_clock_tree_path`` and
``max_clock_tree_path`` on each clock pin. A chip tree that balances the
block against its other sinks can take the insertion delay from them.
They are the earliest and latest clock arrival over every register that
the clock reaches, the SRAM and the tiles' registers included, timed like
every other arc of the model without on-chip variation and without a
driver on the clock pin. The chip adds its own derates, which is why the
sign-off arrivals above, with the 5% derates and a BUFx2 driver, are
later. The table gives the figures of release 1.0.2 (rise, then fall) and
the flat arrivals that ``make check-clock-tree-paths`` holds them against,
which it requires within 5 ps. Both come from the clean run of commit
``2d4be7e``.

.. list-table:: Clock-tree paths of the top model, release 1.0.2 (ps)
   :header-rows: 1

   * - Clock
     - Corner
     - ``min_clock_tree_path``
     - ``max_clock_tree_path``
     - Flat, earliest
     - Flat, latest
   * - ``clk_smp``
     - SS
     - 386.2, 419.2
     - 460.2, 492.5
     - 386.2, 416.9
     - 460.2, 492.5
   * - ``clk_smp``
     - TT
     - 296.2, 307.0
     - 350.8, 367.3
     - not timed
     - not timed
   * - ``clk_smp``
     - FF
     - 239.5, 243.0
     - 291.1, 303.0
     - 237.9, 241.2
     - 291.1, 303.2
   * - ``hclk``
     - SS
     - 47.0, 48.7
     - 54.5, 55.8
     - 47.0, 48.7
     - 54.5, 55.8
   * - ``hclk``
     - TT
     - 35.9, 36.5
     - 41.7, 42.4
     - not timed
     - not timed
   * - ``hclk``
     - FF
     - 29.7, 29.9
     - 34.8, 35.4
     - 29.7, 29.9
     - 34.8, 35.4

Releases 1.0 and 1.0.1 carried other figures. The view writer left out a
tile's own tree wherever a tile was the earliest or latest sink, which gave
128.9 to 157.1 ps for ``clk_smp`` at FF, and at TT a minimum above the
maximum (``runs/clock_tree_paths.rst``). Take the figures of 1.0.2, which
describe the same layout.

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
   * - ``hresetn``, ``ahb_hsel``, ``ahb_haddr[11:0]``,
       ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``,
       ``ahb_hwdata[31:0]``, ``ahb_hready``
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

The budgets are those of ``constraints/picrite_anc.sdc`` at commit
``ac1ed62``, as the top's sign-off run read them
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

``hresetn`` must be released on an ``hclk`` edge, as AHB-Lite requires of
the reset controller, because it resets the ``hclk`` side with no
synchronizer of its own. The slave drives ``ahb_hreadyout`` high throughout
its reset and takes a transfer in the first cycle after the release.
``rst_smp_n`` may be released at any time. It passes a synchronizer, and
the ``hclk`` side answers ERROR to ``clk_smp`` registers until the release
has reached it.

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
       The top's ``hold`` output rises after the edge that follows the one
       at which ``STATE`` turns SAVE.
     - 8
   * - The 16 notch records are saved to the SRAM, one 40-cycle slot each.
     - 640
   * - On one edge ``CTX_VALID`` and ``SEQ_DONE`` are set, ``iso_en`` and
       tile ``rst_n`` are asserted, the tile clocks stop, ``pwr_nb_on``
       falls and ``STATE`` turns OFF.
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
       one 40-cycle slot each. Otherwise the restore slots are skipped and
       the notches stay as reset left them.
     - 
   * - Hold and ``iso_en`` fall 17 cycles after the last slot, the clamps
       open, and ``STATE`` turns ON with ``SEQ_DONE`` set. Without a valid
       context this happens after edge g+51.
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
For release 1.0.2 the clean run of commit ``2d4be7e`` wrote the top's
three Liberty files again. They differ from 1.0.1's only in the
clock-tree paths of their clock pins (see Clocks), and the top's view
stage keeps the writer's own file in ``views/final/writer/``.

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
   * - Clock-tree paths of both levels' Liberty models, SS and FF
     - ``make check-clock-tree-paths``, against flat register arrivals
     - within 5 ps (the tile's exact, the top's within 2.3 ps)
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

Top repairs after releases 1.0.2 and 1.1.1
------------------------------------------

The top's RTL was repaired for five faults after releases 1.0.2 and 1.1.1
(design review, items T1 to T5), and both tops were laid out again with the
same flow. The tiles did not change, and their views are byte for byte
those of the releases. For the chip the following changes.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Change from releases 1.0.2 and 1.1.1
   * - ``hresetn``
     - Must be released on an ``hclk`` edge, as AHB-Lite requires, and is
       timed as an AHB input with 1,100 ps (Port budgets). It no longer
       passes a synchronizer inside the block.
   * - ``ahb_hreadyout``
     - High throughout the ``hclk`` reset. The slave takes a transfer in
       the first cycle after the release.
   * - Crossing
     - A read cut by ``rst_smp_n`` after its answer has crossed ends with
       that answer, and a reset never hands either side data that were not
       sent (the interface's access outcomes).
   * - ``STATUS``
     - ``SEQ_DONE``, ``CTX_VALID`` and ``MBIST_DONE`` change on the edge
       at which ``STATE`` or ``MBIST_BUSY`` changes, not one edge later.
   * - ``CTRL.LO_DELAY``
     - A write while the tiles are out of reset reaches every tile, also
       during a power-up.
   * - Pins, outline, LEF
     - Unchanged. The tops' LEF files are byte for byte those of the
       releases.
   * - GDS, netlist, SPEF, Liberty
     - New, from the new layouts. The tables of these notes other than
       this one give the figures of the releases' clean runs, and the
       figures of the new layouts are in the README and the run record
       ``runs/top_repairs.rst``.

Release 1.2: output clip counter
--------------------------------

Release 1.2 is planned as the top with the output clip counter added as a
functional ECO on its routed layout (Picrite-ANC plan, section "Functional
ECO 1: output clip counter"). For the chip, two registers change and the
views are new. Nothing changes at the ports, the pins, the outline, the
clocks or the modes, and the tile is release 1.0.2's.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Change from release 1.0.2
   * - ``ID``
     - Reads ``0x414E_4311``. Bits [7:4] hold the revision, 1 from this
       release, so firmware can tell that ``CLIP_COUNT`` is there.
   * - ``CLIP_COUNT`` at 0x014
     - New, read-only and cleared by a read (Picrite-ANC interface,
       section "Output clip count"). Release 1.0.2 answers 0x014 with
       ERROR.
   * - GDS, netlist, SPEF
     - New, from the ECO's layout.
   * - LEF
     - Same pins, outline and supply straps. The obstructions follow the
       ECO's wires.
   * - Liberty at SS, TT and FF
     - New, written by the same view stage as 1.0.2's, with the
       clock-tree paths of the ECO's registers.

Firmware should read ``CLIP_COUNT`` and never write it. Note that a read
that ``hresetn`` cuts after the request has crossed into the ``clk_smp``
domain still clears the count, and its value is lost, so an AHB reset
during a read can hide up to one read's worth of clips. A read cut before
it reached the ``clk_smp`` domain clears nothing.

The ECO's layout has not closed, so release 1.2 has no views and no
figures here, and its work is deferred. Its patch applies to the repaired
RTL, and the registers above are those of the patched RTL, which the bench
tests (Picrite-ANC interface, section "Output clip count").

Sixteen-carrier derivative
--------------------------

The sixteen-carrier derivative is a second hard macro, ``picrite_anc16``,
built from the same checkout as release 1.0. It holds eight copies of the
two-notch tile ``anc_tile2`` in 1.0's arrangement, two columns of four
tiles beside a central spine with the top's logic and the one 256x64 SRAM.
Its ports, clocks, modes, port budgets, resets and power sequence are those
of release 1.0 (``constraints/picrite_anc16.sdc`` sources
``constraints/picrite_anc.sdc``), so the sections above apply to it except
where this section says otherwise. Software sees two notches in each tile,
sixteen in all, and ``ID`` reads ``0x414E_4302`` (the Picrite-ANC
interface, sections "Top registers" and "Tile registers"). The reasons for
each change are given in the Picrite-ANC plan, section "Sixteen-carrier
derivative".

The derivative is release 1.1. Its figures come from the clean run of
commit ``0e58d16``, one ``make PRODUCT=picrite_anc16 signoff`` in a fresh
clone from an empty ``build/`` and an empty ``HOME``. Make exited 0, both
levels gave SIGNOFF PASS with the outline goals met and the committed
views (``views/anc_tile2/``, ``views/picrite_anc16/``) rebuilt and
checked, all 20 own checks passed, and 25 files were handed off. The
run's files are under ``build/sixteen``. The tile is unchanged, and its
views are byte for byte those of the clean run of commit ``80cd9b1``. The top keeps that run's floorplan and was rebuilt from its
clock tree onward, so the outline and pins read the same in both runs,
while timing, clock latency, power and IR drop are new. Each table names
its run.

Outline and placement
~~~~~~~~~~~~~~~~~~~~~

The die is 166.32 x 542.7 um (90,261.9 um2), with its origin at the lower
left corner, against 131.76 x 404.46 um for release 1.0. The tile is
63.504 x 126.9 um (8,058.7 um2), against 46.224 x 92.34 um. The spine
(34.992 um), the three channels between the rows (10.188 um each) and the
margins at the die edge are those of 1.0, so the die grew by twice the
tile's extra width (17.28 um) and four times its extra height (34.56 um).
The specification's limits hold the outline as goals, a tile of at most
8,060 um2 and a die of at most 90,270 um2, which the ``goals`` check of
each sign-off run meets.

The right column is mirrored (MY), so that every tile's pin edge faces the
spine. The left column spans x = 2.16 to 65.664 um and the right column
x = 100.656 to 164.16 um.

.. list-table:: Tile rows of ``picrite_anc16`` (um)
   :header-rows: 1

   * - Row
     - Left tile (R0)
     - Right tile (MY)
     - Bottom edge
     - Top edge
   * - 0
     - ``g_tile[0].u_tile``
     - ``g_tile[1].u_tile``
     - 413.568
     - 540.468
   * - 1
     - ``g_tile[2].u_tile``
     - ``g_tile[3].u_tile``
     - 276.48
     - 403.38
   * - 2
     - ``g_tile[4].u_tile``
     - ``g_tile[5].u_tile``
     - 139.392
     - 266.292
   * - 3
     - ``g_tile[6].u_tile``
     - ``g_tile[7].u_tile``
     - 2.304
     - 129.204

The SRAM (``u_sram.u_ram``, ``fakeram_256x64``, 16.72 x 42 um, mirrored)
stands in the spine at x = 69.174 to 85.894 um and y = 250.56 to
292.56 um. As in 1.0 it is 3.51 um from the left column and reaches across
the middle channel at mid-height. These positions were read with OpenDB
from ``build/sixteen/picrite_anc16/6_final.odb`` of the clean run of commit
``0e58d16``, and are those of the clean run of commit ``80cd9b1``.

Pin positions
~~~~~~~~~~~~~

``picrite_anc16`` has release 1.0's 265 signal pins on the same edges and
layers, in the same order, and each is the same 0.4 um stub (0.024 um wide
on M4 and M5, 0.032 um on M6 and M7). Only the positions differ. The north
and south groups moved east by 17.28 um, half the extra die width, so that
they stay centred on the spine. Each west group kept its place within its
channel and moved north with the channel by 34.56 um a row. Positions are
pin centres along the edge, in um from the origin, and the last column
gives the move against the table in Pins.

.. list-table:: ``picrite_anc16`` signal pins, in order along each edge
   :header-rows: 1

   * - Edge
     - Pins
     - Layers
     - From
     - To
     - Moved by
   * - north
     - ``smp_in_data[0]`` to ``[23]``
     - M5 and M7 alternating, bit 0 on M5
     - 66.972
     - 81.872
     - 17.28 east
   * - north
     - ``smp_in_valid``, ``clk_smp``, ``rst_smp_n``
     - M5, M7, M5
     - 82.524
     - 83.820
     - 17.28 east
   * - north
     - ``smp_in_data[24]`` to ``[47]``
     - M7 and M5 alternating, bit 24 on M7
     - 84.432
     - 99.324
     - 17.28 east
   * - south
     - ``smp_out_data[0]`` to ``[23]``
     - M5 and M7 alternating, bit 0 on M5
     - 67.020
     - 82.512
     - 17.28 east
   * - south
     - ``smp_out_valid``
     - M5
     - 83.148
     - 83.148
     - 17.28 east
   * - south
     - ``smp_out_data[24]`` to ``[47]``
     - M7 and M5 alternating, bit 24 on M7
     - 83.856
     - 99.324
     - 17.28 east
   * - west, channel below row 2
     - ``scan_in[k]``, ``scan_out[k]`` for k = 16 to 31
     - ``scan_in`` on M4, ``scan_out`` on M6
     - 130.332
     - 138.256
     - 34.56 north
   * - west, middle channel
     - ``hclk``, ``hresetn``, ``ahb_hsel``, ``ahb_htrans[0:1]``,
       ``ahb_hready``, ``ahb_hwrite``, ``ahb_hsize[0:2]``,
       ``ahb_haddr[0:11]``, ``ahb_hreadyout``, ``ahb_hresp``, ``irq``
     - M4 and M6 alternating, ``hclk`` on M4
     - 267.324
     - 269.292
     - 69.12 north
   * - west, middle channel
     - ``ahb_hwdata[k]``, ``ahb_hrdata[k]`` for k = 0 to 31
     - ``ahb_hwdata`` on M6, ``ahb_hrdata`` on M4
     - 269.328
     - 274.476
     - 69.12 north
   * - west, middle channel
     - ``pwr_nb_on``, ``pwr_nb_good``, ``scan_en``, ``test_mode``
     - M6, M4, M6, M4
     - 274.576
     - 274.812
     - 69.12 north
   * - west, middle channel
     - ``scan_in[k]``, ``scan_out[k]`` for k = 32 to 35
     - ``scan_in`` on M6, ``scan_out`` on M4
     - 274.896
     - 275.436
     - 69.12 north
   * - west, channel below row 0
     - ``scan_in[k]``, ``scan_out[k]`` for k = 0 to 15
     - ``scan_in`` on M4, ``scan_out`` on M6
     - 404.508
     - 412.432
     - 103.68 north

The supply pins are the M9 straps of the top's grid, 1.6 um wide on a 4 um
pitch as in 1.0, from y = 2.151 to 540.549 um. The wider tile columns carry
15 VDD_NB straps each where 1.0 has 11.

.. list-table:: ``picrite_anc16`` supply pins (M9 straps, left and right edges in um)
   :header-rows: 1

   * - Net
     - Straps
     - Span
   * - VDD_NB
     - 15 over each tile column
     - 3.312 to 60.912 and 101.808 to 159.408
   * - VDD_AON
     - 8 over the spine
     - 66.560 to 96.160
   * - VSS
     - 38, one beside each of the above
     - 5.312 to 161.408

The positions were read from the final LEF of the clean run of commit
``0e58d16``, ``build/sixteen/picrite_anc16/views/final/picrite_anc16.lef``,
which is byte for byte the committed ``views/picrite_anc16/picrite_anc16.lef``
and the LEF of the clean run of commit ``80cd9b1``. Every pin shape in it
equals the port shape of the same name in
``build/sixteen/picrite_anc16/6_final.odb``, as read with OpenDB. The moves
were taken against release 1.0's LEF, committed in ``views/picrite_anc/``,
whose positions are those of the table in Pins.

Inside the macro, ``anc_tile2`` (``views/anc_tile2/anc_tile2.lef``) keeps
``anc_tile``'s 152 signal pins on its east edge, on the same layers and in
the same order, spread along the taller edge (the tile's ``clk_smp`` pin
is at 66.192 um from the tile's origin, against 48.272 um). Its supply
pins are 23 VDD and 24 VSS straps on M6, against 17 and 17.

Clock latency
~~~~~~~~~~~~~

The port budgets count from the mean clock arrival at the top's registers,
as in 1.0 (see Port budgets), and the block's latency is longer. The table
gives it in mode func from the clock pin, over the top's registers, for
the clean run of commit ``0e58d16``.

.. list-table:: Clock latency from the clock pin, clean run of commit ``0e58d16`` (ps)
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
     - 1282
     - 564.0
     - 579.5
     - 600.0
     - ``est_sum[8]``
   * - ``clk_smp``
     - TT
     - 1282
     - 424.8
     - 437.8
     - 455.4
     - ``u_err_stage.err_q[15]``
   * - ``clk_smp``
     - FF
     - 1282
     - 347.5
     - 359.2
     - 375.5
     - ``u_ctx_ctrl.saved_weight_q[15]``
   * - ``hclk``
     - SS
     - 89
     - 78.1
     - 79.4
     - 80.7
     - ``u_ahb_slave.first``
   * - ``hclk``
     - TT
     - 89
     - 55.7
     - 56.8
     - 58.1
     - ``u_ahb_slave.first``
   * - ``hclk``
     - FF
     - 89
     - 43.5
     - 44.6
     - 46.0
     - ``u_ahb_slave.first``

The arrivals are the ``sink`` and ``reference`` lines of
``timing/func/<corner>/sta.tsv`` in the top's sign-off run
``build/sixteen/signoff_picrite_anc16``, and the means are its figures
``clock_arrival_<clock>_func_<corner>_ns`` in ``report.json``. The modes
shift and tiles_off give the same arrivals. The top has three
``clk_smp`` registers more than 1.0's 1279, which fits the three row
copies of ``iso_en``.

Against 1.0's table in Clocks, the mean ``clk_smp`` latency is 103.4 ps
longer at SS and 60.7 ps longer at FF, and the ``hclk`` latency 7.2 and
3.6 ps longer. The chip's clock tree must allow for this. At SS, for
example, ``smp_in_data`` must now be stable at its port 1029.5 ps after
the edge at the ``clk_smp`` pin (450 ps after the reference register's
579.5 ps) and must not change before 579.5 ps.

The 99 ``clk_smp`` registers on port paths lie within 18.0 ps of the mean
at SS (the farthest is ``u_err_stage.smp_in_q[37]`` at 597.5 ps), 16.0 ps at
TT and 15.0 ps at FF, and the 80 ``hclk`` port registers within 1.4 ps.
Sign-off allows 50 ps and 125 ps (the ``port_skew`` items of check
``clocks`` in the same ``report.json``).

The derivative's Liberty models (``views/picrite_anc16/``) carry the
block's latency as ``min_clock_tree_path`` and ``max_clock_tree_path``, as
described for 1.0 in Clocks, so a chip tree can take the insertion delay
from them. The table gives the figures of release 1.1.1 (rise, then fall)
beside the flat arrivals that ``make PRODUCT=picrite_anc16
check-clock-tree-paths`` holds them against, both from the clean run of
commit ``2d4be7e``. They carry no derate and no driver, so they lie below
the sign-off arrivals in the table above.

.. list-table:: Clock-tree paths of the derivative top model, release 1.1.1 (ps)
   :header-rows: 1

   * - Clock
     - Corner
     - ``min_clock_tree_path``
     - ``max_clock_tree_path``
     - Flat, earliest
     - Flat, latest
   * - ``clk_smp``
     - SS
     - 492.4, 511.4
     - 581.2, 621.2
     - 489.8, 509.0
     - 580.8, 620.7
   * - ``clk_smp``
     - TT
     - 375.2, 386.8
     - 441.0, 460.3
     - not timed
     - not timed
   * - ``clk_smp``
     - FF
     - 309.3, 314.5
     - 364.9, 379.3
     - 307.9, 312.7
     - 364.9, 379.3
   * - ``hclk``
     - SS
     - 49.4, 51.0
     - 57.0, 58.2
     - 49.4, 51.0
     - 57.0, 58.2
   * - ``hclk``
     - TT
     - 38.0, 38.7
     - 43.8, 44.5
     - not timed
     - not timed
   * - ``hclk``
     - FF
     - 31.6, 31.8
     - 36.5, 37.2
     - 31.6, 31.8
     - 36.5, 37.2

The earliest and latest ``clk_smp`` registers at SS are inside the tiles,
and the tile model's own paths are timed at a 40 ps clock slew where the
SLVT tile gates give about 27 ps rising and 21 ps falling. The view stage
therefore times the routed tile at the slews that it finds at the tile
pins before it writes these figures (``runs/clock_tree_paths.rst``).

Release 1.1 carried figures that left out the tiles' own trees wherever a
tile was the earliest or latest sink, 300.0 to 340.9 ps for ``clk_smp`` at
SS. Take the figures of 1.1.1, which describe the same layout. The
model's clock-to-output arcs always included the tree.

Tile clocks
~~~~~~~~~~~

Each tile's clock comes from its own gate in the top
(``g_tile[t].u_icg.u_icg``, an ``ICGx4_ASAP7_75t_SL``) behind a chain of
``BUFx2_ASAP7_75t_SL`` delay buffers, six for the tiles of rows 0 and 3
and eight for rows 1 and 2. The stage after the top's tree,
``flow/top/tile_clocks.tcl``, builds the chains and balances the gates at
both corners against the mean of the top's ``clk_smp`` registers, aiming
at 10 ps at FF and 25 ps at SS (``runs/tile_clocks.rst``). A late stage
times the tiles again after the ECO and stops the flow if one lies outside
that window. A tile's offset below is its clock pin's arrival plus its
view's insertion delay, less the mean of the top's registers, with + for
a tile that is later.

.. list-table:: Tile offsets on the routed, extracted top, clean run of commit ``0e58d16`` (ps)
   :header-rows: 1

   * - Database, report
     - SS
     - FF
   * - routed, before the ECO (``5_3_eco_arrival.rpt``)
     - -6.5 to 5.8
     - -8.5 to -6.0
   * - after the ECO, late check (``5_4_balance.rpt``)
     - -5.1 to 7.1
     - -7.6 to -4.3

On the routed, extracted database every tile's registers thus lie within
8.5 ps of the top's at FF and 6.5 ps at SS, and after the ECO within
7.6 and 7.1 ps. In the clean run of commit ``80cd9b1``, with
``ICGx4_ASAP7_75t_R`` gates balanced at SS alone, the routed tiles ran
21.3 to 36.0 ps ahead at FF and up to 43.1 ps at SS.

Power domains and the UPF
~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's power intent is ``constraints/picrite_anc16.upf``
(UPF 2.1), which loads ``constraints/picrite_anc16_domains.upf`` and adds
the supplies and power states, as 1.0's does. The rails are unchanged.
VDD_NB is the one switched supply of all eight tiles, turned on and off by
the outside regulator through ``pwr_nb_on`` and ``pwr_nb_good``, and
VDD_AON feeds the top, the SRAM and every clamp.

The tiles are split into four switchable power domains, ``PD_NB0`` to
``PD_NB3``, one per tile row, where 1.0 has the single ``PD_NB``. The split
is a workaround, and no domain is ever switched alone. Each row's 200
clamps take their own copy of the isolation enable, and one domain with
four row isolation enables would need ``set_isolation -elements``, which
OpenROAD's UPF reader refuses. Every row domain therefore has its own
isolation strategy on the whole domain.

.. list-table:: Switchable domains of ``picrite_anc16``
   :header-rows: 1

   * - Domain
     - Tiles
     - Isolation strategy
     - Enable, active low
     - Clamps
   * - ``PD_NB0``
     - 0 and 1
     - ``ISO_NB0``
     - ``clamp_pass[0]``
     - 200
   * - ``PD_NB1``
     - 2 and 3
     - ``ISO_NB1``
     - ``clamp_pass[1]``
     - 200
   * - ``PD_NB2``
     - 4 and 5
     - ``ISO_NB2``
     - ``clamp_pass[2]``
     - 200
   * - ``PD_NB3``
     - 6 and 7
     - ``ISO_NB3``
     - ``clamp_pass[3]``
     - 200

All four domains have ``SS_NB`` (VDD_NB and VSS) as their primary supply
set, and each one's states ACTIVE and SHUTDOWN are written on ``SS_NB``
alone, so in the block's own UPF the four are always in the same state.
Every strategy clamps outputs to 0 in the parent, on ``SS_AON``, with the
same list of AND2 cells as 1.0, and a no-shift rule stands for each
domain. In the RTL, ``clamp_pass[r]`` is ``~iso_en[r] | test_mode``.
``iso_en[0]`` is the context controller's register, and ``iso_en[1]`` to
``iso_en[3]`` are copies (``anc_copy_reg`` in ``anc_ctx_ctrl``) that reset
to 1 with it and load at exactly the edges at which it is set and cleared.
A simulation-only assertion in ``anc_ctx_ctrl`` reports any difference
between the copies after the first reset. ``make PRODUCT=picrite_anc16
check-upf`` and ``check-upf-supply`` passed in the clean run
(``build/sixteen/checks/upf.log`` and ``upf_supply.log``).

The chip's UPF must treat the four domains as one switched domain:

* Connect all four to the one switched supply VDD_NB, from one switch or
  regulator under the block's ``pwr_nb_on`` and ``pwr_nb_good``
  handshake. The macro has a single VDD_NB supply port, so the rows cannot
  be fed apart.
* Give them one power state. The chip's power state table must hold no
  state in which one row is ACTIVE and another SHUTDOWN. The block has no
  sequence for such a state, and its save and restore cover all eight
  tiles at once.
* Keep each row's isolation on the enable that the RTL drives,
  ``clamp_pass[r]`` for ``PD_NBr``. The enables are driven inside the
  block and switch together, and the chip must not tie them to a control
  of its own.

A chip UPF written for release 1.0 names ``PD_NB``, ``ISO_NB`` and
``clamp_pass``, and must be changed to the four names of each.

Power and IR drop
~~~~~~~~~~~~~~~~~

The grid follows 1.0's, with M8 and M9 at the top and M7 to the tiles'
M6 pins, and adds VDD_AON straps on M7 across the channels. Bumps stay on
a 50 um pitch. Over each tile column, VDD_NB and VSS pads alternate on
rows 50 um apart, with VDD_NB on the rows at y = 21.35, 121.35, and so on
to 521.35 um, and over the spine VSS and VDD_AON alternate on the same
rows with VSS first. That gives 12 VDD_NB, 5 VDD_AON and 16 VSS pads,
against 8, 4 and 12 in 1.0. The top's IR runs feed VDD_NB at 144 points,
VDD_AON at 60 and VSS at 192 (12 for each pad), and the pads' feed points
are listed under ``[power]`` in ``signoff/picrite_anc16.toml``.

In the clean run of commit ``0e58d16`` the block takes 152.7 mW at TT on
the workload run in mode func, against 87.6 mW for 1.0. Each tile counts
with the 17.65 mW of its own sign-off run, and the SRAM with its Liberty
power and the 3 mW that sign-off adds (5.8 mW in all, an estimate as in
1.0). These are the ``total`` item and the notes of check ``power`` in
``build/sixteen/signoff_picrite_anc16/report.json`` and the figure
``power_mw`` of ``build/sixteen/signoff_anc_tile2/report.json``.

.. list-table:: Static IR drop at the workload power, clean run of commit ``0e58d16`` (% of 0.7 V)
   :header-rows: 1

   * - Rail
     - Load in the top's run
     - Tile, limit 0.5%
     - Top, limit 1.9%
     - Sum times 1.25, limit 3%
     - Worst point at the top (um)
   * - VDD_NB (the tile's VDD)
     - 141 mW
     - 0.299 (2.09 mV)
     - 0.689 (4.82 mV)
     - 1.24
     - ``g_tile[5].u_tile`` (132.408, 200.769)
   * - VDD_AON
     - 11.5 mW
     - no tile share
     - 0.735 (5.15 mV)
     - 0.92
     - ``delaybuf_15_clk_smp`` (66.42, 273.51)
   * - VSS
     - 153 mW
     - 0.291 (2.03 mV)
     - 0.819 (5.73 mV)
     - 1.39
     - ``delaybuf_14_clk_smp`` (68.688, 294.84)

The drops are the ``ir`` items of both sign-off runs' ``report.json``,
and the loads are the ``Total power`` lines of ``ir/<net>.log`` in the
top's run. The sum
is taken as in Bumps and power grid. The top's run loads each tile's
VDD_NB current at one point in the tile's centre, so its VDD_NB worst
point is a tile and the tile's own run adds the drop inside it. The
worst VDD_AON and VSS points are clock-tree delay buffers in the 3.51 um
strip between the left tile column and the SRAM, the VSS one just above
the SRAM's corner. The SRAM, whose power is an estimate, sees nearly the
same VSS drop (5.71 mV). VDD_AON drops about half as much as in 1.0
(0.735 against 1.487%).

``make ir-maps`` drew the maps from both sign-off runs of the clean run of
commit ``0e58d16`` into ``build/sixteen/ir_maps``. The top's maps are
``runs/picrite_anc16_ir_VDD_NB.png``, ``runs/picrite_anc16_ir_VDD_AON.png``
and ``runs/picrite_anc16_ir_VSS.png``, with the pads' feed points and the
worst point marked, and the tile's are ``runs/anc_tile2_ir_VDD.png`` and
``runs/anc_tile2_ir_VSS.png``, copied from that run. The make log of
the maps, ``build/sixteen/logs/ir_maps.log``, gives the same worst drops as
the sign-off items. ``make PRODUCT=picrite_anc16 ir-maps`` draws them again
into ``runs/``, or into another folder with ``IR_MAP_OUT``.

Scan chains
~~~~~~~~~~~

The 36 scan chains keep 1.0's ports and clocks and grow with the tile.
Chains 0 to 31 run through the tiles with 503 flops each, except the fourth
chain of every tile with 502, and chains 32 to 35 run through the top with
427, 427, 426 and 87 flops. The longest chain is 503 flops against 426 in
1.0, within the limit of 600 (``make PRODUCT=picrite_anc16
check-scan-shift`` on the final netlists of the clean run of commit
``0e58d16``, ``build/sixteen/checks/scan/top.log``).

Views and hand-off
~~~~~~~~~~~~~~~~~~

``make PRODUCT=picrite_anc16 tile-views-final`` and ``top-views-final``
write the views into ``build/sixteen/anc_tile2/views/final/`` and
``build/sixteen/picrite_anc16/views/final/``, and the LEF and Liberty
files are committed in ``views/anc_tile2/`` and ``views/picrite_anc16/``,
which sign-off's ``rebuilt`` check holds against fresh copies. The GDS
files are
``build/sixteen/anc_tile2/6_final.gds`` and
``build/sixteen/picrite_anc16/6_final.gds``. The constraints are
``constraints/picrite_anc16_{func,shift,tiles_off}.sdc`` and the two UPF
files above. ``make PRODUCT=picrite_anc16 handoff`` gathers them into
``build/sixteen/handoff/`` with a manifest, as described in Views for 1.0.
In the clean run of commit ``0e58d16`` it handed off 25 files from that
commit, with no file modified in the checkout.
For release 1.1.1 the clean run of commit ``2d4be7e`` wrote the top's
three Liberty files again, with new clock-tree paths on the clock pins
(see Clock latency). The tile's views and the top's LEF are those of 1.1.

Isolation, restore and MBIST on the derivative's final netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The runs are those described for 1.0 in Isolation, restore and MBIST on
the final netlist. The top's sign-off simulates its own gate-level export of
``build/sixteen/picrite_anc16/6_final.odb``
(``build/sixteen/signoff_picrite_anc16/layout/final.v``), with the tiles as
their RTL and the SRAM as the kit's model, from Verilator seeds 1, 2 and 3
and from all ones. The own four-state checks run on
``build/sixteen/checks/netlist/picrite_anc16.v``, which ``make`` writes from
the same database, with the tiles' outputs unknown.

.. list-table:: Results on the derivative's final netlist, clean run of commit ``0e58d16``
   :header-rows: 1

   * - Run
     - Result
     - Figures
   * - ``gatesim``, ``test=power_cycle``, four starts
     - BENCH PASS in all four
     - power-good seen at edge 3868 from seed 1 and from all ones (3863
       and 3878 from seeds 2 and 3), first corrected output 695 edges
       later in all four (g+695, as in 1.0). From seed 1: gap of 1799
       cycles, residual 3971.7 before power-down, 5072.0 held before
       power-down, 5635.4 right after release and 3947.5 after the cycle
       (LSB squared per sample)
   * - ``gatesim``, ``test=mbist``, four starts
     - BENCH PASS in all four
     - MBIST done within 2600 and 2603 cycles (2,560 accesses), in OFF and
       in ON, with ``MBIST_FAIL`` clear
   * - ``gatesim``, the other nine tests, four starts
     - pass in all four
     - ``workload``, ``latency``, ``idle``, ``convergence``,
       ``saturation``, ``lo_delay``, ``ahb``, ``resets``, ``long_gap``
   * - ``make PRODUCT=picrite_anc16 check-iso-x``, input stream seed 7
     - PASS
     - 397 groups compared, 0 mismatches, 0 cycles with an unknown
       always-on flop, 0 cycles with ``pwr_nb_on`` not low
   * - ``make PRODUCT=picrite_anc16 check-xreset``
     - PASS
     - 0 cycles with an unknown control output, 0 unknown always-on flops
       at the end, of 1371 monitored
   * - ``make PRODUCT=picrite_anc16 check-isolation``, on the database
     - PASS
     - 800 of 800 tile outputs clamped by 800 clamp cells over 43 enable
       nets, 200 clamps in each row, each row from its own ``iso_en``
       register

The isolation check takes the number of rows from ``ISOLATION_ROWS`` in
``rtl/picrite_anc16.sv`` and checks that each row's clamps hang on that
row's register (``iso_en[0]`` for row 0 and
``u_ctx_ctrl.isolation_copies.row_copy[r].u_iso_en.q`` for row r). It lists
2 always-on buffers between a tile output and its clamp, after
``scan_out[0]`` of tile 3 and ``scan_out[3]`` of tile 5, against 11 in
1.0. The clamps are 798 ``AND2x2_ASAP7_75t_R`` and 2
``AND2x2_ASAP7_75t_SL`` (``est[0]`` of tile 3 and ``est[16]`` of tile 6),
as read with OpenDB from the database.

The results come from the logs
``build/sixteen/signoff_picrite_anc16/gatesim/final/run.test=<test>.<start>.log``
and the ``gatesim`` items of
``build/sixteen/signoff_picrite_anc16/report.json``, and from
``build/sixteen/checks`` (``iso_x/sim.log``, ``xreset/sim.log``,
``isolation.log``). These commands repeat the runs.

.. code-block:: sh

   signoff run signoff/picrite_anc16.toml --only gatesim \
     --out build/sixteen/gatesim_top
   sh build/sixteen/signoff_picrite_anc16/gatesim/final/run.test=power_cycle.seed1.log.cmd
   make PRODUCT=picrite_anc16 check-isolation check-xreset check-iso-x \
     XCHECK_DESIGN=netlist CHECK_TOP_DB=build/sixteen/picrite_anc16/6_final.odb \
     CHECK_TILE_DB=build/sixteen/anc_tile2/6_final.odb

Each ``.cmd`` file repeats its one run on the already built bench, and
starts with a ``cd`` to the absolute path of the checkout that made it, so
it works only there.

Tile model of anc_tile2 against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make PRODUCT=picrite_anc16 model-vs-flat`` compares the two-notch tile's
Liberty model with its netlist in place, as described for 1.0 in Tile model
against flat timing. Over all eight tiles the groups hold 48 input pins of
``err_sign``, ``err_valid`` and ``hold``, 312 register bus and ``rst_n``
inputs, 512 ``est`` outputs and 256 ``reg_rdata`` outputs.

.. list-table:: Worst slack through the ``anc_tile2`` pins, mode func, clean run of commit ``0e58d16`` (ps)
   :header-rows: 1

   * - Corner
     - Tile pins
     - Setup, model
     - Setup, flat
     - Hold, model
     - Hold, flat
   * - SS
     - ``err_sign``, ``err_valid``, ``hold`` (in)
     - 297.0
     - 257.1
     - 161.7
     - 162.9
   * - SS
     - ``reg_*``, ``rst_n`` (in)
     - 303.6
     - 263.1
     - 120.6
     - 120.1
   * - SS
     - ``est`` (out)
     - 79.0
     - 82.0
     - 106.1
     - 85.6
   * - SS
     - ``reg_rdata`` (out)
     - 319.2
     - 322.1
     - 159.8
     - 139.4
   * - FF
     - ``err_sign``, ``err_valid``, ``hold`` (in)
     - 601.5
     - 580.7
     - 75.2
     - 73.9
   * - FF
     - ``reg_*``, ``rst_n`` (in)
     - 557.5
     - 537.2
     - 54.1
     - 52.6
   * - FF
     - ``est`` (out)
     - 495.6
     - 496.8
     - 34.2
     - 25.0
   * - FF
     - ``reg_rdata`` (out)
     - 583.7
     - 584.4
     - 67.3
     - 58.1

The table is ``build/sixteen/model_vs_flat/table.txt``, made from the four
runs' ``*.summary`` files beside it, on
``build/sixteen/picrite_anc16/views/final`` and
``build/sixteen/anc_tile2/views/final``. The tile's Liberty files are the
ones that the top's sign-off read, and equal the committed ones in
``views/anc_tile2/`` (SHA-256 ``97fc5a86`` at SS and ``3ff715d7`` at FF).
Every run ended with PASS, and none found a pin over its max_transition.

The model still reads hold on the tile outputs higher than flat timing,
by 20 ps at SS and 9 ps at FF on both output groups, for the reason given
for 1.0. The two-notch tile's clock tree spans 112.1 to 161.4 ps at FF
(``min_clock_tree_path`` and ``max_clock_tree_path`` in
``build/sixteen/anc_tile2/views/final/anc_tile2_ff.lib``), and the model's
one clock-to-output arc per output cannot follow that range. Flat timing
therefore bounds those paths, and they hold by +25.0 ps on ``est`` and
+58.1 ps on ``reg_rdata`` at FF. Unlike 1.0, output setup agrees within
3 ps, and input hold within 1.5 ps. Input setup reads 40 ps higher at SS
and 20 to 21 ps higher at FF, with more than 250 ps of slack either way.
The estimate outputs are the tightest group, with 79.0 ps of setup slack
at SS in the model against 111.0 ps in 1.0's table. Flat, the worst of
them runs from ``est[16]`` of tile 4 into ``u_est_tree.pair_q[2][49]``
(82.0 ps, ``flat_ss.rpt``).

Not checked for the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The limits listed in What was not checked hold for the derivative in
kind. The SRAM has a typical model only, each level has one SPEF, LVS
extracts no device, block power leaves out glitch power, and the
``power_cycle`` and ``mbist`` runs never had both levels' netlists
together. The derivative's own figures and gaps are these:

* The DRC deck ran on 187 of the top's 935 windows of 10 um and on 36 of
  the tile's 91 windows. Markers of the rules that stock blocks break too
  are not judged (232,384 in 20 rules at the top, 8,513 in 13 at the
  tile). These are the notes of check ``drc`` in both runs'
  ``report.json``.
* The tile clock stage's wire estimate was fitted to one routed top (that
  of commit ``80cd9b1``) and put every tile 2 to 7 ps later than the
  extraction (``4_1_tile_clocks_balance.rpt`` against
  ``5_3_eco_arrival.rpt``), so every tile ends a few ps ahead at FF.
* No chip-level UPF was written or checked against the four row domains.
  The block's own UPF checks hold the domains against the block only.
* The current drawn by the 2 always-on buffers whose inputs float while
  VDD_NB is off was not estimated.

Runs behind this section
~~~~~~~~~~~~~~~~~~~~~~~~

Every figure of this section comes from the clean run of commit
``0e58d16``, made by ``make PRODUCT=picrite_anc16 signoff`` in a fresh
clone from an empty ``build/`` and an empty ``HOME``, or was read from its
files afterwards, unless it names the clean run of commit ``80cd9b1``.

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Output
   * - Tile sign-off, SIGNOFF PASS
     - ``signoff run signoff/anc_tile2.toml --out build/sixteen/signoff_anc_tile2``
     - ``build/sixteen/signoff_anc_tile2``
   * - Top sign-off, SIGNOFF PASS
     - ``signoff run signoff/picrite_anc16.toml --out build/sixteen/signoff_picrite_anc16``
     - ``build/sixteen/signoff_picrite_anc16``
   * - Own checks on the final databases, with the model against flat
       timing
     - ``make PRODUCT=picrite_anc16 -k checks
       CHECK_TILE_DB=build/sixteen/anc_tile2/6_final.odb
       CHECK_TOP_DB=build/sixteen/picrite_anc16/6_final.odb
       XCHECK_DESIGN=netlist``
     - ``build/sixteen/checks``, ``build/sixteen/model_vs_flat``
   * - Hand-off and IR maps
     - ``make PRODUCT=picrite_anc16 handoff``, ``make PRODUCT=picrite_anc16
       ir-maps IR_MAP_OUT=build/sixteen/ir_maps``
     - ``build/sixteen/handoff``, ``build/sixteen/ir_maps``
   * - Outline, tile and SRAM positions, pins, clamp cells, tile clock
       gates and their chains
     - OpenDB (``openroad -python``) on
       ``build/sixteen/picrite_anc16/6_final.odb``, and the final LEF
     - printed only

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
