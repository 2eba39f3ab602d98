// FP64 multiplier and adder unit testbench

module trsv_fpu_tb;

  localparam int UNITS = 2;
  localparam int LATENCY = 4;
  localparam int SIDE_WIDTH = 16;
  localparam int MAX_VECTORS = 1 << SIDE_WIDTH;
  localparam int RESET_AT = 700;
  localparam int REPORT_LIMIT = 10;

  // Generate the clock and count cycles
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int cycle = 0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Hold the vectors of both units, multiplier first
  string unit_name [UNITS] = '{"fmul", "fadd"};
  logic [63:0] vector_a [UNITS][MAX_VECTORS];
  logic [63:0] vector_b [UNITS][MAX_VECTORS];
  logic [63:0] vector_result [UNITS][MAX_VECTORS];
  logic [1:0] vector_flags [UNITS][MAX_VECTORS];
  int vector_count [UNITS];

  // Connect the units
  logic in_valid [UNITS];
  logic [63:0] in_a [UNITS];
  logic [63:0] in_b [UNITS];
  logic [SIDE_WIDTH-1:0] in_side [UNITS];
  logic out_valid [UNITS];
  logic [63:0] out_result [UNITS];
  logic out_invalid [UNITS];
  logic out_overflow [UNITS];
  logic [SIDE_WIDTH-1:0] out_side [UNITS];

  trsv_fmul #(
    .SIDE_WIDTH(SIDE_WIDTH)
  ) u_fmul (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid[0]),
    .in_a(in_a[0]),
    .in_b(in_b[0]),
    .in_side(in_side[0]),
    .out_valid(out_valid[0]),
    .out_product(out_result[0]),
    .out_invalid(out_invalid[0]),
    .out_overflow(out_overflow[0]),
    .out_side(out_side[0])
  );

  trsv_fadd #(
    .SIDE_WIDTH(SIDE_WIDTH)
  ) u_fadd (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid[1]),
    .in_a(in_a[1]),
    .in_b(in_b[1]),
    .in_side(in_side[1]),
    .out_valid(out_valid[1]),
    .out_sum(out_result[1]),
    .out_invalid(out_invalid[1]),
    .out_overflow(out_overflow[1]),
    .out_side(out_side[1])
  );

  // Track issue and checking
  int issue_cycle [UNITS][MAX_VECTORS];
  int next_issue [UNITS];
  int next_check [UNITS];
  int passed [UNITS];
  int failed [UNITS];
  int protocol_errors = 0;

  // Read one vector file, skipping comment lines
  task automatic load_vectors(input int unit, input string path);
    int file;
    int fields;
    string line;
    logic [63:0] a;
    logic [63:0] b;
    logic [63:0] result;
    logic [1:0] flags;

    vector_count[unit] = 0;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("%s: cannot open %s", unit_name[unit], path);
      return;
    end

    while ($fgets(line, file) > 0) begin
      if (line.len() < 2 || line.substr(0, 0) == "#") begin
        continue;
      end
      fields = $sscanf(line, "%h %h %h %h", a, b, result, flags);
      if (fields != 4) begin
        $display("%s: unparsed line in %s: %s", unit_name[unit], path, line);
        protocol_errors++;
        continue;
      end
      if (vector_count[unit] == MAX_VECTORS) begin
        $display("%s: more than %0d vectors in %s", unit_name[unit], MAX_VECTORS, path);
        protocol_errors++;
        break;
      end
      vector_a[unit][vector_count[unit]] = a;
      vector_b[unit][vector_count[unit]] = b;
      vector_result[unit][vector_count[unit]] = result;
      vector_flags[unit][vector_count[unit]] = flags;
      vector_count[unit]++;
    end

    $fclose(file);
    $display("%s: %0d vectors from %s", unit_name[unit], vector_count[unit], path);
  endtask

  // Pace issue with a fixed LFSR so both simulators see the same traffic
  logic [15:0] lfsr = 16'hACE1;

  always @(posedge clk) begin
    lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
  end

  // Check, reset and drive in one process on the falling edge
  // A reset drops every vector not yet out, so issue restarts at the oldest
  // unchecked one. Operands keep toggling while reset is low to show that
  // they are ignored.
  logic driving = 1'b0;
  logic reset_request = 1'b0;
  int reset_remaining = 4;

  always @(negedge clk) begin
    for (int unit = 0; unit < UNITS; unit++) begin
      int index;
      logic [1:0] flags;

      index = next_check[unit];

      // Check that no output is missing
      if (index < next_issue[unit] && out_valid[unit] !== 1'b1 && cycle >= issue_cycle[unit][index] + LATENCY) begin
        $display("%s: vector %0d issued in cycle %0d has no output by cycle %0d", unit_name[unit], index,
                 issue_cycle[unit][index], cycle);
        protocol_errors++;
        next_check[unit]++;
      end

      if (out_valid[unit] === 1'b1) begin
        flags = {out_invalid[unit], out_overflow[unit]};

        // Check order and latency
        if (index >= next_issue[unit] || out_side[unit] !== SIDE_WIDTH'(index)) begin
          $display("%s: unexpected output in cycle %0d with side %0d, vector %0d expected", unit_name[unit], cycle,
                   out_side[unit], index);
          protocol_errors++;
        end else if (cycle != issue_cycle[unit][index] + LATENCY) begin
          $display("%s: vector %0d issued in cycle %0d came out in cycle %0d", unit_name[unit], index,
                   issue_cycle[unit][index], cycle);
          protocol_errors++;
          next_check[unit]++;
        end else begin

          // Compare bit for bit
          if (out_result[unit] === vector_result[unit][index] && flags === vector_flags[unit][index]) begin
            passed[unit]++;
          end else begin
            failed[unit]++;
            if (failed[unit] <= REPORT_LIMIT) begin
              $display("%s: vector %0d: %016h %016h gave %016h flags %b, expected %016h flags %b", unit_name[unit],
                       index, vector_a[unit][index], vector_b[unit][index], out_result[unit], flags,
                       vector_result[unit][index], vector_flags[unit][index]);
            end
          end
          next_check[unit]++;
        end
      end else if (out_valid[unit] !== 1'b0 && cycle > LATENCY + 1) begin
        $display("%s: out_valid unknown in cycle %0d", unit_name[unit], cycle);
        protocol_errors++;
      end
    end

    // Start a requested reset
    if (reset_request) begin
      reset_request = 1'b0;
      reset_remaining = 3;
      for (int unit = 0; unit < UNITS; unit++) begin
        next_issue[unit] = next_check[unit];
      end
    end
    rst_n <= reset_remaining == 0;

    for (int unit = 0; unit < UNITS; unit++) begin
      in_valid[unit] <= 1'b0;
      in_a[unit] <= 64'd0;
      in_b[unit] <= 64'd0;
      in_side[unit] <= '0;

      // Present a vector unless this cycle is a bubble
      if (driving && next_issue[unit] < vector_count[unit] && lfsr[unit*3+:3] != 3'd0) begin
        in_valid[unit] <= 1'b1;
        in_a[unit] <= vector_a[unit][next_issue[unit]];
        in_b[unit] <= vector_b[unit][next_issue[unit]];
        in_side[unit] <= SIDE_WIDTH'(next_issue[unit]);
        if (reset_remaining == 0) begin
          issue_cycle[unit][next_issue[unit]] = cycle;
          next_issue[unit]++;
        end
      end
    end

    if (reset_remaining > 0) begin
      reset_remaining--;
    end
  end

  // Run both units
  string vector_dir;
  int total_passed;
  int total_failed;
  int budget;

  initial begin
    if (!$value$plusargs("vectors=%s", vector_dir)) begin
      vector_dir = "tests/cases/fpu";
    end

    for (int unit = 0; unit < UNITS; unit++) begin
      next_issue[unit] = 0;
      next_check[unit] = 0;
      passed[unit] = 0;
      failed[unit] = 0;
      load_vectors(unit, {vector_dir, "/", unit_name[unit], ".vec"});
    end

    // Drop the pipeline contents once mid-stream
    driving = 1'b1;
    wait (cycle >= RESET_AT);
    @(posedge clk);
    $display("reset in cycle %0d with %0d and %0d vectors checked", cycle, next_check[0], next_check[1]);
    reset_request = 1'b1;

    // Wait for every vector or give up
    budget = 4 * (vector_count[0] + vector_count[1]) + 100;
    while (budget > 0 && (next_check[0] < vector_count[0] || next_check[1] < vector_count[1])) begin
      @(negedge clk);
      budget--;
      if (cycle % 1000 == 0) begin
        $display("cycle %0d: fmul %0d of %0d, fadd %0d of %0d checked", cycle, next_check[0], vector_count[0],
                 next_check[1], vector_count[1]);
      end
    end
    repeat (LATENCY + 2) @(negedge clk);
    driving = 1'b0;

    // Report the totals
    total_passed = 0;
    total_failed = protocol_errors;
    for (int unit = 0; unit < UNITS; unit++) begin
      $display("%s: %0d passed, %0d mismatched, %0d not checked, of %0d", unit_name[unit], passed[unit], failed[unit],
               vector_count[unit] - passed[unit] - failed[unit], vector_count[unit]);
      if (vector_count[unit] == 0) begin
        total_failed++;
      end
      total_failed += vector_count[unit] - passed[unit];
      total_passed += passed[unit];
    end
    if (protocol_errors != 0) begin
      $display("%0d order, latency or file errors", protocol_errors);
    end
    $display("%0d passed, %0d failed", total_passed, total_failed);
    if (total_failed == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1);
    end
  end

endmodule
