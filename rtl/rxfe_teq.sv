// Time-domain equalizer: LANES multiply lanes run a 4*LANES-tap FIR at four core cycles per sample.
// Sample steps are aligned to the divider phase, so the ring reads here never fall in the cycle in which
// the intake writes the ring. The next block's taps, shift and delay line wait in shadow registers that
// the scheduler fills; at the block boundary they move into the live registers while the outgoing
// delay line moves into the shadow for write-back. Blocks run back to back without a gap.
module rxfe_teq #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  phase,
  input  logic        next_ready,
  input  logic [4:0]  next_line,
  input  logic [5:0]  next_start,
  input  logic        next_tracking,
  input  logic [1:0]  next_index,
  input  logic        next_fresh,
  input  logic        shadow_busy,
  output logic        take,
  output logic        block_start,
  output logic        block_end,
  input  logic        taps_load_valid,
  input  logic [3:0]  taps_load_index,
  input  logic [31:0] taps_rdata1,
  input  logic        delay_load_valid,
  input  logic [3:0]  delay_load_index,
  input  logic        delay_load_clear,
  input  logic [31:0] state_rdata1,
  input  logic [3:0]  writeback_index,
  output logic [31:0] writeback_word,
  output logic        ring0_enable1,
  output logic        ring1_enable1,
  output logic [8:0]  ring_address1,
  input  logic [31:0] ring0_rdata1,
  input  logic [31:0] ring1_rdata1,
  input  logic        copy_read_request,
  input  logic        copy_read_ring,
  input  logic [8:0]  copy_read_address,
  output logic        copy_read_grant,
  output logic        y_valid,
  output logic [15:0] y_data,
  output logic [4:0]  y_line,
  output logic        y_tracking,
  output logic [1:0]  y_index,
  output logic [4:0]  y_sample,
  output logic        y_continue
);

  localparam int TAPS = 4 * LANES;
  localparam int DELAY_WORDS = TAPS / 2;

  // step timing, cycle 0 of a step falls on phase 2
  logic [1:0] step_cycle;
  logic       step_last;

  assign step_cycle = phase + 2'd2;
  assign step_last = step_cycle == 2'd3;

  // block state
  logic       active;
  logic       starting;
  logic       run_valid;
  logic [4:0] sample_index;
  logic [4:0] run_line;
  logic [5:0] run_start;
  logic       run_tracking;
  logic [1:0] run_index;
  logic       run_continue;
  logic [4:0] run_shift;
  logic [4:0] pending_line;
  logic [5:0] pending_start;
  logic       pending_tracking;
  logic [1:0] pending_index;
  logic       pending_fresh;

  // what the next step processes
  logic       step_active;
  logic [4:0] step_sample;
  logic [4:0] step_line;
  logic [5:0] step_start;
  logic [5:0] step_position;
  logic [5:0] ahead_position;
  logic       ahead_own;
  logic       read_own;
  logic       take_now;
  logic       block_done;
  logic       continue_now;

  assign step_active = starting || (active && sample_index != 5'd31);
  assign step_sample = starting ? 5'd0 : sample_index + 5'd1;
  assign step_line = starting ? pending_line : run_line;
  assign step_start = starting ? pending_start : run_start;
  assign step_position = step_start + {1'b0, step_sample};
  assign ahead_position = step_position + 6'd1;
  assign ahead_own = step_active && step_sample != 5'd31;
  assign read_own = ahead_own && !ahead_position[0];
  assign take_now = step_last && next_ready && !ahead_own;
  assign block_done = active && sample_index == 5'd31;

  // The outgoing delay line goes into the shadow at the block's end, unless the shadow already holds
  // the prefetched context of a block that has not started. The delay line then stays as it is, and the
  // swap waits for that block's start or for the shadow to be released.
  logic swap_pending;
  logic swap_now;

  assign swap_now = step_last && (block_done || swap_pending) && (starting || !shadow_busy);
  // The first block of a tracking symbol takes the delay line that the prefix copy rebuilt.
  assign continue_now = run_valid && pending_line == run_line && !pending_fresh
                        && !(pending_tracking && pending_index == 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      starting <= 1'b0;
      run_valid <= 1'b0;
      sample_index <= 5'd0;
      take <= 1'b0;
      block_start <= 1'b0;
      block_end <= 1'b0;
      swap_pending <= 1'b0;
    end else begin
      take <= take_now;
      block_start <= step_last && starting;
      block_end <= swap_now;
      if (swap_now) begin
        swap_pending <= 1'b0;
      end else if (step_last && block_done) begin
        swap_pending <= 1'b1;
      end
      if (step_last) begin
        starting <= take_now;
        active <= step_active;
        sample_index <= step_sample;
        if (starting) begin
          run_valid <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_now) begin
      pending_line <= next_line;
      pending_start <= next_start;
      pending_tracking <= next_tracking;
      pending_index <= next_index;
      pending_fresh <= next_fresh;
    end
    if (step_last && starting) begin
      run_line <= pending_line;
      run_start <= pending_start;
      run_tracking <= pending_tracking;
      run_index <= pending_index;
      run_continue <= continue_now;
    end
  end

  // ring reads, one word per two samples
  logic       ring_read_valid;
  logic       ring_read_ring;
  logic [8:0] ring_read_address;
  logic       ring_capture;
  logic [31:0] ring_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_read_valid <= 1'b0;
      ring_capture <= 1'b0;
    end else begin
      ring_read_valid <= take_now || (step_last && read_own);
      ring_capture <= ring_read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (step_last) begin
      ring_read_ring <= take_now ? next_line[4] : step_line[4];
      ring_read_address <= take_now ? {next_line[3:0], next_start[5:1]}
                                    : {step_line[3:0], ahead_position[5:1]};
    end
    if (ring_capture) begin
      ring_word <= ring_read_ring ? ring1_rdata1 : ring0_rdata1;
    end
  end

  // The prefix copy takes port 1 when the TEQ leaves it free, never in phase 1 when the intake writes.
  assign copy_read_grant = copy_read_request && !ring_read_valid && phase != 2'd1;
  assign ring0_enable1 = ring_read_valid ? !ring_read_ring : copy_read_grant && !copy_read_ring;
  assign ring1_enable1 = ring_read_valid ? ring_read_ring : copy_read_grant && copy_read_ring;
  assign ring_address1 = ring_read_valid ? ring_read_address : copy_read_address;

  // delay line, taps and shadows
  logic [15:0] sample_in;
  logic [15:0] delay [TAPS];
  logic [15:0] shadow_sample [TAPS];
  logic [15:0] tap [TAPS];
  logic [15:0] shadow_tap [TAPS];
  logic [4:0]  shadow_shift;

  assign sample_in = step_position[0] ? ring_word[31:16] : ring_word[15:0];

  always_ff @(posedge clk) begin
    if (step_last && step_active) begin
      delay[0] <= sample_in;
    end
  end

  for (genvar position = 1; position < TAPS; position++) begin : gen_delay
    always_ff @(posedge clk) begin
      if (step_last && step_active) begin
        if (starting && !continue_now) begin
          delay[position] <= shadow_sample[TAPS - position];
        end else begin
          delay[position] <= delay[position - 1];
        end
      end
    end
  end

  for (genvar index = 0; index < TAPS; index++) begin : gen_shadow
    logic load_word;

    assign load_word = delay_load_valid && delay_load_index == 4'(index / 2);

    always_ff @(posedge clk) begin
      if (load_word && !delay_load_clear) begin
        shadow_sample[index] <= (index % 2 == 1) ? state_rdata1[31:16] : state_rdata1[15:0];
      end else if (load_word) begin
        shadow_sample[index] <= 16'd0;
      end else if (swap_now) begin
        shadow_sample[index] <= delay[TAPS - 1 - index];
      end
    end

    always_ff @(posedge clk) begin
      if (taps_load_valid && taps_load_index == 4'(index / 2)) begin
        shadow_tap[index] <= (index % 2 == 1) ? taps_rdata1[31:16] : taps_rdata1[15:0];
      end
      if (step_last && starting) begin
        tap[index] <= shadow_tap[index];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (taps_load_valid && taps_load_index == 4'd15) begin
      shadow_shift <= taps_rdata1[4:0];
    end
    if (step_last && starting) begin
      run_shift <= shadow_shift;
    end
  end

  always_comb begin
    writeback_word = '0;
    for (int word = 0; word < DELAY_WORDS; word++) begin
      if (writeback_index == 4'(word)) begin
        writeback_word = {shadow_sample[2 * word + 1], shadow_sample[2 * word]};
      end
    end
  end

  // operand select, one-hot on the step cycle of the next cycle
  logic [3:0]         select;
  logic signed [15:0] operand_tap [LANES];
  logic signed [15:0] operand_sample [LANES];
  logic               operand_valid;
  logic               operand_clear;
  logic               operand_done;
  logic               operand_first;
  logic [4:0]         operand_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select <= 4'b0010;
    end else begin
      select <= 4'b0001 << (phase + 2'd3);
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_operand
    always_ff @(posedge clk) begin
      operand_tap[lane] <= ({16{select[0]}} & tap[lane])
                           | ({16{select[1]}} & tap[LANES + lane])
                           | ({16{select[2]}} & tap[2 * LANES + lane])
                           | ({16{select[3]}} & tap[3 * LANES + lane]);
      operand_sample[lane] <= ({16{select[0]}} & delay[lane])
                              | ({16{select[1]}} & delay[LANES + lane])
                              | ({16{select[2]}} & delay[2 * LANES + lane])
                              | ({16{select[3]}} & delay[3 * LANES + lane]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= active;
    end
  end

  always_ff @(posedge clk) begin
    operand_clear <= step_cycle == 2'd0;
    operand_done <= step_cycle == 2'd3;
    operand_first <= sample_index == 5'd0;
    operand_shift <= run_shift;
  end

  // partial products, one per sample nibble
  logic signed [20:0] partial [LANES][4];
  logic               partial_valid;
  logic               partial_clear;
  logic               partial_done;
  logic               partial_first;
  logic [4:0]         partial_shift;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_partial
    always_ff @(posedge clk) begin
      partial[lane][0] <= operand_tap[lane] * signed'({1'b0, operand_sample[lane][3:0]});
      partial[lane][1] <= operand_tap[lane] * signed'({1'b0, operand_sample[lane][7:4]});
      partial[lane][2] <= operand_tap[lane] * signed'({1'b0, operand_sample[lane][11:8]});
      partial[lane][3] <= operand_tap[lane] * signed'(operand_sample[lane][15:12]);
    end
  end

  // lane products: two carry-save levels and a prefix adder
  logic signed [31:0] product [LANES];
  logic               product_valid;
  logic               product_clear;
  logic               product_done;
  logic               product_first;
  logic [4:0]         product_shift;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_product
    logic [31:0] term [4];
    logic [31:0] save_sum;
    logic [31:0] save_carry;
    logic [31:0] final_sum;
    logic [31:0] final_carry;
    logic [31:0] total;

    assign term[0] = 32'(partial[lane][0]);
    assign term[1] = 32'(partial[lane][1]) << 4;
    assign term[2] = 32'(partial[lane][2]) << 8;
    assign term[3] = 32'(partial[lane][3]) << 12;
    assign save_sum = term[0] ^ term[1] ^ term[2];
    assign save_carry = ((term[0] & term[1]) | (term[0] & term[2]) | (term[1] & term[2])) << 1;
    assign final_sum = save_sum ^ save_carry ^ term[3];
    assign final_carry = ((save_sum & save_carry) | (save_sum & term[3]) | (save_carry & term[3])) << 1;

    rxfe_adder #(.WIDTH(32)) u_adder (
      .a   (final_sum),
      .b   (final_carry),
      .sum (total)
    );

    always_ff @(posedge clk) begin
      product[lane] <= total;
    end
  end

  // lane sum: carry-save over the lanes and a prefix adder
  logic [34:0] lane_term [LANES];
  logic [34:0] lane_save [LANES];
  logic [34:0] lane_carry [LANES];
  logic [34:0] lane_total;
  logic [34:0] lane_sum;
  logic        sum_valid;
  logic        sum_clear;
  logic        sum_done;
  logic        sum_first;
  logic [4:0]  sum_shift;
  logic [39:0] sum_offset;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane_term
    assign lane_term[lane] = 35'(product[lane]);
  end

  assign lane_save[1] = lane_term[0];
  assign lane_carry[1] = lane_term[1];
  for (genvar lane = 2; lane < LANES; lane++) begin : gen_lane_save
    assign lane_save[lane] = lane_save[lane - 1] ^ lane_carry[lane - 1] ^ lane_term[lane];
    assign lane_carry[lane] = ((lane_save[lane - 1] & lane_carry[lane - 1])
                               | (lane_save[lane - 1] & lane_term[lane])
                               | (lane_carry[lane - 1] & lane_term[lane])) << 1;
  end

  rxfe_adder #(.WIDTH(35)) u_lane_adder (
    .a   (lane_save[LANES - 1]),
    .b   (lane_carry[LANES - 1]),
    .sum (lane_total)
  );

  always_ff @(posedge clk) begin
    lane_sum <= lane_total;
  end

  // The accumulator starts each sample at the rounding offset, so no separate rounding add follows.
  logic [39:0] accumulator;
  logic [39:0] accumulator_base;
  logic [39:0] accumulator_next;
  logic        total_valid;
  logic        total_first;
  logic [4:0]  total_shift;

  assign accumulator_base = sum_clear ? sum_offset : accumulator;

  rxfe_adder #(.WIDTH(40)) u_accumulator_adder (
    .a   (accumulator_base),
    .b   ({{5{lane_sum[34]}}, lane_sum}),
    .sum (accumulator_next)
  );

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      accumulator <= accumulator_next;
    end
  end

  // shift and saturation
  logic signed [39:0] shifted;
  logic               shifted_valid;
  logic               shifted_first;
  logic               saturate;

  always_ff @(posedge clk) begin
    shifted <= signed'(accumulator) >>> total_shift;
  end

  assign saturate = shifted[39:15] != {25{shifted[39]}};

  // control pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
      total_valid <= 1'b0;
      shifted_valid <= 1'b0;
      y_valid <= 1'b0;
    end else begin
      partial_valid <= operand_valid;
      product_valid <= partial_valid;
      sum_valid <= product_valid;
      total_valid <= sum_valid && sum_done;
      shifted_valid <= total_valid;
      y_valid <= shifted_valid;
    end
  end

  always_ff @(posedge clk) begin
    partial_clear <= operand_clear;
    partial_done <= operand_done;
    partial_first <= operand_first;
    partial_shift <= operand_shift;
    product_clear <= partial_clear;
    product_done <= partial_done;
    product_first <= partial_first;
    product_shift <= partial_shift;
    sum_clear <= product_clear;
    sum_done <= product_done;
    sum_first <= product_first;
    sum_shift <= product_shift;
    sum_offset <= (product_shift == 5'd0) ? 40'd0 : 40'd1 << (product_shift - 5'd1);
    total_first <= sum_first;
    total_shift <= sum_shift;
    shifted_first <= total_first;
  end

  // output word and its block
  always_ff @(posedge clk) begin
    if (shifted_valid) begin
      if (saturate) begin
        y_data <= shifted[39] ? 16'h8000 : 16'h7fff;
      end else begin
        y_data <= shifted[15:0];
      end
      if (shifted_first) begin
        y_sample <= 5'd0;
        y_line <= run_line;
        y_tracking <= run_tracking;
        y_index <= run_index;
        y_continue <= run_continue;
      end else begin
        y_sample <= y_sample + 5'd1;
      end
    end
  end

endmodule
