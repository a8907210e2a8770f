Clock balance of the compact derivative, release 4.1
====================================================

Release 4.0 left the derivative's register spread at 0.295 ns,
``clock_skew_ns`` at 0.294 ns and ``port_skew_ns`` at 0.135 ns (bars 0.22,
0.212 and 0.084 ns). Before any change we rebuilt the 4.0 derivative from
the floorplan with logging added to the balance (flow-41a, 8 threads; the
layout came out equal to the committed 4.0 digest, ``make
LAYOUT=acq_decimator-compact check-base``) and measured each branch at
every step. The figures below are the balance's own measure: late arrival
at ss with both flow corners loaded, so they are 5% above the clock
report's, which takes the midpoint of the early and late arrivals.

Branches of the 4.0 tree
------------------------

The fastest mean is the branch at its largest driver and no delay buffer
in the last round of the balance, on the placement estimate. The target of
that round, in the balance's terms (placement estimate plus trial offset),
was 2.640 ns. The tree stage is the database after the tree step
(``4_1_cts.odb``, placement estimate), routed is the final database with
the hand-off SPEF (``make clock-calibration``).

=============  =========  =======  ============  ===============  ==========  ======  ==============  ==============
branch         registers  fastest  trial offset  after balance    tree stage  routed  routed - tree   trial - routed
=============  =========  =======  ============  ===============  ==========  ======  ==============  ==============
south          127        2.200    0.440         2.203            2.203       2.309   0.106           0.334
gates          1935       2.354    0.227         2.388            2.333       2.421   0.088           0.139
centre_west    927        2.281    0.281         2.351            2.351       2.454   0.103           0.178
west           1143       1.737    0.152         2.501            2.501       2.529   0.027           0.125
centre_east    733        2.230    0.258         2.388            2.388       2.486   0.097           0.161
drain          899        2.281    0.255         2.282            2.283       2.369   0.087           0.168
=============  =========  =======  ============  ===============  ==========  ======  ==============  ==============

The trial global route overestimates every branch's routed wires, by 0.13
to 0.33 ns and by a different amount on each, which is the plan's cause.
The south branch, with the largest trial offset, set the target at its
fastest, and each other branch was delayed until its mean plus its own,
smaller trial offset met it. The west branch, with the smallest offset,
was held latest: routed it stands 0.22 ns after the south branch, and its
latest register (2.465 ns in the clock report) and the earliest gated
register (2.170 ns) make the 0.295 ns spread. The south branch holds the
sample input registers, so ``port_skew_ns`` is its register
``u_capture_ring.arm_ack`` at 2.194 ns against the mean of 2.328 ns.

Routing itself moved the branches by 0.03 to 0.11 ns. The tree-stage
figures equal the routed database's own placement estimate, with one
exception: the gates branch read 2.388 ns after the balance and 2.333 ns
at the tree stage, because the slew repair that follows the balance
resized five FIFO gates.

FIFO gate trees
---------------

The gate balance tries each ``sdlclkp`` size with each root size and keeps
those within the 0.30 ns slew aim, but a gate size for which no root size
is within the aim falls back to the root's present size, whatever its
slew. Five gates (entries 1, 3, 10, 11 and 12) were chosen at
``sdlclkp_1`` that way, 2.38 to 2.45 ns, and the slew repair after the
balance took them to ``sdlclkp_2``::

    clock_balance: gate u_bin_fifo.g_entry\[10\].u_gate.u_cell sdlclkp_1 root inv_12, 2.382 (fastest 2.118, latest 2.382)
    clock_balance: after the balance, u_bin_fifo.g_entry\[10\].u_gate.u_cell sdlclkp_1 to sdlclkp_2, slew 0.251 ns

Routed, entries 10, 11, 12 and 3 read 2.301 to 2.354 ns and the other
eleven 2.421 to 2.491 ns, so the gates branch alone spans 0.229 ns (0.218
ns in the clock report). Aligned branches would still leave the spread at
the bar and ``clock_skew_ns`` over its own, so this is a second cause,
which the route offsets cannot reach. Each gate tree's routed offset lies
between 0.058 and 0.124 ns.

