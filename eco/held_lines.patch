A line whose fill failed stays in the tag compare while it is being filled
or held, and misses once it is evictable. The axi_faults run gains a
directed case of each: an error line looked up during its fill, and an
error line looked up while another tile holds it. Every run also checks
that no line is requested again while a fill of it is outstanding.

diff --git a/rtl/pmc_ref_cache.sv b/rtl/pmc_ref_cache.sv
index f4bd280..6f3c88f 100644
--- a/rtl/pmc_ref_cache.sv
+++ b/rtl/pmc_ref_cache.sv
@@ -186,11 +186,14 @@ module pmc_ref_cache
     end
   end
 
-  // tag compare, a line that failed its fill is never hit again
+  // tag compare
+  // A line whose fill failed still hits while it is being filled or held, so
+  // that no tag is allocated twice. Once evictable it misses, and it is
+  // dropped at the next edge.
   always_comb begin
     for (int index = 0; index < LINES; index++) begin
-      hit_left_vector[index] = tag_valid[index] && !fill_failed[index] && (tag[index] == key_left);
-      hit_right_vector[index] = tag_valid[index] && !fill_failed[index] && (tag[index] == key_right);
+      hit_left_vector[index] = tag_valid[index] && !(fill_failed[index] && evictable[index]) && (tag[index] == key_left);
+      hit_right_vector[index] = tag_valid[index] && !(fill_failed[index] && evictable[index]) && (tag[index] == key_right);
     end
   end
 
diff --git a/tb/prattle_mc_tb.sv b/tb/prattle_mc_tb.sv
index a76abfc..bde7768 100644
--- a/tb/prattle_mc_tb.sv
+++ b/tb/prattle_mc_tb.sv
@@ -211,6 +211,26 @@ module prattle_mc_tb;
   int line_requests [int];
   int requests_total = 0;
 
+  // fills in flight by line: the burst due next and the beats returned
+  int fill_next [int];
+  int fill_beats [int];
+
+  // error on the first beat of one burst of a line's fill, for every line when fault_line is -1
+  int fault_line = -1;
+  int fault_burst = -1;
+  bit fault_first_only = 1'b0;
+  bit fault_given [int];
+
+  // directed cases watching the requests of their lines
+  int watch_case = 0;
+  bit watch_lines [int];
+  bit watch_tile_reads [int];
+  int watch_first_row = 0;
+  int watch_tiles_sent [$];
+  int watch_tiles_started [$];
+  int port_tile = -1;
+  bit port_tile_open = 1'b0;
+
   // port rules carried between samples
   bit pred_waiting = 1'b0;
   logic [OUTPUT_BITS-1:0] pred_data_held = '0;
@@ -499,6 +519,8 @@ module prattle_mc_tb;
     block_command.delete();
     pred_waiting = 1'b0;
     address_waiting = 1'b0;
+    fill_next.delete();
+    fill_beats.delete();
 
     // registers return to their reset values
     picture_width = 1;
@@ -651,6 +673,42 @@ module prattle_mc_tb;
     return 1'b0;
   endfunction
 
+  function automatic string line_name(int key);
+    return $sformatf("slot %0d line (%0d, %0d)", key >> 19, key & 255, (key >> 8) & 2047);
+  endfunction
+
+  // A line's 12 bursts come in order, and the line is not requested again until the last beat of its fill
+  // has returned. The directed cases check their own lines first, to fail with their own messages.
+  function automatic void watch_fill(int key, int slot, int component, int row);
+    int burst;
+    burst = 4 * component + row % 4;
+
+    if (watch_case == 1 && watch_lines.exists(key)) begin
+      if (fill_next.exists(key) && burst != fill_next[key]) begin
+        fail($sformatf("error line during its fill: %s requested again at edge %0d, with %0d of the 24 beats of its fill returned",
+                       line_name(key), core_edge, fill_beats[key]));
+      end else if (burst == 0) begin
+        watch_tiles_sent.push_back(port_tile_open ? port_tile : port_tile + 1);
+        watch_tiles_started.push_back(port_tile + 1);
+      end
+    end
+    if (watch_case == 2 && watch_lines.exists(key) && line_requests[key] > 12) begin
+      fail($sformatf("error line held by a tile: %s requested again at edge %0d after its fill had completed, with %0d rows of the block sent",
+                     line_name(key), core_edge, rows_received - watch_first_row));
+    end
+
+    if (fill_next.exists(key) && burst != fill_next[key]) begin
+      fail($sformatf("burst %0d of %s offered at edge %0d while burst %0d of its fill is due and %0d of 24 beats have returned",
+                     burst, line_name(key), core_edge, fill_next[key], fill_beats[key]));
+    end else if (!fill_next.exists(key) && burst != 0) begin
+      fail($sformatf("fill of %s begins with burst %0d at edge %0d", line_name(key), burst, core_edge));
+    end
+    if (!fill_next.exists(key)) begin
+      fill_beats[key] = 0;
+    end
+    fill_next[key] = burst + 1;
+  endfunction
+
   // An address offered after the core reset port falls, and before the reset acts, comes from the old
   // configuration. Any later one during the reset, or while old bursts are outstanding, is an error.
   function automatic void take_offer();
