// Reset synchronizer: asserts at once, releases on the second clock edge.
module ddt_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic stage1;

  // Both stages stay off the scan chains; with the pin high they hold 1 in shift.
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1    <= 1'b0;
      rst_n_out <= 1'b0;
    end else begin
      stage1    <= 1'b1;
      rst_n_out <= stage1;
    end
  end

endmodule
