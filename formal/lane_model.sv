// Lane model for the tile proofs

module trsv_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         nz_valid,
  output logic         nz_ready,
  input  logic [95:0]  nz_data,
  output logic         gq_valid,
  output logic [2:0]   gq_lane,
  output logic         gq_bank,
  output logic [7:0]   gq_addr,
  output logic [3:0]   gq_tag,
  input  logic         gq_credit,
  input  logic [1:0]   gs_valid,
  input  logic [15:0]  gs_addr,
  output logic [127:0] gs_data,
  output logic [1:0]   gs_write_wait,
  input  logic         gr_valid,
  input  logic [3:0]   gr_tag,
  input  logic [63:0]  gr_data,
  output logic         lv_done,
  output logic         lv_last,
  input  logic         lv_release,
  input  logic         lv_finish,
  output logic         rs_valid,
  input  logic         rs_ready,
  output logic [73:0]  rs_data,
  input  logic         cfg_start,
  input  logic         cfg_mode,
  output logic [6:0]   st_error,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  logic armed;
  logic release_ok;
  logic done_ok;

  // Report barriers at will, within the rules proved on the lane RTL
  always @(posedge clk) begin
    lv_done <= $anyseq;
    lv_last <= $anyseq;
  end

  // Count clk edges from power-up
  // The reset chains hold any value for the first three edges, in which a
  // lane can leave reset apart from the sequencer, so the rules start with
  // the first reset after them.
  logic [2:0] edges;

  initial edges = 3'd0;

  always @(posedge clk) begin
    if (edges != 3'd7) begin
      edges <= edges + 3'd1;
    end
  end

  lane_rules u_rules (
    .clk        (clk),
    .enable     (edges >= 3'd4),
    .rst_n      (rst_n),
    .cfg_start  (cfg_start),
    .lv_release (lv_release),
    .lv_finish  (lv_finish),
    .lv_done    (lv_done),
    .armed      (armed),
    .release_ok (release_ok),
    .done_ok    (done_ok)
  );

  always @(*) begin
    if (armed) begin
      assume (done_ok);
      assert (release_ok);
    end
  end

  // Leave every other output undriven, which the scripts make free

endmodule
