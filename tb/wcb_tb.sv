`timescale 1ns/1ps
// ----------------------------------------------------------------------------
// wcb_tb.sv    Self-checking top-level testbench of the buffer
// ----------------------------------------------------------------------------
module wcb_tb;
  import wcb_bench_pkg::*;

  // ==========================================================================
  // Design ports
  // ==========================================================================
  logic         clk_core;
  logic         clk_scan;
  logic         rst_core_n;
  logic         rst_ctl_n;
  logic         scan_mode;
  logic         scan_enable;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic         clk_ctl_out;

  logic         wst_valid;
  logic         wst_ready;
  logic [511:0] wst_data;
  logic [63:0]  wst_mask;
  logic [29:0]  wst_address;
  logic [3:0]   wst_stream;

  logic         d2h_req_valid;
  logic [1:0]   d2h_req_opcode;
  logic [29:0]  d2h_req_address;
  logic [6:0]   d2h_req_cqid;
  logic         d2h_req_credit;
  logic         d2h_rsp_valid;
  logic [0:0]   d2h_rsp_opcode;
  logic [11:0]  d2h_rsp_uqid;
  logic         d2h_rsp_credit;
  logic         d2h_data_valid;
  logic [11:0]  d2h_data_uqid;
  logic         d2h_data_bogus;
  logic [511:0] d2h_data_payload;
  logic         d2h_data_credit;

  logic         h2d_snp_valid;
  logic [1:0]   h2d_snp_opcode;
  logic [29:0]  h2d_snp_address;
  logic [11:0]  h2d_snp_uqid;
  logic         h2d_snp_credit;
  logic         h2d_rsp_valid;
  logic [1:0]   h2d_rsp_opcode;
  logic [6:0]   h2d_rsp_cqid;
  logic [11:0]  h2d_rsp_uqid;
  logic         h2d_rsp_credit;
  logic         h2d_data_valid;
  logic [6:0]   h2d_data_cqid;
  logic [511:0] h2d_data_payload;
  logic         h2d_data_credit;

  logic         ctl_awvalid;
  logic         ctl_awready;
  logic [11:0]  ctl_awaddr;
  logic         ctl_wvalid;
  logic         ctl_wready;
  logic [31:0]  ctl_wdata;
  logic [3:0]   ctl_wstrb;
  logic         ctl_bvalid;
  logic         ctl_bready;
  logic [1:0]   ctl_bresp;
  logic         ctl_arvalid;
  logic         ctl_arready;
  logic [11:0]  ctl_araddr;
  logic         ctl_rvalid;
  logic         ctl_rready;
  logic [31:0]  ctl_rdata;
  logic [1:0]   ctl_rresp;

  wcb dut (.*);

  // ==========================================================================
  // Run settings
  // ==========================================================================
  real     period_ns        = 1.0;
  string   test_name        = "workload";
  int      round_trip       = 512;
  int      evict_round_trip = 512;
  int      round_trip_jitter = 0;
  int      fill_lead        = 0;
  int      credit_initial [3];
  bit      credit_stop    [3];
  int      credit_extra   [3];
  int      sets             = 16;
  longint  watchdog_limit   = 40000;
  longint  progress_limit   = 3000;
  bit      measure_latency  = 0;
  bit      enable_expected  = 1;
  int      snoop_opcode_mode = 0;
  bit      trace            = 0;

  // ==========================================================================
  // Bench state
  // ==========================================================================
  event    ticked;
  longint  edge_count       = 0;
  int      failures         = 0;
  bit      checks_enabled   = 0;
  longint  last_progress    = 0;
  bit [63:0] random_state   = 64'h9e37_79b9_7f4a_7c15;

  // snapshot of every port just before the sampling edge
  logic         s_rst_core_n, s_rst_ctl_n, s_clk_ctl;
  logic         s_wst_valid, s_wst_ready;
  logic         s_req_valid;
  logic [1:0]   s_req_opcode;
  logic [29:0]  s_req_address;
  logic [6:0]   s_req_cqid;
  logic         s_rsp_valid;
  logic [0:0]   s_rsp_opcode;
  logic [11:0]  s_rsp_uqid;
  logic         s_data_valid;
  logic [11:0]  s_data_uqid;
  logic         s_data_bogus;
  logic [511:0] s_data_payload;
  logic         s_snp_credit, s_hrsp_credit, s_fill_credit;
  logic         s_awready, s_wready, s_bvalid, s_arready, s_rvalid;
  logic [1:0]   s_bresp, s_rresp;
  logic [31:0]  s_rdata;
  logic         s_rready;

  // core reset tracking
  int      core_reset_edges = 0;
  longint  core_release_edge = -1;
  bit      release_tracking = 0;
  bit      release_ready_seen = 0;
  int      release_credit_first [3];
  int      release_credit_count [3];
  bit      host_active      = 0;

  // clk_ctl tracking
  int      joint_edges      = 0;
  bit      ctl_may_stop     = 0;
  int      ctl_stopped_core_high = 0;
  int      ctl_edges_since_release = 0;
  int      ctl_stop_level   = -1;
  bit      previous_rst_ctl_n = 0;
  bit      ctl_reset_overlap = 0;
  bit      ctl_reset_counted = 0;
  int      held_accept_edge [2] = '{0, 0};

  // host model
  LineRecord      lines [bit [29:0]];
  bit             busy_lines [bit [29:0]];
  bit [511:0]     memory [bit [29:0]];
  SnoopRecord     snoops [bit [11:0]];
  bit [11:0]      snoop_order [$];
  bit [11:0]      forward_order [$];
  bit [29:0]      pull_address [bit [11:0]];
  bit [29:0]      cqid_owner [bit [6:0]];
  host_message_t  host_queue [$];
  int             host_credit [3];
  int             host_credit_lowest [3];
  int             block_credit [3];
  int             credit_owed [3];
  bit             credit_pulse [3];
  bit             overflow_pending [3];
  longint         fill_credit_due [$];
  int             fill_release_credits = 0;
  bit [11:0]      next_uqid = 12'h001;
  int             snoop_hook [bit [29:0]];
  anchor_t        anchors [$];
  bit             agent_writes = 1;
  bit             snoop_hook_write [bit [29:0]];

  // traffic plays whose REPLAYS the host knows exactly
  int      exact_plays = 0;

  // counts since the last core reset
  longint  count_beats, count_rdown, count_itomwr, count_evict;
  longint  count_forward, count_lines_written, count_drains, count_snoops;
  longint  replay_low, replay_high;
  int      error_expected;

  // sampling edges of the snoops sent since a step last cleared them
  longint  snoop_edges [$];

  // snoops sampled one edge after another
  longint  snoops_back_to_back = 0;
  longint  last_snoop_edge     = -2;

  // latency maxima
  int      latency_ingress  = 0;
  int      latency_response = 0;
  int      latency_data     = 0;

  // west driver
  beat_t   west_queue [$];
  beat_t   west_current;
  bit      west_presenting  = 0;
  int      beat_serial      = 0;
  longint  accept_order     = 0;
  bit      generator_active = 0;
  int      generator_pattern = PATTERN_FULL;
  int      generator_layout = LAYOUT_2MB;
  bit [29:0] generator_base = 30'h0010_0000;
  longint  generator_index  = 0;
  int      generator_gap_percent = 0;
  longint  accepted_at [int];
  bit      window_open      = 0;
  longint  window_bytes     = 0;
  longint  window_beats     = 0;
  longint  window_start_edge = 0;

  // AXI4-Lite master
  int        axi_state      = 0;
  bit        axi_is_write   = 0;
  bit [11:0] axi_address    = 0;
  bit [31:0] axi_wdata      = 0;
  bit [31:0] axi_rdata      = 0;
  bit        axi_done       = 0;
  bit        axi_aborted    = 0;
  int        axi_start_edge = 0;
  int        axi_accept_edge = 0;
  longint    axi_accept_core_edge = 0;
  int        axi_response_edge = 0;
  bit        axi_hold_rready = 0;

  // probe read beside a write
  int        probe_state       = 0;
  bit [11:0] probe_address     = 0;
  bit [31:0] probe_rdata       = 0;
  bit        probe_aborted     = 0;
  int        probe_start_edge  = 0;
  int        probe_accept_edge = 0;

  // ENABLE as last written
  bit        enable_written    = 1;

  // first core edge at which a taken ENABLE of 0 must hold wst_ready at 0, or -1
  longint    enable_closed_edge = -1;

  // snoop stream and snoop latency limits
  bit [29:0] stream_snoop_line [2] = '{30'h3f00_0000, 30'h3f00_0001};
  int        stream_snoop_next  = 0;
  bit        snoop_limit_check  = 0;
  int        snoop_response_max = 0;

  // ==========================================================================
  // Helpers
  // ==========================================================================
  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL %s (test %s, edge %0d)", message, test_name, edge_count);
    if (failures >= 20) begin
      $display("BENCH FAIL stopped after %0d errors", failures);
      $finish;
    end
  endfunction

  function automatic bit [31:0] rand32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0] ^ random_state[63:32];
  endfunction

  function automatic int rand_range(int low, int high);
    return low + int'(rand32() % (high - low + 1));
  endfunction

  function automatic bit [63:0] rand64();
    return {rand32(), rand32()};
  endfunction

  function automatic bit [511:0] rand512();
    return pattern_line(rand64());
  endfunction

  function automatic bit [63:0] partial_mask();
    bit [63:0] m;
    case (rand_range(0, 3))
      0:       m = rand64();
      1:       m = rand64() & rand64();
      2:       m = 64'hffff_ffff_ffff_ffff << rand_range(1, 63);
      default: m = 64'h1 << rand_range(0, 63);
    endcase
    if (m == 0) m = 64'h1;
    if (m == '1) m = 64'h7fff_ffff_ffff_ffff;
    return m;
  endfunction

  function automatic LineRecord line_of(bit [29:0] a);
    if (!lines.exists(a)) lines[a] = new(a);
    return lines[a];
  endfunction

  function automatic bit [511:0] memory_of(bit [29:0] a);
    if (!memory.exists(a)) memory[a] = pattern_line({34'h3_0000_0000, a});
    return memory[a];
  endfunction

  function automatic int depth_of(int channel);
    return (channel == CHANNEL_FILL) ? 2 : 4;
  endfunction

  function automatic bit [11:0] allocate_uqid();
    while (snoops.exists(next_uqid) || pull_address.exists(next_uqid) || next_uqid == 0) next_uqid++;
    allocate_uqid = next_uqid;
    next_uqid++;
  endfunction

  function automatic int round_trip_of(LineRecord line);
    int rt;
    rt = (line.round_trip > 0) ? line.round_trip : round_trip;
    if (round_trip_jitter > 0) rt += rand_range(0, round_trip_jitter);
    if (line.due_at > edge_count) rt = int'(line.due_at - edge_count);
    return rt;
  endfunction

  function automatic int evict_round_trip_of(LineRecord line);
    int rt;
    rt = (line.evict_round_trip > 0) ? line.evict_round_trip : evict_round_trip;
    if (round_trip_jitter > 0) rt += rand_range(0, round_trip_jitter);
    return rt;
  endfunction

  function automatic void push_message(int channel, host_message_t message);
    message.channel = channel;
    host_queue.push_back(message);
  endfunction

  function automatic int queued(int channel);
    int n;
    n = 0;
    foreach (host_queue[i]) if (host_queue[i].channel == channel) n++;
    return n;
  endfunction

  function automatic host_message_t blank_message(int kind, longint due, bit [29:0] a);
    host_message_t m;
    m.kind         = kind;
    m.channel      = 0;
    m.due          = due;
    m.address      = a;
    m.cqid         = 0;
    m.uqid         = 0;
    m.opcode       = 0;
    m.write_intent = 0;
    m.second       = 0;
    m.payload      = 0;
    return m;
  endfunction

  // ==========================================================================
  // Host reset: the host forgets every outstanding request
  // ==========================================================================
  function automatic void host_reset();
    lines.delete();
    busy_lines.delete();
    snoops.delete();
    snoop_order.delete();
    forward_order.delete();
    pull_address.delete();
    cqid_owner.delete();
    anchors.delete();
    host_queue.delete();
    fill_credit_due.delete();
    for (int c = 0; c < 3; c++) begin
      host_credit[c]      = 0;
      block_credit[c]     = 0;
      credit_owed[c]      = 0;
      credit_extra[c]     = 0;
      credit_pulse[c]     = 0;
      overflow_pending[c] = 0;
    end
    host_active         = 0;
    count_beats         = 0;
    count_rdown         = 0;
    count_itomwr        = 0;
    count_evict         = 0;
    count_forward       = 0;
    count_lines_written = 0;
    count_drains        = 0;
    count_snoops        = 0;
    replay_low          = 0;
    replay_high         = 0;
    error_expected      = 0;
  endfunction

  // ==========================================================================
  // Scoreboard
  // ==========================================================================
  function automatic bit observed(LineRecord line);
    return line.owned || line.owned_maybe || line.forwards_open > 0 || line.request == REQUEST_EVICT ||
           (line.request == REQUEST_ITOMWR && line.pull_sent);
  endfunction

  // a younger line of a stream must not release before every older line is globally observed
  function automatic void order_check(LineRecord line, string what);
    LineRecord other;
    if (line.pending.size() == 0) return;
    foreach (busy_lines[a]) begin
      if (a == line.address) continue;
      other = lines[a];
      if (other.pending.size() == 0) continue;
      if (other.pending[0].stream != line.pending[0].stream) continue;
      if (other.pending[0].order > line.pending[0].order) continue;
      if (!observed(other))
        fail($sformatf("%s of line %h (stream %0d) before older line %h of the stream was globally observed",
                       what, line.address, line.pending[0].stream, a));
    end
  endfunction

  function automatic bit token_holder(LineRecord line);
    LineRecord other;
    if (line.pending.size() == 0) return 0;
    foreach (busy_lines[a]) begin
      if (a == line.address) continue;
      other = lines[a];
      if (other.pending.size() == 0) continue;
      if (other.pending[0].stream != line.pending[0].stream) continue;
      if (other.pending[0].order < line.pending[0].order) return 0;
    end
    return 1;
  endfunction

  // whole-line data at the host: a run of accepted beats over the host copy
  function automatic void write_line(LineRecord line, bit [511:0] payload, string what);
    bit [511:0] expected;
    bit [511:0] first_expected;
    bit [3:0]   stream;
    int         run;
    int         matched;
    string      diff;

    if (line.pending.size() == 0) begin
      fail($sformatf("%s data for line %h, which holds no accepted beat", what, line.address));
      return;
    end
    order_check(line, $sformatf("%s data", what));

    stream = line.pending[0].stream;
    run = 1;
    while (run < line.pending.size() && line.pending[run].stream == stream) run++;

    // The longest matching run wins. Beat data is unique, so only an empty mask can make two runs match.
    expected = memory_of(line.address);
    matched = 0;
    for (int p = 1; p <= run; p++) begin
      expected = merge_bytes(expected, line.pending[p-1].data, line.pending[p-1].mask);
      if (p == 1) first_expected = expected;
      if (expected == payload) matched = p;
    end

    if (matched == 0) begin
      diff = "";
      for (int i = 0; i < 64; i++) begin
        if (first_expected[8*i +: 8] != payload[8*i +: 8] && diff.len() < 120)
          diff = {diff, $sformatf(" b%0d:%h/%h", i, first_expected[8*i +: 8], payload[8*i +: 8])};
      end
      fail($sformatf("%s data of line %h matches no run of its %0d accepted beats (expected/seen%s)",
                     what, line.address, run, diff));
      return;
    end

    for (int p = 0; p < matched; p++) void'(line.pending.pop_front());
    if (line.pending.size() == 0) busy_lines.delete(line.address);
    memory[line.address] = payload;
    count_lines_written++;
    line.first_request = 1;
  endfunction

  function automatic void release_cqid(LineRecord line);
    if (cqid_owner.exists(line.cqid) && cqid_owner[line.cqid] == line.address) cqid_owner.delete(line.cqid);
  endfunction

  // ==========================================================================
  // Host: snoops anchored to host events
  // ==========================================================================
  function automatic void host_event(string name, bit [29:0] a, longint e);
    host_message_t m;
    for (int i = anchors.size() - 1; i >= 0; i--) begin
      if (anchors[i].event_name != name || anchors[i].event_address != a) continue;
      m = blank_message(MESSAGE_SNOOP, e + anchors[i].offset, anchors[i].address);
      m.write_intent = agent_writes;
      push_message(CHANNEL_SNP, m);
      anchors.delete(i);
    end
  endfunction

  // A snoop due before a host event is placed at the request, from the event's due edge.
  function automatic void early_anchors(bit [29:0] a, longint go_due, longint fill_due);
    host_message_t m;
    longint        due;
    for (int i = anchors.size() - 1; i >= 0; i--) begin
      if (anchors[i].event_address != a || anchors[i].offset >= 0) continue;
      if (anchors[i].event_name == "go" || anchors[i].event_name == "gowp") due = go_due;
      else if (anchors[i].event_name == "fill") due = fill_due;
      else continue;
      m = blank_message(MESSAGE_SNOOP, due + anchors[i].offset, anchors[i].address);
      m.write_intent = agent_writes;
      push_message(CHANNEL_SNP, m);
      anchors.delete(i);
    end
  endfunction

  // ==========================================================================
  // Host: requests from the block
  // ==========================================================================
  function automatic void take_credit(int channel, string name);
    if (block_credit[channel] <= 0) fail($sformatf("%s message sent without a credit", name));
    else block_credit[channel]--;
    credit_owed[channel]++;
  endfunction

  function automatic void process_request(bit [1:0] opcode, bit [29:0] a, bit [6:0] cqid, longint e);
    LineRecord     line;
    host_message_t m;
    int            rt;

    take_credit(CHANNEL_REQ, "d2h_req");
    last_progress = e;
    if (trace) $display("%0d: request %0d line %h CQID %h", e, opcode, a, cqid);
    if (opcode == 2'd3) begin
      fail($sformatf("reserved request opcode 3 for line %h", a));
      return;
    end
    if (cqid[6:2] != entry_prefix(a, sets) || (sets == 8 && cqid[5]))
      fail($sformatf("CQID %h does not belong to the bank and set of line %h", cqid, a));
    line = line_of(a);

    if (opcode == OPCODE_DIRTYEVICT) begin
      count_evict++;
      if (line.owned_maybe) begin
        line.owned_maybe = 0;
        replay_high--;
      end
      if (!line.owned || line.request != REQUEST_NONE) begin
        fail($sformatf("DirtyEvict for line %h, which the device does not own", a));
        return;
      end
      if (line.cqid != cqid) fail($sformatf("DirtyEvict for line %h with CQID %h, the line has %h", a, cqid, line.cqid));
      order_check(line, "DirtyEvict");
      line.request    = REQUEST_EVICT;
      line.evict_edge = e;
      line.pull_sent  = 0;
      m = blank_message(MESSAGE_PULL, e + evict_round_trip_of(line), a);
      m.cqid = cqid;
      push_message(CHANNEL_HRSP, m);
      early_anchors(a, m.due, m.due);
      host_event("dirtyevict", a, e);
      return;
    end

    if (opcode == OPCODE_RDOWN) count_rdown++;
    else count_itomwr++;
    if (line.request != REQUEST_NONE) begin
      fail($sformatf("ownership request for line %h while its request is outstanding", a));
      return;
    end
    if (line.owned && line.owned_maybe) begin
      line.owned       = 0;
      line.owned_maybe = 0;
      replay_low++;
    end else if (line.owned) begin
      fail($sformatf("ownership request for line %h, which the device owns", a));
      return;
    end
    if (line.pending.size() == 0) fail($sformatf("ownership request for line %h, which holds no accepted beat", a));
    if (line.late_fill && (!line.fill_sent || e <= line.fill_edge))
      fail($sformatf("request for line %h before the fill of its previous RdOwn, which followed the GO", a));
    if (cqid_owner.exists(cqid) && cqid_owner[cqid] != a) begin
      if (lines[cqid_owner[cqid]].snoops_open == 0)
        fail($sformatf("request for line %h uses CQID %h of line %h in flight", a, cqid, cqid_owner[cqid]));
    end
    cqid_owner[cqid] = a;

    if (measure_latency && line.first_request && line.pending.size() > 0) begin
      if (e - line.pending[0].edge_accepted > latency_ingress) latency_ingress = int'(e - line.pending[0].edge_accepted);
    end
    line.first_request = 0;
    line.requests_seen++;
    line.last_opcode  = opcode;
    line.cqid         = cqid;
    line.request      = (opcode == OPCODE_RDOWN) ? REQUEST_RDOWN : REQUEST_ITOMWR;
    line.request_edge = e;
    line.fill_sent    = 0;
    line.go_sent      = 0;
    line.pull_sent    = 0;
    line.drain        = 0;
    line.late_fill    = opcode == OPCODE_RDOWN && line.fill_after_go > 0;
    rt = round_trip_of(line);
    line.go_due = e + rt + line.go_extra;

    // The GO goes out on its own and the fill follows it, outside the host contract.
    if (line.late_fill) begin
      m = blank_message(MESSAGE_GO, line.go_due, a);
      m.cqid = cqid;
      push_message(CHANNEL_HRSP, m);
      m = blank_message(MESSAGE_LATE_FILL, line.go_due + line.fill_after_go, a);
      m.cqid    = cqid;
      m.payload = memory_of(a);
      push_message(CHANNEL_FILL, m);
    end else if (opcode == OPCODE_RDOWN) begin
      m = blank_message(MESSAGE_FILL, e + rt + line.fill_extra - ((line.fill_lead >= 0) ? line.fill_lead :
                                                (fill_lead >= 0) ? fill_lead : rand_range(0, 3)), a);
      m.cqid = cqid;
      push_message(CHANNEL_FILL, m);
    end else begin
      m = blank_message(MESSAGE_PULL, line.go_due, a);
      m.cqid = cqid;
      push_message(CHANNEL_HRSP, m);
    end
    line.go_extra      = 0;
    line.fill_extra    = 0;
    line.fill_after_go = 0;
    early_anchors(a, line.go_due, m.due);
    host_event((opcode == OPCODE_RDOWN) ? "rdown" : "itomwr", a, e);

    if (snoop_hook.exists(a)) begin
      m = blank_message(MESSAGE_SNOOP, line.go_due + snoop_hook[a], a);
      m.write_intent = snoop_hook_write[a];
      push_message(CHANNEL_SNP, m);
      snoop_hook.delete(a);
    end
  endfunction

  // ==========================================================================
  // Host: snoop responses and data
  // ==========================================================================
  function automatic void complete_snoop(SnoopRecord snoop);
    LineRecord line;
    if (!snoop.response_seen) return;
    if (snoop.forward && !snoop.data_seen) return;
    line = line_of(snoop.address);
    line.snoops_open--;
    if (snoop.write_intent) begin
      memory[snoop.address] = merge_bytes(memory_of(snoop.address), snoop.write_data, snoop.write_mask);
      line.writes_open--;
    end
    snoops.delete(snoop.uqid);
  endfunction

  function automatic void process_response(bit opcode, bit [11:0] uqid, longint e);
    SnoopRecord snoop;
    LineRecord  line;
    int         position;

    take_credit(CHANNEL_RSP, "d2h_rsp");
    last_progress = e;
    if (trace) $display("%0d: response %0d UQID %h", e, opcode, uqid);
    if (!snoops.exists(uqid) || snoops[uqid].response_seen) begin
      fail($sformatf("snoop response with UQID %h, which answers no open snoop", uqid));
      return;
    end
    if (snoop_order.size() == 0 || snoop_order[0] != uqid)
      fail($sformatf("snoop response %h out of snoop order (next is %h)", uqid,
                     (snoop_order.size() > 0) ? snoop_order[0] : 12'h0));
    position = -1;
    foreach (snoop_order[i]) if (snoop_order[i] == uqid && position < 0) position = i;
    if (position >= 0) snoop_order.delete(position);

    snoop = snoops[uqid];
    line  = line_of(snoop.address);
    host_event("response", snoop.address, e);
    snoop.response_seen = 1;
    snoop.response_edge = e;
    snoop.forward       = opcode;
    if (measure_latency && e - snoop.edge_sent > latency_response) latency_response = int'(e - snoop.edge_sent);
    if (snoop_limit_check) begin
      if (e - snoop.edge_sent > snoop_response_max) snoop_response_max = int'(e - snoop.edge_sent);
      if (e - snoop.edge_sent > 4)
        fail($sformatf("snoop %h to line %h answered %0d cycles after it was sampled, limit 4", uqid, snoop.address,
                       e - snoop.edge_sent));
    end

    if (opcode == OPCODE_RSPIHITI) begin
      if (snoop.data_seen) fail($sformatf("RspIHitI for snoop %h after its forwarded data", uqid));
      if (snoop.evict_at)
        fail($sformatf("RspIHitI for line %h, whose DirtyEvict came before the snoop", snoop.address));
      else if (snoop.maybe_at) begin
        if (line.owned && !line.owned_maybe) begin
          line.owned_maybe = 1;
          replay_high++;
        end
      end else if (snoop.owned_at) begin
        if (snoop.token_holder)
          fail($sformatf("RspIHitI from owned line %h, the oldest line of its stream (it must forward)", snoop.address));
        if (line.request == REQUEST_EVICT && !line.drain)
          fail($sformatf("RspIHitI from owned line %h after its DirtyEvict", snoop.address));
        if (line.owned) begin
          line.owned = 0;
          replay_low++;
          replay_high++;
        end
      end else if (line.owned && !line.owned_maybe) begin
        line.owned_maybe = 1;
        replay_high++;
      end
    end else begin
      if (snoop.drain_at && !snoop.maybe_at)
        fail($sformatf("RspIFwdM from draining line %h", snoop.address));
      else if (!(snoop.owned_at || snoop.evict_at || snoop.maybe_at || line.owned || line.request == REQUEST_EVICT))
        fail($sformatf("RspIFwdM for line %h, which the device does not own", snoop.address));
      if (line.late_fill && (!line.fill_sent || e <= line.fill_edge))
        fail($sformatf("RspIFwdM for line %h before its fill, which followed the GO", snoop.address));
      count_forward++;
      line.forwards_seen++;
      if (line.owned_maybe) begin
        line.owned_maybe = 0;
        replay_high--;
      end
      line.owned = 0;
      if (line.request == REQUEST_EVICT) line.drain = 1;
      else release_cqid(line);
      if (!snoop.data_seen) begin
        forward_order.push_back(uqid);
        line.forwards_open++;
      end
    end
    complete_snoop(snoop);
  endfunction

  function automatic void process_data(bit [11:0] uqid, bit bogus, bit [511:0] payload, longint e);
    SnoopRecord snoop;
    LineRecord  line;
    int         position;

    take_credit(CHANNEL_DATA, "d2h_data");
    last_progress = e;
    if (trace) $display("%0d: data UQID %h bogus %0d", e, uqid, bogus);
    if (snoops.exists(uqid)) begin
      snoop = snoops[uqid];
      if (bogus) fail($sformatf("forwarded data for snoop %h marked bogus", uqid));
      if (snoop.data_seen) begin
        fail($sformatf("second forwarded data for snoop %h", uqid));
        return;
      end
      if (snoop.response_seen && !snoop.forward) begin
        fail($sformatf("data for snoop %h, which was answered RspIHitI", uqid));
        return;
      end
      if (snoop.response_seen) begin
        if (forward_order.size() == 0 || forward_order[0] != uqid)
          fail($sformatf("forwarded data for snoop %h out of snoop order", uqid));
        position = -1;
        foreach (forward_order[i]) if (forward_order[i] == uqid && position < 0) position = i;
        if (position >= 0) forward_order.delete(position);
      end
      snoop.data_seen = 1;
      snoop.data_edge = e;
      if (snoop.response_seen) line_of(snoop.address).forwards_open--;
      if (measure_latency && e - snoop.edge_sent > latency_data) latency_data = int'(e - snoop.edge_sent);
      if (snoop_limit_check && e - snoop.edge_sent > 6)
        fail($sformatf("forwarded data of snoop %h %0d cycles after it was sampled, limit 6", uqid, e - snoop.edge_sent));
      line = line_of(snoop.address);
      if (!bogus) write_line(line, payload, "forwarded");
      complete_snoop(snoop);
      return;
    end

    if (!pull_address.exists(uqid)) begin
      fail($sformatf("data with UQID %h, which answers no snoop or GO_WritePull", uqid));
      return;
    end
    line = line_of(pull_address[uqid]);
    pull_address.delete(uqid);
    if (line.request == REQUEST_ITOMWR) begin
      if (bogus) fail($sformatf("bogus write-back for ItoMWr line %h", line.address));
      else write_line(line, payload, "write-back");
    end else if (line.request == REQUEST_EVICT) begin
      if (line.drain) begin
        if (!bogus) fail($sformatf("write-back data for line %h, which was forwarded and must drain", line.address));
        count_drains++;
      end else if (bogus) fail($sformatf("bogus data for DirtyEvict of line %h, which was not snooped", line.address));
      else write_line(line, payload, "write-back");
    end else begin
      fail($sformatf("data for a GO_WritePull of line %h, which has no request", line.address));
      return;
    end
    line.writebacks_seen++;
    line.request   = REQUEST_NONE;
    line.owned     = 0;
    line.drain     = 0;
    line.pull_sent = 0;
    release_cqid(line);
  endfunction

  // ==========================================================================
  // Host: messages to the block
  // ==========================================================================
  function automatic bit message_allowed(host_message_t m);
    LineRecord line;
    if (m.kind == MESSAGE_RAW_RSP || m.kind == MESSAGE_RAW_DATA || m.kind == MESSAGE_GO) return 1;
    line = line_of(m.address);
    case (m.kind)
      MESSAGE_SNOOP: begin
        if ((line.request == REQUEST_ITOMWR || line.request == REQUEST_EVICT) && line.pull_sent) return 0;
        if (!m.second && line.snoops_open > 0) return 0;
        return 1;
      end
      MESSAGE_FILL: return line.writes_open == 0;
      MESSAGE_PULL: return line.snoops_open == 0;
      default:      return 1;
    endcase
  endfunction

  function automatic int pick_message(int channel, longint n);
    int best;
    best = -1;
    for (int i = 0; i < host_queue.size(); i++) begin
      if (host_queue[i].channel != channel || host_queue[i].due > n) continue;
      if (best >= 0 && host_queue[i].due >= host_queue[best].due) continue;
      if (!message_allowed(host_queue[i])) continue;
      best = i;
    end
    return best;
  endfunction

  function automatic void host_idle_outputs();
    h2d_snp_valid    = 0;
    h2d_snp_opcode   = 0;
    h2d_snp_address  = 0;
    h2d_snp_uqid     = 0;
    h2d_rsp_valid    = 0;
    h2d_rsp_opcode   = 0;
    h2d_rsp_cqid     = 0;
    h2d_rsp_uqid     = 0;
    h2d_data_valid   = 0;
    h2d_data_cqid    = 0;
    h2d_data_payload = 0;
    d2h_req_credit   = 0;
    d2h_rsp_credit   = 0;
    d2h_data_credit  = 0;
  endfunction

  // choose the host messages sampled at edge n
  function automatic void host_send(longint n);
    int            index;
    host_message_t m;
    host_message_t go;
    LineRecord     line;
    SnoopRecord    snoop;

    host_idle_outputs();

    // fill channel
    index = (host_credit[CHANNEL_FILL] > 0) ? pick_message(CHANNEL_FILL, n) : -1;
    if (index >= 0) begin
      m = host_queue[index];
      host_queue.delete(index);
      host_credit[CHANNEL_FILL]--;
      fill_credit_due.push_back(n + FILL_CREDIT_EDGES);
      h2d_data_valid = 1;
      h2d_data_cqid  = m.cqid;
      if (trace) $display("%0d: fill CQID %h line %h", n, m.cqid, m.address);
      if (m.kind == MESSAGE_FILL) begin
        line = line_of(m.address);
        line.fill_sent   = 1;
        line.fill_edge   = n;
        h2d_data_payload = memory_of(m.address);
        host_event("fill", m.address, n);
        go = blank_message(MESSAGE_GO, (line.go_due > n) ? line.go_due : n, m.address);
        go.cqid = m.cqid;
        push_message(CHANNEL_HRSP, go);
      end else if (m.kind == MESSAGE_LATE_FILL) begin
        line = line_of(m.address);
        line.fill_sent   = 1;
        line.fill_edge   = n;
        h2d_data_payload = m.payload;
        host_event("fill", m.address, n);
      end else h2d_data_payload = m.payload;
    end

    // response channel
    index = (host_credit[CHANNEL_HRSP] > 0) ? pick_message(CHANNEL_HRSP, n) : -1;
    if (index >= 0) begin
      m = host_queue[index];
      host_queue.delete(index);
      host_credit[CHANNEL_HRSP]--;
      h2d_rsp_valid = 1;
      h2d_rsp_cqid  = m.cqid;
      if (trace) $display("%0d: h2d response kind %0d CQID %h line %h", n, m.kind, m.cqid, m.address);
      case (m.kind)
        MESSAGE_GO: begin
          line = line_of(m.address);
          h2d_rsp_opcode = OPCODE_GO;
          line.request = REQUEST_NONE;
          line.owned   = 1;
          line.go_sent = 1;
          line.go_edge = n;
          host_event("go", m.address, n);
        end
        MESSAGE_PULL: begin
          line = line_of(m.address);
          h2d_rsp_opcode = OPCODE_GO_WRITEPULL;
          h2d_rsp_uqid   = allocate_uqid();
          pull_address[h2d_rsp_uqid] = m.address;
          line.pull_sent = 1;
          line.pull_uqid = h2d_rsp_uqid;
          line.pull_edge = n;
          host_event("gowp", m.address, n);
        end
        default: begin
          h2d_rsp_opcode = m.opcode;
          h2d_rsp_uqid   = m.uqid;
        end
      endcase
    end

    // snoop channel
    index = (host_credit[CHANNEL_SNP] > 0) ? pick_message(CHANNEL_SNP, n) : -1;
    if (index >= 0) begin
      m = host_queue[index];
      host_queue.delete(index);
      host_credit[CHANNEL_SNP]--;
      line  = line_of(m.address);
      snoop = new();
      snoop.uqid         = allocate_uqid();
      snoop.address      = m.address;
      snoop.edge_sent    = n;
      snoop.maybe_at     = line.owned_maybe || line.snoops_open > 0;
      snoop.owned_at     = line.owned;
      snoop.evict_at     = line.request == REQUEST_EVICT && !line.drain && !snoop.maybe_at;
      snoop.drain_at     = line.drain;
      snoop.token_holder = token_holder(line);
      snoop.write_intent = m.write_intent && line.request != REQUEST_RDOWN;
      snoop.write_mask   = rand64();
      snoop.write_data   = rand512();
      snoops[snoop.uqid] = snoop;
      snoop_order.push_back(snoop.uqid);
      line.snoops_open++;
      if (snoop.write_intent) line.writes_open++;
      count_snoops++;
      snoop_edges.push_back(n);
      if (n == last_snoop_edge + 1) snoops_back_to_back++;
      last_snoop_edge = n;
      h2d_snp_valid   = 1;
      h2d_snp_opcode  = (snoop_opcode_mode == 0) ? 2'(rand_range(0, 3)) : 2'd0;
      h2d_snp_address = m.address;
      h2d_snp_uqid    = snoop.uqid;
      if (trace) $display("%0d: snoop UQID %h line %h owned %0d write %0d", n, snoop.uqid, m.address, snoop.owned_at, snoop.write_intent);
    end

    // credits to the block
    for (int c = 0; c < 3; c++) begin
      if (host_active && host_credit[c] < host_credit_lowest[c]) host_credit_lowest[c] = host_credit[c];
      credit_pulse[c] = 0;
      if (host_active && (credit_extra[c] > 0 || credit_owed[c] > 0 && !credit_stop[c]) &&
          (block_credit[c] < 63 || overflow_pending[c])) begin
        credit_pulse[c] = 1;
        if (credit_extra[c] > 0) credit_extra[c]--;
        else credit_owed[c]--;
      end
    end
    d2h_req_credit  = credit_pulse[CHANNEL_REQ];
    d2h_rsp_credit  = credit_pulse[CHANNEL_RSP];
    d2h_data_credit = credit_pulse[CHANNEL_DATA];
  endfunction

  // pulses sampled at this edge become usable for the next message
  function automatic void count_credit_pulses();
    for (int c = 0; c < 3; c++) begin
      if (!credit_pulse[c]) continue;
      if (block_credit[c] >= 63) begin
        overflow_pending[c] = 0;
        if (error_expected == 0) error_expected = 5;
      end else block_credit[c]++;
      credit_pulse[c] = 0;
    end
  endfunction

  // ==========================================================================
  // West driver
  // ==========================================================================
  function automatic beat_t make_beat(bit [29:0] a, bit [63:0] m, bit [3:0] stream, longint not_before);
    beat_t b;
    beat_serial++;
    b.serial        = beat_serial;
    b.order         = 0;
    b.address       = a;
    b.mask          = m;
    b.data          = pattern_line({32'h5eed_0000, beat_serial} ^ random_state);
    b.stream        = stream;
    b.not_before    = not_before;
    b.edge_accepted = 0;
    return b;
  endfunction

  function automatic void send_beat(bit [29:0] a, bit [63:0] m, bit [3:0] stream, longint not_before = 0);
    west_queue.push_back(make_beat(a, m, stream, not_before));
  endfunction

  function automatic bit [29:0] layout_address(int layout, bit [29:0] base, int stream, longint line);
    if (layout == LAYOUT_4KB)
      return base + 30'((line / 64) * 1024 + stream * 64 + (line % 64));
    return base + 30'(stream) * 30'h8000 + 30'(line);
  endfunction

  function automatic void generate_beats();
    longint    pair;
    int        stream;
    bit [63:0] m;
    bit [29:0] a;

    case (generator_pattern)
      PATTERN_FULL, PATTERN_PARTIAL: begin
        stream = int'(generator_index % 16);
        a = layout_address(generator_layout, generator_base, stream, generator_index / 16);
        m = (generator_pattern == PATTERN_FULL) ? 64'hffff_ffff_ffff_ffff : partial_mask();
        send_beat(a, m, 4'(stream));
        generator_index++;
      end
      PATTERN_HALF: begin
        stream = int'(generator_index % 16);
        a = layout_address(generator_layout, generator_base, stream, generator_index / 16);
        send_beat(a, 64'h0000_0000_ffff_ffff, 4'(stream));
        send_beat(a, 64'hffff_ffff_0000_0000, 4'(stream));
        generator_index++;
      end
      default: begin
        stream = rand_range(0, 15);
        pair = rand_range(0, 47);
        if (rand_range(0, 99) < 3) stream = (stream + 1) % 16;
        a = generator_base + 30'(stream) * 30'h1000 + 30'(pair);
        if (rand_range(0, 99) < 3) a = generator_base + 30'(rand_range(0, 15)) * 30'h1000 + 30'(rand_range(0, 47));
        case (rand_range(0, 9))
          0, 1, 2, 3: m = 64'hffff_ffff_ffff_ffff;
          4:          m = 64'h0000_0000_ffff_ffff;
          5:          m = 64'hffff_ffff_0000_0000;
          default:    m = partial_mask();
        endcase
        send_beat(a, m, 4'(stream),
                  (rand_range(0, 99) < generator_gap_percent) ? edge_count + rand_range(2, 6) : 0);
        generator_index++;
      end
    endcase
  endfunction

  function automatic void accept_beat(longint e);
    beat_t     b;
    LineRecord line;
    b = west_current;
    b.edge_accepted = e;
    b.order = accept_order++;
    count_beats++;
    last_progress = e;
    if (window_open) begin
      window_bytes += popcount64(b.mask);
      window_beats++;
    end
    accepted_at[b.serial] = e;
    if (trace) $display("%0d: beat line %h stream %0d mask %h", e, b.address, b.stream, b.mask);
    line = line_of(b.address);
    line.pending.push_back(b);
    busy_lines[b.address] = 1;
  endfunction

  function automatic void west_drive(longint n);
    if (!west_presenting) begin
      if (west_queue.size() == 0 && generator_active) generate_beats();
      if (west_queue.size() > 0 && west_queue[0].not_before <= n) begin
        west_current = west_queue.pop_front();
        west_presenting = 1;
      end
    end
    wst_valid   = west_presenting;
    wst_data    = west_presenting ? west_current.data : '0;
    wst_mask    = west_presenting ? west_current.mask : '0;
    wst_address = west_presenting ? west_current.address : '0;
    wst_stream  = west_presenting ? west_current.stream : '0;
  endfunction

  // ==========================================================================
  // AXI4-Lite master on clk_ctl_out
  // ==========================================================================
  function automatic void axi_drive();
    bit request;
    request     = axi_state == 1;
    ctl_awvalid = request && axi_is_write;
    ctl_wvalid  = request && axi_is_write;
    ctl_awaddr  = (request && axi_is_write) ? axi_address : '0;
    ctl_wdata   = (request && axi_is_write) ? axi_wdata : '0;
    ctl_wstrb   = (request && axi_is_write) ? 4'hf : 4'h0;
    ctl_arvalid = (request && !axi_is_write) || probe_state == 1;
    ctl_araddr  = (request && !axi_is_write) ? axi_address : (probe_state == 1) ? probe_address : '0;
    ctl_bready  = 1;
    ctl_rready  = !axi_hold_rready;
  endfunction

  function automatic void axi_edge();
    bit accepted;
    if (!s_rst_ctl_n) begin
      ctl_edges_since_release = 0;
      return;
    end
    ctl_edges_since_release++;

    if (s_bvalid && !(axi_state == 2 && axi_is_write)) fail("ctl_bvalid without an open write");
    if (s_rvalid && !(axi_state == 2 && !axi_is_write) && probe_state != 2) fail("ctl_rvalid without an open read");

    if (axi_state == 1) begin
      if (axi_is_write) begin
        if (s_awready != s_wready) fail("ctl_awready and ctl_wready differ in the cycle of a write");
        accepted = s_awready && s_wready;
      end else accepted = s_arready;
      if (accepted) begin
        if (axi_start_edge == 0 && (ctl_edges_since_release < 3 || ctl_edges_since_release > 5))
          fail($sformatf("AXI4-Lite request held from the control reset accepted at clk_ctl edge %0d",
                         ctl_edges_since_release));

        // The release is counted in clk_ctl edges alone, so a control reset that did not overlap
        // a core reset must give the same first acceptance whatever the pin's phase to clk_ctl.
        if (axi_start_edge == 0 && !ctl_reset_overlap && ctl_reset_counted) begin
          if (held_accept_edge[axi_is_write] == 0) begin
            held_accept_edge[axi_is_write] = ctl_edges_since_release;
            $display("AXI4-Lite %0s held from a control reset accepted at clk_ctl edge %0d",
                     axi_is_write ? "write" : "read", ctl_edges_since_release);
          end else if (held_accept_edge[axi_is_write] != ctl_edges_since_release)
            fail($sformatf("AXI4-Lite request held from a control reset accepted at clk_ctl edge %0d, earlier at %0d",
                           ctl_edges_since_release, held_accept_edge[axi_is_write]));
        end
        if (axi_start_edge > 0 && ctl_edges_since_release - axi_start_edge > 4)
          fail($sformatf("AXI4-Lite request to %h accepted after %0d clk_ctl cycles", axi_address,
                         ctl_edges_since_release - axi_start_edge));
        axi_state = 2;
        axi_accept_edge = ctl_edges_since_release;
        axi_accept_core_edge = edge_count;
      end else if ((axi_start_edge == 0 && ctl_edges_since_release >= 5) ||
                   (axi_start_edge > 0 && ctl_edges_since_release - axi_start_edge >= 4)) begin
        fail($sformatf("AXI4-Lite request to %h not accepted in time", axi_address));
        axi_state   = 0;
        axi_done    = 1;
        axi_aborted = 1;
      end
    end else if (axi_state == 2) begin
      if (axi_is_write && s_bvalid) begin
        if (s_bresp != 0) fail("write response is not OKAY");
        axi_response_edge = ctl_edges_since_release;
        if (axi_address[11:2] == REG_ENABLE[11:2]) begin
          enable_written = axi_wdata[0];
          if (axi_wdata[0]) enable_closed_edge = -1;
          else if (enable_closed_edge < 0) enable_closed_edge = edge_count + 8;
        end
        axi_state = 0;
        axi_done  = 1;
      end else if (!axi_is_write && s_rvalid && s_rready) begin
        if (s_rresp != 0) fail("read response is not OKAY");
        axi_rdata = s_rdata;
        axi_state = 0;
        axi_done  = 1;
      end else if (!axi_hold_rready && ctl_edges_since_release - axi_accept_edge >= 4) begin
        fail($sformatf("AXI4-Lite access to %h got no response within 4 clk_ctl cycles", axi_address));
        axi_state   = 0;
        axi_done    = 1;
        axi_aborted = 1;
      end
    end
    probe_edge();
  endfunction

  function automatic void probe_edge();
    if (probe_state == 1) begin
      if (s_arready) begin
        probe_state       = 2;
        probe_accept_edge = ctl_edges_since_release;
      end else if (ctl_edges_since_release - probe_start_edge >= 4) begin
        fail($sformatf("probe read of %h not accepted in time", probe_address));
        probe_state   = 0;
        probe_aborted = 1;
      end
    end else if (probe_state == 2) begin
      if (s_rvalid && s_rready) begin
        if (s_rresp != 0) fail("read response is not OKAY");
        probe_rdata = s_rdata;
        probe_state = 0;
      end else if (ctl_edges_since_release - probe_accept_edge >= 4) begin
        fail($sformatf("probe read of %h got no response within 4 clk_ctl cycles", probe_address));
        probe_state   = 0;
        probe_aborted = 1;
      end
    end
  endfunction

  // ==========================================================================
  // Checks on every cycle
  // ==========================================================================
  function automatic void port_checks();
    if (!s_req_valid && (s_req_opcode != 0 || s_req_address != 0 || s_req_cqid != 0))
      fail("d2h_req fields not 0 while d2h_req_valid is 0");
    if (!s_rsp_valid && (s_rsp_opcode != 0 || s_rsp_uqid != 0))
      fail("d2h_rsp fields not 0 while d2h_rsp_valid is 0");
    if (!s_data_valid && (s_data_uqid != 0 || s_data_bogus != 0 || s_data_payload != 0))
      fail("d2h_data fields not 0 while d2h_data_valid is 0");
    if (s_rst_ctl_n && ctl_edges_since_release >= 2) begin
      if (!s_rvalid && (s_rdata != 0 || s_rresp != 0)) fail("ctl_rdata or ctl_rresp not 0 while ctl_rvalid is 0");
      if (!s_bvalid && s_bresp != 0) fail("ctl_bresp not 0 while ctl_bvalid is 0");
    end
    if (!s_rst_ctl_n && (s_awready || s_wready || s_arready || s_bvalid || s_rvalid))
      fail("AXI4-Lite ready or valid high during the control reset");
  endfunction

  function automatic void clock_checks();
    bit toggled;
    toggled = clk_ctl_out !== s_clk_ctl;
    if (!s_rst_core_n && !s_rst_ctl_n) begin
      joint_edges++;
      ctl_may_stop = 1;
      ctl_stopped_core_high = 0;
      if (toggled && joint_edges >= 5) fail("clk_ctl_out runs while both resets are asserted");
      if (joint_edges == 5) begin
        if (ctl_stop_level < 0) ctl_stop_level = clk_ctl_out;
        else if (ctl_stop_level != clk_ctl_out) fail("clk_ctl_out stopped at a different level in this joint reset");
      end
    end else begin
      joint_edges = 0;
      if (ctl_may_stop) begin
        if (toggled) ctl_may_stop = 0;
        else if (s_rst_core_n) begin
          ctl_stopped_core_high++;
          if (ctl_stopped_core_high >= 3) begin
            fail("clk_ctl_out did not restart by the third clk_core edge after the core reset");
            ctl_may_stop = 0;
          end
        end
      end else if (!toggled) fail("clk_ctl_out stopped");
    end
  endfunction

  // h2d_data credit edges
  function automatic void fill_credit_check(longint e);
    bit due;
    due = fill_credit_due.size() > 0 && fill_credit_due[0] == e;
    if (due) void'(fill_credit_due.pop_front());
    if (trace && s_fill_credit) $display("%0d: h2d_data credit", e);
    if (due && !s_fill_credit) begin
      if (checks_enabled)
        fail($sformatf("h2d_data credit of the fill at edge %0d not returned at edge %0d", e - FILL_CREDIT_EDGES, e));
    end else if (!due && s_fill_credit) begin
      if (fill_release_credits > 0) fill_release_credits--;
      else if (checks_enabled) fail($sformatf("h2d_data credit at edge %0d with no fill due", e));
    end
  endfunction

  function automatic void release_checks(longint e);
    int  k;
    bit  credit [3];
    k = int'(e - core_release_edge + 1);
    credit[0] = s_snp_credit;
    credit[1] = s_hrsp_credit;
    credit[2] = s_fill_credit;
    if (k <= 3 && (s_wst_ready || s_snp_credit || s_hrsp_credit || s_fill_credit))
      fail($sformatf("wst_ready or an h2d credit sampled 1 at edge %0d after the core reset", k));
    if (s_wst_ready && !release_ready_seen) begin
      release_ready_seen = 1;
      if (k < 4 || k > 8) fail($sformatf("wst_ready first sampled 1 at edge %0d after the core reset", k));
    end
    if (!release_ready_seen && k > 8 && enable_expected) begin
      release_ready_seen = 1;
      fail("wst_ready not 1 by edge 8 after the core reset");
    end
    for (int c = 0; c < 3; c++) begin
      if (release_credit_first[c] == 0) begin
        if (credit[c]) begin
          release_credit_first[c] = k;
          release_credit_count[c] = 1;
          if (k < 4 || k > 8) fail($sformatf("first h2d credit of channel %0d at edge %0d after the core reset", c, k));
        end else if (k > 8) begin
          release_credit_first[c] = -1;
          fail($sformatf("no h2d credit of channel %0d by edge 8 after the core reset", c));
        end
      end else if (release_credit_first[c] > 0 && release_credit_count[c] < depth_of(c)) begin
        if (!credit[c]) begin
          fail($sformatf("h2d credits of channel %0d after the core reset not in consecutive cycles", c));
          release_credit_count[c] = depth_of(c);
        end else release_credit_count[c]++;
      end
    end
  endfunction

  // ==========================================================================
  // One clk_core edge
  // ==========================================================================
  function automatic void tick();
    longint e;
    bit     h2d_credit [3];

    edge_count++;
    e = edge_count;

    if (edge_count >= watchdog_limit) begin
      fail("watchdog: run exceeded its cycle limit");
      $display("BENCH FAIL watchdog");
      $finish;
    end
    if (checks_enabled && e - last_progress > progress_limit) begin
      fail("watchdog: no progress at the ports");
      $display("BENCH FAIL watchdog");
      $finish;
    end

    // core reset
    if (!s_rst_core_n) begin
      core_reset_edges++;
      if (core_reset_edges == 1) begin
        host_reset();
        if (s_wst_valid && s_wst_ready) west_presenting = 0;
      end else if (checks_enabled) begin
        if (s_wst_ready || s_req_valid || s_rsp_valid || s_data_valid || s_snp_credit || s_hrsp_credit || s_fill_credit)
          fail("wst_ready, a d2h valid or an h2d credit is 1 during the core reset");
        if (s_wst_valid && s_wst_ready) west_presenting = 0;
      end
      release_tracking = 0;
    end else begin
      if (core_reset_edges > 0) begin
        core_release_edge  = e;
        release_tracking   = 1;
        release_ready_seen = 0;
        for (int c = 0; c < 3; c++) begin
          release_credit_first[c] = 0;
          release_credit_count[c] = 0;
        end
        fill_release_credits = depth_of(CHANNEL_FILL);
        last_progress = e;
      end
      core_reset_edges = 0;
    end

    if (trace && (!s_rst_core_n || !s_rst_ctl_n))
      $display("%0d: reset pins %b%b clk_ctl %b->%b data valid %b uqid %h payload zero %b", e, s_rst_core_n, s_rst_ctl_n,
               s_clk_ctl, clk_ctl_out, s_data_valid, s_data_uqid, s_data_payload == 0);
    if (checks_enabled) begin
      port_checks();
      clock_checks();
      if (s_wst_ready && enable_closed_edge >= 0 && e >= enable_closed_edge)
        fail($sformatf("wst_ready is 1 while ENABLE is 0 (written 0, taken by edge %0d)%0s", enable_closed_edge,
                       (core_release_edge > 0 && e - core_release_edge < 12) ?
                       $sformatf(", at edge %0d after a core reset", e - core_release_edge + 1) : ""));
      if (release_tracking) release_checks(e);
    end
    if (release_tracking && e - core_release_edge >= 12) release_tracking = 0;

    // core channels
    if (s_rst_core_n) begin
      h2d_credit[0] = s_snp_credit;
      h2d_credit[1] = s_hrsp_credit;
      h2d_credit[2] = s_fill_credit;
      for (int c = 0; c < 3; c++) begin
        if (!h2d_credit[c]) continue;
        host_credit[c]++;
        if (host_credit[c] > depth_of(c))
          fail($sformatf("block returned more h2d credits than its buffer depth on channel %0d", c));
        if (!host_active) begin
          host_active = 1;
          for (int d = 0; d < 3; d++) credit_owed[d] += credit_initial[d];
        end
      end
      if (s_req_valid) process_request(s_req_opcode, s_req_address, s_req_cqid, e);
      if (s_rsp_valid) process_response(s_rsp_opcode[0], s_rsp_uqid, e);
      if (s_data_valid) process_data(s_data_uqid, s_data_bogus, s_data_payload, e);
      fill_credit_check(e);
      count_credit_pulses();
      if (s_wst_valid && s_wst_ready) begin
        if (!enable_expected && checks_enabled) fail("beat accepted while ENABLE is 0");
        accept_beat(e);
        west_presenting = 0;
      end
    end

    // control clock edge
    if (!s_rst_ctl_n) begin
      if (ctl_edges_since_release > 0 || !ctl_reset_counted) ctl_reset_overlap = 0;
      if (!s_rst_core_n) ctl_reset_overlap = 1;
      if (checks_enabled) ctl_reset_counted = 1;
      ctl_edges_since_release = 0;
      enable_written = 1;
      enable_closed_edge = -1;
    end
    if (s_clk_ctl === 1'b0 && clk_ctl_out === 1'b1) axi_edge();
    if (!rst_ctl_n && previous_rst_ctl_n && axi_state != 0) begin
      axi_state   = 0;
      axi_done    = 1;
      axi_aborted = 1;
    end
    previous_rst_ctl_n = rst_ctl_n;
    axi_drive();

    // drive the next edge
    if (rst_core_n && s_rst_core_n) host_send(e + 1);
    else begin
      host_idle_outputs();
      for (int c = 0; c < 3; c++) credit_pulse[c] = 0;
    end
    west_drive(e + 1);
  endfunction

  function automatic void snapshot();
    s_rst_core_n   = rst_core_n;
    s_rst_ctl_n    = rst_ctl_n;
    s_clk_ctl      = clk_ctl_out;
    s_wst_valid    = wst_valid;
    s_wst_ready    = wst_ready;
    s_req_valid    = d2h_req_valid;
    s_req_opcode   = d2h_req_opcode;
    s_req_address  = d2h_req_address;
    s_req_cqid     = d2h_req_cqid;
    s_rsp_valid    = d2h_rsp_valid;
    s_rsp_opcode   = d2h_rsp_opcode;
    s_rsp_uqid     = d2h_rsp_uqid;
    s_data_valid   = d2h_data_valid;
    s_data_uqid    = d2h_data_uqid;
    s_data_bogus   = d2h_data_bogus;
    s_data_payload = d2h_data_payload;
    s_snp_credit   = h2d_snp_credit;
    s_hrsp_credit  = h2d_rsp_credit;
    s_fill_credit  = h2d_data_credit;
    s_awready      = ctl_awready;
    s_wready       = ctl_wready;
    s_bvalid       = ctl_bvalid;
    s_bresp        = ctl_bresp;
    s_arready      = ctl_arready;
    s_rvalid       = ctl_rvalid;
    s_rdata        = ctl_rdata;
    s_rresp        = ctl_rresp;
    s_rready       = ctl_rready;
  endfunction

  // ==========================================================================
  // Clock and cycle loop
  // ==========================================================================
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin end
    clk_core = 0;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    host_reset();
    for (int c = 0; c < 3; c++) begin
      credit_initial[c] = 32;
      credit_stop[c] = 0;
      credit_extra[c] = 0;
      host_credit_lowest[c] = 4;
      release_credit_first[c] = 0;
      release_credit_count[c] = 0;
    end
    clk_scan    = 0;
    scan_mode   = 0;
    scan_enable = 0;
    scan_in     = 0;
    rst_core_n  = 0;
    rst_ctl_n   = 0;
    host_idle_outputs();
    west_drive(0);
    axi_drive();
    snapshot();

    // Inputs change at the falling edge and ports are read a quarter period before the
    // rising edge, so the bench sees what each edge samples, on RTL and on a zero-delay netlist.
    forever begin
      @(negedge clk_core);
      tick();
      -> ticked;
      #(period_ns / 4.0);
      snapshot();
    end
  end

  // ==========================================================================
  // Test steps
  // ==========================================================================
  task automatic cycles(int n);
    repeat (n) @(ticked);
  endtask

  function automatic void axi_start(bit is_write, bit [11:0] address, bit [31:0] data);
    axi_state      = 1;
    axi_is_write   = is_write;
    axi_address    = address;
    axi_wdata      = data;
    axi_done       = 0;
    axi_aborted    = 0;
    axi_start_edge = rst_ctl_n ? ctl_edges_since_release : 0;
    axi_drive();
  endfunction

  // read channel beside a write
  function automatic void probe_start(bit [11:0] address);
    probe_state      = 1;
    probe_address    = address;
    probe_aborted    = 0;
    probe_start_edge = ctl_edges_since_release;
    axi_drive();
  endfunction

  task automatic axi_write(bit [11:0] address, bit [31:0] data);
    while (axi_state != 0) @(ticked);
    axi_start(1, address, data);
    while (!axi_done) @(ticked);
  endtask

  task automatic axi_read(bit [11:0] address, output bit [31:0] data);
    while (axi_state != 0) @(ticked);
    axi_start(0, address, 0);
    while (!axi_done) @(ticked);
    data = axi_rdata;
  endtask

  task automatic expect_register(bit [11:0] address, bit [31:0] expected, string what);
    bit [31:0] value;
    axi_read(address, value);
    if (axi_aborted) fail($sformatf("%s: read of %h aborted", what, address));
    else if (value !== expected)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
  endtask

  function automatic void send_snoop(bit [29:0] a, bit write_intent, longint due = 0, bit second = 0);
    host_message_t m;
    m = blank_message(MESSAGE_SNOOP, due, a);
    m.write_intent = write_intent;
    m.second       = second;
    push_message(CHANNEL_SNP, m);
  endfunction

  function automatic void send_raw_rsp(bit [1:0] opcode, bit [6:0] cqid, bit [11:0] uqid);
    host_message_t m;
    m = blank_message(MESSAGE_RAW_RSP, 0, 0);
    m.opcode = opcode;
    m.cqid   = cqid;
    m.uqid   = uqid;
    push_message(CHANNEL_HRSP, m);
  endfunction

  function automatic void send_raw_fill(bit [6:0] cqid);
    host_message_t m;
    m = blank_message(MESSAGE_RAW_DATA, 0, 0);
    m.cqid    = cqid;
    m.payload = rand512();
    push_message(CHANNEL_FILL, m);
  endfunction

  // line addresses of one bank and set
  function automatic bit [29:0] address_in_entry(bit [4:0] prefix, bit [29:0] start);
    bit [29:0] a;
    a = start;
    while (entry_prefix(a, sets) != prefix) a++;
    return a;
  endfunction

  function automatic bit quiet();
    if (west_presenting || west_queue.size() > 0) return 0;
    if (host_queue.size() > 0) return 0;
    if (snoops.size() > 0 || busy_lines.size() > 0 || pull_address.size() > 0) return 0;
    foreach (lines[a]) if (lines[a].request != REQUEST_NONE || lines[a].owned) return 0;
    return 1;
  endfunction

  function automatic string outstanding();
    string text;
    int    shown;
    text = $sformatf("west %0d, host queues %0d/%0d/%0d, snoops %0d, lines with beats %0d, pulls %0d",
                     west_queue.size() + west_presenting, queued(0), queued(1),
                     queued(2), snoops.size(), busy_lines.size(), pull_address.size());
    shown = 0;
    foreach (busy_lines[a]) begin
      if (shown < 4)
        text = {text, $sformatf("; line %h request %0d owned %0d beats %0d", a, lines[a].request,
                                lines[a].owned, lines[a].pending.size())};
      shown++;
    end
    return text;
  endfunction

  task automatic wait_quiet(int timeout, string what);
    longint start;
    start = edge_count;
    while (!quiet()) begin
      @(ticked);
      if (edge_count - start > timeout) begin
        fail($sformatf("%s: traffic did not complete (%s)", what, outstanding()));
        return;
      end
    end
  endtask

  task automatic wait_request(bit [29:0] a, int timeout = 200);
    longint start;
    start = edge_count;
    while (line_of(a).requests_seen == 0) begin
      @(ticked);
      if (edge_count - start > timeout) begin
        fail($sformatf("no request for line %h", a));
        return;
      end
    end
  endtask

  task automatic wait_evict(bit [29:0] a, int timeout = 400);
    longint start;
    start = edge_count;
    while (line_of(a).request != REQUEST_EVICT) begin
      @(ticked);
      if (edge_count - start > timeout) begin
        fail($sformatf("no DirtyEvict for line %h", a));
        return;
      end
    end
  endtask

  task automatic wait_snoops(int timeout = 400);
    longint start;
    start = edge_count;
    while (snoops.size() > 0 || queued(CHANNEL_SNP) > 0) begin
      @(ticked);
      if (edge_count - start > timeout) begin
        fail("snoops not answered");
        return;
      end
    end
  endtask

  task automatic power_on();
    rst_core_n = 0;
    rst_ctl_n  = 0;
    cycles(12);
    checks_enabled = 1;
    last_progress  = edge_count;
    cycles(4);
    rst_core_n = 1;
    rst_ctl_n  = 1;
    cycles(12);
    if (!host_active) fail("no h2d credit after the reset");
    read_config();
  endtask

  task automatic read_config();
    bit [31:0] value;
    axi_read(REG_CONFIG, value);
    if (value[7:0] == 8 || value[7:0] == 16) sets = value[7:0];
    else fail($sformatf("CONFIG reports %0d sets per bank", value[7:0]));
    if (value !== ((sets == 16) ? 32'h0080_2410 : 32'h0040_2408))
      fail($sformatf("CONFIG reads %h", value));
  endtask

  // SNOOP_HITS and SNOOPS of the snapshot just taken, SNOOPS between low and high
  task automatic check_snoop_counts(string what, longint low, longint high);
    bit [31:0] hits;
    bit [31:0] snoops;
    axi_read(REG_SNOOP_HITS, hits);
    axi_read(REG_SNOOPS, snoops);
    if (hits > snoops) fail($sformatf("%s: SNOOP_HITS %0d above SNOOPS %0d", what, hits, snoops));
    if (low == high && snoops != 32'(low))
      fail($sformatf("%s: SNOOPS %0d, the host sent %0d", what, snoops, low));
    else if (snoops < 32'(low) || snoops > 32'(high))
      fail($sformatf("%s: SNOOPS %0d outside %0d to %0d", what, snoops, low, high));
  endtask

  // STATUS of a quiet block
  function automatic bit [31:0] quiet_status(bit enable);
    return {28'h0, enable, error_expected != 0, 2'b11};
  endfunction

  // counters against the host's own counts, on a quiet block
  task automatic check_counters(string what);
    bit [31:0] value [16];
    longint    expected_lines;
    axi_write(REG_SNAPSHOT, 32'h1);
    for (int i = 0; i < COUNTER_REGISTERS; i++) axi_read(12'(REG_ACCEPTED_BEATS + 4 * i), value[i]);
    expected_lines = count_lines_written;
    if (value[0] != 32'(count_beats))
      fail($sformatf("%s: ACCEPTED_BEATS %0d, the west port accepted %0d", what, value[0], count_beats));
    if (value[1] != 32'(expected_lines))
      fail($sformatf("%s: ACCEPTED_LINES %0d, the host saw %0d lines", what, value[1], expected_lines));
    if (value[2] != 32'(expected_lines))
      fail($sformatf("%s: RETIRED_LINES %0d, the host saw %0d lines", what, value[2], expected_lines));
    if (value[3] != 0) fail($sformatf("%s: LINES_IN_FLIGHT %0d on a quiet block", what, value[3]));
    if (value[1] != value[2] + value[3]) fail($sformatf("%s: snapshot breaks conservation", what));
    if (value[4] != 32'(count_rdown)) fail($sformatf("%s: REQ_RDOWN %0d, the host saw %0d", what, value[4], count_rdown));
    if (value[5] != 32'(count_itomwr)) fail($sformatf("%s: REQ_ITOMWR %0d, the host saw %0d", what, value[5], count_itomwr));
    if (value[6] != 32'(count_evict)) fail($sformatf("%s: REQ_DIRTYEVICT %0d, the host saw %0d", what, value[6], count_evict));
    if (value[7] < 32'(count_forward + replay_low) || value[7] > 32'(count_snoops))
      fail($sformatf("%s: SNOOP_HITS %0d outside %0d to %0d", what, value[7], count_forward + replay_low, count_snoops));
    if (value[8] != 32'(count_forward)) fail($sformatf("%s: SNOOP_FORWARDS %0d, the host saw %0d", what, value[8], count_forward));
    if (value[9] < 32'(replay_low) || value[9] > 32'(replay_high))
      fail($sformatf("%s: REPLAYS %0d outside %0d to %0d", what, value[9], replay_low, replay_high));
    if (value[10] != 32'(count_snoops)) fail($sformatf("%s: SNOOPS %0d, the host sent %0d", what, value[10], count_snoops));
    if (value[7] > value[10]) fail($sformatf("%s: SNOOP_HITS %0d above SNOOPS %0d", what, value[7], value[10]));
    axi_read(REG_STATUS, value[11]);
    if (value[11] !== quiet_status(enable_written))
      fail($sformatf("%s: STATUS reads %h", what, value[11]));
    axi_read(REG_ERROR, value[12]);
    if (error_expected == 0 && value[12] != 0) fail($sformatf("%s: ERROR reads %h", what, value[12]));
    for (int c = 0; c < 3; c++)
      if (host_credit[c] != depth_of(c))
        fail($sformatf("%s: host holds %0d credits of h2d channel %0d, expected %0d", what, host_credit[c], c, depth_of(c)));
    $display("counters %s: beats %0d lines %0d RdOwn %0d ItoMWr %0d DirtyEvict %0d hits %0d forwards %0d replays %0d snoops %0d",
             what, value[0], value[1], value[4], value[5], value[6], value[7], value[8], value[9], value[10]);
  endtask

  task automatic drain_and_check(string what, int timeout = 4000);
    generator_active = 0;
    wait_quiet(timeout, what);
    cycles(16);
    check_counters(what);
  endtask

  // conservation in a snapshot taken under traffic
  task automatic check_conservation(string what);
    bit [31:0] accepted, retired, in_flight, beats;
    longint    beats_before;
    longint    snoops_before;
    beats_before  = count_beats;

    // A snoop driven for the next edge is already in the host's count, so it is left
    // out of the lower bound.
    snoops_before = count_snoops - h2d_snp_valid;
    axi_write(REG_SNAPSHOT, 32'h1);
    check_snoop_counts(what, snoops_before, count_snoops);
    axi_read(REG_ACCEPTED_BEATS, beats);
    axi_read(REG_ACCEPTED_LINES, accepted);
    axi_read(REG_RETIRED_LINES, retired);
    axi_read(REG_LINES_IN_FLIGHT, in_flight);
    if (accepted != retired + in_flight)
      fail($sformatf("%s: ACCEPTED_LINES %0d is not RETIRED_LINES %0d plus LINES_IN_FLIGHT %0d",
                     what, accepted, retired, in_flight));
    if (in_flight > 32'(8 * sets)) fail($sformatf("%s: LINES_IN_FLIGHT %0d exceeds the buffer", what, in_flight));
    if (beats > 32'(count_beats) || beats + 8 < 32'(beats_before))
      fail($sformatf("%s: ACCEPTED_BEATS %0d outside %0d to %0d", what, beats, beats_before, count_beats));
  endtask

  function automatic real window_figure(bit per_beat);
    if (per_beat) return (window_beats == 0) ? 1.0e9 : real'(edge_count - window_start_edge) / real'(window_beats);
    return (window_bytes == 0) ? 1.0e9 : real'(edge_count - window_start_edge) * 64.0 / real'(window_bytes);
  endfunction

  task automatic run_window(int pattern, int layout, bit [29:0] base, int warm, int length);
    generator_pattern = pattern;
    generator_layout  = layout;
    generator_base    = base;
    generator_index   = 0;
    generator_active  = 1;
    cycles(warm);
    window_bytes      = 0;
    window_beats      = 0;
    window_start_edge = edge_count;
    window_open       = 1;
    cycles(length);
    window_open       = 0;
    generator_active  = 0;
  endtask

  // ==========================================================================
  // Run: sustained workload
  // ==========================================================================
  task automatic test_workload();
    real figure;
    watchdog_limit = 16000;
    power_on();
    $display("FIGURE sets_per_bank %0d", sets);
    run_window(PATTERN_FULL, LAYOUT_2MB, 30'h0100_0000, 2 * round_trip + 100, 10000);
    figure = window_figure(0);
    $display("FIGURE full_line_cycles %0.2f", figure);
    if (figure > 4.5 * 16.0 / sets) fail($sformatf("full-line rate %0.2f cycles per line over the limit", figure));
    drain_and_check("workload");
  endtask

  // ==========================================================================
  // Run: one partial beat per line
  // ==========================================================================
  task automatic test_partial();
    real figure;
    watchdog_limit = 18000;
    power_on();
    run_window(PATTERN_PARTIAL, LAYOUT_2MB, 30'h0200_0000, 4 * round_trip + 200, 10000);
    figure = window_figure(1);
    $display("FIGURE partial_line_cycles %0.2f", figure);
    if (figure > 9.0 * 16.0 / sets) fail($sformatf("partial-line rate %0.2f cycles per line over the limit", figure));
    drain_and_check("partial");
  endtask

  // ==========================================================================
  // Run: two half-line beats per line, 4 KB buffers
  // ==========================================================================
  task automatic test_half_lines();
    real figure;
    watchdog_limit = 16000;
    power_on();
    run_window(PATTERN_HALF, LAYOUT_4KB, 30'h0300_0000, 2 * round_trip + 100, 10000);
    figure = window_figure(0);
    $display("half_line_cycles %0.2f (4 KB spacing, limit %0.2f)", figure, 4.5 * 16.0 / sets);
    if (figure > 4.5 * 16.0 / sets) fail($sformatf("half-line rate %0.2f cycles per line over the full-line limit", figure));
    drain_and_check("half_lines");
    if (count_rdown != 0) fail($sformatf("%0d lines written as two back-to-back halves sent RdOwn", count_rdown));
  endtask

  // ==========================================================================
  // Run: fixed latencies
  // ==========================================================================
  task automatic test_latency();
    bit [29:0] a;
    bit [29:0] b;
    LineRecord line;
    watchdog_limit   = 12000;
    round_trip       = 16;
    evict_round_trip = 16;
    power_on();
    measure_latency = 1;

    // first beat of a new line
    for (int i = 0; i < 32; i++) begin
      a = 30'h0040_0000 + 30'(i * 37);
      send_beat(a, (i % 2 == 0) ? 64'hffff_ffff_ffff_ffff : partial_mask(), 4'(i % 16));
      wait_quiet(300, "ingress probe");
      cycles(4);
    end

    // snoop misses
    for (int i = 0; i < 8; i++) begin
      send_snoop(30'h0050_0000 + 30'(i), i % 2);
      wait_quiet(100, "miss probe");
      cycles(4);
    end

    // open lines, RdOwn and ItoMWr
    for (int i = 0; i < 4; i++) begin
      a = 30'h0060_0000 + 30'(i * 3);
      line_of(a).round_trip = 60;
      send_beat(a, (i % 2 == 0) ? 64'hffff_ffff_ffff_ffff : partial_mask(), 4'(i));
      wait_request(a);
      cycles(6);
      send_snoop(a, 0);
      wait_quiet(300, "open-line probe");
      cycles(4);
    end

    // released lines whose DirtyEvict was sent: forward, then drain; a second snoop hits the drain
    for (int i = 0; i < 8; i++) begin
      a = 30'h0070_0000 + 30'(i * 5);
      line_of(a).evict_round_trip = 80;
      send_beat(a, partial_mask(), 4'(i));
      wait_evict(a);
      cycles(6);
      send_snoop(a, 1);
      wait_snoops();
      cycles(6);
      send_snoop(a, 0);
      wait_quiet(300, "released-line probe");
      cycles(4);
    end

    // released lines whose DirtyEvict cannot be selected for lack of credit
    for (int i = 0; i < 2; i++) begin
      a = 30'h0078_0000 + 30'(i * 11);
      line_of(a).round_trip = 120;
      measure_latency = 0;
      credit_stop[CHANNEL_REQ] = 1;
      send_beat(a, partial_mask(), 4'(i));
      wait_request(a);
      for (int j = 0; j < 40 && block_credit[CHANNEL_REQ] > 0; j++) begin
        send_beat(30'h0079_0000 + 30'(i * 64 + j), 64'hffff_ffff_ffff_ffff, 4'(8 + i));
        cycles(2);
      end
      while (!line_of(a).owned) @(ticked);
      cycles(12);
      send_snoop(a, 1);
      wait_snoops();
      credit_stop[CHANNEL_REQ] = 0;
      wait_quiet(600, "unselected-DirtyEvict probe");
      measure_latency = 1;
      if (line_of(a).requests_seen != 1 || line_of(a).forwards_seen != 1)
        fail($sformatf("line %h: forwarded line sent %0d requests and %0d forwards", a,
                       line_of(a).requests_seen, line_of(a).forwards_seen));
      cycles(4);
    end

    // owned lines without the token: an older line of the stream is still open
    for (int i = 0; i < 4; i++) begin
      a = 30'h0080_0000 + 30'(i * 7);
      b = 30'h0081_0000 + 30'(i * 7);
      line_of(a).round_trip = 100;
      send_beat(a, partial_mask(), 4'(i));
      send_beat(b, partial_mask(), 4'(i));
      wait_request(b);
      cycles(30);
      send_snoop(b, 1);
      wait_quiet(600, "owned-line probe");
      cycles(4);
    end

    measure_latency = 0;
    $display("FIGURE ingress_to_request_cycles %0d", latency_ingress);
    $display("FIGURE snoop_to_response_cycles %0d", latency_response);
    $display("FIGURE snoop_to_data_cycles %0d", latency_data);
    if (latency_ingress > 4) fail($sformatf("ingress to request latency %0d over 4", latency_ingress));
    if (latency_response > 4) fail($sformatf("snoop to response latency %0d over 4", latency_response));
    if (latency_data > 6) fail($sformatf("snoop to data latency %0d over 6", latency_data));
    if (latency_ingress == 0 || latency_response == 0 || latency_data == 0) fail("a latency was never measured");
    drain_and_check("latency");
  endtask

  // ==========================================================================
  // Run: snoops against every line state
  // ==========================================================================
  bit [29:0] case_address = 30'h0100_0000;

  function automatic bit [29:0] next_case_address();
    case_address = case_address + 30'h101;
    return case_address;
  endfunction

  // one RdOwn line, a snoop at go + offset, optionally behind an older open line of the stream
  task automatic snoop_case(int offset, int lead, bit older, bit full, bit write_intent);
    bit [29:0] a;
    bit [29:0] b;
    a = next_case_address();
    b = next_case_address();
    line_of(a).fill_lead = lead;
    snoop_hook[a]        = offset;
    snoop_hook_write[a]  = write_intent;
    if (older) begin
      line_of(b).round_trip = round_trip + 40;
      send_beat(b, partial_mask(), 4'(5));
    end
    send_beat(a, full ? 64'hffff_ffff_ffff_ffff : partial_mask(), 4'(5));
    wait_quiet(800, $sformatf("snoop case offset %0d lead %0d older %0d", offset, lead, older));
    cycles(2);
  endtask

  // beats to a line in each cycle around its release
  task automatic release_case(int offset, bit full);
    bit [29:0] a;
    LineRecord line;
    a = next_case_address();
    line = line_of(a);
    send_beat(a, full ? 64'hffff_ffff_ffff_ffff : partial_mask(), 4'(6));
    wait_request(a);
    send_beat(a, partial_mask(), 4'(6), line.go_due + offset);
    send_beat(a, partial_mask(), 4'(6), line.go_due + offset + 1);
    wait_quiet(800, $sformatf("release case offset %0d", offset));
    cycles(2);
  endtask

  // a partial line alone in its stream, snooped again as soon as each snoop is answered
  task automatic polled_case(int lead);
    bit [29:0] a;
    LineRecord line;
    a = next_case_address();
    line = line_of(a);
    line.fill_lead = lead;
    send_beat(a, partial_mask(), 4'(9));
    wait_request(a);
    for (int poll = 0; poll < 80 && line.forwards_seen == 0 && line.writebacks_seen == 0; poll++) begin
      send_snoop(a, 1);
      wait_snoops();
      cycles(lead);
    end
    if (line.forwards_seen == 0 && line.writebacks_seen == 0) fail($sformatf("polled line %h was never forwarded", a));
    if (line.requests_seen > 1) fail($sformatf("polled line %h holding its token replayed %0d times", a, line.requests_seen - 1));
    wait_quiet(400, "polled line");
  endtask

  // CQID bits 6:2 of a bank and set
  function automatic bit [4:0] prefix_of(bit bank, int set);
    return (sets == 8) ? {bank, 1'b0, 3'(set)} : {bank, 4'(set)};
  endfunction

  // four lines of one bank and set, one per way
  function automatic void set_lines(bit [4:0] prefix, output bit [29:0] a [4]);
    a[0] = address_in_entry(prefix, next_case_address());
    for (int w = 1; w < 4; w++) a[w] = address_in_entry(prefix, a[w-1] + 30'h1);
    case_address = a[3];
  endfunction

  // block the d2h_req credits once the block has used up those it holds
  task automatic hold_request_credits();
    credit_stop[CHANNEL_REQ] = 1;
    for (int j = 0; j < 40 && block_credit[CHANNEL_REQ] > 0; j++) begin
      send_beat(next_case_address(), 64'hffff_ffff_ffff_ffff, 4'(13));
      cycles(2);
    end
  endtask

  // Snoops to every way of one bank and set: owned lines snooped at GO + 0 to 2 with
  // the fill merging, holding the token or behind an older open line, and released
  // lines whose stream has a younger line, with and without a selected DirtyEvict.
  task automatic set_snoop_case(bit [4:0] prefix);
    bit [29:0] a [4];
    bit [29:0] older;
    bit [29:0] younger;

    for (int offset = 0; offset <= 2; offset++) begin
      set_lines(prefix, a);
      for (int w = 0; w < 4; w++) begin
        line_of(a[w]).round_trip = round_trip + 12 * w;
        line_of(a[w]).fill_lead  = 0;
        snoop_hook[a[w]]         = offset;
        snoop_hook_write[a[w]]   = 1;
        send_beat(a[w], partial_mask(), 4'(w));
      end
      wait_quiet(800, $sformatf("owned lines of entry %h snooped at GO + %0d", prefix, offset));
      for (int w = 0; w < 4; w++)
        if (lines[a[w]].forwards_seen != 1 || lines[a[w]].requests_seen != 1)
          fail($sformatf("owned line %h of entry %h snooped at GO + %0d: %0d forwards, %0d requests", a[w],
                         prefix, offset, lines[a[w]].forwards_seen, lines[a[w]].requests_seen));
    end

    for (int offset = 0; offset <= 1; offset++) begin
      set_lines(prefix, a);
      for (int w = 0; w < 4; w++) begin
        older = next_case_address() + 30'h20_0000;
        line_of(older).round_trip = round_trip + 60;
        send_beat(older, partial_mask(), 4'(w));
        line_of(a[w]).round_trip = round_trip + 12 * w;
        line_of(a[w]).fill_lead  = 0;
        snoop_hook[a[w]]         = offset;
        snoop_hook_write[a[w]]   = 1;
        send_beat(a[w], partial_mask(), 4'(w));
      end
      wait_quiet(800, $sformatf("owned lines without the token of entry %h snooped at GO + %0d", prefix, offset));
    end

    for (int selected = 1; selected >= 0; selected--) begin
      set_lines(prefix, a);
      for (int w = 0; w < 4; w++) begin
        line_of(a[w]).evict_round_trip = 120;
        if (!selected) line_of(a[w]).round_trip = 150;
        send_beat(a[w], partial_mask(), 4'(w));
      end
      if (selected) for (int w = 0; w < 4; w++) wait_evict(a[w]);
      else begin
        for (int w = 0; w < 4; w++) wait_request(a[w]);
        hold_request_credits();
        for (int w = 0; w < 4; w++) while (!lines[a[w]].owned) @(ticked);
      end
      for (int w = 0; w < 4; w++) begin
        younger = next_case_address() + 30'h20_0000;
        line_of(younger).round_trip = 60;
        send_beat(younger, partial_mask(), 4'(w));
      end
      cycles(12);
      for (int w = 0; w < 4; w++) send_snoop(a[w], 1);
      wait_snoops();
      credit_stop[CHANNEL_REQ] = 0;
      wait_quiet(800, $sformatf("released lines of entry %h", prefix));
      for (int w = 0; w < 4; w++)
        if (lines[a[w]].forwards_seen != 1 || lines[a[w]].requests_seen != 1)
          fail($sformatf("released line %h of entry %h (DirtyEvict selected %0d): %0d forwards, %0d requests", a[w],
                         prefix, selected, lines[a[w]].forwards_seen, lines[a[w]].requests_seen));
    end
  endtask

  // Four lines of one bank and set whose GO leads the fill by four cycles, snooped
  // while the fill is outstanding. A line holding the token must wait for its fill and
  // forward the merged line. A line behind an older open line replays, and its next
  // RdOwn must follow the fill.
  task automatic late_fill_set_case(bit [4:0] prefix);
    bit [29:0] a [4];
    bit [29:0] older [4];
    int        forwards;
    int        requests;

    // The older lines take another set, so that each line of this set allocates at once.
    for (int behind = 0; behind <= 1; behind++) begin
      for (int offset = 0; offset <= 2 - behind; offset++) begin
        set_lines(prefix ^ 5'h1, older);
        set_lines(prefix, a);
        for (int w = 0; w < 4; w++) begin
          if (behind) begin
            line_of(older[w]).round_trip = round_trip + 60;
            send_beat(older[w], partial_mask(), 4'(w));
          end
          line_of(a[w]).round_trip    = round_trip + 12 * w;
          line_of(a[w]).fill_after_go = 4;
          snoop_hook[a[w]]            = offset;
          snoop_hook_write[a[w]]      = 1;
          send_beat(a[w], partial_mask(), 4'(w));
        end
        wait_quiet(800, $sformatf("lines of entry %h with a late fill, snooped at GO + %0d", prefix, offset));

        forwards = behind ? 0 : 1;
        requests = behind ? 2 : 1;
        for (int w = 0; w < 4; w++)
          if (lines[a[w]].forwards_seen != forwards || lines[a[w]].requests_seen != requests)
            fail($sformatf("line %h of entry %h with a late fill (behind %0d) snooped at GO + %0d: %0d forwards, %0d requests",
                           a[w], prefix, behind, offset, lines[a[w]].forwards_seen, lines[a[w]].requests_seen));
      end
    end
  endtask

  task automatic test_snoops();
    bit [29:0] a;
    int        span;
    LineRecord line;
    watchdog_limit   = 50000;
    round_trip       = 24;
    evict_round_trip = 24;
    power_on();

    // distance from GO to the DirtyEvict of a lone partial line
    a = next_case_address();
    send_beat(a, partial_mask(), 4'(5));
    wait_evict(a);
    span = int'(lines[a].evict_edge - lines[a].go_edge);
    wait_quiet(400, "calibration");
    $display("snoops: DirtyEvict follows GO by %0d cycles", span);

    // R1, R2 and S1: the oldest line of its stream, with and without fill lead
    for (int offset = -2; offset <= span + 2; offset++) begin
      snoop_case(offset, 0, 0, 0, 1);
      snoop_case(offset, 2, 0, 0, 1);
    end

    // S3: owned without the token, replay with the old fill outstanding
    for (int offset = -1; offset <= 6; offset++) begin
      snoop_case(offset, 0, 1, 0, 1);
      snoop_case(offset, 3, 1, 0, 1);
    end

    // ItoMWr lines, snoop before the GO_WritePull
    for (int offset = -4; offset <= -1; offset++) snoop_case(offset, 0, 0, 1, 1);

    // R3: beats around the release of RdOwn and ItoMWr lines
    for (int offset = -3; offset <= span + 2; offset++) release_case(offset, 0);
    for (int offset = -3; offset <= 4; offset++) release_case(offset, 1);

    // released line whose DirtyEvict waits for a credit, then a draining line
    a = next_case_address();
    line_of(a).round_trip = 120;
    credit_stop[CHANNEL_REQ] = 1;
    send_beat(a, partial_mask(), 4'(7));
    wait_request(a);
    for (int j = 0; j < 40 && block_credit[CHANNEL_REQ] > 0; j++) begin
      send_beat(next_case_address(), 64'hffff_ffff_ffff_ffff, 4'(8));
      cycles(2);
    end
    while (!line_of(a).owned) @(ticked);
    cycles(12);
    send_snoop(a, 1);
    wait_snoops();
    credit_stop[CHANNEL_REQ] = 0;
    wait_quiet(800, "unselected DirtyEvict");

    a = next_case_address();
    line_of(a).evict_round_trip = 60;
    send_beat(a, partial_mask(), 4'(7));
    wait_evict(a);
    send_snoop(a, 1);
    wait_snoops();
    send_snoop(a, 1);
    wait_snoops();
    if (!lines[a].drain && lines[a].request == REQUEST_EVICT) fail($sformatf("line %h did not drain", a));
    wait_quiet(400, "drain");

    // S2: a polled partial line holding its token must forward
    for (int k = 0; k < 3; k++) polled_case(k);

    // forwarding snoops in every bank and set
    for (int bank = 0; bank < 2; bank++)
      for (int set = 0; set < sets; set++) set_snoop_case(prefix_of(bank, set));

    // snoops between a GO and a late fill in every bank and set
    for (int bank = 0; bank < 2; bank++)
      for (int set = 0; set < sets; set++) late_fill_set_case(prefix_of(bank, set));

    // two snoops to one line in consecutive cycles
    a = next_case_address();
    line_of(a).evict_round_trip = 60;
    send_beat(a, partial_mask(), 4'(10));
    wait_evict(a);
    send_snoop(a, 0);
    send_snoop(a, 0, 0, 1);
    wait_quiet(400, "two snoops");

    drain_and_check("snoops");
  endtask

  // ==========================================================================
  // Run: beats that meet other requests
  // ==========================================================================
  task automatic wait_observed(bit [29:0] a, output longint observed_edge);
    longint start;
    LineRecord line;
    line = line_of(a);
    start = edge_count;
    while (!(line.go_sent || line.pull_sent)) begin
      @(ticked);
      if (edge_count - start > 1000) begin
        fail($sformatf("line %h never got its GO or GO_WritePull", a));
        break;
      end
    end
    observed_edge = line.go_sent ? line.go_edge : line.pull_edge;
  endtask

  // lines allocated and retired against the lines the host saw, on a quiet block
  task automatic expect_lines(string what);
    bit [31:0] accepted;
    bit [31:0] retired;
    axi_write(REG_SNAPSHOT, 32'h1);
    check_snoop_counts(what, count_snoops, count_snoops);
    axi_read(REG_ACCEPTED_LINES, accepted);
    axi_read(REG_RETIRED_LINES, retired);
    if (accepted != 32'(count_lines_written) || retired != 32'(count_lines_written))
      fail($sformatf("%s: ACCEPTED_LINES %0d and RETIRED_LINES %0d, the host saw %0d lines", what, accepted,
                     retired, count_lines_written));
  endtask

  // a beat k cycles after a snoop, to the snooped line or to another line of its set
  task automatic conflict_case(bit bank, int state, bit same_line, int k);
    bit [29:0] a;
    bit [29:0] b;
    bit [29:0] c;
    LineRecord line;
    longint    due;
    a = next_case_address();
    if (a[0] != bank) a = next_case_address();
    b = next_case_address();
    c = address_in_entry(entry_prefix(a, sets), a + 30'h1);
    line = line_of(a);
    line.fill_lead = 0;
    if (state == 2) begin
      line_of(b).round_trip = round_trip + 40;
      send_beat(b, partial_mask(), 4'(15));
    end
    send_beat(a, partial_mask(), 4'(15));
    wait_request(a);
    case (state)
      0:       due = line.go_due - 6;
      1:       due = line.go_due;
      default: due = line.go_due + 1;
    endcase
    send_snoop(a, 1, due);
    if (same_line) send_beat(a, partial_mask(), 4'(15), due + k);
    else send_beat(c, partial_mask(), 4'(14), due + k);
    wait_quiet(800, $sformatf("beat %0d cycles after a snoop, bank %0d state %0d same line %0d", k, bank, state, same_line));
  endtask

  // beats to the four released or draining lines of one bank and set, each of which must wait
  task automatic released_set_case(bit [4:0] prefix, bit drain);
    bit [29:0] a [4];
    set_lines(prefix, a);
    for (int w = 0; w < 4; w++) begin
      line_of(a[w]).evict_round_trip = 60 + 40 * w;
      send_beat(a[w], partial_mask(), 4'(4 + w));
    end
    for (int w = 0; w < 4; w++) wait_evict(a[w]);
    if (drain) begin
      for (int w = 0; w < 4; w++) send_snoop(a[w], 1);
      wait_snoops();
    end
    for (int w = 0; w < 4; w++) send_beat(a[w], partial_mask(), 4'(4 + w));
    wait_quiet(1000, $sformatf("beats to the %s lines of entry %h", drain ? "draining" : "released", prefix));
    for (int w = 0; w < 4; w++)
      if (lines[a[w]].requests_seen != 2)
        fail($sformatf("beat to the %s line %h of entry %h made %0d requests", drain ? "draining" : "released",
                       a[w], prefix, lines[a[w]].requests_seen));
  endtask

  task automatic test_hazards();
    longint    blocker_edge;
    bit [29:0] a;
    bit [29:0] c;
    bit [29:0] set_lines [5];
    LineRecord line;
    int        first_serial;
    bit [4:0]  prefix;
    watchdog_limit   = 40000;
    round_trip       = 32;
    evict_round_trip = 32;
    power_on();

    // same-line beats back to back
    for (int k = 0; k < 8; k++) begin
      a = next_case_address();
      for (int j = 0; j <= k % 4 + 1; j++) send_beat(a, partial_mask(), 4'(k));
      if (k % 2 == 1) send_beat(a, 64'hffff_ffff_ffff_ffff, 4'(k));
    end
    wait_quiet(800, "same-line beats");

    // beat and fill to one line in the same cycle, and a beat to the other line of the bank
    for (int offset = -2; offset <= 2; offset++) begin
      a = next_case_address();
      c = address_in_entry(entry_prefix(a, sets) ^ 5'b00010, next_case_address());
      line = line_of(a);
      line.fill_lead = 2;
      send_beat(a, partial_mask(), 4'(3));
      wait_request(a);
      send_beat(a, partial_mask(), 4'(3), line.go_due - 2 + offset);
      send_beat(c, partial_mask(), 4'(4), line.go_due - 2 + offset);
      wait_quiet(600, $sformatf("beat and fill offset %0d", offset));
    end

    // beat to a line that another stream allocated: the whole port waits for the retire
    a = next_case_address();
    line = line_of(a);
    line.round_trip = 120;
    send_beat(a, partial_mask(), 4'(1));
    wait_request(a);
    first_serial = beat_serial + 1;
    send_beat(a, partial_mask(), 4'(2));
    for (int j = 0; j < 4; j++) send_beat(next_case_address(), 64'hffff_ffff_ffff_ffff, 4'(3));
    wait_observed(a, blocker_edge);
    wait_quiet(1000, "beat to another stream's line");
    if (accepted_at[first_serial + 3] <= blocker_edge)
      fail($sformatf("west port did not wait for the line of another stream (beat at %0d, GO at %0d)",
                     accepted_at[first_serial + 3], blocker_edge));

    // beats to a released line (DirtyEvict sent) and to a draining line of its own stream, in both banks
    for (int bank = 0; bank < 2; bank++) begin
      a = next_case_address();
      if (a[0] != bank) a = next_case_address();
      line = line_of(a);
      line.evict_round_trip = 120;
      send_beat(a, partial_mask(), 4'(4));
      wait_evict(a);
      first_serial = beat_serial + 1;
      send_beat(a, partial_mask(), 4'(4));
      for (int j = 0; j < 4; j++) send_beat(next_case_address(), 64'hffff_ffff_ffff_ffff, 4'(5));
      while (!line.pull_sent) @(ticked);
      blocker_edge = line.pull_edge;
      wait_quiet(1000, "beat to a released line");
      if (accepted_at[first_serial + 3] <= blocker_edge)
        fail($sformatf("west port did not wait for the released line (beat at %0d, GO_WritePull at %0d)",
                       accepted_at[first_serial + 3], blocker_edge));
      if (line.requests_seen != 2) fail($sformatf("beat after the release of line %h made %0d requests", a, line.requests_seen));
      expect_lines($sformatf("beat to a released line in bank %0d", bank));

      a = next_case_address();
      if (a[0] != bank) a = next_case_address();
      line = line_of(a);
      line.evict_round_trip = 120;
      send_beat(a, partial_mask(), 4'(6));
      wait_evict(a);
      send_snoop(a, 1);
      wait_snoops();
      first_serial = beat_serial + 1;
      send_beat(a, partial_mask(), 4'(6));
      for (int j = 0; j < 4; j++) send_beat(next_case_address(), 64'hffff_ffff_ffff_ffff, 4'(7));
      while (!line.pull_sent) @(ticked);
      blocker_edge = line.pull_edge;
      wait_quiet(1000, "beat to a draining line");
      if (accepted_at[first_serial + 3] <= blocker_edge)
        fail($sformatf("west port did not wait for the draining line (beat at %0d, GO_WritePull at %0d)",
                       accepted_at[first_serial + 3], blocker_edge));
      if (line.requests_seen != 2) fail($sformatf("beat after the drain of line %h made %0d requests", a, line.requests_seen));
      expect_lines($sformatf("beat to a draining line in bank %0d", bank));
    end

    // the same in every bank, set and way
    for (int bank = 0; bank < 2; bank++)
      for (int set = 0; set < sets; set++) begin
        released_set_case(prefix_of(bank, set), 0);
        released_set_case(prefix_of(bank, set), 1);
      end
    expect_lines("beats to released and draining lines");

    // a beat and a snoop to one set in nearby cycles, with the line open, owned holding the token, or owned without it
    for (int bank = 0; bank < 2; bank++)
      for (int state = 0; state < 3; state++)
        for (int k = -3; k <= 3; k++) begin
          conflict_case(bank, state, 1, k);
          conflict_case(bank, state, 0, k);
        end

    // five lines in one set
    for (int round = 0; round < 2; round++) begin
      prefix = 5'(rand_range(0, 31));
      if (sets == 8) prefix[3] = 0;
      a = next_case_address() + 30'h10_0000;
      for (int j = 0; j < 5; j++) begin
        a = address_in_entry(prefix, a + 30'h1);
        set_lines[j] = a;
      end
      if (trace) $display("full set %h: %h %h %h %h %h", prefix, set_lines[0], set_lines[1], set_lines[2], set_lines[3], set_lines[4]);
      for (int j = 0; j < 4; j++) line_of(set_lines[j]).round_trip = 100 + 10 * j;
      first_serial = beat_serial + 1;
      for (int j = 0; j < 5; j++) send_beat(set_lines[j], (round == 0) ? partial_mask() : 64'hffff_ffff_ffff_ffff, 4'(j));
      for (int j = 0; j < 4; j++) send_beat(next_case_address(), 64'hffff_ffff_ffff_ffff, 4'(9));
      wait_observed(set_lines[0], blocker_edge);
      wait_quiet(1500, "full set");
      if (accepted_at[first_serial + 7] <= blocker_edge)
        fail($sformatf("west port did not wait for a way of the full set (beat at %0d, first response at %0d)",
                       accepted_at[first_serial + 7], blocker_edge));
    end

    // beat with an empty mask allocates a line
    a = next_case_address();
    send_beat(a, 64'h0, 4'(11));
    wait_quiet(400, "empty mask");
    if (line_of(a).requests_seen != 1) fail("beat with an empty mask did not allocate a line");

    drain_and_check("hazards");
  endtask

  // ==========================================================================
  // Run: credits on every channel exhausted and returned
  // ==========================================================================
  task automatic test_credits();
    bit [29:0] a;
    bit [29:0] b;
    bit [29:0] f;
    LineRecord line;
    int        pulses;
    longint    due;
    watchdog_limit   = 12000;
    round_trip       = 40;
    evict_round_trip = 40;
    credit_initial[CHANNEL_REQ] = 0;
    credit_initial[CHANNEL_RSP] = 2;
    credit_initial[CHANNEL_DATA] = 0;
    power_on();

    // d2h_req: no credit, beats keep merging, a line that fills meanwhile sends ItoMWr
    credit_stop[CHANNEL_REQ] = 1;
    f = next_case_address();
    for (int j = 0; j < 6; j++) send_beat(next_case_address(), partial_mask(), 4'(j));
    send_beat(f, 64'h0000_0000_ffff_ffff, 4'(7));
    cycles(60);
    send_beat(f, 64'hffff_ffff_0000_0000, 4'(7));
    cycles(60);
    if (count_rdown + count_itomwr != 0) fail("requests sent without d2h_req credits");
    credit_extra[CHANNEL_REQ] = 2;
    cycles(40);
    if (count_rdown + count_itomwr != 2) fail($sformatf("%0d requests for 2 credits", count_rdown + count_itomwr));
    credit_stop[CHANNEL_REQ] = 0;
    credit_owed[CHANNEL_REQ] += 30;
    cycles(200);
    if (line_of(f).last_opcode != OPCODE_ITOMWR) fail("line that became full while waiting for a credit did not send ItoMWr");

    // d2h_data: no credit; forwarded data leaves before write-back data
    a = next_case_address();
    b = next_case_address();
    line_of(b).evict_round_trip = 200;
    send_beat(a, 64'hffff_ffff_ffff_ffff, 4'(1));
    send_beat(b, partial_mask(), 4'(2));
    wait_evict(b);
    send_snoop(b, 1);
    cycles(80);
    if (snoops.size() != 1) fail("snoop of the released line completed without a d2h_data credit");
    if (!line_of(a).pull_sent) fail("write-back of the ItoMWr line is not waiting for a d2h_data credit");
    credit_stop[CHANNEL_DATA] = 1;
    credit_extra[CHANNEL_DATA] = 1;
    cycles(20);
    if (snoops.size() != 0) fail("forwarded data did not leave with the first d2h_data credit");
    if (line_of(a).writebacks_seen != 0) fail("write-back data left ahead of forwarded data");
    credit_stop[CHANNEL_DATA] = 0;
    credit_owed[CHANNEL_DATA] += 32;
    wait_quiet(800, "data credits");

    // d2h_rsp: block holds few credits, the snoop queue fills and h2d_snp credits stop
    credit_stop[CHANNEL_RSP] = 1;
    for (int j = 0; j < 10; j++) send_snoop(30'h0300_0000 + 30'(j), 0);
    cycles(60);
    pulses = host_credit[CHANNEL_SNP];
    if (queued(CHANNEL_SNP) == 0) fail("snoops were not held back by the snoop credits");
    cycles(60);
    if (host_credit[CHANNEL_SNP] != pulses) fail("h2d_snp credit returned while no response could leave");
    credit_stop[CHANNEL_RSP] = 0;
    credit_owed[CHANNEL_RSP] += 32;
    wait_quiet(400, "response credits");

    // h2d_rsp: twelve GO_WritePulls due at one edge
    due = edge_count + 80;
    for (int j = 0; j < 12; j++) begin
      a = next_case_address();
      line_of(a).due_at = due;
      send_beat(a, 64'hffff_ffff_ffff_ffff, 4'(j));
    end
    wait_quiet(600, "response channel burst");

    // h2d_data: eight fills due at one edge, two buffer entries
    due = edge_count + 80;
    for (int j = 0; j < 8; j++) begin
      a = next_case_address();
      line_of(a).due_at = due;
      send_beat(a, partial_mask(), 4'(j));
    end
    wait_quiet(800, "fill burst");

    // h2d_snp: twelve snoops at once
    for (int j = 0; j < 12; j++) send_snoop(30'h0310_0000 + 30'(j), 1);
    wait_quiet(400, "snoop burst");
    $display("credits: lowest h2d credits held by the host: snoop %0d, response %0d, fill %0d",
             host_credit_lowest[0], host_credit_lowest[1], host_credit_lowest[2]);
    if (host_credit_lowest[CHANNEL_SNP] != 0 || host_credit_lowest[CHANNEL_FILL] != 0)
      fail("the snoop or fill credits were never exhausted");

    drain_and_check("credits");
  endtask

  // ==========================================================================
  // Run: registers and error capture
  // ==========================================================================
  task automatic expect_error(int code, bit [6:0] cqid, string what);
    bit [31:0] value;
    cycles(12);
    axi_read(REG_ERROR, value);
    if (value[31] != 1 || value[3:0] != 4'(code) || (value[14:8] != cqid && !(code == 4 && value[14:8] == 0)) ||
        (value & 32'h7fff_80f0) != 0)
      fail($sformatf("%s: ERROR reads %h, expected code %0d CQID %h", what, value, code, cqid));
    axi_read(REG_STATUS, value);
    if (value[2] != 1) fail($sformatf("%s: STATUS[2] not set", what));
  endtask

  task automatic clear_error(string what);
    bit [31:0] value;
    axi_write(REG_ERROR, 32'h8000_0000);
    error_expected = 0;
    axi_read(REG_ERROR, value);
    if (value != 0) fail($sformatf("%s: ERROR reads %h after the clear", what, value));
    axi_read(REG_STATUS, value);
    if (value[2] != 0) fail($sformatf("%s: STATUS[2] set after the clear", what));
  endtask

  // Narrows first to last, the edges at which a snapshot that holds counted of the events
  // sampled at the given edges may have been copied.
  function automatic void copy_edges(longint edges [$], longint counted, inout longint first, inout longint last);
    edges.sort();
    if (counted < 0 || counted > edges.size()) begin
      first = 1;
      last  = 0;
      return;
    end
    if (counted > 0 && edges[counted - 1] > first) first = edges[counted - 1];
    if (counted < edges.size() && edges[counted] - 1 < last) last = edges[counted] - 1;
  endfunction

  // Two beats and two snoops that miss are sampled at the same two consecutive edges,
  // 2 to 11 edges after the SNAPSHOT write starts at a fixed clk_ctl phase. ACCEPTED_BEATS
  // and SNOOPS both count one edge after the sampling edge and load their shadows at one
  // edge, so the two counts of each snapshot must fit one copy edge.
  task automatic snapshot_edge_sweep();
    longint    beat_edges [$];
    longint    first, last, start;
    longint    beats_before, snoops_before, beats_counted, snoops_counted;
    bit [31:0] hits_quiet, hits, beats, snoops;
    int        serial [2];
    int        sides [3];
    axi_write(REG_SNAPSHOT, 32'h1);
    axi_read(REG_SNOOP_HITS, hits_quiet);
    foreach (sides[i]) sides[i] = 0;
    for (int offset = 2; offset < 12; offset++) begin
      wait_quiet(600, "snapshot edges");
      cycles(8);
      beats_before  = count_beats;
      snoops_before = count_snoops;
      snoop_edges.delete();

      // the pairs, then the SNAPSHOT write
      wait_phase(0);
      start = edge_count;
      for (int j = 0; j < 2; j++) begin
        send_beat(next_case_address(), partial_mask(), 4'(j), start + offset + j);
        serial[j] = beat_serial;
        send_snoop(30'h0c00_0000 + 30'(2 * offset + j), 0, start + offset + j);
      end
      axi_write(REG_SNAPSHOT, 32'h1);
      wait_quiet(600, "snapshot edges");
      axi_read(REG_ACCEPTED_BEATS, beats);
      axi_read(REG_SNOOPS, snoops);
      axi_read(REG_SNOOP_HITS, hits);
      beats_counted  = longint'(beats) - beats_before;
      snoops_counted = longint'(snoops) - snoops_before;

      // one copy edge for both counts
      beat_edges.delete();
      foreach (serial[j]) beat_edges.push_back(accepted_at[serial[j]]);
      first = 0;
      last  = edge_count;
      copy_edges(beat_edges, beats_counted, first, last);
      copy_edges(snoop_edges, snoops_counted, first, last);
      if (first > last || snoop_edges.size() != 2)
        fail($sformatf("snapshot at offset %0d: %0d of the beats at edges %0d and %0d, %0d of %0d snoops from edge %0d",
                       offset, beats_counted, beat_edges[0], beat_edges[1], snoops_counted, snoop_edges.size(),
                       (snoop_edges.size() > 0) ? snoop_edges[0] : -1));
      else if (beats_counted >= 0 && beats_counted <= 2) sides[beats_counted]++;
      if (hits > snoops) fail($sformatf("snapshot at offset %0d: SNOOP_HITS %0d above SNOOPS %0d", offset, hits, snoops));
      if (hits != hits_quiet)
        fail($sformatf("snapshot at offset %0d: SNOOP_HITS %0d after snoops that miss, %0d before", offset, hits, hits_quiet));
    end
    $display("snapshot edges: the pairs fell %0d, %0d and %0d times before, across and after the copy",
             sides[2], sides[1], sides[0]);
    if (sides[0] == 0 || sides[1] == 0 || sides[2] == 0) fail("snapshot edges: the pairs did not fall on every side of the copy");
  endtask

  // Sends snoops that miss, back to back, until the host has sent total since the last
  // core reset, and answers them all.
  task automatic snoop_misses_to(longint total, string what);
    longint start;
    start = edge_count;
    while (count_snoops + queued(CHANNEL_SNP) < total) begin
      while (queued(CHANNEL_SNP) < 4 && count_snoops + queued(CHANNEL_SNP) < total)
        send_snoop(30'h0d00_0000 + 30'((count_snoops + queued(CHANNEL_SNP)) % 64), 0);
      @(ticked);
      if (edge_count - start > 4 * total) begin
        fail($sformatf("%s: %0d snoops sent of %0d", what, count_snoops, total));
        return;
      end
    end
    wait_snoops();
  endtask

  // SNOOPS one below and at each carry into bits 10 to 14, from snoops that miss. No other
  // step counts 1,024 snoops, so these bits are set nowhere else.
  task automatic snoop_carries();
    bit [31:0] hits_quiet, hits;
    longint    start;
    wait_quiet(600, "snoop carries");
    axi_write(REG_SNAPSHOT, 32'h1);
    axi_read(REG_SNOOP_HITS, hits_quiet);
    start = edge_count;
    for (int position = 10; position <= 14; position++) begin
      for (int below = 1; below >= 0; below--) begin
        longint total;
        string  what;
        total = (longint'(1) << position) - below;
        what  = $sformatf("snoop carries at %0d", total);
        snoop_misses_to(total, what);
        axi_write(REG_SNAPSHOT, 32'h1);
        check_snoop_counts(what, count_snoops, count_snoops);
        axi_read(REG_SNOOP_HITS, hits);
        if (hits != hits_quiet) fail($sformatf("%s: SNOOP_HITS %0d after snoops that miss, %0d before", what, hits, hits_quiet));
      end
    end
    $display("snoop carries: SNOOPS %0d after %0d cycles, %0d snoops back to back", count_snoops, edge_count - start,
             snoops_back_to_back);
  endtask

  // The STATUS read is raised beside the ENABLE write and may overtake it. Its acceptance
  // edge counts from the edge that first sampled ctl_bvalid, and only edge 0 on is judged.
  task automatic enable_probe(bit value, int launch, output int accepted);
    int start;
    while (axi_state != 0 || probe_state != 0) @(ticked);
    axi_start(1, REG_ENABLE, {31'h0, value});
    start = ctl_edges_since_release;
    while (ctl_edges_since_release < start + launch) @(ticked);
    probe_start(REG_STATUS);
    while (!axi_done || probe_state != 0) @(ticked);
    accepted = probe_accept_edge - axi_response_edge;
    if (axi_aborted || probe_aborted)
      fail($sformatf("ENABLE written %0d with a STATUS read after %0d clk_ctl edges: transfer aborted", value, launch));
    else if (probe_rdata[31:4] != 0 || (accepted >= 0 && probe_rdata[3] != value))
      fail($sformatf("STATUS reads %h, accepted at clk_ctl edge %0d after the write response of ENABLE = %0d",
                     probe_rdata, accepted, value));
  endtask

  // Some read of each value must land at edge 0, the earliest edge the bound covers.
  task automatic enable_status_bound();
    int accepted;
    int at_edge_zero [2];
    int lowest;
    int highest;
    at_edge_zero = '{0, 0};
    lowest       = 99;
    highest      = -99;
    for (int launch = 0; launch < 8; launch++) begin
      for (int value = 0; value < 2; value++) begin
        enable_probe(value[0], launch, accepted);
        if (accepted == 0) at_edge_zero[value]++;
        if (accepted < lowest) lowest = accepted;
        if (accepted > highest) highest = accepted;
      end
    end
    for (int value = 0; value < 2; value++)
      if (at_edge_zero[value] == 0)
        fail($sformatf("no STATUS read accepted at clk_ctl edge 0 after the write response of ENABLE = %0d", value));
    $display("STATUS[3] bound: reads accepted at clk_ctl edges %0d to %0d after the write response, %0d and %0d at edge 0",
             lowest, highest, at_edge_zero[0], at_edge_zero[1]);
  endtask

  // software polling of STATUS[3]
  task automatic enable_status_polling();
    bit [31:0] value;
    longint    edge_response;
    int        polls;

    // quiet block, short gaps
    for (int gap = 0; gap < 4; gap++) begin
      axi_write(REG_ENABLE, 32'hffff_fffe);
      cycles(gap);
      expect_register(REG_STATUS, quiet_status(0), $sformatf("first STATUS read %0d cycles after ENABLE written 0", gap));
      axi_write(REG_ENABLE, 32'h0);
      expect_register(REG_STATUS, quiet_status(0), "first STATUS read after ENABLE written 0 again");
      axi_write(REG_ENABLE, 32'hffff_ffff);
      cycles(gap);
      expect_register(REG_STATUS, quiet_status(1), $sformatf("first STATUS read %0d cycles after ENABLE written 1", gap));
      axi_write(REG_ENABLE, 32'h1);
      expect_register(REG_STATUS, quiet_status(1), "first STATUS read after ENABLE written 1 again");
    end

    // west port stopped under traffic
    generator_pattern = PATTERN_RANDOM;
    generator_base    = 30'h0540_0000;
    generator_active  = 1;
    cycles(150);
    axi_write(REG_ENABLE, 32'h0);
    edge_response = edge_count;
    axi_read(REG_STATUS, value);
    if (value[3] != 0 || value[31:4] != 0)
      fail($sformatf("first STATUS read after ENABLE written 0 under traffic reads %h", value));
    while (edge_count < edge_response + 8) @(ticked);
    enable_expected  = 0;
    generator_active = 0;
    polls = 0;
    do begin
      axi_read(REG_STATUS, value);
      polls++;
      if (value[3] != 0 || value[31:4] != 0)
        fail($sformatf("STATUS reads %h while ENABLE is 0, poll %0d", value, polls));
    end while (value[1] == 0 && polls < 200);
    if (value[1] == 0) fail("STATUS[1] still 0 after 200 polls with ENABLE 0");
    enable_expected = 1;
    axi_write(REG_ENABLE, 32'h1);
    axi_read(REG_STATUS, value);
    if (value[3] != 1 || value[31:4] != 0)
      fail($sformatf("first STATUS read after ENABLE written 1 under traffic reads %h", value));
    wait_quiet(2000, "STATUS[3] polled under traffic");
    $display("STATUS[3] polling: lines in flight drained after %0d STATUS reads", polls);
    check_counters("STATUS[3] polling");
  endtask

  task automatic test_registers();
    bit [29:0] a;
    LineRecord line;
    longint    edge_response;
    bit [11:0] unmapped [8];
    unmapped = '{12'h018, 12'h01c, 12'h04c, 12'h050, 12'h100, 12'h800, 12'hffc, REG_SNAPSHOT};
    watchdog_limit   = 40000;
    round_trip       = 40;
    evict_round_trip = 40;
    power_on();

    // reset values
    expect_register(REG_ID, ID_VALUE, "reset value");
    expect_register(REG_ENABLE, 32'h1, "reset value");
    expect_register(REG_STATUS, 32'hb, "reset value");
    expect_register(REG_ERROR, 32'h0, "reset value");
    for (int i = 0; i < COUNTER_REGISTERS; i++) expect_register(12'(REG_ACCEPTED_BEATS + 4 * i), 32'h0, "reset value");
    axi_write(REG_SNAPSHOT, 32'h0);
    for (int i = 0; i < COUNTER_REGISTERS; i++) expect_register(12'(REG_ACCEPTED_BEATS + 4 * i), 32'h0, "snapshot after reset");

    // unmapped and write-only addresses, ignored address bits
    foreach (unmapped[i]) expect_register(unmapped[i], 32'h0, "unmapped or write-only");
    expect_register(12'h002, ID_VALUE, "address bits 1:0");
    expect_register(12'h007, (sets == 16) ? 32'h0080_2410 : 32'h0040_2408, "address bits 1:0");

    // writes to read-only registers are ignored
    axi_write(REG_ID, 32'h0);
    axi_write(REG_CONFIG, 32'hffff_ffff);
    axi_write(REG_STATUS, 32'hffff_ffff);
    axi_write(REG_ERROR, 32'h7fff_ffff);
    axi_write(REG_LINES_IN_FLIGHT, 32'h1234);
    axi_write(REG_SNOOPS, 32'h5678);
    axi_write(12'h04c, 32'hffff_ffff);
    expect_register(REG_ID, ID_VALUE, "write to ID");
    expect_register((REG_CONFIG), (sets == 16) ? 32'h0080_2410 : 32'h0040_2408, "write to CONFIG");
    expect_register(REG_STATUS, 32'hb, "write to STATUS");
    expect_register(REG_ERROR, 32'h0, "write to ERROR");
    expect_register(REG_LINES_IN_FLIGHT, 32'h0, "write to a counter");
    expect_register(REG_SNOOPS, 32'h0, "write to a counter");
    expect_register(12'h04c, 32'h0, "write to an unmapped address");

    // ENABLE
    axi_write(REG_ENABLE, 32'hffff_fffe);
    edge_response = edge_count;
    expect_register(REG_ENABLE, 32'h0, "ENABLE written 0");
    while (edge_count < edge_response + 8) @(ticked);
    enable_expected = 0;
    for (int j = 0; j < 6; j++) send_beat(next_case_address(), partial_mask(), 4'(j));
    cycles(100);
    enable_expected = 1;
    axi_write(REG_ENABLE, 32'hffff_ffff);
    edge_response = edge_count;
    cycles(9);
    if (count_beats == 0) fail("no beat accepted within 8 cycles after ENABLE was set");
    expect_register(REG_ENABLE, 32'h1, "ENABLE written 1");
    wait_quiet(600, "ENABLE");

    // lines in flight continue while ENABLE is 0
    for (int j = 0; j < 8; j++) send_beat(next_case_address(), partial_mask(), 4'(j));
    cycles(20);
    axi_write(REG_ENABLE, 32'h0);
    cycles(8);
    enable_expected = 0;
    wait_quiet(600, "lines in flight while ENABLE is 0");
    enable_expected = 1;
    axi_write(REG_ENABLE, 32'h1);
    check_counters("ENABLE");

    // STATUS[3] after ENABLE writes
    enable_status_bound();
    enable_status_polling();

    // error 1: GO for an idle entry, then for an open ItoMWr line
    send_raw_rsp(OPCODE_GO, 7'h05, 12'h0);
    error_expected = 1;
    expect_error(1, 7'h05, "GO for an idle entry");
    send_raw_rsp(OPCODE_GO_WRITEPULL, 7'h09, 12'h123);
    expect_error(1, 7'h05, "second error while the first is held");
    clear_error("GO for an idle entry");
    a = next_case_address();
    line = line_of(a);
    line.round_trip = 200;
    send_beat(a, 64'hffff_ffff_ffff_ffff, 4'(1));
    wait_request(a);
    send_raw_rsp(OPCODE_GO, line.cqid, 12'h0);
    error_expected = 1;
    expect_error(1, line.cqid, "GO for an ItoMWr line");
    clear_error("GO for an ItoMWr line");

    // error 2: GO_WritePull for an idle entry and for an open RdOwn line
    send_raw_rsp(OPCODE_GO_WRITEPULL, 7'h11, 12'h0f0);
    error_expected = 2;
    expect_error(2, 7'h11, "GO_WritePull for an idle entry");
    clear_error("GO_WritePull for an idle entry");
    a = next_case_address();
    line = line_of(a);
    line.round_trip = 200;
    send_beat(a, partial_mask(), 4'(2));
    wait_request(a);
    send_raw_rsp(OPCODE_GO_WRITEPULL, line.cqid, 12'h0f1);
    error_expected = 2;
    expect_error(2, line.cqid, "GO_WritePull for a RdOwn line");
    clear_error("GO_WritePull for a RdOwn line");

    // error 3: fill for an idle entry and for an ItoMWr line
    send_raw_fill(7'h22);
    error_expected = 3;
    expect_error(3, 7'h22, "fill for an idle entry");
    clear_error("fill for an idle entry");
    a = next_case_address();
    line = line_of(a);
    line.round_trip = 200;
    send_beat(a, 64'hffff_ffff_ffff_ffff, 4'(3));
    wait_request(a);
    send_raw_fill(line.cqid);
    error_expected = 3;
    expect_error(3, line.cqid, "fill for an ItoMWr line");
    clear_error("fill for an ItoMWr line");

    // error 4: reserved response opcodes
    send_raw_rsp(2'd2, 7'h31, 12'h0);
    error_expected = 4;
    expect_error(4, 7'h31, "h2d_rsp opcode 2");
    clear_error("h2d_rsp opcode 2");
    send_raw_rsp(2'd3, 7'h42, 12'h0);
    error_expected = 4;
    expect_error(4, 7'h42, "h2d_rsp opcode 3");
    clear_error("h2d_rsp opcode 3");
    wait_quiet(800, "error injection");

    // error 5: a credit pulse with the counter at 63
    overflow_pending[CHANNEL_REQ] = 1;
    credit_owed[CHANNEL_REQ] += 64 - block_credit[CHANNEL_REQ];
    cycles(80);
    if (block_credit[CHANNEL_REQ] != 63) fail("host model did not fill the request credits");
    expect_error(5, 7'h00, "credit overflow");
    for (int j = 0; j < 8; j++) send_beat(next_case_address(), partial_mask(), 4'(j));
    wait_quiet(600, "after the credit overflow");
    check_counters("errors");
    clear_error("credit overflow");

    // conservation under traffic
    generator_pattern = PATTERN_RANDOM;
    generator_base    = 30'h0500_0000;
    generator_active  = 1;
    snoop_opcode_mode = 0;
    for (int j = 0; j < 6; j++) begin
      cycles(150);
      send_snoop(west_current.address, 1);
      check_conservation($sformatf("snapshot %0d", j));
    end
    generator_active = 0;
    drain_and_check("registers");
    snapshot_edge_sweep();
    check_counters("snapshot edges");
    snoop_carries();
    check_counters("snoop carries");

    // An address that aliases a counter reads 0 while the counters are 0, so the
    // unmapped reads are repeated with the counters nonzero.
    foreach (unmapped[i]) expect_register(unmapped[i], 32'h0, "unmapped or write-only after traffic");
  endtask

`ifdef SNOOPS_DEPOSIT
  // ==========================================================================
  // Run: SNOOPS across its wrap
  // ==========================================================================
  // The run deposits 2^32 - 16 into the counter register at the falling clk_core edge
  // after edge 200, since no run can send 2^32 snoops. The netlists have no such name
  // and the sign-off bench may not reach inside the design, so the run builds only with
  // SNOOPS_DEPOSIT defined, on the RTL, as a bench of its own.
  localparam longint SNOOPS_DEPOSIT_EDGE  = 200;
  localparam longint SNOOPS_DEPOSIT_VALUE = 64'hffff_fff0;

  task automatic test_snoops_wrap();
    bit [29:0] open_lines [4];
    bit [31:0] value;
    watchdog_limit   = 4000;
    round_trip       = 40;
    evict_round_trip = 40;
    power_on();
    axi_write(REG_SNAPSHOT, 32'h1);
    check_snoop_counts("before the deposit", 0, 0);

    // deposit at a stated edge
    if (edge_count >= SNOOPS_DEPOSIT_EDGE) fail($sformatf("power-on took %0d edges", edge_count));
    while (edge_count < SNOOPS_DEPOSIT_EDGE) @(ticked);
    @(negedge clk_core);
    dut.u_counters.snoop_count = 32'(SNOOPS_DEPOSIT_VALUE);
    count_snoops = SNOOPS_DEPOSIT_VALUE;
    $display("snoops wrap: SNOOPS deposited %h after edge %0d", 32'(SNOOPS_DEPOSIT_VALUE), edge_count);

    // the shadow keeps its old value until a SNAPSHOT write
    expect_register(REG_SNOOPS, 32'h0, "shadow after the deposit");
    axi_write(REG_SNAPSHOT, 32'h1);
    check_snoop_counts("snapshot after the deposit", count_snoops, count_snoops);

    // up to the last value, one snapshot each
    for (longint total = SNOOPS_DEPOSIT_VALUE + 13; total < 64'h1_0000_0000; total++) begin
      snoop_misses_to(total, "up to the wrap");
      axi_write(REG_SNAPSHOT, 32'h1);
      check_snoop_counts($sformatf("snapshot at %h", 32'(total)), count_snoops, count_snoops);
    end

    // across the wrap: three misses back to back
    snoop_misses_to(64'h1_0000_0002, "across the wrap");
    expect_register(REG_SNOOPS, 32'hffff_ffff, "shadow after the wrap, before a SNAPSHOT");
    axi_write(REG_SNAPSHOT, 32'h1);
    expect_register(REG_SNOOPS, 32'h2, "snapshot after the wrap");
    check_snoop_counts("snapshot after the wrap", count_snoops, count_snoops);

    // Every snoop before the wrap missed, so SNOOP_HITS <= SNOOPS must hold after it. Four
    // open lines are snooped back to back while their requests wait.
    for (int j = 0; j < 4; j++) begin
      LineRecord line;
      open_lines[j] = next_case_address();
      line = line_of(open_lines[j]);
      line.round_trip = 200;
      send_beat(open_lines[j], partial_mask(), 4'(j));
    end
    foreach (open_lines[j]) wait_request(open_lines[j]);
    foreach (open_lines[j]) send_snoop(open_lines[j], 0);
    wait_snoops();
    axi_write(REG_SNAPSHOT, 32'h1);
    check_snoop_counts("hits after the wrap", count_snoops, count_snoops);
    expect_register(REG_SNOOP_HITS, 32'h4, "hits after the wrap");
    wait_quiet(600, "snoops wrap");
    check_counters("snoops wrap");
    axi_read(REG_SNOOPS, value);
    $display("snoops wrap: SNOOPS %h at the end, %0d snoops back to back", value, snoops_back_to_back);
  endtask
`endif

  // ==========================================================================
  // Run: resets
  // ==========================================================================
  task automatic wait_phase(bit phase);
    while (clk_ctl_out !== phase) @(ticked);
  endtask

  // hold the pins low for length cycles; release order: 0 together, 1 core first, 2 control first
  task automatic pulse_reset(bit core, bit control, int length, bit phase, int order = 0);
    wait_phase(phase);
    if (core) rst_core_n = 0;
    if (control) rst_ctl_n = 0;
    cycles(length);
    if (order == 2 && control) begin
      rst_ctl_n = 1;
      cycles(3);
    end
    if (order == 1 && core) begin
      rst_core_n = 1;
      cycles(3);
    end
    rst_core_n = 1;
    rst_ctl_n  = 1;
  endtask

  // a read held valid from the first cycle after the control reset
  task automatic read_after_reset(string what);
    axi_start(0, REG_ID, 0);
    while (!axi_done) @(ticked);
    if (axi_aborted || axi_rdata != ID_VALUE) fail($sformatf("%s: first read after the reset returned %h", what, axi_rdata));
  endtask

  task automatic traffic_on(bit [29:0] base);
    generator_pattern     = PATTERN_RANDOM;
    generator_base        = base;
    generator_gap_percent = 10;
    generator_active      = 1;
  endtask

  // Core-reset clearing (Design Review R6, mutant 16). A start state made by random
  // traffic: in one bank, lines that wait for their GO or GO_WritePull, owned lines
  // behind an older line of their stream and released lines whose DirtyEvict waits,
  // with nothing left in its ports, pipeline or read register (the bank the review
  // calls idle); in the other bank, beats in every pipeline stage and fills in flight.
  // A captured error, a snoop in the queue and the d2h credits held by the block are
  // added. After a core reset of the minimum length (8 cycles) every item that the
  // core reset clears is checked at the ports: shadows and counters read 0, ERROR is
  // 0, the block holds no d2h credit, the old CQIDs of both banks take no GO,
  // GO_WritePull or fill (errors 1 to 3), snoops to every old line answer RspIHitI
  // with SNOOP_HITS 0, and each old line sent again allocates the lowest free way of
  // its set, requests once and, as the only line of its stream, releases at once.
  task automatic clearing_case(bit idle_bank, int pass);
    bit [29:0] old_lines [$];
    bit [3:0]  old_streams [$];
    bit [29:0] probe_go [$];
    bit [29:0] probe_pull [$];
    bit [6:0]  old_cqid [bit [29:0]];
    bit [1:0]  way_count [bit [4:0]];
    bit [6:0]  expected_cqid [bit [29:0]];
    bit [31:0] value;
    bit [29:0] a;
    bit [29:0] base;
    bit [3:0]  stream;
    int        kind [bit [29:0]];
    int        busy_lines_sent;
    int        set_lines [8];
    string     what;
    LineRecord line;

    what = $sformatf("core reset clearing, bank %0d idle, pass %0d", idle_bank, pass);
    base = 30'h0b00_0000 + 30'(pass) * 30'h20_0000;

    // idle bank: 12 lines, at most two per set; kind 0 waits for its GO or GO_WritePull,
    // kind 1 is owned behind the waiting line of its stream, kind 2 is released with its
    // DirtyEvict waiting for the GO_WritePull
    for (int j = 0; j < 12; j++) begin
      a = address_in_entry({idle_bank, 4'(j % 8)}, base + 30'(j) * 30'h400 + 30'(rand_range(0, 255)) * 30'h4);
      line = line_of(a);
      if (j < 6) begin
        kind[a]     = 0;
        stream      = 4'(j);
        line.round_trip = 4000;
        send_beat(a, (j % 2 == 0) ? partial_mask() : 64'hffff_ffff_ffff_ffff, stream);
      end else if (j < 9) begin
        kind[a]     = 1;
        stream      = 4'(j - 6);
        line.round_trip = 24;
        send_beat(a, partial_mask(), stream);
      end else begin
        kind[a]     = 2;
        stream      = 4'(j);
        line.round_trip       = 24;
        line.evict_round_trip = 4000;
        send_beat(a, partial_mask(), stream);
      end
      old_lines.push_back(a);
      old_streams.push_back(stream);
    end
    cycles(120);
    foreach (old_lines[i]) begin
      line = line_of(old_lines[i]);
      if (line.requests_seen != 1) fail($sformatf("%s: line %h of the idle bank made %0d requests before the reset", what, old_lines[i], line.requests_seen));
      if (kind[old_lines[i]] == 2 && line.request != REQUEST_EVICT)
        fail($sformatf("%s: line %h sent no DirtyEvict before the reset", what, old_lines[i]));
      if (kind[old_lines[i]] == 1 && !line.owned) fail($sformatf("%s: line %h not owned before the reset", what, old_lines[i]));
      old_cqid[old_lines[i]] = line.cqid;
      if (kind[old_lines[i]] == 0 && line.request == REQUEST_RDOWN) probe_go.push_back(old_lines[i]);
      else if (kind[old_lines[i]] != 1) probe_pull.push_back(old_lines[i]);
    end

    // snoops counted before the reset, all misses
    for (int j = 0; j < 4; j++) send_snoop(base + 30'h1c_0000 + 30'(j), j % 2);
    wait_snoops();
    axi_write(REG_SNAPSHOT, 32'h1);
    check_snoop_counts({what, ": snoops before the reset"}, count_snoops, count_snoops);
    if (count_snoops < 4) fail($sformatf("%s: %0d snoops counted before the reset", what, count_snoops));

    // an error captured before the reset
    send_raw_rsp(OPCODE_GO, {idle_bank, 4'd7, 2'd3}, 12'h0);
    expect_error(1, {idle_bank, 4'd7, 2'd3}, {what, ": error before the reset"});

    // busy bank: beats to new lines, at most two per set, the last ones in the pipeline
    // at the reset, fills due around it, and a snoop to an idle-bank line in the queue
    for (int k = 0; k < 8; k++) set_lines[k] = 0;
    busy_lines_sent = rand_range(10, 16);
    for (int j = 0; j < busy_lines_sent; j++) begin
      int set_number;
      set_number = rand_range(0, 7);
      while (set_lines[set_number] >= 2) set_number = (set_number + 1) % 8;
      set_lines[set_number]++;
      a = address_in_entry({!idle_bank, 4'(set_number)}, base + 30'h10_0000 + 30'(j) * 30'h400 + 30'(rand_range(0, 255)) * 30'h4);
      line_of(a).round_trip = rand_range(4, 12);
      stream = 4'(rand_range(10, 15));
      send_beat(a, (rand_range(0, 1) == 0) ? partial_mask() : 64'hffff_ffff_ffff_ffff, stream);
      old_lines.push_back(a);
      old_streams.push_back(stream);
      kind[a] = 3;
    end
    while (west_queue.size() > 0 || west_presenting) @(ticked);
    send_snoop(old_lines[0], 0);
    cycles(rand_range(0, 3));
    foreach (old_lines[i]) begin
      line = line_of(old_lines[i]);
      if (kind[old_lines[i]] == 3 && line.requests_seen > 0) old_cqid[old_lines[i]] = line.cqid;
    end

    // core reset of the minimum length; the host keeps every d2h credit back afterwards
    rst_core_n = 0;
    for (int c = 0; c < 3; c++) credit_stop[c] = 1;
    cycles(8);
    rst_core_n = 1;
    cycles(16);

    // shadows, counters, ERROR and STATUS
    for (int i = 0; i < COUNTER_REGISTERS; i++) expect_register(12'(REG_ACCEPTED_BEATS + 4 * i), 32'h0, {what, ": shadow after the reset"});
    axi_write(REG_SNAPSHOT, 32'h1);
    for (int i = 0; i < COUNTER_REGISTERS; i++) expect_register(12'(REG_ACCEPTED_BEATS + 4 * i), 32'h0, {what, ": counter after the reset"});
    expect_register(REG_ERROR, 32'h0, {what, ": ERROR after the reset"});
    expect_register(REG_STATUS, 32'hb, {what, ": STATUS after the reset"});

    // no d2h credit: a full line and a snoop get no request and no response until the
    // host returns credits (a message without a credit fails at once)
    a = address_in_entry({!idle_bank, 4'd0}, base + 30'h18_0000);
    send_beat(a, 64'hffff_ffff_ffff_ffff, 4'd9);
    send_snoop(old_lines[1], 0);
    cycles(40);
    if (line_of(a).requests_seen != 0) fail($sformatf("%s: request without a d2h credit after the reset", what));
    for (int c = 0; c < 3; c++) credit_stop[c] = 0;
    wait_quiet(600, {what, ": first line after the reset"});

    // the old CQIDs of both banks expect no host message
    foreach (probe_go[i]) begin
      send_raw_rsp(OPCODE_GO, old_cqid[probe_go[i]], 12'h0);
      expect_error(1, old_cqid[probe_go[i]], {what, ": GO to a RdOwn entry of the idle bank"});
      clear_error(what);
      send_raw_fill(old_cqid[probe_go[i]]);
      expect_error(3, old_cqid[probe_go[i]], {what, ": fill to a RdOwn entry of the idle bank"});
      clear_error(what);
    end
    foreach (probe_pull[i]) begin
      send_raw_rsp(OPCODE_GO_WRITEPULL, old_cqid[probe_pull[i]], 12'h0f7);
      expect_error(2, old_cqid[probe_pull[i]], {what, ": GO_WritePull to an ItoMWr or DirtyEvict entry of the idle bank"});
      clear_error(what);
    end
    foreach (old_lines[i]) begin
      if (kind[old_lines[i]] != 3 || !old_cqid.exists(old_lines[i])) continue;
      send_raw_rsp(OPCODE_GO, old_cqid[old_lines[i]], 12'h0);
      expect_error(1, old_cqid[old_lines[i]], {what, ": GO to an entry of the busy bank"});
      clear_error(what);
      break;
    end

    // snoops to every old line find nothing
    axi_write(REG_SNAPSHOT, 32'h1);
    check_snoop_counts({what, ": before the snoops to the old lines"}, count_snoops, count_snoops);
    axi_read(REG_SNOOP_HITS, value);
    foreach (old_lines[i]) send_snoop(old_lines[i], 0);
    wait_snoops(800);
    axi_write(REG_SNAPSHOT, 32'h1);
    expect_register(REG_SNOOP_HITS, value, {what, ": snoops to the lines held before the reset"});
    check_snoop_counts({what, ": snoops to the lines held before the reset"}, count_snoops, count_snoops);
    expect_register(REG_LINES_IN_FLIGHT, 32'h0, {what, ": lines in flight before the old lines return"});

    // every old line again, in its old order: the lowest free way, one request, and
    // the old streams' order lists gone
    foreach (old_lines[i]) begin
      bit [4:0] prefix;
      prefix = entry_prefix(old_lines[i], sets);
      if (!way_count.exists(prefix)) way_count[prefix] = 0;
      expected_cqid[old_lines[i]] = {prefix, way_count[prefix]};
      way_count[prefix]++;
      send_beat(old_lines[i], (i % 2 == 0) ? 64'hffff_ffff_ffff_ffff : partial_mask(), old_streams[i]);
    end
    wait_quiet(3000, {what, ": old lines sent again"});
    foreach (old_lines[i]) begin
      line = line_of(old_lines[i]);
      if (line.requests_seen != 1)
        fail($sformatf("%s: line %h held before the reset made %0d requests after it", what, old_lines[i], line.requests_seen));
      else if (line.cqid != expected_cqid[old_lines[i]])
        fail($sformatf("%s: line %h took CQID %h after the reset, the lowest free way gives %h", what, old_lines[i],
                       line.cqid, expected_cqid[old_lines[i]]));
    end
    check_counters(what);
  endtask

  // Core reset with one bank idle at its clock gate (Design Review R6, mutant 16). Lines
  // to that bank, full and partial, run to their write-back, so that its invalid entries
  // keep the request, RdOwn, pull and full bits of their last lines and nothing for the
  // bank waits in a port, pipeline or read register: its gate is closed. The other bank is
  // then given beats in every pipeline stage. The RTL's reset checks read every register
  // that the core reset clears, in both banks, when a reset of the minimum length ends
  // (on the RTL only; a netlist has no assertions). At the ports, the counters and STATUS
  // read their reset values, and each line of the idle bank sent again takes the lowest
  // free way of its set and requests once.
  task automatic idle_gate_case(bit idle_bank);
    bit [29:0] idle_lines [$];
    bit [29:0] base;
    bit [29:0] a;
    bit [1:0]  way_count [bit [4:0]];
    bit [6:0]  expected_cqid [bit [29:0]];
    string     what;

    what = $sformatf("core reset with bank %0d idle at its gate", idle_bank);
    base = 30'h0c00_0000 + 30'(idle_bank) * 30'h20_0000;

    // the idle bank: two lines in each set, every other one full, all written back
    for (int j = 0; j < 16; j++) begin
      a = address_in_entry({idle_bank, 4'(j % 8)}, base + 30'(j) * 30'h400 + 30'(rand_range(0, 255)) * 30'h4);
      line_of(a).round_trip = rand_range(4, 24);
      send_beat(a, (j % 2 == 0) ? 64'hffff_ffff_ffff_ffff : partial_mask(), 4'(j));
      idle_lines.push_back(a);
    end
    wait_quiet(2000, {what, ": lines before the reset"});
    cycles(8);

    // the busy bank: beats to new lines up to the reset
    for (int j = 0; j < 12; j++) begin
      a = address_in_entry({!idle_bank, 4'(j % 8)}, base + 30'h10_0000 + 30'(j) * 30'h400);
      line_of(a).round_trip = rand_range(4, 12);
      send_beat(a, (j % 3 == 0) ? 64'hffff_ffff_ffff_ffff : partial_mask(), 4'(j));
    end
    while (west_queue.size() > 0 || west_presenting) @(ticked);
    cycles(rand_range(0, 2));

    // core reset of the minimum length
    rst_core_n = 0;
    cycles(8);
    rst_core_n = 1;
    cycles(16);
    axi_write(REG_SNAPSHOT, 32'h1);
    for (int i = 0; i < COUNTER_REGISTERS; i++) expect_register(12'(REG_ACCEPTED_BEATS + 4 * i), 32'h0, {what, ": counter after the reset"});
    expect_register(REG_ERROR, 32'h0, {what, ": ERROR after the reset"});
    expect_register(REG_STATUS, 32'hb, {what, ": STATUS after the reset"});

    // the idle bank's lines again: the lowest free way and one request each
    foreach (idle_lines[i]) begin
      bit [4:0] prefix;
      prefix = entry_prefix(idle_lines[i], sets);
      if (!way_count.exists(prefix)) way_count[prefix] = 0;
      expected_cqid[idle_lines[i]] = {prefix, way_count[prefix]};
      way_count[prefix]++;
      send_beat(idle_lines[i], (i % 2 == 0) ? partial_mask() : 64'hffff_ffff_ffff_ffff, 4'(i));
    end
    wait_quiet(3000, {what, ": lines of the idle bank after the reset"});
    foreach (idle_lines[i]) begin
      LineRecord line;
      line = line_of(idle_lines[i]);
      if (line.requests_seen != 1)
        fail($sformatf("%s: line %h made %0d requests after the reset", what, idle_lines[i], line.requests_seen));
      else if (line.cqid != expected_cqid[idle_lines[i]])
        fail($sformatf("%s: line %h took CQID %h after the reset, the lowest free way gives %h", what, idle_lines[i],
                       line.cqid, expected_cqid[idle_lines[i]]));
    end
    check_counters(what);
  endtask

  // core reset alone with ENABLE 0
  task automatic core_reset_enable_case(bit phase, int launch, output int accepted);
    bit [31:0] value;
    longint    release_edge;
    longint    start;
    string     what;
    what = $sformatf("core reset with ENABLE 0, phase %0d, read raised after edge %0d", phase, launch);
    axi_write(REG_ENABLE, 32'h0);
    expect_register(REG_STATUS, quiet_status(0), {what, ": STATUS before the reset"});
    enable_expected = 0;

    // STATUS during the reset
    rst_core_n = 0;
    start = edge_count;
    cycles(2);
    axi_read(REG_STATUS, value);
    if (axi_aborted || axi_accept_core_edge <= start)
      fail({what, ": read during the reset not accepted while the pin was low"});
    else if (value[3] != 0 || value[0] != 0 || value[31:4] != 0)
      fail($sformatf("%s: STATUS reads %h during the reset", what, value));
    while (edge_count < start + 8) @(ticked);

    // Edge 1 is the first edge that samples the pin high. The copy keeps ENABLE's 0
    // through the reset, so every read after the release gives 0 at STATUS[3].
    wait_phase(phase);
    rst_core_n   = 1;
    release_edge = edge_count + 1;
    while (edge_count < release_edge + launch - 1) @(ticked);
    axi_read(REG_STATUS, value);
    accepted = int'(axi_accept_core_edge - release_edge + 1);
    if (axi_aborted) fail({what, ": read after the release aborted"});
    else if (value[31:4] != 0 || value[3] != 0)
      fail($sformatf("%s: STATUS reads %h, accepted at edge %0d after the release", what, value, accepted));
    cycles(16);
  endtask

  // The release phase makes edge 4 or edge 5 the first clk_ctl edge after edge 3, and
  // the earliest read judged must land there.
  task automatic core_reset_enable_sweep();
    int accepted;
    int earliest;
    for (int phase = 0; phase < 2; phase++) begin
      earliest = 99;
      for (int launch = 0; launch < 4; launch++) begin
        core_reset_enable_case(phase, launch, accepted);
        if (accepted > 3 && accepted < earliest) earliest = accepted;
      end
      if (earliest > 5)
        fail($sformatf("no STATUS read accepted at edge 4 or 5 after a core reset at phase %0d (earliest %0d)", phase, earliest));
      $display("STATUS[3] after a core reset at phase %0d: earliest read after edge 3 accepted at edge %0d", phase, earliest);
    end
    expect_register(REG_ENABLE, 32'h0, "ENABLE after core resets");
    check_counters("core resets with ENABLE 0");
  endtask

  // control reset alone with ENABLE 0
  task automatic control_reset_enable_case(bit phase, bit status_first);
    bit [31:0] value;
    string     what;
    what = $sformatf("control reset with ENABLE 0, phase %0d, %0s read first", phase, status_first ? "STATUS" : "ENABLE");
    axi_write(REG_ENABLE, 32'h0);
    expect_register(REG_STATUS, quiet_status(0), {what, ": STATUS before the reset"});
    enable_expected = 0;
    wait_phase(phase);
    rst_ctl_n = 0;
    cycles(8);
    rst_ctl_n = 1;
    enable_expected = 1;
    for (int read = 0; read < 2; read++) begin
      bit status;
      status = (read == 0) == status_first;
      axi_start(0, status ? REG_STATUS : REG_ENABLE, 0);
      while (!axi_done) @(ticked);
      value = axi_rdata;
      if (axi_aborted) fail($sformatf("%s: read %0d after the release aborted", what, read + 1));
      else if (value !== (status ? quiet_status(1) : 32'h1))
        fail($sformatf("%s: %0s reads %h at read %0d after the release", what, status ? "STATUS" : "ENABLE", value, read + 1));
    end
  endtask

  task automatic test_resets();
    bit [31:0] value;
    bit [29:0] a;
    longint    beats_before;
    longint    snoops_before;
    watchdog_limit   = 26000;
    progress_limit   = 6000;
    round_trip       = 48;
    evict_round_trip = 48;

    // random start: the core reset alone, then the control reset alone, then judge
    rst_core_n = 0;
    rst_ctl_n  = 1;
    cycles(8);
    rst_core_n = 1;
    cycles(6);
    rst_ctl_n = 0;
    cycles(8);
    rst_ctl_n = 1;
    cycles(12);
    checks_enabled = 1;
    last_progress  = edge_count;
    read_config();
    expect_register(REG_ENABLE, 32'h1, "after single resets from a random start");
    axi_write(REG_ERROR, 32'h8000_0000);
    check_counters("random start");

    // joint reset at the minimum length, released together and in either order
    for (int order = 0; order < 3; order++) begin
      for (int phase = 0; phase < 2; phase++) begin
        traffic_on(30'h0600_0000 + 30'(order * 2 + phase) * 30'h10_0000);
        cycles(150);
        send_snoop(west_current.address, 1);
        pulse_reset(1, 1, 8, phase, order);
        read_after_reset($sformatf("joint reset order %0d phase %0d", order, phase));
        cycles(100);
        check_conservation("after a joint reset");
      end
    end
    drain_and_check("joint resets");

    // core reset alone in mid-traffic at both phases, a snoop with the first credit
    for (int phase = 0; phase < 2; phase++) begin
      traffic_on(30'h0700_0000 + 30'(phase) * 30'h10_0000);
      cycles(200);
      wait_phase(phase);
      rst_core_n = 0;
      cycles(2);
      send_snoop(30'h0710_0000 + 30'(phase), 1);
      cycles(6);
      rst_core_n = 1;
      cycles(200);
      check_conservation("after a core reset");
    end
    drain_and_check("core resets");

    // control reset alone in mid-traffic (R9): ENABLE held by the core, ERROR and counters kept
    for (int phase = 0; phase < 2; phase++) begin
      send_raw_rsp(OPCODE_GO, 7'h03, 12'h0);
      error_expected = 1;
      cycles(12);
      traffic_on(30'h0800_0000 + 30'(phase) * 30'h10_0000);
      cycles(100);
      send_snoop(west_current.address, 1);
      send_snoop(30'h0880_0000 + 30'(phase), 0);
      axi_write(REG_ENABLE, 32'h0);
      cycles(8);
      enable_expected = 0;
      cycles(20);
      beats_before = count_beats;
      wait_phase(phase);
      snoops_before = count_snoops;
      rst_ctl_n = 0;
      cycles(8);
      rst_ctl_n = 1;
      enable_expected = 1;
      read_after_reset($sformatf("control reset phase %0d", phase));
      expect_register(REG_ENABLE, 32'h1, "ENABLE after the control reset");
      axi_read(REG_ERROR, value);
      if (value != 32'h8000_0301) fail($sformatf("ERROR after the control reset reads %h", value));
      cycles(60);
      if (count_beats == beats_before) fail("beats did not resume after the control reset");
      axi_write(REG_SNAPSHOT, 32'h1);
      axi_read(REG_ACCEPTED_BEATS, value);
      if (value < 32'(beats_before)) fail("counters cleared by the control reset");
      check_snoop_counts("SNOOPS after the control reset", snoops_before, count_snoops);
      if (snoops_before == 0) fail("no snoop counted before the control reset");
      check_conservation("after a control reset");
      generator_active = 0;
      wait_quiet(2000, "control reset");
      axi_write(REG_ERROR, 32'h8000_0000);
      error_expected = 0;
    end
    check_counters("control resets");

    // STATUS[3] across single resets
    core_reset_enable_sweep();
    for (int phase = 0; phase < 2; phase++) begin
      control_reset_enable_case(phase, 1);
      control_reset_enable_case(phase, 0);
    end
    check_counters("STATUS[3] across resets");

    // a reset in each cycle of a SNAPSHOT write and of a counter read
    for (int offset = 0; offset < 4; offset++) begin
      traffic_on(30'h0900_0000 + 30'(offset) * 30'h10_0000);
      cycles(80);
      while (axi_state != 0) @(ticked);
      axi_start(1, REG_SNAPSHOT, 32'h1);
      cycles(offset);
      rst_core_n = 0;
      cycles(8);
      rst_core_n = 1;
      while (axi_state != 0) @(ticked);
      cycles(20);
      check_conservation("core reset during a SNAPSHOT write");
      while (axi_state != 0) @(ticked);
      axi_start(0, REG_ACCEPTED_LINES, 0);
      cycles(offset);
      rst_ctl_n = 0;
      cycles(8);
      rst_ctl_n = 1;
      read_after_reset("control reset during a read");
      axi_start(1, REG_SNAPSHOT, 32'h1);
      cycles(offset);
      rst_ctl_n = 0;
      rst_core_n = 0;
      cycles(8);
      rst_ctl_n = 1;
      rst_core_n = 1;
      read_after_reset("joint reset during a SNAPSHOT write");
      check_conservation("joint reset during a SNAPSHOT write");
    end
    drain_and_check("resets during transfers");

    // the AXI4-Lite port stays usable through a long core reset
    rst_core_n = 0;
    cycles(8);
    axi_read(REG_STATUS, value);
    if (value[0] != 0) fail($sformatf("STATUS reads %h during the core reset", value));
    if (value[3] != 1 || value[31:4] != 0) fail($sformatf("STATUS[3] or an unused bit wrong during the core reset: %h", value));
    axi_write(REG_SNAPSHOT, 32'h1);
    for (int i = 0; i < COUNTER_REGISTERS; i++) expect_register(12'(REG_ACCEPTED_BEATS + 4 * i), 32'h0, "counter during the core reset");
    rst_core_n = 1;
    cycles(20);

    // R6: a core reset with one bank idle and holding lines
    for (int j = 0; j < 12; j++) begin
      a = address_in_entry({1'b1, 4'(j % 8)}, 30'h0a00_0000 + 30'(j) * 30'h400);
      line_of(a).round_trip = 4000;
      send_beat(a, partial_mask(), 4'(j));
    end
    cycles(100);
    pulse_reset(1, 0, 8, 0);
    cycles(20);
    axi_write(REG_SNAPSHOT, 32'h1);
    check_snoop_counts("snoops after a reset with an idle bank", count_snoops, count_snoops);
    expect_register(REG_LINES_IN_FLIGHT, 32'h0, "lines after a reset with an idle bank");
    expect_register(REG_ACCEPTED_LINES, 32'h0, "lines after a reset with an idle bank");
    expect_register(REG_STATUS, 32'hb, "STATUS after a reset with an idle bank");
    for (int j = 0; j < 12; j++) begin
      a = address_in_entry({1'b1, 4'(j % 8)}, 30'h0a00_0000 + 30'(j) * 30'h400);
      send_beat(a, partial_mask(), 4'(j));
    end
    wait_quiet(800, "lines of the idle bank after the reset");
    for (int j = 0; j < 12; j++) begin
      a = address_in_entry({1'b1, 4'(j % 8)}, 30'h0a00_0000 + 30'(j) * 30'h400);
      if (line_of(a).requests_seen != 1) fail($sformatf("line %h of the idle bank made %0d requests after the reset", a, line_of(a).requests_seen));
    end

    // every register cleared by the core reset, each bank idle at its gate once and busy once
    idle_gate_case(1);
    idle_gate_case(0);

    // every item cleared by the core reset, each bank holding lines once and busy once
    clearing_case(1, 0);
    clearing_case(0, 1);

    // R8: a joint reset with a read response pending
    for (int phase = 0; phase < 2; phase++) begin
      axi_hold_rready = 1;
      axi_start(0, REG_ID, 0);
      while (!s_rvalid) @(ticked);
      cycles(phase * 3);
      rst_core_n = 0;
      rst_ctl_n  = 0;
      axi_hold_rready = 0;
      cycles(8);
      rst_core_n = 1;
      rst_ctl_n  = 1;
      cycles(40);
      read_after_reset("joint reset with a read pending");
    end

    drain_and_check("resets");
  endtask

  // ==========================================================================
  // Run: ENABLE 0 across core resets alone
  // ==========================================================================
  task automatic test_enable_reset();
    longint release_edge;
    int     open_edges;
    watchdog_limit   = edge_count + 4000;
    round_trip       = 16;
    evict_round_trip = 16;
    power_on();

    for (int pass = 0; pass < 2; pass++) begin
      axi_write(REG_ENABLE, 32'h0);
      enable_expected = 0;
      cycles(40);
      if (s_wst_ready) fail($sformatf("pass %0d: wst_ready is 1 40 cycles after ENABLE was written 0", pass));

      // A full beat held valid from here on. The second pass releases one cycle later,
      // at the other clk_ctl phase.
      send_beat(30'h0123_4000 + 30'(pass), 64'hffff_ffff_ffff_ffff, 4'(pass));
      cycles(5 + pass);
      rst_core_n = 0;
      cycles(8);
      rst_core_n   = 1;
      release_edge = edge_count + 1;

      open_edges = 0;
      while (edge_count < release_edge + 40) begin
        @(ticked);
        if (s_wst_ready) open_edges++;
      end
      if (open_edges > 0 || count_beats != 0 || !west_presenting)
        fail($sformatf("pass %0d: wst_ready 1 at %0d edges and %0d beats accepted after a core reset with ENABLE 0",
                       pass, open_edges, count_beats));
      expect_register(REG_STATUS, quiet_status(0), $sformatf("pass %0d: STATUS after the core reset", pass));
      expect_register(REG_ENABLE, 32'h0, $sformatf("pass %0d: ENABLE after the core reset", pass));

      // ENABLE 1 lets the held beat in
      axi_write(REG_ENABLE, 32'h1);
      enable_expected = 1;
      cycles(10);
      if (west_presenting || count_beats != 1)
        fail($sformatf("pass %0d: the held beat was not accepted within 10 cycles of ENABLE 1", pass));
      wait_quiet(400, $sformatf("enable_reset pass %0d", pass));
    end
    drain_and_check("enable_reset");
  endtask

  // ==========================================================================
  // Runs: releases and write-backs beside a stream of snoops that miss
  // ==========================================================================
  // one snoop queued for the next edge, with the given chance, to either fixed line
  function automatic void feed_snoop(int percent);
    if (percent == 0 || queued(CHANNEL_SNP) > 0 || rand_range(0, 99) >= percent) return;
    send_snoop(stream_snoop_line[stream_snoop_next], 0, 0, 1);
    stream_snoop_next ^= 1;
  endfunction

  task automatic snoop_window(int percent, int warm, int length, output longint written, output longint sent);
    longint lines_before;
    longint snoops_before;
    repeat (warm) begin
      feed_snoop(percent);
      @(ticked);
    end
    lines_before  = count_lines_written;
    snoops_before = count_snoops;
    repeat (length) begin
      feed_snoop(percent);
      @(ticked);
    end
    written = count_lines_written - lines_before;
    sent    = count_snoops - snoops_before;
    $display("snoop_release_lines %0d percent: %0d lines written back and %0d snoops in %0d cycles",
             percent, written, sent, length);
  endtask

  task automatic test_snoop_releases();
    int     percents [5] = '{100, 0, 25, 50, 75};
    longint written [5];
    longint sent [5];
    longint floor;
    watchdog_limit   = edge_count + 12000;
    round_trip       = 10;
    evict_round_trip = 10;
    power_on();
    snoop_limit_check = 1;

    // snoops from the first cycle of the traffic
    generator_pattern = PATTERN_FULL;
    generator_layout  = LAYOUT_2MB;
    generator_base    = 30'h0;
    generator_index   = 0;
    generator_active  = 1;
    for (int i = 0; i < 5; i++) snoop_window(percents[i], 200, 1000, written[i], sent[i]);
    generator_active = 0;
    while (queued(CHANNEL_SNP) > 0) @(ticked);

    // Snoops that miss hold neither a release nor a write-back, so every window must
    // reach the snoop-free count less 10 lines, a margin for the window edges.
    floor = written[1] - 10;
    if (written[1] < 900) fail($sformatf("snoop-free window wrote back only %0d lines in 1000 cycles", written[1]));
    for (int i = 0; i < 5; i++) begin
      if (written[i] < floor)
        fail($sformatf("%0d lines written back with snoops in %0d percent of cycles, the snoop-free window gave %0d",
                       written[i], percents[i], written[1]));
    end
    if (sent[0] < 990) fail($sformatf("only %0d snoops sent in the window with a snoop in every cycle", sent[0]));
    $display("snoop_release_response_cycles %0d", snoop_response_max);
    drain_and_check("snoop_releases");
  endtask

  task automatic test_snoop_writeback();
    bit [29:0] a;
    LineRecord line;
    longint    evict_edge;
    int        latency [2][2];
    watchdog_limit   = edge_count + 6000;
    round_trip       = 2;
    evict_round_trip = 50;
    fill_lead        = 0;
    power_on();
    snoop_limit_check = 1;

    // each bank without and then with a snoop at every edge
    for (int bank = 0; bank < 2; bank++) begin
      for (int snooped = 0; snooped < 2; snooped++) begin
        a = 30'h0250_0000 + 30'(snooped * 2 + bank);
        line = line_of(a);
        send_beat(a, 64'h0000_0000_0000_ff00, 4'(bank));
        wait_evict(a);
        evict_edge = line.evict_edge;
        latency[bank][snooped] = -1;
        while (edge_count < evict_edge + 450) begin
          if (snooped) feed_snoop(100);
          @(ticked);
          if (line.writebacks_seen > 0) begin
            latency[bank][snooped] = int'(edge_count - line.pull_edge);
            break;
          end
        end
        if (latency[bank][snooped] < 0)
          fail($sformatf("bank %0d: no write-back data of line %h within 400 cycles of its GO_WritePull%0s", bank, a,
                         snooped ? " under a snoop in every cycle" : ""));
        while (queued(CHANNEL_SNP) > 0) @(ticked);
        wait_quiet(200, $sformatf("snoop_writeback bank %0d", bank));
      end

      // RspIHitI never holds the write-back read, so the latency must not move
      $display("snoop_writeback_cycles bank %0d: %0d without snoops, %0d with a snoop in every cycle", bank,
               latency[bank][0], latency[bank][1]);
      if (latency[bank][1] != latency[bank][0])
        fail($sformatf("bank %0d: GO_WritePull to data %0d cycles under snoops, %0d without", bank,
                       latency[bank][1], latency[bank][0]));
    end
    $display("snoop_writeback_response_cycles %0d", snoop_response_max);
    drain_and_check("snoop_writeback");
  endtask

  // ==========================================================================
  // Run: random traffic with snoops
  // ==========================================================================
  // a line with beats in the block, seven times in ten, or any line of the traffic's region
  function automatic bit [29:0] random_snoop_line();
    int        pick;
    bit [29:0] a;
    if (rand_range(0, 9) < 7 && busy_lines.size() > 0) begin
      pick = rand_range(0, busy_lines.size() - 1);
      foreach (busy_lines[b]) begin
        if (pick == 0) a = b;
        pick--;
      end
    end else a = 30'h0b00_0000 + 30'(rand_range(0, 15)) * 30'h1000 + 30'(rand_range(0, 63));
    return a;
  endfunction

  task automatic test_random();
    real       figure;
    int        pick;
    bit [29:0] a;
    bit [29:0] second;
    watchdog_limit    = 16000;
    if (!$test$plusargs("round_trip=")) begin
      round_trip       = 100;
      evict_round_trip = 100;
    end
    round_trip_jitter = round_trip / 2;
    fill_lead         = -1;
    power_on();
    traffic_on(30'h0b00_0000);
    generator_gap_percent = 8;
    cycles(600);
    window_bytes      = 0;
    window_beats      = 0;
    window_start_edge = edge_count;
    window_open       = 1;
    for (int step = 0; step < 300; step++) begin
      cycles(rand_range(4, 40));
      a = random_snoop_line();
      send_snoop(a, rand_range(0, 1));

      // A quarter of the steps add a snoop to another line, due at the same edge, so the
      // host samples the two at consecutive edges while it holds two h2d_snp credits.
      if (rand_range(0, 3) == 0) begin
        second = random_snoop_line();
        if (second != a) send_snoop(second, rand_range(0, 1));
      end
      if (rand_range(0, 49) == 0) begin
        pick = rand_range(0, 2);
        credit_stop[pick] = 1;
        cycles(rand_range(10, 60));
        credit_stop[pick] = 0;
      end
      if (edge_count > 9000) break;
    end
    window_open = 0;
    figure = window_figure(0);
    $display("FIGURE random_line_cycles %0.2f", figure);
    drain_and_check("random", 6000);
    $display("random: %0d snoops, %0d of them sampled one edge after another", count_snoops, snoops_back_to_back);
    if (snoops_back_to_back == 0) fail("random: no snoops sampled back to back");
  endtask

  // ==========================================================================
  // Traffic files of the protocol models
  // ==========================================================================
  string words [$];

  function automatic void split_words(string text);
    string word;
    words.delete();
    word = "";
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] == "#") break;
      if (text[i] == " " || text[i] == "\t" || text[i] == "\n" || text[i] == "\r") begin
        if (word.len() > 0) words.push_back(word);
        word = "";
      end else word = {word, string'(text[i])};
    end
    if (word.len() > 0) words.push_back(word);
  endfunction

  function automatic longint parse_number(string text);
    longint value;
    int     first;
    bit     negative;
    bit     hex;
    byte    c;
    value    = 0;
    first    = 0;
    negative = 0;
    if (text.len() > 0 && text[0] == "-") begin
      negative = 1;
      first    = 1;
    end
    hex = text.len() > first + 2 && text[first] == "0" && (text[first+1] == "x" || text[first+1] == "X");
    if (hex) first += 2;
    for (int i = first; i < text.len(); i++) begin
      c = text[i];
      if (c == "_") continue;
      if (hex && c >= "a") value = value * 16 + (c - "a" + 10);
      else if (hex && c >= "A") value = value * 16 + (c - "A" + 10);
      else if (hex) value = value * 16 + (c - "0");
      else value = value * 10 + (c - "0");
    end
    return negative ? -value : value;
  endfunction

  // host copy of a line named in a traffic file: byte i is memory + 7 * address + i
  function automatic void traffic_memory(bit [29:0] a, bit [29:0] file_address, int seed);
    bit [511:0] line;
    if (memory.exists(a)) return;
    for (int i = 0; i < 64; i++) line[8*i +: 8] = 8'(seed + 7 * int'(file_address) + i);
    memory[a] = line;
  endfunction

  // The traffic cases are read from the tests folder beside the bench's own tb folder,
  // because the runs start in the project root and a patched copy of the bench and its
  // cases may sit in another folder.
  function automatic string cases_folder();
    string file;
    int    slashes;
    file    = `__FILE__;
    slashes = 0;
    for (int i = file.len() - 1; i >= 0; i--) begin
      if (file[i] != "/") continue;
      slashes++;
      if (slashes == 2) return {file.substr(0, i), "tests/cases/"};
    end
    return "tests/cases/";
  endfunction

  // plays one file with its anchored snoops moved by shift cycles; returns the number of
  // anchored snoops and of snoops to lines that no beat of the file writes
  task automatic play_traffic(string name, int shift, bit [29:0] relocation, output int anchored, output int misses);
    bit        beat_lines [bit [29:0]];
    bit [29:0] snoop_lines [$];
    int        fd;
    int        seed;
    string     text;
    longint    base;
    longint    previous;
    beat_t     b;
    bit [29:0] a;
    anchor_t   anchor;

    anchored = 0;
    misses   = 0;
    fd = $fopen({cases_folder(), name, ".traffic"}, "r");
    if (fd == 0) begin
      fail($sformatf("cannot read %s%s.traffic", cases_folder(), name));
      return;
    end
    base     = edge_count + 4;
    previous = 0;
    seed     = 0;
    while ($fgets(text, fd) > 0) begin
      split_words(text);
      if (words.size() == 0) continue;
      if (words[0] == "set" && words.size() == 3) begin
        if (words[1] == "round_trip") begin
          round_trip       = int'(parse_number(words[2]));
          evict_round_trip = round_trip;
        end else if (words[1] == "fill_lead") fill_lead = int'(parse_number(words[2]));
        else if (words[1] == "memory") seed = int'(parse_number(words[2]));
        else if (words[1] != "sets") fail($sformatf("%s: unknown setting %s", name, words[1]));
      end else if (words[0] == "beat" && words.size() == 6) begin
        a = 30'(parse_number(words[3])) + relocation;
        traffic_memory(a, 30'(parse_number(words[3])), seed);
        b = make_beat(a, 64'(parse_number(words[4])), 4'(parse_number(words[2])), base + parse_number(words[1]));
        for (int i = 0; i < 64; i++) b.data[8*i +: 8] = 8'(parse_number(words[5]) + i);
        if (parse_number(words[1]) < previous) fail($sformatf("%s: beats out of edge order", name));
        previous = parse_number(words[1]);
        west_queue.push_back(b);
        beat_lines[a] = 1;
      end else if (words[0] == "snoop" && words.size() == 3) begin
        a = 30'(parse_number(words[2])) + relocation;
        traffic_memory(a, 30'(parse_number(words[2])), seed);
        send_snoop(a, agent_writes, base + parse_number(words[1]));
        snoop_lines.push_back(a);
      end else if (words[0] == "snoop" && words.size() == 6 && words[2] == "after") begin
        anchor.event_name    = words[3];
        anchor.event_address = 30'(parse_number(words[4])) + relocation;
        anchor.address       = 30'(parse_number(words[1])) + relocation;
        anchor.offset        = int'(parse_number(words[5])) + shift;
        traffic_memory(anchor.address, 30'(parse_number(words[1])), seed);
        anchors.push_back(anchor);
        snoop_lines.push_back(anchor.address);
        anchored++;
      end else if (words[0] == "delay" && words.size() == 4) begin
        a = 30'(parse_number(words[1])) + relocation;
        line_of(a).go_extra   = int'(parse_number(words[2]));
        line_of(a).fill_extra = int'(parse_number(words[3]));
      end else fail($sformatf("%s: unrecognised line: %s", name, text));
    end
    $fclose(fd);
    foreach (snoop_lines[i]) if (!beat_lines.exists(snoop_lines[i])) misses++;

    wait_quiet(6000, $sformatf("%s shifted by %0d", name, shift));
    if (anchors.size() > 0) fail($sformatf("%s: %0d anchored snoops never met their event", name, anchors.size()));
    anchors.delete();
  endtask

  // counters from a new snapshot
  task automatic read_counters(string what, output bit [31:0] value [COUNTER_REGISTERS]);
    axi_write(REG_SNAPSHOT, 32'h1);
    for (int i = 0; i < COUNTER_REGISTERS; i++) axi_read(12'(REG_ACCEPTED_BEATS + 4 * i), value[i]);
    if (value[7] > value[10]) fail($sformatf("%s: SNOOP_HITS %0d above SNOOPS %0d", what, value[7], value[10]));
  endtask

  // comparison with the reference model
  task automatic check_reference(string name, bit [29:0] relocation, bit [31:0] start_counts [COUNTER_REGISTERS]);
    string      counter_names [COUNTER_REGISTERS];
    bit [31:0]  end_counts [COUNTER_REGISTERS];
    bit [31:0]  count;
    int         fd;
    string      text;
    string      section;
    bit [29:0]  a;
    bit [511:0] expected;
    bit [4:0]   prefix;
    int         nominal;
    int         lines;
    int         counters;
    int         reference_sets;
    counter_names = '{"ACCEPTED_BEATS", "ACCEPTED_LINES", "RETIRED_LINES", "LINES_IN_FLIGHT", "REQ_RDOWN",
                      "REQ_ITOMWR", "REQ_DIRTYEVICT", "SNOOP_HITS", "SNOOP_FORWARDS", "REPLAYS", "SNOOPS"};
    read_counters(name, end_counts);

    fd = $fopen({cases_folder(), name, ".expected"}, "r");
    if (fd == 0) begin
      fail($sformatf("cannot read %s%s.expected", cases_folder(), name));
      return;
    end
    section        = "";
    reference_sets = 0;
    lines          = 0;
    counters       = 0;
    while ($fgets(text, fd) > 0) begin
      split_words(text);
      if (words.size() == 0) continue;
      if (words.size() == 1 || words[0] == "release") begin
        section = words[0];
        continue;
      end

      if (words[0] == "sets_per_bank") reference_sets = int'(parse_number(words[1]));

      // memory lines
      if (section == "memory" && words.size() == 6) begin
        a = 30'(parse_number(words[0]));
        prefix = entry_prefix(a, sets);
        if (reference_sets == sets && prefix != {1'(parse_number(words[2])), 4'(parse_number(words[4]))})
          fail($sformatf("%s: line %h in bank %s set %s in the reference model, %0d and %0d in the bench",
                         name, a, words[2], words[4], prefix[4], prefix[3:0]));
        if ($sscanf(words[5], "%h", expected) != 1) fail($sformatf("%s: unreadable line %h", name, a));
        if (!memory.exists(a + relocation)) fail($sformatf("%s: line %h never reached the host", name, a));
        else if (memory[a + relocation] != expected)
          fail($sformatf("%s: host memory of line %h differs from the reference model", name, a));
        lines++;
      end

      // counters: the model's nominal run, compared exactly (a timing dependent counter
      // also carries the range over the model's shifted runs, which is not used)
      if (section == "counters" && words.size() >= 2) begin
        for (int i = 0; i < COUNTER_REGISTERS; i++) begin
          if (words[0] != counter_names[i]) continue;
          count = (i == 3) ? end_counts[i] : end_counts[i] - start_counts[i];
          nominal = int'(parse_number(words[1]));
          if (count != 32'(nominal))
            fail($sformatf("%s: %s %0d, the reference model gives %0d", name, counter_names[i], count, nominal));
          counters++;
        end
      end
    end
    $fclose(fd);
    if (counters != COUNTER_REGISTERS || lines == 0)
      fail($sformatf("%s: reference output holds %0d counters and %0d lines", name, counters, lines));
    $display("reference %s: %0d counters and %0d lines compared", name, counters, lines);
  endtask

  // A traffic file played with its snoops moved by shift cycles. Every anchored snoop of a
  // traffic case is anchored to an event of its own line, between the line's request and
  // its retirement, so it finds the line in the block, and a snoop to a line that no beat
  // of the file writes finds nothing. SNOOPS grows by the number of snoops and SNOOP_HITS
  // by the snoops less those misses, exactly. REPLAYS grows by the host's certain replays,
  // exactly, unless a GO went out while the snoop to its line was open, which leaves the
  // replay open (then between the certain and the possible replays).
  task automatic play_counted(string name, int shift, bit [29:0] relocation, output int anchored);
    bit [31:0] hits_before, hits_after, replays_before, replays_after, snoops_counted_before, snoops_counted_after;
    longint    snoops_before, low_before, high_before;
    longint    snoops_played, low, high;
    int        misses;
    axi_write(REG_SNAPSHOT, 32'h1);
    axi_read(REG_SNOOP_HITS, hits_before);
    axi_read(REG_REPLAYS, replays_before);
    axi_read(REG_SNOOPS, snoops_counted_before);
    if (hits_before > snoops_counted_before)
      fail($sformatf("%s shifted by %0d: SNOOP_HITS %0d above SNOOPS %0d", name, shift, hits_before, snoops_counted_before));
    snoops_before = count_snoops;
    low_before    = replay_low;
    high_before   = replay_high;
    play_traffic(name, shift, relocation, anchored, misses);
    axi_write(REG_SNAPSHOT, 32'h1);
    axi_read(REG_SNOOP_HITS, hits_after);
    axi_read(REG_REPLAYS, replays_after);
    axi_read(REG_SNOOPS, snoops_counted_after);
    snoops_played = count_snoops - snoops_before;
    if (hits_after > snoops_counted_after)
      fail($sformatf("%s shifted by %0d: SNOOP_HITS %0d above SNOOPS %0d", name, shift, hits_after, snoops_counted_after));
    if (snoops_counted_after - snoops_counted_before != 32'(snoops_played))
      fail($sformatf("%s shifted by %0d: SNOOPS grew by %0d for %0d snoops", name, shift,
                     snoops_counted_after - snoops_counted_before, snoops_played));
    low           = replay_low - low_before;
    high          = replay_high - high_before;
    if (hits_after - hits_before != 32'(snoops_played - misses))
      fail($sformatf("%s shifted by %0d: SNOOP_HITS grew by %0d for %0d snoops, %0d of them misses", name, shift,
                     hits_after - hits_before, snoops_played, misses));
    if (low == high && replays_after - replays_before != 32'(low))
      fail($sformatf("%s shifted by %0d: REPLAYS grew by %0d, the host saw %0d replays", name, shift,
                     replays_after - replays_before, low));
    else if (replays_after - replays_before < 32'(low) || replays_after - replays_before > 32'(high))
      fail($sformatf("%s shifted by %0d: REPLAYS grew by %0d, outside %0d to %0d", name, shift,
                     replays_after - replays_before, low, high));
    if (low == high) exact_plays++;
    $display("counted %s shifted by %0d: snoops %0d (SNOOPS %0d, misses %0d) hits %0d replays %0d (host %0d to %0d)",
             name, shift, snoops_played, snoops_counted_after - snoops_counted_before, misses, hits_after - hits_before,
             replays_after - replays_before, low, high);
  endtask

  // ==========================================================================
  // Run: protocol model counterexamples
  // ==========================================================================
  task automatic test_counterexamples();
    string names [11];
    int    anchored;
    int    misses;
    int    relocation;
    names = '{"r1_snoop_between_go_and_fill", "case1_snoop_with_go", "case2_snoop_owned_without_token",
              "case3_replay_waits_for_fill", "r2_snoop_at_dirtyevict", "r3_beat_at_release",
              "new_line_byte_valid", "snoop_waits_for_fill", "snoop_misses_back_to_back",
              "snoop_at_token_pass", "forward_at_append"};
    watchdog_limit = 60000;
    power_on();
    $display("traffic cases from %s", cases_folder());

    // every file, its anchored snoops moved by -2 to +2 cycles, each pass at fresh addresses;
    // SNOOP_HITS and REPLAYS of each pass checked exactly where the traffic gives them
    relocation = 0;
    foreach (names[i]) begin
      for (int shift = -2; shift <= 2; shift++) begin
        relocation++;
        play_counted(names[i], shift, 30'(relocation) << 20, anchored);
        if (anchored == 0) break;
      end
    end
    $display("counted plays: REPLAYS exact in %0d", exact_plays);
    check_counters("model traffic");

    // nominal plays against the reference model
    agent_writes = 0;
    foreach (names[i]) begin
      bit [31:0] start_counts [COUNTER_REGISTERS];
      relocation++;
      read_counters(names[i], start_counts);
      play_traffic(names[i], 0, 30'(relocation) << 20, anchored, misses);
      check_reference(names[i], 30'(relocation) << 20, start_counts);
    end
    agent_writes = 1;

    // R1, R2 and R3 at other fill leads and with other agents' writes
    round_trip       = 20;
    evict_round_trip = 20;
    fill_lead        = 0;
    for (int offset = 0; offset <= 4; offset++) snoop_case(offset, 0, 1, 0, 1);
    for (int offset = 0; offset <= 10; offset++) snoop_case(offset, 2, 0, 0, 1);
    for (int offset = -1; offset <= 8; offset++) release_case(offset, 0);

    drain_and_check("counterexamples");
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================
  initial begin
    int seed;
    int value;
    if ($value$plusargs("test=%s", test_name)) begin end
    if ($test$plusargs("trace")) trace = 1;
    if ($value$plusargs("seed=%d", seed)) random_state = mix64(64'(seed) + 64'h1234);
    if ($value$plusargs("round_trip=%d", value)) begin
      round_trip       = value;
      evict_round_trip = value;
    end
    @(ticked);
    case (test_name)
      "workload":        test_workload();
      "partial":         test_partial();
      "half_lines":      test_half_lines();
      "latency":         test_latency();
      "snoops": begin
        test_snoops();
        test_snoop_releases();
        test_snoop_writeback();
      end
      "hazards":         test_hazards();
      "credits":         test_credits();
      "registers":       test_registers();
      "resets": begin
        test_resets();
        test_enable_reset();
      end
      "random":          test_random();
      "counterexamples": test_counterexamples();
      "enable_reset":    test_enable_reset();
      "snoop_releases":  test_snoop_releases();
      "snoop_writeback": test_snoop_writeback();
`ifdef SNOOPS_DEPOSIT
      "snoops_wrap":     test_snoops_wrap();
`endif
      default:           fail($sformatf("unknown test %s", test_name));
    endcase
    cycles(4);
    $display("run %s: %0d cycles", test_name, edge_count);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", failures);
    $finish;
  end

endmodule
