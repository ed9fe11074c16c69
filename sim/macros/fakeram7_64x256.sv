module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  // bit 200 of word 41 sticks at 0 in every instance when +sram_fault lists fakeram7_64x256
  // among names separated by commas
  localparam logic [5:0] FAULT_ADDRESS = 6'd41;
  localparam int FAULT_BIT = 200;

  logic [255:0] memory [64];
  logic [255:0] stuck_mask;
  string        fault_macros;

  initial begin
    stuck_mask = '1;
    if ($value$plusargs("sram_fault=%s", fault_macros)) begin
      fault_macros = {",", fault_macros, ","};
      for (int i = 0; i + 17 <= fault_macros.len(); i++)
        if (fault_macros.substr(i, i + 16) == ",fakeram7_64x256,")
          stuck_mask[FAULT_BIT] = 1'b0;
    end
  end

  // rd_out holds while ce_in is low; a write reads the old contents of its word
  always_ff @(posedge clk) begin
    if ($isunknown(ce_in) || (ce_in && $isunknown({we_in, addr_in}))) begin
      rd_out <= 'x;
      for (int word = 0; word < 64; word++) begin
        memory[word] <= 'x;
      end
    end else if (ce_in) begin
      rd_out <= (addr_in == FAULT_ADDRESS) ? memory[addr_in] & stuck_mask : memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end
  end

  // gated clock edges against accesses
  xfb_macro_clock_count u_clock_count (
    .clk   (clk),
    .ce_in (ce_in)
  );

endmodule
