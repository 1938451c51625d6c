// ----------------------------------------------------------------------------
// wcb_order_tracker.sv    Per-stream line order and release tokens
// ----------------------------------------------------------------------------

module wcb_order_tracker
  import wcb_pkg::*;
#(
  parameter  int SETS_PER_BANK = 8,
  localparam int ENTRIES       = BANKS * SETS_PER_BANK * WAYS,
  localparam int ENTRY_BITS    = $clog2(ENTRIES)
) (
  input  logic                   clock,
  input  logic                   reset_n,

  // New line at the tail of its stream, one cycle after its allocation
  input  logic                   append_valid,
  input  logic [ENTRY_BITS-1:0]  append_entry,
  input  logic [STREAM_BITS-1:0] append_stream,

  // Head leaves by release or by a forward
  input  logic                   release_valid,
  input  logic [ENTRY_BITS-1:0]  release_entry,
  input  logic [STREAM_BITS-1:0] release_stream,
  input  logic                   forward_valid,
  input  logic [ENTRY_BITS-1:0]  forward_entry,
  input  logic [STREAM_BITS-1:0] forward_stream,

  output logic [ENTRIES-1:0]     token,
  output logic                   pop_pending
);

  logic [ENTRIES-1:0][ENTRY_BITS-1:0] successor;
  logic [STREAMS-1:0][ENTRY_BITS-1:0] tail;
  logic [STREAMS-1:0]                 occupied;

  logic                               pop_valid;
  logic [ENTRY_BITS-1:0]              pop_entry;
  logic [STREAM_BITS-1:0]             pop_stream;
  logic                               pop_last;
  logic                               append_first;
  logic [ENTRIES-1:0]                 next_token;
  logic [STREAMS-1:0]                 next_occupied;

  // ----------------------------------------------------------------------------
  // Pop register
  // ----------------------------------------------------------------------------
  // The head leaves the list one cycle after its release or forward, which
  // keeps the successor lookup off the selection paths. Snoop lookups wait
  // while a pop is pending, so they never see the stale token, and a release
  // is never selected in a cycle with a snoop lookup, so the two sources
  // never meet.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      pop_valid <= 1'b0;
    end else begin
      pop_valid <= release_valid || forward_valid;
    end
  end

  always_ff @(posedge clock) begin
    pop_entry  <= release_valid ? release_entry : forward_entry;
    pop_stream <= release_valid ? release_stream : forward_stream;
  end

  assign pop_pending = pop_valid;
  assign pop_last    = tail[pop_stream] == pop_entry;

  // An append to a list that loses its only line in this cycle starts it anew.
  assign append_first = !occupied[append_stream] || (pop_valid && pop_last && pop_stream == append_stream);

  // ----------------------------------------------------------------------------
  // Tokens and lists
  // ----------------------------------------------------------------------------
  // A pop and an append can meet on one stream, so the append is applied
  // after the pop.
  always_comb begin
    next_token    = token;
    next_occupied = occupied;

    if (pop_valid) begin
      next_token[pop_entry] = 1'b0;
      if (pop_last) begin
        next_occupied[pop_stream] = 1'b0;
      end else begin
        next_token[successor[pop_entry]] = 1'b1;
      end
    end

    if (append_valid) begin
      next_occupied[append_stream] = 1'b1;
      if (append_first) begin
        next_token[append_entry] = 1'b1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      token    <= '0;
      occupied <= '0;
    end else begin
      token    <= next_token;
      occupied <= next_occupied;
    end
  end

  always_ff @(posedge clock) begin
    if (append_valid) begin
      tail[append_stream] <= append_entry;
      if (!append_first) begin
        successor[tail[append_stream]] <= append_entry;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Reset check
  // ----------------------------------------------------------------------------
  // When the core reset is released, every register above that it clears holds its
  // reset value. The synchroniser's output rises at time zero, before any clock
  // edge, which is its start and not a release. Synthesis reads no assertions,
  // so this is for simulation only.
  reset_pop_valid: assert property (@(posedge reset_n) $time == 0 || pop_valid == 1'b0);
  reset_token: assert property (@(posedge reset_n) $time == 0 || token == '0);
  reset_occupied: assert property (@(posedge reset_n) $time == 0 || occupied == '0);

endmodule
