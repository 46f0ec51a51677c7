// Ingest of the west port: configuration, group sequencing, hop offsets and tracker requests.
module npd_ingest (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        smp_valid,
  input  logic [3:0]  smp_tag,
  input  logic [15:0] smp_i,
  input  logic [15:0] smp_q,
  input  logic        smp_group,
  input  logic        smp_period,

  output logic        lane_go,
  output logic [2:0]  lane_stream,
  output logic [15:0] lane_i,
  output logic [15:0] lane_q,
  output logic [8:0]  lane_m,
  input  logic [1:0]  lane_busy,
  input  logic [1:0]  lane_last_write,

  output logic        req_valid,
  input  logic        req_ready,
  output logic        req_close,
  output logic        req_final,
  output logic [6:0]  req_rep,
  output logic [1:0]  req_hop,
  output logic [2:0]  req_log2r,
  output logic [3:0]  req_kp,
  output logic [3:0]  req_ki,
  output logic [31:0] req_threshold,
  output logic [15:0] req_dt,
  output logic [3:0]  req_offset,
  output logic        req_overrun,
  output logic [11:0] req_tone_cycles
);

  typedef struct packed {
    logic        close;
    logic        final_group;
    logic [6:0]  rep;
    logic [1:0]  hop;
    logic [2:0]  log2r;
    logic [3:0]  kp;
    logic [3:0]  ki;
    logic [31:0] threshold;
    logic [15:0] dt;
    logic [3:0]  offset;
    logic        overrun;
    logic [11:0] tone_cycles;
  } request_t;

  typedef enum logic [2:0] {
    HOP_IDLE,
    HOP_ADVANCE,
    HOP_WORD,
    HOP_WEIGHT,
    HOP_MODULO,
    HOP_STEP
  } hop_state_t;

  localparam logic signed [9:0] WINDOW_END = 10'sd320;   // m is held here once the symbols have passed
  localparam logic [5:0]        ADVANCE_CYCLES = 6'd63;  // 64 cycles of 25 steps skip the 1600 steps of c(n)

  function automatic logic [30:0] advance_x1(input logic [30:0] value, input int steps);
    logic [30:0] result;
    result = value;
    for (int n = 0; n < steps; n++) begin
      result = {result[3] ^ result[0], result[30:1]};
    end
    return result;
  endfunction

  function automatic logic [30:0] advance_x2(input logic [30:0] value, input int steps);
    logic [30:0] result;
    result = value;
    for (int n = 0; n < steps; n++) begin
      result = {result[3] ^ result[2] ^ result[1] ^ result[0], result[30:1]};
    end
    return result;
  endfunction

  // PORT REGISTERS
  logic        word_valid;
  logic [3:0]  word_tag;
  logic        word_group;
  logic        word_period;
  logic        word_start;   // stream 0 word with the period flag
  logic        word_stream0;
  logic        word_stream7;
  logic [15:0] word_i;
  logic [15:0] word_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid   <= 1'b0;
      word_tag     <= 4'd0;
      word_group   <= 1'b0;
      word_period  <= 1'b0;
      word_start   <= 1'b0;
      word_stream0 <= 1'b0;
      word_stream7 <= 1'b0;
    end else begin
      word_valid   <= smp_valid;
      word_tag     <= smp_tag;
      word_group   <= smp_group;
      word_period  <= smp_period;
      word_start   <= smp_valid && smp_tag == 4'd0 && smp_period;
      word_stream0 <= smp_valid && smp_tag == 4'd0;
      word_stream7 <= smp_valid && smp_tag == 4'd7;
    end
  end

  always_ff @(posedge clk) begin
    word_i <= smp_i;
    word_q <= smp_q;
  end

  logic        is_config;
  logic        is_sample;
  logic        is_stream0;
  logic        is_stream7;
  logic [31:0] payload;

  assign is_config  = word_valid && word_tag[3];
  assign is_sample  = word_valid && !word_tag[3];
  assign is_stream0 = word_stream0;
  assign is_stream7 = word_stream7;
  assign payload    = {word_i, word_q};

  // CONFIGURATION
  logic        staged_format;
  logic [2:0]  staged_log2r;
  logic [8:0]  staged_cell;
  logic [3:0]  staged_kp;
  logic [3:0]  staged_ki;
  logic [31:0] staged_threshold;
  logic        pending_format;
  logic [2:0]  pending_log2r;
  logic [8:0]  pending_cell;
  logic [3:0]  pending_kp;
  logic [3:0]  pending_ki;
  logic [31:0] pending_threshold;
  logic        committed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_format     <= 1'b0;
      staged_log2r      <= 3'd0;
      staged_cell       <= 9'd0;
      staged_kp         <= 4'd0;
      staged_ki         <= 4'd0;
      staged_threshold  <= 32'd0;
      pending_format    <= 1'b0;
      pending_log2r     <= 3'd0;
      pending_cell      <= 9'd0;
      pending_kp        <= 4'd0;
      pending_ki        <= 4'd0;
      pending_threshold <= 32'd0;
      committed         <= 1'b0;
    end else if (is_config) begin
      case (word_tag[2:0])
        3'd0: begin
          staged_format <= payload[0];
          staged_log2r  <= payload[6:4];
        end
        3'd1: staged_cell <= payload[8:0];
        3'd2: begin
          staged_kp <= payload[3:0];
          staged_ki <= payload[11:8];
        end
        3'd3: staged_threshold <= payload;
        3'd7: begin
          pending_format    <= staged_format;
          pending_log2r     <= staged_log2r;
          pending_cell      <= staged_cell;
          pending_kp        <= staged_kp;
          pending_ki        <= staged_ki;
          pending_threshold <= staged_threshold;
          committed         <= 1'b1;
        end
        default: ;
      endcase
    end
  end

  // PERIOD AND GROUP EVENTS
  logic              running;
  logic              group_open;
  logic [8:0]        group_index;
  logic [8:0]        last_index;
  logic              period_format;
  logic [2:0]        period_log2r;
  logic [3:0]        period_kp;
  logic [3:0]        period_ki;
  logic [31:0]       period_threshold;
  logic signed [9:0] position;        // m = s - cp of the current sample time
  logic              in_window;
  logic              last_sample;     // position is 319
  logic              final_group;     // group_index is last_index
  logic              start_period;
  logic              close_period;
  logic              group_marker;
  logic              start_group;
  logic              end_by_marker;
  logic              end_by_sample;
  logic              group_end;

  assign start_period  = word_start && committed;
  assign close_period  = start_period && running;
  assign group_marker  = is_stream0 && word_group && running && !start_period;
  assign end_by_marker = group_marker && group_open;
  assign start_group   = group_marker && !(group_open && final_group);
  assign end_by_sample = is_stream7 && group_open && last_sample;
  assign group_end     = end_by_marker || end_by_sample;

  // SAMPLE INDEX
  logic signed [9:0] new_prefix;
  logic signed [9:0] group_prefix;
  logic signed [9:0] next_position;
  logic              next_in_window;
  logic              next_last_sample;
  logic signed [9:0] word_position;
  logic              word_in_window;
  logic              word_last_sample;

  assign new_prefix       = pending_format ? -10'sd64 : -10'sd16;
  assign group_prefix     = period_format ? -10'sd64 : -10'sd16;
  assign next_position    = position == WINDOW_END ? position : position + 10'sd1;
  assign next_in_window   = position >= -10'sd1 && position <= 10'sd318;
  assign next_last_sample = position == 10'sd318;

  // last_sample is set from 318 before the increment, so the group end sees a flop and no 10-bit compare.
  always_comb begin
    word_position    = position;
    word_in_window   = in_window;
    word_last_sample = last_sample;
    if (start_period) begin
      word_position    = new_prefix;
      word_in_window   = 1'b0;
      word_last_sample = 1'b0;
    end else if (start_group) begin
      word_position    = group_prefix;
      word_in_window   = 1'b0;
      word_last_sample = 1'b0;
    end else if (end_by_marker) begin
      word_in_window = 1'b0;
    end else if (is_stream0) begin
      word_position    = next_position;
      word_in_window   = next_in_window;
      word_last_sample = next_last_sample;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position    <= 10'sd0;
      in_window   <= 1'b0;
      last_sample <= 1'b0;
    end else if (is_stream0) begin
      position    <= word_position;
      in_window   <= word_in_window;
      last_sample <= word_last_sample;
    end
  end

  // LANE START AND OVERRUN
  logic request_waiting;
  logic lanes_busy;
  logic integrate;
  logic drop;
  logic go;

  assign lanes_busy = lane_go || lane_busy[0] || lane_busy[1];
  assign integrate  = is_sample && group_open && word_in_window;
  assign drop       = integrate && (lanes_busy || request_waiting || !req_ready);
  assign go         = integrate && !drop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_go <= 1'b0;
    end else begin
      lane_go <= go;
    end
  end

  always_ff @(posedge clk) begin
    lane_stream <= word_tag[2:0];
    lane_i      <= word_i;
    lane_q      <= word_q;
    lane_m      <= word_position[8:0];
  end

  // PERIOD STATE
  // final_group follows the next group_index, so no compare sits in front of the index register.
  // It resets high because both indices reset to zero.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running          <= 1'b0;
      group_open       <= 1'b0;
      group_index      <= 9'd0;
      last_index       <= 9'd0;
      final_group      <= 1'b1;
      period_format    <= 1'b0;
      period_log2r     <= 3'd0;
      period_kp        <= 4'd0;
      period_ki        <= 4'd0;
      period_threshold <= 32'd0;
    end else if (start_period) begin
      running          <= 1'b1;
      group_open       <= 1'b1;
      group_index      <= 9'd0;
      last_index       <= 9'((4 << pending_log2r) - 1);
      final_group      <= 1'b0;
      period_format    <= pending_format;
      period_log2r     <= pending_log2r;
      period_kp        <= pending_kp;
      period_ki        <= pending_ki;
      period_threshold <= pending_threshold;
    end else if (group_end) begin
      if (final_group) begin
        running    <= 1'b0;
        group_open <= 1'b0;
      end else begin
        group_index <= group_index + 9'd1;
        final_group <= group_index + 9'd1 == last_index;
        group_open  <= end_by_marker;
      end
    end else if (start_group) begin
      group_open <= 1'b1;
    end
  end

  // GROUP SPACING
  logic [15:0] dt_count;
  logic [15:0] group_dt;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dt_count <= 16'd0;
      group_dt <= 16'd0;
    end else if (start_period) begin
      dt_count <= 16'd1;
      group_dt <= 16'd0;
    end else if (start_group) begin
      dt_count <= 16'd1;
      group_dt <= dt_count;
    end else if (is_stream0 && dt_count != 16'hFFFF) begin
      dt_count <= dt_count + 16'd1;
    end
  end

  // HOP OFFSETS
  hop_state_t  hop_state;
  logic [30:0] gold_x1;
  logic [30:0] gold_x2;
  logic [5:0]  hop_count;
  logic        hop_first;
  logic [8:0]  hop_word;
  logic [5:0]  hop_weight;
  logic [3:0]  hop_modulo;
  logic [3:0]  hop_f;
  logic [6:0]  hop_rep;
  logic [4:0]  hop_f_sum;
  logic [8:0]  gold_bits;

  assign gold_bits      = gold_x1[9:1] ^ gold_x2[9:1];
  assign hop_f_sum      = 5'(hop_f) + 5'(hop_modulo) + 5'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hop_state  <= HOP_IDLE;
      gold_x1    <= 31'd0;
      gold_x2    <= 31'd0;
      hop_count  <= 6'd0;
      hop_first  <= 1'b0;
      hop_word   <= 9'd0;
      hop_weight <= 6'd0;
      hop_modulo <= 4'd0;
      hop_f      <= 4'd0;
      hop_rep    <= 7'd0;
    end else if (start_period) begin
      hop_state  <= HOP_ADVANCE;
      gold_x1    <= 31'd1;
      gold_x2    <= 31'(pending_cell);
      hop_count  <= 6'd0;
      hop_first  <= 1'b1;
      hop_f      <= 4'd0;
      hop_rep    <= 7'd0;
    end else begin
      case (hop_state)
        HOP_ADVANCE: begin
          gold_x1   <= advance_x1(gold_x1, 25);
          gold_x2   <= advance_x2(gold_x2, 25);
          hop_count <= hop_count + 6'd1;
          if (hop_count == ADVANCE_CYCLES) begin
            hop_state <= HOP_WORD;
          end
        end
        // c(10t + 1) to c(10t + 9) form the word of repetition t
        HOP_WORD: begin
          hop_word  <= gold_bits;
          gold_x1   <= advance_x1(gold_x1, 10);
          gold_x2   <= advance_x2(gold_x2, 10);
          hop_state <= HOP_WEIGHT;
        end
        // 2^j mod 11 for j = 0 to 8
        HOP_WEIGHT: begin
          hop_weight <= 6'(hop_word[0]) + 6'(hop_word[1]) * 6'd2 + 6'(hop_word[2]) * 6'd4
                      + 6'(hop_word[3]) * 6'd8 + 6'(hop_word[4]) * 6'd5 + 6'(hop_word[5]) * 6'd10
                      + 6'(hop_word[6]) * 6'd9 + 6'(hop_word[7]) * 6'd7 + 6'(hop_word[8]) * 6'd3;
          hop_state  <= HOP_MODULO;
        end
        HOP_MODULO: begin
          hop_modulo <= 4'(hop_weight % 6'd11);
          hop_state  <= HOP_STEP;
        end
        // f(0) only seeds the recursion, so the repetition count moves from f(1) on
        HOP_STEP: begin
          hop_f     <= hop_f_sum >= 5'd12 ? 4'(hop_f_sum - 5'd12) : 4'(hop_f_sum);
          hop_rep   <= hop_first ? hop_rep : hop_rep + 7'd1;
          hop_first <= 1'b0;
          hop_state <= HOP_IDLE;
        end
        default: begin
          if (hop_rep != group_index[8:2]) begin
            hop_state <= HOP_WORD;
          end
        end
      endcase
    end
  end

  // TONE UPDATE TIME
  // The count starts at 2 when lane_go is set, the number of cycles since the word stood at the port.
  logic [11:0] tone_count;
  logic [11:0] period_tone;
  logic        period_overrun;
  logic        inflight_current;
  logic        tone_done;
  logic        tone_longer;
  logic [11:0] tone_now;

  assign tone_done   = lane_last_write[0] || lane_last_write[1];
  assign tone_longer = tone_done && inflight_current && tone_count > period_tone;
  assign tone_now    = tone_longer ? tone_count : period_tone;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tone_count <= 12'd0;
    end else if (go) begin
      tone_count <= 12'd2;
    end else if (lanes_busy && tone_count != 12'hFFF) begin
      tone_count <= tone_count + 12'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period_tone      <= 12'd0;
      period_overrun   <= 1'b0;
      inflight_current <= 1'b0;
    end else if (start_period) begin
      period_tone      <= 12'd0;
      period_overrun   <= 1'b0;
      inflight_current <= 1'b0;
    end else begin
      period_tone      <= tone_now;
      period_overrun   <= period_overrun || drop;
      inflight_current <= inflight_current || go;
    end
  end

  // REQUESTS TO THE TRACKER
  // Requests wait in arrival order in two entries, the head and a hold entry behind it.
  request_t new_request;
  request_t head;
  request_t hold;
  request_t head_now;
  request_t hold_now;
  logic     head_valid;
  logic     hold_valid;
  logic     push;
  logic     taken;

  // A close carries the fields of the period it ends; the tracker reads only its flags and counts.
  always_comb begin
    new_request.close       = close_period;
    new_request.final_group = !close_period && final_group;
    new_request.rep         = group_index[8:2];
    new_request.hop         = group_index[1:0];
    new_request.log2r       = period_log2r;
    new_request.kp          = period_kp;
    new_request.ki          = period_ki;
    new_request.threshold   = period_threshold;
    new_request.dt          = group_dt;
    new_request.offset      = hop_rep == 7'd0 ? 4'd0 : hop_f;
    new_request.overrun     = period_overrun || drop;
    new_request.tone_cycles = tone_now;
  end

  // A word still in the lanes belongs to the period of every queued end request.
  always_comb begin
    head_now = head;
    hold_now = hold;
    if (tone_done && (head.close || head.final_group) && tone_count > head.tone_cycles) begin
      head_now.tone_cycles = tone_count;
    end
    if (tone_done && (hold.close || hold.final_group) && tone_count > hold.tone_cycles) begin
      hold_now.tone_cycles = tone_count;
    end
  end

  assign push            = group_end || close_period;
  assign taken           = req_valid && req_ready;
  assign request_waiting = head_valid || hold_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      hold_valid <= 1'b0;
    end else if (taken) begin
      head_valid <= hold_valid || push;
      hold_valid <= hold_valid && push;
    end else if (head_valid) begin
      hold_valid <= hold_valid || push;
    end else begin
      head_valid <= push;
    end
  end

  // An empty entry loads the new request every cycle, so only flops select the wide registers.
  always_ff @(posedge clk) begin
    if (!head_valid || taken) begin
      head <= hold_valid ? hold_now : new_request;
    end else begin
      head <= head_now;
    end
    if (!hold_valid || taken) begin
      hold <= new_request;
    end else begin
      hold <= hold_now;
    end
  end

  assign req_valid       = head_valid && !lanes_busy;
  assign req_close       = head.close;
  assign req_final       = head.final_group;
  assign req_rep         = head.rep;
  assign req_hop         = head.hop;
  assign req_log2r       = head.log2r;
  assign req_kp          = head.kp;
  assign req_ki          = head.ki;
  assign req_threshold   = head.threshold;
  assign req_dt          = head.dt;
  assign req_offset      = head.offset;
  assign req_overrun     = head.overrun;
  assign req_tone_cycles = head.tone_cycles;

  // ASSERTIONS
  a_request_lost : assert property (@(posedge clk) disable iff (!rst_n)
    !(push && head_valid && hold_valid && !taken))
    else $error("tracker request lost: two requests already wait");

  a_offset_ready : assert property (@(posedge clk) disable iff (!rst_n)
    !group_end || group_index[8:2] == 7'd0 || hop_rep == group_index[8:2])
    else $error("hop offset of repetition %0d not ready at the group end", group_index[8:2]);

endmodule
