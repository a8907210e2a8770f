Clock balance of release 2.0
============================

Release 1.3's tree spread its registers over 0.269 ns at ss on placement
seed 2 at the tree stage, against the 0.22 ns bar, while the default seed
gave 0.151 ns there and 0.167 ns routed. Release 2.0 mends the cause in the
balance step, and its first builds showed a second weakness, SRAM clock
pins that routing moved off their registers, which the step now trims.

Seed 2
------

The seed-2 build of release 1.3's netlist (``GLOBAL_PLACEMENT_ARGS=
"-random_seed 2"``, 4 threads, to the tree stage) was copied and read
again. Its earliest registers were ``u_drain.select_word[9x]`` on the
centre-east branch at 2.064 ns, its latest the gated FIFO registers at
2.299 ns, and the balance log stayed the same for all four routed rounds::

    target 2.476, centre_west 2.380, centre_east 2.309

The step searches one branch at a time, and scores each setting by its
distance from the target plus a charge for any SRAM pin more than 120 ps
from its registers. The pins of banks 2, 3, 6 and 7 are on the centre-east
branch and are held to the read issue registers on the centre-west branch.
With both branches early, moving either one alone put those pins about
0.15 ns off (on seed 5 of the release 2.0 RTL: centre-west alone at
``clkinv_8`` reached the target for 0.139 of charge, centre-east alone at
``clkinv_4`` for 0.128), so both stayed at their fastest setting. The step
now charges a branch under search as if every other branch already stood on
the target (commit f1921cc). The seed-2 copy then ends at 2.471 and 2.476 ns
on those branches and spreads 0.127 ns.

The seeds of the release 2.0 RTL at d749b5b were built before and after the
change (tree stage, func, ss, placement estimate; the SRAM column is the
worst pin over every corner and mode):

=====================  ===============  ===============  ===============  =========
seed                   mean (ns)        spread (ns)      SRAM pin (ns)    buffers
=====================  ===============  ===============  ===============  =========
1 (the default)        2.168 -> 2.166   0.161 -> 0.173   0.104 -> 0.104   423, 424
2                      2.176            0.109            0.059            451
3                      2.188            0.131            0.077            436
4                      2.136            0.165            0.099            434
5                      2.123 -> 2.167   0.213 -> 0.101   0.115 -> 0.049   523, 524
release 1.3, seed 2    2.215 -> 2.251   0.269 -> 0.127   0.101 -> 0.067   434
=====================  ===============  ===============  ===============  =========

Seeds 2 to 4 of d749b5b end on the same settings either way. The spread
column counted the 16 SRAM clock pins among the registers in these builds;
the clock report now leaves them out (commit e9a1298), since the timer does
not mark the SRAMs as macros. The placer's default seed is 1, and the
default and seed-1 builds have the same placement.

SRAM clock pins
---------------

The first full builds of release 2.0 met the bars at the tree stage but not
on the routed layout, where the SRAM pins of one or two banks stood up to
0.199 ns before their bank port registers (``make clock-report`` failed).
A macro's clock pins share their branch with those registers, so no branch
setting moves them apart, and the branch correction from the trial global
route does not apply to single pins. Three attempts:

=====  ======================================================  ====================  ====================
build  step                                                    tree stage            routed layout
=====  ======================================================  ====================  ====================
20a    branch balance only (spares in 56 clusters)             not read              bank 3, FAIL 
20b    branch balance only (55 clusters)                       pass                  0.199 (bank 7), FAIL
20d    one delay cell per pin, judged on the trial route       not read              0.158 (bank 3), FAIL
20e    the same, chosen twice on new trial routes              0.169 (bank 3), FAIL  0.122
20f    one choice, judged on the trial route and the estimate  0.142                 0.124
=====  ======================================================  ====================  ====================

In 20c the per-pin offsets went into the branch search itself, which then
moved whole branches off the target (centre-west 2.177 ns against a 2.292 ns
target) to ease the pins, and was dropped before routing. A delay cell
beside a pin changes the wire on which the route's offset was read, so
judged on the route alone the cells overshot. In 20f each pin more than
60 ps off takes the cell (``clkbuf_1`` to ``_8``, ``clkdlybuf4s15_1`` to
``s25_1``) whose worse offset over both views is least::

    clock_balance: trim, g_bank[7].u_bank_port.u_sram.u_macro/clk1 -0.164 -0.163 ns off its registers (-0.074 -0.078 placed), delay cell clkbuf_2, then 0.139 ns
    clock_balance: worst SRAM pin after the trim 0.149 ns off its registers, trial route or placement estimate

Six pins took a ``clkbuf_2`` (banks 2, 6 and 7). The read issue registers
were offered a delay cell of their own and took none.

Seeds of release 2.0
--------------------

Placement seeds 1, 2 and 3 of the release flow (commit 6fb5bc8, 8 and 4
threads, ``GLOBAL_PLACEMENT_ARGS="-random_seed N"``) to the tree stage, read
with ``make clock-report-cts`` (placement estimate), and the routed layout
of the default seed read with ``make clock-report`` (each corner's SPEF).
Latency, spread and tree slew are at ss in func (shift reads the same), the
SRAM column is the worst pin against its bank port or read issue registers
over every corner and mode, and the slew is the largest at any tree pin.

==============================  =========  =====  =====  ======  ========  ================  =======
build                           mean (ns)  min    max    spread  SRAM pin  tree slew ss, ff  buffers
==============================  =========  =====  =====  ======  ========  ================  =======
seed 1, the default (flow-20f)  2.122      2.072  2.182  0.110   0.142     0.526, 0.253      472
seed 2                          2.154      2.105  2.197  0.093   0.073     0.583, 0.279      421
seed 3                          2.109      1.985  2.167  0.182   0.097     0.570, 0.274      432
routed layout (flow-20f)        2.146      2.056  2.206  0.151   0.124     0.554, 0.246
==============================  =========  =====  =====  ======  ========  ================  =======

Every build meets mean insertion at most 2.2 ns, spread at most 0.22 ns and
the SRAM pins within 0.15 ns, and every clock report passes. Seeds 2 and 3
took no SRAM delay cell. The routed layout's ``clock_skew_ns`` and
``port_skew_ns`` are sign-off's (run record "Release 2.0").

Not checked
-----------

- The seeds were built to the tree stage only. Only the default placement
  was routed.
- The smallest delay cell moves a pin by about 0.1 to 0.2 ns, so a pin
  between 0.06 and about 0.13 ns off can be left as it is (bank 3 clk1,
  0.124 ns on the routed layout).
- The mean insertion of release 1.3's seed-2 copy rose to 2.251 ns with the
  change, over 2.2 ns, since the early branches were brought up to the
  target. The target is set by the latest FIFO gate tree less 50 ps, and
  that was not changed. Release 2.0's seeds stay below 2.2 ns.
