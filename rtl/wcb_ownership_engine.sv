// ----------------------------------------------------------------------------
// wcb_ownership_engine.sv    Requests, host responses, release and write-back
// ----------------------------------------------------------------------------

module wcb_ownership_engine
  import wcb_pkg::*;
#(
  parameter  int SETS_PER_BANK = 8,
  localparam int SET_BITS      = $clog2(SETS_PER_BANK),
  localparam int TAG_BITS      = 29 - SET_BITS,
  localparam int BANK_ENTRIES  = SETS_PER_BANK * WAYS,
  localparam int ENTRIES       = BANKS * BANK_ENTRIES,
  localparam int ENTRY_BITS    = SET_BITS + WAY_BITS
) (
  input  logic                                  clock,
  input  logic                                  reset_n,

  // Entry status of both banks, bank 1 in the upper half
  input  logic [ENTRIES-1:0]                    request_candidate,
  input  logic [ENTRIES-1:0]                    evict_candidate,
  input  logic [ENTRIES-1:0]                    release_candidate,
  input  logic [ENTRIES-1:0]                    send_candidate,
  input  logic [ENTRIES-1:0]                    entry_full,
  input  logic [ENTRIES-1:0]                    entry_drain,
  input  logic [ENTRIES-1:0][TAG_BITS-1:0]      entry_tag,
  input  logic [ENTRIES-1:0][STREAM_BITS-1:0]   entry_stream,
  input  logic [ENTRIES-1:0][UQID_BITS-1:0]     entry_uqid,

  // Other users of the line table and the data channel
  input  logic                                  snoop_waiting,
  input  logic                                  snoop_bank,
  input  logic [SET_BITS-1:0]                   snoop_set,
  input  logic [BANKS-1:0]                      snoop_match,
  input  logic [BANKS-1:0][WAY_BITS-1:0]        snoop_way,
  input  logic                                  snoop_forward,
  input  logic                                  data_credit_available,

  // Selections
  output logic [ENTRIES-1:0]                    request_select,
  output logic [ENTRIES-1:0]                    evict_select,
  output logic [ENTRIES-1:0]                    release_select,
  output logic [ENTRIES-1:0]                    send_select,

  // Release to the order tracker
  output logic                                  release_valid,
  output logic [ENTRY_BITS:0]                   release_entry,
  output logic [STREAM_BITS-1:0]                release_stream,

  // Write-back to the egress
  output logic                                  send_valid,
  output logic                                  send_bank,
  output logic [ENTRY_BITS-1:0]                 send_entry,
  output logic [UQID_BITS-1:0]                  send_uqid,
  output logic                                  send_bogus,

  // Host responses to the line tables
  output logic [BANKS-1:0]                      response_valid,
  output logic                                  response_write_pull,
  output logic [ENTRY_BITS-1:0]                 response_entry,
  output logic [UQID_BITS-1:0]                  response_uqid,
  input  logic [BANKS-1:0]                      response_accepted,

  // Host response channel
  input  logic                                  h2d_rsp_valid,
  input  logic [1:0]                            h2d_rsp_opcode,
  input  logic [CQID_BITS-1:0]                  h2d_rsp_cqid,
  input  logic [UQID_BITS-1:0]                  h2d_rsp_uqid,
  output logic                                  h2d_rsp_credit,

  // Request channel
  output logic                                  d2h_req_valid,
  output logic [1:0]                            d2h_req_opcode,
  output logic [ADDRESS_BITS-1:0]               d2h_req_address,
  output logic [CQID_BITS-1:0]                  d2h_req_cqid,
  input  logic                                  d2h_req_credit,

  // Events and errors
  output logic                                  request_rdown_sent,
  output logic                                  request_itomwr_sent,
  output logic                                  request_dirtyevict_sent,
  output logic                                  line_retired,
  output logic                                  response_error,
  output logic [3:0]                            response_error_code,
  output logic [CQID_BITS-1:0]                  response_error_cqid,
  output logic                                  credit_overflow
);

  localparam int RESPONSE_DEPTH = 4;

  // Request pick and send
  logic                       credit_available;
  logic [ENTRIES-1:0]         picked_decode;
  logic [ENTRIES-1:0]         ownership_ready;
  logic [ENTRIES-1:0]         evict_ready;
  logic                       ownership_any;
  logic                       evict_any;
  logic [ENTRY_BITS:0]        ownership_lowest;
  logic [ENTRY_BITS:0]        evict_lowest;
  logic                       picked_valid;
  logic                       picked_evict;
  logic [ENTRY_BITS:0]        picked_entry;
  logic                       picked_still;
  logic                       request_fire;
  logic [ENTRIES-1:0]         request_onehot;
  logic [1:0]                 request_opcode;
  logic [INDEX_BITS-1:0]      request_index;
  logic [CQID_BITS-1:0]       request_cqid;
  logic [CREDIT_BITS-1:0]     request_credits;
  logic                       credits_full;
  logic [CREDIT_BITS-1:0]     credits_kept;
  logic [CREDIT_BITS-1:0]     credits_taken;
  logic                       port_credit;

  // Release pick and apply
  logic [ENTRIES-1:0]         release_decode;
  logic [ENTRIES-1:0]         release_ready;
  logic                       release_picked_valid;
  logic [ENTRY_BITS:0]        release_picked_entry;
  logic                       release_snooped;
  logic                       release_fire;

  // Write-back
  logic [ENTRIES-1:0]         send_lowest;
  logic [ENTRIES-1:0]         send_onehot;
  logic [ENTRY_BITS:0]        send_index;

  // Host responses
  logic                       port_valid;
  logic [1:0]                 port_opcode;
  logic [CQID_BITS-1:0]       port_cqid;
  logic [UQID_BITS-1:0]       port_uqid;
  logic                       port_reserved;
  logic                       port_cqid_exists;
  logic [2:0]                 credits_owed;
  logic                       credit_next;

  // ----------------------------------------------------------------------------
  // Request pick (stage M)
  // ----------------------------------------------------------------------------
  // The request is picked one cycle ahead from registered state and sent in
  // O. A line allocated in T is picked in M and sent in O, where its opcode
  // sees its own merged mask and that of the next beat, now in M. The entry
  // being sent now is left out, as its requested bit is not yet set.
  assign credit_available = request_credits != '0;
  assign picked_decode    = ENTRIES'(entry_onehot(7'(picked_entry))) & {ENTRIES{picked_valid}};
  assign ownership_ready  = request_candidate & ~(picked_decode & {ENTRIES{credit_available}});
  assign evict_ready      = evict_candidate & ~(picked_decode & {ENTRIES{credit_available}});
  assign ownership_any    = |ownership_ready;
  assign evict_any        = |evict_ready;

  // Both classes are encoded in parallel, so the class choice stays off the
  // path through the priority chain. Ownership requests go first.
  assign ownership_lowest = (ENTRY_BITS + 1)'(onehot_index(lowest_request(128'(ownership_ready))));
  assign evict_lowest     = (ENTRY_BITS + 1)'(onehot_index(lowest_request(128'(evict_ready))));

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      picked_valid <= 1'b0;
      picked_evict <= 1'b0;
    end else begin
      picked_valid <= ownership_any || evict_any;
      picked_evict <= !ownership_any;
    end
  end

  always_ff @(posedge clock) begin
    picked_entry <= ownership_any ? ownership_lowest : evict_lowest;
  end

  // ----------------------------------------------------------------------------
  // Request send (stage O)
  // ----------------------------------------------------------------------------
  // A snoop can forward a released line after its DirtyEvict was picked, so
  // the pick is checked against the current state before it is sent.
  assign picked_still   = |(picked_decode & (picked_evict ? evict_candidate : request_candidate));
  assign request_fire   = picked_still && credit_available;
  assign request_onehot = picked_decode & {ENTRIES{request_fire}};
  assign request_select = picked_evict ? '0 : request_onehot;
  assign evict_select   = picked_evict ? request_onehot : '0;

  // The full flag of the line table already counts a beat to the line in M.
  always_comb begin
    if (picked_evict) begin
      request_opcode = REQUEST_DIRTYEVICT;
    end else if (entry_full[picked_entry]) begin
      request_opcode = REQUEST_ITOMWR;
    end else begin
      request_opcode = REQUEST_RDOWN;
    end
  end

  // Entry {bank, set, way} to index {set, bank} and CQID {bank, set, way}
  assign request_index = INDEX_BITS'({picked_entry[ENTRY_BITS-1:WAY_BITS], picked_entry[ENTRY_BITS]});
  assign request_cqid  = {picked_entry[ENTRY_BITS], (CQID_BITS - 1 - WAY_BITS)'(picked_entry[ENTRY_BITS-1:WAY_BITS]),
                          picked_entry[WAY_BITS-1:0]};

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      d2h_req_valid   <= 1'b0;
      d2h_req_opcode  <= '0;
      d2h_req_address <= '0;
      d2h_req_cqid    <= '0;
    end else begin
      d2h_req_valid   <= request_fire;
      d2h_req_opcode  <= request_fire ? request_opcode : '0;
      d2h_req_address <= request_fire ? line_address(WIDE_TAG_BITS'(entry_tag[picked_entry]), request_index, SET_BITS) : '0;
      d2h_req_cqid    <= request_fire ? request_cqid : '0;
    end
  end

  assign request_rdown_sent      = request_fire && request_opcode == REQUEST_RDOWN;
  assign request_itomwr_sent     = request_fire && request_opcode == REQUEST_ITOMWR;
  assign request_dirtyevict_sent = request_fire && request_opcode == REQUEST_DIRTYEVICT;

  // ----------------------------------------------------------------------------
  // Request credits
  // ----------------------------------------------------------------------------
  // Both next values are formed from registers, so the late fire only picks
  // one of them.
  assign credits_full    = port_credit && &request_credits;
  assign credit_overflow = credits_full && !request_fire;
  assign credits_kept    = credits_full ? request_credits : request_credits + CREDIT_BITS'(port_credit);
  assign credits_taken   = request_credits + CREDIT_BITS'(port_credit) - CREDIT_BITS'(1);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      port_credit     <= 1'b0;
      request_credits <= '0;
    end else begin
      port_credit     <= d2h_req_credit;
      request_credits <= request_fire ? credits_taken : credits_kept;
    end
  end

  // ----------------------------------------------------------------------------
  // Release
  // ----------------------------------------------------------------------------
  // The release is picked one cycle ahead as well, and the line picked now is
  // not picked again in the next cycle. A snoop wins over the release of its
  // own line: while the snoop at the head of the queue looks up the picked
  // line, that line is not released, so the snoop sees it owned and forwards
  // it itself. Releases of other lines go on beside the snoop.
  assign release_decode = ENTRIES'(entry_onehot(7'(release_picked_entry))) & {ENTRIES{release_picked_valid}};

  assign release_ready = release_candidate & ~release_decode;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      release_picked_valid <= 1'b0;
    end else begin
      release_picked_valid <= |release_ready;
    end
  end

  always_ff @(posedge clock) begin
    release_picked_entry <= (ENTRY_BITS + 1)'(onehot_index(lowest_request(128'(release_ready))));
  end

  assign release_snooped = snoop_waiting
                           && release_picked_entry[ENTRY_BITS:WAY_BITS] == {snoop_bank, snoop_set}
                           && snoop_match[snoop_bank]
                           && snoop_way[snoop_bank] == release_picked_entry[WAY_BITS-1:0];
  assign release_fire   = !release_snooped && |(release_decode & release_candidate);
  assign release_select = release_decode & {ENTRIES{release_fire}};
  assign release_valid  = release_fire;
  assign release_entry  = release_picked_entry;
  assign release_stream = entry_stream[release_picked_entry];

  // ----------------------------------------------------------------------------
  // Write-back and drain data
  // ----------------------------------------------------------------------------
  // The entry retires when its data read is scheduled. Release was at least
  // one cycle earlier, so every beat merged before the release has written.
  // Forwarded data goes first, so the write-back waits only in a cycle in
  // which a snoop forwards; a snoop that answers RspIHitI does not stop it.
  // The forward is known late, so it gates only the retirement and the valid.
  // The egress takes the forward's entry and UQID in that cycle, so the
  // write-back's fields are formed without it.
  assign send_lowest = data_credit_available ? ENTRIES'(lowest_request(128'(send_candidate))) : '0;
  assign send_onehot = snoop_forward ? '0 : send_lowest;

  assign send_select = send_onehot;
  assign send_valid  = |send_onehot;
  assign send_index  = (ENTRY_BITS + 1)'(onehot_index(128'(send_lowest)));
  assign send_bank   = send_index[ENTRY_BITS];
  assign send_entry  = send_index[ENTRY_BITS-1:0];

  always_comb begin
    send_uqid  = '0;
    send_bogus = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      send_uqid  = send_uqid | (entry_uqid[e] & {UQID_BITS{send_lowest[e]}});
      send_bogus = send_bogus | (entry_drain[e] & send_lowest[e]);
    end
  end

  assign line_retired = send_valid;

  // ----------------------------------------------------------------------------
  // Host responses
  // ----------------------------------------------------------------------------
  // A response is applied in the cycle after its port register, ahead of the
  // lookup of any snoop sampled at the same edge.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= h2d_rsp_valid;
    end
  end

  always_ff @(posedge clock) begin
    port_opcode <= h2d_rsp_opcode;
    port_cqid   <= h2d_rsp_cqid;
    port_uqid   <= h2d_rsp_uqid;
  end

  assign port_reserved    = port_opcode[1];
  assign port_cqid_exists = int'(port_cqid[CQID_BITS-2:WAY_BITS]) < SETS_PER_BANK;

  assign response_valid[0]   = port_valid && !port_reserved && port_cqid_exists && !port_cqid[CQID_BITS-1];
  assign response_valid[1]   = port_valid && !port_reserved && port_cqid_exists && port_cqid[CQID_BITS-1];
  assign response_write_pull = port_opcode == HOST_GO_WRITE_PULL;
  assign response_entry      = port_cqid[ENTRY_BITS-1:0];
  assign response_uqid       = port_uqid;

  always_comb begin
    response_error      = port_valid && !(|response_accepted);
    response_error_cqid = port_cqid;
    if (port_reserved) begin
      response_error_code = ERROR_RESERVED_OPCODE;
    end else if (port_opcode == HOST_GO) begin
      response_error_code = ERROR_GO;
    end else begin
      response_error_code = ERROR_GO_WRITE_PULL;
    end
  end

  // The reset value returns the response depth once the core leaves reset.
  assign credit_next = credits_owed != 3'd0 || port_valid;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      credits_owed   <= 3'(RESPONSE_DEPTH);
      h2d_rsp_credit <= 1'b0;
    end else begin
      credits_owed   <= credits_owed + 3'(port_valid) - 3'(credit_next);
      h2d_rsp_credit <= credit_next;
    end
  end

  // ----------------------------------------------------------------------------
  // Reset check
  // ----------------------------------------------------------------------------
  // When the core reset is released, every register above that it clears holds its
  // reset value. The synchroniser's output rises at time zero, before any clock
  // edge, which is its start and not a release. Synthesis reads no assertions,
  // so this is for simulation only.
  reset_picked_valid: assert property (@(posedge reset_n) $time == 0 || picked_valid == 1'b0);
  reset_picked_evict: assert property (@(posedge reset_n) $time == 0 || picked_evict == 1'b0);
  reset_d2h_req_valid: assert property (@(posedge reset_n) $time == 0 || d2h_req_valid == 1'b0);
  reset_d2h_req_opcode: assert property (@(posedge reset_n) $time == 0 || d2h_req_opcode == '0);
  reset_d2h_req_address: assert property (@(posedge reset_n) $time == 0 || d2h_req_address == '0);
  reset_d2h_req_cqid: assert property (@(posedge reset_n) $time == 0 || d2h_req_cqid == '0);
  reset_port_credit: assert property (@(posedge reset_n) $time == 0 || port_credit == 1'b0);
  reset_request_credits: assert property (@(posedge reset_n) $time == 0 || request_credits == '0);
  reset_release_picked_valid: assert property (@(posedge reset_n) $time == 0 || release_picked_valid == 1'b0);
  reset_port_valid: assert property (@(posedge reset_n) $time == 0 || port_valid == 1'b0);
  reset_credits_owed: assert property (@(posedge reset_n) $time == 0 || credits_owed == 3'(RESPONSE_DEPTH));
  reset_h2d_rsp_credit: assert property (@(posedge reset_n) $time == 0 || h2d_rsp_credit == 1'b0);

endmodule
