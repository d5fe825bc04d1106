Blustery-DET specification
==========================

Blustery-DET is the defect threshold detector of the wafer-inspection
detection ASIC. It compares the samples of sixteen detector segments with a
threshold that follows the local haze, reports the crossings as defect
records, and keeps a haze and noise map for each segment. Records and haze
map leave on one 64-bit stream to the host DMA block.

The design is built in ASAP7 at 1.0 GHz as four copies of one hardened
partition, ``collector``, and the top level ``blustery_det``. A collector
serves four segments, and each segment has a lane and a map SRAM of its own.
The top turns the position word into a bin index for the collectors, fuses
the sixteen flags into defect records, buffers the haze map and merges both
onto the stream. You reach the registers of both levels and the maps through
one register port.

Each segment takes one sample in each cycle, so a collector takes
4.0 GS/s and the die 16.0 GS/s. Nothing back-pressures the samples. The ports,
registers and protocols that you see from outside are specified in
*Blustery-DET interface*. This document gives the function, the sizes and the
physical plan.

.. table:: Table 1: Names

   ===============  =====================================================
   What             Names
   ===============  =====================================================
   Levels           ``blustery_det`` (top), ``collector`` (partition)
   Clocks           ``clk`` (core, 1.0 ns), ``clk_reg`` (register port,
                    10 ns, top only)
   Modes            ``func``, ``shift``
   Resets           ``rst_n`` (core), ``rst_reg_n`` (register port, top
                    only), both active low
   Parameter        ``GUARD_DEPTH`` (G), 16 by default, legal from 16 to 48
   Segment s        lane i of collector c, with s = 4c + i
   ===============  =====================================================

Collector
---------

Lane pipeline
~~~~~~~~~~~~~

Cycle n is the cycle in which a sample and its bin index are on the
collector's input pins. Each lane is a five-stage pipeline, and the flag and
excess of the sample of cycle n are on the outputs in cycle n + 5 exactly.

.. table:: Table 2: Lane stages

   =====  ===============  ==================================================
   Stage  Result in cycle  Work
   =====  ===============  ==================================================
   S0     n + 1            Input registers for sample, valid, bin index and
                           bin valid
   S1     n + 2            Offset subtracted and clamped, bin boundary found
   S2     n + 3            Residual against the bin's haze
   S3     n + 4            Crossing and excess
   S4     n + 5            ``det_flag`` and ``det_excess`` output registers
   =====  ===============  ==================================================

A sample is processed only when its ``smp_valid`` bit and ``bin_valid`` are
both 1 in cycle n. The accumulation path leaves the pipeline after S2 into the
guard line.

Lane arithmetic
~~~~~~~~~~~~~~~

The arithmetic is exact integer arithmetic, and the reference model follows it
bit for bit. The map SRAM of a lane holds 256 words of 128 bits with two bins
to a word. Bin b is half b[0] of word b >> 1, where half 0 is bits 63:0 and
half 1 is bits 127:64.

.. table:: Table 3: Map entry of one bin

   ======  ===================  ========================================
   Bits    Field                Format
   ======  ===================  ========================================
   23:0    haze H               UQ16.8
   31:24   update count U       8 bits, saturates at 255
   55:32   noise N              UQ16.8
   63:56   reserved             written 0
   ======  ===================  ========================================

The threshold is not stored. A Prepare job computes it for bin p from the
entry and the registers K and C (both UQ8.8)::

   root  = isqrt(H)              floor, 12 bits
   shot  = (C * root) >> 4       24 bits, UQ16.8
   sigma = max(N, shot)
   T     = (K * sigma) >> 16     saturated to 65535
   hz    = H >> 8                16 bits

Because ``root`` is 16 times the square root of the haze in sample units,
``shot`` is C times that square root in UQ16.8.

The sample path uses the lane's 16-bit offset register::

   S1:  x = max(sample - offset, 0)     16 bits unsigned
   S2:  r = x - hz                      17 bits signed
   S3:  crossing when r > T
        excess = r - T                  16 bits unsigned

A crossing needs a valid sample, a running lane and an armed bin. The excess
fits 16 bits whenever there is a crossing, and ``det_excess`` is 0 whenever
``det_flag`` is 0.

Guard window and accumulators
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A valid sample m is kept when no crossing occurred in any cycle j with
m − G ≤ j ≤ m + G. The window is counted in cycles, invalid cycles included,
and it includes the crossing's own sample. It reaches across bin boundaries.

The crossing is known at S3 and reaches the exclusion counter through a
registered input one cycle later. The guard line behind S2 is therefore G + 2
entries deep (18 at G = 16), so that a sample G cycles before a crossing is
still in the line when the counter hears of it. Each entry holds x, a counted
bit and a bin-start marker (18 bits). The counted bit is set when the sample
is valid, its bin is armed and the lane runs. The counter is loaded at each
crossing, and the entries carry no exclusion bits.

Only counted samples that are kept feed the accumulators, through a
two-stage squarer.

.. table:: Table 4: Accumulators of one lane

   ======  =======  ==========================================
   Total   Width    Adds in each kept sample
   ======  =======  ==========================================
   S       32       x
   Q       48       x × x
   n       16       1, until n = 65,535
   ======  =======  ==========================================

When n reaches 65,535 the bin takes no more samples, and S and Q stop with it.
At that count neither sum can overflow, because 65,535 samples of at most
65,535 give S < 2\ :sup:`32` and Q < 2\ :sup:`48`. Each accumulator is a
one-cycle loop of one adder and a 2:1 select, the tightest loop of the lane.

Bins and the close
~~~~~~~~~~~~~~~~~~

A bin boundary is the first cycle with ``bin_valid`` whose bin index differs
from the last bin index seen with ``bin_valid``. For a boundary on the pins in
cycle n, the lane handles it at S1 in cycle n + 2. The bin step s is +1 after
reset. At a boundary from bin a to bin b, s becomes +1 if b = a + 1 mod 512
and −1 if b = a − 1 mod 512, and it is unchanged after any other jump.

The first cycle of a bin, valid or not, carries the bin-start marker into the
guard line. The marker leaves the line G + 3 cycles after the boundary was
handled, in cycle n + G + 5, and that is the close of the previous bin a. At
the close the totals of bin a are loaded into the snapshot when all of these
hold:

* the lane is running,
* bin a was armed,
* the snapshot is empty,
* the collector's close-event queue accepted this close.

Otherwise nothing is loaded, and the lane's LOST counter counts bin a if it
was armed. Unarmed bins are counted in UNARMED at their start instead. In
either case the accumulators restart with bin b. The close follows the marker
and not the bin index at S1, so that each sample is counted in the bin in
which it arrived.

The first cycle with ``bin_valid`` after a core reset starts a bin but closes
none, so it creates no close event and uses no tag.

Update engine
~~~~~~~~~~~~~

Each lane has one sequential update engine, which is the only user of its map
SRAM. It has a radix-2 divider, an integer square root and one multiplier,
used in turn. The engine runs four jobs, each of exact length. A job whose
arithmetic finishes early waits out its length, so that the model can follow
the engine cycle by cycle.

.. list-table:: Table 5: Engine jobs
   :header-rows: 1
   :widths: 10 10 16 64

   * - Job
     - Priority
     - Length (cycles)
     - Work
   * - Prepare
     - 1
     - 40
     - Reads the entry of the next bin and computes T and hz. A boundary
       handled in the cycle after the 40th can use them, and one handled in
       the 40th cycle itself cannot.
   * - Update
     - 2
     - 200, or 2 when skipped
     - Computes the bin's mean and sigma from the snapshot, reads the word
       again, blends and writes it.
   * - Host
     - 3
     - 4
     - One 32-bit half-entry read, or a read, merge and write, for the
       register port. Runs only on a stopped lane.
   * - Init
     - 4
     - 256
     - Writes the default entry (INIT_HAZE, U = 0, INIT_NOISE) to both
       halves of all 256 words. Runs only on a stopped lane.

