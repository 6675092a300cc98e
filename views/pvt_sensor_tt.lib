/* Timing model of the pvt_sensor macro, typical corner */
library (pvt_sensor_tt) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1uA";
  leakage_power_unit : "1uW";
  pulling_resistance_unit : "1kohm";
  capacitive_load_unit (1, pf);
  nom_process : 1;
  nom_temperature : 25;
  nom_voltage : 0.7;
  operating_conditions (PVT_0P7V_25C) {
    process : 1;
    temperature : 25;
    voltage : 0.7;
  }
  default_operating_conditions : PVT_0P7V_25C;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  slew_derate_from_library : 1;
  default_max_transition : 0.320;
  default_fanout_load : 1;

  type (pvt_sensor_select) {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
    downto : true;
  }

  type (pvt_sensor_code) {
    base_type : array;
    data_type : bit;
    bit_width : 12;
    bit_from : 11;
    bit_to : 0;
    downto : true;
  }

  cell (pvt_sensor) {
    area : 432;
    interface_timing : true;
    dont_touch : true;

    /* Reference clock */
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 0.002;
      min_pulse_width_high : 4.0;
      min_pulse_width_low : 4.0;
    }

    /* Controls, sampled on the rising edge */
    pin (enable) {
      direction : input;
      capacitance : 0.001;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("2.0");
        }
        fall_constraint (scalar) {
          values ("2.0");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("1.0");
        }
        fall_constraint (scalar) {
          values ("1.0");
        }
      }
    }

    bus (select) {
      bus_type : pvt_sensor_select;
      direction : input;
      capacitance : 0.001;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("2.0");
        }
        fall_constraint (scalar) {
          values ("2.0");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("1.0");
        }
        fall_constraint (scalar) {
          values ("1.0");
        }
      }
    }

    /* Conversion result, launched 3 ns after the rising edge */
    bus (code) {
      bus_type : pvt_sensor_code;
      direction : output;
      max_capacitance : 0.050;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (scalar) {
          values ("3.0");
        }
        cell_fall (scalar) {
          values ("3.0");
        }
        rise_transition (scalar) {
          values ("0.050");
        }
        fall_transition (scalar) {
          values ("0.050");
        }
      }
    }

    pin (valid) {
      direction : output;
      max_capacitance : 0.050;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (scalar) {
          values ("3.0");
        }
        cell_fall (scalar) {
          values ("3.0");
        }
        rise_transition (scalar) {
          values ("0.050");
        }
        fall_transition (scalar) {
          values ("0.050");
        }
      }
    }
  }
}
