// Lines whose symbols are complete, in completion order. Each line has at most one symbol
// waiting, so 32 entries never overflow.
module rxfe_fft_queue (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       push,
  input  logic [4:0] push_line,
  input  logic       pop,
  output logic       head_valid,
  output logic [4:0] head_line
);

  logic [4:0] entry_line [32];
  logic [5:0] write_pointer;
  logic [5:0] read_pointer;

  assign head_valid = write_pointer != read_pointer;
  assign head_line = entry_line[read_pointer[4:0]];

  // pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 6'd0;
      read_pointer <= 6'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 6'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 6'd1;
      end
    end
  end

  // entries
  always_ff @(posedge clk) begin
    if (push) begin
      entry_line[write_pointer[4:0]] <= push_line;
    end
  end

endmodule
