library (droop_temp_sensor_slow) {
  technology (cmos);
  delay_model : table_lookup;
  capacitive_load_unit (1,ff);
  current_unit : "1mA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1V";
  voltage_map (VDDS, 0.63);
  voltage_map (VSS, 0);
  nom_process : 1;
  nom_temperature : 100;
  nom_voltage : 0.63;
  operating_conditions (PVT_0P63V_100C) {
    process : 1;
    temperature : 100;
    voltage : 0.63;
  }
  default_operating_conditions : PVT_0P63V_100C;
  default_cell_leakage_power : 0;
  default_fanout_load : 1;
  default_max_transition : 320;
  default_inout_pin_cap : 0;
  default_input_pin_cap : 0;
  default_output_pin_cap : 0;
  input_threshold_pct_fall : 50;
  input_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  slew_derate_from_library : 1;
  slew_lower_threshold_pct_fall : 10;
  slew_lower_threshold_pct_rise : 10;
  slew_upper_threshold_pct_fall : 90;
  slew_upper_threshold_pct_rise : 90;
  type (threshold_bus) {
    base_type : array;
    data_type : bit;
    bit_width : 6;
    bit_from : 5;
    bit_to : 0;
    downto : true;
  }
  type (temp_code_bus) {
    base_type : array;
    data_type : bit;
    bit_width : 10;
    bit_from : 9;
    bit_to : 0;
    downto : true;
  }
  cell (droop_temp_sensor) {
    area : 80;
    is_macro_cell : true;
    dont_use : true;
    dont_touch : true;
    interface_timing : true;
    /* The analog bias of the sensor is static, so it is given as leakage on VDDS. */
    cell_leakage_power : 229000000;
    leakage_power () {
      related_pg_pin : VDDS;
      value : 229000000;
    }
    pg_pin (VDDS) {
      voltage_name : VDDS;
      pg_type : primary_power;
    }
    pg_pin (VSS) {
      voltage_name : VSS;
      pg_type : primary_ground;
    }
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 0.9;
      related_power_pin : VDDS;
      related_ground_pin : VSS;
      internal_power () {
        related_pg_pin : VDDS;
        rise_power (scalar) { values ("6.0"); }
        fall_power (scalar) { values ("6.0"); }
      }
    }
    bus (threshold) {
      bus_type : threshold_bus;
      direction : input;
      capacitance : 0.5;
      related_power_pin : VDDS;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("150"); }
        fall_constraint (scalar) { values ("150"); }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("20"); }
        fall_constraint (scalar) { values ("20"); }
      }
    }
    pin (alarm) {
      direction : output;
      max_capacitance : 15;
      related_power_pin : VDDS;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (scalar) { values ("320"); }
        cell_fall (scalar) { values ("320"); }
        rise_transition (scalar) { values ("40"); }
        fall_transition (scalar) { values ("40"); }
      }
    }
    /* The temperature code and its valid are asynchronous and have no timing arcs. */
    bus (temp_code) {
      bus_type : temp_code_bus;
      direction : output;
      max_capacitance : 15;
      related_power_pin : VDDS;
      related_ground_pin : VSS;
    }
    pin (temp_valid) {
      direction : output;
      max_capacitance : 15;
      related_power_pin : VDDS;
      related_ground_pin : VSS;
    }
  }
}
