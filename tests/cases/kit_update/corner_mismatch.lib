library (corner_mismatch_SLVT) {
  delay_model : table_lookup;
  capacitive_load_unit (1,ff);
  time_unit : "1ps";
  cell (NAND2xp5_ASAP7_75t_SL) {
    area : 0.09;
    pin (A) {
      direction : input;
    }
    pin (B) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "(!A) + (!B)";
    }
  }
}
