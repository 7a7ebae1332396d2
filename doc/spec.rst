Differential-delay tracker: specification
=========================================

The differential-delay tracker correlates the direct and the translated
copy of up to 32 GPS C/A signals. The direct copy is the signal as the
ground station receives it, and the translated copy is the same signal
relayed through a vehicle's translator. For every satellite and every
millisecond the chip reports the delay of the translated copy against the
direct one (translator group delay plus path difference) and the Doppler
of both. It is built in IHP SG13G2 with a 127.875 MHz core clock, which is
125 times the C/A chip rate and exactly five times the 25.575 MS/s sample
rate.

The chip top ``ddt_chip`` holds the pad ring, the two capture front ends,
the sequencer, the packet port and the measurement path. Four copies of one
hardened correlator partition ``ddt_corr`` serve eight satellites each.
Ports, registers and packets are given in the interface note.

Levels and units
----------------

==============  ======================================================  =========
Unit            Function                                                Level
==============  ======================================================  =========
ddt_capture     ADC capture, 512x16 buffer, pointers, overflow count    top (x2)
ddt_sequencer   block pacing, slips, passes, broadcast, gate enables    top
ddt_pkt_rx      packet-in capture, 16-entry FIFO, parser, CRC           top
ddt_config      top registers, configuration bus, soft resets           top
ddt_meas        record collection, measurement packets, 256x64 FIFO     top
ddt_pkt_tx      packet framer, divided clocks, pad registers            top
ddt_clock_ctrl  regional gates, test clock muxes                        top
ddt_reset_ctrl  reset synchronizers, soft reset pulses                  top
ddt_corr        partition: broadcast registers, engines, tracking       partition
ddt_engine      four time-shared slots, NCOs, correlators, drain        partition
ddt_nco         32-bit phase accumulator                                partition
ddt_ca_gen      C/A G1 and G2 generator step                            partition
ddt_epl         early, prompt and late correlators                      partition
ddt_lag_bank    32-lag complex correlator bank and drain bank           partition
ddt_track       seeds, lag powers, loops, records                       partition
==============  ======================================================  =========

``ENGINES`` in ``ddt_pkg`` sets the engines per partition (1 to 3,
planned 2). The partition is instantiated without parameter overrides.
SRAMs, clock gates, clock muxes, synchronizers and pads are behind the
wrappers ``ddt_sram_*``, ``ddt_clock_gate``, ``ddt_clock_mux``,
``ddt_sync``, ``ddt_reset_sync`` and ``ddt_pad_*``.

Memories
--------

==========================================  ==================================  =====
Use                                         Macro                               Count
==========================================  ==================================  =====
coherent lag sums, one per engine           RM_IHPSG13_2P_256x32_c2_bm_bist     8
partition store, one per partition          RM_IHPSG13_1P_512x32_c2_bm_bist     4
capture buffers                             RM_IHPSG13_2P_512x16_c2_bm_bist     2
measurement FIFO                            RM_IHPSG13_1P_256x64_c2_bm_bist     1
==========================================  ==================================  =====

Every read is registered beside its macro before any logic, because the
macros take 5.2 to 6.5 ns from clock to data at the slow corner. A wrapper
therefore returns read data in the second cycle after the request.

The partition store holds the noncoherent lag powers (256 words at ENGINES
= 2) and, above them, each slot's seed set, loop state and record copy. In
flip-flops these would take about 6,500 bits a partition, several times the
macro's area with their multiplexers. The store is
RM_IHPSG13_1P_256x32_c2_bm_bist at ENGINES = 1 and
RM_IHPSG13_1P_1024x32_c2_bm_bist at ENGINES = 3. At ENGINES = 3 the seed
sets have a memory of their own, RM_IHPSG13_1P_256x32_c2_bm_bist, because
in a pass in which all twelve slots load, the windows of the pass before
take about 60 of the store's 72 cycles and the staging reads another 33.
A_DLY and B_DLY are tied high, and memories are disabled while test_mode
is 1.

Clocks and modes
----------------

