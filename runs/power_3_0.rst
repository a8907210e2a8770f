Power of release 3.0
====================

Release 3.0 gates each SRAM port's clock to the edges that the macro needs
(Acquisition decimator: specification, SRAM clock gating). The selects of
the workload were counted on release 2.0's RTL and the expectation
committed before the RTL changed (e94bc17 before f56c01a). Power is
sign-off's, at tt on the testbench's workload run (``+test=workload
+phase=0``), with 5 mW per SRAM as the limits add.

Expectation and result
----------------------

Release 2.0 (signoff-18) against release 3.0 (signoff-19, the same
layout as flow-30x3):

==========================================  =========  =========  ===========  =========  =========  ===========
figure at tt on the workload (mW)           2.0, 75    3.0, 75    target, 75   2.0, 100   3.0, 100   target, 100
==========================================  =========  =========  ===========  =========  =========  ===========
total                                       92.611     81.310     81.872       109.885    94.757     95.178
SRAM macros                                 63.160     51.412     51.921       70.854     55.134     55.647
clock network                               6.808      7.426                   9.017      9.836
sequential                                  14.040     13.967                  18.612     18.513
combinational                               8.603      8.506                   11.402     11.274
leakage                                     0.076      0.076                   0.076      0.076
rising edges at the 16 SRAM clock pins      66,608     32,636     32,636       67,088     32,750     32,750
==========================================  =========  =========  ===========  =========  =========  ===========

The expected figures were 51.421 and 55.147 mW for the SRAMs and 80.872
and 94.178 mW in total. Per pin, the rising edges over the run at 75 MHz
(100 MHz): 2,285 (2,155) at ``clk0`` of banks 0 and 1, 2,102 (2,247) of
banks 2 and 3, 2,272 (2,281) of banks 4 and 5, 2,105 (2,110) of banks 6 and
7, and 1,888 or 1,889 (1,895 or 1,896) at every ``clk1``, against 4,163
(4,193) in release 2.0.

The rule passes 32,636 of 66,608 rising edges at the sixteen pins at
75 MHz and 32,750 of 67,088 at 100 MHz, and the hand-off netlist shows
exactly the committed count at every pin in both grades (``make
check-sram-clocks``; per-pin counts in the specification). The SRAM macro
power lands within 0.02 mW of the expectation, since the view charges
9.59 pJ for each edge whatever the select and nothing else of the macro
changed.

Where the rest went
-------------------

The total at 100 MHz first came out over its target. Sign-off's power per
instance of flow-30w against release 2.0 (signoff-18), 100 MHz, without the
macros' fixed 40 mW:

====================================  =========  =========
group (mW)                            2.0        flow-30w
====================================  =========  =========
SRAM clock pins and other pins        30.854     15.160
clock tree buffers and inverters      8.970      9.693
clock gates (FIFO and SRAM)           0.045      0.156
sequential                            18.617     18.606
other standard cells                  11.399     11.757
====================================  =========  =========

The clock tree's 0.72 mW more is the SRAM gate taps (13 buffers and
inverters driving the wires to the gates on the macros' far edges,
0.718 mW) and leaf drivers sized up for the slew limit (+0.29 mW), less
the FIFO trees' lighter upper levels. The other cells' 0.36 mW more came
mostly from 349 ``clkinv`` rebuffers of the setup repair (67 in release
2.0), which keeps the tree stage's setup margin on the placement and global
route estimates.

Three builds followed, each to GDS with sign-off's power, slack and clocks
checks of the 100 MHz grade:

=========================================================  ==========  ===============  ==========  ================================
build                                                      total (mW)  cell area (um2)  setup (ns)  outcome
=========================================================  ==========  ===============  ==========  ================================
flow-30w (release 2.0's hold margins, 3.2 ns tree margin)  95.372      (not read)       0.642       over by 0.194
flow-30x1 (``sdlclkp_2`` SRAM gates, lighter taps)         95.371      (not read)       0.724       clocks fail, skew 0.553 ns
flow-30x2 (3.0's hold margins, 3.2 ns tree margin)         95.393      300,150          0.692       over by 0.215, area over 298,000
flow-30x3 (3.0's hold margins, 2.0 ns tree margin)         94.757      293,426          0.685       within, 81.31 mW at 75 MHz
=========================================================  ==========  ===============  ==========  ================================

Release 2.0 chose the 3.2 ns margin to keep the scaler's carry chains in
hand whichever way the sizing fell. On release 3.0's tree it bought no setup
at 10 ns (0.692 against 0.685 ns at ss) for 6,700 um2 and 0.64 mW, so the
tree stage and the repair after global routing keep 2.0 ns (c3db1b7).
Smaller SRAM gates saved nothing and moved the tree.

Not checked
-----------

- The SRAM power rests on its typical view and the 5 mW allowance, so these
  figures are estimates, as in every release.
- Only the workload run was read; other runs select the ports otherwise.
