// Single-port 1024x32 partition store with a registered read port, at three engines a partition.
module ddt_sram_1p_1024x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        en,
  input  logic        we,
  input  logic [9:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata        // valid in the second cycle after a read
);

  logic [31:0] macro_dout;
  logic        rd_q;

  // Memories are held off during scan shift.
  RM_IHPSG13_1P_1024x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (en & ~test_mode),
    .A_WEN       (en & we & ~test_mode),
    .A_REN       (en & ~we & ~test_mode),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (10'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0)
  );

  // OUTPUT REGISTER BESIDE THE MACRO
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_q  <= 1'b0;
      rdata <= '0;
    end else begin
      rd_q <= en & ~we;
      if (rd_q) rdata <= macro_dout;
    end
  end

endmodule