SRAM clock pins
---------------

The trim of each SRAM clock pin is judged on the trial route's offset of
the pin from its bank port and read issue registers. Routed less estimate
on the final database, against the trial route (ns, port and issue):

====  ====  ===============  ===============
bank  pin   trial route      routed - tree
====  ====  ===============  ===============
0     clk0  -0.005 -0.005    -0.004 -0.004
0     clk1  -0.056 -0.165     0.014 -0.055
1     clk0  -0.007 -0.007     0.000  0.000
1     clk1  -0.015  0.016    -0.006 -0.002
2     clk0   0.015  0.015     0.003  0.003
2     clk1   0.027  0.030     0.005  0.008
3     clk0   0.018  0.018    -0.003 -0.003
3     clk1   0.004  0.006     0.008  0.003
4     clk0  -0.023 -0.023    -0.001 -0.001
4     clk1   0.006 -0.108     0.025 -0.036
5     clk0   0.005  0.005     0.024  0.024
5     clk1  -0.025 -0.008     0.022  0.031
6     clk0   0.001  0.001    -0.003 -0.003
6     clk1  -0.031 -0.032     0.034  0.031
7     clk0  -0.006 -0.006    -0.023 -0.023
7     clk1   0.015  0.006    -0.008 -0.017
====  ====  ===============  ===============

The same bias shows on the two west ``clk1`` pins, whose offset from the
read issue registers the trial route overstates by 0.11 and 0.07 ns, so
the pins' offsets are calibrated as well.

Attempts
--------

Each tree below was built by ``make LAYOUT=acq_decimator-compact
clock-report-cts`` at 8 threads on the unchanged floorplan and placement,
and judged on the tree-stage report before any routing. Calibrated figures
are the tree-stage latencies scaled by each branch's offset (clock report
measure, ss).

==========  ===================================================  ==================================================================  ========================
run         change                                               tree stage (ss)                                                     verdict
==========  ===================================================  ==================================================================  ========================
cts-41c1    flow-41a's offsets in place of the trial route's     spread 0.201 ns; bank 0 ``clk1`` 0.162 ns off; five gates resized   not routed
cts-41c2    pins' offsets as well; gates chosen again            stopped: the second choice swapped a kept root (ODB-0368)           not routed
cts-41c3    the same, kept cells released first                  the repair took the same five gates to ``sdlclkp_2`` again          not routed
cts-41c4    gate settings over the slew aim left out             gate trees 2.294 to 2.390 (0.16 before); bank 0 ``clk1`` 0.162      not routed
cts-41c5    gate and tap sizes with each pin's delay cell        calibrated spread 0.189 (west 0.07 early); bank 0 ``clk1`` 0.158    not routed
cts-41c6    target at the gates branch's fastest                 west 2.348 or 2.516 ns against 2.420; calibrated spread 0.204       not routed
cts-41c7    plain inverters and buffers for branch drivers       calibrated 0.146, mean 2.309; SRAM pins within 0.105 ns             routed: flow-41c7
cts-41c8    mean offsets of flow-41a and flow-41c7               calibrated 0.136; bank 0 ``clk1`` 0.184, bank 4 ``clk1`` 0.162       not routed
cts-41c9    two delay cells in series; issue cell chosen again   bank 0 ``clk1`` 0.048; bank 4 ``clk1`` 0.162 (late, no cell helps)  not routed
cts-41c10   calibrated balance first; second-port gates hung     SRAM pins within 0.127 ns; south branch 0.046 late, calibrated      routable, not routed
            midway between their two register groups             spread 0.136
cts-41c11   plain sizes 16 and 8 as well                         branches 2.386 to 2.427 ns; calibrated 0.150, mean 2.296; SRAM      routed: flow-41c11
                                                                 pins within 0.080 ns
==========  ===================================================  ==================================================================  ========================

