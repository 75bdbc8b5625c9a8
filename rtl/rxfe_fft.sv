// FFT engine. Finished symbols queue in completion order. For each one, stage 1 reads z[m] and
// z[m+32] from the symbol SRAM pair and writes the first butterfly stage into a free slot of the
// two banks, and stages 2 to 6 run in place in that slot, one butterfly per cycle. The post-pass
// then reads the slot while the next symbol's stage 1 fills the other one. Both share one complex
// multiplier, the post-pass first, so stage 1 takes the cycles that the post-pass leaves.
module rxfe_fft (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         symbol_done,
  input  logic [4:0]   symbol_line,
  output logic         fft_sym_read_request,
  output logic         fft_sym_read_pair,
  output logic [8:0]   fft_sym_read_address,
  input  logic         fft_sym_read_grant,
  input  logic [127:0] sym_rdata1,
  output logic         fft_sym_write_pair,
  output logic         fft_sym_write_even_request,
  output logic [8:0]   fft_sym_write_even_address,
  output logic [31:0]  fft_sym_write_even_data,
  input  logic         fft_sym_write_even_grant,
  output logic         fft_sym_write_odd_request,
  output logic [8:0]   fft_sym_write_odd_address,
  output logic [31:0]  fft_sym_write_odd_data,
  input  logic         fft_sym_write_odd_grant,
  input  logic [5:0]   pilot_tone,
  output logic         pilot_request,
  output logic [4:0]   pilot_line,
  output logic [31:0]  pilot_data,
  input  logic         pilot_grant,
  output logic         fft_done,
  output logic [4:0]   fft_done_line,
  output logic         bank0_enable0,
  output logic         bank0_write0,
  output logic [3:0]   bank0_mask0,
  output logic [7:0]   bank0_address0,
  output logic [31:0]  bank0_wdata0,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  bank0_rdata0,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         bank0_enable1,
  output logic [7:0]   bank0_address1,
  input  logic [31:0]  bank0_rdata1,
  output logic         bank1_enable0,
  output logic         bank1_write0,
  output logic [3:0]   bank1_mask0,
  output logic [7:0]   bank1_address0,
  output logic [31:0]  bank1_wdata0,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  bank1_rdata0,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         bank1_enable1,
  output logic [7:0]   bank1_address1,
  input  logic [31:0]  bank1_rdata1
);

  typedef enum logic [2:0] {
    Idle,
    Load,
    Hold,
    Butterfly,
    Handoff
  } state_t;

  state_t      state;
  logic [4:0]  line;
  logic        slot;
  logic [2:0]  stage;
  logic [4:0]  index;
  logic        queue_valid;
  logic [4:0]  queue_line;
  logic        queue_pop;
  logic        symbol_grant;
  logic        butterfly_load;
  logic [4:0]  load_low;
  logic [4:0]  load_high;

  logic        post_idle;
  logic        post_start;
  logic        post_busy;
  logic        post_pair_load;
  logic        post_multiply;
  logic [16:0] post_x_real;
  logic [16:0] post_x_imag;
  logic [15:0] post_w_real;
  logic [15:0] post_w_imag;
  logic        post_read_load;
  logic [5:0]  post_address0;
  logic [5:0]  post_address1;

  logic        read_butterfly;
  logic [2:0]  read_stage;
  logic [4:0]  read_index;
  logic        read_slot;
  logic        capture_pair;
  logic [31:0] bank0_word;
  logic [31:0] bank1_word;
  logic [31:0] symbol_low;
  logic [31:0] symbol_high;

  logic [5:1]  pipe_valid;
  logic [2:0]  pipe_stage [1:5];
  logic [4:0]  pipe_index [1:5];
  logic        pipe_slot [1:5];
  logic        form_parity;
  logic [31:0] a_word;
  logic [31:0] b_word;
  logic [16:0] difference_real;
  logic [16:0] difference_imag;
  logic [15:0] stage_w_real;
  logic [15:0] stage_w_imag;
  logic [33:0] product_real;
  logic [33:0] product_imag;
  logic [31:0] sum_word;
  logic [31:0] difference_word;
  logic        write_parity;
  logic [4:0]  write_low;
  logic [4:0]  write_high;

  // symbol queue
  rxfe_fft_queue u_queue (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .push       (symbol_done),
    .push_line  (symbol_line),
    .pop        (queue_pop),
    .head_valid (queue_valid),
    .head_line  (queue_line)
  );

  // Butterflies run in natural order in every stage. A result is then first read at least 16 cycles
  // after its own butterfly was read, and a write is readable 7 cycles after the read that led to it,
  // so each stage follows the previous one without a bubble. Gaps in stage 1 only add margin.
  assign symbol_grant = fft_sym_read_request && fft_sym_read_grant;
  assign post_start = (state == Handoff) && post_idle;
  assign queue_pop = queue_valid && ((state == Idle) || post_start);
  assign butterfly_load = state == Butterfly;
  assign load_low = low_word(stage, index);
  assign load_high = high_word(stage, index);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      state <= Idle;
      line <= 5'd0;
      slot <= 1'b0;
      stage <= 3'd1;
      index <= 5'd0;
      fft_sym_read_request <= 1'b0;
      fft_sym_read_pair <= 1'b0;
      fft_sym_read_address <= 9'd0;
    end else begin
      case (state)
        Idle, Handoff: begin
          if (queue_pop) begin
            state <= Load;
            line <= queue_line;
            slot <= !slot;
            stage <= 3'd1;
            index <= 5'd0;
            fft_sym_read_request <= !post_pair_load;
            fft_sym_read_pair <= queue_line[4];
            fft_sym_read_address <= {queue_line[3:0], 5'd0};
          end else if (state == Handoff && post_idle) begin
            state <= Idle;
          end
        end
        Load: begin
          fft_sym_read_request <= !post_pair_load;
          if (symbol_grant) begin
            index <= index + 5'd1;
            fft_sym_read_address <= {line[3:0], index + 5'd1};
            if (index == 5'd31) begin
              fft_sym_read_request <= 1'b0;
              stage <= 3'd2;
              if (post_busy) begin
                state <= Hold;
              end else begin
                state <= Butterfly;
              end
            end
          end
        end
        Hold: begin
          if (!post_busy) begin
            state <= Butterfly;
          end
        end
        default: begin
          index <= index + 5'd1;
          if (index == 5'd31) begin
            stage <= stage + 3'd1;
            if (stage == 3'd6) begin
              state <= Handoff;
            end
          end
        end
      endcase
    end
  end

  // Bank read ports, shared by the butterflies and the post-pass. Stages 2 to 6 start only once the
  // post-pass has loaded its last entry, so neither their reads nor their products can meet it.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      bank0_enable1 <= 1'b0;
      bank0_address1 <= 8'd0;
      bank1_enable1 <= 1'b0;
      bank1_address1 <= 8'd0;
    end else begin
      bank0_enable1 <= post_read_load || butterfly_load;
      bank1_enable1 <= post_read_load || butterfly_load;
      if (post_read_load) begin
        bank0_address1 <= {2'b00, post_address0};
        bank1_address1 <= {2'b00, post_address1};
      end else if (butterfly_load) begin
        bank0_address1 <= {2'b00, slot, (^index) ? load_high : load_low};
        bank1_address1 <= {2'b00, slot, (^index) ? load_low : load_high};
      end
    end
  end

  // butterfly control, from the read cycle to the write cycle
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_butterfly <= 1'b0;
      read_stage <= 3'd1;
      read_index <= 5'd0;
      read_slot <= 1'b0;
      capture_pair <= 1'b0;
      pipe_valid <= 5'd0;
      for (int i = 1; i <= 5; i++) begin
        pipe_stage[i] <= 3'd1;
        pipe_index[i] <= 5'd0;
        pipe_slot[i] <= 1'b0;
      end
    end else begin
      read_butterfly <= butterfly_load;
      if (butterfly_load) begin
        read_stage <= stage;
        read_index <= index;
        read_slot <= slot;
      end
      capture_pair <= fft_sym_read_pair;
      pipe_valid <= {pipe_valid[4:1], symbol_grant || read_butterfly};
      pipe_stage[1] <= fft_sym_read_request ? 3'd1 : read_stage;
      pipe_index[1] <= fft_sym_read_request ? index : read_index;
      pipe_slot[1] <= fft_sym_read_request ? slot : read_slot;
      for (int i = 2; i <= 5; i++) begin
        pipe_stage[i] <= pipe_stage[i - 1];
        pipe_index[i] <= pipe_index[i - 1];
        pipe_slot[i] <= pipe_slot[i - 1];
      end
    end
  end

  // read data, registered as it arrives
  always_ff @(posedge clk_core) begin
    bank0_word <= bank0_rdata1;
    bank1_word <= bank1_rdata1;
    symbol_low <= capture_pair ? sym_rdata1[95:64] : sym_rdata1[31:0];
    symbol_high <= capture_pair ? sym_rdata1[127:96] : sym_rdata1[63:32];
  end

  // Operand A of a butterfly lies in the bank given by the parity of its index, because inserting
  // the zero bit for the span keeps the parity. Region words hold the real part in bits 15:0.
  assign form_parity = ^pipe_index[2];

  always_comb begin
    if (pipe_stage[2] == 3'd1) begin
      a_word = {symbol_low[15:0], symbol_low[31:16]};
      b_word = {symbol_high[15:0], symbol_high[31:16]};
    end else if (form_parity) begin
      a_word = bank1_word;
      b_word = bank0_word;
    end else begin
      a_word = bank0_word;
      b_word = bank1_word;
    end
  end

  rxfe_fft_butterfly u_butterfly (
    .clk             (clk_core),
    .a_word          (a_word),
    .b_word          (b_word),
    .difference_real (difference_real),
    .difference_imag (difference_imag),
    .product_real    (product_real),
    .product_imag    (product_imag),
    .sum_word        (sum_word),
    .difference_word (difference_word)
  );

  rxfe_fft_stage_twiddle u_twiddle (
    .index  (exponent(pipe_stage[2], pipe_index[2])),
    .w_real (stage_w_real),
    .w_imag (stage_w_imag)
  );

  rxfe_fft_multiply u_multiply (
    .clk    (clk_core),
    .x_real (post_multiply ? post_x_real : difference_real),
    .x_imag (post_multiply ? post_x_imag : difference_imag),
    .w_real (post_multiply ? post_w_real : stage_w_real),
    .w_imag (post_multiply ? post_w_imag : stage_w_imag),
    .p_real (product_real),
    .p_imag (product_imag)
  );

  // Stage 1 asks for no symbol read while the post-pass loads a tone pair, so the two never share a
  // multiplier cycle.
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk_core) disable iff (!rst_core_n) !(post_multiply && pipe_valid[2]));
  /* verilator lint_on SYNCASYNCNET */

  // bank writes
  assign write_parity = ^pipe_index[5];
  assign write_low = low_word(pipe_stage[5], pipe_index[5]);
  assign write_high = high_word(pipe_stage[5], pipe_index[5]);
  assign bank0_write0 = bank0_enable0;
  assign bank1_write0 = bank1_enable0;
  assign bank0_mask0 = 4'hf;
  assign bank1_mask0 = 4'hf;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      bank0_enable0 <= 1'b0;
      bank0_address0 <= 8'd0;
      bank1_enable0 <= 1'b0;
      bank1_address0 <= 8'd0;
    end else begin
      bank0_enable0 <= pipe_valid[5];
      bank1_enable0 <= pipe_valid[5];
      bank0_address0 <= {2'b00, pipe_slot[5], write_parity ? write_high : write_low};
      bank1_address0 <= {2'b00, pipe_slot[5], write_parity ? write_low : write_high};
    end
  end

  always_ff @(posedge clk_core) begin
    bank0_wdata0 <= write_parity ? difference_word : sum_word;
    bank1_wdata0 <= write_parity ? sum_word : difference_word;
  end

  // post-pass
  rxfe_fft_post u_post (
    .clk                        (clk_core),
    .rst_n                      (rst_core_n),
    .start                      (post_start),
    .start_line                 (line),
    .start_slot                 (slot),
    .idle                       (post_idle),
    .loading                    (post_busy),
    .pair_load                  (post_pair_load),
    .read_load                  (post_read_load),
    .read_address0              (post_address0),
    .read_address1              (post_address1),
    .bank0_word                 (bank0_word),
    .bank1_word                 (bank1_word),
    .multiply_valid             (post_multiply),
    .multiply_x_real            (post_x_real),
    .multiply_x_imag            (post_x_imag),
    .multiply_w_real            (post_w_real),
    .multiply_w_imag            (post_w_imag),
    .product_real               (product_real),
    .product_imag               (product_imag),
    .pilot_tone                 (pilot_tone),
    .fft_sym_write_pair         (fft_sym_write_pair),
    .fft_sym_write_even_request (fft_sym_write_even_request),
    .fft_sym_write_even_address (fft_sym_write_even_address),
    .fft_sym_write_even_data    (fft_sym_write_even_data),
    .fft_sym_write_even_grant   (fft_sym_write_even_grant),
    .fft_sym_write_odd_request  (fft_sym_write_odd_request),
    .fft_sym_write_odd_address  (fft_sym_write_odd_address),
    .fft_sym_write_odd_data     (fft_sym_write_odd_data),
    .fft_sym_write_odd_grant    (fft_sym_write_odd_grant),
    .pilot_request              (pilot_request),
    .pilot_line                 (pilot_line),
    .pilot_data                 (pilot_data),
    .pilot_grant                (pilot_grant),
    .fft_done                   (fft_done),
    .fft_done_line              (fft_done_line)
  );

  // Bank word of operand A: its FFT address is the butterfly index with a zero bit inserted at
  // the span, and the bank word drops address bit 0.
  function automatic logic [4:0] low_word(input logic [2:0] stage_number, input logic [4:0] butterfly);
    case (stage_number)
      3'd1: return {1'b0, butterfly[4:1]};
      3'd2: return {butterfly[4], 1'b0, butterfly[3:1]};
      3'd3: return {butterfly[4:3], 1'b0, butterfly[2:1]};
      3'd4: return {butterfly[4:2], 1'b0, butterfly[1]};
      3'd5: return {butterfly[4:1], 1'b0};
      default: return butterfly;
    endcase
  endfunction

  // operand B, one span above A
  function automatic logic [4:0] high_word(input logic [2:0] stage_number, input logic [4:0] butterfly);
    case (stage_number)
      3'd1: return {1'b1, butterfly[4:1]};
      3'd2: return {butterfly[4], 1'b1, butterfly[3:1]};
      3'd3: return {butterfly[4:3], 1'b1, butterfly[2:1]};
      3'd4: return {butterfly[4:2], 1'b1, butterfly[1]};
      3'd5: return {butterfly[4:1], 1'b1};
      default: return butterfly;
    endcase
  endfunction

  // twiddle exponent e = (a mod span) << (stage - 1)
  function automatic logic [4:0] exponent(input logic [2:0] stage_number, input logic [4:0] butterfly);
    case (stage_number)
      3'd1: return butterfly;
      3'd2: return {butterfly[3:0], 1'b0};
      3'd3: return {butterfly[2:0], 2'b00};
      3'd4: return {butterfly[1:0], 3'b000};
      3'd5: return {butterfly[0], 4'b0000};
      default: return 5'd0;
    endcase
  endfunction

endmodule
