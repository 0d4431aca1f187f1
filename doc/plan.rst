Picrite-ANC plan
================

Picrite-ANC cancels strong narrowband interferers (FM stations, LTE
carriers, ingress) at the full-band ADC output of a DOCSIS 4.0 cable modem,
ahead of channelization. It takes four real 12-bit samples per cycle of a
1.0 GHz clock (4.0 GS/s), subtracts an estimate built by a bank of adaptive
notches, and hands four cleaned samples per cycle to the channelizer.

The block is built in ASAP7 and signed off at SS, 0.63 V, 100 C. It has two
hardened levels. The tile ``anc_tile`` holds ``NOTCHES`` notches and is
placed eight times on the switchable rail VDD_NB. The top ``picrite_anc``
holds the input and output registers, the estimate tree, the error stage,
the isolation clamps, the AHB slave, the context controller, MBIST and one
256x64 SRAM, on the always-on rail VDD_AON. Ports and registers are in the
Picrite-ANC interface document.

``NOTCHES`` may be 1 or 2, and throughput is four samples per cycle either
way. It was set from the first synthesis of the tile, to the value whose
cell count lies nearest the planned 24,000 cells: 37,685 cells with two
notches and 19,291 with one (the tile's synthesis record in ``runs/``). The
block is therefore built with one notch per tile and tracks eight carriers.
The notch is larger than first estimated mainly because each notch holds
sixteen quarter-wave table lookups and eight 12x10 multipliers. Everything
below holds for both settings, and the second notch's registers, records
and share are described for a two-notch build.

Notch datapath
--------------

Each notch runs a numerically controlled oscillator (NCO) at its carrier,
correlates the sign of the error with the NCO's cosine and sine, and
integrates that into a complex weight. The weight times the LO is the
notch's estimate of its carrier. All arithmetic is two's complement and
every shift right is arithmetic (it rounds toward minus infinity) unless a
rounding is stated.

NCO
~~~

The phase accumulator ``acc`` is 32 bits and advances by ``4f`` each cycle,
modulo 2^32. The four phases of a cycle are ``acc + k*f`` for ``k`` = 0 to 3.
We keep ``f`` and ``3f`` in registers (``3f`` is computed when ``FREQ`` is
written), so each phase is a single 32-bit add.

The LO uses the top ten bits of each phase, ``p = phase[31:22]``. A
quarter-wave table of 256 nine-bit entries

    ``T[i] = round(511 * sin(2*pi*(i + 0.5) / 1024))``, ``i`` = 0 to 255

gives values from 2 to 511. The half-step offset makes the table exactly
symmetric, so the four quadrants need no special cases. With ``q =
p[9:8]`` and ``i = p[7:0]``:

.. list-table::
   :header-rows: 1

   * - ``q``
     - sine
     - cosine
   * - 0
     - ``T[i]``
     - ``T[255-i]``
   * - 1
     - ``T[255-i]``
     - ``-T[i]``
   * - 2
     - ``-T[i]``
     - ``-T[255-i]``
   * - 3
     - ``-T[255-i]``
     - ``T[i]``

Cosine and sine are 10-bit signed values in -511 to 511. For example
``p`` = 0 gives cosine 511 and sine 2. The model in ``model/`` computes the
table with the same formula, and Python's ``round`` never meets a tie here.

Remix
~~~~~

The weight ``w`` (18 bits for I and for Q) is rounded to 12 bits with
saturation:

    ``wr = clamp((w + 32) >> 6, -2047, 2047)``

Saturating to plus or minus 2047 keeps a weight near full scale from
rounding over to -2048. The notch's share of lane ``k`` is

    ``share_k = (wr_I * cos_k + wr_Q * sin_k) >> 5``

which fits 17 bits. One LSB of ``wr`` is then close to one LSB of sample
amplitude (511/512). A share is forced to zero unless the notch is enabled
and its run count (below) is at least 4.

Tile sum
~~~~~~~~

The tile adds its notches' shares per lane and saturates to 16 bits, with
4 fraction bits:

    ``est_k = clamp(share0_k + share1_k, -32768, 32767)``

Two carriers of 1,200 and 1,000 LSB peaking together give 35,200 in the
sum, which saturates to 32,767 instead of wrapping.

Error stage
~~~~~~~~~~~

The top adds the eight tile estimates per lane into a 19-bit sum ``S_k``
(pairs of tiles in a row first, then the four rows), rounds it back to the
sample grid and subtracts:

    ``e_k = clamp(x_k - ((S_k + 8) >> 4), -2048, 2047)``

``e_k`` is both the error fed back to the notches and the output sample.
The sign broadcast to the tiles is ``err_sign[k] = 1`` when ``e_k < 0``. An
error of zero counts as positive.

Downmix and update
~~~~~~~~~~~~~~~~~~

With ``s_k = -1`` for a negative error and ``+1`` otherwise, and the LO of
the same samples (``cosd``, ``sind``, taken from the delay line), the
gradient is

    ``g_I = sum over k of s_k * cosd_k`` and ``g_Q = sum over k of s_k * sind_k``

which lies in -2044 to 2044. The gradient is zero when the error group is
not valid, when ``hold`` is high, when the notch's ``LOCK`` is set, or when
the notch's run count is below 12. The update is

    ``w = clamp(w + ((g * 64) >> STEP), -131072, 131071)``

done for I and Q alike. With ``STEP`` = 6 the weight moves by ``g`` itself,
which is ``g/64`` LSB of ``wr``. The step is discussed under loop
stability.

Run count and clock gating
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each notch has a 4-bit run count, cleared while ``EN`` is 0 and counting
up to 15 while it is 1. The thresholds of 4 (share) and 12 (gradient) are
one cycle beyond the moment at which the product and LO delay pipelines
are refilled after their clock gate opens, so the gates never change a
result. For the same reason the model does not model the gates.

The tile clock splits at its root. An ungated branch holds the port flops,
the registers, the weights, the phase accumulators, the run counts and
``est``. A root clock gate, and below it one gate per notch, clock the
phase, LO, delay line, gradient, rounded weight and product registers. A
notch's gate is enabled while ``EN`` is 1, for 4 cycles after ``EN`` falls,
and while the tile's reset is asserted. The root gate is enabled when any
notch gate is. Because the accumulators are on the ungated branch, a
clock-gated notch keeps its phase.

Notch pipeline
~~~~~~~~~~~~~~

A register's value "after edge t" is what it holds between edges ``t`` and
``t+1``. Per notch:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Register
     - Next value
   * - ``acc``
     - ``PHASE`` write data, 0 on a ``SYNC`` write, else ``acc + 4f``
   * - ``ph_k``
     - ``(acc + k*f)[31:22]``
   * - ``lo_k``
     - table of ``ph_k``
   * - ``dl_1 .. dl_9``
     - ``dl_1 = ph``, ``dl_i = dl_(i-1)``
   * - ``lod_k``
     - table of ``dl_D``, where ``D = 6 + LO_DELAY``
   * - ``grad``
     - from ``lod`` and the port flops ``err_sign``, ``err_valid``, ``hold``
   * - ``w``
     - update from ``grad``, or the written value
   * - ``wr``
     - rounded ``w``
   * - ``prod_k``
     - ``wr_I * cos_k`` and ``wr_Q * sin_k`` from ``lo_k``
   * - ``est`` (tile)
     - saturated sum of the shares, from ``prod``

With ``D`` = 6 the delay line hands the gradient exactly the LO that built
the estimate of the same samples: that LO sat in ``lo`` six edges earlier.

Pipeline and loop latency
-------------------------

Edge 0 is the edge at which the top's input register captures a group.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Edge
     - Register
     - Level and place
   * - 0
     - ``smp_in_q``
     - top, north end of the spine
   * - 1
     - ``err_q``
     - top, spine centre
   * - 2
     - ``smp_out_q``; tile ``err_sign`` port flops
     - top south edge; tile port edge
   * - 3
     - ``grad``
     - tile
   * - 4
     - ``w``
     - tile
   * - 5
     - ``wr``
     - tile
   * - 6
     - ``prod``
     - tile
   * - 7
     - ``est``
     - tile port edge
   * - 8
     - ``pair_q``
     - top, spine beside each tile row
   * - 9
     - ``sum_q``
     - top, spine centre
   * - 10
     - ``err_q``
     - top, spine centre
   * - 11
     - ``smp_out_q``
     - top, south edge

A sample captured at edge 0 leaves uncorrected at edge 2, and the first
correction built from its error leaves at edge 11. The loop latency is
therefore 11 cycles against the limit of 14. The testbench measures it with
the input held invalid and a notch enabled at ``f`` = 0: one valid group of
+1000 is sent, and the first output that differs from the input marks the
latency. It prints ``FIGURE loop_latency_cycles N``.

The error-to-error recursion is 9 cycles, which is the DLMS delay. A stage
added at the top after the tile is hardened is matched by ``CTRL.LO_DELAY``.

Loop stability and step size
----------------------------

The gradient of a carrier well above the rest of the band has a magnitude
of about ``4 * 511 * 2/pi = 1301`` per cycle, so the weight moves by about
``1301 / 2^STEP`` LSB of ``wr`` per cycle while it converges. After
convergence the sign-error loop keeps moving the weight for a loop delay
(9 cycles) after each zero crossing of its error, so the residual carrier
dithers by several steps. In the model's runs ``STEP`` = 8 settles from
1,000 LSB in about 300 cycles and dithers by about 35 LSB peak, and
``STEP`` = 10 settles in about 800 cycles and dithers by 10 to 12 LSB.
``STEP`` = 6 dithers by about 120 LSB, so the useful range is 8 to 14. A
stage added to the loop scales the dither by ``(9 + stages) / 9``.

The update shift rounds toward minus infinity, so at a large ``STEP`` a
small negative gradient still moves the weight by -1. This is a small
negative bias on the weights, accepted but not yet measured.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Uncertainty (hold, setup)
     - Drives
   * - ``clk_smp``
     - 1.0 ns
     - 8 ps, 30 ps
     - datapath, tiles, SRAM, context controller, MBIST
   * - ``hclk``
     - 2.5 ns, asynchronous
     - 8 ps, 75 ps
     - AHB slave
   * - both, scan shift
     - 10 ns
     - as above
     - scan chains, one clock domain per chain

Each level is timed in its own modes. A mode's SDC names the mode and
reads the level's common constraints, which hold the test controls by case
analysis. The tile has only func and shift, because in tiles_off its rail
is off and the top times the clamps that hold the tile outputs low.

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Clocks (period)
     - Case analysis
   * - ``anc_tile``
     - func
     - ``clk_smp`` (1.0 ns)
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - ``anc_tile``
     - shift
     - ``clk_smp`` (10 ns)
     - ``scan_en`` = 1, ``test_mode`` = 1
   * - ``picrite_anc``
     - func
     - ``clk_smp`` (1.0 ns), ``hclk`` (2.5 ns)
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - ``picrite_anc``
     - shift
     - ``clk_smp`` (10 ns), ``hclk`` (10 ns)
     - ``scan_en`` = 1, ``test_mode`` = 1
   * - ``picrite_anc``
     - tiles_off
     - ``clk_smp`` (1.0 ns), ``hclk`` (2.5 ns)
     - ``scan_en`` = 0, ``test_mode`` = 0, ``pass`` = 0 on all 800 clamps

Read alone, the common constraints give the flow's own mode, which holds
neither ``scan_en`` nor ``test_mode``, so that the flow repairs the shift
paths as well.

``rst_smp_n`` is asserted asynchronously and released through a two-flop
synchronizer in the ``clk_smp`` domain. ``hresetn`` comes from the AHB-Lite
fabric, which releases it on an ``hclk`` edge, so it resets the ``hclk``
side directly and the slave takes the first transfer after the release. The
flops behind both resets use synchronous reset, since the kit's scan flops
have no asynchronous reset. As AHB-Lite requires, the slave drives
``ahb_hreadyout`` high throughout its reset.

``rst_smp_n`` alone resets the whole ``clk_smp`` side: the datapath, the
context controller (to OFF, with the tiles isolated, unclocked, held in
reset and unpowered), MBIST, every ``CTX_VALID`` bit and the ``clk_smp``
half of the crossing. The SRAM contents are kept. ``hresetn`` alone resets
the AHB slave and the ``hclk`` half of the crossing. Neither reset touches
the other domain's state.

Each domain's reset state is passed to the other through two flops, both
assertion and release, so that no running flop samples an asynchronous
edge. The ``hclk`` side's state is a register that samples ``hresetn``.
While the ``clk_smp`` side is in reset, as seen in ``hclk``, the AHB
slave ends a waiting transfer with ERROR and answers new ``clk_smp``
accesses with ERROR. While the ``hclk`` side is in reset, as seen in
``clk_smp``, the ``clk_smp`` side drops its acknowledge and starts no new
access. An access that it had already started completes inside the
``clk_smp`` domain.

The minimum lengths cover the synchronizer, the two-flop passage to the
other domain at its slowest clock, and a full return of the handshake to
idle:

* ``rst_smp_n``: 32 ``clk_smp`` cycles (32 ns, about 13 ``hclk`` cycles).
* ``hresetn``: 16 ``hclk`` cycles (40 ns).
* tile ``rst_n``: 16 tile clock cycles, with the tile clock running.

Crossing
--------

AHB accesses to the ``clk_smp`` side use one four-phase request and
acknowledge handshake. The ``hclk`` side holds address, write flag and
data stable while ``req`` is high. The ``clk_smp`` side synchronizes
``req`` through two flops and acts only on its rising edge, so a request
still high after a ``clk_smp`` reset is never done twice (its edge
detector resets to "seen"). It returns read data and an error flag, held
stable while ``ack`` is high. The ``hclk`` side synchronizes ``ack``
through two flops, completes the transfer, drops ``req``, and waits for
``ack`` to fall before the next request.

The held data must stay put under either reset as well. An ``hclk`` reset
drops ``req`` at once, but the ``clk_smp`` side still sees it high for up
to two of its edges and may start an access then. In the same way the
``hclk`` side may complete from an ``ack`` that it saw before a ``clk_smp``
reset reached it. The address, write flag and data registers therefore load
only when the slave takes a new transfer, and an ``hclk`` reset clears them
only at its third edge, 5 ns after it dropped ``req`` and so after the
latest edge at which the ``clk_smp`` side could start from them (two of its
edges and the crossing's 1 ns bound). The read data and error registers
load only when an access ends, and a ``clk_smp`` reset clears them only
once it sees ``req`` low, since the ``hclk`` side completes only while
``req`` is high. A reset can then cut an access short, but never hands the
other side a value that was not sent, and every register is known after
both resets. The exceptions in the SDC rest on this: each path
from a held register to the register that captures it is bounded to one
``clk_smp`` period by ``set_max_delay -ignore_clock_latency`` and has no
hold check, since capture comes at least two edges of the capturing clock
after the data settle. The sign-off configuration lists the same paths as
qualified crossings with this reason. A simulation assertion in the
``clk_smp`` half checks that the request data hold at every edge at which
an access may start, and the bench's ``resets`` run sweeps both resets
across transfers.

Besides the handshake and the two reset states, ``pwr_nb_good`` and the
interrupt level (``STATUS`` events and ``IRQ_EN``, computed in ``clk_smp``)
each pass through a two-flop synchronizer. Nothing else crosses.

Power domains and sequencing
----------------------------

VDD_NB feeds all eight tiles and is switched by an external regulator.
VDD_AON feeds the top and the SRAM. Both run at 0.7 V nominal, so there are
no level shifters.

Every tile output (estimates, register read data, scan outputs) passes one
AND clamp in the top, an instance of ``anc_iso_clamp``. The clamps pass
data while ``iso_en`` is low or ``test_mode`` is high. ``iso_en`` is a
``clk_smp`` register on VDD_AON that resets to 1. All 800 clamps take their
enable from it within one cycle, and the paths from it through the clamps
to the pair registers are timed in the functional mode. A clamped estimate
reads zero, so samples then pass through uncorrected. ``pwr_nb_on`` is its
register ORed with ``test_mode``.

The context controller runs on ``clk_smp`` and sequences the tiles through
five states.

Power-down, from ON, with context ``c = CTRL.CTX``:

1. Assert hold to all tiles and wait 8 cycles for the last update. The
   top's ``hold`` output rises after the edge that follows the one at
   which ``STATE`` turns SAVE.
2. Save the 16 notches in record order. For each, read ``FREQ``,
   ``NCTRL``, ``WEIGHT_I``, ``WEIGHT_Q`` and ``PHASE`` over the tile bus
   and write the two words of the record.
3. On one edge, set ``CTX_VALID[c]`` and ``SEQ_DONE``, assert ``iso_en``
   and tile ``rst_n``, stop the tile clock gates, drop ``pwr_nb_on`` and
   turn the state to OFF.

Power-up, from OFF, with context ``c``:

1. Wait until the synchronized ``pwr_nb_good`` has been low since
   ``pwr_nb_on`` last fell. A regulator still acting on the last off
   command is never taken for a new power-good.
2. Raise ``pwr_nb_on`` and wait for the synchronized ``pwr_nb_good``. Edge
   ``g`` is the first ``clk_smp`` edge that samples ``pwr_nb_good`` high.
3. Start the tile clocks with tile ``rst_n`` asserted, hold it 16 cycles,
   and release it.
4. Broadcast ``CTRL.LO_DELAY`` to every tile.
5. If ``CTX_VALID[c]`` is set, restore the 16 records. Otherwise the
   notches stay as reset left them (disabled, weights zero).
6. Wait 16 cycles, then release hold and ``iso_en`` together after edge
   ``g+691`` (``g+51`` without a valid context). ``STATE`` turns ON and
   ``SEQ_DONE`` is set on that edge.

Phase restore
~~~~~~~~~~~~~

The accumulators run on while the other registers of a notch are read, and
the sixteen phases are read and written at different times. A restored
phase must equal the value that the accumulator would hold had it run on
through the gap. The controller therefore advances each phase by the number
of cycles between its own read and its own write in the tile:

    ``PHASE_new = saved + 4f * (Tw - Tr) mod 2^32``

where ``Tr`` is the cycle whose accumulator value the read returned and
``Tw`` is the cycle after the write's load edge. A 30-bit count of cycles
suffices because ``4f * N`` modulo 2^32 depends only on ``N`` modulo 2^30.
The saved phase keeps bits [31:4], so the restored phase is exact to 16
units of 2^-32 turn. Example: a 100 MHz carrier (``4f`` = 0.1 turn per
cycle) read five cycles earlier than the common count would assume would
come back half a turn off and double the carrier. The testbench checks the
restore with a gap that is not a multiple of the carrier period.

Context validity
~~~~~~~~~~~~~~~~

``CTX_VALID[c]`` is set when a save of context ``c`` completes, and cleared
by ``rst_smp_n``, by ``MBIST_START`` (all four bits) and by an AHB write
into the context's words. MBIST and a save or restore never overlap,
because each command is refused while the other runs.

SRAM arbitration
~~~~~~~~~~~~~~~~

The SRAM has one port, on ``clk_smp``. The context controller has it first,
then MBIST, then the AHB window. The SRAM wrapper captures the read data
only in the cycle after a read, because the macro's output is undefined in
other cycles.

MBIST
-----

MBIST runs March C- over all 256 words with the backgrounds all-zero and
all-one: up (w0), up (r0, w1), up (r1, w0), down (r0, w1), down (r1, w0),
up (r0), which is 2,560 accesses. Any read that differs sets
``MBIST_FAIL``. The end sets ``MBIST_DONE``. MBIST overwrites every word,
so it clears every ``CTX_VALID`` bit when it starts.

Test
----

Every functional flop is a scan flop. Chains are stitched in the layout by
the flow's own script, one clock domain per chain and at most 600 flops
each. Each tile has four chains, and the top three on ``clk_smp`` and one on
``hclk``. The clock gates take ``test_mode`` on their test enable. Scan
requires power-good on VDD_NB, and a functional reset follows test mode.
MBIST is started and read over AHB.

Floorplan
---------

The tiles stand in two columns of four either side of the top's central
spine. The right column is mirrored about the vertical axis, so that every
tile's port edge faces the spine. Samples enter at the north end of the
spine and leave at its south end. AHB, power control and scan pins are on
the west edge, at the channel rows.

.. code-block:: text

        north: smp_in, clk_smp, rst_smp_n
   +--------+-----------+--------+
   | tile 0 | in regs   | tile 1 |
   |        | pair row0 |  (MY)  |
   +--ch----+-----------+--ch----+
   | tile 2 | SRAM      | tile 3 |
   +--ch----+ sum, err  +--ch----+
   | tile 4 | ctx, AHB  | tile 5 |
   +--ch----+ MBIST     +--ch----+
   | tile 6 | out regs  | tile 7 |
   +--------+-----------+--------+
        south: smp_out

Tile ``2r`` is the left tile of row ``r`` and tile ``2r+1`` the right one.
Pair row ``r`` adds those two.

The sizes follow from the synthesized tile. Its 2,317 um2 of cells after
the scan swap need a core of 3,995 um2 at 58%, which as a 2:1 rectangle
with a 1.08 um margin gives a tile of 46.2 x 92.3 um. The spine is 35 um
wide (the SRAM's 16.7 um, 3.5 um to the tile column, and about 15 um of
logic and hold buffers in front of its pins), and the channels are 10.2 um,
enough for the west-edge signals of one row to reach the spine on M4 to
M7. Two columns, the spine and a 2.16 um edge on each side give a die width
of 131.8 um, and four rows, three channels and the edges a height of
404.5 um.

The tile is a 2:1 rectangle with its long edge vertical, placed at 58%
starting utilization. Its signal routing uses M1 to M6, and its grid uses
M1, M2, M5 and M6 with pins on M6. Its signal pins are on M4 and M6 along
the spine-facing edge. The top routes signals on M1 to M7 and power on M8
and M9. Channels between tiles in a column are at most 12 um wide.

The SRAM (16.72 x 42 um, all pins on one 42 um edge on M4, M1 to M4
blocked) stands 3 to 4 um from the left tile column with its pin edge
toward the spine logic. The sum and error stage sit beside it at
mid-height, so the longest estimate and broadcast wires are about 1.5 tile
heights. The SRAM inputs need about 50 ps of hold at every corner, and the
space in front of its pins is left for their hold buffers.

Bumps are on a 50 um pitch: one column over each tile column with VDD_NB
and VSS alternating, and one over the spine with VDD_AON and VSS
alternating. Each bump is modelled by its 16 um pad footprint on the M9
straps.

Clock tree
----------

Each tile's clock comes from its own clock gate in the spine
(``g_tile[i].u_icg``), which the context controller stops while the tiles
are off. The flow places every gate beside its tile's ``clk_smp`` pin, just
outside the tile's halo, so that it drives only a few um of wire and the
pin's 5.9 fF. It then sizes the gate until the slew at the tile pin is at
most 45 ps at SS.

That budget comes from the tile's own constraints. They model the tile's
clock port as driven by an ICGx2 whose clock input sees a 60 ps
transition, the top's leaf slew at SS, which gives 41 to 49 ps at the port
of the routed tile. A 45 ps budget at the top therefore keeps the tile's
clock no slower than the one it was closed with. The top's clock report
(``4_cts_arrival.rpt`` and its later copies) shows the slew and arrival at
every tile's clock pin against the budget, at SS and FF.

The tree builder balances the gates against the top's registers through
the insertion delay in the tile's timing model (about 230 ps at SS and
130 ps at FF), but with the gates beside the pins it still left some
tiles' registers over 20 ps early. The flow therefore delays each gate's
clock input with BUFx2 cells until the tile's registers (pin arrival plus
the model's insertion) are no more than 10 ps ahead of the mean of the
top's registers at SS. The buffers and the tile's tree scale differently
with the corner, so at FF the tiles stay up to 20 ps early. Both corners
are timed with the tile's models, so the top's repair sees that offset. On
the routed top every gate is an ICGx3 with 37 to 40 ps at its tile's pin at
SS, and by the tile model the tiles' registers lie between 13 ps early
and 18 ps late at SS. Flat timing reads them about 21 ps early on average
at SS and 26 ps at FF, a difference that the closure record in ``runs/``
lists as open.

Hold inside the tile is closed with a margin of 15 ps. 8 ps serve the tile
alone, as in the top. The other 7 ps cover the difference between the tile
alone and the tile in the top: before the gates were placed and balanced,
flat timing at FF read the tile's internal hold as +0.3 ps against +6.6 ps
alone (commit ``65ca8f0``).

Sign-off counts every port budget from the register nearest the mean
clock arrival of the level's registers. Timed hierarchically, with the
tiles as models, those are the top's own 1,280 registers. Timed flat, the
tiles' 8,608 registers join them and outweigh them, so the reference moves
by the tiles' mean offset. Before the tile clocks were balanced it moved
28 ps earlier at FF, and the ADC inputs missed hold flat by 13.8 ps while
they held by 5.9 ps hierarchically. With the tile clocks balanced the
flat reference lies about 22 ps before the top's mean at FF. The top's
flow repairs input hold with a margin of 30 ps, and its ECO with 20 ps, so
that the inputs hold against both references with the 450 ps input budget
unchanged.

Budgets
-------

Static IR drop is limited to 3% at 1.25 times the peak workload power.
Drop is linear in current, so that is 2.4% at the workload's own power. The
drops of the two levels add, and we give the tile 0.5% and the top 1.9%.
VSS is held to the same limits. The SRAM is counted at 3 mW, which is
3.75 mW at 1.25 times the workload power. The IR check of sign-off counts
it more severely. It adds the 3 mW of ``macro_mw`` in the top's limits to
the SRAM's own Liberty power at the workload (2.82 mW at TT in the top's
sign-off run, ``build/signoff_picrite_anc``), which gives 5.82 mW, and it
applies no factor of its own, because the shares above already hold the
1.25. Scaled to 1.25 times, the SRAM is judged at 7.27 mW against the
specification's 3.75 mW.

