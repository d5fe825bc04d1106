Blustery-DET interface
======================

Blustery-DET is seen from outside at two levels. The die (``blustery_det``)
takes sixteen sample streams and a position word, and answers with defect
records and haze packets on one stream and with registers on one register
port. Each collector partition is delivered and tested on its own as well,
with its own sample, flag, haze and configuration ports. The function behind
these ports is given in *Blustery-DET specification*, whose cycle numbering
this document uses.

The ports of a level are sampled and driven on the rising edge of its clock.
Registers use the access types of Table 1, and bits that a table does not
list read 0 and ignore writes.

.. table:: Table 1: Access types

   ======  =================================================
   Type    Meaning
   ======  =================================================
   RW      Read and write
   R       Read only, writes are ignored
   W       Write only, reads return 0
   RC      Read, and any write clears the whole register
   W1C     Read, and writing 1 to a bit clears that bit
   ======  =================================================

Ports
-----

The timing column gives the external delay against the mean clock arrival at
the registers, as maximum and minimum in ns. Ports marked async go only to a
two-flop synchronizer.

.. list-table:: Table 2: Die ports
   :header-rows: 1
   :widths: 14 6 7 8 14 51

   * - Port
     - Dir
     - Width
     - Side
     - Timing
     - Meaning
   * - ``clk``
     - in
     - 1
     - south
     - clock
     - Core clock, 1.0 ns
   * - ``rst_n``
     - in
     - 1
     - south
     - async
     - Core reset, active low
   * - ``clk_reg``
     - in
     - 1
     - east
     - clock
     - Register port clock, 10 ns, asynchronous to ``clk``
   * - ``rst_reg_n``
     - in
     - 1
     - east
     - async
     - Register port reset, active low
   * - ``smp_data``
     - in
     - 256
     - north
     - ``clk`` 0.45 / 0
     - Segment s in bits [16s+15:16s], collector c in bits [64c+63:64c]
   * - ``smp_valid``
     - in
     - 16
     - north
     - ``clk`` 0.45 / 0
     - Bit s qualifies segment s
   * - ``pos_word``
     - in
     - 32
     - west
     - ``clk`` 0.40 / 0
     - Angle in bits [31:16], radius in bits [15:0]
   * - ``pos_valid``
     - in
     - 1
     - west
     - ``clk`` 0.40 / 0
     - Qualifies ``pos_word``
   * - ``dma_data``
     - out
     - 64
     - east
     - ``clk`` 0.50 / 0
     - Stream beat
   * - ``dma_valid``
     - out
     - 1
     - east
     - ``clk`` 0.50 / 0
     - A beat is on ``dma_data``
   * - ``dma_last``
     - out
     - 1
     - east
     - ``clk`` 0.50 / 0
     - Last beat of a packet
   * - ``dma_ready``
     - in
     - 1
     - east
     - ``clk`` 0.50 / 0
     - The host takes the beat
   * - ``reg_req``
     - in
     - 1
     - east
     - ``clk_reg`` 5.0 / 0
     - Request, four-phase
   * - ``reg_we``
     - in
     - 1
     - east
     - ``clk_reg`` 5.0 / 0
     - 1 for a write
   * - ``reg_addr``
     - in
     - 16
     - east
     - ``clk_reg`` 5.0 / 0
     - Word address
   * - ``reg_wdata``
     - in
     - 32
     - east
     - ``clk_reg`` 5.0 / 0
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - east
     - ``clk_reg`` 5.0 / 0
     - Acknowledge, four-phase
   * - ``reg_rdata``
     - out
     - 32
     - east
     - ``clk_reg`` 5.0 / 0
     - Read data, valid while ``reg_ack`` is high after a read
   * - ``scan_en``
     - in
     - 1
     - south
     - shift mode
     - Scan enable, 0 in functional use
   * - ``scan_in``
     - in
     - 28
     - south
     - shift mode
     - Bits 6c to 6c + 5 feed collector c, bits 24 to 26 the top's
       ``clk`` chains, bit 27 the ``clk_reg`` chain
   * - ``scan_out``
     - out
     - 28
     - south
     - shift mode
     - Same order as ``scan_in``

