// Lensing-PLR shared sizes and register addresses
package plr_pkg;

  // Sizing
  localparam int LANES = 4;
  localparam int CHANNELS_PER_LANE = 4;
  localparam int CHANNELS = LANES * CHANNELS_PER_LANE;

  // Data widths
  localparam int SAMPLE_BITS = 6;
  localparam int ACC_BITS = 24;
  localparam int DUMP_BITS = 6 * ACC_BITS;
  localparam int NCO_BITS = 32;
  localparam int SEED_BITS = 10;

  // Register word addresses
  localparam logic [6:0] ADDR_ID = 7'h00;
  localparam logic [6:0] ADDR_CTRL = 7'h01;
  localparam logic [6:0] ADDR_STATUS = 7'h02;
  localparam logic [6:0] ADDR_SLOT_LEN = 7'h03;
  localparam logic [6:0] ADDR_FRAME_LEN = 7'h04;
  localparam logic [6:0] ADDR_FRAME_NUM = 7'h05;
  localparam logic [6:0] ADDR_SAMPLE_CORR = 7'h06;
  localparam logic [6:0] ADDR_IRQ_LEVEL = 7'h07;
  localparam logic [6:0] ADDR_DECIM = 7'h08;
  localparam logic [6:0] ADDR_DROPS = 7'h09;
  localparam logic [6:0] ADDR_AGC = 7'h0A;
  localparam logic [6:0] ADDR_CH_START = 7'h0B;
  localparam logic [6:0] ADDR_CH_UNGATED = 7'h0C;
  localparam logic [6:0] ADDR_CH_ENABLE = 7'h0D;
  localparam logic [6:0] ADDR_HOP_ADDR = 7'h0E;
  localparam logic [6:0] ADDR_HOP_DATA = 7'h0F;
  localparam logic [6:0] ADDR_MEAS_DATA = 7'h10;
  localparam logic [6:0] ADDR_LOOP_GAIN = 7'h11;
  localparam logic [6:0] ADDR_PERF_SAMPLES = 7'h12;
  localparam logic [6:0] ADDR_PERF_CYCLES = 7'h13;
  localparam logic [6:0] ADDR_PERF_UPDATES = 7'h14;
  localparam logic [6:0] ADDR_PERF_LOOP_LAT = 7'h15;
  localparam logic [6:0] ADDR_CHANNEL_BASE = 7'h40;

  localparam logic [31:0] CHIP_ID = 32'h504C_5201;

endpackage
