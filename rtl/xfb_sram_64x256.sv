module xfb_sram_64x256
  import xfb_pkg::*;
#(
  parameter int BIST_ID = 0
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,
  input  logic           chip_enable,
  input  logic           write_enable,
  input  logic [5:0]     address,
  input  logic [255:0]   write_data,
  output logic [255:0]   read_data,
  input  bist_command_t  bist_command,
  output logic           bist_fail
);

  logic           macro_clk;
  logic           macro_chip_enable;
  logic           macro_write_enable;
  logic [5:0]     macro_address;
  logic [255:0]   macro_write_data;

  xfb_mbist_collar #(
    .BIST_ID (BIST_ID),
    .WORDS   (64),
    .BITS    (256)
  ) u_collar (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .bist_command       (bist_command),
    .chip_enable        (chip_enable),
    .write_enable       (write_enable),
    .address            (address),
    .write_data         (write_data),
    .macro_clk          (macro_clk),
    .macro_chip_enable  (macro_chip_enable),
    .macro_write_enable (macro_write_enable),
    .macro_address      (macro_address),
    .macro_write_data   (macro_write_data),
    .macro_read_data    (read_data),
    .bist_fail          (bist_fail)
  );

  fakeram7_64x256 u_macro (
    .clk     (macro_clk),
    .ce_in   (macro_chip_enable),
    .we_in   (macro_write_enable),
    .addr_in (macro_address),
    .wd_in   (macro_write_data),
    .rd_out  (read_data)
  );

endmodule
