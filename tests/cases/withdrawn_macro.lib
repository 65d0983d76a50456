library (withdrawn_macro) {
  delay_model : table_lookup;
  time_unit : "1ns";
  capacitive_load_unit (1,pf);
  cell (RM_IHPSG13_1P_2048x64_c2_bm_bist) {
    area : 100.0;
    pin (A_CLK) {
      direction : input;
      clock : true;
      capacitance : 0.01;
    }
  }
}
