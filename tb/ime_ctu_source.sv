// CTU command source

`timescale 1ns/1ps

module ime_ctu_source (
  input  logic         clk,
  input  logic         enable,
  input  logic         test_mode,
  input  logic         go,
  input  logic         header_allowed,
  input  logic         repeat_allowed,
  input  logic         ctu_ready,
  input  longint       cycle,
  output logic         ctu_valid,
  output logic [127:0] ctu_data,
  output logic [127:0] next_word,
  output logic         next_is_pass,
  output int           passes_sent,
  output logic         done
);

  import ime_pkg::*;

  localparam int DEPTH = 8192;

  // Bit 128 marks an entry that the file did not fill
  logic [128:0] words [DEPTH];
  int           count = 0;
  int           index = 0;
  int           pixels_left = 0;
  logic         after_flush = 1'b0;

  assign next_word = words[index][127:0];
  assign next_is_pass = pass_header_next();
  assign done = index >= count;

  function automatic logic pass_header_next();
    return index < count && pixels_left == 0 && words[index][127:124] == PACKET_PASS;
  endfunction

  function automatic logic repeated_flush_next();
    return after_flush && index < count && pixels_left == 0 && words[index][127:124] == PACKET_FLUSH;
  endfunction

  // Load a case and restart at its first word
  task automatic load(input string directory);
    string path;
    path = {directory, "/commands.hex"};
    for (int i = 0; i < DEPTH; i++)
      words[i] = {1'b1, 128'd0};
    $readmemh(path, words);
    count = 0;
    while (count < DEPTH && !words[count][128])
      count = count + 1;
    index = 0;
    pixels_left = 0;
    after_flush = 1'b0;
    passes_sent = 0;
    if (count == 0)
      $display("error: ctu source: no words in %s", path);
    else
      $display("ctu source: %0d words from %s", count, path);
  endtask

  // Find the first pass header of the loaded case
  function automatic logic [127:0] first_pass();
    int i;
    i = 0;
    while (i < count && words[i][127:124] != PACKET_PASS)
      i = i + 1;
    return words[i][127:0];
  endfunction

  // Step past a word that was taken
  task automatic advance();
    logic [127:0] word;
    word = words[index][127:0];
    if (pixels_left == 0)
      after_flush = word[127:124] == PACKET_FLUSH;
    if (pixels_left > 0) begin
      pixels_left = pixels_left - 1;
    end else if (word[127:124] == PACKET_PASS) begin
      pixels_left = 256;
      passes_sent = passes_sent + 1;
      $display("ctu: pass %0d header (%0d, %0d) ref %0d taken at core cycle %0d",
               passes_sent - 1, word[7:0], word[15:8], word[16], cycle);
    end else if (word[127:124] == PACKET_FLUSH) begin
      $display("ctu: flush taken at core cycle %0d", cycle);
    end
    index = index + 1;
  endtask

  // Drive words, holding each until it is taken in functional mode
  always @(posedge clk) begin
    logic ready;
    ready = ctu_ready && !test_mode;
    if (!enable) begin
      ctu_valid <= 1'b0;
    end else begin
      if (ctu_valid && ready)
        advance();
      if (!ctu_valid || ready) begin
        if (index < count && go && (!pass_header_next() || header_allowed) &&
            (!repeated_flush_next() || repeat_allowed)) begin
          ctu_valid <= 1'b1;
          ctu_data <= words[index][127:0];
        end else begin
          ctu_valid <= 1'b0;
        end
      end
    end
  end

endmodule
