// Material list memory wrapper

module csl_list_ram
  import csl_pkg::*;
(
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [4:0]  address,
  input  logic [LIST_BITS-1:0] write_data,
  output logic [LIST_BITS-1:0] read_data
);

  fakeram_32x46 u_macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
