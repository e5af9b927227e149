// Pending bit per read tag, set at acceptance and cleared by a read return, to flag tag reuse.
module kwb_pending_tags (
  input  logic            clk,
  input  logic            reset_n,
  input  logic [1:0]      read_accept,
  input  logic [1:0][5:0] read_tag,
  input  logic [3:0]      return_valid,      // read returns only, fetch returns excluded
  input  logic [3:0][5:0] return_id,
  output logic            tag_reuse
);

  logic [63:0] pending_q;
  logic [63:0] clear;
  logic [63:0] set;
  logic [63:0] still_pending;
  logic        reuse;
  logic        tag_reuse_q;

  always_comb begin
    for (int t = 0; t < 64; t++) begin
      clear[t] = 1'b0;
      for (int n = 0; n < 4; n++) begin
        clear[t] = clear[t] | (return_valid[n] && return_id[n] == 6'(t));
      end
      set[t] = (read_accept[0] && read_tag[0] == 6'(t)) || (read_accept[1] && read_tag[1] == 6'(t));
    end
  end

  // A return and a new read of one tag in the same cycle retire the old read first.
  assign still_pending = pending_q & ~clear;

  assign reuse = (read_accept[0] & still_pending[read_tag[0]])
               | (read_accept[1] & still_pending[read_tag[1]])
               | (read_accept[0] & read_accept[1] & (read_tag[0] == read_tag[1]));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending_q <= '0;
      tag_reuse_q <= 1'b0;
    end else begin
      pending_q <= still_pending | set;
      tag_reuse_q <= reuse;
    end
  end

  assign tag_reuse = tag_reuse_q;

endmodule
