module rake_finger (
  input  logic               clock,
  input  logic               reset_n,
  input  logic signed [7:0]  sample_i,
  input  logic signed [7:0]  sample_q,
  input  logic signed [11:0] tap_i,
  input  logic signed [11:0] tap_q,
  output logic signed [20:0] product_i,
  output logic signed [20:0] product_q
);

  logic signed [19:0] i_by_i;
  logic signed [19:0] q_by_q;
  logic signed [19:0] q_by_i;
  logic signed [19:0] i_by_q;

  // partial products
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      i_by_i <= '0;
      q_by_q <= '0;
      q_by_i <= '0;
      i_by_q <= '0;
    end else begin
      i_by_i <= sample_i * tap_i;
      q_by_q <= sample_q * tap_q;
      q_by_i <= sample_q * tap_i;
      i_by_q <= sample_i * tap_q;
    end
  end

  // product with the conjugate tap
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      product_i <= '0;
      product_q <= '0;
    end else begin
      product_i <= 21'(i_by_i) + 21'(q_by_q);
      product_q <= 21'(q_by_i) - 21'(i_by_q);
    end
  end

endmodule
