// Behavioural model of the droop and temperature sensor macro.
module droop_temp_sensor (
  input  logic       clk,
  input  logic [5:0] threshold,
  output logic       alarm,
  output logic [9:0] temp_code,
  output logic       temp_valid
);

  // ALARM
  always @(posedge clk) begin
    alarm <= ms_sensor_env::droop_code > threshold;
    ms_sensor_env::threshold_seen <= threshold;
  end

  // TEMPERATURE
  // The code settles 10 ns ahead of each toggle of temp_valid, which has no relation to clk.
  initial begin
    temp_code = 10'h000;
    temp_valid = 1'b0;
    forever begin
      #490ns;
      temp_code = ms_sensor_env::temperature;
      #10ns;
      temp_valid = ~temp_valid;
    end
  end

endmodule
