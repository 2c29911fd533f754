`timescale 1ns/1ps

package mpeg_crc_pkg;

  // MPEG-2 CRC-32 one bit at a time, most significant bit first
  function automatic bit [31:0] crc32_mpeg(input byte unsigned data[$]);
    bit [31:0] crc;
    bit feedback;
    crc = 32'hFFFF_FFFF;
    foreach (data[i]) begin
      for (int b = 7; b >= 0; b--) begin
        feedback = crc[31] ^ data[i][b];
        crc = {crc[30:0], 1'b0};
        if (feedback)
          crc = crc ^ 32'h04C1_1DB7;
      end
    end
    return crc;
  endfunction

endpackage
