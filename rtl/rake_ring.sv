module rake_ring #(
  parameter int FINGERS = 4
) (
  input  logic                  ring_clock,
  input  logic                  ring_reset_n,
  input  logic                  ring_in,
  input  logic                  ring_shift,
  input  logic                  ring_update,
  output logic                  ring_out,
  input  logic                  core_clock,
  input  logic                  core_reset_n,
  input  logic                  core_ring_reset_n,
  output logic                  config_valid,
  output logic [6*FINGERS+12:0] config_word
);

  localparam int WIDTH = 6 * FINGERS + 13;

  function automatic logic [WIDTH-1:0] reset_config();
    logic [WIDTH-1:0] word;
    word = '0;
    for (int finger = 0; finger < FINGERS; finger++) begin
      word[6 * finger +: 6] = 6'(finger);
    end
    word[6 * FINGERS] = 1'b0;
    word[6 * FINGERS + 1 +: 4] = 4'd4;
    word[6 * FINGERS + 5 +: 8] = 8'd255;
    return word;
  endfunction

  localparam logic [WIDTH-1:0] RESET_CONFIG = reset_config();

  logic [WIDTH-1:0] chain;
  logic [WIDTH-1:0] shadow;
  logic             started;
  logic             request;
  logic             acknowledge_sync;
  logic             idle;
  logic             take_update;
  logic             send;
  logic             request_sync;
  logic             acknowledge;
  logic             load;
  logic             restarted;

  // shift register
  always_ff @(posedge ring_clock or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      chain <= RESET_CONFIG;
    end else if (ring_shift) begin
      chain <= {ring_in, chain[WIDTH-1:1]};
    end
  end

  assign ring_out = chain[0];

  // shadow register
  // the shadow has no reset, so that a reset never changes it while the core may be copying it.
  // It takes the reset values from the shift register in the cycle that starts the transfer at
  // the end of a ring reset. The synchronized reset gates that load, as it asserts on clk_ring.
  assign idle = request == acknowledge_sync;
  assign take_update = ring_update & ~ring_shift & idle & started;
  assign send = take_update | ~started;

  always_ff @(posedge ring_clock) begin
    if (send & ring_reset_n) begin
      shadow <= chain;
    end
  end

  // request toggle, flipped once more when the ring leaves reset
  always_ff @(posedge ring_clock or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      started <= 1'b0;
      request <= 1'b0;
    end else begin
      started <= 1'b1;
      if (send) begin
        request <= ~request;
      end
    end
  end

  rake_sync u_acknowledge_sync (
    .clock      (ring_clock),
    .reset_n    (ring_reset_n),
    .data_async (acknowledge),
    .data_sync  (acknowledge_sync)
  );

  // core side
  // a core reset leaves the handshake and the received word alone, so transfers go on through it
  rake_sync u_request_sync (
    .clock      (core_clock),
    .reset_n    (core_ring_reset_n),
    .data_async (request),
    .data_sync  (request_sync)
  );

  assign load = request_sync != acknowledge;

  always_ff @(posedge core_clock or negedge core_ring_reset_n) begin
    if (!core_ring_reset_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_sync;
    end
  end

  // received word
  // it returns to the reset values only when the core and the ring are both in reset. A ring
  // reset alone keeps it in use until the new transfer lands, and a core reset alone keeps it.
  always_ff @(posedge core_clock) begin
    if (!core_reset_n & !core_ring_reset_n) begin
      config_word <= RESET_CONFIG;
    end else if (load) begin
      config_word <= shadow;
    end
  end

  // the held word is announced again in the first cycle after a core reset
  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      restarted <= 1'b0;
      config_valid <= 1'b0;
    end else begin
      restarted <= 1'b1;
      config_valid <= load | ~restarted;
    end
  end

endmodule
