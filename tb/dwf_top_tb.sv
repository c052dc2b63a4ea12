// ============================================================================
// dwf_top_tb.sv  Self-checking top-level testbench of dwf_top
// ============================================================================

`timescale 1ns/1ps

module dwf_top_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int MAX_BEATS             = 16384;
  localparam int MAX_WORDS             = 16384;
  localparam int WORDS_PER_GROUP       = 768;
  localparam int SITE_SLICES_PER_GROUP = 128;
  localparam int MAX_FAILURES          = 12;

  localparam logic [7:0] REG_IDENT      = 8'h00;
  localparam logic [7:0] REG_SCRATCH    = 8'h01;
  localparam logic [7:0] REG_COEF_INDEX = 8'h02;
  localparam logic [7:0] REG_COEF_DATA  = 8'h03;
  localparam logic [7:0] REG_STATUS     = 8'h04;

  localparam int STATUS_COEF_BUSY = 4;

  localparam int PAUSE_NONE       = 0;
  localparam int PAUSE_RANDOM     = 1;
  localparam int PAUSE_STACK_ROWS = 2;

  localparam real RING_PERIOD_NS = 10.0;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         core_clk      = 1'b0;
  logic         core_rst_n    = 1'b0;
  logic         ring_clk      = 1'b0;
  logic         ring_rst_n    = 1'b0;
  logic [127:0] ingress_data  = '0;
  logic         ingress_first = 1'b0;
  logic         ingress_valid = 1'b0;
  logic         ingress_ready;
  logic [63:0]  egress_data;
  logic         egress_first;
  logic         egress_valid;
  logic         egress_ready  = 1'b0;
  logic         seq_start     = 1'b0;
  logic         seq_done;
  logic         seq_stall     = 1'b0;
  logic [7:0]   ring_in_data  = '0;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_out_data;
  logic         ring_out_valid;
  logic         scan_en       = 1'b0;
  logic         test_mode     = 1'b0;
  logic [19:0]  scan_in       = '0;
  logic [19:0]  scan_out;

  dwf_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ingress_data   (ingress_data),
    .ingress_first  (ingress_first),
    .ingress_valid  (ingress_valid),
    .ingress_ready  (ingress_ready),
    .egress_data    (egress_data),
    .egress_first   (egress_first),
    .egress_valid   (egress_valid),
    .egress_ready   (egress_ready),
    .seq_start      (seq_start),
    .seq_done       (seq_done),
    .seq_stall      (seq_stall),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Failure reporting
  // ==========================================================================

  int    failures = 0;
  string test_name = "";
  bit    finished  = 1'b0;

  function automatic void fail(input string message);
    failures++;
    if (failures <= MAX_FAILURES)
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (failures == MAX_FAILURES) begin
      $display("BENCH FAIL: %0d failures in %s, stopping", failures, test_name);
      finished = 1'b1;
      $finish;
    end
  endfunction

  function automatic bit chance(input int percent);
    return $urandom_range(99, 0) < percent;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real core_period_ns = 0.943;
  int  core_high_ps   = 472;
  int  core_low_ps    = 471;

  initial begin
    int period_ps;
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      fail("plusarg +period_ns is missing");
    period_ps    = $rtoi(core_period_ns * 1000.0 + 0.5);
    core_high_ps = period_ps / 2;
    core_low_ps  = period_ps - core_high_ps;
    forever begin
      #(real'(core_low_ps) / 1000.0);
      core_clk = 1'b1;
      #(real'(core_high_ps) / 1000.0);
      core_clk = 1'b0;
    end
  end

  // The ring clock starts at a random phase, so runs do not share one core-to-ring alignment
  initial begin
    #(real'($urandom_range(9000, 1000)) / 1000.0);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD_NS / 2.0);
    end
  end

  // ==========================================================================
  // Cycle counter and watchdog
  // ==========================================================================

  int unsigned core_cycle      = 0;
  int unsigned watchdog_cycles = 400000;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    if (core_cycle == watchdog_cycles) begin
      $display("BENCH FAIL at %0.3f ns: watchdog after %0d core cycles in %s", $realtime, core_cycle, test_name);
      $finish;
    end
  end

  // ==========================================================================
  // Reset windows
  // ==========================================================================

  // Registers are taken to clear from the fourth rising edge after the reset
  // input falls (two synchroniser stages, one distribution stage) and to run
  // from the fourth edge after it rises. Outputs are checked idle from the
  // fourth edge after the fall up to and including the second edge after the
  // rise, which every reading of the reset definition puts inside the reset.
  // Nothing is checked while test_mode bypasses the synchronisers.
  int core_low_edges   = 0;
  int core_high_edges  = 1000;
  bit core_rst_sampled = 1'b1;
  bit core_window      = 1'b0;
  int ring_low_edges   = 0;
  int ring_high_edges  = 1000;
  bit ring_rst_sampled = 1'b1;
  bit ring_window      = 1'b0;

  always @(posedge core_clk) begin
    int low;
    int high;
    low  = core_low_edges;
    high = core_high_edges;
    if (!core_rst_n) begin
      low  = core_rst_sampled ? 1 : low + 1;
      high = 0;
    end else if (high < 1000) begin
      high++;
    end
    core_low_edges   <= low;
    core_high_edges  <= high;
    core_rst_sampled <= core_rst_n;
    core_window      <= low >= 4 && (!core_rst_n || high <= 2) && !test_mode;
  end

  always @(posedge ring_clk) begin
    int low;
    int high;
    low  = ring_low_edges;
    high = ring_high_edges;
    if (!ring_rst_n) begin
      low  = ring_rst_sampled ? 1 : low + 1;
      high = 0;
    end else if (high < 1000) begin
      high++;
    end
    ring_low_edges   <= low;
    ring_high_edges  <= high;
    ring_rst_sampled <= ring_rst_n;
    ring_window      <= low >= 4 && (!ring_rst_n || high <= 2) && !test_mode;
  end

  function automatic bit core_outputs_idle();
    return core_window;
  endfunction

  function automatic bit ring_outputs_idle();
    return ring_window;
  endfunction

  // ==========================================================================
  // Case data
  // ==========================================================================

  logic [128:0] stream       [MAX_BEATS];
  logic [64:0]  expect_main  [MAX_WORDS];
  logic [64:0]  expect_alt   [MAX_WORDS];
  logic [27:0]  coef_main    [64];
  logic [27:0]  coef_alt     [64];
  logic [27:0]  coef_current [64];
  int           stream_beats   = 0;
  int           expect_words   = 0;
  int           stream_passes  = 0;
  bit           stack_payload  [MAX_BEATS];
  int           payload_offset [MAX_BEATS];
  logic [131:0] file_values    [$];

  function automatic int hex_digit(input byte character);
    if (character >= "0" && character <= "9")
      return character - "0";
    if (character >= "a" && character <= "f")
      return character - "a" + 10;
    if (character >= "A" && character <= "F")
      return character - "A" + 10;
    return -1;
  endfunction

  // Reads one hex file into file_values. Comment lines and blank lines are
  // skipped, and every other line must hold exactly the given digit count.
  task automatic read_hex_file(input string path, input int digits, output bit ok);
    int    handle;
    string line;
    int    line_number;
    logic [131:0] value;
    ok = 1'b0;
    file_values.delete();
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    line_number = 0;
    while (!$feof(handle)) begin
      int length;
      int start;
      line = "";
      if ($fgets(line, handle) == 0)
        break;
      line_number++;
      length = line.len();
      while (length > 0 && (line.getc(length - 1) == "\n" || line.getc(length - 1) == "\r" ||
                            line.getc(length - 1) == " " || line.getc(length - 1) == "\t"))
        length--;
      start = 0;
      while (start < length && (line.getc(start) == " " || line.getc(start) == "\t"))
        start++;
      if (start == length)
        continue;
      if (length - start >= 2 && line.getc(start) == "/" && line.getc(start + 1) == "/")
        continue;
      if (length - start != digits) begin
        fail($sformatf("%s line %0d: %0d digits where %0d are expected", path, line_number, length - start, digits));
        $fclose(handle);
        return;
      end
      value = '0;
      for (int position = start; position < length; position++) begin
        int digit = hex_digit(line.getc(position));
        if (digit < 0) begin
          fail($sformatf("%s line %0d: not a hex number", path, line_number));
          $fclose(handle);
          return;
        end
        value = {value[127:0], 4'(digit)};
      end
      file_values.push_back(value);
    end
    $fclose(handle);
    ok = 1'b1;
  endtask

  // sizes.hex gives its numbers without a fixed width
  task automatic read_sizes(input string path, output int beats, output int words, output bit ok);
    int    handle;
    string line;
    int    found;
    int    numbers [2];
    ok     = 1'b0;
    beats  = 0;
    words  = 0;
    found  = 0;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while (!$feof(handle) && found < 3) begin
      int value;
      int digits;
      bit text;
      line = "";
      if ($fgets(line, handle) == 0)
        break;
      value  = 0;
      digits = 0;
      text   = 1'b0;
      for (int position = 0; position < line.len(); position++) begin
        byte character = line.getc(position);
        if (character == "/" && digits == 0)
          break;
        if (character == " " || character == "\t" || character == "\n" || character == "\r")
          continue;
        if (hex_digit(character) < 0) begin
          text = 1'b1;
          break;
        end
        value = value * 16 + hex_digit(character);
        digits++;
      end
      if (text) begin
        fail($sformatf("%s: unparsed line '%s'", path, line));
        $fclose(handle);
        return;
      end
      if (digits > 0) begin
        if (found < 2)
          numbers[found] = value;
        found++;
      end
    end
    $fclose(handle);
    if (found != 2) begin
      fail($sformatf("%s holds %0d numbers where 2 are expected", path, found));
      return;
    end
    beats = numbers[0];
    words = numbers[1];
    ok    = 1'b1;
  endtask

  task automatic load_case(input string name, input bit with_alt);
    load_case_files(name, with_alt);
    if (failures > 0) begin
      $display("BENCH FAIL: case %s could not be read", name);
      finished = 1'b1;
      $finish;
      @(posedge core_clk);
    end
  endtask

  task automatic load_case_files(input string name, input bit with_alt);
    string folder = {"tests/cases/", name, "/"};
    bit    ok;
    int    beats;
    int    words;

    read_sizes({folder, "sizes.hex"}, beats, words, ok);
    if (!ok)
      return;
    if (beats <= 0 || beats > MAX_BEATS || words < 0 || words > MAX_WORDS) begin
      fail($sformatf("%ssizes.hex gives %0d beats and %0d words, outside the bench's limits", folder, beats, words));
      return;
    end

    // Stream
    read_hex_file({folder, "stream.hex"}, 33, ok);
    if (!ok)
      return;
    if (file_values.size() != beats) begin
      fail($sformatf("%sstream.hex holds %0d beats, sizes.hex says %0d", folder, file_values.size(), beats));
      return;
    end
    foreach (file_values[index]) begin
      if (file_values[index][131:129] != 3'b000) begin
        fail($sformatf("%sstream.hex beat %0d: first flag is not 0 or 1", folder, index));
        return;
      end
      stream[index] = file_values[index][128:0];
    end
    stream_beats = beats;

    // Expected words
    read_hex_file({folder, "expect.hex"}, 17, ok);
    if (!ok)
      return;
    if (file_values.size() != words) begin
      fail($sformatf("%sexpect.hex holds %0d words, sizes.hex says %0d", folder, file_values.size(), words));
      return;
    end
    foreach (file_values[index]) begin
      if (file_values[index][67:65] != 3'b000) begin
        fail($sformatf("%sexpect.hex word %0d: first flag is not 0 or 1", folder, index));
        return;
      end
      expect_main[index] = file_values[index][64:0];
    end
    expect_words = words;

    // Coefficients
    read_hex_file({folder, "coef.hex"}, 7, ok);
    if (!ok)
      return;
    if (file_values.size() != 64) begin
      fail($sformatf("%scoef.hex holds %0d entries, not 64", folder, file_values.size()));
      return;
    end
    foreach (file_values[index])
      coef_main[index] = file_values[index][27:0];

    if (with_alt) begin
      read_hex_file({folder, "coef_alt.hex"}, 7, ok);
      if (!ok)
        return;
      if (file_values.size() != 64) begin
        fail($sformatf("%scoef_alt.hex holds %0d entries, not 64", folder, file_values.size()));
        return;
      end
      foreach (file_values[index])
        coef_alt[index] = file_values[index][27:0];
      read_hex_file({folder, "expect_alt.hex"}, 17, ok);
      if (!ok)
        return;
      if (file_values.size() != words) begin
        fail($sformatf("%sexpect_alt.hex holds %0d words, expect.hex %0d", folder, file_values.size(), words));
        return;
      end
      foreach (file_values[index])
        expect_alt[index] = file_values[index][64:0];
      for (int entry = 0; entry < 64; entry++) begin
        bit differs = coef_alt[entry] != coef_main[entry];
        if (differs != (entry == 5 || entry == 63))
          fail($sformatf("%scoef_alt.hex entry %0d: differs from coef.hex = %0d, expected only entries 5 and 63 to differ",
                         folder, entry, differs));
      end
    end

    // Packet structure, for pauses and reset points
    stream_passes = 0;
    begin
      int kind   = -1;
      int offset = 0;
      for (int index = 0; index < stream_beats; index++) begin
        if (stream[index][128]) begin
          kind   = int'(stream[index][3:0]);
          offset = 0;
          if (kind == 5)
            stream_passes++;
        end else begin
          offset++;
        end
        stack_payload[index]  = kind == 2 && offset > 0;
        payload_offset[index] = offset;
      end
    end
    if (stream_passes == 0)
      fail($sformatf("%sstream.hex holds no end of pass header", folder));
    $display("Case %s: %0d beats, %0d words, %0d pass(es)", name, stream_beats, expect_words, stream_passes);
  endtask

  // ==========================================================================
  // Ingress feeder
  // ==========================================================================

  int feed_index   = 0;
  int feed_last    = -1;
  int feed_pause   = PAUSE_NONE;
  int feed_percent = 0;
  bit feed_busy    = 1'b0;
  bit feed_stop    = 1'b0;

  // Beats are offered at the falling edge and are taken at the next rising
  // edge when ready is already high, since ready comes from a register.
  task automatic feed_run(input int first_beat, input int last_beat);
    int gap         = 0;
    int paused_beat = -1;
    feed_index = first_beat;
    feed_last  = last_beat;
    feed_busy  = 1'b1;
    while (feed_index <= feed_last && !feed_stop) begin
      @(negedge core_clk);
      if (gap == 0 && feed_pause != PAUSE_NONE) begin
        if (feed_pause == PAUSE_STACK_ROWS && stack_payload[feed_index] &&
            payload_offset[feed_index] == 200 && feed_index != paused_beat && chance(70)) begin
          gap         = $urandom_range(900, 300);
          paused_beat = feed_index;
        end
        else if (chance(1))
          gap = $urandom_range(60, 8);
        else if (chance(feed_percent))
          gap = 1;
      end
      if (gap > 0) begin
        gap--;
        ingress_valid = 1'b0;
        ingress_first = 1'($urandom);
        ingress_data  = {$urandom, $urandom, $urandom, $urandom};
        continue;
      end
      ingress_valid = 1'b1;
      ingress_first = stream[feed_index][128];
      ingress_data  = stream[feed_index][127:0];
      if (ingress_ready)
        feed_index++;
    end
    @(negedge core_clk);
    ingress_valid = 1'b0;
    feed_busy     = 1'b0;
  endtask

  task automatic feed_start(input int first_beat, input int last_beat, input int pause, input int percent);
    feed_pause   = pause;
    feed_percent = percent;
    feed_stop    = 1'b0;
    feed_busy    = 1'b1;
    fork
      feed_run(first_beat, last_beat);
    join_none
    #0;
  endtask

  task automatic feed_wait();
    while (feed_busy)
      @(negedge core_clk);
  endtask

  // One beat that is not in the case stream, offered until it is taken
  task automatic offer_beat(input logic first, input logic [127:0] data);
    do begin
      @(negedge core_clk);
      ingress_valid = 1'b1;
      ingress_first = first;
      ingress_data  = data;
    end while (!ingress_ready);
    @(negedge core_clk);
    ingress_valid = 1'b0;
  endtask

  // ==========================================================================
  // Egress checker
  // ==========================================================================

  int          egress_percent       = 100;
  bit          egress_hold          = 1'b1;
  bit          egress_bursts        = 1'b0;
  int          egress_hold_left     = 0;
  bit          egress_forbidden     = 1'b0;
  bit          check_alt            = 1'b0;
  bit          check_tolerant       = 1'b0;
  int          tolerated_mismatches = 0;
  int          words_target         = 0;
  int          words_received       = 0;
  int          words_at_done        = 0;
  int          done_count           = 0;
  bit          done_forbidden       = 1'b0;
  int unsigned group_first_cycle    [MAX_WORDS / WORDS_PER_GROUP];
  bit          previous_valid       = 1'b0;
  bit          previous_ready       = 1'b0;
  bit          previous_first       = 1'b0;
  logic [63:0] previous_data        = '0;
  bit          previous_done        = 1'b0;
  bit          core_idle            = 1'b0;
  bit          monitors_on          = 1'b0;
  logic [64:0] expected_word        = '0;

  function automatic string expect_source();
    if (check_alt)
      return "expect_alt.hex";
    return "expect.hex";
  endfunction

  task automatic expect_pass(input bit alternative, input bit tolerant);
    check_alt            = alternative;
    check_tolerant       = tolerant;
    tolerated_mismatches = 0;
    words_target         = expect_words;
    words_received       = 0;
  endtask

  always @(negedge core_clk) begin
    core_idle = core_outputs_idle() || !monitors_on;

    // Ready for the next rising edge
    if (egress_hold) begin
      egress_ready = 1'b0;
    end else if (egress_hold_left > 0) begin
      egress_hold_left--;
      egress_ready = 1'b0;
    end else if (egress_bursts && chance(1)) begin
      egress_hold_left = $urandom_range(150, 10);
      egress_ready     = 1'b0;
    end else begin
      egress_ready = chance(egress_percent);
    end

    // Ports idle in a core reset
    if (core_outputs_idle()) begin
      if (ingress_ready !== 1'b0)
        fail("ingress_ready is high in a core reset");
      if (egress_valid !== 1'b0)
        fail("egress_valid is high in a core reset");
      if (seq_done !== 1'b0)
        fail("seq_done is high in a core reset");
    end

    // Held word
    if (previous_valid && !previous_ready && core_rst_n && !core_idle) begin
      if (!egress_valid)
        fail("egress_valid fell while the word was not taken");
      else if (egress_data !== previous_data || egress_first !== previous_first)
        fail($sformatf("egress word changed from %h/%0d to %h/%0d while held", previous_data, previous_first,
                       egress_data, egress_first));
    end

    // Transfer at the next rising edge
    if (egress_valid === 1'b1 && egress_ready && !core_idle) begin
      if (egress_forbidden) begin
        fail($sformatf("egress word %h where no result is due", egress_data));
      end else if (words_received >= words_target) begin
        fail($sformatf("extra egress word %0d: %0d/%h", words_received, egress_first, egress_data));
      end else begin
        expected_word = check_alt ? expect_alt[words_received] : expect_main[words_received];
        if ({egress_first, egress_data} !== expected_word) begin
          if (check_tolerant) begin
            tolerated_mismatches++;
          end else begin
            fail($sformatf("egress word %0d (group %0d, slice %0d, tile %0d, word %0d): got %0d/%h, expected %0d/%h from %s",
                           words_received, words_received / 768, 15 - (words_received % 768) / 48,
                           (words_received % 48) / 6, words_received % 6, egress_first, egress_data,
                           expected_word[64], expected_word[63:0], expect_source()));
          end
        end
      end
      if (words_received % WORDS_PER_GROUP == 0 && words_received / WORDS_PER_GROUP < MAX_WORDS / WORDS_PER_GROUP)
        group_first_cycle[words_received / WORDS_PER_GROUP] = core_cycle;
      words_received++;
    end

    // Pass done
    if (seq_done === 1'b1 && !core_idle) begin
      if (previous_done)
        fail("seq_done is high for more than one cycle");
      if (done_forbidden)
        fail("seq_done where no pass can end");
      done_count++;
      words_at_done = words_received;
    end

    previous_valid = egress_valid === 1'b1 && !core_idle;
    previous_ready = egress_ready;
    previous_first = egress_first;
    previous_data  = egress_data;
    previous_done  = seq_done === 1'b1 && !core_idle;
  end

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  realtime coef_frame_end = 0;

  // A table write is certain to be used only when its frame ended 40 ns before the start
  task automatic pulse_seq_start();
    while ($realtime < coef_frame_end + 41.0)
      @(negedge core_clk);
    @(negedge core_clk);
    seq_start = 1'b1;
    @(negedge core_clk);
    seq_start = 1'b0;
  endtask

  task automatic pulse_seq_start_now();
    @(negedge core_clk);
    seq_start = 1'b1;
    @(negedge core_clk);
    seq_start = 1'b0;
  endtask

  task automatic wait_done(input int done_before, input int limit);
    int waited = 0;
    while (done_count == done_before && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    // A pass that does not end stops the run, since every later step waits on it
    if (done_count == done_before) begin
      fail($sformatf("no seq_done within %0d cycles (%0d of %0d words received)", limit, words_received,
                     words_target));
      $display("BENCH FAIL: %0d failures in %s", failures, test_name);
      finished = 1'b1;
      $finish;
      @(posedge core_clk);
    end
  endtask

  // Runs every pass of the loaded stream that the feeder is sending
  task automatic run_passes(input int limit);
    for (int pass = 0; pass < stream_passes; pass++) begin
      int done_before = done_count;
      pulse_seq_start();
      wait_done(done_before, limit);
    end
    check_word_count();
  endtask

  task automatic check_word_count();
    if (words_at_done != words_target)
      fail($sformatf("seq_done after %0d words, expected %0d", words_at_done, words_target));
    repeat (64)
      @(negedge core_clk);
    if (words_received != words_target)
      fail($sformatf("%0d words received, expected %0d", words_received, words_target));
  endtask

  // ==========================================================================
  // Control ring
  // ==========================================================================

  logic [7:0]  ring_expect_data    = '0;
  bit          ring_expect_check   = 1'b0;
  bit          ring_sampled_valid  = 1'b0;
  logic [7:0]  ring_sampled_expect = '0;
  bit          ring_sampled_check  = 1'b0;
  bit          ring_check_paused   = 1'b1;
  int          ring_frames_in      = 0;
  int          ring_frames_out     = 0;
  int          ring_out_position   = 0;
  logic [47:0] ring_out_frames     [64];
  logic [47:0] ring_out_assembly   = '0;

  always @(posedge ring_clk) begin
    ring_sampled_valid  <= ring_in_valid;
    ring_sampled_expect <= ring_expect_data;
    ring_sampled_check  <= ring_expect_check;
  end

  // Every byte comes out one ring cycle after it went in
  always @(negedge ring_clk) begin
    if (ring_outputs_idle()) begin
      if (ring_out_valid !== 1'b0)
        fail("ring_out_valid is high in a ring reset");
      ring_out_position = 0;
    end else if (!ring_check_paused) begin
      if (ring_out_valid !== ring_sampled_valid)
        fail($sformatf("ring_out_valid is %0d one cycle after ring_in_valid %0d", ring_out_valid, ring_sampled_valid));
      else if (ring_out_valid && ring_sampled_check && ring_out_data !== ring_sampled_expect)
        fail($sformatf("ring byte forwarded as %h, expected %h", ring_out_data, ring_sampled_expect));
    end
    if (!ring_outputs_idle()) begin
      if (ring_out_valid === 1'b1) begin
        ring_out_assembly[8 * ring_out_position +: 8] = ring_out_data;
        ring_out_position++;
        if (ring_out_position == 6) begin
          ring_out_frames[ring_frames_out % 64] = ring_out_assembly;
          ring_frames_out++;
          ring_out_position = 0;
        end
      end else begin
        ring_out_position = 0;
      end
    end
  end

  function automatic logic [7:0] ring_head(input int hop, input bit write, input bit done);
    return {2'b00, done, write, 4'(hop)};
  endfunction

  // Drives the first length bytes of a frame and then gap idle cycles. Ends
  // at the falling edge of its last cycle, where the caller may go on at once.
  task automatic ring_frame(input logic [7:0] head, input logic [7:0] address, input logic [31:0] data,
                            input int length, input int gap);
    logic [7:0] bytes [6];
    bit         hop_zero = head[3:0] == 4'd0;
    bit         done     = head[5];
    bit         read     = !head[4];
    bytes = '{head, address, data[7:0], data[15:8], data[23:16], data[31:24]};
    for (int index = 0; index < length; index++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data  = bytes[index];
      if (index == 0) begin
        ring_expect_check = length == 6;
        if (done)
          ring_expect_data = head;
        else if (!hop_zero)
          ring_expect_data = {head[7:4], head[3:0] - 4'd1};
        else
          ring_expect_data = head | 8'h20;
      end else begin
        ring_expect_check = index == 1 || done || !hop_zero || !read;
        ring_expect_data  = bytes[index];
      end
    end
    if (length == 6)
      ring_frames_in++;
    for (int index = 0; index < gap; index++) begin
      @(negedge ring_clk);
      ring_in_valid     = 1'b0;
      ring_in_data      = 8'($urandom);
      ring_expect_check = 1'b0;
    end
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] data, input int gap = 1);
    ring_frame(ring_head(0, 1'b1, 1'b0), address, data, 6, gap);
    if (address == REG_COEF_DATA)
      coef_frame_end = $realtime - RING_PERIOD_NS * (gap > 0 ? gap : 0) + RING_PERIOD_NS / 2.0;
  endtask

  // Reply of the frame with this number, from the bytes seen on ring_out
  task automatic ring_reply(input int number, output logic [47:0] reply);
    int waited = 0;
    while (ring_frames_out <= number && waited < 20) begin
      @(negedge ring_clk);
      waited++;
    end
    #1;
    if (ring_frames_out <= number) begin
      fail($sformatf("no ring reply to frame %0d", number));
      reply = '0;
    end else begin
      reply = ring_out_frames[number % 64];
    end
  endtask

  task automatic ring_read_with(input logic [7:0] address, input logic [31:0] filler, output logic [31:0] value);
    int          number = ring_frames_in;
    logic [47:0] reply;
    ring_frame(ring_head(0, 1'b0, 1'b0), address, filler, 6, 1);
    ring_reply(number, reply);
    if (reply[7:0] !== 8'h20 || reply[15:8] !== address)
      fail($sformatf("read of register %h: reply starts %h %h", address, reply[7:0], reply[15:8]));
    value = reply[47:16];
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] value);
    ring_read_with(address, 32'($urandom), value);
  endtask

  task automatic check_register(input logic [7:0] address, input logic [31:0] expected, input logic [31:0] mask,
                                input string what);
    logic [31:0] value;
    ring_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, value, expected, mask));
  endtask

  task automatic check_status(input logic [4:0] expected, input string what);
    check_register(REG_STATUS, {27'd0, expected}, 32'h0000001f, what);
  endtask

  // Polls STATUS until no coefficient write is waiting or crossing
  task automatic wait_coef_idle();
    logic [31:0] value;
    for (int attempt = 0; attempt < 8; attempt++) begin
      ring_read(REG_STATUS, value);
      if (!value[STATUS_COEF_BUSY])
        return;
    end
    fail("STATUS.coef_busy stays high");
  endtask

  task automatic load_table(input bit alternative, input int gap);
    ring_write(REG_COEF_INDEX, 32'd0, gap);
    for (int entry = 0; entry < 64; entry++) begin
      coef_current[entry] = alternative ? coef_alt[entry] : coef_main[entry];
      ring_write(REG_COEF_DATA, {4'd0, coef_current[entry]}, gap);
    end
  endtask

  task automatic write_entry(input int entry, input logic [27:0] value, input int gap = 1);
    ring_write(REG_COEF_INDEX, 32'(entry));
    ring_write(REG_COEF_DATA, {4'd0, value}, gap);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Called at a falling edge of core_clk. Holds the reset for exactly the given rising edges.
  task automatic pulse_core_reset(input int cycles);
    core_rst_n = 1'b0;
    repeat (cycles)
      @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  // Called at a falling edge of ring_clk. With junk set, bytes are offered
  // while the node is in reset and must be ignored. Ends at the falling edge
  // after the second rising edge that follows the release, so that a frame
  // started at once has its first byte taken at the fourth.
  task automatic pulse_ring_reset(input int cycles, input bit junk);
    ring_check_paused = 1'b1;
    ring_rst_n        = 1'b0;
    for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
      @(negedge ring_clk);
      ring_expect_check = 1'b0;
      ring_in_valid     = junk && edge_count >= 3;
      ring_in_data      = ring_head(0, 1'b1, 1'b0);
      if (junk && edge_count >= 4)
        ring_in_data = (edge_count % 6 == 4) ? REG_SCRATCH : 8'hff;
    end
    ring_rst_n = 1'b1;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    @(negedge ring_clk);
    ring_frames_out   = ring_frames_in;
    ring_out_position = 0;
    ring_check_paused = 1'b0;
  endtask

  // Both inputs fall together at a falling edge of ring_clk; each rises after its own minimum
  task automatic pulse_both_resets();
    fork
      begin
        @(negedge core_clk);
        pulse_core_reset(8);
      end
      pulse_ring_reset(4, 1'b0);
    join
  endtask

  // ==========================================================================
  // Run set-up
  // ==========================================================================

  task automatic power_up();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (12)
      @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (5)
      @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (3)
      @(negedge ring_clk);
    ring_frames_out   = ring_frames_in;
    ring_check_paused = 1'b0;
    repeat (4)
      @(negedge core_clk);
    monitors_on = 1'b1;
  endtask

  // Last look at the status bits and the verdict
  task automatic finish_run(input logic [4:0] status_expected);
    check_status(status_expected, "status at the end of the run");
    repeat (16)
      @(negedge core_clk);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failures in %s", failures, test_name);
    finished = 1'b1;
    $finish;
  endtask

  // Tables are loaded while the stream fills the slots, and the pass starts after both
  task automatic plain_pass(input int pause, input int percent, input int limit);
    expect_pass(1'b0, 1'b0);
    fork
      load_table(1'b0, 1);
      feed_start(0, stream_beats - 1, pause, percent);
    join
    repeat (10)
      @(negedge ring_clk);
    check_status(5'b00000, "status after the table load");
    run_passes(limit);
    feed_wait();
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // Ordinary traffic: the stream starts after seq_start
  task automatic test_traffic();
    load_case("traffic", 1'b0);
    watchdog_cycles = 30000;
    power_up();
    load_table(1'b0, 1);
    egress_percent = 60;
    egress_bursts  = 1'b1;
    egress_hold    = 1'b0;
    expect_pass(1'b0, 1'b0);
    fork
      run_passes(20000);
      begin
        repeat ($urandom_range(200, 20))
          @(negedge core_clk);
        feed_start(0, stream_beats - 1, PAUSE_RANDOM, 30);
      end
    join
    feed_wait();
    finish_run(5'b00000);
  endtask

  // Sustained workload. The rate is taken at the egress, from the first word
  // of group 1 to the first word of the last group but one, over the 128
  // site-slices of every group in between. The first group includes the fill
  // of the slots, and the sweep of the last group shares the scratch with no
  // hop, so its words come early.
  task automatic test_workload();
    logic [31:0] ident;
    int          groups;
    real         site_slice_cycles;
    int          multipliers;
    load_case("workload", 1'b0);
    watchdog_cycles = 40000;
    power_up();
    egress_percent = 100;
    egress_hold    = 1'b0;
    plain_pass(PAUSE_NONE, 0, 30000);

    ring_read(REG_IDENT, ident);
    multipliers = int'(ident[7:0]);
    groups = words_received / WORDS_PER_GROUP;
    if (groups < 4) begin
      fail($sformatf("the workload gave %0d groups, too few to measure a rate", groups));
      site_slice_cycles = 0.0;
    end else begin
      site_slice_cycles = real'(group_first_cycle[groups - 2] - group_first_cycle[1]) /
                          real'(SITE_SLICES_PER_GROUP * (groups - 3));
    end
    for (int group = 1; group < groups; group++)
      $display("Group %0d: first word %0d cycles after that of group %0d", group,
               group_first_cycle[group] - group_first_cycle[group - 1], group - 1);
    $display("FIGURE site_slice_cycles %0.2f", site_slice_cycles);
    $display("FIGURE tile_multipliers %0d", multipliers);
    if (ident[31:8] !== 24'h445746)
      fail($sformatf("IDENT reads %h", ident));
    if ($rtoi(site_slice_cycles * 100.0 + 0.5) * multipliers > 7200)
      fail($sformatf("%0.2f cycles a site-slice at %0d multipliers is over 72", site_slice_cycles, multipliers));
    finish_run(5'b00000);
  endtask

  task automatic test_plain(input string name, input int pause, input int percent, input int ready_percent);
    load_case(name, 1'b0);
    watchdog_cycles = 30000;
    power_up();
    egress_percent = ready_percent;
    egress_bursts  = ready_percent < 100;
    egress_hold    = 1'b0;
    plain_pass(pause, percent, 20000);
    finish_run(5'b00000);
  endtask

  // Exponent edge cases, then a pass with ordinary timing whose hop results
  // round to -16384 from below at their smallest exponent
  task automatic test_exponents();
    load_case("exponents", 1'b0);
    watchdog_cycles = 50000;
    power_up();
    egress_percent = 85;
    egress_bursts  = 1'b1;
    egress_hold    = 1'b0;
    plain_pass(PAUSE_RANDOM, 10, 20000);

    load_case("repack_limit", 1'b0);
    egress_percent = 100;
    egress_bursts  = 1'b0;
    plain_pass(PAUSE_NONE, 0, 20000);
    finish_run(5'b00000);
  endtask

  // A stack and a link packet cut short by a new header leave their slots
  // empty, so the full packets that follow them rewrite every row.
  task automatic test_precision();
    int stack_header = -1;
    int link_header  = -1;
    load_case("sweep_precision", 1'b0);
    watchdog_cycles = 30000;
    power_up();
    egress_percent = 85;
    egress_bursts  = 1'b1;
    egress_hold    = 1'b0;
    for (int index = 0; index < stream_beats; index++) begin
      if (stream[index][128] && stream[index][3:0] == 4'd2 && stack_header < 0)
        stack_header = index;
      if (stream[index][128] && stream[index][3:0] == 4'd3 && link_header < 0)
        link_header = index;
    end
    if (stack_header < 0 || link_header < 0) begin
      fail("the sweep_precision case lacks a stack or a link packet");
      finish_run(5'b00000);
    end
    expect_pass(1'b0, 1'b0);
    fork
      load_table(1'b0, 1);
      begin
        for (int index = 0; index < stream_beats; index++) begin
          if (index == stack_header || index == link_header) begin
            offer_beat(1'b1, stream[index][127:0]);
            repeat (index == stack_header ? 200 : 60)
              offer_beat(1'b0, {$urandom, $urandom, $urandom, $urandom});
          end
          offer_beat(stream[index][128], stream[index][127:0]);
        end
      end
    join
    repeat (10)
      @(negedge ring_clk);
    check_status(5'b00000, "status after cut packets and the table load");
    run_passes(20000);
    finish_run(5'b00000);
  endtask

  // Descriptors ahead of data, long pauses inside stack packets and a long egress hold
  task automatic test_reuse();
    int unsigned release_cycle;
    load_case("reuse", 1'b0);
    watchdog_cycles = 60000;
    power_up();
    egress_percent = 70;
    egress_bursts  = 1'b1;
    egress_hold    = 1'b1;
    fork
      plain_pass(PAUSE_STACK_ROWS, 10, 40000);
      begin
        while (egress_valid !== 1'b1)
          @(negedge core_clk);
        release_cycle = core_cycle + 6000;
        while (core_cycle < release_cycle)
          @(negedge core_clk);
        if (words_received != 0)
          fail("egress words were taken while egress_ready was low");
        egress_hold = 1'b0;
      end
    join
    finish_run(5'b00000);
  endtask

  // Back-to-back beats, with seq_stall released when beat release_at is first offered
  logic [128:0] burst [$];

  task automatic offer_burst(input int release_at);
    int index = 0;
    while (index < burst.size()) begin
      @(negedge core_clk);
      if (index == release_at)
        seq_stall = 1'b0;
      ingress_valid = 1'b1;
      ingress_first = burst[index][128];
      ingress_data  = burst[index][127:0];
      if (ingress_ready)
        index++;
    end
    @(negedge core_clk);
    ingress_valid = 1'b0;
  endtask

  // Cut stack packets against bank reads. Each attempt sends a stack packet
  // cut after its first payload beat and then the full packet, so two bank 0
  // writes come three cycles apart while the first group reads the banks.
  // Both wait in the two-beat buffer only when a read starts in the cycle
  // after the first write, so seq_stall is released at a different beat in
  // each attempt. The second group reads the slots of all attempts.
  localparam int CUT_ATTEMPTS = 4;

  task automatic test_bank_buffers();
    int           stack_header      = -1;
    int           link_header       = -1;
    int           descriptor_header = -1;
    int           end_header        = -1;
    int           slots [CUT_ATTEMPTS];
    int           count;
    int           done_before;
    logic [127:0] header;
    logic [383:0] field;
    load_case("single", 1'b0);
    watchdog_cycles = 30000;
    for (int index = 0; index < stream_beats; index++) begin
      if (stream[index][128] && stream[index][3:0] == 4'd2 && stack_header < 0)
        stack_header = index;
      if (stream[index][128] && stream[index][3:0] == 4'd3 && link_header < 0)
        link_header = index;
      if (stream[index][128] && stream[index][3:0] == 4'd4 && descriptor_header < 0)
        descriptor_header = index;
      if (stream[index][128] && stream[index][3:0] == 4'd5 && end_header < 0)
        end_header = index;
    end
    if (stack_header < 0 || link_header < 0 || descriptor_header < 0 || end_header != descriptor_header + 4 ||
        stack_header + 384 >= stream_beats) begin
      fail("the single case is not one stack, one link set, one descriptor and the end of pass");
      finish_run(5'b00000);
    end

    // Slots other than the case's own
    count = 0;
    for (int slot = 0; slot < 5; slot++) begin
      if (slot != int'(stream[stack_header][6:4]) && count < CUT_ATTEMPTS) begin
        slots[count] = slot;
        count++;
      end
    end

    // The second group reads copies of the same stack, so it repeats the first group's words
    for (int index = 0; index < expect_words; index++)
      expect_main[expect_words + index] = expect_main[index];
    expect_words = 2 * expect_words;

    power_up();
    egress_percent = 100;
    egress_hold    = 1'b0;
    load_table(1'b0, 1);
    expect_pass(1'b0, 1'b0);
    done_before = done_count;
    pulse_seq_start();

    // First group, with the link set kept for the second
    burst.delete();
    for (int index = 0; index < end_header; index++) begin
      burst.push_back(stream[index]);
      if (index == link_header)
        burst[index][15:8] = 8'd2;
    end
    offer_burst(-1);
    repeat (150)
      @(negedge core_clk);

    // Cut and full stack packets
    for (int attempt = 0; attempt < CUT_ATTEMPTS; attempt++) begin
      header       = stream[stack_header][127:0];
      header[7:4]  = 4'(slots[attempt]);
      header[15:8] = 8'd1;

      seq_stall = 1'b1;
      repeat (40)
        @(negedge core_clk);
      burst.delete();
      burst.push_back({1'b1, header});
      burst.push_back({1'b0, $urandom, $urandom, $urandom, $urandom});
      burst.push_back({1'b1, header});
      for (int index = stack_header + 1; index <= stack_header + 384; index++)
        burst.push_back(stream[index]);
      offer_burst(attempt);
      seq_stall = 1'b0;
    end

    // Second group: in direction d every bank reads attempt slot d mod 4
    field = {stream[descriptor_header + 3][127:0], stream[descriptor_header + 2][127:0],
             stream[descriptor_header + 1][127:0]};
    for (int direction = 0; direction < 8; direction++)
      for (int bank = 0; bank < 8; bank++)
        field[48 * direction + 24 + 3 * bank +: 3] = 3'(slots[direction % CUT_ATTEMPTS]);
    burst.delete();
    burst.push_back(stream[descriptor_header]);
    burst.push_back({1'b0, field[127:0]});
    burst.push_back({1'b0, field[255:128]});
    burst.push_back({1'b0, field[383:256]});
    burst.push_back(stream[end_header]);
    offer_burst(-1);
    wait_done(done_before, 12000);
    check_word_count();
    finish_run(5'b00000);
  endtask

  // Random seq_stall, with one long stall that must stop the egress once the drains are empty
  bit stall_finished = 1'b0;

  task automatic stall_randomly(input bit until_first_word);
    int left = 0;
    while (!stall_finished && !(until_first_word && words_received > 0)) begin
      @(negedge core_clk);
      if (left == 0) begin
        seq_stall = !seq_stall;
        left      = seq_stall ? $urandom_range(chance(5) ? 400 : 30, 1) : $urandom_range(60, 1);
      end
      left--;
    end
  endtask

  task automatic test_stall();
    int quiet_from;
    bit long_stall_done = 1'b0;
    load_case("traffic", 1'b0);
    watchdog_cycles = 40000;
    power_up();
    egress_percent = 80;
    egress_hold    = 1'b0;
    fork
      begin
        plain_pass(PAUSE_RANDOM, 20, 30000);
        stall_finished = 1'b1;
      end
      begin
        stall_randomly(1'b1);
        if (!stall_finished) begin
          seq_stall      = 1'b1;
          egress_percent = 100;
          repeat (1800)
            @(negedge core_clk);
          quiet_from = words_received;
          repeat (1200)
            @(negedge core_clk);
          if (words_received != quiet_from)
            fail($sformatf("%0d egress words in the last 1200 cycles of a 3000-cycle seq_stall",
                           words_received - quiet_from));
          if (words_received >= words_target)
            fail("every word left during a long seq_stall, so the stall held nothing back");
          seq_stall       = 1'b0;
          egress_percent  = 80;
          long_stall_done = 1'b1;
        end
        stall_randomly(1'b0);
        seq_stall = 1'b0;
      end
    join
    if (!long_stall_done)
      fail("the long seq_stall was not applied");
    finish_run(5'b00000);
  endtask

  // Core reset alone, inside a stack packet of a running pass
  task automatic test_core_reset();
    int target;
    int search_from;
    int done_before;
    load_case("single", 1'b0);
    watchdog_cycles = 30000;
    power_up();
    egress_percent = 100;
    egress_hold    = 1'b0;
    load_table(1'b0, 1);
    repeat (10)
      @(negedge ring_clk);
    check_status(5'b00000, "status after the table load");

    // Reset point: a stack payload beat well inside its packet
    target = -1;
    search_from = 260 + $urandom_range(100, 0);
    for (int index = search_from; index < stream_beats - 40; index++) begin
      if (stack_payload[index] && payload_offset[index] >= 40 && payload_offset[index] <= 360) begin
        target = index;
        break;
      end
    end
    for (int index = 1; index < stream_beats - 40 && target < 0; index++) begin
      if (stack_payload[index] && payload_offset[index] >= 20 && payload_offset[index] <= 370)
        target = index;
    end
    if (target < 0) begin
      fail("the single case has no stack packet to reset in");
      finish_run(5'b00000);
    end

    // Aborted pass, with one bad header to set packet_error
    expect_pass(1'b0, 1'b0);
    done_forbidden   = 1'b1;
    done_before      = done_count;
    pulse_seq_start();
    feed_start(0, 0, PAUSE_NONE, 0);
    feed_wait();
    offer_beat(1'b1, 128'h0);
    feed_start(1, stream_beats - 1, PAUSE_NONE, 0);
    repeat (8)
      @(negedge ring_clk);
    check_status(5'b01010, "status in the pass before the core reset");
    if (feed_index >= target)
      fail($sformatf("the stream passed beat %0d before the status was read", target));
    while (feed_index < target)
      @(negedge core_clk);
    pulse_core_reset(8);
    egress_forbidden = 1'b1;

    // Ingress open again after the reset. The feeder is offering all the
    // time, and a beat must be taken by the fifth edge after the rise.
    for (int edge_count = 1; edge_count <= 4; edge_count++) begin
      @(negedge core_clk);
      if (ingress_ready === 1'b1) begin
        $display("ingress_ready is high after edge %0d past the rise of core_rst_n", edge_count);
        break;
      end
      if (edge_count == 4)
        fail("ingress_ready is still low after the fourth edge past the rise of core_rst_n");
    end
    if (ingress_valid !== 1'b1)
      fail("the feeder was not offering a beat after the core reset");
    feed_wait();

    // Leftovers discarded
    repeat (2500)
      @(negedge core_clk);
    if (done_count != done_before)
      fail("seq_done came for the aborted pass");
    check_status(5'b00000, "status after the core reset");

    // New pass on the kept table
    egress_forbidden = 1'b0;
    done_forbidden   = 1'b0;
    expect_pass(1'b0, 1'b0);
    feed_start(0, stream_beats - 1, PAUSE_NONE, 0);
    run_passes(8000);
    feed_wait();
    finish_run(5'b00000);
  endtask

  // Offsets, in ring cycles after the last byte of a COEF_DATA frame, at which a reset is applied
  localparam int RESET_OFFSETS = 11;

  // Rewrites one entry with the value it holds and resets at the offset, so
  // that both allowed outcomes leave the table as it was.
  task automatic reset_during_write(input int offset, input int entry, input bit core_too);
    write_entry(entry, coef_current[entry], 1);
    repeat (offset)
      @(negedge ring_clk);
    if (core_too)
      pulse_both_resets();
    else
      pulse_ring_reset(4, 1'b0);
  endtask

  // One pass of the single case against the table now in the block
  task automatic single_pass(input bit alternative, input bit tolerant, input int limit);
    expect_pass(alternative, tolerant);
    feed_start(0, stream_beats - 1, PAUSE_NONE, 0);
    run_passes(limit);
    feed_wait();
  endtask

  task automatic test_ring_reset();
    int done_before;
    int held_until;
    bit current_alt;
    load_case("single", 1'b1);
    watchdog_cycles = 90000;
    power_up();
    egress_percent = 100;
    egress_hold    = 1'b0;

    // Ring reset in mid-traffic
    expect_pass(1'b0, 1'b0);
    fork
      load_table(1'b0, 1);
      feed_start(0, stream_beats - 1, PAUSE_RANDOM, 10);
    join
    repeat (10)
      @(negedge ring_clk);
    check_status(5'b00000, "status after the table load");
    fork
      run_passes(8000);
      begin
        repeat (300)
          @(negedge core_clk);
        ring_write(REG_SCRATCH, 32'ha5c30f96);
        ring_write(REG_COEF_INDEX, 32'd42);
        check_register(REG_SCRATCH, 32'ha5c30f96, '1, "SCRATCH before the ring reset");
        check_register(REG_COEF_INDEX, 32'd42, 32'h3f, "COEF_INDEX before the ring reset");
        @(negedge ring_clk);
        pulse_ring_reset(4, 1'b1);
        check_register(REG_SCRATCH, 32'd0, '1, "SCRATCH read in the first cycle after the ring reset");
        check_register(REG_COEF_INDEX, 32'd0, '1, "COEF_INDEX after the ring reset");
        ring_write(REG_SCRATCH, 32'h00c0ffee);
        @(negedge ring_clk);
        pulse_ring_reset(9, 1'b1);
        check_register(REG_SCRATCH, 32'd0, '1, "SCRATCH after a ring reset with a write frame offered inside it");
        check_status(5'b01000, "status in the pass after the ring reset");
      end
    join
    feed_wait();

    // seq_start while the ring is in reset waits for its end
    fork
      feed_start(0, stream_beats - 1, PAUSE_NONE, 0);
      begin
        @(negedge ring_clk);
        ring_rst_n = 1'b0;
        ring_check_paused = 1'b1;
      end
    join
    expect_pass(1'b0, 1'b0);
    egress_forbidden = 1'b1;
    done_forbidden   = 1'b1;
    done_before      = done_count;
    repeat (8)
      @(negedge ring_clk);
    pulse_seq_start();
    repeat (100)
      @(negedge core_clk);
    pulse_seq_start();
    held_until = core_cycle + 3500;
    while (core_cycle < held_until)
      @(negedge core_clk);
    egress_forbidden = 1'b0;
    done_forbidden   = 1'b0;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (3)
      @(negedge ring_clk);
    ring_frames_out   = ring_frames_in;
    ring_out_position = 0;
    ring_check_paused = 1'b0;
    wait_done(done_before, 8000);
    if (words_at_done != words_target)
      fail($sformatf("seq_done after %0d words, expected %0d", words_at_done, words_target));
    feed_wait();
    repeat (200)
      @(negedge core_clk);
    check_status(5'b00000, "status after the held start: the second pulse must not be counted");

    // Reset in each cycle of a crossing, with writes that change nothing
    for (int offset = 0; offset < RESET_OFFSETS; offset++)
      reset_during_write(offset, offset % 2 == 0 ? 5 : 63, 1'b0);
    wait_coef_idle();
    single_pass(1'b0, 1'b0, 8000);

    // Reset in a crossing that changes the table. Entry 5 is changed first
    // and cleanly, so the pass shows whether the write of entry 63 took
    // effect. A pass that matches neither table is repeated after a clean
    // rewrite of entry 63, since a write that did not happen leaves a table
    // with no expected results.
    current_alt = 1'b0;
    for (int offset = 0; offset < RESET_OFFSETS; offset += 2) begin
      bit          target_alt = !current_alt;
      logic [27:0] value_5    = target_alt ? coef_alt[5] : coef_main[5];
      logic [27:0] value_63   = target_alt ? coef_alt[63] : coef_main[63];
      write_entry(5, value_5, 1);
      wait_coef_idle();
      write_entry(63, value_63, 1);
      repeat (offset)
        @(negedge ring_clk);
      pulse_ring_reset(4, 1'b0);
      wait_coef_idle();
      coef_current[5] = value_5;
      single_pass(target_alt, 1'b1, 8000);
      if (tolerated_mismatches == 0) begin
        $display("Ring reset %0d cycles after a COEF_DATA frame: the write completed", offset);
      end else begin
        $display("Ring reset %0d cycles after a COEF_DATA frame: the write did not happen (%0d words differ)",
                 offset, tolerated_mismatches);
        write_entry(63, value_63, 1);
        wait_coef_idle();
        single_pass(target_alt, 1'b0, 8000);
      end
      coef_current[63] = value_63;
      current_alt      = target_alt;
    end
    finish_run(5'b00000);
  endtask

  // With test_mode high each reset input acts at the next rising edge of its clock
  task automatic check_bypassed_resets();
    @(negedge core_clk);
    test_mode = 1'b1;

    // Core
    @(negedge core_clk);
    if (ingress_ready !== 1'b1)
      fail("ingress_ready is low before the core reset with test_mode high");
    core_rst_n = 1'b0;
    @(negedge core_clk);
    if (ingress_ready !== 1'b0)
      fail("ingress_ready is still high one edge into a core reset with test_mode high");
    repeat (8)
      @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge core_clk);
    if (ingress_ready !== 1'b1)
      fail("ingress_ready is still low one edge after a core reset with test_mode high");

    // Ring, with done frames passing through
    ring_check_paused = 1'b1;
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data  = ring_head(0, 1'b0, 1'b1);
    @(negedge ring_clk);
    if (ring_out_valid !== 1'b1)
      fail("ring_out_valid is low while bytes pass through with test_mode high");
    ring_rst_n = 1'b0;
    @(negedge ring_clk);
    if (ring_out_valid !== 1'b0)
      fail("ring_out_valid is still high one edge into a ring reset with test_mode high");
    repeat (4)
      @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge ring_clk);
    if (ring_out_valid !== 1'b1)
      fail("ring_out_valid is still low one edge after a ring reset with test_mode high");
    ring_in_valid = 1'b0;

    // Back to the synchronisers once both have filled with ones
    repeat (3)
      @(negedge ring_clk);
    @(negedge core_clk);
    test_mode = 1'b0;
    @(negedge ring_clk);
    ring_frames_out   = ring_frames_in;
    ring_out_position = 0;
    ring_check_paused = 1'b0;
  endtask

  task automatic test_both_resets();
    load_case("single", 1'b1);
    watchdog_cycles = 40000;
    power_up();
    egress_percent = 60;
    egress_bursts  = 1'b1;
    egress_hold    = 1'b0;
    load_table(1'b0, 1);

    // Resets at random points of random traffic. Words before the reset are
    // checked, and the few that may still pass while it is synchronised are
    // not, since the cut pass has no expected end.
    for (int round = 0; round < 2; round++) begin
      expect_pass(1'b0, 1'b0);
      egress_forbidden = 1'b0;
      done_forbidden   = 1'b0;
      pulse_seq_start();
      feed_start(0, stream_beats - 1, PAUSE_RANDOM, 30);
      repeat ($urandom_range(2600, 100))
        @(negedge core_clk);
      feed_stop = 1'b1;
      if (round == 1) begin
        write_entry(7, coef_current[7], 1);
        repeat ($urandom_range(6, 0))
          @(negedge ring_clk);
      end else begin
        @(negedge ring_clk);
      end
      check_tolerant = 1'b1;
      words_target   = MAX_WORDS;
      pulse_both_resets();
      egress_forbidden = 1'b1;
      done_forbidden   = 1'b1;
      feed_wait();
      repeat (200)
        @(negedge core_clk);
      check_register(REG_SCRATCH, 32'd0, '1, "SCRATCH after both resets");
      check_status(5'b00000, "status after both resets");
    end

    // Resets in each cycle of a crossing
    for (int offset = 0; offset < RESET_OFFSETS; offset++)
      reset_during_write(offset, offset % 2 == 0 ? 5 : 63, 1'b1);
    wait_coef_idle();
    check_status(5'b00000, "status after the resets in crossings");
    check_bypassed_resets();

    // Clean pass
    egress_forbidden = 1'b0;
    done_forbidden   = 1'b0;
    egress_percent   = 100;
    egress_bursts    = 1'b0;
    single_pass(1'b0, 1'b0, 8000);
    finish_run(5'b00000);
  endtask

  // One pass of the single case that a held start has already begun
  task automatic single_held_pass();
    int done_before = done_count;
    expect_pass(1'b0, 1'b0);
    feed_start(0, stream_beats - 1, PAUSE_NONE, 0);
    wait_done(done_before, 8000);
    check_word_count();
    feed_wait();
    repeat (20)
      @(negedge ring_clk);
  endtask

  // Coefficient writes against passes, registers and ring forwarding
  task automatic test_coef();
    logic [31:0] value;
    int          last_cycle;
    int          done_before;
    load_case("single", 1'b1);
    watchdog_cycles = 45000;
    power_up();
    egress_percent = 100;
    egress_hold    = 1'b0;

    // Back-to-back table load must not overrun
    load_table(1'b0, 0);
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    repeat (10)
      @(negedge ring_clk);
    check_status(5'b00000, "status after a table load with frames back to back");

    // Registers
    ring_read(REG_IDENT, value);
    if (value[31:8] !== 24'h445746 || !(value[7:0] inside {8'd4, 8'd6, 8'd8}))
      fail($sformatf("IDENT reads %h", value));
    check_register(REG_COEF_INDEX, 32'd0, '1, "COEF_INDEX after 64 writes");
    check_register(REG_SCRATCH, 32'd0, '1, "SCRATCH after reset");
    ring_write(REG_SCRATCH, 32'h3c5a96f1);
    check_register(REG_SCRATCH, 32'h3c5a96f1, '1, "SCRATCH write");
    ring_write(REG_COEF_INDEX, 32'd42);
    check_register(REG_COEF_INDEX, 32'd42, 32'h3f, "COEF_INDEX write");
    ring_write(REG_COEF_INDEX, 32'd0);
    check_register(REG_COEF_DATA, 32'd0, '1, "COEF_DATA read");
    ring_write(8'h05, 32'hffffffff);
    check_register(8'h05, 32'd0, '1, "unlisted address 0x05");
    check_register(8'hff, 32'd0, '1, "unlisted address 0xff");

    // Frames for other nodes, done frames and cut frames
    ring_frame(ring_head(3, 1'b1, 1'b0), REG_SCRATCH, 32'h11111111, 6, 1);
    ring_frame(ring_head(15, 1'b0, 1'b0), REG_SCRATCH, 32'h22222222, 6, 1);
    ring_frame(ring_head(0, 1'b1, 1'b1), REG_SCRATCH, 32'h33333333, 6, 1);
    ring_frame(ring_head(4, 1'b0, 1'b1), REG_IDENT, 32'h44444444, 6, 1);
    ring_frame(ring_head(0, 1'b1, 1'b0), REG_SCRATCH, 32'h55555555, 4, 1);
    ring_frame(ring_head(0, 1'b1, 1'b0), REG_SCRATCH, 32'h66666666, 5, 2);
    ring_frame(ring_head(0, 1'b1, 1'b0), REG_COEF_DATA, 32'h07777777, 5, 2);
    check_register(REG_SCRATCH, 32'h3c5a96f1, '1, "SCRATCH after frames that must not write it");
    check_register(REG_COEF_INDEX, 32'd0, '1, "COEF_INDEX after a cut COEF_DATA frame");
    check_status(5'b00000, "status after the forwarding frames");

    // Writes during a pass are dropped
    expect_pass(1'b0, 1'b0);
    feed_start(0, stream_beats - 1, PAUSE_NONE, 0);
    fork
      run_passes(8000);
      begin
        repeat (200)
          @(negedge core_clk);
        check_status(5'b01000, "status in a pass");
        write_entry(5, coef_alt[5], 1);
        repeat (12)
          @(negedge ring_clk);
        check_status(5'b01001, "status after a coefficient write in a pass");
      end
    join
    feed_wait();
    check_status(5'b00001, "status after the pass");
    ring_write(REG_STATUS, 32'h00000001);
    repeat (12)
      @(negedge ring_clk);
    check_status(5'b00000, "status after coef_dropped is cleared");

    // Writes that end 40 ns before seq_start are used
    expect_pass(1'b1, 1'b0);
    feed_start(0, stream_beats - 1, PAUSE_NONE, 0);
    write_entry(5, coef_alt[5], 1);
    write_entry(63, coef_alt[63], 1);
    coef_current[5]  = coef_alt[5];
    coef_current[63] = coef_alt[63];
    run_passes(8000);
    feed_wait();

    // Overrun. No write can cross while the core is in reset, so the third
    // write finds one crossing and one waiting. The values are those of the
    // table, so the writes that complete after the reset change nothing.
    @(negedge core_clk);
    core_rst_n = 1'b0;
    ring_write(REG_COEF_INDEX, 32'd10);
    for (int entry = 10; entry < 13; entry++)
      ring_write(REG_COEF_DATA, {4'd0, coef_current[entry]});
    repeat (4)
      @(negedge ring_clk);
    check_status(5'b10100, "status after three writes with the core in reset");
    ring_write(REG_STATUS, 32'h00000004);
    check_status(5'b10000, "status after coef_overrun is cleared");
    @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_coef_idle();

    // seq_start while a write crosses waits for it
    expect_pass(1'b0, 1'b0);
    feed_start(0, stream_beats - 1, PAUSE_NONE, 0);
    write_entry(5, coef_main[5], 1);
    wait_coef_idle();
    write_entry(63, coef_main[63], 1);
    coef_current[5]  = coef_main[5];
    coef_current[63] = coef_main[63];
    #10;
    done_before = done_count;
    pulse_seq_start_now();

    // seq_start in a pass is held until it ends
    repeat (300)
      @(negedge core_clk);
    pulse_seq_start_now();
    wait_done(done_before, 8000);

    // A pulse in the coefficient copy of the held pass is held in turn
    repeat (20)
      @(negedge core_clk);
    pulse_seq_start_now();
    check_word_count();
    feed_wait();
    repeat (20)
      @(negedge ring_clk);
    check_status(5'b01000, "status after a pass with a start held pending");
    single_held_pass();
    check_status(5'b01000, "status after a pass with a start held from its coefficient copy");

    // A pulse in the last words of a pass is held
    done_before = done_count;
    expect_pass(1'b0, 1'b0);
    feed_start(0, stream_beats - 1, PAUSE_NONE, 0);
    while (words_received < words_target - 24 && done_count == done_before)
      @(negedge core_clk);
    if (done_count == done_before)
      pulse_seq_start_now();
    else
      fail("seq_done came before the last 24 words of the pass");
    wait_done(done_before, 8000);
    check_word_count();
    feed_wait();
    repeat (20)
      @(negedge ring_clk);
    check_status(5'b01000, "status after a pass with a start held from its last words");
    single_held_pass();
    finish_run(5'b00000);
  endtask

  task automatic test_errors();
    logic [31:0] value;
    load_case("errors", 1'b0);
    watchdog_cycles = 30000;
    power_up();
    egress_percent = 70;
    egress_bursts  = 1'b1;
    egress_hold    = 1'b0;
    expect_pass(1'b0, 1'b0);
    fork
      load_table(1'b0, 1);
      feed_start(0, stream_beats - 1, PAUSE_RANDOM, 20);
    join
    run_passes(20000);
    feed_wait();
    check_status(5'b00010, "status after the errors case");

    // Read frames carry data bytes that the node must ignore, so a STATUS
    // read with every clear bit set leaves the flags as they are
    ring_read_with(REG_STATUS, 32'hffffffff, value);
    repeat (24)
      @(negedge ring_clk);
    check_status(5'b00010, "status after a STATUS read with all data bits set");

    ring_write(REG_STATUS, 32'h00000002);
    repeat (12)
      @(negedge ring_clk);
    finish_run(5'b00000);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    $display("Test %s, core clock %0.3f ns, ring clock %0.1f ns", test_name, core_period_ns, RING_PERIOD_NS);
    case (test_name)
      "traffic":      test_traffic();
      "workload":     test_workload();
      "exponents":    test_exponents();
      "reuse":        test_reuse();
      "stall":        test_stall();
      "core_reset":   test_core_reset();
      "ring_reset":   test_ring_reset();
      "both_resets":  test_both_resets();
      "coef":         test_coef();
      "errors":       test_errors();
      "precision":    test_precision();
      "bank_buffers": test_bank_buffers();
      default: begin
        fail($sformatf("unknown test '%s'", test_name));
        $display("BENCH FAIL: no test");
        $finish;
      end
    endcase
    if (!finished) begin
      $display("BENCH FAIL: %s returned without a verdict", test_name);
      $finish;
    end
  end

endmodule
