Spare cells and metal revision
==============================

Release 1.3 adds the ``REVISION`` tie cells and 825 spare cells to the base
layers, and the hold repair and clock balance had to follow. Every run below
built the working tree from the floorplan to GDS at 8 threads in the build
folder, with ``make gds``, and was read with ``make clock-report``,
``make spare-report`` or ``signoff run --only timing``. The RTL is that of
6108f4d throughout (16,732 synthesized cells).

Revision tie cells
------------------

The stock floorplan stage runs tie repair on ``conb_1`` before any hook of
ours but the pre-floorplan one. A copy of the tree without the new
``dont_touch`` block in ``flow/floorplan_pre.tcl`` lost all 16 revision
cells at the floorplan::

    with dont_touch     [INFO RSZ-0042] Inserted 38 tie ... / Inserted 4 tie ...   16 u_revision cells in 2_floorplan.def
    without             [INFO RSZ-0042] Inserted 53 tie ... / Inserted 5 tie ...    0 u_revision cells in 2_floorplan.def

With the block the hook reports ``[INFO FLW-0908] 16 revision tie cells kept
as written``, and ``make check-revision`` finds one cell per bit on the
final netlist, each reaching only its own ``prdata`` register.

Hold at the fast corner
-----------------------

Release 1.2 signed off hold at ff with +0.029 ns, on
``u_acq_input.vector_data[45]``. The path in signoff-11::

    g_bank[1].u_bank_port.addr0_n_q[2]$_DFFE_PP_/CLK    0.8074   reference pin (mean arrival)
    adc_data[45] (in)                                   0.8452
    hold5951/X (sky130_fd_sc_hd__clkbuf_2)              0.9109   data arrival
    u_acq_input.vector_data[45]$_DFF_P_/CLK             0.8700
    clock uncertainty, library hold time                0.8820   data required
                                                        0.0289   slack

The input register's clock arrives 63 ps after the mean arrival at the port
registers, which sign-off takes as the input reference, and the path holds a
single ``clkbuf_2``. The tree stage repairs hold with 0.15 ns of margin on
the placement estimate, and the ECO stage repaired only negative slack. Its
own measure on extracted wires read 0.047 ns, and nothing was repaired. So
the cause is the repair's margin, which routing had used up (about 0.12 ns
between the tree stage's estimate and the extracted wires), not the place
of the registers.

The ECO stage now runs a round when fast-corner hold reads below
``ECO_HOLD_MARGIN`` on extracted wires, and repairs hold to that margin:

.. list-table::
   :header-rows: 1

   * - run
     - ECO repair margin
     - endpoints repaired
     - hold buffers, resized cells
     - ECO hold at ff after
     - sign-off hold at ff
   * - signoff-11 (release 1.2)
     - none
     - 0
     - 0, 0
     - 0.047 ns (no round)
     - +0.029 ns
   * - flow-13a
     - 0.15 ns
     - 109
     - 1,270, 324
     - 0.161 ns
     - not run
   * - flow-13b
     - 0.12 ns
     - 61
     - 490, 234
     - 0.152 ns
     - not run
   * - flow-13i
     - 0.12 ns
     - 58
     - 677, 130
     - 0.152 ns
     - +0.149 ns

Flow-13a took 1,270 delay buffers for 109 endpoints, so the margin of the
ECO round is its own 0.12 ns rather than the tree stage's 0.15 ns.
The count of buffers follows the placement (490 in flow-13b, 677 in
flow-13i). Sign-off read +0.145 ns on flow-13d and +0.148 ns on flow-13h,
against release 1.1's +0.085 ns, and setup at 10 ns did not suffer (+0.765
and +0.867 ns, against +0.756 ns in release 1.2).

Spare clusters
--------------

The spare hook went through three forms, all judged at placement and after
the tree.

- Flow-13a: a lattice of 45 clusters (18 columns 145 um apart, worst
  distance 147 um in theory), one cluster at the centroid of all 143
  ``drain_ready`` loads and one at that of stage 4, two for registers
  outside the band: 49 clusters, 735 cells. An independent review of the
  plan (design review, SC-R3 and SC-R4) found the ``drain_ready`` cluster
  among the head data registers, 131 to 137 um from the credit registers,
  the largest register distance at 149.5 um on the placement, and a
  grouping that could leave a register uncovered.
- Flow-13c: the lattice aims 10 um inside the reach (20 columns 129.8 um
  apart, 50 clusters), and one covering procedure adds clusters for the
  ``drain_ready`` control registers, stage 4 and the registers outside the
  band. Seeded at the first uncovered register with a 65 um radius for
  stage 4, it added five stage 4 and three ``drain_ready`` clusters (60 in
  all, 900 cells), and the run was stopped at the tree stage.
- Flow-13d on: the seed is the register with the most uncovered neighbours,
  and stage 4 is held to 120 um. Two ``drain_ready`` clusters (queue and
  credits), one for stage 4 and two outside the band give 55 clusters and
  825 cells.

