// Result packet checker

`timescale 1ns/1ps

module ime_result_checker (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         res_valid,
  input  logic         res_ready,
  input  logic [127:0] res_data,
  input  longint       cycle,
  output int           packets_started,
  output int           packets_done,
  output int           packets_expected,
  output int           errors_flagged,
  output int           mismatches,
  output logic         complete
);

  import ime_pkg::*;

  localparam int DEPTH = 4096;
  localparam int PACKET_WORDS = SHAPES + 1;
  localparam int REPORTED = 6;

  // Bit 128 marks an entry that the file did not fill
  logic [128:0] expected [DEPTH];
  int           count = 0;
  int           index = 0;
  int           mismatch_count = 0;
  logic         skipping = 1'b0;
  longint       header_cycles [64];
  string        name;

  assign complete = count > 0 && index >= count;
  assign mismatches = mismatch_count;

  // Load the expected words of a case and restart at the first
  task automatic load(input string directory);
    string path;
    path = {directory, "/expected.hex"};
    for (int i = 0; i < DEPTH; i++)
      expected[i] = {1'b1, 128'd0};
    $readmemh(path, expected);
    count = 0;
    while (count < DEPTH && !expected[count][128])
      count = count + 1;
    name = directory;
    index = 0;
    skipping = 1'b0;
    packets_started = 0;
    packets_done = 0;
    packets_expected = count / PACKET_WORDS;
    errors_flagged = 0;
    if (count == 0 || count % PACKET_WORDS != 0) begin
      $display("error: result checker: %0d words in %s is not a whole number of packets", count, path);
      mismatch_count = mismatch_count + 1;
    end else begin
      $display("result checker: %0d packets to compare from %s", packets_expected, directory);
    end
  endtask

  function automatic longint header_cycle(input int packet);
    return header_cycles[packet % 64];
  endfunction

  // Print one wrong word with its fields
  task automatic report(input logic [127:0] got, input logic [127:0] want);
    int packet;
    int position;
    packet = index / PACKET_WORDS;
    position = index % PACKET_WORDS;
    mismatch_count = mismatch_count + 1;
    if (mismatch_count > REPORTED)
      return;
    if (position == 0)
      $display("error: result %0d header: got %h, expected %h", packet, got, want);
    else
      $display("error: result %0d shape %0d: got mv (%0d, %0d) cost %0d, expected mv (%0d, %0d) cost %0d (%h, %h)",
               packet, position - 1,
               $signed(got[25:16]), $signed(got[41:32]), got[71:48],
               $signed(want[25:16]), $signed(want[41:32]), want[71:48], got, want);
  endtask

  // Compare every word accepted in functional mode with the list
  always @(posedge clk) begin
    if (res_valid && res_ready && !test_mode) begin
      logic [127:0] got;
      logic [127:0] want;
      int position;
      got = res_data;
      position = index % PACKET_WORDS;
      if (index >= count) begin
        mismatch_count = mismatch_count + 1;
        $display("error: result word %0d beyond the %0d expected from %s: %h", index, count, name, got);
      end else begin
        want = expected[index][127:0];
        if (position == 0) begin
          skipping = got[17];
          header_cycles[packets_started % 64] = cycle;
          if ({got[127:18], got[16:0]} != {want[127:18], want[16:0]})
            report(got, want);
          if (got[17])
            errors_flagged = errors_flagged + 1;
          if (got[17])
            $display("result %0d of %0d: (%0d, %0d) ref %0d with the error flag at core cycle %0d",
                     packets_started, packets_expected, got[7:0], got[15:8], got[16], cycle);
          else
            $display("result %0d of %0d: (%0d, %0d) ref %0d at core cycle %0d",
                     packets_started, packets_expected, got[7:0], got[15:8], got[16], cycle);
          packets_started = packets_started + 1;
        end else if (!skipping && got != want) begin
          report(got, want);
        end
        if (position == PACKET_WORDS - 1)
          packets_done = packets_done + 1;
      end
      index = index + 1;
    end
  end

endmodule
