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

====  ===  ===============  ===============
bank  pin  trial route      routed - tree
====  ===  ===============  ===============
0     clk0 -0.005 -0.005    -0.004 -0.004
0     clk1 -0.056 -0.165     0.014 -0.055
1     clk0 -0.007 -0.007     0.000  0.000
1     clk1 -0.015  0.016    -0.006 -0.002
2     clk0  0.015  0.015     0.003  0.003
2     clk1  0.027  0.030     0.005  0.008
3     clk0  0.018  0.018    -0.003 -0.003
3     clk1  0.004  0.006     0.008  0.003
4     clk0 -0.023 -0.023    -0.001 -0.001
4     clk1  0.006 -0.108     0.025 -0.036
5     clk0  0.005  0.005     0.024  0.024
5     clk1 -0.025 -0.008     0.022  0.031
6     clk0  0.001  0.001    -0.003 -0.003
6     clk1 -0.031 -0.032     0.034  0.031
7     clk0 -0.006 -0.006    -0.023 -0.023
7     clk1  0.015  0.006    -0.008 -0.017
====  ===  ===============  ===============

The same bias shows on the two west ``clk1`` pins, whose offset from the
read issue registers the trial route overstates by 0.11 and 0.07 ns, so
the pins' offsets are calibrated as well.
