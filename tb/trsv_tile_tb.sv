// Tile testbench

`timescale 1ns / 1ps

`include "scan_enable_check.sv"

module trsv_tile_tb;

  localparam int LANES = 8;
  localparam int MAX_BEATS = 32768;
  localparam int MAX_RESULTS = 4096;
  localparam int MAX_OPS = 64;
  localparam int OP_WORDS = 24;
  localparam int ROWS = 4096;

  // Port bounds of a single nonzero and of a two-level solve
  localparam int SINGLE_LATENCY_LIMIT = 31;
  localparam int LEVEL_GAP_LIMIT = 35;

  // Lanes 2, 3, 6 and 7 have one more station on their nonzero and result streams
  localparam logic [LANES-1:0] FAR_LANES = 8'b1100_1100;

  // Exact port figures of the interface's "At the ports" paragraphs, between lanes 0, 1, 4 and 5.
  // A single nonzero takes 5 edges to the gq_ port, the 9 of the gather round trip and 14 from the
  // reorder buffer to the res_ port; a far source lane adds its nonzero and its result station.
  localparam int SINGLE_LATENCY_CYCLES = 5 + 9 + 14;

  // From the first level's result at res_ to the second's: the first result reaches res_ 4 edges
  // after the last x write, and the second 8 (release) + 9 (round trip) + 19 (reorder buffer to
  // res_) after it. A far gathering lane adds its result station and a far first lane takes one off.
  localparam int LEVEL_GAP_CYCLES = 8 + 9 + 19 - 4;

  // Reset entry at the ports
  localparam int RESET_ENTRY_EDGES = 8;

  // The stream ports take no beat and send no result from this edge after the one that first
  // samples rst_n low until this edge after the one that first samples it high again
  localparam int CORE_WINDOW_OPEN_EDGES = 5;
  localparam int CORE_WINDOW_CLOSE_EDGES = 8;

  // The interface gives no bound for the start crossing. A beat taken this long after the
  // START write is taken to be counted in NNZ_COUNT, which allows several times the crossing.
  localparam int START_SETTLE_CYCLES = 32;

  // Cycles that a held barrier waits after the beats ahead of it are taken
  localparam int BARRIER_HOLD_CYCLES = 64;

  // Rows that close back to back into a bank read every cycle give their results at most this
  // far apart. A write at the head of the bank's queue waits at most four cycles, and the row
  // that waited for its room then needs at most one pass through the lane.
  localparam int WRITE_BURST_GAP_LIMIT = 4 + SINGLE_LATENCY_LIMIT;

  // A lane offers its two oldest requests, so a busy-bank request already competes for its turn
  // while it is second and is granted about as soon as it is oldest. The lane then ends within one
  // round of the busy bank's arbiter of a control lane with as many terms on free banks. A lane
  // that offered only its oldest request would start to compete only then and fall behind.
  localparam int HEAD_OF_LINE_LAG_LIMIT = LANES;

  // A lane whose busy-bank requests each have free-bank ones behind them keeps pace with a control
  // lane to within a margin that does not grow with the stream (see check_second_slot)
  localparam int SECOND_SLOT_LAG_LIMIT = 2 * LANES;

  // Operation flags from the case files
  localparam logic [31:0] OP_CUT = 32'h1;
  localparam logic [31:0] OP_BACK_TO_BACK = 32'h2;
  localparam logic [31:0] OP_HOLD_BARRIER = 32'h4;
  localparam logic [31:0] OP_WRITE_BURST = 32'h8;
  localparam logic [31:0] OP_LEVEL_GAP = 32'h10;
  localparam logic [31:0] OP_COUNTS_UNDEFINED = 32'h20;
  localparam logic [31:0] OP_HEAD_OF_LINE = 32'h40;
  localparam logic [31:0] OP_HELD_SUM = 32'h80;
  localparam logic [31:0] OP_SECOND_SLOT = 32'h100;

  // Register map
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_START = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_ERROR = 12'h00C;
  localparam logic [11:0] REG_NNZ_COUNT = 12'h010;
  localparam logic [11:0] REG_RESULT_COUNT = 12'h014;
  localparam logic [11:0] REG_CYCLE_COUNT = 12'h018;
  localparam logic [11:0] REG_LEVEL_COUNT = 12'h01C;
  localparam logic [11:0] REG_CONFIG = 12'h020;

  localparam logic [31:0] CTRL_MODE = 32'h1;
  localparam logic [31:0] CTRL_IRQ_EN = 32'h2;
  localparam logic [31:0] STATUS_BUSY = 32'h1;
  localparam logic [31:0] STATUS_DONE = 32'h2;
  localparam logic [31:0] STATUS_CORE_RESET = 32'h4;
  localparam logic [31:0] ERROR_LAST_MISMATCH = 32'h80;
  localparam logic [31:0] ERROR_START_REFUSED = 32'h100;
  localparam logic [2:0] KIND_LEVEL_END = 3'd6;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Result stream modes
  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;

  // Clocks
  real period_ns;
  logic clk;
  logic clk_axi;

  initial begin
    period_ns = 1.176;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    clk_axi = 1'b0;

    // Raise clk_axi with every second rising edge of clk, in the same time step
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      clk_axi = ~clk_axi;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // Device under test
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic [LANES-1:0] nz_valid = '0;
  logic [LANES-1:0] nz_ready;
  logic [96*LANES-1:0] nz_data = '0;
  logic res_valid;
  logic res_ready = 1'b0;
  logic [159:0] res_data;
  logic axi_awvalid = 1'b0;
  logic axi_awready;
  logic [11:0] axi_awaddr = '0;
  logic axi_wvalid = 1'b0;
  logic axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  logic axi_bvalid;
  logic axi_bready = 1'b1;
  logic [1:0] axi_bresp;
  logic axi_arvalid = 1'b0;
  logic axi_arready;
  logic [11:0] axi_araddr = '0;
  logic axi_rvalid;
  logic axi_rready = 1'b1;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic irq;
  logic scan_en = 1'b0;
  logic [35:0] scan_in = '0;
  logic [35:0] scan_out;

  trsv_tile dut (
    .clk         (clk),
    .clk_axi     (clk_axi),
    .rst_n       (rst_n),
    .axi_rst_n   (axi_rst_n),
    .nz_valid    (nz_valid),
    .nz_ready    (nz_ready),
    .nz_data     (nz_data),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .irq         (irq),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Hold scan_en low for the whole run
  trsv_scan_enable_check #(.WIDTH(36)) u_scan_enable_check (
    .clk     (clk),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .compare (1'b0)
  );

  // Check counts
  int passed = 0;
  int failed = 0;

  function automatic void report_failure(string what);
    failed++;
    if (failed <= 40) begin
      $display("FAIL %s", what);
    end
  endfunction

  function automatic void check(bit condition, string what);
    if (condition) begin
      passed++;
    end else begin
      report_failure(what);
    end
  endfunction

  task automatic finish_run();
    if (passed == 0) begin
      report_failure("no check ran");
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;

    // Hold the calling process so that nothing prints after the verdict
    forever @(posedge clk);
  endtask

  // Cycle counter
  longint cycle = 0;
  longint watchdog_cycles = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Case data
  string test_name;
  logic [95:0] beat_mem [LANES * MAX_BEATS];
  logic [80:0] result_mem [LANES * MAX_RESULTS];
  bit result_used [LANES * MAX_RESULTS];
  logic [31:0] op_mem [1 + MAX_OPS * OP_WORDS];
  int op_count;
  int op_beat_start [MAX_OPS + 1][LANES];
  int op_result_start [MAX_OPS + 1][LANES];

  function automatic logic [31:0] op_word(int op, int word);
    return op_mem[1 + op * OP_WORDS + word];
  endfunction

  function automatic int op_beats(int op, int lane);
    return op_beat_start[op + 1][lane] - op_beat_start[op][lane];
  endfunction

  function automatic bit op_flag(int op, logic [31:0] flag);
    return (op_word(op, 5) & flag) != '0;
  endfunction

  // Tell whether a lane runs beats of the next operation early, because its last barrier of a
  // mismatched operation carried last = 0
  function automatic bit runs_ahead(int op, int lane);
    return (op_word(op, 1) & ERROR_LAST_MISMATCH) != '0 && op + 1 < op_count &&
           !beat_mem[lane * MAX_BEATS + op_beat_start[op + 1][lane] - 1][92];
  endfunction

  // Return the stream position of a lane's first barrier in an operation
  function automatic int first_barrier(int op, int lane);
    for (int index = op_beat_start[op][lane]; index < op_beat_start[op + 1][lane]; index++) begin
      if (beat_mem[lane * MAX_BEATS + index][91:89] == KIND_LEVEL_END) begin
        return index;
      end
    end
    return op_beat_start[op + 1][lane];
  endfunction

  task automatic load_case();
    string directory;
    directory = {"tests/cases/", test_name, "/"};
    for (int lane = 0; lane < LANES; lane++) begin
      $readmemh({directory, $sformatf("beats_%0d.hex", lane)}, beat_mem, lane * MAX_BEATS);
      $readmemh({directory, $sformatf("results_%0d.hex", lane)}, result_mem, lane * MAX_RESULTS);
    end
    $readmemh({directory, "ops.hex"}, op_mem);
    op_count = int'(op_mem[0]);
    if (op_count < 1 || op_count > MAX_OPS) begin
      report_failure($sformatf("%sops.hex names %0d operations", directory, op_count));
      finish_run();
    end

    // Sum the per-operation counts into stream positions
    for (int lane = 0; lane < LANES; lane++) begin
      op_beat_start[0][lane] = 0;
      op_result_start[0][lane] = 0;
    end
    for (int op = 0; op < op_count; op++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        op_beat_start[op + 1][lane] = op_beat_start[op][lane] + int'(op_word(op, 8 + lane));
        op_result_start[op + 1][lane] = op_result_start[op][lane] + int'(op_word(op, 16 + lane));
      end
    end
    $display("case %s: %0d operations, %0d beats and %0d results in lane 0", test_name, op_count,
             op_beat_start[op_count][0], op_result_start[op_count][0]);

    // Scale the watchdog with the longest stream
    for (int lane = 0; lane < LANES; lane++) begin
      if (30000 + 6 * longint'(op_beat_start[op_count][lane]) > watchdog_cycles) begin
        watchdog_cycles = 30000 + 6 * longint'(op_beat_start[op_count][lane]);
      end
    end
  endtask

  // Beat stream drivers
  int stream_index [LANES];
  int stream_limit [LANES];
  bit bridge [LANES];
  int bridge_index [LANES];
  logic [8:0] bridge_row [LANES];
  int bubble_percent = 0;
  longint take_cycle [LANES];
  longint beat_take_cycle [LANES * MAX_BEATS];
  longint nz_take_cycles [$];
  longint nz_taken = 0;
  longint first_nz_cycle = -1;

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      stream_index[lane] = 0;
      stream_limit[lane] = 0;
      bridge[lane] = 1'b0;
      bridge_index[lane] = 0;
      take_cycle[lane] = -1;
    end
    for (int index = 0; index < LANES * MAX_BEATS; index++) begin
      beat_take_cycle[index] = -1;
    end
  end

  always @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic taken;
      logic [95:0] beat;
      int next;
      taken = nz_valid[lane] && nz_ready[lane];
      next = stream_index[lane];

      // Record a taken beat
      if (taken) begin
        beat = nz_data[96*lane +: 96];
        take_cycle[lane] = cycle;
        beat_take_cycle[lane * MAX_BEATS + stream_index[lane]] = cycle;
        if (beat[91:89] <= 3'd1) begin
          nz_taken++;
          nz_take_cycles.push_back(cycle);
          if (first_nz_cycle < 0) begin
            first_nz_cycle = cycle;
          end
        end
        next = bridge[lane] ? bridge_index[lane] : stream_index[lane] + 1;
      end

      // Hold an offered beat until it is taken, else offer the next one
      if (nz_valid[lane] && !taken) begin
        nz_valid[lane] <= 1'b1;
      end else if (next < stream_limit[lane] && $urandom_range(99) >= bubble_percent) begin
        nz_valid[lane] <= 1'b1;
        nz_data[96*lane +: 96] <= beat_mem[lane * MAX_BEATS + next];
      end else begin
        nz_valid[lane] <= 1'b0;
      end
      stream_index[lane] = next;
    end
  end

  // Result stream ready
  int ready_mode = READY_HIGH;
  int ready_percent = 100;

  always @(posedge clk) begin
    case (ready_mode)
      READY_HIGH: res_ready <= 1'b1;
      READY_LOW: res_ready <= 1'b0;
      default: res_ready <= ($urandom_range(99) < ready_percent);
    endcase
  end

  // Result checks
  bit judge = 1'b0;
  bit discard_results = 1'b0;
  bit bridge_results = 1'b0;
  int result_index [LANES];
  int result_limit [LANES];
  longint row_arrival [ROWS];
  longint last_result_cycle = -1;
  int protocol_errors = 0;

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      result_index[lane] = 0;
      result_limit[lane] = 0;
    end
    for (int row = 0; row < ROWS; row++) begin
      row_arrival[row] = -1;
    end
    for (int index = 0; index < LANES * MAX_RESULTS; index++) begin
      result_used[index] = 1'b0;
    end
  end

  function automatic int op_of_result(int lane, int index);
    for (int op = 0; op < op_count; op++) begin
      if (index < op_result_start[op + 1][lane]) begin
        return op;
      end
    end
    return op_count;
  endfunction

  function automatic string slot_text(logic [79:0] slot);
    return $sformatf("row %0d kind %0d value %016h", slot[75:64], slot[77], slot[63:0]);
  endfunction

  // Return the first entry of a lane's expectations that matches a result's row. Rows closed
  // by one barrier form a group, flagged in bit 80, whose results may come in any order.
  function automatic int match_result(int lane, int index, logic [79:0] slot);
    int last;
    last = index + 1;
    while (last < result_limit[lane] && result_mem[lane * MAX_RESULTS + last][80]) begin
      last++;
    end
    for (int entry = index; entry < last; entry++) begin
      if (!result_used[lane * MAX_RESULTS + entry] && result_mem[lane * MAX_RESULTS + entry][75:64] == slot[75:64]) begin
        return entry;
      end
    end
    return index;
  endfunction

  function automatic void take_result(logic [79:0] slot);
    int lane;
    int index;
    int entry;
    int op;
    logic [79:0] expected;
    lane = int'(slot[66:64]);
    index = result_index[lane];
    row_arrival[slot[75:64]] = cycle;
    last_result_cycle = cycle;

    // Drop results of a cut operation, and of a bridged beat, until the reset reaches the ports
    if (discard_results) begin
      return;
    end
    if (bridge_results && bridge[lane] && slot[75:67] == bridge_row[lane]) begin
      return;
    end
    if (index >= result_limit[lane]) begin
      report_failure($sformatf("lane %0d: result %0d not expected, seen %s", lane, index, slot_text(slot)));
      return;
    end

    entry = match_result(lane, index, slot);
    expected = result_mem[lane * MAX_RESULTS + entry][79:0];
    op = op_of_result(lane, entry);
    check(slot == expected,
          $sformatf("lane %0d result %0d (operation %0d result %0d): expected %s, seen %s", lane, entry, op,
                    entry - op_result_start[op][lane], slot_text(expected), slot_text(slot)));
    result_used[lane * MAX_RESULTS + entry] = 1'b1;

    // Step over every entry taken so far
    while (index < result_limit[lane] && result_used[lane * MAX_RESULTS + index]) begin
      index++;
    end
    result_index[lane] = index;
  endfunction

  function automatic void protocol_error(string what);
    protocol_errors++;
    report_failure($sformatf("cycle %0d: %s", cycle, what));
  endfunction

  always @(posedge clk) begin
    if (judge) begin
      logic [79:0] slot [2];
      slot[0] = res_data[79:0];
      slot[1] = res_data[159:80];

      // Check the slot rules in every cycle
      for (int index = 0; index < 2; index++) begin
        if (!slot[index][76] && slot[index] != '0) begin
          protocol_error($sformatf("invalid slot %0d not all zero: %020h", index, slot[index]));
        end
        if (slot[index][79:78] != 2'b00) begin
          protocol_error($sformatf("slot %0d bits 79:78 set: %020h", index, slot[index]));
        end
      end
      if (res_valid && !slot[0][76]) begin
        protocol_error("res_valid with slot 0 invalid");
      end
      if (slot[1][76] && !slot[0][76]) begin
        protocol_error("slot 1 valid with slot 0 invalid");
      end

      // Take results, slot 0 first
      if (res_valid && res_ready) begin
        for (int index = 0; index < 2; index++) begin
          if (slot[index][76]) begin
            take_result(slot[index]);
          end
        end
      end
    end
  end

  // Core reset rules
  longint core_low_edge = -1;
  longint core_high_edge = -1;
  logic core_reset_last = 1'b1;

  function automatic bit core_held();
    return core_high_edge < core_low_edge || core_high_edge - core_low_edge > RESET_ENTRY_EDGES;
  endfunction

  function automatic bit in_core_window(longint edge_number);
    return core_low_edge >= 0 && edge_number >= core_low_edge + CORE_WINDOW_OPEN_EDGES &&
           (core_high_edge < core_low_edge || edge_number <= core_high_edge + CORE_WINDOW_CLOSE_EDGES);
  endfunction

  function automatic string core_reset_edges(longint edge_number);
    if (core_high_edge < core_low_edge) begin
      return $sformatf("edge %0d after rst_n first sampled low", edge_number - core_low_edge);
    end
    return $sformatf("edge %0d after rst_n first sampled low, %0d after first sampled high", edge_number - core_low_edge,
                     edge_number - core_high_edge);
  endfunction

  always @(posedge clk) begin

    // Note the edges that first sample rst_n low and high
    if (!rst_n && core_reset_last) begin
      core_low_edge = cycle;
    end
    if (rst_n && !core_reset_last) begin
      core_high_edge = cycle;
    end
    core_reset_last = rst_n;

    // Check the outputs from the eighth edge of a held reset to the end of the window
    if (cycle > core_low_edge + RESET_ENTRY_EDGES && core_held() && in_core_window(cycle)) begin
      if (nz_ready != '0) begin
        protocol_error($sformatf("nz_ready %08b in core reset, %s", nz_ready, core_reset_edges(cycle)));
      end
      if (res_valid) begin
        protocol_error($sformatf("res_valid in core reset, %s", core_reset_edges(cycle)));
      end
      if ($isunknown({nz_ready, res_valid, res_data, scan_out})) begin
        protocol_error("unknown output in core reset");
      end
    end

    // Check that no beat or result passes in the window
    if (in_core_window(cycle)) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (nz_valid[lane] && nz_ready[lane]) begin
          protocol_error($sformatf("beat taken at %s, lane %0d stream position %0d, kind %0d",
                                   core_reset_edges(cycle), lane, stream_index[lane], nz_data[96*lane+89 +: 3]));
        end
      end
      if (res_valid && res_ready) begin
        protocol_error($sformatf("result sent at %s: %s", core_reset_edges(cycle), slot_text(res_data[79:0])));
      end
    end
  end

  // AXI reset rules
  int axi_low_edges = 0;

  always @(posedge clk_axi) begin
    if (axi_low_edges > RESET_ENTRY_EDGES) begin
      if (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid) begin
        protocol_error("AXI handshake signal high in AXI reset");
      end
      if ($isunknown({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_bresp, axi_rvalid, axi_rdata, axi_rresp,
                      irq})) begin
        protocol_error("unknown AXI output in AXI reset");
      end
    end
    axi_low_edges = axi_rst_n ? 0 : axi_low_edges + 1;
  end

  // Interrupt edges
  longint irq_rise_cycle = -1;
  logic irq_last = 1'b0;

  always @(posedge clk) begin
    if (irq && !irq_last) begin
      irq_rise_cycle = cycle;
    end
    irq_last = irq;
  end

  // Watchdog

  initial begin
    forever begin
      @(posedge clk);
      if (watchdog_cycles > 0 && cycle > watchdog_cycles) begin
        report_failure($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle));
        finish_run();
      end
    end
  end

  // AXI4-Lite master
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0] write_strobe;
  logic [1:0] write_response;
  int write_requests = 0;
  int writes_served = 0;
  logic [11:0] read_address;
  logic [31:0] read_data;
  logic [1:0] read_response;
  int read_requests = 0;
  int reads_served = 0;
  longint write_taken_cycle;
  longint read_taken_cycle;
  logic [31:0] start_refused = '0;

  // Edges before the address and the data of a write are offered, and edges that a response
  // waits for its ready
  int address_delay = 0;
  int data_delay = 0;
  int response_hold = 0;

  // Drive inputs from tasks only at the falling edge of clk. Verilator commits a
  // resumed task's non-blocking writes before the clocked blocks of the same edge.
  task automatic drive_point();
    @(negedge clk);
  endtask

  task automatic timeout(string what);
    report_failure(what);
    finish_run();
  endtask

  initial begin
    forever begin
      bit address_done;
      bit data_done;
      int edges;
      int offered;
      wait (write_requests != writes_served);
      drive_point();
      axi_awaddr = write_address;
      axi_awvalid = address_delay == 0;
      axi_wdata = write_data;
      axi_wstrb = write_strobe;
      axi_wvalid = data_delay == 0;
      axi_bready = response_hold == 0;
      address_done = 1'b0;
      data_done = 1'b0;
      edges = 0;

      // Offer address and data until both are taken
      while (!(address_done && data_done)) begin
        bit address_taken;
        bit data_taken;
        @(posedge clk_axi);
        address_taken = axi_awvalid && axi_awready;
        data_taken = axi_wvalid && axi_wready;
        address_done |= address_taken;
        data_done |= data_taken;
        if (address_done && data_done) begin
          write_taken_cycle = cycle;
        end
        drive_point();
        edges++;
        axi_awvalid = !address_done && edges >= address_delay;
        axi_wvalid = !data_done && edges >= data_delay;
        if (edges > 1000) begin
          timeout($sformatf("AXI write to %03h not taken", write_address));
        end
      end

      // Wait for the response, which must stay offered while bready is held low
      offered = 0;
      forever begin
        @(posedge clk_axi);
        if (axi_bvalid && axi_bready) begin
          break;
        end
        if (offered > 0 && !axi_bvalid) begin
          protocol_error("bvalid fell before it was taken");
        end
        if (axi_bvalid) begin
          offered++;
          if (offered >= response_hold) begin
            drive_point();
            axi_bready = 1'b1;
          end
        end
        if (++edges > 2000) begin
          timeout($sformatf("AXI write to %03h got no response", write_address));
        end
      end
      write_response = axi_bresp;
      writes_served++;
    end
  end

  initial begin
    forever begin
      int edges;
      int offered;
      wait (read_requests != reads_served);
      drive_point();
      axi_araddr = read_address;
      axi_arvalid = 1'b1;
      axi_rready = response_hold == 0;
      edges = 0;
      do begin
        @(posedge clk_axi);
        if (++edges > 1000) begin
          timeout($sformatf("AXI read of %03h not taken", read_address));
        end
      end while (!(axi_arvalid && axi_arready));
      read_taken_cycle = cycle;
      drive_point();
      axi_arvalid = 1'b0;
      offered = 0;
      forever begin
        @(posedge clk_axi);
        if (axi_rvalid && axi_rready) begin
          break;
        end
        if (offered > 0 && !axi_rvalid) begin
          protocol_error("rvalid fell before it was taken");
        end
        if (axi_rvalid) begin
          offered++;
          if (offered >= response_hold) begin
            drive_point();
            axi_rready = 1'b1;
          end
        end
        if (++edges > 2000) begin
          timeout($sformatf("AXI read of %03h got no response", read_address));
        end
      end
      read_data = axi_rdata;
      read_response = axi_rresp;
      reads_served++;
    end
  end

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response);
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_requests++;
    wait (writes_served == write_requests);
    response = write_response;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    read_address = address;
    read_requests++;
    wait (reads_served == read_requests);
    data = read_data;
    response = read_response;
  endtask

  function automatic string register_name(logic [11:0] address);
    case (address)
      REG_CTRL: return "CTRL";
      REG_START: return "START";
      REG_STATUS: return "STATUS";
      REG_ERROR: return "ERROR";
      REG_NNZ_COUNT: return "NNZ_COUNT";
      REG_RESULT_COUNT: return "RESULT_COUNT";
      REG_CYCLE_COUNT: return "CYCLE_COUNT";
      REG_LEVEL_COUNT: return "LEVEL_COUNT";
      REG_CONFIG: return "CONFIG";
      default: return $sformatf("offset %03h", address);
    endcase
  endfunction

  task automatic write_register(logic [11:0] address, logic [31:0] data, logic [1:0] expected = OKAY,
                                logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    axi_write(address, data, strobe, response);
    check(response == expected, $sformatf("write %08h to %s (strobes %04b): response %02b, expected %02b", data,
                                          register_name(address), strobe, response, expected));
  endtask

  // Return the bits that the register map lists for an offset
  function automatic logic [31:0] listed_bits(logic [11:0] address);
    case (address)
      REG_CTRL: return 32'h0000_0003;
      REG_START: return 32'h0000_0000;
      REG_STATUS: return 32'h0000_0007;
      REG_ERROR: return 32'h0000_01FF;
      REG_CONFIG: return 32'h0000_000F;
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    check(response == OKAY, $sformatf("read of %s: response %02b", register_name(address), response));
    check((data & ~listed_bits(address)) == '0,
          $sformatf("%s reads %08h, unlisted bits set", register_name(address), data));
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = '1,
                                 string what = "");
    logic [31:0] data;
    read_register(address, data);
    check((data & mask) == (expected & mask),
          $sformatf("%s%s%s reads %08h, expected %08h under mask %08h", what, what == "" ? "" : ": ",
                    register_name(address), data, expected, mask));
  endtask

  task automatic expect_slverr_read(logic [11:0] address);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, data, response);
    check(response == SLVERR && data == '0,
          $sformatf("read of %03h: response %02b data %08h, expected SLVERR and 0", address, response, data));
  endtask

  // Operation helpers
  task automatic allow_streams(int op);
    @(negedge clk);
    for (int lane = 0; lane < LANES; lane++) begin
      stream_limit[lane] = op_beat_start[op][lane];
    end
  endtask

  task automatic expect_results(int op);
    @(negedge clk);
    for (int lane = 0; lane < LANES; lane++) begin
      result_limit[lane] = op_result_start[runs_ahead(op, lane) ? op + 2 : op + 1][lane];
    end
  endtask

  longint start_write_cycle [MAX_OPS];
  longint done_seen_cycle [MAX_OPS];

  initial begin
    for (int op = 0; op < MAX_OPS; op++) begin
      start_write_cycle[op] = -1;
      done_seen_cycle[op] = -1;
    end
  end

  task automatic start_operation(int op, logic [31:0] extra_ctrl = '0, bit write_ctrl = 1'b1);
    logic [31:0] status;
    expect_results(op);
    if (write_ctrl) begin
      write_register(REG_CTRL, op_word(op, 0) & CTRL_MODE | extra_ctrl);
    end
    write_register(REG_START, 32'h1);
    start_write_cycle[op] = write_taken_cycle;

    // Read STATUS straight after the response
    read_register(REG_STATUS, status);
    check((status & (STATUS_BUSY | STATUS_DONE)) == STATUS_BUSY,
          $sformatf("operation %0d: STATUS %08h right after START, expected BUSY=1 DONE=0", op, status));
    $display("operation %0d (mode %0d) started at cycle %0d", op, op_word(op, 0), cycle);
  endtask

  task automatic wait_done(int op, int limit = 200000);
    logic [31:0] status;
    longint begin_cycle;
    begin_cycle = cycle;
    do begin
      read_register(REG_STATUS, status);
      if (cycle - begin_cycle > longint'(limit)) begin
        report_failure($sformatf("operation %0d: STATUS.DONE not set after %0d cycles", op, limit));
        finish_run();
      end
    end while ((status & STATUS_DONE) == '0);
    done_seen_cycle[op] = cycle;
    check((status & STATUS_BUSY) == '0, $sformatf("operation %0d: STATUS %08h with DONE and BUSY", op, status));
  endtask

  task automatic wait_results(int op, int limit = 100000);
    longint begin_cycle;
    bit complete;
    begin_cycle = cycle;
    do begin
      @(posedge clk);
      complete = 1'b1;
      for (int lane = 0; lane < LANES; lane++) begin
        if (result_index[lane] < op_result_start[op + 1][lane]) begin
          complete = 1'b0;
        end
      end
      if (cycle - begin_cycle > longint'(limit)) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (result_index[lane] < op_result_start[op + 1][lane]) begin
            report_failure($sformatf("operation %0d lane %0d: %0d of %0d results after DONE", op, lane,
                                     result_index[lane] - op_result_start[op][lane], op_word(op, 16 + lane)));
          end
        end
        finish_run();
      end
    end while (!complete);
  endtask

  function automatic int nonzeros_taken(longint first, longint last);
    int count;
    count = 0;
    foreach (nz_take_cycles[index]) begin
      if (nz_take_cycles[index] >= first && nz_take_cycles[index] <= last) begin
        count++;
      end
    end
    return count;
  endfunction

  // Check NNZ_COUNT against the nonzero beats taken at the ports from the start to the end of
  // the operation. The core takes the start and ends the operation at cycles that the ports do
  // not show, so the count must lie between the beats taken in the widest and narrowest windows.
  task automatic check_nnz_count(int op);
    logic [31:0] value;
    longint stream_end;
    int lowest;
    int highest;
    stream_end = -1;
    for (int lane = 0; lane < LANES; lane++) begin
      longint taken;
      taken = beat_take_cycle[lane * MAX_BEATS + op_beat_start[op + 1][lane] - 1];
      stream_end = taken > stream_end ? taken : stream_end;
    end
    highest = nonzeros_taken(start_write_cycle[op] - 2, done_seen_cycle[op]);
    lowest = nonzeros_taken(start_write_cycle[op] + START_SETTLE_CYCLES, stream_end);
    read_register(REG_NNZ_COUNT, value);
    check(start_write_cycle[op] >= 0 && done_seen_cycle[op] >= 0 && stream_end >= 0 &&
          int'(value) >= lowest && int'(value) <= highest,
          $sformatf("operation %0d: NNZ_COUNT %0d, %0d to %0d nonzero beats taken from the start to the end",
                    op, value, lowest, highest));
    $display("operation %0d: NNZ_COUNT %0d, window %0d to %0d", op, value, lowest, highest);
  endtask

  task automatic check_errors(int op);
    repeat (8) @(posedge clk_axi);

    // Check only LAST_MISMATCH and START_REFUSED around a last mismatch
    if (op_flag(op, OP_COUNTS_UNDEFINED)) begin
      expect_register(REG_ERROR, op_word(op, 1) | start_refused, ERROR_LAST_MISMATCH | ERROR_START_REFUSED,
                      $sformatf("operation %0d next to a last mismatch", op));
      $display("operation %0d: ERROR bits 6:0 and counters not checked next to a last mismatch", op);
      return;
    end
    expect_register(REG_ERROR, op_word(op, 1) | start_refused, '1, $sformatf("operation %0d", op));
    expect_register(REG_RESULT_COUNT, op_word(op, 3), '1, $sformatf("operation %0d", op));
    expect_register(REG_LEVEL_COUNT, op_word(op, 4), '1, $sformatf("operation %0d", op));
    check_nnz_count(op);
  endtask

  task automatic finish_operation(int op, int limit = 200000);
    wait_done(op, limit);
    wait_results(op);
    check_errors(op);
    $display("operation %0d done at cycle %0d, %0d results", op, cycle, op_word(op, 3));
  endtask

  task automatic run_operation(int op, logic [31:0] extra_ctrl = '0);
    start_operation(op, extra_ctrl);
    finish_operation(op);
  endtask

  // Start the next operation as soon as DONE is seen. The first operation's counters are
  // cleared by that start, so only its results are checked.
  task automatic run_back_to_back(int op);
    start_operation(op);
    write_register(REG_CTRL, op_word(op + 1, 0) & CTRL_MODE);
    wait_done(op);
    start_operation(op + 1, '0, 1'b0);
    wait_results(op);
    $display("operation %0d done at cycle %0d, operation %0d started behind it", op, cycle, op + 1);
    finish_operation(op + 1);
  endtask

  // Hold each lane's first barrier until the beats ahead of it are long taken
  task automatic run_held(int op);
    int hold [LANES];
    @(negedge clk);
    for (int lane = 0; lane < LANES; lane++) begin
      hold[lane] = first_barrier(op, lane);
      stream_limit[lane] = hold[lane];
    end
    start_operation(op);
    for (int lane = 0; lane < LANES; lane++) begin
      wait_stream(lane, hold[lane]);
    end
    wait_cycles(BARRIER_HOLD_CYCLES);
    $display("operation %0d: barriers offered at cycle %0d", op, cycle);
    allow_streams(op + 1);
    finish_operation(op);
  endtask

  function automatic int next_held(int op);
    for (int later = op + 1; later < op_count; later++) begin
      if (op_flag(later, OP_HOLD_BARRIER)) begin
        return later;
      end
    end
    return op_count;
  endfunction

  // Run operations in stream order, each with its flags
  task automatic run_operations(int first, int last);
    int op;
    op = first;
    while (op <= last) begin
      if (op_flag(op, OP_BACK_TO_BACK) && op < last) begin
        allow_streams(next_held(op + 1));
        run_back_to_back(op);
        op += 2;
      end else if (op_flag(op, OP_HOLD_BARRIER)) begin
        run_held(op);
        op++;
      end else begin
        allow_streams(next_held(op));
        run_operation(op);
        op++;
      end
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_stream(int lane, int index, int limit = 50000);
    longint begin_cycle;
    begin_cycle = cycle;
    while (stream_index[lane] < index) begin
      @(posedge clk);
      if (cycle - begin_cycle > longint'(limit)) begin
        report_failure($sformatf("lane %0d: beat %0d not taken after %0d cycles", lane, index, limit));
        finish_run();
      end
    end
  endtask

  task automatic wait_core_out_of_reset();
    logic [31:0] status;
    longint begin_cycle;
    begin_cycle = cycle;
    do begin
      read_register(REG_STATUS, status);
      if (cycle - begin_cycle > 2000) begin
        report_failure("STATUS.CORE_RESET still set 2000 cycles after rst_n rose");
        finish_run();
      end
    end while ((status & STATUS_CORE_RESET) != '0);
  endtask

  // Return just before a rising edge of clk_axi, at a falling edge of clk
  task automatic before_axi_edge();
    @(posedge clk_axi);
    @(posedge clk);
    drive_point();
  endtask

  // Bring up both domains
  task automatic reset_tile();
    repeat (40) @(posedge clk);
    before_axi_edge();
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    wait_core_out_of_reset();
    drive_point();
    judge = 1'b1;
    $display("tile out of reset at cycle %0d", cycle);
  endtask

  function automatic real rate(longint count, longint first, longint last);
    if (first < 0 || last < first) begin
      return 0.0;
    end
    return real'(count) / real'(last - first + 1);
  endfunction

  // Workloads
  task automatic test_workload(string figure);
    logic [31:0] config_value;
    real figure_value;
    allow_streams(op_count);
    run_operation(0);
    expect_register(REG_NNZ_COUNT, op_word(0, 2), '1, "operation 0 with no other beat in flight");

    figure_value = rate(nz_taken, first_nz_cycle, last_result_cycle);
    check(nz_taken == longint'(op_word(0, 2)),
          $sformatf("%0d nonzero beats taken, %0d in the stream", nz_taken, op_word(0, 2)));
    $display("%0d nonzeros from cycle %0d to cycle %0d", nz_taken, first_nz_cycle, last_result_cycle);
    $display("FIGURE %s_nnz_per_cycle %0.3f", figure, figure_value);

    // Report the lane count, which scales the throughput goals
    if (figure == "spmv") begin
      read_register(REG_CONFIG, config_value);
      check(config_value == 32'(LANES), $sformatf("CONFIG reads %08h", config_value));
      $display("FIGURE lanes %0d", config_value[3:0]);
    end
  endtask

  task automatic test_sequence();
    run_operations(0, op_count - 1);
  endtask

  task automatic test_backpressure();
    bubble_percent = 30;
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    test_sequence();
  endtask

  // Resets
  task automatic bridge_streams(int op);
    longint begin_cycle;
    bit ready;
    @(negedge clk);
    for (int lane = 0; lane < LANES; lane++) begin
      bridge_index[lane] = op_beat_start[op][lane];
      bridge_row[lane] = beat_mem[lane * MAX_BEATS + bridge_index[lane]][88:80];
      bridge[lane] = 1'b1;
    end
    bridge_results = 1'b1;

    // Wait until every lane offers the first beat of the next operation
    begin_cycle = cycle;
    do begin
      @(negedge clk);
      ready = 1'b1;
      for (int lane = 0; lane < LANES; lane++) begin
        if (!(nz_valid[lane] && stream_index[lane] == bridge_index[lane])) begin
          ready = 1'b0;
        end
      end
    end while (!ready && cycle - begin_cycle < 2000);
    check(ready, $sformatf("every lane offers the first beat of operation %0d before the reset", op));
  endtask

  // Offer the stream from the bridged beat on from the given edge
  task automatic end_bridge(longint edge_number);
    while (cycle < edge_number) begin
      @(negedge clk);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      bridge[lane] = 1'b0;
    end
  endtask

  // Judge results against the next operation just before the window opens. Results of the cut
  // operation may still be sent before then, and results of beats taken before it never.
  task automatic open_core_window(longint low_edge, int op);
    while (cycle < low_edge + CORE_WINDOW_OPEN_EDGES) begin
      @(negedge clk);
    end
    check(cycle == low_edge + CORE_WINDOW_OPEN_EDGES,
          $sformatf("result checks handed to operation %0d at edge %0d after the reset, late", op, cycle - low_edge));
    for (int lane = 0; lane < LANES; lane++) begin
      result_index[lane] = op_result_start[op][lane];
      result_limit[lane] = op_result_start[op][lane];
    end
    discard_results = 1'b0;
    bridge_results = 1'b0;
  endtask

  task automatic test_core_reset();
    logic [1:0] write_response;
    logic [31:0] status;
    logic [1:0] read_response;
    longint low_edge;
    longint high_edge;
    allow_streams(op_count);

    // Cut an SpMV by a long reset
    start_operation(0, CTRL_IRQ_EN);
    wait_stream(0, op_beat_start[0][0] + op_beats(0, 0) / 2);
    bridge_streams(1);
    before_axi_edge();
    rst_n = 1'b0;
    low_edge = cycle;
    $display("rst_n low at cycle %0d", cycle);
    open_core_window(low_edge, 1);
    end_bridge(low_edge + RESET_ENTRY_EDGES + 1);

    // Check the AXI view during the core reset
    expect_register(REG_CTRL, CTRL_IRQ_EN, '1, "in core reset");
    write_register(REG_START, 32'h1, SLVERR);
    start_refused = ERROR_START_REFUSED;
    expect_register(REG_ERROR, start_refused, '1, "in core reset");
    expect_register(REG_NNZ_COUNT, '0, '1, "in core reset");
    expect_register(REG_RESULT_COUNT, '0, '1, "in core reset");
    expect_register(REG_LEVEL_COUNT, '0, '1, "in core reset");
    expect_register(REG_STATUS, STATUS_CORE_RESET, STATUS_CORE_RESET | STATUS_BUSY, "in core reset");

    // Release, with a read and a START in the first cycle
    before_axi_edge();
    rst_n = 1'b1;
    $display("rst_n high at cycle %0d", cycle);
    fork
      axi_write(REG_START, 32'h1, 4'hF, write_response);
      axi_read(REG_STATUS, status, read_response);
    join
    check(write_response == SLVERR, $sformatf("START in the first cycle after rst_n rose: response %02b",
                                              write_response));
    check(read_response == OKAY && (status & STATUS_CORE_RESET) != '0,
          $sformatf("STATUS in the first cycle after rst_n rose: %08h, response %02b", status, read_response));
    wait_core_out_of_reset();

    // Start as soon as the core is out of reset
    start_operation(1);
    finish_operation(1);
    write_register(REG_ERROR, ERROR_START_REFUSED);
    start_refused = '0;
    expect_register(REG_ERROR, '0);

    // Cut the next SpMV by a one-cycle pulse, then run a gather burst
    start_operation(2);
    wait_stream(0, op_beat_start[2][0] + op_beats(2, 0) / 2);
    bridge_streams(3);
    drive_point();
    rst_n = 1'b0;
    low_edge = cycle;
    drive_point();
    rst_n = 1'b1;
    high_edge = cycle;
    $display("rst_n pulse at cycle %0d", cycle);
    fork
      axi_write(REG_START, 32'h1, 4'hF, write_response);
      axi_read(REG_STATUS, status, read_response);
      begin
        open_core_window(low_edge, 3);
        end_bridge(high_edge + CORE_WINDOW_CLOSE_EDGES + 1);
      end
    join
    check(write_response == OKAY || write_response == SLVERR,
          $sformatf("START right after the pulse: response %02b", write_response));
    if (write_response == SLVERR) begin
      start_refused = ERROR_START_REFUSED;
    end
    wait_core_out_of_reset();
    expect_register(REG_STATUS, '0, STATUS_BUSY | STATUS_DONE, "after the pulse");
    start_operation(3);
    finish_operation(3);

    // Barrier trace 4, pulses around a level release
    test_release_pulses(4);
  endtask

  function automatic longint last_trigger_arrival(int op);
    longint latest;
    latest = -1;
    for (int lane = 0; lane < LANES; lane++) begin
      longint arrival;
      arrival = row_arrival[int'(op_word(op, 7)) + lane];
      if (arrival < 0) begin
        return -1;
      end
      latest = arrival > latest ? arrival : latest;
    end
    return latest;
  endfunction

  task automatic clear_trigger_arrivals(int op);
    for (int lane = 0; lane < LANES; lane++) begin
      row_arrival[int'(op_word(op, 7)) + lane] = -1;
    end
  endtask

  task automatic test_release_pulses(int calibration);
    longint release_delay;

    // Time the last first-level result of a clean run from its START
    clear_trigger_arrivals(calibration);
    allow_streams(calibration + 1);
    run_operation(calibration);
    release_delay = last_trigger_arrival(calibration) - start_write_cycle[calibration];
    check(last_trigger_arrival(calibration) >= 0, "first-level results of the timing run seen");
    $display("last first-level result %0d cycles after START", release_delay);

    for (int op = calibration + 1; op + 1 < op_count; op += 2) begin
      pulse_near_release(op, release_delay);
    end
  endtask

  // Cut an operation by a one-cycle pulse, then start the next one with its reloads
  task automatic pulse_near_release(int op, longint release_delay);
    int offset;
    longint low_edge;
    longint high_edge;
    longint pulse_cycle;
    longint seen;
    bit taken;
    offset = int'(signed'(op_word(op, 6)));
    clear_trigger_arrivals(op);
    @(negedge clk);
    discard_results = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      stream_limit[lane] = op_beat_start[op + 1][lane];
    end
    start_operation(op);
    pulse_cycle = start_write_cycle[op] + release_delay + longint'(offset);

    // Offer the next operation's first beat over the reset once the cut one is taken
    do begin
      @(posedge clk);
      taken = 1'b1;
      for (int lane = 0; lane < LANES; lane++) begin
        if (stream_index[lane] < op_beat_start[op + 1][lane]) begin
          taken = 1'b0;
        end
      end
    end while (!taken && cycle < pulse_cycle - 1);
    check(taken, $sformatf("operation %0d: every beat taken before the pulse at cycle %0d", op, pulse_cycle));
    @(negedge clk);
    for (int lane = 0; lane < LANES; lane++) begin
      bridge_index[lane] = op_beat_start[op + 1][lane];
      bridge_row[lane] = beat_mem[lane * MAX_BEATS + bridge_index[lane]][88:80];
      bridge[lane] = 1'b1;
      stream_limit[lane] = bridge_index[lane] + 1;
    end
    bridge_results = 1'b1;

    // Pulse rst_n for one cycle
    while (cycle < pulse_cycle) begin
      @(posedge clk);
    end
    drive_point();
    rst_n = 1'b0;
    low_edge = cycle;
    drive_point();
    rst_n = 1'b1;
    high_edge = cycle;
    seen = last_trigger_arrival(op);
    if (seen >= 0) begin
      $display("operation %0d: rst_n pulse at cycle %0d, offset %0d, last first-level result at cycle %0d", op,
               cycle, offset, seen);
    end else begin
      $display("operation %0d: rst_n pulse at cycle %0d, offset %0d, before the last first-level result", op,
               cycle, offset);
    end

    // Start afresh once the window has closed
    open_core_window(low_edge, op + 1);
    end_bridge(high_edge + CORE_WINDOW_CLOSE_EDGES + 1);
    wait_core_out_of_reset();
    allow_streams(op + 2);
    run_operation(op + 1);
  endtask

  task automatic test_axi_reset();
    logic [31:0] status;
    logic [1:0] read_response;
    logic [1:0] write_response;
    allow_streams(op_count);

    // Reset the AXI block in the middle of a solve
    start_operation(0, CTRL_IRQ_EN);
    wait_stream(0, op_beats(0, 0) / 3);
    before_axi_edge();
    axi_rst_n = 1'b0;
    $display("axi_rst_n low at cycle %0d", cycle);
    repeat (RESET_ENTRY_EDGES + 1) @(posedge clk_axi);

    // Offer a write during the reset and a read in its first cycle after
    fork
      axi_write(REG_CTRL, CTRL_MODE, 4'hF, write_response);
      begin
        repeat (4) @(posedge clk_axi);
        before_axi_edge();
        axi_rst_n = 1'b1;
        start_refused = '0;
        @(posedge clk_axi);
        $display("axi_rst_n high at cycle %0d", cycle);
        axi_read(REG_STATUS, status, read_response);
      end
    join
    check(write_response == OKAY, $sformatf("CTRL write held over the AXI reset: response %02b", write_response));
    check(read_response == OKAY && (status & (STATUS_BUSY | STATUS_DONE)) == STATUS_BUSY,
          $sformatf("STATUS in the first cycle after the AXI reset: %08h, expected BUSY=1 DONE=0", status));
    expect_register(REG_CTRL, CTRL_MODE, '1, "after the AXI reset");
    check(irq == 1'b0, "irq low after the AXI reset");

    // Let the solve finish with its latched mode
    finish_operation(0);
    repeat (8) @(posedge clk_axi);
    check(irq == 1'b0, "irq stays low with IRQ_EN reset");
    run_operation(1);
  endtask

  // Registers
  task automatic test_regs();
    logic [31:0] value;
    logic [1:0] write_response;
    logic [1:0] read_response;
    longint start_cycle;
    longint interval;
    longint write_cycle;
    longint read_cycle;

    // Reset values
    expect_register(REG_CTRL, '0, '1, "reset value");
    expect_register(REG_START, '0, '1, "reset value");
    expect_register(REG_STATUS, '0, '1, "reset value");
    expect_register(REG_ERROR, '0, '1, "reset value");
    expect_register(REG_NNZ_COUNT, '0, '1, "reset value");
    expect_register(REG_RESULT_COUNT, '0, '1, "reset value");
    expect_register(REG_CYCLE_COUNT, '0, '1, "reset value");
    expect_register(REG_LEVEL_COUNT, '0, '1, "reset value");
    expect_register(REG_CONFIG, 32'(LANES), '1, "reset value");
    $display("reset values checked");

    // Write strobes
    write_register(REG_CTRL, 32'h3, OKAY, 4'h0);
    expect_register(REG_CTRL, '0, '1, "no strobe");
    write_register(REG_CTRL, 32'h3, OKAY, 4'h1);
    expect_register(REG_CTRL, 32'h3, '1, "byte 0");
    write_register(REG_CTRL, 32'h0, OKAY, 4'hE);
    expect_register(REG_CTRL, 32'h3, '1, "bytes 1 to 3");
    write_register(REG_CTRL, 32'hFFFF_FFFE);
    expect_register(REG_CTRL, CTRL_IRQ_EN, '1, "unused bits");
    write_register(REG_CTRL, 32'h0);
    $display("write strobes checked");

    // Unaligned and unmapped accesses
    write_register(12'h001, 32'h3, SLVERR);
    write_register(12'h006, 32'h1, SLVERR);
    write_register(12'h024, 32'h1, SLVERR);
    write_register(12'hFFC, 32'h1, SLVERR);
    expect_register(REG_CTRL, '0, '1, "after SLVERR writes");
    expect_register(REG_STATUS, '0, '1, "after SLVERR writes");
    expect_slverr_read(12'h002);
    expect_slverr_read(12'h00B);
    expect_slverr_read(12'h024);
    expect_slverr_read(12'h200);
    expect_slverr_read(12'hFFC);
    $display("SLVERR accesses checked");

    // Read-only registers and START without bit 0
    write_register(REG_STATUS, 32'h5);
    write_register(REG_ERROR, 32'hFF);
    write_register(REG_CONFIG, 32'h0);
    write_register(REG_NNZ_COUNT, 32'h55);
    write_register(REG_START, 32'hFFFF_FFFE);
    axi_write(REG_START, 32'h1, 4'hE, write_response);
    repeat (8) @(posedge clk_axi);
    expect_register(REG_STATUS, '0, '1, "after writes that start nothing");
    expect_register(REG_ERROR, '0, '1, "after writes that start nothing");
    expect_register(REG_CONFIG, 32'(LANES), '1, "after a write");
    expect_register(REG_NNZ_COUNT, '0, '1, "after a write");

    // A read and a write taken together see the old value
    write_register(REG_CTRL, CTRL_MODE);
    fork
      axi_write(REG_CTRL, CTRL_IRQ_EN, 4'hF, write_response);
      axi_read(REG_CTRL, value, read_response);
    join
    write_cycle = write_taken_cycle;
    read_cycle = read_taken_cycle;
    if (read_cycle <= write_cycle) begin
      check(value == CTRL_MODE, $sformatf("CTRL read with a write: %08h, expected the old value", value));
    end else begin
      check(value == CTRL_IRQ_EN, $sformatf("CTRL read after a write: %08h, expected the new value", value));
    end
    write_register(REG_CTRL, 32'h0);
    $display("register accesses checked");

    // Address and data of a write apart, in either order, and responses taken late
    data_delay = 3;
    write_register(REG_CTRL, CTRL_IRQ_EN);
    expect_register(REG_CTRL, CTRL_IRQ_EN, '1, "data three edges after the address");
    data_delay = 0;
    address_delay = 3;
    write_register(REG_CTRL, CTRL_MODE);
    expect_register(REG_CTRL, CTRL_MODE, '1, "address three edges after the data");
    address_delay = 0;
    response_hold = 3;
    write_register(REG_CTRL, 32'h0);
    expect_register(REG_CTRL, '0, '1, "responses held three edges");
    response_hold = 0;
    $display("write channels apart and held responses checked");

    // Start with the beats held back, and read STATUS at once
    expect_results(0);
    write_register(REG_CTRL, CTRL_IRQ_EN);
    write_register(REG_START, 32'h1);
    start_cycle = write_taken_cycle;
    start_write_cycle[0] = start_cycle;
    expect_register(REG_STATUS, STATUS_BUSY, '1, "right after START");
    allow_streams(1);

    // START while busy
    write_register(REG_START, 32'h1, SLVERR);
    start_refused = ERROR_START_REFUSED;
    expect_register(REG_ERROR, ERROR_START_REFUSED, ERROR_START_REFUSED, "START while busy");
    expect_register(REG_CTRL, CTRL_IRQ_EN, '1, "START while busy");
    expect_register(REG_STATUS, STATUS_BUSY, '1, "START while busy");

    // Wait for irq and check the counters
    irq_rise_cycle = -1;
    while (irq_rise_cycle < 0 && cycle - start_cycle < 100000) begin
      @(posedge clk);
    end
    check(irq_rise_cycle >= 0, "irq rises at the end of operation 0");
    interval = irq_rise_cycle - start_cycle;
    expect_register(REG_STATUS, STATUS_DONE, '1, "after irq");
    done_seen_cycle[0] = cycle;
    wait_results(0);
    check_errors(0);
    read_register(REG_CYCLE_COUNT, value);
    check(longint'(value) <= interval && longint'(value) + 40 >= interval && value != 0,
          $sformatf("CYCLE_COUNT %0d for %0d cycles from START to irq", value, interval));
    $display("operation 0: CYCLE_COUNT %0d, %0d cycles from START to irq", value, interval);
    test_read_only_writes();

    // Clear START_REFUSED and DONE
    write_register(REG_ERROR, ERROR_START_REFUSED);
    start_refused = '0;
    expect_register(REG_ERROR, op_word(0, 1), '1, "after W1C");
    write_register(REG_STATUS, 32'h0);
    expect_register(REG_STATUS, STATUS_DONE, '1, "after writing 0");
    check(irq == 1'b1, "irq high with DONE and IRQ_EN");
    write_register(REG_STATUS, STATUS_DONE);
    expect_register(REG_STATUS, '0, '1, "after W1C");
    repeat (2) @(posedge clk_axi);
    check(irq == 1'b0, "irq falls with DONE");

    // Solve with the interrupt disabled, with the next stream's nonzeros offered behind it
    expect_results(1);
    write_register(REG_CTRL, CTRL_MODE);
    write_register(REG_START, 32'h1);
    start_write_cycle[1] = write_taken_cycle;
    allow_streams(3);
    wait_done(1);
    wait_results(1);
    check_errors(1);
    check(irq == 1'b0, "irq low with IRQ_EN clear");
    write_register(REG_CTRL, CTRL_MODE | CTRL_IRQ_EN);
    repeat (3) @(posedge clk_axi);
    check(irq == 1'b1, "irq rises when IRQ_EN is set after DONE");
    write_register(REG_CTRL, CTRL_MODE);
    repeat (3) @(posedge clk_axi);
    check(irq == 1'b0, "irq falls when IRQ_EN is cleared");

    // SpMV whose nonzeros the stations took before its start
    run_operation(2);
    $display("operation 2: %0d nonzero beats taken before its START", early_nonzeros(2));
  endtask

  function automatic int early_nonzeros(int op);
    int count;
    count = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int index = op_beat_start[op][lane]; index < op_beat_start[op + 1][lane]; index++) begin
        if (beat_mem[lane * MAX_BEATS + index][91:89] <= 3'd1 && beat_take_cycle[lane * MAX_BEATS + index] >= 0 &&
            beat_take_cycle[lane * MAX_BEATS + index] < start_write_cycle[op]) begin
          count++;
        end
      end
    end
    return count;
  endfunction

  // Writes to read-only registers are answered OKAY and change nothing
  task automatic test_read_only_writes();
    logic [11:0] address [7];
    logic [31:0] written [7];
    logic [31:0] previous [7];
    address = '{REG_STATUS, REG_ERROR, REG_NNZ_COUNT, REG_RESULT_COUNT, REG_CYCLE_COUNT, REG_LEVEL_COUNT, REG_CONFIG};
    written = '{~STATUS_DONE, ~ERROR_START_REFUSED, '1, '0, '1, '0, '0};
    for (int index = 0; index < 7; index++) begin
      read_register(address[index], previous[index]);
    end
    for (int index = 0; index < 7; index++) begin
      write_register(address[index], written[index]);
    end
    repeat (8) @(posedge clk_axi);
    for (int index = 0; index < 7; index++) begin
      expect_register(address[index], previous[index], '1, "after a write to a read-only register");
    end
    $display("read-only writes checked");
  endtask

  // Budgets
  task automatic test_budgets();
    int latency;
    int first_latency;
    int worst_latency;
    int best_latency;
    int worst_gap;
    int first_internal_gap;
    int hold [LANES];
    worst_latency = 0;
    best_latency = 1 << 30;
    worst_gap = 0;
    first_internal_gap = -1;

    // X store trace 1, the first barrier offered long after the x loads are written
    @(negedge clk);
    for (int lane = 0; lane < LANES; lane++) begin
      hold[lane] = first_barrier(0, lane);
      stream_limit[lane] = hold[lane];
    end
    start_operation(0);
    for (int lane = 0; lane < LANES; lane++) begin
      wait_stream(lane, hold[lane]);
    end
    wait_cycles(BARRIER_HOLD_CYCLES);
    @(negedge clk);
    for (int lane = 0; lane < LANES; lane++) begin
      stream_limit[lane] = hold[lane] + 1;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      wait_stream(lane, hold[lane] + 1);
    end
    wait_cycles(100);

    // Send one nonzero at a time from every lane to every lane
    for (int source = 0; source < LANES; source++) begin
      first_latency = -1;
      for (int target = 0; target < LANES; target++) begin
        int row;
        int position;
        row = (8 + target) * LANES + source;
        position = hold[source] + 1 + target + 1;
        @(negedge clk);
        stream_limit[source] = position;
        wait_stream(source, position);
        while (row_arrival[row] < 0 && cycle - take_cycle[source] < 1000) begin
          @(posedge clk);
        end
        latency = int'(row_arrival[row] - take_cycle[source]);
        if (first_latency < 0) begin
          first_latency = latency;
        end
        worst_latency = latency > worst_latency ? latency : worst_latency;
        best_latency = latency < best_latency ? latency : best_latency;
        check(row_arrival[row] >= 0 && latency == first_latency && latency <= SINGLE_LATENCY_LIMIT,
              $sformatf("lane %0d to lane %0d: latency %0d cycles, %0d to lane 0, bound %0d", source, target,
                        latency, first_latency, SINGLE_LATENCY_LIMIT));

        // The exact figure, with the source lane's two stations
        check(latency == single_latency(source),
              $sformatf("lane %0d to lane %0d: latency %0d cycles, expected exactly %0d", source, target, latency,
                        single_latency(source)));
        wait_cycles(4);
      end
    end
    $display("single requests: %0d to %0d cycles", best_latency, worst_latency);
    $display("FIGURE single_latency_cycles %0d", worst_latency);
    allow_streams(1);
    finish_operation(0);

    // Level releases, barriers held long after LOAD_X, and write bursts into busy banks
    for (int op = 1; op < op_count; op++) begin
      if (op_flag(op, OP_HOLD_BARRIER)) begin
        run_held(op);
      end else begin
        clear_burst_arrivals(op);
        allow_streams(op + 1);
        run_operation(op);
        if (op_flag(op, OP_LEVEL_GAP)) begin
          int gap;
          int first_lane;
          int last_lane;
          int internal;
          gap = level_gap(op, first_lane, last_lane);
          worst_gap = gap > worst_gap ? gap : worst_gap;
          check_level_gap(op, gap, first_lane, last_lane);

          // Compare the gap without the result stations with the first pair's
          // The release reaches every lane with the same latency and a gather takes the same round
          // trip between any two lanes, so the stations alone may make two pairs differ.
          internal = gap - int'(FAR_LANES[last_lane]) + int'(FAR_LANES[first_lane]);
          if (first_internal_gap < 0) begin
            first_internal_gap = internal;
          end
          check(internal == first_internal_gap,
                $sformatf("operation %0d: lane %0d to lane %0d takes %0d cycles less the stations, the first pair %0d",
                          op, first_lane, last_lane, internal, first_internal_gap));
        end
        if (op_flag(op, OP_WRITE_BURST)) begin
          check_write_burst(op);
        end
        if (op_flag(op, OP_HEAD_OF_LINE)) begin
          check_head_of_line(op);
        end
        if (op_flag(op, OP_HELD_SUM)) begin
          check_held_sum(op);
        end
        if (op_flag(op, OP_SECOND_SLOT)) begin
          check_second_slot(op);
        end
      end
    end
    $display("FIGURE level_gap_cycles %0d", worst_gap);
    for (int lane = 0; lane < LANES; lane++) begin
      check(head_of_line_runs[lane] > 0, $sformatf("lane %0d never runs behind a busy bank", lane));
      check(level_gap_runs[lane] > 0, $sformatf("lane %0d never gathers across a level release", lane));
      check(second_slot_runs[lane] > 0, $sformatf("lane %0d never has a free-bank request behind a busy-bank one",
                                                  lane));
    end
    $display("lanes behind a busy bank: at most %0d cycles behind their control lanes", worst_head_of_line_lag);
    $display("lanes with busy-bank requests ahead of free-bank ones: at most %0d cycles behind their control lanes",
             worst_second_slot_lag);
  endtask

  // Exact port figures
  function automatic int single_latency(int source);
    return SINGLE_LATENCY_CYCLES + 2 * int'(FAR_LANES[source]);
  endfunction

  function automatic int exact_level_gap(int first_lane, int gathering_lane);
    return LEVEL_GAP_CYCLES + int'(FAR_LANES[gathering_lane]) - int'(FAR_LANES[first_lane]);
  endfunction

  // Check a two-level solve's gap against the exact figure for its pair of lanes
  int level_gap_runs [LANES];

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      level_gap_runs[lane] = 0;
    end
  end

  task automatic check_level_gap(int op, int gap, int first_lane, int last_lane);
    int source;
    int target;
    source = int'(op_word(op, 6) & 32'hF);
    target = int'((op_word(op, 6) >> 4) & 32'hF);
    level_gap_runs[target]++;
    check(first_lane == source && last_lane == target && gap == exact_level_gap(source, target),
          $sformatf("operation %0d: lane %0d to lane %0d takes %0d cycles between the levels' results, expected lane %0d to lane %0d in exactly %0d",
                    op, first_lane, last_lane, gap, source, target, exact_level_gap(source, target)));
  endtask

  function automatic longint first_nonzero_taken(int op, int lane);
    for (int index = op_beat_start[op][lane]; index < op_beat_start[op + 1][lane]; index++) begin
      if (beat_mem[lane * MAX_BEATS + index][91:89] <= 3'd1) begin
        return beat_take_cycle[lane * MAX_BEATS + index];
      end
    end
    return -1;
  endfunction

  // Time from a lane's first nonzero taken to its last result taken
  function automatic longint lane_span(int op, int lane);
    longint first_taken;
    longint last_arrival;
    first_taken = first_nonzero_taken(op, lane);
    last_arrival = -1;
    for (int index = op_result_start[op][lane]; index < op_result_start[op + 1][lane]; index++) begin
      longint arrival;
      arrival = row_arrival[result_mem[lane * MAX_RESULTS + index][75:64]];
      last_arrival = arrival > last_arrival ? arrival : last_arrival;
    end
    return first_taken < 0 || last_arrival < 0 ? -1 : last_arrival - first_taken;
  endfunction

  // Compare the lane behind the busy bank with its control lane
  int head_of_line_runs [LANES];
  longint worst_head_of_line_lag = 0;

  task automatic check_head_of_line(int op);
    int victim;
    int control;
    longint victim_span;
    longint control_span;
    victim = int'(op_word(op, 6) & 32'hF);
    control = int'((op_word(op, 6) >> 4) & 32'hF);
    victim_span = lane_span(op, victim);
    control_span = lane_span(op, control);
    head_of_line_runs[victim]++;
    worst_head_of_line_lag = victim_span - control_span > worst_head_of_line_lag ? victim_span - control_span
                                                                                 : worst_head_of_line_lag;
    check(victim_span >= 0 && control_span >= 0 && victim_span - control_span <= HEAD_OF_LINE_LAG_LIMIT,
          $sformatf("operation %0d: lane %0d behind a busy bank takes %0d cycles, lane %0d beside it %0d, bound %0d more",
                    op, victim, victim_span, control, control_span, HEAD_OF_LINE_LAG_LIMIT));
    $display("operation %0d: lane %0d behind a busy bank %0d cycles, lane %0d beside it %0d", op, victim,
             victim_span, control, control_span);
  endtask

  // Compare each lane whose busy-bank requests have free-bank ones behind them with its control lane
  // Five contenders keep one bank busy. A victim's busy-bank request waits for its turn there among
  // up to six other lanes, and the next one comes eight to twelve terms later. Its queue offers its
  // two oldest requests, so the free-bank requests behind a waiting one are granted as they arrive
  // (interface, Gather round trip) and their responses wait in the 16-entry reorder buffer. The
  // victim then keeps pace with the control, whose terms all read free banks of their own, to within
  // a margin that does not grow with the stream. A queue that offered only its oldest request would
  // hold every free-bank request behind a busy-bank one until its grant, and the lane would lose
  // that wait, some two cycles on average, at each busy-bank term: about 80 cycles in a segment of
  // 40 such terms if it failed for a single free bank, and several hundred if it failed for all.
  int second_slot_runs [LANES];
  longint worst_second_slot_lag = 0;

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      second_slot_runs[lane] = 0;
    end
  end

  task automatic check_second_slot(int op);
    logic [LANES-1:0] victims;
    int control;
    longint control_span;
    victims = op_word(op, 6)[LANES-1:0];
    control = int'((op_word(op, 6) >> 8) & 32'hF);
    control_span = lane_span(op, control);
    for (int victim = 0; victim < LANES; victim++) begin
      longint victim_span;
      if (!victims[victim]) begin
        continue;
      end
      victim_span = lane_span(op, victim);
      second_slot_runs[victim]++;
      worst_second_slot_lag = victim_span - control_span > worst_second_slot_lag ? victim_span - control_span
                                                                                 : worst_second_slot_lag;
      check(victim_span >= 0 && control_span >= 0 && victim_span - control_span <= SECOND_SLOT_LAG_LIMIT,
            $sformatf("operation %0d: lane %0d with busy-bank requests ahead of free-bank ones takes %0d cycles, lane %0d beside it %0d, bound %0d more",
                      op, victim, victim_span, control, control_span, SECOND_SLOT_LAG_LIMIT));
      $display("operation %0d: lane %0d with busy-bank requests ahead of free-bank ones %0d cycles, lane %0d beside it %0d",
               op, victim, victim_span, control, control_span);
    end
  endtask

  // Compare the rows that a lane closes behind a held sum with the same rows of its control lane
  // A ready term goes ahead of a closing sum, and the held sum here finds a cycle without one before
  // the next closing sum, so the victim's later rows close in the same cycles as the control's.
  task automatic check_held_sum(int op);
    int victim;
    int control;
    int first_local;
    longint victim_start;
    longint control_start;
    int worst;
    victim = int'(op_word(op, 6) & 32'hF);
    control = int'((op_word(op, 6) >> 4) & 32'hF);
    first_local = int'(op_word(op, 7));
    victim_start = first_nonzero_taken(op, victim);
    control_start = first_nonzero_taken(op, control);
    worst = 0;
    for (int k = 1; k < 8; k++) begin
      longint victim_time;
      longint control_time;
      victim_time = row_arrival[(first_local + k) * LANES + victim] - victim_start;
      control_time = row_arrival[(first_local + k) * LANES + control] - control_start;
      worst = int'(victim_time - control_time) > worst ? int'(victim_time - control_time) : worst;
      check(victim_start >= 0 && control_start >= 0 && victim_time > 0 && victim_time == control_time,
            $sformatf("operation %0d: local row %0d of lane %0d %0d cycles after its first nonzero, of lane %0d %0d",
                      op, first_local + k, victim, victim_time, control, control_time));
    end
    $display("operation %0d: lane %0d behind a held sum, at most %0d cycles behind lane %0d", op, victim, worst,
             control);
  endtask

  // Check the cycles between the results of a two-level solve's levels
  function automatic int level_gap(int op, output int first_lane, output int last_lane);
    longint first_arrival;
    longint last_arrival;
    int gap;
    first_arrival = -1;
    last_arrival = -1;
    first_lane = 0;
    last_lane = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int index = op_result_start[op][lane]; index < op_result_start[op + 1][lane]; index++) begin
        longint arrival;
        arrival = row_arrival[result_mem[lane * MAX_RESULTS + index][75:64]];
        if (first_arrival < 0 || arrival < first_arrival) begin
          first_arrival = arrival;
          first_lane = lane;
        end
        if (arrival > last_arrival) begin
          last_arrival = arrival;
          last_lane = lane;
        end
      end
    end
    gap = int'(last_arrival - first_arrival);
    check(first_arrival >= 0 && gap > 0 && gap <= LEVEL_GAP_LIMIT,
          $sformatf("operation %0d: %0d cycles between the two levels' results, bound %0d", op, gap, LEVEL_GAP_LIMIT));
    $display("operation %0d: level gap %0d cycles, lane %0d to lane %0d", op, gap, first_lane, last_lane);
    return gap;
  endfunction

  // Burst rows are a lane's rows from the trigger up, two local rows apart
  function automatic int burst_row(int op, int number);
    return int'(op_word(op, 7)) + 2 * LANES * number;
  endfunction

  task automatic clear_burst_arrivals(int op);
    if (op_flag(op, OP_WRITE_BURST)) begin
      for (int number = 0; number < int'(op_word(op, 6)); number++) begin
        row_arrival[burst_row(op, number)] = -1;
      end
    end
  endtask

  task automatic check_write_burst(int op);
    int worst;
    worst = 0;
    for (int number = 1; number < int'(op_word(op, 6)); number++) begin
      longint gap;
      gap = row_arrival[burst_row(op, number)] - row_arrival[burst_row(op, number - 1)];
      worst = int'(gap) > worst ? int'(gap) : worst;
      check(row_arrival[burst_row(op, number - 1)] >= 0 && gap > 0 && gap <= WRITE_BURST_GAP_LIMIT,
            $sformatf("operation %0d: x[%0d] %0d cycles after x[%0d] into a busy bank, bound %0d", op,
                      burst_row(op, number), gap, burst_row(op, number - 1), WRITE_BURST_GAP_LIMIT));
    end
    $display("operation %0d: burst results at most %0d cycles apart", op, worst);
  endtask

  // Ordering
  task automatic test_ordering();
    allow_streams(op_count);

    // Heavy back-pressure on the result stream
    ready_mode = READY_RANDOM;
    ready_percent = 15;
    run_operation(0);

    // Results held back for a long time, then released
    drive_point();
    ready_mode = READY_LOW;
    start_operation(1);
    wait_cycles(4000);
    drive_point();
    ready_mode = READY_HIGH;
    $display("res_ready released at cycle %0d", cycle);
    finish_operation(1);

    // Long row among single rows, with bubbles on both streams
    drive_point();
    bubble_percent = 20;
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    run_operation(2);

    // Protocol-model traces, with both streams running freely
    drive_point();
    bubble_percent = 0;
    ready_mode = READY_HIGH;
    run_operations(3, op_count - 1);
  endtask

  // Test selection
  initial begin
    test_name = "spmv";
    void'($value$plusargs("test=%s", test_name));
    $display("test %s, clk period %0.3f ns", test_name, period_ns);
    load_case();
    reset_tile();

    case (test_name)
      "spmv": test_workload("spmv");
      "solve": test_workload("solve");
      "solve6": test_workload("solve6");
      "backpressure": test_backpressure();
      "core_reset": test_core_reset();
      "axi_reset": test_axi_reset();
      "malformed": test_sequence();
      "regs": test_regs();
      "fp_special": test_sequence();
      "budgets": test_budgets();
      "ordering": test_ordering();
      default: report_failure($sformatf("unknown test %s", test_name));
    endcase

    // Close the run
    wait_cycles(16);
    check(protocol_errors == 0, $sformatf("%0d result stream or reset rule violations", protocol_errors));
    for (int lane = 0; lane < LANES; lane++) begin
      check(result_index[lane] == result_limit[lane],
            $sformatf("lane %0d: %0d results checked, %0d expected", lane, result_index[lane], result_limit[lane]));
    end
    finish_run();
  end

endmodule
