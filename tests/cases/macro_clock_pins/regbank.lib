/* Register bank macro with clock pins of every kind */
library (maypole_regbank) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1mA";
  capacitive_load_unit (1, pf);
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1nW";
  nom_process : 1.0;
  nom_voltage : 1.08;
  nom_temperature : 125.0;

  cell (regbank_1r1w) {
    area : 400.0;

    /* Read port: a clock-to-output arc, so a register clock pin */
    pin (CLK) {
      direction : input;
      clock : true;
      capacitance : 0.002;
    }
    pin (Q) {
      direction : output;
      timing () {
        related_pin : "CLK";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("0.30"); }
        cell_fall (scalar) { values ("0.30"); }
        rise_transition (scalar) { values ("0.05"); }
        fall_transition (scalar) { values ("0.05"); }
      }
    }
    pin (D) {
      direction : input;
      capacitance : 0.001;
      timing () {
        related_pin : "CLK";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("0.10"); }
        fall_constraint (scalar) { values ("0.10"); }
      }
      timing () {
        related_pin : "CLK";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("0.02"); }
        fall_constraint (scalar) { values ("0.02"); }
      }
    }

    /* Test port: checks and a clock flag, but nothing launched */
    pin (BIST_CLK) {
      direction : input;
      clock : true;
      capacitance : 0.002;
      timing () {
        related_pin : "BIST_CLK";
        timing_type : min_pulse_width;
        rise_constraint (scalar) { values ("0.20"); }
        fall_constraint (scalar) { values ("0.20"); }
      }
    }
    pin (BIST_D) {
      direction : input;
      capacitance : 0.001;
      timing () {
        related_pin : "BIST_CLK";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("0.10"); }
        fall_constraint (scalar) { values ("0.10"); }
      }
      timing () {
        related_pin : "BIST_CLK";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("0.02"); }
        fall_constraint (scalar) { values ("0.02"); }
      }
    }

    /* Scan clock: a clock flag and a pulse width check only */
    pin (SCAN_CLK) {
      direction : input;
      clock : true;
      capacitance : 0.002;
      timing () {
        related_pin : "SCAN_CLK";
        timing_type : min_pulse_width;
        rise_constraint (scalar) { values ("0.20"); }
        fall_constraint (scalar) { values ("0.20"); }
      }
    }
  }

  cell (regbank_status) {
    area : 100.0;

    /* Launched on the falling edge, with no clock flag and no check */
    pin (STAT_CLK) {
      direction : input;
      capacitance : 0.002;
    }
    pin (STAT) {
      direction : output;
      timing () {
        related_pin : "STAT_CLK";
        timing_type : falling_edge;
        cell_rise (scalar) { values ("0.25"); }
        cell_fall (scalar) { values ("0.25"); }
        rise_transition (scalar) { values ("0.05"); }
        fall_transition (scalar) { values ("0.05"); }
      }
    }
  }
}
