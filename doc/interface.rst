Picrite-ANC interface
=====================

Picrite-ANC has two hardened levels. The top ``picrite_anc`` sits on
VDD_AON and holds eight copies of the tile ``anc_tile``, which sit on the
switchable rail VDD_NB. The sixteen-carrier derivative has the same ports,
registers and behaviour with two notches in each tile: its top is
``picrite_anc16`` and its tile ``anc_tile2``. Where the two differ, this
document says so. The chip sees the top's ports and, over AHB, its
registers, and the top reaches the tiles over a tile register bus of its
own. Every number given below is checked by the testbench. The arithmetic
behind the sample path is in the Picrite-ANC plan, section "Notch
datapath".

All buses are little-endian packed vectors. Sample ``k`` of a four-sample
group sits in bits ``[12k+11:12k]`` and sample 0 is the oldest.

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 58

   * - Port
     - Direction
     - Clock
     - Function
   * - ``clk_smp``
     - in
     - \-
     - Sample clock, 1.0 GHz (ADC rate divided by four).
   * - ``rst_smp_n``
     - in
     - async
     - Reset of the sample domain, active low. Asserted asynchronously,
       released through a synchronizer. Minimum low time 32 ``clk_smp``
       cycles. The first ``clk_smp`` edge that acts normally is the third
       after ``rst_smp_n`` rises, or the fourth when the rise meets an
       edge.
   * - ``smp_in_valid``
     - in
     - clk_smp
     - Input group valid.
   * - ``smp_in_data[47:0]``
     - in
     - clk_smp
     - Four 12-bit two's complement samples.
   * - ``smp_out_valid``
     - out
     - clk_smp
     - ``smp_in_valid`` delayed by two cycles. Low, with ``smp_out_data``
       zero, from the first ``clk_smp`` edge after ``rst_smp_n`` falls until
       the first group captured after the release reaches the output.
   * - ``smp_out_data[47:0]``
     - out
     - clk_smp
     - Four cleaned samples, defined in every cycle whether valid or not.
       In an invalid group it is that group's input minus the estimate, as
       in a valid one.
   * - ``hclk``
     - in
     - \-
     - AHB clock, 400 MHz, asynchronous to ``clk_smp``.
   * - ``hresetn``
     - in
     - hclk
     - AHB reset, active low. It may be asserted at any time and must be
       released on an ``hclk`` edge, as AHB-Lite requires. The slave is out
       of reset at the first edge that samples it high. Minimum low time
       16 ``hclk`` cycles.
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``,
       ``ahb_hready``
     - in
     - hclk
     - AHB-Lite slave inputs.
   * - ``ahb_hreadyout``, ``ahb_hrdata[31:0]``, ``ahb_hresp``
     - out
     - hclk
     - AHB-Lite slave outputs. ``ahb_hresp`` is 0 for OKAY, 1 for ERROR.
   * - ``irq``
     - out
     - hclk
     - Level interrupt, high while any enabled ``STATUS`` event bit is set.
   * - ``pwr_nb_on``
     - out
     - clk_smp
     - Request to the external VDD_NB regulator. Forced high while
       ``test_mode`` is high.
   * - ``pwr_nb_good``
     - in
     - async
     - Power-good from the regulator, through a two-flop synchronizer.
   * - ``scan_en``
     - in
     - static
     - Scan shift enable.
   * - ``test_mode``
     - in
     - static
     - Test mode. Opens every clamp, forces ``pwr_nb_on`` high, and enables
       every clock gate.
   * - ``scan_in[35:0]``, ``scan_out[35:0]``
     - in, out
     - both
     - Scan chains. Chain ``4t+c`` (0 to 31) is chain ``c`` of tile ``t``.
       Chains 32 to 34 are the top's ``clk_smp`` chains and chain 35 is its
       ``hclk`` chain. The top's own chains are stitched in the layout, so
       ``scan_out[35:32]`` is tied low in the RTL.

