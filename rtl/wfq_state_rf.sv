// Function-state register file, one fakeregfile_64x64 with one read and one write port on clk.
module wfq_state_rf (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read_en,
  input  logic [5:0]  read_addr,
  output logic [63:0] read_data,
  input  logic        write_en,
  input  logic [5:0]  write_addr,
  input  logic [63:0] write_data
);

  logic read_clk;
  logic write_clk;

  // each port clocked only when it is used
  wfq_clock_gate u_read_gate (
    .clk        (clk),
    .enable     (read_en),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  wfq_clock_gate u_write_gate (
    .clk        (clk),
    .enable     (write_en),
    .test_enable(scan_en),
    .gated_clk  (write_clk)
  );

  // The code covers the whole word, so the bit mask stays on.
  fakeregfile_64x64 u_regfile (
    .rclk      (read_clk),
    .wclk      (write_clk),
    .ren_in    (read_en),
    .wen_in    (write_en),
    .raddr_in  (read_addr),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (read_data)
  );

endmodule
