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
  logic [7:0][1:0]                              slot_chips;
  logic [1:0]                                   turn;
  logic [FINGERS-1:0][11:0]                     sum_i;
  logic [FINGERS-1:0][11:0]                     sum_q;
  logic [FINGERS-1:0]                           enable;
  logic [FINGERS-1:0][1:0]                      target;
  logic [FINGERS-1:0][1:0][3:0][11:0]           finger_view_i;
  logic [FINGERS-1:0][1:0][3:0][11:0]           finger_view_q;
  logic [3:0][FINGERS-1:0][1:0][11:0]           antenna_view_i;
  logic [3:0][FINGERS-1:0][1:0][11:0]           antenna_view_q;
  logic                                         update_parity;
  logic [3:0][FINGERS-1:0][23:0]                update_taps;
  logic [3:0]                                   update_step;
  logic [3:0][13:0]                             error_step_i;
  logic [3:0][13:0]                             error_step_q;
  logic [3:0][13:0]                             error_difference_i;
  logic [3:0][13:0]                             error_difference_q;
  logic [3:0][13:0]                             step_i;
  logic [3:0][13:0]                             step_q;
  logic                                         delta_clock;

  // correlation with the first-pass chips, two sets by symbol parity
  assign parity = context_parity[finger_slot];
  assign slot_chips = context_chips[finger_slot];
  assign turn = 2'd0 - slot_chips[finger_chip];

  for (genvar finger = 0; finger < FINGERS; finger++) begin : u_accumulate
    logic signed [8:0]  sample_i;
    logic signed [8:0]  sample_q;
    logic signed [8:0]  turned_i;
    logic signed [8:0]  turned_q;
    logic [3:0][11:0]   set_i;
    logic [3:0][11:0]   set_q;
    logic [1:0]         antenna;
    logic               present;
    logic [11:0]        previous_i;
    logic [11:0]        previous_q;

    assign sample_i = 9'(signed'(finger_i[finger]));
    assign sample_q = 9'(signed'(finger_q[finger]));

    always_comb begin
      case (turn)
        2'd0: begin
          turned_i = sample_i;
          turned_q = sample_q;
        end
        2'd1: begin
          turned_i = -sample_q;
          turned_q = sample_i;
        end
        2'd2: begin
          turned_i = -sample_i;
          turned_q = -sample_q;
        end
        default: begin
          turned_i = sample_q;
          turned_q = -sample_i;
        end
      endcase
    end

    assign present = antenna_of(finger_sub, finger) < 4;
    assign antenna = 2'(antenna_of(finger_sub, finger));
    assign set_i = finger_view_i[finger][parity];
    assign set_q = finger_view_q[finger][parity];
    assign previous_i = (finger_chip == 3'd0) ? '0 : set_i[antenna];
    assign previous_q = (finger_chip == 3'd0) ? '0 : set_q[antenna];
    assign sum_i[finger] = previous_i + 12'(turned_i);
    assign sum_q[finger] = previous_q + 12'(turned_q);
    assign enable[finger] = finger_valid & present;
    assign target[finger] = antenna;
  end

  for (genvar set = 0; set < 2; set++) begin : u_set
    for (genvar antenna = 0; antenna < 4; antenna++) begin : u_antenna
      for (genvar finger = 0; finger < FINGERS; finger++) begin : u_finger
        logic        error_clock;
        logic [11:0] correlation_i;
        logic [11:0] correlation_q;

        rake_clock_gate u_gate (
          .clock       (clock),
          .enable      (enable[finger] & (parity == 1'(set)) & (target[finger] == 2'(antenna))),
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
    .enable      (update_request),
    .scan_en     (scan_en),
    .gated_clock (delta_clock)
  );

  assign update_taps = context_taps[track_slot];

  for (genvar antenna = 0; antenna < 4; antenna++) begin : u_delta
    logic [1:0][11:0]           finger_i_sets;
    logic [1:0][11:0]           finger_q_sets;
    logic [11:0]                error_now_i;
    logic [11:0]                error_now_q;
    logic [FINGERS-1:0][23:0]   antenna_taps;
    logic [23:0]                tap;
    logic signed [13:0]         difference_i;
    logic signed [13:0]         difference_q;

    assign finger_i_sets = antenna_view_i[antenna][update_finger];
    assign finger_q_sets = antenna_view_q[antenna][update_finger];
    assign error_now_i = finger_i_sets[update_parity];
    assign error_now_q = finger_q_sets[update_parity];
    assign antenna_taps = update_taps[antenna];
    assign tap = antenna_taps[update_finger];
    assign difference_i = (14'(signed'(error_now_i)) <<< 1) - 14'(signed'(tap[11:0]));
    assign difference_q = (14'(signed'(error_now_q)) <<< 1) - 14'(signed'(tap[23:12]));
    assign error_step_i[antenna] = difference_i;
    assign error_step_q[antenna] = difference_q;
    assign step_i[antenna] = signed'(error_difference_i[antenna]) >>> update_step;
    assign step_q[antenna] = signed'(error_difference_q[antenna]) >>> update_step;
  end

  // the step takes two cycles from the finger number, which the tap controller holds from its read until its write
  always_ff @(posedge delta_clock or negedge reset_n) begin
    if (!reset_n) begin
      error_difference_i <= '0;
      error_difference_q <= '0;
      update_step <= '0;
      delta_i <= '0;
      delta_q <= '0;
    end else begin
      error_difference_i <= error_step_i;
      error_difference_q <= error_step_q;
      update_step <= context_step[track_slot];
      delta_i <= step_i;
      delta_q <= step_q;
    end
  end

endmodule
