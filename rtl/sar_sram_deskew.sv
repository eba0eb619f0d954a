// ----------------------------------------------------------------------------
// sar_sram_deskew.sv : deskew buffer macro wrapper
// ----------------------------------------------------------------------------

module sar_sram_deskew
  import sar_pkg::*;
(
  input  logic              clk,
  input  logic              scan_mode,
  input  logic              enable,
  input  logic              write,
  input  logic [5:0]        address,
  input  logic [WORD_W-1:0] write_data,
  output logic [WORD_W-1:0] read_data
);

  // The macro holds rd_out between reads, and read_data is taken straight
  // from its pins because the path to the rebuild register has no room for
  // a flop.
  fakeram7_64x256 u_ram (
    .clk     (clk),
    .ce_in   (enable & ~scan_mode),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
