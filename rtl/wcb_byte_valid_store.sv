// ----------------------------------------------------------------------------
// wcb_byte_valid_store.sv    Byte-valid masks of one bank
// ----------------------------------------------------------------------------

module wcb_byte_valid_store
  import wcb_pkg::*;
(
  input  logic                  clock,
  input  logic                  reset_n,

  // Lookup at T
  input  logic                  lookup_valid,
  input  logic [WORD_BITS-1:0]  lookup_entry,

  // Merge at M
  input  logic                  merge_write,
  input  logic                  merge_allocate,
  input  logic [WORD_BITS-1:0]  merge_entry,
  input  logic [LINE_BYTES-1:0] merge_mask,
  output logic [LINE_BYTES-1:0] merged_mask,
  output logic                  merged_full
);

  logic [LINE_BYTES-1:0] read_mask;
  logic [LINE_BYTES-1:0] written_mask;
  logic                  bypass;
  logic [LINE_BYTES-1:0] base_mask;

  // ----------------------------------------------------------------------------
  // Bypass
  // ----------------------------------------------------------------------------
  // The SRAM write of the op in M lands at the same edge as the read of the op
  // in T, and that read returns the old word, so the written mask is kept for
  // one cycle and replaces the read data when the entries are equal.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      bypass <= 1'b0;
    end else begin
      bypass <= merge_write && merge_entry == lookup_entry;
    end
  end

  always_ff @(posedge clock) begin
    written_mask <= merged_mask;
  end

  // ----------------------------------------------------------------------------
  // Merge
  // ----------------------------------------------------------------------------
  // A new line starts empty whatever the word held before.
  always_comb begin
    base_mask = bypass ? written_mask : read_mask;
    if (merge_allocate) begin
      base_mask = '0;
    end
  end

  assign merged_mask = base_mask | (merge_write ? merge_mask : '0);
  assign merged_full = &merged_mask;

  // ----------------------------------------------------------------------------
  // SRAM
  // ----------------------------------------------------------------------------
  wcb_sram u_sram (
    .clock         (clock),
    .read_enable   (lookup_valid),
    .read_address  (lookup_entry),
    .write_enable  (merge_write),
    .write_address (merge_entry),
    .write_data    (merged_mask),
    .write_mask    ({LINE_BYTES{1'b1}}),
    .read_data     (read_mask)
  );

  // ----------------------------------------------------------------------------
  // Reset check
  // ----------------------------------------------------------------------------
  // When the core reset is released, every register above that it clears holds its
  // reset value. The synchroniser's output rises at time zero, before any clock
  // edge, which is its start and not a release. Synthesis reads no assertions,
  // so this is for simulation only.
  reset_bypass: assert property (@(posedge reset_n) $time == 0 || bypass == 1'b0);

endmodule
