// Three-line steering queue of one partition, whose head entry drives the partition's line inputs.
module kwb_steering_queue (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         test_mode,

  // PUSHES IN AGE ORDER
  input  logic         push_first,
  input  logic         push_second,
  input  logic         first_lane,       // the second push comes from the other lane
  input  logic [309:0] lane0_line,
  input  logic [309:0] lane1_line,
  output logic [1:0]   kept,             // lines left after this cycle's hand-over

  // HAND-OVER
  input  logic         load,             // the head, or the first push of this cycle, goes to the partition in the next cycle
  output logic         in_valid,
  output logic [309:0] in_line
);

  logic [1:0]   count_q;
  logic         in_valid_q;
  logic [309:0] entry_q [3];
  logic [2:0]   entry_clk;
  logic [2:0]   shift;
  logic [2:0]   take_first;
  logic [2:0]   take_second;
  logic [2:0]   entry_load;
  logic [2:0]   from_lane0;
  logic [2:0]   from_lane1;
  logic [309:0] entry_next [3];

  // A line handed over in this cycle leaves entry 0 at its end.
  assign kept = count_q - {1'b0, in_valid_q};

  // ENTRY LOADS
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      shift[i] = (i < 2) && in_valid_q && count_q > 2'(i + 1);
      take_first[i] = push_first && kept == 2'(i);
      take_second[i] = push_second && kept + 2'd1 == 2'(i);
      entry_load[i] = shift[i] | take_first[i] | take_second[i];
      from_lane0[i] = (take_first[i] & ~first_lane) | (take_second[i] & first_lane);
      from_lane1[i] = (take_first[i] & first_lane) | (take_second[i] & ~first_lane);
    end
  end

  // One-hot selects keep each bit to a single AND-OR cell.
  assign entry_next[0] = ({310{shift[0]}} & entry_q[1]) | ({310{from_lane0[0]}} & lane0_line) | ({310{from_lane1[0]}} & lane1_line);
  assign entry_next[1] = ({310{shift[1]}} & entry_q[2]) | ({310{from_lane0[1]}} & lane0_line) | ({310{from_lane1[1]}} & lane1_line);
  assign entry_next[2] = ({310{from_lane0[2]}} & lane0_line) | ({310{from_lane1[2]}} & lane1_line);

  for (genvar i = 0; i < 3; i++) begin : g_entry
    kwb_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_load[i]),
      .test_enable (test_mode),
      .gated_clk   (entry_clk[i])
    );

    logic [309:0] value_q;

    always_ff @(posedge entry_clk[i]) begin
      value_q <= entry_next[i];
    end

    assign entry_q[i] = value_q;
  end

  // COUNT AND HAND-OVER
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count_q <= '0;
      in_valid_q <= 1'b0;
    end else begin
      count_q <= kept + 2'(push_first) + 2'(push_second);
      in_valid_q <= load;
    end
  end

  assign in_valid = in_valid_q;
  assign in_line = entry_q[0];

  // CHECKS
  // A simulation from a random state would trip the checks before reset
  // acts, so they start once reset has been seen.
  logic checks_on;
  initial checks_on = 1'b0;
  always @(posedge clk) begin
    if (!reset_n)
      checks_on <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset_n && checks_on) begin
      assert (!(push_second && !push_first));
      assert (!(load && kept == 2'd0 && !push_first));
      assert (!(push_first && kept == 2'd3));
      assert (!(push_second && kept == 2'd2));
    end
  end

endmodule
