Release 5.1
===========

Release 5.1 builds both clock trees again so that they meet the mean
insertion and the port registers' skew that release 4.1 met, and adds a
check of our own for the mean. The RTL, the constraints and the testbench
are unchanged since release 5.0 (``REVISION`` 0x0000_0400); the placement
of both layouts is release 5.0's.

What set the target
-------------------

The balance brings every branch to the latest branch at its fastest
setting. On release 5.0's builds (flow-50a6, flow-50b10) the routed means
were 2.441 and 2.458 ns against 2.2 ns. The per-stage arrivals of the
latest registers of each branch, read on the hand-off SPEF at ss, showed
where the time went:

- Each SRAM feed was a ``clkinv_16`` (38 fF of input) driving one to three
  buffers (5 to 28 fF). Release 3.0's first and last trunk nets carried two
  feeds each, 30% of their load. Timed with the feeds at ``clkinv_8``,
  ``clkinv_4`` and ``clkinv_2`` on signoff-25's 3.0 layout, the east
  branch's mean went from 2.453 to 2.366, 2.316 and 2.291 ns and the
  drain's from 2.467 to 2.374, 2.320 and 2.293 ns.
- The balance's target rose by 0.20 ns (east at its fastest, 2.373 to
  2.577 ns) once the SRAM gates were hung, through those feeds and through
  gates hung on branch nets (four ``clkbuf_16`` on the derivative's
  centre-east branch net).
- The east branch of release 3.0's layout (and the drain and west branches
  of the derivative) had a ``clkbuf_16`` root above the tree builder's
  first level, 0.42 ns for its two stages; the derivative's centre
  branches had a ``clkbuf_16`` driver and the builder's root inverter below
  it, 0.55 and 0.33 ns.
- FIFO gate trees 8 and 9 (release 3.0) and 5 and 7 (derivative) stood
  0.12 to 0.25 ns after the others at their fastest: their roots drove
  three or four first-level ``clkinv_16`` across the FIFO's 800 um.
- Release 3.0's layout had taken the derivative's lead of 0, so every
  branch was balanced to the gates branch at its fastest.

Changes
-------

The specification (Clock trees of release 5.1) states the rules that are
built; all are in ``flow/clock_balance.tcl`` and act on both layouts:

- SRAM feeds are size-4 cells (10 fF on the trunk), sized up by the slew
  repair where needed.
- No SRAM gate hangs on a branch net, and a tap on an inverted net is a
  clock inverter of size 4 or 8.
- The latest FIFO gate tree tries its first-level cells at each size.
- The latest branch at its fastest sheds its clock buffer root, or its
  buffer driver and the builder's root, and its branch net is split by
  twins of its driver; the next latest branch is tried in turn. Each twin
  and the driver then take a delay buffer of their own.
- The gates branch at its fastest sets the target less 50 ps in both
  layouts (``CLOCK_GATES_LEAD``).
- A pin more than its layout's ``CLOCK_REHANG_LIMIT`` off its registers
  after the delay cells hangs again, with the trunk nets among its
  candidates.
- A leaf whose port registers stand more than 0.04 ns before the mean gives
  them a delay cell of their own.
- Each layout's route offsets are the mean of two routed builds of this
  tree (``make clock-calibration``).

Attempts
--------

Each attempt was read at the tree stage (the balance's log and ``make
clock-report-cts``) and, where routed, with ``make clock-report``. Targets
and branch means are in the balance's measure (late arrival at ss with the
calibrated offsets); "routed" figures are the clock report's. cts-51a1/b1
and cts-51a2/b2 ran at 4 threads, the rest at 8, the count of the release
builds.

==========  ==========================================================  ==============================================================================
run         change                                                      result
==========  ==========================================================  ==============================================================================
cts-51a1    size-4 SRAM feeds                                           3.0: target after the gates are hung 2.577 -> 2.417 ns (east); SRAM pin 0.249 ns (fail)
cts-51b1    the same                                                    derivative: target 2.600 ns (centre-east, four clkbuf_16 on its branch net)
cts-51a2    no gate on a branch net; first level of the latest gate     3.0: gate target 2.459 -> 2.368 ns; calibrated mean 2.319 ns; bank 7 clk1 0.211 ns (fail)
            tree
