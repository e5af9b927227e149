// Landing FIFO of one ingress lane, 64 lines in five macros with a one-line stage for its head.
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
  output logic [309:0] head_line,        // {addr[23:2], be, data}
  input  logic         pop,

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

  logic [6:0]      occupancy_q;      // macros, read in flight and stage
  logic [6:0]      stored_q;         // macros only
  logic [5:0]      write_pointer_q;
  logic [5:0]      read_pointer_q;
  logic            fetch_q;          // the head is the macro read data of this cycle
  logic            stage_valid_q;    // the head is the stage register
  logic [WORD-1:0] stage_q;
  logic            stage_clk;

  logic [6:0]      occupancy_same;
  logic [6:0]      occupancy_less;
  logic [6:0]      stored_more;
  logic [6:0]      stored_less;
  logic            keep;
  logic            bypass;
  logic            store;
  logic            issue;
  logic            stage_load;
  logic            capture;
  logic [WORD-1:0] stage_next;
  logic [WORD-1:0] head_word;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [319:0]    macro_write_word;
  logic [319:0]    macro_read_word;      // two spare bits in the fifth macro
  /* verilator lint_on UNUSEDSIGNAL */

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
  assign accept = port_valid_q & ~occupancy_q[6];
  assign accept_partition = port_word_q[289:288];

  // FLOW CONTROL
  // The head is the stage register, or the macro read data in the cycle after a read. A
  // head that is not taken is kept in the stage, and the next read is issued only in a cycle
  // in which the head leaves or there is none, so one line per cycle flows from the macros
  // with a single stage register.
  assign head_valid = stage_valid_q | fetch_q;
  assign keep = head_valid & ~pop;
  assign bypass = accept & (stored_q == '0) & ~keep;
  assign store = accept & ~bypass;
  assign issue = (stored_q != '0) & ~keep;
  assign capture = keep & fetch_q;
  assign stage_load = capture | bypass;

  // Pop, store and issue arrive late, so they only select between precomputed counts.
  assign occupancy_same = occupancy_q + 7'(accept);
  assign occupancy_less = occupancy_q + 7'(accept) - 7'd1;
  assign stored_more = stored_q + 7'd1;
  assign stored_less = stored_q - 7'd1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      occupancy_q <= '0;
      stored_q <= '0;
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      fetch_q <= 1'b0;
      stage_valid_q <= 1'b0;
    end else begin
      occupancy_q <= pop ? occupancy_less : occupancy_same;
      stored_q <= (store == issue) ? stored_q : (store ? stored_more : stored_less);
      write_pointer_q <= store ? write_pointer_q + 6'd1 : write_pointer_q;
      read_pointer_q <= issue ? read_pointer_q + 6'd1 : read_pointer_q;
      fetch_q <= issue;
      stage_valid_q <= keep | bypass;
    end
  end

  // MACROS
  assign macro_write_word = {2'b00, port_word_q};

  for (genvar m = 0; m < 5; m++) begin : g_macro
    kwb_regfile_64x64 u_macro (
      .clk           (clk),
      .read_enable   (issue),
      .read_address  (read_pointer_q),
      .read_data     (macro_read_word[64*m +: 64]),
      .write_enable  (store),
      .write_address (write_pointer_q),
      .write_data    (macro_write_word[64*m +: 64]),
      .write_mask    ({64{1'b1}})
    );
  end

  // STAGE
  assign stage_next = ({WORD{capture}} & macro_read_word[WORD-1:0]) | ({WORD{~capture}} & port_word_q);

  kwb_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_load),
    .test_enable (test_mode),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_q <= stage_next;
  end

  // HEAD
  assign head_word = ({WORD{stage_valid_q}} & stage_q) | ({WORD{~stage_valid_q}} & macro_read_word[WORD-1:0]);
  assign head_partition = head_word[289:288];
  assign head_line = {head_word[311:290], head_word[287:0]};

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
  assign occupancy = occupancy_q;

  // CHECKS
  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!(pop && !head_valid));
      assert (!(pop && grant));
      assert (!(fetch_q && stage_valid_q));
    end
  end

endmodule
