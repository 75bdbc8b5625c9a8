// Four tone words waiting for one post-pass write channel, first in first out
module rxfe_fft_tone_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push,
  input  logic [31:0] push_word,
  input  logic        pop,
  output logic        empty,
  output logic [31:0] head_word
);

  logic [31:0] words [4];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;

  assign empty = write_pointer == read_pointer;
  assign head_word = words[read_pointer[1:0]];

  // pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
    end
  end

  // words
  always_ff @(posedge clk) begin
    if (push) begin
      words[write_pointer[1:0]] <= push_word;
    end
  end

endmodule
