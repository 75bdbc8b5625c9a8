// Transformed regions waiting for the tone drain, in completion order.
// A cut tags every entry of its line, so the drain skips it. waiting holds the lines whose
// region is queued and not cut, which tells whether a cut loses the whole symbol. It also
// covers a push that found the queue full, so such a symbol is still counted when cut.
module rxfe_tone_queue (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       push,
  input  logic [4:0] push_line,
  input  logic       cut_request,
  input  logic [4:0] cut_line,
  input  logic       pop,
  output logic       head_valid,
  output logic [4:0] head_line,
  output logic       head_cut,
  output logic       cut_queued
);

  logic [4:0] entry_line [32];
  logic [31:0] entry_cut;
  logic [5:0] write_pointer;
  logic [5:0] read_pointer;
  logic full;
  logic [31:0] waiting;

  assign head_valid = write_pointer != read_pointer;
  assign full = (write_pointer[4:0] == read_pointer[4:0]) && (write_pointer[5] != read_pointer[5]);

  // head, with a cut of this very cycle included
  assign head_line = entry_line[read_pointer[4:0]];
  assign head_cut = entry_cut[read_pointer[4:0]] || (cut_request && (cut_line == head_line));

  assign cut_queued = cut_request && (waiting[cut_line] || (push && (push_line == cut_line)));

  // lines with a region queued
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= 32'd0;
    end else begin
      for (int i = 0; i < 32; i++) begin
        if (cut_request && (cut_line == 5'(i))) begin
          waiting[i] <= 1'b0;
        end else if (push && (push_line == 5'(i))) begin
          waiting[i] <= 1'b1;
        end else if (pop && head_valid && !head_cut && (head_line == 5'(i))) begin
          waiting[i] <= 1'b0;
        end
      end
    end
  end

  // pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 6'd0;
      read_pointer <= 6'd0;
    end else begin
      if (push && !full) begin
        write_pointer <= write_pointer + 6'd1;
      end
      if (pop && head_valid) begin
        read_pointer <= read_pointer + 6'd1;
      end
    end
  end

  // entries
  always_ff @(posedge clk) begin
    if (push && !full) begin
      entry_line[write_pointer[4:0]] <= push_line;
    end
  end

  // cut tags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_cut <= 32'd0;
    end else begin
      for (int i = 0; i < 32; i++) begin
        if (push && !full && (write_pointer[4:0] == 5'(i))) begin
          entry_cut[i] <= cut_request && (cut_line == push_line);
        end else if (cut_request && (cut_line == entry_line[i])) begin
          entry_cut[i] <= 1'b1;
        end
      end
    end
  end

endmodule
