module rake_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clock,
  input  logic             reset_n,
  input  logic [WIDTH-1:0] data_async,
  output logic [WIDTH-1:0] data_sync
);

  logic [WIDTH-1:0] first_stage;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      first_stage <= '0;
      data_sync <= '0;
    end else begin
      first_stage <= data_async;
      data_sync <= first_stage;
    end
  end

endmodule
