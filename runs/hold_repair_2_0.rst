Hold repair of release 2.0
==========================

Release 1.3 added 864 hold cells, 677 of them in the ECO round on 624 pins
that already met that round's margin. Release 2.0 repairs hold only at ends
below each stage's margin, with margins measured against sign-off, and gives
the sample inputs their delay at the tree stage. It adds 5 hold cells.

Release 1.3 counted
-------------------

Release 1.3 (5e392db) was rebuilt in a fresh clone (r13, 8 threads, 6 min
13 s) with a ledger around each repair call. The tree stage's and the global
route stage's hooks were wrapped as they stand (``tests/hold/tree_hook.tcl``,
``tests/hold/grt_hook.tcl``, given as ``POST_CTS_TCL`` and
``PRE_GLOBAL_ROUTE_TCL`` on the make command line), and the ECO round was
read from the databases before and after it (``tests/hold/eco_ledger.tcl``).
The rebuild equals release 1.3's committed base digest, instances and the
wires of every layer (``base_digest: equal``), so the ledger changed
nothing. Its lines::

    hold_ledger tree: margin 0.150, ends below it before the call 148, hold cells 161 (830.8 um2), resized 2113 (+3759.9 um2), padded pins 148 reaching 148 ends: for ends below the margin 137, all ends met it 11, met it by the estimate before hold repair 9
    hold_ledger grt: margin 0.150, ends below it before the call 85, hold cells 26 (97.6 um2), resized 1799 (+5103.6 um2), padded pins 26 reaching 26 ends: for ends below the margin 26, all ends met it 0, met it by the estimate before hold repair 1
    hold_ledger eco: margin 0.120, ends below it before the call 58, hold cells 677 (2577.5 um2), resized 70 (+339.1 um2), padded pins 635 reaching 1083 ends: for ends below the margin 11, all ends met it 624, met it by the estimate before hold repair 632

At the tree stage and after global routing the call repaired setup first,
so the resizes there are setup repair's and the slack before the call is
not the slack that hold repair saw. The repair's own count at its start was
158 ends at the tree stage, and the ledger estimates the slack that hold
repair saw as the slack after the call less the delay of the chain: 9 of
the 148 padded pins then met 0.15 ns. The hold tables of those calls show no
resize. The ECO round repaired no setup, so its figures are exact.

Margins
-------

``tests/hold/stage_ends.tcl`` read every end's fast-corner hold on the
release 1.3 rebuild's databases after each stage (``4_cts``, ``5_1_grt``,
``5_route`` and ``6_1_fill``), each with that stage's parasitics, and
``tests/hold/margins.py`` compared them with sign-off's hold on the same
ends (``signoff run signoff/acq_decimator-100.toml --only slack`` on the
rebuild, 45 of 45 items passed, ``hold_slack_ns=0.14873``). Ends padded by
a later stage and the sample inputs are left out. The ends compared are
those below 0.25 ns at the stage::

    margins tree    3352  +0.0031  +0.0259  +0.0724  u_capture_ring.read_pair[6]$_DFFE_PN0P_/SCD
    margins grt     3095  +0.0043  +0.0306  +0.0719  g_bank[7].u_bank_port.din0_q[13]$_DFFE_PP_/SCD
    margins route   3037  +0.0083  +0.0193  +0.0590  u_capture_ring.read_pair[6]$_DFFE_PN0P_/SCD
    margins final   3629  +0.0089  +0.0230  +0.0605  u_capture_ring.read_pair[6]$_DFFE_PN0P_/SCD

