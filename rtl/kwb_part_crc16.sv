// CRC-16 of one 256-bit line as a parallel XOR network.
module kwb_part_crc16 (
  input  logic [255:0] data,
  output logic [15:0]  crc
);

  // Runs the serial register over symbolic data. Bit 256 of a term stands for the initial value.
  function automatic logic [256:0] crc_term(logic [3:0] crc_bit);
    logic [256:0] state [16];
    logic [256:0] feedback;
    for (int n = 0; n < 16; n++)
      state[n] = {1'b1, 256'b0};
    for (int position = 255; position >= 0; position--) begin
      feedback = state[15];
      feedback[position] = ~feedback[position];
      for (int n = 15; n > 0; n--)
        state[n] = state[n - 1];
      state[0] = feedback;
      state[5] = state[5] ^ feedback;
      state[12] = state[12] ^ feedback;
    end
    return state[crc_bit];
  endfunction

  for (genvar n = 0; n < 16; n++) begin : g_bit
    localparam logic [256:0] TERM = crc_term(4'(n));
    assign crc[n] = ^({1'b1, data} & TERM);
  end

endmodule
