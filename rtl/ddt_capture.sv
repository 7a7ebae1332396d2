// Capture front end: ADC input register, sample packing, capture buffer and pointer crossings.
module ddt_capture (
  input  logic             adc_clk,        // ADC clock, clk_core in scan
  input  logic             adc_rst_n,      // ADC-domain reset from its synchronizer
  input  logic [7:0]       adc_data,
  input  logic             clk,            // ungated core clock, synchronizers and pointers
  input  logic             clk_read,       // capture region clock, buffer read port
  input  logic             rst_n,          // core-side reset of this capture
  input  logic             test_mode,
  input  logic             cap_rd_en,
  input  logic [8:0]       cap_rd_addr,
  output logic [3:0][15:0] cap_rd_data,    // one copy per partition
  output logic [9:0]       cap_wr_words,   // words written, with wrap bit
  input  logic [9:0]       cap_rd_words,   // words freed, with wrap bit
  output logic [15:0]      cap_overflow    // words dropped, saturating
);

  // ADC DOMAIN
  logic [7:0]  pin_data;
  logic        pin_valid;
  logic [7:0]  early_sample;
  logic        second_half;
  logic [9:0]  word_count;
  logic        wr_en;
  logic [8:0]  wr_addr;
  logic [15:0] wr_data;
  logic [9:0]  wr_gray;
  logic [15:0] drop_count;
  logic [15:0] drop_gray;
  logic [9:0]  rd_gray_adc;
  logic [9:0]  rd_words_adc;
  logic [9:0]  occupancy;
  logic        buffer_full;

  // CORE DOMAIN
  logic [9:0]  wr_gray_core;
  logic [9:0]  wr_words_core;
  logic [15:0] drop_gray_core;
  logic [15:0] drop_count_core;
  logic [9:0]  rd_step;
  logic [9:0]  rd_step_diff;
  logic [9:0]  rd_gray;

  // PIN REGISTER
  // The reset synchronizer releases after its second edge, so the third edge loads sample 0.
  always_ff @(posedge adc_clk or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      pin_data  <= '0;
      pin_valid <= 1'b0;
    end else begin
      pin_data  <= adc_data;
      pin_valid <= 1'b1;
    end
  end

  // FREED POINTER FROM THE CORE
  ddt_sync #(.WIDTH(10)) u_rd_sync (
    .clk   (adc_clk),
    .rst_n (adc_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_adc)
  );

  always_comb begin
    for (int i = 0; i < 10; i++) begin
      rd_words_adc[i] = ^(rd_gray_adc >> i);
    end
  end

  assign occupancy = word_count - rd_words_adc;
  assign buffer_full = occupancy >= 10'd512;

  // PACKING AND WRITE
  always_ff @(posedge adc_clk or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      early_sample <= '0;
      second_half  <= 1'b0;
      word_count   <= '0;
      wr_en        <= 1'b0;
      wr_addr      <= '0;
      wr_data      <= '0;
      drop_count   <= '0;
    end else begin
      wr_en <= 1'b0;
      if (pin_valid) begin
        second_half <= ~second_half;
        if (!second_half) begin
          early_sample <= pin_data;
        end else if (!buffer_full) begin
          wr_en      <= 1'b1;
          wr_addr    <= word_count[8:0];
          wr_data    <= {pin_data, early_sample};
          word_count <= word_count + 10'd1;
        end else if (drop_count != 16'hFFFF) begin
          drop_count <= drop_count + 16'd1;
        end
      end
    end
  end

  // The pointer moves at the edge that writes the word, and the core sees it two edges later at the earliest.
  always_ff @(posedge adc_clk or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      wr_gray   <= '0;
      drop_gray <= '0;
    end else begin
      wr_gray   <= word_count ^ (word_count >> 1);
      drop_gray <= drop_count ^ (drop_count >> 1);
    end
  end

  // CAPTURE BUFFER
  ddt_sram_2p_512x16 u_buffer (
    .wr_clk    (adc_clk),
    .test_mode (test_mode),
    .wr_en     (wr_en),
    .wr_addr   (wr_addr),
    .wr_data   (wr_data),
    .rd_clk    (clk_read),
    .rd_rst_n  (rst_n),
    .rd_en     (cap_rd_en),
    .rd_addr   (cap_rd_addr),
    .rd_data   (cap_rd_data)
  );

  // WRITE POINTER AND OVERFLOW COUNT INTO THE CORE
  ddt_sync #(.WIDTH(10)) u_wr_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (wr_gray),
    .q     (wr_gray_core)
  );

  ddt_sync #(.WIDTH(16)) u_drop_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (drop_gray),
    .q     (drop_gray_core)
  );

  always_comb begin
    for (int i = 0; i < 10; i++) begin
      wr_words_core[i] = ^(wr_gray_core >> i);
    end
    for (int i = 0; i < 16; i++) begin
      drop_count_core[i] = ^(drop_gray_core >> i);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_wr_words <= '0;
      cap_overflow <= '0;
    end else begin
      cap_wr_words <= wr_words_core;
      cap_overflow <= drop_count_core;
    end
  end

  // FREED POINTER TO THE ADC DOMAIN
  // The published count steps by one a cycle, so its Gray code changes one bit at a time
  // even when the sequencer moves its read pointer by many words.
  assign rd_step_diff = cap_rd_words - rd_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_step <= '0;
      rd_gray <= '0;
    end else begin
      if (rd_step_diff != 10'd0) begin
        if (rd_step_diff[9]) begin
          rd_step <= rd_step - 10'd1;
        end else begin
          rd_step <= rd_step + 10'd1;
        end
      end
      rd_gray <= rd_step ^ (rd_step >> 1);
    end
  end

endmodule