cts-51b2    the same                                                    derivative: gate target 2.419 -> 2.293 ns; target 2.575 ns (three clkinv_16 taps on one centre-east net)
cts-51b3    inverter taps of size 4 or 8 on register nets; trunk and    derivative: target 2.486 ns, SRAM pin 0.107 ns; the 3.0 run stopped on a fault of the first twin code
            feed-net taps
cts-51a4    twins for every branch net over the aim                     3.0: east 2.509 -> 2.223 ns, but the west twin took the feed to 0.388 ns, froze west and gates
cts-51b4    the same                                                    derivative: west frozen at 1.96 ns, bank 4 clk1 0.203 ns (fail)
flow-51a5   no twin on the feed net; trunk taps on trunk nets only      3.0 routed: mean 2.194, spread 0.228 ns, bank 7 clk0 0.181 ns, port_skew_ns 0.142 ns (fail)
cts-51b5    the same                                                    derivative: a twin net at 0.309 ns froze drain 0.3 ns early; bank 3 clk0 0.162 ns (fail)
cts-51b6    buffer branches merged into one inverter, all three         derivative: second trunk net 0.504 ns, three branches frozen (stopped)
cts-51a7    only the latest branch loses its root (copies kept)         3.0: east 2.509 -> 2.408 ns at its fastest
cts-51a8    the latest branch sheds root and copies, or buffer and      3.0: east 2.509 -> 2.291 ns; calibrated mean 2.200, spread 0.140 ns, all tree checks pass
            root, with twins
cts-51b8    the same                                                    derivative: centre-east 2.494 -> 2.141, drain 2.454 -> 2.254, centre-west 2.437 -> 2.320 ns; drain only at 2.219 or 2.446 ns; bank 3 clk0 0.162 ns (fail)
cts-51a9    a delay buffer beside each twin                             3.0: bank 7 clk0 0.196 ns (fail)
cts-51b9    the same                                                    derivative: bank 3 clk0 0.19 ns (fail)
cts-51a10   late pins hang again (limit 0.12 ns)                        3.0: passes
cts-51b10   the same                                                    derivative: worst pin 0.088 ns; calibrated spread 0.247 ns (drain 0.146 ns within itself)
cts-51b11   twins balanced as branches of their own                     derivative: second trunk net over the aim, centre-east frozen 0.19 ns early, eight clk1 pins off (fail); withdrawn
flow-51a12  twins and driver trimmed to the branch mean                 3.0 routed: mean 2.205, spread 0.168, port_skew_ns 0.067 ns
flow-51b12  the same                                                    derivative routed: mean 2.323, spread 0.210 ns, port_skew_ns 0.136 ns; its calibration gives flow-51b12's offsets
cts-51a13   fastest setting over driver sizes 16, 12, 8                 no change on either layout; withdrawn
flow-51a14  lead 50 ps, offsets of flow-51a12/b12                       3.0 routed: mean 2.192, spread 0.198, clock_skew_ns 0.199, port_skew_ns 0.073 ns
flow-51b14  the same                                                    derivative routed: mean 2.200, spread 0.321 ns (drain 0.12 ns early: its twins took no delay buffer)
flow-51a15  offsets the mean of two builds; twin trims judge the        3.0 routed: mean 2.209 ns (over)
            buffer's own net
flow-51b15  the same                                                    derivative routed: mean 2.226, spread 0.202 ns; bank 7 clk1 0.163 ns (fail)
flow-51a16  offsets the mean of flow-51a14 and flow-51a15               3.0 routed: mean 2.191, spread 0.208, clock_skew_ns 0.209, port_skew_ns 0.073 ns
cts-51b16   levels below the first of the latest gate tree              derivative: the latest gate tree 0.11 ns later; withdrawn
flow-51b17  offsets the mean of flow-51b14 and flow-51b15               derivative routed: mean 2.320, spread 0.350 ns
flow-51a18  first hanging without trunk taps                            both: read issue registers 0.34 ns from the bank ports, eight pins hung again; withdrawn
flow-51a19  late-pin limit 0.10 ns                                      3.0 routed: mean 2.189, spread 0.215 ns, clock_skew_ns 0.216 (over 0.212)
flow-51b19  the same, offsets of flow-51b12 and flow-51b14              derivative routed: mean 2.226, spread 0.185, port_skew_ns 0.117 ns (fail)
flow-51a20  lead 40 ps                                                  3.0 routed: mean 2.202 ns (over)
flow-51b21  port registers trimmed                                      derivative routed: mean 2.226, clock_skew_ns 0.203, port_skew_ns 0.078 ns (pass)
cts-51a22   early leaves take a delay cell                              3.0: no cell fits (0.2 ns steps); derivative overshoots; withdrawn
flow-51a23  early leaves take a smaller size                            3.0 routed: mean 2.206 ns; derivative port registers 0.109 ns early; withdrawn
flow-51a24  late-pin limit per layout (3.0 0.12 ns)                     3.0 routed: equal to flow-51a16
==========  ==========================================================  ==============================================================================

