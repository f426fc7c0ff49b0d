// Port list of the droop and temperature sensor macro.
module droop_temp_sensor (
  input  logic       clk,
  input  logic [5:0] threshold,
  output logic       alarm,
  output logic [9:0] temp_code,
  output logic       temp_valid
);
endmodule
