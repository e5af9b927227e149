// Sixteen bank queues of slots with registered head readiness, the bank pick, drain credits and fetch tracking.
module kwb_part_bank_queues (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // INSERT FROM P0
  input  logic         insert_valid,
  input  logic [5:0]   insert_slot,
  input  logic [3:0]   insert_bank,
  input  logic         insert_full,
  input  logic [15:0]  insert_mask,
  output logic         append_valid,
  output logic [5:0]   append_slot,

  // ADDRESS TABLE WALK
  output logic [5:0]   link_slot,
  input  logic [5:0]   link_next,
  output logic [5:0]   state_slot,
  input  logic         state_full,
  input  logic [15:0]  state_mask,
  input  logic [15:0]  retire,

  // READ ENTERING R0
  input  logic         read_valid,
  input  logic [3:0]   read_bank,
  input  logic [63:0]  read_match,       // slots whose line is to the read's address
  input  logic         read_p0_match,    // the line in P0 is to the read's address

  // PICK
  input  logic         drain_enable,
  input  logic         dr_credit,
  output logic         pick_valid,
  output logic         pick_fetch,
  output logic [5:0]   pick_slot,
  output logic [3:0]   pick_bank,
  output logic         freed_valid,      // slot of the drain picked in the previous cycle
  output logic [5:0]   freed_slot,

  // FETCH RETURNS
  input  logic         capture_valid,    // byte enables of a fetch, read in D1
  input  logic [3:0]   capture_bank,
  input  logic [31:0]  capture_be,
  input  logic         return_valid,
  input  logic [5:0]   return_slot,
  output logic         fill_valid,       // the return is written in this cycle
  output logic [5:0]   fill_slot,
  output logic [31:0]  fill_be,
  output logic         stale_fetch
);

  // BANK STATE
  logic [6:0]  count [16];
  logic [5:0]  head [16];
  logic [5:0]  second [16];
  logic [5:0]  tail [16];
  logic [15:0] head_full;
  logic [15:0] head_mask [16];
  logic [15:0] second_full;
  logic [15:0] second_mask [16];
  logic [15:0] bank_ready;                // head can drain or fetch
  logic [15:0] read_hold;                 // head would drain to the address of the read in R0
  logic [15:0] fetch_ready;
  logic [15:0] fetch_wait;                // fetch picked, return not yet written
  logic [15:0] fetch_accepted;            // return on its way to the write port

  // A pop leaves the new second's state in the table, and it is read there in the next cycle.
  logic        refresh_valid;
  logic [3:0]  refresh_bank;
  logic [5:0]  refresh_slot;

  // CREDITS AND ENABLE
  logic [5:0]  credits;
  logic [6:0]  credit_sum;
  logic        pick_allowed;

  always_comb
    credit_sum = 7'(credits) + 7'(dr_credit) - 7'(pick_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= '0;
      pick_allowed <= 1'b0;
    end else begin
      credits <= (credit_sum > 7'd63) ? 6'd63 : 6'(credit_sum);
      pick_allowed <= drain_enable && (dr_credit || credits > 6'd1 || (credits == 6'd1 && !pick_valid));
    end
  end

  // ROUND-ROBIN PICK
  // Both priority searches run in parallel on registered requests, to keep the pick loop short.
  logic [15:0] request;
  logic [15:0] request_high;
  logic [15:0] first_high;
  logic [15:0] first_any;
  logic [15:0] pick_onehot;
  logic [15:0] priority_mask;     // banks after the last pick
  logic [15:0] priority_next;
  logic [5:0]  pick_second;

  always_comb begin
    request = bank_ready & ~read_hold & {16{pick_allowed}};
    request_high = request & priority_mask;
    for (int b = 0; b < 16; b++) begin
      first_high[b] = request_high[b] && ((request_high & ((16'(1) << b) - 16'(1))) == '0);
      first_any[b] = request[b] && ((request & ((16'(1) << b) - 16'(1))) == '0);
    end
    pick_onehot = (request_high != '0) ? first_high : first_any;
    for (int b = 0; b < 16; b++)
      priority_next[b] = (pick_onehot & ((16'(1) << b) - 16'(1))) != '0;
    pick_valid = request != '0;
    pick_fetch = (pick_onehot & fetch_ready) != '0;
    pick_bank = '0;
    pick_slot = '0;
    pick_second = '0;
    for (int b = 0; b < 16; b++)
      if (pick_onehot[b]) begin
        pick_bank = pick_bank | 4'(b);
        pick_slot = pick_slot | head[b];
        pick_second = pick_second | second[b];
      end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      priority_mask <= '0;
    else if (pick_valid)
      priority_mask <= priority_next;
  end

  // The slot of a drain is released from a register, so the pick does not reach the slot decoders.
  always_ff @(posedge clk) begin
    if (!rst_n)
      freed_valid <= 1'b0;
    else
      freed_valid <= pick_valid && !pick_fetch;
    freed_slot <= pick_slot;
  end

  // TABLE WALK
  assign link_slot = pick_second;
  assign state_slot = refresh_slot;

  // APPEND TO THE TAIL
  always_comb begin
    append_valid = 1'b0;
    append_slot = '0;
    for (int b = 0; b < 16; b++)
      if (insert_bank == 4'(b)) begin
        append_valid = insert_valid && (count[b] != '0);
        append_slot = tail[b];
      end
  end

  // FETCHES TOO RECENT FOR A RETURN
  // A fetch is outstanding only for returns presented after the cycle in which it is on drN. It
  // reaches drN three cycles after the pick (D1, D2, south port register), and a return reaches
  // the compare two cycles after its port (south port register, return1), so the compare ignores
  // a fetch in the five cycles after its pick.
  logic [4:0]      recent_fetch_valid;
  logic [4:0][3:0] recent_fetch_bank;
  logic [15:0]     fetch_recent;

  always_ff @(posedge clk) begin
    if (!rst_n)
      recent_fetch_valid <= '0;
    else
      recent_fetch_valid <= {recent_fetch_valid[3:0], pick_valid && pick_fetch};
    recent_fetch_bank <= {recent_fetch_bank[3:0], pick_bank};
  end

  always_comb begin
    fetch_recent = '0;
    for (int k = 0; k < 5; k++)
      if (recent_fetch_valid[k])
        fetch_recent = fetch_recent | (16'(1) << recent_fetch_bank[k]);
  end

  // FETCH RETURN, STAGE 1
  logic        return1_valid;
  logic [5:0]  return1_slot;
  logic [15:0] return_match;
  logic        return_accept;
  logic [3:0]  return_bank;

  always_ff @(posedge clk) begin
    if (!rst_n)
      return1_valid <= 1'b0;
    else
      return1_valid <= return_valid;
    return1_slot <= return_slot;
  end

  always_comb begin
    return_bank = '0;
    for (int b = 0; b < 16; b++) begin
      return_match[b] = return1_valid && fetch_wait[b] && !fetch_recent[b] && !fetch_accepted[b] &&
                        (head[b] == return1_slot);
      if (return_match[b])
        return_bank = return_bank | 4'(b);
    end
    return_accept = return_match != '0;
  end

  // BYTE ENABLES OF THE FETCHING HEADS
  logic [31:0] fetch_be [16];

  for (genvar b = 0; b < 16; b++) begin : g_fetch
    logic        capture_clk;
    logic [31:0] be;

    kwb_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (capture_valid && capture_bank == 4'(b)),
      .test_enable (test_mode),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk)
      be <= capture_be;

    assign fetch_be[b] = be;
  end

  // FETCH RETURN, STAGES 2 AND 3
  logic        fill2_valid;
  logic [5:0]  fill2_slot;
  logic [3:0]  fill2_bank;
  logic [3:0]  fill_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill2_valid <= 1'b0;
      fill_valid <= 1'b0;
      stale_fetch <= 1'b0;
    end else begin
      fill2_valid <= return_accept;
      fill_valid <= fill2_valid;
      stale_fetch <= return1_valid && !return_accept;
    end
    fill2_slot <= return1_slot;
    fill2_bank <= return_bank;
    fill_slot <= fill2_slot;
    fill_bank <= fill2_bank;
    fill_be <= fetch_be[fill2_bank];
  end

  // BANK EVENTS
  logic [15:0] insert_here;
  logic [15:0] pop;
  logic [15:0] fetch_start;
  logic [15:0] fill;
  logic [15:0] stale;

  always_comb
    for (int b = 0; b < 16; b++) begin
      insert_here[b] = insert_valid && (insert_bank == 4'(b));
      pop[b] = pick_valid && !pick_fetch && pick_onehot[b];
      fetch_start[b] = pick_valid && pick_fetch && pick_onehot[b];
      fill[b] = fill_valid && (fill_bank == 4'(b));
      stale[b] = refresh_valid && (refresh_bank == 4'(b));
    end

  // QUEUE LENGTH
  logic [15:0] empty;
  logic [15:0] single;
  logic [15:0] pair;
  logic [15:0] head_takes_insert;
  logic [15:0] second_takes_insert;
  logic [15:0] occupied_next;
  logic        refresh_next;

  always_comb begin
    refresh_next = 1'b0;
    for (int b = 0; b < 16; b++) begin
      empty[b] = count[b] == 7'd0;
      single[b] = count[b] == 7'd1;
      pair[b] = count[b] == 7'd2;
      head_takes_insert[b] = insert_here[b] && (empty[b] || (single[b] && pop[b]));
      second_takes_insert[b] = insert_here[b] && ((single[b] && !pop[b]) || (pair[b] && pop[b]));
      occupied_next[b] = !(empty[b] && !insert_here[b]) && !(single[b] && pop[b] && !insert_here[b]);
      // a pop from three or more moves the second's link into the second position
      if (pop[b] && !empty[b] && !single[b] && !pair[b])
        refresh_next = 1'b1;
    end
  end

  // NEXT BANK STATE
  // Readiness of the head, the second and the inserted line is formed before the pick, which only selects.
  logic [6:0]  count_next [16];
  logic [5:0]  head_next [16];
  logic [5:0]  second_next [16];
  logic [5:0]  tail_next [16];
  logic [15:0] head_full_now;
  logic [15:0] head_full_next;
  logic [15:0] head_mask_next [16];
  logic [15:0] second_full_now;
  logic [15:0] second_mask_now [16];
  logic [15:0] second_full_next;
  logic [15:0] second_mask_next [16];
  logic [15:0] fetch_wait_next;
  logic [15:0] head_clear;
  logic [15:0] second_clear;
  logic        insert_clear;
  logic [15:0] bank_ready_next;
  logic [15:0] fetch_ready_next;

  always_comb begin
    insert_clear = insert_mask == '0;
    for (int b = 0; b < 16; b++) begin
      head_full_now[b] = head_full[b] || fill[b];
      second_full_now[b] = stale[b] ? state_full : second_full[b];
      second_mask_now[b] = stale[b] ? state_mask : second_mask[b];
      head_clear[b] = (head_mask[b] & ~retire) == '0;
      second_clear[b] = (second_mask_now[b] & ~retire) == '0;

      count_next[b] = count[b] + 7'(insert_here[b]) - 7'(pop[b]);
      head_next[b] = head[b];
      second_next[b] = second[b];
      tail_next[b] = insert_here[b] ? insert_slot : tail[b];
      head_full_next[b] = head_full_now[b];
      head_mask_next[b] = head_mask[b] & ~retire;
      second_full_next[b] = second_full_now[b];
      second_mask_next[b] = second_mask_now[b] & ~retire;
      fetch_wait_next[b] = (fetch_wait[b] || fetch_start[b]) && !fill[b];
      bank_ready_next[b] = head_full_now[b] ? head_clear[b] : !fetch_wait_next[b];
      fetch_ready_next[b] = !head_full_now[b] && !fetch_wait_next[b];

      if (pop[b]) begin
        head_next[b] = second[b];
        head_full_next[b] = second_full_now[b];
        head_mask_next[b] = second_mask_now[b] & ~retire;
        second_next[b] = link_next;
        bank_ready_next[b] = !second_full_now[b] || second_clear[b];
        fetch_ready_next[b] = !second_full_now[b];
      end

      if (head_takes_insert[b]) begin
        head_next[b] = insert_slot;
        head_full_next[b] = insert_full;
        head_mask_next[b] = insert_mask;
        bank_ready_next[b] = !insert_full || insert_clear;
        fetch_ready_next[b] = !insert_full;
      end

      if (second_takes_insert[b]) begin
        second_next[b] = insert_slot;
        second_full_next[b] = insert_full;
        second_mask_next[b] = insert_mask;
      end

      bank_ready_next[b] = bank_ready_next[b] && occupied_next[b];
      fetch_ready_next[b] = fetch_ready_next[b] && occupied_next[b];
    end
  end

  // HOLD FOR THE READ IN R0
  // A head drained while a read to its address is in R0 would reach drN in the read's verdict cycle.
  // The hold is formed a cycle ahead for the head that the bank will have after this cycle's pop or
  // insert, so the pick reads only a register. A fetch of that head may still go.
  logic [15:0] read_hold_next;
  logic [5:0]  read_head;
  logic [5:0]  read_second;
  logic        head_to_read;
  logic        second_to_read;

  always_comb begin
    read_head = head[read_bank];
    read_second = second[read_bank];
    head_to_read = read_match[read_head];
    second_to_read = read_match[read_second];
    for (int b = 0; b < 16; b++)
      read_hold_next[b] = read_valid && (read_bank == 4'(b)) && !fetch_ready_next[b] &&
                          (head_takes_insert[b] ? read_p0_match : pop[b] ? second_to_read : head_to_read);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_hold <= '0;
    else
      read_hold <= read_hold_next;
  end

  // BANK REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < 16; b++)
        count[b] <= '0;
      bank_ready <= '0;
      fetch_ready <= '0;
      fetch_wait <= '0;
      fetch_accepted <= '0;
      refresh_valid <= 1'b0;
    end else begin
      for (int b = 0; b < 16; b++)
        count[b] <= count_next[b];
      bank_ready <= bank_ready_next;
      fetch_ready <= fetch_ready_next;
      fetch_wait <= fetch_wait_next;
      fetch_accepted <= (fetch_accepted | return_match) & ~fill;
      refresh_valid <= refresh_next;
    end
    for (int b = 0; b < 16; b++) begin
      head[b] <= head_next[b];
      second[b] <= second_next[b];
      tail[b] <= tail_next[b];
      head_mask[b] <= head_mask_next[b];
      second_mask[b] <= second_mask_next[b];
    end
    head_full <= head_full_next;
    second_full <= second_full_next;
    refresh_bank <= pick_bank;
    refresh_slot <= link_next;
  end

endmodule
