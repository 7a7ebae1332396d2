// Top registers, configuration bus to the partitions and soft reset requests.
module ddt_config
  import ddt_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,            // core reset
  input  logic        array_rst_n,      // correlator array reset, as the partitions get it
  input  logic        rx_wr_valid,
  input  logic [15:0] rx_wr_addr,
  input  logic [31:0] rx_wr_data,
  output logic [31:0] slot_enable,
  output logic [3:0]  cfg_gate_req,
  output logic [3:0]  cfg_valid,
  output logic [11:0] cfg_addr,
  output logic [31:0] cfg_data,
  output logic [3:0]  soft_reset_req
);

  // Every write, top or partition, passes the same three stages, so that
  // writes take effect in packet order and the partition gate has opened
  // by the time cfg_valid is issued.
  localparam int STAGES = 3;

  logic        stage_valid [STAGES];
  logic [15:0] stage_addr [STAGES];
  logic [31:0] stage_data [STAGES];
  logic [3:0]  tail_write;              // partition write issued in the previous cycle
  logic [3:0]  tail_after;              // partition write issued two cycles ago
  logic [3:0]  hit_rx;
  logic [3:0]  hit_stage [STAGES];
  logic        array_rst_q;
  logic        array_ready;
  logic        top_write;

  // PARTITION DECODE
  always_comb begin
    for (int p = 0; p < CORRS; p++) begin
      hit_rx[p] = rx_wr_valid & (rx_wr_addr[15:12] == 4'(p));
      for (int s = 0; s < STAGES; s++) begin
        hit_stage[s][p] = stage_valid[s] & (stage_addr[s][15:12] == 4'(p));
      end
    end
  end

  // WRITE PIPELINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < STAGES; s++) begin
        stage_valid[s] <= 1'b0;
        stage_addr[s]  <= '0;
        stage_data[s]  <= '0;
      end
    end else begin
      stage_valid[0] <= rx_wr_valid;
      stage_addr[0]  <= rx_wr_addr;
      stage_data[0]  <= rx_wr_data;
      for (int s = 1; s < STAGES; s++) begin
        stage_valid[s] <= stage_valid[s-1];
        stage_addr[s]  <= stage_addr[s-1];
        stage_data[s]  <= stage_data[s-1];
      end
    end
  end

  // GATE REQUEST
  // Raised in the cycle after the write enters, three cycles ahead of its
  // cfg_valid, and held until two cycles after it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_gate_req <= '0;
      tail_write   <= '0;
      tail_after   <= '0;
    end else begin
      cfg_gate_req <= hit_rx | hit_stage[0] | hit_stage[1] | hit_stage[2] | tail_write | tail_after;
      tail_write   <= hit_stage[STAGES-1];
      tail_after   <= tail_write;
    end
  end

  // PARTITION WRITES
  // A write is issued only when the array has been out of reset for a cycle,
  // because each partition takes its reset through a register of its own.
  assign array_ready = array_rst_n & array_rst_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      array_rst_q <= 1'b0;
      cfg_valid   <= '0;
      cfg_addr    <= '0;
      cfg_data    <= '0;
    end else begin
      array_rst_q <= array_rst_n;
      cfg_valid   <= hit_stage[STAGES-1] & {CORRS{array_ready}};
      if (stage_valid[STAGES-1]) begin
        cfg_addr <= stage_addr[STAGES-1][11:0];
        cfg_data <= stage_data[STAGES-1];
      end
    end
  end

  // TOP REGISTERS
  assign top_write = stage_valid[STAGES-1] & (stage_addr[STAGES-1][15:12] == TARGET_TOP);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_enable    <= '0;
      soft_reset_req <= '0;
    end else begin
      soft_reset_req <= '0;
      if (top_write & (stage_addr[STAGES-1][11:0] == REG_SLOT_ENABLE)) begin
        slot_enable <= stage_data[STAGES-1];
      end
      if (top_write & (stage_addr[STAGES-1][11:0] == REG_SOFT_RESET)) begin
        soft_reset_req <= stage_data[STAGES-1][3:0];
      end
    end
  end

endmodule
