module fakeram_32x46 (
  output logic [45:0] rd_out,
  input  logic [4:0]  addr_in,
  input  logic        we_in,
  input  logic [45:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  // With +sram_fault listing fakeram_32x46 among names separated by commas, bit 17
  // sticks at 0 in one word of every instance: the first word in macros of even number,
  // the last in those of odd number.
  localparam int FAULT_BIT = 17;

  logic [45:0] memory [32];
  logic [45:0] stuck_mask;
  int          fault_address;

  initial begin
    int number;
    stuck_mask = '1;
    fault_address = -1;
    if (xfb_macro_pkg::fault_listed("fakeram_32x46")) begin
      number = xfb_macro_pkg::macro_number($sformatf("%m"));
      if (number == xfb_macro_pkg::NO_MACRO) begin
        $error("%m: no macro number in the instance path, so no word for the fault");
      end else begin
        fault_address = xfb_macro_pkg::fault_word(number, 32);
        xfb_macro_pkg::fault_words[number] = fault_address;
        stuck_mask[FAULT_BIT] = 1'b0;
      end
    end
  end

  // rd_out holds while ce_in is low; a write reads the old contents of its word
  always_ff @(posedge clk) begin
    if ($isunknown(ce_in) || (ce_in && $isunknown({we_in, addr_in}))) begin
      rd_out <= 'x;
      for (int word = 0; word < 32; word++) begin
        memory[word] <= 'x;
      end
    end else if (ce_in) begin
      rd_out <= (int'(addr_in) == fault_address) ? memory[addr_in] & stuck_mask : memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end
  end

  // The interface keeps the SRAM contents through a core reset on the promise that no word
  // is read before it is written again. The bench counts the resets that have acted.
  bit written_since_reset [32];
  int resets_seen = 0;

  always @(posedge clk)
    if (ce_in === 1'b1 && !$isunknown({we_in, addr_in})) begin
      if (xfb_macro_pkg::core_resets != resets_seen) begin
        resets_seen = xfb_macro_pkg::core_resets;
        written_since_reset = '{default: 1'b0};
      end
      if (we_in)
        written_since_reset[addr_in] = 1'b1;
      else if (resets_seen != 0 && !written_since_reset[addr_in])
        $error("%m: word %0d read after a core reset before it was written", addr_in);
    end

  // gated clock edges against accesses
  xfb_macro_clock_count u_clock_count (
    .clk   (clk),
    .ce_in (ce_in),
    .we_in (we_in)
  );

endmodule
