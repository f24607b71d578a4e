module rake_out (
  input  logic        core_clock,
  input  logic        core_reset_n,
  input  logic        codeword_valid,
  input  logic [15:0] codeword,
  output logic        codeword_ready,
  input  logic        mac_clock,
  input  logic        mac_reset_n,
  output logic        dec_valid,
  output logic [7:0]  dec_data,
  output logic [7:0]  dec_quality
);

  logic [3:0][15:0] entry;
  logic [2:0]       write_pointer;
  logic [2:0]       write_gray;
  logic [2:0]       read_gray_sync;
  logic             full;
  logic             push;
  wire              push_gray;
  logic [2:0]       read_pointer;
  logic [2:0]       read_gray;
  logic [2:0]       write_gray_sync;
  logic             empty;
  logic [15:0]      head;
  logic [2:0]       write_pointer_next;
  logic [2:0]       read_pointer_next;

  // write side
  rake_sync #(
    .WIDTH (3)
  ) u_read_gray_sync (
    .clock      (core_clock),
    .reset_n    (core_reset_n),
    .data_async (read_gray),
    .data_sync  (read_gray_sync)
  );

  assign full = write_gray == {~read_gray_sync[2:1], read_gray_sync[0]};
  assign codeword_ready = ~full;
  assign push = codeword_valid & ~full;
  assign write_pointer_next = write_pointer + 3'd1;

  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      write_pointer <= '0;
      entry <= '0;
    end else if (push) begin
      write_pointer <= write_pointer_next;
      entry[write_pointer[1:0]] <= codeword;
    end
  end

  // the Gray pointer sees push 20 ps late in simulation, where a push that changes inside
  // a clk_core edge's window then leaves the two pointers apart. Synthesis drops the delay.
  buf #0.02 (push_gray, push);

  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      write_gray <= '0;
    end else if (push_gray) begin
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // read side
  rake_sync #(
    .WIDTH (3)
  ) u_write_gray_sync (
    .clock      (mac_clock),
    .reset_n    (mac_reset_n),
    .data_async (write_gray),
    .data_sync  (write_gray_sync)
  );

  assign empty = read_gray == write_gray_sync;
  assign head = entry[read_pointer[1:0]];
  assign read_pointer_next = read_pointer + 3'd1;

  always_ff @(posedge mac_clock or negedge mac_reset_n) begin
    if (!mac_reset_n) begin
      read_pointer <= '0;
      read_gray <= '0;
      dec_valid <= 1'b0;
      dec_data <= '0;
      dec_quality <= '0;
    end else begin
      dec_valid <= ~empty;
      if (!empty) begin
        read_pointer <= read_pointer_next;
        read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
        dec_data <= head[7:0];
        dec_quality <= head[15:8];
      end
    end
  end

endmodule
