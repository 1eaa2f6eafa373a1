// Serial signed floor division of a coordinate sum by a point count.
module fps_divider
  import fps_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic [SUM_W-1:0]   dividend,
  input  logic [COUNT_W-1:0] divisor,
  output logic               busy,
  output logic               done,
  output logic [15:0]        quotient
);

  // A negative dividend is divided as its ones' complement (-dividend - 1),
  // and the complement of that quotient is the floor, so no correction step
  // is needed. Either way the magnitude quotient of a mean of 16-bit values
  // fits in 15 bits, which sets the number of steps.
  localparam int STEPS = 15;

  // OPERANDS
  logic [SUM_W-1:0]   magnitude;
  logic               negative;
  logic [COUNT_W-1:0] divisor_held;
  logic [COUNT_W-1:0] remainder;
  logic [STEPS-1:0]   bits;
  logic [3:0]         step;

  assign magnitude = dividend ^ {SUM_W{dividend[SUM_W-1]}};

  // ONE RESTORING STEP
  logic [COUNT_W+1:0] difference;
  logic               fits;
  logic [STEPS-1:0]   next_bits;

  assign difference = {1'b0, remainder, bits[STEPS-1]} - {2'b00, divisor_held};
  assign fits = !difference[COUNT_W+1];
  assign next_bits = {bits[STEPS-2:0], fits};

  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= magnitude[COUNT_W+STEPS-1:STEPS];
      bits <= magnitude[STEPS-1:0];
      negative <= dividend[SUM_W-1];
      divisor_held <= divisor;
    end else if (busy) begin
      if (fits) begin
        remainder <= difference[COUNT_W-1:0];
      end else begin
        remainder <= {remainder[COUNT_W-2:0], bits[STEPS-1]};
      end
      bits <= next_bits;
    end
  end

  // CONTROL AND RESULT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      step <= '0;
      quotient <= '0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy <= 1'b1;
        step <= '0;
      end else if (busy) begin
        step <= step + 4'd1;
        if (step == 4'(STEPS - 1)) begin
          busy <= 1'b0;
          done <= 1'b1;
          quotient <= {1'b0, next_bits} ^ {16{negative}};
        end
      end
    end
  end

endmodule
