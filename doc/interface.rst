Lensing-PLR interface
=====================

Lensing-PLR correlates 6-bit I and Q samples from an external ADC against the
hopping bursts of up to 16 pseudolites, closes a code loop and a carrier loop
on each, and writes one measurement record per channel and epoch into a FIFO
that a host drains over SPI. This document states what is seen at the pins and
in the registers, fully enough to build a testbench from it. The floorplan,
clocking and pipeline are in the plan.

Pins
----

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     - own
     - core clock, 133 MHz (7.518 ns); scan clock in shift mode
   * - ``smp_clk``
     - in
     - own
     - sample clock, 33.25 MHz, forwarded by the ADC
   * - ``smp_i[5:0]``, ``smp_q[5:0]``
     - in
     - ``smp_clk`` rising
     - samples, two's complement
   * - ``agc_gain[5:0]``
     - out
     - ``smp_clk`` rising
     - gain word for the front end
   * - ``epoch``
     - out
     - ``smp_clk`` rising
     - epoch marker, one sample clock wide
   * - ``spi_sck``
     - in
     - own
     - SPI clock, up to 20 MHz, low while idle
   * - ``spi_cs_n``
     - in
     - ``spi_sck`` rising
     - SPI select, active low; high also resets the SPI frame
   * - ``spi_mosi``
     - in
     - ``spi_sck`` rising
     - SPI data in
   * - ``spi_miso``
     - out
     - ``spi_sck`` rising
     - SPI data out
   * - ``irq``
     - out
     - none
     - interrupt, active high, level
   * - ``rst_n``
     - in
     - none
     - chip reset, active low, asynchronous assertion
   * - ``test_mode``
     - in
     - static
     - 1 in scan test only
   * - ``scan_en``
     - in
     - ``clk``
     - scan shift enable, 1 to shift and 0 for a capture pulse, in scan test only
   * - ``scan_in[3:0]``
     - in
     - ``clk``
     - scan chain inputs
   * - ``scan_out[3:0]``
     - out
     - ``clk``
     - scan chain outputs, 0 while ``test_mode`` is 0

In functional operation ``test_mode`` and ``scan_en`` are 0. ``irq``,
``agc_gain``, ``epoch`` and ``spi_miso`` hold their reset values while
``test_mode`` is 1.

Sample input
------------

Samples are taken on every rising edge of ``smp_clk`` into an input FIFO of 8
entries. The core takes one sample from the FIFO whenever one is there and at
least four ``clk`` cycles have passed since the last one, so it keeps up with
any sample clock up to a quarter of the core clock. A faster sample clock is
not supported and samples lost to a full FIFO are not counted.

Time base
---------

Samples are counted in slots and slots in frames. All channels share the slot
boundaries. A 32-bit frame number counts frames.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Range
     - Source
   * - slot length
     - 1,024 to 65,535 samples
     - ``SLOT_LEN``, smaller values act as 1,024
   * - frame length
     - 8 to 64 slots
     - ``FRAME_LEN``, clamped to the range; in all-slot operation bits [2:0]
       are taken as 0
   * - frame number
     - 32 bits, wraps
     - ``FRAME_NUM``

An epoch holds exactly eight dumps of every enabled channel. In hopping
operation a channel dumps once a frame, at the end of its burst slot, so an
epoch is eight frames. In all-slot operation every channel dumps at the end of
every slot, so an epoch is eight slots and a frame holds a whole number of
epochs. Epochs alternate between two buffers (0, 1), and the dump index (0 to
7) is the frame (hopping) or slot (all-slot) count within the epoch.

Settings are latched in one step. At the start of every frame that is followed
by an epoch start (the eighth frame of a hopping epoch, or every frame in
all-slot operation) the written values of ``SLOT_LEN``, ``FRAME_LEN``,
``CTRL.ALL_SLOT``, ``CH_ENABLE``, ``CH_UNGATED``, the pending ``CH_START`` bits
and a pending ``FRAME_NUM`` load are taken. The burst slots of the next frame
are then computed with them, and they take effect together at the next frame
start, which starts an epoch. A write that arrives after that point waits for
the next one. Before the time base first runs, the settings are taken directly.

