/* Hand-off check case: clk is no clock, reg_ack has no arc, and reg_addr has a bit too many */
library (ats_checker_shift_ff) {
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  nom_process : 1.0;
  nom_temperature : 0.0;
  nom_voltage : 0.77;
  type ("reg_addr") {
    base_type : array;
    data_type : bit;
    bit_width : 3;
    bit_from : 2;
    bit_to : 0;
  }
  cell ("ats_checker") {
    pin("clk") {
      direction : input;
      capacitance : 7.5;
    }
    pin("reg_ack") {
      direction : output;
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
