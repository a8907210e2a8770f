Acquisition decimator: integration notes
========================================

``acq_decimator`` is a flat, routed sky130hd block with eight
``sky130_sram_1kbyte_1rw1r_32x256_8`` macros inside. It takes the ADC
receiver's samples on its west edge, sends bins, markers and ring words to the
deep-memory controller on its east edge, and is configured over APB on its
south edge. Its behaviour at the ports is given in Acquisition decimator:
interface, and its design in Acquisition decimator: specification. These
notes give what the chip needs to place, connect, time and power it.

The block comes in two speed grades from one layout: the 75 MHz grade of the
requirements (``acq_clk`` at 13.333 ns) and a 100 MHz grade (10 ns). A
second, smaller layout of the same design, ``acq_decimator-compact``, is
signed off at 75 MHz (section Compact derivative). Figures
below come from run signoff-19, ``make signoff`` in a fresh clone of commit
8b13943 (release 3.0), and the project's reports of the same layout, unless
another run is named (run records "Release 3.0", "Power of release 3.0" and
"Clock trees of release 3.0"). The sections on outline and pins, the timing
model check, clocks and resets, port timing and the chip's clock tree and
scan keep release 1.3.1's or 2.0's figures (signoff-14, signoff-17) where
they give one, except where a 3.0 figure is named; pins, pin order, outline
and port budgets are unchanged. Where a figure depends on the grade, both
are given. Release 5.0 mends the APB side and rebuilt both layouts, and
release 5.1 builds both clock trees again (sections Release 5.0 and Release
5.1 for chip integration), each with its own figures there; a figure
elsewhere that names an earlier run describes that release's layout.

Compact derivative
------------------

Release 4.0 adds a second layout of the same design for a smaller slot,
``acq_decimator-compact``, signed off at 75 MHz only. The RTL, the netlist's
function, the constraints, the port budgets, the edges and layers of the
pins and the keep-out rule are those of the 75 MHz grade above; only the
outline, the places and the views differ. The cell inside every view of
either layout is ``acq_decimator``, and both read the same ``REVISION``
(0x0000_0400 from release 5.0), so the chip tells them apart by its own
identification. Use
the views of one layout only:

================================  ========================================  ===================================================
view                              release 3.0 layout (both grades)          compact derivative (75 MHz)
================================  ========================================  ===================================================
abstract                          ``views/acq_decimator.lef``               ``views/acq_decimator-compact.lef``
timing models                     ``views/acq_decimator_CORNER.lib``        ``views/acq_decimator-compact_CORNER.lib``
spare list                        ``views/acq_decimator_spares.txt``        ``views/acq_decimator-compact_spares.txt``
base digest                       ``views/acq_decimator_base.digest``       ``views/acq_decimator-compact_base.digest``
GDS, netlists, SPEF, SDC (built)  ``build/flow/final/acq_decimator*``       ``build/flow-compact/final/acq_decimator-compact*``
sign-off configuration            ``acq_decimator``, ``acq_decimator-100``  ``acq_decimator-compact``
================================  ========================================  ===================================================

The Liberty libraries of the derivative are named
``acq_decimator-compact_CORNER``. ``make LAYOUT=acq_decimator-compact gds``
builds its views; ``make gds`` builds release 3.0's.

Release 4.1 rebuilt the derivative's clock tree (specification, Clock
balance of the derivative), so its 4.1 views (abstract, timing models,
spare list, base digest) replace those of release 4.0, and its base layers
have a new digest. Die, pins, macro places and port budgets are unchanged:
the abstract's pins and obstructions are those of 4.0, and only the pins'
antenna figures differ. The RTL did
not change, so ``REVISION`` reads 0x0000_0300 on both derivative builds and
cannot tell them apart: the chip must take the 4.1 views by their commit.
Release 5.0 rebuilt both layouts on its changed RTL, so every view of both
is new, and ``REVISION`` tells a 5.0 build from the earlier ones. Release
5.1 rebuilt both clock trees on release 5.0's RTL and placement, so its
views replace 5.0's, its base layers have new digests, and ``REVISION``
reads 0x0000_0400 on both: the chip must take the 5.1 views by their
commit.

Outline and pins of the derivative (flow-40c15):

===================================  ================================================================================
item                                 derivative
===================================  ================================================================================
die                                  2,138.08 x 1,425.28 um (3,047,370 um2), core 5.52, 5.44 to 2,132.56, 1,419.84 um
keep-out                             x 1,988.08 to 2,138.08 um, y 1,275.28 to 1,425.28 um; no cells, no metal 1 to 4
samples, ``acq_clk``, ``acq_rst_n``  west edge, met3, y 525.3 to 698.0 um (window y 524.5 to 811.5 um)
drain                                east edge, met3, ``drain_ready`` at y 668.0 um, the others y 628.7 to 806.8 um
APB, ``pclk``, ``presetn``, scan     south edge, met2, x 20.5 to 759.2 um
supply                               the met5 straps' ends at both side edges, as in release 3.0
===================================  ================================================================================

The drain leaves at the east end of the spine and the samples enter at
its west end, in the spine's 327 um of height. Spares follow release 1.3's plan on this
spine: in release 5.1, 41 clusters of 15 cells (615 cells, ``make
LAYOUT=acq_decimator-compact spare-report`` on flow-51b25), every register
within 139.9 um of a cluster, the ``drain_ready`` loads within 29.9 um,
scaler stage 4 within 107.9 um and the 256 ``dout1`` capture registers
within 137.6 um. At 13.333 ns every register
input has room for a spare of the worst type at its nearest cluster, so the
derivative's unreachable list is empty.

Speed grades
------------

The grades share the netlist, the layout, the abstract, the timing models
and the SPEFs. They differ in the constraints only, which take the
acquisition period from ``ACQ_PERIOD_NS`` and derive from it the functional
period, the bound on crossings and reset inputs, and the scan ports' budgets
in func. The port budgets in ns, ``pclk``, scan shift, uncertainty and OCV
are the same in both.

