Tile size and the notch count
=============================

The first synthesis of the two-notch tile came out far above the planned
24,000 cells. The notch is larger than estimated because it holds sixteen
quarter-wave table lookups (four phases, cosine and sine, for the remix
and again for the downmix) and eight 12x10 multipliers, and because the
timing-driven mapping adds about 9% of buffers.

The counts come from ``make tile-counts`` on the RTL of commit 49fa106,
which runs the flow's synthesis with the SS Liberty of all three Vt
flavours and builds the two-notch tile in a scratch folder. They are taken
before the scan swap.

.. list-table::
   :header-rows: 1

   * - NOTCHES
     - Cells
     - Buffers
     - Flops
     - SLVT (synthesis)
   * - 2
     - 37,685
     - 3,414
     - 2,009
     - 27.8%
   * - 1
     - 19,291
     - 1,763
     - 1,076
     - 32.5%

One notch lies nearer the planned 24,000 cells (4,709 below it, against
13,685 above for two), so the block is built with ``NOTCHES`` = 1 and
tracks eight carriers. Both settings are within the specification's
range, and the throughput stays four samples per cycle. With one notch,
eight tiles and the top's 10,031 cells give about 164,000 cells in all,
against the requirements' 206,000 estimate.

The synthesized SLVT share is above 25% for both. Placement repairs with
the allowed mix and reports 24.6% for the one-notch tile, and the place
stage stops with an error above 25%. The share after clock tree and
routing is not measured yet.

The two-notch tile was not taken beyond the placement in the record "Tile
placement".
