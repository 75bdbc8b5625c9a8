// Symbol writer and symbol SRAM port arbitration.
// TEQ outputs are packed two to a word into the line's symbol region. In training the old word is read
// first, which gives the sync unit d[n] with y[n]; each (y, d) pair is then held with the divider phase
// so that exactly one clk_h edge sees it. After a tracking symbol's last word the FFT is told that the
// symbol is complete. Port 1 of the four SRAMs serves read-before-write, FFT stage 1 and the tone drain,
// port 0 serves TEQ output and the FFT post-pass, in that order.
module rxfe_symwr (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   phase,
  input  logic         y_valid,
  input  logic [15:0]  y_data,
  input  logic [4:0]   y_line,
  input  logic         y_tracking,
  input  logic [1:0]   y_index,
  input  logic [4:0]   y_sample,
  input  logic         y_continue,
  input  logic         close_request,
  input  logic [4:0]   close_line,
  output logic         sync_valid,
  output logic [15:0]  sync_y,
  output logic [15:0]  sync_d,
  output logic         sync_first,
  output logic         sync_last,
  output logic         sync_continue,
  output logic         sync_tracking,
  output logic         sync_block0,
  output logic         symbol_done,
  output logic [4:0]   symbol_line,
  input  logic         fft_sym_read_request,
  input  logic         fft_sym_read_pair,
  input  logic [8:0]   fft_sym_read_address,
  output logic         fft_sym_read_grant,
  input  logic         tone_sym_read_request,
  input  logic         tone_sym_read_pair,
  input  logic [8:0]   tone_sym_read_address,
  output logic         tone_sym_read_grant,
  input  logic         fft_sym_write_pair,
  input  logic         fft_sym_write_even_request,
  input  logic [8:0]   fft_sym_write_even_address,
  input  logic [31:0]  fft_sym_write_even_data,
  output logic         fft_sym_write_even_grant,
  input  logic         fft_sym_write_odd_request,
  input  logic [8:0]   fft_sym_write_odd_address,
  input  logic [31:0]  fft_sym_write_odd_data,
  output logic         fft_sym_write_odd_grant,
  input  logic [127:0] sym_rdata1,
  output logic [3:0]   sym_enable0,
  output logic [35:0]  sym_address0,
  output logic [127:0] sym_wdata0,
  output logic [3:0]   sym_enable1,
  output logic [35:0]  sym_address1
);

  // region word of the incoming output
  logic [5:0] word;
  logic [8:0] word_address;

  assign word = {y_index, y_sample[4:1]};
  assign word_address = {y_line[3:0], word[4:0]};

  // read-before-write and packed write requests
  logic        read_valid;
  logic        read_pair;
  logic        read_odd;
  logic [8:0]  read_address;
  logic        read_capture;
  logic        capture_odd;
  logic [31:0] old_word [2];
  logic        write_valid;
  logic [1:0]  write_memory;
  logic [8:0]  write_address;
  logic [31:0] write_data;
  logic [15:0] even_data;
  logic        symbol_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_capture <= 1'b0;
      write_valid <= 1'b0;
      symbol_end <= 1'b0;
    end else begin
      read_valid <= y_valid && !y_sample[0] && !y_tracking;
      read_capture <= read_valid;
      write_valid <= y_valid && y_sample[0];
      symbol_end <= y_valid && y_tracking && y_index == 2'd3 && y_sample == 5'd31;
    end
  end

  always_ff @(posedge clk) begin
    if (y_valid && !y_sample[0]) begin
      even_data <= y_data;
      read_pair <= y_line[4];
      read_odd <= word[5];
      read_address <= word_address;
    end
    if (y_valid && y_sample[0]) begin
      write_memory <= {y_line[4], word[5]};
      write_address <= word_address;
      write_data <= {y_data, even_data};
    end
    if (read_valid) begin
      capture_odd <= read_odd;
    end
    if (read_capture) begin
      old_word[0] <= capture_odd ? sym_rdata1[63:32] : sym_rdata1[31:0];
      old_word[1] <= capture_odd ? sym_rdata1[127:96] : sym_rdata1[95:64];
    end
  end

  // stream to the sync unit, three cycles behind the TEQ output
  logic [2:0]  stream_valid;
  logic [15:0] stream_y [3];
  logic [2:0]  stream_odd;
  logic [2:0]  stream_pair;
  logic [2:0]  stream_first;
  logic [2:0]  stream_last;
  logic [2:0]  stream_continue;
  logic [2:0]  stream_tracking;
  logic [2:0]  stream_block0;
  logic [31:0] stream_old;
  logic [15:0] stream_d;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_valid <= 3'd0;
    end else begin
      stream_valid <= {stream_valid[1:0], y_valid};
    end
  end

  always_ff @(posedge clk) begin
    stream_y[0] <= y_data;
    stream_y[1] <= stream_y[0];
    stream_y[2] <= stream_y[1];
    stream_odd <= {stream_odd[1:0], y_sample[0]};
    stream_pair <= {stream_pair[1:0], y_line[4]};
    stream_first <= {stream_first[1:0], y_sample == 5'd0};
    stream_last <= {stream_last[1:0], y_sample == 5'd31};
    stream_continue <= {stream_continue[1:0], y_continue};
    stream_tracking <= {stream_tracking[1:0], y_tracking};
    stream_block0 <= {stream_block0[1:0], y_index == 2'd0};
  end

  assign stream_old = stream_pair[2] ? old_word[1] : old_word[0];
  assign stream_d = stream_tracking[2] ? 16'd0 : stream_odd[2] ? stream_old[31:16] : stream_old[15:0];

  // A pair waits in the hold register for a cycle in phase 0 or 2, and is then presented for two core
  // cycles, across exactly one clk_h rising edge.
  logic        hold_valid;
  logic [15:0] hold_y;
  logic [15:0] hold_d;
  logic        hold_first;
  logic        hold_last;
  logic        hold_continue;
  logic        hold_tracking;
  logic        hold_block0;
  logic        present;

  assign present = phase == 2'd0 || phase == 2'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      sync_valid <= 1'b0;
    end else begin
      if (stream_valid[2]) begin
        hold_valid <= 1'b1;
      end else if (present) begin
        hold_valid <= 1'b0;
      end
      if (present) begin
        sync_valid <= hold_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stream_valid[2]) begin
      hold_y <= stream_y[2];
      hold_d <= stream_d;
      hold_first <= stream_first[2];
      hold_last <= stream_last[2];
      hold_continue <= stream_continue[2];
      hold_tracking <= stream_tracking[2];
      hold_block0 <= stream_block0[2];
    end
    if (present) begin
      sync_y <= hold_y;
      sync_d <= hold_d;
      sync_first <= hold_first;
      sync_last <= hold_last;
      sync_continue <= hold_continue;
      sync_tracking <= hold_tracking;
      sync_block0 <= hold_block0;
    end
  end

  // symbol complete, after its last write has landed; a symbol whose last block was dropped closes too
  logic [1:0] done_delay;
  logic [4:0] done_line [2];
  logic       close_pending;
  logic [4:0] close_pending_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_delay <= 2'd0;
      symbol_done <= 1'b0;
      close_pending <= 1'b0;
    end else begin
      done_delay <= {done_delay[0], symbol_end};
      symbol_done <= done_delay[1] || close_pending;
      if (close_request) begin
        close_pending <= 1'b1;
      end else if (!done_delay[1]) begin
        close_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (y_valid) begin
      done_line[0] <= y_line;
    end
    done_line[1] <= done_line[0];
    if (close_request) begin
      close_pending_line <= close_line;
    end
    symbol_line <= done_delay[1] ? done_line[1] : close_pending_line;
  end

  // port 1: read-before-write, FFT stage 1, tone drain
  logic [1:0] read_pair_rbw;
  logic [1:0] read_pair_fft;
  logic [1:0] read_pair_tone;

  for (genvar pair = 0; pair < 2; pair++) begin : gen_read_port
    assign read_pair_rbw[pair] = read_valid && read_pair == pair[0];
    assign read_pair_fft[pair] = fft_sym_read_request && fft_sym_read_pair == pair[0];
    assign read_pair_tone[pair] = tone_sym_read_request && tone_sym_read_pair == pair[0];

    for (genvar half = 0; half < 2; half++) begin : gen_memory
      assign sym_enable1[2 * pair + half] = read_pair_rbw[pair] || read_pair_fft[pair] || read_pair_tone[pair];
      assign sym_address1[9 * (2 * pair + half) +: 9] = read_pair_rbw[pair] ? read_address
                                                        : read_pair_fft[pair] ? fft_sym_read_address
                                                        : tone_sym_read_address;
    end
  end

  assign fft_sym_read_grant = fft_sym_read_request && !read_pair_rbw[fft_sym_read_pair];
  assign tone_sym_read_grant = tone_sym_read_request && !read_pair_rbw[tone_sym_read_pair]
                               && !read_pair_fft[tone_sym_read_pair];

  // port 0: TEQ output, FFT post-pass
  logic [3:0] write_teq;
  logic [3:0] write_fft;

  for (genvar memory = 0; memory < 4; memory++) begin : gen_write_port
    assign write_teq[memory] = write_valid && write_memory == 2'(memory);
    if (memory % 2 == 0) begin : gen_even
      assign write_fft[memory] = fft_sym_write_even_request && fft_sym_write_pair == memory[1];
      assign sym_address0[9 * memory +: 9] = write_teq[memory] ? write_address : fft_sym_write_even_address;
      assign sym_wdata0[32 * memory +: 32] = write_teq[memory] ? write_data : fft_sym_write_even_data;
    end else begin : gen_odd
      assign write_fft[memory] = fft_sym_write_odd_request && fft_sym_write_pair == memory[1];
      assign sym_address0[9 * memory +: 9] = write_teq[memory] ? write_address : fft_sym_write_odd_address;
      assign sym_wdata0[32 * memory +: 32] = write_teq[memory] ? write_data : fft_sym_write_odd_data;
    end
    assign sym_enable0[memory] = write_teq[memory] || write_fft[memory];
  end

  assign fft_sym_write_even_grant = fft_sym_write_even_request
                                    && !write_teq[{fft_sym_write_pair, 1'b0}];
  assign fft_sym_write_odd_grant = fft_sym_write_odd_request
                                   && !write_teq[{fft_sym_write_pair, 1'b1}];

endmodule
