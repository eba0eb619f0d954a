..
   ----------------------------------------------------------------------------
   integration_pins.rst : pins of the block abstract
   ----------------------------------------------------------------------------

   Written by scripts/pin_table.py from fairmont_sar.lef (SHA-256 de1e7dfc79678ebc),
   built in the checkout of commit d37503b6775b (run R18).
   Edits are lost at the next run.

The abstract places 2844 signal pins on the edges of the
524.07 x 131.76 um outline, as listed below. Positions are pin centres in um from
the lower left corner, along x on the north and south edges and along y on the
west edge. Each signal pin is a rectangle of 0.024 um along the edge and 0.084 um deep.

=====  ====================================  ======  =====  =====  =======  =======
Edge   Pins                                  Dir     Count  Layer  From     To
=====  ====================================  ======  =====  =====  =======  =======
north  cout_pause[31:0]                      input   32     M5     141.132  148.620
north  cout_flow[5:0]                        output  6      M5     164.652  165.132
north  cout_valid                            output  1      M5     165.612  165.612
north  cout_ready                            input   1      M5     165.708  165.708
north  cout_data[511:0]                      output  512    M5     165.804  296.844
north  cin_valid                             input   1      M5     296.940  296.940
north  cin_ready                             output  1      M5     297.036  297.036
north  cin_flow[5:0]                         input   6      M5     297.132  297.612
north  cin_data[511:0]                       input   512    M5     297.708  346.764
south  ptx0_first, ptx0_up, ptx0_valid       output  3      M5     47.436   50.796
south  ptx0_credit, ptx0_peer_up             input   2      M5     47.628   63.180
south  ptx0_hdr[31:0]                        output  32     M5     47.724   50.700
south  ptx0_data[127:0]                      output  128    M5     50.892   63.084
south  prx0_first, prx0_peer_up, prx0_valid  input   3      M5     63.276   66.636
south  prx0_credit, prx0_up                  output  2      M5     63.372   79.020
south  prx0_hdr[31:0]                        input   32     M5     63.564   66.540
south  prx0_data[127:0]                      input   128    M5     66.732   78.924
south  ptx1_first, ptx1_up, ptx1_valid       output  3      M5     109.452  112.812
south  ptx1_credit, ptx1_peer_up             input   2      M5     109.644  132.396
south  ptx1_hdr[31:0]                        output  32     M5     109.740  112.716
south  ptx1_data[127:0]                      output  128    M5     112.908  132.300
south  prx1_first, prx1_peer_up, prx1_valid  input   3      M5     113.484  138.924
south  prx1_credit, prx1_up                  output  2      M5     115.980  116.364
south  prx1_hdr[31:0]                        input   32     M5     124.812  138.732
south  prx1_data[127:0]                      input   128    M5     125.292  141.036
south  clk_core                              input   1      M5     258.060  258.060
south  rst_core_n                            input   1      M5     258.156  258.156
south  prx2_credit, prx2_up                  output  2      M5     273.804  279.180
south  prx2_hdr[31:0]                        input   32     M5     274.572  342.540
south  prx2_first, prx2_peer_up, prx2_valid  input   3      M5     276.588  283.500
south  ptx2_data[127:0]                      output  128    M5     325.740  397.932
south  prx2_data[127:0]                      input   128    M5     344.268  361.164
south  ptx2_credit, ptx2_peer_up             input   2      M5     358.956  361.740
south  ptx2_first, ptx2_up, ptx2_valid       output  3      M5     359.820  389.772
south  ptx2_hdr[31:0]                        output  32     M5     384.396  389.676
south  prx3_credit, prx3_up                  output  2      M5     398.028  399.852
south  prx3_first, prx3_peer_up, prx3_valid  input   3      M5     398.124  399.948
south  prx3_hdr[31:0]                        input   32     M5     398.220  402.732
south  ptx3_credit, ptx3_peer_up             input   2      M5     400.044  424.428
south  ptx3_data[127:0]                      output  128    M5     400.140  459.948
south  prx3_data[127:0]                      input   128    M5     400.908  415.020
south  ptx3_first, ptx3_up, ptx3_valid       output  3      M5     421.068  424.908
south  ptx3_hdr[31:0]                        output  32     M5     421.164  424.332
south  prx4_credit, prx4_up                  output  2      M5     460.044  475.692
south  prx4_data[127:0]                      input   128    M5     460.140  472.332
south  prx4_first, prx4_peer_up, prx4_valid  input   3      M5     472.428  475.788
south  prx4_hdr[31:0]                        input   32     M5     472.524  475.500
south  ptx4_credit, ptx4_peer_up             input   2      M5     475.884  491.436
south  ptx4_data[127:0]                      output  128    M5     475.980  488.172
south  ptx4_first, ptx4_up, ptx4_valid       output  3      M5     488.268  491.628
south  ptx4_hdr[31:0]                        output  32     M5     488.364  491.340
west   scan_in[15:0]                         input   16     M4     0.780    130.764
west   scan_out[15:0]                        output  16     M4     1.836    129.996
west   clk_reg                               input   1      M4     2.604    2.604
west   clk_scan                              input   1      M4     2.700    2.700
west   scan_en, scan_mode                    input   2      M4     2.796    65.868
west   reg_rdata[31:0]                       output  32     M4     30.924   127.404
west   reg_addr[15:0]                        input   16     M4     34.476   130.956
west   rst_reg_n                             input   1      M4     37.548   37.548
west   reg_req, reg_write                    input   2      M4     38.124   38.508
west   reg_ack                               output  1      M4     39.948   39.948
west   reg_wdata[31:0]                       input   32     M4     40.236   129.228
=====  ====================================  ======  =====  =====  =======  =======

The supply pins are the straps listed below. Width, pitch and the position of
the first strap's left edge are in um along x.

===  =====  ======  =====  ======  =====  ================
Net  Layer  Straps  Width  Pitch   First  Span in y
===  =====  ======  =====  ======  =====  ================
VDD  M9     24      1.600  21.600  9.960  2.151 to 129.609
VSS  M9     24      1.600  21.600  6.760  2.151 to 129.609
===  =====  ======  =====  ======  =====  ================
