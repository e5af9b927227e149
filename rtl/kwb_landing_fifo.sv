// Landing FIFO of one ingress lane, 64 lines in five macros, read straight into a line register.
module kwb_landing_fifo (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         input_reset_n,
  input  logic         test_mode,

  // INGRESS PORT
  input  logic         ing_valid,
  input  logic [255:0] ing_data,
  input  logic [31:0]  ing_be,
  input  logic [23:0]  ing_addr,
  input  logic [5:0]   ing_tag,
  output logic         ing_credit,
  input  logic         grant,            // initial credit
  output logic         accept,
  output logic [1:0]   accept_partition,

  // HEAD LINE
  output logic         head_valid,
  output logic [1:0]   head_partition,
  input  logic         pop,
  output logic [309:0] line_out,         // {addr[23:2], be, data} of the line popped in the previous cycle

  // COMPLETION AND STATUS
  output logic         cp_valid,
  output logic [5:0]   cp_tag,
  output logic [6:0]   occupancy
);

  // A line word is {tag, addr, be, data}, 318 bits over five 64-bit macros.
  localparam int WORD = 318;

  logic            port_clk;
  logic            port_valid_q;
  logic [WORD-1:0] port_word_q;

  logic [6:0]      stored_q;         // lines in the macros, head included
  logic [5:0]      write_pointer_q;
  logic [5:0]      read_pointer_q;   // the head entry
  logic [5:0]      read_next_q;      // read_pointer_q + 1
  logic            fetch_q;          // the macro read data is the head
  logic [1:0]      partition_q [64];
  logic [1:0]      head_partition_q;
  (* keep *) logic [1:0] partition_now;
  (* keep *) logic [1:0] partition_next;

  logic [6:0]      stored_more;
  logic [6:0]      stored_less;
  logic [6:0]      stored_after_pop;
  logic            issue_kept;
  logic            issue_popped;
  logic            issue;
  logic [5:0]      read_address;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [319:0]    macro_write_word;
  logic [319:0]    macro_read_word;      // two spare bits in the fifth macro
  /* verilator lint_on UNUSEDSIGNAL */
  logic [WORD-1:0] head_word;

  logic            line_clk;
  logic [309:0]    line_q;
  logic            credit_q;
  logic            cp_valid_q;
  logic [5:0]      cp_tag_q;

  // PORT REGISTER
  kwb_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (ing_valid),
    .test_enable (test_mode),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge clk) begin
    if (!input_reset_n)
      port_valid_q <= 1'b0;
    else
      port_valid_q <= ing_valid;
  end

  always_ff @(posedge port_clk) begin
    port_word_q <= {ing_tag, ing_addr, ing_be, ing_data};
  end

  // A line sent without a credit finds the FIFO full and is dropped.
  assign accept = port_valid_q & ~stored_q[6];
  assign accept_partition = port_word_q[289:288];

  // FLOW CONTROL
  // Every line goes through the macros. The head is the macro read data, and a head that is
  // not popped is read again from the same entry, so the read data never has to be held in
  // a register. Pop only picks between reads and counts prepared from registers.
  assign head_valid = fetch_q;
  assign stored_more = stored_q + 7'd1;
  assign stored_less = stored_q - 7'd1;
  assign stored_after_pop = accept ? stored_q : stored_less;
  assign issue_kept = stored_q != '0;
  assign issue_popped = stored_q > 7'd1;
  assign issue = pop ? issue_popped : issue_kept;
  assign read_address = pop ? read_next_q : read_pointer_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stored_q <= '0;
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      read_next_q <= 6'd1;
      fetch_q <= 1'b0;
    end else begin
      stored_q <= pop ? stored_after_pop : (accept ? stored_more : stored_q);
      write_pointer_q <= accept ? write_pointer_q + 6'd1 : write_pointer_q;
      read_pointer_q <= pop ? read_next_q : read_pointer_q;
      read_next_q <= pop ? read_next_q + 6'd1 : read_next_q;
      fetch_q <= issue;
    end
  end

  // PARTITION OF EACH ENTRY
  // The head's partition is kept in flops beside the macros, so the lane pick never waits
  // for macro read data.
  always_ff @(posedge clk) begin
    if (accept)
      partition_q[write_pointer_q] <= accept_partition;
  end

  // Both reads of the array are kept apart, so that pop selects between them last.
  assign partition_now = partition_q[read_pointer_q];
  assign partition_next = partition_q[read_next_q];

  always_ff @(posedge clk) begin
    head_partition_q <= pop ? partition_next : partition_now;
  end

  assign head_partition = head_partition_q;

  // MACROS
  // Every entry that is read was written at an earlier edge, so a read never meets the write
  // of its own entry.
  assign macro_write_word = {2'b00, port_word_q};

  for (genvar m = 0; m < 5; m++) begin : g_macro
    kwb_regfile_64x64 u_macro (
      .clk           (clk),
      .read_enable   (issue),
      .read_address  (read_address),
      .read_data     (macro_read_word[64*m +: 64]),
      .write_enable  (accept),
      .write_address (write_pointer_q),
      .write_data    (macro_write_word[64*m +: 64]),
      .write_mask    ({64{1'b1}})
    );
  end

  assign head_word = macro_read_word[WORD-1:0];

  // LINE REGISTER
  // Loads the head whenever there is one, so after a pop it holds the popped line.
  kwb_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (fetch_q),
    .test_enable (test_mode),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    line_q <= {head_word[311:290], head_word[287:0]};
  end

  assign line_out = line_q;

  // CREDIT AND COMPLETION
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_q <= 1'b0;
      cp_valid_q <= 1'b0;
    end else begin
      credit_q <= pop | grant;
      cp_valid_q <= pop;
    end
  end

  always_ff @(posedge clk) begin
    cp_tag_q <= head_word[317:312];
  end

  assign ing_credit = credit_q;
  assign cp_valid = cp_valid_q;
  assign cp_tag = cp_tag_q;
  assign occupancy = stored_q;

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
      assert (!(pop && !head_valid));
      assert (!(pop && grant));
      assert (!(fetch_q && stored_q == '0));
    end
  end

endmodule
