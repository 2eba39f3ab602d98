// AXI4-Lite register block

module trsv_axi_regs
  import trsv_pkg::*;
(
  input  logic        clk_axi,
  input  logic        rst_n,

  // Write address, data and response
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,

  // Read address and data
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  output logic        irq,

  // Core side, all on clk
  output logic        start_request,
  output logic        ctrl_mode,
  input  logic        core_reset,
  input  logic        core_busy,
  input  logic        core_ack,
  input  logic [7:0]  core_errors,
  input  logic [31:0] nnz_count,
  input  logic [31:0] result_count,
  input  logic [31:0] cycle_count,
  input  logic [31:0] level_count
);

  // Arm the checks
  logic assert_armed;

  trsv_assert_arm u_assert_arm (
    .clk   (clk_axi),
    .rst_n (rst_n),
    .armed (assert_armed)
  );

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Word offsets
  localparam logic [9:0] CTRL = 10'h000;
  localparam logic [9:0] START = 10'h001;
  localparam logic [9:0] STATUS = 10'h002;
  localparam logic [9:0] ERROR = 10'h003;
  localparam logic [9:0] NNZ_COUNT = 10'h004;
  localparam logic [9:0] RESULT_COUNT = 10'h005;
  localparam logic [9:0] CYCLE_COUNT = 10'h006;
  localparam logic [9:0] LEVEL_COUNT = 10'h007;
  localparam logic [9:0] CONFIG = 10'h008;

  logic        core_reset_q;
  logic        core_busy_q;
  logic        core_ack_q;
  logic [7:0]  core_errors_q;
  logic [31:0] nnz_count_q;
  logic [31:0] result_count_q;
  logic [31:0] cycle_count_q;
  logic [31:0] level_count_q;

  logic        mode_q;
  logic        irq_enable_q;
  logic        error_irq_enable_q;
  logic        error_any;
  logic        request_q;
  logic        done_q;
  logic        refused_q;
  logic        activity;
  logic        activity_q;
  logic        busy;

  logic        address_held;
  logic [11:0] address_q;
  logic        data_held;
  logic [31:0] data_q;
  logic [3:0]  strobe_q;
  logic        address_take;
  logic        data_take;
  logic        write;
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_mapped;
  logic        start_write;
  logic        start_refused;
  logic [1:0]  write_response;

  logic        read;
  logic        read_mapped;
  logic [31:0] read_value;

  // Receive the core's state
  // Both clocks come from one source with aligned rising edges, so one
  // register on this side is the whole crossing. Every signal here is a
  // level that holds for at least one clk_axi cycle.
  always_ff @(posedge clk_axi) begin
    core_reset_q <= core_reset;
    core_busy_q <= core_busy;
    core_ack_q <= core_ack;
    core_errors_q <= core_errors;
    nnz_count_q <= nnz_count;
    result_count_q <= result_count;
    cycle_count_q <= cycle_count;
    level_count_q <= level_count;
  end

  // Busy from the start write until the core drops its acknowledge
  // The activity register runs on through an AXI reset, so that BUSY shows
  // the core at once afterwards, and DONE rises in the cycle in which BUSY
  // falls.
  assign activity = request_q || core_busy_q || core_ack_q;
  assign busy = (request_q || activity_q) && !core_reset_q;

  always_ff @(posedge clk_axi) begin
    activity_q <= activity;
  end

  // Accept write address and data independently
  assign axi_awready = rst_n && !address_held && !axi_bvalid;
  assign axi_wready = rst_n && !data_held && !axi_bvalid;
  assign address_take = axi_awvalid && axi_awready;
  assign data_take = axi_wvalid && axi_wready;

  // Write once both halves are in
  assign write = (address_held || address_take) && (data_held || data_take);
  assign write_address = address_held ? address_q : axi_awaddr;
  assign write_data = data_held ? data_q : axi_wdata;
  assign write_strobe = data_held ? strobe_q : axi_wstrb;

  // Decode the write
  assign write_mapped = write_address[1:0] == 2'b00 && write_address[11:2] <= CONFIG;
  assign start_write = write && write_mapped && write_address[11:2] == START && write_strobe[0] && write_data[0];
  assign start_refused = start_write && (busy || core_reset_q);

  always_comb begin
    if (!write_mapped || start_refused) begin
      write_response = SLVERR;
    end else begin
      write_response = OKAY;
    end
  end

  // Hold the halves of a write
  always_ff @(posedge clk_axi) begin
    if (!rst_n) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_bresp <= OKAY;
    end else begin
      if (write) begin
        address_held <= 1'b0;
        data_held <= 1'b0;
        axi_bvalid <= 1'b1;
        axi_bresp <= write_response;
      end else begin
        address_held <= address_held || address_take;
        data_held <= data_held || data_take;
        if (axi_bvalid && axi_bready) begin
          axi_bvalid <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk_axi) begin
    if (address_take) begin
      address_q <= axi_awaddr;
    end
    if (data_take) begin
      data_q <= axi_wdata;
      strobe_q <= axi_wstrb;
    end
  end

  // Any bit of ERROR set
  assign error_any = |core_errors_q || refused_q;

  // Control, status and error registers
  always_ff @(posedge clk_axi) begin
    if (!rst_n) begin
      mode_q <= 1'b0;
      irq_enable_q <= 1'b0;
      error_irq_enable_q <= 1'b0;
      // Keep a start that the core has not yet taken, which it may take during the reset
      request_q <= request_q && !core_ack_q && !core_reset_q;
      done_q <= 1'b0;
      refused_q <= 1'b0;
      irq <= 1'b0;
    end else begin
      irq <= (done_q && irq_enable_q) || (error_any && error_irq_enable_q);

      // Control
      if (write && write_mapped && write_address[11:2] == CTRL && write_strobe[0]) begin
        mode_q <= write_data[0];
        irq_enable_q <= write_data[1];
        error_irq_enable_q <= write_data[2];
      end

      // Start request, dropped once the core has taken it or is reset
      if (start_write && !start_refused) begin
        request_q <= 1'b1;
      end else if (core_ack_q || core_reset_q) begin
        request_q <= 1'b0;
      end

      // Done, set when busy falls at the end of an operation
      if (start_write && !start_refused) begin
        done_q <= 1'b0;
      end else if (activity_q && !activity && !core_reset_q) begin
        done_q <= 1'b1;
      end else if (write && write_mapped && write_address[11:2] == STATUS && write_strobe[0] && write_data[1]) begin
        done_q <= 1'b0;
      end

      // Refused start
      if (start_refused) begin
        refused_q <= 1'b1;
      end else if (write && write_mapped && write_address[11:2] == ERROR && write_strobe[1] && write_data[8]) begin
        refused_q <= 1'b0;
      end
    end
  end

  assign start_request = request_q;
  assign ctrl_mode = mode_q;

  // Read before any write of the same cycle takes effect
  assign axi_arready = rst_n && !axi_rvalid;
  assign read = axi_arvalid && axi_arready;
  assign read_mapped = axi_araddr[1:0] == 2'b00 && axi_araddr[11:2] <= CONFIG;

  always_comb begin
    read_value = '0;
    case (axi_araddr[11:2])
      CTRL: read_value = {29'd0, error_irq_enable_q, irq_enable_q, mode_q};
      STATUS: read_value = {29'd0, core_reset_q, done_q, busy};
      ERROR: read_value = {23'd0, refused_q, core_errors_q};
      NNZ_COUNT: read_value = nnz_count_q;
      RESULT_COUNT: read_value = result_count_q;
      CYCLE_COUNT: read_value = cycle_count_q;
      LEVEL_COUNT: read_value = level_count_q;
      CONFIG: read_value = 32'(LANES);
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk_axi) begin
    if (!rst_n) begin
      axi_rvalid <= 1'b0;
      axi_rresp <= OKAY;
      axi_rdata <= '0;
    end else begin
      if (read) begin
        axi_rvalid <= 1'b1;
        axi_rresp <= read_mapped ? OKAY : SLVERR;
        axi_rdata <= read_mapped ? read_value : '0;
      end else if (axi_rready) begin
        axi_rvalid <= 1'b0;
      end
    end
  end

  // Start only while idle and out of core reset
  assert property (@(posedge clk_axi) disable iff (rst_n !== 1'b1 || !assert_armed) $rose(request_q) |-> $past(!busy && !core_reset_q));

endmodule
