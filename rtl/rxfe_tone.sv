// Tone drain. Regions that the FFT has finished queue in completion order, and a reader on
// clk_core reads each one's 64 words over symbol port 1 into an 8-entry FIFO, then frees the
// region. A stage register hands one tone per clk_h cycle to the bus registers on clk_h.
// A cut stops the region being read, or skips a queued one, and reports the tones it loses.
module rxfe_tone (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_h,
  input  logic         rst_h_n,
  input  logic [1:0]   phase,
  input  logic         fft_done,
  input  logic [4:0]   fft_done_line,
  input  logic         cut_request,
  input  logic [4:0]   cut_line,
  output logic         tone_sym_read_request,
  output logic         tone_sym_read_pair,
  output logic [8:0]   tone_sym_read_address,
  input  logic         tone_sym_read_grant,
  input  logic [127:0] sym_rdata1,
  output logic         region_free,
  output logic [4:0]   region_free_line,
  output logic         dropped_valid,
  output logic [6:0]   dropped_count,
  output logic         tone_valid,
  output logic [31:0]  tone_data,
  output logic [5:0]   tone_index,
  output logic [4:0]   tone_line,
  output logic         tone_first,
  output logic         tone_last,
  input  logic         tone_ready
);

  localparam int FifoDepth = 8;

  logic       head_valid;
  logic [4:0] head_line;
  logic       head_cut;
  logic       cut_queued;
  logic       pop;

  logic       active;
  logic [4:0] drain_line;
  logic [5:0] word;
  logic [3:0] reserved;
  logic       grant;
  logic       last_grant;
  logic       cut_drain;
  logic       cut_pending_free;

  logic       read1_valid;
  logic       read1_last;
  logic [5:0] read1_index;
  logic [4:0] read1_line;
  logic       read2_valid;
  logic [5:0] read2_index;
  logic [4:0] read2_line;
  logic [63:0] capture;

  logic [31:0] fifo_data [FifoDepth];
  logic [5:0]  fifo_index [FifoDepth];
  logic [4:0]  fifo_line [FifoDepth];
  logic [3:0]  fifo_write_pointer;
  logic [3:0]  fifo_read_pointer;
  logic        fifo_empty;

  logic        stage_valid;
  logic [31:0] stage_data;
  logic [5:0]  stage_index;
  logic [4:0]  stage_line;
  logic        stage_first;
  logic        stage_last;
  logic        stage_taken;
  logic        stage_slot;
  logic        stage_open;
  logic        stage_load;

  // region queue
  rxfe_tone_queue u_queue (
    .clk         (clk_core),
    .rst_n       (rst_core_n),
    .push        (fft_done),
    .push_line   (fft_done_line),
    .cut_request (cut_request),
    .cut_line    (cut_line),
    .pop         (pop),
    .head_valid  (head_valid),
    .head_line   (head_line),
    .head_cut    (head_cut),
    .cut_queued  (cut_queued)
  );

  assign pop = head_valid && !active;

  // symbol port 1 requests
  assign tone_sym_read_request = active && (reserved != 4'(FifoDepth));
  assign tone_sym_read_pair = drain_line[4];
  assign tone_sym_read_address = {drain_line[3:0], word[4:0]};

  assign grant = tone_sym_read_request && tone_sym_read_grant;
  assign last_grant = grant && (word == 6'd63);
  assign cut_drain = cut_request && active && (cut_line == drain_line);
  assign cut_pending_free = cut_request && read1_last && (cut_line == read1_line);

  // region being read
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      active <= 1'b0;
      drain_line <= 5'd0;
      word <= 6'd0;
    end else begin
      if (pop) begin
        active <= !head_cut;
        drain_line <= head_line;
        word <= 6'd0;
      end else begin
        if (cut_drain || last_grant) begin
          active <= 1'b0;
        end
        if (grant) begin
          word <= word + 6'd1;
        end
      end
    end
  end

  // Words granted in the cycle of a cut are still delivered, so they are not counted as dropped
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      dropped_valid <= 1'b0;
      dropped_count <= 7'd0;
    end else begin
      dropped_valid <= cut_queued || cut_drain;
      if (cut_queued) begin
        dropped_count <= 7'd64;
      end else begin
        dropped_count <= 7'd64 - {1'b0, word} - {6'd0, grant};
      end
    end
  end

  // A cut that arrives before the free pulse still withholds it
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      region_free <= 1'b0;
      region_free_line <= 5'd0;
    end else begin
      region_free <= read1_last && !cut_pending_free;
      region_free_line <= read1_line;
    end
  end

  // read pipeline
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read1_valid <= 1'b0;
      read1_last <= 1'b0;
      read1_index <= 6'd0;
      read1_line <= 5'd0;
      read2_valid <= 1'b0;
      read2_index <= 6'd0;
      read2_line <= 5'd0;
    end else begin
      read1_valid <= grant;
      read1_last <= last_grant && !cut_drain;
      read1_index <= word;
      read1_line <= drain_line;
      read2_valid <= read1_valid;
      read2_index <= read1_index;
      read2_line <= read1_line;
    end
  end

  // SRAM read data goes straight into this register, so only the pair is selected here
  always_ff @(posedge clk_core) begin
    capture <= read1_line[4] ? sym_rdata1[127:64] : sym_rdata1[63:0];
  end

  // FIFO write
  always_ff @(posedge clk_core) begin
    if (read2_valid) begin
      fifo_data[fifo_write_pointer[2:0]] <= read2_index[5] ? capture[63:32] : capture[31:0];
      fifo_index[fifo_write_pointer[2:0]] <= read2_index;
      fifo_line[fifo_write_pointer[2:0]] <= read2_line;
    end
  end

  assign fifo_empty = fifo_write_pointer == fifo_read_pointer;

  // The stage changes only at the core edge that follows a clk_h edge, so the bus registers
  // always see it settled for a full core period. stage_taken is read in that same cycle.
  assign stage_slot = (phase == 2'd0) || (phase == 2'd2);
  assign stage_open = !stage_valid || stage_taken;
  assign stage_load = stage_slot && stage_open && !fifo_empty;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      fifo_write_pointer <= 4'd0;
      fifo_read_pointer <= 4'd0;
      reserved <= 4'd0;
      stage_valid <= 1'b0;
    end else begin
      if (read2_valid) begin
        fifo_write_pointer <= fifo_write_pointer + 4'd1;
      end
      if (stage_load) begin
        fifo_read_pointer <= fifo_read_pointer + 4'd1;
      end
      reserved <= reserved + {3'd0, grant} - {3'd0, stage_load};
      if (stage_slot && stage_open) begin
        stage_valid <= !fifo_empty;
      end
    end
  end

  // stage register
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      stage_data <= 32'd0;
      stage_index <= 6'd0;
      stage_line <= 5'd0;
      stage_first <= 1'b0;
      stage_last <= 1'b0;
    end else if (stage_load) begin
      stage_data <= fifo_data[fifo_read_pointer[2:0]];
      stage_index <= fifo_index[fifo_read_pointer[2:0]];
      stage_line <= fifo_line[fifo_read_pointer[2:0]];
      stage_first <= fifo_index[fifo_read_pointer[2:0]] == 6'd0;
      stage_last <= fifo_index[fifo_read_pointer[2:0]] == 6'd63;
    end
  end

  // tone bus on clk_h
  rxfe_tone_bus u_bus (
    .clk         (clk_h),
    .rst_n       (rst_h_n),
    .stage_valid (stage_valid),
    .stage_data  (stage_data),
    .stage_index (stage_index),
    .stage_line  (stage_line),
    .stage_first (stage_first),
    .stage_last  (stage_last),
    .stage_taken (stage_taken),
    .tone_valid  (tone_valid),
    .tone_data   (tone_data),
    .tone_index  (tone_index),
    .tone_line   (tone_line),
    .tone_first  (tone_first),
    .tone_last   (tone_last),
    .tone_ready  (tone_ready)
  );

endmodule
