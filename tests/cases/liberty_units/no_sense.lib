/* Cells whose arcs leave timing_sense out */
library (maypole_no_sense) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  capacitive_load_unit (1, ff);

  cell (AND_NO_SENSE) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) {
      direction : output;
      function : "A & B";
      timing () { related_pin : "A"; }
      timing () { related_pin : "B"; }
    }
  }

  cell (NOR_NO_SENSE) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) {
      direction : output;
      function : "!(A | B)";
      timing () { related_pin : "A"; }
      timing () { related_pin : "B"; }
    }
  }

  cell (XOR_NO_SENSE) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) {
      direction : output;
      function : "A ^ B";
      timing () { related_pin : "A"; }
      timing () { related_pin : "B"; }
    }
  }

  cell (MUX_NO_SENSE) {
    pin (I0) { direction : input; }
    pin (I1) { direction : input; }
    pin (S) { direction : input; }
    pin (Z) {
      direction : output;
      function : "(I0 & S') | (I1 & S)";
      timing () { related_pin : "I0"; }
      timing () { related_pin : "I1"; }
      timing () { related_pin : "S"; }
    }
  }
}
