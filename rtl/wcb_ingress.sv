// ----------------------------------------------------------------------------
// wcb_ingress.sv    West port registers and skid buffer
// ----------------------------------------------------------------------------

module wcb_ingress
  import wcb_pkg::*;
#(
  parameter  int SETS_PER_BANK = 8,
  localparam int SET_BITS      = $clog2(SETS_PER_BANK),
  localparam int TAG_BITS      = 29 - SET_BITS
) (
  input  logic                    clock,
  input  logic                    reset_n,
  input  logic                    core_enable,

  // West port
  input  logic                    wst_valid,
  output logic                    wst_ready,
  input  logic [LINE_BITS-1:0]    wst_data,
  input  logic [LINE_BYTES-1:0]   wst_mask,
  input  logic [ADDRESS_BITS-1:0] wst_address,
  input  logic [STREAM_BITS-1:0]  wst_stream,
  output logic                    beat_accepted,

  // Head beat at T
  output logic                    head_valid,
  output logic                    head_bank,
  output logic [SET_BITS-1:0]     head_set,
  output logic [TAG_BITS-1:0]     head_tag,
  output logic [STREAM_BITS-1:0]  head_stream,
  input  logic                    head_accept,

  // Beat at M
  output logic [LINE_BITS-1:0]    beat_data,
  output logic [LINE_BYTES-1:0]   beat_mask,

  // Activity per bank
  output logic [BANKS-1:0]        bank_pending
);

  localparam int DEPTH = 2;

  logic [1:0]                        count;
  logic [1:0]                        position;
  logic [DEPTH-1:0][LINE_BITS-1:0]   entry_data;
  logic [DEPTH-1:0][LINE_BYTES-1:0]  entry_mask;
  logic [DEPTH-1:0]                  entry_bank;
  logic [DEPTH-1:0][SET_BITS-1:0]    entry_set;
  logic [DEPTH-1:0][TAG_BITS-1:0]    entry_tag;
  logic [DEPTH-1:0][STREAM_BITS-1:0] entry_stream;
  logic                              write_pointer;
  logic                              read_pointer;
  logic                              merge_pointer;
  logic                              ready;
  logic                              push;
  logic                              pop;
  logic [1:0]                        count_next;
  logic [SET_BITS:0]                 wst_index;

  assign wst_ready     = ready;
  assign push          = wst_valid && ready;
  assign pop           = head_accept;
  assign beat_accepted = push;

  // ----------------------------------------------------------------------------
  // Port registers
  // ----------------------------------------------------------------------------
  // The index hash sits between the address pins and the entry registers, so
  // that the lookup in T starts from a registered set and tag. The tag is the
  // address above the index bits.
  assign wst_index = (SET_BITS + 1)'(line_index(wst_address, SET_BITS));

  always_ff @(posedge clock) begin
    if (push) begin
      entry_data[write_pointer] <= wst_data;
      entry_mask[write_pointer] <= wst_mask;
    end
  end

  // The line fields shift towards entry 0, so the lookup in T starts from
  // registers and not from a read mux. Data and mask stay in place.
  assign position = count - 2'(pop);

  always_ff @(posedge clock) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && position == 2'(i)) begin
        entry_bank[i]   <= wst_index[0];
        entry_set[i]    <= wst_index[SET_BITS:1];
        entry_tag[i]    <= wst_address[ADDRESS_BITS-1 -: TAG_BITS];
        entry_stream[i] <= wst_stream;
      end else if (pop && i < DEPTH - 1) begin
        entry_bank[i]   <= entry_bank[i + 1];
        entry_set[i]    <= entry_set[i + 1];
        entry_tag[i]    <= entry_tag[i + 1];
        entry_stream[i] <= entry_stream[i + 1];
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Occupancy and ready
  // ----------------------------------------------------------------------------
  // Ready is registered, so it falls one beat late: the second entry takes
  // the beat that arrives in that cycle.
  assign count_next = count + 2'(push) - 2'(pop);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      count         <= '0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      ready         <= 1'b0;
    end else begin
      count <= count_next;
      if (push) begin
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        read_pointer <= !read_pointer;
      end
      ready <= core_enable && count_next < 2'd2;
    end
  end

  // ----------------------------------------------------------------------------
  // Head
  // ----------------------------------------------------------------------------
  assign head_valid  = count != 2'd0;
  assign head_bank   = entry_bank[0];
  assign head_set    = entry_set[0];
  assign head_tag    = entry_tag[0];
  assign head_stream = entry_stream[0];

  // A popped entry is not written again before the end of the next cycle, so
  // M reads the beat data straight from its entry. The mask is on the
  // byte-valid loop, so it gets its own register and no mux.
  always_ff @(posedge clock) begin
    merge_pointer <= read_pointer;
    beat_mask     <= entry_mask[read_pointer];
  end

  assign beat_data = entry_data[merge_pointer];

  always_comb begin
    bank_pending = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (count > 2'(i)) begin
        bank_pending[entry_bank[i]] = 1'b1;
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
  reset_count: assert property (@(posedge reset_n) $time == 0 || count == '0);
  reset_write_pointer: assert property (@(posedge reset_n) $time == 0 || write_pointer == 1'b0);
  reset_read_pointer: assert property (@(posedge reset_n) $time == 0 || read_pointer == 1'b0);
  reset_ready: assert property (@(posedge reset_n) $time == 0 || ready == 1'b0);

endmodule
