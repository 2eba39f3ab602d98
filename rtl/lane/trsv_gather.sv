// Lane gather unit

module trsv_gather
  import trsv_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Operation and barrier control
  input  logic        start,
  input  logic        release_level,
  input  logic        release_finish,
  input  logic        drained,
  output logic        lv_done,
  output logic        lv_last,
  output logic        idle,
  output logic        reorder_idle,

  // Beats from the intake
  input  logic        beat_valid,
  output logic        beat_space,
  input  logic        beat_barrier,
  input  logic        beat_gather,
  input  logic [63:0] beat_value,
  input  logic [11:0] beat_column,
  input  logic [8:0]  beat_row,
  input  logic [2:0]  beat_slot,
  input  logic        beat_first,
  input  logic        beat_last,
  input  logic        beat_level_last,

  // Gather requests
  output logic                 gq_valid,
  output logic [LANE_BITS-1:0] gq_lane,
  output logic                 gq_bank,
  output logic [7:0]           gq_addr,
  output logic [3:0]           gq_tag,
  input  logic                 gq_credit,

  // Gather responses
  input  logic        gr_valid,
  input  logic [3:0]  gr_tag,
  input  logic [63:0] gr_data,

  // Terms in stream order
  output logic        term_valid,
  input  logic        term_take,
  output logic [63:0] term_value,
  output logic [63:0] term_x,
  output logic [8:0]  term_row,
  output logic [2:0]  term_slot,
  output logic        term_first,
  output logic        term_last,
  output logic        term_zero
);

  // Arm the checks
  logic assert_armed;

  trsv_assert_arm u_assert_arm (
    .clk   (clk),
    .rst_n (rst_n),
    .armed (assert_armed)
  );

  localparam int BEAT_WIDTH = 93;
  localparam int META_WIDTH = 15;

  // Input queue
  logic [BEAT_WIDTH-1:0] queue_entry [2];
  logic [BEAT_WIDTH-1:0] beat_word;
  logic [1:0]            queue_count;
  logic                  queue_pop;

  assign beat_word = {beat_barrier, beat_gather, beat_level_last, beat_first, beat_last, beat_slot,
                      beat_row, beat_column, beat_value};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
      beat_space <= 1'b0;
    end else begin
      queue_count <= queue_count + {1'b0, beat_valid} - {1'b0, queue_pop};
      beat_space <= queue_count == 2'd0 || (queue_count == 2'd1 && queue_pop);
    end
  end

  // Load the entries without looking at both the pop and the intake's beat, which keeps the late
  // dispatch decision away from the pop. An entry loaded while empty holds nothing that is read.
  always_ff @(posedge clk) begin
    if (queue_count == 2'd0 || queue_pop) begin
      queue_entry[0] <= queue_count == 2'd2 ? queue_entry[1] : beat_word;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid && queue_count != 2'd0) begin
      queue_entry[1] <= beat_word;
    end
  end

  // Head fields
  logic        head_valid;
  logic        head_barrier;
  logic        head_gather;
  logic        head_level_last;
  logic        head_first;
  logic        head_last;
  logic [2:0]  head_slot;
  logic [8:0]  head_row;
  logic [11:0] head_column;
  logic [63:0] head_value;

  assign head_valid = queue_count != 2'd0;
  assign {head_barrier, head_gather, head_level_last, head_first, head_last, head_slot, head_row,
          head_column, head_value} = queue_entry[0];

  // Barrier state
  logic blocked;
  logic wait_start;
  logic reported;
  logic head_reported;
  logic barrier_last;
  logic gate_open;

  // A beat behind a barrier waits at the head with its request formed, and the registered release
  // opens the gate directly, so that the request is at gq_ one edge after lv_release is registered.
  // After the last barrier the gate stays shut until the next start.
  assign gate_open = !wait_start && (!blocked || (release_level && !release_finish));

  // Reorder buffer state
  logic [TAGS-1:0] rob_valid;
  logic [TAGS-1:0] rob_pending;
  logic [3:0]  rob_write_pointer;
  logic [3:0]  rob_read_pointer;
  logic [4:0]  rob_count;
  logic        rob_space;

  assign rob_space = !rob_count[4];

  // Credits
  logic       credit_return;
  logic [3:0] credits;
  logic       credit_ok;

  assign credit_ok = credits != 4'd0;

  // Decide on the head beat
  logic take_barrier;
  logic allocate;
  logic issue_request;

  assign take_barrier = head_valid && head_barrier && gate_open;
  assign allocate = head_valid && !head_barrier && gate_open && rob_space && (!head_gather || credit_ok);
  assign issue_request = allocate && head_gather;
  assign queue_pop = take_barrier || allocate;

  // Report a barrier
  // A barrier that has everything ahead of it drained is reported as it enters the queue or
  // reaches its head, so that lv_done rises at the edge of the last write ahead of it.
  logic arriving_barrier;
  logic head_waiting;
  logic report_now;
  logic report_last;

  assign arriving_barrier = gate_open && queue_count == 2'd0 && beat_valid && beat_barrier;
  assign head_waiting = gate_open && head_valid && head_barrier && !head_reported;
  assign report_now = drained && ((blocked && !reported) || head_waiting || arriving_barrier);

  always_comb begin
    if (blocked && !reported) begin
      report_last = barrier_last;
    end else if (head_valid) begin
      report_last = head_level_last;
    end else begin
      report_last = beat_level_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blocked <= 1'b0;
      wait_start <= 1'b0;
      reported <= 1'b0;
      head_reported <= 1'b0;
      barrier_last <= 1'b0;
      lv_done <= 1'b0;
      lv_last <= 1'b0;
    end else begin
      if (take_barrier) begin
        blocked <= 1'b1;
      end else if (release_level) begin
        blocked <= 1'b0;
      end
      if (start) begin
        wait_start <= 1'b0;
      end else if (release_level && release_finish) begin
        wait_start <= 1'b1;
      end
      if (take_barrier) begin
        reported <= head_reported || report_now;
        barrier_last <= head_level_last;
      end else if (report_now) begin
        reported <= 1'b1;
      end
      if (take_barrier) begin
        head_reported <= 1'b0;
      end else if (arriving_barrier && report_now) begin
        head_reported <= 1'b1;
      end
      lv_done <= report_now;
      if (report_now) begin
        lv_last <= report_last;
      end
    end
  end

  // Register the request
  logic [8:0] target_row;

  assign target_row = 9'(head_column / LANES);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gq_valid <= 1'b0;
      gq_lane <= '0;
      gq_bank <= 1'b0;
      gq_addr <= '0;
      gq_tag <= '0;
    end else begin
      gq_valid <= issue_request;
      if (issue_request) begin
        gq_lane <= LANE_BITS'(head_column % LANES);
        gq_bank <= target_row[0];
        gq_addr <= target_row[8:1];
        gq_tag <= rob_write_pointer;
      end
    end
  end

  // Count credits
  // The returned credit is registered first, which lengthens the credit loop by one cycle and is
  // still covered by the eight credits.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
      credits <= 4'(QUEUE_DEPTH);
    end else begin
      credit_return <= gq_credit;
      credits <= credits - {3'd0, issue_request} + {3'd0, credit_return};
    end
  end

  // Register the response
  logic        response_valid;
  logic [3:0]  response_tag;
  logic [63:0] response_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= gr_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (gr_valid) begin
      response_tag <= gr_tag;
    end
  end

  trsv_gated_register #(.WIDTH(64)) u_response_data (
    .clk         (clk),
    .enable      (gr_valid),
    .test_enable (scan_en),
    .d           (gr_data),
    .q           (response_data)
  );

  // Reorder buffer entries
  // The tag of a request is its reorder buffer entry, so a tag is free again once its term retires.
  logic [META_WIDTH-1:0] rob_meta [TAGS];
  logic [63:0]           rob_value [TAGS];
  logic [63:0]           rob_x [TAGS];
  logic [META_WIDTH-1:0] head_meta;

  assign head_meta = {head_row, head_slot, head_first, head_last, !head_gather};

  for (genvar i = 0; i < TAGS; i++) begin : g_rob
    trsv_gated_register #(.WIDTH(META_WIDTH + 64)) u_beat (
      .clk         (clk),
      .enable      (allocate && rob_write_pointer == i),
      .test_enable (scan_en),
      .d           ({head_meta, head_value}),
      .q           ({rob_meta[i], rob_value[i]})
    );

    trsv_gated_register #(.WIDTH(64)) u_x (
      .clk         (clk),
      .enable      (response_valid && response_tag == i),
      .test_enable (scan_en),
      .d           (response_data),
      .q           (rob_x[i])
    );
  end

  // Retire in stream order
  // A response for the head entry also goes straight to the term register, at the edge that
  // writes it into the reorder buffer. The level's last gather then reaches the multiplier a
  // cycle sooner.
  logic head_response;
  logic head_ready;
  logic retire;

  assign head_response = response_valid && response_tag == rob_read_pointer;
  assign head_ready = rob_valid[rob_read_pointer] &&
                      (!rob_pending[rob_read_pointer] || head_response);
  assign retire = head_ready && (!term_valid || term_take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rob_valid <= '0;
      rob_pending <= '0;
      rob_write_pointer <= '0;
      rob_read_pointer <= '0;
      rob_count <= '0;
    end else begin
      if (allocate) begin
        rob_valid[rob_write_pointer] <= 1'b1;
        rob_pending[rob_write_pointer] <= head_gather;
      end
      if (response_valid) begin
        rob_pending[response_tag] <= 1'b0;
      end
      if (retire) begin
        rob_valid[rob_read_pointer] <= 1'b0;
      end
      rob_write_pointer <= rob_write_pointer + {3'd0, allocate};
      rob_read_pointer <= rob_read_pointer + {3'd0, retire};
      rob_count <= rob_count + {4'd0, allocate} - {4'd0, retire};
    end
  end

  // Term register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
    end else if (!term_valid || term_take) begin
      term_valid <= head_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (retire) begin
      {term_row, term_slot, term_first, term_last, term_zero} <= rob_meta[rob_read_pointer];
      term_value <= rob_value[rob_read_pointer];
      term_x <= head_response ? response_data : rob_x[rob_read_pointer];
    end
  end

  // Idle flags
  assign reorder_idle = rob_count == 5'd0 && !term_valid;
  assign idle = reorder_idle && queue_count == 2'd0;

  // Checks
  a_queue_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !assert_armed)
    !beat_valid || queue_count - {1'b0, queue_pop} != 2'd2);
  a_rob_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !assert_armed)
    rob_count <= 5'(TAGS));
  a_credit_limit: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !assert_armed)
    credits <= 4'(QUEUE_DEPTH));
  a_response_expected: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !assert_armed)
    !response_valid || (rob_valid[response_tag] && rob_pending[response_tag]));

endmodule
