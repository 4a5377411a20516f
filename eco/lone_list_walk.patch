diff --git a/rtl/export_slice.sv b/rtl/export_slice.sv
index 71e28e1..29dc256 100644
--- a/rtl/export_slice.sv
+++ b/rtl/export_slice.sv
@@ -211,19 +211,24 @@ module export_slice
   logic [WAVES-1:0] stream_holds;
   logic pick_valid;
   logic [WAVE_SLOT_BITS-1:0] pick_slot;
+  logic pick_known;
+  logic pick_alone;
   logic age_force;
   logic park_waiting;
   logic write_turn;
   logic write_turn_next;
   logic [1:0] desc_fill_next;
+  logic desc_empty;
   logic [1:0] output_held;
   logic read_valid;
   logic [BANKS-1:0] bank_free;
   logic [BANKS-1:0][BANK_INDEX_BITS-1:0] bank_first;
+  logic head_link;
+  logic [WAVE_SLOT_BITS-1:0] desc_link_slot;
+  logic [QUAD_SLOT_BITS-1:0] desc_link_next;
+  logic [MASK_BITS-1:0] desc_link_mask;
   logic head_load;
   logic [WAVE_SLOT_BITS-1:0] head_slot;
-  logic [QUAD_SLOT_BITS-1:0] head_quad;
-  logic [MASK_BITS-1:0] head_quad_mask;
 
   // DECISION SIGNALS
   logic current_valid;
@@ -264,10 +269,12 @@ module export_slice
   logic [WAVE_INDEX_BITS-1:0] quad_index;
   logic [WAVE_INDEX_BITS-1:0] pick_index;
   logic [WAVE_INDEX_BITS-1:0] drain_index;
+  logic [WAVE_INDEX_BITS-1:0] link_index;
 
   assign quad_index = quad_slot[WAVE_INDEX_BITS-1:0];
   assign pick_index = pick_slot[WAVE_INDEX_BITS-1:0];
   assign drain_index = drain_slot[WAVE_INDEX_BITS-1:0];
+  assign link_index = desc_link_slot[WAVE_INDEX_BITS-1:0];
 
   // PER-WAVE FLAGS
   // Compared per wave ahead of the slot muxes, so that only one bit comes through each mux.
@@ -275,7 +282,9 @@ module export_slice
   logic [WAVES-1:0] last_arrival;
   logic [WAVES-1:0] none_parked;
   logic [WAVES-1:0] one_parked;
+  logic [WAVES-1:0] two_parked;
   logic [WAVES-1:0] one_left;
+  logic [WAVES-1:0] two_left;
   logic [WAVES-1:0][QUAD_SLOT_BITS-1:0] head_now;
   logic [WAVES-1:0][MASK_BITS-1:0] head_mask_now;
 
@@ -285,9 +294,11 @@ module export_slice
       last_arrival[w] = arrive_left[w] == QUADS_BITS'(1);
       none_parked[w] = parked[w] == '0;
       one_parked[w] = parked[w] == QUADS_BITS'(1);
+      two_parked[w] = parked[w] == QUADS_BITS'(2);
       one_left[w] = drain_left[w] == QUADS_BITS'(1);
