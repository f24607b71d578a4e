module rake_ring #(
  parameter int FINGERS = 4
) (
  input  logic                  ring_clock,
  input  logic                  ring_reset_n,
  input  logic                  ring_handshake_reset_n,
  input  logic                  ring_in,
  input  logic                  ring_shift,
  input  logic                  ring_update,
  output logic                  ring_out,
  input  logic                  core_clock,
  input  logic                  core_reset_n,
  input  logic                  core_handshake_reset_n,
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
  logic [WIDTH-1:0] held_word;
  logic             ring_started;
  logic             started;
  logic             request;
  logic             acknowledge_sync;
  logic             idle;
  logic             update;
  logic             take_update;
  logic             take_held;
  logic             held;
  logic             own_transfer;
  logic             request_sync;
  logic             acknowledge;
  logic             load;

  // shift register
  always_ff @(posedge ring_clock or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      chain <= RESET_CONFIG;
    end else if (ring_shift) begin
      chain <= {ring_in, chain[WIDTH-1:1]};
    end
  end

  assign ring_out = chain[0];

  always_ff @(posedge ring_clock or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      ring_started <= 1'b0;
    end else begin
      ring_started <= 1'b1;
    end
  end

  // shadow register
  // The shadow has no reset and changes only where a transfer starts, so that no reset changes
  // it while the core may be copying it. After a ring reset it takes the reset values from the
  // shift register. The handshake reset holds both toggles equal, so an update during a core
  // reset reaches the shadow and goes out with the transfer at the end of that reset.
  assign idle = request == acknowledge_sync;
  assign update = ring_update & ~ring_shift & ring_reset_n;
  assign take_update = update & idle;
  assign take_held = held & idle & ~update;

  always_ff @(posedge ring_clock) begin
    if (take_update | (~ring_started & ring_reset_n)) begin
      shadow <= chain;
    end else if (take_held) begin
      shadow <= held_word;
    end
  end

  // An update that meets the transfer sent at the end of a reset, or a held update's transfer,
  // waits here for the handshake, since the ring master cannot see those transfers. One that
  // meets the transfer of an update taken at once is ignored.
  always_ff @(posedge ring_clock or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      held <= 1'b0;
    end else if (idle) begin
      held <= 1'b0;
    end else if (update & own_transfer) begin
      held <= 1'b1;
    end
  end

  always_ff @(posedge ring_clock) begin
    if (update & ~idle & own_transfer) begin
      held_word <= chain;
    end
  end

  // request toggle, flipped once more when the handshake leaves reset
  always_ff @(posedge ring_clock or negedge ring_handshake_reset_n) begin
    if (!ring_handshake_reset_n) begin
      started <= 1'b0;
      request <= 1'b0;
      own_transfer <= 1'b0;
    end else begin
      started <= 1'b1;
      if (take_update | take_held | ~started) begin
        request <= ~request;
      end
      own_transfer <= (~started | take_held) & ~take_update | own_transfer & ~idle;
    end
  end

  rake_sync u_acknowledge_sync (
    .clock      (ring_clock),
    .reset_n    (ring_handshake_reset_n),
    .data_async (acknowledge),
    .data_sync  (acknowledge_sync)
  );

  // core side
  rake_sync u_request_sync (
    .clock      (core_clock),
    .reset_n    (core_handshake_reset_n),
    .data_async (request),
    .data_sync  (request_sync)
  );

  assign load = request_sync != acknowledge;

  always_ff @(posedge core_clock or negedge core_handshake_reset_n) begin
    if (!core_handshake_reset_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_sync;
    end
  end

  // received word
  // a ring reset alone keeps this word in use until the new transfer lands. The valid flag
  // shares that reset, so a ring reset that meets a load cannot hide it.
  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      config_valid <= 1'b0;
      config_word <= RESET_CONFIG;
    end else begin
      config_valid <= load;
      if (load) begin
        config_word <= shadow;
      end
    end
  end

endmodule
