// Norham-TRSV tile

module trsv_tile
  import trsv_pkg::*;
(
  input  logic                  clk,
  input  logic                  clk_axi,
  input  logic                  rst_n,
  input  logic                  axi_rst_n,

  // Nonzero streams
  input  logic [LANES-1:0]      nz_valid,
  output logic [LANES-1:0]      nz_ready,
  input  logic [96*LANES-1:0]   nz_data,

  // Result stream
  output logic                  res_valid,
  input  logic                  res_ready,
  output logic [159:0]          res_data,

  // AXI4-Lite
  input  logic                  axi_awvalid,
  output logic                  axi_awready,
  input  logic [11:0]           axi_awaddr,
  input  logic                  axi_wvalid,
  output logic                  axi_wready,
  input  logic [31:0]           axi_wdata,
  input  logic [3:0]            axi_wstrb,
  output logic                  axi_bvalid,
  input  logic                  axi_bready,
  output logic [1:0]            axi_bresp,
  input  logic                  axi_arvalid,
  output logic                  axi_arready,
  input  logic [11:0]           axi_araddr,
  output logic                  axi_rvalid,
  input  logic                  axi_rready,
  output logic [31:0]           axi_rdata,
  output logic [1:0]            axi_rresp,
  output logic                  irq,

  // Scan
  input  logic                  scan_en,
  input  logic [35:0]           scan_in,
  output logic [35:0]           scan_out
);

  // Columns of the floorplan: lane i is placed in column i mod COLUMNS
  localparam int COLUMNS = (LANES + 1) / 2;

  // Depth of every reset chain after the stretch
  localparam int RESET_STAGES = 3;

  // Registers from the control to each lane's cfg_ port
  localparam int CONFIG_STAGES = 2;

  // Stations a stream needs between the west end and its lane
  // A station every 300 um at most: the two western columns are reached
  // from the west end, the others take a second station at the middle.
  function automatic int stream_stations(int lane);
    return (lane % COLUMNS) < 2 ? 1 : 2;
  endfunction

  // Resets
  logic                              west_rst_n;
  logic                              west_rst_next_n;
  logic                              middle_rst_n;
  logic                              middle_rst_next_n;
  logic [LANES-1:0]                  lane_rst_n;
  logic                              axi_rst_q;

  // Nonzero streams at the lanes
  logic [LANES-1:0]                  lane_nz_valid;
  logic [LANES-1:0]                  lane_nz_ready;
  logic [LANES-1:0][95:0]            lane_nz_data;
  logic [LANES-1:0][2:0]             nz_kind;
  logic [LANES-1:0]                  nz_taken;

  // Results from the lanes and at the merge
  logic [LANES-1:0]                  lane_rs_valid;
  logic [LANES-1:0]                  lane_rs_ready;
  logic [LANES-1:0][73:0]            lane_rs_data;
  logic [LANES-1:0]                  merge_valid;
  logic [LANES-1:0]                  merge_ready;
  logic [LANES-1:0][73:0]            merge_data;

  // Gather paths
  logic [LANES-1:0]                  gq_valid;
  logic [LANES-1:0][2:0]             gq_lane;
  logic [LANES-1:0]                  gq_bank;
  logic [LANES-1:0][7:0]             gq_addr;
  logic [LANES-1:0][3:0]             gq_tag;
  logic [LANES-1:0]                  gq_credit;
  logic [2*LANES-1:0]                gs_valid;
  logic [2*LANES-1:0][7:0]           gs_addr;
  logic [2*LANES-1:0][63:0]          gs_data;
  logic [2*LANES-1:0]                gs_write_wait;
  logic [LANES-1:0]                  gr_valid;
  logic [LANES-1:0][3:0]             gr_tag;
  logic [LANES-1:0][63:0]            gr_data;

  // Levels
  logic [LANES-1:0]                  lv_done;
  logic [LANES-1:0]                  lv_last;
  logic [LANES-1:0]                  lv_release;
  logic [LANES-1:0]                  lv_finish;
  logic                              level_released;
  logic                              operation_end;
  logic                              last_mismatch;

  // Configuration and status
  logic                              cfg_start;
  logic                              cfg_mode;
  logic [LANES-1:0]                  lane_cfg_start;
  logic [LANES-1:0]                  lane_cfg_mode;
  logic [LANES-1:0][LANE_ERRORS-1:0] st_error;
  logic                              start_request;
  logic                              ctrl_mode;
  logic                              core_busy;
  logic                              core_ack;
  logic [7:0]                        core_errors;
  logic [31:0]                       nnz_count;
  logic [31:0]                       result_count;
  logic [31:0]                       cycle_count;
  logic [31:0]                       level_count;

  // Scan
  logic [LANES-1:0][3:0]             lane_scan_in;
  logic [LANES-1:0][3:0]             lane_scan_out;
  logic [LANES-1:0][3:0]             scan_out_q;

  // Core reset
  trsv_reset_tree #(.STAGES(RESET_STAGES)) u_reset (
    .clk               (clk),
    .rst_n             (rst_n),
    .west_rst_n        (west_rst_n),
    .west_rst_next_n   (west_rst_next_n),
    .middle_rst_n      (middle_rst_n),
    .middle_rst_next_n (middle_rst_next_n),
    .lane_rst_n        (lane_rst_n)
  );

  // AXI reset
  always_ff @(posedge clk_axi) begin
    axi_rst_q <= axi_rst_n;
  end

  // Nonzero stations, west end first
  for (genvar lane = 0; lane < LANES; lane++) begin : g_nz
    localparam int STATIONS = stream_stations(lane);

    logic [STATIONS:0]      valid;
    logic [STATIONS:0]      ready;
    logic [STATIONS:0][95:0] data;

    assign valid[0] = nz_valid[lane];
    assign nz_ready[lane] = ready[0];
    assign data[0] = nz_data[96*lane +: 96];

    for (genvar station = 0; station < STATIONS; station++) begin : g_station
      trsv_station #(.WIDTH(96)) u_station (
        .clk        (clk),
        .rst_n      (station == 0 ? west_rst_n : middle_rst_n),
        .rst_next_n (station == 0 ? west_rst_next_n : middle_rst_next_n),
        .scan_en    (scan_en),
        .in_valid   (valid[station]),
        .in_ready   (ready[station]),
        .in_data    (data[station]),
        .out_valid  (valid[station+1]),
        .out_ready  (ready[station+1]),
        .out_data   (data[station+1])
      );
    end

    assign lane_nz_valid[lane] = valid[STATIONS];
    assign ready[STATIONS] = lane_nz_ready[lane];
    assign lane_nz_data[lane] = data[STATIONS];

    // Count NZ and NZ_LAST beats at the port
    assign nz_kind[lane] = nz_data[96*lane+89 +: 3];
    assign nz_taken[lane] = nz_valid[lane] && nz_ready[lane] && (nz_kind[lane] == KIND_NZ || nz_kind[lane] == KIND_NZ_LAST);
  end

  // Result stations, lane first
  for (genvar lane = 0; lane < LANES; lane++) begin : g_rs
    localparam int STATIONS = stream_stations(lane);

    logic [STATIONS:0]       valid;
    logic [STATIONS:0]       ready;
    logic [STATIONS:0][73:0] data;

    assign valid[0] = lane_rs_valid[lane];
    assign lane_rs_ready[lane] = ready[0];
    assign data[0] = lane_rs_data[lane];

    for (genvar station = 0; station < STATIONS; station++) begin : g_station
      trsv_station #(.WIDTH(74)) u_station (
        .clk        (clk),
        .rst_n      (station == STATIONS - 1 ? west_rst_n : middle_rst_n),
        .rst_next_n (station == STATIONS - 1 ? west_rst_next_n : middle_rst_next_n),
        .scan_en    (scan_en),
        .in_valid   (valid[station]),
        .in_ready   (ready[station]),
        .in_data    (data[station]),
        .out_valid  (valid[station+1]),
        .out_ready  (ready[station+1]),
        .out_data   (data[station+1])
      );
    end

    assign merge_valid[lane] = valid[STATIONS];
    assign ready[STATIONS] = merge_ready[lane];
    assign merge_data[lane] = data[STATIONS];
  end

  // Configuration toward the lanes
  // The pipes carry no reset, because the control holds cfg_start low
  // through the whole stretched reset and flushes them.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_cfg
    trsv_pipe #(.WIDTH(2), .DEPTH(CONFIG_STAGES), .RESET(1'b0)) u_pipe (
      .clk   (clk),
      .rst_n (1'b1),
      .in    ({cfg_mode, cfg_start}),
      .out   ({lane_cfg_mode[lane], lane_cfg_start[lane]})
    );
  end

  // Lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    trsv_lane u_lane (
      .clk           (clk),
      .rst_n         (lane_rst_n[lane]),
      .nz_valid      (lane_nz_valid[lane]),
      .nz_ready      (lane_nz_ready[lane]),
      .nz_data       (lane_nz_data[lane]),
      .gq_valid      (gq_valid[lane]),
      .gq_lane       (gq_lane[lane]),
      .gq_bank       (gq_bank[lane]),
      .gq_addr       (gq_addr[lane]),
      .gq_tag        (gq_tag[lane]),
      .gq_credit     (gq_credit[lane]),
      .gs_valid      (gs_valid[2*lane +: 2]),
      .gs_addr       ({gs_addr[2*lane+1], gs_addr[2*lane]}),
      .gs_data       ({gs_data[2*lane+1], gs_data[2*lane]}),
      .gs_write_wait (gs_write_wait[2*lane +: 2]),
      .gr_valid      (gr_valid[lane]),
      .gr_tag        (gr_tag[lane]),
      .gr_data       (gr_data[lane]),
      .lv_done       (lv_done[lane]),
      .lv_last       (lv_last[lane]),
      .lv_release    (lv_release[lane]),
      .lv_finish     (lv_finish[lane]),
      .rs_valid      (lane_rs_valid[lane]),
      .rs_ready      (lane_rs_ready[lane]),
      .rs_data       (lane_rs_data[lane]),
      .cfg_start     (lane_cfg_start[lane]),
      .cfg_mode      (lane_cfg_mode[lane]),
      .st_error      (st_error[lane]),
      .scan_en       (scan_en),
      .scan_in       (lane_scan_in[lane]),
      .scan_out      (lane_scan_out[lane])
    );
  end

  // Gather crossbar
  trsv_xbar u_xbar (
    .clk           (clk),
    .rst_n         (middle_rst_n),
    .scan_en       (scan_en),
    .gq_valid      (gq_valid),
    .gq_lane       (gq_lane),
    .gq_bank       (gq_bank),
    .gq_addr       (gq_addr),
    .gq_tag        (gq_tag),
    .gq_credit     (gq_credit),
    .gs_valid      (gs_valid),
    .gs_addr       (gs_addr),
    .gs_data       (gs_data),
    .gs_write_wait (gs_write_wait),
    .gr_valid      (gr_valid),
    .gr_tag        (gr_tag),
    .gr_data       (gr_data)
  );

  // Level sequencer
  trsv_level_seq u_level_seq (
    .clk            (clk),
    .rst_n          (middle_rst_n),
    .lv_done        (lv_done),
    .lv_last        (lv_last),
    .lv_release     (lv_release),
    .lv_finish      (lv_finish),
    .start          (cfg_start),
    .level_released (level_released),
    .operation_end  (operation_end),
    .last_mismatch  (last_mismatch)
  );

  // Result merge
  trsv_merge u_merge (
    .clk        (clk),
    .rst_n      (west_rst_n),
    .rst_next_n (west_rst_next_n),
    .scan_en    (scan_en),
    .rs_valid   (merge_valid),
    .rs_ready   (merge_ready),
    .rs_data    (merge_data),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_data   (res_data)
  );

  // Core control
  trsv_control u_control (
    .clk            (clk),
    .rst_n          (west_rst_n),
    .start_request  (start_request),
    .ctrl_mode      (ctrl_mode),
    .core_busy      (core_busy),
    .core_ack       (core_ack),
    .core_errors    (core_errors),
    .nnz_count      (nnz_count),
    .result_count   (result_count),
    .cycle_count    (cycle_count),
    .level_count    (level_count),
    .cfg_start      (cfg_start),
    .cfg_mode       (cfg_mode),
    .nz_taken       (nz_taken),
    .res_taken      (res_valid && res_ready),
    .res_second     (res_data[156]),
    .level_released (level_released),
    .operation_end  (operation_end),
    .last_mismatch  (last_mismatch),
    .st_error       (st_error)
  );

  // Register block
  trsv_axi_regs u_axi_regs (
    .clk_axi       (clk_axi),
    .rst_n         (axi_rst_q),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .irq           (irq),
    .start_request (start_request),
    .ctrl_mode     (ctrl_mode),
    .core_reset    (!west_rst_n),
    .core_busy     (core_busy),
    .core_ack      (core_ack),
    .core_errors   (core_errors),
    .nnz_count     (nnz_count),
    .result_count  (result_count),
    .cycle_count   (cycle_count),
    .level_count   (level_count)
  );

  // Scan chain ends
  // Each lane chain is registered at the west end on its way in and out,
  // because the scan ports carry the functional port budget and the far
  // lanes lie too far from them for one cycle. The registers shift with the
  // chain and are left out of the top's own chains.
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      lane_scan_in[l] <= scan_in[4*l +: 4];
      scan_out_q[l] <= lane_scan_out[l];
    end
  end

  // Scan outputs
  // The top's own chains are stitched after placement, so they and those of
  // absent lanes stay tied low here.
  always_comb begin
    scan_out = '0;
    for (int l = 0; l < LANES; l++) begin
      scan_out[4*l +: 4] = scan_out_q[l];
    end
  end

  // Level release check
  // Count the barriers that each lane has completed and that have not yet
  // been released. lv_release must follow the lv_done of the last lane by
  // exactly six cycles, which with the lane's own two registers makes the
  // release eight.
  logic [LANES-1:0][1:0] barriers_open;
  logic [LANES-1:0]      barrier_reached;
  logic                  barrier_complete;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      barrier_reached[l] = barriers_open[l] != '0 || lv_done[l];
    end
  end

  assign barrier_complete = &barrier_reached;

  always_ff @(posedge clk) begin
    if (!middle_rst_n) begin
      barriers_open <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        barriers_open[l] <= barriers_open[l] + lv_done[l] - barrier_complete;
      end
    end
  end

  // Arm the checks
  logic assert_armed;

  trsv_assert_arm u_assert_arm (
    .clk   (clk),
    .rst_n (middle_rst_n),
    .armed (assert_armed)
  );

  assert property (@(posedge clk) disable iff (middle_rst_n !== 1'b1 || !assert_armed) lv_release == {LANES{$past(barrier_complete, 6)}});
  assert property (@(posedge clk) disable iff (middle_rst_n !== 1'b1 || !assert_armed) lv_finish == (lv_finish[0] ? '1 : '0));

endmodule
