// Verdict stages R1 and R2 behind the address table lookup of the read in R0.
module kwb_part_verdict #(
  parameter int LINES = 64
) (
  input  logic              clk,
  input  logic              rst_n,

  // R0
  input  logic              r0_valid,
  input  logic [23:2]       r0_addr,
  input  logic [5:0]        r0_tag,
  input  logic [LINES-1:0]  lookup_youngest,
  input  logic              p0_valid,
  input  logic [23:2]       p0_addr,
  input  logic [5:0]        p0_slot,

  // R2 VERDICT REGISTER
  output logic              vd_valid,
  output logic [5:0]        vd_tag,
  output logic              vd_hit,
  output logic [5:0]        vd_slot
);

  // R1
  // The line in P0 is older than the read in R0 and younger than every table entry.
  logic             r1_valid;
  logic [5:0]       r1_tag;
  logic [LINES-1:0] r1_youngest;
  logic             r1_line_match;
  logic [5:0]       r1_line_slot;

  always_ff @(posedge clk) begin
    if (!rst_n)
      r1_valid <= 1'b0;
    else
      r1_valid <= r0_valid;
    r1_tag <= r0_tag;
    r1_youngest <= lookup_youngest;
    r1_line_match <= p0_valid && (p0_addr == r0_addr);
    r1_line_slot <= p0_slot;
  end

  logic [5:0] table_slot;

  always_comb begin
    table_slot = '0;
    for (int i = 0; i < LINES; i++)
      if (r1_youngest[i])
        table_slot = table_slot | 6'(i);
  end

  // R2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vd_valid <= 1'b0;
      vd_tag <= '0;
      vd_hit <= 1'b0;
      vd_slot <= '0;
    end else begin
      vd_valid <= r1_valid;
      vd_tag <= r1_tag;
      vd_hit <= r1_line_match || (r1_youngest != '0);
      vd_slot <= r1_line_match ? r1_line_slot : table_slot;
    end
  end

endmodule