.. list-table:: Table 3: Collector ports
   :header-rows: 1
   :widths: 14 6 7 8 14 51

   * - Port
     - Dir
     - Width
     - Side
     - Timing
     - Meaning
   * - ``clk``
     - in
     - 1
     - south
     - clock
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - south
     - 0.55 / 0
     - Synchronous core reset from a top register, active low
   * - ``smp_data``
     - in
     - 64
     - north
     - 0.50 / 0
     - Lane i in bits [16i+15:16i]
   * - ``smp_valid``
     - in
     - 4
     - north
     - 0.50 / 0
     - Bit i qualifies lane i
   * - ``bin_index``
     - in
     - 9
     - south
     - 0.55 / 0
     - Bin of this cycle's samples
   * - ``bin_valid``
     - in
     - 1
     - south
     - 0.55 / 0
     - Qualifies ``bin_index``
   * - ``det_flag``
     - out
     - 4
     - south
     - 0.55 / 0
     - Crossing of lane i, 5 cycles after its sample
   * - ``det_excess``
     - out
     - 64
     - south
     - 0.55 / 0
     - Excess of lane i in bits [16i+15:16i], 0 without a flag
   * - ``haze_valid``
     - out
     - 1
     - south
     - 0.55 / 0
     - One cycle for each haze word
   * - ``haze_data``
     - out
     - 64
     - south
     - 0.55 / 0
     - Haze of lane i in bits [16i+15:16i]
   * - ``haze_updated``
     - out
     - 4
     - south
     - 0.55 / 0
     - Bit i set when lane i updated the bin
   * - ``haze_bin``
     - out
     - 9
     - south
     - 0.55 / 0
     - Closed bin
   * - ``haze_tag``
     - out
     - 8
     - south
     - 0.55 / 0
     - Close count since core reset
   * - ``cfg_req``
     - in
     - 1
     - south
     - 0.55 / 0
     - One-cycle request pulse
   * - ``cfg_we``
     - in
     - 1
     - south
     - 0.55 / 0
     - 1 for a write
   * - ``cfg_addr``
     - in
     - 13
     - south
     - 0.55 / 0
     - Bit 12 = 0 for registers (word address in bits [11:0]), bit 12 = 1
       for the map (lane in [11:10], bin in [9:1], half in [0])
   * - ``cfg_wdata``
     - in
     - 32
     - south
     - 0.55 / 0
     - Write data
   * - ``cfg_ack``
     - out
     - 1
     - south
     - 0.55 / 0
     - One-cycle answer pulse
   * - ``cfg_rdata``
     - out
     - 32
     - south
     - 0.55 / 0
     - Read data with ``cfg_ack``, 0 in every other cycle
   * - ``scan_en``
     - in
     - 1
     - south
     - shift mode
     - Scan enable and clock-gate test enable
   * - ``scan_in``
     - in
     - 6
     - south
     - shift mode
     - One bit for each chain
   * - ``scan_out``
     - out
     - 6
     - south
     - shift mode
     - Driven 0 in the RTL, stitched in the flow

Samples and position
--------------------

Each segment takes one sample in each cycle in which its ``smp_valid`` bit
is set, and nothing can refuse it. The top passes the samples to the
collectors in the same cycle. The bin of a sample comes from the position
word presented L_b = 4 cycles earlier::

   bin = ((pos_word[31:16] - ANGLE_ZERO) mod 2^16) >> 7

While ``pos_valid`` is 0 the last valid word is held, so the sample of die
cycle n is paired with the last valid word presented in or before cycle
n − 4. Samples that have no valid word to pair with since the core reset see
``bin_valid`` at 0 and are ignored. They raise no flag and are not counted.

A collector processes the sample of cycle n when ``smp_valid[i]`` and
``bin_valid`` are both 1. The flag and excess are on ``det_flag[i]`` and
``det_excess`` in cycle n + 5 exactly.

Register port
-------------

The register port is a four-phase handshake on ``clk_reg``. Addresses are
word addresses and data are 32 bits.

1. You set ``reg_we``, ``reg_addr`` and, for a write, ``reg_wdata``, and
   raise ``reg_req``. You hold them stable until ``reg_ack`` rises.
2. The port raises ``reg_ack`` when the access is done. After a read,
   ``reg_rdata`` holds the data while ``reg_ack`` is high.
