Release 1.2: THRESH.spill = 0 turns spilling off. Made with diff -ruN against rtl/ and tb/ of release 1.1;
make eco-source applies it to a copy under build/eco/spill_off/src.

--- a/rtl/phs_core_select.sv	2026-12-23 03:20:20.736009429 +0000
+++ b/rtl/phs_core_select.sv	2026-12-23 03:19:12.758872802 +0000
@@ -224,13 +224,18 @@
     end
   end
 
+  // A spill threshold of 0 turns spilling off. The flags are gated as they are taken, so that
+  // every pick follows the threshold of its own Select A cycle.
+  logic spill_enable;
+  assign spill_enable = |spill_threshold;
+
   always_ff @(posedge clk) begin
     stage_a_header <= req_header;
     stage_a_cluster <= CLUSTERS'(1) << req_cluster;
     stage_a_best <= rank_best;
     stage_a_backup <= rank_backup;
-    stage_a_spill_plain <= rank_spill_plain;
-    stage_a_spill_after_hit <= rank_spill_after_hit;
+    stage_a_spill_plain <= rank_spill_plain & {CLUSTERS{spill_enable}};
+    stage_a_spill_after_hit <= rank_spill_after_hit & {CLUSTERS{spill_enable}};
   end
 
   for (genvar low = 0; low < CLUSTERS; low++) begin : g_stage_low
--- a/tb/phs_model.sv	2026-12-23 03:38:30.009870339 +0000
+++ b/tb/phs_model.sv	2026-12-23 03:38:30.014427766 +0000
@@ -31,6 +31,15 @@
   // between their acceptance and their entry.
   localparam longint SETTLED_CYCLES = 8;
 
+  // A THRESH.spill write: the old value holds before start, the new one after finish, and a
+  // pick in between may follow either
+  typedef struct {
+    longint start;
+    longint finish;
+    int old_value;
+    int new_value;
+  } spill_change_t;
+
   function automatic string counter_name(int index);
     case (index)
       DESC_IN: return "DESC_IN";
@@ -134,6 +143,7 @@
     bit enable;
     bit enable_changing;
     int spill;
+    spill_change_t spill_changes[$];
     int age;
     bit [16:0] seed;
 
@@ -165,6 +175,7 @@
     longint last_dispatch_cycle;
     int exact_picks;
     int bounded_picks;
+    int window_picks;
 
     // The core count is not known until the bench has read the ID register
     function new();
@@ -207,6 +218,7 @@
       enable = 0;
       enable_changing = 0;
       spill = 8;
+      spill_changes.delete();
       age = 16;
       seed = '0;
       messages.delete();
@@ -222,6 +234,7 @@
       last_dispatch_cycle = -1;
       exact_picks = 0;
       bounded_picks = 0;
+      window_picks = 0;
     endfunction
 
     // A descriptor can wait behind completion events until it has aged, and one more
@@ -241,6 +254,62 @@
       enable_changing = 0;
     endfunction
 
+    // A THRESH write is applied in the clk domain partway through its access, so a pick
+    // between the start of the access and apb_pready may follow either value
+    function void spill_write_begin(int value, longint cycle);
+      spill_change_t change;
+      change.start = cycle;
+      change.finish = NEVER;
+      change.old_value = spill;
+      change.new_value = value;
+      spill_changes.push_back(change);
+    endfunction
+
+    function void spill_write_end(int value, longint cycle);
+      spill_change_t change;
+      if (spill_changes.size() > 0 && spill_changes[$].finish == NEVER) begin
+        spill_changes[$].finish = cycle;
+        spill_changes[$].new_value = value;
+      end else begin
+        change.start = cycle;
+        change.finish = cycle;
+        change.old_value = spill;
+        change.new_value = value;
+        spill_changes.push_back(change);
+      end
+      spill = value;
+    endfunction
+
+    function void spill_write_refused();
+      if (spill_changes.size() > 0 && spill_changes[$].finish == NEVER) begin
+        void'(spill_changes.pop_back());
+      end
+    endfunction
+
+    // Values of THRESH.spill that a pick made between low and high may follow
+    function void spill_values(longint low, longint high, ref int values[$]);
+      int current;
+      values.delete();
+      current = spill;
+      if (spill_changes.size() > 0) current = spill_changes[0].old_value;
+      foreach (spill_changes[index]) begin
+        if (spill_changes[index].finish < low) begin
+          current = spill_changes[index].new_value;
+        end else if (spill_changes[index].start <= high) begin
+          add_value(values, spill_changes[index].old_value);
+          add_value(values, spill_changes[index].new_value);
+        end
+      end
+      add_value(values, current);
+    endfunction
+
+    function void add_value(ref int values[$], input int value);
+      foreach (values[index]) begin
+        if (values[index] == value) return;
+      end
+      values.push_back(value);
+    endfunction
+
     // While a write is in flight a dispatch may get the entry before or after it
     function void table_write_begin(int entry, bit [255:0] value, longint cycle);
       table_write_start[entry] = cycle;
