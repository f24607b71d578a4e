module rake_tracker #(
  parameter  int FINGERS     = 4,
  localparam int SUB_BITS    = $clog2(FINGERS),
  localparam int FINGER_BITS = $clog2(FINGERS)
) (
  input  logic                               clock,
  input  logic                               reset_n,
  input  logic                               scan_en,
  input  logic                               flush,
  input  logic                               finger_valid,
  input  logic [2:0]                         finger_chip,
  input  logic [SUB_BITS-1:0]                finger_sub,
  input  logic [1:0]                         finger_slot,
  input  logic [FINGERS-1:0][7:0]            finger_i,
  input  logic [FINGERS-1:0][7:0]            finger_q,
  input  logic [2:0][3:0][FINGERS-1:0][23:0] context_taps,
  input  logic [2:0][FINGERS-1:0][5:0]       context_delays,
  input  logic [2:0][3:0]                    context_step,
  input  logic [2:0]                         context_half,
  input  logic [2:0]                         context_parity,
  input  logic [2:0][7:0][1:0]               context_chips,
  input  logic [2:0]                         slot_loaded,
  input  logic [2:0]                         slot_decided,
  input  logic [2:0]                         slot_update,
  output logic                               release_valid,
  output logic [1:0]                         release_slot,
  output logic                               update_request,
  output logic                               update_half,
  output logic [FINGERS-1:0][5:0]            update_delays,
  input  logic [FINGER_BITS-1:0]             update_finger,
  input  logic                               update_done,
  output logic [3:0][13:0]                   delta_i,
  output logic [3:0][13:0]                   delta_q
);

  function automatic int antenna_of(input logic [SUB_BITS-1:0] sub, input int finger);
    int antenna;
    antenna = int'(sub) - finger;
    if (antenna < 0) begin
      antenna = antenna + FINGERS;
    end
    return antenna;
  endfunction

  logic [1:0]                                   track_slot;
  logic [1:0]                                   later_slot;
  logic                                         parity;
  logic [2:0]                                   track_hot;
  logic [FINGERS-1:0]                           update_finger_hot;
  logic [7:0][1:0]                              slot_chips;
  logic [1:0]                                   turn;
  logic [FINGERS-1:0][11:0]                     sum_i;
  logic [FINGERS-1:0][11:0]                     sum_q;
  logic                                         turn_clock;
  logic                                         turn_valid;
  logic [FINGERS-1:0][1:0][3:0]                 write;
  logic [FINGERS-1:0][1:0][3:0][11:0]           finger_view_i;
  logic [FINGERS-1:0][1:0][3:0][11:0]           finger_view_q;
  logic [3:0][FINGERS-1:0][1:0][11:0]           antenna_view_i;
  logic [3:0][FINGERS-1:0][1:0][11:0]           antenna_view_q;
  logic                                         update_parity;
  logic [3:0]                                   update_step;
  logic [3:0][11:0]                             error_now_i;
  logic [3:0][11:0]                             error_now_q;
  logic [3:0][23:0]                             update_tap;
  logic [3:0][11:0]                             error_held_i;
  logic [3:0][11:0]                             error_held_q;
  logic [3:0][23:0]                             tap_held;
  logic [3:0][13:0]                             step_i;
  logic [3:0][13:0]                             step_q;
  logic                                         delta_clock;

  // correlation with the first-pass chips, two sets by symbol parity
  // the rotation and the set selects are registered first, which delays each accumulation by a cycle
  assign parity = context_parity[finger_slot];
  assign slot_chips = context_chips[finger_slot];
  assign turn = 2'd0 - slot_chips[finger_chip];

  rake_clock_gate u_turn_gate (
    .clock       (clock),
    .reset_n     (reset_n),
    .enable      (finger_valid | turn_valid),
    .scan_en     (scan_en),
    .gated_clock (turn_clock)
  );

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      turn_valid <= 1'b0;
    end else begin
      turn_valid <= finger_valid;
    end
  end

  for (genvar finger = 0; finger < FINGERS; finger++) begin : u_accumulate
    logic [3:0]       antenna_hot;
    logic [1:0][3:0]  write_next;
    logic [1:0][3:0]  select_next;
    logic [1:0][3:0]  select;
    logic [8:0]       operand_i;
    logic [8:0]       operand_q;
    logic             negate_i;
    logic             negate_q;
    logic [11:0]      previous_i;
    logic [11:0]      previous_q;

    for (genvar antenna = 0; antenna < 4; antenna++) begin : u_antenna
      assign antenna_hot[antenna] = antenna_of(finger_sub, finger) == antenna;
      for (genvar set = 0; set < 2; set++) begin : u_set
        assign write_next[set][antenna] = finger_valid & antenna_hot[antenna] & (parity == 1'(set));
        assign select_next[set][antenna] = antenna_hot[antenna] & (parity == 1'(set)) & (finger_chip != 3'd0);
      end
    end

    always_ff @(posedge turn_clock or negedge reset_n) begin
      if (!reset_n) begin
        write[finger] <= '0;
        select <= '0;
        operand_i <= '0;
        operand_q <= '0;
        negate_i <= 1'b0;
        negate_q <= 1'b0;
      end else begin
        write[finger] <= write_next;
        select <= select_next;
        operand_i <= 9'(signed'(turn[0] ? finger_q[finger] : finger_i[finger]));
        operand_q <= 9'(signed'(turn[0] ? finger_i[finger] : finger_q[finger]));
        negate_i <= turn[0] ^ turn[1];
        negate_q <= turn[1];
      end
    end

    logic [7:0][11:0] previous_term_i;
    logic [7:0][11:0] previous_term_q;

    for (genvar set = 0; set < 2; set++) begin : u_previous_set
      for (genvar row = 0; row < 4; row++) begin : u_previous_row
        assign previous_term_i[4 * set + row] = {12{select[set][row]}} & finger_view_i[finger][set][row];
        assign previous_term_q[4 * set + row] = {12{select[set][row]}} & finger_view_q[finger][set][row];
      end
    end

    always_comb begin
      previous_i = '0;
      previous_q = '0;
      for (int index = 0; index < 8; index++) begin
        previous_i = previous_i | previous_term_i[index];
        previous_q = previous_q | previous_term_q[index];
      end
    end

    // a negated sample enters inverted, with its carry
    assign sum_i[finger] = previous_i + 12'(signed'(operand_i ^ {9{negate_i}})) + 12'(negate_i);
    assign sum_q[finger] = previous_q + 12'(signed'(operand_q ^ {9{negate_q}})) + 12'(negate_q);
  end

  // the write bits open the correlation gates, so none may be left set when the reset ends
  always @(posedge reset_n) begin
    assert (write == '0);
  end

  for (genvar set = 0; set < 2; set++) begin : u_set
    for (genvar antenna = 0; antenna < 4; antenna++) begin : u_antenna
      for (genvar finger = 0; finger < FINGERS; finger++) begin : u_finger
        logic        error_clock;
        logic [11:0] correlation_i;
        logic [11:0] correlation_q;

        rake_clock_gate u_gate (
          .clock       (clock),
          .reset_n     (reset_n),
          .enable      (write[finger][set][antenna]),
          .scan_en     (scan_en),
          .gated_clock (error_clock)
        );

        always_ff @(posedge error_clock or negedge reset_n) begin
          if (!reset_n) begin
            correlation_i <= '0;
            correlation_q <= '0;
          end else begin
            correlation_i <= sum_i[finger];
            correlation_q <= sum_q[finger];
          end
        end

        assign finger_view_i[finger][set][antenna] = correlation_i;
        assign finger_view_q[finger][set][antenna] = correlation_q;
        assign antenna_view_i[antenna][finger][set] = correlation_i;
        assign antenna_view_q[antenna][finger][set] = correlation_q;
      end
    end
  end

  // updates in symbol order, each once the snapshot two symbols later is loaded
  assign later_slot = (track_slot == 2'd0) ? 2'd2 : track_slot - 2'd1;
  assign release_slot = track_slot;
  assign release_valid = slot_decided[track_slot] & ~flush & (update_request ? update_done : ~slot_update[track_slot]);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      track_slot <= '0;
      update_request <= 1'b0;
    end else if (flush) begin
      track_slot <= '0;
      update_request <= 1'b0;
    end else if (release_valid) begin
      track_slot <= (track_slot == 2'd2) ? 2'd0 : track_slot + 2'd1;
      update_request <= 1'b0;
    end else if (slot_decided[track_slot] & slot_update[track_slot] & slot_loaded[later_slot]) begin
      update_request <= 1'b1;
    end
  end

  assign update_half = context_half[track_slot];
  assign update_delays = context_delays[track_slot];
  assign update_parity = context_parity[track_slot];

  // tap step of the finger being updated
  rake_clock_gate u_delta_gate (
    .clock       (clock),
    .reset_n     (reset_n),
    .enable      (update_request),
    .scan_en     (scan_en),
    .gated_clock (delta_clock)
  );

  for (genvar slot = 0; slot < 3; slot++) begin : u_track_hot
    assign track_hot[slot] = track_slot == 2'(slot);
  end

  for (genvar finger = 0; finger < FINGERS; finger++) begin : u_update_hot
    assign update_finger_hot[finger] = update_finger == FINGER_BITS'(finger);
  end

  for (genvar antenna = 0; antenna < 4; antenna++) begin : u_delta
    logic signed [13:0] difference_i;
    logic signed [13:0] difference_q;

    logic [2*FINGERS-1:0][11:0] error_term_i;
    logic [2*FINGERS-1:0][11:0] error_term_q;
    logic [3*FINGERS-1:0][23:0] tap_term;

    for (genvar finger = 0; finger < FINGERS; finger++) begin : u_finger
      for (genvar set = 0; set < 2; set++) begin : u_set
        assign error_term_i[2 * finger + set] = {12{update_finger_hot[finger] & (update_parity == 1'(set))}} & antenna_view_i[antenna][finger][set];
        assign error_term_q[2 * finger + set] = {12{update_finger_hot[finger] & (update_parity == 1'(set))}} & antenna_view_q[antenna][finger][set];
      end

      for (genvar slot = 0; slot < 3; slot++) begin : u_slot
        assign tap_term[3 * finger + slot] = {24{update_finger_hot[finger] & track_hot[slot]}} & context_taps[slot][antenna][finger];
      end
    end

    always_comb begin
      error_now_i[antenna] = '0;
      error_now_q[antenna] = '0;
      update_tap[antenna] = '0;
      for (int index = 0; index < 2 * FINGERS; index++) begin
        error_now_i[antenna] = error_now_i[antenna] | error_term_i[index];
        error_now_q[antenna] = error_now_q[antenna] | error_term_q[index];
      end
      for (int index = 0; index < 3 * FINGERS; index++) begin
        update_tap[antenna] = update_tap[antenna] | tap_term[index];
      end
    end

    assign difference_i = (14'(signed'(error_held_i[antenna])) <<< 1) - 14'(signed'(tap_held[antenna][11:0]));
    assign difference_q = (14'(signed'(error_held_q[antenna])) <<< 1) - 14'(signed'(tap_held[antenna][23:12]));
    assign step_i[antenna] = difference_i >>> update_step;
    assign step_q[antenna] = difference_q >>> update_step;
  end

  // the step takes two cycles from the finger number, which the tap controller holds from its read until its write
  always_ff @(posedge delta_clock or negedge reset_n) begin
    if (!reset_n) begin
      error_held_i <= '0;
      error_held_q <= '0;
      tap_held <= '0;
      update_step <= '0;
      delta_i <= '0;
      delta_q <= '0;
    end else begin
      error_held_i <= error_now_i;
      error_held_q <= error_now_q;
      tap_held <= update_tap;
      update_step <= context_step[track_slot];
      delta_i <= step_i;
      delta_q <= step_q;
    end
  end

endmodule
