library (block_FF) {
  time_unit                      : "1ps";
  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("2.88000,  5.76000");
  }
  cell ("block") {
    pin("core_clk") {
      direction : input;
      clock : true;
    }
    pin("tck") {
      direction : input;
      clock : true;
    }
    pin("data_in") {
      direction : input;
      capacitance : 1.0000;
      timing() {
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("20.00000");
        }
        fall_constraint(scalar) {
          values("22.00000");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-100.00000");
        }
        fall_constraint(scalar) {
          values("-90.00000");
        }
      }
    }
    pin("tdi") {
      direction : input;
      capacitance : 1.0000;
      timing() {
        related_pin : "tck";
        timing_type : setup_falling;
        rise_constraint(scalar) {
          values("40.00000");
        }
      }
    }
    pin("bus_in") {
      direction : input;
      capacitance : 1.0000;
    }
    pin("data_out") {
      direction : output;
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("2.88000,  5.76000");
          values("300.00000,310.00000");
        }
      }
    }
  }
}
