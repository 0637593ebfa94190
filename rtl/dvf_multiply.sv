// Signed multiplier in two stages, Booth partial products reduced to carry-save form, then the final add.
module dvf_multiply #(
  parameter int A_WIDTH = 14,
  parameter int B_WIDTH = 14
) (
  input  logic                              clk,
  input  logic signed [A_WIDTH-1:0]         a,
  input  logic signed [B_WIDTH-1:0]         b,
  output logic signed [A_WIDTH+B_WIDTH-1:0] product
);

  localparam int WIDTH  = A_WIDTH + B_WIDTH;
  localparam int DIGITS = (B_WIDTH + 1) / 2;
  localparam int ROWS   = DIGITS + 2;   // one row a digit, negation bits, sign constant

  function automatic int rows_after(int level);
    int count;
    count = ROWS;
    for (int i = 0; i < level; i++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  // Rows carry an inverted sign bit instead of a sign extension, which adds 2^A_WIDTH
  // a row. The constant row takes those sums off again.
  function automatic logic [WIDTH-1:0] sign_constant();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int i = 0; i < DIGITS; i++) begin
      total = total + (WIDTH'(1) << (A_WIDTH + 2 * i));
    end
    return -total;
  endfunction

  function automatic int tree_levels();
    int level;
    level = 0;
    while (rows_after(level) > 2) begin
      level++;
    end
    return level;
  endfunction

  localparam int LEVELS = tree_levels();

  // BOOTH DIGITS
  logic [2*DIGITS:0] b_window;   // b sign-extended to an even width, with a zero below
  logic [WIDTH-1:0]  partial [ROWS];
  logic [WIDTH-1:0]  negate;

  assign b_window = {(2*DIGITS)'(b), 1'b0};

  always_comb begin
    negate = '0;
    for (int i = 0; i < DIGITS; i++) begin
      logic [2:0]       code;
      logic [A_WIDTH:0] multiple;
      logic             invert;
      code   = b_window[2*i+:3];
      invert = code[2] && !(code[1] && code[0]);
      case (code)
        3'b001, 3'b010, 3'b101, 3'b110: multiple = {a[A_WIDTH-1], a};
        3'b011, 3'b100:                 multiple = {a, 1'b0};
        default:                        multiple = '0;
      endcase
      multiple = invert ? ~multiple : multiple;
      partial[i] = WIDTH'({!multiple[A_WIDTH], multiple[A_WIDTH-1:0]}) << (2 * i);
      negate[2*i] = invert;
    end
    partial[DIGITS]   = negate;
    partial[DIGITS+1] = sign_constant();
  end

  // CARRY-SAVE TREE
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(level);

    logic [WIDTH-1:0] rows [COUNT];

    if (level == 0) begin : g_leaves
      assign rows = partial;
    end else begin : g_compress
      localparam int ABOVE = rows_after(level - 1);

      for (genvar group = 0; group < ABOVE / 3; group++) begin : g_group
        logic [WIDTH-1:0] x;
        logic [WIDTH-1:0] y;
        logic [WIDTH-1:0] z;
        logic [WIDTH-1:0] majority;

        assign x        = g_level[level-1].rows[3*group];
        assign y        = g_level[level-1].rows[3*group+1];
        assign z        = g_level[level-1].rows[3*group+2];
        assign majority = (x & y) | (x & z) | (y & z);

        assign rows[2*group]   = x ^ y ^ z;
        assign rows[2*group+1] = majority << 1;
      end

      for (genvar rest = 0; rest < ABOVE % 3; rest++) begin : g_pass
        assign rows[2*(ABOVE/3)+rest] = g_level[level-1].rows[3*(ABOVE/3)+rest];
      end
    end
  end

  // PARTIAL PRODUCTS
  logic [WIDTH-1:0] sum;
  logic [WIDTH-1:0] carry;

  always_ff @(posedge clk) begin
    sum   <= g_level[LEVELS].rows[0];
    carry <= g_level[LEVELS].rows[1];
  end

  // FINAL ADD
  always_ff @(posedge clk) begin
    product <= sum + carry;
  end

endmodule
