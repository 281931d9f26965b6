bind alkaid_wfq_tb power_window dump (.window_on(window_on));
