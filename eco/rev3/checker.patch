--- a/model/sar_model.sv
+++ b/model/sar_model.sv
@@ -22,6 +22,15 @@
     LOST = 2
   } fate_t;
 
+  // Whether an active transmit plane carried a group. EITHER marks a group
+  // formed so close to a change of plane activity that the bench can't tell.
+  typedef enum int {
+    FORMING   = 0,
+    CARRIED   = 1,
+    DISCARDED = 2,
+    EITHER    = 3
+  } carriage_t;
+
   // ==========================================================================
   // Frame check sequence
   // ==========================================================================
@@ -135,6 +144,10 @@
     longint       last_beat_at = -1;
     longint       first_out_at = -1;
     int           beats_seen  = 0;
+    carriage_t    carriage    = FORMING;
+    bit           seen        = 0;
+    int           spread      = 0;
+    longint       closed_at   = -1;
 
     function new(longint index, logic [9:0] seq);
       this.index = index;
@@ -173,18 +186,39 @@
   // Segmenter
   // ==========================================================================
 
+  // A group takes a sequence only if an active transmit plane carries it.
+  // The bench decides that once the group has formed, and near a change of
+  // plane activity it can't tell, so a sequence is exact only up to the
+  // nearest group seen on a link. The ledger holds the groups formed since
+  // the last sequence known to be taken, which lies from anchor_seq to
+  // anchor_seq + anchor_spread. It keeps a group of either kind until
+  // LEDGER_DEPTH groups follow it, so that cells seen later still narrow
+  // its sequence.
+  localparam int LEDGER_DEPTH = 64;
+
   class sar_segmenter;
-    logic [9:0] next_seq    = '0;
-    longint     group_count = 0;
-    int         quiet       = 0;
+    logic [9:0] next_seq         = '0;
+    longint     group_count      = 0;
+    int         quiet            = 0;
     sar_group   open;
     sar_group   opened [$];
     sar_group   sealed [$];
 
+    logic [9:0] anchor_seq       = '1;
+    int         anchor_spread    = 0;
+    int         anchor_discarded = 0;
+    sar_group   forming [$];
+    sar_group   ledger [$];
+
     function void restart();
-      next_seq = '0;
-      open     = null;
-      quiet    = 0;
+      next_seq         = '0;
+      open             = null;
+      quiet            = 0;
+      anchor_seq       = '1;
+      anchor_spread    = 0;
+      anchor_discarded = 0;
+      forming.delete();
+      ledger.delete();
     endfunction
 
     function void close();
@@ -207,11 +241,12 @@
 
     function void accept(sar_cell data_cell, longint cycle);
       if (open == null) begin
