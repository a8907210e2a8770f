Release 5.0
===========

Release 5.0 mends two faults of the APB side in ``rtl/apb_regs.sv`` and
lays both layouts out again on the changed netlist. ``REVISION`` steps to
0x0000_0400 (base 4, metal 0). Nothing else changes in function.

The faults
----------

``TRIGGER`` copied the trigger index, slot and stop index at the first
``pclk`` edge at which the synchronized ring state read STOPPED with its
edge detector low. That level lags the ring by two to three edges. After an
APB reset the detector restarts at 0, and when ``pclk`` restarts the
synchronizer still holds its old samples, so in both cases the copy could
fire after the ring had left STOPPED and the next capture had rewritten
the fields. The fields are now sampled at the edges at which the ring
state's synchronizer samples, while the synchronized state is not IDLE, and
follow its two stages. ``TRIGGER`` takes a sample only when the ring state
of the same edge reads STOPPED (specification, Crossings).

The shadow, P and ``TRIGGER`` were settled by the APB reset at the first
edge after the synchronizer released: the shadow and P clear came from a
flop that outlasted the reset by one cycle, and ``TRIGGER`` reloaded at the
first edge out of its asynchronous reset. The first transfer takes its read
data at that same edge, so a read held through the reset returned the value
from before the clear or the reload. They now settle at the edges while the
synchronized reset is low, one edge before the first transfer can take its
data, and the wait states after ``presetn`` are unchanged.

Starting transfers one edge later, with the transfer gated by that flop,
also mends the held reads, but the locked testbench's resets run fails on
it: "a transfer held through presetn ended 123.90 ns after the release,
not at pclk edge 4". The review bench's ``presetn_waits`` fails on the same
copy with one wait state more at every edge.

Tests
-----

The review bench gains four runs (testbench notes, Extra bench and unit
tests). On release 3.0's ``apb_regs.sv`` three of them fail at both
periods and the fourth passes; on 5.0's all pass:

==================  ====================================  ==============
run                 release 3.0's ``apb_regs.sv``          release 5.0
==================  ====================================  ==============
trigger_reset       15 of 64 releases (16 at 10 ns)       pass
trigger_pclk_stop   8 of 15 placements, both periods      pass
held_read           265 errors, both periods              pass
presetn_waits       pass                                  pass
==================  ====================================  ==============

Sign-off's coverage and mutant checks run them beside the locked bench. The
locked bench passes its twelve runs on the new RTL (``tests/run_bench.sh``),
and its own runs alone keep 100% of lines and branches.

Layouts
-------

The changed netlist placed differently in both layouts (release 3.0's west
column from 1,313 to 914 registers, centre-west from 983 to 1,362), and
the 4.1 clock trees failed on the new placements. Release 5.0's
specification gave the causes and the four changes in its section "Clock
trees of release 5.0", which release 5.1 replaced. The
attempts, each read with ``make clock-report-cts`` at the tree stage and,
where routed, ``make clock-report``:

=========  ==========  ================================================  =====================================================
run        layout      change                                            result (ss)
=========  ==========  ================================================  =====================================================
flow-50a   3.0         4.1 flow                                          spread 0.398, slew 0.475 ns, bank 3 clk0 off (fail)
flow-50b   derivative  4.1 flow                                          spread 0.333, slew 0.445 ns (fail)
cts-50b1   derivative  tree builder clusters of 24                       tree slew 0.652 ns (fail)
cts-50b2   derivative  tree builder clusters of 20                       tree slew 0.458 ns (fail)
cts-50b3   derivative  250 um between tree buffers                       tree slew 0.425 ns (fail)
flow-50b4  derivative  slew repair to convergence                        routed spread 0.206, slew 0.355, mean 2.421 ns (pass)
cts-50b5   derivative  flow-50b4 with gate fallback over the aim         calibrated spread 0.274 ns (not routed)
cts-50a1   3.0         slew repair to convergence                        spread 0.268, slew 0.339, banks 3, 4, 7 off (fail)
flow-50a2  3.0         cts-50a1, SRAM taps of any branch                 routed spread 0.423, four clk1 pins off (fail)
flow-50a3  3.0         calibrated on flow-50a2, delay cells, gate pads   routed spread 0.295, banks 0 and 7 clk1 off (fail)
flow-50a4  3.0         flow-50a3 with the derivative's balance settings  routed spread 0.254, bank 7 clk1 0.261 ns off (fail)
flow-50a5  3.0         flow-50a4 with feeds of any branch                routed spread 0.204, slew 0.392 ns (pass)
flow-50b6  derivative  flow-50b4 with gate pads, offsets of flow-50b4    routed spread 0.312 ns (pass, worse)
flow-50b7  derivative  flow-50b4 with gate pads                          routed spread 0.197, slew 0.340, mean 2.458 ns (pass)
=========  ==========  ================================================  =====================================================

``signoff run`` on flow-50a5 (``acq_decimator-100``) failed only electrical
slew, three pins at 1.109 ns on bank 5's clk1 gate enable net, and on
flow-50b7 (the derivative) only ``port_buffers``: the timing-driven
placement's repair had taken drain_ready's port buffer out and left an
``or2_4`` on the port. Release 3.0's ECO round now repairs slew to 0.90 ns,
as the derivative's does. For drain_ready, three forms were built:

- flow-50b8 kept every input port buffer with ``dont_touch`` from global
  placement on. drain_ready's buffer was already gone by then, and the tree
  stage's hold repair could no longer resize the sample input buffers, so
  it inserted 65 hold cells instead of one (over the ceiling of 50).
