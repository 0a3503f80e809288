/* Hand-off check case: the shift view at TT holds the library of the func view, and the SS view's clock-to-output */
library (ats_checker_func_tt) {
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  nom_process : 1.0;
  nom_temperature : 25.0;
  nom_voltage : 0.70;
  type ("reg_addr") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell ("ats_checker") {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 7.5;
      timing() {
        related_pin : "clk";
        timing_type : min_pulse_width;
        rise_constraint(scalar) {
          values("103.0");
        }
        fall_constraint(scalar) {
          values("127.0");
        }
      }
    }
    pin("reg_ack") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("453.0");
        }
        cell_fall(scalar) {
          values("460.0");
        }
      }
    }
    pin("scan_en") {
      direction : input;
      capacitance : 0.6;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("95.0");
        }
        fall_constraint(scalar) {
          values("98.0");
        }
      }
    }
    bus("reg_addr") {
      bus_type : reg_addr;
      direction : input;
      pin("reg_addr[1]") {
        direction : input;
        capacitance : 0.6;
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("120.0");
          }
          fall_constraint(scalar) {
            values("140.0");
          }
        }
      }
      pin("reg_addr[0]") {
        direction : input;
        capacitance : 0.6;
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("118.0");
          }
          fall_constraint(scalar) {
            values("141.0");
          }
        }
      }
    }
  }
}
