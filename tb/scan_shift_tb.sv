// Scan shift testbench

`timescale 1ns / 1ps

`include "scan_enable_check.sv"

module trsv_scan_shift_tb;

  // Chain count, lengths and inversions of the netlist under test
  `include "scan_chains.svh"

  localparam real SHIFT_PERIOD = 10.0;
  localparam int WALK_GAP = 7;
  localparam int SETTLE_CYCLES = 8;

  function automatic int longest_chain();
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
    end
    return longest;
  endfunction

  // The 0011 run fills every chain, then a single one walks through zeros
  localparam int FILL = longest_chain() + 4;
  localparam int STREAM = 2 * FILL + WALK_GAP;

  function automatic logic pattern(int chain, int step);
    if (step < FILL) begin
      return logic'(((step + chain) >> 1) & 1);
    end
    return logic'(step == FILL + WALK_GAP + chain % 4);
  endfunction

  // Shift clocks, rising edges aligned
  logic clk = 1'b0;
  always #(SHIFT_PERIOD / 2.0) clk = ~clk;

  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic compare = 1'b0;

  trsv_scan_enable_check #(.WIDTH(CHAINS), .SETTLE_CYCLES(SETTLE_CYCLES)) u_scan_enable_check (
    .clk     (clk),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .compare (compare)
  );

  // Device under test, inputs other than scan held low
  if (TOP == "trsv_tile") begin : g_tile
    trsv_tile dut (
      .clk         (clk),
      .clk_axi     (clk),
      .rst_n       (1'b0),
      .axi_rst_n   (1'b0),
      .nz_valid    ('0),
      .nz_ready    (),
      .nz_data     ('0),
      .res_valid   (),
      .res_ready   (1'b0),
      .res_data    (),
      .axi_awvalid (1'b0),
      .axi_awready (),
      .axi_awaddr  ('0),
      .axi_wvalid  (1'b0),
      .axi_wready  (),
      .axi_wdata   ('0),
      .axi_wstrb   ('0),
      .axi_bvalid  (),
      .axi_bready  (1'b0),
      .axi_bresp   (),
      .axi_arvalid (1'b0),
      .axi_arready (),
      .axi_araddr  ('0),
      .axi_rvalid  (),
      .axi_rready  (1'b0),
      .axi_rdata   (),
      .axi_rresp   (),
      .irq         (),
      .scan_en     (scan_en),
      .scan_in     (scan_in),
      .scan_out    (scan_out)
    );
  end else begin : g_lane
    trsv_lane dut (
      .clk           (clk),
      .rst_n         (1'b0),
      .nz_valid      (1'b0),
      .nz_ready      (),
      .nz_data       ('0),
      .gq_valid      (),
      .gq_lane       (),
      .gq_bank       (),
      .gq_addr       (),
      .gq_tag        (),
      .gq_credit     (1'b0),
      .gs_valid      ('0),
      .gs_addr       ('0),
      .gs_data       (),
      .gs_write_wait (),
      .gr_valid      (1'b0),
      .gr_tag        ('0),
      .gr_data       ('0),
      .lv_done       (),
      .lv_last       (),
      .lv_release    (1'b0),
      .lv_finish     (1'b0),
      .rs_valid      (),
      .rs_ready      (1'b0),
      .rs_data       (),
      .cfg_start     (1'b0),
      .cfg_mode      (1'b0),
      .st_error      (),
      .scan_en       (scan_en),
      .scan_in       (scan_in),
      .scan_out      (scan_out)
    );
  end

  int mismatches [CHAINS];
  int checked [CHAINS];
  int passed = 0;
  int failed = 0;

  // Wait until the next edge is the eighth since scan_en changed, scan_in held
  task automatic settle();
    repeat (SETTLE_CYCLES - 1) @(posedge clk);
  endtask

  // Shift the stream in, one bit a chain each cycle
  // Each output is compared after the edge, once the chain's first bit can have reached it.
  task automatic shift_stream(string phase);
    for (int step = 0; step < STREAM + longest_chain(); step++) begin
      @(negedge clk);
      compare = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = step < STREAM ? pattern(chain, step) : 1'b0;
      end
      @(posedge clk);
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int source = step - CHAIN_LENGTH[chain] + 1;
        automatic logic expected;
        if (source < 0 || source >= STREAM) continue;
        compare = 1'b1;
        expected = pattern(chain, source) ^ CHAIN_INVERTING[chain];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          if (mismatches[chain] < 4) begin
            $display("scan shift: %s, chain %0d, shift %0d: scan_out %b, expected %b (bit %0d of the stream)",
                     phase, chain, step, scan_out[chain], expected, source);
          end
          mismatches[chain]++;
        end
      end
      if (step % 1000 == 999) begin
        $display("scan shift: %s, %0d shifts done", phase, step + 1);
      end
    end
    @(negedge clk);
    compare = 1'b0;
  endtask

  // Capture once with scan_en low, then raise it again
  // The eighth edge after the fall is the capture edge. The captured state is not compared,
  // since the bench has no model of the logic behind the flops, and the chains are refilled.
  task automatic capture(int low_cycles);
    @(negedge clk);
    scan_en = 1'b0;
    repeat (low_cycles) @(posedge clk);
    @(negedge clk);
    scan_en = 1'b1;
    $display("scan shift: scan_en low for %0d edges", low_cycles);
  endtask

  initial begin
    bit early;
    early = $test$plusargs("scan_en_early");
    $display("scan shift: %s, %0d chains, %0d shifts", TOP, CHAINS, STREAM + longest_chain());
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan shift: chain %0d, %0d flops, %s", chain, CHAIN_LENGTH[chain],
               CHAIN_INVERTING[chain] ? "inverting" : "non-inverting");
      mismatches[chain] = 0;
      checked[chain] = 0;
    end

    // Fill and check every chain
    settle();
    shift_stream("first fill");

    // Capture, then check the chains again
    // With +scan_en_early, scan_en rises two edges after it fell and the shift starts at once.
    if (early) begin
      $display("scan shift: scan_en toggled early on purpose");
      capture(2);
    end else begin
      capture(SETTLE_CYCLES);
      settle();
    end
    shift_stream("after capture");

    // Report every chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0 && checked[chain] == 2 * STREAM) begin
        passed++;
      end else begin
        $display("FAIL: chain %0d, %0d of %0d bits wrong", chain, mismatches[chain], checked[chain]);
        failed++;
      end
    end
    if (u_scan_enable_check.violations == 0) begin
      passed++;
    end else begin
      $display("FAIL: %0d scan_en timing violations", u_scan_enable_check.violations);
      failed++;
    end
    if (failed == 0) begin
      $display("PASS: scan shift of %s", TOP);
    end else begin
      $error("FAIL: scan shift of %s", TOP);
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
