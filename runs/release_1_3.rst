Release 1.3
===========

Release 1.3 adds the ``REVISION`` register and 825 spare cells to the base
layers of both grades, on one build. Its layout is flow-13i (run record
"Spare cells and metal revision"). Each whole run is a fresh clone beside
the locked limits with an empty build folder, at 8 threads.

Record run
----------

Signoff-12 ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a clone
of commit b4a050e, one grade after the other, and renewed
``runs/signoff.csv`` for both. It took 39 min 42 s::

    SIGNOFF PASS acq_decimator: 31 passed; not applicable: frozen, levels, record
    SIGNOFF PASS acq_decimator-100: 31 passed; not applicable: frozen, levels, record
    check-revision: 16 ties read 0x00000100, merged ties fail, and bit 0 moved reads 0x00000101
    spare-report: the clusters pass, and a broken copy fails
    check-base: the build equals the committed digest, and a moved cell fails
    make signoff: every check passed

The clone rebuilt the base of the working tree's flow-13i exactly: the
digest compared equal, the clock balance lines are the same, and the
committed views equal the rebuilt ones.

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
     - 4.835
     - 1.867
     - 0.272
   * - func
     - ff_n40C_1v95
     - 5.202
     - 2.249
     - 0.149
   * - shift
     - ss_100C_1v60
     - 7.474
     - 4.174
     - 0.602
   * - shift
     - tt_025C_1v80
     - 10.398
     - 7.098
     - 0.272
   * - shift
     - ff_n40C_1v95
     - 11.497
     - 8.197
     - 0.149

Other figures of signoff-12, the same in both grades unless two are given:

- ``acq_clk`` mean register insertion 2.169, 1.239 and 0.847 ns at ss, tt
  and ff, register spread 0.167, 0.135 and 0.128 ns, 517 tree buffers and
  inverters in 6 to 8 levels; sign-off ``clock_skew_ns`` 0.133 and
  ``port_skew_ns`` 0.080; SRAM clock pins -0.12 to +0.02 ns from their
  registers at every corner and mode;
- power at tt on the workload 93.06 and 110.50 mW (clock network 6.92 and
  9.17 mW, SRAMs 63.16 and 70.86 mW); static IR drop 0.289% and 0.332% on
  ``VDD``, 0.284% and 0.326% on ``VSS`` at 5 mW per SRAM;
- SRAM address and mask pin slew at most 37.79 ps at ss;
- 16,732 synthesized cells, 825 spares, cell area 304,727 um2,
  utilization 46.27% with spares and 46.10% without;
- coverage 676 of 676 lines and 286 of 286 branches; mutants 27 of 30 and
  19 of 20 in both grades;
- ``make port-report``: ``drain_ready`` +4.157 and +0.824 ns, drain outputs
  +4.637 and +1.304 ns at ss; worst port hold +0.172 ns at ff (APB inputs).

Release run
-----------

Signoff-13 cloned the release commit 5e392db into a fresh folder with no
build folder and ran ``make signoff THREADS=8``, the grades side by side,
then ``signoff run --release`` of both grades on the same build::

    SIGNOFF PASS acq_decimator: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS acq_decimator-100: 32 passed; not applicable: frozen, levels
    check-base: the build equals the committed digest, and a moved cell fails
    make signoff: every check passed
    make signoff rc 0 1306 s

    SIGNOFF PASS acq_decimator: 32 passed; not applicable: frozen, levels       (--release)
    SIGNOFF PASS acq_decimator-100: 32 passed; not applicable: frozen, levels   (--release)
    release done 989 s

The record check compared every figure of both grades with
``runs/signoff.csv`` from signoff-12 and passed, and the clock report lines
equal signoff-12's (mean 2.1691 ns, spread 0.1674 ns at ss). The base of a
second fresh build therefore equals the committed digest.

Not checked
-----------

- No metal-only change was made on the base, so the spares, the spare
  diodes and the metal-only release's rebuild check are untried.
- The placement seeds were read at the tree stage only (run record "Spare
  cells and metal revision").
