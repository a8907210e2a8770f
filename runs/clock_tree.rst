Acquisition clock tree
======================

Release 1.1 replaces the stock tree of ``acq_clk`` with one built from the
floorplan (Acquisition decimator: specification, Clock structure). A script
places a ``clkbuf_16`` root at the port, three ``clkinv_16`` trunk stages
along the spine, a feed inverter beside the root and one inverter per
branch, and the tree builder builds only below the branch drivers. A balance
step then sizes each branch driver and picks a delay buffer before it. This
record keeps the attempts that decided something, the trace of the 0.3 ns
step between signoff-4 and signoff-5, and the figures before and after.

All latencies are the clock report's (``make clock-report``), mean register
insertion at ss_100C_1v60 unless a corner is named. Release 1.0 was rebuilt
from its commit (6fcee13) and read with the same report: 3.32 ns at ss, the
figure that sign-off gives, since the report now reads each corner's
hand-off SPEF. Release 1.0's record gave 3.15 ns with the router's own
extraction.

.. image:: clock_tree.png
   :width: 480
   :alt: clock nets of acq_clk and pclk over the macro outlines

The picture (``make clock-image``) shows the clock nets of ``acq_clk`` and
``pclk`` alone over the macro outlines of release 1.3's layout, which
release 1.3.1 keeps: the root at the port, the trunk along the spine, one
inverter for each bank column, the drain column and the clock gates, and
the tree builder's trees below those.

Attempts
--------

- **cts-4, stock builder with the budget's settings.** A slew aim of 180 ps
  and clusters of 30, without trunk, gave 3.06 ns, 459 buffers and 10 to 13
  levels at the tree stage. The depth comes from the builder's topology, not
  from the leaf clusters, so the upper levels have to be built by script.
- **Trunk copied out.** The flow's step that copies clock inverters out to
  their loads, which runs between the pre-tree hook and the builder, copied
  each trunk inverter next to each of its branch drivers and left the root
  driving 1,100 um (slew 0.58 ns). The trunk and branch cells are now kept
  from that step.
- **cts-5, trunk and branches, every tree in one call.** The columns came
  out between 1.85 and 2.24 ns and the gated registers between 2.03 and
  2.41 ns. The builder made each of the 15 gated trees 3 or 4 levels deep
  behind the weak ``sdlclkp_1`` (0.82 to 1.20 ns from the gate).
- **cts-6, gated trees first, in a call of their own.** The branch call then
  balanced through the gates, but also delayed trees to spare hold cells, and
  the tree grew to 1,045 buffers and 2.76 ns. Dropped.
- **cts-7, latencies set on the west registers for the builder to build as
  skew.** The west column moved by 0.03 ns and the centre-west column by
  0.6 ns. Dropped.
- **cts-8, gates sized to ``sdlclkp_4`` and moved to their registers.** All 15
  gated trees came out 3 levels deep, 0.76 to 0.90 ns from the gate, and the
  gated registers within 0.14 ns of each other. Kept.
- **Balance by whole buffers.** A search that brought each branch to the
  latest one in turn moved the others through the shared trunk nets and did
  not settle. The search now judges every setting on all branches together
  (the spread of the branch means, and a charge for any SRAM pin more than
  120 ps from its registers).
- **route-7, first routed tree.** 2.28 ns at ss and 0.24 ns of spread, every
  SRAM pin within 0.15 ns. The placement estimate had read 2.19 ns.
- **route-8, SPEF names.** A net named like its driver (``clock_trunk_1``)
  made sign-off's timer read ``clock_trunk_1:20``, a node of the net, as a
  pin of the instance, drop the wire of every trunk and branch net, and
  report 1.77 ns and 0.59 ns of skew. The nets are now named
  ``clock_net_*``. Renamed, sign-off read 2.16 ns, 0.221 ns of skew and
  2.91 ns of setup slack. The worst path ran from the scaler's
  ``partial_sum`` registers in the centre-west column to ``part_sum`` in the
  west column, launched 0.31 ns after it was captured.
- **route-9, units on one branch.** The scaler and the other units narrower
  than 400 um were put on one branch each. The setup slack fell to 2.07 ns,
  because the repair after the tree backed out its sizing this time and left
  the carry chain on ``fa_1`` (0.91 ns a stage against 0.75 ns for ``fa_2``).
  From the tree on, repair now keeps 3.2 ns of setup margin.
- **route-10, setup margin.** Sign-off setup 3.71 ns. The register spread
  was 0.26 ns and sign-off's skew 0.252 ns, because the drain and east
  columns came out 0.13 to 0.15 ns later on the routed layout than on the
  placement estimate, and the west column 0.03 ns earlier.
- **route-11, balance corrected by a trial global route.** The balance step
  runs a global route, takes each branch's difference to the placement
  estimate (0.09 ns for the west column to 0.22 ns for the drain column) and
  searches again. Kept: the figures below.
- **Margin leak.** With the margin set for all stages, a rebuild from
  synthesis moved the placement, because the floorplan's repair reads the
  same variable. The tree stage's margin now has a name of its own, set in
  the tree and global-route hooks, and every settings file is a floorplan
  input, so that such a change rebuilds from the floorplan.

