Interfaces
==========

This note gives what is seen at the chip's pins and at the partition's
ports, the registers and the packet formats. It is written so that a
testbench can be built from it without the RTL. Sizes are for ENGINES = 2.

Chip pins
---------

All signal pins are 3.3 V pads on IOPadIn and IOPadOut30mA cells.

=================  ====  ===========  ===================================================
Pin                Dir   Clock        Function
=================  ====  ===========  ===================================================
clk_core           in    --           core clock, 127.875 MHz (20 MHz in scan shift)
rst_n              in    async        chip reset, active low
test_mode          in    static       1 selects the scan configuration
scan_en            in    clk_core     1 shifts the scan chains
scan_in[7:0]       in    clk_core     scan chain inputs
scan_out[7:0]      out   clk_core     scan chain outputs (0 in the functional mode)
adc_d_clk          in    --           direct ADC clock, 25.575 MHz
adc_d_data[7:0]    in    adc_d_clk    direct sample: [7:4] I, [3:0] Q, two's complement
adc_t_clk          in    --           translated ADC clock, 25.575 MHz
adc_t_data[7:0]    in    adc_t_clk    translated sample, as adc_d_data
pkt_in_clk         in    --           packet-in clock, 50 MHz
pkt_in_frame       in    pkt_in_clk   high for every byte of a packet
pkt_in_data[7:0]   in    pkt_in_clk   packet byte
pkt_out_clk        out   --           forwarded packet-out clock, clk_core / 4
pkt_out_frame      out   pkt_out_clk  high for every byte of a packet
pkt_out_data[7:0]  out   pkt_out_clk  packet byte
=================  ====  ===========  ===================================================

Every input is sampled on the rising edge of its clock. The ADC inputs
are valid from 2 ns to 17 ns after the rising edge of their clock that
launched them, and the packet-in inputs from 1.5 ns to 9 ns.

Packet-out data and frame change one core cycle (7.82 ns) after the
rising edge of pkt_out_clk, and are sampled by the receiver on the next
rising edge of pkt_out_clk. The receiver needs 14 ns setup and 2 ns
hold, with a 10 pF load on each pin. pkt_out_clk runs whenever the core
is out of reset.

With test_mode at 1 (the scan configuration) every register runs on
clk_core. The ADC and packet-in inputs are then sampled on the rising edge
of clk_core, and adc_d_clk, adc_t_clk and pkt_in_clk are not used. Every
clock gate is open, the memories are disabled, and scan_en at 1 shifts
the chains. With scan_en at 0 the logic takes its functional next state.
A packet then comes in at a byte on every clk_core edge, faster than the
core takes it (a cycle a byte and one more a write). Packets back to back
are all taken when each is followed by at least as many idle cycles, with
pkt_in_frame low, as it carries writes; with two fewer the packet-in FIFO
overflows.
pkt_out_clk still runs at clk_core / 4, but pkt_out_data and pkt_out_frame
change on the rising edge of clk_core that raises pkt_out_clk, one core
cycle earlier than in the functional mode, and then hold for four core
cycles. Because the memories are off, seeds do not reach the partition
store, and records come only from what the store holds. The measurement
FIFO is off too. A packet still leaves for every record taken, with its
type, length and CRC, but each of its seven words is the word that the
FIFO's read register takes from the idle macro, the same in every packet.
Records and status words are therefore not seen at the pins in this
configuration.

Samples
-------

An ADC sample is two 4-bit two's complement numbers, I in bits 7:4 and
Q in bits 3:0, so each lies in -8 to 7. One sample is taken on every
rising edge of the ADC clock.

After the ADC domain's reset ends (the chip reset or that capture's soft
reset), the first sample written is the one on the pins at the third
rising edge of the ADC clock after rst_n rises, provided that rst_n does
not change within 2 ns of a rising edge of that clock. That sample is
sample 0 of the stream, and block k holds samples 64k to 64k + 63.

Packets in
----------

