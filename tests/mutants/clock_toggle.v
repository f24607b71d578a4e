module clock_toggle;
  reg clock = 1'b0;
  always @($global_clock) clock <= !clock;
  stream_control u_model (.clk_core (clock));
endmodule
