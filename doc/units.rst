Unit interfaces
===============

This note fixes the ports between units inside each level, so that units
can be written and tested apart. Ports of the levels themselves are in the
interface note. Every unit uses active-low resets that assert
asynchronously and are released synchronously to the unit's clock, and
every flip-flop is reset. A read from a memory wrapper returns data in the
second cycle after the request.

Inside the partition
--------------------

ddt_corr holds the partition's reset register (rst_n sampled on clk), the
input registers of every port but eng_en (one copy of the broadcast per
engine), the engine clock gates, the engines and the tracking unit. Each
engine gate is ``ddt_clock_gate`` with ``en = eng_en[e] | ~reset_n`` and
``test_en = test_mode``. scan_out is tied to 0 in the RTL; the chains are
stitched in the layout.

ddt_engine ports (one engine, slots 0 to 3):

======================  ====  ============================================================
Port                    Dir   Function
======================  ====  ============================================================
clk, rst_n, test_mode   in    engine clock behind its gate, partition reset, scan mode
bc_*                    in    the engine's copy of the registered broadcast; the engine
                              registers it once more in its input register (in_valid,
                              in_slot, in_first, in_last, in_slip, in_block, in_direct,
                              in_translated)
loop_len[3:0]           in    L - 1 from the LOOP register
pass_done               out   one-cycle pulse after every pass; ctx_* then show that
                              pass's slot until the next pass_done
dir_end                 out   with pass_done: the pass ended the slot's direct interval
lag_end                 out   one-cycle pulse, later than pass_done and before the next
                              one: the slot's lag interval ended and its last drain is
                              written; the bank has flipped
ctx_slot[1:0]           out   slot of the latest pass
ctx_block[23:0]         out   block of that pass
ctx_prn[5:0]            out   PRN
ctx_e_i ... ctx_n_q     out   E, P, L and direct noise sums, 24 bits each
ctx_tn_i, ctx_tn_q      out   translated noise sums, 24 bits
ctx_bank                out   bank that holds the finished lag sums
ctx_window[15:0]        out   W
ctx_slips[15:0]         out   slip count since restart
ctx_dcode[31:0]         out   direct code phase, record format
ctx_tcode[31:0]         out   translated code phase, record format
ctx_dca_rate[31:0]      out   direct carrier rate in use
ctx_dco_rate[31:0]      out   code rate in use
ctx_tca_rate[31:0]      out   translated carrier rate in use (dca_rate + tca_delta)
wr_valid                in    write one field of slot ctx_slot's context
wr_field[3:0]           in    field, numbered as the seed registers: 1 DCA_RATE or
                              3 DCO_RATE
wr_data[31:0]           in    the field's value, in the seed register's format
load                    in    with the first sample of a pass at the engine's input
                              register: the slot restarts from seed in this pass. Sums,
                              h, epoch counts and slip count go to 0, its lag interval
                              clears its bank, and a pending lag update and window move
                              are dropped
seed                    in    seed set: PRN, DCA_RATE, DCA_PHASE, DCO_RATE, DCO_FRAC,
                              DCO_STATE, TCA_OFFSET (tca_delta), TCA_PHASE, TCO_FRAC,
                              TCO_STATE and W, in the seed registers' formats
upd_valid, upd_slot     in    lag update for a later block: tca_delta and a window move
upd_tca_delta[31:0]           (01 a = +1, 11 a = -1, 00 none) that first act in the
upd_move[1:0]                 slot's pass of block upd_block; any slot, any time
upd_block[23:0]
trk_grant               out   the tracking unit may use port A in this cycle
trk_rd_en               in    read request, only while trk_grant is high
trk_rd_addr[7:0]        in    {bank, slot, lag}
trk_rd_data[31:0]       out   valid in the second cycle after trk_rd_en
busy                    out   a drain or a pending event is not done
======================  ====  ============================================================

The four slot contexts rotate through fixed register positions, so the
working slot's context needs no multiplexer: the slot in its pass sits in
the working position, and at each pass end the contexts move on by one.
The slot whose pass ended last sits in a fixed position until the next
pass_done, and that is the only context that ctx_* show and wr_*
change. Both engines of a partition see the same broadcast, so
their pass_done pulses come together. The tracking unit does every ctx
read and every wr_* write for a pass between its pass_done and the next
(at least 72 cycles), and an engine assertion fails otherwise.

