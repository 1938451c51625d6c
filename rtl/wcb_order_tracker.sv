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

  // Lines whose token is being passed in this cycle, one per pop
  output logic [1:0]                 pass_valid,
  output logic [1:0][ENTRY_BITS-1:0] pass_entry
);

  logic [ENTRIES-1:0][ENTRY_BITS-1:0] successor;
  logic [STREAMS-1:0][ENTRY_BITS-1:0] tail;
  logic [STREAMS-1:0]                 occupied;

  // Pop 0 is the release and pop 1 the forward. A snoop forwards only a line
  // that holds its stream's token, and a release is never applied to the line
  // at the head of the snoop queue, so two pops in one cycle are of two streams.
  logic [1:0]                         pop_valid;
  logic [1:0][ENTRY_BITS-1:0]         pop_entry;
  logic [1:0][STREAM_BITS-1:0]        pop_stream;
  logic [1:0]                         pop_last;
  logic                               append_first;
  logic [ENTRIES-1:0]                 next_token;
  logic [STREAMS-1:0]                 next_occupied;

  // ----------------------------------------------------------------------------
  // Pop registers
  // ----------------------------------------------------------------------------
  // The head leaves the list one cycle after its release or forward, which
  // keeps the successor lookup off the selection paths. The successor takes
  // the token at the end of that cycle, so a snoop that hits it in that cycle
  // waits one cycle rather than see the stale token.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      pop_valid <= '0;
    end else begin
      pop_valid <= {forward_valid, release_valid};
    end
  end

  always_ff @(posedge clock) begin
    pop_entry[0]  <= release_entry;
    pop_stream[0] <= release_stream;
    pop_entry[1]  <= forward_entry;
    pop_stream[1] <= forward_stream;
  end

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      pop_last[k]   = tail[pop_stream[k]] == pop_entry[k];
      pass_valid[k] = pop_valid[k] && !pop_last[k];
      pass_entry[k] = successor[pop_entry[k]];
    end
  end

  // An append to a list that loses its only line in this cycle starts it anew.
  assign append_first = !occupied[append_stream]
                        || (pop_valid[0] && pop_last[0] && pop_stream[0] == append_stream)
                        || (pop_valid[1] && pop_last[1] && pop_stream[1] == append_stream);

  // ----------------------------------------------------------------------------
  // Tokens and lists
  // ----------------------------------------------------------------------------
  // A pop and an append can meet on one stream, so the append is applied
  // after the pops. The two pops are of different streams and never clash.
  always_comb begin
    next_token    = token;
    next_occupied = occupied;

    for (int k = 0; k < 2; k++) begin
      if (pop_valid[k]) begin
        next_token[pop_entry[k]] = 1'b0;
        if (pop_last[k]) begin
          next_occupied[pop_stream[k]] = 1'b0;
        end else begin
          next_token[successor[pop_entry[k]]] = 1'b1;
        end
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
  reset_pop_valid: assert property (@(posedge reset_n) $time == 0 || pop_valid == '0);
  reset_token: assert property (@(posedge reset_n) $time == 0 || token == '0);
  reset_occupied: assert property (@(posedge reset_n) $time == 0 || occupied == '0);

endmodule
