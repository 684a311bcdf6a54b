diff -ru a/tb/eacc_tb.sv b/tb/eacc_tb.sv
--- a/tb/eacc_tb.sv
+++ b/tb/eacc_tb.sv
@@ -17,14 +17,87 @@
     string name;
   endclass
 
+  // A change that only accumulation sees, of the ACC_FORCE copy or of the
+  // RUN state, open over the cycles in which it may land
+  class store_change;
+    bit run;
+    bit value;
+    int open;
+    int close;
+    bit optional;
+    bit until_decisions;
+    bit at_once;
+    bit started;
+    string name;
+  endclass
+
+  // Store model of one landing of each such change
+  class store_candidate extends eacc_store_model;
+    bit running;
+    longint unsigned forced_cycles;
+    longint unsigned forced_levels;
+    string landings;
+
+    function new(input int lane_count);
+      super.new(lane_count);
+      running = 0;
+      forced_cycles = 0;
+      forced_levels = 0;
+      landings = "";
+    endfunction
+
+    function store_candidate copy();
+      store_candidate self = this;
+      store_candidate other = new self;
+      return other;
+    endfunction
+
+    function void clear_statistics();
+      super.clear_statistics();
+      forced_cycles = 0;
+      forced_levels = 0;
+    endfunction
+
+    function longint unsigned key();
+      longint unsigned h = 64'hCBF2_9CE4_8422_2325;
+      h = (h ^ longint'({acc_force, running, last_acc, lfsr, 8'(pointer)})) * 64'h0000_0100_0000_01B3;
+      h = (h ^ longint'(lane_updates)) * 64'h0000_0100_0000_01B3;
+      h = (h ^ longint'(level_updates)) * 64'h0000_0100_0000_01B3;
+      h = (h ^ longint'(acc_cycles)) * 64'h0000_0100_0000_01B3;
+      return h;
+    endfunction
+
+    function bit same(input store_candidate other);
+      if (acc_force != other.acc_force || running != other.running || last_acc != other.last_acc || lfsr != other.lfsr
+          || pointer != other.pointer || known != other.known)
+        return 0;
+      if (lane_updates != other.lane_updates || crossing_updates != other.crossing_updates
+          || level_updates != other.level_updates || acc_cycles != other.acc_cycles
+          || forced_cycles != other.forced_cycles || forced_levels != other.forced_levels)
+        return 0;
+      return other.same_counts(count);
+    endfunction
+
+    function bit same_counts(input int unsigned values [SRAMS][2 * WORDS]);
+      for (int s = 0; s < SRAMS; s++)
+        for (int n = 0; n < 2 * WORDS; n++)
+          if (count[s][n] != values[s][n])
+            return 0;
+      return 1;
+    endfunction
+  endclass
+
   // Register file as software sees it, and the changes on their way
   class bench_book;
     logic [31:0] shadow [14];
     int lanes = 8;
-    eacc_store_model store;
+    store_candidate stores [$];
     front_change pending [$];
     front_change write_entry;
     int write_margin;
+    store_change store_pending [$];
+    store_change force_entry;
+    bit force_at_once;
 
     function void shadow_defaults();
       for (int a = 0; a < 14; a++)
@@ -32,12 +105,38 @@
     endfunction
 
     function void store_settings();
-      if (store == null)
-        return;
-      store.step = int'(shadow[REG_UI_STEP][15:0]);
-      store.ui_length = int'(shadow[REG_UI_LENGTH][12:0]);
-      store.plane_map = {shadow[REG_PLANE_MAP1][17:0], shadow[REG_PLANE_MAP0][29:0]};
-      store.clear_value = shadow[REG_CLEAR_VALUE];
+      foreach (stores[s]) begin
+        stores[s].step = int'(shadow[REG_UI_STEP][15:0]);
+        stores[s].ui_length = int'(shadow[REG_UI_LENGTH][12:0]);
+        stores[s].plane_map = {shadow[REG_PLANE_MAP1][17:0], shadow[REG_PLANE_MAP0][29:0]};
+        stores[s].clear_value = shadow[REG_CLEAR_VALUE];
+      end
+    endfunction
+
+    // The copy of ACC_FORCE reaches the qualifier some cycles after the
+    // samples of its capture, so a change may act on captures taken a little
+    // before its request
+    function store_change open_store_change(input bit run, input bit value, input string name, input int index);
+      store_change entry = new();
+      entry.run = run;
+      entry.value = value;
+      entry.open = index + 1 - EVENT_MARGIN;
+      entry.close = 1 << 30;
+      entry.name = name;
+      store_pending.push_back(entry);
+      return entry;
+    endfunction
+
+    function bit force_possible();
+      if (shadow[REG_CONTROL][1])
+        return 1;
+      foreach (stores[s])
+        if (stores[s].acc_force)
+          return 1;
+      foreach (store_pending[e])
+        if (!store_pending[e].run && store_pending[e].value)
+          return 1;
+      return 0;
     endfunction
 
     function front_change open_change(input front_event_t change, input bit optional, input bit resume,
@@ -80,10 +179,11 @@
       front_event_t change = '0;
       logic [31:0] masked;
       write_entry = null;
+      force_entry = null;
       write_margin = EVENT_MARGIN;
       masked = value & register_mask(address);
       case (address)
-        REG_CONTROL:
+        REG_CONTROL: begin
           if (masked[0] != shadow[REG_CONTROL][0]) begin
             change.set_deciding = 1;
             change.deciding = masked[0];
@@ -92,6 +192,11 @@
             if (masked[0])
               write_margin = RESUME_BOUND;
           end
+          if (masked[1] != shadow[REG_CONTROL][1]) begin
+            force_entry = open_store_change(0, masked[1], masked[1] ? "ACC_FORCE set" : "ACC_FORCE clear", index);
+            force_entry.at_once = force_at_once;
+          end
+        end
         REG_UI_STEP:
           if (masked[15:0] != shadow[REG_UI_STEP][15:0]) begin
             change.set_step = 1;
@@ -115,8 +220,14 @@
       endcase
     endfunction
 
-    function void write_end(input front_change entry, input int margin, input logic [7:0] address,
-                            input logic [31:0] value, input bit done, input int index);
+    // The copy of ACC_FORCE is held before the acknowledge rises
+    function void write_end(input front_change entry, input int margin, input store_change store_entry,
+                            input logic [7:0] address, input logic [31:0] value, input bit done, input int index,
+                            input int ack_index);
+      if (store_entry != null) begin
+        store_entry.optional = !done;
+        store_entry.close = done ? ack_index : index + EVENT_MARGIN;
+      end
       if (!done) begin
         if (entry != null) begin
           entry.optional = 1;
@@ -124,6 +235,12 @@
         end
         return;
       end
+
+      // A write is acknowledged only after the refresh that follows a reset
+      foreach (store_pending[e])
+        if (store_pending[e].until_decisions && store_pending[e].open <= index
+            && store_pending[e].close > index + EVENT_MARGIN)
+          store_pending[e].close = index + EVENT_MARGIN;
       if (entry != null)
         close_change(entry, margin, index);
       if (register_mask(address) != 0)
@@ -151,6 +268,7 @@
   localparam int RD_RESET_MIN = 8;
   localparam int CFG_RESET_MIN = 4;
   localparam int HYPOTHESES_MAX = 400;
+  localparam int STORES_MAX = 400;
 
   localparam int GEN_WAVE = 0;
   localparam int GEN_CYCLE = 1;
@@ -300,11 +418,13 @@
   int write_offsets = 8;
   int readout_offsets = 6;
   int random_trials = 4;
+  int force_segments = 2;
+  int force_reset_kinds = 3;
 
   // Register file as software sees it
   bench_book book = new();
   int lanes = 8;
-  eacc_store_model store;
+  store_candidate store;
 
   // Model states, one for each cycle at which a pending change may have landed
   bit model_run = 0;
@@ -351,6 +471,8 @@
   real in_phi [INPUTS];
   real in_step [INPUTS];
   longint unsigned acc_cycles_driven = 0;
+  bit span_counting = 0;
+  int span_captures = 0;
   int ui_first = -1;
   real window_phi_first = 0.0;
 
@@ -499,6 +621,8 @@
     gen_phase += 32.0 * step;
     if (acc)
       acc_cycles_driven++;
+    if (span_counting)
+      span_captures++;
 
     smp_data = data;
     smp_phase = phase;
@@ -677,18 +801,152 @@
     count_decisions(index, valid, data);
   endfunction
 
+  //--------------------------------------------------------------------------
+  // Store models
+  //
+  // A change of ACC_FORCE, or RUN and STOP while it may be set, changes what
+  // is counted but not the decisions, so the ports cannot tell us where it
+  // landed. We keep one store model for each cycle at which it may have
+  // landed, and the next frame read out picks those that match it.
+  //--------------------------------------------------------------------------
+
+  function automatic bit store_landed(input store_candidate candidate, input store_change entry);
+    return entry.run ? candidate.running == entry.value : candidate.acc_force == entry.value;
+  endfunction
+
+  function automatic void store_land(input store_candidate candidate, input store_change entry, input int index);
+    if (entry.run)
+      candidate.running = entry.value;
+    else
+      candidate.acc_force = entry.value;
+    candidate.landings = {candidate.landings, $sformatf(" %s at %0d", entry.name, index - entry.open)};
+  endfunction
+
+  bit stores_touched = 0;
+
+  // Returns whether a RUN or STOP change is open at this capture
+  function automatic bit step_stores(input int index, input bit deciding);
+    store_candidate kept [$];
+    store_candidate copy;
+    store_change entry;
+    int count;
+    bit run_open = 0;
+
+    // The refresh after a reset lands before decisions resume
+    for (int e = book.store_pending.size() - 1; e >= 0; e--) begin
+      entry = book.store_pending[e];
+      if (entry.until_decisions && deciding && index >= entry.open && entry.close >= index)
+        entry.close = index - 1;
+      if (index > entry.close) begin
+        if (!entry.optional) begin
+          kept.delete();
+          foreach (book.stores[s])
+            if (store_landed(book.stores[s], entry))
+              kept.push_back(book.stores[s]);
+          if (kept.size() == 0) begin
+            fail($sformatf("bench: no store model in which %s landed", entry.name));
+            foreach (book.stores[s])
+              store_land(book.stores[s], entry, index);
+          end else
+            book.stores = kept;
+        end
+        book.store_pending.delete(e);
+        stores_touched = 1;
+      end
+    end
+
+    foreach (book.store_pending[e]) begin
+      entry = book.store_pending[e];
+      if (index < entry.open)
+        continue;
+      if (!entry.started) begin
+        entry.started = 1;
+        if (entry.run)
+          foreach (book.stores[s])
+            book.stores[s].running = !entry.value;
+        if (entry.at_once)
+          foreach (book.stores[s])
+            store_land(book.stores[s], entry, index);
+      end
+      if (entry.run)
+        run_open = 1;
+      stores_touched = 1;
+      count = book.stores.size();
+      for (int s = 0; s < count; s++)
+        if (!store_landed(book.stores[s], entry)) begin
+          copy = book.stores[s].copy();
+          store_land(copy, entry, index);
+          book.stores.push_back(copy);
+        end
+    end
+    return run_open;
+  endfunction
+
+  function automatic void merge_stores();
+    store_candidate kept [$];
+    int seen [longint unsigned][$];
+    longint unsigned digest;
+    bit duplicate;
+    stores_touched = 0;
+    if (book.stores.size() < 2)
+      return;
+    foreach (book.stores[s]) begin
+      int group [$];
+      digest = book.stores[s].key();
+      duplicate = 0;
+      if (seen.exists(digest)) begin
+        group = seen[digest];
+        foreach (group[g])
+          if (kept[group[g]].same(book.stores[s]))
+            duplicate = 1;
+      end
+      if (!duplicate) begin
+        group.push_back(kept.size());
+        seen[digest] = group;
+        kept.push_back(book.stores[s]);
+      end
+    end
+    if (kept.size() > STORES_MAX) begin
+      fail($sformatf("bench: %0d store models open at once", kept.size()));
+      kept = kept[0:STORES_MAX - 1];
+    end
+    book.stores = kept;
+  endfunction
+
+  function automatic void stores_clear();
+    foreach (book.stores[s])
+      book.stores[s].clear();
+    stores_touched = 1;
+  endfunction
+
+  function automatic void stores_clear_statistics();
+    foreach (book.stores[s])
+      book.stores[s].clear_statistics();
+    stores_touched = 1;
+  endfunction
+
   // Samples taken while decisions are held off are not accumulated, so their
-  // qualifier does not step the level-histogram pointer
+  // qualifier does not step the level-histogram pointer. ACC_FORCE steps it
+  // in every RUN cycle.
   function automatic void accumulate(input int index);
     int slot;
     bit relevant;
     bit acc;
+    bit deciding;
+    bit run_open;
+    bit run;
+    longint unsigned levels;
     if (store == null || index < 0)
       return;
-    if (index == store_reset_at)
-      store.reset();
+    if (index == store_reset_at) begin
+      foreach (book.stores[s])
+        book.stores[s].reset();
+      stores_touched = 1;
+    end
     slot = input_slot(index);
-    relevant = in_acc[slot] || in_acc[input_slot(index - 1)];
+    deciding = hypotheses[0].deciding_at(index);
+    run_open = step_stores(index, deciding);
+    relevant = in_acc[slot] || in_acc[input_slot(index - 1)] || book.force_possible();
     if (relevant && store_checked)
       foreach (hypotheses[h])
         if (hypotheses[h].valid_at(index) != hypotheses[0].valid_at(index)
@@ -697,8 +955,21 @@
             fail($sformatf("bench: capture %0d accumulated while the model is unresolved", index));
           break;
         end
-    acc = in_acc[slot] && hypotheses[0].deciding_at(index);
-    store.cycle(in_data[slot], hypotheses[0].valid_at(index), hypotheses[0].slice_at(index), acc, in_run[slot]);
+    acc = in_acc[slot] && deciding;
+    foreach (book.stores[s]) begin
+      store_candidate candidate = book.stores[s];
+      run = run_open ? candidate.running : in_run[slot];
+      levels = candidate.level_updates;
+      candidate.cycle(in_data[slot], hypotheses[0].valid_at(index), hypotheses[0].slice_at(index), acc, run);
+      if (run && candidate.acc_force && !acc) begin
+        candidate.forced_cycles++;
+        if (candidate.level_updates != levels)
+          candidate.forced_levels++;
+      end
+    end
+    if (stores_touched)
+      merge_stores();
+    store = book.stores[0];
   endfunction
 
   always @(negedge smp_clk) begin
@@ -868,6 +1139,7 @@
 
   task automatic reg_write(input logic [7:0] address, input logic [31:0] value);
     front_change entry;
+    store_change store_entry;
     int margin;
     logic [31:0] unused;
     bit done;
@@ -875,9 +1147,10 @@
       note($sformatf("write %h to %h from capture %0d", value, address, capture_index + 1));
     book.write_begin(address, value, capture_index);
     entry = book.write_entry;
+    store_entry = book.force_entry;
     margin = book.write_margin;
     cfg_transfer(1, address, value, unused, done);
-    book.write_end(entry, margin, address, value, done, capture_index);
+    book.write_end(entry, margin, store_entry, address, value, done, capture_index, cfg_ack_capture);
     if (trace)
       note($sformatf("write %h to %h acknowledged at capture %0d", value, address, capture_index));
   endtask
@@ -935,7 +1208,7 @@
 
   task automatic clear_counters();
     command(CMD_CLEAR);
-    store.clear();
+    stores_clear();
     store_checked = 1;
     wait_status(STATUS_CLEARING, 0, 40, "the end of CLEAR");
   endtask
@@ -946,29 +1219,71 @@
   endtask
 
   // RUN with the qualifier low around the command, so that the model knows
-  // every counted cycle exactly
+  // every counted cycle exactly. With ACC_FORCE set it cannot be low, and a
+  // store model is kept for each cycle at which RUN or STOP may land.
   task automatic start_run();
+    store_change entry = null;
     if (gen_acc_mode != ACC_OFF)
       fail("bench: RUN with the qualifier high");
+    if (book.force_possible()) begin
+      model_run = 1;
+      entry = book.open_store_change(1, 1, "RUN", capture_index);
+    end
     command(CMD_RUN);
+    if (entry != null)
+      entry.close = capture_index + EVENT_MARGIN;
     expect_status(STATUS_RUNNING, STATUS_RUNNING, "RUN");
     wait_smp(EVENT_MARGIN);
     model_run = 1;
   endtask
 
   task automatic stop_run();
+    store_change entry = null;
     set_acc(ACC_OFF);
     wait_smp(ACC_DELAY + 12);
     model_run = 0;
+    if (book.force_possible())
+      entry = book.open_store_change(1, 0, "STOP", capture_index);
     command(CMD_STOP);
+    if (entry != null)
+      entry.close = capture_index + EVENT_MARGIN;
     wait_status(STATUS_RUNNING, 0, 20, "the end of DRAIN");
   endtask
 
   task automatic set_channel(input bit enable);
-    reg_write(REG_CONTROL, {31'b0, enable});
+    reg_write(REG_CONTROL, {book.shadow[REG_CONTROL][31:1], enable});
     settle_model(RESUME_BOUND + 50);
   endtask
 
+  // A write of ACC_FORCE, where asked with the qualifier high over every
+  // cycle at which it may land, so that it cannot change what is counted.
+  // The model then lands it at once, and a qualifier that was not high
+  // would show as a frame that differs.
+  task automatic set_force(input bit value, input bit qualified);
+    int mode = gen_acc_mode;
+    if (qualified) begin
+      set_acc(ACC_ON);
+      wait_smp(EVENT_MARGIN + 2);
+    end
+    book.force_at_once = qualified;
+    reg_write(REG_CONTROL, {book.shadow[REG_CONTROL][31:2], value, book.shadow[REG_CONTROL][0]});
+    book.force_at_once = 0;
+    wait_smp(EVENT_MARGIN + 2);
+    if (qualified)
+      set_acc(mode);
+  endtask
+
+  // Every capture from the start of the span to its end is qualified, by the
+  // qualifier around the writes and by ACC_FORCE between them
+  task automatic force_span(input bit enable);
+    if (enable) begin
+      span_captures = 0;
+      span_counting = 1;
+    end
+    set_force(enable, 1);
+    span_counting = enable;
+  endtask
+
   //--------------------------------------------------------------------------
   // Readout port
   //--------------------------------------------------------------------------
@@ -989,6 +1304,7 @@
   bit held = 0;
   logic [63:0] held_data;
   logic held_last;
+  bit frame_resolving = 0;
 
   function automatic void take_word(input logic [63:0] word, input logic last);
     if (!frame_active) begin
@@ -996,7 +1312,9 @@
       return;
     end
     frame_seen[frame_index] = word;
-    if (word !== frame_expect[frame_index])
+    if (word !== frame_expect[frame_index] && frame_resolving)
+      frame_errors++;
+    else if (word !== frame_expect[frame_index])
       fail_repeated(frame_errors, 3, $sformatf("frame word %0d (SRAM %0d word %0d): model %h, port %h", frame_index,
                     frame_index / WORDS, frame_index % WORDS, frame_expect[frame_index], word));
     if (last !== (frame_index == FRAME_WORDS - 1))
@@ -1048,6 +1366,7 @@
       fail("bench: readout of counters that were never cleared");
     for (int n = 0; n < FRAME_WORDS; n++)
       frame_expect[n] = store.frame_word(n);
+    frame_resolving = book.stores.size() > 1;
     frame_index = 0;
     frame_errors = 0;
     frame_abandon_at = 0;
@@ -1084,6 +1403,54 @@
     end
   endfunction
 
+  function automatic void frame_mismatch(input string what);
+    string list = "";
+    for (int s = 0; s < SRAMS; s++) begin
+      int differing = 0;
+      for (int w = 0; w < WORDS; w++)
+        if (frame_seen[s * WORDS + w] !== frame_expect[s * WORDS + w])
+          differing++;
+      if (differing != 0)
+        list = {list, $sformatf(" %0d:%0d", s, differing)};
+    end
+    fail($sformatf("%s: %0d frame words differ (SRAM:words%s)", what, frame_errors, list));
+    frame_sums(what);
+  endfunction
+
+  // Keeps the store models whose frame is the one read out
+  function automatic void resolve_stores(input string what);
+    store_candidate kept [$];
+    int best = 0;
+    int best_differing = FRAME_WORDS + 1;
+    foreach (book.stores[s]) begin
+      int differing = 0;
+      for (int n = 0; n < FRAME_WORDS; n++)
+        if (book.stores[s].frame_word(n) !== frame_seen[n])
+          differing++;
+      if (differing == 0)
+        kept.push_back(book.stores[s]);
+      if (differing < best_differing) begin
+        best_differing = differing;
+        best = s;
+      end
+    end
+    if (kept.size() == 0) begin
+      for (int n = 0; n < FRAME_WORDS; n++)
+        frame_expect[n] = book.stores[best].frame_word(n);
+      frame_errors = best_differing;
+      note($sformatf("%s: no store model of %0d matches; the closest has%s", what, book.stores.size(),
+                     book.stores[best].landings));
+      frame_mismatch(what);
+      kept.push_back(book.stores[best]);
+    end else
+      note($sformatf("%s: frame of %0d words matches %0d of %0d store models, the first with%s", what, FRAME_WORDS,
+                     kept.size(), book.stores.size(), kept[0].landings));
+    foreach (kept[s])
+      kept[s].landings = "";
+    book.stores = kept;
+    store = book.stores[0];
+  endfunction
+
   task automatic readout_finish(input string what);
     int waited = 0;
     if (ready_mode == READY_NEVER)
@@ -1094,21 +1461,13 @@
     end
     if (frames_done == frames_before)
       fail($sformatf("%s: frame not complete, %0d of %0d words", what, frame_index, FRAME_WORDS));
+    else if (frame_resolving && frame_index == FRAME_WORDS)
+      resolve_stores(what);
     else if (frame_errors == 0 && frame_index == FRAME_WORDS)
       note($sformatf("%s: frame of %0d words matches the model", what, FRAME_WORDS));
-    else begin
-      string list = "";
-      for (int s = 0; s < SRAMS; s++) begin
-        int differing = 0;
-        for (int w = 0; w < WORDS; w++)
-          if (frame_seen[s * WORDS + w] !== frame_expect[s * WORDS + w])
-            differing++;
-        if (differing != 0)
-          list = {list, $sformatf(" %0d:%0d", s, differing)};
-      end
-      fail($sformatf("%s: %0d frame words differ (SRAM:words%s)", what, frame_errors, list));
-      frame_sums(what);
-    end
+    else
+      frame_mismatch(what);
+    frame_resolving = 0;
     wait_status(STATUS_READING, 0, 20, "the end of READ");
     ready_mode = READY_ALWAYS;
   endtask
@@ -1154,11 +1513,21 @@
     defaults_pending = 0;
   endfunction
 
+  // The refresh after a reset carries the register's ACC_FORCE to the copy
+  function automatic void open_refresh(input string name);
+    store_change entry;
+    if (smp_in_reset || cfg_in_reset)
+      return;
+    entry = book.open_store_change(0, book.shadow[REG_CONTROL][1], name, capture_index);
+    entry.until_decisions = 1;
+  endfunction
+
   function automatic void smp_reset_end();
     if (trace)
       note($sformatf("sample reset released before capture %0d", capture_index + 1));
     smp_in_reset = 0;
     open_resume("resume after the sample reset");
+    open_refresh("refresh after the sample reset");
   endfunction
 
   function automatic void cfg_reset_begin();
@@ -1169,6 +1538,11 @@
         book.pending[e].optional = 1;
         book.pending[e].close = capture_index + CFG_RESET_REACH;
       end
+    foreach (book.store_pending[e])
+      if (!book.store_pending[e].run) begin
+        book.store_pending[e].optional = 1;
+        book.store_pending[e].close = capture_index + CFG_RESET_REACH;
+      end
     change.set_deciding = 1;
     change.deciding = 0;
     entry = book.open_change(change, 0, 0, "hold-off by the cfg reset", capture_index);
@@ -1186,6 +1560,7 @@
   function automatic void cfg_reset_end();
     cfg_in_reset = 0;
     open_resume("resume after the cfg reset");
+    open_refresh("refresh after the cfg reset");
   endfunction
 
   task automatic smp_reset_pulse(input int length);
@@ -1267,8 +1642,12 @@
       lanes = int'(id[7:0]);
     book.lanes = lanes;
     book.shadow_defaults();
-    store = new(lanes);
-    book.store = store;
+    begin
+      store_candidate first = new(lanes);
+      book.stores.delete();
+      book.stores.push_back(first);
+      store = first;
+    end
     book.store_settings();
     settle_model(RESUME_BOUND + 100);
     check_registers();
@@ -1490,7 +1869,7 @@
     gen_symbol_seed = 64'h5EED_0001;
     wave(128, 384, 640, 896, 24);
     wait_smp(300);
-    store.clear_statistics();
+    stores_clear_statistics();
     start_run();
     acc_before = acc_cycles_driven;
     ui_window_begin();
@@ -1522,6 +1901,58 @@
     $display("FIGURE decided_ui_fraction %0.4f", fraction);
     $display("FIGURE decision_latency_cycles %0d", decision_latency);
     $display("FIGURE threshold_latency_cycles %0d", threshold_latency);
+
+    // Again with ACC_FORCE set and the qualifier low
+    for (int n = 0; n < force_segments; n++)
+      force_workload(n == 0 ? "workload with ACC_FORCE, cleared with the qualifier low"
+                            : "workload with ACC_FORCE, set with the qualifier low", n != 0, n == 0 ? 2400 : 50);
+  endtask
+
+  // Every cycle of the span is qualified, by the qualifier high around one
+  // change of ACC_FORCE and by ACC_FORCE alone after or before it. The other
+  // change is made with the qualifier low, so that its landing decides the
+  // counts, and the frame tells where it landed. The long span comes before
+  // that change, where one store model is enough.
+  task automatic force_workload(input string what, input bit set_low, input int cycles);
+    real fraction;
+    longint unsigned qualified;
+    longint unsigned lane_points;
+
+    clear_counters();
+    stores_clear_statistics();
+    start_run();
+    ui_window_begin();
+    span_captures = 0;
+    span_counting = 1;
+    for (int n = 0; n < 2; n++) begin
+      set_force(n == 0, (n == 0) != set_low);
+      if (n == 0)
+        wait_smp(cycles);
+    end
+    span_counting = 0;
+    ui_window_end(what, fraction);
+    stop_run();
+    readout(READY_ALWAYS, 100, what);
+
+    qualified = store.acc_cycles;
+    note($sformatf("%s: %0d of %0d captures qualified, %0d lane updates, %0d level updates, %0d crossing updates", what,
+                   qualified, span_captures, store.lane_updates, store.level_updates, store.crossing_updates));
+    if (qualified < cycles || qualified > span_captures + EVENT_MARGIN)
+      fail($sformatf("%s: %0d qualified cycles in a span of %0d captures", what, qualified, span_captures));
+    if (sram_total(26) != qualified)
+      fail($sformatf("%s: level histogram holds %0d updates for %0d qualified cycles", what, sram_total(26), qualified));
+    if (store.lane_updates < qualified || store.lane_updates > qualified + 1)
+      fail($sformatf("%s: %0d lane updates for %0d qualified cycles", what, store.lane_updates, qualified));
+    for (int lane = 0; lane < lanes; lane++) begin
+      lane_points = 0;
+      for (int t = lane; t < 32; t += lanes)
+        lane_points += bin_total(0, t);
+      if (lane_points != store.lane_updates)
+        fail($sformatf("%s: lane %0d holds %0d points for %0d lane updates", what, lane, lane_points,
+                       store.lane_updates));
+    end
+    if (fraction != 1.0)
+      fail($sformatf("%s: %0.5f decisions per true UI", what, fraction));
   endtask
 
   // Histogram updates per cycle and the frame at one step
@@ -1536,7 +1967,7 @@
     wait_smp(150);
     if (count) begin
       clear_counters();
-      store.clear_statistics();
+      stores_clear_statistics();
       start_run();
       acc_before = acc_cycles_driven;
       ui_window_begin();
@@ -1694,7 +2125,7 @@
     gen_phase = 200.0 + real'(draw(2) % 64) / 64.0;
     wait_smp(200);
     clear_counters();
-    store.clear_statistics();
+    stores_clear_statistics();
     accumulate_cycles(ACC_ON, cycles);
     readout(READY_RANDOM, 90, what);
     for (int t = 0; t < time_bins; t++)
@@ -1775,6 +2206,49 @@
       lane_bins += bin_total(0, t);
     note($sformatf("isolated qualifier: %0d qualified cycles, %0d lane points, %0d level updates",
                    acc_cycles_driven - acc_before, lane_bins, sram_total(26)));
+
+    for (int n = 0; n < force_segments; n++)
+      force_toggling(n == 0 ? "isolated qualifier, ACC_FORCE set in mid-run"
+                            : "qualifier one cycle in four, ACC_FORCE cleared in mid-run",
+                     n == 0 ? ACC_ISOLATED : ACC_PERIODIC, n == 0, 60);
+  endtask
+
+  // ACC_FORCE set or cleared with the qualifier toggling, and changed back
+  // with it high. The qualified cycles carry the upper half of the range, so
+  // every point in the lower half of the level histogram comes from a cycle
+  // that ACC_FORCE alone qualified.
+  task automatic force_toggling(input string what, input int mode, input bit set_toggling, input int cycles);
+    longint unsigned acc_before;
+    longint unsigned low_bins = 0;
+
+    gen_split = 1;
+    clear_counters();
+    stores_clear_statistics();
+    start_run();
+    acc_before = acc_cycles_driven;
+    set_acc(mode);
+    wait_smp(100);
+    for (int n = 0; n < 2; n++) begin
+      set_force(n == 0, (n == 0) != set_toggling);
+      wait_smp(n == 0 ? cycles : 30);
+    end
+    stop_run();
+    gen_split = 0;
+    readout(READY_RANDOM, 70, what);
+
+    for (int d = 0; d < level_count; d++)
+      for (int c = 0; c < amplitude_bins / 2; c++)
+        low_bins += frame_count(26, 64 * d + c);
+    note($sformatf("%s: %0d cycles qualified by the port, %0d by ACC_FORCE alone, %0d level updates", what,
+                   acc_cycles_driven - acc_before, store.forced_cycles, sram_total(26)));
+    if (store.forced_cycles < cycles / 2)
+      fail($sformatf("%s: only %0d cycles qualified by ACC_FORCE alone", what, store.forced_cycles));
+    if (low_bins != store.forced_levels)
+      fail($sformatf("%s: %0d lower-half points for %0d level updates in cycles that ACC_FORCE alone qualified", what,
+                     low_bins, store.forced_levels));
+    if (sram_total(26) != acc_cycles_driven - acc_before + store.forced_levels)
+      fail($sformatf("%s: %0d level updates for %0d qualified cycles and %0d forced ones", what, sram_total(26),
+                     acc_cycles_driven - acc_before, store.forced_levels));
   endtask
 
   // A periodic pattern must not lock the rising or the falling transitions
@@ -1844,7 +2318,7 @@
     use_step(16'h8000, 13'h0200, 0.5);
     wait_smp(100);
     clear_counters();
-    store.clear_statistics();
+    stores_clear_statistics();
     accumulate_cycles(ACC_ON, 600);
     readout(READY_RANDOM, 20, "back-to-back, pattern 0,3");
     note($sformatf("back-to-back: %0d crossing updates in %0d cycles", store.crossing_updates, store.acc_cycles));
@@ -1923,7 +2397,7 @@
 
     // STOP and RUN during CLEAR, LOAD_LEVELS during CLEAR
     command(CMD_CLEAR);
-    store.clear();
+    stores_clear();
     command(CMD_STOP);
     read_status(status);
     command(CMD_RUN);
@@ -1970,7 +2444,7 @@
 
     // Channel disabled during CLEAR and during READ
     command(CMD_CLEAR);
-    store.clear();
+    stores_clear();
     set_channel(0);
     wait_status(STATUS_CLEARING, 0, 40, "the end of CLEAR with the channel disabled");
     set_channel(1);
@@ -1983,6 +2457,35 @@
     set_channel(1);
     readout_finish("channel disabled during READ");
 
+    // ACC_FORCE written while accumulating, carried by a write of another
+    // register and kept while the channel is disabled, where it still steps
+    // the level-histogram pointer
+    gen_symbol_seed = 64'h5EED_000C;
+    wave(128, 384, 640, 896, 20);
+    wait_smp(100);
+    clear_counters();
+    stores_clear_statistics();
+    start_run();
+    force_span(1);
+    wait_smp(200);
+    reg_write(REG_LEVEL_INIT0 + 3, book.shadow[REG_LEVEL_INIT0 + 3]);
+    wait_smp(200);
+    set_channel(0);
+    wait_smp(200);
+    set_channel(1);
+    wait_smp(200);
+    force_span(0);
+    stop_run();
+    readout(READY_RANDOM, 60, "ACC_FORCE written while accumulating");
+    note($sformatf("ACC_FORCE written while accumulating: %0d captures qualified, %0d level updates",
+                   store.acc_cycles, sram_total(26)));
+    if (store.acc_cycles != span_captures)
+      fail($sformatf("ACC_FORCE written while accumulating: %0d of %0d captures qualified", store.acc_cycles,
+                     span_captures));
+    if (sram_total(26) != store.level_updates || sram_total(26) >= span_captures)
+      fail($sformatf("ACC_FORCE written while accumulating: %0d level updates in %0d captures, the model %0d",
+                     sram_total(26), span_captures, store.level_updates));
+
     // Channel disabled during RUN with the qualifier held high: the frozen
     // samples must not be counted. One value per cycle makes the level
     // histogram independent of its slot pointer.
@@ -2123,6 +2626,93 @@
     wait_smp(300);
     stop_run();
     readout(READY_RANDOM, 60, "after the cfg reset");
+
+    force_resets();
+  endtask
+
+  // ACC_FORCE through each reset alone, in mid-traffic: the readout reset
+  // and the register reset during RUN, the sample reset before it. The
+  // register keeps ACC_FORCE through the readout and the sample reset, and
+  // the refresh after the sample reset carries it to the copy. The register
+  // reset clears it at once, and the copy goes on counting every cycle until
+  // the refresh carries the 0.
+  task automatic force_resets();
+    string what;
+    logic [31:0] value;
+    logic [31:0] expected;
+    longint unsigned levels = 0;
+
+    gen_symbol_seed = 64'h5EED_000D;
+    wave(128, 384, 640, 896, 20);
+    wait_smp(100);
+    for (int kind = 0; kind < force_reset_kinds; kind++) begin
+      what = kind == 0 ? "the readout reset" : kind == 1 ? "the cfg reset" : "the sample reset";
+      if (kind == 2) begin
+        set_force(1, 0);
+        fork
+          smp_reset_pulse(SMP_RESET_MIN);
+          begin
+            wait (smp_in_reset == 1);
+            wait (smp_in_reset == 0);
+            expect_register(REG_CONTROL, 32'h3, "first access after the sample reset");
+          end
+        join
+        settle_model(RESUME_BOUND + 50);
+        expect_status(32'hF, STATUS_READY, "the sample reset with ACC_FORCE set");
+      end
+      clear_counters();
+      stores_clear_statistics();
+      start_run();
+      if (kind != 2)
+        force_span(1);
+      wait_smp(kind == 2 ? 50 : 100);
+
+      // Reset, then an access in its first cycle after
+      if (kind == 0)
+        rd_reset_pulse(RD_RESET_MIN);
+      if (kind == 1) begin
+        cfg_reset_pulse(CFG_RESET_MIN);
+        cfg_immediate = 1;
+      end
+      if (kind != 2) begin
+        expected = kind == 0 ? 32'h3 : 32'h1;
+        reg_read(REG_CONTROL, value);
+        if (value !== expected)
+          fail($sformatf("first access after %s with ACC_FORCE set: CONTROL reads %h, expected %h", what, value,
+                         expected));
+        expect_status(32'hF, STATUS_READY | STATUS_RUNNING, {what, " with ACC_FORCE set"});
+      end
+      if (kind == 1) begin
+        settle_model(RESUME_BOUND + 50);
+        wait_smp(ACC_DELAY + 4);
+        levels = store.level_updates;
+      end
+      wait_smp(kind == 2 ? 30 : 200);
+      if (kind != 1)
+        force_span(0);
+      stop_run();
+      readout(READY_RANDOM, 70, {"ACC_FORCE through ", what});
+
+      note($sformatf("ACC_FORCE through %s: %0d qualified cycles, %0d level updates", what, store.acc_cycles,
+                     sram_total(26)));
+      if (kind == 0 && (store.acc_cycles != span_captures || sram_total(26) != span_captures))
+        fail($sformatf("ACC_FORCE through the readout reset: %0d level updates and %0d qualified cycles in %0d captures",
+                       sram_total(26), store.acc_cycles, span_captures));
+      if (kind == 1 && (sram_total(26) != levels || levels == 0))
+        fail($sformatf("ACC_FORCE through the cfg reset: %0d level updates, %0d of them before decisions resumed",
+                       sram_total(26), levels));
+      if (kind == 2 && (store.acc_cycles < 80 || sram_total(26) != store.acc_cycles))
+        fail($sformatf("ACC_FORCE after the sample reset: %0d level updates for %0d qualified cycles", sram_total(26),
+                       store.acc_cycles));
+
+      // A run qualified by smp_acc alone. Its level histogram shows the
+      // pointer steps that ACC_FORCE made before the refresh, to within a
+      // multiple of 32.
+      if (kind == 1) begin
+        accumulate_cycles(ACC_ON, 200);
+        readout(READY_ALWAYS, 100, "after ACC_FORCE through the cfg reset");
+      end
+    end
   endtask
 
   // All resets together at their minimum lengths
@@ -2197,8 +2787,13 @@
 
   task automatic run_port();
     logic [7:0] ignored [$] = '{REG_ID, REG_STATUS, 8'h0E, 8'h0F, 8'h10, 8'h5A, 8'h80, 8'hFF};
+    logic [31:0] control_values [$] = '{32'h3, 32'h1, 32'h2, 32'h0};
     logic [31:0] status;
 
+    // Revision 2 defaults
+    expect_register(REG_ID, 32'hEACC_0200 | lanes, "revision 2");
+    expect_register(REG_CONTROL, 32'h1, "ACC_FORCE after power-up");
+
     // Samples at L1, where no decided sample votes, so that every change
     // of the loop gain acts alike whenever it lands
     gen_quiet = 384;
@@ -2222,6 +2817,13 @@
     for (int a = REG_UI_STEP; a <= REG_CLEAR_VALUE; a++)
       reg_write(a[7:0], register_default(a[7:0], lanes) | ~register_mask(a[7:0]));
     check_registers();
+
+    // Both CONTROL bits, with the unused bits set at random
+    foreach (control_values[n]) begin
+      reg_write(REG_CONTROL, control_values[n] | (draw(2) & 32'hFFFF_FFFC));
+      settle_model(RESUME_BOUND + 50);
+      expect_register(REG_CONTROL, control_values[n], "CONTROL readback");
+    end
     set_channel(1);
 
     // Commands with unused bits set act as their one command bit
