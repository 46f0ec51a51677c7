// Phase, frequency and timing tracker that drains one symbol group through the 192 candidate loops.
module npd_tracker (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,

  input  logic           req_valid,
  output logic           req_ready,
  input  logic           req_close,
  input  logic           req_final,
  input  logic [6:0]     req_rep,
  input  logic [1:0]     req_hop,
  input  logic [2:0]     req_log2r,
  input  logic [3:0]     req_kp,
  input  logic [3:0]     req_ki,
  input  logic [31:0]    req_threshold,
  input  logic [15:0]    req_dt,
  input  logic [3:0]     req_offset,
  input  logic           req_overrun,
  input  logic [11:0]    req_tone_cycles,

  output logic [1:0]     trk_acc_ce,
  output logic [7:0]     trk_acc_addr,
  output logic           trk_acc_en,
  input  logic [47:0]    acc_rdata0,
  input  logic [47:0]    acc_rdata1,

  output logic [5:0]     coh_ce,
  output logic [5:0]     coh_we,
  output logic [47:0]    coh_addr,
  output logic [287:0]   coh_wdata,
  input  logic [287:0]   coh_rdata,
  output logic           coh_en,

  output logic           state_ce,
  output logic           state_we,
  output logic [7:0]     state_addr,
  output logic [31:0]    state_wdata,
  input  logic [31:0]    state_rdata,
  output logic           state_en,

  output logic           det_active,
  output logic           det_valid,
  output logic [1:0]     det_beam,
  output logic [5:0]     det_tone,
  output logic [11:0]    det_toa,
  output logic [11:0]    det_freq,
  output logic [255:0]   det_sums,
  output logic [31:0]    det_threshold,
  output logic           det_end,
  output logic           det_end_closed,
  output logic           det_end_overrun,
  output logic [11:0]    det_end_drain_cycles,
  output logic [11:0]    det_end_tone_cycles
);

  // Candidate n issues its reads in cycle 4n + 4 of the sequence, and an event of relative
  // cycle t is loaded into its registers at cycle 4n + t + 4. Registers named _tN hold a
  // candidate's value from its cycle N for one frame.
  localparam int CANDIDATES      = 192;
  localparam int U_READ          = 3;
  localparam int U_READ_NEXT     = 4;
  localparam int U_HOP1          = 6;
  localparam int U_HOP2          = 8;
  localparam int U_COH_WRITE     = 29;
  localparam int U_REREAD        = 47;
  localparam int U_STATE_WRITE   = 53;
  localparam int U_DETECT        = 54;
  localparam int DET_END_CYCLE   = 4 * (CANDIDATES - 1) + U_DETECT + 4;
  localparam int CLOSE_END_CYCLE = 1;

  // The detector passes det_end on after six cycles and needs one more to clear rq_end.
  localparam int DETECTOR_TAIL   = 8;

  // ARITHMETIC FUNCTIONS
  function automatic logic [23:0] magnitude(input logic [23:0] value);
    return value[23] ? 24'(-signed'(value)) : value;
  endfunction

  // max(0, bitlen(M) - 11) is bitlen(M >> 11), taken on the top 13 bits of the OR of magnitudes.
  function automatic logic [3:0] norm_shift(input logic [12:0] top);
    logic [7:0] half;
    logic [3:0] quarter;
    logic       upper;
    half    = |top[12:8] ? {3'd0, top[12:8]} : top[7:0];
    quarter = |half[7:4] ? half[7:4] : half[3:0];
    upper   = |quarter[3:2] ? quarter[3] : quarter[1];
    return |top ? {|top[12:8], |half[7:4], |quarter[3:2], upper} + 4'd1 : 4'd0;
  endfunction

  function automatic logic [11:0] shift_down(input logic [23:0] value, input logic [3:0] amount);
    return 12'(signed'(value) >>> amount);
  endfunction

  function automatic logic [23:0] saturate24(input logic [24:0] value);
    return (value[24] == value[23]) ? value[23:0] : {value[24], {23{!value[24]}}};
  endfunction

  function automatic logic [71:0] compress_wide(input logic [35:0] a, input logic [35:0] b,
                                                input logic [35:0] c, input logic [35:0] d);
    logic [35:0] sum_first;
    logic [35:0] carry_first;
    sum_first   = a ^ b ^ c;
    carry_first = ((a & b) | (a & c) | (b & c)) << 1;
    return {sum_first ^ carry_first ^ d,
            ((sum_first & carry_first) | (sum_first & d) | (carry_first & d)) << 1};
  endfunction

  // two carry-save pairs of 27 bits into one
  function automatic logic [53:0] compress_narrow(input logic [53:0] first, input logic [53:0] second);
    logic [71:0] rows;
    rows = compress_wide(36'(first[53:27]), 36'(first[26:0]), 36'(second[53:27]), 36'(second[26:0]));
    return {rows[62:36], rows[26:0]};
  endfunction

  function automatic logic [95:0] pick_pair(input logic [287:0] data, input logic [1:0] bank);
    case (bank)
      2'd0:    return {data[3*48 +: 48], data[0*48 +: 48]};
      2'd1:    return {data[4*48 +: 48], data[1*48 +: 48]};
      default: return {data[5*48 +: 48], data[2*48 +: 48]};
    endcase
  endfunction

  // Bits 23:11 of a magnitude are all that the normalisation looks at.
  function automatic logic [12:0] magnitude_top(input logic [23:0] value);
    logic [23:0] full;
    full = magnitude(value);
    return full[23:11];
  endfunction

  function automatic logic [12:0] ored_magnitudes(input logic [95:0] pair);
    return magnitude_top(pair[95:72]) | magnitude_top(pair[71:48])
         | magnitude_top(pair[47:24]) | magnitude_top(pair[23:0]);
  endfunction

  function automatic logic [47:0] shift_pair(input logic [95:0] pair, input logic [3:0] amount);
    return {shift_down(pair[95:72], amount), shift_down(pair[71:48], amount),
            shift_down(pair[47:24], amount), shift_down(pair[23:0], amount)};
  endfunction

  // relative subcarrier at hop position h
  function automatic logic [3:0] hop_subcarrier(input logic [1:0] hop, input logic [3:0] base);
    logic [3:0] flipped;
    flipped = base ^ 4'd1;
    case (hop)
      2'd0:    return base;
      2'd1:    return flipped;
      2'd2:    return (flipped >= 4'd6) ? flipped - 4'd6 : flipped + 4'd6;
      default: return (base >= 4'd6) ? base - 4'd6 : base + 4'd6;
    endcase
  endfunction

  // Candidates run with j = n mod 3 fastest, then c mod 16, then the beam.
  function automatic logic [7:0] next_candidate(input logic [7:0] candidate);
    logic [1:0] beam;
    logic [3:0] tone_low;
    logic [1:0] bank;
    {beam, tone_low, bank} = candidate;
    if (bank != 2'd2) begin
      bank = bank + 2'd1;
    end else begin
      bank     = 2'd0;
      tone_low = tone_low + 4'd1;
      if (tone_low == 4'd0) begin
        beam = beam + 2'd1;
      end
    end
    return {beam, tone_low, bank};
  endfunction

  // CONTROL
  logic       busy;
  logic       take;
  logic       idle;
  logic       finish;
  logic       det_on;
  logic       mem_on;
  logic       gclk;
  logic [3:0] clk_slot;
  logic [9:0] cycle;
  logic [1:0] slot;
  logic [3:0] slot_hot;      // slot, decoded a cycle ahead
  logic       error_negate;  // !slot[0], registered
  logic [7:0] frame;

  assign take      = req_valid && !busy;
  assign idle      = !busy;
  assign req_ready = !busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy   <= 1'b0;
      det_on <= 1'b0;
      mem_on <= 1'b0;
    end else if (take) begin
      busy   <= 1'b1;
      det_on <= req_close || req_final;
      mem_on <= !req_close;
    end else if (finish) begin
      busy   <= 1'b0;
      det_on <= 1'b0;
      mem_on <= 1'b0;
    end
  end

  assign det_active = det_on;
  assign trk_acc_en = mem_on;
  assign coh_en     = mem_on;
  assign state_en   = mem_on;

  npd_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (busy || req_valid),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // A register loaded in one slot of the frame sits on that slot's clock, which saves the
  // hold multiplexer of every such flop.
  for (genvar k = 0; k < 4; k++) begin : g_slot_clock
    npd_clock_gate u_clock_gate (
      .clk     (clk),
      .enable  (busy && slot == 2'(k)),
      .scan_en (scan_en),
      .gclk    (clk_slot[k])
    );
  end

  // SEQUENCE
  // The gate runs gclk in an idle cycle only for a waiting request, so the registers on gclk
  // start a sequence on idle alone, which keeps req_valid out of their enables.
  logic        cfg_close;
  logic        cfg_final;
  logic [6:0]  cfg_rep;
  logic [1:0]  cfg_hop;
  logic [2:0]  cfg_log2r;
  logic [3:0]  cfg_kp;
  logic [3:0]  cfg_ki;
  logic [15:0] cfg_dt;
  logic [3:0]  cfg_offset;
  logic        cfg_overrun;
  logic [11:0] cfg_tone;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      cycle         <= '0;
      slot_hot      <= 4'b0001;
      error_negate  <= 1'b1;
      cfg_close     <= 1'b0;
      cfg_final     <= 1'b0;
      cfg_rep       <= '0;
      cfg_hop       <= '0;
      cfg_log2r     <= '0;
      cfg_kp        <= '0;
      cfg_ki        <= '0;
      det_threshold <= '0;
      cfg_dt        <= '0;
      cfg_offset    <= '0;
      cfg_overrun   <= 1'b0;
      cfg_tone      <= '0;
    end else if (idle) begin
      cycle         <= '0;
      slot_hot      <= 4'b0001;
      error_negate  <= 1'b1;
      cfg_close     <= req_close;
      cfg_final     <= req_final && !req_close;
      cfg_rep       <= req_rep;
      cfg_hop       <= req_hop;
      cfg_log2r     <= req_log2r;
      cfg_kp        <= req_kp;
      cfg_ki        <= req_ki;
      det_threshold <= req_threshold;
      cfg_dt        <= req_dt;
      cfg_offset    <= req_offset;
      cfg_overrun   <= req_overrun;
      cfg_tone      <= req_tone_cycles;
    end else begin
      cycle        <= cycle + 10'd1;
      slot_hot     <= {slot_hot[2:0], slot_hot[3]};
      error_negate <= slot[0];
    end
  end

  logic run;
  logic group0;
  logic rep0;
  logic acquire;
  logic hop3;

  assign slot   = cycle[1:0];
  assign frame  = cycle[9:2];
  assign run    = busy && !cfg_close;
  assign group0 = (cfg_rep == '0) && (cfg_hop == 2'd0);
  assign rep0   = (cfg_rep == '0);
  assign acquire = (cfg_rep[6:1] == '0);
  assign hop3   = (cfg_hop == 2'd3);
  assign finish = busy && (cycle == 10'(cfg_close ? CLOSE_END_CYCLE + 1 + DETECTOR_TAIL
                                                  : DET_END_CYCLE + 1 + DETECTOR_TAIL));

  function automatic logic due(input logic [7:0] frame_now, input logic [1:0] slot_now, input int u);
    return (slot_now == 2'(u % 4)) && (frame_now >= 8'(u / 4)) && (frame_now < 8'(u / 4 + CANDIDATES));
  endfunction

  logic due_read;
  logic due_read_next;
  logic due_hop1;
  logic due_hop2;
  logic due_coh_write;
  logic due_reread;
  logic due_reread_last;
  logic due_state_write;
  logic due_detect;

  assign due_read        = run && due(frame, slot, U_READ);
  assign due_read_next   = run && due(frame, slot, U_READ_NEXT);
  assign due_hop1        = run && due(frame, slot, U_HOP1);
  assign due_hop2        = run && due(frame, slot, U_HOP2);
  assign due_coh_write   = run && due(frame, slot, U_COH_WRITE);
  assign due_reread      = run && (due(frame, slot, U_REREAD) || due(frame, slot, U_REREAD + 1) ||
                                   due(frame, slot, U_REREAD + 2) || due(frame, slot, U_REREAD + 3));
  assign due_reread_last = run && due(frame, slot, U_REREAD + 3);
  assign due_state_write = run && due(frame, slot, U_STATE_WRITE);
  assign due_detect      = run && due(frame, slot, U_DETECT);

  // CANDIDATE COUNTERS
  logic [7:0] issue_id;
  logic [7:0] coh_write_id;
  logic [7:0] reread_id;
  logic [7:0] state_write_id;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      issue_id       <= '0;
      coh_write_id   <= '0;
      reread_id      <= '0;
      state_write_id <= '0;
    end else if (idle) begin
      issue_id       <= '0;
      coh_write_id   <= '0;
      reread_id      <= '0;
      state_write_id <= '0;
    end else begin
      if (due_read) begin
        issue_id <= next_candidate(issue_id);
      end
      if (due_coh_write) begin
        coh_write_id <= next_candidate(coh_write_id);
      end
      if (due_reread_last) begin
        reread_id <= next_candidate(reread_id);
      end
      if (due_detect) begin
        state_write_id <= next_candidate(state_write_id);
      end
    end
  end

  // CANDIDATE GEOMETRY
  logic [5:0] issue_tone;
  logic [1:0] pre_beam;
  logic [5:0] pre_tone;
  logic [1:0] pre_band;
  logic [3:0] pre_first;

  assign issue_tone = {issue_id[1:0], issue_id[5:2]};

  always_ff @(posedge clk_slot[0] or negedge rst_n) begin
    if (!rst_n) begin
      pre_beam  <= '0;
      pre_tone  <= '0;
      pre_band  <= '0;
      pre_first <= '0;
    end else begin
      pre_beam <= issue_id[7:6];
      pre_tone <= issue_tone;
      if (issue_tone >= 6'd36) begin
        pre_band  <= 2'd3;
        pre_first <= 4'(issue_tone - 6'd36);
      end else if (issue_tone >= 6'd24) begin
        pre_band  <= 2'd2;
        pre_first <= 4'(issue_tone - 6'd24);
      end else if (issue_tone >= 6'd12) begin
        pre_band  <= 2'd1;
        pre_first <= 4'(issue_tone - 6'd12);
      end else begin
        pre_band  <= 2'd0;
        pre_first <= issue_tone[3:0];
      end
    end
  end

  logic [4:0] base_sum;
  logic [3:0] base;
  logic [3:0] sub_now;
  logic [3:0] sub_first [4];

  assign base_sum = {1'b0, pre_first} + {1'b0, cfg_offset};
  assign base     = (base_sum >= 5'd12) ? 4'(base_sum - 5'd12) : base_sum[3:0];
  assign sub_now  = hop_subcarrier(cfg_hop, base);

  for (genvar h = 0; h < 4; h++) begin : g_first
    assign sub_first[h] = hop_subcarrier(2'(h), pre_first);
  end

  // candidate metadata, one set per frame
  logic [1:0]        meta1_beam;
  logic [5:0]        meta1_tone;
  logic [4:0]        meta1_sub;
  logic              meta1_lane;
  logic signed [4:0] meta1_step;
  logic signed [4:0] meta1_centre;
  logic [2:0]        meta1_rise;
  logic [1:0]        meta2_beam;
  logic [5:0]        meta2_tone;
  logic              meta2_lane;
  logic signed [4:0] meta2_step;
  logic signed [4:0] meta2_centre;
  logic [2:0]        meta2_rise;
  logic [1:0]        meta3_bank;
  logic [2:0]        meta3_rise;
  logic [1:0]        meta4_bank;
  logic [2:0]        meta4_rise;
  logic [2:0]        meta5_rise;
  logic [2:0]        meta6_rise;

  always_ff @(posedge clk_slot[1] or negedge rst_n) begin
    if (!rst_n) begin
      meta1_beam <= '0;
      meta1_tone <= '0;
      meta1_sub  <= '0;
      meta1_lane <= 1'b0;
      meta1_step <= '0;
      meta1_centre <= '0;
      meta1_rise <= '0;
      meta2_beam <= '0;
      meta2_tone <= '0;
      meta2_lane <= 1'b0;
      meta2_step <= '0;
      meta2_centre <= '0;
      meta2_rise <= '0;
      meta3_bank <= '0;
      meta3_rise <= '0;
      meta4_bank <= '0;
      meta4_rise <= '0;
      meta5_rise <= '0;
      meta6_rise <= '0;
    end else begin
      meta1_beam <= pre_beam;
      meta1_tone <= pre_tone;
      meta1_sub  <= pre_band[0] ? 5'(sub_now) + 5'd12 : 5'(sub_now);
      meta1_lane <= pre_band[1];
      meta1_step <= signed'(5'(sub_first[cfg_hop]) - 5'(sub_now));
      meta1_centre <= signed'(5'd11 - 5'({sub_now, 1'b0}));
      meta1_rise <= {sub_first[3] > sub_first[2], sub_first[2] > sub_first[1], sub_first[1] > sub_first[0]};
      meta2_beam <= meta1_beam;
      meta2_tone <= meta1_tone;
      meta2_lane <= meta1_lane;
      meta2_step <= meta1_step;
      meta2_centre <= meta1_centre;
      meta2_rise <= meta1_rise;
      meta3_bank <= meta2_tone[5:4];
      meta3_rise <= meta2_rise;
      meta4_bank <= meta3_bank;
      meta4_rise <= meta3_rise;
      meta5_rise <= meta4_rise;
      meta6_rise <= meta5_rise;
    end
  end
  // MEMORY REQUESTS
  // request registers
  logic [2:0] pair_read;
  logic [2:0] pair_write;
  logic [7:0] pair_addr [3];
  logic [2:0] next_pair_read;
  logic [2:0] next_pair_write;
  logic [7:0] next_pair_addr [3];
  logic [1:0] next_acc_ce;
  logic [7:0] next_acc_addr;
  logic       next_state_ce;
  logic       next_state_we;
  logic [7:0] next_state_addr;
  logic [1:0] reread_hop;
  logic       write_last;

  assign reread_hop = slot - 2'(U_REREAD % 4);

  always_comb begin
    next_acc_ce     = '0;
    next_acc_addr   = trk_acc_addr;
    next_state_ce   = 1'b0;
    next_state_we   = 1'b0;
    next_state_addr = state_addr;
    next_pair_read  = '0;
    next_pair_write = '0;
    for (int p = 0; p < 3; p++) begin
      next_pair_addr[p] = pair_addr[p];
    end

    if (due_read) begin
      next_acc_ce[meta1_lane] = 1'b1;
      next_acc_addr           = {meta1_beam, 1'b0, meta1_sub};
      next_state_ce           = !group0;
      next_state_addr         = {meta1_beam, meta1_tone};
      if (!rep0) begin
        next_pair_read[meta1_tone[5:4]] = 1'b1;
        next_pair_addr[meta1_tone[5:4]] = {cfg_hop, meta1_beam, meta1_tone[3:0]};
      end
    end

    if (due_read_next) begin
      next_acc_ce[meta1_lane] = 1'b1;
      next_acc_addr           = {meta1_beam, 1'b1, meta1_sub};
      if (hop3) begin
        next_pair_read[meta1_tone[5:4]] = 1'b1;
        next_pair_addr[meta1_tone[5:4]] = {2'd0, meta1_beam, meta1_tone[3:0]};
      end
    end

    if (due_hop1 && hop3) begin
      next_pair_read[meta2_tone[5:4]] = 1'b1;
      next_pair_addr[meta2_tone[5:4]] = {2'd1, meta2_beam, meta2_tone[3:0]};
    end

    // Hop 2 of candidate n goes out with hop 0 of candidate n + 1, which reads another bank.
    if (due_hop2 && hop3) begin
      next_pair_read[meta2_tone[5:4]] = 1'b1;
      next_pair_addr[meta2_tone[5:4]] = {2'd2, meta2_beam, meta2_tone[3:0]};
    end

    if (due_coh_write) begin
      next_pair_write[coh_write_id[1:0]] = 1'b1;
      next_pair_addr[coh_write_id[1:0]]  = {cfg_hop, coh_write_id[7:6], coh_write_id[5:2]};
    end

    // The final sums are read again for the detector in frame n + 11, when the banks of
    // candidate n are otherwise idle.
    if (due_reread && cfg_final) begin
      next_pair_read[reread_id[1:0]] = 1'b1;
      next_pair_addr[reread_id[1:0]] = {reread_hop, reread_id[7:6], reread_id[5:2]};
    end

    if (due_state_write) begin
      next_state_ce   = 1'b1;
      next_state_we   = 1'b1;
      next_state_addr = {state_write_id[7:6], state_write_id[1:0], state_write_id[5:2]};
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      trk_acc_ce   <= '0;
      trk_acc_addr <= '0;
      state_ce     <= 1'b0;
      state_we     <= 1'b0;
      state_addr   <= '0;
      pair_read    <= '0;
      pair_write   <= '0;
      write_last   <= 1'b0;
      for (int p = 0; p < 3; p++) begin
        pair_addr[p] <= '0;
      end
    end else begin
      trk_acc_ce   <= next_acc_ce;
      trk_acc_addr <= next_acc_addr;
      state_ce     <= next_state_ce;
      state_we     <= next_state_we;
      state_addr   <= next_state_addr;
      pair_read    <= next_pair_read;
      pair_write   <= next_pair_write;
      write_last   <= due_coh_write && (coh_write_id == 8'hFE);
      for (int p = 0; p < 3; p++) begin
        pair_addr[p] <= next_pair_addr[p];
      end
    end
  end

  assign coh_ce   = {pair_read | pair_write, pair_read | pair_write};
  assign coh_we   = {pair_write, pair_write};
  assign coh_addr = {pair_addr[2], pair_addr[1], pair_addr[0], pair_addr[2], pair_addr[1], pair_addr[0]};

  // CAPTURE
  // In slot 3 the hop h word of candidate n and the hop 1 word of candidate n - 1 arrive
  // from different banks, so two bank selects are needed.
  logic [95:0]        bank_early;
  logic [95:0]        bank_late;
  logic [47:0]        acc_word;
  // state, group values and sums
  logic [11:0]        phi_t4;
  logic signed [11:0] nu_t4;
  logic signed [9:0]  tau_t4;
  logic signed [4:0]  centre_t4;
  logic [47:0]        y0_t4;
  logic [47:0]        y1_t5;
  logic [95:0]        sums_t4;
  logic [95:0]        hop0_t6;
  logic [95:0]        hop1_t8;
  logic [95:0]        hop2_t11;

  assign bank_early = pick_pair(coh_rdata, (slot == 2'd2) ? meta4_bank : meta2_tone[5:4]);
  assign bank_late  = pick_pair(coh_rdata, meta3_bank);
  assign acc_word   = meta2_lane ? acc_rdata1 : acc_rdata0;

  always_ff @(posedge clk_slot[3] or negedge rst_n) begin
    if (!rst_n) begin
      phi_t4  <= '0;
      nu_t4   <= '0;
      tau_t4  <= '0;
      centre_t4 <= '0;
      y0_t4   <= '0;
      sums_t4 <= '0;
      hop1_t8 <= '0;
    end else begin
      phi_t4  <= group0 ? 12'd0 : {state_rdata[31:22], 2'b00};
      nu_t4   <= group0 ? 12'sd0 : signed'(state_rdata[21:10]);
      tau_t4  <= group0 ? 10'sd0 : signed'(state_rdata[9:0]);
      centre_t4 <= meta2_centre;
      y0_t4   <= acc_word;
      sums_t4 <= bank_early;
      hop1_t8 <= bank_late;
    end
  end

  always_ff @(posedge clk_slot[0] or negedge rst_n) begin
    if (!rst_n) begin
      y1_t5 <= '0;
    end else begin
      y1_t5 <= acc_word;
    end
  end

  always_ff @(posedge clk_slot[1] or negedge rst_n) begin
    if (!rst_n) begin
      hop0_t6 <= '0;
    end else begin
      hop0_t6 <= bank_early;
    end
  end

  always_ff @(posedge clk_slot[2] or negedge rst_n) begin
    if (!rst_n) begin
      hop2_t11 <= '0;
    end else begin
      hop2_t11 <= bank_early;
    end
  end

  // PHASE PREDICTION
  logic [19:0]        drift_sum;
  logic [19:0]        drift_carry;
  logic [19:0]        drift_total;
  logic [19:0]        drift_sum_q;
  logic [19:0]        drift_carry_q;
  logic [9:0]         turn;
  logic [11:0]        drift;
  logic [11:0]        phase_offset;
  logic [11:0]        predicted_t7;
  logic [9:0]         rotation;
  logic [11:0]        rotation_sum;

  // nu dt + 128, with dt unsigned
  npd_dot_cs #(
    .WA1    (12),
    .WB1    (17),
    .WA2    (1),
    .WB2    (2),
    .WP     (20),
    .OFFSET (64'd128)
  ) u_drift (
    .a1      (nu_t4),
    .b1      (signed'({1'b0, cfg_dt})),
    .negate1 (1'b0),
    .a2      (1'b0),
    .b2      (2'b0),
    .negate2 (1'b0),
    .sum     (drift_sum),
    .carry   (drift_carry)
  );

  assign drift_total  = drift_sum_q + drift_carry_q;
  assign rotation_sum = phase_offset + drift;

  always_ff @(posedge clk_slot[0] or negedge rst_n) begin
    if (!rst_n) begin
      drift_sum_q   <= '0;
      drift_carry_q <= '0;
      turn          <= '0;
    end else begin
      drift_sum_q   <= drift_sum;
      drift_carry_q <= drift_carry;
      turn          <= 10'(meta2_step * tau_t4);
    end
  end

  always_ff @(posedge clk_slot[1] or negedge rst_n) begin
    if (!rst_n) begin
      drift        <= '0;
      phase_offset <= '0;
    end else begin
      drift        <= drift_total[19:8];
      phase_offset <= phi_t4 + {turn, 2'b00} + 12'd2;
    end
  end

  always_ff @(posedge clk_slot[2] or negedge rst_n) begin
    if (!rst_n) begin
      predicted_t7 <= '0;
      rotation     <= '0;
    end else begin
      predicted_t7 <= phi_t4 + drift;
      rotation     <= rotation_sum[11:2];
    end
  end

  logic signed [11:0] cosine;
  logic signed [11:0] sine;

  npd_sincos u_sincos (
    .clk    (gclk),
    .rst_n  (rst_n),
    .phase  (rotation),
    .cosine (cosine),
    .sine   (sine)
  );

  // DE-ROTATION
  // Z.re = Y.re C + Y.im S and Z.im = Y.im C + (-Y.re) S. Each product is left in carry-save
  // form, and the carry-propagate add is split at bit 18 over the next two stages.
  logic [47:0]        y0_t8;
  logic [47:0]        y1_t9;
  logic signed [23:0] operand_c;
  logic signed [24:0] operand_s;
  logic [35:0]        cos_sum;
  logic [35:0]        cos_carry;
  logic [35:0]        sin_sum;
  logic [35:0]        sin_carry;
  logic [35:0]        cos_sum_q;
  logic [35:0]        cos_carry_q;
  logic [35:0]        sin_sum_q;
  logic [35:0]        sin_carry_q;
  logic [71:0]        rotated_rows;
  logic [18:0]        rotated_low;
  logic [17:0]        rotated_high_sum;
  logic [17:0]        rotated_high_carry;
  logic [7:0]         rotated_low_q;
  logic [17:0]        rotated_high;
  logic [23:0]        z_value;
  logic [23:0]        z_stream;
  logic [12:0]        z_bits;
  logic [23:0]        z0_re;
  logic [23:0]        z0_im;
  logic [23:0]        z1_re;
  logic [23:0]        z1_im;

  npd_dot_cs #(
    .WA1    (24),
    .WB1    (12),
    .WA2    (1),
    .WB2    (2),
    .WP     (36),
    .OFFSET (64'd1024)
  ) u_rotate_cos (
    .a1      (operand_c),
    .b1      (cosine),
    .negate1 (1'b0),
    .a2      (1'b0),
    .b2      (2'b0),
    .negate2 (1'b0),
    .sum     (cos_sum),
    .carry   (cos_carry)
  );

  npd_dot_cs #(
    .WA1 (25),
    .WB1 (12),
    .WA2 (1),
    .WB2 (2),
    .WP  (36)
  ) u_rotate_sin (
    .a1      (operand_s),
    .b1      (sine),
    .negate1 (1'b0),
    .a2      (1'b0),
    .b2      (2'b0),
    .negate2 (1'b0),
    .sum     (sin_sum),
    .carry   (sin_carry)
  );

  assign rotated_rows       = compress_wide(cos_sum_q, cos_carry_q, sin_sum_q, sin_carry_q);
  assign rotated_low        = {1'b0, rotated_rows[53:36]} + {1'b0, rotated_rows[17:0]};
  assign rotated_high       = rotated_high_sum + rotated_high_carry + 18'(rotated_low_q[7]);
  assign z_value            = saturate24({rotated_high, rotated_low_q[6:0]});

  always_ff @(posedge clk_slot[3] or negedge rst_n) begin
    if (!rst_n) begin
      y0_t8 <= '0;
    end else begin
      y0_t8 <= y0_t4;
    end
  end

  always_ff @(posedge clk_slot[0] or negedge rst_n) begin
    if (!rst_n) begin
      y1_t9 <= '0;
    end else begin
      y1_t9 <= y1_t5;
    end
  end

  // operands and product stages
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      operand_c          <= '0;
      operand_s          <= '0;
      cos_sum_q          <= '0;
      cos_carry_q        <= '0;
      sin_sum_q          <= '0;
      sin_carry_q        <= '0;
      rotated_low_q      <= '0;
      rotated_high_sum   <= '0;
      rotated_high_carry <= '0;
      z_stream           <= '0;
      z_bits             <= '0;
    end else begin
      if (slot_hot[0]) begin
        operand_c <= signed'(y0_t8[47:24]);
        operand_s <= 25'(signed'(y0_t8[23:0]));
      end else if (slot_hot[1]) begin
        operand_c <= signed'(y0_t8[23:0]);
        operand_s <= -25'(signed'(y0_t8[47:24]));
      end else if (slot_hot[2]) begin
        operand_c <= signed'(y1_t9[47:24]);
        operand_s <= 25'(signed'(y1_t9[23:0]));
      end else begin
        operand_c <= signed'(y1_t9[23:0]);
        operand_s <= -25'(signed'(y1_t9[47:24]));
      end
      cos_sum_q          <= cos_sum;
      cos_carry_q        <= cos_carry;
      sin_sum_q          <= sin_sum;
      sin_carry_q        <= sin_carry;
      rotated_low_q      <= rotated_low[18:11];
      rotated_high_sum   <= rotated_rows[71:54];
      rotated_high_carry <= rotated_rows[35:18];
      z_stream           <= z_value;
      z_bits             <= (slot_hot[0] ? 13'd0 : z_bits) | magnitude_top(z_stream);
    end
  end

  always_ff @(posedge clk_slot[0] or negedge rst_n) begin
    if (!rst_n) begin
      z0_re <= '0;
    end else begin
      z0_re <= z_stream;
    end
  end

  always_ff @(posedge clk_slot[1] or negedge rst_n) begin
    if (!rst_n) begin
      z0_im <= '0;
    end else begin
      z0_im <= z_stream;
    end
  end

  always_ff @(posedge clk_slot[2] or negedge rst_n) begin
    if (!rst_n) begin
      z1_re <= '0;
    end else begin
      z1_re <= z_stream;
    end
  end

  always_ff @(posedge clk_slot[3] or negedge rst_n) begin
    if (!rst_n) begin
      z1_im <= '0;
    end else begin
      z1_im <= z_stream;
    end
  end

  // COHERENT SUMS
  // S' = S + ((Z + 2^L) >> (L + 1)) = (2S + (Z >> L) + 1) >> 1, which needs one adder.
  logic [95:0]        sums_t8;
  logic [95:0]        sums_t12;
  logic signed [23:0] z_scaled;
  logic [23:0]        sum_pick;
  logic [25:0]        sum_twice;
  logic [23:0]        sum_next;
  logic [23:0]        s0_re;
  logic [23:0]        s0_im;
  logic [23:0]        s1_re;
  logic [23:0]        s1_im;
  logic [95:0]        sums_new_t18;
  logic [95:0]        sums_new_t22;

  assign sum_twice = 26'(signed'({rep0 ? 24'd0 : sum_pick, 1'b0})) + 26'(z_scaled) + 26'd1;
  assign sum_next  = saturate24(sum_twice[25:1]);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      z_scaled <= '0;
      sum_pick <= '0;
    end else begin
      z_scaled <= signed'(z_stream) >>> cfg_log2r;
      sum_pick <= ({24{slot_hot[0]}} & sums_t12[47:24]) | ({24{slot_hot[1]}} & sums_t12[23:0])
                | ({24{slot_hot[2]}} & sums_t12[95:72]) | ({24{slot_hot[3]}} & sums_t12[71:48]);
    end
  end

  always_ff @(posedge clk_slot[3] or negedge rst_n) begin
    if (!rst_n) begin
      sums_t8  <= '0;
      sums_t12 <= '0;
      s1_re    <= '0;
    end else begin
      sums_t8  <= sums_t4;
      sums_t12 <= sums_t8;
      s1_re    <= sum_next;
    end
  end

  always_ff @(posedge clk_slot[0] or negedge rst_n) begin
    if (!rst_n) begin
      s1_im <= '0;
    end else begin
      s1_im <= sum_next;
    end
  end

  always_ff @(posedge clk_slot[1] or negedge rst_n) begin
    if (!rst_n) begin
      s0_re        <= '0;
      sums_new_t18 <= '0;
      sums_new_t22 <= '0;
    end else begin
      s0_re        <= sum_next;
      sums_new_t18 <= {s1_re, s1_im, s0_re, s0_im};
      sums_new_t22 <= sums_new_t18;
    end
  end

  always_ff @(posedge clk_slot[2] or negedge rst_n) begin
    if (!rst_n) begin
      s0_im <= '0;
    end else begin
      s0_im <= sum_next;
    end
  end

  // MAGNITUDES
  // One unit ORs the magnitudes of the hop h sums in slot 0 and of the other three hops in
  // slots 2, 1 and 3. The new sums pass a second unit one component a cycle.
  logic [95:0] bits_source;
  logic [12:0] bits_found;
  logic [12:0] sum_bits;
  logic [12:0] sums_bits_t5;
  logic [12:0] hop_bits_t7;
  logic [12:0] hop_bits_t10;
  logic [12:0] hop_bits_t12;
  logic [12:0] all_bits;
  logic [95:0] hop2_t15;
  logic [95:0] hop2_t19;

  assign bits_source = ({96{slot_hot[0]}} & sums_t4) | ({96{slot_hot[1]}} & hop1_t8)
                     | ({96{slot_hot[2]}} & hop0_t6) | ({96{slot_hot[3]}} & hop2_t11);
  assign sum_bits    = ({13{slot_hot[2]}} & magnitude_top(s0_re)) | ({13{slot_hot[3]}} & magnitude_top(s0_im))
                     | ({13{slot_hot[0]}} & magnitude_top(s1_re)) | ({13{slot_hot[1]}} & magnitude_top(s1_im));

  assign bits_found = ored_magnitudes(bits_source);

  always_ff @(posedge clk_slot[0] or negedge rst_n) begin
    if (!rst_n) begin
      sums_bits_t5 <= '0;
    end else begin
      sums_bits_t5 <= bits_found;
    end
  end

  always_ff @(posedge clk_slot[2] or negedge rst_n) begin
    if (!rst_n) begin
      hop_bits_t7 <= '0;
    end else begin
      hop_bits_t7 <= bits_found;
    end
  end

  always_ff @(posedge clk_slot[1] or negedge rst_n) begin
    if (!rst_n) begin
      hop_bits_t10 <= '0;
    end else begin
      hop_bits_t10 <= hop_bits_t7 | bits_found;
    end
  end

  always_ff @(posedge clk_slot[3] or negedge rst_n) begin
    if (!rst_n) begin
      hop_bits_t12 <= '0;
    end else begin
      hop_bits_t12 <= hop_bits_t10 | bits_found;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      all_bits <= '0;
    end else begin
      all_bits <= (slot_hot[2] ? hop_bits_t12 : all_bits) | sum_bits;
    end
  end

  // PHASE ERROR
  logic [3:0]  sums_shift [3];
  logic [47:0] s_norm_t16;
  logic [47:0] error_x;
  logic [23:0] error_y;
  logic [26:0] error_sum;
  logic [26:0] error_carry;
  logic [53:0] error_dot;
  logic [53:0] error_re;
  logic [53:0] error_im;

  always_ff @(posedge clk_slot[1] or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 3; k++) begin
        sums_shift[k] <= '0;
      end
    end else begin
      sums_shift[0] <= norm_shift(sums_bits_t5);
      sums_shift[1] <= sums_shift[0];
      sums_shift[2] <= sums_shift[1];
    end
  end

  always_ff @(posedge clk_slot[3] or negedge rst_n) begin
    if (!rst_n) begin
      s_norm_t16 <= '0;
    end else begin
      s_norm_t16 <= shift_pair(sums_t12, sums_shift[2]);
    end
  end

  // The queue holds {Zn, Sn} of antenna 0 at its head and Zn of antenna 1 behind it. Swapping
  // Zn.re and Zn.im turns the real part of Zn conj(Sn) into the imaginary one.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      error_x <= '0;
      error_y <= '0;
    end else begin
      if (slot_hot[0]) begin
        error_x <= shift_pair({z1_re, z1_im, z0_re, z0_im}, norm_shift(z_bits));
        error_y <= s_norm_t16[23:0];
      end else if (slot_hot[2]) begin
        error_x <= {error_x[47:24], error_x[47:24]};
        error_y <= s_norm_t16[47:24];
      end else begin
        error_x <= {error_x[47:24], error_x[11:0], error_x[23:12]};
      end
    end
  end

  npd_dot_cs #(
    .WA1 (12),
    .WB1 (12),
    .WA2 (12),
    .WB2 (12),
    .WP  (27)
  ) u_error (
    .a1      (signed'(error_x[23:12])),
    .b1      (signed'(error_y[23:12])),
    .negate1 (1'b0),
    .a2      (signed'(error_x[11:0])),
    .b2      (signed'(error_y[11:0])),
    .negate2 (error_negate),
    .sum     (error_sum),
    .carry   (error_carry)
  );

  // Real parts come out in slots 2 and 0, imaginary parts in slots 3 and 1.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      error_dot <= '0;
      error_re  <= '0;
      error_im  <= '0;
    end else begin
      error_dot <= {error_sum, error_carry};
      if (slot_hot[2]) begin
        error_re <= error_dot;
      end
      if (slot_hot[0]) begin
        error_re <= compress_narrow(error_re, error_dot);
      end
      if (slot_hot[3]) begin
        error_im <= error_dot;
      end
      if (slot_hot[1]) begin
        error_im <= compress_narrow(error_im, error_dot);
      end
    end
  end

  // TIMING ESTIMATE
  // other hops
  logic [95:0] hop0_t10;
  logic [95:0] hop0_t14;
  logic [95:0] hop0_t18;
  logic [95:0] hop1_t12;
  logic [95:0] hop1_t16;

  always_ff @(posedge clk_slot[1] or negedge rst_n) begin
    if (!rst_n) begin
      hop0_t10 <= '0;
      hop0_t14 <= '0;
      hop0_t18 <= '0;
    end else begin
      hop0_t10 <= hop0_t6;
      hop0_t14 <= hop0_t10;
      hop0_t18 <= hop0_t14;
    end
  end

  always_ff @(posedge clk_slot[3] or negedge rst_n) begin
    if (!rst_n) begin
      hop1_t12 <= '0;
      hop1_t16 <= '0;
    end else begin
      hop1_t12 <= hop1_t8;
      hop1_t16 <= hop1_t12;
    end
  end

  always_ff @(posedge clk_slot[2] or negedge rst_n) begin
    if (!rst_n) begin
      hop2_t15 <= '0;
      hop2_t19 <= '0;
    end else begin
      hop2_t15 <= hop2_t11;
      hop2_t19 <= hop2_t15;
    end
  end

  // The phase differences come from a queue of {x, y} pairs. Each adds x conj(y), with the
  // imaginary part negated where the hop went down in repetition 0.
  // normalisation and pair queues
  logic [3:0]  norm_all;
  logic [47:0] hop_norm [4];
  logic [47:0] pair_queue [4];
  logic [3:0]  rise_queue;
  logic [47:0] wide_head;
  logic [47:0] wide_tail;
  logic        wide_rise;

  always_ff @(posedge clk_slot[2] or negedge rst_n) begin
    if (!rst_n) begin
      norm_all <= '0;
    end else begin
      norm_all <= norm_shift(all_bits);
    end
  end

  assign hop_norm[0] = shift_pair(hop0_t18, norm_all);
  assign hop_norm[1] = shift_pair(hop1_t16, norm_all);
  assign hop_norm[2] = shift_pair(hop2_t19, norm_all);
  assign hop_norm[3] = shift_pair(sums_new_t18, norm_all);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        pair_queue[k] <= '0;
      end
      rise_queue <= '0;
      wide_head  <= '0;
      wide_tail  <= '0;
    end else if (slot_hot[3]) begin
      pair_queue[0] <= {hop_norm[1][23:0], hop_norm[0][23:0]};
      pair_queue[1] <= {hop_norm[1][47:24], hop_norm[0][47:24]};
      pair_queue[2] <= {hop_norm[3][23:0], hop_norm[2][23:0]};
      pair_queue[3] <= {hop_norm[3][47:24], hop_norm[2][47:24]};
      rise_queue    <= {meta6_rise[2], meta6_rise[2], meta6_rise[0], meta6_rise[0]};
      wide_head     <= {hop_norm[2][23:0], hop_norm[1][23:0]};
      wide_tail     <= {hop_norm[2][47:24], hop_norm[1][47:24]};
    end else begin
      pair_queue[0] <= pair_queue[1];
      pair_queue[1] <= pair_queue[2];
      pair_queue[2] <= pair_queue[3];
      rise_queue    <= {1'b0, rise_queue[3:1]};
      wide_head     <= wide_tail;
      wide_tail     <= {wide_head[35:24], wide_head[47:36], wide_head[23:0]};
    end
  end

  // The frequency correction of the six-tone difference changes sign where the six-tone hop
  // and the first one-tone hop went opposite ways in repetition 0.
  logic [5:0] freq_flip;

  always_ff @(posedge clk_slot[3] or negedge rst_n) begin
    if (!rst_n) begin
      wide_rise <= 1'b0;
      freq_flip <= '0;
    end else begin
      wide_rise <= meta6_rise[1];
      freq_flip <= {freq_flip[4:0], meta6_rise[1] ^ meta6_rise[0]};
    end
  end

  // Unit A takes the real and unit B the imaginary part of the one-tone differences, unit C
  // the real (slots 0 and 1) and then the imaginary part (slots 2 and 3) of the six-tone ones.
  logic [26:0] step_re_sum;
  logic [26:0] step_re_carry;
  logic [26:0] step_im_sum;
  logic [26:0] step_im_carry;
  logic [26:0] wide_sum;
  logic [26:0] wide_carry;
  logic        wide_imag;

  assign wide_imag = slot_hot[2] | slot_hot[3];

  npd_dot_cs #(
    .WA1 (12),
    .WB1 (12),
    .WA2 (12),
    .WB2 (12),
    .WP  (27)
  ) u_step_re (
    .a1      (signed'(pair_queue[0][47:36])),
    .b1      (signed'(pair_queue[0][23:12])),
    .negate1 (1'b0),
    .a2      (signed'(pair_queue[0][35:24])),
    .b2      (signed'(pair_queue[0][11:0])),
    .negate2 (1'b0),
    .sum     (step_re_sum),
    .carry   (step_re_carry)
  );

  npd_dot_cs #(
    .WA1 (12),
    .WB1 (12),
    .WA2 (12),
    .WB2 (12),
    .WP  (27)
  ) u_step_im (
    .a1      (signed'(pair_queue[0][35:24])),
    .b1      (signed'(pair_queue[0][23:12])),
    .negate1 (!rise_queue[0]),
    .a2      (signed'(pair_queue[0][47:36])),
    .b2      (signed'(pair_queue[0][11:0])),
    .negate2 (rise_queue[0]),
    .sum     (step_im_sum),
    .carry   (step_im_carry)
  );

  npd_dot_cs #(
    .WA1 (12),
    .WB1 (12),
    .WA2 (12),
    .WB2 (12),
    .WP  (27)
  ) u_wide (
    .a1      (signed'(wide_head[47:36])),
    .b1      (signed'(wide_head[23:12])),
    .negate1 (wide_imag && !wide_rise),
    .a2      (signed'(wide_head[35:24])),
    .b2      (signed'(wide_head[11:0])),
    .negate2 (wide_imag && wide_rise),
    .sum     (wide_sum),
    .carry   (wide_carry)
  );

  // one-tone and six-tone sums
  logic [53:0] step_re_dot;
  logic [53:0] step_im_dot;
  logic [53:0] wide_dot;
  logic [53:0] step_re;
  logic [53:0] step_im;
  logic [53:0] wide_re_first;
  logic [53:0] wide_re_second;
  logic [53:0] wide_im_first;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      step_re_dot <= '0;
      step_im_dot <= '0;
      wide_dot    <= '0;
      step_re     <= '0;
      step_im     <= '0;
    end else begin
      step_re_dot <= {step_re_sum, step_re_carry};
      step_im_dot <= {step_im_sum, step_im_carry};
      wide_dot    <= {wide_sum, wide_carry};
      step_re     <= compress_narrow(slot_hot[1] ? 54'd0 : step_re, step_re_dot);
      step_im     <= compress_narrow(slot_hot[1] ? 54'd0 : step_im, step_im_dot);
    end
  end

  always_ff @(posedge clk_slot[1] or negedge rst_n) begin
    if (!rst_n) begin
      wide_re_first <= '0;
    end else begin
      wide_re_first <= wide_dot;
    end
  end

  always_ff @(posedge clk_slot[2] or negedge rst_n) begin
    if (!rst_n) begin
      wide_re_second <= '0;
    end else begin
      wide_re_second <= wide_dot;
    end
  end

  always_ff @(posedge clk_slot[3] or negedge rst_n) begin
    if (!rst_n) begin
      wide_im_first <= '0;
    end else begin
      wide_im_first <= wide_dot;
    end
  end

  // ANGLES
  // The phase error is taken in slot 2, the six-tone difference in slot 0 and the one-tone
  // difference in slot 1. In slot 3 the one-tone sum holds only the hop 0 to 1 products of
  // both antennas. One stage adds the carry-save rows before the CORDIC.
  logic [107:0]       angle_rows;
  logic [53:0]        wide_re_rows;
  logic [53:0]        wide_im_rows;
  logic signed [26:0] angle_x;
  logic signed [26:0] angle_y;
  logic signed [11:0] angle;

  assign wide_re_rows = compress_narrow(wide_re_first, wide_re_second);
  assign wide_im_rows = compress_narrow(wide_im_first, wide_dot);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      angle_rows <= '0;
      angle_x    <= '0;
      angle_y    <= '0;
    end else begin
      angle_rows <= ({108{slot_hot[0]}} & {wide_re_rows, wide_im_rows})
                  | ({108{slot_hot[1] | slot_hot[3]}} & {step_re, step_im})
                  | ({108{slot_hot[2]}} & {error_re, error_im});
      angle_x <= signed'(angle_rows[107:81] + angle_rows[80:54]);
      angle_y <= signed'(angle_rows[53:27] + angle_rows[26:0]);
    end
  end

  npd_cordic u_cordic (
    .clk   (gclk),
    .rst_n (rst_n),
    .x_in  (angle_x),
    .y_in  (angle_y),
    .angle (angle)
  );

  // LOOP UPDATE
  // carried loop state
  logic [11:0]        predicted [8];
  logic [26:0]        carried [9];
  logic signed [9:0]  tau_late [2];
  logic [11:0]        phi_new [2];
  logic signed [11:0] nu_new [2];
  logic signed [11:0] error;
  logic signed [11:0] error_phase;
  logic signed [19:0] error_freq;
  logic signed [20:0] nu_sum;
  logic signed [11:0] nu_next;

  assign error   = rep0 ? 12'sd0 : angle;
  assign nu_sum  = 21'(signed'(carried[8][21:10])) + 21'(error_freq);
  assign nu_next = (nu_sum[20:11] == {10{nu_sum[20]}}) ? nu_sum[11:0] : {nu_sum[20], {11{!nu_sum[20]}}};

  always_ff @(posedge clk_slot[2] or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 8; k++) begin
        predicted[k] <= '0;
      end
    end else begin
      predicted[0] <= predicted_t7;
      for (int k = 1; k < 8; k++) begin
        predicted[k] <= predicted[k-1];
      end
    end
  end

  always_ff @(posedge clk_slot[3] or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 9; k++) begin
        carried[k] <= '0;
      end
      for (int k = 0; k < 2; k++) begin
        tau_late[k] <= '0;
      end
    end else begin
      carried[0] <= {centre_t4, nu_t4, tau_t4};
      for (int k = 1; k < 9; k++) begin
        carried[k] <= carried[k-1];
      end
      tau_late[0] <= signed'(carried[7][9:0]);
      tau_late[1] <= tau_late[0];
    end
  end

  always_ff @(posedge clk_slot[0] or negedge rst_n) begin
    if (!rst_n) begin
      error_phase <= '0;
      error_freq  <= '0;
    end else begin
      error_phase <= error >>> cfg_kp;
      error_freq  <= signed'({error, 8'd0}) >>> cfg_ki;
    end
  end

  always_ff @(posedge clk_slot[1] or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 2; k++) begin
        phi_new[k] <= '0;
        nu_new[k]  <= '0;
      end
    end else begin
      phi_new[0] <= predicted[7] + error_phase;
      nu_new[0]  <= nu_next;
      phi_new[1] <= phi_new[0] + 12'd2;
      nu_new[1]  <= nu_new[0];
    end
  end

  // TIMING UPDATE
  // tau moves by one step toward the sign of ((11 - 2 pos) e) >> s, pos being the subcarrier's
  // place in its band. The shift s is 11 for kp = 1 and 12 for kp = 0, so that a fast phase
  // loop, which carries much of each timing residual into the next group, does not chase the
  // same error. The single step keeps tau near the arrival while a slow loop pulls in a
  // large offset.
  logic signed [15:0] timing_product;
  logic signed [16:0] timing_round;
  logic signed [1:0]  timing_step;
  logic signed [9:0]  tau_tracked;

  always_comb begin
    case (cfg_kp)
      4'd0:    timing_round = (17'(timing_product) + 17'sd2048) >>> 12;
      4'd1:    timing_round = (17'(timing_product) + 17'sd1024) >>> 11;
      default: timing_round = (17'(timing_product) + 17'sd512) >>> 10;
    endcase
  end

  always_ff @(posedge clk_slot[0] or negedge rst_n) begin
    if (!rst_n) begin
      timing_product <= '0;
    end else begin
      timing_product <= signed'(carried[8][26:22]) * error;
    end
  end

  always_ff @(posedge clk_slot[1] or negedge rst_n) begin
    if (!rst_n) begin
      timing_step <= '0;
      tau_tracked <= '0;
    end else begin
      timing_step <= (timing_round > 17'sd0) ? 2'sd1 : (timing_round < 17'sd0) ? -2'sd1 : 2'sd0;
      tau_tracked <= tau_late[1] + 10'(timing_step);
    end
  end

  // TIME OF ARRIVAL
  // q / 6 is taken as (q * 10923) >> 16, which is exact for every 12-bit q. The six trials
  // carry their magnitudes, so the last stages only compare.
  // The hop 0 to 1 angle leads the full one-tone angle by the frequency term r. The chosen
  // trial gets floor((r + 3) / 6), formed as floor((r + 2049) / 6) - 341 to stay unsigned.
  // The estimates of repetitions 0 and 1 set tau. At the ends of repetitions 8, 16, 32 and 64 an
  // estimate replaces tau only when it lies more than half a six-fold step (341 units) from the
  // loop's value, so that a wrong branch taken at acquisition can be left. Other ends are not
  // checked, because at low SNR most far estimates are noise and every jump of tau breaks the
  // coherence of the sums.
  logic [11:0]        up_turn;
  logic [11:0]        freq_term;
  logic [12:0]        freq_biased;
  logic [26:0]        freq_product;
  logic [9:0]         freq_sixth;
  logic [11:0]        coarse;
  logic [11:0]        coarse_late;
  logic [11:0]        fine_turn;
  logic [9:0]         sixth;
  logic [2:0]         sixth_rest;
  logic [11:0]        sixth_base;
  logic [11:0]        offset [6];
  logic [23:0]        best_pair [3];
  logic [23:0]        best_low;
  logic [23:0]        best_all;
  logic [11:0]        best;
  logic signed [11:0] arrival;
  logic [25:0]        sixth_product;

  function automatic logic [11:0] wrap_magnitude(input logic [11:0] value);
    return value[11] ? 12'(-value) : value;
  endfunction

  // {value, magnitude} of the closer trial; the later one wins only when strictly closer.
  function automatic logic [23:0] closer(input logic [23:0] first, input logic [23:0] second);
    return (second[11:0] < first[11:0]) ? second : first;
  endfunction

  // floor((rest + 4k) / 6)
  function automatic logic [2:0] carry_sixths(input logic [2:0] rest, input int k);
    logic [4:0] total;
    total = 5'(rest) + 5'(4 * k);
    return 3'(total >= 5'd6) + 3'(total >= 5'd12) + 3'(total >= 5'd18) + 3'(total >= 5'd24);
  endfunction

  assign sixth_product = 26'(fine_turn) * 26'd10923;
  assign freq_biased  = 13'(signed'(freq_term)) + 13'd2049;
  assign freq_product = 27'(freq_biased) * 27'd10923;
  assign best_low      = closer(best_pair[0], best_pair[1]);
  assign best_all      = closer(best_low, best_pair[2]);

  always_ff @(posedge clk_slot[1] or negedge rst_n) begin
    if (!rst_n) begin
      up_turn <= '0;
    end else begin
      up_turn <= 12'(angle);
    end
  end

  always_ff @(posedge clk_slot[2] or negedge rst_n) begin
    if (!rst_n) begin
      fine_turn <= '0;
      for (int k = 0; k < 3; k++) begin
        best_pair[k] <= '0;
      end
    end else begin
      fine_turn <= 12'(-angle);
      for (int k = 0; k < 3; k++) begin
        best_pair[k] <= closer({offset[2*k], wrap_magnitude(offset[2*k])},
                               {offset[2*k+1], wrap_magnitude(offset[2*k+1])});
      end
    end
  end

  always_ff @(posedge clk_slot[3] or negedge rst_n) begin
    if (!rst_n) begin
      coarse      <= '0;
      coarse_late <= '0;
      sixth       <= '0;
      best        <= '0;
      freq_term   <= '0;
    end else begin
      coarse      <= 12'(-angle);
      coarse_late <= coarse;
      sixth       <= sixth_product[25:16];
      best        <= best_all[23:12];
      if (freq_flip[5]) begin
        freq_term <= 12'(angle) - up_turn;
      end else begin
        freq_term <= up_turn - 12'(angle);
      end
    end
  end

  always_ff @(posedge clk_slot[0] or negedge rst_n) begin
    if (!rst_n) begin
      sixth_rest <= '0;
      sixth_base <= '0;
      arrival    <= '0;
      freq_sixth <= '0;
    end else begin
      sixth_rest <= 3'(fine_turn[2:0] - 3'(sixth[1:0] * 3'd6));
      sixth_base <= 12'(sixth) - coarse;
      arrival    <= signed'(coarse_late + best + 12'(freq_sixth) - 12'd341);
      freq_sixth <= freq_product[25:16];
    end
  end

  // six trials
  always_ff @(posedge clk_slot[1] or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 6; k++) begin
        offset[k] <= '0;
      end
    end else begin
      for (int k = 0; k < 6; k++) begin
        offset[k] <= sixth_base + 12'(682 * k) + 12'(carry_sixths(sixth_rest, k));
      end
    end
  end

  // WRITE-BACK
  logic [95:0]        coh_data;
  logic signed [12:0] arrival_round;
  logic signed [9:0]  tau_next;
  logic [11:0]        branch_distance;
  logic               branch_far;
  logic               branch_open;
  logic               tau_load;

  assign arrival_round   = 13'(arrival) + 13'sd2;
  assign tau_next        = arrival_round[11:2];
  assign branch_distance = 12'(arrival) - {tau_tracked, 2'b00};
  assign branch_far      = (branch_distance > 12'd341) && (branch_distance < 12'd3755);
  assign branch_open     = (cfg_rep == 7'd8) || (cfg_rep == 7'd16) || (cfg_rep == 7'd32) || (cfg_rep == 7'd64);
  assign tau_load        = hop3 && (acquire || (branch_open && branch_far));

  always_ff @(posedge clk_slot[1] or negedge rst_n) begin
    if (!rst_n) begin
      coh_data    <= '0;
      state_wdata <= '0;
    end else begin
      coh_data    <= sums_new_t22;
      state_wdata <= {phi_new[1][11:2], nu_new[1], tau_load ? tau_next : tau_tracked};
    end
  end

  assign coh_wdata = {coh_data[95:48], coh_data[95:48], coh_data[95:48],
                      coh_data[47:0], coh_data[47:0], coh_data[47:0]};

  // DETECTOR HAND-OFF
  // Part h of det_sums holds hop h of both antennas. It is loaded h cycles before det_valid
  // and stays until det_valid + h, when the detector squares it.
  logic [63:0] bank_final;

  always_comb begin
    logic [95:0] pair;
    pair       = pick_pair(coh_rdata, state_write_id[1:0]);
    bank_final = {pair[95:80], pair[71:56], pair[47:32], pair[23:8]};
  end

  for (genvar h = 0; h < 4; h++) begin : g_final
    logic [63:0] part;

    always_ff @(posedge clk_slot[(h + 3) % 4] or negedge rst_n) begin
      if (!rst_n) begin
        part <= '0;
      end else begin
        part <= bank_final;
      end
    end

    assign det_sums[32*h +: 32]       = part[31:0];
    assign det_sums[32*(h + 4) +: 32] = part[63:32];
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      det_valid <= 1'b0;
    end else begin
      det_valid <= due_detect && cfg_final;
    end
  end

  always_ff @(posedge clk_slot[2] or negedge rst_n) begin
    if (!rst_n) begin
      det_beam <= '0;
      det_tone <= '0;
      det_toa  <= '0;
      det_freq <= '0;
    end else begin
      det_beam <= state_write_id[7:6];
      det_tone <= {state_write_id[1:0], state_write_id[5:2]};
      det_toa  <= {state_wdata[9:0], 2'b00};
      det_freq <= state_wdata[21:10];
    end
  end

  // END RECORD
  logic        end_due;
  logic        drain_counting;
  logic [11:0] drain_count;
  logic [11:0] drain_longest;

  assign end_due = busy && (cfg_close ? (cycle == 10'(CLOSE_END_CYCLE))
                                      : (cfg_final && cycle == 10'(DET_END_CYCLE)));

  // drain length
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      drain_counting <= 1'b0;
      drain_count    <= '0;
      drain_longest  <= '0;
    end else if (idle) begin
      drain_counting <= 1'b0;
      drain_count    <= '0;
    end else begin
      if (!drain_counting && trk_acc_ce != '0) begin
        drain_counting <= 1'b1;
        drain_count    <= 12'd1;
      end else if (drain_counting && drain_count != 12'hFFF) begin
        drain_count <= drain_count + 12'd1;
      end
      if (drain_counting && write_last && pair_write != '0) begin
        drain_counting <= 1'b0;
        if (drain_count > drain_longest) begin
          drain_longest <= drain_count;
        end
      end
      if (end_due) begin
        drain_longest <= '0;
      end
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      det_end              <= 1'b0;
      det_end_closed       <= 1'b0;
      det_end_overrun      <= 1'b0;
      det_end_drain_cycles <= '0;
      det_end_tone_cycles  <= '0;
    end else begin
      det_end <= end_due;
      if (end_due) begin
        det_end_closed       <= cfg_close;
        det_end_overrun      <= cfg_overrun;
        det_end_drain_cycles <= drain_longest;
        det_end_tone_cycles  <= cfg_tone;
      end
    end
  end

endmodule
