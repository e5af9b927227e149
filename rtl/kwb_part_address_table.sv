// Address table of the held lines with the verdict lookup, the insert search and the bank-queue links.
module kwb_part_address_table #(
  parameter int LINES = 64
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,

  // INSERT FROM P0
  input  logic              insert_valid,
  input  logic [5:0]        insert_slot,
  input  logic [23:2]       insert_addr,
  input  logic              insert_full,
  input  logic [15:0]       insert_mask,
  input  logic              append_valid,     // the new line follows this slot in its bank queue
  input  logic [5:0]        append_slot,

  // LOOKUP
  input  logic [23:2]       lookup_addr,      // read entering R0
  output logic [LINES-1:0]  lookup_match,     // slots whose line is to lookup_addr
  output logic              lookup_p0_match,  // the line in P0 is to lookup_addr
  output logic [LINES-1:0]  lookup_youngest,  // R0

  // DRAIN, FILL AND RETIRE
  input  logic              freed_valid,
  input  logic [5:0]        freed_slot,
  input  logic              fill_valid,
  input  logic [5:0]        fill_slot,
  input  logic [15:0]       retire,

  // QUEUE WALK
  input  logic [5:0]        link_slot,
  output logic [5:0]        link_next,
  input  logic [5:0]        state_slot,
  output logic              state_full,
  output logic [15:0]       state_mask
);

  // ENTRY STATE
  logic [LINES-1:0] valid;
  logic [LINES-1:0] full;
  logic [LINES-1:0] youngest;      // newest held line to its address
  logic [15:0]      mask [LINES];  // pending older reads to the address
  logic [5:0]       link [LINES];
  logic [LINES-1:0] insert_here;
  logic [LINES-1:0] insert_match;
  logic [LINES-1:0] freed;

  always_comb
    for (int i = 0; i < LINES; i++) begin
      insert_here[i] = insert_valid && (insert_slot == 6'(i));
      freed[i] = freed_valid && (freed_slot == 6'(i));
    end

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid <= '0;
    else
      for (int i = 0; i < LINES; i++)
        if (insert_here[i])
          valid[i] <= 1'b1;
        else if (freed[i])
          valid[i] <= 1'b0;
  end

  always_ff @(posedge clk)
    for (int i = 0; i < LINES; i++) begin
      if (insert_here[i]) begin
        full[i] <= insert_full;
        youngest[i] <= 1'b1;
        mask[i] <= insert_mask;
      end else begin
        if (fill_valid && fill_slot == 6'(i))
          full[i] <= 1'b1;
        if (insert_valid && insert_match[i])
          youngest[i] <= 1'b0;
        mask[i] <= mask[i] & ~retire;
      end
      if (append_valid && append_slot == 6'(i))
        link[i] <= insert_slot;
    end

  // ADDRESSES AND COMPARES
  // The lookup address is compared one cycle before R0 and the result registered, because the bank
  // queues need it in that cycle to hold a head to the read's address. A slot written from P0 then
  // takes the compare of the P0 line.
  // An entry drained in the previous cycle is still valid for one cycle, and the lookup leaves it out.
  // Each address register is written once per line, so it sits behind its own clock gate.
  logic [LINES-1:0] lookup_hit;    // line is to the address of the read in R0

  assign lookup_p0_match = insert_addr == lookup_addr;

  for (genvar i = 0; i < LINES; i++) begin : g_entry
    logic        entry_clk;
    logic [23:2] addr;

    kwb_clock_gate u_addr_gate (
      .clk         (clk),
      .enable      (insert_here[i]),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk)
      addr <= insert_addr;

    assign insert_match[i] = valid[i] && (addr == insert_addr);
    assign lookup_match[i] = insert_here[i] ? lookup_p0_match : (addr == lookup_addr);
    assign lookup_youngest[i] = valid[i] && !freed[i] && youngest[i] && lookup_hit[i];
  end

  always_ff @(posedge clk)
    lookup_hit <= lookup_match;

  // READ PORTS
  always_comb begin
    link_next = '0;
    state_full = 1'b0;
    state_mask = '0;
    for (int i = 0; i < LINES; i++) begin
      link_next = link_next | (link[i] & {6{link_slot == 6'(i)}});
      state_full = state_full | (full[i] && state_slot == 6'(i));
      state_mask = state_mask | (mask[i] & {16{state_slot == 6'(i)}});
    end
  end

endmodule
