// Engine unit test

module ime_engine_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int C = ime_pkg::CAND_ROWS;
  localparam int F = ime_pkg::FINE_ROWS;
  localparam int T = ime_pkg::FINE_TOP;
  localparam int WINDOW_ROWS = ime_pkg::WINDOW_ROWS;

  typedef struct {
    int cost;
    int dx;
    int dy;
  } coarse_t;

  typedef struct {
    int cost;
    int mv_x;
    int mv_y;
  } best_t;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [2:0]   engine_id;
  logic         cmd_valid = 1'b0;
  logic         cmd_buf = 1'b0;
  logic [7:0]   cmd_index = '0;
  logic [127:0] cmd_data = '0;
  logic         slot_valid = 1'b0;
  logic         slot_coarse = 1'b0;
  logic [7:0]   slot_coarse_lambda = '0;
  logic [9:0]   slot_coarse_pred_x = '0;
  logic [9:0]   slot_coarse_pred_y = '0;
  logic         slot_fine = 1'b0;
  logic         slot_fine_buf = 1'b0;
  logic         slot_fine_win = 1'b0;
  logic [9:0]   slot_fine_mv_x = '0;
  logic [9:0]   slot_fine_mv_y = '0;
  logic [7:0]   slot_fine_lambda = '0;
  logic [9:0]   slot_fine_pred_x = '0;
  logic [9:0]   slot_fine_pred_y = '0;
  logic         refw_valid = 1'b0;
  logic         refw_kind = 1'b0;
  logic         refw_restart = 1'b0;
  logic         refw_win = 1'b0;
  logic [255:0] refw_data = '0;
  logic         best_ready = 1'b0;
  logic         ready_before = 1'b0;
  logic [19:0]  scan_out;
  logic         slot_idle;
  logic         coarse_past16;
  logic         coarse_last;
  logic         coarse_valid;
  logic [17:0]  coarse_cost0;
  logic [6:0]   coarse_dx0;
  logic [6:0]   coarse_dy0;
  logic [17:0]  coarse_cost1;
  logic [6:0]   coarse_dx1;
  logic [6:0]   coarse_dy1;
  logic         ctu_release;
  logic         ctu_release_buf;
  logic [1:0]   ctu_release_strip;
  logic         best_valid;
  logic [6:0]   best_shape;
  logic [23:0]  best_cost;
  logic [9:0]   best_mv_x;
  logic [9:0]   best_mv_y;

  ime_engine dut (
    .clk (clk), .rst_n (rst_n), .engine_id (engine_id),
    .test_mode (1'b0), .scan_en (1'b0), .scan_in ('0), .scan_out (scan_out),
    .cmd_valid (cmd_valid), .cmd_buf (cmd_buf), .cmd_index (cmd_index), .cmd_data (cmd_data),
    .slot_valid (slot_valid), .slot_coarse (slot_coarse), .slot_coarse_lambda (slot_coarse_lambda),
    .slot_coarse_pred_x (slot_coarse_pred_x), .slot_coarse_pred_y (slot_coarse_pred_y),
    .slot_fine (slot_fine), .slot_fine_buf (slot_fine_buf), .slot_fine_win (slot_fine_win),
    .slot_fine_mv_x (slot_fine_mv_x), .slot_fine_mv_y (slot_fine_mv_y), .slot_fine_lambda (slot_fine_lambda),
    .slot_fine_pred_x (slot_fine_pred_x), .slot_fine_pred_y (slot_fine_pred_y),
    .refw_valid (refw_valid), .refw_kind (refw_kind), .refw_restart (refw_restart), .refw_win (refw_win),
    .refw_data (refw_data),
    .slot_idle (slot_idle), .coarse_past16 (coarse_past16), .coarse_last (coarse_last),
    .coarse_valid (coarse_valid), .coarse_cost0 (coarse_cost0), .coarse_dx0 (coarse_dx0),
    .coarse_dy0 (coarse_dy0), .coarse_cost1 (coarse_cost1), .coarse_dx1 (coarse_dx1), .coarse_dy1 (coarse_dy1),
    .ctu_release (ctu_release), .ctu_release_buf (ctu_release_buf), .ctu_release_strip (ctu_release_strip),
    .best_valid (best_valid), .best_ready (best_ready), .best_shape (best_shape), .best_cost (best_cost),
    .best_mv_x (best_mv_x), .best_mv_y (best_mv_y)
  );

  always #0.5 clk = !clk;

  // Test data
  byte unsigned ctu [2][64][64];
  byte unsigned decimated [2][16][16];
  byte unsigned slice [96][32];
  byte unsigned window [2][WINDOW_ROWS][96];
  int errors = 0;
  int past16_count = 0;
  int last_count = 0;
  int release_count = 0;
  int cycle_count = 0;
  best_t streamed [105];
  int streamed_count = 0;
  coarse_t coarse_seen [2];
  logic coarse_seen_valid = 1'b0;

  // Golden model functions
  function automatic int code_length(int v);
    int k;
    int n;
    k = (v > 0) ? 2 * v - 1 : -2 * v;
    n = 0;
    while ((k + 1) >> (n + 1) != 0)
      n++;
    return 2 * n + 1;
  endfunction

  function automatic int absolute(int v);
    return (v < 0) ? -v : v;
  endfunction

  function automatic int signed_field(logic [9:0] v);
    return int'($signed(v));
  endfunction

  function automatic int signed7(logic [6:0] v);
    return int'($signed(v));
  endfunction

  // Build the random data
  task automatic make_data();
    for (int b = 0; b < 2; b++) begin
      for (int y = 0; y < 64; y++)
        for (int x = 0; x < 64; x++)
          ctu[b][y][x] = 8'($urandom);
      for (int y = 0; y < 16; y++)
        for (int x = 0; x < 16; x++) begin
          int sum;
          sum = 8;
          for (int j = 0; j < 4; j++)
            for (int i = 0; i < 4; i++)
              sum += ctu[b][4*y+j][4*x+i];
          decimated[b][y][x] = 8'(sum >> 4);
        end
      for (int y = 0; y < WINDOW_ROWS; y++)
        for (int x = 0; x < 96; x++)
          window[b][y][x] = 8'($urandom);
    end
    for (int k = 0; k < 96; k++)
      for (int j = 0; j < 32; j++)
        slice[k][j] = 8'($urandom);
  endtask

  // Coarse golden over slice columns first .. first + 79
  task automatic coarse_golden(int b, int first, int lambda, int px, int py, output coarse_t best [2]);
    int base;
    base = (engine_id % 2) * C;
    best[0].cost = 1 << 30;
    best[1].cost = 1 << 30;
    for (int n = 0; n < 65; n++) begin
      for (int r = 0; r < C; r++) begin
        coarse_t candidate;
        int sad;
        sad = 0;
        for (int j = 0; j < 16; j++)
          for (int i = 0; i < 16; i++)
            sad += absolute(int'(decimated[b][j][i]) - int'(slice[first + n + i][base + r + j]));
        candidate.dx = n - 32;
        candidate.dy = int'(engine_id) * C - 4 * C + r;
        candidate.cost = sad + lambda * (code_length(4 * candidate.dx - px) + code_length(4 * candidate.dy - py));
        if (candidate.cost < best[0].cost) begin
          best[1] = best[0];
          best[0] = candidate;
        end else if (candidate.cost < best[1].cost) begin
          best[1] = candidate;
        end
      end
    end
  endtask

  // Shape rectangle in 8x8 blocks
  task automatic shape_blocks(int shape, output int x0, output int y0, output int w, output int h);
    if (shape < 64) begin
      x0 = shape % 8; y0 = shape / 8; w = 1; h = 1;
    end else if (shape < 80) begin
      x0 = 2 * ((shape - 64) % 4); y0 = 2 * ((shape - 64) / 4); w = 2; h = 2;
    end else if (shape < 84) begin
      x0 = 4 * ((shape - 80) % 2); y0 = 4 * ((shape - 80) / 2); w = 4; h = 4;
    end else if (shape == 84) begin
      x0 = 0; y0 = 0; w = 8; h = 8;
    end else begin
      int q;
      int half;
      int size;
      q = (shape - 85) / 4;
      half = (shape - 85) % 4;
      size = (q == 4) ? 8 : 4;
      x0 = (q == 4) ? 0 : 4 * (q % 2);
      y0 = (q == 4) ? 0 : 4 * (q / 2);
      w = size;
      h = size;
      case (half)
        0: h = size / 2;
        1: begin y0 += size / 2; h = size / 2; end
        2: w = size / 2;
        default: begin x0 += size / 2; w = size / 2; end
      endcase
    end
  endtask

  // Fine golden
  task automatic fine_golden(int b, int pair, int mx, int my, int lambda, int px, int py, output best_t best [105]);
    int align;
    int block [8][8];
    align = ((mx - 3) % 16 + 16) % 16;
    for (int s = 0; s < 105; s++)
      best[s].cost = 1 << 30;
    for (int ox = -3; ox <= 3; ox++) begin
      for (int v = 0; v < F; v++) begin
        int rate;
        rate = lambda * (code_length(mx + ox - px) + code_length(my + v - T - py));
        for (int by = 0; by < 8; by++)
          for (int bx = 0; bx < 8; bx++) begin
            block[by][bx] = 0;
            for (int y = 0; y < 8; y++)
              for (int x = 0; x < 8; x++)
                block[by][bx] += absolute(int'(ctu[b][8*by+y][8*bx+x])
                                        - int'(window[pair][v + 8*by + y][align + ox + 3 + 8*bx + x]));
          end
        for (int s = 0; s < 105; s++) begin
          int x0, y0, w, h, cost;
          shape_blocks(s, x0, y0, w, h);
          cost = rate;
          for (int y = y0; y < y0 + h; y++)
            for (int x = x0; x < x0 + w; x++)
              cost += block[y][x];
          if (cost < best[s].cost) begin
            best[s].cost = cost;
            best[s].mv_x = mx + ox;
            best[s].mv_y = my + v - T;
          end
        end
      end
    end
  endtask

  // Port drivers
  task automatic send_ctu(int b);
    for (int i = 0; i < 256; i++) begin
      @(negedge clk);
      cmd_valid = 1'b1;
      cmd_buf = 1'(b);
      cmd_index = 8'(i);
      for (int p = 0; p < 16; p++)
        cmd_data[8*p +: 8] = ctu[b][i % 64][16 * (i / 64) + p];
    end
    @(negedge clk);
    cmd_valid = 1'b0;
  endtask

  task automatic send_slice(int first, int count, bit restart);
    for (int k = first; k < first + count; k++) begin
      @(negedge clk);
      refw_valid = 1'b1;
      refw_kind = 1'b0;
      refw_restart = restart && k == first;
      for (int j = 0; j < 32; j++)
        refw_data[8*j +: 8] = slice[k][j];
      @(negedge clk);
      refw_valid = 1'b0;
      repeat (2) @(negedge clk);
    end
  endtask

  task automatic send_window(int pair);
    for (int w = 0; w < 3 * WINDOW_ROWS; w++) begin
      @(negedge clk);
      refw_valid = 1'b1;
      refw_kind = 1'b1;
      refw_restart = w == 0;
      refw_win = 1'(pair);
      for (int p = 0; p < 32; p++)
        refw_data[8*p +: 8] = window[pair][w / 3][32 * (w % 3) + p];
    end
    @(negedge clk);
    refw_valid = 1'b0;
  endtask

  task automatic start_slot(bit coarse, bit fine, int b, int pair, int mx, int my, int lambda, int px, int py);
    @(negedge clk);
    slot_valid = 1'b1;
    slot_coarse = coarse;
    slot_coarse_lambda = 8'(lambda);
    slot_coarse_pred_x = 10'(px);
    slot_coarse_pred_y = 10'(py);
    slot_fine = fine;
    slot_fine_buf = 1'(b);
    slot_fine_win = 1'(pair);
    slot_fine_mv_x = 10'(mx);
    slot_fine_mv_y = 10'(my);
    slot_fine_lambda = 8'(lambda);
    slot_fine_pred_x = 10'(px);
    slot_fine_pred_y = 10'(py);
    @(negedge clk);
    slot_valid = 1'b0;
  endtask

  // Monitors
  always @(posedge clk) begin
    cycle_count <= cycle_count + 1;
    best_ready <= ($urandom % 4) != 0;
    ready_before <= best_ready;
    if (coarse_past16)
      past16_count <= past16_count + 1;
    if (coarse_last)
      last_count <= last_count + 1;
    if (ctu_release)
      release_count <= release_count + 1;
    if (coarse_valid) begin
      coarse_seen[0] = '{int'(coarse_cost0), signed7(coarse_dx0), signed7(coarse_dy0)};
      coarse_seen[1] = '{int'(coarse_cost1), signed7(coarse_dx1), signed7(coarse_dy1)};
      coarse_seen_valid = 1'b1;
    end
    // Take the best in the cycle after best_ready, as the engine gives it up then
    if (best_valid && ready_before) begin
      if (int'(best_shape) != streamed_count) begin
        $display("FAIL shape order: got %0d, expected %0d", best_shape, streamed_count);
        errors++;
      end
      if (streamed_count < 105) begin
        streamed[streamed_count] = '{int'(best_cost), signed_field(best_mv_x), signed_field(best_mv_y)};
      end
      streamed_count++;
    end
  end

  // Compare one slot
  task automatic check_slot(string name, bit coarse, int b, int first, int pair, int mx, int my,
                            int lambda, int px, int py);
    coarse_t expected_coarse [2];
    best_t expected_best [105];
    if (coarse) begin
      coarse_golden(b, first, lambda, px, py, expected_coarse);
      if (!coarse_seen_valid) begin
        $display("FAIL %s: no coarse result", name);
        errors++;
      end
      for (int k = 0; k < 2; k++) begin
        if (coarse_seen[k] != expected_coarse[k]) begin
          $display("FAIL %s coarse %0d: got cost %0d (%0d, %0d), expected %0d (%0d, %0d)", name, k,
                   coarse_seen[k].cost, coarse_seen[k].dx, coarse_seen[k].dy,
                   expected_coarse[k].cost, expected_coarse[k].dx, expected_coarse[k].dy);
          errors++;
        end
      end
      $display("%s: coarse best (%0d, %0d) cost %0d, second (%0d, %0d) cost %0d", name,
               coarse_seen[0].dx, coarse_seen[0].dy, coarse_seen[0].cost,
               coarse_seen[1].dx, coarse_seen[1].dy, coarse_seen[1].cost);
    end
    fine_golden(b, pair, mx, my, lambda, px, py, expected_best);
    if (streamed_count != 105) begin
      $display("FAIL %s: %0d bests streamed", name, streamed_count);
      errors++;
    end
    for (int s = 0; s < 105; s++) begin
      if (streamed[s] != expected_best[s]) begin
        if (errors < 20)
          $display("FAIL %s shape %0d: got %0d (%0d, %0d), expected %0d (%0d, %0d)", name, s,
                   streamed[s].cost, streamed[s].mv_x, streamed[s].mv_y,
                   expected_best[s].cost, expected_best[s].mv_x, expected_best[s].mv_y);
        errors++;
      end
    end
    $display("%s: 105 fine bests compared, 64x64 cost %0d at (%0d, %0d)", name,
             streamed[84].cost, streamed[84].mv_x, streamed[84].mv_y);
  endtask

  initial begin
    int seed;
    int engine;
    int start_cycle;
    int mx, my;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("engine=%d", engine))
      engine = 3;
    void'($urandom(seed));
    engine_id = 3'(engine);
    $display("engine test: CAND_ROWS %0d, engine %0d, seed %0d", C, engine, seed);
    make_data();

    // Reset, then fill CTU buffer 0, the slice and window pair 0
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    send_ctu(0);
    send_slice(0, 80, 1'b1);
    send_window(0);
    $display("loaded CTU 0, 80 slice columns and window 0 at cycle %0d", cycle_count);

    // Slot 1: coarse and fine search of CTU 0
    mx = 4 * (int'($urandom % 65) - 32);
    my = 4 * (int'($urandom % 64) - 32);
    start_cycle = cycle_count;
    fork
      start_slot(1'b1, 1'b1, 0, 0, mx, my, 7, 12, -20);
      begin
        wait (past16_count == 1);
        send_slice(80, 16, 1'b0);
        send_window(1);
        $display("sent 16 step columns and window 1 during slot 1");
      end
      begin
        wait (coarse_seen_valid);
        send_ctu(1);
        $display("loaded CTU 1 during slot 1");
      end
    join
    wait (streamed_count == 105);
    @(posedge clk);
    @(posedge clk);
    if (!slot_idle) begin
      $display("FAIL slot 1: slot_idle low after the stream");
      errors++;
    end
    $display("slot 1 took %0d cycles", cycle_count - start_cycle);
    check_slot("slot 1", 1'b1, 0, 0, 0, mx, my, 7, 12, -20);
    if (past16_count != 1 || last_count != 1 || release_count != 4) begin
      $display("FAIL slot 1 events: past16 %0d, last %0d, release %0d", past16_count, last_count, release_count);
      errors++;
    end

    // Slot 2: coarse search of CTU 1 on the advanced ring, fine search in window 1
    streamed_count = 0;
    coarse_seen_valid = 1'b0;
    mx = 4 * (int'($urandom % 65) - 32) + 1;
    my = 4 * (int'($urandom % 64) - 32) - 2;
    start_slot(1'b1, 1'b1, 1, 1, mx, my, 3, -8, 30);
    wait (streamed_count == 105);
    @(posedge clk);
    check_slot("slot 2", 1'b1, 1, 16, 1, mx, my, 3, -8, 30);

    if (errors == 0)
      $display("ENGINE TEST PASS");
    else
      $display("ENGINE TEST FAIL: %0d errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #40000;
    $display("ENGINE TEST FAIL: watchdog");
    $finish;
  end

endmodule
