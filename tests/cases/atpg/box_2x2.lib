/* ----------------------------------------------------------------------------
   box_2x2.lib : black box of the pattern generator's small case
   ---------------------------------------------------------------------------- */

library (atpg_case_box) {
  delay_model : table_lookup;
  time_unit : "1ns";
  cell (box_2x2) {
    area : 10;
    pin (CLK) {
      direction : input;
      clock : true;
    }
    pin (A) {
      direction : input;
    }
    pin (D) {
      direction : input;
    }
    pin (T) {
      direction : input;
    }
    pin (A_BIST_EN) {
      direction : input;
    }
    pin (A_BIST_D) {
      direction : input;
    }
    pin (Q) {
      direction : output;
    }
  }
}
