// Divide-by-two register clock, made by gating every other core clock pulse.
module kwb_clock_divider (
  input  logic clk,
  input  logic rst_n,        // synchronous, holds the divided clock low
  input  logic test_mode,    // passes every core clock pulse
  output logic clk_div,
  output logic phase_next    // high when the coming cycle ends with a divided rising edge
);

  logic enable_q;

  // The gate passes the pulse that ends a cycle in which enable_q is high.
  always_ff @(posedge clk) begin
    if (!rst_n)
      enable_q <= 1'b0;
    else
      enable_q <= ~enable_q;
  end

  assign phase_next = test_mode | (rst_n & ~enable_q);

  kwb_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable_q),
    .test_enable (test_mode),
    .gated_clk   (clk_div)
  );

endmodule
