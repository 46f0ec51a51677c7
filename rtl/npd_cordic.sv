// Vectoring CORDIC that returns the 12-bit angle of (x, y) sixteen cycles after its input.
module npd_cordic (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [26:0] x_in,
  input  logic signed [26:0] y_in,
  output logic signed [11:0] angle
);

  localparam int ITERATIONS = 14;

  // round(atan(2^-i) 65536 / (2 pi)), entry 0 in the low bits
  localparam logic [16*ITERATIONS-1:0] ATAN = {
    16'd1, 16'd3, 16'd5, 16'd10, 16'd20, 16'd41, 16'd81,
    16'd163, 16'd326, 16'd651, 16'd1297, 16'd2555, 16'd4836, 16'd8192
  };

  // The angle z0 + sum(d ? A : -A) is formed as z0 - sum(A) + sum(d ? 2A : 0), plus 8 for rounding.
  localparam logic [15:0] Z_BASE = 16'd8 - 16'd18181;

  // The residual angle after iteration i is below atan(2^-i), so y shrinks by one bit an
  // iteration. One bit of margin is kept above that bound.
  function automatic int y_width(input int iteration);
    return (30 - iteration > 28) ? 28 : 30 - iteration;
  endfunction

  // ENTRY
  logic signed [27:0]      x_q [ITERATIONS-1];
  logic signed [27:0]      y_q [ITERATIONS];
  logic [ITERATIONS-1:0]   dir_q [1:ITERATIONS];
  logic [ITERATIONS:0]     flip_q;
  logic [ITERATIONS:0]     zero_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_q[0]    <= '0;
      y_q[0]    <= '0;
      flip_q[0] <= 1'b0;
      zero_q[0] <= 1'b0;
    end else begin
      x_q[0]    <= x_in[26] ? -28'(x_in) : 28'(x_in);
      y_q[0]    <= x_in[26] ? -28'(y_in) : 28'(y_in);
      flip_q[0] <= x_in[26];
      zero_q[0] <= (x_in == '0) && (y_in == '0);
    end
  end

  // ITERATIONS
  // Iteration 13 only needs the sign of its y, and iteration 12 only its new y.
  for (genvar i = 0; i < ITERATIONS; i++) begin : g_iteration
    logic up;

    assign up = !y_q[i][27];

    if (i < ITERATIONS - 1) begin : g_stage
      localparam int WIDTH = y_width(i + 1);

      logic signed [27:0] y_full;

      assign y_full = up ? y_q[i] - (x_q[i] >>> i) : y_q[i] + (x_q[i] >>> i);

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          y_q[i+1] <= '0;
        end else begin
          y_q[i+1] <= 28'(signed'(y_full[WIDTH-1:0]));
        end
      end

      always @(posedge clk) begin
        assert (y_full == 28'(signed'(y_full[WIDTH-1:0])))
          else $error("npd_cordic: y overflows %0d bits after iteration %0d", WIDTH, i);
      end

      if (i < ITERATIONS - 2) begin : g_x
        always_ff @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            x_q[i+1] <= '0;
          end else begin
            x_q[i+1] <= up ? x_q[i] + (y_q[i] >>> i) : x_q[i] - (y_q[i] >>> i);
          end
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        dir_q[i+1]  <= '0;
        flip_q[i+1] <= 1'b0;
        zero_q[i+1] <= 1'b0;
      end else begin
        dir_q[i+1]    <= (i == 0) ? '0 : dir_q[i == 0 ? 1 : i];
        dir_q[i+1][i] <= up;
        flip_q[i+1]   <= flip_q[i];
        zero_q[i+1]   <= zero_q[i];
      end
    end
  end

  // ANGLE
  logic [15:0] z_sum;

  always_comb begin
    z_sum = Z_BASE + {flip_q[ITERATIONS], 15'd0};
    for (int i = 0; i < ITERATIONS; i++) begin
      z_sum = z_sum + ({16{dir_q[ITERATIONS][i]}} & (ATAN[16*i +: 16] << 1));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      angle <= '0;
    end else begin
      angle <= zero_q[ITERATIONS] ? 12'sd0 : signed'(z_sum[15:4]);
    end
  end

endmodule
