Acquisition decimator: interface
================================

This note gives everything that can be seen at the ports and registers of
``acq_decimator``. The testbench and the reference model are written from it.
Where two requests can meet on one resource, the outcome is given here, or the
order is stated to be free.

Ports
-----

All ports are synchronous to the clock named in the table. Vectors are little
endian: bit 0 is the least significant.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``acq_clk``
     - in
     - 1
     -
     - acquisition clock, 75 MHz (13.333 ns), or 100 MHz (10 ns) in the 100 MHz grade, duty cycle 45% to 55% (the SRAM reads on the falling edge)
   * - ``acq_rst_n``
     - in
     - 1
     - async
     - acquisition reset, active low
   * - ``adc_data``
     - in
     - 64
     - acq_clk
     - one vector: channel c, sample k is ``adc_data[16c+8k+7:16c+8k]``, k = 0 is the earlier sample
   * - ``adc_trig``
     - in
     - 2
     - acq_clk
     - ``adc_trig[k]`` marks sample slot k of the same vector as a trigger point
   * - ``drain_data``
     - out
     - 128
     - acq_clk
     - drain word
   * - ``drain_tag``
     - out
     - 2
     - acq_clk
     - 0 bin, 1 marker, 2 ring word (3 is never shown)
   * - ``drain_valid``
     - out
     - 1
     - acq_clk
     - a word is shown
   * - ``drain_ready``
     - in
     - 1
     - acq_clk
     - the controller takes the word shown in this cycle
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 40 MHz (25 ns), asynchronous to ``acq_clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``paddr``
     - in
     - 12
     - pclk
     - byte address; bits 1:0 are ignored
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1 each
     - pclk
     - APB controls
   * - ``pwdata``
     - in
     - 32
     - pclk
     - APB write data
   * - ``prdata``
     - out
     - 32
     - pclk
     - APB read data, a register
   * - ``pready``, ``pslverr``
     - out
     - 1 each
     - pclk
     - APB completion and error, registers
   * - ``scan_en``
     - in
     - 1
     - async
     - scan shift enable; 0 in functional mode
   * - ``scan_mode``
     - in
     - 1
     - async
     - test mode: bypasses the reset synchronizers; 0 in functional mode
   * - ``scan_in``
     - in
     - 4
     - see scan
     - scan chain inputs
   * - ``scan_out``
     - out
     - 4
     - see scan
     - scan chain outputs; 0 in the RTL, driven by the chains after stitching

``pclk`` may stop between transfers. The acquisition side runs on, and a
capture whose STOPPED period ``pclk`` does not see leaves ``TRIGGER``
unchanged.

Vectors and their count
-----------------------

``adc_data`` and ``adc_trig`` are sampled at every rising edge of ``acq_clk``.
Each sample is a vector. Vectors are counted from the end of the acquisition
reset: the first rising edge of ``acq_clk`` at which ``acq_rst_n`` is high is
edge 1, and the vector sampled at edge 3 is vector 0. Vector n is sampled at
edge n + 3. The count is 48 bits wide and wraps. Vectors sampled at edges 1 and
2 are not used.

Decimated stream
----------------

The decimator divides the vector stream into bins of L consecutive vectors
(2L samples per channel). For each bin and channel c it computes, over the 2L
unsigned 8-bit samples of that channel:

- ``min`` and ``max``,
- ``sum``, the sum of the samples (at most 29 bits),
- ``mean`` = min(65535, floor((sum x R + 2^(S-1)) / 2^S)) for S >= 1, and
  min(65535, sum x R) for S = 0.

R and S are the reciprocal and shift that were active for that bin. With the
timebase table below, ``mean`` is 256 times the average sample, so a full-scale
average of 255 reads 65280.

Bins are counted from the end of the acquisition reset. The first bin is
index 0, and the index wraps at 2^32. Every bin gets an index, whether it is
delivered or dropped. ``vstart`` is the count of the first vector of a bin.
Within one setting, bin i+1 starts at ``vstart(i) + L``.

