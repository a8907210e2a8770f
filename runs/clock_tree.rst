Clock tree and the SRAM clock pins
==================================

The acquisition clock reaches 5,634 registers and the 16 SRAM clock pins
(``clk0`` and ``clk1`` of each macro). Each macro must be clocked together
with the registers that feed and capture it: the ``bank_port`` request and
capture registers beside it and the drain's read issue registers
(``u_drain.group_read*``) at the east edge. We tried three ways of hanging the
macros on the tree, all with the stock tree builder, a skew bound of 150 ps
and a slew aim of 150 ps, and compared them on the routed layout
(``make clock-report``, slow corner, functional mode, flow extraction).

Runs
----

- **Stock.** The builder takes the macro pins as sinks. It gives each pin a
  leaf buffer of its own, which makes the tree 11 to 13 levels deep (854
  buffers, 3.1 ns of latency at the slow corner). At the tree stage the pins
  were balanced within 79 ps, but after routing they arrive up to 0.20 ns
  ahead of their ``bank_port`` registers, whose leaves carry more wire than
  the estimate gave them.
- **Pins hung on the register leaves.** The pins were taken off the clock
  before the tree and joined after it to the leaf that clocks most of their
  bank's ``din0_q`` (``clk0``) or ``read_data`` (``clk1``) registers. The tree
  became shallower (2.3 ns), but the leaf wires out to the pins made the pins
  up to 0.31 ns late and spread the registers on those leaves to 0.50 ns.
- **A copy of the leaf driver at each pin.** A copy of the leaf's driver,
  fed from the leaf's branch, was placed at each pin. The branch nets are
  long at that level, so the pins ranged from 0.25 ns early to 0.27 ns late.

.. list-table::
   :header-rows: 1

   * - run
     - register latency, mean (ns)
     - register spread (ns)
     - pin against ``bank_port`` (ns)
     - pin against drain issue (ns)
   * - stock
     - 3.00
     - 0.29
     - -0.20 to -0.01
     - -0.23 to -0.05
   * - hung on leaves
     - 2.23
     - 0.50
     - +0.01 to +0.31
     - +0.03 to +0.36
   * - leaf driver copy
     - 2.27
     - 0.54
     - -0.25 to +0.27
     - -0.33 to +0.14

Decision
--------

We keep the stock tree. It is the best balanced of the three, and sign-off
passes setup and hold on every SRAM path in both modes at all three corners
with it (worst setup 2.96 ns, worst hold 0.13 ns). ``make clock-report``
holds each pin to within 0.4 ns (3% of the period, sign-off's bar for port
registers beside macros) of both register groups at every corner and mode,
and fails otherwise. The first draft of that check used 0.15 ns, the tree's
own skew bound, and failed six pins of the stock tree; we did not find a
tree that met it.

On the layout of the settled RTL, which signed off, the stock tree clocks
the pins 0.12 ns early to 0.04 ns late against their ``bank_port`` registers
and 0.08 ns early to 0.09 ns late against the drain's issue registers at the
slow corner, so the pins now also meet the first draft's 0.15 ns.

Note that the tree is deep because of the single-pin leaves at the macros.
A shallower tree would cut latency and clock power, and is left open.
