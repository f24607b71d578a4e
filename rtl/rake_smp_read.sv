module rake_smp_read #(
  parameter  int FINGERS     = 4,
  localparam int SUB_BITS    = $clog2(FINGERS),
  localparam int FINGER_BITS = $clog2(FINGERS),
  localparam int CONFIG_BITS = 6 * FINGERS + 13
) (
  input  logic                               clock,
  input  logic                               config_reset_n,
  input  logic                               reset_n,
  input  logic                               scan_en,
  output logic                               flush,
  input  logic [8:0]                         chip_count_gray,
  input  logic                               config_valid,
  input  logic [CONFIG_BITS-1:0]             config_word,
  input  logic                               seed_committed,
  output logic                               load_request,
  output logic [1:0]                         load_slot,
  output logic [FINGERS-1:0][5:0]            load_delays,
  input  logic                               snapshot_write,
  input  logic [1:0]                         snapshot_slot,
  input  logic [FINGER_BITS-1:0]             snapshot_finger,
  input  logic [3:0][23:0]                   snapshot_taps,
  input  logic                               snapshot_done,
  input  logic                               snapshot_half,
  output logic                               buffer_read,
  output logic [3:0][7:0]                    buffer_address,
  input  logic [3:0][31:0]                   buffer_data,
  output logic [3:0][31:0]                   sample_word,
  output logic                               sample_first,
  output logic                               sample_second,
  output logic [2:0]                         sample_chip,
  output logic [SUB_BITS-1:0]                sample_sub,
  output logic [1:0]                         sample_slot,
  output logic                               stream_valid,
  output logic [2:0]                         stream_chip,
  output logic [SUB_BITS-1:0]                stream_sub,
  output logic [1:0]                         stream_slot,
  input  logic                               stream_allowed,
  input  logic                               shift_valid,
  input  logic [1:0]                         shift_slot,
  input  logic                               written_valid,
  input  logic [1:0]                         written_slot,
  input  logic                               bank_write_now,
  output logic                               stored_read,
  output logic [2:0]                         stored_chip,
  output logic [SUB_BITS-1:0]                stored_sub,
  output logic                               stored_parity,
  input  logic                               first_idle,
  input  logic                               first_start,
  output logic                               first_free,
  input  logic                               first_busy,
  input  logic                               first_done,
  input  logic [7:0][1:0]                    first_chips,
  input  logic                               second_idle,
  input  logic                               second_start,
  output logic                               second_free,
  input  logic                               second_busy,
  input  logic                               second_done,
  input  logic [5:0]                         second_codeword,
  input  logic [1:0]                         second_phase,
  input  logic [7:0]                         second_quality,
  input  logic [7:0][1:0]                    second_chips,
  output logic                               second_valid,
  output logic [1:0]                         second_slot,
  output logic                               second_waiting,
  input  logic                               release_valid,
  input  logic [1:0]                         release_slot,
  input  logic                               update_busy,
  output logic                               codeword_valid,
  output logic [15:0]                        codeword,
  input  logic                               codeword_ready,
  output logic [2:0]                         slot_loaded,
  output logic [2:0]                         slot_first_decided,
  output logic [2:0]                         slot_second_decided,
  output logic [2:0]                         slot_update,
  output logic [2:0][3:0][FINGERS-1:0][23:0] context_taps,
  output logic [2:0][FINGERS-1:0][5:0]       context_delays,
  output logic [2:0]                         context_phase,
  output logic [2:0][3:0]                    context_step,
  output logic [2:0]                         context_half,
  output logic [2:0]                         context_parity,
  output logic [2:0][7:0][1:0]               context_chips
);

  // symbol stages, in the order every symbol passes them
  localparam logic [3:0] FREE = 4'd0;
  localparam logic [3:0] STARTED = 4'd1;
  localparam logic [3:0] LOADED = 4'd2;
  localparam logic [3:0] FIRST_PASS = 4'd3;
  localparam logic [3:0] FIRST_DECIDED = 4'd4;
  localparam logic [3:0] SHIFTED = 4'd5;
  localparam logic [3:0] WRITTEN = 4'd6;
  localparam logic [3:0] SECOND_PASS = 4'd7;
  localparam logic [3:0] SECOND_DECIDED = 4'd8;

  localparam logic [8:0] OVERRUN_DISTANCE = 9'd160;
  // within 8 chips below the write count a symbol lies ahead of it, as right after a restart
  localparam logic [8:0] AHEAD_DISTANCE = 9'd504;

  function automatic int finger_of(input logic [SUB_BITS-1:0] sub, input int antenna);
    int finger;
    finger = int'(sub) - antenna;
    if (finger < 0) begin
      finger = finger + FINGERS;
    end
    return finger;
  endfunction

  function automatic logic [1:0] next_slot(input logic [1:0] slot);
    return (slot == 2'd2) ? 2'd0 : slot + 2'd1;
  endfunction

  function automatic logic behind(input logic [8:0] distance);
    return (distance > OVERRUN_DISTANCE) & (distance < AHEAD_DISTANCE);
  endfunction

  logic [8:0]                    count_gray;
  logic [8:0]                    count_binary;
  logic [8:0]                    chip_count;
  logic                          config_received;
  logic [5:0]                    config_maximum;
  logic [5:0]                    maximum_delay;
  logic [1:0]                    settle;
  logic                          running;
  logic [5:0]                    symbol;
  logic [8:0]                    distance;
  logic                          symbol_ready;
  logic                          symbol_behind;
  logic                          first_behind;
  logic                          second_behind;
  logic [2:0]                    slot_waiting;
  logic [2:0]                    slot_behind;
  logic                          symbol_late;
  logic                          late;
  logic [2:0][3:0]               stage;
  logic [2:0][5:0]               context_symbol;
  logic [2:0][7:0]               context_threshold;
  logic [2:0][FINGERS-1:0]       tap_clock;
  logic [1:0]                    start_pointer;
  logic                          awaiting_first;
  logic                          start_allowed;
  logic                          start;
  logic                          restart;
  logic                          first_allowed;
  logic                          first_begin;
  logic                          first_active;
  logic [1:0]                    first_pointer;
  logic [1:0]                    first_slot;
  logic [2:0]                    first_chip;
  logic [SUB_BITS-1:0]           first_sub;
  logic                          first_delay_valid;
  logic [2:0]                    first_delay_chip;
  logic [SUB_BITS-1:0]           first_delay_sub;
  logic [1:0]                    first_delay_slot;
  logic                          first_read;
  logic [2:0]                    first_read_chip;
  logic [SUB_BITS-1:0]           first_read_sub;
  logic [1:0]                    first_read_slot;
  logic                          second_allowed;
  logic                          second_begin;
  logic                          second_active;
  logic [1:0]                    second_pointer;
  logic [1:0]                    second_pass_slot;
  logic [2:0]                    second_chip;
  logic [SUB_BITS-1:0]           second_sub;
  logic                          second_read;
  logic [1:0]                    error_busy;
  logic                          overrun;
  logic [1:0]                    read_slot;
  logic [5:0]                    read_symbol;
  logic [FINGERS-1:0][5:0]       read_delays;
  logic [2:0]                    read_chip;
  logic [SUB_BITS-1:0]           read_sub;
  logic                          tag_first;
  logic                          tag_second;
  logic [2:0]                    tag_chip;
  logic [SUB_BITS-1:0]           tag_sub;
  logic [1:0]                    tag_slot;
  logic                          word_clock;
  logic                          first_owned;
  logic [1:0]                    first_owner;
  logic                          second_owned;
  logic [1:0]                    second_owner;
  logic                          first_decided;
  logic                          second_decided;
  logic [1:0]                    previous_phase;
  logic [1:0]                    phase_change;
  logic [1:0]                    dqpsk_bits;

  // write count from the sample side
  rake_sync #(
    .WIDTH (9)
  ) u_count_sync (
    .clock      (clock),
    .reset_n    (reset_n),
    .data_async (chip_count_gray),
    .data_sync  (count_gray)
  );

  always_comb begin
    for (int position = 0; position < 9; position++) begin
      count_binary[position] = ^(count_gray >> position);
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      chip_count <= '0;
    end else begin
      chip_count <= count_binary;
    end
  end

  // configuration for the next symbol
  always_comb begin
    config_maximum = '0;
    for (int finger = 0; finger < FINGERS; finger++) begin
      if (config_word[6 * finger +: 6] > config_maximum) begin
        config_maximum = config_word[6 * finger +: 6];
      end
    end
  end

  always_ff @(posedge clock or negedge config_reset_n) begin
    if (!config_reset_n) begin
      config_received <= 1'b0;
    end else if (config_valid) begin
      config_received <= 1'b1;
    end
  end

  // readiness and overrun, two cycles behind the symbol number and configuration
  assign distance = chip_count - {symbol, 3'b000};

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      maximum_delay <= '0;
      symbol_ready <= 1'b0;
      symbol_behind <= 1'b0;
      first_behind <= 1'b0;
      second_behind <= 1'b0;
    end else begin
      maximum_delay <= config_maximum;
      symbol_ready <= (distance >= 9'(maximum_delay) + 9'd8) & (distance < AHEAD_DISTANCE);
      symbol_behind <= behind(distance);
      first_behind <= behind(chip_count - {context_symbol[first_pointer], 3'b000});
      second_behind <= behind(chip_count - {context_symbol[second_pointer], 3'b000});
    end
  end

  // lag of the next symbol and of every symbol that has still to begin pass 2, in every cycle.
  // the flags hold until the overrun, because the 9-bit distance reads a lag of 504 chips or more
  // as a small one.
  always_comb begin
    for (int slot = 0; slot < 3; slot++) begin
      slot_waiting[slot] = (stage[slot] != FREE) & (stage[slot] < SECOND_PASS);
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      slot_behind <= '0;
      symbol_late <= 1'b0;
    end else begin
      for (int slot = 0; slot < 3; slot++) begin
        slot_behind[slot] <= slot_waiting[slot] & (slot_behind[slot] | behind(chip_count - {context_symbol[slot], 3'b000}));
      end
      symbol_late <= ~flush & ~start & (symbol_late | (running & (settle == '0) & symbol_behind));
    end
  end

  // slot_behind is a cycle old, so it counts only while its slot still waits
  assign late = symbol_late | |(slot_behind & slot_waiting);

  // symbol start
  always_comb begin
    awaiting_first = 1'b0;
    for (int slot = 0; slot < 3; slot++) begin
      if ((stage[slot] == STARTED) | (stage[slot] == LOADED)) begin
        awaiting_first = 1'b1;
      end
    end
  end

  assign start_allowed = running & (settle == '0) & ~config_valid & ~flush & (stage[start_pointer] == FREE) & ~awaiting_first
                       & ~first_active & ~first_delay_valid & ~first_read & symbol_ready;
  assign start = start_allowed & ~symbol_behind & ~late;
  assign restart = ~running & ~flush & (settle == '0) & config_received & seed_committed;

  assign load_request = start;
  assign load_slot = start_pointer;

  always_comb begin
    for (int finger = 0; finger < FINGERS; finger++) begin
      load_delays[finger] = config_word[6 * finger +: 6];
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      running <= 1'b0;
      settle <= 2'd3;
      symbol <= '0;
      start_pointer <= '0;
    end else if (flush) begin
      running <= 1'b0;
      settle <= 2'd3;
      start_pointer <= '0;
    end else begin
      if (restart) begin
        running <= 1'b1;
        symbol <= 6'((10'(chip_count) + 10'd7) >> 3);
      end else if (start) begin
        symbol <= symbol + 6'd1;
        start_pointer <= next_slot(start_pointer);
      end
      if (restart | start | config_valid) begin
        settle <= 2'd3;
      end else if (settle != '0) begin
        settle <= settle - 2'd1;
      end
    end
  end

  // symbol contexts
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      context_symbol <= '0;
      context_delays <= '0;
      context_phase <= '0;
      context_step <= '0;
      context_threshold <= '0;
      context_half <= '0;
      context_chips <= '0;
      slot_update <= '0;
    end else begin
      for (int slot = 0; slot < 3; slot++) begin
        if (start & (start_pointer == 2'(slot))) begin
          context_symbol[slot] <= symbol;
          context_delays[slot] <= load_delays;
          context_phase[slot] <= config_word[6 * FINGERS];
          context_step[slot] <= config_word[6 * FINGERS + 1 +: 4];
          context_threshold[slot] <= config_word[6 * FINGERS + 5 +: 8];
        end
        if (snapshot_done & (snapshot_slot == 2'(slot))) begin
          context_half[slot] <= snapshot_half;
        end
        if (first_decided & (first_owner == 2'(slot))) begin
          context_chips[slot] <= first_chips;
        end
        if (second_decided & (second_owner == 2'(slot))) begin
          slot_update[slot] <= (second_chips == context_chips[slot]) & (second_quality > context_threshold[slot]);
        end
      end
    end
  end

  for (genvar slot = 0; slot < 3; slot++) begin : u_parity
    assign context_parity[slot] = context_symbol[slot][0];
  end

  for (genvar slot = 0; slot < 3; slot++) begin : u_slot
    for (genvar finger = 0; finger < FINGERS; finger++) begin : u_finger
      rake_clock_gate u_gate (
        .clock       (clock),
        .reset_n     (reset_n),
        .enable      (snapshot_write & (snapshot_slot == 2'(slot)) & (snapshot_finger == FINGER_BITS'(finger))),
        .scan_en     (scan_en),
        .gated_clock (tap_clock[slot][finger])
      );

      logic [3:0][23:0] taps;

      always_ff @(posedge tap_clock[slot][finger] or negedge reset_n) begin
        if (!reset_n) begin
          taps <= '0;
        end else begin
          taps <= snapshot_taps;
        end
      end

      for (genvar antenna = 0; antenna < 4; antenna++) begin : u_antenna
        assign context_taps[slot][antenna][finger] = taps[antenna];
      end
    end
  end

  // pass 1, streamed by the regenerator two cycles ahead of its reads
  assign first_allowed = (stage[first_pointer] == LOADED) & ~first_active & stream_allowed & first_idle & ~flush;
  assign first_begin = first_allowed & ~first_behind & ~late;

  assign stream_valid = first_active;
  assign stream_chip = first_chip;
  assign stream_sub = first_sub;
  assign stream_slot = first_slot;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      first_active <= 1'b0;
      first_pointer <= '0;
      first_slot <= '0;
      first_chip <= '0;
      first_sub <= '0;
    end else if (flush) begin
      first_active <= 1'b0;
      first_pointer <= '0;
    end else if (first_begin) begin
      first_active <= 1'b1;
      first_slot <= first_pointer;
      first_pointer <= next_slot(first_pointer);
      first_chip <= '0;
      first_sub <= '0;
    end else if (first_active) begin
      if (first_sub == SUB_BITS'(FINGERS - 1)) begin
        first_sub <= '0;
        first_chip <= first_chip + 3'd1;
        if (first_chip == 3'd7) begin
          first_active <= 1'b0;
        end
      end else begin
        first_sub <= first_sub + SUB_BITS'(1);
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      first_delay_valid <= 1'b0;
      first_delay_chip <= '0;
      first_delay_sub <= '0;
      first_delay_slot <= '0;
      first_read <= 1'b0;
      first_read_chip <= '0;
      first_read_sub <= '0;
      first_read_slot <= '0;
    end else begin
      first_delay_valid <= first_active & ~flush;
      first_delay_chip <= first_chip;
      first_delay_sub <= first_sub;
      first_delay_slot <= first_slot;
      first_read <= first_delay_valid & ~flush;
      first_read_chip <= first_delay_chip;
      first_read_sub <= first_delay_sub;
      first_read_slot <= first_delay_slot;
    end
  end

  // pass 2, in read cycles that pass 1 and the bank writes leave free
  assign second_allowed = ((stage[second_pointer] == WRITTEN) | (written_valid & (written_slot == second_pointer))) & ~second_active & second_idle
                        & ~error_busy[context_parity[second_pointer]] & ~flush;
  assign second_begin = second_allowed & ~second_behind & ~late;
  assign second_read = second_active & ~first_read & ~bank_write_now & ~flush;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      second_active <= 1'b0;
      second_pointer <= '0;
      second_pass_slot <= '0;
      second_chip <= '0;
      second_sub <= '0;
    end else if (flush) begin
      second_active <= 1'b0;
      second_pointer <= '0;
    end else if (second_begin) begin
      second_active <= 1'b1;
      second_pass_slot <= second_pointer;
      second_pointer <= next_slot(second_pointer);
      second_chip <= '0;
      second_sub <= '0;
    end else if (second_read) begin
      if (second_sub == SUB_BITS'(FINGERS - 1)) begin
        second_sub <= '0;
        second_chip <= second_chip + 3'd1;
        if (second_chip == 3'd7) begin
          second_active <= 1'b0;
        end
      end else begin
        second_sub <= second_sub + SUB_BITS'(1);
      end
    end
  end

  assign stored_read = second_read;
  assign stored_chip = second_chip;
  assign stored_sub = second_sub;
  assign stored_parity = context_parity[second_pass_slot];

  // the correlation sets of the tracker, one per symbol parity
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      error_busy <= '0;
    end else if (flush) begin
      error_busy <= '0;
    end else begin
      for (int parity = 0; parity < 2; parity++) begin
        if (second_begin & (context_parity[second_pointer] == 1'(parity))) begin
          error_busy[parity] <= 1'b1;
        end else if (release_valid & (context_parity[release_slot] == 1'(parity))) begin
          error_busy[parity] <= 1'b0;
        end
      end
    end
  end

  // overrun: a symbol more than 160 chips behind the write count is dropped with all symbols in flight.
  // it waits for a tracker update in progress, because the flush would end the update half made, and
  // no symbol starts or begins a pass meanwhile.
  assign overrun = ~flush & ~update_busy & late;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      flush <= 1'b0;
    end else begin
      flush <= overrun;
    end
  end

  // sample buffer reads
  assign read_slot = first_read ? first_read_slot : second_pass_slot;
  assign read_chip = first_read ? first_read_chip : second_chip;
  assign read_sub = first_read ? first_read_sub : second_sub;
  assign read_symbol = context_symbol[read_slot];
  assign read_delays = context_delays[read_slot];
  assign buffer_read = first_read | second_read;

  for (genvar antenna = 0; antenna < 4; antenna++) begin : u_address
    assign buffer_address[antenna] = {read_symbol[4:0], 3'b000} + 8'(read_chip)
                                   + 8'(read_delays[finger_of(read_sub, antenna)]);
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      tag_first <= 1'b0;
      tag_second <= 1'b0;
      tag_chip <= '0;
      tag_sub <= '0;
      tag_slot <= '0;
      sample_first <= 1'b0;
      sample_second <= 1'b0;
      sample_chip <= '0;
      sample_sub <= '0;
      sample_slot <= '0;
    end else begin
      tag_first <= first_read & ~flush;
      tag_second <= second_read;
      tag_chip <= read_chip;
      tag_sub <= read_sub;
      tag_slot <= read_slot;
      sample_first <= tag_first & ~flush;
      sample_second <= tag_second & ~flush;
      sample_chip <= tag_chip;
      sample_sub <= tag_sub;
      sample_slot <= tag_slot;
    end
  end

  // every sample buffer output goes straight into this register
  rake_clock_gate u_word_gate (
    .clock       (clock),
    .reset_n     (reset_n),
    .enable      (tag_first | tag_second),
    .scan_en     (scan_en),
    .gated_clock (word_clock)
  );

  always_ff @(posedge word_clock or negedge reset_n) begin
    if (!reset_n) begin
      sample_word <= '0;
    end else begin
      sample_word <= buffer_data;
    end
  end

  // decision units
  assign first_free = ~first_busy;
  assign second_free = ~second_busy & ~codeword_valid;
  assign first_decided = first_done & first_owned;
  assign second_decided = second_done & second_owned;
  assign second_valid = second_decided;
  assign second_slot = second_owner;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      first_owned <= 1'b0;
      first_owner <= '0;
      second_owned <= 1'b0;
      second_owner <= '0;
    end else if (flush) begin
      first_owned <= 1'b0;
      second_owned <= 1'b0;
    end else begin
      if (first_start) begin
        first_owned <= 1'b1;
        first_owner <= first_slot;
      end else if (first_done) begin
        first_owned <= 1'b0;
      end
      if (second_start) begin
        second_owned <= 1'b1;
        second_owner <= second_pass_slot;
      end else if (second_done) begin
        second_owned <= 1'b0;
      end
    end
  end

  // symbol stages
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      stage <= '0;
    end else if (flush) begin
      stage <= '0;
    end else begin
      for (int slot = 0; slot < 3; slot++) begin
        if (start & (start_pointer == 2'(slot))) begin
          stage[slot] <= STARTED;
        end
        if (snapshot_done & (snapshot_slot == 2'(slot))) begin
          stage[slot] <= LOADED;
        end
        if (first_begin & (first_pointer == 2'(slot))) begin
          stage[slot] <= FIRST_PASS;
        end
        if (first_decided & (first_owner == 2'(slot))) begin
          stage[slot] <= FIRST_DECIDED;
        end
        if (shift_valid & (shift_slot == 2'(slot))) begin
          stage[slot] <= SHIFTED;
        end
        if (written_valid & (written_slot == 2'(slot))) begin
          stage[slot] <= WRITTEN;
        end
        if (second_begin & (second_pointer == 2'(slot))) begin
          stage[slot] <= SECOND_PASS;
        end
        if (second_decided & (second_owner == 2'(slot))) begin
          stage[slot] <= SECOND_DECIDED;
        end
        if (release_valid & (release_slot == 2'(slot))) begin
          stage[slot] <= FREE;
        end
      end
    end
  end

  // the next pass 1 reaches the read ports about four cycles after the shift, as pass 2 reads its last chip
  always_comb begin
    second_waiting = second_active & (second_chip != 3'd7);
    for (int slot = 0; slot < 3; slot++) begin
      if ((stage[slot] == SHIFTED) | (stage[slot] == WRITTEN)) begin
        second_waiting = 1'b1;
      end
    end
  end

  always_comb begin
    for (int slot = 0; slot < 3; slot++) begin
      slot_loaded[slot] = (stage[slot] != FREE) & (stage[slot] != STARTED);
      slot_first_decided[slot] = stage[slot] == FIRST_DECIDED;
      slot_second_decided[slot] = stage[slot] == SECOND_DECIDED;
    end
  end

  // data byte, with the odd-symbol half turn removed
  assign phase_change = second_phase - previous_phase - {context_parity[second_owner], 1'b0};

  always_comb begin
    case (phase_change)
      2'd0: dqpsk_bits = 2'b00;
      2'd1: dqpsk_bits = 2'b10;
      2'd2: dqpsk_bits = 2'b11;
      default: dqpsk_bits = 2'b01;
    endcase
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      previous_phase <= '0;
      codeword_valid <= 1'b0;
      codeword <= '0;
    end else begin
      if (restart) begin
        previous_phase <= '0;
      end else if (second_decided) begin
        previous_phase <= second_phase;
      end
      if (second_decided) begin
        codeword_valid <= 1'b1;
        codeword <= {second_quality, second_codeword[4], second_codeword[5], second_codeword[2], second_codeword[3],
                     second_codeword[0], second_codeword[1], dqpsk_bits};
      end else if (codeword_ready) begin
        codeword_valid <= 1'b0;
      end
    end
  end

endmodule
