Release 1.3.1
=============

Release 1.3.1 is a metal-only change of release 1.3 for both grades, on one
patched layout (run record "Release 1.3.1: metal-only change"). Each whole
run is a fresh clone beside the locked limits with an empty build folder, at
8 threads.

Record run
----------

Signoff-14 ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a clone
of commit cad6055, one grade after the other, and renewed
``runs/signoff.csv`` for both. It took 50 min 42 s. The rebuilt base equalled
the committed digest, wires included (the fourth fresh rebuild to do so)::

    base_digest: equal
    SIGNOFF FAIL acq_decimator (not signed off): 30 passed; failed: faults; open: frozen; not applicable: levels, record
    SIGNOFF FAIL acq_decimator-100 (not signed off): 30 passed; failed: faults; open: frozen; not applicable: levels, record
    check-revision: 16 ties read 0x00000101, merged ties and the base fail, and bit 0 moved reads 0x00000100
    spare-report: the clusters pass, and a broken copy fails
    check-base: the rebuilt base equals the digest, the release keeps its instances and held layers, and a moved cell and a moved wire fail
    check-masks: the held layers equal release 1.3's, and a copy with one met4 rectangle added fails

Every own check of that commit passed; ``check-saturation`` and
``metal-report`` joined ``make signoff`` after it and were run on the same
layout in the working tree. Two planted faults failed before they were
planted::

    error macro_turned: the command fails without the fault: make[1]: *** [Makefile:590: check-final] Error 1