The columns are the count, the mean, the 99th percentile and the largest
difference (stage less sign-off). func and shift at ff give the same
figures; ss is 0.4 ns or more on the safe side. Below 0.3 ns the largest
difference grows to 0.112 ns at the tree stage, on ends that met any
margin of this size by far. The margins are the largest differences rounded
up to 5 ps: 0.075 ns at the tree stage and after global routing, 0.065 ns in
the ECO round (its view is the flow's extraction of the final database).

Sample inputs
-------------

On the rebuild the 66 sample input registers (``vector_data``,
``vector_trig``) did not meet the tree stage's 0.15 ns margin: they left it
at 0.010 to 0.204 ns at ff, and the repair warned that it could not repair
every end. The setup margin was the cause. The tree stage and the repair
after global routing pass the tree's 3.2 ns setup margin, which keeps the
scaler's carry chains in hand, to the hold repair as well, and hold repair
adds no cell on a path with less setup than that in hand. On release 1.3's
tree database a hold repair to 0.1 ns added nothing with a 3.2 ns setup
margin (worst hold stayed 0.01 ns) and mended all 58 ends below it with 5
buffers and 53 resizes with 0.05 ns. In 2.0 hold repair runs with the plain
0.05 ns setup margin at every stage.

From the tree stage to the routed database (``5_route``, extracted) these
ends gained hold on most paths, and lost at most 0.019 ns
(``vector_data[17]``). The tree stage therefore lowers their minimum input
delay by 0.02 ns for its hold repair alone, and sets it back afterwards.

Release 2.0
-----------

The flow-20f build (commit 6fb5bc8, 8 threads) repairs setup and hold in
separate calls at each stage, hold only at ends below the stage's margin
(``tools/tools.mk``, ``HOLD_REPAIR_ARGS``) and with the plain setup margin,
and writes the ledger of each hold call (``make hold-report``)::

    hold_report stage  margin  below  cells  area_um2  resized  resize_um2  padded_pins  met_margin
    hold_report tree    0.075     64      4      15.0       60      +370.4            4           0
    hold_report grt     0.075      0      0       0.0        0        +0.0            0           0
    hold_report eco     0.065      1      1       3.8        0        +0.0            1           0
    hold_report total hold cells 5 (ceiling 432), area 389.2 um2 with resizes

At the tree stage the 64 ends below the margin are the sample inputs with
their minimum input delay lowered by 0.02 ns. The repair mended them mostly
by resizing their input buffers (60 resizes) and added 4 buffers on
``vector_data`` paths. After global routing no end was below 0.075 ns. The
ECO round found one end below 0.065 ns (``g_bank[1].u_bank_port.read_data[28]``
``SCD``, 0.061 ns) and padded it with one buffer, which rerouted 2 nets.

Worst hold of each stage's database after its repair, read with
``tests/hold/stage_ends.tcl`` (the stage's parasitics; the ECO round's is the
flow's extraction), against release 1.3's rebuild:

====================  ======================  ======================  ==========================  =================  ==================
stage                 ends below margin       hold cells              area (um2)                  worst hold at ff   worst hold at ss
====================  ======================  ======================  ==========================  =================  ==================
tree stage            158 -> 64               161 -> 4                830.8 -> 15.0 + 370.4       0.010 -> 0.087     0.218 -> 0.322
after global routing  85 -> 0                 26 -> 0                 97.6 -> 0                   0.030 -> 0.076     0.272 -> 0.318
ECO round             58 -> 1                 677 -> 1                2,577.5 + 339.1 -> 3.8      0.152 -> 0.067     0.606 -> 0.296
total                                         864 -> 5                3,845.0 -> 389.2
====================  ======================  ======================  ==========================  =================  ==================

Release 1.3's figures come from the r13 rebuild, release 2.0's from
flow-20f; the margins were 0.15, 0.15 and 0.12 ns in release 1.3 and are
0.075, 0.075 and 0.065 ns now. Sign-off's hold in both grades is given in
run record "Release 2.0" (signoff-17: +0.044 ns at ff and +0.345 ns at ss in func and shift, both grades). Release 2.0 keeps 0.05 to
0.09 ns at ff where release 1.3 kept 0.15 ns, which is what the margins
derived from sign-off allow.

Not checked
-----------

- The margins come from one build of release 1.3. They were not measured
  again on a second placement.
- The ledger reads ends below 0.5 ns only. A padded pin whose ends all lie
  above that is counted as having met the margin, which is the safe side.
- The 1.3 tree stage's and global route stage's classes rest on the slack
  before a call that repaired setup first, as said above.
