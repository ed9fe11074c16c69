  // 0.833 ns core period: 417 ps high and 416 ps low at the bench's 1 ps precision
  localparam realtime CORE_HIGH_TIME = 0.417ns;
  localparam realtime CORE_LOW_TIME = 0.416ns;
  localparam realtime FABRIC_HALF_PERIOD = 1.0ns;
  localparam int CORE_RESET_CYCLES = 32;
  localparam int FABRIC_RESET_CYCLES = 16;

  int core_reset_cycles = CORE_RESET_CYCLES;
  int fabric_reset_cycles = FABRIC_RESET_CYCLES;

  initial begin
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    void'($value$plusargs("fabric_reset_cycles=%d", fabric_reset_cycles));
  end

  always begin
    #(CORE_LOW_TIME) core_clk = 1'b1;
    #(CORE_HIGH_TIME) core_clk = 1'b0;
  end

  always #(FABRIC_HALF_PERIOD) fabric_clk = ~fabric_clk;

  // both resets at their lengths from the start, released between clock edges
  initial begin
    repeat (core_reset_cycles) @(posedge core_clk);
    #(CORE_HIGH_TIME / 2) core_rst_n = 1'b1;
  end

  initial begin
    repeat (fabric_reset_cycles) @(posedge fabric_clk);
    #(FABRIC_HALF_PERIOD / 2) fabric_rst_n = 1'b1;
  end