.. list-table::
   :header-rows: 1

   * - figure
     - 75 MHz grade
     - 100 MHz grade
   * - sign-off configuration
     - ``signoff/acq_decimator.toml``
     - ``signoff/acq_decimator-100.toml``
   * - hand-off constraints
     - ``acq_decimator_func.sdc``, ``acq_decimator_shift.sdc``
     - ``acq_decimator-100_func.sdc``, ``acq_decimator-100_shift.sdc``
   * - ``acq_clk`` in func
     - 13.333 ns
     - 10 ns
   * - crossings and reset inputs bounded to
     - 13.3 ns
     - 10 ns
   * - ``scan_in[2:0]``, ``scan_out[2:0]`` budget in func
     - 2.666 ns
     - 2.0 ns
   * - setup WNS func at ss, tt, ff
     - +3.690, +4.743, +5.173 ns
     - +0.685, +1.795, +2.237 ns
   * - setup WNS shift at ss, tt, ff
     - +6.163, +9.465, +10.771 ns
     - +2.863, +6.165, +7.471 ns
   * - hold WNS at ss, tt, ff, func (shift at ss)
     - +0.441, +0.196, +0.068 ns (+0.578 ns)
     - +0.441, +0.196, +0.068 ns (+0.578 ns)
   * - worst input setup at ss
     - +4.018 ns (``drain_ready``)
     - +0.685 ns (``drain_ready``)
   * - worst output setup at ss
     - +4.293 ns (drain outputs)
     - +0.960 ns (drain outputs)
   * - worst port hold at ff
     - +0.124 ns (samples)
     - +0.124 ns (samples)
   * - power at tt on the workload (estimate)
     - 81.3 mW
     - 94.8 mW
   * - static IR drop, 5 mW per SRAM (estimate)
     - 0.24% (``VDD``), 0.24% (``VSS``)
     - 0.27% (``VDD``), 0.26% (``VSS``)
   * - ``acq_clk`` mean arrival at ss, tt, ff
     - 2.148, 1.228, 0.840 ns
     - 2.148, 1.228, 0.840 ns
   * - ``acq_rst_n`` alone, minimum low time
     - 107 ns (8 ``acq_clk`` cycles)
     - 100 ns (4 ``pclk`` cycles)

Setup and hold WNS are sign-off's, and the port slacks come from ``make
port-report`` on the hand-off views, which agree with sign-off. Hold does not
depend on the period, and the port budgets are in ns, so the margins of the
75 MHz grade are those of the 100 MHz grade plus 3.333 ns wherever the path
ends in the acquisition domain.

A chip that runs the block at 100 MHz must give it:

- ``acq_clk`` at 10 ns or longer with a duty cycle of 45% to 55%, since the
  SRAM read has the half cycle (5 ns),
