module rake_clock_gate (
  input  logic clock,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clock
);

  sg13g2_slgcp_1 u_cell (
    .CLK  (clock),
    .GATE (enable),
    .SCE  (scan_en),
    .GCLK (gated_clock)
  );

endmodule
