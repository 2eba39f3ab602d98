// Scan enable settling check

module trsv_scan_enable_check #(
  parameter int WIDTH = 1,
  parameter int SETTLE_CYCLES = 8
) (
  input logic             clk,
  input logic             scan_en,
  input logic [WIDTH-1:0] scan_in,
  input logic             compare
);

  // The layout flow times scan_en as a multicycle of 8 setup and 7 hold cycles of clk, so a new
  // value is only known to have arrived by the eighth rising edge after it is applied. Each earlier
  // edge may either shift or capture, so no scan_in change may be meant for it and no scan_out
  // compare may follow it. The value applied at time zero counts as a change.
  int edges = 0;
  int violations = 0;

  // Count rising edges since the last change
  always @(posedge clk) begin
    if (edges < SETTLE_CYCLES) begin
      edges = edges + 1;
    end
  end

  function automatic void violation(string what, int needed);
    violations++;
    $error("scan_en check: %s %0d clk edges after the last scan_en change, at least %0d needed (scan_en %b)",
           what, edges, needed, scan_en);
  endfunction

  // Space scan_en changes apart
  always @(scan_en) begin
    if ($time > 0 && edges < SETTLE_CYCLES) begin
      violation("scan_en changed again", SETTLE_CYCLES);
    end
    edges = 0;
  end

  // Hold scan_in until the next edge is the eighth
  always @(scan_in) begin
    if ($time > 0 && edges < SETTLE_CYCLES - 1) begin
      violation("scan_in changed", SETTLE_CYCLES - 1);
    end
  end

  // Compare scan_out only after the eighth edge
  always @(posedge compare) begin
    if (edges < SETTLE_CYCLES) begin
      violation("scan_out compared", SETTLE_CYCLES);
    end
  end

endmodule