-        open = new(group_count, next_seq);
+        open = new(group_count, '0);
         open.opened_at = cycle;
         group_count++;
-        next_seq++;
         opened.push_back(open);
+        forming.push_back(open);
+        ledger.push_back(open);
       end
       data_cell.group       = open;
       data_cell.group_index = open.index;
@@ -222,6 +257,233 @@
       if (open.filled == DATA_PLANES)
         close();
     endfunction
+
+    // ========================================================================
+    // Sequence numbers
+    // ========================================================================
+
+    function int offset(logic [9:0] seq);
+      return int'(10'(seq - anchor_seq));
+    endfunction
+
+    function int place(sar_group group);
+      if (ledger.size() == 0 || group.index < ledger[0].index ||
+          group.index - ledger[0].index >= ledger.size())
+        return -1;
+      return int'(group.index - ledger[0].index);
+    endfunction
+
+    // Sequence steps of a group, at least and at most. A group seen on a
+    // link may still take no step if every plane that carried it was lost
+    // before it ended, which the bench can only rule out for a carried one.
+    function int least(sar_group group);
+      return group.carriage == CARRIED ? 1 : 0;
+    endfunction
+
+    function int most(sar_group group);
+      return (group.seen || group.carriage != DISCARDED) ? 1 : 0;
+    endfunction
+
+    // Offsets from anchor_seq open to a carried group of the ledger, from
+    // the nearest groups seen before and after it
+    function void bounds(int position, output int low, output int high);
+      int sum_low;
+      int sum_high;
+      low  = 0;
+      high = anchor_spread;
+      for (int i = 0; i < position; i++)
+        if (ledger[i].seen) begin
+          low  = offset(ledger[i].seq) - 1 + least(ledger[i]);
+          high = offset(ledger[i].seq) - 1 + most(ledger[i]);
+        end else begin
+          low  += least(ledger[i]);
+          high += most(ledger[i]);
+        end
+      low++;
+      high++;
+
+      sum_low  = least(ledger[position]);
+      sum_high = 1;
+      for (int i = position + 1; i < ledger.size(); i++) begin
+        if (ledger[i].seen) begin
+          if (offset(ledger[i].seq) - sum_high > low)
+            low = offset(ledger[i].seq) - sum_high;
+          if (offset(ledger[i].seq) - sum_low < high)
+            high = offset(ledger[i].seq) - sum_low;
+          break;
+        end
+        sum_low  += least(ledger[i]);
+        sum_high += most(ledger[i]);
+      end
+    endfunction
+
+    // Whether a cell of the group may carry the sequence
+    function bit fits(sar_group group, logic [9:0] seq);
+      int position;
+      int low;
+      int high;
+      if (group.seen)
+        return group.seq == seq;
+      if (group.carriage == DISCARDED)
+        return 0;
+      position = place(group);
+      if (position < 0)
+        return int'(10'(seq - group.seq)) <= group.spread;
+      bounds(position, low, high);
+      return offset(seq) >= low && offset(seq) <= high;
+    endfunction
+
+    function string expected(sar_group group);
+      logic [9:0] base;
+      int         position;
+      int         low;
+      int         high;
+      if (group.seen)
+        return $sformatf("%0d", group.seq);
+      if (group.carriage == DISCARDED)
+        return "no sequence";
+      position = place(group);
+      if (position < 0) begin
+        base = group.seq;
+        low  = 0;
+        high = group.spread;
+      end else begin
+        base = anchor_seq;
+        bounds(position, low, high);
+      end
+      if (low > high)
+        return "no sequence";
+      if (low == high)
+        return $sformatf("%0d", 10'(base + 10'(low)));
+      return $sformatf("%0d to %0d", 10'(base + 10'(low)), 10'(base + 10'(high)));
+    endfunction
+
+    // Discarded groups since the last known sequence
+    function int discarded_before(sar_group group);
+      int count;
+      int position;
+      position = place(group);
+      if (position < 0)
+        return 0;
+      count = anchor_discarded;
+      for (int i = 0; i < position; i++)
+        if (ledger[i].seen)
+          count = 0;
+        else if (ledger[i].carriage == DISCARDED)
+          count++;
+      return count;
+    endfunction
+
+    // Cell of the group under another sequence
+    function string misnumbered(sar_group group, logic [9:0] seq);
+      string text;
+      int    position;
+      int    low;
+      int    high;
+      int    discarded;
+      text = $sformatf("group %0d has sequence %0d, expected %s", group.index, seq, expected(group));
+      position  = place(group);
+      discarded = discarded_before(group);
+      if (position < 0 || group.seen || group.carriage == DISCARDED || discarded == 0)
+        return text;
+      bounds(position, low, high);
+      if (offset(seq) > high && offset(seq) <= high + discarded)
+        text = {text, $sformatf(": the %0d groups before it formed with every transmit plane inactive", discarded),
+                " must take no sequence"};
+      return text;
+    endfunction
+
+    // Cell of the group seen on a link
+    function void pin(sar_group group, logic [9:0] seq);
+      group.seen   = 1;
+      group.seq    = seq;
+      group.spread = 0;
+      tidy();
+    endfunction
+
+    // Carriage of a formed group, and what contradicts it
+    function string carry(sar_group group, carriage_t carriage);
+      string text;
+      group.carriage = carriage;
+      if (group.seen && carriage == DISCARDED)
+        text = $sformatf("group %0d (sequence %0d) left on a link although every transmit plane was inactive",
+                         group.index, group.seq);
+      else
+        text = conflict(group);
+      tidy();
+      return text;
+    endfunction
+
+    // Seen group whose sequence no longer follows from the one before it
+    function string conflict(sar_group decided);
+      string finding;
+      int    low;
+      int    high;
+      int    previous;
+      finding = "discarded";
+      if (decided.carriage == CARRIED)
+        finding = "carried";
+      low      = 0;
+      high     = anchor_spread;
+      previous = -1;
+      for (int i = 0; i < ledger.size(); i++) begin
+        if (!ledger[i].seen) begin
+          low  += least(ledger[i]);
+          high += most(ledger[i]);
+          continue;
+        end
+        if (offset(ledger[i].seq) < low + 1 || offset(ledger[i].seq) > high + 1) begin
+          if (previous < 0)
+            return $sformatf("group %0d has sequence %0d, which no longer fits once group %0d is found %s",
+                             ledger[i].index, ledger[i].seq, decided.index, finding);
+          return {$sformatf("group %0d has sequence %0d after sequence %0d of group %0d, ", ledger[i].index,
+                            ledger[i].seq, ledger[previous].seq, ledger[previous].index),
+                  $sformatf("which no longer fits once group %0d is found %s", decided.index, finding)};
+        end
+        previous = i;
+        low      = offset(ledger[i].seq) - 1 + least(ledger[i]);
+        high     = offset(ledger[i].seq) - 1 + most(ledger[i]);
+      end
+      return "";
+    endfunction
+
+    // Front of the ledger
+    function void tidy();
+      sar_group group;
+      int       low;
+      int       high;
+      while (ledger.size() > 0) begin
+        group = ledger[0];
+        if (group.carriage == FORMING ||
+            (group.carriage == EITHER && !group.seen && ledger.size() <= LEDGER_DEPTH))
+          break;
+        if (group.seen) begin
+          anchor_seq       = group.seq - 10'd1 + 10'(least(group));
+          anchor_spread    = 1 - least(group);
+          anchor_discarded = 0;
+        end else if (group.carriage == CARRIED) begin
+          bounds(0, low, high);
+          group.seq        = anchor_seq + 10'(low);
+          group.spread     = high - low;
+          anchor_seq       = anchor_seq + 10'd1;
+          anchor_discarded = 0;
+        end else if (group.carriage == DISCARDED) begin
+          anchor_discarded++;
+        end else begin
+          bounds(0, low, high);
+          group.seq     = anchor_seq + 10'(low);
+          group.spread  = high - low;
+          anchor_spread = anchor_spread + 1;
+        end
+        void'(ledger.pop_front());
+      end
+
+      // Lowest sequence of the next group
+      low = 0;
+      foreach (ledger[i])
+        low = ledger[i].seen ? offset(ledger[i].seq) - 1 + least(ledger[i]) : low + least(ledger[i]);
+      next_seq = anchor_seq + 10'(low) + 10'd1;
+    endfunction
   endclass
 
   // ==========================================================================
