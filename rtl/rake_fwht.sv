module rake_fwht (
  input  logic             clock,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic             start,
  input  logic [7:0][11:0] chip_i,
  input  logic [7:0][11:0] chip_q,
  output logic             done,
  output logic             busy,
  output logic [5:0]       codeword,
  output logic [1:0]       phase,
  output logic [7:0]       quality,
  output logic [7:0][1:0]  chips
);

  localparam logic [4:0] FIRST_DECISION = 5'd2;
  localparam logic [4:0] LAST_DECISION = 5'd17;

  logic             unit_clock;
  logic             capture_clock;
  logic [7:0][11:0] held_i;
  logic [7:0][11:0] held_q;
  logic [4:0]       step;
  logic [4:0]       step_next;
  logic [1:0]       phi2;
  logic [1:0]       phi3;
  logic [1:0]       turn [8];
  logic             select_q [8];
  logic             negate_i [8];
  logic             negate_q [8];
  logic [13:0]      term_i [8];
  logic [13:0]      term_q [8];
  logic [13:0]      part_i [2];
  logic [13:0]      part_q [2];
  logic [13:0]      peak [2];
  logic [3:0]       turns [2];
  logic [14:0]      score;
  logic [1:0]       pick_phi4;
  logic [1:0]       pick_q;
  logic [3:0]       decision_pair;
  logic             decision_valid;
  logic             beats;
  logic [14:0]      best_score;
  logic [1:0]       best_phi4;
  logic [1:0]       best_q;
  logic [3:0]       best_pair;

  // clock gates
  rake_clock_gate u_unit_gate (
    .clock       (clock),
    .reset_n     (reset_n),
    .enable      (busy | start),
    .scan_en     (scan_en),
    .gated_clock (unit_clock)
  );

  rake_clock_gate u_capture_gate (
    .clock       (clock),
    .reset_n     (reset_n),
    .enable      (start),
    .scan_en     (scan_en),
    .gated_clock (capture_clock)
  );

  // chip capture
  always_ff @(posedge capture_clock or negedge reset_n) begin
    if (!reset_n) begin
      held_i <= '0;
      held_q <= '0;
    end else begin
      held_i <= chip_i;
      held_q <= chip_q;
    end
  end

  // sequencer
  assign step_next = start ? '0 : step + 5'd1;

  always_ff @(posedge unit_clock or negedge reset_n) begin
    if (!reset_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      step <= '0;
    end else begin
      busy <= start | (busy & ~done);
      done <= busy & ~start & (step == LAST_DECISION);
      step <= step_next;
    end
  end

  // busy and done hand the decision over, so both must be clear when the reset ends
  always @(posedge reset_n) begin
    assert (!busy && !done);
  end

  // chip turns of the next pair
  assign phi2 = step_next[1:0];
  assign phi3 = step_next[3:2];

  // Chips 0 to 3 (part 0) are summed with an extra half turn, which negates their sum.
  // Chip 3 always enters negated, so the plain sum can reach +8192, while the negated
  // one stays within 14 bits.
  always_comb begin
    turn[0] = phi2 + phi3 + 2'd2;
    turn[1] = phi3 + 2'd2;
    turn[2] = phi2 + 2'd2;
    turn[3] = 2'd0;
    turn[4] = phi2 + phi3;
    turn[5] = phi3;
    turn[6] = phi2 + 2'd2;
    turn[7] = 2'd0;
  end

  // The rotation controls are registered a cycle ahead, because each one drives up to
  // 48 bits of the terms.
  for (genvar n = 0; n < 8; n++) begin : g_chip
    always_ff @(posedge unit_clock or negedge reset_n) begin
      if (!reset_n) begin
        select_q[n] <= 1'b0;
        negate_i[n] <= 1'b0;
        negate_q[n] <= 1'b0;
      end else begin
        select_q[n] <= turn[n][0];
        negate_i[n] <= turn[n][1];
        negate_q[n] <= turn[n][1] ^ turn[n][0];
      end
    end

    // rotate by (-j)^turn, negation as inversion plus a carry into the sum
    assign term_i[n] = (select_q[n] ? {{2{held_q[n][11]}}, held_q[n]} : {{2{held_i[n][11]}}, held_i[n]})
                     ^ {14{negate_i[n]}};
    assign term_q[n] = (select_q[n] ? {{2{held_i[n][11]}}, held_i[n]} : {{2{held_q[n][11]}}, held_q[n]})
                     ^ {14{negate_q[n]}};
  end

  // The 16 candidates of a pair need no phi4 stage, because their score splits into
  // two independent parts. The best is the peak of Re(part 1 * (-j)^q) over q plus the
  // peak of Re(-part 0 * (-j)^m) over m, with phi4 = m - q. Every rotation that reaches
  // its peak is marked in turns for the tie rule.
  for (genvar p = 0; p < 2; p++) begin : g_part
    logic [13:0] sum_i;
    logic [13:0] sum_q;
    logic [13:0] size_i;
    logic [13:0] size_q;
    logic        i_ahead;
    logic        i_level;

    // phi2 and phi3 stages
    assign sum_i = term_i[4 * p] + term_i[4 * p + 1] + term_i[4 * p + 2] + term_i[4 * p + 3]
                 + 14'(negate_i[4 * p]) + 14'(negate_i[4 * p + 1])
                 + 14'(negate_i[4 * p + 2]) + 14'(negate_i[4 * p + 3]);
    assign sum_q = term_q[4 * p] + term_q[4 * p + 1] + term_q[4 * p + 2] + term_q[4 * p + 3]
                 + 14'(negate_q[4 * p]) + 14'(negate_q[4 * p + 1])
                 + 14'(negate_q[4 * p + 2]) + 14'(negate_q[4 * p + 3]);

    always_ff @(posedge unit_clock or negedge reset_n) begin
      if (!reset_n) begin
        part_i[p] <= '0;
        part_q[p] <= '0;
      end else begin
        part_i[p] <= sum_i;
        part_q[p] <= sum_q;
      end
    end

    // peak over the four rotations
    assign size_i = part_i[p][13] ? -part_i[p] : part_i[p];
    assign size_q = part_q[p][13] ? -part_q[p] : part_q[p];
    assign i_ahead = size_i > size_q;
    assign i_level = size_i == size_q;

    always_ff @(posedge unit_clock or negedge reset_n) begin
      if (!reset_n) begin
        peak[p] <= '0;
        turns[p] <= '0;
      end else begin
        peak[p] <= i_ahead ? size_i : size_q;
        turns[p][0] <= (i_ahead | i_level) & ~part_i[p][13];
        turns[p][1] <= ~i_ahead & ~part_q[p][13];
        turns[p][2] <= (i_ahead | i_level) & (part_i[p][13] | (part_i[p] == '0));
        turns[p][3] <= ~i_ahead & (part_q[p][13] | (part_q[p] == '0));
      end
    end
  end

  // best candidate of the pair, lowest phi4 then lowest q
  assign score = 15'(peak[0]) + 15'(peak[1]);

  always_comb begin
    pick_phi4 = '0;
    pick_q = '0;
    for (int phi4 = 3; phi4 >= 0; phi4--) begin
      for (int q = 3; q >= 0; q--) begin
        if (turns[1][q] && turns[0][(phi4 + q + 2) % 4]) begin
          pick_phi4 = 2'(phi4);
          pick_q = 2'(q);
        end
      end
    end
  end

  // Pairs arrive in increasing order, so an equal score replaces the best only with a
  // lower phi4. The inverted phi4 below the score gives that order in one compare.
  assign decision_pair = step[3:0] - 4'd2;
  assign decision_valid = (step >= FIRST_DECISION) & (step <= LAST_DECISION);
  assign beats = {score, ~pick_phi4} > {best_score, ~best_phi4};

  always_ff @(posedge unit_clock or negedge reset_n) begin
    if (!reset_n) begin
      best_score <= '0;
      best_phi4 <= '0;
      best_q <= '0;
      best_pair <= '0;
    end else if (decision_valid & ((step == FIRST_DECISION) | beats)) begin
      best_score <= score;
      best_phi4 <= pick_phi4;
      best_q <= pick_q;
      best_pair <= decision_pair;
    end
  end

  // outputs
  assign codeword = {best_phi4, best_pair};
  assign phase = best_q;

  // the best score is never negative, because -x is a candidate wherever x is
  assign quality = (best_score[14:12] != '0) ? 8'hff : best_score[11:4];

  assign chips[0] = best_q + best_pair[1:0] + best_pair[3:2] + best_phi4;
  assign chips[1] = best_q + best_pair[3:2] + best_phi4;
  assign chips[2] = best_q + best_pair[1:0] + best_phi4;
  assign chips[3] = best_q + best_phi4 + 2'd2;
  assign chips[4] = best_q + best_pair[1:0] + best_pair[3:2];
  assign chips[5] = best_q + best_pair[3:2];
  assign chips[6] = best_q + best_pair[1:0] + 2'd2;
  assign chips[7] = best_q;

endmodule