A packet is a run of bytes with pkt_in_frame high, one byte on each
rising edge of pkt_in_clk. pkt_in_frame low for one cycle or more ends
it. The first byte with pkt_in_frame high after a cycle with it low is
the packet's first byte.

==========  ======================================================
Byte        Content
==========  ======================================================
0           type, 0x43 for a configuration packet
1           length N of the payload in bytes, a multiple of 6 from 6 to 48
2 to N+1    N/6 writes, each 2 address bytes then 4 data bytes, MSB first
N+2, N+3    CRC, MSB first
==========  ======================================================

The CRC is CRC-16/CCITT-FALSE (polynomial 0x1021, initial value 0xFFFF,
no reflection, no final XOR) over bytes 0 to N+1.

A packet whose type, length, byte count or CRC is wrong is discarded
whole, and the error count in every measurement packet goes up by one
(it saturates at 255). A packet is discarded too when pkt_in_frame falls
before its last byte or stays high after it. The writes of a good packet
take effect in the order in which they stand in the packet, after its
CRC byte has arrived. Two writes to one register in one packet leave the
second value. Nothing is accepted from pkt_in while the packet-in domain
or the core is in reset, and a packet cut by a reset is discarded. After
rst_n rises, a packet whose first byte is taken at the eighth rising edge
of pkt_in_clk or later is accepted: the release passes the packet-in
synchronizer, and the core's ready flag crosses back through a second one.
An earlier packet may be discarded whole, and is then not counted as an
error.

Write addresses
---------------

===============  ====================================================
Address[15:12]   Target
===============  ====================================================
0 to 3           partition 0 to 3; Address[11:0] is its word address
4                top registers; Address[11:0] is the word index
others           ignored
===============  ====================================================

Top registers
-------------

=======  ===========  =====================================================
Index    Name         Function
=======  ===========  =====================================================
0x000    SLOT_ENABLE  bit g: global slot g has a satellite; drives clock gating
0x001    SOFT_RESET   write 1 to start a reset: bit 0 direct capture, bit 1
                      translated capture, bit 2 correlator array, bit 3
                      measurement path; bits read back as 0
=======  ===========  =====================================================

Global slot g is slot g mod 8 of partition g / 8. Partition p, engine e
and engine slot s give g = 8p + 4e + s. SLOT_ENABLE only gates clocks: a
slot works when its PRN seed is not 0 and its engine's clock runs. The
host sets the SLOT_ENABLE bit before the slot's start block and clears
it after it has written PRN 0 to the slot.

Partition registers
-------------------