flow-41c7, routed, read mean 2.313 ns and spread 0.203 ns at ss against
the calibrated 2.309 and 0.146 ns. Its south branch came out 0.06 ns later
than calibrated, because its driver had gone from ``clkbuf_16`` to
``clkbuf_8``, and its sample registers stood 0.074 ns off the mean. Its
offsets went into the mean with flow-41a's.

In cts-41c8 and cts-41c9 the branches were balanced on the calibrated
figures only after the SRAM gates were hung on the placement-balanced
tree. The west branch then sat 0.116 ns after the centre east branch on
the placement estimate, so bank 4's ``clk1``, hung beside its bank port
registers on the west branch, stood 0.162 ns after the read issue
registers of the centre east branch, a pin that a delay cell cannot mend.
From cts-41c10 on, the balance runs on the calibrated offsets before the
gates are hung, and a second-port gate aims midway between its two
register groups.

Release build (flow-41c12)
--------------------------

flow-41c12 keeps cts-41c11's tree and takes the hold margins measured on
flow-41c7 and flow-41c11 (specification, Hold margins of the derivative):
0.085, 0.045 and 0.040 ns by stage, 0.045 ns for the sample inputs. It was
built from the floorplan at 8 threads; ``signoff run`` of
``acq_decimator-compact`` on it gave SIGNOFF PASS (32 passed) and every
check of our own passed. From ``make clock-report``::

    clock_report func ss_100C_1v60 acq_clk registers 5764 latency min 2.2007 mean 2.2883 max 2.3608 spread 0.1601
    clock_report func ss_100C_1v60 acq_clk tree slew max 0.391 ns at clkbuf_2_0__f__00538_/A (7038 pins, limit 0.400 ns)

and from ``make clock-calibration``, against the offsets used::

    clock_calibration offset branch south 0.1469          (0.138)
    clock_calibration offset branch gates 0.0792          (0.087)
    clock_calibration offset branch centre_west 0.0967    (0.099)
    clock_calibration offset branch west 0.0180          (0.023)
    clock_calibration offset branch centre_east 0.0986    (0.113)
    clock_calibration offset branch drain 0.0788          (0.093)

Before and after
----------------

Release 4.0 is signoff-21 (flow-40c15's layout), release 4.1 is flow-41c12
with its sign-off run; ss unless named.

=============================================  ===================  ===================
figure                                         4.0                  4.1
=============================================  ===================  ===================
register spread (clock report)                 0.295 ns             0.160 ns
``clock_skew_ns``, ``port_skew_ns``            0.294, 0.135 ns      0.160, 0.038 ns
mean insertion                                 2.329 ns             2.288 ns
routed branch means (balance's measure)        2.309 to 2.529 ns    2.376 to 2.427 ns
largest tree-pin slew, ``acq_clk``/``pclk``    0.398 / 0.282 ns     0.391 / 0.285 ns
SRAM clock pins, tree stage / routed           0.145 / 0.111 ns     0.076 / 0.103 ns
hold cells (tree, global route, ECO)           17 (15, 2, 0)        6 (6, 0, 0)
setup, hold WNS (func)                         +3.428, +0.078 ns    +3.419, +0.077 ns
standard-cell area                             288,274 um2          288,158 um2
power at tt on the workload                    81.098 mW            81.093 mW
global route, edges over adjusted capacity     84                   476 (none short)
=============================================  ===================  ===================

The spread and both skews now meet their bars with room. The mean
insertion is still over 2.2 ns: the gates branch sets the target at its
fastest setting, and four other branches stand at or within 0.03 ns of
theirs, so the balance cannot bring it lower. Area and power are as in
release 4.0, as the plan expected.

Not checked
-----------

The calibrated offsets hold for this floorplan and these branch drivers.
A branch whose driver changes size moves its offset (south by 0.064 ns
between flow-41a and flow-41c7), so a later change of the tree needs a new
calibration on two routed builds. The calibrated tree-stage figures do not
include the routed scatter within a branch, which added 0.057 ns to the
spread in flow-41c7 and 0.010 ns in flow-41c12.
