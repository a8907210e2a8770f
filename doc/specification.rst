Acquisition decimator: specification
====================================

The acquisition decimator takes four channels of 8-bit ADC samples, two per
channel in every ``acq_clk`` cycle, and sends each vector down two paths. The
full-rate path writes it into a capture ring of 512 vectors, which a trigger
and a post-trigger count stop. The decimated path reduces each channel to min,
max and a scaled boxcar mean over a bin of L vectors and packs the four
channels into one 128-bit bin word. Both paths store into eight 256x32
dual-port SRAMs (``sky130_sram_1kbyte_1rw1r_32x256_8``), which replace the
four 512x32 banks of the withdrawn memory release at the same drain latency. A
128-bit valid/ready drain reads the SRAMs through their second ports, and an
APB slave on its own clock holds the configuration. Ports, registers and all
behaviour seen at them are given in Acquisition decimator: interface.

The block is one flat level on sky130hd, named ``acq_decimator`` (top module,
sign-off level and build folder). At about 16,000 synthesized cells a hierarchy
buys nothing, and the critical nets (arbiter to banks, read bus to the drain)
cross the whole die, where only a flat placement can optimize them.

Clocks and modes
----------------

===========  ===========================================  ======  ==============================================================
clock        func                                         shift   logic
===========  ===========================================  ======  ==============================================================
``acq_clk``  13.333 ns (75 MHz) or 10 ns (100 MHz grade)  40 ns   input registers, ring, decimator, FIFO, arbiter, SRAMs, drain
``pclk``     25 ns (40 MHz)                               40 ns   APB registers, shadow setting, command requests
===========  ===========================================  ======  ==============================================================

The two clocks are asynchronous. In the ``func`` mode ``scan_en`` and
``scan_mode`` are 0, and in the ``shift`` mode both are 1 by case analysis.
We time setup at ss_100C_1v60 and hold at ss_100C_1v60 and ff_n40C_1v95, with
5% OCV on cells and nets, 0.4 ns setup uncertainty and 50 ps hold uncertainty
in every mode. tt_025C_1v80 is used for power, IR drop and clock slew. The
SRAM has a typical Liberty view only. It is timed with a 10% derate at every
corner, and every figure that rests on it is marked as an estimate.

Speed grades
~~~~~~~~~~~~

One layout serves two grades, which differ only in the ``acq_clk`` period.
The 75 MHz grade is the block of the requirements. The 100 MHz grade gives
200 MS/s per channel and keeps every other figure, including the port
budgets in ns, ``pclk``, scan shift, uncertainty, OCV and IR drop. Hold and
the port budgets do not depend on the period, so where the grades differ the
100 MHz grade binds, and the flow closes at 10 ns.

=========  ===========================  ===========  ==================================  =============================
grade      sign-off configuration       ``acq_clk``  crossings and asynchronous inputs   scan ports 0 to 2 in ``func``
=========  ===========================  ===========  ==================================  =============================
75 MHz     ``acq_decimator``            13.333 ns    bounded to 13.3 ns                  2.666 ns in and out
100 MHz    ``acq_decimator-100``        10 ns        bounded to 10 ns                    2.0 ns in and out
=========  ===========================  ===========  ==================================  =============================

