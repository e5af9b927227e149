// Behavioural models of the kit cells that the RTL instantiates, written from their Liberty functions.

// CLOCK GATE
// The enable latch is open while CLK is low (statetable IQ = ENA | SE), and GCLK = CLK & IQ.
module ICGx2_ASAP7_75t_L (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  reg enable_latch;

  // verilator lint_off LATCH
  always @(CLK or ENA or SE) begin
    if (!CLK)
      enable_latch = ENA | SE;
  end
  // verilator lint_on LATCH

  assign GCLK = CLK & enable_latch;

endmodule
