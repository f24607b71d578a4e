module rake_smp_write (
  input  logic             clock,
  input  logic             reset_n,
  input  logic             smp_valid,
  input  logic [63:0]      smp_data,
  output logic             buffer_write,
  output logic [7:0]       buffer_address,
  output logic [3:0][31:0] buffer_data,
  output logic [8:0]       chip_count_gray
);

  logic             pin_valid;
  logic [63:0]      pin_data;
  logic [3:0][15:0] sample;
  logic             second_phase;
  logic             first_sample;
  logic             word_complete;
  logic [3:0][31:0] data_next;
  logic [8:0]       chip_count;

  // pin registers
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      pin_valid <= 1'b0;
      pin_data <= '0;
    end else begin
      pin_valid <= smp_valid;
      pin_data <= smp_data;
    end
  end

  // antenna bits are interleaved on the bus
  for (genvar antenna = 0; antenna < 4; antenna++) begin : g_antenna
    for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_bit
      assign sample[antenna][bit_index] = pin_data[4 * bit_index + antenna];
    end
  end

  // sample pairing
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      second_phase <= 1'b0;
    end else if (pin_valid) begin
      second_phase <= ~second_phase;
    end
  end

  assign first_sample = pin_valid & ~second_phase;
  assign word_complete = pin_valid & second_phase;

  // write port, launched on the falling edge for hold margin at the macro
  for (genvar antenna = 0; antenna < 4; antenna++) begin : g_word
    assign data_next[antenna][15:0] = first_sample ? sample[antenna] : buffer_data[antenna][15:0];
    assign data_next[antenna][31:16] = word_complete ? sample[antenna] : buffer_data[antenna][31:16];
  end

  always_ff @(negedge clock or negedge reset_n) begin
    if (!reset_n) begin
      buffer_write <= 1'b0;
      buffer_address <= '0;
      buffer_data <= '0;
    end else begin
      buffer_write <= word_complete;
      buffer_data <= data_next;
      if (word_complete) begin
        buffer_address <= chip_count[7:0];
      end
    end
  end

  // chip count, advanced at the macro write edge
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      chip_count <= '0;
    end else if (buffer_write) begin
      chip_count <= chip_count + 9'd1;
    end
  end

  // the Gray copy trails the write edge by a full period, so the core never reads a word still being written
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      chip_count_gray <= '0;
    end else begin
      chip_count_gray <= chip_count ^ (chip_count >> 1);
    end
  end

endmodule
