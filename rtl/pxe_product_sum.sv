// ====================================================================
// pxe_product_sum.sv    Carry-save sum of signed products
// ====================================================================

// sum + carry = OFFSET + extra rows + sum of a[k] * b[k], modulo
// 2**WIDTH, with a and b two's complement. The caller registers sum and
// carry and adds them in the next stage.

module pxe_product_sum #(
  parameter int               TERMS   = 2,
  parameter int               A_WIDTH = 16,
  parameter int               B_WIDTH = 12,
  parameter int               EXTRA   = 1,
  parameter int               WIDTH   = 38,
  parameter logic [WIDTH-1:0] OFFSET  = '0
) (
  input  logic [TERMS-1:0][A_WIDTH-1:0] a,
  input  logic [TERMS-1:0][B_WIDTH-1:0] b,
  input  logic [EXTRA-1:0][WIDTH-1:0]   extra,
  output logic [WIDTH-1:0]              sum,
  output logic [WIDTH-1:0]              carry
);

  localparam int ROWS   = TERMS * B_WIDTH + EXTRA + 1;
  localparam int LEVELS = level_count(ROWS);

  // --------------------------------------------------------------------
  // Partial products
  // --------------------------------------------------------------------

  // Modified Baugh-Wooley: the bits of negative weight are inverted, and
  // the constant row takes back 2**k for each of them
  function automatic logic [WIDTH-1:0] correction();
    logic [WIDTH-1:0] total;
    total = OFFSET;
    for (int term = 0; term < TERMS; term++) begin
      for (int row = 0; row < B_WIDTH - 1; row++) begin
        total = total - (WIDTH'(1) << (A_WIDTH - 1 + row));
      end
      for (int column = 0; column < A_WIDTH - 1; column++) begin
        total = total - (WIDTH'(1) << (column + B_WIDTH - 1));
      end
    end
    return total;
  endfunction

  logic [WIDTH-1:0] products [ROWS];

  for (genvar term = 0; term < TERMS; term++) begin : g_term
    for (genvar row = 0; row < B_WIDTH; row++) begin : g_row
      logic [A_WIDTH-1:0] bits;

      for (genvar column = 0; column < A_WIDTH; column++) begin : g_bit
        if ((column == A_WIDTH - 1) != (row == B_WIDTH - 1)) begin : g_negative
          assign bits[column] = ~(a[term][column] & b[term][row]);
        end else begin : g_positive
          assign bits[column] = a[term][column] & b[term][row];
        end
      end

      assign products[term * B_WIDTH + row] = WIDTH'(bits) << row;
    end
  end

  for (genvar row = 0; row < EXTRA; row++) begin : g_extra
    assign products[TERMS * B_WIDTH + row] = extra[row];
  end

  assign products[ROWS-1] = correction();

  // --------------------------------------------------------------------
  // Wallace tree of full adders
  // --------------------------------------------------------------------

  function automatic int next_rows(input int rows);
    return (rows / 3) * 2 + rows % 3;
  endfunction

  function automatic int rows_at(input int level);
    int rows;
    rows = ROWS;
    for (int step = 0; step < level; step++) begin
      rows = next_rows(rows);
    end
    return rows;
  endfunction

  function automatic int level_count(input int rows);
    int count;
    int levels;
    count  = rows;
    levels = 0;
    while (count > 2) begin
      count  = next_rows(count);
      levels = levels + 1;
    end
    return levels;
  endfunction

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int IN     = rows_at(level);
    localparam int GROUPS = IN / 3;
    localparam int OUT    = rows_at(level + 1);

    logic [WIDTH-1:0] source [IN];
    logic [WIDTH-1:0] rows   [OUT];

    for (genvar row = 0; row < IN; row++) begin : g_source
      if (level == 0) begin : g_products
        assign source[row] = products[row];
      end else begin : g_previous
        assign source[row] = g_level[level-1].rows[row];
      end
    end

    for (genvar group = 0; group < GROUPS; group++) begin : g_adder
      logic [WIDTH-1:0] x;
      logic [WIDTH-1:0] y;
      logic [WIDTH-1:0] z;

      assign x = source[3 * group];
      assign y = source[3 * group + 1];
      assign z = source[3 * group + 2];

      assign rows[2 * group]     = x ^ y ^ z;
      assign rows[2 * group + 1] = ((x & y) | (x & z) | (y & z)) << 1;
    end

    for (genvar row = 3 * GROUPS; row < IN; row++) begin : g_pass
      assign rows[2 * GROUPS + row - 3 * GROUPS] = source[row];
    end
  end

  assign sum   = g_level[LEVELS-1].rows[0];
  assign carry = g_level[LEVELS-1].rows[1];

endmodule
