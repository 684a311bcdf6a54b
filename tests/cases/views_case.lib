library (views_case) {
  time_unit : "1ps";
  capacitive_load_unit (1, fF);
  cell (views_case) {
    area : 4.67;
  }
}
