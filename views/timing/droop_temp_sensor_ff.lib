library (droop_temp_sensor_ff) {
  technology (cmos) ;
  delay_model : table_lookup ;
  time_unit : "1ns" ;
  voltage_unit : "1V" ;
  current_unit : "1uA" ;
  leakage_power_unit : "1uW" ;
  pulling_resistance_unit : "1kohm" ;
  capacitive_load_unit (1, pf) ;
  nom_process : 1.0 ;
  nom_voltage : 0.77 ;
  nom_temperature : 0.0 ;
  operating_conditions (ff_0p77v_0c) {
    process : 1.0 ;
    voltage : 0.77 ;
    temperature : 0.0 ;
    tree_type : balanced_tree ;
  }
  default_operating_conditions : ff_0p77v_0c ;
  default_max_transition : 0.320 ;
  default_fanout_load : 1 ;
  default_input_pin_cap : 0.001 ;
  default_output_pin_cap : 0.0 ;
  default_inout_pin_cap : 0.0 ;
  default_cell_leakage_power : 0.0 ;
  default_leakage_power_density : 0.0 ;
  slew_derate_from_library : 1.0 ;
  slew_lower_threshold_pct_rise : 20.0 ;
  slew_upper_threshold_pct_rise : 80.0 ;
  slew_lower_threshold_pct_fall : 20.0 ;
  slew_upper_threshold_pct_fall : 80.0 ;
  input_threshold_pct_rise : 50.0 ;
  input_threshold_pct_fall : 50.0 ;
  output_threshold_pct_rise : 50.0 ;
  output_threshold_pct_fall : 50.0 ;

  lu_table_template (sensor_delay) {
    variable_1 : input_net_transition ;
    variable_2 : total_output_net_capacitance ;
    index_1 ("0.010, 0.320") ;
    index_2 ("0.001, 0.050") ;
  }
  lu_table_template (sensor_slew) {
    variable_1 : total_output_net_capacitance ;
    index_1 ("0.001, 0.050") ;
  }
  lu_table_template (sensor_constraint) {
    variable_1 : related_pin_transition ;
    variable_2 : constrained_pin_transition ;
    index_1 ("0.010, 0.320") ;
    index_2 ("0.010, 0.320") ;
  }
  power_lut_template (sensor_energy) {
    variable_1 : input_transition_time ;
    index_1 ("0.010, 0.320") ;
  }

  type (trim_bus) {
    base_type : array ;
    data_type : bit ;
    bit_width : 6 ;
    bit_from : 5 ;
    bit_to : 0 ;
    downto : true ;
  }
  type (temperature_bus) {
    base_type : array ;
    data_type : bit ;
    bit_width : 10 ;
    bit_from : 9 ;
    bit_to : 0 ;
    downto : true ;
  }
  type (droop_bus) {
    base_type : array ;
    data_type : bit ;
    bit_width : 8 ;
    bit_from : 7 ;
    bit_to : 0 ;
    downto : true ;
  }

  cell (droop_temp_sensor) {
    area : 140.000 ;
    interface_timing : true ;
    cell_leakage_power : 0.060 ;

    pin (clk) {
      direction : input ;
      clock : true ;
      capacitance : 0.002 ;
      max_transition : 0.320 ;
      internal_power () {
        rise_power (sensor_energy) {
          index_1 ("0.010, 0.320") ;
          values ("0.1500, 0.1500") ;
        }
        fall_power (sensor_energy) {
          index_1 ("0.010, 0.320") ;
          values ("0.1500, 0.1500") ;
        }
      }
    }
    pin (enable) {
      direction : input ;
      capacitance : 0.001 ;
      max_transition : 0.320 ;
      timing () {
        related_pin : "clk" ;
        timing_type : setup_rising ;
        rise_constraint (sensor_constraint) {
          index_1 ("0.010, 0.320") ;
          index_2 ("0.010, 0.320") ;
          values ("0.090, 0.090", "0.090, 0.090") ;
        }
        fall_constraint (sensor_constraint) {
          index_1 ("0.010, 0.320") ;
          index_2 ("0.010, 0.320") ;
          values ("0.090, 0.090", "0.090, 0.090") ;
        }
      }
      timing () {
        related_pin : "clk" ;
        timing_type : hold_rising ;
        rise_constraint (sensor_constraint) {
          index_1 ("0.010, 0.320") ;
          index_2 ("0.010, 0.320") ;
          values ("0.030, 0.030", "0.030, 0.030") ;
        }
        fall_constraint (sensor_constraint) {
          index_1 ("0.010, 0.320") ;
          index_2 ("0.010, 0.320") ;
          values ("0.030, 0.030", "0.030, 0.030") ;
        }
      }
    }
    bus (trim) {
      bus_type : trim_bus ;
      direction : input ;
      capacitance : 0.001 ;
      max_transition : 0.320 ;
      timing () {
        related_pin : "clk" ;
        timing_type : setup_rising ;
        rise_constraint (sensor_constraint) {
          index_1 ("0.010, 0.320") ;
          index_2 ("0.010, 0.320") ;
          values ("0.090, 0.090", "0.090, 0.090") ;
        }
        fall_constraint (sensor_constraint) {
          index_1 ("0.010, 0.320") ;
          index_2 ("0.010, 0.320") ;
          values ("0.090, 0.090", "0.090, 0.090") ;
        }
      }
      timing () {
        related_pin : "clk" ;
        timing_type : hold_rising ;
        rise_constraint (sensor_constraint) {
          index_1 ("0.010, 0.320") ;
          index_2 ("0.010, 0.320") ;
          values ("0.030, 0.030", "0.030, 0.030") ;
        }
        fall_constraint (sensor_constraint) {
          index_1 ("0.010, 0.320") ;
          index_2 ("0.010, 0.320") ;
          values ("0.030, 0.030", "0.030, 0.030") ;
        }
      }
    }
    /* The outputs are valid 420 ps after clk at the latest, and no earliest
       time is given. Each output therefore has two arcs, the latest time and
       0 ps, because a view holds one table an arc. Their conditions on enable
       only keep them apart: enable is never held constant, so the timer takes
       the later arc for setup and the earlier for hold. */
    bus (temperature) {
      bus_type : temperature_bus ;
      direction : output ;
      max_capacitance : 0.050 ;
      max_transition : 0.320 ;
      timing () {
        related_pin : "clk" ;
        timing_type : rising_edge ;
        when : "enable" ;
        timing_sense : non_unate ;
        cell_rise (sensor_delay) {
          index_1 ("0.010, 0.320") ;
          index_2 ("0.001, 0.050") ;
          values ("0.420, 0.420", "0.420, 0.420") ;
        }
        cell_fall (sensor_delay) {
          index_1 ("0.010, 0.320") ;
          index_2 ("0.001, 0.050") ;
          values ("0.420, 0.420", "0.420, 0.420") ;
        }
        rise_transition (sensor_slew) {
          index_1 ("0.001, 0.050") ;
          values ("0.011, 0.048") ;
        }
        fall_transition (sensor_slew) {
          index_1 ("0.001, 0.050") ;
          values ("0.011, 0.048") ;
        }
      }
      timing () {
        related_pin : "clk" ;
        timing_type : rising_edge ;
        when : "!enable" ;
        timing_sense : non_unate ;
        cell_rise (sensor_delay) {
          index_1 ("0.010, 0.320") ;
          index_2 ("0.001, 0.050") ;
          values ("0.000, 0.000", "0.000, 0.000") ;
        }
        cell_fall (sensor_delay) {
          index_1 ("0.010, 0.320") ;
          index_2 ("0.001, 0.050") ;
          values ("0.000, 0.000", "0.000, 0.000") ;
        }
        rise_transition (sensor_slew) {
          index_1 ("0.001, 0.050") ;
          values ("0.011, 0.048") ;
        }
        fall_transition (sensor_slew) {
          index_1 ("0.001, 0.050") ;
          values ("0.011, 0.048") ;
        }
      }
    }
    bus (droop) {
      bus_type : droop_bus ;
      direction : output ;
      max_capacitance : 0.050 ;
      max_transition : 0.320 ;
      timing () {
        related_pin : "clk" ;
        timing_type : rising_edge ;
        when : "enable" ;
        timing_sense : non_unate ;
        cell_rise (sensor_delay) {
          index_1 ("0.010, 0.320") ;
          index_2 ("0.001, 0.050") ;
          values ("0.420, 0.420", "0.420, 0.420") ;
        }
        cell_fall (sensor_delay) {
          index_1 ("0.010, 0.320") ;
          index_2 ("0.001, 0.050") ;
          values ("0.420, 0.420", "0.420, 0.420") ;
        }
        rise_transition (sensor_slew) {
          index_1 ("0.001, 0.050") ;
          values ("0.011, 0.048") ;
        }
        fall_transition (sensor_slew) {
          index_1 ("0.001, 0.050") ;
          values ("0.011, 0.048") ;
        }
      }
      timing () {
        related_pin : "clk" ;
        timing_type : rising_edge ;
        when : "!enable" ;
        timing_sense : non_unate ;
        cell_rise (sensor_delay) {
          index_1 ("0.010, 0.320") ;
          index_2 ("0.001, 0.050") ;
          values ("0.000, 0.000", "0.000, 0.000") ;
        }
        cell_fall (sensor_delay) {
          index_1 ("0.010, 0.320") ;
          index_2 ("0.001, 0.050") ;
          values ("0.000, 0.000", "0.000, 0.000") ;
        }
        rise_transition (sensor_slew) {
          index_1 ("0.001, 0.050") ;
          values ("0.011, 0.048") ;
        }
        fall_transition (sensor_slew) {
          index_1 ("0.001, 0.050") ;
          values ("0.011, 0.048") ;
        }
      }
    }
    pin (alarm) {
      direction : output ;
      max_capacitance : 0.050 ;
      max_transition : 0.320 ;
      timing () {
        related_pin : "clk" ;
        timing_type : rising_edge ;
        when : "enable" ;
        timing_sense : non_unate ;
        cell_rise (sensor_delay) {
          index_1 ("0.010, 0.320") ;
          index_2 ("0.001, 0.050") ;
          values ("0.420, 0.420", "0.420, 0.420") ;
        }
        cell_fall (sensor_delay) {
          index_1 ("0.010, 0.320") ;
          index_2 ("0.001, 0.050") ;
          values ("0.420, 0.420", "0.420, 0.420") ;
        }
        rise_transition (sensor_slew) {
          index_1 ("0.001, 0.050") ;
          values ("0.011, 0.048") ;
        }
        fall_transition (sensor_slew) {
          index_1 ("0.001, 0.050") ;
          values ("0.011, 0.048") ;
        }
      }
      timing () {
        related_pin : "clk" ;
        timing_type : rising_edge ;
        when : "!enable" ;
        timing_sense : non_unate ;
        cell_rise (sensor_delay) {
          index_1 ("0.010, 0.320") ;
          index_2 ("0.001, 0.050") ;
          values ("0.000, 0.000", "0.000, 0.000") ;
        }
        cell_fall (sensor_delay) {
          index_1 ("0.010, 0.320") ;
          index_2 ("0.001, 0.050") ;
          values ("0.000, 0.000", "0.000, 0.000") ;
        }
        rise_transition (sensor_slew) {
          index_1 ("0.001, 0.050") ;
          values ("0.011, 0.048") ;
        }
        fall_transition (sensor_slew) {
          index_1 ("0.001, 0.050") ;
          values ("0.011, 0.048") ;
        }
      }
    }
  }
}