============== ========================== ============ ===============================
SDC clock      Source                     Period (ns)  Domain
============== ========================== ============ ===============================
clk_core       pin clk_core               7.820        everything not below
clk_adc_d      pin adc_d_clk              39.100       direct capture write side
clk_adc_t      pin adc_t_clk              39.100       translated capture write side
clk_pkt_in     pin pkt_in_clk             20.000       packet-in capture, FIFO write
clk_pkt_out    clk_core / 4               31.280       forwarded on pkt_out_clk
clk_pkt_out_q  clk_core / 4, one cycle on 31.280       packet-out data and frame
============== ========================== ============ ===============================

The ADC and packet-in clocks are asynchronous to the core. clk_pkt_out and
clk_pkt_out_q come from a divider on the ungated core trunk, which runs
whenever the core is out of reset.

In the mode ``func`` every clock runs at its period. In ``shift``,
test_mode and scan_en are 1, clk_core runs at 20 MHz, the clock muxes put
the ADC and packet-in registers on clk_core, every clock gate is open
through its test enable, and the memories are disabled. Reset
synchronizers and the partition's reset register stay off the scan
chains; with rst_n high they hold the logic out of reset during shift.

Block timing
------------

64 samples arrive every 320 core cycles. The sequencer replays each block
to the engines four times, one pass for each engine slot. A pass is 64
cycles with one sample of each stream per cycle, followed by at least 8
idle cycles, so a block takes 288 cycles and the sequencer keeps up with an
ADC up to 10% fast.

Capture. Each front end registers the pins on its ADC clock, packs two
samples into a 16-bit word (the earlier sample in bits 7:0) and writes the
buffer, one word every second sample, at word address (sample / 2) mod
512. The write pointer, a count of words with one wrap bit, crosses into
the core domain in Gray code through two-flop synchronizers, and the read
pointer crosses back. A word that would overwrite unread data is dropped
and counted in the overflow count. A sample is readable in the core once
the word that holds it has been written and its pointer has been
synchronized.

Start of a block. The sequencer keeps a read pointer in samples for each
stream and the number of readable samples ``avail``. It starts a block when
the previous block's four passes have been sent, the gate enables have been
steady for two cycles, and:

- the direct stream is not lost: every stream that is not lost has at
  least 64 readable samples (paced by the direct stream);
- only the direct stream is lost: the translated stream has 64 (paced by
  the translated stream);
- both are lost: 320 cycles have passed since the last block started
  (paced by the timer).

Slips. At the start of a block in which neither stream is lost, the
sequencer compares ``avail_t - avail_d``. At 4 or more it drops one
translated sample (the translated read pointer moves on by one) and sends
slip +1 (``01``); at -4 or less it repeats one (the pointer moves back by
one) and sends slip -1 (``11``). The threshold is 4 rather than 2 because
samples become readable in pairs. The signed slip count goes into every
measurement packet. A block takes at most one slip, so the translated ADC
clock must stay within one sample in 64 of the direct one, at 63/64 to
65/64 of its rate (1.56%). Beyond that the earlier stream gains a backlog
of a sample or more in every block until its buffer overflows. A window
move waits for a block without a slip (Replica steps), so the delay-locked
loop keeps the window centred only while the two clocks are less than 1/64
apart.

Lost streams. A stream is lost once 640 core cycles have passed since its
written sample count last grew by 64. While lost, its samples are broadcast as zero and
its read pointer follows its write pointer, so its buffer stays empty. It
is found again once 64 samples have arrived since it was marked lost. At
the first block after that, the sequencer moves its read pointer, without
a slip, so that its ``avail`` equals the other stream's (or, with the other
stream lost, to 64). Both counts are taken from one snapshot three cycles
before the start decision, and that block is still paced as while the
stream was lost. A capture soft reset marks its stream lost.

Time offset. For every block in which neither stream is lost, the
sequencer notes the core cycle at which the word holding each stream's
last sample of the block became readable, takes five cycles off a word
whose block-end sample is its first sample, and adds the translated time
minus the direct time to a signed 32-bit sum.

