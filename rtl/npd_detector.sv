// Energy detector that compares the final sums of each candidate with the period's threshold.
module npd_detector (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,

  input  logic           det_active,
  input  logic           det_valid,
  input  logic [1:0]     det_beam,
  input  logic [5:0]     det_tone,
  input  logic [11:0]    det_toa,
  input  logic [11:0]    det_freq,
  input  logic [255:0]   det_sums,
  input  logic [31:0]    det_threshold,
  input  logic           det_end,
  input  logic           det_end_closed,
  input  logic           det_end_overrun,
  input  logic [11:0]    det_end_drain_cycles,
  input  logic [11:0]    det_end_tone_cycles,

  output logic           rq_valid,
  output logic [1:0]     rq_beam,
  output logic [5:0]     rq_tone,
  output logic [11:0]    rq_toa,
  output logic [11:0]    rq_freq,
  output logic [31:0]    rq_metric,
  output logic           rq_end,
  output logic           rq_end_closed,
  output logic           rq_end_overrun,
  output logic [11:0]    rq_end_drain_cycles,
  output logic [11:0]    rq_end_tone_cycles
);

  logic gclk;

  npd_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (det_active),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  function automatic logic [69:0] add_three(input logic [34:0] a, input logic [34:0] b,
                                            input logic [34:0] c);
    return {a ^ b ^ c, ((a & b) | (a & c) | (b & c)) << 1};
  endfunction

  // The square is taken from the ones' complement m as m^2 + s (2m + 1), s being the sign,
  // which keeps the negation out of the adder tree. It is left as a carry-save pair, exact
  // modulo 2^35 like the energy sum it joins.
  function automatic logic [69:0] square(input logic [15:0] value);
    logic [14:0] folded;
    logic [34:0] rows [16];
    logic [69:0] level;
    int          count;
    int          next;
    folded = value[14:0] ^ {15{value[15]}};
    for (int i = 0; i < 15; i++) begin
      rows[i] = {35{folded[i]}} & (35'({folded >> (i + 1), 2'b01}) << (2 * i));
    end
    rows[15] = {35{value[15]}} & 35'({folded, 1'b1});
    count = 16;
    while (count > 2) begin
      next = 0;
      for (int r = 0; r + 2 < count; r += 3) begin
        level        = add_three(rows[r], rows[r+1], rows[r+2]);
        rows[next]   = level[69:35];
        rows[next+1] = level[34:0];
        next += 2;
      end
      for (int r = count - count % 3; r < count; r++) begin
        rows[next] = rows[r];
        next += 1;
      end
      count = next;
    end
    return {rows[0], rows[1]};
  endfunction

  // PHASE
  // The tracker holds hop h of det_sums until det_valid + h and the other fields until the
  // next det_valid, so hop h is taken h cycles after det_valid.
  logic [7:0] stage;
  logic [3:0] part;

  assign part = {stage[2:0], det_valid};

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[6:0], det_valid};
    end
  end

  // ENERGY
  // The squares are summed in carry-save form, and the final add is split at bit 18. The loop
  // runs on its own copy of the sum, cleared as it is written for the next candidate, so the
  // clear stays out of the adder tree.
  logic [63:0] hop_sums;
  logic [63:0] hop_sums_q;
  logic [69:0] squares [4];
  logic [34:0] energy_sum;
  logic [34:0] energy_carry;
  logic [69:0] energy_next;
  logic [34:0] loop_sum;
  logic [34:0] loop_carry;
  logic [69:0] rows_first;
  logic [69:0] rows_second;
  logic [69:0] rows_third;
  logic [69:0] rows_fourth;
  logic [69:0] rows_fifth;
  logic [69:0] rows_sixth;
  logic [69:0] rows_next;
  logic [18:0] low_total;
  logic [16:0] energy_low;
  logic [16:0] energy_high_sum;
  logic [16:0] energy_high_carry;
  logic [16:0] energy_high;
  logic [31:0] metric;

  always_comb begin
    hop_sums = '0;
    for (int h = 0; h < 4; h++) begin
      hop_sums = hop_sums | ({64{part[h]}} & {det_sums[32*(h + 4) +: 32], det_sums[32*h +: 32]});
    end
  end

  // ten rows to two
  assign rows_first  = add_three(loop_sum, loop_carry, squares[0][69:35]);
  assign rows_second = add_three(squares[0][34:0], squares[1][69:35], squares[1][34:0]);
  assign rows_third  = add_three(squares[2][69:35], squares[2][34:0], squares[3][69:35]);
  assign rows_fourth = add_three(rows_first[69:35], rows_first[34:0], rows_second[69:35]);
  assign rows_fifth  = add_three(rows_second[34:0], rows_third[69:35], rows_third[34:0]);
  assign rows_sixth  = add_three(rows_fourth[69:35], rows_fourth[34:0], rows_fifth[69:35]);
  assign rows_next   = add_three(rows_sixth[69:35], rows_sixth[34:0], rows_fifth[34:0]);
  assign energy_next = add_three(rows_next[69:35], rows_next[34:0], squares[3][34:0]);
  assign low_total   = {1'b0, energy_sum[17:0]} + {1'b0, energy_carry[17:0]};
  assign energy_high = energy_high_sum + energy_high_carry + 17'(energy_low[16]);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      hop_sums_q <= '0;
      for (int k = 0; k < 4; k++) begin
        squares[k] <= '0;
      end
      energy_sum        <= '0;
      energy_carry      <= '0;
      loop_sum          <= '0;
      loop_carry        <= '0;
      energy_low        <= '0;
      energy_high_sum   <= '0;
      energy_high_carry <= '0;
      metric            <= '0;
    end else begin
      hop_sums_q <= hop_sums;
      for (int k = 0; k < 4; k++) begin
        squares[k] <= square(hop_sums_q[16*k +: 16]);
      end
      {energy_sum, energy_carry} <= energy_next;
      {loop_sum, loop_carry}     <= stage[0] ? 70'd0 : energy_next;
      energy_low        <= low_total[18:2];
      energy_high_sum   <= energy_sum[34:18];
      energy_high_carry <= energy_carry[34:18];
      metric            <= energy_high[16] ? 32'hFFFF_FFFF : {energy_high[15:0], energy_low[15:0]};
    end
  end

  // DECISION
  logic [1:0]  held_beam;
  logic [5:0]  held_tone;
  logic [11:0] held_toa;
  logic [11:0] held_freq;
  logic [1:0]  late_beam;
  logic [5:0]  late_tone;
  logic [11:0] late_toa;
  logic [11:0] late_freq;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      held_beam <= '0;
      held_tone <= '0;
      held_toa  <= '0;
      held_freq <= '0;
      late_beam <= '0;
      late_tone <= '0;
      late_toa  <= '0;
      late_freq <= '0;
      rq_valid  <= 1'b0;
      rq_beam   <= '0;
      rq_tone   <= '0;
      rq_toa    <= '0;
      rq_freq   <= '0;
      rq_metric <= '0;
    end else begin
      if (stage[2]) begin
        held_beam <= det_beam;
        held_tone <= det_tone;
        held_toa  <= det_toa;
        held_freq <= det_freq;
      end
      if (stage[6]) begin
        late_beam <= held_beam;
        late_tone <= held_tone;
        late_toa  <= held_toa;
        late_freq <= held_freq;
      end
      rq_valid <= stage[7] && (metric > det_threshold);
      if (stage[7]) begin
        rq_beam   <= late_beam;
        rq_tone   <= late_tone;
        rq_toa    <= late_toa;
        rq_freq   <= late_freq;
        rq_metric <= metric;
      end
    end
  end

  // END RECORD
  // det_end comes four cycles after the last det_valid; six cycles of delay put the end
  // record behind the last detection.
  logic [4:0] end_delay;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      end_delay           <= '0;
      rq_end              <= 1'b0;
      rq_end_closed       <= 1'b0;
      rq_end_overrun      <= 1'b0;
      rq_end_drain_cycles <= '0;
      rq_end_tone_cycles  <= '0;
    end else begin
      end_delay <= {end_delay[3:0], det_end};
      rq_end    <= end_delay[4];
      if (end_delay[4]) begin
        rq_end_closed       <= det_end_closed;
        rq_end_overrun      <= det_end_overrun;
        rq_end_drain_cycles <= det_end_drain_cycles;
        rq_end_tone_cycles  <= det_end_tone_cycles;
      end
    end
  end

endmodule
