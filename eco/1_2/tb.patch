--- a/tb/trsv_tile_tb.sv
+++ b/tb/trsv_tile_tb.sv
@@ -84,9 +84,11 @@
 
   localparam logic [31:0] CTRL_MODE = 32'h1;
   localparam logic [31:0] CTRL_IRQ_EN = 32'h2;
+  localparam logic [31:0] CTRL_ERR_IRQ_EN = 32'h4;
   localparam logic [31:0] STATUS_BUSY = 32'h1;
   localparam logic [31:0] STATUS_DONE = 32'h2;
   localparam logic [31:0] STATUS_CORE_RESET = 32'h4;
+  localparam logic [31:0] ERROR_CORE_BITS = 32'hFF;
   localparam logic [31:0] ERROR_LAST_MISMATCH = 32'h80;
   localparam logic [31:0] ERROR_START_REFUSED = 32'h100;
   localparam logic [2:0] KIND_LEVEL_END = 3'd6;
@@ -242,9 +244,9 @@
   logic [80:0] result_mem [LANES * MAX_RESULTS];
   bit result_used [LANES * MAX_RESULTS];
   logic [31:0] op_mem [1 + MAX_OPS * OP_WORDS];
-  int op_count;
-  int op_beat_start [MAX_OPS + 1][LANES];
-  int op_result_start [MAX_OPS + 1][LANES];
+  int op_count = 0;
+  int op_beat_start [MAX_OPS + 1][LANES] = '{default: '{default: 0}};
+  int op_result_start [MAX_OPS + 1][LANES] = '{default: '{default: 0}};
 
   function automatic logic [31:0] op_word(int op, int word);
     return op_mem[1 + op * OP_WORDS + word];
@@ -275,33 +277,42 @@
     return op_beat_start[op + 1][lane];
   endfunction
 
-  task automatic load_case();
+  // Append a case's streams, results and operations to those loaded so far
+  logic [31:0] op_file [1 + MAX_OPS * OP_WORDS];
+
+  task automatic load_case(string name);
     string directory;
-    directory = {"tests/cases/", test_name, "/"};
+    int first;
+    int count;
+    directory = {"tests/cases/", name, "/"};
+    first = op_count;
     for (int lane = 0; lane < LANES; lane++) begin
-      $readmemh({directory, $sformatf("beats_%0d.hex", lane)}, beat_mem, lane * MAX_BEATS);
-      $readmemh({directory, $sformatf("results_%0d.hex", lane)}, result_mem, lane * MAX_RESULTS);
-    end
-    $readmemh({directory, "ops.hex"}, op_mem);
-    op_count = int'(op_mem[0]);
-    if (op_count < 1 || op_count > MAX_OPS) begin
-      report_failure($sformatf("%sops.hex names %0d operations", directory, op_count));
+      $readmemh({directory, $sformatf("beats_%0d.hex", lane)}, beat_mem, lane * MAX_BEATS + op_beat_start[first][lane]);
+      $readmemh({directory, $sformatf("results_%0d.hex", lane)}, result_mem,
+                lane * MAX_RESULTS + op_result_start[first][lane]);
+    end
+    $readmemh({directory, "ops.hex"}, op_file);
+    count = int'(op_file[0]);
+    if (count < 1 || first + count > MAX_OPS) begin
+      report_failure($sformatf("%sops.hex names %0d operations", directory, count));
       finish_run();
     end
+    for (int word = 1; word <= count * OP_WORDS; word++) begin
+      op_mem[first * OP_WORDS + word] = op_file[word];
+    end
+    op_count = first + count;
+    op_mem[0] = 32'(op_count);
 
     // Sum the per-operation counts into stream positions
-    for (int lane = 0; lane < LANES; lane++) begin
-      op_beat_start[0][lane] = 0;
-      op_result_start[0][lane] = 0;
-    end
-    for (int op = 0; op < op_count; op++) begin
+    for (int op = first; op < op_count; op++) begin
       for (int lane = 0; lane < LANES; lane++) begin
         op_beat_start[op + 1][lane] = op_beat_start[op][lane] + int'(op_word(op, 8 + lane));
         op_result_start[op + 1][lane] = op_result_start[op][lane] + int'(op_word(op, 16 + lane));
       end
     end