- flow-50b9 put a buffer back behind drain_ready after global placement.
  Every later stage moved: routed spread 0.439 ns, 106 hold cells.
- flow-50b10 puts the buffer back in the ECO round on the routed database
  (``PORT_BUFFER_PORTS``), where only its two nets are routed again. The
  build equals flow-50b7 up to the ECO round, and sign-off's port check
  passes.

Release builds
--------------

flow-50a6 (release 3.0's layout) and flow-50b10 (the derivative) are the
release builds. Their views and base digests were committed in f151564 and
2af7e95, and flow-50a7 rebuilt release 3.0's layout on the final flow with
its digest equal. Release 3.0's balance offsets come from flow-50a2, and the
release build read each branch within 0.02 ns of them.

Record run
----------

signoff-25 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
2af7e95 with an empty build folder, 8 threads, 43 min 29 s::

    SIGNOFF PASS acq_decimator: 31 passed; not applicable: frozen, levels, record
    SIGNOFF PASS acq_decimator-100: 31 passed; not applicable: frozen, levels, record
    SIGNOFF PASS acq_decimator-compact: 31 passed; not applicable: frozen, levels, record
    make signoff: every check passed

Among our own checks, on both layouts::

    clock_report func ss_100C_1v60 acq_clk registers 5764 latency min 2.3301 mean 2.4406 max 2.5343 spread 0.2042
    clock_report func ss_100C_1v60 acq_clk registers 5764 latency min 2.3737 mean 2.4582 max 2.5705 spread 0.1968
    hold_report total hold cells 25 (ceiling 50), area 462.9 um2 with resizes
    hold_report total hold cells 1 (ceiling 50), area 394.2 um2 with resizes
    sram_clock_count: PASS 75 16 pins, 32636 rising edges, each as the rule passes, each as expected
    sram_clock_count: PASS 100 16 pins, 32750 rising edges, each as the rule passes, each as expected
    check-revision: 16 ties read 0x00000400, merged ties fail, and bit 0 moved reads 0x00000401 and fails
    check-saturation: release netlist at 10 ns: BENCH PASS
    check-saturation: release netlist at 13.333 ns: BENCH PASS
    base_digest: equal

(release 3.0's layout first, then the derivative; the derivative's SRAM
edge count and digest read the same).

Figures (signoff-25)
--------------------

==========================================  ==============================  ==============================  ==============================
figure                                      release 3.0 layout, 75 MHz      release 3.0 layout, 100 MHz     derivative
==========================================  ==============================  ==============================  ==============================
setup WNS func ss / tt / ff                 +3.927 / +4.869 / +5.247 ns     +0.631 / +1.775 / +2.203 ns     +3.340 / +4.776 / +5.281 ns
setup WNS shift ss                          +6.031 ns                       +2.731 ns                       +5.508 ns
hold WNS func ss / tt / ff                  +0.452 / +0.169 / +0.041 ns     the same                        +0.281 / +0.126 / +0.070 ns
hold WNS shift ff                           +0.041 ns                       the same                        +0.083 ns
``clock_latency_ns``, ``clock_skew_ns``     2.440, 0.204 ns                 the same                        2.458, 0.197 ns
``port_skew_ns``                            0.097 ns (bar 0.084, missed)    the same                        0.083 ns
standard-cell area                          295,979 um2                     the same                        288,133 um2 (bar 285,000)
power at tt on the workload                 81.798 mW (bar 81.872)          95.390 mW                       80.971 mW (bar 80.5)
IR drop ``VDD`` / ``VSS``                   0.245% / 0.239%                 0.273% / 0.266%                 0.212% / 0.211%
SRAM address pin slew at ss                 37.9 ps                         the same                        39.5 ps
coverage, lines and branches                680 of 680, 289 of 289          the same                        the same
mutants, all and control                    28 of 30, 19 of 20              28 of 30, 20 of 20              28 of 30, 19 of 20
==========================================  ==============================  ==============================  ==============================

The control draw's mutant 94 (``triggered`` never reset) is proved
equivalent in the 100 MHz grade's run and left undecided, so a survivor, in
the other two (testbench notes, Surviving mutants). Synthesis gives 16,748
cells (16,777 in release 3.0).

Release run
-----------

signoff-26 is ``signoff run --release`` of the three configurations side
by side at 5 threads on signoff-25's build, after the record had been
committed (e0f2cf5), 13 min 19 s::

    SIGNOFF PASS acq_decimator: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS acq_decimator-100: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS acq_decimator-compact: 32 passed; not applicable: frozen, levels

The record check passed 17 of 17 items in each.

CI
--

``.ci/run`` in a fresh clone of a5730e8 with an empty HOME, 8 threads
(ci-50a): "13 passed, 0 failed" in 350 s, with the function checks of the
75 MHz grade (the review runs among the benches), both layouts through
placement with their checks, equivalence, the early sign-off of the three
configurations and the self-tests.

What is still open
------------------

Mean insertion stands at 2.441 ns (release 3.0's layout) and 2.458 ns (the
derivative) against 2.2 ns, and release 3.0's ``port_skew_ns`` at 0.097 ns
against 0.084 ns. The 5.0 trees were closed for slew, spread and the SRAM
pins; no attempt aimed at the mean or the port registers' skew. The
derivative's area and power stay over their bars as in release 4.0. The
trees meet their limits with little room (release 3.0: 8 ps of tree slew,
2 ps of SRAM pin offset at the tree stage; derivative: 1.2 ps of
``port_skew_ns``, 0.5 ps of SRAM address pin slew), release 3.0's offsets
come from one build, and the hold margins were not measured again on the
5.0 trees.
