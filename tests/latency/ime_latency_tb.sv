// Survivor latency testbench

`timescale 1ns/1ps

module ime_latency_tb;

  import ime_pkg::*;

  localparam realtime CORE_PERIOD = 0.943;
  localparam realtime FABRIC_PERIOD = 1.25;
  localparam realtime DRIVE_DELAY = 0.1;
  localparam int RESET_CYCLES = 10;
  localparam int MAX_WORDS = 16384;
  localparam int MAX_PASSES = 64;
  localparam int LIMIT = 16;

  // Run settings
  string  case_name = "workload";
  bit     hold = 1'b0;
  bit     verbose = 1'b0;
  int     cache_latency = 40;
  longint cycle_limit = 200000;
  real    fabric_period_ns = FABRIC_PERIOD;

  // Clocks
  logic    clk_core = 1'b0;
  logic    clk_fabric = 1'b0;
  realtime core_rise = 0.0;
  realtime fabric_rise = 0.0;
  realtime core_period = CORE_PERIOD;
  longint  core_cycle = 0;

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(fabric_period_ns / 2.0) clk_fabric = ~clk_fabric;

  always @(posedge clk_core) begin
    if (core_cycle > 0)
      core_period = $realtime - core_rise;
    core_rise = $realtime;
    core_cycle <= core_cycle + 1;
  end

  always @(posedge clk_fabric) begin
    fabric_rise = $realtime;
  end

  // Ports, driven 100 ps after the edges so that no input races a clock that the design derives
  logic         rst_n = 1'b0;
  logic         ctu_valid = 1'b0;
  logic [127:0] ctu_data = '0;
  logic         cache_valid;
  logic [255:0] cache_data;

  logic         dut_rst_n;
  logic         dut_ctu_valid;
  logic [127:0] dut_ctu_data;
  logic         dut_ref_valid;
  logic [255:0] dut_ref_data;

  assign #(DRIVE_DELAY) dut_rst_n = rst_n;
  assign #(DRIVE_DELAY) dut_ctu_valid = ctu_valid;
  assign #(DRIVE_DELAY) dut_ctu_data = ctu_data;
  assign #(DRIVE_DELAY) dut_ref_valid = cache_valid;
  assign #(DRIVE_DELAY) dut_ref_data = cache_data;

  logic                   ctu_ready;
  logic                   ref_ready;
  logic                   refill_valid;
  logic [63:0]            refill_data;
  logic                   res_valid;
  logic [127:0]           res_data;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic [1:0]             scan_phase;

  wendover_ime dut (
    .clk_core     (clk_core),
    .clk_fabric   (clk_fabric),
    .rst_core_n   (dut_rst_n),
    .rst_fabric_n (dut_rst_n),
    .ctu_valid    (dut_ctu_valid),
    .ctu_ready    (ctu_ready),
    .ctu_data     (dut_ctu_data),
    .ref_valid    (dut_ref_valid),
    .ref_ready    (ref_ready),
    .ref_data     (dut_ref_data),
    .refill_valid (refill_valid),
    .refill_ready (1'b1),
    .refill_data  (refill_data),
    .res_valid    (res_valid),
    .res_ready    (1'b1),
    .res_data     (res_data),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out),
    .scan_phase   (scan_phase)
  );

  // Reference cache
  int cache_requests;
  int cache_errors;

  ime_cache_model cache (
    .clk          (clk_fabric),
    .latency      (cache_latency),
    .refill_valid (refill_valid),
    .refill_data  (refill_data),
    .ref_ready    (ref_ready),
    .ref_valid    (cache_valid),
    .ref_data     (cache_data),
    .requests     (cache_requests),
    .errors       (cache_errors)
  );

  // Pass records
  int      passes = 0;
  int      headers_taken = 0;
  int      coarse_ends = 0;
  int      window_groups = 0;
  int      window_requests = 0;
  int      pass_cx [MAX_PASSES];
  int      pass_cy [MAX_PASSES];
  longint  coarse_cycle [MAX_PASSES];
  realtime coarse_time [MAX_PASSES];
  bit      coarse_fifo_empty [MAX_PASSES];
  real     latency [MAX_PASSES];
  int      failures = 0;

  // Commands
  logic [127:0] commands [MAX_WORDS];
  int           command_count = 0;
  int           next_word = 0;
  int           pixels_left = 0;
  logic         ready_seen = 1'b0;

  function automatic bit is_pass_header(int index, int pixels);
    return pixels == 0 && commands[index][127:124] == PACKET_PASS;
  endfunction

  // Hold a pass header until the coarse search of the pass before it has ended, then a few
  // cycles more that change from pass to pass
  function automatic bit may_offer(int index, int pixels);
    if (!hold || !is_pass_header(index, pixels) || headers_taken == 0)
      return 1'b1;
    return coarse_ends >= headers_taken && core_cycle >= coarse_cycle[headers_taken - 1] + longint'((headers_taken - 1) % 8);
  endfunction

  always @(negedge clk_core) begin
    ready_seen <= ctu_ready;
  end

  always @(posedge clk_core) begin
    int index;
    int pixels;
    index = next_word;
    pixels = pixels_left;
    if (rst_n && ctu_valid && ready_seen) begin
      if (is_pass_header(index, pixels)) begin
        pass_cx[headers_taken] = int'(commands[index][7:0]);
        pass_cy[headers_taken] = int'(commands[index][15:8]);
        $display("latency: pass %0d header (%0d, %0d) taken at core cycle %0d", headers_taken,
                 pass_cx[headers_taken], pass_cy[headers_taken], core_cycle);
        headers_taken = headers_taken + 1;
        pixels = 256;
      end else if (pixels > 0) begin
        pixels = pixels - 1;
      end
      index = index + 1;
    end
    next_word <= index;
    pixels_left <= pixels;
    if (ctu_valid && !ready_seen) begin
      ctu_valid <= 1'b1;
    end else if (rst_n && index < command_count && may_offer(index, pixels)) begin
      ctu_valid <= 1'b1;
      ctu_data <= commands[index];
    end else begin
      ctu_valid <= 1'b0;
    end
  end

  // Note the last coarse result of each pass at the engine boundary
  `define COARSE_VALID(n) dut.u_engine``n``.coarse_valid

  int coarse_count [ENGINES];

  always @(negedge clk_core) begin
    logic [ENGINES-1:0] coarse;
    int                 fewest;
    coarse = {`COARSE_VALID(7), `COARSE_VALID(6), `COARSE_VALID(5), `COARSE_VALID(4),
              `COARSE_VALID(3), `COARSE_VALID(2), `COARSE_VALID(1), `COARSE_VALID(0)};
    fewest = 1 << 30;
    for (int engine = 0; engine < ENGINES; engine++) begin
      coarse_count[engine] = coarse_count[engine] + int'(coarse[engine]);
      if (coarse_count[engine] < fewest)
        fewest = coarse_count[engine];
    end
    if (fewest > coarse_ends) begin
      coarse_cycle[coarse_ends] = core_cycle;
      coarse_time[coarse_ends] = core_rise;
      coarse_fifo_empty[coarse_ends] = dut.refill_used == '0 && !refill_valid;
      if (coarse_fifo_empty[coarse_ends])
        $display("latency: pass %0d coarse search ended at core cycle %0d (%0.3f ns)", coarse_ends, core_cycle, core_rise);
      else
        $display("latency: pass %0d coarse search ended at core cycle %0d (%0.3f ns), refill FIFO not empty", coarse_ends, core_cycle, core_rise);
      coarse_ends = fewest;
    end
  end

  // Time the first window request of each pass at the port, where refill_ready is always high
  always @(negedge clk_fabric) begin
    if (verbose && refill_valid)
      $display("latency: request %016h at %0.3f ns", refill_data, fabric_rise);
    if (refill_valid && refill_data[63:62] == REQUEST_WINDOW) begin
      if (window_requests % 8 == 0) begin
        if (window_groups >= coarse_ends) begin
          $display("latency: FAIL window request %016h before the coarse search of pass %0d ended", refill_data, window_groups);
          failures++;
        end else begin
          latency[window_groups] = (fabric_rise - coarse_time[window_groups]) / core_period;
          $display("latency: pass %0d first window request at %0.3f ns, %0.1f core cycles later", window_groups, fabric_rise,
                   latency[window_groups]);
        end
        window_groups++;
      end
      window_requests++;
    end
  end

  // Run
  initial begin
    string  path;
    int     file;
    logic [127:0] word;
    real    worst;
    int     judged;

    void'($value$plusargs("case=%s", case_name));
    hold = $test$plusargs("hold");
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("cache_latency=%d", cache_latency));
    void'($value$plusargs("cycle_limit=%d", cycle_limit));
    void'($value$plusargs("fabric_period_ns=%f", fabric_period_ns));

    path = {"tests/cases/", case_name, "/commands.hex"};
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("LATENCY FAIL: cannot read %s", path);
      $finish;
    end
    while (command_count < MAX_WORDS && $fscanf(file, "%h", word) == 1) begin
      commands[command_count] = word;
      if (pixels_left > 0) begin
        pixels_left--;
      end else if (word[127:124] == PACKET_PASS) begin
        passes++;
        pixels_left = 256;
      end
      command_count++;
    end
    $fclose(file);
    pixels_left = 0;
    if (passes > MAX_PASSES) begin
      $display("LATENCY FAIL: %0d passes, more than the bench's %0d", passes, MAX_PASSES);
      $finish;
    end
    $display("latency: %0d words, %0d passes from %s, cache latency %0d fabric cycles", command_count, passes, path, cache_latency);
    if (hold)
      $display("latency: each pass header held until the coarse search before it ends");

    repeat (RESET_CYCLES) @(posedge clk_core);
    rst_n <= 1'b1;
    $display("latency: resets released at core cycle %0d", core_cycle);

    while (window_groups < passes && core_cycle < cycle_limit) begin
      @(posedge clk_core);
    end
    repeat (20) @(posedge clk_core);

    worst = 0.0;
    judged = 0;
    for (int pass = 0; pass < window_groups; pass++) begin
      if (!coarse_fifo_empty[pass]) begin
        $display("latency: pass %0d (%0d, %0d): %0.1f core cycles, not judged with the refill FIFO not empty", pass,
                 pass_cx[pass], pass_cy[pass], latency[pass]);
      end else begin
        $display("latency: pass %0d (%0d, %0d): %0.1f core cycles", pass, pass_cx[pass], pass_cy[pass], latency[pass]);
        judged++;
        if (latency[pass] > worst)
          worst = latency[pass];
        if (latency[pass] > real'(LIMIT)) begin
          $display("latency: FAIL pass %0d took more than %0d core cycles", pass, LIMIT);
          failures++;
        end
      end
    end
    if (window_groups < passes) begin
      $display("latency: FAIL only %0d of %0d passes reached their window requests by core cycle %0d", window_groups, passes, core_cycle);
      failures++;
    end
    if (judged < passes) begin
      $display("latency: FAIL %0d of %0d passes judged", judged, passes);
      failures++;
    end
    if (cache_errors > 0)
      failures++;
    $display("latency: maximum %0.1f core cycles over %0d passes, limit %0d", worst, judged, LIMIT);

    // Report the pass period after the first two passes, which start from an empty pipeline
    if (coarse_ends > 3)
      $display("latency: pass period %0.1f core cycles over passes 2 to %0d, clk_fabric %0.3f ns, cache latency %0d fabric cycles",
               real'(coarse_cycle[coarse_ends - 1] - coarse_cycle[2]) / real'(coarse_ends - 3), coarse_ends - 1,
               fabric_period_ns, cache_latency);
    if (failures == 0)
      $display("LATENCY PASS");
    else
      $display("LATENCY FAIL: %0d failures", failures);
    $finish;
  end

endmodule
