/* ==========================================================================
   views_budgets_late.lib : cluster model late on three stream ports
   ========================================================================== */
library (cluster_slow) {
  delay_model                    : table_lookup;
  time_unit                      : "1ps";
  capacitive_load_unit (1,fF);

  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("1.44000,  2.88000,  5.76000,  11.52000");
  }
  type ("s_axis_tdata") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }

  cell ("cluster") {
    area : 100.0
    is_macro_cell : true;
    pin("clk") {
      direction : input;
      clock : true;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("100.00000");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("150.00000");
        }
      }
    }
    pin("s_axis_tvalid") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("120.00000");
        }
        fall_constraint(scalar) {
          values("130.00000");
        }
      }
    }
    bus("s_axis_tdata") {
      bus_type : s_axis_tdata;
      direction : input;
    pin("s_axis_tdata[1]") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("490.00000");
        }
        fall_constraint(scalar) {
          values("540.00000");
        }
      }
    }
    pin("s_axis_tdata[0]") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("200.00000");
        }
        fall_constraint(scalar) {
          values("210.00000");
        }
      }
    }
    }
    pin("m_axis_tvalid") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("1.44000,  2.88000,  5.76000,  11.52000");
          values("790.00000,800.00000,820.00000,860.00000");
        }
        cell_fall(template_1) {
          index_1("1.44000,  2.88000,  5.76000,  11.52000");
          values("780.00000,790.00000,810.00000,850.00000");
        }
      }
    }
    pin("m_axis_tlast") {
      direction : output;
    }
    pin("m_axis_tready") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("90.00000");
        }
      }
    }
  }
}
