library (handoff_bad_SS) {
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  time_unit : "1ps";
  lu_table_template(check_template) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,20");
    index_2("0,20");
  }
  lu_table_template(delay_template) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20");
    index_2("1,9");
  }
  cell ("handoff_bad") {
    pin("clk") {
      direction : input;
      clock : true;
    }
    pin("data_in") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(check_template) {
          values("30.5,33", "29,31");
        }
        fall_constraint(check_template) {
          values("28,30", "27,29");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(check_template) {
          values("10,9", "12,11");
        }
        fall_constraint(check_template) {
          values("8,7", "9,8");
        }
      }
    }
    /* The late arc is the block's own scaled by 1.2. */
    pin("data_out") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(delay_template) {
          values("47,55", "50,58");
        }
        cell_fall(delay_template) {
          values("48,56", "51,59");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(delay_template) {
          values("68.4,78", "72,81.6");
        }
        cell_fall(delay_template) {
          values("67.2,76.8", "70.8,80.4");
        }
      }
    }
  }
}
