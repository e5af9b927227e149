// Write staging buffer for one HBM4 channel pair.
module kwb_top (
  // CLOCK, RESET AND TEST
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out,

  // INGRESS LANES
  input  logic         ing0_valid,
  input  logic [255:0] ing0_data,
  input  logic [31:0]  ing0_be,
  input  logic [23:0]  ing0_addr,
  input  logic [5:0]   ing0_tag,
  output logic         ing0_credit,
  input  logic         ing1_valid,
  input  logic [255:0] ing1_data,
  input  logic [31:0]  ing1_be,
  input  logic [23:0]  ing1_addr,
  input  logic [5:0]   ing1_tag,
  output logic         ing1_credit,

  // READ COMMANDS
  input  logic         rc0_valid,
  input  logic [23:0]  rc0_addr,
  input  logic [5:0]   rc0_tag,
  output logic         rc0_credit,
  input  logic         rc1_valid,
  input  logic [23:0]  rc1_addr,
  input  logic [5:0]   rc1_tag,
  output logic         rc1_credit,

  // DRAIN AND FETCH
  output logic         dr0_valid,
  output logic         dr0_fetch,
  output logic [23:0]  dr0_addr,
  output logic [5:0]   dr0_slot,
  output logic [255:0] dr0_data,
  output logic [15:0]  dr0_crc,
  input  logic         dr0_credit,
  output logic         dr1_valid,
  output logic         dr1_fetch,
  output logic [23:0]  dr1_addr,
  output logic [5:0]   dr1_slot,
  output logic [255:0] dr1_data,
  output logic [15:0]  dr1_crc,
  input  logic         dr1_credit,
  output logic         dr2_valid,
  output logic         dr2_fetch,
  output logic [23:0]  dr2_addr,
  output logic [5:0]   dr2_slot,
  output logic [255:0] dr2_data,
  output logic [15:0]  dr2_crc,
  input  logic         dr2_credit,
  output logic         dr3_valid,
  output logic         dr3_fetch,
  output logic [23:0]  dr3_addr,
  output logic [5:0]   dr3_slot,
  output logic [255:0] dr3_data,
  output logic [15:0]  dr3_crc,
  input  logic         dr3_credit,

  // READ AND FETCH RETURNS
  input  logic         rr0_valid,
  input  logic         rr0_fetch,
  input  logic [5:0]   rr0_id,
  input  logic [255:0] rr0_data,
  input  logic         rr1_valid,
  input  logic         rr1_fetch,
  input  logic [5:0]   rr1_id,
  input  logic [255:0] rr1_data,
  input  logic         rr2_valid,
  input  logic         rr2_fetch,
  input  logic [5:0]   rr2_id,
  input  logic [255:0] rr2_data,
  input  logic         rr3_valid,
  input  logic         rr3_fetch,
  input  logic [5:0]   rr3_id,
  input  logic [255:0] rr3_data,

  // HAZARD VERDICTS
  output logic         vd0_valid,
  output logic [5:0]   vd0_tag,
  output logic         vd0_hit,
  output logic [5:0]   vd0_slot,
  output logic         vd1_valid,
  output logic [5:0]   vd1_tag,
  output logic         vd1_hit,
  output logic [5:0]   vd1_slot,
  output logic         vd2_valid,
  output logic [5:0]   vd2_tag,
  output logic         vd2_hit,
  output logic [5:0]   vd2_slot,
  output logic         vd3_valid,
  output logic [5:0]   vd3_tag,
  output logic         vd3_hit,
  output logic [5:0]   vd3_slot,

  // WRITE COMPLETIONS
  output logic         cp0_valid,
  output logic [5:0]   cp0_tag,
  output logic         cp1_valid,
  output logic [5:0]   cp1_tag,

  // AXI4-LITE REGISTERS ON CLK_REG
  input  logic         axi_aresetn,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         reg_phase

);

  // CLOCK AND RESET
  logic                core_reset_n;
  logic [3:0]          part_reset_n;
  logic                input_reset_n;
  logic                credits_open;
  logic                line_grant;
  logic                clk_reg;
  logic                phase;
  logic                register_ready;

  // LANES
  logic [1:0]          ing_valid;
  logic [1:0][255:0]   ing_data;
  logic [1:0][31:0]    ing_be;
  logic [1:0][23:0]    ing_addr;
  logic [1:0][5:0]     ing_tag;
  logic [1:0]          ing_credit;
  logic [1:0]          cp_valid;
  logic [1:0][5:0]     cp_tag;
  logic [1:0]          line_accept;
  logic [1:0][1:0]     line_partition;
  logic [1:0]          head_valid;
  logic [1:0][1:0]     head_partition;
  logic [1:0][309:0]   lane_line;
  logic [1:0]          pop;
  logic [1:0][6:0]     lane_lines;

  // READS
  logic [1:0]          rc_valid;
  logic [1:0][23:0]    rc_addr;
  logic [1:0][5:0]     rc_tag;
  logic [1:0]          rc_credit;
  logic [1:0]          read_accept;
  logic [1:0][5:0]     read_tag;
  logic [3:0]          oldest_held;
  logic [3:0][7:0]     held_lines;
  logic [3:0]          next_held;
  logic [3:0][7:0]     next_lines;
  logic [3:0]          line_returned;

  // PARTITION SIDE
  logic [3:0]          in_valid;
  logic [3:0][309:0]   in_line;
  logic [3:0]          in_ready;
  logic [3:0]          rq_valid;
  logic [3:0][21:0]    rq_addr;
  logic [3:0][5:0]     rq_tag;
  logic [3:0]          rq_ready;
  logic [3:0]          part_vd_valid;
  logic [3:0][5:0]     part_vd_tag;
  logic [3:0]          part_vd_hit;
  logic [3:0][5:0]     part_vd_slot;
  logic [3:0]          part_dr_valid;
  logic [3:0]          part_dr_fetch;
  logic [3:0][21:0]    part_dr_addr;
  logic [3:0][5:0]     part_dr_slot;
  logic [3:0][255:0]   part_dr_data;
  logic [3:0][15:0]    part_dr_crc;
  logic [3:0]          part_dr_credit;
  logic [3:0]          part_rr_valid;
  logic [3:0]          part_rr_fetch;
  logic [3:0][5:0]     part_rr_id;
  logic [3:0][255:0]   part_rr_data;
  logic [3:0]          part_stale_read;
  logic [3:0]          part_stale_fetch;
  logic [3:0][6:0]     part_lines_pending;
  logic [3:0][4:0]     part_reads_pending;
  logic [3:0]          drain_enable;
  logic [3:0]          drain_enable_q;

  // SOUTH PINS
  logic [3:0]          dr_valid;
  logic [3:0]          dr_fetch;
  logic [3:0][21:0]    dr_addr;
  logic [3:0][5:0]     dr_slot;
  logic [3:0][255:0]   dr_data;
  logic [3:0][15:0]    dr_crc;
  logic [3:0]          dr_credit;
  logic [3:0]          rr_valid;
  logic [3:0]          rr_fetch;
  logic [3:0][5:0]     rr_id;
  logic [3:0][255:0]   rr_data;
  logic [3:0]          vd_valid;
  logic [3:0][5:0]     vd_tag;
  logic [3:0]          vd_hit;
  logic [3:0][5:0]     vd_slot;

  // STATUS
  logic [3:0]          stale_read;
  logic [3:0]          stale_fetch;
  logic [3:0][6:0]     lines_pending;
  logic [3:0][4:0]     reads_pending;
  logic                tag_reuse;
  logic [31:0]         lines_accepted;
  logic [31:0]         reads_accepted;
  logic [31:0]         verdict_hits;
  logic [15:0]         stale_reads;
  logic [15:0]         stale_fetches;
  logic [2:0]          error_events;

  // CLOCK AND RESET
  kwb_reset_control u_reset (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .core_reset_n   (core_reset_n),
    .part_reset_n   (part_reset_n),
    .input_reset_n  (input_reset_n),
    .credits_open   (credits_open),
    .line_grant     (line_grant),
    .clk_reg        (clk_reg),
    .phase          (phase),
    .reg_phase      (reg_phase),
    .register_ready (register_ready)
  );

  // LANE PINS
  assign ing_valid = {ing1_valid, ing0_valid};
  assign ing_data = {ing1_data, ing0_data};
  assign ing_be = {ing1_be, ing0_be};
  assign ing_addr = {ing1_addr, ing0_addr};
  assign ing_tag = {ing1_tag, ing0_tag};
  assign ing0_credit = ing_credit[0];
  assign ing1_credit = ing_credit[1];
  assign cp0_valid = cp_valid[0];
  assign cp0_tag = cp_tag[0];
  assign cp1_valid = cp_valid[1];
  assign cp1_tag = cp_tag[1];

  // LANDING FIFOS
  for (genvar k = 0; k < 2; k++) begin : g_lane
    kwb_landing_fifo u_fifo (
      .clk              (clk),
      .reset_n          (core_reset_n),
      .input_reset_n    (input_reset_n),
      .test_mode        (test_mode),
      .ing_valid        (ing_valid[k]),
      .ing_data         (ing_data[k]),
      .ing_be           (ing_be[k]),
      .ing_addr         (ing_addr[k]),
      .ing_tag          (ing_tag[k]),
      .ing_credit       (ing_credit[k]),
      .grant            (line_grant),
      .accept           (line_accept[k]),
      .accept_partition (line_partition[k]),
      .head_valid       (head_valid[k]),
      .head_partition   (head_partition[k]),
      .pop              (pop[k]),
      .line_out         (lane_line[k]),
      .cp_valid         (cp_valid[k]),
      .cp_tag           (cp_tag[k]),
      .occupancy        (lane_lines[k])
    );
  end

  // LINE STEERING
  kwb_steering u_steering (
    .clk              (clk),
    .reset_n          (core_reset_n),
    .test_mode        (test_mode),
    .hold             (line_grant),
    .accept           (line_accept),
    .accept_partition (line_partition),
    .head_valid       (head_valid),
    .head_partition   (head_partition),
    .pop              (pop),
    .lane_line        (lane_line),
    .oldest_held      (oldest_held),
    .held_lines       (held_lines),
    .next_held        (next_held),
    .next_lines       (next_lines),
    .read_released    (rq_valid),
    .line_returned    (line_returned),
    .in_ready         (in_ready),
    .in_valid         (in_valid),
    .in_line          (in_line)
  );

  // READ STEERING
  assign rc_valid = {rc1_valid, rc0_valid};
  assign rc_addr = {rc1_addr, rc0_addr};
  assign rc_tag = {rc1_tag, rc0_tag};
  assign rc0_credit = rc_credit[0];
  assign rc1_credit = rc_credit[1];

  kwb_read_steering u_read_steering (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .input_reset_n  (input_reset_n),
    .credits_open   (credits_open),
    .test_mode      (test_mode),
    .rc_valid       (rc_valid),
    .rc_addr        (rc_addr),
    .rc_tag         (rc_tag),
    .rc_credit      (rc_credit),
    .read_accept    (read_accept),
    .read_tag       (read_tag),
    .line_accept    (line_accept),
    .line_partition (line_partition),
    .line_returned  (line_returned),
    .oldest_held    (oldest_held),
    .held_lines     (held_lines),
    .next_held      (next_held),
    .next_lines     (next_lines),
    .rq_ready       (rq_ready),
    .rq_valid       (rq_valid),
    .rq_addr        (rq_addr),
    .rq_tag         (rq_tag)
  );

  // PENDING TAGS
  kwb_pending_tags u_pending_tags (
    .clk          (clk),
    .reset_n      (core_reset_n),
    .read_accept  (read_accept),
    .read_tag     (read_tag),
    .return_valid (part_rr_valid & ~part_rr_fetch),
    .return_id    (part_rr_id),
    .tag_reuse    (tag_reuse)
  );

  // SOUTH PINS
  assign dr0_valid = dr_valid[0];
  assign dr0_fetch = dr_fetch[0];
  assign dr0_addr = {dr_addr[0], 2'd0};
  assign dr0_slot = dr_slot[0];
  assign dr0_data = dr_data[0];
  assign dr0_crc = dr_crc[0];
  assign dr1_valid = dr_valid[1];
  assign dr1_fetch = dr_fetch[1];
  assign dr1_addr = {dr_addr[1], 2'd1};
  assign dr1_slot = dr_slot[1];
  assign dr1_data = dr_data[1];
  assign dr1_crc = dr_crc[1];
  assign dr2_valid = dr_valid[2];
  assign dr2_fetch = dr_fetch[2];
  assign dr2_addr = {dr_addr[2], 2'd2};
  assign dr2_slot = dr_slot[2];
  assign dr2_data = dr_data[2];
  assign dr2_crc = dr_crc[2];
  assign dr3_valid = dr_valid[3];
  assign dr3_fetch = dr_fetch[3];
  assign dr3_addr = {dr_addr[3], 2'd3};
  assign dr3_slot = dr_slot[3];
  assign dr3_data = dr_data[3];
  assign dr3_crc = dr_crc[3];
  assign dr_credit = {dr3_credit, dr2_credit, dr1_credit, dr0_credit};

  assign rr_valid = {rr3_valid, rr2_valid, rr1_valid, rr0_valid};
  assign rr_fetch = {rr3_fetch, rr2_fetch, rr1_fetch, rr0_fetch};
  assign rr_id = {rr3_id, rr2_id, rr1_id, rr0_id};
  assign rr_data = {rr3_data, rr2_data, rr1_data, rr0_data};

  assign vd0_valid = vd_valid[0];
  assign vd0_tag = vd_tag[0];
  assign vd0_hit = vd_hit[0];
  assign vd0_slot = vd_slot[0];
  assign vd1_valid = vd_valid[1];
  assign vd1_tag = vd_tag[1];
  assign vd1_hit = vd_hit[1];
  assign vd1_slot = vd_slot[1];
  assign vd2_valid = vd_valid[2];
  assign vd2_tag = vd_tag[2];
  assign vd2_hit = vd_hit[2];
  assign vd2_slot = vd_slot[2];
  assign vd3_valid = vd_valid[3];
  assign vd3_tag = vd_tag[3];
  assign vd3_hit = vd_hit[3];
  assign vd3_slot = vd_slot[3];

  // PARTITIONS
  // Top chains 16 to 19 are tied off until scan insertion.
  assign scan_out[19:16] = '0;

  for (genvar p = 0; p < 4; p++) begin : g_part

    kwb_south_port u_south (
      .clk                (clk),
      .input_reset_n      (input_reset_n),
      .test_mode          (test_mode),
      .dr_valid           (dr_valid[p]),
      .dr_fetch           (dr_fetch[p]),
      .dr_addr            (dr_addr[p]),
      .dr_slot            (dr_slot[p]),
      .dr_data            (dr_data[p]),
      .dr_crc             (dr_crc[p]),
      .dr_credit          (dr_credit[p]),
      .rr_valid           (rr_valid[p]),
      .rr_fetch           (rr_fetch[p]),
      .rr_id              (rr_id[p]),
      .rr_data            (rr_data[p]),
      .vd_valid           (vd_valid[p]),
      .vd_tag             (vd_tag[p]),
      .vd_hit             (vd_hit[p]),
      .vd_slot            (vd_slot[p]),
      .part_dr_valid      (part_dr_valid[p]),
      .part_dr_fetch      (part_dr_fetch[p]),
      .part_dr_addr       (part_dr_addr[p]),
      .part_dr_slot       (part_dr_slot[p]),
      .part_dr_data       (part_dr_data[p]),
      .part_dr_crc        (part_dr_crc[p]),
      .part_dr_credit     (part_dr_credit[p]),
      .part_rr_valid      (part_rr_valid[p]),
      .part_rr_fetch      (part_rr_fetch[p]),
      .part_rr_id         (part_rr_id[p]),
      .part_rr_data       (part_rr_data[p]),
      .part_vd_valid      (part_vd_valid[p]),
      .part_vd_tag        (part_vd_tag[p]),
      .part_vd_hit        (part_vd_hit[p]),
      .part_vd_slot       (part_vd_slot[p]),
      .part_stale_read    (part_stale_read[p]),
      .part_stale_fetch   (part_stale_fetch[p]),
      .part_lines_pending (part_lines_pending[p]),
      .part_reads_pending (part_reads_pending[p]),
      .stale_read         (stale_read[p]),
      .stale_fetch        (stale_fetch[p]),
      .lines_pending      (lines_pending[p]),
      .reads_pending      (reads_pending[p])
    );

    // CONTROL INTO THE CORE DOMAIN
    always_ff @(posedge clk) begin
      if (!register_ready)
        drain_enable_q[p] <= 1'b1;
      else
        drain_enable_q[p] <= drain_enable[p];
    end

  end

  // PARTITION INSTANCES
  // The hardened partitions keep fixed instance names, so they stand outside the loop.
  kwb_part u_part0 (
    .clk           (clk),
    .rst_n         (part_reset_n[0]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[0 +: 4]),
    .scan_out      (scan_out[0 +: 4]),
    .in_valid      (in_valid[0]),
    .in_addr       (in_line[0][309:288]),
    .in_data       (in_line[0][255:0]),
    .in_be         (in_line[0][287:256]),
    .in_ready      (in_ready[0]),
    .rq_valid      (rq_valid[0]),
    .rq_addr       (rq_addr[0]),
    .rq_tag        (rq_tag[0]),
    .rq_ready      (rq_ready[0]),
    .vd_valid      (part_vd_valid[0]),
    .vd_tag        (part_vd_tag[0]),
    .vd_hit        (part_vd_hit[0]),
    .vd_slot       (part_vd_slot[0]),
    .dr_valid      (part_dr_valid[0]),
    .dr_fetch      (part_dr_fetch[0]),
    .dr_addr       (part_dr_addr[0]),
    .dr_slot       (part_dr_slot[0]),
    .dr_data       (part_dr_data[0]),
    .dr_crc        (part_dr_crc[0]),
    .dr_credit     (part_dr_credit[0]),
    .rr_valid      (part_rr_valid[0]),
    .rr_fetch      (part_rr_fetch[0]),
    .rr_id         (part_rr_id[0]),
    .rr_data       (part_rr_data[0]),
    .drain_enable  (drain_enable_q[0]),
    .stale_read    (part_stale_read[0]),
    .stale_fetch   (part_stale_fetch[0]),
    .lines_pending (part_lines_pending[0]),
    .reads_pending (part_reads_pending[0])
  );

  kwb_part u_part1 (
    .clk           (clk),
    .rst_n         (part_reset_n[1]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[4 +: 4]),
    .scan_out      (scan_out[4 +: 4]),
    .in_valid      (in_valid[1]),
    .in_addr       (in_line[1][309:288]),
    .in_data       (in_line[1][255:0]),
    .in_be         (in_line[1][287:256]),
    .in_ready      (in_ready[1]),
    .rq_valid      (rq_valid[1]),
    .rq_addr       (rq_addr[1]),
    .rq_tag        (rq_tag[1]),
    .rq_ready      (rq_ready[1]),
    .vd_valid      (part_vd_valid[1]),
    .vd_tag        (part_vd_tag[1]),
    .vd_hit        (part_vd_hit[1]),
    .vd_slot       (part_vd_slot[1]),
    .dr_valid      (part_dr_valid[1]),
    .dr_fetch      (part_dr_fetch[1]),
    .dr_addr       (part_dr_addr[1]),
    .dr_slot       (part_dr_slot[1]),
    .dr_data       (part_dr_data[1]),
    .dr_crc        (part_dr_crc[1]),
    .dr_credit     (part_dr_credit[1]),
    .rr_valid      (part_rr_valid[1]),
    .rr_fetch      (part_rr_fetch[1]),
    .rr_id         (part_rr_id[1]),
    .rr_data       (part_rr_data[1]),
    .drain_enable  (drain_enable_q[1]),
    .stale_read    (part_stale_read[1]),
    .stale_fetch   (part_stale_fetch[1]),
    .lines_pending (part_lines_pending[1]),
    .reads_pending (part_reads_pending[1])
  );

  kwb_part u_part2 (
    .clk           (clk),
    .rst_n         (part_reset_n[2]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[8 +: 4]),
    .scan_out      (scan_out[8 +: 4]),
    .in_valid      (in_valid[2]),
    .in_addr       (in_line[2][309:288]),
    .in_data       (in_line[2][255:0]),
    .in_be         (in_line[2][287:256]),
    .in_ready      (in_ready[2]),
    .rq_valid      (rq_valid[2]),
    .rq_addr       (rq_addr[2]),
    .rq_tag        (rq_tag[2]),
    .rq_ready      (rq_ready[2]),
    .vd_valid      (part_vd_valid[2]),
    .vd_tag        (part_vd_tag[2]),
    .vd_hit        (part_vd_hit[2]),
    .vd_slot       (part_vd_slot[2]),
    .dr_valid      (part_dr_valid[2]),
    .dr_fetch      (part_dr_fetch[2]),
    .dr_addr       (part_dr_addr[2]),
    .dr_slot       (part_dr_slot[2]),
    .dr_data       (part_dr_data[2]),
    .dr_crc        (part_dr_crc[2]),
    .dr_credit     (part_dr_credit[2]),
    .rr_valid      (part_rr_valid[2]),
    .rr_fetch      (part_rr_fetch[2]),
    .rr_id         (part_rr_id[2]),
    .rr_data       (part_rr_data[2]),
    .drain_enable  (drain_enable_q[2]),
    .stale_read    (part_stale_read[2]),
    .stale_fetch   (part_stale_fetch[2]),
    .lines_pending (part_lines_pending[2]),
    .reads_pending (part_reads_pending[2])
  );

  kwb_part u_part3 (
    .clk           (clk),
    .rst_n         (part_reset_n[3]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[12 +: 4]),
    .scan_out      (scan_out[12 +: 4]),
    .in_valid      (in_valid[3]),
    .in_addr       (in_line[3][309:288]),
    .in_data       (in_line[3][255:0]),
    .in_be         (in_line[3][287:256]),
    .in_ready      (in_ready[3]),
    .rq_valid      (rq_valid[3]),
    .rq_addr       (rq_addr[3]),
    .rq_tag        (rq_tag[3]),
    .rq_ready      (rq_ready[3]),
    .vd_valid      (part_vd_valid[3]),
    .vd_tag        (part_vd_tag[3]),
    .vd_hit        (part_vd_hit[3]),
    .vd_slot       (part_vd_slot[3]),
    .dr_valid      (part_dr_valid[3]),
    .dr_fetch      (part_dr_fetch[3]),
    .dr_addr       (part_dr_addr[3]),
    .dr_slot       (part_dr_slot[3]),
    .dr_data       (part_dr_data[3]),
    .dr_crc        (part_dr_crc[3]),
    .dr_credit     (part_dr_credit[3]),
    .rr_valid      (part_rr_valid[3]),
    .rr_fetch      (part_rr_fetch[3]),
    .rr_id         (part_rr_id[3]),
    .rr_data       (part_rr_data[3]),
    .drain_enable  (drain_enable_q[3]),
    .stale_read    (part_stale_read[3]),
    .stale_fetch   (part_stale_fetch[3]),
    .lines_pending (part_lines_pending[3]),
    .reads_pending (part_reads_pending[3])
  );

  // STATUS AND COUNTERS
  kwb_event_counters u_counters (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .phase          (phase),
    .line_accept    (line_accept),
    .read_accept    (read_accept),
    .verdict_hit    (vd_valid & vd_hit),
    .stale_read     (stale_read),
    .stale_fetch    (stale_fetch),
    .tag_reuse      (tag_reuse),
    .lines_accepted (lines_accepted),
    .reads_accepted (reads_accepted),
    .verdict_hits   (verdict_hits),
    .stale_reads    (stale_reads),
    .stale_fetches  (stale_fetches),
    .error_events   (error_events)
  );

  // REGISTER BLOCK
  kwb_regblock u_regblock (
    .clk_reg        (clk_reg),
    .core_ready     (register_ready),
    .axi_aresetn    (axi_aresetn),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .part_lines     (lines_pending),
    .part_reads     (reads_pending),
    .lane_lines     (lane_lines),
    .lines_accepted (lines_accepted),
    .reads_accepted (reads_accepted),
    .verdict_hits   (verdict_hits),
    .stale_reads    (stale_reads),
    .stale_fetches  (stale_fetches),
    .error_events   (error_events),
    .drain_enable   (drain_enable)
  );

endmodule