Sample correction. ``SAMPLE_CORR`` is a signed count from -512 to 511. It is
taken at the start of the last slot of a frame, that slot is made
``SLOT_LEN + SAMPLE_CORR`` samples long, and the register returns to 0. The
host uses it to align the frame to the transmitters after acquisition and to
follow the drift of its reference against theirs. A channel's dump in that slot
holds the corrected number of samples.

Start. After ``rst_n`` the control bit ``CTRL.CORE_RESET`` is 1 and the core
is idle. When the host clears it, the settings are taken, the first frame's
burst slots are computed for the frame number last written to ``FRAME_NUM``
(0 after ``rst_n``), whether or not an earlier start has used it, and the time
base starts with the next sample: slot 0 of that frame, dump index 0 of epoch
buffer 0. Every enabled channel then starts as after ``CH_START``.

Hop schedule
------------

The hop table is a 256 x 32 memory written through ``HOP_ADDR`` and
``HOP_DATA``. Word ``c`` (0 to 15) holds channel ``c``'s seed and words 128 to
255 hold the mixing table ``T``. A channel's burst slot in frame ``F`` is:

.. code-block:: text

   x = seed[c] ^ F
   repeat 4 times:
       x = x ^ (T[x[31:25]] & 0x00FFFFFF)
       x = (x << 8) | (x >> 24)             # rotate left by 8
   burst_slot = x mod frame_length          # unsigned

A channel accumulates a sample only while it is gated on: it is enabled, the
time base runs, neither the core reset nor the sample path reset is active, and
either it is ungated (``CH_UNGATED``) or the sample lies in its burst slot. The
gate acts on the first and last sample of the slot. Seeds and table words are
read when the scheduler computes a frame, at the start of the frame before, so
the host writes them before the ``CH_START`` that uses them.

Correlation
-----------

Each channel has a carrier NCO phase ``theta`` and frequency word, a code NCO
phase ``phi`` and frequency word, all 32 bits and unsigned, a half-chip index
``m`` from 0 to 2,045, and six 24-bit accumulators. Per sample ``n`` and
channel, while the time base runs:

.. code-block:: text

   k      = theta[31:29]
   cos_t  = [ 3,  1, -1, -3, -3, -1,  1,  3][k]
   sin_t  = [ 1,  3,  3,  1, -1, -3, -3, -1][k]
   i_w    = I*cos_t + Q*sin_t
   q_w    = Q*cos_t - I*sin_t
   for X, h in (E, m+1), (P, m), (L, m-1):          # h taken mod 2046
       chip = +1 if code[h >> 1] == 0 else -1
       if gated on: acc_IX = sat24(acc_IX + chip*i_w); acc_QX = sat24(acc_QX + chip*q_w)
   if this sample ends the channel's dump slot: dump = acc; acc = 0
   theta = theta + carrier_freq                     # mod 2^32
   phi   = phi + code_freq                          # mod 2^32
   if phi wrapped: m = (m + 1) mod 2046

``sat24`` clamps to -8,388,608 and 8,388,607. ``code`` is the 1,023-chip Gold
code of the channel: G1 is x^10 + x^3 + 1 started at all ones, G2 is x^10 + x^9
+ x^8 + x^6 + x^3 + x^2 + 1 started at the channel's ``CODE_SEED`` (non-zero),
each shifted once per chip with stage 10 as output, and ``code[j]`` is the XOR
of the two outputs for chip ``j``. Chip 0 is the XOR of the two start states'
stage 10 bits. A shift moves stage ``n`` to stage ``n + 1`` and puts the XOR of
the tapped stages (3 and 10 for G1; 2, 3, 6, 8, 9 and 10 for G2) into stage 1.
Bit ``i`` of ``CODE_SEED`` is G2 stage ``i + 1``, so bit 9 is the output stage.