--- a/tb/sar_tx_checker.sv
+++ b/tb/sar_tx_checker.sv
@@ -21,6 +21,12 @@
   localparam int PEER_GRACE = 16;
   localparam int PEER_LAG   = 8;
 
+  // A plane active for fewer than START_LEAD cycles before a group starts
+  // may sit it out. The block ends a group up to END_LAG cycles after the
+  // model closes it, and a plane lost meanwhile may leave it unnumbered.
+  localparam int START_LEAD = 3;
+  localparam int END_LAG    = 8;
+
   int unsigned  cells [PLANES];
 
   int           beat [PLANES];
@@ -32,6 +38,8 @@
   bit           known [PLANES];
   longint       masked_since [PLANES];
   int           peer_down_run [PLANES];
+  longint       maybe_active_at [PLANES];
+  longint       doubtful_at [PLANES];
 
   initial begin
     for (int k = 0; k < PLANES; k++) begin
@@ -44,6 +52,8 @@
       known[k]         = 0;
       masked_since[k]  = -1;
       peer_down_run[k] = 0;
+      maybe_active_at[k] = -1;
+      doubtful_at[k]     = 0;
     end
   end
 
@@ -51,24 +61,68 @@
   // Group of a cell, from its sequence
   // ==========================================================================
 
-  // An inactive plane discards the cells of the groups started meanwhile
-  function automatic sar_group locate(int plane, logic [9:0] seq);
-    longint   position;
-    longint   found;
-    sar_group group;
+  function automatic bit same_cell(sar_group group, int plane, logic [31:0] head);
+    return make_header(head[31:22], group.plane_flow(plane), group.plane_data(plane)) == head;
+  endfunction
+
+  // First group from a place that can take a sequence
+  function automatic sar_group numbered_from(longint position);
+    for (longint i = position; i < sb.tx_groups.size(); i++)
+      if (sb.tx_groups[i].seen || sb.tx_groups[i].carriage != DISCARDED)
+        return sb.tx_groups[i];
+    return sb.tx_groups[position];
+  endfunction
+
+  // A later group of the ledger that the cell fits as well. Its sequence
+  // is then left open.
+  function automatic bit twin(longint found, int plane, logic [31:0] head);
+    for (longint i = found + 1; i < sb.tx_groups.size() && sb.segmenter.place(sb.tx_groups[i]) >= 0; i++)
+      if (sb.segmenter.fits(sb.tx_groups[i], head[31:22]) && same_cell(sb.tx_groups[i], plane, head))
+        return 1;
+    return 0;
+  endfunction
+
+  // An inactive plane discards the cells of the groups started meanwhile.
+  // Among the groups that may take the cell's sequence, the one whose cell
+  // gives the same header is taken.
+  function automatic sar_group locate(int plane, logic [31:0] head);
+    logic [9:0] seq;
+    longint     position;
+    longint     found;
+    longint     fitting;
+    sar_group   group;
 