3. You lower ``reg_req``.
4. The port lowers ``reg_ack``. You raise ``reg_req`` for the next access
   only after ``reg_ack`` is low.

``reg_ack`` rises at most 10 ``clk_reg`` cycles plus the answer time of the
addressed unit after ``reg_req`` rises. The top registers and unmapped
addresses answer at once, and the collector registers and the map window take
the collector's answer time (Table 9). A read through the register port
returns the value of one ``clk`` cycle between the rise of ``reg_req`` and
the rise of ``reg_ack``.

Inside, the front end turns each request into a toggle that crosses into
``clk`` through a two-flop synchronizer. The request fields are held stable in
``clk_reg`` while the toggle crosses and are taken in ``clk`` only after it
(a qualified crossing). The ``clk`` side carries out the access and answers
with a toggle that crosses back. The read data stay in ``clk`` registers until
that toggle has been seen.

Address map
~~~~~~~~~~~

.. table:: Table 4: Address map

   ===================  =============================================
   Word address         Contents
   ===================  =============================================
   0x0000 to 0x0FFF     Top registers (Table 6)
   0x1000 to 0x1FFF     Collector 0 registers (Table 8)
   0x2000 to 0x2FFF     Collector 1 registers
   0x3000 to 0x3FFF     Collector 2 registers
   0x4000 to 0x4FFF     Collector 3 registers
   0x5000 to 0x7FFF     Unmapped
   0x8000 to 0xBFFF     Map window
   0xC000 to 0xFFFF     Unmapped
   ===================  =============================================

Unmapped addresses and unlisted registers read 0, ignore writes, and are
acknowledged. An access to collector c = (address − 0x1000) >> 12 goes out on
its configuration bus with ``cfg_addr`` = {0, address[11:0]}.

Map window
~~~~~~~~~~

The map window reaches each entry of each segment's map, one 32-bit half
entry at a time. Its address is 0x8000 + 0x400 × segment + 2 × bin + half.
The access goes to collector segment >> 2 with
``cfg_addr`` = {1, segment[1:0], address[9:0]}.

.. table:: Table 5: Map window data

   ======  ===========================  ======================================
   Half    Data bits                    Entry bits
   ======  ===========================  ======================================
   0       [23:0] haze, [31:24] U       [31:0]
   1       [23:0] noise, [31:24] 0      [63:32], the reserved bits read 0
   ======  ===========================  ======================================

A map write changes only the addressed half entry, by a read, merge and write
of the SRAM word. The reserved bits are always written 0, whatever bits
[31:24] of the write data hold for half 1. The map window serves stopped
lanes only. Before you read or write a lane's map, clear its RUN bit. Before
you use the map after an Init, wait until its Init busy bit in STATUS is
clear.

Top registers
~~~~~~~~~~~~~

Counters marked saturating stop at 65,535, and HAZE_MISMATCH and
HAZE_OVERFLOW can grow by up to 4 in one cycle. Each top counter counts a
drop one cycle after it happens.

.. list-table:: Table 6: Top registers
   :header-rows: 1
   :widths: 9 17 44 8 10

   * - Address
     - Name
     - Bits
     - Access
     - Reset
   * - 0x000
     - ANGLE_ZERO
     - [15:0] angle of bin 0
     - RW
     - 0
   * - 0x001
     - RECORD_DROPS
     - [15:0] records dropped at a full record FIFO, saturating
     - RC
     - 0
   * - 0x002
     - HAZE_DROPS
     - [15:0] bins dropped for lack of space in the haze buffer, saturating
     - RC
     - 0
   * - 0x003
     - HAZE_MISMATCH
     - [15:0] haze words dropped because their tag fell behind or was stale,
       saturating
     - RC
     - 0
   * - 0x004
     - RECORD_COUNT
     - [31:0] records written since the core reset, wrapping. Bits [15:0]
       are the sequence number of the next record.
     - R
     - 0
   * - 0x005
     - STATUS
     - Table 7
     - R
     - 0x1
   * - 0x006
     - HAZE_OVERFLOW
     - [15:0] haze words dropped at a full collector queue, saturating
     - RC
     - 0

