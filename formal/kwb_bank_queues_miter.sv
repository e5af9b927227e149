// Miter of the bank queues and a mutated copy, which must agree on every output after a common reset.
module kwb_bank_queues_miter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         insert_valid,
  input  logic [5:0]   insert_slot,
  input  logic [3:0]   insert_bank,
  input  logic         insert_full,
  input  logic [15:0]  insert_mask,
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
  input  logic [31:0]  capture_be,
  input  logic         return_valid,
  input  logic [5:0]   return_slot
);

  // ORIGINAL
  logic        original_append_valid;
  logic [5:0]  original_append_slot;
  logic [5:0]  original_link_slot;
  logic [5:0]  original_state_slot;
  logic        original_pick_valid;
  logic        original_pick_fetch;
  logic [5:0]  original_pick_slot;
  logic [3:0]  original_pick_bank;
  logic        original_freed_valid;
  logic [5:0]  original_freed_slot;
  logic        original_fill_valid;
  logic [5:0]  original_fill_slot;
  logic [31:0] original_fill_be;
  logic        original_stale_fetch;

  kwb_part_bank_queues u_original (
    .*,
    .append_valid (original_append_valid),
    .append_slot  (original_append_slot),
    .link_slot    (original_link_slot),
    .state_slot   (original_state_slot),
    .pick_valid   (original_pick_valid),
    .pick_fetch   (original_pick_fetch),
    .pick_slot    (original_pick_slot),
    .pick_bank    (original_pick_bank),
    .freed_valid  (original_freed_valid),
    .freed_slot   (original_freed_slot),
    .fill_valid   (original_fill_valid),
    .fill_slot    (original_fill_slot),
    .fill_be      (original_fill_be),
    .stale_fetch  (original_stale_fetch)
  );

  // MUTANT
  logic        mutant_append_valid;
  logic [5:0]  mutant_append_slot;
  logic [5:0]  mutant_link_slot;
  logic [5:0]  mutant_state_slot;
  logic        mutant_pick_valid;
  logic        mutant_pick_fetch;
  logic [5:0]  mutant_pick_slot;
  logic [3:0]  mutant_pick_bank;
  logic        mutant_freed_valid;
  logic [5:0]  mutant_freed_slot;
  logic        mutant_fill_valid;
  logic [5:0]  mutant_fill_slot;
  logic [31:0] mutant_fill_be;
  logic        mutant_stale_fetch;

  kwb_part_bank_queues_mutant u_mutant (
    .*,
    .append_valid (mutant_append_valid),
    .append_slot  (mutant_append_slot),
    .link_slot    (mutant_link_slot),
    .state_slot   (mutant_state_slot),
    .pick_valid   (mutant_pick_valid),
    .pick_fetch   (mutant_pick_fetch),
    .pick_slot    (mutant_pick_slot),
    .pick_bank    (mutant_pick_bank),
    .freed_valid  (mutant_freed_valid),
    .freed_slot   (mutant_freed_slot),
    .fill_valid   (mutant_fill_valid),
    .fill_slot    (mutant_fill_slot),
    .fill_be      (mutant_fill_be),
    .stale_fetch  (mutant_stale_fetch)
  );

  // REGISTER COMPARISON
  logic        same_registers;
  logic        same_heads;            // heads and read holds of every bank but bank 2
  logic        same_bank2_head;
  logic [15:0] same_fetch_be;

  for (genvar b = 0; b < 16; b++) begin : g_fetch_be
    assign same_fetch_be[b] = u_original.g_fetch[b].be == u_mutant.g_fetch[b].be;
  end

  always_comb begin
    same_registers =
      u_original.count == u_mutant.count &&
      u_original.second == u_mutant.second &&
      u_original.tail == u_mutant.tail &&
      u_original.second_full == u_mutant.second_full &&
      u_original.second_mask == u_mutant.second_mask &&
      u_original.bank_ready == u_mutant.bank_ready &&
      u_original.fetch_ready == u_mutant.fetch_ready &&
      u_original.fetch_wait == u_mutant.fetch_wait &&
      u_original.fetch_accepted == u_mutant.fetch_accepted &&
      u_original.recent_fetch_valid == u_mutant.recent_fetch_valid &&
      u_original.recent_fetch_bank == u_mutant.recent_fetch_bank &&
      u_original.refresh_valid == u_mutant.refresh_valid &&
      u_original.refresh_bank == u_mutant.refresh_bank &&
      u_original.refresh_slot == u_mutant.refresh_slot &&
      u_original.credits == u_mutant.credits &&
      u_original.pick_allowed == u_mutant.pick_allowed &&
      u_original.priority_mask == u_mutant.priority_mask &&
      u_original.freed_valid == u_mutant.freed_valid &&
      u_original.freed_slot == u_mutant.freed_slot &&
      u_original.return1_valid == u_mutant.return1_valid &&
      u_original.return1_slot == u_mutant.return1_slot &&
      u_original.fill2_valid == u_mutant.fill2_valid &&
      u_original.fill2_slot == u_mutant.fill2_slot &&
      u_original.fill2_bank == u_mutant.fill2_bank &&
      u_original.fill_valid == u_mutant.fill_valid &&
      u_original.fill_slot == u_mutant.fill_slot &&
      u_original.fill_bank == u_mutant.fill_bank &&
      u_original.fill_be == u_mutant.fill_be &&
      u_original.stale_fetch == u_mutant.stale_fetch &&
      same_fetch_be == '1;

    same_heads = 1'b1;
    for (int b = 0; b < 16; b++)
      if (b != 2)
        same_heads = same_heads && u_original.head[b] == u_mutant.head[b] &&
                     u_original.head_full[b] == u_mutant.head_full[b] &&
                     u_original.head_mask[b] == u_mutant.head_mask[b] &&
                     u_original.read_hold[b] == u_mutant.read_hold[b];

    same_bank2_head = u_original.head[2] == u_mutant.head[2] &&
                      u_original.head_full[2] == u_mutant.head_full[2] &&
                      u_original.head_mask[2] == u_mutant.head_mask[2] &&
                      u_original.read_hold[2] == u_mutant.read_hold[2];
  end

  // COMMON START
  // Both copies power up in one state, whatever it is, and take reset in the first cycle. The
  // registers without reset keep that state, so outputs are compared only from the second cycle.
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb
    if (!started) begin
      assume (!rst_n);
      assume (same_registers && same_heads && same_bank2_head);
    end

  // PARTITION LIMIT
  // A bank is never given a 65th line, because the partition holds at most 64 (kwb_part_lines).
  always_comb
    if (started && insert_valid)
      assume (u_original.count[insert_bank] < 7'd64);

  // INVARIANTS
  // The copies differ only in the head registers and read hold of bank 2, and only while bank 2 is
  // empty. A search for a trace leaves these out (KWB_PORTS_ONLY), so that it stops at a difference
  // on the ports.
`ifndef KWB_PORTS_ONLY
  always_comb
    if (started) begin
      assert (same_registers);
      assert (same_heads);
      assert (u_original.count[2] == '0 || same_bank2_head);
    end

  kwb_bank_queues_invariants u_original_invariants (
    .started     (started),
    .count       (u_original.count),
    .bank_ready  (u_original.bank_ready),
    .fetch_ready (u_original.fetch_ready),
    .fetch_wait  (u_original.fetch_wait),
    .head_full   (u_original.head_full)
  );

  kwb_bank_queues_invariants u_mutant_invariants (
    .started     (started),
    .count       (u_mutant.count),
    .bank_ready  (u_mutant.bank_ready),
    .fetch_ready (u_mutant.fetch_ready),
    .fetch_wait  (u_mutant.fetch_wait),
    .head_full   (u_mutant.head_full)
  );
`endif

  // PORTS
  always_comb
    if (started) begin
      assert (original_append_valid == mutant_append_valid);
      assert (original_append_slot == mutant_append_slot);
      assert (original_link_slot == mutant_link_slot);
      assert (original_state_slot == mutant_state_slot);
      assert (original_pick_valid == mutant_pick_valid);
      assert (original_pick_fetch == mutant_pick_fetch);
      assert (original_pick_slot == mutant_pick_slot);
      assert (original_pick_bank == mutant_pick_bank);
      assert (original_freed_valid == mutant_freed_valid);
      assert (original_freed_slot == mutant_freed_slot);
      assert (original_fill_valid == mutant_fill_valid);
      assert (original_fill_slot == mutant_fill_slot);
      assert (original_fill_be == mutant_fill_be);
      assert (original_stale_fetch == mutant_stale_fetch);
    end

endmodule