+    seq      = head[31:22];
     position = sb.tx_next[plane] - sb.tx_base;
     if (position < 0)
       position = 0;
-    found = -1;
+    found   = -1;
+    fitting = -1;
     for (longint i = position; i < sb.tx_groups.size() && i < position + 512; i++)
-      if (sb.tx_groups[i].seq == seq) begin
-        found = i;
-        break;
+      if (sb.segmenter.fits(sb.tx_groups[i], seq)) begin
+        if (fitting < 0)
+          fitting = i;
+        if (same_cell(sb.tx_groups[i], plane, head)) begin
+          found = i;
+          break;
+        end
       end
+
+    // Payload of a group under another sequence
+    if (found < 0)
+      for (longint i = position; i < sb.tx_groups.size() && i < position + 512; i++)
+        if (same_cell(sb.tx_groups[i], plane, head)) begin
+          sb.fail($sformatf("ptx%0d: %s", plane, sb.segmenter.misnumbered(sb.tx_groups[i], seq)));
+          return null;
+        end
+
+    // Neither, the first group that fits
+    if (found < 0)
+      found = fitting;
     if (found < 0) begin
       if (position < sb.tx_groups.size())
-        sb.fail($sformatf("ptx%0d: sequence %0d, expected %0d", plane, seq, sb.tx_groups[position].seq));
+        sb.fail($sformatf("ptx%0d: sequence %0d, expected %s", plane, seq,
+                          sb.segmenter.expected(numbered_from(position))));
       else
         sb.fail($sformatf("ptx%0d: cell with sequence %0d before its group was formed", plane, seq));
       return null;
