module rake_clock_gate (
  input  logic clock,
  input  logic reset_n,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clock
);

  // The gate stays open while its registers are in reset, so that they also take the reset on a clock edge.
  // A reset synchronizer that starts low gives no falling edge in simulation, and a closed gate would then
  // leave its registers at their start values.
  sg13g2_slgcp_1 u_cell (
    .CLK  (clock),
    .GATE (enable | ~reset_n),
    .SCE  (scan_en),
    .GCLK (gated_clock)
  );

endmodule
