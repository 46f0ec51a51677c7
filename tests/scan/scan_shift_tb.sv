// Scan shift bench for the gate-level netlist of kranji_npd.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  Chains   = 8;
  localparam int  Margin   = 64;      // compared cycles after the longest chain is full
  localparam real PeriodNs = 7.2338;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  wire         rpt_valid;
  wire  [1:0]  rpt_beam;
  wire  [5:0]  rpt_tone;
  wire  [11:0] rpt_toa;
  wire  [11:0] rpt_freq;
  wire  [31:0] rpt_metric;
  wire         rpt_last;

  kranji_npd dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .smp_valid  (1'b0),
    .smp_tag    (4'd0),
    .smp_i      (16'd0),
    .smp_q      (16'd0),
    .smp_group  (1'b0),
    .smp_period (1'b0),
    .rpt_valid  (rpt_valid),
    .rpt_ready  (1'b0),
    .rpt_beam   (rpt_beam),
    .rpt_tone   (rpt_tone),
    .rpt_toa    (rpt_toa),
    .rpt_freq   (rpt_freq),
    .rpt_metric (rpt_metric),
    .rpt_last   (rpt_last)
  );

  int          length [Chains];
  bit          inverting [Chains];
  int          checked [Chains];
  int          mismatches [Chains];
  int          first_bad [Chains];
  logic [7:0]  entered [];
  longint unsigned state;
  int          cycles;
  bit          failed;

  // PATTERN (xorshift64, one bit a chain each cycle)
  function automatic logic [7:0] next_pattern();
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state[39:32];
  endfunction

  initial begin
    int longest;
    int shortest;
    failed = 1'b0;
    longest = 0;
    shortest = 0;

    // CHAIN LENGTHS
    if (!$value$plusargs("seed=%d", state)) state = 64'd20261;
    if (state == 0) state = 1;
    for (int c = 0; c < Chains; c++) begin
      string option;
      string flag;
      option = $sformatf("length%0d=%%d", c);
      flag = $sformatf("inverting%0d", c);
      length[c] = 0;
      if (!$value$plusargs(option, length[c]) || length[c] < 1) begin
        $display("chain %0d: no length given", c);
        failed = 1'b1;
      end
      inverting[c] = $test$plusargs(flag);
      checked[c] = 0;
      mismatches[c] = 0;
      first_bad[c] = -1;
      if (c == 0 || length[c] > longest) longest = length[c];
      if (c == 0 || length[c] < shortest) shortest = length[c];
    end
    cycles = longest + Margin;
    entered = new[cycles];

    // SHIFT
    // While the clock is low, scan_out is compared and then the next bit is applied. Before rising
    // edge n, scan_out holds the bit that was applied at edge n - length.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int c = 0; c < Chains; c++) begin
        if (length[c] > 0 && cycle >= length[c]) begin
          checked[c]++;
          if (scan_out[c] !== (entered[cycle - length[c]][c] ^ inverting[c])) begin
            mismatches[c]++;
            if (first_bad[c] < 0) first_bad[c] = cycle;
          end
        end
      end
      entered[cycle] = next_pattern();
      scan_in = entered[cycle];
      #(PeriodNs / 2.0) clk = 1'b1;
      #(PeriodNs / 2.0) clk = 1'b0;
    end

    // REPORT
    for (int c = 0; c < Chains; c++) begin
      $display("chain %0d  length %5d  checked %4d  mismatches %4d  first at cycle %s", c,
               length[c], checked[c], mismatches[c],
               first_bad[c] < 0 ? "-" : $sformatf("%0d", first_bad[c]));
      if (mismatches[c] != 0 || checked[c] < Margin) failed = 1'b1;
    end
    $display("lengths %0d to %0d over %0d cycles", shortest, longest, cycles);
    if (longest - shortest > 1) begin
      $display("chains differ by %0d flops, more than one", longest - shortest);
      failed = 1'b1;
    end

    if (failed) begin
      $display("SCAN SHIFT FAIL");
      $fatal(1);
    end
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
