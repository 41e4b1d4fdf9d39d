// Reference block of the SAD array

module ime_reference_block (
  input  logic                                   clk,
  input  logic                                   fine,
  input  logic                                   realign,
  input  logic [ime_pkg::SLICE_ROWS-1:0][7:0]    column,
  input  logic [127:0]                           window_row,
  output logic [ime_pkg::CAND_ROWS-1:0][127:0]   candidate_rows
);

  localparam int C = ime_pkg::CAND_ROWS;
  localparam int N = ime_pkg::SLICE_ROWS;

  logic [15:0][N-1:0][7:0] block;
  logic [15:0][N-1:0][7:0] block_next;

  // Rotate, realign or shift in a window row
  // In the coarse search every row moves up one place a cycle, so that rows 0 to C-1 face the
  // CTU row of that cycle. After 15 such moves the realign step shifts the block one column
  // left, loads the new column and undoes the rotation at once, which is why it reads row
  // (r + C) mod N. In the fine search rows 0 to C-1 form a sliding window of window rows.
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      for (int r = 0; r < N; r++) begin
        if (realign)
          block_next[i][r] = (i == 15) ? column[r] : block[(i + 1) % 16][(r + C) % N];
        else if (fine && r == C - 1)
          block_next[i][r] = window_row[8*i +: 8];
        else
          block_next[i][r] = block[i][(r + 1) % N];
      end
    end
  end

  always_ff @(posedge clk) begin
    block <= block_next;
  end

  // Present rows 0 to C-1
  always_comb begin
    for (int r = 0; r < C; r++) begin
      for (int i = 0; i < 16; i++) begin
        candidate_rows[r][8*i +: 8] = block[i][r];
      end
    end
  end

endmodule
