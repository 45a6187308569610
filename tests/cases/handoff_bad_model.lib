library (kenora_chip_bad) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1v";
  current_unit : "1uA";
  pulling_resistance_unit : "1kohm";
  capacitive_load_unit (1,pF);
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 20;
  slew_lower_threshold_pct_fall : 20;
  slew_upper_threshold_pct_rise : 80;
  slew_upper_threshold_pct_fall : 80;
  nom_process : 1.0;
  nom_temperature : 125.0;
  nom_voltage : 1.08;
  type (bus4) { base_type : array; data_type : bit; bit_width : 4; bit_from : 3; bit_to : 0; }
  type (bus8) { base_type : array; data_type : bit; bit_width : 8; bit_from : 7; bit_to : 0; }
  type (bus2) { base_type : array; data_type : bit; bit_width : 2; bit_from : 1; bit_to : 0; }

  cell (kenora_chip) {
    is_macro_cell : true;
    pin (a_clk) { direction : input; clock : true; capacitance : 0.244; }
    pin (core_clk) { direction : input; clock : true; capacitance : 0.244; }
    pin (a_rx) {
      direction : input;
      capacitance : 0.244;
      timing () {
        related_pin : "a_clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("0.500"); }
        fall_constraint (scalar) { values ("0.500"); }
      }
    }
    pin (a_tx) {
      direction : output;
      timing () {
        related_pin : "a_clk";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("1.000"); }
        cell_fall (scalar) { values ("1.000"); }
        rise_transition (scalar) { values ("0.500"); }
        fall_transition (scalar) { values ("0.500"); }
      }
    }
    pin (b_rx) { direction : input; }
    pin (rst_n) { direction : input; }
    pin (test_mode) { direction : input; }
    pin (scan_en) { direction : input; }
    pin (bist_en) { direction : input; }
    pin (a_tx_en) { direction : output; }
    pin (b_clk) { direction : output; }
    pin (b_tx) { direction : output; }
    pin (b_tx_en) { direction : output; }
    pin (bist_done) { direction : output; }
    pin (bist_fail) { direction : output; }
    pin (line_lock) { direction : output; }
    pin (tdm_bclk) { direction : output; }
    pin (tdm_fsync) { direction : output; }
    pin (IOVDD) { direction : input; }
    pin (IOVSS) { direction : input; }
    pin (VDD) { direction : input; }
    pin (VSS) { direction : input; }
    bus (pdm_clk) { bus_type : bus4; direction : output; }
    bus (pdm_data) { bus_type : bus8; direction : input; }
    bus (tdm_din) { bus_type : bus2; direction : input; }
    bus (tdm_dout) { bus_type : bus2; direction : output; }
  }
}
