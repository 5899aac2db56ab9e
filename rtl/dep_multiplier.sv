// Booth multiplier, carry-save stage

module dep_multiplier #(
  parameter int A_BITS = 21,
  parameter int DIGITS = 10
) (
  input  logic                       clk,
  input  logic signed [A_BITS-1:0]   multiplicand,
  input  logic [3*DIGITS-1:0]        digits,
  output logic [A_BITS+2*DIGITS-1:0] product_sum,
  output logic [A_BITS+2*DIGITS-1:0] product_carry
);

  localparam int WIDTH = A_BITS + 2 * DIGITS;
  localparam int ROWS = DIGITS + 1;

  // Rows left after a number of carry-save levels
  function automatic int rows_after(input int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int tree_levels();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = tree_levels();

  logic [WIDTH-1:0] single;
  logic [WIDTH-1:0] double;
  logic [WIDTH-1:0] correction;

  assign single = WIDTH'(multiplicand);
  assign double = single << 1;

  // Form one partial product per Booth digit. A negative digit adds its +1 through the correction row.
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    logic [WIDTH-1:0] row [rows_after(level)];

    if (level == 0) begin : g_booth
      for (genvar i = 0; i < DIGITS; i++) begin : g_digit
        logic             one;
        logic             two;
        logic             negative;
        logic [WIDTH-1:0] magnitude;

        assign one = digits[3*i];
        assign two = digits[3*i+1];
        assign negative = digits[3*i+2];
        assign magnitude = ({WIDTH{one}} & single) | ({WIDTH{two}} & double);
        assign row[i] = (negative ? ~magnitude : magnitude) << (2 * i);
        assign correction[2*i] = negative;
        assign correction[2*i+1] = 1'b0;
      end

      assign correction[WIDTH-1:2*DIGITS] = '0;

      assign row[DIGITS] = correction;
    end
    else begin : g_reduce
      localparam int GROUPS = rows_after(level - 1) / 3;
      localparam int LEFT = rows_after(level - 1) % 3;

      // Reduce three rows to two
      for (genvar g = 0; g < GROUPS; g++) begin : g_group
        logic [WIDTH-1:0] x;
        logic [WIDTH-1:0] y;
        logic [WIDTH-1:0] z;

        assign x = g_level[level-1].row[3*g];
        assign y = g_level[level-1].row[3*g+1];
        assign z = g_level[level-1].row[3*g+2];
        assign row[2*g] = x ^ y ^ z;
        assign row[2*g+1] = ((x & y) | (x & z) | (y & z)) << 1;
      end

      for (genvar j = 0; j < LEFT; j++) begin : g_pass
        assign row[2*GROUPS+j] = g_level[level-1].row[3*GROUPS+j];
      end
    end
  end

  // Register the product as sum and carry, which add up to it modulo 2^WIDTH
  always_ff @(posedge clk) begin
    product_sum <= g_level[LEVELS].row[0];
    product_carry <= g_level[LEVELS].row[1];
  end

endmodule
