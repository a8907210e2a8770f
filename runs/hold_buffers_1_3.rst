Hold buffers of release 1.3's ECO round
=======================================

Release 1.3's ECO stage repairs fast-corner hold on the extracted routed
database to a 0.12 ns margin (``flow/eco.tcl``, ``ECO_HOLD_MARGIN``). Its
log gives 58 endpoints, 677 inserted hold buffers and 130 resizes, near
twelve buffers per endpoint. We read the layout of a fresh rebuild of
release 1.3 (commit 5e392db, the base of release 1.3.1, which gives the same
58 endpoints, 677 buffers and 130 resizes) to see which cells repair chose
and where they went. Nothing in the base was changed.

What was read
-------------

``flow/eco.log``, the stock flow's logs of the tree, global route and final
report stages, ``5_route.odb`` (before the round) and ``6_final.odb`` (after
it), compared instance by instance, and both timed at ss and ff: the routed
database extracted again with the platform's rules, the final one with its
own SPEF. The worst slacks we read before the round equal the round's own
``eco: before`` line. Each new buffer was traced to the pin it drives, and
each endpoint back to its port. The Liberty delays are at 30 ps input slew
and 5 fF, checked against five placed instances.

Findings
--------

- All 58 endpoints are the sample input registers of ``u_acq_input``
  (``vector_data`` 56, ``vector_trig`` 2), fed from the west edge at y = 547
  to 678 um, with fast hold slack of 0.041 to 0.113 ns before the round.
- They were mended mostly by resizing, not by buffers: 54 port input
  buffers became delay cells of the same footprint (39 ``clkdlybuf4s50_1``,
  7 ``dlygate4sd3_1``, 6 ``dlygate4sd1_1``, 2 ``dlygate4sd2_1``), and only
  13 new buffers went onto 9 of the 58 paths. After the round they read
  0.189 to 0.404 ns.
- The other 664 buffers went onto 624 pins that already met the margin:
  622 scan data inputs (``SCD``, 0.123 to 0.204 ns before), ``drain_valid``
  (0.172 ns) and one reset buffer input. By default repair also pads ends
  that meet the hold margin narrowly, and the padding thinned out above
  0.17 ns and stopped at 0.21 ns. 478 of these pins are in ``u_bin_fifo``.

.. list-table:: New cells of the round
   :header-rows: 1

   * - cell
     - count
     - area (um2)
   * - ``clkbuf_1``
     - 654
     - 2,454.9
   * - ``clkbuf_2``
     - 21
     - 105.1
   * - ``clkbuf_4``
     - 1
     - 7.5
   * - ``dlygate4sd3_1``
     - 1
     - 10.0
   * - resized cells (70 seen in the databases)
     -
     - +339.1

.. list-table:: Worst slack before and after the round (ns)
   :header-rows: 1

   * - check
     - before
     - after
   * - hold, ff
     - 0.041
     - 0.152
   * - hold, ss
     - 0.293
     - 0.606
   * - setup, ss
     - 0.808
     - 0.807
   * - endpoints below 0.12 ns at ff
     - 58
     - 0

At ff a ``clkbuf_1`` gives about 0.06 ns and a ``dlygate4sd3_1`` 0.38 ns
(six times the delay for 2.7 times the area). Each padded pin takes a cell of
its own, so delay cells would not have cut the count. No delay cell is in
the don't-use list, and setup did not limit the choice (the 58 input paths
kept at least 2.0 ns at ss, the padded scan pins over 4 ns).

Conclusion
----------

The cell choice is not the cause. The count comes from padding ends that
already met the margin, nearly all scan data inputs, and the real endpoints
took 0.22 new buffers each plus a resize. For the next full-layer release:
limit the ECO round to ends below the margin (the layout tool has a switch
for it), and give the sample input paths delay cells at the tree stage, where
the tree and global route stages left 3.2 ns of setup and these ends short of
hold. A scan margin above 0.12 ns, if wanted, belongs to the tree stage too.

Not read or checked: the sign-off modes and the 75 MHz grade (the round
times func at 10 ns), why 38 of the 130 logged resizes leave no trace in the
databases, where exactly repair stops padding, and why the synchronizer
``D`` pins at 0.152 to 0.173 ns were not padded.
