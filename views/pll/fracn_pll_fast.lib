/* fracn_pll timing view, FF corner (0.77 V, 0 C). This is the analog
   team's PLL as an abstract, written by the project from the specified figures. */

library (fracn_pll_fast) {
  comment : "Output clock 1.000 ns with 12 ps period jitter, lock within 20 us, 4 mW on VDDA";
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  capacitive_load_unit (1,ff);
  voltage_map (VDDA, 0.77);
  voltage_map (VSSA, 0);
  nom_process : 1;
  nom_temperature : 0;
  nom_voltage : 0.77;
  default_max_transition : 320;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  slew_derate_from_library : 1;
  operating_conditions (PVT_0P77V_0C) {
    process : 1;
    temperature : 0;
    voltage : 0.77;
  }
  default_operating_conditions : PVT_0P77V_0C;
  type (cfg_bus) {
    base_type : array;
    data_type : bit;
    bit_width : 16;
    bit_from : 15;
    bit_to : 0;
    downto : true;
  }

  cell (fracn_pll) {
    area : 480;
    is_macro_cell : true;
    dont_touch : true;
    dont_use : true;
    pg_pin (VDDA) {
      voltage_name : VDDA;
      pg_type : primary_power;
    }
    pg_pin (VSSA) {
      voltage_name : VSSA;
      pg_type : primary_ground;
    }

    pin (ref_clk) {
      direction : input;
      clock : true;
      capacitance : 1.140;
      related_power_pin : VDDA;
      related_ground_pin : VSSA;
    }
    /* The divider's modulator samples enable and cfg on ref_clk. The check values
       are nominal, and the block bounds these pins with set_max_delay. */
    pin (enable) {
      direction : input;
      capacitance : 0.570;
      related_power_pin : VDDA;
      related_ground_pin : VSSA;
      timing () {
        related_pin : "ref_clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("35"); }
        fall_constraint (scalar) { values ("35"); }
      }
      timing () {
        related_pin : "ref_clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("10"); }
        fall_constraint (scalar) { values ("10"); }
      }
    }
    bus (cfg) {
      bus_type : cfg_bus;
      direction : input;
      capacitance : 0.570;
      related_power_pin : VDDA;
      related_ground_pin : VSSA;
      timing () {
        related_pin : "ref_clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("35"); }
        fall_constraint (scalar) { values ("35"); }
      }
      timing () {
        related_pin : "ref_clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("10"); }
        fall_constraint (scalar) { values ("10"); }
      }
    }

    /* Source of core_clk. It has no arcs because the clock is defined on this pin. */
    pin (clk_out) {
      direction : output;
      clock : true;
      max_capacitance : 40;
      related_power_pin : VDDA;
      related_ground_pin : VSSA;
    }

    /* Lock status, launched by the lock detector on ref_clk and asynchronous to
       every core clock, so it is synchronized where it is used */
    pin (locked) {
      direction : output;
      max_capacitance : 40;
      related_power_pin : VDDA;
      related_ground_pin : VSSA;
      timing () {
        related_pin : "ref_clk";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("90"); }
        cell_fall (scalar) { values ("90"); }
        rise_transition (scalar) { values ("25"); }
        fall_transition (scalar) { values ("25"); }
      }
    }
  }
}