Top registers
-------------

The AHB slave accepts 32-bit word accesses only. An access with ``ahb_hsize``
other than 2, an address not aligned to four bytes, or an address in a hole
of the map gets the two-cycle ERROR response. Registers other than ``ID``
live in the ``clk_smp`` domain and are reached through the crossing, so
they take several wait states. ``ID`` answers with no wait state, even while
the ``clk_smp`` domain is in reset.

.. list-table::
   :header-rows: 1
   :widths: 14 16 8 62

   * - Address
     - Name
     - Access
     - Content
   * - 0x000
     - ``ID``
     - RO
     - ``0x414E_4300`` plus the notches per tile in bits [3:0] and the
       revision in bits [7:4]. ``0x414E_4301`` in releases 1.0 to 1.0.2,
       ``0x414E_4302`` in the derivative and ``0x414E_4311`` from
       release 1.2, whose revision 1 tells firmware that ``CLIP_COUNT``
       is present.
   * - 0x004
     - ``CTRL``
     - RW
     - [0] ``HOLD`` freezes adaptation in every notch. [1] ``SYNC_ARM``,
       see below, reads 1 until the synchronization is done. [5:4] ``CTX``
       selects the context used by power-down and power-up. It is sampled
       when ``POWER_DOWN`` or ``POWER_UP`` is accepted, and a later write
       does not change the running sequence. [9:8] ``LO_DELAY`` sets the
       LO delay to 6 + ``LO_DELAY`` cycles, and reaches the tiles as
       described below. Reset 0.
   * - 0x008
     - ``CMD``
     - WO
     - [0] ``POWER_DOWN``, [1] ``POWER_UP``, [2] ``MBIST_START``. Write one
       bit at a time. Reads 0.
   * - 0x00C
     - ``STATUS``
     - RO, W1C
     - [2:0] ``STATE`` (0 ON, 1 SAVE, 2 OFF, 3 WAKE, 4 RESTORE). A
       power-up is WAKE from the accepted ``POWER_UP`` until the
       ``LO_DELAY`` broadcast at edge ``g+34``, then RESTORE until ON. It
       is WAKE throughout when the context is not valid. [3]
       ``MBIST_BUSY``. [4] ``PWR_GOOD`` (synchronized). [8] ``SEQ_DONE``
       and [9] ``MBIST_DONE`` are events, set by hardware and cleared by
       writing 1. [10] ``MBIST_FAIL`` is the result of the last MBIST run.
       [19:16] ``CTX_VALID``, one bit per context, set in the cycle that a
       save of that context ends, never earlier. ``SEQ_DONE`` and
       ``CTX_VALID`` change on the ``clk_smp`` edge at which ``STATE``
       turns OFF or ON, and ``MBIST_DONE`` on the edge at which
       ``MBIST_BUSY`` falls, so a read never shows the new state without
       its event. A new save of a context whose bit is set leaves the bit
       set throughout.
   * - 0x010
     - ``IRQ_EN``
     - RW
     - [8] enables ``SEQ_DONE``, [9] enables ``MBIST_DONE``. Reset 0.
   * - 0x014
     - ``CLIP_COUNT``
     - RO, clear on read
     - From release 1.2. [15:0] full-scale output samples since the last
       read or ``rst_smp_n``, held at 0xFFFF, see below. Reads 0 in
       [31:16]. Earlier releases have a hole here (ERROR).
   * - 0x400 to 0x5FC
     - tile window
     - RW
     - Register ``r`` of tile ``t`` at ``0x400 + 0x40*t + 4*r``, see the
       tile registers below.
   * - 0x800 to 0xFFC
     - SRAM window
     - RW
     - SRAM word ``w`` at ``0x800 + 8*w``, low half at the lower address.

