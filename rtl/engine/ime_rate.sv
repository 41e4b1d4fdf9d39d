// Rate term of one vector component

module ime_rate (
  input  logic               clk,
  input  logic [7:0]         lambda,
  input  logic signed [11:0] component,
  output logic [12:0]        cost
);

  logic signed [13:0] doubled;
  logic [12:0]        code;
  logic [4:0]         length_bits;
  logic [4:0]         length;
  logic [7:0]         lambda_q;

  // Find the exp-Golomb length 2 * floor(log2(k + 1)) + 1
  always_comb begin
    doubled = 14'(component) <<< 1;
    code = (component > 0) ? 13'(doubled) : 13'(14'sd1 - doubled);
    length_bits = 5'd1;
    for (int b = 1; b < 13; b++) begin
      if (code[b])
        length_bits = 5'(2 * b + 1);
    end
  end

  always_ff @(posedge clk) begin
    length <= length_bits;
    lambda_q <= lambda;
  end

  // Scale by lambda
  always_ff @(posedge clk) begin
    cost <= 13'(lambda_q * length);
  end

endmodule