- the same port budgets as the 75 MHz grade (5.3 ns in for the samples,
  6.7 ns out for the drain and 6.7 ns in for ``drain_ready``), which leave
  the block 0.68 ns on ``drain_ready`` and 0.96 ns on the drain outputs at ss,
  so the controller's registers must be clocked with the block's port
  registers (section Port timing and the chip's clock tree),
- ``acq_rst_n`` low for at least 100 ns, since eight ``acq_clk`` cycles are
  shorter than the four ``pclk`` cycles that the reset must cover,
- about 13.5 mW more supply than the 75 MHz grade. Sign-off's IR drop holds the
  SRAMs at the analysis figure of 5 mW each. At 100 MHz that figure scales to
  6.7 mW, and the drop is then at most 0.36% (0.267% x 6.7 / 5, an upper
  bound because the drop is linear in the currents and no current grows by
  more than that ratio). This is an estimate, not a sign-off figure.

The timing models do not depend on the period. They hold the block's arcs
(setup and hold of each input against its clock pin, clock-to-output of each
output, the clock pins' insertion delays), and none of these contains the
period. The tt model written with the constraints at 13.333 ns and at 10 ns
is the same byte for byte, so one set serves both grades, and the chip's own
constraints set the period.

Hand-off views
--------------

All views are written to ``build/flow/final/`` by ``make gds``, which first
builds the kit copy, synthesis, the floorplan, placement, the clock trees,
routing and the ECO stage when their inputs have changed. From an empty build
folder this takes a few minutes on 8 threads. The abstract and the three
timing models are also committed in ``views/``.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - how it is made
   * - layout
     - ``acq_decimator.gds``
     - the flow's GDS merge with the SRAM layout, then ``scripts/gds_pins.py`` copies the top cell's pin shapes from datatype 16 to the drawn metal (datatype 20)
   * - abstract
     - ``acq_decimator.lef``
     - ``write_abstract_lef`` on the final database (``flow/write_views.tcl``), then ``scripts/lef_keepout.py`` cuts the keep-out out of the lower layers
   * - parasitics
     - ``acq_decimator_ss_100C_1v60.spef``, ``acq_decimator_tt_025C_1v80.spef``, ``acq_decimator_ff_n40C_1v95.spef``
     - ``extract_parasitics`` on the final DEF with the corner's RC rules, one OpenROAD session per corner (``flow/write_views.tcl``)
   * - timing models
     - ``acq_decimator_ss_100C_1v60.lib``, ``acq_decimator_tt_025C_1v80.lib``, ``acq_decimator_ff_n40C_1v95.lib``
     - ``write_timing_model`` in the functional mode, one session per corner with only that corner's libraries, from the corner's own SPEF and the constraints without their ``set_driving_cell`` lines
   * - netlist for timing, simulation and the model check
     - ``acq_decimator.v``
     - ``write_verilog`` on the final database without supply pins, every cell on a signal net including the antenna diodes, scan chains stitched (``flow/write_views.tcl``)
   * - netlist for the chip's LVS
     - ``acq_decimator_lvs.v``
     - ``write_verilog -include_pwr_gnd`` on the final database, every cell that holds a device (``flow/write_views.tcl``)
   * - constraints
     - ``acq_decimator_func.sdc``, ``acq_decimator_shift.sdc`` (75 MHz), ``acq_decimator-100_func.sdc``, ``acq_decimator-100_shift.sdc`` (100 MHz)
     - each mode of ``constraints/acq_decimator.sdc`` with the grade's ``ACQ_PERIOD_NS``, as the timer reads it at tt_025C_1v80 with that corner's SPEF
   * - routed DEF
     - ``acq_decimator.def``
     - the final database
   * - kit set-up
     - ``scripts/kit_setup.py``
     - ``make kit`` runs it into ``build/kit``

The kit set-up script copies the sky130hd platform, the standard-cell Liberty
of the three corners and the SRAM views out of the installed PDK, and leaves
out every view of the withdrawn ``sky130_sram_2kbyte_1rw1r_32x512_8``. The
chip's technology set-up runs it on its own, with ``PDK_ROOT`` and
``FLOW_HOME`` set, and checks the result::

    python3 scripts/kit_setup.py --out KIT_DIR --macro sky130_sram_1kbyte_1rw1r_32x256_8
    python3 scripts/check_withdrawn.py KIT_DIR

The first command builds the copy from the installed kit without changing
it, and the second fails if any LEF, Liberty, GDS, SPICE or Verilog view in
the copy still names the withdrawn macro. It
also adds ``ANTENNAGATEAREA 0.06`` to each input pin of the SRAM LEF, because
the kit's LEF states none and the router would otherwise not protect the nets
into the macro. It writes a second SRAM Liberty without the 40 ps pin limit,
which serves timing repair only. The chip should build its own kit copy with
the same script, so that the SRAM LEF matches the one the block was routed
with. ``scripts/check_withdrawn.py`` fails on any withdrawn name in a netlist,
DEF, LEF set or GDS, and ``make check-final`` runs it on the final views.

Each hand-off SDC holds one mode. Its port delays name a register clock pin
as ``-reference_pin``, so it reads only with the block's own netlist. The
source constraints select the mode from ``SIGNOFF_MODE`` (``func`` or
``shift``), and they need the sign-off command's ``at_mean_arrival``
procedure. The timing models describe the functional mode only.

Netlists
~~~~~~~~

Both netlists are written from the final database. The flow's own
``6_final.v`` is not handed off, because it leaves out the antenna diodes as
physical-only cells while the DEF and the SPEFs contain them.

The netlist for timing and simulation holds every cell that connects to a
signal net, with no supply pins. In signoff-12 this includes 53 antenna
diodes (``sky130_fd_sc_hd__diode_2``, named ``ANTENNA_*``). A timer that
reads it with a SPEF therefore finds every pin that the SPEF names and
includes the diodes' load. The kit's Verilog models hold an empty
``diode_2`` module, and ``make scan-shift`` passes on this netlist.

The LVS netlist holds every cell whose subcircuit in the kit's SPICE view
(``libs.ref/sky130_fd_sc_hd/spice/sky130_fd_sc_hd.spice``, and the SRAM's
own SPICE) has at least one device line, with all supply pins connected. The
fill cells (``fill_1`` to ``fill_8``) and the tap cells (``tapvpwrvgnd_1``)
have none and are left out. Decap cells and diodes stay. Each SRAM connects
its ``vccd1`` and ``vssd1`` to ``VDD`` and ``VSS``. Note that the kit's CDL,
unlike its SPICE, gives ``diode_2`` no device. An LVS set-up that reads the
CDL sees the diodes as empty cells.

The block has no decap cells. Both netlists therefore hold the same
instances and differ only in the supply connections:

.. list-table::
   :header-rows: 1

   * - view
     - other cells
     - antenna diodes
     - SRAMs
     - fill cells
     - tap cells
     - total
   * - ``acq_decimator.v``
     - 21,866
     - 35
     - 8
     - 0
     - 0
     - 21,909
   * - ``acq_decimator_lvs.v``
     - 21,866
     - 35
     - 8
     - 0
     - 0
     - 21,909
   * - ``acq_decimator.def``
     - 21,866
     - 35
     - 8
     - 272,175
     - 32,690
     - 326,774

``make check-final`` compares each netlist with the final DEF, master by
master (``scripts/check_netlists.py``). The netlist must hold exactly the
DEF's instances on signal nets, and the LVS netlist exactly those whose cell
holds a device, each with every supply pin of its LEF connected. A copy of
the netlist without one diode and a copy of the LVS netlist with one SRAM's
``vccd1`` open must both fail, for example::

    check_netlists: FAIL hand-off sky130_fd_sc_hd__diode_2 34, DEF 35, missing ANTENNA_1

Parasitics per corner
~~~~~~~~~~~~~~~~~~~~~

Each corner is extracted with its own rules from
``$PDK_ROOT/sky130A/libs.tech/openlane``, the same files that sign-off times
the corner with.

.. list-table::
   :header-rows: 1

   * - corner
     - RC rules
   * - ss_100C_1v60
     - ``rules.openrcx.sky130A.max.calibre``
   * - tt_025C_1v80
     - ``rules.openrcx.sky130A.nom.calibre``
   * - ff_n40C_1v95
     - ``rules.openrcx.sky130A.min.calibre``

The rules hold no via models, and the kit copy's technology LEF gives no cut
resistance. The extraction therefore sets the cut resistances of the kit's
nominal technology LEF (``sky130_fd_sc_hd__nom.tlef``) at every corner,
9.3 ohm for mcon, 4.5 ohm for via, 3.41 ohm for via2 and via3 and 0.38 ohm
for via4.

OpenROAD extracts the block from the final DEF, with the same rules and cut
resistances as sign-off, so the hand-off SPEFs equal sign-off's own
extraction line for line below their headers (compared on route-6 and on
route-8). We first
extracted with the router. Its extraction of the same layout with the same
rules read 2.5 to 6.5% more capacitance than sign-off's, moved port figures
by up to 118 ps at ss_100C_1v60, and gave up to 47 ps less input hold at
ff_n40C_1v95 (``drain_ready``), which would have let a chip pass on the
views where sign-off of the block does not.

Committed views
~~~~~~~~~~~~~~~

``views/`` holds the abstract and the three timing models as generated files.
Each begins with a line that names the make target and the scripts that
wrote it. The ``gds`` rule writes that line into the built file, so the
committed and the built files are equal, and sign-off compares them with
every fresh build (``[[rebuilt]]`` in ``signoff/acq_decimator.common.toml``,
for both grades). The views hold no date and no path. The fresh build of
signoff-12 gave views equal to the committed ones.

After any change of the layout the views are refreshed and committed with
the change::

    make gds
    make views-refresh

Timing model check
~~~~~~~~~~~~~~~~~~

``make check-models`` compares each corner's model with the block it stands
for (``scripts/check_models.tcl``). The final netlist, diodes included, is
timed with the corner's SPEF, and the model is timed as the only instance of
a wrapper whose ports carry the same names. Both read the same functional
constraints without ``set_driving_cell``. Port delays count from the clock
edge at the block's clock pin, as the model's arcs do. For every port and
edge we take the setup and hold constraint of each input and the late and
early clock-to-output delay of each output, and report the worst difference
per port group and corner (model minus netlist).

An arc fails when it differs by more than 5 ps or 0.5% of the netlist's
figure, whichever is larger. We chose this bound for these reasons:

- The input constraints agree within 1.9 ps at every corner.
- The clock-to-output arcs differ by up to 7.4 ps (``drain_data`` at
  ss_100C_1v60, about 0.2% of the figure).
- Below 1 ns the bound is 5 ps, which covers the hold side of the ports at
  ff_n40C_1v95. Above 1 ns it grows with the figure. At ss_100C_1v60 a 5 ns
  clock-to-output may differ by 25 ps, against output setup slacks of
  several nanoseconds.
- The relative part is half of the 1% that sign-off allows between a
  committed and a rebuilt Liberty view.

The worst differences in ps, on the layout of signoff-12 (the models are
checked with the constraints at 10 ns, which they do not depend on):

.. list-table::
   :header-rows: 1

   * - group
     - figure
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - ``adc_data``, ``adc_trig``
     - setup, hold
     - 0.0, 0.0
     - 0.0, 0.0
     - 0.0, 0.0
   * - ``drain_ready``
     - setup, hold
     - 0.0, 0.0
     - 0.0, 0.0
     - 0.0, 0.0
   * - APB inputs
     - setup, hold
     - 0.5, 0.0
     - 0.5, 0.0
     - 1.2, 0.0
   * - ``scan_in``
     - setup, hold
     - 0.0, 0.0
     - 0.0, 0.0
     - 0.0, 0.0
   * - ``drain_data``, ``drain_tag``, ``drain_valid``
     - clock-to-output
     - -4.9
     - -4.2
     - -3.0
   * - APB outputs
     - clock-to-output
     - 4.4
     - -3.4
     - -3.4
   * - ``scan_out``
     - clock-to-output
     - 4.1
     - -1.4
     - -1.3

``scan_en``, ``scan_mode``, ``paddr[1:0]`` and the reserved ``pwdata`` bits
have no arc in the functional mode, on either side. ``make check-models``
then runs ``make check-models-selftest``, which compares the fast corner's
model at the slow corner and must fail. On the layout of signoff-12 every
arc failed, for example::

    model_check ss_100C_1v60 drain_outputs clock_to_output FAIL 524 of 524 arcs beyond the bound

Outline and pins
----------------

The die is 2,476.64 x 1,651.04 um (4.089 mm2) with its origin at the
south-west corner, derived in Acquisition decimator: specification, section
Floorplan (run place-7). The 150 x 150 um keep-out for the chip's process
monitor is the north-east corner, x 2,326.64 to 2,476.64 um and y 1,501.04 to
1,651.04 um. It holds no cells, no rows and no metal 1 to metal 4, which
``make check-final`` checks on the final DEF. Only the block's metal 5 supply
straps cross it, so the chip may place its monitor there and route to it on
metal 1 to metal 4.

Signals are routed on metal 1 to metal 4 only (signoff-12 has no signal wire
on metal 5), and metal 5 carries the block's grid over the whole outline. The
chip can therefore route nothing across the block, and its wires must go
around it. Pins lie on the die edge.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - edge
     - layer
     - region (die coordinates)
   * - samples
     - ``adc_data``, ``adc_trig``, ``acq_clk``, ``acq_rst_n``
     - west
     - met3
     - y 545.2 to 1,101.3 um, facing the spine between the macro rows (545.7 to 840.8 um in signoff-12)
   * - drain
     - ``drain_data``, ``drain_tag``, ``drain_valid``
     - east
     - met3
     - within 300 um of ``drain_ready``, below the keep-out (1,012.2 to 1,190.3 um in signoff-12)
   * - drain
     - ``drain_ready``
     - east
     - met3
     - fixed at y 1,120.98 um, the top of the spine, beside the output buffer's registers
   * - APB and scan
     - ``pclk``, ``presetn``, ``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata``, ``prdata``, ``pready``, ``pslverr``, ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - south
     - met2
     - x 20 to 760 um
   * - supplies
     - ``VDD``, ``VSS``
     - west and east
     - met5
     - every strap, see Power

The pin placer sets each pin within its region, and the LEF and DEF give the
exact positions. Release 1.1 spread the drain pins over y 20 to 1,481 um.
They moved for the 100 MHz grade, because ``drain_ready`` has 2.14 ns to its
registers at 10 ns and its pin wire alone took up to 0.5 ns (run record "The
100 MHz grade").

Note these points about the views:

- The abstract obstructs the whole outline on metal 5 and, outside the
  keep-out, on nwell, pwell, li1 and metal 1 to metal 4. The layout tool
  writes it with ``-bloat_occupied_layers``, and ``scripts/lef_keepout.py``
  then cuts the keep-out corner out of the lower layers, so the chip can place
  and route its process monitor there.
- The GDS holds no placement blockages: the kit copy's layer file does not
  stream them.
- No metal fill is drawn in the block. The chip's fill step must cover its
  area, and metal density was not checked at block level.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - functional
     - scan shift
     - drives
   * - ``acq_clk``
     - 13.333 ns (75 MHz) or 10 ns (100 MHz), duty cycle 45% to 55%
     - 40 ns
     - 5,772 registers, 15 FIFO clock gates and the 16 SRAM clock pins
   * - ``pclk``
     - 25 ns (40 MHz)
     - 40 ns
     - 168 registers

The two clocks are asynchronous to each other. Every crossing between them is
inside the block, through two-stage synchronizers or fields held by a
synchronized handshake, and is bounded by a maximum delay of 13.3 ns
(10 ns in the 100 MHz grade) with hold cut. The chip needs no relation between the two clocks. The duty cycle of
``acq_clk`` matters because each SRAM drives its read data after the falling
edge and the block captures it half a cycle later.

Both resets are active low and asynchronous, and the block synchronizes them
itself.

.. list-table::
   :header-rows: 1

   * - synchronizer
     - input
     - clock
     - clears
   * - ``u_acq_reset_sync``
     - ``acq_rst_n``
     - ``acq_clk``
     - the acquisition side
   * - ``u_apb_reset_sync``
     - ``presetn``
     - ``pclk``
     - the APB interface
   * - ``u_acq_reset_pclk_sync``
     - ``acq_rst_n``
     - ``pclk``
     - ACQ_RUN, COMMIT_BUSY, ARM_BUSY and the command requests, from the first moment of an acquisition reset

Each is asserted at once and released after two edges of its clock. With
``scan_mode`` high the raw reset bypasses all three. The constraints give each
reset port only a maximum delay (13.3 or 10 ns) and no hold check, so the chip's
reset tree has no timing relation to either clock. The chip's reset source
must hold each reset low at least this long, with both clocks running
(Acquisition decimator: interface, section Resets):

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
   * - ``acq_rst_n`` alone
     - 8 ``acq_clk`` cycles and 4 ``pclk`` cycles (107 ns at 75 MHz, 100 ns at 100 MHz)
   * - ``presetn`` alone
     - 4 ``pclk`` cycles (100 ns)
   * - both, at power-on
     - 8 ``acq_clk`` cycles and 8 ``pclk`` cycles (200 ns)

The two resets need no order. Either may be released first, and each domain
leaves reset on its own. After power-on, software must wait until STATUS
shows ACQ_RUN before it sends a command.

After ``presetn`` rises, ``pready`` can rise first at the third rising edge
of ``pclk`` (the fourth when the release falls within the synchronizer's
sampling window). A transfer whose setup phase ends at the first or second
edge gets two or one wait state, and one started during the reset completes
at the fourth edge, with the read data of the reset's end. ``TRIGGER`` then
reads 0 until the next stop, or the stopped capture's fields if the ring is
still STOPPED at the release. ``pclk`` may stop between transfers. The
acquisition side runs on, and a capture whose STOPPED period ``pclk`` does
not see leaves ``TRIGGER`` unchanged.

Port timing and the chip's clock tree
-------------------------------------

The block was closed to these budgets, in the functional mode at every corner:

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget (max)
     - min
     - load or driver
   * - ``adc_data``, ``adc_trig``
     - ``acq_clk``
     - input 5.3 ns
     - 0 ns
     - ``sky130_fd_sc_hd__buf_2``
   * - ``drain_data``, ``drain_tag``, ``drain_valid``
     - ``acq_clk``
     - output 6.7 ns
     - 0 ns
     - 25 fF
   * - ``drain_ready``
     - ``acq_clk``
     - input 6.7 ns
     - 0 ns
     - ``sky130_fd_sc_hd__buf_2``
   * - ``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata``
     - ``pclk``
     - input 11 ns
     - 0 ns
     - ``sky130_fd_sc_hd__buf_2``
   * - ``prdata``, ``pready``, ``pslverr``
     - ``pclk``
     - output 11 ns
     - 0 ns
     - 10 fF
   * - ``scan_in[2:0]``, ``scan_out[2:0]``
     - ``acq_clk``
     - 0.2 of the period (8 ns in shift)
     - 0 ns
     - ``buf_2`` in, 10 fF out
   * - ``scan_in[3]``, ``scan_out[3]``
     - ``pclk``
     - 0.2 of the period (8 ns in shift)
     - 0 ns
     - ``buf_2`` in, 10 fF out

Every output comes straight from a register through one buffer, and every
input except ``drain_ready`` goes into a register first. ``drain_ready``
drives the load enable of the drain's output head in its own cycle, so it
has its own buffer tree inside the block and a longer internal path than the
other inputs. Worst port slacks of the 75 MHz grade from ``make
port-report`` on the hand-off views of signoff-12, which agree with sign-off
(the 100 MHz grade's are in section Speed grades):

.. list-table::
   :header-rows: 1

   * - paths
     - setup at ss_100C_1v60
     - hold at ff_n40C_1v95
   * - into the block
     - 4.157 ns (``drain_ready``)
     - 0.172 ns (APB inputs), 0.192 ns (``adc_data``)
   * - out of the block
     - 4.637 ns (drain outputs)
     - 0.230 ns (APB outputs)

The block's worst hold slack is 0.149 ns at ff_n40C_1v95, inside the
block, and 0.192 ns on the samples, up from 0.029 ns in release 1.2 after
the ECO's hold round (run record "Spare cells and metal revision"). The
chip's tree must still not clock the ADC receiver earlier than the block's
port registers.

Every budget counts from the mean clock arrival at the block's own port
registers, not from the clock pin. The constraints express this with
``at_mean_arrival``, which turns into a ``-reference_pin`` on a port
register once the tree is built. The chip's tree must therefore clock the ADC
receiver, the drain controller and the APB master at the same time as the
block's port registers. In other words, the block's ``acq_clk`` and ``pclk``
pins must be reached earlier than the neighbouring registers by the block's
insertion delay.

.. list-table::
   :header-rows: 1

   * - corner
     - ``acq_clk`` mean arrival
     - ``pclk`` mean arrival
     - ``acq_clk`` port registers from the mean
   * - ss_100C_1v60
     - 2.17 ns
     - 0.82 ns
     - 0.08 ns
   * - tt_025C_1v80
     - 1.24 ns
     - 0.47 ns
     - 0.08 ns at most
   * - ff_n40C_1v95
     - 0.85 ns
     - 0.33 ns
     - 0.08 ns at most

The means are those of ``make clock-report`` in signoff-12, and the last
column is sign-off's ``port_skew_ns`` (0.080 ns), the farthest port register
from the mean over the corners, the same in both grades. Release 1.2 gave
2.16, 1.24 and 0.85 ns for ``acq_clk``, release 1.1 2.14, 1.22 and 0.83 ns,
and release 1.0 3.32, 1.84 and 1.24 ns. The timing models carry the insertion delay of each
clock pin as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, which
the chip's tree builder and timer can read. The models are written from the
hand-off SPEFs, which equal sign-off's extraction.

Any offset that the chip leaves between the block's port registers and its
own registers counts against the budgets. If the block's registers are
clocked d late, each input gains d of setup and loses d of hold, and each
output reaches the controller d later.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. The SRAMs' ``vccd1`` and
``vssd1`` are tied to them inside. The grid is metal 4 straps running
north-south and metal 5 straps running east-west, 1.6 um wide, with a
``VDD`` and ``VSS`` pair every 27.14 um on metal 4 and every 27.2 um on
metal 5, and metal 1 rails on every row. Over the SRAMs the metal 5 straps
drop onto the macros' metal 4 ``vccd1`` and ``vssd1`` pins. No metal 4 strap
enters the keep-out. The metal 5 straps are the supply pins. Each runs the
whole width of the die and ends on both the west and the east edge. There are
60 of each net, ``VSS`` centred at y = 19.04 + 27.2k um and ``VDD`` at
y = 32.64 + 27.2k um (k = 0 to 59). The chip's grid joins them at both ends.

Release 3.0 (signoff-19) draws 81.3 mW at tt_025C_1v80 on the testbench's
workload run in the 75 MHz grade, 51.4 mW of it in the SRAMs, with 5 mW per
SRAM as the requirements set for the analysis, and 7.4 mW in the clock
network. The 100 MHz grade draws 94.8 mW, 55.1 mW in the SRAMs and 9.8 mW
in the clock network. Release 2.0 drew 92.6 and 109.9 mW; the SRAM clock
gates take 11.7 and 15.7 mW off the SRAMs (section SRAM clock gating).
Static IR drop, with every strap end held at the ideal supply:

.. list-table::
   :header-rows: 1

   * - rail
     - block drop, 75 MHz
     - block drop, 100 MHz
     - at
     - left for the chip at 100 MHz (3% = 54 mV)
   * - ``VDD``
     - 0.24% (4.33 mV)
     - 0.27% (4.81 mV)
     - bank 2
     - 2.73% (49.2 mV)
   * - ``VSS``
     - 0.24% (4.25 mV)
     - 0.26% (4.72 mV)
     - bank 6
     - 2.74% (49.3 mV)

The 3% limit applies to the whole path from the chip's supply to each cell.
The chip's and the block's drops add, so the chip's grid may drop at most the
right-hand column at the strap ends. The block's figure assumes both ends of
every strap are fed: the analysis holds all 120 strap ends of each net at the
ideal supply (``power.sources`` in ``signoff/acq_decimator.toml``, written by
``scripts/supply_sources.py`` from the final DEF). A chip grid that feeds one edge only makes the block's
own drop larger, and it must then be analysed again with those sources
(``[power]`` in ``signoff/acq_decimator.toml``). The figure is also an
estimate, because the SRAM power rests on the typical-only view and the 5 mW
allowance.

Scan
----

Flops are swapped to scan flops after the floorplan and stitched by location
after global placement. Synchronizer stages stay plain flops and are in no
chain, and the SRAMs are outside the chains. Their inputs and read data are
observed through the ``bank_port`` registers.

.. list-table::
   :header-rows: 1

   * - chain
     - ports
     - clock
     - flops
   * - 0
     - ``scan_in[0]`` to ``scan_out[0]``
     - ``acq_clk``
     - 1,917
   * - 1
     - ``scan_in[1]`` to ``scan_out[1]``
     - ``acq_clk``
     - 1,917
   * - 2
     - ``scan_in[2]`` to ``scan_out[2]``
     - ``acq_clk``
     - 1,916
   * - 3
     - ``scan_in[3]`` to ``scan_out[3]``
     - ``pclk``
     - 118

In shift, ``scan_en`` and ``scan_mode`` are both 1 and both clocks run at
40 ns, so a full load takes 1,917 cycles (77 us). No chain changes clock and
the block has no lockup latches. A chip that joins chains across the two
clocks must add its own lockup latch. ``scan_en`` also drives the test enable
of every clock gate, and it reaches the block through one port load with a
buffer tree behind it. In functional use both test inputs must be held at 0.
``make scan-shift`` shifts a pattern through every chain of the final
netlist in the simulator.

SRAM clock gating
-----------------

From release 3.0 each SRAM port's clock passes through its own clock gate
(``sdlclkp_4`` beside the macro pin), which passes an edge only when the port
is selected at it or was selected at the edge before (Acquisition decimator:
specification, SRAM clock gating). What the chip sees of it:

- Function and the port timing are unchanged. The SRAM clocks stop between
  accesses, and the macros see the same selects, addresses and data on the
  edges that pass.
- While the acquisition reset is asserted every SRAM clock runs, so each
  macro registers a deselect within the reset's 8 ``acq_clk`` cycles,
  whatever its select flops held at power-up. The reset length of Clocks and
  resets already covers this.
- In scan shift ``scan_en`` holds every SRAM gate open, as it does the
  FIFO's gates, so the SRAM clocks run in shift and the shift mode times
  them. The macros see random selects during shift. On the return to
  function a macro that the last shift edge selected holds that access until
  its port's next passed edge, so the chip's reset after a scan test is
  needed before the block is used, as before.
- One tie cell, ``u_sram_clock_tie.u_tie``, holds every SRAM gate to the
  rule from its low output. A metal-only change that moves its load to the
  high output turns every SRAM clock on in every cycle, as in release 2.0,
  with no change to the base layers. ``make check-sram-clocks`` shows that
  copy toggling every SRAM clock pin in every cycle.
- The SRAM power at tt on the workload falls from 63.16 to 51.43 mW at
  75 MHz and from 70.85 to 55.14 mW at 100 MHz (section Power).

SRAM timing view and pin slew
-----------------------------

The kit gives the SRAM a typical Liberty view only. The block times it with a
10% derate each way at every corner (``set_timing_derate`` on the macro's
cells). Slacks on SRAM paths inside the block, the SRAM power, the total
power and the IR drop therefore rest on that view and are estimates. No port
arc passes through an SRAM, so the timing models' port arcs do not depend on
it.

The SRAM's Liberty limits the slew on ``addr0``, ``addr1`` and ``wmask0`` to
40 ps, measured from 10% to 90% of the swing. Each of these 160 pins (20 per
macro) is driven by its own ``clkinv_16`` on the site nearest the pin, with
an ``inv_16`` and an ``inv_4`` before it. All 160 meet the limit at every
corner after routing, at most 37.79 ps at ss_100C_1v60 on the layout of
signoff-12 (``addr1[7]`` of bank 4), and sign-off holds them to it, so a chip
sign-off that times the block flat needs no exception for them. The worst
pin keeps 2.2 ps of margin, so an ECO that moves or resizes a pin driver
must be timed again.

Revision register and spare cells
---------------------------------

``REVISION`` (0x020) gives the base revision in bits 15:8 and the metal
revision in bits 7:0:

=========  =============  ==========================================
release    ``REVISION``   layers
=========  =============  ==========================================
1.3        0x0000_0100    all, base 1
1.3.1      0x0000_0101    metal only on release 1.3's base, metal 1
2.0        0x0000_0200    all, base 2, metal 0
3.0        0x0000_0300    all, base 3, metal 0
5.0        0x0000_0400    all, base 4, metal 0
=========  =============  ==========================================

Each bit comes from its own
``sky130_fd_sc_hd__conb_1`` (``u_apb_regs.u_revision.g_bit[N].u_tie``),
placed beside the read gate of that bit. A release that changes metal only
steps the metal field by moving the net of each changed bit from one output
of its cell to the other, and a full-layer release steps the base field in
the RTL. Software can tell a metal revision from the register alone.

The base layers of release 5.1's layout of release 3.0 carry 870 spare
cells in 58 clusters, placed by release 1.3's plan (900 in 60 clusters in
release 3.0, 825 in 55 until release 2.0). Each cluster holds two ``inv_2``, one
each of ``nand2_2``, ``nor2_2``, ``and2_2``, ``or2_2``, ``xor2_2``,
``xnor2_2``, ``mux2_2``, ``a21oi_2``, ``o21ai_2`` and ``dfrtp_2``, two
``diode_2`` and a ``conb_1`` that ties every input low. Outputs are open, so
the spares draw only leakage. ``views/acq_decimator_spares.txt`` lists every
spare with its cell, cluster, place and use (generated by ``make
spare-list``). Release 5.1 uses none.

.. list-table::
   :header-rows: 1

   * - figure
     - 75 MHz grade
     - 100 MHz grade
   * - largest distance from a register to its nearest cluster
     - 141.1 um (limit 150 um), over all 6,001 registers and latches of both clocks, the 31 clock gates among them
     - the same
   * - ``drain_ready`` control registers, scaler stage 4
     - 30.3 um (limit 50 um), 105.2 um (limit 120 um)
     - the same
   * - the 256 ``dout1`` capture registers (``read_data`` of each bank port)
     - 138.4 um, all in the band between the macro rows but 2 of bank 3's in the east column
     - the same
   * - one spare gate at 150 um, at ss (specification, Reach as a delay)
     - 0.97 to 1.56 ns, 7.3% to 11.7% of the period
     - 0.97 to 1.56 ns, 9.7% to 15.6% of the period
   * - register inputs with less setup slack than a spare of the worst type at their cluster
     - none
     - 130: 112 ``u_drain.drain_data`` inputs (0.848 ns of slack at worst, up to 138.8 um from their cluster), 2 ``credits`` (0.778 ns), 3 ``queue_count`` (0.805 ns), 2 ``queue_write_ptr`` (0.798 ns), 3 ``queue_read_ptr`` (0.806 ns), ``drain_tag`` (0.829 ns) and ``drain_valid`` (0.854 ns) of ``u_drain``, ``u_capture_ring.stop_index`` (1.093 ns) and five ``pair_sum`` inputs of the reducers of channels 0, 1 and 3 (1.153 ns at worst, up to 138.1 um)

The list of those inputs comes from ``make spare-report`` on release 5.1's
layout (flow-51a25, equal to signoff-27's build). Release 5.0's held 139,
release 3.0's 141,
release 2.0's 103 (101 ``drain_data``, 2 ``credits``) and release 1.3.1's
108. The 100 MHz setup is 0.778 ns at ss against 0.886 ns in release 2.0,
so more of the drain's inputs fall below the cost of a spare.

At 100 MHz those inputs can take an inverter or a NAND2 from their nearest
cluster, but no slower spare, so a metal-only change on the ``drain_ready``
logic must be timed at 10 ns before it is made.

``views/acq_decimator_base.digest`` is the digest of release 5.1's layout
of release 3.0:
every instance's name, master, origin and orientation, by class and by
100 um band, a hash of the wires and vias of every layer, and the versions
of the synthesis and layout tools and hashes of the flow scripts and kit
views that built them. It was written by ``make base-digest`` from the
flow-51a25 build and equals flow-51a26 and the fresh build of signoff-27
(``make check-base``). A metal-only release rebuilds release 5.1 from its
commit and must match this digest before any change is made.

A later metal-only release follows the requirements' form: release 5.1's
RTL and scripts stay in the tree, its RTL and test changes are patches in
``eco/`` that make applies to a copy, and it has its own sign-off
configuration with the same limits, a ``[frozen]`` table against release
5.1's database and its own targets. Release 1.3.1's patch scripts are not
in the tree since release 2.0; they stay in its commit (987c02b, signed off at
ce61862) as an example to start from.

Release 3.0 for chip integration
--------------------------------

Release 3.0 is a full-layer release: every mask of the block is new. What
changes for the chip against release 2.0:

- function: none at the ports. The SRAM clocks are gated inside (section
  SRAM clock gating), and ``REVISION`` reads 0x0000_0300;
- pins, pin order, outline and keep-out: unchanged (the same pin placement
  script and floorplan; the floorplan check passes). The abstract is new,
  since every layer is;
- timing models, SPEFs, the hand-off netlists and the GDS: all new. Port
  budgets are unchanged. At 100 MHz the worst port setup at ss is +0.685 ns
  at ``drain_ready`` and +0.960 ns at the drain outputs (+0.887 and
  +1.215 ns in release 2.0), and the worst port hold +0.124 ns at ff at the
  samples (``make port-report`` on signoff-19's layout);
- clocks: the constraints limit clock-path slew to 0.40 ns, which the block
  meets at every pin of both trees (0.355 ns at ss at worst). The clock pins'
  insertion is 2.148 ns at ss on average, as before;
- power at tt on the workload: 81.3 and 94.8 mW against 92.6 and 109.9 mW;
  standard-cell area 293,426 um2 against 296,163 um2; 13 hold cells.

Release 5.0 for chip integration
--------------------------------

Release 5.0 is a full-layer release of both layouts. What changes for the
chip against releases 3.0 and 4.1:

- function: ``TRIGGER`` shows only captures that have stopped, also after
  an APB reset and a ``pclk`` stop, and a transfer held through ``presetn``
  reads the value that stays (section Resets above, and Acquisition
  decimator: interface). The wait states after ``presetn`` are those of
  release 3.0. ``REVISION`` reads 0x0000_0400;
- pins, pin order, outline, keep-out and port budgets: unchanged. The
  abstracts are new, since every layer is;
- timing models, SPEFs, the hand-off netlists and the GDS: all new, for
  both layouts, from the builds of signoff-25;
- clocks: the slew limit of 0.40 ns is met at every tree pin (0.392 ns at
  ss at worst in release 3.0's layout, 0.345 ns in the derivative). The mean
  insertion at ss is 2.441 ns in release 3.0's layout (2.148 ns in 3.0) and
  2.458 ns in the derivative, so a chip that balances its own tree against
  the block's clock pins takes the new figures from the timing models.

==============================================  ============================  ============================  ============================
figure (signoff-25)                             release 3.0 layout, 75 MHz    release 3.0 layout, 100 MHz   derivative, 75 MHz
==============================================  ============================  ============================  ============================
setup WNS func at ss, tt, ff                    +3.927, +4.869, +5.247 ns     +0.631, +1.775, +2.203 ns     +3.340, +4.776, +5.281 ns
setup WNS shift at ss                           +6.031 ns                     +2.731 ns                     +5.508 ns
hold WNS at ss, tt, ff (func)                   +0.452, +0.169, +0.041 ns     the same                      +0.281, +0.126, +0.070 ns
worst port setup at ss, hold at ff              +3.966 ns, +0.145 ns          +0.633 ns, +0.145 ns          +3.339 ns, +0.100 ns
power at tt on the workload (estimate)          81.8 mW                       95.4 mW                       81.0 mW
static IR drop, 5 mW per SRAM (estimate)        0.25%                         0.27%                         0.21%
standard-cell area                              295,979 um2                   the same                      288,133 um2
hold cells                                      25                            the same                      1
==============================================  ============================  ============================  ============================

The worst port setup is at ``drain_ready`` in every column, and the worst
port hold at ``drain_ready`` (release 3.0's layout) and the APB inputs
(the derivative), from ``make port-report`` on the hand-off views.

Release 5.1 for chip integration
--------------------------------

Release 5.1 rebuilds both clock trees on release 5.0's RTL and placement.
What changes for the chip against release 5.0:

- function, pins, pin order, outline, keep-out and port budgets:
  unchanged. ``REVISION`` reads 0x0000_0400 as in release 5.0;
- the abstracts, timing models, SPEFs, hand-off netlists and GDS: all new
  for both layouts, from the builds of signoff-27 (the cells of the clock
  trees and their wires change, and with them the routing around them);
- clocks: the mean insertion at ss is 2.191 ns in release 3.0's layout
  (2.441 ns in 5.0, 2.148 ns in 3.0) and 2.226 ns in the derivative
  (2.458 ns in 5.0), so a chip that balances its own tree against the
  block's clock pins takes the new figures from the timing models. The
  port registers stand within 0.073 ns (release 3.0's layout) and
  0.078 ns (the derivative) of the mean at every corner, and the slew limit
  of 0.40 ns is met at every tree pin (0.368 and 0.352 ns at ss at worst).

==============================================  ============================  ============================  ============================
figure (signoff-27)                             release 3.0 layout, 75 MHz    release 3.0 layout, 100 MHz   derivative, 75 MHz
==============================================  ============================  ============================  ============================
setup WNS func at ss, tt, ff                    +3.932, +4.839, +5.237 ns     +0.778, +1.859, +2.224 ns     +3.225, +4.713, +5.280 ns
setup WNS shift at ss                           +5.369 ns                     +2.069 ns                     +5.746 ns
hold WNS at ss, tt, ff (func)                   +0.460, +0.222, +0.097 ns     the same                      +0.322, +0.161, +0.097 ns
worst port setup at ss, hold at ff              +4.111 ns, +0.130 ns          +0.778 ns, +0.130 ns          +3.225 ns, +0.100 ns
power at tt on the workload (estimate)          81.6 mW                       95.1 mW                       80.8 mW
static IR drop, 5 mW per SRAM (estimate)        0.24%                         0.27%                         0.21%
standard-cell area                              295,418 um2                   the same                      287,781 um2
hold cells                                      6                             the same                      1
==============================================  ============================  ============================  ============================

The worst port setup is at ``drain_ready`` in every column, and the worst
port hold at the sample inputs (release 3.0's layout) and the APB inputs
(the derivative), from ``make port-report`` on the hand-off views.

Status
------

Release 5.1 is the release for integration. All three configurations are
signed off on its layouts (run record "Release 5.1": ``make signoff
SIGNOFF_FLAGS=--record`` in a fresh clone of 9f427d1, signoff-27, and
``signoff run --release`` on that build, signoff-28), with DRC and LVS
clean, the lock compared, the views compared with the committed ones and
every check of the project's own, the digests, the revision check, the SRAM
clock edge count, the SRAM port control logic, the saturation run on the
hand-off netlist and the hold repair ledger among them. Release 5.0 stays
buildable from its own commit (e25e6f9). What rests on estimates or was
not checked:

- every SRAM path, the SRAM power, the IR drop and the balance of the SRAM
  clock pins rest on the typical-only SRAM view and the 5 mW allowance, and
  the IR drop at 6.7 mW per SRAM is an estimate of our own;
- the SRAM address and mask pins meet their 40 ps slew limit with 2.0 ps of
  margin at worst in release 3.0's layout (38.0 ps on bank 2's ``addr1[7]``)
  and 0.6 ps in the derivative (39.4 ps on bank 0's ``addr1[7]``);
- the SRAM clock gating rule rests on the port control logic of the PDK's
  netlist, simulated at tt only, with ``wl_en`` standing for the word line;
- metal density, since the block draws no fill;
- scan is tested by shift simulation through every chain, without test
  patterns for stuck-at faults;
- the LVS netlist is held to the final DEF by instance counts and supply
  pins, and no LVS run has compared it with the GDS;
- hops between spare clusters and a spare flip-flop joined to the clock
  tree are untried.
