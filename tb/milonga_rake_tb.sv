`timescale 1ns / 1ps

module milonga_rake_tb;

  localparam int FINGERS = 4;
  localparam int RING_BITS = 6 * FINGERS + 13;
  localparam logic [RING_BITS-1:0] RING_RESET = {8'd255, 4'd4, 1'b0, 6'd3, 6'd2, 6'd1, 6'd0};

  localparam int MAX_WORDS = 8192;
  localparam int MAX_CHIPS = MAX_WORDS / 2;
  localparam int MAX_EXPECTED = 32768;
  localparam int MAX_CANDIDATES = 512;
  localparam int MAX_SKIP = 8;

  localparam realtime SMP_PERIOD = 45.45;
  localparam realtime MAC_PERIOD = 25.0;
  localparam realtime RING_PERIOD = 40.0;
  localparam realtime FRAME = 16 * SMP_PERIOD;
  localparam realtime SMP_RESET_LENGTH = 136.4;
  localparam realtime CORE_RESET_LENGTH = 120.0;
  localparam realtime MAC_RESET_LENGTH = 75.0;
  localparam realtime RING_RESET_LENGTH = 120.0;
  localparam realtime LONG_RING_RESET = 4000.0;
  localparam realtime FAST_MAC_PERIOD = 1.9;
  localparam realtime QUIET = 6000.0;
  localparam realtime CORE_ALIGN = 10.0;
  localparam realtime MAC_ALIGN = 3.0;

  localparam real LATENCY_LIMIT = 240.0;
  localparam real RATE_LIMIT = 104.0;
  localparam int STEADY_FROM = 8;
  localparam int OVERRUN_CYCLES = 2200;
  localparam int SCATTER_CYCLES = 2000;
  localparam int SEED_GAP = 196;
  localparam int SEED_OFFSETS = 3;
  localparam int FLOOD_AFTER = 8;
  localparam int ASSERT_EDGES = 2;
  localparam int CHECKED_SYMBOLS = 3;
  localparam int RING_RESET_FRAMES = 12;

  localparam int SMP = 0;
  localparam int CORE = 1;
  localparam int MAC = 2;
  localparam int RING = 3;

  logic        clk_smp = 1'b0;
  logic        rst_smp_n = 1'b1;
  logic        smp_valid = 1'b0;
  logic [63:0] smp_data = '0;
  logic        clk_core = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        seed_valid = 1'b0;
  logic [7:0]  seed_addr = '0;
  logic [31:0] seed_data = '0;
  logic        clk_mac = 1'b0;
  logic        rst_mac_n = 1'b1;
  logic        dec_valid;
  logic [7:0]  dec_data;
  logic [7:0]  dec_quality;
  logic        clk_ring = 1'b0;
  logic        rst_ring_n = 1'b1;
  logic        ring_in = 1'b0;
  logic        ring_shift = 1'b0;
  logic        ring_update = 1'b0;
  logic        ring_out;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  milonga_rake dut (
    .clk_smp     (clk_smp),
    .rst_smp_n   (rst_smp_n),
    .smp_valid   (smp_valid),
    .smp_data    (smp_data),
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .seed_valid  (seed_valid),
    .seed_addr   (seed_addr),
    .seed_data   (seed_data),
    .clk_mac     (clk_mac),
    .rst_mac_n   (rst_mac_n),
    .dec_valid   (dec_valid),
    .dec_data    (dec_data),
    .dec_quality (dec_quality),
    .clk_ring    (clk_ring),
    .rst_ring_n  (rst_ring_n),
    .ring_in     (ring_in),
    .ring_shift  (ring_shift),
    .ring_update (ring_update),
    .ring_out    (ring_out),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // clocks

  // clk_core stops low while core_running is clear
  realtime core_period = 6.993;
  bit core_running = 1'b1;

  initial begin
    realtime high;
    void'($value$plusargs("period_ns=%f", core_period));
    high = $floor(core_period * 500.0) / 1000.0;
    #($urandom_range(1, 999) * core_period / 1000.0);
    forever begin
      clk_core = 1'b1;
      #(high);
      clk_core = 1'b0;
      #(core_period - high);
      wait (core_running);
    end
  end

  initial begin
    #($urandom_range(1, 999) * SMP_PERIOD / 1000.0);
    forever begin
      clk_smp = 1'b1;
      #(SMP_PERIOD / 2);
      clk_smp = 1'b0;
      #(SMP_PERIOD / 2);
    end
  end

  // clk_mac stops low while mac_running is clear
  realtime mac_period = MAC_PERIOD;
  bit mac_running = 1'b1;

  initial begin
    #($urandom_range(1, 999) * MAC_PERIOD / 1000.0);
    forever begin
      clk_mac = 1'b1;
      #(mac_period / 2);
      clk_mac = 1'b0;
      #(mac_period / 2);
      wait (mac_running);
    end
  end

  initial begin
    #($urandom_range(1, 999) * RING_PERIOD / 1000.0);
    forever begin
      clk_ring = 1'b1;
      #(RING_PERIOD / 2);
      clk_ring = 1'b0;
      #(RING_PERIOD / 2);
    end
  end

  // case files

  string test_name;
  string case_dir;

  logic [63:0] samples_a [MAX_WORDS];
  logic [63:0] samples_b [MAX_WORDS];
  logic [39:0] seed_a [256];
  logic [39:0] seed_b [256];
  logic [39:0] config_words [2];
  logic [19:0] expected_a [MAX_EXPECTED];
  logic [19:0] expected_b [MAX_EXPECTED];
  logic [15:0] meta [6];

  int chips_a;
  int chips_b;
  int delay_a;
  int delay_b;
  bit switch_family;
  bit restart_family;

  // expected streams and the candidates still alive

  logic [15:0] stream_word [2 * MAX_EXPECTED];
  int stream_words;
  int cand_first [MAX_CANDIDATES];
  int cand_length [MAX_CANDIDATES];
  int cand_event [MAX_CANDIDATES];
  int cand_prefix [MAX_CANDIDATES];
  bit cand_in_b [MAX_CANDIDATES];
  int candidates;
  int candidates_a;

  int live_cand [$];
  int live_pos [$];

  int event_low = 0;
  int event_high = 1 << 30;
  bit restart_open = 1'b0;
  bit restart_replace = 1'b0;
  bit packet_open = 1'b0;
  bit packet_replace = 1'b0;
  bit skip_open = 1'b0;
  bit need_restart = 1'b0;
  bit need_b = 1'b0;

  // traffic record

  realtime chip_time [MAX_CHIPS];
  int next_word;
  int chips_sent;
  realtime arrival [$];
  int delivered;
  realtime last_codeword_time;
  realtime stimulus_end_time;
  realtime update_time;
  realtime ring_release_time;
  realtime watchdog_ns;

  bit checks_on = 1'b0;
  bit seed_committed = 1'b0;
  int commit_delivered;
  int commit_chips;
  int release_chips;
  int pending_low;
  bit stop_traffic;

  bit failed = 1'b0;

  // print only the first failure and hold back the verdict, because the time
  // step still completes after $finish
  function automatic void fail(input string message);
    if (failed)
      return;
    failed = 1'b1;
    $display("BENCH FAIL: %s: %s (at %0.3f ns)", test_name, message, $realtime);
    $finish;
  endfunction

  function automatic int ceil_div8(input int value);
    if (value <= 0)
      return 0;
    return (value + 7) / 8;
  endfunction

  // first symbol that cannot have started yet, as symbol k waits for chip
  // 8k+7+max_delay
  function automatic int first_unready(input int chips, input int max_delay);
    if (chips < 8 + max_delay)
      return 0;
    return (chips - 8 - max_delay) / 8 + 1;
  endfunction

  // case loading

  function automatic void parse_expected(input bit in_b);
    int line;
    int open;
    logic [19:0] word;
    line = 0;
    open = -1;
    forever begin
      if (line >= MAX_EXPECTED) begin
        fail("expected stream has no end marker");
        return;
      end
      word = in_b ? expected_b[line] : expected_a[line];
      line++;
      case (word[19:16])
        4'h2: begin
          if (open >= 0 || candidates >= MAX_CANDIDATES) begin
            fail($sformatf("expected stream damaged at word %0d", line - 1));
            return;
          end
          open = candidates;
          cand_first[open] = stream_words;
          cand_length[open] = 0;
          cand_event[open] = word[15:0] == 16'hffff ? -1 : int'(word[15:0]);
          cand_prefix[open] = -1;
          cand_in_b[open] = in_b;
          candidates++;
        end
        4'h0: begin
          if (open < 0) begin
            fail($sformatf("expected stream damaged at word %0d", line - 1));
            return;
          end
          stream_word[stream_words] = word[15:0];
          stream_words++;
          cand_length[open]++;
        end
        4'h4: begin
          if (open < 0 || cand_length[open] != 0) begin
            fail($sformatf("expected stream damaged at word %0d", line - 1));
            return;
          end
          cand_prefix[open] = word[15:0];
        end
        4'h1: begin
          if (open < 0) begin
            fail($sformatf("expected stream damaged at word %0d", line - 1));
            return;
          end
          open = -1;
        end
        4'h3: begin
          if (open >= 0)
            fail("expected stream ends inside a candidate");
          return;
        end
        default: begin
          fail($sformatf("expected stream damaged or missing at word %0d", line - 1));
          return;
        end
      endcase
    end
  endfunction

  function automatic void load_case();
    case_dir = {"tests/cases/", test_name};
    foreach (meta[i])
      meta[i] = '1;
    foreach (expected_a[i]) begin
      expected_a[i] = '1;
      expected_b[i] = '1;
    end
    foreach (seed_a[i]) begin
      seed_a[i] = '1;
      seed_b[i] = '1;
    end
    $readmemh({case_dir, "/meta.hex"}, meta);
    $readmemh({case_dir, "/samples.hex"}, samples_a);
    $readmemh({case_dir, "/seed.hex"}, seed_a);
    $readmemh({case_dir, "/config.hex"}, config_words);
    $readmemh({case_dir, "/expected.hex"}, expected_a);

    chips_a = meta[0];
    chips_b = meta[1];
    delay_a = meta[2];
    delay_b = meta[3];
    if (meta[5] === 16'hffff || chips_a == 0 || 2 * chips_a > MAX_WORDS || 2 * chips_b > MAX_WORDS) begin
      fail($sformatf("%s/meta.hex is missing or damaged", case_dir));
      return;
    end

    candidates = 0;
    stream_words = 0;
    parse_expected(1'b0);
    candidates_a = candidates;
    if (candidates_a != meta[4])
      fail($sformatf("expected.hex holds %0d candidates, meta.hex says %0d", candidates_a, meta[4]));
    if (chips_b > 0) begin
      $readmemh({case_dir, "/samples_b.hex"}, samples_b);
      $readmemh({case_dir, "/expected_b.hex"}, expected_b);
      parse_expected(1'b1);
      if (candidates == candidates_a)
        fail("expected_b.hex holds no candidate");
    end
    if (test_name == "seed_commit")
      $readmemh({case_dir, "/seed_b.hex"}, seed_b);

    // seed files write every tap once and commit on the last write
    for (int i = 0; i < 256; i++) begin
      if (seed_a[i][31] != (i == 255))
        fail($sformatf("seed.hex write %0d has a wrong commit bit", i));
      if (test_name == "seed_commit" && seed_b[i][31] != (i == 255))
        fail($sformatf("seed_b.hex write %0d has a wrong commit bit", i));
    end

    watchdog_ns = 2.0 * SMP_PERIOD * (chips_a + chips_b) * 1.6 + 80000.0;
    if (test_name == "ring_update")
      watchdog_ns += 18 * 20000.0;
    if (test_name == "reset_ring")
      watchdog_ns += 2 * 20000.0;
  endfunction

  // candidate sets

  function automatic void add_live(input int cand, input int pos);
    foreach (live_cand[i])
      if (live_cand[i] == cand && live_pos[i] == pos)
        return;
    live_cand.push_back(cand);
    live_pos.push_back(pos);
  endfunction

  function automatic bit in_bounds(input int cand);
    return cand_event[cand] < 0 || (cand_event[cand] >= event_low && cand_event[cand] <= event_high);
  endfunction

  function automatic void keep_live(input bit keep_a, input bit keep_full);
    int kept_cand [$];
    int kept_pos [$];
    foreach (live_cand[i]) begin
      if (!keep_a && !cand_in_b[live_cand[i]])
        continue;
      if (!keep_full && cand_event[live_cand[i]] < 0 && !cand_in_b[live_cand[i]])
        continue;
      if (!in_bounds(live_cand[i]))
        continue;
      kept_cand.push_back(live_cand[i]);
      kept_pos.push_back(live_pos[i]);
    end
    live_cand = kept_cand;
    live_pos = kept_pos;
  endfunction

  function automatic void take_packet_jump();
    bit in_a;
    in_a = 1'b0;
    foreach (live_cand[i])
      if (!cand_in_b[live_cand[i]])
        in_a = 1'b1;
    if (in_a)
      for (int c = candidates_a; c < candidates; c++)
        add_live(c, 0);
  endfunction

  function automatic void open_jumps();
    int count;
    count = live_cand.size();
    if (skip_open) begin
      for (int i = 0; i < count; i++)
        for (int step = 1; step <= MAX_SKIP; step++)
          if (live_pos[i] + step <= cand_length[live_cand[i]])
            add_live(live_cand[i], live_pos[i] + step);
      skip_open = 1'b0;
    end
    if (restart_open) begin
      for (int i = 0; i < count; i++)
        if (cand_event[live_cand[i]] < 0 && !cand_in_b[live_cand[i]])
          for (int c = 0; c < candidates_a; c++)
            if (cand_event[c] >= live_pos[i] && in_bounds(c) && (cand_prefix[c] < 0 || cand_prefix[c] == live_pos[i]))
              add_live(c, 0);
      if (restart_replace) begin
        keep_live(1'b1, 1'b0);
        restart_open = 1'b0;
      end
    end
    if (packet_open) begin
      take_packet_jump();
      if (packet_replace) begin
        keep_live(1'b0, 1'b1);
        packet_open = 1'b0;
      end
    end
  endfunction

  function automatic string describe(input int cand);
    if (cand_in_b[cand])
      return "packet B stream";
    if (cand_event[cand] < 0)
      return "full stream";
    if (cand_prefix[cand] >= 0)
      return $sformatf("candidate with event symbol %0d after %0d codewords", cand_event[cand], cand_prefix[cand]);
    return $sformatf("candidate with event symbol %0d", cand_event[cand]);
  endfunction

  function automatic void accept_codeword(input logic [15:0] word);
    int next_cand [$];
    int next_pos [$];
    string wanted;
    int shown;
    open_jumps();
    wanted = "";
    shown = 0;
    foreach (live_cand[i]) begin
      if (live_pos[i] < cand_length[live_cand[i]]) begin
        if (stream_word[cand_first[live_cand[i]] + live_pos[i]] == word) begin
          next_cand.push_back(live_cand[i]);
          next_pos.push_back(live_pos[i] + 1);
        end else if (shown < 6) begin
          wanted = {wanted, $sformatf(" %h (%s, codeword %0d)", stream_word[cand_first[live_cand[i]] + live_pos[i]],
                                      describe(live_cand[i]), live_pos[i])};
          shown++;
        end
      end else if (shown < 6) begin
        wanted = {wanted, $sformatf(" nothing (%s is complete)", describe(live_cand[i]))};
        shown++;
      end
    end
    if (next_cand.size() == 0)
      fail($sformatf("codeword %0d is {quality, data} = %h, expected%s", delivered, word,
                     live_cand.size() == 0 ? " no codeword" : wanted));
    live_cand = next_cand;
    live_pos = next_pos;
    delivered++;
  endfunction

  function automatic void narrow(input int low, input int high);
    event_low = low;
    event_high = high;
    keep_live(1'b1, 1'b1);
    $display("event symbol bounded to %0d .. %0d, %0d candidate states left", low, high, live_cand.size());
    if (live_cand.size() == 0)
      fail($sformatf("no candidate with its event symbol in %0d .. %0d matches the codewords so far", low, high));
  endfunction

  function automatic void skip_exactly(input int count);
    foreach (live_pos[i]) begin
      $display("%s codewords %0d to %0d dropped", describe(live_cand[i]), live_pos[i], live_pos[i] + count - 1);
      live_pos[i] += count;
    end
  endfunction

  // output monitor

  realtime mac_edge_time;
  int mac_edges_since_reset = 0;
  bit outputs_known = 1'b0;
  logic [15:0] held_outputs;

  always @(posedge clk_mac) begin
    mac_edge_time = $realtime;
    if (!rst_mac_n)
      mac_edges_since_reset = 0;
    else if (mac_edges_since_reset < 16)
      mac_edges_since_reset++;
  end

  always @(negedge clk_mac) begin
    if (checks_on) begin
      if (!rst_mac_n || !rst_core_n) begin
        outputs_known = 1'b0;
      end else if (dec_valid) begin
        if (mac_edges_since_reset < 4)
          fail($sformatf("dec_valid high %0d clk_mac edges after rst_mac_n rose", mac_edges_since_reset));
        accept_codeword({dec_quality, dec_data});
        arrival.push_back(mac_edge_time);
        last_codeword_time = $realtime;
        held_outputs = {dec_quality, dec_data};
        outputs_known = 1'b1;
      end else begin
        if (outputs_known && {dec_quality, dec_data} != held_outputs)
          fail($sformatf("dec_data or dec_quality moved from %h to %h with dec_valid low", held_outputs,
                         {dec_quality, dec_data}));
        held_outputs = {dec_quality, dec_data};
        outputs_known = 1'b1;
      end
    end
  end

  property quiet_in_reset;
    @(negedge clk_mac) disable iff (!checks_on) (!rst_mac_n || !rst_core_n) |-> !dec_valid;
  endproperty

  property committed_before_codeword;
    @(negedge clk_mac) disable iff (!checks_on) dec_valid |-> seed_committed;
  endproperty

  assert property (quiet_in_reset)
    else fail("dec_valid high while rst_mac_n or rst_core_n is low");

  assert property (committed_before_codeword)
    else fail("codeword before the first seed commit after the core reset");

  initial begin
    wait (watchdog_ns > 0);
    #(watchdog_ns);
    fail($sformatf("watchdog, no verdict after %0.0f ns with %0d codewords", watchdog_ns, delivered));
  end

  // port drivers, each entered just after a rising edge of its clock

  task automatic wait_edges(input int domain, input int count);
    repeat (count) begin
      case (domain)
        SMP: @(posedge clk_smp);
        CORE: @(posedge clk_core);
        MAC: @(posedge clk_mac);
        default: @(posedge clk_ring);
      endcase
    end
  endtask

  task automatic release_reset(input int domain);
    wait_edges(domain, 1);
    #1;
    case (domain)
      SMP: rst_smp_n = 1'b1;
      CORE: rst_core_n = 1'b1;
      MAC: rst_mac_n = 1'b1;
      default: rst_ring_n = 1'b1;
    endcase
  endtask

  task automatic release_in_random_order();
    int order [4];
    int pick;
    int swap;
    for (int i = 0; i < 4; i++)
      order[i] = i;
    for (int i = 3; i > 0; i--) begin
      pick = $urandom_range(0, i);
      swap = order[i];
      order[i] = order[pick];
      order[pick] = swap;
    end
    for (int i = 0; i < 4; i++) begin
      #($urandom_range(0, 50));
      release_reset(order[i]);
    end
    wait_edges(SMP, 4);
    #1;
  endtask

  task automatic start_packet();
    next_word = 0;
    chips_sent = 0;
  endtask

  task automatic send_samples(input bit packet_b, input int words, input bit gaps);
    int sent;
    sent = 0;
    while (sent < words) begin
      if (gaps && $urandom_range(0, 4) == 0) begin
        smp_valid = 1'b0;
        smp_data = {$urandom, $urandom};
      end else begin
        smp_valid = 1'b1;
        smp_data = packet_b ? samples_b[next_word] : samples_a[next_word];
      end
      @(posedge clk_smp);
      if (smp_valid) begin
        if (next_word % 2 == 1) begin
          chip_time[next_word / 2] = $realtime;
          chips_sent = next_word / 2 + 1;
        end
        next_word++;
        sent++;
      end
      #1;
    end
    smp_valid = 1'b0;
  endtask

  task automatic write_seed(input bit second, input int count, input int first = 0);
    logic [39:0] word;
    for (int i = first; i < first + count; i++) begin
      word = second ? seed_b[i] : seed_a[i];
      seed_valid = 1'b1;
      seed_addr = word[39:32];
      seed_data = word[31:0];
      @(posedge clk_core);
      if (word[31] && rst_core_n) begin
        seed_committed = 1'b1;
        commit_delivered = delivered;
        commit_chips = chips_sent;
      end
      #1;
    end
    seed_valid = 1'b0;
  endtask

  // seed writes in about one cycle of four, without commit
  task automatic scatter_seed(input int cycles);
    repeat (cycles) begin
      seed_valid = $urandom_range(0, 3) == 0;
      seed_addr = 8'($urandom);
      seed_data = {1'b0, 31'($urandom)};
      @(posedge clk_core);
      #1;
    end
    seed_valid = 1'b0;
  endtask

  task automatic hammer_seed(input int cycles, input bit bank_zero);
    repeat (cycles) begin
      seed_valid = 1'b1;
      seed_addr = bank_zero ? {1'b0, 7'($urandom)} : 8'($urandom);
      seed_data = {1'b0, 31'($urandom)};
      @(posedge clk_core);
      #1;
    end
    seed_valid = 1'b0;
  endtask

  // one seed write, left on the port for the caller to continue or end
  task automatic seed_write(input logic [7:0] address, input logic [31:0] data);
    seed_valid = 1'b1;
    seed_addr = address;
    seed_data = data;
    @(posedge clk_core);
    if (data[31] && rst_core_n) begin
      seed_committed = 1'b1;
      commit_delivered = delivered;
      commit_chips = chips_sent;
    end
    #1;
  endtask

  // the 16 finger taps of seed_b antenna by antenna, so bank 0 is written before bank 1,
  // inverted if asked, with the commit on the last
  task automatic seed_fingers(input bit invert);
    logic [39:0] word;
    for (int antenna = 0; antenna < 4; antenna++) begin
      for (int finger = 0; finger < FINGERS; finger++) begin
        word = seed_b[64 * antenna + int'(config_words[0][6 * finger +: 6])];
        seed_write(word[39:32], {antenna == 3 && finger == FINGERS - 1, 7'd0, invert ? ~word[23:0] : word[23:0]});
      end
    end
  endtask

  // a seed write in every cycle, bank 0 and bank 1 in turn, without commit
  task automatic alternate_seed(input int cycles);
    for (int i = 0; i < cycles; i++)
      seed_write({1'(i), 7'($urandom)}, {1'b0, 31'($urandom)});
    seed_valid = 1'b0;
  endtask

  // the old contents leave on ring_out as the new word goes in, bit 0 first
  task automatic ring_load(input logic [RING_BITS-1:0] word, input logic [RING_BITS-1:0] old_word);
    for (int i = 0; i < RING_BITS; i++) begin
      if (ring_out !== old_word[i])
        fail($sformatf("ring_out bit %0d is %b, the ring held %h", i, ring_out, old_word));
      ring_in = word[i];
      ring_shift = 1'b1;
      @(posedge clk_ring);
      #1;
    end
    ring_shift = 1'b0;
    ring_in = 1'b0;
    if (ring_out !== word[0])
      fail($sformatf("ring_out is %b after shifting in %h", ring_out, word));
  endtask

  task automatic ring_update_pulse();
    ring_update = 1'b1;
    @(posedge clk_ring);
    update_time = $realtime;
    #1;
    ring_update = 1'b0;
  endtask

  // reset pulses of exactly the minimum length, with the port's inputs active
  // while the pin is low, where they must be ignored, and a return just after
  // the third edge that follows the release

  task automatic smp_reset_pulse();
    rst_smp_n = 1'b0;
    fork
      begin
        #(SMP_RESET_LENGTH);
        rst_smp_n = 1'b1;
      end
      begin
        repeat (3) begin
          smp_valid = 1'b1;
          smp_data = {$urandom, $urandom};
          @(posedge clk_smp);
          #1;
        end
        smp_valid = 1'b0;
      end
    join
    wait_edges(SMP, 3);
    #1;
  endtask

  task automatic core_reset_pulse();
    int writes;
    writes = int'($floor((CORE_RESET_LENGTH - 0.5) / core_period));
    rst_core_n = 1'b0;
    seed_committed = 1'b0;
    fork
      begin
        #(CORE_RESET_LENGTH);
        rst_core_n = 1'b1;
        release_chips = chips_sent;
      end
      begin
        repeat (writes) begin
          seed_valid = 1'b1;
          seed_addr = 8'($urandom);
          seed_data = {1'b1, 31'($urandom)};
          @(posedge clk_core);
          #1;
        end
        seed_valid = 1'b0;
      end
    join
    wait_edges(CORE, 3);
    #1;
  endtask

  task automatic ring_reset_pulse();
    rst_ring_n = 1'b0;
    fork
      begin
        #(RING_RESET_LENGTH);
        rst_ring_n = 1'b1;
        ring_release_time = $realtime;
      end
      begin
        repeat (2) begin
          ring_shift = 1'b1;
          ring_update = 1'($urandom);
          ring_in = 1'($urandom);
          @(posedge clk_ring);
          #1;
        end
        ring_shift = 1'b0;
        ring_update = 1'b1;
        @(posedge clk_ring);
        #1;
        ring_update = 1'b0;
      end
    join
    wait_edges(RING, 3);
    #1;
  endtask

  // common phases

  task automatic power_up();
    // drop the pins after time zero to give every asynchronous reset an edge
    #1;
    rst_smp_n = 1'b0;
    rst_core_n = 1'b0;
    rst_mac_n = 1'b0;
    rst_ring_n = 1'b0;
    #300;
    checks_on = 1'b1;
    release_in_random_order();
  endtask

  task automatic setup();
    fork
      begin
        wait_edges(RING, 1);
        #1;
        ring_load(config_words[0][RING_BITS-1:0], RING_RESET);
        ring_update_pulse();
      end
      begin
        wait_edges(CORE, 1);
        #1;
        write_seed(1'b0, 256);
      end
    join
    wait_edges(RING, 10);
    wait_edges(SMP, 1);
    #1;
    start_packet();
  endtask

  task automatic finish_run();
    close_scenario();
    if (!failed) begin
      $display("BENCH PASS");
      $finish;
    end
  endtask

  // runs

  task automatic run_plain(input bit gaps);
    setup();
    send_samples(1'b0, 2 * chips_a, gaps);
  endtask

  // clk_core and clk_mac restart at fixed points of a clk_smp cycle, because the point of
  // the load that a number of free cycles reaches depends on the phases of the three clocks
  task automatic align_clocks();
    core_running = 1'b0;
    mac_running = 1'b0;
    #(2 * MAC_PERIOD);
    @(posedge clk_smp);
    fork
      begin
        #(CORE_ALIGN);
        core_running = 1'b1;
      end
      begin
        #(MAC_ALIGN);
        mac_running = 1'b1;
      end
    join
    wait_edges(SMP, 1);
    #1;
  endtask

  task automatic seed_commit_round(input int gap);
    setup();
    align_clocks();
    fork
      send_samples(1'b0, 2 * chips_a, 1'b0);
      begin
        wait (delivered >= 25);
        wait_edges(CORE, 1);
        #1;

        // the idle half takes these writes while the tracker updates the active one,
        // so its bank accesses only wait and the codewords stay those of seed.hex
        scatter_seed(SCATTER_CYCLES);
        hammer_seed(400, 1'b0);

        // the held tracker update and the next symbol start run in the free cycles, so that
        // the snapshot load is under way when two seedings with no free cycle between them
        // follow, the finger taps of seed_b inverted and then as they are.
        // The load must restart at both commits, and the tracker updates waiting for it must
        // be dropped although the second commit makes the half of their snapshots active again.
        if (gap > 0)
          wait_edges(CORE, gap);
        #1;
        seed_fingers(1'b1);
        seed_fingers(1'b0);
        seed_valid = 1'b0;
        $display("seed_b committed %0d cycles after the writes, with %0d codewords out and %0d chips sent", gap,
                 commit_delivered, commit_chips);
        narrow(commit_delivered, first_unready(commit_chips, delay_a));
      end
    join
  endtask

  // one packet for each offset of the seedings against the load, or only the one given
  task automatic run_seed_commit();
    int gap;
    if ($value$plusargs("gap=%d", gap)) begin
      seed_commit_round(gap);
      return;
    end
    for (int round = 0; round < SEED_OFFSETS; round++) begin
      if (round > 0) begin
        close_scenario();
        power_cycle();
      end
      seed_commit_round(SEED_GAP + round);
    end
  endtask

  // candidate state as at the start of the run, for a run made of several packets
  function automatic void restart_candidates();
    live_cand.delete();
    live_pos.delete();
    event_low = 0;
    event_high = 1 << 30;
    for (int c = 0; c < candidates_a; c++)
      if (cand_event[c] >= 0)
        add_live(c, 0);
    delivered = 0;
    arrival.delete();
  endfunction

  task automatic power_cycle();
    rst_smp_n = 1'b0;
    rst_core_n = 1'b0;
    rst_mac_n = 1'b0;
    rst_ring_n = 1'b0;
    seed_committed = 1'b0;
    restart_candidates();
    #300;
    release_in_random_order();
  endtask

  // a seeding, the ring's transfer and a short packet whose first symbols are checked
  task automatic short_packet_after_reset();
    wait_edges(CORE, 4);
    #1;
    write_seed(1'b0, 256);
    wait_edges(RING, 20);
    wait_edges(SMP, 1);
    #1;
    start_packet();
    send_samples(1'b0, 2 * (8 * (CHECKED_SYMBOLS + 1) + 7 + delay_b), 1'b0);
    wait (delivered >= CHECKED_SYMBOLS);
  endtask

  // configuration line 1 shifted in without an update, a core reset that falls and
  // rises the given time after a clk_ring edge, and an update at the given clk_ring edge
  // after the rise (0: while the pin is low). The first symbols must use line 1.
  task automatic ring_update_after_core_reset(input int edges, input realtime phase);
    power_cycle();
    wait_edges(RING, 1);
    #1;
    ring_load(config_words[1][RING_BITS-1:0], RING_RESET);
    wait_edges(RING, 1);
    #(phase);
    rst_core_n = 1'b0;
    fork
      begin
        #(CORE_RESET_LENGTH);
        rst_core_n = 1'b1;
      end
      if (edges == 0) begin
        wait_edges(RING, 1);
        #1;
        ring_update_pulse();
      end
    join
    if (edges > 1) begin
      wait_edges(RING, edges - 1);
      #1;
    end
    if (edges > 0)
      ring_update_pulse();
    $display("ring_update at clk_ring edge %0d after rst_core_n rose (0: while low), pin %0.0f ns after an edge",
             edges, phase);
    narrow(0, 0);
    short_packet_after_reset();
  endtask

  // Line 1 is shifted in and updated, one more bit is shifted in, and rst_core_n falls 1 ns
  // after that shift. The clk_ring copy of rst_core_n asserts at the second clk_ring edge, so
  // an update at the first edge still meets the transfer of line 1 and is ignored. The core
  // must take line 1 with the transfer at the end of the reset, not the shifted word.
  task automatic ring_update_at_core_reset_fall();
    power_cycle();
    wait_edges(RING, 1);
    #1;
    ring_load(config_words[1][RING_BITS-1:0], RING_RESET);
    ring_update_pulse();
    ring_shift = 1'b1;
    ring_in = 1'b1;
    wait_edges(RING, 1);
    #1;
    ring_shift = 1'b0;
    ring_in = 1'b0;
    rst_core_n = 1'b0;
    fork
      begin
        #(CORE_RESET_LENGTH);
        rst_core_n = 1'b1;
      end
      ring_update_pulse();
    join
    $display("ring_update at the first clk_ring edge after rst_core_n fell, with a transfer in flight");
    narrow(0, 0);
    short_packet_after_reset();
  endtask

  task automatic run_ring_update();
    int seen;
    int low;
    for (int edges = 0; edges <= 8; edges++) begin
      ring_update_after_core_reset(edges, 1.0);
      ring_update_after_core_reset(edges, RING_PERIOD - 1.0);
    end
    ring_update_at_core_reset_fall();
    power_cycle();
    setup();
    fork
      send_samples(1'b0, 2 * chips_a, 1'b0);
      begin
        wait (delivered >= 40);
        wait_edges(RING, 1);
        #1;
        ring_load(config_words[1][RING_BITS-1:0], config_words[0][RING_BITS-1:0]);
        seen = delivered;
        wait (delivered > seen);
        #(FRAME / 2);
        wait_edges(RING, 1);
        #1;
        low = delivered;
        ring_update_pulse();

        // the core must never see this word, because shift wins over an update in
        // the same cycle and an update in flight is ignored
        ring_shift = 1'b1;
        ring_in = 1'b1;
        ring_update = 1'b1;
        wait_edges(RING, 1);
        #1;
        ring_shift = 1'b0;
        ring_in = 1'b0;
        wait_edges(RING, 1);
        #1;
        ring_update = 1'b0;

        #(update_time + 8 * RING_PERIOD - $realtime);
        narrow(low, first_unready(chips_sent, delay_a));
      end
    join
  endtask

  // with the output FIFO full and a codeword waiting at its input, clk_mac restarts. The
  // MAC side sees the write pointer at its second edge and reads at the third, the core
  // sees the read pointer move at its second edge after that, and the waiting codeword
  // enters the FIFO at the third, 10 ps after rst_smp_n falls.
  task automatic smp_reset_at_push();
    start_mac_clock(MAC_PERIOD);
    wait_edges(MAC, 3);
    wait_edges(CORE, 2);
    #(core_period - 0.01);
    smp_reset_pulse();
  endtask

  task automatic run_reset_smp();
    setup();
    fork
      send_samples(1'b0, 2 * (8 * 30 + $urandom_range(0, 7)) + $urandom_range(0, 1), 1'b0);
      begin
        wait (delivered >= 20);
        stop_mac_clock();
      end
    join
    #(8 * FRAME);
    packet_open = 1'b1;
    need_b = 1'b1;
    fork
      begin
        // only codewords already in the output FIFO may follow the reset
        #(12 * MAC_PERIOD);
        take_packet_jump();
        keep_live(1'b0, 1'b1);
        packet_open = 1'b0;
      end
    join_none
    smp_reset_at_push();

    // restart a few times on partial packets too short to make a symbol ready,
    // placing the reset at different points of the chip count crossing
    for (int pulse = 1; pulse < 8; pulse++) begin
      start_packet();
      send_samples(1'b1, 2 * pulse + 1, 1'b0);
      wait_edges(SMP, pulse % 4);
      #1;
      smp_reset_pulse();
    end
    start_packet();
    send_samples(1'b1, 2 * chips_b, 1'b0);
  endtask

  task automatic run_reset_core();
    setup();
    fork
      send_samples(1'b0, 2 * chips_a, 1'b0);
      begin
        wait (delivered >= 30);
        #($urandom_range(0, 700));
        wait_edges(CORE, 1);
        #1;
        restart_open = 1'b1;
        restart_replace = 1'b1;
        need_restart = 1'b1;
        core_reset_pulse();

        // more resets during the ring's transfer that follows a core reset
        for (int pulse = 0; pulse < 6; pulse++) begin
          write_seed(1'b0, 8 + 12 * pulse);
          core_reset_pulse();
        end
        pending_low = ceil_div8(release_chips - 3);
        write_seed(1'b0, 256);
        #1000;
        narrow(pending_low, ceil_div8(chips_sent));
      end
    join
  endtask

  task automatic run_reset_mac();
    int seen;
    realtime target;
    setup();
    fork
      send_samples(1'b0, 2 * chips_a, 1'b0);
      begin
        wait (delivered >= 8);
        for (int pulse = 0; pulse < 8; pulse++) begin
          seen = delivered;
          wait (delivered > seen);

          // step the reset back one clk_mac cycle at a time from where the
          // next codeword would leave the FIFO
          target = arrival[arrival.size() - 1] + FRAME - pulse * MAC_PERIOD;
          if (target > $realtime)
            #(target - $realtime);
          wait_edges(MAC, 1);
          #2;
          rst_mac_n = 1'b0;
          #(MAC_RESET_LENGTH);
          rst_mac_n = 1'b1;
          skip_open = 1'b1;
          seen = delivered;
          wait (delivered >= seen + 3);
        end
      end
    join
  endtask

  // output FIFO held full by a stopped clk_mac

  task automatic stop_mac_clock();
    mac_running = 1'b0;
    #(2 * mac_period);
  endtask

  task automatic start_mac_clock(input realtime period);
    mac_period = period;
    mac_running = 1'b1;
  endtask

  task automatic wait_quiet();
    int seen;
    do begin
      seen = delivered;
      #(4 * FRAME);
    end while (delivered != seen);
  endtask

  // with the four entries full, the next codeword waits at the FIFO input and the
  // decision after it waits for the decision unit
  task automatic fill_stalled(output int stalled_at);
    stop_mac_clock();
    stalled_at = delivered;
    send_samples(1'b0, 16 * 11, 1'b0);
    #(4 * FRAME);
    if (delivered != stalled_at)
      fail($sformatf("%0d codewords left with clk_mac stopped", delivered - stalled_at));
  endtask

  // the codeword at the FIFO input leaves at the first clk_core edge after the core sees
  // the reset, and the waiting decision then reaches the FIFO a measured number of cycles
  // later. The core sees the reset two edges after the pin falls, or at once with the
  // synchronizers bypassed.
  task automatic mac_reset_against_decision(input int edges_before, input int dropped, input bit bypass);
    if ((edges_before + 1) * core_period < MAC_RESET_LENGTH)
      fail($sformatf("a rst_mac_n pulse of %0d clk_core cycles is below the minimum length", edges_before + 1));
    test_mode = bypass;
    wait_edges(CORE, 1);
    #1;
    rst_mac_n = 1'b0;
    outputs_known = 1'b0;
    wait_edges(CORE, 1);
    wait_edges(CORE, edges_before);
    #1;
    rst_mac_n = 1'b1;
    skip_exactly(dropped);
  endtask

  task automatic run_mac_stall();
    int stalled_at;
    int decision_cycles;
    int pointer_base;
    int shortest;
    setup();

    // decision time after the FIFO input frees, seen through a fast clk_mac
    fill_stalled(stalled_at);
    start_mac_clock(FAST_MAC_PERIOD);
    wait (delivered >= stalled_at + 6);
    decision_cycles = int'($floor((arrival[stalled_at + 5] - arrival[stalled_at + 4]) / core_period + 0.5));
    $display("the waiting decision reaches the FIFO %0d clk_core cycles after the one before it", decision_cycles);
    if (decision_cycles < 19)
      fail($sformatf("a decision took %0d clk_core cycles, the decision unit needs 19", decision_cycles));
    start_mac_clock(MAC_PERIOD);
    wait_quiet();

    // release just before the second clk_core edge ahead of that codeword, which
    // the core must still drop
    fill_stalled(stalled_at);
    mac_reset_against_decision(decision_cycles - 2 + ASSERT_EDGES, 6, 1'b0);
    start_mac_clock(MAC_PERIOD);
    wait_quiet();

    // release before the fourth edge ahead of it, which the core must take
    fill_stalled(stalled_at);
    mac_reset_against_decision(decision_cycles - 4 + ASSERT_EDGES, 5, 1'b0);
    pointer_base = stalled_at;
    start_mac_clock(MAC_PERIOD);
    wait_quiet();

    // with the synchronizers bypassed and clk_mac stopped through the reset, the read
    // side must come out empty. The write pointer is moved off zero first, because a
    // stale pointer of zero could not be told from a cleared one.
    while ((delivered - pointer_base) % 8 == 0) begin
      send_samples(1'b0, 16, 1'b0);
      wait_quiet();
    end
    shortest = int'($ceil(MAC_RESET_LENGTH / core_period)) - 1;
    if (decision_cycles < shortest + 4)
      fail($sformatf("the waiting decision comes %0d cycles after the reset, too soon to release before it",
                     decision_cycles));
    fill_stalled(stalled_at);
    mac_reset_against_decision(shortest, 5, 1'b1);
    start_mac_clock(FAST_MAC_PERIOD);
    wait_edges(MAC, 4);
    wait_edges(CORE, 4);
    #1;
    test_mode = 1'b0;
    start_mac_clock(MAC_PERIOD);

    send_samples(1'b0, 2 * chips_a - next_word, 1'b0);
  endtask

  task automatic run_reset_ring();
    setup();
    fork
      send_samples(1'b0, 2 * chips_a, 1'b0);
      begin
        wait (delivered >= 25);

        // a second update leaves the request toggle high and acknowledged, then a
        // reset of several frames, so that codewords leave while the ring is in reset
        wait_edges(RING, 1);
        #1;
        ring_update_pulse();
        wait_edges(RING, 8);
        #1;
        rst_ring_n = 1'b0;
        #(LONG_RING_RESET);
        rst_ring_n = 1'b1;
        ring_release_time = $realtime;
        pending_low = delivered;
        $display("ring reset of %0.0f ns released with %0d codewords out", LONG_RING_RESET, pending_low);
        fork
          begin
            #(ring_release_time + 16 * RING_PERIOD - $realtime);
            narrow(pending_low, first_unready(chips_sent, delay_a));
          end
        join_none
        wait_edges(RING, 3);
        #1;
        ring_load(RING_RESET, RING_RESET);

        for (int pulse = 0; pulse < 8; pulse++) begin
          // resend what the ring holds, then reset it a few cycles into the transfer
          wait_edges(RING, 1);
          #1;
          ring_update_pulse();
          wait_edges(RING, pulse);
          #1;
          ring_reset_pulse();
          ring_load(RING_RESET, RING_RESET);
        end
      end
    join
  endtask

  // An update of the ring reset values is followed at once by a long ring reset. The core
  // side of the handshake enters the reset two clk_core edges later, as the request reaches
  // the second stage of its synchronizer, so the core never takes that transfer. It must keep
  // line 0 at its full rate until the transfer that follows the release.
  task automatic ring_reset_in_stream();
    int at_fall;
    int at_release;
    power_cycle();
    setup();
    fork
      send_samples(1'b0, 2 * (8 * (RING_RESET_FRAMES + 12) + 7 + delay_a), 1'b0);
      begin
        wait (delivered >= 4);
        wait_edges(RING, 1);
        #1;
        ring_load(RING_RESET, config_words[0][RING_BITS-1:0]);
        ring_update = 1'b1;
        @(posedge clk_ring);
        rst_ring_n = 1'b0;
        at_fall = delivered;
        #1;
        ring_update = 1'b0;
        #(RING_RESET_FRAMES * FRAME - 1.0);
        $display("%0d codewords left during a ring reset of %0d frames", delivered - at_fall, RING_RESET_FRAMES);
        if (delivered - at_fall < RING_RESET_FRAMES - 1)
          fail($sformatf("%0d codewords during a ring reset of %0d frames", delivered - at_fall, RING_RESET_FRAMES));
        rst_ring_n = 1'b1;
        at_release = delivered;
        #(16 * RING_PERIOD);
        narrow(at_release, first_unready(chips_sent, delay_a));
      end
    join
    wait (delivered >= RING_RESET_FRAMES + 8);
  endtask

  // With test_mode high, a ring reset clears the core side of the handshake without a
  // clk_core edge, so the core must still take the transfer of the reset values that
  // follows. clk_core stands still from before the pin falls until the request toggle
  // has risen again, because a running core side would see the toggle fall in any case.
  task automatic ring_reset_in_test_mode();
    power_cycle();
    setup();
    wait_edges(RING, 1);
    #1;
    ring_update_pulse();
    wait_edges(RING, 10);
    #1;
    core_running = 1'b0;
    #(2 * core_period);
    test_mode = 1'b1;
    ring_reset_pulse();
    test_mode = 1'b0;
    core_running = 1'b1;
    $display("ring reset with test_mode high and clk_core stopped");
    narrow(0, 0);
    send_samples(1'b0, 2 * (8 * (CHECKED_SYMBOLS + 1) + 7 + delay_a), 1'b0);
    wait (delivered >= CHECKED_SYMBOLS);
  endtask

  // The same update, with a long ring reset that falls 1 ns after the clk_core edge at which
  // the request reaches the second stage of its synchronizer. The core's copy of rst_ring_n
  // clears the handshake only after its second edge from the fall, so the core takes the
  // transfer at the next edge and uses the reset values from the next symbol start.
  task automatic ring_reset_after_request();
    int low;
    int high;
    power_cycle();
    setup();
    fork
      send_samples(1'b0, 2 * (8 * (RING_RESET_FRAMES + 12) + 7 + delay_a), 1'b0);
      begin
        wait (delivered >= 4);
        wait_edges(RING, 1);
        #1;
        ring_load(RING_RESET, config_words[0][RING_BITS-1:0]);
        low = delivered;
        ring_update = 1'b1;
        @(posedge clk_ring);
        wait_edges(CORE, 2);
        #1;
        ring_update = 1'b0;
        rst_ring_n = 1'b0;
        wait_edges(CORE, 1);
        #1;
        high = first_unready(chips_sent, delay_a);
        #(RING_RESET_FRAMES * FRAME);
        rst_ring_n = 1'b1;
        $display("ring reset 1 ns after the second clk_core edge that followed an update");
        narrow(low, high);
      end
    join
    wait (delivered >= RING_RESET_FRAMES + 8);
  endtask

  task automatic run_reset_ring_series();
    ring_reset_in_stream();
    ring_reset_after_request();
    ring_reset_in_test_mode();
    power_cycle();
    run_reset_ring();
  endtask

  task automatic run_reset_all();
    realtime fall;
    setup();
    send_samples(1'b0, 2 * (8 * 20 + $urandom_range(0, 7)) + $urandom_range(0, 1), 1'b0);
    need_b = 1'b1;
    stop_traffic = 1'b0;

    // every port busy as the resets fall
    fork
      begin
        while (!stop_traffic) begin
          smp_valid = 1'b1;
          smp_data = samples_a[next_word];
          next_word++;
          @(posedge clk_smp);
          #1;
        end
        smp_valid = 1'b0;
      end
      begin
        wait_edges(CORE, 1);
        #1;
        while (!stop_traffic) begin
          seed_valid = 1'b1;
          seed_addr = 8'($urandom);
          seed_data = {1'b0, 31'($urandom)};
          @(posedge clk_core);
          #1;
        end
        seed_valid = 1'b0;
      end
      begin
        wait_edges(RING, 1);
        #1;
        while (!stop_traffic) begin
          ring_shift = 1'b1;
          ring_in = 1'($urandom);
          @(posedge clk_ring);
          #1;
        end
        ring_shift = 1'b0;
      end
      begin
        #($urandom_range(20, 200));
        rst_smp_n = 1'b0;
        rst_core_n = 1'b0;
        rst_mac_n = 1'b0;
        rst_ring_n = 1'b0;
        seed_committed = 1'b0;
        packet_open = 1'b1;
        packet_replace = 1'b1;
        fall = $realtime;
        #60;
        stop_traffic = 1'b1;
      end
    join
    #(fall + 140.0 - $realtime);
    release_in_random_order();
    setup();
    send_samples(1'b1, 2 * chips_b, 1'b0);
  endtask

  task automatic run_overrun();
    int cycles;
    setup();
    fork
      send_samples(1'b0, 2 * chips_a, 1'b0);
      begin
        // writes to the two banks in turn leave each bank free every other cycle, so no
        // symbol may be skipped
        wait (delivered >= 5);
        wait_edges(CORE, 1);
        #1;
        cycles = $urandom_range(2500, 3500);
        alternate_seed(cycles);
        $display("%0d seed writes to the two banks in turn, %0d chips sent, %0d codewords out", cycles, chips_sent,
                 delivered);

        wait (delivered >= 40);
        restart_open = 1'b1;
        need_restart = 1'b1;
        wait_edges(CORE, 1);
        #1;

        // hold bank 0 with a seed write in every cycle until the core is more
        // than 160 chips behind, short of the 256 chips that would overwrite
        // the samples of the symbol kept waiting
        hammer_seed(OVERRUN_CYCLES, 1'b1);

        // the core can skip inside the flood, and its last restart leaves a symbol at most
        // 160 chips behind a count that trails the chips sent by up to 3
        pending_low = ceil_div8(chips_sent - 163);
        $display("bank 0 held for %0d cycles, %0d chips sent, %0d codewords out", OVERRUN_CYCLES, chips_sent, delivered);
        #2000;
        narrow(pending_low, ceil_div8(chips_sent));
      end
    join
  endtask

  // a flood of bank 0 long enough for the lag of the waiting symbol to pass 504 chips,
  // where a 9-bit distance wraps, from some cycles after the eighth codeword
  task automatic run_long_overrun(input int flood, input int offset);
    int start_chips;
    setup();
    fork
      send_samples(1'b0, 2 * chips_a, 1'b0);
      begin
        wait (delivered >= FLOOD_AFTER);
        restart_open = 1'b1;
        need_restart = 1'b1;
        wait_edges(CORE, 1 + offset);
        #1;
        start_chips = chips_sent;
        hammer_seed(flood, 1'b1);
        $display("bank 0 held for %0d cycles from %0d to %0d chips sent, %0d codewords out", flood, start_chips,
                 chips_sent, delivered);
        pending_low = ceil_div8(chips_sent - 163);
        #2000;
        narrow(pending_low, ceil_div8(chips_sent));
      end
    join
  endtask

  // judge a scenario of a series, then start the next from power-on with its own case
  task automatic close_scenario();
    realtime since;
    stimulus_end_time = $realtime;
    forever begin
      #1000;
      since = last_codeword_time > stimulus_end_time ? last_codeword_time : stimulus_end_time;
      if ($realtime - since >= QUIET)
        break;
    end
    final_check();
  endtask

  task automatic open_scenario(input string name);
    test_name = name;
    live_cand.delete();
    live_pos.delete();
    arrival.delete();
    event_low = 0;
    event_high = 1 << 30;
    restart_open = 1'b0;
    need_restart = 1'b0;
    delivered = 0;
    load_case();
    for (int c = 0; c < candidates_a; c++)
      if (cand_event[c] < 0)
        add_live(c, 0);
    $display("case %s: %0d chips, %0d candidates, %0d expected codewords in all", test_name, chips_a, candidates,
             stream_words);

    rst_smp_n = 1'b0;
    rst_core_n = 1'b0;
    rst_mac_n = 1'b0;
    rst_ring_n = 1'b0;
    seed_committed = 1'b0;
    #300;
    release_in_random_order();
  endtask

  // the short flood, then long ones with the tracker off and on, at several offsets
  task automatic run_overrun_series();
    run_overrun();
    close_scenario();
    open_scenario("long_overrun");
    run_long_overrun(6500, 0);
    close_scenario();
    open_scenario("long_overrun");
    run_long_overrun(6400, 40);
    close_scenario();
    open_scenario("long_overrun");
    run_long_overrun(6700, 80);
    close_scenario();
    open_scenario("long_overrun_tracker");
    run_long_overrun(6500, 0);
    close_scenario();
    open_scenario("long_overrun_tracker");
    run_long_overrun(6700, 80);
    close_scenario();
    open_scenario("long_overrun_tracker");
    run_long_overrun(6500, 12);
  endtask

  // verdict

  function automatic real latency_of(input int symbol, input int max_delay);
    return (arrival[symbol] - chip_time[8 * symbol + 7 + max_delay] - SMP_PERIOD) / core_period;
  endfunction

  function automatic void final_check();
    int complete [$];
    int best;
    int over;
    int fewest;
    int fewest_event;
    int allowed;
    real worst;
    real latency;
    real rate;

    foreach (live_cand[i])
      if (live_pos[i] == cand_length[live_cand[i]] && in_bounds(live_cand[i])
          && (!need_restart || cand_event[live_cand[i]] >= 0) && (!need_b || cand_in_b[live_cand[i]]))
        complete.push_back(live_cand[i]);
    if (complete.size() == 0) begin
      best = -1;
      foreach (live_cand[i])
        if (best < 0 || live_pos[i] > live_pos[best])
          best = i;
      if (best < 0)
        fail($sformatf("no candidate matches the %0d codewords", delivered));
      else if (need_restart && cand_event[live_cand[best]] < 0)
        fail($sformatf("%0d codewords of the full stream and no restart after the event", live_pos[best]));
      else if (need_b && !cand_in_b[live_cand[best]])
        fail($sformatf("%0d codewords of packet A and none of packet B", live_pos[best]));
      else
        fail($sformatf("missing codewords, %s got %0d of %0d", describe(live_cand[best]), live_pos[best],
                       cand_length[live_cand[best]]));
      return;
    end
    $display("%0d codewords match the %s", delivered, describe(complete[0]));

    // latency where the bound applies: fixed delays and no seed traffic
    if (test_name == "workload" || test_name == "fingers" || test_name == "gaps") begin
      worst = 0.0;
      for (int k = 0; k < delivered; k++) begin
        latency = latency_of(k, delay_a);
        if ($test$plusargs("trace"))
          $display("symbol %0d latency %0.1f", k, latency);
        if (latency > worst)
          worst = latency;
      end
      $display("worst latency %0.1f clk_core cycles", worst);
      if (test_name == "workload") begin
        rate = (arrival[delivered - 1] - arrival[STEADY_FROM]) / (delivered - 1 - STEADY_FROM) / core_period;
        $display("FIGURE cycles_per_codeword %0.2f", rate);
        $display("FIGURE latency_cycles %0d", int'($ceil(worst)));
        if (rate > RATE_LIMIT)
          fail($sformatf("%0.2f clk_core cycles per codeword, over %0.0f", rate, RATE_LIMIT));
      end
      if (worst > LATENCY_LIMIT)
        fail($sformatf("latency %0.1f clk_core cycles, over %0.0f", worst, LATENCY_LIMIT));
    end

    // after the largest delay falls, the backlog of 13 cycles a chip drains by at least 6 cycles a frame
    if (test_name == "ring_update") begin
      allowed = (13 * (delay_a - delay_b) - 16 + 5) / 6 + 1;
      fewest = -1;
      fewest_event = -1;
      foreach (complete[i]) begin
        over = 0;
        for (int k = 0; k < delivered; k++) begin
          latency = latency_of(k, k < cand_event[complete[i]] ? delay_a : delay_b);
          if (latency > LATENCY_LIMIT)
            over++;
          if (i == 0 && $test$plusargs("trace"))
            $display("symbol %0d latency %0.1f", k, latency);
        end
        if (fewest < 0 || over < fewest) begin
          fewest = over;
          fewest_event = cand_event[complete[i]];
        end
      end
      $display("delays switch at symbol %0d, %0d symbols over %0.0f cycles of latency, %0d allowed", fewest_event,
               fewest, LATENCY_LIMIT, allowed);
      if (fewest > allowed)
        fail($sformatf("%0d symbols over the latency bound after the delay change, %0d allowed", fewest, allowed));
    end
  endfunction

  // main sequence

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("test=%s", test_name));
    switch_family = test_name == "seed_commit" || test_name == "ring_update" || test_name == "reset_ring";
    restart_family = test_name == "reset_core" || test_name == "overrun";
    if (!(switch_family || restart_family || test_name == "workload" || test_name == "fingers" || test_name == "gaps"
          || test_name == "reset_smp" || test_name == "reset_mac" || test_name == "reset_all"))
      fail($sformatf("no run named '%s', give +test=<case>", test_name));
    else
      load_case();

    // the overrun run is a series of seven scenarios
    if (test_name == "overrun")
      watchdog_ns = 8.0 * watchdog_ns;
    if (test_name == "seed_commit")
      watchdog_ns = SEED_OFFSETS * watchdog_ns;

    if (!failed) begin
      for (int c = 0; c < candidates_a; c++)
        if (switch_family ? cand_event[c] >= 0 : cand_event[c] < 0)
          add_live(c, 0);
      if (live_cand.size() != (switch_family ? candidates_a : 1))
        fail($sformatf("%s/expected.hex does not hold the candidate family of this run", case_dir));
    end

    if (!failed) begin
      $display("case %s: %0d chips, %0d candidates, %0d expected codewords in all", test_name, chips_a, candidates,
               stream_words);
      power_up();
      case (test_name)
        "workload": run_plain(1'b0);
        "fingers": run_plain(1'b0);
        "gaps": run_plain(1'b1);
        "seed_commit": run_seed_commit();
        "ring_update": run_ring_update();
        "reset_smp": run_reset_smp();
        "reset_core": run_reset_core();
        "reset_mac": if ($test$plusargs("stall")) run_mac_stall(); else run_reset_mac();
        "reset_ring": run_reset_ring_series();
        "reset_all": run_reset_all();
        default: run_overrun_series();
      endcase
      finish_run();
    end
  end

endmodule
