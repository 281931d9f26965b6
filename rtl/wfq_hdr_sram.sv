// Header store bank, one fakeram_256x128 with read data one cycle after the read.
module wfq_hdr_sram (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         read_en,
  input  logic         write_en,
  input  logic [7:0]   addr,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic         access;
  logic         bank_clk;

  // The macro draws its clock energy at every edge, so it sees an edge only in an access cycle.
  // Its chip enable is the gate's enable, sampled at the same edge.
  assign access = read_en || write_en;

  wfq_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (access),
    .test_enable(scan_en),
    .gated_clk  (bank_clk)
  );

  fakeram_256x128 u_ram (
    .clk     (bank_clk),
    .ce_in   (access),
    .we_in   (write_en),
    .addr_in (addr),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
