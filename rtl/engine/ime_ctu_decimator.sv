// Decimated CTU

module ime_ctu_decimator (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         word_valid,
  input  logic [7:0]   word_index,
  input  logic [127:0] word_data,
  input  logic         rotate,
  output logic [127:0] head_row
);

  logic         sum_valid;
  logic [1:0]   sum_strip;
  logic [1:0]   sum_phase;
  logic [3:0][9:0]  row_sum;
  logic [3:0][11:0] block_sum;
  logic [3:0]   push;
  logic [3:0][7:0] pushed;
  logic [3:0][15:0][31:0] chain;
  logic [3:0][15:0][31:0] chain_next;

  // Sum four pixels of each decimated column
  always_ff @(posedge clk) begin
    if (!rst_n)
      sum_valid <= 1'b0;
    else
      sum_valid <= word_valid;
  end

  always_ff @(posedge clk) begin
    sum_strip <= word_index[7:6];
    sum_phase <= word_index[1:0];
    for (int k = 0; k < 4; k++) begin
      row_sum[k] <= 10'(word_data[32*k +: 8]) + 10'(word_data[32*k+8 +: 8])
                  + 10'(word_data[32*k+16 +: 8]) + 10'(word_data[32*k+24 +: 8]);
    end
  end

  // Accumulate four rows and round
  always_ff @(posedge clk) begin
    if (sum_valid) begin
      for (int k = 0; k < 4; k++) begin
        block_sum[k] <= (sum_phase == 2'd0) ? 12'(row_sum[k]) : block_sum[k] + 12'(row_sum[k]);
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      push[s] = sum_valid && sum_phase == 2'd3 && sum_strip == 2'(s);
    end
    for (int k = 0; k < 4; k++) begin
      logic [11:0] total;
      total = block_sum[k] + 12'(row_sum[k]) + 12'd8;
      pushed[k] = total[11:4];
    end
  end

  // Shift each strip's chain on a push, rotate all chains in the coarse search
  // A chain takes its 16 decimated rows in order, so after any 16 pushes entry 0 holds row 0.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      for (int y = 0; y < 15; y++) begin
        chain_next[s][y] = (push[s] || rotate) ? chain[s][y+1] : chain[s][y];
      end
      if (push[s])
        chain_next[s][15] = pushed;
      else if (rotate)
        chain_next[s][15] = chain[s][0];
      else
        chain_next[s][15] = chain[s][15];
    end
  end

  always_ff @(posedge clk) begin
    chain <= chain_next;
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      head_row[32*s +: 32] = chain[s][0];
    end
  end

endmodule