Route-11's clock report lines::

    clock_report func ss_100C_1v60 acq_clk registers 5650 latency min 2.0301 mean 2.1444 max 2.2499 spread 0.2198 setup_skew 1.6207
    clock_report func ss_100C_1v60 acq_clk tree buffers 427 levels 6 to 8
    clock_report func tt_025C_1v80 acq_clk registers 5650 latency min 1.1288 mean 1.2239 max 1.3229 spread 0.1941 setup_skew 1.1325
    clock_report func ff_n40C_1v95 acq_clk registers 5650 latency min 0.7621 mean 0.8348 max 0.9207 spread 0.1586 setup_skew 0.9129

The same tree read 2.12 ns at ss after the tree (placement estimate) and
2.24 ns after global routing, with no SRAM pin beyond 0.15 ns at either
stage.

Before and after
----------------

Release 1.0 is its commit rebuilt and read by the current clock report and
by sign-off (slack and clocks). Release 1.1 is signoff-7.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - mean register insertion at ss, tt, ff (ns)
     - 3.32, 1.84, 1.24
     - 2.14, 1.22, 0.83
   * - spread of the mean between ss and ff (ns)
     - 2.09
     - 1.31
   * - register spread at ss (ns)
     - 0.240
     - 0.220
   * - sign-off ``clock_skew_ns``
     - 0.217
     - 0.212
   * - sign-off ``port_skew_ns`` at ss
     - 0.098
     - 0.084
   * - SRAM clock pins against their registers at ss (ns)
     - -0.16 to +0.02, bank 3 ``clk1`` beyond 0.15
     - -0.09 to +0.10
   * - tree buffers and inverters, levels
     - 877, 12 to 14
     - 427, 6 to 8
   * - clock-pin slew at tt, sign-off (ps)
     - 98.7
     - 110.6
   * - setup WNS at ss, func (ns)
     - +3.038
     - +3.524
   * - hold WNS at ff (ns)
     - +0.124
     - +0.085

The clock report counts every buffer and inverter on the clock network,
877 for release 1.0, whose notes gave 854 from another count.

Clock arrival between signoff-4 and signoff-5
---------------------------------------------

Sign-off read the mean ``acq_clk`` arrival at ss as 3.01 ns in signoff-4
(b7273ff) and 3.32 ns in signoff-5 (76ac7bb). The RTL and the synthesized
netlist are the same in both, and the macros sit on the same sites. Both
commits built to the tree stage, in clones at 4 threads, give the same step
(trace-1 and trace-2)::

    b7273ff  [INFO CTS-0901]  Latency 2963.4 - 3001.9 ps, skew 38.5 ps, largest slew at a register 150.1 ps, wire 123618 um
    76ac7bb  [INFO CTS-0901]  Latency 3278.1 - 3315.8 ps, skew 37.7 ps, largest slew at a register 150.0 ps, wire 126113 um

The later tree is two levels deeper on the branch that set its latency, the
FIFO clock gates. The new SRAM pin drivers of 934b0c1 changed the fixed
cells next to the macro pins, so global placement landed differently (5,799
of 5,817 flops moved, median 29 um), and the stock builder's latency varies
from placement to placement far more than 0.3 ns. Over eight placement seeds
each, the two commits have the same mean (3.09 ns for b7273ff, 2.99 ns for
76ac7bb, standard error 0.20 ns of the difference). On 76ac7bb's own
placement, replacing the ``clkinv_16`` drivers or cutting the ``inv_4`` out
of the path gave the identical tree. So the step is the stock builder's
spread over placements and not an effect of the drivers. The designed tree
takes its upper levels from the floorplan, which takes most of that spread
out of the latency.

Placement seeds
---------------

Seed-2, seed-3 and seed-4 built commit 40e6e4c (the design of 00faa2d) to
the tree stage at 4 threads, each with ``GLOBAL_PLACEMENT_ARGS="-random_seed
N"`` set for the global placement, and read it with ``make
clock-report-cts`` (placement estimate, func, ss_100C_1v60)::

    seed-2  acq_clk registers 5650 latency min 2.0926 mean 2.1899 max 2.4661 spread 0.3734   tree buffers 471 levels 6 to 7
    seed-3  acq_clk registers 5650 latency min 2.0070 mean 2.1100 max 2.1542 spread 0.1472   tree buffers 463 levels 6 to 8
    seed-4  acq_clk registers 5650 latency min 1.9845 mean 2.1069 max 2.4360 spread 0.4515   tree buffers 420 levels 6 to 6

The mean stays between 2.11 and 2.19 ns, within 0.08 ns of the kept tree's
2.12 ns at the same stage, where the stock builder's means ranged far more
than 0.3 ns over seeds. The register spread does not hold: 0.37 and 0.45 ns
on seeds 2 and 4 against 0.23 ns on the kept layout, so the balance step
does not always reach the spread of this layout. Every SRAM clock pin stays
within 0.15 ns of its bank port registers and of the read issue registers at
every corner and mode of the three builds (-0.12 to +0.09 ns).

Not checked
-----------

- The trace used 4 threads and did not route either build. Eight seeds
  cannot rule out an effect of the drivers below about 0.4 ns.
- The designed tree was built on three other placement seeds only to the
  tree stage (seed-2 to seed-4, below), not routed.
- The balance is made at ss. At tt the register spread is 0.19 ns against
  0.11 ns for release 1.0, and at ff 0.16 ns against 0.09 ns. No limit
  binds at those corners, and hold at ff is met.
- The feed net has no non-default rule.
- Of the attempts, only the kept tree (route-11) was read after global
  routing with ``make clock-report-grt``. The others were read after the
  tree and on the routed layout.
- The SRAM clock pins are balanced on the typical-only SRAM view.
