// ----------------------------------------------------------------------------
// wcb_egress.sv    Data channel reads, bank mux and credits
// ----------------------------------------------------------------------------

module wcb_egress
  import wcb_pkg::*;
#(
  parameter  int SETS_PER_BANK = 8,
  localparam int SET_BITS      = $clog2(SETS_PER_BANK),
  localparam int ENTRY_BITS    = SET_BITS + WAY_BITS
) (
  input  logic                             clock,
  input  logic                             reset_n,

  // Forwarded snoop data
  input  logic                             forward_valid,
  input  logic                             forward_bank,
  input  logic [ENTRY_BITS-1:0]            forward_entry,
  input  logic [UQID_BITS-1:0]             forward_uqid,

  // Write-back and drain data
  input  logic                             send_valid,
  input  logic                             send_bank,
  input  logic [ENTRY_BITS-1:0]            send_entry,
  input  logic [UQID_BITS-1:0]             send_uqid,
  input  logic                             send_bogus,

  // Credits
  output logic                             credit_available,
  output logic                             credit_overflow,

  // Bank reads
  output logic [BANKS-1:0]                 read_enable,
  output logic [ENTRY_BITS-1:0]            read_entry,
  input  logic [BANKS-1:0][LINE_BITS-1:0]  read_data,

  // Data channel
  output logic                             d2h_data_valid,
  output logic [UQID_BITS-1:0]             d2h_data_uqid,
  output logic                             d2h_data_bogus,
  output logic [LINE_BITS-1:0]             d2h_data_payload,
  input  logic                             d2h_data_credit
);

  // Read stage
  logic                   read_valid;
  logic                   read_bank;
  logic [UQID_BITS-1:0]   read_uqid;
  logic                   read_bogus;

  // Data stage
  logic                   data_valid;
  logic                   data_bank;
  logic [UQID_BITS-1:0]   data_uqid;
  logic                   data_bogus;

  logic                   port_credit;
  logic [CREDIT_BITS-1:0] credits;
  logic                   credits_full;
  logic [CREDIT_BITS-1:0] credits_kept;
  logic [CREDIT_BITS-1:0] credits_taken;
  logic                   take;

  // ----------------------------------------------------------------------------
  // Source select
  // ----------------------------------------------------------------------------
  // Snoop data goes first. The ownership engine sends no write-back in a
  // cycle with a snoop lookup, so the two never meet here.
  assign take = forward_valid || send_valid;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      read_valid <= take;
      data_valid <= read_valid;
    end
  end

  always_ff @(posedge clock) begin
    if (take) begin
      read_bank  <= forward_valid ? forward_bank : send_bank;
      read_entry <= forward_valid ? forward_entry : send_entry;
      read_uqid  <= forward_valid ? forward_uqid : send_uqid;
      read_bogus <= !forward_valid && send_bogus;
    end
    if (read_valid) begin
      data_bank  <= read_bank;
      data_uqid  <= read_uqid;
      data_bogus <= read_bogus;
    end
  end

  // Drain data reads nothing.
  assign read_enable[0] = read_valid && !read_bogus && !read_bank;
  assign read_enable[1] = read_valid && !read_bogus && read_bank;

  // ----------------------------------------------------------------------------
  // Output registers
  // ----------------------------------------------------------------------------
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      d2h_data_valid <= 1'b0;
      d2h_data_uqid  <= '0;
      d2h_data_bogus <= 1'b0;
    end else begin
      d2h_data_valid <= data_valid;
      d2h_data_uqid  <= data_valid ? data_uqid : '0;
      d2h_data_bogus <= data_valid && data_bogus;
    end
  end

  // The payload clears with its valid, so it is 0 from the first edge of a
  // core reset.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      d2h_data_payload <= '0;
    end else begin
      d2h_data_payload <= (data_valid && !data_bogus) ? read_data[data_bank] : '0;
    end
  end

  // ----------------------------------------------------------------------------
  // Credits
  // ----------------------------------------------------------------------------
  // Both next values are formed from registers, so the late take only picks
  // one of them.
  assign credit_available = credits != '0;
  assign credits_full     = port_credit && &credits;
  assign credit_overflow  = credits_full && !take;
  assign credits_kept     = credits_full ? credits : credits + CREDIT_BITS'(port_credit);
  assign credits_taken    = credits + CREDIT_BITS'(port_credit) - CREDIT_BITS'(1);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      port_credit <= 1'b0;
      credits     <= '0;
    end else begin
      port_credit <= d2h_data_credit;
      credits     <= take ? credits_taken : credits_kept;
    end
  end

  // ----------------------------------------------------------------------------
  // Reset check
  // ----------------------------------------------------------------------------
  // When the core reset is released, every register above that it clears holds its
  // reset value. The synchroniser's output rises at time zero, before any clock
  // edge, which is its start and not a release. Synthesis reads no assertions,
  // so this is for simulation only.
  reset_read_valid: assert property (@(posedge reset_n) $time == 0 || read_valid == 1'b0);
  reset_data_valid: assert property (@(posedge reset_n) $time == 0 || data_valid == 1'b0);
  reset_d2h_data_valid: assert property (@(posedge reset_n) $time == 0 || d2h_data_valid == 1'b0);
  reset_d2h_data_uqid: assert property (@(posedge reset_n) $time == 0 || d2h_data_uqid == '0);
  reset_d2h_data_bogus: assert property (@(posedge reset_n) $time == 0 || d2h_data_bogus == 1'b0);
  reset_d2h_data_payload: assert property (@(posedge reset_n) $time == 0 || d2h_data_payload == '0);
  reset_port_credit: assert property (@(posedge reset_n) $time == 0 || port_credit == 1'b0);
  reset_credits: assert property (@(posedge reset_n) $time == 0 || credits == '0);

endmodule
