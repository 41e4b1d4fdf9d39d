// Shape adder

module ime_shape_adder (
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic                                        start,
  input  logic                                        active,
  input  logic [ime_pkg::CAND_ROWS-1:0][1:0][13:0]    sum8,
  input  logic [ime_pkg::CAND_ROWS-1:0][15:0]         sum16,
  input  logic                                        sums_valid,
  output logic                                        emit_valid,
  output logic [6:0]                                  emit_shape,
  output logic [2:0]                                  emit_offset,
  output logic [ime_pkg::FINE_ROWS-1:0][19:0]         emit_sad
);

  localparam int C = ime_pkg::CAND_ROWS;
  localparam int F = ime_pkg::FINE_ROWS;

  typedef enum logic [3:0] {
    A_LEFT, A_RIGHT, A_SQUARE, A_EVEN, A_UPPER, A_HALF, A_QUAD0, A_QUAD1, A_QUAD2, A_TOP64
  } a_select_t;

  typedef enum logic [1:0] {
    B_ZERO, B_SQUARE, B_RESULT, B_HALF
  } b_select_t;

  typedef enum logic [2:0] {
    KEEP_NONE, KEEP_EVEN, KEEP_UPPER, KEEP_HALF, KEEP_QUAD0, KEEP_QUAD1, KEEP_QUAD2, KEEP_TOP64
  } keep_t;

  logic [4:0]  band_count;
  logic [2:0]  offset_count;
  logic        busy;
  logic [4:0]  band;
  logic [2:0]  band_offset;
  logic [3:0]  step;
  logic [1:0]  strip;
  logic [2:0]  row8;
  logic [1:0]  row16;
  logic [1:0]  quad;
  a_select_t   a_select;
  logic [1:0]  even_index;
  b_select_t   b_select;
  keep_t       keep;
  logic [6:0]  shape;
  logic        last;

  // Count bands of eight rows: strip-major, 32 to an offset
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      band_count <= '0;
      offset_count <= '0;
    end else if (active && sums_valid) begin
      band_count <= band_count + 5'd1;
      if (band_count == 5'd31)
        offset_count <= offset_count + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
    end else if (active && sums_valid) begin
      busy <= 1'b1;
      step <= '0;
    end else if (busy) begin
      busy <= !last;
      step <= step + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (active && sums_valid) begin
      band <= band_count;
      band_offset <= offset_count;
    end
  end

  // Decode one step of a band
  // Every step emits one shape. Even strips keep their 16x16 sums for the odd strip that
  // follows, and the 32x32 sums are kept for the 64x64 shapes.
  always_comb begin
    strip = band[4:3];
    row8 = band[2:0];
    row16 = row8[2:1];
    quad = {row8[2], strip[1]};
    a_select = A_LEFT;
    even_index = row16;
    b_select = B_ZERO;
    keep = KEEP_NONE;
    shape = '0;
    last = 1'b0;
    case (step)
      4'd0: begin
        shape = {1'b0, row8, strip, 1'b0};
      end
      4'd1: begin
        a_select = A_RIGHT;
        shape = {1'b0, row8, strip, 1'b1};
        last = !row8[0];
      end
      4'd2: begin
        a_select = A_SQUARE;
        shape = {3'b100, row16, strip};
        if (!strip[0])
          keep = KEEP_EVEN;
        else if (!row16[0])
          keep = KEEP_UPPER;
        last = !strip[0] && !row16[0];
      end
      4'd3: begin
        a_select = A_EVEN;
        b_select = B_SQUARE;
        if (!strip[0]) begin
          even_index = {row16[1], 1'b0};
          shape = 7'd87 + 7'({quad, 2'b00});
          last = 1'b1;
        end else if (!row16[0]) begin
          keep = KEEP_HALF;
          shape = 7'd85 + 7'({quad, 2'b00});
          last = 1'b1;
        end else begin
          shape = 7'd86 + 7'({quad, 2'b00});
        end
      end
      4'd4: begin
        a_select = A_HALF;
        b_select = B_RESULT;
        shape = 7'd80 + 7'(quad);
        case (quad)
          2'd0: keep = KEEP_QUAD0;
          2'd1: keep = KEEP_QUAD1;
          2'd2: keep = KEEP_QUAD2;
          default: keep = KEEP_HALF;
        endcase
      end
      4'd5: begin
        case (quad)
          2'd0: begin
            a_select = A_UPPER;
            b_select = B_SQUARE;
            shape = 7'd88;
            last = 1'b1;
          end
          2'd1: begin
            a_select = A_QUAD0;
            b_select = B_RESULT;
            keep = KEEP_TOP64;
            shape = 7'd101;
          end
          2'd2: begin
            a_select = A_QUAD0;
            b_select = B_RESULT;
            shape = 7'd103;
          end
          default: begin
            a_select = A_QUAD1;
            b_select = B_RESULT;
            shape = 7'd104;
          end
        endcase
      end
      4'd6: begin
        if (quad == 2'd3) begin
          a_select = A_QUAD2;
          b_select = B_HALF;
          shape = 7'd102;
        end else begin
          a_select = A_UPPER;
          b_select = B_SQUARE;
          shape = 7'd88 + 7'({quad, 2'b00});
          last = 1'b1;
        end
      end
      4'd7: begin
        a_select = A_TOP64;
        b_select = B_RESULT;
        shape = 7'(ime_pkg::SHAPE_64X64);
      end
      default: begin
        a_select = A_UPPER;
        b_select = B_SQUARE;
        shape = 7'd100;
        last = 1'b1;
      end
    endcase
  end

  // One adder per fine candidate row
  for (genvar v = 0; v < F; v++) begin : g_lane
    logic [13:0] left;
    logic [13:0] right;
    logic [15:0] square;
    logic [3:0][15:0] even;
    logic [15:0] upper;
    logic [17:0] half;
    logic [17:0] quad0;
    logic [17:0] quad1;
    logic [17:0] quad2;
    logic [18:0] top64;
    logic [19:0] a;
    logic [19:0] b;
    logic [19:0] result;

    always_ff @(posedge clk) begin
      if (active && sums_valid) begin
        left <= sum8[C-F+v][0];
        right <= sum8[C-F+v][1];
        square <= sum16[C-F+v];
      end
    end

    always_comb begin
      case (a_select)
        A_LEFT: a = 20'(left);
        A_RIGHT: a = 20'(right);
        A_SQUARE: a = 20'(square);
        A_EVEN: a = 20'(even[even_index]);
        A_UPPER: a = 20'(upper);
        A_HALF: a = 20'(half);
        A_QUAD0: a = 20'(quad0);
        A_QUAD1: a = 20'(quad1);
        A_QUAD2: a = 20'(quad2);
        default: a = 20'(top64);
      endcase
      case (b_select)
        B_ZERO: b = '0;
        B_SQUARE: b = 20'(square);
        B_RESULT: b = emit_sad[v];
        default: b = 20'(half);
      endcase
      result = a + b;
    end

    always_ff @(posedge clk) begin
      if (busy) begin
        emit_sad[v] <= result;
        case (keep)
          KEEP_EVEN: even[even_index] <= 16'(result);
          KEEP_UPPER: upper <= 16'(result);
          KEEP_HALF: half <= 18'(result);
          KEEP_QUAD0: quad0 <= 18'(result);
          KEEP_QUAD1: quad1 <= 18'(result);
          KEEP_QUAD2: quad2 <= 18'(result);
          KEEP_TOP64: top64 <= 19'(result);
          default: ;
        endcase
      end
    end
  end

  // Emit every step
  always_ff @(posedge clk) begin
    if (!rst_n)
      emit_valid <= 1'b0;
    else
      emit_valid <= busy;
  end

  always_ff @(posedge clk) begin
    emit_shape <= shape;
    emit_offset <= band_offset;
  end

endmodule
