// Survivor selector

module ime_survivor_selector (
  input  logic            clk,
  input  logic            reset_n,

  // Best two of each engine, as they reach the hub
  input  logic [7:0]      coarse_valid,
  input  logic [7:0][17:0] coarse_cost0,
  input  logic [7:0][6:0] coarse_dx0,
  input  logic [7:0][6:0] coarse_dy0,
  input  logic [7:0][17:0] coarse_cost1,
  input  logic [7:0][6:0] coarse_dx1,
  input  logic [7:0][6:0] coarse_dy1,

  // Survivor s goes to engine s, in full-resolution pixels
  output logic            selected,
  output logic [7:0][9:0] survivor_x,
  output logic [7:0][9:0] survivor_y
);

  localparam int CANDIDATES = 16;

  logic [CANDIDATES-1:0][17:0] cost;
  logic [CANDIDATES-1:0][6:0]  dx;
  logic [CANDIDATES-1:0][6:0]  dy;
  logic [7:0]            arrived;
  logic                  compare_step;
  logic                  rank_step;
  logic [CANDIDATES-1:0][CANDIDATES-1:0] beats;
  logic [CANDIDATES-1:0][3:0]            rank;
  logic [CANDIDATES-1:0][3:0]            rank_next;
  logic [6:0]            picked_dx [8];
  logic [6:0]            picked_dy [8];

  // Hold each engine's candidates; candidate 2e is its best and 2e + 1 its second
  // The candidate registers take an enable on the free-running clock rather than a clock gate:
  // below a gate their branch of the tree reached them about 240 ps after the compare's
  // registers, which missed setup at SS by up to 92 ps (run 022).
  for (genvar engine = 0; engine < 8; engine++) begin : g_hold
    logic [63:0] held;

    always_ff @(posedge clk) begin
      if (coarse_valid[engine]) begin
        held <= {coarse_cost0[engine], coarse_dx0[engine], coarse_dy0[engine],
                 coarse_cost1[engine], coarse_dx1[engine], coarse_dy1[engine]};
      end
    end

    assign {cost[2 * engine], dx[2 * engine], dy[2 * engine],
            cost[2 * engine + 1], dx[2 * engine + 1], dy[2 * engine + 1]} = held;
  end

  always_ff @(posedge clk) begin
    if (!reset_n || &arrived) begin
      arrived <= '0;
    end else begin
      arrived <= arrived | coarse_valid;
    end
  end

  // Compare every pair in one cycle; ties go to the lower number. An engine reports its
  // best two in order, so its best beats its second without a comparator.
  always_ff @(posedge clk) begin
    for (int first = 0; first < CANDIDATES; first++) begin
      for (int second = 0; second < CANDIDATES; second++) begin
        if (first < second && !(first % 2 == 0 && second == first + 1)) begin
          beats[first][second] <= cost[first] <= cost[second];
        end else begin
          beats[first][second] <= 1'b1;
        end
      end
    end
  end

  // Rank each candidate by the number of candidates that beat it
  always_comb begin
    for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
      rank_next[candidate] = 4'd0;
      for (int other = 0; other < CANDIDATES; other++) begin
        if (other < candidate) begin
          rank_next[candidate] = rank_next[candidate] + 4'(beats[other][candidate]);
        end else if (other > candidate) begin
          rank_next[candidate] = rank_next[candidate] + 4'(!beats[candidate][other]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
      rank[candidate] <= rank_next[candidate];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      compare_step <= 1'b0;
      rank_step <= 1'b0;
      selected <= 1'b0;
    end else begin
      compare_step <= &arrived;
      rank_step <= compare_step;
      selected <= rank_step;
    end
  end

  // Give survivor s the candidate of rank s
  // The survivor registers take an enable on the free-running clock rather than a clock gate:
  // below a gate their branch of the tree reached them about 250 ps after the free-running
  // request builder that reads them, which missed setup at SS by up to 110 ps (run 020).

  always_comb begin
    for (int survivor = 0; survivor < 8; survivor++) begin
      picked_dx[survivor] = '0;
      picked_dy[survivor] = '0;
      for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
        picked_dx[survivor] = picked_dx[survivor] | (dx[candidate] & {7{rank[candidate] == 4'(survivor)}});
        picked_dy[survivor] = picked_dy[survivor] | (dy[candidate] & {7{rank[candidate] == 4'(survivor)}});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rank_step) begin
      for (int survivor = 0; survivor < 8; survivor++) begin
        survivor_x[survivor] <= {picked_dx[survivor][6], picked_dx[survivor], 2'b00};
        survivor_y[survivor] <= {picked_dy[survivor][6], picked_dy[survivor], 2'b00};
      end
    end
  end

endmodule
