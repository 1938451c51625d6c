// ----------------------------------------------------------------------------
// wcb_counters.sv    Event counters, shadows and first-error capture
// ----------------------------------------------------------------------------

module wcb_counters (
  input  logic        core_clock,
  input  logic        core_reset_n,
  input  logic        beat_accepted,
  input  logic        line_allocated,
  input  logic        line_retired,
  input  logic        request_rdown,
  input  logic        request_itomwr,
  input  logic        request_dirtyevict,
  input  logic        snoop_hit,
  input  logic        snoop_forward,
  input  logic        replay,
  input  logic        snoop_sampled,
  input  logic        error_valid_in,
  input  logic [3:0]  error_code_in,
  input  logic [6:0]  error_cqid_in,
  input  logic        ctl_enable,
  input  logic        ctl_snapshot,
  input  logic        ctl_error_clear,
  input  logic        ctl_in_reset,
  output logic        core_enable,
  output logic [31:0] shadow_accepted_beats,
  output logic [31:0] shadow_accepted_lines,
  output logic [31:0] shadow_retired_lines,
  output logic [31:0] shadow_lines_in_flight,
  output logic [31:0] shadow_request_rdown,
  output logic [31:0] shadow_request_itomwr,
  output logic [31:0] shadow_request_dirtyevict,
  output logic [31:0] shadow_snoop_hits,
  output logic [31:0] shadow_snoop_forwards,
  output logic [31:0] shadow_replays,
  output logic [31:0] shadow_snoops,
  output logic        error_valid,
  output logic [3:0]  error_code,
  output logic [6:0]  error_cqid,
  output logic        lines_idle
);

  // Counter indices
  localparam int ACCEPTED_BEATS   = 0;
  localparam int ACCEPTED_LINES   = 1;
  localparam int RETIRED_LINES    = 2;
  localparam int REQUEST_RDOWN    = 3;
  localparam int REQUEST_ITOMWR   = 4;
  localparam int REQUEST_EVICT    = 5;
  localparam int SNOOP_HITS       = 6;
  localparam int SNOOP_FORWARDS   = 7;
  localparam int REPLAYS          = 8;
  localparam int EVENT_COUNTERS   = 9;

  logic [EVENT_COUNTERS-1:0] event_pulse;
  logic [31:0]               count [EVENT_COUNTERS];
  logic [31:0]               shadow [EVENT_COUNTERS];
  logic [31:0]               lines_in_flight;
  logic [31:0]               shadow_in_flight;
  logic [31:0]               snoop_count;
  logic [31:0]               snoop_shadow;
  logic                      error_pending;
  logic [3:0]                error_code_pending;
  logic [6:0]                error_cqid_pending;
  logic                      snapshot_sampled;
  logic                      snapshot_previous;
  logic                      snapshot_load;
  logic                      clear_sampled;
  logic                      clear_previous;
  logic                      error_clear;
  logic                      error_capture;
  logic [1:0]                enable_delayed;

  // ----------------------------------------------------------------------------
  // Event registers
  // ----------------------------------------------------------------------------
  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      event_pulse <= '0;
      error_pending <= 1'b0;
    end else begin
      event_pulse[ACCEPTED_BEATS] <= beat_accepted;
      event_pulse[ACCEPTED_LINES] <= line_allocated;
      event_pulse[RETIRED_LINES] <= line_retired;
      event_pulse[REQUEST_RDOWN] <= request_rdown;
      event_pulse[REQUEST_ITOMWR] <= request_itomwr;
      event_pulse[REQUEST_EVICT] <= request_dirtyevict;
      event_pulse[SNOOP_HITS] <= snoop_hit;
      event_pulse[SNOOP_FORWARDS] <= snoop_forward;
      event_pulse[REPLAYS] <= replay;
      error_pending <= error_valid_in;
    end
  end

  always_ff @(posedge core_clock) begin
    error_code_pending <= error_code_in;
    error_cqid_pending <= error_cqid_in;
  end

  // ----------------------------------------------------------------------------
  // Counters
  // ----------------------------------------------------------------------------
  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      for (int i = 0; i < EVENT_COUNTERS; i++) begin
        count[i] <= '0;
      end
      lines_in_flight <= '0;
    end else begin
      for (int i = 0; i < EVENT_COUNTERS; i++) begin
        if (event_pulse[i]) begin
          count[i] <= count[i] + 32'd1;
        end
      end
      lines_in_flight <= lines_in_flight + 32'(event_pulse[ACCEPTED_LINES]) - 32'(event_pulse[RETIRED_LINES]);
    end
  end

  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      lines_idle <= 1'b1;
    end else begin
      lines_idle <= lines_in_flight == '0;
    end
  end

  // ----------------------------------------------------------------------------
  // Snoop counter
  // ----------------------------------------------------------------------------
  // Kept out of the event array, so that the array's registers keep their names
  // in the netlist. The snoop responder's port register gives the pulse.
  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      snoop_count <= '0;
    end else if (snoop_sampled) begin
      snoop_count <= snoop_count + 32'd1;
    end
  end

  // ----------------------------------------------------------------------------
  // Requests from the control domain
  // ----------------------------------------------------------------------------
  // SNAPSHOT and the error clear are one clk_ctl cycle long, two clk_core
  // cycles, so each acts on its first cycle only. Both are ignored while the
  // control domain is in reset, because its flops are not yet cleared after a
  // joint reset.
  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      snapshot_sampled <= 1'b0;
      snapshot_previous <= 1'b0;
      snapshot_load <= 1'b0;
      clear_sampled <= 1'b0;
      clear_previous <= 1'b0;
      error_clear <= 1'b0;
    end else begin
      snapshot_sampled <= ctl_snapshot & ~ctl_in_reset;
      snapshot_previous <= snapshot_sampled;
      snapshot_load <= snapshot_sampled & ~snapshot_previous;
      clear_sampled <= ctl_error_clear & ~ctl_in_reset;
      clear_previous <= clear_sampled;
      error_clear <= clear_sampled & ~clear_previous;
    end
  end

  // ENABLE is delayed by two cycles, longer than ctl_in_reset takes to assert,
  // so that the reset value taken by a control reset never reaches core_enable.
  always_ff @(posedge core_clock) begin
    enable_delayed[0] <= ctl_enable;
    enable_delayed[1] <= enable_delayed[0];
  end

  // A core reset alone loads the copy from the delayed register, which the
  // core reset does not clear, so the west port stays closed while ENABLE is 0.
  // In a joint reset the control domain is in reset and the copy is 1.
  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      core_enable <= ctl_in_reset ? 1'b1 : enable_delayed[1];
    end else if (!ctl_in_reset) begin
      core_enable <= enable_delayed[1];
    end
  end

  // ----------------------------------------------------------------------------
  // Shadows
  // ----------------------------------------------------------------------------
  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      for (int i = 0; i < EVENT_COUNTERS; i++) begin
        shadow[i] <= '0;
      end
      shadow_in_flight <= '0;
      snoop_shadow <= '0;
    end else if (snapshot_load) begin
      for (int i = 0; i < EVENT_COUNTERS; i++) begin
        shadow[i] <= count[i];
      end
      shadow_in_flight <= lines_in_flight;
      snoop_shadow <= snoop_count;
    end
  end

  assign shadow_accepted_beats = shadow[ACCEPTED_BEATS];
  assign shadow_accepted_lines = shadow[ACCEPTED_LINES];
  assign shadow_retired_lines = shadow[RETIRED_LINES];
  assign shadow_lines_in_flight = shadow_in_flight;
  assign shadow_request_rdown = shadow[REQUEST_RDOWN];
  assign shadow_request_itomwr = shadow[REQUEST_ITOMWR];
  assign shadow_request_dirtyevict = shadow[REQUEST_EVICT];
  assign shadow_snoop_hits = shadow[SNOOP_HITS];
  assign shadow_snoop_forwards = shadow[SNOOP_FORWARDS];
  assign shadow_replays = shadow[REPLAYS];
  assign shadow_snoops = snoop_shadow;

  // ----------------------------------------------------------------------------
  // First error
  // ----------------------------------------------------------------------------
  // An error that arrives with the clear is kept as the next first error.
  assign error_capture = error_pending & (~error_valid | error_clear);

  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      error_valid <= 1'b0;
      error_code <= '0;
      error_cqid <= '0;
    end else if (error_capture) begin
      error_valid <= 1'b1;
      error_code <= error_code_pending;
      error_cqid <= error_cqid_pending;
    end else if (error_clear) begin
      error_valid <= 1'b0;
      error_code <= '0;
      error_cqid <= '0;
    end
  end

  // ----------------------------------------------------------------------------
  // Reset check
  // ----------------------------------------------------------------------------
  // When the core reset is released, every register above that it clears holds its
  // reset value. The synchroniser's output rises at time zero, before any clock
  // edge, which is its start and not a release. Synthesis reads no assertions,
  // so this is for simulation only.
  reset_count: assert property (@(posedge core_reset_n) $time == 0
    || (count[ACCEPTED_BEATS] == '0 && count[ACCEPTED_LINES] == '0 && count[RETIRED_LINES] == '0
        && count[REQUEST_RDOWN] == '0 && count[REQUEST_ITOMWR] == '0 && count[REQUEST_EVICT] == '0
        && count[SNOOP_HITS] == '0 && count[SNOOP_FORWARDS] == '0 && count[REPLAYS] == '0));
  reset_shadow: assert property (@(posedge core_reset_n) $time == 0
    || (shadow[ACCEPTED_BEATS] == '0 && shadow[ACCEPTED_LINES] == '0 && shadow[RETIRED_LINES] == '0
        && shadow[REQUEST_RDOWN] == '0 && shadow[REQUEST_ITOMWR] == '0 && shadow[REQUEST_EVICT] == '0
        && shadow[SNOOP_HITS] == '0 && shadow[SNOOP_FORWARDS] == '0 && shadow[REPLAYS] == '0));
  reset_event_pulse: assert property (@(posedge core_reset_n) $time == 0 || event_pulse == '0);
  reset_error_pending: assert property (@(posedge core_reset_n) $time == 0 || error_pending == 1'b0);
  reset_lines_in_flight: assert property (@(posedge core_reset_n) $time == 0 || lines_in_flight == '0);
  reset_lines_idle: assert property (@(posedge core_reset_n) $time == 0 || lines_idle == 1'b1);
  reset_snapshot_sampled: assert property (@(posedge core_reset_n) $time == 0 || snapshot_sampled == 1'b0);
  reset_snapshot_previous: assert property (@(posedge core_reset_n) $time == 0 || snapshot_previous == 1'b0);
  reset_snapshot_load: assert property (@(posedge core_reset_n) $time == 0 || snapshot_load == 1'b0);
  reset_clear_sampled: assert property (@(posedge core_reset_n) $time == 0 || clear_sampled == 1'b0);
  reset_clear_previous: assert property (@(posedge core_reset_n) $time == 0 || clear_previous == 1'b0);
  reset_error_clear: assert property (@(posedge core_reset_n) $time == 0 || error_clear == 1'b0);
  reset_core_enable: assert property (@(posedge core_reset_n) $time == 0 || (ctl_in_reset ? core_enable == 1'b1 : !$isunknown(core_enable)));
  reset_shadow_in_flight: assert property (@(posedge core_reset_n) $time == 0 || shadow_in_flight == '0);
  reset_snoop_count: assert property (@(posedge core_reset_n) $time == 0 || snoop_count == '0);
  reset_snoop_shadow: assert property (@(posedge core_reset_n) $time == 0 || snoop_shadow == '0);
  reset_error_valid: assert property (@(posedge core_reset_n) $time == 0 || error_valid == 1'b0);
  reset_error_code: assert property (@(posedge core_reset_n) $time == 0 || error_code == '0);
  reset_error_cqid: assert property (@(posedge core_reset_n) $time == 0 || error_cqid == '0);

endmodule