.. table:: Table 7: Top STATUS

   =====  ===================================================================
   Bit    Meaning
   =====  ===================================================================
   0      Core out of reset. It always reads 1, because the port answers
          only then, so a 0 here points to a decoding fault.
   1      A valid position word was seen since the core reset
          (``bin_valid``)
   2      Record FIFO SRAMs hold 256 records, so a new record is dropped
   3      Haze buffer has fewer than 5 free entries
   =====  ===================================================================

Collector registers
~~~~~~~~~~~~~~~~~~~

A collector's registers sit at word addresses with ``cfg_addr[12]`` = 0. From
the register port, collector c's register at word address A is reached at
0x1000 + 0x1000 × c + A. Lane i's registers are at 0x010 + 0x10 × i onward.

.. list-table:: Table 8: Collector registers
   :header-rows: 1
   :widths: 13 14 49 9 15

   * - Address
     - Name
     - Bits
     - Access
     - Reset
   * - 0x000
     - CONTROL
     - [3:0] RUN of each lane
     - RW
     - 0
   * - 0x001
     - INIT
     - [3:0] writing 1 starts an Init on that lane
     - W
     - 0
   * - 0x002
     - STATUS
     - [3:0] running, [7:4] Init busy, [11:8] MAP_BUSY (W1C)
     - R, W1C
     - 0
   * - 0x003
     - K
     - [15:0] UQ8.8
     - RW
     - 0x0400 (4.0)
   * - 0x004
     - C
     - [15:0] UQ8.8
     - RW
     - 0x0100 (1.0)
   * - 0x005
     - BLEND
     - [3:0] HAZE_SHIFT, [7:4] NOISE_SHIFT
     - RW
     - 0x33
   * - 0x006
     - MIN_COUNT
     - [15:0]
     - RW
     - 16
   * - 0x007
     - INIT_HAZE
     - [23:0] UQ16.8
     - RW
     - 0
   * - 0x008
     - INIT_NOISE
     - [23:0] UQ16.8
     - RW
     - 0
   * - 0x009
     - HAZE_DROPS
     - [15:0] close events dropped at a full queue or expired, saturating
     - RC
     - 0
   * - 0x010 + 0x10 × i
     - OFFSET
     - [15:0]
     - RW
     - 0
   * - 0x011 + 0x10 × i
     - UNARMED
     - [15:0] bins that started unarmed while the lane ran, saturating
     - RC
     - 0
   * - 0x012 + 0x10 × i
     - LOST
     - [15:0] armed bins whose close loaded no snapshot, saturating
     - RC
     - 0
   * - 0x013 + 0x10 × i
     - SAMPLES
     - [31:0] valid samples processed while the lane ran, wrapping
     - RC
     - 0
   * - 0x014 + 0x10 × i
     - TAIL
     - [7:0] tail fraction F, unsigned, in units of 1/256. [15:8] tail
       window R, unsigned, in cycles. Either at 0 turns the tail check off.
     - RW
     - 0
   * - 0x015 + 0x10 × i
     - FLAGS
     - [31:0] crossings raised, wrapping
     - RC
     - 0

STATUS shows the RUN bits as running. Init busy is set from the INIT write,
while the Init waits for the engine and while it runs, until the Init has
written its last word. MAP_BUSY is sticky. It is set by a map access or an
Init start on a running lane, and you clear it by writing 1.

A write of 1 to an INIT bit starts an Init on a stopped lane whose Init busy
bit is clear. On a running lane it is ignored and sets MAP_BUSY. On a lane
whose Init is busy it is ignored, so a second INIT write never queues a
second Init. On an idle engine an Init starts in the cycle of the INIT
write's ``cfg_ack``.

An Init writes INIT_HAZE and INIT_NOISE into every entry. At their reset
values T is 0 and every sample above the offset crosses, so the map cannot
learn. Set them near the expected haze and noise before an Init.

UNARMED counts each boundary of a running lane whose new bin is unarmed,
including the first bin after a core reset when the lane already runs. The
bin in progress when you set RUN started while the lane was stopped and is
not counted. LOST counts each armed bin whose close loaded nothing, because
the snapshot was still full or the close event was dropped. SAMPLES counts the
samples with ``smp_valid`` and ``bin_valid`` that the lane processed while
running, armed or not, and it is the source of the throughput figure.

