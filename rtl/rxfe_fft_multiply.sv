// Complex product x * w, exact, plus 2**15 added to both parts, three cycles after its operands.
// The operands are registered first, the four real products are formed from radix-4 Booth digits
// of the twiddle in the next stage, and the last stage adds them.
module rxfe_fft_multiply (
  input  logic        clk,
  input  logic [16:0] x_real,
  input  logic [16:0] x_imag,
  input  logic [15:0] w_real,
  input  logic [15:0] w_imag,
  output logic [33:0] p_real,
  output logic [33:0] p_imag
);

  logic [16:0] x_real_operand;
  logic [16:0] x_imag_operand;
  logic [15:0] w_real_operand;
  logic [15:0] w_imag_operand;
  logic [32:0] real_real;
  logic [32:0] imag_imag;
  logic [32:0] real_imag;
  logic [32:0] imag_real;

  // operands
  always_ff @(posedge clk) begin
    x_real_operand <= x_real;
    x_imag_operand <= x_imag;
    w_real_operand <= w_real;
    w_imag_operand <= w_imag;
  end

  // products
  always_ff @(posedge clk) begin
    real_real <= booth(x_real_operand, w_real_operand);
    imag_imag <= booth(x_imag_operand, w_imag_operand);
    real_imag <= booth(x_real_operand, w_imag_operand);
    imag_real <= booth(x_imag_operand, w_real_operand);
  end

  // sums, with the rounding half of 2**16
  always_ff @(posedge clk) begin
    p_real <= {real_real[32], real_real} - {imag_imag[32], imag_imag} + 34'd32768;
    p_imag <= {real_imag[32], real_imag} + {imag_real[32], imag_real} + 34'd32768;
  end

  // Each digit of w selects 0, x or 2x, negated where the digit is negative. The rows are one bit
  // wider than 2x so that x = -65536, which G can reach, still negates correctly.
  function automatic logic [32:0] booth(input logic [16:0] x, input logic [15:0] w);
    logic [16:0] digits;
    logic [18:0] row;
    logic [32:0] sum;
    digits = {w, 1'b0};
    sum = 33'd0;
    for (int i = 0; i < 8; i++) begin
      case (digits[2 * i +: 3])
        3'b001, 3'b010: row = {x[16], x[16], x};
        3'b011: row = {x[16], x, 1'b0};
        3'b100: row = -{x[16], x, 1'b0};
        3'b101, 3'b110: row = -{x[16], x[16], x};
        default: row = 19'd0;
      endcase
      sum = sum + ({{14{row[18]}}, row} << (2 * i));
    end
    return sum;
  endfunction

endmodule
