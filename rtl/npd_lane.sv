// Tone correlator lane for 24 subcarriers and one accumulator memory.
module npd_lane #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        lane_go,
  input  logic [2:0]  lane_stream,
  input  logic [15:0] lane_i,
  input  logic [15:0] lane_q,
  input  logic [8:0]  lane_m,
  output logic        lane_busy,
  output logic        lane_last_write,
  input  logic        trk_acc_ce,
  input  logic [7:0]  trk_acc_addr,
  input  logic [47:0] acc_rdata,
  output logic        acc_ce,
  output logic        acc_we,
  output logic [7:0]  acc_addr,
  output logic [47:0] acc_wdata,
  output logic        acc_en
);

  // Tone t of the word is read in step 2t + 2 and written in step 2t + 7.
  localparam logic [6:0] INDEX_BASE  = 7'((48 * LANE - 49) & 127);  // 2k - 47 of tone -1, mod 128
  localparam logic [5:0] FIRST_READ  = 6'd2;
  localparam logic [5:0] LAST_READ   = 6'd48;
  localparam logic [5:0] FIRST_WRITE = 6'd7;
  localparam logic [5:0] LAST_WRITE  = 6'd53;
  localparam logic [5:0] LAST_STEP   = 6'd55;                         // last write reaches the macro

  function automatic logic [23:0] saturate24(input logic signed [24:0] value);
    if (value[24] != value[23]) begin
      return value[24] ? 24'h800000 : 24'h7FFFFF;
    end
    return value[23:0];
  endfunction

  logic                gclk;
  logic                active;
  logic                busy;
  logic [5:0]          step;
  logic [5:0]          next_step;
  logic                first;
  logic                next_first;
  logic [2:0]          stream;
  logic                read_next;
  logic                write_next;
  logic                own_ce;
  logic                own_we;
  logic [4:0]          own_tone;
  logic                last_write;

  logic signed [15:0]  operand_a;
  logic signed [15:0]  operand_b;
  logic [6:0]          index;
  logic [6:0]          index_step;
  logic signed [11:0]  cosine;
  logic signed [11:0]  sine;
  logic signed [11:0]  cosine_q;
  logic signed [11:0]  sine_q;
  logic signed [21:0]  part_a_high;
  logic signed [21:0]  part_a_low;
  logic signed [21:0]  part_b_high;
  logic signed [21:0]  part_b_low;
  logic [21:0]         flip;
  logic                part_flip;    // b parts hold ones' complements
  logic [27:0]         product_a;
  logic [27:0]         product_b;
  logic [27:0]         product_sum;
  logic signed [15:0]  term;
  logic signed [24:0]  total_i;
  logic signed [24:0]  total_q;
  logic signed [24:0]  sum_i;
  logic signed [24:0]  sum_q;

  npd_clock_gate u_cg (
    .clk     (clk),
    .enable  (lane_go | active),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // STEP CONTROL
  assign next_step  = lane_go ? 6'd0 : step + 6'd1;
  assign next_first = lane_go ? (lane_m == 9'd0) : first;
  assign read_next  = !next_step[0] && next_step >= FIRST_READ && next_step <= LAST_READ;
  assign write_next = next_step[0] && next_step >= FIRST_WRITE && next_step <= LAST_WRITE;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      active     <= 1'b0;
      busy       <= 1'b0;
      step       <= 6'd0;
      first      <= 1'b0;
      stream     <= 3'd0;
      own_ce     <= 1'b0;
      own_we     <= 1'b0;
      own_tone   <= 5'd0;
      last_write <= 1'b0;
    end else begin
      active     <= lane_go || (active && step != LAST_STEP);
      busy       <= lane_go || (busy && step != LAST_WRITE);
      step       <= next_step;
      first      <= next_first;
      stream     <= lane_go ? lane_stream : stream;
      // The first sample of a group overwrites the word, so its reads are skipped.
      own_ce     <= (read_next && !next_first) || write_next;
      own_we     <= write_next;
      own_tone   <= 5'((next_step - (next_step[0] ? FIRST_WRITE : FIRST_READ)) >> 1);
      last_write <= next_step == LAST_WRITE;
    end
  end

  assign lane_busy       = busy;
  assign lane_last_write = last_write;

  // TWIDDLE INDEX
  // The operands swap every step, so even steps form the real part (i, q) and odd steps the imaginary part (q, i).
  // The index advances after every even step, step 0 included, so it starts one tone below
  // tone 0 and holds tone t in steps 2t + 1 and 2t + 2.
  always_ff @(posedge gclk) begin
    if (lane_go) begin
      operand_a  <= lane_i;
      operand_b  <= lane_q;
      index      <= 7'(lane_m * INDEX_BASE);
      index_step <= {lane_m[5:0], 1'b0};
    end else begin
      operand_a  <= operand_b;
      operand_b  <= operand_a;
      if (!step[0]) begin
        index <= index + index_step;
      end
    end
  end

  npd_lane_twiddle u_twiddle (
    .index  (index),
    .cosine (cosine),
    .sine   (sine)
  );

  always_ff @(posedge gclk) begin
    cosine_q <= cosine;
    sine_q   <= sine;
  end

  // MULTIPLY
  // Each 12-bit twiddle is split into a signed upper and an unsigned lower half, one half-product each.
  // The b half-products of an odd step are stored as ones' complements. The a row adds back 1
  // for each and 63 for the low bits of the shifted upper half, next to the rounding constant.
  // The sum is split over two cycles to meet the period, and part_flip copies step[0] with the
  // parts, so the high-fanout step bit stays out of it.
  assign flip = {22{step[0]}};

  always_ff @(posedge gclk) begin
    part_a_high <= operand_a * signed'(cosine_q[11:6]);
    part_a_low  <= operand_a * signed'({1'b0, cosine_q[5:0]});
    part_b_high <= 22'(operand_b * signed'(sine_q[11:6])) ^ flip;
    part_b_low  <= 22'(operand_b * signed'({1'b0, sine_q[5:0]})) ^ flip;
    part_flip   <= step[0];
  end

  // PRODUCT SUM
  always_ff @(posedge gclk) begin
    product_a <= (28'(part_a_high) << 6) + 28'(part_a_low) + {16'd0, 1'b1, 4'd0, part_flip, 5'd0, part_flip};
    product_b <= (28'(part_b_high) << 6) + 28'(part_b_low);
  end

  assign product_sum = product_a + product_b;

  always_ff @(posedge gclk) begin
    term <= product_sum[27:12];
  end

  // ACCUMULATE
  // Odd steps add u to I and even steps v to Q. Each half has its own adder, and the first sample
  // of a group selects the bare term after the adder, so the wide fanout of first runs beside the carry.
  assign total_i = first ? 25'(term) : 25'(signed'(acc_rdata[47:24])) + 25'(term);
  assign total_q = first ? 25'(term) : 25'(signed'(acc_rdata[23:0])) + 25'(term);

  always_ff @(posedge gclk) begin
    if (step[0]) begin
      sum_i <= total_i;
    end else begin
      sum_q <= total_q;
    end
  end

  // MEMORY PORT
  // The tracker's reads pass while the lane is idle.
  assign acc_ce    = busy ? own_ce : trk_acc_ce;
  assign acc_we    = busy & own_we;
  assign acc_addr  = busy ? {stream, own_tone} : trk_acc_addr;
  assign acc_wdata = {saturate24(sum_i), saturate24(sum_q)};
  assign acc_en    = active;

  // ASSERTIONS
  a_port_shared : assert property (@(posedge clk) disable iff (!rst_n)
    !(busy && trk_acc_ce))
    else $error("accumulator read of the tracker while lane %0d owns the port", LANE);

endmodule
