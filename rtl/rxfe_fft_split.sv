// Split post-pass arithmetic around the shared multiplier. From Z[k] and Z[64-k] it forms the
// tones X[k] and X[64-k] of the real 128-point transform. G goes to the multiplier in the operand
// cycle, its product with W(128, k) comes back three cycles later, and the two tones leave one
// cycle after that, halved once more, rounded and saturated to 16 bits.
module rxfe_fft_split (
  input  logic        clk,
  input  logic [31:0] zk_word,
  input  logic [31:0] zm_word,
  output logic [16:0] g_real,
  output logic [16:0] g_imag,
  input  logic [33:0] t_real,
  input  logic [33:0] t_imag,
  output logic [31:0] tone_word,
  output logic [31:0] mirror_word
);

  logic [16:0] f_real;
  logic [16:0] f_imag;
  logic [16:0] f_real_delay1;
  logic [16:0] f_imag_delay1;
  logic [16:0] f_real_delay2;
  logic [16:0] f_imag_delay2;
  logic [34:0] f_real_scaled;
  logic [34:0] f_imag_scaled;
  // the low 17 bits of each sum are shifted out
  /* verilator lint_off UNUSEDSIGNAL */
  logic [34:0] tone_real_sum;
  logic [34:0] tone_imag_sum;
  logic [34:0] mirror_real_sum;
  logic [34:0] mirror_imag_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [17:0] tone_real;
  logic [17:0] tone_imag;
  logic [17:0] mirror_real;
  logic [17:0] mirror_imag;

  // F = Z[k] + conj(Z[64-k]) and G = Z[k] - conj(Z[64-k])
  assign g_real = {zk_word[31], zk_word[31:16]} - {zm_word[31], zm_word[31:16]};
  assign g_imag = {zk_word[15], zk_word[15:0]} + {zm_word[15], zm_word[15:0]};

  always_ff @(posedge clk) begin
    f_real <= {zk_word[31], zk_word[31:16]} + {zm_word[31], zm_word[31:16]};
    f_imag <= {zk_word[15], zk_word[15:0]} - {zm_word[15], zm_word[15:0]};
    f_real_delay1 <= f_real;
    f_imag_delay1 <= f_imag;
    f_real_delay2 <= f_real_delay1;
    f_imag_delay2 <= f_imag_delay1;
  end

  // Both tones before the final shift by 17. The product T carries the multiplier's 2**15, so the
  // rounding constant 2**16 becomes 2**15 where T is added and 3 * 2**15 where it is subtracted.
  assign f_real_scaled = {{3{f_real_delay2[16]}}, f_real_delay2, 15'd0};
  assign f_imag_scaled = {{3{f_imag_delay2[16]}}, f_imag_delay2, 15'd0};
  assign tone_real_sum = f_real_scaled + {t_imag[33], t_imag} + 35'd32768;
  assign tone_imag_sum = f_imag_scaled - {t_real[33], t_real} + 35'd98304;
  assign mirror_real_sum = f_real_scaled - {t_imag[33], t_imag} + 35'd98304;
  assign mirror_imag_sum = 35'd98304 - f_imag_scaled - {t_real[33], t_real};

  always_ff @(posedge clk) begin
    tone_real <= tone_real_sum[34:17];
    tone_imag <= tone_imag_sum[34:17];
    mirror_real <= mirror_real_sum[34:17];
    mirror_imag <= mirror_imag_sum[34:17];
  end

  assign tone_word = {saturate(tone_real), saturate(tone_imag)};
  assign mirror_word = {saturate(mirror_real), saturate(mirror_imag)};

  function automatic logic [15:0] saturate(input logic [17:0] value);
    if (value[17:15] == 3'b000 || value[17:15] == 3'b111) begin
      return value[15:0];
    end
    return value[17] ? 16'h8000 : 16'h7fff;
  endfunction

endmodule