When the engine is idle it starts the pending job of highest priority, and a
running job is never aborted. Only one Prepare request is pending at a time,
and a newer one replaces it. An Update may start only when the lane's result
register is empty.

K and C are read while the Prepare runs. HAZE_SHIFT, NOISE_SHIFT and
MIN_COUNT are latched when an Update starts, and INIT_HAZE and INIT_NOISE
when an Init starts.

The Update of bin a copies the snapshot (S, Q, n) into its operand
registers in its first cycle, which frees the snapshot. It then works as
follows:

1. If n = 0 or n < MIN_COUNT, it writes nothing, ends after 2 cycles and
   reports the bin as not updated.
2. M = (S << 8) / n, floor, 24 bits (UQ16.8).
3. num = n × Q − S × S, exact in 64 bits and clamped at 0.
4. var = (num << 16) / (n × n), floor, exact on the 80-bit dividend. The
   result fits 48 bits (UQ32.16).
5. sg = isqrt(var), floor, 24 bits (UQ16.8).
6. The word is read again, which gives the old entry H0, U0, N0 of bin a.
7. If U0 = 0, then H' = M and N' = sg. Otherwise
   H' = H0 + ((M − H0) >>> HAZE_SHIFT) and
   N' = N0 + ((sg − N0) >>> NOISE_SHIFT), where >>> is an arithmetic shift
   (rounding toward minus infinity) of a signed 26-bit difference.
   U' = min(U0 + 1, 255), and the reserved bits are 0.
8. The merged word is written, with the other half as it was just read.
9. The bin is reported as updated, with the haze value H' >> 8.

The word is read again in step 6 because the other bin of the word may have
been updated since the Prepare read it, and writing back the older copy would
lose that update. The variance is formed as (n·Q − S²)/n² to keep it exact. A
mean square less the squared truncated mean is biased up by as much as 78 at
a haze of 10,000 and can go below zero.

Arming
~~~~~~

A bin can flag and update only when it is armed, which means that its
threshold was ready at its first sample. For a boundary on the pins in cycle
n, the Prepare of the new bin must have had its 40th cycle in cycle n + 1 or
earlier. At each boundary of a running lane these steps are taken in order:

1. The new bin b is armed when the prepared-bin register equals b and its
   ready flag is set.
2. The ready flag is cleared.
3. A Prepare of bin b + s is requested, with s as updated by this boundary.

A bin that starts as anything but the prepared bin is unarmed. This covers a
jump, a reversal, the first bin after reset and the bin in progress when RUN
is set. A bin whose Prepare had not finished is unarmed too. An unarmed bin
raises no flag, is not updated, and stays unarmed to its end. Because the
next Prepare is requested at every boundary, armed or not, the bin after an
unarmed one arms normally. A Prepare that finishes after a newer boundary
sets the ready flag for a bin that is no longer next, which then arms only if
the next boundary enters that bin before another Prepare ends.

Stopping and running a lane
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane has a RUN bit in CONTROL, and the lanes come out of reset stopped
and unarmed. A stopped lane raises no flag, accumulates nothing and requests
no Prepare or Update, and all its bins are unarmed. It still follows the bin
index, so the last bin seen and the bin step stay current.

When you clear RUN, the current bin is disarmed at once, and so is every bin
whose close is still on its way through the guard line. The ready flag is
cleared too, and a Prepare that ends while the lane is stopped leaves it
clear. These bins are
neither loaded nor counted in LOST, even if you set RUN again before they
close, with one exception in the cycle of the stop that the interface
document gives. A pending Prepare request is dropped. A waiting Update (snapshot full, job not started) is
dropped as well, even if RUN is set again before the drop can be made, and
its bin is reported as not updated, in close order. The drop needs an empty
result register, and the snapshot stays full until the drop is made, so an
armed bin that closes in between is counted in LOST. Only bins far below the
minimum length can close that soon. A job that is already running finishes.

When you set RUN, the bin in progress stays unarmed and is not counted in
UNARMED, and a Prepare of the last bin seen plus s is requested at once, in
the cycle of ``cfg_ack``, and on an idle engine it runs from the next cycle, so
that the next bin can arm. If no bin has been seen since the core reset,
there is nothing to prepare and no Prepare is requested. Samples presented
within 8 cycles of a change of RUN may or may not be processed.

The map window and Init serve stopped lanes only. A map access or an Init
start on a running lane is answered at once and sets the lane's MAP_BUSY
bit, as the interface document describes.

Haze words
~~~~~~~~~~

Every close creates one close event, whether or not any lane runs. All lanes
share the bin stream, so they close together, and one event covers the four
lanes of the collector. An event holds a tag, the closed bin (9 bits) and one
will-update bit for each lane, which is set when that lane loaded its
snapshot at this close. The tag is the number of closes since the core reset,
8 bits wide and wrapping, so the first close after reset has tag 0. It counts
every close, dropped ones too.

The close-event queue holds 4 events. When it is full, the new event is
dropped, even if the head leaves in that cycle, and counted in HAZE_DROPS, and
no lane loads its snapshot for it. The bin is then lost, and the lanes for
which it was armed count it in LOST.

Each lane has a one-entry result register (an updated bit and a 16-bit haze
value), which an Update writes at its end. The event at the head of the queue
is sent when every lane whose will-update bit is set has a result, and those
result registers are then cleared. A lane without its will-update bit sends a
haze value of 0, marked not updated. A collector therefore sends one haze word
for each close, in close order, except for closes that a full queue dropped
and events that expired.

