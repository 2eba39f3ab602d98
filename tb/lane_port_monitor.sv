// Lane port monitor

`timescale 1ns / 1ps

package lane_port_monitor_pkg;

  localparam int MAX_LANES = 16;
  localparam int HISTORY = 64;
  localparam int TAGS = 16;
  localparam int CREDITS = 8;
  localparam int LOCAL_ROWS = 512;

  // Edges counted from the request's registration at gq_ (edge 0)
  localparam int GRANT_EDGE = 2;
  localparam int RESPONSE_EDGE = 8;
  localparam int ROUND_TRIP = 9;
  localparam int ROUND_TRIP_LIMIT = 11;
  localparam int GRANT_TO_RESPONSE = RESPONSE_EDGE - GRANT_EDGE;

  // Edges counted from the level's last lv_done register
  localparam int RELEASE_GAP = 8;

  // A request is judged this many edges after its registration, when every response that can
  // bear on it has been seen
  localparam int JUDGE_AFTER = ROUND_TRIP_LIMIT + 2;
  localparam int RESPONSE_TIMEOUT = 2000;
  localparam int REPORT_LIMIT = 10;

  // Lane ports as they stand after one rising edge
  typedef struct {
    longint      edge_number;
    logic        rst_n;
    logic        nz_take;
    logic [95:0] nz_data;
    logic        gq_valid;
    logic [2:0]  gq_lane;
    logic        gq_bank;
    logic [7:0]  gq_addr;
    logic [3:0]  gq_tag;
    logic        gq_credit;
    logic [1:0]  gs_valid;
    logic [15:0] gs_addr;
    logic [1:0]  gs_write_wait;
    logic        gr_valid;
    logic [3:0]  gr_tag;
    logic        lv_done;
    logic        lv_release;
    logic        lv_finish;
  } port_sample_t;

  // Each lane's monitor writes only its own row, and the checker reads a row one edge later
  port_sample_t samples [MAX_LANES][HISTORY];
  bit present [MAX_LANES];

  // Take the lane index from the instance path (g_lane[N] in the RTL and the netlists)
  function automatic int lane_from_path(string path);
    for (int i = path.len() - 8; i >= 0; i--) begin
      if (path.substr(i, i + 6) == "g_lane[") begin
        int value;
        int digits;
        value = 0;
        digits = 0;
        for (int j = i + 7; j < path.len() && path[j] >= "0" && path[j] <= "9"; j++) begin
          value = value * 10 + (path[j] - "0");
          digits++;
        end
        return digits > 0 ? value : -1;
      end
    end
    return -1;
  endfunction

  class gather_request;
    int     source;
    int     target;
    int     bank;
    int     addr;
    int     tag;
    longint request_edge;
    longint response_edge = -1;

    function int bank_id();
      return 2 * target + bank;
    endfunction

    // Tell whether the request was still ungranted at an edge, taking a response at gr_ to
    // mean a grant GRANT_TO_RESPONSE edges before it
    function bit waiting_at(longint grant_edge);
      return response_edge < 0 || response_edge - GRANT_TO_RESPONSE >= grant_edge;
    endfunction

    function string text();
      return $sformatf("lane %0d tag %0d to lane %0d bank %0d word %0d at edge %0d", source, tag, target, bank,
                       addr, request_edge);
    endfunction
  endclass

  class lane_state;
    bit            active;
    int            quiet_edges;
    gather_request by_tag [TAGS];
    gather_request sent [$];
    int            credits_out;
    longint        done_edge [$];
    int            release_count;
    int            barrier_beats;
    int            beat_after;
    longint        next_beat_edge [int];
    bit            next_beat_gathers [int];
    int            await_barrier = -1;
    bit            await_waiting;
    bit            await_reported;
    logic [1:0]    read_valid [HISTORY];
    logic [15:0]   read_addr [HISTORY];
    logic [1:0]    write_wait [HISTORY];
    longint        history_edge [HISTORY];

    function new();
      beat_after = -1;
      for (int i = 0; i < HISTORY; i++) begin
        history_edge[i] = -1;
      end
    endfunction
  endclass

  class lane_port_checker;
    lane_state     lanes [MAX_LANES];
    int            lane_count;
    gather_request bank_queue [2 * MAX_LANES][$];
    gather_request to_judge [$];
    longint        level_done [int];
    bit            level_checked [int];
    bit            started;

    // Counts and extremes for the summary
    int     errors [string];
    int     levels;
    int     waiting_gaps;
    int     gap_min = 1 << 30;
    int     gap_max = -1;
    int     any_gap_min = 1 << 30;
    int     any_gap_max = -1;
    int     gathers;
    int     all_trip_max = -1;
    int     free_gathers;
    int     trip_min = 1 << 30;
    int     trip_max = -1;
    int     trip_count [int];
    int     second_grants;
    int     second_trip_max = -1;

    function new();
      for (int lane = 0; lane < MAX_LANES; lane++) begin
        lanes[lane] = new();
      end
    endfunction

    function void fail(string kind, string message);
      if (!errors.exists(kind)) begin
        errors[kind] = 0;
      end
      errors[kind]++;
      if (errors[kind] <= REPORT_LIMIT) begin
        $error("lane ports, %s: %s", kind, message);
      end
    endfunction

    // Forget everything in flight, as a core reset does
    function void clear();
      for (int lane = 0; lane < MAX_LANES; lane++) begin
        lanes[lane] = new();
      end
      for (int bank = 0; bank < 2 * MAX_LANES; bank++) begin
        bank_queue[bank].delete();
      end
      to_judge.delete();
      level_done.delete();
      level_checked.delete();
    endfunction

    function void step(longint edge_number);
      port_sample_t ports [MAX_LANES];
      bit any_reset;

      // Count the lanes once
      if (!started) begin
        lane_count = 0;
        for (int lane = 0; lane < MAX_LANES; lane++) begin
          if (present[lane]) begin
            if (lane != lane_count) begin
              fail("setup", $sformatf("no monitor in lane %0d", lane_count));
            end
            lane_count++;
          end
        end
        started = 1'b1;
      end

      // Read this edge's samples
      any_reset = 1'b0;
      for (int lane = 0; lane < lane_count; lane++) begin
        ports[lane] = samples[lane][edge_number % HISTORY];
        if (ports[lane].edge_number != edge_number) begin
          fail("setup", $sformatf("lane %0d has no sample of edge %0d", lane, edge_number));
          return;
        end
        if (ports[lane].rst_n !== 1'b1) begin
          any_reset = 1'b1;
        end
      end

      // Start over at each reset, and wait for the lane registers to leave it
      if (any_reset) begin
        clear();
        return;
      end
      for (int lane = 0; lane < lane_count; lane++) begin
        if (!lanes[lane].active) begin
          lanes[lane].quiet_edges++;
          lanes[lane].active = lanes[lane].quiet_edges > 3;
        end
      end
      if (!lanes[0].active) begin
        return;
      end

      for (int lane = 0; lane < lane_count; lane++) begin
        check_known(lane, ports[lane], edge_number);
        take_beat(lane, ports[lane], edge_number);
        take_done(lane, ports[lane], edge_number);
        take_request(lane, ports[lane], edge_number);
        take_credit(lane, ports[lane], edge_number);
        take_response(lane, ports[lane], edge_number);
        keep_service(lane, ports[lane], edge_number);
      end

      // Releases last, since a release registered by the lane at the next edge cannot cover a
      // request registered at this one
      for (int lane = 0; lane < lane_count; lane++) begin
        take_release(lane, ports[lane], edge_number);
      end

      check_release_timeout(edge_number);
      while (to_judge.size() > 0 && to_judge[0].request_edge + JUDGE_AFTER <= edge_number) begin
        judge(to_judge.pop_front());
      end
      if (edge_number % 256 == 0) begin
        check_response_timeout(edge_number);
      end
    endfunction

    function void check_known(int lane, port_sample_t ports, longint edge_number);
      if ($isunknown({ports.nz_take, ports.gq_valid, ports.gq_credit, ports.gs_valid, ports.gs_write_wait,
                      ports.gr_valid, ports.lv_done, ports.lv_release})) begin
        fail("unknown", $sformatf("lane %0d: a valid, credit, wait or level port is unknown after edge %0d", lane,
                                  edge_number));
      end
    endfunction

    // Note the first beat behind each LEVEL_END, taken at the next edge
    function void take_beat(int lane, port_sample_t ports, longint edge_number);
      lane_state state;
      logic [2:0] kind;
      logic [15:0] column;
      bit gathers;
      state = lanes[lane];
      if (ports.nz_take !== 1'b1) begin
        return;
      end
      kind = ports.nz_data[91:89];
      column = ports.nz_data[79:64];
      gathers = kind <= 3'd1 && ports.nz_data[95:92] == 4'd0 && column[15:12] == 4'd0 &&
                int'(column) < LOCAL_ROWS * lane_count;
      if (state.beat_after >= 0) begin
        state.next_beat_edge[state.beat_after] = edge_number + 1;
        state.next_beat_gathers[state.beat_after] = gathers;
        state.beat_after = -1;
      end
      if (kind == 3'd6) begin
        state.beat_after = state.barrier_beats;
        state.barrier_beats++;
      end
    endfunction

    function void take_done(int lane, port_sample_t ports, longint edge_number);
      lane_state state;
      state = lanes[lane];
      if (ports.lv_done !== 1'b1) begin
        return;
      end
      if (state.done_edge.size() >= state.barrier_beats) begin
        fail("release", $sformatf("lane %0d: lv_done at edge %0d for barrier %0d, but only %0d LEVEL_END taken",
                                  lane, edge_number, state.done_edge.size(), state.barrier_beats));
      end
      state.await_barrier = state.done_edge.size();
      state.await_waiting = 1'b0;
      state.await_reported = 1'b0;
      state.done_edge.push_back(edge_number);
    endfunction

    function void take_request(int lane, port_sample_t ports, longint edge_number);
      lane_state state;
      gather_request request;
      state = lanes[lane];
      if (ports.gq_valid !== 1'b1) begin
        return;
      end

      // Judge the first gather behind a barrier
      if (state.await_barrier >= 0) begin
        int barrier;
        barrier = state.await_barrier;
        state.await_barrier = -1;
        if (state.release_count <= barrier) begin
          fail("release", $sformatf("lane %0d: gather at edge %0d behind barrier %0d before its release", lane,
                                    edge_number, barrier));
        end else begin
          int gap;
          gap = int'(edge_number - level_done[barrier]);
          any_gap_min = gap < any_gap_min ? gap : any_gap_min;
          any_gap_max = gap > any_gap_max ? gap : any_gap_max;
          if (gap < RELEASE_GAP) begin
            fail("release", $sformatf("lane %0d: first gather behind barrier %0d at edge %0d, %0d edges after the last lv_done, below %0d",
                                      lane, barrier, edge_number, gap, RELEASE_GAP));
          end
          if (state.await_waiting) begin
            waiting_gaps++;
            gap_min = gap < gap_min ? gap : gap_min;
            gap_max = gap > gap_max ? gap : gap_max;
            if (!level_checked.exists(barrier)) begin
              level_checked[barrier] = 1'b1;
              levels++;
            end
            if (gap != RELEASE_GAP && !state.await_reported) begin
              fail("release gap", $sformatf("lane %0d: waiting gather behind barrier %0d registered at edge %0d, %0d edges after the last lv_done at edge %0d, not %0d",
                                            lane, barrier, edge_number, gap, level_done[barrier], RELEASE_GAP));
            end
          end
        end
      end

      // Enter the request
      if (state.by_tag[ports.gq_tag] != null) begin
        fail("gather", $sformatf("lane %0d: tag %0d sent at edge %0d while %s is unanswered", lane, ports.gq_tag,
                                 edge_number, state.by_tag[ports.gq_tag].text()));
      end
      if (int'(ports.gq_lane) >= lane_count) begin
        fail("gather", $sformatf("lane %0d: request to lane %0d at edge %0d", lane, ports.gq_lane, edge_number));
        return;
      end
      state.credits_out++;
      if (state.credits_out > CREDITS) begin
        fail("gather", $sformatf("lane %0d: request at edge %0d without a credit", lane, edge_number));
      end
      request = new();
      request.source = lane;
      request.target = ports.gq_lane;
      request.bank = ports.gq_bank;
      request.addr = ports.gq_addr;
      request.tag = ports.gq_tag;
      request.request_edge = edge_number;
      state.by_tag[request.tag] = request;
      state.sent.push_back(request);
      bank_queue[request.bank_id()].push_back(request);
      to_judge.push_back(request);
      gathers++;
    endfunction

    function void take_credit(int lane, port_sample_t ports, longint edge_number);
      if (ports.gq_credit === 1'b1) begin
        lanes[lane].credits_out--;
        if (lanes[lane].credits_out < 0) begin
          fail("gather", $sformatf("lane %0d: credit at edge %0d with none out", lane, edge_number));
          lanes[lane].credits_out = 0;
        end
      end
    endfunction

    // Match the response, registered by the lane at the next edge, by its tag
    function void take_response(int lane, port_sample_t ports, longint edge_number);
      lane_state state;
      gather_request request;
      longint grant;
      int slot;
      int trip;
      state = lanes[lane];
      if (ports.gr_valid !== 1'b1) begin
        return;
      end
      request = state.by_tag[ports.gr_tag];
      if (request == null) begin
        fail("gather", $sformatf("lane %0d: response with tag %0d at edge %0d matches no request", lane, ports.gr_tag,
                                 edge_number + 1));
        return;
      end
      state.by_tag[ports.gr_tag] = null;
      request.response_edge = edge_number + 1;
      trip = int'(request.response_edge - request.request_edge) + 1;
      all_trip_max = trip > all_trip_max ? trip : all_trip_max;

      // See the grant as a read of the target bank
      grant = request.response_edge - GRANT_TO_RESPONSE;
      slot = int'(grant % HISTORY);
      if (lanes[request.target].history_edge[slot] != grant ||
          lanes[request.target].read_valid[slot][request.bank] !== 1'b1 ||
          lanes[request.target].read_addr[slot][8 * request.bank +: 8] !== 8'(request.addr)) begin
        fail("gather", $sformatf("%s: response at edge %0d, but the bank shows no read of the word at edge %0d",
                                 request.text(), request.response_edge, grant));
      end
    endfunction

    function void keep_service(int lane, port_sample_t ports, longint edge_number);
      int slot;
      slot = int'(edge_number % HISTORY);
      lanes[lane].history_edge[slot] = edge_number;
      lanes[lane].read_valid[slot] = ports.gs_valid;
      lanes[lane].read_addr[slot] = ports.gs_addr;
      lanes[lane].write_wait[slot] = ports.gs_write_wait;
    endfunction

    // Take a release, registered by the lane at the next edge
    function void take_release(int lane, port_sample_t ports, longint edge_number);
      lane_state state;
      int barrier;
      longint last_done;
      state = lanes[lane];
      if (ports.lv_release !== 1'b1) begin
        return;
      end
      barrier = state.release_count;
      state.release_count++;

      // Find the level's last lv_done over all lanes
      if (!level_done.exists(barrier)) begin
        last_done = -1;
        for (int other = 0; other < lane_count; other++) begin
          if (lanes[other].done_edge.size() <= barrier) begin
            fail("release", $sformatf("barrier %0d released to lane %0d at edge %0d before lane %0d completed it",
                                      barrier, lane, edge_number + 1, other));
          end else if (lanes[other].done_edge[barrier] > last_done) begin
            last_done = lanes[other].done_edge[barrier];
          end
        end
        level_done[barrier] = last_done;
      end
      if (state.await_barrier != barrier) begin
        return;
      end

      // The operation's last barrier has no next level
      if (ports.lv_finish === 1'b1) begin
        state.await_barrier = -1;
        return;
      end

      // A lane's next gather is waiting when the first beat behind the LEVEL_END needs a gather,
      // was taken at nz_ by the level's last lv_done and finds a credit
      state.await_waiting = state.next_beat_gathers.exists(barrier) && state.next_beat_gathers[barrier] &&
                            state.next_beat_edge[barrier] <= level_done[barrier] && state.credits_out < CREDITS;
    endfunction

    function void check_release_timeout(longint edge_number);
      for (int lane = 0; lane < lane_count; lane++) begin
        lane_state state;
        state = lanes[lane];
        if (state.await_barrier >= 0 && state.await_waiting && !state.await_reported &&
            edge_number >= level_done[state.await_barrier] + RELEASE_GAP) begin
          fail("release gap", $sformatf("lane %0d: waiting gather behind barrier %0d not registered by edge %0d, %0d edges after the last lv_done at edge %0d",
                                        lane, state.await_barrier, edge_number, RELEASE_GAP,
                                        level_done[state.await_barrier]));
          state.await_reported = 1'b1;
        end
      end
    endfunction

    function void check_response_timeout(longint edge_number);
      for (int lane = 0; lane < lane_count; lane++) begin
        for (int tag = 0; tag < TAGS; tag++) begin
          gather_request request;
          request = lanes[lane].by_tag[tag];
          if (request != null && edge_number - request.request_edge > RESPONSE_TIMEOUT) begin
            fail("gather", $sformatf("%s: no response by edge %0d", request.text(), edge_number));
            lanes[lane].by_tag[tag] = null;
          end
        end
      end
    endfunction

    // Classify a request from what all lane ports showed around its grant
    function void judge(gather_request request);
      longint start;
      longint grant;
      int bank;
      bit bank_taken;
      bit write_waiting;
      gather_request older [$];
      int trip;
      start = request.request_edge;
      grant = start + GRANT_EDGE;
      bank = request.bank_id();

      // Another request for the bank, queued by the request's own edge and not granted before its grant
      bank_taken = 1'b0;
      for (int i = 0; i < bank_queue[bank].size(); i++) begin
        gather_request other;
        other = bank_queue[bank][i];
        if (other != request && other.request_edge <= start && other.waiting_at(grant)) begin
          bank_taken = 1'b1;
        end
      end

      // A local write waiting for the bank while the crossbar decides
      write_waiting = 1'b0;
      for (longint edge_number = start; edge_number < grant; edge_number++) begin
        int slot;
        slot = int'(edge_number % HISTORY);
        if (lanes[request.target].history_edge[slot] != edge_number ||
            lanes[request.target].write_wait[slot][request.bank] !== 1'b0) begin
          write_waiting = 1'b1;
        end
      end

      // Older requests of the lane still ungranted
      for (int i = 0; i < lanes[request.source].sent.size(); i++) begin
        gather_request other;
        other = lanes[request.source].sent[i];
        if (other.request_edge < start && other.waiting_at(grant)) begin
          older.push_back(other);
        end
      end

      trip = request.response_edge < 0 ? -1 : int'(request.response_edge - start) + 1;
      if (!bank_taken && !write_waiting && older.size() == 0) begin
        free_gathers++;
        if (trip < 0) begin
          fail("round trip", $sformatf("conflict-free %s: no response by edge %0d, limit %0d", request.text(),
                                       start + JUDGE_AFTER, ROUND_TRIP_LIMIT));
        end else begin
          trip_min = trip < trip_min ? trip : trip_min;
          trip_max = trip > trip_max ? trip : trip_max;
          if (!trip_count.exists(trip)) begin
            trip_count[trip] = 0;
          end
          trip_count[trip]++;
          if (trip > ROUND_TRIP_LIMIT) begin
            fail("round trip", $sformatf("conflict-free %s: round trip %0d, limit %0d", request.text(), trip,
                                         ROUND_TRIP_LIMIT));
          end
        end
      end else if (!bank_taken && !write_waiting && older.size() == 1 && older[0].waiting_at(grant + 1)) begin
        second_grants++;
        second_trip_max = trip > second_trip_max ? trip : second_trip_max;
        if (request.response_edge != start + RESPONSE_EDGE) begin
          fail("second oldest", $sformatf("%s, second oldest with its bank free: response at edge %0d, not %0d, while %s waits",
                                          request.text(), request.response_edge < 0 ? -1 : request.response_edge - start,
                                          RESPONSE_EDGE, older[0].text()));
        end
      end

      prune(lanes[request.source].sent, grant);
      prune(bank_queue[bank], grant);
    endfunction

    // Drop the oldest requests once granted before the grant now judged, which no later request
    // can wait behind
    function void prune(ref gather_request requests [$], longint grant);
      while (requests.size() > 0 && !requests[0].waiting_at(grant)) begin
        void'(requests.pop_front());
      end
    endfunction

    function void summary();
      string trips;
      int error_count;
      trips = "";
      foreach (trip_count[trip]) begin
        trips = {trips, $sformatf(" %0d:%0d", trip, trip_count[trip])};
      end
      error_count = 0;
      foreach (errors[kind]) begin
        error_count += errors[kind];
      end
      $display("lane ports: %0d lanes, %0d levels, %0d release gaps of waiting lanes %0d to %0d (first gathers of any lane %0d to %0d)",
               lane_count, levels, waiting_gaps, gap_max < 0 ? 0 : gap_min, gap_max,
               any_gap_max < 0 ? 0 : any_gap_min, any_gap_max);
      $display("lane ports: %0d gathers up to %0d cycles, %0d conflict-free at %0d to %0d against %0d, limit %0d (cycles:count%s), %0d second-oldest at up to %0d",
               gathers, all_trip_max, free_gathers, trip_max < 0 ? 0 : trip_min, trip_max, ROUND_TRIP, ROUND_TRIP_LIMIT,
               trips, second_grants, second_trip_max);
      foreach (errors[kind]) begin
        $display("lane ports: %0d %s errors", errors[kind], kind);
      end
      if (levels == 0 || free_gathers == 0) begin
        $error("lane ports: nothing checked (%0d levels, %0d conflict-free gathers)", levels, free_gathers);
        error_count++;
      end
      $display("LANE PORTS %s", error_count == 0 ? "PASS" : "FAIL");
    endfunction
  endclass

  lane_port_checker port_checker;

endpackage

module lane_port_monitor (
  input logic        clk,
  input logic        rst_n,
  input logic        nz_valid,
  input logic        nz_ready,
  input logic [95:0] nz_data,
  input logic        gq_valid,
  input logic [2:0]  gq_lane,
  input logic        gq_bank,
  input logic [7:0]  gq_addr,
  input logic [3:0]  gq_tag,
  input logic        gq_credit,
  input logic [1:0]  gs_valid,
  input logic [15:0] gs_addr,
  input logic [1:0]  gs_write_wait,
  input logic        gr_valid,
  input logic [3:0]  gr_tag,
  input logic        lv_done,
  input logic        lv_release,
  input logic        lv_finish
);

  import lane_port_monitor_pkg::*;

  int lane = -1;
  longint edge_number = 0;

  initial begin
    lane = lane_from_path($sformatf("%m"));
    if (lane < 0 || lane >= MAX_LANES) begin
      $fatal(1, "lane ports: no lane index in %m");
    end
    present[lane] = 1'b1;
    $display("lane ports: lane %0d monitored in %m", lane);
    if (lane == 0) begin
      port_checker = new();
    end
  end

  // Judge the previous edge's samples of all lanes in lane 0's monitor
  always @(posedge clk) begin
    edge_number++;
    if (lane == 0 && edge_number > 1) begin
      port_checker.step(edge_number - 1);
    end
  end

  // Sample at the falling edge, when the ports have settled in a zero-delay netlist too
  always @(negedge clk) begin
    port_sample_t ports;
    ports.edge_number = edge_number;
    ports.rst_n = rst_n;
    ports.nz_take = nz_valid & nz_ready;
    ports.nz_data = nz_data;
    ports.gq_valid = gq_valid;
    ports.gq_lane = gq_lane;
    ports.gq_bank = gq_bank;
    ports.gq_addr = gq_addr;
    ports.gq_tag = gq_tag;
    ports.gq_credit = gq_credit;
    ports.gs_valid = gs_valid;
    ports.gs_addr = gs_addr;
    ports.gs_write_wait = gs_write_wait;
    ports.gr_valid = gr_valid;
    ports.gr_tag = gr_tag;
    ports.lv_done = lv_done;
    ports.lv_release = lv_release;
    ports.lv_finish = lv_finish;
    if (lane >= 0) begin
      samples[lane][edge_number % HISTORY] = ports;
    end
  end

  final begin
    if (lane == 0) begin
      port_checker.summary();
    end else if (lane < 0) begin
      $error("lane ports: the monitor in %m never started");
    end
  end

endmodule