@@ -77,18 +131,58 @@
     for (longint i = position; i < found; i++)
       if (sb.tx_groups[i].opened_at > skip_until[plane] &&
           sb.tx_groups[i].opened_at > sb.inactive_until[plane]) begin
-        sb.fail($sformatf("ptx%0d: group %0d (sequence %0d) not sent although the plane was active",
-                          plane, sb.tx_groups[i].index, sb.tx_groups[i].seq));
+        sb.fail($sformatf("ptx%0d: group %0d (sequence %s) not sent although the plane was active",
+                          plane, sb.tx_groups[i].index, sb.segmenter.expected(sb.tx_groups[i])));
         return null;
       end
 
     group = sb.tx_groups[found];
+    if (!twin(found, plane, head))
+      sb.segmenter.pin(group, seq);
     sb.tx_next[plane] = sb.tx_base + found + 1;
     sb.trim_tx();
     return group;
   endfunction
 
   // ==========================================================================
+  // Sequence of each formed group
+  // ==========================================================================
+
+  // A group is carried if a plane was surely active from START_LEAD cycles
+  // before it opened until END_LAG cycles after it closed, and discarded if
+  // no plane may have been active in that time.
+  function automatic void decide_groups();
+    sar_group group;
+    longint   start;
+    bit       carried;
+    bit       discarded;
+    string    problem;
+
+    for (int i = 0; i < sb.segmenter.forming.size(); i++)
+      if (sb.segmenter.forming[i].closed && sb.segmenter.forming[i].closed_at < 0)
+        sb.segmenter.forming[i].closed_at = sb.cycle;
+
+    while (sb.segmenter.forming.size() > 0) begin
+      group = sb.segmenter.forming[0];
+      if (group.closed_at < 0 || sb.cycle < group.closed_at + END_LAG)
+        break;
+      start     = group.opened_at - START_LEAD;
+      carried   = 0;
+      discarded = 1;
+      for (int k = 0; k < PLANES; k++) begin
+        if (doubtful_at[k] < start)
+          carried = 1;
+        if (maybe_active_at[k] >= start)
+          discarded = 0;
+      end
+      void'(sb.segmenter.forming.pop_front());
+      problem = sb.segmenter.carry(group, carried ? CARRIED : discarded ? DISCARDED : EITHER);
+      if (problem != "")
+        sb.fail(problem);
+    end
+  endfunction
+
+  // ==========================================================================
   // Whole cell against the model
   // ==========================================================================
 
@@ -128,6 +222,12 @@
       if (sb.tx_mask[k])
         skip_until[k] = sb.cycle + MASK_GRACE;
 
+      // Activity as far as the bench can tell
+      if (!(masked_since[k] >= 0 && sb.cycle - masked_since[k] > MASK_GRACE) && peer_down_run[k] <= PEER_LAG)
+        maybe_active_at[k] = sb.cycle;
+      if (sb.tx_mask[k] || sb.cycle <= skip_until[k] || sb.cycle <= sb.inactive_until[k])
+        doubtful_at[k] = sb.cycle;
+
       if (valid[k] === 1'b1 && first[k] === 1'b1)
         starts[k]++;
 
@@ -146,7 +246,7 @@
             sb.fail($sformatf("ptx%0d: cell sent while the peer is down", k));
           beat[k]    = 0;
           header[k]  = hdr[k];
-          located[k] = locate(k, hdr[k][31:22]);
+          located[k] = locate(k, hdr[k]);
           known[k]   = located[k] != null;
           if (!sb.far_mode && known[k])
             sb.note_sent(0, k, starts[k], located[k]);
@@ -172,6 +272,8 @@
         beat[k] = -1;
       end
     end
+
+    decide_groups();
   end
 
 endmodule
