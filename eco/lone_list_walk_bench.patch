diff --git a/tb/export_model.sv b/tb/export_model.sv
index 7fc70f3..a3675c2 100644
--- a/tb/export_model.sv
+++ b/tb/export_model.sv
@@ -6,7 +6,7 @@ package export_model;
     logic [15:0] mask;
     longint accepted;        // acceptance edge
     int port;                // ingress port that accepted it
-    bit head_sample;         // eligible at acceptance, slice drain empty, rb ready
+    bit head_sample;         // taken for the head latency figure
     bit uncontended;         // no other export accepted on any port close by
   } quad_entry;
 
@@ -189,25 +189,40 @@ package export_model;
       quads_in_open[slice] = 0;
     endfunction
 
-    // An export of an eligible wave meets the head latency condition when no earlier quad of its wave
-    // waits and no quad of another eligible wave of its slice is still to leave.
+    // HEAD LATENCY CONDITION
+    // An export of an eligible wave meets the condition when no earlier quad of its wave waits and no quad
+    // of another eligible wave of its slice is still to leave. Exports accepted at the same edge on other
+    // ports are not in the slice yet, so only quads of earlier edges count.
     function bit head_condition(int slice, int tag, int tile);
       wave_state wave;
       if (!outstanding.exists(tag) || outstanding[tag].tile != tile || outstanding[tag].slice != slice)
         return 0;
       wave = outstanding[tag];
-      if (tile_order[tile].size() == 0 || tile_order[tile][0] != wave || wave.waiting.size() > 0)
+      if (tile_order[tile].size() == 0 || tile_order[tile][0] != wave || waits_before(wave))
         return 0;
       foreach (retired_early[i])
         if (retired_early[i].slice == slice)
           return 0;
       foreach (outstanding[t])
-        if (outstanding[t] != wave && outstanding[t].slice == slice && outstanding[t].waiting.size() > 0 &&
+        if (outstanding[t] != wave && outstanding[t].slice == slice && waits_before(outstanding[t]) &&
             tile_order[outstanding[t].tile][0] == outstanding[t])
           return 0;
       return 1;
     endfunction
 
+    function bit waits_before(wave_state wave);
+      foreach (wave.waiting[i])
+        if (wave.waiting[i].accepted < cycle)
+          return 1;
+      return 0;
+    endfunction
+
+    // The head latency figure takes exports that meet the condition with rb_ready high and nothing of
+    // earlier edges in their slice.
+    function bit in_head_figure(int slice, int tag, int tile, bit rb_ready);
+      return rb_ready && slice_pending_before[slice] == 0 && head_condition(slice, tag, tile);
+    endfunction
+
     function void clear_counters();
       for (int s = 0; s < 4; s++) begin
         quads_in_open[s] = 0;
@@ -334,7 +349,7 @@ package export_model;
       entry.mask = mask;
       entry.accepted = cycle;
       entry.port = port;
-      entry.head_sample = rb_ready && slice_pending_before[slice] == 0 && tile_order[tile][0] == wave;
+      entry.head_sample = in_head_figure(slice, tag, tile, rb_ready);
       entry.uncontended = !contended;
       wave.accepted++;
       wave.waiting.push_back(entry);
diff --git a/tb/export_unit_tb.sv b/tb/export_unit_tb.sv
index 1f4108f..9526075 100644
--- a/tb/export_unit_tb.sv
+++ b/tb/export_unit_tb.sv
@@ -138,6 +138,26 @@ module export_unit_tb;
     .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in), .scan_out(scan_out)
   );
 
+  // STATED RATES
+  // Figures of Export ordering unit: interface, section Rates and latency
+
+  // While w descriptor writes a cycle arrive, a lone list drains 1 - w quads a cycle and may lose
+  // PARKING_START_LOSS more cycles at its start. A slice whose input parks at its full rate moves
+  // PARK_AND_UNPARK_RATE quads a cycle each way.
+  localparam int PARKING_START_LOSS = 1;
+  localparam real PARK_AND_UNPARK_RATE = 0.5;
+
+  // Eligible parked lists with nothing streaming or parking on the slice move PARKED_LISTS_RATE quads a
+  // cycle, and a lone list's first quad follows the last quad of the wave ahead of it by
+  // LONE_LIST_START_CYCLES.
+  localparam real PARKED_LISTS_RATE = 1.0;
+  localparam int LONE_LIST_START_CYCLES = 3;
+
+  // Against a busy streaming queue a lone list gets one drain slot in STREAM_SHARE_KNOWN while its next
+  // slot is known at each walk, and one in STREAM_SHARE_UNKNOWN otherwise.
+  localparam int STREAM_SHARE_KNOWN = 3;
+  localparam int STREAM_SHARE_UNKNOWN = 4;
+
   // BENCH STATE
   unit_model model;
   int errors = 0;
@@ -386,7 +406,7 @@ module export_unit_tb;
   longint watch_serial = -1;
   longint watch_accept = -1;
   longint watch_transfer = -1;
