// Line steering from both landing FIFOs to the four partitions in order of acceptance.
module kwb_steering (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              test_mode,
  input  logic              hold,            // initial lane credits go out instead of completions

  // ACCEPTED LINES
  input  logic [1:0]        accept,
  input  logic [1:0][1:0]   accept_partition,

  // LANE HEADS
  input  logic [1:0]        head_valid,
  input  logic [1:0][1:0]   head_partition,
  output logic [1:0]        pop,
  input  logic [1:0][309:0] lane_line,       // the line popped in the previous cycle

  // ORDER AGAINST READS
  input  logic [3:0]        oldest_held,     // the oldest held read, and its count of older lines
  input  logic [3:0][7:0]   held_lines,
  input  logic [3:0]        next_held,       // the read after it
  input  logic [3:0][7:0]   next_lines,
  input  logic [3:0]        read_released,   // the oldest held read was released in the previous cycle
  output logic [3:0]        line_returned,

  // PARTITIONS
  input  logic [3:0]        in_ready,
  output logic [3:0]        in_valid,
  output logic [3:0][309:0] in_line
);

  logic [1:0][3:0] head_to;
  logic [3:0]      first_lane;
  logic [3:0]      second_lane;
  logic [3:0]      older_ready;
  logic [3:0]      younger_ready;
  logic [3:0]      one_free;
  logic [3:0]      two_free;
  logic [3:0]      take_older;
  logic [3:0]      take_younger;
  logic [3:0]      lane0_taken;
  logic [3:0]      lane1_taken;
  logic [3:0][1:0] space_q;
  logic [3:0]      returned_q;
  logic [3:0]      push_first_q;
  logic [3:0]      push_second_q;
  logic [3:0]      first_lane_q;
  logic [3:0][1:0] kept;
  logic [3:0]      oldest_held_q;
  logic [3:0][7:0] oldest_lines_q;
  logic [3:0]      next_held_q;
  logic [3:0][7:0] next_lines_q;
  logic [3:0]      read_waiting;
  logic [3:0][7:0] read_lines;
  logic [3:0]      line_load;
  logic [3:0][7:0] handed_q;

  for (genvar p = 0; p < 4; p++) begin : g_partition

    // SOURCE ORDER
    kwb_source_queue u_source (
      .clk         (clk),
      .reset_n     (reset_n),
      .push_lane0  (accept[0] && accept_partition[0] == 2'(p)),
      .push_lane1  (accept[1] && accept_partition[1] == 2'(p)),
      .pop_first   (take_older[p]),
      .pop_second  (take_younger[p]),
      .first_lane  (first_lane[p]),
      .second_lane (second_lane[p])
    );

    // QUEUE SPACE
    // The lanes keep a count of free steering queue entries. An entry comes back in the
    // cycle after its line is loaded toward the partition, which is the cycle in which it
    // leaves the queue.
    assign one_free[p] = (space_q[p] != 2'd0) | returned_q[p];
    assign two_free[p] = (space_q[p] >= 2'd2) | ((space_q[p] == 2'd1) & returned_q[p]);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        space_q[p] <= 2'd3;
        returned_q[p] <= 1'b0;
      end else begin
        space_q[p] <= space_q[p] + 2'(returned_q[p]) - 2'(take_older[p]) - 2'(take_younger[p]);
        returned_q[p] <= line_load[p];
      end
    end

    // LANE PICK
    assign head_to[0][p] = head_valid[0] & (head_partition[0] == 2'(p));
    assign head_to[1][p] = head_valid[1] & (head_partition[1] == 2'(p));

    // The older lane named by the source queue goes first, and the other lane follows in the
    // same cycle only when the next line to this partition is its head.
    assign older_ready[p] = first_lane[p] ? head_to[1][p] : head_to[0][p];
    assign younger_ready[p] = first_lane[p] ? head_to[0][p] : head_to[1][p];
    assign take_older[p] = ~hold & older_ready[p] & one_free[p];
    assign take_younger[p] = take_older[p] & younger_ready[p] & (second_lane[p] != first_lane[p]) & two_free[p];

    assign lane0_taken[p] = first_lane[p] ? take_younger[p] : take_older[p];
    assign lane1_taken[p] = first_lane[p] ? take_older[p] : take_younger[p];

    // PUSH REGISTERS
    // The pushes follow the popped lines through the lanes' line registers, so nothing that
    // crosses the die to a steering queue is decided in the same cycle.
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        push_first_q[p] <= 1'b0;
        push_second_q[p] <= 1'b0;
      end else begin
        push_first_q[p] <= take_older[p];
        push_second_q[p] <= take_younger[p];
      end
    end

    always_ff @(posedge clk) begin
      first_lane_q[p] <= first_lane[p];
    end

    // STEERING QUEUE
    kwb_steering_queue u_queue (
      .clk         (clk),
      .reset_n     (reset_n),
      .test_mode   (test_mode),
      .push_first  (push_first_q[p]),
      .push_second (push_second_q[p]),
      .first_lane  (first_lane_q[p]),
      .lane0_line  (lane_line[0]),
      .lane1_line  (lane_line[1]),
      .kept        (kept[p]),
      .load        (line_load[p]),
      .in_valid    (in_valid[p]),
      .in_line     (in_line[p])
    );

    // HAND-OVER
    // A line pushed in this cycle may already be loaded, so an empty queue passes a line on
    // in the cycle after the push. A line goes only ahead of the oldest waiting read to its
    // partition, whose count of older lines it has not yet reached. The read is seen a cycle
    // late here, which is safe because a line younger than a read is pushed at the earliest
    // three cycles after the read is accepted. The read released in the previous cycle, which
    // the partition sees on rq_valid now, is skipped.
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        oldest_held_q[p] <= 1'b0;
        oldest_lines_q[p] <= '0;
        next_held_q[p] <= 1'b0;
        next_lines_q[p] <= '0;
      end else begin
        oldest_held_q[p] <= oldest_held[p];
        oldest_lines_q[p] <= held_lines[p];
        next_held_q[p] <= next_held[p];
        next_lines_q[p] <= next_lines[p];
      end
    end

    assign read_waiting[p] = read_released[p] ? next_held_q[p] : oldest_held_q[p];
    assign read_lines[p] = read_released[p] ? next_lines_q[p] : oldest_lines_q[p];
    assign line_load[p] = in_ready[p] & ((kept[p] != 2'd0) | push_first_q[p]) & (~read_waiting[p] | (read_lines[p] != handed_q[p]));

    always_ff @(posedge clk) begin
      if (!reset_n)
        handed_q[p] <= '0;
      else
        handed_q[p] <= handed_q[p] + 8'(line_load[p]);
    end

  end

  assign pop[0] = |lane0_taken;
  assign pop[1] = |lane1_taken;
  assign line_returned = returned_q;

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
      for (int p = 0; p < 4; p++)
        assert (32'(space_q[p]) + 32'(returned_q[p]) <= 32'd3);
    end
  end

endmodule