TAIL sets the lane's tail threshold, the fraction F of the detection
threshold, and the window R after a crossing in which it applies
(*Blustery-DET specification*, section Tail threshold). A residual above the
tail threshold that does not cross the detection threshold, in an unbroken
run that a crossing began at most R cycles before, leaves samples out of the
haze update as a crossing does. It raises no flag and is not counted in
FLAGS. TAIL reads back F and R as written, and its bits [31:16] read 0. It
is the late change, added by ECO to the closed collector. The frozen
collector reads 0 at this address and ignores writes. In ``func`` mode the
ECO behaves the same way at every other port while F or R stays at 0.

A register write takes effect in the cycle of ``cfg_ack``. A read returns the
register as it stands in the cycle after ``cfg_req``. Table 16 gives
the outcome for jobs and samples in flight, and for a clearing write that
meets a counted event.

Collector configuration bus
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top reaches a collector over a single-clock bus on ``clk``, with one
request outstanding. It raises ``cfg_req`` for one cycle, with ``cfg_we``,
``cfg_addr`` and ``cfg_wdata`` valid in that cycle and held stable until
``cfg_ack``. The collector answers with a one-cycle ``cfg_ack``, at least 2
cycles after ``cfg_req``. ``cfg_rdata`` carries the read data in that cycle.
It is 0 in every other cycle, after a write and after a map access to a
running lane. ``cfg_req`` is raised again at the earliest in the cycle after
``cfg_ack``. A request that a reset cuts off gets no ``cfg_ack``, and
``cfg_req`` may be raised again from cycle 1 of the reset on (Table 17).

.. table:: Table 9: Collector answer time

   ================================================  =========================
   Access                                            ``cfg_ack`` after
                                                     ``cfg_req`` (cycles)
   ================================================  =========================
   Register                                          2
   Map access to a running lane                      2
   Map access to a stopped lane, engine idle         6
   Map access to a stopped lane, engine busy         7 to 261
   Any access, limit for the register port           300
   ================================================  =========================

A map access to a running lane runs no job. A read returns 0, a write is
ignored, and the lane's MAP_BUSY bit is set. A map access to a stopped lane
runs a Host job, which waits for the job in progress. The longest case is a
Host job queued behind a whole Init, which *Blustery-DET specification*
derives in section Longest collector answer. The register port's reset drain
assumes the limit of 300 cycles.

Defect events and records
-------------------------

The fusion stage watches the sixteen flags in die cycles, that is, the flags
of the samples presented at the die pins in one cycle. An event opens in a
cycle with any flag and extends over each following cycle with any flag. It
closes at the first cycle with no flag, or when its length reaches 65,535
cycles. A flag in the next cycle then opens a new event. Each closed event is
written to the record FIFO as one record.

.. list-table:: Table 10: Record fields
   :header-rows: 1
   :widths: 22 8 70

   * - Field
     - Bits
     - Value
   * - Sequence number
     - 16
     - Number of records written before this one since the core reset,
       wrapping. Dropped records take no number.
   * - Position word
     - 32
     - The position word paired with the first flagged cycle (presented 4
       cycles before it, or held then)
   * - Length
     - 16
     - Cycles from the first flagged cycle to the last, 1 to 65,535
   * - Segment mask
     - 16
     - Bit s set when segment s flagged in any cycle of the event
   * - Peak excess
     - 16
     - The largest ``det_excess`` in the event
   * - Peak segment
     - 4
     - The segment of the peak. Among equal peaks the lowest segment wins,
       in whichever cycle.
   * - Integrated excess
     - 32
     - Sum of ``det_excess`` over every flag of the event, saturating at
       2\ :sup:`32` − 1
   * - Bin
     - 9
     - The bin paired with the first flagged cycle

Table 11 places the fields in the 256-bit record, and every bit that it does
not list is 0. The record FIFO stores bits [127:0] in one SRAM and bits
[255:128] in the other, at the same address.

.. table:: Table 11: Record layout

   ============  ===================
   Bits          Field
   ============  ===================
   [15:0]        Sequence number
   [31:16]       Length
   [63:32]       Position word
   [79:64]       Segment mask
   [95:80]       Peak excess
   [99:96]       Peak segment
   [108:100]     Bin
   [159:128]     Integrated excess
   ============  ===================

Stream
------

The stream follows the AXI-stream rules. While ``dma_valid`` is 1 and
``dma_ready`` is 0, ``dma_data``, ``dma_last`` and ``dma_valid`` hold. A beat
moves in each cycle in which ``dma_valid`` and ``dma_ready`` are both 1.

