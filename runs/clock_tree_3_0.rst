Clock trees of release 3.0
==========================

Release 3.0 puts a clock gate in front of every SRAM clock pin and limits
the slew on both clock trees to 0.40 ns. The builds below ran from the
release 3.0 RTL (f56c01a) with ``make cts`` or ``make gds`` at 8 threads,
and are judged at ss on the placement estimate at the tree stage or on
the final layout with the hand-off SPEF (``make clock-report``).

Release 2.0's slew
------------------

The clock report of signoff-17 gave 0.554 ns at ss at the four inputs of
the level-two inverters under FIFO entry 0's gate and 0.359 ns on ``pclk``.
A read of the same layout listed every tree pin over 0.30 ns::

    0.554 clkbuf_2_3__f__00514_/A  clkinv_16  clknet_0__00514_
    0.438 clkbuf_1_4__f_clock_net_branch_east/A  inv_16  clock_net_branch_east
    0.388 clkbuf_leaf_9__00521_/A  buf_12  clknet_1_0__f__00521_

The root of entry 0's tree was an ``inv_8`` driving four inverters up to
271 um away, and the east branch driver a ``clkinv_8``. The balance had
chosen both for their mean arrival, to hold an early branch back, with no
bound on slew. The placement estimate already read 0.526 and 0.404 ns there.
Routed wires added 0 to 0.07 ns to the estimate on the same nets (0.05 ns on
the first trunk net, 0.04 to 0.07 ns on the FIFO trees' level-one nets), so
release 3.0 keeps every choice of the tree stage within 0.30 ns on the
estimate.

SRAM gates on the tree
----------------------

In the first builds the SRAM gates were sinks of their branch. The tree
builder reached them about 0.37 ns before the registers, to make up for the
gate's own delay (``sdlclkp_4``: clk 2.03 to 2.09 ns, gclk 2.38 to 2.48 ns
at ss), and the centre-east branch, with eight gates up to 1,100 um from its
driver, came out 0.25 to 0.55 ns later than the others before the balance
(2.347 against 1.78 ns with the gates left off). The builder also hung some
gates on the branch net itself, whose wide rule then ran 1,000 um to a
macro's far edge, and the trial global route failed on it (GRT-0116).

Since then the gates stay off the tree while it is built and are hung on a
tree net afterwards. The tree builder's own options did not serve:

===================================================  ==========================================================
tried on the builder                                 outcome at the tree stage
===================================================  ==========================================================
``-distance_between_buffers 150``                    branch means 3.0 to 4.1 ns
``-sink_clustering_max_diameter 100`` and ``160``    leaf nets compact, FIFO trees 34 buffers, 0.1 ns later
``-sink_buffer_max_cap_derate 0.3``, ``0.5``         no change
``-clone_clock_gates``                               no change
``-no_insertion_delay``                              SRAM gates 0.3 to 0.6 ns late on leaf buffers of their own
===================================================  ==========================================================

The taps went through several rounds, each read from the tree stage's log:

- Nearest nets only: the clk1 gates on the far edges had only leaf nets
  near them and stood 0.3 to 0.8 ns late.
- Nets ranked by arrival, with buffers: taps on the upper nets through
  ``clkinv_16`` loaded them, and later gates found every net over the aim.
  Lighter cells are now preferred where the offset is as good, and the
  farthest gates choose first.
- A wrong count had blocked every size of every gate: the slew of a gate
  counted its enable and ``scan_en`` nets, which are data. Only ``CLK`` and
  ``GCLK`` count now.
- The balance still charged every SRAM pin more than 120 ps off, and with
  a few pins late it held the routed branches up to 0.44 ns apart. The
  branches are now balanced on their means alone, and the gates are hung
  after the placement balance.
- The far clk1 gates of banks 2, 6 and 7 were late on every net of their
  branch: the branch net through ``clkbuf_16`` brought them 0.16 ns late on
  the estimate, and the trunk, ahead of the branch's delay buffer, 0.67 ns
  early. One ``clkinv_16`` on the trunk beside the branch driver now feeds
  their buffers, and a delay cell ahead of each gate brings them back.

