// Radix-4 Booth dot product of two signed pairs, left in carry-save form.
module npd_dot_cs #(
  parameter int          WA1    = 12,
  parameter int          WB1    = 12,
  parameter int          WA2    = 12,
  parameter int          WB2    = 12,
  parameter int          WP     = 24,
  parameter logic [63:0] OFFSET = '0
) (
  input  logic signed [WA1-1:0] a1,
  input  logic signed [WB1-1:0] b1,
  input  logic                  negate1,
  input  logic signed [WA2-1:0] a2,
  input  logic signed [WB2-1:0] b2,
  input  logic                  negate2,
  output logic [WP-1:0]         sum,
  output logic [WP-1:0]         carry
);

  // sum + carry = (-1)^negate1 a1 b1 + (-1)^negate2 a2 b2 + OFFSET, modulo 2^WP
  localparam int DIGITS1 = (WB1 + 1) / 2;
  localparam int DIGITS2 = (WB2 + 1) / 2;
  localparam int ROWS    = DIGITS1 + DIGITS2 + 3;

  // Each Booth row is kept in offset binary, its sign bit inverted, so that no row needs
  // sign extension. The 2^WA taken out of every row is given back in one constant row.
  function automatic logic [WP-1:0] row_constant();
    logic [WP-1:0] total;
    total = WP'(OFFSET);
    for (int r = 0; r < DIGITS1; r++) begin
      total = total - (WP'(1) << (WA1 + 2 * r));
    end
    for (int r = 0; r < DIGITS2; r++) begin
      total = total - (WP'(1) << (WA2 + 2 * r));
    end
    return total;
  endfunction

  logic [WP-1:0] rows [ROWS];

  // PARTIAL PRODUCTS
  always_comb begin
    logic [2*DIGITS1:0] code1;
    logic [2*DIGITS2:0] code2;
    logic [WA1:0]       pick1;
    logic [WA2:0]       pick2;
    logic [2:0]         digit;
    logic               minus;
    logic [WP-1:0]      minus1;
    logic [WP-1:0]      minus2;

    code1  = {(2 * DIGITS1)'(b1), 1'b0};
    code2  = {(2 * DIGITS2)'(b2), 1'b0};
    minus1 = '0;
    minus2 = '0;

    for (int r = 0; r < DIGITS1; r++) begin
      digit = code1[2*r +: 3];
      minus = digit[2] ^ negate1;
      pick1 = ((digit[1] ^ digit[0]) ? {a1[WA1-1], a1} : '0)
            | ((digit == 3'b011 || digit == 3'b100) ? {a1, 1'b0} : '0);
      pick1 = pick1 ^ {(WA1 + 1){minus}};
      rows[r] = WP'({~pick1[WA1], pick1[WA1-1:0]}) << (2 * r);
      minus1  = minus1 | (WP'(minus) << (2 * r));
    end

    for (int r = 0; r < DIGITS2; r++) begin
      digit = code2[2*r +: 3];
      minus = digit[2] ^ negate2;
      pick2 = ((digit[1] ^ digit[0]) ? {a2[WA2-1], a2} : '0)
            | ((digit == 3'b011 || digit == 3'b100) ? {a2, 1'b0} : '0);
      pick2 = pick2 ^ {(WA2 + 1){minus}};
      rows[DIGITS1 + r] = WP'({~pick2[WA2], pick2[WA2-1:0]}) << (2 * r);
      minus2            = minus2 | (WP'(minus) << (2 * r));
    end

    rows[ROWS-3] = minus1;
    rows[ROWS-2] = minus2;
    rows[ROWS-1] = row_constant();
  end

  // CARRY-SAVE TREE
  always_comb begin
    logic [WP-1:0] level [ROWS];
    logic [WP-1:0] x;
    logic [WP-1:0] y;
    logic [WP-1:0] z;
    int            count;
    int            next;

    for (int r = 0; r < ROWS; r++) begin
      level[r] = rows[r];
    end
    count = ROWS;
    while (count > 2) begin
      next = 0;
      for (int r = 0; r + 2 < count; r += 3) begin
        x = level[r];
        y = level[r+1];
        z = level[r+2];
        level[next]   = x ^ y ^ z;
        level[next+1] = ((x & y) | (x & z) | (y & z)) << 1;
        next += 2;
      end
      for (int r = count - count % 3; r < count; r++) begin
        level[next] = level[r];
        next += 1;
      end
      count = next;
    end
    sum   = level[0];
    carry = level[1];
  end

endmodule
