/* Bad input of the model order step: the pin group of reset_n is not closed */
library (unbalanced) {
  time_unit : "1ps";
  cell ("block") {
    pin("clock") {
      direction : input;
      clock : true;
    }
    pin("reset_n") {
      direction : input;
      timing() {
        related_pin : "clock";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("20.0");
        }
      }
  }
}
