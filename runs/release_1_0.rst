Closure and release 1.0
=======================

The layout of route-6 (``clkinv_16`` SRAM pin drivers, hand-off views per
corner) was taken through two whole sign-off runs, each from a fresh clone
with an empty build folder.

Closure run
-----------

Signoff-5 ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a clone of
commit 76ac7bb, and renewed ``runs/signoff.csv``. It took 31 min 37 s of wall
time and 8.6 GB at most, with the landing check running beside it for 8 of
those minutes::

    PASS  lvs          10 of 10 items passed, 879 s
    PASS  drc          3 of 3 items passed, 1561 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       6 of 6 items passed, 63 s
    SIGNOFF PASS acq_decimator: 30 passed; not applicable: lock, frozen, levels, record
    make signoff: every check passed

Two checks had nothing to judge there for reasons of the run, not of the
design. The clone stood in a folder without the locked limits beside it, so
``lock`` was not compared, and ``--record`` writes the figures instead of
comparing them. The release run below judges both.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ns)
     - hold WNS (ns)
   * - func
     - ss_100C_1v60
     - 3.038
     - 0.572
   * - func
     - tt_025C_1v80
     - 4.613
     - 0.238
   * - func
     - ff_n40C_1v95
     - 5.143
     - 0.124
   * - shift
     - ss_100C_1v60
     - 6.702
     - 0.572
   * - shift
     - tt_025C_1v80
     - 9.912
     - 0.238
   * - shift
     - ff_n40C_1v95
     - 11.167
     - 0.124

TNS is 0 everywhere. Against signoff-4:

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-4
     - signoff-5
   * - setup WNS at ss (func)
     - +2.934 ns
     - +3.038 ns
   * - hold WNS at ff
     - +0.115 ns
     - +0.124 ns
   * - SRAM pins over 40 ps (listed under ``[[timing.macro_pin]]``)
     - 160 (43.0 to 46.5 ps)
     - 0 (35.5 to 38.9 ps)
   * - standard cell area, without taps and fill
     - 277,623 um2
     - 282,153 um2
   * - utilization
     - 45.60%
     - 45.72%
   * - die area (goal at most 4,089,100 um2)
     - 4,089,032 um2, no goal
     - 4,089,032 um2, goal met
   * - ``acq_clk`` mean arrival at ss, skew, port register skew
     - 3.01, 0.18, 0.09 ns
     - 3.32, 0.22, 0.10 ns
   * - power on the workload at tt
     - 92.4 mW
     - 92.8 mW
   * - static IR drop, VDD and VSS
     - 0.288% and 0.283%
     - 0.289% and 0.283%
   * - wire length, vias
     - 1,588,590 um, 197,140
     - 1,597,802 um, 199,547
   * - checks not applicable
     - frozen, rebuilt, levels, faults
     - lock, frozen, levels, record
   * - pending rows
     - ``lock-cells``
     - none

Of the 4,530 um2 of cell area, 3,403 um2 are the 160 pin chains, which grew
from a ``buf_8`` and an ``inv_16`` (35.0 um2) to an ``inv_4``, an ``inv_16``
and a ``clkinv_16`` (56.3 um2) each. The rest came from repair and the clock
tree. The clock arrives 0.3 ns later at ss than in signoff-4. We did not
trace the cause; skew and port register skew stay inside sign-off's bars.

Not checked: metal density (no fill is drawn), scan beyond shift, and every
figure that rests on the typical-only SRAM view.

Release run
-----------

Release 1.0 is commit 6fcee13, which adds to 76ac7bb only documents, the
layout picture and the figures of signoff-5. In a fresh clone of it beside the locked limits,
signoff-6 ran ``make signoff THREADS=8`` (33 min 43 s, 8.6 GB at most) and
then ``signoff run signoff/acq_decimator.toml --release -j 8`` on the same
build::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 4 s
    PASS  faults       6 of 6 items passed, 66 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS acq_decimator: 32 passed; not applicable: frozen, levels
    make signoff: every check passed

The release bars, on that build (24 min 44 s, 8.6 GB at most)::

    PASS  drc          3 of 3 items passed, 1419 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       6 of 6 items passed, 59 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS acq_decimator: 32 passed; not applicable: frozen, levels

No fault of ours is marked for release runs only, so the release judged the
same six as every run.

Of its 89 figures only the bench's CPU time differed from signoff-5's
(19.1 s against 17.1 s), so every table above also holds for signoff-6.
``frozen`` has nothing to judge because no ECO has been asked of the frozen
design, and ``levels`` because the block is one flat level.
