// wendover-ime top level

module wendover_ime (
  input  logic         clk_core,
  input  logic         clk_fabric,
  input  logic         rst_core_n,
  input  logic         rst_fabric_n,

  input  logic         ctu_valid,
  output logic         ctu_ready,
  input  logic [127:0] ctu_data,

  input  logic         ref_valid,
  output logic         ref_ready,
  input  logic [255:0] ref_data,

  output logic         refill_valid,
  input  logic         refill_ready,
  output logic [63:0]  refill_data,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [127:0] res_data,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [ime_pkg::SCAN_CHAINS-1:0] scan_in,
  output logic [ime_pkg::SCAN_CHAINS-1:0] scan_out,
  output logic [1:0]   scan_phase
);

  localparam int BROADCAST_BITS = 329;
  localparam int ENGINE_BITS = 17;
  localparam int RETURN_BITS = 66;
  localparam logic [7:0][1:0] ENGINE_GROUP = {2'd0, 2'd3, 2'd3, 2'd2, 2'd2, 2'd1, 2'd1, 2'd0};

  // Clocks
  logic       shifting;
  logic [3:0] shift_clk;
  logic [3:0] core_clk;
  logic [3:0] fabric_clk;
  logic [7:0] engine_clk;
  logic       engine_enable;

  // Resets
  logic core_reset_n;
  logic fabric_reset_n;
  logic core_reset_in_fabric_n;
  logic fabric_reset_in_core_n;
  logic [2:0] engine_clock_hold_n;
  logic       engine_clock_reset_n;
  logic [7:0] engine_reset_n;

  // Pass records
  logic [2:0]      oldest_seq;
  logic [3:0]      record_live;
  logic [3:0][2:0] record_seq;
  logic [3:0][7:0] record_cx;
  logic [3:0][7:0] record_cy;
  logic [3:0]      record_reference;
  logic [3:0][7:0] record_lambda;
  logic [3:0]      record_whole;
  logic [3:0]      record_flushed;
  logic [3:0]      record_error;
  logic [3:0]      record_loaded;
  logic [3:0]      record_past16;
  logic [3:0]      record_coarse_ended;
  logic [3:0]      record_fine_started;
  logic [3:0]      record_slice_complete;
  logic [3:0]      record_windows_complete;

  // CTU words
  logic         word_valid;
  logic         word_buffer;
  logic [7:0]   word_index;
  logic [127:0] word_data;
  logic         word_taken;

  // Pass events
  logic       fine_start_valid;
  logic [2:0] fine_start_seq;
  logic [2:0] coarse_seq;
  logic       past16_valid;
  logic       coarse_last_valid;
  logic       coarse_end_valid;
  logic       slice_done_valid;
  logic       window_done_valid;
  logic [2:0] done_seq;
  logic       result_done;

  // Engine 0 progress, seen at the top
  logic       engine0_past16;
  logic       engine0_last;
  logic       engine0_coarse_done;
  logic       engine0_release;
  logic       engine0_release_buffer;
  logic [1:0] engine0_release_strip;
  logic       engine0_best_valid;
  logic [7:0] engine_idle;

  // Predictor history
  logic       lookup_reference;
  logic [7:0] lookup_cx;
  logic [7:0] lookup_cy;
  logic       lookup_hit;
  logic [9:0] lookup_x;
  logic [9:0] lookup_y;
  logic       store_valid;
  logic       store_reference;
  logic [7:0] store_cx;
  logic [7:0] store_cy;
  logic [9:0] store_x;
  logic [9:0] store_y;

  // Slot
  logic       slot_valid;
  logic       slot_coarse;
  logic [7:0] slot_coarse_lambda;
  logic [9:0] slot_coarse_pred_x;
  logic [9:0] slot_coarse_pred_y;
  logic       slot_fine;
  logic       slot_fine_buffer;
  logic [7:0] slot_fine_lambda;
  logic [9:0] slot_fine_pred_x;
  logic [9:0] slot_fine_pred_y;

  // Selection
  logic            selected;
  logic [7:0][9:0] survivor_x;
  logic [7:0][9:0] survivor_y;
  logic [7:0]             coarse_valid;
  logic [7:0][17:0]       coarse_cost0;
  logic [7:0][6:0]        coarse_dx0;
  logic [7:0][6:0]        coarse_dy0;
  logic [7:0][17:0]       coarse_cost1;
  logic [7:0][6:0]        coarse_dx1;
  logic [7:0][6:0]        coarse_dy1;

  // Refill requests
  logic        refill_write;
  logic [63:0] refill_request;
  logic        refill_full;
  logic [2:0]  refill_write_address;
  logic [3:0]  refill_write_pointer_gray;
  logic [3:0]  refill_used;
  logic [2:0]  refill_read_address;
  logic [3:0]  refill_read_pointer_gray;
  logic [63:0] refill_read_data;
  logic        route_valid;
  logic        route_window;
  logic [2:0]  route_target;
  logic        route_whole;
  logic [2:0]  route_seq;
  logic        route_pop;

  // Reference words
  logic         ref_write;
  logic [3:0]   ref_write_address;
  logic [4:0]   ref_write_pointer_gray;
  logic [4:0]   ref_read_pointer_gray;
  logic [3:0]   ref_read_address;
  logic [255:0] ref_read_data;

  // Spine source
  logic [255:0] bus_data;
  logic         cmd_valid;
  logic         cmd_buffer;
  logic [7:0]   cmd_index;
  logic [7:0]   refw_valid;
  logic         refw_kind;
  logic         refw_restart;
  logic         refw_window;

  // Spine stages
  logic [BROADCAST_BITS-1:0]            broadcast_hub;
  logic [7:0][ENGINE_BITS-1:0]          engine_hub;
  logic [BROADCAST_BITS-1:0]            broadcast_middle;
  logic [7:0][ENGINE_BITS-1:0]          engine_middle;
  logic [BROADCAST_BITS-1:0]            broadcast_west;
  logic [BROADCAST_BITS-1:0]            broadcast_center;
  logic [BROADCAST_BITS-1:0]            broadcast_east;
  logic [7:0][ENGINE_BITS-1:0]          engine_edge;
  logic [7:0][BROADCAST_BITS-1:0]       broadcast_edge;

  // Merge chain
  logic        token;
  logic        token_middle;
  logic [8:0]        chain_ready;
  logic [8:0]        chain_valid;
  logic [8:0][23:0]  chain_cost;
  logic [8:0][9:0]   chain_x;
  logic [8:0][9:0]   chain_y;
  logic [8:0][2:0]   chain_engine;

  // Engine outputs
  logic [7:0]       engine_slot_idle;
  logic [7:0]       engine_coarse_past16;
  logic [7:0]       engine_coarse_last;
  logic [7:0]       engine_coarse_valid;
  logic [7:0][17:0] engine_coarse_cost0;
  logic [7:0][6:0]  engine_coarse_dx0;
  logic [7:0][6:0]  engine_coarse_dy0;
  logic [7:0][17:0] engine_coarse_cost1;
  logic [7:0][6:0]  engine_coarse_dx1;
  logic [7:0][6:0]  engine_coarse_dy1;
  logic [7:0]       engine_ctu_release;
  logic [7:0]       engine_ctu_release_buf;
  logic [7:0][1:0]  engine_ctu_release_strip;
  logic [7:0]       engine_best_valid;
  logic [7:0][23:0] engine_best_cost;
  logic [7:0][9:0]  engine_best_mv_x;
  logic [7:0][9:0]  engine_best_mv_y;
  logic [7:0]       engine_best_ready;
  logic [7:0][RETURN_BITS-1:0] engine_return;
  logic [RETURN_BITS-1:0]      return_edge3;
  logic [RETURN_BITS-1:0]      return_edge4;
  logic [RETURN_BITS-1:0]      return_edge5;
  logic [RETURN_BITS-1:0]      return_edge6;
  logic [RETURN_BITS-1:0]      return_middle5;
  logic [RETURN_BITS-1:0]      return_middle6;
  logic [7:0][RETURN_BITS-1:0] return_hub;

  // Survivor latency check
  logic [7:0] coarse_seen;
  logic       coarse_complete;
  logic       survivor_watch;
  logic [4:0] survivor_wait;
  logic [3:0] refill_pointer_seen;
  logic       refill_watch;
  logic [2:0] refill_wait;
  logic       discarding;

  // Shift clocks
  assign shifting = test_mode & scan_en;

  ime_shift_clocks u_shift_clocks (
    .clk_core(clk_core),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .shift_clk(shift_clk),
    .scan_phase(scan_phase)
  );

  // Group clock roots. Group g shifts on phase g and holds:
  //   0: hub west, beside E0 and E7: decoder, result formatter, request builder, refill write
  //      pointer, reset synchronizers, engine 0 events, merge stages 0 and 7, fabric port,
  //      refill slice 0 and reference slice 0 (bits 67:0)
  //   1: hub east and E1, E2: scheduler, predictor history, dispatcher, west spine copy, merge
  //      stages 1 and 2, refill slice 1 and reference slice 1 (bits 140:68)
  //   2: middle spine and E3, E4: middle spine stage, center spine copy, returns of 3 and 4,
  //      merge stages 3 and 4, refill slice 2 and reference slice 2 (bits 213:141)
  //   3: E5 and E6, and the survivor selector in the hub: east spine copy, returns of 5 and 6,
  //      take token, merge stages 5 and 6, refill slice 3 and reference slice 3 (bits 255:214)
  //   The reference slices are sized to even out the flop counts, about 2,450 a group.

  ime_clock_mux u_core_group0 (
    .clk0(clk_core),
    .clk1(shift_clk[0]),
    .select(shifting),
    .clk_out(core_clk[0])
  );

  ime_clock_mux u_core_group1 (
    .clk0(clk_core),
    .clk1(shift_clk[1]),
    .select(shifting),
    .clk_out(core_clk[1])
  );

  ime_clock_mux u_core_group2 (
    .clk0(clk_core),
    .clk1(shift_clk[2]),
    .select(shifting),
    .clk_out(core_clk[2])
  );

  ime_clock_mux u_core_group3 (
    .clk0(clk_core),
    .clk1(shift_clk[3]),
    .select(shifting),
    .clk_out(core_clk[3])
  );

  ime_clock_mux u_fabric_group0 (
    .clk0(clk_fabric),
    .clk1(shift_clk[0]),
    .select(shifting),
    .clk_out(fabric_clk[0])
  );

  ime_clock_mux u_fabric_group1 (
    .clk0(clk_fabric),
    .clk1(shift_clk[1]),
    .select(shifting),
    .clk_out(fabric_clk[1])
  );

  ime_clock_mux u_fabric_group2 (
    .clk0(clk_fabric),
    .clk1(shift_clk[2]),
    .select(shifting),
    .clk_out(fabric_clk[2])
  );

  ime_clock_mux u_fabric_group3 (
    .clk0(clk_fabric),
    .clk1(shift_clk[3]),
    .select(shifting),
    .clk_out(fabric_clk[3])
  );

  // Engine clocks, phase e % 4 in shift
  ime_engine_clock u_engine_clock0 (
    .clk_core(clk_core),
    .group_clk(core_clk[ENGINE_GROUP[0]]),
    .shift_clk(shift_clk[0]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .core_reset_n(engine_clock_reset_n),
    .enable(engine_enable),
    .engine_clk(engine_clk[0])
  );

  ime_engine_clock u_engine_clock1 (
    .clk_core(clk_core),
    .group_clk(core_clk[ENGINE_GROUP[1]]),
    .shift_clk(shift_clk[1]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .core_reset_n(engine_clock_reset_n),
    .enable(engine_enable),
    .engine_clk(engine_clk[1])
  );

  ime_engine_clock u_engine_clock2 (
    .clk_core(clk_core),
    .group_clk(core_clk[ENGINE_GROUP[2]]),
    .shift_clk(shift_clk[2]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .core_reset_n(engine_clock_reset_n),
    .enable(engine_enable),
    .engine_clk(engine_clk[2])
  );

  ime_engine_clock u_engine_clock3 (
    .clk_core(clk_core),
    .group_clk(core_clk[ENGINE_GROUP[3]]),
    .shift_clk(shift_clk[3]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .core_reset_n(engine_clock_reset_n),
    .enable(engine_enable),
    .engine_clk(engine_clk[3])
  );

  ime_engine_clock u_engine_clock4 (
    .clk_core(clk_core),
    .group_clk(core_clk[ENGINE_GROUP[4]]),
    .shift_clk(shift_clk[0]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .core_reset_n(engine_clock_reset_n),
    .enable(engine_enable),
    .engine_clk(engine_clk[4])
  );

  ime_engine_clock u_engine_clock5 (
    .clk_core(clk_core),
    .group_clk(core_clk[ENGINE_GROUP[5]]),
    .shift_clk(shift_clk[1]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .core_reset_n(engine_clock_reset_n),
    .enable(engine_enable),
    .engine_clk(engine_clk[5])
  );

  ime_engine_clock u_engine_clock6 (
    .clk_core(clk_core),
    .group_clk(core_clk[ENGINE_GROUP[6]]),
    .shift_clk(shift_clk[2]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .core_reset_n(engine_clock_reset_n),
    .enable(engine_enable),
    .engine_clk(engine_clk[6])
  );

  ime_engine_clock u_engine_clock7 (
    .clk_core(clk_core),
    .group_clk(core_clk[ENGINE_GROUP[7]]),
    .shift_clk(shift_clk[3]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .core_reset_n(engine_clock_reset_n),
    .enable(engine_enable),
    .engine_clk(engine_clk[7])
  );

  // Resets of each domain, and each domain's view of the other's
  ime_reset_sync u_core_reset (
    .clk(core_clk[0]),
    .reset_in_n(rst_core_n),
    .test_mode(test_mode),
    .reset_out_n(core_reset_n)
  );

  ime_reset_sync u_fabric_reset (
    .clk(fabric_clk[0]),
    .reset_in_n(rst_fabric_n),
    .test_mode(test_mode),
    .reset_out_n(fabric_reset_n)
  );

  ime_reset_sync #(
    .REGISTER_ASSERTION(1'b1)
  ) u_core_reset_in_fabric (
    .clk(fabric_clk[0]),
    .reset_in_n(rst_core_n),
    .test_mode(test_mode),
    .reset_out_n(core_reset_in_fabric_n)
  );

  ime_reset_sync #(
    .REGISTER_ASSERTION(1'b1)
  ) u_fabric_reset_in_core (
    .clk(core_clk[0]),
    .reset_in_n(rst_fabric_n),
    .test_mode(test_mode),
    .reset_out_n(fabric_reset_in_core_n)
  );

  // Copy the core reset beside each engine, on the clock group of its neighbourhood
  for (genvar engine = 0; engine < 8; engine++) begin : g_engine_reset
    ime_pipe_register #(
      .WIDTH(1)
    ) u_copy (
      .clk(core_clk[ENGINE_GROUP[engine]]),
      .data_in(core_reset_n),
      .data_out(engine_reset_n[engine])
    );
  end

  // Keep the engine clocks forced on for three cycles after the core reset ends
  // An engine's flops see the reset two cycles late, through the copy above and the engine's own
  // register, and they must take their reset and its release while the clock still runs.
  always_ff @(posedge core_clk[0]) begin
    engine_clock_hold_n <= {engine_clock_hold_n[1:0], core_reset_n};
  end

  assign engine_clock_reset_n = core_reset_n & engine_clock_hold_n[2];

  // Commands and pass records
  ime_command_decoder u_decoder (
    .clk(core_clk[0]),
    .reset_n(core_reset_n),
    .test_enable(scan_en),
    .fabric_reset_n(fabric_reset_in_core_n),
    .ctu_valid(ctu_valid),
    .ctu_ready(ctu_ready),
    .ctu_data(ctu_data),
    .word_valid(word_valid),
    .word_buffer(word_buffer),
    .word_index(word_index),
    .word_data(word_data),
    .word_taken(word_taken),
    .release_valid(engine0_release),
    .release_buffer(engine0_release_buffer),
    .release_strip(engine0_release_strip),
    .fine_start_valid(fine_start_valid),
    .fine_start_seq(fine_start_seq),
    .past16_valid(past16_valid),
    .past16_seq(coarse_seq),
    .coarse_end_valid(coarse_end_valid),
    .coarse_end_seq(coarse_seq),
    .slice_done_valid(slice_done_valid),
    .slice_done_seq(done_seq),
    .window_done_valid(window_done_valid),
    .window_done_seq(done_seq),
    .result_done(result_done),
    .oldest_seq(oldest_seq),
    .record_live(record_live),
    .record_seq(record_seq),
    .record_cx(record_cx),
    .record_cy(record_cy),
    .record_reference(record_reference),
    .record_lambda(record_lambda),
    .record_whole(record_whole),
    .record_flushed(record_flushed),
    .record_error(record_error),
    .record_loaded(record_loaded),
    .record_past16(record_past16),
    .record_coarse_ended(record_coarse_ended),
    .record_fine_started(record_fine_started),
    .record_slice_complete(record_slice_complete),
    .record_windows_complete(record_windows_complete)
  );

  // Slots
  ime_slot_scheduler u_scheduler (
    .clk(core_clk[1]),
    .reset_n(core_reset_n),
    .oldest_seq(oldest_seq),
    .record_live(record_live),
    .record_seq(record_seq),
    .record_cx(record_cx),
    .record_cy(record_cy),
    .record_reference(record_reference),
    .record_lambda(record_lambda),
    .record_flushed(record_flushed),
    .record_error(record_error),
    .record_loaded(record_loaded),
    .record_slice_complete(record_slice_complete),
    .record_windows_complete(record_windows_complete),
    .engine_idle(engine_idle),
    .engine_past16(engine0_past16),
    .engine_last(engine0_last),
    .engine_coarse_done(engine0_coarse_done),
    .lookup_reference(lookup_reference),
    .lookup_cx(lookup_cx),
    .lookup_cy(lookup_cy),
    .lookup_hit(lookup_hit),
    .lookup_x(lookup_x),
    .lookup_y(lookup_y),
    .slot_valid(slot_valid),
    .slot_coarse(slot_coarse),
    .slot_coarse_lambda(slot_coarse_lambda),
    .slot_coarse_pred_x(slot_coarse_pred_x),
    .slot_coarse_pred_y(slot_coarse_pred_y),
    .slot_fine(slot_fine),
    .slot_fine_buffer(slot_fine_buffer),
    .slot_fine_lambda(slot_fine_lambda),
    .slot_fine_pred_x(slot_fine_pred_x),
    .slot_fine_pred_y(slot_fine_pred_y),
    .fine_start_valid(fine_start_valid),
    .fine_start_seq(fine_start_seq),
    .coarse_seq(coarse_seq),
    .past16_valid(past16_valid),
    .coarse_last_valid(coarse_last_valid),
    .coarse_end_valid(coarse_end_valid),
    .engine_enable(engine_enable)
  );

  ime_predictor_history u_history (
    .clk(core_clk[1]),
    .reset_n(core_reset_n),
    .store_valid(store_valid),
    .store_reference(store_reference),
    .store_cx(store_cx),
    .store_cy(store_cy),
    .store_x(store_x),
    .store_y(store_y),
    .lookup_reference(lookup_reference),
    .lookup_cx(lookup_cx),
    .lookup_cy(lookup_cy),
    .lookup_hit(lookup_hit),
    .lookup_x(lookup_x),
    .lookup_y(lookup_y)
  );

  // Selection of the eight survivors
  ime_survivor_selector u_selector (
    .clk(core_clk[3]),
    .reset_n(core_reset_n),
    .coarse_valid(coarse_valid),
    .coarse_cost0(coarse_cost0),
    .coarse_dx0(coarse_dx0),
    .coarse_dy0(coarse_dy0),
    .coarse_cost1(coarse_cost1),
    .coarse_dx1(coarse_dx1),
    .coarse_dy1(coarse_dy1),
    .selected(selected),
    .survivor_x(survivor_x),
    .survivor_y(survivor_y)
  );

  // Refill requests and their order
  ime_request_builder u_builder (
    .clk(core_clk[0]),
    .reset_n(core_reset_n),
    .fabric_reset_n(fabric_reset_in_core_n),
    .record_live(record_live),
    .record_seq(record_seq),
    .record_cx(record_cx),
    .record_cy(record_cy),
    .record_reference(record_reference),
    .record_whole(record_whole),
    .record_error(record_error),
    .record_past16(record_past16),
    .record_coarse_ended(record_coarse_ended),
    .coarse_seq(coarse_seq),
    .coarse_last(coarse_last_valid),
    .selected(selected),
    .survivor_x(survivor_x),
    .survivor_y(survivor_y),
    .refill_full(refill_full),
    .refill_write(refill_write),
    .refill_request(refill_request),
    .route_valid(route_valid),
    .route_window(route_window),
    .route_target(route_target),
    .route_whole(route_whole),
    .route_seq(route_seq),
    .route_pop(route_pop)
  );

  // Refill FIFO, core side
  ime_fifo_write #(
    .ADDRESS_BITS(3)
  ) u_refill_write (
    .clk(core_clk[0]),
    .reset_n(core_reset_n & fabric_reset_in_core_n),
    .write(refill_write),
    .read_pointer_gray(refill_read_pointer_gray),
    .write_address(refill_write_address),
    .write_pointer_gray(refill_write_pointer_gray),
    .used(refill_used),
    .full(refill_full)
  );

  // Refill FIFO storage, a 16-bit slice in each group
  ime_fifo_slice #(
    .WIDTH(16),
    .ADDRESS_BITS(3)
  ) u_refill_slice0 (
    .clk(core_clk[0]),
    .test_enable(scan_en),
    .write_enable(refill_write),
    .write_address(refill_write_address),
    .write_data(refill_request[15:0]),
    .read_address(refill_read_address),
    .read_data(refill_read_data[15:0])
  );

  ime_fifo_slice #(
    .WIDTH(16),
    .ADDRESS_BITS(3)
  ) u_refill_slice1 (
    .clk(core_clk[1]),
    .test_enable(scan_en),
    .write_enable(refill_write),
    .write_address(refill_write_address),
    .write_data(refill_request[31:16]),
    .read_address(refill_read_address),
    .read_data(refill_read_data[31:16])
  );

  ime_fifo_slice #(
    .WIDTH(16),
    .ADDRESS_BITS(3)
  ) u_refill_slice2 (
    .clk(core_clk[2]),
    .test_enable(scan_en),
    .write_enable(refill_write),
    .write_address(refill_write_address),
    .write_data(refill_request[47:32]),
    .read_address(refill_read_address),
    .read_data(refill_read_data[47:32])
  );

  ime_fifo_slice #(
    .WIDTH(16),
    .ADDRESS_BITS(3)
  ) u_refill_slice3 (
    .clk(core_clk[3]),
    .test_enable(scan_en),
    .write_enable(refill_write),
    .write_address(refill_write_address),
    .write_data(refill_request[63:48]),
    .read_address(refill_read_address),
    .read_data(refill_read_data[63:48])
  );

  // Fabric side: owed words, discard, and the port registers
  ime_fabric_port u_fabric_port (
    .clk(fabric_clk[0]),
    .reset_n(fabric_reset_n),
    .core_reset_n(core_reset_in_fabric_n),
    .ref_valid(ref_valid),
    .ref_ready(ref_ready),
    .ref_write(ref_write),
    .ref_write_address(ref_write_address),
    .ref_write_pointer_gray(ref_write_pointer_gray),
    .ref_read_pointer_gray(ref_read_pointer_gray),
    .refill_valid(refill_valid),
    .refill_ready(refill_ready),
    .refill_data(refill_data),
    .refill_read_address(refill_read_address),
    .refill_read_data(refill_read_data),
    .refill_read_pointer_gray(refill_read_pointer_gray),
    .refill_write_pointer_gray(refill_write_pointer_gray),
    .discarding(discarding)
  );

  // Reference FIFO storage in four slices, written straight from the port
  ime_fifo_slice #(
    .WIDTH(68),
    .ADDRESS_BITS(4)
  ) u_ref_slice0 (
    .clk(fabric_clk[0]),
    .test_enable(scan_en),
    .write_enable(ref_write),
    .write_address(ref_write_address),
    .write_data(ref_data[67:0]),
    .read_address(ref_read_address),
    .read_data(ref_read_data[67:0])
  );

  ime_fifo_slice #(
    .WIDTH(73),
    .ADDRESS_BITS(4)
  ) u_ref_slice1 (
    .clk(fabric_clk[1]),
    .test_enable(scan_en),
    .write_enable(ref_write),
    .write_address(ref_write_address),
    .write_data(ref_data[140:68]),
    .read_address(ref_read_address),
    .read_data(ref_read_data[140:68])
  );

  ime_fifo_slice #(
    .WIDTH(73),
    .ADDRESS_BITS(4)
  ) u_ref_slice2 (
    .clk(fabric_clk[2]),
    .test_enable(scan_en),
    .write_enable(ref_write),
    .write_address(ref_write_address),
    .write_data(ref_data[213:141]),
    .read_address(ref_read_address),
    .read_data(ref_read_data[213:141])
  );

  ime_fifo_slice #(
    .WIDTH(42),
    .ADDRESS_BITS(4)
  ) u_ref_slice3 (
    .clk(fabric_clk[3]),
    .test_enable(scan_en),
    .write_enable(ref_write),
    .write_address(ref_write_address),
    .write_data(ref_data[255:214]),
    .read_address(ref_read_address),
    .read_data(ref_read_data[255:214])
  );

  // Words towards the engines
  ime_word_dispatcher u_dispatcher (
    .clk(core_clk[1]),
    .reset_n(core_reset_n),
    .fabric_reset_n(fabric_reset_in_core_n),
    .word_valid(word_valid),
    .word_buffer(word_buffer),
    .word_index(word_index),
    .word_data(word_data),
    .word_taken(word_taken),
    .ref_write_pointer_gray(ref_write_pointer_gray),
    .ref_read_pointer_gray(ref_read_pointer_gray),
    .ref_read_address(ref_read_address),
    .ref_read_data(ref_read_data),
    .route_valid(route_valid),
    .route_window(route_window),
    .route_target(route_target),
    .route_whole(route_whole),
    .route_seq(route_seq),
    .route_pop(route_pop),
    .slice_done_valid(slice_done_valid),
    .window_done_valid(window_done_valid),
    .done_seq(done_seq),
    .bus_data(bus_data),
    .cmd_valid(cmd_valid),
    .cmd_buffer(cmd_buffer),
    .cmd_index(cmd_index),
    .refw_valid(refw_valid),
    .refw_kind(refw_kind),
    .refw_restart(refw_restart),
    .refw_window(refw_window)
  );

  // Results
  ime_result_formatter u_formatter (
    .clk(core_clk[0]),
    .reset_n(core_reset_n),
    .test_enable(scan_en),
    .oldest_seq(oldest_seq),
    .record_live(record_live),
    .record_fine_started(record_fine_started),
    .record_error(record_error),
    .record_cx(record_cx),
    .record_cy(record_cy),
    .record_reference(record_reference),
    .engine_best_valid(engine0_best_valid),
    .token(token),
    .merged_valid(chain_valid[8]),
    .merged_cost(chain_cost[8]),
    .merged_x(chain_x[8]),
    .merged_y(chain_y[8]),
    .store_valid(store_valid),
    .store_reference(store_reference),
    .store_cx(store_cx),
    .store_cy(store_cy),
    .store_x(store_x),
    .store_y(store_y),
    .result_done(result_done),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data)
  );

  // Spine broadcast: hub registers, one middle copy, then a copy beside each group of engines
  assign broadcast_hub = {
    bus_data,
    cmd_valid,
    cmd_buffer,
    cmd_index,
    refw_kind,
    refw_restart,
    refw_window,
    slot_valid,
    slot_coarse,
    slot_coarse_lambda,
    slot_coarse_pred_x,
    slot_coarse_pred_y,
    slot_fine,
    slot_fine_buffer,
    slot_fine_lambda,
    slot_fine_pred_x,
    slot_fine_pred_y
  };

  for (genvar engine = 0; engine < 8; engine++) begin : g_engine_hub
    assign engine_hub[engine] = {refw_valid[engine], survivor_x[engine][9:2], survivor_y[engine][9:2]};
  end

  ime_pipe_register #(
    .WIDTH(BROADCAST_BITS + 8 * ENGINE_BITS)
  ) u_spine_middle (
    .clk(core_clk[2]),
    .data_in({broadcast_hub, engine_hub}),
    .data_out({broadcast_middle, engine_middle})
  );

  ime_pipe_register #(
    .WIDTH(BROADCAST_BITS + 4 * ENGINE_BITS)
  ) u_spine_west (
    .clk(core_clk[1]),
    .data_in({broadcast_middle, engine_middle[0], engine_middle[7], engine_middle[1], engine_middle[2]}),
    .data_out({broadcast_west, engine_edge[0], engine_edge[7], engine_edge[1], engine_edge[2]})
  );

  ime_pipe_register #(
    .WIDTH(BROADCAST_BITS + 2 * ENGINE_BITS)
  ) u_spine_center (
    .clk(core_clk[2]),
    .data_in({broadcast_middle, engine_middle[3], engine_middle[4]}),
    .data_out({broadcast_center, engine_edge[3], engine_edge[4]})
  );

  ime_pipe_register #(
    .WIDTH(BROADCAST_BITS + 2 * ENGINE_BITS)
  ) u_spine_east (
    .clk(core_clk[3]),
    .data_in({broadcast_middle, engine_middle[5], engine_middle[6]}),
    .data_out({broadcast_east, engine_edge[5], engine_edge[6]})
  );

  always_comb begin
    broadcast_edge[0] = broadcast_west;
    broadcast_edge[7] = broadcast_west;
    broadcast_edge[1] = broadcast_west;
    broadcast_edge[2] = broadcast_west;
    broadcast_edge[3] = broadcast_center;
    broadcast_edge[4] = broadcast_center;
    broadcast_edge[5] = broadcast_east;
    broadcast_edge[6] = broadcast_east;
  end

  // Engine outputs back to the hub: slot_idle and the best two on parallel wires
  for (genvar engine = 0; engine < 8; engine++) begin : g_engine_return
    assign engine_return[engine] = {
      engine_slot_idle[engine],
      engine_coarse_valid[engine],
      engine_coarse_cost0[engine],
      engine_coarse_dx0[engine],
      engine_coarse_dy0[engine],
      engine_coarse_cost1[engine],
      engine_coarse_dx1[engine],
      engine_coarse_dy1[engine]
    };
  end

  ime_pipe_register #(
    .WIDTH(RETURN_BITS)
  ) u_return_edge3 (
    .clk(core_clk[2]),
    .data_in(engine_return[3]),
    .data_out(return_edge3)
  );

  ime_pipe_register #(
    .WIDTH(RETURN_BITS)
  ) u_return_edge4 (
    .clk(core_clk[2]),
    .data_in(engine_return[4]),
    .data_out(return_edge4)
  );

  ime_pipe_register #(
    .WIDTH(RETURN_BITS)
  ) u_return_edge5 (
    .clk(core_clk[3]),
    .data_in(engine_return[5]),
    .data_out(return_edge5)
  );

  ime_pipe_register #(
    .WIDTH(RETURN_BITS)
  ) u_return_edge6 (
    .clk(core_clk[3]),
    .data_in(engine_return[6]),
    .data_out(return_edge6)
  );

  ime_pipe_register #(
    .WIDTH(RETURN_BITS)
  ) u_return_middle5 (
    .clk(core_clk[2]),
    .data_in(return_edge5),
    .data_out(return_middle5)
  );

  ime_pipe_register #(
    .WIDTH(RETURN_BITS)
  ) u_return_middle6 (
    .clk(core_clk[2]),
    .data_in(return_edge6),
    .data_out(return_middle6)
  );

  // Engines 0, 7, 1 and 2 reach the hub registers directly, 3 and 4 through one stage, 5 and 6 through two
  assign return_hub[0] = engine_return[0];
  assign return_hub[1] = engine_return[1];
  assign return_hub[2] = engine_return[2];
  assign return_hub[3] = return_edge3;
  assign return_hub[4] = return_edge4;
  assign return_hub[5] = return_middle5;
  assign return_hub[6] = return_middle6;
  assign return_hub[7] = engine_return[7];

  for (genvar engine = 0; engine < 8; engine++) begin : g_return_hub
    assign {coarse_valid[engine], coarse_cost0[engine], coarse_dx0[engine], coarse_dy0[engine],
            coarse_cost1[engine], coarse_dx1[engine], coarse_dy1[engine]} = return_hub[engine][RETURN_BITS-2:0];
  end

  ime_pipe_register #(
    .WIDTH(8)
  ) u_idle_hub (
    .clk(core_clk[1]),
    .data_in({return_hub[7][RETURN_BITS-1], return_hub[6][RETURN_BITS-1], return_hub[5][RETURN_BITS-1], return_hub[4][RETURN_BITS-1],
              return_hub[3][RETURN_BITS-1], return_hub[2][RETURN_BITS-1], return_hub[1][RETURN_BITS-1], return_hub[0][RETURN_BITS-1]}),
    .data_out(engine_idle)
  );

  // Engine 0 stands for all engines' progress, since they run in step
  ime_pipe_register #(
    .WIDTH(8)
  ) u_engine0_events (
    .clk(core_clk[0]),
    .data_in({engine_coarse_past16[0], engine_coarse_last[0], engine_coarse_valid[0], engine_ctu_release[0],
              engine_ctu_release_buf[0], engine_ctu_release_strip[0], engine_best_valid[0]}),
    .data_out({engine0_past16, engine0_last, engine0_coarse_done, engine0_release,
               engine0_release_buffer, engine0_release_strip, engine0_best_valid})
  );

  // Merge chain from the far east end back to the hub: 6, 5, 4, 3, 2, 1, 0, 7
  ime_pipe_register #(
    .WIDTH(1)
  ) u_token_middle (
    .clk(core_clk[3]),
    .data_in(token),
    .data_out(token_middle)
  );

  assign chain_ready[0] = token_middle;
  assign chain_valid[0] = 1'b0;
  assign chain_cost[0] = '0;
  assign chain_x[0] = '0;
  assign chain_y[0] = '0;
  assign chain_engine[0] = '0;

  ime_merge_stage #(
    .ENGINE(6)
  ) u_merge6 (
    .clk(core_clk[3]),
    .reset_n(core_reset_n),
    .ready_in(chain_ready[0]),
    .best_ready(chain_ready[1]),
    .partial_valid(chain_valid[0]),
    .partial_cost(chain_cost[0]),
    .partial_x(chain_x[0]),
    .partial_y(chain_y[0]),
    .partial_engine(chain_engine[0]),
    .best_valid(engine_best_valid[6]),
    .best_cost(engine_best_cost[6]),
    .best_mv_x(engine_best_mv_x[6]),
    .best_mv_y(engine_best_mv_y[6]),
    .merged_valid(chain_valid[1]),
    .merged_cost(chain_cost[1]),
    .merged_x(chain_x[1]),
    .merged_y(chain_y[1]),
    .merged_engine(chain_engine[1])
  );

  ime_merge_stage #(
    .ENGINE(5)
  ) u_merge5 (
    .clk(core_clk[3]),
    .reset_n(core_reset_n),
    .ready_in(chain_ready[1]),
    .best_ready(chain_ready[2]),
    .partial_valid(chain_valid[1]),
    .partial_cost(chain_cost[1]),
    .partial_x(chain_x[1]),
    .partial_y(chain_y[1]),
    .partial_engine(chain_engine[1]),
    .best_valid(engine_best_valid[5]),
    .best_cost(engine_best_cost[5]),
    .best_mv_x(engine_best_mv_x[5]),
    .best_mv_y(engine_best_mv_y[5]),
    .merged_valid(chain_valid[2]),
    .merged_cost(chain_cost[2]),
    .merged_x(chain_x[2]),
    .merged_y(chain_y[2]),
    .merged_engine(chain_engine[2])
  );

  ime_merge_stage #(
    .ENGINE(4)
  ) u_merge4 (
    .clk(core_clk[2]),
    .reset_n(core_reset_n),
    .ready_in(chain_ready[2]),
    .best_ready(chain_ready[3]),
    .partial_valid(chain_valid[2]),
    .partial_cost(chain_cost[2]),
    .partial_x(chain_x[2]),
    .partial_y(chain_y[2]),
    .partial_engine(chain_engine[2]),
    .best_valid(engine_best_valid[4]),
    .best_cost(engine_best_cost[4]),
    .best_mv_x(engine_best_mv_x[4]),
    .best_mv_y(engine_best_mv_y[4]),
    .merged_valid(chain_valid[3]),
    .merged_cost(chain_cost[3]),
    .merged_x(chain_x[3]),
    .merged_y(chain_y[3]),
    .merged_engine(chain_engine[3])
  );

  ime_merge_stage #(
    .ENGINE(3)
  ) u_merge3 (
    .clk(core_clk[2]),
    .reset_n(core_reset_n),
    .ready_in(chain_ready[3]),
    .best_ready(chain_ready[4]),
    .partial_valid(chain_valid[3]),
    .partial_cost(chain_cost[3]),
    .partial_x(chain_x[3]),
    .partial_y(chain_y[3]),
    .partial_engine(chain_engine[3]),
    .best_valid(engine_best_valid[3]),
    .best_cost(engine_best_cost[3]),
    .best_mv_x(engine_best_mv_x[3]),
    .best_mv_y(engine_best_mv_y[3]),
    .merged_valid(chain_valid[4]),
    .merged_cost(chain_cost[4]),
    .merged_x(chain_x[4]),
    .merged_y(chain_y[4]),
    .merged_engine(chain_engine[4])
  );

  ime_merge_stage #(
    .ENGINE(2)
  ) u_merge2 (
    .clk(core_clk[1]),
    .reset_n(core_reset_n),
    .ready_in(chain_ready[4]),
    .best_ready(chain_ready[5]),
    .partial_valid(chain_valid[4]),
    .partial_cost(chain_cost[4]),
    .partial_x(chain_x[4]),
    .partial_y(chain_y[4]),
    .partial_engine(chain_engine[4]),
    .best_valid(engine_best_valid[2]),
    .best_cost(engine_best_cost[2]),
    .best_mv_x(engine_best_mv_x[2]),
    .best_mv_y(engine_best_mv_y[2]),
    .merged_valid(chain_valid[5]),
    .merged_cost(chain_cost[5]),
    .merged_x(chain_x[5]),
    .merged_y(chain_y[5]),
    .merged_engine(chain_engine[5])
  );

  ime_merge_stage #(
    .ENGINE(1)
  ) u_merge1 (
    .clk(core_clk[1]),
    .reset_n(core_reset_n),
    .ready_in(chain_ready[5]),
    .best_ready(chain_ready[6]),
    .partial_valid(chain_valid[5]),
    .partial_cost(chain_cost[5]),
    .partial_x(chain_x[5]),
    .partial_y(chain_y[5]),
    .partial_engine(chain_engine[5]),
    .best_valid(engine_best_valid[1]),
    .best_cost(engine_best_cost[1]),
    .best_mv_x(engine_best_mv_x[1]),
    .best_mv_y(engine_best_mv_y[1]),
    .merged_valid(chain_valid[6]),
    .merged_cost(chain_cost[6]),
    .merged_x(chain_x[6]),
    .merged_y(chain_y[6]),
    .merged_engine(chain_engine[6])
  );

  ime_merge_stage #(
    .ENGINE(0)
  ) u_merge0 (
    .clk(core_clk[0]),
    .reset_n(core_reset_n),
    .ready_in(chain_ready[6]),
    .best_ready(chain_ready[7]),
    .partial_valid(chain_valid[6]),
    .partial_cost(chain_cost[6]),
    .partial_x(chain_x[6]),
    .partial_y(chain_y[6]),
    .partial_engine(chain_engine[6]),
    .best_valid(engine_best_valid[0]),
    .best_cost(engine_best_cost[0]),
    .best_mv_x(engine_best_mv_x[0]),
    .best_mv_y(engine_best_mv_y[0]),
    .merged_valid(chain_valid[7]),
    .merged_cost(chain_cost[7]),
    .merged_x(chain_x[7]),
    .merged_y(chain_y[7]),
    .merged_engine(chain_engine[7])
  );

  ime_merge_stage #(
    .ENGINE(7)
  ) u_merge7 (
    .clk(core_clk[0]),
    .reset_n(core_reset_n),
    .ready_in(chain_ready[7]),
    .best_ready(chain_ready[8]),
    .partial_valid(chain_valid[7]),
    .partial_cost(chain_cost[7]),
    .partial_x(chain_x[7]),
    .partial_y(chain_y[7]),
    .partial_engine(chain_engine[7]),
    .best_valid(engine_best_valid[7]),
    .best_cost(engine_best_cost[7]),
    .best_mv_x(engine_best_mv_x[7]),
    .best_mv_y(engine_best_mv_y[7]),
    .merged_valid(chain_valid[8]),
    .merged_cost(chain_cost[8]),
    .merged_x(chain_x[8]),
    .merged_y(chain_y[8]),
    .merged_engine(chain_engine[8])
  );

  always_comb begin
    engine_best_ready[6] = chain_ready[1];
    engine_best_ready[5] = chain_ready[2];
    engine_best_ready[4] = chain_ready[3];
    engine_best_ready[3] = chain_ready[4];
    engine_best_ready[2] = chain_ready[5];
    engine_best_ready[1] = chain_ready[6];
    engine_best_ready[0] = chain_ready[7];
    engine_best_ready[7] = chain_ready[8];
  end

  // Engines
  ime_engine u_engine0 (
    .clk(engine_clk[0]),
    .rst_n(engine_reset_n[0]),
    .engine_id(3'd0),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[19:0]),
    .scan_out(scan_out[19:0]),
    .cmd_valid(broadcast_edge[0][72]),
    .cmd_buf(broadcast_edge[0][71]),
    .cmd_index(broadcast_edge[0][70:63]),
    .cmd_data(broadcast_edge[0][200:73]),
    .slot_valid(broadcast_edge[0][59]),
    .slot_coarse(broadcast_edge[0][58]),
    .slot_coarse_lambda(broadcast_edge[0][57:50]),
    .slot_coarse_pred_x(broadcast_edge[0][49:40]),
    .slot_coarse_pred_y(broadcast_edge[0][39:30]),
    .slot_fine(broadcast_edge[0][29]),
    .slot_fine_buf(broadcast_edge[0][28]),
    .slot_fine_win(broadcast_edge[0][28]),
    .slot_fine_mv_x({engine_edge[0][15:8], 2'b00}),
    .slot_fine_mv_y({engine_edge[0][7:0], 2'b00}),
    .slot_fine_lambda(broadcast_edge[0][27:20]),
    .slot_fine_pred_x(broadcast_edge[0][19:10]),
    .slot_fine_pred_y(broadcast_edge[0][9:0]),
    .refw_valid(engine_edge[0][16]),
    .refw_kind(broadcast_edge[0][62]),
    .refw_restart(broadcast_edge[0][61]),
    .refw_win(broadcast_edge[0][60]),
    .refw_data(broadcast_edge[0][328:73]),
    .best_ready(engine_best_ready[0]),
    .slot_idle(engine_slot_idle[0]),
    .coarse_past16(engine_coarse_past16[0]),
    .coarse_last(engine_coarse_last[0]),
    .coarse_valid(engine_coarse_valid[0]),
    .coarse_cost0(engine_coarse_cost0[0]),
    .coarse_dx0(engine_coarse_dx0[0]),
    .coarse_dy0(engine_coarse_dy0[0]),
    .coarse_cost1(engine_coarse_cost1[0]),
    .coarse_dx1(engine_coarse_dx1[0]),
    .coarse_dy1(engine_coarse_dy1[0]),
    .ctu_release(engine_ctu_release[0]),
    .ctu_release_buf(engine_ctu_release_buf[0]),
    .ctu_release_strip(engine_ctu_release_strip[0]),
    .best_valid(engine_best_valid[0]),
    .best_shape(),
    .best_cost(engine_best_cost[0]),
    .best_mv_x(engine_best_mv_x[0]),
    .best_mv_y(engine_best_mv_y[0])
  );

  ime_engine u_engine1 (
    .clk(engine_clk[1]),
    .rst_n(engine_reset_n[1]),
    .engine_id(3'd1),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[39:20]),
    .scan_out(scan_out[39:20]),
    .cmd_valid(broadcast_edge[1][72]),
    .cmd_buf(broadcast_edge[1][71]),
    .cmd_index(broadcast_edge[1][70:63]),
    .cmd_data(broadcast_edge[1][200:73]),
    .slot_valid(broadcast_edge[1][59]),
    .slot_coarse(broadcast_edge[1][58]),
    .slot_coarse_lambda(broadcast_edge[1][57:50]),
    .slot_coarse_pred_x(broadcast_edge[1][49:40]),
    .slot_coarse_pred_y(broadcast_edge[1][39:30]),
    .slot_fine(broadcast_edge[1][29]),
    .slot_fine_buf(broadcast_edge[1][28]),
    .slot_fine_win(broadcast_edge[1][28]),
    .slot_fine_mv_x({engine_edge[1][15:8], 2'b00}),
    .slot_fine_mv_y({engine_edge[1][7:0], 2'b00}),
    .slot_fine_lambda(broadcast_edge[1][27:20]),
    .slot_fine_pred_x(broadcast_edge[1][19:10]),
    .slot_fine_pred_y(broadcast_edge[1][9:0]),
    .refw_valid(engine_edge[1][16]),
    .refw_kind(broadcast_edge[1][62]),
    .refw_restart(broadcast_edge[1][61]),
    .refw_win(broadcast_edge[1][60]),
    .refw_data(broadcast_edge[1][328:73]),
    .best_ready(engine_best_ready[1]),
    .slot_idle(engine_slot_idle[1]),
    .coarse_past16(engine_coarse_past16[1]),
    .coarse_last(engine_coarse_last[1]),
    .coarse_valid(engine_coarse_valid[1]),
    .coarse_cost0(engine_coarse_cost0[1]),
    .coarse_dx0(engine_coarse_dx0[1]),
    .coarse_dy0(engine_coarse_dy0[1]),
    .coarse_cost1(engine_coarse_cost1[1]),
    .coarse_dx1(engine_coarse_dx1[1]),
    .coarse_dy1(engine_coarse_dy1[1]),
    .ctu_release(engine_ctu_release[1]),
    .ctu_release_buf(engine_ctu_release_buf[1]),
    .ctu_release_strip(engine_ctu_release_strip[1]),
    .best_valid(engine_best_valid[1]),
    .best_shape(),
    .best_cost(engine_best_cost[1]),
    .best_mv_x(engine_best_mv_x[1]),
    .best_mv_y(engine_best_mv_y[1])
  );

  ime_engine u_engine2 (
    .clk(engine_clk[2]),
    .rst_n(engine_reset_n[2]),
    .engine_id(3'd2),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[59:40]),
    .scan_out(scan_out[59:40]),
    .cmd_valid(broadcast_edge[2][72]),
    .cmd_buf(broadcast_edge[2][71]),
    .cmd_index(broadcast_edge[2][70:63]),
    .cmd_data(broadcast_edge[2][200:73]),
    .slot_valid(broadcast_edge[2][59]),
    .slot_coarse(broadcast_edge[2][58]),
    .slot_coarse_lambda(broadcast_edge[2][57:50]),
    .slot_coarse_pred_x(broadcast_edge[2][49:40]),
    .slot_coarse_pred_y(broadcast_edge[2][39:30]),
    .slot_fine(broadcast_edge[2][29]),
    .slot_fine_buf(broadcast_edge[2][28]),
    .slot_fine_win(broadcast_edge[2][28]),
    .slot_fine_mv_x({engine_edge[2][15:8], 2'b00}),
    .slot_fine_mv_y({engine_edge[2][7:0], 2'b00}),
    .slot_fine_lambda(broadcast_edge[2][27:20]),
    .slot_fine_pred_x(broadcast_edge[2][19:10]),
    .slot_fine_pred_y(broadcast_edge[2][9:0]),
    .refw_valid(engine_edge[2][16]),
    .refw_kind(broadcast_edge[2][62]),
    .refw_restart(broadcast_edge[2][61]),
    .refw_win(broadcast_edge[2][60]),
    .refw_data(broadcast_edge[2][328:73]),
    .best_ready(engine_best_ready[2]),
    .slot_idle(engine_slot_idle[2]),
    .coarse_past16(engine_coarse_past16[2]),
    .coarse_last(engine_coarse_last[2]),
    .coarse_valid(engine_coarse_valid[2]),
    .coarse_cost0(engine_coarse_cost0[2]),
    .coarse_dx0(engine_coarse_dx0[2]),
    .coarse_dy0(engine_coarse_dy0[2]),
    .coarse_cost1(engine_coarse_cost1[2]),
    .coarse_dx1(engine_coarse_dx1[2]),
    .coarse_dy1(engine_coarse_dy1[2]),
    .ctu_release(engine_ctu_release[2]),
    .ctu_release_buf(engine_ctu_release_buf[2]),
    .ctu_release_strip(engine_ctu_release_strip[2]),
    .best_valid(engine_best_valid[2]),
    .best_shape(),
    .best_cost(engine_best_cost[2]),
    .best_mv_x(engine_best_mv_x[2]),
    .best_mv_y(engine_best_mv_y[2])
  );

  ime_engine u_engine3 (
    .clk(engine_clk[3]),
    .rst_n(engine_reset_n[3]),
    .engine_id(3'd3),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[79:60]),
    .scan_out(scan_out[79:60]),
    .cmd_valid(broadcast_edge[3][72]),
    .cmd_buf(broadcast_edge[3][71]),
    .cmd_index(broadcast_edge[3][70:63]),
    .cmd_data(broadcast_edge[3][200:73]),
    .slot_valid(broadcast_edge[3][59]),
    .slot_coarse(broadcast_edge[3][58]),
    .slot_coarse_lambda(broadcast_edge[3][57:50]),
    .slot_coarse_pred_x(broadcast_edge[3][49:40]),
    .slot_coarse_pred_y(broadcast_edge[3][39:30]),
    .slot_fine(broadcast_edge[3][29]),
    .slot_fine_buf(broadcast_edge[3][28]),
    .slot_fine_win(broadcast_edge[3][28]),
    .slot_fine_mv_x({engine_edge[3][15:8], 2'b00}),
    .slot_fine_mv_y({engine_edge[3][7:0], 2'b00}),
    .slot_fine_lambda(broadcast_edge[3][27:20]),
    .slot_fine_pred_x(broadcast_edge[3][19:10]),
    .slot_fine_pred_y(broadcast_edge[3][9:0]),
    .refw_valid(engine_edge[3][16]),
    .refw_kind(broadcast_edge[3][62]),
    .refw_restart(broadcast_edge[3][61]),
    .refw_win(broadcast_edge[3][60]),
    .refw_data(broadcast_edge[3][328:73]),
    .best_ready(engine_best_ready[3]),
    .slot_idle(engine_slot_idle[3]),
    .coarse_past16(engine_coarse_past16[3]),
    .coarse_last(engine_coarse_last[3]),
    .coarse_valid(engine_coarse_valid[3]),
    .coarse_cost0(engine_coarse_cost0[3]),
    .coarse_dx0(engine_coarse_dx0[3]),
    .coarse_dy0(engine_coarse_dy0[3]),
    .coarse_cost1(engine_coarse_cost1[3]),
    .coarse_dx1(engine_coarse_dx1[3]),
    .coarse_dy1(engine_coarse_dy1[3]),
    .ctu_release(engine_ctu_release[3]),
    .ctu_release_buf(engine_ctu_release_buf[3]),
    .ctu_release_strip(engine_ctu_release_strip[3]),
    .best_valid(engine_best_valid[3]),
    .best_shape(),
    .best_cost(engine_best_cost[3]),
    .best_mv_x(engine_best_mv_x[3]),
    .best_mv_y(engine_best_mv_y[3])
  );

  ime_engine u_engine4 (
    .clk(engine_clk[4]),
    .rst_n(engine_reset_n[4]),
    .engine_id(3'd4),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[99:80]),
    .scan_out(scan_out[99:80]),
    .cmd_valid(broadcast_edge[4][72]),
    .cmd_buf(broadcast_edge[4][71]),
    .cmd_index(broadcast_edge[4][70:63]),
    .cmd_data(broadcast_edge[4][200:73]),
    .slot_valid(broadcast_edge[4][59]),
    .slot_coarse(broadcast_edge[4][58]),
    .slot_coarse_lambda(broadcast_edge[4][57:50]),
    .slot_coarse_pred_x(broadcast_edge[4][49:40]),
    .slot_coarse_pred_y(broadcast_edge[4][39:30]),
    .slot_fine(broadcast_edge[4][29]),
    .slot_fine_buf(broadcast_edge[4][28]),
    .slot_fine_win(broadcast_edge[4][28]),
    .slot_fine_mv_x({engine_edge[4][15:8], 2'b00}),
    .slot_fine_mv_y({engine_edge[4][7:0], 2'b00}),
    .slot_fine_lambda(broadcast_edge[4][27:20]),
    .slot_fine_pred_x(broadcast_edge[4][19:10]),
    .slot_fine_pred_y(broadcast_edge[4][9:0]),
    .refw_valid(engine_edge[4][16]),
    .refw_kind(broadcast_edge[4][62]),
    .refw_restart(broadcast_edge[4][61]),
    .refw_win(broadcast_edge[4][60]),
    .refw_data(broadcast_edge[4][328:73]),
    .best_ready(engine_best_ready[4]),
    .slot_idle(engine_slot_idle[4]),
    .coarse_past16(engine_coarse_past16[4]),
    .coarse_last(engine_coarse_last[4]),
    .coarse_valid(engine_coarse_valid[4]),
    .coarse_cost0(engine_coarse_cost0[4]),
    .coarse_dx0(engine_coarse_dx0[4]),
    .coarse_dy0(engine_coarse_dy0[4]),
    .coarse_cost1(engine_coarse_cost1[4]),
    .coarse_dx1(engine_coarse_dx1[4]),
    .coarse_dy1(engine_coarse_dy1[4]),
    .ctu_release(engine_ctu_release[4]),
    .ctu_release_buf(engine_ctu_release_buf[4]),
    .ctu_release_strip(engine_ctu_release_strip[4]),
    .best_valid(engine_best_valid[4]),
    .best_shape(),
    .best_cost(engine_best_cost[4]),
    .best_mv_x(engine_best_mv_x[4]),
    .best_mv_y(engine_best_mv_y[4])
  );

  ime_engine u_engine5 (
    .clk(engine_clk[5]),
    .rst_n(engine_reset_n[5]),
    .engine_id(3'd5),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[119:100]),
    .scan_out(scan_out[119:100]),
    .cmd_valid(broadcast_edge[5][72]),
    .cmd_buf(broadcast_edge[5][71]),
    .cmd_index(broadcast_edge[5][70:63]),
    .cmd_data(broadcast_edge[5][200:73]),
    .slot_valid(broadcast_edge[5][59]),
    .slot_coarse(broadcast_edge[5][58]),
    .slot_coarse_lambda(broadcast_edge[5][57:50]),
    .slot_coarse_pred_x(broadcast_edge[5][49:40]),
    .slot_coarse_pred_y(broadcast_edge[5][39:30]),
    .slot_fine(broadcast_edge[5][29]),
    .slot_fine_buf(broadcast_edge[5][28]),
    .slot_fine_win(broadcast_edge[5][28]),
    .slot_fine_mv_x({engine_edge[5][15:8], 2'b00}),
    .slot_fine_mv_y({engine_edge[5][7:0], 2'b00}),
    .slot_fine_lambda(broadcast_edge[5][27:20]),
    .slot_fine_pred_x(broadcast_edge[5][19:10]),
    .slot_fine_pred_y(broadcast_edge[5][9:0]),
    .refw_valid(engine_edge[5][16]),
    .refw_kind(broadcast_edge[5][62]),
    .refw_restart(broadcast_edge[5][61]),
    .refw_win(broadcast_edge[5][60]),
    .refw_data(broadcast_edge[5][328:73]),
    .best_ready(engine_best_ready[5]),
    .slot_idle(engine_slot_idle[5]),
    .coarse_past16(engine_coarse_past16[5]),
    .coarse_last(engine_coarse_last[5]),
    .coarse_valid(engine_coarse_valid[5]),
    .coarse_cost0(engine_coarse_cost0[5]),
    .coarse_dx0(engine_coarse_dx0[5]),
    .coarse_dy0(engine_coarse_dy0[5]),
    .coarse_cost1(engine_coarse_cost1[5]),
    .coarse_dx1(engine_coarse_dx1[5]),
    .coarse_dy1(engine_coarse_dy1[5]),
    .ctu_release(engine_ctu_release[5]),
    .ctu_release_buf(engine_ctu_release_buf[5]),
    .ctu_release_strip(engine_ctu_release_strip[5]),
    .best_valid(engine_best_valid[5]),
    .best_shape(),
    .best_cost(engine_best_cost[5]),
    .best_mv_x(engine_best_mv_x[5]),
    .best_mv_y(engine_best_mv_y[5])
  );

  ime_engine u_engine6 (
    .clk(engine_clk[6]),
    .rst_n(engine_reset_n[6]),
    .engine_id(3'd6),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[139:120]),
    .scan_out(scan_out[139:120]),
    .cmd_valid(broadcast_edge[6][72]),
    .cmd_buf(broadcast_edge[6][71]),
    .cmd_index(broadcast_edge[6][70:63]),
    .cmd_data(broadcast_edge[6][200:73]),
    .slot_valid(broadcast_edge[6][59]),
    .slot_coarse(broadcast_edge[6][58]),
    .slot_coarse_lambda(broadcast_edge[6][57:50]),
    .slot_coarse_pred_x(broadcast_edge[6][49:40]),
    .slot_coarse_pred_y(broadcast_edge[6][39:30]),
    .slot_fine(broadcast_edge[6][29]),
    .slot_fine_buf(broadcast_edge[6][28]),
    .slot_fine_win(broadcast_edge[6][28]),
    .slot_fine_mv_x({engine_edge[6][15:8], 2'b00}),
    .slot_fine_mv_y({engine_edge[6][7:0], 2'b00}),
    .slot_fine_lambda(broadcast_edge[6][27:20]),
    .slot_fine_pred_x(broadcast_edge[6][19:10]),
    .slot_fine_pred_y(broadcast_edge[6][9:0]),
    .refw_valid(engine_edge[6][16]),
    .refw_kind(broadcast_edge[6][62]),
    .refw_restart(broadcast_edge[6][61]),
    .refw_win(broadcast_edge[6][60]),
    .refw_data(broadcast_edge[6][328:73]),
    .best_ready(engine_best_ready[6]),
    .slot_idle(engine_slot_idle[6]),
    .coarse_past16(engine_coarse_past16[6]),
    .coarse_last(engine_coarse_last[6]),
    .coarse_valid(engine_coarse_valid[6]),
    .coarse_cost0(engine_coarse_cost0[6]),
    .coarse_dx0(engine_coarse_dx0[6]),
    .coarse_dy0(engine_coarse_dy0[6]),
    .coarse_cost1(engine_coarse_cost1[6]),
    .coarse_dx1(engine_coarse_dx1[6]),
    .coarse_dy1(engine_coarse_dy1[6]),
    .ctu_release(engine_ctu_release[6]),
    .ctu_release_buf(engine_ctu_release_buf[6]),
    .ctu_release_strip(engine_ctu_release_strip[6]),
    .best_valid(engine_best_valid[6]),
    .best_shape(),
    .best_cost(engine_best_cost[6]),
    .best_mv_x(engine_best_mv_x[6]),
    .best_mv_y(engine_best_mv_y[6])
  );

  ime_engine u_engine7 (
    .clk(engine_clk[7]),
    .rst_n(engine_reset_n[7]),
    .engine_id(3'd7),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[159:140]),
    .scan_out(scan_out[159:140]),
    .cmd_valid(broadcast_edge[7][72]),
    .cmd_buf(broadcast_edge[7][71]),
    .cmd_index(broadcast_edge[7][70:63]),
    .cmd_data(broadcast_edge[7][200:73]),
    .slot_valid(broadcast_edge[7][59]),
    .slot_coarse(broadcast_edge[7][58]),
    .slot_coarse_lambda(broadcast_edge[7][57:50]),
    .slot_coarse_pred_x(broadcast_edge[7][49:40]),
    .slot_coarse_pred_y(broadcast_edge[7][39:30]),
    .slot_fine(broadcast_edge[7][29]),
    .slot_fine_buf(broadcast_edge[7][28]),
    .slot_fine_win(broadcast_edge[7][28]),
    .slot_fine_mv_x({engine_edge[7][15:8], 2'b00}),
    .slot_fine_mv_y({engine_edge[7][7:0], 2'b00}),
    .slot_fine_lambda(broadcast_edge[7][27:20]),
    .slot_fine_pred_x(broadcast_edge[7][19:10]),
    .slot_fine_pred_y(broadcast_edge[7][9:0]),
    .refw_valid(engine_edge[7][16]),
    .refw_kind(broadcast_edge[7][62]),
    .refw_restart(broadcast_edge[7][61]),
    .refw_win(broadcast_edge[7][60]),
    .refw_data(broadcast_edge[7][328:73]),
    .best_ready(engine_best_ready[7]),
    .slot_idle(engine_slot_idle[7]),
    .coarse_past16(engine_coarse_past16[7]),
    .coarse_last(engine_coarse_last[7]),
    .coarse_valid(engine_coarse_valid[7]),
    .coarse_cost0(engine_coarse_cost0[7]),
    .coarse_dx0(engine_coarse_dx0[7]),
    .coarse_dy0(engine_coarse_dy0[7]),
    .coarse_cost1(engine_coarse_cost1[7]),
    .coarse_dx1(engine_coarse_dx1[7]),
    .coarse_dy1(engine_coarse_dy1[7]),
    .ctu_release(engine_ctu_release[7]),
    .ctu_release_buf(engine_ctu_release_buf[7]),
    .ctu_release_strip(engine_ctu_release_strip[7]),
    .best_valid(engine_best_valid[7]),
    .best_shape(),
    .best_cost(engine_best_cost[7]),
    .best_mv_x(engine_best_mv_x[7]),
    .best_mv_y(engine_best_mv_y[7])
  );

  // Top chains are stitched after placement
  assign scan_out[ime_pkg::SCAN_CHAINS-1:ime_pkg::ENGINES*ime_pkg::ENGINE_CHAINS] = '0;

  // Check the survivor latency in two parts, each in its own clock
  // Core cycles run from the last coarse result at an engine boundary to the first window
  // request written into an empty refill FIFO. Fabric cycles run from the first fabric edge that
  // samples a write into an empty refill FIFO to the request on the port, while refill_ready
  // stays high. Together they give the interface's 16 core cycles wherever three fabric periods
  // fit in seven core periods.
  localparam int SURVIVOR_CORE_CYCLES = 8;
  localparam int SURVIVOR_FABRIC_CYCLES = 3;

  assign coarse_complete = &(coarse_seen | engine_coarse_valid) && |engine_coarse_valid;

  always_ff @(posedge core_clk[0]) begin
    if (!core_reset_n || coarse_complete) begin
      coarse_seen <= '0;
    end else begin
      coarse_seen <= coarse_seen | engine_coarse_valid;
    end
  end

  always_ff @(posedge core_clk[0]) begin
    if (!core_reset_n || !fabric_reset_in_core_n
        || (refill_write && refill_request[63:62] == ime_pkg::REQUEST_WINDOW)) begin
      survivor_watch <= 1'b0;
      survivor_wait <= 5'd0;
    end else if (coarse_complete && refill_used == 4'd0 && !record_error[coarse_seq[1:0]]) begin
      survivor_watch <= 1'b1;
      survivor_wait <= 5'd1;
    end else if (survivor_watch) begin
      survivor_wait <= survivor_wait + 5'd1;
    end
  end

  survivor_latency : assert property (@(posedge core_clk[0]) disable iff (!core_reset_n || test_mode)
    !survivor_watch || survivor_wait <= 5'(SURVIVOR_CORE_CYCLES));

  // Sample the core's write pointer on the fabric clock, as the synchronizer's first stage does
  always_ff @(posedge fabric_clk[0]) begin
    refill_pointer_seen <= refill_write_pointer_gray;
  end

  always_ff @(posedge fabric_clk[0]) begin
    if (!fabric_reset_n || !core_reset_in_fabric_n || !refill_ready || discarding || refill_valid) begin
      refill_watch <= 1'b0;
      refill_wait <= 3'd0;
    end else if (refill_write_pointer_gray != refill_pointer_seen
                 && refill_read_pointer_gray == refill_pointer_seen) begin
      refill_watch <= 1'b1;
      refill_wait <= 3'd1;
    end else if (refill_watch) begin
      refill_wait <= refill_wait + 3'd1;
    end
  end

  refill_latency : assert property (@(posedge fabric_clk[0]) disable iff (!fabric_reset_n || test_mode)
    !refill_watch || refill_wait <= 3'(SURVIVOR_FABRIC_CYCLES));

endmodule
