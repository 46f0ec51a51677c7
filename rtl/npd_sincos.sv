// De-rotation twiddle of a 10-bit angle from a quarter-wave table, two cycles after its input.
module npd_sincos (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [9:0]         phase,
  output logic signed [11:0] cosine,
  output logic signed [11:0] sine
);

  logic [10:0] near_value;
  logic [10:0] far_value;
  logic [10:0] near_q;
  logic [10:0] far_q;
  logic [1:0]  quadrant_q;

  // TABLE LOOKUP
  npd_cos_rom u_near (
    .index ({1'b0, phase[7:0]}),
    .value (near_value)
  );

  npd_cos_rom u_far (
    .index (9'd256 - {1'b0, phase[7:0]}),
    .value (far_value)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      near_q     <= '0;
      far_q      <= '0;
      quadrant_q <= '0;
    end else begin
      near_q     <= near_value;
      far_q      <= far_value;
      quadrant_q <= phase[9:8];
    end
  end

  // QUADRANT
  logic signed [11:0] near_signed;
  logic signed [11:0] far_signed;

  assign near_signed = signed'({1'b0, near_q});
  assign far_signed  = signed'({1'b0, far_q});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cosine <= '0;
      sine   <= '0;
    end else begin
      case (quadrant_q)
        2'd0: begin
          cosine <= near_signed;
          sine   <= far_signed;
        end
        2'd1: begin
          cosine <= -far_signed;
          sine   <= near_signed;
        end
        2'd2: begin
          cosine <= -near_signed;
          sine   <= -far_signed;
        end
        default: begin
          cosine <= far_signed;
          sine   <= -near_signed;
        end
      endcase
    end
  end

endmodule
