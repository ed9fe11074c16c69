module xfb
  import xfb_pkg::*;
#(
  parameter int WRITE_COMBINE_ENTRIES = 2
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,

  input  logic         vin_valid,
  output logic         vin_ready,
  input  logic [255:0] vin_data,
  input  logic         vin_patch_start,
  input  logic         vin_restart,
  input  logic         vin_vertex_end,

  output logic [1:0]   axi_awid,
  output logic [47:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic         axi_awlock,
  output logic [3:0]   axi_awcache,
  output logic [2:0]   axi_awprot,
  output logic [3:0]   axi_awqos,
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [255:0] axi_wdata,
  output logic [31:0]  axi_wstrb,
  output logic         axi_wlast,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  input  logic [1:0]   axi_bid,
  input  logic [1:0]   axi_bresp,
  input  logic         axi_bvalid,
  output logic         axi_bready,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  input  logic         scan_clk0,
  input  logic         scan_clk1,
  input  logic         scan_clk2,
  input  logic         scan_clk3,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic         test_mode,

  input  logic         bist_mode,
  input  logic         bist_start,
  output logic         bist_done,
  output logic         bist_fail,
  output logic [9:0]   bist_fail_map
);

  // group clocks
  logic [3:0] clk_group;
  logic       clk_fabric;

  xfb_clock_mux u_clock_mux_group0 (.functional_clk(core_clk), .test_clk(scan_clk0), .test_mode(test_mode), .clk(clk_group[0]));
  xfb_clock_mux u_clock_mux_group1 (.functional_clk(core_clk), .test_clk(scan_clk1), .test_mode(test_mode), .clk(clk_group[1]));
  xfb_clock_mux u_clock_mux_group2 (.functional_clk(core_clk), .test_clk(scan_clk2), .test_mode(test_mode), .clk(clk_group[2]));
  xfb_clock_mux u_clock_mux_group3 (.functional_clk(core_clk), .test_clk(scan_clk3), .test_mode(test_mode), .clk(clk_group[3]));
  xfb_clock_mux u_clock_mux_fabric (.functional_clk(fabric_clk), .test_clk(scan_clk0), .test_mode(test_mode), .clk(clk_fabric));

  // resets
  logic core_reset_n;
  logic fabric_reset_n;

  xfb_reset_sync u_core_reset_sync (
    .clk        (clk_group[0]),
    .reset_n_in (core_rst_n),
    .test_mode  (test_mode),
    .rst_n      (core_reset_n)
  );

  xfb_reset_sync u_fabric_reset_sync (
    .clk        (clk_fabric),
    .reset_n_in (fabric_rst_n),
    .test_mode  (test_mode),
    .rst_n      (fabric_reset_n)
  );

  // configuration and status
  logic                enable;
  logic [3:0]          stream_enable;
  logic [3:0]          awcache;
  logic [2:0]          awprot;
  logic [3:0]          awqos;
  logic                address_load;
  logic [3:0]          cfg_write;
  logic [2:0]          cfg_index;
  logic [31:0]         cfg_wdata;
  logic [3:0][31:0]    cfg_rdata;
  logic                idle;
  logic                vertex_open;
  logic                link_busy;
  logic                link_error;
  logic [31:0]         patch_sequence;

  // register crossing
  logic                reg_request;
  logic [11:2]         reg_address;
  logic [31:0]         reg_wdata;
  logic                reg_write;
  logic                reg_acknowledge;
  logic [31:0]         reg_rdata;
  logic                reg_error;

  // memory bist
  bist_command_t       bist_command;
  logic [MACROS-1:0]   macro_fail;
  logic                bist_done_internal;
  logic                bist_fail_internal;
  logic [MACROS-1:0]   bist_fail_map_internal;

  // vertex path
  logic                beat_valid;
  logic [1:0]          beat_stream;
  logic [5:0]          beat_slot;
  logic [255:0]        beat_data;
  logic                vertex_close;
  logic                vertex_close_restart;
  logic                vertex_close_patch_start;
  logic [5:0]          write_slot;
  logic                slot_free;
  logic                vertex_valid;
  logic                vertex_new;
  logic [5:0]          vertex_slot;
  logic [5:0]          upcoming_slot;
  logic                vertex_restart;
  logic                vertex_join;
  logic [3:0]          vertex_take;
  logic                tracker_idle;

  // triangle assembly and commit
  logic [3:0]          ppb_write;
  logic [3:0][1:0]     ppb_write_position;
  logic [3:0][255:0]   ppb_write_data;
  logic [3:0]          triangle_written;
  logic [3:0]          ppb_space;
  logic [3:0]          splitter_idle;
  logic [3:0]          ppb_idle;
  logic [3:0]          space_ok;
  logic                commit;
  logic                rollback;
  logic [3:0]          overflow;

  // drain into write combining
  logic [3:0]          drain_ready;
  logic [3:0]          drain_issue;
  logic [3:0]          drain_rvalid;
  logic [3:0][255:0]   drain_rdata;
  logic [3:0][47:5]    start_address;
  logic [3:0]          response_error;
  logic                write_idle;

  xfb_ahb_slave u_ahb_slave (
    .clk             (clk_fabric),
    .rst_n           (fabric_reset_n),
    .core_reset_n    (core_reset_n),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hresp       (ahb_hresp),
    .request         (reg_request),
    .request_address (reg_address),
    .request_wdata   (reg_wdata),
    .request_write   (reg_write),
    .acknowledge     (reg_acknowledge),
    .response_rdata  (reg_rdata),
    .response_error  (reg_error)
  );

  xfb_registers u_registers (
    .clk             (clk_group[3]),
    .rst_n           (core_reset_n),
    .request         (reg_request),
    .request_address (reg_address),
    .request_wdata   (reg_wdata),
    .request_write   (reg_write),
    .acknowledge     (reg_acknowledge),
    .response_rdata  (reg_rdata),
    .response_error  (reg_error),
    .enable          (enable),
    .stream_enable   (stream_enable),
    .awcache         (awcache),
    .awprot          (awprot),
    .awqos           (awqos),
    .address_load    (address_load),
    .cfg_write       (cfg_write),
    .cfg_index       (cfg_index),
    .cfg_wdata       (cfg_wdata),
    .cfg_rdata       (cfg_rdata),
    .idle            (idle),
    .vertex_open     (vertex_open),
    .link_error      (link_error),
    .patch_sequence  (patch_sequence),
    .bist_done       (bist_done_internal),
    .bist_fail       (bist_fail_internal),
    .bist_fail_map   (bist_fail_map_internal)
  );

  xfb_mbist u_mbist (
    .clk           (clk_group[0]),
    .rst_n         (core_reset_n),
    .bist_mode     (bist_mode),
    .bist_start    (bist_start),
    .macro_fail    (macro_fail),
    .command       (bist_command),
    .done          (bist_done_internal),
    .fail          (bist_fail_internal),
    .fail_map      (bist_fail_map_internal)
  );

  assign bist_done = bist_done_internal;
  assign bist_fail = bist_fail_internal;
  assign bist_fail_map = bist_fail_map_internal;

  xfb_vertex_input u_vertex_input (
    .clk_group                (clk_group),
    .rst_n                    (core_reset_n),
    .scan_en                  (scan_en),
    .bist_mode                (bist_mode),
    .enable                   (enable),
    .stream_enable            (stream_enable),
    .vin_valid                (vin_valid),
    .vin_ready                (vin_ready),
    .vin_data                 (vin_data),
    .vin_patch_start          (vin_patch_start),
    .vin_restart              (vin_restart),
    .vin_vertex_end           (vin_vertex_end),
    .write_slot               (write_slot),
    .slot_free                (slot_free),
    .beat_valid               (beat_valid),
    .beat_stream              (beat_stream),
    .beat_slot                (beat_slot),
    .beat_data                (beat_data),
    .vertex_close             (vertex_close),
    .vertex_close_restart     (vertex_close_restart),
    .vertex_close_patch_start (vertex_close_patch_start),
    .vertex_open              (vertex_open),
    .link_busy                (link_busy),
    .link_error               (link_error)
  );

  xfb_patch_tracker u_patch_tracker (
    .clk                      (clk_group[1]),
    .rst_n                    (core_reset_n),
    .scan_en                  (scan_en),
    .stream_enable            (stream_enable),
    .vertex_close             (vertex_close),
    .vertex_close_restart     (vertex_close_restart),
    .vertex_close_patch_start (vertex_close_patch_start),
    .write_slot               (write_slot),
    .slot_free                (slot_free),
    .vertex_valid             (vertex_valid),
    .vertex_new               (vertex_new),
    .vertex_slot              (vertex_slot),
    .upcoming_slot            (upcoming_slot),
    .vertex_restart           (vertex_restart),
    .vertex_join              (vertex_join),
    .vertex_take              (vertex_take),
    .patch_sequence           (patch_sequence),
    .idle                     (tracker_idle),
    .bist_command             (bist_command),
    .bist_fail                (macro_fail[9:8])
  );

  for (genvar s = 0; s < STREAMS; s++) begin : g_stream

    xfb_splitter #(.STREAM(s)) u_splitter (
      .clk                (clk_group[s]),
      .rst_n              (core_reset_n),
      .scan_en            (scan_en),
      .stream_enabled     (stream_enable[s]),
      .beat_valid         (beat_valid),
      .beat_stream        (beat_stream),
      .beat_slot          (beat_slot),
      .beat_data          (beat_data),
      .vertex_valid       (vertex_valid),
      .vertex_new         (vertex_new),
      .vertex_slot        (vertex_slot),
      .upcoming_slot      (upcoming_slot),
      .vertex_restart     (vertex_restart),
      .vertex_join        (vertex_join),
      .vertex_take        (vertex_take[s]),
      .ppb_space          (ppb_space[s]),
      .ppb_write          (ppb_write[s]),
      .ppb_write_position (ppb_write_position[s]),
      .ppb_write_data     (ppb_write_data[s]),
      .triangle_written   (triangle_written[s]),
      .decision           (commit | rollback),
      .idle               (splitter_idle[s]),
      .bist_command       (bist_command),
      .bist_fail          (macro_fail[s])
    );

    xfb_primitive_buffer #(.STREAM(s)) u_primitive_buffer (
      .clk                (clk_group[s]),
      .rst_n              (core_reset_n),
      .scan_en            (scan_en),
      .ppb_write          (ppb_write[s]),
      .ppb_write_position (ppb_write_position[s]),
      .ppb_write_data     (ppb_write_data[s]),
      .ppb_space          (ppb_space[s]),
      .commit             (commit & stream_enable[s]),
      .rollback           (rollback & stream_enable[s]),
      .drain_ready        (drain_ready[s]),
      .drain_issue        (drain_issue[s]),
      .drain_rvalid       (drain_rvalid[s]),
      .drain_rdata        (drain_rdata[s]),
      .idle               (ppb_idle[s]),
      .bist_command       (bist_command),
      .bist_fail          (macro_fail[4 + s])
    );

    xfb_stream_state u_stream_state (
      .clk            (clk_group[s]),
      // stream 1's start address takes shift group 2's clock, which keeps the four groups'
      // scan chains within 5% of each other
      .address_clk    (clk_group[s == 1 ? 2 : s]),
      .rst_n          (core_reset_n),
      .stream_enabled (stream_enable[s]),
      .commit         (commit),
      .rollback       (rollback),
      .overflow       (overflow[s]),
      .response_error (response_error[s]),
      .space_ok       (space_ok[s]),
      .start_address  (start_address[s]),
      .cfg_write      (cfg_write[s]),
      .cfg_index      (cfg_index),
      .cfg_wdata      (cfg_wdata),
      .cfg_rdata      (cfg_rdata[s])
    );

  end

  xfb_commit u_commit (
    .clk              (clk_group[0]),
    .rst_n            (core_reset_n),
    .stream_enable    (stream_enable),
    .triangle_written (triangle_written),
    .space_ok         (space_ok),
    .commit           (commit),
    .rollback         (rollback),
    .overflow         (overflow)
  );

  xfb_write_path #(.WRITE_COMBINE_ENTRIES(WRITE_COMBINE_ENTRIES)) u_write_path (
    .clk_group      (clk_group),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .address_load   (address_load),
    .start_address  (start_address),
    .awcache        (awcache),
    .awprot         (awprot),
    .awqos          (awqos),
    .drain_ready    (drain_ready),
    .drain_issue    (drain_issue),
    .drain_rvalid   (drain_rvalid),
    .drain_rdata    (drain_rdata),
    .response_error (response_error),
    .idle           (write_idle),
    .axi_awid       (axi_awid),
    .axi_awaddr     (axi_awaddr),
    .axi_awlen      (axi_awlen),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_wdata      (axi_wdata),
    .axi_wlast      (axi_wlast),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_bid        (axi_bid),
    .axi_bresp      (axi_bresp),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready)
  );

  assign axi_awcache = awcache;
  assign axi_awprot = awprot;
  assign axi_awqos = awqos;
  assign axi_awsize = 3'b101;
  assign axi_awburst = 2'b01;
  assign axi_awlock = 1'b0;
  assign axi_wstrb = '1;

  assign idle = tracker_idle & ~link_busy & (&splitter_idle) & (&ppb_idle) & write_idle;

  // scan chains are stitched by the layout flow
  assign scan_out = '0;

endmodule