@@ -694,6 +752,7 @@ module prattle_mc_tb;
     if (!before_reset) begin
       line_requests[key] = line_requests.exists(key) ? line_requests[key] + 1 : 1;
       requests_total++;
+      watch_fill(key, slot, component, row);
     end
 
     offer.address = m_axi_araddr;
@@ -707,6 +766,11 @@ module prattle_mc_tb;
       offer.response1 = 2'b10;
       error_line_armed = 1'b0;
     end
+    if (!before_reset && fault_burst == 4 * component + row % 4 && (fault_line < 0 || key == fault_line)
+        && !(fault_first_only && fault_given.exists(key))) begin
+      offer.response0 = 2'b10;
+      fault_given[key] = 1'b1;
+    end
   endfunction
 
   function automatic void take_address();
@@ -731,12 +795,30 @@ module prattle_mc_tb;
       error_bursts++;
     end
     latency = latency_min + int'(next_port() % 32'(latency_max - latency_min + 1));
+
+    // A failing line returns its last burst late and the others early, so that lookups of the line
+    // fall between its error beat and its last beat.
+    if (!burst.old && fault_line >= 0
+        && line_key(int'(burst.slot), int'(burst.column) >> 5, int'(burst.row) >> 2) == fault_line) begin
+      latency = (burst.component == 2'd2 && burst.row % 4 == 3) ? latency_max : latency_min;
+    end
     burst.ready_edge = 64'(core_edge + 1) + 64'(latency);
     bursts.push_back(burst);
   endfunction
 
   function automatic void take_beat();
+    int key;
     beat_presenting = 1'b0;
+    if (!bursts[0].old) begin
+      key = line_key(int'(bursts[0].slot), int'(bursts[0].column) >> 5, int'(bursts[0].row) >> 2);
+      if (fill_beats.exists(key)) begin
+        fill_beats[key]++;
+      end
+      if (beat_index == 1 && 4 * int'(bursts[0].component) + int'(bursts[0].row) % 4 == 11) begin
+        fill_next.delete(key);
+        fill_beats.delete(key);
+      end
+    end
     if (beat_index == 0) begin
       beat_index = 1;
     end else begin
@@ -814,6 +896,8 @@ module prattle_mc_tb;
       return;
     end
     rows_received++;
+    port_tile = int'(expected.tile);
+    port_tile_open = !expected.last && expected_rows.size() != 0 && expected_rows[0].tile == expected.tile;
     if (expected.last) begin
       finish_block(int'(expected.block));
     end
@@ -833,6 +917,8 @@ module prattle_mc_tb;
     // read master, checked whatever the core reset does
     if (fabric_reset_seen) begin
       bursts.delete();
+      fill_next.delete();
+      fill_beats.delete();
       beat_index = 0;
       beat_presenting = 1'b0;
       address_waiting = 1'b0;
@@ -1458,12 +1544,150 @@ module prattle_mc_tb;
     pred_alternate = 1'b0;
   endtask
 
+  // a picture of 512 x 256 with every line invalid
+  task automatic flushed_layout();
+    logic [31:0] status;
+    write_register(CONTROL, 32'h0);
+    poll_status(STATUS_IDLE, STATUS_IDLE, 50, "idle before an error case", status);
+    program_layout(512, 256, 0, 0, 28'h031_0000, 1'b0);
+    write_register(CONTROL, 32'h3);
+    poll_status(STATUS_FLUSH_PENDING | STATUS_IDLE, STATUS_IDLE, 50, "flush before an error case", status);
+  endtask
+
+  function automatic int bursts_of(int key);
+    return line_requests.exists(key) ? line_requests[key] : 0;
+  endfunction
+
+  // The first few tiles of each of the first two tile rows read line (4, 4) of slot 0. Every fill of that
+  // line fails on the first beat of its second burst, and its last burst returns late, so the next tile
+  // that reads the line is resolved between the two.
+  task automatic error_line_in_fill();
+    command_t command;
+    key_queue_t lines;
+    int tile;
+    int x_int;
+    int y_int;
+    int first_end;
+    int second_start;
+
+    flushed_layout();
+    fabric(20, 300, 100, 0, 0);
+    command = blocks.new_command(124, 8, 64, 24, 1'b0);
+    command = blocks.with_list(command, 0, 0, 80, 22);
+    fault_line = line_key(0, 4, 4);
+    fault_burst = 1;
+    fault_first_only = 1'b0;
+    watch_lines[fault_line] = 1'b1;
+    tile = 0;
+    for (int tile_y = 0; tile_y < block_height(command); tile_y += 8) begin
+      for (int tile_x = 0; tile_x < block_width(command); tile_x += COLUMNS) begin
+        x_int = int'(command.x) + tile_x + (vector_x(command, 0) >>> 2);
+        y_int = int'(command.y) + tile_y + (vector_y(command, 0) >>> 2);
+        if ((x_int - 3) >> 5 <= 4 && (x_int + COLUMNS + 3) >> 5 >= 4 && (y_int - 3) >> 2 <= 4 && (y_int + 8 + 3) >> 2 >= 4) begin
+          watch_tile_reads[tile] = 1'b1;
+        end
+        tile++;
+      end
+    end
+    first_end = 0;
+    while (watch_tile_reads.exists(first_end)) begin
+      first_end++;
+    end
+    second_start = first_end;
+    while (!watch_tile_reads.exists(second_start)) begin
+      second_start++;
+    end
+    clear_requests();
+    watch_tiles_sent.delete();
+    watch_tiles_started.delete();
+    port_tile = -1;
+    port_tile_open = 1'b0;
+    watch_case = 1;
+    send(command);
+    wait_drained("error line during its fill");
+    watch_case = 0;
+
+    // one fill for each tile row that reads the line, the second after the first row's tiles are sent
+    if (watch_tiles_sent.size() != 2) begin
+      fail($sformatf("error line during its fill: %s filled %0d times, expected twice", line_name(fault_line),
+                     watch_tiles_sent.size()));
+    end else if (watch_tiles_sent[1] < first_end || watch_tiles_started[1] > second_start) begin
+      fail($sformatf("error line during its fill: %s filled again with %0d tiles sent and %0d begun, expected after tile %0d and before tile %0d",
+                     line_name(fault_line), watch_tiles_sent[1], watch_tiles_started[1], first_end - 1, second_start));
+    end
+
+    lines = block_lines(command, 1'b0, picture_width, picture_height);
+    foreach (lines[index]) begin
+      if (lines[index] != fault_line && bursts_of(lines[index]) != 12) begin
+        fail($sformatf("error line during its fill: %s fetched with %0d bursts, expected 12",
+                       line_name(lines[index]), bursts_of(lines[index])));
+      end
+    end
+    expect_register(STATUS, STATUS_ENABLE | STATUS_IDLE | STATUS_FILL_ERROR, "error line during its fill");
+    write_register(STATUS, STATUS_FILL_ERROR);
+    fault_line = -1;
+    fault_burst = -1;
+    fault_given.delete();
+    watch_lines.delete();
+    watch_tile_reads.delete();
+  endtask
+
+  // Three tiles side by side read the same five lines of one line column. The first fill of each line
+  // fails on its first beat. Tile 1 finds the lines while tile 0's fills are outstanding, and tile 2 is
+  // resolved while tile 1 still holds them.
+  task automatic error_line_held();
+    command_t command;
+    key_queue_t lines;
+
+    flushed_layout();
+    fabric(6, 6, 100, 0, 0);
+    command = blocks.new_command(64, 64, 3 * COLUMNS, 8, 1'b0);
+    command = blocks.with_list(command, 0, 2, 4 * (195 - 64) + 1, 4 * (93 - 64) + 2);
+    lines = block_lines(command, 1'b0, picture_width, picture_height);
+    if (lines.size() != 5) begin
+      fail($sformatf("error line held by a tile: block reads %0d lines, expected 5", lines.size()));
+    end
+    foreach (lines[index]) begin
+      watch_lines[lines[index]] = 1'b1;
+    end
+    fault_line = -1;
+    fault_burst = 0;
+    fault_first_only = 1'b1;
+    clear_requests();
+    watch_first_row = rows_received;
+    watch_case = 2;
+    send(command);
+    wait_drained("error line held by a tile");
+    watch_case = 0;
+
+    foreach (lines[index]) begin
+      if (bursts_of(lines[index]) != 12) begin
+        fail($sformatf("error line held by a tile: %s fetched with %0d bursts, expected 12",
+                       line_name(lines[index]), bursts_of(lines[index])));
+      end
+    end
+    expect_requests(60, "error line held by a tile");
+    expect_register(STATUS, STATUS_ENABLE | STATUS_IDLE | STATUS_FILL_ERROR, "error line held by a tile");
+    write_register(STATUS, STATUS_FILL_ERROR);
+    fault_burst = -1;
+    fault_first_only = 1'b0;
+    fault_given.delete();
+    watch_lines.delete();
+    fabric(2, 6, 100, 0, 0);
+  endtask
+
   task automatic test_axi_faults();
     command_t command;
     key_queue_t lines;
     logic [31:0] data;
     int errors;
     power_on();
+    error_line_in_fill();
+    error_line_held();
+
+    // the rest of the run starts from a power-on state
+    @(negedge core_clk);
+    power_on();
     program_cached_layout();
     enable();
 
