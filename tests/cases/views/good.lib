/* Liberty for the view check tests: every port of ports.v */
library (kedge_part_SS) {
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  time_unit : "1ps";
  voltage_unit : "1v";
  nom_temperature : 100.0;
  nom_voltage : 0.63;
  voltage_map (VSS, 0);
  voltage_map (VDD, 0.63);

  type ("head_valid") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  type ("in_dest") {
    base_type : array;
    data_type : bit;
    bit_width : 4;
    bit_from : 3;
    bit_to : 0;
  }

  cell ("kedge_part") {
    area : 50.000
    is_macro_cell : true;
    pg_pin("VSS") {
      voltage_name : VSS;
      pg_type : primary_ground;
    }
    pg_pin("VDD") {
      voltage_name : VDD;
      pg_type : primary_power;
    }
    pin("core_clk") {
      direction : input;
      clock : true;
      capacitance : 0.5210;
    }
    pin("in_valid") {
      direction : input;
      capacitance : 0.6120;
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("32.50000");
        }
        fall_constraint(scalar) {
          values("30.10000");
        }
      }
    }
    pin("out_valid") {
      direction : output;
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("61.20000");
        }
        cell_fall(scalar) {
          values("58.70000");
        }
      }
    }
    bus("head_valid") {
      bus_type : head_valid;
      direction : output;
    }
    bus("in_dest") {
      bus_type : in_dest;
      direction : input;
      capacitance : 0.0000;
    pin("in_dest[3]") {
      direction : input;
      capacitance : 0.5800;
    }
    pin("in_dest[0]") {
      direction : input;
      capacitance : 0.5700;
    }
    }
  }

}
