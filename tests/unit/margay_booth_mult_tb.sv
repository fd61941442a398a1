// Booth multiplier unit testbench
module margay_booth_mult_tb #(
  parameter int               A_WIDTH = 4,
  parameter int               B_WIDTH = 4,
  parameter int               WIDTH = A_WIDTH + B_WIDTH,
  parameter logic [WIDTH-1:0] ADDEND = '0,
  parameter bit               SUMMED = 1'b0,
  parameter int               RANDOM_COUNT = 0
);

  logic [A_WIDTH-1:0] a;
  logic [B_WIDTH-1:0] b;
  logic [WIDTH-1:0]   sum_word;
  logic [WIDTH-1:0]   carry_word;

  longint unsigned checked = 0;
  longint unsigned errors = 0;

  margay_booth_mult #(
    .A_WIDTH(A_WIDTH),
    .B_WIDTH(B_WIDTH),
    .WIDTH(WIDTH),
    .ADDEND(ADDEND),
    .SUMMED(SUMMED)
  ) dut (
    .a(a),
    .b(b),
    .sum_word(sum_word),
    .carry_word(carry_word)
  );

  // Compare one pair with the plain product
  task automatic check();
    logic [WIDTH-1:0] expected;
    logic [WIDTH-1:0] result;
    #1;
    expected = WIDTH'(WIDTH'(a) * WIDTH'(b) + ADDEND);
    result = sum_word + carry_word;
    if (result !== expected || (SUMMED && carry_word !== '0)) begin
      errors++;
      if (errors < 10) begin
        $display("a %0d, b %0d: sum %h carry %h, expected %h", a, b, sum_word, carry_word, expected);
      end
    end
    checked++;
  endtask

  initial begin
    $display("A %0d x B %0d, width %0d, addend %0d, summed %0d", A_WIDTH, B_WIDTH, WIDTH, ADDEND, SUMMED);

    // Sweep every pair, or the corners and random pairs
    if (RANDOM_COUNT == 0) begin
      for (longint i = 0; i < (longint'(1) << A_WIDTH); i++) begin
        for (longint j = 0; j < (longint'(1) << B_WIDTH); j++) begin
          a = A_WIDTH'(i);
          b = B_WIDTH'(j);
          check();
        end
      end
    end else begin
      for (int corner = 0; corner < 16; corner++) begin
        a = corner[0] ? '1 : corner[1] ? A_WIDTH'(1) : '0;
        b = corner[2] ? '1 : corner[3] ? B_WIDTH'(1) : '0;
        check();
      end
      for (int i = 0; i < RANDOM_COUNT; i++) begin
        a = A_WIDTH'({$urandom, $urandom});
        b = B_WIDTH'({$urandom, $urandom});
        check();
      end
    end

    $display("checked %0d pairs, %0d errors", checked, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
