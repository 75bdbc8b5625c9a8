// RXFE upstream receive front end: TEQ, symbol sync and 128-point real FFT for 32 lines
module rxfe #(
  parameter int LANES = 3
) (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  output logic        afe_clk,
  input  logic        afe_frame,
  input  logic        afe_valid,
  input  logic [15:0] afe_data,

  output logic        tone_clk,
  output logic        tone_valid,
  output logic [31:0] tone_data,
  output logic [5:0]  tone_index,
  output logic [4:0]  tone_line,
  output logic        tone_first,
  output logic        tone_last,
  input  logic        tone_ready,

  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [12:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        irq
);

  // Scan chains are stitched after placement; until then the outputs are tied low
  // and the scan inputs and enable have no load.
  assign scan_out = 8'h00;

  // clocks and resets
  logic       clk_h;
  logic       clk_q;
  logic       clk_ahb;
  logic       rst_core_n;
  logic       rst_h_n;
  logic       rst_q_n;
  logic [1:0] phase;

  rxfe_clkgen u_clkgen (
    .clk_core   (clk_core),
    .hclk       (hclk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .clk_h      (clk_h),
    .clk_q      (clk_q),
    .tone_clk   (tone_clk),
    .afe_clk    (afe_clk),
    .clk_ahb    (clk_ahb),
    .rst_core_n (rst_core_n),
    .rst_h_n    (rst_h_n),
    .rst_q_n    (rst_q_n),
    .phase      (phase)
  );

  // configuration
  logic [31:0] line_enable;
  logic [3:0]  lock_symbols;
  logic [5:0]  pilot_tone;
  logic [31:0] sync_threshold;
  logic [15:0] slip_threshold;

  // status
  logic [31:0] locked;
  logic        lock_event;
  logic        overrun_event;
  logic        dropped_valid;
  logic [6:0]  dropped_count;

  // ring ports
  logic        ring0_enable0;
  logic        ring1_enable0;
  logic [3:0]  ring_mask0;
  logic [8:0]  ring_address0;
  logic [31:0] ring_wdata0;
  logic        ring0_enable1;
  logic        ring1_enable1;
  logic [8:0]  ring_address1;
  logic [31:0] ring0_rdata1;
  logic [31:0] ring1_rdata1;

  // taps and state ports
  logic        taps_enable0;
  logic        taps_write0;
  logic [8:0]  taps_address0;
  logic [31:0] taps_wdata0;
  logic [31:0] taps_rdata0;
  logic        taps_enable1;
  logic        taps_copy_busy;
  logic [4:0]  taps_copy_line;
  logic [8:0]  taps_address1;
  logic [31:0] taps_rdata1;
  logic        state_enable0;
  logic        state_write0;
  logic [8:0]  state_address0;
  logic [31:0] state_wdata0;
  logic [31:0] state_rdata0;
  logic        state_enable1;
  logic [8:0]  state_address1;
  logic [31:0] state_rdata1;

  // symbol ports
  logic [3:0]   sym_enable0;
  logic [35:0]  sym_address0;
  logic [127:0] sym_wdata0;
  logic [3:0]   sym_enable1;
  logic [35:0]  sym_address1;
  logic [127:0] sym_rdata1;

  // bank ports
  logic        bank0_enable0;
  logic        bank0_write0;
  logic [3:0]  bank0_mask0;
  logic [7:0]  bank0_address0;
  logic [31:0] bank0_wdata0;
  logic [31:0] bank0_rdata0;
  logic        bank0_enable1;
  logic [7:0]  bank0_address1;
  logic [31:0] bank0_rdata1;
  logic        bank1_enable0;
  logic        bank1_write0;
  logic [3:0]  bank1_mask0;
  logic [7:0]  bank1_address0;
  logic [31:0] bank1_wdata0;
  logic [31:0] bank1_rdata0;
  logic        bank1_enable1;
  logic [7:0]  bank1_address1;
  logic [31:0] bank1_rdata1;

  // intake
  logic       sample_valid;
  logic [4:0] sample_line;

  rxfe_intake u_intake (
    .clk_core      (clk_core),
    .clk_q         (clk_q),
    .rst_core_n    (rst_core_n),
    .rst_q_n       (rst_q_n),
    .phase         (phase),
    .afe_frame     (afe_frame),
    .afe_valid     (afe_valid),
    .afe_data      (afe_data),
    .line_enable   (line_enable),
    .ring0_enable0 (ring0_enable0),
    .ring1_enable0 (ring1_enable0),
    .ring_mask0    (ring_mask0),
    .ring_address0 (ring_address0),
    .ring_wdata0   (ring_wdata0),
    .sample_valid  (sample_valid),
    .sample_line   (sample_line)
  );

  // scheduler and TEQ
  logic        next_ready;
  logic [4:0]  next_line;
  logic [5:0]  next_start;
  logic        next_tracking;
  logic [1:0]  next_index;
  logic        next_fresh;
  logic        shadow_busy;
  logic        teq_take;
  logic        teq_block_start;
  logic        teq_block_end;
  logic        taps_load_valid;
  logic [3:0]  taps_load_index;
  logic        delay_load_valid;
  logic [3:0]  delay_load_index;
  logic        delay_load_clear;
  logic [3:0]  writeback_index;
  logic [31:0] writeback_word;
  logic        copy_read_request;
  logic        copy_read_ring;
  logic [8:0]  copy_read_address;
  logic        copy_read_grant;
  logic [31:0] load_accum;
  logic [31:0] load_peak;
  logic [28:0] load_status;
  logic [19:0] load_timing;
  logic        load_pilot_negative;
  logic [15:0] load_pilot_imag;
  logic [31:0] snap_accum;
  logic [31:0] snap_peak;
  logic [28:0] snap_status;
  logic [19:0] snap_timing;
  logic        snap_toggle;
  logic        pilot_request;
  logic [4:0]  pilot_line;
  logic [31:0] pilot_data;
  logic        pilot_grant;
  logic        fft_done;
  logic [4:0]  fft_done_line;
  logic        state_read_request;
  logic [8:0]  state_read_address;
  logic        state_read_grant;
  logic        cut_request;
  logic [4:0]  cut_line;
  logic        region_free;
  logic [4:0]  region_free_line;
  logic        close_request;
  logic [4:0]  close_line;

  rxfe_sched #(
    .LANES (LANES)
  ) u_sched (
    .clk                 (clk_core),
    .rst_n               (rst_core_n),
    .line_enable         (line_enable),
    .sample_valid        (sample_valid),
    .sample_line         (sample_line),
    .next_ready          (next_ready),
    .next_line           (next_line),
    .next_start          (next_start),
    .next_tracking       (next_tracking),
    .next_index          (next_index),
    .next_fresh          (next_fresh),
    .shadow_busy         (shadow_busy),
    .teq_take            (teq_take),
    .teq_block_start     (teq_block_start),
    .teq_block_end       (teq_block_end),
    .taps_load_valid     (taps_load_valid),
    .taps_load_index     (taps_load_index),
    .delay_load_valid    (delay_load_valid),
    .delay_load_index    (delay_load_index),
    .delay_load_clear    (delay_load_clear),
    .writeback_index     (writeback_index),
    .writeback_word      (writeback_word),
    .taps_enable1        (taps_enable1),
    .taps_address1       (taps_address1),
    .taps_copy_busy      (taps_copy_busy),
    .taps_copy_line      (taps_copy_line),
    .state_enable1       (state_enable1),
    .state_address1      (state_address1),
    .state_rdata1        (state_rdata1),
    .state_enable0       (state_enable0),
    .state_write0        (state_write0),
    .state_address0      (state_address0),
    .state_wdata0        (state_wdata0),
    .copy_read_request   (copy_read_request),
    .copy_read_ring      (copy_read_ring),
    .copy_read_address   (copy_read_address),
    .copy_read_grant     (copy_read_grant),
    .ring0_rdata1        (ring0_rdata1),
    .ring1_rdata1        (ring1_rdata1),
    .load_accum          (load_accum),
    .load_peak           (load_peak),
    .load_status         (load_status),
    .load_timing         (load_timing),
    .load_pilot_negative (load_pilot_negative),
    .load_pilot_imag     (load_pilot_imag),
    .snap_accum          (snap_accum),
    .snap_peak           (snap_peak),
    .snap_status         (snap_status),
    .snap_timing         (snap_timing),
    .snap_toggle         (snap_toggle),
    .pilot_request       (pilot_request),
    .pilot_line          (pilot_line),
    .pilot_data          (pilot_data),
    .pilot_grant         (pilot_grant),
    .fft_done            (fft_done),
    .fft_done_line       (fft_done_line),
    .state_read_request  (state_read_request),
    .state_read_address  (state_read_address),
    .state_read_grant    (state_read_grant),
    .cut_request         (cut_request),
    .cut_line            (cut_line),
    .region_free         (region_free),
    .region_free_line    (region_free_line),
    .close_request       (close_request),
    .close_line          (close_line),
    .locked              (locked),
    .lock_event          (lock_event),
    .overrun_event       (overrun_event)
  );

  logic        y_valid;
  logic [15:0] y_data;
  logic [4:0]  y_line;
  logic        y_tracking;
  logic [1:0]  y_index;
  logic [4:0]  y_sample;
  logic        y_continue;

  rxfe_teq #(
    .LANES (LANES)
  ) u_teq (
    .clk               (clk_core),
    .rst_n             (rst_core_n),
    .phase             (phase),
    .next_ready        (next_ready),
    .next_line         (next_line),
    .next_start        (next_start),
    .next_tracking     (next_tracking),
    .next_index        (next_index),
    .next_fresh        (next_fresh),
    .shadow_busy       (shadow_busy),
    .take              (teq_take),
    .block_start       (teq_block_start),
    .block_end         (teq_block_end),
    .taps_load_valid   (taps_load_valid),
    .taps_load_index   (taps_load_index),
    .taps_rdata1       (taps_rdata1),
    .delay_load_valid  (delay_load_valid),
    .delay_load_index  (delay_load_index),
    .delay_load_clear  (delay_load_clear),
    .state_rdata1      (state_rdata1),
    .writeback_index   (writeback_index),
    .writeback_word    (writeback_word),
    .ring0_enable1     (ring0_enable1),
    .ring1_enable1     (ring1_enable1),
    .ring_address1     (ring_address1),
    .ring0_rdata1      (ring0_rdata1),
    .ring1_rdata1      (ring1_rdata1),
    .copy_read_request (copy_read_request),
    .copy_read_ring    (copy_read_ring),
    .copy_read_address (copy_read_address),
    .copy_read_grant   (copy_read_grant),
    .y_valid           (y_valid),
    .y_data            (y_data),
    .y_line            (y_line),
    .y_tracking        (y_tracking),
    .y_index           (y_index),
    .y_sample          (y_sample),
    .y_continue        (y_continue)
  );

  // symbol writer and sync unit
  logic        sync_valid;
  logic [15:0] sync_y;
  logic [15:0] sync_d;
  logic        sync_first;
  logic        sync_last;
  logic        sync_continue;
  logic        sync_tracking;
  logic        sync_block0;
  logic        symbol_done;
  logic [4:0]  symbol_line;
  logic        fft_sym_read_request;
  logic        fft_sym_read_pair;
  logic [8:0]  fft_sym_read_address;
  logic        fft_sym_read_grant;
  logic        tone_sym_read_request;
  logic        tone_sym_read_pair;
  logic [8:0]  tone_sym_read_address;
  logic        tone_sym_read_grant;
  logic        fft_sym_write_pair;
  logic        fft_sym_write_even_request;
  logic [8:0]  fft_sym_write_even_address;
  logic [31:0] fft_sym_write_even_data;
  logic        fft_sym_write_even_grant;
  logic        fft_sym_write_odd_request;
  logic [8:0]  fft_sym_write_odd_address;
  logic [31:0] fft_sym_write_odd_data;
  logic        fft_sym_write_odd_grant;

  rxfe_symwr u_symwr (
    .clk                        (clk_core),
    .rst_n                      (rst_core_n),
    .phase                      (phase),
    .y_valid                    (y_valid),
    .y_data                     (y_data),
    .y_line                     (y_line),
    .y_tracking                 (y_tracking),
    .y_index                    (y_index),
    .y_sample                   (y_sample),
    .y_continue                 (y_continue),
    .close_request              (close_request),
    .close_line                 (close_line),
    .sync_valid                 (sync_valid),
    .sync_y                     (sync_y),
    .sync_d                     (sync_d),
    .sync_first                 (sync_first),
    .sync_last                  (sync_last),
    .sync_continue              (sync_continue),
    .sync_tracking              (sync_tracking),
    .sync_block0                (sync_block0),
    .symbol_done                (symbol_done),
    .symbol_line                (symbol_line),
    .fft_sym_read_request       (fft_sym_read_request),
    .fft_sym_read_pair          (fft_sym_read_pair),
    .fft_sym_read_address       (fft_sym_read_address),
    .fft_sym_read_grant         (fft_sym_read_grant),
    .tone_sym_read_request      (tone_sym_read_request),
    .tone_sym_read_pair         (tone_sym_read_pair),
    .tone_sym_read_address      (tone_sym_read_address),
    .tone_sym_read_grant        (tone_sym_read_grant),
    .fft_sym_write_pair         (fft_sym_write_pair),
    .fft_sym_write_even_request (fft_sym_write_even_request),
    .fft_sym_write_even_address (fft_sym_write_even_address),
    .fft_sym_write_even_data    (fft_sym_write_even_data),
    .fft_sym_write_even_grant   (fft_sym_write_even_grant),
    .fft_sym_write_odd_request  (fft_sym_write_odd_request),
    .fft_sym_write_odd_address  (fft_sym_write_odd_address),
    .fft_sym_write_odd_data     (fft_sym_write_odd_data),
    .fft_sym_write_odd_grant    (fft_sym_write_odd_grant),
    .sym_rdata1                 (sym_rdata1),
    .sym_enable0                (sym_enable0),
    .sym_address0               (sym_address0),
    .sym_wdata0                 (sym_wdata0),
    .sym_enable1                (sym_enable1),
    .sym_address1               (sym_address1)
  );

  rxfe_symsync u_symsync (
    .clk                 (clk_h),
    .rst_n               (rst_h_n),
    .sync_valid          (sync_valid),
    .sync_y              (sync_y),
    .sync_d              (sync_d),
    .sync_first          (sync_first),
    .sync_last           (sync_last),
    .sync_continue       (sync_continue),
    .sync_tracking       (sync_tracking),
    .sync_block0         (sync_block0),
    .sync_threshold      (sync_threshold),
    .slip_threshold      (slip_threshold),
    .lock_symbols        (lock_symbols),
    .load_accum          (load_accum),
    .load_peak           (load_peak),
    .load_status         (load_status),
    .load_timing         (load_timing),
    .load_pilot_negative (load_pilot_negative),
    .load_pilot_imag     (load_pilot_imag),
    .snap_accum          (snap_accum),
    .snap_peak           (snap_peak),
    .snap_status         (snap_status),
    .snap_timing         (snap_timing),
    .snap_toggle         (snap_toggle)
  );

  // FFT engine
  rxfe_fft u_fft (
    .clk_core                   (clk_core),
    .rst_core_n                 (rst_core_n),
    .symbol_done                (symbol_done),
    .symbol_line                (symbol_line),
    .fft_sym_read_request       (fft_sym_read_request),
    .fft_sym_read_pair          (fft_sym_read_pair),
    .fft_sym_read_address       (fft_sym_read_address),
    .fft_sym_read_grant         (fft_sym_read_grant),
    .sym_rdata1                 (sym_rdata1),
    .fft_sym_write_pair         (fft_sym_write_pair),
    .fft_sym_write_even_request (fft_sym_write_even_request),
    .fft_sym_write_even_address (fft_sym_write_even_address),
    .fft_sym_write_even_data    (fft_sym_write_even_data),
    .fft_sym_write_even_grant   (fft_sym_write_even_grant),
    .fft_sym_write_odd_request  (fft_sym_write_odd_request),
    .fft_sym_write_odd_address  (fft_sym_write_odd_address),
    .fft_sym_write_odd_data     (fft_sym_write_odd_data),
    .fft_sym_write_odd_grant    (fft_sym_write_odd_grant),
    .pilot_tone                 (pilot_tone),
    .pilot_request              (pilot_request),
    .pilot_line                 (pilot_line),
    .pilot_data                 (pilot_data),
    .pilot_grant                (pilot_grant),
    .fft_done                   (fft_done),
    .fft_done_line              (fft_done_line),
    .bank0_enable0              (bank0_enable0),
    .bank0_write0               (bank0_write0),
    .bank0_mask0                (bank0_mask0),
    .bank0_address0             (bank0_address0),
    .bank0_wdata0               (bank0_wdata0),
    .bank0_rdata0               (bank0_rdata0),
    .bank0_enable1              (bank0_enable1),
    .bank0_address1             (bank0_address1),
    .bank0_rdata1               (bank0_rdata1),
    .bank1_enable0              (bank1_enable0),
    .bank1_write0               (bank1_write0),
    .bank1_mask0                (bank1_mask0),
    .bank1_address0             (bank1_address0),
    .bank1_wdata0               (bank1_wdata0),
    .bank1_rdata0               (bank1_rdata0),
    .bank1_enable1              (bank1_enable1),
    .bank1_address1             (bank1_address1),
    .bank1_rdata1               (bank1_rdata1)
  );

  // tone output
  rxfe_tone u_tone (
    .clk_core              (clk_core),
    .rst_core_n            (rst_core_n),
    .clk_h                 (clk_h),
    .rst_h_n               (rst_h_n),
    .phase                 (phase),
    .fft_done              (fft_done),
    .fft_done_line         (fft_done_line),
    .cut_request           (cut_request),
    .cut_line              (cut_line),
    .tone_sym_read_request (tone_sym_read_request),
    .tone_sym_read_pair    (tone_sym_read_pair),
    .tone_sym_read_address (tone_sym_read_address),
    .tone_sym_read_grant   (tone_sym_read_grant),
    .sym_rdata1            (sym_rdata1),
    .region_free           (region_free),
    .region_free_line      (region_free_line),
    .dropped_valid         (dropped_valid),
    .dropped_count         (dropped_count),
    .tone_valid            (tone_valid),
    .tone_data             (tone_data),
    .tone_index            (tone_index),
    .tone_line             (tone_line),
    .tone_first            (tone_first),
    .tone_last             (tone_last),
    .tone_ready            (tone_ready)
  );

  // configuration
  rxfe_ahb #(
    .LANES (LANES)
  ) u_ahb (
    .hclk               (clk_ahb),
    .hresetn            (hresetn),
    .hsel               (hsel),
    .haddr              (haddr),
    .htrans             (htrans),
    .hwrite             (hwrite),
    .hsize              (hsize),
    .hwdata             (hwdata),
    .hready             (hready),
    .hrdata             (hrdata),
    .hreadyout          (hreadyout),
    .hresp              (hresp),
    .irq                (irq),
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_n),
    .rst_n              (rst_n),
    .scan_mode          (scan_mode),
    .taps_enable0       (taps_enable0),
    .taps_write0        (taps_write0),
    .taps_address0      (taps_address0),
    .taps_wdata0        (taps_wdata0),
    .taps_rdata0        (taps_rdata0),
    .state_read_request (state_read_request),
    .state_read_address (state_read_address),
    .state_read_grant   (state_read_grant),
    .state_rdata0       (state_rdata0),
    .prefetch_busy      (shadow_busy),
    .prefetch_line      (next_line),
    .copy_busy          (taps_copy_busy),
    .copy_line          (taps_copy_line),
    .locked             (locked),
    .lock_event         (lock_event),
    .overrun_event      (overrun_event),
    .dropped_valid      (dropped_valid),
    .dropped_count      (dropped_count),
    .symbols_event      (fft_done),
    .line_enable        (line_enable),
    .lock_symbols       (lock_symbols),
    .pilot_tone         (pilot_tone),
    .sync_threshold     (sync_threshold),
    .slip_threshold     (slip_threshold)
  );

  // input ring
  rxfe_ram512x32 u_ring0 (
    .clk      (clk_core),
    .enable0  (ring0_enable0),
    .write0   (1'b1),
    .mask0    (ring_mask0),
    .address0 (ring_address0),
    .wdata0   (ring_wdata0),
    .rdata0   (),
    .enable1  (ring0_enable1),
    .address1 (ring_address1),
    .rdata1   (ring0_rdata1)
  );

  rxfe_ram512x32 u_ring1 (
    .clk      (clk_core),
    .enable0  (ring1_enable0),
    .write0   (1'b1),
    .mask0    (ring_mask0),
    .address0 (ring_address0),
    .wdata0   (ring_wdata0),
    .rdata0   (),
    .enable1  (ring1_enable1),
    .address1 (ring_address1),
    .rdata1   (ring1_rdata1)
  );

  // taps and state
  rxfe_ram512x32 u_taps (
    .clk      (clk_core),
    .enable0  (taps_enable0),
    .write0   (taps_write0),
    .mask0    (4'hf),
    .address0 (taps_address0),
    .wdata0   (taps_wdata0),
    .rdata0   (taps_rdata0),
    .enable1  (taps_enable1),
    .address1 (taps_address1),
    .rdata1   (taps_rdata1)
  );

  rxfe_ram512x32 u_state (
    .clk      (clk_core),
    .enable0  (state_enable0),
    .write0   (state_write0),
    .mask0    (4'hf),
    .address0 (state_address0),
    .wdata0   (state_wdata0),
    .rdata0   (state_rdata0),
    .enable1  (state_enable1),
    .address1 (state_address1),
    .rdata1   (state_rdata1)
  );

  // symbol regions
  rxfe_ram512x32 u_sym0 (
    .clk      (clk_core),
    .enable0  (sym_enable0[0]),
    .write0   (1'b1),
    .mask0    (4'hf),
    .address0 (sym_address0[8:0]),
    .wdata0   (sym_wdata0[31:0]),
    .rdata0   (),
    .enable1  (sym_enable1[0]),
    .address1 (sym_address1[8:0]),
    .rdata1   (sym_rdata1[31:0])
  );

  rxfe_ram512x32 u_sym1 (
    .clk      (clk_core),
    .enable0  (sym_enable0[1]),
    .write0   (1'b1),
    .mask0    (4'hf),
    .address0 (sym_address0[17:9]),
    .wdata0   (sym_wdata0[63:32]),
    .rdata0   (),
    .enable1  (sym_enable1[1]),
    .address1 (sym_address1[17:9]),
    .rdata1   (sym_rdata1[63:32])
  );

  rxfe_ram512x32 u_sym2 (
    .clk      (clk_core),
    .enable0  (sym_enable0[2]),
    .write0   (1'b1),
    .mask0    (4'hf),
    .address0 (sym_address0[26:18]),
    .wdata0   (sym_wdata0[95:64]),
    .rdata0   (),
    .enable1  (sym_enable1[2]),
    .address1 (sym_address1[26:18]),
    .rdata1   (sym_rdata1[95:64])
  );

  rxfe_ram512x32 u_sym3 (
    .clk      (clk_core),
    .enable0  (sym_enable0[3]),
    .write0   (1'b1),
    .mask0    (4'hf),
    .address0 (sym_address0[35:27]),
    .wdata0   (sym_wdata0[127:96]),
    .rdata0   (),
    .enable1  (sym_enable1[3]),
    .address1 (sym_address1[35:27]),
    .rdata1   (sym_rdata1[127:96])
  );

  // FFT banks
  rxfe_ram256x32 u_bank0 (
    .clk      (clk_core),
    .enable0  (bank0_enable0),
    .write0   (bank0_write0),
    .mask0    (bank0_mask0),
    .address0 (bank0_address0),
    .wdata0   (bank0_wdata0),
    .rdata0   (bank0_rdata0),
    .enable1  (bank0_enable1),
    .address1 (bank0_address1),
    .rdata1   (bank0_rdata1)
  );

  rxfe_ram256x32 u_bank1 (
    .clk      (clk_core),
    .enable0  (bank1_enable0),
    .write0   (bank1_write0),
    .mask0    (bank1_mask0),
    .address0 (bank1_address0),
    .wdata0   (bank1_wdata0),
    .rdata0   (bank1_rdata0),
    .enable1  (bank1_enable1),
    .address1 (bank1_address1),
    .rdata1   (bank1_rdata1)
  );

endmodule
