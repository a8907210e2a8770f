Flow bring-up through placement
===============================

The first runs of the flow from the synthesized netlist to detailed placement
failed three times, each on a check of our own. This record keeps the cause
and the fix of each.

SRAM pin drivers merged at the floorplan
----------------------------------------

The driver placement hook stopped with::

    [ERROR FLW-0921] No sky130_fd_sc_hd__inv_16 drives g_bank\[0\].u_bank_port.u_sram.u_macro/addr1[0].

In the synthesized netlist each bank has its own x16 inverter on ``addr1[0]``.
The stock floorplan step runs a setup repair long before the driver
placement, and that repair had joined the four inverters of a group, which
have one input, into one ``inv_1`` driving the pins of three banks across the
die.
The excerpt is in ``tools/logs``.

We now mark each inverter on a slew-limited SRAM pin, and its output net, as
do-not-touch in a hook before the floorplan (``flow/floorplan_pre.tcl``). It
stops with an error if such a pin is driven by anything but ``inv_16``. All
160 drivers then reach the placement hook as written.

Scan output still tied
----------------------

The stitching hook expected each ``scan_out`` port to be driven by the buffer
that synthesis had put behind the tie cell. The floorplan's repair had
removed those buffers, and the tie cells drove the ports directly. The hook
now cuts whatever drives the port, puts a new ``buf_2`` beside the last flop
of the chain, and removes tie cells left without a load.

Scan-enable pins unconstrained
------------------------------

The first complete placement failed the flow check::

    check_setup: Warning: There are 5183 unconstrained endpoints.
    check_setup:   g_bank[0].u_bank_port.addr0_n_q[0]$_DFFE_PP_/SCE
    check_flow: FAIL check_setup reports unconstrained endpoints

All 5,183 were ``SCE`` pins: 5,171 scan flops and the 12 clock gates. In the
flow's constraints ``scan_en`` is left free and bounded by
``set_max_delay 13.3 -ignore_clock_latency`` alone. The path from the port is
timed by that bound, but the timer counts an endpoint reached only from an
unclocked input as unconstrained. A reset pin behind the same kind of bound is
not counted so, because it is checked for recovery against its own clock.

In the flow mode alone, ``scan_en`` now has an input delay of 0 on both clocks.
The bound still governs the paths, and hold stays cut. Sign-off's modes hold
``scan_en`` by case analysis and see no such path. After the change the check
passes, and ``make selftest`` shows it failing on a constraint that matches
nothing.

.. list-table::
   :header-rows: 1

   * - run
     - unconstrained endpoints
     - flow check
   * - before
     - 5,183
     - fail
   * - after
     - 0
     - pass

Macro halo
----------

The picture of the first clean placement showed soft blockages of 40 um round
every macro. They came from the stock halo of the macro placer, which adds
them even when our script has fixed every macro. They covered the outer
channels above bank 0 and below bank 4 and kept the bank request registers
40 um from the first-port pins. ``MACRO_PLACE_HALO`` is now 5 um. The
channels between macros keep blockages of their own, soft so that buffers and
the pin drivers still go there.

Checks seen to fail
-------------------

``make selftest`` feeds the flow check a constraint that matches nothing, and
a copy of the placed database with bank 0 moved onto bank 1 and one cell's
ground pin cut. It reports::

    check_flow: FAIL constraint matches nothing: get_ports no_such_port
    check_flow: FAIL macros g_bank\[0\].u_bank_port.u_sram.u_macro and g_bank\[1\].u_bank_port.u_sram.u_macro overlap
    check_flow: FAIL check_placement: DPL-0033
    check_flow: FAIL 1 supply pins unconnected

Note that the power grid check alone passed the cut ground pin (it judges the
grid's shapes), so the flow check also walks every supply pin.