@@ -554,7 +623,7 @@
         m.way = way;
         m.header_dispatched = 1;
         m.header_core = core;
-        check_pick(1, -1, core, applied, first_valid, where);
+        check_pick(1, -1, core, accepted, applied, first_valid, where);
         check_handler(m.handler_index, 0, handler, window, accepted, first_valid, where);
       end else begin
         if (ctx !== m.handle()) begin
@@ -595,7 +664,7 @@
         if (held_for_sure && accepted - SETTLED_CYCLES > applied) begin
           applied = accepted - SETTLED_CYCLES;
         end
-        check_pick(0, m.preferred_cluster, core, applied, first_valid, where);
+        check_pick(0, m.preferred_cluster, core, accepted, applied, first_valid, where);
       end
       // a pick onto a core at 63 saturates; frees seen so far only lower the load, so a
       // load of 63 here was there at the pick
@@ -687,17 +756,23 @@
 
     // Core pick. Loads are known as a range: dispatches before this one are exact, frees
     // accepted before 'applied' have reached the loads and those after first_valid have not.
-    function void check_pick(bit header, int preferred, int core, longint applied, longint first_valid, string where);
+    // A payload or completion follows THRESH.spill as it was at some point between its
+    // acceptance and first_valid; a spill of 0 keeps it in the preferred cluster.
+    function void check_pick(bit header, int preferred, int core, longint accepted, longint applied,
+                             longint first_valid, string where);
       int low[64];
       int high[64];
       int cluster_low[8];
       int cluster_high[8];
       int cluster;
+      int values[$];
+      int threshold;
       bit exact;
       bit direct_ok;
       bit spill_ok;
       bit least_ok;
       string loads;
+      string thresholds;
 
       exact = 1;
       for (int index = 0; index < 8; index++) begin
@@ -717,21 +792,27 @@
       cluster = cluster_of(core);
 
       least_ok = least_in_cluster(core, low, high) && least_cluster(cluster, cluster_low, cluster_high);
+      direct_ok = 0;
+      spill_ok = 0;
+      thresholds = "";
       if (header) begin
-        direct_ok = 0;
         spill_ok = least_ok;
       end else begin
-        direct_ok = 0;
         if (preferred < 0) begin
           fail({where, ": no preferred cluster, header-done missing"});
           return;
         end
-        if (cluster == preferred && least_in_cluster(core, low, high) && low[core] < spill) begin
-          direct_ok = 1;
-        end
-        spill_ok = least_ok;
-        for (int index = preferred * cores_per_cluster; index < (preferred + 1) * cores_per_cluster; index++) begin
-          if (high[index] < spill) spill_ok = 0;
+        spill_values(accepted, first_valid, values);
+        if (values.size() > 1) window_picks++;
+        foreach (values[index]) begin
+          threshold = values[index];
+          thresholds = {thresholds, index > 0 ? " or " : "", $sformatf("%0d", threshold)};
+          if (cluster == preferred && least_in_cluster(core, low, high) && (threshold == 0 || low[core] < threshold)) begin
+            direct_ok = 1;
+          end
+          if (threshold > 0 && least_ok && cluster_at_threshold(preferred, high, threshold)) begin
+            spill_ok = 1;
+          end
         end
       end
       if (exact) exact_picks++;
