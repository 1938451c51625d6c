// ----------------------------------------------------------------------------
// wcb_fill_buffer.sv    Host fill data entries and their credits
// ----------------------------------------------------------------------------

module wcb_fill_buffer
  import wcb_pkg::*;
(
  input  logic                 clock,
  input  logic                 reset_n,

  // Host data channel
  input  logic                 h2d_data_valid,
  input  logic [CQID_BITS-1:0] h2d_data_cqid,
  input  logic [LINE_BITS-1:0] h2d_data_payload,
  output logic                 h2d_data_credit,

  // Fill at T
  output logic                 issue_valid,
  output logic [CQID_BITS-1:0] issue_cqid,

  // Write data at M, a fill or else the beat
  input  logic [LINE_BITS-1:0] beat_data,
  output logic [LINE_BITS-1:0] write_data,

  // Activity per bank
  output logic [BANKS-1:0]     bank_pending
);

  localparam int DEPTH = 2;

  logic [DEPTH-1:0]                entry_valid;
  logic [DEPTH-1:0]                entry_waiting;
  logic [DEPTH-1:0][CQID_BITS-1:0] entry_cqid;
  logic [DEPTH-1:0][LINE_BITS-1:0] entry_data;
  logic                            write_pointer;
  logic                            issue_pointer;
  logic                            merging;
  logic                            merge_pointer;
  logic [1:0]                      credits_owed;
  logic                            credit_next;

  // ----------------------------------------------------------------------------
  // Port registers
  // ----------------------------------------------------------------------------
  // The host holds a credit for every fill, so the entry at the write pointer
  // is always free when a fill arrives.
  always_ff @(posedge clock) begin
    if (h2d_data_valid) begin
      entry_cqid[write_pointer] <= h2d_data_cqid;
      entry_data[write_pointer] <= h2d_data_payload;
    end
  end

  // ----------------------------------------------------------------------------
  // Issue and free
  // ----------------------------------------------------------------------------
  // A fill always wins T, so it issues in the cycle after it
  // arrives and frees its entry after M.
  assign issue_valid = entry_waiting[issue_pointer];
  assign issue_cqid  = entry_cqid[issue_pointer];

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      entry_valid   <= '0;
      entry_waiting <= '0;
      write_pointer <= 1'b0;
      issue_pointer <= 1'b0;
      merging       <= 1'b0;
      merge_pointer <= 1'b0;
    end else begin
      if (h2d_data_valid) begin
        entry_valid[write_pointer]   <= 1'b1;
        entry_waiting[write_pointer] <= 1'b1;
        write_pointer                <= !write_pointer;
      end
      if (issue_valid) begin
        entry_waiting[issue_pointer] <= 1'b0;
        issue_pointer                <= !issue_pointer;
      end
      if (merging) begin
        entry_valid[merge_pointer] <= 1'b0;
      end
      merging       <= issue_valid;
      merge_pointer <= issue_pointer;
    end
  end

  // A fill in T holds every beat back, so M never holds a fill and a beat at
  // once and both banks share one write data mux.
  assign write_data = merging ? entry_data[merge_pointer] : beat_data;

  // ----------------------------------------------------------------------------
  // Credits
  // ----------------------------------------------------------------------------
  // The reset value returns the whole depth once the core leaves reset.
  assign credit_next = credits_owed != 2'd0 || merging;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      credits_owed    <= 2'(DEPTH);
      h2d_data_credit <= 1'b0;
    end else begin
      credits_owed    <= credits_owed + 2'(merging) - 2'(credit_next);
      h2d_data_credit <= credit_next;
    end
  end

  // Bank of each entry
  assign bank_pending[0] = (entry_valid[0] && !entry_cqid[0][CQID_BITS-1])
                           || (entry_valid[1] && !entry_cqid[1][CQID_BITS-1]);
  assign bank_pending[1] = (entry_valid[0] && entry_cqid[0][CQID_BITS-1])
                           || (entry_valid[1] && entry_cqid[1][CQID_BITS-1]);

  // ----------------------------------------------------------------------------
  // Reset check
  // ----------------------------------------------------------------------------
  // When the core reset is released, every register above that it clears holds its
  // reset value. The synchroniser's output rises at time zero, before any clock
  // edge, which is its start and not a release. Synthesis reads no assertions,
  // so this is for simulation only.
  reset_entry_valid: assert property (@(posedge reset_n) $time == 0 || entry_valid == '0);
  reset_entry_waiting: assert property (@(posedge reset_n) $time == 0 || entry_waiting == '0);
  reset_write_pointer: assert property (@(posedge reset_n) $time == 0 || write_pointer == 1'b0);
  reset_issue_pointer: assert property (@(posedge reset_n) $time == 0 || issue_pointer == 1'b0);
  reset_merging: assert property (@(posedge reset_n) $time == 0 || merging == 1'b0);
  reset_merge_pointer: assert property (@(posedge reset_n) $time == 0 || merge_pointer == 1'b0);
  reset_credits_owed: assert property (@(posedge reset_n) $time == 0 || credits_owed == 2'(DEPTH));
  reset_h2d_data_credit: assert property (@(posedge reset_n) $time == 0 || h2d_data_credit == 1'b0);

endmodule
