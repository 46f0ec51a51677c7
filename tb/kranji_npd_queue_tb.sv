// Testbench that merges end records into every entry of the report queue.
`timescale 1ns/1ps

module kranji_npd_queue_tb;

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

`ifdef STEPPING_B
  kranji_npd_b dut (
`else
  kranji_npd dut (
`endif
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
  localparam int ResetLength  = 8;       // minimum reset length in cycles
  localparam int GroupSpacing = 1200;    // closest group starts of the interface
  localparam int ReadyOffset  = 1100;    // rpt_ready pulse after a period word
  localparam int QueueDepth   = 16;
  localparam int Watchdog     = 80000;

  // RUN STATE
  typedef struct packed {
    logic        last;
    logic [1:0]  beam;
    logic [5:0]  tone;
    logic [11:0] toa;
    logic [11:0] freq;
    logic [31:0] metric;
  } report_t;

  report_t   expected[$];
  real       period_ns = 7.2338;
  longint    cycle = 0;
  int        errors = 0;
  int        received = 0;
  longint    taken_cycle = 0;
  bit [31:0] random_state = 32'h2545_f491;
  bit        checking = 1'b0;    // reset is over
  bit        holding = 1'b0;
  report_t   held;

  // CHECKS
  function automatic void summary();
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("QUEUE PASS");
    else
      $display("QUEUE FAIL %0d errors", errors);
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("QUEUE FAIL cycle %0d: %s", cycle, message);
    if (errors >= 20) begin
      summary();
      $finish;
    end
  endfunction

  task automatic finish_run();
    summary();
    $finish;
    forever @(posedge clk);
  endtask

  function automatic string show(report_t report);
    return $sformatf("%0h %0h %02h %03h %03h %08h", report.last, report.beam, report.tone,
                     report.toa, report.freq, report.metric);
  endfunction

  // Closed early, no detections, no drops and no overrun.
  function automatic report_t end_record(int periods);
    return '{last: 1'b1, beam: 2'd0, tone: 6'd0, toa: 12'd0, freq: 12'd0,
             metric: {11'd0, 1'b1, 4'(periods), 16'd0}};
  endfunction

  // No group of these periods is ever drained, their only word lies in the cyclic prefix, and a
  // merge keeps the larger figures, so rpt_toa and rpt_freq are zero in every record.
  function automatic void take_report(report_t report);
    report_t want;

    if (received >= expected.size()) begin
      fail($sformatf("extra report %0d: %s", received, show(report)));
    end else begin
      want = expected[received];
      if (report.last != want.last || report.beam != want.beam || report.tone != want.tone ||
          report.metric != want.metric)
        fail($sformatf("report %0d is %s, expected %s", received, show(report), show(want)));
    end
    if (report.last && report.toa != 12'd0)
      fail($sformatf("report %0d shows a drain of %0d cycles", received, report.toa));
    if (report.last && report.freq != 12'd0)
      fail($sformatf("report %0d shows a tone update of %0d cycles", received, report.freq));
    received++;
    taken_cycle = cycle;
  endfunction

  // CLOCK
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // PORT MONITOR
  always @(posedge clk) begin
    report_t now;

    cycle = cycle + 1;
    if (cycle > Watchdog) begin
      fail($sformatf("watchdog: run exceeded %0d cycles", Watchdog));
      finish_run();
    end

    if (checking) begin
      now = '{last: rpt_last, beam: rpt_beam, tone: rpt_tone, toa: rpt_toa, freq: rpt_freq,
              metric: rpt_metric};
      if ($isunknown(rpt_valid) || $isunknown(rpt_last))
        fail("rpt_valid or rpt_last is unknown");
      else if (rpt_valid && $isunknown(now))
        fail("report fields are unknown while rpt_valid is high");

      if (holding && (rpt_valid !== 1'b1 || now !== held))
        fail($sformatf("waiting report changed from %s to valid %b %s", show(held), rpt_valid,
                       show(now)));
      holding = rpt_valid && !rpt_ready;
      held = now;

      if (rpt_valid && rpt_ready)
        take_report(now);
    end
  end

  // DRIVER
  function automatic bit [31:0] random_value();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Inputs change on the falling edge. Between words the west inputs carry noise, which the
  // block must ignore.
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
  endtask

  task automatic idle(int cycles);
    repeat (cycles) tick();
  endtask

  task automatic send(logic [3:0] tag, logic [31:0] payload, logic period);
    tick();
    smp_valid = 1'b1;
    smp_tag = tag;
    {smp_i, smp_q} = payload;
    smp_group = period;
    smp_period = period;
  endtask

  // Every period word after the first closes the running period early.
  task automatic send_period();
    idle(GroupSpacing - 1);
    send(4'h0, 32'd0, 1'b1);
  endtask

  // The pulse comes later than the 1,028-cycle budget of a closed-early end record (974 in
  // stepping B), so the merge of the last word has landed before an entry is freed.
  task automatic pulse_ready();
    int earlier = received;

    idle(ReadyOffset - 1);
    if (rpt_valid !== 1'b1)
      fail("no report waiting before rpt_ready rises");
    tick();
    rpt_ready = 1'b1;
    tick();
    rpt_ready = 1'b0;
    idle(GroupSpacing - ReadyOffset - 2);
    if (received != earlier + 1)
      fail($sformatf("%0d reports transferred in one cycle of rpt_ready", received - earlier));
  endtask

  // MAIN
  initial begin
    longint ready_cycle;
    int     waited = 0;

    for (int index = 0; index < QueueDepth; index++)
      expected.push_back(end_record(1));
    for (int index = 0; index <= QueueDepth; index++)
      expected.push_back(end_record(2));
    $display("queue run, period %0.4f ns, %0d reports expected", period_ns, expected.size());

    // reset
    rst_n = 1'b0;
    idle(ResetLength + 2);
    tick();
    rst_n = 1'b1;
    idle(3);
    checking = 1'b1;

    // configuration
    // Every staged field is 0 after reset, so the commit alone gives format 0, one repetition
    // and threshold 0.
    send(4'hf, random_value(), 1'b0);

    // fill
    // One record waits on the port, 16 fill the queue and the 18th merges into the newest entry.
    send(4'h0, 32'd0, 1'b1);
    repeat (QueueDepth + 2)
      send_period();

    // merges into every entry
    repeat (QueueDepth) begin
      pulse_ready();
      send(4'h0, 32'd0, 1'b1);
      send_period();
    end

    // waiting reports leave
    idle(ReadyOffset - 1);
    tick();
    rpt_ready = 1'b1;
    ready_cycle = cycle;
    while (received < expected.size() && waited < GroupSpacing) begin
      tick();
      waited++;
    end
    if (received != expected.size())
      fail($sformatf("%0d of %0d reports received", received, expected.size()));
    else if (taken_cycle - ready_cycle != QueueDepth + 1)
      fail($sformatf("%0d waiting reports took %0d cycles to leave", QueueDepth + 1,
                     taken_cycle - ready_cycle));
    else
      $display("%0d reports received, the last %0d in consecutive cycles", received,
               QueueDepth + 1);
    idle(GroupSpacing);

    finish_run();
  end

endmodule