@@ -743,15 +824,23 @@
           else loads = {loads, $sformatf(" %0d..%0d", low[index], high[index])};
         end
         if (header) begin
-          fail($sformatf("%s: header on core %0d breaks the pick rule (spill %0d); loads before the pick:%s",
-                         where, core, spill, loads));
+          fail($sformatf("%s: header on core %0d breaks the pick rule; loads before the pick:%s",
+                         where, core, loads));
         end else begin
-          fail($sformatf("%s: core %0d breaks the pick rule (preferred cluster %0d, spill %0d); loads before the pick:%s",
-                         where, core, preferred, spill, loads));
+          fail($sformatf("%s: core %0d breaks the pick rule (preferred cluster %0d, THRESH.spill %s); loads before the pick:%s",
+                         where, core, preferred, thresholds, loads));
         end
       end
     endfunction
 
+    // Every core of the cluster may be at or above the threshold
+    function bit cluster_at_threshold(int cluster, int high[64], int threshold);
+      for (int index = cluster * cores_per_cluster; index < (cluster + 1) * cores_per_cluster; index++) begin
+        if (high[index] < threshold) return 0;
+      end
+      return 1;
+    endfunction
+
     function bit least_in_cluster(int core, int low[64], int high[64]);
       int first;
       first = cluster_of(core) * cores_per_cluster;
@@ -785,7 +874,7 @@
         for (int index = best; index < (preferred + 1) * cores_per_cluster; index++) begin
           if (load_now(index) < load_now(best)) best = index;
         end
-        if (load_now(best) < spill) return best;
+        if (spill == 0 || load_now(best) < spill) return best;
       end
       best_cluster = 0;
       for (int index = 1; index < 8; index++) begin
--- a/tb/phs_tb.sv	2026-12-23 03:38:30.009986547 +0000
+++ b/tb/phs_tb.sv	2026-12-23 03:38:30.014546859 +0000
@@ -657,7 +657,7 @@
       end
       THRESH: begin
         thresh_shadow = merge(thresh_shadow, data, strb) & 32'h1f3f;
-        model.spill = thresh_shadow[5:0];
+        model.spill_write_end(thresh_shadow[5:0], apb_end_cycle);
         model.age = thresh_shadow[12:8];
       end
       SEED: begin
@@ -683,11 +683,13 @@
     bit error;
     bit completed;
     if (addr == CTRL) model.enable_changing = 1;