The constraints take the grade's period from the variable ``ACQ_PERIOD_NS``
and derive every figure that follows it from there. Everything given below
in ``acq_clk`` cycles holds in both grades. Where a cycle count meets a
figure in ns or in ``pclk`` cycles (resets, the drop count's Gray code), both
grades are given.

Units and data flow
-------------------

=======================  ===============================================================================================================
unit                     function
=======================  ===============================================================================================================
``acq_input``            registers ``adc_data`` and ``adc_trig`` at the west edge, counts vectors
``capture_ring``         arm, trigger holdoff and detect, post-trigger count, stop, ring write and read-out pointers
``channel_reducer`` x4   min and max of the sample pair against the running values, pair sum into a 29-bit accumulator
``rate_control``         active L, R, S and RUN, bin counter and boundary, load from the shadow, bin index and ``vstart``
``mean_scaler``          one pipelined 29 x 18 bit multiplier, used by the four channels in turn
``bin_packer``           bin and marker words, overflow and marker admission rules
``bin_fifo``             holding FIFO of ``BIN_FIFO_DEPTH`` tagged words in flops, one clock gate per entry
``write_arbiter``        grant and bank decode for the first SRAM ports
``bank_port`` x8         first-port request registers and ``dout1`` capture registers of one macro
``drain``                read scheduler with credits, row select, output buffer, valid/ready
``apb_regs``             APB slave, status, shadow registers with their inhibit, command requests, revision
wrappers                 ``sram_256x32``, ``clock_gate`` (``sky130_fd_sc_hd__sdlclkp``), ``sync_bit``, ``reset_sync``, ``revision_ties``
=======================  ===============================================================================================================

At the finest setting (L = 4) a bin completes every four cycles, which is
also the schedule of the scaler (one channel per cycle). The scaler takes
each bin's sums with the R and S that were active for that bin, so a rate
change never scales a bin with the wrong reciprocal.

``BIN_FIFO_DEPTH`` is the sizing parameter, set within 8 to 15 to come
nearest the planned 35,000 synthesized cells. No depth reaches that count
(Synthesis counts and FIFO depth), so the depth is 15 and the planned size is
corrected to about 16,200 synthesized cells, from the 16,167 that run
signoff-4 measured. The sign-off limit on cells is twice the corrected size
(32,400), and synthesis is held to 1.5 times it (24,300 cells, a size ratio
of 0.75 in the sign-off configuration). Logic is never added or removed to
reach a size.

Memory map and bank interleave
------------------------------

Banks 0 to 3 form the north row (group 0), banks 4 to 7 the south row
(group 1). Address bit 7 splits each bank. Words 0 to 127 hold the ring and
words 128 to 255 the decimated staging.

- Ring vector v (0 to 511) goes to pair p = v mod 4, which is bank 2p for
  ``adc_data[31:0]`` and bank 2p+1 for ``adc_data[63:32]``, at word v div 4.
- Staging slot s (0 to 255) goes to group g = s mod 2, with its 32-bit
  quarter q in bank 4g+q, at word 128 + s div 2. A slot is written in one
  cycle, on four banks at once.

While the ring is ARMED it writes one pair in every cycle, so its group
alternates every two cycles:

================  =============  =============================
ring index mod 4  ring writes    group free for a staging slot
================  =============  =============================
0                 banks 0 and 1  1
1                 banks 2 and 3  1
2                 banks 4 and 5  0
3                 banks 6 and 7  0
================  =============  =============================

The ring always wins. Consecutive slots alternate between the groups, so
the FIFO head waits at most two cycles for its group and the bins get one slot
every two cycles, twice the finest bin rate. At L = 4 with the ring ARMED the
grants fall alternately two and six cycles apart. While the ring is IDLE or
STOPPED a slot can be written in every cycle.

Reads use the second ports only. A read takes one word from the four banks of
one group, either a staging slot or a ring word of two consecutive vectors
(v even, since v and v+1 share group and word), so the 256-to-128 select in
the drain chooses between the north and the south row.

The interleave follows the alternating-bank scheme of the Space Base Digital
Command System study (section 4.4.2.3.5), in which one memory is read while
the other is written and the roles swap every cycle. Here both streams write
on the first ports, the roles swap every two cycles on a fixed schedule, and
the reads use the second ports. The two ports of one bank are kept apart by
three ordering rules, which ``bank_port`` asserts:

- The ring is written only while ARMED and read only while STOPPED.
- The drain reads a staging slot only after its write has reached the SRAM.
- A slot is freed for writing only once its read data has been captured at
  ``dout1``.

Drain pipeline and latency
--------------------------

A read is accepted in cycle a when the scheduler holds a credit (a free word
in the output buffer). Staging slots are served first, and ring read-out
takes the remaining cycles.

=====  ======================================================================================  ====  ====================================
stage  register                                                                                edge  place
=====  ======================================================================================  ====  ====================================
1      read request (word, group, tag), drives ``addr1`` and ``csb1`` of the row's four banks  a+1   drain, east
2      the macro's own input registers, with ``dout1`` after the falling edge                  a+2   SRAM
3      ``dout1`` capture                                                                       a+3   each ``bank_port``, beside ``dout1``
4      row select after the cross-die read bus (the spare stage)                               a+4   drain, east
5      output buffer head, drives ``drain_data``                                               a+5   east edge
=====  ======================================================================================  ====  ====================================

A word taken in cycle t returns its credit at edge t+1. A read accepted in
cycle a is shown in cycle a+5 at the earliest and taken at edge a+6, so the
credit loop is six cycles and six credits sustain one word per cycle. The
output buffer holds six words (the head and five behind it), so every word in
flight finds a place when ``drain_ready`` falls, and at most five words are
ahead of a new read. A seven-cycle loop would need seven credits, and six
words ahead would break the five-cycle latency after a short stall.

``drain_ready`` drives only the head's load enable, the queue pointers and
the credit count, so the head's data input never waits for it. Each word
carries a flag that ``drain_ready`` was high in every cycle since its
acceptance, and such a word must go straight to the head. The RTL asserts
that a read accepted in cycle a with ``drain_ready`` high in cycles a to a+4
is shown in cycle a+5.

The 24-cycle bin latency of the interface is allocated below, with one
cycle spare. The testbench's ``drain`` run checks the bound at the ports.

====================================================  ======
step                                                  cycles
====================================================  ======
pair stage and running values in ``channel_reducer``  2
bin complete in ``rate_control``                      1
scaler, four channels through five stages             8
packer into the FIFO                                  1
FIFO head register                                    1
wait for the free group                               2
bank request register, SRAM write                     2
slot visible to the scheduler                         1
drain, acceptance to port                             5
total (spare 1)                                       23
====================================================  ======

For the first ring word (16 cycles from the sampling of the stop vector),
stop decision, state change and acceptance take three cycles and the drain
five, which leaves eight spare.

Scaler and timebases
--------------------

The scaler computes the mean of Acquisition decimator: interface (section
Decimated stream). With 2^17 <= R < 2^18, R fits in 18 bits and S in 5. The
sum of 2L samples is at most 510 x 2^20, below 2^29, so the product needs 47
bits. The error against the ideal 128 x sum / L comes from two roundings:

- R = 2^S x 128 / L + d with abs(d) <= 1/2. Because R >= 2^17, 2^S is at
  least about 1024 L. With sum <= 510 L the error term sum x d / 2^S is at
  most 510 L / (2 x 1024 L) = 0.25 LSB.
- The final rounding adds at most 0.5 LSB.

The mean is therefore within 0.75 LSB. Full scale gives 65,280 plus at most
0.75, so the table settings never saturate, and saturation only guards
against settings that software computes otherwise.

Software sets L, R and S together from the 1-2-5 table. A bin lasts L
acquisition periods, and the bin time below is that of the 75 MHz grade. In
the 100 MHz grade each bin time is three quarters of it (40 ns at L = 4), so
the same table gives the 1-2-5 steps of a faster timebase. The error column
is 0.5 plus 510 L x abs(R - 2^S x 128 / L) / 2^S for the rounded R of each
row.

=========  ==  ======  ========  ======================
L          S   R       bin time  worst mean error (LSB)
=========  ==  ======  ========  ======================
4          12  131072  53.3 ns   0.50
5          13  209715  66.7 ns   0.56
10         14  209715  133 ns    0.56
20         15  209715  267 ns    0.56
50         16  167772  667 ns    0.56
100        17  167772  1.33 us   0.56
200        18  167772  2.67 us   0.56
500        19  134218  6.67 us   0.63
1,000      20  134218  13.3 us   0.63
2,000      21  134218  26.7 us   0.63
5,000      23  214748  66.7 us   0.61
10,000     24  214748  133 us    0.61
20,000     25  214748  267 us    0.61
50,000     26  171799  667 us    0.62
100,000    27  171799  1.33 ms   0.62
200,000    28  171799  2.67 ms   0.62
500,000    29  137439  6.67 ms   0.52
1,000,000  30  137439  13.3 ms   0.52
=========  ==  ======  ========  ======================

Micro-architecture
------------------

These are the cycle-level choices of the RTL where the interface leaves them
open. Cycle e is the cycle in which vector n sits in the input register.

Vector timing
~~~~~~~~~~~~~

The acquisition reset synchronizer releases after edge 2, and ``acq_input``
holds vector n from edge n + 3. Its flop ``acq_run`` rises at edge 3 and
stays high. It qualifies every vector and is also the running level behind
ACQ_RUN.

====  =========================================================================  ===========================================================================================
edge  full-rate path                                                             decimated path
====  =========================================================================  ===========================================================================================
e+1   ring write request in ``capture_ring``                                     pair stage in ``channel_reducer``, bin flags in ``rate_control``
e+2   ``bank_port`` request registers, after grant and bank decode in cycle e+1  running values, and when n ends a bin, its snapshot and completed-bin metadata
e+3   the macro samples the write                                                scaler operand stage, channel 0
====  =========================================================================  ===========================================================================================

Long carry chains are split so that every add fits at the slow corner in
the 100 MHz grade even in the smallest form that synthesis may choose, a
ripple of ``fa_1`` carries at about 0.9 ns a bit. No adder of two words is
wider than 8 bits (the pair sum), and no adder after compressor levels is
wider than 4 bits. Increments are not held to that form. A ripple of
``ha_1`` carries (about 0.57 ns a bit at ss) fits 10 ns up to about 12 bits,
and the wider ones (the reducer's upper 19 bits, the halves of the bin index,
the drop count) rely on synthesis choosing a lookahead form. The placed
timing at 10 ns is read for them after every change of the RTL:

- The 48-bit vector count has four 12-bit parts. A part steps when every part
  below it is all ones, which registered flags tell a cycle ahead.
- The bin counter is loaded with L at the first vector of a bin and counts
  down to 1. It has three 7-bit parts with registered borrow flags.
- The next bin index is built a cycle ahead in two 16-bit halves, and a bin
  start only selects it. ``rate_control`` asserts that bin starts never fall
  in consecutive cycles.
- ``channel_reducer`` adds the pair sum into the low ten bits of the
  accumulator, and a carry out of them selects the upper 19 bits plus one,
  registered a cycle ahead. A pair sum is at most 510, so after a carry the
  low bits hold less than 510 and the next vector cannot carry again. The
  ten-bit add is a carry select of two 5-bit halves: the upper half is
  formed for both carries in, and the carry out of the lower half picks one.
  In release 1.1 the ten-bit ripple was the path that missed 10 ns
  (``bin_sum[25]``, -0.438 ns on that placement).
- The write arbiter keeps its used-slot count with registered copies of the
  count plus one and minus one, which step from their own values. The grant
  then only selects among three registers, and no carry follows it.

Rate change
~~~~~~~~~~~

COMMIT raises a request line to the acquisition side. ``rate_control``
takes it through a synchronizer and, at the bin boundary, loads L, R, S and
RUN in one cycle straight from the APB shadow registers, which cannot change
while the request is up. The four-phase acknowledge rises when the request is
taken and stays up until the load. COMMIT_BUSY falls only when the handshake
is idle again (request low and acknowledge seen low), so every status bit
changed by the load is visible by then.

- While the decimator runs, a pending setting is taken with the first vector
  after the bin boundary, which starts the new bin with the new L, R and S
  (no bin if RUN = 0). While it is stopped, the load takes the current
  vector, which belongs to no bin.
- RATE is set in the marker ahead of the first bin that starts after a load,
  so a load with RUN = 0 followed by one with RUN = 1 gives one marker.
- The completed-bin metadata (index, ``vstart``, L, R, S, RATE) is taken one
  cycle after the last vector, before the next bin start changes the index,
  ``vstart`` and the active setting.

This is the double-buffered hand-off of A Datalink Interface for a Guidance
System (chapter V, Downlink Routine), with loading inhibited before the
crossover so that old and new data never mix. The shadow is the buffer that
software loads, the active setting the buffer in use, the bin boundary the
crossover and COMMIT_BUSY the inhibit. Our inhibit starts with the commit,
because bin boundaries come at any spacing from 53 ns to 14 ms (40 ns to
10.5 ms in the 100 MHz grade) and the APB
side cannot see them coming.

Scaler and packer
~~~~~~~~~~~~~~~~~

``mean_scaler`` takes the four channels of a bin in the four cycles after the
snapshot, through five stages. The 18 product rows and the rounding row need
six levels of 3:2 compressors (a ``fa_1`` sum costs about 1.1 ns at ss), so
the tree is split over two stages:

=====  ============================================================================  ====================
stage  logic                                                                         registered
=====  ============================================================================  ====================
1      channel select, rounding term 2^(S-1)                                         sum, R, round, S
2      product rows and the first four compressor levels, 19 rows to 4               four 48-bit rows
3      the last two levels, 4 rows to 2, and the add in twelve 4-bit parts           parts and carries
4      the carries between the parts, each taken in as an increment                  48-bit product
5      shift by S and saturation to 16 bits                                          mean
=====  ============================================================================  ====================

The five stages and the latency are those of release 1.1: channel c of a
bin whose last vector was in the input register in cycle e leaves the
scaler in cycle e+7+c. The longest stages, at ss in the 100 MHz grade, in
the smallest forms (a ``fa_1`` sum about 1.1 ns, an ``a21o`` about 0.45 ns,
derated 5%):

=====  ==============================================================================  =======  =================
stage  path                                                                            derated  margin at 10 ns
=====  ==============================================================================  =======  =================
2      0.95 clock-to-output, 0.8 operand fan-out, 0.26 product bit, 4 levels of 1.1    6.7 ns   2.0 ns
3      0.7 clock-to-output, 2 levels of 1.1, a 4-bit ripple add of 3.2                 6.4 ns   2.3 ns
4      0.7 clock-to-output, 10 carries between parts of 0.45, 4-bit increment of 2.5   8.1 ns   0.6 ns
=====  ==============================================================================  =======  =================

With six levels in stage 2, as in release 1.1, the same figures give 9.0 ns,
and that placement took 10.3 ns (-1.622 ns at 10 ns). Stage 4 is now the
longest by these figures, and also in the placed timing at 10 ns, which
reads 1.10 to 1.51 ns of slack on it against 1.86 to 2.27 ns on stage 2
(runs place-p1 to place-p3, flow-1 and flow-2, ideal clocks). Each channel carries the index of its bin down the
pipeline for the checks only, and synthesis removes those flops. A sixth
stage is ruled out by the packer's metadata copy (below).

``bin_packer`` copies the metadata three cycles after the snapshot and decides
admission (Acquisition decimator: interface, section Overflow) when channel 2
leaves the scaler, in cycle e+9. The RTL asserts at the decision that the
copy's bin index equals the index that channel 2 carries out of the scaler. A drop is counted at the decision. A marker
enters the FIFO at edge e+10 and its bin at edge e+11. At L = 4 the next bin
overwrites the copy four cycles after it is taken, so cycle e+9 is the last in
which the decision can read it, and the bin word at e+10 does not read it. The
FIFO count used for the decision includes the head, so the FIFO holds exactly
``BIN_FIFO_DEPTH`` words. An entry is 129 bits, the word and a marker bit that
the drain turns into ``drain_tag`` 0 or 1.

Staging and write ports
~~~~~~~~~~~~~~~~~~~~~~~

- A slot granted in cycle t is readable from cycle t+2 and is freed in cycle
  a+3, where a is the cycle in which its read was accepted. Reading at t+1
  would also be safe, because the macro samples the read an edge after the
  write, but t+2 keeps the ordering rule as written.
- ``bank_port`` stores its write and read enables active high, so an all-zero
  start state neither writes nor reads. ``csb0``, ``web0`` and ``wmask0``
  follow the write enable, and a write covers all four bytes.
- The address and data registers of port 0 load only on a write. Addresses
  are stored inverted, because every address pin is driven through an x16
  inverter in ``sram_256x32``.

Capture ring
~~~~~~~~~~~~

- The ARM request is taken in cycle c, and P is copied then. An ARM that
  STOPPED does not hold back takes effect in cycle c+1, whose vector is not
  written, and the next vector is ring index 0. ARM_BUSY falls once the ARM
  is taken, not when it takes effect.
- The holdoff counter is loaded with 511 - P (0 for P >= 511) and counts down
  with each written vector.
- At the trigger the ring writes the trigger index, the slot and the stop
  index ((t + P) mod 512) | 1, and holds them until the next trigger. The
  post-trigger counter is loaded with P, or P + 1 where t + P is even.
  The ring state register shows STOPPED at least one cycle after the fields
  are written and leaves it at least one cycle before the next trigger
  rewrites them.
- The ring returns to IDLE at the edge at which the last read-out word is
  captured at ``dout1``, three cycles after its read was accepted.

APB side
~~~~~~~~

- ``pready`` is set in every cycle in which ``psel`` is high and ``pready``
  low. The same rule resumes a transfer caught by the APB reset.
- ``pslverr`` and ``prdata`` are registered in the setup phase. ``pslverr``
  is high only in the access cycle, and ``prdata`` is 0 for writes and for
  errors.
- The shadow and P are cleared at every edge while the synchronized APB
  reset is low and no command that reads them is on its way. The last such
  edge comes one edge before the first transfer can take its read data, so
  a read held through the reset returns the value that stays.
- The COMMIT and ARM request flops have the ``pclk`` copy of ``acq_rst_n``
  as their only reset. ACQ_RUN, COMMIT_BUSY and ARM_BUSY are gated with that
  copy, because the running level and the acknowledges reach ``pclk`` up to
  three edges after the reset.
- ``TRIGGER`` has no asynchronous reset. At the edges of the APB reset it
  takes 0, or the fields when the ring state of the same sample reads
  STOPPED, so it reads 0 after the reset or the capture that is still
  STOPPED, and the first transfer reads that value.

The flops ``checks_on`` and the ``drain_ready`` history flags serve only the
assertions, and synthesis removes them.

Crossings
---------

Every crossing is bounded by ``set_max_delay`` of the grade's period rounded
down to 0.1 ns (13.3 or 10 ns) with ``-ignore_clock_latency`` and cut for
hold. Synchronizers have two stages and
no reset, so that their output always follows the line they watch, also
during and right after a reset of their own domain.

=================================  ===========  ======================================  ==============================================================================
signal                             direction    scheme                                  rule
=================================  ===========  ======================================  ==============================================================================
COMMIT and ARM requests            pclk to acq  synchronizer, four-phase handshake      idle level is the reset level, taken only once the line was seen idle after reset
COMMIT and ARM acknowledges        acq to pclk  synchronizer                            busy bits fall only when the handshake is idle
L, R, S, RUN from the shadow       pclk to acq  qualified by the COMMIT request         stable while COMMIT_BUSY
P from ``POST_COUNT``              pclk to acq  qualified by the ARM request            stable while ARM_BUSY
ring state                         acq to pclk  2-bit Gray code, synchronizer per bit   IDLE 00, ARMED 01, TRIGGERED 11, STOPPED 10, at most one step per cycle
ARM_WAIT, RUNNING, acq running     acq to pclk  synchronizer                            ARM_WAIT falls one ``acq_clk`` cycle after the ring state shows ARMED
trigger index, slot, stop index    acq to pclk  sampled beside the ring state           taken with a STOPPED ring state of the same edge
``DROP_COUNT``                     acq to pclk  Gray code, synchronizer per bit         increments at least four ``acq_clk`` cycles apart, holds at 0xFFFF, 0 in reset
``acq_rst_n``                      into pclk    reset synchronizer clocked by ``pclk``  clears ACQ_RUN, COMMIT_BUSY, ARM_BUSY and both request lines at once
=================================  ===========  ======================================  ==============================================================================

Status crosses under these rules:

- The ring state register follows the ring state one cycle behind, one Gray
  step per cycle. A stop in the trigger vector is two steps away, so the
  forward step is taken first and TRIGGERED shows for one cycle before
  STOPPED. A re-arm from TRIGGERED goes to ARMED directly, and a waiting ARM
  leaves STOPPED through IDLE for one cycle.
- ARM_WAIT is set while STOPPED with an ARM pending and is held until the
  ring state register shows ARMED. This holds while the two crossings differ
  by less than one ``acq_clk`` cycle.
- The trigger fields are sampled at every edge while the synchronized ring
  state is not IDLE, into two stages that follow the ring state's
  synchronizer, so each sample travels with the ring state sampled at the
  same edge. ``TRIGGER`` takes a sample only when that ring state reads
  STOPPED. The fields are stable from one cycle before the ring state shows
  STOPPED until one cycle after it leaves STOPPED, so such a sample is
  whole. The synchronized level alone is stale after an APB reset and when
  ``pclk`` restarts, so a copy taken on it can hold the next capture's
  fields. A capture is ARMED for at least 511 cycles before it stops, so the
  first stage has always loaded at an edge whose ring state reads STOPPED,
  unless ``pclk`` stopped in between.
- The pclk decode reads IDLE while the pclk copy of the acquisition reset is
  asserted. That reset can clear both bits in one step, and a sample of 10 on
  the way from 11 would otherwise raise STOPPED and reload ``TRIGGER`` with
  the reset values.
- A Gray-coded value (the ring state, ``DROP_COUNT``) is read safely when
  consecutive changes lie further apart than the skew between its bits'
  paths, which the crossing bound limits (13.3 ns or 10 ns). The ring state
  steps once a cycle, 13.3 or 10 ns apart, and holds because each path also
  holds a flop's clock-to-output. ``DROP_COUNT`` changes at most once a bin,
  at least four cycles apart (53.3 ns or 40 ns), with 30 ns to spare in
  both grades.
- From release 1.3.1 the binary count and its Gray copy load only while the
  count is below 0xFFFF. The Gray copy stops at 0x8000, so its last change
  is the one-bit step from 0x8001, and a read taken at that step returns
  0xFFFE or 0xFFFF. The crossing sees one change fewer than before, never
  more, so the rule above is unchanged.
- ``DROP_COUNT`` jumps to 0 at an acquisition reset, a change that the Gray
  code does not cover, so it reads 0 while the ``pclk`` copy of that reset
  is asserted. The reset outlasts the synchronizers in both grades.

Resets
------

Each domain has its own active-low reset, asserted asynchronously and released
through a two-stage ``reset_sync``. What each reset clears and keeps is given
in Acquisition decimator: interface (section Resets).

At an acquisition reset every acquisition register with a reset clears at
once, and ``bank_port`` deselects both SRAM ports, which the macros take at
their next edge. A write under way at that edge may be lost, which is harmless
because the ring and staging restart empty. The pclk copy of the reset clears
ACQ_RUN, COMMIT_BUSY, ARM_BUSY and both request lines at once, so a COMMAND
write whose setup phase falls inside the reset ends with ``pslverr``.

At an APB reset the request lines, the shadow and P are kept while a command
is on its way (request high or acknowledge seen high), and otherwise take
their reset values. COMMIT_BUSY and ARM_BUSY are rebuilt from the kept request
and the synchronized acknowledge.

A level crosses in at most three edges of the receiving clock (two stages,
and one more when the change falls inside the first stage's sampling window),
and the logic that acts on it registers the result at the fourth. A reset must
cover every hop that returns a handshake to idle, counted in the edges of the
clock that does the work. The acquisition reset clears requests and
acknowledges at assertion, and the SRAM deselect falls inside the same edges.
The APB reset's keep-or-clear decision and rebuilt busy bits rest on an
acknowledge seen after the reset began. At power-on the synchronizers and
request flops start at random, and the two hops run one after the other.

==================  ======================================  =============================  =====================================
reset               hop                                     need (75 MHz, 100 MHz)         specified
==================  ======================================  =============================  =====================================
``acq_rst_n`` only  requests seen idle by the acq side      4 ``acq_clk``                  8 ``acq_clk`` and 4 ``pclk``
``acq_rst_n`` only  acknowledges seen idle by the APB side  4 ``pclk``                     8 ``acq_clk`` and 4 ``pclk``
``presetn`` only    keep-or-clear, rebuilt busy bits        4 ``pclk``                     4 ``pclk``
both (power-on)     acknowledges, then requests             100 ns + 53 ns, 100 + 40 ns    8 ``acq_clk`` and 8 ``pclk`` (200 ns)
==================  ======================================  =============================  =====================================

The acquisition reset lasts the longer of 8 ``acq_clk`` and 4 ``pclk``
cycles. In the 75 MHz grade that is 107 ns (eight ``acq_clk`` cycles), which
also covers the four ``pclk`` cycles (100 ns), so a reset source that counts
only ``acq_clk`` meets the interface. In the 100 MHz grade eight ``acq_clk``
cycles last only 80 ns, so the ``pclk`` side sets the minimum at 100 ns. At
power-on the hops take 153 ns and 140 ns, inside the 200 ns of eight pclk
cycles. Both clocks must run during these resets.


Floorplan
---------

Die size
~~~~~~~~

The core is sized so that standard cells, taps and macros fill 45% of it less
the keep-out:

``A_core = (N x a + A_tap + 8 x A_sram) / 0.45 + A_keepout``

======================================  =======================================  ===================================================================================
term                                    first estimate                           measured (place-7)
======================================  =======================================  ===================================================================================
N, cells with scan flops, without taps  35,000                                   16,320 (16,160 synthesized, 160 SRAM pin pre-drivers)
a, average cell area                    9.8 um2                                  14.7 um2
N x a                                   343,000 um2                              239,477 um2 (201,118 synthesized, 35,957 added by the scan swap, 2,402 pre-drivers)
A_tap, taps                             34,500 x 1.25 um2 = 43,000 um2           32,846 taps, 41,097 um2
8 x A_sram                              8 x 479.78 x 397.5 um = 1,525,700 um2    the same
A_keepout, in the core                  150 x 150 um = 22,500 um2                144.48 x 144.56 um = 20,886 um2
A_core                                  4,271,000 um2 (2,531 x 1,687 um at 3:2)  4,043,979 um2 (2,465.60 x 1,640.16 um, 603 rows)
die                                     2,550 x 1,700 um                         2,476.64 x 1,651.04 um
======================================  =======================================  ===================================================================================

The measured column is the depth-15 synthesis of 16,160 cells, the netlist
that route-5 took to GDS. The first estimate took about 4,700 registers at
28 um2 after the scan swap (``sdfxtp_1`` 26.3 um2, ``sdfrtp_1`` 31.3 um2) and
30,300 other cells at 7.0 um2. Synthesis gave fewer and larger cells (5,802
registers in route-5, wide complex gates for the muxes and adders). Taps are
counted apart, because the ``tapvpwrvgnd_1`` checkerboard places one tap per
27 um of row, at the density of the first depth-15 floorplan (133.0 taps per
10,000 um2 of rows).

The core keeps 12 sites (5.52 um) at the sides and two rows (5.44 um) at the
top and bottom, so its edges stay on the site and row grid. On a 3:2 die the
smallest core that the content does not fill beyond 45% has 603 rows and is
filled to 44.90% less the keep-out. That gives
``DIE_AREA = 0 0 2476.64 1651.04`` (width to height 1.5000) and
``CORE_AREA = 5.52 5.44 2471.12 1645.60``. In place-7 the floorplan check
read 44.90% at the floorplan and 45.46% after placement. The placement report
divides by the whole core, keep-out included, and reads 0.2 points lower.

Macro placement
~~~~~~~~~~~~~~~

The macros stand in two rows of four, both turning their first-port data
edge (``din0``, ``wmask0``, ``addr0[0]``, ``addr1[7:4]``, ``clk0``) to the
spine between them. The side edges carry ``addr0[7:1]``, ``csb0`` and
``web0`` on one side and ``addr1[3:1]`` and ``csb1`` on the other, and the
outer edge carries ``dout1``, ``addr1[0]`` and ``clk1``.

===============  ===================  ==================
row              banks, west to east  orientations
===============  ===================  ==================
north (group 0)  0, 1, 2, 3           R0, MY, R0, MY
south (group 1)  4, 5, 6, 7           MX, R180, MX, R180
===============  ===================  ==================

Neighbours face each other with like side edges. The channels between banks
0 and 1 and between banks 2 and 3 (4 and 5, 6 and 7) carry the read address,
and the channel between banks 1 and 2 (5 and 6) the write address of both
banks. Horizontally (die coordinates) the core holds:

- a west channel of 60 um, because banks 0 and 4 turn their ``addr0`` side
  edge to the west and their inverters need room,
- four macros of 479.78 um with three channels of about 58 um (58.0 to
  58.4 um on the site grid), from x = 65.32 to 2,158.78 um,
- an east column of 312 um for the drain and the turn of the north read bus.

The channels may be set between 40 and 60 um. Below 40 um the two facing
columns of inverters, their buffers and the taps do not fit. Above 60 um the
macro span grows into the east column, which needs its width for the drain
and the 256 read bus wires that converge on it.

Vertically (die coordinates, core from 5.44 to 1,645.60 um):

=============  ========  =======
band           height    from y
=============  ========  =======
south channel  122.3 um  5.44
south row      397.5 um  127.7
spine          596.1 um  525.2
north row      397.5 um  1,121.3
north channel  126.8 um  1,518.8
=============  ========  =======

Each row's 128-bit read bus runs east along its outer channel and holds all
128 wires at the east end, which on met3 at 0.68 um pitch need 87 um. The bus
also uses met1, and 120 um leaves tracks for the vias to the rails, the clock
and the ``addr1[0]`` and ``clk1`` feeds, with the 128 capture registers in the
rows under the bus. The rows are then moved towards the spine until each top
edge lies 0.8 um above a multiple of 6.9 um, where the router reaches the SRAM
pins cleanly. The spine takes the rest. About 270 wires run along it (the
128-bit FIFO head, the 64-bit ring data, the bank addresses and enables) and
need about 370 um of met3 at the same occupancy. Route-5 has 277,000 um2 of
standard cells in all, which over the spine's 2,159 x 596 um is a density
below a quarter.

The keep-out (die x 2,326.64 to 2,476.64, y 1,501.04 to 1,651.04) lies in
the east column, clear of every macro. The north read bus turns south west of
it and passes below it to the drain.

Placement rules
~~~~~~~~~~~~~~~

- The spine holds, from west to east, the input registers, the reducers, the
  scaler, the packer, the FIFO and the arbiter. The bank request registers
  sit in the spine, most of them beside their macros. Those of banks 3 and 7
  stand in front of banks 2 and 6.
- The outer channels were sized for the ``dout1`` capture registers, but the
  placer puts them in the spine on the way to the drain (those of banks 3
  and 7 in the drain column). The SRAM allows 27.6 fF on ``dout1``, so
  repair drives each ``dout1`` net through a buffer beside the macro
  (23.8 fF at most on the pin in signoff-7).
- The SRAM pin inverters (see SRAM pin slew) are instantiated in the wrapper
  and placed by a script.
- The drain sits in the east column at the height of the spine and the APB
  registers in the south-west corner, each beside its pins.
- The keep-out holds no cells and no metal 1 to metal 4. Signals use metal 1
  to metal 4 only, so no signal can cross a macro (metal 5 is the grid) and
  every bank's nets leave through the spine or the channels.

===================================  ========================  =====  =======================================================
pins                                 edge                      layer  region (die)
===================================  ========================  =====  =======================================================
samples, ``acq_clk``, ``acq_rst_n``  west, facing the spine    met3   y 545.2 to 1,101.3 um, the spine less 20 um at each end
drain                                east, below the keep-out  met3   y 20 to 1,481.04 um
APB, ``pclk``, ``presetn``, scan     south                     met2   x 20 to 760 um
===================================  ========================  =====  =======================================================

The supply pins are the ends of the metal 5 straps (see Power grid).

Timing budgets
--------------

All budgets are at ss_100C_1v60. A full-cycle path between registers has
the period less 0.4 ns uncertainty, 0.3 ns skew, 0.15 ns for OCV on the
uncommon part of the clock tree (about 1.5 ns of insertion) and 0.46 ns setup
of a scan flop (``sdfxtp_1``). That leaves 12.0 ns in the 75 MHz grade and
8.67 ns in the 100 MHz grade, against which the data path is counted with
its 5% late derate. The margins at 10 ns are 3.333 ns smaller, except for
the half-cycle read, whose half cycle is 5 ns. A path into the SRAM uses the
macro's setup (0.11 ns with its derate) instead. Cell figures come from the
Liberty at ss with 0.2 fF per um of wire. A buffered met3 or met4 wire costs
about 0.88 ns per mm with an x8 buffer every 0.5 mm.

=====================================================  ============  ===========================================================================  =======  =================  =================
path                                                   length        content (ss, ns, at 75 MHz)                                                  derated  margin at 75 MHz   margin at 100 MHz
=====================================================  ============  ===========================================================================  =======  =================  =================
FIFO head and ring data to bank request register       up to 2.1 mm  0.70 clock-to-output, 2.0 grant and bank decode, 0.5 data select, 1.85 wire  5.3 ns   6.7 ns             3.4 ns
read request register to ``addr1``, ``csb1``           up to 2.5 mm  0.70 clock-to-output, 2.2 wire, 0.33 buffer and inverter                     3.4 ns   9.0 ns (estimate)  5.6 ns (estimate)
``dout1`` to capture register, half cycle              up to 1.0 mm  launch at 6.67, 0.67 duty allowance, 0.53 clock-to-output, wire and buffers  --       3.69 ns, measured  2.02 ns, measured
capture register over the read bus to the spare stage  up to 2.5 mm  0.70 clock-to-output, 2.2 wire, 0.5 row select, 0.2 load                     3.8 ns   8.2 ns             4.9 ns
scaler stage 4, carries between the parts              spine         0.7 clock-to-output, 10 carries of 0.45, 4-bit increment of 2.5              8.1 ns   3.9 ns             0.6 ns
=====================================================  ============  ===========================================================================  =======  =================  =================

In the 100 MHz grade the half-cycle path launches at 5.0 ns and the duty
allowance is 0.5 ns.

The half-cycle row was first estimated for a capture register within
100 um of its macro. In both layouts the capture registers
(``bank_port.read_data``) stand in the spine, so ``dout1`` leaves the
macro's outer edge and runs round it into the spine. ``make
read-path-report`` measures each bank's worst path from ``dout1`` at ss on
the final layout: the distance between the pin and its capture register,
the routed length of the path's nets and the slack.

==================================  ==============================  ======================================  ===========  ===========
layout and grade                    longest pin to register         worst path                              worst slack  run
==================================  ==============================  ======================================  ===========  ===========
release 3.0, 75 MHz                 1,044.4 um (bank 7)             bank 5, 959 um apart, 1,366 um routed   3.928 ns     read-50a
release 3.0, 100 MHz                1,044.4 um (bank 7)             bank 5, 959 um apart, 1,366 um routed   2.262 ns     read-50a
derivative, 75 MHz                  847.6 um (bank 6)               bank 1, 446 um apart, 864 um routed     4.159 ns     read-50b
==================================  ==============================  ======================================  ===========  ===========

read-50a ran on release 5.0's layout of release 3.0 (flow-50a7, base digest
equal to the release build's), read-50b on the derivative's release build
flow-50b10. At 75 MHz the half-cycle read is release 3.0's worst path in
func (sign-off's setup slack is 3.927 ns), and it keeps 2.2 ns at 100 MHz.
The scaler row stands for the longest stage of the decimated path (section
Scaler and packer).

``dout1`` leaves the macro 0.34 to 0.48 ns after the falling edge at typical
depending on load (0.53 ns derated). The measured 3.93 ns margin would still
hold with a slow-corner clock-to-output of about 4.4 ns, over eight times the
typical figure, so the typical-only model does not decide this path.

Port budgets count from the mean clock arrival at the port registers, which
must lie within 0.3 ns of it.

==============================================  ===========================================  ===================  ================================================================  ===================
ports                                           budget                                       available (75, 100)  path (ss, derated)                                                margin (75, 100)
==============================================  ===========================================  ===================  ================================================================  ===================
``adc_data``, ``adc_trig``                      input 5.3 ns                                 6.9 ns, 3.5 ns       0.4 ns, ``buf_2`` driving the pin wire, input buffer              6.5 ns, 3.1 ns
``drain_data``, ``drain_tag``, ``drain_valid``  output 6.7 ns, 25 fF                         5.9 ns, 2.6 ns       1.0 ns, clock-to-output and ``buf_4`` into 25 fF                  4.9 ns, 1.6 ns
``drain_ready``                                 input 6.7 ns                                 5.5 ns, 2.14 ns      2.0 ns, pin wire, buffer tree, up to three gates of logic         3.5 ns, 0.1 ns
APB inputs                                      input 11 ns                                  12.8 ns              2.9 ns, address decode and read mux into ``prdata``               9.9 ns
``prdata``, ``pready``, ``pslverr``             output 11 ns                                 13.3 ns              1.0 ns                                                            12.3 ns
``scan_in``, ``scan_out`` (shift)               8 ns in and out, against the chain's clock   30.8 ns              under 1 ns                                                        over 29 ns
==============================================  ===========================================  ===================  ================================================================  ===================

Every output is driven from a register through one buffer, and every input
but ``drain_ready`` is registered before any wide fan-out. ``drain_ready``
acts in its own cycle on the output buffer's load enable, because a
registered ready would show a taken word twice. After its 6.7 ns input delay
and the 0.4 ns uncertainty, 0.3 ns offset of the port registers and 0.46 ns
scan-flop setup, 5.5 ns remain to the D pins of the head, queue-pointer and
credit registers in the 75 MHz grade and 2.14 ns in the 100 MHz grade
(10 - 6.7 - 0.4 - 0.3 - 0.46). After its buffer tree ``drain_ready`` passes
up to three gates of pointer, count and credit logic (the head's load enable
is an OR and the enable select). In release 1.1 its pin could land anywhere
on the drain's 1.46 mm of edge, 250 to 700 um from these registers, and the
pin wire alone took up to 0.5 ns. The pin is now placed at the top of the
spine, where the output buffer's registers settle, and the other drain pins
within 300 um of it, so the path is about 2.0 ns. Forming the next states
for both values of ``drain_ready`` in the RTL was tried and gave nothing,
because synthesis merges the logic again (run place-p4).
``scan_en`` and ``scan_mode`` are static in each mode and carry no budget.

The minimum input and output delays are 0 ns. At ff an input register clocked
later than the mean arrival needs a minimum input path of that offset plus
50 ps and its hold time, and hold repair adds delay cells where the tree
leaves less.

Hold repair
~~~~~~~~~~~

Three stages of the flow repair hold: the tree stage on the placement
estimate, the repair after global routing on the global routes, and the ECO
round on the routed database with extracted wires. Each repairs hold at the
fast corner and only at ends below its own margin. The flow times with the
sign-off constraints, the 50 ps hold uncertainty included, so a margin covers
only the difference between the stage's view of an end and sign-off's.

Release 1.3 counted
^^^^^^^^^^^^^^^^^^^

Release 1.3 was rebuilt from its own commit (5e392db) with a ledger around
each of its three repair calls, which reads every end's hold slack before
the call and follows each new hold cell to the pins it pads (run record
"Hold repair of release 2.0"). The rebuild equals release 1.3's base digest.
The tree stage and the repair after global routing repaired setup and hold
in one call, with a 0.15 ns hold margin. The ECO round repaired to 0.12 ns.

====================  =================  ==========  ===============  ==============================
stage                 ends below margin  hold cells  area (um2)       padded pins, ends all above it
====================  =================  ==========  ===============  ==============================
tree stage            158                161         830.8            148, 11
after global routing  85                 26          97.6             26, 0
ECO round             58                 677         2,577.5 + 339.1  635, 624
total                                    864         3,845.0
====================  =================  ==========  ===============  ==============================

The tree stage's count of ends is the repair's own count, after the
setup repair in the same call; the ledger read 148 before the call. The ECO
round also resized 70 cells for hold (+339.1 um2). Release 1.3 therefore
added 864 hold cells over all stages. Release 2.0 may add at most half of
that, 432, over all stages, and no hold cell at a pin whose ends all met the
stage's margin before the repair.

Margins
^^^^^^^

Each margin is the largest difference between the stage's hold and
sign-off's at ff on the same ends of the rebuilt release 1.3 (sign-off's
slack check of the 100 MHz grade, func and shift read alike). Ends padded by
a later stage and the sample inputs are left out, and the ends compared are
those that read below 0.25 ns at the stage, where a margin of this size
decides.

=======================================  =====  ===============  ===============  ======
stage (parasitics)                       ends   mean difference  largest          margin
=======================================  =====  ===============  ===============  ======
tree stage (placement estimate)          3,352  +0.003 ns        +0.072 ns        0.075
after global routing (global routes)     3,095  +0.004 ns        +0.072 ns        0.075
ECO round (the flow's extraction)        3,629  +0.009 ns        +0.061 ns        0.065
=======================================  =====  ===============  ===============  ======

The 50 ps uncertainty is in both figures and is not added again. Hold
repair runs with the plain 0.05 ns setup margin. With the tree stage's
3.2 ns setup margin, which keeps the carry chains' slack, it could add no
cell on a path with less setup in hand, which is why release 1.3 left the
sample inputs at 0.010 to 0.05 ns after the tree stage, short of its
0.15 ns margin, and the ECO round padded them. A trial on release 1.3's tree
database repaired all 58 to 0.1 ns with 5 buffers and 53 resizes at the
plain margin, and none at 3.2 ns.

The sample inputs (``vector_data``, ``vector_trig``) gained hold from the
tree stage to the routed database in release 1.3 on all but a few ends. The
largest loss was 0.019 ns, so at the tree stage their minimum input delay
is lowered by 0.02 ns for the repair alone (``SAMPLE_HOLD_EXTRA``). They
keep more than 2 ns of setup at ss at 10 ns.

Release 2.0 repaired
^^^^^^^^^^^^^^^^^^^^

Each stage repairs setup and hold in separate calls and writes a ledger of
its hold call, which ``make hold-report`` reads. It fails when a hold cell
pads a pin whose ends all met the stage's margin before the repair, or when
the stages add more than 432 hold cells (50 since release 3.0). In the release layout (signoff-17,
the same as flow-20f):

====================  =================  ===========  ===================  ====================
stage                 ends below margin  hold cells   area (um2)           release 1.3 (cells)
====================  =================  ===========  ===================  ====================
tree stage            64                 4            15.0 + 370.4 resize  161
after global routing  0                  0            0                    26
ECO round             1                  1            3.8                  677
total                                    5            389.2                864
====================  =================  ===========  ===================  ====================

The 64 ends at the tree stage are the sample inputs with their lowered
input delay, mended mostly by resizing their input buffers. No hold cell
went to a pin whose ends met the margin. Sign-off's hold is +0.044 ns at ff
and +0.345 ns at ss in both grades and modes.

Margins of release 3.0
^^^^^^^^^^^^^^^^^^^^^^

Release 3.0's tree moved the clock arrivals, so the margins were measured
again on its own build (flow-30w, built with release 2.0's margins) against
sign-off's slack check of the 100 MHz grade on the same layout, by the same
rules (``tests/hold/stage_ends.tcl``, ``tests/hold/margins.py``, ends below
0.25 ns at the stage; func and shift at ff read alike):

=======================================  =====  ===============  ===============  ======
stage (parasitics)                       ends   mean difference  largest          margin
=======================================  =====  ===============  ===============  ======
tree stage (placement estimate)          4,117  +0.000 ns        +0.097 ns        0.100
after global routing (global routes)     3,806  +0.002 ns        +0.082 ns        0.085
ECO round (the flow's extraction)        3,686  +0.004 ns        +0.088 ns        0.090
=======================================  =====  ===============  ===============  ======

The largest differences lie on scan inputs of the packer's index and the
ring's write index and on the drain's queue pointer, and are 10 to 30 ps
above release 1.3's. We did not trace them further. The sample inputs lost
up to 0.055 ns of hold from the tree stage to the routed database
(``vector_data[16]``), so ``SAMPLE_HOLD_EXTRA`` is 0.06 ns. Release 3.0 may
add at most 50 hold cells over all stages, none at a pin whose ends all met
the stage's margin.

Release 3.0 repaired
^^^^^^^^^^^^^^^^^^^^

With those margins, in the release layout (signoff-19):

====================  =================  ===========  ===================  ====================
stage                 ends below margin  hold cells   area (um2)           release 2.0 (cells)
====================  =================  ===========  ===================  ====================
tree stage            67                 9            40.0 + 279.0 resize  4
after global routing  0                  0            0                    0
ECO round             4                  4            15.0                 1
total                                    13           334.0                5
====================  =================  ===========  ===================  ====================

No hold cell went to a pin whose ends met the margin (``make
hold-report``). Sign-off's hold is +0.068 ns at ff and +0.441 ns at ss in
func (+0.578 ns in shift) in both grades.

SRAM pin slew
~~~~~~~~~~~~~

The SRAM limits the slew on ``addr0``, ``addr1`` and ``wmask0`` to 40 ps, with
6.89 fF per pin. Its view measures slew from 10% to 90% of the swing, while
the cell library measures from 20% to 80%, so the timer scales a cell's edge
by 4/3 at the pin. The limit therefore asks for 30 ps from the cell tables,
and the slower of the two edges counts. At ss into 9.2 fF (the pin and about
15 um of wire), with the pin slew taken as 4/3 of the driver's worse edge:

=======================================  ================
chain into the pin                       pin slew at ss
=======================================  ================
``buf_8``, ``inv_16``                    46.4 ps
``buf_16``, ``clkinv_16``                41.0 ps
``inv_4``, ``inv_16``, ``clkinv_16``     37.8 ps
=======================================  ================

The RTL wrapper drives each limited pin through its own ``inv_16``. The
floorplan hook swaps it for ``clkinv_16``, whose rising edge is the faster,
fixes it on the free site nearest the pin, and puts an ``inv_16`` and an
``inv_4`` beside it, so that its 38 fF input sees a sharp edge. The three
cells keep the RTL's polarity. The load must stay below about 10.5 fF, which
the nearest sites give (14.3 um at most in route-6). Route-6 reads 35.5 to
38.9 ps on all 160 pins at ss after routing, and 23.9 to 26.3 ps at
tt_025C_1v80, where the macro is characterized. Sign-off holds the pins to
the view's own 40 ps.

Clock structure
---------------

``acq_clk`` enters on the west edge at the height of the spine and clocks
5,764 flip-flops in release 3.0 (5,772 in release 1.2), 1,935 of them behind
the 15 FIFO clock gates, and the 16 SRAM clock pins, each behind a gate of
its own since release 3.0. Every flip-flop lies in the spine or in the drain column
east of the macros. ``clk0`` of each macro lies on its spine edge and
``clk1`` on its outer edge, reached through the channel beside it. The
registers of one bank port do not all stand beside their macro. Banks 3 and
7 have their 42 request registers in the centre-east column and their 32
``read_data`` registers in the drain column, and the 18 read issue
registers of the drain stand in the centre-west column.

The tree is built in two parts (``flow/clock_tree.tcl``). The script finds
the port, the macro rows, the spine, the columns and the sinks by query and
builds the upper levels. The tree builder builds only below the branch
drivers. A balance step then evens out the branches
(``flow/clock_balance.tcl``).

Levels
~~~~~~

- **Root.** A ``clkbuf_16`` beside the port. It is a buffer, because the
  port's driver sees its input, and ``clkbuf_16`` has 7.5 fF there against
  38 fF for ``clkinv_16``.
- **Trunk.** Three ``clkinv_16`` on the centre line of the spine, 561 um
  apart, so that the last trunk net ends at the centre of the drain column.
  Inverters are used because at ss a ``clkinv_16`` stage costs 0.39 ns per
  mm against 0.70 ns per mm for ``clkbuf_16``. Trunk and branch nets have a
  non-default rule of double width and spacing on met3 and met4.
- **Feed.** A ``clkinv_16`` beside the root drives the west branch and the
  gates, so that their wires leave the root's net and the gates, whose trees
  are the deepest, get the earliest tap.
- **Branches.** One ``clkinv_16`` for each bank column, one for the drain
  column and one for the 15 clock gates, each at the centre of its sinks and
  on an inverted net. The centre columns hang on the first trunk net, the
  east and drain columns on the last.
- **FIFO clock gates.** Each gate is moved to the centre of the registers
  it gates and sized to ``sdlclkp_4``, whose drive gives every gated net the
  same depth. Since release 3.0 the 15 gates hang directly on the gates
  branch driver, which stands among them, without a tree of the builder's.
  This took a level off the deepest trees, whose means at ss had spread
  from 2.25 to 2.65 ns on the placement estimate, to 2.25 to 2.30 ns.
- **SRAM clock gates.** Each ``sdlclkp_4`` stands on the free site nearest
  its macro pin and drives only that pin (section SRAM clock gating). They
  are hung on the tree after it is built (Balance).
- **Below the branches.** The tree builder builds each branch net and each
  gated net, with a slew aim of 180 ps at ss at the register pins, clusters
  of at most 30 sinks and a skew bound of 150 ps within a net. Sign-off
  holds clock pins to 150 ps at typical, which the aim meets with room
  (111 ps in signoff-7).

A unit whose registers span less than 400 um (the channel reducers, the
scaler, the packer, the arbiter) is clocked from one branch, the one whose
column holds most of it. The scaler's carry chains, the longest paths of the
block, then start and end on one branch. Every other register joins the
branch of its column. Each SRAM clock gate belongs to the branch of the
column that holds most of its bank port registers. The gates of banks 3 and
7 stand in the east column, whose branch hangs on the last trunk net and
reaches them too late for the gate's own delay.

Branches of release 3.0 (flow-30w), with the registers and FIFO gates that
the tree builder reaches below each driver:

==============================  =====  ===========================  ===============
branch                          sinks  position of the driver (um)  tap
==============================  =====  ===========================  ===============
west (banks 0, 4)               1,313  375, 717                     feed
centre west (banks 1, 5)        983    789, 778                     first trunk net
centre east (banks 2, 3, 6, 7)  636    1,285, 799                   first trunk net
east                            543    2,020, 1,030                 last trunk net
drain                           354    2,228, 1,072                 last trunk net
clock gates                     15     860, 805                     feed
==============================  =====  ===========================  ===============

Until release 2.0 the macro clock pins were sinks of their branch. The SRAM
gates of release 3.0 are not: the builder reached them early, to make up for
the gate's own delay of about 0.4 ns at ss, which set the registers of the
centre-east branch up to 0.3 ns later, and it hung some on a branch net
itself.

Balance
~~~~~~~

The trunk reaches the columns one after another and the builder gives them
different depths, so the branches arrive apart. After the builder, the
balance step chooses for each branch a driver size (``clkinv_16`` down to
``clkinv_1``) and at most one delay buffer before it, out of 13. Its target
is the latest branch at its fastest setting (``clkinv_16``, no delay
buffer), which no choice can bring earlier, and each branch takes the choice
whose mean at ss lies nearest the target. Every setting keeps the slew at
the driver's input and output nets within the aim (Clock slew). The target
is measured again in every round, because branches on one trunk net move
each other through its load. Until release 1.2 the step balanced about the
branches' average, which kept a single late branch
late (flow-2, 0.338 ns of spread). The placement estimate
misjudges the routed wires unevenly (the drain column by 0.22 ns and the
west column by 0.09 ns), so the step runs again with each branch corrected
by a trial global route. The taps stay fixed, because a branch moved to
another trunk net would change that net's delay for the others.

Until release 2.0 the search also charged every SRAM pin more than 120 ps
from its registers, since the pins hung on the branches. Since release 3.0
the branches are balanced on their means alone: the gates are hung on
balanced branches, and in the first builds a branch held off its target for
the pins of another kept the routed branches up to 0.44 ns apart.

Since release 3.0 the SRAM gates are hung on the tree after the branches
are balanced on the placement estimate. Each gate tries the builder's nets
of its branch whose arrival, with the gate's delay and the wire's, comes
nearest its bank port registers (24 of them), each directly or through a
clock buffer (or, on a net of inverted clock, a clock inverter of size 4
or 8) beside the net's driver, an SRAM feed through a buffer beside the
branch driver, and each trunk net through a buffer (a size-4 inverter on
an inverted trunk net) beside that net's load nearest the gate. The feed is
one size-4 cell on the branch's trunk net, so the trunk takes one light
load for all the far gates of a branch. The branch net itself takes no
gate, since a gate there loads every register of the branch. Every choice
keeps the slew within the aim. A pin that ends up early by up to 0.9 ns
counts nearly as on time, since a delay cell brings it back, and a late pin
counts 50 ps worse than its offset, since routing set such pins another 30
to 90 ps late (flow-30r). The gates farthest from their branch driver choose
first. The clk1 gates on the far edges of banks 2, 6 and 7, over 950 um from
the centre-east driver, take the feed.

Routed wires set pins differently from the placement estimate. After the
branches the step therefore judges each SRAM pin with its own offset from
the trial global route, and a pin more than 60 ps off its registers takes
the delay cell (``clkbuf_1`` to ``_8``, ``clkdlybuf4s15_1`` to ``s50_1``),
on a net of its own ahead of its gate, that brings it nearest them. The
choice is made twice, each time on a new trial route of the legalized
cells. The read issue registers may take one delay cell of their own in the
same way, when that brings the pins nearer. ``clk0`` is held to its bank
port registers, which send its requests, and ``clk1`` to those and to the
read issue registers.

Before the branch balance the step sizes the root cells that the builder
chose. The builder sizes each tree's root on its own and took ``clkinv_16``
where an ``inv_12`` or ``inv_16`` brought the registers up to 0.2 ns
earlier. The root below each branch driver takes its fastest size. The
trees below the 15 FIFO clock gates are built one by one and are not
balanced against each other, which spread the gated registers over 0.375 ns
in flow-13d. Each gate and its root take the sizes (``sdlclkp_1`` to
``_4``, ``inv`` or ``clkinv`` 2 to 16) whose mean lies nearest the latest
gate tree at its fastest sizes. That latest gate tree still stands after the
other branches, and as their target it held the whole tree late (mean
insertion 2.213 ns in flow-13f). So the gates branch sets the target less
50 ps, and takes its fastest setting.

``pclk`` keeps the stock tree, since its 168 registers are within 0.01 ns at
ss and it has no macro.

Clock slew
~~~~~~~~~~

From release 3.0 the constraints limit the slew on every clock path to
0.40 ns (``set_max_transition 0.40 -clock_path``), against 1.0 ns on every
other net. ``make clock-report`` reads the slew at every pin of both trees
(buffers, inverters, clock gates, register and SRAM clock pins) in both modes
at ss, tt and ff on the final layout with each corner's SPEF, and fails where
one is over the limit.

Release 2.0's largest slew was 0.554 ns at ss, at the inputs of the four
level-two inverters below FIFO entry 0's clock gate (net
``clknet_0__00514_``), and 0.438 ns on the east branch net. Neither came from
the tree builder. The balance had sized that gate tree's root down to an
``inv_8``, to hold an early gate tree back to the latest one, and the east
branch driver down to ``clkinv_8``, each for its mean arrival alone. The
``inv_8`` drove four inverters up to 271 um away. The placement estimate
already read 0.526 and 0.404 ns there, since no choice of the balance was
bounded by slew. The FIFO trees' level-one nets reached 0.388 ns (estimate
0.33 ns) as built.

The fix bounds every choice of the tree stage by the slew it leaves:

- Routed wires added 0 to 0.07 ns to the placement estimate at ss in release
  2.0 (0.05 ns on the first trunk net, 0.04 to 0.07 ns on the FIFO trees'
  level-one nets), so every choice keeps the estimate within 0.30 ns
  (``CLOCK_SLEW_AIM``).
- Before the balance, every tree net over the aim takes the smallest stronger
  driver that brings it within, from the leaves up. A net of the builder's
  that its driver's largest size cannot bring within is split along the
  longer side of its loads' box, with a copy of the driver on the same input
  for the far half. Nets fed by a clock gate or the trunk are not split. From
  release 5.0 a net that a split made is split again, and the repair runs
  until no net is over the aim.
- Root, gate and branch driver sizes and the delay buffers of the balance are
  tried only where the slew at the cell's input and output nets stays within
  the aim. A clock gate's enable and test inputs are data and do not count.
- The FIFO's 15 gates hang directly on the gates branch driver, which stands
  among them, without a tree of the builder's. This takes a level off the
  deepest trees.

On release 3.0's final layout (signoff-19, ``make clock-report``, func and
shift alike):

=========================================  ===========  ===========  ===========
figure                                     ss           tt           ff
=========================================  ===========  ===========  ===========
largest tree-pin slew, ``acq_clk`` (ns)    0.355        0.228        0.181
largest tree-pin slew, ``pclk`` (ns)       0.323        0.201        0.147
mean register insertion (ns)               2.148        1.228        0.840
worst SRAM pin off its registers (ns)      0.132        0.119        0.104
=========================================  ===========  ===========  ===========

The largest ``acq_clk`` slew at ss is at a leaf buffer's input in a FIFO
entry's tree, and at tt and ff at the centre-east SRAM feed. The register
spread is 0.168 ns at ss, and sign-off reads ``clock_skew_ns`` 0.167 and
``port_skew_ns`` 0.071. The SRAM gates' enables keep at least 2.562 ns of
setup (func, ss, at 10 ns) and 0.341 ns of hold (ff), the FIFO gates' 2.273
and 0.880 ns.

Budget
~~~~~~

The budget at ss follows the latest path, which runs along the trunk to the
drain column. The first column is computed from the Liberty tables with the
platform's wire capacitance (``scripts/clock_budget.py``). The second is the
routed layout of signoff-7 with the sign-off extraction, late arrival at the
cell's output.

=======================  ==============  ==============  ===================
level                    plan (ns)       signoff-7 (ns)  cell in signoff-7
=======================  ==============  ==============  ===================
port and root            0.70            0.48            ``clkbuf_16``
trunk 1                  0.96            0.79            ``clkinv_16``
trunk 2                  1.18            1.18            ``clkinv_16``
trunk 3                  1.46            1.47            ``clkinv_16``
drain branch driver      1.70            1.86            ``clkinv_16``
drain registers          2.12            2.12            leaf buffers
=======================  ==============  ==============  ===================

The plan aimed at a mean register insertion of 2.1 ns at ss, allowing
2.2 ns, against 3.32 ns for the stock tree of release 1.0 on the same
extraction. Signoff-7 reads 2.14 ns at ss, 1.22 ns at tt and 0.83 ns at ff,
with 0.22 ns of register spread at ss, release 1.2 (signoff-10) reads
2.16, 1.24 and 0.85 ns with 0.17 ns, and release 1.3 (signoff-12) 2.17,
1.24 and 0.85 ns with 0.17 ns. The bounds that the tree holds:

- Each SRAM clock pin within 0.15 ns of its bank port registers and of the
  read issue registers, at every corner and mode. ``clk0`` must not arrive
  more than 150 ps after its request registers, to keep hold at ff against
  the SRAM's -56 ps hold and 50 ps uncertainty. ``clk1`` paths have several
  ns of margin, so skew costs them only margin.
- The mean register insertion of ``acq_clk`` at ss on the final layout at
  most 2.2 ns, which ``make clock-report`` checks (a layout may list its
  mean as open, with the figure, in the Makefile's ``CLOCK_MEAN_OPEN``
  entries, and the check fails once an open mean meets the bar).
- The port registers (the registers on the paths of the sample inputs,
  ``drain_ready`` and the drain outputs) within 0.084 ns of the mean
  arrival at every corner: sign-off's ``port_skew_ns``, held to that bar by
  a goal of the project (``signoff/acq_decimator.design.toml``).
- Clock buffers and inverters with matched edges, which keep the duty cycle
  for the half-cycle read.

``pclk`` enters on the south edge and has a separate tree for the 168 APB
registers, not balanced against ``acq_clk``. ``scan_en`` reaches every scan
flop and clock gate through its own buffer tree. Scan shift uses the same
tree, with the gates held open by ``scan_en``.

Scan and clock gating
---------------------

- Four chains. Chains 0 to 2 hold the ``acq_clk`` scan flops, 1,876 each in
  route-5, and chain 3 the 118 ``pclk`` scan flops. No chain changes clock,
  so no lockup latch is needed. A full load takes 1,876 shift cycles (75 us
  at 25 MHz).
- Synchronizer and reset synchronizer stages stay out of the chains.
- Clock gates are ``sky130_fd_sc_hd__sdlclkp`` with ``scan_en`` on their test
  enable, so gated registers shift and, since release 3.0, the SRAM clocks
  run in shift.
- The SRAMs are outside the chains and are observed through the
  ``bank_port`` registers.
- Flops are swapped to scan flops after the floorplan and stitched by
  location after global placement. The scan ports stand in the RTL with
  ``scan_out`` tied low and are placed on the south edge.

SRAM clock gating
-----------------

From release 3.0 each SRAM port has its own clock gate. The reason is the
power report of release 2.0: the eight SRAMs drew 63.160 mW of the block's
92.611 mW at 75 MHz and 70.854 mW of 109.885 mW at 100 MHz, and 23.0 mW and
30.7 mW of that is the SRAM view's internal energy of 9.59 pJ on every edge of
``clk0`` and ``clk1``. The view charges that energy whatever the port's
select, and in release 2.0 all sixteen clock pins toggled in every cycle.

Release 2.0's power at tt on the workload, by group (signoff-18, ``make
signoff`` in a fresh clone of 8f5175a; signoff-17 recorded the same totals):

============================  ==========  ===========
group (mW)                    75 MHz      100 MHz
============================  ==========  ===========
``macro_power_mw``            63.160      70.854
``clock_power_mw``            6.808       9.017
``sequential_power_mw``       14.040      18.612
``combinational_power_mw``    8.603       11.402
``leakage_power_mw``          0.076       0.076
``power_mw`` (total)          92.611      109.885
============================  ==========  ===========

The macro figure holds the 5 mW per SRAM (40 mW) that the sign-off limits
add, the clock pins' energy and 0.14 mW (0.17 mW at 100 MHz) for the other
pins.

Port control logic
~~~~~~~~~~~~~~~~~~

The macro's SPICE netlist in the PDK gives each port its own control logic
(subcircuits ``control_logic_rw`` for port 0 and ``control_logic_r`` for port
1). Both register ``csb`` (and ``web``) at the rising edge of the buffered
clock and derive every enable from the registered select ``cs`` and the low
phase of the clock:

- ``wl_en`` is ``clk_bar`` and ``cs``, buffered to the word line drivers,
- ``w_en`` is ``we``, the delayed replica bit line and ``clk_bar`` and ``cs``,
- ``s_en`` is the delayed replica bit line, ``clk_bar``, ``cs`` and not ``we``,
- ``p_en_bar`` comes from the clock's high phase and the replica bit line.

A clock that stops low after a selected edge therefore leaves the port's
word line, and its write drivers or sense amplifier, on until the next rising
edge. Only a rising edge with ``csb`` high clears ``cs``. A gate that passed
only the selected edges would leave the last access of each port open for as
long as the port stays idle (design review CG-1).

``make check-sram-control`` shows it at transistor level. It reads both
subcircuits and all they instantiate from the PDK's netlist at run time,
simulates each at tt with a 40 fF load on ``wl_en`` at the 75 MHz period,
and stops the clock low for four periods after a selected edge before one
deselected closing edge:

============================================  ===================  ====================
``wl_en``                                     ``control_logic_r``  ``control_logic_rw``
============================================  ===================  ====================
held low after the selected edge, lowest      1.800 V              1.800 V
after the closing edge, highest               0.17 uV              0.17 uV
on after the clock falls                      0.74 ns              0.74 ns
off after the closing edge rises              0.68 ns              0.68 ns
============================================  ===================  ====================

The check fails on a run whose closing edge is selected and on one whose
clock keeps running with the port selected.

Gating rule
~~~~~~~~~~~

Each of the sixteen gates is a ``clock_gate`` (``sky130_fd_sc_hd__sdlclkp``)
in the ``sram_256x32`` wrapper, and drives exactly one macro clock pin. Its
enable, sampled by the gate's latch in the low phase before each edge, is the
OR of:

- the port's select at that edge (port 0: ``write_q``; port 1:
  ``read_enable``, the drain's read issue register of the group),
- the port's select at the edge before (port 0: ``write_closing``, a
  registered copy of ``write_q``; port 1: ``read_q``), which gives the
  closing edge that registers the deselect,
