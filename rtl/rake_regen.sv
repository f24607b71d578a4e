module rake_regen #(
  parameter  int FINGERS  = 4,
  localparam int SUB_BITS = $clog2(FINGERS)
) (
  input  logic                               clock,
  input  logic                               reset_n,
  input  logic                               scan_en,
  input  logic                               flush,
  input  logic                               stream_valid,
  input  logic [2:0]                         stream_chip,
  input  logic [SUB_BITS-1:0]                stream_sub,
  input  logic [1:0]                         stream_slot,
  output logic                               stream_allowed,
  input  logic [2:0]                         slot_decided,
  input  logic                               second_waiting,
  output logic                               shift_valid,
  output logic [1:0]                         shift_slot,
  output logic                               written_valid,
  output logic [1:0]                         written_slot,
  input  logic                               second_valid,
  input  logic [1:0]                         second_slot,
  input  logic [7:0][1:0]                    second_chips,
  input  logic [2:0][3:0][FINGERS-1:0][23:0] context_taps,
  input  logic [2:0][FINGERS-1:0][5:0]       context_delays,
  input  logic [2:0]                         context_parity,
  input  logic [2:0][7:0][1:0]               context_chips,
  input  logic                               stored_read,
  input  logic [2:0]                         stored_chip,
  input  logic [SUB_BITS-1:0]                stored_sub,
  input  logic                               stored_parity,
  output logic                               bank_write_now,
  output logic [1:0]                         bank_enable,
  output logic [1:0]                         bank_write,
  output logic [1:0][7:0]                    bank_address,
  output logic [1:0][47:0]                   bank_write_data,
  input  logic [1:0][47:0]                   bank_read_data,
  output logic [3:0][11:0]                   stream_i,
  output logic [3:0][11:0]                   stream_q,
  output logic [3:0][11:0]                   stored_i,
  output logic [3:0][11:0]                   stored_q
);

  localparam int PAIRS = (FINGERS + 1) / 2;
  localparam int LAST_STEP = 8 * FINGERS - 1;

  function automatic int finger_of(input logic [SUB_BITS-1:0] sub, input int antenna);
    int finger;
    finger = int'(sub) - antenna;
    if (finger < 0) begin
      finger = finger + FINGERS;
    end
    return finger;
  endfunction

  function automatic logic [5:0] step_of(input logic [2:0] chip, input logic [SUB_BITS-1:0] sub);
    return 6'(chip) * 6'(FINGERS) + 6'(sub);
  endfunction

  // tap times chip, as the I and Q parts before negation and the two negation flags
  // a disabled term has a zero tap, which stays zero when negated
  function automatic logic [25:0] rotate(input logic [23:0] tap, input logic [1:0] code);
    logic [11:0] part_i;
    logic [11:0] part_q;
    part_i = code[0] ? tap[23:12] : tap[11:0];
    part_q = code[0] ? tap[11:0] : tap[23:12];
    return {code[1], part_q, code[0] ^ code[1], part_i};
  endfunction

  // a negated term enters inverted, and its carry is added alongside
  function automatic logic [13:0] extend(input logic [12:0] term);
    return 14'(signed'(term[11:0] ^ {12{term[12]}}));
  endfunction

  logic                                   pipe_clock;
  logic                                   history_clock;
  logic                                   shift_clock;
  logic                                   stored_clock;
  logic                                   history_shift;
  logic [1:0]                             shift_pointer;
  logic                                   write_active;
  logic [1:0]                             write_slot;
  logic [2:0]                             write_chip;
  logic [SUB_BITS-1:0]                    write_sub;
  logic                                   issue_valid;
  logic                                   issue_stream;
  logic [1:0]                             issue_slot;
  logic [2:0]                             issue_chip;
  logic [SUB_BITS-1:0]                    issue_sub;
  logic [3:0][FINGERS-1:0][6:0]           issue_index;
  logic [3:0][FINGERS-1:0]                issue_enable;
  logic                                   index_valid;
  logic                                   index_stream;
  logic [1:0]                             index_slot;
  logic [5:0]                             index_step;
  logic [3:0][FINGERS-1:0][6:0]           index;
  logic [3:0][FINGERS-1:0]                index_enable;
  logic                                   code_valid;
  logic                                   code_stream;
  logic [1:0]                             code_slot;
  logic [5:0]                             code_step;
  logic [3:0][FINGERS-1:0][1:0]           code;
  logic [3:0][FINGERS-1:0][23:0]          code_taps;
  logic [3:0][FINGERS-1:0][2:0]           lookup_select;
  logic [3:0][FINGERS-1:0][23:0]          lookup_taps;
  logic                                   pair_valid;
  logic                                   pair_stream;
  logic [1:0]                             pair_slot;
  logic [5:0]                             pair_step;
  logic [3:0][PAIRS-1:0][13:0]            pair_i;
  logic [3:0][PAIRS-1:0][13:0]            pair_q;
  logic [3:0][PAIRS-1:0][13:0]            pair_i_next;
  logic [3:0][PAIRS-1:0][13:0]            pair_q_next;
  logic [3:0][15:0]                       total_i;
  logic [3:0][15:0]                       total_q;
  logic                                   sum_valid;
  logic                                   sum_stream;
  logic [1:0]                             sum_slot;
  logic [5:0]                             sum_step;
  logic                                   sum_parity;
  logic                                   stored_pending;
  logic [6:0][7:0][1:0]                   older_code;
  logic [6:0]                             older_valid;
  logic [1:0][7:0][1:0]                   recent_first;
  logic [1:0][7:0][1:0]                   recent_second;
  logic [1:0]                             recent_valid;
  logic [1:0]                             recent_has_second;
  logic [1:0][1:0]                        recent_slot;
  logic [71:0][1:0]                       line_code;
  logic [71:0]                            line_valid;
  logic [FINGERS-1:0][5:0]                stream_delays;
  logic [FINGERS-1:0][5:0]                write_delays;
  logic [3:0][FINGERS-1:0][1:0]           lookup_code;
  logic [3:0][FINGERS-1:0]                lookup_enable;
  logic [3:0][11:0]                       shifted_i;
  logic [3:0][11:0]                       shifted_q;
  logic [7:0]                             stored_address;
  logic [3:0][11:0]                       bank_word_i;
  logic [3:0][11:0]                       bank_word_q;

  // history line of the target symbol: second-pass chips of symbols k-8 to k-2, first-pass chips of k-1 and k
  for (genvar position = 0; position < 9; position++) begin : u_line
    for (genvar chip = 0; chip < 8; chip++) begin : u_chip
      if (position < 7) begin : u_older
        assign line_code[8 * position + chip] = older_code[position][chip];
        assign line_valid[8 * position + chip] = older_valid[position];
      end else begin : u_recent
        assign line_code[8 * position + chip] = recent_first[position - 7][chip];
        assign line_valid[8 * position + chip] = recent_valid[position - 7];
      end
    end
  end

  // history update
  // a symbol moves to the second-pass part only once its second decision is in, which is the wait of the H_k rule
  // the shift also waits for older pass-2 reads, because otherwise a backlog settles into an order in which the
  // bank writes of k hold off pass 2 of k-1 and a symbol takes about 125 cycles instead of 97
  assign history_shift = slot_decided[shift_pointer] & ~write_active & ~second_valid & ~second_waiting
                        & (~recent_valid[0] | recent_has_second[0]) & ~flush;
  assign shift_valid = history_shift;
  assign shift_slot = shift_pointer;

  // the shifted registers take the shift only through their clock gate, to keep the wide shift enable off their inputs
  rake_clock_gate u_shift_gate (
    .clock       (clock),
    .reset_n     (reset_n),
    .enable      (history_shift),
    .scan_en     (scan_en),
    .gated_clock (shift_clock)
  );

  always_ff @(posedge shift_clock or negedge reset_n) begin
    if (!reset_n) begin
      older_code <= '0;
      recent_first <= '0;
      recent_slot <= '0;
    end else begin
      older_code <= {recent_second[0], older_code[6:1]};
      recent_first <= {context_chips[shift_pointer], recent_first[1]};
      recent_slot <= {shift_pointer, recent_slot[1]};
    end
  end

  rake_clock_gate u_history_gate (
    .clock       (clock),
    .reset_n     (reset_n),
    .enable      (history_shift | second_valid),
    .scan_en     (scan_en),
    .gated_clock (history_clock)
  );

  always_ff @(posedge history_clock or negedge reset_n) begin
    if (!reset_n) begin
      recent_second <= '0;
    end else if (history_shift) begin
      recent_second <= {recent_second[1], recent_second[1]};
    end else begin
      if (recent_slot[0] == second_slot) begin
        recent_second[0] <= second_chips;
      end
      if (recent_slot[1] == second_slot) begin
        recent_second[1] <= second_chips;
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      older_valid <= '0;
      recent_valid <= '0;
      recent_has_second <= '0;
      shift_pointer <= '0;
      stream_allowed <= 1'b1;
    end else if (flush) begin
      older_valid <= '0;
      recent_valid <= '0;
      recent_has_second <= '0;
      shift_pointer <= '0;
      stream_allowed <= 1'b1;
    end else begin
      if (history_shift) begin
        older_valid <= {recent_valid[0], older_valid[6:1]};
        recent_valid <= {1'b1, recent_valid[1]};
        recent_has_second <= {1'b0, recent_has_second[1]};
        shift_pointer <= (shift_pointer == 2'd2) ? 2'd0 : shift_pointer + 2'd1;
      end else if (second_valid) begin
        if (recent_valid[0] & (recent_slot[0] == second_slot)) begin
          recent_has_second[0] <= 1'b1;
        end
        if (recent_valid[1] & (recent_slot[1] == second_slot)) begin
          recent_has_second[1] <= 1'b1;
        end
      end
      if (history_shift) begin
        stream_allowed <= 1'b1;
      end else if (stream_valid & (stream_chip == '0) & (stream_sub == '0)) begin
        stream_allowed <= 1'b0;
      end
    end
  end

  // bank write job, preempted by the pass-1 stream
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      write_active <= 1'b0;
      write_slot <= '0;
      write_chip <= '0;
      write_sub <= '0;
    end else if (flush) begin
      write_active <= 1'b0;
    end else if (history_shift) begin
      write_active <= 1'b1;
      write_slot <= shift_pointer;
      write_chip <= '0;
      write_sub <= '0;
    end else if (write_active & ~stream_valid) begin
      if (write_sub == SUB_BITS'(FINGERS - 1)) begin
        write_sub <= '0;
        write_chip <= write_chip + 3'd1;
        if (write_chip == 3'd7) begin
          write_active <= 1'b0;
        end
      end else begin
        write_sub <= write_sub + SUB_BITS'(1);
      end
    end
  end

  // term indices on the history line
  // the stream and the write job each get their own index logic, so that the stream flag only picks the results
  assign issue_valid = stream_valid | write_active;
  assign issue_stream = stream_valid;
  assign issue_slot = stream_valid ? stream_slot : write_slot;
  assign issue_chip = stream_valid ? stream_chip : write_chip;
  assign issue_sub = stream_valid ? stream_sub : write_sub;
  assign stream_delays = context_delays[stream_slot];
  assign write_delays = context_delays[write_slot];

  for (genvar antenna = 0; antenna < 4; antenna++) begin : u_index
    logic [5:0] stream_own_delay;
    logic [5:0] write_own_delay;

    assign stream_own_delay = stream_delays[finger_of(stream_sub, antenna)];
    assign write_own_delay = write_delays[finger_of(write_sub, antenna)];

    for (genvar finger = 0; finger < FINGERS; finger++) begin : u_term
      logic signed [8:0] stream_offset;
      logic signed [8:0] write_offset;

      assign stream_offset = 9'(stream_chip) + 9'(stream_own_delay) - 9'(stream_delays[finger]);
      assign write_offset = 9'(write_chip) + 9'(write_own_delay) - 9'(write_delays[finger]);

      // the line ends with the newest decided symbol, which for the stream is the one before the target
      assign issue_index[antenna][finger] = issue_stream ? 7'(stream_offset + 9'sd72) : 7'(write_offset + 9'sd64);
      assign issue_enable[antenna][finger] = issue_stream ? (stream_offset < 0)
                                           : (write_offset <= 9'sd7) & (write_own_delay != write_delays[finger]);
    end
  end

  rake_clock_gate u_pipe_gate (
    .clock       (clock),
    .reset_n     (reset_n),
    .enable      (issue_valid | index_valid | code_valid | pair_valid),
    .scan_en     (scan_en),
    .gated_clock (pipe_clock)
  );

  always_ff @(posedge pipe_clock or negedge reset_n) begin
    if (!reset_n) begin
      index <= '0;
      index_enable <= '0;
      index_stream <= 1'b0;
      index_slot <= '0;
      index_step <= '0;
      code <= '0;
      code_taps <= '0;
      code_stream <= 1'b0;
      code_slot <= '0;
      code_step <= '0;
      pair_i <= '0;
      pair_q <= '0;
      pair_stream <= 1'b0;
      pair_slot <= '0;
      pair_step <= '0;
      stream_i <= '0;
      stream_q <= '0;
      sum_stream <= 1'b0;
      sum_slot <= '0;
      sum_step <= '0;
      sum_parity <= 1'b0;
    end else begin
      index <= issue_index;
      index_enable <= issue_enable;
      index_stream <= issue_stream;
      index_slot <= issue_slot;
      index_step <= step_of(issue_chip, issue_sub);

      code <= lookup_code;
      code_taps <= lookup_taps;
      code_stream <= index_stream;
      code_slot <= index_slot;
      code_step <= index_step;

      pair_i <= pair_i_next;
      pair_q <= pair_q_next;
      pair_stream <= code_stream;
      pair_slot <= code_slot;
      pair_step <= code_step;

      stream_i <= shifted_i;
      stream_q <= shifted_q;
      sum_stream <= pair_stream;
      sum_slot <= pair_slot;
      sum_step <= pair_step;
      sum_parity <= context_parity[pair_slot];
    end
  end

  // chip lookup
  for (genvar antenna = 0; antenna < 4; antenna++) begin : u_lookup
    for (genvar finger = 0; finger < FINGERS; finger++) begin : u_term
      logic [6:0] position;

      assign position = index[antenna][finger];
      assign lookup_code[antenna][finger] = line_code[position];
      assign lookup_enable[antenna][finger] = index_enable[antenna][finger] & line_valid[position];

      for (genvar slot = 0; slot < 3; slot++) begin : u_slot
        assign lookup_select[antenna][finger][slot] = lookup_enable[antenna][finger] & (index_slot == 2'(slot));
      end

      // A slot's taps are taken one stage before they are summed, so that the long wires from
      // the context registers end at a register. They cannot change in between, because a slot
      // is loaded again only after its symbol has been released.
      assign lookup_taps[antenna][finger] = ({24{lookup_select[antenna][finger][0]}} & context_taps[0][antenna][finger])
                                          | ({24{lookup_select[antenna][finger][1]}} & context_taps[1][antenna][finger])
                                          | ({24{lookup_select[antenna][finger][2]}} & context_taps[2][antenna][finger]);
    end
  end

  // a slot taken at the code stage must not be loaded again before its taps are summed
  for (genvar antenna = 0; antenna < 4; antenna++) begin : u_taken
    for (genvar finger = 0; finger < FINGERS; finger++) begin : u_finger
      logic [23:0] taken;

      assign taken = code_taps[antenna][finger];

      always @(posedge clock) begin
        if (reset_n && code_valid) begin
          case (code_slot)
            2'd0: assert (taken == '0 || taken == context_taps[0][antenna][finger]);
            2'd1: assert (taken == '0 || taken == context_taps[1][antenna][finger]);
            2'd2: assert (taken == '0 || taken == context_taps[2][antenna][finger]);
            default: assert (taken == '0);
          endcase
        end
      end
    end
  end

  // rotated taps, summed in pairs
  for (genvar antenna = 0; antenna < 4; antenna++) begin : u_sum
    logic [FINGERS-1:0][25:0] term;

    for (genvar finger = 0; finger < FINGERS; finger++) begin : u_term
      assign term[finger] = rotate(code_taps[antenna][finger], code[antenna][finger]);
    end

    for (genvar pair = 0; pair < PAIRS; pair++) begin : u_pair
      if (2 * pair + 1 < FINGERS) begin : u_two
        assign pair_i_next[antenna][pair] = extend(term[2 * pair][12:0]) + extend(term[2 * pair + 1][12:0])
                                          + 14'(term[2 * pair][12]) + 14'(term[2 * pair + 1][12]);
        assign pair_q_next[antenna][pair] = extend(term[2 * pair][25:13]) + extend(term[2 * pair + 1][25:13])
                                          + 14'(term[2 * pair][25]) + 14'(term[2 * pair + 1][25]);
      end else begin : u_one
        assign pair_i_next[antenna][pair] = extend(term[2 * pair][12:0]) + 14'(term[2 * pair][12]);
        assign pair_q_next[antenna][pair] = extend(term[2 * pair][25:13]) + 14'(term[2 * pair][25]);
      end
    end

    always_comb begin
      total_i[antenna] = '0;
      total_q[antenna] = '0;
      for (int pair = 0; pair < PAIRS; pair++) begin
        total_i[antenna] = total_i[antenna] + 16'(signed'(pair_i[antenna][pair]));
        total_q[antenna] = total_q[antenna] + 16'(signed'(pair_q[antenna][pair]));
      end
    end

    assign shifted_i[antenna] = total_i[antenna][15:4];
    assign shifted_q[antenna] = total_q[antenna][15:4];
  end

  // step tags
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      index_valid <= 1'b0;
      code_valid <= 1'b0;
      pair_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      index_valid <= issue_valid & ~flush;
      code_valid <= index_valid & ~flush;
      pair_valid <= code_valid & ~flush;
      sum_valid <= pair_valid & ~flush;
    end
  end

  // interference banks
  assign bank_write_now = sum_valid & ~sum_stream;
  assign written_valid = bank_write_now & (sum_step == 6'(LAST_STEP));
  assign written_slot = sum_slot;

  assign stored_address = {1'b0, stored_parity, step_of(stored_chip, stored_sub)};

  for (genvar bank = 0; bank < 2; bank++) begin : u_bank
    assign bank_enable[bank] = bank_write_now | stored_read;
    assign bank_write[bank] = bank_write_now;
    assign bank_address[bank] = bank_write_now ? {1'b0, sum_parity, sum_step} : stored_address;
    assign bank_write_data[bank] = {stream_q[2 * bank + 1], stream_i[2 * bank + 1], stream_q[2 * bank], stream_i[2 * bank]};
    assign bank_word_i[2 * bank] = bank_read_data[bank][11:0];
    assign bank_word_q[2 * bank] = bank_read_data[bank][23:12];
    assign bank_word_i[2 * bank + 1] = bank_read_data[bank][35:24];
    assign bank_word_q[2 * bank + 1] = bank_read_data[bank][47:36];
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      stored_pending <= 1'b0;
    end else begin
      stored_pending <= stored_read & ~bank_write_now;
    end
  end

  rake_clock_gate u_stored_gate (
    .clock       (clock),
    .reset_n     (reset_n),
    .enable      (stored_pending),
    .scan_en     (scan_en),
    .gated_clock (stored_clock)
  );

  always_ff @(posedge stored_clock or negedge reset_n) begin
    if (!reset_n) begin
      stored_i <= '0;
      stored_q <= '0;
    end else begin
      stored_i <= bank_word_i;
      stored_q <= bank_word_q;
    end
  end

endmodule