+    if (addr == THRESH) model.spill_write_begin(6'(merge(thresh_shadow, data, strb)), cycle);
     // a write with strobe 0 clear goes to the entry written before
     entry = strb[0] ? data[5:0] : ht_write_shadow[5:0];
     if (addr == HT_WRITE) model.table_write_begin(entry, staged_entry(), cycle);
     apb_transfer(1, addr, data, strb, 0, rdata, error, completed);
     if (addr == HT_WRITE && error) model.table_write_refused(entry);
+    if (addr == THRESH && error) model.spill_write_refused();
     if (!completed) fail($sformatf("APB write of %h was cut off", addr));
     if (error != expect_error) begin
       fail($sformatf("APB write of %h to %h ended %s", data, addr, error ? "with pslverr" : "without pslverr"));
@@ -861,9 +863,9 @@
         fail($sformatf("%s: %s is %0d, expected %0d", what, counter_name(index), value, model.counts[index]));
       end
     end
-    $display("%s: %0d accepted, %0d dispatched, %0d held, %0d events; counters agree (%0d exact and %0d bounded core picks)",
+    $display("%s: %0d accepted, %0d dispatched, %0d held, %0d events; counters agree (%0d exact and %0d bounded core picks, %0d of them during a THRESH write)",
              what, model.counts[DESC_IN], model.counts[DISPATCH], held, model.counts[EVENTS],
-             model.exact_picks, model.bounded_picks);
+             model.exact_picks, model.bounded_picks, model.window_picks);
   endtask
 
   // Common steps run in one service process, and the tests only post requests to it. This
@@ -1828,6 +1830,7 @@
             model.table_write_begin(5, entry_value[5], cycle);
             apb_transfer(1, HT_WRITE, 32'd5, 4'hf, 0, rdata, error, completed);
           end else if (kind == 1) begin
+            model.spill_write_begin(4, cycle);
             apb_transfer(1, THRESH, 32'h0000_0c04, 4'hf, 0, rdata, error, completed);
           end else begin
             completed = 1;
@@ -2500,6 +2503,288 @@
     check_drained("release_gap");
   endtask
 
+  // Held handlers of one message and kind are forgotten; the bench sends their events itself
+  function automatic void forget_held(bit [23:0] id, int kind);
+    int index;
+    index = 0;
+    while (index < held_events.size()) begin
+      if (held_ids[index] == id && held_kinds[index] == kind) begin
+        held_events.delete(index);
+        held_ids.delete(index);
+        held_kinds.delete(index);
+      end else begin
+        index++;
+      end
+    end
+  endfunction
+
+  // Held handlers of one message on one core end, one a cycle from 'start'
+  function automatic int release_core(bit [23:0] id, int core, longint start);
+    int released;
+    int index;
+    released = 0;
+    index = 0;
+    while (index < held_events.size()) begin
+      if (held_ids[index] == id && held_events[index][7:2] == 6'(core)) begin
+        schedule_event(held_events[index], start + released);
+        held_events.delete(index);
+        held_ids.delete(index);
+        held_kinds.delete(index);
+        released++;
+      end else begin
+        index++;
+      end
+    end
+    return released;
+  endfunction
+
+  // A new message whose preferred cluster is 'cluster': the header-done names a core there
+  // with keep set, and a core-free drains the core that ran the header
+  task automatic start_in_cluster(bit [23:0] id, int cluster, string what);
+    int header;
+    hold_header[id] = 1;
+    send_header(id, 1);
+    wait_dispatch(id, KIND_HEADER, 0, 200, what);
+    wait_idle(20, 2000, what);
+    header = find_dispatch(id, KIND_HEADER);
+    forget_held(id, KIND_HEADER);
+    hold_header.delete(id);
+    push_event(event_word(EVENT_HEADER_DONE, cluster * cluster_size + 1, dispatch_log[header].ctx, id, 1'b1));
+    push_event(event_word(EVENT_CORE_FREE, dispatch_log[header].core, 9'd0, 24'd0, 1'b0));
+    wait_idle(20, 2000, what);
+  endtask
+
+  function automatic longint accepted_at(bit [127:0] desc);
+    foreach (accept_desc[index]) begin
+      if (accept_desc[index][79:0] == desc[79:0]) return accept_cycle[index];
+    end
+    return -1;
+  endfunction
+
+  // THRESH.spill 0: payloads and completions stay in the preferred cluster at any load, up to
+  // saturation at 63
+  task automatic test_spill_off();
+    bit [23:0] id;
+    bit [23:0] other;
+    int base;
+    int first;
+    int fill;
+    int index;
+    power_up();
+    time_payload = 20;
+    time_completion = 10;
+    enable_block();
+    reg_write(THRESH, 32'h0000_1000);
+    base = cluster_size;
+    id = 24'h660001;
+    other = 24'h660002;
+    start_in_cluster(id, 1, "spill_off");
+
+    // back-to-back payloads take every core of cluster 1 to 12 and never leave it
+    hold_payload[id] = 1;
+    for (int payload = 0; payload < 12 * cluster_size; payload++) send_payload(id);
+    wait_idle(40, 4000, "spill_off fill");
+    for (int payload = 0; payload < 12 * cluster_size; payload++) begin
+      index = find_dispatch(id, KIND_PAYLOAD, payload);
+      if (dispatch_log[index].core / cluster_size != 1) begin
+        fail($sformatf("spill_off: payload %0d went to core %0d, outside preferred cluster 1", payload, dispatch_log[index].core));
+      end
+    end
+
+    // the preferred cluster's best core far above every other core
+    send_payload(id);
+    wait_idle(40, 2000, "spill_off far");
+    index = find_dispatch(id, KIND_PAYLOAD, 12 * cluster_size);
+    $display("spill_off: THRESH.spill 0, cluster 1 at 12 on every core, every other core idle: payload went to core %0d, expected %0d (a spill would take core 0)",
+             dispatch_log[index].core, base);
+    if (dispatch_log[index].core != base) fail($sformatf("spill_off: payload went to core %0d, expected %0d", dispatch_log[index].core, base));
+
+    // two payloads on consecutive cycles: the second takes the backup core of the first pick
+    send_payload(id);
+    send_payload(id);
+    wait_idle(40, 2000, "spill_off pair");
+    if (accept_cycle[$] != accept_cycle[$ - 1] + 1) fail("spill_off: the pair was not accepted on consecutive cycles");
+    first = find_dispatch(id, KIND_PAYLOAD, 12 * cluster_size + 1);
+    $display("spill_off: back-to-back payloads with cluster 1 at 13 12 12 ... went to cores %0d and %0d, expected %0d and %0d",
+             dispatch_log[first].core, dispatch_log[first + 1].core, base + 1, base + 2);
+    if (dispatch_log[first].core != base + 1 || dispatch_log[first + 1].core != base + 2) begin
+      fail($sformatf("spill_off: back-to-back payloads went to cores %0d and %0d, expected %0d and %0d",
+                     dispatch_log[first].core, dispatch_log[first + 1].core, base + 1, base + 2));
+    end
+
+    // a completion of a message without payloads goes straight to the same cluster
+    start_in_cluster(other, 1, "spill_off completion");
+    send_completion(other);
+    wait_dispatch(other, KIND_COMPLETION, 0, 200, "spill_off completion");
+    index = find_dispatch(other, KIND_COMPLETION);
+    $display("spill_off: completion with cluster 1 at 13 13 13 12 ... went to core %0d, expected %0d",
+             dispatch_log[index].core, base + 3);
+    if (dispatch_log[index].core != base + 3) fail($sformatf("spill_off: completion went to core %0d, expected %0d", dispatch_log[index].core, base + 3));
+    wait_idle(40, 2000, "spill_off completion");
+
+    // every core of cluster 1 climbs to 63, and the next payload still stays and saturates
+    fill = 0;
+    for (int core = base; core < base + cluster_size; core++) fill += 63 - model.load_now(core);
+    for (int payload = 0; payload < fill; payload++) send_payload(id);
+    wait_idle(40, 4000, "spill_off climb");
+    reg_expect(COUNTER_BASE + 4 * LOAD_ERR, 32'h0, "spill_off: cluster 1 at 63");
+    send_payload(id);
+    wait_idle(40, 2000, "spill_off saturate");
+    index = find_dispatch(id, KIND_PAYLOAD, count_dispatches(id, KIND_PAYLOAD) - 1);
+    $display("spill_off: cluster 1 at 63 on every core: the next payload went to core %0d, expected %0d, and saturated",
+             dispatch_log[index].core, base);
+    if (dispatch_log[index].core != base) fail($sformatf("spill_off: payload at saturation went to core %0d, expected %0d", dispatch_log[index].core, base));
+    reg_expect(COUNTER_BASE + 4 * LOAD_ERR, 32'h1, "spill_off: saturated pick");
+    // the extra handler-done on that core saturates at 0
+    void'(release_held(id, KIND_PAYLOAD, -1, 1, cycle + 2));
+    hold_payload.delete(id);
+    wait_idle(40, 4000, "spill_off release");
+    send_completion(id);
+    check_drained("spill_off");
+    if (model.counts[LOAD_ERR] != 2) fail($sformatf("spill_off: model expects %0d saturations, the case needs 2", model.counts[LOAD_ERR]));
+  endtask
+
+  // THRESH.spill 1 spills at load 1, and writes of 5 and 0 meet picks in flight
+  task automatic test_spill_write();
+    bit [23:0] id;
+    bit [23:0] pin;
+    int base;
+    int first;
+    int index;
+    int sent;
+    int expected;
+    int kept[5];
+    int spilled[5];
+    int early_new[2];
+    int phase;
+    bit in_cluster;
+    longint start;
+    longint accepted;
+    longint window_start[2];
+    longint window_end[2];
+    string cores;
+    power_up();
+    time_payload = 20;
+    time_completion = 10;
+    enable_block();
+    base = cluster_size;
+    id = 24'h670001;
+    pin = 24'h670002;
+    start_in_cluster(id, 1, "spill_write");
+    start_in_cluster(pin, 1, "spill_write");
+
+    // spill 1: back-to-back payloads fill cluster 1 but its last core to 1, then a pair takes
+    // the last core and spills on the backup at load 1, and the next spills past cluster 0
+    reg_write(THRESH, 32'h0000_1001);
+    hold_payload[id] = 1;
+    for (int payload = 0; payload < cluster_size - 1; payload++) send_payload(id);
+    wait_idle(40, 2000, "spill_write spill 1 fill");
+    send_payload(id);
+    send_payload(id);
+    wait_idle(40, 2000, "spill_write spill 1 pair");
+    send_payload(id);
+    wait_idle(40, 2000, "spill_write spill 1 single");
+    cores = "";
+    for (int payload = 0; payload < cluster_size + 2; payload++) begin
+      index = find_dispatch(id, KIND_PAYLOAD, payload);
+      cores = {cores, $sformatf(" %0d", dispatch_log[index].core)};
+      expected = payload < cluster_size ? base + payload : (payload == cluster_size ? 0 : 2 * cluster_size);
+      if (dispatch_log[index].core != expected) begin
+        fail($sformatf("spill_write: THRESH.spill 1, payload %0d went to core %0d, expected %0d", payload, dispatch_log[index].core, expected));
+      end
+    end
+    $display("spill_write: THRESH.spill 1, payloads into cluster 1 went to cores%s (spills at load 1 to cores 0 and %0d)",
+             cores, 2 * cluster_size);
+    void'(release_held(id, KIND_PAYLOAD, -1, 1, cycle + 2));
+    hold_payload.delete(id);
+    wait_idle(40, 2000, "spill_write spill 1 release");
+
+    // One handler of pin runs on the second core of cluster 1 and every other core is idle.
+    // A payload meets a write of 5 or of 0 at every offset from the start of the access, and
+    // under either value it belongs on the first core of cluster 1.
+    reg_write(THRESH, 32'h0000_1000);
+    hold_payload[pin] = 1;
+    send_payload(pin);
+    send_payload(pin);
+    wait_idle(40, 2000, "spill_write pin");
+    if (release_core(pin, base, cycle + 2) != 1) fail($sformatf("spill_write: pin's payloads did not take cores %0d and %0d", base, base + 1));
+    wait_idle(40, 2000, "spill_write pin");
+    time_payload = 8;
+    sent = count_dispatches(id, KIND_PAYLOAD);
+    for (int offset = 0; offset <= 72; offset++) begin
+      for (int value = 5; value >= 0; value -= 5) begin
+        start = cycle;
+        fork
+          reg_write(THRESH, 32'h0000_1000 | 32'(value));
+          begin
+            send_payload(id, start + offset);
+            wait_dispatch(id, KIND_PAYLOAD, sent, 400, "spill_write sweep");
+          end
+        join
+        index = find_dispatch(id, KIND_PAYLOAD, sent);
+        if (dispatch_log[index].core != base) begin
+          fail($sformatf("spill_write: THRESH.spill written from %0d to %0d, payload offered %0d cycles into the access went to core %0d, expected %0d",
+                         5 - value, value, offset, dispatch_log[index].core, base));
+        end
+        sent++;
+        clk_cycles(24);
+      end
+    end
+    $display("spill_write: core %0d at 1 and every other core idle, THRESH.spill written 0 to 5 and 5 to 0 with a payload 0 to 72 cycles into each access: all %0d payloads went to core %0d",
+             base + 1, 2 * 73, base);
+
+    // A payload every third cycle while THRESH.spill goes from 0 to 5 and back. Cluster 1 holds
+    // 5 on every core, so a pick under 0 stays there and one under 5 spills.
+    for (int payload = 0; payload < 5 * cluster_size - 1; payload++) send_payload(pin);
+    wait_idle(40, 2000, "spill_write pin fill");
+    for (int core = base; core < base + cluster_size; core++) begin
+      if (model.load_now(core) != 5) fail($sformatf("spill_write: core %0d at %0d before the stream, expected 5", core, model.load_now(core)));
+    end
+    time_payload = 6;
+    sent = count_dispatches(id, KIND_PAYLOAD);
+    start = cycle + 4;
+    for (int payload = 0; payload < 90; payload++) send_payload(id, start + 3 * payload);
+    clk_cycles(34);
+    for (int write = 0; write < 2; write++) begin
+      window_start[write] = cycle;
+      reg_write(THRESH, write == 0 ? 32'h0000_1005 : 32'h0000_1000);
+      window_end[write] = cycle;
+      clk_cycles(60);
+    end
+    wait_idle(40, 2000, "spill_write stream");
+    for (int part = 0; part < 5; part++) begin
+      kept[part] = 0;
+      spilled[part] = 0;
+    end
+    early_new[0] = 0;
+    early_new[1] = 0;
+    for (int payload = 0; payload < 90; payload++) begin
+      index = find_dispatch(id, KIND_PAYLOAD, sent + payload);
+      accepted = accepted_at(dispatch_log[index].desc);
+      in_cluster = dispatch_log[index].core / cluster_size == 1;
+      if (dispatch_log[index].first_valid < window_start[0]) phase = 0;
+      else if (accepted <= window_end[0]) phase = 1;
+      else if (dispatch_log[index].first_valid < window_start[1]) phase = 2;
+      else if (accepted <= window_end[1]) phase = 3;
+      else phase = 4;
+      if (in_cluster) kept[phase]++;
+      else spilled[phase]++;
+      if ((phase == 1 && !in_cluster || phase == 3 && in_cluster) && dispatch_log[index].first_valid < window_end[phase / 2]) early_new[phase / 2]++;
+      if ((phase == 0 || phase == 4) && !in_cluster || phase == 2 && in_cluster) begin
+        fail($sformatf("spill_write: stream payload %0d on core %0d, outside the writes of THRESH.spill", payload, dispatch_log[index].core));
+      end
+    end
+    $display("spill_write: stream with cluster 1 at 5, payloads kept in cluster 1 / spilled: under 0 %0d/%0d, writing 5 %0d/%0d, under 5 %0d/%0d, writing 0 %0d/%0d, under 0 again %0d/%0d",
+             kept[0], spilled[0], kept[1], spilled[1], kept[2], spilled[2], kept[3], spilled[3], kept[4], spilled[4]);
+    $display("spill_write: picks that followed the new value before apb_pready ended its write: %0d writing 5, %0d writing 0",
+             early_new[0], early_new[1]);
+    void'(release_held(pin, KIND_PAYLOAD, -1, 1, cycle + 2));
+    hold_payload.delete(pin);
+    send_completion(id);
+    send_completion(pin);
+    check_drained("spill_write");
+  endtask
+
   // Runner
 
   // Each test runs in its own process, started by name
@@ -2813,6 +3098,22 @@
     end
   end
 
+  initial begin
+    forever begin
+      wait (test_number != test_done && running == 38);
+      test_spill_off();
+      test_done = test_number;
+    end
+  end
+
+  initial begin
+    forever begin
+      wait (test_number != test_done && running == 39);
+      test_spill_write();
+      test_done = test_number;
+    end
+  end
+
   function automatic int known_test(string name);
     case (name)
       "workload": return 1;
@@ -2852,6 +3153,8 @@
       "pick_backup": return 35;
       "overflow_bits": return 36;
       "release_gap": return 37;
+      "spill_off": return 38;
+      "spill_write": return 39;
       default: return 0;
     endcase
   endfunction
