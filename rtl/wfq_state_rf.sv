// Function-state register file, one fakeregfile_64x64 with one read and one write port on clk.
module wfq_state_rf (
  input  logic        clk,
  input  logic        read_en,
  input  logic [5:0]  read_addr,
  output logic [63:0] read_data,
  input  logic        write_en,
  input  logic [5:0]  write_addr,
  input  logic [63:0] write_data
);

  // The code covers the whole word, so the bit mask stays on.
  fakeregfile_64x64 u_regfile (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (read_en),
    .wen_in    (write_en),
    .raddr_in  (read_addr),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (read_data)
  );

endmodule
