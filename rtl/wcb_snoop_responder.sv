// ----------------------------------------------------------------------------
// wcb_snoop_responder.sv    Snoop queue, lookup decision and responses
// ----------------------------------------------------------------------------

module wcb_snoop_responder
  import wcb_pkg::*;
#(
  parameter  int SETS_PER_BANK = 8,
  localparam int SET_BITS      = $clog2(SETS_PER_BANK),
  localparam int TAG_BITS      = 29 - SET_BITS,
  localparam int ENTRY_BITS    = SET_BITS + WAY_BITS
) (
  input  logic                                clock,
  input  logic                                reset_n,

  // Host snoop channel
  input  logic                                h2d_snp_valid,
  input  logic [ADDRESS_BITS-1:0]             h2d_snp_address,
  input  logic [UQID_BITS-1:0]                h2d_snp_uqid,
  output logic                                h2d_snp_credit,

  // Snoop response channel
  output logic                                d2h_rsp_valid,
  output logic                                d2h_rsp_opcode,
  output logic [UQID_BITS-1:0]                d2h_rsp_uqid,
  input  logic                                d2h_rsp_credit,

  // Lookup in the bank of the head snoop
  input  logic [1:0]                          pass_valid,
  input  logic [1:0][ENTRY_BITS:0]            pass_entry,
  output logic                                lookup_waiting,
  output logic                                lookup_active,
  output logic                                lookup_bank,
  output logic [SET_BITS-1:0]                 lookup_set,
  output logic [TAG_BITS-1:0]                 lookup_tag,
  input  logic [BANKS-1:0]                    bank_match,
  input  logic [BANKS-1:0][WAY_BITS-1:0]      bank_way,
  input  logic [BANKS-1:0][2:0]               bank_state,
  input  logic [BANKS-1:0]                    bank_token,
  input  logic [BANKS-1:0]                    bank_fill_pending,
  input  logic [BANKS-1:0][STREAM_BITS-1:0]   bank_stream,
  input  logic [BANKS-1:0]                    bank_retired,
  output logic                                replay,
  output logic                                forward,

  // Release of a forwarded owned line
  output logic                                pop_valid,
  output logic [ENTRY_BITS:0]                 pop_entry,
  output logic [STREAM_BITS-1:0]              pop_stream,

  // Forwarded data
  input  logic                                data_credit_available,
  output logic                                forward_valid,
  output logic                                forward_bank,
  output logic [ENTRY_BITS-1:0]               forward_entry,
  output logic [UQID_BITS-1:0]                forward_uqid,

  // Events
  output logic                                snoop_sampled,
  output logic                                snoop_hit,
  output logic                                snoop_forward,
  output logic                                snoop_replay,
  output logic                                line_retired,
  output logic                                credit_overflow
);

  localparam int DEPTH = 4;

  // Port registers
  // The valid register also feeds the snoop counter, and keep holds its name
  // in the netlist against the top-level net that carries it there.
  (* keep *)
  logic                              port_valid;
  logic [ADDRESS_BITS-1:0]           port_address;
  logic [UQID_BITS-1:0]              port_uqid;
  logic                              port_credit;
  logic [SET_BITS:0]                 port_index;

  // Queue, entry 0 at the head
  logic [2:0]                        queue_count;
  logic [2:0]                        queue_position;
  logic [DEPTH-1:0]                  queue_bank;
  logic [DEPTH-1:0][SET_BITS-1:0]    queue_set;
  logic [DEPTH-1:0][TAG_BITS-1:0]    queue_tag;
  logic [DEPTH-1:0][UQID_BITS-1:0]   queue_uqid;
  logic [UQID_BITS-1:0]              head_uqid;

  // Decision
  logic                              hit;
  logic [2:0]                        hit_state;
  logic                              hit_owned;
  logic                              hit_released;
  logic                              hit_token;
  logic                              forward_owned;
  logic                              wait_fill;
  logic [1:0]                        pass_in_set;
  logic                              wait_token;
  logic                              stall;
  logic                              done;

  // Credits
  logic [CREDIT_BITS-1:0]            response_credits;
  logic                              credits_full;
  logic [CREDIT_BITS-1:0]            credits_kept;
  logic [CREDIT_BITS-1:0]            credits_taken;
  logic [2:0]                        credits_owed;
  logic                              credit_next;

  // ----------------------------------------------------------------------------
  // Port registers
  // ----------------------------------------------------------------------------
  // The opcode is not kept, because every snoop invalidates.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      port_valid  <= 1'b0;
      port_credit <= 1'b0;
    end else begin
      port_valid  <= h2d_snp_valid;
      port_credit <= d2h_rsp_credit;
    end
  end

  always_ff @(posedge clock) begin
    port_address <= h2d_snp_address;
    port_uqid    <= h2d_snp_uqid;
  end

  assign snoop_sampled = port_valid;

  // ----------------------------------------------------------------------------
  // Queue
  // ----------------------------------------------------------------------------
  // The extra cycle through the queue also places every lookup after the
  // host responses sampled at the same edge as the snoop.
  assign port_index = (SET_BITS + 1)'(line_index(port_address, SET_BITS));

  // The queue shifts towards entry 0, so the lookup starts from registers
  // and not from a read mux.
  assign queue_position = queue_count - 3'(done);

  always_ff @(posedge clock) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (port_valid && queue_position == 3'(i)) begin
        queue_bank[i] <= port_index[0];
        queue_set[i]  <= port_index[SET_BITS:1];
        queue_tag[i]  <= port_address[ADDRESS_BITS-1 -: TAG_BITS];
        queue_uqid[i] <= port_uqid;
      end else if (done && i < DEPTH - 1) begin
        queue_bank[i] <= queue_bank[i + 1];
        queue_set[i]  <= queue_set[i + 1];
        queue_tag[i]  <= queue_tag[i + 1];
        queue_uqid[i] <= queue_uqid[i + 1];
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + 3'(port_valid) - 3'(done);
    end
  end

  // The lookup runs whenever a snoop waits and a response credit is free.
  // Releases of other lines go on beside it.
  assign lookup_waiting = queue_count != '0 && response_credits != '0;
  assign lookup_active  = lookup_waiting;
  assign lookup_bank    = queue_bank[0];
  assign lookup_set     = queue_set[0];
  assign lookup_tag     = queue_tag[0];
  assign head_uqid      = queue_uqid[0];

  // ----------------------------------------------------------------------------
  // Decision
  // ----------------------------------------------------------------------------
  // An owned line holding its token forwards only after its fill has merged,
  // so the snoop waits for it.
  assign hit           = bank_match[lookup_bank];
  assign hit_state     = bank_state[lookup_bank];
  assign hit_token     = bank_token[lookup_bank];
  assign hit_owned     = hit && hit_state == STATE_OWNED;
  assign hit_released  = hit && hit_state == STATE_RELEASED;
  assign forward_owned = hit_owned && hit_token && !bank_fill_pending[lookup_bank];
  assign wait_fill     = hit_owned && hit_token && bank_fill_pending[lookup_bank];
  // A line whose token is being passed in this cycle would show the stale
  // token, so a snoop that hits it waits one cycle. The bank and set are
  // compared from registers, and only the way after the match.
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      logic [ENTRY_BITS:0] entry;
      entry          = pass_entry[k];
      pass_in_set[k] = pass_valid[k] && entry[ENTRY_BITS:WAY_BITS] == {lookup_bank, lookup_set};
    end
  end

  assign wait_token    = hit && ((pass_in_set[0] && pass_entry[0][WAY_BITS-1:0] == bank_way[lookup_bank])
                                 || (pass_in_set[1] && pass_entry[1][WAY_BITS-1:0] == bank_way[lookup_bank]));
  assign stall         = wait_fill || wait_token
                         || ((forward_owned || hit_released) && !data_credit_available);
  assign done          = lookup_active && !stall;

  assign replay  = done && hit_owned && !hit_token;
  assign forward = done && (forward_owned || hit_released);

  assign pop_valid  = done && forward_owned;
  assign pop_entry  = {lookup_bank, lookup_set, bank_way[lookup_bank]};
  assign pop_stream = bank_stream[lookup_bank];

  assign forward_valid = forward;
  assign forward_bank  = lookup_bank;
  assign forward_entry = {lookup_set, bank_way[lookup_bank]};
  assign forward_uqid  = head_uqid;

  assign snoop_hit     = done && hit;
  assign snoop_forward = forward;
  assign snoop_replay  = replay;
  assign line_retired  = forward && bank_retired[lookup_bank];

  // ----------------------------------------------------------------------------
  // Response register
  // ----------------------------------------------------------------------------
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      d2h_rsp_valid  <= 1'b0;
      d2h_rsp_opcode <= 1'b0;
      d2h_rsp_uqid   <= '0;
    end else begin
      d2h_rsp_valid  <= done;
      d2h_rsp_opcode <= forward ? RESPONSE_IFWDM : RESPONSE_IHITI;
      d2h_rsp_uqid   <= done ? head_uqid : '0;
    end
  end

  // ----------------------------------------------------------------------------
  // Credits
  // ----------------------------------------------------------------------------
  // Both next values are formed from registers, so the late done only picks
  // one of them.
  assign credits_full    = port_credit && &response_credits;
  assign credit_overflow = credits_full && !done;
  assign credits_kept    = credits_full ? response_credits : response_credits + CREDIT_BITS'(port_credit);
  assign credits_taken   = response_credits + CREDIT_BITS'(port_credit) - CREDIT_BITS'(1);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      response_credits <= '0;
    end else begin
      response_credits <= done ? credits_taken : credits_kept;
    end
  end

  // The reset value returns the queue depth once the core leaves reset.
  assign credit_next = credits_owed != 3'd0 || done;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      credits_owed   <= 3'(DEPTH);
      h2d_snp_credit <= 1'b0;
    end else begin
      credits_owed   <= credits_owed + 3'(done) - 3'(credit_next);
      h2d_snp_credit <= credit_next;
    end
  end

  // ----------------------------------------------------------------------------
  // Reset check
  // ----------------------------------------------------------------------------
  // When the core reset is released, every register above that it clears holds its
  // reset value. The synchroniser's output rises at time zero, before any clock
  // edge, which is its start and not a release. Synthesis reads no assertions,
  // so this is for simulation only.
  reset_port_valid: assert property (@(posedge reset_n) $time == 0 || port_valid == 1'b0);
  reset_port_credit: assert property (@(posedge reset_n) $time == 0 || port_credit == 1'b0);
  reset_queue_count: assert property (@(posedge reset_n) $time == 0 || queue_count == '0);
  reset_d2h_rsp_valid: assert property (@(posedge reset_n) $time == 0 || d2h_rsp_valid == 1'b0);
  reset_d2h_rsp_opcode: assert property (@(posedge reset_n) $time == 0 || d2h_rsp_opcode == 1'b0);
  reset_d2h_rsp_uqid: assert property (@(posedge reset_n) $time == 0 || d2h_rsp_uqid == '0);
  reset_response_credits: assert property (@(posedge reset_n) $time == 0 || response_credits == '0);
  reset_credits_owed: assert property (@(posedge reset_n) $time == 0 || credits_owed == 3'(DEPTH));
  reset_h2d_snp_credit: assert property (@(posedge reset_n) $time == 0 || h2d_snp_credit == 1'b0);

endmodule
