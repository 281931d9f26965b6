// Port trace of alkaid_wfq for the cycle-by-cycle comparison of two RTL versions
module wfq_port_trace (
  input logic         clk,
  input logic         rst_n,
  input logic         scan_en,
  input logic [7:0]   scan_in,
  input logic [7:0]   scan_out,
  input logic         in_valid,
  input logic         in_ready,
  input logic [127:0] in_hdr,
  input logic [7:0]   in_func,
  input logic [1:0]   in_class,
  input logic         in_free_valid,
  input logic [7:0]   in_free_func,
  input logic         eg_valid,
  input logic [127:0] eg_hdr,
  input logic [7:0]   eg_func,
  input logic [1:0]   eg_class,
  input logic         eg_err_corr,
  input logic         eg_err_drop,
  input logic [7:0]   eg_err_func,
  input logic [7:0]   cr_ph,
  input logic [11:0]  cr_pd,
  input logic [7:0]   cr_nph,
  input logic [11:0]  cr_npd,
  input logic [7:0]   cr_cplh,
  input logic [11:0]  cr_cpld
);

  string path;
  int file;
  int cycle;

  // One line a rising clock edge: the cycle, then every port but clk in the order of the header
  // line, as sampled before the edge. Without +port_trace nothing is written.
  initial begin
    file = 0;
    cycle = 0;
    if ($value$plusargs("port_trace=%s", path)) begin
      file = $fopen(path, "w");
      if (file == 0)
        $fatal(1, "port trace: cannot open %s", path);
      $fwrite(file, "cycle rst_n scan_en scan_in scan_out in_valid in_ready in_hdr in_func in_class");
      $fwrite(file, " in_free_valid in_free_func eg_valid eg_hdr eg_func eg_class eg_err_corr");
      $fwrite(file, " eg_err_drop eg_err_func cr_ph cr_pd cr_nph cr_npd cr_cplh cr_cpld\n");
    end
  end

  always @(posedge clk) begin
    if (file != 0) begin
      $fwrite(file, "%0d %h %h %h %h %h %h %h %h %h", cycle, $sampled(rst_n), $sampled(scan_en),
              $sampled(scan_in), $sampled(scan_out), $sampled(in_valid), $sampled(in_ready),
              $sampled(in_hdr), $sampled(in_func), $sampled(in_class));
      $fwrite(file, " %h %h %h %h %h %h %h", $sampled(in_free_valid), $sampled(in_free_func),
              $sampled(eg_valid), $sampled(eg_hdr), $sampled(eg_func), $sampled(eg_class),
              $sampled(eg_err_corr));
      $fwrite(file, " %h %h %h %h %h %h %h %h\n", $sampled(eg_err_drop), $sampled(eg_err_func),
              $sampled(cr_ph), $sampled(cr_pd), $sampled(cr_nph), $sampled(cr_npd),
              $sampled(cr_cplh), $sampled(cr_cpld));
    end
    cycle++;
  end

  final begin
    if (file != 0)
      $fclose(file);
  end

endmodule

bind alkaid_wfq wfq_port_trace port_trace (
  .clk(clk),
  .rst_n(rst_n),
  .scan_en(scan_en),
  .scan_in(scan_in),
  .scan_out(scan_out),
  .in_valid(in_valid),
  .in_ready(in_ready),
  .in_hdr(in_hdr),
  .in_func(in_func),
  .in_class(in_class),
  .in_free_valid(in_free_valid),
  .in_free_func(in_free_func),
  .eg_valid(eg_valid),
  .eg_hdr(eg_hdr),
  .eg_func(eg_func),
  .eg_class(eg_class),
  .eg_err_corr(eg_err_corr),
  .eg_err_drop(eg_err_drop),
  .eg_err_func(eg_err_func),
  .cr_ph(cr_ph),
  .cr_pd(cr_pd),
  .cr_nph(cr_nph),
  .cr_npd(cr_npd),
  .cr_cplh(cr_cplh),
  .cr_cpld(cr_cpld)
);
