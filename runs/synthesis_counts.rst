Synthesis counts and FIFO depth
===============================

The block is synthesized flat at the slow corner (ss_100C_1v60) with the
port budgets, uncertainty and derates of the flow's constraints. Registers
keep their names and polarity, and only flops with a scan twin are allowed,
since every flop but the synchronizer stages is swapped after the floorplan.
``make synth-sweep`` builds depths 8, 12 and 15 flat, passing
``BIN_FIFO_DEPTH`` as a top parameter, and depth 12 once more with the
hierarchy kept for a count by unit.

Counts by unit
--------------

Depth 12, hierarchy kept. Cells are standard cells without the SRAM macros.
Optimization stops at the module borders here, so the total differs a little
from the flat build (15,543 against 15,583 cells).

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
     - area (um2)
   * - ``drain``
     - 4,051
     - 1,230
     - 44,852
   * - ``bin_fifo``
     - 2,605
     - 1,565
     - 39,721
   * - ``mean_scaler``
     - 2,322
     - 407
     - 25,975
   * - ``channel_reducer`` (4)
     - 1,716
     - 536
     - 19,611
   * - ``bank_port`` (8)
     - 1,437
     - 592
     - 20,430
   * - ``rate_control``
     - 805
     - 318
     - 10,687
   * - ``bin_packer``
     - 739
     - 260
     - 9,250
   * - ``capture_ring``
     - 643
     - 191
     - 7,212
   * - ``apb_regs``
     - 503
     - 164
     - 5,839
   * - ``write_arbiter``
     - 418
     - 28
     - 3,884
   * - ``acq_input``
     - 235
     - 118
     - 3,353
   * - ``reset_sync`` (2) and top level
     - 69
     - 6
     - 552
   * - total
     - 15,543
     - 5,415
     - 191,365

The SRAM pin inverters (20 per bank) are counted in ``bank_port``. The
``drain`` and ``bin_fifo`` together hold more than half of the flops, because
the output buffer and every FIFO entry are 130-bit words in flops.

Counts by depth
---------------

Flat builds of the same RTL. Scan twins replace flops one for one, so they
add area but no cells. Taps are counted at the die that each depth derives
(see the floorplan size record), together with the 160 SRAM pin pre-drivers
that the floorplan adds.

.. list-table::
   :header-rows: 1

   * - depth
     - synthesized cells
     - flops swapped
     - taps
     - cells with scan and taps
   * - 8
     - 14,801
     - 4,843
     - 31,883
     - 46,844
   * - 12
     - 15,583
     - 5,359
     - 32,417
     - 48,160
   * - 15
     - 16,232
     - 5,746
     - 32,775
     - 49,167

The first synthesis of the complete RTL gave 15,728 cells at depth 12. The
sweep above is of the RTL that was placed last.

Choice
------

The plan counts the size at the first synthesis, and no depth reaches the
planned 35,000 there: the synthesized count runs from 14,801 at depth 8 to
16,232 at depth 15. We therefore take depth 15, the nearest, and correct the
planned size to the synthesized count rather than add logic. The placed
layout also carries about 32,000 tap cells (a tap every 28 um of row), which
the plan's figure does not include; with them every depth lies above 35,000.
Each FIFO entry moves about 200 cells, and no logic was added or removed to
approach the figure.

The RTL default of ``BIN_FIFO_DEPTH`` is 15, and the Makefile builds that
depth. The RTL that was signed off synthesizes to 16,167 cells at depth 15
(first full pass, run record "Sign-off of the first complete layout").
