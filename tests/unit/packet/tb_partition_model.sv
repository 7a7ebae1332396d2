// Result port of one partition, as the interface note gives it, for the measurement testbench.
`timescale 1ns/1ps

module tb_partition_model #(
  parameter int INDEX = 0
) (
  input  logic        clk,
  input  logic        array_rst_n,
  input  logic        checks_on,        // grant checks, off while ddt_meas is in reset
  input  logic        res_ready,
  output logic        res_valid,
  output logic [63:0] res_data,
  output logic        res_first,
  output logic        res_last
);

  typedef logic [4:0][63:0] record_t;

  record_t pending[$];                   // records waiting to be offered
  int      gap_min = 2;
  int      gap_max = 6;
  int      lost = 0;                     // records cut by an array reset
  int      protocol_errors = 0;

  logic    ready_q = 1'b0;
  int      beat = -1;                    // beat on the port, -1 for none
  int      gap = 0;
  record_t current;

  initial begin
    res_valid = 1'b0;
    res_first = 1'b0;
    res_last = 1'b0;
    res_data = '0;
  end

  // The partition registers res_ready. Its reset register is not modelled, so
  // a cut record ends one beat earlier than in the partition.
  logic last_moved = 1'b0;

  always @(posedge clk) begin
    logic moved_now;
    moved_now = res_valid & ready_q;
    ready_q <= res_ready;
    last_moved <= moved_now & res_last;

    // Grant rules seen from the partition
    if (array_rst_n && checks_on) begin
      if (res_ready && !ready_q && !(res_valid && res_first)) begin
        protocol_errors++;
        $display("FAIL %0t: partition %0d granted without a first beat", $time, INDEX);
      end
      if (res_ready && last_moved) begin
        protocol_errors++;
        $display("FAIL %0t: partition %0d grant not dropped after the last beat", $time, INDEX);
      end
      if (!res_ready && beat >= 1 && beat <= 4) begin
        protocol_errors++;
        $display("FAIL %0t: partition %0d grant dropped in mid-record", $time, INDEX);
      end
    end

    if (!array_rst_n) begin
      // A record in flight is cut; one not yet moved is dropped by the reset.
      if (beat >= 0) begin
        lost++;
      end
      beat = -1;
      gap = 2;
      res_valid <= 1'b0;
      res_first <= 1'b0;
      res_last <= 1'b0;
    end else if (beat == 0 && !moved_now) begin
      // first beat held until it moves
    end else if (beat >= 0 && beat < 4) begin
      beat = beat + 1;
      res_valid <= 1'b1;
      res_first <= 1'b0;
      res_last <= (beat == 4);
      res_data <= current[beat];
    end else begin
      if (beat == 4) begin
        gap = $urandom_range(gap_min, gap_max);
        beat = -1;
        res_valid <= 1'b0;
        res_last <= 1'b0;
      end
      if (gap > 0) begin
        gap = gap - 1;
      end else if (pending.size() > 0) begin
        current = pending.pop_front();
        beat = 0;
        res_valid <= 1'b1;
        res_first <= 1'b1;
        res_last <= 1'b0;
        res_data <= current[0];
      end
    end
  end

endmodule
