// ----------------------------------------------------------------------------
// sar_pkg.sv : shared widths, codes and the cell check
// ----------------------------------------------------------------------------

package sar_pkg;

  localparam int CELL_W    = 512;
  localparam int BEAT_W    = 128;
  localparam int WORD_W    = 256;
  localparam int SEQ_W     = 10;
  localparam int FLOW_W    = 6;
  localparam int HDR_W     = 32;
  localparam int PLANES    = 5;
  localparam int SLOTS     = 32;
  localparam int SLOT_W    = 5;

  localparam logic [FLOW_W-1:0] IDLE_FLOW = 6'd63;

  // CRC-16/X-25, reflected, one bit at a time from bit 0
  function automatic logic [15:0] crc_bits16(input logic [15:0] state, input logic [15:0] bits);
    logic [15:0] crc;
    crc = state;
    for (int i = 0; i < 16; i++) begin
      if (crc[0] ^ bits[i])
        crc = (crc >> 1) ^ 16'h8408;
      else
        crc = crc >> 1;
    end
    return crc;
  endfunction

  function automatic logic [15:0] crc_bits128(input logic [15:0] state, input logic [BEAT_W-1:0] bits);
    logic [15:0] crc;
    crc = state;
    for (int i = 0; i < BEAT_W; i++) begin
      if (crc[0] ^ bits[i])
        crc = (crc >> 1) ^ 16'h8408;
      else
        crc = crc >> 1;
    end
    return crc;
  endfunction

  // state after the 16 header bits and beat 0
  function automatic logic [15:0] crc_first(input logic [15:0] hdr_top, input logic [BEAT_W-1:0] beat);
    return crc_bits128(crc_bits16(16'hFFFF, hdr_top), beat);
  endfunction

  function automatic logic [15:0] crc_next(input logic [15:0] state, input logic [BEAT_W-1:0] beat);
    return crc_bits128(state, beat);
  endfunction

  // check field from the state after beat 3
  function automatic logic [15:0] crc_final(input logic [15:0] state);
    return ~state;
  endfunction

endpackage
