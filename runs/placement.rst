Placement at depth 8
====================

This run takes the depth-8 netlist (14,801 cells) through the floorplan, scan
swap, global placement, scan stitching, repair and detailed placement, and
then through the flow check, the floorplan check, equivalence and the early
sign-off run. The commands are ``make all equiv early``.

Timing
------

Slow corner (ss_100C_1v60), placed, estimated wires, ideal clocks, 5% derate
on cells and nets, 10% on the SRAMs, 0.4 ns setup uncertainty. The flow itself
times one set of constraints with both test inputs free. The figures below
read the committed constraints again in each sign-off mode.

.. list-table::
   :header-rows: 1

   * - mode
     - WNS (ns)
     - TNS (ns)
     - worst path
     - hold WNS, both corners (ns)
   * - func
     - 2.000
     - 0
     - ``u_mean_scaler.partial_sum[0]`` to ``part_sum[11]``, 12 cells, 10.44 ns
     - 0.062
   * - shift
     - 6.659
     - 0
     - ``u_apb_regs.shadow_run`` (pclk) to ``u_rate_control.bin_index[16]``, 13.3 ns bound, 5.96 ns
     - 0.084

The target was WNS no worse than -0.67 ns in both modes. Worst endpoint of
each group in the functional mode:

.. list-table::
   :header-rows: 1

   * - group
     - endpoint
     - slack (ns)
   * - acq_clk
     - ``u_mean_scaler.part_sum[11]``
     - 2.00
   * - pclk
     - ``u_apb_regs.pslverr``
     - 7.47
   * - crossings (13.3 ns bound)
     - ``u_rate_control.bin_index[16]``
     - 6.66
   * - resets (13.3 ns bound, recovery)
     - ``g_bank[5].u_bank_port.write_q``
     - 8.13

The worst acq_clk path is a ripple of ten full adders in the scaler's
partial-sum stage. Synthesis chose the ripple because the clock was met with
room to spare, so no RTL change is asked for. Note that these slacks have no
clock tree yet, and the SRAM read path (``dout1`` after the falling edge, into
the capture registers) will move most once the tree is built.

Layout
------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 2,452.26 x 1,634.72 um
   * - utilization, floorplan
     - 45.06%
   * - utilization, placed
     - 45.58%
   * - placed instances
     - 50,102 (31,560 taps, 8 macros)
   * - scan flops, chains
     - 4,843: 1,575 + 1,575 + 1,575 on acq_clk, 118 on pclk
   * - ``scan_en`` port net
     - one load, a buffer tree behind it
   * - cell area, placed (without taps and macros)
     - 232,216 um2
   * - repair at placement
     - 204 buffers in 181 nets, 124 cells resized
   * - SRAM pin slew
     - 43.5 to 45.9 ps (see the SRAM pin slew record)

A trial global route of the placed design (``make congestion``, with the
layer adjustments that the routing stage will use) ends without overflow::

    Layer         Resource        Demand        Usage (%)
    met1            395265         51951           13.14%
    met2            396052         75029           18.94%
    met3            382901         63356           16.55%
    met4            261191         16590            6.35%
    Tightest area (703.8, 552.0) (731.4, 579.6) um: 90% of what detailed routing can fill

Its first routes overflowed by 14,524 tracks, which six rounds of rerouting
removed. The tightest spot lies on the spine edge of bank 5, where the first
port's pins and the request registers meet, so the channel mouths and the
spine edges are the places to watch at routing.

The floorplan check passes: outline 3:2, keep-out free of cells, rows, pins and
supply shapes on met1 to met4, pins on their edges, macros in their rows and
orientations with 58.4 um channels, four chains on the right clocks, routing
layers met1 to met4, supply pins on met5.

Checks
------

- Flow check: no unconstrained endpoint, no constraint that matches nothing,
  macros fixed and legal, every supply pin connected.
- Equivalence of the placed netlist, scan stitched, ``scan_en`` held at 0 and
  ``scan_out`` removed, with the RTL at depth 8: equivalent, in 6 s. A copy
  of the same job with one ``nor2`` of the FIFO turned into a ``nand2`` was
  reported not equivalent.
- Early sign-off with the draft configuration::

      PASS  constrained  19 of 19 items passed, 30 s
      PASS  exceptions   3 of 3 items passed, 30 s
      PASS  sdc          21 of 21 items passed, 31 s
      PASS  placement    2 of 2 items passed, 97 s
      SIGNOFF PARTIAL signoff_draft (not signed off): 5 passed

  The draft adds port budgets for the scan ports, and for every port in the
  shift mode, which the locked limits give for the functional mode only.
- No withdrawn SRAM shape in the kit copy, the netlist, the placed DEF or the
  LEF set.

Run time
--------

On 8 threads, from an empty build folder: kit, synthesis, floorplan,
placement, both checks, timing in both modes and equivalence take 45 s of
wall time, with a peak of 411 MB. The early sign-off run takes 99 s more. The
placement steps themselves take 12 s, global placement being the longest
(5.3 s, 383 MB).

Not checked
-----------

- Hold and timing with a clock tree, routing, extraction, IR drop and DRC
  come with the later stages.
- The SRAM pin slews are estimates on placed wires and miss the 40 ps limit.
- Figures that rest on the SRAM's typical-only view are estimates.