Bin word (tag 0)
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``32c+7 : 32c``
     - channel c ``min``
   * - ``32c+15 : 32c+8``
     - channel c ``max``
   * - ``32c+31 : 32c+16``
     - channel c ``mean``

Channel 0 is in the low 32 bits. A bin word carries no index: it is the bin
after the previous word of tag 0 or 1 in the stream (see markers).

Marker word (tag 1)
~~~~~~~~~~~~~~~~~~~

A marker describes the bin that follows it in the stream.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``31:0``
     - index of the following bin
   * - ``79:32``
     - ``vstart`` of the following bin
   * - ``100:80``
     - L of the following bin
   * - ``118:101``
     - R of the following bin
   * - ``123:119``
     - S of the following bin
   * - ``124``
     - ``RATE``: a setting was loaded since the previous marker (also set on the first marker after the decimator starts)
   * - ``125``
     - ``DROP``: one or more bins were dropped since the previous delivered bin
   * - ``127:126``
     - 0

A marker is sent ahead of the first delivered bin after a load of new
settings, and ahead of the first delivered bin after a drop. The controller
places every bin in time: a marker gives the index and first vector of the bin
after it, and each further bin word is the next index, L vectors later, until
the next marker. A bin word is never sent without the marker that these rules
require.

Timebases
~~~~~~~~~

Software sets L, R and S together. L is 4 or a 1-2-5 value from 5 to
1,000,000 (at most 2^20). R = round(2^S x 128 / L), with S chosen so that R
lies in [2^17, 2^18). Examples:

.. list-table::
   :header-rows: 1

   * - L
     - S
     - R
   * - 4
     - 12
     - 131072
   * - 5
     - 13
     - 209715
   * - 10
     - 14
     - 209715
   * - 20
     - 15
     - 209715
   * - 50
     - 16
     - 167772
   * - 100
     - 17
     - 167772
   * - 1000
     - 20
     - 134218
   * - 1000000
     - 30
     - 137439

The rounding of R changes R by at most 2^-18 of its value, so ``mean`` is
within 1 LSB of 128 x sum / L below saturation.

Ring capture
------------

The ring holds 512 vectors, ring index 0 to 511. It runs through these
states:

.. list-table::
   :header-rows: 1

   * - state
     - ring writes
     - left by
   * - IDLE
     - none
     - an ARM command
   * - ARMED
     - every vector, index 0, 1, 2, ... (mod 512)
     - the stop vector is written
   * - STOPPED
     - none; read-out in progress
     - the last read-out word has been read from the SRAM

ARM takes effect at a vector edge chosen by the synchronizer: the first vector
written after it is ring index 0, and it counts as n = 1 in the holdoff below.
ARM also takes the post-trigger count P from ``POST_COUNT``.

Trigger. While ARMED, a vector with ``adc_trig`` not 0 is a trigger
candidate; slot 0 wins over slot 1 in the same vector. A candidate is taken
only if n >= 512 - P, where n counts the vectors written since ARM, this one
included. With P >= 511 the first vector written can already trigger. Only the
first taken trigger counts; later ones are ignored until the next ARM. This
holdoff makes every vector of the capture window come from the current capture.

Stop. With the trigger at ring index t, the stop vector is the one P vectors
after it, at index (t + P) mod 512, or the vector after that if this index is
even. The ring therefore always stops on an odd index. The capture window is
the 512 vectors up to and including the stop vector. ``TRIGGER`` in the
register map then gives t, the trigger slot and the stop index.

Read-out. After the stop, the drain sends the window as 256 ring words, oldest
first. Ring word j (j = 0 to 255) holds the two vectors at ring indices
(stop + 1 + 2j) mod 512 and the next one, the older in bits 63:0. The ring
returns to IDLE once the last word has been read from the SRAM.

Drain
-----

``drain_valid``, ``drain_data`` and ``drain_tag`` come from registers. A word
is taken in every cycle in which ``drain_valid`` and ``drain_ready`` are both
high; the next word, if any, is shown in the next cycle. While
``drain_valid`` is high and ``drain_ready`` low, the word and tag hold.
``drain_valid`` never falls without the word being taken, except by a reset.