Tile port budgets follow from the top paths that meet each port. Both ends
are flops, and the top's share of the cycle includes its tree to eight
tiles and the clamps.

.. list-table::
   :header-rows: 1

   * - Tile ports
     - Top path
     - Tile budget (ns, max)
   * - ``err_sign``, ``err_valid``, ``hold``
     - ``err_q`` at spine centre, broadcast to eight tiles, about 150 um
     - input 0.50
   * - ``reg_*``, ``rst_n``
     - context controller registers to eight tiles
     - input 0.50
   * - ``est``
     - clamp, 17-bit pair add, ``pair_q``
     - output 0.55
   * - ``reg_rdata``
     - clamp, OR of eight tiles, capture register
     - output 0.50

The scan and test ports of the tile have 0.50 ns each way. The tile keeps
these budgets in shift, where they leave it over 9 ns of the 10 ns clock,
while the top's ports have 2.5 ns each way there.

Other budgets are the specification's limits: SLVT at most 25% of cells at
each level, idle standard-cell power with all notches disabled at most 15%
of the full load, and a loop latency of at most 14 cycles.

RTL freeze
----------

The RTL is frozen at commit ``fffd7b8``. Its last change before the freeze
was the ``clk_smp`` half of the AHB crossing: an access cut by an ``hclk``
reset had its end acknowledged to the next request, so a register read in
the first cycle after ``hresetn`` could return the cut access's data. The
``resets`` run now makes that access. Any later change to ``rtl/`` must
name the report, review finding or failing test that calls for it.

