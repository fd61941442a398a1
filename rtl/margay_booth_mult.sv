// Radix-4 Booth multiplier with a Dadda tree
module margay_booth_mult #(
  parameter int               A_WIDTH = 16,
  parameter int               B_WIDTH = 8,
  parameter int               WIDTH = A_WIDTH + B_WIDTH,
  parameter logic [WIDTH-1:0] ADDEND = '0,
  // With SUMMED set, sum_word holds the product and carry_word is zero.
  parameter bit               SUMMED = 1'b0
) (
  input  logic [A_WIDTH-1:0] a,
  input  logic [B_WIDTH-1:0] b,
  output logic [WIDTH-1:0]   sum_word,
  output logic [WIDTH-1:0]   carry_word
);

  localparam int DIGITS = B_WIDTH / 2 + 1;

  // Every digit but the top one is written as its inverted sign bit over
  // A_WIDTH + 1 magnitude bits, with the negation bit in its lowest column.
  // The inverted sign counts 2^(A_WIDTH+1) too many per digit, and CONSTANT
  // takes that off again together with the addend. The top digit reads the
  // zero bits above B and is never negative.
  function automatic int row_length(int digit);
    if (digit < DIGITS - 1) begin
      return A_WIDTH + 2;
    end
    return A_WIDTH + B_WIDTH % 2;
  endfunction

  function automatic logic [WIDTH-1:0] sign_offset();
    logic [WIDTH-1:0] offset = '0;
    for (int digit = 0; digit < DIGITS - 1; digit++) begin
      if (2 * digit + A_WIDTH + 1 < WIDTH) begin
        offset = offset + (WIDTH'(1) << (2 * digit + A_WIDTH + 1));
      end
    end
    return offset;
  endfunction

  localparam logic [WIDTH-1:0] CONSTANT = ADDEND - sign_offset();

  // Count the row bits of a column from the rows below a digit
  function automatic int rows_below(int column, int digit);
    int count = 0;
    for (int row = 0; row < digit; row++) begin
      if (column >= 2 * row && column - 2 * row < row_length(row)) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic bit has_negation(int column);
    return column % 2 == 0 && column / 2 < DIGITS - 1;
  endfunction

  function automatic int initial_height(int column);
    return rows_below(column, DIGITS) + int'(has_negation(column)) + int'(CONSTANT[column]);
  endfunction

  function automatic int max_height();
    int height = 0;
    for (int column = 0; column < WIDTH; column++) begin
      if (initial_height(column) > height) begin
        height = initial_height(column);
      end
    end
    return height;
  endfunction

  localparam int MAX_HEIGHT = max_height();

  // Dadda heights are 2, 3, 4, 6, 9, 13, 19 and on, each 1.5 times the last
  function automatic int dadda_height(int index);
    int height = 2;
    for (int k = 1; k < index; k++) begin
      height = height * 3 / 2;
    end
    return height;
  endfunction

  function automatic int stage_count();
    int count = 0;
    while (dadda_height(count + 1) < MAX_HEIGHT) begin
      count++;
    end
    return count;
  endfunction

  localparam int STAGES = stage_count();

  // Plan one stage of the reduction
  // Returns the height of a column at the input of a stage (item 0), or the
  // full adders (item 1) or half adders (item 2) that the stage places there.
  function automatic int tree_plan(int item, int stage, int column);
    int height [WIDTH];
    int full [WIDTH];
    int half [WIDTH];
    int carries;
    int excess;
    for (int c = 0; c < WIDTH; c++) begin
      height[c] = initial_height(c);
    end
    for (int s = 0; s <= stage; s++) begin
      carries = 0;
      for (int c = 0; c < WIDTH; c++) begin
        excess = height[c] + carries - dadda_height(STAGES - s);
        full[c] = excess > 0 ? excess / 2 : 0;
        half[c] = excess > 0 ? excess % 2 : 0;
        carries = full[c] + half[c];
      end
      if (s == stage) begin
        return item == 0 ? height[column] : item == 1 ? full[column] : half[column];
      end
      carries = 0;
      for (int c = 0; c < WIDTH; c++) begin
        height[c] = height[c] - 2 * full[c] - half[c] + carries;
        carries = full[c] + half[c];
      end
    end
    return 0;
  endfunction

  // Count the sums and passing bits that a stage leaves in a column
  function automatic int carry_base(int stage, int column);
    return tree_plan(0, stage, column) - 2 * tree_plan(1, stage, column) - tree_plan(2, stage, column);
  endfunction

  function automatic int final_height(int column);
    if (STAGES == 0) begin
      return initial_height(column);
    end
    return carry_base(STAGES - 1, column)
         + (column > 0 ? tree_plan(1, STAGES - 1, column - 1) + tree_plan(2, STAGES - 1, column - 1) : 0);
  endfunction

  // Bit k of a column at a level of the tree
  function automatic int slot(int level, int column, int k);
    return (level * WIDTH + column) * MAX_HEIGHT + k;
  endfunction

  // The simulator splits the tree into bits, or it sees a loop through it.
  /* verilator lint_off UNDRIVEN */
  /* verilator lint_off UNUSEDSIGNAL */
  logic [(STAGES+1)*WIDTH*MAX_HEIGHT-1:0] tree /* verilator split_var */;
  /* verilator lint_on UNUSEDSIGNAL */
  /* verilator lint_on UNDRIVEN */

  // Recode B into digits
  logic [2*DIGITS:0]  b_padded;
  logic [A_WIDTH+1:0] a_padded;
  logic [DIGITS-1:0]  one;
  logic [DIGITS-1:0]  two;
  logic [DIGITS-1:0]  negative;

  assign b_padded = {(2 * DIGITS - B_WIDTH)'(0), b, 1'b0};
  assign a_padded = {1'b0, a, 1'b0};

  for (genvar i = 0; i < DIGITS; i++) begin : digit
    assign one[i] = b_padded[2*i+1] ^ b_padded[2*i];
    assign two[i] = (b_padded[2*i+2] & ~b_padded[2*i+1] & ~b_padded[2*i])
                  | (~b_padded[2*i+2] & b_padded[2*i+1] & b_padded[2*i]);
    assign negative[i] = b_padded[2*i+2];
  end

  // Place the partial products, negation bits and constant
  for (genvar c = 0; c < WIDTH; c++) begin : column
    for (genvar i = 0; i < DIGITS; i++) begin : row
      localparam int J = c - 2 * i;
      localparam int TO = slot(0, c, rows_below(c, i));
      if (J >= 0 && J <= A_WIDTH && J < row_length(i)) begin : magnitude
        assign tree[TO] = ((one[i] & a_padded[J+1]) | (two[i] & a_padded[J])) ^ negative[i];
      end else if (J == A_WIDTH + 1 && J < row_length(i)) begin : sign
        assign tree[TO] = ~negative[i];
      end
    end
    if (has_negation(c)) begin : negation
      localparam int TO = slot(0, c, rows_below(c, DIGITS));
      assign tree[TO] = negative[c/2];
    end
    if (CONSTANT[c]) begin : constant
      localparam int TO = slot(0, c, initial_height(c) - 1);
      assign tree[TO] = 1'b1;
    end
  end

  // Reduce each column to the Dadda height of the stage
  // Sums stay in their column ahead of the bits that pass, and carries go
  // to the end of the next column.
  for (genvar s = 0; s < STAGES; s++) begin : stage
    for (genvar c = 0; c < WIDTH; c++) begin : column
      localparam int HEIGHT = tree_plan(0, s, c);
      localparam int FULL = tree_plan(1, s, c);
      localparam int HALF = tree_plan(2, s, c);
      localparam int USED = 3 * FULL + 2 * HALF;
      localparam int FROM = slot(s, c, 0);
      localparam int TO = slot(s + 1, c, 0);
      localparam int CARRY_TO = c + 1 < WIDTH ? slot(s + 1, c + 1, carry_base(s, c + 1)) : 0;

      for (genvar k = 0; k < FULL; k++) begin : full_adder
        logic x;
        logic y;
        logic z;
        assign x = tree[FROM + 3*k];
        assign y = tree[FROM + 3*k + 1];
        assign z = tree[FROM + 3*k + 2];
        assign tree[TO + k] = x ^ y ^ z;
        if (c + 1 < WIDTH) begin : carry
          assign tree[CARRY_TO + k] = (x & y) | (z & (x ^ y));
        end
      end

      for (genvar k = 0; k < HALF; k++) begin : half_adder
        logic x;
        logic y;
        assign x = tree[FROM + 3*FULL + 2*k];
        assign y = tree[FROM + 3*FULL + 2*k + 1];
        assign tree[TO + FULL + k] = x ^ y;
        if (c + 1 < WIDTH) begin : carry
          assign tree[CARRY_TO + FULL + k] = x & y;
        end
      end

      for (genvar k = USED; k < HEIGHT; k++) begin : pass
        assign tree[TO + FULL + HALF + k - USED] = tree[FROM + k];
      end
    end
  end

  // Read the two rows that remain
  logic [WIDTH-1:0] sum_row;
  logic [WIDTH-1:0] carry_row;

  for (genvar c = 0; c < WIDTH; c++) begin : last
    localparam int HEIGHT = final_height(c);
    localparam int FROM = slot(STAGES, c, 0);
    if (HEIGHT > 0) begin : sum_bit
      assign sum_row[c] = tree[FROM];
    end else begin : no_sum_bit
      assign sum_row[c] = 1'b0;
    end
    if (HEIGHT > 1) begin : carry_bit
      assign carry_row[c] = tree[FROM + 1];
    end else begin : no_carry_bit
      assign carry_row[c] = 1'b0;
    end
  end

  // Add the rows when asked
  if (SUMMED) begin : summed
    margay_prefix_adder #(
      .WIDTH(WIDTH)
    ) u_adder (
      .a(sum_row),
      .b(carry_row),
      .sum(sum_word)
    );
    assign carry_word = '0;
  end else begin : carry_save
    assign sum_word = sum_row;
    assign carry_word = carry_row;
  end

endmodule
