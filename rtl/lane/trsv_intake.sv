// Lane intake

module trsv_intake
  import trsv_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         scan_en,

  // Nonzero stream
  input  logic         nz_valid,
  output logic         nz_ready,
  input  logic [95:0]  nz_data,

  // Operation and barrier control
  input  logic         start,
  input  logic         release_level,
  input  logic         release_finish,
  input  logic         terms_idle,

  // Beats to the gather unit
  output logic         beat_valid,
  input  logic         beat_space,
  output logic         beat_barrier,
  output logic         beat_gather,
  output logic [63:0]  beat_value,
  output logic [11:0]  beat_column,
  output logic [8:0]   beat_row,
  output logic [2:0]   beat_slot,
  output logic         beat_first,
  output logic         beat_last,
  output logic         beat_level_last,

  // b and 1/d writes
  output logic         pair_write_valid,
  input  logic         pair_write_done,
  output logic [8:0]   pair_write_row,
  output logic [127:0] pair_write_data,

  // x loads
  output logic         load_x_valid,
  input  logic [1:0]   load_x_space,
  output logic [8:0]   load_x_row,
  output logic [63:0]  load_x_data,

  // Malformed beats
  output logic         error_bad_kind,
  output logic         error_bad_column,
  output logic         error_bad_pair,
  output logic         error_row_limit,
  output logic         error_row_open
);

  // Arm the checks
  logic assert_armed;

  trsv_assert_arm u_assert_arm (
    .clk   (clk),
    .rst_n (rst_n),
    .armed (assert_armed)
  );

  localparam int BUFFER_DEPTH = 4;
  localparam int ROW_SLOTS = 8;

  // Input register
  logic        input_valid;
  logic [95:0] input_data;
  logic        input_take;

  assign input_take = nz_valid & nz_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= input_take;
    end
  end

  trsv_gated_register #(.WIDTH(96)) u_input_data (
    .clk         (clk),
    .enable      (input_take),
    .test_enable (scan_en),
    .d           (nz_data),
    .q           (input_data)
  );

  // Beat buffer
  logic [95:0] buffer_data [BUFFER_DEPTH];
  logic [1:0]  buffer_write_pointer;
  logic [1:0]  buffer_read_pointer;
  logic [2:0]  buffer_count;
  logic        buffer_pop;
  logic [3:0]  buffer_demand;

  for (genvar i = 0; i < BUFFER_DEPTH; i++) begin : g_buffer
    trsv_gated_register #(.WIDTH(96)) u_entry (
      .clk         (clk),
      .enable      (input_valid && buffer_write_pointer == i),
      .test_enable (scan_en),
      .d           (input_data),
      .q           (buffer_data[i])
    );
  end

  // Count the beat in the input register and the one taken now, and leave out this cycle's pop,
  // which would put the decode logic in front of nz_ready.
  assign buffer_demand = {1'b0, buffer_count} + {3'd0, input_valid} + {3'd0, input_take};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_write_pointer <= '0;
      buffer_read_pointer <= '0;
      buffer_count <= '0;
      nz_ready <= 1'b0;
    end else begin
      buffer_write_pointer <= buffer_write_pointer + {1'b0, input_valid};
      buffer_read_pointer <= buffer_read_pointer + {1'b0, buffer_pop};
      buffer_count <= buffer_count + {2'd0, input_valid} - {2'd0, buffer_pop};
      nz_ready <= port_rst_n && buffer_demand < 4'(BUFFER_DEPTH);
    end
  end

  // The ready also falls at the edge that samples rst_n low, one cycle ahead of the lane's own
  // reset register, so that no beat is taken at the edge at which the lane enters reset.

  // Decode register
  logic        decode_valid;
  logic [95:0] decode_data;
  logic        decode_consume;
  logic        decode_load;

  assign decode_load = !decode_valid || decode_consume;
  assign buffer_pop = decode_load && buffer_count != 0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decode_valid <= 1'b0;
    end else if (decode_load) begin
      decode_valid <= buffer_count != 0;
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_pop) begin
      decode_data <= buffer_data[buffer_read_pointer];
    end
  end

  // Beat fields
  logic [63:0] value;
  logic [15:0] column;
  logic [8:0]  row;
  logic [2:0]  kind;
  logic        level_last;
  logic [2:0]  reserved;

  assign value = decode_data[63:0];
  assign column = decode_data[79:64];
  assign row = decode_data[88:80];
  assign kind = decode_data[91:89];
  assign level_last = decode_data[92];
  assign reserved = decode_data[95:93];

  // Classify the beat
  logic kind_nz;
  logic kind_closes;
  logic kind_nonzero;
  logic bad_kind;
  logic bad_column;
  logic dropped;

  assign kind_nonzero = kind == KIND_NZ || kind == KIND_NZ_LAST;
  assign kind_nz = kind == KIND_NZ;
  assign kind_closes = kind == KIND_NZ_LAST || kind == KIND_ROW_EMPTY;
  assign bad_kind = kind == KIND_RESERVED || reserved != 3'd0 || (level_last && kind != KIND_LEVEL_END);
  assign bad_column = kind_nonzero && (column[15:12] != 4'd0 || {1'b0, column[11:0]} >= 13'(UNKNOWNS));
  assign dropped = bad_kind && !kind_nonzero && kind != KIND_LEVEL_END;

  // Look up the open rows
  logic [ROW_SLOTS-1:0] open_valid;
  logic [8:0]           open_row [ROW_SLOTS];
  logic [ROW_SLOTS-1:0] row_hit;
  logic                 hit_any;
  logic                 free_any;
  logic                 open_any;
  logic [2:0]           hit_slot;
  logic [2:0]           free_slot;
  logic [2:0]           close_slot;

  // The hit vector is formed as the beat enters the decode register, against the table as this
  // cycle's beat leaves it, which keeps the row comparison out of the pop path.
  logic [ROW_SLOTS-1:0] open_valid_next;
  logic [ROW_SLOTS-1:0] open_allocate;
  logic [ROW_SLOTS-1:0] incoming_hit;
  logic [8:0]           incoming_row;

  assign incoming_row = buffer_data[buffer_read_pointer][88:80];

  // Compare against this beat's row in the free slot, the only one it can take, and apply the late
  // valid mask last.
  for (genvar i = 0; i < ROW_SLOTS; i++) begin : g_match
    logic row_match;

    assign row_match = free_any && free_slot == i ? row == incoming_row : open_row[i] == incoming_row;
    assign incoming_hit[i] = open_valid_next[i] && row_match;
  end

  always_ff @(posedge clk) begin
    if (buffer_pop) begin
      row_hit <= incoming_hit;
    end
  end

  assign hit_any = |row_hit;
  assign free_any = !(&open_valid);
  assign open_any = |open_valid;

  always_comb begin
    hit_slot = '0;
    for (int i = 0; i < ROW_SLOTS; i++) begin
      if (row_hit[i]) begin
        hit_slot = 3'(i);
      end
    end
  end

  always_comb begin
    free_slot = '0;
    for (int i = ROW_SLOTS - 1; i >= 0; i--) begin
      if (!open_valid[i]) begin
        free_slot = 3'(i);
      end
    end
  end

  always_comb begin
    close_slot = '0;
    for (int i = ROW_SLOTS - 1; i >= 0; i--) begin
      if (open_valid[i]) begin
        close_slot = 3'(i);
      end
    end
  end

  // Operation state
  // Loads behind an unreleased barrier wait here, because the gather unit holds only the beats
  // that need a gather or an add, and a load taking effect early would change b, 1/d or x that
  // the level before the barrier still reads.
  logic       active;
  logic [2:0] barrier_count;
  logic       loads_open;

  assign loads_open = barrier_count == 3'd0;

  // Pending LOAD_B
  logic        pair_valid;
  logic [8:0]  pair_row;
  logic [63:0] pair_value;

  // Choose the action for the beat
  logic dispatch;
  logic dispatch_close;
  logic dispatch_barrier;
  logic row_limit;
  logic take_load_b;
  logic take_load_dinv;
  logic take_load_x;

  always_comb begin
    decode_consume = 1'b0;
    dispatch = 1'b0;
    dispatch_close = 1'b0;
    dispatch_barrier = 1'b0;
    row_limit = 1'b0;
    take_load_b = 1'b0;
    take_load_dinv = 1'b0;
    take_load_x = 1'b0;
    if (decode_valid && active) begin
      if (dropped) begin
        decode_consume = 1'b1;
      end else begin
        case (kind)
          KIND_NZ, KIND_NZ_LAST: begin
            if (!hit_any && !free_any) begin
              row_limit = 1'b1;
              decode_consume = 1'b1;
            end else if (beat_space) begin
              dispatch = 1'b1;
              decode_consume = 1'b1;
            end
          end
          KIND_ROW_EMPTY: begin
            if (beat_space) begin
              dispatch = 1'b1;
              decode_consume = 1'b1;
            end
          end
          KIND_LOAD_B: begin
            if (loads_open) begin
              take_load_b = 1'b1;
              decode_consume = 1'b1;
            end
          end
          // A load also waits until every earlier term has left the pipeline, so that b, 1/d and x
          // change in stream order even without a barrier in between.
          KIND_LOAD_DINV: begin
            if (loads_open && terms_idle && !pair_write_valid) begin
              take_load_dinv = 1'b1;
              decode_consume = 1'b1;
            end
          end
          KIND_LOAD_X: begin
            if (loads_open && terms_idle && load_x_space[row[0]]) begin
              take_load_x = 1'b1;
              decode_consume = 1'b1;
            end
          end
          // Close each row still open as by ROW_EMPTY, one a cycle, then pass the barrier
          default: begin
            if (beat_space && open_any) begin
              dispatch = 1'b1;
              dispatch_close = 1'b1;
            end else if (beat_space) begin
              dispatch = 1'b1;
              dispatch_barrier = 1'b1;
              decode_consume = 1'b1;
            end
          end
        endcase
      end
    end
  end

  // Form the beat for the gather unit
  assign beat_valid = dispatch;
  assign beat_barrier = dispatch_barrier;
  assign beat_gather = kind_nonzero && !bad_kind && !bad_column && !dispatch_close;
  assign beat_value = value;
  assign beat_column = column[11:0];
  assign beat_row = dispatch_close ? open_row[close_slot] : row;
  assign beat_first = !dispatch_close && !hit_any;
  assign beat_last = dispatch_close || kind_closes;
  assign beat_level_last = level_last;

  always_comb begin
    if (dispatch_close) begin
      beat_slot = close_slot;
    end else if (hit_any) begin
      beat_slot = hit_slot;
    end else begin
      beat_slot = free_slot;
    end
  end

  // Update the open rows
  // A slot is free again as soon as its row closes here, while the row may still be in flight
  // behind. The accumulator keeps no b or 1/d by slot and a first term never reads the slot's sum,
  // so the new row cannot disturb the old one.
  logic [ROW_SLOTS-1:0] open_release;

  always_comb begin
    open_allocate = '0;
    open_release = '0;
    if (dispatch_close) begin
      open_release[close_slot] = 1'b1;
    end else if (dispatch && hit_any && kind_closes) begin
      open_release[hit_slot] = 1'b1;
    end else if (dispatch && !hit_any && kind_nz) begin
      open_allocate[free_slot] = 1'b1;
    end
  end

  assign open_valid_next = (open_valid & ~open_release) | open_allocate;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_valid <= '0;
    end else begin
      open_valid <= open_valid_next;
    end
  end

  for (genvar i = 0; i < ROW_SLOTS; i++) begin : g_open_row
    always_ff @(posedge clk) begin
      if (open_allocate[i]) begin
        open_row[i] <= row;
      end
    end
  end

  // Track the operation and unreleased barriers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
    end else if (dispatch_barrier && level_last) begin
      active <= 1'b0;
    end else if (release_level && release_finish) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      barrier_count <= '0;
    end else if (dispatch_barrier && !release_level) begin
      barrier_count <= barrier_count + 3'd1;
    end else if (!dispatch_barrier && release_level && barrier_count != 3'd0) begin
      barrier_count <= barrier_count - 3'd1;
    end
  end

  // Pair LOAD_B with LOAD_DINV
  logic pair_broken;

  assign pair_broken = pair_valid && decode_consume && !(take_load_dinv && pair_row == row);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else if (decode_consume) begin
      pair_valid <= take_load_b;
    end
  end

  always_ff @(posedge clk) begin
    if (take_load_b) begin
      pair_row <= row;
      pair_value <= value;
    end
  end

  // Hold the paired write until its bank is free
  logic pair_complete;

  assign pair_complete = take_load_dinv && pair_valid && pair_row == row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_write_valid <= 1'b0;
    end else if (pair_complete) begin
      pair_write_valid <= 1'b1;
    end else if (pair_write_done) begin
      pair_write_valid <= 1'b0;
    end
  end

  trsv_gated_register #(.WIDTH(137)) u_pair_write (
    .clk         (clk),
    .enable      (pair_complete),
    .test_enable (scan_en),
    .d           ({row, value, pair_value}),
    .q           ({pair_write_row, pair_write_data})
  );

  // Send LOAD_X to the write queue
  assign load_x_valid = take_load_x;
  assign load_x_row = row;
  assign load_x_data = value;

  // Report malformed beats
  assign error_bad_kind = decode_consume && bad_kind;
  assign error_bad_column = decode_consume && bad_column;
  assign error_bad_pair = pair_broken || (take_load_dinv && !pair_valid);
  assign error_row_limit = row_limit;
  assign error_row_open = dispatch_close;

  // Checks
  a_buffer_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !assert_armed)
    !input_valid || buffer_count != 3'(BUFFER_DEPTH) || buffer_pop);
  a_barrier_count: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !assert_armed)
    barrier_count < 3'd4);

endmodule
