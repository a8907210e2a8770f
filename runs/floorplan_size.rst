Floorplan size
==============

The die is a 3:2 rectangle whose area makes the standard cells (scan twins,
taps and SRAM pin pre-drivers included) and the eight macros fill 45% of the
core less the keep-out. ``scripts/derive_die.py`` does the sum below from a
synthesized netlist, and takes the density of taps from an earlier floorplan.

Derivation
----------

The die is set from the depth-15 synthesis of the settled RTL (16,160 cells),
with the tap density of the first depth-15 floorplan:

.. list-table::
   :header-rows: 1

   * - item
     - count
     - area (um2)
   * - synthesized standard cells
     - 16,160
     - 201,118
   * - scan twins, extra area
     - 5,746
     - 35,957
   * - SRAM pin pre-drivers (``buf_8``)
     - 160
     - 2,402
   * - taps, 133.0 per 10,000 um2 of rows
     - 32,846
     - 41,097
   * - SRAM macros, 479.78 x 397.5 um
     - 8
     - 1,525,700
   * - total
     -
     - 1,806,275

- The core keeps 12 sites (5.52 um) and two rows (5.44 um) from the die edge,
  so its sides stay on the site and row grid.
- The keep-out is 150 x 150 um at the die corner, of which 144.48 x 144.56 um
  (20,886 um2) lies in the core.
- The smallest core whose utilization does not exceed 45% has 603 rows:
  1,640.16 um high and 2,465.60 um wide, 4,043,979 um2. The total above
  fills 44.90% of it less the keep-out.

This gives ``DIE_AREA = 0 0 2476.64 1651.04`` and
``CORE_AREA = 5.52 5.44 2471.12 1645.60``, a width to height of 1.5000.
The depth-8 outline was 2,452.26 x 1,634.72 um (597 rows). The floorplan
check reads 44.90% at the floorplan and 45.84% on the routed layout, with
the clock tree and repair buffers but without fillers. Sign-off, which
counts over the whole core, reads 45.60%.

Macro rows
----------

- Each row is four macros and three 58 um channels (58.4 um once each macro
  is put on the site grid): 4 x 479.78 + 3 x 58.4 = 2,094 um, starting
  60 um from the core's west edge. The north row ends at x = 2,158.8 and
  the keep-out starts at 2,326.6, which leaves the drain about 310 um beside
  its pins in the east.
- The outer channels are at least 120 um high, enough for the 128 capture
  registers of a row beside ``dout1`` and the 128-bit read bus on met1 and
  met3. The rows are then moved towards the spine until each top edge lies
  0.8 um above a multiple of 6.9 um: the north row's top edge is at 1,518.8 um
  and the south row's at 525.2 um, which leaves outer channels of 126.8 and
  122.3 um.
- The spine between the rows is 596.1 um high.