The FIFO's 15 gates were the deepest trees and set the balance's target: at
their fastest sizes their means spread from 2.25 to 2.65 ns. They now hang
directly on the gates branch driver, without a tree of the builder's, which
took a level off and brought them to 2.25 to 2.30 ns.

Builds to GDS
-------------

flow-30r, the first full build, met every figure but the SRAM pins:

    clock_report func ss_100C_1v60 acq_clk registers 5764 latency min 2.0520 mean 2.1317 max 2.2467 spread 0.1947
    clock_report func ss_100C_1v60 acq_clk tree slew max 0.361 ns at g_bank[5].u_bank_port.u_sram.u_clk1_gate.u_cell/CLK
    clock_report func ss_100C_1v60 FAIL bank 7 clk1 is more than 0.15 ns off its registers

Banks 2, 6 and 7 clk1 stood 0.164, 0.153 and 0.183 ns after their registers
(0.14 to 0.17 ns on the trial route). flow-30w added the trunk feed and
counted a late pin 50 ps worse than its offset in the choice of the tap,
since routing had set late pins another 30 to 90 ps late:

=============================================  ==========  ==========
figure at ss, final layout                     flow-30r    flow-30w
=============================================  ==========  ==========
mean register insertion (ns)                   2.132       2.145
register spread (ns)                           0.195       0.162
worst SRAM pin off its registers (ns)          0.183       0.127
largest tree-pin slew, ``acq_clk`` (ns)        0.361       0.350
largest tree-pin slew, ``pclk`` (ns)           0.323       0.316
hold cells, all stages                         (not read)  28
=============================================  ==========  ==========

flow-30w passed ``make clock-report`` in both modes at every corner and
``signoff run --only clocks`` (``clock_skew_ns`` 0.161, ``port_skew_ns``
0.069). Its total power at 100 MHz was over the target, which the run
record "Power of release 3.0" follows.

The release layout
------------------

signoff-19 built the release code (8b13943) in a fresh clone. ``make
clock-report`` on its final layout passed in both modes at every corner:

=============================================  ===========  ===========  ===========
figure, final layout (func and shift alike)    ss           tt           ff
=============================================  ===========  ===========  ===========
mean register insertion (ns)                   2.148        1.228        0.840
register spread (ns)                           0.168        0.144        0.129
worst SRAM pin off its registers (ns)          0.132        0.119        0.104
largest tree-pin slew, ``acq_clk`` (ns)        0.355        0.228        0.181
largest tree-pin slew, ``pclk`` (ns)           0.323        0.201        0.147
=============================================  ===========  ===========  ===========

``make clock-report-cts`` on the same build's tree stage (placement
estimate) fails at ss on one pin::

    clock_report func ss_100C_1v60 acq_clk registers 5764 latency min 1.9885 mean 2.1156 max 2.1867 spread 0.1982
    clock_report func ss_100C_1v60 acq_clk tree slew max 0.301 ns at clock_trunk_1/A (6716 pins, limit 0.400 ns)
    clock_report func ss_100C_1v60 FAIL bank 7 clk0 is more than 0.15 ns off its registers

Bank 7's ``clk0`` stands 0.167 ns after its registers on the estimate at
ss (0.068 ns at tt, 0.070 ns at ff at worst over all pins; read with the
bar lifted), and 0.096 ns on the routed layout. Its gate hangs on a split
net of the centre-east tree through a ``clkinv_16``, 0.078 ns late when it
was hung; 32 of bank 7's 75 port registers are on the drain branch, which
the routed balance then moved, and a delay cell can only delay. The same
tap came out in flow-30w, in the release build and in a build that charged
late pins 100 ps (flow-30x4). The tree stage's mean (2.116 ns), spread
(0.198 ns) and slew (0.301 ns) meet their bars.

Not checked
-----------

- Seeds other than the default were not built.
- The tap choice and the trims are judged on the placement estimate and a
  trial global route, so a pin can still move after routing; the bar is read
  only on the final layout.
