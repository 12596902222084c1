/* Droop and thermal sensor, TT corner (0.70 V, 25 C)
   Written from the requirement figures, not characterized, so every value here is an estimate:
   data valid 1.2 ns after the rising edge of clk and changing no earlier than 0 ns after it,
   0.3 ns setup and 0 ns hold on enable and trim, 0.4 mW at a 100 MHz clk.
   The requirement gives one figure for each, and it is used at every corner.
   The earliest change of data is a second rising_edge arc of 0 ns beside the 1.2 ns arc.
   A timer takes the latest of parallel arcs for setup and the earliest for hold. The arcs
   differ in sdf_cond only because OpenSTA merges rising_edge arcs that have no condition. */
library (droop_thermal_sensor_tt) {
  technology (cmos);
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1mA";
  leakage_power_unit : "1uW";
  pulling_resistance_unit : "1kohm";
  capacitive_load_unit (1, pf);
  nom_process : 1;
  nom_temperature : 25;
  nom_voltage : 0.70;
  operating_conditions (PVT_0P7V_25C) {
    process : 1;
    temperature : 25;
    voltage : 0.70;
    tree_type : balanced_tree;
  }
  default_operating_conditions : PVT_0P7V_25C;
  default_cell_leakage_power : 0;
  default_fanout_load : 1;
  default_inout_pin_cap : 0.0;
  default_input_pin_cap : 0.0;
  default_output_pin_cap : 0.0;
  default_max_transition : 0.32;
  slew_derate_from_library : 1.0;
  slew_lower_threshold_pct_fall : 10.0;
  slew_upper_threshold_pct_fall : 90.0;
  input_threshold_pct_fall : 50.0;
  output_threshold_pct_fall : 50.0;
  slew_lower_threshold_pct_rise : 10.0;
  slew_upper_threshold_pct_rise : 90.0;
  input_threshold_pct_rise : 50.0;
  output_threshold_pct_rise : 50.0;

  lu_table_template (sensor_delay) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("0.01, 0.32");
    index_2 ("0.0005, 0.02");
  }
  lu_table_template (sensor_slew) {
    variable_1 : total_output_net_capacitance;
    index_1 ("0.0005, 0.02");
  }
  lu_table_template (sensor_constraint) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1 ("0.01, 0.32");
    index_2 ("0.01, 0.32");
  }
  type (sensor_trim) {
    base_type : array;
    data_type : bit;
    bit_width : 8;
    bit_from : 7;
    bit_to : 0;
    downto : true;
  }
  type (sensor_data) {
    base_type : array;
    data_type : bit;
    bit_width : 16;
    bit_from : 15;
    bit_to : 0;
    downto : true;
  }

  cell (droop_thermal_sensor) {
    area : 160.0;
    interface_timing : true;
    dont_use : true;
    dont_touch : true;
    /* 0.4 mW in all, drawn at any sample rate, so it is all given as leakage */
    cell_leakage_power : 400.0;

    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 0.002;
      max_transition : 0.32;
    }

    pin (enable) {
      direction : input;
      capacitance : 0.001;
      max_transition : 0.32;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (sensor_constraint) {
          values ("0.3, 0.3", "0.3, 0.3");
        }
        fall_constraint (sensor_constraint) {
          values ("0.3, 0.3", "0.3, 0.3");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (sensor_constraint) {
          values ("0.0, 0.0", "0.0, 0.0");
        }
        fall_constraint (sensor_constraint) {
          values ("0.0, 0.0", "0.0, 0.0");
        }
      }
    }

    bus (trim) {
      bus_type : sensor_trim;
      direction : input;
      capacitance : 0.001;
      max_transition : 0.32;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (sensor_constraint) {
          values ("0.3, 0.3", "0.3, 0.3");
        }
        fall_constraint (sensor_constraint) {
          values ("0.3, 0.3", "0.3, 0.3");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (sensor_constraint) {
          values ("0.0, 0.0", "0.0, 0.0");
        }
        fall_constraint (sensor_constraint) {
          values ("0.0, 0.0", "0.0, 0.0");
        }
      }
    }

    bus (data) {
      bus_type : sensor_data;
      direction : output;
      max_capacitance : 0.02;
      /* latest change */
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        sdf_cond : "latest";
        cell_rise (sensor_delay) {
          values ("1.2, 1.2", "1.2, 1.2");
        }
        rise_transition (sensor_slew) {
          values ("0.02, 0.16");
        }
        cell_fall (sensor_delay) {
          values ("1.2, 1.2", "1.2, 1.2");
        }
        fall_transition (sensor_slew) {
          values ("0.02, 0.16");
        }
      }
      /* earliest change */
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        sdf_cond : "earliest";
        cell_rise (sensor_delay) {
          values ("0.0, 0.0", "0.0, 0.0");
        }
        rise_transition (sensor_slew) {
          values ("0.02, 0.16");
        }
        cell_fall (sensor_delay) {
          values ("0.0, 0.0", "0.0, 0.0");
        }
        fall_transition (sensor_slew) {
          values ("0.02, 0.16");
        }
      }
    }
  }
}