- the acquisition reset (``acq_reset_n`` low),
- the override tie (``u_sram_clock_tie``), low unless a metal-only release
  moves it to its high output.

The test enable of every gate is ``scan_en``.

- In reset every gate runs. The reset lasts at least 8 ``acq_clk`` cycles,
  and ``write_q`` and ``read_enable`` are reset, so each macro registers a
  deselect whatever its select flops held at power-up.
- In shift every SRAM clock runs, as every other gated clock does, so the
  macro pins have a clock to time in the shift mode. The shifted
  ``write_q`` and ``read_enable`` reach ``csb0`` and ``csb1``, so the macros
  see random selects during shift, as they did without gates.
- On the return to functional mode the gates follow the rule with whatever
  the chain left in ``write_q``, ``write_closing``, ``read_enable`` and
  ``read_q``. A port that the last shift edge selected stays open until its
  next passed edge, which the reset after a scan test gives. Scan observes
  no SRAM data, so this only costs power during capture cycles.
- The override tie is a kept ``sky130_fd_sc_hd__conb_1``, built like the
  revision ties. Moved to its high output, it turns every SRAM clock on in
  every cycle, as in release 2.0, without a change to the base layers.

No other clock is gated in release 3.0.

Select count and expectation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make sram-count`` runs the workload (``+test=workload +phase=0``, as
sign-off's power run) on the RTL of each grade with a probe bound to every
SRAM macro. At each rising edge of ``acq_clk`` it samples both selects, the
acquisition reset and ``scan_en``, and counts the edges that the rule passes.
The phases follow the capture ring: reset, idle (no ring armed), armed, and
stopped (the ring read-out). The counts below were taken on release 2.0's RTL
(d749b5b), and the rule's edges are committed per pin in
``tests/power/sram_edges.txt``.

=================  =====  ====  =====  =======  =====
phase (cycles)     reset  idle  armed  stopped  total
=================  =====  ====  =====  =======  =====
75 MHz             18     129   2,641  1,375    4,163
100 MHz            23     153   2,644  1,373    4,193
=================  =====  ====  =====  =======  =====

Selects and the rule's rising edges at 75 MHz (idle, armed, stopped; no
port is selected in reset):