The top's RTL changed once after the freeze, for five faults that the
design review lists as T1 to T5, each with the bench check that failed
before the change. The tile's RTL has not changed since the freeze.

Sixteen-carrier derivative
--------------------------

The derivative tracks sixteen carriers. It is the planned configuration of
two notches in each of the eight tiles, built beside release 1.0 from the
same RTL, and it keeps 1.0's ports, clocks, modes, port budgets and
targets. Its levels are ``anc_tile2``, the two-notch tile hardened under
that name (``rtl/anc_tile2.sv`` sets ``NOTCHES = 2`` on ``anc_tile``), and
``picrite_anc16``, a top that instantiates it. Both tops take their ports
and logic from ``rtl/picrite_anc_ports.svh`` and ``rtl/picrite_anc_body.svh``,
so they differ only in the tile master, ``NOTCHES`` and the isolation
enables. ``make PRODUCT=picrite_anc16`` builds the derivative in
``build/sixteen`` with the same scripts and its own level settings.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0
     - Derivative
   * - Notches per tile, carriers
     - 1, 8
     - 2, 16
   * - ``ID``
     - ``0x414E_4301``
     - ``0x414E_4302``
   * - Tile cells at synthesis
     - 19,291 (release 1.0), 19,166 (release 1.0.1)
     - 36,726
   * - Tile flops
     - 1,076
     - 2,011
   * - Tile cell area after the scan swap
     - 2,317 um2
     - 4,425 um2
   * - Tile outline at 58%, 2:1
     - 46.2 x 92.3 um
     - 63.5 x 126.9 um
   * - Die
     - 131.8 x 404.5 um
     - about 166.3 x 542.5 um
   * - SRAM records in use
     - 8 of 16 (even records)
     - 16 of 16
   * - Isolation enables
     - one ``iso_en``
     - one per tile row
   * - LO delay registers per tile
     - one
     - one per notch

