// Sizes and protocol constants of the capture front end.
package csirx_pkg;

  // SIZING
  localparam int FFT_DATAPATHS = 1;            // per port, 1 or 2
  localparam int PORTS         = 4;
  localparam int LANES         = 4;
  localparam int CHANNELS      = 2;            // virtual channels per port
  localparam int SLOTS         = 4;            // chirp slots per bank set

  // SAMPLES AND BINS
  localparam int FFT_POINTS    = 256;
  localparam int SAMPLE_BITS   = 12;
  localparam int BIN_BITS      = 16;

  // CSI-2
  localparam logic [7:0]  SYNC_BYTE        = 8'hB8;
  localparam logic [5:0]  DT_FRAME_START   = 6'h00;
  localparam logic [5:0]  DT_FRAME_END     = 6'h01;
  localparam logic [5:0]  DT_RAW12         = 6'h2C;
  localparam logic [15:0] CHIRP_WORD_COUNT = 16'd768;
  localparam logic [15:0] CRC_INIT         = 16'hFFFF;

  // REGISTER FILE
  localparam logic [31:0] BLOCK_ID = 32'h4353_5201;

endpackage
