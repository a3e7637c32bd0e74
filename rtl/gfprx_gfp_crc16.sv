// CRC-16 with generator x^16 + x^12 + x^5 + 1 over two bytes, register cleared.
module gfprx_gfp_crc16 (
  input  logic [15:0] data,   // first byte in bits 15:8, MSB first
  output logic [15:0] crc
);

  logic [15:0] remainder;
  logic        feedback;

  always_comb begin
    remainder = 16'h0000;
    for (int i = 15; i >= 0; i--) begin
      feedback = remainder[15] ^ data[i];
      remainder = {remainder[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
    end
    crc = remainder;
  end

endmodule
