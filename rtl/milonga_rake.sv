module milonga_rake #(
  parameter int FINGERS = 4
) (
  input  logic        clk_smp,
  input  logic        rst_smp_n,
  input  logic        smp_valid,
  input  logic [63:0] smp_data,
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        seed_valid,
  input  logic [7:0]  seed_addr,
  input  logic [31:0] seed_data,
  input  logic        clk_mac,
  input  logic        rst_mac_n,
  output logic        dec_valid,
  output logic [7:0]  dec_data,
  output logic [7:0]  dec_quality,
  input  logic        clk_ring,
  input  logic        rst_ring_n,
  input  logic        ring_in,
  input  logic        ring_shift,
  input  logic        ring_update,
  output logic        ring_out,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int SUB_BITS = $clog2(FINGERS);
  localparam int FINGER_BITS = $clog2(FINGERS);
  localparam int CONFIG_BITS = 6 * FINGERS + 13;

  logic                               smp_reset_n;
  logic                               core_reset_n;
  logic                               smp_seen_n;
  logic                               mac_seen_n;
  logic                               ring_seen_n;
  logic                               mac_own_reset_n;
  logic                               mac_core_seen_n;
  logic                               ring_reset_n;
  logic                               ring_core_seen_n;
  logic                               stream_reset_n;
  logic                               fifo_write_reset_n;
  logic                               core_handshake_reset_n;
  logic                               mac_reset_n;
  logic                               ring_handshake_reset_n;

  logic                               buffer_write;
  logic [7:0]                         buffer_write_address;
  logic [3:0][31:0]                   buffer_write_data;
  logic [8:0]                         chip_count_gray;
  logic                               buffer_read;
  logic [3:0][7:0]                    buffer_read_address;
  logic [3:0][31:0]                   buffer_read_data;

  logic                               config_valid;
  logic [CONFIG_BITS-1:0]             config_word;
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
  logic                               update_request;
  logic                               update_half;
  logic [FINGERS-1:0][5:0]            update_delays;
  logic [FINGER_BITS-1:0]             update_finger;
  logic                               update_done;
  logic [3:0][13:0]                   delta_i;
  logic [3:0][13:0]                   delta_q;
  logic [1:0]                         tap_enable;
  logic [1:0]                         tap_write;
  logic [1:0][7:0]                    tap_address;
  logic [1:0][63:0]                   tap_write_data;
  logic [1:0][63:0]                   tap_write_mask;
  logic [1:0][63:0]                   tap_read_data;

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
  logic [1:0][47:0]                   interference_read_data;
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
  logic                               release_valid;
  logic [1:0]                         release_slot;
  logic                               codeword_valid;
  logic [15:0]                        codeword;
  logic                               codeword_ready;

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

  assign scan_out = '0;

  // reset synchronizers
  // every copy that clears a source of state beyond its own reset asserts on its clock as well
  rake_reset_sync u_smp_reset (
    .clock         (clk_smp),
    .reset_n_async (rst_smp_n),
    .test_mode     (test_mode),
    .reset_n       (smp_reset_n)
  );

  rake_reset_sync #(
    .ASYNC_ASSERT (1'b0)
  ) u_core_reset (
    .clock         (clk_core),
    .reset_n_async (rst_core_n),
    .test_mode     (test_mode),
    .reset_n       (core_reset_n)
  );

  rake_reset_sync #(
    .ASYNC_ASSERT (1'b0)
  ) u_core_smp_reset (
    .clock         (clk_core),
    .reset_n_async (rst_smp_n),
    .test_mode     (test_mode),
    .reset_n       (smp_seen_n)
  );

  rake_reset_sync #(
    .ASYNC_ASSERT (1'b0)
  ) u_core_mac_reset (
    .clock         (clk_core),
    .reset_n_async (rst_mac_n),
    .test_mode     (test_mode),
    .reset_n       (mac_seen_n)
  );

  rake_reset_sync #(
    .ASYNC_ASSERT (1'b0)
  ) u_core_ring_reset (
    .clock         (clk_core),
    .reset_n_async (rst_ring_n),
    .test_mode     (test_mode),
    .reset_n       (ring_seen_n)
  );

  rake_reset_sync u_mac_reset (
    .clock         (clk_mac),
    .reset_n_async (rst_mac_n),
    .test_mode     (test_mode),
    .reset_n       (mac_own_reset_n)
  );

  // the read side must clear no later than the write side that the core reset clears
  rake_reset_sync u_mac_core_reset (
    .clock         (clk_mac),
    .reset_n_async (rst_core_n),
    .test_mode     (test_mode),
    .reset_n       (mac_core_seen_n)
  );

  rake_reset_sync #(
    .ASYNC_ASSERT (1'b0)
  ) u_ring_reset (
    .clock         (clk_ring),
    .reset_n_async (rst_ring_n),
    .test_mode     (test_mode),
    .reset_n       (ring_reset_n)
  );

  rake_reset_sync #(
    .ASYNC_ASSERT (1'b0)
  ) u_ring_core_reset (
    .clock         (clk_ring),
    .reset_n_async (rst_core_n),
    .test_mode     (test_mode),
    .reset_n       (ring_core_seen_n)
  );

  // the sample side stays out of a core reset, the symbol stream sees both
  assign stream_reset_n = core_reset_n & smp_seen_n;
  assign fifo_write_reset_n = core_reset_n & mac_seen_n;
  assign core_handshake_reset_n = core_reset_n & ring_seen_n;
  assign mac_reset_n = mac_own_reset_n & mac_core_seen_n;
  assign ring_handshake_reset_n = ring_reset_n & ring_core_seen_n;

  // sample capture and buffers
  rake_smp_write u_smp_write (
    .clock           (clk_smp),
    .reset_n         (smp_reset_n),
    .smp_valid       (smp_valid),
    .smp_data        (smp_data),
    .buffer_write    (buffer_write),
    .buffer_address  (buffer_write_address),
    .buffer_data     (buffer_write_data),
    .chip_count_gray (chip_count_gray)
  );

  for (genvar antenna = 0; antenna < 4; antenna++) begin : u_smp_buf
    rake_sram_2p_256x32 u_sram (
      .write_clock   (clk_smp),
      .write_enable  (buffer_write),
      .write_address (buffer_write_address),
      .write_data    (buffer_write_data[antenna]),
      .read_clock    (clk_core),
      .read_enable   (buffer_read),
      .read_address  (buffer_read_address[antenna]),
      .read_data     (buffer_read_data[antenna])
    );
  end

  // configuration ring
  rake_ring #(
    .FINGERS (FINGERS)
  ) u_ring (
    .ring_clock             (clk_ring),
    .ring_reset_n           (ring_reset_n),
    .ring_handshake_reset_n (ring_handshake_reset_n),
    .ring_in                (ring_in),
    .ring_shift             (ring_shift),
    .ring_update            (ring_update),
    .ring_out               (ring_out),
    .core_clock             (clk_core),
    .core_reset_n           (core_reset_n),
    .core_handshake_reset_n (core_handshake_reset_n),
    .config_valid           (config_valid),
    .config_word            (config_word)
  );

  // symbol start, contexts and read ports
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

  // tap banks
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

  for (genvar bank = 0; bank < 2; bank++) begin : u_tap_bank
    rake_sram_1p_256x64 u_sram (
      .clock      (clk_core),
      .enable     (tap_enable[bank]),
      .write      (tap_write[bank]),
      .address    (tap_address[bank]),
      .write_data (tap_write_data[bank]),
      .write_mask (tap_write_mask[bank]),
      .read_data  (tap_read_data[bank])
    );
  end

  // pass 1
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

  // regeneration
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

  for (genvar bank = 0; bank < 2; bank++) begin : u_int_bank
    rake_sram_1p_256x48 u_sram (
      .clock      (clk_core),
      .enable     (interference_enable[bank]),
      .write      (interference_write[bank]),
      .address    (interference_address[bank]),
      .write_data (interference_write_data[bank]),
      .write_mask ({48{1'b1}}),
      .read_data  (interference_read_data[bank])
    );
  end

  // pass 2: the interference operands come from the interference banks at the south end of the macro column and
  // the samples from the sample buffers at its north end, so they take a travel stage to the subtraction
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

  // tap tracking
  rake_tracker #(
    .FINGERS (FINGERS)
  ) u_tracker (
    .clock          (clk_core),
    .reset_n        (stream_reset_n),
    .scan_en        (scan_en),
    .flush          (flush),
    .finger_valid   (finger_valid),
    .finger_chip    (finger_chip),
    .finger_sub     (finger_sub),
    .finger_slot    (finger_slot),
    .finger_i       (finger_i),
    .finger_q       (finger_q),
    .context_taps   (context_taps),
    .context_delays (context_delays),
    .context_step   (context_step),
    .context_half   (context_half),
    .context_parity (context_parity),
    .context_chips  (context_chips),
    .slot_loaded    (slot_loaded),
    .slot_decided   (slot_second_decided),
    .slot_update    (slot_update),
    .release_valid  (release_valid),
    .release_slot   (release_slot),
    .update_request (update_request),
    .update_half    (update_half),
    .update_delays  (update_delays),
    .update_finger  (update_finger),
    .update_done    (update_done),
    .delta_i        (delta_i),
    .delta_q        (delta_q)
  );

  // output FIFO
  rake_out u_out (
    .core_clock     (clk_core),
    .core_reset_n   (fifo_write_reset_n),
    .codeword_valid (codeword_valid),
    .codeword       (codeword),
    .codeword_ready (codeword_ready),
    .mac_clock      (clk_mac),
    .mac_reset_n    (mac_reset_n),
    .dec_valid      (dec_valid),
    .dec_data       (dec_data),
    .dec_quality    (dec_quality)
  );

endmodule
