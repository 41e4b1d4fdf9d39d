// Fine search window banks

module ime_window_banks (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         word_valid,
  input  logic         word_restart,
  input  logic         word_pair,
  input  logic [255:0] word_data,
  input  logic         read_enable,
  input  logic         read_pair,
  input  logic [7:0]   read_row_base,
  input  logic [2:0]   read_word,
  input  logic [3:0]   read_shift,
  output logic [127:0] row
);

  logic [1:0][7:0]   write_pointer;
  logic [7:0]        write_address;
  logic              read_pending;
  logic              pending_pair;
  logic [3:0]        next_word;
  logic [7:0]        even_address;
  logic [7:0]        odd_address;
  logic              pending_swap;
  logic [3:0]        pending_shift;
  logic              data_pair;
  logic              data_swap;
  logic [3:0]        data_shift;
  logic [3:0][127:0] read_data;
  logic [127:0]      low_word;
  logic [127:0]      high_word;
  logic [255:0]      pair_words;

  // Count the words of each window from its restart
  assign write_address = word_restart ? 8'd0 : write_pointer[word_pair];

  always_ff @(posedge clk) begin
    if (!rst_n)
      write_pointer <= '0;
    else if (word_valid)
      write_pointer[word_pair] <= write_address + 8'd1;
  end

  // Register the read request
  // Word column q of a row lies in the even bank for even q, so an unaligned row needs even
  // address 3w + ceil(q/2) and odd address 3w + floor(q/2).
  always_ff @(posedge clk) begin
    if (!rst_n)
      read_pending <= 1'b0;
    else
      read_pending <= read_enable;
  end

  assign next_word = 4'(read_word) + 4'd1;

  always_ff @(posedge clk) begin
    pending_pair <= read_pair;
    even_address <= read_row_base + 8'(next_word[3:1]);
    odd_address <= read_row_base + 8'(read_word[2:1]);
    pending_swap <= read_word[0];
    pending_shift <= read_shift;
    data_pair <= pending_pair;
    data_swap <= pending_swap;
    data_shift <= pending_shift;
  end

  // Four banks, two to a window
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic write;
    logic read;

    assign write = word_valid && word_pair == 1'(b / 2);
    assign read = read_pending && pending_pair == 1'(b / 2);

    ime_sram_256x128 u_bank (
      .clk        (clk),
      .enable     (write | read),
      .write      (write),
      .address    (write ? write_address : ((b % 2 == 1) ? odd_address : even_address)),
      .write_data ((b % 2 == 1) ? word_data[255:128] : word_data[127:0]),
      .read_data  (read_data[b])
    );
  end

  // Align the 16 pixels of the row
  assign low_word = data_swap ? read_data[{data_pair, 1'b1}] : read_data[{data_pair, 1'b0}];
  assign high_word = data_swap ? read_data[{data_pair, 1'b0}] : read_data[{data_pair, 1'b1}];
  assign pair_words = {high_word, low_word} >> {data_shift, 3'b000};
  assign row = pair_words[127:0];

endmodule
