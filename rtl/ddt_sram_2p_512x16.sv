// Two-port 512x16 capture buffer, written on the ADC clock and read on the core clock, with one output register per partition.
module ddt_sram_2p_512x16 (
  input  logic        wr_clk,
  input  logic        test_mode,
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [15:0] wr_data,
  input  logic        rd_clk,
  input  logic        rd_rst_n,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [3:0][15:0] rd_data  // four equal copies, valid in the second rd_clk cycle after rd_en
);

  logic [15:0] macro_dout;

  // Memories are held off during scan shift.
  RM_IHPSG13_2P_512x16_c2_bm_bist u_macro (
    .A_CLK       (wr_clk),
    .A_MEN       (wr_en & ~test_mode),
    .A_WEN       (wr_en & ~test_mode),
    .A_REN       (1'b0),
    .A_ADDR      (wr_addr),
    .A_DIN       (wr_data),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        ({16{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (16'd0),
    .A_BIST_BM   (16'd0),
    .B_CLK       (rd_clk),
    .B_MEN       (rd_en & ~test_mode),
    .B_WEN       (1'b0),
    .B_REN       (rd_en & ~test_mode),
    .B_ADDR      (rd_addr),
    .B_DIN       (16'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (macro_dout),
    .B_BM        (16'd0),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  (16'd0),
    .B_BIST_BM   (16'd0)
  );

  // OUTPUT REGISTERS BESIDE THE MACRO
  // Synthesis keeps the four copies, one for each partition's broadcast. They
  // load every cycle, with no enable in front of them, because the macro's
  // clock-to-data leaves little of the period; the macro holds its last read.
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_data <= '0;
    end else begin
      rd_data[0] <= macro_dout;
      rd_data[1] <= macro_dout;
      rd_data[2] <= macro_dout;
      rd_data[3] <= macro_dout;
    end
  end

endmodule
