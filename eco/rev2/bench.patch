--- a/tb/sar_bench_pkg.sv
+++ b/tb/sar_bench_pkg.sv
@@ -109,7 +109,7 @@
         data_cell.fate = MAY;
         return;
       end
-      accepted++;
+      accepted = count_up(accepted, 1);
       segmenter.accept(data_cell, cycle);
       collect();
     endfunction
@@ -309,7 +309,7 @@
         fail($sformatf("flow %0d: cell %0d (group %0d, position %0d) delivered although its group lost it",
                        flow, id, data_cell.group_index, data_cell.position));
       if (!in_core_reset)
-        delivered++;
+        delivered = count_up(delivered, 1);
       return data_cell;
     endfunction
 
--- a/tb/sar_link_model.sv
+++ b/tb/sar_link_model.sv
@@ -305,7 +305,7 @@
                                       out_group[k].plane_data(k));
             else if (out_fault[k] != FAULT_NONE && out_fault[k] != FAULT_ERASED) begin
               cells_broken[k]++;
-              sb.receive.check_errors[k]++;
+              sb.receive.check_error(k);
             end
           end
 
--- a/tb/fairmont_sar_tb.sv
+++ b/tb/fairmont_sar_tb.sv
@@ -40,7 +40,13 @@
   localparam logic [15:0] TX_CELLS_ADDR  = 16'h0068;
   localparam logic [15:0] RX_CELLS_ADDR  = 16'h006C;
 
