module rake_sram_1p_256x64 (
  input  logic        clock,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  output logic [63:0] read_data
);

  logic write_access;
  logic read_access;

  assign write_access = enable & write;
  assign read_access = enable & ~write;

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clock),
    .A_MEN       (enable),
    .A_WEN       (write_access),
    .A_REN       (read_access),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        (write_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

endmodule
