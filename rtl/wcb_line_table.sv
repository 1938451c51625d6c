// ----------------------------------------------------------------------------
// wcb_line_table.sv    Tags and entry state of one bank
// ----------------------------------------------------------------------------

module wcb_line_table
  import wcb_pkg::*;
#(
  parameter  int SETS_PER_BANK = 8,
  localparam int SET_BITS      = $clog2(SETS_PER_BANK),
  localparam int TAG_BITS      = 29 - SET_BITS,
  localparam int ENTRIES       = SETS_PER_BANK * WAYS,
  localparam int ENTRY_BITS    = SET_BITS + WAY_BITS
) (
  input  logic                                clock,
  input  logic                                reset_n,

  // Stream port
  input  logic [SET_BITS-1:0]                 stream_set,
  input  logic [TAG_BITS-1:0]                 stream_tag,
  input  logic [STREAM_BITS-1:0]              stream_id,
  output logic                                stream_merge,
  output logic                                stream_free,
  output logic [WAY_BITS-1:0]                 stream_way,
  input  logic                                allocate,

  // Snoop port
  input  logic [SET_BITS-1:0]                 snoop_set,
  input  logic [TAG_BITS-1:0]                 snoop_tag,
  output logic                                snoop_match,
  output logic [WAY_BITS-1:0]                 snoop_way,
  output logic [2:0]                          snoop_state,
  output logic                                snoop_token,
  output logic                                snoop_fill_pending,
  output logic [STREAM_BITS-1:0]              snoop_stream,
  input  logic                                snoop_replay,
  input  logic                                snoop_forward,
  output logic                                snoop_retired,

  // Fill at T
  input  logic                                fill_valid,
  input  logic [ENTRY_BITS-1:0]               fill_entry,
  output logic                                fill_expected,
  output logic                                fill_merge,

  // Full line seen in M
  input  logic                                full_valid,
  input  logic [ENTRY_BITS-1:0]               full_entry,

  // Ownership engine
  input  logic [ENTRIES-1:0]                  request_select,
  input  logic [ENTRIES-1:0]                  evict_select,
  input  logic [ENTRIES-1:0]                  release_select,
  input  logic [ENTRIES-1:0]                  send_select,
  input  logic                                response_valid,
  input  logic                                response_write_pull,
  input  logic [ENTRY_BITS-1:0]               response_entry,
  input  logic [UQID_BITS-1:0]                response_uqid,
  output logic                                response_accepted,

  // Order tokens
  input  logic [ENTRIES-1:0]                  token,

  // Entry status
  output logic [ENTRIES-1:0]                  entry_valid,
  output logic [ENTRIES-1:0]                  request_candidate,
  output logic [ENTRIES-1:0]                  evict_candidate,
  output logic [ENTRIES-1:0]                  release_candidate,
  output logic [ENTRIES-1:0]                  send_candidate,
  output logic [ENTRIES-1:0]                  entry_full,
  output logic [ENTRIES-1:0]                  entry_drain,
  output logic [ENTRIES-1:0][TAG_BITS-1:0]    entry_tag,
  output logic [ENTRIES-1:0][STREAM_BITS-1:0] entry_stream,
  output logic [ENTRIES-1:0][UQID_BITS-1:0]   entry_uqid
);

  // Entry fields
  logic [ENTRIES-1:0][2:0]             state;
  logic [ENTRIES-1:0][TAG_BITS-1:0]    tag;
  logic [ENTRIES-1:0][STREAM_BITS-1:0] stream;
  logic [ENTRIES-1:0][UQID_BITS-1:0]   uqid;
  logic [ENTRIES-1:0]                  requested;
  logic [ENTRIES-1:0]                  rdown;
  logic [ENTRIES-1:0]                  fill_pending;
  logic [ENTRIES-1:0]                  pulled;
  logic [ENTRIES-1:0]                  full;

  logic [ENTRIES-1:0][2:0]             next_state;
  logic [ENTRIES-1:0][TAG_BITS-1:0]    next_tag;
  logic [ENTRIES-1:0][STREAM_BITS-1:0] next_stream;
  logic [ENTRIES-1:0][UQID_BITS-1:0]   next_uqid;
  logic [ENTRIES-1:0]                  next_requested;
  logic [ENTRIES-1:0]                  next_rdown;
  logic [ENTRIES-1:0]                  next_fill_pending;
  logic [ENTRIES-1:0]                  next_pulled;
  logic [ENTRIES-1:0]                  next_full;

  // Lookup
  logic [WAYS-1:0]                     stream_way_valid;
  logic [WAYS-1:0]                     stream_way_match;
  logic [WAYS-1:0]                     stream_way_merge;
  logic [WAYS-1:0]                     stream_way_free;
  logic [WAYS-1:0]                     snoop_way_match;
  logic [ENTRIES-1:0]                  snoop_hit;
  logic [WAYS-1:0][2:0]                way_state;
  logic [WAYS-1:0]                     way_token;
  logic [WAYS-1:0]                     way_fill_pending;
  logic [WAYS-1:0][STREAM_BITS-1:0]    way_stream;
  logic [WAYS-1:0]                     way_drain;
  logic                                snoop_drain;

  // Decoded events
  logic [ENTRIES-1:0]                  allocate_hit;
  logic [ENTRIES-1:0]                  fill_hit;
  logic [ENTRIES-1:0]                  full_hit;
  logic [ENTRIES-1:0]                  response_hit;
  logic [ENTRIES-1:0]                  replay_hit;
  logic [ENTRIES-1:0]                  forward_hit;
  logic [ENTRIES-1:0]                  go_expected;
  logic [ENTRIES-1:0]                  pull_expected;
  logic [ENTRIES-1:0]                  response_apply;
  logic [ENTRIES-1:0]                  drain_after_forward;

  // ----------------------------------------------------------------------------
  // Stream lookup
  // ----------------------------------------------------------------------------
  // Every entry compares its tag, and the set then picks its four ways. This
  // keeps the set decode in parallel with the compare, off the loop path. A
  // line being released in this cycle is closed to the beat already.
  always_comb begin
    logic [SETS_PER_BANK-1:0] set_select;
    logic [ENTRIES-1:0]       entry_match;
    logic [ENTRIES-1:0]       entry_merge;
    set_select = '0;
    set_select[stream_set] = 1'b1;
    for (int e = 0; e < ENTRIES; e++) begin
      entry_match[e] = state[e] != STATE_INVALID && tag[e] == stream_tag;
      entry_merge[e] = entry_match[e]
                       && (state[e] == STATE_OPEN || state[e] == STATE_OWNED)
                       && stream[e] == stream_id
                       && !release_select[e];
    end
    stream_way_valid = '0;
    stream_way_match = '0;
    stream_way_merge = '0;
    for (int s = 0; s < SETS_PER_BANK; s++) begin
      for (int w = 0; w < WAYS; w++) begin
        stream_way_valid[w] = stream_way_valid[w] | (set_select[s] & (state[s * WAYS + w] != STATE_INVALID));
        stream_way_match[w] = stream_way_match[w] | (set_select[s] & entry_match[s * WAYS + w]);
        stream_way_merge[w] = stream_way_merge[w] | (set_select[s] & entry_merge[s * WAYS + w]);
      end
    end
  end

  // Lowest free way
  assign stream_way_free[0] = !stream_way_valid[0];
  assign stream_way_free[1] = !stream_way_valid[1] && stream_way_valid[0];
  assign stream_way_free[2] = !stream_way_valid[2] && &stream_way_valid[1:0];
  assign stream_way_free[3] = !stream_way_valid[3] && &stream_way_valid[2:0];

  assign stream_merge = |stream_way_merge;
  assign stream_free  = !(|stream_way_match) && !(&stream_way_valid);

  assign stream_way = way_index((|stream_way_match) ? stream_way_match : stream_way_free);

  // ----------------------------------------------------------------------------
  // Snoop lookup
  // ----------------------------------------------------------------------------
  // The fields of each way are picked by the set in parallel with the compare,
  // so the match only selects among four ways at the end.
  always_comb begin
    logic [SETS_PER_BANK-1:0] set_select;
    set_select = '0;
    set_select[snoop_set] = 1'b1;
    for (int e = 0; e < ENTRIES; e++) begin
      snoop_hit[e] = set_select[e / WAYS] && state[e] != STATE_INVALID && tag[e] == snoop_tag;
    end
    snoop_way_match   = '0;
    way_state         = '0;
    way_token         = '0;
    way_fill_pending  = '0;
    way_stream        = '0;
    way_drain         = '0;
    for (int s = 0; s < SETS_PER_BANK; s++) begin
      for (int w = 0; w < WAYS; w++) begin
        snoop_way_match[w]  = snoop_way_match[w] | snoop_hit[s * WAYS + w];
        way_state[w]        = way_state[w] | (state[s * WAYS + w] & {3{set_select[s]}});
        way_token[w]        = way_token[w] | (token[s * WAYS + w] & set_select[s]);
        way_fill_pending[w] = way_fill_pending[w] | (fill_pending[s * WAYS + w] & set_select[s]);
        way_stream[w]       = way_stream[w] | (stream[s * WAYS + w] & {STREAM_BITS{set_select[s]}});
        way_drain[w]        = way_drain[w] | (drain_after_forward[s * WAYS + w] & set_select[s]);
      end
    end
  end

  always_comb begin
    snoop_state        = '0;
    snoop_token        = 1'b0;
    snoop_fill_pending = 1'b0;
    snoop_stream       = '0;
    snoop_drain        = 1'b0;
    for (int w = 0; w < WAYS; w++) begin
      snoop_state        = snoop_state | (way_state[w] & {3{snoop_way_match[w]}});
      snoop_token        = snoop_token | (way_token[w] & snoop_way_match[w]);
      snoop_fill_pending = snoop_fill_pending | (way_fill_pending[w] & snoop_way_match[w]);
      snoop_stream       = snoop_stream | (way_stream[w] & {STREAM_BITS{snoop_way_match[w]}});
      snoop_drain        = snoop_drain | (way_drain[w] & snoop_way_match[w]);
    end
  end

  assign snoop_match   = |snoop_way_match;
  assign snoop_way     = way_index(snoop_way_match);
  assign snoop_retired = snoop_forward && !snoop_drain;

  // ----------------------------------------------------------------------------
  // Decode
  // ----------------------------------------------------------------------------
  always_comb begin
    logic [ENTRIES-1:0] allocate_decode;
    logic [ENTRIES-1:0] fill_decode;
    logic [ENTRIES-1:0] full_decode;
    logic [ENTRIES-1:0] response_decode;
    allocate_decode = ENTRIES'(entry_decode(WORD_BITS'({stream_set, stream_way})));
    fill_decode     = ENTRIES'(entry_decode(WORD_BITS'(fill_entry)));
    full_decode     = ENTRIES'(entry_decode(WORD_BITS'(full_entry)));
    response_decode = ENTRIES'(entry_decode(WORD_BITS'(response_entry)));
    allocate_hit    = allocate_decode & {ENTRIES{allocate}};
    fill_hit        = fill_decode & {ENTRIES{fill_valid}};
    full_hit        = full_decode & {ENTRIES{full_valid}};
    response_hit    = response_decode & {ENTRIES{response_valid}};
    replay_hit      = snoop_hit & {ENTRIES{snoop_replay}};
    forward_hit     = snoop_hit & {ENTRIES{snoop_forward}};
  end

  // Host responses
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      go_expected[e]   = state[e] == STATE_OPEN && requested[e] && rdown[e];
      pull_expected[e] = (state[e] == STATE_OPEN && requested[e] && !rdown[e])
                         || (state[e] == STATE_RELEASED && rdown[e] && requested[e] && !pulled[e])
                         || (state[e] == STATE_DRAIN && !pulled[e]);
      response_apply[e] = response_hit[e] && (response_write_pull ? pull_expected[e] : go_expected[e]);
    end
  end

  assign response_accepted = |response_apply;

  // Fills. A fill for a line that has returned to open, or is returning in
  // this cycle, is dropped.
  assign fill_expected = |(fill_hit & fill_pending);

  always_comb begin
    logic fill_current;
    fill_current = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (fill_hit[e] && fill_pending[e] && (state[e] == STATE_OWNED || (state[e] == STATE_OPEN && requested[e]))) begin
        fill_current = 1'b1;
      end
    end
    fill_merge = fill_current && !(snoop_replay && |(fill_hit & snoop_hit));
  end

  // A forwarded line drains when a GO_WritePull is owed to it, because its
  // DirtyEvict is out or selected in this same cycle.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      drain_after_forward[e] = pulled[e]
                               || (state[e] == STATE_RELEASED && rdown[e] && (requested[e] || evict_select[e]));
    end
  end

  // ----------------------------------------------------------------------------
  // Next state
  // ----------------------------------------------------------------------------
  // Events meet on one entry only where their fields do not clash or where the
  // later one below must win. A request sets fill pending after an unexpected
  // fill clears it, and a forward that meets a DirtyEvict or GO_WritePull in
  // the same cycle drains.
  always_comb begin
    next_state        = state;
    next_tag          = tag;
    next_stream       = stream;
    next_uqid         = uqid;
    next_requested    = requested;
    next_rdown        = rdown;
    next_fill_pending = fill_pending;
    next_pulled       = pulled;
    next_full         = full;

    for (int e = 0; e < ENTRIES; e++) begin
      // merge stage
      if (full_hit[e]) begin
        next_full[e] = 1'b1;
      end

      if (fill_hit[e]) begin
        next_fill_pending[e] = 1'b0;
      end

      // requests
      if (request_select[e]) begin
        next_requested[e]    = 1'b1;
        next_rdown[e]        = !entry_full[e];
        next_fill_pending[e] = !entry_full[e];
      end

      if (evict_select[e]) begin
        next_requested[e] = 1'b1;
      end

      // host responses
      if (response_apply[e]) begin
        if (state[e] == STATE_OPEN) begin
          next_state[e] = STATE_OWNED;
        end
        if (response_write_pull) begin
          next_pulled[e] = 1'b1;
          next_uqid[e]   = response_uqid;
        end
      end

      // release and retirement
      if (release_select[e]) begin
        next_state[e] = STATE_RELEASED;
        if (rdown[e]) begin
          next_requested[e] = 1'b0;
        end
      end

      if (send_select[e]) begin
        next_state[e] = STATE_INVALID;
      end

      // snoop
      if (replay_hit[e]) begin
        next_state[e]     = STATE_OPEN;
        next_requested[e] = 1'b0;
        next_pulled[e]    = 1'b0;
      end

      if (forward_hit[e]) begin
        next_state[e] = drain_after_forward[e] ? STATE_DRAIN : STATE_INVALID;
      end

      // allocation
      if (allocate_hit[e]) begin
        next_state[e]        = STATE_OPEN;
        next_tag[e]          = stream_tag;
        next_stream[e]       = stream_id;
        next_requested[e]    = 1'b0;
        next_rdown[e]        = 1'b0;
        next_fill_pending[e] = 1'b0;
        next_pulled[e]       = 1'b0;
        next_full[e]         = 1'b0;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      state        <= '0;
      requested    <= '0;
      rdown        <= '0;
      fill_pending <= '0;
      pulled       <= '0;
      full         <= '0;
    end else begin
      state        <= next_state;
      requested    <= next_requested;
      rdown        <= next_rdown;
      fill_pending <= next_fill_pending;
      pulled       <= next_pulled;
      full         <= next_full;
    end
  end

  always_ff @(posedge clock) begin
    tag    <= next_tag;
    stream <= next_stream;
    uqid   <= next_uqid;
  end

  // ----------------------------------------------------------------------------
  // Status
  // ----------------------------------------------------------------------------
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_valid[e]       = state[e] != STATE_INVALID;
      request_candidate[e] = state[e] == STATE_OPEN && !requested[e] && !fill_pending[e];
      evict_candidate[e]   = state[e] == STATE_RELEASED && rdown[e] && !requested[e];
      release_candidate[e] = state[e] == STATE_OWNED && !fill_pending[e] && token[e];
      send_candidate[e]    = (state[e] == STATE_RELEASED || state[e] == STATE_DRAIN) && pulled[e];
      entry_drain[e]       = state[e] == STATE_DRAIN;
    end
  end

  // Full counts the beat to the same line that is in M in this cycle.
  assign entry_full   = full | full_hit;
  assign entry_tag    = tag;
  assign entry_stream = stream;
  assign entry_uqid   = uqid;

  // ----------------------------------------------------------------------------
  // Reset check
  // ----------------------------------------------------------------------------
  // When the core reset is released, every register above that it clears holds its
  // reset value. The synchroniser's output rises at time zero, before any clock
  // edge, which is its start and not a release. Synthesis reads no assertions,
  // so this is for simulation only.
  reset_state: assert property (@(posedge reset_n) $time == 0 || state == '0);
  reset_requested: assert property (@(posedge reset_n) $time == 0 || requested == '0);
  reset_rdown: assert property (@(posedge reset_n) $time == 0 || rdown == '0);
  reset_fill_pending: assert property (@(posedge reset_n) $time == 0 || fill_pending == '0);
  reset_pulled: assert property (@(posedge reset_n) $time == 0 || pulled == '0);
  reset_full: assert property (@(posedge reset_n) $time == 0 || full == '0);

endmodule
