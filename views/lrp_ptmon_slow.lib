library (lrp_ptmon_slow_1p08V_125C) {
  delay_model : table_lookup ;
  time_unit : "1ns" ;
  voltage_unit : "1V" ;
  current_unit : "1mA" ;
  pulling_resistance_unit : "1kohm" ;
  leakage_power_unit : "1nW" ;
  capacitive_load_unit (1, pf) ;
  nom_process : 1.0 ;
  nom_temperature : 125.0 ;
  nom_voltage : 1.08 ;
  operating_conditions (slow_1p08V_125C) {
    process : 1.0 ;
    temperature : 125.0 ;
    voltage : 1.08 ;
  }
  default_operating_conditions : slow_1p08V_125C ;
  voltage_map (VDD, 1.08) ;
  voltage_map (VSS, 0.0) ;

  cell (lrp_ptmon) {
    area : 160000.0 ;
    dont_touch : true ;
    dont_use : true ;
    is_macro_cell : true ;
    pg_pin (VDD) {
      voltage_name : VDD ;
      pg_type : primary_power ;
    }
    pg_pin (VSS) {
      voltage_name : VSS ;
      pg_type : primary_ground ;
    }
    pin (MON_A) {
      direction : inout ;
      capacitance : 0.02 ;
      related_power_pin : VDD ;
      related_ground_pin : VSS ;
    }
    pin (MON_B) {
      direction : inout ;
      capacitance : 0.02 ;
      related_power_pin : VDD ;
      related_ground_pin : VSS ;
    }
  }
}
