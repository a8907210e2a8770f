Release 2.0
===========

Release 2.0 builds both grades from ``rtl/`` with every layer new. Its only
RTL change is the base revision (d749b5b, ``REVISION`` 0x0000_0200); the
saturating ``DROP_COUNT`` of release 1.3.1 is in the RTL. The flow changed
in three places: hold is repaired only at ends below each stage's margin
(run record "Hold repair of release 2.0"), the clock balance charges the
SRAM pins with the other branches on target and trims SRAM clock pins to
their registers (run record "Clock balance of release 2.0"), and the spare
covering centres each cluster on the smallest circle around its registers.
The testbench is locked and did not change.

Build structure
---------------

``make signoff`` builds 2.0 from its own checkout through the full-layer
flow only (``make gds``: synthesis to the ECO round, then the GDS and the
views), with no rebuild of an older commit and no patch. The make targets
and scripts that only release 1.3.1's patch ran left the head in commit
2b7239f (the base rebuild, the patch and its route and report, the
``[frozen]`` table, release 1.3's digest, the mask comparison), so
sign-off's frozen check reads "the configuration freezes nothing". Release
1.3.1 stays buildable from its own commit; ``signoff lock`` in a fresh
clone of its sign-off commit ce61862 beside the current lock::

    pass files: 0 of 10 locked files are missing or changed
    pass pending: 0 pending rows are not on the locked list
    LOCK PASS

Record run
----------

signoff-17 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
0d57ae7 with an empty build folder, 8 threads, 53 min 24 s::

    SIGNOFF PASS acq_decimator: 31 passed; not applicable: frozen, levels, record
    SIGNOFF PASS acq_decimator-100: 31 passed; not applicable: frozen, levels, record
    make signoff: every check passed

The record was written to ``runs/signoff.csv`` (commit 8f5175a). Every own
check passed: scan-shift, xcheck, unit-tests, clock-report, check-final,
selftest, check-models, check-revision, spare-report, check-base,
check-saturation and hold-report. ``check-base`` found the build equal to
the digest written from flow-20f, so the digest is seen equal on a second
fresh build. Lines from the reports::

    figures: ... synth_cells=16779 ... cell_area_um2=2.9616e+05 wire_length_um=1.6222e+06 power_mw=92.611 period_ns=13.333 setup_slack_ns=4.0193 hold_slack_ns=0.043886 ...
    figures: ... power_mw=109.88 period_ns=10 setup_slack_ns=0.88553 hold_slack_ns=0.043886 ...
    hold_report total hold cells 5 (ceiling 432), area 389.2 um2 with resizes
    clock_report func ss_100C_1v60 acq_clk registers 5756 latency min 2.0558 mean 2.1456 max 2.2063 spread 0.1505
    clock_report func ss_100C_1v60 acq_clk tree slew max 0.554 ns at clkbuf_2_0__f__00514_/A (6747 pins)
    clock_report func ff_n40C_1v95 acq_clk tree slew max 0.246 ns at clkbuf_2_0__f__00514_/A (6747 pins)
    spare_report reach capture registers 256 largest 138.3 um g_bank[4].u_bank_port.read_data[20]$_DFFE_PP_ cluster 11 limit 150
    check-revision: 16 ties read 0x00000200, merged ties fail, and bit 0 moved reads 0x00000201 and fails

Sign-off's clock check gives ``clock_skew_ns`` 0.165 and ``port_skew_ns``
0.073 (release 1.1: 0.212 and 0.084), and its electrical check the SRAM
address pins' slew at 38.6 ps at worst (``addr1[7]`` of bank 4, limit 40 ps).
The IR drop is 0.288% and 0.331% on ``VDD`` at 5 mW per SRAM.

Verdict run
-----------

signoff-18 is ``make signoff`` in a fresh clone of 8f5175a (the records of
signoff-17) with an empty build folder, 8 threads, 28 min 50 s, then
``signoff run --release`` of both grades side by side on the same build
(``-j 7`` each, 19 min 25 s)::

    SIGNOFF PASS acq_decimator: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS acq_decimator-100: 32 passed; not applicable: frozen, levels
    make signoff: every check passed
    SIGNOFF PASS acq_decimator: 32 passed; not applicable: frozen, levels          (--release)
    SIGNOFF PASS acq_decimator-100: 32 passed; not applicable: frozen, levels      (--release)

The record check passed 17 of 17 items in each grade against signoff-17,
and ``make check-base`` found the third fresh build equal to the committed
digest. The pending list is empty. CI (``.ci/run`` in a fresh clone of
527c201, empty HOME) took 403 s and closed with "9 passed, 0 failed"; its
first run on cb0a888 had failed the reference model check, which kept
release 1.3.1's ``REVISION`` as a constant and now reads the design file's
bench setting (527c201).

Release 1.3.1 against 2.0
-------------------------

.. list-table::
   :header-rows: 1

   * - figure (75 MHz, 100 MHz where they differ)
     - release 1.3.1 (signoff-14, signoff-16)
     - release 2.0 (signoff-17)
   * - setup WNS func at ss
     - +3.959, +0.823 ns
     - +4.019, +0.886 ns
   * - setup WNS shift at ss
     - +7.474, +4.174 ns
     - +6.572, +3.272 ns
   * - hold WNS at ss and ff
     - +0.602, +0.149 ns
     - +0.345, +0.044 ns
   * - hold cells over all flow stages
     - 864 (release 1.3's base)
     - 5
   * - standard-cell area
     - 304,727 um2
     - 296,163 um2
   * - power at tt on the workload
     - 93.065, 110.496 mW
     - 92.611, 109.885 mW
   * - mean insertion and register spread at ss
     - 2.169, 0.167 ns
     - 2.146, 0.151 ns
   * - ``clock_skew_ns``, ``port_skew_ns``
     - 0.133, 0.080 ns
     - 0.165, 0.073 ns
   * - utilization with and without spares
     - 46.27%, 46.10%
     - 46.06%, 45.89%
   * - synthesized cells
     - 16,688
     - 16,779

Shift setup fell by 0.9 ns and stays above 3.2 ns. The cell area fell by
8,564 um2: the 677 ECO buffers and 70 resizes of release 1.3 are gone, and
the placement and repair came out differently.

Spares and capture registers
----------------------------

The spare report of signoff-17 covers every register of both clocks (5,756
``acq_clk``, 168 ``pclk``, all in the logic group) and names the 256
registers behind the SRAMs' ``dout1`` pins (``read_data`` of each bank
port, found from the pins by a fan-out query). They stand in the band
between the macro rows, 530 to 923 um of wire from their ``dout1`` pins, not
in the outer channels that the block plan shows, and lie at most 138.3 um
from a cluster. The clusters are 55 with 825 cells. The register inputs at
100 MHz that no spare of the worst type can reach are 103 (101
``drain_data``, 2 ``credits``), against 108 in release 1.3.1.

Not checked
-----------

- The per-corner setup and hold WNS, power and IR drop are sign-off's; the
  SRAM paths, power and IR drop rest on the typical-only SRAM view.
- The stage-4 spare reach is 109.4 um against release 1.3's 100.6 um,
  within its 120 um limit. The covering aims 10 um inside the limit on the
  global placement, and no run tried a tighter aim.
- The SRAM address pins keep 1.4 ps of slew margin at ss.
- Seeds other than the default were built to the tree stage only.
