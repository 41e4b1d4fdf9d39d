// wendover-ime testbench

`timescale 1ns/1ps

module wendover_ime_tb;

  import ime_pkg::*;

  localparam string CASES = "tests/cases/";
  localparam int RESET_CYCLES = 10;
  localparam int IDLE_LIMIT = 20000;

  // Run settings
  string       test = "workload";
  int          seed = 1;
  real         core_period_ns = 0.943;
  real         fabric_period_ns = 1.25;
  longint      cycle_limit = 100000;

  // Clocks and resets
  logic        clk_core = 1'b0;
  logic        clk_fabric = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_fabric_n = 1'b0;
  longint      core_cycle = 0;
  longint      fabric_cycle = 0;

  // Ports
  logic         ctu_valid;
  logic         ctu_ready;
  logic [127:0] ctu_data;
  logic         ref_valid;
  logic         ref_ready;
  logic [255:0] ref_data;
  logic         refill_valid;
  logic         refill_ready;
  logic [63:0]  refill_data;
  logic         res_valid;
  logic         res_ready;
  logic [127:0] res_data;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic [1:0]   scan_phase;

  // Bench controls
  logic         started = 1'b0;
  logic         source_enable = 1'b0;
  logic         cache_rst_n = 1'b0;
  int           pause_at = 1 << 30;
  logic         late_headers = 1'b0;
  logic         late_flushes = 1'b0;
  int           ctu_gap = 0;
  int           ref_gap = 0;
  int           refill_stall = 0;
  int           res_stall = 0;
  logic         res_hold = 1'b0;
  logic         refill_hold = 1'b0;
  int           latency = 40;
  logic         predict_valid = 1'b0;
  logic [63:0]  predict_request = '0;
  int           bench_errors = 0;

  // Status of the bench parts
  logic         ctu_go;
  logic         ref_go;
  logic         refill_go;
  logic         res_go;
  logic         header_allowed;
  logic         repeat_allowed;
  logic [127:0] source_next_word;
  logic         source_next_is_pass;
  int           passes_sent;
  logic         source_done;
  int           packets_started;
  int           packets_done;
  int           packets_expected;
  int           errors_flagged;
  int           mismatches;
  logic         results_complete;
  int           owed_words;
  int           owed_requests;
  int           requests_taken;
  int           words_taken;
  logic         drained;
  int           cache_errors;
  int           passes_waiting;
  int           requests_checked;
  int           request_errors;
  int           res_transfers;
  int           res_errors;
  int           refill_transfers;
  int           refill_errors;

  // Delay the inputs by 100 ps after each edge, so that the bench never races a clock
  // that the design derives from its clock pins
  localparam realtime DRIVE_DELAY = 0.1;

  logic         dut_rst_core_n;
  logic         dut_rst_fabric_n;
  logic         dut_ctu_valid;
  logic [127:0] dut_ctu_data;
  logic         dut_ref_valid;
  logic [255:0] dut_ref_data;
  logic         dut_refill_ready;
  logic         dut_res_ready;

  assign #(DRIVE_DELAY) dut_rst_core_n = rst_core_n;
  assign #(DRIVE_DELAY) dut_rst_fabric_n = rst_fabric_n;
  assign #(DRIVE_DELAY) dut_ctu_valid = ctu_valid;
  assign #(DRIVE_DELAY) dut_ctu_data = ctu_data;
  assign #(DRIVE_DELAY) dut_ref_valid = ref_valid;
  assign #(DRIVE_DELAY) dut_ref_data = ref_data;
  assign #(DRIVE_DELAY) dut_refill_ready = refill_ready;
  assign #(DRIVE_DELAY) dut_res_ready = res_ready;

  // Count the valid outputs only once each domain's first reset has ended
  // A gate-level start leaves every register at a random value, or at one, until its reset has
  // reached it through the synchronizer.
  logic dut_refill_valid;
  logic dut_res_valid;
  logic core_reset_low = 1'b0;
  logic fabric_reset_low = 1'b0;
  logic core_reset_seen = 1'b0;
  logic fabric_reset_seen = 1'b0;

  always @(dut_rst_core_n)
    if (dut_rst_core_n === 1'b0)
      core_reset_low = 1'b1;
    else if (dut_rst_core_n === 1'b1 && core_reset_low)
      core_reset_seen = 1'b1;

  always @(dut_rst_fabric_n)
    if (dut_rst_fabric_n === 1'b0)
      fabric_reset_low = 1'b1;
    else if (dut_rst_fabric_n === 1'b1 && fabric_reset_low)
      fabric_reset_seen = 1'b1;

  // Count them after a scan test only once the next reset has reached the logic
  // Shifting leaves the port registers at scan data, and their reset is synchronous.
  logic core_scanned = 1'b0;
  logic fabric_scanned = 1'b0;

  assign refill_valid = dut_refill_valid && fabric_reset_seen && !fabric_scanned;
  assign res_valid = dut_res_valid && core_reset_seen && !core_scanned;

  // Design under test
  wendover_ime dut (
    .clk_core     (clk_core),
    .clk_fabric   (clk_fabric),
    .rst_core_n   (dut_rst_core_n),
    .rst_fabric_n (dut_rst_fabric_n),
    .ctu_valid    (dut_ctu_valid),
    .ctu_ready    (ctu_ready),
    .ctu_data     (dut_ctu_data),
    .ref_valid    (dut_ref_valid),
    .ref_ready    (ref_ready),
    .ref_data     (dut_ref_data),
    .refill_valid (dut_refill_valid),
    .refill_ready (dut_refill_ready),
    .refill_data  (refill_data),
    .res_valid    (dut_res_valid),
    .res_ready    (dut_res_ready),
    .res_data     (res_data),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .scan_phase   (scan_phase)
  );

  // Stall patterns, one for each port
  ime_stall_pattern ctu_gaps (
    .clk           (clk_core),
    .seed          (32'(seed) * 4 + 1),
    .stall_percent (ctu_gap),
    .force_stall   (1'b0),
    .go            (ctu_go)
  );

  ime_stall_pattern ref_gaps (
    .clk           (clk_fabric),
    .seed          (32'(seed) * 4 + 2),
    .stall_percent (ref_gap),
    .force_stall   (1'b0),
    .go            (ref_go)
  );

  ime_stall_pattern refill_stalls (
    .clk           (clk_fabric),
    .seed          (32'(seed) * 4 + 3),
    .stall_percent (refill_stall),
    .force_stall   (1'b0),
    .go            (refill_go)
  );

  ime_stall_pattern res_stalls (
    .clk           (clk_core),
    .seed          (32'(seed) * 4 + 4),
    .stall_percent (res_stall),
    .force_stall   (res_hold),
    .go            (res_go)
  );

  assign res_ready = res_go;

  // Command source
  assign header_allowed = passes_sent < pause_at &&
                          (!late_headers || passes_sent < 2 || packets_started >= passes_sent - 1);

  // Hold a flush that follows a flush until every pass sent has begun its result
  assign repeat_allowed = !late_flushes || packets_started >= passes_sent;

  ime_ctu_source source (
    .clk            (clk_core),
    .enable         (source_enable),
    .test_mode      (test_mode),
    .go             (ctu_go),
    .header_allowed (header_allowed),
    .repeat_allowed (repeat_allowed),
    .ctu_ready      (ctu_ready),
    .cycle          (core_cycle),
    .ctu_valid      (ctu_valid),
    .ctu_data       (ctu_data),
    .next_word      (source_next_word),
    .next_is_pass   (source_next_is_pass),
    .passes_sent    (passes_sent),
    .done           (source_done)
  );

  // Result checker
  ime_result_checker result_check (
    .clk              (clk_core),
    .test_mode        (test_mode),
    .res_valid        (res_valid),
    .res_ready        (res_ready),
    .res_data         (res_data),
    .cycle            (core_cycle),
    .packets_started  (packets_started),
    .packets_done     (packets_done),
    .packets_expected (packets_expected),
    .errors_flagged   (errors_flagged),
    .mismatches       (mismatches),
    .complete         (results_complete)
  );

  // Reference cache
  ime_ref_cache cache (
    .clk             (clk_fabric),
    .rst_n           (cache_rst_n),
    .rst_core_n      (rst_core_n),
    .test_mode       (test_mode),
    .latency         (latency),
    .go_refill       (refill_go),
    .go_ref          (ref_go),
    .hold_refill     (refill_hold),
    .predict_valid   (predict_valid),
    .predict_request (predict_request),
    .refill_valid    (refill_valid),
    .refill_data     (refill_data),
    .refill_ready    (refill_ready),
    .ref_valid       (ref_valid),
    .ref_data        (ref_data),
    .ref_ready       (ref_ready),
    .owed_words      (owed_words),
    .owed_requests   (owed_requests),
    .requests_taken  (requests_taken),
    .words_taken     (words_taken),
    .drained         (drained),
    .errors          (cache_errors)
  );

  // Request checker
  ime_request_checker request_check (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .test_mode        (test_mode),
    .ctu_valid        (ctu_valid),
    .ctu_ready        (ctu_ready),
    .ctu_data         (ctu_data),
    .clk_fabric       (clk_fabric),
    .rst_fabric_n     (rst_fabric_n),
    .refill_valid     (refill_valid),
    .refill_ready     (refill_ready),
    .refill_data      (refill_data),
    .passes_waiting   (passes_waiting),
    .requests_checked (requests_checked),
    .errors           (request_errors)
  );

  // Reset windows of each domain
  int  core_low = 0;
  int  core_high = 0;
  int  fabric_low = 0;
  int  fabric_high = 0;
  logic core_settling;
  logic fabric_settling;
  logic core_in_reset;
  logic fabric_in_reset;

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
    core_low <= rst_core_n ? 0 : core_low + 1;
    core_high <= !rst_core_n ? 0 : (core_high < 1000 ? core_high + 1 : core_high);
  end

  always @(posedge clk_fabric) begin
    fabric_cycle <= fabric_cycle + 1;
    fabric_low <= rst_fabric_n ? 0 : fabric_low + 1;
    fabric_high <= !rst_fabric_n ? 0 : (fabric_high < 1000 ? fabric_high + 1 : fabric_high);
  end

  // A reset reaches the logic within four edges of its pin and leaves it two edges after the pin rises
  assign core_in_reset = (!rst_core_n && core_low >= 4) || (rst_core_n && core_high <= 1);
  assign fabric_in_reset = (!rst_fabric_n && fabric_low >= 4) || (rst_fabric_n && fabric_high <= 1);
  assign core_settling = !rst_core_n || core_high <= 3;
  assign fabric_settling = !rst_fabric_n || fabric_high <= 3;

  // Mark each domain from a scan test until its reset has reached the logic
  always @(test_mode or core_in_reset)
    if (test_mode)
      core_scanned = 1'b1;
    else if (core_in_reset)
      core_scanned = 1'b0;

  always @(test_mode or fabric_in_reset)
    if (test_mode)
      fabric_scanned = 1'b1;
    else if (fabric_in_reset)
      fabric_scanned = 1'b0;

  // Output port monitors
  ime_port_monitor res_monitor (
    .clk       (clk_core),
    .name      ("res_"),
    .active    (started && !test_mode),
    .in_reset  (core_settling),
    .valid     (res_valid),
    .ready     (res_ready),
    .data      ({128'd0, res_data}),
    .transfers (res_transfers),
    .errors    (res_errors)
  );

  ime_port_monitor refill_monitor (
    .clk       (clk_fabric),
    .name      ("refill_"),
    .active    (started && !test_mode),
    .in_reset  (fabric_settling),
    .valid     (refill_valid),
    .ready     (refill_ready),
    .data      ({192'd0, refill_data}),
    .transfers (refill_transfers),
    .errors    (refill_errors)
  );

  // Count window requests, to find the middle of a burst
  int windows_taken = 0;

  always @(posedge clk_fabric)
    if (!rst_fabric_n)
      windows_taken <= 0;
    else if (!test_mode && refill_valid && refill_ready && refill_data[63:62] == REQUEST_WINDOW)
      windows_taken <= windows_taken + 1;

  task automatic bench_error(input string message);
    bench_errors = bench_errors + 1;
    if (bench_errors <= 8)
      $display("error: %s", message);
  endtask

  // Check the core ports in and after reset
  // The functional ports are read only while test_mode is low.
  always @(posedge clk_core) begin
    if (started && !test_mode && core_in_reset && (ctu_ready || res_valid))
      bench_error($sformatf("core cycle %0d: ctu_ready %b, res_valid %b while the core logic is in reset",
                            core_cycle, ctu_ready, res_valid));
    if (started && !test_mode && !core_settling && $isunknown(ctu_ready))
      bench_error($sformatf("core cycle %0d: ctu_ready is unknown", core_cycle));
    if (started && !core_settling && $isunknown(scan_phase))
      bench_error($sformatf("core cycle %0d: scan_phase is unknown", core_cycle));
    if (started && !core_settling && !test_mode && scan_phase != 2'd0)
      bench_error($sformatf("core cycle %0d: scan_phase is %0d outside shift", core_cycle, scan_phase));
  end

  // Check the fabric ports in and after reset
  always @(posedge clk_fabric) begin
    if (started && !test_mode && fabric_in_reset && (ref_ready || refill_valid))
      bench_error($sformatf("fabric cycle %0d: ref_ready %b, refill_valid %b while the fabric logic is in reset",
                            fabric_cycle, ref_ready, refill_valid));
    if (started && !test_mode && !fabric_settling && $isunknown(ref_ready))
      bench_error($sformatf("fabric cycle %0d: ref_ready is unknown", fabric_cycle));
  end

  // Check that no port moves a word while the reset pin of its side is low
  // Each pin is also sampled at the falling clock edge, so that the first rising edge after the
  // pin falls counts even before the synchronizer has passed the reset on. The check starts once
  // the first reset of a side has been released, because a register may start at any value.
  logic core_pin_sampled = 1'b0;
  logic fabric_pin_sampled = 1'b0;

  always @(negedge clk_core)
    core_pin_sampled = dut_rst_core_n;

  always @(negedge clk_fabric)
    fabric_pin_sampled = dut_rst_fabric_n;

  always @(posedge clk_core)
    if (core_reset_seen && !test_mode && (core_pin_sampled !== 1'b1 || dut_rst_core_n !== 1'b1)) begin
      if (dut_ctu_valid === 1'b1 && ctu_ready === 1'b1)
        bench_error($sformatf("core cycle %0d: a ctu_ word (%h) moved while rst_core_n was low",
                              core_cycle, dut_ctu_data));
      if (dut_res_valid === 1'b1 && dut_res_ready === 1'b1)
        bench_error($sformatf("core cycle %0d: a res_ word (%h) moved while rst_core_n was low",
                              core_cycle, res_data));
    end

  always @(posedge clk_fabric)
    if (fabric_reset_seen && !test_mode && (fabric_pin_sampled !== 1'b1 || dut_rst_fabric_n !== 1'b1)) begin
      if (dut_ref_valid === 1'b1 && ref_ready === 1'b1)
        bench_error($sformatf("fabric cycle %0d: a ref_ word moved while rst_fabric_n was low", fabric_cycle));
      if (dut_refill_valid === 1'b1 && dut_refill_ready === 1'b1)
        bench_error($sformatf("fabric cycle %0d: a refill_ request (%h) moved while rst_fabric_n was low",
                              fabric_cycle, refill_data));
    end

  // Stop at the first error and on a hang
  int idle_cycles = 0;

  always @(posedge clk_core) begin
    int errors;
    errors = bench_errors + mismatches + cache_errors + request_errors + res_errors + refill_errors;
    if (errors > 0) begin
      $display("bench: %0d errors (results %0d, cache %0d, requests %0d, ports %0d, other %0d)",
               errors, mismatches, cache_errors, request_errors, res_errors + refill_errors, bench_errors);
      $display("BENCH FAIL");
      $finish;
    end
    idle_cycles = !test_mode && ((res_valid && res_ready) || (ctu_valid && ctu_ready)) ? 0 : idle_cycles + 1;
    if (started && idle_cycles > IDLE_LIMIT) begin
      $display("bench: no command or result word moved for %0d core cycles (results %0d of %0d, owed words %0d)",
               IDLE_LIMIT, packets_started, packets_expected, owed_words);
      $display("BENCH FAIL");
      $finish;
    end
    if (core_cycle > cycle_limit) begin
      $display("bench: watchdog at core cycle %0d (results %0d of %0d)", core_cycle, packets_started, packets_expected);
      $display("BENCH FAIL");
      $finish;
    end
  end

  task automatic fail(input string message);
    $display("bench: %s", message);
    $display("BENCH FAIL");
    $finish;
  endtask

  // Build the slice request that the first pass of a fresh row sends first
  function automatic logic [63:0] first_slice_request(input logic [127:0] header);
    logic [63:0] request;
    int cx;
    int cy;
    cx = int'(header[7:0]);
    cy = int'(header[15:8]);
    request = '0;
    request[63:62] = REQUEST_SLICE;
    request[61] = header[16];
    request[55:48] = 8'(SLICE_COLUMNS);
    request[47:32] = 16'(16 * cx - 32);
    request[31:16] = 16'(16 * cy - 4 * CAND_ROWS);
    return request;
  endfunction

  // Load a case into the source and the checker
  task automatic load_case(input string name);
    source.load({CASES, name});
    result_check.load({CASES, name});
  endtask

  // Release both resets, with the first words offered in the first cycle after each
  task automatic power_up(input string name);
    started = 1'b1;
    load_case(name);
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk_fabric);
        cache_rst_n <= 1'b1;
        @(posedge clk_fabric);
        rst_fabric_n <= 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge clk_core);
        source_enable <= 1'b1;
        @(posedge clk_core);
        rst_core_n <= 1'b1;
      end
    join
    $display("bench: resets released at core cycle %0d, case %s", core_cycle, name);
  endtask

  // Reset the core alone and restart the source on a new case
  task automatic core_reset(input string name);
    @(posedge clk_core);
    rst_core_n <= 1'b0;
    source_enable <= 1'b0;
    $display("bench: core reset at core cycle %0d, %0d words owed for %0d requests",
             core_cycle, owed_words, owed_requests);
    repeat (RESET_CYCLES - 1) @(posedge clk_core);
    load_case(name);
    source_enable <= 1'b1;
    @(posedge clk_core);
    rst_core_n <= 1'b1;
  endtask

  // Reset the fabric side and the cache together
  task automatic fabric_reset();
    @(posedge clk_fabric);
    rst_fabric_n <= 1'b0;
    cache_rst_n <= 1'b0;
    $display("bench: fabric reset at fabric cycle %0d, %0d words owed for %0d requests",
             fabric_cycle, owed_words, owed_requests);
    repeat (RESET_CYCLES - 1) @(posedge clk_fabric);
    cache_rst_n <= 1'b1;
    @(posedge clk_fabric);
    rst_fabric_n <= 1'b1;
  endtask

  task automatic wait_results();
    while (!results_complete)
      @(posedge clk_core);
  endtask

  // Check that nothing more arrives and that every pass made its requests
  task automatic finish_case();
    repeat (400) @(posedge clk_core);
    if (owed_words != 0)
      fail($sformatf("%0d reference words still owed at the end", owed_words));
    if (passes_waiting != 0)
      fail($sformatf("%0d passes did not send all of their refill requests", passes_waiting));
    if (!source_done)
      fail("the source still holds command words");
    $display("bench: %0d result packets, %0d refill requests checked, %0d reference words taken",
             packets_done, requests_checked, words_taken);
    $display("bench: %0d result words and %0d requests moved in the run", res_transfers, refill_transfers);
  endtask

  // Report the cycles a pass between result headers in steady state
  function automatic int steady_cycles();
    int first;
    int last;
    first = 2;
    last = packets_expected - 2;
    for (int k = first + 1; k <= last; k++)
      $display("bench: pass %0d took %0d core cycles", k,
               result_check.header_cycle(k) - result_check.header_cycle(k - 1));
    return int'((result_check.header_cycle(last) - result_check.header_cycle(first) + longint'(last - first - 1)) /
                longint'(last - first));
  endfunction

  // Runs

  task automatic run_plain(input string name);
    power_up(name);
    wait_results();
    finish_case();
  endtask

  task automatic run_workload();
    power_up("workload");
    wait_results();
    finish_case();
    $display("FIGURE ctu_cycles %0d", steady_cycles());
  endtask

  task automatic run_stalls();
    ctu_gap = 25;
    ref_gap = 25;
    refill_stall = 25;
    res_stall = 25;
    power_up("workload");
    fork
      begin
        while (packets_started < 5)
          @(posedge clk_core);
        repeat (40) @(posedge clk_core);
        $display("bench: holding res_ready low for 1500 core cycles from core cycle %0d", core_cycle);
        res_hold <= 1'b1;
        repeat (1500) @(posedge clk_core);
        res_hold <= 1'b0;
      end
    join_none
    wait_results();
    finish_case();
  endtask

  task automatic run_latency();
    latency = 600;
    power_up("workload");
    wait_results();
    finish_case();
    $display("bench: %0d core cycles a pass with %0d fabric cycles of reference latency", steady_cycles(), latency);
  endtask

  task automatic run_late_packet();
    late_headers = 1'b1;
    power_up("workload");
    wait_results();
    finish_case();
  endtask

  task automatic run_core_reset();
    int completed;
    power_up("reset_a");
    while (packets_done < 2)
      @(posedge clk_core);

    // Hold a window request on refill_ once three of its burst are owed words
    $display("bench: waiting for a burst of window requests");
    @(posedge clk_fabric);
    while (!(windows_taken % ENGINES == 3 && refill_valid))
      @(posedge clk_fabric);
    refill_hold <= 1'b1;
    repeat (3) @(posedge clk_fabric);
    while (!(refill_valid && !refill_ready))
      @(posedge clk_fabric);
    if (owed_requests < 2)
      fail($sformatf("only %0d requests owed when the reset was due", owed_requests));

    // Reset the core and offer reset_b at once
    completed = packets_done;
    core_reset("reset_b");
    predict_request = first_slice_request(source.first_pass());
    predict_valid <= 1'b1;
    $display("bench: %0d packets of reset_a matched before the reset", completed);
    if (completed < 2)
      fail("too few reset_a results before the reset");

    // Release the held request and let the owed words drain
    repeat (20) @(posedge clk_fabric);
    refill_hold <= 1'b0;
    @(posedge clk_fabric);
    while (!drained)
      @(posedge clk_fabric);
    $display("bench: owed words taken by fabric cycle %0d, %0d requests and %0d words in all",
             fabric_cycle, requests_taken, words_taken);
    wait_results();
    finish_case();
  endtask

  task automatic run_fabric_reset();
    pause_at = 4;
    power_up("fabric");

    // Stop before a pass header while windows are being refilled
    @(posedge clk_fabric);
    while (!(passes_sent == pause_at && source_next_is_pass && owed_words >= 300))
      @(posedge clk_fabric);
    predict_request = first_slice_request(source_next_word);
    predict_valid <= 1'b1;
    fabric_reset();
    repeat (20) @(posedge clk_fabric);
    $display("bench: fabric reset released, resuming the source at fabric cycle %0d", fabric_cycle);
    pause_at = 1 << 30;
    wait_results();
    finish_case();
    if (errors_flagged == 0)
      fail("no result packet carried the error flag");
    $display("bench: %0d result packets carried the error flag", errors_flagged);
  endtask

  task automatic run_blocks_reset();
    int first_word;
    late_flushes = 1'b1;
    power_up("blocks");
    wait_results();
    finish_case();

    // Start a new row and reset the core while its whole slice is being refilled
    load_case("reset_a");
    first_word = words_taken;
    $display("bench: waiting for the whole-slice refill of reset_a from word %0d", first_word);
    while (words_taken < first_word + SLICE_COLUMNS * 3 / 2)
      @(posedge clk_core);
    core_reset("reset_b");
    predict_request = first_slice_request(source.first_pass());
    predict_valid <= 1'b1;
    $display("bench: core reset after %0d words of the refill", words_taken - first_word);

    // Let the owed words drain
    @(posedge clk_fabric);
    while (!drained)
      @(posedge clk_fabric);
    $display("bench: owed words taken by fabric cycle %0d", fabric_cycle);
    wait_results();
    finish_case();
  endtask

  task automatic run_idle_reset();
    power_up("reset_b");
    wait_results();
    repeat (500) @(posedge clk_core);
    if (owed_words != 0 || owed_requests != 0)
      fail("the reference cache is still busy after the flush");
    core_reset("reset_b");
    wait_results();
    finish_case();

    // Reset the idle core again and search a CTU whose shapes are won by late survivors
    if (owed_words != 0 || owed_requests != 0)
      fail("the reference cache is still busy after the second flush");
    $display("bench: second idle reset, case survivors");
    core_reset("survivors");
    wait_results();
    finish_case();
  endtask

  // Tell whether a word moves on a port at the next edge of its clock
  function automatic logic word_waiting(input string port);
    case (port)
      "ctu_": return dut_ctu_valid === 1'b1 && ctu_ready === 1'b1;
      "res_": return dut_res_valid === 1'b1 && dut_res_ready === 1'b1;
      "ref_": return dut_ref_valid === 1'b1 && ref_ready === 1'b1;
      default: return dut_refill_valid === 1'b1 && dut_refill_ready === 1'b1;
    endcase
  endfunction

  // Wait until a word will move on a port at the next edge, and return between the edges
  task automatic wait_word(input string port, input int limit);
    for (int cycles = 0; cycles <= limit; cycles++) begin
      if (port == "ctu_" || port == "res_")
        @(posedge clk_core);
      else
        @(posedge clk_fabric);
      #(2 * DRIVE_DELAY);
      if (word_waiting(port))
        return;
    end
    fail($sformatf("no %s word was about to move within %0d cycles", port, limit));
  endtask

  // Drop the fabric reset and the cache reset between two fabric edges, and release them as usual
  task automatic fabric_reset_between(input string port);
    rst_fabric_n = 1'b0;
    cache_rst_n = 1'b0;
    $display("bench: fabric reset between edges at fabric cycle %0d, with a %s word due to move",
             fabric_cycle, port);
    repeat (RESET_CYCLES) @(posedge clk_fabric);
    cache_rst_n <= 1'b1;
    @(posedge clk_fabric);
    rst_fabric_n <= 1'b1;
  endtask

  // Check that a request stays on refill_ until the cache takes it
  task automatic follow_held_request(input logic [63:0] request);
    forever begin
      @(posedge clk_fabric);
      if (dut_refill_valid !== 1'b1 || refill_data !== request)
        fail($sformatf("request %h did not stay on refill_ until taken: refill_valid %b, refill_data %h",
                       request, dut_refill_valid, refill_data));
      if (dut_refill_ready === 1'b1)
        break;
    end
    $display("bench: held request %h taken at fabric cycle %0d", request, fabric_cycle);
  endtask

  // Release both resets, holding the first pass header until both sides have left reset
  // A pass decoded while the fabric reset is still on its way through the core's synchronizer
  // ends with the error flag and sends no request, so the header waits four more core cycles.
  task automatic power_up_settled(input string name);
    pause_at = 0;
    power_up(name);
    while (core_settling || fabric_settling)
      @(posedge clk_core);
    repeat (4) @(posedge clk_core);
    #(2 * DRIVE_DELAY);
    pause_at = 1 << 30;
  endtask

  task automatic run_reset_ports();
    int first_windows;
    logic [63:0] held_request;

    power_up_settled("reset_c");

    // Reset the fabric side as a slice request and then a reference word are about to move
    wait_word("refill_", 2000);
    fabric_reset_between("refill_");
    wait_word("ref_", 8000);
    fabric_reset_between("ref_");
    wait_results();
    finish_case();
    if (errors_flagged == 0)
      fail("no result packet carried the error flag after the fabric resets");

    // Offer a pass header to the idle block and reset the core before the edge that would take it
    // Load the case between edges, so that the source sees the pause at its next edge.
    $display("bench: holding the first pass header of reset_c on ctu_ across a core reset");
    #(2 * DRIVE_DELAY);
    pause_at = 0;
    load_case("reset_c");
    repeat (20) @(posedge clk_core);
    #(2 * DRIVE_DELAY);
    if (ctu_valid || !ctu_ready)
      fail($sformatf("ctu_valid %b, ctu_ready %b in the idle block before the header is offered", ctu_valid, ctu_ready));
    pause_at = 1 << 30;
    wait_word("ctu_", 4);
    rst_core_n = 1'b0;
    $display("bench: core reset between edges at core cycle %0d, with the header due to move", core_cycle);
    repeat (RESET_CYCLES) @(posedge clk_core);
    if (passes_sent != 0 || !ctu_valid)
      fail("the pass header left ctu_ during the core reset");
    rst_core_n <= 1'b1;
    wait_results();
    finish_case();

    // Hold a window request of the second pass on refill_
    $display("bench: waiting for the second burst of window requests of reset_c");
    #(2 * DRIVE_DELAY);
    load_case("reset_c");
    first_windows = windows_taken;
    @(posedge clk_fabric);
    while (!(windows_taken >= first_windows + ENGINES && refill_valid && refill_data[63:62] == REQUEST_WINDOW))
      @(posedge clk_fabric);
    refill_hold <= 1'b1;
    while (!(refill_valid && !refill_ready))
      @(posedge clk_fabric);
    held_request = refill_data;

    // Reset the core alone as a result word is about to move
    wait_word("res_", 10000);
    rst_core_n = 1'b0;
    source_enable = 1'b0;
    $display("bench: core reset between edges at core cycle %0d, with a res_ word due to move and %h held on refill_",
             core_cycle, held_request);
    fork
      follow_held_request(held_request);
      begin
        repeat (RESET_CYCLES - 1) @(posedge clk_core);
        load_case("reset_c");
        source_enable <= 1'b1;
        @(posedge clk_core);
        rst_core_n <= 1'b1;
        repeat (20) @(posedge clk_fabric);
        refill_hold <= 1'b0;
      end
    join

    // Let the owed words drain and run reset_c from the fresh state
    while (!drained)
      @(posedge clk_fabric);
    $display("bench: owed words taken by fabric cycle %0d", fabric_cycle);
    wait_results();
    finish_case();
  endtask

  task automatic run_row_wrap();
    power_up("row_wrap");
    wait_results();
    finish_case();
    if (requests_checked != 4 * (4 + ENGINES))
      fail($sformatf("%0d refill requests checked, not %0d", requests_checked, 4 * (4 + ENGINES)));
  endtask

  task automatic run_clock_ratio();
    latency = 1;
    power_up_settled("reset_a");
    wait_results();
    finish_case();
    if (errors_flagged != 0)
      fail($sformatf("%0d result packets carried the error flag with no fabric reset", errors_flagged));
    $display("bench: %0d core cycles a pass at clk_core %0.3f ns and clk_fabric %0.3f ns",
             steady_cycles(), core_period_ns, fabric_period_ns);
  endtask

  // Reset both domains and the cache between the tests of one run, and restore the bench controls
  task automatic restart();
    @(posedge clk_core);
    rst_core_n <= 1'b0;
    rst_fabric_n <= 1'b0;
    cache_rst_n <= 1'b0;
    source_enable <= 1'b0;
    pause_at = 1 << 30;
    late_headers = 1'b0;
    late_flushes = 1'b0;
    ctu_gap = 0;
    ref_gap = 0;
    refill_stall = 0;
    res_stall = 0;
    res_hold = 1'b0;
    refill_hold = 1'b0;
    latency = 40;
    predict_valid = 1'b0;
    $display("bench: both domains reset at core cycle %0d for the next test", core_cycle);
  endtask

  // Park both clocks low between whole cycles
  task automatic park_clocks();
    @(negedge clk_core);
    clocks_parked = 1'b1;
    #5;
  endtask

  // Shift a burst at 2.5 ns on both clock pins and follow scan_phase
  task automatic shift_burst(input int edges);
    test_mode = 1'b1;
    scan_en = 1'b1;
    #1;
    if (scan_phase !== 2'd0)
      fail($sformatf("scan_phase is %0d at the start of a burst", scan_phase));
    core_high_ns = 1.25;
    core_low_ns = 1.25;
    fabric_high_ns = 1.25;
    fabric_low_ns = 1.25;
    clocks_parked = 1'b0;
    for (int count = 1; count <= edges; count++) begin
      @(posedge clk_core);
      @(negedge clk_core);
      if (scan_phase !== 2'(count % 4))
        fail($sformatf("scan_phase is %0d after edge %0d of a burst", scan_phase, count));
    end
    park_clocks();
  endtask

  task automatic run_scan_phase();
    real functional_high;
    real functional_low;
    power_up("reset_b");
    wait_results();
    functional_high = core_high_ns;
    functional_low = core_low_ns;
    park_clocks();
    shift_burst(13);
    scan_en = 1'b0;
    #1;
    if (scan_phase !== 2'd0)
      fail($sformatf("scan_phase is %0d with scan_en low in test mode", scan_phase));
    shift_burst(6);
    $display("bench: two shift bursts followed scan_phase from phase 0");
    // Shifting moves every scan flop of both domains in a netlist with chains, so both resets
    // are asserted before the clocks run again, and functional work resumes only after them,
    // as after any scan test.
    rst_core_n <= 1'b0;
    rst_fabric_n <= 1'b0;
    cache_rst_n <= 1'b0;
    source_enable <= 1'b0;
    #1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    #1;
    core_high_ns = functional_high;
    core_low_ns = functional_low;
    fabric_high_ns = fabric_period_ns / 2.0;
    fabric_low_ns = fabric_period_ns - fabric_high_ns;
    clocks_parked = 1'b0;
    fork
      core_reset("reset_b");
      fabric_reset();
    join
    wait_results();
    finish_case();
  endtask

  // Clocks, split into whole picoseconds, and parked low on request
  logic clocks_parked = 1'b0;
  real core_high_ns = 0.472;
  real core_low_ns = 0.471;
  real fabric_high_ns = 0.625;
  real fabric_low_ns = 0.625;

  initial begin
    #0.5;
    forever begin
      if (clocks_parked)
        wait (!clocks_parked);
      clk_core = 1'b1;
      #(core_high_ns);
      clk_core = 1'b0;
      #(core_low_ns);
    end
  end

  initial begin
    #0.8;
    forever begin
      if (clocks_parked)
        wait (!clocks_parked);
      clk_fabric = 1'b1;
      #(fabric_high_ns);
      clk_fabric = 1'b0;
      #(fabric_low_ns);
    end
  end

  // Run one test, with a watchdog from its start
  task automatic run_test(input string name);
    $display("bench: test %s from core cycle %0d", name, core_cycle);
    case (name)
      "workload": begin
        cycle_limit = core_cycle + 80000;
        run_workload();
      end
      "config": begin
        cycle_limit = core_cycle + 45000;
        run_plain("config");
      end
      "rows": begin
        cycle_limit = core_cycle + 80000;
        run_plain("rows");
      end
      "stalls": begin
        cycle_limit = core_cycle + 120000;
        run_stalls();
      end
      "latency": begin
        cycle_limit = core_cycle + 100000;
        run_latency();
      end
      "late_packet": begin
        cycle_limit = core_cycle + 120000;
        run_late_packet();
      end
      "core_reset": begin
        cycle_limit = core_cycle + 80000;
        run_core_reset();
      end
      "fabric_reset": begin
        cycle_limit = core_cycle + 80000;
        run_fabric_reset();
      end
      "blocks_reset": begin
        cycle_limit = core_cycle + 60000;
        run_blocks_reset();
      end
      "idle_reset": begin
        cycle_limit = core_cycle + 60000;
        run_idle_reset();
      end
      "scan_phase": begin
        cycle_limit = core_cycle + 60000;
        run_scan_phase();
      end
      "reset_ports": begin
        cycle_limit = core_cycle + 90000;
        run_reset_ports();
      end
      "row_wrap": begin
        cycle_limit = core_cycle + 40000;
        run_row_wrap();
      end
      "clock_ratio": begin
        cycle_limit = core_cycle + 100000;
        run_clock_ratio();
      end
      default: fail($sformatf("unknown test %s", name));
    endcase
    $display("bench: test %s passed at core cycle %0d", name, core_cycle);
  endtask

  initial begin
    string tests [$];
    int start;

    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($value$plusargs("fabric_period_ns=%f", fabric_period_ns));
    $display("bench: test %s, seed %0d, clk_core %0.3f ns, clk_fabric %0.3f ns",
             test, seed, core_period_ns, fabric_period_ns);
    core_high_ns = real'(int'(core_period_ns * 500.0)) / 1000.0;
    core_low_ns = core_period_ns - core_high_ns;
    fabric_high_ns = real'(int'(fabric_period_ns * 500.0)) / 1000.0;
    fabric_low_ns = fabric_period_ns - fabric_high_ns;

    // Split a list of tests, which run in turn
    // The bench check allows twelve runs, so a run may hold several tests.
    start = 0;
    for (int i = 0; i <= test.len(); i++)
      if (i == test.len() || test[i] == ",") begin
        tests.push_back(test.substr(start, i - 1));
        start = i + 1;
      end

    foreach (tests[k]) begin
      if (k > 0)
        restart();
      run_test(tests[k]);
    end

    $display("BENCH PASS");
    $finish;
  end

endmodule
