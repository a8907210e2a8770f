Acquisition decimator: design review
====================================

Each row is a case that broke the block plan, with its resolution as the
specification and Acquisition decimator: interface now state it. DR rows come
from the first review of the plan and SR rows from the second. SP rows were
found while the specification was written. The last column names the
testbench run or the flow report that covers the case.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-1
     - A read accepted in cycle 0 passed a per-bank ``addr1`` register at edge 2, the macro's input registers at edge 3 and the capture at edge 4, so ``drain_data`` came in cycle 6 against at most 5. The credit loop grew to seven cycles and six buffer words gave 6/7 of a word per cycle.
     - serious
     - The read request register drives ``addr1`` and ``csb1`` of its row directly, so the macro's input registers are stage 2. The loop is six cycles and the buffer six words.
     - RTL assertion, ready run, workload run (read-out at one word per cycle), to be run
   * - DR-2
     - After a wrap, a trigger at vector 990 with P = 10 ends on index 488. Ring word 244 then holds the newest vector (488) in its low half and the oldest (489) in its high half. About half of all captures stop on an even index.
     - serious
     - The ring stops only after an odd index, P is extended by one vector where needed, and ``TRIGGER`` gives t, the slot and the stop index.
     - capture run with P = N and N+1, before and after a wrap, to be run
   * - DR-3
     - With ``drain_ready`` low until staging (256 slots) and the FIFO are full, a read of the oldest slot s is accepted. If s counted as free from acceptance, the FIFO head could be written to s at the edge of the read (undefined) or one edge before it (old bin lost, new bin delivered twice).
     - serious
     - A slot is freed only once its read data is captured at ``dout1``. ``bank_port`` asserts that its two ports never address one word in one cycle.
     - overflow run, released at each of the four ring phases, with the SRAM model's warning made fatal, to be run
   * - DR-4
     - With L = 4096 active, a COMMIT to L = 4 waits up to 4096 cycles. An APB reset at cycle 1000 cleared the shadow and the inhibit, and the acquisition side then loaded reset values, or a half-rewritten shadow after a later write.
     - serious
     - ``presetn`` clears neither the shadow nor the request while a command is on its way, and COMMIT_BUSY is rebuilt from the kept request and the synchronized acknowledge.
     - reset run, ``presetn`` in every cycle from the COMMIT to the load, to be run
   * - DR-5
     - At L = 4 with staging and the FIFO full, a COMMIT to L = 5 needed a marker ahead of the first L = 5 bin. The full FIFO dropped it with the bins, and the controller placed later bins on the old timebase.
     - serious
     - Bins carry a sequence index. A marker is never dropped but waits in the packer, and the first word after any drop is a marker for the bin that follows.
     - overflow run, this case then ``drain_ready`` high, marker and ``DROP_COUNT`` against the model, to be run
   * - DR-6
     - A 512-vector ring over a 10,000-cycle run gives 5.12% of the vectors found. At L = 4 the grants alternate two- and six-cycle gaps, so a span of an odd number of bins reads 99.95 or 100.05.
     - minor
     - ``ring_rate_pct`` counts the capture window only, and ``bin_rate_pct`` is taken over an even number of bins, at least 1,000.
     - workload run at two start phases, to be run
   * - DR-7
     - Word W0 is shown and ``drain_valid`` and ``drain_ready`` are high in cycle t, so W0 is taken at edge t+1. A registered ready moves the head only at edge t+2, and W0 is shown and taken again.
     - minor
     - ``drain_ready`` acts on the head load enable in its own cycle, with its own buffer tree inside 6.2 ns. It is the one input not registered first.
     - ready run, held high, toggling and random, with a scoreboard for duplicated and missing words, to be run
   * - DR-8
     - A die of 2,400 x 1,600 um at 45% of the core less the keep-out leaves 192,000 um2 beside 1.53 mm2 of macros. About 35,000 cells with scan flops and taps need 250,000 to 370,000 um2.
     - minor
     - The die is derived from the synthesized count with scan flops and taps. The first estimate is 2,550 x 1,700 um.
     - utilization in the floorplan check at the first placement, to be run
   * - DR-9
     - The SRAM limits ``addr0``, ``addr1`` and ``wmask0`` to 40 ps. At ss a ``dfxtp_4`` gives 72 ps into the bare pin and a ``buf_16`` 46 ps. Several address pins lie on the side edges, 128 to 171 um from the spine, and ``addr1`` is spread over three edges, which the plan had put on the spine edge.
     - minor
     - Each pin's edge is named. Each limited pin has its own x16 inverter in the wrapper, placed by script. Only pins measured to miss at ss go under ``[[timing.macro_pin]]``.
     - max-slew report at ss after placement, SRAM pins, to be run
   * - SR-1
     - After an overflow with a slow controller (one word every 8 cycles), drop markers could take every free FIFO entry, so no bin got through.
     - serious
     - A marker enters only with two free entries, the second reserved for its bin. Later drops merge into the waiting marker.
     - overflow run with a slow controller, to be run
   * - SR-2
     - A rate change that took effect in a dropped bin left the time of the later bins unknown, because the index alone cannot place a bin after a change of L.
     - serious
     - Every marker carries ``vstart`` (48 bits), the count of the first vector of the bin that follows it.
     - rate run with a rate change while full, to be run
   * - SR-3
     - A reset of one domain alone could create a false command in a toggle pulse synchronizer.
     - serious
     - Commands cross by a four-phase level handshake whose idle level is its reset level. After its own reset the receiver takes a request only once it has seen the line idle, and ``presetn`` does not clear the request or the shadow while a command is on its way.
     - reset run, each reset in every cycle of both handshakes, to be run
   * - SR-4
     - A trigger soon after arming returned samples of the previous capture as pre-trigger data.
     - serious
     - A trigger is taken only once n >= 512 - P vectors have been written since arming.
     - capture run with an early trigger, to be run
   * - SR-5
     - ARM during ring read-out had no defined outcome.
     - serious
     - ARM waits (ARM_WAIT) until the last read-out word has been read, and the unread capture stays intact.
     - capture run, ARM during read-out, to be run
   * - SR-6
     - With a seven-cycle credit loop, up to six words are ahead of a read accepted after a short stall, so it reaches the port six cycles after acceptance.
     - serious
     - Loop and buffer are fixed at six. A word taken in one cycle allows a new read in the next.
     - RTL assertion and ready run with ``drain_ready`` toggling, to be run
   * - SP-1
     - A request register driving the pin inverter directly gives it a 0.55 ns input edge (``dfxtp_1``) and 78 ps at the SRAM pin at ss. Even a ``dfxtp_4`` gives 44 ps, and with 35 um of wire to the pin a sharp edge still gives 41 ps.
     - serious
     - Each inverter lies within 20 um of wire of its pin and is driven by an x8 or stronger buffer within 50 um. Its input net is held to 0.15 ns at ss, which gives 37 to 39 ps.
     - max-slew report at ss after placement, SRAM pins, to be run
   * - SP-2
     - ``acq_rst_n`` falls just after a pclk edge while software writes ARM. With ACQ_RUN taken through a two-stage synchronizer it still reads 1 for up to three pclk edges, so the ARM is accepted into a domain in reset and later cleared without ``pslverr``. A pulse shorter than a pclk period may not be seen at all.
     - serious
     - ``acq_rst_n`` also drives a reset synchronizer clocked by ``pclk``, which clears ACQ_RUN, COMMIT_BUSY, ARM_BUSY and both request lines at once.
     - reset run, acquisition reset starting in each pclk phase around a COMMAND write, to be run
   * - SP-3
     - A read of ``ID`` has its setup phase in the cycle before ``presetn`` falls. The read data registered in the setup phase is cleared by the reset, and if ``pready`` rose in the first cycle after it the master would take 0 for 0x41435144.
     - minor
     - After its reset the APB side takes the first cycle with ``psel`` high as a setup phase, so the transfer completes one cycle later with fresh read data.
     - apb run, ``presetn`` across a setup and an access phase, to be run
   * - SP-4
     - ``DROP_COUNT`` steps from 0x00FF to 0x0100 as a pclk sample lands. With a synchronizer per binary bit the read can be 0x01FF or 0x0000.
     - minor
     - The count crosses in Gray code and is converted in the pclk domain. Increments are at least four ``acq_clk`` cycles apart, longer than two pclk periods.
     - overflow run reading ``DROP_COUNT`` every pclk cycle, non-decreasing and ending at the model's count, to be run
   * - SP-5
     - At the stop ARMED and TRIGGERED fall and STOPPED rises at one ``acq_clk`` edge. With a synchronizer per bit one pclk sample can read all three as 0, which looks like IDLE while ``TRIGGER`` still holds the previous capture.
     - minor
     - The ring state crosses as a 2-bit Gray code (IDLE 00, ARMED 01, TRIGGERED 11, STOPPED 10) with one step per cycle. A stop in the trigger vector shows TRIGGERED for one cycle.
     - capture run polling STATUS every pclk cycle, legal sequences only, to be run
   * - SP-6
     - An ARM waits in ARM_WAIT and the read-out ends. The ring passes IDLE for one cycle and ARM_WAIT falls with STOPPED, so a sample can show IDLE with ARM_WAIT and ARM_BUSY both 0, as if the ARM had been lost.
     - minor
     - ARM_WAIT falls one cycle after the ring state shows ARMED.
     - capture run, ARM during read-out with STATUS polled every pclk cycle, to be run
   * - SP-7
     - With banks 0 and 4 flush against the west core edge, their ``addr0[7:1]``, ``csb0`` and ``web0`` pins (side edge, met3) face the core boundary, and their inverters cannot be placed within 20 um.
     - minor
     - A 50 um west channel, like the channels between banks.
     - macro positions in the floorplan check and max-slew report at ss, to be run
