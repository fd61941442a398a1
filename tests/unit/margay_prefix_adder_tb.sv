// Prefix adder unit testbench
module margay_prefix_adder_tb #(
  parameter int WIDTH = 4,
  parameter int RANDOM_COUNT = 0
);

  logic [WIDTH-1:0] a;
  logic [WIDTH-1:0] b;
  logic [WIDTH-1:0] sum;

  longint unsigned checked = 0;
  longint unsigned errors = 0;

  margay_prefix_adder #(
    .WIDTH(WIDTH)
  ) dut (
    .a(a),
    .b(b),
    .sum(sum)
  );

  // Compare one pair with the plain sum
  task automatic check();
    logic [WIDTH-1:0] expected;
    #1;
    expected = a + b;
    if (sum !== expected) begin
      errors++;
      if (errors < 10) begin
        $display("a %h, b %h: sum %h, expected %h", a, b, sum, expected);
      end
    end
    checked++;
  endtask

  initial begin
    $display("width %0d", WIDTH);

    // Sweep every pair, or carry chains and random pairs
    if (RANDOM_COUNT == 0) begin
      for (longint i = 0; i < (longint'(1) << WIDTH); i++) begin
        for (longint j = 0; j < (longint'(1) << WIDTH); j++) begin
          a = WIDTH'(i);
          b = WIDTH'(j);
          check();
        end
      end
    end else begin
      for (int k = 0; k < WIDTH; k++) begin
        a = '1 >> k;
        b = WIDTH'(1);
        check();
        a = '1;
        b = WIDTH'(1) << k;
        check();
      end
      for (int i = 0; i < RANDOM_COUNT; i++) begin
        a = WIDTH'({$urandom, $urandom});
        b = WIDTH'({$urandom, $urandom});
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
