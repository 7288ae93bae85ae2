/* tile_monitor black box, SS corner: timing at the pins only, no internal paths */
library (tile_monitor_slow) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  capacitive_load_unit (1,ff);
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1pW";
  voltage_map (VDD, 0.63);
  voltage_map (VSS, 0);
  nom_process : 1;
  nom_temperature : 100;
  nom_voltage : 0.63;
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
  operating_conditions (PVT_0P63V_100C) {
    process : 1;
    temperature : 100;
    voltage : 0.63;
  }
  default_operating_conditions : PVT_0P63V_100C;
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
            "62.0, 78.0, 150.0", \
            "70.0, 86.0, 158.0", \
            "88.0, 104.0, 176.0");
        }
        rise_transition (monitor_delay) {
          values ( \
            "14.0, 30.0, 170.0", \
            "16.0, 32.0, 172.0", \
            "22.0, 38.0, 176.0");
        }
        cell_fall (monitor_delay) {
          values ( \
            "62.0, 78.0, 150.0", \
            "70.0, 86.0, 158.0", \
            "88.0, 104.0, 176.0");
        }
        fall_transition (monitor_delay) {
          values ( \
            "14.0, 30.0, 170.0", \
            "16.0, 32.0, 172.0", \
            "22.0, 38.0, 176.0");
        }
      }
    }
  }
}
