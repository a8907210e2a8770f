Release 1.3.1: metal-only change
================================

Release 1.3.1 makes ``DROP_COUNT`` saturate at 0xFFFF and steps ``REVISION``
to 0x0000_0101 by changing metal only on release 1.3's base layers
(specification, Metal-only change of release 1.3.1). The RTL change is
commit 1137735. These are the runs that built and judged the patch.

Start
-----

``make base`` exports 5e392db, runs that commit's ``make gds`` and compares
its final DEF with ``views/acq_decimator_base.digest``. The digest now
hashes the wires and vias of every layer. Four fresh rebuilds of release 1.3
gave the same digest, instances and wires alike: two taken apart to write
it (base-13a, base-13b), the first ``make gds`` of release 1.3.1 (gds-131a)
and run signoff-14::

    base_digest: equal

``make check-base`` fails on a copy of the DEF with one cell moved by a site
(``class antenna``) and on one with one met2 wire moved by a track::

    base_digest: build     layer met2 112618 a0d79ef9d1a0a69390592d75d5b8af05650ac23c97459d205a6e123690e9c941

Patch
-----

``flow/metal_patch.tcl`` on the rebuilt base (gds-131a; the same lines in
signoff-14)::

    metal_patch: load enable: _09312_, driven by _19932_ (sky130_fd_sc_hd__and2_4); enables behind it: 1
    metal_patch: enable load rebuffer2740/A reaches 10 drop register inputs: moves to the gated enable
    metal_patch: enable load rebuffer2741/A reaches 31 drop register inputs: moves to the gated enable
    metal_patch: enable load rebuffer5005/A reaches 4 other register inputs or ports: stays
    metal_patch: reused detect: _10487_ = AND of drop_count bits 0 to 14 (15 bits, 19 cells, checked on all 32768 values)
    metal_patch: revision bit 0: u_apb_regs.u_revision.g_bit[0].u_tie low output _09077_ moves to its high output
    metal_patch: cluster 13: 888.4 um from its tie cell to the joined pins, detect slew 1.087 ns
    metal_patch: cluster 10: 1200.4 um from its tie cell to the joined pins, detect slew 0.864 ns
    metal_patch: layers of _09312_: li1, mcon, met1, met2, met3, met4, via, via2, via3

The first version of the query took any net whose low value held the
registers, and found the FIFO count bits, which hold them only through the
rare full condition. The enable must also load a value that follows from
the register outputs alone while it is 1, which leaves the decision's
``and2_4`` output alone.

The nearest cluster (13) would have hung 163 um of wire on the detect's
``nor2_1``, 1.087 ns of slew at ss against the 1.0 ns limit, so the patch
tries clusters nearest first and takes the first within 0.9 ns (cluster 10).

.. list-table:: Spares in use
   :header-rows: 1

   * - instance
     - cluster
     - function
   * - ``spare_c10_nand2_0``
     - 10
     - NAND of the reused detect (bits 0 to 14) and bit 15: count below 0xFFFF
   * - ``spare_c10_and2_0``
     - 10
     - enable AND below 0xFFFF, the gated load enable of the 32 registers
   * - ``spare_c10_diode_0``
     - 10
     - antenna diode on the enable beside the AND2's input

.. image:: patch.png
   :width: 480
   :alt: the nets of the patch over the cells between cluster 10 and the drop counter, with the enable's kept met4 trunk

The picture (``make patch-image``) shows the changed nets over the cells
between cluster 10 and the drop counter, with the enable's kept met4 trunk.

Route
-----

The wire that served only a departed pin is cut, and the cut must lie below
the held layers::

    metal_nets: spare_c10_tie_lo: 62 paths kept, 4 cut (on mcon)
    metal_nets: _09077_: 0 paths kept, 3 cut (on mcon, met1)
    metal_nets: _09312_: 57 paths kept, 28 cut (on mcon, met1, met2, via)

Three routes on a scratch session decided how the rest is routed. Every
other net was held as special wire in each.

.. list-table::
   :header-rows: 1

   * - try
     - setting
     - result
   * - 1
     - signal layers met1 to met3
     - the enable had wire above the top layer and was routed anew (DRT-9675), so its met4 trunk went
   * - 2
     - top layer met4, changed nets asked to keep to met1 to met3, the router's antenna cure on
     - trunk kept, but the cure bridged the enable's new met3 branch with two met4 jumpers (GRT-0302)
   * - 3
     - cure left out, a spare diode joined after the route
     - the enable was routed anew without its trunk
   * - kept
     - a trial route names the nets that break the antenna rule, and each takes a spare diode before the route that is kept
     - 0 violations, 0 wiring faults, 0 antenna violations; the enable keeps its trunk

::

    trial: metal_route: _09312_ breaks the antenna rule; spare_c10_diode_0 is free 20.291 um from a load
    final: metal_route: spare_c10_diode_0 joins _09312_
    final: metal_route: 0 wiring faults, 0 antenna violations, 0 changed nets with antenna violations

