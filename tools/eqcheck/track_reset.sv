// Tracking unit behind the partition's reset register, as the partition places it, for the proof of its direct-loop write strobe.
module ddt_track_reset
  import ddt_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_mode,

  // CONFIGURATION
  input  logic                          cfg_valid,
  input  logic [11:0]                   cfg_addr,
  input  logic [31:0]                   cfg_data,
  output logic [3:0]                    loop_len,        // L - 1, code periods

  // ENGINE EVENTS AND CONTEXT
  input  logic [ENGINES-1:0]            pass_done,
  input  logic [ENGINES-1:0]            dir_end,
  input  logic [ENGINES-1:0]            lag_end,
  input  logic [ENGINES-1:0][1:0]       ctx_slot,
  input  logic [ENGINES-1:0][23:0]      ctx_block,
  input  logic [ENGINES-1:0][5:0]       ctx_prn,
  input  logic [ENGINES-1:0][23:0]      ctx_e_i,
  input  logic [ENGINES-1:0][23:0]      ctx_e_q,
  input  logic [ENGINES-1:0][23:0]      ctx_p_i,
  input  logic [ENGINES-1:0][23:0]      ctx_p_q,
  input  logic [ENGINES-1:0][23:0]      ctx_l_i,
  input  logic [ENGINES-1:0][23:0]      ctx_l_q,
  input  logic [ENGINES-1:0][23:0]      ctx_n_i,
  input  logic [ENGINES-1:0][23:0]      ctx_n_q,
  input  logic [ENGINES-1:0][23:0]      ctx_tn_i,
  input  logic [ENGINES-1:0][23:0]      ctx_tn_q,
  input  logic [ENGINES-1:0]            ctx_bank,
  input  logic [ENGINES-1:0][15:0]      ctx_window,
  input  logic [ENGINES-1:0][15:0]      ctx_slips,
  input  logic [ENGINES-1:0][31:0]      ctx_dcode,
  input  logic [ENGINES-1:0][31:0]      ctx_tcode,
  input  logic [ENGINES-1:0][31:0]      ctx_dca_rate,
  input  logic [ENGINES-1:0][31:0]      ctx_dco_rate,
  input  logic [ENGINES-1:0][31:0]      ctx_tca_rate,

  // DIRECT LOOP WRITES
  output logic [ENGINES-1:0]            wr_valid,
  output logic [ENGINES-1:0][3:0]       wr_field,
  output logic [ENGINES-1:0][31:0]      wr_data,

  // SEED LOADS
  input  logic [ENGINES-1:0]            eng_en,          // engine clock enables at the partition's port
  output logic [ENGINES-1:0]            load,            // with the first sample of the pass in the engine
  output seed_t [ENGINES-1:0]           seed,

  // LAG UPDATES, SHARED BY THE ENGINES
  output logic [ENGINES-1:0]            upd_valid,
  output logic [1:0]                    upd_slot,
  output logic [31:0]                   upd_tca_delta,
  output logic [1:0]                    upd_move,
  output logic [23:0]                   upd_block,

  // LAG SUM READS
  input  logic [ENGINES-1:0]            trk_grant,
  output logic [ENGINES-1:0]            trk_rd_en,
  output logic [7:0]                    trk_rd_addr,
  input  logic [ENGINES-1:0][31:0]      trk_rd_data,

  // REGISTERED BROADCAST
  input  logic                          pass_valid,      // a sample of a pass
  input  logic                          pass_start,      // first sample of a pass
  input  logic [1:0]                    pass_slot,
  input  logic [23:0]                   pass_block,
  input  logic                          pass_end,        // last sample of a pass

  // RESULTS
  input  logic                          res_ready,       // registered in the partition
  output logic                          res_valid,
  output logic [63:0]                   res_data,
  output logic                          res_first,
  output logic                          res_last,

  output logic                          busy
);

  // The partition's reset register: asserted at once, released at an edge,
  // so every reset of the tracking unit holds over at least one edge.
  logic reset_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_q <= 1'b0;
    end else begin
      reset_q <= 1'b1;
    end
  end

  // The engines take wr_valid only out of that same reset.
  logic [ENGINES-1:0] track_wr_valid;

  ddt_track u_track (
    .rst_n    (reset_q),
    .wr_valid (track_wr_valid),
    .*
  );

  assign wr_valid = track_wr_valid & {ENGINES{reset_q}};

endmodule
