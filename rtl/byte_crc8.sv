// CRC-8 (x^8 + x^3 + x^2 + 1) over one pair of justification control bytes.
module byte_crc8 (
  input  logic [15:0] data,  // first byte in bits 15 to 8
  output logic [7:0]  crc
);

  always_comb begin
    crc = 8'h00;
    for (int bit_index = 15; bit_index >= 0; bit_index--) begin
      if (crc[7] ^ data[bit_index]) begin
        crc = {crc[6:0], 1'b0} ^ 8'h0D;
      end else begin
        crc = {crc[6:0], 1'b0};
      end
    end
  end

endmodule
