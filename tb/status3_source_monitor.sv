// ----------------------------------------------------------------------------
// status3_source_monitor.sv    STATUS[3] source against the west port's gate
// ----------------------------------------------------------------------------

module status3_source_monitor (
  input logic core_clock,
  input logic core_reset_n,
  input logic control_enable,
  input logic ingress_enable
);

  bit   reset_seen  = 1'b0;
  bit   sampled     = 1'b0;
  bit   reported    = 1'b0;
  logic previous;
  int   changes     = 0;
  int   mismatches  = 0;

  function automatic void summary();
    reported = 1'b1;
    $display("status3 source: %0d changes of the core's copy, %0d mismatches", changes, mismatches);
  endfunction

  // ----------------------------------------------------------------------------
  // Mid-cycle compare
  // ----------------------------------------------------------------------------
  // The flops power up at random, so comparing starts one falling edge after
  // the core reset is seen low, once a rising edge has taken it. The reset is
  // read here rather than at the rising edge to stay clear of its own flop.
  always @(negedge core_clock) begin
    if (reset_seen) begin
      if (sampled && ingress_enable !== previous) changes++;
      previous = ingress_enable;
      sampled  = 1'b1;

      if (control_enable !== ingress_enable) begin
        mismatches++;
        $display("BENCH FAIL status3 source: at %0.3f ns u_control.core_enable is %b, u_ingress.core_enable is %b",
                 $realtime, control_enable, ingress_enable);
        summary();
        // Stop here, since the bench would print its pass line at the end.
        $fatal(1, "status3 source: the control registers and the west port see different copies of ENABLE");
      end
    end

    if (!core_reset_n) reset_seen = 1'b1;
  end

  // ----------------------------------------------------------------------------
  // Summary
  // ----------------------------------------------------------------------------
  // Final blocks run after the bench's verdict, so an idle run is flagged by
  // its fail line; the exit code stays 0 once $finish has been called.
  final begin
    if (!reported) summary();
    if (changes == 0) begin
      $display("BENCH FAIL status3 source: no change of the core's copy of ENABLE was seen");
      $fatal(1, "status3 source: nothing exercised");
    end
  end

endmodule

bind wcb status3_source_monitor u_status3_source (
  .core_clock     (core_clock),
  .core_reset_n   (core_reset_n),
  .control_enable (u_control.core_enable),
  .ingress_enable (u_ingress.core_enable)
);
