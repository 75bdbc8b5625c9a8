// Unit testbench of rxfe_fft with the bank and symbol SRAMs and a stand-in for the symbol writer

module fft_tb;

  localparam int MaxSymbols = 1024;
  localparam int Watchdog = 20000;
  localparam int BoundCycles = 286;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  // plusargs
  string vectors;
  int seed;
  int read_block_percent;
  int write_block_percent;
  int pilot_block_percent;
  int load_gap_percent;
  int reset_at;
  int pilot_setting;
  int preload;
  int bound;

  // vectors
  logic [31:0] region_words [MaxSymbols * 64];
  logic [31:0] expected_tones [MaxSymbols * 64];
  logic [7:0]  symbol_lines [MaxSymbols];
  logic [31:0] count_word [1];
  int symbol_count;

  // DUT ports
  logic         symbol_done;
  logic [4:0]   symbol_line;
  logic         fft_sym_read_request;
  logic         fft_sym_read_pair;
  logic [8:0]   fft_sym_read_address;
  logic         fft_sym_read_grant;
  logic [127:0] sym_rdata1;
  logic         fft_sym_write_pair;
  logic         fft_sym_write_even_request;
  logic [8:0]   fft_sym_write_even_address;
  logic [31:0]  fft_sym_write_even_data;
  logic         fft_sym_write_even_grant;
  logic         fft_sym_write_odd_request;
  logic [8:0]   fft_sym_write_odd_address;
  logic [31:0]  fft_sym_write_odd_data;
  logic         fft_sym_write_odd_grant;
  logic [5:0]   pilot_tone;
  logic         pilot_request;
  logic [4:0]   pilot_line;
  logic [31:0]  pilot_data;
  logic         pilot_grant;
  logic         fft_done;
  logic [4:0]   fft_done_line;
  logic         bank0_enable0;
  logic         bank0_write0;
  logic [3:0]   bank0_mask0;
  logic [7:0]   bank0_address0;
  logic [31:0]  bank0_wdata0;
  logic [31:0]  bank0_rdata0;
  logic         bank0_enable1;
  logic [7:0]   bank0_address1;
  logic [31:0]  bank0_rdata1;
  logic         bank1_enable0;
  logic         bank1_write0;
  logic [3:0]   bank1_mask0;
  logic [7:0]   bank1_address0;
  logic [31:0]  bank1_wdata0;
  logic [31:0]  bank1_rdata0;
  logic         bank1_enable1;
  logic [7:0]   bank1_address1;
  logic [31:0]  bank1_rdata1;

  // symbol SRAM ports
  logic         sym_enable0 [4];
  logic [8:0]   sym_address0 [4];
  logic [31:0]  sym_wdata0 [4];
  logic [31:0]  sym_rdata0 [4];
  logic         sym_enable1 [4];
  logic [8:0]   sym_address1 [4];
  logic [31:0]  sym_rdata1_each [4];

  always #6.29 clk = !clk;

  rxfe_fft dut (
    .clk_core                   (clk),
    .rst_core_n                 (rst_n),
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

  rxfe_ram256x32 u_bank0 (
    .clk      (clk),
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
    .clk      (clk),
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

  rxfe_ram512x32 u_sym0 (
    .clk (clk), .enable0 (sym_enable0[0]), .write0 (1'b1), .mask0 (4'hf), .address0 (sym_address0[0]),
    .wdata0 (sym_wdata0[0]), .rdata0 (sym_rdata0[0]), .enable1 (sym_enable1[0]), .address1 (sym_address1[0]),
    .rdata1 (sym_rdata1_each[0])
  );

  rxfe_ram512x32 u_sym1 (
    .clk (clk), .enable0 (sym_enable0[1]), .write0 (1'b1), .mask0 (4'hf), .address0 (sym_address0[1]),
    .wdata0 (sym_wdata0[1]), .rdata0 (sym_rdata0[1]), .enable1 (sym_enable1[1]), .address1 (sym_address1[1]),
    .rdata1 (sym_rdata1_each[1])
  );

  rxfe_ram512x32 u_sym2 (
    .clk (clk), .enable0 (sym_enable0[2]), .write0 (1'b1), .mask0 (4'hf), .address0 (sym_address0[2]),
    .wdata0 (sym_wdata0[2]), .rdata0 (sym_rdata0[2]), .enable1 (sym_enable1[2]), .address1 (sym_address1[2]),
    .rdata1 (sym_rdata1_each[2])
  );

  rxfe_ram512x32 u_sym3 (
    .clk (clk), .enable0 (sym_enable0[3]), .write0 (1'b1), .mask0 (4'hf), .address0 (sym_address0[3]),
    .wdata0 (sym_wdata0[3]), .rdata0 (sym_rdata0[3]), .enable1 (sym_enable1[3]), .address1 (sym_address1[3]),
    .rdata1 (sym_rdata1_each[3])
  );

  assign sym_rdata1 = {sym_rdata1_each[3], sym_rdata1_each[2], sym_rdata1_each[1], sym_rdata1_each[0]};

  // Stand-in for the symbol writer. A loader writes whole regions over port 0 ahead of the
  // post-pass writes, and random read-before-write and TEQ traffic takes priority over the FFT.
  logic       loader_active;
  int         loader_symbol;
  int         loader_word;
  logic [4:0] loader_line;
  logic       loader_write;
  int         write_symbol;
  int         write_word;
  logic [4:0] write_line;
  logic       blocker_read;
  logic [1:0] blocker_pair;
  logic       teq_even;
  logic       teq_odd;
  logic       pilot_blocked;
  int         next_symbol;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      sym_enable0[i] = 1'b0;
      sym_address0[i] = 9'd0;
      sym_wdata0[i] = 32'd0;
      sym_enable1[i] = 1'b0;
      sym_address1[i] = 9'd0;
    end
    fft_sym_read_grant = 1'b0;
    fft_sym_write_even_grant = 1'b0;
    fft_sym_write_odd_grant = 1'b0;

    // port 1: read-before-write first, then the FFT
    if (blocker_read) begin
      sym_enable1[2 * blocker_pair[0]] = 1'b1;
      sym_enable1[2 * blocker_pair[0] + 1] = blocker_pair[1];
    end
    if (fft_sym_read_request && !(blocker_read && blocker_pair[0] == fft_sym_read_pair)) begin
      fft_sym_read_grant = 1'b1;
      sym_enable1[2 * fft_sym_read_pair] = 1'b1;
      sym_enable1[2 * fft_sym_read_pair + 1] = 1'b1;
      sym_address1[2 * fft_sym_read_pair] = fft_sym_read_address;
      sym_address1[2 * fft_sym_read_pair + 1] = fft_sym_read_address;
    end

    // port 0: TEQ output first, then the post-pass
    if (loader_write) begin
      sym_enable0[2 * write_line[4]] = 1'b1;
      sym_address0[2 * write_line[4]] = {write_line[3:0], 5'(write_word)};
      sym_wdata0[2 * write_line[4]] = region_words[write_symbol * 64 + write_word];
      sym_enable0[2 * write_line[4] + 1] = 1'b1;
      sym_address0[2 * write_line[4] + 1] = {write_line[3:0], 5'(write_word)};
      sym_wdata0[2 * write_line[4] + 1] = region_words[write_symbol * 64 + 32 + write_word];
    end
    if (fft_sym_write_even_request && !sym_enable0[2 * fft_sym_write_pair] && !teq_even) begin
      fft_sym_write_even_grant = 1'b1;
      sym_enable0[2 * fft_sym_write_pair] = 1'b1;
      sym_address0[2 * fft_sym_write_pair] = fft_sym_write_even_address;
      sym_wdata0[2 * fft_sym_write_pair] = fft_sym_write_even_data;
    end
    if (fft_sym_write_odd_request && !sym_enable0[2 * fft_sym_write_pair + 1] && !teq_odd) begin
      fft_sym_write_odd_grant = 1'b1;
      sym_enable0[2 * fft_sym_write_pair + 1] = 1'b1;
      sym_address0[2 * fft_sym_write_pair + 1] = fft_sym_write_odd_address;
      sym_wdata0[2 * fft_sym_write_pair + 1] = fft_sym_write_odd_data;
    end
  end

  assign pilot_grant = pilot_request && !pilot_blocked;

  // scoreboard state
  int   line_symbol [32];
  logic line_busy [32];
  logic line_pilot [32];
  int   done_order [$];
  int   completed;
  int   abandoned;
  int   checked_words;
  int   errors;
  longint cycle;
  longint last_progress;
  longint last_done_cycle;
  int   backlog_at_last_done;
  longint interval_sum;
  int   interval_count;
  int   interval_max;
  int   interval_min;

  task automatic fail(input string message);
    $display("FFT UNIT FAIL at cycle %0d: %s", cycle, message);
    errors++;
    if (errors > 10) begin
      $display("FFT UNIT FAIL: too many errors");
      $finish;
    end
  endtask

  function automatic logic [31:0] region_word(input int line, input int word);
    logic [8:0] address;
    address = {line[3:0], word[4:0]};
    case ({line[4], word[5]})
      2'b00: return u_sym0.u_sram.memory[address];
      2'b01: return u_sym1.u_sram.memory[address];
      2'b10: return u_sym2.u_sram.memory[address];
      default: return u_sym3.u_sram.memory[address];
    endcase
  endfunction

  task automatic region_store(input int line, input int word, input logic [31:0] value);
    logic [8:0] address;
    address = {line[3:0], word[4:0]};
    case ({line[4], word[5]})
      2'b00: u_sym0.u_sram.memory[address] = value;
      2'b01: u_sym1.u_sram.memory[address] = value;
      2'b10: u_sym2.u_sram.memory[address] = value;
      default: u_sym3.u_sram.memory[address] = value;
    endcase
  endtask

  function automatic int outstanding();
    int busy;
    busy = 0;
    for (int i = 0; i < 32; i++) begin
      busy += int'(line_busy[i]);
    end
    return busy;
  endfunction

  task automatic clear_scoreboard();
    for (int i = 0; i < 32; i++) begin
      line_busy[i] = 1'b0;
      line_pilot[i] = 1'b0;
      line_symbol[i] = -1;
    end
    done_order.delete();
    loader_active = 1'b0;
    loader_write = 1'b0;
    symbol_done = 1'b0;
    last_done_cycle = -1;
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) vectors = "build/fft/vectors";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("read_block=%d", read_block_percent)) read_block_percent = 0;
    if (!$value$plusargs("write_block=%d", write_block_percent)) write_block_percent = 0;
    if (!$value$plusargs("pilot_block=%d", pilot_block_percent)) pilot_block_percent = 0;
    if (!$value$plusargs("load_gap=%d", load_gap_percent)) load_gap_percent = 0;
    if (!$value$plusargs("reset_at=%d", reset_at)) reset_at = -1;
    if (!$value$plusargs("pilot=%d", pilot_setting)) pilot_setting = 16;
    if (!$value$plusargs("preload=%d", preload)) preload = 0;
    if (!$value$plusargs("bound=%d", bound)) bound = 0;
    void'($urandom(seed));
    $readmemh({vectors, "/regions.hex"}, region_words);
    $readmemh({vectors, "/tones.hex"}, expected_tones);
    $readmemh({vectors, "/lines.hex"}, symbol_lines);
    $readmemh({vectors, "/count.hex"}, count_word);
    symbol_count = int'(count_word[0]);
    if (symbol_count < 1 || symbol_count > MaxSymbols) begin
      $display("FFT UNIT FAIL: no vectors in %s", vectors);
      $finish;
    end
    pilot_tone = 6'(pilot_setting);
    clear_scoreboard();
    next_symbol = 0;
    completed = 0;
    abandoned = 0;
    checked_words = 0;
    errors = 0;
    cycle = 0;
    last_progress = 0;
    interval_sum = 0;
    interval_count = 0;
    interval_max = 0;
    interval_min = 1 << 30;
    blocker_read = 1'b0;
    blocker_pair = 2'd0;
    teq_even = 1'b0;
    teq_odd = 1'b0;
    pilot_blocked = 1'b0;
    symbol_line = 5'd0;
    write_symbol = 0;
    write_word = 0;
    write_line = 5'd0;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
  end

  // traffic and checks, sampled at each rising edge
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      // pilot writes
      if (pilot_request && pilot_grant) begin
        if (!line_busy[pilot_line] || line_pilot[pilot_line]) begin
          fail($sformatf("unexpected pilot write for line %0d", pilot_line));
        end else if (pilot_data !== expected_tones[line_symbol[pilot_line] * 64 + pilot_setting]) begin
          fail($sformatf("pilot of line %0d is %08x, expected %08x", pilot_line, pilot_data,
                         expected_tones[line_symbol[pilot_line] * 64 + pilot_setting]));
        end
        line_pilot[pilot_line] = 1'b1;
      end

      // finished symbols, in completion order, with every tone and the pilot written
      if (fft_done) begin
        if (done_order.size() == 0 || done_order[0] != int'(fft_done_line)) begin
          fail($sformatf("fft_done for line %0d out of order", fft_done_line));
        end else begin
          void'(done_order.pop_front());
          if (!line_pilot[fft_done_line]) begin
            fail($sformatf("fft_done for line %0d before its pilot", fft_done_line));
          end
          for (int k = 0; k < 64; k++) begin
            logic [31:0] expected;
            expected = expected_tones[line_symbol[fft_done_line] * 64 + k];
            if (region_word(int'(fft_done_line), k) !== expected) begin
              fail($sformatf("symbol %0d line %0d tone %0d is %08x, expected %08x",
                             line_symbol[fft_done_line], fft_done_line, k,
                             region_word(int'(fft_done_line), k), expected));
            end
            checked_words++;
          end
          if (last_done_cycle >= 0 && backlog_at_last_done >= 2) begin
            int interval;
            interval = int'(cycle - last_done_cycle);
            interval_sum += interval;
            interval_count++;
            if (interval > interval_max) interval_max = interval;
            if (interval < interval_min) interval_min = interval;
          end
          line_busy[fft_done_line] = 1'b0;
          line_pilot[fft_done_line] = 1'b0;
          completed++;
          last_done_cycle = cycle;
          backlog_at_last_done = done_order.size();
          last_progress = cycle;
        end
      end

      // the loader fills a free line's region, then reports it done
      symbol_done <= 1'b0;
      if (loader_active && loader_write) begin
        if (loader_word == 31) begin
          loader_active = 1'b0;
          symbol_done <= 1'b1;
          symbol_line <= loader_line;
          done_order.push_back(int'(loader_line));
        end else begin
          loader_word++;
        end
      end
      // With preload the region appears at once, as when many lines complete together, and the
      // TEQ writes are left to the random port 0 traffic.
      if (preload != 0 && !loader_active && next_symbol < symbol_count
          && !line_busy[symbol_lines[next_symbol][4:0]]) begin
        loader_line = symbol_lines[next_symbol][4:0];
        for (int w = 0; w < 32; w++) begin
          region_store(int'(loader_line), w, region_words[next_symbol * 64 + w]);
          region_store(int'(loader_line), w + 32, region_words[next_symbol * 64 + 32 + w]);
        end
        line_busy[loader_line] = 1'b1;
        line_pilot[loader_line] = 1'b0;
        line_symbol[loader_line] = next_symbol;
        symbol_done <= 1'b1;
        symbol_line <= loader_line;
        done_order.push_back(int'(loader_line));
        next_symbol++;
      end
      if (preload == 0 && !loader_active && next_symbol < symbol_count
          && !line_busy[symbol_lines[next_symbol][4:0]]) begin
        loader_active = 1'b1;
        loader_symbol = next_symbol;
        loader_line = symbol_lines[next_symbol][4:0];
        loader_word = 0;
        line_busy[loader_line] = 1'b1;
        line_pilot[loader_line] = 1'b0;
        line_symbol[loader_line] = next_symbol;
        next_symbol++;
      end
      loader_write <= loader_active && ($urandom_range(99) >= load_gap_percent);
      write_symbol <= loader_symbol;
      write_word <= loader_word;
      write_line <= loader_line;

      // competing traffic for the next cycle
      blocker_read <= $urandom_range(99) < read_block_percent;
      blocker_pair <= 2'($urandom_range(3));
      teq_even <= $urandom_range(99) < write_block_percent;
      teq_odd <= $urandom_range(99) < write_block_percent;
      pilot_blocked <= $urandom_range(99) < pilot_block_percent;

      if (completed + abandoned == symbol_count) begin
        if (errors == 0) begin
          $display("FFT UNIT: %0d symbols, %0d tones checked", completed, checked_words);
          if (interval_count > 0) begin
            $display("FFT UNIT: %0d cycles per symbol at most while backlogged (mean %0.1f, min %0d, max %0d over %0d)",
                     interval_max, real'(interval_sum) / interval_count, interval_min, interval_max,
                     interval_count);
          end
          if (bound != 0 && interval_max > BoundCycles) begin
            $display("FFT UNIT FAIL: %0d cycles between symbols, above %0d", interval_max, BoundCycles);
          end else begin
            $display("FFT UNIT PASS");
          end
        end
        $finish;
      end
      if (cycle - last_progress > Watchdog) begin
        fail($sformatf("no symbol finished for %0d cycles", Watchdog));
        $finish;
      end
    end
  end

  // Reset in mid-traffic: the symbols in flight are abandoned and the rest run again from the
  // first cycle after the release.
  initial begin
    if (reset_at > 0) begin
      repeat (reset_at) @(posedge clk);
      #1 rst_n = 1'b0;
      $display("FFT UNIT: reset at cycle %0d with %0d symbols done", cycle, completed);
      abandoned += outstanding();
      clear_scoreboard();
      repeat (4) @(posedge clk);
      #1 rst_n = 1'b1;
    end
  end

endmodule
