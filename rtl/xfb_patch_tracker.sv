module xfb_patch_tracker
  import xfb_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic [3:0]    stream_enable,

  input  logic          vertex_close,
  input  logic          vertex_close_restart,
  input  logic          vertex_close_patch_start,
  output logic [5:0]    write_slot,
  output logic          slot_free,

  output logic          vertex_valid,
  output logic          vertex_new,
  output logic [5:0]    vertex_slot,
  output logic [5:0]    upcoming_slot,
  output logic          vertex_restart,
  output logic          vertex_join,
  input  logic [3:0]    vertex_take,

  output logic [31:0]   patch_sequence,
  output logic          idle,

  input  bist_command_t bist_command,
  output logic [1:0]    bist_fail
);

  // first slot, kind and patch number; the upper seven bank bits are unused
  localparam int RECORD_BITS = 39;

  typedef struct packed {
    logic [31:0] patch;
    logic        restart;
    logic [5:0]  slot;
  } record_t;

  // occupancy counts move by one at most
  function automatic logic [6:0] counted(logic [6:0] count, logic up, logic down);
    if (up & ~down) begin
      return count + 7'd1;
    end
    if (down & ~up) begin
      return count - 7'd1;
    end
    return count;
  endfunction

  // record of the closing vertex
  logic [31:0] patch_number;
  logic [31:0] patch_number_next;
  logic        opens_record;
  record_t     push_record;

  assign opens_record = vertex_close & (vertex_close_restart | vertex_close_patch_start);
  assign push_record.patch = vertex_close_patch_start ? patch_number_next : patch_number;
  assign push_record.restart = vertex_close_restart;
  assign push_record.slot = write_slot;

  // the increment is kept off the push path
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      patch_number <= '0;
      patch_number_next <= 32'd1;
    end else if (vertex_close & vertex_close_patch_start) begin
      patch_number <= patch_number_next;
      patch_number_next <= patch_number_next + 32'd1;
    end
  end

  // slot ring
  logic [6:0] free_count;
  logic [6:0] free_kept;
  logic [6:0] free_released;
  logic       free_one;
  logic       free_two;
  logic       ring_empty;
  logic [6:0] queued_count;
  logic [6:0] queued_kept;
  logic [6:0] queued_presented;
  logic       queued_any;
  logic [3:0] owed;
  logic       release_vertex;
  logic       present;

  // owed: enabled streams that have not yet taken the shown vertex
  // it keeps stream_enable off the release and is loaded with each vertex, because
  // STREAM_EN changes only while the block is idle, when no vertex is shown
  assign release_vertex = vertex_valid & ~|(owed & ~vertex_take);
  assign present = (~vertex_valid | release_vertex) & (queued_any | vertex_close);

  // counts and flags for both outcomes of the release and the present, which only select
  assign free_kept = free_count - 7'(vertex_close);
  assign free_released = free_kept + 7'd1;
  assign queued_kept = queued_count + 7'(vertex_close);
  assign queued_presented = queued_kept - 7'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= '0;
      free_count <= 7'd64;
      free_one <= 1'b1;
      free_two <= 1'b1;
      ring_empty <= 1'b1;
      queued_count <= '0;
      queued_any <= 1'b0;
    end else begin
      write_slot <= write_slot + 6'(vertex_close);
      free_count <= release_vertex ? free_released : free_kept;
      free_one <= release_vertex ? (free_released != 7'd0) : (free_kept != 7'd0);
      free_two <= release_vertex ? (free_released > 7'd1) : (free_kept > 7'd1);
      ring_empty <= release_vertex ? (free_released == 7'd64) : (free_kept == 7'd64);
      queued_count <= present ? queued_presented : queued_kept;
      queued_any <= present ? (queued_presented != 7'd0) : (queued_kept != 7'd0);
    end
  end

  // a vertex closing now takes the last free slot
  assign slot_free = free_two | (free_one & ~vertex_close);
  assign idle = ring_empty & ~vertex_close;

  // queue front: head, next, a read in flight, then the push
  logic             head_valid;
  record_t          head_record;
  record_t          head_stored;
  logic             next_valid;
  record_t          next_record;
  logic             pending;
  logic             pending_bank;
  logic [1:0][45:0] bank_read_data;
  record_t          read_record;

  assign read_record = record_t'(bank_read_data[pending_bank][RECORD_BITS-1:0]);

  logic [6:0] store_count;
  logic       store_empty;
  logic       front_room;
  logic       push_front;
  logic       push_store;
  logic       read_issue;

  assign store_empty = store_count == 7'd0;
  assign front_room = ~next_valid & ~(head_valid & pending);
  assign push_front = opens_record & store_empty & front_room;
  assign push_store = opens_record & ~push_front;
  assign read_issue = ~store_empty & front_room;

  record_t front_record;
  record_t second_record;
  logic    front_match;
  logic    held_one;
  logic    held_two;
  logic    pop;

  always_comb begin
    if (head_valid) begin
      front_record = head_record;
      front_match = head_record.slot == upcoming_slot;
    end else if (pending) begin
      front_record = read_record;
      front_match = read_record.slot == upcoming_slot;
    end else begin
      front_record = push_record;
      front_match = push_front & ~queued_any;
    end
  end

  always_comb begin
    if (head_valid & next_valid) begin
      second_record = next_record;
    end else if (head_valid & pending) begin
      second_record = read_record;
    end else begin
      second_record = push_record;
    end
  end

  assign held_one = head_valid | pending | push_front;
  assign held_two = next_valid | (head_valid & pending) | ((head_valid | pending) & push_front);
  assign pop = present & front_match;

  logic popped;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      next_valid <= 1'b0;
      pending <= 1'b0;
      popped <= 1'b0;
    end else begin
      head_valid <= pop ? held_two : held_one;
      next_valid <= ~pop & held_two;
      pending <= read_issue;
      popped <= pop;
    end
  end

  // after a pop the head's patch is the second record's, which next_record holds too, so
  // the stored patch always takes the front's and the pop selects a cycle later, which
  // keeps 32 loads off the pop
  always_ff @(posedge clk) begin
    head_stored.patch <= front_record.patch;
    head_stored.restart <= pop ? second_record.restart : front_record.restart;
    head_stored.slot <= pop ? second_record.slot : front_record.slot;
    next_record <= second_record;
  end

  assign head_record.patch = popped ? next_record.patch : head_stored.patch;
  assign head_record.restart = head_stored.restart;
  assign head_record.slot = head_stored.slot;

  // vertex handed to the splitters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vertex_valid <= 1'b0;
      vertex_new <= 1'b0;
      vertex_slot <= '0;
      vertex_restart <= 1'b0;
      vertex_join <= 1'b0;
      upcoming_slot <= '0;
      owed <= '0;
    end else begin
      vertex_valid <= present | (vertex_valid & ~release_vertex);
      vertex_new <= present;
      if (present) begin
        vertex_slot <= upcoming_slot;
        vertex_restart <= pop & front_record.restart;
        vertex_join <= pop & ~front_record.restart;
        upcoming_slot <= upcoming_slot + 6'd1;
      end
      if (present | release_vertex) begin
        owed <= stream_enable;
      end else if (vertex_valid) begin
        owed <= owed & ~vertex_take;
      end
    end
  end

  // PATCH_SEQUENCE is split into the patch popped last cycle and the value held before
  // it, so that the late pop loads one flop instead of 32
  logic [31:0] popped_patch;
  logic [31:0] held_sequence;

  always_ff @(posedge clk) begin
    popped_patch <= front_record.patch;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_sequence <= '0;
    end else begin
      held_sequence <= patch_sequence;
    end
  end

  assign patch_sequence = popped ? popped_patch : held_sequence;

  // descriptor banks, even and odd records
  logic [5:0] store_write_position;
  logic [5:0] store_read_position;
  logic       buffer_valid;
  record_t    buffer_record;
  logic [5:0] buffer_position;
  logic       push_waits;

  assign push_waits = push_store & read_issue & (store_write_position[0] == store_read_position[0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_count <= '0;
      store_write_position <= '0;
      store_read_position <= '0;
      buffer_valid <= 1'b0;
      pending_bank <= 1'b0;
    end else begin
      store_count <= counted(store_count, push_store, read_issue);
      store_write_position <= store_write_position + 6'(push_store);
      store_read_position <= store_read_position + 6'(read_issue);
      buffer_valid <= push_waits;
      if (read_issue) begin
        pending_bank <= store_read_position[0];
      end
    end
  end

  // loaded every cycle, so the bank decision does not fan out to its enables
  always_ff @(posedge clk) begin
    buffer_record <= push_record;
    buffer_position <= store_write_position;
  end

  // assertions armed by the first reset
  // the flag takes its zero from the initializer and not from a reset, so that a random
  // start state cannot arm them before a reset has cleared the tracker
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

`ifndef SYNTHESIS
  // the streams' takes as the enables see them, against owed
  logic [3:0] taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken <= '0;
    end else if (present | release_vertex) begin
      taken <= '0;
    end else if (vertex_valid) begin
      taken <= taken | vertex_take;
    end
  end

  owed_equal: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    vertex_valid |-> owed == (stream_enable & ~taken));

  // the split head record against one register loaded at the pop
  record_t whole_head;

  always_ff @(posedge clk) begin
    whole_head <= pop ? second_record : front_record;
  end

  head_equal: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    head_valid |-> head_record == whole_head);

  // the split PATCH_SEQUENCE against one register loaded at the pop
  logic [31:0] whole_sequence;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      whole_sequence <= '0;
    end else if (pop) begin
      whole_sequence <= front_record.patch;
    end
  end

  sequence_equal: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    patch_sequence == whole_sequence);
`endif

  // the buffered record is written in the next cycle, when the refill reads the other bank
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic        bank_read;
    logic        bank_buffer_write;
    logic        bank_push_write;
    logic        chip_enable;
    logic [4:0]  address;
    record_t     write_record;

    assign bank_read = read_issue & (store_read_position[0] == 1'(bank));
    assign bank_buffer_write = buffer_valid & (buffer_position[0] == 1'(bank));
    assign bank_push_write = push_store & ~push_waits & (store_write_position[0] == 1'(bank));
    assign chip_enable = bank_read | bank_buffer_write | bank_push_write;
    assign write_record = bank_buffer_write ? buffer_record : push_record;

    always_comb begin
      if (bank_read) begin
        address = store_read_position[5:1];
      end else if (bank_buffer_write) begin
        address = buffer_position[5:1];
      end else begin
        address = store_write_position[5:1];
      end
    end

    xfb_sram_32x46 #(
      .BIST_ID (8 + bank)
    ) u_descriptor_bank (
      .clk          (clk),
      .rst_n        (rst_n),
    .scan_en      (scan_en),
      .chip_enable  (chip_enable),
      .write_enable (~bank_read),
      .address      (address),
      .write_data   (46'(write_record)),
      .read_data    (bank_read_data[bank]),
      .bist_command (bist_command),
      .bist_fail    (bist_fail[bank])
    );

    // a refill never meets the buffered record's bank
    refill_apart: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      !(bank_read & bank_buffer_write));
  end

  // the queue holds at most one record per waiting vertex, so it never overflows
  queue_bounded: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    7'(head_valid) + 7'(next_valid) + 7'(pending) + store_count <= queued_count);

  // a record leaves only at its own slot and is never passed by the read side
  record_order: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    held_one |-> (7'(6'(front_record.slot - upcoming_slot)) < queued_count + 7'(vertex_close))
                 && (!pop || front_record.slot == upcoming_slot));

endmodule
