library (mxu_cluster_SS) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template(check_2x2) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,40");
    index_2("0,40");
  }
  lu_table_template(delay_2x2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40");
    index_2("4,14");
  }
  type ("act_data") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell ("mxu_cluster") {
    this line is not Liberty
    is_macro_cell : true;
    timing_model_type : extracted;
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 1.2;
    }
    pin("apb_clk") {
      direction : input;
      clock : true;
      capacitance : 0.8;
    }
    bus("act_data") {
      bus_type : act_data;
      direction : input;
      pin("act_data[0]") {
        direction : input;
        capacitance : 1.0;
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(check_2x2) {
 values("-120.0,-115.0",\
 "-125.0,-120.0");
          }
          fall_constraint(check_2x2) {
 values("-118.5,-113.5",\
 "-123.5,-118.5");
          }
        }
        timing() {
          related_pin : "clk";
          timing_type : hold_rising;
          rise_constraint(check_2x2) {
 values("150.0,145.0",\
 "155.0,150.0");
          }
          fall_constraint(check_2x2) {
 values("148.0,143.0",\
 "153.0,148.0");
          }
        }
      }
      pin("act_data[1]") {
        direction : input;
        capacitance : 1.0;
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(check_2x2) {
 values("-110.0,-105.0",\
 "-115.0,-110.0");
          }
          fall_constraint(check_2x2) {
 values("-112.0,-107.0",\
 "-117.0,-112.0");
          }
        }
        timing() {
          related_pin : "clk";
          timing_type : hold_rising;
          rise_constraint(check_2x2) {
 values("152.5,147.5",\
 "157.5,152.5");
          }
          fall_constraint(check_2x2) {
 values("151.0,146.0",\
 "156.0,151.0");
          }
        }
      }
    }
    pin("act_valid") {
      direction : input;
      capacitance : 1.1;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(check_2x2) {
 values("-130.0,-125.0",\
 "-135.0,-130.0");
        }
        fall_constraint(check_2x2) {
 values("-131.0,-126.0",\
 "-136.0,-131.0");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(check_2x2) {
 values("149.0,144.0",\
 "154.0,149.0");
        }
        fall_constraint(check_2x2) {
 values("147.0,142.0",\
 "152.0,147.0");
        }
      }
    }
    pin("apb_psel") {
      direction : input;
      capacitance : 0.9;
      timing() {
        related_pin : "apb_clk";
        timing_type : setup_rising;
        rise_constraint(check_2x2) {
 values("400.0,405.0",\
 "395.0,400.0");
        }
        fall_constraint(check_2x2) {
 values("398.0,403.0",\
 "393.0,398.0");
        }
      }
      timing() {
        related_pin : "apb_clk";
        timing_type : hold_rising;
        rise_constraint(check_2x2) {
 values("55.0,50.0",\
 "60.0,55.0");
        }
        fall_constraint(check_2x2) {
 values("54.0,49.0",\
 "59.0,54.0");
        }
      }
    }
    pin("res_valid") {
      direction : output;
      capacitance : 4.0;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(delay_2x2) {
 values("700.0,780.0",\
 "720.0,800.0");
        }
        cell_fall(delay_2x2) {
 values("690.0,770.0",\
 "710.0,790.0");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(delay_2x2) {
 values("800.0,900.0",\
 "820.0,920.0");
        }
        cell_fall(delay_2x2) {
 values("790.0,880.0",\
 "810.0,900.0");
        }
      }
    }
  }
}
