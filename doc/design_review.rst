Acquisition decimator: design review
====================================

Each row is a case that broke the block plan, with its resolution as the
specification and Acquisition decimator: interface now state it. DR rows come
from the first review of the plan and SR rows from the second. SP rows were
found while the specification was written. CR rows come from the review of
the clock plan (Acquisition decimator: specification, Clock structure) before
the first run of the designed tree. SG rows come from the review of the
plan for the 100 MHz grade, and RV rows from the review of the changed
specification (10 ns budgets, scaler stages, arbiter count, ``drain_ready``)
before the RTL changed. SC rows come from the review of the plan for spare
cells and the metal revision. The specification's spare plan departs from
that plan (more clusters, clusters outside the band), so a reviewer who had
no part in it read the requirements and the changed sections, and SC-R rows
are its findings. DC-1 is the review finding behind release 1.3.1's RTL
change, and EC-1 to EC-4 come from the review of the plan for that
metal-only change. EC-5 was found in a read of release 1.3.1 after it was
built. Their covering checks (the patch, ``make check-masks``, the frozen
table) ran in release 1.3.1 and stay in its commit (ce61862), since release
2.0 runs no patch (FL-1). FL rows come from the review of the plan for the
full-layer release 2.0. CG rows come from a review of the plan for release
3.0's SRAM clock gating by a reviewer who had no part in it, and CG-4 from
one of its proposed fixes. CP rows come from a review of the plan for
release 4.0's compact derivative by a reviewer who had no part in it, and
RC rows from a review of the first plan for release 4.1 (clock and power
recovery of the derivative) by a reviewer who had no part in it, after
which the plan was rewritten around the calibration of the balance. The
last column names the testbench run or the
flow report that covers the case. The runs are those of the testbench
as committed, and every one passes on the RTL.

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
     - drain assertion in every run; ``drain`` run (latency at the ports) and ``ring`` run (read-out at one word per cycle)
   * - DR-2
     - After a wrap, a trigger at vector 990 with P = 10 ends on index 488. Ring word 244 then holds the newest vector (488) in its low half and the oldest (489) in its high half. About half of all captures stop on an even index.
     - serious
     - The ring stops only after an odd index, P is extended by one vector where needed, and ``TRIGGER`` gives t, the slot and the stop index.
     - ``ring`` run, P and P+1 before and after a wrap, vector by vector
   * - DR-3
     - With ``drain_ready`` low until staging (256 slots) and the FIFO are full, a read of the oldest slot s is accepted. If s counted as free from acceptance, the FIFO head could be written to s at the edge of the read (undefined) or one edge before it (old bin lost, new bin delivered twice).
     - serious
     - A slot is freed only once its read data is captured at ``dout1``. ``bank_port`` asserts that its two ports never address one word in one cycle.
     - ``overflow`` run, released at each of the four ring phases; ``bank_port`` assertion in every run
   * - DR-4
     - With L = 4096 active, a COMMIT to L = 4 waits up to 4096 cycles. An APB reset at cycle 1000 cleared the shadow and the inhibit, and the acquisition side then loaded reset values, or a half-rewritten shadow after a later write.
     - serious
     - ``presetn`` clears neither the shadow nor the request while a command is on its way, and COMMIT_BUSY is rebuilt from the kept request and the synchronized acknowledge.
     - ``resets`` run, ``presetn`` at 16 points between a COMMIT and its load
   * - DR-5
     - At L = 4 with staging and the FIFO full, a COMMIT to L = 5 needed a marker ahead of the first L = 5 bin. The full FIFO dropped it with the bins, and the controller placed later bins on the old timebase.
     - serious
     - Bins carry a sequence index. A marker is never dropped but waits in the packer, and the first word after any drop is a marker for the bin that follows.
     - ``overflow`` run, rate change while full, markers and ``DROP_COUNT`` against the scoreboard
   * - DR-6
     - A 512-vector ring over a 10,000-cycle run gives 5.12% of the vectors found. At L = 4 the grants alternate two- and six-cycle gaps, so a span of an odd number of bins reads 99.95 or 100.05.
     - minor
     - ``ring_rate_pct`` counts the capture window only, and ``bin_rate_pct`` is taken over an even number of bins, at least 1,000.
     - ``workload`` runs at two start phases: ``ring_rate_pct`` 100, ``bin_rate_pct`` 100 over 1,000 bins
   * - DR-7
     - Word W0 is shown and ``drain_valid`` and ``drain_ready`` are high in cycle t, so W0 is taken at edge t+1. A registered ready moves the head only at edge t+2, and W0 is shown and taken again.
     - minor
     - ``drain_ready`` acts on the head load enable in its own cycle, with its own buffer tree inside 6.2 ns. It is the one input not registered first.
     - ``drain`` run, ``drain_ready`` held high, toggling and random, duplicated and missing words flagged
   * - DR-8
     - A die of 2,400 x 1,600 um at 45% of the core less the keep-out leaves 192,000 um2 beside 1.53 mm2 of macros. About 35,000 cells with scan flops and taps need 250,000 to 370,000 um2.
     - minor
     - The die is derived from the synthesized count with scan flops and taps. The first estimate is 2,550 x 1,700 um.
     - floorplan check at placement (run record "Floorplan size")
   * - DR-9
     - The SRAM limits ``addr0``, ``addr1`` and ``wmask0`` to 40 ps. At ss a ``dfxtp_4`` gives 72 ps into the bare pin and a ``buf_16`` 46 ps. Several address pins lie on the side edges, 128 to 171 um from the spine, and ``addr1`` is spread over three edges, which the plan had put on the spine edge.
     - minor
     - Each pin's edge is named. Each limited pin has its own x16 inverter in the wrapper, placed by script. Only pins measured to miss at ss go under ``[[timing.macro_pin]]``.
     - slew at every limited pin at ss after placement and after routing (run record "SRAM pin slew"): 35.5 to 38.9 ps on route-6 with ``clkinv_16`` pin drivers, so no pin is listed and sign-off's electrical check holds all 160 to 40 ps
   * - SR-1
     - After an overflow with a slow controller (one word every 8 cycles), drop markers could take every free FIFO entry, so no bin got through.
     - serious
     - A marker enters only with two free entries, the second reserved for its bin. Later drops merge into the waiting marker.
     - ``overflow`` run with a controller that takes one word every 8 cycles
   * - SR-2
     - A rate change that took effect in a dropped bin left the time of the later bins unknown, because the index alone cannot place a bin after a change of L.
     - serious
     - Every marker carries ``vstart`` (48 bits), the count of the first vector of the bin that follows it.
     - ``overflow`` run, rate change while full, ``vstart`` checked
   * - SR-3
     - A reset of one domain alone could create a false command in a toggle pulse synchronizer.
     - serious
     - Commands cross by a four-phase level handshake whose idle level is its reset level. After its own reset the receiver takes a request only once it has seen the line idle, and ``presetn`` does not clear the request or the shadow while a command is on its way.
     - ``offsets`` runs, each reset at minimum length at offsets -5 to +19 cycles around a COMMIT and an ARM; ``random`` run
   * - SR-4
     - A trigger soon after arming returned samples of the previous capture as pre-trigger data.
     - serious
     - A trigger is taken only once n >= 512 - P vectors have been written since arming.
     - ``ring`` run, holdoff at P = 510, 511 and 512
   * - SR-5
     - ARM during ring read-out had no defined outcome.
     - serious
     - ARM waits (ARM_WAIT) until the last read-out word has been read, and the unread capture stays intact.
     - ``ring`` run, ARM during a stalled read-out and ARM while ARM_WAIT
   * - SR-6
     - With a seven-cycle credit loop, up to six words are ahead of a read accepted after a short stall, so it reaches the port six cycles after acceptance.
     - serious
     - Loop and buffer are fixed at six. A word taken in one cycle allows a new read in the next.
     - drain assertion in every run; ``drain`` run with ``drain_ready`` toggling
   * - SP-1
     - A request register driving the pin inverter directly gives it a 0.55 ns input edge (``dfxtp_1``) and 78 ps at the SRAM pin at ss. Even a ``dfxtp_4`` gives 44 ps, and with 35 um of wire to the pin a sharp edge still gives 41 ps.
     - serious
     - Each pin driver (``clkinv_16``) stands on the free site nearest its pin, within 15 um, and an ``inv_16`` and an ``inv_4`` beside it give its input a sharp edge.
     - slew at every limited pin at ss (run record "SRAM pin slew"): a ``buf_8`` pre-driver gave 43.0 to 46.5 ps after routing, because the SRAM view measures slew from 10% to 90%; an ``inv_4`` and ``inv_16`` before a ``clkinv_16`` give 35.5 to 38.9 ps on route-6
   * - SP-2
     - ``acq_rst_n`` falls just after a pclk edge while software writes ARM. With ACQ_RUN taken through a two-stage synchronizer it still reads 1 for up to three pclk edges, so the ARM is accepted into a domain in reset and later cleared without ``pslverr``. A pulse shorter than a pclk period may not be seen at all.
     - serious
     - ``acq_rst_n`` also drives a reset synchronizer clocked by ``pclk``, which clears ACQ_RUN, COMMIT_BUSY, ARM_BUSY and both request lines at once.
     - ``offsets`` runs around COMMAND writes
   * - SP-3
     - A read of ``ID`` has its setup phase in the cycle before ``presetn`` falls. The read data registered in the setup phase is cleared by the reset, and if ``pready`` rose in the first cycle after it the master would take 0 for 0x41435144.
     - minor
     - After its reset the APB side takes the first cycle with ``psel`` high as a setup phase, so the transfer completes one cycle later with fresh read data.
     - ``apb`` run, ``presetn`` across setup and access phases
   * - SP-4
     - ``DROP_COUNT`` steps from 0x00FF to 0x0100 as a pclk sample lands. With a synchronizer per binary bit the read can be 0x01FF or 0x0000.
     - minor
     - The count crosses in Gray code and is converted in the pclk domain. Increments are at least four ``acq_clk`` cycles apart, longer than two pclk periods.
     - ``overflow`` run, ``DROP_COUNT`` polled every ``pclk`` cycle
   * - SP-5
     - At the stop ARMED and TRIGGERED fall and STOPPED rises at one ``acq_clk`` edge. With a synchronizer per bit one pclk sample can read all three as 0, which looks like IDLE while ``TRIGGER`` still holds the previous capture.
     - minor
     - The ring state crosses as a 2-bit Gray code (IDLE 00, ARMED 01, TRIGGERED 11, STOPPED 10) with one step per cycle. A stop in the trigger vector shows TRIGGERED for one cycle.
     - ``ring`` run, STATUS polled every ``pclk`` cycle
   * - SP-6
     - An ARM waits in ARM_WAIT and the read-out ends. The ring passes IDLE for one cycle and ARM_WAIT falls with STOPPED, so a sample can show IDLE with ARM_WAIT and ARM_BUSY both 0, as if the ARM had been lost.
     - minor
     - ARM_WAIT falls one cycle after the ring state shows ARMED.
     - ``ring`` run, ARM during read-out with STATUS polled
   * - SP-7
     - With banks 0 and 4 flush against the west core edge, their ``addr0[7:1]``, ``csb0`` and ``web0`` pins (side edge, met3) face the core boundary, and their inverters cannot be placed within 20 um.
     - minor
     - A west channel like the channels between banks (about 60 um in the layout).
     - floorplan check at placement, macro positions
   * - CR-1
     - The budget loaded the ``sdlclkp_1`` gate with one 7.45 fF pin, but the next cell of the plan was a ``clkinv_16`` of 38.3 fF. Corrected, the gate takes 0.66 ns with a 645 ps output slew at ss, and the gated path reaches 2.62 ns.
     - high
     - The tree script sizes each FIFO clock gate to ``sdlclkp_4``, and the tree builder puts a buffer level below it. The gated nets come out 3 levels deep, 0.76 to 0.90 ns from gate to register at the tree stage.
     - ``make clock-report-cts``, column ``gated``; tree stage log per gated net
   * - CR-2
     - All 15 gates stood at x 1,057 to 1,082 um, the east end of nets that span x 413 to 1,193 um, with registers up to 900 um from their gate. The gated path reached 2.44 to 2.86 ns at ss.
     - high
     - The script moves each gate to the centre of the registers it gates (about x 880 um) before the tree is built.
     - ``make clock-report-cts`` and ``make clock-report``, column ``gated``
   * - CR-3
     - The trunk nets of the budget carried one pin, but the first trunk net fed the second stage, the centre-west driver and the gate driver, and the root fed the west driver too. The drain path reached 2.36 ns with 290 ps of slew on the first trunk net at ss.
     - medium
     - Each trunk net feeds its next stage and at most two branch drivers. The gates and the west column share a feed inverter beside the root, so their wires leave the root's net. The budget is now the measured arrival per level (Clock structure).
     - ``make clock-report-cts``; arrivals per level in the run record "Acquisition clock tree"
   * - CR-4
     - The plan aims at 180 ps of slew at ss, while the requirements ask for the tree to meet its limit at the slow corner.
     - medium
     - None. That rule applies to a clock-path slew limit in the constraints (``set_max_transition -clock_path``), and the constraints set none. Sign-off holds clock pins to 150 ps at typical, and signoff-7 reads 110.6 ps at most.
     - sign-off ``clocks``, ``clock_slew_ps``
   * - CR-5
     - Each ``clk1`` pin lies 400 to 1,100 um of routing from its branch driver around the macro. Bank 7's ``clk1`` came out 0.67 ns after the east registers in a three-segment model.
     - high
     - The macro pins join the branch that holds most of their bank's port registers, and the builder balances them with that branch's registers. On the routed layout every pin is within 0.15 ns of its bank port registers and of the read issue registers at every corner.
     - ``make clock-report`` (fails above 0.15 ns); faults ``slow_sram_clock`` and ``sram_clock_off_branch``
   * - CR-6
     - Banks 3 and 7 have all 42 request registers in the centre-east column and their 32 ``read_data`` registers in the drain column, and the 18 read issue registers sit in the centre-west column. Branch balance of 50 ps plus a 150 ps bound in each branch allowed 350 ps between a pin and the registers on the far side of its macro.
     - medium
     - The balance step charges every pin whose offset from its bank port registers or from the read issue registers exceeds 120 ps, and judges all branches together.
     - ``make clock-report`` at every corner and mode
   * - CR-7
     - No ``dout1`` capture register stands in the outer channels, as the placement rules of the specification said. Bank 0's ``read_data`` registers sit at y 993 to 1,034 um, about 700 um of wire from ``dout1``, against the SRAM's 27.56 fF.
     - medium
     - Not changed in this release. Repair drives each ``dout1`` net through a buffer next to the macro, and sign-off's capacitance check passes. The placement rule of the specification now describes the layout.
     - sign-off ``electrical``
   * - CR-8
     - The smallest delay buffer takes 0.28 ns at ss, so an offset between 50 and 230 ps could not be closed by whole buffers.
     - medium
     - The balance step chooses among 13 delay buffers, or none, and five driver sizes, and judges each choice on all branches together.
     - tree stage log, ``clock_balance`` lines
   * - CR-9
     - The ff to ss delay ratio is 0.62 for ``clkinv_16``, 0.43 to 0.53 for ``clkbuf`` and 0.36 for ``sdlclkp_1``, so a balance made at ss alone moves at ff.
     - medium
     - Every branch driver is an inverter and every gate a ``sdlclkp_4``, so the paths differ little in their cells. The balance is set at ss, and the report measures the other corners: in signoff-7 the register spread is 0.19 ns at tt and 0.16 ns at ff, every SRAM pin stays within 0.15 ns, and hold at ff keeps 0.085 ns.
     - ``make clock-report`` at tt and ff; sign-off hold at ff
   * - CR-10
     - met4 carries the supply straps every 27.14 um, so horizontal branch wires cannot run on met4.
     - low
     - The non-default rule covers met3 and met4, and the router takes met3 for horizontal runs.
     - sign-off ``drc`` and ``routing``
   * - CR-11
     - The plan's sink table did not match the sink list (5,634 registers against 5,650, centre-west 1,247 against 1,260).
     - low
     - The table in the specification is taken from the tree script's own log.
     - tree stage log, ``clock_tree`` lines
   * - SG-1
     - ``design.json`` gives ``acq_clk`` 13.333 ns, so the 100 MHz grade ran its bench and its power workload at 75 MHz, and a 10 ns SDC failed the power check. No run saw the 100:40 clock ratio. The scan budgets (2.666 ns) and the 13.3 ns bounds were written for 75 MHz.
     - serious
     - The 100 MHz grade has its own design file with ``acq_clk`` at 10 ns. The SDC derives the period, the crossing and reset bounds and the scan budgets from ``ACQ_PERIOD_NS``, which each grade's modes set.
     - early sign-off of both grades in CI; the bench runs (``+period_ns=10.0``) and the power workload of ``acq_decimator-100`` in the whole runs
   * - SG-2
     - At L = 4 the packer's metadata copy of bin k is valid from edge e+6 to e+9, and channel 2 leaves the scaler in cycle e+9. A sixth scaler stage would decide bin k-1 on bin k's copy and misplace the marker.
     - serious
     - The scaler keeps five stages. Stage 2 holds four compressor levels and stage 3 the last two with a 4-bit part add. Each channel carries its bin index down the pipeline, and the packer asserts at the decision that it equals the copy's index.
     - ``rates`` run at L = 4 with the assertion in every run; ``make unit-tests`` checks that channel c leaves 5 + c cycles after the snapshot
   * - SG-3
     - ``drain_ready`` has 2.14 ns to the D pins of its loads at 10 ns (10 - 6.7 - 0.4 - 0.3 - 0.46), against about 2.4 ns for its path. Placed at 10 ns, its slack moved between -0.591 and +0.204 ns over five placements, with the pin 250 to 700 um from its registers.
     - serious
     - The pin is placed at the top of the spine, where the head, queue and credit registers settle, and the other drain pins within 300 um of it. Next states formed for both values of ``drain_ready`` in the RTL gave nothing, because synthesis merges the logic again (place-p4), and were not kept.
     - sign-off setup of ``acq_decimator-100`` in func at ss, with the ``drain_ready`` path in the run record
   * - SG-4
     - At 10 ns the reset minimum of eight ``acq_clk`` cycles is 80 ns, less than four ``pclk`` cycles, and four acquisition cycles between ``DROP_COUNT`` changes give 40 ns against the 50 ns they were written to exceed.
     - minor
     - The reset minimum is the longer of 8 ``acq_clk`` and 4 ``pclk`` cycles (100 ns at 100 MHz). The Gray rule is stated once, as the skew between the bits' paths against the spacing of changes, with both grades' figures (RV-5).
     - ``resets`` and ``overflow`` runs in the 100 MHz grade's design file
   * - RV-1
     - The planned next-state expansion for ``drain_ready`` left out the head word and ``drain_tag``, 130 of about 143 loads, whose enable still passes an OR (up to 0.6 ns falling at ss). The path came to 1.9 to 2.2 ns against 2.14 ns.
     - medium
     - The expansion was dropped after placement showed no gain (SG-3). The head keeps its load enable, and the budget counts the OR and up to three gates (about 2.0 ns, 0.1 ns margin).
     - sign-off setup of ``acq_decimator-100``; ``drain`` run with ``drain_ready`` toggling every cycle; the four-state check on ``drain_tag``
   * - RV-2
     - With ``DROP_COUNT`` at 6 (Gray 101), an acquisition reset clears both set bits at once. They reach the ``pclk`` synchronizers up to the crossing bound apart, so a read could return 1 or 7, a count that never existed.
     - medium
     - ``DROP_COUNT`` reads 0 while the ``pclk`` copy of the acquisition reset is asserted, which the interface now states. The reset outlasts the synchronizers in both grades.
     - extra bench ``tests/review/review_tb.sv``, run ``drop_reset`` at both periods, seen failing on the release 1.1 RTL
   * - RV-3
     - With twelve 4-bit parts, stage 4 of the scaler carries through ten ``a21o`` gates and a 4-bit increment, 8.1 ns derated in the smallest form, longer than the stage 2 that the budget named. The six-level figure of 7.8 ns left out the operand fan-out and the derate.
     - medium
     - The budget gives stages 2 to 4, and the six-level figure reads 9.0 ns beside the 10.3 ns of the release 1.1 placement. The RTL is not changed, because the placed timing at 10 ns leaves 1.10 to 1.51 ns on stage 4.
     - placed timing per scaler stage in the run record; ``make unit-tests``, the scaler against exact rounding with random operands and products near 2^44 and 2^47
   * - RV-4
     - The carry rule allowed 19-bit increments, which do not fit 10 ns as a ripple of ``ha_1`` carries (12.4 ns derated). The reducer's upper 19 bits, the bin index halves and the drop count exceed 12 bits. The trial's failing reducer endpoint was not named.
     - low
     - The rule now says that increments wider than 12 bits rely on synthesis choosing a lookahead form, and names ``bin_sum[25]`` as the trial's endpoint (the ten-bit ripple, now a carry select).
     - placed timing at 10 ns into ``run_high_more``, ``bin_index`` and ``drop_gray``, in the run record
   * - RV-5
     - The ``DROP_COUNT`` rule (changes more than a ``pclk`` period plus the bound apart) and the ARM_WAIT rule stated different conditions for a Gray code, and the ring state, which steps every cycle, fails the first in both grades although it is correct.
     - low
     - The condition is stated once: consecutive changes further apart than the skew between the bits' paths, which the crossing bound limits.
     - sign-off ``crossings`` of both grades
   * - RV-6
     - Figures that did not recompute: the ``adc_data`` margin at 10 ns (3.1, not 3.2 ns), the half-cycle read at 10 ns (2.6, not 2.4 ns), the ``addr1`` margin (5.6, not 5.7 ns), the bin spacing of the faster grade and the interface's clock table.
     - low
     - Corrected in the specification and the interface.
     - sign-off port timing of ``acq_decimator-100``
   * - SC-1
     - 20 to 25 clusters cannot give every register a cluster within 150 um. The band between the macro rows is about 2,466 x 596 um, and a 150 um reach covers at most 45,000 um2 with wires in x and y, so at least 33 clusters are needed. Clusters in the outer ``dout1`` channels serve nothing within 400 um.
     - serious
     - The specification derives the lattice from the band and the reach (section Spare plan): 50 clusters on a diagonal lattice whose worst distance is 10 um inside the reach, clusters only where registers stand outside the band, none in the outer channels otherwise.
     - ``make spare-report`` on the final layout: largest distance from any logic register to its nearest cluster, limit 150 um
   * - SC-2
     - At ss an inserted gate costs a wire out and back as well as its own delay. A gate on ``queue_count``'s enable beside the worst path at 100 MHz (+0.756 ns in signoff-10) costs 0.62 to 0.95 ns at 150 um, so the path fails.
     - serious
     - x2 spares, the reach stated as a delay for each spare type and grade from the Liberty tables (``scripts/spare_reach.py``), clusters within 50 um of the ``drain_ready`` control registers and within 120 um of scaler stage 4, and the paths that no spare can reach at 100 MHz listed in the specification.
     - ``make spare-report``: distances of both groups against their limits, and its list of register inputs at 10 ns with less slack than one spare gate at their nearest cluster
   * - SC-3
     - ``[frozen]`` compares a metal-only release with the rebuild of release 1.3, not with the released base, so a changed tool or default would pass unseen.
     - serious
     - A digest of the base layers (every instance's name, master, origin and orientation, taps and fill included) with the versions of the tools, flow scripts and kit views is committed in ``views/``, and ``make signoff`` compares its build with it.
     - ``make check-base`` in ``make signoff`` of the release run in a fresh clone; seen to fail on a copy with one cell moved by one site
   * - SC-4
     - A 150 to 300 um metal-only connection can break the antenna rule, and ``repair_antennas`` would insert a diode cell, which changes the base.
     - medium
     - Two ``diode_2`` in every cluster. The metal-only script routes, checks antennas and never inserts cells (specification, Metal-only changes).
     - cluster mix in ``make spare-report``
   * - SC-5
     - The floorplan's tie repair replaces each unprotected tie cell at its load and can share one between loads, so the 16 revision cells would be gone after the floorplan.
     - medium
     - The floorplan hook sets ``dont_touch`` on the 16 cells and their nets before the repair and stops unless it finds one cell for each bit. The spare hook places each beside its read gate.
     - ``make check-revision``: 16 cells, one per bit, each reaching its own ``prdata`` register; seen to fail on a copy with the ties of bits 0 and 1 merged
   * - SC-R1
     - The reach delay covered a NAND2 spare only. At 150 um the other types cost more, up to 1.56 ns for an OR2 (15.6% of 10 ns), against the 1.02 ns stated.
     - serious
     - ``scripts/spare_reach.py`` gives every type of the mix, and the reach is stated as 0.97 to 1.56 ns at 150 um. The spare report costs a gate at the worst type.
     - the reach table in the specification; ``make spare-report`` timing list
   * - SC-R2
     - ``dont_touch`` on the spares and the revision tie nets refuses the disconnects and connects that a metal-only change makes (ODB-0370, ODB-0372, ODB-0373 on a copy of the placement).
     - serious
     - The metal-only script takes ``dont_touch`` off exactly the instances and nets that it edits and sets it again after the edit (specification, Metal-only changes).
     - the metal-only release's own script and checks; not run in this release
   * - SC-R3
     - One cluster at the centroid of all 143 ``drain_ready`` loads landed among the 128 head data registers. Only 51 loads were within 50 um of a cluster, the credit registers 131 to 137 um away, and 70 of the 107 stage 4 registers were over 50 um from one.
     - medium
     - The hook covers the ``drain_ready`` control registers (queue count and pointers, credits) within 50 um and scaler stage 4 within 120 um, adding clusters where the lattice does not reach. The head data registers only take the load enable and keep the lattice's reach.
     - ``make spare-report`` distances for both groups, with their limits
   * - SC-R4
     - Grouping the registers outside the band marked a whole group covered, also a member left beyond the reach of the group's centroid, and coverage was not checked after the last cluster.
     - medium
     - One covering procedure serves every group: a register counts as covered only within the radius of a centre, and the loop runs until none is left.
     - ``make spare-report``, largest distance of every logic register
   * - SC-R5
     - The unreachable paths, the revision check, the spare limits and the digest comparison were not yet in the specification or in ``make signoff``.
     - medium
     - The specification lists the paths. ``make signoff`` runs ``check-revision``, ``spare-report`` and ``check-base``. The metal-only build compares its rebuilt start with the digest before its change.
     - ``make signoff`` log of the release runs
   * - SC-R6
     - The kit part of the digest hashed LEF and Liberty but not the cell and SRAM GDS, which hold the base layers.
     - medium
     - The versions line hashes the cell and SRAM GDS too.
     - ``make check-base``
   * - SC-R7
     - The count's explanation did not add up (45 x 15 is already 675) and gave the share against synthesized cells only.
     - low
     - The specification gives the count from the lattice and the added clusters, and the share against both the synthesized and the placed logic cells.
     - ``make spare-report`` totals
   * - SC-R8
     - Reach is measured to a cluster's centre, while its cells spread up to 42 x 16 um, so the nearest cell of one type can lie a few um beyond the reach.
     - low
     - Not changed. The lattice aims 10 um inside the reach, and the specification says that the reach is measured to the centre.
     - ``make spare-report``
   * - SC-R9
     - A cluster for registers outside the band could fall into the keep-out or onto a macro, where legalization scatters its cells.
     - low
     - The hook stops with an error when a cluster centre lies on a macro or in a placement blockage.
     - spare hook log (FLW-0947, FLW-0948)
   * - SC-R10
     - The spare flip-flop is left without ``dont_touch``, although its clock pin is tied and no tree reaches it, so repair could resize or remove it.
     - low
     - Kept free, because the flow's notes record that the tree builder stops on a ``dont_touch`` register. A resized or removed flip-flop fails the cluster mix of the spare report.
     - ``make spare-report`` cluster mix
   * - SC-R11
     - A diode in the cluster protects only wire near the cluster, while the far end of a 150 um return wire needs protection near its gate.
     - low
     - The metal-only script first jumps layers near the gate, and uses a spare diode where that is not enough.
     - the metal-only release's antenna check; not run in this release
   * - SC-R12
     - A metal-only change of a ``REVISION`` bit also changes the function that equivalence and the revision check compare.
     - low
     - The metal-only release patches ``METAL_REVISION`` in a copy of the RTL under ``eco/`` and sets the revision check's expected value.
     - equivalence and ``make check-revision`` of the metal-only release; not run in this release
   * - DC-1
     - ``DROP_COUNT`` wraps. At L = 4 with the drain stalled one bin is dropped every four cycles, so the count wraps after 262,144 cycles (3.50 ms at 75 MHz, 2.62 ms at 100 MHz), and software that polls more slowly reads a small count after a heavy loss.
     - medium
     - The count and its Gray copy load only below 0xFFFF and hold there until an acquisition reset (release 1.3.1, a metal-only change). Markers still carry ``DROP`` for every dropped bin.
     - ``+test=overflow +then=saturation`` in both grades, on RTL and in sign-off's gate-level runs; ``make check-saturation`` on the hand-off netlist
   * - EC-1
     - Met4 and via3 were called held, but a changed net may carry met4 wire that a reroute on met1 to met3 drops, and the digest tied no wire to release 1.3, so a rebuild that routes one net differently passed both the digest and ``[frozen]``.
     - serious
     - The digest holds a hash of the wires and vias of every layer, equal on two fresh rebuilds. The patch cuts only the wire that served a departed pin (never on a held layer) and keeps the rest, so the enable keeps its met4 trunk. The layers of every changed net are printed before the edit.
     - ``make check-base`` (fails on a copy with one wire moved), ``[frozen]`` with via3, met4, via4 and met5 held, ``make check-masks``
   * - EC-2
     - Neighbouring lattice clusters are 258 to 280 um apart, beyond a NOR-type spare's slew reach at ss, and a met3 hop of that length to a small input breaks the antenna rule.
     - medium
     - The patch uses two spares of one cluster, so nothing hops between clusters. Load, slew and a worst-case antenna ratio of each changed net are printed before routing, a cluster whose trial slew exceeds 0.9 ns is passed over (cluster 13, 1.087 ns), and an antenna violation takes a spare diode before the kept route.
     - sign-off ``electrical`` and ``antenna``; the net table of the run record
   * - EC-3
     - Reusing an incrementer carry that includes the load enable as the lower bits' AND closes a loop through the new gate (at 0xFFFF with a drop, the gated enable equals its own inverse).
     - medium
     - A base net is reused only if its fan-in cone reaches the ``drop_count`` outputs and nothing else and it is their AND on every value. The reused net covers bits 0 to 14 and holds no enable.
     - sign-off ``structure`` (no loop) and ``equiv`` against the new RTL synthesized apart
   * - EC-4
     - ``REVISION`` bit 0's tie cell and its nets keep ``dont_touch``, which refuses the edit, so bit 0 would stay on the low output.
     - low
     - The patch takes ``dont_touch`` off the spares it uses, the tie cell and their nets for the edit and sets it again.
     - ``make check-revision``: 0x0000_0101 on the patched netlist, and the rebuilt release 1.3 netlist fails
   * - EC-5
     - li1 was named among the layers that sign-off's frozen check holds, but every new pin connection adds an mcon contact whose li1 pad that check counts as a change of li1 (8 contacts added or removed in release 1.3.1), so no metal-only connection to a new pin can pass it. The li1 item stayed open with its reason put on the command, which only compared what it was asked to; the requirement is the li1 mask.
     - medium
     - The frozen check holds via3, met4, via4 and met5, and every instance and the fill through ``base_layers``. ``make check-masks`` holds the merged li1 layer (with via3 to met5), fails the build on any difference in a held layer or on a layer missing from either GDS, and stays in ``make signoff``. The pending list is empty.
     - both grades of ``make signoff`` and ``signoff run --release`` (run signoff-16); ``make check-masks`` fails on a copy with one li1 rectangle added that touches no li1 shape, on one with a met4 rectangle added and on one without met2
   * - FL-1
     - On 2.0's checkout ``rtl/`` already saturates and reads base 2, so the 1.3.1 patch no longer applies, and ``make signoff`` would either skip a configured change or fail on it, or rebuild an older commit.
     - medium
     - The patch, its scripts and make targets, its ``[frozen]`` table, release 1.3's digest and the mask comparison with release 1.3 leave the head and stay in release 1.3.1's commit. ``make signoff`` builds 2.0 from its own checkout through the full-layer flow only. A later metal-only release writes its own scripts against 2.0's digest, with its changes as patches in ``eco/``.
     - ``make signoff`` of 2.0 in a fresh clone (run record "Release 2.0"); ``signoff lock`` in a fresh clone of release 1.3.1's sign-off commit ce61862
   * - FL-2
     - The stock flow repairs setup and hold after global routing, with the tree stage's hold margin, and stock repair pads ends that meet the margin narrowly (622 ``SCD`` pins at 0.123 to 0.204 ns in release 1.3). Any pin padded there breaks "no cell at an end that met the margin".
     - medium
     - The stock repair after global routing is skipped and done in the post hook, setup and hold in separate calls. Every stage repairs hold only at ends below its own margin, derived against sign-off, and a ledger counts the ends, cells and area of each repair.
     - ``make hold-report`` (fails on a ledger with one pin padded whose ends met the margin); the per-stage table of run record "Hold repair of release 2.0"
   * - FL-3
     - The ceiling of half of release 1.3's hold cells had no figure that could be checked, since only the ECO round's 677 were known.
     - low
     - Release 1.3 was rebuilt with a ledger around each repair call and counted per stage before the flow changed: 161, 26 and 677, 864 in all, written into the specification. ``make hold-report`` failed above 432 in release 2.0, and fails above 50 since release 3.0.
     - specification, Hold repair; run record "Hold repair of release 2.0"
   * - FL-4
     - The plan places the ``dout1`` capture registers in the north and south channels, where no cluster goes, but the spare reach named the band only.
     - low
     - The spare report checks that every ``acq_clk`` and ``pclk`` register is in its group, finds the 256 capture registers from the SRAMs' ``dout1`` pins, and gives where they stand and their reach. They stand in the spine below the north macro row, not in the channels.
     - ``make spare-report`` (fails on a copy with one capture register moved into the north channel)
   * - FL-5
     - The tree had bars for insertion and spread but none for the slew at its pins at ss. The constraints set no slew limit on clock paths, so only the 1.0 ns limit on every net binds the tree.
     - low
     - The clock report gives the largest slew at any pin of each clock's tree (buffers, inverters, gates, register and SRAM clock pins) at every mode and corner, on the routed layout with each corner's SPEF.
     - ``make clock-report`` (fails when a tree pin has no slew); run record "Release 2.0"
   * - CG-1
     - A gate that passes only the selected edges leaves each macro's last access open while its clock rests low, because the port's control logic drives the word line from the registered select and the clock's low phase. After the ring read-out port 0 is clocked only by staging writes, so a drain read of a slot meets port 0's still-open write of the same word, and the ``bank_port`` assertion sees only the registered requests. At power-up the closed gates keep whatever the select flops held.
     - high
     - Each gate also passes the edge after every selected edge (port 0: ``write_q`` or ``write_closing``; port 1: ``read_enable`` or ``read_q``), and every SRAM gate runs while the acquisition reset is asserted and in shift. The expected saving falls to 11.7 mW at 75 MHz and 15.7 mW at 100 MHz.
     - ``make check-sram-control`` (the PDK netlist's ``control_logic_r`` and ``control_logic_rw`` hold ``wl_en`` with the clock stopped low and release it at the closing edge; fails with the closing edge selected); ``make check-sram-clocks`` (fails on the RTL without the closing terms); the locked testbench on RTL and gates
   * - CG-2
     - The plan's power targets were set before the selects were counted, let a stuck first-port gate pass, and left out the ring read-out, which selects more second ports.
     - low
     - The selects of every bank and port in each phase of the workload (reset, idle, armed, stopped) were counted on release 2.0's RTL and committed with the expected edges per pin and the expected power before the RTL changed. The targets follow from that count: every pin's edges exact, the SRAM macro power at most the expectation plus 0.5 mW, the total at most release 2.0's less the saving plus 1.0 mW.
     - specification, SRAM clock gating (commit e94bc17 before f56c01a); ``make sram-count`` on the RTL and ``make check-sram-clocks`` on the hand-off netlist against ``tests/power/sram_edges.txt``; sign-off's power figures of both grades
   * - CG-3
     - With the SRAM clocks held off in shift, the sixteen SRAM pins have no arrival in shift, so neither the balance nor the clock-path slew can be read there, and the macros keep their last functional access through the whole shift.
     - low
     - Every SRAM gate takes ``scan_en`` on its test input, as the FIFO's gates do, so the SRAM clocks run in shift.
     - ``make clock-report`` in shift at ss, tt and ff (SRAM pins against their registers, tree slew, gating checks); sign-off's timing in shift
   * - CG-4
     - With the gating in the base layers, a fault in the rule that no view shows could only be mended by a full-layer release.
     - low
     - One kept tie cell (``u_sram_clock_tie.u_tie``, built like the revision ties) has its low output ORed into every SRAM gate's enable, so a metal-only change to its high output turns every SRAM clock on.
     - ``make check-sram-clocks``: on a copy with the tie moved to its high output every SRAM clock pin has a rising edge in every cycle, and the rule's count fails on all 16 pins
   * - CP-1
     - With 40 um channels and the 60 um west offset kept, the east strip is 38.5 um. Down the channel between the two east macros the north bus's 128 bits meet the facing side-edge nets and ``addr1[0]``, at least 138 nets on 129 tracks; through a band and the strip it is 137 nets on 124 tracks, and the south bus had no path.
     - high
     - West offset 19.78 um, three 40 um channels with the side-edge pins and drivers only, and an east strip of 68.08 um (148 met2 and 62 met4 tracks, 152 for the router) that both buses share at different heights. The specification gives both paths' track counts before the first placement.
     - specification, Compact derivative (commit before the first placement); global route of the first placement (pl-40c1: 5 gcell edges over the router's capacity, none short of tracks) and of the flow (``make global-route``)
   * - CP-2
     - Bank 3 reaches 76 um under the keep-out's x span, so with the plan's spine and outer channels split evenly its top stands 21 um inside the keep-out.
     - medium
     - North channel 190 um, bank 3's top at 1,229.0 um and a 46.3 um band below the keep-out for the north bus; south channel 100 um, spine 327 um.
     - ``make check-floorplan`` and ``make check-final`` (keep-out clear of cells and metal 1 to 4); sign-off's layout checks on ``acq_decimator-compact``
   * - CP-3
     - 60% utilization and the 3,080,000 um2 goal did not name the content they are taken on; release 3.0's placed cells would need about 3,094,000 um2.
     - low
     - Utilization is the project's measure on the frozen RTL's synthesized netlist with its scan twins, the SRAM pin drivers and the taps of the new core, spares excluded. ``scripts/derive_die.py --at-least`` gives 520 rows, 2,138.08 x 1,425.28 um (3,047,370 um2), and the floorplan check holds the derivative to 60.0% to 61.5%.
     - ``make LAYOUT=acq_decimator-compact check-floorplan`` (60.20% at the floorplan); sign-off's die_area_um2 goal
   * - CP-4
     - Release 3.0's area and power came from a layout closed at 10 ns, so the derivative could lose all of its closing gain and still meet them.
     - low
     - Standard-cell area at most 285,000 um2 and power at tt on the workload at most 80.5 mW for the derivative.
     - sign-off's cell_area_um2 and power_mw on the derivative's record run (README, targets)
   * - CP-5
     - The targets read setup at 13.333 ns in func and shift, while shift runs at 40 ns.
     - low
     - Setup at each mode's period at ss: 13.333 ns in func, 40 ns in shift.
     - sign-off's timing check of ``acq_decimator-compact`` in both modes
   * - RC-1
     - A cloned FIFO clock gate can drive only about 15 register clock pins (``sdfxtp_1``, about 1.78 fF each, against the 150 ps clock-pin slew at tt that sign-off holds; ``sdlclkp_4`` alone gives 0.167 ns at 30 sinks), so about 129 clones need a buffer level above them, which takes as long as today's gate, root and leaf.
     - high
     - Cloning dropped. The gate trees were brought together instead by leaving gate settings over the slew aim out of the gate balance (``CLOCK_GATE_WITHIN_AIM``), which removed the resize that had set four gate trees 0.10 to 0.15 ns early.
     - none needed for cloning, since nothing is built; the gate trees by ``make clock-report`` (register spread) on the derivative's record run
   * - RC-2
     - With the gates branch earlier, the drain branch sets the balance target, a gain of about 0.03 ns against the 0.129 ns that the mean bar needs.
     - medium
     - The mean bar stays listed as missed. The run record and the specification give each branch's fastest mean, the target and its routed mean: the gates branch at its fastest sets the target, and four more branches are at or within 0.03 ns of their fastest.
     - run record "Clock balance of the compact derivative, release 4.1" (branch table) and ``make clock-report`` (mean insertion) on the record run
   * - RC-3
     - The 0.15 to 0.44 ns "routed additions" of release 4.0's record are the trial route's per-branch offsets. Routing moved the registers by 0.03 to 0.08 ns (flow-40c15), and the balance's trial-route correction overstated each branch by 0.13 to 0.33 ns, unevenly (flow-41a), which held the routed branches 0.22 ns apart.
     - high
     - The derivative's branch and SRAM pin offsets are calibrated on its routed builds (``make clock-calibration``, the mean of flow-41a and flow-41c7), written into its layout file and the specification, and the trees are judged at the tree stage on the calibrated figures; release 3.0's file keeps the trial route.
     - register spread, ``clock_skew_ns`` and ``port_skew_ns`` on the derivative's record run; ``make check-base`` on the rebuilt release 3.0 layout after every flow change
   * - RC-4
     - At tt and 75 MHz each added gate draws about 3.1 uW at its clock pin, while the gated nets below the FIFO gates hardly switch, so 50 to 114 clones would add 0.15 to 0.36 mW and save almost nothing.
     - high
     - Cloning dropped; power stays listed as missed with its figure and cause.
     - sign-off's power_mw on the derivative's record run
   * - RC-5
     - Recovery on slack cannot give back 3,274 um2: synthesis at 13.333 ns returned 528 um2, the placer's buffers came back when removed (flow-40x1, +298 um2) and the repair after global routing keeps a 2.0 ns setup margin.
     - medium
     - Recovery dropped; area stays listed as missed with its figure and cause.
     - sign-off's cell_area_um2 on the derivative's record run