What stays: the pipeline and its eleven-cycle loop, the tile's port list
and port budgets, the SRAM map and context controller, the AHB slave, the
clock gates and the modes. The tile sum already adds both notch shares and
saturates at 16 bits before ``est_q``, so the second notch adds no stage.

Outline. The synthesized two-notch tile has 4,425 um2 of cells after the
scan swap, which needs a core of 7,629 um2 at 58%. As a 2:1 rectangle
with the 1.08 um margin this gives 63.5 x 126.9 um. Two columns, the same
35 um spine and 2.16 um edges give a die width of about 166.3 um. Four
rows, three channels of about 10.2 um and the edges give a height of
about 542.5 um. The channels stay below the 12 um limit and carry one
row's west-edge signals, as in 1.0. The early studies of the derivative
were made on the outline of an earlier synthesis, 64.8 x 129.6 um on a
168.9 x 553.5 um die.

Wires and stages. The longer die moves the far tile ports about 275 um from
``err_q`` at the spine centre (about 200 um in 1.0), and the pair sums of
rows 0 and 3 about 210 um from ``sum_q``. At 0.4 to 0.75 ps/um of buffered
wire, the broadcast takes 110 to 210 ps of the 500 ps that the tile's input
budget leaves the top, and the register bus and ``reg_rdata`` the same
share of theirs. ``pair_q`` to ``sum_q`` has a whole cycle. No stage is
added, so the loop latency stays 11 cycles, the LO delay reset value and
its range of 6 to 9 cycles are unchanged, and so is the step range derived
in Loop stability and step size. Should layout need a repeater stage on the
broadcast or the estimates, the LO delay register absorbs up to three
stages inside the 14-cycle bound, and the step range is derived again for
the delay used.

