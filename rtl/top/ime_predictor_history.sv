// Predictor history

module ime_predictor_history (
  input  logic       clk,
  input  logic       reset_n,

  // Merged 64x64 result of a pass that ended without error
  input  logic       store_valid,
  input  logic       store_reference,
  input  logic [7:0] store_cx,
  input  logic [7:0] store_cy,
  input  logic [9:0] store_x,
  input  logic [9:0] store_y,

  // Predictor of a pass at (cx, cy): the kept vector at (cx - 2, cy)
  input  logic       lookup_reference,
  input  logic [7:0] lookup_cx,
  input  logic [7:0] lookup_cy,
  output logic       lookup_hit,
  output logic [9:0] lookup_x,
  output logic [9:0] lookup_y
);

  // Two entries a reference, entry {reference, slot}
  logic [3:0] entry_valid;
  logic [7:0] entry_cx [4];
  logic [7:0] entry_cy [4];
  logic [9:0] entry_x [4];
  logic [9:0] entry_y [4];
  logic [1:0] newest;
  logic [1:0] store_entry;
  logic [1:0] match;
  logic [1:0] lookup_entry;

  // Replace the older of the two entries of a reference
  assign store_entry = {store_reference, !newest[store_reference]};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid <= '0;
      newest <= '0;
    end else if (store_valid) begin
      entry_valid[store_entry] <= 1'b1;
      newest[store_reference] <= !newest[store_reference];
    end
  end

  always_ff @(posedge clk) begin
    if (store_valid) begin
      entry_cx[store_entry] <= store_cx;
      entry_cy[store_entry] <= store_cy;
      entry_x[store_entry] <= store_x;
      entry_y[store_entry] <= store_y;
    end
  end

  // Compare positions in nine bits, so that a pass at cx 0 or 1 finds nothing
  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      match[slot] = entry_valid[{lookup_reference, 1'(slot)}]
                    && {1'b0, entry_cx[{lookup_reference, 1'(slot)}]} + 9'd2 == {1'b0, lookup_cx}
                    && entry_cy[{lookup_reference, 1'(slot)}] == lookup_cy;
    end
  end

  // Prefer the newer entry when both match
  assign lookup_entry = {lookup_reference, match[newest[lookup_reference]] ? newest[lookup_reference] : !newest[lookup_reference]};
  assign lookup_hit = |match;
  assign lookup_x = entry_x[lookup_entry];
  assign lookup_y = entry_y[lookup_entry];

endmodule
