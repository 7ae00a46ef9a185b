// ----------------------------------------------------------------------------
// crc32_byte.sv : Ethernet CRC-32, one byte per step
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module crc32_byte (
  input  logic [31:0] crc_in,
  input  logic [7:0]  data,
  output logic [31:0] crc_out
);

  // Reflected form, polynomial 0x04C11DB7, bit 0 of the byte first
  always_comb begin
    crc_out = crc_in;
    for (int i = 0; i < 8; i++)
      crc_out = (crc_out >> 1) ^ ((crc_out[0] ^ data[i]) ? 32'hEDB8_8320 : 32'h0);
  end

endmodule
