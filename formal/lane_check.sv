// Lane barrier rules on the lane RTL

module lane_check (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         nz_valid,
  input  logic [95:0]  nz_data,
  input  logic         gq_credit,
  input  logic [1:0]   gs_valid,
  input  logic [15:0]  gs_addr,
  input  logic         gr_valid,
  input  logic [3:0]   gr_tag,
  input  logic [63:0]  gr_data,
  input  logic         lv_release,
  input  logic         lv_finish,
  input  logic         rs_ready,
  input  logic         cfg_start,
  input  logic         cfg_mode,
  input  logic         scan_en,
  input  logic [3:0]   scan_in
);

  logic lv_done;
  logic lv_last;
  logic armed;
  logic release_ok;
  logic done_ok;

  trsv_lane u_lane (
    .clk           (clk),
    .rst_n         (rst_n),
    .nz_valid      (nz_valid),
    .nz_ready      (),
    .nz_data       (nz_data),
    .gq_valid      (),
    .gq_lane       (),
    .gq_bank       (),
    .gq_addr       (),
    .gq_tag        (),
    .gq_credit     (gq_credit),
    .gs_valid      (gs_valid),
    .gs_addr       (gs_addr),
    .gs_data       (),
    .gs_write_wait (),
    .gr_valid      (gr_valid),
    .gr_tag        (gr_tag),
    .gr_data       (gr_data),
    .lv_done       (lv_done),
    .lv_last       (lv_last),
    .lv_release    (lv_release),
    .lv_finish     (lv_finish),
    .rs_valid      (),
    .rs_ready      (rs_ready),
    .rs_data       (),
    .cfg_start     (cfg_start),
    .cfg_mode      (cfg_mode),
    .st_error      (),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      ()
  );

  lane_rules u_rules (
    .clk        (clk),
    .enable     (1'b1),
    .rst_n      (rst_n),
    .cfg_start  (cfg_start),
    .lv_release (lv_release),
    .lv_finish  (lv_finish),
    .lv_done    (lv_done),
    .armed      (armed),
    .release_ok (release_ok),
    .done_ok    (done_ok)
  );

  // Take the sequencer's side as given and check the lane's
  always @(*) begin
    if (armed) begin
      assume (release_ok);
      assert (done_ok);
    end
  end

  // Show reports after a release and after a finish
  logic [1:0] reports;
  logic       finished;

  initial reports = 2'd0;
  initial finished = 1'b0;

  always @(posedge clk) begin
    if (armed && lv_done && reports != 2'd3) begin
      reports <= reports + 2'd1;
    end
    if (armed && lv_release && lv_finish) begin
      finished <= 1'b1;
    end
  end

  always @(*) begin
    if (armed) begin
      cover (reports == 2'd2);
      cover (finished && lv_done);
    end
  end

endmodule
