Release 1.2
===========

Release 1.2 signs off the 100 MHz grade (``acq_decimator-100``) beside the
75 MHz grade (``acq_decimator``) on one build. Its layout is flow-4 (run
record "The 100 MHz grade"). Each whole run is a fresh clone beside the
locked limits with an empty build folder, at 8 threads.

Record run
----------

Signoff-10 ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a clone
of commit 0028718, one grade after the other, and renewed
``runs/signoff.csv`` for both. It took 57 min 20 s::

    SIGNOFF PASS acq_decimator: 31 passed; not applicable: frozen, levels, record
    SIGNOFF PASS acq_decimator-100: 31 passed; not applicable: frozen, levels, record
    unit-tests: both units pass, and a copy of each with a carry cut fails
    make signoff: every check passed

In both grades DRC and LVS passed (1,462 s and 1,409 s for DRC), the faults
caught 7 of 7, the lock compared and the record wrote 15 figures of each
grade.

The layout equals flow-4 in the working tree: the clock balance lines and
every sign-off figure are the same, and the committed views equal the
rebuilt ones.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS 75 MHz (ns)
     - setup WNS 100 MHz (ns)
     - hold WNS (ns)
   * - func
     - ss_100C_1v60
     - 4.089
     - 0.756
     - 0.242
   * - func
     - tt_025C_1v80
     - 5.036
     - 1.825
     - 0.089
   * - func
     - ff_n40C_1v95
     - 5.358
     - 2.220
     - 0.029
   * - shift
     - ss_100C_1v60
     - 7.738
     - 4.438
     - 0.242
   * - shift
     - tt_025C_1v80
     - 10.361
     - 7.061
     - 0.089
   * - shift
     - ff_n40C_1v95
     - 11.351
     - 8.051
     - 0.029

TNS is 0 everywhere. The worst setup path of the 100 MHz grade is
``drain_ready`` into ``u_drain.queue_count[1]``, and the worst hold path of
both grades is ``adc_data[45]`` into its input register at ff. Shift differs
between the grades only in the crossing bound (10 against 13.3 ns).

Sign-off's other figures are the same in both grades, except those that
follow the clock:

.. list-table::
   :header-rows: 1

   * - figure
     - 75 MHz
     - 100 MHz
   * - ``clock_latency_ns``, ``clock_skew_ns``, ``port_skew_ns``
     - 2.164, 0.157, 0.075
     - 2.164, 0.157, 0.075
   * - clock-pin slew at tt (ps)
     - 117.1
     - 117.1
   * - power at tt on the workload (mW)
     - 92.85
     - 110.22
   * - of it SRAMs, clock network (mW)
     - 63.15, 6.98
     - 70.84, 9.26
   * - IR drop ``VDD``, ``VSS`` (%)
     - 0.291, 0.283
     - 0.334, 0.325
   * - lines, branches (%)
     - 100, 100
     - 100, 100
   * - mutants, all and control
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - synthesized cells, cell area (um2)
     - 16,691, 290,038
     - 16,691, 290,038

The power check ran the workload at each grade's period (13.334 and 10 ns
against 13.333 and 10 ns signed off), so the figures follow the clock: the
standard cells' dynamic power (total less SRAMs and 0.076 mW leakage) is
29.63 and 39.31 mW, 1.327 times, against 4/3. No ``tool:`` row was needed.
With 6.7 mW per SRAM the 100 MHz grade's IR drop is estimated at 0.45% at
most (0.334% x 6.7 / 5).

Release run
-----------

Signoff-11 cloned commit ad01182, which adds the records of signoff-10, into
a fresh folder beside the locked limits with an empty build folder, and ran
``make signoff THREADS=8``, the two grades side by side. It took
25 min 4 s::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS acq_decimator: 32 passed; not applicable: frozen, levels
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS acq_decimator-100: 32 passed; not applicable: frozen, levels
    make signoff: every check passed

Then ``signoff run signoff/NAME.toml --release -j 7`` of both grades on the
same build, side by side, took 18 min 30 s::

    SIGNOFF PASS acq_decimator: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS acq_decimator-100: 32 passed; not applicable: frozen, levels

Every figure equals signoff-10's (setup +4.089 and +0.756 ns, hold
+0.029 ns, 92.849 and 110.224 mW, 16,691 cells), and the clock report lines
are the same line for line.
