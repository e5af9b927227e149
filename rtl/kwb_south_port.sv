// South port registers of one partition: drain, verdict, read return, drain credit and status.
module kwb_south_port (
  input  logic         clk,
  input  logic         input_reset_n,
  input  logic         test_mode,

  // PINS
  output logic         dr_valid,
  output logic         dr_fetch,
  output logic [23:2]  dr_addr,
  output logic [5:0]   dr_slot,
  output logic [255:0] dr_data,
  output logic [15:0]  dr_crc,
  input  logic         dr_credit,
  input  logic         rr_valid,
  input  logic         rr_fetch,
  input  logic [5:0]   rr_id,
  input  logic [255:0] rr_data,
  output logic         vd_valid,
  output logic [5:0]   vd_tag,
  output logic         vd_hit,
  output logic [5:0]   vd_slot,

  // PARTITION
  input  logic         part_dr_valid,
  input  logic         part_dr_fetch,
  input  logic [23:2]  part_dr_addr,
  input  logic [5:0]   part_dr_slot,
  input  logic [255:0] part_dr_data,
  input  logic [15:0]  part_dr_crc,
  output logic         part_dr_credit,
  output logic         part_rr_valid,
  output logic         part_rr_fetch,
  output logic [5:0]   part_rr_id,
  output logic [255:0] part_rr_data,
  input  logic         part_vd_valid,
  input  logic [5:0]   part_vd_tag,
  input  logic         part_vd_hit,
  input  logic [5:0]   part_vd_slot,
  input  logic         part_stale_read,
  input  logic         part_stale_fetch,
  input  logic [6:0]   part_lines_pending,
  input  logic [4:0]   part_reads_pending,

  // STATUS
  output logic         stale_read,
  output logic         stale_fetch,
  output logic [6:0]   lines_pending,
  output logic [4:0]   reads_pending
);

  logic         dr_valid_q;
  logic         dr_fetch_q;
  logic [23:2]  dr_addr_q;
  logic [5:0]   dr_slot_q;
  logic [255:0] dr_data_q;
  logic [15:0]  dr_crc_q;
  logic         vd_valid_q;
  logic [5:0]   vd_tag_q;
  logic         vd_hit_q;
  logic [5:0]   vd_slot_q;
  logic         dr_credit_q;
  logic         rr_valid_q;
  logic         rr_fetch_q;
  logic [5:0]   rr_id_q;
  logic [255:0] rr_data_q;
  logic         rr_data_clk;
  logic         stale_read_q;
  logic         stale_fetch_q;
  logic [6:0]   lines_pending_q;
  logic [4:0]   reads_pending_q;

  // OUTPUT REGISTERS
  // Partition outputs are captured with no logic in front, so these registers follow the
  // partition's own reset a cycle later.
  always_ff @(posedge clk) begin
    dr_valid_q <= part_dr_valid;
    dr_fetch_q <= part_dr_fetch;
    dr_addr_q <= part_dr_addr;
    dr_slot_q <= part_dr_slot;
    dr_data_q <= part_dr_data;
    dr_crc_q <= part_dr_crc;
    vd_valid_q <= part_vd_valid;
    vd_tag_q <= part_vd_tag;
    vd_hit_q <= part_vd_hit;
    vd_slot_q <= part_vd_slot;
    stale_read_q <= part_stale_read;
    stale_fetch_q <= part_stale_fetch;
    lines_pending_q <= part_lines_pending;
    reads_pending_q <= part_reads_pending;
  end

  assign dr_valid = dr_valid_q;
  assign dr_fetch = dr_fetch_q;
  assign dr_addr = dr_addr_q;
  assign dr_slot = dr_slot_q;
  assign dr_data = dr_data_q;
  assign dr_crc = dr_crc_q;
  assign vd_valid = vd_valid_q;
  assign vd_tag = vd_tag_q;
  assign vd_hit = vd_hit_q;
  assign vd_slot = vd_slot_q;
  assign stale_read = stale_read_q;
  assign stale_fetch = stale_fetch_q;
  assign lines_pending = lines_pending_q;
  assign reads_pending = reads_pending_q;

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!input_reset_n) begin
      dr_credit_q <= 1'b0;
      rr_valid_q <= 1'b0;
    end else begin
      dr_credit_q <= dr_credit;
      rr_valid_q <= rr_valid;
    end
  end

  always_ff @(posedge clk) begin
    rr_fetch_q <= rr_fetch;
    rr_id_q <= rr_id;
  end

  kwb_clock_gate u_rr_data_gate (
    .clk         (clk),
    .enable      (rr_valid),
    .test_enable (test_mode),
    .gated_clk   (rr_data_clk)
  );

  always_ff @(posedge rr_data_clk) begin
    rr_data_q <= rr_data;
  end

  assign part_dr_credit = dr_credit_q;
  assign part_rr_valid = rr_valid_q;
  assign part_rr_fetch = rr_fetch_q;
  assign part_rr_id = rr_id_q;
  assign part_rr_data = rr_data_q;

endmodule