The derivative's offsets fall into two groups from one build to the next
(specification, Clock balance of the derivative): with the same branch
settings, flow-51b15 and flow-51b17 read the gates branch's offset at
0.068 and 0.141 ns. Release 3.0's offsets moved by at most 0.045 ns
between builds, and its routed mean by up to 0.018 ns (2.191 to 2.209)
with them.

Release builds
--------------

flow-51a25 (release 3.0's layout) and flow-51b25 (the derivative) are the
release builds, at 8 threads from release 5.0's placement. Their views,
spare lists and base digests were committed in 9f427d1. A second build of
the committed flow (flow-51a26, flow-51b26) wrote DEFs equal to them line
for line, and make check-base on signoff-27's fresh build read "equal" on
both.

The layout pictures (``runs/layout.png``, ``runs/layout_compact.png``) and
the clock nets of both trees (``runs/clock_tree_5_1.png``,
``runs/compact_clock_5_1.png``) were drawn by ``make layout-image
clock-image`` on the release builds.

Each layout's route offsets are the mean of two routed builds (release
3.0: flow-51a14 and flow-51a15; the derivative: flow-51b12 and
flow-51b14). The release builds read them as follows (``make
clock-calibration``, ns):

===========  ==============  ==========  ==============  ==========
branch       3.0, used       flow-51a25  derivative      flow-51b25
===========  ==============  ==========  ==============  ==========
centre_west  0.073           0.049       0.113           0.075
gates        -0.009          -0.022      0.097           0.064
west         -0.041          -0.041      0.015           -0.002
centre_east  0.129           0.145       0.108           0.068
east         0.150           0.133
drain        0.178           0.157       0.108           0.061
south                                    0.111           0.082
===========  ==============  ==========  ==============  ==========

Checks of the new rules
-----------------------

``make clock-report`` on release 5.0's layouts (signoff-25's builds, the
clock report alone) fails both, as it must:

    clock_report func ss_100C_1v60 FAIL acq_clk mean insertion 2.441 ns over the bar of 2.200 ns   (check-51a)
    clock_report func ss_100C_1v60 FAIL acq_clk mean insertion 2.458 ns over the bar of 2.200 ns   (check-51b)

and ``signoff run signoff/acq_decimator.toml --only clocks,goals`` on
release 5.0's layout of release 3.0 reads ``fail port_skew_ns: 0.096658
(at most 0.084)`` (check-51c). The derivative's 5.0 figure (0.083 ns) was
within the goal. On the 5.1 builds the clock report passes on release
3.0's layout (2.191 ns) and reports the derivative open::

    clock_report func ss_100C_1v60 OPEN acq_clk mean insertion 2.226 ns over the bar of 2.200 ns, listed as open: ...

and its self-test fails the layout against a bar of 1.0 ns and, with an
open entry, against a bar of 9.0 ns.

Record run
----------

signoff-27 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
9f427d1 with an empty build folder and an empty HOME, 8 threads,
57 min 19 s::

    SIGNOFF PASS acq_decimator: 31 passed; not applicable: frozen, levels, record
    SIGNOFF PASS acq_decimator-100: 31 passed; not applicable: frozen, levels, record
    SIGNOFF PASS acq_decimator-compact: 31 passed; not applicable: frozen, levels, record
    make signoff: every check passed