The head event waits for its results for at most 64 later closes, because
the tag resolves the order of words only up to 128 closes apart. Bins far
below the minimum length can keep the engines busy with Prepares, so that the
Updates wait. In the cycle after the 64th later close is counted (the close
count is then 65 ahead of the head's tag, mod 256), the head event expires
unless it is sent in that cycle. It is dropped and counted in HAZE_DROPS, and
the results that its lanes owe it are discarded, those already waiting at
once and the others as they arrive. The Updates still run and write the map,
so only the haze word is lost. An expiry makes no room for a close in the
same cycle, and a close dropped in the cycle of an expiry counts as a second
drop.
*Blustery-DET interface* describes the word on the pins.

Top
---

Bin unit
~~~~~~~~

The bin unit registers ``pos_word`` and ``pos_valid`` at the west edge. While
``pos_valid`` is 0 it holds the last valid word, so a cycle without a valid
word repeats the last bin. ``bin_valid`` is 0 only from a core reset to the
first valid word after it. The bin is taken from the angle in the upper half
of the word::

   bin = ((pos_word[31:16] - ANGLE_ZERO) mod 2^16) >> 7

A new ANGLE_ZERO applies to the held word as well, so the bin can change
while ``pos_valid`` is 0. The bin reaches all four collectors with the same latency L_b = 4 (Table 6).
Samples go from the ``smp_`` pins to the collectors through one buffer each,
in the same cycle. The sample presented at the die pins in cycle n is
therefore paired with the position word presented in cycle n − 4, or with the
word held in that cycle.

Flag fusion and records
~~~~~~~~~~~~~~~~~~~~~~~

The flags of the sample of die cycle n leave the collectors in cycle n + 5. A
registered reducer under each collector forwards its four flag bits, its peak
excess with that segment, and its sum of excess. A final four-input stage east
of the keep-out builds defect events from all sixteen segments:

* An event opens in a cycle in which any flag is set.
* It extends over each following cycle with any flag.
* It closes at the first cycle with no flag, or when its length reaches
  65,535 cycles.

Each closed event becomes one 256-bit record in the record FIFO, which holds
256 records in two 128-bit SRAMs at one address and one more in its output
register. The record carries the position word that was paired with the
first flagged sample, through a delay line of 11 stages that matches the flag
path (Table 7). When the SRAMs are full, the newest record is dropped and
counted. The SRAMs have one port, so a write goes first and a read waits.
Records are at least two cycles apart, so a read waits one cycle at most.
*Blustery-DET interface* gives the record fields.

Haze buffer
~~~~~~~~~~~

The top keeps a queue of 4 haze words for each collector, whose head is a
register of its own. When all four queues have a head, the top compares the
head tags. If they are equal, it checks for five free entries and then writes
a header entry and the four words into the 256 × 64 SRAM in five consecutive
cycles, all five or none, so the buffer holds 51 bins. Heads that fall behind
the others are dropped and counted, as the interface document describes.

Each queue takes its collector's words beside that collector, while the SRAM
stands at the east end of the strip, up to most of the die's width away. The
head tags are therefore registered beside the compare, each pop is registered
again beside its queue, and each SRAM write is registered in front of the
SRAM. These registers delay a bin by a few cycles on its way to the SRAM,
which shows at the ports only in the time at which its packet appears. The
stream side reads only whole packets, into a prefetch of two beats, and its
reads wait while the writes hold the single port.

Stream and register port
~~~~~~~~~~~~~~~~~~~~~~~~

The record FIFO and the haze buffer send packets of one header beat and four
data beats on ``dma_data``. They alternate at packet boundaries, the haze
buffer has the first turn after a core reset, and packets never interleave.
A skid register behind the output lets ``dma_ready`` drive only the output
and skid enables. The register port is a four-phase handshake on
``clk_reg``, carried into ``clk`` by a toggle handshake and back. Its ``clk``
side serves the top registers, the four collectors' configuration buses and
the map window.

Latencies and minimum lengths
-----------------------------

Flag latency
~~~~~~~~~~~~

A flag may leave its partition at most 6 cycles after its sample enters. The
lane uses 5 (Table 2). The sixth is spare and unused, and the flag latency
is exactly 5 cycles.

Bin latency
~~~~~~~~~~~

The bin index passes four registers between the west pins and the collector
pins, so L_b = 4. The path to the farthest collector pins is up to about
690 µm long, and the collectors' ``bin_`` budget leaves the top 0.55 ns from
its last register to the pin. Each collector therefore has its own copy of
the last register, kept apart in synthesis, so that it can be placed beside
that collector's ``bin_`` pins.

.. table:: Table 6: Bin path, for a position word on the pins in cycle m

   ======================  ==============  =================================
   Register                Output in       Work
   ======================  ==============  =================================
   Position input          m + 1           ``pos_word`` and ``pos_valid`` at
                                           the west edge
   Held word               m + 2           Last valid word
   Bin                     m + 3           Angle less ANGLE_ZERO, shifted
   Collector copy          m + 4           One for each collector
   ======================  ==============  =================================

Flag path
~~~~~~~~~

A flag passes eleven registers from the die pins to the event logic. The
position delay line in the fusion stage has the same length, so the event
sees the position word and bin of its own cycle.

.. table:: Table 7: Flag path, for a sample on the die pins in cycle n

   ==============================================  ===================
   Stage                                           Output in
   ==============================================  ===================
   Collector outputs (S4)                          n + 5
   Reducer input registers                         n + 6
   Reducer lane pairs                              n + 7
   Reducer output                                  n + 8
   Fusion input registers                          n + 9
   Fusion collector pairs                          n + 10
   Cycle summary                                   n + 11
   ==============================================  ===================

An event opens at the end of cycle n + 11 for the first flagged die cycle n.
For the first die cycle c without a flag, the record register loads at the
end of cycle c + 11 and the FIFO write follows in cycle c + 12. An event that
reaches 65,535 cycles closes one cycle later, and a flag in that cycle opens
a new event.

Minimum bin length
~~~~~~~~~~~~~~~~~~

A bin of at least 320 cycles arms, flags and updates normally at any legal
G. Table 8 follows the engine of a running lane through one boundary on the
pins in cycle n, with armed bins on both sides and the engine idle when the
boundary arrives.

.. table:: Table 8: Engine work after a boundary in cycle n

   ==========================================  ==================  ==================
   Step                                        G = 16              G = 48
   ==========================================  ==================  ==================
   Boundary handled at S1                      n + 2               n + 2
   Prepare of the next bin                     n + 3 to n + 42     n + 3 to n + 42
   Close of the previous bin, n + G + 5        n + 21              n + 53
   Update of the closed bin                    n + 43 to n + 242   n + 54 to n + 253
   Haze word of the closed bin on the pins     n + 244             n + 255
   Engine idle from                            n + 243             n + 254
   ==========================================  ==================  ==================

The Update starts when both the Prepare has ended and the snapshot is full.
The next boundary, in cycle n + L, starts its Prepare in cycle n + L + 3, so
the engine keeps pace with bins of L ≥ 240 cycles at G = 16 and L ≥ 251 at
G = 48. The minimum of 320 cycles leaves at least 69 cycles to spare at any
legal G. The haze word leaves the result register in the cycle before it
reaches the pins, long before the next Update starts. Bins shorter than 320
cycles follow the same rules exactly, but they may start unarmed, lose their
update, or leave the next bin unarmed.

Longest collector answer
~~~~~~~~~~~~~~~~~~~~~~~~

The longest answer on a collector's configuration bus is a map access queued
behind an Init that has just started. With ``cfg_req`` in cycle q, the
request is captured in cycle q + 1, in which the Init starts. The Host job
becomes pending in cycle q + 2, waits out the Init (cycles q + 1 to q + 256),
runs in cycles q + 257 to q + 260, and ``cfg_ack`` follows in cycle q + 261.
A Host job can wait behind only one job, because it outranks Init and a
stopped lane has no pending Prepare or Update. The specification allows at
most 300 cycles for any collector answer, and the register port's reset
drain is sized to that figure.

Reset lengths
~~~~~~~~~~~~~

``rst_n`` must be held low for at least 64 ``clk`` cycles. The reset reaches
the collector lanes after 4 ``clk`` edges (two synchronizer stages, the copy
beside each collector and the collector's own register). Every register whose
contents matter has a reset, including the valid and marker bits of the guard
line (G + 2 entries, 50 at G = 48) and of the close delay, so no pipeline has
to be flushed by the clock. The length is set by the other domain instead.
The reset's copy must be seen by the two-flop synchronizer on the register
port side, which takes 2 ``clk_reg`` edges and up to 1 of phase (30 ns). The
64 ns of the minimum length cover 6 ``clk_reg`` edges, twice that.

``rst_reg_n`` must be held low for at least 8 ``clk_reg`` cycles. Its
synchronizer takes 2 cycles and up to 1 of phase, and the front end's
toggle and acknowledge synchronizers need 2 more to clear. Its copy in
``clk`` needs under 4 ns. The drain of an outstanding collector request
happens after the reset ends, while the port holds off new requests, so it
does not lengthen the reset.

Resets
------

All flip-flops have synchronous resets, because the ASAP7 scan flip-flops
have no asynchronous reset. Each reset pin is asserted asynchronously, passes
a two-flop synchronizer in its own domain and then acts synchronously. The
top registers the core reset again near each collector, so that all four
collectors leave reset in the same cycle, and each collector registers it
once more for its fan-out. Both clocks run during reset. The clock-gate
wrapper ORs the reset into the enable, because a gated register that sees no
clock edge during reset is never reset. Datapath registers whose valid bit is
reset carry no reset. The map SRAMs keep their contents through
a reset.

Each reset also reaches the other domain's side of the register handshake,
through a two-flop synchronizer in that domain. Without it a reset of one side
alone would leave a stale toggle, which the other side would read as a new
request or a finished one.

.. list-table:: Table 9: Reset of one domain alone
   :header-rows: 1
   :widths: 14 46 40

   * - Reset
     - Cleared
     - Carries on
   * - ``rst_n``
     - Every ``clk`` register of both levels. The lanes are stopped and
       unarmed, registers and counters return to their reset values, the
       close-event queues, record FIFO and haze buffer are emptied,
       ``dma_valid`` is low and samples are ignored. The ``clk`` side of the
       register handshake stops answering at once. The reset's synchronized
       copy clears the toggle state on the ``clk_reg`` side, and once that
       copy has come back, the ``clk`` side clears its own toggle and data.
     - The register port's four-phase state and ``reg_ack``. A request that
       was accepted but not yet answered waits with ``reg_ack`` low and is
       carried out again once the core is out of reset.
   * - ``rst_reg_n``
     - The register port's front end, and through its synchronized copy the
       ``clk`` side of the handshake. That side first waits for any
       collector request that is still outstanding and discards its answer.
       The port accepts no request until the ``clk`` side reports that it is
       clear. The wait has no time limit, and only a core reset ends it
       early.
     - Samples, flags, records, haze words, the stream and every register of
       both levels.

A register-port reset alone acts only on the register port. It never holds
``dma_valid`` or the samples, because its synchronizer releases at any phase
of ``clk`` and would reach the collectors in different cycles.

The flow distributes the core reset once the clock tree is built. The
synchronizer output feeds the top's copy and the four collector copies, and
the top's copy feeds every top register and clock-gate enable that takes the
core reset. Each of these two nets gets a buffer tree of its own. Its loads
are cut into runs of at most 24 pins within 40 µm along x, each run is fed by
a leaf buffer at its centre, and the leaves hang on a trunk that runs west
and east from the driver with a repeater every 80 µm. The trees are timed as
ordinary ``clk`` paths with no exception, and the timing repair that follows
may resize them. The register-port resets and their copies stay beside the
east pins and need no tree.

The synchronizers' own reset inputs are tied high. Every synchronizer gate
gets a tie cell beside it, because the flow's repair never buffers a net that
a constant drives.

Clocks
------

``clk`` has a period of 1.0 ns and reaches the collectors and the top's core
logic. ``clk_reg`` has a period of 10 ns, is asynchronous to ``clk`` and
reaches only the register port's front end. In shift mode both clocks run at
10 ns with ``scan_en`` at 1. Both modes are timed at the slow corner (SS,
0.63 V, 100 °C) and at the fast corner, with 30 ps of setup and 10 ps of hold
uncertainty. Cells and nets take 5% derates, and the SRAMs 10% because their
models are typical only.

The collector's tree starts at ``clk`` in the middle of its south edge. The
map SRAMs' clock pins hang on the same tree about 40 ps ahead of the lane
registers. The SRAM inputs need 55 ps of hold at the fast corner, against
about 37 ps of clock-to-output from the flops that drive them. With the SRAM
clocked 40 ps early the hold slack is 37 + 40 − 55 − 10 = 12 ps, without
chains of hold buffers on the 552 SRAM inputs of a collector. The paths into
the SRAM lose those 40 ps of setup time. They start at registers beside the
SRAM, and 1000 − 40 − 30 − 55 (SRAM setup) still leaves 875 ps for
clock-to-output and wire. The read path gains the same 40 ps. These SRAM
figures rest on a typical-only model and are estimates.

The top's ``clk`` tree is built so that every boundary path shares its clock
path down to a point beside its collector, and so that what follows that
point scales alike on both sides from SS to FF. It has three parts.

The trunk starts with a root buffer at the ``clk`` pin (x = 164.0 µm on the
south edge), rises at that x into the channel and runs east at y = 98.6 µm to
the middle of the row, halfway between the clock pins of collectors 1 and 2.
There it splits west and east to the points halfway between collectors 0 and
1 and between 2 and 3, and each of these splits again to a tap buffer under
one collector's clock pin. From the middle split on, the four branches have
the same length (201.7 µm and then 100.9 µm), the same repeaters at the same
spacing and the same load, so the four taps are clocked together at every
corner. Every trunk stage is a BUFx12f, with a repeater at most 150 µm from
the last, because the trunk's delay is mostly in its cells (about 27 ps at SS
for an 80 µm stage against 4 ps in its wire). The trunk nets carry a
non-default rule of twice the spacing at the layers' own width, since the
kit's rules on M4 to M6 forbid a double-width wire where it meets a via or
jogs (runs T8 and its sign-off). Like every clock
net they are routed on M4 to M7, since the router takes no layer range for
one net, and their delays are estimated on M6, the layer of their horizontal
runs. The routed ECO prints each trunk net's extracted delay and the spread of
the four collector clock pins.

Each tap drives the clock pin of its collector over 4 µm of wire and two root
buffers beside it. The boundary root clocks the collector's boundary
registers, the top registers and clock gates that capture or drive one of its
ports through logic alone (its reducer's input stage, its haze queue's word
registers, its configuration bus, its bin copy and its reset copy). The
placement holds them in the channel under their collector until global
placement has run, so that they stay beside its pins, and a register that
reaches two collectors stops the clock tree stage. The column root clocks
every other top register and clock gate in the tap's column, and the
registers behind a clock gate follow their gate. The columns split at the
middle of the gaps between the collectors (x = 200.9, 402.6 and 604.4 µm), so
the top's own groups (bin unit, fusion and records, haze buffer, stream and
register port) are clocked from the tap of the column where they are placed,
mostly the east one. Paths between columns share the trunk down to the split
that joins them, and get hold repair like any other path.

