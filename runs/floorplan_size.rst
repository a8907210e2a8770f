Floorplan size
==============

The die is a 3:2 rectangle whose area makes the standard cells (scan twins,
taps and SRAM pin pre-drivers included) and the eight macros fill 45% of the
core less the keep-out. ``scripts/derive_die.py`` does the sum below from a
synthesized netlist, and takes the density of taps from an earlier floorplan.

Derivation
----------

The die was set from the depth-8 synthesis of 14,638 cells:

.. list-table::
   :header-rows: 1

   * - item
     - count
     - area (um2)
   * - synthesized standard cells
     - 14,638
     - 173,682
   * - scan twins, extra area
     - 4,655
     - 29,130
   * - SRAM pin pre-drivers (``buf_8``)
     - 160
     - 2,402
   * - taps, 133.8 per 10,000 um2 of rows
     - 31,970
     - 40,001
   * - SRAM macros, 479.78 x 397.5 um
     - 8
     - 1,525,700
   * - total
     -
     - 1,770,916

- The core keeps 12 sites (5.52 um) and two rows (5.44 um) from the die edge,
  so its sides stay on the site and row grid.
- The keep-out is 150 x 150 um at the die corner, of which 144.48 x 144.56 um
  (20,886 um2) lies in the core.
- The smallest core whose utilization does not exceed 45% has 597 rows:
  1,623.84 um high and 2,441.22 um wide, 3,964,151 um2. The total above
  fills 44.91% of it less the keep-out.

This gives ``DIE_AREA = 0 0 2452.26 1634.72`` and
``CORE_AREA = 5.52 5.44 2446.74 1629.28``, a width to height of 1.5001.

Since then the RTL has grown to 14,801 cells at depth 8, which would derive
598 rows (2,455.94 x 1,637.44 um). We keep the first outline. The floorplan
check reads 45.06% at the floorplan and 45.58% after placement, with repair
buffers, on the last run.

Macro rows
----------

- Each row is four macros and three 58 um channels (58.4 um once each macro
  is put on the site grid): 4 x 479.78 + 3 x 58.4 = 2,094 um, starting
  60 um from the core's west edge. This leaves a
  west strip for the input registers and about 290 um in the east for the
  drain, beside its pins and below the keep-out (the north row ends at
  x = 2,158.8, the keep-out starts at 2,302.3).
- The outer channels are at least 120 um high, enough for the 128 capture
  registers of a row beside ``dout1`` and the 128-bit read bus on met1 and
  met3. The rows are then moved towards the spine until each top edge lies
  0.8 um above a multiple of 6.9 um: the north row's top edge is at 1,505.0 um
  and the south row's at 525.2 um.
- The spine between the rows is 582 um high. Most of the logic sits in its
  west half, and the placed density there is the reason the outline has room
  to spare.
