Sign-off of the first complete layout
=====================================

``make signoff`` empties the flow's build folder, rebuilds the block from
the RTL to the GDS and the hand-off views, runs the sign-off command on every
check in both modes at the three corners, and then runs our own checks: the
scan shift of every chain, the four-state simulation, the clock and
utilization report, the floorplan and scan check with the withdrawn-macro
check on the final views, and the self-tests of our checks. It took three
attempts.

Attempts
--------

- The first stopped at the sign-off command, whose default output folder
  held files of another run::

      SIGNOFF ERROR: .../build/signoff holds files that signoff did not write; give another --out

  The target now writes to ``build/signoff_make``.
- The second ran every check. It failed on two rows of our own making::

      FAIL  mutants      2 of 3 items passed, 542 s
              fail pending/all: nothing fails under the pending row acq_decimator:mutants:all: remove the row
      FAIL  record       14 of 15 items passed, 0 s
              fail listed: 2 figures are not in runs/signoff.csv (--record writes them): bench_bin_rate_pct, bench_ring_rate_pct

  The bench now catches enough mutants, so the row went, and so did the
  four-state row, which passed after the drain tag fix in the RTL. The
  record had been written by a run that left out the bench; it was written
  again with the bench. Note also that the RTL changed during this attempt,
  after synthesis, and our checks at the end rebuilt the layout under them.
  They now take the layout as built.
- The third passed.

Result
------

::

    PASS  slack        45 of 45 items passed, 150 s
    PASS  electrical   19 of 19 items passed, 152 s
            note: 160 listed macro pins are held to the SDC's limits in place of their own
    PASS  routing      6 of 6 items passed, 378 s
    PASS  ir           2 of 2 items passed, 416 s
    PASS  lvs          10 of 10 items passed, 756 s
    PASS  drc          3 of 3 items passed, 1398 s
    SIGNOFF PASS acq_decimator: 30 passed; not applicable: frozen, rebuilt, levels, faults
    scan-shift: every chain passes, and the cut chain fails
    XCHECK PASS
    make signoff: every check passed

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ns)
     - hold WNS (ns)
   * - func
     - ss_100C_1v60
     - 2.934
     - 0.502
   * - func
     - tt_025C_1v80
     - 4.655
     - 0.212
   * - func
     - ff_n40C_1v95
     - 5.179
     - 0.115
   * - shift
     - ss_100C_1v60
     - 6.896
     - 0.502
   * - shift
     - tt_025C_1v80
     - 9.766
     - 0.212
   * - shift
     - ff_n40C_1v95
     - 10.969
     - 0.115

TNS is 0 everywhere. Other figures of the run:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 2,476.64 x 1,651.04 um
   * - utilization (cells, taps and macros over the core)
     - 45.6%
   * - standard cell area, without taps and fill
     - 277,623 um2
   * - router violations, antenna violations
     - 0, 0
   * - wire length, vias
     - 1,588,590 um, 197,140
   * - clock latency at ss, skew, port register skew
     - 3.01 ns, 0.18 ns, 0.09 ns
   * - clock pin slew at tt
     - 103 ps
   * - power on the workload at tt (macros 63.2 mW)
     - 92.4 mW
   * - static IR drop, VDD and VSS
     - 0.29% (5.18 mV) and 0.28% (5.09 mV)
   * - scan chains
     - 1,876, 1,876 and 1,876 flops on acq_clk, 118 on pclk
   * - wall time and largest process of ``make signoff`` on 8 threads
     - 26 min 39 s, 8.6 GB

Not checked
-----------

- The SRAM has a typical Liberty view only, so every slack on an SRAM path,
  the macro power and the IR drop are estimates. The 160 slew-limited SRAM
  pins read 43 to 46.5 ps at the slow corner against their 40 ps limit, and
  are listed with their figures.
- Metal density was not checked (no metal fill is drawn).
- The hand-off SPEF is the flow's own extraction at one corner; sign-off
  extracts its own at each corner.

Release run
-----------

Run signoff-4 repeated ``make signoff`` in a fresh clone of commit b7273ff
(RTL frozen at da8fc0f), with the lock compared against the locked limits.
It gave the same verdict and figures as signoff-3, and the final DEF and
netlist are byte for byte those of signoff-3::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 1314 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS acq_decimator: 30 passed; not applicable: frozen, rebuilt, levels, faults
    scan-shift: every chain passes, and the cut chain fails
    XCHECK PASS
    make signoff: every check passed
    Elapsed (wall clock) time (h:mm:ss or m:ss): 24:32.85
    Maximum resident set size (kbytes): 8550672

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-4
   * - die
     - 2476.64 x 1651.04 um (core 2465.6 x 1640.16 um)
   * - utilization (cells, taps and macros over the core)
     - 45.60%
   * - placed cells (no fill, decap or tap)
     - 21,747
   * - acq_clk latency and skew at ss
     - 3.01 ns, 0.18 ns; port-register skew 0.087 ns
   * - clock-pin slew at tt
     - 103 ps
   * - router violations, antenna violations
     - 0, 0
   * - static IR drop
     - 0.288% (5.18 mV) on VDD, 0.283% (5.09 mV) on VSS (estimate)
   * - power on the workload at tt
     - 92.4 mW, 63.2 mW of it in the SRAMs (estimate)

The abstract LEF of this run leaves the keep-out open below met5, and the GDS
has no placement-blockage layer; both changed after signoff-3 and neither is
read by the sign-off checks.

