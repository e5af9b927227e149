// Ingress and bank queues wired as in the partition, to show that no bank is given a 65th line.
module kwb_part_lines (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         in_valid,
  input  logic [23:2]  in_addr,
  input  logic [31:0]  in_be,
  input  logic         rr_valid,
  input  logic         rr_fetch,
  input  logic [5:0]   rr_id,
  input  logic [15:0]  search_mask,
  input  logic [5:0]   link_next,
  input  logic         state_full,
  input  logic [15:0]  state_mask,
  input  logic [15:0]  retire,
  input  logic         read_valid,
  input  logic [3:0]   read_bank,
  input  logic [63:0]  read_match,
  input  logic         read_p0_match,
  input  logic         drain_enable,
  input  logic         dr_credit,
  input  logic         capture_valid,
  input  logic [3:0]   capture_bank,
  input  logic [31:0]  capture_be
);

  // PARTITION WIRING
  logic        in_ready;
  logic        p0_valid;
  logic [23:2] p0_addr;
  logic        p0_full;
  logic [5:0]  p0_slot;
  logic        fill_valid;
  logic [5:0]  fill_slot;
  logic [31:0] fill_be;
  logic        pick_valid;
  logic        pick_fetch;
  logic [3:0]  pick_bank;
  logic        freed_valid;
  logic [5:0]  freed_slot;
  logic [6:0]  lines_pending;

  kwb_part_ingress #(
    .LINES (64)
  ) u_ingress (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .in_valid        (in_valid),
    .in_addr         (in_addr),
    .in_data         ('0),
    .in_be           (in_be),
    .in_ready        (in_ready),
    .p0_valid        (p0_valid),
    .p0_addr         (p0_addr),
    .p0_full         (p0_full),
    .p0_slot         (p0_slot),
    .rr_valid        (rr_valid),
    .rr_fetch        (rr_fetch),
    .rr_data         ('0),
    .fill_valid      (fill_valid),
    .fill_slot       (fill_slot),
    .fill_be         (fill_be),
    .remove_valid    (pick_valid && !pick_fetch),
    .freed_valid     (freed_valid),
    .freed_slot      (freed_slot),
    .write_enable    (),
    .write_address   (),
    .write_data      (),
    .write_mask      (),
    .meta_write_data (),
    .meta_write_mask (),
    .lines_pending   (lines_pending)
  );

  kwb_part_bank_queues u_bank_queues (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .insert_valid  (p0_valid),
    .insert_slot   (p0_slot),
    .insert_bank   (p0_addr[5:2]),
    .insert_full   (p0_full),
    .insert_mask   (search_mask),
    .append_valid  (),
    .append_slot   (),
    .link_slot     (),
    .link_next     (link_next),
    .state_slot    (),
    .state_full    (state_full),
    .state_mask    (state_mask),
    .retire        (retire),
    .read_valid    (read_valid),
    .read_bank     (read_bank),
    .read_match    (read_match),
    .read_p0_match (read_p0_match),
    .drain_enable  (drain_enable),
    .dr_credit     (dr_credit),
    .pick_valid    (pick_valid),
    .pick_fetch    (pick_fetch),
    .pick_slot     (),
    .pick_bank     (pick_bank),
    .freed_valid   (freed_valid),
    .freed_slot    (freed_slot),
    .capture_valid (capture_valid),
    .capture_bank  (capture_bank),
    .capture_be    (capture_be),
    .return_valid  (rr_valid && rr_fetch),
    .return_slot   (rr_id),
    .fill_valid    (fill_valid),
    .fill_slot     (fill_slot),
    .fill_be       (fill_be),
    .stale_fetch   ()
  );

  // START
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb
    if (!started)
      assume (!rst_n);

  // HAND-OVER
  // The steering queue loads a line only in a cycle with in_ready, and it arrives one cycle later.
  logic ready_before;

  always_ff @(posedge clk)
    ready_before <= in_ready;

  always_comb
    if (started && in_valid)
      assume (ready_before);

  // LINE COUNTS
  // Lines held in the banks below each bank, kept from the insert and drain events. A sum of all
  // sixteen queue lengths is too slow for the solver, while each step of this chain adds one bank.
  logic [10:0] below [17];
  logic [10:0] promised;

  always_ff @(posedge clk)
    for (int k = 0; k <= 16; k++)
      if (!rst_n)
        below[k] <= '0;
      else
        below[k] <= below[k] + 11'(p0_valid && 5'(p0_addr[5:2]) < 5'(k))
                    - 11'(pick_valid && !pick_fetch && 5'(pick_bank) < 5'(k));

  always_comb
    promised = 11'(lines_pending) + 11'(p0_valid) + 11'(in_valid) + 11'(in_ready);

  always_comb
    if (started) begin
      assert (below[0] == '0);
      for (int k = 0; k < 16; k++) begin
        assert (below[k + 1] == below[k] + 11'(u_bank_queues.count[k]));
        assert (below[k] <= below[k + 1]);
      end
      assert (below[16] == 11'(lines_pending));
      assert (promised <= 11'd64);
      assert (!p0_valid || u_bank_queues.count[p0_addr[5:2]] < 7'd64);
    end

  kwb_bank_queues_invariants u_invariants (
    .started     (started),
    .count       (u_bank_queues.count),
    .bank_ready  (u_bank_queues.bank_ready),
    .fetch_ready (u_bank_queues.fetch_ready),
    .fetch_wait  (u_bank_queues.fetch_wait),
    .head_full   (u_bank_queues.head_full)
  );

endmodule
