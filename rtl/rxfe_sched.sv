// Block scheduler and line context.
// Each line counts its samples against the next block end and keeps its full block with the ring start
// and age. A scan over the lines picks the oldest block whose region is free, or a held block whose ring
// slack has run out, and its taps, delay line and sync state are prefetched into the shadow registers
// while the TEQ runs the current block. After each block the delay line and sync state are written back,
// the line may switch from training to tracking, and in tracking a short job copies each symbol's prefix
// from the ring into the line's delay-line words.
module rxfe_sched #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] line_enable,
  input  logic        sample_valid,
  input  logic [4:0]  sample_line,
  output logic        next_ready,
  output logic [4:0]  next_line,
  output logic [5:0]  next_start,
  output logic        next_tracking,
  output logic [1:0]  next_index,
  output logic        next_fresh,
  output logic        shadow_busy,
  input  logic        teq_take,
  input  logic        teq_block_start,
  input  logic        teq_block_end,
  output logic        taps_load_valid,
  output logic [3:0]  taps_load_index,
  output logic        delay_load_valid,
  output logic [3:0]  delay_load_index,
  output logic        delay_load_clear,
  output logic [3:0]  writeback_index,
  input  logic [31:0] writeback_word,
  output logic        taps_enable1,
  output logic [8:0]  taps_address1,
  input  logic        taps_copy_busy,
  input  logic [4:0]  taps_copy_line,
  output logic        state_enable1,
  output logic [8:0]  state_address1,
  input  logic [31:0] state_rdata1,
  output logic        state_enable0,
  output logic        state_write0,
  output logic [8:0]  state_address0,
  output logic [31:0] state_wdata0,
  output logic        copy_read_request,
  output logic        copy_read_ring,
  output logic [8:0]  copy_read_address,
  input  logic        copy_read_grant,
  input  logic [31:0] ring0_rdata1,
  input  logic [31:0] ring1_rdata1,
  output logic [31:0] load_accum,
  output logic [31:0] load_peak,
  output logic [28:0] load_status,
  output logic [19:0] load_timing,
  output logic        load_pilot_negative,
  output logic [15:0] load_pilot_imag,
  input  logic [31:0] snap_accum,
  input  logic [31:0] snap_peak,
  input  logic [28:0] snap_status,
  input  logic [19:0] snap_timing,
  input  logic        snap_toggle,
  input  logic        pilot_request,
  input  logic [4:0]  pilot_line,
  input  logic [31:0] pilot_data,
  output logic        pilot_grant,
  input  logic        fft_done,
  input  logic [4:0]  fft_done_line,
  input  logic        state_read_request,
  input  logic [8:0]  state_read_address,
  output logic        state_read_grant,
  output logic        cut_request,
  output logic [4:0]  cut_line,
  input  logic        region_free,
  input  logic [4:0]  region_free_line,
  output logic        close_request,
  output logic [4:0]  close_line,
  output logic [31:0] locked,
  output logic        lock_event,
  output logic        overrun_event
);

  localparam int TAPS = 4 * LANES;
  localparam int DELAY_WORDS = TAPS / 2;
  localparam int PREFETCH_LAST = DELAY_WORDS + 4;
  localparam logic [2:0] STAGE_PREFIX = 3'd4;

  // Line enables, registered once more here than in the intake. A line then restarts here in the cycle
  // in which the intake may take its sample 0, whose event arrives a cycle later.
  logic [31:0] enable_now;
  logic [31:0] enable_previous;
  logic [31:0] line_fresh;
  logic [31:0] line_stop;
  logic [31:0] line_running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_now <= '0;
      enable_previous <= '0;
    end else begin
      enable_now <= line_enable;
      enable_previous <= enable_now;
    end
  end

  assign line_fresh = enable_now & ~enable_previous;
  assign line_stop = ~enable_now & enable_previous;
  assign line_running = enable_now & enable_previous;

  // per-line state
  // A line holds at most one full block. With the age counted in the line's own samples, an unstarted
  // block reaches age 32 and is dropped at the very sample that completes the next one.
  logic [31:0] block_valid;
  logic [5:0]  block_start [32];
  logic [1:0]  block_index [32];
  logic [31:0] block_tracking;
  logic [4:0]  block_age [32];
  logic [6:0]  count [32];
  logic [2:0]  stage [32];
  logic [7:0]  remaining [32];
  logic [1:0]  prefix_code [32];
  logic [5:0]  copy_start [32];
  logic [31:0] tracking;
  logic [31:0] held;
  logic [31:0] transformed;
  logic [31:0] copy_pending;
  logic [31:0] fresh_context;
  logic [31:0] line_drop;
  logic [31:0] line_close;

  // events that reach the lines
  logic       commit;
  logic [4:0] chosen_line;
  logic       chosen_cut;
  logic       chosen_tracking;
  logic [1:0] chosen_index;
  logic       switch_apply;
  logic [4:0] switch_line;
  logic [7:0] switch_remaining;
  logic       code_apply;
  logic [4:0] code_line;
  logic [1:0] code_value;
  logic       copy_finish;
  logic [4:0] copy_line;

  // The sampled line's counters are read, advanced once and written back, since at most one line
  // receives a sample in a cycle.
  logic [6:0] event_count;
  logic       event_tracking;
  logic [2:0] event_stage;
  logic [7:0] event_remaining;
  logic       event_boundary;
  logic       event_prefix_end;
  logic       event_symbol_end;
  logic       event_push;
  logic       event_drop;
  logic       event_close;
  logic [5:0] event_start;
  logic [1:0] event_index;
  logic [4:0] event_age;
  logic [2:0] event_next_stage;
  logic [7:0] event_next_remaining;

  logic       event_valid;
  logic [4:0] event_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
    end else begin
      event_valid <= sample_valid;
    end
  end

  always_ff @(posedge clk) begin
    event_line <= sample_line;
  end

  // the sampled line's state, selected with a one-hot register
  logic [31:0] event_select;
  logic        event_running;
  logic        event_block;
  logic [4:0]  event_block_age;
  logic        event_block_tracking;
  logic [1:0]  event_block_index;
  logic [1:0]  event_code;

  always_ff @(posedge clk) begin
    event_select <= 32'd1 << sample_line;
  end

  always_comb begin
    event_running = 1'b0;
    event_count = 7'd0;
    event_tracking = 1'b0;
    event_stage = 3'd0;
    event_remaining = 8'd0;
    event_block = 1'b0;
    event_block_age = 5'd0;
    event_block_tracking = 1'b0;
    event_block_index = 2'd0;
    event_code = 2'd0;
    for (int line = 0; line < 32; line++) begin
      if (event_select[line]) begin
        event_running = event_running | line_running[line];
        event_count = event_count | count[line];
        event_tracking = event_tracking | tracking[line];
        event_stage = event_stage | stage[line];
        event_remaining = event_remaining | remaining[line];
        event_block = event_block | block_valid[line];
        event_block_age = event_block_age | block_age[line];
        event_block_tracking = event_block_tracking | block_tracking[line];
        event_block_index = event_block_index | block_index[line];
        event_code = event_code | prefix_code[line];
      end
    end
  end

  assign event_boundary = event_remaining == 8'd1;
  assign event_prefix_end = event_tracking && event_boundary && event_stage == STAGE_PREFIX;
  assign event_symbol_end = event_tracking && event_boundary && event_stage == 3'd3;

  // training blocks end every 32 samples, tracking blocks at the stage boundaries
  assign event_push = event_tracking ? event_boundary && event_stage != STAGE_PREFIX
                                     : event_count[4:0] == 5'd31;
  assign event_start = event_tracking ? event_count[5:0] - 6'd31 : {event_count[5], 5'd0};
  assign event_index = event_tracking ? event_stage[1:0] : event_count[6:5];
  assign event_age = event_push ? 5'd0 : event_block_age + 5'd1;
  assign event_drop = event_block && event_block_age == 5'd31 && !(commit && chosen_line == event_line);
  assign event_close = event_drop && event_block_tracking && event_block_index == 2'd3;

  always_comb begin
    event_next_stage = event_stage;
    event_next_remaining = event_remaining - 8'd1;
    if (event_symbol_end) begin
      event_next_stage = STAGE_PREFIX;
      case (event_code)
        2'd1: event_next_remaining = 8'd7;
        2'd2: event_next_remaining = 8'd9;
        default: event_next_remaining = 8'd8;
      endcase
    end else if (event_prefix_end) begin
      event_next_stage = 3'd0;
      event_next_remaining = 8'd32;
    end else if (event_boundary) begin
      event_next_stage = event_stage + 3'd1;
      event_next_remaining = 8'd32;
    end
  end

  for (genvar line = 0; line < 32; line++) begin : gen_line
    logic sample_hit;
    logic commit_hit;
    logic switch_hit;
    logic clear;
    logic symbol_last;

    assign sample_hit = event_valid && event_select[line] && line_running[line];
    assign commit_hit = commit && chosen_line == 5'(line);
    assign switch_hit = switch_apply && switch_line == 5'(line);
    assign clear = switch_hit || line_fresh[line] || line_stop[line];
    // A symbol claims its region only when the TEQ takes its last block. A picked block can still be
    // dropped by a stop or restart, and nothing would then transform the symbol and free the region.
    assign symbol_last = teq_take && next_line == 5'(line) && next_tracking && next_index == 2'd3;
    assign line_drop[line] = sample_hit && event_drop && !clear;
    assign line_close[line] = sample_hit && event_close && !clear;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        block_valid[line] <= 1'b0;
        tracking[line] <= 1'b0;
        copy_pending[line] <= 1'b0;
        fresh_context[line] <= 1'b0;
        held[line] <= 1'b0;
        transformed[line] <= 1'b0;
      end else begin
        if (clear) begin
          block_valid[line] <= 1'b0;
        end else if (sample_hit && event_push) begin
          block_valid[line] <= 1'b1;
        end else if (commit_hit || (sample_hit && event_drop)) begin
          block_valid[line] <= 1'b0;
        end

        if (line_fresh[line] || line_stop[line]) begin
          tracking[line] <= 1'b0;
        end else if (switch_hit) begin
          tracking[line] <= 1'b1;
        end

        if (line_fresh[line] || line_stop[line]) begin
          copy_pending[line] <= 1'b0;
        end else if (sample_hit && event_prefix_end) begin
          copy_pending[line] <= 1'b1;
        end else if (copy_finish && copy_line == 5'(line)) begin
          copy_pending[line] <= 1'b0;
        end

        if (line_fresh[line]) begin
          fresh_context[line] <= 1'b1;
        end else if (commit_hit) begin
          fresh_context[line] <= 1'b0;
        end

        // A region is held from the take of its symbol's last block until drained or cut.
        if (symbol_last || line_close[line]) begin
          held[line] <= 1'b1;
        end else if ((commit_hit && chosen_cut) || (region_free && region_free_line == 5'(line))) begin
          held[line] <= 1'b0;
        end

        if (symbol_last || line_close[line]) begin
          transformed[line] <= 1'b0;
        end else if (fft_done && fft_done_line == 5'(line)) begin
          transformed[line] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (sample_hit) begin
        block_age[line] <= event_age;
      end
      if (sample_hit && event_push) begin
        block_start[line] <= event_start;
        block_index[line] <= event_index;
        block_tracking[line] <= event_tracking;
      end

      if (line_fresh[line]) begin
        count[line] <= 7'd0;
      end else if (sample_hit) begin
        count[line] <= event_count + 7'd1;
      end

      if (switch_hit) begin
        stage[line] <= STAGE_PREFIX;
        remaining[line] <= switch_remaining - 8'(sample_hit);
      end else if (sample_hit && event_tracking) begin
        stage[line] <= event_next_stage;
        remaining[line] <= event_next_remaining;
      end

      if (line_fresh[line] || switch_hit) begin
        prefix_code[line] <= 2'd0;
      end else if (code_apply && code_line == 5'(line)) begin
        prefix_code[line] <= code_value;
      end else if (sample_hit && event_symbol_end) begin
        prefix_code[line] <= 2'd0;
      end

      if (sample_hit && event_prefix_end) begin
        copy_start[line] <= event_count[5:0] + 6'd1;
      end
    end
  end

  assign locked = tracking;

  // next block
  logic       next_valid;
  logic       next_prefetched;
  logic [5:0] chosen_start;
  logic       next_cancel;
  logic       writeback_done;

  assign next_ready = next_valid && next_prefetched;

  // blocks in the TEQ: taken, running and finishing
  logic       taken_valid;
  logic       taken_live;
  logic [4:0] taken_line;
  logic       taken_tracking;
  logic [1:0] taken_index;
  logic       active_valid;
  logic       active_live;
  logic [4:0] active_line;
  logic       active_tracking;
  logic [1:0] active_index;
  logic       finish_valid;
  logic       finish_live;
  logic [4:0] finish_line;
  logic       finish_tracking;
  logic [1:0] finish_index;

  // Scan over the lines for the oldest free block, then a sweep over the ages for a held block that must
  // be taken. A held block of age a is due once 9 * (31 - a) <= 8 * (N(a) + 2), where N(a) counts the
  // full, unstarted blocks of age a or more. The two extra blocks cover the block that runs while the
  // sweep decides and the one picked with it, since a block that is not due now is next looked at only
  // in the following pick. The sweep also takes a block whose region was freed after the line scan
  // passed it, which the scan did not offer as free.
  typedef enum logic [2:0] {
    SCAN_IDLE,
    SCAN_LINES,
    SCAN_AGES,
    SCAN_DECIDE,
    SCAN_FETCH,
    SCAN_VALIDATE,
    SCAN_COMMIT
  } scan_state_t;

  scan_state_t scan_state;
  logic [5:0]  scan_index;
  logic        candidate_valid;
  logic [4:0]  candidate_line;
  logic        candidate_block;
  logic [5:0]  candidate_start;
  logic [1:0]  candidate_index;
  logic        candidate_tracking;
  logic [4:0]  candidate_age;
  logic        candidate_enabled;
  logic        candidate_held;
  logic        candidate_copy;
  logic        candidate_eligible;
  logic        free_valid;
  logic [4:0]  free_line;
  logic [4:0]  free_age;
  logic [5:0]  free_start;
  logic [1:0]  free_index;
  logic        free_tracking;
  logic [31:0] held_ready;
  logic [31:0] scanned_held;
  logic [31:0] freed_ready;
  logic [31:0] sweep_ready;
  logic [31:0] due_vector;
  logic [31:0] age_vector;
  logic        sweep_valid;
  logic [4:0]  sweep_age;
  logic [5:0]  due_count;
  logic [31:0] held_at_age;
  logic [9:0]  slack_periods;
  logic [9:0]  due_cycles;
  logic        forced_valid;
  logic [4:0]  forced_line;
  logic [4:0]  swept_age;
  logic [4:0]  held_first;
  logic [5:0]  due_total;
  logic        chosen_valid;
  logic        pick_forced;
  logic        chosen_ok;
  logic        chosen_hit;
  logic        commit_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_state <= SCAN_IDLE;
      scan_index <= 6'd0;
      candidate_valid <= 1'b0;
      sweep_valid <= 1'b0;
    end else begin
      candidate_valid <= scan_state == SCAN_LINES && !scan_index[5];
      sweep_valid <= scan_state == SCAN_AGES && !scan_index[5];
      case (scan_state)
        SCAN_IDLE: begin
          if (!next_valid) begin
            scan_state <= SCAN_LINES;
            scan_index <= 6'd0;
          end
        end
        SCAN_LINES: begin
          scan_index <= scan_index + 6'd1;
          if (scan_index == 6'd33) begin
            scan_index <= 6'd0;
            if (sweep_ready != '0) begin
              scan_state <= SCAN_AGES;
            end else begin
              scan_state <= SCAN_DECIDE;
            end
          end
        end
        SCAN_AGES: begin
          scan_index <= scan_index + 6'd1;
          if (scan_index == 6'd33 || forced_valid) begin
            scan_state <= SCAN_DECIDE;
          end
        end
        SCAN_DECIDE: begin
          scan_state <= SCAN_FETCH;
        end
        SCAN_FETCH: begin
          scan_state <= SCAN_VALIDATE;
        end
        SCAN_VALIDATE: begin
          scan_state <= SCAN_COMMIT;
        end
        default: begin
          scan_state <= SCAN_IDLE;
        end
      endcase
    end
  end

  // candidate registers, one line per cycle
  always_ff @(posedge clk) begin
    if (scan_state == SCAN_LINES) begin
      candidate_line <= scan_index[4:0];
      candidate_block <= block_valid[scan_index[4:0]];
      candidate_start <= block_start[scan_index[4:0]];
      candidate_index <= block_index[scan_index[4:0]];
      candidate_tracking <= block_tracking[scan_index[4:0]];
      candidate_age <= block_age[scan_index[4:0]];
      candidate_enabled <= line_running[scan_index[4:0]];
      candidate_held <= held[scan_index[4:0]];
      candidate_copy <= copy_pending[scan_index[4:0]];
      if (!scan_index[5]) begin
        scanned_held[scan_index[4:0]] <= held[scan_index[4:0]];
      end
    end
  end

  // A pending prefix copy holds back only the first block of the next symbol.
  assign candidate_eligible = candidate_valid && candidate_block && candidate_enabled
                              && !(candidate_copy && candidate_tracking && candidate_index == 2'd0);

  always_ff @(posedge clk) begin
    if (scan_state == SCAN_IDLE) begin
      free_valid <= 1'b0;
    end else if (candidate_eligible && !candidate_held && (!free_valid || candidate_age > free_age)) begin
      free_valid <= 1'b1;
      free_line <= candidate_line;
      free_age <= candidate_age;
      free_start <= candidate_start;
      free_index <= candidate_index;
      free_tracking <= candidate_tracking;
    end
  end

  // held blocks that may be taken: their symbol has been transformed
  for (genvar line = 0; line < 32; line++) begin : gen_sweep
    assign held_ready[line] = block_valid[line] && line_running[line] && held[line] && transformed[line]
                              && !(copy_pending[line] && block_tracking[line] && block_index[line] == 2'd0);
    assign freed_ready[line] = block_valid[line] && line_running[line] && scanned_held[line] && !held[line]
                               && !(copy_pending[line] && block_tracking[line] && block_index[line] == 2'd0);
    assign sweep_ready[line] = held_ready[line] || freed_ready[line];
    assign due_vector[line] = block_valid[line] && line_running[line] && block_age[line] >= sweep_age;
    assign age_vector[line] = sweep_ready[line] && block_age[line] == sweep_age;
  end

  // count of the due blocks, as an adder tree
  logic [1:0] due_pairs [16];
  logic [2:0] due_quads [8];
  logic [3:0] due_octets [4];
  logic [4:0] due_halves [2];

  for (genvar index = 0; index < 16; index++) begin : gen_due_pairs
    assign due_pairs[index] = {1'b0, due_vector[2 * index]} + {1'b0, due_vector[2 * index + 1]};
  end
  for (genvar index = 0; index < 8; index++) begin : gen_due_quads
    assign due_quads[index] = {1'b0, due_pairs[2 * index]} + {1'b0, due_pairs[2 * index + 1]};
  end
  for (genvar index = 0; index < 4; index++) begin : gen_due_octets
    assign due_octets[index] = {1'b0, due_quads[2 * index]} + {1'b0, due_quads[2 * index + 1]};
  end
  for (genvar index = 0; index < 2; index++) begin : gen_due_halves
    assign due_halves[index] = {1'b0, due_octets[2 * index]} + {1'b0, due_octets[2 * index + 1]};
  end
  assign due_total = {1'b0, due_halves[0]} + {1'b0, due_halves[1]};

  always_comb begin
    held_first = 5'd0;
    for (int line = 31; line >= 0; line--) begin
      if (held_at_age[line]) begin
        held_first = 5'(line);
      end
    end
  end

  // sweep from age 31 down; the first age that is due gives the held block
  assign slack_periods = 10'd9 * {5'd0, 5'd31 - swept_age};
  assign due_cycles = {1'b0, due_count + 6'd2, 3'd0};

  always_ff @(posedge clk) begin
    if (scan_state == SCAN_LINES) begin
      sweep_age <= 5'd31;
    end else begin
      sweep_age <= sweep_age - 5'd1;
    end
    due_count <= due_total;
    held_at_age <= age_vector;
    swept_age <= sweep_age;
  end

  always_ff @(posedge clk) begin
    if (scan_state == SCAN_IDLE) begin
      forced_valid <= 1'b0;
    end else if (sweep_valid && !forced_valid && held_at_age != '0 && slack_periods <= due_cycles) begin
      forced_valid <= 1'b1;
      forced_line <= held_first;
    end
  end

  assign pick_forced = forced_valid
                       && (!free_valid || block_age[forced_line] > free_age
                           || (block_age[forced_line] == free_age && forced_line < free_line));

  always_ff @(posedge clk) begin
    if (scan_state == SCAN_DECIDE) begin
      chosen_valid <= pick_forced || free_valid;
      chosen_cut <= pick_forced && held[forced_line];
      chosen_line <= pick_forced ? forced_line : free_line;
      chosen_start <= pick_forced ? block_start[forced_line] : free_start;
      chosen_index <= pick_forced ? block_index[forced_line] : free_index;
      chosen_tracking <= pick_forced ? block_tracking[forced_line] : free_tracking;
    end
  end

  // The picked block must still be its line's block. Its state is fetched in one cycle, checked in the
  // next and committed in the third, unless its line saw a sample, a drained region, a stop, a restart
  // or a switch to tracking meanwhile.
  logic       fetch_block;
  logic [5:0] fetch_start;
  logic [1:0] fetch_index;
  logic       fetch_tracking;
  logic       fetch_running;
  logic       fetch_copy;
  logic       fetch_held;
  logic       fetch_transformed;
  logic       chosen_disturbed;

  assign chosen_hit = line_fresh[chosen_line] || line_stop[chosen_line]
                      || (switch_apply && switch_line == chosen_line)
                      || (event_valid && event_line == chosen_line)
                      || (region_free && region_free_line == chosen_line);

  always_ff @(posedge clk) begin
    fetch_block <= block_valid[chosen_line];
    fetch_start <= block_start[chosen_line];
    fetch_index <= block_index[chosen_line];
    fetch_tracking <= block_tracking[chosen_line];
    fetch_running <= line_running[chosen_line];
    fetch_copy <= copy_pending[chosen_line];
    fetch_held <= held[chosen_line];
    fetch_transformed <= transformed[chosen_line];
    if (scan_state == SCAN_DECIDE) begin
      chosen_disturbed <= 1'b0;
    end else if (chosen_hit) begin
      chosen_disturbed <= 1'b1;
    end
  end

  assign chosen_ok = chosen_valid && fetch_block
                     && fetch_start == chosen_start
                     && fetch_index == chosen_index
                     && fetch_tracking == chosen_tracking
                     && fetch_running
                     && !(fetch_copy && chosen_tracking && chosen_index == 2'd0)
                     && (chosen_cut ? fetch_held && fetch_transformed : !fetch_held);

  always_ff @(posedge clk) begin
    commit_ready <= scan_state == SCAN_VALIDATE && chosen_ok;
  end

  assign commit = scan_state == SCAN_COMMIT && commit_ready && !chosen_disturbed && !chosen_hit && !next_valid;

  // A queued block of a line that stops, restarts or leaves training is dropped.
  assign next_cancel = next_valid && !teq_take
                       && (line_fresh[next_line] || line_stop[next_line]
                           || (switch_apply && switch_line == next_line && !next_tracking));

  // prefetch of taps, delay line and sync state over port 1 of u_taps and u_state
  logic       prefetch_active;
  logic       prefetch_started;
  logic [3:0] prefetch_count;
  logic       sync_load_valid;
  logic [2:0] sync_load_index;

  assign shadow_busy = prefetch_started;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      next_prefetched <= 1'b0;
      prefetch_active <= 1'b0;
      prefetch_started <= 1'b0;
      prefetch_count <= 4'd0;
      taps_enable1 <= 1'b0;
      state_enable1 <= 1'b0;
      taps_load_valid <= 1'b0;
      delay_load_valid <= 1'b0;
      sync_load_valid <= 1'b0;
      cut_request <= 1'b0;
    end else begin
      cut_request <= commit && chosen_cut;
      taps_enable1 <= 1'b0;
      state_enable1 <= 1'b0;
      if (commit) begin
        next_valid <= 1'b1;
        next_prefetched <= 1'b0;
        prefetch_started <= 1'b0;
      end else if (teq_take || next_cancel) begin
        next_valid <= 1'b0;
        next_prefetched <= 1'b0;
        prefetch_active <= 1'b0;
        prefetch_started <= 1'b0;
      // The prefetch waits until the last block's write-back is complete. That block may be this line's,
      // and its write-back also reads the TEQ shadow that the prefetch fills. It also waits while this
      // line's staged taps are copied into its live words.
      end else if (next_valid && !prefetch_started && !finish_valid && !teq_block_end
                   && !(taps_copy_busy && (taps_copy_line == next_line))) begin
        prefetch_active <= 1'b1;
        prefetch_started <= 1'b1;
        prefetch_count <= 4'd0;
      end else if (prefetch_active) begin
        taps_enable1 <= prefetch_count <= 4'(DELAY_WORDS);
        state_enable1 <= 1'b1;
        prefetch_count <= prefetch_count + 4'd1;
        if (prefetch_count == 4'(PREFETCH_LAST)) begin
          prefetch_active <= 1'b0;
        end
      end

      taps_load_valid <= taps_enable1;
      delay_load_valid <= state_enable1 && state_address1[3:0] < 4'(DELAY_WORDS);
      sync_load_valid <= state_enable1 && state_address1[3:0] >= 4'd10;
      if (sync_load_valid && sync_load_index == 3'd4 && next_valid && !teq_take && !next_cancel) begin
        next_prefetched <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (commit) begin
      next_line <= chosen_line;
      next_start <= chosen_start;
      next_tracking <= chosen_tracking;
      next_index <= chosen_index;
      next_fresh <= fresh_context[chosen_line];
      cut_line <= chosen_line;
    end

    if (prefetch_active) begin
      taps_address1 <= {next_line[4:0], (prefetch_count < 4'(DELAY_WORDS)) ? prefetch_count : 4'd15};
      if (prefetch_count < 4'(DELAY_WORDS)) begin
        state_address1 <= {next_line[4:0], prefetch_count};
      end else if (prefetch_count == 4'(PREFETCH_LAST)) begin
        state_address1 <= {next_line[4:0], 4'd15};
      end else begin
        state_address1 <= {next_line[4:0], prefetch_count - 4'(DELAY_WORDS) + 4'd10};
      end
    end

    taps_load_index <= taps_address1[3:0];
    delay_load_index <= state_address1[3:0];
    delay_load_clear <= next_fresh;
    sync_load_index <= (state_address1[3:0] == 4'd15) ? 3'd4 : 3'(state_address1[3:0] - 4'd10);
  end

  // Sync shadow. The sync unit loads it with the running block's first pair, about 20 cycles after the
  // block starts. The next prefetch only follows the scan of at least 38 cycles that begins when the TEQ
  // takes the block, so the shadow still holds this block's state then.
  always_ff @(posedge clk) begin
    if (sync_load_valid) begin
      case (sync_load_index)
        3'd0: load_accum <= next_fresh ? 32'd0 : state_rdata1;
        3'd1: load_peak <= next_fresh ? 32'h8000_0000 : state_rdata1;
        3'd2: load_status <= next_fresh ? 29'h00ff_ff00 : state_rdata1[28:0];
        3'd3: load_timing <= next_fresh ? 20'd0 : state_rdata1[19:0];
        default: begin
          load_pilot_negative <= state_rdata1[31];
          load_pilot_imag <= state_rdata1[15:0];
        end
      endcase
    end
  end

  // taken, running and finishing blocks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken_valid <= 1'b0;
      active_valid <= 1'b0;
      finish_valid <= 1'b0;
    end else begin
      if (teq_take) begin
        taken_valid <= 1'b1;
      end else if (teq_block_start) begin
        taken_valid <= 1'b0;
      end
      if (teq_block_start) begin
        active_valid <= 1'b1;
      end else if (teq_block_end) begin
        active_valid <= 1'b0;
      end
      if (teq_block_end) begin
        finish_valid <= 1'b1;
      end else if (writeback_done) begin
        finish_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (teq_take) begin
      taken_live <= line_running[next_line];
      taken_line <= next_line;
      taken_tracking <= next_tracking;
      taken_index <= next_index;
    end else if (line_fresh[taken_line] || line_stop[taken_line]) begin
      taken_live <= 1'b0;
    end
    if (teq_block_start) begin
      active_live <= taken_live && !line_fresh[taken_line] && !line_stop[taken_line];
      active_line <= taken_line;
      active_tracking <= taken_tracking;
      active_index <= taken_index;
    end else if (line_fresh[active_line] || line_stop[active_line]) begin
      active_live <= 1'b0;
    end
    if (teq_block_end) begin
      finish_live <= active_live && !line_fresh[active_line] && !line_stop[active_line];
      finish_line <= active_line;
      finish_tracking <= active_tracking;
      finish_index <= active_index;
    end else if (line_fresh[finish_line] || line_stop[finish_line]) begin
      finish_live <= 1'b0;
    end
  end

  // write-back of the finished block: delay words at once, sync words when the sync unit's snapshot is in
  typedef enum logic [2:0] {
    WRITEBACK_IDLE,
    WRITEBACK_DELAY,
    WRITEBACK_WAIT,
    WRITEBACK_SYNC,
    WRITEBACK_COMPLETE,
    WRITEBACK_SWITCH
  } writeback_state_t;

  writeback_state_t writeback_state;
  logic [3:0]  writeback_count;
  logic        snap_seen;
  logic        snap_ready;
  logic        writeback_valid;
  logic [8:0]  writeback_address;
  logic [31:0] writeback_data;
  logic [7:0]  switch_wait;
  logic [6:0]  switch_end;
  logic [9:0]  phase_offset;
  logic [9:0]  phase_once;
  logic [7:0]  phase_wrapped;
  logic [7:0]  wait_samples;
  logic [6:0]  since_end;

  // S - E = 40 + ((phase - pos(E) - 40) mod 136)
  assign phase_offset = {2'd0, snap_timing[15:8]} - {2'd0, snap_status[7:0]} - 10'd40;
  assign phase_once = phase_offset[9] ? phase_offset + 10'd136 : phase_offset;
  assign phase_wrapped = phase_once[9] ? 8'(phase_once + 10'd136) : phase_once[7:0];
  assign wait_samples = phase_wrapped + 8'd40;

  // samples still to come before S, counted in the cycle before the switch applies
  assign since_end = count[switch_line] - switch_end
                     + 7'(event_valid && event_line == switch_line && line_running[switch_line]);
  assign writeback_done = writeback_state == WRITEBACK_COMPLETE
                          || writeback_state == WRITEBACK_SWITCH;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writeback_state <= WRITEBACK_IDLE;
      writeback_count <= 4'd0;
      snap_seen <= 1'b0;
      snap_ready <= 1'b0;
      writeback_valid <= 1'b0;
      switch_apply <= 1'b0;
      code_apply <= 1'b0;
      lock_event <= 1'b0;
    end else begin
      snap_seen <= snap_toggle;
      writeback_valid <= 1'b0;
      switch_apply <= 1'b0;
      code_apply <= 1'b0;
      lock_event <= switch_apply;
      if (snap_toggle != snap_seen) begin
        snap_ready <= 1'b1;
      end
      case (writeback_state)
        WRITEBACK_IDLE: begin
          if (teq_block_end) begin
            writeback_state <= WRITEBACK_DELAY;
            writeback_count <= 4'd0;
          end
        end
        WRITEBACK_DELAY: begin
          writeback_valid <= 1'b1;
          writeback_count <= writeback_count + 4'd1;
          if (writeback_count == 4'(DELAY_WORDS - 1)) begin
            writeback_state <= WRITEBACK_WAIT;
          end
        end
        WRITEBACK_WAIT: begin
          if (snap_ready) begin
            snap_ready <= 1'b0;
            writeback_state <= WRITEBACK_SYNC;
            writeback_count <= 4'd10;
          end
        end
        WRITEBACK_SYNC: begin
          writeback_valid <= 1'b1;
          writeback_count <= writeback_count + 4'd1;
          if (writeback_count == 4'd13) begin
            writeback_state <= WRITEBACK_COMPLETE;
          end
        end
        WRITEBACK_COMPLETE: begin
          writeback_state <= WRITEBACK_IDLE;
          if (finish_live && !finish_tracking && !tracking[finish_line] && snap_status[28]) begin
            writeback_state <= WRITEBACK_SWITCH;
          end
          code_apply <= finish_live && finish_tracking && finish_index == 2'd0;
        end
        default: begin
          writeback_state <= WRITEBACK_IDLE;
          switch_apply <= finish_live && !line_fresh[finish_line] && !line_stop[finish_line];
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    writeback_address <= {finish_line, writeback_count};
    if (writeback_state == WRITEBACK_SYNC) begin
      case (writeback_count[1:0])
        2'd2: writeback_data <= snap_accum;
        2'd3: writeback_data <= snap_peak;
        2'd0: writeback_data <= {3'd0, snap_status};
        default: writeback_data <= {12'd0, snap_timing};
      endcase
    end else begin
      writeback_data <= writeback_word;
    end
    if (writeback_state == WRITEBACK_COMPLETE) begin
      switch_wait <= wait_samples;
      switch_end <= {finish_index + 2'd1, 5'd0};
      code_value <= snap_timing[17:16];
    end
    if (writeback_state == WRITEBACK_SWITCH) begin
      switch_remaining <= switch_wait - {1'b0, since_end};
    end
  end

  assign writeback_index = writeback_count;
  assign switch_line = finish_line;
  assign code_line = finish_line;

  // prefix copy from the ring into the delay-line words
  logic [31:0] copy_ready;
  logic        copy_active;
  logic [5:0]  copy_position;
  logic [3:0]  copy_reads;
  logic [3:0]  copy_writes;
  logic [3:0]  copy_read_total;
  logic        copy_inflight;
  logic        copy_word_valid;
  logic        copy_word_first;
  logic [31:0] copy_word;
  logic [15:0] copy_previous;
  logic        copy_write_valid;
  logic [8:0]  copy_write_address;
  logic [31:0] copy_write_data;
  logic        copy_write_grant;
  logic [4:0]  copy_pick;
  logic        copy_pick_valid;
  logic [4:0]  copy_first_word;

  for (genvar line = 0; line < 32; line++) begin : gen_copy_ready
    always_ff @(posedge clk) begin
      copy_ready[line] <= copy_pending[line] && !block_valid[line]
                          && !(next_valid && next_line == 5'(line))
                          && !(taken_valid && taken_line == 5'(line))
                          && !(active_valid && active_line == 5'(line))
                          && !(finish_valid && finish_line == 5'(line));
    end
  end

  always_comb begin
    copy_pick = 5'd0;
    copy_pick_valid = 1'b0;
    for (int line = 31; line >= 0; line--) begin
      if (copy_ready[line] && copy_pending[line]) begin
        copy_pick = 5'(line);
        copy_pick_valid = 1'b1;
      end
    end
  end

  assign copy_finish = copy_write_valid && copy_write_grant && copy_writes == 4'(DELAY_WORDS - 1);
  assign copy_read_total = 4'(DELAY_WORDS) + {3'd0, copy_position[0]};
  assign copy_first_word = 5'((copy_position - 6'(TAPS) - {5'd0, copy_position[0]}) >> 1);
  assign copy_read_ring = copy_line[4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_active <= 1'b0;
      copy_read_request <= 1'b0;
      copy_inflight <= 1'b0;
      copy_word_valid <= 1'b0;
      copy_write_valid <= 1'b0;
    end else begin
      copy_inflight <= copy_read_request && copy_read_grant;
      if (!copy_active) begin
        if (copy_pick_valid) begin
          copy_active <= 1'b1;
        end
      end else begin
        if (copy_read_request && copy_read_grant) begin
          copy_read_request <= 1'b0;
        end else if (!copy_read_request && !copy_inflight && !copy_word_valid
                     && copy_reads != copy_read_total) begin
          copy_read_request <= 1'b1;
        end
        if (copy_inflight) begin
          copy_word_valid <= 1'b1;
        end else if (copy_word_valid && !copy_write_valid) begin
          copy_word_valid <= 1'b0;
          copy_write_valid <= !(copy_position[0] && copy_word_first);
        end
        if (copy_write_valid && copy_write_grant) begin
          copy_write_valid <= 1'b0;
        end
        if (copy_finish) begin
          copy_active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!copy_active) begin
      copy_line <= copy_pick;
      copy_position <= copy_start[copy_pick];
      copy_reads <= 4'd0;
      copy_writes <= 4'd0;
    end else begin
      if (copy_read_request && copy_read_grant) begin
        copy_reads <= copy_reads + 4'd1;
      end
      if (copy_write_valid && copy_write_grant) begin
        copy_writes <= copy_writes + 4'd1;
      end
    end
    copy_read_address <= {copy_line[3:0], copy_first_word + {1'b0, copy_reads}};
    if (copy_inflight) begin
      copy_word <= copy_line[4] ? ring1_rdata1 : ring0_rdata1;
      copy_word_first <= copy_reads == 4'd1;
    end
    if (copy_word_valid && !copy_write_valid) begin
      copy_previous <= copy_word[31:16];
      copy_write_address <= {copy_line, copy_writes};
      if (copy_position[0]) begin
        copy_write_data <= {copy_word[15:0], copy_previous};
      end else begin
        copy_write_data <= copy_word;
      end
    end
  end

  // u_state port 0: write-back, prefix copy, pilot, AHB read
  assign copy_write_grant = copy_write_valid && !writeback_valid;
  assign pilot_grant = pilot_request && !writeback_valid && !copy_write_valid;
  assign state_read_grant = state_read_request && !writeback_valid && !copy_write_valid && !pilot_request;
  assign state_enable0 = writeback_valid || copy_write_valid || pilot_request || state_read_request;
  assign state_write0 = writeback_valid || copy_write_valid || pilot_request;

  always_comb begin
    if (writeback_valid) begin
      state_address0 = writeback_address;
      state_wdata0 = writeback_data;
    end else if (copy_write_valid) begin
      state_address0 = copy_write_address;
      state_wdata0 = copy_write_data;
    end else if (pilot_request) begin
      state_address0 = {pilot_line, 4'd15};
      state_wdata0 = pilot_data;
    end else begin
      state_address0 = state_read_address;
      state_wdata0 = pilot_data;
    end
  end

  // status events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_event <= 1'b0;
      close_request <= 1'b0;
    end else begin
      overrun_event <= |line_drop;
      close_request <= |line_close;
    end
  end

  // only the sampled line can drop a block
  always_ff @(posedge clk) begin
    close_line <= event_line;
  end

  // A forced take cuts only a held region whose symbol the FFT has finished, tones and pilot written.
  // A region still queued for the FFT or inside it would be overwritten by the TEQ before stage 1 or the
  // post-pass reaches it.
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n)
                   !(commit && chosen_cut) || (held[chosen_line] && transformed[chosen_line]));

  // A line's context is read only once its own last write-back is complete, so that a line which runs
  // again after one other block never loads its state from before its previous block.
  assert property (@(posedge clk) disable iff (!rst_n)
                   !state_enable1 || (!(finish_valid && finish_line == next_line)
                                      && !(teq_block_end && active_line == next_line)));

  // A queued block that a stop or restart drops leaves its line's region free. A region held at that
  // point would wait for a transform that never comes, and the line would get no block again.
  assert property (@(posedge clk) disable iff (!rst_n)
                   !next_cancel || !held[next_line]);
  /* verilator lint_on SYNCASYNCNET */

endmodule
