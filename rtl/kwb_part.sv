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
  output logic         rq_ready,        // grant for the next cycle, kept open until a read uses it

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

  // SCAN
  // Chains are stitched at synthesis, so the RTL drives the scan outputs low.
  assign scan_out = '0;

  // INGRESS AND P0
  logic         p0_valid;
  logic [23:2]  p0_addr;
  logic         p0_full;
  logic [5:0]   p0_slot;
  logic         fill_valid;
  logic [5:0]   fill_slot;
  logic [31:0]  fill_be;
  logic         pick_valid;
  logic         pick_fetch;
  logic [5:0]   pick_slot;
  logic [3:0]   pick_bank;
  logic         remove_valid;
  logic         freed_valid;
  logic [5:0]   freed_slot;
  logic         write_enable;
  logic [5:0]   write_address;
  logic [255:0] write_data;
  logic [255:0] write_mask;
  logic [63:0]  meta_write_data;
  logic [63:0]  meta_write_mask;

  assign remove_valid = pick_valid && !pick_fetch;

  kwb_part_ingress #(
    .LINES (LINES)
  ) u_ingress (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .in_valid        (in_valid),
    .in_addr         (in_addr),
    .in_data         (in_data),
    .in_be           (in_be),
    .in_ready        (in_ready),
    .p0_valid        (p0_valid),
    .p0_addr         (p0_addr),
    .p0_full         (p0_full),
    .p0_slot         (p0_slot),
    .rr_valid        (rr_valid),
    .rr_fetch        (rr_fetch),
    .rr_data         (rr_data),
    .fill_valid      (fill_valid),
    .fill_slot       (fill_slot),
    .fill_be         (fill_be),
    .remove_valid    (remove_valid),
    .freed_valid     (freed_valid),
    .freed_slot      (freed_slot),
    .write_enable    (write_enable),
    .write_address   (write_address),
    .write_data      (write_data),
    .write_mask      (write_mask),
    .meta_write_data (meta_write_data),
    .meta_write_mask (meta_write_mask),
    .lines_pending   (lines_pending)
  );

  // READ TABLE AND R0
  logic         r0_valid;
  logic [23:2]  r0_addr;
  logic [5:0]   r0_tag;
  logic [15:0]  retire;
  logic [15:0]  search_mask;

  kwb_part_read_table u_read_table (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .rq_valid      (rq_valid),
    .rq_addr       (rq_addr),
    .rq_tag        (rq_tag),
    .rq_ready      (rq_ready),
    .r0_valid      (r0_valid),
    .r0_addr       (r0_addr),
    .r0_tag        (r0_tag),
    .return_valid  (rr_valid && !rr_fetch),
    .return_tag    (rr_id),
    .retire        (retire),
    .stale_read    (stale_read),
    .search_addr   (p0_addr),
    .search_mask   (search_mask),
    .reads_pending (reads_pending)
  );

  // ADDRESS TABLE
  logic             append_valid;
  logic [5:0]       append_slot;
  logic [LINES-1:0] lookup_match;
  logic             lookup_p0_match;
  logic [LINES-1:0] lookup_youngest;
  logic [5:0]       link_slot;
  logic [5:0]       link_next;
  logic [5:0]       state_slot;
  logic             state_full;
  logic [15:0]      state_mask;

  kwb_part_address_table #(
    .LINES (LINES)
  ) u_address_table (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .insert_valid    (p0_valid),
    .insert_slot     (p0_slot),
    .insert_addr     (p0_addr),
    .insert_full     (p0_full),
    .insert_mask     (search_mask),
    .append_valid    (append_valid),
    .append_slot     (append_slot),
    .lookup_addr     (rq_addr),
    .lookup_match    (lookup_match),
    .lookup_p0_match (lookup_p0_match),
    .lookup_youngest (lookup_youngest),
    .freed_valid     (freed_valid),
    .freed_slot      (freed_slot),
    .fill_valid      (fill_valid),
    .fill_slot       (fill_slot),
    .retire          (retire),
    .link_slot       (link_slot),
    .link_next       (link_next),
    .state_slot      (state_slot),
    .state_full      (state_full),
    .state_mask      (state_mask)
  );

  // BANK QUEUES AND PICK
  logic         capture_valid;
  logic [3:0]   capture_bank;
  logic [31:0]  capture_be;

  kwb_part_bank_queues u_bank_queues (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .insert_valid  (p0_valid),
    .insert_slot   (p0_slot),
    .insert_bank   (p0_addr[5:2]),
    .insert_full   (p0_full),
    .insert_mask   (search_mask),
    .append_valid  (append_valid),
    .append_slot   (append_slot),
    .link_slot     (link_slot),
    .link_next     (link_next),
    .state_slot    (state_slot),
    .state_full    (state_full),
    .state_mask    (state_mask),
    .retire        (retire),
    .read_valid    (rq_valid),
    .read_bank     (rq_addr[5:2]),
    .read_match    (lookup_match),
    .read_p0_match (lookup_p0_match),
    .drain_enable  (drain_enable),
    .dr_credit     (dr_credit),
    .pick_valid    (pick_valid),
    .pick_fetch    (pick_fetch),
    .pick_slot     (pick_slot),
    .pick_bank     (pick_bank),
    .freed_valid   (freed_valid),
    .freed_slot    (freed_slot),
    .capture_valid (capture_valid),
    .capture_bank  (capture_bank),
    .capture_be    (capture_be),
    .return_valid  (rr_valid && rr_fetch),
    .return_slot   (rr_id),
    .fill_valid    (fill_valid),
    .fill_slot     (fill_slot),
    .fill_be       (fill_be),
    .stale_fetch   (stale_fetch)
  );

  // LINE MACROS
  // Data macro i holds bits 64i+63 to 64i of every slot, the meta macro the byte enables and address.
  logic [255:0] read_data;
  logic [63:0]  meta_read_data;

  kwb_regfile_64x64 u_data0 (
    .clk           (clk),
    .read_enable   (remove_valid),
    .read_address  (pick_slot),
    .read_data     (read_data[63:0]),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[63:0]),
    .write_mask    (write_mask[63:0])
  );

  kwb_regfile_64x64 u_data1 (
    .clk           (clk),
    .read_enable   (remove_valid),
    .read_address  (pick_slot),
    .read_data     (read_data[127:64]),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[127:64]),
    .write_mask    (write_mask[127:64])
  );

  kwb_regfile_64x64 u_data2 (
    .clk           (clk),
    .read_enable   (remove_valid),
    .read_address  (pick_slot),
    .read_data     (read_data[191:128]),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[191:128]),
    .write_mask    (write_mask[191:128])
  );

  kwb_regfile_64x64 u_data3 (
    .clk           (clk),
    .read_enable   (remove_valid),
    .read_address  (pick_slot),
    .read_data     (read_data[255:192]),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[255:192]),
    .write_mask    (write_mask[255:192])
  );

  kwb_regfile_64x64 u_meta (
    .clk           (clk),
    .read_enable   (pick_valid),
    .read_address  (pick_slot),
    .read_data     (meta_read_data),
    .write_enable  (p0_valid),
    .write_address (p0_slot),
    .write_data    (meta_write_data),
    .write_mask    (meta_write_mask)
  );

  // DRAIN
  kwb_part_drain u_drain (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .pick_valid     (pick_valid),
    .pick_fetch     (pick_fetch),
    .pick_slot      (pick_slot),
    .pick_bank      (pick_bank),
    .read_data      (read_data),
    .meta_read_data (meta_read_data),
    .capture_valid  (capture_valid),
    .capture_bank   (capture_bank),
    .capture_be     (capture_be),
    .dr_valid       (dr_valid),
    .dr_fetch       (dr_fetch),
    .dr_addr        (dr_addr),
    .dr_slot        (dr_slot),
    .dr_data        (dr_data),
    .dr_crc         (dr_crc)
  );

  // VERDICT
  kwb_part_verdict #(
    .LINES (LINES)
  ) u_verdict (
    .clk             (clk),
    .rst_n           (rst_n),
    .r0_valid        (r0_valid),
    .r0_addr         (r0_addr),
    .r0_tag          (r0_tag),
    .lookup_youngest (lookup_youngest),
    .p0_valid        (p0_valid),
    .p0_addr         (p0_addr),
    .p0_slot         (p0_slot),
    .vd_valid        (vd_valid),
    .vd_tag          (vd_tag),
    .vd_hit          (vd_hit),
    .vd_slot         (vd_slot)
  );

endmodule
