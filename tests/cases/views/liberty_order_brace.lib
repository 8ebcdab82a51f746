/* Bad input of scripts/liberty_order.py: line 8 opens and closes a group inside one line. */
library (case) {
  cell (ackee_mdp) {
    pin (scan_en) {
      direction : input;
      timing() {
        related_pin : "fabric_clk";
        timing_type : hold_rising; rise_constraint(scalar) { values ("1.0"); }
      }
    }
  }
}
