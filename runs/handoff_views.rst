Hand-off views per corner
=========================

Until signoff-4 the views held one SPEF, the flow's own extraction, and the
three timing models were all written from it. Sign-off times ss_100C_1v60
with the maximum RC rules, tt_025C_1v80 with the nominal and ff_n40C_1v95
with the minimum, so the models did not describe the block that was signed
off. ``make gds`` now extracts the final layout once per corner with that
corner's rules, writes each corner's model from its own SPEF in a session of
its own, writes the SDC of each mode, and ``make check-models`` compares
each model with the final netlist timed with the same SPEF.

Extraction
----------

The first build of the new rule extracted with the router, on the layout of
signoff-4 (whose routed DEF is byte for byte that of signoff-3). We compared
its SPEFs with sign-off's extraction of the same DEF, and timed the final
netlist with each:

.. list-table::
   :header-rows: 1

   * - corner
     - total capacitance against sign-off's
     - largest change of a port figure
   * - ss_100C_1v60
     - +6.5%
     - 118 ps (setup of ``pwdata[11]``)
   * - tt_025C_1v80
     - +3.5%
     - 78 ps (clock-to-output of ``drain_data[38]``)
   * - ff_n40C_1v95
     - +2.5%
     - 56 ps (clock-to-output of ``drain_data[78]``)

Both used the same rules files and cut resistances, so the difference lies
in the two extractors. On the router's SPEFs the clock reached the port
registers earlier, and ``drain_ready`` needed 47 ps less input hold at
ff_n40C_1v95 than on sign-off's. A chip timed on such views could pass where
the block's own sign-off does not. The extraction step therefore runs in
OpenROAD, on the final DEF, with the commands and cut resistances that
sign-off uses. On route-6 its three SPEFs equal sign-off's extraction line
for line below the header (``diff`` of both files without the first 12
lines, no difference at any corner).

Model check
-----------

Each model is timed as the only instance of a wrapper and the netlist with
its SPEF, under the same functional constraints without
``set_driving_cell``. The bound is 5 ps or 0.5% of the netlist's figure,
whichever is larger (derived in Acquisition decimator: integration notes).
Worst difference per group on route-6 (model minus netlist, ps):

.. list-table::
   :header-rows: 1

   * - group
     - figure
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - ``adc_data``, ``adc_trig``
     - setup, hold
     - 0.2, -0.2
     - 0.1, -0.1
     - 0.1, -0.1
   * - ``drain_ready``
     - setup, hold
     - 0.0, 0.0
     - 0.0, 0.0
     - 0.0, 0.0
   * - APB inputs
     - setup, hold
     - 0.8, 0.0
     - 2.3, 0.0
     - 1.9, 0.0
   * - ``scan_in``
     - setup, hold
     - 0.0, 0.0
     - 0.0, 0.0
     - 0.0, 0.0
   * - ``drain_data``, ``drain_tag``, ``drain_valid``
     - clock-to-output
     - -7.7
     - -5.8
     - -4.7
   * - APB outputs
     - clock-to-output
     - -2.9
     - -1.4
     - -1.4
   * - ``scan_out``
     - clock-to-output
     - -5.3
     - 2.0
     - -2.1

Every group passes. The fast corner's model compared at the slow corner
fails on every arc, as ``check-models-selftest`` requires::

    model_check ss_100C_1v60 drain_outputs clock_to_output FAIL 524 of 524 arcs beyond the bound
    model_check ss_100C_1v60 fail

Faults of our own checks
------------------------

The sign-off configuration now plants one fault for each check of our own,
and the faults check runs each in a copy of the project:

.. list-table::
   :header-rows: 1

   * - check
     - planted fault
     - printed
   * - scan shift
     - the scan enable of one flop in chain 2 tied low in the final netlist
     - ``SCAN FAIL``
   * - four-state simulation
     - the drain tag loaded from unreset registers (patch on the RTL)
     - ``XCHECK FAIL``
   * - floorplan and scan check
     - bank 2 mirrored in the final DEF
     - ``FAIL bank 2 is FN, not N``
   * - withdrawn-macro check
     - the withdrawn macro for bank 5 in the final netlist
     - ``WITHDRAWN ...: sky130_sram_2kbyte_1rw1r_32x512_8``
   * - clock report
     - a near-open via (100 kohm) into ``clk0`` of bank 3 in the parasitics
     - ``FAIL bank 3 clk0 is more than 0.4 ns off its registers``
   * - timing model check
     - the typical model in place of the slow one
     - ``model_check ss_100C_1v60 samples setup FAIL``

Five runs of the check decided the entries:

- The first stopped at 3 of 5, because the final views were being rebuilt
  while it copied them (the DEF and netlist were missing in two copies).
- The second passed 5 of 5 in 51 s on the signoff-4 layout.
- On route-6 the two faults of ``check-final`` failed, because the check
  itself failed on the clean copy (the ``bufbuf_16`` in chain 1, run record
  "SRAM pin slew").
- With that mended, the model fault failed, because its first line
  ``model_check ss_100C_1v60 fail`` is also printed by the wrong-corner test
  of a clean copy. It now names a line that only the faulty model prints.
- The last passed 6 of 6 in 65 s.

The withdrawn-macro check is planted in the netlist only, not in the GDS,
where the SRAM's name stands in over 13,000 records.