Every packet is a header beat followed by 4 data beats, and ``dma_last`` is 1
on the fifth beat. Beats of one packet may be separated by idle cycles, up to
5 in a row inside a haze packet while the haze buffer writes a bin, but a
packet is never interleaved with another. Record packets have no idle cycles. When both sources have a packet at
a packet boundary, they take turns, and after a core reset the haze buffer
has the first turn. A source that alone has a packet sends it.

Each packet opens with the header of Table 12, and Table 13 gives its type
field.

.. table:: Table 12: Stream header

   ========  ========================================================
   Bits      Field
   ========  ========================================================
   [63:56]   Type, 0x01 for a record and 0x02 for haze
   [55:48]   Number of data beats, 4
   [47:0]    Type field (Table 13)
   ========  ========================================================

.. table:: Table 13: Header type fields

   ======  =========  =========================================================
   Type    Bits       Field
   ======  =========  =========================================================
   0x01    [15:0]     Sequence number of the record
   0x01    [24:16]    Bin of the record
   0x02    [15:0]     Updated marks, bit s for segment s
   0x02    [23:16]    Tag
   0x02    [32:24]    Bin
   ======  =========  =========================================================

Other bits of the type field are 0. The data beats of a record packet carry
record bits [63:0], [127:64], [191:128] and [255:192] in that order. The data
beats of a haze packet carry the haze words (``haze_data``) of collectors 0,
1, 2 and 3 in that order.

Haze words and the haze buffer
------------------------------

A collector sends one haze word for each close, in close order, as its
close-event queue releases them (*Blustery-DET specification*, section Haze
words). The word is on the outputs for the one cycle in which ``haze_valid``
is 1, and the top takes a word in any cycle.

.. table:: Table 14: Collector haze word

   ==================  =====================================================
   Port                Content
   ==================  =====================================================
   ``haze_data``       Lane i in bits [16i+15:16i], H' >> 8 when updated,
                       else 0
   ``haze_updated``    Bit i set when lane i updated the bin
   ``haze_bin``        The closed bin
   ``haze_tag``        Close count since the core reset, 8 bits, wrapping
   ==================  =====================================================

In every cycle without ``haze_valid``, ``haze_data``, ``haze_updated``,
``haze_bin`` and ``haze_tag`` are 0. The first close after a core reset has
tag 0, because the first bin after the reset closes nothing.

The top keeps one queue of 4 words for each collector. A word that arrives at
a full queue is dropped and counted in HAZE_OVERFLOW. When all four queues
hold a word, the top compares the head tags. A head is behind when another
head's tag is 1 to 128 ahead of it, counted mod 256. Two heads 128 apart are
therefore both behind.

The compare holds only for words less than 128 closes apart, so the age of a
word is bounded at both levels. A collector sends no word more than 64 closes
after its close (*Blustery-DET specification*, section Haze words). The top
counts the bin boundaries that its bin unit sends, except the first bin after
a core reset, in a close count of 8 bits, wrapping. It counts each boundary
before any collector closes that bin, so the count runs ahead of a fresh
word's tag by the boundaries still in flight, at most G + 3. A head whose tag
the close count leads by 128 or more, mod 256, is stale. It is dropped and
counted in HAZE_MISMATCH, whether or not the other queues hold a word.

* When the four tags are equal, the four heads leave their queues. If the
  haze buffer has at least 5 free entries, the top writes the header entry
  and then the four words, collector 0 first. Otherwise it drops the bin and
  counts it in HAZE_DROPS.
* When the tags differ, each head that is behind is dropped and counted in
  HAZE_MISMATCH, once for each word.

The header entry is the stream header of the haze packet (Tables 12 and 13).
A bin is thus written to the buffer whole or not at all, and the buffer holds
51 bins in its 256 entries. The stream reads a bin as one packet of five
beats. While the stream is stalled, a haze packet that has begun to leave is
held in the prefetch and output registers outside the SRAM. If the stall
catches such a packet, 52 bins reach the host before the next one is
dropped, and if it catches a record packet, 51. A packet that begins to leave
while ``dma_ready`` is already 0 counts as caught by the stall.

Drops
-----