=====  ================  =====  ================  =====
bank   port 0 selects    edges  port 1 selects    edges
=====  ================  =====  ================  =====
0, 1   7, 988, 176       2,285  8, 329, 684       1,889
2, 3   7, 988, 176       2,102  8, 329, 684       1,889
4, 5   7, 987, 174       2,272  6, 331, 684       1,888
6, 7   7, 986, 174       2,105  6, 331, 684       1,888
=====  ================  =====  ================  =====

At 100 MHz:

=====  ================  =====  ================  =====
bank   port 0 selects    edges  port 1 selects    edges
=====  ================  =====  ================  =====
0, 1   8, 990, 174       2,155  7, 331, 684       1,895
2, 3   8, 990, 174       2,247  7, 331, 684       1,895
4, 5   7, 987, 175       2,281  10, 328, 683      1,896
6, 7   7, 987, 175       2,110  10, 328, 683      1,896
=====  ================  =====  ================  =====

Two banks of a ring pair write together, so they share their counts. With the
ring armed the first ports are selected on 37% of the cycles and the second
ports on 12%. The closing edges raise that to 65 to 72% and 25%. In the
read-out the second ports are selected in half the cycles and pass 87% of
the edges. Over the run the sixteen pins receive 32,636 of 66,608 edges at
75 MHz and 32,750 of 67,088 at 100 MHz.