The builder makes each root's tree with BUFx12f only, the buffer of the
collector's inner tree, and builds the gated trees behind the root's clock
gates as the collector's builder does. A chain of BUFx12f stages in front of
each root buffer then brings the mean arrival of its registers to the mean
arrival of the collector's port registers (the registers behind its ports
other than the clock, scan and sample ports), which the collector view gives
at the slow and fast corners with their spread. A lightly loaded chain stage
adds about 17 ps at SS and 9 ps at FF, which scales as the collector's port
registers do (272.1 ps against 147.2 ps in run R8), so a chain that matches at
SS also matches at FF. No stage stands on a collector's branch, so the four
collectors stay clocked together. A boundary path therefore shares its clock
path down to its tap. Its non-common part is the collector's inner tree on
one side (about 270 ps at SS) and the boundary tree with its chain on the
other, and the 5% derates act on about 540 ps rather than the 1,400 ps of a
tree that splits at the root. The chains and the builder's trees differ in
depth (a boundary tree of four stages takes a chain of about nine, against
the collector's seven to ten), so the match is by delay and scaling, and the
hold paths that the remaining skew leaves are mended by the ECO's delay
cells at the receiving register.

The builder places its branch buffers by geometry and moves one that falls in
the PLL keep-out or on an SRAM to the nearest free site. In run T9 this left
leaf buffers of column 0 80 µm west of their registers above the keep-out,
and some leaves gathered registers 100 µm apart, so their leaf wires broke the
60 ps clock pin slew limit at TT. The clock tree stage therefore mends every
leaf net whose worst register slew on estimates exceeds 45 ps at SS, or whose
buffer stands more than 50 µm from one of its registers. Its registers are cut
into parts that span at most 30 µm (half perimeter), each part gets a BUFx12f
of its own on the same driver, so that every register keeps its depth, and
each buffer is placed at the point of its part's bounding box nearest to the
driver. The net above then carries the distance, between two buffers, where
only the electrical slew limit applies and the next buffer restores the edge.

The three top SRAMs each hang on a BUFx4f beside their clock pin. The flow
picks the tree net that clocks the SRAM nearest 40 ps ahead of the registers
at FF (about 70 ps at SS) and brings it to the buffer through a chain of
BUFx4f with at most 30 µm between stages, so that no clock wire is longer
than 30 µm. With a 40 ps lead at FF the SRAM input hold is about
37 + 40 − 55 − 10 = 12 ps before derates. Setup into the SRAM loses the 70 ps
at SS, and the read path gains it.

Balance, hold and slew are checked again after routing, on extracted wires,
in rounds. Each round extracts the routed database in a session of its own
and first judges it against the top's targets, with the constraints read
again on the extracted wires: every root within 20 ps of its collector at SS
and FF, at least 5 ps of hold and 5 ps of setup at every endpoint at both
corners (the scan enable left free, so that shift paths count), at least
25 ps of hold and 20 ps of setup at every collector sample pin, and no pin
over the library's 320 ps slew limit. A round whose input meets them all ends
the loop and passes that database on unchanged. Otherwise the round edits:
it steps each root's chain by trial, as many stages as the measured lag
needs, until the lag is within 10 ps at both corners or a step no longer
lowers the worse corner's lag (when the two corners ask for opposite steps,
the step that lowers the worse one is tried); it puts delay cells in front of
every endpoint below 10 ps of hold and every sample pin below 28 ps, where
setup slack allows; it buffers every load pin above 288 ps of slew, 10% inside
the limit; and it routes the changes. The edit margins lie above the targets
so that the next extraction, after the changed nets are routed again, finds
the input within them. After three rounds that changed something, a last
extraction is judged against the same targets, and the stage fails if any is
missed. A flat timing run across both levels checks the result and states the
non-common clock delay of each boundary group's worst hold path.

