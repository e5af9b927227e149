// AXI4-Lite register block on the divided register clock.
module kwb_regblock (
  input  logic            clk_reg,
  input  logic            core_ready,        // core domain, changes only at clk_reg edges
  input  logic            axi_aresetn,

  // AXI4-LITE
  input  logic            axi_awvalid,
  output logic            axi_awready,
  input  logic [11:0]     axi_awaddr,
  input  logic            axi_wvalid,
  output logic            axi_wready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]     axi_wdata,         // only byte 0 holds writable bits
  input  logic [3:0]      axi_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic            axi_bvalid,
  input  logic            axi_bready,
  output logic [1:0]      axi_bresp,
  input  logic            axi_arvalid,
  output logic            axi_arready,
  input  logic [11:0]     axi_araddr,
  output logic            axi_rvalid,
  input  logic            axi_rready,
  output logic [31:0]     axi_rdata,
  output logic [1:0]      axi_rresp,

  // CORE STATUS
  input  logic [3:0][6:0] part_lines,
  input  logic [3:0][4:0] part_reads,
  input  logic [1:0][6:0] lane_lines,
  input  logic [31:0]     lines_accepted,
  input  logic [31:0]     reads_accepted,
  input  logic [31:0]     verdict_hits,
  input  logic [15:0]     stale_reads,
  input  logic [15:0]     stale_fetches,
  input  logic [2:0]      error_events,
  output logic [3:0]      drain_enable
);

  localparam logic [31:0] ID_VALUE = 32'h4B57_4201;
  localparam logic [1:0]  OKAY = 2'b00;
  localparam logic [1:0]  SLVERR = 2'b10;

  logic [1:0]  aresetn_q;
  logic        active;
  logic        write_ready_q;
  logic        write_fire;
  logic        write_known;
  logic        bvalid_q;
  logic [1:0]  bresp_q;
  logic        read_ready_q;
  logic        read_fire;
  logic        read_known;
  logic [31:0] read_value;
  logic        rvalid_q;
  logic [31:0] rdata_q;
  logic [1:0]  rresp_q;
  logic [3:0]  control_q;
  logic [2:0]  error_q;
  logic [2:0]  error_clear;

  // RESET
  always_ff @(posedge clk_reg) begin
    aresetn_q <= {aresetn_q[0], axi_aresetn};
  end

  assign active = core_ready & aresetn_q[1];

  // WRITE CHANNEL
  assign write_fire = write_ready_q & axi_awvalid & axi_wvalid;

  always_ff @(posedge clk_reg) begin
    if (!active) begin
      write_ready_q <= 1'b0;
      bvalid_q <= 1'b0;
      // Bad input for the four-state check: bresp_q keeps no reset here.
    end else begin
      write_ready_q <= axi_awvalid & axi_wvalid & ~write_ready_q & ~bvalid_q;
      if (write_fire) begin
        bvalid_q <= 1'b1;
        bresp_q <= write_known ? OKAY : SLVERR;
      end else if (axi_bready) begin
        bvalid_q <= 1'b0;
      end
    end
  end

  always_comb begin
    case (axi_awaddr)
      12'h000, 12'h004, 12'h008, 12'h010, 12'h014, 12'h018, 12'h01C, 12'h020,
      12'h030, 12'h034, 12'h038, 12'h03C:
        write_known = 1'b1;
      default:
        write_known = 1'b0;
    endcase
  end

  // CONTROL AND ERROR
  assign error_clear = (write_fire && axi_awaddr == 12'h008 && axi_wstrb[0]) ? axi_wdata[2:0] : 3'b000;

  always_ff @(posedge clk_reg) begin
    if (!active) begin
      control_q <= 4'hF;
      error_q <= '0;
    end else begin
      if (write_fire && axi_awaddr == 12'h004 && axi_wstrb[0])
        control_q <= axi_wdata[3:0];
      error_q <= (error_q & ~error_clear) | error_events;
    end
  end

  assign drain_enable = control_q;

  // READ CHANNEL
  assign read_fire = read_ready_q & axi_arvalid;

  always_comb begin
    read_known = 1'b1;
    case (axi_araddr)
      12'h000: read_value = ID_VALUE;
      12'h004: read_value = {28'd0, control_q};
      12'h008: read_value = {29'd0, error_q};
      12'h010: read_value = {19'd0, part_reads[0], 1'b0, part_lines[0]};
      12'h014: read_value = {19'd0, part_reads[1], 1'b0, part_lines[1]};
      12'h018: read_value = {19'd0, part_reads[2], 1'b0, part_lines[2]};
      12'h01C: read_value = {19'd0, part_reads[3], 1'b0, part_lines[3]};
      12'h020: read_value = {9'd0, lane_lines[1], 9'd0, lane_lines[0]};
      12'h030: read_value = lines_accepted;
      12'h034: read_value = reads_accepted;
      12'h038: read_value = verdict_hits;
      12'h03C: read_value = {stale_fetches, stale_reads};
      default: begin
        read_value = '0;
        read_known = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk_reg) begin
    if (!active) begin
      read_ready_q <= 1'b0;
      rvalid_q <= 1'b0;
      rdata_q <= '0;
      rresp_q <= OKAY;
    end else begin
      read_ready_q <= axi_arvalid & ~read_ready_q & ~rvalid_q;
      if (read_fire) begin
        rvalid_q <= 1'b1;
        rdata_q <= read_value;
        rresp_q <= read_known ? OKAY : SLVERR;
      end else if (axi_rready) begin
        rvalid_q <= 1'b0;
      end
    end
  end

  // OUTPUTS
  // core_ready falls at the last clk_reg edge before a core reset stops the clock, and the
  // registers keep their values until it runs again, so core_ready forces the outputs low. The
  // response and read data are gated as well, because a netlist leaves their registers unknown
  // until the first clk_reg edge after the reset.
  assign axi_awready = write_ready_q & active;
  assign axi_wready = write_ready_q & active;
  assign axi_bvalid = bvalid_q & active;
  assign axi_bresp = bresp_q & {2{active}};
  assign axi_arready = read_ready_q & active;
  assign axi_rvalid = rvalid_q & active;
  assign axi_rdata = rdata_q & {32{active}};
  assign axi_rresp = rresp_q & {2{active}};

endmodule