``CTRL.SYNC_ARM`` aligns every NCO to the sample stream. Once armed, the
first group that the input register captures with ``smp_in_valid`` high,
at edge ``c0``, clears every phase accumulator so that it holds 0 after
edge ``c0 + 3``. ``SYNC_ARM`` then reads 0. A write of 0 disarms. Arming has
no effect while the tiles are not ON, and the arm is dropped when they
leave ON.

The LO pipeline still carries phases from before the clear for a few
cycles, so the sync also freezes adaptation. The top's ``hold`` output to
the tiles is high after edges ``c0+1`` to ``c0+20`` (20 cycles), whatever
``CTRL.HOLD`` says. The first error group that can adapt is therefore the
one captured at edge ``c0+20``. The controller issues the tile bus write
for the clear at edge ``c0+1``. With every weight at zero before the sync,
the output from then on depends only on the input stream and the notch
settings, which is how the testbench compares it with the model.

A write to ``CTRL`` while the tiles are out of reset is also written to the
LO delay register of all eight tiles in one broadcast bus cycle, the next
one that the tile bus has free, also in the middle of a save or restore.
The context controller writes the same value to every tile at edge
``g+34`` of each power-up (``g`` as in the power-up below), after the tile
reset and before adaptation is released, so the setting survives a power cycle. A write while the tiles
are in reset reaches them with that broadcast, and one after it with its
own broadcast, so every tile holds the value in ``CTRL`` by the time
``STATE`` turns ON. Every ``CTRL`` write that is broadcast carries its
``LO_DELAY`` field, changed or not, and so overwrites a LO delay written
through the tile window.

Output clip count
~~~~~~~~~~~~~~~~~

From release 1.2, ``CLIP_COUNT`` counts the output samples that leave at
full scale, 0x7FF or 0x800, in groups with ``smp_out_valid`` high. The
error stage saturates every sample whose corrected value leaves the 12-bit
range, so the count is the usual overrange count of a converter chain. An
unsaturated sample that happens to equal 0x7FF or 0x800 is counted as well.
Each group adds 0 to 4 at the ``clk_smp`` edge at which it appears on
``smp_out_data``, and the count stops at 0xFFFF, which takes 16,384 cycles
of full clipping.

A read is served in the ``clk_smp`` domain like every other register and
clears the count. The ``clk_smp`` edge that samples the count for the read
also loads it with the full-scale samples of the group that appears at
that edge, so every counted sample is returned by exactly one read, however
long the crossing takes. Firmware therefore reads ``CLIP_COUNT`` and never
writes it. With the input stopped, the sum of all reads equals the number
of full-scale samples that left since ``rst_smp_n``, provided the count
never saturated.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - Full-scale samples in the cycle that a read samples the count
     - They are not in the value read, and are the first counts of the
       next read
   * - Count at 0xFFFF
     - Stays at 0xFFFF, whatever more samples clip. A read returns 0xFFFF
       and restarts the count
   * - Write to 0x014
     - OKAY response, no effect on the count
   * - ``rst_smp_n`` asserted, also in mid-count
     - The count is 0 from the first ``clk_smp`` edge inside the reset and
       stays 0 until the release. Accesses answer ERROR, as for every
       ``clk_smp`` register
   * - ``hresetn`` asserted alone, also in mid-count
     - The count goes on counting and keeps its value
   * - ``hresetn`` cuts a read that has already started in the
       ``clk_smp`` domain
     - The count is cleared all the same, and the value read is lost to
       firmware. A read cut before it reached the ``clk_smp`` domain
       clears nothing
   * - Tiles off or isolated (``iso_en`` high)
     - The clamped estimate is zero, so the output is the delayed input,
       and its full-scale samples are counted. A power cycle of the tiles
       does not clear the count
   * - First read after ``rst_smp_n`` is released and seen in the ``hclk``
       domain
     - Served normally. It returns the full-scale samples that left since
       the release
   * - First read after ``hresetn`` is released
     - Served normally. It returns everything counted since the last read,
       including what was counted during the ``hclk`` reset

