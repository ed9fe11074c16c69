module xfb_write_path
  import xfb_pkg::*;
#(
  parameter int WRITE_COMBINE_ENTRIES = 2
) (
  input  logic [3:0]          clk_group,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                address_load,
  input  logic [3:0][47:5]    start_address,
  input  logic [3:0]          awcache,
  input  logic [2:0]          awprot,
  input  logic [3:0]          awqos,

  output logic [3:0]          drain_ready,
  input  logic [3:0]          drain_issue,
  input  logic [3:0]          drain_rvalid,
  input  logic [3:0][255:0]   drain_rdata,
  output logic [3:0]          response_error,
  output logic                idle,

  output logic [1:0]          axi_awid,
  output logic [47:0]         axi_awaddr,
  output logic [7:0]          axi_awlen,
  output logic                axi_awvalid,
  input  logic                axi_awready,
  output logic [255:0]        axi_wdata,
  output logic                axi_wlast,
  output logic                axi_wvalid,
  input  logic                axi_wready,
  input  logic [1:0]          axi_bid,
  input  logic [1:0]          axi_bresp,
  input  logic                axi_bvalid,
  output logic                axi_bready
);

  localparam int ENTRY_BITS = (WRITE_COMBINE_ENTRIES > 1) ? $clog2(WRITE_COMBINE_ENTRIES) : 1;
  localparam int ENTRIES = STREAMS * WRITE_COMBINE_ENTRIES;

  logic [STREAMS-1:0][BEAT_BITS-1:0]                        read_data;
  logic [STREAMS-1:0][WRITE_COMBINE_ENTRIES-1:0][3:0]       write_enable;
  logic [STREAMS-1:0]                                       grant;
  logic [STREAMS-1:0]                                       burst_done;
  logic [STREAMS-1:0]                                       burst_ending;
  logic [STREAMS-1:0]                                       offer_valid;
  logic [STREAMS-1:0]                                       offer_second;
  logic [STREAMS-1:0][ENTRY_BITS-1:0]                       offer_entry;
  logic [STREAMS-1:0][47:5]                                 offer_address;
  logic [STREAMS-1:0][1:0]                                  offer_last;
  logic [STREAMS-1:0]                                       combiner_empty;
  logic [3:0]                                               lane_load;
  logic [3:0]                                               lane_hold;
  logic                                                     lane_armed;
  logic [1:0][ENTRIES-1:0]                                  next_entry_select;
  logic [1:0][3:0]                                          next_beat_select;
  logic [3:0][ENTRIES-1:0]                                  entry_select;
  logic [3:0][3:0]                                          beat_select;
  logic                                                     arbiter_idle;
  logic [3:0][STREAMS-1:0][WRITE_COMBINE_ENTRIES-1:0][3:0]  slot_clk;
  logic [3:0]                                               wdata_clk;

  // entry control per stream
  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    xfb_write_combiner #(.WRITE_COMBINE_ENTRIES(WRITE_COMBINE_ENTRIES)) u_write_combiner (
      .clk           (clk_group[s]),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .address_load  (address_load),
      .start_address (start_address[s]),
      .drain_issue   (drain_issue[s]),
      .drain_rvalid  (drain_rvalid[s]),
      .drain_rdata   (drain_rdata[s]),
      .drain_ready   (drain_ready[s]),
      .read_data     (read_data[s]),
      .write_enable  (write_enable[s]),
      .grant         (grant[s]),
      .burst_done    (burst_done[s]),
      .burst_ending  (burst_ending[s]),
      .offer_valid   (offer_valid[s]),
      .offer_second  (offer_second[s]),
      .offer_entry   (offer_entry[s]),
      .offer_address (offer_address[s]),
      .offer_last    (offer_last[s]),
      .empty         (combiner_empty[s])
    );
  end

  // Each group gates the entry bytes and w register bytes of its eight lanes together, so
  // the late load enable reaches four gates and not thirty-two. The group registers the
  // decoded select for both outcomes of load, and load and its complement, and picks
  // after the flops. The ready inputs then reach no select flop, and no select flop
  // drives lanes of another group.
  for (genvar g = 0; g < 4; g++) begin : g_group
    logic                    loaded;
    logic                    held;
    logic [1:0][ENTRIES-1:0] entry_choice;
    logic [1:0][3:0]         beat_choice;

    always_ff @(posedge clk_group[g]) begin
      loaded <= lane_load[g];
      held <= lane_hold[g];
      entry_choice <= next_entry_select;
      beat_choice <= next_beat_select;
    end

    assign entry_select[g] = {ENTRIES{loaded}} & entry_choice[1]
                           | {ENTRIES{held}} & entry_choice[0];
    assign beat_select[g] = {4{loaded}} & beat_choice[1] | {4{held}} & beat_choice[0];

    for (genvar s = 0; s < STREAMS; s++) begin : g_stream
      for (genvar e = 0; e < WRITE_COMBINE_ENTRIES; e++) begin : g_entry
        for (genvar b = 0; b < 4; b++) begin : g_beat
          xfb_clock_gate u_slot_gate (
            .clk         (clk_group[g]),
            .enable      (write_enable[s][e][b]),
            .test_enable (scan_en),
            .gated_clk   (slot_clk[g][s][e][b])
          );
        end
      end
    end

    // The gate's clock pin sits far up the tree, so its enable is the registered
    // select_valid, which every load needs; load itself picks at each w register byte.
    xfb_clock_gate u_wdata_gate (
      .clk         (clk_group[g]),
      .enable      (lane_armed),
      .test_enable (scan_en),
      .gated_clk   (wdata_clk[g])
    );
  end

  // entry data and w register, one byte lane under its pins
  for (genvar n = 0; n < LANES; n++) begin : g_lane
    logic [STREAMS-1:0][7:0] read_byte;

    for (genvar s = 0; s < STREAMS; s++) begin : g_read_byte
      assign read_byte[s] = read_data[s][8 * n +: 8];
    end

    xfb_combine_lane #(.WRITE_COMBINE_ENTRIES(WRITE_COMBINE_ENTRIES)) u_combine_lane (
      .slot_clk     (slot_clk[n / 8]),
      .wdata_clk    (wdata_clk[n / 8]),
      .load         (lane_load[n / 8]),
      .read_byte    (read_byte),
      .entry_select (entry_select[n / 8]),
      .beat_select  (beat_select[n / 8]),
      .wdata        (axi_wdata[8 * n +: 8])
    );
  end

  xfb_write_arbiter #(.WRITE_COMBINE_ENTRIES(WRITE_COMBINE_ENTRIES)) u_write_arbiter (
    .clk               (clk_group[2]),
    .rst_n             (rst_n),
    .offer_valid       (offer_valid),
    .offer_second      (offer_second),
    .offer_entry       (offer_entry),
    .offer_address     (offer_address),
    .offer_last        (offer_last),
    .grant             (grant),
    .burst_done        (burst_done),
    .burst_ending      (burst_ending),
    .lane_load         (lane_load),
    .lane_hold         (lane_hold),
    .lane_armed        (lane_armed),
    .next_entry_select (next_entry_select),
    .next_beat_select  (next_beat_select),
    .response_error    (response_error),
    .idle              (arbiter_idle),
    .axi_awid          (axi_awid),
    .axi_awaddr        (axi_awaddr),
    .axi_awlen         (axi_awlen),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_wlast         (axi_wlast),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_bid           (axi_bid),
    .axi_bresp         (axi_bresp),
    .axi_bvalid        (axi_bvalid),
    .axi_bready     (axi_bready)
  );

  assign idle = arbiter_idle && (&combiner_empty);

endmodule