Arrival history. The sequencer keeps the arrival cycles of the last 16
words of each stream and looks a block's two end words up three cycles
after its start decision. A block is left out of the sum when 16 or more
words of either stream have arrived after its end word by then. With both
ADC clocks running within the limits above (each at most 10% fast against
the core clock, at any slower rate, and within one slip a block of each
other) at most 6 words can follow an end word:

- Every slot busy keeps every engine gate on, so nothing but the data holds
  a start back. Configuration writes open partition gates only, and a
  write of SLOT_ENABLE that leaves every slot enabled changes no gate.
- The next 32 words of a stream at most 10% fast take at least 290.9
  cycles, less one cycle of synchronizer jitter, which is more than the
  288 cycles of a block. A block therefore starts in the cycle in which the
  later stream's word makes 64 readable samples (65 after an odd number of
  slips), and that count is less than a quarter sample behind its ADC.
  Only with the translated stream later and repeating a sample, and both
  ADC clocks over 7.7% fast, can the 288 cycles decide instead, and then
  the later stream holds at most one word more.
- The earlier stream's count is up to 2.2 samples behind its ADC, because
  words come in pairs and the synchronizer adds up to a cycle. A slip is
  therefore certain once the true difference exceeds 6.2 samples, and the
  difference drifts by at most one sample a block, so ``avail_t -
  avail_d`` stays within 7 samples at a start (8 in the case above).
- The earlier stream then holds at most 72 samples (75), at most 4 words
  past its end word (5), and the translated stream at most 3, because its
  drop moves its end word on. At most one more word arrives in the three
  cycles before the lookup.

The adc_clocks run drives the ADC clocks to the edges of these limits with
every slot busy and configuration packets back to back, and holds the bound
of 6 words. The largest holdback there is 3 words (direct) and 2 words
(translated), and the difference of the readable counts stays within 6
samples, so no block comes near the 16 words that are kept.

Two cases outside these limits can leave blocks with both streams present
out of the sum:

- An ADC clock that stops for less than a block time, which the lost
  detection does not notice, and restarts leaves the other stream up to
  64 samples ahead, which slips take off at one sample a block. Its end
  words stay 16 or more words back for up to 32 blocks.
- An ADC clock that stops long enough for its stream to be lost leaves the
  other stream with the samples that arrived while the starts waited, up to
  640 cycles of them. The found stream is realigned to that count, and the
  backlog drains at 32 cycles a block, so the first blocks in which both
  streams are present again can be more than 16 words back.

Block number. A 24-bit count of blocks started since the reset of the
core, wrapping. Block 0 is the first block.

Broadcast
---------

Broadcast latency is fixed at 3 core cycles from the capture-buffer read
edge to every engine's sample register, within the budget of 4: the
capture output register beside the macro (one copy per partition), then
the partition's input register (one copy per engine), then the engine's
input register. Half-word select and lost-stream zeroing sit between the
capture output register and the partition port. Both streams take the same
stages, so lag 0 means the same broadcast cycle for both. The fourth cycle
of the budget is left for a repeater stage. Synthesis keeps the copies.

Engine
------

An engine time-shares four slots. Each slot keeps its context in
flip-flops and is worked on directly during its own pass, so no context is
copied between passes. All arithmetic is two's complement and wraps unless
saturation is stated.

Carrier rotation. For each sample with carrier phase ``phi`` (32 bits), the
index ``p = phi[31:29]`` selects ``C = COS[p]`` and ``S = SIN[p]`` with
COS = (2, 1, -1, -2, -2, -1, 1, 2) and SIN = (1, 2, 2, 1, -1, -2, -2, -1).
The rotated sample is ``ri = I*C + Q*S`` and ``rq = Q*C - I*S`` (7 bits
signed). The phase then advances by the rate: ``phi += rate``.