Order. Tag 0 and tag 1 words leave in the order described above. Ring words
leave in read-out order. Between the two streams, a staged bin or marker is
always read before a ring word, so ring words fill the cycles in which no bin
or marker is ready.

Rate and latency, with ``drain_ready`` high:

- the drain sustains one word per cycle,
- at L = 4 with the ring armed, every bin is delivered and none is dropped,
- a bin is shown at most 24 cycles after its last vector is sampled, when no
  other bin or marker (its own marker included) is waiting,
- the first ring word is shown at most 16 cycles after the stop vector is
  sampled, when no bin or marker is waiting.

Internally a read accepted by the drain reaches ``drain_data`` at most 5
cycles later while ``drain_ready`` is high, and a word taken in one cycle lets
a new read be accepted in the next. The RTL asserts the first.

Overflow
~~~~~~~~

Bins and markers wait in a holding FIFO of ``BIN_FIFO_DEPTH`` words and then
in 256 staging slots of SRAM. When a bin is complete and the FIFO cannot take
it, the bin is dropped whole, ``DROP_COUNT`` is incremented, and a marker
becomes pending with ``DROP`` set. ``DROP_COUNT`` saturates: once it reaches
0xFFFF it stays there, under any number of further drops, until an
acquisition reset clears it. Markers still carry ``DROP`` for every dropped
bin, so software that needs the exact count takes it from the markers.

- A pending marker is never dropped. It waits until the FIFO has two free
  entries and the next bin is complete, then enters the FIFO directly ahead of
  that bin. The second entry is reserved for that bin.
- A bin that completes while a marker is pending and fewer than two entries
  are free is dropped too, and merges into the pending marker.
- ``RATE`` is set in the marker ahead of the first delivered bin that starts
  after a load, whether or not it carries ``DROP``.
- The marker's index, ``vstart``, L, R and S are those of the bin that enters
  with it.

Nothing else stalls: the ring never waits for the bins.

Rate change
-----------

Software writes ``SHADOW_L`` and ``SHADOW_RS`` and then the COMMIT command. At
the next bin boundary after the commit reaches the acquisition side, the new
L, R, S and RUN are loaded together. The last bin at the old setting ends on
the vector before the first bin at the new setting, so no vector is lost or
counted twice. While the decimator is stopped (RUN = 0), the load happens at
the next vector edge, and the first bin starts with the vector after it.

From the COMMIT until the acquisition side has loaded the values and the
handshake has returned to idle (a few ``pclk`` cycles after the load),
``COMMIT_BUSY`` is 1 and writes to ``SHADOW_L`` and ``SHADOW_RS`` end with
``pslverr`` and leave the registers unchanged. A load with RUN = 0 stops the
decimator after the current bin: that bin is still completed, and delivered or
dropped under the overflow rules; a pending ``DROP`` marker then waits for the
first bin after the next start. No later bin is started until a commit with
RUN = 1.

Register map
------------

Addresses are byte offsets on ``paddr``. An access to an address not listed
ends with ``pslverr``, as does a write to a read-only register; neither has an
effect, and such a read returns 0.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4143_5144
     - block identifier
   * - 0x004
     - ``COMMAND``
     - WO
     - reads 0
     - bit 0 COMMIT, bit 1 ARM
   * - 0x008
     - ``STATUS``
     - RO
     - see below
     - bit 0 ACQ_RUN, 1 COMMIT_BUSY, 2 ARM_BUSY, 3 ARMED, 4 TRIGGERED, 5 STOPPED, 6 ARM_WAIT, 7 RUNNING
   * - 0x00C
     - ``TRIGGER``
     - RO
     - 0
     - 8:0 trigger ring index t, 9 trigger slot, 24:16 stop ring index
   * - 0x010
     - ``SHADOW_L``
     - RW
     - 4
     - 20:0 L, from 4 to 1,048,576
   * - 0x014
     - ``SHADOW_RS``
     - RW
     - 0x0C02_0000
     - 17:0 R, 28:24 S, 31 RUN (reset R = 131072, S = 12, RUN = 0)
   * - 0x018
     - ``POST_COUNT``
     - RW
     - 0
     - 15:0 P
   * - 0x01C
     - ``DROP_COUNT``
     - RO
     - 0
     - 15:0 bins dropped since the acquisition reset, held at 0xFFFF
   * - 0x020
     - ``REVISION``
     - RO
     - 0x0000_0400
     - 7:0 metal revision, 15:8 base revision

