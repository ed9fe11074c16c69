module xfb_registers
  import xfb_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                request,
  input  logic [11:2]         request_address,
  input  logic [31:0]         request_wdata,
  input  logic                request_write,
  output logic                acknowledge,
  output logic [31:0]         response_rdata,
  output logic                response_error,

  output logic                enable,
  output logic [3:0]          stream_enable,
  output logic [3:0]          awcache,
  output logic [2:0]          awprot,
  output logic [3:0]          awqos,
  output logic                address_load,
  output logic [3:0]          cfg_write,
  output logic [2:0]          cfg_index,
  output logic [31:0]         cfg_wdata,
  input  logic [3:0][31:0]    cfg_rdata,

  input  logic                idle,
  input  logic                vertex_open,
  input  logic                link_error,
  input  logic [31:0]         patch_sequence,
  input  logic                bist_done,
  input  logic                bist_fail,
  input  logic [MACROS-1:0]   bist_fail_map
);

  localparam logic [31:0] IDENTIFIER = 32'h5846_4201;

  // request crossing
  logic request_synchronized;
  logic capture;
  logic pending;

  xfb_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_synchronized)
  );

  assign capture = request_synchronized & ~acknowledge & ~pending;

  // The held fields are stable while request is high, so they are taken once into core
  // flops. The page and register decode of the held address is taken with them, so that
  // the access cycle starts from flops.
  logic [4:2]  address;
  logic        write;
  logic [31:0] wdata;
  logic        request_global_page;
  logic        request_stream_page;
  logic        select_id;
  logic        select_ctrl;
  logic        select_status;
  logic        select_attributes;
  logic        select_link_count;
  logic        select_patch;
  logic [3:0]  select_stream;

  assign request_global_page = request_address[11:5] == 7'h00;
  assign request_stream_page = (request_address[11:7] == 5'h02) & (request_address[4:2] != 3'd7);

  always_ff @(posedge clk) begin
    if (capture) begin
      address <= request_address[4:2];
      write <= request_write;
      wdata <= request_wdata;
      select_id <= request_global_page & (request_address[4:2] == 3'd0);
      select_ctrl <= request_global_page & (request_address[4:2] == 3'd1);
      select_status <= request_global_page & (request_address[4:2] == 3'd2);
      select_attributes <= request_global_page & (request_address[4:2] == 3'd3);
      select_link_count <= request_global_page & (request_address[4:2] == 3'd4);
      select_patch <= request_global_page & (request_address[4:2] == 3'd5);
      for (int s = 0; s < 4; s++) begin
        select_stream[s] <= request_stream_page & (request_address[6:5] == 2'(s));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      pending <= capture;
      if (pending) begin
        acknowledge <= 1'b1;
      end else if (!request_synchronized) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // decode
  logic       stream_protected;
  logic       configurable;

  assign stream_protected = ~address[4];

  // configuration and attribute changes need the block disabled and drained
  logic idle_status;

  assign configurable = ~enable & idle_status;

  // write checks
  logic [3:0] written_stream_enable;
  logic       written_enable;
  logic       ctrl_refused;
  logic       error;

  assign written_enable = wdata[0];
  assign written_stream_enable = wdata[7:4];
  assign ctrl_refused = ((written_stream_enable != stream_enable) & ~configurable) | (written_enable & (written_stream_enable == 4'd0));

  always_comb begin
    error = 1'b1;
    if (select_id | select_patch) begin
      error = write;
    end else if (select_ctrl) begin
      error = write & ctrl_refused;
    end else if (select_attributes) begin
      error = write & ~configurable;
    end else if (select_status | select_link_count) begin
      error = 1'b0;
    end else if (|select_stream) begin
      error = write & stream_protected & ~configurable;
    end
  end

  // Each write strobe checks only its own register, not the whole error decode, to keep
  // the strobes short. The selects are exclusive, so the result is the same.
  logic write_taken;
  logic ctrl_write;
  logic attributes_write;

  assign write_taken = pending & write;
  assign ctrl_write = write_taken & select_ctrl & ~ctrl_refused;
  assign attributes_write = write_taken & select_attributes & configurable;

  // stream registers
  assign cfg_index = address[4:2];
  assign cfg_wdata = wdata;
  assign cfg_write = {4{write_taken & (~stream_protected | configurable)}} & select_stream;

  // control and attributes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      stream_enable <= 4'd0;
      awcache <= 4'b0011;
      awprot <= 3'd0;
      awqos <= 4'd0;
    end else begin
      if (ctrl_write) begin
        enable <= written_enable;
        stream_enable <= written_stream_enable;
      end
      if (attributes_write) begin
        awcache <= wdata[3:0];
        awprot <= wdata[6:4];
        awqos <= wdata[11:8];
      end
    end
  end

  // status
  logic        link_error_status;
  logic [31:0] link_error_count;
  logic        link_error_clear;
  logic        link_count_clear;

  // increment with a parallel-prefix carry, so that the count takes log2 levels and no ripple
  function automatic logic [31:0] prefix_increment(input logic [31:0] value);
    logic [31:0] ones;
    ones = value;
    for (int span = 1; span < 32; span *= 2) begin
      for (int i = 31; i >= span; i--) begin
        ones[i] = ones[i] & ones[i - span];
      end
    end
    return value ^ {ones[30:0], 1'b1};
  endfunction

  assign link_error_clear = write_taken & select_status & wdata[1];
  assign link_count_clear = write_taken & select_link_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_status <= 1'b0;
      link_error_status <= 1'b0;
      link_error_count <= '0;
    end else begin
      idle_status <= idle;
      link_error_status <= (link_error_status & ~link_error_clear) | link_error;
      // an error in the cycle of a clear is counted after it
      if (link_count_clear) begin
        link_error_count <= {31'd0, link_error};
      end else if (link_error & (link_error_count != 32'hFFFF_FFFF)) begin
        link_error_count <= prefix_increment(link_error_count);
      end
    end
  end

  assign address_load = configurable;

  // read
  logic [31:0] read_data;

  always_comb begin
    read_data = 32'd0;
    if (select_id) begin
      read_data = IDENTIFIER;
    end
    if (select_ctrl) begin
      read_data = {24'd0, stream_enable, 3'd0, enable};
    end
    if (select_status) begin
      read_data = {6'd0, bist_fail_map, 11'd0, vertex_open, bist_fail, bist_done, link_error_status, idle_status};
    end
    if (select_attributes) begin
      read_data = {20'd0, awqos, 1'b0, awprot, awcache};
    end
    if (select_link_count) begin
      read_data = link_error_count;
    end
    if (select_patch) begin
      read_data = patch_sequence;
    end
    for (int s = 0; s < 4; s++) begin
      if (select_stream[s]) begin
        read_data = cfg_rdata[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pending) begin
      response_rdata <= read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_error <= 1'b0;
    end else if (pending) begin
      response_error <= error;
    end
  end

endmodule