Code NCO and C/A generator. The code phase is a chip index (0 to 1022) and
a 32-bit fraction. Each sample uses the current chip; then ``frac += rate``
and a carry moves to the next chip: the previous chip takes the current
one, the current chip takes the generator's output, the index counts up
modulo 1023 and G1 and G2 step. A carry out of index 1022 is the code
epoch. G1 has feedback from bits 3 and 10, G2 from bits 2, 3, 6, 8, 9 and
10; both shift towards bit 10, and the generator's output is ``G1[10] xor
G2[a] xor G2[b]`` with the tap pair (a, b) of the PRN from the GPS
interface specification's table (PRN 1: 2 and 6, ... PRN 32: 4 and 9). Chip
0 of every PRN starts from all ones in G1 and G2. Chip value 0 is +1 and 1
is -1.

Direct correlators. Prompt is the current chip. Early is the next chip
when ``frac[31]`` is 1, else the current chip; late is the current chip
when ``frac[31]`` is 1, else the previous chip. The noise chip is the
generator's output with G2 taps 1 and 10, a code that no PRN of 1 to 32
uses. It is taken from the held generator state, which is that of the
next chip: ``G1[10] xor G2[1] xor G2[10]``. Each slot sums E, P, L and noise, I and Q, as 24-bit
values over its direct interval, which never overflow at L <= 8.

Translated path. The translated carrier advances by the direct carrier
rate plus the slot's translated delta ``tca_delta``. The translated code
NCO runs at the direct code rate. A 32-entry history ``h`` holds the
translated prompt chip of the last 32 replica steps, ``h[0]`` the newest.
Each sample shifts the current chip into ``h`` before the sums. Lag ``k``
adds ``h[k] * (ri, rq)`` into its I and Q sums (13 bits signed over one
pass). The translated noise sum, 24 bits, uses the noise chip of the
translated generator's held state. The rotated sample is registered in four kept
copies, each beside 16 of the 64 lag sums.

Replica steps. A sample normally takes one replica step: the current
translated chip is shifted into ``h``, the sums are formed, and then the
translated carrier and code NCO advance once. At the first sample of a
pass an adjustment ``a`` from -1 to 1 changes that. With a = 1, the current
chip is first shifted into ``h`` and both NCOs advance once, and then the
normal step follows. With a = -1, a copy of ``h[0]`` is shifted in instead
of the current chip, and neither NCO advances after the sums. ``a`` is the
block's slip (+1 for a dropped sample, -1 for a repeated one) when there
is one, else the pending window move of the delay-locked loop. A window
move that meets a slip waits for the next block. The window offset W
counts -a over all adjustments, so W rises when the replica is held back,
and the slot's slip count adds the slips.

Drain. At the end of each pass the 64 lag sums move to a drain bank, and
during the next 72 cycles they are added into the engine's 256x32 SRAM,
each word ``{I[15:0], Q[15:0]}`` with saturation to 16 bits. The word
address is ``{bank, slot[1:0], lag[4:0]}``. On the first pass of a lag
interval the drain writes without adding, which clears the bank. Port A
reads for the drain in the first 32 cycles of the 72-cycle frame after each
pass and for the tracking unit in the other 40; port B only writes, for the
drain.

Intervals. The direct interval of a slot ends at the end of its pass in
the block in which the L-th direct code epoch since the interval began
occurred. The lag interval ends likewise on the translated epochs, so lag
sums do not straddle translated data-bit edges. At the end of a direct
interval the engine hands the E, P, L and noise sums to the tracking unit
and clears them. At the end of a lag interval, once its last drain is
written, the bank flips and the engine hands the tracking unit the bank,
the block number, W, the slip count, both code phases (taken at the end of
that pass), both carrier rates and the translated noise sums.

Slot states. A slot whose PRN is 0 is idle: its NCOs hold, nothing
accumulates, and it makes no record. A seed load (interface note) sets the
context: carrier phases and rates from the seeds, ``tca_delta`` =
TCA_OFFSET, both code states, W, and zero for the slip count, the sums,
``h`` and the epoch counts. Its first direct and lag intervals begin with
the pass in which it loads. That pass takes no adjustment, not even the
block's slip, and its slip count starts at 0.

Tracking unit
-------------

