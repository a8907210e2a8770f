Release 4.1
===========

Release 4.1 rebuilds the clock tree of ``acq_decimator-compact`` on route
offsets calibrated on its own routed builds, so that its register spread,
``clock_skew_ns`` and ``port_skew_ns`` meet release 3.0's bars. The RTL
stays frozen at f56c01a (``REVISION`` 0x0000_0300), the testbench did not
change, and release 3.0's layout comes out of the flow unchanged. The
derivative keeps its die, pins, macro places, grid, spare plan, tree
structure and taps, hold method and ECO stage.

Release 3.0 on the 4.1 flow
---------------------------

==========  ====================================================  ===================
run         flow                                                  ``make check-base``
==========  ====================================================  ===================
flow-41b    3fec9d5 (logging, branch report, calibration target)  base_digest: equal
flow-41c    the new layout settings, empty for release 3.0        base_digest: equal
flow-41d    83d5a2e (calibrated balance, 4 threads)               base_digest: equal
flow-41e    paired delay cells, second issue pass                 base_digest: equal
flow-41f    aae5225 (balance before the hang, midpoint hang)      base_digest: equal
signoff-23  e28752e, fresh clone                                  base_digest: equal
==========  ====================================================  ===================

Every setting the derivative needed is a layout setting that release
3.0's file leaves empty or at its old value.

Cause and calibration
---------------------

The run record "Clock balance of the compact derivative, release 4.1"
gives the 4.0 derivative's branch table (flow-41a, rebuilt with its
committed digest equal): the trial global route overstated the routed
branches by 0.13 to 0.33 ns, unevenly, and held them 0.22 ns apart; five
FIFO gates chosen over the slew aim were resized after the balance and
set four gate trees 0.10 to 0.15 ns early. The offsets now come from
``make clock-calibration`` on flow-41a and flow-41c7 (their mean), and
the tree is judged at the tree stage on the calibrated figures.

Release build
-------------

flow-41c12 is the release build: cts-41c11's tree with the hold margins
measured on flow-41c7 and flow-41c11 (0.085, 0.045 and 0.040 ns by stage,
0.045 ns for the sample inputs). Its views were committed in e28752e, and
signoff-23's fresh build came out equal to them (base digest equal, the
clock report identical line for line).

Record run
----------

signoff-23 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
e28752e with an empty build folder, 8 threads, 74 min 0 s::

    SIGNOFF PASS acq_decimator: 31 passed; not applicable: frozen, levels, record
    SIGNOFF PASS acq_decimator-100: 31 passed; not applicable: frozen, levels, record
    SIGNOFF PASS acq_decimator-compact: 31 passed; not applicable: frozen, levels, record
    make signoff: every check passed

On the derivative, among them::

    clock_report func ss_100C_1v60 acq_clk registers 5764 latency min 2.2007 mean 2.2883 max 2.3608 spread 0.1601
    hold_report total hold cells 6 (ceiling 50), area 361.6 um2 with resizes
    sram_clock_count: PASS 75 16 pins, 32636 rising edges, each as the rule passes, each as expected
    check-saturation: release netlist at 13.333 ns: BENCH PASS
    check-revision: 16 ties read 0x00000300, merged ties fail, and bit 0 moved reads 0x00000301 and fails

and sign-off's figures ``clock_skew_ns`` 0.160, ``port_skew_ns`` 0.038,
``clock_latency_ns`` 2.288, ``cell_area_um2`` 288,158 and ``power_mw``
81.093. Release 3.0's rows of ``runs/signoff.csv`` did not change.

Derivative's figures (signoff-23)
---------------------------------

==========================================  =====================================================
figure                                      derivative
==========================================  =====================================================
setup WNS func ss / tt / ff                 +3.419 / +4.824 / +5.232 ns
setup WNS shift ss / tt / ff                +4.911 / +8.869 / +10.461 ns
hold WNS func ss / tt / ff                  +0.301 / +0.136 / +0.077 ns
hold WNS shift ss / tt / ff                 +0.380 / +0.165 / +0.090 ns
mean insertion, spread ss / tt / ff         2.288, 0.160 / 1.299, 0.117 / 0.886, 0.091 ns
largest tree-pin slew ``acq_clk``/``pclk``  ss 0.391 / 0.285, tt 0.247 / 0.175, ff 0.182 / 0.129 ns (func and shift alike)
SRAM clock pins, tree stage / routed        0.076 / 0.103 (ss), 0.072 / 0.091 (tt), 0.093 / 0.097 ns (ff)
gating checks                               pass in func and shift at every corner
port budgets                                met; worst setup +3.420 ns (``drain_ready``, ss), hold +0.092 ns (samples, ff)
SRAM address and mask pin slew              39.81 ps at ss (bank 4 ``addr1[7]``)
IR drop at 5 mW per SRAM                    0.210% ``VDD``, 0.211% ``VSS``
hold cells                                  6 (tree 6, global route 0, ECO 0)
spares                                      42 clusters, 630 cells; reach 142.4, 27.4, 85.8 um; capture 137.9 um; unreachable list empty
half-cycle read                             3.921 ns at 75 MHz (read-41b)
coverage, mutants                           682 of 682 lines, 290 of 290 branches; 28 of 30, control 20 of 20
==========================================  =====================================================

Release run
-----------

signoff-24 is ``signoff run --release`` of the three configurations side
by side at 5 threads on signoff-23's build, after the record had been
committed (f61e1de), 20 min 49 s::

    SIGNOFF PASS acq_decimator: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS acq_decimator-100: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS acq_decimator-compact: 32 passed; not applicable: frozen, levels

The record check passed 17 of 17 items in each.

What is still open
------------------

Mean insertion (2.288 ns), standard-cell area (288,158 um2) and power
(81.093 mW) of the derivative stay over their bars and are listed in the
README with their causes. The worst SRAM address pin keeps 0.2 ps of its
40 ps and the worst tree pin 9 ps of its 0.40 ns. The calibrated offsets
hold for this floorplan and these branch drivers, and a later tree change
needs a new calibration on two routed builds.
