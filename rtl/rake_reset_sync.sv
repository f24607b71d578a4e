module rake_reset_sync #(
  parameter bit ASYNC_ASSERT = 1'b1
) (
  input  logic clock,
  input  logic reset_n_async,
  input  logic test_mode,
  output logic reset_n
);

  logic first_stage;
  logic second_stage;

  if (ASYNC_ASSERT) begin : async_assert
    always_ff @(posedge clock or negedge reset_n_async) begin
      if (!reset_n_async) begin
        first_stage <= 1'b0;
        second_stage <= 1'b0;
      end else begin
        first_stage <= 1'b1;
        second_stage <= first_stage;
      end
    end
  end else begin : sync_assert
    // both edges pass the two stages, so the registers behind clear only just after a clock edge
    always_ff @(posedge clock) begin
      first_stage <= reset_n_async;
      second_stage <= first_stage;
    end
  end

  // scan must reach every flop, so test mode hands the pin straight through
  assign reset_n = test_mode ? reset_n_async : second_stage;

endmodule