Nothing holds back the samples, so an overflow drops data and counts it.

.. list-table:: Table 15: Drops
   :header-rows: 1
   :widths: 24 26 30 20

   * - Place
     - Condition
     - Lost
     - Counted in
   * - Lane, at a boundary
     - New bin unarmed
     - Flags and update of that bin
     - UNARMED
   * - Lane, at a close
     - Snapshot full
     - Update of the closed bin
     - LOST
   * - Collector close-event queue
     - 4 events waiting
     - The event, the lanes' updates of that bin and its haze word
     - Collector HAZE_DROPS, and LOST where the bin was armed
   * - Collector close-event queue
     - Head event 64 later closes old
     - Its haze word (the map is updated)
     - Collector HAZE_DROPS
   * - Top haze queue
     - 4 words waiting
     - The arriving word
     - HAZE_OVERFLOW
   * - Top tag compare
     - Tag behind another head's, or stale
     - That word
     - HAZE_MISMATCH
   * - Haze buffer
     - Fewer than 5 free entries
     - The whole bin
     - Top HAZE_DROPS
   * - Record FIFO
     - 256 records in the SRAMs and one in the output register
     - The newest record
     - RECORD_DROPS

If the stall catches a record packet, 257 or 258 records reach the host
before the next one is dropped, and otherwise 257.

Where requests meet
-------------------

Wherever two requests can meet on one address or resource, Table 16 gives
the outcome, or states that the order is free. A verifying testbench must
accept any outcome that the table allows.

.. list-table:: Table 16: Outcomes
   :header-rows: 1
   :widths: 38 62

   * - Requests
     - Outcome
   * - Map access to a running lane
     - Answered at once (Table 9). A read returns 0, a write is ignored,
       MAP_BUSY is set.
   * - INIT write to a running lane
     - Ignored, MAP_BUSY is set.
   * - INIT write to a lane whose Init is running or waiting
     - Ignored. The Init goes on, and no second Init is queued.
   * - Map access to a stopped lane while its Init runs
     - Waits for the Init to end, then reads or writes the initialized
       entry.
   * - Map access to a stopped lane while its Init waits behind a job that
       started before the stop
     - The Host job outranks Init and runs first. A read returns the old
       entry, and a written half is then overwritten by the Init. Wait for
       Init busy to clear before you use the map.
   * - Map access right after RUN is cleared, while a Prepare or Update
       still runs
     - Waits for that job to end. A running job is never aborted.
   * - Setting RUN while Init is busy
     - The Init finishes. The order of its writes against the lane's first
       Prepare and Update is free, so set RUN only after Init busy clears.
   * - Write of K, C or TAIL while a Prepare runs
     - The order is free. That Prepare uses the old or the new value, and
       later Prepares the new one. A bin keeps the thresholds of its
       Prepare to its end. TAIL's F is taken in the Prepare's 33rd cycle.
   * - Write of TAIL while crossings occur
     - A crossing of a sample presented before ``cfg_req`` loads the old R,
       and from the cycle of ``cfg_ack`` the new one. Crossings in between
       use either. A run keeps the R of its crossing.
   * - Write of BLEND or MIN_COUNT while an Update runs
     - That Update keeps the values latched at its start. Updates that
       start from the cycle of ``cfg_ack`` on use the new ones.
   * - Write of INIT_HAZE or INIT_NOISE while an Init runs
     - That Init writes the values latched at its start to every word.
   * - Write of OFFSET while samples flow
     - Samples presented before ``cfg_req`` use the old offset, and from
       the cycle of ``cfg_ack`` the new one. Samples in between use either.
   * - Write of CONTROL that changes RUN
     - Samples presented within 8 cycles of the change may or may not be
       processed. A bin whose close falls in the cycle of ``cfg_ack`` of a
       write that clears RUN is counted in LOST if it was armed.
   * - Clearing write to a collector counter (UNARMED, LOST, SAMPLES,
       FLAGS, HAZE_DROPS) in a cycle with an event
     - The clear wins, and the event is lost.
   * - Write of 1 to a MAP_BUSY bit in a cycle in which a new map access or
       Init start on that running lane sets it
     - The new event wins, and the bit stays set.
   * - Clearing write to a top counter in a cycle with a drop
     - The drop is counted after the clear, as are the drops of the cycle
       before the write. No drop is lost to the clear.
   * - Update and Prepare on the two bins of one SRAM word
     - They run in turn on the lane's engine. The Update reads the word
       again just before it writes, so neither bin loses an update.
   * - Record write and record read on the record FIFO's single-port SRAMs
     - The write goes first and the read waits one cycle. A read never
       addresses the entry being written, because an entry is read only
       after it was written and is free once its read has started.
   * - Haze buffer write and read on its single-port SRAM
     - The write goes first and the read waits. A bin's five writes are
       decided together and take five consecutive cycles, and the stream
       may idle inside a haze packet meanwhile.
   * - Both stream sources have a packet
     - They take turns at packet boundaries.
   * - Write of ANGLE_ZERO while position words arrive
     - Words taken after ``reg_ack`` rises, and the word held while
       ``pos_valid`` is 0, use the new value. Words during the access use
       either.

