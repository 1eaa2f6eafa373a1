// Behavioural stand-in for fps_divider, for the bucket manager unit test only.
// Follows the divider contract of the unit boundary note ("Divider") with a random
// latency of 1 to 20 cycles.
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

  int     cnt;
  longint q;
  longint dd;
  longint dv;

  always @(posedge clk) begin
    done <= 1'b0;
    if (!rst_n) begin
      busy <= 1'b0;
      cnt  <= 0;
    end else if (start) begin
      if (busy) $error("divider: start while busy");
      busy <= 1'b1;
      cnt  <= $urandom_range(1, 20);
      dd    = longint'($signed(dividend));
      dv    = longint'(divisor);
      if (dv <= 0) $error("divider: divisor %0d", dv);
      q = dd / dv;
      if ((dd % dv != 0) && (dd < 0)) q = q - 1;
      if (q > 32767 || q < -32768) $error("divider: quotient %0d out of range", q);
    end else if (busy) begin
      cnt <= cnt - 1;
      if (cnt == 1) begin
        busy     <= 1'b0;
        done     <= 1'b1;
        quotient <= q[15:0];
      end
    end
  end

endmodule
