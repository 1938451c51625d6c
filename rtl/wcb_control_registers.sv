// ----------------------------------------------------------------------------
// wcb_control_registers.sv    AXI4-Lite slave and control registers
// ----------------------------------------------------------------------------

module wcb_control_registers #(
  parameter int SETS_PER_BANK = 8
) (
  input  logic        ctl_clock,
  input  logic        ctl_reset_n,
  input  logic        ctl_awvalid,
  output logic        ctl_awready,
  input  logic [11:0] ctl_awaddr,
  input  logic        ctl_wvalid,
  output logic        ctl_wready,
  input  logic [31:0] ctl_wdata,
  input  logic [3:0]  ctl_wstrb,
  output logic        ctl_bvalid,
  input  logic        ctl_bready,
  output logic [1:0]  ctl_bresp,
  input  logic        ctl_arvalid,
  output logic        ctl_arready,
  input  logic [11:0] ctl_araddr,
  output logic        ctl_rvalid,
  input  logic        ctl_rready,
  output logic [31:0] ctl_rdata,
  output logic [1:0]  ctl_rresp,
  input  logic [31:0] shadow_accepted_beats,
  input  logic [31:0] shadow_accepted_lines,
  input  logic [31:0] shadow_retired_lines,
  input  logic [31:0] shadow_lines_in_flight,
  input  logic [31:0] shadow_request_rdown,
  input  logic [31:0] shadow_request_itomwr,
  input  logic [31:0] shadow_request_dirtyevict,
  input  logic [31:0] shadow_snoop_hits,
  input  logic [31:0] shadow_snoop_forwards,
  input  logic [31:0] shadow_replays,
  input  logic [31:0] shadow_snoops,
  input  logic        error_valid,
  input  logic [3:0]  error_code,
  input  logic [6:0]  error_cqid,
  input  logic        lines_idle,
  input  logic        core_out_of_reset,
  // The core's copy of ENABLE, read as STATUS[3]. It runs on clk_core, of
  // which clk_ctl is the divided clock, so the read path is timed as a
  // synchronous one.
  input  logic        core_enable,
  output logic        ctl_enable,
  output logic        ctl_snapshot,
  output logic        ctl_error_clear
);

  // ----------------------------------------------------------------------------
  // Register map
  // ----------------------------------------------------------------------------
  localparam logic [9:0] ID_WORD              = 10'h000;
  localparam logic [9:0] CONFIG_WORD          = 10'h001;
  localparam logic [9:0] ENABLE_WORD          = 10'h002;
  localparam logic [9:0] STATUS_WORD          = 10'h003;
  localparam logic [9:0] ERROR_WORD           = 10'h004;
  localparam logic [9:0] SNAPSHOT_WORD        = 10'h005;
  localparam logic [9:0] ACCEPTED_BEATS_WORD  = 10'h008;
  localparam logic [9:0] ACCEPTED_LINES_WORD  = 10'h009;
  localparam logic [9:0] RETIRED_LINES_WORD   = 10'h00A;
  localparam logic [9:0] IN_FLIGHT_WORD       = 10'h00B;
  localparam logic [9:0] REQ_RDOWN_WORD       = 10'h00C;
  localparam logic [9:0] REQ_ITOMWR_WORD      = 10'h00D;
  localparam logic [9:0] REQ_DIRTYEVICT_WORD  = 10'h00E;
  localparam logic [9:0] SNOOP_HITS_WORD      = 10'h00F;
  localparam logic [9:0] SNOOP_FORWARDS_WORD  = 10'h010;
  localparam logic [9:0] REPLAYS_WORD         = 10'h011;
  localparam logic [9:0] SNOOPS_WORD          = 10'h012;

  localparam logic [31:0] ID_VALUE     = 32'h5743_4203;
  localparam logic [31:0] CONFIG_VALUE = {4'h0, 12'(8 * SETS_PER_BANK), 4'd2, 4'd4, 8'(SETS_PER_BANK)};

  logic        write_ready;
  logic        write_pending;
  logic [9:0]  write_word;
  logic        enable_write;
  logic        enable_value;
  logic        clear_request;
  logic        write_response;
  logic        read_ready;
  logic        read_pending;
  logic [9:0]  read_word;
  logic        read_response;
  logic [31:0] read_data;
  logic [31:0] read_value;

  // ----------------------------------------------------------------------------
  // Write channel
  // ----------------------------------------------------------------------------
  // Ready rises one cycle after both valids, so a single valid is never taken
  // as a handshake.
  always_ff @(posedge ctl_clock) begin
    if (!ctl_reset_n) begin
      write_ready <= 1'b0;
      write_pending <= 1'b0;
      write_response <= 1'b0;
    end else begin
      write_ready <= ctl_awvalid & ctl_wvalid & ~write_ready & ~write_pending & ~write_response;
      write_pending <= write_ready;
      if (write_pending) begin
        write_response <= 1'b1;
      end else if (ctl_bready) begin
        write_response <= 1'b0;
      end
    end
  end

  always_ff @(posedge ctl_clock) begin
    if (write_ready) begin
      write_word <= ctl_awaddr[11:2];
      enable_write <= ctl_wstrb[0];
      enable_value <= ctl_wdata[0];
      clear_request <= ctl_wstrb[3] & ctl_wdata[31];
    end
  end

  // ----------------------------------------------------------------------------
  // Register writes
  // ----------------------------------------------------------------------------
  always_ff @(posedge ctl_clock) begin
    if (!ctl_reset_n) begin
      ctl_enable <= 1'b1;
      ctl_snapshot <= 1'b0;
      ctl_error_clear <= 1'b0;
    end else begin
      if (write_pending && write_word == ENABLE_WORD && enable_write) begin
        ctl_enable <= enable_value;
      end
      ctl_snapshot <= write_pending && write_word == SNAPSHOT_WORD;
      ctl_error_clear <= write_pending && write_word == ERROR_WORD && clear_request;
    end
  end

  // ----------------------------------------------------------------------------
  // Read channel
  // ----------------------------------------------------------------------------
  always_ff @(posedge ctl_clock) begin
    if (!ctl_reset_n) begin
      read_ready <= 1'b0;
      read_pending <= 1'b0;
      read_response <= 1'b0;
    end else begin
      read_ready <= ctl_arvalid & ~read_ready & ~read_pending & ~read_response;
      read_pending <= read_ready;
      if (read_pending) begin
        read_response <= 1'b1;
      end else if (ctl_rready) begin
        read_response <= 1'b0;
      end
    end
  end

  always_ff @(posedge ctl_clock) begin
    if (read_ready) begin
      read_word <= ctl_araddr[11:2];
    end
  end

  always_comb begin
    case (read_word)
      ID_WORD:             read_value = ID_VALUE;
      CONFIG_WORD:         read_value = CONFIG_VALUE;
      ENABLE_WORD:         read_value = {31'd0, ctl_enable};
      STATUS_WORD:         read_value = {28'd0, core_enable, error_valid, lines_idle, core_out_of_reset};
      ERROR_WORD:          read_value = {error_valid, 16'd0, error_cqid, 4'd0, error_code};
      ACCEPTED_BEATS_WORD: read_value = shadow_accepted_beats;
      ACCEPTED_LINES_WORD: read_value = shadow_accepted_lines;
      RETIRED_LINES_WORD:  read_value = shadow_retired_lines;
      IN_FLIGHT_WORD:      read_value = shadow_lines_in_flight;
      REQ_RDOWN_WORD:      read_value = shadow_request_rdown;
      REQ_ITOMWR_WORD:     read_value = shadow_request_itomwr;
      REQ_DIRTYEVICT_WORD: read_value = shadow_request_dirtyevict;
      SNOOP_HITS_WORD:     read_value = shadow_snoop_hits;
      SNOOP_FORWARDS_WORD: read_value = shadow_snoop_forwards;
      REPLAYS_WORD:        read_value = shadow_replays;
      SNOOPS_WORD:         read_value = shadow_snoops;
      default:             read_value = '0;
    endcase
  end

  always_ff @(posedge ctl_clock) begin
    if (!ctl_reset_n) begin
      read_data <= '0;
    end else if (read_pending) begin
      read_data <= read_value;
    end else if (read_response & ctl_rready) begin
      read_data <= '0;
    end
  end

  // ----------------------------------------------------------------------------
  // Outputs
  // ----------------------------------------------------------------------------
  // Ready and valid are forced low by the synchroniser output itself, because
  // clk_ctl is stopped during a joint reset and the flops cannot clear.
  assign ctl_awready = write_ready & ctl_reset_n;
  assign ctl_wready = write_ready & ctl_reset_n;
  assign ctl_bvalid = write_response & ctl_reset_n;
  assign ctl_arready = read_ready & ctl_reset_n;
  assign ctl_rvalid = read_response & ctl_reset_n;
  assign ctl_rdata = read_data & {32{ctl_reset_n}};
  assign ctl_bresp = 2'b00;
  assign ctl_rresp = 2'b00;

endmodule
