`timescale 1ns/1ps

module fourstate_tb;

  logic clk_smp = 1'b0;
  logic clk_core = 1'b0;
  logic clk_mac = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_smp_n;
  logic rst_core_n;
  logic rst_mac_n;
  logic rst_ring_n;
  logic smp_valid;
  logic [63:0] smp_data;
  logic seed_valid;
  logic [7:0] seed_addr;
  logic [31:0] seed_data;
  logic dec_valid;
  logic [7:0] dec_data;
  logic [7:0] dec_quality;
  logic ring_in;
  logic ring_shift;
  logic ring_update;
  logic ring_out;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  int unknown;

  milonga_rake dut (.*);

  always #22.725 clk_smp = ~clk_smp;
  always #3.4965 clk_core = ~clk_core;
  always #12.5 clk_mac = ~clk_mac;
  always #20.0 clk_ring = ~clk_ring;

  // outputs that control the neighbours
  task automatic check_outputs(input string when);
    if ($isunknown(dec_valid) || $isunknown(ring_out) || $isunknown(scan_out)) begin
      $display("FOURSTATE FAIL %s: dec_valid=%b ring_out=%b scan_out=%b at %0t", when, dec_valid, ring_out, scan_out, $time);
      unknown++;
    end
  endtask

  initial begin
    unknown = 0;
    rst_smp_n = 1'b0;
    rst_core_n = 1'b0;
    rst_mac_n = 1'b0;
    rst_ring_n = 1'b0;
    smp_valid = 1'b0;
    smp_data = 'x;
    seed_valid = 1'b0;
    seed_addr = 'x;
    seed_data = 'x;
    ring_in = 1'bx;
    ring_shift = 1'b0;
    ring_update = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    #300;
    check_outputs("in reset");
    rst_ring_n = 1'b1;
    rst_mac_n = 1'b1;
    rst_core_n = 1'b1;
    rst_smp_n = 1'b1;

    // idle, then samples with unknown data, which must not reach a control output
    repeat (400) begin
      @(negedge clk_core);
      check_outputs("after reset");
    end
    repeat (64) begin
      @(posedge clk_smp);
      #1 smp_valid = 1'b1;
    end
    smp_valid = 1'b0;
    repeat (2000) begin
      @(negedge clk_core);
      check_outputs("with samples");
    end

    if (unknown == 0)
      $display("FOURSTATE PASS");
    $finish;
  end

endmodule
