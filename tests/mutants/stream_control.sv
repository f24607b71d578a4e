module stream_control #(
  parameter  int FINGERS     = 4,
  localparam int SUB_BITS    = $clog2(FINGERS),
  localparam int FINGER_BITS = $clog2(FINGERS),
  localparam int CONFIG_BITS = 6 * FINGERS + 13
) (
  // the ring, the sample side, the tracker, the output FIFO and the banks are left out, and their outputs are free
  input  logic                      clk_core,
  input  logic                      core_reset_n,
  input  logic                      smp_seen_n,
  input  logic                      scan_en,
  input  logic [8:0]                chip_count_gray,
  input  logic                      config_valid,
  input  logic [CONFIG_BITS-1:0]    config_word,
  input  logic                      seed_valid,
  input  logic [7:0]                seed_addr,
  input  logic [31:0]               seed_data,
  input  logic [3:0][31:0]          buffer_read_data,
  input  logic [1:0][63:0]          tap_read_data,
  input  logic [1:0][47:0]          interference_read_data,
  input  logic                      update_request,
  input  logic                      update_half,
  input  logic [FINGERS-1:0][5:0]   update_delays,
  input  logic [3:0][13:0]          delta_i,
  input  logic [3:0][13:0]          delta_q,
  input  logic                      release_valid,
  input  logic [1:0]                release_slot,
  input  logic                      codeword_ready
);

  logic                               stream_reset_n;
  logic                               buffer_read;
  logic [3:0][7:0]                    buffer_read_address;

  logic                               flush;
  logic                               seed_committed;
  logic                               load_request;
  logic [1:0]                         load_slot;
  logic [FINGERS-1:0][5:0]            load_delays;
  logic                               snapshot_write;
  logic [1:0]                         snapshot_slot;
  logic [FINGER_BITS-1:0]             snapshot_finger;
  logic [3:0][23:0]                   snapshot_taps;
  logic                               snapshot_done;
  logic                               snapshot_half;
  logic [FINGER_BITS-1:0]             update_finger;
  logic                               update_done;
  logic [1:0]                         tap_enable;
  logic [1:0]                         tap_write;
  logic [1:0][7:0]                    tap_address;
  logic [1:0][63:0]                   tap_write_data;
  logic [1:0][63:0]                   tap_write_mask;

  logic [3:0][31:0]                   sample_word;
  logic                               sample_first;
  logic                               sample_second;
  logic [2:0]                         sample_chip;
  logic [SUB_BITS-1:0]                sample_sub;
  logic [1:0]                         sample_slot;
  logic                               stream_valid;
  logic [2:0]                         stream_chip;
  logic [SUB_BITS-1:0]                stream_sub;
  logic [1:0]                         stream_slot;
  logic                               stream_allowed;
  logic                               shift_valid;
  logic [1:0]                         shift_slot;
  logic                               written_valid;
  logic [1:0]                         written_slot;
  logic                               bank_write_now;
  logic                               stored_read;
  logic [2:0]                         stored_chip;
  logic [SUB_BITS-1:0]                stored_sub;
  logic                               stored_parity;
  logic [1:0]                         interference_enable;
  logic [1:0]                         interference_write;
  logic [1:0][7:0]                    interference_address;
  logic [1:0][47:0]                   interference_write_data;
  logic [3:0][11:0]                   stream_i;
  logic [3:0][11:0]                   stream_q;
  logic [3:0][11:0]                   stored_i;
  logic [3:0][11:0]                   stored_q;

  logic                               first_idle;
  logic                               first_start;
  logic                               first_free;
  logic                               first_busy;
  logic                               first_done;
  logic [7:0][11:0]                   first_chip_i;
  logic [7:0][11:0]                   first_chip_q;
  logic [5:0]                         first_codeword;
  logic [1:0]                         first_phase;
  logic [7:0]                         first_quality;
  logic [7:0][1:0]                    first_chips;
  logic                               second_idle;
  logic                               second_start;
  logic                               second_free;
  logic                               second_busy;
  logic                               second_done;
  logic [7:0][11:0]                   second_chip_i;
  logic [7:0][11:0]                   second_chip_q;
  logic [5:0]                         second_codeword;
  logic [1:0]                         second_phase;
  logic [7:0]                         second_quality;
  logic [7:0][1:0]                    second_chips;
  logic                               second_valid;
  logic [1:0]                         second_slot;
  logic                               second_waiting;
  logic                               finger_valid;
  logic [2:0]                         finger_chip;
  logic [SUB_BITS-1:0]                finger_sub;
  logic [1:0]                         finger_slot;
  logic [FINGERS-1:0][7:0]            finger_i;
  logic [FINGERS-1:0][7:0]            finger_q;
  logic                               codeword_valid;
  logic [15:0]                        codeword;

  logic [2:0]                         slot_loaded;
  logic [2:0]                         slot_first_decided;
  logic [2:0]                         slot_second_decided;
  logic [2:0]                         slot_update;
  logic [2:0][3:0][FINGERS-1:0][23:0] context_taps;
  logic [2:0][FINGERS-1:0][5:0]       context_delays;
  logic [2:0]                         context_phase;
  logic [2:0][3:0]                    context_step;
  logic [2:0]                         context_half;
  logic [2:0]                         context_parity;
  logic [2:0][7:0][1:0]               context_chips;

  assign stream_reset_n = core_reset_n & smp_seen_n;

  rake_smp_read #(
    .FINGERS (FINGERS)
  ) u_smp_read (
    .clock               (clk_core),
    .config_reset_n      (core_reset_n),
    .reset_n             (stream_reset_n),
    .scan_en             (scan_en),
    .flush               (flush),
    .chip_count_gray     (chip_count_gray),
    .config_valid        (config_valid),
    .config_word         (config_word),
    .seed_committed      (seed_committed),
    .load_request        (load_request),
    .load_slot           (load_slot),
    .load_delays         (load_delays),
    .snapshot_write      (snapshot_write),
    .snapshot_slot       (snapshot_slot),
    .snapshot_finger     (snapshot_finger),
    .snapshot_taps       (snapshot_taps),
    .snapshot_done       (snapshot_done),
    .snapshot_half       (snapshot_half),
    .buffer_read         (buffer_read),
    .buffer_address      (buffer_read_address),
    .buffer_data         (buffer_read_data),
    .sample_word         (sample_word),
    .sample_first        (sample_first),
    .sample_second       (sample_second),
    .sample_chip         (sample_chip),
    .sample_sub          (sample_sub),
    .sample_slot         (sample_slot),
    .stream_valid        (stream_valid),
    .stream_chip         (stream_chip),
    .stream_sub          (stream_sub),
    .stream_slot         (stream_slot),
    .stream_allowed      (stream_allowed),
    .shift_valid         (shift_valid),
    .shift_slot          (shift_slot),
    .written_valid       (written_valid),
    .written_slot        (written_slot),
    .bank_write_now      (bank_write_now),
    .stored_read         (stored_read),
    .stored_chip         (stored_chip),
    .stored_sub          (stored_sub),
    .stored_parity       (stored_parity),
    .first_idle          (first_idle),
    .first_start         (first_start),
    .first_free          (first_free),
    .first_busy          (first_busy),
    .first_done          (first_done),
    .first_chips         (first_chips),
    .second_idle         (second_idle),
    .second_start        (second_start),
    .second_free         (second_free),
    .second_busy         (second_busy),
    .second_done         (second_done),
    .second_codeword     (second_codeword),
    .second_phase        (second_phase),
    .second_quality      (second_quality),
    .second_chips        (second_chips),
    .second_valid        (second_valid),
    .second_slot         (second_slot),
    .second_waiting      (second_waiting),
    .release_valid       (release_valid),
    .release_slot        (release_slot),
    .update_busy         (update_request),
    .codeword_valid      (codeword_valid),
    .codeword            (codeword),
    .codeword_ready      (codeword_ready),
    .slot_loaded         (slot_loaded),
    .slot_first_decided  (slot_first_decided),
    .slot_second_decided (slot_second_decided),
    .slot_update         (slot_update),
    .context_taps        (context_taps),
    .context_delays      (context_delays),
    .context_phase       (context_phase),
    .context_step        (context_step),
    .context_half        (context_half),
    .context_parity      (context_parity),
    .context_chips       (context_chips)
  );

  rake_tap_ctrl #(
    .FINGERS (FINGERS)
  ) u_tap_ctrl (
    .clock           (clk_core),
    .config_reset_n  (core_reset_n),
    .reset_n         (stream_reset_n),
    .flush           (flush),
    .seed_valid      (seed_valid),
    .seed_addr       (seed_addr),
    .seed_data       (seed_data),
    .seed_committed  (seed_committed),
    .load_request    (load_request),
    .load_slot       (load_slot),
    .load_delays     (load_delays),
    .snapshot_write  (snapshot_write),
    .snapshot_slot   (snapshot_slot),
    .snapshot_finger (snapshot_finger),
    .snapshot_taps   (snapshot_taps),
    .snapshot_done   (snapshot_done),
    .snapshot_half   (snapshot_half),
    .update_request  (update_request),
    .update_slot     (release_slot),
    .update_half     (update_half),
    .update_delays   (update_delays),
    .delta_i         (delta_i),
    .delta_q         (delta_q),
    .update_finger   (update_finger),
    .update_done     (update_done),
    .bank_enable     (tap_enable),
    .bank_write      (tap_write),
    .bank_address    (tap_address),
    .bank_write_data (tap_write_data),
    .bank_write_mask (tap_write_mask),
    .bank_read_data  (tap_read_data)
  );

  rake_comb #(
    .FINGERS (FINGERS)
  ) u_comb1 (
    .clock          (clk_core),
    .reset_n        (stream_reset_n),
    .scan_en        (scan_en),
    .flush          (flush),
    .sample_valid   (sample_first),
    .sample_chip    (sample_chip),
    .sample_sub     (sample_sub),
    .sample_slot    (sample_slot),
    .sample_word    (sample_word),
    .interference_i (stream_i),
    .interference_q (stream_q),
    .context_phase  (context_phase),
    .context_taps   (context_taps),
    .finger_valid   (),
    .finger_chip    (),
    .finger_sub     (),
    .finger_slot    (),
    .finger_i       (),
    .finger_q       (),
    .decision_free  (first_free),
    .decision_start (first_start),
    .chip_i         (first_chip_i),
    .chip_q         (first_chip_q),
    .idle           (first_idle)
  );

  rake_fwht u_fwht1 (
    .clock    (clk_core),
    .reset_n  (stream_reset_n),
    .scan_en  (scan_en),
    .start    (first_start),
    .chip_i   (first_chip_i),
    .chip_q   (first_chip_q),
    .done     (first_done),
    .busy     (first_busy),
    .codeword (first_codeword),
    .phase    (first_phase),
    .quality  (first_quality),
    .chips    (first_chips)
  );

  rake_regen #(
    .FINGERS (FINGERS)
  ) u_regen (
    .clock           (clk_core),
    .reset_n         (stream_reset_n),
    .scan_en         (scan_en),
    .flush           (flush),
    .stream_valid    (stream_valid),
    .stream_chip     (stream_chip),
    .stream_sub      (stream_sub),
    .stream_slot     (stream_slot),
    .stream_allowed  (stream_allowed),
    .slot_decided    (slot_first_decided),
    .second_waiting  (second_waiting),
    .shift_valid     (shift_valid),
    .shift_slot      (shift_slot),
    .written_valid   (written_valid),
    .written_slot    (written_slot),
    .second_valid    (second_valid),
    .second_slot     (second_slot),
    .second_chips    (second_chips),
    .context_taps    (context_taps),
    .context_delays  (context_delays),
    .context_parity  (context_parity),
    .context_chips   (context_chips),
    .stored_read     (stored_read),
    .stored_chip     (stored_chip),
    .stored_sub      (stored_sub),
    .stored_parity   (stored_parity),
    .bank_write_now  (bank_write_now),
    .bank_enable     (interference_enable),
    .bank_write      (interference_write),
    .bank_address    (interference_address),
    .bank_write_data (interference_write_data),
    .bank_read_data  (interference_read_data),
    .stream_i        (stream_i),
    .stream_q        (stream_q),
    .stored_i        (stored_i),
    .stored_q        (stored_q)
  );

  rake_comb #(
    .FINGERS (FINGERS),
    .TRAVEL  (1)
  ) u_comb2 (
    .clock          (clk_core),
    .reset_n        (stream_reset_n),
    .scan_en        (scan_en),
    .flush          (flush),
    .sample_valid   (sample_second),
    .sample_chip    (sample_chip),
    .sample_sub     (sample_sub),
    .sample_slot    (sample_slot),
    .sample_word    (sample_word),
    .interference_i (stored_i),
    .interference_q (stored_q),
    .context_phase  (context_phase),
    .context_taps   (context_taps),
    .finger_valid   (finger_valid),
    .finger_chip    (finger_chip),
    .finger_sub     (finger_sub),
    .finger_slot    (finger_slot),
    .finger_i       (finger_i),
    .finger_q       (finger_q),
    .decision_free  (second_free),
    .decision_start (second_start),
    .chip_i         (second_chip_i),
    .chip_q         (second_chip_q),
    .idle           (second_idle)
  );

  rake_fwht u_fwht2 (
    .clock    (clk_core),
    .reset_n  (stream_reset_n),
    .scan_en  (scan_en),
    .start    (second_start),
    .chip_i   (second_chip_i),
    .chip_q   (second_chip_q),
    .done     (second_done),
    .busy     (second_busy),
    .codeword (second_codeword),
    .phase    (second_phase),
    .quality  (second_quality),
    .chips    (second_chips)
  );

  // the tracker releases only a slot whose second decision is in, and never during a flush
  always_comb if (release_valid) assume (release_slot != 2'd3 && slot_second_decided[release_slot] && !flush);

  // functional mode
  always_comb assume (!scan_en);

  logic started = 1'b0;
  always_ff @(posedge clk_core) started <= 1'b1;
  always_comb if (!started) assume (!stream_reset_n && !core_reset_n);

  // lemmas for the shift of mutant 24

  localparam logic [3:0] FREE = 4'd0;
  localparam logic [3:0] STARTED = 4'd1;
  localparam logic [3:0] LOADED = 4'd2;
  localparam logic [3:0] FIRST_PASS = 4'd3;
  localparam logic [3:0] FIRST_DECIDED = 4'd4;
  localparam logic [3:0] SHIFTED = 4'd5;
  localparam logic [3:0] WRITTEN = 4'd6;
  localparam logic [3:0] SECOND_PASS = 4'd7;
  localparam logic [3:0] SECOND_DECIDED = 4'd8;

  function automatic logic [1:0] next_slot(input logic [1:0] slot);
    return (slot == 2'd2) ? 2'd0 : slot + 2'd1;
  endfunction

  function automatic logic [1:0] previous_slot(input logic [1:0] slot);
    return (slot == 2'd0) ? 2'd2 : slot - 2'd1;
  endfunction

  function automatic logic [5:0] step(input logic [2:0] chip, input logic [1:0] sub);
    return {1'b0, chip, sub};
  endfunction

  // cycles since the last shift and since the last pass-1 start, held at 63
  logic [5:0] shift_age;
  logic [5:0] stream_age;

  always_ff @(posedge clk_core or negedge stream_reset_n) begin
    if (!stream_reset_n) begin
      shift_age <= 6'd63;
      stream_age <= 6'd63;
    end else if (flush) begin
      shift_age <= 6'd63;
      stream_age <= 6'd63;
    end else begin
      if (u_regen.history_shift) begin
        shift_age <= 6'd1;
      end else if (shift_age != 6'd63) begin
        shift_age <= shift_age + 6'd1;
      end
      if (u_smp_read.first_begin) begin
        stream_age <= 6'd1;
      end else if (stream_age != 6'd63) begin
        stream_age <= stream_age + 6'd1;
      end
    end
  end

  // the line: the newest symbol is k-1 and the oldest k-2 for the next shift k
  logic [2:0][3:0] stage;
  logic [1:0]      next_shift;
  logic [1:0]      newest;
  logic [1:0]      oldest;
  logic            newest_open;
  logic            oldest_open;
  logic            line_waiting;

  assign stage = u_smp_read.stage;
  assign next_shift = u_regen.shift_pointer;
  assign newest = previous_slot(next_shift);
  assign oldest = next_slot(next_shift);
  assign newest_open = u_regen.recent_valid[1] & !u_regen.recent_has_second[1];
  assign oldest_open = u_regen.recent_valid[0] & !u_regen.recent_has_second[0];
  assign line_waiting = (stage[newest] == SHIFTED) | (stage[newest] == WRITTEN);

  // bank write items, from the sum stage back to the job counter
  logic [4:0]      write_item;
  logic [4:0][5:0] write_item_step;

  assign write_item = {u_regen.write_active, u_regen.index_valid & !u_regen.index_stream,
                       u_regen.code_valid & !u_regen.code_stream, u_regen.pair_valid & !u_regen.pair_stream,
                       u_regen.sum_valid & !u_regen.sum_stream};
  assign write_item_step = {step(u_regen.write_chip, u_regen.write_sub), u_regen.index_step, u_regen.code_step,
                            u_regen.pair_step, u_regen.sum_step};

  // pass-2 items, from the accumulator of u_comb2 back to the read counter
  logic [9:0]      second_item;
  logic [9:0][5:0] second_item_step;
  logic [5:0]      read_step;
  logic            second_last_in_flight;

  assign read_step = step(u_smp_read.second_chip, u_smp_read.second_sub);
  assign second_item = {u_smp_read.second_active, u_smp_read.tag_second, sample_second, u_comb2.select_valid,
                        u_comb2.travel_valid, u_comb2.finger_valid, u_comb2.product_valid, u_comb2.sum_valid, u_comb2.total_valid,
                        u_comb2.accumulator_valid};
  assign second_item_step = {read_step, step(u_smp_read.tag_chip, u_smp_read.tag_sub), step(sample_chip, sample_sub),
                             step(u_comb2.select_chip, u_comb2.select_sub),
                             step(u_comb2.u_travel.travel_chip, u_comb2.u_travel.travel_sub),
                             step(u_comb2.finger_chip, u_comb2.finger_sub),
                             step(u_comb2.product_chip, u_comb2.product_sub), step(u_comb2.sum_chip, u_comb2.sum_sub),
                             step(u_comb2.total_chip, u_comb2.total_sub),
                             step(u_comb2.accumulator_chip, u_comb2.accumulator_sub)};

  always_comb begin
    second_last_in_flight = 1'b0;
    for (int item = 0; item < 9; item++) begin
      if (second_item[item] & (second_item_step[item] == 6'd31)) second_last_in_flight = 1'b1;
    end
  end

  // a slot in pass 2 whose decision is not in yet: still read, on its way to u_fwht2 or in it
  logic [2:0] second_open;

  always_comb begin
    for (int slot = 0; slot < 3; slot++) begin
      second_open[slot] = (u_smp_read.second_active & (u_smp_read.second_pass_slot == 2'(slot)))
                        | (!u_smp_read.second_active & (u_smp_read.second_pass_slot == 2'(slot))
                           & (second_last_in_flight | u_comb2.pending))
                        | (u_smp_read.second_owned & (u_smp_read.second_owner == 2'(slot)));
    end
  end

  // without the pass-2 hold of second_waiting the lemmas no longer hold, so that task checks the two assertions of
  // the patch alone
`ifndef HOLD_REMOVED
  always_comb begin
    if (stream_reset_n) begin
      // pointers and stages
      assert (next_shift != 2'd3 && u_smp_read.start_pointer != 2'd3 && u_smp_read.first_pointer != 2'd3);
      assert (u_smp_read.second_pointer != 2'd3 && u_smp_read.first_slot != 2'd3);
      assert (u_smp_read.second_pass_slot != 2'd3 && u_tap_ctrl.load_target != 2'd3);
      assert (u_smp_read.first_owner != 2'd3 && u_smp_read.second_owner != 2'd3);
      for (int slot = 0; slot < 3; slot++) begin
        assert (stage[slot] <= SECOND_DECIDED);
      end

      // snapshot loads
      if (u_tap_ctrl.load_busy | u_tap_ctrl.load_first_valid | u_tap_ctrl.snapshot_write) begin
        assert (stage[u_tap_ctrl.load_target] == STARTED);
      end
      if (u_tap_ctrl.load_first_valid & u_tap_ctrl.load_first_last) assert (!u_tap_ctrl.load_busy);
      if (u_tap_ctrl.snapshot_write & u_tap_ctrl.load_second_last) begin
        assert (!u_tap_ctrl.load_busy && !u_tap_ctrl.load_first_valid);
      end

      // symbol order
      for (int slot = 0; slot < 3; slot++) begin
        if ((stage[slot] == STARTED) | (stage[slot] == LOADED)) begin
          assert (slot == u_smp_read.first_pointer && u_smp_read.start_pointer == next_slot(slot));
        end
        if ((stage[slot] == FIRST_PASS) | (stage[slot] == FIRST_DECIDED)) begin
          assert (slot == u_smp_read.first_slot && slot == next_shift && u_smp_read.first_pointer == next_slot(slot));
        end
        if (stage[slot] == FIRST_DECIDED) assert (stream_age >= 6'd45 && !stream_allowed);
        if ((stage[slot] == SHIFTED) | (stage[slot] == WRITTEN)) assert (slot == newest && newest_open);
        if (stage[slot] == SECOND_PASS) begin
          assert ((slot == newest && newest_open) || (slot == oldest && oldest_open));
          assert (u_smp_read.second_pass_slot == previous_slot(u_smp_read.second_pointer));
        end
      end
      if (!u_smp_read.awaiting_first) assert (u_smp_read.start_pointer == u_smp_read.first_pointer);
      if (stage[next_shift] != FIRST_PASS && stage[next_shift] != FIRST_DECIDED) begin
        assert (u_smp_read.first_pointer == next_shift);
      end

      // pass 1, timed from its start
      if (u_smp_read.first_active) begin
        assert (stage[u_smp_read.first_slot] == FIRST_PASS);
        assert (step(u_smp_read.first_chip, u_smp_read.first_sub) + 6'd1 == stream_age);
      end
      if (u_smp_read.first_delay_valid) begin
        assert (step(u_smp_read.first_delay_chip, u_smp_read.first_delay_sub) + 6'd2 == stream_age);
      end
      if (u_smp_read.first_read) begin
        assert (step(u_smp_read.first_read_chip, u_smp_read.first_read_sub) + 6'd3 == stream_age);
      end
      if (u_smp_read.tag_first) assert (step(u_smp_read.tag_chip, u_smp_read.tag_sub) + 6'd4 == stream_age);
      if (sample_first) assert (step(sample_chip, sample_sub) + 6'd5 == stream_age);
      if (u_comb1.select_valid) assert (step(u_comb1.select_chip, u_comb1.select_sub) + 6'd6 == stream_age);
      if (u_comb1.finger_valid) assert (step(u_comb1.finger_chip, u_comb1.finger_sub) + 6'd7 == stream_age);
      if (u_comb1.product_valid) assert (step(u_comb1.product_chip, u_comb1.product_sub) + 6'd8 == stream_age);
      if (u_comb1.sum_valid) assert (step(u_comb1.sum_chip, u_comb1.sum_sub) + 6'd9 == stream_age);
      if (u_comb1.total_valid) assert (step(u_comb1.total_chip, u_comb1.total_sub) + 6'd10 == stream_age);
      if (u_comb1.accumulator_valid) begin
        assert (step(u_comb1.accumulator_chip, u_comb1.accumulator_sub) + 6'd11 == stream_age);
      end
      if (u_smp_read.first_delay_valid | u_smp_read.first_read | u_smp_read.tag_first | sample_first | !first_idle
          | u_smp_read.first_owned) begin
        assert (stage[u_smp_read.first_slot] == FIRST_PASS);
      end
      if (u_comb1.pending) assert (stream_age >= 6'd43 && !u_smp_read.first_owned);
      if (u_smp_read.first_owned) begin
        assert (first_busy && stream_age >= 6'd44 && u_smp_read.first_owner == u_smp_read.first_slot);
      end
      if (stream_allowed) begin
        for (int slot = 0; slot < 3; slot++) begin
          assert (stage[slot] != FIRST_DECIDED);
          if (stage[slot] == FIRST_PASS) assert (u_smp_read.first_active && stream_age == 6'd1);
        end
      end

      // transform units
      if (first_busy & !first_done) assert (u_fwht1.step <= 5'd17);
      if (first_done) assert (first_busy && u_fwht1.step == 5'd18);
      if (second_busy & !second_done) assert (u_fwht2.step <= 5'd17);
      if (second_done) assert (second_busy && u_fwht2.step == 5'd18);

      // history line
      if (u_regen.recent_valid[0]) assert (u_regen.recent_valid[1] && u_regen.recent_slot[0] == oldest);
      if (u_regen.recent_valid[1]) assert (u_regen.recent_slot[1] == newest);
      for (int position = 0; position < 2; position++) begin
        if (u_regen.recent_has_second[position]) assert (u_regen.recent_valid[position]);
      end
      if (line_waiting) begin
        assert (u_smp_read.second_pointer == newest);
      end else begin
        assert (u_smp_read.second_pointer == next_shift);
      end
      if (newest_open) begin
        assert ((stage[newest] == SHIFTED) | (stage[newest] == WRITTEN) | (stage[newest] == SECOND_PASS));
      end
      if (stage[newest] == SECOND_PASS) assert (second_open[newest] && u_smp_read.second_pass_slot == newest);
      if (oldest_open) begin
        assert (newest_open && stage[oldest] == SECOND_PASS && second_open[oldest]);
        if (stage[newest] != SECOND_PASS) assert (u_smp_read.second_pass_slot == oldest);
      end

      // pass 2 in read order through u_comb2, one slot at a time
      for (int older = 0; older < 10; older++) begin
        for (int newer = older + 1; newer < 10; newer++) begin
          if (second_item[older] & second_item[newer]) assert (second_item_step[older] < second_item_step[newer]);
        end
      end
      assert (!(u_smp_read.tag_first && u_smp_read.tag_second) && !(sample_first && sample_second));
      if (u_smp_read.second_active) begin
        assert (stage[u_smp_read.second_pass_slot] == SECOND_PASS);
        assert (u_smp_read.second_pass_slot == previous_slot(u_smp_read.second_pointer));
      end
      if (u_smp_read.tag_second | sample_second | !second_idle) begin
        assert (stage[u_smp_read.second_pass_slot] == SECOND_PASS);
      end
      if (u_comb2.pending) begin
        assert (!u_smp_read.second_active && !u_smp_read.second_owned && !u_smp_read.tag_second && !u_comb2.busy);
      end
      if (second_last_in_flight) assert (!u_smp_read.second_active && !u_smp_read.second_owned && !u_comb2.pending);
      if (u_smp_read.second_owned) begin
        assert (second_busy && stage[u_smp_read.second_owner] == SECOND_PASS);
        if (u_smp_read.second_active | u_smp_read.tag_second | sample_second | u_comb2.busy) begin
          assert (u_smp_read.second_owner != u_smp_read.second_pass_slot);
        end
        if (u_smp_read.second_active) assert (read_step + 6'd1 <= {1'b0, u_fwht2.step});
      end

      // bank write job of the newest symbol, timed from its shift
      for (int item = 0; item < 5; item++) begin
        if (write_item[item]) begin
          assert (stage[newest] == SHIFTED && write_item_step[item] <= 6'd31);
          assert (write_item_step[item] + 6'(5 - item) <= shift_age);
        end
        for (int newer = item + 1; newer < 5; newer++) begin
          if (write_item[item] & write_item[newer]) assert (write_item_step[item] < write_item_step[newer]);
        end
      end
      if (u_regen.write_active) assert (u_regen.write_slot == newest);
      if (write_item[3]) assert (u_regen.index_slot == newest);
      if (write_item[2]) assert (u_regen.code_slot == newest);
      if (write_item[1]) assert (u_regen.pair_slot == newest);
      if (write_item[0]) assert (u_regen.sum_slot == newest);
      if (stage[newest] == WRITTEN) assert (shift_age >= 6'd37);

      // Pass 2 of the oldest symbol reads its last chip within four cycles of the shift, since nothing else
      // reads the buffer until the first pass-1 read (4 cycles) or bank write (5 cycles), and so leaves
      // u_comb2 long before the newest symbol has its 32 bank writes.
      if (line_waiting) begin
        if (u_smp_read.second_active) begin
          assert (u_smp_read.second_pass_slot == oldest && u_smp_read.second_chip == 3'd7);
          assert ({4'd0, u_smp_read.second_sub} >= shift_age);
        end
        if (u_smp_read.first_active) assert (shift_age >= 6'd2);
        if (u_smp_read.first_delay_valid) assert (shift_age >= 6'd3);
        if (u_smp_read.first_read) assert (shift_age >= 6'd4);
        if (u_smp_read.tag_second) assert (shift_age <= 6'd4);
        if (sample_second) assert (shift_age <= 6'd5);
        if (u_comb2.select_valid) assert (shift_age <= 6'd6);
        if (u_comb2.travel_valid) assert (shift_age <= 6'd7);
        if (u_comb2.finger_valid) assert (shift_age <= 6'd8);
        if (u_comb2.product_valid) assert (shift_age <= 6'd9);
        if (u_comb2.sum_valid) assert (shift_age <= 6'd10);
        if (u_comb2.total_valid) assert (shift_age <= 6'd11);
        if (u_comb2.accumulator_valid) assert (shift_age <= 6'd12);
      end

      // pass 2 of the newest symbol then begins only after the oldest decision has started, and it is at most
      // at chip 4 when that decision is in after 19 cycles
      if (oldest_open & (stage[newest] == SECOND_PASS)) begin
        assert (u_smp_read.second_owned && u_smp_read.second_owner == oldest);
        assert (u_smp_read.second_active && u_smp_read.second_pass_slot == newest);
      end

      // the other terms of the shift hold it while the oldest decision is out
      if (oldest_open) assert (second_waiting | second_valid);
    end
  end
`endif

`ifdef COVER
  // one configuration and one seed commit after the reset, no overrun, an output FIFO that never fills, and
  // every decided slot released at once, which leaves the solver few choices
  logic [3:0] cycle = 4'd0;

  always_ff @(posedge clk_core) begin
    if (cycle != 4'd15) cycle <= cycle + 4'd1;
  end

  always_comb begin
    if (started) assume (core_reset_n && smp_seen_n);
    assume (config_valid == (cycle == 4'd1));
    assume (u_tap_ctrl.pin_valid == (cycle == 4'd2) && u_tap_ctrl.pin_data[31]);
    assume (!update_request && codeword_ready);
    assume (u_smp_read.chip_count == 9'd100 && u_smp_read.symbol == '0 && u_smp_read.maximum_delay == '0);
    for (int slot = 0; slot < 3; slot++) assume (u_smp_read.context_symbol[slot] == 6'(slot));
    assume (release_valid == (u_smp_read.slot_second_decided != '0));
    assume (release_slot == (u_smp_read.slot_second_decided[0] ? 2'd0 : u_smp_read.slot_second_decided[1] ? 2'd1 : 2'd2));
  end

  // the flag of mutant 96 ahead of the RTL's, an open oldest entry, and a shift with an oldest entry in place
  always_comb begin
    cover (u_regen.recent_has_second_96 != u_regen.recent_has_second);
`ifndef FLAG_ONLY
    cover (oldest_open);
    cover (u_regen.history_shift & u_regen.recent_valid[0]);
`endif
  end
`endif

endmodule