-    $display("case %s: %0d operations, %0d beats and %0d results in lane 0", test_name, op_count,
-             op_beat_start[op_count][0], op_result_start[op_count][0]);
+    $display("case %s: operations %0d to %0d, %0d beats and %0d results in lane 0", name, first, op_count - 1,
+             op_beat_start[op_count][0] - op_beat_start[first][0],
+             op_result_start[op_count][0] - op_result_start[first][0]);
 
     // Scale the watchdog with the longest stream
     for (int lane = 0; lane < LANES; lane++) begin
@@ -600,6 +611,39 @@
     irq_last = irq;
   end
 
+  // Interrupt trace
+  // Each rising edge of clk_axi records irq as it stood before the edge, so entry n is irq in the cycle
+  // that begins at edge n. The edges that take a read address, raise bvalid and change axi_rst_n
+  // are kept as entry numbers.
+  logic irq_trace [$];
+  int read_address_edge = -1;
+  int response_edge = -1;
+  int axi_low_edge = -1;
+  int axi_high_edge = -1;
+  logic response_last = 1'b0;
+  logic axi_reset_sampled = 1'b0;
+
+  always @(posedge clk_axi) begin
+    irq_trace.push_back(irq);
+    if (axi_arvalid && axi_arready) begin
+      read_address_edge = irq_trace.size();
+    end
+    if (axi_bvalid && !response_last) begin
+      response_edge = irq_trace.size() - 1;
+    end
+    response_last = axi_bvalid;
+    if (axi_bvalid && axi_awready || axi_rvalid && axi_arready) begin
+      protocol_error("AXI address ready while a response waits, so the block would take two accesses at a time");
+    end
+    if (axi_rst_n && !axi_reset_sampled) begin
+      axi_high_edge = irq_trace.size();
+    end
+    if (!axi_rst_n && axi_reset_sampled) begin
+      axi_low_edge = irq_trace.size();
+    end
+    axi_reset_sampled = axi_rst_n;
+  end
+
   // Watchdog
 
   initial begin
@@ -799,7 +843,7 @@
   // Return the bits that the register map lists for an offset
   function automatic logic [31:0] listed_bits(logic [11:0] address);
     case (address)
-      REG_CTRL: return 32'h0000_0003;
+      REG_CTRL: return 32'h0000_0007;
       REG_START: return 32'h0000_0000;
       REG_STATUS: return 32'h0000_0007;
       REG_ERROR: return 32'h0000_01FF;
@@ -1422,14 +1466,14 @@
     $display("reset values checked");
 
     // Write strobes
-    write_register(REG_CTRL, 32'h3, OKAY, 4'h0);
+    write_register(REG_CTRL, 32'h7, OKAY, 4'h0);
     expect_register(REG_CTRL, '0, '1, "no strobe");
-    write_register(REG_CTRL, 32'h3, OKAY, 4'h1);
-    expect_register(REG_CTRL, 32'h3, '1, "byte 0");
+    write_register(REG_CTRL, 32'h7, OKAY, 4'h1);
+    expect_register(REG_CTRL, 32'h7, '1, "byte 0");
     write_register(REG_CTRL, 32'h0, OKAY, 4'hE);
