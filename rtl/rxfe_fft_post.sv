// Post-pass of one symbol. Each of its 33 entries reads one word from each bank and forms the
// tones X[k] and X[64-k] of one pair from Z[k] and Z[64-k]. Pairs that share a bank come last:
// their first words are held while the second ones are read, and the second pair of each such
// read is formed with the next entry. Tones wait in four-word buffers for the even and odd write
// channels, and the pilot tone goes to the state SRAM before fft_done is pulsed with the line.
module rxfe_fft_post (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [4:0]  start_line,
  input  logic        start_slot,
  output logic        idle,
  output logic        loading,
  output logic        pair_load,
  output logic        read_load,
  output logic [5:0]  read_address0,
  output logic [5:0]  read_address1,
  input  logic [31:0] bank0_word,
  input  logic [31:0] bank1_word,
  output logic        multiply_valid,
  output logic [16:0] multiply_x_real,
  output logic [16:0] multiply_x_imag,
  output logic [15:0] multiply_w_real,
  output logic [15:0] multiply_w_imag,
  input  logic [33:0] product_real,
  input  logic [33:0] product_imag,
  input  logic [5:0]  pilot_tone,
  output logic        fft_sym_write_pair,
  output logic        fft_sym_write_even_request,
  output logic [8:0]  fft_sym_write_even_address,
  output logic [31:0] fft_sym_write_even_data,
  input  logic        fft_sym_write_even_grant,
  output logic        fft_sym_write_odd_request,
  output logic [8:0]  fft_sym_write_odd_address,
  output logic [31:0] fft_sym_write_odd_data,
  input  logic        fft_sym_write_odd_grant,
  output logic        pilot_request,
  output logic [4:0]  pilot_line,
  output logic [31:0] pilot_data,
  input  logic        pilot_grant,
  output logic        fft_done,
  output logic [4:0]  fft_done_line
);

  logic        active;
  logic        slot;
  logic [5:0]  entry;
  logic [5:0]  pilot_index;
  logic        pilot_done;
  logic        load;
  logic        credit;
  // bit 5 of a Z index becomes FFT address bit 0, which only picks the bank
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0] points;
  /* verilator lint_on UNUSEDSIGNAL */

  logic        read_valid;
  logic [5:0]  read_entry;
  logic        capture_valid;
  logic [5:0]  capture_entry;
  logic        form_valid;
  logic [5:0]  form_entry;

  logic        form_cross;
  logic        form_close;
  logic        form_open;
  logic        form_op;
  logic [5:0]  capture_tone;
  logic [5:0]  form_tone;
  logic        form_nyquist;
  logic [31:0] held0;
  logic [31:0] held1;
  logic [31:0] deferred;
  logic [31:0] zk_word;
  logic [31:0] zm_word;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [16:0] dc_real;
  logic [16:0] dc_imag;
  logic [5:0]  even_tone;
  logic [5:0]  odd_tone;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        dc_imag_high;
  logic [31:0] dc_word;

  logic [3:0]  op_valid;
  logic [5:0]  op_tone [4];
  logic [31:0] tone_word;
  logic [31:0] mirror_word;
  logic [5:0]  mirror_tone;
  logic        even_push;
  logic [31:0] even_push_word;
  logic        odd_push;

  logic        even_empty;
  logic        odd_empty;
  logic        even_pop;
  logic        odd_pop;
  logic [5:0]  even_entry;
  logic [5:0]  odd_entry;
  logic [4:0]  odd_word;
  logic [2:0]  even_outstanding;
  logic [2:0]  odd_outstanding;
  logic [4:0]  line;

  // entry loading
  assign idle = !active;
  assign loading = active && (entry != 6'd33);
  assign credit = !even_outstanding[2] && !odd_outstanding[2];
  assign load = active && (entry <= 6'd32) && ((entry == 6'd22) || credit);
  assign read_load = load && !entry[5];
  assign pair_load = load && (entry != 6'd22);
  assign points = read_points(entry[4:0]);
  assign read_address0 = {slot, bank_word(points[10:6])};
  assign read_address1 = {slot, bank_word(points[4:0])};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      slot <= 1'b0;
      line <= 5'd0;
      entry <= 6'd0;
      pilot_index <= 6'd0;
    end else begin
      if (start) begin
        active <= 1'b1;
        slot <= start_slot;
        line <= start_line;
        entry <= 6'd0;
        pilot_index <= pilot_tone;
      end else begin
        if (load) begin
          entry <= entry + 6'd1;
        end
        if (fft_done) begin
          active <= 1'b0;
        end
      end
    end
  end

  // entry pipeline: read, capture, form
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_entry <= 6'd0;
      capture_valid <= 1'b0;
      capture_entry <= 6'd0;
      form_valid <= 1'b0;
      form_entry <= 6'd0;
    end else begin
      read_valid <= load;
      read_entry <= entry;
      capture_valid <= read_valid;
      capture_entry <= read_entry;
      form_valid <= capture_valid;
      form_entry <= capture_entry;
    end
  end

  // operand pairing, with the tone looked up a cycle ahead
  rxfe_fft_order u_form_order (
    .entry (capture_entry),
    .tone  (capture_tone)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      form_tone <= 6'd0;
    end else begin
      form_tone <= capture_tone;
    end
  end

  assign form_cross = form_entry < 6'd22;
  assign form_close = !form_cross && form_entry[0];
  assign form_open = !form_cross && !form_close && (form_entry != 6'd32);
  assign form_op = form_valid && (form_entry != 6'd22);
  assign form_nyquist = form_tone[5];

  always_comb begin
    if (form_cross) begin
      if (form_nyquist) begin
        zk_word = bank1_word;
        zm_word = bank1_word;
      end else if (^form_tone) begin
        zk_word = bank1_word;
        zm_word = bank0_word;
      end else begin
        zk_word = bank0_word;
        zm_word = bank1_word;
      end
    end else if (form_close) begin
      zk_word = held0;
      zm_word = bank0_word;
    end else begin
      zk_word = held1;
      zm_word = deferred;
    end
  end

  always_ff @(posedge clk) begin
    if (form_valid && form_open) begin
      held0 <= bank0_word;
      held1 <= bank1_word;
    end
    if (form_valid && form_close) begin
      deferred <= bank1_word;
    end
  end

  // tone 0 carries DC and Nyquist, straight from Z[0]
  assign dc_real = {bank0_word[31], bank0_word[31:16]} + {bank0_word[15], bank0_word[15:0]} + 17'd1;
  assign dc_imag = {bank0_word[31], bank0_word[31:16]} - {bank0_word[15], bank0_word[15:0]} + 17'd1;
  // Only Z[0] = (32767, -32768) takes the Nyquist half past 16 bits, and its 17-bit difference
  // then wraps negative, so that case saturates. The DC half always fits.
  assign dc_imag_high = !bank0_word[31] && bank0_word[15] && dc_imag[16];
  assign dc_word = {dc_real[16:1], dc_imag_high ? 16'h7fff : dc_imag[16:1]};

  // tone pairs, with G times W(128, k) on the shared multiplier
  assign multiply_valid = form_op;

  rxfe_fft_post_twiddle u_twiddle (
    .index  (form_tone[4:0]),
    .w_real (multiply_w_real),
    .w_imag (multiply_w_imag)
  );

  rxfe_fft_split u_split (
    .clk         (clk),
    .zk_word     (zk_word),
    .zm_word     (zm_word),
    .g_real      (multiply_x_real),
    .g_imag      (multiply_x_imag),
    .t_real      (product_real),
    .t_imag      (product_imag),
    .tone_word   (tone_word),
    .mirror_word (mirror_word)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid <= 4'd0;
      for (int i = 0; i < 4; i++) begin
        op_tone[i] <= 6'd0;
      end
    end else begin
      op_valid <= {op_valid[2:0], form_op};
      op_tone[0] <= form_tone;
      for (int i = 1; i < 4; i++) begin
        op_tone[i] <= op_tone[i - 1];
      end
    end
  end

  // Tone 0 is queued as soon as Z[0] is read, ahead of the other even tones, and the k = 32 pair
  // queues only X[32] on the odd channel.
  assign mirror_tone = 6'd0 - op_tone[3];
  assign even_push = (form_op && form_nyquist) || (op_valid[3] && !op_tone[3][5]);
  assign even_push_word = (form_op && form_nyquist) ? dc_word : tone_word;
  assign odd_push = op_valid[3];

  rxfe_fft_tone_buffer u_even_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (even_push),
    .push_word (even_push_word),
    .pop       (even_pop),
    .empty     (even_empty),
    .head_word (fft_sym_write_even_data)
  );

  rxfe_fft_tone_buffer u_odd_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (odd_push),
    .push_word (mirror_word),
    .pop       (odd_pop),
    .empty     (odd_empty),
    .head_word (fft_sym_write_odd_data)
  );

  // write channels
  rxfe_fft_order u_even_order (
    .entry (even_entry),
    .tone  (even_tone)
  );

  rxfe_fft_order u_odd_order (
    .entry (odd_entry),
    .tone  (odd_tone)
  );

  assign odd_word = 5'd0 - odd_tone[4:0];
  assign fft_sym_write_pair = line[4];
  assign fft_sym_write_even_request = !even_empty;
  assign fft_sym_write_even_address = {line[3:0], even_tone[4:0]};
  assign fft_sym_write_odd_request = !odd_empty;
  assign fft_sym_write_odd_address = {line[3:0], odd_word};
  assign even_pop = !even_empty && fft_sym_write_even_grant;
  assign odd_pop = !odd_empty && fft_sym_write_odd_grant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_entry <= 6'd0;
      odd_entry <= 6'd0;
    end else begin
      if (start) begin
        even_entry <= 6'd0;
        odd_entry <= 6'd0;
      end else begin
        if (even_pop) begin
          even_entry <= (even_entry == 6'd21) ? 6'd23 : even_entry + 6'd1;
        end
        if (odd_pop) begin
          odd_entry <= (odd_entry == 6'd21) ? 6'd23 : odd_entry + 6'd1;
        end
      end
    end
  end

  // Every tone pair counts against both buffers from its load until its word is written, so the
  // buffers never overflow while a write channel is held off.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_outstanding <= 3'd0;
      odd_outstanding <= 3'd0;
    end else begin
      even_outstanding <= even_outstanding + 3'(pair_load) - 3'(even_pop);
      odd_outstanding <= odd_outstanding + 3'(pair_load) - 3'(odd_pop);
    end
  end

  // pilot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pilot_request <= 1'b0;
      pilot_done <= 1'b0;
      pilot_data <= 32'd0;
    end else begin
      if (start) begin
        pilot_done <= 1'b0;
      end else if (pilot_request && pilot_grant) begin
        pilot_request <= 1'b0;
        pilot_done <= 1'b1;
      end
      if (form_op && form_nyquist && (pilot_index == 6'd0)) begin
        pilot_request <= 1'b1;
        pilot_data <= dc_word;
      end else if (op_valid[3] && !op_tone[3][5] && (op_tone[3] == pilot_index)) begin
        pilot_request <= 1'b1;
        pilot_data <= tone_word;
      end else if (op_valid[3] && (mirror_tone == pilot_index)) begin
        pilot_request <= 1'b1;
        pilot_data <= mirror_word;
      end
    end
  end

  assign pilot_line = line;

  // done once every tone and the pilot are written
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fft_done <= 1'b0;
      fft_done_line <= 5'd0;
    end else begin
      fft_done <= active && !fft_done && (entry == 6'd33) && (even_outstanding == 3'd0)
                  && (odd_outstanding == 3'd0) && pilot_done;
      fft_done_line <= line;
    end
  end

  // bank word of Z[point]: bits 1 to 5 of its bit-reversed FFT address
  function automatic logic [4:0] bank_word(input logic [4:0] point);
    return {point[0], point[1], point[2], point[3], point[4]};
  endfunction

  // Z indices read from bank 0 and bank 1 at each entry
  function automatic logic [11:0] read_points(input logic [4:0] index);
    case (index)
      5'd0: return {6'd0, 6'd32};
      5'd1: return {6'd60, 6'd4};
      5'd2: return {6'd12, 6'd52};
      5'd3: return {6'd48, 6'd16};
      5'd4: return {6'd20, 6'd44};
      5'd5: return {6'd36, 6'd28};
      5'd6: return {6'd3, 6'd61};
      5'd7: return {6'd29, 6'd35};
      5'd8: return {6'd51, 6'd13};
      5'd9: return {6'd45, 6'd19};
      5'd10: return {6'd53, 6'd11};
      5'd11: return {6'd43, 6'd21};
      5'd12: return {6'd5, 6'd59};
      5'd13: return {6'd27, 6'd37};
      5'd14: return {6'd57, 6'd7};
      5'd15: return {6'd39, 6'd25};
      5'd16: return {6'd9, 6'd55};
      5'd17: return {6'd23, 6'd41};
      5'd18: return {6'd15, 6'd49};
      5'd19: return {6'd17, 6'd47};
      5'd20: return {6'd63, 6'd1};
      5'd21: return {6'd33, 6'd31};
      5'd22: return {6'd6, 6'd2};
      5'd23: return {6'd58, 6'd62};
      5'd24: return {6'd10, 6'd14};
      5'd25: return {6'd54, 6'd50};
      5'd26: return {6'd18, 6'd22};
      5'd27: return {6'd46, 6'd42};
      5'd28: return {6'd30, 6'd26};
      5'd29: return {6'd34, 6'd38};
      5'd30: return {6'd24, 6'd8};
      default: return {6'd40, 6'd56};
    endcase
  endfunction

endmodule