``pready`` is a register that rises in the first access-phase cycle, so a
transfer takes the two cycles of the APB protocol and has no wait state,
except right after an APB reset (see Resets).
Read data is taken in the setup phase, and a write takes effect at the end of
the access phase. Reserved bits read 0 and are ignored on
write.

``STATUS`` fields are taken across from the acquisition side. The ring state
crosses as a 2-bit Gray code (IDLE, ARMED, TRIGGERED, STOPPED in that cycle)
that moves one step per ``acq_clk`` cycle, so a read never shows a ring state
that did not exist. When a waiting ARM takes effect, ARMED rises before
ARM_WAIT falls. ``DROP_COUNT`` crosses in Gray code, so a read taken while
the count steps returns the old or the new value. At the step to 0xFFFF a read
returns 0xFFFE or 0xFFFF, and every later read returns 0xFFFF until an
acquisition reset.

``REVISION`` gives the revision of the layout. Bits 15:8 hold the base
revision, which every later full-layer release steps, and bits 7:0 the metal
revision, which a release that changes metal only steps. Bits 31:16 read 0.
Release 1.3, the first with the register, reads 0x0000_0100 (base 1, metal 0).
Release 1.3.1, a metal-only change of release 1.3 that makes ``DROP_COUNT``
saturate, reads 0x0000_0101 (base 1, metal 1), release 2.0 reads 0x0000_0200
(base 2, metal 0), release 3.0, which gates the SRAM clocks, reads
0x0000_0300 (base 3, metal 0), and release 5.0, which mends the ``TRIGGER``
copy and the first transfer after an APB reset, reads 0x0000_0400 (base 4,
metal 0). The value is wired, not stored,
so no reset touches it. It reads the same during an acquisition reset, after
each reset ends and in the first transfer after it. During an APB reset no
transfer completes, and one started in it completes after the release with the
same value. A write ends with ``pslverr`` and has no effect.

.. list-table::
   :header-rows: 1

   * - bit
     - name
     - meaning
   * - 0
     - ACQ_RUN
     - the acquisition side is out of reset and takes commands
   * - 1
     - COMMIT_BUSY
     - a commit is on its way or waits for its bin boundary
   * - 2
     - ARM_BUSY
     - an ARM is on its way to the acquisition side
   * - 3
     - ARMED
     - the ring is ARMED
   * - 4
     - TRIGGERED
     - the ring is ARMED and a trigger has been taken
   * - 5
     - STOPPED
     - the ring is STOPPED (read-out pending or in progress)
   * - 6
     - ARM_WAIT
     - an ARM arrived while STOPPED and waits for the read-out to end
   * - 7
     - RUNNING
     - the active setting has RUN = 1

Writes:

- ``SHADOW_L`` with a value outside 4 to 1,048,576 ends with ``pslverr`` and
  leaves it unchanged.
- ``SHADOW_L`` or ``SHADOW_RS`` while COMMIT_BUSY, and ``POST_COUNT`` while
  ARM_BUSY, end with ``pslverr`` and leave the register unchanged.
- ``COMMAND`` while ACQ_RUN is 0 ends with ``pslverr`` and does nothing.
  COMMIT while COMMIT_BUSY, or ARM while ARM_BUSY, ends with ``pslverr``, and
  then neither command bit of that write is taken. A write with both bits set
  otherwise starts both.

