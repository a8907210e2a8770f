SRAM pin slew
=============

The SRAM's Liberty limits the slew on ``addr0``, ``addr1`` and ``wmask0`` to
40 ps. The RTL wrapper drives each of these 20 pins per bank with its own
``inv_16``, and the floorplan fixes each inverter on the free site nearest
its pin, at most 13.3 um away. Slews below are read at the slow corner after
detailed placement, with estimated wires and ideal clocks
(``build/flow/timing/func.rpt``, lines ``sram_pin_slew``).

Cause
-----

With the inverters in place, the pins still read 76 to 139 ps. The worst was
``addr1[7]`` of bank 0::

    Fanout  Cap    Slew   Delay  Time
         4  0.079  0.366  0.948  0.948 ^ u_drain.group_read_addr_n[7]$_DFFE_PP_/Q (sky130_fd_sc_hd__sdfxtp_4)
         2  0.170  0.741  0.836  1.784 ^ load_slew4495/X (sky130_fd_sc_hd__buf_4)
         1  0.009  0.104  0.207  1.991 v g_bank[0].u_bank_port.u_sram.g_addr1[7].u_inv/Y (sky130_fd_sc_hd__inv_16)
                   0.139  0.000  1.991 v g_bank[0].u_bank_port.u_sram.u_macro/addr1[7]

The inverter's input (34 fF) is reached over a long wire, here together with
another bank's inverter, and arrives with a 741 ps edge. An x16 inverter with
such an input cannot give 40 ps however close it stands.

Fix
---

The driver hook now also fixes a ``buf_8`` beside each inverter, as its only
driver, and marks both cells and both nets do-not-touch. Repair then buffers
the long net up to the ``buf_8`` inputs (7 fF each). Inverters are placed
before any pre-driver so that they get the sites nearest the pins.

.. list-table::
   :header-rows: 1

   * - run
     - traced pin
     - inverter input slew (ps)
     - inverter output slew (ps)
     - pin slew, all 160 pins (ps)
   * - inverter alone
     - bank 0 ``addr1[7]``
     - 741
     - 104
     - 76 to 139
   * - with pre-driver
     - bank 1 ``addr1[7]``
     - 114
     - 29
     - 43.5 to 45.9

Open
----

All 160 pins still read above 40 ps, by 3.5 to 6 ps. The estimate adds about
10 ps between the inverter's output and the pin, more than the wire of at most
13 um explains, so the figures after routing and extraction may differ. The
pins are listed under ``[[timing.macro_pin]]`` in the sign-off configuration
with these measured slews. The design's own maximum transition of 1.0 ns then
applies to them.