Resets at the ports
-------------------

A reset of one domain alone acts as *Blustery-DET specification*, section
Resets, describes. This section gives what you see at the ports. No port
accepts a transfer while the logic behind it is in reset.

The minimum lengths are 64 ``clk`` cycles for ``rst_n`` and 8 ``clk_reg``
cycles for ``rst_reg_n``. A reset shorter than that leaves the design in an
undefined state.

.. list-table:: Table 17: Ports during and after each reset
   :header-rows: 1
   :widths: 18 41 41

   * - Ports
     - During the reset
     - After it ends
   * - Die samples and position (``rst_n``)
     - Ignored
     - Samples and position words presented after the fourth ``clk`` edge
       that follows the rise of ``rst_n`` are taken. Those presented
       earlier may or may not be taken. ``bin_valid`` stays 0 until the
       first valid position word, so a sample is processed only from 4
       cycles after that word.
   * - Stream (``rst_n``)
     - ``dma_valid`` falls at the fourth or fifth ``clk`` edge after
       ``rst_n`` falls. A packet in progress is abandoned, so the host
       restarts at the next header.
     - The first packet starts with a header, and the haze buffer has the
       first turn.
   * - Register port (``rst_n`` alone)
     - ``reg_ack`` stays low for a request that is waiting or in progress.
       An access whose ``reg_ack`` is already high completes its handshake
       normally. An access that the core answered just before its reset can
       still be acknowledged, with its true data, in the first 4 ``clk_reg``
       cycles after ``rst_n`` falls. A write in it took effect before the
       reset.
     - A request that was waiting or in progress is carried out once the
       core is out of reset. A write that had reached its register before
       the reset is applied again.
   * - Register port (``rst_reg_n`` alone)
     - ``reg_ack`` is 0 from at most 4 ``clk_reg`` cycles after
       ``rst_reg_n`` falls. An access in progress is abandoned. A write in
       it may or may not have taken effect, and its answer is discarded. A
       request raised in the first 3 ``clk_reg`` cycles of the reset may or
       may not be taken, and one raised later is ignored while the reset
       lasts.
     - The port accepts no request until its ``clk`` side is clear, at
       most 10 ``clk_reg`` cycles plus 300 ``clk`` cycles after
       ``rst_reg_n`` rises. A request that is high before then, even from
       the first cycle after the reset, waits with ``reg_ack`` low and is
       carried out once the port is clear.
   * - Register port (both resets)
     - As for each reset alone.
     - The port accepts requests once both resets have ended and the
       ``clk`` side is clear.
   * - Collector ports (collector ``rst_n``)
     - Count cycle 0 as the first cycle with ``rst_n`` low. ``det_flag``,
       ``haze_valid`` and ``cfg_ack`` are 0 from cycle 2 on. Inputs,
       ``cfg_req`` among them, are ignored, and a request that the reset
       cuts off gets no ``cfg_ack``.
     - Count cycle 0 as the first cycle with ``rst_n`` high. From cycle 0 on,
       ``smp_valid``, ``bin_valid`` and ``cfg_req`` are taken. The rest of
       the collector leaves reset one cycle later, which the ports do not
       show.

The top drives each collector's ``rst_n`` from a register of its own, so all
four collectors leave reset in the same cycle, and the top raises no
``cfg_req`` until they take it. The map SRAMs keep their contents through
every reset, and the lanes come out of reset stopped and unarmed.
