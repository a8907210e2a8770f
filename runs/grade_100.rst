The 100 MHz grade
=================

Release 1.2 adds a grade with ``acq_clk`` at 10 ns, built from the same
layout as the 75 MHz grade. The flow now closes at 10 ns, three RTL stages
were reworked first, and the ``drain_ready`` pin moved beside its registers.
All placed figures below come from ``make timing`` (func at ss_100C_1v60,
estimated wires, ideal clocks, OCV and 0.4 ns uncertainty, scan flops and
clock gates in), with the worst slack of each unit from the same report. Runs
place-p0 to place-q5 used 3 to 6 threads in worktrees of their own.

Release 1.1 at 10 ns
--------------------

Release 1.1's placement (built at 13.333 ns) timed with the constraints at
10 ns misses by 1.62 ns::

    mode func, placed, estimated wires, ideal clocks
    wns -1.622
    tns -34.919
    hold_wns 0.059
    unit_slack u_capture_ring   -0.002 u_capture_ring.stop_index[8]$_DFFE_PP0P_/D
    unit_slack g_channel        -0.438 g_channel[1].u_channel_reducer.bin_sum[25]$_DFFE_PP_/D
    unit_slack u_mean_scaler    -1.622 u_mean_scaler.part_sum[35]$_DFF_P_/D
    unit_slack u_write_arbiter  -0.725 u_write_arbiter.used_slots[7]$_DFFE_PP0P_/D
    unit_slack u_drain          -0.348 u_drain.queue_write_ptr[2]$_DFFE_PP0P_/D

Shift reads +2.845 ns. Synthesis at 13.333 ns had chosen ripple adders: the
reducer's path is ten ``fa_1`` carries of 0.92 ns each, and the arbiter's
passes the grant and then five carries. The same RTL synthesized and placed
at 10 ns (place-p0) reads +0.181 ns, because synthesis picks faster forms,
but three units keep little room. The scaler's stage 2 has six ``fa_1`` sums
in series (1.04 to 1.20 ns each, +0.520 ns), the arbiter +0.741 ns and the
drain -0.348 to +0.181 ns depending on the placement.

RTL changes
-----------

Each change was placed on top of the ones before it.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS (ns)
     - scaler
     - arbiter
     - reducer sums
     - drain
     - cells
   * - release 1.1 placement
     -
     - -1.622
     - -1.622
     - -0.725
     - -0.438
     - -0.348
     - 16,167
   * - place-p0
     - none, flow at 10 ns
     - +0.181
     - +0.520
     - +0.741
     - +1.678
     - +0.181
     - 16,396
   * - place-p1
     - scaler tree split over stages 2 and 3, 4-bit part adds
     - -0.069
     - +1.409
     - +1.164
     - +1.044
     - -0.069
     - 16,610
   * - place-p2
     - arbiter count with registered copies plus and minus one
     - +0.204
     - +1.274
     - +3.969
     - +0.890
     - +0.204
     - 16,675
   * - place-p3
     - reducer low add by carry select
     - -0.517
     - +1.307
     - +3.603
     - +2.023
     - -0.517
     - 16,780
   * - place-p4
     - ``drain_ready`` next states for both values (not kept)
     - -0.591
     - +1.721
     - +3.398
     - not read
     - -0.591
     - 16,748

The scaler column is the unit's worst register, which moved from stage 2
(``partial_sum``) to stage 4 (``product_value``). The split left stage 2 at
+1.86 to +2.27 ns and stage 3 at +2.61 to +2.63 ns. After place-p1 the
arbiter's worst is no longer ``used_slots``, and after place-p3 the
reducer's worst is the pair sum behind the input register (+1.09 ns), not
the accumulator. None of the changes moves the latency.

Place-p4 formed the next states of the credit count, the queue pointers and
count and ``drain_valid`` for both values of ``drain_ready``, so that
``drain_ready`` would select last. Synthesis merged the logic again
(``drain_ready``, then ``or3b``, ``o311ai`` and ``o21ai`` into
``credits[2]``), and the slack did not improve, so the change was dropped.
What the drain runs show instead is the placement: the slack moved by 0.8 ns
between runs with one RTL, and the pin wire alone took up to 0.47 ns,
because the pin could land anywhere on 1.46 mm of edge.

The ``drain_ready`` pin
-----------------------

.. list-table::
   :header-rows: 1

   * - run
     - pin placement
     - WNS (ns)
     - the path
   * - place-q1
     - at the mean height of its registers after the first placement (1,440 um)
     - -0.280
     - the registers moved to about 1,130 um in the final placement
   * - place-q2
     - as q1, the other drain pins within 300 um
     - -0.064
     - 0.52 ns in a buffer driving 111 fF back down the edge
   * - place-q3
     - as q2, placed again before detailed placement
     - -0.567
     - the repair buffers stayed at the old pin
   * - place-q4
     - at the top of the spine (1,121 um)
     - -0.086
     - 0.38 ns pin wire, then ``or3_4`` falling 0.88 ns
   * - place-q5
     - at the top of the spine, the other drain pins within 300 um
     - +0.050
     - 0.40 ns pin wire, ``or3_4`` and two gates

The head, queue and credit registers settle at the top of the spine, where
the north read bus meets the drain column, in every placement. The pin now
goes there (``flow/pins.tcl``), with the other drain pins within 300 um.

Flow-1
------

