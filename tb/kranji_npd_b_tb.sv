// Self-checking testbench of kranji_npd_b that replays the reference model's cases of stepping B.
`timescale 1ns/1ps

module kranji_npd_b_tb;

  // PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = 8'd0;
  logic [7:0]  scan_out;
  logic        smp_valid = 1'b0;
  logic [3:0]  smp_tag = 4'd0;
  logic [15:0] smp_i = 16'd0;
  logic [15:0] smp_q = 16'd0;
  logic        smp_group = 1'b0;
  logic        smp_period = 1'b0;
  logic        rpt_valid;
  logic        rpt_ready = 1'b0;
  logic        rpt_last;
  logic [1:0]  rpt_beam;
  logic [5:0]  rpt_tone;
  logic [11:0] rpt_toa;
  logic [11:0] rpt_freq;
  logic [31:0] rpt_metric;

  kranji_npd_b dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .smp_valid  (smp_valid),
    .smp_tag    (smp_tag),
    .smp_i      (smp_i),
    .smp_q      (smp_q),
    .smp_group  (smp_group),
    .smp_period (smp_period),
    .rpt_valid  (rpt_valid),
    .rpt_ready  (rpt_ready),
    .rpt_last   (rpt_last),
    .rpt_beam   (rpt_beam),
    .rpt_tone   (rpt_tone),
    .rpt_toa    (rpt_toa),
    .rpt_freq   (rpt_freq),
    .rpt_metric (rpt_metric)
  );

  // LIMITS
  localparam int DrainGoal      = 1152;
  localparam int LatencyGoal    = 1800;
  localparam int ToneGoal       = 72;
  localparam int DrainBound     = 896;     // drain budget of the schedule
  localparam int LatencyBound   = 1028;    // sum of the latency budget steps
  localparam int ToneBound      = 56;      // longest tone update of the schedule
  localparam int DrainFloor     = 764;     // last of 192 candidates issues 764 cycles after the first
  localparam int ToneFloor      = 47;      // 24 writes a lane, one every other cycle
  localparam int WordSpacing    = 72;      // workload: one word every 72 cycles
  localparam int ResetLength    = 8;       // minimum reset length in cycles
  localparam int ReportTimeout  = 4000;    // cycles from the final word to the first report
  localparam int MidDrain       = 400;     // reset in a drain, after lane flush and 300 cycles
  localparam int QueueFill      = 1100;    // drain, detector and queue after the first report
  localparam int GroupSpacing   = 1200;    // random traffic: lane flush and drain with margin

  // CASE DATA
  typedef struct packed {
    logic [31:0] idle;
    logic [3:0]  tag;
    logic [15:0] i;
    logic [15:0] q;
    logic        group;
    logic        period;
  } word_t;

  typedef struct packed {
    logic        last;
    logic [1:0]  beam;
    logic [5:0]  tone;
    logic [11:0] toa;
    logic [11:0] freq;
    logic [31:0] metric;
  } report_t;

  word_t   words[$];
  report_t expected[$];
  int      end_idle = -1;
  int      ready_hold = -1;        // rpt_ready low until this many cycles after the last word
  longint  case_cycles = 0;
  bit      word_final[];           // final word of the final group of a period
  int      final_index = -1;
  int      group_start[$];         // opening word of each group of the first period
  int      group_end[$];           // word that ends each group of the last period
  int      format_first = 0;

  // RUN STATE
  typedef enum int {ReadyHigh, ReadyLow, ReadyRandom, ReadyManual} ready_mode_t;

  string       test_name = "";
  string       case_name = "";
  string       mode = "";
  string       folder = "";
  real         period_ns = 6.9444;
  longint      cycle = 0;
  longint      watchdog = 0;
  int          errors = 0;
  ready_mode_t ready_mode = ReadyHigh;
  bit [31:0]   random_state = 32'h2545_f491;

  bit          scoring = 1'b0;     // compare transfers with the expected list
  bit          quiet = 1'b0;       // no report may be presented
  int          received = 0;
  int          unscored = 0;        // reports of random traffic
  int          final_pending = 0;
  longint      final_cycle = 0;
  longint      taken_cycle = 0;     // last report taken
  longint      ready_cycle = 0;     // rpt_ready raised after a hold
  int          drain_max = -1;
  int          tone_max = -1;
  int          latency_max = -1;
  longint      hold_length = 0;
  longint      hold_max = 0;

  // CHECKS
  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (errors >= 20) begin
      $display("BENCH FAIL too many errors, stopping");
      $finish;
    end
  endfunction

  function automatic string show(report_t report);
    return $sformatf("%0h %0h %02h %03h %03h %08h", report.last, report.beam, report.tone,
                     report.toa, report.freq, report.metric);
  endfunction

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
    forever @(posedge clk);
  endtask

  // CLOCK
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // PORT MONITOR
  // The bench keeps its own copy of the reset synchronizer to know when the east registers must
  // be in reset. The DUT's synchronizer has no reset, so nothing is judged before cycle 3.
  logic    sync1 = 1'b0;
  logic    sync2 = 1'b0;
  bit      holding = 1'b0;
  report_t held;

  function automatic report_t port_report();
    return '{last: rpt_last, beam: rpt_beam, tone: rpt_tone, toa: rpt_toa, freq: rpt_freq,
             metric: rpt_metric};
  endfunction

  function automatic void take_report(report_t report);
    report_t want;

    if (!scoring) begin
      unscored++;
      return;
    end

    if (received >= expected.size()) begin
      fail($sformatf("extra report %0d: %s", received, show(report)));
    end else begin
      want = expected[received];
      if (report.last != want.last || report.beam != want.beam || report.tone != want.tone ||
          report.metric != want.metric ||
          (!want.last && (report.toa != want.toa || report.freq != want.freq)))
        fail($sformatf("report %0d is %s, expected %s", received, show(report), show(want)));
    end
    received++;
    taken_cycle = cycle;

    if (report.last) begin
      if (report.beam != 2'd0 || report.tone != 6'd0 || report.metric[31:22] != 10'd0)
        fail($sformatf("end record with nonzero reserved fields: %s", show(report)));
      if (!report.metric[20] && (report.toa < DrainFloor || report.toa > DrainBound ||
                                 report.freq < ToneFloor || report.freq > ToneBound))
        fail($sformatf("end record with drain %0d and tone update %0d cycles, outside %0d to %0d and %0d to %0d",
                       report.toa, report.freq, DrainFloor, DrainBound, ToneFloor, ToneBound));
      if (int'(report.toa) > drain_max)
        drain_max = int'(report.toa);
      if (int'(report.freq) > tone_max)
        tone_max = int'(report.freq);
      if (final_pending > 0) begin
        if (int'(cycle - final_cycle) > latency_max)
          latency_max = int'(cycle - final_cycle);
        final_pending = 0;
      end
    end
  endfunction

  always @(posedge clk) begin
    bit      east_reset;
    report_t now;

    cycle = cycle + 1;
    if (watchdog > 0 && cycle > watchdog) begin
      fail($sformatf("watchdog: run exceeded %0d cycles", watchdog));
      finish_run();
    end

    if (cycle > 3) begin
      east_reset = test_mode ? !rst_n : !sync2;
      now = port_report();

      if ($isunknown(rpt_valid) || (!east_reset && $isunknown(rpt_last)))
        fail("rpt_valid or rpt_last is unknown");
      else if (rpt_valid && $isunknown(now))
        fail("report fields are unknown while rpt_valid is high");

      if (east_reset && rpt_valid)
        fail("rpt_valid high while the east registers are in reset");

      if (quiet && rpt_valid)
        fail($sformatf("report presented after reset before any period ran: %s", show(now)));

      if (holding && !east_reset && (rpt_valid !== 1'b1 || now !== held))
        fail($sformatf("waiting report changed from %s to valid %b %s", show(held), rpt_valid,
                       show(now)));

      holding = !east_reset && rpt_valid && !rpt_ready;
      held = now;
      hold_length = holding ? hold_length + 1 : 0;
      if (hold_length > hold_max)
        hold_max = hold_length;

      if (!east_reset && rpt_valid && rpt_ready)
        take_report(now);
    end

    sync2 = sync1;
    sync1 = rst_n;
  end

  // RANDOM NUMBERS
  // A local xorshift keeps the random traffic the same in every simulator and start state.
  function automatic bit [31:0] random_value();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_value() % (high - low + 1));
  endfunction

  // DRIVER
  // Every input changes on the falling edge, half a cycle away from the DUT's sampling edge.
  task automatic tick();
    bit [31:0] noise;

    @(negedge clk);
    noise = random_value();
    smp_valid = 1'b0;
    smp_tag = noise[3:0];
    smp_i = noise[19:4];
    smp_q = 16'(random_value());
    smp_group = noise[20];
    smp_period = noise[21];
    case (ready_mode)
      ReadyHigh:   rpt_ready = 1'b1;
      ReadyLow:    rpt_ready = 1'b0;
      ReadyRandom: rpt_ready = noise[22];
      default:     ;
    endcase
  endtask

  task automatic set_ready(ready_mode_t next);
    ready_mode = next;
    if (next == ReadyHigh)
      rpt_ready = 1'b1;
    if (next == ReadyLow)
      rpt_ready = 1'b0;
  endtask

  task automatic drive(word_t word);
    smp_valid = 1'b1;
    smp_tag = word.tag;
    smp_i = word.i;
    smp_q = word.q;
    smp_group = word.group;
    smp_period = word.period;
  endtask

  task automatic send(word_t word, int index);
    tick();
    drive(word);
    if (index >= 0 && word.tag == 4'd0 && word.period)
      quiet = 1'b0;
    if (index >= 0 && word_final[index]) begin
      final_cycle = cycle + 1;
      final_pending = 1;
    end
  endtask

  function automatic word_t random_word();
    bit [31:0] value = random_value();
    return '{idle: 0, tag: value[3:0], i: value[19:4], q: 16'(random_value()),
             group: value[20], period: value[21]};
  endfunction

  // first_idle, when given, replaces the idle count of the first word.
  task automatic play(int first, int last, int first_idle = -1);
    for (int index = first; index <= last; index++) begin
      repeat ((index == first && first_idle >= 0) ? first_idle : int'(words[index].idle))
        tick();
      send(words[index], index);
    end
  endtask

  task automatic idle(int cycles);
    repeat (cycles) tick();
  endtask

  task automatic start_replay();
    scoring = 1'b1;
    received = 0;
    final_pending = 0;
  endtask

  task automatic expect_all(string what);
    if (received != expected.size())
      fail($sformatf("%s: %0d of %0d reports received", what, received, expected.size()));
    else
      $display("%s: %0d reports as expected at cycle %0d", what, received, cycle);
  endtask

  task automatic wait_report(int limit);
    int waited = 0;
    while (rpt_valid !== 1'b1) begin
      tick();
      waited++;
      if (waited > limit) begin
        fail($sformatf("no report within %0d cycles", limit));
        finish_run();
      end
    end
  endtask

  // RESET
  // rst_n falls at the tick before edge 0. Random words are presented while the core is in reset,
  // up to the one sampled at edge 2 after release, and must all be ignored.
  task automatic reset_assert();
    tick();
    rst_n = 1'b0;
  endtask

  task automatic reset_release();
    tick();
    rst_n = 1'b1;
    quiet = 1'b1;
    scoring = 1'b0;
    repeat (2) begin
      tick();
      drive(random_word());
    end
  endtask

  task automatic apply_reset();
    reset_assert();
    repeat (ResetLength - 1) begin
      tick();
      drive(random_word());
    end
    reset_release();
  endtask

  // A report is waiting with rpt_ready low and the next one is queued behind it. rpt_ready rises
  // so that the transfer falls on edge 0, 1 or 2 of the reset. Edges 0 and 1 may transfer (the
  // second report only at edge 1, after the first at edge 0), later edges must not.
  task automatic reset_in_transfer(int ready_edge);
    int earlier = received;
    int taken;
    int want;

    set_ready(ReadyManual);
    reset_assert();
    rpt_ready = (ready_edge == 0);
    for (int step = 1; step < ResetLength; step++) begin
      tick();
      drive(random_word());
      if (step == ready_edge)
        rpt_ready = 1'b1;
    end

    taken = received - earlier;
    want = (ready_edge == 0) ? 2 : (ready_edge == 1) ? 1 : 0;
    if (want > expected.size() - earlier)
      want = expected.size() - earlier;
    if (taken != want)
      fail($sformatf("reset with rpt_ready rising at edge %0d: %0d reports transferred, not %0d",
                     ready_edge, taken, want));
    else
      $display("reset with rpt_ready rising at edge %0d: %0d reports transferred, %0d in all",
               ready_edge, taken, received);
    reset_release();
  endtask

  // In test mode rst_n acts on every register at once. The waiting report must vanish within
  // the cycle, and the release goes through the synchronizer again.
  task automatic direct_reset();
    int earlier = received;

    set_ready(ReadyManual);
    rpt_ready = 1'b0;
    tick();
    test_mode = 1'b1;
    rst_n = 1'b0;
    #(period_ns / 4.0);
    if (rpt_valid !== 1'b0)
      fail("rpt_valid still high a quarter cycle after a reset in test mode");
    repeat (ResetLength - 1) begin
      tick();
      drive(random_word());
      rpt_ready = 1'b1;
    end
    tick();
    test_mode = 1'b0;
    repeat (3) tick();
    if (received != earlier)
      fail("a report transferred after a reset in test mode");
    else
      $display("direct reset in test mode with a report waiting, %0d in all", received);
    reset_release();
  endtask

  // CASE FILES
  function automatic int find_text(string line, string text);
    for (int position = 0; position + text.len() <= line.len(); position++)
      if (line.substr(position, position + text.len() - 1) == text)
        return position;
    return -1;
  endfunction

  // Lines are split and every field is checked for its exact form before it is converted,
  // because $sscanf takes x and z as hex digits and stops quietly at a short field.
  function automatic void split(string line, ref string tokens[$]);
    string token = "";

    tokens.delete();
    for (int position = 0; position <= line.len(); position++) begin
      if (position == line.len() || line[position] inside {" ", "\t", "\n", "\r"}) begin
        if (token.len() > 0)
          tokens.push_back(token);
        token = "";
      end else begin
        token = {token, string'(line[position])};
      end
    end
  endfunction

  // digits 0 means a decimal number of any length
  function automatic bit well_formed(string token, int digits);
    if (digits == 0 ? token.len() == 0 || token.len() > 9 : token.len() != digits)
      return 1'b0;
    for (int position = 0; position < token.len(); position++)
      if (!(token[position] inside {["0":"9"]}) &&
          (digits == 0 || !(token[position] inside {["a":"f"], ["A":"F"]})))
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic string chomp(string line);
    while (line.len() > 0 && line[line.len() - 1] inside {"\n", "\r"})
      line = line.substr(0, line.len() - 2);
    return line;
  endfunction

  function automatic logic [63:0] hex(string token);
    logic [63:0] value = 64'd0;
    void'($sscanf(token, "%h", value));
    return value;
  endfunction

  function automatic int decimal(string token);
    return token.atoi();
  endfunction

  task automatic load_stimulus(string path);
    int    handle;
    int    line_number = 0;
    string line;
    string tokens[$];

    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail({"cannot open ", path});
      finish_run();
    end
    while (errors < 20 && $fgets(line, handle) > 0) begin
      line_number++;
      if (line[0] == "#")
        continue;
      split(line, tokens);
      if (tokens.size() == 0)
        continue;
      if (end_idle >= 0) begin
        fail($sformatf("%s line %0d: text after END", path, line_number));
        continue;
      end

      if (tokens[0] == "END") begin
        if (tokens.size() != 2 || !well_formed(tokens[1], 0))
          fail($sformatf("%s line %0d: bad END line", path, line_number));
        else
          end_idle = decimal(tokens[1]);
        continue;
      end

      if (tokens.size() != 6 || !well_formed(tokens[0], 0) || !well_formed(tokens[1], 1) ||
          !well_formed(tokens[2], 4) || !well_formed(tokens[3], 4) ||
          !(tokens[4] inside {"0", "1"}) || !(tokens[5] inside {"0", "1"})) begin
        fail($sformatf("%s line %0d: cannot read '%s'", path, line_number, chomp(line)));
        continue;
      end
      words.push_back('{idle: decimal(tokens[0]), tag: hex(tokens[1]), i: hex(tokens[2]),
                        q: hex(tokens[3]), group: tokens[4] == "1", period: tokens[5] == "1"});
      case_cycles += decimal(tokens[0]) + 1;
    end
    $fclose(handle);
    if (end_idle < 0)
      fail({path, ": no END line"});
    if (words.size() == 0)
      fail({path, ": no words"});
  endtask

  task automatic load_expected(string path);
    int    handle;
    int    line_number = 0;
    int    position;
    string line;
    string tokens[$];

    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail({"cannot open ", path});
      finish_run();
    end
    while (errors < 20 && $fgets(line, handle) > 0) begin
      line_number++;
      if (line[0] == "#") begin
        position = find_text(line, "held low from reset until ");
        if (position >= 0) begin
          split(line.substr(position + 26, line.len() - 1), tokens);
          if (tokens.size() < 1 || !well_formed(tokens[0], 0) ||
              find_text(line, "cycles after the last word") < 0)
            fail($sformatf("%s line %0d: cannot read the rpt_ready rule", path, line_number));
          else
            ready_hold = decimal(tokens[0]);
        end
        continue;
      end
      split(line, tokens);
      if (tokens.size() == 0)
        continue;
      if (tokens.size() != 6 || !(tokens[0] inside {"0", "1"}) ||
          !(tokens[1] inside {"0", "1", "2", "3"}) || !well_formed(tokens[2], 2) ||
          hex(tokens[2]) > 63 || !well_formed(tokens[3], 3) || !well_formed(tokens[4], 3) ||
          !well_formed(tokens[5], 8)) begin
        fail($sformatf("%s line %0d: cannot read '%s'", path, line_number, chomp(line)));
        continue;
      end
      expected.push_back('{last: tokens[0] == "1", beam: hex(tokens[1]), tone: hex(tokens[2]),
                           toa: hex(tokens[3]), freq: hex(tokens[4]), metric: hex(tokens[5])});
    end
    $fclose(handle);
    if (expected.size() == 0 || !expected[expected.size() - 1].last)
      fail({path, ": the list does not end with an end record"});
  endtask

  // Follows configuration, periods and groups through the words, as the ingest does, to mark the
  // final word of every period and the opening word of each group of the first one.
  task automatic analyse();
    logic        staged_format = 1'b0;
    logic [2:0]  staged_log2r = 3'd0;
    logic        pending_format = 1'b0;
    logic [2:0]  pending_log2r = 3'd0;
    logic        format = 1'b0;
    logic [2:0]  log2r = 3'd0;
    logic [31:0] payload;
    bit          committed = 1'b0;
    bit          running = 1'b0;
    bit          ended = 1'b0;
    int          group = 0;
    int          sample = 0;
    word_t       word;

    word_final = new[words.size()];
    foreach (words[index]) begin
      word = words[index];
      payload = {word.i, word.q};
      if (word.tag[3]) begin
        if (word.tag[2:0] == 3'd0) begin
          staged_format = payload[0];
          staged_log2r = payload[6:4];
        end
        if (word.tag[2:0] == 3'd7) begin
          pending_format = staged_format;
          pending_log2r = staged_log2r;
          committed = 1'b1;
        end
        continue;
      end

      if (word.tag == 4'd0) begin
        if (word.period && committed) begin
          running = 1'b1;
          ended = 1'b0;
          format = pending_format;
          log2r = pending_log2r;
          group = 0;
          sample = 0;
          group_end.delete();
          if (final_index < 0) begin
            group_start.delete();
            group_start.push_back(index);
            format_first = int'(format);
          end
        end else if (word.group && running) begin
          if (!ended)
            group_end.push_back(index);
          ended = 1'b0;
          group++;
          sample = 0;
          if (group == (4 << log2r))
            running = 1'b0;
          if (final_index < 0)
            group_start.push_back(index);
        end else begin
          sample++;
        end
      end

      if (running && !ended && word.tag == 4'd7 && sample == (format ? 64 : 16) + 319) begin
        group_end.push_back(index);
        ended = 1'b1;
        if (group == (4 << log2r) - 1) begin
          word_final[index] = 1'b1;
          if (final_index < 0)
            final_index = index;
          running = 1'b0;
        end
      end
    end
  endtask

  task automatic load_case();
    words.delete();
    expected.delete();
    group_start.delete();
    group_end.delete();
    end_idle = -1;
    ready_hold = -1;
    case_cycles = 0;
    final_index = -1;
    format_first = 0;
    hold_max = 0;
    load_stimulus({folder, "/stimulus.txt"});
    load_expected({folder, "/expected.txt"});
    analyse();
    $display("case %s: %0d words, %0d cycles, %0d reports, final word %0d", folder, words.size(),
             case_cycles, expected.size(), final_index);
    if (errors > 0)
      finish_run();
  endtask

  // RUNS
  // Whole case as written, with rpt_ready as its comment says.
  task automatic run_replay();
    start_replay();
    set_ready((ready_hold >= 0) ? ReadyLow : ReadyHigh);
    play(0, words.size() - 1);
    if (ready_hold >= 0) begin
      idle(ready_hold);
      set_ready(ReadyHigh);
      ready_cycle = cycle;
      idle(end_idle - ready_hold);
    end else begin
      idle(end_idle);
    end
    expect_all("replay");
  endtask

  task automatic report_figures();
    $display("longest drain %0d cycles, longest tone update %0d cycles, report latency %0d cycles",
             drain_max, tone_max, latency_max);
  endtask

  task automatic check_figure(string name, int value, int goal, int bound);
    $display("FIGURE %s %0d", name, value);
    if (value < 0)
      fail({name, " was not measured"});
    else if (value > goal)
      fail($sformatf("%s %0d is over the goal of %0d", name, value, goal));
    else if (value > bound)
      fail($sformatf("%s %0d is over the specified bound of %0d", name, value, bound));
  endtask

  task automatic run_workload();
    bit [3:0] beams = 4'd0;

    for (int index = 1; index < words.size(); index++)
      if (words[index].idle != WordSpacing - 1) begin
        fail($sformatf("workload word %0d is not %0d cycles after the previous one", index,
                       WordSpacing));
        break;
      end
    foreach (expected[index])
      if (!expected[index].last)
        beams[expected[index].beam] = 1'b1;
    if (beams != 4'hf)
      fail("the workload case has no detection on some beam");

    run_replay();
    check_figure("drain_cycles", drain_max, DrainGoal, DrainBound);
    check_figure("report_latency_cycles", latency_max, LatencyGoal, LatencyBound);
    check_figure("tone_update_cycles", tone_max, ToneGoal, ToneBound);
  endtask

  task automatic run_backpressure();
    report_t last = expected[expected.size() - 1];

    if (ready_hold < 0 || last.metric[19:16] < 2 || last.metric[15:8] == 0)
      fail("the case holds no merged end record with dropped detections");
    run_replay();
    if (taken_cycle - ready_cycle != expected.size())
      fail($sformatf("%0d waiting reports took %0d cycles to leave", expected.size(),
                     taken_cycle - ready_cycle));
    if (hold_max < ready_hold)
      fail($sformatf("the first report waited %0d cycles, less than the hold", hold_max));
    else
      $display("longest wait of a report: %0d cycles", hold_max);
  endtask

  // Random words and configurations with a low threshold, so that groups are drained and
  // periods end in reports, then a reset of minimum length at a random cycle. Groups and periods
  // open at least GroupSpacing cycles apart, because the outcome of a group that ends while
  // another waits for the drain is not specified.
  task automatic random_traffic(int cycles);
    longint stop = cycle + cycles;
    longint opened = cycle;
    int     stream = 0;
    word_t  word;

    scoring = 1'b0;
    quiet = 1'b0;
    set_ready(ReadyRandom);
    word = random_word();
    word.tag = 4'h8;
    word.q[6:4] = 3'(random_range(0, 1));
    send(word, -1);
    word = random_word();
    word.tag = 4'hb;
    word.i = 16'd0;
    word.q[15:8] = 8'd0;
    send(word, -1);
    word.tag = 4'hf;
    send(word, -1);
    word = random_word();
    word.tag = 4'h0;
    word.period = 1'b1;
    send(word, -1);
    stream = 1;
    while (cycle < stop) begin
      idle(random_range(0, 24));
      word = random_word();
      if (random_range(0, 39) == 0) begin
        word.tag = {1'b1, 3'(random_range(0, 7))};
        if (word.tag[2:0] == 3'd0)
          word.q[6:4] = 3'(random_range(0, 1));
        if (word.tag[2:0] == 3'd3)
          word.i = 16'd0;
        if (word.tag[2:0] == 3'd3)
          word.q[15:8] = 8'd0;
      end else begin
        word.tag = 4'(stream);
        word.group = (stream == 0) && (random_range(0, 3) == 0);
        word.period = (stream == 0) && (random_range(0, 39) == 0);
        if (cycle - opened < GroupSpacing) begin
          word.group = 1'b0;
          word.period = 1'b0;
        end
        if (word.group || word.period)
          opened = cycle;
        stream = (stream + 1) % 8;
      end
      send(word, -1);
    end
  endtask

  // Word index inside group g: sample time s of stream q.
  function automatic int word_at(int group, int sample, int stream);
    return group_start[group] + 8 * sample + stream;
  endfunction

  // Replay with the configuration block moved up so that a word that matters (CELL, else
  // THRESHOLD) is taken in the first cycle after reset. Staged fields may come in any order
  // before the commit, and words ahead of the first commit are ignored.
  task automatic play_configuration_first(int last);
    int first = -1;
    int commit = -1;
    int leading = -1;

    foreach (words[index]) begin
      if (first < 0 && words[index].tag[3])
        first = index;
      if (first >= 0 && commit < 0 && words[index].tag == 4'hf)
        commit = index;
    end
    for (int index = first; index >= 0 && index < commit; index++) begin
      if (!words[index].tag[3])
        first = -1;
      else if (leading < 0 && words[index].tag == 4'h9 && words[index].q[8:0] != 9'd0)
        leading = index;
    end
    for (int index = first; index >= 0 && leading < 0 && index < commit; index++)
      if (words[index].tag == 4'hb && {words[index].i, words[index].q} != 32'd0)
        leading = index;
    if (first < 0 || commit < 0 || leading < 0) begin
      fail("the case has no configuration block with a CELL or THRESHOLD word");
      finish_run();
    end

    send(words[leading], leading);
    for (int index = first; index <= commit; index++)
      if (index != leading) begin
        idle(int'(words[index].idle));
        send(words[index], index);
      end
    play(commit + 1, last);
  endtask

  task automatic run_reset_traffic();
    word_t stray;

    if (final_index < 0 || group_start.size() < 2) begin
      fail("the reset case has no complete period");
      finish_run();
    end

    // reset from a random state
    random_traffic(random_range(9000, 15000));
    $display("random traffic until cycle %0d, %0d reports", cycle, unscored);
    apply_reset();

    // smp_period first after reset, with no commit since reset, then reset during a tone update
    start_replay();
    set_ready(ReadyHigh);
    stray = random_word();
    stray.tag = 4'd0;
    stray.group = 1'b1;
    stray.period = 1'b1;
    send(stray, -1);
    play(0, word_at(1, (format_first != 0 ? 64 : 16) + 20, 3));
    idle(20);
    if (received != 0)
      fail($sformatf("%0d reports before the period ended", received));
    $display("reset during a tone update at cycle %0d", cycle);
    apply_reset();

    // configuration word first after reset, then reset in the final drain
    start_replay();
    set_ready(ReadyHigh);
    play_configuration_first(final_index);
    idle(MidDrain);
    $display("reset %0d cycles after the final word with %0d reports taken", MidDrain, received);
    if (received >= expected.size())
      fail("the final drain was over before the reset");
    apply_reset();

    // sample first after reset, then the whole case
    start_replay();
    play(0, words.size() - 1, 0);
    idle(end_idle);
    expect_all("replay after reset");
  endtask

  // Detections are taken as they come, and the end record is left waiting.
  task automatic hold_end_record();
    while (received < expected.size() - 1) begin
      if (int'(cycle - final_cycle) > ReportTimeout) begin
        fail("detections missing before the end record");
        finish_run();
      end
      tick();
      if (received == expected.size() - 1)
        set_ready(ReadyLow);
    end
    wait_report(ReportTimeout);
    idle(3);
  endtask

  // The first report waits until every later one of the period is queued behind it.
  task automatic hold_first_report();
    set_ready(ReadyLow);
    play(0, final_index, 0);
    wait_report(ReportTimeout);
    idle(QueueFill);
  endtask

  task automatic run_reset_transfer();
    if (final_index < 0 || expected.size() < 3) begin
      fail("the reset case needs a complete period with two detections");
      finish_run();
    end

    // first and second report taken at edges 0 and 1
    start_replay();
    hold_first_report();
    reset_in_transfer(0);

    // first report taken at edge 1, the one loaded behind it is lost
    start_replay();
    hold_first_report();
    reset_in_transfer(1);

    // end record waiting, rpt_ready rises at edge 2, too late
    start_replay();
    set_ready(ReadyHigh);
    play(0, final_index, 0);
    hold_end_record();
    reset_in_transfer(2);

    // end record waiting, direct reset in test mode
    start_replay();
    set_ready(ReadyHigh);
    play(0, final_index, 0);
    hold_end_record();
    direct_reset();

    // whole case after reset
    start_replay();
    set_ready(ReadyHigh);
    play(0, words.size() - 1, 0);
    idle(end_idle);
    expect_all("replay after reset");
  endtask

  // Resets in the drains of hop 2 of repetition 0 (first write of the 6-tone sums) and of hop 3
  // of repetition 1 (the estimate) of the last period, each followed by a replay from the start,
  // then the whole case.
  task automatic run_drain_reset();
    int drains[2] = '{2, 7};

    if (group_end.size() < 8) begin
      fail("the case has no period with two repetitions");
      finish_run();
    end
    foreach (drains[index]) begin
      start_replay();
      set_ready(ReadyHigh);
      play(0, group_end[drains[index]], 0);
      idle(MidDrain);
      $display("reset %0d cycles after the end of group %0d with %0d reports taken", MidDrain,
               drains[index], received);
      apply_reset();
    end

    start_replay();
    play(0, words.size() - 1, 0);
    idle(end_idle);
    expect_all("replay after reset");
  endtask

  // Cases of one run are separated by commas, and each is replayed after a reset of its own.
  function automatic void split_names(string list, ref string names[$]);
    int first = 0;

    names.delete();
    for (int position = 0; position <= list.len(); position++)
      if (position == list.len() || list[position] == ",") begin
        if (position > first)
          names.push_back(list.substr(first, position - 1));
        first = position + 1;
      end
  endfunction

  // MAIN
  initial begin
    string names[$];
    int    replays;
    int    seed;

    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME given");
      finish_run();
    end
    split_names(test_name, names);
    if (names.size() == 0) begin
      fail("no case in +test");
      finish_run();
    end
    void'($value$plusargs("mode=%s", mode));
    if (names.size() > 1 && $test$plusargs("dir=")) begin
      fail("+dir takes one case");
      finish_run();
    end
    if ($value$plusargs("seed=%d", seed))
      random_state = 32'h2545_f491 ^ seed;
    $display("test %s %s, period %0.4f ns", test_name, mode, period_ns);

    // reset at start
    rst_n = 1'b0;
    repeat (ResetLength + 2) tick();
    reset_release();

    foreach (names[index]) begin
      case_name = names[index];
      folder = {"tests/cases/b/", case_name};
      void'($value$plusargs("dir=%s", folder));
      if (index > 0)
        apply_reset();

      load_case();
      replays = (case_name == "reset") ? 6 : (case_name == "close") ? 3 : 1;
      watchdog = cycle + replays * (case_cycles + end_idle) + 20000;
      $display("watchdog at %0d cycles", watchdog);

      case (case_name)
        "workload":     run_workload();
        "backpressure": run_backpressure();
        "close":        run_drain_reset();
        "reset":
          if (mode == "traffic")
            run_reset_traffic();
          else if (mode == "transfer")
            run_reset_transfer();
          else
            fail({"unknown reset mode '", mode, "'"});
        default:        run_replay();
      endcase
    end

    report_figures();
    finish_run();
  end

endmodule