The collectors' sample inputs need more hold margin at the top than other
endpoints. Their hold budget counts from one reference register's early
clock arrival, and a port delay gets no reconvergence credit, so flat timing
reads these inputs 10 to 15 ps worse at FF than the top does through the
collector's timing view (run T11). Their delay cells (HB4xp67, about 30 ps at
FF and 80 ps at SS, or a BUFx2 where setup cannot carry one) are placed in the
same rounds as the other endpoints', and each keeps 20 ps of setup after its
cells.

Scan chains are stitched within one clock domain, so no chain link crosses
between ``clk`` and ``clk_reg``. In shift mode the chains' links inside the
top are timed on the same tree and get hold repair like functional paths.
``clk_reg`` drives a small tree on the east side.

The only data crossing between the clocks is the register handshake. The
request fields are held stable in ``clk_reg`` while the toggle crosses, and
the read data are held in ``clk`` until the acknowledge toggle returns. Every
path into a synchronizer and every qualified field is therefore bounded by
one period of the receiving clock (1.0 ns into ``clk``, 10 ns into
``clk_reg``) with no hold check, because the qualifier arrives at least two
receiving edges later.

Port budgets
------------

Budgets count from the mean clock arrival at the registers. The die budgets
are the requirements' own, and ``dma_ready`` takes 0.50 ns as an input, the
same as the stream's outputs.

.. table:: Table 10: Die port budgets

   ==========================  ============  ========  =====
   Ports                       Clock         Max (ns)  Min
   ==========================  ============  ========  =====
   ``smp_`` inputs             ``clk``       0.45      0.0
   ``pos_`` inputs             ``clk``       0.40      0.0
   ``dma_`` inputs, outputs    ``clk``       0.50      0.0
   ``reg_`` inputs, outputs    ``clk_reg``   5.0       0.0
   ==========================  ============  ========  =====

``rst_n`` and ``rst_reg_n`` are asynchronous and go only to their
synchronizers. The collector's budgets share each 1.0 ns cycle between the
levels as follows.

.. table:: Table 11: Collector port budgets

   ==========================  ========  =====  ============================
   Ports                       Max (ns)  Min    Share
   ==========================  ========  =====  ============================
   ``smp_`` inputs             0.50      0.0    0.45 at the die pins, plus
                                                the top's buffer and 4 µm
   ``bin_``, ``cfg_``,         0.55      0.0    top register and wire, so
   ``rst_n`` inputs                             0.45 inside the collector
   ``det_``, ``haze_``,        0.55      0.0    0.45 inside the collector,
   ``cfg_`` outputs                             0.55 for wire and top
                                                register
   ==========================  ========  =====  ============================

Both levels see a BUFx2 driver and a 5 fF load at each port. In shift mode
the scan ports are budgeted in the project's shift-mode constraints.

Floorplan
---------

Collector outline
~~~~~~~~~~~~~~~~~

Utilization is counted as standard cells plus SRAMs over the core, as
OpenROAD and the sign-off count it, and the collector starts at 53%. The
floorplan script derives the width from the synthesized area at the fixed
height, and rounds it up to an even number of sites so that the centre line
falls on the site grid.

The first plan took 24,000 cells at an average of 0.163 µm² (3,912 µm²),
which gave a core of 17,981 µm² and a width of 145 µm. The collector
synthesis at G = 16 came out at more than twice that cell count (Size), so
the outline was corrected from its area. Table 12 gives the corrected
figures of the collector floorplan at G = 16 in run R8.

.. table:: Table 12: Collector outline (run R8 floorplan, G = 16)

   ==================================================  =================
   Item                                                Value
   ==================================================  =================
   SRAMs, 4 × 16.72 × 84 µm                            5,618 µm²
   Cells, as OpenROAD counts them                      6,919 µm²
   Core at 53%, (5,618 + 6,919) / 0.53                 23,655 µm²
   Block height H_p                                    124 µm
   Core height, 458 rows of 0.27 µm                    123.66 µm
   Width W_p, 23,655 / 123.66, rounded up              191.376 µm
   Utilization, (cells + SRAMs) over the core          52.98%
   ==================================================  =================

The core starts one row above the block's south edge, so that the outer rails
lie inside the outline and reach the straps. The height holds the SRAM row
with its halos (88 µm) and two bands of about 18 µm for the pipeline
registers in the north and the outputs and register block in the south. It
also gives the die a strip tall enough for the top's SRAMs (see Die).

Across the width, the four SRAMs take 66.88 µm and their channel-side halos
8 µm. The middle pair stands back to back with nothing between them, which
leaves two logic channels of (191.376 − 66.88 − 8) / 2 = 58.25 µm. After
placement each channel must stay at or below 65% local density, which leaves
room for the late change. The collector placement of run R8 measured 55.2%
in the west channel and 55.3% in the east one.

Collector placement
~~~~~~~~~~~~~~~~~~~

North is up. The four SRAMs stand unrotated in one row from y = 19.44 to
y = 103.44 µm, each with a 2 µm halo. The outer two are flush with the west
and east core edges, and the pins of each SRAM face a logic channel. Lanes 0
and 1 share the west channel, and lanes 2 and 3 the east one. Their guard
lines, accumulators and update engines sit in the channel beside their
SRAMs. The S0 to S3 stages and the input registers sit in the north band
above their channel, and the output registers, the register block and the
bus ports in the south band.

.. table:: Table 13: Collector columns (run R8 floorplan, x in µm)

   =========================  ================  ===========
   Column                     x                 Orientation
   =========================  ================  ===========
   SRAM of lane 0             0 to 16.72        MY
   West channel               18.72 to 76.97
   SRAM of lane 1             78.97 to 95.69    R0
   SRAM of lane 2             95.69 to 112.41   MY
   East channel               114.41 to 172.66
   SRAM of lane 3             174.66 to 191.38  R0
   =========================  ================  ===========

The SRAM's pins lie on its west side in R0, so MY turns those of lanes 0 and 2
east, toward their channels. Routing uses M1 to M6, and the block's supply
pins are its M6 straps.

Die
~~~

North is up. From south to north the die holds the strip, a 10 µm channel,
the row of collectors and a 4 µm margin. The PLL keep-out fills x < W/5 and
y < 2H/5 and holds no cell and no metal of any kind. The strip must be at
least 2H/5 tall, so that the channel passes above the keep-out, and must hold
the 84 µm SRAMs with their halos. The height starts from
H = (H_p + 10 + 4) / 0.6 = 230 µm, is snapped to the row grid, and grows by
one row at a time until the strip reaches the keep-out's top. The collector
pitch is rounded up to 0.432 µm, a common multiple of the site and the M5
track pitch, so that every copy sees the same tracks over its pins. The
corrected figures of Table 14 come from the top floorplan, which reads the
collector outline of Table 12.

.. table:: Table 14: Die (run R8 top floorplan)

   =======================================================  =============================
   Item                                                     Value
   =======================================================  =============================
   Height H                                                 230.85 µm
   Collector pitch, 191.376 + 10 rounded up                 201.744 µm (gap 10.368 µm)
   Width W, 4.32 + 3 × 201.744 + 191.376 + 4, on the sites  804.978 µm
   Keep-out, W/5 × 2H/5 on the site and row grids           161.028 × 92.34 µm, southwest
   Strip                                                    y = 0 to 92.6 µm
   Channel                                                  y = 92.6 to 102.6 µm
   Collectors                                               y = 102.6 to 226.6 µm
   Collector c                                              x = 4.32 + 201.744c µm
   Strip east of the keep-out                               644.0 × 92.6 µm
   =======================================================  =============================

