// Lane order of the accepted lines to one partition that have not yet reached its steering queue.
module kwb_source_queue (
  input  logic clk,
  input  logic reset_n,
  input  logic push_lane0,
  input  logic push_lane1,      // younger than a lane 0 push of the same cycle
  input  logic pop_first,
  input  logic pop_second,
  output logic first_lane,
  output logic second_lane
);

  // Both landing FIFOs full of lines to this partition.
  localparam int DEPTH = 128;

  logic [DEPTH-1:0] lane_q;
  logic [6:0]       write_q;
  logic [6:0]       read_q;
  logic [7:0]       count_q;
  logic [DEPTH-1:0] write_at;
  logic [DEPTH-1:0] third_at;
  logic             push_any;
  logic             push_both;
  logic [1:0]       pops;
  logic [3:0]       held;
  logic [3:0]       pushed;
  logic [3:0]       window;
  logic [1:0]       window_next;
  logic [1:0]       window_q;

  assign push_any = push_lane0 | push_lane1;
  assign push_both = push_lane0 & push_lane1;
  assign pops = 2'(pop_first) + 2'(pop_second);

  // POINTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_q <= '0;
      read_q <= '0;
      count_q <= '0;
    end else begin
      write_q <= write_q + 7'(push_lane0) + 7'(push_lane1);
      read_q <= read_q + 7'(pops);
      count_q <= count_q + 8'(push_lane0) + 8'(push_lane1) - 8'(pops);
    end
  end

  always_comb begin
    for (int j = 0; j < DEPTH; j++) begin
      write_at[j] = write_q == 7'(j);
      third_at[j] = read_q + 7'd2 == 7'(j);
    end
  end

  // ENTRIES
  // The second push of a cycle lands one entry after the first, so it reuses the decode
  // rotated by one.
  always_ff @(posedge clk) begin
    for (int j = 0; j < DEPTH; j++) begin
      if ((push_any & write_at[j]) | (push_both & write_at[(j + DEPTH - 1) % DEPTH]))
        lane_q[j] <= ~(push_lane0 & write_at[j]);
    end
  end

  // HEAD WINDOW
  // The first two lanes are kept in flops so that the lane pick starts from registers. Entry i
  // of the queue is the window, then the array, then this cycle's pushes.
  assign held[0] = window_q[0];
  assign held[1] = window_q[1];
  assign held[2] = |(lane_q & third_at);
  assign held[3] = |(lane_q & {third_at[DEPTH-2:0], third_at[DEPTH-1]});
  assign pushed = {3'b111, ~push_lane0};

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      window[i] = held[i];
      for (int c = 0; c <= i; c++) begin
        if (count_q == 8'(c))
          window[i] = pushed[i - c];
      end
    end
  end

  assign window_next[0] = window[pops];
  assign window_next[1] = window[pops + 2'd1];

  // The reset value is the one that the window takes in reset anyway. Without
  // it, four-state gate simulation kept window_q unknown through reconvergent
  // logic that synthesis made of the lane pick.
  always_ff @(posedge clk) begin
    if (!reset_n)
      window_q <= 2'b11;
    else
      window_q <= window_next;
  end

  assign first_lane = window_q[0];
  assign second_lane = window_q[1];

endmodule