Every passed rising edge brings its falling edge, and the view charges
9.59 pJ for each. Over the run of 55,503.7 ns (41,928.7 ns at 100 MHz) this
gives:

==============================================  ==========  ===========
figure at tt on the workload (mW)               75 MHz      100 MHz
==============================================  ==========  ===========
SRAM clock pins, every edge (release 2.0)       23.016      30.687
SRAM clock pins, the rule's edges               11.277      14.980
expected saving                                 11.739      15.707
SRAM macro power, expected                      51.421      55.147
total power, expected                           80.872      94.178
target: SRAM macro power at most                51.921      55.647
target: total power at most                     81.872      95.178
==============================================  ==========  ===========

The expected SRAM figure is 40 mW, the rule's clock-pin energy and the other
pins as in release 2.0. The expected total is release 2.0's less the saving.
The sixteen gates add about 0.03 pJ per cycle each on their clock pins and
eight registers are added, together under 0.1 mW, which the target's 1.0 mW
allowance covers. Every pin's rising edges on the hand-off netlist must equal
the committed count.

Measured result
~~~~~~~~~~~~~~~

The hand-off netlist of release 3.0 runs the same workload in two states,
as sign-off's power run takes it, and every SRAM clock pin shows exactly the
committed count, 32,636 rising edges in all at 75 MHz and 32,750 at
100 MHz (``make check-sram-clocks`` in signoff-19). Sign-off's power of the
same layout (signoff-19, ``make signoff`` in a fresh clone of 8b13943):