One tracking unit per partition holds the seeds, forms lag powers, runs the
loops and writes the records. One shared pipelined 18 x 18 multiplier
serves squares and gains. ``sat16`` saturates to -32768..32767, and
``>>>`` is an arithmetic shift.

Direct loops, at each direct interval end with sums E, P, L (I and Q):

- ``x16 = sat16(x >>> DSHIFT)`` for each of the six sums;
- ``Epow = EI16^2 + EQ16^2`` and ``Lpow = LI16^2 + LQ16^2`` (unsigned 32,
  saturating), and ``dcode = sat18((Epow - Lpow) >>> 14)``;
- ``dcar = PQ16`` when ``PI16 >= 0``, else ``-PQ16`` (Costas, decision
  directed);
- ``freq += (ki * dcar) >>> 4``, then ``dca_rate = DCA_RATE seed + freq +
  ((kp * dcar) >>> 4)``;
- ``dco_rate = DCO_RATE seed + ((kc * dcode) >>> 4)``.

Products are of an 18-bit signed operand and the 16-bit unsigned gain, and
sums are 32-bit and wrap. The DCA_RATE and DCO_RATE seeds here, and
TCA_OFFSET in the frequency loop, are the values of the slot's last seed
load, not the registers as they stand, which the host may already have
written for the next set. With loops off (LOOP bit 16 at 0) no rate, ``tca_delta`` or window
changes, and ``freq`` and ``trim`` stay 0. After a restart ``freq``,
``trim``, the previous peak I and Q and the noncoherent count are 0.

Lag powers, at each lag interval end: for each lag k the word's ``I`` and
``Q`` give ``pow = (I^2 + Q^2) >> 6`` (unsigned), which is added into the
noncoherent word for the slot and lag, or written without adding on the
first interval of a noncoherent set. The noncoherent count is at most 64,
so the 32-bit word cannot overflow.

After the adds, over the noncoherent powers ``P[0..31]``:

- the peak lag ``k*`` is the first index of the largest power;
- fine delay: with ``k*`` at 0 or 31, or ``den = 2*(2*P[k*] - P[k*-1] -
  P[k*+1])`` equal to 0, it is 0; otherwise ``trunc((P[k*+1] - P[k*-1]) *
  128 / den)``, rounded toward zero, which lies in -64..64;
- translated noise power ``P = NI16^2 + NQ16^2`` with ``N16 = N >>> 8``,
  that is bits 23:8 of the 24-bit translated noise sums, at most 2^31 and
  written into the record in a floating form (Translated noise power
  below);
- frequency loop, from the peak lag's coherent I and Q (16 bits signed)
  of this interval (c) and of the slot's previous lag interval (p, zero
  after a restart): ``cross = sat18((Ip*Qc - Qp*Ic) >>> 14)`` and ``dot =
  Ip*Ic + Qp*Qc``, both from exact products and sums; the error ``ferr``
  is ``-cross`` when ``dot < 0`` and ``cross`` otherwise, the sign being
  applied after the shift and the saturation; ``trim += (kf * ferr) >>>
  4`` and ``tca_delta = TCA_OFFSET + trim``;
- when the set has N intervals, the delay-locked loop takes a window move
  a = +1 for ``k* < 16``, a = -1 for ``k* > 16`` and none for ``k* = 16``
  (the window moves toward the peak, lag 16 being its centre), and the
  next interval starts a new set. The move becomes the slot's pending move
  at block b + 8 and replaces one that still waits behind slips.

Record powers: the direct prompt power ``PI16^2 + PQ16^2`` (saturating
32 bits) and the direct noise power ``(DNI16^2 + DNQ16^2) >> 6`` (saturated
to 16 bits, with ``DN16 = sat16(DN >>> DSHIFT)``) are kept from the latest
direct interval. Each lag interval end gives one record (interface note).

Update timing. The loops apply their results at fixed blocks, so that the
results depend on the samples alone and not on the tracking unit's
latency. New direct and code rates from an interval that ended in block b
first act in the slot's pass of block b + 1. ``tca_delta`` and the window
move from a lag interval that ended in block b first act in block b + 8.
The tracking unit must deliver them in time, and an assertion fails if it
does not.

