`timescale 1ns/1ps

// the memory BIST run of tests/bist at the grade's core period
module xfb_bist_grade_tb;

  localparam int SETUP_CYCLES = 8;
  localparam int START_CYCLES = 8;
  localparam int DONE_LIMIT_CYCLES = 16384;
  localparam int HOLD_CYCLES = 32;

  `include "../reset/xfb_pins.svh"
  `include "xfb_grade_reset.svh"

  logic [9:0] expected_map;
  int         cycles;
  int         failures = 0;

  task automatic fail(input string message);
    failures++;
    $error("bist: %s (bist_done %b bist_fail %b bist_fail_map %b)", message, bist_done, bist_fail, bist_fail_map);
  endtask

  initial begin
    if (!$value$plusargs("expect_fail_map=%h", expected_map))
      expected_map = '0;

    wait (core_rst_n && fabric_rst_n);
    @(negedge core_clk);
    bist_mode = 1'b1;
    repeat (SETUP_CYCLES) @(negedge core_clk);
    if (bist_done !== 1'b0)
      fail("bist_done is not low before the start");

    bist_start = 1'b1;
    repeat (START_CYCLES) @(negedge core_clk);
    bist_start = 1'b0;

    cycles = START_CYCLES;
    while (bist_done !== 1'b1 && cycles < DONE_LIMIT_CYCLES) begin
      @(negedge core_clk);
      cycles++;
    end

    if (bist_done !== 1'b1) begin
      fail($sformatf("no bist_done within %0d core cycles of the start", DONE_LIMIT_CYCLES));
    end else begin
      $display("bist: done %0d core cycles after the start, core period %0.3f ns", cycles,
               CORE_HIGH_TIME + CORE_LOW_TIME);
      repeat (HOLD_CYCLES) begin
        if (bist_done !== 1'b1 || bist_fail_map !== expected_map || bist_fail !== |expected_map) begin
          fail($sformatf("expected done, fail %b and map %b", |expected_map, expected_map));
          break;
        end
        @(negedge core_clk);
      end
    end

    if (failures == 0)
      $display("bist: fail map %b as expected", bist_fail_map);
    $display("BIST %s", failures == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
