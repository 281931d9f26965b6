library (unit_count_cells) {
  cell (INVx1_ASAP7_75t_L) {
    pin (A) { direction : input; }
    pin (Y) { direction : output; function : "!A"; }
  }
  cell (AND2x2_ASAP7_75t_L) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; function : "(A * B)"; }
  }
  cell (AND3x1_ASAP7_75t_L) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (C) { direction : input; }
    pin (Y) { direction : output; function : "(A * B * C)"; }
  }
  cell (OR2x2_ASAP7_75t_L) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; function : "(A + B)"; }
  }
  cell (TIELOx1_ASAP7_75t_L) {
    pin (L) { direction : output; function : "0"; }
  }
  cell (DFFHQNx1_ASAP7_75t_L) {
    ff (IQN, IQNN) { clocked_on : "CLK"; next_state : "!D"; }
    pin (CLK) { direction : input; clock : true; }
    pin (D) { direction : input; }
    pin (QN) { direction : output; function : "IQN"; }
  }
  cell (ICGx1_ASAP7_75t_R) {
    clock_gating_integrated_cell : "latch_posedge_precontrol";
    pin (CLK) { direction : input; clock : true; clock_gate_clock_pin : true; }
    pin (ENA) { direction : input; clock_gate_enable_pin : true; }
    pin (SE) { direction : input; clock_gate_test_pin : true; }
    pin (GCLK) { direction : output; clock_gate_out_pin : true; }
  }
}
