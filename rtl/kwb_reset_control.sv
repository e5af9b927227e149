// Reset retiming, start-up sequencing and the register clock of the top.
module kwb_reset_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  output logic       core_reset_n,
  output logic [3:0] part_reset_n,
  output logic       input_reset_n,    // first input sample at E4
  output logic       credits_open,     // from E8 on
  output logic       line_grant,       // one initial lane credit in the next cycle
  output logic       clk_reg,
  output logic       phase,            // this cycle ends with a clk_reg edge
  output logic       reg_phase,
  output logic       register_ready    // the register block may leave reset
);

  logic       reset_pin_q;
  logic       reset_core_q;
  logic [3:0] reset_part_q;
  logic       input_stage_q;
  logic       input_open_q;
  logic [2:0] startup_q;
  logic [6:0] grants_left_q;
  logic       phase_next;
  logic       phase_q;
  logic       reg_phase_q;
  logic [1:0] register_edges_q;
  logic [1:0] register_edges_next;

  // RESET RETIMING
  always_ff @(posedge clk) begin
    reset_pin_q <= rst_n;
    reset_core_q <= reset_pin_q;
  end

  // Each partition gets its own reset register, so the duplicates must survive synthesis.
  for (genvar p = 0; p < 4; p++) begin : g_part_reset
    (* keep *)
    always_ff @(posedge clk) begin
      reset_part_q[p] <= reset_pin_q;
    end
  end

  assign core_reset_n = reset_core_q;
  assign part_reset_n = reset_part_q;

  // INPUT OPENING
  always_ff @(posedge clk) begin
    input_stage_q <= reset_core_q;
    input_open_q <= input_stage_q & reset_core_q;
  end

  assign input_reset_n = input_open_q;

  // INITIAL CREDITS
  always_ff @(posedge clk) begin
    if (!reset_core_q)
      startup_q <= '0;
    else if (!credits_open)
      startup_q <= startup_q + 3'd1;
  end

  assign credits_open = &startup_q;

  always_ff @(posedge clk) begin
    if (!reset_core_q)
      grants_left_q <= 7'd64;
    else if (line_grant)
      grants_left_q <= grants_left_q - 7'd1;
  end

  assign line_grant = credits_open & (grants_left_q != '0);

  // REGISTER CLOCK
  kwb_clock_divider u_divider (
    .clk        (clk),
    .rst_n      (reset_core_q),
    .test_mode  (test_mode),
    .clk_div    (clk_reg),
    .phase_next (phase_next)
  );

  always_ff @(posedge clk) begin
    phase_q <= phase_next;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    reg_phase_q <= phase_next;
  end

  assign phase = phase_q;
  assign reg_phase = reg_phase_q;

  // REGISTER BLOCK RELEASE
  // The count is cleared at the first clk_reg edge after rst_n is sampled low, which is the last
  // one before the core reset stops the divider. That edge ends the next cycle, or the first cycle
  // of the core reset when rst_n was sampled low at a clk_reg edge. The count also rises only at
  // clk_reg edges, so register_ready changes only there.
  always_comb begin
    register_edges_next = register_edges_q;
    if (!reset_core_q || (!reset_pin_q && phase_q))
      register_edges_next = '0;
    else if (phase_q && !register_edges_q[1])
      register_edges_next = register_edges_q + 2'd1;
  end

  always_ff @(posedge clk) begin
    register_edges_q <= register_edges_next;
  end

  assign register_ready = register_edges_q[1];

  // A simulation from a random state would trip the checks before reset
  // acts, so they start once reset has been seen.
  logic checks_on;
  initial checks_on = 1'b0;
  always @(posedge clk) begin
    if (!rst_n)
      checks_on <= 1'b1;
  end

  // The AXI ready and valid gates are timed as two-cycle paths from this flop, which holds
  // only if it rises and falls at clk_reg edges.
  always_ff @(posedge clk) begin
    if (checks_on && !register_edges_q[1] && register_edges_next[1])
      ready_rises_at_register_edge: assert (phase_q);
  end

  always_ff @(posedge clk) begin
    if (checks_on && register_edges_q[1] && !register_edges_next[1])
      ready_falls_at_register_edge: assert (phase_q);
  end

endmodule
