library (jialing_hdr_slow) {
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  type (pix_in_data) {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell ("jialing_hdr") {
    area : 87.09;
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
      clock : true;
      capacitance : 4.4;
    }
    pin("ctrl_clk") {
      direction : input;
      capacitance : 1.2;
    }
    pin("pix_out_valid") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
      }
    }
    bus("pix_in_data") {
      bus_type : pix_in_data;
      direction : input;
    pin("pix_in_data[1]") {
      direction : input;
      capacitance : 0.6;
    }
    pin("pix_in_data[0]") {
      direction : input;
      capacitance : 0.6;
    }
    }
  }
}
