// Traffic counters and sticky error events in the core domain, read by the register block.
module kwb_event_counters (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        phase,             // this cycle ends with a clk_reg edge
  input  logic [1:0]  line_accept,
  input  logic [1:0]  read_accept,
  input  logic [3:0]  verdict_hit,
  input  logic [3:0]  stale_read,
  input  logic [3:0]  stale_fetch,
  input  logic        tag_reuse,
  output logic [31:0] lines_accepted,
  output logic [31:0] reads_accepted,
  output logic [31:0] verdict_hits,
  output logic [15:0] stale_reads,
  output logic [15:0] stale_fetches,
  output logic [2:0]  error_events      // {stale_fetch, stale_read, tag_reuse}
);

  logic [1:0]  lines_step_q;
  logic [1:0]  reads_step_q;
  logic [2:0]  hits_step_q;
  logic [2:0]  stale_reads_step_q;
  logic [2:0]  stale_fetches_step_q;
  logic [31:0] lines_q;
  logic [31:0] reads_q;
  logic [31:0] hits_q;
  logic [15:0] stale_reads_q;
  logic [15:0] stale_fetches_q;
  logic [2:0]  events_now;
  logic [2:0]  events_q;

  // COUNTERS
  // Increments are registered first to keep the adders short. A count lags its events by two
  // cycles.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lines_step_q <= '0;
      reads_step_q <= '0;
      hits_step_q <= '0;
      stale_reads_step_q <= '0;
      stale_fetches_step_q <= '0;
      lines_q <= '0;
      reads_q <= '0;
      hits_q <= '0;
      stale_reads_q <= '0;
      stale_fetches_q <= '0;
    end else begin
      lines_step_q <= 2'(line_accept[0]) + 2'(line_accept[1]);
      reads_step_q <= 2'(read_accept[0]) + 2'(read_accept[1]);
      hits_step_q <= 3'(verdict_hit[0]) + 3'(verdict_hit[1]) + 3'(verdict_hit[2]) + 3'(verdict_hit[3]);
      stale_reads_step_q <= 3'(stale_read[0]) + 3'(stale_read[1]) + 3'(stale_read[2]) + 3'(stale_read[3]);
      stale_fetches_step_q <= 3'(stale_fetch[0]) + 3'(stale_fetch[1]) + 3'(stale_fetch[2]) + 3'(stale_fetch[3]);
      lines_q <= lines_q + 32'(lines_step_q);
      reads_q <= reads_q + 32'(reads_step_q);
      hits_q <= hits_q + 32'(hits_step_q);
      stale_reads_q <= stale_reads_q + 16'(stale_reads_step_q);
      stale_fetches_q <= stale_fetches_q + 16'(stale_fetches_step_q);
    end
  end

  assign lines_accepted = lines_q;
  assign reads_accepted = reads_q;
  assign verdict_hits = hits_q;
  assign stale_reads = stale_reads_q;
  assign stale_fetches = stale_fetches_q;

  // STICKY EVENTS
  // An event is held until the next clk_reg edge has sampled it, then dropped in the cycle
  // that ends with that edge, so no core pulse is lost to the half-rate clock.
  assign events_now = {|stale_fetch, |stale_read, tag_reuse};

  always_ff @(posedge clk) begin
    if (!reset_n)
      events_q <= '0;
    else if (phase)
      events_q <= events_now;
    else
      events_q <= events_q | events_now;
  end

  assign error_events = events_q;

endmodule