-      head_now[w] = (head_load && head_slot == WAVE_SLOT_BITS'(w)) ? head_quad : list_head[w];
-      head_mask_now[w] = (head_load && head_slot == WAVE_SLOT_BITS'(w)) ? head_quad_mask : list_head_mask[w];
+      two_left[w] = drain_left[w] == QUADS_BITS'(2);
+      head_now[w] = (head_link && desc_link_slot == WAVE_SLOT_BITS'(w)) ? desc_link_next : list_head[w];
+      head_mask_now[w] = (head_link && desc_link_slot == WAVE_SLOT_BITS'(w)) ? desc_link_mask : list_head_mask[w];
     end
   end
 
@@ -309,8 +320,16 @@ module export_slice
   assign stream_blocked = quad_valid && (bank_free & ~(BANKS'(1) << stream_quad[QUAD_SLOT_BITS-1-:2])) == '0;
   assign pick_blocked = quad_valid && (bank_free & ~(BANKS'(1) << pick_head[QUAD_SLOT_BITS-1-:2])) == '0;
 
+  // A lone choice whose next slot is not known reads its head's link before its first walk, so that the
+  // list then walks in consecutive cycles and the idle cycle falls ahead of its first quad. While a link
+  // waits for its write or a quad enters, it walks at once instead: the write turn that follows would take
+  // the cycle of the walk (one quad in four near the tail), and a streaming quad fills the idle cycle.
+  logic pick_wait;
+
+  assign pick_wait = pick_alone && !pick_known && !pick_one && desc_empty && !quad_valid;
+
   assign stream_ok = stream_valid && !stream_blocked;
-  assign pick_ok = pick_valid && (pick_one || !write_turn) && !pick_blocked;
+  assign pick_ok = pick_valid && (pick_one || !write_turn) && !pick_blocked && !pick_wait;
   assign issue_park = credit && pick_ok && (age_force || !stream_ok);
   assign issue_stream = credit && stream_ok && !issue_park;
   assign issue = issue_park || issue_stream;
@@ -398,6 +417,88 @@ module export_slice
     .holds(stream_holds)
   );
 
+  // DESCRIPTOR READS
+  // A choice whose next slot is on the link walks to it and reads the link of the slot after, so that the
+  // list can be walked again in the next cycle. Any other walk reads its head's link, and free port cycles
+  // read ahead for a waiting choice or a new head. A link is read only after its slot's successor has
+  // parked in an earlier cycle, so a walk reads ahead only in a list of three quads or more.
+  logic walk_known;
+  logic read_head;
+  logic read_ahead;
+  logic read_held;
+  logic read_link;
+  logic desc_read;
+  logic list_short;
+  logic link_long;
+  logic [QUAD_SLOT_BITS-1:0] desc_read_address;
+
+  assign list_short = one_parked[pick_index] || two_parked[pick_index];
+  assign link_long = !one_parked[link_index];
+
+  assign walk_known = issue_park && pick_known;
+  assign read_head = issue_park && !pick_known && !pick_one;
+  assign read_ahead = walk_known && !list_short;
+  assign read_held = pick_valid && !issue_park && !pick_known && !pick_one && !write_turn;
+  assign read_link = head_link && link_long && !write_turn && (!pick_valid || (issue_park && !read_head && !read_ahead));
+  assign desc_read = read_head || read_ahead || read_held || read_link;
+  assign desc_read_address = (pick_known || !pick_valid || pick_one) ? desc_link_next : pick_head;
+
+  // The wave's head moves at a walk whose next slot is known, or when the link of a walk arrives.
+  assign head_load = head_link || walk_known;
+  assign head_slot = walk_known ? pick_slot : desc_link_slot;
+
+  // CHECK START
+  // The checks start at the first reset: before it the registers may hold any value, as in a simulation that
+  // starts them at random. The flag drives nothing but the checks, so synthesis leaves it out.
+  logic checks_on = 1'b0;
+
+  always_ff @(posedge clk) begin
+    if (reset)
+      checks_on <= 1'b1;
+  end
+
+  // WALK CHECKS
+  // A known next slot needs a list of two quads or more, and it is never on the link together with a new head.
+  // A lone choice held back from its walk has its next slot in the cycle after, and no write takes that cycle.
+  assert property (@(posedge clk) disable iff (reset || !checks_on) pick_known |-> pick_valid && !pick_one && !head_link)
+    else $error("next slot known for a choice of one quad or beside a new head");
+  assert property (@(posedge clk) disable iff (reset || !checks_on) !(desc_read && write_turn))
+    else $error("descriptor read in a write turn");
+  assert property (@(posedge clk) disable iff (reset || !checks_on) pick_valid && pick_wait |=> pick_valid && pick_known && !write_turn)
+    else $error("a lone choice held back from its walk without its next slot or before a write turn");
+
+  // A known choice has on the link the slot after its head: the port's last read was its head's link. It
+  // keeps that link with no other read while it waits. A link whose list was walked since is never taken.
+  logic [QUAD_SLOT_BITS-1:0] last_read_address;
+  logic last_read_valid;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      last_read_valid <= 1'b0;
+      last_read_address <= '0;
+    end else if (desc_read) begin
+      last_read_valid <= 1'b1;
+      last_read_address <= desc_read_address;
+    end
+  end
+
+  assert property (@(posedge clk) disable iff (reset || !checks_on)
+    pick_known |-> last_read_valid && last_read_address == pick_head)
+    else $error("next slot known while the port's last read was not the link of the choice's head");
+  assert property (@(posedge clk) disable iff (reset || !checks_on)
+    pick_valid && pick_known && !issue_park |=> pick_known && $stable(pick_head) && !$past(desc_read))
+    else $error("a known choice held back lost its head or the port read another link");
+
+  // The only and last flags agree with the wave's counts at the walk, also when a quad of the wave parked
+  // in the cycle of the choice.
+  assert property (@(posedge clk) disable iff (reset || !checks_on)
+    pick_valid |-> pick_one == one_parked[pick_index] && pick_last == one_left[pick_index])
+    else $error("only or last flag of the choice differs from its wave's counts");
+
+  // No choice and no known link survive a reset.
+  assert property (@(posedge clk) disable iff (!checks_on) $past(reset) && !reset |-> !pick_valid && !pick_known && !head_link)
+    else $error("a choice or a link kept through the reset");
+
   // PARKED LIST CHOICE
   // A wave's parked list competes only while the streaming queue holds none of its quads.
   assign park_request = wave_valid & wave_eligible & ~stream_holds & ~none_parked;
@@ -411,14 +512,25 @@ module export_slice
     .head(head_now),
     .head_mask(head_mask_now),
     .one_parked(one_parked),
+    .two_parked(two_parked),
     .one_left(one_left),
+    .two_left(two_left),
     .walk(issue_park),
+    .link_next(desc_link_next),
+    .link_mask(desc_link_mask),
+    .link_slot(desc_link_slot),
+    .fetch_walk(read_ahead),
+    .fetch_held(read_held),
+    .fetch_link(read_link),
+    .port_read(desc_read),
     .choice_valid(pick_valid),
     .choice_slot(pick_slot),
     .choice_head(pick_head),
     .choice_mask(pick_mask),
     .choice_one(pick_one_taken),
     .choice_last(pick_last),
+    .choice_known(pick_known),
+    .choice_alone(pick_alone),
     .age_force(age_force),
     .waiting(park_waiting)
   );
@@ -437,17 +549,19 @@ module export_slice
     .push_address(current_tail),
     .push_next(take_slot),
     .push_mask(quad_mask),
-    .read(issue_park && !pick_one),
-    .read_address(pick_head),
+    .read(desc_read),
+    .read_head(read_head),
+    .read_address(desc_read_address),
     .read_slot(pick_slot),
     .read_waiting(park_waiting),
     .write_turn(write_turn),
     .write_turn_next(write_turn_next),
     .fill_next(desc_fill_next),
-    .link_valid(head_load),
-    .link_slot(head_slot),
-    .link_next(head_quad),
-    .link_mask(head_quad_mask),
+    .empty(desc_empty),
+    .link_valid(head_link),
+    .link_slot(desc_link_slot),
+    .link_next(desc_link_next),
+    .link_mask(desc_link_mask),
     .mem_ce(desc_ce),
     .mem_we(desc_we),
     .mem_address(desc_address),
@@ -479,8 +593,8 @@ module export_slice
     .drain_parked(issue_park),
     .head_load(head_load),
     .head_slot(head_slot),
-    .head_quad(head_quad),
-    .head_quad_mask(head_quad_mask),
+    .head_quad(desc_link_next),
+    .head_quad_mask(desc_link_mask),
     .advance(advance),
     .advance_slot(advance_slot),
     .advance_has_next(advance_has_next),
diff --git a/rtl/slice_desc_buffer.sv b/rtl/slice_desc_buffer.sv
index 9f2c189..90a3b66 100644
--- a/rtl/slice_desc_buffer.sv
+++ b/rtl/slice_desc_buffer.sv
@@ -13,6 +13,7 @@ module slice_desc_buffer
 
   // LIST WALK
   input  logic read,
+  input  logic read_head,                         // the link read is the walked list's new head
   input  logic [QUAD_SLOT_BITS-1:0] read_address,
   input  logic [WAVE_SLOT_BITS-1:0] read_slot,
   input  logic read_waiting,                      // a parked list may want the port next cycle
@@ -21,9 +22,10 @@ module slice_desc_buffer
   output logic write_turn,
   output logic write_turn_next,
   output logic [1:0] fill_next,
+  output logic empty,                             // no link waits for its write
 
-  // LINK READ, ONE CYCLE AFTER THE WALK
-  output logic link_valid,
+  // LINK READ, FROM THE CYCLE AFTER THE READ TO THE NEXT READ
+  output logic link_valid,                        // a new head, in the cycle after its read
   output logic [WAVE_SLOT_BITS-1:0] link_slot,
   output logic [QUAD_SLOT_BITS-1:0] link_next,
   output logic [MASK_BITS-1:0] link_mask,
@@ -93,6 +95,7 @@ module slice_desc_buffer
   end
 
   assign fill_next = {1'b0, valid_next[0]} + {1'b0, valid_next[1]};
+  assign empty = entry_valid == 2'b00;
 
   // PORT TURN
   // When a read and a write both wait, they take the port in turn.
@@ -117,20 +120,42 @@ module slice_desc_buffer
   assign mem_wdata = {{(32 - LINK_BITS){1'b0}}, entry_link[0]};
 
   // LINK RESULT
+  // The link stays until the next read, so that a walk held back by the drain still finds its next slot.
   always_ff @(posedge clk) begin
     if (reset) begin
       link_valid <= 1'b0;
       link_slot <= '0;
-      link_from_buffer <= 1'b0;
+      link_from_buffer <= 1'b1;
       link_held <= '0;
     end else begin
-      link_valid <= read;
+      link_valid <= read && read_head;
       link_slot <= read_slot;
-      link_from_buffer <= hit != 2'b00;
-      link_held <= hit_link;
+      if (read) begin
+        link_from_buffer <= hit != 2'b00;
+        link_held <= hit_link;
+      end else begin
+        link_from_buffer <= 1'b1;
+        link_held <= {link_next, link_mask};
+      end
     end
   end
 
   assign {link_next, link_mask} = link_from_buffer ? link_held : mem_rdata[LINK_BITS-1:0];
 
+  // CHECK START
+  // The checks start at the first reset: before it the registers may hold any value, as in a simulation that
+  // starts them at random. The flag drives nothing but the checks, so synthesis leaves it out.
+  logic checks_on = 1'b0;
+
+  always_ff @(posedge clk) begin
+    if (reset)
+      checks_on <= 1'b1;
+  end
+
+  // LINK CHECK
+  // After a reset the link comes from its register, so neither a read returning in the reset nor the
+  // memory test's data reaches the walk.
+  assert property (@(posedge clk) disable iff (!checks_on) $past(reset) && !reset |-> !link_valid && link_from_buffer)
+    else $error("descriptor link taken from the memory after the reset");
+
 endmodule
diff --git a/rtl/slice_park_pick.sv b/rtl/slice_park_pick.sv
index a80295b..7dbe2ba 100644
--- a/rtl/slice_park_pick.sv
+++ b/rtl/slice_park_pick.sv
@@ -13,9 +13,20 @@ module slice_park_pick
   input  logic [WAVES-1:0][QUAD_SLOT_BITS-1:0] head,
   input  logic [WAVES-1:0][MASK_BITS-1:0] head_mask,
   input  logic [WAVES-1:0] one_parked,
+  input  logic [WAVES-1:0] two_parked,
   input  logic [WAVES-1:0] one_left,
+  input  logic [WAVES-1:0] two_left,
   input  logic walk,                              // the present choice is walked in this cycle
 
+  // NEXT SLOT OF THE CHOSEN HEAD
+  input  logic [QUAD_SLOT_BITS-1:0] link_next,    // the descriptor port's link
+  input  logic [MASK_BITS-1:0] link_mask,
+  input  logic [WAVE_SLOT_BITS-1:0] link_slot,    // list of a new head on the link
+  input  logic fetch_walk,                        // the walk reads the link of its next slot
+  input  logic fetch_held,                        // the waiting choice reads the link of its head
+  input  logic fetch_link,                        // the new head on the link has its own link read
+  input  logic port_read,                         // the descriptor port reads a link in this cycle
+
   // CHOICE FOR THE NEXT CYCLE
   output logic choice_valid,
   output logic [WAVE_SLOT_BITS-1:0] choice_slot,
@@ -23,6 +34,8 @@ module slice_park_pick
   output logic [MASK_BITS-1:0] choice_mask,
   output logic choice_one,
   output logic choice_last,
+  output logic choice_known,                      // the link holds the slot after choice_head
+  output logic choice_alone,                      // no other list waited at the choice
   output logic age_force,
   output logic waiting
 );
@@ -34,25 +47,40 @@ module slice_park_pick
   logic [WAVES-1:0] upper;
   logic [WAVES-1:0] upper_grant;
   logic [WAVES-1:0] any_grant;
-  logic [WAVES-1:0] grant;
+  logic [WAVES-1:0] fresh_grant;
+  logic [WAVES-1:0] link_grant;
   logic [WAVES-1:0] choice_grant;                 // one-hot copy of choice_slot
   logic held_request;
   logic held;
-  logic [WAVE_SLOT_BITS-1:0] next_slot;
+  logic again;
+  logic keep;
+  logic [WAVE_SLOT_BITS-1:0] fresh_slot;
   logic [INDEX_BITS-1:0] upper_index;
   logic [INDEX_BITS-1:0] any_index;
   logic upper_found;
   logic any_found;
   logic [WAVE_SLOT_BITS-1:0] pointer;
   logic [AGE_BITS-1:0] age;
-  logic [QUAD_SLOT_BITS-1:0] grant_head;
-  logic [MASK_BITS-1:0] grant_mask;
+  logic [QUAD_SLOT_BITS-1:0] fresh_head;
+  logic [MASK_BITS-1:0] fresh_mask;
+  logic fresh_one;
+  logic fresh_last;
+  logic fresh_known;
+  logic fresh_alone;
+  logic kept_one;
+  logic kept_last;
+  logic link_kept;                                // the link holds the slot after kept_slot's head
+  logic [WAVE_SLOT_BITS-1:0] kept_slot;
+  logic [WAVES-1:0] kept_grant;
 
-  // A walked choice sits out one round, so that the walk never meets the head it is moving.
+  // A walked choice sits out one round, so that the walk never meets the head it is moving. It is
+  // chosen again at once only when no other list waits and the link already holds its next slot.
   always_comb begin
     for (int w = 0; w < WAVES; w++) begin
       open[w] = request[w] && !(choice_valid && choice_slot == WAVE_SLOT_BITS'(w));
       upper[w] = open[w] && WAVE_SLOT_BITS'(w) >= pointer;
+      link_grant[w] = link_slot == WAVE_SLOT_BITS'(w);
+      kept_grant[w] = kept_slot == WAVE_SLOT_BITS'(w);
     end
   end
 
@@ -74,24 +102,45 @@ module slice_park_pick
     .index(any_index)
   );
 
-  // A choice that was not walked stays until it is, so that the descriptor port's turns cannot keep
-  // moving the round robin past one list.
-  assign held_request = |(choice_grant & request);
-  assign held = held_request && !walk;
-  assign grant = held ? choice_grant : upper_found ? upper_grant : any_grant;
-  assign next_slot = held ? choice_slot : WAVE_SLOT_BITS'(upper_found ? upper_index : any_index);
-  assign waiting = held || any_found;
+  // FRESH CHOICE
+  // Taken from the candidates alone, so that the walk only selects at the end.
+  assign fresh_grant = upper_found ? upper_grant : any_grant;
+  assign fresh_slot = WAVE_SLOT_BITS'(upper_found ? upper_index : any_index);
 
-  // CHOSEN LIST
   always_comb begin
-    grant_head = '0;
-    grant_mask = '0;
+    fresh_head = '0;
+    fresh_mask = '0;
     for (int w = 0; w < WAVES; w++) begin
-      grant_head = grant_head | (grant[w] ? head[w] : '0);
-      grant_mask = grant_mask | (grant[w] ? head_mask[w] : '0);
+      fresh_head = fresh_head | (fresh_grant[w] ? head[w] : '0);
+      fresh_mask = fresh_mask | (fresh_grant[w] ? head_mask[w] : '0);
     end
   end
 
+  assign fresh_one = |(fresh_grant & one_parked);
+  assign fresh_last = |(fresh_grant & one_left);
+  // A fresh choice knows its next slot when the new head on the link has its own link read in this
+  // cycle, or when the link still holds the slot after its head from an earlier read (a list walked
+  // with its next slot read ahead, then passed over for another list's walk).
+  assign fresh_known = (fetch_link && |(fresh_grant & link_grant))
+                     || (link_kept && !port_read && |(fresh_grant & kept_grant));
+
+  // The fresh choice is alone when no second list is open and a walked list leaves with its last parked
+  // quad. A second open list is found above the lowest one, not beside the fresh grant, so that the
+  // round robin's head mux takes no more load.
+  assign fresh_alone = !(|(open & ~any_grant)) && !(walk && !choice_one);
+
+  // KEPT CHOICE
+  // A choice that was not walked stays until it is, so that the descriptor port's turns cannot keep
+  // moving the round robin past one list. A choice chosen again moves to its next slot, one quad shorter.
+  assign held_request = |(choice_grant & request);
+  assign held = held_request && !walk;
+  assign again = walk && choice_known && !any_found;
+  assign keep = held || again;
+  assign waiting = keep || any_found;
+
+  assign kept_one = again ? |(choice_grant & two_parked) : |(choice_grant & one_parked);
+  assign kept_last = again ? |(choice_grant & two_left) : |(choice_grant & one_left);
+
   always_ff @(posedge clk) begin
     if (reset) begin
       choice_valid <= 1'b0;
@@ -101,23 +150,60 @@ module slice_park_pick
       choice_mask <= '0;
       choice_one <= 1'b0;
       choice_last <= 1'b0;
+      choice_known <= 1'b0;
+      choice_alone <= 1'b0;
       pointer <= '0;
     end else begin
       choice_valid <= waiting;
-      choice_slot <= next_slot;
-      choice_grant <= grant;
-      choice_head <= grant_head;
-      choice_mask <= grant_mask;
-      choice_one <= |(grant & one_parked);
-      choice_last <= |(grant & one_left);
+      if (keep) begin
+        if (again) begin
+          choice_head <= link_next;
+          choice_mask <= link_mask;
+          choice_known <= fetch_walk;
+        end else begin
+          choice_known <= choice_known || fetch_held;
+        end
+        choice_one <= kept_one;
+        choice_last <= kept_last;
+        choice_alone <= !any_found;
+      end else begin
+        choice_slot <= fresh_slot;
+        choice_grant <= fresh_grant;
+        choice_head <= fresh_head;
+        choice_mask <= fresh_mask;
+        choice_one <= fresh_one;
+        choice_last <= fresh_last;
+        choice_known <= fresh_known;
+        choice_alone <= fresh_alone;
+      end
       if (walk)
         pointer <= (choice_slot == WAVE_SLOT_BITS'(WAVES - 1)) ? '0 : choice_slot + 1'b1;
     end
   end
 
+  // KEPT LINK
+  // The link stays on the port until the next read. It holds the slot after a list's head from a read
+  // ahead at a walk, a read for a waiting choice or a read for a new head, until another read or a walk
+  // of that list moves its head. A list with its next slot read has two quads parked or more, so its head
+  // moves only at its own walk.
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      link_kept <= 1'b0;
+      kept_slot <= '0;
+    end else if (fetch_walk || fetch_held) begin
+      link_kept <= 1'b1;
+      kept_slot <= choice_slot;
+    end else if (fetch_link) begin
+      link_kept <= 1'b1;
+      kept_slot <= link_slot;
+    end else if (port_read || (walk && choice_slot == kept_slot)) begin
+      link_kept <= 1'b0;
+    end
+  end
+
   // AGE BOUND
-  // The age is the present choice's own wait. A list walked at most every other cycle then gets one drain
-  // slot in AGE_LIMIT + 2 against a busy streaming queue.
+  // The age is the present choice's own wait. A list chosen again at its walk then gets one drain slot
+  // in AGE_LIMIT + 1 against a busy streaming queue, and one that sits out a round one in AGE_LIMIT + 2.
   always_ff @(posedge clk) begin
     if (reset)
       age <= '0;
@@ -129,4 +215,18 @@ module slice_park_pick
 
   assign age_force = age == AGE_BITS'(AGE_LIMIT);
 
+  // CHECK START
+  // The checks start at the first reset: before it the registers may hold any value, as in a simulation that
+  // starts them at random. The flag drives nothing but the checks, so synthesis leaves it out.
+  logic checks_on = 1'b0;
+
+  always_ff @(posedge clk) begin
+    if (reset)
+      checks_on <= 1'b1;
+  end
+
+  // CHOICE CHECK
+  assert property (@(posedge clk) disable iff (reset || !checks_on) again |-> fresh_grant == '0)
+    else $error("a list chosen again while another list waits (fresh grant %h)", fresh_grant);
+
 endmodule
