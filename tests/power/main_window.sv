bind alkaid_wfq_tb power_window dump (.clk(clk), .window_on(window_on));