Tile clocks. Flat timing counts the port budgets from a tile register,
so each tile's registers must stay close to the top's at both corners:
within 10 ps at FF and 25 ps at SS. After the derivative's tree a stage of
its own (``4_1_tile_clocks``) takes the tree's delay buffers off the tile
clock gates and gives each gate a new chain of SLVT buffers, with the
gate itself in SLVT, since an SLVT buffer loses about as much of its delay
from SS to FF as the top's tree does (39% against 38%) where an RVT one
loses half. It times the tile side of the tree with a clock-wire
capacitance of 0.095 fF/um and the register side with 0.13 fF/um, as the
extraction of a routed top gave them: the long trunks that feed the outer
rows run through the sparse spine, and the leaf nets among the logic. The
routed database is then only checked against the same window. A later
stage moves any driver whose net reaches a load above 300 ps to a faster
flavour. The last one moves each register that the tree left on a trunk
net to the trunk's nearest leaf buffer and splits a net still over 300 ps
with a buffer halfway to its loads. It then takes the tree's
double-spacing rule off the clock nets, which keep their wires, routes only
the nets that it edited, and repeats the swaps on the new wiring.

Register copies. Two static fanouts grow with the derivative and are split
in its RTL. Notch 1 gets its own copy of the LO delay register, loaded by
the same bus write, because one register driving the 80 tap selects of
both notches across a 127 um tile left the tile without setup margin
after placement. Each tile row gets its own copy of ``iso_en``, loaded at
the same edges, placed beside that row's 200 clamps: a single register
across the 542 um die adds 22 to 56 ps to the path through the clamps and
the pair adder into ``pair_q``, 1.0's worst functional path. The copies are
instances of ``anc_copy_reg``, which synthesis keeps apart until the end,
since it would otherwise merge equal registers. Release 1.0 has none of
the copies. Its tile still synthesizes differently, to 19,166 cells
against 19,291, since the notch's RTL changed around the copy (unused
there) and ABC maps the changed netlist afresh. Its top netlist is
unchanged.