The four collectors stand in one unmirrored row, about 4 µm in from the
edges and 10.37 µm apart, so no plain channel is wider than 12 µm. Collector
0 stands above the keep-out, so its south pins and the position path reach
the strip through the channel, which runs the whole width. The channel
carries about 285 nets against about 340 horizontal tracks, which is tight,
so the top placement must show its congestion map.

The strip holds the top's logic and SRAMs east of the keep-out. The top
floorplan of run R8 counts 2,959 µm² of cells with the taps, and the three SRAMs take
3,511 µm², which together fill about 11% of the strip east of the keep-out. That spare area
follows from the keep-out and is not filled with logic.

The SRAMs stand on the strip's south edge near its east end, raised to the
next multiple of the M4 track pitch as in the collector, so that their pins
meet the tracks. The two record SRAMs stand back to back, the west one (R0)
facing the fusion logic and the east one (MY) facing the stream logic. The
haze SRAM (R0) stands 40 µm further east, facing the same stream logic, and a
10 µm column east of it keeps room for the register port and the port
registers beside the east pins. The core ends ten sites (0.54 µm) short of
the die's east edge, so that no supply strap or via stack stands under the
east pins. The flow places the pins, collectors and SRAMs by script and leaves the
logic to the placer. Each collector has its own reducer, haze queue, bin copy
and reset copy, so that the placer can put each beside its collector.

Pins
~~~~

.. table:: Table 15: Pin sides

   ==========  ===================================  =======  ===============
   Level       Edge and group                       Pins     Layer
   ==========  ===================================  =======  ===============
   Top         North: ``smp_``, each collector's    272      M5
               group above that collector
   Top         West: ``pos_``, within the           33       M4
               channel's height
   Top         East: ``dma_``, ``reg_``,            152      M4
               ``clk_reg``, ``rst_reg_n``, within
               the strip's height
   Top         South, just east of the keep-out:    59       M5
               ``clk``, ``rst_n``, ``scan_``
   Collector   North: ``smp_`` by lane, above the   68       M5
               lane's channel
   Collector   South, west channel                  85       M5
   Collector   South, middle: ``clk``, ``rst_n``    2        M5
   Collector   South, east channel                  172      M5
   ==========  ===================================  =======  ===============

Each collector's ``smp_`` pins lie right under the top's ``smp_`` pins of the
same segments, and each lane's 17 pins lie above its half of its channel. The
collector's south groups are split by lane, which puts 85 pins under the west
channel and 172 under the east one, both 58.25 µm wide.

.. table:: Table 16: Collector south groups

   =============  ==========================================================
   Group          Ports
   =============  ==========================================================
   West channel   Lanes 0 and 1 of ``det_flag``, ``det_excess``,
                  ``haze_updated`` and ``haze_data``
   West channel   ``bin_index``, ``bin_valid``, ``scan_en``
   West channel   ``scan_in`` and ``scan_out`` bits 0 to 2
   East channel   Lanes 2 and 3 of ``det_flag``, ``det_excess``,
                  ``haze_updated`` and ``haze_data``
   East channel   ``haze_valid``, ``haze_bin``, ``haze_tag``
   East channel   ``cfg_req``, ``cfg_we``, ``cfg_ack``, ``cfg_addr``,
                  ``cfg_wdata``, ``cfg_rdata``
   East channel   ``scan_in`` and ``scan_out`` bits 3 to 5
   =============  ==========================================================

Power
-----

Static IR drop may reach 3% on each rail, and the two levels share it because
their drops add. Each SRAM is taken at 3 mW.

.. list-table:: Table 17: Power grid
   :header-rows: 1
   :widths: 12 64 24

   * - Level
     - Grid
     - Static drop (each rail)
   * - Collector
     - M1 and M2 rails, M5 and M6 straps, M4 to M5 over the SRAMs. The M6
       straps are the block's supply pins.
     - 1.0% (7 mV at 0.70 V)
   * - Top
     - Rails and M5, M6 straps wherever the top has cells (strip, channel
       and margins), and M5 straps at 1.8 µm pitch over the SRAMs. M7
       straps, and an M8 and M9 mesh over the die outside the keep-out. The
       M9 straps are the die's supply pins.
     - 2.0% (14 mV at 0.70 V)

Over the collectors, the top's M8 straps lie on every collector M6 supply
strap, at the same pitch and offset, and each collector pin is fed by a via
stack from M6 to M8. The collector's drop analysis feeds each M6 strap,
so a coarser M8 pitch would leave the rails between them outside both
analyses. The top's M8 pattern repeats the collector's straps of Table 18
over the whole die, measured from the collectors' placed origin, and the top
power grid run checks that all 184 collector M6 supply straps (46 in each
collector) have an M8 strap and a via stack on them.

.. table:: Table 18: Collector M6 straps (collector power grid at G = 16)

   ============  ==================================================
   Item          Value
   ============  ==================================================
   Width         0.288 µm
   Pitch         5.4 µm, one VSS and one VDD strap in each pitch
   Spacing       0.096 µm between the VSS and the VDD strap
   Offset        First VSS centre at y = 0.783 µm and first VDD
                 centre at y = 1.167 µm from the block's origin
   Count         23 straps of each net
   ============  ==================================================

In the top's drop analysis each collector draws the power of its workload
run, applied at its supply pins, which is how the sign-off treats a hardened
block by default. The top's 2.0% is measured with that current in place.

Each M8 pitch also holds a second pair of straps, 0.96 µm wide and 0.6 µm
apart, in the space between the collector pairs. M8 and M9 carry no signals,
so the grid can use most of them, and most of the top's drop lies in them.
The M9 straps are 1.6 µm wide in VDD and VSS pairs 0.4 µm apart, 40 pairs
to a collector pitch (5.0436 µm). One pair is centred on every collector,
so that each collector sees the same M9 straps and bumps. VDD is the west
strap of each pair, which keeps an M8 strap of each net over the full
length of collector 3's straps (pdngen ends an M8 strap at its last via).

The die is fed through flip-chip bumps on a square grid of a fifth of the
collector pitch (40.349 µm), VDD and VSS alternating in both directions. The
bump columns are centred on the collectors, so every column stands on an M9
pair and each 16 µm pad lands on the strap of its rail 1 µm from its centre.
A bump feeds its strap at four points, because M9 is thin in this kit and a
single feed point would overstate the drop next to it. No bump stands over
the keep-out or within a pad of it, which leaves 92 bumps, 46 on each rail.
The easternmost column stands over the haze SRAM (x = 786.05 µm). Its south
bump is VSS, and the nearest VDD bumps stand 40 µm west and north of it.
``scripts/bump_sources.tcl`` writes the feed points from the power grid into
the sign-off configuration.

Table 17a gives the estimated drop at the worst points. The top's figures
come from OpenROAD's analyze_power_grid on the T7 placement with this grid
rebuilt on it (the T7 final database without its fillers), the bumps as
sources, the sign-off's layer resistances, and the T7 power table with
3 mW added to each SRAM and each collector at 37.42 mW from run C8. The same
setup gives T7's own figures on its final database (3.42% and 1.99%), but
the new figures are estimates until a sign-off run on a rebuilt top confirms
them. A collector's own drop (run R8 sign-off) is added where the point is a
collector pin.

.. table:: Table 17a: Static drop at the worst points (estimate, T7 placement with this grid)

   ====  ======================  ==========  ==============  =====
   Rail  Point                   Top         Collector (R8)  Sum
   ====  ======================  ==========  ==============  =====
   VDD   Haze SRAM               8.3 mV      none            1.18%
   VDD   Collector 3 pins        6.6 mV      5.0 mV          1.66%
   VSS   Top logic (741, 53) µm  7.1 mV      none            1.02%
   VSS   Collector 2 pins        6.7 mV      5.1 mV          1.69%
   ====  ======================  ==========  ==============  =====

