/* ----------------------------------------------------------------------
   bondpad_70x70.lib    Bond pad timing view, a bare terminal
   ---------------------------------------------------------------------- */

library (bondpad_70x70) {
  delay_model               : table_lookup;
  time_unit                 : "1ns";
  voltage_unit              : "1V";
  current_unit              : "1mA";
  pulling_resistance_unit   : "1kohm";
  leakage_power_unit        : "1nW";
  capacitive_load_unit (1, pf);
  nom_process               : 1.0;
  nom_temperature           : 25.0;
  nom_voltage               : 1.2;

  cell (bondpad_70x70) {
    area          : 4900.0;
    dont_touch    : true;
    dont_use      : true;
    is_macro_cell : true;
    pin (pad) {
      direction   : input;
      capacitance : 0.0;
    }
  }
}