Flow-13h read all 55 spare flip-flops as ``dfrtp_1``. The spare report
failed on each (``spare_c00_dfrtp_0 is a sky130_fd_sc_hd__dfrtp_1, not a
sky130_fd_sc_hd__dfrtp_2``), because repair at the tree stage had resized
them. They are left free through the tree builder, and the tree stage's
hook now sets ``dont_touch`` on them before its repair. Flow-13i keeps
``dfrtp_2``, and its spare report passes::

    spare_report total 825 cells in 55 clusters area 7156.9 um2
    spare_report utilization 46.27 without spares 46.10
    spare_report reach logic registers 5939 largest 140.7 um u_write_arbiter.used_less[1]$_DFFE_PN1P_ cluster 24 limit 150
    spare_report reach drain_ready registers 13 largest 38.0 um u_drain.queue_write_ptr[1]$_DFFE_PN0P_ cluster 50 limit 50
    spare_report reach stage4 registers 107 largest 100.6 um u_mean_scaler.part_sum[36]$_DFF_P_ cluster 14 limit 120
    spare_report timing period 10.0 ns endpoints 6398 below cost 98 in 5 groups
    spare_report pass

Clock tree with the spares
--------------------------

The placement of release 1.3 differs from release 1.2's throughout (new
REVISION logic and tie cells before global placement), and the designed
tree read badly on it. Flow-13d at ss on the final layout::

    acq_clk registers 5772 latency min 2.1449 mean 2.3135 max 2.5202 spread 0.3754
    acq_clk tree buffers 518 levels 6 to 8

The branch means were within 0.1 ns. The spread came from the 15 FIFO
clock gates, whose trees the builder builds one by one: each gate's
registers lay within 0.02 to 0.04 ns, but the gates from 2.145 to 2.520 ns.
The root cell below each gate ranged from ``inv_2`` to ``clkinv_16``. On the
tree stage's database the root size alone moved a gate by up to 0.2 ns, and
``clkinv_16`` was slower than ``inv_12`` or ``inv_16`` (FIFO entry 2:
2.610 ns with ``clkinv_16``, 2.407 ns with ``inv_16``). The balance step
therefore sizes the roots first. Each attempt was read at the tree stage and
on the final layout:

.. list-table::
   :header-rows: 1

   * - run
     - change to the balance step
     - tree stage mean, spread (ns)
     - final mean, spread (ns)
     - ``clock_skew_ns``, ``port_skew_ns``
   * - flow-13d
     - none (release 1.2's step)
     - 2.272, 0.352
     - 2.313, 0.375
     - 0.375, 0.145
   * - flow-13e
     - branch roots at their fastest size, gate roots nearest the latest gate at its fastest
     - 2.174, 0.154
     - 2.217, 0.159
     - not run
   * - flow-13f
     - and the gate cell's size (``sdlclkp_1`` to ``_4``) in the gates' search
     - not read
     - 2.213, 0.141
     - not run
   * - flow-13g
     - the gates branch leaves the branch target
     - 2.095, 0.220
     - not routed
     - not run
   * - flow-13h
     - the gates branch sets the target less 50 ps
     - 2.124, 0.151
     - 2.170, 0.157
     - 0.125, 0.073

In flow-13e and flow-13f the latest gate tree, at its fastest, set the
target of every branch, so the mean stayed above 2.2 ns. Without it
(flow-13g) the gates stood 0.1 ns after the other branches and the spread
reached 0.220 ns at the tree stage. Flow-13h lets the gates stand up to
50 ps after the rest. Flow-13i (spare flip-flops kept) has the same tree.

Placement seeds
---------------

Seed-2 and seed-3 built the flow-13h tree (``GLOBAL_PLACEMENT_ARGS=
"-random_seed N"``, 4 threads) to the tree stage and were read with ``make
clock-report-cts`` (placement estimate, func, ss)::

    release   acq_clk registers 5772 latency min 2.0461 mean 2.1242 max 2.1968 spread 0.1507
    seed-2    acq_clk registers 5772 latency min 2.0300 mean 2.2152 max 2.2987 spread 0.2687   tree buffers 434
    seed-3    acq_clk registers 5772 latency min 2.0184 mean 2.1474 max 2.1955 spread 0.1770   tree buffers 426

The mean stays within 0.09 ns of the release layout's at the same stage.
Seed-2's spread of 0.269 ns is over the 0.22 ns bar, so the balance step
still does not reach the release layout's spread on every placement. Before
the root and gate sizing the same seeds read 0.285 and 0.277 ns.

Sign-off of flow-13i
--------------------

``signoff run signoff/acq_decimator-100.toml -j 8`` on the flow-13i build
passed 31 checks, DRC, LVS, antennas, equivalence, crossings, the bench,
gate-level simulation, coverage and mutants among them, and failed only the
record, which still held release 1.2's figures::

    FAIL  record       16 of 17 items passed
            fail cell_area_um2: 3.0473e+05, recorded as 2.9004e+05 (within 5.8e+03)
    figures: ... synth_cells=16732 ... cell_area_um2=3.0473e+05 ... power_mw=110.5 period_ns=10 setup_slack_ns=0.82323 hold_slack_ns=0.14873

The cell area grew by 14,700 um2: 7,157 um2 of spares and the rest mostly
ECO hold buffers. Its mutant check left 4 of the 30 mutants of the whole
draw alive (26, against 27 in release 1.2), mutant 22 among them, which the
release 1.2 bench had caught. The testbench's random APB stream had changed
with the ``REVISION`` reads and writes. A new test now catches it (testbench
notes, Surviving mutants).

Not checked
-----------

- The seeds were read at the tree stage only, not routed.
- The reach is measured to a cluster's centre, and a cell of the cluster
  lies up to about 20 um from it.
- The metal-only changes that the spares serve were not tried: no spare was
  connected and no antenna was mended with a spare diode.
