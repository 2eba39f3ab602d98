// Gather crossbar

module trsv_xbar
  import trsv_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // Requests from the lanes
  input  logic [LANES-1:0]            gq_valid,
  input  logic [LANES-1:0][2:0]       gq_lane,
  input  logic [LANES-1:0]            gq_bank,
  input  logic [LANES-1:0][7:0]       gq_addr,
  input  logic [LANES-1:0][3:0]       gq_tag,
  output logic [LANES-1:0]            gq_credit,

  // Bank service
  output logic [2*LANES-1:0]          gs_valid,
  output logic [2*LANES-1:0][7:0]     gs_addr,
  input  logic [2*LANES-1:0][63:0]    gs_data,
  input  logic [2*LANES-1:0]          gs_write_wait,

  // Responses to the lanes
  output logic [LANES-1:0]            gr_valid,
  output logic [LANES-1:0][3:0]       gr_tag,
  output logic [LANES-1:0][63:0]      gr_data
);

  // Arm the checks
  logic assert_armed;

  trsv_assert_arm u_assert_arm (
    .clk   (clk),
    .rst_n (rst_n),
    .armed (assert_armed)
  );

  localparam int BANKS = 2 * LANES;

  // Edges from the grant register (edge 2) to the target's gs_data
  // register (edge 5)
  localparam int SERVICE_CYCLES = 3;

  // Queue entry: target bank, word, tag
  typedef struct packed {
    logic [3:0] target;
    logic [7:0] addr;
    logic [3:0] tag;
  } entry_t;

  // Grant record that follows a request to its response
  typedef struct packed {
    logic [3:0] target;
    logic [3:0] tag;
  } ticket_t;

  entry_t  [LANES-1:0]            arriving;
  logic    [LANES-1:0]            first_valid;
  entry_t  [LANES-1:0]            first;
  logic    [LANES-1:0]            second_valid;
  entry_t  [LANES-1:0]            second;
  logic    [LANES-1:0][BANKS-1:0] first_hit;
  logic    [LANES-1:0][BANKS-1:0] second_hit;
  logic    [LANES-1:0]            got_first;
  logic    [LANES-1:0]            got_second;
  logic    [LANES-1:0]            pop_first;
  logic    [LANES-1:0]            pop_second;
  logic    [BANKS-1:0]            used;
  logic    [BANKS-1:0][7:0]       granted_addr;
  logic    [LANES-1:0]            granted;
  logic    [LANES-1:0]            granted_due;
  ticket_t [LANES-1:0]            ticket;
  ticket_t [LANES-1:0]            ticket_due;
  logic    [LANES-1:0][63:0]      selected_data;
  logic    [BANKS-1:0]            wait_q;
  logic    [BANKS-1:0][1:0]       wait_phase;
  logic    [BANKS-1:0]            blocked;
  logic    [LANES-1:0]            response_valid;
  logic    [LANES-1:0][3:0]       response_tag;
  logic    [LANES-1:0][63:0]      response_data;

  // Input queues
  for (genvar lane = 0; lane < LANES; lane++) begin : g_queue
    assign arriving[lane] = '{target: {gq_lane[lane], gq_bank[lane]}, addr: gq_addr[lane], tag: gq_tag[lane]};

    trsv_xbar_queue #(.WIDTH($bits(entry_t)), .DEPTH(QUEUE_DEPTH)) u_queue (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .push         (gq_valid[lane]),
      .push_entry   (arriving[lane]),
      .first_valid  (first_valid[lane]),
      .first_entry  (first[lane]),
      .second_valid (second_valid[lane]),
      .second_entry (second[lane]),
      .pop_first    (pop_first[lane]),
      .pop_second   (pop_second[lane]),
      .credit       (gq_credit[lane])
    );
  end

  // Free a bank one cycle in four for a waiting local write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_q <= '0;
      wait_phase <= '0;
    end else begin
      wait_q <= gs_write_wait;
      for (int b = 0; b < BANKS; b++) begin
        wait_phase[b] <= wait_q[b] ? wait_phase[b] + 2'd1 : 2'd0;
      end
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      blocked[b] = wait_q[b] && wait_phase[b] == 2'd0;
    end
  end

  // Offer the oldest two entries of each queue, in two steps
  // Each bank first grants one of the oldest entries that ask for it. A bank that no oldest entry
  // asks for then grants one of the second entries of the lanes still without a grant. Each lane
  // asks for one bank in each step, so every grant is kept, and a bank stays idle only when no
  // lane that could take it asks for it.
  logic [BANKS-1:0][LANES-1:0] first_request;
  logic [BANKS-1:0][LANES-1:0] first_grant;
  logic [BANKS-1:0][LANES-1:0] second_request;
  logic [BANKS-1:0][LANES-1:0] second_grant;
  logic [BANKS-1:0]            first_asked;
  logic [BANKS-1:0]            first_used;
  logic [BANKS-1:0]            second_used;
  logic [LANES-1:0]            won_first;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int l = 0; l < LANES; l++) begin
        first_hit[l][b] = first_valid[l] && first[l].target == 4'(b);
        second_hit[l][b] = second_valid[l] && second[l].target == 4'(b);
        first_request[b][l] = first_hit[l][b] && !blocked[b];
      end
      first_asked[b] = |first_request[b];
    end
  end

  // Grant the oldest entries
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_first
    trsv_round_robin #(.WIDTH(LANES)) u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (first_request[bank]),
      .advance (first_used[bank]),
      .grant   (first_grant[bank])
    );
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      won_first[l] = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        won_first[l] = won_first[l] || first_grant[b][l];
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      first_used[b] = first_asked[b];
      for (int l = 0; l < LANES; l++) begin
        second_request[b][l] = second_hit[l][b] && !blocked[b] && !first_asked[b] && !won_first[l];
      end
    end
  end

  // Grant the second entries to the banks left
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_second
    trsv_round_robin #(.WIDTH(LANES)) u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (second_request[bank]),
      .advance (second_used[bank]),
      .grant   (second_grant[bank])
    );
  end

  // Take each lane's grant
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      second_used[b] = |second_request[b];
      used[b] = first_used[b] || second_used[b];
    end
    for (int l = 0; l < LANES; l++) begin
      got_first[l] = won_first[l];
      got_second[l] = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        got_second[l] = got_second[l] || second_grant[b][l];
      end
      pop_first[l] = got_first[l];
      pop_second[l] = got_second[l];
      granted[l] = got_first[l] || got_second[l];
      ticket[l].target = got_first[l] ? first[l].target : second[l].target;
      ticket[l].tag = got_first[l] ? first[l].tag : second[l].tag;
    end
  end

  // Address of each bank's grant
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      granted_addr[b] = '0;
      for (int l = 0; l < LANES; l++) begin
        if (first_grant[b][l]) begin
          granted_addr[b] = granted_addr[b] | first[l].addr;
        end
        if (second_grant[b][l]) begin
          granted_addr[b] = granted_addr[b] | second[l].addr;
        end
      end
    end
  end

  // Register toward the target
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gs_valid <= '0;
    end else begin
      gs_valid <= used;
    end
  end

  always_ff @(posedge clk) begin
    gs_addr <= granted_addr;
  end

  // Carry each grant to its response
  trsv_pipe #(.WIDTH(LANES), .DEPTH(1 + SERVICE_CYCLES), .RESET(1'b1)) u_granted (
    .clk   (clk),
    .rst_n (rst_n),
    .in    (granted),
    .out   (granted_due)
  );

  trsv_pipe #(.WIDTH(LANES * $bits(ticket_t)), .DEPTH(1 + SERVICE_CYCLES), .RESET(1'b0)) u_tickets (
    .clk   (clk),
    .rst_n (1'b1),
    .in    (ticket),
    .out   (ticket_due)
  );

  // Select the target bank's read data for each source
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      selected_data[l] = '0;
      for (int b = 0; b < BANKS; b++) begin
        if (ticket_due[l].target == 4'(b)) begin
          selected_data[l] = gs_data[b];
        end
      end
    end
  end

  // Response register, then registered toward the source
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= '0;
      gr_valid <= '0;
    end else begin
      response_valid <= granted_due;
      gr_valid <= response_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      response_tag[l] <= ticket_due[l].tag;
      response_data[l] <= selected_data[l];
    end
    gr_tag <= response_tag;
    gr_data <= response_data;
  end

  // Match every used bank to exactly one ticket
  logic [BANKS-1:0][LANES-1:0] ticket_hit;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int l = 0; l < LANES; l++) begin
        ticket_hit[b][l] = granted[l] && ticket[l].target == 4'(b);
      end
    end
  end

  // Lanes without a grant that offer an entry to each free bank
  logic [BANKS-1:0][LANES-1:0] left_waiting;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int l = 0; l < LANES; l++) begin
        left_waiting[b][l] = !granted[l] && !blocked[b] && (first_hit[l][b] || second_hit[l][b]);
      end
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank_check
    // A bank is left idle only when no lane without a grant offers it an entry
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !assert_armed) used[bank] || !(|left_waiting[bank]));

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !assert_armed) $onehot0(ticket_hit[bank]) && (|ticket_hit[bank]) == used[bank]);

    // A blocked bank is never granted
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !assert_armed) blocked[bank] |=> !gs_valid[bank]);
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_check
    // Requests name a lane that exists
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !assert_armed) gq_valid[lane] |-> 32'(gq_lane[lane]) < LANES);

    // Response at the source's gr_ port at edge 7, five edges after the grant
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !assert_armed) gr_valid[lane] == $past(granted[lane], 6));
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !assert_armed) gr_valid[lane] |-> gr_tag[lane] == $past(ticket[lane].tag, 6));
  end

endmodule
