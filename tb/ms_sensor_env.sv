package ms_sensor_env;

  logic [5:0] droop_code = 6'h00;      // supply droop seen by the sensor model
  logic [9:0] temperature = 10'h000;   // next temperature code it reports
  logic [5:0] threshold_seen;          // threshold sampled at the last clock edge

endpackage
