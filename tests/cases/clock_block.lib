library (clock_block) {
  delay_model : table_lookup ;
  time_unit : "1ps" ;
  voltage_unit : "1V" ;
  current_unit : "1mA" ;
  capacitive_load_unit (1, ff) ;
  pulling_resistance_unit : "1kohm" ;
  leakage_power_unit : "1nW" ;
  nom_process : 1 ;
  nom_voltage : 0.63 ;
  nom_temperature : 100 ;
  cell (clock_block) {
    area : 11.664 ;
    pin (clk) {
      direction : input ;
      clock : true ;
      capacitance : 2.0 ;
    }
  }
}
