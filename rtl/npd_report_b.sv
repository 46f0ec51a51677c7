// Report queue of stepping B, with the entry before the write pointer decoded from it.
module npd_report_b (
  input  logic        clk,
  input  logic        east_rst_n,
  input  logic        core_rst_n,

  input  logic        rq_valid,
  input  logic [1:0]  rq_beam,
  input  logic [5:0]  rq_tone,
  input  logic [11:0] rq_toa,
  input  logic [11:0] rq_freq,
  input  logic [31:0] rq_metric,
  input  logic        rq_end,
  input  logic        rq_end_closed,
  input  logic        rq_end_overrun,
  input  logic [11:0] rq_end_drain_cycles,
  input  logic [11:0] rq_end_tone_cycles,

  output logic        rpt_valid,
  input  logic        rpt_ready,
  output logic [1:0]  rpt_beam,
  output logic [5:0]  rpt_tone,
  output logic [11:0] rpt_toa,
  output logic [11:0] rpt_freq,
  output logic [31:0] rpt_metric,
  output logic        rpt_last
);

  typedef struct packed {
    logic        last;
    logic [1:0]  beam;
    logic [5:0]  tone;
    logic [11:0] toa;
    logic [11:0] freq;
    logic [31:0] metric;
  } report_t;

  localparam int ENTRIES = 16;

  function automatic logic [7:0] add_count(input logic [7:0] a, input logic [7:0] b);
    logic [8:0] total;
    total = 9'(a) + 9'(b);
    return total[8] ? 8'hFF : total[7:0];
  endfunction

  function automatic logic [11:0] larger(input logic [11:0] a, input logic [11:0] b);
    return a > b ? a : b;
  endfunction

  report_t     entries [ENTRIES];
  report_t     tail;                 // copy of the newest entry
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [4:0]  count;
  logic [4:0]  count_next;
  logic [3:0]  write_next;
  logic        room;                 // count < 15
  logic        full;                 // count == 16
  logic [15:0] write_hot;            // write_pointer, one-hot
  logic [15:0] newest_hot;           // write_pointer - 1, one-hot, from write_hot
  logic [7:0]  queued;
  logic [7:0]  dropped;

  // END RECORD
  report_t     detection;
  report_t     record;
  report_t     merged;
  logic [4:0]  merged_periods;

  assign detection = {1'b0, rq_beam, rq_tone, rq_toa, rq_freq, rq_metric};
  assign record    = {1'b1, 2'd0, 6'd0, rq_end_drain_cycles, rq_end_tone_cycles,
                      10'd0, rq_end_overrun, rq_end_closed, 4'd1, dropped, queued};

  assign merged_periods = 5'(tail.metric[19:16]) + 5'd1;

  always_comb begin
    merged               = tail;
    merged.metric[7:0]   = add_count(tail.metric[7:0], queued);
    merged.metric[15:8]  = add_count(tail.metric[15:8], dropped);
    merged.metric[19:16] = merged_periods[4] ? 4'hF : merged_periods[3:0];
    merged.metric[20]    = tail.metric[20] | rq_end_closed;
    merged.metric[21]    = tail.metric[21] | rq_end_overrun;
    merged.toa           = larger(tail.toa, rq_end_drain_cycles);
    merged.freq          = larger(tail.freq, rq_end_tone_cycles);
  end

  // QUEUE
  // Detections stop at 15 entries, so a full queue always ends in an end record that a new one joins.
  logic        push_detection;
  logic        drop_detection;
  logic        push_record;
  logic        merge_record;
  logic        push;
  logic        write;
  logic [15:0] write_select;
  report_t     write_entry;
  logic        pop;

  assign push_detection = rq_valid && room;
  assign drop_detection = rq_valid && !push_detection;
  assign push_record    = rq_end && !full;
  assign merge_record   = rq_end && full;
  assign push           = push_detection || push_record;
  assign write          = push || merge_record;
  assign newest_hot     = {write_hot[0], write_hot[15:1]};
  assign write_select   = ({16{push}} & write_hot) | ({16{merge_record}} & newest_hot);
  assign write_entry    = merge_record ? merged : rq_end ? record : detection;
  assign pop            = count != 5'd0 && (!rpt_valid || rpt_ready);
  assign count_next     = count + 5'(push) - 5'(pop);
  assign write_next     = write_pointer + 4'(push);

  always_ff @(posedge clk) begin
    for (int k = 0; k < ENTRIES; k++) begin
      if (write_select[k]) begin
        entries[k] <= write_entry;
      end
    end
    if (write) begin
      tail <= write_entry;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_pointer <= 4'd0;
      read_pointer  <= 4'd0;
      count         <= 5'd0;
      room          <= 1'b1;
      full          <= 1'b0;
      write_hot     <= 16'h0001;
    end else begin
      write_pointer <= write_next;
      read_pointer  <= read_pointer + 4'(pop);
      count         <= count_next;
      room          <= count_next < 5'd15;
      full          <= count_next == 5'd16;
      write_hot     <= 16'(1) << write_next;
    end
  end

  // PERIOD COUNTS
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      queued  <= 8'd0;
      dropped <= 8'd0;
    end else if (rq_end) begin
      queued  <= 8'd0;
      dropped <= 8'd0;
    end else begin
      queued  <= add_count(queued, 8'(push_detection));
      dropped <= add_count(dropped, 8'(drop_detection));
    end
  end

  // EAST OUTPUT REGISTER
  // Both outcomes of rpt_ready are formed from registers, and the late port only picks one.
  report_t head;
  report_t shown;
  report_t shown_ready;
  report_t shown_waiting;
  logic    nonempty;

  assign head          = entries[read_pointer];
  assign nonempty      = count != 5'd0;
  assign shown         = {rpt_last, rpt_beam, rpt_tone, rpt_toa, rpt_freq, rpt_metric};
  assign shown_ready   = nonempty ? head : shown;
  assign shown_waiting = (nonempty && !rpt_valid) ? head : shown;

  always_ff @(posedge clk or negedge east_rst_n) begin
    if (!east_rst_n) begin
      rpt_valid  <= 1'b0;
      rpt_last   <= 1'b0;
      rpt_beam   <= 2'd0;
      rpt_tone   <= 6'd0;
      rpt_toa    <= 12'd0;
      rpt_freq   <= 12'd0;
      rpt_metric <= 32'd0;
    end else if (rpt_ready) begin
      rpt_valid <= nonempty;
      {rpt_last, rpt_beam, rpt_tone, rpt_toa, rpt_freq, rpt_metric} <= shown_ready;
    end else begin
      rpt_valid <= rpt_valid || nonempty;
      {rpt_last, rpt_beam, rpt_tone, rpt_toa, rpt_freq, rpt_metric} <= shown_waiting;
    end
  end

  // ASSERTIONS
  a_end_alone : assert property (@(posedge clk) disable iff (!core_rst_n) !(rq_valid && rq_end))
    else $error("detection and end record in one cycle");

  a_tail_is_record : assert property (@(posedge clk) disable iff (!core_rst_n) !merge_record || tail.last)
    else $error("full queue without a waiting end record");

endmodule