The top's worst points are then 1.18% on VDD and 1.02% on VSS against its
share of 2.0%, and no point exceeds 1.7% with the collector's own drop
added. The T7 grid had M9 pairs at 21.6 µm, M8 only on the collector
pattern, and a 40 µm bump grid that did not line up with M9. It gave 3.42%
on VDD at the haze SRAM and 1.99% on VSS at collector 0.

Scan
----

Every flip-flop is a scan flip-flop (SDFH, so the chains invert). Chains are
stitched by location within one clock domain and hold at most 2,000 flops
each. No chain ends on the first stage of a synchronizer.

.. table:: Table 19: Scan chains

   ==================  ======  ===================================  ============
   Chains              Count   Flops                                Scan ports
   ==================  ======  ===================================  ============
   Collector c         6       1,242 or 1,243 in each chain,        bits 6c to
                               7,456 in all (run R8 placement)      6c + 5
   Top, ``clk``        3       4,817 in all, 1,605 or 1,606 in      bits 24 to 26
                               each chain (run R8 placement)
   Top, ``clk_reg``    1       93, the register port's front end    bit 27
   ==================  ======  ===================================  ============

A collector has six chains. From G = 16 to G = 48 its four guard lines grow
by 4 × 32 × 18 = 2,304 flops and its close delay by 32 × 14 = 448, which
takes the block to about 10,000 flops (Table 20). Four chains of 2,000 would
not hold it. The late change cannot add scan pins, so the spare
capacity is placed now. The top brings each collector chain to separate
pins. The top's own logic has 4,817 flops on ``clk``, which two chains of
2,000 cannot hold, so the top has three ``clk`` chains and one ``clk_reg``
chain, which gives 28 scan inputs and 28 scan outputs. ``scan_en`` also
drives the clock gates' test enable.

Threshold voltages
------------------

Synthesis and repair may use the LVT, RVT and SLVT libraries. SLVT cells may
make up at most 28% of the cells at each level, counted after synthesis and
again after placement, clock tree and routing. If the share is over, SLVT
cells on paths with slack are swapped to LVT. The collector placement of run
R8 has 19.9% SLVT cells and the top placement 17.8%.

Size
----

G was set after the first synthesis, within 16 to 48, to bring the collector
nearest 24,000 cells. Every legal G gave well over 24,000, so G is 16, the
smallest. The first synthesis used Yosys with the RVT library alone, a
flattened netlist and a 1,000 ps target for ABC. The flow's own synthesis
maps for delay at the slow corner with the LVT, RVT and SLVT libraries and
keeps the module hierarchy, because a flat netlist missed timing at global
placement. It gives far more cells than the first synthesis. The synthesized
and placed counts were then compared with the estimate, and the planned size
was corrected in the floorplan (Tables 12 and 14).

.. list-table:: Table 20: Cell counts by stage
   :header-rows: 1
   :widths: 12 40 16 14

   * - Level
     - Stage
     - Cells
     - Flops
   * - Collector
     - First estimate
     - 24,000
     - 7,000
   * - Collector
     - First synthesis at G = 16
     - 35,454
     - 7,375
   * - Collector
     - First synthesis at G = 32
     - 37,082
     - 8,707
   * - Collector
     - First synthesis at G = 48
     - 38,557
     - 10,035
   * - Collector
     - Collector synthesis at G = 16, run R8
     - 56,413
     - 7,456
   * - Collector
     - Collector placement at G = 16, run R8
     - 54,764
     - 7,456
   * - Top
     - First estimate
     - 12,000
     -
   * - Top
     - Top synthesis, run R8
     - 19,586
     -
   * - Top
     - Top placement, run R8
     - 21,997
     -

Synthesis counts include the SRAMs, and at the top the four collector
instances. Placement counts are standard cells without taps and end caps.
Placement first removes the 4,406 buffers that synthesis put into the
collector (run R8) and then repairs the design, so the placed count is below the
synthesized one.

The largest parts of the collector are its four guard lines ((G + 2) × 18
flops each), four update engines, and four squarers and accumulators. The
top's are the fusion and records, the stream, the register port and the bin
broadcast.

Tail threshold
--------------

The tail threshold is the late change. It is added by ECO to the closed
collector in all four placements, with outline, pins and macro placement
unchanged, and the frozen design is its behaviour at the reset value. It
keeps the shoulders of large defects out of the haze update without flagging
them. Each lane gets a second threshold TT below the detection threshold T,
set as a fraction F of T in the lane's TAIL register. A residual above TT
that does not cross T is a tail crossing when it continues an unbroken run
that a crossing began at most R cycles before. It raises no flag, but it
excludes samples from the accumulators as a crossing does. Noise above TT
away from a crossing excludes nothing, so a quiet or slowly rising
background is followed as in the frozen design.

Threshold
~~~~~~~~~

TAIL is the lane register at 0x014 + 0x10 × i that the frozen design keeps
as RESERVED. It holds F in bits [7:0] and R in bits [15:8], and both reset
to 0 (*Blustery-DET interface*, section Collector registers). The Prepare of
a bin computes TT from the T that it has just computed for the same bin::

   TT = T                when F = 0
   TT = (F * T) >> 8     otherwise, floor, 16 bits

TT is never above T. The Prepare takes T and F in its 33rd cycle, once the
multiplier has finished T, multiplies them in its 34th to 37th cycles and
stores TT beside T in its 40th cycle, so the job keeps its length. T is held
in a register from the 33rd cycle, because the multiplier's product is used
again. At each boundary the lane loads TT into a held copy together with T,
so the pair that a bin uses comes from one Prepare and stays fixed to the
end of the bin.

Tail crossing
~~~~~~~~~~~~~

A sample is counted when it is valid, the lane runs and its bin is armed.
The lane compares the residual r of a counted sample with both thresholds
at S3. The sample on the pins in cycle m is:

* a crossing when r > T,
* a tail crossing when TT < r ≤ T, the lane's last crossing was the sample
  of cycle j with m − R ≤ j < m, and every counted sample of cycles j + 1
  to m − 1 was a tail crossing.

R is the value in force for the crossing's own sample. The R cycles include
invalid and uncounted samples, which neither continue nor end the run. The
run reaches across bin boundaries, and each sample is compared with the TT
of its own bin. A tail crossing does not start a run, so a run never lasts
beyond R cycles after its crossing.

Each lane keeps the run in an 8-bit window counter at S3. A crossing loads
it with R, it counts down by one every cycle until it reaches 0, and a
counted sample with r ≤ TT clears it. A residual between TT and T is a tail
crossing only while the counter is above 0.

A tail crossing raises no flag, ``det_excess`` stays 0, and it is counted
nowhere. FLAGS counts crossings only, and SAMPLES counts the sample as
before. A tail crossing opens the same guard window as a crossing. The rule
of section Guard window and accumulators applies with "crossing" read as
"crossing or tail crossing", so the tail crossing's own sample and the valid
samples up to G cycles on either side of it are left out of S, Q and n. One
crossing and its run exclude at most R + 2G + 1 cycles.

Settings
~~~~~~~~

The tail check is off while F = 0 or R = 0, and both reset to 0. A bin
keeps its TT and a run keeps its R, so after you write 0 to one field, tail
crossings can still occur until the bin in progress and the next one have
ended.

TT is (F/256)(K/256) times sigma, so keep F × K at or above 2\ :sup:`17`,
which puts TT at 2 sigma or more. At the reset K of 4.0 this means F from
128 to 255. A smaller F excludes more of each tail, but the run after a
crossing then follows the noise too. Where crossings come every few cycles,
as just after the background rises by 3 sigma, such runs can stop the
lane's updates, and the map then stays behind the background. At F = 1, TT
is 0 for every T below 256, so every positive residual within R cycles of a
crossing is excluded. At F = 255, TT lies within T/256 of T and almost
nothing is excluded.

