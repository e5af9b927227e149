// Drain and fetch output stages D1 and D2 behind the macro read of the bank pick.
module kwb_part_drain (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_mode,

  // D0 PICK
  input  logic          pick_valid,
  input  logic          pick_fetch,
  input  logic [5:0]    pick_slot,
  input  logic [3:0]    pick_bank,

  // D1 MACRO DATA
  input  logic [255:0]  read_data,
  input  logic [63:0]   meta_read_data,
  output logic          capture_valid,
  output logic [3:0]    capture_bank,
  output logic [31:0]   capture_be,

  // D2 DRAIN REGISTER
  output logic          dr_valid,
  output logic          dr_fetch,
  output logic [23:2]   dr_addr,
  output logic [5:0]    dr_slot,
  output logic [255:0]  dr_data,
  output logic [15:0]   dr_crc
);

  // D1
  logic       d1_valid;
  logic       d1_fetch;
  logic [5:0] d1_slot;
  logic [3:0] d1_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d1_valid <= 1'b0;
      d1_fetch <= 1'b0;
    end else begin
      d1_valid <= pick_valid;
      d1_fetch <= pick_fetch;
    end
    d1_slot <= pick_slot;
    d1_bank <= pick_bank;
  end

  assign capture_valid = d1_valid && d1_fetch;
  assign capture_bank = d1_bank;
  assign capture_be = meta_read_data[31:0];

  logic [15:0] crc;

  kwb_part_crc16 u_crc (
    .data (read_data),
    .crc  (crc)
  );

  // D2
  logic d2_load;
  logic d2_clk;

  assign d2_load = d1_valid && !d1_fetch;

  kwb_clock_gate u_d2_gate (
    .clk         (clk),
    .enable      (d2_load),
    .test_enable (test_mode),
    .gated_clk   (d2_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dr_valid <= 1'b0;
      dr_fetch <= 1'b0;
    end else begin
      dr_valid <= d1_valid;
      dr_fetch <= d1_fetch;
    end
    if (d1_valid) begin
      dr_addr <= meta_read_data[53:32];
      dr_slot <= d1_slot;
    end
  end

  always_ff @(posedge d2_clk) begin
    dr_data <= read_data;
    dr_crc <= crc;
  end

endmodule