Their copies lacked the floorplan DEF that ``check-final`` now reads from the
rebuilt base. The faults' needs name that file since e54036e, and both are
then caught (``--only faults``: 7 of 7). The frozen check's li1 item is
open as the pending list gives it (run record "Release 1.3.1: metal-only
change").

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS 75 MHz (ns)
     - setup WNS 100 MHz (ns)
     - hold WNS (ns)
   * - func
     - ss_100C_1v60
     - 3.959
     - 0.823
     - 0.602
   * - func
     - tt_025C_1v80
     - 4.834
     - 1.867
     - 0.272
   * - func
     - ff_n40C_1v95
     - 5.202
     - 2.249
     - 0.149
   * - shift
     - ss_100C_1v60
     - 7.469
     - 4.169
     - 0.602
   * - shift
     - tt_025C_1v80
     - 10.396
     - 7.096
     - 0.272
   * - shift
     - ff_n40C_1v95
     - 11.497
     - 8.197
     - 0.149

Against release 1.3 (signoff-12) the setup figures move by at most 5 ps,
hold not at all, power from 93.06 to 93.07 mW and 110.50 to 110.50 mW, and
the IR drop not in its third digit. Release 1.3 against release 1.3.1, on
the figures of signoff-12 and signoff-14 (sign-off, the clock report and the
spare report at each grade):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 at 75 MHz
     - release 1.3.1 at 75 MHz
     - release 1.3 at 100 MHz
     - release 1.3.1 at 100 MHz
   * - setup WNS func at ss, tt, ff (ns)
     - +3.959, +4.835, +5.202
     - +3.959, +4.834, +5.202
     - +0.823, +1.867, +2.249
     - +0.823, +1.867, +2.249
   * - setup WNS shift at ss, tt, ff (ns)
     - +7.474, +10.398, +11.497
     - +7.469, +10.396, +11.497
     - +4.174, +7.098, +8.197
     - +4.169, +7.096, +8.197
   * - hold WNS at ss, tt, ff, both modes (ns)
     - +0.602, +0.272, +0.149
     - +0.602, +0.272, +0.149
     - +0.602, +0.272, +0.149
     - +0.602, +0.272, +0.149
   * - worst setup into the drop counter at 10 ns at ss (ns)
     - +3.530
     - +0.955
     - +3.530
     - +0.955
   * - ``acq_clk`` mean register insertion at ss, tt, ff (ns); spread at ss
     - 2.169, 1.239, 0.847; 0.167
     - the same
     - the same
     - the same
   * - sign-off ``clock_skew_ns``, ``port_skew_ns`` (ns)
     - 0.133, 0.080
     - 0.133, 0.080
     - the same
     - the same
   * - power at tt on the workload, clock network (mW, estimate)
     - 93.06, 6.92
     - 93.07, 6.92
     - 110.50, 9.17
     - 110.50, 9.17
   * - static IR drop at 5 mW per SRAM, ``VDD`` and ``VSS`` (estimate)
     - 0.289%, 0.284%
     - 0.289%, 0.284%
     - 0.332%, 0.326%
     - 0.332%, 0.326%
   * - cells added, removed, resized, moved; nets rerouted (frozen check)
     - (full-layer release)
     - 0, 0, 0, 0; 8
     - (full-layer release)
     - 0, 0, 0, 0; 8
   * - spares in use, free
     - 0, 825
     - 3, 822
     - the same
     - the same
   * - standard cell area (um2), utilization, die area
     - 304,727, 46.27%, 4,089,032 um2
     - the same
     - the same
     - the same
   * - coverage, mutants
     - 100%, 27 of 30 and 19 of 20
     - 100% (677 lines, 288 branches), 27 of 30 and 19 of 20
     - the same
     - the same

The synthesized netlist that equivalence compares is the new RTL's, 16,688
cells (16,732 for release 1.3's RTL); the layout's cells are release 1.3's.
The hold figures are release 1.3's, whose ECO round put in 677 hold buffers:
they went onto 622 scan data inputs that already met the 0.12 ns margin,
while the 58 failing sample inputs were mended mostly by resizing their port
buffers into delay cells (run record "Hold buffers of release 1.3's ECO
round"). Nothing was changed in the base for it.

Verdict run
-----------

Signoff-15 ran ``make signoff THREADS=8`` in a clone of commit 987c02b
(release 1.3.1, the records of signoff-14) with an empty build folder, both
grades side by side, in 31 min 3 s::

    base_digest: equal
    SIGNOFF OPEN acq_decimator (not signed off): 32 passed; open: frozen; not applicable: levels
    SIGNOFF OPEN acq_decimator-100 (not signed off): 32 passed; open: frozen; not applicable: levels
    check-saturation: the hand-off netlist passes at both periods, and release 1.3's fails
    make signoff: every check passed

The record compared every figure with signoff-14's (17 of 17), and the seven
planted faults were caught. ``signoff run --release`` of both grades on the
same build took 18 min 11 s and fails the open item, as the release bars
allow nothing open::

    SIGNOFF FAIL acq_decimator (not signed off): 32 passed; failed: frozen; not applicable: levels
    SIGNOFF FAIL acq_decimator-100 (not signed off): 32 passed; failed: frozen; not applicable: levels

Neither grade was signed off by that run. The one item that stood between
both and SIGNOFF PASS was the frozen check's li1 item, which the
configuration should not have named (design review EC-5).

Signed-off run
--------------

Commits 3ee2a92 (the testbench takes the expected ``REVISION`` from the bench
setting ``ACQ_REVISION`` of each design file), 845e4fb (the frozen check holds
via3, met4, via4 and met5, ``make check-masks`` holds li1 and fails on a
missing layer, the pending list is empty) and ce61862 (documents) change no
RTL, flow or layout. Signoff-16 ran ``make signoff THREADS=8`` in a clone of
ce61862 with an empty build folder, both grades side by side, in 33 min
32 s::

    base_digest: equal
    SIGNOFF PASS acq_decimator: 33 passed; not applicable: levels
    SIGNOFF PASS acq_decimator-100: 33 passed; not applicable: levels
    check-masks: the held layers equal release 1.3's; copies with a met4 or a li1 rectangle added, or met2 missing, fail
    check-saturation: the hand-off netlist passes at both periods, and release 1.3's fails
    make signoff: every check passed

The frozen check passed all ten items in each grade (base layers, clock
tree, ports, pins, pin order, outline, via3, met4, via4, met5, each with 0
changes), with 0 cells added, removed, resized and moved and 8 nets
rerouted, as in signoff-14. The record check compared the 17 recorded
figures of each grade with signoff-14's and found each equal to the last
digit (setup 3.959 and 0.82323 ns, hold 0.14862 ns, power 93.065 and
110.5 mW, 16,688 synthesized cells, areas, wire length, endpoints and bench
rates), and the seven planted faults were caught. Coverage stayed at 677 of 677 lines and 288 of
288 branches and mutants at 27 of 30 and 19 of 20 in both grades, with the
bench, coverage, mutant and gate-level builds taking the bench setting. The
rebuilt release 1.3 equalled the committed digest for the sixth time, and
the clock report reads a mean of 2.1691 ns and a spread of 0.1674 ns at ss,
as in signoff-12 and signoff-13. ``make check-masks`` printed on the release::

    compare_masks: li1 same, 0 shapes, 0.0000 um2 of difference
    compare_masks: masks changed: mcon, met1, via, met2, via2, met3
    compare_masks: every held layer is unchanged

and on the copy with a li1 rectangle added that touches no li1 shape::

    compare_masks: li1 differs, 1 shapes, 1.0000 um2 of difference
    compare_masks: FAIL 1 held layers differ

``signoff run --release`` of both grades on the same build, side by side,
took 21 min 37 s::

    SIGNOFF PASS acq_decimator: 33 passed; not applicable: levels
    SIGNOFF PASS acq_decimator-100: 33 passed; not applicable: levels

Release 1.3.1 is signed off in both grades, at ce61862. What stays open is
listed in the README, each item with its run record.

