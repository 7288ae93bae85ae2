/* tile_monitor black box, FF corner: timing at the pins only, no internal paths */
library (tile_monitor_fast) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  capacitive_load_unit (1,ff);
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1pW";
  voltage_map (VDD, 0.77);
  voltage_map (VSS, 0);
  nom_process : 1;
  nom_temperature : 0;
  nom_voltage : 0.77;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  slew_derate_from_library : 1;
  default_max_transition : 320;
  operating_conditions (PVT_0P77V_0C) {
    process : 1;
    temperature : 0;
    voltage : 0.77;
  }
  default_operating_conditions : PVT_0P77V_0C;
  lu_table_template (monitor_delay) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("5, 40, 160");
    index_2 ("0.72, 5.76, 46.08");
  }
  type (monitor_code) {
    base_type : array;
    data_type : bit;
    bit_width : 8;
    bit_from : 7;
    bit_to : 0;
    downto : true;
  }
  cell (tile_monitor) {
    area : 144;
    is_macro_cell : true;
    dont_touch : true;
    cell_leakage_power : 0;
    pg_pin (VDD) {
      pg_type : primary_power;
      voltage_name : "VDD";
    }
    pg_pin (VSS) {
      pg_type : primary_ground;
      voltage_name : "VSS";
    }
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 0.6;
      max_transition : 320;
      related_power_pin : VDD;
      related_ground_pin : VSS;
    }
    bus (code) {
      bus_type : monitor_code;
      direction : output;
      max_capacitance : 46.08;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (monitor_delay) {
          values ( \
            "32.2, 40.6, 78.0", \
            "36.4, 44.7, 82.2", \
            "45.8, 54.1, 91.5");
        }
        rise_transition (monitor_delay) {
          values ( \
            "7.3, 15.6, 88.4", \
            "8.3, 16.6, 89.4", \
            "11.4, 19.8, 91.5");
        }
        cell_fall (monitor_delay) {
          values ( \
            "32.2, 40.6, 78.0", \
            "36.4, 44.7, 82.2", \
            "45.8, 54.1, 91.5");
        }
        fall_transition (monitor_delay) {
          values ( \
            "7.3, 15.6, 88.4", \
            "8.3, 16.6, 89.4", \
            "11.4, 19.8, 91.5");
        }
      }
    }
  }
}
