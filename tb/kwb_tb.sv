`timescale 1ns/1ps
// Self-checking top-level testbench of Kapuas-WB.
module kwb_tb;
  import kwb_ref_pkg::*;
  import kwb_tb_pkg::*;

  localparam int CREDIT_HOLD   = 0;
  localparam int CREDIT_DEMAND = 1;
  localparam int CREDIT_KEEPUP = 2;
  localparam int DISABLE_GRACE = 8;   // cycles after the CONTROL write response
  localparam int AXI_TIMEOUT   = 200;
  localparam int DRAIN_WINDOW  = 16;  // cycles a ready line and a credit may wait
  localparam int PICK_LEAD     = 4;   // drain credit to line, so that the pick meets the line's insert
  localparam int PICK_TO_DRAIN = 5;   // the line's completion to that pick's drain
  localparam int DRAIN_LIMIT   = 10;  // a ready line's credit to its drain or fetch

  // CLOCK
  real         period_ns;
  logic        clk = 1'b0;
  longint      edges = 0;
  longint      now = 0;

  initial begin
    real high_ns;
    period_ns = 0.941;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  always @(posedge clk)
    edges = edges + 1;

  // DUT PORTS
  logic         rst_n = 1'b0;
  logic         test_mode = 1'b0;
  longint       test_mode_change = 0;
  bit           test_mode_request = 1'b0;
  logic         scan_en = 1'b0;
  logic [19:0]  scan_in = '0;
  logic [19:0]  scan_out;

  logic [1:0]   ing_valid = '0;
  logic [255:0] ing_data [2];
  logic [31:0]  ing_be [2];
  logic [23:0]  ing_addr [2];
  logic [5:0]   ing_tag [2];
  logic [1:0]   rc_valid = '0;
  logic [23:0]  rc_addr [2];
  logic [5:0]   rc_tag [2];
  logic [3:0]   dr_credit = '0;
  logic [3:0]   rr_valid = '0;
  logic [3:0]   rr_fetch = '0;
  logic [5:0]   rr_id [4];
  logic [255:0] rr_data [4];

  wire          ing0_valid = ing_valid[0];
  wire [255:0]  ing0_data  = ing_data[0];
  wire [31:0]   ing0_be    = ing_be[0];
  wire [23:0]   ing0_addr  = ing_addr[0];
  wire [5:0]    ing0_tag   = ing_tag[0];
  wire          ing1_valid = ing_valid[1];
  wire [255:0]  ing1_data  = ing_data[1];
  wire [31:0]   ing1_be    = ing_be[1];
  wire [23:0]   ing1_addr  = ing_addr[1];
  wire [5:0]    ing1_tag   = ing_tag[1];
  logic         ing0_credit, ing1_credit;

  wire          rc0_valid = rc_valid[0];
  wire [23:0]   rc0_addr  = rc_addr[0];
  wire [5:0]    rc0_tag   = rc_tag[0];
  wire          rc1_valid = rc_valid[1];
  wire [23:0]   rc1_addr  = rc_addr[1];
  wire [5:0]    rc1_tag   = rc_tag[1];
  logic         rc0_credit, rc1_credit;

  logic         dr0_valid, dr1_valid, dr2_valid, dr3_valid;
  logic         dr0_fetch, dr1_fetch, dr2_fetch, dr3_fetch;
  logic [23:0]  dr0_addr, dr1_addr, dr2_addr, dr3_addr;
  logic [5:0]   dr0_slot, dr1_slot, dr2_slot, dr3_slot;
  logic [255:0] dr0_data, dr1_data, dr2_data, dr3_data;
  logic [15:0]  dr0_crc, dr1_crc, dr2_crc, dr3_crc;
  wire          dr0_credit = dr_credit[0];
  wire          dr1_credit = dr_credit[1];
  wire          dr2_credit = dr_credit[2];
  wire          dr3_credit = dr_credit[3];

  wire          rr0_valid = rr_valid[0];
  wire          rr0_fetch = rr_fetch[0];
  wire [5:0]    rr0_id    = rr_id[0];
  wire [255:0]  rr0_data  = rr_data[0];
  wire          rr1_valid = rr_valid[1];
  wire          rr1_fetch = rr_fetch[1];
  wire [5:0]    rr1_id    = rr_id[1];
  wire [255:0]  rr1_data  = rr_data[1];
  wire          rr2_valid = rr_valid[2];
  wire          rr2_fetch = rr_fetch[2];
  wire [5:0]    rr2_id    = rr_id[2];
  wire [255:0]  rr2_data  = rr_data[2];
  wire          rr3_valid = rr_valid[3];
  wire          rr3_fetch = rr_fetch[3];
  wire [5:0]    rr3_id    = rr_id[3];
  wire [255:0]  rr3_data  = rr_data[3];

  logic         vd0_valid, vd1_valid, vd2_valid, vd3_valid;
  logic [5:0]   vd0_tag, vd1_tag, vd2_tag, vd3_tag;
  logic         vd0_hit, vd1_hit, vd2_hit, vd3_hit;
  logic [5:0]   vd0_slot, vd1_slot, vd2_slot, vd3_slot;
  logic         cp0_valid, cp1_valid;
  logic [5:0]   cp0_tag, cp1_tag;

  logic         axi_aresetn = 1'b0;
  logic         axi_awvalid = 1'b0;
  logic         axi_awready;
  logic [11:0]  axi_awaddr = '0;
  logic         axi_wvalid = 1'b0;
  logic         axi_wready;
  logic [31:0]  axi_wdata = '0;
  logic [3:0]   axi_wstrb = '0;
  logic         axi_bvalid;
  logic         axi_bready = 1'b1;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid = 1'b0;
  logic         axi_arready;
  logic [11:0]  axi_araddr = '0;
  logic         axi_rvalid;
  logic         axi_rready = 1'b1;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         reg_phase;

  kwb_top dut (.*);

  // OUTPUTS AS ARRAYS
  wire [3:0]    dr_valid = {dr3_valid, dr2_valid, dr1_valid, dr0_valid};
  wire [3:0]    dr_fetch = {dr3_fetch, dr2_fetch, dr1_fetch, dr0_fetch};
  wire [23:0]   dr_addr [4] = '{dr0_addr, dr1_addr, dr2_addr, dr3_addr};
  wire [5:0]    dr_slot [4] = '{dr0_slot, dr1_slot, dr2_slot, dr3_slot};
  wire [255:0]  dr_data [4] = '{dr0_data, dr1_data, dr2_data, dr3_data};
  wire [15:0]   dr_crc [4]  = '{dr0_crc, dr1_crc, dr2_crc, dr3_crc};
  wire [3:0]    vd_valid = {vd3_valid, vd2_valid, vd1_valid, vd0_valid};
  wire [3:0]    vd_hit   = {vd3_hit, vd2_hit, vd1_hit, vd0_hit};
  wire [5:0]    vd_tag [4]  = '{vd0_tag, vd1_tag, vd2_tag, vd3_tag};
  wire [5:0]    vd_slot [4] = '{vd0_slot, vd1_slot, vd2_slot, vd3_slot};
  wire [1:0]    cp_valid = {cp1_valid, cp0_valid};
  wire [5:0]    cp_tag [2]  = '{cp0_tag, cp1_tag};
  wire [1:0]    ing_credit = {ing1_credit, ing0_credit};
  wire [1:0]    rc_credit  = {rc1_credit, rc0_credit};
  wire [4:0]    axi_handshake_out = {axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid};

  // BENCH STATE
  kwb_ref_model   model;
  kwb_random      rng;
  string          test_name;
  int unsigned    seed;
  longint         max_cycles;
  bit             finished;

  // Die-to-die adapter
  kwb_line_item   lane_queue [2][$];
  kwb_read_item   port_queue [2][$];
  int             lane_credits [2];
  int             lane_credits_new [2];
  int             port_credits [2];
  int             port_credits_new [2];
  bit             lane_hold [2];
  bit             port_hold [2];
  logic [5:0]     lane_tag [2];
  bit             tag_busy [64];
  int             tag_release [$];
  longint         port_credit_total [2];
  longint         port_sent_total [2];
  longint         first_lane_credit [2];
  longint         first_port_credit [2];
  kwb_read_item   read_items [int unsigned];
  bit             idle_garbage;
  bit             lane_pair;            // both lanes send in one cycle or neither does
  bit             port_registered;      // read credits in and commands out each pass a register
  int             port_credits_late [2];
  kwb_read_item   port_stage [2];
  longint         port_waited [2];      // cycles with a read waiting and no credit

  // Channel controller
  int             credit_mode [4];
  int             credit_percent [4];
  longint         credit_outstanding [4];
  bit             fetch_hold [4];
  bit             read_hold [4];
  int             fetch_delay_min = 1;
  int             fetch_delay_max = 4;
  int             read_delay_min = 1;
  int             read_delay_max = 4;
  kwb_return_item return_queue [4][$];
  longint         credit_at [4][$];     // drain credits planned for exact cycles
  kwb_read        slot_wait [4][$];
  kwb_return_item stale_pool [$];

  // Resets
  int             core_reset_left;
  bit             core_in_reset;
  longint         core_low_edge;
  logic           core_low_phase;       // reg_phase in the cycle that rst_n is first sampled low
  longint         e0 = 1000000000;
  bit             powered = 1'b0;       // the power-up reset has acted
  bit             reset_garbage = 1'b0;
  int             axi_reset_left;
  int             axi_reset_phase;      // 0 none, 1 low sampled, 2 entered, 3 high sampled, 4 one more edge
  longint         axi_ok_from;
  longint         init_lane_credits [2];
  longint         init_port_credits [2];
  kwb_line_item   reset_first_line [2]; // first line and read sent after E0
  kwb_read_item   reset_first_read [2];
  longint         axi_reset_entered;    // cycle of the second edge that samples axi_aresetn low
  longint         axi_low_cycle;        // first cycle of the last axi_aresetn reset

  // AXI4-Lite master
  kwb_axi_op      axi_queue [$];
  kwb_axi_op      axi_current;
  bit             axi_hold_bready;
  bit             axi_hold_rready;
  logic [4:0]     axi_last_out;
  logic [1:0]     axi_last_bresp;
  logic [1:0]     axi_last_rresp;
  logic [31:0]    axi_last_rdata;
  logic           axi_last_phase;
  logic           reg_phase_last;

  // Statistics
  longint         last_activity;
  longint         accepted_per_part [4];
  longint         drained_per_part [4];
  longint         lines_sent;
  longint         axi_ops_done;

  // TICK
  // Every output is read and every input is driven at the falling edge, so
  // that a cycle's outputs are seen before that cycle's inputs are chosen.
  always @(negedge clk)
    if (!finished)
      tick();

  function automatic void tick();
    now = edges + 1;
    model.now = now;
    axi_last_out = axi_handshake_out_q;
    observe_resets();
    observe_axi();
    if (powered) begin
      observe_completions();
      observe_verdicts();
      observe_drains();
      if (!core_in_reset && !control_write_open())
        for (int n = 0; n < 4; n++)
          model.drain_progress(now, n, dr_valid[n], DRAIN_WINDOW);
    end
    drive_resets();
    drive_controller();
    drive_adapter();
    drive_axi();
    for (int k = 0; k < 2; k++) begin
      lane_credits[k] += lane_credits_new[k];
      port_credits[k] += port_credits_late[k];
      port_credits_late[k] = 0;
      if (port_registered)
        port_credits_late[k] = port_credits_new[k];
      else
        port_credits[k] += port_credits_new[k];
      lane_credits_new[k] = 0;
      port_credits_new[k] = 0;
    end
    if (now > max_cycles) begin
      model.fail("watchdog", $sformatf("run exceeded %0d cycles", max_cycles));
      end_run();
    end
  endfunction

  logic [4:0]  axi_handshake_out_q;
  logic [36:0] axi_payload_q;

  // RESET OBSERVATION
  function automatic bit any_output_high();
    return |{dr_valid, vd_valid, cp_valid, ing_credit, rc_credit,
             axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid};
  endfunction

  function automatic void observe_resets();
    bit in_window;

    // Valid, ready and credit outputs low from the sixth edge after rst_n is
    // first sampled low, that is from the cycle after that edge, up to E3
    in_window = core_in_reset ? (now > core_low_edge + 6) : (now > core_low_edge + 6 && now <= e0 + 3);
    if (in_window)
      model.check("reset_outputs_low", !any_output_high(),
                  $sformatf("outputs dr %b vd %b cp %b ing %b rc %b axi %b high in reset (rst_n low from edge %0d)",
                            dr_valid, vd_valid, cp_valid, ing_credit, rc_credit, axi_handshake_out, core_low_edge));
    if (!core_in_reset && now > e0 + 3 && now <= e0 + 8)
      model.check("reset_credits_late", !(|ing_credit) && !(|rc_credit),
                  "ingress or read credit granted before E8");
    if ((core_in_reset && now > core_low_edge + 6) || (!core_in_reset && now < e0))
      model.check("reset_reg_phase", !reg_phase, "reg_phase high while the register clock is stopped");

    // Register clock phase alternates once running
    if (!core_in_reset && now >= e0 + 8 && now >= test_mode_change + 4) begin
      if (test_mode)
        model.check("reg_phase", reg_phase, "reg_phase low with test_mode 1");
      else
        model.check("reg_phase", reg_phase != reg_phase_last, "reg_phase does not alternate");
    end

    // Initial credits between E8 and E80
    if (!core_in_reset && now > e0 + 8 && now <= e0 + 80)
      for (int k = 0; k < 2; k++) begin
        init_lane_credits[k] += ing_credit[k] && !cp_valid[k];
        init_port_credits[k] += rc_credit[k];
      end
    if (!core_in_reset && now == e0 + 80)
      for (int k = 0; k < 2; k++) begin
        model.check("initial_credits", init_lane_credits[k] == LANE_CREDITS,
                    $sformatf("ing%0d_credit gave %0d credits by E80", k, init_lane_credits[k]));
        model.check("initial_credits", init_port_credits[k] >= READ_CREDITS,
                    $sformatf("rc%0d_credit gave %0d credits by E80", k, init_port_credits[k]));
      end

    // Register block reset by axi_aresetn
    if (axi_reset_phase >= 2)
      model.check("axi_reset_outputs_low", !(|axi_handshake_out),
                  $sformatf("AXI outputs %b high while axi_aresetn holds the register block", axi_handshake_out));
  endfunction

  // AXI OBSERVATION
  function automatic bit axi_in_core_window();
    return core_in_reset || (now >= core_low_edge && now <= e0 + 16);
  endfunction

  function automatic string axi_changes(logic [36:0] payload);
    string names [8] = '{"axi_rvalid", "axi_arready", "axi_bvalid", "axi_wready", "axi_awready",
                         "axi_rdata", "axi_rresp", "axi_bresp"};
    bit changed [8];
    string list = "";
    for (int i = 0; i < 5; i++)
      changed[i] = axi_handshake_out[i] != axi_handshake_out_q[i];
    changed[5] = payload[32:1] != axi_payload_q[32:1];
    changed[6] = payload[34:33] != axi_payload_q[34:33];
    changed[7] = payload[36:35] != axi_payload_q[36:35];
    foreach (changed[i])
      if (changed[i])
        list = {list, list == "" ? "" : " ", names[i]};
    return list;
  endfunction

  function automatic void observe_axi();
    logic [36:0] payload;
    string changes;
    payload = {axi_bresp, axi_rresp, axi_rdata, 1'b0};
    changes = axi_changes(payload);

    // Outputs change only at register clock edges (DR-14), also while rst_n
    // takes effect and while the block leaves reset. In the power-up reset
    // nothing is judged before the outputs must be low, because a run from
    // a random start may change them at any edge until then.
    if (now > 2 && (powered || now > core_low_edge + 7)) begin
      if (axi_in_core_window())
        model.check("reset_axi_phase", reg_phase_last || changes == "",
                    $sformatf("%0s changed at edge %0d, which reg_phase does not mark (rst_n first sampled low at edge %0d, reg_phase %0d there)",
                              changes, now - 1, core_low_edge, core_low_phase));
      else
        model.check("axi_phase", reg_phase_last || changes == "",
                    $sformatf("%0s changed at edge %0d, which reg_phase does not mark", changes, now - 1));
    end

    axi_last_phase = reg_phase_last;
    axi_last_bresp = axi_payload_q[36:35];
    axi_last_rresp = axi_payload_q[34:33];
    axi_last_rdata = axi_payload_q[32:1];
    axi_handshakes();

    // Responses only for transfers in flight
    if (!axi_in_core_window() && now > core_low_edge + 4 && axi_aresetn && axi_reset_phase == 0) begin
      bit write_open = 1'b0;
      bit read_open = 1'b0;
      if (axi_current != null) begin
        write_open = axi_current.write && axi_current.addr_done && axi_current.data_done;
        read_open = !axi_current.write && axi_current.addr_done;
      end
      if (axi_bvalid)
        model.check("axi_response", write_open, "bvalid without a write in flight");
      if (axi_rvalid)
        model.check("axi_response", read_open, "rvalid without a read in flight");
    end

    axi_handshake_out_q = axi_handshake_out;
    axi_payload_q = payload;
  endfunction

  // COMPLETIONS AND CREDITS
  function automatic void observe_completions();
    for (int k = 0; k < 2; k++) begin
      if (cp_valid[k]) begin
        model.completion(now, k, cp_tag[k], ing_credit[k]);
        last_activity = now;
      end
      if (ing_credit[k]) begin
        last_activity = now;
        if (!core_in_reset && now > e0) begin
          lane_credits_new[k]++;
          if (first_lane_credit[k] < 0)
            first_lane_credit[k] = now;
          if (!cp_valid[k] && (now > e0 + 80 || init_lane_credits[k] > LANE_CREDITS))
            model.check("credit_with_completion", cp_valid[k],
                        $sformatf("ing%0d_credit without a completion after the initial grant", k));
        end
      end
      if (rc_credit[k]) begin
        last_activity = now;
        if (!core_in_reset && now > e0) begin
          port_credit_total[k]++;
          port_credits_new[k]++;
          if (first_port_credit[k] < 0)
            first_port_credit[k] = now;
          model.check("read_credit_count", port_credit_total[k] <= READ_CREDITS + port_sent_total[k],
                      $sformatf("rc%0d_credit returned more credits than reads sent", k));
        end
      end
    end
  endfunction

  // VERDICTS
  function automatic void observe_verdicts();
    for (int n = 0; n < 4; n++) begin
      kwb_read read;
      if (!vd_valid[n])
        continue;
      last_activity = now;
      read = model.verdict(now, n, vd_tag[n], vd_hit[n], vd_slot[n]);
      if (read == null)
        continue;
      if (core_in_reset)
        continue;
      schedule_read_return(read);
    end
  endfunction

  function automatic void schedule_read_return(kwb_read read);
    kwb_read_item item;
    kwb_return_item ret;
    longint return_at = -1;
    if (read_items.exists(read.seq)) begin
      item = read_items[read.seq];
      if (item.manual_return)
        return;
      return_at = item.return_at;
    end
    if (read.hit && return_at < 0) begin
      slot_wait[read.part].push_back(read);
      return;
    end
    ret = new();
    ret.part = read.part;
    ret.fetch = 1'b0;
    ret.id = read.tag;
    ret.data = rng.line_data();
    if (return_at >= 0) begin
      model.check("scenario_timing", return_at > now,
                  $sformatf("verdict of read tag %0d in cycle %0d, return planned for %0d", read.tag, now, return_at));
      ret.ready = return_at;
      ret.exact = 1'b1;
    end else begin
      ret.ready = now + rng.range(read_delay_min, read_delay_max);
    end
    return_queue[read.part].push_back(ret);
  endfunction

  // DRAINS AND FETCHES
  function automatic void observe_drains();
    for (int n = 0; n < 4; n++) begin
      if (!dr_valid[n])
        continue;
      last_activity = now;
      model.drain_port(now, n, dr_fetch[n], dr_addr[n], dr_slot[n], dr_data[n], dr_crc[n]);
      if (credit_outstanding[n] > 0)
        credit_outstanding[n]--;
      if (core_in_reset)
        continue;
      if (dr_fetch[n]) begin
        kwb_return_item ret = new();
        ret.part = n;
        ret.fetch = 1'b1;
        ret.id = dr_slot[n];
        ret.data = model.dram_line(dr_addr[n]);
        ret.ready = now + rng.range(fetch_delay_min, fetch_delay_max);
        return_queue[n].push_back(ret);
      end else begin
        drained_per_part[n]++;
        for (int i = 0; i < slot_wait[n].size(); i++)
          if (slot_wait[n][i].slot == int'(dr_slot[n])) begin
            kwb_return_item ret = new();
            ret.part = n;
            ret.fetch = 1'b0;
            ret.id = slot_wait[n][i].tag;
            ret.data = rng.line_data();
            ret.ready = now + rng.range(read_delay_min, read_delay_max);
            return_queue[n].push_back(ret);
            slot_wait[n].delete(i);
            i--;
          end
      end
    end
  endfunction

  // RESET DRIVE
  function automatic void drive_resets();
    if (test_mode != test_mode_request) begin
      test_mode = test_mode_request;
      test_mode_change = now;
    end

    if (core_reset_left > 0) begin
      if (!core_in_reset) begin
        core_in_reset = 1'b1;
        core_low_edge = now;
        core_low_phase = reg_phase;
        enter_core_reset();
      end
      rst_n = 1'b0;
      core_reset_left--;
    end else if (core_in_reset) begin
      rst_n = 1'b1;
      core_in_reset = 1'b0;
      e0 = now;
      powered = 1'b1;
      leave_core_reset();
    end

    if (axi_reset_left > 0) begin
      if (axi_aresetn) begin
        axi_master_reset();
        axi_low_cycle = now;
      end
      axi_aresetn = 1'b0;
      axi_reset_left--;
    end else begin
      axi_aresetn = 1'b1;
    end

    // Register block reset, from register clock edges
    if (reg_phase && !core_in_reset) begin
      case (axi_reset_phase)
        0: if (!axi_aresetn) begin
             axi_reset_phase = 1;
             model.register_reset();
           end
        1: begin
             axi_reset_phase = axi_aresetn ? 3 : 2;
             axi_reset_entered = now;
           end
        2: if (axi_aresetn) axi_reset_phase = 3;
        3: axi_reset_phase = 4;
        4: begin
             axi_reset_phase = 0;
             axi_ok_from = now + 1;
           end
        default: axi_reset_phase = 0;
      endcase
    end
  endfunction

  // Cycles whose inputs the block must ignore: after the sixth edge of the
  // reset and before E4
  function automatic bit in_reset_window();
    if (core_in_reset)
      return now > core_low_edge + 6;
    return now < e0 + 4;
  endfunction

  function automatic void enter_core_reset();
    for (int n = 0; n < 4; n++) begin
      foreach (return_queue[n][i])
        stale_pool.push_back(return_queue[n][i]);
      return_queue[n].delete();
      foreach (slot_wait[n][i]) begin
        kwb_return_item ret = new();
        ret.part = n;
        ret.fetch = 1'b0;
        ret.id = slot_wait[n][i].tag;
        ret.data = '0;
        stale_pool.push_back(ret);
      end
      slot_wait[n].delete();
      credit_at[n].delete();
    end
    for (int k = 0; k < 2; k++) begin
      lane_credits[k] = 0;
      lane_credits_new[k] = 0;
      port_credits[k] = 0;
      port_credits_new[k] = 0;
      port_credits_late[k] = 0;
      port_stage[k] = null;
    end
    axi_master_reset();
  endfunction

  function automatic void leave_core_reset();
    model.core_reset();
    for (int n = 0; n < 4; n++)
      credit_outstanding[n] = 0;
    for (int k = 0; k < 2; k++) begin
      port_credit_total[k] = 0;
      port_sent_total[k] = 0;
      init_lane_credits[k] = 0;
      init_port_credits[k] = 0;
      first_lane_credit[k] = -1;
      first_port_credit[k] = -1;
      lane_credits[k] = 0;
      port_credits[k] = 0;
      reset_first_line[k] = null;
      reset_first_read[k] = null;
    end
    foreach (tag_busy[t])
      tag_busy[t] = 1'b0;
    tag_release.delete();
    read_items.delete();
    axi_reset_phase = 0;
    axi_ok_from = now + 1;
  endfunction

  // CHANNEL CONTROLLER
  function automatic int credit_demand(int n);
    int demand = 0;
    foreach (model.parts[n].lines[i]) begin
      demand++;
      if (model.parts[n].lines[i].partial() && !model.parts[n].lines[i].fetched)
        demand++;
    end
    return demand;
  endfunction

  function automatic void drive_controller();
    bit active;
    active = !core_in_reset && now >= e0 + 4;
    for (int n = 0; n < 4; n++) begin
      int limit;
      dr_credit[n] = 1'b0;
      rr_valid[n] = 1'b0;
      rr_fetch[n] = 1'b0;
      rr_id[n] = rng.range(0, 63);
      if (idle_garbage)
        rr_data[n] = rng.line_data();

      if (reset_garbage && in_reset_window()) begin
        dr_credit[n] = rng.chance(50);
        rr_valid[n] = rng.chance(50);
        rr_fetch[n] = rng.chance(50);
        rr_data[n] = rng.line_data();
        continue;
      end
      if (!active)
        continue;

      // Drain credits, counted by the block from E4, sent from E8
      if (now >= e0 + 8) begin
        case (credit_mode[n])
          CREDIT_KEEPUP: limit = DRAIN_CREDIT_MAX;
          CREDIT_DEMAND: limit = credit_demand(n) < DRAIN_CREDIT_MAX ? credit_demand(n) : DRAIN_CREDIT_MAX;
          default:       limit = 0;
        endcase
        if (credit_at[n].size() > 0 && credit_at[n][0] <= now) begin
          model.check("scenario_timing", credit_at[n][0] == now,
                      $sformatf("drain credit on dr%0d planned for cycle %0d missed", n, credit_at[n][0]));
          void'(credit_at[n].pop_front());
          dr_credit[n] = 1'b1;
        end else if (credit_outstanding[n] < limit && rng.chance(credit_percent[n])) begin
          dr_credit[n] = 1'b1;
        end
        if (dr_credit[n]) begin
          credit_outstanding[n]++;
          model.drain_credit(n);
          last_activity = now;
        end
      end

      // One return per cycle, exact ones first
      for (int pass = 0; pass < 2 && !rr_valid[n]; pass++)
        for (int i = 0; i < return_queue[n].size(); i++) begin
          kwb_return_item ret = return_queue[n][i];
          bit held = ret.fetch ? fetch_hold[n] : read_hold[n];
          if (pass == 0 && !(ret.exact && ret.ready == now))
            continue;
          if (pass == 1 && (ret.exact || held || ret.ready > now))
            continue;
          rr_valid[n] = 1'b1;
          rr_fetch[n] = ret.fetch;
          rr_id[n] = ret.id;
          rr_data[n] = ret.data;
          present_return(n, ret);
          return_queue[n].delete(i);
          break;
        end
      foreach (return_queue[n][i])
        if (return_queue[n][i].exact && return_queue[n][i].ready < now) begin
          model.fail("scenario_timing", $sformatf("exact return on rr%0d planned for cycle %0d missed", n,
                     return_queue[n][i].ready));
          return_queue[n][i].exact = 1'b0;
        end
    end
  endfunction

  function automatic void present_return(int n, kwb_return_item ret);
    last_activity = now;
    if (ret.fetch) begin
      model.fetch_return(now, n, ret.id, ret.data);
    end else begin
      model.read_return(now, n, ret.id);
      tag_release.push_back(int'(ret.id));
    end
  endfunction

  // DIE-TO-DIE ADAPTER
  function automatic int allocate_tag();
    int start = rng.range(0, 63);
    for (int i = 0; i < 64; i++)
      if (!tag_busy[(start + i) % 64])
        return (start + i) % 64;
    return -1;
  endfunction

  function automatic void drive_adapter();
    bit active;
    kwb_line_item line_sent [2];
    kwb_read_item read_sent [2];
    bit lane_ready [2];
    active = !core_in_reset;

    for (int k = 0; k < 2; k++)
      lane_ready[k] = lane_queue[k].size() > 0 && lane_credits[k] > 0 && !lane_hold[k] && lane_queue[k][0].at <= now;
    if (lane_pair && !(lane_ready[0] && lane_ready[1]))
      lane_ready = '{0, 0};

    for (int k = 0; k < 2; k++) begin
      line_sent[k] = null;
      read_sent[k] = null;
      ing_valid[k] = 1'b0;
      rc_valid[k] = 1'b0;
      if (idle_garbage) begin
        ing_data[k] = rng.line_data();
        ing_be[k] = rng.next();
        ing_addr[k] = rng.next();
        ing_tag[k] = rng.next();
        rc_addr[k] = rng.next();
        rc_tag[k] = rng.next();
      end

      if (reset_garbage && in_reset_window()) begin
        ing_valid[k] = rng.chance(50);
        ing_data[k] = rng.line_data();
        ing_be[k] = rng.next();
        ing_addr[k] = rng.next();
        rc_valid[k] = rng.chance(50);
        rc_addr[k] = rng.next();
        continue;
      end
      if (!active)
        continue;

      if (lane_ready[k]) begin
        kwb_line_item item = lane_queue[k].pop_front();
        if (item.exact)
          model.check("scenario_timing", item.at == now,
                      $sformatf("line on lane %0d planned for cycle %0d sent in %0d", k, item.at, now));
        if (item.tag < 0) begin
          item.tag = lane_tag[k];
          lane_tag[k]++;
        end
        ing_valid[k] = 1'b1;
        ing_data[k] = item.data;
        ing_be[k] = item.be;
        ing_addr[k] = item.addr;
        ing_tag[k] = item.tag;
        item.sent_cycle = now;
        lane_credits[k]--;
        line_sent[k] = item;
      end

      // A registered adapter presents the read that it chose in the previous cycle
      if (port_registered && port_stage[k] != null) begin
        present_read(k, port_stage[k]);
        read_sent[k] = port_stage[k];
        port_stage[k] = null;
      end

      if (port_queue[k].size() > 0 && port_credits[k] > 0 && !port_hold[k] && port_queue[k][0].at <= now) begin
        kwb_read_item item = port_queue[k][0];
        int tag = item.tag >= 0 ? item.tag : allocate_tag();
        if (tag >= 0) begin
          void'(port_queue[k].pop_front());
          if (item.exact)
            model.check("scenario_timing", item.at == now,
                        $sformatf("read on rc%0d planned for cycle %0d sent in %0d", k, item.at, now));
          item.tag = tag;
          tag_busy[tag] = 1'b1;
          port_credits[k]--;
          if (port_registered) begin
            port_stage[k] = item;
          end else begin
            present_read(k, item);
            read_sent[k] = item;
          end
        end
      end else if (port_queue[k].size() > 0 && port_credits[k] == 0) begin
        port_waited[k]++;
      end
    end

    // Tags returned in this cycle are free from the next one
    foreach (tag_release[i])
      tag_busy[tag_release[i]] = 1'b0;
    tag_release.delete();

    // Acceptance order: lines before reads, lane 0 and rc0 first
    for (int k = 0; k < 2; k++)
      if (line_sent[k] != null) begin
        if (reset_first_line[k] == null)
          reset_first_line[k] = line_sent[k];
        line_sent[k].line = model.accept_line(now, k, line_sent[k].addr, line_sent[k].data,
                                              line_sent[k].be, 6'(line_sent[k].tag));
        accepted_per_part[line_sent[k].addr[1:0]]++;
        lines_sent++;
        last_activity = now;
      end
    for (int k = 0; k < 2; k++)
      if (read_sent[k] != null) begin
        if (reset_first_read[k] == null)
          reset_first_read[k] = read_sent[k];
        read_sent[k].read = model.accept_read(now, k, read_sent[k].addr, 6'(read_sent[k].tag));
        read_items[read_sent[k].read.seq] = read_sent[k];
        last_activity = now;
      end
  endfunction

  function automatic void present_read(int k, kwb_read_item item);
    rc_valid[k] = 1'b1;
    rc_addr[k] = item.addr;
    rc_tag[k] = 6'(item.tag);
    item.sent_cycle = now;
    port_sent_total[k]++;
  endfunction

  // AXI4-LITE MASTER
  function automatic void axi_master_reset();
    if (axi_current != null)
      if (!axi_current.done) begin
        axi_current.lost = 1'b1;
        axi_current.done = 1'b1;
      end
    axi_current = null;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
  endfunction

  // Handshakes at the previous edge, when it was a register clock edge
  function automatic void axi_handshakes();
    kwb_axi_op op = axi_current;
    if (op == null)
      return;
    if (!axi_last_phase || core_in_reset || !axi_aresetn)
      return;
    if (op.write) begin
      if (axi_bready && axi_last_out[2]) begin
        model.check("axi_order", op.addr_done && op.data_done, "bvalid before the address and data handshakes");
        op.resp = axi_last_bresp;
        op.done = 1'b1;
      end
      if (axi_awvalid && axi_last_out[4]) begin
        op.addr_done = 1'b1;
        axi_awvalid = 1'b0;
      end
      if (axi_wvalid && axi_last_out[3]) begin
        op.data_done = 1'b1;
        axi_wvalid = 1'b0;
      end
    end else begin
      if (axi_rready && axi_last_out[0]) begin
        model.check("axi_order", op.addr_done, "rvalid before the read address handshake");
        op.resp = axi_last_rresp;
        op.rdata = axi_last_rdata;
        op.done = 1'b1;
      end
      if (axi_arvalid && axi_last_out[1]) begin
        op.addr_done = 1'b1;
        axi_arvalid = 1'b0;
      end
    end
    if (op.done) begin
      op.end_cycle = now;
      axi_ops_done++;
      axi_current = null;
    end
  endfunction

  // Cycles in which the register block is in reset and must ignore its inputs
  function automatic bit axi_inputs_ignored();
    if (core_in_reset)
      return now > core_low_edge + 6;
    return !axi_aresetn && axi_reset_phase == 2 && now > axi_reset_entered;
  endfunction

  function automatic logic [11:0] random_register();
    case (rng.range(0, 3))
      0, 1: return REG_CONTROL;
      2: return REG_ERROR;
      default: return 12'(rng.next());
    endcase
  endfunction

  function automatic void drive_axi();
    kwb_axi_op op;
    bit garbage;
    garbage = reset_garbage && axi_inputs_ignored();
    if (core_in_reset || !axi_aresetn) begin
      if (axi_current != null)
        axi_master_reset();
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
      axi_arvalid = 1'b0;
      if (garbage) begin
        axi_awvalid = rng.chance(75);
        axi_wvalid = rng.chance(75);
        axi_arvalid = rng.chance(75);
        axi_awaddr = random_register();
        axi_araddr = random_register();
        axi_wdata = rng.next();
        axi_wstrb = rng.next();
      end
    end else begin
      if (axi_current == null) begin
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        axi_arvalid = 1'b0;
      end
      if (axi_current != null)
        if (now > axi_current.start_cycle + AXI_TIMEOUT) begin
          model.fail("axi_timeout", $sformatf("AXI %0s of %03h started in cycle %0d did not complete",
                     axi_current.write ? "write" : "read", axi_current.addr, axi_current.start_cycle));
          axi_master_reset();
        end

      // Start the next transfer right after a register clock edge
      if (axi_current == null)
        if (axi_queue.size() > 0 && now >= axi_ok_from && axi_reset_phase == 0) begin
        op = axi_queue[0];
        if (axi_last_phase || op.any_cycle) begin
          void'(axi_queue.pop_front());
          op.start_cycle = now;
          axi_current = op;
          if (op.write) begin
            axi_awvalid = 1'b1;
            axi_awaddr = op.addr;
            axi_wvalid = 1'b1;
            axi_wdata = op.data;
            axi_wstrb = op.strb;
          end else begin
            axi_arvalid = 1'b1;
            axi_araddr = op.addr;
          end
        end
      end
    end
    axi_bready = !axi_hold_bready;
    axi_rready = !axi_hold_rready;
    if (garbage) begin
      axi_bready = rng.chance(50);
      axi_rready = rng.chance(50);
    end
    reg_phase_last = reg_phase;
  endfunction

  // SCENARIO HELPERS
  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic logic [23:0] random_addr(int part = -1, int bank = -1);
    logic [23:0] addr = rng.next();
    if (part >= 0)
      addr[1:0] = 2'(part);
    if (bank >= 0)
      addr[5:2] = 4'(bank);
    return addr;
  endfunction

  function automatic logic [31:0] random_be();
    case (rng.range(0, 5))
      0: return 32'h0;
      1: return 32'hFFFF_FFFE;
      2: return 32'h0000_FFFF;
      default: return rng.next();
    endcase
  endfunction

  function automatic kwb_line_item push_line(int lane, logic [23:0] addr, logic [31:0] be = 32'hFFFF_FFFF,
                                             longint at = 0, bit exact = 0);
    kwb_line_item item = new();
    item.addr = addr;
    item.data = rng.line_data();
    item.be = be;
    item.at = at;
    item.exact = exact;
    lane_queue[lane].push_back(item);
    recent.push_back(addr);
    if (recent.size() > 32)
      void'(recent.pop_front());
    return item;
  endfunction

  function automatic kwb_read_item push_read(int port, logic [23:0] addr, longint at = 0, bit exact = 0,
                                             int tag = -1);
    kwb_read_item item = new();
    item.addr = addr;
    item.at = at;
    item.exact = exact;
    item.tag = tag;
    port_queue[port].push_back(item);
    return item;
  endfunction

  function automatic void push_return(int part, bit fetch, int id, longint at, logic [255:0] data = '0);
    kwb_return_item ret = new();
    ret.part = part;
    ret.fetch = fetch;
    ret.id = 6'(id);
    ret.data = data;
    ret.ready = at;
    ret.exact = 1'b1;
    return_queue[part].push_back(ret);
  endfunction

  // Moves the return of a fetch already seen to an exact cycle
  function automatic bit plan_fetch_return(int part, int slot, longint at);
    foreach (return_queue[part][i])
      if (return_queue[part][i].fetch && return_queue[part][i].id == 6'(slot)) begin
        return_queue[part][i].ready = at;
        return_queue[part][i].exact = 1'b1;
        return 1;
      end
    return 0;
  endfunction

  function automatic void set_credits(int part, int mode, int percent = 100);
    credit_mode[part] = mode;
    credit_percent[part] = percent;
  endfunction

  function automatic void set_all_credits(int mode, int percent = 100);
    for (int n = 0; n < 4; n++)
      set_credits(n, mode, percent);
  endfunction

  function automatic bit queues_empty();
    for (int k = 0; k < 2; k++)
      if (lane_queue[k].size() > 0 || port_queue[k].size() > 0 || port_stage[k] != null)
        return 0;
    return 1;
  endfunction

  function automatic bit block_idle();
    if (!queues_empty())
      return 0;
    for (int n = 0; n < 4; n++)
      if (return_queue[n].size() > 0 || slot_wait[n].size() > 0)
        return 0;
    if (model.lines_pending() > 0 || model.reads_pending() > 0)
      return 0;
    for (int k = 0; k < 2; k++)
      if (model.lane_open[k].size() > 0)
        return 0;
    return 1;
  endfunction

  task automatic wait_idle(int timeout, string what);
    longint start = now;
    while (!block_idle() && now < start + timeout)
      @(posedge clk);
    model.check("idle", block_idle(), $sformatf("%0s: block not idle after %0d cycles (%0d lines, %0d reads pending)",
                what, timeout, model.lines_pending(), model.reads_pending()));
  endtask

  // No transfer on any port for the given number of cycles
  task automatic wait_quiet(int quiet, int timeout, string what);
    longint start = now;
    while (now - last_activity < quiet && now < start + timeout)
      @(posedge clk);
    model.check("quiet", now - last_activity >= quiet, $sformatf("%0s: ports not quiet", what));
  endtask

  task automatic fill_lanes(int depth, int part_a = -1, int part_b = -1, int partial_percent = 0);
    for (int k = 0; k < 2; k++)
      while (lane_queue[k].size() < depth) begin
        int part = part_a;
        if (part_b >= 0 && rng.chance(50))
          part = part_b;
        void'(push_line(k, random_addr(part), rng.chance(partial_percent) ? random_be() : 32'hFFFF_FFFF));
      end
  endtask

  // AXI transfers from a scenario
  task automatic axi_run(kwb_axi_op op);
    axi_queue.push_back(op);
    while (!op.done)
      @(posedge clk);
  endtask

  task automatic axi_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF, bit any_cycle = 0);
    kwb_axi_op op = new();
    logic [1:0] expected;
    op.write = 1'b1;
    op.addr = addr;
    op.data = data;
    op.strb = strb;
    op.any_cycle = any_cycle;
    axi_run(op);
    if (op.lost) begin
      model.fail("axi_write", $sformatf("write of %03h lost outside a reset", addr));
      return;
    end
    model.register_write(addr, data, strb, op.end_cycle + DISABLE_GRACE, expected);
    model.check("register_resp", op.resp == expected,
                $sformatf("write of %03h got resp %0d, expected %0d", addr, op.resp, expected));
  endtask

  task automatic axi_read(logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp,
                          input bit any_cycle = 0);
    kwb_axi_op op = new();
    op.write = 1'b0;
    op.addr = addr;
    op.any_cycle = any_cycle;
    axi_run(op);
    if (op.lost)
      model.fail("axi_read", $sformatf("read of %03h lost outside a reset", addr));
    data = op.rdata;
    resp = op.resp;
  endtask

  // Register read compared with the model; exact only at quiescence
  task automatic expect_register(logic [11:0] addr, bit any_cycle = 0, string name = "register_value");
    logic [31:0] data, value, mask;
    logic [1:0] resp, expected;
    axi_read(addr, data, resp, any_cycle);
    model.register_read(addr, value, mask, expected);
    model.check("register_resp", resp == expected,
                $sformatf("read of %03h got resp %0d, expected %0d", addr, resp, expected));
    model.check(name, (data & mask) == (value & mask),
                $sformatf("read of %03h gave %08h, expected %08h under mask %08h", addr, data, value, mask));
  endtask

  task automatic expect_all_registers();
    expect_register(REG_ID);
    expect_register(REG_CONTROL);
    expect_register(REG_ERROR);
    for (int n = 0; n < 4; n++)
      expect_register(REG_PART_STATUS + 12'(4 * n));
    expect_register(REG_LANE_STATUS);
    expect_register(REG_LINES);
    expect_register(REG_READS);
    expect_register(REG_HITS);
    expect_register(REG_STALE);
  endtask

  // Resets from a scenario; the reset starts in the next cycle
  task automatic core_reset(int length);
    core_reset_left = length;
    while (core_reset_left > 0 || core_in_reset)
      @(posedge clk);
  endtask

  task automatic wait_credits();
    while (now < e0 + 81)
      @(posedge clk);
  endtask

  // Start right after a register clock edge
  task automatic align_reg();
    @(posedge clk);
    while (!reg_phase_last)
      @(posedge clk);
  endtask

  task automatic axi_reset(int length);
    axi_reset_left = length;
    @(posedge clk);
    while (axi_reset_left > 0 || axi_reset_phase != 0)
      @(posedge clk);
  endtask

  // RUN END
  string required [$];

  function automatic void require(string name);
    required.push_back(name);
  endfunction

  function automatic void end_run();
    int missing = 0;
    finished = 1'b1;
    foreach (required[i])
      if (model.checks_made(required[i]) == 0) begin
        missing++;
        $display("ERROR: check %0s did not run", required[i]);
      end
    $display("SUMMARY test=%0s seed=%0d cycles=%0d lines=%0d reads=%0d drains=%0d fetches=%0d verdicts=%0d hits=%0d axi=%0d",
             test_name, seed, now, model.total_lines, model.total_reads, model.total_drains, model.total_fetches,
             model.total_verdicts, model.total_hits, axi_ops_done);
    foreach (model.check_count[name])
      $display("CHECKS %0s %0d", name, model.check_count[name]);
    if (model.latency_count > 0) begin
      $display("SUMMARY verdict latency without contention: %0d reads, %0d to %0d cycles, %0d not %0d",
               model.latency_count, model.latency_min, model.latency_max, model.latency_off_nominal, VERDICT_NOMINAL);
      foreach (model.case_count[i])
        if (model.case_count[i] > 0)
          $display("SUMMARY verdict latency in F-6 case %0s: %0d reads, longest %0d cycles",
                   i == 0 ? "a (last free read table entry)" : i == 1 ? "b (two cycles after a read)" :
                   "c (fetch return one cycle later)", model.case_count[i], model.case_max[i]);
      $display("FIGURE verdict_latency_cycles %0d", model.latency_max);
    end
    $display("FIGURE cycles %0d", now);
    if (model.error_count == 0 && missing == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL errors=%0d missing_checks=%0d", model.error_count, missing);
    $finish;
  endfunction

  task automatic finish_run(int timeout = 4000);
    for (int n = 0; n < 4; n++) begin
      fetch_hold[n] = 1'b0;
      read_hold[n] = 1'b0;
      if (credit_mode[n] == CREDIT_HOLD)
        set_credits(n, CREDIT_DEMAND);
    end
    lane_hold = '{0, 0};
    port_hold = '{0, 0};
    lane_pair = 1'b0;
    wait_idle(timeout, "end of run");
    wait_quiet(20, 200, "end of run");
    expect_all_registers();
    for (int k = 0; k < 2; k++) begin
      model.check("credits_returned", lane_credits[k] == LANE_CREDITS,
                  $sformatf("lane %0d holds %0d credits at the end, expected %0d", k, lane_credits[k], LANE_CREDITS));
      model.check("credits_returned", port_credits[k] == READ_CREDITS,
                  $sformatf("read port %0d holds %0d credits at the end, expected %0d", k, port_credits[k], READ_CREDITS));
    end
    model.final_checks();
    end_run();
  endtask

  // TESTS
  logic [23:0] recent [$];

  function automatic logic [23:0] recent_addr(int part = -1);
    logic [23:0] addr;
    if (recent.size() == 0)
      return random_addr(part);
    addr = recent[rng.range(0, recent.size() - 1)];
    if (part >= 0)
      addr[1:0] = 2'(part);
    return addr;
  endfunction

  function automatic void require_traffic();
    require("completion_once");
    require("completion_order");
    require("completion_credit");
    require("drain_order");
    require("drain_data");
    require("drain_crc");
    require("drain_credit");
    require("drain_address");
    require("verdict_once");
    require("verdict_order");
    require("verdict_hit");
    require("write_after_read");
    require("read_data");
    require("every_read_verdict");
    require("every_read_returns");
    require("drain_progress");
    require("verdict_cycle_drain");
  endfunction

  function automatic bit control_write_open();
    if (axi_current == null)
      return 0;
    return axi_current.write && axi_current.addr == REG_CONTROL;
  endfunction

  // Null-safe views of scenario items
  function automatic bit was_verdicted(kwb_read_item item);
    if (item.read == null)
      return 0;
    return item.read.verdicted;
  endfunction

  function automatic bit was_hit(kwb_read_item item);
    if (item.read == null)
      return 0;
    return item.read.verdicted && item.read.hit;
  endfunction

  function automatic bit was_returned(kwb_read_item item);
    if (item.read == null)
      return 0;
    return item.read.returned;
  endfunction

  function automatic bit was_drained(kwb_line_item item);
    if (item.line == null)
      return 0;
    return item.line.drained;
  endfunction

  function automatic bit was_completed(kwb_line_item item);
    if (item.line == null)
      return 0;
    return item.line.completed;
  endfunction

  function automatic bit was_fetched(kwb_line_item item);
    if (item.line == null)
      return 0;
    return item.line.fetched;
  endfunction

  function automatic bit was_fetch_returned(kwb_line_item item);
    if (item.line == null)
      return 0;
    return item.line.fetch_returned;
  endfunction

  // Cycles of events not yet seen read as a far future
  function automatic longint drain_cycle(kwb_line_item item);
    if (!was_drained(item))
      return 64'h7FFF_FFFF;
    return item.line.drain_cycle;
  endfunction

  function automatic longint verdict_cycle(kwb_read_item item);
    if (!was_verdicted(item))
      return 64'h7FFF_FFFF;
    return item.read.verdict_cycle;
  endfunction

  function automatic longint return_cycle(kwb_read_item item);
    if (!was_returned(item))
      return 64'h7FFF_FFFF;
    return item.read.return_cycle;
  endfunction

  task automatic wait_verdict(kwb_read_item item, int timeout, string what);
    longint start = now;
    while (!was_verdicted(item) && now < start + timeout)
      @(posedge clk);
    model.check("scenario", was_verdicted(item), $sformatf("%0s: no verdict", what));
  endtask

  task automatic wait_drained(kwb_line_item item, int timeout, string what);
    longint start = now;
    while (!was_drained(item) && now < start + timeout)
      @(posedge clk);
    model.check("scenario", was_drained(item), $sformatf("%0s: line never drained", what));
  endtask

  task automatic wait_part_empty(int part, int timeout);
    longint start = now;
    while (model.parts[part].lines.size() > 0 && now < start + timeout)
      @(posedge clk);
  endtask

  // VERDICT LATENCY IN THE F-6 CASES
  function automatic bit latency_case_seen(kwb_read_item item, int which);
    if (item.read == null || !item.read.uncontended)
      return 0;
    case (which)
      0: return item.read.last_entry;
      1: return item.read.after_read;
      default: return item.read.fetch_after;
    endcase
  endfunction

  // Case b: a read two cycles after another read to the partition, on each
  // pair of ports
  task automatic latency_after_read(int part, int pairs);
    for (int pair = 0; pair < pairs; pair++) begin
      longint start = now + 3;
      kwb_read_item first = push_read(pair / 2 % 2, random_addr(part), start, 1);
      kwb_read_item second = push_read(pair % 2, random_addr(part), start + 2, 1);
      wait_verdict(second, 60, "F-6 case b");
      model.check("scenario", latency_case_seen(second, 1),
                  $sformatf("F-6 case b: read on rc%0d two cycles after rc%0d to partition %0d not free of contention",
                            pair % 2, pair / 2 % 2, part));
      cycles(4);
    end
  endtask

  // Case a: a lone read takes the last free read table entry, on both ports,
  // and then an entry whose read returns in the same cycle or up to three
  // cycles before
  task automatic latency_last_entry(int part, bit freed);
    kwb_read_item fillers [$];
    kwb_read_item blocker;
    for (int i = 0; i < READ_TABLE - 1; i++) begin
      fillers.push_back(push_read(i % 2, random_addr(part)));
      fillers[i].manual_return = 1'b1;
    end
    wait_verdict(fillers[READ_TABLE - 2], 100, "F-6 case a");
    cycles(4);

    for (int port = 0; port < 2; port++) begin
      kwb_read_item read = push_read(port, random_addr(part), now + 3, 1);
      longint start;
      wait_verdict(read, 60, "F-6 case a");
      model.check("scenario", latency_case_seen(read, 0),
                  $sformatf("F-6 case a: read on rc%0d into the last entry of partition %0d not free of contention",
                            port, part));
      start = now;
      while (!was_returned(read) && now < start + 40)
        cycles(1);
      cycles(2);
    end

    if (freed) begin
      blocker = push_read(0, random_addr(part));
      blocker.manual_return = 1'b1;
      wait_verdict(blocker, 60, "F-6 case a");
      for (int ahead = 0; ahead <= 3; ahead++) begin
        longint start = now + 4;
        kwb_read_item read;
        push_return(part, 1'b0, blocker.tag, start);
        read = push_read(ahead % 2, random_addr(part), start + ahead, 1);
        read.manual_return = 1'b1;
        wait_verdict(read, 60, "F-6 case a");
        model.check("scenario", latency_case_seen(read, 0),
                    $sformatf("F-6 case a: read %0d cycles after a return freed the last entry of partition %0d not free of contention",
                              ahead, part));
        blocker = read;
        cycles(2);
      end

      // Two returns a few cycles apart and a read with the second, which
      // leaves it one spare entry, so it is held to the nominal latency
      for (int gap = 1; gap <= 3; gap++) begin
        longint start = now + 4;
        kwb_read_item read;
        push_return(part, 1'b0, fillers[gap].tag, start);
        push_return(part, 1'b0, blocker.tag, start + gap);
        read = push_read(gap % 2, random_addr(part), start + gap, 1);
        read.manual_return = 1'b1;
        wait_verdict(read, 60, "F-6 case a");
        model.check("scenario", read.read != null && read.read.uncontended && !read.read.last_entry,
                    $sformatf("read with a spare entry in partition %0d not free of contention", part));
        fillers[gap] = push_read(0, random_addr(part));
        fillers[gap].manual_return = 1'b1;
        wait_verdict(fillers[gap], 60, "F-6 case a");
        blocker = read;
        cycles(2);
      end
      push_return(part, 1'b0, blocker.tag, now + 2);
    end
    foreach (fillers[i])
      push_return(part, 1'b0, fillers[i].tag, now + 3 + i);
    wait_idle(200, "F-6 case a");
  endtask

  // Case c: a fetch return on the partition's port one cycle after the read,
  // which goes to the fetching line's address or elsewhere. Later rounds
  // move the return two and three cycles after the read.
  task automatic latency_fetch_return(int part, int rounds);
    fetch_hold[part] = 1'b1;
    for (int round = 0; round < rounds; round++) begin
      logic [23:0] target = random_addr(part);
      int after = round < 4 ? 1 : round - 2;
      kwb_line_item line = push_line(part % 2, target, 32'hF0F0_FF00);
      kwb_read_item read;
      longint start = now;
      while (!was_fetched(line) && now < start + 60)
        cycles(1);
      start = now + 12;
      model.check("scenario", was_fetched(line) && plan_fetch_return(part, line.line.slot, start + after),
                  $sformatf("F-6 case c: partial line in partition %0d did not fetch", part));
      read = push_read(round % 2, round % 4 < 2 ? target : random_addr(part), start, 1);
      wait_verdict(read, 60, "F-6 case c");
      if (after == 1)
        model.check("scenario", latency_case_seen(read, 2),
                    $sformatf("F-6 case c: read with a fetch return after it in partition %0d not free of contention", part));
      wait_drained(line, 100, "F-6 case c");
      cycles(10);
    end
    fetch_hold[part] = 1'b0;
  endtask

  // Lookups in the cycle after a drain. Every partition holds 64 lines to one
  // bank, which drain in order as drain credits come one at a time. Reads
  // to the line that drains next reach the partition every other cycle, so
  // that the bank is picked between two lookups and the second one comes in
  // the cycle after the pick. Its verdict must not count the line.
  task automatic lookup_after_drain();
    logic [23:0] lines [4][64];
    longint base;
    int held;
    wait_idle(600, "lookup after drain");
    set_all_credits(CREDIT_HOLD);
    for (int part = 0; part < 4; part++) begin
      bit used [logic [23:0]];
      model.check("scenario", credit_outstanding[part] == 0,
                  $sformatf("lookup after drain: partition %0d holds %0d drain credits", part, credit_outstanding[part]));
      for (int i = 0; i < PART_SLOTS; i++) begin
        do
          lines[part][i] = random_addr(part, (3 + 5 * part) % 16);
        while (used.exists(lines[part][i]));
        used[lines[part][i]] = 1'b1;
      end
    end
    for (int i = 0; i < PART_SLOTS; i++)
      for (int part = 0; part < 4; part++)
        void'(push_line(part % 2, lines[part][i]));
    while (!queues_empty() || model.lane_open[0].size() > 0 || model.lane_open[1].size() > 0)
      cycles(1);
    cycles(10);
    held = model.lines_pending();
    model.check("scenario", held == 4 * PART_SLOTS, $sformatf("lookup after drain: %0d lines held, not 256", held));

    // Credit for line i in cycle base + 8i, reads from two cycles before it
    // up to the next line's. Partitions 2 and 3 run one cycle later, so
    // that each port carries a read in every cycle.
    base = now + 6;
    for (int step = -1; step < 4 * PART_SLOTS - 1; step++)
      for (int part = 0; part < 4; part++) begin
        longint at = base + part / 2 + 2 * step;
        void'(push_read(part % 2, lines[part][(step + 1) / 4], at, 1));
        if ((step + 1) % 4 == 1)
          credit_at[part].push_back(at);
      end
    while (now < base + 8 * PART_SLOTS + 20)
      cycles(1);
    model.check("scenario", model.lines_pending() == 0,
                $sformatf("lookup after drain: %0d lines left after the last credit", model.lines_pending()));
    set_all_credits(CREDIT_DEMAND);
    wait_idle(300, "lookup after drain");
  endtask

  // Lines held behind reads in every read table entry and every bank. In
  // each of 16 turns every partition fills its read table, entry e with a
  // read to bank e + turn, and every bank takes a partial line and then a
  // full line behind the read to its bank. The partial lines fetch, and
  // their returns come one every three cycles, so that each waiting line
  // moves up to the head of its bank while no other head is ready. It must
  // then wait there until its read returns.
  task automatic mask_walk();
    for (int turn = 0; turn < 16; turn++) begin
      logic [23:0] target [4][16];
      kwb_read_item reads [4][16];
      kwb_line_item heads [4][16];
      kwb_line_item waiting [4][16];
      longint start;
      int fetched;
      bit heads_drained = 1'b1;
      bit held = 1'b1;
      wait_idle(600, "mask walk");
      start = now + 3;
      for (int i = 0; i < READ_TABLE; i++)
        for (int part = 0; part < 4; part++) begin
          target[part][i] = random_addr(part, (i + turn) % 16);
          reads[part][i] = push_read(part % 2, target[part][i], start + 2 * i + part / 2);
          reads[part][i].manual_return = 1'b1;
        end
      for (int part = 0; part < 4; part++)
        wait_verdict(reads[part][READ_TABLE - 1], 200, "mask walk");

      // Partial line and waiting line per bank
      for (int part = 0; part < 4; part++)
        fetch_hold[part] = 1'b1;
      for (int bank = 0; bank < 16; bank++)
        for (int part = 0; part < 4; part++) begin
          logic [23:0] own = target[part][(bank + 16 - turn) % 16];
          logic [23:0] other = own;
          while (other == own)
            other = random_addr(part, bank);
          heads[part][bank] = push_line(part % 2, other, random_be() & 32'hFFFF_FFFE);
          waiting[part][bank] = push_line(part % 2, own);
        end
      start = now;
      do begin
        cycles(1);
        fetched = 0;
        foreach (heads[part, bank])
          fetched += was_fetched(heads[part][bank]);
      end while (fetched < 64 && now < start + 300);
      cycles(4);
      model.check("scenario", fetched == 64, $sformatf("mask walk turn %0d: %0d of 64 partial lines fetched", turn, fetched));

      // Fetch returns one at a time in every partition
      for (int i = 0; i < 16; i++) begin
        for (int part = 0; part < 4; part++)
          fetch_hold[part] = 1'b0;
        cycles(1);
        for (int part = 0; part < 4; part++)
          fetch_hold[part] = 1'b1;
        cycles(2);
      end
      for (int part = 0; part < 4; part++)
        fetch_hold[part] = 1'b0;
      cycles(12);
      foreach (heads[part, bank]) begin
        heads_drained &= was_drained(heads[part][bank]);
        held &= !was_drained(waiting[part][bank]);
      end
      model.check("scenario", heads_drained && held,
                  $sformatf("mask walk turn %0d: a partial line did not drain or a waiting line did", turn));

      for (int i = 0; i < READ_TABLE; i++)
        for (int part = 0; part < 4; part++)
          push_return(part, 1'b0, reads[part][i].tag, now + 2 + i);
      wait_idle(300, "mask walk");
    end
  endtask

  // Workload: full rate, then two partitions at a time, then reads alone
  task automatic test_workload();
    longint window_start;
    longint window_lines;
    longint accepted_start [4];
    longint drained_start [4];
    real ingress;
    real partition_rate;
    require_traffic();
    require("verdict_latency");
    require("verdict_nominal");
    require("throughput");
    set_all_credits(CREDIT_KEEPUP);
    read_delay_min = 2;
    read_delay_max = 6;
    fetch_delay_min = 2;
    fetch_delay_max = 6;
    idle_garbage = 1'b0;
    wait_credits();

    // PHASE 1: BOTH LANES, RANDOM ADDRESSES
    window_start = now;
    window_lines = lines_sent;
    for (int c = 0; c < 1500; c++) begin
      if (c == 200) begin
        window_start = now;
        window_lines = lines_sent;
      end
      fill_lanes(4);
      for (int k = 0; k < 2; k++)
        if (port_queue[k].size() == 0 && rng.chance(10))
          void'(push_read(k, rng.chance(50) ? recent_addr() : random_addr()));
      cycles(1);
    end
    ingress = real'(lines_sent - window_lines) / real'(now - window_start);

    // PHASE 2: TWO PARTITIONS AT A TIME, ONE LINE EACH PER CYCLE
    partition_rate = 2.0;
    for (int pair = 0; pair < 2; pair++) begin
      int first = 2 * pair;
      int second = 2 * pair + 1;
      for (int c = 0; c < 600; c++) begin
        if (c == 150) begin
          window_start = now;
          for (int n = 0; n < 4; n++) begin
            accepted_start[n] = accepted_per_part[n];
            drained_start[n] = drained_per_part[n];
          end
        end
        while (lane_queue[0].size() < 4 || lane_queue[1].size() < 4) begin
          bit swap = rng.chance(50);
          void'(push_line(0, random_addr(swap ? second : first)));
          void'(push_line(1, random_addr(swap ? first : second)));
        end
        for (int k = 0; k < 2; k++)
          if (port_queue[k].size() == 0 && rng.chance(10))
            void'(push_read(k, recent_addr(pair == 0 ? 2 + k : k)));
        cycles(1);
      end
      for (int n = first; n <= second; n++) begin
        real accepted = real'(accepted_per_part[n] - accepted_start[n]) / real'(now - window_start);
        real drained = real'(drained_per_part[n] - drained_start[n]) / real'(now - window_start);
        $display("SUMMARY partition %0d accepted %0.3f drained %0.3f lines per cycle", n, accepted, drained);
        if (accepted < partition_rate)
          partition_rate = accepted;
        if (drained < partition_rate)
          partition_rate = drained;
      end
    end

    // PHASE 3: READS ALONE
    for (int c = 0; c < 300; c++) begin
      for (int k = 0; k < 2; k++)
        if (port_queue[k].size() == 0 && c % 3 == k)
          void'(push_read(k, recent_addr()));
      cycles(1);
    end
    wait_idle(2000, "workload");

    model.check("throughput", ingress >= 1.95, $sformatf("both lanes took %0.3f lines per cycle", ingress));
    model.check("throughput", partition_rate >= 0.95, $sformatf("a partition took or drained %0.3f lines per cycle",
                partition_rate));
    $display("FIGURE ingress_lines_per_cycle %0.3f", ingress);
    $display("FIGURE partition_lines_per_cycle %0.3f", partition_rate);

    // PHASE 4: THE F-6 CASES
    // Each partition meets the three cases once, so that the latency figure
    // counts them.
    for (int part = 0; part < 4; part++) begin
      latency_after_read(part, 1);
      latency_last_entry(part, 0);
      latency_fetch_return(part, 1);
    end
  endtask

  // Ordering over both lanes and both read ports (DR-1, DR-2, DR-9)
  task automatic test_ordering();
    require_traffic();
    require("verdict_slot");
    require("scenario");
    wait_credits();

    // DR-1: the held lane accepts W1, the other lane accepts W2 one cycle later
    for (int held = 0; held < 2; held++) begin
      int other = 1 - held;
      logic [23:0] target = random_addr(1);
      kwb_line_item first;
      kwb_line_item second;
      set_credits(2, CREDIT_HOLD);
      for (int i = 0; i < 80; i++)
        void'(push_line(held, random_addr(2)));
      while (lane_queue[held].size() > 0)
        cycles(1);
      cycles(40);
      model.check("scenario", model.lane_open[held].size() > 0,
                  $sformatf("DR-1: lane %0d not held behind partition 2", held));
      first = push_line(held, target, 32'hFFFF_FFFF, now + 2, 1);
      second = push_line(other, target, 32'hFFFF_FFFF, now + 3, 1);
      void'(push_read(0, target, now + 4, 1));
      cycles(60);
      model.check("scenario", !was_completed(first) && !was_drained(second),
                  "DR-1: W1 left its landing FIFO or W2 drained while partition 2 was stalled");
      set_credits(2, CREDIT_DEMAND);
      wait_idle(1500, "DR-1");
      model.check("scenario", was_drained(second) && drain_cycle(first) < drain_cycle(second),
                  "DR-1: W1 did not drain before W2");
    end

    // Both lanes write one address in one cycle: lane 0 drains first
    for (int round = 0; round < 4; round++) begin
      logic [23:0] target = random_addr(round);
      kwb_line_item first;
      kwb_line_item second;
      first = push_line(0, target, round % 2 ? 32'h00FF_FFFF : 32'hFFFF_FFFF, now + 3, 1);
      second = push_line(1, target, round % 2 ? 32'hFFFF_00FF : 32'hFFFF_FFFF, now + 3, 1);
      wait_drained(second, 200, "same cycle");
      model.check("scenario", was_drained(first) && drain_cycle(first) < drain_cycle(second),
                  "lane 1 drained before lane 0 for one address in one cycle");
    end

    // Both lanes into one partition in one cycle whenever they hold credits,
    // to three addresses of one bank, in three passes of 66 pairs. A single
    // line between passes moves lane 1's lines onto the entries of the
    // partition's order of acceptance that lane 0's lines held in the pass
    // before, and each pass covers more than one wrap of that order.
    for (int part = 0; part < 4; part++) begin
      logic [23:0] pool [3];
      kwb_line_item pairs [$];
      int apart = 0;
      foreach (pool[i])
        pool[i] = random_addr(part, 7);
      set_credits(part, CREDIT_KEEPUP);
      for (int pass = 0; pass < 3; pass++) begin
        kwb_line_item single;
        lane_pair = 1'b1;
        for (int i = 0; i < 66; i++) begin
          pairs.push_back(push_line(0, pool[rng.range(0, 2)]));
          pairs.push_back(push_line(1, pool[rng.range(0, 2)]));
        end
        while (!queues_empty())
          cycles(1);
        lane_pair = 1'b0;
        if (pass < 2) begin
          single = push_line(0, pool[0]);
          while (single.sent_cycle < 0)
            cycles(1);
        end
      end
      wait_idle(1000, "paired lanes");
      for (int i = 0; i < pairs.size(); i += 2)
        if (pairs[i].sent_cycle != pairs[i + 1].sent_cycle)
          apart++;
      model.check("scenario", apart == 0, $sformatf("paired lanes: %0d pairs into partition %0d not sent in one cycle",
                  apart, part));
      set_credits(part, CREDIT_DEMAND);
    end

    // DR-2 with withheld drain credits
    for (int lane = 0; lane < 2; lane++) begin
      logic [23:0] target = random_addr(0);
      kwb_read_item read;
      set_credits(0, CREDIT_HOLD);
      void'(push_line(lane, target));
      void'(push_line(lane, random_addr(1)));
      read = push_read(lane, target);
      wait_verdict(read, 100, "DR-2 credits");
      model.check("scenario", was_hit(read), "DR-2: read after a stalled line got hit 0");
      set_credits(0, CREDIT_DEMAND);
      wait_idle(500, "DR-2 credits");
    end

    // DR-2 with fetch returns stalling the partition as the line arrives
    fetch_delay_min = 20;
    fetch_delay_max = 20;
    for (int offset = 0; offset < 6; offset++) begin
      logic [23:0] target = random_addr(0, 8);
      kwb_read_item read;
      longint release_cycle;
      fetch_hold[0] = 1'b1;
      for (int bank = 0; bank < 4; bank++)
        void'(push_line(1, random_addr(0, bank), 32'h00FF_FF00));
      cycles(40);
      release_cycle = now + 4;
      void'(push_line(0, target, 32'h0000_FFFF, release_cycle - 2 + offset, 1));
      void'(push_line(0, random_addr(1), 32'hFFFF_FFFF, release_cycle - 1 + offset));
      read = push_read(0, target, release_cycle + offset, 1);
      while (now < release_cycle - 1)
        cycles(1);
      fetch_hold[0] = 1'b0;
      wait_verdict(read, 100, "DR-2 fetch");
      model.check("scenario", was_hit(read),
                  $sformatf("DR-2: read %0d cycles after fetch returns got hit 0", offset));
      wait_idle(500, "DR-2 fetch");
    end
    fetch_delay_min = 1;
    fetch_delay_max = 4;

    // Lines of both lanes and reads to a few addresses of one bank, queued in
    // the top behind a full read table
    for (int round = 0; round < 8; round++) begin
      int part = round % 4;
      logic [23:0] pool [3];
      foreach (pool[i])
        pool[i] = random_addr(part, 5);
      read_hold[part] = 1'b1;
      for (int i = 0; i < READ_TABLE; i++)
        void'(push_read(i % 2, random_addr(part, 9)));
      cycles(30);
      for (int i = 0; i < 12; i++) begin
        for (int k = 0; k < 2; k++)
          void'(push_line(k, pool[rng.range(0, 2)], rng.chance(30) ? random_be() : 32'hFFFF_FFFF, now + 2 * i));
        if (i % 4 == 1)
          void'(push_read(i % 2, pool[rng.range(0, 2)], now + 2 * i + 1));
      end
      cycles(50);
      read_hold[part] = 1'b0;
      wait_idle(600, "queued order");
    end

    // DR-9: partition 0's read table full for over 256 cycles
    begin
      longint first_count;
      longint last_count;
      longint last_change;
      longint start;
      int longest_gap = 0;
      read_hold[0] = 1'b1;
      for (int i = 0; i < 28; i++)
        void'(push_read(i % 2, random_addr(0)));
      cycles(40);
      start = now;
      first_count = lines_sent;
      last_count = lines_sent;
      last_change = now;
      for (int c = 0; c < 300; c++) begin
        for (int k = 0; k < 2; k++)
          while (lane_queue[k].size() < 4)
            void'(push_line(k, random_addr(1 + rng.range(0, 2))));
        if (lines_sent != last_count) begin
          if (now - last_change > longest_gap)
            longest_gap = int'(now - last_change);
          last_count = lines_sent;
          last_change = now;
        end
        if (c == 290) begin
          int verdicted = 0;
          foreach (model.parts[0].reads[i])
            if (model.parts[0].reads[i].verdicted)
              verdicted++;
          model.check("scenario", verdicted == READ_TABLE && model.parts[0].unverdicted.size() > 0,
                      $sformatf("DR-9: %0d reads of partition 0 in the table, %0d waiting", verdicted,
                                model.parts[0].unverdicted.size()));
        end
        cycles(1);
      end
      model.check("scenario", longest_gap < 32, $sformatf("DR-9: ingress stopped for %0d cycles", longest_gap));
      $display("SUMMARY DR-9 lines per cycle with partition 0's read table full: %0.3f",
               real'(lines_sent - first_count) / real'(now - start));
      read_hold[0] = 1'b0;
      wait_idle(1500, "DR-9");
    end
  endtask

  // Hazards between lines and reads to one address (DR-3, DR-4)
  task automatic test_hazard();
    int index = 0;
    max_cycles = 20000;
    require_traffic();
    require("verdict_slot");
    require("verdict_before_drain");
    require("verdict_latency");
    require("verdict_nominal");
    require("scenario");
    wait_credits();

    // DR-3: every offset, both orders, every lane and port, with the partition draining or stalled
    read_delay_min = 12;
    read_delay_max = 16;
    for (int stall = 0; stall < 2; stall++)
      for (int lane = 0; lane < 2; lane++)
        for (int port = 0; port < 2; port++)
          for (int order = 0; order < 2; order++)
            for (int offset = 0; offset <= 4; offset++) begin
              int part;
              logic [23:0] target;
              longint start;
              kwb_line_item line;
              kwb_read_item read;
              if (order == 1 && offset == 0)
                continue;
              part = index % 4;
              index++;
              target = random_addr(part);
              if (stall) begin
                wait_part_empty(part, 200);
                set_credits(part, CREDIT_HOLD);
              end
              start = now + 3;
              line = push_line(lane, target, 32'hFFFF_FFFF, order == 0 ? start : start + offset, 1);
              read = push_read(port, target, order == 0 ? start + offset : start, 1);
              wait_verdict(read, 60, "DR-3");
              if (stall) begin
                if (order == 0)
                  model.check("scenario", was_hit(read),
                              $sformatf("DR-3: line %0d cycles before a read to a stalled partition, hit 0", offset));
                cycles(2);
                set_credits(part, CREDIT_DEMAND);
              end
              cycles(3);
            end
    wait_idle(1000, "DR-3");

    // A line and then a read to its address at offsets 0 to 12 cycles in every
    // partition while it is stalled, so that some offset brings the line into
    // the partition in the cycle of the read's lookup however long each path is
    for (int part = 0; part < 4; part++) begin
      wait_part_empty(part, 200);
      set_credits(part, CREDIT_HOLD);
      for (int offset = 0; offset <= 12; offset++) begin
        logic [23:0] target = random_addr(part);
        longint start = now + 3;
        kwb_read_item read;
        void'(push_line(offset % 2, target, 32'hFFFF_FFFF, start, 1));
        read = push_read((offset / 2) % 2, target, start + offset, 1);
        wait_verdict(read, 60, "line before read");
        model.check("scenario", was_hit(read),
                    $sformatf("line %0d cycles before a read to stalled partition %0d, hit 0", offset, part));
      end
      set_credits(part, CREDIT_DEMAND);
    end
    wait_idle(1000, "line before read");

    // DR-4: a return retires the read as a younger line to its address enters
    read_delay_min = 1;
    read_delay_max = 4;
    for (int lane = 0; lane < 2; lane++)
      for (int early = 0; early <= 8; early++) begin
        logic [23:0] target = random_addr(early % 4);
        longint start = now + 3;
        kwb_read_item read;
        kwb_line_item line;
        read = push_read(lane, target, start, 1);
        read.return_at = start + 16;
        line = push_line(1 - lane, target, 32'hFFFF_FFFF, start + 16 - early, 1);
        void'(push_read(1 - lane, target, start + 18, 1));
        wait_drained(line, 200, "DR-4");
        model.check("scenario", was_returned(read),
                    "DR-4: read not returned");
      end
    wait_idle(500, "DR-4");

    // Several pending lines to one address in every partition: the verdict
    // names the youngest, and two reads on both ports in one cycle count the
    // same lines
    for (int part = 0; part < 4; part++)
      for (int variant = 0; variant < 2; variant++) begin
        logic [23:0] target = random_addr(part);
        logic [31:0] be = variant ? 32'h0F0F_0F0F : 32'hFFFF_FFFF;
        kwb_line_item youngest;
        kwb_read_item read;
        kwb_read_item twin;
        wait_part_empty(part, 200);
        set_credits(part, CREDIT_HOLD);
        void'(push_line(0, target, be));
        void'(push_line(1, target, be));
        youngest = push_line(0, target, be);
        read = push_read(1, target, now + 12, 1);
        twin = push_read(0, target, now + 12, 1);
        wait_verdict(read, 100, "youngest");
        model.check("scenario", was_hit(read) && was_hit(twin) && verdict_cycle(twin) < verdict_cycle(read),
                    "three pending lines, both reads of one cycle not hit in port order");
        cycles(3);
        set_credits(part, CREDIT_DEMAND);
        wait_idle(500, "youngest");
        model.check("scenario", was_returned(read) && return_cycle(read) > drain_cycle(youngest),
                    "read returned before the youngest line drained");
      end

    // 56 lines to four addresses held in each partition, with a read to one
    // of them after every fourth line, so that verdicts name many different
    // slots while older lines to the address are pending
    for (int part = 0; part < 4; part++)
      for (int round = 0; round < 2; round++) begin
        logic [23:0] pool [4];
        foreach (pool[i])
          pool[i] = random_addr(part);
        wait_part_empty(part, 300);
        set_credits(part, CREDIT_HOLD);
        for (int i = 0; i < 56; i++) begin
          void'(push_line(i % 2, pool[rng.range(0, 3)], rng.chance(20) ? random_be() : 32'hFFFF_FFFF, now + i / 2));
          if (i % 4 == 3)
            void'(push_read((i / 4) % 2, pool[rng.range(0, 3)], now + i / 2 + 1));
        end
        cycles(40);
        for (int wait_count = 0; wait_count < 100 && model.parts[part].unverdicted.size() > 0; wait_count++)
          cycles(1);
        model.check("scenario", model.parts[part].lines.size() == 56 && model.parts[part].unverdicted.size() == 0,
                    $sformatf("many lines: partition %0d holds %0d lines, %0d reads without a verdict", part,
                              model.parts[part].lines.size(), model.parts[part].unverdicted.size()));
        set_credits(part, CREDIT_DEMAND);
        wait_idle(600, "many lines");
      end

    // Lines to one address held behind an older read while lines to another
    // address come and go, so that the youngest line is allocated after slots
    // were freed and need not hold the highest or lowest slot of the three
    for (int part = 0; part < 4; part++) begin
      logic [23:0] target = random_addr(part, 3);
      logic [23:0] other = random_addr(part, 11);
      kwb_read_item target_read;
      kwb_read_item other_read;
      kwb_read_item read;
      kwb_read_item twin;
      kwb_line_item youngest;
      longint start;
      wait_part_empty(part, 200);
      target_read = push_read(0, target, now + 2, 1);
      other_read = push_read(1, other, now + 2, 1);
      target_read.manual_return = 1'b1;
      other_read.manual_return = 1'b1;
      wait_verdict(other_read, 60, "youngest after freed slots");
      for (int i = 0; i < 3; i++)
        void'(push_line(i % 2, other));
      void'(push_line(0, target));
      cycles(12);
      push_return(part, 1'b0, other_read.tag, now + 2);
      start = now;
      while (model.parts[part].lines.size() > 1 && now < start + 100)
        cycles(1);
      model.check("scenario", model.parts[part].lines.size() == 1,
                  $sformatf("youngest after freed slots: %0d lines of partition %0d pending", model.parts[part].lines.size(), part));
      void'(push_line(1, target, 32'hFFFF_FFFF, now + 2, 1));
      youngest = push_line(0, target, 32'hFFFF_FFFF, now + 3, 1);
      read = push_read(1, target, now + 12, 1);
      twin = push_read(0, target, now + 12, 1);
      wait_verdict(read, 100, "youngest after freed slots");
      model.check("scenario", was_hit(read) && was_hit(twin) && !was_drained(youngest),
                  "youngest after freed slots: three lines held behind a read, verdicts not hit");
      cycles(3);
      push_return(part, 1'b0, target_read.tag, now + 2);
      wait_idle(500, "youngest after freed slots");
      model.check("scenario", was_returned(read) && return_cycle(read) > drain_cycle(youngest),
                  "youngest after freed slots: read returned before the youngest line drained");
    end

    // Every partition filled with 64 lines to 64 addresses while drain
    // credits are held, then reads to a quarter of them. Over four rounds
    // every line of the fill is looked up while it is the youngest line to
    // its address, so verdicts name every position of the fill.
    for (int round = 0; round < 4; round++) begin
      logic [23:0] lookup_addr [4][64];
      kwb_read_item probes [$];
      int hits = 0;
      wait_idle(600, "full lookup");
      set_all_credits(CREDIT_HOLD);
      for (int p = 0; p < PART_SLOTS; p++)
        for (int part = 0; part < 4; part++) begin
          lookup_addr[part][p] = random_addr(part);
          void'(push_line(part % 2, lookup_addr[part][p], rng.chance(20) ? random_be() : 32'hFFFF_FFFF));
        end
      while (!queues_empty() || model.lane_open[0].size() > 0 || model.lane_open[1].size() > 0)
        cycles(1);
      cycles(10);
      for (int p = round; p < PART_SLOTS; p += 4)
        for (int part = 0; part < 4; part++)
          probes.push_back(push_read(part % 2, lookup_addr[part][p]));
      foreach (probes[i]) begin
        wait_verdict(probes[i], 200, "full lookup");
        hits += was_hit(probes[i]);
      end
      model.check("scenario", hits == probes.size(),
                  $sformatf("full lookup round %0d: %0d of %0d reads to held lines hit", round, hits, probes.size()));
      set_all_credits(CREDIT_DEMAND);
    end
    wait_idle(600, "full lookup");

    // Full partitions in which each bank holds one line behind an older read
    // to its address, placed after two or more lines of its bank that drain
    // freely. Those lines drain, so the waiting line heads its bank with only
    // the read's return outstanding, and its read-table entries come from the
    // slot's own stored state. The line just ahead of it is partial, so that
    // its fetch keeps the two pops of the bank apart. The lines of partition
    // N use lane N mod 2 alone to keep their order.
    //
    // Four fills put the waiting lines at every position from the third on,
    // and up to two more fills retry the slots that the drains did not show.
    // Positions are taken for slots when choosing, as an empty partition
    // hands them out in this design; the summary counts the slots seen.
    // Banks rotate over the order of the reads. Release is on demand, so
    // that no spare drain credit is left for the next fill.
    begin
      bit covered [4][64];
      int slots_covered [4];
      for (int part = 0; part < 4; part++) begin
        slots_covered[part] = 0;
        for (int slot = 0; slot < PART_SLOTS; slot++)
          covered[part][slot] = 1'b0;
      end
      for (int fill = 0; fill < 6; fill++) begin
        int bank_of [4][64];
        bit waiting [4][64];
        bit ahead [4][64];
        bit partial [4][64];
        logic [23:0] target [4][16];
        kwb_read_item reads [4][16];
        kwb_line_item lines [4][64];
        longint start;
        bit ahead_drained;
        bit held = 1'b1;
        int fewest = PART_SLOTS;
        wait_idle(600, "held behind reads");

        // Bank plan
        for (int part = 0; part < 4; part++) begin
          int shift = (4 * fill + 5 * part) % 16;
          int count [16];
          int last [16];
          bit tested [16];
          int tests = 0;
          foreach (count[b]) begin
            count[b] = 0;
            last[b] = -1;
            tested[b] = 1'b0;
            target[part][b] = random_addr(part, b);
          end
          for (int p = 0; p < PART_SLOTS; p++) begin
            int bank = -1;
            bit wanted = fill < 4 ? p % 4 == fill : !covered[part][p];
            if (wanted && tests < 16)
              for (int i = 0; i < 16 && bank < 0; i++)
                if (!tested[(shift + i) % 16] && count[(shift + i) % 16] >= 2)
                  bank = (shift + i) % 16;
            waiting[part][p] = bank >= 0;
            partial[part][p] = rng.chance(25);
            if (bank >= 0) begin
              tested[bank] = 1'b1;
              tests++;
              partial[part][last[bank]] = 1'b1;
            end else begin
              for (int i = 0; i < 16; i++) begin
                int b = (shift + i) % 16;
                if (!tested[b] && count[b] < 2 && (bank < 0 || count[b] > count[bank]))
                  bank = b;
              end
              if (bank < 0)
                bank = (shift + p) % 16;
            end
            ahead[part][p] = !tested[bank];
            bank_of[part][p] = bank;
            last[bank] = p;
            count[bank]++;
          end
        end

        // Sixteen reads per partition at planned cycles, so that they take
        // the table entries in order
        set_all_credits(CREDIT_HOLD);
        start = now + 3;
        for (int i = 0; i < 16; i++)
          for (int part = 0; part < 4; part++) begin
            reads[part][i] = push_read(part % 2, target[part][(4 * fill + 5 * part + i) % 16],
                                       start + 2 * i + part / 2, 1);
            reads[part][i].manual_return = 1'b1;
          end
        for (int part = 0; part < 4; part++)
          wait_verdict(reads[part][15], 200, "held behind reads");
        for (int p = 0; p < PART_SLOTS; p++)
          for (int part = 0; part < 4; part++) begin
            logic [23:0] addr = target[part][bank_of[part][p]];
            if (!waiting[part][p])
              while (addr == target[part][bank_of[part][p]])
                addr = random_addr(part, bank_of[part][p]);
            lines[part][p] = push_line(part % 2, addr, partial[part][p] ? random_be() & 32'hFFFF_FFFE : 32'hFFFF_FFFF);
          end
        while (!queues_empty() || model.lane_open[0].size() > 0 || model.lane_open[1].size() > 0)
          cycles(1);
        cycles(10);
        for (int part = 0; part < 4; part++)
          model.check("scenario", model.parts[part].lines.size() == PART_SLOTS,
                      $sformatf("held behind reads, fill %0d: partition %0d holds %0d lines", fill, part,
                                model.parts[part].lines.size()));

        // Lines ahead drain, waiting lines stay
        set_all_credits(CREDIT_DEMAND);
        start = now;
        do begin
          cycles(1);
          ahead_drained = 1'b1;
          for (int part = 0; part < 4; part++)
            for (int p = 0; p < PART_SLOTS; p++)
              if (ahead[part][p] && !was_drained(lines[part][p]))
                ahead_drained = 1'b0;
        end while (!ahead_drained && now < start + 400);
        cycles(DRAIN_WINDOW + 8);
        for (int part = 0; part < 4; part++)
          for (int p = 0; p < PART_SLOTS; p++)
            if (waiting[part][p] && was_drained(lines[part][p]))
              held = 1'b0;
        model.check("scenario", ahead_drained && held,
                    $sformatf("held behind reads, fill %0d: lines ahead not drained or a waiting line drained", fill));

        // Returns in table order
        for (int i = 0; i < 16; i++)
          for (int part = 0; part < 4; part++)
            push_return(part, 1'b0, reads[part][i].tag, now + 2 + 2 * i);
        wait_idle(800, "held behind reads");

        for (int part = 0; part < 4; part++) begin
          for (int p = 0; p < PART_SLOTS; p++)
            if (waiting[part][p] && was_drained(lines[part][p]))
              covered[part][lines[part][p].line.slot] = 1'b1;
          slots_covered[part] = 0;
          for (int slot = 0; slot < PART_SLOTS; slot++)
            slots_covered[part] += covered[part][slot];
          if (slots_covered[part] < fewest)
            fewest = slots_covered[part];
        end
        if (fill >= 3 && fewest >= PART_SLOTS - 2)
          break;
      end
      $display("SUMMARY slots held by a line behind an older read: %0d, %0d, %0d, %0d of 64 in partitions 0 to 3",
               slots_covered[0], slots_covered[1], slots_covered[2], slots_covered[3]);
    end

    // F-6 cases a and b in every partition
    wait_idle(600, "F-6 cases");
    for (int part = 0; part < 4; part++) begin
      latency_after_read(part, 4);
      latency_last_entry(part, 1);
    end

    lookup_after_drain();
    mask_walk();
  endtask

  // Every queued line sent and completed
  task automatic wait_lines_in();
    while (!queues_empty() || model.lane_open[0].size() > 0 || model.lane_open[1].size() > 0)
      cycles(1);
  endtask

  function automatic bit drained_from(kwb_line_item item, int slot);
    return was_drained(item) && item.line.slot == slot;
  endfunction

  // A drain from a bank queue of two lines in the cycle in which a partial
  // line enters the bank, in every bank of every partition, and with the
  // pick one cycle early and one late. In the same cycle the new line goes
  // straight to the second position, and its full flag and mask must come
  // from the insert, because the table link of the old tail is stale. Four
  // full lines before each round, the third to another bank, leave that
  // link (slot 1) on slot 3, a drained full line, so a state read there
  // would let the partial line drain without its fetch.
  task automatic pair_drain_insert();
    for (int bank = 0; bank < 16; bank++)
      for (int shift = -1; shift <= 1; shift++) begin
        kwb_line_item stale [4][4];
        kwb_line_item heads [4];
        kwb_line_item seconds [4];
        kwb_line_item inserts [4];
        longint start;
        bit placed = 1'b1;
        bit aligned = 1'b1;

        // Stale link, every line in before the first drain
        wait_idle(300, "pair drain");
        set_all_credits(CREDIT_HOLD);
        for (int part = 0; part < 4; part++)
          for (int i = 0; i < 4; i++)
            stale[part][i] = push_line(part % 2, random_addr(part, i == 2 ? (bank + 1) % 16 : bank));
        wait_lines_in();
        cycles(4);
        set_all_credits(CREDIT_DEMAND);
        wait_idle(300, "pair drain");

        // Two lines held, then a drain credit and the partial line
        set_all_credits(CREDIT_HOLD);
        for (int part = 0; part < 4; part++) begin
          heads[part] = push_line(part % 2, random_addr(part, bank));
          seconds[part] = push_line(part % 2, random_addr(part, bank));
        end
        wait_lines_in();
        cycles(4);
        start = now + 4;
        for (int part = 0; part < 4; part++) begin
          inserts[part] = push_line(part % 2, random_addr(part, bank), 32'h00FF_FF00, start + part / 2, 1);
          credit_at[part].push_back(start + part / 2 + PICK_LEAD + shift);
        end
        while (now < start + 24)
          cycles(1);
        set_all_credits(CREDIT_DEMAND);
        wait_idle(300, "pair drain");

        // Slots and timing seen on the ports
        for (int part = 0; part < 4; part++) begin
          for (int i = 0; i < 4; i++)
            placed &= drained_from(stale[part][i], i);
          placed &= drained_from(heads[part], 0) && drained_from(seconds[part], 1) && drained_from(inserts[part], 2);
          placed &= was_completed(stale[part][3]) &&
                    drain_cycle(stale[part][1]) > stale[part][3].line.complete_cycle + PICK_TO_DRAIN;
          aligned &= was_completed(inserts[part]) &&
                     drain_cycle(heads[part]) - inserts[part].line.complete_cycle == PICK_TO_DRAIN + shift;
        end
        model.check("scenario", placed && aligned,
                    $sformatf("pair drain in bank %0d, shift %0d: %0s", bank, shift,
                              placed ? "head drain not in its planned cycle" : "slots or stale link not as planned"));
      end
  endtask

  // Partial lines, fetches and merges
  task automatic test_partial();
    logic [23:0] pool [24];
    logic [31:0] merge_be [3] = '{32'h5A5A_A5A5, 32'h0, 32'hFFFF_00FF};
    require_traffic();
    require("fetch_partial");
    require("fetch_before_drain");
    require("drain_slot");
    require("verdict_latency");
    require("scenario");
    wait_credits();
    fetch_delay_min = 1;
    fetch_delay_max = 12;
    foreach (pool[i])
      pool[i] = random_addr();

    // Partial and full lines mixed on a few addresses
    for (int c = 0; c < 800; c++) begin
      for (int k = 0; k < 2; k++)
        while (lane_queue[k].size() < 3)
          void'(push_line(k, pool[rng.range(0, 23)], rng.chance(40) ? random_be() : 32'hFFFF_FFFF));
      for (int k = 0; k < 2; k++)
        if (port_queue[k].size() == 0 && rng.chance(8))
          void'(push_read(k, pool[rng.range(0, 23)]));
      cycles(1);
    end
    wait_idle(2000, "partial pool");

    // Fetch returns while both lanes run at full rate
    set_all_credits(CREDIT_KEEPUP);
    for (int c = 0; c < 600; c++) begin
      fill_lanes(4, -1, -1, 30);
      cycles(1);
    end
    wait_idle(2000, "partial full rate");
    set_all_credits(CREDIT_DEMAND);

    // No byte enabled, and partial, full, partial, empty to one address
    begin
      logic [23:0] target = random_addr(1);
      kwb_line_item empty;
      kwb_read_item read;
      empty = push_line(0, random_addr(3), 32'h0);
      read = push_read(0, empty.addr, now + 2);
      void'(push_line(0, target, 32'hF0F0_0001));
      void'(push_line(1, target, 32'hFFFF_FFFF));
      void'(push_line(0, target, 32'h0000_FFFF));
      void'(push_line(1, target, 32'h0));
      wait_idle(500, "empty line");
      model.check("scenario", was_drained(empty), "line with no byte enabled did not drain");
    end

    // A full partition: 63 full lines to one address and then a partial line
    // to another wait behind an older read to each address, so that the
    // partial line fetches and merges and then nothing enters or drains for
    // a while. The enables leave bytes of every data macro to the fetch return.
    for (int part = 0; part < 4; part++) begin
      logic [23:0] crowd = random_addr(part, 2);
      logic [23:0] target = random_addr(part, 9);
      kwb_read_item crowd_read;
      kwb_read_item read;
      kwb_line_item line;
      longint start;
      wait_part_empty(part, 300);
      crowd_read = push_read(0, crowd, now + 2, 1);
      read = push_read(1, target, now + 2, 1);
      crowd_read.manual_return = 1'b1;
      read.manual_return = 1'b1;
      for (int i = 0; i < PART_SLOTS - 1; i++)
        void'(push_line(i % 2, crowd, 32'hFFFF_FFFF, now + 3));
      line = push_line(1, target, merge_be[part % 3], now + 3);
      wait_verdict(read, 60, "full partition");
      start = now;
      while (!was_fetch_returned(line) && now < start + 200)
        cycles(1);
      cycles(16);
      model.check("scenario", model.parts[part].lines.size() == PART_SLOTS && was_fetch_returned(line) &&
                  !was_drained(line), $sformatf("full partition: %0d lines held, partial line not merged and waiting",
                  model.parts[part].lines.size()));
      begin
        kwb_read_item crowd_probe = push_read(0, crowd);
        kwb_read_item probe = push_read(1, target);
        wait_verdict(probe, 60, "full partition");
        model.check("scenario", was_hit(crowd_probe) && was_hit(probe),
                    "full partition: a read to a held line did not hit");
      end
      push_return(part, 1'b0, read.tag, now + 2);
      wait_drained(line, 100, "full partition");
      push_return(part, 1'b0, crowd_read.tag, now + 2);
      wait_idle(300, "full partition");
    end

    // In every bank in turn, a partial line and then a full line behind an
    // older read to the full line's address. The pairs come twelve cycles
    // apart, so each partial line merges and drains alone, and the full line
    // that becomes the head must then wait for the read's return.
    fetch_delay_min = 2;
    fetch_delay_max = 2;
    for (int part = 0; part < 4; part++) begin
      kwb_read_item reads [16];
      kwb_line_item heads [16];
      kwb_line_item seconds [16];
      logic [23:0] target [16];
      longint start;
      bit heads_drained = 1'b1;
      bit seconds_held = 1'b1;
      wait_idle(300, "bank pairs");
      for (int i = 0; i < 16; i++) begin
        target[i] = random_addr(part, (4 * part + i) % 16);
        reads[i] = push_read(i % 2, target[i]);
        reads[i].manual_return = 1'b1;
      end
      wait_verdict(reads[15], 100, "bank pairs");
      start = now + 3;
      for (int i = 0; i < 16; i++) begin
        logic [23:0] other = target[i];
        while (other == target[i])
          other = random_addr(part, (4 * part + i) % 16);
        heads[i] = push_line(0, other, 32'hFFFF_0FF0, start + 12 * i, 1);
        seconds[i] = push_line(1, target[i], 32'hFFFF_FFFF, start + 12 * i, 1);
      end
      wait_drained(heads[15], 300, "bank pairs");
      cycles(DRAIN_WINDOW);
      foreach (heads[i]) begin
        heads_drained &= was_drained(heads[i]);
        seconds_held &= !was_drained(seconds[i]);
      end
      model.check("scenario", heads_drained && seconds_held,
                  $sformatf("bank pairs in partition %0d: a partial head did not drain or the full line did not wait", part));
      for (int i = 0; i < 16; i++)
        push_return(part, 1'b0, reads[i].tag, now + 2 + i);
      wait_idle(300, "bank pairs");
    end
    pair_drain_insert();
    fetch_delay_min = 1;
    fetch_delay_max = 12;

    // F-6 case c in every partition
    for (int part = 0; part < 4; part++)
      latency_fetch_return(part, 6);
  endtask

  // Backpressure on every port
  task automatic test_backpressure();
    require_traffic();
    require("register_value");
    require("scenario");
    wait_credits();

    // Everything held: landing FIFOs, read queues and two read tables fill
    set_all_credits(CREDIT_HOLD);
    for (int n = 0; n < 4; n++)
      read_hold[n] = 1'b1;
    for (int c = 0; c < 400; c++) begin
      fill_lanes(4);
      for (int k = 0; k < 2; k++)
        if (port_queue[k].size() < 2)
          void'(push_read(k, random_addr(rng.range(0, 1))));
      cycles(1);
    end
    model.check("scenario", lane_credits[0] == 0 && lane_credits[1] == 0 &&
                port_credits[0] == 0 && port_credits[1] == 0, "credits did not run out with every port held");
    lane_hold = '{1, 1};
    port_hold = '{1, 1};
    wait_quiet(20, 200, "held");
    for (int n = 0; n < 4; n++)
      expect_register(REG_PART_STATUS + 12'(4 * n));
    expect_register(REG_LANE_STATUS);
    expect_register(REG_LINES);
    expect_register(REG_READS);
    lane_hold = '{0, 0};
    port_hold = '{0, 0};
    lane_queue[0].delete();
    lane_queue[1].delete();
    port_queue[0].delete();
    port_queue[1].delete();
    set_all_credits(CREDIT_DEMAND);
    for (int n = 0; n < 4; n++)
      read_hold[n] = 1'b0;
    wait_idle(3000, "release");

    // One partition at a time without drain credits or read returns
    for (int n = 0; n < 4; n++) begin
      set_credits(n, CREDIT_HOLD);
      read_hold[n] = 1'b1;
      for (int i = 0; i < 24; i++)
        void'(push_read(i % 2, random_addr(n)));
      for (int c = 0; c < 150; c++) begin
        fill_lanes(2);
        cycles(1);
      end
      model.check("scenario", model.parts[n].reads.size() >= READ_TABLE,
                  $sformatf("read table of partition %0d not full", n));
      set_credits(n, CREDIT_DEMAND);
      read_hold[n] = 1'b0;
      wait_idle(2000, "one partition held");
    end
  endtask

  // Registers through AXI4-Lite
  task automatic test_registers();
    logic [11:0] unmapped [7] = '{12'h00C, 12'h024, 12'h02C, 12'h040, 12'h0FC, 12'h800, 12'hFFC};
    kwb_line_item held [4 * PART_SLOTS];
    kwb_read_item probes [4 * PART_SLOTS];
    require("register_value");
    require("register_resp");
    require("drain_enable");
    require("scenario");
    require("axi_response");
    wait_credits();

    // Reset values and unmapped addresses
    expect_all_registers();
    foreach (unmapped[i]) begin
      expect_register(unmapped[i]);
      axi_write(unmapped[i], 32'hFFFF_FFFF);
    end

    // Read-only registers ignore writes
    axi_write(REG_ID, 32'h0);
    axi_write(REG_PART_STATUS, 32'hFFFF_FFFF);
    axi_write(REG_LANE_STATUS, 32'hFFFF_FFFF);
    axi_write(REG_LINES, 32'h1234_5678);
    axi_write(REG_READS, 32'h1234_5678);
    axi_write(REG_HITS, 32'h1234_5678);
    axi_write(REG_STALE, 32'hFFFF_FFFF);
    expect_all_registers();

    // CONTROL byte strobes
    axi_write(REG_CONTROL, 32'h0, 4'h0);
    expect_register(REG_CONTROL);
    axi_write(REG_CONTROL, 32'hFFFF_FF00, 4'hE);
    expect_register(REG_CONTROL);
    axi_write(REG_CONTROL, 32'h0000_0005, 4'h1);
    expect_register(REG_CONTROL);
    axi_write(REG_CONTROL, 32'h0000_000F, 4'h1);
    expect_register(REG_CONTROL);

    // drain_enable stops and restarts each partition
    for (int n = 0; n < 4; n++) begin
      int held;
      axi_write(REG_CONTROL, 32'(4'hF & ~(4'h1 << n)));
      for (int i = 0; i < 8; i++)
        void'(push_line(i % 2, random_addr(n), i % 3 == 0 ? 32'h00FF_00FF : 32'hFFFF_FFFF));
      for (int i = 0; i < 4; i++)
        void'(push_line(i % 2, random_addr((n + 1 + i % 3) % 4)));
      cycles(80);
      held = model.parts[n].lines.size();
      model.check("scenario", held == 8, $sformatf("partition %0d drained with drain_enable 0 (%0d held)", n, held));
      wait_quiet(20, 300, "drain_enable");
      expect_register(REG_PART_STATUS + 12'(4 * n));
      expect_register(REG_LANE_STATUS);
      axi_write(REG_CONTROL, 32'hF);
      wait_idle(500, "drain_enable");
    end

    // Counters after traffic with hits
    set_credits(1, CREDIT_HOLD);
    for (int i = 0; i < 6; i++) begin
      logic [23:0] target = random_addr(1);
      void'(push_line(i % 2, target));
      void'(push_read(i % 2, target, now + 4));
    end
    cycles(40);
    set_credits(1, CREDIT_DEMAND);
    wait_idle(500, "counters");
    wait_quiet(20, 200, "counters");
    expect_all_registers();

    // ERROR is write-one-to-clear under wstrb
    push_return(0, 1'b0, 63, now + 3);
    push_return(1, 1'b1, 5, now + 3);
    begin
      kwb_read_item first = push_read(0, random_addr(2), now + 6, 1, 7);
      kwb_read_item second = push_read(1, random_addr(2), now + 6, 1, 7);
    end
    wait_idle(500, "errors");
    wait_quiet(20, 200, "errors");
    expect_register(REG_ERROR);
    expect_register(REG_STALE);
    axi_write(REG_ERROR, 32'h2, 4'h0);
    expect_register(REG_ERROR);
    axi_write(REG_ERROR, 32'h2, 4'h1);
    expect_register(REG_ERROR);
    axi_write(REG_ERROR, 32'hFFFF_FFFF, 4'hF);
    expect_register(REG_ERROR);
    expect_register(REG_STALE);
    model.check("scenario", model.error_flags == 0, "ERROR not cleared");

    // With test_mode 1 the register clock is clk and reg_phase stays high
    test_mode_request = 1'b1;
    cycles(8);
    expect_register(REG_ID);
    axi_write(REG_CONTROL, 32'h9);
    expect_register(REG_CONTROL);
    test_mode_request = 1'b0;
    cycles(8);
    expect_register(REG_CONTROL);
    axi_write(REG_CONTROL, 32'hF);

    // Test mode with every slot held
    // The open address gates reload the held lines' table addresses, so a read to any of
    // them must miss. One gate that stays shut would keep its line and give a hit.
    axi_write(REG_CONTROL, 32'h0);
    foreach (held[i])
      held[i] = push_line(i % 2, random_addr(i % 4));
    begin
      longint start = now;
      while (!queues_empty() && now < start + 1000)
        @(posedge clk);
    end
    wait_quiet(20, 1000, "test_mode lines");
    for (int n = 0; n < 4; n++)
      model.check("scenario", model.parts[n].lines.size() == PART_SLOTS,
                  $sformatf("partition %0d holds %0d lines before test_mode", n, model.parts[n].lines.size()));
    test_mode_request = 1'b1;
    cycles(8);
    test_mode_request = 1'b0;
    model.reload_address_tables();

    foreach (held[i])
      probes[i] = push_read(i % 2, held[i].addr);
    foreach (probes[i]) begin
      longint start = now;
      while (!was_returned(probes[i]) && now < start + 1000)
        @(posedge clk);
      model.check("scenario", was_returned(probes[i]),
                  $sformatf("read of held line %06h not returned after test_mode", held[i].addr));
    end
    axi_write(REG_CONTROL, 32'hF);
    wait_idle(2000, "test_mode lines");
  endtask

  // Tag reuse and stale returns (DR-8, DR-10)
  task automatic test_errors();
    require_traffic();
    require("register_value");
    require("scenario");
    require("fetch_return_early");
    wait_credits();

    // Both read ports present one tag to one partition in one cycle, in every partition
    for (int part = 0; part < 4; part++) begin
      logic [23:0] first_addr = random_addr(part);
      logic [23:0] second_addr = random_addr(part);
      kwb_read_item first = push_read(0, first_addr, now + 3, 1, 5);
      kwb_read_item second = push_read(1, second_addr, now + 3, 1, 5);
      kwb_line_item line;
      first.manual_return = 1'b1;
      second.manual_return = 1'b1;
      wait_verdict(second, 60, "DR-10");
      line = push_line(part % 2, second_addr);
      cycles(10);
      push_return(part, 1'b0, 5, now + 2);
      cycles(40);
      model.check("scenario", was_returned(first) && !was_returned(second) && !was_drained(line),
                  "DR-10: the first return did not retire exactly the older read");
      push_return(part, 1'b0, 5, now + 2);
      wait_drained(line, 100, "DR-10");
      wait_quiet(20, 200, "DR-10");
      expect_register(REG_ERROR);
      axi_write(REG_ERROR, 32'h7);
    end

    // The younger of two reads with one tag takes a table entry freed after
    // the older read was placed, in every partition, with a line behind each
    // read; the first return must release only the older read's line
    for (int part = 0; part < 4; part++) begin
      kwb_read_item fillers [3];
      kwb_read_item first;
      kwb_read_item second;
      kwb_line_item first_line;
      kwb_line_item second_line;
      logic [23:0] first_addr = random_addr(part);
      logic [23:0] second_addr = random_addr(part);
      int freed = part % 3;
      foreach (fillers[i]) begin
        fillers[i] = push_read(i % 2, random_addr(part), 0, 0, 20 + i);
        fillers[i].manual_return = 1'b1;
      end
      first = push_read(part % 2, first_addr, 0, 0, 6);
      first.manual_return = 1'b1;
      wait_verdict(first, 60, "tag reuse entries");
      push_return(part, 1'b0, 20 + freed, now + 2);
      cycles(8);
      second = push_read(1 - part % 2, second_addr, 0, 0, 6);
      second.manual_return = 1'b1;
      wait_verdict(second, 60, "tag reuse entries");
      first_line = push_line(0, first_addr);
      second_line = push_line(1, second_addr);
      cycles(12);
      push_return(part, 1'b0, 6, now + 2);
      cycles(40);
      model.check("scenario", was_drained(first_line) && !was_drained(second_line),
                  "a return with a reused tag did not retire exactly the older read");
      push_return(part, 1'b0, 6, now + 2);
      for (int i = 0; i < 3; i++)
        if (i != freed)
          push_return(part, 1'b0, 20 + i, now + 3 + i);
      wait_drained(second_line, 100, "tag reuse entries");
      wait_idle(200, "tag reuse entries");
      wait_quiet(20, 200, "tag reuse entries");
      model.check("scenario", model.error_flags[0], "tag reuse not expected by the model");
      expect_register(REG_ERROR);
      axi_write(REG_ERROR, 32'h7);
    end

    // Tag reuse across the whole age order of the read table, in every
    // partition. Sixteen reads fill the table, every other one returns, and
    // each freed entry is taken by a read with the tag of the next older
    // read still pending. Pass 0 reuses the tags of the second, fourth and
    // later reads, pass 1 those of the third, fifth and later, so every read
    // but the first meets a younger read with its tag placed after it in the
    // table. Each first return must retire the older read alone. Lines
    // behind older and younger reads go to separate banks, so that a waiting
    // line never holds back one that may drain.
    for (int part = 0; part < 4; part++)
      for (int pass = 0; pass < 2; pass++) begin
        kwb_read_item table_reads [16];
        kwb_read_item reused [$];
        kwb_line_item older_lines [$];
        kwb_line_item younger_lines [$];
        int kept [$];
        bit older_drained = 1'b1;
        bit younger_waiting = 1'b1;
        wait_idle(300, "age order");
        for (int i = 0; i < 16; i++) begin
          table_reads[i] = push_read(i % 2, random_addr(part, i / 2), 0, 0, 8 + i);
          table_reads[i].manual_return = 1'b1;
        end
        wait_verdict(table_reads[15], 100, "age order");
        for (int i = pass; i < 15; i += 2) begin
          push_return(part, 1'b0, 8 + i, now + 2 + i);
          kept.push_back(i + 1);
        end
        cycles(24);
        foreach (kept[i]) begin
          kwb_read_item read = push_read(i % 2, random_addr(part, 8 + i), 0, 0, 8 + kept[i]);
          read.manual_return = 1'b1;
          reused.push_back(read);
        end
        wait_verdict(reused[reused.size() - 1], 100, "age order");
        foreach (kept[i]) begin
          older_lines.push_back(push_line(0, table_reads[kept[i]].addr));
          younger_lines.push_back(push_line(1, reused[i].addr));
        end
        cycles(30);
        foreach (kept[i])
          push_return(part, 1'b0, 8 + kept[i], now + 2 + i);
        cycles(40);
        foreach (kept[i]) begin
          older_drained &= was_drained(older_lines[i]);
          younger_waiting &= !was_drained(younger_lines[i]);
        end
        model.check("scenario", older_drained && younger_waiting,
                    $sformatf("age order pass %0d: a return of a reused tag in partition %0d did not retire exactly the older read",
                              pass, part));
        foreach (kept[i])
          push_return(part, 1'b0, 8 + kept[i], now + 2 + i);
        if (pass == 1) begin
          push_return(part, 1'b0, 8, now + 20);
          push_return(part, 1'b0, 23, now + 21);
        end
        wait_idle(300, "age order");
        wait_quiet(20, 200, "age order");
        expect_register(REG_ERROR);
        axi_write(REG_ERROR, 32'h7);
      end

    // A tag reused while pending, in another partition
    begin
      kwb_read_item first = push_read(0, random_addr(1), now + 3, 1, 9);
      kwb_read_item second = push_read(1, random_addr(2), now + 20, 1, 9);
      first.manual_return = 1'b1;
      wait_verdict(second, 60, "tag reuse");
      push_return(1, 1'b0, 9, now + 2);
      wait_idle(200, "tag reuse");
      wait_quiet(20, 200, "tag reuse");
      model.check("scenario", model.error_flags[0], "tag reuse not expected by the model");
      expect_register(REG_ERROR);
      axi_write(REG_ERROR, 32'h7);
    end

    // Fourteen reads sharing two tags in each partition, returned one tag at
    // a time. Two freed filler entries scatter the shared tags over the read
    // table, which the fourteen reads then fill. Two lines to the address of
    // each filler that stays wait for its return at the end.
    for (int part = 0; part < 4; part++) begin
      kwb_read_item fillers [4];
      logic [5:0] tags [2];
      longint base;
      tags[0] = 6'(30 + 2 * part);
      tags[1] = 6'(31 + 2 * part);
      foreach (fillers[i]) begin
        fillers[i] = push_read(i % 2, random_addr(part), 0, 0, 50 + i);
        fillers[i].manual_return = 1'b1;
      end
      cycles(20);
      push_return(part, 1'b0, 50, now + 2);
      push_return(part, 1'b0, 52, now + 3);
      for (int i = 1; i < 4; i += 2) begin
        void'(push_line(0, fillers[i].addr));
        void'(push_line(1, fillers[i].addr));
      end
      cycles(6);
      base = now + 3;
      for (int i = 0; i < 14; i++) begin
        kwb_read_item read = push_read(i % 2, random_addr(part, rng.range(0, 3)), base + 3 * i, 1,
                                       tags[rng.range(0, 1)]);
        read.manual_return = 1'b1;
        void'(push_line(i % 2, read.addr, 32'hFFFF_FFFF, base + 3 * i + 1, 1));
      end
      cycles(60);
      for (int i = 0; i < 14; i++) begin
        int tag = -1;
        foreach (model.parts[part].reads[j])
          if (model.parts[part].reads[j].tag == tags[0] || model.parts[part].reads[j].tag == tags[1])
            if (tag < 0 || rng.chance(40))
              tag = model.parts[part].reads[j].tag;
        if (tag >= 0)
          push_return(part, 1'b0, tag, now + 2);
        cycles(24);
      end
      push_return(part, 1'b0, 51, now + 2);
      push_return(part, 1'b0, 53, now + 3);
      wait_idle(200, "shared tags");
    end
    wait_quiet(20, 200, "shared tags");
    expect_register(REG_ERROR);
    axi_write(REG_ERROR, 32'h7);

    // Every tag reused while pending, flag read and cleared each time
    for (int tag = 0; tag < 64; tag++) begin
      kwb_read_item first = push_read(tag % 2, random_addr(tag % 4), 0, 0, tag);
      kwb_read_item second;
      first.manual_return = 1'b1;
      for (int wait_count = 0; wait_count < 20 && first.sent_cycle < 0; wait_count++)
        cycles(1);
      second = push_read(1 - tag % 2, random_addr((tag + 1) % 4), 0, 0, tag);
      cycles(2);
      push_return(tag % 4, 1'b0, tag, first.sent_cycle + 10);
      cycles(12);
      model.check("scenario", model.error_flags[0], $sformatf("reuse of tag %0d not expected by the model", tag));
      expect_register(REG_ERROR);
      axi_write(REG_ERROR, 32'h1);
    end
    wait_idle(200, "every tag");

    // Stale read returns
    for (int n = 0; n < 4; n++)
      push_return(n, 1'b0, 40 + n, now + 3 + n);
    cycles(20);
    wait_quiet(20, 200, "stale read");
    expect_register(REG_ERROR);
    expect_register(REG_STALE);

    // Stale fetch returns to every slot of a partition holding full lines
    begin
      kwb_line_item lines [6];
      set_credits(2, CREDIT_HOLD);
      foreach (lines[i])
        lines[i] = push_line(i % 2, random_addr(2));
      cycles(30);
      for (int slot = 0; slot < 64; slot++)
        push_return(2, 1'b1, slot, now + 2 + slot, rng.line_data());
      cycles(80);
      set_credits(2, CREDIT_DEMAND);
      wait_idle(300, "stale fetch");
    end

    // A second fetch return to the slot of a line that waits for an older read
    begin
      logic [23:0] target = random_addr(3);
      kwb_read_item read;
      kwb_line_item line;
      fetch_delay_min = 2;
      fetch_delay_max = 2;
      read = push_read(0, target, now + 3, 1);
      read.manual_return = 1'b1;
      line = push_line(0, target, 32'h0000_00FF, now + 6, 1);
      for (int wait_count = 0; wait_count < 100 && !was_fetched(line); wait_count++)
        cycles(1);
      cycles(10);
      model.check("scenario", was_fetched(line) && !was_drained(line), "partial line behind a read did not fetch and wait");
      if (was_fetched(line))
        push_return(3, 1'b1, line.line.slot, now + 2, rng.line_data());
      cycles(6);
      push_return(3, 1'b0, read.tag, now + 2);
      wait_drained(line, 100, "second fetch return");
    end
    wait_quiet(20, 200, "stale fetch");
    expect_all_registers();
    axi_write(REG_ERROR, 32'h7);
    expect_register(REG_ERROR);
    model.check("scenario", model.stale_fetches == 65 && model.stale_reads == 4, "stale returns not all counted");
    early_fetch_returns();
  endtask

  // Fetch returns presented before their fetch is outstanding (DR-8). A
  // partial line waits for its drain credit, and a hit verdict gives its
  // slot ahead of the fetch. The first round in each partition measures the
  // cycles from the credit to the fetch on drN, and the later rounds present
  // a return of 0xA5 bytes to the slot 0 to 7 cycles before that fetch. The
  // early return must be dropped and counted, and the line must merge the
  // controller's own return, which comes in the cycle after the fetch.
  task automatic early_fetch_returns();
    int lead [4] = '{0, 0, 0, 0};
    fetch_delay_min = 1;
    fetch_delay_max = 1;
    for (int round = 0; round < 12; round++) begin
      int part = round % 4;
      int early = round < 4 ? -1 : round - 4;
      logic [23:0] target;
      logic [255:0] old;
      logic [255:0] merged;
      kwb_line_item line;
      kwb_read_item read;
      longint credit;
      string what = early < 0 ? "no early return" : $sformatf("return %0d cycles before the fetch", early);
      wait_idle(300, "early fetch return");
      target = random_addr(part);
      old = model.dram_line(target);
      set_credits(part, CREDIT_HOLD);
      model.check("scenario", credit_outstanding[part] == 0,
                  $sformatf("early fetch return: partition %0d holds %0d drain credits", part, credit_outstanding[part]));
      line = push_line(part % 2, target, 32'h0000_FFFF, now + 2, 1);
      read = push_read(part % 2, target, now + 3, 1);
      wait_verdict(read, 60, "early fetch return");
      model.check("scenario", was_hit(read), $sformatf("early fetch return: read to the partial line in partition %0d missed", part));
      if (!was_hit(read)) begin
        set_credits(part, CREDIT_DEMAND);
        continue;
      end

      credit = now + 10;
      credit_at[part].push_back(credit);
      credit_at[part].push_back(credit + 1);
      if (early >= 0)
        push_return(part, 1'b1, read.read.slot, credit + lead[part] - early, {32{8'hA5}});
      wait_drained(line, 100, "early fetch return");
      if (!was_drained(line)) begin
        set_credits(part, CREDIT_DEMAND);
        continue;
      end
      if (early < 0)
        lead[part] = int'(line.line.fetch_cycle - credit);
      else
        model.check("scenario_timing", line.line.fetch_cycle == credit + lead[part],
                    $sformatf("early fetch return: fetch on dr%0d in cycle %0d, %0d cycles after its credit, not %0d",
                              part, line.line.fetch_cycle, line.line.fetch_cycle - credit, lead[part]));
      model.check("scenario", line.line.fetch_returned && line.line.fetch_return_cycle == line.line.fetch_cycle + 1,
                  $sformatf("early fetch return: the controller's return on rr%0d not in the cycle after the fetch", part));

      // Upper bytes from DRAM, never from the early return
      merged = model.dram_line(target);
      model.check("fetch_return_early", merged == byte_merge(old, line.data, line.be),
                  $sformatf("dr%0d, %0s: partial line to %06h drained upper bytes %h, DRAM line has %h",
                            part, what, target, merged[255:128], old[255:128]));
      set_credits(part, CREDIT_DEMAND);
      wait_idle(200, "early fetch return");
      wait_quiet(20, 200, "early fetch return");
      expect_register(REG_ERROR, 0, "fetch_return_early");
      expect_register(REG_STALE, 0, "fetch_return_early");
      axi_write(REG_ERROR, 32'h4);
    end
    $display("SUMMARY drain credit to fetch on drN: %0d, %0d, %0d, %0d cycles in partitions 0 to 3",
             lead[0], lead[1], lead[2], lead[3]);
    fetch_delay_min = 1;
    fetch_delay_max = 4;
  endtask

  // Background traffic for the reset runs
  bit traffic_on;

  task automatic traffic(int partial_percent, int read_percent);
    while (traffic_on) begin
      if (!core_in_reset) begin
        fill_lanes(3, -1, -1, partial_percent);
        for (int k = 0; k < 2; k++)
          if (port_queue[k].size() == 0 && rng.chance(read_percent))
            void'(push_read(k, rng.chance(50) ? recent_addr() : random_addr()));
      end
      cycles(1);
    end
  endtask

  task automatic stop_traffic();
    traffic_on = 1'b0;
    lane_queue[0].delete();
    lane_queue[1].delete();
    port_queue[0].delete();
    port_queue[1].delete();
  endtask

  // The first line of each lane, read of each port and AXI4-Lite read after a reset. Each is
  // presented in the first cycle that the interface allows and must be taken and complete.
  function automatic bit first_access_done();
    for (int k = 0; k < 2; k++) begin
      if (reset_first_line[k] == null || reset_first_read[k] == null)
        return 0;
      if (!was_drained(reset_first_line[k]) || !was_verdicted(reset_first_read[k]))
        return 0;
    end
    return 1;
  endfunction

  task automatic check_first_access(kwb_axi_op first, longint allowed, bit lines, string what);
    if (lines) begin
      longint start = now;
      while (!first_access_done() && now < start + 400)
        cycles(1);
      for (int k = 0; k < 2; k++) begin
        kwb_line_item line = reset_first_line[k];
        kwb_read_item read = reset_first_read[k];
        if (line == null)
          model.fail("reset_first_access", $sformatf("%0s: no line sent on lane %0d", what, k));
        else
          model.check("reset_first_access", line.sent_cycle == first_lane_credit[k] + 1 &&
                      was_completed(line) && was_drained(line),
                      $sformatf("%0s: first line on lane %0d sent in cycle %0d, first credit in %0d, completed %0d, drained %0d",
                                what, k, line.sent_cycle, first_lane_credit[k], was_completed(line), was_drained(line)));
        if (read == null)
          model.fail("reset_first_access", $sformatf("%0s: no read sent on rc%0d", what, k));
        else
          model.check("reset_first_access", read.sent_cycle == first_port_credit[k] + 1 && was_verdicted(read),
                      $sformatf("%0s: first read on rc%0d sent in cycle %0d, first credit in %0d, verdict %0d",
                                what, k, read.sent_cycle, first_port_credit[k], was_verdicted(read)));
      end
    end
    while (!first.done)
      cycles(1);
    model.check("reset_first_access", !first.lost && first.start_cycle == allowed && first.resp == 2'b00 &&
                first.rdata[3:0] == 4'hF,
                $sformatf("%0s: AXI read of CONTROL presented in cycle %0d, first allowed %0d: lost %0d resp %0d data %08h",
                          what, first.start_cycle, allowed, first.lost, first.resp, first.rdata));
  endtask

  // A read return that matches no pending read sets ERROR.stale_read
  function automatic void stale_return();
    int tag = allocate_tag();
    if (tag < 0)
      return;
    tag_busy[tag] = 1'b1;
    push_return(rng.range(0, 3), 1'b0, tag, now + 2);
  endfunction

  // Core reset alone (DR-7, DR-8)
  task automatic test_reset_core();
    require_traffic();
    require("register_value");
    require("scenario");
    require("reset_reg_phase");
    require("reset_first_access");
    wait_credits();

    for (int round = 0; round < 2; round++) begin
      kwb_axi_op held = new();
      kwb_axi_op early = new();
      kwb_return_item stale_fetch;
      kwb_return_item stale_read;
      bit have_fetch;
      bit have_read;

      // Traffic with fetches and reads outstanding
      read_delay_min = 10;
      read_delay_max = 30;
      fetch_hold[3] = 1'b1;
      traffic_on = 1'b1;
      fork
        traffic(30, 20);
      join_none
      cycles(rng.range(150, 300));

      // An AXI transfer held at its response when rst_n falls
      held.write = round == 1;
      held.addr = round == 1 ? REG_CONTROL : REG_ID;
      held.data = 32'h3;
      if (round == 0)
        axi_hold_rready = 1'b1;
      else
        axi_hold_bready = 1'b1;
      axi_queue.push_back(held);
      while (!(round == 0 ? axi_rvalid : axi_bvalid))
        cycles(1);
      cycles(3);
      stale_pool.delete();
      reset_garbage = 1'b1;
      stop_traffic();
      for (int k = 0; k < 2; k++) begin
        void'(push_line(k, random_addr(k + 1)));
        void'(push_read(k, random_addr(k + 2)));
      end
      early.write = 1'b0;
      early.addr = REG_CONTROL;
      early.any_cycle = 1'b1;
      axi_queue.push_back(early);
      core_reset(8);
      while (now < e0 + 4)
        cycles(1);
      reset_garbage = 1'b0;
      axi_hold_rready = 1'b0;
      axi_hold_bready = 1'b0;
      fetch_hold[3] = 1'b0;
      read_delay_min = 1;
      read_delay_max = 4;
      model.check("scenario", held.lost, "AXI transfer held at rst_n was not dropped");

      // Stale returns from before the reset, after E4
      have_fetch = 1'b0;
      have_read = 1'b0;
      foreach (stale_pool[i]) begin
        if (stale_pool[i].fetch && !have_fetch) begin
          stale_fetch = stale_pool[i];
          have_fetch = 1'b1;
        end
        if (!stale_pool[i].fetch && !have_read) begin
          stale_read = stale_pool[i];
          have_read = 1'b1;
        end
      end
      model.check("scenario", have_fetch && have_read, "no fetch or read outstanding at the reset");
      if (have_fetch)
        push_return(stale_fetch.part, 1'b1, stale_fetch.id, e0 + 5, stale_fetch.data);
      if (have_read)
        push_return(stale_read.part, 1'b0, stale_read.id, e0 + 6);

      check_first_access(early, e0 + 1, 1'b1, "rst_n");
      wait_credits();
      wait_idle(1000, "after rst_n");
      wait_quiet(20, 200, "after rst_n");
      expect_all_registers();
      model.check("scenario", model.stale_fetches == 1 && model.stale_reads == 1, "stale returns after rst_n not counted");
    end

    // An AXI read of ID answered and held at rvalid while rst_n falls, first
    // sampled low at a register clock edge and then at the edge after it.
    // The AXI4-Lite outputs must fall at a register clock edge in both.
    for (int phase = 0; phase < 2; phase++) begin
      kwb_axi_op held = new();
      longint start = now;
      held.write = 1'b0;
      held.addr = REG_ID;
      axi_hold_rready = 1'b1;
      axi_queue.push_back(held);
      while (!axi_rvalid && now < start + 100)
        cycles(1);
      cycles(4);
      model.check("scenario", axi_rvalid && !held.done, "read of ID not held at rvalid before rst_n");
      align_reg();
      if (phase == 0)
        cycles(1);
      core_reset(8);
      axi_hold_rready = 1'b0;
      model.check("scenario", held.lost && core_low_phase == (phase == 0),
                  $sformatf("read of ID held at rvalid: lost %0d, rst_n first sampled low at edge %0d with reg_phase %0d, planned %0d",
                            held.lost, core_low_edge, core_low_phase, phase == 0));
      wait_credits();
      expect_register(REG_ID);
    end

    // rst_n while every bank of every partition holds lines, then lines to
    // every bank again, which must find empty queues
    begin
      kwb_line_item last [2];
      longint start = now;
      set_all_credits(CREDIT_HOLD);
      for (int round = 0; round < 2; round++)
        for (int bank = 0; bank < 16; bank++)
          for (int part = 0; part < 4; part++)
            last[part % 2] = push_line(part % 2, random_addr(part, bank), rng.chance(25) ? random_be() : 32'hFFFF_FFFF);
      while (!(was_completed(last[0]) && was_completed(last[1])) && now < start + 200)
        cycles(1);
      cycles(8);
      model.check("scenario", was_completed(last[0]) && was_completed(last[1]) && model.lines_pending() == 128,
                  $sformatf("banks not all filled before rst_n: %0d lines held", model.lines_pending()));
      core_reset(8);
      set_all_credits(CREDIT_DEMAND);
      wait_credits();
      for (int bank = 0; bank < 16; bank++)
        for (int part = 0; part < 4; part++)
          void'(push_line(part % 2, random_addr(part, bank), rng.chance(25) ? random_be() : 32'hFFFF_FFFF));
      wait_idle(600, "banks after rst_n");
      wait_quiet(20, 200, "banks after rst_n");
      expect_all_registers();
    end
  endtask

  // Register block reset alone
  task automatic test_reset_axi();
    require_traffic();
    require("register_value");
    require("axi_reset_outputs_low");
    require("scenario");
    require("reset_first_access");
    require("reset_values");
    wait_credits();
    set_all_credits(CREDIT_KEEPUP);

    for (int round = 0; round < 2; round++) begin
      kwb_axi_op held = new();
      kwb_axi_op after = new();
      longint lines_before;
      traffic_on = 1'b1;
      fork
        traffic(20, 15);
      join_none
      axi_write(REG_CONTROL, 32'h7);
      push_return(1, 1'b0, 50, now + 3);
      cycles(rng.range(40, 120));

      // A response in flight when axi_aresetn falls
      held.write = round == 1;
      held.addr = REG_CONTROL;
      held.data = 32'h3;
      if (round == 0)
        axi_hold_rready = 1'b1;
      else
        axi_hold_bready = 1'b1;
      axi_queue.push_back(held);
      while (!(round == 0 ? axi_rvalid : axi_bvalid))
        cycles(1);
      align_reg();
      if (round == 1)
        cycles(1);
      lines_before = model.total_completions;
      after.write = 1'b0;
      after.addr = REG_CONTROL;
      after.any_cycle = 1'b1;
      axi_queue.push_back(after);
      reset_garbage = 1'b1;
      axi_reset(8);
      reset_garbage = 1'b0;
      axi_hold_rready = 1'b0;
      axi_hold_bready = 1'b0;
      model.check("scenario", held.lost, "AXI transfer held at axi_aresetn was not dropped");
      check_first_access(after, axi_ok_from, 1'b0, "axi_aresetn");
      model.check("scenario", model.total_completions > lines_before, "traffic stopped during axi_aresetn");
      expect_register(REG_ERROR, 0, "reset_values");
      expect_register(REG_STALE, 0, "reset_values");
      cycles(100);
      stop_traffic();
      wait_idle(1500, "after axi_aresetn");
      wait_quiet(20, 200, "after axi_aresetn");
      expect_all_registers();
    end
  endtask

  // One reset (0 rst_n, 1 axi_aresetn, 2 both) that falls a given number of cycles into an
  // AXI transfer, after traffic has left the block in a random state
  task automatic reset_in_transfer(int kind, bit write, int offset, inout int lost, inout int completed);
    string what = kind == 0 ? "rst_n" : kind == 1 ? "axi_aresetn" : "both resets";
    kwb_axi_op op = new();
    kwb_axi_op first = new();
    logic [3:0] control_before;
    longint fall;

    // Random state
    for (int n = 0; n < 4; n++)
      set_credits(n, rng.chance(50) ? CREDIT_KEEPUP : CREDIT_DEMAND, rng.range(30, 100));
    stale_return();
    axi_write(REG_CONTROL, 32'(rng.range(0, 15)));
    cycles(16);
    expect_register(REG_ERROR);
    control_before = model.control;

    // The write rewrites CONTROL unchanged, so the model needs no update whether or not it lands.
    op.write = write;
    op.addr = REG_CONTROL;
    op.data = {28'h0, control_before};
    first.write = 1'b0;
    first.addr = REG_CONTROL;
    first.any_cycle = 1'b1;
    align_reg();
    axi_queue.push_back(op);
    cycles(offset + 1);
    if (kind != 1)
      core_reset_left = 8;
    if (kind != 0)
      axi_reset_left = 8;
    cycles(1);
    fall = kind == 1 ? axi_low_cycle : core_low_edge;
    axi_queue.push_back(first);
    if (kind != 1)
      for (int k = 0; k < 2; k++) begin
        if (lane_queue[k].size() == 0)
          void'(push_line(k, random_addr()));
        if (port_queue[k].size() == 0)
          void'(push_read(k, random_addr()));
      end
    while (core_in_reset || axi_reset_left > 0 || axi_reset_phase != 0)
      cycles(1);

    // Completed before the reset with its response, or lost
    if (op.lost)
      lost++;
    else if (op.done)
      completed++;
    model.check("reset_transfer", op.done && (op.lost || (op.end_cycle <= fall && op.resp == 2'b00 &&
                (write || op.rdata[3:0] == control_before))),
                $sformatf("%0s from cycle %0d into an AXI %0s started in cycle %0d: done %0d lost %0d end %0d resp %0d data %08h, CONTROL %h",
                          what, fall, write ? "write" : "read", op.start_cycle, op.done, op.lost, op.end_cycle, op.resp,
                          op.rdata, control_before));

    check_first_access(first, kind == 1 ? axi_ok_from : e0 + 1, kind != 1, what);
    expect_register(REG_ERROR, 0, "reset_values");
    expect_register(REG_STALE, 0, "reset_values");
  endtask

  // Both resets, and each reset in each cycle of a transfer
  task automatic test_reset_both();
    require_traffic();
    require("register_value");
    require("axi_reset_outputs_low");
    require("scenario");
    require("reset_first_access");
    require("reset_transfer");
    require("reset_values");
    wait_credits();

    // Both together from a random state
    begin
      kwb_axi_op early = new();
      traffic_on = 1'b1;
      fork
        traffic(30, 20);
      join_none
      stale_return();
      axi_write(REG_CONTROL, 32'(rng.range(0, 15)));
      for (int i = 0; i < 4; i++) begin
        kwb_axi_op op = new();
        op.write = rng.chance(50);
        op.addr = op.write ? REG_CONTROL : REG_LINES;
        op.data = {28'h0, model.control};
        axi_queue.push_back(op);
      end
      cycles(rng.range(60, 400));
      stop_traffic();
      axi_queue.delete();
      for (int k = 0; k < 2; k++) begin
        void'(push_line(k, random_addr()));
        void'(push_read(k, random_addr()));
      end
      early.write = 1'b0;
      early.addr = REG_CONTROL;
      early.any_cycle = 1'b1;
      axi_queue.push_back(early);
      reset_garbage = 1'b1;
      axi_reset_left = 8;
      core_reset(8);
      check_first_access(early, e0 + 1, 1'b1, "both resets");
      expect_register(REG_ERROR, 0, "reset_values");
      expect_register(REG_STALE, 0, "reset_values");
      wait_credits();
      wait_idle(1000, "both resets");
      wait_quiet(20, 200, "both resets");
      expect_all_registers();
    end

    // Offsets run until the reset falls after the transfer's response in two cycles in a row
    traffic_on = 1'b1;
    fork
      traffic(20, 15);
    join_none
    for (int kind = 0; kind < 3; kind++)
      for (int write = 0; write < 2; write++) begin
        int lost = 0;
        int completed = 0;
        for (int offset = 0; offset < 16 && completed < 2; offset++)
          reset_in_transfer(kind, write, offset, lost, completed);
        model.check("scenario", lost > 0 && completed == 2,
                    $sformatf("%0s into AXI %0s: %0d transfers lost, %0d completed",
                              kind == 0 ? "rst_n" : kind == 1 ? "axi_aresetn" : "both resets",
                              write ? "writes" : "reads", lost, completed));
      end
    stop_traffic();
    axi_write(REG_CONTROL, 32'hF);
    wait_credits();
  endtask

  // Constrained random traffic
  task automatic test_random();
    logic [23:0] pool [32];
    require_traffic();
    require("register_value");
    wait_credits();
    foreach (pool[i])
      pool[i] = random_addr();
    fork
      begin
        while (!finished && now < 4500) begin
          logic [11:0] addr;
          logic [31:0] data;
          logic [1:0] resp;
          logic [31:0] low;
          cycles(rng.range(20, 120));
          addr = rng.chance(50) ? REG_ID : REG_LINES;
          low = model.lines_accepted;
          axi_read(addr, data, resp);
          cycles(16);
          if (addr == REG_ID)
            model.check("register_value", data == ID_VALUE && resp == 0, "ID read under traffic");
          else
            model.check("register_value", resp == 0 && data <= model.lines_accepted && data + 32'd40 >= low,
                        $sformatf("LINES_ACCEPTED %0d outside %0d to %0d", data, low, model.lines_accepted));
        end
      end
    join_none
    for (int epoch = 0; epoch < 20; epoch++) begin
      int partial_percent = rng.range(0, 50);
      int read_percent = rng.range(0, 30);
      int lane_percent = rng.range(40, 100);
      int pool_percent = rng.range(0, 80);
      int bank_focus = rng.chance(30) ? int'(rng.range(0, 15)) : -1;
      for (int n = 0; n < 4; n++) begin
        set_credits(n, rng.chance(20) ? CREDIT_HOLD : rng.chance(50) ? CREDIT_KEEPUP : CREDIT_DEMAND,
                    rng.range(30, 100));
        read_hold[n] = rng.chance(10);
        fetch_hold[n] = rng.chance(10);
      end
      fetch_delay_min = rng.range(1, 4);
      fetch_delay_max = fetch_delay_min + rng.range(0, 20);
      read_delay_min = rng.range(1, 4);
      read_delay_max = read_delay_min + rng.range(0, 20);
      for (int c = 0; c < 180; c++) begin
        for (int k = 0; k < 2; k++) begin
          if (lane_queue[k].size() < 2 && rng.chance(lane_percent))
            void'(push_line(k, rng.chance(pool_percent) ? pool[rng.range(0, 31)] : random_addr(-1, bank_focus),
                            rng.chance(partial_percent) ? random_be() : 32'hFFFF_FFFF));
          if (port_queue[k].size() == 0 && rng.chance(read_percent))
            void'(push_read(k, rng.chance(pool_percent) ? pool[rng.range(0, 31)] : recent_addr()));
        end
        cycles(1);
      end
    end
    set_all_credits(CREDIT_DEMAND);
  endtask

  // Reads in every cycle to other addresses of one bank, each returned in
  // the cycle after its verdict
  bit stream_on;
  int stream_longest;
  int stream_late;
  int stream_waits;

  task automatic read_stream(int part, int bank, int port, logic [23:0] avoid);
    while (stream_on) begin
      logic [23:0] addr;
      do
        addr = random_addr(part, bank);
      while (addr == avoid);
      void'(push_read(port, addr, now + 2, 1));
      cycles(1);
    end
  endtask

  task automatic start_stream(int part, int bank, int port, logic [23:0] avoid);
    stream_on = 1'b1;
    fork
      read_stream(part, bank, port, avoid);
    join_none
    cycles(30);
  endtask

  // Fails as soon as the bound has passed without the fetch or drain
  task automatic await_beside(kwb_line_item line, longint credit, bit fetch, string what);
    while (!(fetch ? was_fetched(line) : was_drained(line)) && now < credit + DRAIN_LIMIT)
      cycles(1);
    model.check("drain_beside_reads", fetch ? was_fetched(line) : was_drained(line),
                $sformatf("%0s: no %0s within %0d cycles of its credit in cycle %0d", what, fetch ? "fetch" : "drain",
                          DRAIN_LIMIT, credit));
  endtask

  function automatic void stream_record(longint credit, longint seen);
    int waited = int'(seen - credit);
    stream_waits++;
    if (waited > stream_longest)
      stream_longest = waited;
    if (waited > DRAIN_LIMIT)
      stream_late++;
  endfunction

  // A line held in a bank while the stream runs through that bank. Its drain
  // credit comes 40 cycles into the stream, and it must drain within
  // DRAIN_LIMIT cycles. A partial line first gets a credit for its fetch,
  // held to the same bound, and the drain credit after its fetch return.
  // The stream stops 40 cycles after a credit at the latest, and starts
  // again for the drain of a partial line that fetched late. With probe set,
  // a read to the line's own address is presented offset cycles after the
  // drain credit, so that some offset puts its verdict in the cycle of the
  // drain.
  task automatic line_beside_stream(int part, int port, bit partial, bit probe, int offset);
    int bank;
    logic [23:0] target;
    kwb_line_item line;
    longint credit;
    longint start;
    string what;
    wait_idle(300, "line beside reads");
    bank = rng.range(0, 15);
    target = random_addr(part, bank);
    what = $sformatf("%0s line to %06h in bank %0d of partition %0d", partial ? "partial" : "full", target, bank, part);
    set_credits(part, CREDIT_HOLD);

    // Spare drain credits go on lines to other banks first
    if (credit_outstanding[part] > 0) begin
      for (longint i = 0; i < credit_outstanding[part]; i++)
        void'(push_line(int'(i % 2), random_addr(part, (bank + 1 + int'(i % 15)) % 16)));
      wait_idle(300, "line beside reads");
    end
    model.check("scenario", credit_outstanding[part] == 0,
                $sformatf("line beside reads: partition %0d holds %0d drain credits", part, credit_outstanding[part]));
    line = push_line(port, target, partial ? 32'hFF00_00FF : 32'hFFFF_FFFF);
    start = now;
    while (!was_completed(line) && now < start + 100)
      cycles(1);
    cycles(4);

    start_stream(part, bank, port, target);
    if (partial) begin
      credit = now + 10;
      credit_at[part].push_back(credit);
      await_beside(line, credit, 1'b1, what);
      while (!was_fetch_returned(line) && now < credit + 4 * DRAIN_LIMIT)
        cycles(1);
      if (!was_fetch_returned(line)) begin
        stream_on = 1'b0;
        while (!was_fetch_returned(line) && now < credit + 600)
          cycles(1);
        cycles(2);
        start_stream(part, bank, port, target);
      end
      if (was_fetched(line))
        stream_record(credit, line.line.fetch_cycle);
    end
    credit = now + 10;
    credit_at[part].push_back(credit);
    if (probe)
      void'(push_read(1 - port, target, credit + offset, 1));
    await_beside(line, credit, 1'b0, what);
    while (!was_drained(line) && now < credit + 4 * DRAIN_LIMIT)
      cycles(1);
    cycles(4);
    stream_on = 1'b0;
    wait_drained(line, 600, "line beside reads");
    if (was_drained(line))
      stream_record(credit, line.line.drain_cycle);
    set_credits(part, CREDIT_DEMAND);
  endtask

  // Sustained reads from an adapter that registers its credit input and its
  // command output. A credit spent in cycle t comes back to its logic in t + 5
  // at the earliest, so each port needs five credits to send in every cycle.
  task automatic test_reads();
    longint window_start;
    longint window_reads;
    longint waited_start [2];
    int table_peak = 0;
    real rate;
    require("verdict_once");
    require("verdict_order");
    require("verdict_hit");
    require("verdict_slot_zero");
    require("verdict_latency");
    require("read_data");
    require("read_credit_count");
    require("every_read_verdict");
    require("every_read_returns");
    require("register_value");
    require("scenario");
    require("throughput");
    require("drain_beside_reads");
    require("verdict_cycle_drain");
    require("drain_progress");
    set_all_credits(CREDIT_KEEPUP);
    read_delay_min = 1;
    read_delay_max = 1;
    port_registered = 1'b1;
    wait_credits();

    for (int c = 0; c < 2200; c++) begin
      if (c == 200) begin
        window_start = now;
        window_reads = model.total_reads;
        waited_start = port_waited;
      end
      for (int k = 0; k < 2; k++)
        while (port_queue[k].size() < 2)
          void'(push_read(k, random_addr()));
      for (int n = 0; n < 4; n++)
        if (model.parts[n].reads.size() > table_peak)
          table_peak = model.parts[n].reads.size();
      cycles(1);
    end
    rate = real'(model.total_reads - window_reads) / real'(now - window_start);

    // Reads pending in the model include those still in the top, so this bounds the read table
    $display("SUMMARY at most %0d reads pending in one partition", table_peak);
    model.check("scenario", table_peak < READ_TABLE,
                $sformatf("%0d reads pending in one partition, so its read table may have throttled", table_peak));
    for (int k = 0; k < 2; k++)
      $display("SUMMARY rc%0d waited for a credit in %0d of %0d cycles", k, port_waited[k] - waited_start[k],
               now - window_start);
    wait_idle(500, "reads");

    model.check("throughput", rate >= 1.95, $sformatf("both read ports took %0.3f read commands per cycle", rate));
    $display("FIGURE read_commands_per_cycle %0.3f", rate);

    // Lines beside reads to other addresses of their bank, full and partial
    // in every partition, then with a read to the line's own address 8
    // cycles before to 2 cycles after its drain credit
    port_registered = 1'b0;
    stream_longest = 0;
    stream_late = 0;
    stream_waits = 0;
    for (int part = 0; part < 4; part++)
      for (int partial = 0; partial < 2; partial++)
        line_beside_stream(part, (part + partial) % 2, partial, 1'b0, 0);
    for (int offset = -8; offset <= 2; offset++)
      for (int partial = 0; partial < 2; partial++)
        line_beside_stream((offset + 8) % 4, (offset + 8 + partial) % 2, partial, 1'b1, offset);
    $display("SUMMARY lines beside reads to their bank: %0d of %0d drains and fetches later than %0d cycles after the credit, longest %0d",
             stream_late, stream_waits, DRAIN_LIMIT, stream_longest);
  endtask

  // MAIN
  initial begin
    model = new();
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    rng = new(seed);
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    max_cycles = 12000;
    for (int k = 0; k < 2; k++) begin
      ing_data[k] = '0;
      ing_be[k] = '0;
      ing_addr[k] = '0;
      ing_tag[k] = '0;
      rc_addr[k] = '0;
      rc_tag[k] = '0;
      lane_credits[k] = 0;
      lane_credits_new[k] = 0;
      port_credits[k] = 0;
      port_credits_new[k] = 0;
      port_credits_late[k] = 0;
      port_stage[k] = null;
      port_waited[k] = 0;
      lane_hold[k] = 0;
      port_hold[k] = 0;
      lane_tag[k] = '0;
      first_lane_credit[k] = -1;
      first_port_credit[k] = -1;
    end
    for (int n = 0; n < 4; n++) begin
      rr_id[n] = '0;
      rr_data[n] = '0;
      credit_mode[n] = CREDIT_DEMAND;
      credit_percent[n] = 100;
      credit_outstanding[n] = 0;
      fetch_hold[n] = 0;
      read_hold[n] = 0;
      accepted_per_part[n] = 0;
      drained_per_part[n] = 0;
    end
    foreach (tag_busy[t])
      tag_busy[t] = 1'b0;
    axi_current = null;
    axi_hold_bready = 0;
    axi_hold_rready = 0;
    axi_handshake_out_q = '0;
    axi_payload_q = '0;
    axi_last_phase = 0;
    reg_phase_last = 0;
    axi_ok_from = 0;
    last_activity = 0;
    lines_sent = 0;
    axi_ops_done = 0;
    traffic_on = 1'b0;
    axi_reset_phase = 0;
    axi_reset_entered = 0;
    axi_low_cycle = 0;
    idle_garbage = 1'b1;
    lane_pair = 1'b0;
    port_registered = 1'b0;
    finished = 1'b0;

    // Power-up with both resets together
    core_in_reset = 1'b1;
    core_low_edge = 1;
    core_low_phase = 1'b0;
    core_reset_left = 10;
    axi_reset_left = 10;

    require("reset_outputs_low");
    require("initial_credits");
    require("reg_phase");
    require("axi_phase");
    require("reset_axi_phase");
    require("credits_returned");
    require("every_line_completes");
    require("every_line_drains");
    require("dram_image");

    case (test_name)
      "workload":     test_workload();
      "ordering":     test_ordering();
      "hazard":       test_hazard();
      "partial":      test_partial();
      "backpressure": test_backpressure();
      "registers":    test_registers();
      "errors":       test_errors();
      "reset_core":   test_reset_core();
      "reset_axi":    test_reset_axi();
      "reset_both":   test_reset_both();
      "random":       test_random();
      "reads":        test_reads();
      default: model.fail("test", $sformatf("unknown test %0s", test_name));
    endcase
    finish_run();
  end

  // Wall-clock guard behind the cycle watchdog
  initial begin
    #(200000.0);
    $display("ERROR: time limit reached");
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
