Release 4.0
===========

Release 4.0 adds ``acq_decimator-compact``, a second layout of release
3.0's design at 60% utilization for a cost-reduced chip, signed off at
75 MHz. The RTL stays frozen at f56c01a (``REVISION`` 0x0000_0300) and the
testbench did not change. One flow builds both layouts: the outline's
figures sit in ``flow/layouts/NAME.mk``, chosen by ``make LAYOUT=NAME``,
with a build folder per layout, and release 3.0's layout comes out of it
unchanged.

Release 3.0 on the 4.0 flow
---------------------------

==========  =======================================  ===================
run         flow                                     ``make check-base``
==========  =======================================  ===================
flow-40a    4de2351 (outline figures moved)          base_digest: equal
flow-40b2   aeec0f9 (the derivative's flow changes)  base_digest: equal
signoff-21  f062140, fresh clone                     base_digest: equal
==========  =======================================  ===================

Every setting that the derivative needed beyond release 3.0's is a layout
setting that release 3.0's file leaves empty or at its old value.

Floorplan and closure
---------------------

The outline (2,138.08 x 1,425.28 um, 60.20% at the floorplan), the width
split, the band below the keep-out and the bus paths' track counts were
specified before the first placement (ee73240); the run record "Floorplan
of the compact derivative" gives the placements and global routes, and
"Clock tree of the compact derivative" the tree. Hold is repaired by
release 2.0's method with margins measured on two builds of the
derivative (0.085, 0.055 and 0.040 ns; specification, Hold margins of the
derivative), and the ECO round holds the routed database to 0.90 ns of
slew on the flow's extraction, because signoff-40c11 read three pins at
1.056 to 1.065 ns where the flow read them within the limit::

    fail slew/func/ss_100C_1v60: 3 pins over; worst _16457_/B2 1.065 ns (at most 1), antbuf5060/A 1.056 ns (at most 1)

In flow-40c15 the ECO round found three pins over 0.90 ns, repaired them
and rerouted 10 nets.

Record run
----------

signoff-21 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
f062140 with an empty build folder, 8 threads, 65 min 58 s. It builds both
layouts, signs off the three configurations one after the other and runs
every own check::

    SIGNOFF PASS acq_decimator: 31 passed; not applicable: frozen, levels, record
    SIGNOFF PASS acq_decimator-100: 31 passed; not applicable: frozen, levels, record
    SIGNOFF PASS acq_decimator-compact: 31 passed; not applicable: frozen, levels, record
    make signoff: every check passed

On the derivative, among them::

    sram_clock_count: PASS 75 16 pins, 32636 rising edges, each as the rule passes, each as expected
    check-revision: 16 ties read 0x00000300, merged ties fail, and bit 0 moved reads 0x00000301 and fails
    check-saturation: release netlist at 13.333 ns: BENCH PASS
    hold_report total hold cells 17 (ceiling 50), area 424.1 um2 with resizes
    spare_report reach logic registers 5963 largest 142.4 um u_capture_ring.holdoff_left[1]$_DFFE_PN0P_ cluster 36 limit 150
    check-base: the build equals the committed digest, and a moved cell and a moved wire fail

The derivative's digest was written from flow-40c15 in a working copy
(f062140), so signoff-21 is its second fresh build seen equal. Release 3.0's
figures equal signoff-19's, and only the derivative's rows were added to
``runs/signoff.csv`` (360db07).

Release run
-----------

signoff-22 is ``signoff run --release`` of the three configurations on
signoff-21's build in the same clone, after it took 360db07, side by side
at five threads each, 23 min 38 s::

    SIGNOFF PASS acq_decimator: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS acq_decimator-100: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS acq_decimator-compact: 32 passed; not applicable: frozen, levels

The record check passed 17 of 17 items in each, against signoff-21's
rows. frozen is not applicable because no configuration freezes anything,
and levels because the block has no hardened partition.

Release 3.0 and the derivative
------------------------------

Both columns come from signoff-21 and our own reports of the same build;
release 3.0's at 75 MHz.

=================================  ==================  ======================
figure                             release 3.0         compact derivative
=================================  ==================  ======================
die                                4,089,032 um2       3,047,363 um2 (-25.5%)
utilization, floorplan             44.90%              60.20%
utilization with / without spares  46.00% / 45.80%     61.08% / 60.90%
placed cells                       22,618              22,196
standard-cell area                 293,426 um2         288,274 um2
wire length                        1,656,628 um        1,546,652 um
total power, tt, workload          81.310 mW           81.098 mW
SRAM macros                        51.412 mW           51.415 mW
clock network                      7.426 mW            7.532 mW
sequential / combinational         13.967 / 8.505 mW   14.067 / 8.084 mW
setup at ss, func / shift          +3.690 / +6.163 ns  +3.428 / +5.050 ns
hold at ff                         +0.068 ns           +0.078 ns
mean insertion, spread at ss       2.148, 0.168 ns     2.329, 0.295 ns
clock / port skew                  0.167 / 0.071 ns    0.294 / 0.135 ns
clock-path slew at ss              0.355 ns            0.398 ns
SRAM clock pins, routed at ss      0.132 ns            0.111 ns
hold cells (tree, GRT, ECO)        13 (9, 0, 4)        17 (15, 2, 0)
spares                             60 clusters, 900    42 clusters, 630
IR drop, VDD / VSS                 0.24% / 0.24%       0.21% / 0.21%
=================================  ==================  ======================

Area and power of the derivative
--------------------------------

The derivative misses CP-4's bars of 285,000 um2 and 80.5 mW by 3,274 um2
and 0.60 mW. Of its 288,274 um2, the synthesized netlist with its scan
twins and the SRAM pin drivers is 245,648 um2 and equal in both layouts;
the flow adds about 18,700 um2 of buffers that the timing-driven placement
keeps for slew, capacitance and long wires (the ``rebuffer`` cells), the
clock tree (about 10,600 um2) and the spares (5,465 um2). Setup slack at ss is
3.4 ns at 13.333 ns, so no timing repair adds area, and the saving that
CP-4 expected from closing at 13.333 ns is not there to take:

==========  =================================================================================  =================  =======
run         change                                                                             area (um2)         power
==========  =================================================================================  =================  =======
flow-40c11  the release flow as then                                                           288,320            81.07
flow-40x1   no timing-driven buffers kept (``GPL_KEEP_OVERFLOW`` 0), 1,951 inserted by repair  288,618            not run
synth-13    synthesis at 13.333 ns instead of 10 ns                                            -528 at synthesis  not run
flow-40c15  the release flow                                                                   288,274            81.098
==========  =================================================================================  =================  =======

synth-13 was a synthesis run only (1,731,635 against 1,732,163 um2 with the
macros), too small to reach the bar, and was not built further. Power
follows the same cells: the clock network (7.53 mW) is 0.11 mW over
release 3.0's for the derivative's extra branch, root buffers and delay
cells, and the combinational power is 0.42 mW lower for the shorter wires.

What was not run
----------------

The derivative's tree-stage and routed clock figures come from one build
of each attempt, at one seed. Metal density, scan beyond shift and an LVS
of the LVS netlist against the GDS are not checked, as in release 3.0.
