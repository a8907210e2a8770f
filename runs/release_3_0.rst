Release 3.0
===========

Release 3.0 builds both grades from ``rtl/`` with every layer new, for
power. Each SRAM port's clock passes through its own clock gate, which
passes the edges at which the port is selected and the edge after each,
and runs in reset, in shift and under an override tie (specification,
SRAM clock gating). ``REVISION`` reads 0x0000_0300. The selects of the
workload and the expected power were committed before the RTL (e94bc17,
then f56c01a, where the RTL is frozen). The constraints limit the slew on
clock paths to 0.40 ns, and the tree stage keeps every choice within
0.30 ns on the placement estimate (run record "Clock trees of release
3.0"). Hold is repaired by release 2.0's method with margins measured on
release 3.0's own build, and the tree stage keeps 2.0 ns of setup margin
rather than 3.2 ns (run record "Power of release 3.0"). The testbench is
locked and did not change.

Release 2.0 stays buildable from its own commit; ``signoff lock`` in a
fresh clone of 8f5175a beside the current lock::

    pass files: 0 of 10 locked files are missing or changed
    pass pending: 0 pending rows are not on the locked list
    LOCK PASS

Record run
----------

signoff-19 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
8b13943 with an empty build folder, 8 threads, 47 min 33 s::

    SIGNOFF PASS acq_decimator: 31 passed; not applicable: frozen, levels, record
    SIGNOFF PASS acq_decimator-100: 31 passed; not applicable: frozen, levels, record
    make signoff: every check passed

Every check of our own passed, among them::

    check-sram-clocks: every SRAM clock pin has the rule's edges at both grades, and a gate held on by its enable or its test enable, the RTL without the closing edges and the moved override tie each fail
    check-sram-control: wl_en of both ports holds through the stopped clock and falls at the closing edge, and both faults fail
    check-revision: 16 ties read 0x00000300, merged ties fail, and bit 0 moved reads 0x00000301 and fails
    check-base: the build equals the committed digest, and a moved cell and a moved wire fail
    hold-report: every stage padded only pins below its margin, and a ledger with one pin that met it fails

The records are committed in 360fb8b. The base digest was written from
flow-30x3, the same code built in a working copy, so signoff-19 is the
first fresh build seen equal to it.

Verdict runs
------------

signoff-20 is ``make signoff`` in a fresh clone of 360fb8b with an empty
build folder, 8 threads, 27 min 13 s, both grades side by side::

    SIGNOFF PASS acq_decimator: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS acq_decimator-100: 32 passed; not applicable: frozen, levels
    make signoff: every check passed

The record check passed 17 of 17 items against signoff-19 in both grades,
and ``make check-base`` read "base_digest: equal" on this second fresh
build. ``signoff run --release`` of both grades on the same
build, side by side, took 18 min 35 s::

    SIGNOFF PASS acq_decimator: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS acq_decimator-100: 32 passed; not applicable: frozen, levels

Frozen is not applicable ("the configuration freezes nothing") and levels
has no hardened block.

Release 2.0 against release 3.0
-------------------------------

From sign-off (signoff-18 and signoff-19), the clock report and the spare
report:

==============================================  =======================  =======================  =======================  =======================
figure                                          2.0, 75 MHz              3.0, 75 MHz              2.0, 100 MHz             3.0, 100 MHz
==============================================  =======================  =======================  =======================  =======================
setup WNS func at ss, tt, ff (ns)               +4.019, +4.914, +5.276   +3.690, +4.743, +5.173   +0.886, +1.860, +2.234   +0.685, +1.795, +2.237
setup WNS shift at ss, tt, ff (ns)              +6.572, +9.607, +10.856  +6.163, +9.465, +10.771  +3.272, +6.307, +7.556   +2.863, +6.165, +7.471
hold WNS func at ss, tt, ff (ns)                +0.345, +0.156, +0.044   +0.441, +0.196, +0.068   the same as 75 MHz       the same as 75 MHz
hold cells over all flow stages                 5                        13                       5                        13
standard-cell area (um2)                        296,163                  293,426                  296,163                  293,426
power at tt on the workload (mW)                92.611                   81.310                   109.885                  94.757
SRAM macro power (mW)                           63.160                   51.412                   70.854                   55.134
clock network power (mW)                        6.808                    7.426                    9.017                    9.836
``acq_clk`` mean insertion, spread at ss (ns)   2.146, 0.151             2.148, 0.168             the same                 the same
``clock_skew_ns``, ``port_skew_ns`` (ns)        0.165, 0.073             0.167, 0.071             the same                 the same
largest tree-pin slew at ss (ns)                0.554, 0.359 (``pclk``)  0.355, 0.323 (``pclk``)  the same                 the same
worst SRAM clock pin off its registers (ns)     0.124                    0.132                    the same                 the same
SRAM address and mask pin slew at ss (ps)       38.6                     38.4                     the same                 the same
IR drop ``VDD``, ``VSS`` (%)                    0.288, 0.283             0.241, 0.236             0.331, 0.324             0.267, 0.262
utilization with and without spares (%)         46.06, 45.89             46.00, 45.80             the same                 the same
spare clusters, cells                           55, 825                  60, 900                  the same                 the same
inputs no worst-type spare can reach            none                     none                     103                      141
mutants caught, all and control                 27 of 30, 19 of 20       28 of 30, 20 of 20       27 of 30, 19 of 20       28 of 30, 20 of 20
==============================================  =======================  =======================  =======================  =======================

Coverage is 677 of 677 lines and 288 of 288 branches in both releases and
grades by the figures of sign-off (100%), the sustained rates 100 and 100,
the bench 16 of 16 items and the gate-level runs 24 of 24.

Releases
--------

==================  ==============================================  ===============  ========================================
release             commit                                          RTL frozen at    sign-off runs
==================  ==============================================  ===============  ========================================
3.0 (full layer)    360fb8b (records), signed off in signoff-20     f56c01a          signoff-19 (record), signoff-20 (verdict)
2.0 (full layer)    8f5175a (records), signed off in signoff-18     d749b5b          signoff-17 (record), signoff-18 (verdict)
1.3.1 (metal-only)  987c02b, signed off at ce61862                  1137735          signoff-14 (record), signoff-16 (verdict)
1.3                 5e392db                                         6108f4d          signoff-12 (record), signoff-13 (verdict)
1.2                 ad01182                                         a4b5eaf          signoff-10 (record), signoff-11 (verdict)
1.1                 51339db                                         da8fc0f          signoff-7
1.0                 6fcee13                                         (none)           signoff-6
==================  ==============================================  ===============  ========================================

Continuous integration
----------------------

``.ci/run`` in a fresh clone with an empty HOME, 8 threads: "9 passed,
0 failed" on 8b13943 in 370 s (run ci-30a) and on 672fd8e in 362 s (run
ci-30b).

Still open
----------

- The spare covering of release 1.3's plan took 60 clusters and 900 cells
  on release 3.0's placement, not 55 and 825: the eight SRAM ``clk1`` gates
  stand in the north and south channels and count among the registers.
- At 100 MHz 141 register inputs keep less setup than a worst-type spare
  costs (103 in release 2.0), since the 100 MHz setup is 0.685 ns at ss
  against 0.886 ns.
- At the tree stage, on the placement estimate at ss, bank 7's ``clk0``
  stands 0.167 ns after its registers, over the 0.15 ns bar; the routed
  layout meets it (0.096 ns on that pin, 0.132 ns at worst). Three builds
  gave the same tap (run record "Clock trees of release 3.0").
- The hold margins of release 3.0 were measured on flow-30w, built with
  release 2.0's margins and the 3.2 ns tree setup margin, and not measured
  again on the release layout.
