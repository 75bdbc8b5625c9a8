// Complex product x * w, exact, plus 2**15 added to both parts, three cycles after its operands.
// The operands are registered first. Each part of the product is then one sum of sixteen radix-4
// Booth rows of the twiddle digits, which the next stage compresses by carry-save levels to three
// rows, and the last stage reduces those to two and adds them.
module rxfe_fft_multiply (
  input  logic        clk,
  input  logic [16:0] x_real,
  input  logic [16:0] x_imag,
  input  logic [15:0] w_real,
  input  logic [15:0] w_imag,
  output logic [33:0] p_real,
  output logic [33:0] p_imag
);

  // Every row carries its sign as an inverted top bit, which adds 2**(19 + 2i) for row i of both
  // products. This constant takes those away modulo 2**34 and adds 2**15.
  localparam logic [33:0] Offset = 34'h2_aab0_8000;
  localparam int Rows = 18;
  localparam int Reduced = 3;

  logic [16:0] x_real_operand;
  logic [16:0] x_imag_operand;
  logic [15:0] w_real_operand;
  logic [15:0] w_imag_operand;
  logic [33:0] real_rows [Rows];
  logic [33:0] imag_rows [Rows];
  logic [33:0] real_reduced [Reduced];
  logic [33:0] imag_reduced [Reduced];
  logic [33:0] real_partial [Reduced];
  logic [33:0] imag_partial [Reduced];
  logic [33:0] real_pair [2];
  logic [33:0] imag_pair [2];
  logic [33:0] real_sum;
  logic [33:0] imag_sum;

  // operands
  always_ff @(posedge clk) begin
    x_real_operand <= x_real;
    x_imag_operand <= x_imag;
    w_real_operand <= w_real;
    w_imag_operand <= w_imag;
  end

  // Booth rows, with the product of the imaginary parts negated digit by digit in the real part
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      real_rows[i] = booth_row(x_real_operand, digit(w_real_operand, i), 1'b0, i);
      real_rows[8 + i] = booth_row(x_imag_operand, digit(w_imag_operand, i), 1'b1, i);
      imag_rows[i] = booth_row(x_real_operand, digit(w_imag_operand, i), 1'b0, i);
      imag_rows[8 + i] = booth_row(x_imag_operand, digit(w_real_operand, i), 1'b0, i);
    end
    for (int i = 1; i < 8; i++) begin
      real_rows[i][2 * i - 2] = negative(digit(w_real_operand, i - 1), 1'b0);
      real_rows[8 + i][2 * i - 2] = negative(digit(w_imag_operand, i - 1), 1'b1);
      imag_rows[i][2 * i - 2] = negative(digit(w_imag_operand, i - 1), 1'b0);
      imag_rows[8 + i][2 * i - 2] = negative(digit(w_real_operand, i - 1), 1'b0);
    end
    real_rows[16] = Offset | {19'd0, negative(digit(w_real_operand, 7), 1'b0), 14'd0};
    real_rows[17] = {19'd0, negative(digit(w_imag_operand, 7), 1'b1), 14'd0};
    imag_rows[16] = Offset | {19'd0, negative(digit(w_imag_operand, 7), 1'b0), 14'd0};
    imag_rows[17] = {19'd0, negative(digit(w_real_operand, 7), 1'b0), 14'd0};
  end

  // carry-save levels, to three rows each
  rxfe_fft_compress #(
    .WIDTH  (34),
    .ROWS   (Rows),
    .LEVELS (5)
  ) u_real_tree (
    .rows    (real_rows),
    .reduced (real_reduced)
  );

  rxfe_fft_compress #(
    .WIDTH  (34),
    .ROWS   (Rows),
    .LEVELS (5)
  ) u_imag_tree (
    .rows    (imag_rows),
    .reduced (imag_reduced)
  );

  always_ff @(posedge clk) begin
    for (int row = 0; row < Reduced; row++) begin
      real_partial[row] <= real_reduced[row];
      imag_partial[row] <= imag_reduced[row];
    end
  end

  // last level and carry-propagate sums
  rxfe_fft_compress #(
    .WIDTH  (34),
    .ROWS   (Reduced),
    .LEVELS (1)
  ) u_real_last (
    .rows    (real_partial),
    .reduced (real_pair)
  );

  rxfe_fft_compress #(
    .WIDTH  (34),
    .ROWS   (Reduced),
    .LEVELS (1)
  ) u_imag_last (
    .rows    (imag_partial),
    .reduced (imag_pair)
  );

  assign real_sum = real_pair[0] + real_pair[1];
  assign imag_sum = imag_pair[0] + imag_pair[1];

  always_ff @(posedge clk) begin
    p_real <= real_sum;
    p_imag <= imag_sum;
  end

  // Radix-4 Booth digit i of w, as three overlapping bits
  function automatic logic [2:0] digit(input logic [15:0] w, input int i);
    logic [16:0] digits;
    digits = {w, 1'b0};
    return digits[2 * i +: 3];
  endfunction

  // set where a digit, negated on request, is below zero
  function automatic logic negative(input logic [2:0] bits, input logic negate);
    return (bits != 3'b000) && (bits != 3'b111) && (bits[2] ^ negate);
  endfunction

  // A row is 0, x or 2x at bit 2i, inverted where the digit is negative. The missing increment goes
  // into the next row at bit 2i, or into the last two rows for digit 7. The rows are one bit wider
  // than 2x so that x = -65536, which G can reach, still negates correctly.
  function automatic logic [33:0] booth_row(input logic [16:0] x, input logic [2:0] bits, input logic negate,
                                            input int i);
    logic [18:0] magnitude;
    logic [18:0] row;
    case (bits)
      3'b001, 3'b010, 3'b101, 3'b110: magnitude = {x[16], x[16], x};
      3'b011, 3'b100: magnitude = {x[16], x, 1'b0};
      default: magnitude = 19'd0;
    endcase
    row = magnitude ^ {19{negative(bits, negate)}};
    return {14'd0, !row[18], row} << (2 * i);
  endfunction

endmodule
