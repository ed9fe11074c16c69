module xfb_write_combiner
  import xfb_pkg::*;
#(
  parameter int WRITE_COMBINE_ENTRIES = 2,
  localparam int ENTRY_BITS = (WRITE_COMBINE_ENTRIES > 1) ? $clog2(WRITE_COMBINE_ENTRIES) : 1
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic                                  address_load,
  input  logic [47:5]                           start_address,

  input  logic                                  drain_issue,
  input  logic                                  drain_rvalid,
  input  logic [BEAT_BITS-1:0]                  drain_rdata,
  output logic                                  drain_ready,

  output logic [BEAT_BITS-1:0]                  read_data,
  output logic [WRITE_COMBINE_ENTRIES-1:0][3:0] write_enable,

  input  logic                                  grant,
  input  logic                                  burst_done,
  input  logic                                  burst_ending,
  output logic                                  offer_valid,
  output logic                                  offer_second,
  output logic [ENTRY_BITS-1:0]                 offer_entry,
  output logic [47:5]                           offer_address,
  output logic [1:0]                            offer_last,
  output logic                                  empty
);

  localparam int ENTRIES = WRITE_COMBINE_ENTRIES;
  localparam int COUNT_BITS = $clog2(ENTRIES + 1);
  localparam int VIEWS = 2 ** ENTRY_BITS;

  function automatic logic [ENTRY_BITS-1:0] next_entry(input logic [ENTRY_BITS-1:0] entry);
    if (entry == ENTRY_BITS'(ENTRIES - 1)) begin
      return '0;
    end
    return entry + 1'b1;
  endfunction

  logic [11:5]                           beat_low;
  logic [47:12]                          beat_high;
  logic                                  beat_carry;
  logic                                  pages_full;
  logic [47:12]                          high_next;
  logic [1:0]                            issue_position;
  logic [ENTRY_BITS-1:0]                 open_entry;
  logic [COUNT_BITS-1:0]                 used;
  logic [COUNT_BITS-1:0]                 granted;
  logic [ENTRIES-1:0][47:5]              entry_address;
  logic [ENTRIES-1:0][1:0]               entry_last;
  logic [VIEWS-1:0][47:5]                address_view;
  logic [VIEWS-1:0][1:0]                 last_view;

  logic                                  line_start;
  logic                                  open_available;
  logic                                  join_open;
  logic                                  allocate;
  logic [ENTRY_BITS-1:0]                 allocate_entry;
  logic [1:0]                            join_beat;
  logic [COUNT_BITS-1:0]                 used_next;
  logic [COUNT_BITS-1:0]                 granted_next;
  (* keep *) logic                       second_possible;
  logic                                  reserve_second;
  logic [1:0][COUNT_BITS:0]              demand;
  (* keep *) logic [1:0]                 ready_kept;
  (* keep *) logic [1:0]                 ready_ending;
  (* keep *) logic                       room_kept;
  (* keep *) logic                       room_ending;
  logic [WRITE_COMBINE_ENTRIES-1:0][3:0] write_enable_next;

  // pointers reach past the entries when their count is not a power of two
  always_comb begin
    address_view = '0;
    last_view = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      address_view[e] = entry_address[e];
      last_view[e] = entry_last[e];
    end
  end

  // placement of the arriving beat
  assign line_start = (beat_low[6:5] == 2'd0);
  assign open_available = (used != granted) && !(grant && (used == granted + 1'b1));
  assign join_open = drain_rvalid && open_available && !line_start;
  assign allocate = drain_rvalid && !join_open;
  assign allocate_entry = next_entry(open_entry);
  assign join_beat = last_view[open_entry] + 2'd1;

  assign used_next = used + COUNT_BITS'(allocate) - COUNT_BITS'(burst_done);
  assign granted_next = granted + COUNT_BITS'(grant) - COUNT_BITS'(burst_done);

  always_comb begin
    write_enable_next = '0;
    if (allocate) begin
      write_enable_next[allocate_entry][0] = 1'b1;
    end
    if (join_open) begin
      write_enable_next[open_entry][join_beat] = 1'b1;
    end
  end

  // A beat read in this cycle may still find its open entry granted on arrival, and one that
  // crosses into the next line always needs a new entry, so keep a second entry free then.
  // An entry opened in this cycle is the exception, because the arbiter grants only entries
  // that it saw in an earlier cycle. The last beat of the line is certain to join it.
  assign second_possible = (issue_position == 2'd3) && !allocate;
  assign reserve_second = drain_issue && second_possible;

  // An entry whose last beat goes to the w register in this cycle is free for a beat read in
  // the next cycle, which is written into the lanes two cycles later. The ending input
  // follows the ready inputs of the port and the issue input follows the buffer's commit,
  // so the room is compared for every value of the two ([1] with the second entry
  // reserved) and they only choose, the ending input last. The compares carry the reset
  // and are kept, to hold that order.
  for (genvar i = 0; i < 2; i++) begin : g_room
    assign demand[i] = {1'b0, used_next} + (COUNT_BITS + 1)'(i + 1);
    assign ready_kept[i] = rst_n && (demand[i] <= (COUNT_BITS + 1)'(ENTRIES));
    assign ready_ending[i] = rst_n && (demand[i] <= (COUNT_BITS + 1)'(ENTRIES + 1));
  end

  assign room_kept = reserve_second ? ready_kept[1] : ready_kept[0];
  assign room_ending = reserve_second ? ready_ending[1] : ready_ending[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_entry <= ENTRY_BITS'(ENTRIES - 1);
      offer_entry <= '0;
      used <= '0;
      granted <= '0;
      issue_position <= '0;
      write_enable <= '0;
    end else begin
      if (allocate) begin
        open_entry <= allocate_entry;
      end
      if (grant) begin
        offer_entry <= next_entry(offer_entry);
      end
      used <= used_next;
      granted <= granted_next;
      if (address_load) begin
        issue_position <= start_address[6:5];
      end else if (drain_issue) begin
        issue_position <= issue_position + 2'd1;
      end
      write_enable <= write_enable_next;
    end
  end

  always_ff @(posedge clk) begin
    drain_ready <= room_kept || (burst_ending && room_ending);
  end

  // entry state
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (!rst_n) begin
        entry_last[e] <= '0;
      end else if (allocate && (allocate_entry == ENTRY_BITS'(e))) begin
        entry_last[e] <= '0;
      end else if (join_open && (open_entry == ENTRY_BITS'(e))) begin
        entry_last[e] <= join_beat;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (allocate && (allocate_entry == ENTRY_BITS'(e))) begin
        entry_address[e] <= {high_next, beat_low};
      end
    end
  end

  // The address of the next arriving beat is {high_next, beat_low}. Its increment is split
  // at the 4 KB page, and the page number takes the carry out of the offset a cycle later,
  // which keeps the offset bits out of its carry chain. A registered flag tells that the
  // six low bits of the page number are all ones, which shortens the chain again. A load
  // sets both from the value loaded.
  assign high_next[17:12] = beat_high[17:12] + 6'(beat_carry);
  assign high_next[47:18] = beat_high[47:18] + 30'(beat_carry && pages_full);

  always_ff @(posedge clk) begin
    if (address_load) begin
      beat_low <= start_address[11:5];
      beat_high <= start_address[47:12];
      beat_carry <= 1'b0;
      pages_full <= &start_address[17:12];
    end else begin
      if (drain_rvalid) begin
        beat_low <= beat_low + 1'b1;
      end
      beat_high <= high_next;
      beat_carry <= drain_rvalid && (&beat_low);
      pages_full <= &high_next[17:12];
    end
  end

  // read register at the stripe top
  logic read_clk;

  xfb_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (drain_rvalid),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= drain_rdata;
  end

  assign offer_valid = (used != granted);
  assign offer_second = ({1'b0, used - granted} > (COUNT_BITS + 1)'(1));
  assign offer_address = address_view[offer_entry];
  assign offer_last = last_view[offer_entry];
  assign empty = (used == '0) && !drain_rvalid;

  beat_has_entry: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    allocate |-> (used != COUNT_BITS'(ENTRIES)) || burst_done);

`ifndef SYNTHESIS
  // unsplit copy of the beat address, checked from the first load after reset on
  logic [47:5] beat_address;
  bit          address_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (address_load) begin
      beat_address <= start_address;
      address_seen <= (rst_n === 1'b1);
    end else if (drain_rvalid) begin
      beat_address <= beat_address + 1'b1;
    end
  end

  beat_address_split: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    address_seen |-> ({high_next, beat_low} == beat_address) && (pages_full == &beat_high[17:12]));
`endif

endmodule