-  localparam logic [31:0] ID_VALUE      = 32'h5341_5201;
+  localparam int COUNTERS         = 2 * PLANES + 4;
+  localparam int REBUILT_COUNTER  = 2 * PLANES;
+  localparam int LOST_COUNTER     = 2 * PLANES + 1;
+  localparam int TX_CELLS_COUNTER = 2 * PLANES + 2;
+  localparam int RX_CELLS_COUNTER = 2 * PLANES + 3;
+
+  localparam logic [31:0] ID_VALUE      = BLOCK_ID;
   localparam logic [31:0] CONFIG_VALUE  = {16'h0, 8'(ENTRIES), 8'(NUM_FLOWS)};
   localparam logic [31:0] TIMEOUT_RESET = 32'd192;
 
@@ -674,6 +680,53 @@
     sb.clear_counters();
   endtask
 
+  // Counters in register order: CHECK_ERR 0 to 4, ERASED 0 to 4, REBUILT,
+  // LOST, TX_CELLS, RX_CELLS
+  function automatic logic [15:0] counter_addr(int index);
+    if (index < PLANES)
+      return CHECK_ERR_ADDR + 16'(4 * index);
+    if (index < 2 * PLANES)
+      return ERASED_ADDR + 16'(4 * (index - PLANES));
+    return REBUILT_ADDR + 16'(4 * (index - 2 * PLANES));
+  endfunction
+
+  function automatic string counter_name(int index);
+    if (index < PLANES)
+      return $sformatf("CHECK_ERR%0d", index);
+    if (index < 2 * PLANES)
+      return $sformatf("ERASED%0d", index - PLANES);
+    case (index)
+      REBUILT_COUNTER:  return "REBUILT";
+      LOST_COUNTER:     return "LOST";
+      TX_CELLS_COUNTER: return "TX_CELLS";
+      default:          return "RX_CELLS";
+    endcase
+  endfunction
+
+  // Writes a counter at rest and gives the model the same count
+  task automatic load_counter(int index, logic [31:0] value);
+    write_register(counter_addr(index), value);
+    if (index < PLANES)
+      sb.receive.check_errors[index] = value;
+    else if (index < 2 * PLANES)
+      sb.receive.erased[index - PLANES] = value;
+    else if (index == REBUILT_COUNTER)
+      sb.receive.rebuilt = value;
+    else if (index == LOST_COUNTER)
+      sb.receive.lost = value;
+    else if (index == TX_CELLS_COUNTER)
+      sb.accepted = value;
+    else
+      sb.delivered = value;
+  endtask
+
+  task automatic load_counters(logic [31:0] value);
+    clear_marks();
+    for (int i = 0; i < COUNTERS; i++)
+      load_counter(i, value);
+    sb.counters_exact = 1;
+  endtask
+
   task automatic dump_registers();
     logic [31:0] value;
     string       text;
@@ -1692,13 +1745,9 @@
     longint      taken_ack;
     logic [15:0] unmapped [10] = '{16'h0018, 16'h001C, 16'h0034, 16'h003C, 16'h0054,
                                    16'h005C, 16'h0070, 16'h0100, 16'h8000, 16'hFFFC};
-    logic [15:0] counters [12];
-    for (int k = 0; k < PLANES; k++) begin
-      counters[k]     = CHECK_ERR_ADDR + 16'(4 * k);
-      counters[5 + k] = ERASED_ADDR + 16'(4 * k);
-    end
-    counters[10] = REBUILT_ADDR;
-    counters[11] = LOST_ADDR;
+    logic [15:0] counters [COUNTERS];
+    for (int i = 0; i < COUNTERS; i++)
+      counters[i] = counter_addr(i);
 
     // Reset values
     expect_register(ID_ADDR, ID_VALUE, "ID");
@@ -1709,8 +1758,6 @@
     expect_register(STATUS_ADDR, 32'h0000_7FFF, "STATUS before traffic");
     foreach (counters[i])
       expect_register(counters[i], 0, "counter reset");
-    expect_register(TX_CELLS_ADDR, 0, "TX_CELLS reset");
-    expect_register(RX_CELLS_ADDR, 0, "RX_CELLS reset");
 
     // Unmapped addresses and the ignored low address bits
     foreach (unmapped[i]) begin
@@ -1756,15 +1803,15 @@
       write_register(counters[i], 0);
     end
 
-    // Traffic counters wrap
+    // Traffic counters stop at the top
     write_register(TX_CELLS_ADDR, 32'hFFFF_FFFE);
     write_register(RX_CELLS_ADDR, 32'hFFFF_FFFD);
     u_cin.budget  = 5;
     u_cin.period  = 1;
     u_cin.enabled = 1;
     cycles(300);
-    expect_register(TX_CELLS_ADDR, 3, "TX_CELLS after wrapping");
-    expect_register(RX_CELLS_ADDR, 2, "RX_CELLS after wrapping");
+    expect_register(TX_CELLS_ADDR, COUNT_TOP, "TX_CELLS after 5 cells from FFFFFFFE");
+    expect_register(RX_CELLS_ADDR, COUNT_TOP, "RX_CELLS after 5 cells from FFFFFFFD");
     expect_register(STATUS_ADDR, 32'h0000_83FF, "STATUS after traffic");
 
     // One bad cell on each plane, then one group with two
@@ -1822,6 +1869,152 @@
     u_cin.enabled = 1;
     cycles(300);
     expect_register(STATUS_ADDR, 32'h0000_83FF, "STATUS after cells on plane 2");
+
+    saturation();
+  endtask
+
+  // ==========================================================================
+  // Counter saturation
+  // ==========================================================================
+
+  // Cells of one plane fail their check in every group while break_plane
+  // names it
+  int break_plane = -1;
+
+  always @(negedge clk_core)
+    if (break_plane >= 0)
+      sb.plan(sb.segmenter.group_count + 1, break_plane, FAULT_DATA,
+              int'((sb.segmenter.group_count + 1) % 512));
+
+  // Faults planned for groups not yet opened are taken back, so that later
+  // traffic does not meet them.
+  task automatic stop_breaking();
+    int plane;
+    plane = break_plane;
+    break_plane = -1;
+    for (longint index = sb.segmenter.group_count; index <= sb.segmenter.group_count + 1; index++) begin
+      sb.fault_kind.delete(sb.fault_key(index, plane));
+      sb.fault_bit.delete(sb.fault_key(index, plane));
+    end
+  endtask
+
+  // One group whose erasures lose rise data cells, and a clean group behind
+  // it that shows the dropped planes ahead
+  task automatic lost_group(int rise);
+    bit [4:0] planes;
+    planes = '0;
+    if (rise == 1)
+      planes = 5'b10000 | 5'(1 << $urandom_range(DATA_PLANES - 1));
+    else
+      while ($countones(planes) < rise)
+        planes[$urandom_range(DATA_PLANES - 1)] = 1'b1;
+    for (int k = 0; k < PLANES; k++)
+      if (planes[k])
+        sb.plan(sb.segmenter.group_count, k, FAULT_DROP, 0);
+    send_groups(2);
+  endtask
+
+  // Writes one counter ten times one below the top and ten times at it while
+  // its events run, each write followed by a read. Ten clk_reg cycles are 44
+  // clk_core cycles, so the ten start phases of the writes fall on every
+  // phase of events that come every 4 cycles, and some writes land in the
+  // cycle of an event.
+  task automatic write_in_events(int index);
+    logic [31:0] written;
+    for (int attempt = 0; attempt < 20; attempt++) begin
+      written = attempt < 10 ? COUNT_TOP - 1 : COUNT_TOP;
+      while (u_reg.reg_cycle % 10 != attempt % 10)
+        @(posedge clk_reg);
+      write_register(counter_addr(index), written);
+      expect_register(counter_addr(index), COUNT_TOP,
+                      $sformatf("%s after a write of %08h in its events", counter_name(index), written));
+    end
+  endtask
+
+  task automatic saturation();
+    int          other;
+    logic [31:0] start;
+
+    // Single events across the top. Each counter but LOST starts one below
+    // it and takes two events or more.
+    drain();
+    load_counters(COUNT_TOP - 1);
+    traffic(1);
+    cycles(300);
+    for (int round = 0; round < 2; round++)
+      for (int k = 0; k < PLANES; k++) begin
+        sb.plan(sb.segmenter.group_count + 4, k, FAULT_DATA, $urandom_range(511));
+        cycles(100);
+      end
+    drain();
+    check_counters("single events across the top");
+
+    // LOST rises by 1 to 4 in one cycle: to the top exactly, one past it,
+    // and once more from the top that the second rise left
+    for (int rise = 1; rise <= DATA_PLANES; rise++)
+      for (int trial = 0; trial < 3; trial++) begin
+        start = trial == 0 ? COUNT_TOP - rise : COUNT_TOP - rise + 1;
+        if (trial == 2)
+          start = COUNT_TOP;
+        else
+          load_counter(LOST_COUNTER, start);
+        lost_group(rise);
+        if (sb.receive.lost != COUNT_TOP)
+          sb.fail($sformatf("model: LOST %08h after a rise of %0d from %08h", sb.receive.lost, rise, start));
+        expect_register(LOST_ADDR, sb.receive.lost, $sformatf("LOST after a rise of %0d from %08h", rise, start));
+      end
+    check_counters("LOST rising by 1 to 4 in one cycle");
+
+    // Writes that meet events. A masked plane whose every cell fails gives
+    // CHECK_ERR, ERASED and REBUILT events in each group, two masked data
+    // planes give LOST 2 in each group, and full-rate traffic counts
+    // TX_CELLS and RX_CELLS in nearly every cycle.
+    for (int plane = 0; plane < PLANES; plane++) begin
+      write_register(RX_MASK_ADDR, 1 << plane);
+      traffic(1);
+      cycles(200);
+      break_plane = plane;
+      cycles(200);
+      write_in_events(plane);
+      write_in_events(PLANES + plane);
+      if (plane < DATA_PLANES)
+        write_in_events(plane % 2 == 0 ? TX_CELLS_COUNTER : RX_CELLS_COUNTER);
+      if (plane == 0)
+        write_in_events(REBUILT_COUNTER);
+      stop_breaking();
+      drain();
+      write_register(RX_MASK_ADDR, 0);
+    end
+    other = $urandom_range(DATA_PLANES - 1);
+    write_register(RX_MASK_ADDR, (1 << other) | (1 << (other + 1) % DATA_PLANES));
+    traffic(1);
+    cycles(300);
+    write_in_events(LOST_COUNTER);
+    drain();
+    write_register(RX_MASK_ADDR, 0);
+    check_counters("writes in events");
+
+    // Below the top the counters count on, past bit 31
+    load_counters(32'h7FFF_FFFF);
+    traffic(1);
+    cycles(300);
+    for (int k = 0; k < PLANES; k++) begin
+      sb.plan(sb.segmenter.group_count + 4, k, FAULT_DATA, $urandom_range(511));
+      cycles(100);
+    end
+    for (int k = 0; k < 3; k++)
+      sb.plan(sb.segmenter.group_count + 4, k, FAULT_DROP, 0);
+    cycles(200);
+    drain();
+    check_counters("counts past 7FFFFFFF");
+    expect_register(ID_ADDR, ID_VALUE, "ID after the counter checks");
+
+    // Only a write or a core reset leaves the top
+    load_counters(COUNT_TOP);
+    core_reset_pulse(CORE_RESET_MIN);
+    wait_links_up();
+    check_counters("saturated counters after a core reset");
+    expect_register(ID_ADDR, ID_VALUE, "ID after a core reset");
   endtask
 
   task automatic run_tx_planes();
