library (views_case_slow) {
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  time_unit : "1ps";
  voltage_unit : "1V";
  nom_voltage : 0.63;

  lu_table_template(template_1) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,40");
    index_2("0,40");
  }
  lu_table_template(template_2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40");
    index_2("1,21");
  }
  lu_table_template(template_3) {
    variable_1 : related_pin_transition;
    index_1("0,40");
  }
  type ("data_in") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  type ("data_out") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }

  cell ("views_case") {
    area : 100.000;
    is_macro_cell : true;
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 2.0000;
      timing() {
        related_pin : "clk";
        timing_type : min_pulse_width;
        rise_constraint(template_3) {
 values("50.00,52.00");
        }
        fall_constraint(template_3) {
 values("60.00,62.00");
        }
      }
    }
    pin("ready_in") {
      direction : input;
      capacitance : 1.0000;
    }
    bus("data_in") {
      bus_type : data_in;
      direction : input;
      capacitance : 0.0000;
    pin("data_in[0]") {
      direction : input;
      capacitance : 1.5000;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_1) {
 values("30.00,27.00",\
 "32.00,29.00");
        }
        fall_constraint(template_1) {
 values("31.00,28.00",\
 "33.00,30.00");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_1) {
 values("10.00,14.00",\
 "8.00,12.00");
        }
        fall_constraint(template_1) {
 values("12.00,16.00",\
 "10.00,14.00");
        }
      }
    }
    pin("data_in[1]") {
      direction : input;
      capacitance : 1.5000;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_1) {
 values("29.00,26.00",\
 "31.00,28.00");
        }
        fall_constraint(template_1) {
 values("30.00,27.00",\
 "32.00,29.00");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_1) {
 values("11.00,15.00",\
 "9.00,13.00");
        }
        fall_constraint(template_1) {
 values("13.00,17.00",\
 "11.00,15.00");
        }
      }
    }
    }
    bus("data_out") {
      bus_type : data_out;
      direction : output;
      capacitance : 0.0000;
    pin("data_out[0]") {
      direction : output;
      capacitance : 1.0000;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_2) {
 values("690.00,730.00",\
 "698.00,738.00");
        }
        cell_fall(template_2) {
 values("692.00,728.00",\
 "700.00,736.00");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_2) {
 values("700.00,740.00",\
 "708.00,748.00");
        }
        cell_fall(template_2) {
 values("702.00,738.00",\
 "710.00,746.00");
        }
      }
    }
    pin("data_out[1]") {
      direction : output;
      capacitance : 1.0000;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_2) {
 values("760.00,800.00",\
 "768.00,808.00");
        }
        cell_fall(template_2) {
 values("762.00,798.00",\
 "770.00,806.00");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_2) {
 values("770.00,810.00",\
 "778.00,818.00");
        }
        cell_fall(template_2) {
 values("772.00,808.00",\
 "780.00,816.00");
        }
      }
    }
    }
  }

}
