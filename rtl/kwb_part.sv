// Write staging partition for one pseudo-channel.
module kwb_part #(
  parameter int LINES = 64
) (
  input  logic         clk,
  input  logic         rst_n,           // synchronous, retimed in the top
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  // LINES FROM THE STEERING QUEUE
  input  logic         in_valid,
  input  logic [23:2]  in_addr,
  input  logic [255:0] in_data,
  input  logic [31:0]  in_be,
  output logic         in_ready,        // a line may be handed over in the next cycle

  // READS FROM READ STEERING
  input  logic         rq_valid,
  input  logic [23:2]  rq_addr,
  input  logic [5:0]   rq_tag,
  output logic         rq_ready,        // a read may be handed over in the next cycle

  // VERDICTS
  output logic         vd_valid,
  output logic [5:0]   vd_tag,
  output logic         vd_hit,
  output logic [5:0]   vd_slot,

  // DRAIN AND FETCH
  output logic         dr_valid,
  output logic         dr_fetch,
  output logic [23:2]  dr_addr,
  output logic [5:0]   dr_slot,
  output logic [255:0] dr_data,
  output logic [15:0]  dr_crc,
  input  logic         dr_credit,

  // READ AND FETCH RETURNS
  input  logic         rr_valid,
  input  logic         rr_fetch,
  input  logic [5:0]   rr_id,
  input  logic [255:0] rr_data,

  // CONTROL AND STATUS
  input  logic         drain_enable,
  output logic         stale_read,      // one cycle per dropped read return
  output logic         stale_fetch,     // one cycle per dropped fetch return
  output logic [6:0]   lines_pending,
  output logic [4:0]   reads_pending
);

endmodule