``CMD`` bits are accepted as follows. Any other write to ``CMD`` gets the
ERROR response and changes nothing.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Command
     - Accepted when
     - Action
   * - ``POWER_DOWN``
     - ``STATE`` is ON and MBIST is idle
     - Power-down sequence with context ``CTRL.CTX``
   * - ``POWER_UP``
     - ``STATE`` is OFF and MBIST is idle
     - Power-up sequence with context ``CTRL.CTX``
   * - ``MBIST_START``
     - ``STATE`` is ON or OFF and MBIST is idle
     - March C- over all 256 words. Clears every ``CTX_VALID`` bit.

Once the regulator answers, the power-up runs on fixed counts. Let ``g`` be
the first ``clk_smp`` edge that samples ``pwr_nb_good`` high after
``pwr_nb_on`` has risen. The tile clocks start after edge ``g+2``, tile
``rst_n`` is held for 16 cycles, the ``LO_DELAY`` broadcast is issued 16
cycles after its release, and a restore gives each of the 16 records a slot
of 40 cycles. Hold and ``iso_en`` fall 17 cycles after the last slot, so
with a valid context the clamps open after edge ``g+691``. Without a valid
context the restore slots are skipped, and hold and ``iso_en`` fall and
``STATE`` turns ON after edge ``g+51``. The first output
group corrected by a restored notch leaves at edge ``g+695``, after
``pair_q``, ``sum_q``, ``err_q`` and ``smp_out_q``.

An SRAM word is 64 bits wide and the SRAM has no write mask. A write to the
low half stores the data in a holding register and does not touch the
SRAM. A write to the high half writes the holding register and the new
high half to the word together. A read of either half reads the word.

Accesses that meet a busy or powered-down resource have these outcomes.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Access
     - Outcome
   * - Any access other than ``ID`` while ``rst_smp_n`` is asserted, or
       until its release has reached the ``hclk`` domain
     - ERROR. An access already waiting when the reset is seen ends with
       ERROR, unless its answer had already crossed, in which case it ends
       with that answer (OKAY with the value read, or the access's own
       ERROR).
   * - Tile window while ``STATE`` is not ON
     - ERROR
   * - Tile window while a sync or LO delay broadcast uses the tile bus
     - Waits for the bus cycle to end, then completes
   * - SRAM window while MBIST runs
     - ERROR
   * - SRAM window during a save or restore
     - Waits until the sequence has finished with the SRAM, then completes.
       A low-half write does not wait, because it only loads the holding
       register.
   * - SRAM window write waiting for a save when ``hresetn`` is asserted
     - The transfer ends with the reset. The write has started in the
       ``clk_smp`` domain, so it still lands in its own word once the save
       has finished with the SRAM. An access started after the release is
       held with wait states until that write has ended, and is then served
       normally
   * - A write of either half into words 0 to 127
     - Completes, and clears ``CTX_VALID`` of the context that holds the
       word
   * - Write to a notch register in the cycle the context controller
       restores it
     - Cannot happen, because restore runs only outside ON, where the tile
       window answers ERROR
   * - Any access in the first cycle after ``hresetn`` is released
     - Served normally. ``ahb_hreadyout`` is high throughout the reset, as
       AHB-Lite requires, and the slave takes the address phase at the
       first ``hclk`` edge that samples ``hresetn`` high
   * - Access in the first cycle after the ``clk_smp`` domain is seen out of
       reset in the ``hclk`` domain
     - Served normally

Tile ports
----------

