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
                              registers it once more in its input register
prn[3:0][5:0]           out   PRN of each slot's context (0 idle)
seed_pending[3:0]       in    slot s has a committed seed set
seed_*[3:0]             in    the seed registers of the four slots, as in the interface
                              note (prn, dca_rate, dca_phase, dco_rate, dco_frac,
                              dco_state, tca_offset, tca_phase, tco_frac, tco_state,
                              window, start_block)
seed_taken[3:0]         out   one-cycle pulse: slot s loaded its seeds at this pass start
dir_end[3:0]            out   one-cycle pulse: slot s's direct interval ended with the
                              pass that just finished
lag_end[3:0]            out   one-cycle pulse: slot s's lag interval ended and its last
                              drain is written; the bank has flipped
ctx_sel[1:0]            in    slot whose context the ctx_* outputs show
ctx_block[23:0]         out   block of that slot's latest pass
ctx_e_i ... ctx_n_q     out   E, P, L and direct noise sums, 24 bits each
ctx_tn_i, ctx_tn_q      out   translated noise sums, 24 bits
ctx_bank                out   bank that holds the finished lag sums
ctx_window[15:0]        out   W
ctx_slips[15:0]         out   slip count since restart
ctx_dcode[31:0]         out   direct code phase, record format
ctx_tcode[31:0]         out   translated code phase, record format
ctx_dca_rate[31:0]      out   direct carrier rate in use
ctx_tca_rate[31:0]      out   translated carrier rate in use (dca_rate + tca_delta)
wr_valid, wr_slot[1:0]  in    direct update: dca_rate and dco_rate take wr_dca_rate and
wr_dca_rate, wr_dco_rate      wr_dco_rate at once
upd_valid, upd_slot     in    lag update for a later block: tca_delta and a window move
upd_tca_delta[31:0]           (01 a = +1, 11 a = -1, 00 none) that first act in the
upd_move[1:0]                 slot's pass of block upd_block
upd_block[23:0]
trk_grant               out   the tracking unit may use port A in this cycle
trk_rd_en               in    read request, only while trk_grant is high
trk_rd_addr[7:0]        in    {bank, slot, lag}
trk_rd_data[31:0]       out   valid in the second cycle after trk_rd_en
busy                    out   a drain or a pending event is not done
======================  ====  ============================================================

A slot's context does not change between the end of its pass and the start
of its next pass, which is at least 224 cycles later. The sums of a
finished interval are cleared at the first sample of the next pass, not at
the end of the interval. The tracking unit reads ctx_* for a dir_end or
lag_end event, and writes a direct update, only in that window, and an
engine assertion fails otherwise. A direct update from an interval that
ended in block b is written before the slot's pass in block b + 1 starts,
so it acts from block b + 1. A seed load
discards the slot's pending lag update, and a direct or lag update in the
cycle of seed_taken is ignored for that slot.

ddt_track holds the seed registers and the loop registers, takes the
configuration writes, arbitrates the two engines' events, reads the lag
sums through trk_rd, owns the noncoherent SRAM, runs the loops on one
shared multiplier, and sends the records. Its per-slot state is the loop
state (freq, trim, dco base, previous peak I and Q, noncoherent count), the
direct prompt and noise powers of the latest direct interval, and a copy of
the record fields taken at lag_end.

Inside the top
--------------

=================================  ======================================================
Signal                             Between
=================================  ======================================================
cap_rd_en, cap_rd_addr[8:0]        sequencer to each capture (word address)
cap_rd_data[3:0][15:0]             each capture to the sequencer: the four partition copies
                                   of the capture output register
cap_wr_words[9:0]                  each capture to the sequencer: words written, with the
                                   wrap bit, after the Gray synchronizer, binary
cap_rd_words[9:0]                  sequencer to each capture: words freed, binary; the
                                   capture crosses it back in Gray code
cap_overflow[15:0]                 each capture to ddt_meas: overflow count, core domain
slot_enable[31:0]                  ddt_config to the sequencer
cfg_gate_req[3:0]                  ddt_config to the sequencer: hold partition p's gate on
cfg_valid[3:0], cfg_addr, cfg_data ddt_config to the partitions, 3 cycles after the request
soft_reset_req[3:0]                ddt_config to ddt_reset_ctrl: one-cycle pulses
rx_wr_valid, rx_wr_addr[15:0],     ddt_pkt_rx to ddt_config: one write of a good packet
rx_wr_data[31:0]
rx_errors[7:0]                     ddt_pkt_rx to ddt_meas
seq_block[23:0], seq_pace[1:0],    sequencer to ddt_meas: newest block, its pacing stream,
seq_lost[1:0], seq_time_sum[31:0], lost flags, time-offset sum, slip count
seq_slips[15:0]
tx_valid, tx_data[63:0],           ddt_meas to ddt_pkt_tx: packet words (first has type,
tx_first, tx_last, tx_ready        length and the start of the record); tx_ready pops one
gate_en_part[3:0], gate_en_cap,    sequencer gate-enable registers to ddt_clock_ctrl
gate_en_pkt, gate_en_meas
eng_en[3:0][ENGINES-1:0]           sequencer registers to the partitions
=================================  ======================================================

The measurement packet's words in the FIFO are the seven 64-bit words of
bytes 2 to 57 (five record beats and two status words) with the type and length put in front by ddt_pkt_tx, which
also computes the CRC.
