// Pending read table with the R0 register, retirement by tag and the search of new lines.
module kwb_part_read_table (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // READS
  input  logic         rq_valid,
  input  logic [23:2]  rq_addr,
  input  logic [5:0]   rq_tag,
  output logic         rq_ready,
  output logic         r0_valid,
  output logic [23:2]  r0_addr,
  output logic [5:0]   r0_tag,

  // READ RETURNS
  input  logic         return_valid,
  input  logic [5:0]   return_tag,
  output logic [15:0]  retire,
  output logic         stale_read,

  // SEARCH BY THE LINE IN P0
  input  logic [23:2]  search_addr,
  output logic [15:0]  search_mask,

  output logic [4:0]   reads_pending
);

  // ENTRIES
  logic [15:0] valid;
  logic [15:0] older [16];    // bit j set when entry j was allocated before this entry
  logic [15:0] r0_entry;

  // ALLOCATION
  logic [15:0] allocate;
  logic        allocate_any;

  always_comb begin
    allocate = '0;
    for (int k = 15; k >= 0; k--)
      if (!valid[k])
        allocate = 16'(1) << k;
    allocate_any = rq_valid && (allocate != '0);
  end

  // RETURN REGISTER
  logic       return1_valid;
  logic [5:0] return1_tag;

  always_ff @(posedge clk) begin
    if (!rst_n)
      return1_valid <= 1'b0;
    else
      return1_valid <= return_valid;
    return1_tag <= return_tag;
  end

  // ENTRY COMPARES
  logic [15:0] tag_equal;
  logic [15:0] return_equal;
  logic [15:0] addr_equal;

  // RETIREMENT
  // Two pending reads with one tag are a protocol error, and then only the oldest retires.
  logic [15:0] tag_match;

  always_comb begin
    for (int k = 0; k < 16; k++)
      tag_match[k] = return1_valid && valid[k] && tag_equal[k];
    for (int k = 0; k < 16; k++)
      retire[k] = tag_match[k] && ((tag_match & older[k]) == '0);
  end

  // SEARCH
  // The read in R0 is younger than the line in P0, and a read that retires now no longer holds the line.
  always_comb
    for (int k = 0; k < 16; k++)
      search_mask[k] = valid[k] && !retire[k] && !(r0_valid && r0_entry[k]) && addr_equal[k];

  // TABLE UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n)
      valid <= '0;
    else
      valid <= (valid & ~retire) | (allocate_any ? allocate : '0);
  end

  for (genvar k = 0; k < 16; k++) begin : g_entry
    logic        entry_clk;
    logic [23:2] addr;
    logic [5:0]  tag;

    kwb_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (allocate_any && allocate[k]),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      addr <= rq_addr;
      tag <= rq_tag;
    end

    assign tag_equal[k] = tag == return1_tag;
    assign return_equal[k] = tag == return_tag;
    assign addr_equal[k] = addr == search_addr;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      for (int k = 0; k < 16; k++)
        older[k] <= '0;
    else if (allocate_any)
      for (int k = 0; k < 16; k++)
        if (allocate[k])
          older[k] <= valid & ~retire;
        else
          older[k] <= older[k] & ~allocate;
  end

  // R0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r0_valid <= 1'b0;
      r0_entry <= '0;
    end else begin
      r0_valid <= rq_valid;
      r0_entry <= allocate_any ? allocate : '0;
    end
    r0_addr <= rq_addr;
    r0_tag <= rq_tag;
  end

  // OCCUPANCY AND READY
  // A read granted now enters R0 two edges later, after a read that the open grant of this cycle
  // may still bring. The read steering keeps a grant that it leaves unused open for the next
  // cycle, so grant_open here must follow the same rule as its copy there.
  // A return on the input now retires its read at the next edge, so its entry is counted as
  // free already. Entries that match the return in the register are left out, because a
  // repeated return would find them gone.
  logic [4:0] pending_next;
  logic       grant_open;
  logic       grant_open_q;
  logic       retire_next;

  always_comb
    pending_next = reads_pending + 5'(allocate_any) - 5'(retire != '0);

  assign grant_open = rq_ready | (grant_open_q & ~rq_valid);
  assign retire_next = return_valid && ((valid & ~tag_match & return_equal) != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reads_pending <= '0;
      rq_ready <= 1'b0;
      grant_open_q <= 1'b0;
      stale_read <= 1'b0;
    end else begin
      reads_pending <= pending_next;
      rq_ready <= (6'(pending_next) + 6'(grant_open) - 6'(retire_next)) <= 6'd15;
      grant_open_q <= grant_open;
      stale_read <= return1_valid && (tag_match == '0);
    end
  end

endmodule