Every port of ``anc_tile`` lies on the long edge that faces the spine.
Inputs are captured in flops at the port and outputs leave from flops, so a
tile's ports take a whole cycle between a top register and a tile register.

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - Port
     - Direction
     - Function
   * - ``clk_smp``
     - in
     - Tile clock, from the top's tile clock gate.
   * - ``rst_n``
     - in
     - Synchronous reset, active low, driven by the context controller.
       Hold low at least 16 cycles with the clock running.
   * - ``err_sign[3:0]``
     - in
     - Bit ``k`` is 1 when error sample ``k`` is negative.
   * - ``err_valid``
     - in
     - The error group is valid.
   * - ``hold``
     - in
     - Freeze every weight in the tile.
   * - ``reg_sel``, ``reg_wr``, ``reg_addr[3:0]``, ``reg_wdata[31:0]``
     - in
     - Tile register bus, see below.
   * - ``reg_rdata[31:0]``
     - out
     - Read data, zero when the tile is not selected for a read.
   * - ``est[63:0]``
     - out
     - Four 16-bit estimates, lane ``k`` in ``[16k+15:16k]``, with 4
       fraction bits.
   * - ``scan_en``, ``test_mode``
     - in
     - Scan shift enable and test mode.
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - Four scan chains. ``scan_out`` is tied low in the RTL.

Tile register bus
-----------------

The top drives the bus from registers and the tile captures it in port
flops. A bus cycle issued at top edge ``X`` is seen by the tile's port flops
at ``X+1``. A write takes effect at edge ``X+2``. A read places the
addressed value, as it stands between ``X+1`` and ``X+2``, on ``reg_rdata``
at edge ``X+2``, and the top captures it at ``X+3``. ``reg_rdata`` is zero
in every cycle that follows no read of that tile. The top selects several
tiles at once only for writes (broadcast).

Tile registers
--------------

Notch ``n`` (0 or 1) uses addresses ``8n`` to ``8n+4``. In release 1.0,
with one notch per tile, addresses 8 to 12 read 0 and ignore writes. In the
derivative they are notch 1's registers, with the same layout as notch 0's
at 0 to 4. Reserved addresses read 0
and ignore writes. Every register resets to 0 on tile ``rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 10 14 8 68

   * - Address
     - Name
     - Access
     - Content
   * - 0x0, 0x8
     - ``FREQ``
     - RW
     - NCO frequency word ``f``, in units of 2^-32 of the sample rate. The
       accumulator advances by ``4f`` each cycle.
   * - 0x1, 0x9
     - ``NCTRL``
     - RW
     - [0] ``EN`` enables the notch. [1] ``LOCK`` freezes its weight while
       it keeps cancelling. [12:8] ``STEP``, the step size shift (0 to 31).
   * - 0x2, 0xA
     - ``WEIGHT_I``
     - RW
     - 18-bit weight, in-phase. Reads sign-extended. A write wins over the
       update in the same cycle.
   * - 0x3, 0xB
     - ``WEIGHT_Q``
     - RW
     - 18-bit weight, quadrature. As ``WEIGHT_I``.
   * - 0x4, 0xC
     - ``PHASE``
     - RW
     - Phase accumulator. A read returns its value in the read cycle. A
       write loads it.
   * - 0x6
     - ``SYNC``
     - WO
     - Any write clears the phase accumulator of every notch in the tile.
   * - 0x7
     - ``LO_DELAY``
     - RW
     - [1:0] sets the LO delay of every notch in the tile to 6 + this
       value.

SRAM map
--------

The SRAM holds four contexts of 16 notch records, two words each, in
words 0 to 127. Record ``j = 2t + n`` holds notch ``n`` of tile ``t``. In
release 1.0, with one notch per tile, odd records are written as zero. In
the derivative the odd records hold notch 1 of each tile and are saved and
restored like the even ones. Words 128 to 255 are
free for software and MBIST.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Word address
     - Content
   * - ``{0, ctx[1:0], j[3:0], 0}``
     - [31:0] ``FREQ``, [32] ``EN``, [33] ``LOCK``, [38:34] ``STEP``,
       [63:39] zero
   * - ``{0, ctx[1:0], j[3:0], 1}``
     - [17:0] ``WEIGHT_I``, [35:18] ``WEIGHT_Q``, [63:36] ``PHASE[31:4]``