-    expect_register(REG_CTRL, 32'h3, '1, "bytes 1 to 3");
+    expect_register(REG_CTRL, 32'h7, '1, "bytes 1 to 3");
     write_register(REG_CTRL, 32'hFFFF_FFFE);
-    expect_register(REG_CTRL, CTRL_IRQ_EN, '1, "unused bits");
+    expect_register(REG_CTRL, CTRL_IRQ_EN | CTRL_ERR_IRQ_EN, '1, "unused bits");
     write_register(REG_CTRL, 32'h0);
     $display("write strobes checked");
 
@@ -1592,6 +1636,471 @@
     $display("read-only writes checked");
   endtask
 
+  // Error interrupt
+  localparam int ERROR_POLL_LIMIT = 5000;
+  localparam int STEP_NONE = 0;
+  localparam int STEP_REFUSE_IDLE = 1;
+  localparam int STEP_REFUSE_BUSY = 2;
+  localparam int STEP_AXI_RESET = 3;
+
+  // Register state as last written and read
+  bit error_enable = 1'b0;
+  bit done_enable = 1'b0;
+  bit done_set = 1'b0;
+  logic [31:0] error_value = '0;
+
+  function automatic logic irq_level();
+    return error_enable && error_value != '0 || done_enable && done_set;
+  endfunction
+
+  task automatic wait_trace(int entry);
+    while (irq_trace.size() <= entry) begin
+      @(negedge clk);
+    end
+  endtask
+
+  function automatic bit irq_held(int first, int last, logic level);
+    for (int entry = first; entry <= last; entry++) begin
+      if (irq_trace[entry] !== level) begin
+        return 1'b0;
+      end
+    end
+    return 1'b1;
+  endfunction
+
+  // Write a register and check irq from the request to the cycle in which bvalid rises, and in the next
+  task automatic write_irq(logic [11:0] address, logic [31:0] data, logic [1:0] response, logic old_level, logic new_level,
+                           string what);
+    int first_entry;
+    int edge_number;
+    first_entry = irq_trace.size();
+    write_register(address, data, response);
+
+    // Read the edge only after the monitor has sampled the handshake edge, which ends the write
+    drive_point();
+    edge_number = response_edge;
+    wait_trace(edge_number + 1);
+    check(irq_held(first_entry, edge_number, old_level) && irq_trace[edge_number + 1] === new_level,
+          $sformatf("%s: irq %b in the cycle of the write response and %b in the next, expected %b then %b", what,
+                    irq_trace[edge_number], irq_trace[edge_number + 1], old_level, new_level));
+  endtask
+
+  task automatic write_ctrl(logic [31:0] value, string what);
+    logic old_level;
+    old_level = irq_level();
+    error_enable = (value & CTRL_ERR_IRQ_EN) != '0;
+    done_enable = (value & CTRL_IRQ_EN) != '0;
+    write_irq(REG_CTRL, value, OKAY, old_level, irq_level(), what);
+  endtask
+
+  // Check irq from the edge that took the last read, which follows the value read
+  task automatic expect_irq_after_read(string what, logic [31:0] value);
+    int edge_number;
+    edge_number = read_address_edge;
+    wait_trace(edge_number);
+    check(irq_trace[edge_number] === irq_level(),
+          $sformatf("%s: %08h read, irq %b from the edge that took the read, expected %b", what, value,
+                    irq_trace[edge_number], irq_level()));
+  endtask
+
+  task automatic read_error_irq(output logic [31:0] value, input string what);
+    read_register(REG_ERROR, value);
+    error_value = value;
+    expect_irq_after_read({what, ", ERROR"}, value);
+  endtask
+
+  task automatic read_status_irq(output logic [31:0] value, input string what);
+    read_register(REG_STATUS, value);
+    done_set = (value & STATUS_DONE) != '0;
+    expect_irq_after_read({what, ", STATUS"}, value);
+  endtask
+
+  task automatic poll_error(logic [31:0] mask, logic [31:0] expected, string what, output logic [31:0] value);
+    longint begin_cycle;
+    begin_cycle = cycle;
+    do begin
+      read_error_irq(value, what);
+      if (cycle - begin_cycle > ERROR_POLL_LIMIT) begin
+        report_failure($sformatf("%s: ERROR reads %08h, expected %08h under mask %08h within %0d cycles", what, value,
+                                 expected, mask, ERROR_POLL_LIMIT));
+        finish_run();
+      end
+    end while ((value & mask) != expected);
+  endtask
+
+  task automatic hold_last_barriers(int op);
+    @(negedge clk);
+    for (int lane = 0; lane < LANES; lane++) begin
+      stream_limit[lane] = op_beat_start[op + 1][lane] - 1;
+    end
+  endtask
+
+  // Offer the streams again from an operation and judge its results afresh
+  task automatic rewind_streams(int op);
+    @(negedge clk);
+    check(nz_valid == '0, $sformatf("no beat offered when the streams go back to operation %0d", op));
+    for (int lane = 0; lane < LANES; lane++) begin
+      stream_index[lane] = op_beat_start[op][lane];
+      stream_limit[lane] = op_beat_start[op][lane];
+      result_index[lane] = op_result_start[op][lane];
+      result_limit[lane] = op_result_start[op][lane];
+      for (int index = op_result_start[op][lane]; index < op_result_start[op_count][lane]; index++) begin
+        result_used[lane * MAX_RESULTS + index] = 1'b0;
+      end
+    end
+    $display("streams back to operation %0d at cycle %0d", op, cycle);
+  endtask
+
+  // Run an operation with ERR_IRQ_EN set or clear and follow irq through it
+  // The beats are held back until the start has cleared the last operation's bits, so that each bit
+  // of this operation is seen to raise irq from zero.
+  task automatic run_error_op(int op, bit enable, int step = STEP_NONE, bit done_irq = 1'b0);
+    logic [31:0] value;
+    logic [31:0] bits;
+    int ctrl_edge;
+    int start_edge;
+    string name;
+    name = $sformatf("operation %0d", op);
+    bits = op_word(op, 1) & (op_flag(op, OP_COUNTS_UNDEFINED) ? ERROR_LAST_MISMATCH : ERROR_CORE_BITS);
+
+    // Set the enables with the mode
+    write_ctrl(op_word(op, 0) & CTRL_MODE | (enable ? CTRL_ERR_IRQ_EN : '0) | (done_irq ? CTRL_IRQ_EN : '0),
+               {name, ": CTRL"});
+    ctrl_edge = response_edge;
+
+    // Start, irq still showing the last operation's errors
+    expect_results(op);
+    done_set = 1'b0;
+    write_irq(REG_START, 32'h1, OKAY, irq_level(), error_enable && error_value != '0, {name, ": START"});
+    start_write_cycle[op] = write_taken_cycle;
+    start_edge = response_edge;
+
+    // Wait for the core to clear bits 7:0
+    poll_error(ERROR_CORE_BITS, '0, {name, " after START"}, value);
+    if (start_refused != '0 && enable) begin
+      check(irq_held(start_edge, read_address_edge, 1'b1),
+            $sformatf("%s: irq high with START_REFUSED from START until ERROR reads %08h", name, value));
+    end
+    if (start_refused != '0) begin
+      write_irq(REG_ERROR, ERROR_START_REFUSED, OKAY, enable, 1'b0, {name, ": START_REFUSED cleared"});
+      start_refused = '0;
+      error_value = '0;
+    end
+
+    // Refuse a START while the beats are held
+    if (step == STEP_REFUSE_IDLE) begin
+      write_irq(REG_START, 32'h1, SLVERR, 1'b0, enable, {name, ": START while busy"});
+      start_refused = ERROR_START_REFUSED;
+      read_error_irq(value, {name, ": START while busy"});
+      check(value == ERROR_START_REFUSED, $sformatf("%s: ERROR %08h after a refused START", name, value));
+
+      // Write bit 8 of START, which must leave ERROR alone
+      write_irq(REG_START, ERROR_START_REFUSED, OKAY, enable, enable, {name, ": START written with bit 8 alone"});
+      read_error_irq(value, {name, ": START written with bit 8 alone"});
+      check(value == ERROR_START_REFUSED, $sformatf("%s: ERROR %08h after a write of 0x100 to START", name, value));
+
+      // Clear START_REFUSED with address and data apart
+      data_delay = enable ? 3 : 0;
+      address_delay = enable ? 0 : 3;
+      write_irq(REG_ERROR, ERROR_START_REFUSED, OKAY, enable, 1'b0, {name, ": START_REFUSED cleared"});
+      data_delay = 0;
+      address_delay = 0;
+      start_refused = '0;
+      error_value = '0;
+    end
+
+    // Let the beats run and watch the operation's bits raise irq
+    if (step == STEP_AXI_RESET) begin
+      drive_point();
+      bubble_percent = 80;
+    end
+    if (step == STEP_REFUSE_BUSY || step == STEP_AXI_RESET) begin
+      hold_last_barriers(op);
+    end else begin
+      allow_streams(op + 1);
+    end
+    if (bits != '0) begin
+      poll_error(bits, bits, name, value);
+      $display("%s: ERROR reads %08h at cycle %0d, ERR_IRQ_EN %0d", name, value, cycle, enable);
+    end
+
+    // Refuse a START or reset the AXI block before the last barriers
+    if (step == STEP_REFUSE_BUSY) begin
+      write_irq(REG_START, 32'h1, SLVERR, irq_level(), enable, {name, ": START while busy with errors"});
+      start_refused = ERROR_START_REFUSED;
+      error_value |= ERROR_START_REFUSED;
+    end
+    if (step == STEP_AXI_RESET) begin
+      axi_reset_in_traffic(op);
+    end
+    if (step == STEP_REFUSE_BUSY || step == STEP_AXI_RESET) begin
+      allow_streams(op + 1);
+    end
+
+    // Watch DONE raise irq in a clean operation
+    if (done_irq && bits == '0) begin
+      do begin
+        read_status_irq(value, name);
+        if (cycle - start_write_cycle[op] > 100000) begin
+          report_failure($sformatf("%s: STATUS.DONE not set", name));
+          finish_run();
+        end
+      end while (!done_set);
+    end
+
+    finish_operation(op);
+    done_set = 1'b1;
+    read_error_irq(value, {name, " at its end"});
+    if (!enable && !done_irq) begin
+      check(irq_held(ctrl_edge + 1, irq_trace.size() - 1, 1'b0),
+            $sformatf("%s: irq low throughout with ERR_IRQ_EN and IRQ_EN clear", name));
+    end
+  endtask
+
+  // Reset the AXI block while beats still run and the core's bits are set
+  task automatic axi_reset_in_traffic(int op);
+    logic [31:0] value;
+    int low_edge;
+    check(irq_level() == 1'b1, "irq expected high before the AXI reset");
+    before_axi_edge();
+    axi_rst_n = 1'b0;
+    $display("axi_rst_n low at cycle %0d, lane 0 at beat %0d of %0d", cycle, stream_index[0] - op_beat_start[op][0],
+             op_beats(op, 0));
+    repeat (RESET_ENTRY_EDGES + 1) @(posedge clk_axi);
+    before_axi_edge();
+    axi_rst_n = 1'b1;
+    error_enable = 1'b0;
+    done_enable = 1'b0;
+    start_refused = '0;
+    repeat (8) @(posedge clk_axi);
+    low_edge = axi_low_edge;
+    check(irq_trace[low_edge] === 1'b1 && irq_held(low_edge + 1, irq_trace.size() - 1, 1'b0),
+          $sformatf("irq %b after the first edge that samples axi_rst_n low, expected high, then low from the second",
+                    irq_trace[low_edge]));
+
+    // Check that CTRL is reset and the core's bits are kept
+    expect_register(REG_CTRL, '0, '1, "after the AXI reset");
+    read_error_irq(value, "after the AXI reset");
+    check(value == (op_word(op, 1) & ERROR_CORE_BITS),
+          $sformatf("ERROR %08h after the AXI reset, expected the core's bits %08h", value, op_word(op, 1)));
+    write_ctrl(op_word(op, 0) & CTRL_MODE | CTRL_ERR_IRQ_EN, "ERR_IRQ_EN set after the AXI reset");
+    check(irq_held(low_edge + 1, response_edge, 1'b0), "irq low from the AXI reset to the write of ERR_IRQ_EN");
+    drive_point();
+    bubble_percent = 0;
+  endtask
+
+  // Offer a write and a read of CTRL over an AXI reset, to be taken in its first cycle
+  task automatic axi_reset_first_access();
+    logic [31:0] value;
+    logic [1:0] write_response;
+    logic [1:0] read_response;
+    int edge_number;
+    check(irq_level() == 1'b1, "irq expected high before the AXI reset");
+    before_axi_edge();
+    axi_rst_n = 1'b0;
+    repeat (RESET_ENTRY_EDGES + 1) @(posedge clk_axi);
+    fork
+      axi_write(REG_CTRL, CTRL_ERR_IRQ_EN, 4'hF, write_response);
+      axi_read(REG_CTRL, value, read_response);
+      begin
+        repeat (4) @(posedge clk_axi);
+        before_axi_edge();
+        axi_rst_n = 1'b1;
+      end
+    join
+    drive_point();
+    error_enable = 1'b1;
+    done_enable = 1'b0;
+    done_set = 1'b0;
+    start_refused = '0;
+    edge_number = response_edge;
+    wait_trace(edge_number + 1);
+    $display("axi_rst_n high at edge %0d, CTRL write response at edge %0d, read taken at cycle %0d, write at %0d",
+             axi_high_edge, edge_number, read_taken_cycle, write_taken_cycle);
+    check(irq_trace[axi_low_edge] === 1'b1 && irq_held(axi_low_edge + 1, edge_number, 1'b0),
+          "irq high after the first edge that samples axi_rst_n low, then low until ERR_IRQ_EN is written");
+    check(write_response == OKAY && irq_trace[edge_number + 1] === 1'b1,
+          $sformatf("CTRL write in the first cycle after the AXI reset: response %02b, irq %b in the next cycle",
+                    write_response, irq_trace[edge_number + 1]));
+    check(read_response == OKAY && value == '0 && read_taken_cycle <= write_taken_cycle,
+          $sformatf("CTRL read in the first cycle after the AXI reset: %08h at cycle %0d, response %02b", value,
+                    read_taken_cycle, read_response));
+    read_error_irq(value, "after the AXI reset");
+  endtask
+
+  // Cut a rerun of an operation whose first beats are malformed by a core reset
+  task automatic cut_by_core_reset(int cut, int next);
+    logic [31:0] value;
+    logic [31:0] ctrl;
+    logic [1:0] write_response;
+    logic [1:0] read_response;
+    longint low_edge;
+    int edge_number;
+    ctrl = op_word(cut, 0) & CTRL_MODE | CTRL_ERR_IRQ_EN;
+
+    // Run the operation sparsely until its bits read set
+    rewind_streams(cut);
+    discard_results = 1'b1;
+    write_ctrl(ctrl, "cut operation: CTRL");
+    done_set = 1'b0;
+    write_irq(REG_START, 32'h1, OKAY, irq_level(), irq_level(), "cut operation: START");
+    poll_error(ERROR_CORE_BITS, '0, "cut operation after START", value);
+    drive_point();
+    bubble_percent = 70;
+    allow_streams(cut + 1);
+    poll_error(op_word(cut, 1) & ERROR_CORE_BITS, op_word(cut, 1) & ERROR_CORE_BITS, "cut operation", value);
+
+    // Offer the next operation's first beat over the reset
+    drive_point();
+    bubble_percent = 0;
+    for (int lane = 0; lane < LANES; lane++) begin
+      stream_limit[lane] = op_beat_start[next][lane] + 1;
+    end
+    bridge_streams(next);
+    expect_register(REG_STATUS, STATUS_BUSY, STATUS_BUSY, "cut operation before the core reset");
+    before_axi_edge();
+    rst_n = 1'b0;
+    low_edge = cycle;
+    $display("rst_n low at cycle %0d with ERROR %08h", cycle, value);
+    open_core_window(low_edge, next);
+    end_bridge(low_edge + RESET_ENTRY_EDGES + 1);
+
+    // Check that the core reset keeps CTRL and clears bits 7:0
+    expect_register(REG_CTRL, ctrl, '1, "in core reset");
+    poll_error(ERROR_CORE_BITS, '0, "in core reset", value);
+    check(value == '0, $sformatf("ERROR %08h in core reset", value));
+    write_irq(REG_START, 32'h1, SLVERR, 1'b0, 1'b1, "START in core reset");
+    start_refused = ERROR_START_REFUSED;
+    read_error_irq(value, "in core reset");
+    check(value == ERROR_START_REFUSED, $sformatf("ERROR %08h after START in core reset", value));
+
+    // Release, with a write and a read of CTRL in the first cycle
+    before_axi_edge();
+    rst_n = 1'b1;
+    fork
+      axi_write(REG_CTRL, ctrl & ~CTRL_ERR_IRQ_EN, 4'hF, write_response);
+      axi_read(REG_CTRL, value, read_response);
+    join
+    drive_point();
+    error_enable = 1'b0;
+    edge_number = response_edge;
+    wait_trace(edge_number + 1);
+    check(write_response == OKAY && irq_trace[edge_number] === 1'b1 && irq_trace[edge_number + 1] === 1'b0,
+          $sformatf("CTRL write in the first cycle after rst_n rose: response %02b, irq %b then %b", write_response,
+                    irq_trace[edge_number], irq_trace[edge_number + 1]));
+    check(read_response == OKAY && value == (read_taken_cycle <= write_taken_cycle ? ctrl : ctrl & ~CTRL_ERR_IRQ_EN),
+          $sformatf("CTRL read in the first cycle after rst_n rose: %08h, response %02b", value, read_response));
+    wait_core_out_of_reset();
+  endtask
+
+  task automatic test_err_irq(int invalid_op);
+    logic [31:0] value;
+    logic [1:0] read_response;
+    int overflow_op;
+    overflow_op = invalid_op + 1;
+    check(op_word(invalid_op, 1) == 32'h20 && op_word(overflow_op, 1) == 32'h40,
+          $sformatf("operations %0d and %0d set INVALID and OVERFLOW", invalid_op, overflow_op));
+
+    // CTRL bit 2
+    expect_register(REG_CTRL, '0, '1, "reset value");
+    write_ctrl(CTRL_ERR_IRQ_EN, "ERR_IRQ_EN with ERROR clear");
+    expect_register(REG_CTRL, CTRL_ERR_IRQ_EN, '1, "ERR_IRQ_EN written");
+    write_register(REG_CTRL, 32'h0, OKAY, 4'hE);
+    expect_register(REG_CTRL, CTRL_ERR_IRQ_EN, '1, "byte 0 not written");
+    read_error_irq(value, "reset");
+
+    // Hold a read response while araddr moves to a mapped register
+    response_hold = 3;
+    fork
+      axi_read(12'h024, value, read_response);
+      begin
+        @(negedge axi_arvalid);
+        axi_araddr = REG_CTRL;
+      end
+    join
+    response_hold = 0;
+    check(read_response == SLVERR && value == '0,
+          $sformatf("held response to an unmapped read: %02b, data %08h, expected SLVERR and 0", read_response, value));
+
+    // Malformed beats and START_REFUSED, ERR_IRQ_EN set and clear
+    run_error_op(0, 1'b1, STEP_REFUSE_IDLE);
+    run_error_op(1, 1'b0, STEP_REFUSE_IDLE);
+    run_error_op(2, 1'b1, STEP_REFUSE_BUSY);
+    run_error_op(3, 1'b1);
+    run_error_op(4, 1'b1);
+    run_error_op(5, 1'b1);
+    run_error_op(6, 1'b0);
+    run_error_op(7, 1'b1);
+    run_error_op(8, 1'b1);
+    run_error_op(9, 1'b0);
+    $display("malformed beats checked at cycle %0d", cycle);
+
+    // Last mismatch, then masked with its bit still set
+    run_error_op(10, 1'b1);
+
+    // Write CTRL with address and data apart, the data register holding other values
+    // Move awaddr or wdata once its half of the write is taken, which the block must ignore
+    write_register(REG_CONFIG, 32'h0);
+    data_delay = 3;
+    fork
+      write_ctrl(op_word(10, 0) & CTRL_MODE | CTRL_ERR_IRQ_EN, "ERR_IRQ_EN written with the data behind the address");
+      begin
+        @(negedge axi_awvalid);
+        axi_awaddr = REG_STATUS;
+      end
+    join
+    data_delay = 0;
+    address_delay = 3;
+    fork
+      write_ctrl(op_word(10, 0) & CTRL_MODE, "ERR_IRQ_EN cleared with the address behind the data");
+      begin
+        @(negedge axi_wvalid);
+        axi_wdata = CTRL_ERR_IRQ_EN;
+      end
+    join
+    address_delay = 0;
+    expect_register(REG_CTRL, op_word(10, 0) & CTRL_MODE, '1, "after writes with address and data apart");
+    write_ctrl(op_word(10, 0) & CTRL_MODE | CTRL_ERR_IRQ_EN, "ERR_IRQ_EN set before a read-only write");
+    data_delay = 3;
+    write_irq(REG_NNZ_COUNT, 32'h0, OKAY, 1'b1, 1'b1, "NNZ_COUNT written with the data behind the address");
+    data_delay = 0;
+    expect_register(REG_CTRL, op_word(10, 0) & CTRL_MODE | CTRL_ERR_IRQ_EN, '1, "after a write to NNZ_COUNT");
+    write_ctrl(op_word(10, 0) & CTRL_MODE | CTRL_ERR_IRQ_EN, "ERR_IRQ_EN set after a last mismatch");
+    write_ctrl(op_word(10, 0) & CTRL_MODE, "ERR_IRQ_EN cleared after a last mismatch");
+    read_error_irq(value, "after a last mismatch");
+    check((value & ERROR_LAST_MISMATCH) != '0, $sformatf("ERROR %08h after a last mismatch", value));
+    run_error_op(11, 1'b0);
+    for (int op = 12; op <= 20; op++) begin
+      run_error_op(op, op % 2 == 0);
+    end
+    $display("last mismatch and pair breaks checked at cycle %0d", cycle);
+
+    // AXI resets with errors pending
+    run_error_op(21, 1'b1, STEP_AXI_RESET);
+    axi_reset_first_access();
+    $display("AXI resets checked at cycle %0d", cycle);
+
+    // Both enables, DONE alone
+    run_error_op(22, 1'b1, STEP_NONE, 1'b1);
+
+    // Core reset with errors pending
+    cut_by_core_reset(2, invalid_op);
+    $display("core reset checked at cycle %0d", cycle);
+
+    // Both enables with INVALID, then each cause cleared
+    run_error_op(invalid_op, 1'b1, STEP_NONE, 1'b1);
+    write_irq(REG_STATUS, STATUS_DONE, OKAY, 1'b1, 1'b1, "DONE cleared with INVALID set");
+    done_set = 1'b0;
+    write_ctrl(op_word(invalid_op, 0) & CTRL_MODE | CTRL_IRQ_EN, "ERR_IRQ_EN cleared with DONE clear");
+    write_ctrl(op_word(invalid_op, 0) & CTRL_MODE | CTRL_IRQ_EN | CTRL_ERR_IRQ_EN, "ERR_IRQ_EN set with INVALID set");
+    run_error_op(overflow_op, 1'b1);
+
+    // INVALID and OVERFLOW with ERR_IRQ_EN clear
+    rewind_streams(invalid_op);
+    run_error_op(invalid_op, 1'b0);
+    run_error_op(overflow_op, 1'b0);
+  endtask
+
   // Budgets
   task automatic test_budgets();
     int latency;
@@ -1955,11 +2464,19 @@
   endtask
 
   // Test selection
+  int second_case = 0;
+
   initial begin
     test_name = "spmv";
     void'($value$plusargs("test=%s", test_name));
     $display("test %s, clk period %0.3f ns", test_name, period_ns);
-    load_case();
+    if (test_name == "err_irq") begin
+      load_case("malformed");
+      second_case = op_count;
+      load_case("fp_special");
+    end else begin
+      load_case(test_name);
+    end
     reset_tile();
 
     case (test_name)
@@ -1974,6 +2491,7 @@
       "fp_special": test_sequence();
       "budgets": test_budgets();
       "ordering": test_ordering();
+      "err_irq": test_err_irq(second_case + 8);
       default: report_failure($sformatf("unknown test %s", test_name));
     endcase
 