Each partition has a seed set for each of its 4 x ENGINES local slots and 3
loop registers. Local slot 4e + s is slot s of engine e. Slot registers
stand at word address {4'b0, slot[3:0], index[3:0]}, for slots 0 to 3 at
ENGINES = 1, 0 to 7 at ENGINES = 2 and 0 to 11 at ENGINES = 3.

=======  ============  ==============================================================
Index    Name          Content
=======  ============  ==============================================================
0        PRN           [5:0] PRN 1 to 32; 0 leaves the slot idle
1        DCA_RATE      direct carrier rate, signed, cycles per sample x 2^32
2        DCA_PHASE     direct carrier phase, cycles x 2^32
3        DCO_RATE      code rate, chips per sample x 2^32 (nominal 2^32/25)
4        DCO_FRAC      direct code phase, fraction of a chip x 2^32
5        DCO_STATE     direct code: [9:0] chip index, [19:10] G1 and [29:20] G2
                       for the next chip, [30] current chip, [31] previous chip
6        TCA_OFFSET    translator offset added to the direct carrier rate, signed
7        TCA_PHASE     translated carrier phase
8        TCO_FRAC      translated code phase, fraction of a chip x 2^32
9        TCO_STATE     translated code, as DCO_STATE ([31] unused)
10       WINDOW        [15:0] window offset to start from, signed samples
11       START_BLOCK   [23:0] block at which the seed set loads
12       COMMIT        any write makes the seed set pending
=======  ============  ==============================================================

G1 and G2 bit i (1 to 10) of the generator stand in field bit i - 1.

======  =============  ===============================================================
Word    Name           Content
======  =============  ===============================================================
0x100   GAIN_CARRIER   [15:0] carrier proportional gain kp, [31:16] integral gain ki
0x101   GAIN_CODE      [15:0] code gain kc, [31:16] translated frequency gain kf
0x102   LOOP           [3:0] interval length L - 1 in code periods, [9:4] noncoherent
                       count N - 1, [13:10] direct sum shift DSHIFT, [16] loops on
======  =============  ===============================================================

All partition registers reset to 0 (L = 1, N = 1, loops off). Writes to
other addresses are ignored. A write to LOOP, GAIN_CARRIER or GAIN_CODE
acts on every loop update that the tracking unit works out after the
write, so an interval that ended shortly before it (up to the 8 blocks of
a lag update) can take the new value.

A committed seed set loads into the slot at the start of the slot's pass
in the first block whose number b satisfies (b - START_BLOCK) mod 2^24 <
2^23, that is at START_BLOCK or, if that is past, at the next block. It
loads in an idle slot too. The load is a restart: the slot's context
takes the seeds, the coherent banks and the noncoherent sums start
afresh, loop updates still in flight for the slot are dropped, a record
for it whose first beat is not yet on the result port is dropped, and its
first new record has the first flag. Seed registers written after COMMIT and before the load are part of
the pending set. A loop update never writes a seed register. A COMMIT
while a set is pending keeps it pending with the values now in the
registers.

The start of the pass is the cycle of its bc_first at the port: a COMMIT or
register write on the port in that cycle or earlier takes part in the
load, a later one in the next block's. The set loads only if eng_en of the
slot's engine is high in the cycle after bc_first, and otherwise it stays
pending for the slot's next pass.

The partition reads a set ahead of the pass, from the start of the pass
before it in the broadcast or from the set's first register write or
COMMIT after the slot's last load if that is later. The reads take up to
11 cycles an engine on the partition's store, after configuration writes
and the windows of the pass before (at ENGINES = 3 on a memory of their
own, after configuration writes alone). A set whose first register write
or COMMIT since the slot's last load reaches the port at least 60 cycles
before bc_first (50 at ENGINES = 3) loads at that pass under every load
of the partition, and a later one can load in the next block's.

The sequencer opens a gated partition's clock for every write to it, so
no write is lost. Writes that arrive while the correlator array is in
reset are discarded.

Partition ports
---------------

Every port but eng_en is registered inside the partition. The broadcast
and the configuration come from the sequencer and ddt_config; the results
go to ddt_meas.

=====================  ====  ==================================================
Port                   Dir   Function
=====================  ====  ==================================================
clk                    in    partition clock, behind its regional gate
rst_n                  in    reset, active low, synchronous to clk; a write, or
                             a pass whose first sample comes, in the first cycle
                             with rst_n high is dropped, and transfers are taken
                             from the second
test_mode              in    scan configuration
scan_en                in    scan shift
scan_in[1:0]           in    scan chains
scan_out[1:0]          out   scan chains
bc_valid               in    a sample is on bc_direct and bc_translated
bc_slot[1:0]           in    engine slot of the pass; between passes, of the
                             next pass
bc_first               in    first sample of a pass
bc_last                in    last sample of a pass
bc_slip[1:0]           in    with bc_first: 01 one translated sample dropped, 11 one
                             repeated, 00 none
bc_block[23:0]         in    with bc_first: block number
bc_direct[7:0]         in    direct sample
bc_translated[7:0]     in    translated sample
eng_en[ENGINES-1:0]    in    engine clock enable, straight to the engine gates;
                             changes only between blocks, never while a pass
                             is in the partition's broadcast registers or while
                             rst_n is low
busy                   out   a drain, the tracking unit or a record is not done
cfg_valid              in    a register write, in runs of at most 8 on
                             consecutive cycles; a run of m writes follows at
                             least 6m + 4 cycles without one, the rate that
                             ddt_config can deliver and that the partition
                             takes at ENGINES = 1 to 3
cfg_addr[11:0]         in    word address
cfg_data[31:0]         in    data
res_valid              out   a record beat is on res_data
res_data[63:0]         out   record beat
res_first              out   first beat of a record
res_last               out   last beat of a record
res_ready              in    grant for one whole record
=====================  ====  ==================================================

Broadcast. A pass is 64 cycles with bc_valid high, bc_first on the first
and bc_last on the last. bc_slot, bc_slip and bc_block hold for the whole
pass. From the cycle after a pass's last sample to the next pass, bc_slot
gives the slot of the next pass, and it is 0 after a reset, so a partition
that leaves reset between two passes knows which slot comes next. Passes are at least 72 cycles apart, start to start. A block is four
passes, slots 0 to 3 in order, and every pass of a block carries the same
bc_block and bc_slip.

Results. The partition puts the first beat of a record on the port with
res_valid and res_first high and holds it. A beat moves in every cycle in
which res_valid is high and res_ready was high in the cycle before. Once
the first beat has moved, the other four follow in the next four cycles,
whatever res_ready does, and the last has res_last high. After res_last the
partition keeps res_valid low for at least two cycles. ddt_meas raises
res_ready when it sees res_first, grants one partition at a time in turn,
and lowers res_ready in the cycle after the last beat has moved. A record
that finds no room for its packet in the FIFO is still taken, and is then
dropped and counted. After its own
reset, ddt_meas discards beats until a first beat.

Result record
-------------

A record is five 64-bit beats, sent once for each slot at the end of every
lag interval.

====  ========  ======================================================================
Beat  Bits      Field
====  ========  ======================================================================
0     63        first record after a restart
0     62:60     local slot, bits 2:0
0     59:54     PRN
0     53:30     block in which the lag interval ended
0     29:14     window offset W, signed samples
0     13:6      fine delay, signed, 1/128 sample
0     5:0       peak lag, 0 to 31
1     63:32     direct code phase at the end of that block: [31:22] chip, [21:0]
                fraction bits 31:10
1     31:0      translated code phase at the same moment, same format
2     63:32     direct carrier rate at the end of that pass, after its loop update
2     31:0      translated carrier rate at the same moment
3     63:32     noncoherent power at the peak lag
3     31:16     translated noise power of the interval, exponent and mantissa
3     15:0      direct noise power of the latest direct interval, saturated to 16 bits
4     63:48     slips applied to the slot since its restart, signed
4     47:33     0
4     32        local slot, bit 3 (0 below ENGINES = 3)
4     31:0      direct prompt power of the latest direct interval
====  ========  ======================================================================

The translated noise power field holds an exponent e in bits 31:30 of
beat 3 and a mantissa m in bits 29:16. It carries the power ``P = NI16^2 +
NQ16^2`` of the specification's tracking unit, which also gives the choice
of e, and a reader decodes it as ``m * 64^e``, that is ``m << (6*e)``.
With e = 0 this is P exactly. With e of 1 to 3, m lies from 256 to 16383
and P from ``m * 64^e`` to ``(m + 1) * 64^e - 1``, because the mantissa is
truncated. The largest field is 0xE000 (P = 2^31), and no input saturates
it.

Packets out
-----------

Every record leaves as one measurement packet. A packet is 60 bytes with
pkt_out_frame high, one byte on each pkt_out_clk cycle, and at least two
cycles with pkt_out_frame low between packets.

==========  =============================================================
Byte        Content
==========  =============================================================
0           type, 0x4D
1           payload length, 56
2 to 41     the record, beat 0 first, each beat MSB first
42 to 49    status word 0, MSB first
50 to 57    status word 1, MSB first
58, 59      CRC-16/CCITT-FALSE over bytes 0 to 57, MSB first
==========  =============================================================

=====  =======  ================================================================
Word   Bits     Field
=====  =======  ================================================================
0      63:62    partition that sent the record
0      61:60    pacing stream of the newest block: 0 direct, 1 translated, 2 timer
0      59       direct stream lost, as the sequencer holds it when the packet is built
0      58       translated stream lost, likewise
0      57:56    0
0      55:32    newest block whose sum was complete when the packet was built
                (6 cycles after the block starts)
0      31:0     time-offset sum up to and including that block, signed core
                cycles
1      63:48    direct capture overflow count, saturating
1      47:32    translated capture overflow count, saturating
1      31:16    slip count of the sequencer at that same block, signed
1      15:8     packet-in error count, saturating
1      7:0      records dropped for a full FIFO, saturating
=====  =======  ================================================================

The time-offset sum adds, for every block since reset in which both
streams were present, the arrival time of the translated block's last
word minus that of the direct block's last word, in core cycles. When a
block's last sample is the first of its word, five cycles are taken off
that word's arrival time, because the word is written one sample later.

ddt_meas takes records from the partitions in turn and keeps packets in
its FIFO (36 packets). A record that finds the FIFO full is dropped and
counted. Records of one slot leave in the order in which they were made.
The order between partitions is free.

Resets
------

=====================  ===============================  ======================================
Reset                  Clears                           Minimum length
=====================  ===============================  ======================================
rst_n pin              everything                       4 clk_core cycles, clk_core running
direct capture soft    direct capture, its buffer       fixed by hardware: 32 core cycles
translated capture     translated capture, its buffer   fixed by hardware: 32 core cycles
correlator array       the four partitions              fixed by hardware: 16 core cycles
measurement path       ddt_meas, its FIFO, ddt_pkt_tx   fixed by hardware: 16 core cycles
=====================  ===============================  ======================================

The other clocks may be stopped during rst_n. A soft reset starts with
the write's effect, after the packet's CRC. During the correlator array
reset every regional and engine gate is open. A capture reset marks its
stream lost, and the stream is found again as for a lost stream. A
measurement reset cuts a packet on pkt_out: pkt_out_frame falls at once,
and the short packet fails its CRC at the receiver. An array reset drops
a record that ddt_meas has started to take.

In the scan configuration every unit reset follows rst_n alone, so that
the tester controls each reset from its pin. A write to SOFT_RESET still
starts its pulse, but the pulse resets no unit. A measurement reset does
not cut a packet, an array reset drops no record and discards no write,
and a capture reset leaves the capture's pointers and overflow count as
they are. The sequencer still takes a capture pulse as in the functional
mode: it marks the stream lost, and the stream is found again at the next
block. With both streams lost at once, that block starts on the timer, 320
core cycles after the start of the block before it, where it would start
as soon as that block's four passes are done. Every later record moves by
the same number of cycles.

Where requests meet
-------------------

=============================================  =============================================================
Requests                                       Outcome
=============================================  =============================================================
a loop update and a seed load for one slot     the load wins: a lag update still pending is dropped, and
                                               no update computed before the load reaches the new set
a COMMIT on the port in the cycle after the    the set stays pending with the registers' new values and
bc_first of a pass that loads the slot         loads at the slot's next pass that meets its start block
a seed load and the slot's interval end in     the load is a restart: the ended interval's record is sent
the pass before                                if its first beat is on the port when the load's pass
                                               starts, and dropped otherwise; the new interval starts
                                               with the load's pass
two writes in one packet                       they take effect in packet order; to one register, the
                                               second value stays
a write to a gated partition                   the partition's gate opens 3 cycles ahead; the write is
                                               never lost
a write while the array is in reset            discarded
an array reset and a record on the result      the record is dropped; ddt_meas takes nothing of it
port
a measurement reset and a pending record       the FIFO is emptied; the partition's grant ends, and beats
                                               already granted are discarded until the next first beat
a slip and a pending window move               the slip is applied at the pass's first sample and the move
                                               waits for the next block without a slip
records of two partitions at once              granted one whole record at a time, in turn; the order
                                               between partitions is free
a record and a full FIFO                       the record is taken and dropped, and the drop count rises
=============================================  =============================================================
