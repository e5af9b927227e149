// Reset and short traffic for kwb_top in four-state simulation, reporting every unknown control output.
`timescale 1ps/1ps
module kwb_xprop_driver;

  localparam int RESET_CYCLES = 8;                  // minimum rst_n length
  localparam int FIRST_LOW_EDGE = 1;
  localparam int FIRST_CHECKED_EDGE = FIRST_LOW_EDGE + 6;
  localparam int E0 = FIRST_LOW_EDGE + RESET_CYCLES;
  localparam int LAST_EDGE = E0 + 700;

  // CLOCK
  logic clk = 1'b0;
  always begin
    #470 clk = 1'b1;
    #471 clk = 1'b0;
  end

  int edge_count = 0;
  always @(posedge clk)
    edge_count <= edge_count + 1;

  // DUT PORTS
  logic         rst_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [19:0]  scan_in = 'x;
  wire  [19:0]  scan_out;

  logic [1:0]         ing_valid = 'x;
  logic [1:0][255:0]  ing_data = 'x;
  logic [1:0][31:0]   ing_be = 'x;
  logic [1:0][23:0]   ing_addr = 'x;
  logic [1:0][5:0]    ing_tag = 'x;
  wire  [1:0]         ing_credit;
  logic [1:0]         rc_valid = 'x;
  logic [1:0][23:0]   rc_addr = 'x;
  logic [1:0][5:0]    rc_tag = 'x;
  wire  [1:0]         rc_credit;
  wire  [1:0]         cp_valid;
  wire  [1:0][5:0]    cp_tag;

  wire  [3:0]         dr_valid;
  wire  [3:0]         dr_fetch;
  wire  [3:0][23:0]   dr_addr;
  wire  [3:0][5:0]    dr_slot;
  wire  [3:0][255:0]  dr_data;
  wire  [3:0][15:0]   dr_crc;
  logic [3:0]         dr_credit = 'x;
  logic [3:0]         rr_valid = 'x;
  logic [3:0]         rr_fetch = 'x;
  logic [3:0][5:0]    rr_id = 'x;
  logic [3:0][255:0]  rr_data = 'x;
  wire  [3:0]         vd_valid;
  wire  [3:0][5:0]    vd_tag;
  wire  [3:0]         vd_hit;
  wire  [3:0][5:0]    vd_slot;

  logic         axi_aresetn = 1'b0;
  logic         axi_awvalid = 1'b0;
  wire          axi_awready;
  logic [11:0]  axi_awaddr = 'x;
  logic         axi_wvalid = 1'b0;
  wire          axi_wready;
  logic [31:0]  axi_wdata = 'x;
  logic [3:0]   axi_wstrb = 'x;
  wire          axi_bvalid;
  logic         axi_bready = 1'b0;
  wire  [1:0]   axi_bresp;
  logic         axi_arvalid = 1'b0;
  wire          axi_arready;
  logic [11:0]  axi_araddr = 'x;
  wire          axi_rvalid;
  logic         axi_rready = 1'b0;
  wire  [31:0]  axi_rdata;
  wire  [1:0]   axi_rresp;
  wire          reg_phase;

  kwb_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .ing0_valid   (ing_valid[0]),
    .ing0_data    (ing_data[0]),
    .ing0_be      (ing_be[0]),
    .ing0_addr    (ing_addr[0]),
    .ing0_tag     (ing_tag[0]),
    .ing0_credit  (ing_credit[0]),
    .ing1_valid   (ing_valid[1]),
    .ing1_data    (ing_data[1]),
    .ing1_be      (ing_be[1]),
    .ing1_addr    (ing_addr[1]),
    .ing1_tag     (ing_tag[1]),
    .ing1_credit  (ing_credit[1]),
    .rc0_valid    (rc_valid[0]),
    .rc0_addr     (rc_addr[0]),
    .rc0_tag      (rc_tag[0]),
    .rc0_credit   (rc_credit[0]),
    .rc1_valid    (rc_valid[1]),
    .rc1_addr     (rc_addr[1]),
    .rc1_tag      (rc_tag[1]),
    .rc1_credit   (rc_credit[1]),
    .dr0_valid    (dr_valid[0]),
    .dr0_fetch    (dr_fetch[0]),
    .dr0_addr     (dr_addr[0]),
    .dr0_slot     (dr_slot[0]),
    .dr0_data     (dr_data[0]),
    .dr0_crc      (dr_crc[0]),
    .dr0_credit   (dr_credit[0]),
    .dr1_valid    (dr_valid[1]),
    .dr1_fetch    (dr_fetch[1]),
    .dr1_addr     (dr_addr[1]),
    .dr1_slot     (dr_slot[1]),
    .dr1_data     (dr_data[1]),
    .dr1_crc      (dr_crc[1]),
    .dr1_credit   (dr_credit[1]),
    .dr2_valid    (dr_valid[2]),
    .dr2_fetch    (dr_fetch[2]),
    .dr2_addr     (dr_addr[2]),
    .dr2_slot     (dr_slot[2]),
    .dr2_data     (dr_data[2]),
    .dr2_crc      (dr_crc[2]),
    .dr2_credit   (dr_credit[2]),
    .dr3_valid    (dr_valid[3]),
    .dr3_fetch    (dr_fetch[3]),
    .dr3_addr     (dr_addr[3]),
    .dr3_slot     (dr_slot[3]),
    .dr3_data     (dr_data[3]),
    .dr3_crc      (dr_crc[3]),
    .dr3_credit   (dr_credit[3]),
    .rr0_valid    (rr_valid[0]),
    .rr0_fetch    (rr_fetch[0]),
    .rr0_id       (rr_id[0]),
    .rr0_data     (rr_data[0]),
    .rr1_valid    (rr_valid[1]),
    .rr1_fetch    (rr_fetch[1]),
    .rr1_id       (rr_id[1]),
    .rr1_data     (rr_data[1]),
    .rr2_valid    (rr_valid[2]),
    .rr2_fetch    (rr_fetch[2]),
    .rr2_id       (rr_id[2]),
    .rr2_data     (rr_data[2]),
    .rr3_valid    (rr_valid[3]),
    .rr3_fetch    (rr_fetch[3]),
    .rr3_id       (rr_id[3]),
    .rr3_data     (rr_data[3]),
    .vd0_valid    (vd_valid[0]),
    .vd0_tag      (vd_tag[0]),
    .vd0_hit      (vd_hit[0]),
    .vd0_slot     (vd_slot[0]),
    .vd1_valid    (vd_valid[1]),
    .vd1_tag      (vd_tag[1]),
    .vd1_hit      (vd_hit[1]),
    .vd1_slot     (vd_slot[1]),
    .vd2_valid    (vd_valid[2]),
    .vd2_tag      (vd_tag[2]),
    .vd2_hit      (vd_hit[2]),
    .vd2_slot     (vd_slot[2]),
    .vd3_valid    (vd_valid[3]),
    .vd3_tag      (vd_tag[3]),
    .vd3_hit      (vd_hit[3]),
    .vd3_slot     (vd_slot[3]),
    .cp0_valid    (cp_valid[0]),
    .cp0_tag      (cp_tag[0]),
    .cp1_valid    (cp_valid[1]),
    .cp1_tag      (cp_tag[1]),
    .axi_aresetn  (axi_aresetn),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_awaddr   (axi_awaddr),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready),
    .axi_bresp    (axi_bresp),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_araddr   (axi_araddr),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .reg_phase    (reg_phase)
  );

  // CONTROL OUTPUTS
  // scan_out is left out: in function mode it shows the last flop of a chain,
  // which holds data without reset.
  localparam int CONTROLS = 32;
  wire [CONTROLS-1:0] control = {
    reg_phase,
    axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid, axi_bresp, axi_rresp,
    cp_valid, vd_hit, vd_valid, dr_fetch, dr_valid, rc_credit, ing_credit
  };

  function automatic string control_name(int bit_index);
    if (bit_index < 2) return $sformatf("ing%0d_credit", bit_index);
    if (bit_index < 4) return $sformatf("rc%0d_credit", bit_index - 2);
    if (bit_index < 8) return $sformatf("dr%0d_valid", bit_index - 4);
    if (bit_index < 12) return $sformatf("dr%0d_fetch", bit_index - 8);
    if (bit_index < 16) return $sformatf("vd%0d_valid", bit_index - 12);
    if (bit_index < 20) return $sformatf("vd%0d_hit", bit_index - 16);
    if (bit_index < 22) return $sformatf("cp%0d_valid", bit_index - 20);
    if (bit_index < 24) return $sformatf("axi_rresp[%0d]", bit_index - 22);
    if (bit_index < 26) return $sformatf("axi_bresp[%0d]", bit_index - 24);
    if (bit_index == 26) return "axi_rvalid";
    if (bit_index == 27) return "axi_bvalid";
    if (bit_index == 28) return "axi_arready";
    if (bit_index == 29) return "axi_wready";
    if (bit_index == 30) return "axi_awready";
    return "reg_phase";
  endfunction

  int unknown_cycles [CONTROLS];
  int unknown_first [CONTROLS];
  int checked_cycles = 0;

  initial begin
    for (int i = 0; i < CONTROLS; i++) begin
      unknown_cycles[i] = 0;
      unknown_first[i] = 0;
    end
  end

  // TRAFFIC STATE
  int seed = 1;
  int line_credits [2];
  int read_credits [2];
  int drain_outstanding [4];
  bit tag_pending [64];
  longint unsigned returns [$];    // due edge, partition, fetch, id
  int lines_sent = 0;
  int reads_sent = 0;
  int verdicts = 0;
  int drains = 0;
  int fetches = 0;
  int completions = 0;
  int line_credits_seen = 0;
  int read_credits_seen = 0;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    for (int i = 0; i < 2; i++) begin
      line_credits[i] = 0;
      read_credits[i] = 0;
    end
    for (int p = 0; p < 4; p++)
      drain_outstanding[p] = 0;
    for (int t = 0; t < 64; t++)
      tag_pending[t] = 1'b0;
  end

  function automatic logic [23:0] random_address();
    return {16'd0, 2'($urandom_range(3)), 4'($urandom_range(15)), 2'($urandom_range(3))};
  endfunction

  function automatic logic [255:0] random_data();
    return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic longint unsigned return_entry(int due, int partition, bit fetch, int id);
    return {32'(due), 16'(partition), 8'(fetch), 8'(id)};
  endfunction

  // AXI MASTER STATE
  localparam int OPERATIONS = 10;
  logic [OPERATIONS-1:0]       operation_write = 10'b0001000010;
  logic [OPERATIONS-1:0][11:0] operation_address = {
    12'h100, 12'h03C, 12'h030, 12'h008, 12'h020, 12'h010, 12'h008, 12'h004, 12'h004, 12'h000
  };
  logic [OPERATIONS-1:0][31:0] operation_data = {
    32'h0, 32'h0, 32'h0, 32'h7, 32'h0, 32'h0, 32'h0, 32'h0, 32'hF, 32'h0
  };
  int  operation = 0;
  bit  operation_busy = 1'b0;
  int  axi_done = 0;
  bit  register_edge_next = 1'b0;
  bit  last_awready, last_wready, last_arready, last_bvalid, last_rvalid;

  task automatic start_operation();
    int index = operation % OPERATIONS;
    operation_busy = 1'b1;
    if (operation_write[index]) begin
      axi_awvalid = 1'b1;
      axi_awaddr = operation_address[index];
      axi_wvalid = 1'b1;
      axi_wdata = operation_data[index];
      axi_wstrb = 4'hF;
    end else begin
      axi_arvalid = 1'b1;
      axi_araddr = operation_address[index];
    end
  endtask

  // DRIVE AND CHECK
  // Everything happens at the falling edge: outputs seen here were launched by the last rising
  // edge, and inputs set here are sampled by the next one (edge sample_edge).
  always @(negedge clk) begin
    int sample_edge;
    sample_edge = edge_count + 1;

    // unknown control outputs
    if (edge_count >= FIRST_CHECKED_EDGE) begin
      checked_cycles++;
      for (int i = 0; i < CONTROLS; i++) begin
        if ($isunknown(control[i])) begin
          if (unknown_cycles[i] == 0)
            unknown_first[i] = edge_count;
          unknown_cycles[i]++;
        end
      end
    end

    // resets
    rst_n = (sample_edge >= E0);
    axi_aresetn = (sample_edge >= E0);

    // AXI4-Lite, changed only after a register clock edge
    if (sample_edge >= E0 + 1) begin
      axi_bready = 1'b1;
      axi_rready = 1'b1;
      if (!operation_busy) begin
        start_operation();
      end else if (register_edge_next) begin
        if (axi_awvalid && last_awready)
          axi_awvalid = 1'b0;
        if (axi_wvalid && last_wready) begin
          axi_wvalid = 1'b0;
          axi_wdata = 'x;
          axi_wstrb = 'x;
        end
        if (axi_arvalid && last_arready)
          axi_arvalid = 1'b0;
        if (!axi_awvalid)
          axi_awaddr = 'x;
        if (!axi_arvalid)
          axi_araddr = 'x;
        if ((last_bvalid || last_rvalid) && !axi_awvalid && !axi_wvalid && !axi_arvalid) begin
          axi_done++;
          operation++;
          start_operation();
        end
      end
    end
    register_edge_next = (reg_phase === 1'b1);
    last_awready = (axi_awready === 1'b1);
    last_wready = (axi_wready === 1'b1);
    last_arready = (axi_arready === 1'b1);
    last_bvalid = (axi_bvalid === 1'b1);
    last_rvalid = (axi_rvalid === 1'b1);

    // Before E4 every core input is ignored, so it is left unknown.
    if (sample_edge >= E0 + 4) begin

      // lines
      for (int lane = 0; lane < 2; lane++) begin
        ing_valid[lane] = 1'b0;
        ing_data[lane] = 'x;
        ing_be[lane] = 'x;
        ing_addr[lane] = 'x;
        ing_tag[lane] = 'x;
        if (line_credits[lane] > 0 && $urandom_range(3) != 0) begin
          line_credits[lane]--;
          lines_sent++;
          ing_valid[lane] = 1'b1;
          ing_data[lane] = random_data();
          ing_be[lane] = ($urandom_range(4) == 0) ? $urandom : 32'hFFFF_FFFF;
          ing_addr[lane] = random_address();
          ing_tag[lane] = 6'($urandom);
        end
        if (ing_credit[lane] === 1'b1) begin
          line_credits[lane]++;
          line_credits_seen++;
        end
      end

      // reads, with a tag that is not pending
      for (int port = 0; port < 2; port++) begin
        rc_valid[port] = 1'b0;
        rc_addr[port] = 'x;
        rc_tag[port] = 'x;
        if (read_credits[port] > 0 && $urandom_range(2) == 0) begin
          int tag;
          tag = $urandom_range(63);
          if (!tag_pending[tag]) begin
            tag_pending[tag] = 1'b1;
            read_credits[port]--;
            reads_sent++;
            rc_valid[port] = 1'b1;
            rc_addr[port] = random_address();
            rc_tag[port] = 6'(tag);
          end
        end
        if (rc_credit[port] === 1'b1) begin
          read_credits[port]++;
          read_credits_seen++;
        end
      end

      // verdicts, drains and fetches seen on the south edge
      for (int p = 0; p < 4; p++) begin
        if (vd_valid[p] === 1'b1) begin
          verdicts++;
          returns.push_back(return_entry(edge_count + 2 + $urandom_range(14), p, 1'b0, vd_tag[p]));
        end
        if (dr_valid[p] === 1'b1) begin
          drain_outstanding[p]--;
          if (dr_fetch[p] === 1'b1) begin
            fetches++;
            returns.push_back(return_entry(edge_count + 2 + $urandom_range(8), p, 1'b1, dr_slot[p]));
          end else begin
            drains++;
          end
        end
      end
      for (int lane = 0; lane < 2; lane++)
        if (cp_valid[lane] === 1'b1)
          completions++;

      // drain credits from E8 on
      for (int p = 0; p < 4; p++) begin
        dr_credit[p] = 1'b0;
        if (sample_edge >= E0 + 8 && drain_outstanding[p] < 63 && $urandom_range(3) != 0) begin
          dr_credit[p] = 1'b1;
          drain_outstanding[p]++;
        end
      end

      // read and fetch returns, one a port per cycle
      for (int p = 0; p < 4; p++) begin
        rr_valid[p] = 1'b0;
        rr_fetch[p] = 'x;
        rr_id[p] = 'x;
        rr_data[p] = 'x;
        for (int i = 0; i < returns.size(); i++) begin
          longint unsigned entry;
          entry = returns[i];
          if (int'(entry[31:16]) == p && int'(entry[63:32]) <= edge_count) begin
            rr_valid[p] = 1'b1;
            rr_fetch[p] = entry[8];
            rr_id[p] = entry[5:0];
            rr_data[p] = random_data();
            if (!entry[8])
              tag_pending[entry[5:0]] = 1'b0;
            returns.delete(i);
            break;
          end
        end
      end
    end

    // report
    if (edge_count >= LAST_EDGE) begin
      int unknown_outputs;
      unknown_outputs = 0;
      for (int i = 0; i < CONTROLS; i++) begin
        if (unknown_cycles[i] > 0) begin
          unknown_outputs++;
          $display("xprop unknown %s from edge %0d, %0d cycles", control_name(i), unknown_first[i],
                   unknown_cycles[i]);
        end
      end
      $display("xprop checked edges %0d to %0d (rst_n low at edges %0d to %0d, E0 = edge %0d)",
               FIRST_CHECKED_EDGE, edge_count, FIRST_LOW_EDGE, E0 - 1, E0);
      $display("xprop traffic lines %0d reads %0d verdicts %0d drains %0d fetches %0d completions %0d axi %0d",
               lines_sent, reads_sent, verdicts, drains, fetches, completions, axi_done);
      $display("xprop credits seen lanes %0d reads %0d", line_credits_seen, read_credits_seen);
      $display("xprop unknown_outputs %0d", unknown_outputs);
      $display("XPROP END");
      $finish;
    end
  end

endmodule
