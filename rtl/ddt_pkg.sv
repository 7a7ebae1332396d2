// Shared sizes and encodings of the differential-delay tracker.
package ddt_pkg;

  // SIZING
  localparam int ENGINES = 2;                       // engines per partition, 1 to 3
  localparam int SLOTS_PER_ENGINE = 4;
  localparam int SLOTS = SLOTS_PER_ENGINE * ENGINES; // slots per partition
  localparam int CORRS = 4;
  localparam int CHIP_SLOTS = CORRS * SLOTS;
  localparam int SLOT_BITS = (SLOTS > 8) ? 4 : ((SLOTS > 4) ? 3 : 2);  // local slot number width
  localparam int NC_WORDS = SLOTS * 32;             // noncoherent powers in the partition store
  localparam int NC_ADDR_BITS = (NC_WORDS > 256) ? 9 : 8;
  localparam int STORE_WORDS = 2 * NC_WORDS;         // and 32 words of slot state a slot
  localparam int STORE_ADDR_BITS = (STORE_WORDS > 512) ? 10 : ((STORE_WORDS > 256) ? 9 : 8);

  // BLOCK TIMING
  localparam int BLOCK_SAMPLES = 64;
  localparam int PASS_CYCLES = 72;                  // 64 samples and 8 idle cycles
  localparam int BLOCK_CYCLES = 320;                // core cycles per block at the nominal sample rate
  localparam int LAGS = 32;
  localparam int BLOCK_BITS = 24;

  // LOOP UPDATE TIMING, IN BLOCKS AFTER THE INTERVAL-END BLOCK
  localparam int DIRECT_UPDATE_BLOCKS = 1;
  localparam int LAG_UPDATE_BLOCKS = 8;

  // CONFIGURATION TARGETS (BITS 15:12 OF A PACKET WRITE ADDRESS)
  localparam logic [3:0] TARGET_TOP = 4'd4;

  // TOP REGISTERS (WORD INDEX)
  localparam logic [11:0] REG_SLOT_ENABLE = 12'h000;
  localparam logic [11:0] REG_SOFT_RESET = 12'h001;

  // PARTITION REGISTERS
  localparam logic [11:0] REG_GAIN_CARRIER = 12'h100;
  localparam logic [11:0] REG_GAIN_CODE = 12'h101;
  localparam logic [11:0] REG_LOOP = 12'h102;

  // SLOT SEED REGISTERS, AT {5'b0, SLOT[2:0], INDEX[3:0]}
  localparam logic [3:0] SEED_PRN = 4'd0;
  localparam logic [3:0] SEED_DCA_RATE = 4'd1;
  localparam logic [3:0] SEED_DCA_PHASE = 4'd2;
  localparam logic [3:0] SEED_DCO_RATE = 4'd3;
  localparam logic [3:0] SEED_DCO_FRAC = 4'd4;
  localparam logic [3:0] SEED_DCO_STATE = 4'd5;
  localparam logic [3:0] SEED_TCA_OFFSET = 4'd6;
  localparam logic [3:0] SEED_TCA_PHASE = 4'd7;
  localparam logic [3:0] SEED_TCO_FRAC = 4'd8;
  localparam logic [3:0] SEED_TCO_STATE = 4'd9;
  localparam logic [3:0] SEED_WINDOW = 4'd10;
  localparam logic [3:0] SEED_START_BLOCK = 4'd11;
  localparam logic [3:0] SEED_COMMIT = 4'd12;

  // PACKETS
  localparam logic [7:0] PKT_TYPE_CONFIG = 8'h43;
  localparam logic [7:0] PKT_TYPE_MEAS = 8'h4D;
  localparam int MEAS_PAYLOAD_BYTES = 56;
  localparam int CONFIG_MAX_WRITES = 8;

  // PACING STREAM CODES
  localparam logic [1:0] PACE_DIRECT = 2'd0;
  localparam logic [1:0] PACE_TRANSLATED = 2'd1;
  localparam logic [1:0] PACE_TIMER = 2'd2;

endpackage
