// Idle power: clock running after reset, with no traffic and no configuration write
module power_idle_tb;
  import wfq_tb_pkg::*;

  `include "wfq_tb_harness.svh"

  int idle_cycles;

  power_window dump (.clk(clk), .window_on(window_on));

  initial begin
    bench_start();
    if (!$value$plusargs("idle_cycles=%d", idle_cycles))
      idle_cycles = 1000;
    apply_reset(2);
    wait_ready();
    if (!in_ready)
      fail("in_ready did not rise after reset");

    // The window opens a few cycles after in_ready, when the initialization walk is over
    wait_cycles(16);
    start_window();
    wait_cycles(idle_cycles);
    void'(stop_window());
    if (egress_total != 0)
      fail($sformatf("%0d headers left an idle arbiter", egress_total));

    report_stranded();
    finish_run();
  end

endmodule
