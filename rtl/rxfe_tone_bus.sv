// Tone bus registers on clk_h, loaded from the core-side stage register
module rxfe_tone_bus (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        stage_valid,
  input  logic [31:0] stage_data,
  input  logic [5:0]  stage_index,
  input  logic [4:0]  stage_line,
  input  logic        stage_first,
  input  logic        stage_last,
  output logic        stage_taken,
  output logic        tone_valid,
  output logic [31:0] tone_data,
  output logic [5:0]  tone_index,
  output logic [4:0]  tone_line,
  output logic        tone_first,
  output logic        tone_last,
  input  logic        tone_ready
);

  logic accept;
  logic load;

  assign accept = !tone_valid || tone_ready;
  assign load = accept && stage_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tone_valid <= 1'b0;
      tone_data <= 32'd0;
      tone_index <= 6'd0;
      tone_line <= 5'd0;
      tone_first <= 1'b0;
      tone_last <= 1'b0;
      stage_taken <= 1'b0;
    end else begin
      stage_taken <= load;
      if (accept) begin
        tone_valid <= stage_valid;
      end
      if (load) begin
        tone_data <= stage_data;
        tone_index <= stage_index;
        tone_line <= stage_line;
        tone_first <= stage_first;
        tone_last <= stage_last;
      end
    end
  end

endmodule
