// Kranji-NPD NPRACH detector top level, stepping B.
module kranji_npd_b #(
  parameter int NUM_LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  input  logic        smp_valid,
  input  logic [3:0]  smp_tag,
  input  logic [15:0] smp_i,
  input  logic [15:0] smp_q,
  input  logic        smp_group,
  input  logic        smp_period,

  output logic        rpt_valid,
  input  logic        rpt_ready,
  output logic [1:0]  rpt_beam,
  output logic [5:0]  rpt_tone,
  output logic [11:0] rpt_toa,
  output logic [11:0] rpt_freq,
  output logic [31:0] rpt_metric,
  output logic        rpt_last
);

  // A third lane would need a third accumulator memory and another tone map.
  if (NUM_LANES != 2) begin : g_lanes_check
    $error("kranji_npd_b is built with NUM_LANES = 2 only");
  end

  // Chains are stitched after synthesis.
  assign scan_out = 8'd0;

  // RESET
  logic east_rst_n;
  logic core_rst_n;

  npd_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .east_rst_n (east_rst_n),
    .core_rst_n (core_rst_n)
  );

  // INGEST
  logic        lane_go;
  logic [2:0]  lane_stream;
  logic [15:0] lane_i;
  logic [15:0] lane_q;
  logic [8:0]  lane_m;
  logic [1:0]  lane_busy;
  logic [1:0]  lane_last_write;
  logic        req_valid;
  logic        req_ready;
  logic        req_close;
  logic        req_final;
  logic [6:0]  req_rep;
  logic [1:0]  req_hop;
  logic [2:0]  req_log2r;
  logic [3:0]  req_kp;
  logic [3:0]  req_ki;
  logic [31:0] req_threshold;
  logic [15:0] req_dt;
  logic [3:0]  req_offset;
  logic        req_overrun;
  logic [11:0] req_tone_cycles;

  npd_ingest u_ingest (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .smp_valid       (smp_valid),
    .smp_tag         (smp_tag),
    .smp_i           (smp_i),
    .smp_q           (smp_q),
    .smp_group       (smp_group),
    .smp_period      (smp_period),
    .lane_go         (lane_go),
    .lane_stream     (lane_stream),
    .lane_i          (lane_i),
    .lane_q          (lane_q),
    .lane_m          (lane_m),
    .lane_busy       (lane_busy),
    .lane_last_write (lane_last_write),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .req_close       (req_close),
    .req_final       (req_final),
    .req_rep         (req_rep),
    .req_hop         (req_hop),
    .req_log2r       (req_log2r),
    .req_kp          (req_kp),
    .req_ki          (req_ki),
    .req_threshold   (req_threshold),
    .req_dt          (req_dt),
    .req_offset      (req_offset),
    .req_overrun     (req_overrun),
    .req_tone_cycles (req_tone_cycles)
  );

  // LANES AND ACCUMULATORS
  logic [1:0]  trk_acc_ce;
  logic [7:0]  trk_acc_addr;
  logic        trk_acc_en;
  logic [47:0] acc_rdata0;
  logic [47:0] acc_rdata1;
  logic [1:0]  acc_ce;
  logic [1:0]  acc_we;
  logic [7:0]  acc_addr0;
  logic [7:0]  acc_addr1;
  logic [47:0] acc_wdata0;
  logic [47:0] acc_wdata1;
  logic [1:0]  acc_en;

  npd_lane #(.LANE(0)) u_lane0 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .lane_go         (lane_go),
    .lane_stream     (lane_stream),
    .lane_i          (lane_i),
    .lane_q          (lane_q),
    .lane_m          (lane_m),
    .lane_busy       (lane_busy[0]),
    .lane_last_write (lane_last_write[0]),
    .trk_acc_ce      (trk_acc_ce[0]),
    .trk_acc_addr    (trk_acc_addr),
    .acc_rdata       (acc_rdata0),
    .acc_ce          (acc_ce[0]),
    .acc_we          (acc_we[0]),
    .acc_addr        (acc_addr0),
    .acc_wdata       (acc_wdata0),
    .acc_en          (acc_en[0])
  );

  npd_lane #(.LANE(1)) u_lane1 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .lane_go         (lane_go),
    .lane_stream     (lane_stream),
    .lane_i          (lane_i),
    .lane_q          (lane_q),
    .lane_m          (lane_m),
    .lane_busy       (lane_busy[1]),
    .lane_last_write (lane_last_write[1]),
    .trk_acc_ce      (trk_acc_ce[1]),
    .trk_acc_addr    (trk_acc_addr),
    .acc_rdata       (acc_rdata1),
    .acc_ce          (acc_ce[1]),
    .acc_we          (acc_we[1]),
    .acc_addr        (acc_addr1),
    .acc_wdata       (acc_wdata1),
    .acc_en          (acc_en[1])
  );

  npd_sram_256x48 u_acc_ram0 (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .enable  (acc_en[0] | trk_acc_en),
    .ce      (acc_ce[0]),
    .we      (acc_we[0]),
    .addr    (acc_addr0),
    .wdata   (acc_wdata0),
    .rdata   (acc_rdata0)
  );

  npd_sram_256x48 u_acc_ram1 (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .enable  (acc_en[1] | trk_acc_en),
    .ce      (acc_ce[1]),
    .we      (acc_we[1]),
    .addr    (acc_addr1),
    .wdata   (acc_wdata1),
    .rdata   (acc_rdata1)
  );

  // PORT CONFLICTS
  // Each lane takes the tracker's reads only while it is idle.
  for (genvar x = 0; x < NUM_LANES; x++) begin : g_acc_port
    a_acc_port : assert property (@(posedge clk) disable iff (!core_rst_n) !(lane_busy[x] && trk_acc_ce[x]))
      else $error("acc_ram%0d: tracker read while the lane owns the port", x);
  end

  // TRACKER AND ITS MEMORIES
  logic [5:0]   coh_ce;
  logic [5:0]   coh_we;
  logic [47:0]  coh_addr;
  logic [287:0] coh_wdata;
  logic [287:0] coh_rdata;
  logic         coh_en;
  logic         state_ce;
  logic         state_we;
  logic [7:0]   state_addr;
  logic [31:0]  state_wdata;
  logic [31:0]  state_rdata;
  logic         state_en;
  logic         prev_ce;
  logic         prev_we;
  logic [7:0]   prev_addr;
  logic [47:0]  prev_wdata0;
  logic [47:0]  prev_wdata1;
  logic [47:0]  prev_rdata0;
  logic [47:0]  prev_rdata1;
  logic         prev_en;
  logic [1:0]   hop_ce;
  logic         hop_we;
  logic [7:0]   hop_addr;
  logic [63:0]  hop_wdata;
  logic [63:0]  hop_rdata0;
  logic [63:0]  hop_rdata1;
  logic         hop_en;
  logic         det_active;
  logic         det_valid;
  logic [1:0]   det_beam;
  logic [5:0]   det_tone;
  logic [11:0]  det_toa;
  logic [11:0]  det_freq;
  logic [255:0] det_sums;
  logic [31:0]  det_threshold;
  logic         det_end;
  logic         det_end_closed;
  logic         det_end_overrun;
  logic [11:0]  det_end_drain_cycles;
  logic [11:0]  det_end_tone_cycles;

  npd_tracker_b u_tracker (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .req_valid            (req_valid),
    .req_ready            (req_ready),
    .req_close            (req_close),
    .req_final            (req_final),
    .req_rep              (req_rep),
    .req_hop              (req_hop),
    .req_log2r            (req_log2r),
    .req_kp               (req_kp),
    .req_ki               (req_ki),
    .req_threshold        (req_threshold),
    .req_dt               (req_dt),
    .req_offset           (req_offset),
    .req_overrun          (req_overrun),
    .req_tone_cycles      (req_tone_cycles),
    .trk_acc_ce           (trk_acc_ce),
    .trk_acc_addr         (trk_acc_addr),
    .trk_acc_en           (trk_acc_en),
    .acc_rdata0           (acc_rdata0),
    .acc_rdata1           (acc_rdata1),
    .coh_ce               (coh_ce),
    .coh_we               (coh_we),
    .coh_addr             (coh_addr),
    .coh_wdata            (coh_wdata),
    .coh_rdata            (coh_rdata),
    .coh_en               (coh_en),
    .state_ce             (state_ce),
    .state_we             (state_we),
    .state_addr           (state_addr),
    .state_wdata          (state_wdata),
    .state_rdata          (state_rdata),
    .state_en             (state_en),
    .prev_ce              (prev_ce),
    .prev_we              (prev_we),
    .prev_addr            (prev_addr),
    .prev_wdata0          (prev_wdata0),
    .prev_wdata1          (prev_wdata1),
    .prev_rdata0          (prev_rdata0),
    .prev_rdata1          (prev_rdata1),
    .prev_en              (prev_en),
    .hop_ce               (hop_ce),
    .hop_we               (hop_we),
    .hop_addr             (hop_addr),
    .hop_wdata            (hop_wdata),
    .hop_rdata0           (hop_rdata0),
    .hop_rdata1           (hop_rdata1),
    .hop_en               (hop_en),
    .det_active           (det_active),
    .det_valid            (det_valid),
    .det_beam             (det_beam),
    .det_tone             (det_tone),
    .det_toa              (det_toa),
    .det_freq             (det_freq),
    .det_sums             (det_sums),
    .det_threshold        (det_threshold),
    .det_end              (det_end),
    .det_end_closed       (det_end_closed),
    .det_end_overrun      (det_end_overrun),
    .det_end_drain_cycles (det_end_drain_cycles),
    .det_end_tone_cycles  (det_end_tone_cycles)
  );

  npd_sram_256x32 u_state_ram (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .enable  (state_en),
    .ce      (state_ce),
    .we      (state_we),
    .addr    (state_addr),
    .wdata   (state_wdata),
    .rdata   (state_rdata)
  );

  npd_sram_256x48 u_coh_ram0 (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .enable  (coh_en),
    .ce      (coh_ce[0]),
    .we      (coh_we[0]),
    .addr    (coh_addr[7:0]),
    .wdata   (coh_wdata[47:0]),
    .rdata   (coh_rdata[47:0])
  );

  npd_sram_256x48 u_coh_ram1 (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .enable  (coh_en),
    .ce      (coh_ce[1]),
    .we      (coh_we[1]),
    .addr    (coh_addr[15:8]),
    .wdata   (coh_wdata[95:48]),
    .rdata   (coh_rdata[95:48])
  );

  npd_sram_256x48 u_coh_ram2 (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .enable  (coh_en),
    .ce      (coh_ce[2]),
    .we      (coh_we[2]),
    .addr    (coh_addr[23:16]),
    .wdata   (coh_wdata[143:96]),
    .rdata   (coh_rdata[143:96])
  );

  npd_sram_256x48 u_coh_ram3 (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .enable  (coh_en),
    .ce      (coh_ce[3]),
    .we      (coh_we[3]),
    .addr    (coh_addr[31:24]),
    .wdata   (coh_wdata[191:144]),
    .rdata   (coh_rdata[191:144])
  );

  npd_sram_256x48 u_coh_ram4 (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .enable  (coh_en),
    .ce      (coh_ce[4]),
    .we      (coh_we[4]),
    .addr    (coh_addr[39:32]),
    .wdata   (coh_wdata[239:192]),
    .rdata   (coh_rdata[239:192])
  );

  npd_sram_256x48 u_coh_ram5 (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .enable  (coh_en),
    .ce      (coh_ce[5]),
    .we      (coh_we[5]),
    .addr    (coh_addr[47:40]),
    .wdata   (coh_wdata[287:240]),
    .rdata   (coh_rdata[287:240])
  );

  // Previous group values of each candidate, antenna 0 and 1, with the pair exponent.
  npd_sram_256x48 u_prev_ram0 (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .enable  (prev_en),
    .ce      (prev_ce),
    .we      (prev_we),
    .addr    (prev_addr),
    .wdata   (prev_wdata0),
    .rdata   (prev_rdata0)
  );

  npd_sram_256x48 u_prev_ram1 (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .enable  (prev_en),
    .ce      (prev_ce),
    .we      (prev_we),
    .addr    (prev_addr),
    .wdata   (prev_wdata1),
    .rdata   (prev_rdata1)
  );

  // Hop-pair sums of each candidate: one-tone (W1) and six-tone (W6).
  npd_sram_256x64 u_hop_ram0 (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .enable  (hop_en),
    .ce      (hop_ce[0]),
    .we      (hop_we),
    .addr    (hop_addr),
    .wdata   (hop_wdata),
    .rdata   (hop_rdata0)
  );

  npd_sram_256x64 u_hop_ram1 (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .enable  (hop_en),
    .ce      (hop_ce[1]),
    .we      (hop_we),
    .addr    (hop_addr),
    .wdata   (hop_wdata),
    .rdata   (hop_rdata1)
  );

  // DETECTOR AND REPORTS
  logic        rq_valid;
  logic [1:0]  rq_beam;
  logic [5:0]  rq_tone;
  logic [11:0] rq_toa;
  logic [11:0] rq_freq;
  logic [31:0] rq_metric;
  logic        rq_end;
  logic        rq_end_closed;
  logic        rq_end_overrun;
  logic [11:0] rq_end_drain_cycles;
  logic [11:0] rq_end_tone_cycles;

  npd_detector u_detector (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .det_active           (det_active),
    .det_valid            (det_valid),
    .det_beam             (det_beam),
    .det_tone             (det_tone),
    .det_toa              (det_toa),
    .det_freq             (det_freq),
    .det_sums             (det_sums),
    .det_threshold        (det_threshold),
    .det_end              (det_end),
    .det_end_closed       (det_end_closed),
    .det_end_overrun      (det_end_overrun),
    .det_end_drain_cycles (det_end_drain_cycles),
    .det_end_tone_cycles  (det_end_tone_cycles),
    .rq_valid             (rq_valid),
    .rq_beam              (rq_beam),
    .rq_tone              (rq_tone),
    .rq_toa               (rq_toa),
    .rq_freq              (rq_freq),
    .rq_metric            (rq_metric),
    .rq_end               (rq_end),
    .rq_end_closed        (rq_end_closed),
    .rq_end_overrun       (rq_end_overrun),
    .rq_end_drain_cycles  (rq_end_drain_cycles),
    .rq_end_tone_cycles   (rq_end_tone_cycles)
  );

  npd_report_b u_report (
    .clk                 (clk),
    .east_rst_n          (east_rst_n),
    .core_rst_n          (core_rst_n),
    .rq_valid            (rq_valid),
    .rq_beam             (rq_beam),
    .rq_tone             (rq_tone),
    .rq_toa              (rq_toa),
    .rq_freq             (rq_freq),
    .rq_metric           (rq_metric),
    .rq_end              (rq_end),
    .rq_end_closed       (rq_end_closed),
    .rq_end_overrun      (rq_end_overrun),
    .rq_end_drain_cycles (rq_end_drain_cycles),
    .rq_end_tone_cycles  (rq_end_tone_cycles),
    .rpt_valid           (rpt_valid),
    .rpt_ready           (rpt_ready),
    .rpt_beam            (rpt_beam),
    .rpt_tone            (rpt_tone),
    .rpt_toa             (rpt_toa),
    .rpt_freq            (rpt_freq),
    .rpt_metric          (rpt_metric),
    .rpt_last            (rpt_last)
  );

endmodule
