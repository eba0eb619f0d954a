..
   ----------------------------------------------------------------------------
   integration_pins.rst : pins of the block abstract
   ----------------------------------------------------------------------------

   Written by scripts/pin_table.py from fairmont_sar.lef of run R7
   (SHA-256 0aaa268065d9be75). Edits are lost at the next run.

The abstract of run R7 places 2844 signal pins on the edges of the
524.07 x 131.76 um outline, as listed below. Positions are pin centres in um from
the lower left corner, along x on the north and south edges and along y on the
west edge. Each signal pin is a rectangle of 0.024 um along the edge and 0.084 um deep.

=====  ====================================  ======  =====  =====  =======  =======
Edge   Pins                                  Dir     Count  Layer  From     To
=====  ====================================  ======  =====  =====  =======  =======
north  cin_data[511:0]                       input   512    M5     141.132  190.188
north  cin_flow[5:0]                         input   6      M5     190.284  190.764
north  cin_ready                             output  1      M5     190.860  190.860
north  cin_valid                             input   1      M5     190.956  190.956
north  cout_data[511:0]                      output  512    M5     191.052  329.484
north  cout_valid                            output  1      M5     343.020  343.020
north  cout_ready                            input   1      M5     343.116  343.116
north  cout_pause[31:0]                      input   32     M5     343.212  346.188
north  cout_flow[5:0]                        output  6      M5     346.284  346.764
south  ptx0_first, ptx0_up, ptx0_valid       output  3      M5     47.436   50.796
south  ptx0_credit, ptx0_peer_up             input   2      M5     47.628   63.180
south  ptx0_hdr[31:0]                        output  32     M5     47.724   50.700
south  ptx0_data[127:0]                      output  128    M5     50.892   63.084
south  prx0_first, prx0_peer_up, prx0_valid  input   3      M5     63.276   66.636
south  prx0_credit, prx0_up                  output  2      M5     63.372   79.020
south  prx0_hdr[31:0]                        input   32     M5     63.564   66.540
south  prx0_data[127:0]                      input   128    M5     66.732   78.924
south  ptx1_data[127:0]                      output  128    M5     79.116   140.364
south  ptx1_first, ptx1_up, ptx1_valid       output  3      M5     116.844  136.524
south  ptx1_credit, ptx1_peer_up             input   2      M5     117.036  140.460
south  ptx1_hdr[31:0]                        output  32     M5     117.132  137.580
south  prx1_data[127:0]                      input   128    M5     119.628  132.972
south  prx1_hdr[31:0]                        input   32     M5     132.780  140.844
south  prx1_first, prx1_peer_up, prx1_valid  input   3      M5     140.556  140.940
south  prx1_credit, prx1_up                  output  2      M5     140.652  141.036
south  ptx2_data[127:0]                      output  128    M5     141.132  163.980
south  ptx2_first, ptx2_up, ptx2_valid       output  3      M5     151.596  180.684
south  ptx2_hdr[31:0]                        output  32     M5     151.692  154.764
south  ptx2_credit, ptx2_peer_up             input   2      M5     180.012  181.260
south  rst_core_n                            input   1      M5     265.932  265.932
south  clk_core                              input   1      M5     266.028  266.028
south  prx2_hdr[31:0]                        input   32     M5     347.916  363.852
south  prx2_data[127:0]                      input   128    M5     349.356  361.644
south  prx2_first, prx2_peer_up, prx2_valid  input   3      M5     362.316  362.700
south  prx2_credit, prx2_up                  output  2      M5     365.676  369.228
south  prx3_hdr[31:0]                        input   32     M5     398.028  414.060
south  ptx3_credit, ptx3_peer_up             input   2      M5     399.276  429.420
south  ptx3_data[127:0]                      output  128    M5     399.372  426.156
south  prx3_data[127:0]                      input   128    M5     400.236  413.100
south  prx3_first, prx3_peer_up, prx3_valid  input   3      M5     402.444  414.348
south  prx3_credit, prx3_up                  output  2      M5     408.396  414.252
south  ptx3_first, ptx3_up, ptx3_valid       output  3      M5     426.252  429.612
south  ptx3_hdr[31:0]                        output  32     M5     426.348  429.324
south  prx4_credit, prx4_up                  output  2      M5     460.044  475.692
south  prx4_data[127:0]                      input   128    M5     460.140  472.332
south  prx4_first, prx4_peer_up, prx4_valid  input   3      M5     472.428  475.788
south  prx4_hdr[31:0]                        input   32     M5     472.524  475.500
south  ptx4_credit, ptx4_peer_up             input   2      M5     475.884  491.436
south  ptx4_data[127:0]                      output  128    M5     475.980  488.172
south  ptx4_first, ptx4_up, ptx4_valid       output  3      M5     488.268  491.628
south  ptx4_hdr[31:0]                        output  32     M5     488.364  491.340
west   scan_out[15:0]                        output  16     M4     0.780    129.708
west   reg_wdata[31:0]                       input   32     M4     1.740    9.516
west   reg_rdata[31:0]                       output  32     M4     2.220    8.268
west   clk_reg                               input   1      M4     3.660    3.660
west   clk_scan                              input   1      M4     3.756    3.756
west   scan_en, scan_mode                    input   2      M4     3.852    60.588
west   reg_addr[15:0]                        input   16     M4     4.236    130.956
west   reg_req, reg_write                    input   2      M4     8.460    9.612
west   rst_reg_n                             input   1      M4     9.708    9.708
west   reg_ack                               output  1      M4     9.804    9.804
west   scan_in[15:0]                         input   16     M4     128.556  130.764
=====  ====================================  ======  =====  =====  =======  =======

The supply pins are the straps listed below. Width, pitch and the position of
the first strap's left edge are in um along x.

===  =====  ======  =====  ======  =====  ================
Net  Layer  Straps  Width  Pitch   First  Span in y
===  =====  ======  =====  ======  =====  ================
VDD  M9     24      1.600  21.600  9.960  2.151 to 129.609
VSS  M9     24      1.600  21.600  6.760  2.151 to 129.609
===  =====  ======  =====  ======  =====  ================
