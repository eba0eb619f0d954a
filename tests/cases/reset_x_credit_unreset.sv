// ----------------------------------------------------------------------------
// reset_x_credit_unreset.sv : top whose prx3_credit flop has no reset
// ----------------------------------------------------------------------------

module fairmont_sar #(
  parameter int NUM_FLOWS = 32
) (
  input  logic                 clk_core,
  input  logic                 clk_reg,
  input  logic                 clk_scan,
  input  logic                 rst_core_n,
  input  logic                 rst_reg_n,
  input  logic                 scan_en,
  input  logic                 scan_mode,
  input  logic [15:0]          scan_in,
  output logic [15:0]          scan_out,
  input  logic                 cin_valid,
  output logic                 cin_ready,
  input  logic [511:0]         cin_data,
  input  logic [5:0]           cin_flow,
  output logic                 cout_valid,
  input  logic                 cout_ready,
  output logic [511:0]         cout_data,
  output logic [5:0]           cout_flow,
  input  logic [NUM_FLOWS-1:0] cout_pause,
  output logic                 ptx0_valid, ptx1_valid, ptx2_valid, ptx3_valid, ptx4_valid,
  output logic                 ptx0_first, ptx1_first, ptx2_first, ptx3_first, ptx4_first,
  output logic [127:0]         ptx0_data, ptx1_data, ptx2_data, ptx3_data, ptx4_data,
  output logic [31:0]          ptx0_hdr, ptx1_hdr, ptx2_hdr, ptx3_hdr, ptx4_hdr,
  output logic                 ptx0_up, ptx1_up, ptx2_up, ptx3_up, ptx4_up,
  input  logic                 ptx0_credit, ptx1_credit, ptx2_credit, ptx3_credit, ptx4_credit,
  input  logic                 ptx0_peer_up, ptx1_peer_up, ptx2_peer_up, ptx3_peer_up, ptx4_peer_up,
  input  logic                 prx0_valid, prx1_valid, prx2_valid, prx3_valid, prx4_valid,
  input  logic                 prx0_first, prx1_first, prx2_first, prx3_first, prx4_first,
  input  logic [127:0]         prx0_data, prx1_data, prx2_data, prx3_data, prx4_data,
  input  logic [31:0]          prx0_hdr, prx1_hdr, prx2_hdr, prx3_hdr, prx4_hdr,
  input  logic                 prx0_peer_up, prx1_peer_up, prx2_peer_up, prx3_peer_up, prx4_peer_up,
  output logic                 prx0_credit, prx1_credit, prx2_credit, prx3_credit, prx4_credit,
  output logic                 prx0_up, prx1_up, prx2_up, prx3_up, prx4_up,
  input  logic                 reg_req,
  input  logic                 reg_write,
  input  logic [15:0]          reg_addr,
  input  logic [31:0]          reg_wdata,
  output logic                 reg_ack,
  output logic [31:0]          reg_rdata
);

  logic core_up;
  logic credit_three;

  always_ff @(posedge clk_core) begin
    core_up <= rst_core_n;
  end

  // The fault: this flop is set by a valid beat and never reset.
  always_ff @(posedge clk_core) begin
    credit_three <= credit_three | prx3_valid;
  end

  always_ff @(posedge clk_reg) begin
    reg_ack <= 1'b0;
  end

  assign scan_out   = '0;
  assign cin_ready  = core_up;
  assign cout_valid = 1'b0;
  assign cout_data  = '0;
  assign cout_flow  = '0;
  assign reg_rdata  = '0;

  assign {ptx0_valid, ptx1_valid, ptx2_valid, ptx3_valid, ptx4_valid} = '0;
  assign {ptx0_first, ptx1_first, ptx2_first, ptx3_first, ptx4_first} = '0;
  assign {ptx0_data, ptx1_data, ptx2_data, ptx3_data, ptx4_data}      = '0;
  assign {ptx0_hdr, ptx1_hdr, ptx2_hdr, ptx3_hdr, ptx4_hdr}           = '0;
  assign {ptx0_up, ptx1_up, ptx2_up, ptx3_up, ptx4_up}                = {5{core_up}};
  assign {prx0_up, prx1_up, prx2_up, prx3_up, prx4_up}                = {5{core_up}};
  assign {prx0_credit, prx1_credit, prx2_credit, prx4_credit}         = '0;
  assign prx3_credit = credit_three;

endmodule