Among our own checks, release 3.0's layout first, then the derivative::

    clock_report func ss_100C_1v60 acq_clk registers 5764 latency min 2.0806 mean 2.1909 max 2.2882 spread 0.2076
    clock_report func ss_100C_1v60 acq_clk mean insertion 2.191 ns within the bar of 2.200 ns
    clock_report func ss_100C_1v60 acq_clk registers 5764 latency min 2.1017 mean 2.2256 max 2.3045 spread 0.2028
    clock_report func ss_100C_1v60 OPEN acq_clk mean insertion 2.226 ns over the bar of 2.200 ns, listed as open: ...
    hold_report total hold cells 6 (ceiling 50), area 389.2 um2 with resizes
    hold_report total hold cells 1 (ceiling 50), area 387.9 um2 with resizes
    sram_clock_count: PASS 75 16 pins, 32636 rising edges, each as the rule passes, each as expected
    sram_clock_count: PASS 100 16 pins, 32750 rising edges, each as the rule passes, each as expected
    check-revision: 16 ties read 0x00000400, merged ties fail, and bit 0 moved reads 0x00000401 and fails
    check-saturation: release netlist at 13.333 ns: BENCH PASS
    check-saturation: release netlist at 10 ns: BENCH PASS
    base_digest: equal

(the derivative's SRAM edge count, revision, saturation run at 13.333 ns
and digest read the same).

Figures (signoff-27)
--------------------

==========================================  ==============================  ==============================  ==============================
figure                                      release 3.0 layout, 75 MHz      release 3.0 layout, 100 MHz     derivative
==========================================  ==============================  ==============================  ==============================
setup WNS func ss / tt / ff                 +3.932 / +4.839 / +5.237 ns     +0.778 / +1.859 / +2.224 ns     +3.225 / +4.713 / +5.280 ns
setup WNS shift ss                          +5.369 ns                       +2.069 ns                       +5.746 ns
hold WNS func ss / tt / ff                  +0.460 / +0.222 / +0.097 ns     the same                        +0.322 / +0.161 / +0.097 ns
``clock_latency_ns``, ``clock_skew_ns``     2.191, 0.209 ns                 the same                        2.226, 0.203 ns
``port_skew_ns``                            0.073 ns (bar 0.084)            the same                        0.078 ns
standard-cell area                          295,418 um2                     the same                        287,781 um2 (bar 285,000)
power at tt on the workload                 81.607 mW (bar 81.872)          95.136 mW                       80.777 mW (bar 80.5)
IR drop ``VDD`` / ``VSS``                   0.244% / 0.239%                 0.272% / 0.266%                 0.212% / 0.210%
SRAM address pin slew at ss                 38.0 ps                         the same                        39.4 ps
coverage, lines and branches                680 of 680, 289 of 289          the same                        the same
mutants, all and control                    28 of 30, 19 of 20              28 of 30, 19 of 20              28 of 30, 19 of 20
hold cells (tree, global route, ECO)        6 (4, 0, 2)                     the same                        1 (1, 0, 0)
==========================================  ==============================  ==============================  ==============================

Release run
-----------

signoff-28 is ``signoff run --release`` of the three configurations side
by side at 5 threads on signoff-27's build, after the record had been
committed (42d34f4), 13 min 29 s::

    SIGNOFF PASS acq_decimator: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS acq_decimator-100: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS acq_decimator-compact: 32 passed; not applicable: frozen, levels

The record check passed 17 of 17 items in each.

CI
--

``.ci/run`` in a fresh clone of 9f427d1 with an empty HOME, 8 threads
(ci-51a): "13 passed, 0 failed" in 435 s, with the function checks of the
75 MHz grade, both layouts through placement with their checks,
equivalence, the early sign-off of the three configurations and the
self-tests.

What is still open
------------------

The derivative's mean insertion stands at 2.226 ns against 2.2 ns, open in
the Makefile: its gates branch at its fastest sets the target. Its area and
power stay over their bars as in release 4.0 (287,781 um2, 80.777 mW). The
trees meet their bars with little room (release 3.0: 9 ps of mean
insertion, 3 ps of ``clock_skew_ns``; derivative: 6 ps of ``port_skew_ns``,
0.6 ps of SRAM address pin slew), the route offsets move from one build to
the next by up to 0.045 ns (release 3.0) and 0.08 ns (derivative), and the
hold margins were not measured again on the 5.1 trees.