A channel start (``CH_START``, or the time base starting) sets ``theta``,
``phi`` and ``m`` to 0, the code to chip 0, the frequencies to ``CARR_INIT``
and ``CODE_INIT``, and clears the accumulators, the channel's loop state and its
stored dumps. The next record of the channel carries the start flag.

Measurement instant. On the sample that ends a channel's eighth dump of an
epoch, its ``theta`` and code phase ``{m[10:0], phi[31:11]}`` after that
sample's update are latched. That sample is the measurement time of the
epoch's record.

Loop
----

The loop processor handles one channel at a time, in the order in which their
eighth dumps are written (lowest channel first when they end together). It sums
the eight stored dumps of the epoch (an entry not written since the channel's
start counts as zero) into ``SIE, SQE, SIP, SQP, SIL, SQL``
(27-bit signed), then:

.. code-block:: text

   env(a, b) = max(|a|, |b|) + (min(|a|, |b|) >> 1)
   E = env(SIE, SQE);  P = env(SIP, SQP);  L = env(SIL, SQL)
   e_dll = ratio(E - L, E + L)
   e_pll = ratio(SQP if SIP >= 0 else -SQP, |SIP|)

   ratio(num, den):
       s = max(0, bitlength(den) - 24)
       if (den >> s) == 0: return 0
       q = min(32767, ((|num| >> s) << 15) // (den >> s))
       return q if num >= 0 else -q

Both errors are Q15 fractions. With ``LOOP_GAIN`` shifts ``kp``, ``ki``,
``kd``, ``ka`` and ``f`` the carrier integrator (from ``CARR_INIT`` at the
first update after a start), all words 32 bits and modulo 2^32:

.. code-block:: text

   ep = sext(e_pll) << 16  if CARR_ON else 0
   ed = sext(e_dll) << 16  if CODE_ON else 0
   f  = f + (ep >>> ki)
   carrier_freq = f
   carrier phase step = ep >>> kp, added to theta once
   code_freq = CODE_INIT + ((f - CARR_INIT) >>> ka if AID_ON else 0) + (ed >>> kd)

The lane takes the new words at its next visit to the channel after the loop
processor writes them, which is the channel's next sample. At that visit the
wipe-off uses the old phase, and the carrier phase step and the new frequency
words enter that visit's NCO step. At the rated sample clock, from the lane's
last dump of the epoch to that visit takes at most 56 core cycles when no
other channel is queued.

Measurement records
-------------------

Each channel writes four words per reported epoch. Epoch ``e`` of a channel
(counted from 0 after its start) is reported when ``e mod (DECIM + 1)`` is 0.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Content
   * - 0
     - [31:28]
     - 0xA, record marker
   * -
     - [27]
     - start flag, the channel's first record written after a start, so the
       flag of a dropped record moves to the next one
   * -
     - [26:23]
     - channel
   * -
     - [22:16]
     - epoch count ``e`` modulo 128
   * -
     - [15:0]
     - prompt envelope ``P >> 8``, saturated to 65,535
   * - 1
     - [31:0]
     - code phase ``{m[10:0], phi[31:11]}`` at the measurement time
   * - 2
     - [31:0]
     - carrier phase ``theta`` at the measurement time
   * - 3
     - [31:16], [15:0]
     - ``e_dll``, ``e_pll``

A record is written only when four FIFO entries are free. Otherwise it is
dropped whole, ``DROPS.RECORDS`` counts it and ``STATUS.OVERFLOW`` is set.
The FIFO holds 256 words.

SPI
---

SPI mode 0, MSB first. A frame starts with ``spi_cs_n`` falling and carries a
command byte (bit 7 = read, bits 6:0 = word address) and then 32-bit words.
Rising ``spi_sck`` edges are numbered from 1 in each frame. ``spi_mosi`` is
sampled on rising edges. ``spi_miso`` changes just after the rising edge on
which the host samples the previous bit, and the host samples it on the next
rising edge.

.. list-table::
   :header-rows: 1

   * - Edges
     - Write frame
     - Read frame
   * - 1 to 8
     - command
     - command
   * - 9 to 16
     - word 0, bits 31 to 24
     - turnaround, ``spi_miso`` undefined
   * - 17 to 48
     - ...
     - word 0, bit 31 sampled at edge 17, bit 0 at edge 48
   * - 32k + 9 to 32k + 40 (write), 32k + 17 to 32k + 48 (read)
     - word k
     - word k

The address advances by one after each word, from 0x7F to 0x00, except at
``HOP_DATA`` and ``MEAS_DATA``, which stay. A write word takes effect once its
32nd bit is in. A read word is sampled in the core when its request reaches
it, about ten core cycles after the edge that ends the command or the previous
word. A write frame cut short by ``spi_cs_n`` loses its partial word.

``HOP_DATA`` reads fetch the word at ``HOP_ADDR`` ahead of time without side
effect, and ``HOP_ADDR`` advances only once a word has gone out in full, so a
word cut by ``spi_cs_n`` is read again in the next frame.

``MEAS_DATA`` reads burst. The FIFO's read pointer advances on the edge at
which the host samples bit 0 of a word, and the next word is loaded on that
edge. A frame cut before that edge leaves the word in the FIFO, and the next
frame sends it again. An empty FIFO, or one whose core is in reset, reads as 0
and does not advance. Since a record's word 0 is never 0, the host can also
skip empty reads.

Between frames ``spi_cs_n`` must be high for at least 100 ns.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Addr
     - Name
     - Access
     - Reset
     - Bits
   * - 0x00
     - ``ID``
     - R
     - 0x504C5202
     - identification and revision, see below
   * - 0x01
     - ``CTRL``
     - RW
     - 0x00000001
     - [0] ``CORE_RESET``, [1] ``SAMPLE_RESET``, [2] ``ALL_SLOT``,
       [3] ``IRQ_LEVEL_EN``, [4] ``IRQ_OVERFLOW_EN``
   * - 0x02
     - ``STATUS``
     - R, W1C
     - 0
     - [8:0] FIFO level in words, [9] ``OVERFLOW`` (sticky, write 1 to clear),
       [10] level reached (level at least ``IRQ_LEVEL``, whatever
       ``IRQ_LEVEL_EN`` says), [11] time base running
   * - 0x03
     - ``SLOT_LEN``
     - RW
     - 1,024
     - [15:0], reads back as written
   * - 0x04
     - ``FRAME_LEN``
     - RW
     - 8
     - [6:0], reads back as written
   * - 0x05
     - ``FRAME_NUM``
     - RW
     - 0
     - write: frame number of the next epoch start; read: current frame while
       the time base runs, otherwise 0
   * - 0x06
     - ``SAMPLE_CORR``
     - RW
     - 0
     - [9:0] signed, one-shot
   * - 0x07
     - ``IRQ_LEVEL``
     - RW
     - 256
     - [8:0] FIFO level at which ``irq`` rises
   * - 0x08
     - ``DECIM``
     - RW
     - 0
     - [7:0]
   * - 0x09
     - ``DROPS``
     - R, W clears
     - 0
     - [15:0] samples dropped, [31:16] records dropped, each saturating
   * - 0x0A
     - ``AGC``
     - RW
     - 0x20000020
     - [5:0] manual gain, [6] automatic, [15:8] high count, [23:16] low
       count; read [29:24] current gain
   * - 0x0B
     - ``CH_START``
     - W
     - 0
     - [15:0] one per channel, reads the pending bits
   * - 0x0C
     - ``CH_UNGATED``
     - RW
     - 0
     - [15:0]
   * - 0x0D
     - ``CH_ENABLE``
     - RW
     - 0
     - [15:0]
   * - 0x0E
     - ``HOP_ADDR``
     - RW
     - 0
     - [7:0], advances after each ``HOP_DATA`` word sent or received in full
   * - 0x0F
     - ``HOP_DATA``
     - RW
     - none
     - hop table word at ``HOP_ADDR``
   * - 0x10
     - ``MEAS_DATA``
     - R
     - none
     - measurement FIFO
   * - 0x11
     - ``LOOP_GAIN``
     - RW
     - 0
     - [4:0] ``kp``, [9:5] ``ki``, [14:10] ``kd``, [19:15] ``ka``,
       [29] ``AID_ON``, [30] ``CODE_ON``, [31] ``CARR_ON``
   * - 0x12
     - ``PERF_SAMPLES``
     - R, W clears 0x12 to 0x15
     - 0
     - samples that enter the correlators
   * - 0x13
     - ``PERF_CYCLES``
     - R
     - 0
     - core cycles while the time base runs, less those in which the input
       FIFO is empty and four cycles have passed since the last sample
   * - 0x14
     - ``PERF_UPDATES``
     - R
     - 0
     - channel updates made by the lanes
   * - 0x15
     - ``PERF_LOOP_LAT``
     - R
     - 0
     - [15:0], largest count of core cycles from a lane writing a channel's
       eighth dump of an epoch to the lane taking that channel's loop update,
       over updates for which the loop processor was idle when the channel
       became ready, saturating at 65,535
   * - 0x40 + 4c
     - ``CARR_INIT[c]``
     - RW
     - 0
     - carrier frequency word at start
   * - 0x41 + 4c
     - ``CODE_INIT[c]``
     - RW
     - 0
     - code frequency word at start, and base of the code loop
   * - 0x42 + 4c
     - ``CODE_SEED[c]``
     - RW
     - 1
     - [9:0] G2 start state, read only at a start

Other addresses read 0 and ignore writes. Undefined bits read 0.

ID. The upper three bytes of ``ID`` are fixed and the low byte is the
revision, which changes with each release that software must tell apart:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - [31:8]
     - fixed
     - 0x504C52
   * - [7:0]
     - revision
     - 0x01 in releases 1.0 to 1.3 (``ID`` reads 0x504C5201), 0x02 in
       releases 1.4 and 1.5 (0x504C5202)

In release 1.0, ``PERF_LOOP_LAT`` can miss an update when the samples at an
epoch end are popped five core cycles apart. Releases 1.1 to 1.3 have the fix
but read the same revision, so software must treat every part that reads
revision 0x01 as one that may have that fault. Up to release 1.4 the FIFO
level can read a wrong value, with ``irq`` high, for one core cycle of a core
reset with unread records. Software that ignores ``irq`` and ``STATUS`` while
it holds ``CTRL.CORE_RESET`` set runs on every release, so release 1.5 keeps
revision 0x02.

A disabled channel neither accumulates, dumps nor reports, and its NCOs keep
running. A channel disabled at an epoch start still gets the record and the
update of the epoch that ended there. A channel that is enabled without a
``CH_START`` carries on from that state, its epoch count included, and the
epochs in which it was disabled are not counted, so the host starts every
channel that it enables.

``CH_START`` bits are set by writing 1 and cleared when they are latched, at
the start of the frame before the epoch start that applies them. A start
reaches the lanes and the loop processor with the first sample of the new
epoch and discards the channel's dumps of the epoch that has just ended, so
that epoch gives the channel no update. It gives no record either, unless the
loop processor has begun writing that record before that first sample
arrives. With no other channel queued, that takes about 46 core cycles from
the epoch's last sample, so the record comes only when the sample clock pauses
there or is slower than one sample per 46 core cycles. Such a record comes
before the start-flagged one and carries no start flag.

``CARR_INIT``, ``CODE_INIT`` and ``DECIM`` are read when the loop processor
uses them, so the host changes a channel's initial values only while the
channel is disabled or ahead of its ``CH_START``. ``irq`` is high while
``OVERFLOW`` and ``IRQ_OVERFLOW_EN`` are set, or the FIFO level is at least
``IRQ_LEVEL`` and ``IRQ_LEVEL_EN`` is set.

AGC. In automatic mode the gain starts at the manual value and is changed at
the end of every 1,024 samples: down by one (not below 0) if more than the
high count of them had ``|I| >= 24`` or ``|Q| >= 24``, up by one (not above 63)
if fewer than the low count did. When both hold, the gain goes down. The
blocks of 1,024 samples are counted from the switch to automatic mode and from
the end of a sample path reset, over every sample taken, also in the core
reset. In manual mode the gain is the manual value. Switching to automatic mode
starts from the manual value, and a manual value written while in automatic
mode is taken at the next switch.

``agc_gain`` shows a new gain (``AGC[29:24]``) on the third or fourth rising
edge of ``smp_clk`` after it changes. A change that comes before ``agc_gain``
has shown the one before it waits for that one and shows three edges after it,
so within six edges, and a gain that is replaced while it waits is never
shown.

Epoch output. ``epoch`` is high for one sample clock for each epoch start,
the first one being the start of the time base. It
rises on the fourth or fifth rising edge of ``smp_clk`` after the one that
took the epoch's first sample. For an epoch that starts on a zero sample of the
sample path reset, it rises on the fourth or fifth rising edge of ``smp_clk``
after the core cycle that takes that sample. Epoch starts that pass while
``smp_clk`` is stopped, which only a sample path reset allows, give one pulse
once it runs again if their number is odd and none if it is even.

Conflicts
---------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - host ``HOP_DATA`` access and a scheduler read
     - the host goes first; the scheduler reads a cycle later
   * - loop processor read and a dump write on the accumulation memory
     - the read goes first; the dump waits, and with all 16 channels dumping
       together the last one is written within 24 cycles
   * - two channels ready for the loop processor
     - lower channel first
   * - a setting written after its latch point
     - taken at the next latch point
   * - ``CH_START`` and ``CH_ENABLE`` clear on one channel
     - the channel is disabled; the start is taken when it is enabled
   * - record write with fewer than four free entries
     - dropped whole and counted
   * - ``STATUS`` write of 1 to ``OVERFLOW`` as a new overflow occurs
     - ``OVERFLOW`` stays set
   * - ``DROPS`` write as a sample or a record is dropped
     - the drop is counted, so that field reads 1, also when it stood at
       0xFFFF (releases 1.0 to 1.3 lose the drop and read 0)

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Keeps
     - Minimum length
     - First access after it
   * - ``rst_n`` low
     - everything; ``CTRL.CORE_RESET`` is set
     - nothing
     - 150 ns, with ``clk`` and ``smp_clk`` running
     - a SPI frame that starts after ``spi_cs_n`` has been high for 100 ns
       since the release; reads give reset values
   * - ``CTRL.CORE_RESET`` 1
     - lanes, scheduler, time base, accumulation and loop state, valid bits;
       stops measurement writes; the FIFO level reads 0 within four core
       cycles (release 1.5)
     - registers, hop table, crossings
     - one SPI frame; the FIFO is flushed in the first frame after the write
       that sets it
     - ``MEAS_DATA`` reads 0 until a new record; time base restarts as at start
   * - ``CTRL.SAMPLE_RESET`` 1
     - AGC (gain back to the manual value); samples are dropped and counted
     - time base, NCOs and loops, which run on zero samples, gated off, at
       one sample every four core cycles
     - one sample
     - the next sample taken after the clear enters the correlators
   * - ``spi_cs_n`` high
     - SPI bit counter, command, shift register
     - everything else
     - 100 ns
     - a new command at edge 1

While ``rst_n`` is low, ``irq`` and ``epoch`` are 0 and ``agc_gain`` is 32.
Since ``CTRL.CORE_RESET`` is set by ``rst_n``, ``DROPS`` counts the samples
taken from the release on until the host clears it. The performance counters
run while the time base runs, so a host reads a consistent set while the core
reset is set, or once the sample clock has stopped outside a sample path
reset. In a sample path reset the time base runs on without samples, so with
``smp_clk`` stopped ``PERF_UPDATES`` adds 16 for each zero sample and
``PERF_CYCLES`` counts three cycles in four.
Samples taken during the core or sample path reset are dropped and counted in
``DROPS``. A ``rst_n`` release in the middle of a SPI frame takes effect at
the next frame. While the core reset is set the time base stops, and it
restarts from the frame number last written to ``FRAME_NUM`` (0 after
``rst_n``) when the reset is cleared.