``TRIGGER`` is updated when STOPPED rises and holds until the next stop. It
shows only captures that have stopped, also after an APB reset (see Resets).

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - shadow write during COMMIT_BUSY
     - ``pslverr``, shadow unchanged
   * - COMMIT while a commit is pending
     - ``pslverr``, not taken
   * - ARM while ARMED
     - the capture restarts: index 0 and the holdoff start again, a taken trigger is forgotten
   * - ARM while STOPPED
     - held, ARM_WAIT = 1; it takes effect once the read-out has ended, so an unread capture is never overwritten
   * - ARM while ARM_WAIT
     - merged with the waiting ARM; its P replaces the waiting one
   * - read-out while ARMED
     - never: read-out runs only in STOPPED
   * - trigger in the arming vector
     - taken only if P >= 511 (holdoff)
   * - both trigger slots in one vector
     - slot 0 is taken
   * - staging full
     - the FIFO holds its words and fills
   * - FIFO full at a bin's end
     - the bin is dropped and counted, a marker with ``DROP`` becomes pending
   * - marker pending while full
     - it waits for two free entries, see Overflow
   * - a bin ready and a ring word ready in one cycle
     - the bin (or marker) is read first
   * - COMMAND while ACQ_RUN = 0
     - ``pslverr``, nothing taken
   * - any APB transfer while ``presetn`` is low
     - none is taken: ``pready`` stays 0 until the APB side is out of reset
   * - COMMIT and ARM in one write
     - both are taken, independently

Resets
------

Each domain has its own reset, asserted asynchronously and released through a
two-stage synchronizer. Minimum lengths are given below; a shorter pulse is
outside this specification.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - what it clears
     - what it leaves
   * - ``acq_rst_n`` alone
     - 8 ``acq_clk`` cycles and 4 ``pclk`` cycles (107 ns at 75 MHz, 100 ns at 100 MHz)
     - the ring (to IDLE), the decimator (stopped, bin index and vector count
       to 0), the FIFO, staging, drain (``drain_valid`` low), ``DROP_COUNT``,
       a commit or ARM on its way or pending (COMMIT_BUSY and ARM_BUSY fall)
     - the APB side and its registers, including the shadow and P
   * - ``presetn`` alone
     - 4 ``pclk`` cycles
     - the APB interface, the shadow when no commit is on its way, and P when
       no ARM is on its way. ``TRIGGER`` then reads 0 until the next stop (also
       when STOPPED ends inside the reset), or the stopped capture's fields
       if STOPPED is high at the release
     - the acquisition side, which runs on with its active setting; a commit
       or ARM already on its way completes, and its busy bit reads 1 again
       after the reset
   * - both (power-on)
     - 8 ``acq_clk`` cycles and 8 ``pclk`` cycles, with both clocks running
     - everything
     -

While ``acq_rst_n`` is low, ``drain_valid`` is 0, a ``DROP_COUNT`` read whose
setup phase falls inside the reset reads 0, and COMMAND writes end with
``pslverr``. ``acq_rst_n`` also resets a synchronizer in the ``pclk`` domain,
so ACQ_RUN, COMMIT_BUSY and ARM_BUSY fall as soon as the reset is asserted.
A COMMAND write whose setup phase came before the reset was asserted
completes without ``pslverr``, and the reset then drops the command.
ACQ_RUN rises within 3 ``acq_clk`` cycles plus 3 ``pclk`` cycles after
``acq_rst_n`` rises; a COMMAND write in the first ``pclk`` cycle after the
reset ends with ``pslverr``. While ``presetn`` is low, a started transfer
waits (``pready`` = 0). ``pready`` can rise first at the third rising edge of
``pclk`` after ``presetn`` rises, or the fourth when ``presetn`` rises within
the synchronizer's sampling window. A transfer whose setup phase ends at the
first or second of these edges therefore gets two or one wait state, one
started during the reset completes at the fourth edge, and from the third
edge on a transfer has none. Its read data is that of the end of the reset:
the kept or cleared shadow and P, and ``TRIGGER`` as given above.

The commands cross by a four-phase handshake whose idle level is its reset
level. After its own reset, the acquisition side takes a request only after it
has seen the request line idle, so neither reset alone can create a command.

Scan
----

``scan_en`` = 1 shifts the four chains; ``scan_mode`` = 1 bypasses the reset
synchronizers so that the reset inputs reach the flip-flops directly. Chains 0
to 2 are clocked by ``acq_clk`` and chain 3 by ``pclk``. Each chain runs from
``scan_in[i]`` to ``scan_out[i]``. In functional mode both enables are 0.
