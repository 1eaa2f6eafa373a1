`timescale 1ns/1ps
module fps_divider_tb;

  import fps_pkg::*;

  localparam longint SUM_MIN = -(64'sd1 <<< (SUM_W - 1));
  localparam longint SUM_MAX = (64'sd1 <<< (SUM_W - 1)) - 1;
  localparam longint COUNT_MAX = (64'sd1 <<< COUNT_W) - 1;
  localparam int MAX_CYCLES = 20;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               start = 1'b0;
  logic [SUM_W-1:0]   dividend = '0;
  logic [COUNT_W-1:0] divisor = '0;
  logic               busy;
  logic               done;
  logic [15:0]        quotient;

  int cases = 0;
  int errors = 0;
  int random_cases = 100000;
  int seed = 1;

  fps_divider dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (start),
    .dividend (dividend),
    .divisor  (divisor),
    .busy     (busy),
    .done     (done),
    .quotient (quotient)
  );

  always #0.5 clk = !clk;

  // REFERENCE
  function automatic longint floor_div(longint a, longint b);
    longint q;
    q = a / b;
    if ((a % b != 0) && ((a < 0) != (b < 0))) begin
      q = q - 1;
    end
    return q;
  endfunction

  // ONE DIVISION
  task automatic divide(input longint a, input longint b);
    longint expected;
    int cycles;
    expected = floor_div(a, b);
    @(posedge clk);
    start <= 1'b1;
    dividend <= a[SUM_W-1:0];
    divisor <= b[COUNT_W-1:0];
    @(posedge clk);
    start <= 1'b0;
    dividend <= 'x;
    divisor <= 'x;
    cycles = 0;
    while (!done) begin
      @(posedge clk);
      cycles++;
      if (!done && !busy) begin
        $display("FAIL busy low before done: %0d / %0d after %0d cycles", a, b, cycles);
        errors++;
        return;
      end
      if (cycles > MAX_CYCLES) begin
        $display("FAIL no done: %0d / %0d", a, b);
        errors++;
        return;
      end
    end
    cases++;
    if (busy) begin
      $display("FAIL busy with done: %0d / %0d", a, b);
      errors++;
    end
    if ($signed(quotient) != expected) begin
      if (errors < 20) begin
        $display("FAIL %0d / %0d: got %0d, expected %0d", a, b, $signed(quotient), expected);
      end
      errors++;
    end
    @(posedge clk);
    if (done) begin
      $display("FAIL done longer than one cycle: %0d / %0d", a, b);
      errors++;
    end
  endtask

  // A case is valid when the dividend fits in SUM_W bits and its mean fits 16 bits.
  task automatic divide_if_valid(input longint a, input longint b);
    longint q;
    if (b < 1 || b > COUNT_MAX || a < SUM_MIN || a > SUM_MAX) begin
      return;
    end
    q = floor_div(a, b);
    if (q < -32768 || q > 32767) begin
      return;
    end
    divide(a, b);
  endtask

  // RANDOM OPERANDS
  function automatic longint random_divisor();
    int kind;
    kind = $urandom_range(3);
    case (kind)
      0: return longint'($urandom_range(16, 1));
      1: return longint'($urandom_range(1024, 1));
      2: return longint'($urandom_range(1 << 20, 1));
      default: return longint'($urandom_range(int'(COUNT_MAX), 1));
    endcase
  endfunction

  initial begin
    longint divisors [$];
    longint quotients [$];
    longint b;
    longint q;
    longint a;
    void'($value$plusargs("cases=%d", random_cases));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    repeat (4) @(posedge clk);
    if (busy || done || quotient != 16'd0) begin
      $display("FAIL outputs not cleared by reset");
      errors++;
    end
    rst_n <= 1'b1;
    @(posedge clk);

    // NAMED CASES
    divide(-7, 2);
    divide(-8, 2);
    divide(7, 2);
    divide(8, 2);
    divide(-1, 3);
    divide(1, 3);
    divide(0, 1);
    divide(0, COUNT_MAX);
    divide(-1, 1);
    divide(32767, 1);
    divide(-32768, 1);
    divide(32767 * ((64'sd1 << 20) - 1), (64'sd1 << 20) - 1);
    divide(-32768 * ((64'sd1 << 20) - 1), (64'sd1 << 20) - 1);
    divide(SUM_MIN, 64'sd1 << 20);
    divide(SUM_MAX, 64'sd1 << 20);
    divide(SUM_MAX, COUNT_MAX);
    divide(SUM_MIN, COUNT_MAX);
    divide(SUM_MIN + 1, COUNT_MAX);
    divide(-1, COUNT_MAX);

    // SIGN AND ROUNDING EDGES
    // Every quotient near zero and near both limits, with the remainder at
    // zero, one and its largest value, for divisors of every size.
    for (int i = 1; i <= 40; i++) begin
      divisors.push_back(i);
    end
    for (int i = 1; i < COUNT_W; i++) begin
      divisors.push_back((64'sd1 << i) - 1);
      divisors.push_back(64'sd1 << i);
      divisors.push_back((64'sd1 << i) + 1);
    end
    for (int i = -4; i <= 4; i++) begin
      quotients.push_back(i);
      quotients.push_back(-32768 + 4 + i);
      quotients.push_back(32767 - 4 + i);
    end
    foreach (divisors[i]) begin
      b = divisors[i];
      foreach (quotients[j]) begin
        q = quotients[j];
        divide_if_valid(q * b, b);
        divide_if_valid(q * b + 1, b);
        divide_if_valid(q * b + b - 1, b);
        divide_if_valid(q * b - 1, b);
      end
    end

    // SMALL OPERANDS, EXHAUSTIVE
    for (longint bb = 1; bb <= 24; bb++) begin
      for (longint aa = -100; aa <= 100; aa++) begin
        divide(aa, bb);
      end
    end
    $display("edge cases: %0d", cases);

    // RANDOM MEANS
    for (int n = 0; n < random_cases; n++) begin
      b = random_divisor();
      q = longint'($urandom_range(65535)) - 32768;
      a = q * b + longint'($urandom_range(int'(b - 1)));
      divide_if_valid(a, b);
    end

    // RESTART WHILE BUSY
    @(posedge clk);
    start <= 1'b1;
    dividend <= 36'h7_0000_0000;
    divisor <= 21'd1;
    @(posedge clk);
    start <= 1'b0;
    repeat (5) @(posedge clk);
    divide(-12345, 7);

    $display("divider cases: %0d, errors: %0d", cases, errors);
    if (errors == 0) begin
      $display("PASS fps_divider");
    end else begin
      $display("FAIL fps_divider");
    end
    $finish;
  end

endmodule
