// The power window comes from +duty_from_ns and +duty_to_ns, which the
// caller reads from the FIGURE lines of a first run of the same test and
// seed, since the bench prints them only once the window has begun.
module duty_count #(
  parameter string GROUP = "gate",
  parameter int    FLOPS = 0
) (
  input logic clk,
  input logic enable
);

  real    from_ns = -1.0;
  real    to_ns = -1.0;
  longint cycles = 0;
  longint high = 0;

  initial begin
    if (!$value$plusargs("duty_from_ns=%f", from_ns) || !$value$plusargs("duty_to_ns=%f", to_ns)) begin
      from_ns = -1.0;
      to_ns = -1.0;
    end
  end

  // the gate's latch passes the enable as it stands just before the edge,
  // which is what this block samples
  always @(posedge clk) begin
    if ($realtime > from_ns && $realtime <= to_ns) begin
      cycles++;
      if (enable === 1'b1)
        high++;
    end
  end

  final
    $display("DUTY %m %s %0d %0d %0d %0.6f", GROUP, FLOPS, cycles, high,
             cycles > 0 ? real'(high) / real'(cycles) : 0.0);

endmodule

bind pbuf_clock_gate duty_count u_duty (
  .clk    (clk),
  .enable (enable)
);