Frequency loop
~~~~~~~~~~~~~~

The translated replica's carrier runs at the direct carrier rate plus
``tca_delta``, and the frequency loop moves ``trim`` until it follows the
translated carrier. We write the peak lag's coherent sum of lag interval k
as ``A * d(k) * exp(j*theta(k))``. Here A is its magnitude in drain units
(at most 32767 per component), ``d(k)`` the data bit of the interval
(+1 or -1) and ``theta(k)`` the carrier phase left at the middle of the
interval. With a frequency error ``df`` (translated carrier minus replica,
in Hz), the phase moves by ``w = 2*pi*df*T`` between the middles of two
intervals, where T is L code periods (L ms at the nominal code rate,
within one block). Then

- ``cross = A^2 * d(k-1) * d(k) * sin(w) / 2^14``;
- ``dot = A^2 * d(k-1) * d(k) * cos(w)``;
- ``ferr = A^2 * sin(w) * sign(cos(w)) / 2^14``, in which the data bits
  cancel.

The product terms cannot reach the 18-bit limits: ``|Ip*Qc - Qp*Ic|`` is
at most ``2^30 + 32768*32767``, so ``cross`` lies within +-131070, and
neither the saturation nor the change of sign can overflow.

Gain. Within ``|w| < pi/2`` each lag interval moves ``trim`` by
``kf * A^2 * sin(w) / 2^18``. One unit of ``trim`` is ``fs / 2^32`` =
5.955 mHz of replica frequency (fs = 25.575 MHz), and the step is towards
the carrier, so for small errors it takes ``K * df`` off the error with

  ``K = 2*pi * fs * kf * A^2 * T / 2^50 = 1.427e-7 * kf * A^2 * T`` (T in s).

For example, A = 16384, kf = 7 and L = 1 give K = 0.27. The gain goes
with A^2, so the host sets kf for the signal level, as for the direct
loops. The discriminator sees half of each of the two intervals, so a
step acts on the next error at half strength: ``df(k+1) = df(k) - K *
(df(k-1) + df(k)) / 2``. The loop is stable for 0 < K < 2 and settles
without overshoot for K up to 6 - 4*sqrt(2) = 0.34. That the update acts
8 blocks into the next interval is left out of this; it is 2% of an
interval at L = 1.

Pull-in range. ``ferr`` has the sign of ``df`` while ``|w| < pi/2``, that
is for ``|df| < 1/(4*T)`` (250 Hz at L = 1, 250/L Hz in general). Beyond
that the sign of ``dot`` turns ``ferr`` over, and the loop settles at
``df = +-1/(2*T)``, a false lock 500/L Hz from the carrier, so the seeds
must put the replica within 1/(4*T) of the translated carrier. The
coherent amplitude itself falls with the error as ``|sinc(df*T)|``, to
0.90 of its peak at the edge of the pull-in range.

Data-bit edges. When the data bit changes between two intervals, ``cross``
and ``dot`` both change sign and ``ferr`` keeps its sign, so the step is
the one of an interval without an edge. With ``cross`` alone, as in
release 1.0, each such edge reversed the step. Lag intervals end on
translated epochs, so at L = 1 every bit edge falls between two
intervals. At a larger L an interval can hold an edge, and then has a
smaller A and gives a smaller step. At a low signal-to-noise ratio the sign of
``dot`` is sometimes wrong, which lowers the mean step below the figure
above.

Translated noise power
~~~~~~~~~~~~~~~~~~~~~~

The translated noise sums have no bound below their own 24 bits. A rotated
sample is at most 24 in magnitude (``|I|, |Q| <= 8`` and ``|C| + |S| =
3``), so n samples give ``|N| <= 24*n``. A lag interval ends with the
block that holds its L-th translated epoch, so at the nominal code rate it
holds at most ``L*25575 + 63`` samples. At L = 16, the longest that LOOP
allows, that is 409,263 samples and ``24*n`` = 9,822,312, above 2^23 =
8,388,608; from L = 14 on, samples that follow the noise code can drive
the sums to either end of their range. The record therefore takes the
whole range. ``N16 = N >>> 8`` lies in -32768..32767, so the store word
that carries the two sums from the record copy to the power cannot
saturate, and ``P = NI16^2 + NQ16^2`` is at most 2^31 (both sums at
-32768).

