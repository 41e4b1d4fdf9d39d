// SAD array

module ime_sad_array (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [127:0]                 ctu_row,
  input  logic [ime_pkg::CAND_ROWS-1:0][127:0] reference_rows,
  input  logic                         row_valid,
  input  logic                         first8,
  input  logic                         last8,
  input  logic                         first16,
  input  logic                         last16,
  output logic [ime_pkg::CAND_ROWS-1:0][1:0][13:0] sum8,
  output logic [ime_pkg::CAND_ROWS-1:0][15:0] sum16,
  output logic                         done8,
  output logic                         done16
);

  localparam int C = ime_pkg::CAND_ROWS;

  logic [C-1:0][1:0][3:0][8:0] pair;
  logic [C-1:0][1:0][10:0] half;
  logic [1:0] valid_pipe;
  logic [1:0] first8_pipe;
  logic [1:0] last8_pipe;
  logic [1:0] first16_pipe;
  logic [1:0] last16_pipe;

  // Stage 1: absolute differences of pixel pairs
  // A negative difference is inverted and its +1 is added in the same sum, which saves the
  // incrementer of each absolute value.
  always_ff @(posedge clk) begin
    for (int r = 0; r < C; r++) begin
      for (int k = 0; k < 8; k++) begin
        logic [8:0] even_difference;
        logic [8:0] odd_difference;
        logic [7:0] even_magnitude;
        logic [7:0] odd_magnitude;
        even_difference = {1'b0, ctu_row[16*k +: 8]} - {1'b0, reference_rows[r][16*k +: 8]};
        odd_difference = {1'b0, ctu_row[16*k+8 +: 8]} - {1'b0, reference_rows[r][16*k+8 +: 8]};
        even_magnitude = even_difference[7:0] ^ {8{even_difference[8]}};
        odd_magnitude = odd_difference[7:0] ^ {8{odd_difference[8]}};
        pair[r][k/4][k%4] <= 9'(even_magnitude) + 9'(odd_magnitude)
                           + 9'(even_difference[8]) + 9'(odd_difference[8]);
      end
    end
  end

  // Stage 2: half-row sums
  always_ff @(posedge clk) begin
    for (int r = 0; r < C; r++) begin
      for (int h = 0; h < 2; h++) begin
        half[r][h] <= 11'(pair[r][h][0]) + 11'(pair[r][h][1]) + 11'(pair[r][h][2]) + 11'(pair[r][h][3]);
      end
    end
  end

  // Delay the row tags to the accumulators
  always_ff @(posedge clk) begin
    if (!rst_n)
      valid_pipe <= '0;
    else
      valid_pipe <= {valid_pipe[0], row_valid};
  end

  always_ff @(posedge clk) begin
    first8_pipe <= {first8_pipe[0], first8};
    last8_pipe <= {last8_pipe[0], last8};
    first16_pipe <= {first16_pipe[0], first16};
    last16_pipe <= {last16_pipe[0], last16};
  end

  // Stage 3: accumulate 8x8 halves and 16-row sums
  always_ff @(posedge clk) begin
    if (valid_pipe[1]) begin
      for (int r = 0; r < C; r++) begin
        for (int h = 0; h < 2; h++) begin
          sum8[r][h] <= first8_pipe[1] ? 14'(half[r][h]) : sum8[r][h] + 14'(half[r][h]);
        end
        sum16[r] <= (first16_pipe[1] ? 16'd0 : sum16[r]) + 16'(half[r][0]) + 16'(half[r][1]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done8 <= 1'b0;
      done16 <= 1'b0;
    end else begin
      done8 <= valid_pipe[1] & last8_pipe[1];
      done16 <= valid_pipe[1] & last16_pipe[1];
    end
  end

endmodule