-  bit watch_head = 0;                    // eligible wave, idle slice and rb_ready high at acceptance
+  bit watch_head = 0;                    // taken for the head latency figure at acceptance
   bit watch_condition = 0;               // the interface's head latency condition at acceptance
   longint watch_present = -1;            // first edge with the watched export on rbN
 
@@ -514,9 +534,7 @@ module export_unit_tb;
         slice = int'(exp_tile[p][1:0]);
         if (watch_serial >= 0 && exp_color[p][255:224] == 32'(watch_serial)) begin
           watch_accept = cycle;
-          watch_head = model.slice_pending_before[slice] == 0 && rb_ready[slice] &&
-                       model.outstanding.exists(int'(exp_wave[p])) &&
-                       model.tile_order[int'(exp_tile[p])][0] == model.outstanding[int'(exp_wave[p])];
+          watch_head = model.in_head_figure(slice, int'(exp_wave[p]), int'(exp_tile[p]), rb_ready[slice]);
           watch_condition = rb_ready[slice] && model.head_condition(slice, int'(exp_wave[p]), int'(exp_tile[p]));
         end
         kind = model.export_accept(p, exp_color[p], exp_mask[p], int'(exp_wave[p]), int'(exp_tile[p]),
@@ -1147,6 +1165,12 @@ module export_unit_tb;
     return real'(window_transfers[slice]) / real'(window_to - window_from);
   endfunction
 
+  // A count over a window holds a rate when it falls short by less than one quad, because the window's
+  // ends need not meet the slice's turns.
+  function automatic bit holds_rate(longint quads, longint cycles, real rate);
+    return real'(quads) + 1.0 > rate * real'(cycles);
+  endfunction
+
   // TEST: WORKLOAD
   // Ports 0 and 2 trade slices 0 and 1 every two waves, and ports 1 and 3 trade slices 2 and 3 four
   // cycles later, so that no two ports meet at a slice and no two ports of a wave table copy look up
@@ -1462,8 +1486,10 @@ module export_unit_tb;
     note($sformatf("park and unpark on slice %0d over %0d cycles: in %0.3f, out %0.3f quads a cycle, longest input stall %0d",
                    slice, to - from, real'(window_accepts[slice]) / real'(to - from), window_rate(slice),
                    wait_max[1] > wait_max[2] ? wait_max[1] : wait_max[2]));
-    if (real'(window_accepts[slice]) / real'(to - from) < 0.48 || window_rate(slice) < 0.48)
-      report($sformatf("slice %0d parking and unparking at once moved less than half a quad a cycle each way", slice));
+    if (!holds_rate(window_accepts[slice], to - from, PARK_AND_UNPARK_RATE) ||
+        !holds_rate(window_transfers[slice], to - from, PARK_AND_UNPARK_RATE))
+      report($sformatf("slice %0d parking and unparking at once moved less than %0.3f quads a cycle each way", slice,
+                       PARK_AND_UNPARK_RATE));
     if (wait_max[1] >= 16 || wait_max[2] >= 16)
       report($sformatf("slice %0d input stalled %0d cycles while parked lists drained", slice,
                        wait_max[1] > wait_max[2] ? wait_max[1] : wait_max[2]));
@@ -1514,48 +1540,104 @@ module export_unit_tb;
     wait_cycles(20);
   endtask
 
-  // Parked lists in the given wave slots of one slice, each behind a 1-quad wave of its tile in the lowest
-  // slots, become eligible together when those waves drain. With rb_ready high the slice must then move
-  // one quad a cycle until every list has drained, and the lists take turns in round robin, so a list with
-  // quads left waits for at most one quad of each other list. Held waves of a tile of their own take the
-  // other slots.
-  task automatic order_parked_lists_rate(input int slice, input int list_slots[$]);
+  // One parked list of a case: the wave slot of its wave, its quads, and the list whose wave is ahead of
+  // it in its tile (-1 for a 1-quad wave of a tile of its own, in the lowest slots).
+  typedef struct {
+    int slot;
+    int quads;
+    int behind;
+  } list_plan;
+
+  function automatic list_plan list_at(int slot, int quads = 16, int behind = -1);
+    list_plan l;
+    l.slot = slot;
+    l.quads = quads;
+    l.behind = behind;
+    return l;
+  endfunction
+
+  // Parked lists of one slice become eligible as the waves ahead of them drain: the lists with a 1-quad
+  // wave of their own together, and a list behind another when that list's wave retires. With nothing
+  // streaming or parking there and rb_ready high, rbN must transfer one quad in every cycle from the first
+  // quad of the lists to the last while an eligible list has quads left, and a list counts as eligible
+  // LONE_LIST_START_CYCLES after the last quad of the wave ahead of it, as a lone list starts. The lists
+  // take turns in round robin, so a list with quads left waits for at most one quad of each other list.
+  // Held waves of a tile of their own take the slots between. With reset_after at 0 or more the core is
+  // reset after that many quads of the lists instead, and only the scoreboard judges the case.
+  task automatic order_parked_lists(input int slice, input list_plan lists[$], input string what = "parked lists rate",
+                                    input int reset_after = -1);
     launch_plan p;
-    int lists;
+    int count;
+    int heads;
+    int total;
+    int head_of [$];                    // the list's 1-quad wave in head order, -1 behind another list
+    int list_tile [$];
+    int list_tags [$];
+    int head_tags [$];
     int filler_tile;
     int filler_count;
-    launch_plan list_plans[$];
-    int list_tags[$];
-    int list_slot;
-    bit listed;
-    int tile;
-    longint first;
-    longint last;
+    int next_list;
+    longint first [$];
+    longint ahead_last [$];             // transfer of the last quad of the wave ahead, -1 until seen
+    int done [$];
+    int list_last [$];                  // the list's last quad as a count of the case's transfers
+    longint case_first;
+    longint case_last;
     int moved;
     int idle;
+    int late;                           // cycles without a transfer ahead of the first quad while a list is due
     int waited;
     int list_index;
-    int list_last [$];                  // the list's last quad as a count of the case's transfers
     int turn_wait;
     int turn_longest;
-    lists = list_slots.size();
+    bit due;
+    bit transfer;
+    string layout;
+    string starts;
+    string noun;
+    count = lists.size();
+    heads = 0;
+    total = 0;
+    layout = "";
+    foreach (lists[i]) begin
+      head_of.push_back(lists[i].behind < 0 ? heads : -1);
+      if (lists[i].behind < 0)
+        heads++;
+      total += lists[i].quads;
+      list_tile.push_back(-1);
+      list_tags.push_back(-1);
+      first.push_back(-1);
+      ahead_last.push_back(-1);
+      done.push_back(0);
+      list_last.push_back(-1);
+      if (i > 0)
+        layout = {layout, " "};
+      layout = {layout, $sformatf("%0d:%0d", lists[i].slot, lists[i].quads)};
+    end
+    foreach (lists[i])
+      if (lists[i].behind >= i || (i > 0 && lists[i].slot <= lists[i - 1].slot) || lists[i].slot < heads)
+        report($sformatf("%s: list %0d in slot %0d does not follow the case's slot order", what, i, lists[i].slot));
     filler_tile = fresh_tile(slice);
     filler_count = 0;
-    list_slot = 0;
+    next_list = 0;
 
     // LAUNCHES IN SLOT ORDER
-    for (int slot = 0; slot <= list_slots[lists - 1]; slot++) begin
-      if (slot < lists) begin
-        tile = fresh_tile(slice);
-        queue_held(9500 + slot, tile, 1, slot % 4);
-        p = plan(tile, 16, (slot + 1) % 4);
-        p.label = 9600 + slot;
-        p.hold = 1;
-        list_plans.push_back(p);
+    for (int slot = 0; slot <= lists[count - 1].slot; slot++) begin
+      if (slot < heads) begin
+        foreach (lists[i])
+          if (head_of[i] == slot) begin
+            list_tile[i] = fresh_tile(slice);
+            queue_held(9500 + slot, list_tile[i], 1, slot % 4);
+          end
       end
-      else if (list_slot < lists && slot == list_slots[list_slot]) begin
-        launch_queue.push_back(list_plans.pop_front());
-        list_slot++;
+      else if (next_list < count && slot == lists[next_list].slot) begin
+        if (lists[next_list].behind >= 0)
+          list_tile[next_list] = list_tile[lists[next_list].behind];
+        p = plan(list_tile[next_list], lists[next_list].quads, (next_list + 1) % 4);
+        p.label = 9600 + next_list;
+        p.hold = 1;
+        launch_queue.push_back(p);
+        next_list++;
       end
       else begin
         queue_held(9700 + filler_count, filler_tile, 1, slice);
@@ -1564,65 +1646,409 @@ module export_unit_tb;
     end
     wait_launches(200);
     wait_cycles(4);
-    for (int i = 0; i < lists; i++) begin
-      list_tags.push_back(label_tag[9600 + i]);
-      list_last.push_back(-1);
-    end
+    foreach (lists[i])
+      list_tags[i] = label_tag[9600 + i];
+    for (int h = 0; h < heads; h++)
+      head_tags.push_back(label_tag[9500 + h]);
 
     // PARK, THEN RELEASE THE FIRST WAVES TOGETHER
-    for (int i = 0; i < lists; i++)
+    foreach (lists[i])
       release_wave(9600 + i, (i + 1) % 4);
     wait_quiet_ports(400);
-    for (int i = 0; i < lists; i++)
-      release_wave(9500 + i, i % 4);
+    for (int h = 0; h < heads; h++)
+      release_wave(9500 + h, h % 4);
 
     // DRAIN
-    first = -1;
-    last = -1;
+    case_first = -1;
+    case_last = -1;
     moved = 0;
     idle = 0;
+    late = 0;
     waited = 0;
     turn_longest = 0;
-    while (moved < 16 * lists && waited < 2000) begin
+    while (moved < total && waited < 2000) begin
       @(posedge clk);
       waited++;
-      listed = 0;
+      transfer = rb_valid[slice] && rb_ready[slice];
       list_index = -1;
-      foreach (list_tags[i])
-        if (int'(rb_wave[slice]) == list_tags[i]) begin
-          listed = 1;
+      foreach (lists[i]) begin
+        if (int'(rb_wave[slice]) == list_tags[i])
           list_index = i;
-        end
-      if (rb_valid[slice] && rb_ready[slice] && listed) begin
-        if (first < 0)
-          first = cycle;
-        last = cycle;
+        if (transfer && head_of[i] >= 0 && int'(rb_wave[slice]) == head_tags[head_of[i]])
+          ahead_last[i] = cycle;
+      end
+      if (transfer && list_index >= 0) begin
+        if (case_first < 0)
+          case_first = cycle;
+        case_last = cycle;
+        if (first[list_index] < 0)
+          first[list_index] = cycle;
         // quads of the other lists since this list's last one, or since the first quad of the case
-        turn_wait = moved - list_last[list_index] - 1;
-        if (turn_wait > turn_longest)
-          turn_longest = turn_wait;
-        if (turn_wait > lists - 1)
-          report($sformatf("parked lists rate: a list of wave %0d on rb%0d waited %0d quads of other lists (round robin over %0d lists)",
-                           list_tags[list_index], slice, turn_wait, lists));
+        if (list_last[list_index] >= 0 || lists[list_index].behind < 0) begin
+          turn_wait = moved - list_last[list_index] - 1;
+          if (turn_wait > turn_longest)
+            turn_longest = turn_wait;
+          if (turn_wait > count - 1)
+            report($sformatf("%s: a list of wave %0d on rb%0d waited %0d quads of other lists (round robin over %0d lists)",
+                             what, list_tags[list_index], slice, turn_wait, count));
+        end
         list_last[list_index] = moved;
+        done[list_index]++;
+        if (done[list_index] == lists[list_index].quads)
+          foreach (lists[j])
+            if (lists[j].behind == list_index)
+              ahead_last[j] = cycle;
         moved++;
       end
-      else if (first >= 0) begin
-        idle++;
+      else begin
+        due = 0;
+        foreach (lists[i])
+          if (ahead_last[i] >= 0 && cycle >= ahead_last[i] + LONE_LIST_START_CYCLES && done[i] < lists[i].quads)
+            due = 1;
+        if (due && case_first >= 0)
+          idle++;
+        else if (due)
+          late++;
       end
       if (!rb_ready[slice])
-        report($sformatf("parked lists rate: rb%0d_ready fell during the case", slice));
+        report($sformatf("%s: rb%0d_ready fell during the case", what, slice));
+      if (reset_after >= 0 && moved == reset_after) begin
+        note($sformatf("core reset after %0d quads of %0d parked on slice %0d (slot:quads %s)", moved, total, slice, layout));
+        @(negedge clk);
+        rst_n = 0;
+        wait_cycles(6);
+        @(negedge clk);
+        rst_n = 1;
+        wait_cycles(8);
+        label_tag.delete();
+        return;
+      end
     end
-    note($sformatf("RATE %0d parked lists of slice %0d in slots %p: %0d quads from edge %0d to %0d, %0d idle cycles, longest turn wait %0d",
-                   lists, slice, list_slots, moved, first, last, idle, turn_longest));
-    if (moved != 16 * lists)
-      report($sformatf("parked lists rate: %0d of %0d parked quads left rb%0d", moved, 16 * lists, slice));
+    starts = "";
+    foreach (lists[i]) begin
+      if (i > 0)
+        starts = {starts, " "};
+      starts = {starts, $sformatf("%0d", (first[i] < 0 || ahead_last[i] < 0) ? -1 : int'(first[i] - ahead_last[i]))};
+    end
+    noun = "lists";
+    if (count == 1)
+      noun = "list";
+    note($sformatf("RATE %0d parked %s of slice %0d (slot:quads %s, waves %p): %0d quads from edge %0d to %0d, %0d idle cycles with a list due, %0.3f quads a cycle, first quads %s cycles after the wave ahead, longest turn wait %0d",
+                   count, noun, slice, layout, list_tags, moved, case_first, case_last, idle,
+                   case_first < 0 ? 0.0 : real'(moved) / real'(case_last - case_first + 1), starts, turn_longest));
+    if (moved != total)
+      report($sformatf("%s: %0d of %0d parked quads left rb%0d", what, moved, total, slice));
     else if (idle > 0)
-      report($sformatf("parked lists rate: rb%0d moved %0d parked quads of %0d eligible lists in %0d cycles (one a cycle)",
-                       slice, moved, lists, last - first + 1));
+      report($sformatf("%s: rb%0d moved %0d parked quads (slot:quads %s) in %0d cycles with %0d idle cycles while a list was eligible (%0.3f quads a cycle)",
+                       what, slice, moved, layout, case_last - case_first + 1, idle, PARKED_LISTS_RATE));
+    // The start of a lone list is stated, that of several lists released together is not.
+    if (heads == 1 && late > 0)
+      report($sformatf("%s: the first quad on rb%0d came %0d cycles after the wave ahead of it (%0d)", what, slice,
+                       int'(first[0] - ahead_last[0]), LONE_LIST_START_CYCLES));
     for (int i = 0; i < filler_count; i++)
       release_wave(9700 + i, slice);
-    wait_quiet(2000, "parked lists rate");
+    wait_quiet(2000, what);
+    label_tag.delete();
+  endtask
+
+  // lists of 16 quads in the given slots, each with a 1-quad wave of its own
+  task automatic order_parked_lists_rate(input int slice, input int list_slots[$], input string what = "parked lists rate");
+    list_plan lists [$];
+    foreach (list_slots[i])
+      lists.push_back(list_at(list_slots[i]));
+    order_parked_lists(slice, lists, what);
+  endtask
+
+  // One eligible parked list alone on its slice, with nothing streaming or parking there and rb_ready high,
+  // must drain at one quad a cycle from its first quad to its last, as several lists do.
+  task automatic order_lone_list_rate(input int slice, input int list_slot, input int quads = 16);
+    list_plan lists [$];
+    lists.push_back(list_at(list_slot, quads));
+    order_parked_lists(slice, lists, "lone list rate");
+  endtask
+
+  // Descriptor writes that line up with a drain from edge first to edge last. An export parks 4 edges
+  // after its acceptance and a walked quad transfers 2 edges after its walk (plan, Pipeline and latency),
+  // so the writes are those of exports accepted WRITE_LEAD edges before each cycle of the drain.
+  localparam int WRITE_LEAD = 6;
+
+  function automatic int writes_between(longint accept_edge[$], bit accept_behind[$], longint first, longint last);
+    int writes;
+    writes = 0;
+    foreach (accept_edge[i])
+      if (accept_behind[i] && accept_edge[i] >= first - WRITE_LEAD && accept_edge[i] <= last - WRITE_LEAD)
+        writes++;
+    return writes;
+  endfunction
+
+  // A lone eligible parked list drains while its slice parks the quads of a later wave of its tile and of
+  // waves behind a held first wave of another tile, with ports 1 and 2 presenting in every cycle. Every
+  // parking quad but a wave's first costs a descriptor write. While w writes a cycle arrive the list must
+  // drain 1 - w quads a cycle, one cycle at its start aside, and with the input parking at its full rate
+  // the slice must move PARK_AND_UNPARK_RATE quads a cycle each way.
+  task automatic order_lone_list_parking(input int slice);
+    localparam int FIRST = 5200;
+    localparam int PARKING_WAVES = 4;
+    int tile_list;
+    int tile_other;
+    int list_tag;
+    longint first;
+    longint last;
+    longint cycles;
+    int moved;
+    int taken;
+    int writes;
+    real write_rate;
+    int dry;
+    int waited;
+    longint accept_edge [$];
+    bit accept_behind [$];
+    bit seen [int];
+    tile_list = fresh_tile(slice);
+    tile_other = fresh_tile(slice);
+    queue_held(FIRST, tile_list, 1, 0);
+    queue_held(FIRST + 1, tile_list, 16, 0);
+    queue_held(FIRST + 2, tile_other, 1, 3);
+    for (int i = 0; i < PARKING_WAVES; i++)
+      queue_held(FIRST + 3 + i, i == 0 ? tile_list : tile_other, 16, 1 + i % 2);
+    wait_label(FIRST + 2 + PARKING_WAVES);
+    wait_quiet_ports(200);
+    list_tag = label_tag[FIRST + 1];
+
+    // PARK THE LIST, START PARKING, THEN RELEASE THE LIST'S FIRST WAVE
+    release_wave(FIRST + 1, 0);
+    wait_quiet_ports(400);
+    for (int i = 0; i < PARKING_WAVES; i++)
+      release_wave(FIRST + 3 + i, 1 + i % 2);
+    clear_waits();
+    first = -1;
+    last = -1;
+    moved = 0;
+    taken = 0;
+    dry = 0;
+    waited = 0;
+    while (moved < 16 && waited < 1000) begin
+      if (waited == 8)
+        release_wave(FIRST, 0);
+      @(posedge clk);
+      waited++;
+      if (rb_valid[slice] && rb_ready[slice] && int'(rb_wave[slice]) == list_tag) begin
+        if (first < 0)
+          first = cycle;
+        last = cycle;
+        moved++;
+      end
+      for (int p = 1; p <= 2; p++)
+        if (exp_valid[p] && exp_ready[p]) begin
+          accept_edge.push_back(cycle);
+          accept_behind.push_back(seen.exists(int'(exp_wave[p])));
+          seen[int'(exp_wave[p])] = 1;
+          if (first >= 0)
+            taken++;
+        end
+      // A cycle in which neither port presents an export leaves the parking side idle, and the case then
+      // measures nothing.
+      if (first >= 0 && !exp_valid[1] && !exp_valid[2])
+        dry++;
+      if (!rb_ready[slice])
+        report($sformatf("lone list while parking: rb%0d_ready fell during the case", slice));
+    end
+    cycles = last - first + 1;
+    writes = writes_between(accept_edge, accept_behind, first, last);
+    write_rate = real'(writes) / real'(cycles);
+    note($sformatf("PARK lone list of slice %0d while its slice parks: out %0d quads and in %0d over %0d cycles from edge %0d, %0.3f and %0.3f quads a cycle (%0.3f each way), %0d writes (w %0.3f, 1 - w %0.3f), longest input stall %0d",
+                   slice, moved, taken, cycles, first, real'(moved) / real'(cycles), real'(taken) / real'(cycles),
+                   PARK_AND_UNPARK_RATE, writes, write_rate, 1.0 - write_rate,
+                   wait_max[1] > wait_max[2] ? wait_max[1] : wait_max[2]));
+    if (moved != 16)
+      report($sformatf("lone list while parking: %0d of 16 parked quads of the list left rb%0d", moved, slice));
+    else begin
+      if (dry > 0)
+        report($sformatf("lone list while parking: ports 1 and 2 had no export for slice %0d in %0d cycles of the drain, the case needs them busy",
+                         slice, dry));
+      if (!holds_rate(moved, cycles - PARKING_START_LOSS, 1.0 - write_rate))
+        report($sformatf("lone list while parking: slice %0d drained %0d quads of a lone list in %0d cycles while %0d descriptor writes arrived (1 - w is %0.3f a cycle)",
+                         slice, moved, cycles, writes, 1.0 - write_rate));
+      if (!holds_rate(moved, cycles, PARK_AND_UNPARK_RATE))
+        report($sformatf("lone list while parking: slice %0d drained %0d quads of a lone list in %0d cycles while parking (%0.3f a cycle)",
+                         slice, moved, cycles, PARK_AND_UNPARK_RATE));
+      if (!holds_rate(taken, cycles, PARK_AND_UNPARK_RATE))
+        report($sformatf("lone list while parking: slice %0d took %0d parking quads in %0d cycles while a lone list drained (%0.3f a cycle)",
+                         slice, taken, cycles, PARK_AND_UNPARK_RATE));
+    end
+    release_wave(FIRST + 2, 3);
+    wait_quiet(3000, "lone list while parking");
+    label_tag.delete();
+  endtask
+
+  // A wave parks its first quads behind a held 1-quad wave of its tile. The rest of its exports come from
+  // port 1 from offset cycles after the 1-quad wave is released, and the next wave of the tile parks from
+  // port 2 at the same time, so that the slice's input parks at its full rate while the list drains. The
+  // walk then chases the list's tail, and meets links still waiting in the descriptor write buffer. From
+  // the list's first quad to its wave's last, the slice must drain the list and park at
+  // PARK_AND_UNPARK_RATE quads a cycle each way.
+  task automatic order_list_fed_while_walked(input int slice, input int parked, input int offset);
+    localparam int FIRST = 5300;
+    int tile;
+    int tag;
+    longint first;
+    longint last;
+    longint cycles;
+    longint taken_last;
+    int moved;
+    int taken;
+    int dry;
+    int waited;
+    tile = fresh_tile(slice);
+    queue_held(FIRST, tile, 1, 0);
+    queue_held(FIRST + 1, tile, 16, 1);
+    queue_held(FIRST + 2, tile, 16, 2);
+    wait_label(FIRST + 2);
+    wait_quiet_ports(50);
+    tag = label_tag[FIRST + 1];
+    release_wave(FIRST + 1, 1, parked);
+    wait_quiet_ports(100);
+    first = -1;
+    last = -1;
+    moved = 0;
+    taken = 0;
+    dry = 0;
+    taken_last = -1;
+    waited = 0;
+    release_wave(FIRST, 0);
+    release_wave(FIRST + 2, 2);
+    while (moved < 16 && waited < 1000) begin
+      if (waited == offset)
+        release_wave(FIRST + 1, 1);
+      @(posedge clk);
+      waited++;
+      if (rb_valid[slice] && rb_ready[slice] && int'(rb_wave[slice]) == tag) begin
+        if (first < 0)
+          first = cycle;
+        last = cycle;
+        moved++;
+      end
+      // The input is measured until its exports run out, which is before the list's last quad.
+      if (first >= 0 && (port_queue[1].size() > 0 || port_queue[2].size() > 0 || exp_valid[1] || exp_valid[2])) begin
+        for (int p = 1; p <= 2; p++)
+          if (exp_valid[p] && exp_ready[p])
+            taken++;
+        if (!exp_valid[1] && !exp_valid[2])
+          dry++;
+        taken_last = cycle;
+      end
+    end
+    cycles = last - first + 1;
+    note($sformatf("FED list of slice %0d, %0d quads parked, the rest from %0d cycles after the wave ahead: out %0d quads over %0d cycles from edge %0d and in %0d over %0d, %0.3f and %0.3f quads a cycle (%0.3f each way)",
+                   slice, parked, offset, moved, cycles, first, taken, taken_last - first + 1,
+                   real'(moved) / real'(cycles), real'(taken) / real'(taken_last - first + 1), PARK_AND_UNPARK_RATE));
+    if (moved != 16)
+      report($sformatf("list fed while walked: %0d of 16 quads of the wave left rb%0d", moved, slice));
+    else begin
+      if (dry > 0)
+        report($sformatf("list fed while walked: ports 1 and 2 had no export for slice %0d in %0d cycles of the drain, the case needs them busy",
+                         slice, dry));
+      if (!holds_rate(moved, cycles, PARK_AND_UNPARK_RATE) || !holds_rate(taken, taken_last - first + 1, PARK_AND_UNPARK_RATE))
+        report($sformatf("list fed while walked: slice %0d moved %0d quads out over %0d cycles and %0d in over %0d (%0.3f a cycle each way)",
+                         slice, moved, cycles, taken, taken_last - first + 1, PARK_AND_UNPARK_RATE));
+    end
+    wait_quiet(1000, "list fed while walked");
+    label_tag.delete();
+  endtask
+
+  // Exports of held waves go to one port from the given edge, one wave after the other, at a pace of
+  // count exports in every period cycles.
+  function automatic void release_paced(int first_label, int waves, int port, longint from, int count, int period);
+    export_item item;
+    int n;
+    n = 0;
+    for (int label = first_label; label < first_label + waves; label++)
+      while (held_items.exists(label) && held_items[label].size() > 0) begin
+        item = held_items[label].pop_front();
+        item.earliest = from + (n / count) * period + n % count;
+        port_queue[port].push_back(item);
+        n++;
+      end
+  endfunction
+
+  // A lone eligible parked list against a busy streaming queue. Waves of tiles of their own, each eligible
+  // at its notice, stream on the slice at three quads in four cycles, more than the two in three that the
+  // stream keeps, so that its queue stays busy without filling. The stream goes first and the list waits at
+  // most 2 cycles once chosen, then is chosen again at its walk. While nothing parks, the list must get one
+  // drain slot in STREAM_SHARE_KNOWN once it is chosen again, and one in STREAM_SHARE_UNKNOWN before that.
+  task automatic order_lone_list_against_stream(input int slice, input int quads);
+    localparam int FIRST = 5400;
+    localparam int STREAM_WAVES = 5;
+    int tile;
+    int tag;
+    longint from;
+    longint first;
+    longint previous;
+    int moved;
+    int gap;
+    int gap_first;
+    int gap_longest;
+    int busy;
+    int idle;
+    int waited;
+    tile = fresh_tile(slice);
+    queue_held(FIRST, tile, 1, 0);
+    queue_held(FIRST + 1, tile, quads, 1);
+    for (int i = 0; i < STREAM_WAVES; i++)
+      queue_held(FIRST + 2 + i, fresh_tile(slice), 16, 2);
+    wait_label(FIRST + 1 + STREAM_WAVES);
+    wait_quiet_ports(50);
+    tag = label_tag[FIRST + 1];
+    release_wave(FIRST + 1, 1);
+    wait_quiet_ports(100);
+
+    // STREAM, THEN RELEASE THE LIST'S FIRST WAVE
+    from = cycle + 2;
+    release_paced(FIRST + 2, STREAM_WAVES, 2, from, 3, 4);
+    wait_cycles(30);
+    release_wave(FIRST, 0);
+    first = -1;
+    previous = -1;
+    moved = 0;
+    gap_first = 0;
+    gap_longest = 0;
+    busy = 0;
+    idle = 0;
+    waited = 0;
+    while (moved < quads && waited < 1000) begin
+      @(posedge clk);
+      waited++;
+      if (rb_valid[slice] && rb_ready[slice]) begin
+        if (int'(rb_wave[slice]) == tag) begin
+          if (first < 0)
+            first = cycle;
+          else begin
+            gap = int'(cycle - previous);
+            if (moved == 1)
+              gap_first = gap;
+            else if (gap > gap_longest)
+              gap_longest = gap;
+            if (gap > (moved == 1 ? STREAM_SHARE_UNKNOWN : STREAM_SHARE_KNOWN))
+              report($sformatf("lone list against a stream: quad %0d of wave %0d on rb%0d came %0d cycles after the one before (one slot in %0d)",
+                               moved, tag, slice, gap, moved == 1 ? STREAM_SHARE_UNKNOWN : STREAM_SHARE_KNOWN));
+          end
+          previous = cycle;
+          moved++;
+        end
+        else if (first >= 0)
+          busy++;
+      end
+      else if (first >= 0)
+        idle++;
+    end
+    note($sformatf("STREAM lone list of %0d quads on slice %0d: %0d quads from edge %0d to %0d beside %0d streaming quads, %0d idle cycles, first gap %0d, longest later gap %0d cycles",
+                   quads, slice, moved, first, previous, busy, idle, gap_first, gap_longest));
+    if (moved != quads)
+      report($sformatf("lone list against a stream: %0d of %0d parked quads left rb%0d", moved, quads, slice));
+    else if (idle > 0)
+      report($sformatf("lone list against a stream: rb%0d was idle in %0d cycles of the list's drain, the case needs the stream busy",
+                       slice, idle));
+    wait_quiet(2000, "lone list against a stream");
     label_tag.delete();
   endtask
 
@@ -2050,6 +2476,23 @@ module export_unit_tb;
     order_parked_lists_rate(1, '{2, 5});
     order_parked_lists_rate(0, '{3, 9, 30});
     order_parked_lists_rate(2, '{4, 17, 33});
+    order_parked_lists(0, '{list_at(3, 4), list_at(9, 9), list_at(37, 16)}, "unequal lists");
+    order_parked_lists(2, '{list_at(4, 16), list_at(17, 4), list_at(33, 9)}, "unequal lists");
+    order_lone_list_rate(1, 1);
+    order_lone_list_rate(2, 12);
+    order_lone_list_rate(0, SLICE_WAVES - 1);
+    order_lone_list_rate(3, 5, 2);
+    order_lone_list_rate(1, 9, 3);
+    order_parked_lists(2, '{list_at(1, 3), list_at(6, 4, 0)}, "list behind a retired list");
+    order_parked_lists(3, '{list_at(2, 16), list_at(3, 1), list_at(8, 8, 1)}, "list opened by a retire");
+    order_parked_lists(1, '{list_at(2, 16), list_at(3, 1)}, "list after a 1-quad list");
+    for (int slice = 0; slice < 4; slice++)
+      order_lone_list_parking(slice);
+    for (int parked = 1; parked <= 3; parked++)
+      for (int offset = 0; offset <= 4; offset += 2)
+        order_list_fed_while_walked(parked, parked, offset);
+    order_lone_list_against_stream(0, 16);
+    order_lone_list_against_stream(3, 8);
     print_head_latency();
   endtask
 
@@ -2853,6 +3296,12 @@ module export_unit_tb;
     for (int parkers = 1; parkers <= 3; parkers++)
       for (int delay = 5; delay <= 10; delay++)
         surplus_slot_reuse(parkers, 12, delay);
+    // With one parking port and T's exports close behind the parking quads, the fifth export is granted
+    // just before T's record is cleared and reaches the slice after U's notice, as U's quad unless the
+    // crossbar drops it.
+    for (int offset = 0; offset <= 8; offset += 4)
+      for (int delay = 5; delay <= 8; delay++)
+        surplus_slot_reuse(1, offset, delay);
 
     // seq errors, and seqs that are fine
     tile = fresh_tile(0);
@@ -2936,9 +3385,12 @@ module export_unit_tb;
 
   // TEST: CORE RESET
   task automatic test_reset_core();
+    localparam int HOLD_LIMIT = 2000;
     logic [31:0] rdata;
     logic [25:0] status;
     bit error;
+    logic [3:0] held;
+    int waited;
     int old_tag;
     int old_tile;
     int old_port;
@@ -2946,12 +3398,22 @@ module export_unit_tb;
     // in mid-traffic, with transfers presented from the first cycle after release
     random_traffic(400, 1, 16, 30);
     wait_cycles(380);
-    // every rbN holds a quad when the reset comes
-    for (int s = 0; s < 4; s++)
-      rb_force_low[s] = 1;
-    wait_cycles(20);
-    if (rb_valid != 4'hf)
-      report($sformatf("rb_valid %b before the core reset, the case needs a quad on every rbN", rb_valid));
+    // Every rbN holds a quad when the reset comes. Each rbN_ready is held low from the first quad that its
+    // rbN presents, since a slice can be left with only parked quads of waves that are not yet eligible.
+    held = 0;
+    waited = 0;
+    while (held != 4'hf && waited < HOLD_LIMIT) begin
+      for (int s = 0; s < 4; s++)
+        if (rb_valid[s])
+          rb_force_low[s] = 1;
+      @(posedge clk);
+      waited++;
+      for (int s = 0; s < 4; s++)
+        held[s] = rb_valid[s] && !rb_ready[s];
+    end
+    note($sformatf("every rbN held a quad after %0d cycles", waited));
+    if (held != 4'hf)
+      report($sformatf("rbN held quads %b after %0d cycles, the case needs a quad on every rbN", held, waited));
     old_tag = -1;
     foreach (model.outstanding[t]) begin
       old_tag = t;
@@ -3055,6 +3517,12 @@ module export_unit_tb;
     random_traffic(40, 1, 16, 10);
     wait_random_done();
 
+    // in the middle of a lone list's walk, then a lone list on the same slice
+    order_parked_lists(2, '{list_at(1, 16)}, "lone list cut by a core reset", 6);
+    order_lone_list_rate(2, 1);
+    order_parked_lists(1, '{list_at(3, 3)}, "lone list cut by a core reset", 1);
+    order_lone_list_rate(1, 3, 3);
+
     // in mid-MBIST
     mbist_watch = 1;
     own_count = 0;
