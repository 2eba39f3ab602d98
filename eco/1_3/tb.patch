--- a/tb/trsv_tile_tb.sv
+++ b/tb/trsv_tile_tb.sv
@@ -335,6 +335,17 @@
   longint nz_taken = 0;
   longint first_nz_cycle = -1;
 
+  // Barriers made as they are offered, in place of beat_mem, for a run longer than beat_mem holds.
+  // Every lane offers this many, and only the last carries last = 1.
+  int generated_barriers = 0;
+
+  function automatic logic [95:0] stream_beat(int lane, int index);
+    if (generated_barriers > 0) begin
+      return {3'b000, index == generated_barriers - 1, KIND_LEVEL_END, 89'd0};
+    end
+    return beat_mem[lane * MAX_BEATS + index];
+  endfunction
+
   initial begin
     for (int lane = 0; lane < LANES; lane++) begin
       stream_index[lane] = 0;
@@ -360,7 +371,9 @@
       if (taken) begin
         beat = nz_data[96*lane +: 96];
         take_cycle[lane] = cycle;
-        beat_take_cycle[lane * MAX_BEATS + stream_index[lane]] = cycle;
+        if (stream_index[lane] < MAX_BEATS) begin
+          beat_take_cycle[lane * MAX_BEATS + stream_index[lane]] = cycle;
+        end
         if (beat[91:89] <= 3'd1) begin
           nz_taken++;
           nz_take_cycles.push_back(cycle);
@@ -376,7 +389,7 @@
         nz_valid[lane] <= 1'b1;
       end else if (next < stream_limit[lane] && $urandom_range(99) >= bubble_percent) begin
         nz_valid[lane] <= 1'b1;
-        nz_data[96*lane +: 96] <= beat_mem[lane * MAX_BEATS + next];
+        nz_data[96*lane +: 96] <= stream_beat(lane, next);
       end else begin
         nz_valid[lane] <= 1'b0;
       end
@@ -613,9 +626,10 @@
 
   // Interrupt trace
   // Each rising edge of clk_axi records irq as it stood before the edge, so entry n is irq in the cycle
-  // that begins at edge n. The edges that take a read address, raise bvalid and change axi_rst_n
-  // are kept as entry numbers.
+  // that begins at edge n, and the cycle count of that edge. The edges that take a read address, raise
+  // bvalid and change axi_rst_n are kept as entry numbers.
   logic irq_trace [$];
+  longint trace_cycle [$];
   int read_address_edge = -1;
   int response_edge = -1;
   int axi_low_edge = -1;
@@ -625,6 +639,7 @@
 
   always @(posedge clk_axi) begin
     irq_trace.push_back(irq);
+    trace_cycle.push_back(cycle);
     if (axi_arvalid && axi_arready) begin
       read_address_edge = irq_trace.size();
     end
@@ -1735,6 +1750,120 @@
     end
   endtask
 
+  // Start edges after W
+  localparam int START_BIT7_EDGES = 4;
+  localparam int START_LANE_BITS_EDGES = 5;
+  localparam int START_IRQ_FALL_EDGES = 6;
+
+  int start_trials = 0;
+
+  // Number the next clk_axi edge
+  function automatic int axi_edge_after(longint clk_edge);
+    return int'((clk_edge - trace_cycle[0]) / 2) + 2;
+  endfunction
+
+  function automatic longint edge_cycle(int edge_number);
+    return trace_cycle[0] + 2 * longint'(edge_number - 1);
+  endfunction
+
+  // Return just after a clk_axi edge, so that an access asked for then is taken at the next one
+  task automatic wait_after_edge(int edge_number);
+    while (irq_trace.size() < edge_number) begin
+      @(negedge clk);
+    end
+  endtask
+
+  task automatic read_at(int edge_number, logic [11:0] address, output logic [31:0] value, input string what);
+    wait_after_edge(edge_number - 1);
+    read_register(address, value);
+    check(read_address_edge == edge_number,
+          $sformatf("%s: %s read taken at edge %0d, meant for edge %0d", what, register_name(address),
+                    read_address_edge, edge_number));
+  endtask
+
+  function automatic bit beats_taken(int op);
+    for (int lane = 0; lane < LANES; lane++) begin
+      if (stream_index[lane] != op_beat_start[op][lane]) begin
+        return 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
+  // Start and read ERROR twice
+  // The block takes a read at most every second edge, so the trials read at W+4 and W+6 and at W+5
+  // and W+7 in turn. Bits 6:0 are checked only where no beat of the new operation was taken before W.
+  task automatic start_with_reads(string what, bit lane_bits_defined, output int start_edge, input int first_offset = 0);
+    logic [31:0] old_value;
+    logic [31:0] value [2];
+    logic [31:0] expected;
+    logic [31:0] mask;
+    logic old_level;
+    int offset [2];
+    int edge_number;
+    offset[0] = first_offset > 0 ? first_offset : start_trials % 2 == 0 ? START_BIT7_EDGES : START_LANE_BITS_EDGES;
+    offset[1] = offset[0] + 2;
+    start_trials++;
+    old_value = error_value;
+    old_level = error_enable && old_value != '0;
+    edge_number = -1;
+
+    fork
+      write_irq(REG_START, 32'h1, OKAY, irq_level(), old_level, {what, ": START"});
+      begin
+        @(posedge axi_bvalid);
+        edge_number = irq_trace.size();
+        for (int index = 0; index < 2; index++) begin
+          read_at(edge_number + offset[index], REG_ERROR, value[index], {what, " after START"});
+        end
+      end
+    join
+    start_edge = response_edge;
+    check(edge_number == start_edge, $sformatf("%s: bvalid rose at edge %0d, response edge %0d", what, edge_number,
+                                               start_edge));
+
+    // Check the reads and irq
+    mask = ERROR_START_REFUSED | ERROR_LAST_MISMATCH | (lane_bits_defined ? 32'h7F : '0);
+    for (int index = 0; index < 2; index++) begin
+      expected = old_value & ERROR_START_REFUSED;
+      if (offset[index] <= START_BIT7_EDGES) begin
+        expected |= old_value & ERROR_LAST_MISMATCH;
+      end
+      if (offset[index] <= START_LANE_BITS_EDGES) begin
+        expected |= old_value & 32'h7F;
+      end
+      wait_trace(start_edge + offset[index]);
+      check((value[index] & mask) == (expected & mask),
+            $sformatf("%s: ERROR %08h read at W+%0d, expected %08h under mask %08h (%08h before START)", what,
+                      value[index], offset[index], expected, mask, old_value));
+      check(irq_trace[start_edge + offset[index]] === (error_enable && value[index] != '0),
+            $sformatf("%s: irq %b from W+%0d, where ERROR read %08h", what, irq_trace[start_edge + offset[index]],
+                      offset[index], value[index]));
+    end
+
+    // Check the fall at W+6
+    if (lane_bits_defined && (old_value & 32'h7F) != '0) begin
+      wait_trace(start_edge + START_IRQ_FALL_EDGES);
+      check(irq_held(start_edge + 1, start_edge + START_IRQ_FALL_EDGES - 1, error_enable) &&
+            irq_trace[start_edge + START_IRQ_FALL_EDGES] === (error_enable && (old_value & ERROR_START_REFUSED) != '0),
+            $sformatf("%s: irq from W+1 to W+%0d %s, expected %b until W+%0d, then %b", what, START_IRQ_FALL_EDGES,
+                      irq_text(start_edge + 1, start_edge + START_IRQ_FALL_EDGES), error_enable,
+                      START_IRQ_FALL_EDGES - 1, error_enable && (old_value & ERROR_START_REFUSED) != '0));
+    end
+    error_value = value[1];
+    $display("%s: START at edge %0d, ERROR %08h at W+%0d and %08h at W+%0d, %08h before", what, start_edge,
+             value[0], offset[0], value[1], offset[1], old_value);
+  endtask
+
+  function automatic string irq_text(int first, int last);
+    string text;
+    text = "";
+    for (int entry = first; entry <= last; entry++) begin
+      text = {text, irq_trace[entry] === 1'b1 ? "1" : irq_trace[entry] === 1'b0 ? "0" : "x"};
+    end
+    return text;
+  endfunction
+
   // Offer the streams again from an operation and judge its results afresh
   task automatic rewind_streams(int op);
     @(negedge clk);
@@ -1771,9 +1900,8 @@
     // Start, irq still showing the last operation's errors
     expect_results(op);
     done_set = 1'b0;
-    write_irq(REG_START, 32'h1, OKAY, irq_level(), error_enable && error_value != '0, {name, ": START"});
+    start_with_reads(name, !op_flag(op, OP_COUNTS_UNDEFINED) && !beats_taken(op), start_edge);
     start_write_cycle[op] = write_taken_cycle;
-    start_edge = response_edge;
 
     // Wait for the core to clear bits 7:0
     poll_error(ERROR_CORE_BITS, '0, {name, " after START"}, value);
@@ -1857,6 +1985,425 @@
     end
   endtask
 
+  // Spare beats
+  // Each lane has three slots behind the loaded cases: a reserved kind, offered in lane 0 alone, a last
+  // barrier, and a barrier whose last bit is 0 in lane 7 alone.
+  localparam int SLOT_BAD = 0;
+  localparam int SLOT_END = 1;
+  localparam int SLOT_MISMATCH = 2;
+  localparam logic [95:0] BEAT_BAD = 96'd7 << 89;
+  localparam logic [95:0] BEAT_LAST = 96'd6 << 89 | 96'd1 << 92;
+  localparam logic [95:0] BEAT_NOT_LAST = 96'd6 << 89;
+
+  int spare_start [LANES];
+
+  task automatic make_spare_beats();
+    for (int lane = 0; lane < LANES; lane++) begin
+      spare_start[lane] = op_beat_start[op_count][lane];
+      beat_mem[lane * MAX_BEATS + spare_start[lane] + SLOT_BAD] = BEAT_BAD;
+      beat_mem[lane * MAX_BEATS + spare_start[lane] + SLOT_END] = BEAT_LAST;
+      beat_mem[lane * MAX_BEATS + spare_start[lane] + SLOT_MISMATCH] = lane == LANES - 1 ? BEAT_NOT_LAST : BEAT_LAST;
+    end
+  endtask
+
+  // Point the streams at spare slots
+  task automatic hold_spare(int slot, bit bad);
+    @(negedge clk);
+    check(nz_valid == '0, "no beat offered when the streams go to the spare beats");
+    for (int lane = 0; lane < LANES; lane++) begin
+      stream_index[lane] = spare_start[lane] + (lane == 0 && bad ? SLOT_BAD : slot);
+      stream_limit[lane] = stream_index[lane];
+    end
+  endtask
+
+  task automatic offer_spare(int end_slot);
+    @(negedge clk);
+    for (int lane = 0; lane < LANES; lane++) begin
+      stream_limit[lane] = spare_start[lane] + end_slot;
+    end
+  endtask
+
+  // Run a spare operation
+  task automatic run_spare(int slot, bit bad, string name, bit lane_bits_defined = 1'b1, int first_offset = 0);
+    logic [31:0] value;
+    int start_edge;
+    hold_spare(slot, bad);
+    done_set = 1'b0;
+    start_with_reads(name, lane_bits_defined, start_edge, first_offset);
+    offer_spare(slot + 1);
+    wait_spare_done(name, start_edge);
+    read_error_irq(value, {name, " at its end"});
+  endtask
+
+  // Wait for DONE
+  task automatic wait_spare_done(string name, int start_edge);
+    logic [31:0] value;
+    do begin
+      read_register(REG_STATUS, value);
+      if (cycle - edge_cycle(start_edge) > ERROR_POLL_LIMIT) begin
+        report_failure($sformatf("%s: STATUS.DONE not set", name));
+        finish_run();
+      end
+    end while ((value & STATUS_DONE) == '0);
+    done_set = 1'b1;
+  endtask
+
+  // Start the spare operation with lane 0's malformed beat already waiting in its intake
+  // The lane flags the beat again in the new operation's first cycles, so ERROR and irq stay high.
+  task automatic start_with_waiting_beat();
+    logic [31:0] old_value;
+    logic [31:0] value [2];
+    int edge_number;
+    string name;
+    name = "spare operation with a malformed beat waiting";
+    check(error_enable && (error_value & ERROR_CORE_BITS & ~32'h1) != '0,
+          $sformatf("%s: ERR_IRQ_EN set and ERROR %08h with another bit than BAD_KIND", name, error_value));
+
+    // Let the lanes take the beats
+    hold_spare(SLOT_END, 1'b1);
+    offer_spare(SLOT_END + 1);
+    for (int lane = 0; lane < LANES; lane++) begin
+      wait_stream(lane, spare_start[lane] + SLOT_END + 1);
+    end
+    wait_cycles(16);
+    $display("%s: lane 0 took its malformed beat at cycle %0d", name, beat_take_cycle[spare_start[0] + SLOT_BAD]);
+
+    // Start and read ERROR twice
+    old_value = error_value;
+    done_set = 1'b0;
+    edge_number = -1;
+    fork
+      write_irq(REG_START, 32'h1, OKAY, 1'b1, 1'b1, {name, ": START"});
+      begin
+        @(posedge axi_bvalid);
+        edge_number = irq_trace.size();
+        read_at(edge_number + START_BIT7_EDGES, REG_ERROR, value[0], name);
+        read_at(edge_number + START_IRQ_FALL_EDGES, REG_ERROR, value[1], name);
+      end
+    join
+    check(value[0] == old_value,
+          $sformatf("%s: ERROR %08h at W+%0d, expected the last operation's %08h", name, value[0], START_BIT7_EDGES,
+                    old_value));
+    check(value[1] == 32'h1,
+          $sformatf("%s: ERROR %08h at W+%0d, expected BAD_KIND alone", name, value[1], START_IRQ_FALL_EDGES));
+
+    // Check irq through the operation
+    wait_spare_done(name, edge_number);
+    read_error_irq(value[0], {name, " at its end"});
+    check(value[0] == 32'h1, $sformatf("%s: ERROR %08h at the end, expected BAD_KIND alone", name, value[0]));
+    check(irq_held(edge_number, irq_trace.size() - 1, 1'b1),
+          $sformatf("%s: irq high from START to the end, seen %s from W", name,
+                    irq_text(edge_number, edge_number + 2 * START_IRQ_FALL_EDGES)));
+    $display("%s: irq high from edge %0d to edge %0d, ERROR %08h at W+%0d", name, edge_number, irq_trace.size() - 1,
+             value[1], START_IRQ_FALL_EDGES);
+  endtask
+
+  // Clear bit 7 alone
+  // Bits 6:0 of an operation that ends in a last mismatch, and of the next, are not defined, so only
+  // bits 8 and 7 are checked.
+  task automatic start_after_mismatch();
+    for (int trial = 0; trial < 2; trial++) begin
+      run_spare(SLOT_MISMATCH, 1'b0, "spare last mismatch", 1'b0);
+      check((error_value & ERROR_LAST_MISMATCH) != '0,
+            $sformatf("spare last mismatch: ERROR %08h, expected LAST_MISMATCH", error_value));
+      run_spare(SLOT_END, 1'b0, "spare barrier after a last mismatch", 1'b0, START_BIT7_EDGES + trial);
+      $display("spare barrier after a last mismatch: irq %s from W+1 to W+%0d", irq_text(response_edge + 1,
+               response_edge + START_IRQ_FALL_EDGES), START_IRQ_FALL_EDGES);
+    end
+  endtask
+
+  // Core reset edges from P0
+  localparam int CORE_CLEAR_EDGES = 5;
+  localparam int CORE_ERROR_ZERO_EDGES = 7;
+  localparam int CORE_IRQ_FALL_EDGES = 9;
+  localparam int CORE_START_DISCARD_EDGES = 4;
+  localparam int CORE_RESET_HOLD = 12;
+
+  int pulse_outcomes [4] = '{default: 0};
+
+  // Drop rst_n, with P0 on a clk_axi edge in phase 0
+  task automatic core_reset_low(int base_edge, bit phase);
+    wait_after_edge(base_edge - 1);
+    @(negedge clk);
+    if (phase) begin
+      @(negedge clk);
+    end
+    rst_n = 1'b0;
+  endtask
+
+  task automatic core_reset_high();
+    repeat (CORE_RESET_HOLD) @(negedge clk);
+    rst_n = 1'b1;
+    wait_core_out_of_reset();
+  endtask
+
+  // Cut a spare operation by a core reset
+  // With a delay, rst_n falls that many cycles after lane 0 takes its malformed beat. Without one, it
+  // falls once ERROR shows the beat, and ERROR is read at the first clk_axi edge after P5 or at the next.
+  task automatic error_before_core_reset(int delay, bit phase, bit late_read);
+    logic [31:0] value;
+    int start_edge;
+    int first_edge;
+    int fall_edge;
+    int clear_edge;
+    int last_edge;
+    int high;
+    int last_high;
+    int low_axi_edge;
+    bit run_broken;
+    longint taken;
+    longint low_edge;
+    longint planned_low;
+    string name;
+    name = delay > 0 ? $sformatf("reset %0d cycles after a malformed beat", delay)
+                     : $sformatf("reset with BAD_KIND set, phase %0d", phase);
+
+    // Start and offer the malformed beat
+    hold_spare(SLOT_END, 1'b1);
+    done_set = 1'b0;
+    write_irq(REG_START, 32'h1, OKAY, irq_level(), irq_level(), {name, ": START"});
+    start_edge = response_edge;
+    before_axi_edge();
+    if (phase) begin
+      @(negedge clk);
+    end
+    stream_limit[0] = spare_start[0] + SLOT_BAD + 1;
+    while (stream_index[0] <= spare_start[0] + SLOT_BAD) begin
+      @(negedge clk);
+    end
+    taken = take_cycle[0];
+
+    // Drop rst_n
+    if (delay > 0) begin
+      while (cycle < taken + delay) begin
+        @(negedge clk);
+      end
+      planned_low = cycle;
+      rst_n = 1'b0;
+      drive_point();
+    end else begin
+      poll_error(ERROR_CORE_BITS, 32'h1, name, value);
+      first_edge = irq_trace.size() + 3;
+      planned_low = edge_cycle(first_edge) + phase;
+      fork
+        core_reset_low(first_edge, phase);
+        read_at(axi_edge_after(planned_low + CORE_CLEAR_EDGES) + late_read, REG_ERROR, value, name);
+      join
+      check(value == (late_read ? '0 : 32'h1),
+            $sformatf("%s: ERROR %08h read %0d clk edges after P0, expected %08h", name, value,
+                      edge_cycle(read_address_edge) - core_low_edge, late_read ? '0 : 32'h1));
+      wait_trace(read_address_edge);
+      check(irq_trace[read_address_edge] === (value != '0),
+            $sformatf("%s: irq %b after the read of ERROR %08h", name, irq_trace[read_address_edge], value));
+    end
+    low_edge = core_low_edge;
+    check(low_edge == planned_low && rst_n == 1'b0,
+          $sformatf("%s: rst_n first sampled low at cycle %0d, meant for cycle %0d", name, low_edge, planned_low));
+    core_reset_high();
+    read_error_irq(value, {name, ", after the reset"});
+    check(value == '0, $sformatf("%s: ERROR %08h after the core reset", name, value));
+    last_edge = irq_trace.size() - 1;
+    low_axi_edge = axi_edge_after(low_edge - 1);
+
+    // Check the one high run of irq
+    clear_edge = axi_edge_after(low_edge + CORE_CLEAR_EDGES);
+    fall_edge = axi_edge_after(low_edge + CORE_ERROR_ZERO_EDGES);
+    high = 0;
+    last_high = -1;
+    run_broken = 1'b0;
+    for (int entry = start_edge + START_IRQ_FALL_EDGES; entry <= last_edge; entry++) begin
+      if (irq_trace[entry] === 1'b1) begin
+        run_broken |= last_high >= 0 && last_high != entry - 1;
+        high++;
+        last_high = entry;
+      end
+    end
+    check(edge_cycle(fall_edge) <= low_edge + CORE_IRQ_FALL_EDGES && irq_held(fall_edge, last_edge, 1'b0),
+          $sformatf("%s: irq %s from P%0d, expected low by P%0d", name, irq_text(fall_edge, fall_edge + 4),
+                    edge_cycle(fall_edge) - low_edge, CORE_IRQ_FALL_EDGES));
+    check(!run_broken && (high == 0 || last_high == fall_edge - 1),
+          $sformatf("%s: irq %s from W+%0d, P0 at edge %0d, expected one run that ends at P%0d", name,
+                    irq_text(start_edge + START_IRQ_FALL_EDGES, fall_edge + 2), START_IRQ_FALL_EDGES,
+                    axi_edge_after(low_edge - 1), edge_cycle(fall_edge) - low_edge));
+    if (delay == 0) begin
+      check(irq_held(low_axi_edge, fall_edge - 1, 1'b1),
+            $sformatf("%s: irq %s from the first clk_axi edge at or after P0, expected high until P%0d", name,
+                      irq_text(low_axi_edge, fall_edge), edge_cycle(fall_edge - 1) - low_edge));
+    end else begin
+      pulse_outcomes[high < 3 ? high : 3]++;
+    end
+    $display("%s: beat taken at cycle %0d, P0 at cycle %0d (%s), irq high for %0d cycles, low from P%0d", name,
+             taken, low_edge, low_edge == edge_cycle(low_axi_edge) ? "clk_axi edge" : "between clk_axi edges",
+             high, edge_cycle(fall_edge) - low_edge);
+  endtask
+
+  // Start in a core reset, reading STATUS at the same edge
+  task automatic start_in_core_reset(bit phase, int step);
+    logic [31:0] status;
+    logic [31:0] value;
+    logic [31:0] status_after;
+    logic [1:0] write_response;
+    logic [1:0] read_response;
+    int first_edge;
+    int write_edge;
+    longint offset;
+    string name;
+    first_edge = irq_trace.size() + 3;
+    write_edge = first_edge + phase + step;
+    check(irq_trace[irq_trace.size() - 1] === 1'b0 && !done_set && error_value == '0,
+          "irq low, DONE and ERROR clear before the core reset");
+    fork
+      core_reset_low(first_edge, phase);
+      begin
+        wait_after_edge(write_edge - 1);
+        fork
+          axi_write(REG_START, 32'h1, 4'hF, write_response);
+          axi_read(REG_STATUS, status, read_response);
+        join
+      end
+    join
+    drive_point();
+    offset = edge_cycle(response_edge) - core_low_edge;
+    name = $sformatf("START at P%0d", offset);
+    check(response_edge == write_edge && read_address_edge == write_edge,
+          $sformatf("%s: write at edge %0d and read at edge %0d, meant for edge %0d", name, response_edge,
+                    read_address_edge, write_edge));
+
+    // Check the response
+    check(read_response == OKAY && write_response == ((status & STATUS_CORE_RESET) != '0 ? SLVERR : OKAY),
+          $sformatf("%s: response %02b with STATUS %08h read at the same edge", name, write_response, status));
+    if (offset <= CORE_START_DISCARD_EDGES) begin
+      check(write_response == OKAY, $sformatf("%s: response %02b, expected OKAY", name, write_response));
+    end
+    wait_trace(response_edge + 1);
+    if (write_response == SLVERR) begin
+      check(irq_trace[response_edge] === 1'b0 && irq_trace[response_edge + 1] === 1'b1,
+            $sformatf("%s refused: irq %b then %b, expected a rise at the edge after W", name,
+                      irq_trace[response_edge], irq_trace[response_edge + 1]));
+      read_error_irq(value, name);
+      check(value == ERROR_START_REFUSED, $sformatf("%s refused: ERROR %08h", name, value));
+    end
+    core_reset_high();
+
+    // Check that a taken start was dropped
+    read_status_irq(status_after, name);
+    check(status_after == '0, $sformatf("%s: STATUS %08h after the reset, expected 0", name, status_after));
+    read_error_irq(value, name);
+    if (write_response == OKAY) begin
+      check(value == '0, $sformatf("%s accepted: ERROR %08h after the reset", name, value));
+      check(irq_held(response_edge, irq_trace.size() - 1, 1'b0),
+            $sformatf("%s accepted: irq low to the end of the reset with IRQ_EN and ERR_IRQ_EN set", name));
+    end else begin
+      write_irq(REG_ERROR, ERROR_START_REFUSED, OKAY, 1'b1, 1'b0, {name, ": START_REFUSED cleared"});
+      start_refused = '0;
+      error_value = '0;
+    end
+    $display("%s: STATUS %08h at the same edge, response %02b", name, status, write_response);
+  endtask
+
+  // Pulse the AXI reset for one cycle
+  task automatic axi_reset_pulse();
+    logic [31:0] value;
+    logic [1:0] write_response;
+    logic [1:0] read_response;
+    int low_edge;
+
+    // Set DONE, START_REFUSED and a core bit
+    hold_spare(SLOT_END, 1'b1);
+    write_ctrl(CTRL_IRQ_EN | CTRL_ERR_IRQ_EN, "before the AXI reset pulse: CTRL");
+    done_set = 1'b0;
+    write_irq(REG_START, 32'h1, OKAY, irq_level(), irq_level(), "before the AXI reset pulse: START");
+    write_irq(REG_START, 32'h1, SLVERR, 1'b0, 1'b1, "before the AXI reset pulse: START while busy");
+    start_refused = ERROR_START_REFUSED;
+    offer_spare(SLOT_END + 1);
+    poll_error(ERROR_CORE_BITS, 32'h1, "before the AXI reset pulse", value);
+    do begin
+      read_status_irq(value, "before the AXI reset pulse");
+    end while (!done_set);
+    expect_register(REG_CTRL, CTRL_IRQ_EN | CTRL_ERR_IRQ_EN, '1, "before the AXI reset pulse");
+    read_error_irq(value, "before the AXI reset pulse");
+    check(value == (ERROR_START_REFUSED | 32'h1), $sformatf("ERROR %08h before the AXI reset pulse", value));
+
+    // Offer CTRL across the pulse
+    before_axi_edge();
+    axi_rst_n = 1'b0;
+    low_edge = irq_trace.size() + 1;
+    fork
+      begin
+        @(posedge clk_axi);
+        fork
+          axi_write(REG_CTRL, CTRL_ERR_IRQ_EN, 4'hF, write_response);
+          axi_read(REG_CTRL, value, read_response);
+        join
+      end
+      begin
+        before_axi_edge();
+        axi_rst_n = 1'b1;
+      end
+    join
+    drive_point();
+    error_enable = 1'b1;
+    done_enable = 1'b0;
+    done_set = 1'b0;
+    start_refused = '0;
+    wait_trace(response_edge + 1);
+    $display("axi_rst_n pulse sampled low at edge %0d and high at %0d, CTRL written at %0d, irq %s from the low edge",
+             axi_low_edge, axi_high_edge, response_edge, irq_text(axi_low_edge, response_edge + 1));
+    check(axi_low_edge == low_edge && axi_high_edge == low_edge + 1,
+          $sformatf("axi_rst_n sampled low at edge %0d and high at %0d, meant for one cycle at %0d", axi_low_edge,
+                    axi_high_edge, low_edge));
+    check(irq_trace[low_edge] === 1'b1 && irq_held(low_edge + 1, response_edge, 1'b0) &&
+          irq_trace[response_edge + 1] === 1'b1,
+          $sformatf("one-cycle AXI reset: irq %s from the low edge, expected 1, then 0 until the CTRL write, then 1",
+                    irq_text(low_edge, response_edge + 1)));
+    check(write_response == OKAY && response_edge == low_edge + 2,
+          $sformatf("CTRL write after a one-cycle AXI reset: response %02b at edge %0d, expected OKAY at edge %0d",
+                    write_response, response_edge, low_edge + 2));
+    check(read_response == OKAY && value == '0 && read_address_edge == low_edge + 2,
+          $sformatf("CTRL read after a one-cycle AXI reset: %08h at edge %0d, response %02b", value, read_address_edge,
+                    read_response));
+    read_status_irq(value, "after the AXI reset pulse");
+    check(value == '0, $sformatf("STATUS %08h after the AXI reset pulse, expected DONE clear", value));
+    read_error_irq(value, "after the AXI reset pulse");
+    check(value == 32'h1, $sformatf("ERROR %08h after the AXI reset pulse, expected the core bit alone", value));
+  endtask
+
+  // Start and reset edges
+  task automatic test_reset_edges();
+    logic [31:0] value;
+    make_spare_beats();
+    write_ctrl(CTRL_ERR_IRQ_EN, "reset edges: CTRL");
+    start_with_waiting_beat();
+    start_after_mismatch();
+    $display("start edges after a last mismatch checked at cycle %0d", cycle);
+
+    // Time core resets against an error
+    for (int phase = 0; phase < 2; phase++) begin
+      for (int late_read = 0; late_read < 2; late_read++) begin
+        error_before_core_reset(0, phase, late_read);
+      end
+    end
+    for (int phase = 0; phase < 2; phase++) begin
+      for (int delay = 12; delay >= 1; delay--) begin
+        error_before_core_reset(delay, phase, 1'b0);
+      end
+    end
+    $display("errors near a core reset: irq high for 0, 1, 2 and more cycles in %0d, %0d, %0d and %0d resets",
+             pulse_outcomes[0], pulse_outcomes[1], pulse_outcomes[2], pulse_outcomes[3]);
+
+    // Start in core resets
+    write_ctrl(CTRL_IRQ_EN | CTRL_ERR_IRQ_EN, "starts in core reset: CTRL");
+    for (int phase = 0; phase < 2; phase++) begin
+      for (int step = 0; step < 5; step++) begin
+        start_in_core_reset(phase, step);
+      end
+    end
+    $display("starts in core reset checked at cycle %0d", cycle);
+
+    axi_reset_pulse();
+    $display("one-cycle AXI reset checked at cycle %0d", cycle);
+  endtask
+
   // Reset the AXI block while beats still run and the core's bits are set
   task automatic axi_reset_in_traffic(int op);
     logic [31:0] value;
@@ -2099,6 +2646,9 @@
     rewind_streams(invalid_op);
     run_error_op(invalid_op, 1'b0);
     run_error_op(overflow_op, 1'b0);
+
+    // Reset and start edges
+    test_reset_edges();
   endtask
 
   // Budgets
@@ -2463,6 +3013,390 @@
     run_operations(3, op_count - 1);
   endtask
 
+  // Level count
+  // Bit 18 of LEVEL_COUNT is first set by the 262,144th release of one operation. Empty barriers are
+  // released about every 8 cycles, so the run takes some 2.1 million cycles, and it is kept out of
+  // sign-off's list of runs.
+  localparam int LEVEL_COUNT_BARRIERS = (1 << 18) + (1 << 12);
+  localparam int LEVEL_COUNT_REPORT = 32768;
+
+  // CYCLE_COUNT may lag the cycles from the START write to irq by as much as the register run allows
+  localparam longint CYCLE_COUNT_LAG_LIMIT = 40;
+
+  function automatic int barriers_taken();
+    int fewest;
+    fewest = stream_index[0];
+    for (int lane = 1; lane < LANES; lane++) begin
+      fewest = stream_index[lane] < fewest ? stream_index[lane] : fewest;
+    end
+    return fewest;
+  endfunction
+
+  task automatic test_level_count(int barriers);
+    logic [31:0] value;
+    logic [31:0] last_value;
+    longint start_cycle;
+    longint interval;
+    int taken;
+
+    // Start, then open every stream
+    write_register(REG_CTRL, CTRL_IRQ_EN);
+    irq_rise_cycle = -1;
+    write_register(REG_START, 32'h1);
+    start_cycle = write_taken_cycle;
+    expect_register(REG_STATUS, STATUS_BUSY, '1, "right after START");
+    @(negedge clk);
+    for (int lane = 0; lane < LANES; lane++) begin
+      stream_limit[lane] = barriers;
+    end
+    $display("level count: %0d barriers a lane, started at cycle %0d", barriers, start_cycle);
+
+    // Read LEVEL_COUNT at each report point
+    // A barrier is released only once every lane has taken it, so the count never passes the
+    // barriers taken by the slowest lane.
+    last_value = '0;
+    for (int point = LEVEL_COUNT_REPORT; point < barriers; point += LEVEL_COUNT_REPORT) begin
+      while (barriers_taken() < point) begin
+        @(posedge clk);
+      end
+      read_register(REG_LEVEL_COUNT, value);
+      taken = barriers_taken();
+      check(value >= last_value && int'(value) <= taken,
+            $sformatf("LEVEL_COUNT %0d with %0d barriers taken in every lane, %0d at the last report", value, taken,
+                      last_value));
+      last_value = value;
+      $display("level count: %0d barriers taken in every lane, LEVEL_COUNT %0d at cycle %0d", taken, value, cycle);
+    end
+
+    // Wait for irq, then check every register at the end
+    while (irq_rise_cycle < 0) begin
+      @(posedge clk);
+    end
+    interval = irq_rise_cycle - start_cycle;
+    expect_register(REG_STATUS, STATUS_DONE, '1, "after the last barrier");
+    expect_register(REG_ERROR, '0, '1, "after the last barrier");
+    expect_register(REG_NNZ_COUNT, '0, '1, "after the last barrier");
+    expect_register(REG_RESULT_COUNT, '0, '1, "after the last barrier");
+    read_register(REG_LEVEL_COUNT, value);
+    check(value == 32'(barriers), $sformatf("LEVEL_COUNT %0d after the last barrier, expected %0d", value, barriers));
+    last_value = value;
+    read_register(REG_CYCLE_COUNT, value);
+    check(longint'(value) <= interval && longint'(value) + CYCLE_COUNT_LAG_LIMIT >= interval,
+          $sformatf("CYCLE_COUNT %0d for %0d cycles from START to irq", value, interval));
+    $display("level count: LEVEL_COUNT %0d of %0d, CYCLE_COUNT %0d, %0d cycles from START to irq, %0.3f cycles a level, at cycle %0d",
+             last_value, barriers, value, interval, real'(value) / real'(barriers), cycle);
+  endtask
+
+  // AXI reset at a start
+  // Each trial pulses axi_rst_n for one cycle, sampled low -2 to 2 clk_axi edges from the edge W at which
+  // START is accepted. The lanes' last barriers are held back while STATUS is read and START written on
+  // alternate edges after the reset, so the operation is still running throughout. Both clocks rise
+  // together, so the only phase that can differ is the parity of these accesses, and the two trials of
+  // each offset take the even and the odd edges in turn.
+  localparam int RESET_START_LEVELS = 4;
+  localparam int RESET_START_TRIALS = 10;
+  localparam int RESET_START_ACCESSES = 8;
+  localparam int RESET_START_HELD_READS = 6;
+  localparam int RESET_START_POLL_LIMIT = 5000;
+  localparam logic [2:0] KIND_ROW_EMPTY = 3'd2;
+  localparam logic [2:0] KIND_LOAD_B = 3'd3;
+  localparam logic [2:0] KIND_LOAD_DINV = 3'd4;
+  localparam logic [63:0] VALUE_HALF = 64'h3FE0_0000_0000_0000;
+  localparam logic [63:0] VALUE_ONE = 64'h3FF0_0000_0000_0000;
+  localparam logic [63:0] VALUE_TWO = 64'h4000_0000_0000_0000;
+
+  int reset_start_taken = 0;
+  int reset_start_dropped = 0;
+
+  function automatic logic [95:0] make_beat(logic [2:0] kind, int row, logic [63:0] value, bit last);
+    return {3'b000, last, kind, 9'(row), 16'd0, value};
+  endfunction
+
+  function automatic int reset_offset(int trial);
+    return trial / 2 - 2;
+  endfunction
+
+  function automatic string edge_text(int edge_number, int start_edge);
+    return $sformatf("W%s%0d", edge_number < start_edge ? "-" : "+",
+                     edge_number < start_edge ? start_edge - edge_number : edge_number - start_edge);
+  endfunction
+
+  // Build one operation a trial
+  // Every level loads b = 2 and 1/d = 0.5 into one row of each lane and closes it empty, so a solve
+  // gives x = 1 and SpMV gives y = +0. A START accepted before the reset runs a solve, which must keep
+  // its mode after the reset clears CTRL. The others run SpMV, which CTRL holds after the reset.
+  task automatic make_reset_start_ops();
+    for (int op = 0; op < RESET_START_TRIALS; op++) begin
+      bit solve_mode;
+      solve_mode = reset_offset(op) > 0;
+      for (int word = 0; word < OP_WORDS; word++) begin
+        op_mem[1 + op * OP_WORDS + word] = '0;
+      end
+      op_mem[1 + op * OP_WORDS] = 32'(solve_mode);
+      op_mem[1 + op * OP_WORDS + 3] = 32'(RESET_START_LEVELS * LANES);
+      op_mem[1 + op * OP_WORDS + 4] = 32'(RESET_START_LEVELS);
+      for (int lane = 0; lane < LANES; lane++) begin
+        int beat;
+        int result;
+        beat = op_beat_start[op][lane];
+        result = op_result_start[op][lane];
+        for (int level = 0; level < RESET_START_LEVELS; level++) begin
+          beat_mem[lane * MAX_BEATS + beat] = make_beat(KIND_LOAD_B, level, VALUE_TWO, 1'b0);
+          beat_mem[lane * MAX_BEATS + beat + 1] = make_beat(KIND_LOAD_DINV, level, VALUE_HALF, 1'b0);
+          beat_mem[lane * MAX_BEATS + beat + 2] = make_beat(KIND_ROW_EMPTY, level, '0, 1'b0);
+          beat_mem[lane * MAX_BEATS + beat + 3] = make_beat(KIND_LEVEL_END, 0, '0, level == RESET_START_LEVELS - 1);
+          result_mem[lane * MAX_RESULTS + result] = {1'b0, 2'b00, solve_mode, 1'b1, 12'(level * LANES + lane),
+                                                     solve_mode ? VALUE_ONE : 64'd0};
+          beat += 4;
+          result++;
+        end
+        op_beat_start[op + 1][lane] = beat;
+        op_result_start[op + 1][lane] = result;
+        op_mem[1 + op * OP_WORDS + 8 + lane] = 32'(4 * RESET_START_LEVELS);
+        op_mem[1 + op * OP_WORDS + 16 + lane] = 32'(RESET_START_LEVELS);
+      end
+    end
+    op_count = RESET_START_TRIALS;
+    op_mem[0] = 32'(op_count);
+    $display("axi reset start: %0d operations of %0d levels, %0d beats a lane", op_count, RESET_START_LEVELS,
+             op_beat_start[op_count][0]);
+  endtask
+
+  // Count the accesses after the reset that disagree with an operation running from an edge
+  function automatic int window_misses(int running_edge, int read_edges [RESET_START_ACCESSES],
+                                       logic [31:0] status [RESET_START_ACCESSES],
+                                       int write_edges [RESET_START_ACCESSES],
+                                       logic [1:0] responses [RESET_START_ACCESSES]);
+    int misses;
+    misses = 0;
+    for (int index = 0; index < RESET_START_ACCESSES; index++) begin
+      bit running;
+      running = read_edges[index] > running_edge;
+      misses += int'((status[index] & (STATUS_BUSY | STATUS_DONE)) != (running ? STATUS_BUSY : '0));
+      running = write_edges[index] > running_edge;
+      misses += int'(responses[index] != (running ? SLVERR : OKAY));
+    end
+    return misses;
+  endfunction
+
+  // Offer a START for one edge and check the edge that accepts it
+  task automatic start_at(int offer_edge, int accept_edge, output logic [1:0] response, output int taken_edge,
+                          input string what);
+    wait_after_edge(offer_edge - 1);
+    axi_write(REG_START, 32'h1, 4'hF, response);
+
+    // Read the edge only after the monitor has sampled the handshake edge
+    drive_point();
+    taken_edge = response_edge;
+    check(taken_edge == accept_edge,
+          $sformatf("%s: START offered for edge %0d accepted at edge %0d, meant for edge %0d", what, offer_edge,
+                    taken_edge, accept_edge));
+  endtask
+
+  task automatic axi_reset_start_trial(int op);
+    int offset;
+    int phase;
+    int offer_edge;
+    int reset_edge;
+    int accept_edge;
+    int start_edge;
+    int first_read;
+    int first_write;
+    int running_edge;
+    int read_edges [RESET_START_ACCESSES];
+    int write_edges [RESET_START_ACCESSES];
+    logic [31:0] status [RESET_START_ACCESSES];
+    logic [1:0] responses [RESET_START_ACCESSES];
+    logic [1:0] start_response;
+    logic [31:0] value;
+    longint start_cycle;
+    longint last_take;
+    int refused;
+    int done_edge;
+    bit dropped;
+    bit ended;
+    string name;
+    string outcome;
+    offset = reset_offset(op);
+    phase = op % 2;
+    name = $sformatf("axi reset start %0d (reset at W%s%0d, phase %0d)", op, offset < 0 ? "-" : "+",
+                     offset < 0 ? -offset : offset, phase);
+
+    // Let the lanes take the beats they can hold before the start
+    expect_results(op);
+    hold_last_barriers(op);
+    write_register(REG_CTRL, op_word(op, 0) & CTRL_MODE);
+    error_enable = 1'b0;
+    done_enable = 1'b0;
+    done_set = 1'b0;
+    wait_cycles(32);
+
+    // Place the reset against the START
+    // The port takes nothing at the edge after the one that samples the reset low, so a START offered
+    // for that edge is accepted at the next.
+    offer_edge = irq_trace.size() + 6;
+    reset_edge = offer_edge + offset;
+    accept_edge = reset_edge == offer_edge - 1 ? offer_edge + 1 : offer_edge;
+    first_read = (reset_edge + 2 > accept_edge + 1 ? reset_edge + 2 : accept_edge + 1) + phase;
+    first_write = (reset_edge > accept_edge ? reset_edge : accept_edge) + 3 - phase;
+    for (int index = 0; index < RESET_START_ACCESSES; index++) begin
+      read_edges[index] = first_read + 2 * index;
+      write_edges[index] = first_write + 2 * index;
+    end
+
+    // Pulse the reset, start, then read STATUS and write START on alternate edges
+    fork
+      begin
+        wait_after_edge(reset_edge - 1);
+        if (phase == 1) begin
+          @(negedge clk);
+        end
+        axi_rst_n = 1'b0;
+        wait_after_edge(reset_edge);
+        axi_rst_n = 1'b1;
+      end
+      begin
+        start_at(offer_edge, accept_edge, start_response, start_edge, name);
+        for (int index = 0; index < RESET_START_ACCESSES; index++) begin
+          int taken_edge;
+          start_at(write_edges[index], write_edges[index], responses[index], taken_edge, name);
+        end
+      end
+      begin
+        for (int index = 0; index < RESET_START_ACCESSES; index++) begin
+          read_at(read_edges[index], REG_STATUS, status[index], name);
+        end
+      end
+    join
+    drive_point();
+    start_refused = '0;
+
+    // Check the bench's own edges
+    check(axi_low_edge == reset_edge && axi_high_edge == reset_edge + 1,
+          $sformatf("%s: axi_rst_n sampled low at edge %0d and high at %0d, meant for one cycle at %0d", name,
+                    axi_low_edge, axi_high_edge, reset_edge));
+    check(start_response == OKAY, $sformatf("%s: START at W (edge %0d) answered %02b, expected OKAY", name,
+                                            start_edge, start_response));
+
+    // Tell whether the START at W was taken
+    // Only a START accepted at the edge that samples the reset low may be dropped. The core is then
+    // idle, so STATUS reads neither BUSY nor DONE until a START after the reset is answered OKAY and
+    // starts the operation. The accesses are judged against whichever case they fit better.
+    running_edge = start_edge;
+    dropped = 1'b0;
+    if (reset_edge == accept_edge) begin
+      int restart_edge;
+      restart_edge = -1;
+      for (int index = 0; index < RESET_START_ACCESSES; index++) begin
+        if (restart_edge < 0 && responses[index] == OKAY) begin
+          restart_edge = write_edges[index];
+        end
+      end
+      if (restart_edge >= 0 && window_misses(restart_edge, read_edges, status, write_edges, responses) <
+                               window_misses(start_edge, read_edges, status, write_edges, responses)) begin
+        dropped = 1'b1;
+        running_edge = restart_edge;
+      end
+    end
+    outcome = !dropped ? "start at W taken" :
+              {"start at W dropped, as the START at ", edge_text(running_edge, start_edge), " was answered OKAY"};
+
+    $display("%s: START at edge %0d, axi_rst_n sampled low at %0d, %s", name, start_edge, axi_low_edge, outcome);
+
+    // Check STATUS and the STARTs after the reset
+    refused = 0;
+    for (int index = 0; index < RESET_START_ACCESSES; index++) begin
+      bit running;
+      running = read_edges[index] > running_edge;
+      check((status[index] & (STATUS_BUSY | STATUS_DONE)) == (running ? STATUS_BUSY : '0),
+            $sformatf("%s: STATUS %08h read at %s, expected BUSY=%0d DONE=0, %s", name, status[index],
+                      edge_text(read_edges[index], start_edge), running, outcome));
+      running = write_edges[index] > running_edge;
+      check(responses[index] == (running ? SLVERR : OKAY),
+            $sformatf("%s: START at %s answered %02b, expected %s, %s", name, edge_text(write_edges[index], start_edge),
+                      responses[index], running ? "SLVERR" : "OKAY", outcome));
+      refused += int'(responses[index] == SLVERR);
+    end
+    read_register(REG_ERROR, value);
+    check(value == (refused > 0 ? ERROR_START_REFUSED : '0),
+          $sformatf("%s: ERROR %08h after %0d of the STARTs from %s to %s were refused", name, value, refused,
+                    edge_text(write_edges[0], start_edge),
+                    edge_text(write_edges[RESET_START_ACCESSES - 1], start_edge)));
+
+    if (dropped) begin
+      reset_start_dropped++;
+    end else begin
+      reset_start_taken++;
+    end
+    start_cycle = edge_cycle(running_edge);
+
+    // Hold the last barriers once every lane has reached them
+    for (int lane = 0; lane < LANES; lane++) begin
+      wait_stream(lane, op_beat_start[op + 1][lane] - 1, RESET_START_POLL_LIMIT);
+    end
+    wait_cycles(BARRIER_HOLD_CYCLES);
+    expect_register(REG_LEVEL_COUNT, RESET_START_LEVELS - 1, '1, {name, " with the last barriers held"});
+
+    // Enable the done interrupt and read STATUS while the operation still runs
+    write_ctrl(CTRL_IRQ_EN, {name, ": CTRL"});
+    for (int index = 0; index < RESET_START_HELD_READS; index++) begin
+      read_status_irq(value, name);
+      check((value & (STATUS_BUSY | STATUS_DONE)) == STATUS_BUSY,
+            $sformatf("%s: STATUS %08h read at %s with the last barriers held, expected BUSY=1 DONE=0", name, value,
+                      edge_text(read_address_edge, start_edge)));
+    end
+
+    // Release the last barriers and wait for BUSY to fall
+    allow_streams(op + 1);
+    do begin
+      read_status_irq(value, name);
+      ended = (value & STATUS_BUSY) == '0;
+      check((value & (STATUS_BUSY | STATUS_DONE)) == (ended ? STATUS_DONE : STATUS_BUSY),
+            $sformatf("%s: STATUS %08h read at %s after the release, expected BUSY=1 DONE=0, or DONE=1 at the end",
+                      name, value, edge_text(read_address_edge, start_edge)));
+      if (cycle - start_cycle > RESET_START_POLL_LIMIT) begin
+        report_failure($sformatf("%s: STATUS.BUSY still set %0d cycles after the start", name, RESET_START_POLL_LIMIT));
+        finish_run();
+      end
+    end while (!ended);
+    done_edge = read_address_edge;
+    done_seen_cycle[op] = read_taken_cycle;
+
+    // Check the results and counts of the operation
+    wait_results(op);
+    repeat (8) @(posedge clk_axi);
+    expect_register(REG_ERROR, refused > 0 ? ERROR_START_REFUSED : '0, '1, {name, " at its end"});
+    expect_register(REG_LEVEL_COUNT, RESET_START_LEVELS, '1, {name, " at its end"});
+    expect_register(REG_RESULT_COUNT, RESET_START_LEVELS * LANES, '1, {name, " at its end"});
+    expect_register(REG_NNZ_COUNT, '0, '1, {name, " at its end"});
+    last_take = -1;
+    for (int lane = 0; lane < LANES; lane++) begin
+      longint taken;
+      taken = beat_take_cycle[lane * MAX_BEATS + op_beat_start[op + 1][lane] - 1];
+      last_take = taken > last_take ? taken : last_take;
+    end
+    read_register(REG_CYCLE_COUNT, value);
+    check(longint'(value) <= done_seen_cycle[op] - start_cycle &&
+          longint'(value) + START_SETTLE_CYCLES >= last_take - start_cycle,
+          $sformatf("%s: CYCLE_COUNT %0d, %0d cycles from the start to the last barrier and %0d to DONE", name, value,
+                    last_take - start_cycle, done_seen_cycle[op] - start_cycle));
+
+    // Clear START_REFUSED and the done interrupt
+    write_register(REG_ERROR, ERROR_START_REFUSED);
+    write_register(REG_CTRL, '0);
+    done_enable = 1'b0;
+    $display("%s: %0d STARTs refused, DONE read at %s, operation done at cycle %0d", name, refused,
+             edge_text(done_edge, start_edge), cycle);
+  endtask
+
+  task automatic test_axi_reset_start();
+    for (int op = 0; op < RESET_START_TRIALS; op++) begin
+      axi_reset_start_trial(op);
+    end
+    $display("axi reset start: %0d trials, start at W taken in %0d and dropped in %0d", RESET_START_TRIALS,
+             reset_start_taken, reset_start_dropped);
+  endtask
+
   // Test selection
   int second_case = 0;
 
@@ -2474,6 +3408,15 @@
       load_case("malformed");
       second_case = op_count;
       load_case("fp_special");
+    end else if (test_name == "level_count") begin
+      generated_barriers = LEVEL_COUNT_BARRIERS;
+      void'($value$plusargs("barriers=%d", generated_barriers));
+
+      // Allow half the release rate of empty barriers
+      watchdog_cycles = 30000 + 16 * longint'(generated_barriers);
+    end else if (test_name == "axi_reset_start") begin
+      make_reset_start_ops();
+      watchdog_cycles = 100000;
     end else begin
       load_case(test_name);
     end
@@ -2492,6 +3435,8 @@
       "budgets": test_budgets();
       "ordering": test_ordering();
       "err_irq": test_err_irq(second_case + 8);
+      "level_count": test_level_count(generated_barriers);
+      "axi_reset_start": test_axi_reset_start();
       default: report_failure($sformatf("unknown test %s", test_name));
     endcase
 
