// wendover-ime shared constants

package ime_pkg;

  // Search size
  localparam int CAND_ROWS = 4;
  localparam int FINE_ROWS = (CAND_ROWS < 7) ? CAND_ROWS : 7;
  localparam int FINE_TOP = FINE_ROWS / 2;
  localparam int SLICE_ROWS = CAND_ROWS + 15;
  localparam int SLICE_COLUMNS = 80;
  localparam int COARSE_OFFSETS = 65;
  localparam int WINDOW_ROWS = 63 + FINE_ROWS;
  localparam int WINDOW_WORDS = WINDOW_ROWS * 3;
  localparam int SHAPES = 105;
  localparam int SHAPE_64X64 = 84;

  // Engines and scan
  localparam int ENGINES = 8;
  localparam int ENGINE_CHAINS = 20;
  localparam int TOP_CHAINS = 20;
  localparam int SCAN_CHAINS = ENGINES * ENGINE_CHAINS + TOP_CHAINS;

  // Field widths
  localparam int LAMBDA_BITS = 8;
  localparam int MV_BITS = 10;
  localparam int COARSE_MV_BITS = 7;
  localparam int COARSE_COST_BITS = 18;
  localparam int COST_BITS = 24;

  // Command packet types, ctu_data[127:124] of a header word
  localparam logic [3:0] PACKET_CONFIG = 4'h1;
  localparam logic [3:0] PACKET_PASS = 4'h2;
  localparam logic [3:0] PACKET_FLUSH = 4'h3;

  // Result word types, res_data[127:124]
  localparam logic [3:0] RESULT_HEADER = 4'h8;
  localparam logic [3:0] RESULT_SHAPE = 4'h1;

  // Refill request kinds, refill_data[63:62]
  localparam logic [1:0] REQUEST_SLICE = 2'b01;
  localparam logic [1:0] REQUEST_WINDOW = 2'b10;

endpackage
