library (desync_FF) {
  delay_model : table_lookup ;
  time_unit : "1ps" ;
  capacitive_load_unit (1, fF) ;
  voltage_unit : "1V" ;
  current_unit : "1mA" ;
  pulling_resistance_unit : "1kohm" ;
  input_threshold_pct_rise : 50 ;
  input_threshold_pct_fall : 50 ;
  output_threshold_pct_rise : 50 ;
  output_threshold_pct_fall : 50 ;
  slew_lower_threshold_pct_rise : 10 ;
  slew_lower_threshold_pct_fall : 10 ;
  slew_upper_threshold_pct_rise : 90 ;
  slew_upper_threshold_pct_fall : 90 ;
  lu_table_template (tree) {
    variable_1 : input_net_transition ;
    index_1 ("0, 100") ;
  }
  cell ("desync") {
    area : 4800 ;
    is_macro_cell : true ;
    pin ("clk") {
      direction : input ;
      clock : true ;
      capacitance : 3.0 ;
      timing () {
        timing_type : min_clock_tree_path ;
        timing_sense : positive_unate ;
        cell_rise (tree) {
          values("120.0, 125.0");
        }
        cell_fall (tree) {
          values("128.0, 133.0");
        }
      }
      timing () {
        timing_type : max_clock_tree_path ;
        timing_sense : positive_unate ;
        cell_rise (tree) {
          values("150.0, 155.0");
        }
        cell_fall (tree) {
          values("158.0, 163.0");
        }
      }
    }
    pin ("pclk") {
      direction : input ;
      clock : true ;
      capacitance : 3.0 ;
      timing () {
        timing_type : min_clock_tree_path ;
        timing_sense : positive_unate ;
        cell_rise (tree) {
          values("60.0, 65.0");
        }
        cell_fall (tree) {
          values("68.0, 73.0");
        }
      }
      timing () {
        timing_type : max_clock_tree_path ;
        timing_sense : positive_unate ;
        cell_rise (tree) {
          values("68.0, 73.0");
        }
        cell_fall (tree) {
          values("76.0, 81.0");
        }
      }
    }
    pin ("odu4_valid") {
      direction : input ;
      capacitance : 0.8 ;
      timing () {
        timing_type : hold_rising ;
        related_pin : "clk" ;
        rise_constraint (scalar) {
          values("100.0");
        }
        fall_constraint (scalar) {
          values("98.0");
        }
      }
      timing () {
        timing_type : setup_rising ;
        related_pin : "clk" ;
        rise_constraint (scalar) {
          values("-40.0");
        }
        fall_constraint (scalar) {
          values("-38.0");
        }
      }
    }
    pin ("lane_valid") {
      direction : output ;
      timing () {
        timing_type : rising_edge ;
        related_pin : "clk" ;
        cell_rise (scalar) {
          values("230.0");
        }
        cell_fall (scalar) {
          values("226.0");
        }
        rise_transition (scalar) {
          values("20.0");
        }
        fall_transition (scalar) {
          values("18.0");
        }
      }
    }
    pin ("psel") {
      direction : input ;
      capacitance : 0.8 ;
      timing () {
        timing_type : hold_rising ;
        related_pin : "pclk" ;
        rise_constraint (scalar) {
          values("80.0");
        }
        fall_constraint (scalar) {
          values("78.0");
        }
      }
      timing () {
        timing_type : setup_rising ;
        related_pin : "pclk" ;
        rise_constraint (scalar) {
          values("-25.0");
        }
        fall_constraint (scalar) {
          values("-23.0");
        }
      }
    }
    pin ("pready") {
      direction : output ;
      timing () {
        timing_type : rising_edge ;
        related_pin : "pclk" ;
        cell_rise (scalar) {
          values("180.0");
        }
        cell_fall (scalar) {
          values("176.0");
        }
        rise_transition (scalar) {
          values("20.0");
        }
        fall_transition (scalar) {
          values("18.0");
        }
      }
    }
  }
}
