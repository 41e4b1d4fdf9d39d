// Four-state reset testbench

`timescale 1ns/1ps

module ime_reset_tb;

  import ime_pkg::*;

  localparam realtime CORE_PERIOD = 0.943;
  localparam realtime FABRIC_PERIOD = 1.25;
  localparam realtime DRIVE_DELAY = 0.1;
  localparam int RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 600;
  localparam int CHECK_FROM = 0;
  localparam int MIN_ENGINE_EDGES = 2;
  localparam int CORE_SIGNALS = 4 + ENGINES * 10;
  localparam int FABRIC_SIGNALS = 2;

  // Clocks
  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(FABRIC_PERIOD / 2) clk_fabric = ~clk_fabric;

  // Every input defined, resets asserted from the start
  logic                   rst_core_n = 1'b0;
  logic                   rst_fabric_n = 1'b0;
  logic                   ctu_valid = 1'b0;
  logic [127:0]           ctu_data = '0;
  logic                   ref_valid = 1'b0;
  logic [255:0]           ref_data = '0;
  logic                   refill_ready = 1'b1;
  logic                   res_ready = 1'b1;
  logic                   test_mode = 1'b0;
  logic                   scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;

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
    .rst_core_n   (rst_core_n),
    .rst_fabric_n (rst_fabric_n),
    .ctu_valid    (ctu_valid),
    .ctu_ready    (ctu_ready),
    .ctu_data     (ctu_data),
    .ref_valid    (ref_valid),
    .ref_ready    (ref_ready),
    .ref_data     (ref_data),
    .refill_valid (refill_valid),
    .refill_ready (refill_ready),
    .refill_data  (refill_data),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_data     (res_data),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .scan_phase   (scan_phase)
  );

  // Gather the control outputs, top ports first, then both directions of each engine's boundary
  `define ENGINE_CONTROL(n) {dut.u_engine``n``.best_ready, dut.u_engine``n``.refw_valid, dut.u_engine``n``.slot_valid, dut.u_engine``n``.cmd_valid, dut.u_engine``n``.best_valid, dut.u_engine``n``.ctu_release, dut.u_engine``n``.coarse_valid, dut.u_engine``n``.coarse_last, dut.u_engine``n``.coarse_past16, dut.u_engine``n``.slot_idle}

  wire [CORE_SIGNALS-1:0]   core_control;
  wire [FABRIC_SIGNALS-1:0] fabric_control;
  wire [ENGINES-1:0]        engine_clk;
  wire [ENGINES-1:0]        engine_rst_n;

  assign core_control[2:0] = {scan_phase, ctu_ready};
  assign core_control[3] = res_valid;
  assign core_control[13:4] = `ENGINE_CONTROL(0);
  assign core_control[23:14] = `ENGINE_CONTROL(1);
  assign core_control[33:24] = `ENGINE_CONTROL(2);
  assign core_control[43:34] = `ENGINE_CONTROL(3);
  assign core_control[53:44] = `ENGINE_CONTROL(4);
  assign core_control[63:54] = `ENGINE_CONTROL(5);
  assign core_control[73:64] = `ENGINE_CONTROL(6);
  assign core_control[83:74] = `ENGINE_CONTROL(7);
  assign fabric_control = {refill_valid, ref_ready};

  assign engine_clk = {dut.u_engine7.clk, dut.u_engine6.clk, dut.u_engine5.clk, dut.u_engine4.clk,
                       dut.u_engine3.clk, dut.u_engine2.clk, dut.u_engine1.clk, dut.u_engine0.clk};
  assign engine_rst_n = {dut.u_engine7.rst_n, dut.u_engine6.rst_n, dut.u_engine5.rst_n, dut.u_engine4.rst_n,
                         dut.u_engine3.rst_n, dut.u_engine2.rst_n, dut.u_engine1.rst_n, dut.u_engine0.rst_n};

  // Name a control output by its bit
  function automatic string core_name(int index);
    string names [10];
    names = '{"slot_idle", "coarse_past16", "coarse_last", "coarse_valid", "ctu_release", "best_valid",
              "cmd_valid", "slot_valid", "refw_valid", "best_ready"};
    if (index == 0)
      return "ctu_ready";
    if (index <= 2)
      return $sformatf("scan_phase[%0d]", index - 1);
    if (index == 3)
      return "res_valid";
    return $sformatf("u_engine%0d.%s", (index - 4) / 10, names[(index - 4) % 10]);
  endfunction

  function automatic string fabric_name(int index);
    return index == 0 ? "ref_ready" : "refill_valid";
  endfunction

  // Count cycles in each domain from the release of both resets
  logic released = 1'b0;
  int   core_cycle = -RESET_CYCLES;
  int   fabric_cycle = 0;
  int   fabric_release = 0;
  int   core_first_known = 1 << 30;
  int   fabric_first_known = 1 << 30;
  int   unknown_samples = 0;
  bit   core_reported [CORE_SIGNALS];
  bit   fabric_reported [FABRIC_SIGNALS];

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
  end

  always @(posedge clk_fabric) begin
    fabric_cycle <= fabric_cycle + 1;
  end

  // Sample the core outputs in the middle of each cycle
  always @(negedge clk_core) begin
    if ($isunknown(core_control)) begin
      core_first_known <= 1 << 30;
      if (core_cycle >= CHECK_FROM) begin
        for (int i = 0; i < CORE_SIGNALS; i++) begin
          if ($isunknown(core_control[i])) begin
            unknown_samples++;
            if (!core_reported[i])
              $display("reset: FAIL %s is %b at core cycle %0d after the release", core_name(i), core_control[i], core_cycle);
            core_reported[i] = 1'b1;
          end
        end
      end
    end else if (core_first_known == 1 << 30) begin
      core_first_known <= core_cycle;
    end
  end

  always @(negedge clk_fabric) begin
    if ($isunknown(fabric_control)) begin
      fabric_first_known <= 1 << 30;
      if (released && fabric_cycle - fabric_release >= CHECK_FROM) begin
        for (int i = 0; i < FABRIC_SIGNALS; i++) begin
          if ($isunknown(fabric_control[i])) begin
            unknown_samples++;
            if (!fabric_reported[i])
              $display("reset: FAIL %s is %b at fabric cycle %0d after the release", fabric_name(i), fabric_control[i], fabric_cycle - fabric_release);
            fabric_reported[i] = 1'b1;
          end
        end
      end
    end else if (fabric_first_known == 1 << 30) begin
      fabric_first_known <= fabric_cycle;
    end
  end

  // Count engine clock edges that reach each engine while its reset is asserted
  int engine_edges [ENGINES];

  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_engine_edges
    always @(posedge engine_clk[engine]) begin
      if (engine_rst_n[engine] === 1'b0)
        engine_edges[engine]++;
    end
  end

  // Run
  int failures = 0;

  initial begin
    $display("reset: both resets asserted for %0d core cycles, valid low, ready high, test_mode and scan_en low", RESET_CYCLES);
    repeat (RESET_CYCLES) @(posedge clk_core);
    #(DRIVE_DELAY);
    rst_core_n = 1'b1;
    rst_fabric_n = 1'b1;
    released = 1'b1;
    fabric_release = fabric_cycle;
    $display("reset: resets released at %0.3f ns; checking from cycle %0d to cycle %0d of each clock", $realtime, CHECK_FROM, RUN_CYCLES);

    for (int step = 1; step <= RUN_CYCLES / 100; step++) begin
      repeat (100) @(posedge clk_core);
      @(negedge clk_core);
      $display("reset: core cycle %0d, %0d unknown samples so far", core_cycle, unknown_samples);
    end

    for (int engine = 0; engine < ENGINES; engine++) begin
      $display("reset: u_engine%0d took %0d clock edges with rst_n low", engine, engine_edges[engine]);
      if (engine_edges[engine] < MIN_ENGINE_EDGES) begin
        $display("reset: FAIL u_engine%0d took fewer than %0d clock edges in reset", engine, MIN_ENGINE_EDGES);
        failures++;
      end
    end

    if (core_first_known < 1 << 30)
      $display("reset: core control outputs known from core cycle %0d on", core_first_known);
    if (fabric_first_known < 1 << 30)
      $display("reset: fabric control outputs known from fabric cycle %0d on", fabric_first_known - fabric_release);
    if (unknown_samples > 0)
      failures++;

    if (failures == 0)
      $display("RESET SIM PASS");
    else
      $display("RESET SIM FAIL: %0d unknown samples, %0d failures", unknown_samples, failures);
    $finish;
  end

endmodule
