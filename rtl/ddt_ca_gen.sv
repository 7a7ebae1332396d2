// One step of the C/A code generator, with the G2 tap pair of each PRN.
module ddt_ca_gen (
  input  logic [5:0] prn,
  input  logic [9:0] index,       // chip index of the current chip
  input  logic [9:0] g1,          // bit i - 1 holds G1 bit i
  input  logic [9:0] g2,          // bit i - 1 holds G2 bit i
  output logic       chip,        // next chip, from the held state
  output logic       noise,       // same state with G2 taps 1 and 10
  output logic       epoch,       // a step from index 1022 wraps
  output logic [9:0] index_next,
  output logic [9:0] g1_next,
  output logic [9:0] g2_next
);

  logic [9:0] taps;

  function automatic logic [9:0] pair(input int a, input int b);
    return (10'd1 << (a - 1)) | (10'd1 << (b - 1));
  endfunction

  // G2 TAPS, IS-GPS-200 TABLE 3-I
  always_comb begin
    case (prn)
      6'd1:    taps = pair(2, 6);
      6'd2:    taps = pair(3, 7);
      6'd3:    taps = pair(4, 8);
      6'd4:    taps = pair(5, 9);
      6'd5:    taps = pair(1, 9);
      6'd6:    taps = pair(2, 10);
      6'd7:    taps = pair(1, 8);
      6'd8:    taps = pair(2, 9);
      6'd9:    taps = pair(3, 10);
      6'd10:   taps = pair(2, 3);
      6'd11:   taps = pair(3, 4);
      6'd12:   taps = pair(5, 6);
      6'd13:   taps = pair(6, 7);
      6'd14:   taps = pair(7, 8);
      6'd15:   taps = pair(8, 9);
      6'd16:   taps = pair(9, 10);
      6'd17:   taps = pair(1, 4);
      6'd18:   taps = pair(2, 5);
      6'd19:   taps = pair(3, 6);
      6'd20:   taps = pair(4, 7);
      6'd21:   taps = pair(5, 8);
      6'd22:   taps = pair(6, 9);
      6'd23:   taps = pair(1, 3);
      6'd24:   taps = pair(4, 6);
      6'd25:   taps = pair(5, 7);
      6'd26:   taps = pair(6, 8);
      6'd27:   taps = pair(7, 9);
      6'd28:   taps = pair(8, 10);
      6'd29:   taps = pair(1, 6);
      6'd30:   taps = pair(2, 7);
      6'd31:   taps = pair(3, 8);
      6'd32:   taps = pair(4, 9);
      default: taps = 10'd0;
    endcase
  end

  // OUTPUTS OF THE HELD STATE
  assign chip = g1[9] ^ (^(g2 & taps));
  assign noise = g1[9] ^ g2[0] ^ g2[9];

  // STEP
  assign epoch = index == 10'd1022;
  assign index_next = epoch ? 10'd0 : index + 10'd1;
  assign g1_next = {g1[8:0], g1[2] ^ g1[9]};
  assign g2_next = {g2[8:0], g2[1] ^ g2[2] ^ g2[5] ^ g2[7] ^ g2[8] ^ g2[9]};

endmodule
