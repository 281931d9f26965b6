// Header store bank, one fakeram_256x128 with read data one cycle after the read.
module wfq_hdr_sram (
  input  logic         clk,
  input  logic         read_en,
  input  logic         write_en,
  input  logic [7:0]   addr,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  fakeram_256x128 u_ram (
    .clk     (clk),
    .ce_in   (read_en || write_en),
    .we_in   (write_en),
    .addr_in (addr),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