Test. The tile has 2,011 flops in four chains of about 503 each. The top
gains three ``iso_en`` copies and keeps its three ``clk_smp`` chains and
one ``hclk`` chain. A fourth ``clk_smp`` chain is needed only if more than
one estimate-path stage is ever added, since each such stage costs 272
flops.

Power and IR. Tile power is about twice 1.0's (about 19 mW per tile at the
workload, about 165 mW for the block), over a tile of twice the area, so
the tile keeps 1.0's grid density and its drop stays near 1.0's. The top's
VDD_NB straps carry twice the current over a die about 1.4 times as tall.
The 50 um bump pitch fixes the bumps by the die, about 11 per column
against 8, so the straps are sized for the doubled current, and the split
stays 0.5% for the tile and 1.9% for the top at the workload. VDD_AON
reaches the channels only sideways from the spine, and the channels grow
from 46.2 to 63.5 um, so every channel gets VDD_AON straps on M7 between
the columns' VSS and VDD_NB straps, with vias to the M8 VDD_AON strap
above it (VSS already crosses the channels on M7), and the early top-grid
IR study is repeated on the derivative's die with the channel loads in
(``runs/early_ir.rst``).

Clock. The tile's timing view carries its tree's insertion delay, which
the top uses to balance each tile's clock gate against its own registers.
The view writer once left the clock port's modelled ICGx2 driver in the
model (about 20 ps at SS), so the top placed 1.0's tile registers about
21 ps ahead of its own at SS and 26 ps at FF while its report showed them
balanced. The views are now written with the port drivers left out and the
clock pin given the slew that the top's gate gives it (40 ps at SS, 20 ps
at FF), and the top's clock report then agrees with flat timing within
5 ps. This applies to both designs, and release 1.0 is rebuilt with it as
1.0.1.

