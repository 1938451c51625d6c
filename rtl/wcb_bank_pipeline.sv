// ----------------------------------------------------------------------------
// wcb_bank_pipeline.sv    Lookup, merge and line storage of one bank
// ----------------------------------------------------------------------------

module wcb_bank_pipeline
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

  // Beat at T
  input  logic                                beat_valid,
  input  logic [SET_BITS-1:0]                 beat_set,
  input  logic [TAG_BITS-1:0]                 beat_tag,
  input  logic [STREAM_BITS-1:0]              beat_stream,
  output logic                                beat_accept,
  output logic                                beat_allocate,

  // Beat or fill data at M
  input  logic [LINE_BITS-1:0]                write_data,
  input  logic [LINE_BYTES-1:0]               beat_mask,

  // Fill at T
  input  logic                                fill_valid,
  input  logic [ENTRY_BITS-1:0]               fill_entry,
  output logic                                fill_expected,

  // Snoop port
  input  logic                                snoop_valid,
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
  input  logic [ENTRIES-1:0]                  token,
  output logic [ENTRIES-1:0]                  request_candidate,
  output logic [ENTRIES-1:0]                  evict_candidate,
  output logic [ENTRIES-1:0]                  release_candidate,
  output logic [ENTRIES-1:0]                  send_candidate,
  output logic [ENTRIES-1:0]                  entry_full,
  output logic [ENTRIES-1:0]                  entry_drain,
  output logic [ENTRIES-1:0][TAG_BITS-1:0]    entry_tag,
  output logic [ENTRIES-1:0][STREAM_BITS-1:0] entry_stream,
  output logic [ENTRIES-1:0][UQID_BITS-1:0]   entry_uqid,

  // Line allocated by the beat now in M
  output logic                                merge_allocate,
  output logic [ENTRY_BITS-1:0]               merge_entry,
  output logic [STREAM_BITS-1:0]              merge_stream,

  // Egress read
  input  logic                                read_enable,
  input  logic [ENTRY_BITS-1:0]               read_entry,
  output logic [LINE_BITS-1:0]                read_data,

  // Activity for the bank clock gate
  output logic                                busy
);

  // T stage
  logic                  stream_merge;
  logic                  stream_free;
  logic [WAY_BITS-1:0]   stream_way;
  logic                  snoop_conflict;
  logic                  lookup_valid;
  logic [ENTRY_BITS-1:0] lookup_entry;
  logic                  fill_merge;
  logic [ENTRIES-1:0]    entry_valid;

  // M stage
  logic                  merge_valid;
  logic                  merge_beat;
  logic                  merge_fill;
  logic                  merge_full;
  logic [LINE_BYTES-1:0] merged_mask;
  logic [LINE_BYTES-1:0] write_byte_mask;

  // ----------------------------------------------------------------------------
  // T stage
  // ----------------------------------------------------------------------------
  // A snoop to the beat's line in the same cycle goes first, and the beat
  // looks up again in the next cycle.
  assign snoop_conflict = snoop_valid && snoop_set == beat_set && snoop_tag == beat_tag;
  assign beat_accept    = beat_valid && (stream_merge || stream_free) && !snoop_conflict;
  assign beat_allocate  = beat_accept && stream_free;

  assign lookup_valid   = fill_valid || beat_valid;
  assign lookup_entry   = fill_valid ? fill_entry : {beat_set, stream_way};

  // ----------------------------------------------------------------------------
  // M stage
  // ----------------------------------------------------------------------------
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      merge_valid    <= 1'b0;
      merge_beat     <= 1'b0;
      merge_fill     <= 1'b0;
      merge_allocate <= 1'b0;
    end else begin
      merge_valid    <= fill_valid || beat_accept;
      merge_beat     <= beat_accept;
      merge_fill     <= fill_valid && fill_merge;
      merge_allocate <= beat_allocate;
    end
  end

  always_ff @(posedge clock) begin
    merge_entry  <= lookup_entry;
    merge_stream <= beat_stream;
  end

  // A fill writes only the bytes that no beat has written.
  assign write_byte_mask = merge_fill ? ~merged_mask : beat_mask;

  assign busy = merge_valid || |entry_valid;

  // ----------------------------------------------------------------------------
  // Line table
  // ----------------------------------------------------------------------------
  wcb_line_table #(
    .SETS_PER_BANK (SETS_PER_BANK)
  ) u_line_table (
    .clock               (clock),
    .reset_n             (reset_n),
    .stream_set          (beat_set),
    .stream_tag          (beat_tag),
    .stream_id           (beat_stream),
    .stream_merge        (stream_merge),
    .stream_free         (stream_free),
    .stream_way          (stream_way),
    .allocate            (beat_allocate),
    .snoop_set           (snoop_set),
    .snoop_tag           (snoop_tag),
    .snoop_match         (snoop_match),
    .snoop_way           (snoop_way),
    .snoop_state         (snoop_state),
    .snoop_token         (snoop_token),
    .snoop_fill_pending  (snoop_fill_pending),
    .snoop_stream        (snoop_stream),
    .snoop_replay        (snoop_replay),
    .snoop_forward       (snoop_forward),
    .snoop_retired       (snoop_retired),
    .fill_valid          (fill_valid),
    .fill_entry          (fill_entry),
    .fill_expected       (fill_expected),
    .fill_merge          (fill_merge),
    .full_valid          (merge_beat && merge_full),
    .full_entry          (merge_entry),
    .request_select      (request_select),
    .evict_select        (evict_select),
    .release_select      (release_select),
    .send_select         (send_select),
    .response_valid      (response_valid),
    .response_write_pull (response_write_pull),
    .response_entry      (response_entry),
    .response_uqid       (response_uqid),
    .response_accepted   (response_accepted),
    .token               (token),
    .entry_valid         (entry_valid),
    .request_candidate   (request_candidate),
    .evict_candidate     (evict_candidate),
    .release_candidate   (release_candidate),
    .send_candidate      (send_candidate),
    .entry_full          (entry_full),
    .entry_drain         (entry_drain),
    .entry_tag           (entry_tag),
    .entry_stream        (entry_stream),
    .entry_uqid          (entry_uqid)
  );

  // ----------------------------------------------------------------------------
  // Byte-valid store
  // ----------------------------------------------------------------------------
  wcb_byte_valid_store u_byte_valid (
    .clock          (clock),
    .reset_n        (reset_n),
    .lookup_valid   (lookup_valid),
    .lookup_entry   (WORD_BITS'(lookup_entry)),
    .merge_write    (merge_beat),
    .merge_allocate (merge_allocate),
    .merge_entry    (WORD_BITS'(merge_entry)),
    .merge_mask     (beat_mask),
    .merged_mask    (merged_mask),
    .merged_full    (merge_full)
  );

  // ----------------------------------------------------------------------------
  // Data buffer
  // ----------------------------------------------------------------------------
  wcb_data_buffer u_data (
    .clock           (clock),
    .write_enable    (merge_beat || merge_fill),
    .write_entry     (WORD_BITS'(merge_entry)),
    .write_data      (write_data),
    .write_byte_mask (write_byte_mask),
    .read_enable     (read_enable),
    .read_entry      (WORD_BITS'(read_entry)),
    .read_data       (read_data)
  );

  // ----------------------------------------------------------------------------
  // Reset check
  // ----------------------------------------------------------------------------
  // When the core reset is released, every register above that it clears holds its
  // reset value. The synchroniser's output rises at time zero, before any clock
  // edge, which is its start and not a release. Synthesis reads no assertions,
  // so this is for simulation only.
  reset_merge_valid: assert property (@(posedge reset_n) $time == 0 || merge_valid == 1'b0);
  reset_merge_beat: assert property (@(posedge reset_n) $time == 0 || merge_beat == 1'b0);
  reset_merge_fill: assert property (@(posedge reset_n) $time == 0 || merge_fill == 1'b0);
  reset_merge_allocate: assert property (@(posedge reset_n) $time == 0 || merge_allocate == 1'b0);

endmodule