==============================  =========  =========  =========  =========
figure at tt on the workload    75 MHz     target     100 MHz    target
==============================  =========  =========  =========  =========
SRAM macro power (mW)           51.412     51.921     55.134     55.647
total power (mW)                81.310     81.872     94.757     95.178
clock network (mW)              7.426                 9.836
==============================  =========  =========  =========  =========

The SRAM figures lie within 0.02 mW of the expectation. The total lies
0.44 and 0.58 mW above release 2.0's less the saving: the gates, the taps
that carry the clock to the gates on the macros' far edges and the stronger
leaf drivers of the slew limit add to the clock network (7.426 against
6.808 mW at 75 MHz), and the enable logic to the rest (run record "Power of
release 3.0").

Power grid
----------

Metal 4 carries straps running north-south and metal 5 straps running
east-west, both 1.6 um wide, with metal 1 follow-pin rails on every row.

- Metal 5 has a VDD and a VSS strap every 27.2 um, 13.6 um apart. Each runs
  the whole width of the die, and its two ends are the block's supply pins.
- Metal 4 has a VDD and a VSS strap every 27.14 um.
- Metal 5 runs over the macros and joins each macro's metal 4 supply pins (a
  stripe along each side edge, 5 um inside the macro).
- The keep-out's obstructions stop the metal 1 rails and the metal 4 straps
  at its edge, so only metal 5 crosses it.

The IR drop limit is 3% per rail at tt_025C_1v80, which is 54 mV on VDD and on
VSS. The block and the chip's grid divide it between them, because the drops
of the two levels add. Route-5 draws 92.6 mW on the workload run with 5 mW per
SRAM, about 51 mA per rail. Fed at both ends of its 60 metal 5 straps, each
strap carries about 0.86 mA over 2,477 um (44 ohm at 0.0285 ohm per square)
and drops at most I x R / 8 = 4.7 mV at its middle. Metal 4 and the rails add
under 1 mV at these pitches, so we expect about 5 mV (0.3%). Sign-off measured
0.29% (5.23 mV) on VDD and 0.28% (5.13 mV) on VSS in route-5, both at a macro,
which leaves 2.71% for the chip (Acquisition decimator: integration notes,
section Power). These figures are estimates, because the SRAM power rests on
its typical view.

Spare cells and metal revision
------------------------------

From release 1.3 the base layers (every cell and its place) are kept for
later releases that change metal only. Release 1.3 adds the ``REVISION``
register and a field of spare cells to the base, and nothing else changes in
function.

Revision field
~~~~~~~~~~~~~~

``REVISION`` (Acquisition decimator: interface, Register map) reads
0x0000_0300 in release 3.0, base revision 3 and metal revision 0 (0x0000_0100
in release 1.3, 0x0000_0101 in release 1.3.1 and 0x0000_0200 in release
2.0). A full-layer release steps
bits 15:8 in the RTL and a metal-only release bits 7:0 in metal.

- ``revision_ties`` in ``apb_regs`` holds one ``sky130_fd_sc_hd__conb_1``
  for each bit (``u_apb_regs.u_revision.g_bit[N].u_tie``). The bit takes the
  cell's HI or LO output, and the other output stays open.
- Synthesis keeps instantiated cells and does not look through them, so the
  read path keeps a gate for every bit and never folds the value.
- The floorplan's tie repair would put a new tie cell at every load and can
  share one between loads. The floorplan hook sets ``dont_touch`` on the 16
  cells and their nets before it, and stops unless it finds exactly one
  cell for each of bits 0 to 15.
- The spare hook places each cell beside the read gate that it drives, so
  that a metal change of that bit is a short wire.

``make check-revision`` checks the hand-off netlist: exactly 16 ``conb_1``
cells of the wrapper, one per bit, each reaching the ``prdata`` register of
its own bit and nothing else, and the value 0x0300. A gate-level simulation
of the same netlist then reads the register, and a copy with bit 0 moved to
the other output of its cell must read 0x0000_0301 and fail both checks
against the release value.

Spare plan
~~~~~~~~~~

All logic registers but a few stand in the band between the two macro
rows, which runs from the west core edge to the drain column at the east
edge, 2,466 x 596 um (1.47 mm2). The exceptions are the APB registers at
their pins on the south edge and, depending on placement, a few drain
registers above the band east of the macros. The outer ``dout1`` channels
reach the band only through the 58 um gaps between macros, so no cluster
goes there unless registers stand there. The 256 capture registers of the
SRAMs' ``dout1`` ports (``read_data`` of each bank port) are placed in the
band between the macro rows, 530 to 923 um of wire from their pins in
release 2.0, not in the outer channels that the block plan shows. The spare
report gives their reach apart (138.3 um at worst in signoff-17).

We state the reach as 150 um of Manhattan distance from a register to the
centre of its nearest cluster. With wires in x and y a cluster then covers a
diamond of 2 x 150^2 = 45,000 um2, so the band needs at least 33 clusters.
Diamonds tile the plane on a diagonal lattice, which the hook fits to the
band:

- the band's height is split into 2k pitches, k = ceil(596 / 300) = 2, so
  the pitch p is 149 um;
- even columns hold a cluster on both band edges and in the middle (three),
  odd columns one at each quarter (two);
- a register is at most (s + p) / 2 from a centre, where s is the column
  step. The hook keeps that 10 um inside the reach for legalization and the
  later stages, which gives 20 columns 129.8 um apart and 50 clusters.

The hook then adds clusters until every register of a group lies within
the group's radius of one. Each new cluster takes the most uncovered
registers that a circle of the radius around one register, or around the
midpoint of two, can hold, and stands at the centre of the smallest
Manhattan circle around them:

- the ``drain_ready`` control registers (queue count and pointers, credits)
  within 50 um, and scaler stage 4 (``part_sum``, ``part_carry``,
  ``product_value``) within 120 um, the two tightest paths at 10 ns. The
  head word's data registers only take its load enable and keep the
  lattice's reach;
- every other register within the reach, which adds clusters for the APB
  registers at the south edge and for the drain registers above the band.

In release 2.0's layout that gives two clusters at the ``drain_ready``
control registers, two at stage 4 (54 registers and one that stands apart)
and one outside the band at the APB registers, 55 clusters in all, as in
release 1.3 (two, one and two). In release 3.0's layout the same rule gives
60 clusters and 900 cells: the eight ``clk1`` gates stand on the macros'
outer edges, in the north and south channels, and as latches they count
among the registers, so four clusters serve them, and the drain registers
above the band take one more (six outside the lattice in all). Spares
beside those gates serve a metal-only change of the gating. Release 5.0's
placement of the same layout gives 58 clusters and 870 cells, and the
derivative's 41 clusters and 615 cells. Until release 2.0 each cluster stood at
the mean of the registers it took, which on 2.0's placement left
stragglers of the same groups and gave 56 clusters. On release 1.3's
placement both ways give the same clusters. Each holds 15 cells, x2 where
the kit has the size: two ``inv_2``, one each of ``nand2_2``, ``nor2_2``,
``and2_2``, ``or2_2``, ``xor2_2``, ``xnor2_2``, ``mux2_2``, ``a21oi_2``,
``o21ai_2`` and ``dfrtp_2``, two ``diode_2`` and one ``conb_1`` whose LO
output ties every input of the cluster. The count is 825 cells, 4.9% of the
16,732 synthesized cells. The block plan expected 400 to 600. Our lattice
holds 50 clusters rather than 40 to 45, because it aims 10 um inside the
reach, five clusters serve where the lattice does not reach, and the mix
has two inverters.
Spares count against the logic cells, taps and fill excluded.

Spares are no function of the block:

- inputs on the cluster's tie net and outputs open;
- gates and tie cells carry ``dont_touch``, so repair never resizes or
  removes them;
- the flip-flop carries no ``dont_touch``, because the tree builder stops on
  such a register. Its clock, data and reset pins are tied low, so no tree
  and no scan chain reaches it and its output is held at 0. A resized or
  removed flip-flop would fail the cluster mix of the spare report.

``make spare-report`` checks the final layout. It fails when a cluster's
mix differs, a spare pin reaches anything but its cluster's tie net, or a
distance exceeds its limit, and it writes the hand-off list of spares
(``views/acq_decimator_spares.txt``), which must equal the committed one.

Reach as a delay
~~~~~~~~~~~~~~~~

A gate put into a path adds a wire out from the path's driver to the
cluster, the spare gate and a wire back to the load. ``scripts/spare_reach.py``
computes this at ss from the kit's Liberty tables, with an x1 NAND2 as the
path's driver, met3 capacitance and met1 resistance per um of wire, the
slowest arc of each spare and the 5% late derate of sign-off. The delay is
the same in both grades, and only its share of the period differs:

=================  ========  ========  ========  ========  ========
spare (ns at ss)   0 um      50 um     100 um    150 um    200 um
=================  ========  ========  ========  ========  ========
``inv_2``          0.162     0.430     0.705     0.971     1.232
``nand2_2``        0.201     0.476     0.758     1.034     1.307
``nor2_2``         0.262     0.603     0.943     1.284     1.622
``and2_2``         0.456     0.743     1.015     1.279     1.539
``or2_2``          0.727     1.030     1.300     1.558     1.815
``xor2_2``         0.495     0.762     1.108     1.453     1.797
``xnor2_2``        0.419     0.761     1.113     1.464     1.815
``mux2_2``         0.768     1.050     1.295     1.526     1.741
``a21oi_2``        0.323     0.674     1.022     1.369     1.725
``o21ai_2``        0.318     0.666     1.011     1.357     1.700
worst, at 75 MHz   5.8%      7.9%      9.8%      11.7%     13.6%
worst, at 100 MHz  7.7%      10.5%     13.0%     15.6%     18.2%
=================  ========  ========  ========  ========  ========

