// Self-checking top-level testbench of RXFE, one scenario per +test run
module rxfe_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // Register map
  localparam logic [12:0] ADDRESS_ID             = 13'h000;
  localparam logic [12:0] ADDRESS_LINE_ENABLE    = 13'h004;
  localparam logic [12:0] ADDRESS_SYNC_CONFIG    = 13'h008;
  localparam logic [12:0] ADDRESS_SYNC_THRESHOLD = 13'h00C;
  localparam logic [12:0] ADDRESS_SLIP_THRESHOLD = 13'h010;
  localparam logic [12:0] ADDRESS_LOCKED         = 13'h014;
  localparam logic [12:0] ADDRESS_OVERRUNS       = 13'h018;
  localparam logic [12:0] ADDRESS_SYMBOLS_CUT    = 13'h01C;
  localparam logic [12:0] ADDRESS_TONES_DROPPED  = 13'h020;
  localparam logic [12:0] ADDRESS_SYMBOLS_DONE   = 13'h024;
  localparam logic [12:0] ADDRESS_IRQ_STATUS     = 13'h028;
  localparam logic [12:0] ADDRESS_IRQ_ENABLE     = 13'h02C;
  localparam logic [12:0] ADDRESS_TAPS_COMMIT    = 13'h030;
  localparam logic [12:0] TAPS_WINDOW            = 13'h0800;
  localparam logic [12:0] STATE_WINDOW           = 13'h1000;
  localparam logic [31:0] ID_VALUE               = 32'h5258_4645;

  // Rates in clk_core cycles
  localparam int SAMPLE_CYCLES = 144;
  localparam int SYMBOL_CYCLES = 136 * SAMPLE_CYCLES;

  // Case sizes the bench can hold
  localparam int MAX_FRAMES  = 8192;
  localparam int MAX_SYMBOLS = 64;
  localparam int MAX_CONFIG  = 2048;
  localparam int MAX_FIRSTS  = 4096;
  localparam int MAX_UPDATES = 256;
  localparam int MAX_SWITCH_SYMBOLS = 4;

  localparam int AHB_TIMEOUT = 400;

  // Stops in the restart case between the pick and the take of the last block of a line's first
  // tracking symbol: the line, the line's sample that fills that block, and the core cycles from
  // its slot to the stop, in the order in which the blocks fill. The window is 16 cycles wide, and
  // where it starts depends on where the scheduler's line scan stands, which every stop ahead of it
  // moves. As the run stands the windows are waits of 29 to 44, 33 to 48, 37 to 52 and 33 to 48.
  localparam int STOP_TRIALS = 4;
  localparam int STOP_LINE [0:STOP_TRIALS-1] = '{6, 26, 25, 20};
  localparam int STOP_SAMPLE [0:STOP_TRIALS-1] = '{587, 592, 596, 623};
  localparam int STOP_WAIT [0:STOP_TRIALS-1] = '{36, 40, 44, 40};

  // Held blocks near their ring deadline in the aligned32 case. Every line starts its third tracking
  // symbol at sample 856, so that symbol's first block is full at frame 887 and reaches age 32 at
  // frame 919. Line 30 sends nothing and line 24 only the one block of frames 861 to 892.
  localparam int DEADLINE_SILENT_LINE = 30;
  localparam int DEADLINE_BURST_LINE = 24;
  localparam int DEADLINE_BURST_FRAME = 861;
  localparam int DEADLINE_FRAME = 919;

  // Ports
  logic        clk_core = 1'b0;
  logic        rst_n = 1'b1;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'd0;
  logic [7:0]  scan_out;
  logic        afe_clk;
  logic        afe_frame = 1'b0;
  logic        afe_valid = 1'b0;
  logic [15:0] afe_data = 16'd0;
  logic        tone_clk;
  logic        tone_valid;
  logic [31:0] tone_data;
  logic [5:0]  tone_index;
  logic [4:0]  tone_line;
  logic        tone_first;
  logic        tone_last;
  logic        tone_ready = 1'b1;
  logic        hclk = 1'b0;
  logic        hresetn = 1'b1;
  logic        hsel = 1'b0;
  logic [12:0] haddr = 13'd0;
  logic [1:0]  htrans = 2'd0;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = 32'd0;
  logic        hready;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        irq;

  // RXFE is the only slave, so the bus hready is its own hreadyout unless a test holds it low
  logic hready_hold = 1'b0;
  assign hready = hreadyout && !hready_hold;

  rxfe dut (.*);

  // Run state
  string test_name;
  string case_root;
  string case_name;
  bit    failed = 1'b0;
  // With +keep_going a tone mismatch is listed and the run goes on, for debugging; it still fails at the end
  bit    keep_going = 1'b0;
  int    mismatches = 0;
  real   period_ns = 12.5805;
  real   deadline_ns = 1.0e6;

  // A failing process stops where it is and one process reports. This keeps every call site
  // small, because Verilator inlines each task wherever it is called.
  string fail_reason;
  event  never;

  task automatic fail(input string reason);
    if (!failed) fail_reason = reason;
    failed = 1'b1;
    @(never);
  endtask

  initial begin
    wait (failed);
    $display("BENCH FAIL %s (test %s, case %s, at %0.1f ns)", fail_reason, test_name, case_name, $realtime);
    $error("%s", fail_reason);
    $finish;
  end

  task automatic pass();
    #1.0;
    if (mismatches != 0) fail($sformatf("%0d symbols mismatched", mismatches));
    if (!failed) begin
      $display("BENCH PASS");
      $finish;
    end
  endtask

  // Loop bounds kept in variables, so that Verilator does not unroll the loops around inlined tasks
  int line_count = 32;
  int register_count = 12;

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  // hclk has no integer relation to clk_core and starts off its edges
  initial begin
    #3.3;
    forever #10.0 hclk = ~hclk;
  end

  real last_hclk_rise = 0.0;
  always @(posedge hclk) last_hclk_rise = $realtime;

  int unsigned core_cycle = 0;
  always @(posedge clk_core) core_cycle <= core_cycle + 1;

  // Watchdog
  task automatic arm_watchdog(input real span_ns);
    deadline_ns = $realtime + span_ns;
  endtask

  initial begin
    forever begin
      #10000.0;
      if ($realtime > deadline_ns) fail("watchdog: the run did not finish in time");
    end
  end

  // Case files. Samples and tones carry one spare bit, set ahead of loading in the last entry
  // that the case needs, so that a missing or short file shows.
  logic [31:0] params [0:7];
  logic [47:0] config_words [0:MAX_CONFIG-1];
  logic [17:0] samples [0:MAX_FRAMES*32-1];
  logic [31:0] counts [0:31];
  logic [32:0] tones [0:32*MAX_SYMBOLS*64-1];
  int          case_frames;
  int          case_max_symbols;
  int          case_config_count;
  int          case_total;
  logic [31:0] case_lines;

  function automatic string case_file(input string name);
    return {case_root, "/", case_name, "/", name};
  endfunction

  task automatic load_case(input string name);
    int sum;
    int last_sample;
    int last_tone;
    case_name = name;
    for (int i = 0; i < 8; i++) params[i] = '0;
    $readmemh(case_file("params.hex"), params);
    case_frames = int'(params[0]);
    case_max_symbols = int'(params[1]);
    case_config_count = int'(params[2]);
    case_total = int'(params[3]);
    case_lines = params[4];
    if (case_frames <= 0 || case_frames > MAX_FRAMES) fail($sformatf("%s missing, or gives %0d frames where the bench holds 1 to %0d", case_file("params.hex"), case_frames, MAX_FRAMES));
    if (case_max_symbols <= 0 || case_max_symbols > MAX_SYMBOLS) fail($sformatf("case has MAXSYM %0d, the bench holds 1 to %0d", case_max_symbols, MAX_SYMBOLS));
    if (case_config_count <= 0 || case_config_count > MAX_CONFIG) fail($sformatf("case has %0d config writes, the bench holds 1 to %0d", case_config_count, MAX_CONFIG));

    last_sample = case_frames * 32 - 1;
    last_tone = 32 * case_max_symbols * 64 - 1;
    for (int i = 0; i < line_count; i++) counts[i] = '1;
    config_words[case_config_count - 1] = '1;
    samples[last_sample] = 18'h2_0000;
    tones[last_tone] = 33'h1_0000_0000;
    $readmemh(case_file("config.hex"), config_words);
    $readmemh(case_file("samples.hex"), samples);
    $readmemh(case_file("counts.hex"), counts);
    $readmemh(case_file("tones.hex"), tones);
    if (config_words[case_config_count - 1] == '1) fail({case_file("config.hex"), " missing or short"});
    if (samples[last_sample][17]) fail({case_file("samples.hex"), " missing or short"});
    if (counts[31] == '1) fail({case_file("counts.hex"), " missing or short"});
    if (tones[last_tone][32]) fail({case_file("tones.hex"), " missing or short"});

    sum = 0;
    for (int line = 0; line < line_count; line++) begin
      if (counts[line] > 32'(case_max_symbols)) fail($sformatf("line %0d expects %0d symbols, above MAXSYM", line, counts[line]));
      if (counts[line] != 0 && !case_lines[line]) fail($sformatf("line %0d expects symbols but is not enabled", line));
      sum += int'(counts[line]);
    end
    if (sum != case_total) fail($sformatf("counts add up to %0d, params say %0d", sum, case_total));
    $display("case %s: %0d frames, %0d config writes, %0d symbols, lines %h", case_name, case_frames, case_config_count, case_total, case_lines);
  endtask

  // Symbol starts (starts.hex), and for a tap update the writes of the second sets (update.hex)
  // and the tones with the second set from block b of a symbol on (switch.hex)
  logic [31:0] starts [0:32*MAX_SYMBOLS-1];
  logic [47:0] update_words [0:MAX_UPDATES-1];
  logic [32:0] switch_tones [0:4*32*MAX_SWITCH_SYMBOLS*64-1];
  int          update_count;

  task automatic load_starts();
    starts[32 * case_max_symbols - 1] = '1;
    $readmemh(case_file("starts.hex"), starts);
    if (starts[32 * case_max_symbols - 1] == '1) fail({case_file("starts.hex"), " missing or short"});
  endtask

  task automatic load_update();
    int last_tone;
    if (case_max_symbols > MAX_SWITCH_SYMBOLS) fail($sformatf("case has MAXSYM %0d, the bench holds %0d for a tap update", case_max_symbols, MAX_SWITCH_SYMBOLS));
    foreach (update_words[i]) update_words[i] = '1;
    $readmemh(case_file("update.hex"), update_words);
    update_count = 0;
    while (update_count < MAX_UPDATES && update_words[update_count] != '1) update_count++;
    if (update_count == 0) fail({case_file("update.hex"), " missing or empty"});
    last_tone = 4 * 32 * case_max_symbols * 64 - 1;
    switch_tones[last_tone] = 33'h1_0000_0000;
    $readmemh(case_file("switch.hex"), switch_tones);
    if (switch_tones[last_tone][32]) fail({case_file("switch.hex"), " missing or short"});
  endtask

  function automatic int symbol_start(input int line, input int symbol);
    return int'(starts[line * case_max_symbols + symbol]);
  endfunction

  function automatic logic [31:0] expected_tone(input int line, input int symbol, input int index);
    return tones[((line * case_max_symbols) + symbol) * 64 + index][31:0];
  endfunction

  function automatic real case_span_ns();
    return real'(case_frames) * SAMPLE_CYCLES * period_ns;
  endfunction

  // Registers: writable bits and reset values
  function automatic logic [31:0] register_mask(input logic [12:0] address);
    case (address)
      ADDRESS_LINE_ENABLE:    return 32'hFFFF_FFFF;
      ADDRESS_SYNC_CONFIG:    return 32'h0000_3F0F;
      ADDRESS_SYNC_THRESHOLD: return 32'hFFFF_FFFF;
      ADDRESS_SLIP_THRESHOLD: return 32'h0000_FFFF;
      ADDRESS_IRQ_ENABLE:     return 32'h0000_0007;
      default:                return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] register_reset(input logic [12:0] address);
    case (address)
      ADDRESS_ID:             return ID_VALUE;
      ADDRESS_SYNC_CONFIG:    return 32'h0000_1004;
      ADDRESS_SLIP_THRESHOLD: return 32'h0000_0800;
      default:                return 32'h0;
    endcase
  endfunction

  logic [31:0] register_shadow [0:11];
  logic [31:0] taps_shadow [0:511];
  bit          taps_written [0:511];

  task automatic reset_shadow();
    for (int i = 0; i < register_count; i++) register_shadow[i] = register_reset(13'(i * 4));
    foreach (taps_written[i]) taps_written[i] = 1'b0;
  endtask

  // AFE sample bus: driven a little after each afe_clk edge, 36 slots a frame.
  // A line's stream can lag the case by whole frames (line_delay) or be held off (line_quiet), and
  // afe_unframed sends valid slots without afe_frame until the next stimulus starts.
  // After a case, afe_blank_frames frames of zero samples can follow on every line that is not quiet.
  localparam real AFE_SKEW = 3.0;
  bit afe_start_request = 1'b0;
  bit afe_active = 1'b0;
  bit afe_finished = 1'b0;
  bit afe_unframed = 1'b0;
  int afe_next_frame = 0;
  int afe_current_frame = -1;
  int afe_extra_frames = 0;
  int afe_slot = 0;
  int afe_blank_frames = 0;
  int afe_blank_next = 0;
  int afe_blank_frame = -1;
  int line_delay [0:31];
  bit line_quiet [0:31];

  task automatic reset_streams();
    foreach (line_delay[i]) line_delay[i] = 0;
    foreach (line_quiet[i]) line_quiet[i] = 1'b0;
    afe_extra_frames = 0;
  endtask

  initial begin
    logic [17:0] entry;
    int frame;
    reset_streams();
    forever begin
      @(posedge afe_clk);
      #(AFE_SKEW);
      if (afe_slot == 0) begin
        if (afe_start_request) begin
          afe_start_request = 1'b0;
          afe_unframed = 1'b0;
          afe_active = 1'b1;
          afe_finished = 1'b0;
          afe_next_frame = 0;
        end
        if (afe_active && afe_next_frame >= case_frames + afe_extra_frames) begin
          afe_active = 1'b0;
          afe_finished = 1'b1;
        end
        afe_current_frame = afe_active ? afe_next_frame : -1;
        if (afe_active) afe_next_frame++;
        afe_blank_frame = (!afe_active && afe_blank_next < afe_blank_frames) ? afe_blank_next : -1;
        if (afe_blank_frame >= 0) afe_blank_next++;
      end
      afe_frame = (afe_slot == 0) && !afe_unframed;
      frame = (afe_slot < 32) ? afe_current_frame - line_delay[afe_slot] : -1;
      if (afe_unframed) begin
        afe_valid = 1'b1;
        afe_data = 16'($urandom);
      end else if (afe_slot < 32 && afe_current_frame >= 0 && afe_active && frame >= 0 && frame < case_frames
                   && !line_quiet[afe_slot]) begin
        entry = samples[frame * 32 + afe_slot];
        afe_valid = entry[16];
        afe_data = entry[16] ? entry[15:0] : 16'($urandom);
      end else if (afe_slot < 32 && afe_blank_frame >= 0 && !line_quiet[afe_slot]) begin
        afe_valid = 1'b1;
        afe_data = 16'd0;
      end else if (afe_slot < 32) begin
        afe_valid = 1'b0;
        afe_data = 16'($urandom);
      end else begin
        // slots 32 to 35 are never taken, whatever afe_valid says
        afe_valid = 1'($urandom);
        afe_data = 16'($urandom);
      end
      afe_slot = (afe_slot == 35) ? 0 : afe_slot + 1;
    end
  end

  // The staged taps are read back while the first blocks fill, since nothing writes them then, so
  // that the reads do not hold back the traffic
  task automatic start_stimulus();
    afe_finished = 1'b0;
    afe_start_request = 1'b1;
    while (afe_start_request) @(posedge clk_core);
    for (int entry = 0; entry < 512; entry++) begin
      if (taps_written[entry]) check_read(TAPS_WINDOW + 13'(entry * 4), taps_shadow[entry], "taps word");
    end
  endtask

  task automatic stop_stimulus();
    afe_start_request = 1'b0;
    afe_active = 1'b0;
  endtask

  task automatic wait_stimulus();
    while (!afe_finished) @(posedge clk_core);
  endtask

  // tone_ready: driven a little after each tone_clk edge
  typedef enum int {READY_HIGH, READY_LOW, READY_RANDOM} ready_mode_t;
  ready_mode_t ready_mode = READY_HIGH;

  initial begin
    forever begin
      @(posedge tone_clk);
      #2.0;
      case (ready_mode)
        READY_HIGH: tone_ready = 1'b1;
        READY_LOW:  tone_ready = 1'b0;
        default:    tone_ready = ($urandom_range(0, 99) >= 20);
      endcase
    end
  end

  // Outputs while rst_n is low
  int reset_cycles = 0;
  int afe_edges = 0;
  int tone_edges = 0;
  always @(posedge afe_clk) afe_edges++;
  always @(posedge tone_clk) tone_edges++;

  // Checked from the second reset on, and a few cycles into it, because flops on a stopped clock
  // whose reset saw no edge keep their start value in a netlist simulation. The forwarded clocks
  // may finish the phase they are in, so the check waits two afe_clk periods.
  bit reset_checks = 1'b0;

  always @(posedge clk_core) begin
    if (!rst_n) begin
      reset_cycles++;
      if (reset_checks && reset_cycles > 8) begin
        a_reset_tone_valid: assert (!tone_valid) else fail("tone_valid high while rst_n is low");
        a_reset_irq: assert (!irq) else fail("irq high while rst_n is low");
        a_reset_clocks: assert (!afe_clk && !tone_clk) else fail("afe_clk or tone_clk not stopped low while rst_n is low");
      end
    end else begin
      reset_cycles = 0;
    end
  end

  // Forwarded clocks: every high and low phase lasts its nominal time, also where rst_n stops or
  // restarts them, because the neighbors clock on these ports. Checked from the first rst_n on.
  localparam real PHASE_TOLERANCE = 0.05;
  bit  clock_watch = 1'b0;
  real tone_clk_edge = -1.0;
  real afe_clk_edge = -1.0;

  always @(negedge rst_n) clock_watch = !$test$plusargs("no_clock_check");

  always @(tone_clk) begin
    if (clock_watch) begin
      if (tone_clk_edge >= 0.0 && $realtime - tone_clk_edge < period_ns - PHASE_TOLERANCE) begin
        fail($sformatf("tone_clk %s phase of %0.3f ns, nominal %0.3f ns", tone_clk ? "low" : "high", $realtime - tone_clk_edge, period_ns));
      end
      tone_clk_edge = $realtime;
    end
  end

  always @(afe_clk) begin
    if (clock_watch) begin
      if (afe_clk_edge >= 0.0 && $realtime - afe_clk_edge < 2.0 * period_ns - PHASE_TOLERANCE) begin
        fail($sformatf("afe_clk %s phase of %0.3f ns, nominal %0.3f ns", afe_clk ? "low" : "high", $realtime - afe_clk_edge, 2.0 * period_ns));
      end
      afe_clk_edge = $realtime;
    end
  end

  // AHB outputs come from hclk registers: they change only at a rising hclk edge, or when hresetn
  // falls, never when rst_n moves between edges
  real hresetn_fall = -1.0;
  always @(negedge hresetn) hresetn_fall = $realtime;

  always @(hreadyout or hresp) begin
    if (clock_watch && $realtime > 0.0 && $realtime != last_hclk_rise && $realtime != hresetn_fall) begin
      fail($sformatf("hreadyout %0d, hresp %0d changed %0.3f ns after the hclk edge", hreadyout, hresp, $realtime - last_hclk_rise));
    end
  end

  // Tone expectations
  bit          cuts_allowed = 1'b0;
  int          symbol_next [0:31];
  int          symbol_complete [0:31];
  int          symbol_last_complete [0:31];
  bit          symbol_whole [0:31][0:MAX_SYMBOLS-1];
  int          complete_symbols = 0;
  int          cut_runs = 0;
  int          skipped_symbols = 0;
  int          partial_tones = 0;
  int          whole_cuts = 0;
  int          tones_received = 0;
  bit          run_open = 1'b0;
  int          run_line = 0;
  int          run_count = 0;
  logic [31:0] run_data [0:63];
  int unsigned first_cycles [0:MAX_FIRSTS-1];
  int          first_count = 0;

  task automatic reset_expectations();
    foreach (symbol_next[i]) symbol_next[i] = 0;
    foreach (symbol_complete[i]) symbol_complete[i] = 0;
    foreach (symbol_last_complete[i]) symbol_last_complete[i] = -1;
    foreach (symbol_whole[i, j]) symbol_whole[i][j] = 1'b0;
    complete_symbols = 0;
    cut_runs = 0;
    skipped_symbols = 0;
    partial_tones = 0;
    whole_cuts = 0;
    tones_received = 0;
    run_open = 1'b0;
    first_count = 0;
  endtask

  // Tap update. Block b of symbol j is full at frame S[j] + 31 + 32b. A block full more than
  // 32 periods before the TAPS_COMMIT write started had started by then (or it overran), so it
  // ran on the first set. A block full after TAPS_COMMIT read clear was prefetched after the copy,
  // so it ran on the second. A symbol must show exactly one switch point between the two.
  bit switch_checks = 1'b0;
  int commit_frame = -1;
  int clear_frame = -1;
  int switch_first = 0;
  int switch_second = 0;
  int switch_inside = 0;

  function automatic int first_block_allowed(input int line, input int symbol);
    int block;
    block = 0;
    while (block < 4 && (commit_frame < 0 || symbol_start(line, symbol) + 31 + 32 * block + 33 < commit_frame)) block++;
    return block;
  endfunction

  function automatic int last_block_allowed(input int line, input int symbol);
    int block;
    block = 0;
    while (block < 4 && !(clear_frame >= 0 && symbol_start(line, symbol) + 31 + 32 * block > clear_frame)) block++;
    return block;
  endfunction

  function automatic bit switch_matches(input int line, input int symbol, input int block);
    for (int i = 0; i < run_count; i++) begin
      if (block == 4) begin
        if (run_data[i] !== expected_tone(line, symbol, i)) return 1'b0;
      end else if (run_data[i] !== switch_tones[((block * 32 + line) * case_max_symbols + symbol) * 64 + i][31:0]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit run_matches(input int line, input int symbol);
    if (switch_checks) begin
      for (int block = first_block_allowed(line, symbol); block <= last_block_allowed(line, symbol); block++) begin
        if (switch_matches(line, symbol, block)) return 1'b1;
      end
      return 1'b0;
    end
    for (int i = 0; i < run_count; i++) begin
      if (run_data[i] !== expected_tone(line, symbol, i)) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic report_mismatch(input int line, input int symbol);
    int wrong;
    string first_wrong;
    wrong = 0;
    for (int i = run_count - 1; i >= 0; i--) begin
      if (run_data[i] !== expected_tone(line, symbol, i)) begin
        wrong++;
        first_wrong = $sformatf("line %0d symbol %0d tone %0d: got %h, expected %h", line, symbol, i, run_data[i], expected_tone(line, symbol, i));
      end
    end
    if (wrong == 0) first_wrong = $sformatf("line %0d symbol %0d: no expected symbol matches", line, symbol);
    if (!keep_going) fail(first_wrong);
    mismatches++;
    $display("MISMATCH %s (%0d of %0d tones wrong)", first_wrong, wrong, run_count);
  endtask

  // A run that ends without tone_last is a cut symbol. Where cuts are allowed, symbols that
  // never showed up are skipped by matching the run against the line's later symbols.
  task automatic close_run(input bit complete);
    int line;
    int found;
    int limit;
    line = run_line;
    found = -1;
    if (symbol_next[line] >= int'(counts[line])) begin
      fail($sformatf("line %0d: unexpected symbol after all %0d expected ones", line, counts[line]));
    end
    if (!complete && !cuts_allowed) begin
      fail($sformatf("line %0d symbol %0d cut after %0d tones", line, symbol_next[line], run_count));
    end
    limit = cuts_allowed ? int'(counts[line]) : symbol_next[line] + 1;
    for (int symbol = symbol_next[line]; symbol < limit && found < 0; symbol++) begin
      if (run_matches(line, symbol)) found = symbol;
    end
    if (found < 0) begin
      report_mismatch(line, symbol_next[line]);
      found = symbol_next[line];
    end
    skipped_symbols += found - symbol_next[line];
    if (switch_checks) begin
      if (first_block_allowed(line, found) == 4) switch_first++;
      else if (last_block_allowed(line, found) == 0) switch_second++;
      else switch_inside++;
    end
    if (complete) begin
      complete_symbols++;
      symbol_complete[line]++;
      symbol_last_complete[line] = found;
      symbol_whole[line][found] = 1'b1;
    end else begin
      cut_runs++;
      partial_tones += run_count;
    end
    symbol_next[line] = found + 1;
    run_open = 1'b0;
  endtask

  // A symbol broken off by rst_n: what arrived must still match
  task automatic abandon_run();
    if (run_open) begin
      if (!run_matches(run_line, symbol_next[run_line])) report_mismatch(run_line, symbol_next[run_line]);
      run_open = 1'b0;
    end
  endtask

  // Tones of blank frames are only counted, as whole symbols and as cut runs with their tones
  bit tally_only = 1'b0;
  int tally_whole = 0;
  int tally_cut = 0;
  int tally_cut_tones = 0;

  task automatic tally_tone(input int line, input int index, input bit first, input bit last);
    if (first) begin
      if (run_open) begin
        tally_cut++;
        tally_cut_tones += run_count;
      end
      run_open = 1'b1;
      run_line = line;
      run_count = 0;
    end else begin
      if (!run_open) fail($sformatf("tone %0d of line %0d without a tone_first ahead of it", index, line));
      if (line != run_line) fail($sformatf("tone_line changed from %0d to %0d inside a symbol", run_line, line));
    end
    if (index != run_count) fail($sformatf("line %0d: tone index %0d where %0d was due", line, index, run_count));
    run_count++;
    if (last) begin
      tally_whole++;
      run_open = 1'b0;
    end
  endtask

  task automatic accept_tone(input int line, input int index, input logic [31:0] data, input bit first, input bit last);
    tones_received++;
    if (tally_only) begin
      tally_tone(line, index, first, last);
      return;
    end
    if (first) begin
      if (run_open) close_run(1'b0);
      if (counts[line] == 0) fail($sformatf("tone of line %0d, which expects no symbols", line));
      if (symbol_next[line] >= int'(counts[line])) begin
        fail($sformatf("line %0d: unexpected symbol after all %0d expected ones", line, counts[line]));
      end
      run_open = 1'b1;
      run_line = line;
      run_count = 0;
      if (first_count < MAX_FIRSTS) begin
        first_cycles[first_count] = core_cycle;
        first_count++;
      end
    end else begin
      if (!run_open) fail($sformatf("tone %0d of line %0d without a tone_first ahead of it", index, line));
      if (line != run_line) fail($sformatf("tone_line changed from %0d to %0d inside a symbol", run_line, line));
    end
    if (index != run_count) fail($sformatf("line %0d: tone index %0d where %0d was due", line, index, run_count));
    run_data[run_count] = data;
    run_count++;
    if (!cuts_allowed && !keep_going && !switch_checks && data !== expected_tone(line, symbol_next[line], index)) report_mismatch(line, symbol_next[line]);
    if (last) close_run(1'b1);
  endtask

  // Tone bus monitor. Outputs are sampled at the falling edge of tone_clk, where they stand for
  // the next rising edge; this keeps clear of races with the forwarded clock.
  bit          held = 1'b0;
  logic [31:0] held_data;
  logic [5:0]  held_index;
  logic [4:0]  held_line;
  logic        held_first;
  logic        held_last;

  // Nothing is judged before the first reset, since a netlist may start from any state
  bit reset_seen = 1'b0;

  always @(negedge rst_n) begin
    held = 1'b0;
    reset_seen = 1'b1;
  end

  always @(negedge tone_clk) begin
    if (!rst_n || !reset_seen) begin
      held = 1'b0;
    end else begin
      if (held) begin
        a_hold_valid: assert (tone_valid) else fail("tone_valid dropped while tone_ready was low");
        a_hold_outputs: assert (tone_data == held_data && tone_index == held_index && tone_line == held_line
                                && tone_first == held_first && tone_last == held_last)
          else fail("tone outputs changed while tone_valid was high and tone_ready low");
      end
      if (tone_valid) begin
        a_first_flag: assert (tone_first == (tone_index == 6'd0)) else fail($sformatf("tone_first %0d with tone_index %0d", tone_first, tone_index));
        a_last_flag: assert (tone_last == (tone_index == 6'd63)) else fail($sformatf("tone_last %0d with tone_index %0d", tone_last, tone_index));
      end
      if (tone_valid && tone_ready) accept_tone(int'(tone_line), int'(tone_index), tone_data, tone_first, tone_last);
      held = tone_valid && !tone_ready;
      held_data = tone_data;
      held_index = tone_index;
      held_line = tone_line;
      held_first = tone_first;
      held_last = tone_last;
    end
  end

  // Waits for every expected symbol, or for those given, and then for 20 quiet sample periods.
  // Where cuts are allowed, a symbol may never come, and 20 quiet periods end the wait. Symbols that
  // a run cuts whole on purpose (whole_cuts) are counted as missing.
  task automatic wait_tones(input int expected = -1);
    int quiet;
    int seen;
    quiet = 0;
    seen = tones_received;
    while (quiet < 120) begin
      repeat (SAMPLE_CYCLES) @(posedge clk_core);
      if (tones_received != seen) begin
        seen = tones_received;
        quiet = 0;
      end else begin
        quiet++;
      end
      if ((cuts_allowed || complete_symbols >= ((expected < 0) ? case_total - whole_cuts : expected)) && quiet >= 20) break;
    end
    if (run_open) close_run(1'b0);
    if (!cuts_allowed && complete_symbols != case_total - whole_cuts) begin
      for (int line = 0; line < line_count; line++) begin
        if (symbol_next[line] != int'(counts[line])) begin
          fail($sformatf("line %0d: %0d of %0d symbols received", line, symbol_next[line], counts[line]));
        end
      end
    end
  endtask

  // AHB-Lite master: drives a nanosecond after the hclk edge and samples at the falling edge.
  // One process runs every sequence, so that the engine exists once in the compiled bench.
  typedef struct packed {
    logic        select;
    logic [1:0]  trans;
    logic        write;
    logic [12:0] address;
    logic [2:0]  size;
    logic [31:0] wdata;
  } ahb_request_t;

  typedef enum int {EXPECT_OKAY, EXPECT_NO_WAIT, EXPECT_ERROR, EXPECT_DECODE_ERROR, EXPECT_ANY} expect_t;

  ahb_request_t ahb_queue [0:15];
  expect_t      ahb_expect [0:15];
  string        ahb_what [0:15];
  bit           ahb_compare [0:15];
  logic [31:0]  ahb_expected [0:15];
  logic [31:0]  ahb_mask [0:15];
  logic         ahb_error [0:15];
  logic [31:0]  ahb_rdata [0:15];
  int           ahb_cycles [0:15];
  int           ahb_count = 0;
  bit           ahb_go = 1'b0;
  bit           ahb_done = 1'b0;
  int           ahb_started = 0;
  bit           ahb_trace = 1'b0;
  bit           ahb_aborted = 1'b0;

  function automatic ahb_request_t transfer(input bit write, input logic [12:0] address, input logic [31:0] wdata, input logic [2:0] size = 3'd2);
    return '{select: 1'b1, trans: 2'b10, write: write, address: address, size: size, wdata: wdata};
  endfunction

  task automatic ahb_entry(input int index, input ahb_request_t request, input expect_t expectation, input string what,
                           input bit compare = 1'b0, input logic [31:0] expected = 32'h0, input logic [31:0] mask = 32'hFFFF_FFFF);
    ahb_queue[index] = request;
    ahb_expect[index] = expectation;
    ahb_what[index] = what;
    ahb_compare[index] = compare;
    ahb_expected[index] = expected;
    ahb_mask[index] = mask;
  endtask

  // Runs ahb_queue[0 .. count-1] back to back, each address phase beside the previous data phase.
  // It starts and ends one nanosecond after a rising hclk edge.
  task automatic ahb_sequence(input int count);
    ahb_count = count;
    ahb_done = 1'b0;
    ahb_go = 1'b1;
    wait (ahb_done);
  endtask

  task automatic ahb_present(input ahb_request_t request);
    hsel = request.select;
    htrans = request.trans;
    hwrite = request.write;
    haddr = request.address;
    hsize = request.size;
  endtask

  task automatic ahb_idle();
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'($urandom);
    haddr = 13'($urandom);
    hsize = 3'($urandom);
  endtask

  task automatic ahb_sync();
    @(posedge hclk);
    #1.0;
  endtask

  task automatic ahb_run();
    int presented;
    int in_data;
    int next;
    bit ready;
    bit response;
    bit error_pending;
    logic [31:0] read_data;
    ahb_aborted = 1'b0;
    error_pending = 1'b0;
    in_data = -1;
    if ($realtime - last_hclk_rise < 0.5 || $realtime - last_hclk_rise > 1.5) ahb_sync();
    ahb_present(ahb_queue[0]);
    presented = 0;
    next = 1;
    while (presented >= 0 || in_data >= 0) begin
      @(negedge hclk);
      if (!hresetn) begin
        ahb_idle();
        ahb_aborted = 1'b1;
        return;
      end
      ready = hreadyout;
      response = hresp;
      read_data = hrdata;
      if (in_data >= 0) begin
        ahb_cycles[in_data]++;
        if (ahb_cycles[in_data] > AHB_TIMEOUT) fail($sformatf("%s: transfer never completed", ahb_what[in_data]));
        if (response && !ready) begin
          if (error_pending) fail($sformatf("%s: ERROR with hreadyout low for a second cycle", ahb_what[in_data]));
          error_pending = 1'b1;
        end else if (ready) begin
          if (response && !error_pending) fail($sformatf("%s: ERROR without its first cycle", ahb_what[in_data]));
          if (!response && error_pending) fail($sformatf("%s: ERROR without its second cycle", ahb_what[in_data]));
          ahb_error[in_data] = response;
          ahb_rdata[in_data] = read_data;
          if (ahb_trace) begin
            $display("%0.1f ns AHB %s: %s, %h after %0d cycles", $realtime, ahb_what[in_data], response ? "ERROR" : "OKAY", read_data, ahb_cycles[in_data]);
          end
          if (ahb_queue[in_data].select && ahb_queue[in_data].trans[1] && (ahb_queue[in_data].write || response) && read_data != 0) begin
            fail($sformatf("%s: %s returned hrdata %h, expected 0", ahb_what[in_data], response ? "ERROR" : "write", read_data));
          end
        end else if (error_pending) begin
          fail($sformatf("%s: hresp fell ahead of hreadyout", ahb_what[in_data]));
        end
      end else if (!ready || response) begin
        fail($sformatf("hreadyout %0d, hresp %0d with no transfer in its data phase", ready, response));
      end
      @(posedge hclk);
      #1.0;
      if (!hresetn) begin
        ahb_idle();
        ahb_aborted = 1'b1;
        return;
      end
      if (ready) begin
        error_pending = 1'b0;
        in_data = presented;
        if (in_data >= 0) begin
          ahb_cycles[in_data] = 0;
          ahb_error[in_data] = 1'b0;
          ahb_rdata[in_data] = '0;
          hwdata = ahb_queue[in_data].write ? ahb_queue[in_data].wdata : $urandom;
          if (ahb_queue[in_data].select && ahb_queue[in_data].trans[1]) ahb_started++;
        end
        if (next < ahb_count) begin
          ahb_present(ahb_queue[next]);
          presented = next;
          next++;
        end else begin
          ahb_idle();
          presented = -1;
        end
      end
    end

    // Responses and read data against the expectations
    for (int i = 0; i < ahb_count; i++) begin
      case (ahb_expect[i])
        EXPECT_OKAY: begin
          if (ahb_error[i]) fail({ahb_what[i], ": ERROR response, expected OKAY"});
        end
        EXPECT_NO_WAIT: begin
          if (ahb_error[i] || ahb_cycles[i] != 1) begin
            fail($sformatf("%s: %s after %0d cycles, expected OKAY without wait", ahb_what[i], ahb_error[i] ? "ERROR" : "OKAY", ahb_cycles[i]));
          end
        end
        EXPECT_ERROR: begin
          if (!ahb_error[i]) fail({ahb_what[i], ": OKAY response, expected ERROR"});
        end
        EXPECT_DECODE_ERROR: begin
          if (!ahb_error[i] || ahb_cycles[i] != 2) begin
            fail($sformatf("%s: %s after %0d cycles, expected a two-cycle ERROR", ahb_what[i], ahb_error[i] ? "ERROR" : "OKAY", ahb_cycles[i]));
          end
        end
        default: ;
      endcase
      if (ahb_compare[i] && (ahb_rdata[i] & ahb_mask[i]) !== (ahb_expected[i] & ahb_mask[i])) begin
        fail($sformatf("%s (%h) reads %h, expected %h", ahb_what[i], ahb_queue[i].address, ahb_rdata[i] & ahb_mask[i], ahb_expected[i] & ahb_mask[i]));
      end
    end
  endtask

  initial begin
    forever begin
      wait (ahb_go);
      ahb_go = 1'b0;
      ahb_run();
      ahb_done = 1'b1;
    end
  end

  task automatic ahb_access(input bit write, input logic [12:0] address, input logic [31:0] wdata, input expect_t expectation,
                            output logic [31:0] rdata, input logic [2:0] size = 3'd2);
    ahb_entry(0, transfer(write, address, wdata, size), expectation, $sformatf("%s %h size %0d", write ? "write" : "read", address, size));
    ahb_sequence(1);
    rdata = ahb_rdata[0];
  endtask

  task automatic ahb_write(input logic [12:0] address, input logic [31:0] data, input expect_t expectation = EXPECT_OKAY);
    logic [31:0] ignored;
    ahb_access(1'b1, address, data, expectation, ignored);
  endtask

  task automatic ahb_read(input logic [12:0] address, output logic [31:0] data, input expect_t expectation = EXPECT_OKAY);
    ahb_access(1'b0, address, $urandom, expectation, data);
  endtask

  task automatic check_read(input logic [12:0] address, input logic [31:0] expected, input string what,
                            input logic [31:0] mask = 32'hFFFF_FFFF, input expect_t expectation = EXPECT_OKAY);
    ahb_entry(0, transfer(1'b0, address, $urandom), expectation, what, 1'b1, expected, mask);
    ahb_sequence(1);
  endtask

  task automatic write_register(input logic [12:0] address, input logic [31:0] data);
    ahb_write(address, data);
    if (address < 13'h030) register_shadow[address[5:2]] = (register_reset(address) & ~register_mask(address)) | (data & register_mask(address));
  endtask

  task automatic check_registers_shadowed();
    for (int i = 1; i < 6; i++) begin
      if (register_mask(13'(i * 4)) != 0) check_read(13'(i * 4), register_shadow[i], "register");
    end
    check_read(ADDRESS_IRQ_ENABLE, register_shadow[11], "IRQ_ENABLE");
  endtask

  // Settles hclk registers such as irq after a core event
  task automatic wait_hclk(input int cycles);
    repeat (cycles) @(posedge hclk);
    #1.0;
  endtask

  // Resets
  task automatic reset_dut();
    ready_mode = READY_HIGH;
    rst_n = 1'b1;
    hresetn = 1'b1;
    #1.0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (12) @(posedge hclk);
    #1.0;
    hresetn = 1'b1;
    repeat (5) @(posedge clk_core);
    #2.1;
    rst_n = 1'b1;
    // The AFE slot count starts again here, because the dividers' start values decide whether they
    // finish a pulse in the first reset before they stop, so the slot count before the release depends
    // on the draw. Slot 1 comes first, the phase on which the stops of reset_core and the take of
    // deadline_take were timed.
    afe_slot = 1;
    reset_shadow();
    reset_expectations();
    wait_hclk(6);
    reset_checks = 1'b1;
  endtask

  // Configuration from config.hex, in order, then the registers read back
  // With lines_enabled set, LINE_ENABLE has been written already and is not written again
  task automatic configure(input bit lines_enabled = 1'b0);
    logic [15:0] address;
    logic [31:0] data;
    int word;
    for (int i = 0; i < case_config_count; i++) begin
      address = config_words[i][47:32];
      data = config_words[i][31:0];
      if (address >= 16'h2000 || address[1:0] != 2'b00) fail($sformatf("config write %0d to bad address %h", i, address));
      if (lines_enabled && address == 16'(ADDRESS_LINE_ENABLE)) begin
        if (register_shadow[1] != data) fail($sformatf("lines %h enabled ahead of a configuration that enables %h", register_shadow[1], data));
      end else if (address >= 16'(TAPS_WINDOW) && address < 16'(STATE_WINDOW)) begin
        ahb_write(13'(address), data);
        word = (int'(address) - int'(TAPS_WINDOW)) / 4;
        taps_shadow[word] = data;
        taps_written[word] = 1'b1;
      end else begin
        write_register(13'(address), data);
      end
    end
    check_registers_shadowed();
    if (register_shadow[1] != case_lines) fail($sformatf("config enables lines %h, params say %h", register_shadow[1], case_lines));
  endtask

  function automatic int spare_line();
    for (int line = 0; line < line_count; line++) begin
      if (!case_lines[line]) return line;
    end
    return 0;
  endfunction

  // Counters and status after the tones have drained
  task automatic check_counters();
    int missing;
    logic [31:0] data;
    missing = case_total - complete_symbols;
    check_read(ADDRESS_OVERRUNS, 0, "OVERRUNS");
    check_read(ADDRESS_SYMBOLS_DONE, 32'(case_total), "SYMBOLS_DONE", 32'h0000_FFFF);
    check_read(ADDRESS_SYMBOLS_CUT, 32'(missing), "SYMBOLS_CUT");
    check_read(ADDRESS_TONES_DROPPED, 32'(64 * missing - partial_tones), "TONES_DROPPED");
    ahb_read(ADDRESS_LOCKED, data);
    for (int line = 0; line < line_count; line++) begin
      if (counts[line] != 0 && !data[line]) fail($sformatf("LOCKED %h: line %0d delivered tracking symbols but is not locked", data, line));
      if (!case_lines[line] && data[line]) fail($sformatf("LOCKED %h: line %0d is not enabled", data, line));
    end
    check_read(ADDRESS_IRQ_STATUS, {29'd0, missing > 0, 1'b0, case_total > 0}, "IRQ_STATUS");
  endtask

  // Sync state of the lines. A line's correlation words are read when LOCKED first shows it, and
  // they must not change in tracking.
  logic [31:0] lock_status [0:31];
  logic [31:0] lock_timing [0:31];
  bit          lock_seen [0:31] = '{default: 1'b0};

  task automatic watch_locks();
    logic [31:0] locked;
    foreach (lock_seen[i]) lock_seen[i] = 1'b0;
    while (!afe_finished) begin
      wait_core(2 * SAMPLE_CYCLES);
      ahb_read(ADDRESS_LOCKED, locked);
      for (int line = 0; line < line_count; line++) begin
        if (locked[line] && !lock_seen[line]) begin
          ahb_read(STATE_WINDOW + 13'((16 * line + 12) * 4), lock_status[line]);
          ahb_read(STATE_WINDOW + 13'((16 * line + 13) * 4), lock_timing[line]);
          lock_seen[line] = 1'b1;
        end
      end
    end
  endtask

  // The pilot loop replayed over the expected pilots. After the traffic the state words hold the
  // update at block 0 of the line's last symbol, or of the next one if that block was reached.
  task automatic check_sync_state(input int line);
    int          integrator;
    int          threshold;
    int          symbols;
    int          tone;
    bit          hold;
    logic [1:0]  code;
    logic [34:0] after_last;
    logic [34:0] after_next;
    logic [34:0] found;
    logic [31:0] pilot;
    logic [31:0] accum;
    logic [31:0] status;
    logic [31:0] timing;
    logic [31:0] delay_words [0:5];
    bit          slipped;
    int          end_sample;
    int          offset;
    tone = int'(register_shadow[2][13:8]);
    threshold = int'(register_shadow[4][15:0]);
    symbols = int'(counts[line]);
    integrator = 0;
    hold = 1'b0;
    code = 2'd0;
    after_last = '0;
    slipped = 1'b0;
    for (int symbol = 1; symbol <= symbols; symbol++) begin
      if (symbol == symbols) after_last = {hold, code, 32'(integrator)};
      else if (code != 2'd0) slipped = 1'b1;
      pilot = expected_tone(line, symbol - 1, tone);
      if (hold) begin
        hold = 1'b0;
        code = 2'd0;
      end else begin
        integrator += pilot[31] ? -int'($signed(pilot[15:0])) : int'($signed(pilot[15:0]));
        if (integrator > threshold) begin
          integrator = 0;
          code = 2'd1;
          hold = 1'b1;
        end else if (integrator < -threshold) begin
          integrator = 0;
          code = 2'd2;
          hold = 1'b1;
        end else begin
          code = 2'd0;
        end
      end
    end
    after_next = {hold, code, 32'(integrator)};

    ahb_read(STATE_WINDOW + 13'((16 * line + 10) * 4), accum);
    ahb_read(STATE_WINDOW + 13'((16 * line + 12) * 4), status);
    ahb_read(STATE_WINDOW + 13'((16 * line + 13) * 4), timing);
    found = {timing[19], timing[17:16], accum};
    if (!status[28]) fail($sformatf("line %0d: state word 12 is %h, without the locked bit", line, status));
    if (timing[7:0] != 8'd128 || timing[18]) fail($sformatf("line %0d: state word 13 is %h in tracking", line, timing));
    if (found != after_last && found != after_next) begin
      fail($sformatf("line %0d: loop state hold %0d, code %0d, integrator %0d; expected %0d, %0d, %0d or %0d, %0d, %0d", line,
                     found[34], found[33:32], $signed(found[31:0]), after_last[34], after_last[33:32], $signed(after_last[31:0]),
                     after_next[34], after_next[33:32], $signed(after_next[31:0])));
    end
    if (lock_seen[line] && (status != lock_status[line] || timing[15:0] != lock_timing[line][15:0])) begin
      fail($sformatf("line %0d: correlation state %h %h at lock, %h %h after tracking", line,
                     lock_status[line], lock_timing[line], status, timing));
    end

    // Without a slip every block and symbol of the line starts at a sample n with n - phase
    // modulo 136 one of 0, 32, 64, 96 or 128. The delay line holds the 12 samples ahead of one.
    if (!slipped) begin
      for (int word = 0; word < 6; word++) ahb_read(STATE_WINDOW + 13'((16 * line + word) * 4), delay_words[word]);
      end_sample = -1;
      for (int n = case_frames; n >= 12 && end_sample < 0; n--) begin
        end_sample = n;
        for (int word = 0; word < 6; word++) begin
          if (delay_words[word] != {samples[(n - 11 + 2 * word) * 32 + line][15:0], samples[(n - 12 + 2 * word) * 32 + line][15:0]}) end_sample = -1;
        end
      end
      if (end_sample < 0) fail($sformatf("line %0d: delay line %h ... %h is not a run of the line's samples", line, delay_words[0], delay_words[5]));
      offset = (end_sample - int'(timing[15:8]) + 136 * 16) % 136;
      if (offset % 32 != 0) begin
        fail($sformatf("line %0d: delay line ends at sample %0d, %0d after the phase %0d modulo 136", line, end_sample, offset, timing[15:8]));
      end
    end
  endtask

  task automatic check_sync_states();
    for (int line = 0; line < line_count; line++) begin
      if (counts[line] != 0) check_sync_state(line);
    end
  endtask

  function automatic int fft_symbol_cycles();
    longint span;
    int gaps;
    int begin_index;
    span = 0;
    gaps = 0;
    begin_index = 0;
    for (int i = 1; i <= first_count; i++) begin
      if (i == first_count || first_cycles[i] - first_cycles[i - 1] > 1500) begin
        if (i - begin_index >= 8) begin
          span += first_cycles[i - 1] - first_cycles[begin_index];
          gaps += i - 1 - begin_index;
        end
        begin_index = i;
      end
    end
    if (gaps == 0) return -1;
    return int'((span + gaps / 2) / gaps);
  endfunction

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic run_case(input string name, input ready_mode_t mode, input bit locks = 1'b0);
    load_case(name);
    arm_watchdog(case_span_ns() * 1.5 + 2.0e5);
    configure();
    ready_mode = mode;
    start_stimulus();
    if (locks) watch_locks();
    wait_stimulus();
    wait_tones();
    ready_mode = READY_HIGH;
  endtask

  // Scenarios

  // 32 aligned lines with tone_ready high: every tone, and the FFT rate while it is backlogged
  task automatic test_workload();
    int cycles;
    int missing;
    cuts_allowed = 1'b1;
    run_case("aligned32", READY_HIGH);
    cycles = fft_symbol_cycles();
    missing = case_total - complete_symbols;
    if (cycles < 0) fail("no burst of 8 or more symbols to measure the FFT rate");
    $display("FIGURE fft_symbol_cycles %0d", cycles);
    $display("FIGURE symbols_missing %0d", missing);
    if (missing != 0 || cut_runs != 0) fail($sformatf("%0d symbols missing, %0d cut", missing, cut_runs));
    check_counters();
  endtask

  // Lines on different boundaries, or with slipping prefixes, with a tone_ready that stalls at random.
  // The slip case also has a line whose input alternates at full scale, so that its tone 0 saturates.
  task automatic test_plain(input string name);
    int saturated;
    cuts_allowed = 1'b0;
    run_case(name, $test$plusargs("ready_high") ? READY_HIGH : READY_RANDOM, 1'b1);
    check_counters();
    check_sync_states();

    // Z[0] = (32767, -32768) gives a Nyquist half of 0x7fff, never a wrap to 0x8000
    if (name == "slip") begin
      saturated = 0;
      for (int line = 0; line < line_count; line++) begin
        for (int symbol = 0; symbol < int'(counts[line]); symbol++) begin
          if (expected_tone(line, symbol, 0) == 32'h0000_7FFF) saturated++;
        end
      end
      if (saturated == 0) fail("case slip has no symbol whose tone 0 saturates");
      $display("slip: %0d symbols with tone 0 at 00007fff", saturated);
    end
  endtask

  // One line alone, so its blocks follow each other. tone_ready is held low over its first
  // tracking symbol until that line's next block must be taken, which cuts the symbol and runs
  // the next blocks back to back from the live context.
  task automatic test_back_to_back();
    int line;
    logic [31:0] data;
    cuts_allowed = 1'b1;
    load_case("single");
    arm_watchdog(case_span_ns() * 1.5 + 2.0e5);
    line = -1;
    for (int l = line_count - 1; l >= 0; l--) if (counts[l] != 0) line = l;
    if (line < 0 || counts[line] < 2) fail("case single needs a line with two tracking symbols");
    configure();
    start_stimulus();
    do begin
      wait_core(2 * SAMPLE_CYCLES);
      ahb_read(ADDRESS_LOCKED, data);
    end while (!data[line] && !afe_finished);
    if (!data[line]) fail($sformatf("line %0d never locked", line));
    ready_mode = READY_LOW;
    do begin
      wait_core(2 * SAMPLE_CYCLES);
      ahb_read(ADDRESS_SYMBOLS_DONE, data);
    end while (data == 0 && !afe_finished);
    if (data == 0) fail("no symbol transformed");
    wait_core(90 * SAMPLE_CYCLES);
    ready_mode = READY_HIGH;
    wait_stimulus();
    wait_tones(case_total - 1);
    if (case_total - complete_symbols != 1) fail($sformatf("%0d symbols missing, expected the one held symbol", case_total - complete_symbols));
    if (symbol_complete[line] != int'(counts[line]) - 1) fail("a symbol after the held one is missing");
    check_counters();
  endtask

  // 32 aligned lines with tone_ready low for two symbol periods after the first tracking symbols, then
  // two more stalls over blank frames
  task automatic test_backpressure();
    int lines;
    int missing;
    cuts_allowed = 1'b1;
    load_case("aligned32");
    arm_watchdog(case_span_ns() * 1.5 + 2.0e5);
    lines = 0;
    for (int line = 0; line < line_count; line++) if (counts[line] != 0) lines++;
    configure();
    start_stimulus();
    while (complete_symbols < lines && !afe_finished) wait_core(SAMPLE_CYCLES);
    if (complete_symbols < lines) fail("first tracking symbols never arrived");
    ready_mode = READY_LOW;
    wait_core(2 * SYMBOL_CYCLES);
    check_read(ADDRESS_OVERRUNS, 0, "OVERRUNS with tone_ready low");
    ready_mode = READY_HIGH;
    wait_stimulus();
    wait_tones();
    $display("backpressure: %0d of %0d symbols complete, %0d cut runs with %0d tones, %0d skipped",
             complete_symbols, case_total, cut_runs, partial_tones, skipped_symbols);
    if (complete_symbols == case_total) fail("tone_ready low for two symbol periods cut no symbol");
    for (int line = 0; line < line_count; line++) begin
      if (counts[line] != 0 && symbol_last_complete[line] != int'(counts[line]) - 1) fail($sformatf("line %0d: last symbol not complete, traffic did not recover", line));
    end
    check_counters();

    // RC counters hold on reads and clear on any write
    missing = case_total - complete_symbols;
    check_read(ADDRESS_SYMBOLS_CUT, 32'(missing), "SYMBOLS_CUT read a second time");
    check_read(ADDRESS_TONES_DROPPED, 32'(64 * missing - partial_tones), "TONES_DROPPED read a second time");
    write_register(ADDRESS_SYMBOLS_CUT, 32'h0000_1234);
    check_read(ADDRESS_SYMBOLS_CUT, 0, "SYMBOLS_CUT after a write");
    write_register(ADDRESS_TONES_DROPPED, 32'hFFFF_FFFF);
    check_read(ADDRESS_TONES_DROPPED, 0, "TONES_DROPPED after a write");
    write_register(ADDRESS_OVERRUNS, 32'h0);
    check_read(ADDRESS_OVERRUNS, 0, "OVERRUNS after a write");

    // W1C: the cut bit clears alone
    write_register(ADDRESS_IRQ_ENABLE, 32'h4);
    wait_hclk(20);
    if (irq !== 1'b1) fail("irq low with a cut pending and enabled");
    write_register(ADDRESS_IRQ_STATUS, 32'h4);
    check_read(ADDRESS_IRQ_STATUS, 32'h1, "IRQ_STATUS after clearing the cut bit");
    wait_hclk(20);
    if (irq !== 1'b0) fail("irq high after its status bit cleared");

    // Two long stalls 23 periods apart over blank frames. The second ends seven periods before the
    // first blocks of the lines' third blank symbol reach age 32, and none of them may overrun.
    stall_plan = '{0, 158, 23, 155};
    run_stalls("stalls of 158 and 155 periods", 12);
  endtask

  // As in backpressure, tone_ready goes low once the first tracking symbols are delivered. The second
  // symbols stay in their regions, so the first blocks of the third are held, and each is taken as it
  // comes due, which cuts its line's symbol. Line 24's single block falls among these takes, and line
  // 31's held block, the last of them, comes closest to its ring deadline. No pattern of tone_ready may
  // make a held block overrun, so two frames after the deadline OVERRUNS must read 0 and SYMBOLS_CUT
  // the number of held lines. The blocks filled at the deadline cannot come due before age 5. Samples
  // then stop, and once tone_ready rises no held line's second tracking symbol may arrive whole.
  task automatic test_deadline_take();
    int          lines;
    logic [31:0] overruns;
    logic [31:0] cuts;
    cuts_allowed = 1'b1;
    load_case("aligned32");
    arm_watchdog(case_span_ns() * 1.5 + 2.0e5);
    line_quiet[DEADLINE_SILENT_LINE] = 1'b1;
    line_quiet[DEADLINE_BURST_LINE] = 1'b1;

    // Only the first two tracking symbols can be complete before the samples stop
    lines = 0;
    for (int line = 0; line < line_count; line++) begin
      counts[line] = line_quiet[line] ? 0 : 2;
      if (counts[line] != 0) lines++;
    end
    case_total = 2 * lines;

    configure();
    start_stimulus();
    while (complete_symbols < lines && !afe_finished) wait_core(SAMPLE_CYCLES);
    if (complete_symbols < lines) fail("first tracking symbols never arrived");
    ready_mode = READY_LOW;

    while (afe_current_frame < DEADLINE_BURST_FRAME) @(posedge clk_core);
    line_quiet[DEADLINE_BURST_LINE] = 1'b0;
    while (afe_current_frame < DEADLINE_BURST_FRAME + 32) @(posedge clk_core);
    line_quiet[DEADLINE_BURST_LINE] = 1'b1;

    while (afe_current_frame < DEADLINE_FRAME + 2) @(posedge clk_core);
    ahb_read(ADDRESS_OVERRUNS, overruns);
    ahb_read(ADDRESS_SYMBOLS_CUT, cuts);
    $display("deadline_take: OVERRUNS %0d, SYMBOLS_CUT %0d in frame %0d", overruns, cuts, afe_current_frame);
    if (overruns + cuts != 32'(lines)) begin
      fail($sformatf("OVERRUNS %0d and SYMBOLS_CUT %0d after the held blocks' deadline, %0d held lines", overruns, cuts, lines));
    end
    if (overruns != 0) begin
      fail($sformatf("OVERRUNS reads %0d after the deadline of the held blocks, expected 0", overruns));
    end

    foreach (line_quiet[line]) line_quiet[line] = 1'b1;
    ready_mode = READY_HIGH;
    wait_tones();
    for (int line = 0; line < line_count; line++) begin
      if (counts[line] != 0 && symbol_whole[line][1]) begin
        fail($sformatf("line %0d: second tracking symbol arrived whole although its held block was due", line));
      end
    end
    check_counters();
  endtask

  // Stalls of tone_ready over blank frames once a case has drained. The plan gives frames with
  // tone_ready high and low in turn, starting high, and tone_ready then stays high for settle frames.
  // Every transformed symbol must arrive whole or be counted as cut, no block may overrun, and the
  // dropped tones are those missing from the cut runs on the bus.
  int stall_plan [$];

  task automatic run_stalls(input string what, input int settle);
    logic [31:0] done_before;
    logic [31:0] done;
    logic [31:0] cuts;
    logic [31:0] dropped;
    int          frames;
    int          edge_frame;
    int          quiet;
    int          seen;
    int          transformed;
    write_register(ADDRESS_OVERRUNS, 32'h0);
    write_register(ADDRESS_SYMBOLS_CUT, 32'h0);
    write_register(ADDRESS_TONES_DROPPED, 32'h0);
    write_register(ADDRESS_IRQ_STATUS, 32'h7);
    ahb_read(ADDRESS_SYMBOLS_DONE, done_before);
    frames = settle;
    foreach (stall_plan[i]) frames += stall_plan[i];
    arm_watchdog(real'(frames + 100) * SAMPLE_CYCLES * period_ns * 1.5 + 2.0e5);
    tally_only = 1'b1;
    tally_whole = 0;
    tally_cut = 0;
    tally_cut_tones = 0;
    run_open = 1'b0;

    afe_blank_next = 0;
    afe_blank_frames = frames;
    while (afe_blank_frame < 0) @(posedge clk_core);
    edge_frame = 0;
    for (int i = 0; i < stall_plan.size(); i++) begin
      edge_frame += stall_plan[i];
      while (afe_blank_frame >= 0 && afe_blank_frame < edge_frame) @(posedge clk_core);
      ready_mode = i[0] ? READY_HIGH : READY_LOW;
    end
    ready_mode = READY_HIGH;
    while (afe_blank_frame >= 0) @(posedge clk_core);
    check_read(ADDRESS_OVERRUNS, 0, {"OVERRUNS after ", what});

    quiet = 0;
    seen = tones_received;
    while (quiet < 20) begin
      wait_core(SAMPLE_CYCLES);
      if (tones_received != seen) begin
        seen = tones_received;
        quiet = 0;
      end else begin
        quiet++;
      end
    end
    if (run_open) begin
      tally_cut++;
      tally_cut_tones += run_count;
      run_open = 1'b0;
    end
    tally_only = 1'b0;

    ahb_read(ADDRESS_SYMBOLS_DONE, done);
    ahb_read(ADDRESS_SYMBOLS_CUT, cuts);
    ahb_read(ADDRESS_TONES_DROPPED, dropped);
    transformed = int'(16'(done[15:0] - done_before[15:0]));
    $display("%s: %0d symbols transformed, %0d whole and %0d cut runs with %0d tones on the bus, SYMBOLS_CUT %0d, TONES_DROPPED %0d",
             what, transformed, tally_whole, tally_cut, tally_cut_tones, cuts, dropped);
    if (int'(cuts) != transformed - tally_whole) begin
      fail($sformatf("SYMBOLS_CUT reads %0d after %s, where %0d symbols were transformed and %0d arrived whole", cuts, what, transformed, tally_whole));
    end
    if (tally_cut > int'(cuts)) fail($sformatf("%0d cut runs on the bus after %s, SYMBOLS_CUT %0d", tally_cut, what, cuts));
    if (int'(dropped) != 64 * int'(cuts) - tally_cut_tones) begin
      fail($sformatf("TONES_DROPPED reads %0d after %s, where %0d symbols were cut and %0d of their tones shown", dropped, what, cuts, tally_cut_tones));
    end
    check_read(ADDRESS_IRQ_STATUS, {29'd0, cuts != 0, 2'd0}, {"IRQ_STATUS after ", what}, 32'h6);
  endtask

  typedef logic [31:0] state_words_t [0:31][0:5];

  task automatic check_kept_state(input state_words_t kept, input logic [31:0] lines);
    logic [31:0] data;
    for (int line = 0; line < line_count; line++) begin
      if (lines[line]) begin
        for (int word = 0; word < 6; word++) begin
          ahb_read(STATE_WINDOW + 13'((16 * line + word) * 4), data);
          if (data !== kept[line][word]) begin
            fail($sformatf("line %0d state word %0d changed from %h to %h while the line was disabled", line, word, kept[line][word], data));
          end
        end
      end
    end
  endtask

  // Stops a line and starts it afresh two frames on, its samples sent again from the case's first,
  // for the whole case or for the given number of frames
  task automatic restart_stream(input int line, input int frames = -1);
    int extra;
    logic [31:0] enabled;
    enabled = register_shadow[1];
    line_quiet[line] = 1'b1;
    write_register(ADDRESS_LINE_ENABLE, enabled & ~(32'd1 << line));
    write_register(ADDRESS_LINE_ENABLE, enabled | (32'd1 << line));
    line_delay[line] = afe_current_frame + 2;
    extra = line_delay[line] + ((frames < 0) ? 0 : frames - case_frames);
    if (extra > afe_extra_frames) afe_extra_frames = extra;
    line_quiet[line] = 1'b0;
  endtask

  // rst_n alone in mid-traffic, with 32 aligned lines, a symbol on the bus and a taps write waiting.
  // From the last short run of the core to the start of the restart case the AFE bus sends valid
  // slots without afe_frame, and the restart case then runs from scratch. One of its lines is
  // disabled and enabled again early in training, and each line is stopped and started afresh again
  // as its first tracking symbol ends.
  task automatic test_reset_core();
    int           afe_before;
    int           tone_before;
    int           restart_line;
    int           line;
    int           ahead;
    logic [31:0]  pending_words [24:31];
    logic [12:0]  spare_taps;
    logic [31:0]  spare_value;
    logic [31:0]  data;
    real          offset;
    state_words_t kept;
    cuts_allowed = 1'b0;
    load_case("aligned32");
    arm_watchdog(case_span_ns() * 1.5 + 4.0e5);

    // Taps word 1 of line 0 is written again with its own value, so that the write that rst_n
    // catches is the only one that could change it
    spare_taps = TAPS_WINDOW + 13'(1 * 4);
    configure();
    spare_value = taps_shadow[1];
    ahb_write(spare_taps, spare_value);
    start_stimulus();

    // Word 0 of the delay lines of lines 24 to 31, read as the first tones appear. These lines have
    // written back their third tracking block but not yet run their fourth when rst_n falls below,
    // so their prefix copies are still pending then. The words must come through rst_n unchanged.
    while (tones_received == 0) begin
      @(posedge clk_core);
      if (afe_finished) fail("no tones before the reset");
    end
    for (int line = 24; line < 32; line++) ahb_read(STATE_WINDOW + 13'(16 * line * 4), pending_words[line]);
    if (symbol_next[5] > 0 || (run_open && run_line == 5 && run_count >= 20)) fail("delay lines read too late, after line 5 was on the bus");

    // Line 5 is on the bus with its first tracking symbol
    while (!(run_open && run_line == 5 && run_count >= 20)) begin
      @(posedge clk_core);
      if (afe_finished) fail("no symbol of line 5 on the bus to reset into");
    end

    // Early in a frame, so that the slots of the restart case's lines follow the release
    while (afe_slot != 4) @(posedge clk_core);
    ahb_sync();
    fork
      ahb_write(spare_taps, 32'hDEAD_BEEF, EXPECT_ERROR);
      begin
        int started;
        started = ahb_started;
        do @(negedge hclk); while (ahb_started == started);
        #2.0;
        rst_n = 1'b0;
        stop_stimulus();
        abandon_run();
      end
    join

    // The forwarded clocks may finish the phase they are in, so edges are counted from eight core cycles
    // into the reset on.
    while (reset_cycles < 8) @(posedge clk_core);
    afe_before = afe_edges;
    tone_before = tone_edges;

    // While rst_n is low
    check_read(ADDRESS_ID, ID_VALUE, "ID with rst_n low", 32'hFFFF_FFFF, EXPECT_NO_WAIT);
    check_read(ADDRESS_LINE_ENABLE, 0, "LINE_ENABLE with rst_n low", 32'h0, EXPECT_ERROR);
    ahb_write(ADDRESS_SYNC_THRESHOLD, 32'h0000_0042, EXPECT_ERROR);
    check_read(spare_taps, 0, "taps with rst_n low", 32'h0, EXPECT_ERROR);
    ahb_write(spare_taps, 32'hDEAD_BEEF, EXPECT_ERROR);
    check_read(STATE_WINDOW, 0, "state with rst_n low", 32'h0, EXPECT_ERROR);
    wait_hclk(150);
    if (afe_edges != afe_before || tone_edges != tone_before) fail("afe_clk or tone_clk ran while rst_n was low");
    if (tone_valid) fail("tone_valid high while rst_n is low");

    // Short runs of the core, each stopped by rst_n at another offset from a forwarded clock edge:
    // just after a rising edge, mid-phase, just after a falling edge and just ahead of a core edge.
    // The last one ends with a valid slot captured on clk_q, and the slot count has seen afe_frame.
    for (int pulse = 0; pulse < 9; pulse++) begin
      if (pulse == 8) afe_unframed = 1'b1;
      rst_n = 1'b1;
      repeat (3) @(posedge afe_clk);
      case (pulse)
        0: offset = 0.3;
        1: offset = period_ns / 2.0;
        2: offset = period_ns + 0.3;
        3: offset = period_ns * 1.5;
        4: offset = period_ns - 0.3;
        5: offset = 0.3;
        6: offset = period_ns;
        7: offset = 2.0 * period_ns + 0.3;
        default: offset = period_ns * 3.0;
      endcase
      if (pulse < 5) @(posedge tone_clk);
      else @(posedge afe_clk);
      #(offset);
      rst_n = 1'b0;
      wait_core(12);
    end

    reset_shadow();
    reset_expectations();
    reset_streams();
    load_case("restart");
    arm_watchdog(case_span_ns() * 1.5 + 4.0e5);
    restart_line = 25;
    if (!case_lines[restart_line] || counts[restart_line] == 0) fail($sformatf("case restart has no symbols on line %0d", restart_line));
    for (int trial = 0; trial < STOP_TRIALS; trial++) begin
      if (counts[STOP_LINE[trial]] == 0) fail($sformatf("case restart has no symbols on line %0d", STOP_LINE[trial]));
    end
    for (int slot = 0; slot < 32 * 32; slot++) begin
      if (case_lines[slot % 32] && !samples[slot][16]) fail($sformatf("case restart: line %0d has no sample in frame %0d", slot % 32, slot / 32));
    end

    // Release one nanosecond after an hclk edge, with a core read in that same cycle
    ahb_sync();
    rst_n = 1'b1;
    check_read(ADDRESS_SYNC_CONFIG, 0, "SYNC_CONFIG in the first cycle after rst_n", 32'h0, EXPECT_ERROR);

    // Core accesses are served from the fifth hclk edge after the release
    wait_hclk(4);

    // Lines enabled while the slots still come without afe_frame must take nothing until the
    // stimulus starts with afe_frame. A slot count that rst_n failed to clear would run on from
    // where it stopped and give lines later in the frame samples here, so at least one of them
    // must still be ahead on the bus once the write is done.
    write_register(ADDRESS_LINE_ENABLE, case_lines);
    ahead = 0;
    for (int line = afe_slot + 1; line < 32; line++) if (case_lines[line] && line != restart_line) ahead++;
    if (ahead == 0) fail($sformatf("LINE_ENABLE written at slot %0d, after the slots of the restart case's lines", afe_slot));

    // Nothing may write the state words of the lines that stay disabled
    for (int line = 0; line < line_count; line++) begin
      if (!case_lines[line]) begin
        for (int word = 0; word < 6; word++) ahb_read(STATE_WINDOW + 13'((16 * line + word) * 4), kept[line][word]);
      end
    end

    for (int line = 24; line < 32; line++) begin
      if (!case_lines[line] && kept[line][0] !== pending_words[line]) begin
        fail($sformatf("line %0d state word 0 changed from %h to %h across rst_n", line, pending_words[line], kept[line][0]));
      end
    end

    for (int i = 1; i < register_count; i++) check_read(13'(i * 4), register_shadow[i], "register after rst_n");
    check_read(spare_taps, spare_value, "taps word after a write caught by rst_n");
    if (irq) fail("irq high after rst_n");

    // The restart case, with the restart line stopped at frame 16 and started afresh two frames
    // after the enable write, so that no sample of it is in flight around the writes
    configure(1'b1);

    // The lines were enabled ahead of their taps, so the staged sets are committed here
    ahb_write(ADDRESS_TAPS_COMMIT, case_lines);
    do ahb_read(ADDRESS_TAPS_COMMIT, data); while (data != 0);

    start_stimulus();

    // The restart case's lines among them are read before their first blocks are written back
    for (int line = 24; line < 32; line++) begin
      if (case_lines[line]) check_read(STATE_WINDOW + 13'(16 * line * 4), pending_words[line], $sformatf("line %0d state word 0 across rst_n", line));
    end
    if (afe_current_frame >= 16) fail("state words read too late, after the restart line's stop");

    while (afe_current_frame < 16) @(posedge clk_core);
    restart_stream(restart_line);

    // Each line's first block is then the case's samples 0 to 31, so its delay-line words hold
    // samples 20 to 31 until the second block is written back
    while (afe_current_frame < line_delay[restart_line] + 35) @(posedge clk_core);
    for (int line = 0; line < line_count; line++) begin
      if (case_lines[line]) begin
        for (int word = 0; word < 6; word++) begin
          check_read(STATE_WINDOW + 13'((16 * line + word) * 4),
                     {samples[(21 + 2 * word) * 32 + line][15:0], samples[(20 + 2 * word) * 32 + line][15:0]},
                     $sformatf("line %0d state word %0d after its first block", line, word));
        end
      end
    end
    if (afe_current_frame >= 62) fail("first-block delay lines read too late, after the second blocks");

    // Every line stopped again between the scheduler's pick of the last block of its first tracking
    // symbol and the TEQ's take of it
    for (int trial = 0; trial < STOP_TRIALS; trial++) begin
      line = STOP_LINE[trial];
      while (!(afe_current_frame == line_delay[line] + STOP_SAMPLE[trial] && afe_slot > line)) @(posedge clk_core);
      wait_core(STOP_WAIT[trial]);
      restart_stream(line);
    end

    // A symbol whose last block was taken before the stop is still delivered whole, and the line
    // then delivers its symbols again from the first
    while (afe_current_frame < afe_extra_frames + 32) @(posedge clk_core);
    for (int trial = 0; trial < STOP_TRIALS; trial++) begin
      line = STOP_LINE[trial];
      if (symbol_next[line] > 0) $display("reset_core: line %0d delivered its first symbol before the stop", line);
      case_total += symbol_next[line];
      symbol_next[line] = 0;
    end
    arm_watchdog(case_span_ns() * 1.5 + 4.0e5);
    wait_stimulus();
    wait_tones();
    check_counters();
    check_sync_states();
    check_kept_state(kept, ~case_lines);
  endtask

  // A write of SYNC_THRESHOLD with an hresetn pulse inside its first data-phase cycle, where no hclk
  // edge sees it. The pulse resets the bus, so the master takes the write as ended and goes on at once
  // with an ID read or an idle cycle, and a core read at the second or third edge after the write's
  // address phase. hresetn was high at both edges after the write's address phase, so the write must
  // still be carried out, and the read must return its own data.
  task automatic unseen_reset_write(input logic [31:0] value, input real pulse_at, input real pulse_width, input bit id_read,
                                    input bit late_read, input logic [12:0] read_address, input logic [31:0] read_expected);
    string       what;
    logic [31:0] data;
    int          cycles;
    what = $sformatf("core read after a write with hresetn low %0.1f to %0.1f ns into its data phase", pulse_at, pulse_at + pulse_width);
    ahb_sync();
    if (!hreadyout) fail({"bus busy ahead of the ", what});
    ahb_present(transfer(1'b1, ADDRESS_SYNC_THRESHOLD, value));

    // address phase of the write, then its data phase with the pulse
    ahb_sync();
    hwdata = value;
    if (id_read) ahb_present(transfer(1'b0, ADDRESS_ID, 0));
    else ahb_idle();
    fork
      begin
        #(pulse_at - 1.0);
        hresetn = 1'b0;
        #(pulse_width);
        hresetn = 1'b1;
      end
    join_none
    ahb_sync();
    hwdata = $urandom;
    if (late_read) ahb_idle();
    else ahb_present(transfer(1'b0, read_address, 0));
    if (id_read) begin
      @(negedge hclk);
      if (!hreadyout || hresp || hrdata !== ID_VALUE) begin
        fail($sformatf("ID read after an hresetn pulse: hreadyout %0d, hresp %0d, hrdata %h", hreadyout, hresp, hrdata));
      end
    end
    if (late_read) begin
      ahb_sync();
      ahb_present(transfer(1'b0, read_address, 0));
    end

    // address phase of the read, then its wait states
    ahb_sync();
    ahb_idle();
    cycles = 0;
    do begin
      @(negedge hclk);
      cycles++;
      if (hresp) fail({"ERROR response to the ", what});
      if (cycles > AHB_TIMEOUT) fail({what, " never completed"});
    end while (!hreadyout);
    data = hrdata;
    ahb_sync();
    if (data !== read_expected) fail($sformatf("%s (%h) reads %h, expected %h", what, read_address, data, read_expected));
    check_read(ADDRESS_SYNC_THRESHOLD, value, {"SYNC_THRESHOLD written ahead of the ", what});
    register_shadow[3] = value;
  endtask

  // hresetn alone in mid-traffic: processing and configuration carry on. Then short hresetn pulses
  // between two hclk edges, each inside the data phase of a core write.
  task automatic test_reset_ahb();
    int line;
    int spare;
    logic [12:0] spare_taps;
    logic [31:0] data;
    logic [31:0] threshold;
    cuts_allowed = 1'b0;
    load_case("single");
    arm_watchdog(case_span_ns() * 1.5 + 4.0e5);
    line = -1;
    for (int l = line_count - 1; l >= 0; l--) if (counts[l] != 0) line = l;
    if (line < 0) fail("case single expects no symbols");
    spare = spare_line();
    spare_taps = TAPS_WINDOW + 13'(spare * 64 + 4);
    configure();
    write_register(ADDRESS_IRQ_ENABLE, 32'h5);
    ahb_write(spare_taps, 32'h0F0F_1234);
    start_stimulus();

    while (!(run_open && run_line == line && run_count >= 4)) begin
      @(posedge clk_core);
      if (afe_finished && complete_symbols == case_total) fail("no symbol on the bus to reset into");
    end
    ahb_sync();
    fork
      ahb_write(spare_taps, 32'h7777_8888, EXPECT_ANY);
      begin
        int started;
        started = ahb_started;
        do @(negedge hclk); while (ahb_started == started);
        #2.0;
        hresetn = 1'b0;
      end
    join
    if (!ahb_aborted) fail("a transfer caught by hresetn was not abandoned");
    repeat (150) @(posedge hclk);

    // The bus releases hresetn just after an hclk edge, and the first transfer follows at once
    #1.0;
    hresetn = 1'b1;
    check_read(ADDRESS_SYNC_CONFIG, register_shadow[2], "SYNC_CONFIG in the first cycle after hresetn");
    check_read(ADDRESS_ID, ID_VALUE, "ID after hresetn", 32'hFFFF_FFFF, EXPECT_NO_WAIT);
    check_registers_shadowed();
    ahb_read(spare_taps, data);
    if (data != 32'h0F0F_1234 && data != 32'h7777_8888) fail($sformatf("taps word reads %h after a write caught by hresetn", data));
    ahb_read(ADDRESS_LOCKED, data);
    if (!data[line]) fail("line lost its lock through hresetn");

    // Short hresetn pulses that no hclk edge sees, while the line runs in tracking, where
    // SYNC_THRESHOLD no longer matters. The read after each write is SYNC_CONFIG or LOCKED.
    threshold = register_shadow[3];
    for (int trial = 0; trial < 8; trial++) begin
      unseen_reset_write(32'h3C00_0000 + 32'h0101_0101 * trial, 1.5 + 2.0 * trial, (trial % 3 == 0) ? 0.5 : (trial % 3 == 1) ? 2.0 : 3.5,
                         trial[0], trial[1], trial[2] ? ADDRESS_LOCKED : ADDRESS_SYNC_CONFIG, trial[2] ? data : register_shadow[2]);
    end
    write_register(ADDRESS_SYNC_THRESHOLD, threshold);

    wait_stimulus();
    wait_tones();
    check_counters();
    wait_hclk(20);
    if (irq !== 1'b1) fail("irq low with a lock pending and enabled");
  endtask

  // Registers, windows and protocol, then traffic for the status bits
  task automatic test_ahb();
    logic [12:0] rw_addresses [$];
    logic [31:0] patterns [$];
    logic [12:0] unmapped [$];
    int          taps_words [$];
    logic [31:0] data;
    logic [31:0] previous;
    int line;
    rw_addresses = '{ADDRESS_LINE_ENABLE, ADDRESS_SYNC_CONFIG, ADDRESS_SYNC_THRESHOLD, ADDRESS_SLIP_THRESHOLD, ADDRESS_IRQ_ENABLE};
    patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h0123_4567};
    unmapped = '{13'h034, 13'h03C, 13'h400, 13'h7FC, 13'h1800, 13'h1A04, 13'h1FFC, 13'h044};
    taps_words = '{0, 1, 2, 15, 16, 100, 255, 256, 293, 511};
    cuts_allowed = 1'b0;
    case_name = "none";
    arm_watchdog(2.0e5);

    // Reset values, ID without wait states
    check_read(ADDRESS_ID, ID_VALUE, "ID", 32'hFFFF_FFFF, EXPECT_NO_WAIT);
    for (int i = 1; i < register_count; i++) check_read(13'(i * 4), register_reset(13'(i * 4)), "reset value");
    if (irq !== 1'b0) fail("irq high after reset");

    // RW registers
    foreach (rw_addresses[r]) begin
      foreach (patterns[p]) begin
        ahb_write(rw_addresses[r], patterns[p]);
        check_read(rw_addresses[r], patterns[p] & register_mask(rw_addresses[r]), "RW register", 32'hFFFF_FFFF);
      end
    end
    foreach (rw_addresses[r]) write_register(rw_addresses[r], 32'h1111_1111 * (r + 3));
    for (int i = 0; i < register_count; i++) begin
      data = (register_mask(13'(i * 4)) != 0) ? register_shadow[i] : register_reset(13'(i * 4));
      check_read(13'(i * 4), data, "register after writes to the others");
    end
    wait_hclk(20);
    if (irq !== 1'b0) fail("irq high with no status bit set");

    // RO, RC and W1C registers at zero keep their values
    for (int i = 0; i < register_count; i++) begin
      if (register_mask(13'(i * 4)) == 0) begin
        ahb_write(13'(i * 4), 32'hFFFF_FFFF);
        check_read(13'(i * 4), register_reset(13'(i * 4)), "read-only or clear-on-write register after a write");
      end
    end

    // Back to the reset values for the traffic below
    foreach (rw_addresses[r]) write_register(rw_addresses[r], register_reset(rw_addresses[r]));

    // Unmapped addresses and other sizes: two-cycle ERROR, no effect
    foreach (unmapped[u]) begin
      check_read(unmapped[u], 0, "unmapped read", 32'hFFFF_FFFF, EXPECT_DECODE_ERROR);
      ahb_write(unmapped[u], 32'hFFFF_FFFF, EXPECT_DECODE_ERROR);
    end
    foreach (patterns[p]) begin
      logic [2:0] size;
      logic [12:0] address;
      size = (p == 0) ? 3'd0 : (p == 1) ? 3'd1 : (p == 2) ? 3'd3 : (p == 3) ? 3'd5 : 3'd1;
      address = (p == 4) ? TAPS_WINDOW : (p == 3) ? ADDRESS_ID : ADDRESS_LINE_ENABLE;
      ahb_access(1'b1, address, 32'hFFFF_FFFF, EXPECT_DECODE_ERROR, data, size);
      ahb_access(1'b0, address, 32'h0, EXPECT_DECODE_ERROR, data, size);
      if (data != 0) fail("ERROR read returned data");
    end
    check_read(ADDRESS_LINE_ENABLE, 0, "LINE_ENABLE after rejected writes");

    // IDLE and BUSY: OKAY without wait and no effect, likewise an unselected or stalled write
    ahb_entry(0, '{select: 1'b1, trans: 2'b00, write: 1'b1, address: ADDRESS_SYNC_THRESHOLD, size: 3'd2, wdata: 32'hFFFF_FFFF}, EXPECT_NO_WAIT, "IDLE write");
    ahb_entry(1, '{select: 1'b1, trans: 2'b01, write: 1'b1, address: ADDRESS_SYNC_THRESHOLD, size: 3'd2, wdata: 32'hFFFF_FFFF}, EXPECT_NO_WAIT, "BUSY write");
    ahb_entry(2, '{select: 1'b0, trans: 2'b10, write: 1'b1, address: ADDRESS_SYNC_THRESHOLD, size: 3'd2, wdata: 32'hFFFF_FFFF}, EXPECT_NO_WAIT, "unselected write");
    ahb_entry(3, '{select: 1'b1, trans: 2'b00, write: 1'b0, address: 13'h1800, size: 3'd0, wdata: 32'h0}, EXPECT_NO_WAIT, "IDLE read");
    ahb_sequence(4);
    ahb_present(transfer(1'b1, ADDRESS_SYNC_THRESHOLD, 32'h0));
    hready_hold = 1'b1;
    @(negedge hclk);
    if (!hreadyout) fail("hreadyout low with no transfer taken");
    @(posedge hclk);
    #1.0;
    hready_hold = 1'b0;
    ahb_idle();
    hwdata = 32'hFFFF_FFFF;
    check_read(ADDRESS_SYNC_THRESHOLD, 0, "SYNC_THRESHOLD after IDLE, BUSY, unselected and stalled writes");

    // Taps window
    foreach (taps_words[w]) ahb_write(TAPS_WINDOW + 13'(taps_words[w] * 4), {7'(w), 9'(taps_words[w]), ~16'(taps_words[w] * 77)});
    foreach (taps_words[w]) check_read(TAPS_WINDOW + 13'(taps_words[w] * 4), {7'(w), 9'(taps_words[w]), ~16'(taps_words[w] * 77)}, "taps word");
    foreach (taps_words[w]) ahb_write(TAPS_WINDOW + 13'(taps_words[w] * 4), ~{7'(w), 9'(taps_words[w]), ~16'(taps_words[w] * 77)});
    foreach (taps_words[w]) check_read(TAPS_WINDOW + 13'(taps_words[w] * 4), ~{7'(w), 9'(taps_words[w]), ~16'(taps_words[w] * 77)}, "taps word");

    // State window: reads, and a write that is refused and changes nothing
    foreach (taps_words[w]) ahb_read(STATE_WINDOW + 13'(taps_words[w] * 4), data);
    ahb_read(STATE_WINDOW + 13'h50, previous);
    ahb_write(STATE_WINDOW + 13'h50, ~previous, EXPECT_ERROR);
    check_read(STATE_WINDOW + 13'h50, previous, "state word after a refused write");

    // Back-to-back transfers, NONSEQ then SEQ, errors among them
    ahb_entry(0, transfer(1'b0, ADDRESS_ID, 0), EXPECT_NO_WAIT, "back-to-back ID read", 1'b1, ID_VALUE);
    ahb_entry(1, transfer(1'b0, ADDRESS_ID, 0), EXPECT_NO_WAIT, "back-to-back ID read", 1'b1, ID_VALUE);
    ahb_entry(2, transfer(1'b0, ADDRESS_ID, 0), EXPECT_NO_WAIT, "back-to-back ID read", 1'b1, ID_VALUE);
    ahb_sequence(3);
    ahb_entry(0, transfer(1'b1, ADDRESS_SYNC_THRESHOLD, 32'hCAFE_0001), EXPECT_OKAY, "back-to-back write");
    ahb_entry(1, transfer(1'b0, ADDRESS_SYNC_THRESHOLD, 0), EXPECT_OKAY, "read right after a write", 1'b1, 32'hCAFE_0001);
    ahb_entry(2, transfer(1'b0, ADDRESS_ID, 0), EXPECT_NO_WAIT, "ID read between core transfers", 1'b1, ID_VALUE);
    ahb_entry(3, transfer(1'b1, TAPS_WINDOW + 13'h10, 32'h0BAD_F00D), EXPECT_OKAY, "back-to-back taps write");
    ahb_entry(4, transfer(1'b0, 13'h040, 0), EXPECT_DECODE_ERROR, "back-to-back unmapped read");
    ahb_entry(5, transfer(1'b0, TAPS_WINDOW + 13'h10, 0), EXPECT_OKAY, "taps read right after an ERROR", 1'b1, 32'h0BAD_F00D);
    ahb_entry(6, transfer(1'b1, ADDRESS_SYNC_THRESHOLD, 32'h0, 3'd1), EXPECT_DECODE_ERROR, "back-to-back halfword write");
    ahb_entry(7, transfer(1'b0, ADDRESS_LINE_ENABLE, 0), EXPECT_OKAY, "NONSEQ read", 1'b1, 32'h0);
    ahb_entry(8, '{select: 1'b1, trans: 2'b11, write: 1'b0, address: ADDRESS_SYNC_CONFIG, size: 3'd2, wdata: 32'h0}, EXPECT_OKAY, "SEQ read", 1'b1, 32'h1004);
    ahb_entry(9, '{select: 1'b1, trans: 2'b11, write: 1'b0, address: ADDRESS_SYNC_THRESHOLD, size: 3'd2, wdata: 32'h0}, EXPECT_OKAY, "SEQ read", 1'b1, 32'hCAFE_0001);
    ahb_sequence(10);
    write_register(ADDRESS_SYNC_THRESHOLD, 0);

    // Traffic: lock and symbols for the status bits, irq and the state window
    reset_expectations();
    load_case("single");
    arm_watchdog(case_span_ns() * 1.5 + 4.0e5);
    configure();
    start_stimulus();
    watch_locks();
    wait_stimulus();
    wait_tones();
    check_counters();
    check_sync_states();
    line = -1;
    for (int l = line_count - 1; l >= 0; l--) if (counts[l] != 0) line = l;
    if (line < 0) fail("case single expects no symbols");

    ahb_read(ADDRESS_SYNC_CONFIG, data);
    check_read(STATE_WINDOW + 13'((16 * line + 15) * 4), expected_tone(line, int'(counts[line]) - 1, int'(data[13:8])), "pilot word");
    check_read(STATE_WINDOW + 13'((16 * line + 12) * 4), 32'h1000_0000, "locked bit in the sync state", 32'h1000_0000);

    write_register(ADDRESS_IRQ_ENABLE, 32'h0);
    wait_hclk(20);
    if (irq !== 1'b0) fail("irq high with its enable clear");
    write_register(ADDRESS_IRQ_ENABLE, 32'h1);
    wait_hclk(20);
    if (irq !== 1'b1) fail("irq low with a lock pending and enabled");
    write_register(ADDRESS_IRQ_ENABLE, 32'h6);
    wait_hclk(20);
    if (irq !== 1'b0) fail("irq high with only other bits enabled");
    write_register(ADDRESS_IRQ_ENABLE, 32'h1);
    write_register(ADDRESS_IRQ_STATUS, 32'h6);
    check_read(ADDRESS_IRQ_STATUS, 32'h1, "IRQ_STATUS after writing ones to clear bits");
    wait_hclk(20);
    if (irq !== 1'b1) fail("irq low after writing ones to other status bits");
    write_register(ADDRESS_IRQ_STATUS, 32'h1);
    check_read(ADDRESS_IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing");
    wait_hclk(20);
    if (irq !== 1'b0) fail("irq high after its status bit cleared");

    // Clearing an enable bit drops the line's lock
    write_register(ADDRESS_LINE_ENABLE, 32'h0);
    check_read(ADDRESS_LOCKED, 0, "LOCKED after the lines were disabled");
  endtask

  // 30 lines on one boundary, and tone_ready low from the start until every held block has been
  // taken. Their next blocks fill together, so the rule fires while the FFT still works through
  // the held symbols. Line 10's first symbol ends 29 periods after theirs, and its held block is
  // taken alone at age 31, in the frame in which line 15 fills its first block. Line 10's next
  // block fills as that block ends, so line 10 runs again right after line 15. Every tone
  // delivered must be exact. Then one more stall over blank frames.
  task automatic test_held_blocks();
    int release_frame;
    int must_complete;
    int last_sample;
    int next_start;
    cuts_allowed = 1'b1;
    load_case("held");
    load_starts();
    arm_watchdog(case_span_ns() * 1.5 + 2.0e5);

    // Held until every line's last-but-one symbol has had its next block at age 31, where the
    // rule takes a block alone at the latest
    release_frame = 0;
    for (int line = 0; line < line_count; line++) begin
      if (counts[line] >= 2 && symbol_start(line, int'(counts[line]) - 1) + 64 > release_frame) begin
        release_frame = symbol_start(line, int'(counts[line]) - 1) + 64;
      end
    end
    if (release_frame == 0) fail("case held has no line with two symbols");

    // A symbol that ends after the release arrives whole. One that ends before it is cut if its
    // next block reached age 31 before the release, and may go either way otherwise.
    must_complete = 0;
    for (int line = 0; line < line_count; line++) begin
      for (int symbol = 0; symbol < int'(counts[line]); symbol++) begin
        if (symbol_start(line, symbol) + 127 >= release_frame) must_complete++;
      end
    end

    configure();
    ready_mode = READY_LOW;
    start_stimulus();
    while (afe_current_frame < release_frame && !afe_finished) @(posedge clk_core);
    check_read(ADDRESS_OVERRUNS, 0, "OVERRUNS after the held blocks were taken");
    ready_mode = READY_HIGH;
    wait_stimulus();
    wait_tones(must_complete);
    $display("held_blocks: %0d of %0d symbols complete, %0d cut runs with %0d tones, %0d skipped",
             complete_symbols, case_total, cut_runs, partial_tones, skipped_symbols);

    for (int line = 0; line < line_count; line++) begin
      for (int symbol = 0; symbol < int'(counts[line]); symbol++) begin
        last_sample = symbol_start(line, symbol) + 127;
        next_start = (symbol + 1 < int'(counts[line])) ? symbol_start(line, symbol + 1) : last_sample + 8;
        if (last_sample >= release_frame && !symbol_whole[line][symbol]) begin
          fail($sformatf("line %0d symbol %0d, ending after tone_ready rose, is not complete", line, symbol));
        end
        if (last_sample < release_frame && next_start + 62 < release_frame && symbol_whole[line][symbol]) begin
          fail($sformatf("line %0d symbol %0d arrived whole, although its next block was due before tone_ready rose", line, symbol));
        end
      end
    end
    check_counters();
    check_sync_states();

    // tone_ready rises while the last of the 30 held blocks are taken, so takes meet the drain of the
    // regions they cut. A take after a region's last tone was queued drops nothing and is not a cut.
    stall_plan = '{60, 113};
    run_stalls("a stall ending as the held blocks come due", 12);
  endtask

  // hresetn alone while a core write is in flight, falling at many offsets from the address phase
  // and so at many hclk and clk_core phases, as a short and as a long pulse. Then rst_n while a
  // core read waits, at several offsets from the hclk edge, and again with an hresetn pulse between
  // two edges once the ERROR has begun.
  task automatic test_ahb_reset();
    logic [12:0] target;
    logic [31:0] old_value;
    logic [31:0] value;
    logic [31:0] new_value;
    logic [31:0] data;
    int          index;
    int          caught;
    int          hold_cycles;
    int          cycles;
    real         delay;
    bit          waiting;
    case_name = "none";
    arm_watchdog(2.0e6);

    // Every register and staged taps word holds a value of its own
    write_register(ADDRESS_LINE_ENABLE, 32'h4000_0002);
    write_register(ADDRESS_SYNC_CONFIG, 32'h0000_2A05);
    write_register(ADDRESS_SYNC_THRESHOLD, 32'h1234_5678);
    write_register(ADDRESS_SLIP_THRESHOLD, 32'h0000_9ABC);
    write_register(ADDRESS_IRQ_ENABLE, 32'h0000_0002);
    for (int line = 0; line < line_count; line++) begin
      for (int word = 0; word < 7; word++) begin
        index = 16 * line + ((word < 6) ? word : 15);
        taps_shadow[index] = 32'h9E37_79B9 * (index + 1);
        taps_written[index] = 1'b1;
        ahb_write(TAPS_WINDOW + 13'(index * 4), taps_shadow[index]);
      end
    end

    for (int trial = 0; trial < 64; trial++) begin
      delay = 1.0 + 2.9 * trial;
      if (trial[0]) begin
        index = 16 * ((trial * 7) % 32) + (((trial / 2) % 7 < 6) ? (trial / 2) % 7 : 15);
        target = TAPS_WINDOW + 13'(index * 4);
        old_value = taps_shadow[index];
        value = ~old_value;
        new_value = value;
      end else begin
        target = trial[2] ? ADDRESS_SYNC_CONFIG : ADDRESS_SYNC_THRESHOLD;
        old_value = register_shadow[target[5:2]];
        value = ~old_value;
        new_value = (old_value & ~register_mask(target)) | (value & register_mask(target));
      end

      // The master sees hresetn at its next sample point and drops the transfer; the bus releases
      // hresetn 1.5 ns after an hclk edge, and the next transfer starts in that cycle
      fork
        ahb_write(target, value, EXPECT_ANY);
        begin
          int started;
          started = ahb_started;
          wait (ahb_started != started);
          #(delay - 1.0);
          hresetn = 1'b0;
          if (trial[1]) repeat (25) @(posedge hclk);
          do begin
            @(posedge hclk);
            #1.5;
          end while (!ahb_done);
          hresetn = 1'b1;
        end
      join

      // The first transfer after the release is served exactly
      if (trial[2]) begin
        check_read(ADDRESS_SLIP_THRESHOLD, register_shadow[4], $sformatf("SLIP_THRESHOLD read first after hresetn, trial %0d", trial));
      end else begin
        write_register(ADDRESS_SLIP_THRESHOLD, 32'h0000_1000 + trial);
        check_read(ADDRESS_SLIP_THRESHOLD, register_shadow[4], $sformatf("SLIP_THRESHOLD written first after hresetn, trial %0d", trial));
      end

      // The write that hresetn caught took effect whole or not at all, and nothing else changed
      ahb_read(target, data);
      if (data !== old_value && data !== new_value) begin
        fail($sformatf("%h reads %h after a write of %h caught by hresetn %0.1f ns into it (trial %0d), expected %h or %h",
                       target, data, value, delay, trial, old_value, new_value));
      end
      if (trial[0]) taps_shadow[index] = data;
      else register_shadow[target[5:2]] = data;
      check_registers_shadowed();
      check_read(TAPS_WINDOW, taps_shadow[0], $sformatf("taps word 0 after trial %0d", trial));
    end
    for (int entry = 0; entry < 512; entry++) begin
      if (taps_written[entry]) check_read(TAPS_WINDOW + 13'(entry * 4), taps_shadow[entry], "taps word after the hresetn trials");
    end

    // rst_n while a core read waits: a two-cycle ERROR, never OKAY, and the bus is ready again
    caught = 0;
    for (int trial = 0; trial < 16; trial++) begin
      target = (trial[0] ^ trial[2]) ? TAPS_WINDOW + 13'h0100 : ADDRESS_SYNC_CONFIG;
      case (trial % 4)
        0: delay = 0.2;
        1: delay = 5.0;
        2: delay = 10.0;
        default: delay = 19.8;
      endcase
      waiting = 1'b0;
      fork
        begin
          ahb_entry(0, transfer(1'b0, target, 0), EXPECT_ANY, $sformatf("read of %h caught by rst_n, trial %0d", target, trial));
          ahb_sequence(1);
        end
        begin
          int started;
          started = ahb_started;
          wait (ahb_started != started);
          repeat (1 + trial / 4) @(posedge hclk);
          #(delay);
          waiting = !hreadyout && !ahb_done;
          rst_n = 1'b0;
        end
      join
      if (waiting) begin
        caught++;
        if (!ahb_error[0]) fail($sformatf("read of %h waiting when rst_n fell (trial %0d) ended with OKAY", target, trial));
      end

      // Released at an arbitrary time; core registers give ERROR until the hclk copy of rst_n
      // releases, then their reset values
      hold_cycles = 3 + trial % 5;
      wait_hclk(hold_cycles);
      #(0.7 * trial);
      rst_n = 1'b1;
      index = 0;
      do begin
        ahb_entry(0, transfer(1'b0, ADDRESS_SYNC_CONFIG, 0), EXPECT_ANY, "SYNC_CONFIG after rst_n");
        ahb_sequence(1);
        index++;
        if (index > 10) fail("core registers still give ERROR 10 transfers after rst_n rose");
      end while (ahb_error[0]);
      if (ahb_rdata[0] !== 32'h0000_1004) fail($sformatf("SYNC_CONFIG reads %h after rst_n, expected 00001004", ahb_rdata[0]));
    end
    if (caught < 12) fail($sformatf("only %0d of 16 reads were still waiting when rst_n fell", caught));

    // rst_n while a core read waits, and an hresetn pulse inside the cycle after the one in which the
    // master sees the first ERROR cycle, high again before the next edge. The pulse ends the transfer
    // for both sides, so the bus must be ready and idle after it.
    for (int trial = 0; trial < 6; trial++) begin
      case (trial % 3)
        0: delay = 0.5;
        1: delay = 7.0;
        default: delay = 14.0;
      endcase
      cycles = 0;
      ahb_sync();
      ahb_present(transfer(1'b0, ADDRESS_SYNC_THRESHOLD, 0));
      ahb_sync();
      ahb_idle();
      repeat (3) @(posedge hclk);
      #(5.0);
      rst_n = 1'b0;
      do begin
        @(negedge hclk);
        cycles++;
        if (hreadyout) fail($sformatf("read waiting when rst_n fell ended with %s (trial %0d)", hresp ? "a one-cycle ERROR" : "OKAY", trial));
        if (cycles > 10) fail($sformatf("no ERROR within 10 cycles of rst_n for a waiting read (trial %0d)", trial));
      end while (!hresp);
      @(posedge hclk);
      #(delay);
      hresetn = 1'b0;
      #(trial < 3 ? 0.5 : 5.0);
      hresetn = 1'b1;
      @(negedge hclk);
      if (!hreadyout || hresp) fail($sformatf("hreadyout %0d, hresp %0d after an hresetn pulse that ended an ERROR (trial %0d)", hreadyout, hresp, trial));
      ahb_sync();

      wait_hclk(3 + trial);
      rst_n = 1'b1;
      index = 0;
      do begin
        ahb_entry(0, transfer(1'b0, ADDRESS_SYNC_CONFIG, 0), EXPECT_ANY, "SYNC_CONFIG after rst_n and an hresetn pulse");
        ahb_sequence(1);
        index++;
        if (index > 10) fail("core registers still give ERROR 10 transfers after rst_n rose");
      end while (ahb_error[0]);
      if (ahb_rdata[0] !== 32'h0000_1004) fail($sformatf("SYNC_CONFIG reads %h after rst_n and an hresetn pulse, expected 00001004", ahb_rdata[0]));
    end
  endtask

  // Four lines in tracking take a second tap set into their staged words, one write at a time with
  // idle gaps, while they run on the first. The commit is written one frame after three of them
  // fill the first block of a symbol. The second of these then has its block prefetched and waiting
  // for the TEQ, so its copy must wait until that block has started.
  // Then a stall order that cuts a queued symbol. Of the three lines on the last boundary the highest
  // is stopped before its last block fills, so that symbol is never transformed and never appears.
  // tone_ready goes low as the other two finish theirs, so the first drains into the FIFO and stops
  // there, while the second, the last block the TEQ takes before the FFT finishes it, queues behind.
  // That line is restarted once its symbol is transformed, and its first training block waits for
  // the held region until its ring deadline. Taking it then cuts the queued symbol whole, so none of
  // its tones appear and all 64 count as dropped. No other line has a block due meanwhile, since the
  // case sends no more samples to the others.
  task automatic test_tap_update();
    logic [31:0] commit_mask;
    logic [31:0] data;
    logic [15:0] address;
    int          first_start;
    int          commit_at;
    int          word;
    int          polls;
    int          early_line;
    int          last_start;
    int          drained_line;
    int          queued_line;
    int          stopped_line;
    int          done_before;
    cuts_allowed = 1'b0;
    load_case("tapswap");
    load_starts();
    load_update();
    arm_watchdog(case_span_ns() * 1.5 + 2.0e5);

    first_start = 1 << 30;
    commit_at = 0;
    early_line = 0;
    for (int line = 0; line < line_count; line++) begin
      if (counts[line] != 0) begin
        if (symbol_start(line, 0) < first_start) begin
          first_start = symbol_start(line, 0);
          early_line = line;
        end
        if (symbol_start(line, 0) + 31 > commit_at) commit_at = symbol_start(line, 0) + 31;
      end
    end

    configure();
    switch_checks = 1'b1;
    start_stimulus();
    while (afe_current_frame < first_start + 10) @(posedge clk_core);

    commit_mask = 0;
    for (int i = 0; i < update_count; i++) begin
      address = update_words[i][47:32];
      if (address < 16'(TAPS_WINDOW) || address >= 16'(STATE_WINDOW)) fail($sformatf("update write %0d to %h, outside the taps window", i, address));
      ahb_write(13'(address), update_words[i][31:0]);
      word = (int'(address) - int'(TAPS_WINDOW)) / 4;
      commit_mask[word / 16] = 1'b1;
      wait_core(300 + 97 * (i % 5));
    end

    // The earliest line's first symbol ran on its first set
    while (symbol_next[early_line] == 0) begin
      @(posedge clk_core);
      if (afe_finished) fail("the first symbol never arrived");
    end

    // Words 6 to 14 of the window take a write and ignore it
    for (int line = 0; line < line_count; line++) begin
      if (commit_mask[line]) begin
        for (word = 6; word < 15; word++) ahb_write(TAPS_WINDOW + 13'((16 * line + word) * 4), 32'h7FFF_8001 ^ 32'(word));
      end
    end
    check_read(ADDRESS_TAPS_COMMIT, 0, "TAPS_COMMIT before the commit");

    while (afe_current_frame < commit_at + 1) @(posedge clk_core);
    commit_frame = afe_current_frame;
    ahb_write(ADDRESS_TAPS_COMMIT, commit_mask);
    polls = 0;
    do begin
      ahb_read(ADDRESS_TAPS_COMMIT, data);
      polls++;
      if (polls > 100) fail($sformatf("TAPS_COMMIT still reads %h after 100 reads", data));
    end while (data != 0);
    clear_frame = afe_current_frame;
    $display("tap_update: commit of lines %h written in frame %0d, clear in frame %0d after %0d reads", commit_mask, commit_frame, clear_frame, polls);

    // The window reads back the staged sets, and 0 in words 6 to 14; 0x034 is outside the map
    for (int i = 0; i < update_count; i++) check_read(13'(update_words[i][47:32]), update_words[i][31:0], "staged taps word");
    for (int line = 0; line < line_count; line++) begin
      if (commit_mask[line]) begin
        for (word = 6; word < 15; word++) check_read(TAPS_WINDOW + 13'((16 * line + word) * 4), 0, $sformatf("taps window word %0d", word));
      end
    end
    check_read(13'h034, 0, "address after TAPS_COMMIT", 32'hFFFF_FFFF, EXPECT_DECODE_ERROR);

    // Stall order
    last_start = -1;
    for (int line = 0; line < line_count; line++) begin
      if (counts[line] != 0 && symbol_start(line, 0) > last_start) last_start = symbol_start(line, 0);
    end
    drained_line = -1;
    queued_line = -1;
    stopped_line = -1;
    done_before = 0;
    for (int line = 0; line < line_count; line++) begin
      if (counts[line] != 0 && symbol_start(line, 0) == last_start) begin
        if (drained_line < 0) drained_line = line;
        queued_line = stopped_line;
        stopped_line = line;
      end
      for (int symbol = 0; symbol < int'(counts[line]); symbol++) begin
        if (symbol_start(line, symbol) <= last_start) done_before++;
      end
    end
    if (queued_line <= drained_line || counts[stopped_line] != 1) fail("case tapswap needs three lines whose only symbols end last");
    if (afe_current_frame >= last_start + 126) fail("the stall begins after the last symbols ended");
    while (afe_current_frame < last_start + 126) @(posedge clk_core);
    write_register(ADDRESS_LINE_ENABLE, case_lines & ~(32'd1 << stopped_line));
    counts[stopped_line] = 0;
    case_total--;
    done_before--;
    while (afe_current_frame < last_start + 127) @(posedge clk_core);
    ready_mode = READY_LOW;
    do begin
      wait_core(SAMPLE_CYCLES);
      ahb_read(ADDRESS_SYMBOLS_DONE, data);
      if (afe_current_frame > last_start + 140) fail($sformatf("SYMBOLS_DONE reads %0d, %0d symbols should be transformed", data, done_before));
    end while (data[15:0] < 16'(done_before));
    restart_stream(queued_line, 72);
    counts[queued_line] = 0;
    whole_cuts = 1;
    do begin
      wait_core(SAMPLE_CYCLES);
      ahb_read(ADDRESS_SYMBOLS_CUT, data);
      if (data == 0 && afe_current_frame > line_delay[queued_line] + 64) begin
        fail($sformatf("line %0d: its first training block was not taken at its deadline", queued_line));
      end
    end while (data == 0);
    if (data != 1) fail($sformatf("SYMBOLS_CUT reads %0d after the cut of line %0d, expected 1", data, queued_line));
    check_read(ADDRESS_TONES_DROPPED, 64, $sformatf("TONES_DROPPED after the cut of the queued symbol of line %0d", queued_line));
    check_read(ADDRESS_OVERRUNS, 0, "OVERRUNS after a block taken at its deadline");
    ready_mode = READY_HIGH;

    wait_stimulus();
    wait_tones();
    $display("tap_update: %0d symbols on the first sets, %0d on the second, %0d switching inside", switch_first, switch_second, switch_inside);
    if (switch_first == 0 || switch_second == 0) fail("the case gives no symbol wholly on one of the sets");
    check_counters();
  endtask

  // Each scenario runs in its own process, which keeps each compiled coroutine small
  bit test_go = 1'b0;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";

    // Debugging options: +cases=DIR for other case files, +ahb_trace, +keep_going, +ready_high,
    // +no_clock_check
    if (!$value$plusargs("cases=%s", case_root)) case_root = "tests/cases";
    case_name = "none";
    ahb_trace = $test$plusargs("ahb_trace");
    keep_going = $test$plusargs("keep_going");
    if (!(test_name inside {"workload", "staggered", "slip", "back_to_back", "backpressure", "deadline_take", "reset_core",
                            "reset_ahb", "ahb", "held_blocks", "ahb_reset", "tap_update"})) begin
      fail({"unknown test ", test_name});
    end
    reset_dut();
    ahb_sync();
    test_go = 1'b1;
  end

  initial begin
    wait (test_go);
    if (test_name == "workload") begin
      test_workload();
      pass();
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "staggered" || test_name == "slip") begin
      test_plain(test_name);
      pass();
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "back_to_back") begin
      test_back_to_back();
      pass();
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "backpressure") begin
      test_backpressure();
      pass();
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "deadline_take") begin
      test_deadline_take();
      pass();
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "reset_core") begin
      test_reset_core();
      pass();
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "reset_ahb") begin
      test_reset_ahb();
      pass();
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "ahb") begin
      test_ahb();
      pass();
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "held_blocks") begin
      test_held_blocks();
      pass();
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "ahb_reset") begin
      test_ahb_reset();
      pass();
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "tap_update") begin
      test_tap_update();
      pass();
    end
  end

endmodule