Functional ECO 1: output clip counter
-------------------------------------

The error stage saturates an output sample whenever the input minus the
estimate leaves the 12-bit range, which happens when a carrier sits near
full scale or a notch overshoots while it converges. Firmware had no way to
see this. Release 1.2 adds ``CLIP_COUNT`` at 0x014 and sets the ``ID``
revision to 1 (Picrite-ANC interface, section "Output clip count"). It is
built as a functional ECO on the routed ``picrite_anc`` of release 1.0.2,
the way a late function goes into a design that is already routed. The
tile, the derivative and releases 1.0.2 and 1.1.1 stay as they are, and so
do the released RTL and flow, so ``make`` still rebuilds 1.0.2's database
byte for byte.

Logic. The counter reads ``err_q``, which is already a register, so that
nothing is added to the loop path from ``sum_q`` and ``smp_in_q`` into
``err_q``, nor to the broadcast. Each of the four samples is tested for
0x7FF or 0x800, the group's count of 0 to 4 is qualified by
``err_valid_q``, and a 16-bit saturating counter adds it in the cycle after
``err_q`` is loaded. A read of 0x014 selects the count into the read-data
register and loads the counter with that same cycle's group count instead
of the sum, so that no sample is lost between two reads. The AHB slave
accepts 0x014, and the ``ID`` constant changes. The new module is
``anc_clip_count``, and ``anc_smp_regs``, ``anc_err_stage``,
``anc_ahb_slave`` and the top body change by a few lines each.