So the reach of 150 um costs 0.97 ns (an inverter) to 1.56 ns (an OR2) at
ss in both grades, up to 11.7% of the 75 MHz period and 15.6% of the
100 MHz period. A weaker driver than an x1 NAND2, or a route that is not the
shortest, costs more, and the slower edge at the load adds up to about
0.2 ns at the next gate. The spare report costs a gate at the worst type,
0.768 ns plus 5.24 ps per um of distance, a straight line through the
table's worst row.

Paths out of reach at 100 MHz
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spare report lists the register inputs whose setup slack at ss at 10 ns
is less than one spare gate at their nearest cluster. In the release layout
these are:

=============================  ================  ====================  ================
registers                      inputs below      worst slack at ss     largest distance
=============================  ================  ====================  ================
``u_drain.drain_data``         91                0.924 ns              117.5 um
``u_drain.queue_count``        3                 0.824 ns              31.3 um
``u_drain.queue_write_ptr``    2                 0.855 ns              38.0 um
``u_drain.queue_read_ptr``     1                 0.860 ns              31.6 um
``u_drain.drain_valid``        1                 0.870 ns              22.4 um
``u_bin_packer.drop_count``    6                 0.955 ns              132.5 um
``u_bin_packer.drop_gray``     4                 1.320 ns              131.4 um
=============================  ================  ====================  ================

The 98 drain registers lie on the ``drain_ready`` paths. Their slack of 0.82
to 0.92 ns still takes an inverter or a NAND2 from the clusters within 50 um
(0.43 to 0.48 ns), but no OR2 or MUX2 (1.03 and 1.05 ns at 50 um). The drop
counter's ten joined the list with release 1.3.1, whose detect path through
two spares of cluster 10 leaves them 0.955 to 1.32 ns. Every other register
input at 10 ns has room for a spare of any type at its nearest cluster.

At 75 MHz every path has at least 3.9 ns of slack, which covers any spare
at twice the reach.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A metal-only release starts from release 2.0's database. It follows the
requirements' form: release 2.0's RTL and scripts stay in the tree, the RTL
and test changes are patches in ``eco/`` that make applies to a copy, and
the change has its own sign-off configuration with the same limits, a
``[frozen]`` table and its own targets. Its build compares the rebuilt start
with the committed digest before the change, and only wires change:

- a spare's input is cut from the tie net and joined to the new net, and
  its output is routed to the loads. The script takes ``dont_touch`` off
  exactly the instances and nets that it edits and sets it again after,
  because the database refuses such edits otherwise;
- a spare flip-flop's clock pin is joined to a leaf net of the ``acq_clk``
  tree nearby and its reset to the synchronized reset. That moves the
  tree's balance and must be timed again;
- an antenna violation is mended by a layer jump near the gate first, and
  otherwise by a spare ``diode_2`` of the nearest cluster. A new diode cell
  would change the base, so the script routes, checks antennas and never
  inserts cells;
- a change of ``REVISION`` moves one bit's net to the other output of its
  tie cell. The RTL steps ``METAL_REVISION`` with the change of function,
  so that equivalence compares the patched netlist with the new RTL, and
  the base is built from the frozen files, whose RTL is unchanged.

Release 1.3.1 built its base by rebuilding release 1.3 from that commit
with its own make, and its patch, route and mask comparison were scripts of
its own. They stay in release 1.3.1's commit, since release 2.0 runs no
patch, and a later change writes its scripts against 2.0's digest.

Base-layer digest
~~~~~~~~~~~~~~~~~

The base of a metal-only release must be exactly its release's. A rebuild
with another tool version or default would place cells differently, and a
frozen-placement check against that rebuild would still pass. So
``scripts/base_digest.py`` writes a digest of the final DEF (every
instance's name, master, origin and orientation, macros, taps and fill
included, by class and by 100 um band) with the versions of the synthesis
and layout tools and a hash of the flow scripts and of the kit's views
(LEF, Liberty and GDS of the cells and the SRAM), as
``views/acq_decimator_base.digest``. The digest also holds a hash of the
wires and vias of every layer (li1 to met5, a via under its cut layer,
supply straps included), so that a rebuild that places alike but routes one
net differently differs too. The committed digest is release 2.0's, written
by ``make base-digest`` from a build and equal on a second fresh build.
``make check-base`` builds the same digest from each build and fails on any
difference, and ``make signoff`` runs it. Release 1.3's digest stays in
release 1.3.1's commit.

Metal-only change of release 1.3.1
----------------------------------

Release 1.3.1 made ``DROP_COUNT`` saturate and read ``REVISION``
0x0000_0101 by a metal-only patch of release 1.3's routed database: three
spare cells joined and one tie output moved, with mcon, met1, via, met2,
via2 and met3 changed. Its patch, route, frozen table and mask comparison
are described in that release's commit (987c02b, signed off at ce61862) and
in the run records "Release 1.3.1: metal-only change" and "Release 1.3.1".
Release 2.0 has the saturating count in its RTL and builds every layer.

Compact derivative
------------------

Release 4.0 adds a second layout of release 3.0's design for a cost-reduced
chip, ``acq_decimator-compact``. The RTL, ``REVISION`` (0x0000_0300), the
testbench, the constraints and every port, edge, layer, keep-out and IR rule
are those of release 3.0. The derivative is signed off at 75 MHz only and is
closed at 13.333 ns. The release 3.0 layout and its two grades stay as they
are. Each layout has its own outline file (``flow/layouts/NAME.mk``), chosen
by ``make LAYOUT=NAME``, and its own build folder (``build/flow`` and
``build/flow-compact``). The scripts find macros, channels, branches and
regions by query.

Outline
~~~~~~~

The derivative's core is the smallest on a 3:2 die that the content fills
to at least 60% less the keep-out. The content is the frozen RTL's
synthesized netlist with its scan twins, the 160 SRAM pin pre-drivers, the
taps at release 3.0's density and the macros, spares excluded.
``scripts/derive_die.py --utilization 0.60 --at-least`` finds 520 rows:

====================  ======================================
term                  figure
====================  ======================================
synthesized cells     16,777, 206,463 um2
scan twins            5,876 flops, 36,783 um2 more
SRAM pin pre-drivers  160, 2,402 um2
taps (estimate)       19,226, 24,056 um2
macros                8 x 479.78 x 397.5 um = 1,525,700 um2
content               1,795,404 um2
core less keep-out    3,008,485 - 20,886 um2, 60.09% filled
die                   2,138.08 x 1,425.28 um = 3,047,370 um2
====================  ======================================

That gives ``DIE_AREA = 0 0 2138.08 1425.28`` and
``CORE_AREA = 5.52 5.44 2132.56 1419.84``, under the 3,080,000 um2 goal.
The plan's estimate of 2,149 x 1,433 um took release 3.0's placed content;
the synthesized content is smaller, so the die is 11 um narrower and 8 um
lower. The floorplan check measures the floorplan itself (18,971 taps) and
must read 60.0% to 61.5%.

Width
~~~~~

Four macros take 1,919.12 um of the 2,127.04 um core width, which leaves
207.92 um:

===================  ========  =====================================================================
band (west to east)  width     holds
===================  ========  =====================================================================
west offset          19.78 um  ``addr0[7:1]``, ``csb0``, ``web0`` of banks 0 and 4 and their drivers
three channels       40.0 um   the facing side-edge pins (8 or 18) and their drivers
east strip           68.08 um  both read buses, banks 3 and 7's nine side-edge pins and drivers
===================  ========  =====================================================================

The channels stay at the lower end of release 3.0's rule of 40 to 60 um,
and the west offset faces one macro side only. The east strip takes the
rest, 10 um less than the plan's 78 um because the die is narrower.

Height and keep-out band
~~~~~~~~~~~~~~~~~~~~~~~~

The keep-out spans x 1,988.08 to 2,138.08 um and y 1,275.28 to 1,425.28 um.
Bank 3 (x 1,584.70 to 2,064.48 um) reaches 76 um under its x span, so its
top must stand below the keep-out's bottom with a band for the north bus.
The north channel is set to 190 um, which puts the north row's top at
1,229.0 um (0.8 um above a multiple of 6.9 um) and leaves a band of
46.3 um. The south channel is set to 100 um.

=============  ========  =======
band           height    from y
=============  ========  =======
south channel  101.6 um  5.44
south row      397.5 um  107.0
spine          327.0 um  504.5
north row      397.5 um  831.5
north channel  190.8 um  1,229.0
=============  ========  =======

Read bus paths
~~~~~~~~~~~~~~

Each row's 128 ``dout1`` bits leave the macros' outer edges. The planned
path runs east along the outer channel and then along the east strip to
the drain at the spine's east end. The north bus passes through the band
below the keep-out into the strip. Track pitches are met1 0.34, met2 0.46,
met3 0.68 and met4 0.92 um. The global router keeps 55% of met1, 65% of
met2 and 90% of met3 and met4.

======================  =============  =================================  ===============  ============================  ====
path                    span           tracks                             router capacity  wires                         load
======================  =============  =================================  ===============  ============================  ====
north channel, east     190.8 um tall  561 met1 + 280 met3                309 + 252        128 bus, capture, clk1 feeds  23%
band below keep-out     46.3 um tall   136 met1 + 68 met3                 75 + 61 = 136    128 bus                       94%
east strip, north part  68.08 um wide  148 met2 + 62 met4 (12 to straps)  96 + 56 = 152    128 bus, 9 side pins          90%
east strip, south part  68.08 um wide  148 met2 + 62 met4                 152              128 bus, 9 side pins          90%
south channel, east     101.6 um tall  298 met1 + 149 met3                164 + 134        128 bus, capture, clk1 feeds  43%
channel 2 to 3          40.0 um wide   87 met2 + 35 met4                  57 + 32 = 89     8 side pins, spill            9%
======================  =============  =================================  ===============  ============================  ====

The band and the strip are the tight points. The router may move part of
a bus into the channels between macros, whose 89 tracks carry only 8 to 18
side-edge nets. Congestion is judged on the global route of the first
placement, before detailed routing.

In the built layout (flow-40c15) the placer put all 256 capture registers
in the spine beside their bank ports, as in release 3.0, so the read data
crosses to the spine from each macro's outer edge rather than running as
one bus along the outer channel. The trial route of the first placement
had 5 gcell edges one track over the router's capacity and none short of
tracks, and the flow's global route none short of tracks (run record
"Floorplan of the compact derivative").

Drain and spine
~~~~~~~~~~~~~~~

No column of logic stands east of the macros, so the drain sits at the east
end of the spine. ``drain_ready`` stands on the east edge at the spine's
middle (y 668.0 um) and the other drain pins within 140 um of it
(y 528.0 to 808.0 um, met3). The clock tree's last column, from the centre
of the channel between banks 2 and 3 to the core edge, is its drain
column, and the trunk ends there.

The spine is 2,127 x 327 um (695,500 um2), 55% of release 3.0's. Release
3.0 has 293,426 um2 of standard cells, and most of them stand in the spine,
so its density rises from about 0.22 to about 0.42. The placer's target
density stays 0.55 (``PLACE_DENSITY`` in the layout file). The outer
channels (594,000 um2 with the band) hold the APB block beside its pins and
whatever the placer puts there; a denser target and soft blockages over
them were tried and left the registers where they were or crowded a
channel (run record "Floorplan of the compact derivative").

Pins, grid and spares
~~~~~~~~~~~~~~~~~~~~~

===================================  =====  =====  ================================================
pins                                 edge   layer  region (die)
===================================  =====  =====  ================================================
samples, ``acq_clk``, ``acq_rst_n``  west   met3   y 524.5 to 811.5 um, the spine less 20 um
drain                                east   met3   ``drain_ready`` at y 668.0 um, others 528 to 808
APB, ``pclk``, ``presetn``, scan     south  met2   x 20 to 760 um
===================================  =====  =====  ================================================

The grid is release 3.0's: met4 straps at 27.14 um and met5 straps at
27.2 um, each met5 strap fed at both die edges. The spare lattice follows
release 1.3's plan on the spine: with a reach of 150 um and a spine of
327 um it has two levels 81.75 um apart and 12 columns, 30 clusters,
before the clusters for registers out of reach (the outer channels, the
``drain_ready`` loads within 50 um and scaler stage 4 within 120 um).

Clock tree of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree follows release 3.0's structure and balance: a trunk along the
spine with three inverting stages, one branch driver for each column and
one for the FIFO's gates, the SRAM gates hung afterwards, and the same
slew aim (0.30 ns on the placement estimate) and bars. The first tree
stage of the derivative (cts-40c2) left the branches 0.49 ns apart and
the SRAM clock pins up to 0.30 ns off their registers, for three reasons
that the spine's height brings:

- The APB block settles in the south channel beside its pins, and with it
  127 acquisition registers that it reads (the capture ring's trigger
  fields and the drop counters). The tree builder reached them from a
  spine branch net, which drove three buffers 550 um away at 0.37 ns of
  slew, so the balance could try no setting of that branch.
- The tree builder hangs its first level directly on a branch net whose
  driver stands among dense sinks (ten ``inv_16`` on the centre east
  branch net, 0.53 ns of slew).
- The first trunk net carried the centre branches, their SRAM feeds and
  any tap to the south channel, and its slew over 0.30 ns froze every
  branch on it.

So the derivative's layout file names a south branch
(``CLOCK_CHANNEL_BRANCHES``): registers below the south row, over the
macros' span, take a branch whose driver (a ``clkbuf_16``) stands in the
spine at the mouth of the channel nearest them and hangs on the second
trunk net, which is not inverted. A branch net over the aim at its
driver's largest size gets one ``clkbuf_16`` root that takes all its loads,
so the tree builder's nets below it can be split as usual (unless the
branch sets the balance target: Clock trees of release 5.1). The centre
branches hang on the second trunk net and the gates on the first
(``CLOCK_TAPS``), and the balance may also take the stronger delay cells
(``clkdlybuf4s*_2``, ``CLOCK_PAD_EXTRA``). Release 3.0's layout names no
channel branch or tap of its own.

