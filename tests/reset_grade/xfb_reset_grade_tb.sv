`timescale 1ns/1ps

module xfb_reset_grade_tb;

  localparam int CHECK_CYCLES = 64;
  localparam int RESPONSE_LIMIT = 24;
  // reset starts swept over every core cycle of a register handshake, from its address phase
  localparam int OFFSETS = 40;
  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] AXI_ATTR_ADDRESS = 12'h00C;
  localparam logic [31:0] ID_VALUE = 32'h5846_4201;
  localparam logic [31:0] AXI_ATTR_RESET = 32'h0000_0003;

  `include "../reset/xfb_pins.svh"
  `include "xfb_grade_reset.svh"

  int failures = 0;
  int checks = 0;
  int accesses = 0;
  bit address_taken;

  task automatic fail(input string message);
    failures++;
    $error("reset-grade: %s", message);
  endtask

  task automatic check_controls(input string phase);
    checks++;
    if ($isunknown({vin_ready, axi_awvalid, axi_wvalid, axi_bready, ahb_hreadyout, ahb_hresp,
                    bist_done, bist_fail, bist_fail_map, scan_out}))
      fail($sformatf("%s at %0t ns: unknown control output", phase, $realtime));
  endtask

  // one transfer, driven half a cycle after the fabric edges; ended is clear when the
  // response did not end within its limit
  task automatic ahb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output bit ended);
    int waited = 0;
    @(negedge fabric_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    @(posedge fabric_clk);
    address_taken = 1'b1;
    @(negedge fabric_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    do begin
      @(posedge fabric_clk);
      waited++;
    end while (ahb_hreadyout !== 1'b1 && waited < RESPONSE_LIMIT);
    ended = ahb_hreadyout === 1'b1;
    error = ahb_hresp;
    rdata = ahb_hrdata;
    address_taken = 1'b0;
    accesses++;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value, input string phase);
    logic [31:0] rdata;
    bit          error;
    bit          ended;
    ahb_access(1'b0, address, 32'h0, rdata, error, ended);
    if (!ended || error || rdata !== value)
      fail($sformatf("%s: read of %h %s, %h, expected OKAY and %h", phase, address,
                     !ended ? "did not end" : error ? "ended with ERROR" : "OKAY", rdata, value));
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] value, input string phase);
    logic [31:0] rdata;
    bit          error;
    bit          ended;
    ahb_access(1'b1, address, value, rdata, error, ended);
    if (!ended || error)
      fail($sformatf("%s: write of %h %s", phase, address, !ended ? "did not end" : "ended with ERROR"));
  endtask

  // a reset pin low for its minimum number of rising edges, asserted and released between edges
  task automatic pulse_core_reset();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (core_reset_cycles) @(posedge core_clk);
    #(CORE_HIGH_TIME / 2) core_rst_n = 1'b1;
  endtask

  task automatic pulse_fabric_reset();
    @(negedge fabric_clk);
    fabric_rst_n = 1'b0;
    repeat (fabric_reset_cycles) @(posedge fabric_clk);
    #(FABRIC_HALF_PERIOD / 2) fabric_rst_n = 1'b1;
  endtask

  // An access from edge 6 after a core release and edge 3 after a fabric release is
  // performed, so the next access waits for both.
  task automatic settle();
    repeat (6) @(posedge fabric_clk);
  endtask

  // A write of AXI_ATTR is in flight when the reset comes. After a core reset the register
  // holds its reset value, because the write is never performed after the reset. After a
  // fabric reset alone the write is performed once or not at all. Either way the next
  // write and read must work, so neither side kept a request or an acknowledge.
  task automatic reset_against_write(input bit core, input bit fabric, input int offset,
                                     input logic [31:0] previous);
    logic [31:0] value;
    logic [31:0] rdata;
    bit          error;
    bit          ended;
    string       phase;
    phase = $sformatf("%s reset %0d core cycles after the address phase",
                      core && fabric ? "both" : core ? "core" : "fabric", offset);
    value = 32'h0000_0B20 | 32'(offset % 16);
    fork
      ahb_access(1'b1, AXI_ATTR_ADDRESS, value, rdata, error, ended);
      begin
        wait (address_taken);
        repeat (offset) @(posedge core_clk);
        fork
          if (core) pulse_core_reset();
          if (fabric) pulse_fabric_reset();
        join
      end
    join
    if (!ended)
      fail($sformatf("%s: the access in flight did not end", phase));
    settle();
    check_controls(phase);
    ahb_access(1'b0, AXI_ATTR_ADDRESS, 32'h0, rdata, error, ended);
    if (!ended || error)
      fail($sformatf("%s: read of AXI_ATTR %s", phase, !ended ? "did not end" : "ended with ERROR"));
    else if (core && rdata !== AXI_ATTR_RESET)
      fail($sformatf("%s: AXI_ATTR %h, expected the reset value", phase, rdata));
    else if (!core && rdata !== previous && rdata !== value)
      fail($sformatf("%s: AXI_ATTR %h, expected %h or %h", phase, rdata, previous, value));
    write_register(AXI_ATTR_ADDRESS, 32'h0000_0A15, phase);
    expect_read(AXI_ATTR_ADDRESS, 32'h0000_0A15, phase);
    expect_read(ID_ADDRESS, ID_VALUE, phase);
  endtask

  initial begin
    // both resets from an unknown start: last reset cycle, then every cycle after both releases
    repeat (core_reset_cycles - 1) @(negedge core_clk);
    check_controls("last reset cycle");
    wait (core_rst_n && fabric_rst_n);
    repeat (CHECK_CYCLES) begin
      @(negedge core_clk);
      check_controls("after reset");
    end
    settle();
    expect_read(ID_ADDRESS, ID_VALUE, "first access");
    expect_read(AXI_ATTR_ADDRESS, AXI_ATTR_RESET, "first access");

    // each reset alone and both together, against every cycle of a handshake
    for (int offset = 0; offset < OFFSETS; offset++)
      reset_against_write(1'b1, 1'b0, offset, AXI_ATTR_RESET);
    for (int offset = 0; offset < OFFSETS; offset++)
      reset_against_write(1'b0, 1'b1, offset, 32'h0000_0A15);
    for (int offset = 0; offset < OFFSETS; offset++)
      reset_against_write(1'b1, 1'b1, offset, 32'h0000_0A15);

    $display("reset-grade: core reset %0d core cycles, fabric reset %0d fabric cycles, core period %0.3f ns",
             core_reset_cycles, fabric_reset_cycles, CORE_HIGH_TIME + CORE_LOW_TIME);
    $display("reset-grade: %0d control checks, %0d accesses, %0d failures", checks, accesses, failures);
    $display("RESET-GRADE %s", failures == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
