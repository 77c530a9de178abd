module tillite_l1_tb;

  import l1_bench_pkg::*;
  import l1_reference_model_pkg::*;
  import l1_l2_model_pkg::*;

  localparam int SETTLE_CYCLES = 10;           // last fill beat to the last write in its bank
  localparam int STALL_LIMIT = 20000;
  localparam int SWEEP_SETS = 64;
  localparam int SCAN_ACCESS_LIMIT = 40;       // core_clk cycles for one register access in scan_mode

  typedef enum int {
    TRAFFIC_NONE,
    TRAFFIC_POOL,
    TRAFFIC_RICH,
    TRAFFIC_PAIRS,
    TRAFFIC_TIE,
    TRAFFIC_RESIDENT
  } traffic_t;

  typedef struct {
    logic [1:0] op;
    logic [39:0] address;
    int gap;
    int label;
    bit free_status;
    bit ignore_locks;
    int quota;                                 // tie window quota that the item uses
  } request_item_t;

  typedef struct {
    bit valid;
    bit lost;
    bit exact;
    bit modelled;
    longint serial;
    logic [1:0] op;
    logic [39:0] address;
    longint sent_cycle;
    int label;
    bit expected_valid;
    logic [1:0] expected_status;
  } outstanding_t;

  typedef struct {
    int bank;
    int set;
    logic [32:0] line;
    longint requester;
    int port;
    logic [7:0] id;
    bit beats_done;
    longint last_beat_cycle;
    bit answered;
    longint answer_cycle;
  } fill_track_t;

  // CLOCK, RESETS AND TEST PINS
  real period_ns = 1.0;
  logic core_clk = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_axi_n = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'h00;
  wire [7:0] scan_out;

  // REQUEST AND RESPONSE PINS
  logic req_valid [4];
  logic [39:0] req_addr [4];
  logic [7:0] req_id [4];
  logic [1:0] req_op [4];
  wire req_ready [4];
  wire rsp_valid [4];
  wire [255:0] rsp_data [4];
  wire [7:0] rsp_id [4];
  wire [1:0] rsp_status [4];
  logic rsp_ready [4];

  // L2 PINS
  wire miss_valid;
  wire [32:0] miss_line;
  wire [3:0] miss_id;
  logic miss_ready = 1'b0;
  logic fill_valid = 1'b0;
  logic [3:0] fill_id = 4'h0;
  logic [255:0] fill_data = '0;
  wire fill_ready;

  // AXI4-LITE PINS
  wire axi_aclken;
  wire axi_awvalid;
  wire axi_awready;
  wire [7:0] axi_awaddr;
  wire axi_wvalid;
  wire axi_wready;
  wire [31:0] axi_wdata;
  wire [3:0] axi_wstrb;
  wire axi_bvalid;
  wire axi_bready;
  wire [1:0] axi_bresp;
  wire axi_arvalid;
  wire axi_arready;
  wire [7:0] axi_araddr;
  wire axi_rvalid;
  wire axi_rready;
  wire [31:0] axi_rdata;
  wire [1:0] axi_rresp;

  tillite_l1 dut (
    .core_clk(core_clk),
    .rst_core_n(rst_core_n),
    .rst_axi_n(rst_axi_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .req0_valid(req_valid[0]),
    .req0_addr(req_addr[0]),
    .req0_id(req_id[0]),
    .req0_op(req_op[0]),
    .req0_ready(req_ready[0]),
    .req1_valid(req_valid[1]),
    .req1_addr(req_addr[1]),
    .req1_id(req_id[1]),
    .req1_op(req_op[1]),
    .req1_ready(req_ready[1]),
    .req2_valid(req_valid[2]),
    .req2_addr(req_addr[2]),
    .req2_id(req_id[2]),
    .req2_op(req_op[2]),
    .req2_ready(req_ready[2]),
    .req3_valid(req_valid[3]),
    .req3_addr(req_addr[3]),
    .req3_id(req_id[3]),
    .req3_op(req_op[3]),
    .req3_ready(req_ready[3]),
    .rsp0_valid(rsp_valid[0]),
    .rsp0_data(rsp_data[0]),
    .rsp0_id(rsp_id[0]),
    .rsp0_status(rsp_status[0]),
    .rsp0_ready(rsp_ready[0]),
    .rsp1_valid(rsp_valid[1]),
    .rsp1_data(rsp_data[1]),
    .rsp1_id(rsp_id[1]),
    .rsp1_status(rsp_status[1]),
    .rsp1_ready(rsp_ready[1]),
    .rsp2_valid(rsp_valid[2]),
    .rsp2_data(rsp_data[2]),
    .rsp2_id(rsp_id[2]),
    .rsp2_status(rsp_status[2]),
    .rsp2_ready(rsp_ready[2]),
    .rsp3_valid(rsp_valid[3]),
    .rsp3_data(rsp_data[3]),
    .rsp3_id(rsp_id[3]),
    .rsp3_status(rsp_status[3]),
    .rsp3_ready(rsp_ready[3]),
    .miss_valid(miss_valid),
    .miss_line(miss_line),
    .miss_id(miss_id),
    .miss_ready(miss_ready),
    .fill_valid(fill_valid),
    .fill_id(fill_id),
    .fill_data(fill_data),
    .fill_ready(fill_ready),
    .axi_aclken(axi_aclken),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp)
  );

  l1_axi_master axi (
    .core_clk(core_clk),
    .rst_core_n(rst_core_n),
    .rst_axi_n(rst_axi_n),
    .axi_aclken(axi_aclken),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp)
  );

  // BENCH STATE
  l1_reference_model model;
  l1_reference_model light_model;              // sampler alone, as if no access were dropped
  l1_l2_model l2;
  string test_name = "";
  int seed = 1;
  longint cycle = 0;
  int error_count = 0;
  bit finished = 0;
  bit checking = 0;
  bit exact_mode = 0;
  int gate_level = 0;                          // 0 fills run free, 1 per set, 2 per bank
  longint next_serial = 1;
  longint watchdog_limit = 400000;
  longint last_progress_cycle = 0;
  bit garbage_inputs = 0;

  // RESET TRACKING
  longint first_reset_cycle = 0;
  longint core_fall_cycle = 0;
  longint core_rise_cycle = -100;
  longint axi_fall_cycle = 0;
  longint axi_rise_cycle = -100;
  logic previous_aclken = 1'b0;
  longint responses_in_axi_reset = 0;

  // DRIVERS
  request_item_t request_queue [4][$];
  request_item_t presented_item [4];
  bit drive_valid [4];
  logic [39:0] drive_addr [4];
  logic [7:0] drive_id [4];
  logic [1:0] drive_op [4];
  bit drive_rsp_ready [4];
  bit id_reserved [4][256];
  longint last_sent_cycle [4];
  traffic_t traffic [4];
  int issue_percent [4];
  int max_outstanding [4];
  bit withdraw_in_reset [4];
  bit port_stopped [4];
  int owner [4];
  int ready_percent [4];
  bit ready_hold [4];
  int next_label = 1;
  longint label_sent [int];
  longint label_answer [int];
  logic [1:0] label_status [int];

  // SCOREBOARD
  outstanding_t outstanding [4][256];
  int active_ids [4][$];
  logic [32:0] expected_misses [4][$];
  int unclaimed_fills [longint];
  longint fill_cycles [longint][$];
  longint first_beat_cycle [longint];          // last beat-0 handshake of each line
  bit ever_filled [longint];
  fill_track_t fill_track [$];
  int bank_locks [4];
  int set_locks [4][64];
  bit offer_locked = 0;
  longint responses_total = 0;
  longint hits_total = 0;
  longint requests_total = 0;
  longint misses_total = 0;
  longint sampled_by_pair [2];
  model_sample_t arrivals [$];
  longint sample_limit = 0;

  // MEASUREMENT
  bit measuring = 0;
  longint measured_hits = 0;
  bit record_latency = 0;
  int latency_worst [4][4];
  int latency_best [4][4];

  // TRAFFIC POOLS
  logic [24:0] pool_tags [$];
  int pool_sets [4][$];
  int weight_load = 55;
  int weight_no_allocate = 15;
  int weight_invalidate = 20;
  int weight_reserved = 10;
  logic [24:0] rich_tags [10];
  int pair_sets [$];
  int pair_gap = 0;
  longint pair_count [4];
  bit window_stop = 0;
  int window_target = 1;
  int tie_sets [$];
  int tie_cold_set = 62;
  logic [24:0] tie_first [4][64];
  logic [24:0] tie_second [4][64];
  bit tie_owed [4][64];
  int tie_quota [3];                           // accesses left for bin 0, bin 1 and no bin
  bit tie_no_interrupts = 0;
  bit used_tag [logic [24:0]];
  logic [39:0] resident_lines [4][$];

  // REPORTING
  function automatic void fail(string text);
    error_count++;
    if (error_count <= 40)
      $display("ERROR cycle %0d: %s", cycle, text);
    else if (error_count == 41)
      $display("ERROR cycle %0d: further errors are counted only", cycle);
  endfunction

  function automatic void note(string text);
    $display("NOTE cycle %0d: %s", cycle, text);
  endfunction

  function automatic void finish_bench();
    finished = 1;
    error_count += axi.error_count;
    $display("SUMMARY test=%s seed=%0d cycles=%0d requests=%0d responses=%0d hits=%0d misses=%0d fills=%0d axi=%0d errors=%0d",
             test_name, seed, cycle, requests_total, responses_total, hits_total, misses_total, l2.fills_sent, axi.transfers,
             error_count);
    if (exact_mode)
      $display("SUMMARY reference model: %0d hits, %0d misses, %0d fills allocated, %0d bypassed, %0d passes replayed",
               model.hits, model.misses_sent, model.fills_allocated, model.fills_bypassed, model.replays);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void report_outstanding();
    int shown = 0;
    for (int port = 0; port < 4; port++) begin
      foreach (active_ids[port][index]) begin
        int id = active_ids[port][index];
        if (shown < 8)
          $display("  port %0d id %0d op %0d address %h sent %0d model state %0d",
                   port, id, outstanding[port][id].op, outstanding[port][id].address, outstanding[port][id].sent_cycle,
                   model.request_state.exists(outstanding[port][id].serial) ? int'(model.request_state[outstanding[port][id].serial]) : -1);
        shown++;
      end
    end
    $display("  L2 pending %0d offering %0d active %0d fill tracks %0d", l2.pending.size(), l2.offering, l2.active, fill_track.size());
  endfunction

  // RESET WINDOWS
  // A reset pin passes a two-flop synchronizer, so the outputs are judged from
  // five edges after the pin falls until three edges after it rises. The AXI
  // block stays in reset for 8 more cycles after a core reset.
  function automatic bit core_reset_active();
    return !rst_core_n || cycle <= core_rise_cycle + 3;
  endfunction

  function automatic bit core_quiet_window();
    if (cycle < core_fall_cycle + 5)
      return 0;
    return !rst_core_n || (core_rise_cycle >= core_fall_cycle && cycle <= core_rise_cycle + 3);
  endfunction

  function automatic bit axi_quiet_window();
    bit core_part = cycle >= core_fall_cycle + 5 && (!rst_core_n || (core_rise_cycle >= core_fall_cycle && cycle <= core_rise_cycle + 10));
    bit axi_part = cycle >= axi_fall_cycle + 5 && (!rst_axi_n || (axi_rise_cycle >= axi_fall_cycle && cycle <= axi_rise_cycle + 3));
    return core_part || axi_part;
  endfunction

  function automatic void check_quiet_outputs();
    if (core_quiet_window()) begin
      for (int port = 0; port < 4; port++) begin
        if (req_ready[port] !== 1'b0)
          fail($sformatf("req%0d_ready is %b while the core reset acts", port, req_ready[port]));
        if (rsp_valid[port] !== 1'b0)
          fail($sformatf("rsp%0d_valid is %b while the core reset acts", port, rsp_valid[port]));
      end
      if (miss_valid !== 1'b0)
        fail($sformatf("miss_valid is %b while the core reset acts", miss_valid));
      if (fill_ready !== 1'b0)
        fail($sformatf("fill_ready is %b while the core reset acts", fill_ready));
      if (axi_aclken !== 1'b0 && (!rst_core_n || cycle <= core_rise_cycle + 2))
        fail($sformatf("axi_aclken is %b while the core reset holds the divider", axi_aclken));
    end
    if (axi_quiet_window()) begin
      if ({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid} !== 5'b0)
        fail($sformatf("AXI ready or valid output high while the register block is in reset (aw %b w %b ar %b b %b r %b)",
                       axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid));
    end
  endfunction

  function automatic void check_aclken();
    if (rst_core_n && cycle >= core_rise_cycle + 8 && core_rise_cycle >= core_fall_cycle && axi_aclken === previous_aclken)
      fail($sformatf("axi_aclken stayed %b for two cycles", axi_aclken));
    if (rst_core_n && cycle >= core_rise_cycle + 8 && core_rise_cycle >= core_fall_cycle && $isunknown(axi_aclken))
      fail("axi_aclken is unknown");
    previous_aclken = axi_aclken;
  endfunction

  // ID AND LABEL BOOKKEEPING
  function automatic int free_id(int port);
    int start = $urandom_range(255, 0);
    for (int step = 0; step < 256; step++) begin
      int id = (start + step) % 256;
      if (!outstanding[port][id].valid && !id_reserved[port][id])
        return id;
    end
    return -1;
  endfunction

  function automatic void retire_record(int port, int id);
    outstanding[port][id].valid = 0;
    foreach (active_ids[port][index]) begin
      if (active_ids[port][index] == id) begin
        active_ids[port].delete(index);
        break;
      end
    end
  endfunction

  function automatic longint sampled_sent();
    return longint'(model.sampled_accesses[0] + model.sampled_accesses[1] + model.sampled_accesses[2] + model.sampled_accesses[3]);
  endfunction

  function automatic int outstanding_total();
    int total = 0;
    for (int port = 0; port < 4; port++)
      total += active_ids[port].size();
    return total;
  endfunction

  // MODEL EXPECTATIONS
  function automatic void absorb_model();
    model_response_t response;
    model_miss_t miss;
    while (model.responses.size() > 0) begin
      response = model.responses.pop_front();
      if (outstanding[response.port][response.id].valid && outstanding[response.port][response.id].serial == response.serial) begin
        outstanding[response.port][response.id].expected_valid = 1;
        outstanding[response.port][response.id].expected_status = response.status;
      end
    end
    while (model.misses.size() > 0) begin
      miss = model.misses.pop_front();
      expected_misses[miss.bank].push_back(miss.line);
    end
  endfunction

  // REQUEST TRANSFER
  function automatic void request_sent(int port);
    int id = drive_id[port];
    outstanding_t record;
    model_request_t request;
    if (outstanding[port][id].valid)
      fail($sformatf("bench error: port %0d ID %0d sent twice", port, id));
    record.valid = 1;
    record.serial = next_serial++;
    record.op = drive_op[port];
    record.address = drive_addr[port];
    record.sent_cycle = cycle;
    record.label = presented_item[port].label;
    record.lost = core_reset_active();
    record.modelled = exact_mode && !record.lost;
    record.exact = record.modelled && !presented_item[port].free_status;
    record.expected_valid = 0;
    record.expected_status = '0;
    outstanding[port][id] = record;
    active_ids[port].push_back(id);
    id_reserved[port][id] = 0;
    drive_valid[port] = 0;
    last_sent_cycle[port] = cycle;
    requests_total++;
    if (record.label != 0)
      label_sent[record.label] = cycle;
    if (record.modelled) begin
      request.serial = record.serial;
      request.port = port;
      request.id = 8'(id);
      request.op = record.op;
      request.address = record.address;
      model.request(request);
      absorb_model();
    end
  endfunction

  // RESPONSE TRANSFER
  function automatic void response_taken(int port);
    int id = rsp_id[port];
    outstanding_t record = outstanding[port][id];
    logic [1:0] status = rsp_status[port];
    logic [255:0] data = rsp_data[port];
    longint line;
    int bank;
    int set;

    if ($isunknown({rsp_id[port], rsp_status[port]})) begin
      fail($sformatf("rsp%0d carries an unknown ID or status", port));
      return;
    end
    if (!record.valid) begin
      fail($sformatf("rsp%0d: ID %0d answered with no request outstanding (status %0d)", port, id, status));
      return;
    end
    retire_record(port, id);
    last_progress_cycle = cycle;
    if (record.modelled) begin
      model.request_state.delete(record.serial);
      if (model.held_samples.exists(record.serial)) begin
        arrivals.push_back(model.held_samples[record.serial]);
        model.held_samples.delete(record.serial);
      end
    end
    if (record.lost)
      return;

    responses_total++;
    line = longint'(address_line(record.address));
    bank = address_bank(record.address);
    set = address_set(record.address);
    case (record.op)
      OP_LOAD, OP_LOAD_NO_ALLOCATE: begin
        if (status > STATUS_FILLED)
          fail($sformatf("rsp%0d ID %0d: load answered with status %0d", port, id, status));
        else if (data !== address_data(record.address))
          fail($sformatf("rsp%0d ID %0d: data for %h is wrong (status %0d)", port, id, record.address, status));
        if (set % 2 == 0)
          sampled_by_pair[bank / 2]++;
      end
      OP_INVALIDATE: begin
        if (status != STATUS_INVALIDATED)
          fail($sformatf("rsp%0d ID %0d: invalidate answered with status %0d", port, id, status));
        if (data !== '0)
          fail($sformatf("rsp%0d ID %0d: invalidate response carries data", port, id));
      end
      default: begin
        if (status != STATUS_RESERVED)
          fail($sformatf("rsp%0d ID %0d: reserved opcode answered with status %0d", port, id, status));
        if (data !== '0)
          fail($sformatf("rsp%0d ID %0d: reserved opcode response carries data", port, id));
      end
    endcase

    if (record.exact) begin
      if (!record.expected_valid)
        fail($sformatf("rsp%0d ID %0d: %h answered with status %0d while the reference model still waits for it",
                       port, id, record.address, status));
      else if (status != record.expected_status)
        fail($sformatf("rsp%0d ID %0d: %h op %0d status %0d, reference model %0d",
                       port, id, record.address, record.op, status, record.expected_status));
    end

    // Every fill answers exactly one request, sent before the fill started. The
    // earliest such fill is claimed, which leaves later fills to later requests.
    if (record.op <= OP_LOAD_NO_ALLOCATE && status == STATUS_FILLED) begin
      int claimed = -1;
      if (fill_cycles.exists(line))
        foreach (fill_cycles[line][index])
          if (claimed < 0 && fill_cycles[line][index] > record.sent_cycle)
            claimed = index;
      if (claimed < 0)
        fail($sformatf("rsp%0d ID %0d: status 1 for %h with no fill of its line since the request", port, id, record.address));
      else begin
        unclaimed_fills[line]--;
        fill_cycles[line].delete(claimed);
      end
    end
    if (record.op <= OP_LOAD_NO_ALLOCATE && status == STATUS_HIT && !ever_filled.exists(line))
      fail($sformatf("rsp%0d ID %0d: hit on %h, a line never filled since reset", port, id, record.address));

    if (status == STATUS_HIT) begin
      hits_total++;
      if (measuring)
        measured_hits++;
      if (record_latency) begin
        int latency = int'(cycle - record.sent_cycle);
        if (latency > latency_worst[port][bank])
          latency_worst[port][bank] = latency;
        if (latency < latency_best[port][bank])
          latency_best[port][bank] = latency;
      end
    end
    if (!rst_axi_n)
      responses_in_axi_reset++;
    if (record.label != 0) begin
      label_answer[record.label] = cycle;
      label_status[record.label] = status;
    end
  endfunction

  // MISS PORT
  function automatic void miss_taken();
    string problem;
    int bank = miss_id[3:2];
    bit found = 0;
    if ($isunknown({miss_line, miss_id})) begin
      fail("miss carries unknown bits");
      return;
    end
    problem = l2.accept_miss(miss_line, miss_id, cycle);
    if (problem != "")
      fail(problem);
    misses_total++;
    if (exact_mode) begin
      foreach (expected_misses[bank][index]) begin
        if (expected_misses[bank][index] == miss_line) begin
          expected_misses[bank].delete(index);
          found = 1;
          break;
        end
      end
      if (!found)
        fail($sformatf("miss for line %h of bank %0d that the reference model did not send", miss_line, bank));
    end else begin
      for (int port = 0; port < 4 && !found; port++)
        foreach (active_ids[port][index]) begin
          outstanding_t record = outstanding[port][active_ids[port][index]];
          if (!record.lost && record.op <= OP_LOAD_NO_ALLOCATE && address_line(record.address) == miss_line)
            found = 1;
        end
      if (!found)
        fail($sformatf("miss for line %h with no load of that line waiting", miss_line));
    end
  endfunction

  // FILL PORT
  function automatic void fill_beat_taken();
    longint line = longint'(l2.current.line);
    if (l2.beat == 0) begin
      if (!unclaimed_fills.exists(line))
        unclaimed_fills[line] = 0;
      unclaimed_fills[line]++;
      fill_cycles[line].push_back(cycle);
      first_beat_cycle[line] = cycle;
      ever_filled[line] = 1;
    end
    if (l2.beat_taken()) begin
      foreach (fill_track[index]) begin
        if (fill_track[index].line == l2.current.line && !fill_track[index].beats_done) begin
          fill_track[index].beats_done = 1;
          fill_track[index].last_beat_cycle = cycle;
        end
      end
    end
  endfunction

  // FILL GATING
  // A set (or bank) is quiet when every request sent to it has passed its
  // lookup: it was answered, its miss reached the L2, or it waits for an MSHR.
  function automatic bit quiet(int bank, int set);
    for (int port = 0; port < 4; port++) begin
      if (drive_valid[port] && address_bank(drive_addr[port]) == bank && (gate_level == 2 || address_set(drive_addr[port]) == set))
        return 0;
      foreach (active_ids[port][index]) begin
        outstanding_t record = outstanding[port][active_ids[port][index]];
        request_state_t state;
        if (record.lost || address_bank(record.address) != bank)
          continue;
        if (gate_level == 1 && address_set(record.address) != set)
          continue;
        if (!record.modelled)
          return 0;
        state = model.request_state[record.serial];
        if (state == STATE_WAITING)
          continue;
        if (state == STATE_MISS && l2.line_outstanding(address_line(record.address)))
          continue;
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic void lock(int bank, int set, int amount);
    if (gate_level == 2)
      bank_locks[bank] += amount;
    else if (gate_level == 1)
      set_locks[bank][set] += amount;
  endfunction

  function automatic void release_settled_fills();
    for (int index = fill_track.size() - 1; index >= 0; index--) begin
      fill_track_t track = fill_track[index];
      if (!track.answered) begin
        if (track.requester < 0 || !(outstanding[track.port][track.id].valid && outstanding[track.port][track.id].serial == track.requester)) begin
          fill_track[index].answered = 1;
          fill_track[index].answer_cycle = cycle;
        end
      end
      track = fill_track[index];
      if (track.beats_done && track.answered &&
          cycle >= (track.last_beat_cycle > track.answer_cycle ? track.last_beat_cycle : track.answer_cycle) + SETTLE_CYCLES) begin
        lock(track.bank, track.set, -1);
        fill_track.delete(index);
      end
    end
  endfunction

  function automatic void step_l2();
    int bank;
    int set;
    model_request_t requester;
    fill_track_t track;
    if (l2.pause && l2.offering) begin
      if (offer_locked)
        lock(l2.current.line[1:0], line_set(l2.current.line), -1);
      offer_locked = 0;
      l2.withdraw_offer();
    end
    l2.choose_offer(cycle);
    if (l2.offering) begin
      bank = l2.current.line[1:0];
      set = line_set(l2.current.line);
      if (gate_level != 0 && !offer_locked) begin
        lock(bank, set, 1);
        offer_locked = 1;
      end
      if (gate_level == 0 || quiet(bank, set)) begin
        l2.start_fill();
        offer_locked = 0;
        if (exact_mode) begin
          if (!model.fill(bank, l2.current.line, requester))
            note($sformatf("fill for line %h has no MSHR in the reference model", l2.current.line));
          absorb_model();
        end else begin
          requester.serial = -1;
        end
        if (gate_level != 0) begin
          track.bank = bank;
          track.set = set;
          track.line = l2.current.line;
          track.requester = requester.serial;
          track.port = requester.port;
          track.id = requester.id;
          track.beats_done = 0;
          track.last_beat_cycle = 0;
          track.answered = 0;
          track.answer_cycle = 0;
          fill_track.push_back(track);
        end
      end
    end
    l2.drive();
  endfunction

  // REQUEST GENERATION
  function automatic int owned_bank(int port);
    int banks[$];
    for (int bank = 0; bank < 4; bank++)
      if (owner[bank] == port)
        banks.push_back(bank);
    if (banks.size() == 0)
      return -1;
    return banks[$urandom_range(banks.size() - 1, 0)];
  endfunction

  function automatic logic [1:0] random_op();
    int total = weight_load + weight_no_allocate + weight_invalidate + weight_reserved;
    int pick = $urandom_range(total - 1, 0);
    if (pick < weight_load)
      return OP_LOAD;
    pick -= weight_load;
    if (pick < weight_no_allocate)
      return OP_LOAD_NO_ALLOCATE;
    pick -= weight_no_allocate;
    if (pick < weight_invalidate)
      return OP_INVALIDATE;
    return OP_RESERVED;
  endfunction

  function automatic logic [39:0] line_address(int bank, int set, logic [24:0] tag, int sector);
    return make_address(tag, 6'(set), 2'(bank), 2'(sector), 5'($urandom_range(31, 0)));
  endfunction

  function automatic void generate_request(int port);
    request_item_t item;
    int bank;
    int set;
    int index;
    logic [24:0] tag;
    item.gap = 0;
    item.label = 0;
    item.free_status = 0;
    item.ignore_locks = 0;
    item.quota = -1;
    case (traffic[port])
      TRAFFIC_POOL: begin
        bank = exact_mode ? owned_bank(port) : $urandom_range(3, 0);
        if (bank < 0 || pool_sets[bank].size() == 0)
          return;
        set = pool_sets[bank][$urandom_range(pool_sets[bank].size() - 1, 0)];
        tag = pool_tags[$urandom_range(pool_tags.size() - 1, 0)];
        item.op = random_op();
        item.address = line_address(bank, set, tag, $urandom_range(3, 0));
        request_queue[port].push_back(item);
      end
      TRAFFIC_RICH: begin
        bank = owned_bank(port);
        if (bank < 0)
          return;
        if ($urandom_range(99, 0) < 5)
          set = 2 * $urandom_range(31, 0) + 1;
        else
          set = 2 * $urandom_range(31, 0);
        index = $urandom_range(99, 0);
        if (index < 94)
          index = index / 24;
        else
          index = 4 + index - 94;
        tag = rich_tags[index] ^ {19'h0, 6'(set)};
        // Tag 8 differs from tag 0 in one partial-tag bit, a different bit in
        // each sampled set, so a sampler that loses any bit of the partial tag
        // counts reuses between the two lines.
        if (index == 8)
          tag ^= 25'd1 << ((set / 2) % 15);
        item.op = $urandom_range(99, 0) < 90 ? OP_LOAD : OP_LOAD_NO_ALLOCATE;
        item.address = line_address(bank, set, tag, $urandom_range(3, 0));
        item.gap = 1;
        request_queue[port].push_back(item);
        // A second access right behind a miss is a secondary miss and is replayed.
        if (model.resident_way(item.address) < 0 && model.mshr_for_line(bank, address_line(item.address)) < 0 &&
            $urandom_range(99, 0) < 25) begin
          item.address = line_address(bank, set, tag, $urandom_range(3, 0));
          item.op = OP_LOAD;
          request_queue[port].push_back(item);
        end
      end
      TRAFFIC_PAIRS: begin
        bank = owned_bank(port);
        if (bank < 0)
          return;
        set = pair_sets[pair_count[port] % pair_sets.size()];
        tag = 25'h0A5A000 + 25'((pair_count[port] / pair_sets.size()) % 2) + 25'(bank << 8) + 25'(set << 2);
        pair_count[port]++;
        item.op = OP_LOAD;
        item.address = line_address(bank, set, tag, $urandom_range(3, 0));
        item.gap = pair_gap;
        request_queue[port].push_back(item);
      end
      TRAFFIC_TIE: generate_tie_access(port);
      TRAFFIC_RESIDENT: begin
        bank = owned_bank(port);
        if (bank < 0 || resident_lines[bank].size() == 0)
          return;
        item.op = OP_LOAD;
        item.address = resident_lines[bank][$urandom_range(resident_lines[bank].size() - 1, 0)];
        item.address[6:0] = 7'($urandom());
        request_queue[port].push_back(item);
      end
      default: ;
    endcase
  endfunction

  // Steers a window to exact bin counts. A run of line A in a set counts bin 0.
  // Line B, last seen more than 16 accesses ago, counts no bin and leaves the
  // next A at distance 2 (bin 1). A fresh line in the cold set counts no bin.
  function automatic void generate_tie_access(int port);
    request_item_t item;
    int bank = owned_bank(port);
    int candidates [$];
    int set;
    int interrupts;
    int colds;
    int pick;
    item.gap = 1;
    item.label = 0;
    item.free_status = 0;
    item.ignore_locks = 0;
    item.op = OP_LOAD;
    item.quota = -1;
    if (bank < 0 || model.blocked(bank) || tie_quota[0] + tie_quota[1] + tie_quota[2] == 0)
      return;
    foreach (tie_sets[index])
      if (tie_owed[bank][tie_sets[index]])
        candidates.push_back(tie_sets[index]);
    if (candidates.size() > 0) begin
      set = candidates[0];
      tie_owed[bank][set] = 0;
      tie_quota[1]--;
      item.quota = 1;
      item.address = line_address(bank, set, tie_first[bank][set], $urandom_range(3, 0));
      request_queue[port].push_back(item);
      return;
    end

    interrupts = 0;
    for (int other = 0; other < 4; other++)
      foreach (tie_sets[index])
        interrupts += int'(tie_owed[other][tie_sets[index]]);
    interrupts = tie_quota[1] - interrupts;
    colds = tie_quota[2] - interrupts;
    if (tie_quota[0] + interrupts + colds == 0)
      return;
    pick = $urandom_range(tie_quota[0] + interrupts + colds - 1, 0);
    // Interruptions must all be done before the last accesses, which one bank makes alone.
    if (interrupts > 0 && tie_quota[0] + tie_quota[1] + tie_quota[2] < 4000 + 40 * interrupts)
      pick = tie_quota[0];
    if (tie_no_interrupts && pick >= tie_quota[0] && pick < tie_quota[0] + interrupts)
      pick = tie_quota[0] + interrupts;

    if (pick < tie_quota[0]) begin
      foreach (tie_sets[index])
        if (model.peek_bin(bank, tie_sets[index], tie_first[bank][tie_sets[index]][14:0]) == 0 &&
            model.resident_way(line_address(bank, tie_sets[index], tie_first[bank][tie_sets[index]], 0)) >= 0)
          candidates.push_back(tie_sets[index]);
      if (candidates.size() > 0) begin
        set = candidates[$urandom_range(candidates.size() - 1, 0)];
        tie_quota[0]--;
        item.quota = 0;
        item.address = line_address(bank, set, tie_first[bank][set], $urandom_range(3, 0));
        request_queue[port].push_back(item);
        return;
      end
    end else if (pick < tie_quota[0] + interrupts) begin
      foreach (tie_sets[index])
        if (model.peek_bin(bank, tie_sets[index], tie_first[bank][tie_sets[index]][14:0]) == 0 &&
            model.peek_bin(bank, tie_sets[index], tie_second[bank][tie_sets[index]][14:0]) < 0)
          candidates.push_back(tie_sets[index]);
      if (candidates.size() > 0) begin
        set = candidates[$urandom_range(candidates.size() - 1, 0)];
        tie_owed[bank][set] = 1;
        tie_quota[2]--;
        item.quota = 2;
        item.address = line_address(bank, set, tie_second[bank][set], $urandom_range(3, 0));
        request_queue[port].push_back(item);
        return;
      end
    end

    // A set whose line A has never been seen is primed, else a fresh line goes to the cold set.
    if (colds <= 0)
      return;
    foreach (tie_sets[index])
      if (model.peek_bin(bank, tie_sets[index], tie_first[bank][tie_sets[index]][14:0]) < 0 &&
          model.resident_way(line_address(bank, tie_sets[index], tie_first[bank][tie_sets[index]], 0)) < 0 &&
          model.mshr_for_line(bank, address_line(line_address(bank, tie_sets[index], tie_first[bank][tie_sets[index]], 0))) < 0)
        candidates.push_back(tie_sets[index]);
    tie_quota[2]--;
    item.quota = 2;
    if (candidates.size() > 0)
      item.address = line_address(bank, candidates[0], tie_first[bank][candidates[0]], 0);
    else
      do
        item.address = line_address(bank, tie_cold_set, fresh_tag(), 0);
      while (model.peek_bin(bank, tie_cold_set, item.address[29:15]) >= 0);
    request_queue[port].push_back(item);
  endfunction

  function automatic bit may_present(int port, request_item_t item);
    int bank = address_bank(item.address);
    int set = address_set(item.address);
    if (port_stopped[port])
      return 0;
    if (window_stop && model.windows >= window_target)
      return 0;
    if (sample_limit > 0 && sampled_sent() >= sample_limit)
      return 0;
    if (cycle < last_sent_cycle[port] + item.gap)
      return 0;
    if (active_ids[port].size() >= max_outstanding[port])
      return 0;
    if (item.ignore_locks)
      return 1;
    if (bank_locks[bank] > 0 || set_locks[bank][set] > 0)
      return 0;
    if (exact_mode && model.blocked(bank))
      return 0;
    return 1;
  endfunction

  function automatic void drive_request(int port);
    request_item_t item;
    int id;
    if (drive_valid[port]) begin
      if (!rst_core_n && withdraw_in_reset[port]) begin
        drive_valid[port] = 0;
        id_reserved[port][drive_id[port]] = 0;
      end
      return;
    end
    if ((!rst_core_n && withdraw_in_reset[port]) || port_stopped[port])
      return;
    if (request_queue[port].size() == 0 && traffic[port] != TRAFFIC_NONE) begin
      if ($urandom_range(99, 0) >= issue_percent[port])
        return;
      generate_request(port);
    end
    if (request_queue[port].size() == 0)
      return;
    item = request_queue[port][0];
    if (!may_present(port, item))
      return;
    id = free_id(port);
    if (id < 0)
      return;
    void'(request_queue[port].pop_front());
    presented_item[port] = item;
    id_reserved[port][id] = 1;
    drive_valid[port] = 1;
    drive_addr[port] = item.address;
    drive_id[port] = 8'(id);
    drive_op[port] = item.op;
  endfunction

  // CORE RESET BOOKKEEPING
  function automatic void forget_traffic();
    for (int port = 0; port < 4; port++)
      foreach (active_ids[port][index])
        outstanding[port][active_ids[port][index]].lost = 1;
    for (int bank = 0; bank < 4; bank++) begin
      expected_misses[bank].delete();
      bank_locks[bank] = 0;
      for (int set = 0; set < 64; set++)
        set_locks[bank][set] = 0;
    end
    fill_track.delete();
    offer_locked = 0;
    unclaimed_fills.delete();
    fill_cycles.delete();
    first_beat_cycle.delete();
    ever_filled.delete();
    sampled_by_pair[0] = 0;
    sampled_by_pair[1] = 0;
    model.reset_core();
    light_model.reset_core();
    l2.reset();
  endfunction

  function automatic void purge_lost();
    for (int port = 0; port < 4; port++)
      for (int index = active_ids[port].size() - 1; index >= 0; index--)
        if (outstanding[port][active_ids[port][index]].lost) begin
          outstanding[port][active_ids[port][index]].valid = 0;
          active_ids[port].delete(index);
        end
  endfunction

  // CYCLE STEP
  // Every bench decision of a cycle is taken here in a fixed order, so that the
  // drivers, the fill gate and the reference model see one consistent state.
  function automatic void bench_step();
    if (cycle >= first_reset_cycle + 5) begin
      checking = 1;
      axi.armed = 1;
    end
    if (checking)
      check_quiet_outputs();
    check_aclken();

    if (garbage_inputs) begin
      for (int port = 0; port < 4; port++) begin
        drive_valid[port] = 1'($urandom_range(1, 0));
        drive_addr[port] = {$urandom(), 8'($urandom())};
        drive_id[port] = 8'($urandom());
        drive_op[port] = 2'($urandom());
        drive_rsp_ready[port] = 1'($urandom_range(1, 0));
      end
      l2.fill_valid = 1'($urandom_range(1, 0));
      l2.fill_id = 4'($urandom());
      l2.fill_data = {8{$urandom()}};
      l2.miss_ready = 1'($urandom_range(1, 0));
      return;
    end

    if (checking) begin
      for (int port = 0; port < 4; port++)
        if (drive_valid[port] && req_ready[port] === 1'b1)
          request_sent(port);
      for (int port = 0; port < 4; port++)
        if (rsp_valid[port] === 1'b1 && drive_rsp_ready[port])
          response_taken(port);
      if (!rst_core_n) begin
        l2.reset();
      end else begin
        if (miss_valid === 1'b1 && l2.miss_ready)
          miss_taken();
        if (l2.fill_valid && fill_ready === 1'b1)
          fill_beat_taken();
      end
      // A hit reaches its sampler in a fixed number of cycles after its lookup,
      // which is three cycles before its response.
      if (model.sampler_mode == SAMPLER_TIMED && rst_core_n) begin
        foreach (arrivals[index]) begin
          light_model.sampler_accept(arrivals[index].bank, arrivals[index].set, arrivals[index].partial_tag);
          light_model.window_add(1);
        end
        model.sampler_cycle(arrivals);
      end
      arrivals.delete();
      if (core_rise_cycle >= core_fall_cycle && cycle == core_rise_cycle + 4)
        purge_lost();
      release_settled_fills();
      if (rst_core_n)
        step_l2();
      for (int port = 0; port < 4; port++)
        drive_request(port);
    end

    for (int port = 0; port < 4; port++)
      drive_rsp_ready[port] = !ready_hold[port] && $urandom_range(99, 0) < ready_percent[port];

    if (outstanding_total() == 0)
      last_progress_cycle = cycle;
    if (cycle > watchdog_limit) begin
      fail($sformatf("watchdog: run passed %0d cycles", watchdog_limit));
      report_outstanding();
      finish_bench();
    end
    if (cycle - last_progress_cycle > STALL_LIMIT) begin
      fail($sformatf("watchdog: no response for %0d cycles with %0d requests outstanding", STALL_LIMIT, outstanding_total()));
      report_outstanding();
      finish_bench();
    end
  endfunction

  // Inputs change a tenth of a period after the edge, as from a driving flop.
  // axi_clk leaves a divider flop, so in a zero-delay simulation its edge
  // follows the core_clk edge and would see inputs changed at that edge.
  always @(posedge core_clk) begin
    cycle++;
    if (!finished)
      bench_step();
    #(period_ns * 0.1 * 1ns);
    for (int port = 0; port < 4; port++) begin
      req_valid[port] = drive_valid[port];
      req_addr[port] = drive_addr[port];
      req_id[port] = drive_id[port];
      req_op[port] = drive_op[port];
      rsp_ready[port] = drive_rsp_ready[port];
    end
    miss_ready = l2.miss_ready && rst_core_n;
    fill_valid = l2.fill_valid;
    fill_id = l2.fill_id;
    fill_data = l2.fill_data;
  end

  // TEST HELPERS
  task automatic cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  function automatic int send(int port, logic [1:0] op, logic [39:0] address, int gap = 0,
                              bit free_status = 0, bit ignore_locks = 0);
    request_item_t item;
    item.op = op;
    item.address = address;
    item.gap = gap;
    item.label = next_label++;
    item.free_status = free_status;
    item.ignore_locks = ignore_locks;
    item.quota = -1;
    request_queue[port].push_back(item);
    return item.label;
  endfunction

  function automatic bit answered(int label);
    return label_answer.exists(label);
  endfunction

  task automatic wait_label(int label, int limit = 4000);
    longint start = cycle;
    while (!label_answer.exists(label) && cycle - start < limit)
      @(negedge core_clk);
    if (!label_answer.exists(label))
      fail($sformatf("request %0d not answered within %0d cycles", label, limit));
  endtask

  function automatic void check_label(int label, logic [1:0] expected, string what);
    if (!label_answer.exists(label))
      return;
    if (label_status[label] != expected)
      fail($sformatf("%s: status %0d, expected %0d", what, label_status[label], expected));
  endfunction

  task automatic access(int port, logic [1:0] op, logic [39:0] address, logic [1:0] expected, string what);
    int label = send(port, op, address);
    wait_label(label);
    check_label(label, expected, what);
  endtask

  function automatic bit bench_idle();
    for (int port = 0; port < 4; port++)
      if (active_ids[port].size() != 0 || (request_queue[port].size() != 0 && !port_stopped[port]) || drive_valid[port])
        return 0;
    if (!l2.idle() || l2.pending.size() != 0 || fill_track.size() != 0)
      return 0;
    for (int bank = 0; bank < 4; bank++)
      if (model.blocked(bank))
        return 0;
    return 1;
  endfunction

  function automatic string busy_reason();
    for (int port = 0; port < 4; port++) begin
      if (active_ids[port].size() != 0)
        return $sformatf("%0d requests of port %0d unanswered", active_ids[port].size(), port);
      if ((request_queue[port].size() != 0 && !port_stopped[port]) || drive_valid[port])
        return $sformatf("port %0d still has requests to send (%0d queued, presenting %0d to %h, ready %b)", port,
                         request_queue[port].size(), drive_valid[port], drive_addr[port], req_ready[port]);
    end
    if (!l2.idle() || l2.pending.size() != 0)
      return $sformatf("%0d fills waiting at the L2", l2.pending.size() + int'(!l2.idle()));
    if (fill_track.size() != 0)
      return "a fill is settling";
    for (int bank = 0; bank < 4; bank++)
      if (model.blocked(bank))
        return $sformatf("bank %0d of the reference model waits for an MSHR", bank);
    return "";
  endfunction

  task automatic wait_idle(int limit = 20000);
    longint start = cycle;
    while (!bench_idle() && cycle - start < limit)
      @(negedge core_clk);
    if (!bench_idle()) begin
      fail($sformatf("traffic did not drain within %0d cycles: %s", limit, busy_reason()));
      report_outstanding();
    end
    cycles(2);
  endtask

  task automatic stop_traffic();
    for (int port = 0; port < 4; port++) begin
      traffic[port] = TRAFFIC_NONE;
      request_queue[port].delete();
    end
  endtask

  function automatic logic [24:0] fresh_tag();
    logic [24:0] tag;
    do
      tag = 25'($urandom());
    while (used_tag.exists(tag) || used_tag.exists(tag ^ 25'h1));
    used_tag[tag] = 1;
    return tag;
  endfunction

  function automatic void default_settings();
    for (int port = 0; port < 4; port++) begin
      traffic[port] = TRAFFIC_NONE;
      issue_percent[port] = 100;
      max_outstanding[port] = 64;
      withdraw_in_reset[port] = 1;
      port_stopped[port] = 0;
      ready_percent[port] = 100;
      ready_hold[port] = 0;
      owner[port] = port;
    end
    l2.miss_ready_percent = 100;
    l2.latency_min = 4;
    l2.latency_max = 20;
    l2.gap_percent = 0;
    axi.ready_percent = 100;
  endfunction

  // REGISTER ACCESS
  task automatic register_write(logic [7:0] address, logic [31:0] data, int order = -1, logic [3:0] strobe = 4'hF);
    bit completed;
    int chosen = order < 0 ? int'($urandom_range(2, 0)) : order;
    axi.write(address, data, chosen, strobe, completed);
    if (!completed)
      fail($sformatf("write of 0x%02h was lost without a reset", address));
    else
      model.register_write(address, data);
  endtask

  task automatic register_read(logic [7:0] address, output logic [31:0] value);
    bit completed;
    axi.read(address, value, completed);
    if (!completed)
      fail($sformatf("read of 0x%02h was lost without a reset", address));
  endtask

  task automatic register_check(logic [7:0] address, bit sampler_exact = 0, bit search_idle = 1);
    logic [31:0] value;
    logic [31:0] expected;
    logic [31:0] mask;
    register_read(address, value);
    model.register_expectation(address, sampler_exact, search_idle, expected, mask);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("register 0x%02h reads 0x%08h, expected 0x%08h under mask 0x%08h", address, value, expected, mask));
  endtask

  task automatic use_override(int distance_value);
    wait_idle();
    register_write(REG_PD_OVERRIDE, 32'(distance_value) | ({$urandom()} & 32'hFFFF_FFF0));
    register_write(REG_CTRL, {30'b0, 1'b1, model.search_enable});
    cycles(SETTLE_CYCLES);
  endtask

  task automatic drop_override();
    wait_idle();
    register_write(REG_CTRL, {30'b0, 1'b0, model.search_enable});
    cycles(SETTLE_CYCLES);
  endtask

  // Counters that no run can predict exactly are held to what the traffic allows.
  task automatic check_drop_bounds(string when);
    logic [31:0] value;
    for (int sampler = 0; sampler < 2; sampler++) begin
      register_read(sampler == 0 ? REG_DROPPED0 : REG_DROPPED1, value);
      if (longint'(value) > sampled_by_pair[sampler])
        fail($sformatf("%s: DROPPED%0d is %0d, above the %0d sampled accesses", when, sampler, value, sampled_by_pair[sampler]));
    end
  endtask

  task automatic final_checks();
    stop_traffic();
    l2.release_all();
    wait_idle(30000);
    foreach (unclaimed_fills[line])
      if (unclaimed_fills[line] != 0)
        fail($sformatf("a fill of line %h answered no request", line));
    for (int bank = 0; bank < 4; bank++)
      if (expected_misses[bank].size() != 0)
        fail($sformatf("bank %0d never sent %0d misses of the reference model (first %h)", bank, expected_misses[bank].size(),
                       expected_misses[bank][0]));
    if (l2.outstanding_count() != 0)
      fail($sformatf("%0d misses never received their fill", l2.outstanding_count()));
    register_check(REG_STATUS);
    register_check(REG_CTRL);
    register_check(REG_PD_OVERRIDE);
    register_check(REG_PARITY_ERRORS);
    register_check(REG_WINDOWS);
    check_drop_bounds("end of run");
  endtask

  // RESET SEQUENCES
  // The L2 never cuts the beats of a fill with a core reset, so the bench lets
  // the fill in flight finish before the pin falls.
  task automatic quiesce_l2_for_reset();
    l2.pause = 1;
    while (!l2.idle())
      @(negedge core_clk);
  endtask

  task automatic drop_pins(bit core, bit axi_pin);
    #(period_ns * $urandom_range(40, 5) / 100.0 * 1ns);
    if (core) begin
      rst_core_n = 1'b0;
      core_fall_cycle = cycle;
      forget_traffic();
    end
    if (axi_pin) begin
      rst_axi_n = 1'b0;
      axi_fall_cycle = cycle;
      model.reset_axi();
    end
  endtask

  // A reset pin in scan_mode bypasses its synchronizer and acts two cycles
  // sooner, so its rise is recorded two cycles early for the reset windows.
  task automatic raise_pins(bit core, bit axi_pin);
    if (core) begin
      rst_core_n = 1'b1;
      core_rise_cycle = scan_mode ? cycle - 2 : cycle;
      l2.pause = 0;
    end
    if (axi_pin) begin
      rst_axi_n = 1'b1;
      axi_rise_cycle = scan_mode ? cycle - 2 : cycle;
    end
  endtask

  task automatic pulse_reset(bit core, bit axi_pin, int length = RESET_MIN_CYCLES);
    if (core)
      quiesce_l2_for_reset();
    @(negedge core_clk);
    drop_pins(core, axi_pin);
    #(period_ns * length * 1ns);
    raise_pins(core, axi_pin);
  endtask

  // Requests presented in the first cycle after a core reset are held until the
  // sweep ends, which must be within 80 cycles of the pin rising. The sweep
  // writes the 64 sets of the single-port tag macros one by one after the
  // reset ends, so a port that opens sooner has skipped part of it.
  task automatic check_ready_after_core_reset(int labels[4]);
    longint start = core_rise_cycle;
    for (int port = 0; port < 4; port++) begin
      while (!label_sent.exists(labels[port]) && cycle < start + INIT_MAX_CYCLES + 4)
        @(negedge core_clk);
      if (!label_sent.exists(labels[port]))
        fail($sformatf("req%0d not ready %0d cycles after the core reset pin rose", port, INIT_MAX_CYCLES));
      else if (label_sent[labels[port]] > start + INIT_MAX_CYCLES + 1)
        fail($sformatf("req%0d first ready %0d cycles after the core reset pin rose", port, label_sent[labels[port]] - start));
      else if (label_sent[labels[port]] <= start + 3)
        fail($sformatf("req%0d accepted %0d cycles after the core reset pin rose, before the reset ended", port,
                       label_sent[labels[port]] - start));
      else if (label_sent[labels[port]] < start + 3 + SWEEP_SETS)
        fail($sformatf("req%0d accepted %0d cycles after the core reset pin rose, before a sweep of the %0d sets could end",
                       port, label_sent[labels[port]] - start, SWEEP_SETS));
    end
  endtask

  task automatic power_on();
    rst_core_n = 1'b0;
    rst_axi_n = 1'b0;
    #(period_ns * RESET_MIN_CYCLES * 1ns);
    @(negedge core_clk);
    raise_pins(1, 1);
    wait_ready_after_reset();
  endtask

  task automatic wait_ready_after_reset();
    longint start = cycle;
    logic [31:0] value;
    bit all_ready = 0;
    while (!all_ready && cycle < start + INIT_MAX_CYCLES + 4) begin
      @(negedge core_clk);
      all_ready = req_ready[0] === 1'b1 && req_ready[1] === 1'b1 && req_ready[2] === 1'b1 && req_ready[3] === 1'b1;
    end
    if (!all_ready)
      fail($sformatf("request ports not ready %0d cycles after reset", INIT_MAX_CYCLES));
    register_read(REG_STATUS, value);
    if (value[0] !== 1'b1)
      fail($sformatf("STATUS.init_done is %b with every request port ready", value[0]));
  endtask

  // WARM-UP
  // Loads each line once from the port that owns its bank and waits for all fills.
  task automatic warm_lines(logic [39:0] addresses[$]);
    foreach (addresses[index])
      void'(send(owner[address_bank(addresses[index])] < 0 ? 0 : owner[address_bank(addresses[index])], OP_LOAD, addresses[index]));
    wait_idle();
  endtask

  // ADDRESS SPACE FOR DIRECTED CASES
  int next_fresh_set [4] = '{0, 0, 0, 0};

  function automatic int fresh_set(int bank);
    int set = next_fresh_set[bank];
    next_fresh_set[bank] = (next_fresh_set[bank] + 1) % 64;
    return set;
  endfunction

  function automatic int send_first(int port, logic [1:0] op, logic [39:0] address);
    request_item_t item;
    item.op = op;
    item.address = address;
    item.gap = 0;
    item.label = next_label++;
    item.free_status = 0;
    item.ignore_locks = 0;
    item.quota = -1;
    request_queue[port].push_front(item);
    return item.label;
  endfunction

  task automatic wait_l2_holds(int count, string what);
    longint start = cycle;
    while (l2.pending.size() < count && cycle - start < 2000)
      @(negedge core_clk);
    if (l2.pending.size() < count)
      fail($sformatf("%s: the L2 holds %0d misses, expected %0d", what, l2.pending.size(), count));
  endtask

  task automatic measure_hits(int window, output longint hits);
    measured_hits = 0;
    measuring = 1;
    cycles(window);
    measuring = 0;
    hits = measured_hits;
  endtask

  function automatic string rate_text(longint bytes, int window);
    if (bytes % window == 0)
      return $sformatf("%0d", bytes / window);
    return $sformatf("%0.2f", real'(bytes) / real'(window));
  endfunction

  // Fills the four ways of a set so that every protection value equals level,
  // using the distance in force at each fill.
  task automatic fill_set_level(int port, int bank, int set, logic [24:0] tags[4], int level);
    for (int way = 0; way < 4; way++) begin
      use_override(level + 3 - way);
      access(port, OP_LOAD, line_address(bank, set, tags[way], way), STATUS_FILLED, "filling a set way by way");
    end
    for (int way = 0; way < 4; way++)
      if (model.protection[bank][set][way] != 4'(level) || !model.tag_valid[bank][set][way])
        fail($sformatf("bench set-up: way %0d of bank %0d set %0d holds %0d, not %0d", way, bank, set,
                       model.protection[bank][set][way], level));
  endtask

  // LATENCY
  task automatic test_latency();
    logic [39:0] lines [4];
    logic [39:0] warm [$];
    int worst = 0;
    exact_mode = 1;
    gate_level = 2;
    for (int bank = 0; bank < 4; bank++) begin
      lines[bank] = line_address(bank, 9 + 2 * bank, fresh_tag(), 0);
      warm.push_back(lines[bank]);
    end
    warm_lines(warm);

    record_latency = 1;
    for (int round = 0; round < 2; round++) begin
      for (int port = 0; port < 4; port++) begin
        for (int bank = 0; bank < 4; bank++) begin
          int label;
          wait_idle();
          cycles($urandom_range(5, 1));
          label = send(port, OP_LOAD, {lines[bank][39:7], 2'($urandom_range(3, 0)), 5'($urandom_range(31, 0))});
          wait_label(label);
          check_label(label, STATUS_HIT, $sformatf("latency probe from port %0d to bank %0d", port, bank));
        end
      end
    end
    record_latency = 0;

    for (int bank = 0; bank < 4; bank++) begin
      int worst_bank = 0;
      for (int port = 0; port < 4; port++) begin
        if (latency_worst[port][bank] > worst_bank)
          worst_bank = latency_worst[port][bank];
        if (latency_worst[port][bank] != HIT_LATENCY || latency_best[port][bank] != HIT_LATENCY)
          fail($sformatf("load-hit latency from port %0d to bank %0d is %0d to %0d cycles, not %0d",
                         port, bank, latency_best[port][bank], latency_worst[port][bank], HIT_LATENCY));
      end
      $display("FIGURE hit_latency_bank%0d %0d", bank, worst_bank);
      if (worst_bank > worst)
        worst = worst_bank;
    end
    $display("FIGURE hit_latency_max %0d", worst);
    if (worst > HIT_LATENCY)
      fail($sformatf("hit_latency_max %0d exceeds the bound of %0d", worst, HIT_LATENCY));
  endtask

  // SUSTAINED WORKLOAD
  // R3, R4: each cycle the four ports hit four different banks, so the window
  // measures the crossbars, credit loops and banks at full rate with no conflict.
  task automatic test_workload();
    logic [39:0] resident [4][$];
    logic [39:0] warm [$];
    longint hits;
    int window = 2000;
    exact_mode = 1;
    gate_level = 2;
    for (int bank = 0; bank < 4; bank++) begin
      for (int index = 0; index < 16; index++) begin
        int set = 4 * index + bank;
        for (int way = 0; way < 2; way++) begin
          logic [39:0] address = line_address(bank, set, fresh_tag(), 0);
          resident[bank].push_back(address);
          warm.push_back(address);
        end
      end
    end
    warm_lines(warm);

    for (int port = 0; port < 4; port++) begin
      for (int item = 0; item < 2700; item++) begin
        int bank = (port + item) % 4;
        logic [39:0] address = resident[bank][$urandom_range(resident[bank].size() - 1, 0)];
        void'(send(port, OP_LOAD, {address[39:7], 2'($urandom_range(3, 0)), 5'($urandom_range(31, 0))}));
      end
    end
    cycles(300);
    measure_hits(window, hits);
    wait_idle();
    $display("FIGURE hit_bytes_per_cycle %s", rate_text(32 * hits, window));
    if (32 * hits < 128 * window)
      fail($sformatf("sustained hit rate %s bytes per cycle, below 128", rate_text(32 * hits, window)));
    $display("FIGURE cycles %0d", cycle);
  endtask

  // DIRECTED CASES
  task automatic directed_registers();
    logic [31:0] value;
    logic [31:0] old_value;
    bit same_edge;
    bit completed;
    logic [7:0] unlisted [$] = '{8'h24, 8'h28, 8'h2C, 8'h30, 8'h34, 8'h38, 8'h3C, 8'h80, 8'h84, 8'hA0, 8'hC4, 8'hFC};
    logic [7:0] read_only [$] = '{REG_STATUS, REG_DROPPED0, REG_DROPPED1, REG_PARITY_ERRORS, REG_WINDOWS, REG_WINDOW_TOTAL,
                                   8'h40, 8'h5C, 8'h7C};

    // reset values
    register_check(REG_CTRL);
    register_check(REG_PD_OVERRIDE);
    register_check(REG_STATUS);
    register_check(REG_DROPPED0, 1);
    register_check(REG_DROPPED1, 1);
    register_check(REG_PARITY_ERRORS);
    register_check(REG_WINDOWS);
    register_check(REG_WINDOW_TOTAL, 1);
    for (int bin = 0; bin < 16; bin++)
      register_check(REG_HIST + 8'(4 * bin), 1);
    foreach (unlisted[index])
      register_check(unlisted[index]);

    // writes that must be ignored
    foreach (read_only[index])
      register_write(read_only[index], $urandom());
    foreach (unlisted[index])
      register_write(unlisted[index], $urandom());
    register_check(REG_STATUS);
    register_check(REG_DROPPED0, 1);
    register_check(REG_PARITY_ERRORS);
    register_check(REG_WINDOWS);
    register_check(REG_WINDOW_TOTAL, 1);
    register_check(8'h40, 1);
    foreach (unlisted[index])
      register_check(unlisted[index]);

    // write channel orders and strobes
    for (int order = 0; order < 3; order++) begin
      register_write(REG_PD_OVERRIDE, $urandom(), order, 4'($urandom()));
      register_check(REG_PD_OVERRIDE);
      register_write(REG_CTRL, {$urandom()} & 32'hFFFF_FFFD, order, 4'h0);
      register_check(REG_CTRL);
    end

    // a read in the same axi_clk cycle as a write to the same register
    register_read(REG_PD_OVERRIDE, old_value);
    axi.write_with_read(REG_PD_OVERRIDE, old_value ^ 32'h5, value, same_edge, completed);
    if (!completed)
      fail("write with read of PD_OVERRIDE lost");
    model.register_write(REG_PD_OVERRIDE, old_value ^ 32'h5);
    if (same_edge && value[3:0] !== old_value[3:0])
      fail($sformatf("read in the cycle of a write to PD_OVERRIDE returned 0x%h, not the old 0x%h", value[3:0], old_value[3:0]));
    if (!same_edge)
      note("write and read of PD_OVERRIDE were not accepted in one axi_clk cycle");
    register_check(REG_PD_OVERRIDE);

    register_write(REG_CTRL, 32'h1);
    register_write(REG_PD_OVERRIDE, 32'h4);
    register_check(REG_STATUS);
    cycles(SETTLE_CYCLES);
  endtask

  task automatic directed_basic(int port, int bank);
    int set = fresh_set(bank);
    logic [24:0] tag = fresh_tag();
    int miss_label;
    int hit_label;
    access(port, OP_LOAD, line_address(bank, set, tag, 1), STATUS_FILLED, "first load of a line");
    for (int sector = 0; sector < 4; sector++)
      access(port, OP_LOAD, line_address(bank, set, tag, sector), STATUS_HIT, "load of a filled line");
    access(port, OP_LOAD_NO_ALLOCATE, line_address(bank, set, tag, 2), STATUS_HIT, "load-no-allocate of a resident line");

    // hit under miss
    l2.hold_new = 1;
    miss_label = send(port, OP_LOAD, line_address(bank, fresh_set(bank), fresh_tag(), 3));
    wait_l2_holds(1, "hit under miss");
    hit_label = send(port, OP_LOAD, line_address(bank, set, tag, 0));
    wait_label(hit_label);
    check_label(hit_label, STATUS_HIT, "hit under a miss");
    if (answered(miss_label))
      fail("a miss was answered while its fill was held");
    l2.release_all();
    wait_label(miss_label);
    check_label(miss_label, STATUS_FILLED, "miss after its fill");
    wait_idle();
  endtask

  task automatic directed_no_allocate(int port, int bank);
    int set = fresh_set(bank);
    logic [24:0] tag = fresh_tag();
    access(port, OP_LOAD_NO_ALLOCATE, line_address(bank, set, tag, 0), STATUS_FILLED, "load-no-allocate miss");
    access(port, OP_LOAD, line_address(bank, set, tag, 3), STATUS_FILLED, "load after a load-no-allocate miss");
    access(port, OP_LOAD, line_address(bank, set, tag, 1), STATUS_HIT, "load after its allocating fill");
  endtask

  task automatic directed_invalidate(int port, int bank);
    int set = fresh_set(bank);
    logic [24:0] tag = fresh_tag();
    access(port, OP_LOAD, line_address(bank, set, tag, 2), STATUS_FILLED, "load before an invalidate");
    access(port, OP_INVALIDATE, line_address(bank, set, tag, 0), STATUS_INVALIDATED, "invalidate hit");
    access(port, OP_LOAD, line_address(bank, set, tag, 1), STATUS_FILLED, "load after an invalidate");
    access(port, OP_INVALIDATE, line_address(bank, set, fresh_tag(), 0), STATUS_INVALIDATED, "invalidate miss");
    access(port, OP_LOAD, line_address(bank, set, tag, 3), STATUS_HIT, "load after an invalidate miss");
  endtask

  // A reserved opcode must not age the set: with every way at 2, two reserved
  // requests followed by a miss leave every way at 1, so that fill bypasses.
  task automatic directed_reserved(int port, int bank);
    int set = fresh_set(bank);
    logic [24:0] tags [4];
    logic [24:0] other = fresh_tag();
    foreach (tags[way])
      tags[way] = fresh_tag();
    fill_set_level(port, bank, set, tags, 2);
    use_override(2);
    access(port, OP_RESERVED, line_address(bank, set, tags[1], 0), STATUS_RESERVED, "reserved opcode to a resident line");
    access(port, OP_RESERVED, line_address(bank, set, other, 0), STATUS_RESERVED, "reserved opcode to an absent line");
    access(port, OP_LOAD, line_address(bank, set, other, 1), STATUS_FILLED, "miss into a set with every way at 1");
    access(port, OP_LOAD, line_address(bank, set, other, 2), STATUS_FILLED, "load after a bypassed fill");
    access(port, OP_LOAD, line_address(bank, set, other, 3), STATUS_HIT, "load after the fill into the lowest way");
    access(port, OP_LOAD, line_address(bank, set, tags[0], 0), STATUS_FILLED, "load of the evicted way 0");
    drop_override();
  endtask

  // Victim rule, bypass and aging in one set under several distances, with
  // requests both one at a time and back to back.
  task automatic directed_victims(int port, int bank);
    int set = fresh_set(bank);
    logic [24:0] tags [6];
    foreach (tags[index])
      tags[index] = fresh_tag();
    for (int round = 0; round < 6; round++) begin
      use_override($urandom_range(6, 1));
      for (int step = 0; step < 12; step++) begin
        int pick = $urandom_range(99, 0);
        logic [1:0] op = pick < 75 ? OP_LOAD : pick < 88 ? OP_LOAD_NO_ALLOCATE : OP_INVALIDATE;
        int label = send(port, op, line_address(bank, set, tags[$urandom_range(5, 0)], $urandom_range(3, 0)));
        if (round % 2 == 0)
          wait_label(label);
      end
      wait_idle();
    end
    drop_override();
  endtask

  task automatic directed_invalidate_in_flight(int port, int bank);
    int set = fresh_set(bank);
    logic [24:0] target = fresh_tag();
    logic [24:0] resident = fresh_tag();
    int load_label;
    int invalidate_label;
    int behind_label;
    access(port, OP_LOAD, line_address(bank, set, resident, 0), STATUS_FILLED, "resident line for a later hit");
    l2.hold_new = 1;
    load_label = send(port, OP_LOAD, line_address(bank, set, target, 1));
    wait_l2_holds(1, "invalidate against a miss in flight");
    invalidate_label = send(port, OP_INVALIDATE, line_address(bank, set, target, 0));
    cycles(12);
    behind_label = send(port, OP_LOAD, line_address(bank, set, resident, 2), 0, 0, 1);
    cycles(40);
    if (answered(invalidate_label))
      fail("invalidate of a line in flight answered before its fill");
    if (answered(behind_label))
      fail("a hit behind a waiting invalidate answered before the fill");
    l2.release_all();
    wait_label(load_label);
    wait_label(invalidate_label);
    wait_label(behind_label);
    check_label(load_label, STATUS_FILLED, "miss with an invalidate waiting behind it");
    check_label(invalidate_label, STATUS_INVALIDATED, "invalidate replayed after the fill");
    check_label(behind_label, STATUS_HIT, "hit behind the replayed invalidate");
    if (answered(load_label) && answered(invalidate_label) && label_answer[invalidate_label] <= label_answer[load_label])
      fail("invalidate of a line in flight answered before the miss that it waited for");
    access(port, OP_LOAD, line_address(bank, set, target, 3), STATUS_FILLED, "load of the line invalidated after its fill");
  endtask

  task automatic directed_secondary(int port, int bank);
    int set = fresh_set(bank);
    logic [24:0] tag = fresh_tag();
    int first_label;
    int second_label;
    l2.hold_new = 1;
    first_label = send(port, OP_LOAD, line_address(bank, set, tag, 0));
    wait_l2_holds(1, "secondary miss");
    second_label = send(port, OP_LOAD, line_address(bank, set, tag, 2));
    cycles(40);
    if (answered(second_label))
      fail("secondary miss answered before the fill of its line");
    if (l2.pending.size() != 1)
      fail($sformatf("secondary miss sent a miss of its own (%0d misses held)", l2.pending.size()));
    l2.release_all();
    wait_label(first_label);
    wait_label(second_label);
    check_label(first_label, STATUS_FILLED, "primary miss");
    check_label(second_label, STATUS_HIT, "secondary miss after an allocating fill");
  endtask

  task automatic directed_mshrs_busy(int port, int bank);
    int set = fresh_set(bank);
    logic [24:0] resident = fresh_tag();
    int miss_labels [4];
    logic [39:0] miss_addresses [4];
    int fifth_label;
    int under_label;
    int behind_label;
    access(port, OP_LOAD, line_address(bank, set, resident, 0), STATUS_FILLED, "resident line for hits under misses");
    l2.hold_new = 1;
    for (int index = 0; index < 4; index++) begin
      miss_addresses[index] = line_address(bank, fresh_set(bank), fresh_tag(), index);
      miss_labels[index] = send(port, OP_LOAD, miss_addresses[index]);
    end
    wait_l2_holds(4, "four MSHRs busy");
    under_label = send(port, OP_LOAD, line_address(bank, set, resident, 1));
    wait_label(under_label);
    check_label(under_label, STATUS_HIT, "hit with four misses outstanding");
    fifth_label = send(port, OP_LOAD, line_address(bank, fresh_set(bank), fresh_tag(), 0));
    cycles(8);
    behind_label = send(port, OP_LOAD, line_address(bank, set, resident, 2), 0, 0, 1);
    cycles(40);
    if (answered(fifth_label) || answered(behind_label))
      fail("a request behind a miss with no free MSHR was answered before any MSHR retired");
    if (l2.pending.size() != 4)
      fail($sformatf("a fifth miss reached the L2 with four MSHRs busy (%0d held)", l2.pending.size()));
    l2.hold_new = 0;
    l2.release_line(address_line(miss_addresses[2]));
    wait_label(miss_labels[2]);
    wait_label(behind_label);
    wait_label(fifth_label);
    check_label(miss_labels[2], STATUS_FILLED, "released miss");
    check_label(behind_label, STATUS_HIT, "hit behind the replayed miss");
    check_label(fifth_label, STATUS_FILLED, "miss replayed until an MSHR retired");
    if (answered(behind_label) && answered(miss_labels[2]) && label_answer[behind_label] <= label_answer[miss_labels[2]])
      fail("hit behind a waiting miss answered before the MSHR that it waited for retired");
    l2.release_all();
    wait_idle();
    for (int index = 0; index < 4; index++)
      check_label(miss_labels[index], STATUS_FILLED, "held miss");
  endtask

  // The fill cannot pick the invalidated way: its victim, way 0, is lower.
  task automatic directed_invalidate_during_fill(int port, int bank);
    int set = fresh_set(bank);
    logic [24:0] first = fresh_tag();
    logic [24:0] second = fresh_tag();
    logic [24:0] filled = fresh_tag();
    int fill_label;
    int invalidate_label;
    access(port, OP_LOAD, line_address(bank, set, first, 0), STATUS_FILLED, "way 0 line");
    access(port, OP_LOAD, line_address(bank, set, second, 0), STATUS_FILLED, "way 1 line");
    access(port, OP_INVALIDATE, line_address(bank, set, first, 0), STATUS_INVALIDATED, "freeing way 0");
    l2.hold_new = 1;
    fill_label = send(port, OP_LOAD, line_address(bank, set, filled, 2));
    wait_l2_holds(1, "invalidate during a fill");
    wait_idle_except_l2();
    gate_level = 0;
    l2.release_all();
    while (!l2.active)
      @(negedge core_clk);
    invalidate_label = send(port, OP_INVALIDATE, line_address(bank, set, second, 1), 0, 0, 1);
    wait_label(fill_label);
    wait_label(invalidate_label);
    wait_idle();
    gate_level = 2;
    check_label(fill_label, STATUS_FILLED, "fill with an invalidate of its set among its beats");
    check_label(invalidate_label, STATUS_INVALIDATED, "invalidate among the beats of a fill");
    access(port, OP_LOAD, line_address(bank, set, second, 3), STATUS_FILLED, "load of the line invalidated during a fill");
    access(port, OP_LOAD, line_address(bank, set, filled, 0), STATUS_HIT, "load of the line filled around an invalidate");
  endtask

  task automatic wait_queues_empty();
    bit empty = 0;
    while (!empty) begin
      @(negedge core_clk);
      empty = 1;
      for (int port = 0; port < 4; port++)
        if (request_queue[port].size() != 0 || drive_valid[port])
          empty = 0;
    end
    cycles(12);
  endtask

  task automatic wait_idle_except_l2();
    longint start = cycle;
    bit quiet_ports = 0;
    while (!quiet_ports && cycle - start < 4000) begin
      @(negedge core_clk);
      quiet_ports = 1;
      for (int port = 0; port < 4; port++)
        if (request_queue[port].size() != 0 || drive_valid[port])
          quiet_ports = 0;
    end
    cycles(12);
  endtask

  task automatic directed_same_line_all_ports();
    int bank = $urandom_range(3, 0);
    int set = fresh_set(bank);
    logic [24:0] tag = fresh_tag();
    int labels [4];
    int filled = 0;
    wait_idle();
    for (int port = 0; port < 4; port++)
      labels[port] = send(port, OP_LOAD, line_address(bank, set, tag, port), 0, 1);
    wait_idle();
    for (int port = 0; port < 4; port++) begin
      if (label_sent[labels[port]] != label_sent[labels[0]])
        note("the four requests to one line were not accepted in one cycle");
      if (label_status[labels[port]] == STATUS_FILLED)
        filled++;
      else if (label_status[labels[port]] != STATUS_HIT)
        fail($sformatf("port %0d: status %0d for a line requested by four ports", port, label_status[labels[port]]));
    end
    if (filled != 1)
      fail($sformatf("one line requested by four ports in one cycle: %0d fills answered, expected 1", filled));
    for (int port = 0; port < 4; port++)
      labels[port] = send(port, OP_LOAD, line_address(bank, set, tag, 3 - port));
    wait_idle();
    for (int port = 0; port < 4; port++)
      check_label(labels[port], STATUS_HIT, "resident line requested by four ports in one cycle");
  endtask

  task automatic directed_parity();
    int bank = $urandom_range(3, 0);
    int port = $urandom_range(3, 0);
    int set = fresh_set(bank);
    logic [24:0] tag = fresh_tag();
    int labels [4];
    int common_set;
    logic [24:0] bank_tags [4];

    // a load finds the error and refetches the line
    wait_idle();
    register_write(REG_INJECT, 32'(1 << bank));
    cycles(SETTLE_CYCLES);
    access(port, OP_LOAD, line_address(bank, set, tag, 0), STATUS_FILLED, "fill written with a wrong parity bit");
    access(port, OP_LOAD, line_address(bank, set, tag, 1), STATUS_FILLED, "load of a line with a tag parity error");
    register_check(REG_PARITY_ERRORS);
    access(port, OP_LOAD, line_address(bank, set, tag, 2), STATUS_HIT, "load after the refetch");
    register_check(REG_PARITY_ERRORS);

    // an invalidate finds it too, and the line stays in error until refetched
    set = fresh_set(bank);
    tag = fresh_tag();
    register_write(REG_INJECT, 32'(1 << bank));
    cycles(SETTLE_CYCLES);
    access(port, OP_LOAD, line_address(bank, set, tag, 3), STATUS_FILLED, "second fill with a wrong parity bit");
    access(port, OP_INVALIDATE, line_address(bank, set, tag, 0), STATUS_INVALIDATED, "invalidate of a line in error");
    access(port, OP_LOAD, line_address(bank, set, tag, 0), STATUS_FILLED, "load after the invalidate of a line in error");
    register_check(REG_PARITY_ERRORS);

    // a load-no-allocate finds it and bypasses, so the next load finds it again
    set = fresh_set(bank);
    tag = fresh_tag();
    register_write(REG_INJECT, 32'(1 << bank));
    cycles(SETTLE_CYCLES);
    access(port, OP_LOAD, line_address(bank, set, tag, 1), STATUS_FILLED, "third fill with a wrong parity bit");
    access(port, OP_LOAD_NO_ALLOCATE, line_address(bank, set, tag, 2), STATUS_FILLED, "load-no-allocate of a line in error");
    access(port, OP_LOAD, line_address(bank, set, tag, 3), STATUS_FILLED, "load after a load-no-allocate found an error");
    access(port, OP_LOAD, line_address(bank, set, tag, 0), STATUS_HIT, "load after the refetch of a line in error");
    register_check(REG_PARITY_ERRORS);

    // R6: parity errors in four banks in one cycle
    common_set = 50 + $urandom_range(6, 0);
    wait_idle();
    register_write(REG_INJECT, 32'hF);
    cycles(SETTLE_CYCLES);
    for (int index = 0; index < 4; index++) begin
      bank_tags[index] = fresh_tag();
      labels[index] = send(index, OP_LOAD, line_address(index, common_set, bank_tags[index], 0));
    end
    wait_idle();
    for (int index = 0; index < 4; index++) begin
      check_label(labels[index], STATUS_FILLED, "fill with a wrong parity bit in every bank");
      labels[index] = send(index, OP_LOAD, line_address(index, common_set, bank_tags[index], 1));
    end
    wait_idle();
    for (int index = 0; index < 4; index++)
      check_label(labels[index], STATUS_FILLED, "four parity errors in one cycle");
    register_check(REG_PARITY_ERRORS);
    register_check(REG_STATUS);
  endtask

  // PROTOCOL MODEL COUNTEREXAMPLES
  // S2: a replayed pass must not age the set. Every way stands at 2, so the
  // primary miss leaves them at 1 and its fill bypasses. Only then does the
  // secondary load run, miss again, age the set to 0 and allocate way 0.
  task automatic replayed_pass_has_no_effect(int port, int bank);
    int set = fresh_set(bank);
    logic [24:0] tags [4];
    logic [24:0] target = fresh_tag();
    int first_label;
    int second_label;
    foreach (tags[way])
      tags[way] = fresh_tag();
    fill_set_level(port, bank, set, tags, 2);
    use_override(2);
    l2.hold_new = 1;
    first_label = send(port, OP_LOAD, line_address(bank, set, target, 0));
    wait_l2_holds(1, "S2");
    second_label = send(port, OP_LOAD, line_address(bank, set, target, 3));
    cycles(60);
    l2.release_all();
    wait_label(first_label);
    wait_label(second_label);
    wait_idle();
    check_label(first_label, STATUS_FILLED, "S2 primary miss into a set with no way at 0");
    check_label(second_label, STATUS_FILLED, "S2 secondary miss after a bypassed fill");
    access(port, OP_LOAD, line_address(bank, set, target, 1), STATUS_HIT, "S2 line allocated by the second fill");
    access(port, OP_LOAD, line_address(bank, set, tags[0], 1), STATUS_FILLED, "S2 way 0 evicted by the second fill");
    access(port, OP_LOAD, line_address(bank, set, tags[3], 1), STATUS_HIT, "S2 way 3 kept");
    drop_override();
  endtask

  // A load hit of a line with an invalidate of it right behind, and an
  // invalidate miss with a load right behind. Neither may wait for an MSHR.
  task automatic request_ahead_compare(int port, int bank);
    int set = fresh_set(bank);
    logic [24:0] tag = fresh_tag();
    int labels [2];
    access(port, OP_LOAD, line_address(bank, set, tag, 0), STATUS_FILLED, "line for the compare against the request ahead");
    labels[0] = send(port, OP_LOAD, line_address(bank, set, tag, 1));
    labels[1] = send(port, OP_INVALIDATE, line_address(bank, set, tag, 2));
    wait_label(labels[1]);
    check_label(labels[0], STATUS_HIT, "load hit with an invalidate of its line behind it");
    check_label(labels[1], STATUS_INVALIDATED, "invalidate right behind a load hit of its line");
    labels[0] = send(port, OP_INVALIDATE, line_address(bank, set, tag, 3));
    labels[1] = send(port, OP_LOAD, line_address(bank, set, tag, 0));
    wait_label(labels[1]);
    check_label(labels[0], STATUS_INVALIDATED, "invalidate miss with a load of its line behind it");
    check_label(labels[1], STATUS_FILLED, "load right behind an invalidate miss of its line");
    wait_idle();
  endtask

  // Loads of a line in flight in every cycle around the beats of its fill, so
  // that one is replayed in the cycle in which beat 3 issues and the MSHR retires.
  task automatic retirement_beside_replay(int port, int bank);
    int set = fresh_set(bank);
    logic [24:0] tag = fresh_tag();
    int fill_label;
    int labels [$];
    l2.hold_new = 1;
    fill_label = send(port, OP_LOAD, line_address(bank, set, tag, 0));
    wait_l2_holds(1, "retirement beside a replay");
    wait_idle_except_l2();
    gate_level = 0;
    l2.gap_percent = 50;
    l2.gap_max = 2;
    l2.release_all();
    for (int index = 0; index < 16; index++)
      labels.push_back(send(port, OP_LOAD, line_address(bank, set, tag, index % 4), 0, 0, 1));
    wait_idle();
    l2.gap_percent = 0;
    gate_level = 2;
    check_label(fill_label, STATUS_FILLED, "fill with loads of its line around every beat");
    foreach (labels[index])
      check_label(labels[index], STATUS_HIT, "load of a line in flight around its beats");
  endtask

  // Two fills to one empty set back to back. The second must see the reload
  // of the first one's beat 3 and take the next way.
  task automatic fills_back_to_back(int port, int bank);
    int set = fresh_set(bank);
    logic [24:0] first = fresh_tag();
    logic [24:0] second = fresh_tag();
    l2.hold_new = 1;
    void'(send(port, OP_LOAD, line_address(bank, set, first, 1)));
    void'(send(port, OP_LOAD, line_address(bank, set, second, 2)));
    wait_l2_holds(2, "fills back to back");
    wait_idle_except_l2();
    gate_level = 0;
    l2.release_all();
    wait_idle();
    gate_level = 2;
    access(port, OP_LOAD, line_address(bank, set, first, 0), STATUS_HIT, "first of two fills back to back");
    access(port, OP_LOAD, line_address(bank, set, second, 0), STATUS_HIT, "second of two fills back to back");
  endtask

  // A request right behind an invalidate hit issues again after the tag write,
  // with no MSHR live to wait for.
  task automatic request_behind_invalidate(int port, int bank);
    int set = fresh_set(bank);
    logic [24:0] gone = fresh_tag();
    logic [24:0] kept = fresh_tag();
    int labels [3];
    access(port, OP_LOAD, line_address(bank, set, gone, 0), STATUS_FILLED, "line to invalidate");
    access(port, OP_LOAD, line_address(bank, set, kept, 0), STATUS_FILLED, "line behind the invalidate");
    labels[0] = send(port, OP_INVALIDATE, line_address(bank, set, gone, 1));
    labels[1] = send(port, OP_LOAD, line_address(bank, set, kept, 1));
    labels[2] = send(port, OP_LOAD, line_address(bank, set, gone, 2));
    wait_label(labels[2]);
    check_label(labels[0], STATUS_INVALIDATED, "invalidate hit with requests behind it");
    check_label(labels[1], STATUS_HIT, "hit right behind an invalidate's tag write");
    check_label(labels[2], STATUS_FILLED, "load of the invalidated line right behind");
    wait_idle();
  endtask

  // Misses with every MSHR busy and secondary misses replay over and over.
  // Each gives its response slot back, so the bank then still serves one hit a
  // cycle.
  task automatic replays_return_slots(int port, int bank);
    int set = fresh_set(bank);
    logic [24:0] resident = fresh_tag();
    logic [24:0] held [4];
    longint hits;
    access(port, OP_LOAD, line_address(bank, set, resident, 0), STATUS_FILLED, "line for the hit stream");
    l2.hold_new = 1;
    foreach (held[index]) begin
      held[index] = fresh_tag();
      void'(send(port, OP_LOAD, line_address(bank, fresh_set(bank), held[index], 0)));
    end
    wait_l2_holds(4, "replays");
    for (int index = 0; index < 3; index++)
      void'(send(port, OP_LOAD, line_address(bank, fresh_set(bank), fresh_tag(), 0), 0, 0, 1));
    cycles(200);
    l2.release_all();
    wait_idle();
    for (int item = 0; item < 500; item++)
      void'(send(port, OP_LOAD, line_address(bank, set, resident, $urandom_range(3, 0))));
    cycles(100);
    measure_hits(300, hits);
    wait_idle();
    if (hits != 300)
      fail($sformatf("bank %0d served %0d hits in 300 cycles after a run of replays", bank, hits));
  endtask

  // An invalidate hit lands among the later beats of a fill to its set. Its 0
  // and the reload of beat 3 go to different ways and must both be kept: the
  // next miss takes the invalidated way and the one after finds no way at 0.
  task automatic invalidate_beside_beat3(int port, int bank);
    int set = fresh_set(bank);
    logic [24:0] tags [4];
    logic [24:0] filled = fresh_tag();
    logic [24:0] later = fresh_tag();
    logic [24:0] last = fresh_tag();
    int labels [2];
    foreach (tags[way])
      tags[way] = fresh_tag();
    use_override(15);
    for (int way = 0; way < 4; way++)
      access(port, OP_LOAD, line_address(bank, set, tags[way], 0), STATUS_FILLED, "set for an invalidate beside beat 3");
    access(port, OP_INVALIDATE, line_address(bank, set, tags[2], 0), STATUS_INVALIDATED, "freeing way 2");
    l2.hold_new = 1;
    labels[0] = send(port, OP_LOAD, line_address(bank, set, filled, 3));
    wait_l2_holds(1, "invalidate beside beat 3");
    wait_idle_except_l2();
    gate_level = 0;
    l2.gap_percent = 100;
    l2.gap_max = 2;
    l2.release_all();
    while (!(l2.active && l2.beat >= 2))
      @(negedge core_clk);
    labels[1] = send(port, OP_INVALIDATE, line_address(bank, set, tags[1], 1), 0, 0, 1);
    wait_idle();
    l2.gap_percent = 0;
    gate_level = 2;
    check_label(labels[0], STATUS_FILLED, "fill with an invalidate beside its last beat");
    check_label(labels[1], STATUS_INVALIDATED, "invalidate beside the last beat of a fill");
    access(port, OP_LOAD, line_address(bank, set, later, 0), STATUS_FILLED, "miss after an invalidate beside beat 3");
    access(port, OP_LOAD, line_address(bank, set, later, 1), STATUS_HIT, "line in the invalidated way");
    access(port, OP_LOAD, line_address(bank, set, filled, 0), STATUS_HIT, "line filled beside the invalidate");
    access(port, OP_LOAD, line_address(bank, set, last, 0), STATUS_FILLED, "miss with no way at 0");
    access(port, OP_LOAD, line_address(bank, set, last, 1), STATUS_FILLED, "load after a bypassed fill");
    drop_override();
  endtask

  // An invalidate hit and the first beat of a fill to its set in nearly the
  // same cycle, tried at several offsets. Whichever is served first, the fill
  // allocates, into the invalidated way 0 or the free way 3, and its line must
  // then hit: the invalidate's later tag write must not clear it.
  task automatic invalidate_into_beat0(int port, int bank);
    for (int offset = 0; offset < 6; offset++) begin
      int set = fresh_set(bank);
      logic [24:0] tags [3];
      logic [24:0] filled = fresh_tag();
      int labels [3];
      foreach (tags[way])
        tags[way] = fresh_tag();
      use_override(15);
      for (int way = 0; way < 3; way++)
        access(port, OP_LOAD, line_address(bank, set, tags[way], 0), STATUS_FILLED, "set for an invalidate into beat 0");
      l2.hold_new = 1;
      labels[0] = send(port, OP_LOAD, line_address(bank, set, filled, 0), 0, 1);
      wait_l2_holds(1, "invalidate into beat 0");
      wait_idle_except_l2();
      exact_mode = 0;
      gate_level = 0;
      if (offset < 3) begin
        labels[1] = send(port, OP_INVALIDATE, line_address(bank, set, tags[0], 0), 0, 0, 1);
        cycles(offset);
        l2.release_all();
      end else begin
        l2.release_all();
        cycles(offset - 3);
        labels[1] = send(port, OP_INVALIDATE, line_address(bank, set, tags[0], 0), 0, 0, 1);
      end
      wait_idle();
      check_label(labels[0], STATUS_FILLED, "fill beside an invalidate of its set");
      check_label(labels[1], STATUS_INVALIDATED, "invalidate beside the first beat of a fill");
      labels[2] = send(port, OP_LOAD, line_address(bank, set, filled, 1));
      wait_label(labels[2]);
      check_label(labels[2], STATUS_HIT, "line filled beside an invalidate of its set");
      for (int way = 0; way < 3; way++)
        access(port, OP_INVALIDATE, line_address(bank, set, tags[way], 0), STATUS_INVALIDATED, "clean-up");
      access(port, OP_INVALIDATE, line_address(bank, set, filled, 0), STATUS_INVALIDATED, "clean-up");
      exact_mode = 1;
      gate_level = 2;
      begin
        model_request_t requester;
        void'(model.fill(bank, line_address(bank, set, filled, 0) >> 7, requester));
        absorb_model();
      end
      for (int way = 0; way < 4; way++)
        model.set_way(bank, set, way, 0, '0, 4'd0);
      drop_override();
    end
  endtask

  // BEAT-0 HOLD
  // Releases the held fill of first, and that of second once first has
  // started, with gap idle cycles between the last beat of one and beat 0 of
  // the other.
  task automatic release_back_to_back(logic [32:0] first, logic [32:0] second, int gap);
    l2.release_line(first);
    while (!(l2.active && l2.current.line == first))
      @(negedge core_clk);
    l2.start_gap = gap;
    l2.release_line(second);
    while (!(l2.active && l2.current.line == second))
      @(negedge core_clk);
    l2.start_gap = -1;
  endtask

  // Releases the held fills of lines, one alone or two back to back, and sends
  // one request planned to be transferred offset cycles after the beat-0
  // handshake of the last fill. The plan holds only while the request and fill
  // ports stay ready, so the offset is measured again at the ports.
  task automatic request_beside_beat0(int port, logic [1:0] op, logic [39:0] address, logic [32:0] lines [$], int gap,
                                      int offset, string what, output int label);
    // Every held miss is due by the release, so its fill starts at once.
    longint release_cycle = cycle + l2.latency_max + 8;
    longint beat0_cycle = release_cycle + 2 + (lines.size() > 1 ? 4 + gap : 0);
    longint send_cycle = beat0_cycle + offset - 2;
    longint last_line = longint'(lines[lines.size() - 1]);
    label = -1;
    fork
      begin
        cycles(int'(release_cycle - cycle));
        if (lines.size() > 1)
          release_back_to_back(lines[0], lines[1], gap);
        else
          l2.release_line(lines[0]);
      end
      begin
        cycles(int'(send_cycle - cycle));
        label = send(port, op, address);
      end
    join
    while (!label_sent.exists(label) || !first_beat_cycle.exists(last_line))
      @(negedge core_clk);
    if (label_sent[label] - first_beat_cycle[last_line] != offset)
      fail($sformatf("bench set-up: %s: request transferred %0d cycles from beat 0, planned %0d", what,
                     label_sent[label] - first_beat_cycle[last_line], offset));
  endtask

  // The bench has worked out from the ports in which order the bank served the
  // fills and the request, and the reference model takes the set as they left it.
  function automatic void settle_model_set(int bank, int set, logic [32:0] lines [$]);
    model_request_t requester;
    foreach (lines[index])
      void'(model.fill(bank, lines[index], requester));
    absorb_model();
    for (int way = 0; way < 4; way++)
      model.set_way(bank, set, way, 0, '0, 4'd0);
  endfunction

  // Beat-0 hold behind a fill's beat 3. Two fills to one empty set follow each
  // other on the fill port with 0, 1 or 2 idle cycles between them. With no
  // gap, beat 0 of the second waits at issue while beat 3 of the first reloads
  // way 0, and it must then take way 1, so both lines hit.
  task automatic hold_behind_fill_beat3(int port, int bank);
    use_override(2);
    for (int gap = 0; gap < 3; gap++) begin
      int set = fresh_set(bank);
      logic [24:0] first = fresh_tag();
      logic [24:0] second = fresh_tag();
      logic [39:0] first_address = line_address(bank, set, first, $urandom_range(3, 0));
      logic [39:0] second_address = line_address(bank, set, second, $urandom_range(3, 0));
      string what = $sformatf("beat-0 hold behind a fill's beat 3, gap %0d", gap);

      empty_set(port, bank, set);
      l2.hold_new = 1;
      void'(send(port, OP_LOAD, first_address));
      void'(send(port, OP_LOAD, second_address));
      wait_l2_holds(2, what);
      l2.hold_new = 0;
      wait_idle_except_l2();
      gate_level = 0;
      // Both held misses are due before the release, so the gap is exact.
      cycles(l2.latency_max);
      release_back_to_back(address_line(first_address), address_line(second_address), gap);
      wait_idle();
      gate_level = 2;

      access(port, OP_LOAD, line_address(bank, set, first, $urandom_range(3, 0)), STATUS_HIT, {what, ": first line"});
      access(port, OP_LOAD, line_address(bank, set, second, $urandom_range(3, 0)), STATUS_HIT, {what, ": second line"});
    end
    drop_override();
  endtask

  // Beat-0 hold behind an invalidate hit. Line A has just been filled into way
  // 0 of an empty set, and the fill of B follows after one idle cycle. An
  // invalidate of A is sent from 6 cycles before beat 0 of B to 2 after, so
  // that at some point it is in lookup while beat 0 waits at the fill head. B
  // asks for sector 0 from the invalidate's port, so the order of their
  // responses is the order in which the bank served them. With PD 2, B must
  // take way 0 behind the invalidate and way 1 ahead of it, which shows once B
  // has aged to 0 and the next fill picks its victim. With PD 0 every victim
  // is way 0, so B must read back whole from way 0 whichever went first.
  task automatic hold_behind_invalidate_hit(int port, int bank, int distance);
    int orders [2] = '{0, 0};
    string ahead = "";
    use_override(distance);
    for (int offset = -6; offset <= 2; offset++) begin
      int set = fresh_set(bank);
      logic [24:0] first = fresh_tag();
      logic [24:0] second = fresh_tag();
      logic [39:0] first_address = line_address(bank, set, first, $urandom_range(3, 0));
      logic [39:0] second_address = line_address(bank, set, second, 0);
      logic [32:0] lines [$] = '{address_line(first_address), address_line(second_address)};
      int labels [3];
      bit invalidate_first;
      string what = $sformatf("beat-0 hold behind an invalidate hit, PD %0d, offset %0d", distance, offset);

      empty_set(port, bank, set);
      l2.hold_new = 1;
      labels[0] = send(port, OP_LOAD, first_address, 0, 1);
      labels[1] = send(port, OP_LOAD, second_address, 0, 1);
      wait_l2_holds(2, what);
      l2.hold_new = 0;
      wait_idle_except_l2();
      exact_mode = 0;
      gate_level = 0;
      request_beside_beat0(port, OP_INVALIDATE, line_address(bank, set, first, $urandom_range(3, 0)), lines, 1, offset,
                           what, labels[2]);
      wait_idle();
      check_label(labels[0], STATUS_FILLED, {what, ": load of A"});
      check_label(labels[1], STATUS_FILLED, {what, ": load of B"});
      check_label(labels[2], STATUS_INVALIDATED, {what, ": invalidate of A"});
      invalidate_first = label_answer[labels[2]] < label_answer[labels[1]];
      orders[invalidate_first]++;
      if (invalidate_first)
        ahead = {ahead, $sformatf(" %0d", offset)};

      exact_mode = 1;
      gate_level = 2;
      settle_model_set(bank, set, lines);
      model.set_way(bank, set, (invalidate_first || distance == 0) ? 0 : 1, 1, second, 4'(distance));
      if (distance == 0) begin
        for (int sector = 0; sector < 4; sector++)
          access(port, OP_LOAD, line_address(bank, set, second, sector), STATUS_HIT, {what, ": B read back from way 0"});
        access(port, OP_LOAD, line_address(bank, set, first, 0), STATUS_FILLED, {what, ": A refetched into way 0"});
        access(port, OP_LOAD, line_address(bank, set, second, 1), STATUS_FILLED, {what, ": B evicted by the refetch"});
      end else begin
        access(port, OP_LOAD_NO_ALLOCATE, line_address(bank, set, fresh_tag(), 0), STATUS_FILLED, {what, ": aging miss"});
        access(port, OP_LOAD, line_address(bank, set, fresh_tag(), 0), STATUS_FILLED, {what, ": fill into the lowest way at 0"});
        access(port, OP_LOAD, line_address(bank, set, second, 2), invalidate_first ? STATUS_FILLED : STATUS_HIT,
               {what, ": B after the next fill"});
      end
    end
    note($sformatf("beat-0 hold behind an invalidate hit, PD %0d: invalidate served ahead of beat 0 at offsets%s", distance,
                   ahead));
    if (orders[0] == 0 || orders[1] == 0)
      fail($sformatf("bench set-up: beat-0 hold behind an invalidate hit, PD %0d: B served first at %0d offsets, last at %0d",
                     distance, orders[0], orders[1]));
    drop_override();
  endtask

  // Beat-0 hold behind a load hit. Line A sits in way 0 at protection 0 with
  // way 1 invalid, and B misses. A load of A is sent from 6 cycles before beat
  // 0 of B to 2 after. Served ahead of beat 0, it hits and reloads A, so B must
  // take way 1. Served behind it, it misses, because beat 0 took way 0. Either
  // way A must hit afterwards.
  task automatic hold_behind_load_hit(int port, int bank);
    int sets [9];
    logic [24:0] first [9];
    int orders [2] = '{0, 0};
    string ahead = "";
    use_override(0);
    foreach (sets[index]) begin
      sets[index] = fresh_set(bank);
      first[index] = fresh_tag();
      empty_set(port, bank, sets[index]);
      access(port, OP_LOAD, line_address(bank, sets[index], first[index], 0), STATUS_FILLED, "line left at protection 0");
    end
    use_override(2);

    foreach (sets[index]) begin
      int offset = index - 6;
      logic [24:0] second = fresh_tag();
      logic [39:0] second_address = line_address(bank, sets[index], second, $urandom_range(3, 0));
      int labels [2];
      bit hit_first;
      string what = $sformatf("beat-0 hold behind a load hit, offset %0d", offset);

      l2.hold_new = 1;
      labels[0] = send(port, OP_LOAD, second_address, 0, 1);
      wait_l2_holds(1, what);
      l2.hold_new = 0;
      wait_idle_except_l2();
      exact_mode = 0;
      gate_level = 0;
      request_beside_beat0(port, OP_LOAD, line_address(bank, sets[index], first[index], $urandom_range(3, 0)),
                           '{address_line(second_address)}, 0, offset, what, labels[1]);
      wait_idle();
      check_label(labels[0], STATUS_FILLED, {what, ": load of B"});
      hit_first = label_status[labels[1]] == STATUS_HIT;
      orders[hit_first]++;
      if (hit_first)
        ahead = {ahead, $sformatf(" %0d", offset)};

      // Behind beat 0, the miss of A also ages B once, after or before the
      // reload of beat 3. The next hit of B gives the same state either way.
      exact_mode = 1;
      gate_level = 2;
      settle_model_set(bank, sets[index], '{address_line(second_address)});
      model.set_way(bank, sets[index], hit_first ? 0 : 1, 1, first[index], 4'd2);
      model.set_way(bank, sets[index], hit_first ? 1 : 0, 1, second, hit_first ? 4'd2 : 4'd1);
      access(port, OP_LOAD, line_address(bank, sets[index], first[index], $urandom_range(3, 0)), STATUS_HIT,
             {what, ": load of A afterwards"});
      access(port, OP_LOAD, line_address(bank, sets[index], second, $urandom_range(3, 0)), STATUS_HIT,
             {what, ": load of B afterwards"});
    end
    note($sformatf("beat-0 hold behind a load hit: A hit ahead of beat 0 at offsets%s", ahead));
    if (orders[0] == 0 || orders[1] == 0)
      fail($sformatf("bench set-up: beat-0 hold behind a load hit: A hit at %0d offsets and missed at %0d", orders[1],
                     orders[0]));
    drop_override();
  endtask

  task automatic protocol_cases();
    int port = $urandom_range(3, 0);
    int bank = $urandom_range(3, 0);
    replayed_pass_has_no_effect(port, bank);
    for (int round = 0; round < 3; round++)
      request_ahead_compare($urandom_range(3, 0), $urandom_range(3, 0));
    retirement_beside_replay(port, bank);
    retirement_beside_replay($urandom_range(3, 0), $urandom_range(3, 0));
    fills_back_to_back(port, bank);
    fills_back_to_back($urandom_range(3, 0), $urandom_range(3, 0));
    request_behind_invalidate(port, bank);
    replays_return_slots(port, bank);
    invalidate_beside_beat3(port, bank);
    invalidate_into_beat0(port, bank);
    hold_behind_fill_beat3(port, bank);
    hold_behind_invalidate_hit($urandom_range(3, 0), $urandom_range(3, 0), 2);
    hold_behind_load_hit($urandom_range(3, 0), $urandom_range(3, 0));
    hold_behind_invalidate_hit($urandom_range(3, 0), $urandom_range(3, 0), 0);
  endtask

  task automatic test_directed();
    exact_mode = 1;
    gate_level = 2;
    directed_registers();
    for (int round = 0; round < 2; round++) begin
      int port = $urandom_range(3, 0);
      int bank = $urandom_range(3, 0);
      directed_basic(port, bank);
      directed_no_allocate(port, bank);
      directed_invalidate(port, bank);
      directed_reserved(port, bank);
      directed_victims(port, bank);
      directed_invalidate_in_flight(port, bank);
      directed_secondary(port, bank);
      directed_mshrs_busy(port, bank);
      directed_invalidate_during_fill(port, bank);
    end
    directed_same_line_all_ports();
    directed_parity();
    protocol_cases();
  endtask

  // RANDOM TRAFFIC
  function automatic void build_pools(int even_sets, int odd_sets, int tags);
    pool_tags.delete();
    for (int index = 0; index < tags; index++)
      pool_tags.push_back(fresh_tag());
    // two lines that differ only above the partial tag
    pool_tags.push_back({~pool_tags[0][24:15], pool_tags[0][14:0]});
    for (int bank = 0; bank < 4; bank++) begin
      pool_sets[bank].delete();
      for (int index = 0; index < even_sets; index++)
        pool_sets[bank].push_back(2 * $urandom_range(31, 0));
      for (int index = 0; index < odd_sets; index++)
        pool_sets[bank].push_back(2 * $urandom_range(31, 0) + 1);
    end
  endfunction

  task automatic vary_pressure(longint until_cycle);
    int percents [5] = '{100, 90, 60, 30, 8};
    while (cycle < until_cycle) begin
      for (int port = 0; port < 4; port++) begin
        ready_percent[port] = percents[$urandom_range(4, 0)];
        ready_hold[port] = $urandom_range(99, 0) < 8;
      end
      l2.miss_ready_percent = percents[$urandom_range(3, 0)];
      l2.latency_min = $urandom_range(10, 1);
      l2.latency_max = l2.latency_min + $urandom_range(60, 0);
      l2.gap_percent = $urandom_range(2, 0) * 35;
      axi.ready_percent = percents[$urandom_range(3, 0)];
      cycles($urandom_range(700, 250));
    end
    for (int port = 0; port < 4; port++) begin
      ready_percent[port] = 100;
      ready_hold[port] = 0;
    end
    l2.miss_ready_percent = 100;
    axi.ready_percent = 100;
  endtask

  task automatic registers_during_traffic(longint until_cycle);
    while (cycle < until_cycle - 400) begin
      cycles($urandom_range(600, 200));
      case ($urandom_range(2, 0))
        0: begin
          register_write(REG_PD_OVERRIDE, $urandom());
          register_write(REG_CTRL, {30'b0, 1'($urandom_range(1, 0)), 1'b1});
          cycles(SETTLE_CYCLES);
          register_check(REG_CTRL);
          register_check(REG_PD_OVERRIDE);
          register_check(REG_STATUS);
        end
        1: begin
          register_check(REG_PARITY_ERRORS);
          register_check(REG_WINDOWS);
        end
        default: check_drop_bounds("during traffic");
      endcase
    end
  endtask

  task automatic test_random_mixed();
    longint until_cycle;
    exact_mode = 0;
    gate_level = 0;
    build_pools(3, 3, 8);
    for (int port = 0; port < 4; port++) begin
      traffic[port] = TRAFFIC_POOL;
      issue_percent[port] = 70;
      max_outstanding[port] = 48;
    end
    l2.gap_percent = 35;
    until_cycle = cycle + 14000;
    fork
      vary_pressure(until_cycle);
      registers_during_traffic(until_cycle);
    join
    stop_traffic();
  endtask

  task automatic test_random_exact();
    int banks [4] = '{0, 1, 2, 3};
    exact_mode = 1;
    gate_level = 1;
    build_pools(2, 2, 6);
    for (int epoch = 0; epoch < 8; epoch++) begin
      banks.shuffle();
      for (int bank = 0; bank < 4; bank++)
        owner[banks[bank]] = bank;
      // now and then port 1 takes two banks and port 0 none
      if (epoch % 3 == 2)
        owner[banks[0]] = 1;
      for (int port = 0; port < 4; port++) begin
        traffic[port] = TRAFFIC_POOL;
        issue_percent[port] = 40 + 15 * $urandom_range(4, 0);
        max_outstanding[port] = 32;
      end
      vary_pressure(cycle + 1600);
      stop_traffic();
      wait_idle();
      case (epoch % 4)
        1: use_override($urandom_range(9, 1));
        3: drop_override();
        default: ;
      endcase
      register_check(REG_PARITY_ERRORS);
      register_check(REG_WINDOWS);
      register_check(REG_STATUS);
    end
  endtask

  // R4: ONE RESPONSE PORT HELD NOT READY
  task automatic test_stall();
    logic [39:0] resident [4][$];
    logic [39:0] warm [$];
    int unsent;
    exact_mode = 1;
    gate_level = 2;
    for (int bank = 0; bank < 4; bank++)
      for (int index = 0; index < 8; index++) begin
        logic [39:0] address = line_address(bank, 8 * index + 2 * bank + index % 2, fresh_tag(), 0);
        resident[bank].push_back(address);
        warm.push_back(address);
      end
    warm_lines(warm);

    for (int held = 0; held < 4; held++) begin
      int hold_port = (held + 1) % 4;
      ready_hold[hold_port] = 1;
      for (int port = 0; port < 4; port++)
        for (int item = 0; item < (held == 0 ? 1800 : 500); item++) begin
          int bank = $urandom_range(3, 0);
          logic [39:0] address = resident[bank][$urandom_range(7, 0)];
          void'(send(port, OP_LOAD, {address[39:7], 2'($urandom_range(3, 0)), 5'($urandom_range(31, 0))}));
        end
      cycles(held == 0 ? 3000 : 700);
      unsent = request_queue[hold_port].size();
      note($sformatf("port %0d held not ready, %0d of its requests still unsent", hold_port, unsent));
      ready_hold[hold_port] = 0;
      wait_idle();
    end

    // the same with misses and fills in the mix
    exact_mode = 0;
    gate_level = 0;
    build_pools(3, 3, 8);
    for (int port = 0; port < 4; port++) begin
      traffic[port] = TRAFFIC_POOL;
      issue_percent[port] = 80;
    end
    l2.gap_percent = 35;
    for (int port = 0; port < 4; port++) begin
      ready_hold[port] = 1;
      cycles(600);
      ready_hold[port] = 0;
      cycles(150);
    end
    stop_traffic();
  endtask

  // FILLS AND MISSES DURING HIT STREAMS
  task automatic stream_hits(logic [39:0] resident [4][$], int items, bit rotate);
    for (int port = 0; port < 4; port++)
      for (int item = 0; item < items; item++) begin
        int bank = rotate ? (port + item) % 4 : port;
        logic [39:0] address = resident[bank][$urandom_range(resident[bank].size() - 1, 0)];
        void'(send(port, OP_LOAD, {address[39:7], 2'($urandom_range(3, 0)), 5'($urandom_range(31, 0))}));
      end
  endtask

  // R5: hits to the set of a fill in every cycle around its beats. The fill
  // goes to way 1, so the hits age way 2 to exactly 1, and the next miss must
  // evict way 2. A lost aging write keeps way 2, and a lost reload of the
  // filled way evicts way 1 instead.
  task automatic fill_among_hits(int port, int bank);
    int set = fresh_set(bank);
    logic [24:0] hot = fresh_tag();
    logic [24:0] spare = fresh_tag();
    logic [24:0] aged = fresh_tag();
    logic [24:0] filled = fresh_tag();
    logic [24:0] later = fresh_tag();
    int fill_label;
    int count;
    int labels [$];
    use_override(15);
    access(port, OP_LOAD, line_address(bank, set, hot, 0), STATUS_FILLED, "R5 way 0 line");
    access(port, OP_LOAD, line_address(bank, set, spare, 0), STATUS_FILLED, "R5 way 1 line");
    access(port, OP_LOAD, line_address(bank, set, aged, 0), STATUS_FILLED, "R5 way 2 line");
    access(port, OP_INVALIDATE, line_address(bank, set, spare, 0), STATUS_INVALIDATED, "R5 freeing way 1");
    l2.hold_new = 1;
    fill_label = send(port, OP_LOAD, line_address(bank, set, filled, $urandom_range(3, 0)));
    wait_l2_holds(1, "R5");
    wait_idle_except_l2();
    count = model.protection[bank][set][2] - 1;
    gate_level = 0;
    for (int index = 0; index < count; index++)
      labels.push_back(send(port, OP_LOAD, line_address(bank, set, hot, $urandom_range(3, 0))));
    while (!label_sent.exists(labels[1]))
      @(negedge core_clk);
    l2.release_all();
    wait_idle();
    gate_level = 2;
    check_label(fill_label, STATUS_FILLED, "R5 fill among hits");
    foreach (labels[index])
      check_label(labels[index], STATUS_HIT, "R5 hit around a fill beat");
    access(port, OP_LOAD, line_address(bank, set, later, 1), STATUS_FILLED, "R5 miss after the hit stream");
    access(port, OP_LOAD, line_address(bank, set, aged, 2), STATUS_FILLED, "R5 way aged to 0 by the hits was evicted");
    access(port, OP_LOAD, line_address(bank, set, filled, 0), STATUS_HIT, "R5 filled way kept its reloaded value");
    access(port, OP_LOAD, line_address(bank, set, hot, 0), STATUS_HIT, "R5 hit way kept");
    access(port, OP_LOAD, line_address(bank, set, later, 3), STATUS_HIT, "R5 line filled after the stream");
    drop_override();
  endtask

  task automatic empty_set(int port, int bank, int set);
    for (int way = 0; way < 4; way++)
      if (model.tag_valid[bank][set][way])
        access(port, OP_INVALIDATE, line_address(bank, set, model.tag_value[bank][set][way], 0), STATUS_INVALIDATED,
               "emptying a set");
  endtask

  // R5: the first beat of a fill reads the protection values with the write of
  // the lookup just ahead of it forwarded. With a distance of 1 and hits
  // alternating between the lines of ways 0 and 1, the line not hit last is the
  // lowest way at 0, so it must be the victim, and the next access of the
  // stream, to that line, must miss. A stale read evicts the line just hit
  // instead. The first access after the beat is the first that is not a hit
  // answered in exactly 6 cycles, because the beat took its issue slot.
  task automatic forwarding_probe(int port, int bank, int set, output bit placed);
    logic [24:0] tags [4];
    logic [24:0] filled = fresh_tag();
    logic [39:0] fill_address = line_address(bank, set, filled, 0);
    model_request_t requester;
    int labels [$];
    int fill_label;
    int first_after = -1;
    int count = 24;

    placed = 0;
    empty_set(port, bank, set);
    foreach (tags[way])
      tags[way] = fresh_tag();
    use_override(15);
    for (int way = 0; way < 4; way++)
      access(port, OP_LOAD, line_address(bank, set, tags[way], way), STATUS_FILLED, "forwarding probe set-up");
    use_override(1);
    l2.hold_new = 1;
    fill_label = send(port, OP_LOAD, fill_address, 0, 1);
    wait_l2_holds(1, "forwarding probe");
    wait_idle_except_l2();

    exact_mode = 0;
    gate_level = 0;
    for (int index = 0; index < count; index++)
      labels.push_back(send(port, OP_LOAD, line_address(bank, set, tags[index % 2], $urandom_range(3, 0)), 0, 1));
    while (!label_sent.exists(labels[4 + $urandom_range(3, 0)]))
      @(negedge core_clk);
    l2.release_all();
    wait_idle();
    check_label(fill_label, STATUS_FILLED, "forwarding probe fill");

    foreach (labels[index])
      if (first_after < 0 && !(label_status[labels[index]] == STATUS_HIT &&
                               label_answer[labels[index]] == label_sent[labels[index]] + HIT_LATENCY))
        first_after = index;
    if (first_after >= 3) begin
      placed = 1;
      if (label_status[labels[first_after]] != STATUS_FILLED)
        fail($sformatf("R5: bank %0d set %0d: the first beat of a fill kept the line not hit by the lookup ahead of it",
                       bank, set));
    end

    // the set goes back to empty on both sides
    for (int way = 0; way < 4; way++)
      access(port, OP_INVALIDATE, line_address(bank, set, tags[way], 0), STATUS_INVALIDATED, "forwarding probe clean-up");
    access(port, OP_INVALIDATE, fill_address, STATUS_INVALIDATED, "forwarding probe clean-up");
    exact_mode = 1;
    gate_level = 2;
    void'(model.fill(bank, address_line(fill_address), requester));
    absorb_model();
    for (int way = 0; way < 4; way++)
      model.set_way(bank, set, way, 0, '0, 4'd0);
    drop_override();
  endtask

  task automatic test_fill_stream();
    logic [39:0] resident [4][$];
    logic [39:0] warm [$];
    longint hits;
    longint start;
    longint fills_before;
    int window;
    exact_mode = 1;
    gate_level = 2;
    for (int bank = 0; bank < 4; bank++)
      for (int index = 0; index < 8; index++) begin
        logic [39:0] address = line_address(bank, index + 1, fresh_tag(), 0);
        resident[bank].push_back(address);
        warm.push_back(address);
      end
    warm_lines(warm);
    for (int bank = 0; bank < 4; bank++)
      next_fresh_set[bank] = 20;

    // R3: hits at full rate while every MSHR waits for its fill
    l2.hold_new = 1;
    for (int bank = 0; bank < 4; bank++)
      for (int index = 0; index < 4; index++)
        void'(send(bank, OP_LOAD, line_address(bank, 40 + index, fresh_tag(), index)));
    wait_l2_holds(16, "R3 sixteen misses outstanding");
    stream_hits(resident, 700, 1);
    cycles(200);
    measure_hits(400, hits);
    note($sformatf("R3 hit bytes per cycle with 16 misses outstanding: %s", rate_text(32 * hits, 400)));
    if (32 * hits < 128 * 400)
      fail($sformatf("R3: %s bytes per cycle of hits with every MSHR busy, below 128", rate_text(32 * hits, 400)));
    wait_queues_empty();

    // The sixteen fills arrive while each port streams hits to its own bank in
    // other sets. Each beat takes one issue slot of its bank and each fill one
    // response slot of its port, so at most 80 hits can be lost to them.
    stream_hits(resident, 600, 0);
    cycles(100);
    gate_level = 0;
    fills_before = l2.fills_sent;
    start = cycle;
    measured_hits = 0;
    measuring = 1;
    l2.release_all();
    while (l2.fills_sent < fills_before + 16 && cycle - start < 3000)
      @(negedge core_clk);
    cycles(SETTLE_CYCLES);
    measuring = 0;
    window = int'(cycle - start);
    note($sformatf("R3 %0d hits in the %0d cycles of sixteen fills", measured_hits, window));
    if (measured_hits < 4 * window - 96)
      fail($sformatf("R3: %0d hits in the %0d cycles that carried 64 fill beats, fewer than %0d",
                     measured_hits, window, 4 * window - 96));
    wait_idle();
    gate_level = 2;

    for (int round = 0; round < 2; round++)
      for (int bank = 0; bank < 4; bank++)
        fill_among_hits($urandom_range(3, 0), bank);

    for (int bank = 0; bank < 4; bank++) begin
      int sets [3] = '{63, 0, 2 * $urandom_range(30, 1) + 1};
      foreach (sets[index]) begin
        bit placed = 0;
        for (int attempt = 0; attempt < 3 && !placed; attempt++)
          forwarding_probe(bank, bank, sets[index], placed);
        if (!placed)
          fail($sformatf("forwarding probe in bank %0d set %0d never placed its fill inside the hit stream", bank, sets[index]));
      end
    end
  endtask

  // RESETS
  task automatic random_start();
    garbage_inputs = 1;
    cycles(8 + $urandom_range(8, 0));
    garbage_inputs = 0;
    for (int port = 0; port < 4; port++) begin
      drive_valid[port] = 0;
      drive_rsp_ready[port] = 0;
    end
    l2.reset();
    @(negedge core_clk);
    first_reset_cycle = cycle;
    drop_pins(1, 1);
    #(period_ns * RESET_MIN_CYCLES * 1ns);
    raise_pins(1, 1);
    wait_ready_after_reset();
  endtask

  task automatic first_cycle_accesses(bit core);
    int labels [4];
    logic [31:0] value;
    for (int port = 0; port < 4; port++)
      labels[port] = send_first(port, OP_LOAD, line_address(port, fresh_set(port), fresh_tag(), $urandom_range(3, 0)));
    fork
      begin
        register_read(REG_PD_OVERRIDE, value);
        if (value[3:0] !== 4'h4)
          fail($sformatf("first PD_OVERRIDE read after a reset returned 0x%h", value[3:0]));
        if (core) begin
          bit opened = 0;
          register_read(REG_STATUS, value);
          foreach (labels[port])
            opened |= label_sent.exists(labels[port]);
          if (value[0] !== 1'b0 && !opened)
            fail("STATUS.init_done read 1 after a core reset while every request port was still closed");
        end
      end
      if (core)
        check_ready_after_core_reset(labels);
    join
    for (int port = 0; port < 4; port++) begin
      wait_label(labels[port]);
      if (core)
        check_label(labels[port], STATUS_FILLED, "first load after a core reset");
    end
  endtask

  // R7: a core reset with misses outstanding, then new misses and fills
  task automatic core_reset_in_traffic(bit with_axi);
    if (l2.outstanding_count() == 0)
      note("no miss outstanding when the core reset started");
    pulse_reset(1, with_axi);
    first_cycle_accesses(1);
    register_check(REG_CTRL);
    register_check(REG_PARITY_ERRORS);
    register_check(REG_STATUS);
    check_drop_bounds("after a core reset");
  endtask

  task automatic axi_reset_in_traffic();
    logic [31:0] dropped_before;
    logic [31:0] dropped_after;
    register_write(REG_CTRL, 32'h0);
    register_write(REG_PD_OVERRIDE, 32'h9);
    register_read(REG_DROPPED0, dropped_before);
    responses_in_axi_reset = 0;
    pulse_reset(0, 1);
    first_cycle_accesses(0);
    register_check(REG_CTRL);
    register_check(REG_PD_OVERRIDE);
    register_read(REG_DROPPED0, dropped_after);
    if (dropped_after < dropped_before)
      fail($sformatf("DROPPED0 fell from %0d to %0d across an AXI reset", dropped_before, dropped_after));
    if (responses_in_axi_reset == 0)
      fail("no cache response while the AXI reset pin was low");
  endtask

  // A core reset that falls in the middle of the init sweep starts it again.
  task automatic reset_during_sweep();
    pulse_reset(1, 0);
    cycles($urandom_range(40, 8));
    pulse_reset(1, 0);
    first_cycle_accesses(1);
  endtask

  task automatic staggered_resets();
    quiesce_l2_for_reset();
    @(negedge core_clk);
    drop_pins(0, 1);
    cycles(5);
    drop_pins(1, 0);
    #(period_ns * RESET_MIN_CYCLES * 1ns);
    raise_pins(1, 0);
    cycles(4);
    raise_pins(0, 1);
    first_cycle_accesses(1);
  endtask

  // R2: a reset pin falls a given number of core cycles after the master
  // presents a transfer. The transfer is lost unless it ended before the reset
  // acted, and the block answers nothing more for it.
  task automatic reset_during_transfer(bit core, int offset, bit write);
    bit completed;
    logic [31:0] value;
    if (core)
      quiesce_l2_for_reset();
    fork
      if (write)
        axi.write(REG_PD_OVERRIDE, 32'hB, $urandom_range(2, 0), 4'hF, completed);
      else
        axi.read(REG_WINDOWS, value, completed);
      begin
        while (!(axi_awvalid || axi_wvalid || axi_arvalid))
          @(negedge core_clk);
        cycles(offset);
        drop_pins(core, !core);
        #(period_ns * RESET_MIN_CYCLES * 1ns);
        raise_pins(core, !core);
      end
    join
    if (completed && !write && value !== 32'h0)
      fail($sformatf("WINDOWS read 0x%h in a run without a window", value));
    first_cycle_accesses(core);
  endtask

  // SCAN MODE
  // In scan_mode the test clock mux clocks the register block from core_clk,
  // so the master handshakes at every core_clk edge. The mode changes only
  // while both resets act, when the divided clock is held low. Each access
  // has a time limit, because a block without a clock never answers. Only
  // CTRL and PD_OVERRIDE are read, since the read mux of the core registers
  // keeps the phase of the divided clock.
  bit scan_access_done = 0;
  bit scan_access_completed = 0;
  logic [31:0] scan_access_value = '0;

  task automatic scan_register_access(bit write, logic [7:0] address, logic [31:0] data);
    longint start = cycle;
    string kind = "read";
    if (write)
      kind = "write";
    scan_access_done = 0;
    fork
      begin
        if (write)
          axi.write(address, data, $urandom_range(2, 0), 4'hF, scan_access_completed);
        else
          axi.read(address, scan_access_value, scan_access_completed);
        scan_access_done = 1;
      end
    join_none
    while (!scan_access_done && cycle - start < SCAN_ACCESS_LIMIT)
      @(negedge core_clk);
    if (!scan_access_done || !scan_access_completed) begin
      fail($sformatf("scan_mode: %s of 0x%02h not answered within %0d core_clk cycles, so the register block is not clocked from core_clk",
                     kind, address, SCAN_ACCESS_LIMIT));
      finish_bench();
      return;
    end
    if (write)
      model.register_write(address, data);
  endtask

  task automatic scan_register_check(logic [7:0] address);
    logic [31:0] expected;
    logic [31:0] mask;
    scan_register_access(0, address, '0);
    model.register_expectation(address, 0, 1, expected, mask);
    if (!finished && (scan_access_value & mask) !== (expected & mask))
      fail($sformatf("scan_mode: register 0x%02h reads 0x%08h, expected 0x%08h under mask 0x%08h", address,
                     scan_access_value, expected, mask));
  endtask

  task automatic scan_mode_registers();
    bit all_ready = 0;
    longint start;
    quiesce_l2_for_reset();
    @(negedge core_clk);
    drop_pins(1, 1);
    #(period_ns * (RESET_MIN_CYCLES / 2) * 1ns);
    scan_mode = 1'b1;
    axi.core_rate = 1;
    #(period_ns * (RESET_MIN_CYCLES / 2) * 1ns);
    raise_pins(1, 1);

    start = cycle;
    while (!all_ready && cycle < start + INIT_MAX_CYCLES + 4) begin
      @(negedge core_clk);
      all_ready = req_ready[0] === 1'b1 && req_ready[1] === 1'b1 && req_ready[2] === 1'b1 && req_ready[3] === 1'b1;
    end
    if (!all_ready)
      fail($sformatf("scan_mode: request ports not ready %0d cycles after reset", INIT_MAX_CYCLES));
    scan_register_check(REG_PD_OVERRIDE);
    scan_register_check(REG_CTRL);
    scan_register_access(1, REG_PD_OVERRIDE, 32'($urandom_range(15, 5)) | ({$urandom()} & 32'hFFFF_FFF0));
    scan_register_access(1, REG_CTRL, 32'h2);
    scan_register_check(REG_PD_OVERRIDE);
    scan_register_check(REG_CTRL);

    // back to functional mode through another reset
    @(negedge core_clk);
    drop_pins(1, 1);
    #(period_ns * (RESET_MIN_CYCLES / 2) * 1ns);
    scan_mode = 1'b0;
    axi.core_rate = 0;
    #(period_ns * (RESET_MIN_CYCLES / 2) * 1ns);
    raise_pins(1, 1);
    wait_ready_after_reset();
  endtask

  task automatic test_reset();
    exact_mode = 1;
    gate_level = 1;
    build_pools(2, 2, 6);
    for (int port = 0; port < 4; port++) begin
      traffic[port] = TRAFFIC_POOL;
      issue_percent[port] = 60;
      max_outstanding[port] = 24;
    end
    withdraw_in_reset[3] = 0;
    l2.latency_min = 20;
    l2.latency_max = 70;
    l2.gap_percent = 30;
    ready_percent[1] = 60;

    cycles(400);
    core_reset_in_traffic(0);
    cycles(300);
    axi_reset_in_traffic();
    cycles(300);
    core_reset_in_traffic(1);
    cycles(200);
    reset_during_sweep();
    cycles(200);
    staggered_resets();
    for (int offset = 0; offset < 10; offset++)
      for (int kind = 0; kind < 4; kind++) begin
        cycles($urandom_range(60, 20));
        reset_during_transfer(kind >= 2, offset, kind % 2 == 0);
      end
    cycles(200);
    stop_traffic();
    wait_idle();
    scan_mode_registers();
  endtask

  // SAMPLER AND DISTANCE SEARCH
  // The search has ended once WINDOWS counts the window and two reads of
  // STATUS in a row, 16 cycles apart, find search_busy low.
  task automatic wait_window_result(int windows_expected, longint window_end);
    logic [31:0] status;
    logic [31:0] windows;
    int idle_reads = 0;
    bit busy_seen = 0;
    while (idle_reads < 2 && cycle < window_end + SEARCH_MAX_CYCLES + 200) begin
      cycles(16);
      register_read(REG_WINDOWS, windows);
      register_read(REG_STATUS, status);
      if (status[1])
        busy_seen = 1;
      if (windows == 32'(windows_expected) && !status[1])
        idle_reads++;
      else
        idle_reads = 0;
    end
    if (idle_reads < 2)
      fail($sformatf("window %0d: search not finished %0d cycles after the window (STATUS 0x%h, WINDOWS %0d)",
                     windows_expected, SEARCH_MAX_CYCLES, status, windows));
    if (!busy_seen)
      note("STATUS.search_busy was never seen high");
    if (model.last_searched_known && status[11:8] != model.last_searched)
      fail($sformatf("window %0d: searched distance %0d, reference model %0d", windows_expected, status[11:8],
                     model.last_searched));
    note($sformatf("window %0d: STATUS 0x%h %0d cycles after the window, reference distance %0d", windows_expected, status,
                   cycle - window_end, model.last_searched));
  endtask

  task automatic check_window_registers();
    register_check(REG_WINDOWS, 1);
    register_check(REG_WINDOW_TOTAL, 1);
    register_check(REG_DROPPED0, 1);
    register_check(REG_DROPPED1, 1);
    for (int bin = 0; bin < 16; bin++)
      register_check(REG_HIST + 8'(4 * bin), 1);
    register_check(REG_STATUS, 1);
  endtask

  // Two ports feed one bank of each sampler, one access every other cycle, so
  // neither sampler ever drops. The window is closed by the first port alone,
  // which fixes the access that ends it.
  task automatic run_light_window(traffic_t kind, int target, int closing_port, int other_port);
    longint window_end;
    traffic[closing_port] = kind;
    traffic[other_port] = kind;
    port_stopped[closing_port] = 0;
    port_stopped[other_port] = 0;
    while (model.windows < target && model.window_count < WINDOW_LENGTH - 48)
      @(negedge core_clk);
    port_stopped[closing_port] = 1;
    port_stopped[other_port] = 1;
    wait_idle();
    window_stop = 1;
    window_target = target;
    port_stopped[closing_port] = 0;
    while (model.windows < target)
      @(negedge core_clk);
    window_end = cycle;
    port_stopped[closing_port] = 1;
    stop_traffic();
    port_stopped[closing_port] = 0;
    port_stopped[other_port] = 0;
    wait_idle();
    window_stop = 0;
    wait_window_result(target, window_end);
    check_window_registers();
    $display("NOTE window %0d histogram %p total %0d distance %0d", target, model.snapshot_bins, model.snapshot_total,
             model.last_searched);
  endtask

  // An odd number of sets, so that taking every other access of a bank takes
  // every other access of each set.
  function automatic void setup_pairs();
    pair_sets.delete();
    for (int index = 0; index < 31; index++)
      pair_sets.push_back(2 * index);
  endfunction

  task automatic test_sampler_light();
    exact_mode = 1;
    gate_level = 2;
    model.sampler_mode = SAMPLER_IN_ORDER;
    foreach (rich_tags[index])
      rich_tags[index] = fresh_tag();
    rich_tags[8] = rich_tags[0];
    rich_tags[9] = {~rich_tags[0][24:15], rich_tags[0][14:0]};
    owner[0] = 0;
    owner[1] = -1;
    owner[2] = 1;
    owner[3] = -1;
    l2.latency_min = 3;
    l2.latency_max = 10;
    watchdog_limit = 600000;
    run_light_window(TRAFFIC_RICH, 1, 0, 1);

    // the second window uses the words of banks 1 and 3
    owner[0] = -1;
    owner[1] = 2;
    owner[2] = -1;
    owner[3] = 3;
    setup_pairs();
    pair_gap = 1;
    run_light_window(TRAFFIC_PAIRS, 2, 2, 3);

    // An AXI reset drops the override and leaves the searched distance in use.
    use_override(9);
    register_check(REG_STATUS, 1);
    pulse_reset(0, 1);
    cycles(8);
    register_check(REG_CTRL);
    register_check(REG_PD_OVERRIDE);
    register_check(REG_STATUS, 1);

    // A core reset clears the window registers and returns the distance to 4.
    pulse_reset(1, 0);
    wait_ready_after_reset();
    check_window_registers();
  endtask

  // A window of 65,280 reuses at distance 1, 51 at distance 2 and 205
  // accesses with no bin gives E(1) = E(2) exactly, so the tie rule must
  // choose 1. With CTRL.search_en at 0 the banks keep distance 4. Banks 1 and
  // 3 carry it, so that their sampler words are checked exactly too.
  task automatic test_sampler_search();
    longint window_end;
    exact_mode = 1;
    gate_level = 2;
    model.sampler_mode = SAMPLER_IN_ORDER;
    owner[0] = -1;
    owner[1] = 0;
    owner[2] = -1;
    owner[3] = 1;
    l2.latency_min = 3;
    l2.latency_max = 10;
    tie_cold_set = 62;
    for (int index = 0; index < 31; index++)
      tie_sets.push_back(2 * index);
    for (int bank = 0; bank < 4; bank++)
      for (int set = 0; set < 64; set++) begin
        tie_first[bank][set] = fresh_tag();
        tie_second[bank][set] = fresh_tag();
        tie_owed[bank][set] = 0;
      end
    register_write(REG_CTRL, 32'h0);
    tie_quota[0] = 65280;
    tie_quota[1] = 51;
    tie_quota[2] = 205;
    traffic[0] = TRAFFIC_TIE;
    traffic[1] = TRAFFIC_TIE;
    while (tie_quota[0] + tie_quota[1] + tie_quota[2] > 64)
      @(negedge core_clk);
    tie_no_interrupts = 1;
    while (tie_owed[3].or() != 0)
      @(negedge core_clk);
    if (tie_quota[1] != 0)
      fail("bench set-up: distance-2 reuses left for the last accesses of the tie window");
    port_stopped[0] = 1;
    port_stopped[1] = 1;
    foreach (request_queue[1][index])
      tie_quota[request_queue[1][index].quota]++;
    request_queue[1].delete();
    wait_idle();
    port_stopped[0] = 0;
    while (model.windows < 1)
      @(negedge core_clk);
    window_end = cycle;
    stop_traffic();
    port_stopped[1] = 0;
    wait_idle();
    wait_window_result(1, window_end);
    check_window_registers();
    if (model.last_searched != 4'd1 || model.snapshot_bins[0] != 65280 || model.snapshot_bins[1] != 51)
      fail($sformatf("bench set-up: the window did not reach the tie (distance %0d, bins %0d and %0d)",
                     model.last_searched, model.snapshot_bins[0], model.snapshot_bins[1]));
  endtask

  // Loads the lines two banks of different samplers at a time, one every other
  // cycle from each port, so the reference model sees every sample.
  task automatic paced_loads(logic [39:0] lines [4][$]);
    for (int pair = 0; pair < 2; pair++) begin
      for (int index = 0; index < 2; index++) begin
        int bank = pair + 2 * index;
        foreach (lines[bank][line])
          void'(send(bank, OP_LOAD, lines[bank][line], 1));
      end
      wait_idle();
    end
  endtask

  task automatic stream_until(bit [3:0] ports, longint limit);
    sample_limit = limit;
    for (int port = 0; port < 4; port++)
      if (ports[port])
        traffic[port] = TRAFFIC_RESIDENT;
    while (sampled_sent() < limit)
      @(negedge core_clk);
    stop_traffic();
    wait_idle();
    sample_limit = 0;
  endtask

  // R6, R8: first one bank per sampler streams hits each cycle, so each sampler
  // takes every other access and the window is exact against the reference
  // model with its drops. Then every port streams the pair pattern to its own
  // bank, each sampler sees two accesses a cycle and takes one every other
  // cycle, and the search must choose the distance of the same pattern at light
  // load.
  task automatic test_sampler_full();
    logic [31:0] value;
    logic [31:0] total;
    logic [31:0] status;
    logic [31:0] dropped_start [2];
    logic [31:0] dropped [2];
    longint sampled_start [2];
    longint bin_sum = 0;
    longint phase_start;
    longint window_end;
    exact_mode = 1;
    gate_level = 2;
    model.sampler_mode = SAMPLER_IN_ORDER;
    l2.latency_min = 2;
    l2.latency_max = 8;
    watchdog_limit = 300000;
    for (int bank = 0; bank < 4; bank++)
      for (int set = 0; set < 64; set += 2)
        for (int way = 0; way < 4; way++)
          resident_lines[bank].push_back(line_address(bank, set, fresh_tag(), 0));
    paced_loads(resident_lines);

    // exact window with drops
    model.sampler_mode = SAMPLER_TIMED;
    light_model.window_count = model.window_count;
    for (int port = 0; port < 4; port++) begin
      owner[port] = port;
      issue_percent[port] = 96;
    end
    stream_until(4'b0101, WINDOW_LENGTH / 2);
    stream_until(4'b1010, WINDOW_LENGTH - 48);
    stream_until(4'b0010, WINDOW_LENGTH);
    window_end = cycle;
    wait_window_result(1, window_end);
    check_window_registers();
    $display("NOTE half-load window histogram %p dropped %0d and %0d distance %0d", model.snapshot_bins, model.dropped[0],
             model.dropped[1], model.last_searched);

    // highest drop rate
    setup_pairs();
    pair_gap = 0;
    for (int port = 0; port < 4; port++)
      issue_percent[port] = 100;
    for (int sampler = 0; sampler < 2; sampler++) begin
      register_read(sampler == 0 ? REG_DROPPED0 : REG_DROPPED1, dropped_start[sampler]);
      sampled_start[sampler] = sampled_by_pair[sampler];
    end
    phase_start = cycle;
    for (int port = 0; port < 4; port++)
      traffic[port] = TRAFFIC_PAIRS;
    while (light_model.windows < 2 || light_model.window_count < 2000)
      @(negedge core_clk);
    stop_traffic();
    wait_idle();
    window_end = cycle;

    model.last_searched = light_model.last_searched;
    model.last_searched_known = light_model.last_searched_known;
    model.broadcast_distance = light_model.broadcast_distance;
    model.windows = light_model.windows;
    wait_window_result(2, window_end);
    register_read(REG_WINDOW_TOTAL, total);
    register_read(REG_STATUS, status);
    for (int bin = 0; bin < 16; bin++) begin
      register_read(REG_HIST + 8'(4 * bin), value);
      bin_sum += value;
    end
    if (total < WINDOW_LENGTH || total > WINDOW_LENGTH + 3)
      fail($sformatf("WINDOW_TOTAL %0d at full load, outside 65,536 to 65,539", total));
    if (bin_sum > total)
      fail($sformatf("histogram holds %0d reuses in a window of %0d accesses", bin_sum, total));
    if (status[11:8] != light_model.last_searched)
      fail($sformatf("R8: full load chose distance %0d, the same pattern at light load chooses %0d",
                     status[11:8], light_model.last_searched));
    for (int sampler = 0; sampler < 2; sampler++) begin
      longint span = cycle - phase_start;
      longint sampled = sampled_by_pair[sampler] - sampled_start[sampler];
      longint floor_value = sampled - (span + 16) / 2;
      longint counted;
      register_read(sampler == 0 ? REG_DROPPED0 : REG_DROPPED1, dropped[sampler]);
      counted = longint'(dropped[sampler] - dropped_start[sampler]);
      if (counted < floor_value)
        fail($sformatf("R6: DROPPED%0d rose by %0d, but %0d sampled accesses in %0d cycles leave at least %0d dropped",
                       sampler, counted, sampled, span, floor_value));
      if (counted > sampled)
        fail($sformatf("DROPPED%0d rose by %0d, above the %0d sampled accesses", sampler, counted, sampled));
    end
    note($sformatf("full load: DROPPED %0d and %0d (timing model %0d and %0d), WINDOW_TOTAL %0d, distance %0d",
                   dropped[0], dropped[1], model.dropped[0], model.dropped[1], total, status[11:8]));
  endtask

  // TEST SELECTION
  initial begin
    for (int port = 0; port < 4; port++) begin
      req_valid[port] = 1'b0;
      req_addr[port] = '0;
      req_id[port] = '0;
      req_op[port] = '0;
      rsp_ready[port] = 1'b0;
      drive_valid[port] = 0;
      drive_addr[port] = '0;
      drive_id[port] = '0;
      drive_op[port] = '0;
      drive_rsp_ready[port] = 0;
      last_sent_cycle[port] = 0;
      pair_count[port] = 0;
      for (int id = 0; id < 256; id++) begin
        outstanding[port][id].valid = 0;
        id_reserved[port][id] = 0;
      end
      for (int bank = 0; bank < 4; bank++) begin
        latency_worst[port][bank] = 0;
        latency_best[port][bank] = 1000;
      end
    end
    for (int bank = 0; bank < 4; bank++) begin
      bank_locks[bank] = 0;
      for (int set = 0; set < 64; set++)
        set_locks[bank][set] = 0;
    end
    sampled_by_pair[0] = 0;
    sampled_by_pair[1] = 0;
    model = new();
    light_model = new();
    l2 = new();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "latency";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    void'($urandom(seed));
    axi.output_delay_ns = period_ns * 0.1;
    default_settings();
    if (test_name == "reset") begin
      rst_core_n = 1'b1;
      rst_axi_n = 1'b1;
      first_reset_cycle = 64'h7FFF_FFFF_FFFF;
    end
  end

  initial begin
    #(0.01ns);
    forever #(period_ns * 0.5ns) core_clk = ~core_clk;
  end

  initial begin
    #(0.02ns);
    if (test_name == "reset")
      random_start();
    else
      power_on();
    case (test_name)
      "latency": test_latency();
      "workload": test_workload();
      "directed": test_directed();
      "random_mixed": test_random_mixed();
      "random_exact": test_random_exact();
      "stall": test_stall();
      "fill_stream": test_fill_stream();
      "reset": test_reset();
      "sampler_light": test_sampler_light();
      "sampler_full": test_sampler_full();
      "sampler_search": test_sampler_search();
      default: fail($sformatf("no test named %s", test_name));
    endcase
    final_checks();
    finish_bench();
  end

endmodule
