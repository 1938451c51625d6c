// ----------------------------------------------------------------------------
// wcb.sv    Write-combining coherent proxy buffer, top level
// ----------------------------------------------------------------------------

module wcb
  import wcb_pkg::*;
#(
  parameter int SETS_PER_BANK = 8
) (
  // Clocks, resets and scan
  input  logic         clk_core,
  input  logic         clk_scan,
  input  logic         rst_core_n,
  input  logic         rst_ctl_n,
  input  logic         scan_mode,
  input  logic         scan_enable,
  // Read only by scan insertion
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out,
  output logic         clk_ctl_out,

  // West
  input  logic         wst_valid,
  output logic         wst_ready,
  input  logic [511:0] wst_data,
  input  logic [63:0]  wst_mask,
  input  logic [29:0]  wst_address,
  input  logic [3:0]   wst_stream,

  // East, device to host
  output logic         d2h_req_valid,
  output logic [1:0]   d2h_req_opcode,
  output logic [29:0]  d2h_req_address,
  output logic [6:0]   d2h_req_cqid,
  input  logic         d2h_req_credit,
  output logic         d2h_rsp_valid,
  output logic [0:0]   d2h_rsp_opcode,
  output logic [11:0]  d2h_rsp_uqid,
  input  logic         d2h_rsp_credit,
  output logic         d2h_data_valid,
  output logic [11:0]  d2h_data_uqid,
  output logic         d2h_data_bogus,
  output logic [511:0] d2h_data_payload,
  input  logic         d2h_data_credit,

  // East, host to device
  input  logic         h2d_snp_valid,
  // Every snoop invalidates, so the opcode is not read.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]   h2d_snp_opcode,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [29:0]  h2d_snp_address,
  input  logic [11:0]  h2d_snp_uqid,
  output logic         h2d_snp_credit,
  input  logic         h2d_rsp_valid,
  input  logic [1:0]   h2d_rsp_opcode,
  input  logic [6:0]   h2d_rsp_cqid,
  input  logic [11:0]  h2d_rsp_uqid,
  output logic         h2d_rsp_credit,
  input  logic         h2d_data_valid,
  input  logic [6:0]   h2d_data_cqid,
  input  logic [511:0] h2d_data_payload,
  output logic         h2d_data_credit,

  // North, AXI4-Lite
  input  logic         ctl_awvalid,
  output logic         ctl_awready,
  input  logic [11:0]  ctl_awaddr,
  input  logic         ctl_wvalid,
  output logic         ctl_wready,
  input  logic [31:0]  ctl_wdata,
  input  logic [3:0]   ctl_wstrb,
  output logic         ctl_bvalid,
  input  logic         ctl_bready,
  output logic [1:0]   ctl_bresp,
  input  logic         ctl_arvalid,
  output logic         ctl_arready,
  input  logic [11:0]  ctl_araddr,
  output logic         ctl_rvalid,
  input  logic         ctl_rready,
  output logic [31:0]  ctl_rdata,
  output logic [1:0]   ctl_rresp
);

  localparam int SET_BITS     = $clog2(SETS_PER_BANK);
  localparam int TAG_BITS     = 29 - SET_BITS;
  localparam int BANK_ENTRIES = SETS_PER_BANK * WAYS;
  localparam int ENTRY_BITS   = SET_BITS + WAY_BITS;

  // Clocks and resets
  logic                                                 core_clock;
  logic                                                 ctl_clock;
  logic [BANKS-1:0]                                     bank_clock;
  logic                                                 core_reset_n;
  logic                                                 ctl_reset_n;
  logic                                                 ctl_in_reset;
  logic [BANKS-1:0]                                     bank_clock_enable;

  // Ingress
  logic                                                 beat_accepted;
  logic                                                 head_valid;
  logic                                                 head_bank;
  logic [SET_BITS-1:0]                                  head_set;
  logic [TAG_BITS-1:0]                                  head_tag;
  logic [STREAM_BITS-1:0]                               head_stream;
  logic [LINE_BITS-1:0]                                 beat_data;
  logic [LINE_BYTES-1:0]                                beat_mask;
  logic [BANKS-1:0]                                     ingress_pending;

  // Fill buffer
  logic                                                 fill_issue;
  logic [CQID_BITS-1:0]                                 fill_cqid;
  logic                                                 fill_cqid_exists;
  logic [ENTRY_BITS-1:0]                                fill_entry;
  logic [LINE_BITS-1:0]                                 write_data;
  logic [BANKS-1:0]                                     fill_pending;

  // Bank pipelines
  logic [BANKS-1:0]                                     beat_valid;
  logic [BANKS-1:0]                                     beat_accept;
  logic [BANKS-1:0]                                     beat_allocate;
  logic [BANKS-1:0]                                     fill_valid;
  logic [BANKS-1:0]                                     fill_expected;
  logic [BANKS-1:0]                                     snoop_valid;
  logic [BANKS-1:0]                                     snoop_match;
  logic [BANKS-1:0][WAY_BITS-1:0]                       snoop_way;
  logic [BANKS-1:0][2:0]                                snoop_state;
  logic [BANKS-1:0]                                     snoop_token;
  logic [BANKS-1:0]                                     snoop_fill_pending;
  logic [BANKS-1:0][STREAM_BITS-1:0]                    snoop_stream;
  logic [BANKS-1:0]                                     snoop_replay_bank;
  logic [BANKS-1:0]                                     snoop_forward_bank;
  logic [BANKS-1:0]                                     snoop_retired;
  logic [BANKS-1:0][BANK_ENTRIES-1:0]                   request_select;
  logic [BANKS-1:0][BANK_ENTRIES-1:0]                   evict_select;
  logic [BANKS-1:0][BANK_ENTRIES-1:0]                   release_select;
  logic [BANKS-1:0][BANK_ENTRIES-1:0]                   send_select;
  logic [BANKS-1:0]                                     response_valid;
  logic                                                 response_write_pull;
  logic [ENTRY_BITS-1:0]                                response_entry;
  logic [UQID_BITS-1:0]                                 response_uqid;
  logic [BANKS-1:0]                                     response_accepted;
  logic [BANKS-1:0][BANK_ENTRIES-1:0]                   token;
  logic [BANKS-1:0][BANK_ENTRIES-1:0]                   request_candidate;
  logic [BANKS-1:0][BANK_ENTRIES-1:0]                   evict_candidate;
  logic [BANKS-1:0][BANK_ENTRIES-1:0]                   release_candidate;
  logic [BANKS-1:0][BANK_ENTRIES-1:0]                   send_candidate;
  logic [BANKS-1:0][BANK_ENTRIES-1:0]                   entry_full;
  logic [BANKS-1:0][BANK_ENTRIES-1:0]                   entry_drain;
  logic [BANKS-1:0][BANK_ENTRIES-1:0][TAG_BITS-1:0]     entry_tag;
  logic [BANKS-1:0][BANK_ENTRIES-1:0][STREAM_BITS-1:0]  entry_stream;
  logic [BANKS-1:0][BANK_ENTRIES-1:0][UQID_BITS-1:0]    entry_uqid;
  logic [BANKS-1:0]                                     merge_allocate;
  logic [BANKS-1:0][ENTRY_BITS-1:0]                     merge_entry;
  logic [BANKS-1:0][STREAM_BITS-1:0]                    merge_stream;
  logic [BANKS-1:0]                                     read_enable;
  logic [ENTRY_BITS-1:0]                                read_entry;
  logic [BANKS-1:0][LINE_BITS-1:0]                      read_data;
  logic [BANKS-1:0]                                     bank_busy;

  // Ownership engine
  logic                                                 release_valid;
  logic [ENTRY_BITS:0]                                  release_entry;
  logic [STREAM_BITS-1:0]                               release_stream;
  logic                                                 send_valid;
  logic                                                 send_bank;
  logic [ENTRY_BITS-1:0]                                send_entry;
  logic [UQID_BITS-1:0]                                 send_uqid;
  logic                                                 send_bogus;
  logic                                                 request_rdown_sent;
  logic                                                 request_itomwr_sent;
  logic                                                 request_dirtyevict_sent;
  logic                                                 send_retired;
  logic                                                 response_error;
  logic [3:0]                                           response_error_code;
  logic [CQID_BITS-1:0]                                 response_error_cqid;
  logic                                                 request_credit_overflow;

  // Order tracker
  logic [1:0]                                           pass_valid;
  logic [1:0][ENTRY_BITS:0]                             pass_entry;

  // Snoop responder
  logic                                                 snoop_waiting;
  logic                                                 snoop_active;
  logic                                                 snoop_bank;
  logic [SET_BITS-1:0]                                  snoop_set;
  logic [TAG_BITS-1:0]                                  snoop_tag;
  logic                                                 snoop_replay;
  logic                                                 snoop_forward;
  logic                                                 snoop_pop_valid;
  logic [ENTRY_BITS:0]                                  snoop_pop_entry;
  logic [STREAM_BITS-1:0]                               snoop_pop_stream;
  logic                                                 forward_valid;
  logic                                                 forward_bank;
  logic [ENTRY_BITS-1:0]                                forward_entry;
  logic [UQID_BITS-1:0]                                 forward_uqid;
  logic                                                 snoop_sampled_event;
  logic                                                 snoop_hit_event;
  logic                                                 snoop_forward_event;
  logic                                                 replay_event;
  logic                                                 forward_retired;
  logic                                                 response_credit_overflow;

  // Egress
  logic                                                 data_credit_available;
  logic                                                 data_credit_overflow;

  // Counters and control
  logic                                                 core_enable;
  logic                                                 ctl_enable;
  logic                                                 ctl_snapshot;
  logic                                                 ctl_error_clear;
  logic                                                 error_valid_in;
  logic [3:0]                                           error_code_in;
  logic [CQID_BITS-1:0]                                 error_cqid_in;
  logic [31:0]                                          shadow_accepted_beats;
  logic [31:0]                                          shadow_accepted_lines;
  logic [31:0]                                          shadow_retired_lines;
  logic [31:0]                                          shadow_lines_in_flight;
  logic [31:0]                                          shadow_request_rdown;
  logic [31:0]                                          shadow_request_itomwr;
  logic [31:0]                                          shadow_request_dirtyevict;
  logic [31:0]                                          shadow_snoop_hits;
  logic [31:0]                                          shadow_snoop_forwards;
  logic [31:0]                                          shadow_replays;
  logic [31:0]                                          shadow_snoops;
  logic                                                 error_valid;
  logic [3:0]                                           error_code;
  logic [CQID_BITS-1:0]                                 error_cqid;
  logic                                                 lines_idle;

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

  // ----------------------------------------------------------------------------
  // Clocks and resets
  // ----------------------------------------------------------------------------
  // A bank clock runs while the bank holds a line or any op for it waits in
  // a port, pipeline or read register.
  assign bank_clock_enable = bank_busy | ingress_pending | fill_pending | read_enable;

  wcb_clock_reset u_clock_reset (
    .clk_core_pin      (clk_core),
    .clk_scan_pin      (clk_scan),
    .rst_core_pin_n    (rst_core_n),
    .rst_ctl_pin_n     (rst_ctl_n),
    .scan_mode         (scan_mode),
    .scan_enable       (scan_enable),
    .bank_clock_enable (bank_clock_enable),
    .core_clock        (core_clock),
    .ctl_clock         (ctl_clock),
    .ctl_clock_out     (clk_ctl_out),
    .bank_clock        (bank_clock),
    .core_reset_n      (core_reset_n),
    .ctl_reset_n       (ctl_reset_n),
    .ctl_in_reset      (ctl_in_reset)
  );

  // ----------------------------------------------------------------------------
  // Ingress
  // ----------------------------------------------------------------------------
  wcb_ingress #(
    .SETS_PER_BANK (SETS_PER_BANK)
  ) u_ingress (
    .clock         (core_clock),
    .reset_n       (core_reset_n),
    .core_enable   (core_enable),
    .wst_valid     (wst_valid),
    .wst_ready     (wst_ready),
    .wst_data      (wst_data),
    .wst_mask      (wst_mask),
    .wst_address   (wst_address),
    .wst_stream    (wst_stream),
    .beat_accepted (beat_accepted),
    .head_valid    (head_valid),
    .head_bank     (head_bank),
    .head_set      (head_set),
    .head_tag      (head_tag),
    .head_stream   (head_stream),
    .head_accept   (|beat_accept),
    .beat_data     (beat_data),
    .beat_mask     (beat_mask),
    .bank_pending  (ingress_pending)
  );

  // A fill in T holds the beat in both banks, so the banks share the write
  // data of M.
  assign beat_valid[0] = head_valid && !head_bank && !fill_issue;
  assign beat_valid[1] = head_valid && head_bank && !fill_issue;

  // ----------------------------------------------------------------------------
  // Fill buffer
  // ----------------------------------------------------------------------------
  wcb_fill_buffer u_fill (
    .clock            (core_clock),
    .reset_n          (core_reset_n),
    .h2d_data_valid   (h2d_data_valid),
    .h2d_data_cqid    (h2d_data_cqid),
    .h2d_data_payload (h2d_data_payload),
    .h2d_data_credit  (h2d_data_credit),
    .issue_valid      (fill_issue),
    .issue_cqid       (fill_cqid),
    .beat_data        (beat_data),
    .write_data       (write_data),
    .bank_pending     (fill_pending)
  );

  // A CQID with a set bit beyond the table is unexpected.
  assign fill_cqid_exists = int'(fill_cqid[CQID_BITS-2:WAY_BITS]) < SETS_PER_BANK;
  assign fill_entry       = fill_cqid[ENTRY_BITS-1:0];
  assign fill_valid[0]    = fill_issue && fill_cqid_exists && !fill_cqid[CQID_BITS-1];
  assign fill_valid[1]    = fill_issue && fill_cqid_exists && fill_cqid[CQID_BITS-1];

  // ----------------------------------------------------------------------------
  // Banks
  // ----------------------------------------------------------------------------
  assign snoop_valid[0]        = snoop_active && !snoop_bank;
  assign snoop_valid[1]        = snoop_active && snoop_bank;
  assign snoop_replay_bank[0]  = snoop_replay && !snoop_bank;
  assign snoop_replay_bank[1]  = snoop_replay && snoop_bank;
  assign snoop_forward_bank[0] = snoop_forward && !snoop_bank;
  assign snoop_forward_bank[1] = snoop_forward && snoop_bank;

  wcb_bank_pipeline #(
    .SETS_PER_BANK (SETS_PER_BANK)
  ) u_bank0 (
    .clock               (bank_clock[0]),
    .reset_n             (core_reset_n),
    .beat_valid          (beat_valid[0]),
    .beat_set            (head_set),
    .beat_tag            (head_tag),
    .beat_stream         (head_stream),
    .beat_accept         (beat_accept[0]),
    .beat_allocate       (beat_allocate[0]),
    .write_data          (write_data),
    .beat_mask           (beat_mask),
    .fill_valid          (fill_valid[0]),
    .fill_entry          (fill_entry),
    .fill_expected       (fill_expected[0]),
    .snoop_valid         (snoop_valid[0]),
    .snoop_set           (snoop_set),
    .snoop_tag           (snoop_tag),
    .snoop_match         (snoop_match[0]),
    .snoop_way           (snoop_way[0]),
    .snoop_state         (snoop_state[0]),
    .snoop_token         (snoop_token[0]),
    .snoop_fill_pending  (snoop_fill_pending[0]),
    .snoop_stream        (snoop_stream[0]),
    .snoop_replay        (snoop_replay_bank[0]),
    .snoop_forward       (snoop_forward_bank[0]),
    .snoop_retired       (snoop_retired[0]),
    .request_select      (request_select[0]),
    .evict_select        (evict_select[0]),
    .release_select      (release_select[0]),
    .send_select         (send_select[0]),
    .response_valid      (response_valid[0]),
    .response_write_pull (response_write_pull),
    .response_entry      (response_entry),
    .response_uqid       (response_uqid),
    .response_accepted   (response_accepted[0]),
    .token               (token[0]),
    .request_candidate   (request_candidate[0]),
    .evict_candidate     (evict_candidate[0]),
    .release_candidate   (release_candidate[0]),
    .send_candidate      (send_candidate[0]),
    .entry_full          (entry_full[0]),
    .entry_drain         (entry_drain[0]),
    .entry_tag           (entry_tag[0]),
    .entry_stream        (entry_stream[0]),
    .entry_uqid          (entry_uqid[0]),
    .merge_allocate      (merge_allocate[0]),
    .merge_entry         (merge_entry[0]),
    .merge_stream        (merge_stream[0]),
    .read_enable         (read_enable[0]),
    .read_entry          (read_entry),
    .read_data           (read_data[0]),
    .busy                (bank_busy[0])
  );

  wcb_bank_pipeline #(
    .SETS_PER_BANK (SETS_PER_BANK)
  ) u_bank1 (
    .clock               (bank_clock[1]),
    .reset_n             (core_reset_n),
    .beat_valid          (beat_valid[1]),
    .beat_set            (head_set),
    .beat_tag            (head_tag),
    .beat_stream         (head_stream),
    .beat_accept         (beat_accept[1]),
    .beat_allocate       (beat_allocate[1]),
    .write_data          (write_data),
    .beat_mask           (beat_mask),
    .fill_valid          (fill_valid[1]),
    .fill_entry          (fill_entry),
    .fill_expected       (fill_expected[1]),
    .snoop_valid         (snoop_valid[1]),
    .snoop_set           (snoop_set),
    .snoop_tag           (snoop_tag),
    .snoop_match         (snoop_match[1]),
    .snoop_way           (snoop_way[1]),
    .snoop_state         (snoop_state[1]),
    .snoop_token         (snoop_token[1]),
    .snoop_fill_pending  (snoop_fill_pending[1]),
    .snoop_stream        (snoop_stream[1]),
    .snoop_replay        (snoop_replay_bank[1]),
    .snoop_forward       (snoop_forward_bank[1]),
    .snoop_retired       (snoop_retired[1]),
    .request_select      (request_select[1]),
    .evict_select        (evict_select[1]),
    .release_select      (release_select[1]),
    .send_select         (send_select[1]),
    .response_valid      (response_valid[1]),
    .response_write_pull (response_write_pull),
    .response_entry      (response_entry),
    .response_uqid       (response_uqid),
    .response_accepted   (response_accepted[1]),
    .token               (token[1]),
    .request_candidate   (request_candidate[1]),
    .evict_candidate     (evict_candidate[1]),
    .release_candidate   (release_candidate[1]),
    .send_candidate      (send_candidate[1]),
    .entry_full          (entry_full[1]),
    .entry_drain         (entry_drain[1]),
    .entry_tag           (entry_tag[1]),
    .entry_stream        (entry_stream[1]),
    .entry_uqid          (entry_uqid[1]),
    .merge_allocate      (merge_allocate[1]),
    .merge_entry         (merge_entry[1]),
    .merge_stream        (merge_stream[1]),
    .read_enable         (read_enable[1]),
    .read_entry          (read_entry),
    .read_data           (read_data[1]),
    .busy                (bank_busy[1])
  );

  // ----------------------------------------------------------------------------
  // Ownership engine
  // ----------------------------------------------------------------------------
  wcb_ownership_engine #(
    .SETS_PER_BANK (SETS_PER_BANK)
  ) u_ownership (
    .clock                   (core_clock),
    .reset_n                 (core_reset_n),
    .request_candidate       (request_candidate),
    .evict_candidate         (evict_candidate),
    .release_candidate       (release_candidate),
    .send_candidate          (send_candidate),
    .entry_full              (entry_full),
    .entry_drain             (entry_drain),
    .entry_tag               (entry_tag),
    .entry_stream            (entry_stream),
    .entry_uqid              (entry_uqid),
    .snoop_waiting           (snoop_waiting),
    .snoop_bank              (snoop_bank),
    .snoop_set               (snoop_set),
    .snoop_match             (snoop_match),
    .snoop_way               (snoop_way),
    .snoop_forward           (snoop_forward),
    .data_credit_available   (data_credit_available),
    .request_select          (request_select),
    .evict_select            (evict_select),
    .release_select          (release_select),
    .send_select             (send_select),
    .release_valid           (release_valid),
    .release_entry           (release_entry),
    .release_stream          (release_stream),
    .send_valid              (send_valid),
    .send_bank               (send_bank),
    .send_entry              (send_entry),
    .send_uqid               (send_uqid),
    .send_bogus              (send_bogus),
    .response_valid          (response_valid),
    .response_write_pull     (response_write_pull),
    .response_entry          (response_entry),
    .response_uqid           (response_uqid),
    .response_accepted       (response_accepted),
    .h2d_rsp_valid           (h2d_rsp_valid),
    .h2d_rsp_opcode          (h2d_rsp_opcode),
    .h2d_rsp_cqid            (h2d_rsp_cqid),
    .h2d_rsp_uqid            (h2d_rsp_uqid),
    .h2d_rsp_credit          (h2d_rsp_credit),
    .d2h_req_valid           (d2h_req_valid),
    .d2h_req_opcode          (d2h_req_opcode),
    .d2h_req_address         (d2h_req_address),
    .d2h_req_cqid            (d2h_req_cqid),
    .d2h_req_credit          (d2h_req_credit),
    .request_rdown_sent      (request_rdown_sent),
    .request_itomwr_sent     (request_itomwr_sent),
    .request_dirtyevict_sent (request_dirtyevict_sent),
    .line_retired            (send_retired),
    .response_error          (response_error),
    .response_error_code     (response_error_code),
    .response_error_cqid     (response_error_cqid),
    .credit_overflow         (request_credit_overflow)
  );

  // ----------------------------------------------------------------------------
  // Order tracker
  // ----------------------------------------------------------------------------
  wcb_order_tracker #(
    .SETS_PER_BANK (SETS_PER_BANK)
  ) u_order (
    .clock          (core_clock),
    .reset_n        (core_reset_n),
    .append_valid   (|merge_allocate),
    .append_entry   (merge_allocate[1] ? {1'b1, merge_entry[1]} : {1'b0, merge_entry[0]}),
    .append_stream  (merge_allocate[1] ? merge_stream[1] : merge_stream[0]),
    .release_valid  (release_valid),
    .release_entry  (release_entry),
    .release_stream (release_stream),
    .forward_valid  (snoop_pop_valid),
    .forward_entry  (snoop_pop_entry),
    .forward_stream (snoop_pop_stream),
    .token          (token),
    .pass_valid     (pass_valid),
    .pass_entry     (pass_entry)
  );

  // ----------------------------------------------------------------------------
  // Snoop responder
  // ----------------------------------------------------------------------------
  wcb_snoop_responder #(
    .SETS_PER_BANK (SETS_PER_BANK)
  ) u_snoop (
    .clock                 (core_clock),
    .reset_n               (core_reset_n),
    .h2d_snp_valid         (h2d_snp_valid),
    .h2d_snp_address       (h2d_snp_address),
    .h2d_snp_uqid          (h2d_snp_uqid),
    .h2d_snp_credit        (h2d_snp_credit),
    .d2h_rsp_valid         (d2h_rsp_valid),
    .d2h_rsp_opcode        (d2h_rsp_opcode),
    .d2h_rsp_uqid          (d2h_rsp_uqid),
    .d2h_rsp_credit        (d2h_rsp_credit),
    .pass_valid            (pass_valid),
    .pass_entry            (pass_entry),
    .lookup_waiting        (snoop_waiting),
    .lookup_active         (snoop_active),
    .lookup_bank           (snoop_bank),
    .lookup_set            (snoop_set),
    .lookup_tag            (snoop_tag),
    .bank_match            (snoop_match),
    .bank_way              (snoop_way),
    .bank_state            (snoop_state),
    .bank_token            (snoop_token),
    .bank_fill_pending     (snoop_fill_pending),
    .bank_stream           (snoop_stream),
    .bank_retired          (snoop_retired),
    .replay                (snoop_replay),
    .forward               (snoop_forward),
    .pop_valid             (snoop_pop_valid),
    .pop_entry             (snoop_pop_entry),
    .pop_stream            (snoop_pop_stream),
    .data_credit_available (data_credit_available),
    .forward_valid         (forward_valid),
    .forward_bank          (forward_bank),
    .forward_entry         (forward_entry),
    .forward_uqid          (forward_uqid),
    .snoop_sampled         (snoop_sampled_event),
    .snoop_hit             (snoop_hit_event),
    .snoop_forward         (snoop_forward_event),
    .snoop_replay          (replay_event),
    .line_retired          (forward_retired),
    .credit_overflow       (response_credit_overflow)
  );

  // ----------------------------------------------------------------------------
  // Egress
  // ----------------------------------------------------------------------------
  wcb_egress #(
    .SETS_PER_BANK (SETS_PER_BANK)
  ) u_egress (
    .clock            (core_clock),
    .reset_n          (core_reset_n),
    .forward_valid    (forward_valid),
    .forward_bank     (forward_bank),
    .forward_entry    (forward_entry),
    .forward_uqid     (forward_uqid),
    .send_valid       (send_valid),
    .send_bank        (send_bank),
    .send_entry       (send_entry),
    .send_uqid        (send_uqid),
    .send_bogus       (send_bogus),
    .credit_available (data_credit_available),
    .credit_overflow  (data_credit_overflow),
    .read_enable      (read_enable),
    .read_entry       (read_entry),
    .read_data        (read_data),
    .d2h_data_valid   (d2h_data_valid),
    .d2h_data_uqid    (d2h_data_uqid),
    .d2h_data_bogus   (d2h_data_bogus),
    .d2h_data_payload (d2h_data_payload),
    .d2h_data_credit  (d2h_data_credit)
  );

  // ----------------------------------------------------------------------------
  // Errors
  // ----------------------------------------------------------------------------
  always_comb begin
    error_valid_in = 1'b1;
    error_code_in  = ERROR_CREDIT_OVERFLOW;
    error_cqid_in  = '0;
    if (response_error) begin
      error_code_in = response_error_code;
      error_cqid_in = response_error_cqid;
    end else if (fill_issue && !(|fill_expected)) begin
      error_code_in = ERROR_FILL;
      error_cqid_in = fill_cqid;
    end else if (!(request_credit_overflow || response_credit_overflow || data_credit_overflow)) begin
      error_valid_in = 1'b0;
    end
  end

  // ----------------------------------------------------------------------------
  // Counters
  // ----------------------------------------------------------------------------
  wcb_counters u_counters (
    .core_clock                (core_clock),
    .core_reset_n              (core_reset_n),
    .beat_accepted             (beat_accepted),
    .line_allocated            (|beat_allocate),
    .line_retired              (send_retired || forward_retired),
    .request_rdown             (request_rdown_sent),
    .request_itomwr            (request_itomwr_sent),
    .request_dirtyevict        (request_dirtyevict_sent),
    .snoop_hit                 (snoop_hit_event),
    .snoop_forward             (snoop_forward_event),
    .replay                    (replay_event),
    .snoop_sampled             (snoop_sampled_event),
    .error_valid_in            (error_valid_in),
    .error_code_in             (error_code_in),
    .error_cqid_in             (error_cqid_in),
    .ctl_enable                (ctl_enable),
    .ctl_snapshot              (ctl_snapshot),
    .ctl_error_clear           (ctl_error_clear),
    .ctl_in_reset              (ctl_in_reset),
    .core_enable               (core_enable),
    .shadow_accepted_beats     (shadow_accepted_beats),
    .shadow_accepted_lines     (shadow_accepted_lines),
    .shadow_retired_lines      (shadow_retired_lines),
    .shadow_lines_in_flight    (shadow_lines_in_flight),
    .shadow_request_rdown      (shadow_request_rdown),
    .shadow_request_itomwr     (shadow_request_itomwr),
    .shadow_request_dirtyevict (shadow_request_dirtyevict),
    .shadow_snoop_hits         (shadow_snoop_hits),
    .shadow_snoop_forwards     (shadow_snoop_forwards),
    .shadow_replays            (shadow_replays),
    .shadow_snoops             (shadow_snoops),
    .error_valid               (error_valid),
    .error_code                (error_code),
    .error_cqid                (error_cqid),
    .lines_idle                (lines_idle)
  );

  // ----------------------------------------------------------------------------
  // Control registers
  // ----------------------------------------------------------------------------
  wcb_control_registers #(
    .SETS_PER_BANK (SETS_PER_BANK)
  ) u_control (
    .ctl_clock                 (ctl_clock),
    .ctl_reset_n               (ctl_reset_n),
    .ctl_awvalid               (ctl_awvalid),
    .ctl_awready               (ctl_awready),
    .ctl_awaddr                (ctl_awaddr),
    .ctl_wvalid                (ctl_wvalid),
    .ctl_wready                (ctl_wready),
    .ctl_wdata                 (ctl_wdata),
    .ctl_wstrb                 (ctl_wstrb),
    .ctl_bvalid                (ctl_bvalid),
    .ctl_bready                (ctl_bready),
    .ctl_bresp                 (ctl_bresp),
    .ctl_arvalid               (ctl_arvalid),
    .ctl_arready               (ctl_arready),
    .ctl_araddr                (ctl_araddr),
    .ctl_rvalid                (ctl_rvalid),
    .ctl_rready                (ctl_rready),
    .ctl_rdata                 (ctl_rdata),
    .ctl_rresp                 (ctl_rresp),
    .shadow_accepted_beats     (shadow_accepted_beats),
    .shadow_accepted_lines     (shadow_accepted_lines),
    .shadow_retired_lines      (shadow_retired_lines),
    .shadow_lines_in_flight    (shadow_lines_in_flight),
    .shadow_request_rdown      (shadow_request_rdown),
    .shadow_request_itomwr     (shadow_request_itomwr),
    .shadow_request_dirtyevict (shadow_request_dirtyevict),
    .shadow_snoop_hits         (shadow_snoop_hits),
    .shadow_snoop_forwards     (shadow_snoop_forwards),
    .shadow_replays            (shadow_replays),
    .shadow_snoops             (shadow_snoops),
    .error_valid               (error_valid),
    .error_code                (error_code),
    .error_cqid                (error_cqid),
    .lines_idle                (lines_idle),
    .core_out_of_reset         (core_reset_n),
    .core_enable               (core_enable),
    .ctl_enable                (ctl_enable),
    .ctl_snapshot              (ctl_snapshot),
    .ctl_error_clear           (ctl_error_clear)
  );

endmodule
