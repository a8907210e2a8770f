SRAM pin slew
=============

The SRAM's Liberty limits the slew on ``addr0``, ``addr1`` and ``wmask0`` to
40 ps. Each of these 20 pins per bank has its own driver, fixed by the
floorplan hook (``flow/sram_drivers.tcl``) on the free site nearest the pin.
Placed figures are read at the slow corner with estimated wires
(``build/flow/timing/func.rpt``, lines ``sram_pin_slew``), routed figures on
sign-off's extraction with the maximum RC.

First attempts
--------------

With an ``inv_16`` alone the pins read 76 to 139 ps (place-3), because the
inverter's 34 fF input was reached over long wires with edges of up to
741 ps. A ``buf_8`` fixed beside each inverter as its only driver brought
them to 43.5 to 45.9 ps (place-4), and after routing to 43.0 to 46.5 ps
(signoff-4). Those 160 pins stood under ``[[timing.macro_pin]]``, held only
to the design's 1.0 ns limit.

Cause
-----

We traced bank 1 ``addr1[7]`` through the timer's full report on the
signoff-4 layout, at ss_100C_1v60 with sign-off's extraction::

    Fanout   Cap     Slew    Delay    Time   Description
         1  0.0327  0.0665  0.3528  4.4010 v g_bank[1].u_bank_port.u_sram.g_addr1[7].u_inv_pre/X (sky130_fd_sc_hd__buf_8)
                    0.0665  0.0011  4.4021 v g_bank[1].u_bank_port.u_sram.g_addr1[7].u_inv/A (sky130_fd_sc_hd__inv_16)
         1  0.0092  0.0343  0.0745  4.4767 ^ g_bank[1].u_bank_port.u_sram.g_addr1[7].u_inv/Y (sky130_fd_sc_hd__inv_16)
                    0.0457  0.0004  4.4771 ^ g_bank[1].u_bank_port.u_sram.u_macro/addr1[7] (sky130_sram_1kbyte_1rw1r_32x256_8)

The rising edge leaves the inverter at 34.3 ps and reaches the pin at
45.7 ps, exactly 4/3 of it. The falling edge goes from 27.6 to 36.8 ps, again
4/3. The cell library measures slew from 20% to 80% of the swing and the
SRAM's view from 10% to 90%, so the timer converts the driver's slew into the
SRAM's terms at the pin. The wire adds nothing measurable. Its routed net
runs 6.4 um on met1, 6.6 um on met2, 0.6 um on met3 and 1.2 um on met4 to the
pin, through four vias, with 43.4 ohm and 2.33 fF extracted. With the pin's
6.89 fF the load is 9.2 fF and the wire's RC is below 0.5 ps.

The 40 ps limit therefore asks for 30 ps from the cell library's tables, and
every figure above missed by the conversion, not by the wire. The rising
edge of ``inv_16`` is its slow one, and it grows with the input edge.

Fix
---

We searched the slow-corner tables of the inverters and buffers for a pin
driver and pre-driver pair into 9.2 fF, with the pin's slew taken as 4/3 of
the driver's worse edge:

.. list-table::
   :header-rows: 1

   * - chain into the pin
     - pin slew at 8.0 fF
     - at 9.2 fF
     - at 12 fF
   * - ``buf_8``, ``inv_16`` (signoff-4)
     - 44.7 ps
     - 46.4 ps
     -
   * - ``buf_16``, ``clkinv_16``
     - 39.7 ps
     - 41.0 ps
     -
   * - ``inv_4``, ``inv_16``, ``clkinv_16``
     - 36.5 ps
     - 37.8 ps
     - 41.2 ps

No single buffer gives the 38 fF input of ``clkinv_16`` a sharp enough edge
(87 ps or more into 36 fF), while two inverters do (55 ps falling). The
balanced clock inverter then has the faster rising edge. The hook now swaps
the RTL's ``inv_16`` for ``clkinv_16`` on its site next to the pin, and puts
an ``inv_16`` and an ``inv_4`` beside it in place of the ``buf_8``. All three
cells and their nets are marked do-not-touch. The polarity of the path is
unchanged, so synthesis, the RTL and equivalence see the same function.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - drivers
     - SRAM pin slew at ss_100C_1v60
     - pins over 40 ps
   * - place-4
     - ``buf_8``, ``inv_16``, placed
     - 43.5 to 45.9 ps
     - 160
   * - signoff-4
     - the same, routed
     - 43.0 to 46.5 ps
     - 160
   * - place-8
     - ``inv_4``, ``inv_16``, ``clkinv_16``, placed
     - 35.9 to 38.9 ps
     - 0
   * - route-6
     - the same, routed
     - 35.5 to 38.9 ps (worst bank 4 ``addr1[7]``)
     - 0

At tt_025C_1v80, the corner at which the macro is characterized, route-6
reads 23.9 to 26.3 ps. The farthest pin driver stands 14.3 um from its pin.
Setup slack at the slow corner did not suffer (route-6 +3.038 ns against
+2.934 ns), and hold at the fast corner reads +0.124 ns.

All 160 ``[[timing.macro_pin]]`` rows are removed, so sign-off's electrical
check now holds these pins to the SRAM view's own 40 ps, and a driver that
moved away or shrank would fail it. The worst pin keeps 1.1 ps of margin.
The constraints cannot hold the pins to a figure of their own: the timer
takes ``set_max_transition`` on clocks, ports and the design only, and
refuses a pin (``[ERROR STA-0100] unsupported object type Pin.``). The
constraints say so next to the design's limit.

Side effect
-----------

In route-6 the flow's repair drove ``scan_in[1]`` through a
``sky130_fd_sc_hd__bufbuf_16``. Our floorplan and scan check did not know
that cell as a buffer, lost chains 1 and 2 and failed (``FAIL chain 1 forks
or breaks after 0 flops``). The netlist's own chain tracer found all four
chains, and the scan shift passed. The check's pattern now includes
``bufbuf``, and it passes on route-6.
