module xfb_write_arbiter
  import xfb_pkg::*;
#(
  parameter int WRITE_COMBINE_ENTRIES = 2,
  localparam int ENTRY_BITS = (WRITE_COMBINE_ENTRIES > 1) ? $clog2(WRITE_COMBINE_ENTRIES) : 1,
  localparam int SELECT_BITS = $clog2(STREAMS * WRITE_COMBINE_ENTRIES * 4),
  localparam int ENTRIES = STREAMS * WRITE_COMBINE_ENTRIES
) (
  input  logic                                clk,
  input  logic                                rst_n,

  input  logic [STREAMS-1:0]                  offer_valid,
  input  logic [STREAMS-1:0]                  offer_second,
  input  logic [STREAMS-1:0][ENTRY_BITS-1:0]  offer_entry,
  input  logic [STREAMS-1:0][47:5]            offer_address,
  input  logic [STREAMS-1:0][1:0]             offer_last,
  output logic [STREAMS-1:0]                  grant,
  output logic [STREAMS-1:0]                  burst_done,
  output logic [STREAMS-1:0]                  burst_ending,

  // load and its complement for each lane group, and the decoded w register select for
  // both outcomes, [1] if a beat is loaded in this cycle
  output logic [3:0]                          lane_load,
  output logic [3:0]                          lane_hold,
  output logic                                lane_armed,
  output logic [1:0][ENTRIES-1:0]             next_entry_select,
  output logic [1:0][3:0]                     next_beat_select,

  output logic [STREAMS-1:0]                  response_error,
  output logic                                idle,

  output logic [1:0]                          axi_awid,
  output logic [47:0]                         axi_awaddr,
  output logic [7:0]                          axi_awlen,
  output logic                                axi_awvalid,
  input  logic                                axi_awready,
  output logic                                axi_wlast,
  output logic                                axi_wvalid,
  input  logic                                axi_wready,
  input  logic [1:0]                          axi_bid,
  input  logic [1:0]                          axi_bresp,
  input  logic                                axi_bvalid,
  output logic                                axi_bready
);

  localparam int GROUP_BITS = SELECT_BITS - 2;
  localparam int ADDRESS_PARTS = 5;
  localparam int PART_BITS = (43 + ADDRESS_PARTS - 1) / ADDRESS_PARTS;

  // copies of load, one for each group of flops here and one for each lane group, and
  // the burst ends after them
  localparam int SELECT_COPY = 0;
  localparam int GRANT_COPY = 1;
  localparam int CHANNEL_COPY = 2;
  localparam int ADDRESS_COPY = 3;
  localparam int LANE_COPY = ADDRESS_COPY + ADDRESS_PARTS;
  localparam int COPIES = LANE_COPY + 4;
  localparam int OPENS = COPIES + STREAMS;

  function automatic logic [ENTRY_BITS-1:0] next_entry(input logic [ENTRY_BITS-1:0] entry);
    if (entry == ENTRY_BITS'(WRITE_COMBINE_ENTRIES - 1)) begin
      return '0;
    end
    return entry + 1'b1;
  endfunction

  // select of the next beat for the w register
  logic                           select_valid;
  logic [1:0]                     select_stream;
  logic [GROUP_BITS-1:0]          select_group;
  logic [1:0]                     select_beat;
  logic                           select_new;
  logic [1:0]                     burst_last;
  logic [47:5]                    burst_address;

  logic [1:0]                     round_robin;

  // bursts outstanding per stream, counted from the grant pulse
  logic [STREAMS-1:0][3:0]        outstanding;
  logic [STREAMS-1:0]             response_done;

  logic [1:0]                     aw_last;
  logic [47:5]                    aw_address;

  logic [1:0]                     last_beat;
  logic [47:5]                    first_address;
  logic                           select_last;
  logic                           select_first;
  logic [STREAMS-1:0]             eligible;
  logic                           grant_found;
  logic [1:0]                     grant_stream;
  logic [STREAMS-1:0][GROUP_BITS-1:0] offer_group;
  logic [1:0]                     take;

  // Next values for both outcomes, [1] if a beat is loaded in this cycle, with the reset
  // folded in. The ready inputs arrive late, so these are built from registered state
  // alone and load only picks one. They are kept, so that synthesis leaves that pick as
  // the last gate before each flop.
  (* keep *) logic [1:0]                      valid_next;
  (* keep *) logic [1:0]                      new_next;
  (* keep *) logic [1:0][1:0]                 beat_next;
  (* keep *) logic [1:0][GROUP_BITS-1:0]      group_next;
  (* keep *) logic [1:0][1:0]                 stream_next;
  (* keep *) logic [1:0][STREAMS-1:0]         grant_next;
  (* keep *) logic [1:0]                      wvalid_next;
  (* keep *) logic [1:0]                      wlast_next;
  (* keep *) logic [1:0]                      awvalid_next;
  (* keep *) logic [1:0][1:0]                 awid_next;
  (* keep *) logic [1:0][1:0]                 aw_last_next;
  (* keep *) logic [1:0][47:5]                aw_address_next;

  // terms of load from registered state
  (* keep *) logic                            w_free;
  (* keep *) logic                            aw_free;
  (* keep *) logic [STREAMS-1:0]              ending;

  // Load reaches some seventy flops here, the burst ends and the four lane groups. Each
  // group of them reads a copy of its own, and the choice before a flop takes load and
  // its complement from two separate gates. Synthesis builds every copy by gates of its
  // own, so that the ready inputs pass two gates and one choice on the way to any flop.
  (* dont_touch *) logic [OPENS-1:0]          w_open;
  (* dont_touch *) logic [OPENS-1:0]          aw_open;
  (* dont_touch *) logic [COPIES-1:0]         load;
  (* dont_touch *) logic [COPIES-1:0]         hold;

  // Length and address are read in the cycle after the grant, because the combiner still
  // adds the beat that arrives in the grant cycle and moves its offer only then.
  assign last_beat = select_new ? offer_last[select_stream] : burst_last;
  assign select_last = (select_beat == last_beat);
  assign select_first = (select_beat == 2'd0);

  // round robin over offered entries, past an entry granted in the previous cycle
  for (genvar s = 0; s < STREAMS; s++) begin : g_eligible
    logic [ENTRY_BITS-1:0] entry;

    assign entry = grant[s] ? next_entry(offer_entry[s]) : offer_entry[s];
    assign eligible[s] = (grant[s] ? offer_second[s] : offer_valid[s]) && !outstanding[s][3]
                       && !(grant[s] && (outstanding[s] == 4'd7));
    assign offer_group[s] = GROUP_BITS'(s * WRITE_COMBINE_ENTRIES) + GROUP_BITS'(entry);
    assign ending[s] = rst_n && select_valid && select_last && (select_stream == 2'(s));
  end

  always_comb begin
    logic [1:0] candidate;
    grant_found = 1'b0;
    grant_stream = round_robin;
    for (int step = 1; step <= STREAMS; step++) begin
      candidate = round_robin + 2'(step);
      if (!grant_found && eligible[candidate]) begin
        grant_found = 1'b1;
        grant_stream = candidate;
      end
    end
  end

  // a grant is taken with the last beat of a burst, or at once while no burst is selected
  assign take[1] = select_last && grant_found;
  assign take[0] = !select_valid && grant_found;

  for (genvar o = 0; o < 2; o++) begin : g_next
    logic [1:0] beat;

    assign beat = take[o] ? 2'd0 : (o == 1) && !select_last ? select_beat + 2'd1 : select_beat;

    assign valid_next[o] = rst_n && ((o == 1) ? !select_last || grant_found
                                              : select_valid || grant_found);
    assign new_next[o] = rst_n && take[o];
    assign beat_next[o] = rst_n ? beat : 2'd0;
    assign group_next[o] = !rst_n ? '0 : take[o] ? offer_group[grant_stream] : select_group;
    assign stream_next[o] = !rst_n ? 2'd0 : take[o] ? grant_stream : select_stream;
    assign grant_next[o] = (rst_n && take[o]) ? STREAMS'(1) << grant_stream : '0;
    assign wlast_next[o] = rst_n && ((o == 1) ? select_last : axi_wlast);
    assign awid_next[o] = !rst_n ? 2'd0 : (o == 1) && select_first ? select_stream : axi_awid;
    assign aw_last_next[o] = !rst_n ? 2'd0 : (o == 1) && select_first ? last_beat : aw_last;
    assign aw_address_next[o] = (o == 1) && select_first ? first_address : aw_address;
    assign next_entry_select[o] = ENTRIES'(1) << group_next[o];
    assign next_beat_select[o] = 4'(1) << beat_next[o];
  end

  assign wvalid_next[1] = rst_n;
  assign wvalid_next[0] = rst_n && axi_wvalid && !axi_wready;
  assign awvalid_next[1] = rst_n && (select_first || (axi_awvalid && !axi_awready));
  assign awvalid_next[0] = rst_n && axi_awvalid && !axi_awready;

  assign w_free = !axi_wvalid;
  assign aw_free = !select_first || !axi_awvalid;

  assign w_open = {OPENS{w_free || axi_wready}};
  assign aw_open = {OPENS{aw_free || axi_awready}};
  assign load = {COPIES{select_valid}} & w_open[COPIES-1:0] & aw_open[COPIES-1:0];
  assign hold = ~({COPIES{select_valid}} & w_open[COPIES-1:0] & aw_open[COPIES-1:0]);
  assign lane_load = load[LANE_COPY +: 4];
  assign lane_hold = hold[LANE_COPY +: 4];
  assign lane_armed = select_valid;
  assign burst_ending = ending & w_open[OPENS-1:COPIES] & aw_open[OPENS-1:COPIES];

  // The flops that load reaches take their reset from the next values.
  always_ff @(posedge clk) begin
    select_valid <= load[SELECT_COPY] & valid_next[1] | hold[SELECT_COPY] & valid_next[0];
    select_new <= load[SELECT_COPY] & new_next[1] | hold[SELECT_COPY] & new_next[0];
    select_beat <= {2{load[SELECT_COPY]}} & beat_next[1]
                 | {2{hold[SELECT_COPY]}} & beat_next[0];
    select_group <= {GROUP_BITS{load[SELECT_COPY]}} & group_next[1]
                  | {GROUP_BITS{hold[SELECT_COPY]}} & group_next[0];

    select_stream <= {2{load[GRANT_COPY]}} & stream_next[1]
                   | {2{hold[GRANT_COPY]}} & stream_next[0];
    round_robin <= {2{load[GRANT_COPY]}} & stream_next[1]
                 | {2{hold[GRANT_COPY]}} & stream_next[0];
    grant <= {STREAMS{load[GRANT_COPY]}} & grant_next[1]
           | {STREAMS{hold[GRANT_COPY]}} & grant_next[0];

    axi_wvalid <= load[CHANNEL_COPY] & wvalid_next[1] | hold[CHANNEL_COPY] & wvalid_next[0];
    axi_wlast <= load[CHANNEL_COPY] & wlast_next[1] | hold[CHANNEL_COPY] & wlast_next[0];
    axi_awvalid <= load[CHANNEL_COPY] & awvalid_next[1] | hold[CHANNEL_COPY] & awvalid_next[0];
    axi_awid <= {2{load[CHANNEL_COPY]}} & awid_next[1]
              | {2{hold[CHANNEL_COPY]}} & awid_next[0];
    aw_last <= {2{load[CHANNEL_COPY]}} & aw_last_next[1]
             | {2{hold[CHANNEL_COPY]}} & aw_last_next[0];
    burst_done <= burst_ending;
  end

  for (genvar part = 0; part < ADDRESS_PARTS; part++) begin : g_address
    localparam int LOW = 5 + part * PART_BITS;
    localparam int HIGH = (LOW + PART_BITS - 1 > 47) ? 47 : LOW + PART_BITS - 1;
    localparam int WIDTH = HIGH - LOW + 1;

    always_ff @(posedge clk) begin
      aw_address[HIGH:LOW] <= {WIDTH{load[ADDRESS_COPY + part]}} & aw_address_next[1][HIGH:LOW]
                            | {WIDTH{hold[ADDRESS_COPY + part]}} & aw_address_next[0][HIGH:LOW];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_last <= '0;
      outstanding <= '0;
    end else begin
      if (select_new) begin
        burst_last <= offer_last[select_stream];
      end
      for (int s = 0; s < STREAMS; s++) begin
        outstanding[s] <= outstanding[s] + 4'(grant[s]) - 4'(response_done[s]);
      end
    end
  end

  assign first_address = select_new ? offer_address[select_stream] : burst_address;

  always_ff @(posedge clk) begin
    if (select_new) begin
      burst_address <= offer_address[select_stream];
    end
  end

  assign axi_awaddr = {aw_address, 5'd0};
  assign axi_awlen = {6'd0, aw_last};

  // write responses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_bready <= 1'b0;
      response_done <= '0;
      response_error <= '0;
    end else begin
      axi_bready <= 1'b1;
      for (int s = 0; s < STREAMS; s++) begin
        response_done[s] <= axi_bvalid && axi_bready && (axi_bid == 2'(s));
        response_error[s] <= axi_bvalid && axi_bready && (axi_bid == 2'(s)) && axi_bresp[1];
      end
    end
  end

  assign idle = !select_valid && !axi_awvalid && !axi_wvalid && (outstanding == '0);

endmodule
