// Line input register, slot allocation and the write port of the line macros.
module kwb_part_ingress #(
  parameter int LINES = 64
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_mode,

  // LINES
  input  logic          in_valid,
  input  logic [23:2]   in_addr,
  input  logic [255:0]  in_data,
  input  logic [31:0]   in_be,
  output logic          in_ready,

  // P0
  output logic          p0_valid,
  output logic [23:2]   p0_addr,
  output logic          p0_full,
  output logic [5:0]    p0_slot,

  // FETCH RETURNS
  input  logic          rr_valid,
  input  logic          rr_fetch,
  input  logic [255:0]  rr_data,
  input  logic          fill_valid,
  input  logic [5:0]    fill_slot,
  input  logic [31:0]   fill_be,

  // DRAINS
  input  logic          remove_valid,     // drain picked in this cycle
  input  logic          freed_valid,      // its slot, one cycle later
  input  logic [5:0]    freed_slot,

  // MACRO WRITE PORT
  output logic          write_enable,
  output logic [5:0]    write_address,
  output logic [255:0]  write_data,
  output logic [255:0]  write_mask,
  output logic [63:0]   meta_write_data,
  output logic [63:0]   meta_write_mask,

  output logic [6:0]    lines_pending
);

  // P0 REGISTER
  logic         p0_clk;
  logic [255:0] p0_data;
  logic [31:0]  p0_be;

  kwb_clock_gate u_p0_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (test_mode),
    .gated_clk   (p0_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      p0_valid <= 1'b0;
    else
      p0_valid <= in_valid;
  end

  always_ff @(posedge p0_clk) begin
    p0_addr <= in_addr;
    p0_data <= in_data;
    p0_be <= in_be;
  end

  assign p0_full = p0_be == '1;

  // FREE LIST
  // The slot for the next line is chosen one cycle ahead, so P0 takes it from a register.
  logic [LINES-1:0] free;
  logic [LINES-1:0] free_unused;
  logic [LINES-1:0] free_next;
  logic [5:0]       first_free;

  always_comb begin
    free_unused = free;
    if (p0_valid)
      free_unused[p0_slot] = 1'b0;
    free_next = free_unused;
    if (freed_valid)
      free_next[freed_slot] = 1'b1;
    first_free = freed_slot;
    for (int i = LINES - 1; i >= 0; i--)
      if (free_unused[i])
        first_free = 6'(i);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free <= '1;
      p0_slot <= '0;
    end else begin
      free <= free_next;
      p0_slot <= first_free;
    end
  end

  // OCCUPANCY AND READY
  // A grant now brings a line into P0 two cycles later, behind the line on the input now and the one
  // that the previous grant may bring. The freed slot is added last, to keep the pick path short.
  // A fetch return takes the write port in the cycle that the withheld grant would have used.
  logic [8:0] held_worst;
  logic       room;

  always_comb begin
    held_worst = 9'(lines_pending) + 9'(p0_valid) + 9'(in_valid) + 9'(in_ready);
    room = remove_valid ? (held_worst <= 9'(LINES)) : (held_worst < 9'(LINES));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lines_pending <= '0;
      in_ready <= 1'b0;
    end else begin
      lines_pending <= lines_pending + 7'(p0_valid) - 7'(remove_valid);
      in_ready <= !(rr_valid && rr_fetch) && room;
    end
  end

  // FETCH RETURN DATA
  // Three stages carry the old line to the cycle in which in_ready has kept P0 empty.
  logic         return_load;
  logic         return1_load;
  logic         return2_load;
  logic         return1_clk;
  logic         return2_clk;
  logic         return3_clk;
  logic [255:0] return1_data;
  logic [255:0] return2_data;
  logic [255:0] return3_data;

  assign return_load = rr_valid && rr_fetch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return1_load <= 1'b0;
      return2_load <= 1'b0;
    end else begin
      return1_load <= return_load;
      return2_load <= return1_load;
    end
  end

  kwb_clock_gate u_return1_gate (
    .clk         (clk),
    .enable      (return_load),
    .test_enable (test_mode),
    .gated_clk   (return1_clk)
  );

  kwb_clock_gate u_return2_gate (
    .clk         (clk),
    .enable      (return1_load),
    .test_enable (test_mode),
    .gated_clk   (return2_clk)
  );

  kwb_clock_gate u_return3_gate (
    .clk         (clk),
    .enable      (return2_load),
    .test_enable (test_mode),
    .gated_clk   (return3_clk)
  );

  always_ff @(posedge return1_clk)
    return1_data <= rr_data;

  always_ff @(posedge return2_clk)
    return2_data <= return1_data;

  always_ff @(posedge return3_clk)
    return3_data <= return2_data;

  // WRITE PORT
  // A fill writes the bytes whose enable is 0, so the line becomes the merge of both.
  always_comb begin
    write_enable = p0_valid || fill_valid;
    write_address = fill_valid ? fill_slot : p0_slot;
    write_data = fill_valid ? return3_data : p0_data;
    for (int i = 0; i < 32; i++)
      write_mask[8*i +: 8] = {8{!(fill_valid && fill_be[i])}};
    meta_write_data = {10'b0, p0_addr, p0_be};
    meta_write_mask = {10'b0, 54'h3F_FFFF_FFFF_FFFF};
  end

endmodule
