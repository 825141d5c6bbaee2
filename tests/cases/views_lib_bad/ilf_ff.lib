library (ilf_ff) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  voltage_unit : "1V";
  nom_process : 1.0;
  nom_temperature : 0;
  nom_voltage : 0.77;
  cell ("ilf") {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 2.6;
    }
    pin("ring_clk") {
      direction : input;
      capacitance : 2.6;
    }
    pin("in_valid") {
      direction : input;
      capacitance : 0.6;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-80.0");
        }
        fall_constraint(scalar) {
          values("-82.0");
        }
      }
    }
    pin("in_ready") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("540.0");
        }
        cell_fall(scalar) {
          values("536.0");
        }
        rise_transition(scalar) {
          values("20.0");
        }
        fall_transition(scalar) {
          values("20.0");
        }
      }
    }
  }
}
