/* Model of the small slice without clock tree path arcs on clk */
library (plr_slice) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  voltage_unit : "1v";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;

  cell ("plr_slice") {
    area : 10.0;
    is_macro_cell : true;
    pin ("clk") {
      direction : input;
      clock : true;
      capacitance : 1.0;
    }
    pin ("job_valid") {
      direction : input;
      capacitance : 0.5;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("20.0"); }
        fall_constraint (scalar) { values ("20.0"); }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("10.0"); }
        fall_constraint (scalar) { values ("10.0"); }
      }
    }
    pin ("stat_idle") {
      direction : output;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("60.0"); }
        cell_fall (scalar) { values ("60.0"); }
        rise_transition (scalar) { values ("15.0"); }
        fall_transition (scalar) { values ("15.0"); }
      }
    }
  }
}
