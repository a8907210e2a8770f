Clock tree of the compact derivative
====================================

The derivative's tree is built by release 3.0's scripts and judged by its
bars: clock-path slew at most 0.40 ns at every tree pin, mean register
insertion at most 2.2 ns and register spread at most 0.22 ns at ss, SRAM
clock pins within 0.15 ns of their registers. The builds below ran
``make LAYOUT=acq_decimator-compact cts`` (and ``gds`` where routed figures
are given) at 8 threads on the floorplan of pl-40c1. Tree-stage figures are
the balance's own lines (placement estimate, then the trial global route);
routed figures come from ``make clock-report`` on the final layout.

First tree (cts-40c2)
---------------------

The trial global route stopped the tree stage (GRT-0116, "2 nets must cross
the edge of the area from (1069.5, 110.4) to (1179.9, 496.8) um"). With the
trial route allowed to finish over capacity, which only serves the routed
offsets, the balance read::

    clock_balance: tree as built, 12 drivers resized and 16 nets split for slew,
      worst tree slew 0.375 ns on clock_net_branch_centre_west
    clock_balance: before centre_west 2.109, gates 2.465, west 1.783, centre_east 1.939, drain 2.345
    clock_balance: placement round 4, target 2.375, ... centre_west 2.109, ... centre_east 1.939, drain 2.345
    clock_balance: route offsets centre_west 0.367, gates 0.278, west 0.233, centre_east 0.327, drain 0.298

No round moved the centre branches. The centre west branch net drove three
buffers in the south channel, 540 um from its driver (the registers of the
run record "Floorplan of the compact derivative"), at 0.365 ns, and every
setting of that branch stood over the 0.30 ns aim, so the search kept its
first. SRAM clock gates hung 0.24 to 0.30 ns off their bank ports.

Attempts
--------

==========  =====================================================================  ====================================================  ======================
run         change                                                                 tree stage (placement; trial route)                    routed (clock-report)
==========  =====================================================================  ====================================================  ======================
cts-40c3    south channel registers as a branch of their own, on trunk net 1       branches 1.68 to 2.42, trunk 1 at 0.45 pF, no move    not routed
cts-40c4    that branch on the feed instead                                        feed 0.457 ns, gates 2.686, SRAM pins 0.75 ns off     not routed
cts-40c6    its driver at the mouth of the nearest channel; a root buffer on any   trunk 1 slew 0.357 ns froze the centre branches        not routed
            branch net over the aim (centre east had ten ``inv_16`` at 0.53 ns)
cts-40c7    the south branch a buffer on trunk net 2                               2.12 to 2.50; trial route 2.47 to 2.86                 mean 2.403, spread 0.504, SRAM 0.34 off
cts-40c10   centre east on trunk net 2, gates on trunk net 1, ``clkdlybuf4s*_2``   2.39 to 2.46; trial route 2.63 to 2.75                 mean 2.423, spread 0.389, banks 1 and 5 clk1 0.18 off
            delay cells for the balance
cts-40c11   centre west on trunk net 2 as well                                     2.23 to 2.35; trial route 2.54 to 2.65                 mean 2.337, spread 0.298, SRAM 0.123, slew 0.394
==========  =====================================================================  ====================================================  ======================

The release build keeps cts-40c11's tree. Two more builds changed only
what follows the balance: flow-40c12 (a 20% slew margin on every repair and
a tree-stage hold margin of 0.085 ns with 0.085 ns for the sample inputs)
moved the placement and read 0.423 ns at the FIFO gates' roots, over the
limit, with 202 hold cells; flow-40c13 (a slew aim of 0.27 ns) left the
west branch 0.5 ns early and an SRAM pin 0.36 ns off on the trial route.
Both settings were dropped. The slew repair that signoff-40c11 asked for
(three pins at 1.056 to 1.065 ns) went into the ECO round instead
(``ECO_MAX_TRANSITION``, 0.90 ns on the flow's extraction), which leaves
the tree as built.

Final tree (flow-40c15)
-----------------------

``make clock-report-cts`` (tree stage, placement estimate) and
``make clock-report`` (routed, hand-off SPEF of each corner), func and
shift alike::

    tree stage ss  acq_clk registers 5764 latency min 2.0956 mean 2.2528 max 2.4310 spread 0.3354
    tree stage ss  acq_clk tree slew max 0.354 ns at clkbuf_2_0__f__00538_/A (7040 pins, limit 0.400 ns)
    routed ss      acq_clk registers 5764 latency min 2.1702 mean 2.3287 max 2.4651 spread 0.2949
    routed ss      acq_clk tree slew max 0.398 ns at clkbuf_2_0__f__00538_/A (7043 pins, limit 0.400 ns)
    routed ss      pclk tree slew max 0.282 ns at clkbuf_1_0__f_pclk/A (188 pins, limit 0.400 ns)

==========================  ==============  ==============  ==============
figure                      ss              tt              ff
==========================  ==============  ==============  ==============
tree slew, acq_clk / pclk   0.398 / 0.282   0.251 / 0.173   0.185 / 0.128
SRAM pins, routed           0.111 ns        0.079 ns        0.073 ns
SRAM pins, tree stage       0.145 ns        0.083 ns        0.072 ns
mean insertion, spread      2.329, 0.295    1.322, 0.154    0.899, 0.107
==========================  ==============  ==============  ==============

The worst tree pin leaves 2 ps of the 0.40 ns limit, at the level-two
inputs under a FIFO gate's root. Every gate's enable meets its setup and
hold check (``make clock-report``).

cts-40c8 and cts-40c9 were the build of cts-40c10 without the stronger
delay cells, the second with the balance's choices printed: the centre west
branch, 0.78 ns early, could reach its target only with ``clkdlybuf4s25_1``,
whose weak output put the branch driver's input at 0.63 to 0.67 ns, so
every such choice was refused on slew.

The layout file keeps these as settings of the derivative only
(``CLOCK_CHANNEL_BRANCHES``, ``CLOCK_TAPS``, ``CLOCK_PAD_EXTRA``); release
3.0 names none, and flow-40b rebuilt it equal to its digest.

What is still open
------------------

The mean insertion (2.329 ns in flow-40c15, 2.337 in flow-40c11) and the
register spread (0.295 and 0.298 ns) stay over release 3.0's bars of 2.2
and 0.22 ns after the three routed attempts. The tree is later than release 3.0's because the gates
branch, the latest at its fastest setting, comes out at 2.35 ns on the
placement estimate (2.27 ns in release 3.0) and the routed wires add 0.15
to 0.44 ns to the estimate in this spine (0.11 to 0.18 ns in release 3.0).

Correction (release 4.1): the 0.15 to 0.44 ns above are the trial global
route's offsets per branch, not what routing added. flow-40c15 reads a
mean of 2.253 ns at the tree stage and 2.329 ns routed, so routing moved
the registers by 0.03 to 0.11 ns, and the trial offsets set the branches
apart (run record "Clock balance of the compact derivative, release 4.1").