R = 48 (3G) is a suitable start. At F of 128 or more a run ends at TT long
before 48 cycles in noise, so R only bounds the exclusion after a long tail.
At R = 255 one crossing can exclude up to 255 + 2G + 1 = 288 cycles.

Table 21 gives the effect in a one-lane bin model with seed 7: one
320-sample bin per revolution for 600 revolutions, a background of
1,000 LSB with sigma 40, the reset values of K, C, BLEND and MIN_COUNT,
G = 16 and R = 48. The model follows the Prepare and Update arithmetic of
this specification but is not the reference model. Updates and flags are
counted over the 500 revolutions after the background changes, and hz and T
are means over the last 200.

.. table:: Table 21: Bin model (seed 7, R = 48)

   ===================================  ===  =======  ======  =====  ======
   Background                           F    Updated  hz      T      Flags
   ===================================  ===  =======  ======  =====  ======
   Quiet                                0    500      999.6   158.9  4
   Quiet                                128  500      999.6   158.9  4
   Rise of 1 sigma                      0    500      1039.6  158.9  4
   Rise of 1 sigma                      128  500      1039.6  158.9  4
   Rise of 2 sigma                      0    500      1079.6  158.9  23
   Rise of 2 sigma                      128  500      1079.6  158.9  23
   Rise of 3 sigma                      0    484      1119.6  158.9  1,006
   Rise of 3 sigma                      128  473      1119.6  158.9  1,425
   Rise of 3 sigma                      64   447      1119.6  158.9  2,650
   Rise of 3 sigma                      1    327      1119.6  158.9  7,127
   One defect a bin, decaying over 60   0    500      1040.6  236.1  5,374
   One defect a bin, decaying over 60   128  500      1032.2  207.5  10,435
   One defect a bin, decaying over 60   64   500      1025.7  189.3  15,422
   ===================================  ===  =======  ======  =====  ======

The defect has a peak of 300 LSB. It biases the map up and raises T, which
hides later defects. F = 128 removes about a fifth of the bias and doubles
the flags. Seeds 3 and 5 give the same results within a few LSB, with three
exceptions. With seed 5 and F = 0 the bias grew until T reached 358 and
only 56 flags were raised, against 10,345 at F = 128. After the 3 sigma
rise, F = 64 held the update off in 499 of 500 revolutions with seed 5, and
F = 1 held it off in every revolution with seeds 3 and 5. F = 128 updated
450 and 480 times there, against 468 and 480 at F = 0.

Timing
~~~~~~

The flag path does not change, and the flag latency stays at 5 cycles, one
below the specification's limit of 6. The tail comparison is made at S3 in
the same cycle as the detection comparison, against the held copy of TT and
the registered window counter, and its result is registered beside the
crossing (in cycle n + 4 for a sample on the pins in cycle n). The two
results are ORed into the registered crossing input of the exclusion
counter, which hears of either in cycle n + 5, so the guard line of G + 2
entries still holds the sample G cycles before a tail crossing. The OR
stands in front of that input register, outside the accumulators' one-cycle
loops, which keep their single adder and 2:1 select. The window counter is
a small loop of its own, an 8-bit decrement and a three-way select driven
by the two S3 comparisons. The multiplication runs on the engine's serial
multiplier at two bits a cycle, which adds operand selects but no new
arithmetic path.

Writes and resets
~~~~~~~~~~~~~~~~~

F is taken in the 33rd cycle of each Prepare. A TAIL write whose
``cfg_ack`` comes before that cycle reaches the bin that the Prepare is
for. One in that cycle may or may not reach it, and one after it first
reaches the bin of the next Prepare. The bin in progress always keeps its
TT. For a boundary on the pins in cycle n with the engine idle (Table 8),
the Prepare of the next bin takes F in cycle n + 35. A write acknowledged
by cycle n + 34 reaches the next bin, one acknowledged in cycle n + 35
reaches the next bin or the one after, and one acknowledged from cycle
n + 36 on first reaches the bin after the next. When you set RUN, the lane
requests a Prepare at once. A TAIL write acknowledged before that Prepare's
33rd cycle reaches the first bin that arms, even if it was written in the
bin in which RUN was set.

R is read when a crossing loads the window counter, as OFFSET is read by
the samples, so a write of R meets the crossings in flight in the same way
(*Blustery-DET interface*, section Where requests meet). A run keeps the R
of its crossing.

A core reset returns F and R to 0 and clears the window counter. The held
copies of TT need no reset, because a tail crossing needs an armed bin, and
a bin armed after the reset was prepared after it. A register-port reset
alone leaves F, R, the counter and both copies of TT as they are, as it
leaves every collector register (section Resets).

In ``func`` mode, with F or R kept at 0 from a core reset on, the ECO gives
the frozen design's outputs at every functional port, bit for bit. There is no tail crossing,
and the added OR input stays 0. The only difference is that a write to
bits [15:0] of TAIL is kept and read back, where the frozen design ignores
it. The scan chains are longer, so in ``shift`` mode the scan outputs do
not match the frozen design's (section Scan chains after the ECO). An
equivalence run between the frozen and the ECO collector must hold
``scan_en`` at 0 and TAIL[15:0] at 0.

Cost
~~~~

Table 22 counts the added logic of one lane. The engine part stands beside
the lane's engine in its channel. The held TT, the comparator, the window
counter and the result register stand beside the S3 registers and the
exclusion counter's input. R is copied into a register beside each sample,
so that a sample presented before ``cfg_req`` meets the old R, as Table 16
of the interface requires. The flop counts are those of the patched RTL and
its synthesis, and the gate counts are estimates.

.. table:: Table 22: Logic added to each lane

   ================================================  =====  ============
   Item                                              Flops  Gates, about
   ================================================  =====  ============
   TAIL fields, write decode and read select         16     25
   T and the F = 0 bit held from the 33rd cycle      17     20
   Multiplier operand selects and step decode        0      30
   Prepared TT and its select                        16     20
   Held TT, loaded at the boundary                   16     16
   R carried beside the sample                       8      0
   Window counter with load, clear and zero test     8      30
   S3 comparator, result register and OR             1      35
   Total                                             82     176
   ================================================  =====  ============

In run R8 the synthesis of the patched collector with the project's settings
adds 1,594 cells and 328 flops to the frozen one's 56,413 cells, and 201 µm²
of cell area before the flops become scan flops. At 0.3645 µm² for a scan
flip-flop (SDFHx1), that is about 225 µm² a collector, or about 112 µm² in
each channel of 4,893 µm² (58.25 × 84 µm), which raises its density by about
2.3 points. From the collector placement's 55.2% in the west channel and
55.3% in the east one, that gives about 57.5% and 57.6%, below the 65% that
section Collector outline allows.

Scan chains after the ECO
~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO cannot add scan pins, so the 328 flops that it adds to a collector
are stitched by location into the collector's six chains, 54 or 55 to a
chain if they are spread evenly. That takes the collector from 7,456 to 7,784
flops (run R8).

.. table:: Table 23: Collector chains after the ECO (estimate)

   ==================  ======  ===================================  ============
   Chains              Count   Flops                                Scan ports
   ==================  ======  ===================================  ============
   Collector c         6       1,296 to 1,298 in each chain,        bits 6c to
                               7,784 in all                         6c + 5
   ==================  ======  ===================================  ============

Every chain stays well below the 2,000 flops of section Scan. A bit on a
collector's ``scan_in`` reaches its ``scan_out`` as many shift cycles later
than in the frozen collector as the ECO added flops to its chain, and the same
holds between the top's scan ports of each collector chain. The top's own
chains do not change. The ECO stitches each new flop into the chain of its
nearest flop, so the chains do not grow evenly. In run R8 they hold 1,260 to
1,342 flops, 17 to 100 more than in the frozen collector, and the scan shift
simulation of the ECO netlist uses the lengths that the ECO's stitching
reports.