.. list-table:: Changed nets on the release layout (``make metal-report``, slew at ss on the extracted layout)
   :header-rows: 1

   * - net
     - driver
     - loads
     - wire (um)
     - layers (um)
     - slew (ns)
     - antenna ratio (limit)
   * - ``_10487_`` (bits 0 to 14 all 1)
     - ``_21100_/Y`` (``nor2_1``)
     - 2
     - 117.6
     - met1 19.1, met2 54.4, met3 44.2
     - 0.807
     - 59.5 (400)
   * - ``drop_count[15]``
     - its register
     - 5
     - 122.0
     - met1 15.1, met2 48.3, met3 58.6
     - 0.538
     - 16.2 (400)
   * - ``u_bin_packer.drop_below_full`` (new)
     - ``spare_c10_nand2_0/Y``
     - 1
     - 10.8
     - met1 9.1, met2 1.7
     - 0.154
     - 5.0 (400)
   * - ``_09312_`` (enable)
     - ``_19932_/X`` (``and2_4``)
     - 3 with the diode
     - 627.6
     - met1 97.4, met2 94.8, met3 297.1, met4 138.3 (kept)
     - 0.564
     - 604.2 (3,143.5 with the diodes)
   * - ``_09312__below_full`` (new)
     - ``spare_c10_and2_0/X``
     - 2
     - 263.2
     - met1 81.1, met2 97.4, met3 84.6
     - 0.421
     - 145.4 (400)
   * - ``spare_c10_tie_lo``
     - ``spare_c10_tie_0/LO``
     - 23
     - 54.5
     - met1 43.6, met2 10.9
     - 0.004
     - 15.5 (400)
   * - ``_09076_`` (``REVISION`` bit 0, high output)
     - tie cell ``HI``
     - 1
     - 2.2
     - met1 2.2
     - 0.000
     - 8.0 (400)
   * - ``_09077_`` (low output)
     - tie cell ``LO``
     - 0
     - 0
     -
     -
     -

Before routing the patch printed estimates on the placement (for example
``_10487_`` 117.1 um, 29.2 fF, 0.864 ns). Its antenna ratio there is a worst
case, the whole length on met3 with no driver's diffusion, and flagged the
enable (2,613) and the gated enable (828); the routed check found the
enable alone, and only on its new branch, which joins the driver through
the met4 trunk.

Layers and masks
----------------

``make check-masks`` on the merged GDS layers of the release and the rebuilt
release 1.3::

    compare_masks: li1 same, 0 shapes, 0.0000 um2 of difference
    compare_masks: mcon differs, 16 shapes, 0.4624 um2 of difference
    compare_masks: met1 differs, 23 shapes, 35.2747 um2 of difference
    compare_masks: via differs, 26 shapes, 0.5850 um2 of difference
    compare_masks: met2 differs, 23 shapes, 48.3870 um2 of difference
    compare_masks: via2 differs, 13 shapes, 0.5200 um2 of difference
    compare_masks: met3 differs, 6 shapes, 89.9697 um2 of difference
    compare_masks: via3 same, 0 shapes, 0.0000 um2 of difference
    compare_masks: met4 same, 0 shapes, 0.0000 um2 of difference
    compare_masks: via4 same, 0 shapes, 0.0000 um2 of difference
    compare_masks: met5 same, 0 shapes, 0.0000 um2 of difference

A copy with one met4 rectangle added fails (``met4 differs, 1 shapes``).
Sign-off's frozen check against the rebuilt base (first run so-c, then
signoff-14) gives these figures in both grades:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3.1
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
   * - nets rerouted
     - 8
   * - base layers, clock tree, ports, pins, pin order, outline
     - unchanged
   * - via3, met4, via4, met5
     - unchanged

In signoff-14 and signoff-15 the configuration also named li1, and that
item failed::

    fail layer/li1: 8 changes: _09076_ (L1M1_PR new at 736.23 561.51), _09077_ (L1M1_PR gone from 735.31 561.51), ...

The check compares each net's shapes, and an mcon contact at a cell pin has
a pad on li1. The two spares' outputs and the tie cell's high output had no
contact in release 1.3, so every metal-only use of them adds such a pad
inside the pin's own li1, and one contact went with the old low output. The
merged li1 layer is unchanged. The item was listed as pending with its
reason put on the command, which was wrong: the command compared what the
configuration asked for, and the requirement is the li1 mask (design review
EC-5). The frozen check now names via3, met4, via4 and met5 only, and
``make check-masks`` holds li1 on the merged layer. It also fails when a
layer is missing from either GDS, and on two more copies of the release,
one with a li1 rectangle added at (0.5, 0.5) to (1.5, 1.5) um, where it
touches no li1 shape, and one with met2 taken out (run signoff-16, run
record "Release 1.3.1")::

    compare_masks: li1 differs, 1 shapes, 1.0000 um2 of difference
    compare_masks: FAIL 1 held layers differ
    compare_masks: FAIL layer met2 (69/20) is missing from build/flow/masks/no_met2.gds

A first try took the start from the rebuilt base's database, which the
sign-off command's reader refused (schema revision 0.139 above 0.129); the
start is the rebuilt base's DEF.

Timing
------

``make metal-report``, at 10 ns at ss on the extracted layouts:

.. list-table::
   :header-rows: 1

   * - path into the 32 drop registers
     - release 1.3
     - release 1.3.1
   * - through the enable
     - +3.903 ns
     - +3.083 ns
   * - worst
     - +3.530 ns (``drop_count[0]`` to ``drop_gray[15]``)
     - +0.955 ns (``drop_count[1]`` through the two spares to ``drop_count[13]``)

The block's worst setup path stays ``drain_ready`` into the drain queue,
+0.823 ns. The spare report now lists 108 register inputs at 10 ns with
less slack than a worst-type spare at their cluster, 10 of them the drop
counter's behind the patch.

Not done or unchecked
---------------------

- Only three spares of one cluster were used, so hops between clusters, and
  the slew and antenna limits that the plan worked out for them, are untried.
- The placement estimates of slew and antenna ratio are rough: the patch
  prints them, and the routed figures above are what sign-off judges.