No 16-bit linear field holds that range together with the thermal floor,
which lies near P = 16 at L = 1 (below). The record's 16 bits therefore
hold P in a floating form, an exponent e in bits 15:14 and a mantissa m in
bits 13:0, with P about ``m * 64^e``:

====================  ===  ============
P                     e    m
====================  ===  ============
below 2^14            0    P
2^14 to 2^20 - 1      1    ``P >> 6``
2^20 to 2^26 - 1      2    ``P >> 12``
2^26 to 2^31          3    ``P >> 18``
====================  ===  ============

The shifts truncate. The largest P, 2^31, gives e = 3 and m = 8192 (field
0xE000), so the field cannot saturate. Below 2^14 it is exact. Above, m is
at least 256, so ``m * 64^e`` lies below P by less than 64^e, which is
less than 1/256 of P (0.017 dB). The tracking unit forms the field from
the sum of the two squares by testing bits 31:26, 25:20 and 19:14 for
zero and selecting one of four bit fields.

Resolution. One unit of P is 2^16 of ``NI^2 + NQ^2``. Noise of sigma
quantizer steps per component gives about ``10 * sigma^2 * n``, which is
1.0e6 at sigma = 2 and L = 1 (P about 16) and 1.7e7 at L = 16 (P about
250), both in the exact range. There the resolution is set by the
truncation of the sums to N16 and not by the field: at L = 1 each N16 is
a few units. The power of a single interval spreads about as widely as
its mean in any case, since it is the square of two Gaussian sums. The
largest P at L = 1, from inputs that follow the noise code at full scale
(``|N| <= 24*n`` per sum), is 2 * 2403^2 = 1.15e7, 59 dB above that
floor.

Gold cross-correlation. The noise code (G1 xor G2 taps 1 and 10) belongs
to the same Gold family as PRN 1 to 32, so against each of them it
correlates at -1, -65 or 63 of 1023 at whole-chip shifts. The noise chip
is that of the next chip, and a satellite at peak lag ``k*`` is ``k*/25``
chip behind the replica's current chip, so the noise correlator meets it
at a shift of ``1 + k*/25`` chips (1 to 2.24 over the window), between
the whole-chip values. The largest level is 65/1023, 23.9 dB below the
prompt power, for PRN 6, 10, 21, 23, 25, 26 and 27 at ``k*`` = 0 and PRN
15 and 32 at ``k*`` = 25. At the window centre (``k*`` = 16) it is at
most 42/1023, 27.7 dB below, for PRN 15 and 32. With a rotated
amplitude of at most 24 per sample, the strongest satellite gives ``|N|
<= 65/1023 * 24 * n``: 39,100 at L = 1 (P about 23,000, e = 1) and
624,100 at L = 16 (P about 5.9e6, e = 2). The cross-correlation grows
with n while thermal noise grows with the square root of n, so it stays a
limit of the field and shows at every L. At the 65/1023 level a
satellite of 0.45 quantizer steps gives ``|N|`` of about 1,600 at L = 1,
of the order of the thermal noise at sigma = 2 (about 1,000 rms).

Clock gating
------------

A trunk runs from the clock pad at the southwest corner to seven regional
gates: one at each partition entry, and one each for the capture,
packet and measurement regions. Behind each partition entry is a gate for
every engine; the tracking unit is behind the partition gate only.

Gate enables come from the sequencer's gate-enable registers, which are
ordinary leaves on an ungated branch, each placed beside its gate. eng_en
runs from a sequencer register beside the partition's port corner
straight to the engine gates. The rules:

- an engine gate is on while one of its slots is enabled in SLOT_ENABLE,
  and stays on after that until its partition's busy is low;
