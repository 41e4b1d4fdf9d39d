// Scan shift testbench

`timescale 1ns / 10ps

module scan_tb;

  `include "chains.svh"

  logic             clk_core = 1'b0;
  logic             clk_fabric = 1'b0;
  logic             test_mode = 1'b0;
  logic             scan_en = 1'b0;
  logic [PORTS-1:0] scan_in = '0;
  wire  [PORTS-1:0] scan_out;

  // Flop values read through the cell pins, chain by chain from scan_in
  logic probe [FLOPS];
  logic loaded [FLOPS];
  logic captured [FLOPS];
  logic d_before [FLOPS];

  // Bits sent while loading, one vector of every scan port per shift. The load runs 64 shifts past
  // the longest chain, so every chain shows at least 64 bits at scan_out.
  localparam int LOAD_SHIFTS = LONGEST + 64;
  logic [PORTS-1:0] sent [LOAD_SHIFTS];
  logic [PORTS-1:0] seen;
  int errors = 0;

  `include "dut.svh"

  // Report one mismatch, the first few of each kind in full
  int reported [4] = '{0, 0, 0, 0};
  task automatic miss(input int kind, input int chain, input int position, input logic got, input logic want);
    string names [4] = '{"shift", "load", "capture", "unload"};
    errors++;
    if (reported[kind] < 5)
      $display("  MISMATCH %s: chain %0d position %0d read %b, expected %b", names[kind], PORT[chain], position, got, want);
    reported[kind]++;
  endtask

  // Shift every chain once: read scan_out and change scan_in with the clocks low, then pulse
  // The engine takes one pulse on clk. The top takes four test clock cycles on both pins, one
  // for each phase in turn.
  task automatic shift(input logic [PORTS-1:0] bits);
    seen = scan_out;
    scan_in = bits;
    if (TOP_LEVEL) begin
      repeat (4) begin
        #1.25 clk_core = 1'b1;
        clk_fabric = 1'b1;
        #1.25 clk_core = 1'b0;
        clk_fabric = 1'b0;
      end
    end else begin
      #2.5 clk_core = 1'b1;
      #1.25 clk_core = 1'b0;
      #6.25;
    end
  endtask

  initial begin
    int shifts;
    int flop;
    int changed;
    int unknown;
    logic want;

    describe_chains();
    $display("scan shift simulation: %0d chains, %0d flops, longest chain %0d", CHAINS, FLOPS, LONGEST);
    test_mode = 1'b1;
    #10 scan_en = 1'b1;
    #10;

    // Load random bits and check that each arrives after its chain's length
    $display("loading %0d shifts of random bits", LOAD_SHIFTS);
    for (int frame = 0; frame < LOAD_SHIFTS; frame++) begin
      for (int port = 0; port < PORTS; port++)
        sent[frame][port] = $urandom % 2;
      shift(sent[frame]);
      for (int chain = 0; chain < CHAINS; chain++)
        if (frame >= LENGTH[chain]) begin
          want = sent[frame - LENGTH[chain]][PORT[chain]] ^ INVERSION[chain];
          if (seen[PORT[chain]] !== want)
            miss(0, chain, frame - LENGTH[chain], seen[PORT[chain]], want);
        end
      if (frame % 200 == 199)
        $display("  %0d shifts, %0d errors", frame + 1, errors);
    end
    shifts = LOAD_SHIFTS;
    $display("shift through every chain done, %0d errors", errors);

    // Check every flop against the description: position i holds the bit sent i + 1 shifts ago
    read_outputs();
    for (int chain = 0; chain < CHAINS; chain++)
      for (int position = 0; position < LENGTH[chain]; position++) begin
        want = sent[shifts - 1 - position][PORT[chain]] ^ ((position + 1) % 2);
        loaded[OFFSET[chain] + position] = probe[OFFSET[chain] + position];
        if (probe[OFFSET[chain] + position] !== want)
          miss(1, chain, position, probe[OFFSET[chain] + position], want);
      end
    $display("loaded flops checked in chain order, %0d errors", errors);

    // Capture one functional clock edge with the clocks parked low around the change of scan_en
    scan_en = 1'b0;
    #10 read_inputs();
    for (int flop = 0; flop < FLOPS; flop++)
      d_before[flop] = probe[flop];
    clk_core = 1'b1;
    clk_fabric = 1'b1;
    #0.47 clk_core = 1'b0;
    #0.15 clk_fabric = 1'b0;
    #10 read_outputs();
    changed = 0;
    unknown = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      for (int position = 0; position < LENGTH[chain]; position++) begin
        flop = OFFSET[chain] + position;
        captured[flop] = probe[flop];
        changed += captured[flop] !== loaded[flop];
        unknown += $isunknown(captured[flop]);
        // The engine takes the edge at every flop. In the top a gated flop may keep its value.
        if (captured[flop] !== ~d_before[flop] && !(TOP_LEVEL && captured[flop] === loaded[flop]))
          miss(2, chain, position, captured[flop], ~d_before[flop]);
      end
    $display("captured one functional edge: %0d of %0d flops changed, %0d unknown, %0d errors", changed, FLOPS, unknown, errors);
    if (changed == 0) begin
      $display("  the capture changed no flop");
      errors++;
    end
    #10 scan_en = 1'b1;
    #10;

    // Unload: position i leaves scan_out after LENGTH - 1 - i shifts
    $display("unloading %0d shifts", LONGEST);
    for (int frame = 0; frame < LONGEST; frame++) begin
      for (int port = 0; port < PORTS; port++)
        scan_in[port] = $urandom % 2;
      shift(scan_in);
      for (int chain = 0; chain < CHAINS; chain++)
        if (frame < LENGTH[chain]) begin
          flop = OFFSET[chain] + LENGTH[chain] - 1 - frame;
          want = captured[flop] ^ (frame % 2);
          if (seen[PORT[chain]] !== want)
            miss(3, chain, LENGTH[chain] - 1 - frame, seen[PORT[chain]], want);
        end
    end
    $display("captured values unloaded, %0d errors", errors);

    if (errors == 0)
      $display("SCAN SIM PASS: %0d chains, %0d flops", CHAINS, FLOPS);
    else
      $display("SCAN SIM FAIL: %0d errors", errors);
    $finish;
  end

endmodule