Clock balance of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 4.0's balance corrected each branch by the offset between a trial
global route and the placement estimate. On the derivative that route
overstates the routed branches by 0.13 to 0.33 ns, by a different amount on
each (run record "Clock balance of the compact derivative, release 4.1"),
so the balance held the branches up to 0.22 ns apart on the routed layout.
Release 4.1 calibrates the offsets on the derivative's own routed builds.

- An offset is a branch's mean register arrival on the hand-off extraction
  less its mean on the placement estimate, both read on the final
  database in the balance's measure (late arrival at ss with both flow
  corners loaded and the constraints' derates), by ``make
  clock-calibration``. The same is read for each SRAM clock pin's offset
  from its bank port and read issue registers.
- The layout file takes the mean of two routed builds of the tree as
  built: for release 5.1, flow-51b12 and flow-51b14. The trial route is
  still run and logged, but its offsets are not used.
- The balance runs on the calibrated offsets from the start, so the SRAM
  gates are hung on branches at their final settings. A second-port gate
  aims midway between its bank port and the read issue registers.

===========  ==========  ==========  =====  ==========  ==========  ==============
branch       flow-51b12  flow-51b14  used   flow-51b15  flow-51b17  release build
===========  ==========  ==========  =====  ==========  ==========  ==============
south        0.158       0.063       0.111  0.089       0.178       0.082
gates        0.127       0.068       0.097  0.068       0.141       0.064
centre_west  0.152       0.074       0.113  0.079       0.171       0.075
west         0.031       0.000       0.015  -0.002      0.026       -0.002
centre_east  0.152       0.064       0.108  0.072       0.177       0.068
drain        0.177       0.040       0.108  0.060       0.197       0.061
===========  ==========  ==========  =====  ==========  ==========  ==============

Offsets are in ns. On the 5.1 tree the derivative's offsets fall into two
groups about 0.08 ns apart from one build to the next (flow-51b14 and
flow-51b15 low, flow-51b12 and flow-51b17 high), with the same branch
settings in flow-51b15 and flow-51b17 but for one delay buffer; the
offsets taken are the mean of one build of each group. The SRAM pins'
offsets lie within 0.11 ns of zero, and the two builds differ by up to
0.10 ns on a pin.

The tree stage's clock report (``make clock-report-cts``) prints the
calibrated figures: each register's latency scaled by its branch's offset
over its late arrival. A tree is routed only when every clock check passes
at the tree stage. With the gates branch 50 ps after the rest (Clock trees
of release 5.1), the release builds' calibrated spread at the tree stage
was 0.206 ns (derivative) and 0.212 ns (release 3.0), and the routed spread
0.203 and 0.208 ns.

Three settings of the derivative's layout file came from the tree-stage
figures and act on the balance's choices only:

- ``CLOCK_GATE_WITHIN_AIM``: a FIFO gate size for which no root size keeps
  the slew within the aim is left out of the gate balance. Release 4.0's
  tree chose five gates at ``sdlclkp_1`` over the aim, the slew repair after
  the balance took them to ``sdlclkp_2``, and four gate trees came out 0.10
  to 0.15 ns before the rest.
- ``CLOCK_BRANCH_PLAIN_SIZES``: a branch driver may take the plain inverter
  or buffer of 16, 12, 8 or 6, since the clock cells' sizes step by 0.11 to
  0.12 ns at a branch driver.
- ``TRIM_TAP_SIZES``, ``TRIM_GATE_SIZES``, ``CLOCK_TRIM_PAIRS`` and
  ``CLOCK_ISSUE_SECOND_PASS``: an SRAM pin's delay cell is chosen with its
  gate's and tap's size, two delay cells may stand in series, and the read
  issue registers' delay cell is chosen again after the pins' cells.

The release build's branches (flow-51b25; routed, clock report's measure,
ns) read south 2.213, gates 2.240, centre west 2.214, west 2.207, centre
east 2.208 and drain 2.247; the gates branch is at its fastest and sets
the target (Clock trees of release 5.1).

Hold margins of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The margins were measured as release 2.0's were, on two builds of the
derivative against sign-off's hold at ff of the same build (the slack
check, func and shift), ends below 0.25 ns at the stage, ends padded by a
later stage and the sample inputs left out. Each margin is the larger of
the two largest differences, rounded up to 5 ps. Release 4.1's tree moved
the branches' routed means by up to 0.14 ns, so the margins were measured again on
two builds of the 4.1 tree (flow-41c7 and flow-41c11, with their own
sign-off slack runs):

====================================  =====  ===============  ==========  ==========  ======  =========
stage (parasitics)                    ends   mean difference  flow-41c7   flow-41c11  margin  4.0
====================================  =====  ===============  ==========  ==========  ======  =========
tree stage (placement estimate)       4,028  +0.004 ns        +0.075      +0.084      0.085   0.085
after global routing (global routes)  3,761  +0.004 ns        +0.041      +0.042      0.045   0.055
ECO round (the flow's extraction)     3,734  +0.008 ns        +0.038      +0.033      0.040   0.040
====================================  =====  ===============  ==========  ==========  ======  =========

Shift reads the same or less. From the tree stage to sign-off, the sample
inputs below 0.25 ns at the tree stage lost at most 0.039 ns (flow-41c7)
and 0.045 ns (flow-41c11), so ``SAMPLE_HOLD_EXTRA`` is 0.045 ns for the
derivative (0.040 ns in release 4.0). The trigger inputs ``vector_trig[0]``
and ``vector_trig[1]`` stand in the south channel and lost up to 0.072 and
0.126 ns, but keep at least 0.168 ns of hold at ff, so they are left out.
Release 3.0's margins (0.100, 0.085 and 0.090 ns) stay in its own layout
file.

Clock trees of release 5.1
~~~~~~~~~~~~~~~~~~~~~~~~~~

Both layouts keep the structure above: a trunk along the spine, one branch
driver for each column (and, in the derivative, the south channel), one for
the FIFO's gates, the SRAM gates hung afterwards, the slew aim of 0.30 ns on
the placement estimate and the calibrated balance. What sets the balance
target, and how late it lies, follows these rules:

- **SRAM feeds.** Each feed is a size-4 cell (``clkinv_4``, or
  ``clkbuf_4`` on a trunk net that is not inverted), which the slew repair
  may size up. It drives only the buffers beside it, and puts 10 fF on its
  trunk net, where a ``clkinv_16`` put 38 fF.
- **SRAM gates keep off the register paths.** A gate hangs on the tree
  builder's nets of its branch (or, in release 3.0's layout, of any branch)
  or on an SRAM feed, never on a branch net itself, and on an inverted net
  through a clock inverter of size 4 or 8 only. Each trunk net is a
  candidate too, through a buffer (a size-4 inverter on an inverted trunk
  net) beside its load nearest the gate, for a gate on a macro's far edge
  that no branch net reaches in time.
- **The branch that sets the target loses its extra stages.** The latest
  branch at its fastest setting sheds the cells that its own tree adds
  above the tree builder's first level: a clock buffer root (and the copies
  that its splits made), or, on a trunk net that is not inverted, its
  buffer driver and the builder's root inverter, which give way to one clock
  inverter of the buffer's size. The branch net is then split by twins of
  its driver on the same trunk net (``clock_twin_BRANCH_N``), each taking
  the half of the loads farther from the driver, and the next latest branch
  is tried, until the latest has no such cells or hangs on the feed net. A
  branch on the feed net keeps its clock buffer root: the feed also carries
  the gates branch.
- **Twins.** A twin takes its branch driver's size and a delay buffer of
  its own beside it. After the balance, the driver and each twin take the
  delay buffer that brings the registers below it nearest the branch's
  mean.
- **The latest FIFO gate tree.** The gate tree that sets the gate target
  tries its first-level cells at each size of their kind, with the gate's
  and root's sizes, and keeps the earliest setting within the aim; the next
  latest tree is then tried, until the latest gains nothing.
- **Gates branch lead.** The gates branch at its fastest sets the target
  less 50 ps (``CLOCK_GATES_LEAD``), in both layouts, so the other branches
  are balanced 50 ps before the gated registers.
- **SRAM pins hung again.** A pin still more than ``CLOCK_REHANG_LIMIT``
  off its registers after the delay cells (0.12 ns in release 3.0's layout,
  0.10 ns in the derivative, whose routed pins came out up to 0.03 ns over
  the tree stage's calibrated offsets) hangs again on the net that its
  calibrated offsets put nearest, and is trimmed again.
- **Port registers.** A leaf net whose registers on the block's port paths
  (the sample inputs, ``drain_ready`` and the drain outputs) stand more than
  0.04 ns before the mean of all registers gives them a delay cell on a net
  of their own, the one that brings them nearest the mean.

Each layout's route offsets are the mean of two routed builds of this tree
(``make clock-calibration``; release 3.0's layout: flow-51a14 and
flow-51a15; the derivative: Clock balance of the derivative). Routed trees
of release 5.1 (ss, ``make clock-report`` and sign-off on the release
builds flow-51a25 and flow-51b25, which signoff-27 rebuilt equal):

==============================  =================================  =================================
figure                          release 3.0                        derivative
==============================  =================================  =================================
mean insertion, spread          2.191, 0.208 ns                    2.226, 0.203 ns
``clock_skew_ns``               0.209 ns                           0.203 ns
``port_skew_ns``                0.073 ns                           0.078 ns
largest tree-pin slew           0.368 ns                           0.352 ns
worst SRAM pin off its ports    0.128 tree stage, 0.089 routed     0.080 tree stage, 0.093 routed
==============================  =================================  =================================

The derivative's mean insertion stays over the 2.2 ns bar, and stands open
with its figure (``CLOCK_MEAN_OPEN.acq_decimator-compact`` in the
Makefile). Its gates branch sets the target at its fastest: the gates hang
on the first trunk net, and the latest FIFO gate tree (entry 5) keeps a
root, a first level and a leaf level below its gate across the FIFO.

The hold margins were not measured again on the 5.1 trees; both layouts
keep theirs (release 3.0's and the derivative's 4.1 margins).

Verification
------------

The testbench runs are listed in Acquisition decimator: testbench. The
workload run prints two figures, and both must be 100:

- ``FIGURE ring_rate_pct N``, the share of the capture window (the 512
  vectors up to the stop) found correct at read-out, in percent.
- ``FIGURE bin_rate_pct N``, equal to 100 x 4 x N / (t_N - t_0) rounded, where
  t_k is the cycle in which bin k is taken at the drain. N is even and at
  least 1,000, since the grants alternate between two- and six-cycle gaps.

The SRAM simulation model drives ``dout1`` 3 ns after the falling edge and X
from 1 ns after each rising edge, so ``bank_port`` captures only on a read.
Its warning for a read and a write of one address in one cycle is made fatal.
The instance leaves the model's ``VERBOSE`` parameter at its default, because
synthesis takes the macro from its Liberty view, so the model prints every
access in simulation. Beside the testbench we run:

- RTL assertions for the drain latency, the FIFO, the two ports of each
  bank, the arbiter's count copies and the bin index at the packer's
  admission decision,
- an extra testbench of the block for review findings
  (``tests/review/review_tb.sv``), which sign-off's coverage and mutant
  checks run beside the main one,
- unit tests of the scaler against exact rounding and of the reducer against
  a model (``make unit-tests``),
- a scan shift simulation through every chain on the stitched netlist, and a
  short four-state simulation in which no control output is unknown after
  reset,
- a floorplan check in CI on the placed design (utilization, keep-out, pin
  edges, macro orientations, chains, routing layers),
- the SRAM pin slew at ss from the sign-off timing,
- the revision field of the hand-off netlist, with a gate-level read of
  ``REVISION`` (``make check-revision``), the spare clusters of the final
  layout (``make spare-report``), the base-layer digest against the
  committed one (``make check-base``), the saturation run on the hand-off
  netlist (``make check-saturation``) and the ledger of every hold repair
  (``make hold-report``),
- the SRAM clock edges of the workload at every SRAM clock pin against the
  gating rule and the committed count, on the RTL (``make sram-count``) and
  on the hand-off netlist (``make check-sram-clocks``), and the macro's port
  control logic at transistor level from the PDK netlist (``make
  check-sram-control``),
- the slew at every clock tree pin against the constraints' clock-path limit
  and the clock gating checks, in both modes at ss, tt and ff, and the mean
  ``acq_clk`` insertion at ss against 2.2 ns, on the final layout (``make
  clock-report``).

Sign-off is the ``signoff`` command with ``signoff/acq_decimator.toml`` for
the 75 MHz grade and ``signoff/acq_decimator-100.toml`` for the 100 MHz
grade, each including its locked limits. CI runs the lock, design and bench
checks and the early check on the placed design for both grades. ``make
signoff`` rebuilds the block from a clean checkout and runs the whole command
on both grades. Each miss stands in ``tb/pending`` with its figure until
it is mended.

RTL freeze
----------

The RTL of release 3.0 is frozen at commit f56c01a ("RTL: a clock gate on
each SRAM port, override tie, base revision 3"), whose reason is release
2.0's power report (section SRAM clock gating). The RTL of release 2.0 was
frozen at commit d749b5b ("RTL: base revision 2, metal revision 0 for
release 2.0"), whose reason is the full-layer release itself. The RTL of release 1.3.1 was frozen at commit 1137735 ("RTL:
saturating drop count and metal revision 1"), whose reason is the review
finding that the count wraps (design review DC-1). The RTL of release 1.3 was frozen at commit
6108f4d ("RTL: REVISION register from one kit tie cell per bit"), whose
reason is the new register. Release
1.2 was frozen at a4b5eaf ("RTL: the reset synchronizers' scan bypass is a
kit mux of its own"). Release 1.1 was frozen at da8fc0f,
and the freeze was lifted for the 100 MHz grade's changes, each justified by
the placed timing at 10 ns, a review finding or a sign-off report (run record
"The 100 MHz grade"). Every later change to rtl/ names its reason in its commit message:
a sign-off report, a review finding or a failing test. Coverage (lines and
branches, 90% each) is part of the landing check.
