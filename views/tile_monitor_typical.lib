/* tile_monitor black box, TT corner: timing at the pins only, no internal paths */
library (tile_monitor_typical) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  capacitive_load_unit (1,ff);
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1pW";
  voltage_map (VDD, 0.7);
  voltage_map (VSS, 0);
  nom_process : 1;
  nom_temperature : 25;
  nom_voltage : 0.7;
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
  operating_conditions (PVT_0P7V_25C) {
    process : 1;
    temperature : 25;
    voltage : 0.7;
  }
  default_operating_conditions : PVT_0P7V_25C;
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
            "42.2, 53.0, 102.0", \
            "47.6, 58.5, 107.4", \
            "59.8, 70.7, 119.7");
        }
        rise_transition (monitor_delay) {
          values ( \
            "9.5, 20.4, 115.6", \
            "10.9, 21.8, 117.0", \
            "15.0, 25.8, 119.7");
        }
        cell_fall (monitor_delay) {
          values ( \
            "42.2, 53.0, 102.0", \
            "47.6, 58.5, 107.4", \
            "59.8, 70.7, 119.7");
        }
        fall_transition (monitor_delay) {
          values ( \
            "9.5, 20.4, 115.6", \
            "10.9, 21.8, 117.0", \
            "15.0, 25.8, 119.7");
        }
      }
    }
  }
}
