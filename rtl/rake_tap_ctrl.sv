module rake_tap_ctrl #(
  parameter  int FINGERS     = 4,
  localparam int FINGER_BITS = $clog2(FINGERS)
) (
  input  logic                          clock,
  input  logic                          config_reset_n,
  input  logic                          reset_n,
  input  logic                          flush,
  input  logic                          seed_valid,
  input  logic [7:0]                    seed_addr,
  input  logic [31:0]                   seed_data,
  output logic                          seed_committed,
  input  logic                          load_request,
  input  logic [1:0]                    load_slot,
  input  logic [FINGERS-1:0][5:0]       load_delays,
  output logic                          snapshot_write,
  output logic [1:0]                    snapshot_slot,
  output logic [FINGER_BITS-1:0]        snapshot_finger,
  output logic [3:0][23:0]              snapshot_taps,
  output logic                          snapshot_done,
  output logic                          snapshot_half,
  input  logic                          update_request,
  input  logic [1:0]                    update_slot,
  input  logic                          update_half,
  input  logic [FINGERS-1:0][5:0]       update_delays,
  input  logic [3:0][13:0]              delta_i,
  input  logic [3:0][13:0]              delta_q,
  output logic [FINGER_BITS-1:0]        update_finger,
  output logic                          update_done,
  output logic [1:0]                    bank_enable,
  output logic [1:0]                    bank_write,
  output logic [1:0][7:0]               bank_address,
  output logic [1:0][63:0]              bank_write_data,
  output logic [1:0][63:0]              bank_write_mask,
  input  logic [1:0][63:0]              bank_read_data
);

  // bit 1 is set while a bank holds a word between its read and its write
  localparam logic [1:0] UPDATE_READ = 2'd0;
  localparam logic [1:0] UPDATE_FINISHED = 2'd1;
  localparam logic [1:0] UPDATE_CAPTURE = 2'd2;
  localparam logic [1:0] UPDATE_WRITE = 2'd3;

  function automatic logic [11:0] saturate_12(input logic signed [14:0] value);
    if (value > 15'sd2047) begin
      return 12'h7ff;
    end else if (value < -15'sd2048) begin
      return 12'h800;
    end
    return value[11:0];
  endfunction

  function automatic logic [23:0] updated(input logic [23:0] tap, input logic [13:0] step_i, input logic [13:0] step_q);
    logic [11:0] new_i;
    logic [11:0] new_q;
    new_i = saturate_12(15'(signed'(tap[11:0])) + 15'(signed'(step_i)));
    new_q = saturate_12(15'(signed'(tap[23:12])) + 15'(signed'(step_q)));
    return {new_q, new_i};
  endfunction

  logic                          pin_valid;
  logic [7:0]                    pin_addr;
  logic [31:0]                   pin_data;
  logic                          commit;
  logic                          active_half;
  logic [1:0]                    bank_free;
  logic [2:0]                    slot_stale;
  logic [1:0][47:0]              read_word;
  logic                          load_busy;
  logic [1:0]                    load_target;
  logic [FINGERS-1:0][5:0]       load_delay;
  logic [FINGER_BITS-1:0]        load_finger;
  logic                          load_half;
  logic [1:0]                    load_bank_done;
  logic [1:0]                    load_read;
  logic                          load_finger_read;
  logic                          load_last;
  logic                          load_first_valid;
  logic [FINGER_BITS-1:0]        load_first_finger;
  logic                          load_first_last;
  logic                          load_second_last;
  logic                          update_busy;
  logic [1:0][1:0]               update_state;
  logic                          update_holding;
  logic                          update_drop;
  logic [1:0]                    update_read;
  logic [1:0]                    update_write;
  logic                          update_finger_written;
  logic [5:0]                    load_delay_now;
  logic [5:0]                    update_delay_now;

  // seed port, registered at the pins
  always_ff @(posedge clock or negedge config_reset_n) begin
    if (!config_reset_n) begin
      pin_valid <= 1'b0;
      pin_addr <= '0;
      pin_data <= '0;
    end else begin
      pin_valid <= seed_valid;
      pin_addr <= seed_addr;
      pin_data <= seed_data;
    end
  end

  // a commit makes the idle half active right after its own write
  assign commit = pin_valid & pin_data[31];

  always_ff @(posedge clock or negedge config_reset_n) begin
    if (!config_reset_n) begin
      active_half <= 1'b0;
      seed_committed <= 1'b0;
    end else if (commit) begin
      active_half <= ~active_half;
      seed_committed <= 1'b1;
    end
  end

  // a seed write holds only its own bank, and a commit holds both because the load in
  // progress restarts and the waiting update is dropped
  for (genvar bank = 0; bank < 2; bank++) begin : u_free
    assign bank_free[bank] = ~(pin_valid & (pin_data[31] | (pin_addr[7] == 1'(bank))));
  end

  // a slot is stale from a commit until its next snapshot load has made its last read
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      slot_stale <= '0;
    end else if (commit) begin
      slot_stale <= '1;
    end else if (load_finger_read & load_last) begin
      slot_stale[load_target] <= 1'b0;
    end
  end

  // snapshot load
  // each bank reads a finger when it is free, and the next finger waits for both
  assign load_read = {2{load_busy & ~update_holding}} & bank_free & ~load_bank_done;
  assign load_finger_read = (load_read != '0) & ((load_read | load_bank_done) == 2'b11);
  assign load_last = load_finger == FINGER_BITS'(FINGERS - 1);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      load_busy <= 1'b0;
      load_target <= '0;
      load_delay <= '0;
      load_finger <= '0;
      load_half <= 1'b0;
      load_bank_done <= '0;
    end else if (flush) begin
      load_busy <= 1'b0;
    end else if (load_request) begin
      load_busy <= 1'b1;
      load_target <= load_slot;
      load_delay <= load_delays;
      load_finger <= '0;
      load_bank_done <= '0;
    end else if (commit) begin
      load_finger <= '0;
      load_bank_done <= '0;
    end else if (load_read != '0) begin
      load_half <= active_half;
      if (load_finger_read) begin
        load_finger <= load_finger + FINGER_BITS'(1);
        load_bank_done <= '0;
        if (load_last) begin
          load_busy <= 1'b0;
        end
      end else begin
        load_bank_done <= load_bank_done | load_read;
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      load_first_valid <= 1'b0;
      load_first_finger <= '0;
      load_first_last <= 1'b0;
      snapshot_write <= 1'b0;
      snapshot_finger <= '0;
      load_second_last <= 1'b0;
    end else begin
      load_first_valid <= load_finger_read & ~flush;
      load_first_finger <= load_finger;
      load_first_last <= load_last;
      snapshot_write <= load_first_valid & ~flush;
      snapshot_finger <= load_first_finger;
      load_second_last <= load_first_last;
    end
  end

  assign snapshot_slot = load_target;
  assign snapshot_done = snapshot_write & load_second_last;
  assign snapshot_half = load_half;

  for (genvar bank = 0; bank < 2; bank++) begin : u_snapshot
    assign snapshot_taps[2 * bank] = read_word[bank][23:0];
    assign snapshot_taps[2 * bank + 1] = read_word[bank][47:24];
  end

  // tracker read-modify-write, one finger after the other, each bank on its own
  assign update_drop = update_busy & slot_stale[update_slot];
  assign update_holding = update_busy & (update_state[0][1] | update_state[1][1]);

  for (genvar bank = 0; bank < 2; bank++) begin : u_update
    assign update_read[bank] = update_busy & ~update_drop & ~load_busy & bank_free[bank]
                             & (update_state[bank] == UPDATE_READ);
    assign update_write[bank] = update_busy & ~update_drop & bank_free[bank] & (update_state[bank] == UPDATE_WRITE);
  end

  assign update_finger_written = (update_write != '0)
                               & ((update_write[0] | (update_state[0] == UPDATE_FINISHED))
                                & (update_write[1] | (update_state[1] == UPDATE_FINISHED)));
  assign update_done = (update_finger_written & (update_finger == FINGER_BITS'(FINGERS - 1))) | update_drop;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      update_busy <= 1'b0;
      update_state <= '0;
      update_finger <= '0;
    end else if (flush) begin
      update_busy <= 1'b0;
    end else if (!update_busy) begin
      if (update_request) begin
        update_busy <= 1'b1;
        update_state <= {UPDATE_READ, UPDATE_READ};
        update_finger <= '0;
      end
    end else if (update_done) begin
      update_busy <= 1'b0;
    end else if (update_finger_written) begin
      update_state <= {UPDATE_READ, UPDATE_READ};
      update_finger <= update_finger + FINGER_BITS'(1);
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (update_read[bank]) begin
          update_state[bank] <= UPDATE_CAPTURE;
        end else if (update_state[bank] == UPDATE_CAPTURE) begin
          update_state[bank] <= UPDATE_WRITE;
        end else if (update_write[bank]) begin
          update_state[bank] <= UPDATE_FINISHED;
        end
      end
    end
  end

  // bank ports
  assign load_delay_now = load_delay[load_finger];
  assign update_delay_now = update_delays[update_finger];

  for (genvar bank = 0; bank < 2; bank++) begin : u_port
    logic seed_here;
    logic [23:0] even_tap;
    logic [23:0] odd_tap;

    assign seed_here = pin_valid & (pin_addr[7] == 1'(bank));
    assign even_tap = updated(read_word[bank][23:0], delta_i[2 * bank], delta_q[2 * bank]);
    assign odd_tap = updated(read_word[bank][47:24], delta_i[2 * bank + 1], delta_q[2 * bank + 1]);

    always_comb begin
      bank_enable[bank] = 1'b0;
      bank_write[bank] = 1'b0;
      bank_address[bank] = {update_half, 1'b0, update_delay_now};
      bank_write_data[bank] = {8'd0, odd_tap, 8'd0, even_tap};
      bank_write_mask[bank] = {8'd0, 24'hffffff, 8'd0, 24'hffffff};
      if (seed_here) begin
        bank_enable[bank] = 1'b1;
        bank_write[bank] = 1'b1;
        bank_address[bank] = {~active_half, 1'b0, pin_addr[5:0]};
        bank_write_data[bank] = {8'd0, pin_data[23:0], 8'd0, pin_data[23:0]};
        bank_write_mask[bank] = pin_addr[6] ? {8'd0, 24'hffffff, 32'd0} : {40'd0, 24'hffffff};
      end else if (load_read[bank]) begin
        bank_enable[bank] = 1'b1;
        bank_address[bank] = {active_half, 1'b0, load_delay_now};
      end else if (update_read[bank] | update_write[bank]) begin
        bank_enable[bank] = 1'b1;
        bank_write[bank] = update_write[bank];
      end
    end
  end

  // every tap bank output goes straight into this register
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_word <= '0;
    end else begin
      read_word <= {bank_read_data[1][55:32], bank_read_data[1][23:0], bank_read_data[0][55:32], bank_read_data[0][23:0]};
    end
  end

endmodule