ECO flow. The RTL, model and bench changes are patches in ``eco/``, which
``make eco-src`` applies to a copy under ``build/picrite_anc_eco1/src``.
The stages below each write their own database, and each reruns only when
the content of its inputs changes.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Stage
     - What it does
   * - ``eco-synth``
     - Synthesizes the patched copy with the release's synthesis rule and
       settings.
   * - ``eco-compare``
     - Puts both synthesized netlists, with their registers cut, side by
       side in one AIG and merges it by SAT sweeping in ABC. A register
       whose two D functions end on the same literal is unchanged. ABC
       maps the whole netlist afresh after any change, so a comparison of
       structure alone found 965 of 1,368 registers different. Registers
       that synthesis named after a new wire are paired by function first.
       Any port or macro input whose function changed stops the stage,
       since only register cones are copied.
   * - ``eco-edit``
     - Copies the cones of the changed and new registers from the new
       netlist into a copy of the routed database, hangs each changed
       register on its new cone (behind its hold buffers, which stay),
       sweeps the gates that drive nothing and creates the new flops as
       scan twins. Each group of at most 16 new flops gets its own leaf
       buffer, a copy of the nearest ``clk_smp`` leaf fed from that leaf's
       input net. It stops if any net between ``sum_q`` or ``smp_in_q`` and
       ``err_q`` changes its loads.
   * - ``eco-place``
     - Takes the fillers out (to a list), locks every start cell, and lets
       the detailed placer put the new cells on free sites near their
       start positions, the mean of the pins that they connect to, each
       with a free site on either side. Every untouched net whose wire
       crosses a new cell's M1 or M2 geometry joins the nets to route. The new
       flops join the ``clk_smp`` chain that passes nearest, between two
       neighbouring flops.
   * - ``eco-route``
     - Routes every net globally for fresh guides, removes the wires of
       the touched nets and the guides of every other net, and runs the
       detailed router, which then routes the touched nets against the
       others' wires as they are. The nets of each round's markers are
       routed again in the next round, three rounds at most.
   * - ``eco-repair``
     - Times the extracted layout at SS and FF and repairs setup, hold,
       slew and capacitance with every start cell and untouched net held,
       then places and routes whatever the repair added.
   * - ``eco-final``
     - Puts back every release filler whose sites are still free, fills
       the rest, and writes the netlist, DEF and GDS.
   * - ``eco-views``
     - Writes SPEF, LEF, Liberty at SS, TT and FF (clock-tree paths as in
       1.0.2) and the netlist by the release's own views rule.
   * - ``eco-report``
     - Times the touched clock nets and the loop path at SS on the
       release's and the ECO's database, and stops if an existing clock
       sink moves by more than 2 ps.

Budgets, derived from the comparison before the layout stages ran.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Item
     - Budget
     - Derivation
   * - Registers changed, added, removed
     - 31, 23, 0
     - 9 bits of the read-data register, 7 of the acknowledge data, the
       slave's decode (11 registers) and ``ID`` bit 4 change. The 16
       counter flops are new, and so are 7 read-data bits (6, 7, 11 to 15)
       that were constant zero in 1.0.2 and were removed by synthesis
   * - Cells added
     - at most 480
     - 409 cone cells (76 of them buffers from synthesis), 23 flops and 2
       leaf buffers make 434. About 10% is left for repair buffers
   * - Cells removed
     - at most 130
     - 113 cells of the release's netlist drive only the replaced cones.
       The routed database has its own sizes and buffers, so the count
       there differs a little
   * - Cells moved
     - 0
     - Every start cell is locked during placement
   * - Nets routed again
     - at most 1,000
     - 629 nets change connections (new nets, the leaves that the cones
       read, the nets of removed gates, the clock and scan nets). A new
       cell lands under wires of its neighbours, which must move too. The
       first route left markers on 152 nets, and each later round of the
       stage adds the nets of its markers
   * - Chain length
     - 449 of 600
     - Chain 33 had 426 flops. 23 new flops join it
   * - Leaf buffers
     - 2
     - 23 flops in groups of at most 16, the tree's own cluster size
   * - Loop path slack at SS
     - unchanged
     - No net from ``sum_q`` or ``smp_in_q`` to ``err_q`` gains a load
   * - Counter path slack at SS
     - about +500 ps
     - ``err_q`` to the count register is about 15 gate levels, full-scale
       test, group count, 16-bit add and saturation, about 300 ps at SS
   * - Existing clock sinks
     - within 2 ps
     - The new flops hang on new leaves, so the leaves' input nets gain
       one buffer input each and nothing else