- a partition gate is on while one of its engine gates is on, while busy
  is high, and from 3 cycles before until 2 cycles after each
  configuration write to it;
- the capture, packet and measurement gates are on out of reset;
- every gate is on while the reset of the logic behind it is active, and
  in scan shift.

A gate that turns on for a slot does so at least two cycles before the
first pass that needs it. The sequencer changes eng_en only between blocks,
never while a pass is in the partition's broadcast registers, and holds it
on while the array is in reset.

Resets
------

rst_n asserts asynchronously and is released through a reset synchronizer
in each domain (core, direct ADC, translated ADC, packet in). Soft resets
from the SOFT_RESET register reset each capture front end, the correlator
array and the measurement path alone; their lengths are in the interface
note and cover the synchronizer, the gate enable, the gate and the
partition's reset register. A port never accepts a transfer while the logic
behind it is in reset.

With test_mode at 1 every unit reset and the reset input of each ADC
domain take rst_n alone, so that no reset in the scan configuration comes
from a register on a chain and the tester controls them all from the pin.
The soft reset pulses still run there. The sequencer takes the capture
pulses as data, as in the functional mode, and marks each stream lost, and
the array pulse holds the gates on, which test_mode already does. What this
gives at the pins is in the interface note, under Resets.

Scan
----

Full scan with 8 chains at the chip. Each partition has two chains and the
scan ports in its RTL. Chip chain c is a top segment followed by chain
c mod 2 of partition c / 2, with a lockup latch at every level and domain
boundary. No chain ends on a synchronizer's first stage.

Floorplan
---------

The partitions sit in the four quadrants, on either side of the top
region, a horizontal band through the middle of the core. A plain channel
between the partition columns carries the north and south pads' wires to
the band. One partition layout is placed as R0 (northwest), MY
(northeast), MX (southwest) and R180 (southeast), so that its ports, all on
one edge at one corner, face the centre of the band. The band holds, west
to east, the direct capture and its SRAM, the translated capture SRAM, the
sequencer, gates and pad registers of the north and south pads at the
centre, and the measurement assembler and its FIFO. Inside a partition
(R0, ports at the southeast corner) engine 0's SRAM lies along the north
edge as R0 and engine 1's along the south edge as MX, pins inward, each
lag bank in front of its SRAM, the noncoherent SRAM beside engine 0's, and
the tracking unit between the engines towards the port corner. No macro is turned by 90 degrees.

============  =======================================================
Edge          Signal pads
============  =======================================================
west          adc_d_clk, adc_d_data[7:0], clk_core at the south end
south         adc_t_clk, adc_t_data[7:0]
north         pkt_in_clk, pkt_in_data, pkt_in_frame, pkt_out_clk, pkt_out_data, pkt_out_frame
east          rst_n, test_mode, scan_en, scan_in[7:0], scan_out[7:0]
============  =======================================================

Power
-----

Partitions have Metal1 rails tied by via stacks to a vertical TopMetal1
grid, which forms the block pins, and horizontal Metal5 straps across the
SRAMs' vertical Metal4 supply pins. The top has a core ring and a TopMetal1
and TopMetal2 grid fed from the supply pads, and joins the partitions from
TopMetal2. The static IR-drop limit of 3% per rail is shared as 1% inside a
partition and 2% at the top.

Targets
-------

======================================================  =====================
Target                                                  Value
======================================================  =====================
core clock, slow corner (1.08 V, 125 C, 5% OCV)         7.820 ns
setup and hold uncertainty                              250 ps, 50 ps
insertion delay, core pad to any flop                   at most 5.9 ns
skew within a partition, across the core domain         0.5 ns, 0.8 ns
trunk arrival at the four partition-entry gates         within 150 ps
broadcast, capture-buffer read to every engine          at most 4 cycles
regional and engine gate enables                        one cycle
utilization, partitions and top                         64%, 62%
plain channels                                          at most 40 um
static IR drop per rail                                 3%
reports with 32 slots busy                              32 per millisecond
======================================================  =====================