Seed loads. The tracking unit keeps the seed sets in the store and, for
each engine, a staging register with the set of the engine's slot in the
next pass. The staging register is read from the store while that set is
pending or has been written since the slot's last load, and every later
write to the set goes into it as well. The load decision is taken when the
first sample of slot s's pass reaches the tracking unit: the set loads if
it is pending, the pass's block reaches its start block by the modular
rule, the engine's eng_en is high and the staging register is complete.
The tracking unit then raises load and drives seed with the engine's
first sample, drops the slot's lag scan, lag update and unsent record, and
writes the slot's loop state to the store in the window after the pass.
The decision includes a COMMIT or register write that is in the cycle
before it in the tracking unit (on the port with the pass's bc_first).

The staging register follows the broadcast: a sample of slot s's pass
makes s + 1 the next, and between passes it is the slot that bc_slot names.
It needs up to 11 reads an engine. At ENGINES = 1 and 2 they take the store
after configuration writes and the window jobs; at ENGINES = 3 the seed
sets stand in a memory of their own, which only configuration writes and
staging reads use. The leads that this gives are in the interface note
(Partition registers).

Windows. In the window after a pass the tracking unit first reads the slot
state of the engines that did not load (the first flag and PRN, and the
direct powers unless the pass ends a direct interval, whose update
replaces them), then writes the loop state of those that did (dca rate, state word, dco rate and trim; the prompt and
noise powers and the previous peak of a loaded slot read as 0 until they
are written). A direct update takes the engines in turn once their slot
state is in, and a loaded slot's update takes its rates from the engine's
context. A record copy goes first to an engine whose direct update is
done, and writes the fields that the update leaves alone before it waits
for the update.

Direct updates. At dir_end the tracking unit computes the new DCA_RATE and
DCO_RATE and writes fields 1 and 3 in the same window, so they act from
block b + 1.

Lag scans. Each lag interval end queues the slot's scan of its lag sums,
and the record follows its scan. Of the waiting scans, one that has waited
four pass starts of its slot goes first, and otherwise the lowest slot, so
records of one block leave in slot order.

ddt_track holds the loop registers, takes the configuration writes,
arbitrates the two engines' events, reads the lag sums through trk_rd,
owns the partition's single-port store, runs the loops on one shared
multiplier, and sends the records. The store is RM_IHPSG13_1P_512x32 at
ENGINES = 2 (256x32 at ENGINES = 1, 1024x32 at ENGINES = 3, where the
seed sets stand in a 256x32 of their own). Its lower part
holds the noncoherent powers (32 words a slot); above them each slot has 32
words for its seed set, its loop state (freq, trim, dco base, previous peak
I and Q, noncoherent count, the direct prompt and noise powers of the latest
direct interval) and the copy of its record fields taken at lag_end. In
flip-flops the tracking unit keeps each slot's pending flag and start
block, each engine's staging register, one record being sent, and its
working registers.

Inside the top
--------------

====================================  ========================================================
Signal                                Between
====================================  ========================================================
cap_rd_en, cap_rd_addr[8:0]           sequencer to each capture (word address)
cap_rd_data[3:0][15:0]                each capture to the sequencer: the four partition copies
                                      of the capture output register
cap_wr_words[9:0]                     each capture to the sequencer: words written, with the
                                      wrap bit, after the Gray synchronizer, binary
cap_rd_words[9:0]                     sequencer to each capture: words freed, binary; the
                                      capture crosses it back in Gray code
cap_overflow[15:0]                    each capture to ddt_meas: overflow count, core domain
slot_enable[31:0]                     ddt_config to the sequencer
cfg_gate_req[3:0]                     ddt_config to the sequencer: hold partition p's gate on
cfg_valid[3:0], cfg_addr, cfg_data    ddt_config to the partitions, 3 cycles after the request
soft_reset_req[3:0]                   ddt_config to ddt_reset_ctrl: one-cycle pulses
rx_wr_valid, rx_wr_addr[15:0],        ddt_pkt_rx to ddt_config: one write of a good packet
rx_wr_data[31:0]
rx_errors[7:0]                        ddt_pkt_rx to ddt_meas
seq_block[23:0], seq_pace[1:0],       sequencer to ddt_meas: newest block, its pacing stream,
seq_lost[1:0], seq_time_sum[31:0],    lost flags, time-offset sum, slip count
seq_slips[15:0]
tx_valid, tx_data[63:0],              ddt_meas to ddt_pkt_tx: packet words (first has type,
tx_first, tx_last, tx_ready           length and the start of the record); tx_ready pops one
gate_en_part[3:0], gate_en_cap,       sequencer gate-enable registers to ddt_clock_ctrl
gate_en_pkt, gate_en_meas
eng_en[3:0][ENGINES-1:0]              sequencer registers to the partitions
====================================  ========================================================

The measurement packet's words in the FIFO are the seven 64-bit words of
bytes 2 to 57 (five record beats and two status words). ddt_pkt_tx puts
the type and length in front and computes the CRC.
