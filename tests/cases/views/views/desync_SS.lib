library (desync_SS) {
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
          values("200.0, 205.0");
        }
        cell_fall (tree) {
          values("208.0, 213.0");
        }
      }
      timing () {
        timing_type : max_clock_tree_path ;
        timing_sense : positive_unate ;
        cell_rise (tree) {
          values("240.0, 245.0");
        }
        cell_fall (tree) {
          values("248.0, 253.0");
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
          values("100.0, 105.0");
        }
        cell_fall (tree) {
          values("108.0, 113.0");
        }
      }
      timing () {
        timing_type : max_clock_tree_path ;
        timing_sense : positive_unate ;
        cell_rise (tree) {
          values("110.0, 115.0");
        }
        cell_fall (tree) {
          values("118.0, 123.0");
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
          values("150.0");
        }
        fall_constraint (scalar) {
          values("148.0");
        }
      }
      timing () {
        timing_type : setup_rising ;
        related_pin : "clk" ;
        rise_constraint (scalar) {
          values("-60.0");
        }
        fall_constraint (scalar) {
          values("-58.0");
        }
      }
    }
    pin ("lane_valid") {
      direction : output ;
      timing () {
        timing_type : rising_edge ;
        related_pin : "clk" ;
        cell_rise (scalar) {
          values("380.0");
        }
        cell_fall (scalar) {
          values("376.0");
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
          values("120.0");
        }
        fall_constraint (scalar) {
          values("118.0");
        }
      }
      timing () {
        timing_type : setup_rising ;
        related_pin : "pclk" ;
        rise_constraint (scalar) {
          values("-40.0");
        }
        fall_constraint (scalar) {
          values("-38.0");
        }
      }
    }
    pin ("pready") {
      direction : output ;
      timing () {
        timing_type : rising_edge ;
        related_pin : "pclk" ;
        cell_rise (scalar) {
          values("300.0");
        }
        cell_fall (scalar) {
          values("296.0");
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
