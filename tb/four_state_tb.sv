// Four-state reset testbench

`timescale 1ns / 1ps

module trsv_four_state_tb;

  localparam int LANES = 8;
  localparam real CLK_PERIOD = 1.176;

  // Reset length, and the cycle of it from which every control output must be known
  localparam int RESET_CYCLES = 24;
  localparam int RESET_ACTED = 16;
  localparam int IDLE_CYCLES = 40;
  localparam int TIMEOUT_CYCLES = 4000;

  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_START = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_ERROR = 12'h00C;
  localparam logic [11:0] REG_CONFIG = 12'h020;

  localparam logic [2:0] KIND_NZ_LAST = 3'd1;
  localparam logic [2:0] KIND_LOAD_X = 3'd5;
  localparam logic [2:0] KIND_LEVEL_END = 3'd6;

  // Clocks, clk_axi rising with every second rising edge of clk
  logic clk = 1'b0;
  logic clk_axi = 1'b0;

  always begin
    #(CLK_PERIOD / 2.0);
    clk = 1'b1;
    clk_axi = ~clk_axi;
    #(CLK_PERIOD / 2.0);
    clk = 1'b0;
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
  logic axi_bready = 1'b0;
  logic [1:0] axi_bresp;
  logic axi_arvalid = 1'b0;
  logic axi_arready;
  logic [11:0] axi_araddr = '0;
  logic axi_rvalid;
  logic axi_rready = 1'b0;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic irq;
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
    .scan_en     (1'b0),
    .scan_in     ('0),
    .scan_out    (scan_out)
  );

  // Sample just before each edge, drive just after it
  clocking core_cb @(posedge clk);
    default input #1step output #100ps;
    input nz_ready, res_valid, res_data;
    output rst_n, nz_valid, nz_data, res_ready;
  endclocking

  clocking axi_cb @(posedge clk_axi);
    default input #1step output #100ps;
    input axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready, axi_rvalid, axi_rdata, axi_rresp, irq;
    output axi_rst_n, axi_awvalid, axi_awaddr, axi_wvalid, axi_wdata, axi_wstrb, axi_bready, axi_arvalid, axi_araddr, axi_rready;
  endclocking

  // Control outputs, checked in the middle of every clk cycle
  localparam int SIGNALS = 12;
  localparam string SIGNAL_NAME [SIGNALS] = '{
    "nz_ready", "res_valid", "axi_awready", "axi_wready", "axi_bvalid", "axi_arready",
    "axi_rvalid", "irq", "axi_bresp", "axi_rresp", "axi_rdata", "res_data slot valid"};

  logic checking = 1'b0;
  int unknown_cycles [SIGNALS] = '{default: 0};
  int cycle = 0;

  function automatic logic [SIGNALS-1:0] unknown_now();
    logic [SIGNALS-1:0] unknown;
    unknown[0] = $isunknown(nz_ready);
    unknown[1] = $isunknown(res_valid);
    unknown[2] = $isunknown(axi_awready);
    unknown[3] = $isunknown(axi_wready);
    unknown[4] = $isunknown(axi_bvalid);
    unknown[5] = $isunknown(axi_arready);
    unknown[6] = $isunknown(axi_rvalid);
    unknown[7] = $isunknown(irq);
    unknown[8] = axi_bvalid === 1'b1 && $isunknown(axi_bresp);
    unknown[9] = axi_rvalid === 1'b1 && $isunknown(axi_rresp);
    unknown[10] = axi_rvalid === 1'b1 && $isunknown(axi_rdata);
    unknown[11] = res_valid === 1'b1 && $isunknown({res_data[156], res_data[76]});
    return unknown;
  endfunction

  always @(negedge clk) begin
    cycle++;
    if (checking) begin
      automatic logic [SIGNALS-1:0] unknown = unknown_now();
      for (int signal = 0; signal < SIGNALS; signal++) begin
        if (unknown[signal]) begin
          if (unknown_cycles[signal] < 3) begin
            $display("four-state: cycle %0d: %s is unknown", cycle, SIGNAL_NAME[signal]);
          end
          unknown_cycles[signal]++;
        end
      end
    end
  end

  int passed = 0;
  int failed = 0;

  function automatic void check(string what, logic good);
    if (good === 1'b1) begin
      passed++;
    end else begin
      $display("FAIL: %s", what);
      failed++;
    end
  endfunction

  // AXI4-Lite write: address and data together, then the response
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
    logic address_taken;
    logic data_taken;
    @(axi_cb);
    axi_cb.axi_awvalid <= 1'b1;
    axi_cb.axi_awaddr <= address;
    axi_cb.axi_wvalid <= 1'b1;
    axi_cb.axi_wdata <= data;
    axi_cb.axi_wstrb <= 4'hF;
    axi_cb.axi_bready <= 1'b1;
    address_taken = 1'b0;
    data_taken = 1'b0;
    response = 2'bxx;
    for (int wait_cycles = 0; wait_cycles < TIMEOUT_CYCLES; wait_cycles++) begin
      @(axi_cb);
      if (axi_awvalid && axi_cb.axi_awready === 1'b1) begin
        address_taken = 1'b1;
        axi_cb.axi_awvalid <= 1'b0;
      end
      if (axi_wvalid && axi_cb.axi_wready === 1'b1) begin
        data_taken = 1'b1;
        axi_cb.axi_wvalid <= 1'b0;
      end
      if (address_taken && data_taken && axi_bready && axi_cb.axi_bvalid === 1'b1) begin
        response = axi_cb.axi_bresp;
        axi_cb.axi_bready <= 1'b0;
        return;
      end
    end
    $display("four-state: write of 0x%03h got no response", address);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    logic address_taken;
    @(axi_cb);
    axi_cb.axi_arvalid <= 1'b1;
    axi_cb.axi_araddr <= address;
    axi_cb.axi_rready <= 1'b1;
    address_taken = 1'b0;
    data = 'x;
    response = 2'bxx;
    for (int wait_cycles = 0; wait_cycles < TIMEOUT_CYCLES; wait_cycles++) begin
      @(axi_cb);
      if (axi_arvalid && axi_cb.axi_arready === 1'b1) begin
        address_taken = 1'b1;
        axi_cb.axi_arvalid <= 1'b0;
      end
      if (address_taken && axi_cb.axi_rvalid === 1'b1) begin
        data = axi_cb.axi_rdata;
        response = axi_cb.axi_rresp;
        axi_cb.axi_rready <= 1'b0;
        return;
      end
    end
    $display("four-state: read of 0x%03h got no data", address);
  endtask

  // Short SpMV: each lane loads x of its local row 0, then takes the next lane's x into its row 0
  function automatic logic [95:0] beat(logic [2:0] kind, logic [63:0] value, int column, int row, logic last);
    logic [95:0] word = '0;
    word[63:0] = value;
    word[79:64] = 16'(column);
    word[88:80] = 9'(row);
    word[91:89] = kind;
    word[92] = last;
    return word;
  endfunction

  function automatic real x_value(int lane);
    return 1.5 + lane;
  endfunction

  function automatic real a_value(int lane);
    return -0.25 * (lane + 1);
  endfunction

  localparam int BEATS = 4;
  logic [95:0] stream [LANES][BEATS];
  int sent [LANES];

  task automatic send_streams();
    for (int lane = 0; lane < LANES; lane++) begin
      stream[lane][0] = beat(KIND_LOAD_X, $realtobits(x_value(lane)), 0, 0, 1'b0);
      stream[lane][1] = beat(KIND_LEVEL_END, '0, 0, 0, 1'b0);
      stream[lane][2] = beat(KIND_NZ_LAST, $realtobits(a_value(lane)), (lane + 1) % LANES, 0, 1'b0);
      stream[lane][3] = beat(KIND_LEVEL_END, '0, 0, 0, 1'b1);
      sent[lane] = 0;
    end
    for (int wait_cycles = 0; wait_cycles < TIMEOUT_CYCLES; wait_cycles++) begin
      automatic logic [LANES-1:0] valid = '0;
      automatic logic [96*LANES-1:0] data = '0;
      automatic bit all_sent = 1'b1;
      @(core_cb);
      for (int lane = 0; lane < LANES; lane++) begin
        if (nz_valid[lane] && core_cb.nz_ready[lane] === 1'b1) begin
          sent[lane]++;
        end
        if (sent[lane] < BEATS) begin
          valid[lane] = 1'b1;
          data[96*lane +: 96] = stream[lane][sent[lane]];
          all_sent = 1'b0;
        end
      end
      core_cb.nz_valid <= valid;
      core_cb.nz_data <= data;
      if (all_sent) begin
        return;
      end
    end
    $display("four-state: the lanes took %0d of %0d beats", sent.sum(), LANES * BEATS);
  endtask

  // Collect the results, each lane's row 0 once
  int results = 0;
  int wrong_results = 0;

  always @(core_cb) begin
    if (res_ready && core_cb.res_valid === 1'b1) begin
      for (int slot = 0; slot < 2; slot++) begin
        automatic logic [79:0] entry = core_cb.res_data[80*slot +: 80];
        automatic int row;
        if (entry[76] !== 1'b1) continue;
        row = int'(entry[75:64]);
        results++;
        if ($isunknown(entry) || row >= LANES
            || entry[63:0] !== $realtobits(a_value(row) * x_value((row + 1) % LANES)) || entry[77] !== 1'b0) begin
          $display("four-state: result %h is not y of a row 0", entry);
          wrong_results++;
        end
      end
    end
  end

  logic [31:0] read_value;
  logic [1:0] response;

  initial begin
    // Reset both domains
    // The design's assertions are held off until reset has reached every register, because their
    // disable conditions are still unknown before that.
    $assertoff(0, dut);
    $display("four-state: reset for %0d cycles, checks from cycle %0d", RESET_CYCLES, RESET_ACTED);
    repeat (RESET_ACTED) @(negedge clk);
    checking = 1'b1;
    $asserton(0, dut);
    repeat (RESET_CYCLES - RESET_ACTED) @(negedge clk);
    check("nz_ready and res_valid low in reset", nz_ready === '0 && res_valid === 1'b0);
    check("AXI port idle in reset", {axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid} === '0);
    @(axi_cb);
    core_cb.rst_n <= 1'b1;
    axi_cb.axi_rst_n <= 1'b1;
    $display("four-state: reset released at cycle %0d", cycle);

    // Idle
    repeat (IDLE_CYCLES) @(core_cb);
    check("every lane ready after reset", nz_ready === '1);
    axi_read(REG_CONFIG, read_value, response);
    check("CONFIG reads LANES", response === 2'b00 && read_value[3:0] === 4'(LANES));
    axi_read(REG_STATUS, read_value, response);
    check("STATUS idle after reset", response === 2'b00 && read_value[2:0] === 3'b000);
    $display("four-state: idle done at cycle %0d", cycle);

    // Short transfer
    axi_write(REG_CTRL, 32'h2, response);
    check("CTRL write OKAY", response === 2'b00);
    axi_write(REG_START, 32'h1, response);
    check("START write OKAY", response === 2'b00);
    core_cb.res_ready <= 1'b1;
    send_streams();
    check("every beat taken", sent.sum() == LANES * BEATS);
    $display("four-state: %0d beats sent by cycle %0d", sent.sum(), cycle);
    for (int wait_cycles = 0; wait_cycles < TIMEOUT_CYCLES && results < LANES; wait_cycles++) begin
      @(core_cb);
    end
    check("one result a lane", results == LANES && wrong_results == 0);
    $display("four-state: %0d results by cycle %0d", results, cycle);
    for (int polls = 0; polls < 50; polls++) begin
      axi_read(REG_STATUS, read_value, response);
      if (read_value[1] === 1'b1) break;
    end
    check("STATUS.DONE after the transfer", response === 2'b00 && read_value[1:0] === 2'b10);
    axi_read(REG_ERROR, read_value, response);
    check("no error bit set", response === 2'b00 && read_value === '0);
    repeat (4) @(axi_cb);
    check("irq raised", irq === 1'b1);

    // Idle once more, then report
    repeat (IDLE_CYCLES) @(core_cb);
    for (int signal = 0; signal < SIGNALS; signal++) begin
      check($sformatf("%s unknown in %0d cycles", SIGNAL_NAME[signal], unknown_cycles[signal]),
            unknown_cycles[signal] == 0);
    end
    if (failed == 0) begin
      $display("PASS: four-state run, every control output known from cycle %0d", RESET_ACTED);
    end else begin
      $error("FAIL: four-state run");
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(CLK_PERIOD * 6 * TIMEOUT_CYCLES);
    $error("FAIL: four-state run timed out at cycle %0d", cycle);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