Flow-1 took the final RTL through the whole flow at 8 threads in the
working tree. Placement read -0.153 ns (``credits[0]`` from ``drain_ready``)
with the units at::

    unit_slack u_capture_ring   0.531 u_capture_ring.stop_index[8]$_DFFE_PP0P_/D
    unit_slack g_channel        1.022 g_channel[3].u_channel_reducer.pair_sum[7]$_DFF_P_/D
    unit_slack u_mean_scaler    1.096 u_mean_scaler.product_value[47]$_DFF_P_/D
    unit_slack u_write_arbiter  4.162 u_write_arbiter.used_slots[0]$_DFFE_PP0P_/D
    unit_slack u_drain          -0.153 u_drain.credits[0]$_DFFE_PP0P_/D

The increments wider than 12 bits read +2.447 ns (``run_high_more[18]``),
+1.849 ns (``bin_index[31]``) and +3.459 ns (``drop_gray[15]``), so
synthesis gave them lookahead forms. Global routing and the ECO stage::

    global_route: overflow 19 over the adjusted capacity, 0 edges short of tracks
    global_route: slow setup 0.678 tns 0.000 hold 0.186
    global_route: fast setup 2.114 tns 0.000 hold 0.030
    eco: before setup_slow 0.716 hold_slow 0.209 setup_fast 2.139 hold_fast 0.050 limits 0.000 antennas 0.000
    eco: nothing to repair

Sign-off's timing and layout groups on this build (runs t-75 and t-100,
``signoff run --only timing,layout``) passed for both grades:

.. list-table::
   :header-rows: 1

   * - figure
     - 75 MHz
     - 100 MHz
   * - setup WNS func at ss, tt, ff (ns)
     - +4.084, +4.928, +5.266
     - +0.751, +1.830, +2.212
   * - setup WNS shift at ss (ns)
     - +6.748
     - +3.448
   * - hold WNS at ss, tt, ff (ns)
     - +0.225, +0.082, +0.050
     - +0.225, +0.082, +0.050
   * - power at tt on the workload (mW)
     - 92.62
     - 109.92
   * - IR drop (%)
     - 0.288
     - 0.330

The worst setup path of the 100 MHz grade is ``drain_ready`` into
``queue_count[2]`` (+0.751 ns), then ``queue_count[0]``,
``queue_write_ptr[2]``, ``credits[0]`` and ``drain_data[111]`` within
63 ps. Every other path has 3.9 ns or more. Shift mode differs between the
grades only in the crossing bound (10 against 13.3 ns). The clock report of
this build reads a mean register insertion of 2.113 ns at ss, a spread of
0.193 ns, 391 tree buffers on 6 to 7 levels and SRAM clock pins -0.145 to
+0.057 ns from their registers.

Not checked here: DRC, LVS, equivalence, crossings and the faults, which the
whole runs of release 1.2 cover.

The reset bypass and the clock balance
--------------------------------------

The first whole run (signoff-9, ``make signoff --record`` in a fresh clone of
9decc26, the layout of flow-1) passed every check of both grades but one::

    FAIL  crossings    8 of 9 items passed, 54 s
        fail reset/acq_rst_n: acq_rst_n to u_apb_regs.arm_req: stage 1 of 2
        (u_apb_regs.arm_req) must feed one flip-flop of its own clock and nothing
        else, ...
    SIGNOFF FAIL acq_decimator (not signed off): 30 passed; failed: crossings;
    not applicable: frozen, levels, record

Synthesis at 10 ns had mapped the scan bypass of ``u_acq_reset_pclk_sync``
into an ``a222oi`` with a consensus term (``acq_rst_n`` and
``second_stage``), so the raw reset reached the reset pins and the read data
past the synchronizer in functional mode. At 13.333 ns it had chosen a
``mux2i``. The bypass is now an instantiated ``mux2_1`` in ``reset_sync``
(commit a4b5eaf), and the crossing check passes on the layouts below. DRC,
LVS, the faults and every other check passed in signoff-9.

The new netlist placed differently (flow-2, -0.019 ns at 10 ns), and the
balance step then made no move in eight rounds. The gates branch stood
0.23 ns after the others in the placement estimate, and the cost, the
spread about the branches' average, rose when any one early branch moved up
to it. Two changes of the cost were tried on that placement:

.. list-table::
   :header-rows: 1

   * - run
     - balance toward
     - mean at ss (ns)
     - spread at ss (ns)
     - SRAM pins (ns)
     - buffers
   * - flow-2
     - the branches' average
     - 2.061
     - 0.338
     - -0.10 to +0.05
     - 429
   * - flow-3
     - the latest branch's mean
     - 2.229
     - 0.176
     - -0.11 to +0.06
     - 434
   * - flow-4
     - the latest branch at its fastest setting
     - 2.164
     - 0.170
     - -0.10 to +0.07
     - 435

Flow-3 balanced, but each round moved the branches up to the latest mean
and the latest mean up with them, past the 2.2 ns target. Flow-4 measures
the target once per round as the latest branch with its largest driver and
no delay buffer, which no setting can bring earlier, and gives each branch
the setting nearest it. Its routed estimate put the branches within 18 ps
(2.374 to 2.392 ns).

Flow-4 is the layout of release 1.2. Routed at 8 threads::

    global_route: overflow 27 over the adjusted capacity, 0 edges short of tracks
    eco: before setup_slow 0.747 hold_slow 0.222 setup_fast 2.142 hold_fast 0.047 limits 0.000 antennas 0.000
    eco: nothing to repair

Sign-off's timing, crossings and layout groups on it (runs t4-75 and
t4-100) pass for both grades, with setup at ss +4.089 ns and +0.756 ns
(``drain_ready`` into ``queue_count[1]``), hold +0.029 ns at ff
(``adc_data[45]``), ``clock_skew_ns`` 0.157 and ``port_skew_ns`` 0.075.
