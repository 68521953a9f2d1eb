library (truncated_SLVT) {
  delay_model : table_lookup;
  capacitive_load_unit (1,ff);
  time_unit : "1ps";
  cell (INVx1_ASAP7_75t_SL) {
    area : 0.05;
    pin (A) {
      direction : input;
      capacitance : 0.6;
    }
    pin (Y) {
      direction : output;
      function : "!A";
