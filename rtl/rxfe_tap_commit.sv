// Tap commit engine. Each line keeps a staged tap set beside its live one in u_taps, and a commit copies
// the staged words into the live words over port 0, one line at a time, lowest line first. A copy is
// claimed for a cycle before it touches the SRAM and given up if the scheduler started that line's
// prefetch at the same edge, so a prefetch never reads a half-copied set. Once it has the port a copy
// takes exactly 22 core cycles.
module rxfe_tap_commit #(
  parameter int LANES = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] commit_request,
  output logic [31:0] commit_pending,
  input  logic        prefetch_busy,
  input  logic [4:0]  prefetch_line,
  output logic        copy_busy,
  output logic [4:0]  copy_line,
  output logic        copy_enable0,
  output logic        copy_write0,
  output logic [8:0]  copy_address0,
  output logic [31:0] copy_wdata0,
  input  logic [31:0] taps_rdata0
);

  localparam int TapWords = 2 * LANES;
  localparam logic [3:0] LastWord = 4'(TapWords);
  localparam logic [3:0] StagedShift = 4'd14;
  localparam logic [3:0] LiveShift = 4'd15;

  typedef enum logic [2:0] {
    Idle,
    Claim,
    Read,
    Hold,
    Write
  } copy_state_t;

  copy_state_t copy_state;

  logic [3:0]  word;
  logic [31:0] candidates;
  logic        select_valid;
  logic [4:0]  select_line;
  logic [31:0] copy_done;
  logic [3:0]  staged_word;
  logic [3:0]  live_word;
  logic [3:0]  next_word;
  logic [3:0]  next_staged_word;

  // lowest pending line whose context is not in the shadow registers
  assign candidates = commit_pending & ~({31'd0, prefetch_busy} << prefetch_line);

  always_comb begin
    select_valid = 1'b0;
    select_line = 5'd0;
    for (int line = 31; line >= 0; line--) begin
      if (candidates[line]) begin
        select_valid = 1'b1;
        select_line = 5'(line);
      end
    end
  end

  // word map, taps then the output shift
  assign staged_word = (word == LastWord) ? StagedShift : word + 4'(TapWords);
  assign live_word = (word == LastWord) ? LiveShift : word;
  assign next_word = word + 4'd1;
  assign next_staged_word = (next_word == LastWord) ? StagedShift : next_word + 4'(TapWords);

  assign copy_done = ((copy_state == Write) && (word == LastWord)) ? (32'd1 << copy_line) : 32'd0;

  // A request that arrives during its own line's copy stays pending, so the newest staged set is copied again
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_pending <= 32'd0;
    end else begin
      commit_pending <= (commit_pending & ~copy_done) | commit_request;
    end
  end

  // copy sequence: read a staged word, wait for its data, write the live word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_state <= Idle;
      copy_busy <= 1'b0;
      copy_enable0 <= 1'b0;
      copy_write0 <= 1'b0;
    end else begin
      case (copy_state)
        Idle: begin
          if (select_valid) begin
            copy_busy <= 1'b1;
            copy_state <= Claim;
          end
        end
        Claim: begin
          if (prefetch_busy && (prefetch_line == copy_line)) begin
            copy_busy <= 1'b0;
            copy_state <= Idle;
          end else begin
            copy_enable0 <= 1'b1;
            copy_state <= Read;
          end
        end
        Read: begin
          copy_enable0 <= 1'b0;
          copy_state <= Hold;
        end
        Hold: begin
          copy_enable0 <= 1'b1;
          copy_write0 <= 1'b1;
          copy_state <= Write;
        end
        default: begin
          copy_write0 <= 1'b0;
          if (word == LastWord) begin
            copy_enable0 <= 1'b0;
            copy_busy <= 1'b0;
            copy_state <= Idle;
          end else begin
            copy_state <= Read;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (copy_state == Idle) begin
      copy_line <= select_line;
      word <= 4'd0;
    end
    if (copy_state == Claim) begin
      copy_address0 <= {copy_line, staged_word};
    end
    if ((copy_state == Write) && (word != LastWord)) begin
      word <= next_word;
      copy_address0 <= {copy_line, next_staged_word};
    end
    if (copy_state == Hold) begin
      copy_wdata0 <= taps_rdata0;
      copy_address0 <= {copy_line, live_word};
    end
  end

  // No live word of a line is written while that line's prefetch holds the shadow registers
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n)
                   !(copy_enable0 && copy_write0 && prefetch_busy && (prefetch_line == copy_line)));
  /* verilator lint_on SYNCASYNCNET */

endmodule
