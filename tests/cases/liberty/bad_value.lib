library(bad_value) {
  cell(block) {
    pin(a) {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_1) {
          values("1.0, 2.0", "3.0, not_a_number");
        }
      }
    }
  }
}
