// Acknowledge and busy of the core's control

module ack_busy (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           axi_rst_n,
  input  logic [7:0]     nz_valid,
  input  logic [767:0]   nz_data,
  input  logic           res_ready,
  input  logic           axi_awvalid,
  input  logic [11:0]    axi_awaddr,
  input  logic           axi_wvalid,
  input  logic [31:0]    axi_wdata,
  input  logic [3:0]     axi_wstrb,
  input  logic           axi_bready,
  input  logic           axi_arvalid,
  input  logic [11:0]    axi_araddr,
  input  logic           axi_rready,
  input  logic           scan_en,
  input  logic [35:0]    scan_in
);

  // Divide clk by 2
  // The proof runs on clk alone, and its script turns the registers on
  // clk_axi into registers that take their inputs at the steps at which
  // clk_axi rises, which are every second clk edge.
  logic clk_axi;

  always @(posedge clk) begin
    clk_axi <= !clk_axi;
  end

  logic        axi_awready;
  logic        axi_wready;
  logic        axi_bvalid;
  logic [1:0]  axi_bresp;
  logic        axi_arready;
  logic        axi_rvalid;
  logic [31:0] axi_rdata;

  trsv_tile u_tile (
    .clk         (clk),
    .clk_axi     (clk_axi),
    .rst_n       (rst_n),
    .axi_rst_n   (axi_rst_n),
    .nz_valid    (nz_valid),
    .nz_ready    (),
    .nz_data     (nz_data),
    .res_valid   (),
    .res_ready   (res_ready),
    .res_data    (),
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
    .axi_rresp   (),
    .irq         (),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    ()
  );

  // Count clk edges from power-up
  logic [3:0] edges;

  initial edges = 4'd0;

  always @(posedge clk) begin
    if (edges != 4'd15) begin
      edges <= edges + 4'd1;
    end
  end

  // Apply the core reset at the first edge, and leave rst_n free after it
  always @(*) begin
    if (edges == 4'd0) begin
      assume (!rst_n);
    end
  end

  // Control, sequencer and lane state
  // These are left undriven here, and the script connects them to the
  // nets of the same name in the tile. The keep attribute holds them until
  // then.
  (* keep *) logic        core_ack;
  (* keep *) logic        core_busy;
  (* keep *) logic        west_rst_n;
  (* keep *) logic        middle_rst_n;
  (* keep *) logic [7:0]  lane_rst_n;
  (* keep *) logic        take;
  (* keep *) logic        cfg_start;
  (* keep *) logic [7:0]  lane_cfg_start;
  (* keep *) logic        operation_end;
  (* keep *) logic [7:0]  lv_done;
  (* keep *) logic [7:0]  done_q;
  (* keep *) logic [15:0] pending;
  (* keep *) logic        release_q;
  (* keep *) logic        finish_q;
  (* keep *) logic [1:0]  spine_first;
  (* keep *) logic [1:0]  spine;
  (* keep *) logic [7:0]  lv_release;
  (* keep *) logic [7:0]  lv_finish;
  (* keep *) logic [7:0]  armed;
  (* keep *) logic [1:0]  lane_state0;
  (* keep *) logic [1:0]  lane_state1;
  (* keep *) logic [1:0]  lane_state2;
  (* keep *) logic [1:0]  lane_state3;
  (* keep *) logic [1:0]  lane_state4;
  (* keep *) logic [1:0]  lane_state5;
  (* keep *) logic [1:0]  lane_state6;
  (* keep *) logic [1:0]  lane_state7;
  logic [15:0] lane_state;

  assign lane_state = {lane_state7, lane_state6, lane_state5, lane_state4,
                       lane_state3, lane_state2, lane_state1, lane_state0};

`ifdef PORT_PROMISE
  // Follow the start and status at the AXI ports
  // The halves of a write are kept as the block takes them, and a write
  // response that rises answers the write taken at that edge.
  logic        engaged;
  logic        engaged_q;
  logic        status_read;
  logic        response_q;
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        start_answered;
  logic        checked;

  // Busy, or holding a start not yet taken
  assign engaged = core_busy || take;

  // Hold axi_rst_n low for the first ten edges, and check from the fifteenth
  // Both resets are held for eight edges of their clocks at power-up, so
  // the block is reset after the core and its state follows the core's.
  always @(*) begin
    if (edges < 4'd10) begin
      assume (!axi_rst_n);
    end
  end

  assign checked = edges == 4'd15;

  always @(posedge clk_axi) begin
    engaged_q <= engaged;
    status_read <= axi_arvalid && axi_arready && axi_araddr == 12'h008;
    response_q <= axi_bvalid;
    if (axi_awvalid && axi_awready) begin
      write_address <= axi_awaddr;
    end
    if (axi_wvalid && axi_wready) begin
      write_data <= axi_wdata;
      write_strobe <= axi_wstrb;
    end
  end

  assign start_answered = axi_bvalid && !response_q && write_address == 12'h004 &&
                          write_strobe[0] && write_data[0];

  // Note whether the core has run since the last START answered OKAY
  logic ran;

  always @(posedge clk_axi) begin
    ran <= engaged || (ran && !(start_answered && axi_bresp == 2'b00));
  end

  // Check BUSY, DONE and a refused START while the core is busy or holds a start
  always @(*) begin
    if (checked && engaged_q) begin
      if (axi_rvalid && status_read) begin
        assert (axi_rdata[0]);
        assert (!axi_rdata[1]);
      end
      if (start_answered) begin
        assert (axi_bresp == 2'b10);
      end
    end
  end

  // Check that DONE follows an operation that ran
  always @(*) begin
    if (checked && axi_rvalid && status_read && axi_rdata[1]) begin
      assert (ran);
    end
  end

  // Show a start written as the AXI reset is sampled, its take and BUSY after it
  (* keep *) logic axi_reset_n;
  logic            late_start;

  initial late_start = 1'b0;

  always @(posedge clk_axi) begin
    if (start_answered && axi_bresp == 2'b00 && !axi_reset_n) begin
      late_start <= 1'b1;
    end
  end

  always @(*) begin
    if (checked && late_start) begin
      cover (take);
      cover (axi_rvalid && status_read && axi_rdata[0] && engaged_q);
      cover (start_answered && axi_bresp == 2'b10 && engaged_q);
    end
  end

  // Strengthen the checks so that they hold by induction
  (* keep *) logic        axi_request;
  (* keep *) logic        axi_activity;
  (* keep *) logic        axi_done;
  (* keep *) logic        address_held;
  (* keep *) logic [11:0] address_q;
  (* keep *) logic        data_held;
  (* keep *) logic [31:0] data_q;
  (* keep *) logic [3:0]  strobe_q;

  always @(*) begin
    if (checked) begin
      assert (!address_held || write_address == address_q);
      assert (!data_held || (write_data == data_q && write_strobe == strobe_q));
      assert (!core_busy || axi_request || axi_activity);
      assert (!core_busy || !axi_done);
      assert (!axi_done || ran);
    end
  end
`else
  // Check from the eighth edge, when the control has been in reset
  always @(*) begin
    if (edges >= 4'd8) begin
      assert (!core_ack || core_busy);
    end
  end
`endif

`ifdef AXI_RESET_HELD
  // Hold axi_rst_n high from the third edge on
  always @(*) begin
    if (edges >= 4'd2) begin
      assume (axi_rst_n);
    end
  end
`endif

  localparam logic [1:0] CLOSED = 2'd0;
  localparam logic [1:0] OPEN = 2'd1;
  localparam logic [1:0] WAITING = 2'd2;

  // Follow the pipes whose middle stages have no name
  logic [1:0]  spine_middle;
  logic [1:0]  spine_last;
  logic        cfg_first;
  logic        cfg_last;
  logic        lane_reset_n;
  logic        lane_release;
  logic        lane_finish;
  logic        lane_start;
  logic [15:0] last_state;

  always @(posedge clk) begin
    spine_middle <= middle_rst_n ? spine_first : 2'd0;
    spine_last <= middle_rst_n ? spine_middle : 2'd0;
    cfg_first <= cfg_start;
    cfg_last <= cfg_first;
    lane_reset_n <= lane_rst_n[0];
    lane_release <= lane_reset_n && lv_release[0];
    lane_finish <= lane_reset_n && lv_finish[0];
    lane_start <= lane_reset_n && lane_cfg_start[0];
    last_state <= lane_state;
  end

  // Count cycles of reset, of idle core and since the last take
  logic       taken;
  logic [2:0] reset_cycles;
  logic [3:0] idle_cycles;
  logic [3:0] take_age;

  assign taken = take && west_rst_n;

  initial idle_cycles = 4'd0;
  initial take_age = 4'd15;

  always @(posedge clk) begin
    reset_cycles <= west_rst_n ? 3'd0 : reset_cycles == 3'd7 ? 3'd7 : reset_cycles + 3'd1;
    idle_cycles <= core_busy ? 4'd0 : idle_cycles == 4'd15 ? 4'd15 : idle_cycles + 4'd1;
    take_age <= taken ? 4'd0 : !west_rst_n ? 4'd15 : take_age == 4'd15 ? 4'd15 : take_age + 4'd1;
  end

  // Count releases on their way to the lanes and barriers not yet released
  logic [2:0]  releases;
  logic [2:0]  finishes;
  logic [23:0] reports;

  assign releases = 3'(release_q) + 3'(spine_first[0]) + 3'(spine_middle[0]) + 3'(spine[0]) +
                    3'(lv_release[0]) + 3'(lane_release);
  assign finishes = 3'(finish_q) + 3'(spine_first[1]) + 3'(spine_middle[1]) + 3'(spine[1]) +
                    3'(lv_finish[0]) + 3'(lane_finish);

  always @(*) begin
    for (int l = 0; l < 8; l++) begin
      reports[3*l +: 3] = 3'(lv_done[l]) + 3'(done_q[l]) + 3'(pending[2*l +: 2]);
    end
  end

  // Skip the first two cycles of a core reset
  // The lanes' rules see a reset one and two cycles after the sequencer.
  logic settled;

  assign settled = edges >= 4'd8 && (west_rst_n || reset_cycles >= 3'd2);

  // Strengthen the check so that it holds by induction
  always @(*) begin
    if (edges >= 4'd8) begin
      assert (armed == 8'hff);
      assert (lane_rst_n == {8{middle_rst_n}} && west_rst_n == middle_rst_n);
      assert (lane_cfg_start == {8{cfg_last}});
      assert (spine == spine_last);
      assert (lv_release == {8{lv_release[0]}} && lv_finish == {8{lv_finish[0]}});
      assert (!core_ack || take_age <= 4'd5);
      assert (take_age > 4'd8 || core_busy);
      assert (!taken || (!core_busy && idle_cycles >= 4'd6));
    end
    if (settled) begin
      assert (releases <= 3'd1 && finishes <= releases);
      assert (!finish_q || release_q);
      assert (!spine_first[1] || spine_first[0]);
      assert (!spine_middle[1] || spine_middle[0]);
      assert (!spine[1] || spine[0]);
      assert (!lv_finish[0] || lv_release[0]);
      assert (!lane_finish || lane_release);
      assert (!operation_end || core_busy);
      assert (core_busy || !west_rst_n || (!cfg_start && !cfg_first && !cfg_last && !lane_start));
      assert (core_busy || finishes == releases);
      assert (core_busy || !release_q);
      assert (core_busy || !spine_first[0]);
      assert (core_busy || !spine_middle[0] || idle_cycles == 4'd0);
      assert (core_busy || !spine[0] || idle_cycles == 4'd1);
      assert (core_busy || !lv_release[0] || idle_cycles == 4'd2);
      assert (core_busy || !lane_release || idle_cycles == 4'd3);
      assert (take_age > 4'd4 || releases == 3'd0);
      for (int l = 0; l < 8; l++) begin
        assert (4'(reports[3*l +: 3]) + 4'(releases) <= 4'd1);
        assert ((lane_state[2*l +: 2] == WAITING) == (4'(reports[3*l +: 3]) + 4'(releases) == 4'd1));
        assert (lane_state[2*l +: 2] != 2'd3);
        assert (core_busy || reports[3*l +: 3] == 3'd0);
        assert (core_busy || lane_state[2*l +: 2] != OPEN);
        assert (core_busy || idle_cycles < 4'd5 ||
                (lane_state[2*l +: 2] == CLOSED && last_state[2*l +: 2] == CLOSED));
        assert (take_age > 4'd3 || lane_state[2*l +: 2] == CLOSED);
        assert (take_age > 4'd4 || reports[3*l +: 3] == 3'd0);
      end
    end
  end

`ifdef AXI_RESET_HELD
  // Show that operations start and end under these rules
  logic ended;

  initial ended = 1'b0;

  always @(posedge clk) begin
    if (settled && operation_end) begin
      ended <= 1'b1;
    end
  end

  always @(*) begin
    if (settled) begin
      cover (core_ack && core_busy);
      cover (operation_end);
      cover (take_age == 4'd9 && !core_busy);
      cover (ended && taken);
    end
  end
`endif

endmodule
