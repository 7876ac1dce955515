/* Bad input of the model order step: a setup group of data without its clock pin */
library (no_related_pin) {
  time_unit : "1ps";
  cell ("block") {
    pin("clock") {
      direction : input;
      clock : true;
    }
    pin("data") {
      direction : input;
      timing() {
        related_pin : "clock";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("5.0");
        }
      }
      timing() {
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("20.0");
        }
      }
    }
  }
}
