library (handoff_lane_ss) {
  delay_model                    : table_lookup;
  capacitive_load_unit (1,fF);
  time_unit                      : "1ps";
  voltage_unit                   : "1v";
  nom_voltage                    : 0.63;

  type ("data_in") {
    base_type : array;
    data_type : bit;
    bit_width : 4;
    bit_from : 3;
    bit_to : 0;
  }
  type ("data_out") {
    base_type : array;
    data_type : bit;
    bit_width : 4;
    bit_from : 3;
    bit_to : 0;
  }

  cell ("handoff_lane") {
    area : 93.312 
    is_macro_cell : true;
    pg_pin("VDD") {
      pg_type : primary_power;
      voltage_name : "VDD";
    }
    pg_pin("VSS") {
      pg_type : primary_ground;
      voltage_name : "VSS";
    }
    pin("clk") {
      direction : input;
      capacitance : 0.5;
    }
    pin("valid") {
      direction : input;
      capacitance : 0.5;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("20.0");
        }
        fall_constraint(scalar) {
          values("20.0");
        }
      }
    }
    pin("ready") {
      direction : output;
      capacitance : 0.5;
    }
    bus("data_in") {
      bus_type : data_in;
      direction : input;
      pin("data_in[3]") {
        direction : input;
        capacitance : 0.5;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("20.0");
        }
        fall_constraint(scalar) {
          values("20.0");
        }
      }
      }
      pin("data_in[2]") {
        direction : input;
        capacitance : 0.5;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("20.0");
        }
        fall_constraint(scalar) {
          values("20.0");
        }
      }
      }
      pin("data_in[1]") {
        direction : input;
        capacitance : 0.5;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("20.0");
        }
        fall_constraint(scalar) {
          values("20.0");
        }
      }
      }
      pin("data_in[0]") {
        direction : input;
        capacitance : 0.5;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("20.0");
        }
        fall_constraint(scalar) {
          values("20.0");
        }
      }
      }
    }
    bus("data_out") {
      bus_type : data_out;
      direction : output;
      capacitance : 0.0;
    }
  }
}
