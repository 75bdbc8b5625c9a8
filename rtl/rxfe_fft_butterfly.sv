// Radix-2 butterfly around the shared multiplier. It hands A - B to the multiplier in the operand
// cycle, and three cycles later gives the halved sum and the product rounded and saturated to 16 bits.
module rxfe_fft_butterfly (
  input  logic        clk,
  input  logic [31:0] a_word,
  input  logic [31:0] b_word,
  output logic [16:0] difference_real,
  output logic [16:0] difference_imag,
  input  logic [33:0] product_real,
  input  logic [33:0] product_imag,
  output logic [31:0] sum_word,
  output logic [31:0] difference_word
);

  // bit 0 of the sums and the low half of the products are rounded away
  /* verilator lint_off UNUSEDSIGNAL */
  logic [16:0] sum_real;
  logic [16:0] sum_imag;
  logic [33:0] rounded_real;
  logic [33:0] rounded_imag;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] half_sum [3];

  // halved sum, delayed to meet the product
  assign sum_real = {a_word[31], a_word[31:16]} + {b_word[31], b_word[31:16]} + 17'd1;
  assign sum_imag = {a_word[15], a_word[15:0]} + {b_word[15], b_word[15:0]} + 17'd1;

  always_ff @(posedge clk) begin
    half_sum[0] <= {sum_real[16:1], sum_imag[16:1]};
    half_sum[1] <= half_sum[0];
    half_sum[2] <= half_sum[1];
  end

  assign sum_word = half_sum[2];

  // difference, and its product with the twiddle
  assign difference_real = {a_word[31], a_word[31:16]} - {b_word[31], b_word[31:16]};
  assign difference_imag = {a_word[15], a_word[15:0]} - {b_word[15], b_word[15:0]};
  assign rounded_real = product_real;
  assign rounded_imag = product_imag;
  assign difference_word = {saturate(rounded_real[33:16]), saturate(rounded_imag[33:16])};

  function automatic logic [15:0] saturate(input logic [17:0] value);
    if (value[17:15] == 3'b000 || value[17:15] == 3'b111) begin
      return value[15:0];
    end
    return value[17] ? 16'h8000 : 16'h7fff;
  endfunction

endmodule
