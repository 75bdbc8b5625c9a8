// Symbol sync on clk_h. In training it tracks the leaky lag-128 correlation of the TEQ output, keeps
// the peak of each 136-sample window and locks once enough windows peak at the same position. In
// tracking it runs the pilot-tone loop at block 0 of every symbol after the first and sets the next
// prefix length. The line's state is loaded at a block's first sample, unless the block continues the
// same line, and a snapshot of it is handed back for write-back after the block's last sample.
module rxfe_symsync (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sync_valid,
  input  logic [15:0] sync_y,
  input  logic [15:0] sync_d,
  input  logic        sync_first,
  input  logic        sync_last,
  input  logic        sync_continue,
  input  logic        sync_tracking,
  input  logic        sync_block0,
  input  logic [31:0] sync_threshold,
  input  logic [15:0] slip_threshold,
  input  logic [3:0]  lock_symbols,
  input  logic [31:0] load_accum,
  input  logic [31:0] load_peak,
  input  logic [28:0] load_status,
  input  logic [19:0] load_timing,
  input  logic        load_pilot_negative,
  input  logic [15:0] load_pilot_imag,
  output logic [31:0] snap_accum,
  output logic [31:0] snap_peak,
  output logic [28:0] snap_status,
  output logic [19:0] snap_timing,
  output logic        snap_toggle
);

  localparam logic [7:0] WINDOW = 8'd136;
  localparam logic [7:0] FILLED = 8'd128;

  // input pair
  logic               in_valid;
  logic signed [15:0] in_y;
  logic signed [15:0] in_d;
  logic               in_first;
  logic               in_last;
  logic               in_continue;
  logic               in_tracking;
  logic               in_block0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= sync_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_y <= sync_y;
    in_d <= sync_d;
    in_first <= sync_first;
    in_last <= sync_last;
    in_continue <= sync_continue;
    in_tracking <= sync_tracking;
    in_block0 <= sync_block0;
  end

  // lag-128 product
  logic               product_valid;
  logic signed [31:0] product;
  logic               product_load;
  logic               product_last;
  logic               product_tracking;
  logic               product_block0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    product <= in_y * in_d;
    product_load <= in_first && !in_continue;
    product_last <= in_last;
    product_tracking <= in_tracking;
    product_block0 <= in_block0;
  end

  // line state
  logic signed [31:0] accum;
  logic signed [31:0] peak;
  logic [7:0]         position;
  logic [7:0]         peak_position;
  logic [7:0]         last_position;
  logic [3:0]         match_count;
  logic               locked;
  logic [7:0]         filled;
  logic [7:0]         symbol_phase;
  logic [1:0]         prefix_code;
  logic               first_symbol;
  logic               slip_hold;
  logic               pilot_negative;
  logic [15:0]        pilot_imag;

  // correlation step
  logic               full;
  logic signed [31:0] scaled;
  logic signed [31:0] correlation;
  logic               new_peak;
  logic signed [31:0] window_peak;
  logic [7:0]         window_peak_position;
  logic               above_threshold;
  logic [7:0]         next_position;
  logic               window_end;
  logic               window_match;
  logic [3:0]         window_matches;
  logic [3:0]         lock_needed;
  logic [8:0]         lock_phase;

  assign full = filled == FILLED;
  assign scaled = full ? product >>> 6 : 32'sd0;
  assign correlation = accum - (accum >>> 3) + scaled;
  assign new_peak = full && correlation > peak;
  assign window_peak = new_peak ? correlation : peak;
  assign window_peak_position = new_peak ? position : peak_position;
  assign above_threshold = new_peak ? correlation > signed'(sync_threshold) : peak > signed'(sync_threshold);
  assign next_position = position + 8'd1;
  assign window_end = next_position == WINDOW;
  assign window_match = above_threshold && window_peak_position == last_position;
  assign window_matches = !window_match ? 4'd0 : (match_count == 4'd15) ? 4'd15 : match_count + 4'd1;
  assign lock_needed = (lock_symbols == 4'd0) ? 4'd1 : lock_symbols;
  assign lock_phase = {1'b0, window_peak_position} + 9'd9;

  // pilot-tone loop
  logic signed [31:0] pilot_error;
  logic signed [31:0] integrated;
  logic signed [31:0] slip_limit;

  assign pilot_error = pilot_negative ? -32'(signed'(pilot_imag)) : 32'(signed'(pilot_imag));
  assign integrated = accum + pilot_error;
  assign slip_limit = {16'd0, slip_threshold};

  // The state loads straight from the scheduler's shadow while the block's first pair sits in the input
  // register, so no logic lies between the clk_core shadow and these clk_h registers.
  always_ff @(posedge clk) begin
    if (in_valid && in_first && !in_continue) begin
      accum <= load_accum;
      peak <= load_peak;
      position <= load_status[7:0];
      peak_position <= load_status[15:8];
      last_position <= load_status[23:16];
      match_count <= load_status[27:24];
      locked <= load_status[28];
      filled <= load_timing[7:0];
      symbol_phase <= load_timing[15:8];
      prefix_code <= load_timing[17:16];
      first_symbol <= load_timing[18];
      slip_hold <= load_timing[19];
      pilot_negative <= load_pilot_negative;
      pilot_imag <= load_pilot_imag;
    end else if (product_valid && product_tracking) begin
      // The pilot that follows a slip was measured before the slip took effect, so its update is
      // skipped.
      if (product_load && product_block0) begin
        if (first_symbol) begin
          accum <= 32'sd0;
          prefix_code <= 2'd0;
          first_symbol <= 1'b0;
          slip_hold <= 1'b0;
        end else if (slip_hold) begin
          prefix_code <= 2'd0;
          slip_hold <= 1'b0;
        end else if (integrated > slip_limit) begin
          accum <= 32'sd0;
          prefix_code <= 2'd1;
          slip_hold <= 1'b1;
        end else if (integrated < -slip_limit) begin
          accum <= 32'sd0;
          prefix_code <= 2'd2;
          slip_hold <= 1'b1;
        end else begin
          accum <= integrated;
          prefix_code <= 2'd0;
        end
      end
    end else if (product_valid) begin
      // Once locked the correlation is frozen, but the position keeps counting, so that the snapshot at
      // the end of the locking block gives E mod 136.
      position <= window_end ? 8'd0 : next_position;
      if (!locked) begin
        accum <= correlation;
        peak_position <= window_peak_position;
        filled <= full ? FILLED : filled + 8'd1;
        if (window_end) begin
          peak <= 32'sh8000_0000;
          last_position <= window_peak_position;
          match_count <= window_matches;
          if (window_matches >= lock_needed) begin
            locked <= 1'b1;
            symbol_phase <= (lock_phase >= 9'(WINDOW)) ? 8'(lock_phase - 9'(WINDOW)) : lock_phase[7:0];
            prefix_code <= 2'd0;
            first_symbol <= 1'b1;
            slip_hold <= 1'b0;
          end
        end else begin
          peak <= window_peak;
        end
      end
    end
  end

  // snapshot after a block's last sample
  logic snapshot_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_pending <= 1'b0;
      snap_toggle <= 1'b0;
    end else begin
      snapshot_pending <= product_valid && product_last;
      if (snapshot_pending) begin
        snap_toggle <= !snap_toggle;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (snapshot_pending) begin
      snap_accum <= accum;
      snap_peak <= peak;
      snap_status <= {locked, match_count, last_position, peak_position, position};
      snap_timing <= {slip_hold, first_symbol, prefix_code, symbol_phase, filled};
    end
  end

endmodule
