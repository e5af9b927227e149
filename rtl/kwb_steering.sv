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
  input  logic [1:0][309:0] head_line,
  output logic [1:0]        pop,

  // ORDER AGAINST READS
  input  logic [3:0]        read_waiting,
  input  logic [3:0][7:0]   read_lines,      // lines older than the oldest waiting read
  output logic [3:0][7:0]   handed,
  output logic [3:0]        line_load,

  // PARTITIONS
  input  logic [3:0]        in_ready,
  output logic [3:0]        in_valid,
  output logic [3:0][309:0] in_line
);

  logic [1:0][3:0] head_to;
  logic [3:0]      first_lane;
  logic [3:0]      second_lane;
  logic [3:0][1:0] kept;
  logic [3:0]      older_ready;
  logic [3:0]      younger_ready;
  logic [3:0]      take_older;
  logic [3:0]      take_younger;
  logic [3:0]      lane0_taken;
  logic [3:0]      lane1_taken;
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

    // LANE PICK
    assign head_to[0][p] = head_valid[0] && head_partition[0] == 2'(p);
    assign head_to[1][p] = head_valid[1] && head_partition[1] == 2'(p);

    // The older lane named by the source queue goes first, and the other lane follows in the
    // same cycle only when the next line to this partition is its head.
    assign older_ready[p] = first_lane[p] ? head_to[1][p] : head_to[0][p];
    assign younger_ready[p] = first_lane[p] ? head_to[0][p] : head_to[1][p];
    assign take_older[p] = ~hold & older_ready[p] & (kept[p] != 2'd3);
    assign take_younger[p] = take_older[p] & younger_ready[p] & (second_lane[p] != first_lane[p]) & (kept[p] <= 2'd1);

    assign lane0_taken[p] = first_lane[p] ? take_younger[p] : take_older[p];
    assign lane1_taken[p] = first_lane[p] ? take_older[p] : take_younger[p];

    // STEERING QUEUE
    kwb_steering_queue u_queue (
      .clk         (clk),
      .reset_n     (reset_n),
      .test_mode   (test_mode),
      .push_first  (take_older[p]),
      .push_second (take_younger[p]),
      .first_lane  (first_lane[p]),
      .lane0_line  (head_line[0]),
      .lane1_line  (head_line[1]),
      .kept        (kept[p]),
      .load        (line_load[p]),
      .in_valid    (in_valid[p]),
      .in_line     (in_line[p])
    );

    // HAND-OVER
    // A line goes only ahead of the oldest waiting read to its partition, whose count of older
    // lines it has not yet reached.
    assign line_load[p] = in_ready[p] & (kept[p] != 2'd0) & (~read_waiting[p] | (read_lines[p] != handed_q[p]));

    always_ff @(posedge clk) begin
      if (!reset_n)
        handed_q[p] <= '0;
      else
        handed_q[p] <= handed_q[p] + 8'(line_load[p]);
    end

  end

  assign pop[0] = |lane0_taken;
  assign pop[1] = |lane1_taken;
  assign handed = handed_q;

endmodule
