module xfb_combine_lane
  import xfb_pkg::*;
#(
  parameter int WRITE_COMBINE_ENTRIES = 2,
  localparam int ENTRIES = STREAMS * WRITE_COMBINE_ENTRIES,
  localparam int SLOTS = ENTRIES * 4
) (
  input  logic [STREAMS-1:0][WRITE_COMBINE_ENTRIES-1:0][3:0]  slot_clk,
  input  logic                                                wdata_clk,
  input  logic                                                load,
  input  logic [STREAMS-1:0][7:0]                             read_byte,
  input  logic [ENTRIES-1:0]                                  entry_select,
  input  logic [3:0]                                          beat_select,
  output logic [7:0]                                          wdata
);

  logic [SLOTS-1:0][7:0] slot_byte;
  logic [7:0]            selected;

  // entry bytes, slot (stream * entries + entry) * 4 + beat
  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    for (genvar e = 0; e < WRITE_COMBINE_ENTRIES; e++) begin : g_entry
      for (genvar b = 0; b < 4; b++) begin : g_beat
        logic [7:0] stored;

        always_ff @(posedge slot_clk[s][e][b]) begin
          stored <= read_byte[s];
        end

        assign slot_byte[(s * WRITE_COMBINE_ENTRIES + e) * 4 + b] = stored;
      end
    end
  end

  // w register byte, one-hot select of entry and beat
  always_comb begin
    selected = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      selected |= slot_byte[slot] & {8{entry_select[slot / 4] && beat_select[slot % 4]}};
    end
  end

  always_ff @(posedge wdata_clk) begin
    if (load) begin
      wdata <= selected;
    end
  end

endmodule
