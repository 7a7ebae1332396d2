// Shared state between the unit testbench and the engine stand-in.
package trk_bench_pkg;

  localparam int E = ddt_pkg::ENGINES;

  typedef struct packed {
    logic [23:0] block;
    logic [23:0] e_i;
    logic [23:0] e_q;
    logic [23:0] p_i;
    logic [23:0] p_q;
    logic [23:0] l_i;
    logic [23:0] l_q;
    logic [23:0] n_i;
    logic [23:0] n_q;
    logic [23:0] tn_i;
    logic [23:0] tn_q;
    logic        bank;
    logic [15:0] window;
    logic [15:0] slips;
    logic [31:0] dcode;
    logic [31:0] tcode;
    logic [31:0] dca_rate;
    logic [31:0] tca_rate;
  } ctx_t;

  // DRIVEN BY THE TESTBENCH
  ctx_t        ctx      [E][4];
  logic [31:0] lag_mem  [E][256];
  logic [3:0]  ev_dir   [E];      // direct interval ends with the slot's next pass
  logic [3:0]  ev_lag   [E];      // lag interval ends with the slot's next pass
  int          lag_delay = 33;    // cycles from pass_done to lag_end

  // WRITTEN BY THE STAND-IN
  int          wr_count  [E][4];
  logic [31:0] wr_dca    [E][4];
  logic [31:0] wr_dco    [E][4];
  int          upd_count [E][4];
  logic [31:0] upd_delta [E][4];
  logic [1:0]  upd_mv    [E][4];
  logic [23:0] upd_blk   [E][4];
  int          load_count [E][4];
  logic [23:0] load_block [E][4];
  logic [31:0] load_seed  [E][4][11];
  int          window_errors;
  int          grant_errors;

endpackage
