// Array clock stop and release after a sensor alarm, counted on the gated clock of every partition.
module alarm_stop_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int PARTITIONS = 4;
  localparam int LATENCY = 4;                   // first suppressed edge after the alarm edge

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic        pix_ready;
  logic [63:0] res_data;
  logic        res_valid;
  logic        ahb_readyout;
  logic [31:0] ahb_rdata;
  logic        ahb_resp;
  logic        irq;
  logic [10:0] scan_out;
  int failures = 0;

  motion_stats dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .pix_data     (64'h0),
    .pix_valid    (1'b0),
    .pix_sof      (1'b0),
    .pix_sol      (1'b0),
    .pix_ready    (pix_ready),
    .res_data     (res_data),
    .res_valid    (res_valid),
    .res_ready    (1'b1),
    .ahb_sel      (1'b0),
    .ahb_addr     (8'h00),
    .ahb_trans    (2'b00),
    .ahb_write    (1'b0),
    .ahb_size     (3'b010),
    .ahb_wdata    (32'h0),
    .ahb_ready    (1'b1),
    .ahb_readyout (ahb_readyout),
    .ahb_rdata    (ahb_rdata),
    .ahb_resp     (ahb_resp),
    .irq          (irq),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (11'h0),
    .scan_out     (scan_out)
  );

  // CLOCKS
  initial
    forever begin
      #0.444 clk = 1'b1;
      #0.445 clk = 1'b0;
    end

  initial
    forever begin
      #1.25 hclk = 1'b1;
      #1.25 hclk = 1'b0;
    end

  // ARRAY CLOCK PROBES
  int array_edges [PARTITIONS] = '{0, 0, 0, 0};
  int seen_edges [PARTITIONS] = '{0, 0, 0, 0};
  bit edge_in_cycle [PARTITIONS];

  always @(posedge dut.u_sad0.array_clk) array_edges[0]++;
  always @(posedge dut.u_sad1.array_clk) array_edges[1]++;
  always @(posedge dut.u_sad2.array_clk) array_edges[2]++;
  always @(posedge dut.u_sad3.array_clk) array_edges[3]++;

  // Sampled between edges, so each entry says whether the last clk edge reached that array.
  task automatic next_cycle();
    @(negedge clk);
    for (int p = 0; p < PARTITIONS; p++) begin
      edge_in_cycle[p] = array_edges[p] != seen_edges[p];
      seen_edges[p] = array_edges[p];
    end
  endtask

  // ALARM PULSE
  // Droop is raised between edges, so the sensor launches the alarm at the next edge, which is edge 0 here.
  task automatic alarm_pulse(int length);
    int span = length + LATENCY + 6;
    ms_sensor_env::droop_code = 6'h3F;
    for (int k = 0; k < span; k++) begin
      next_cycle();
      if (k == length - 1)
        ms_sensor_env::droop_code = 6'h00;
      if ((k == 0 && dut.u_sensor.alarm !== 1'b1) || (k == length && dut.u_sensor.alarm !== 1'b0)) begin
        failures++;
        $display("FAIL alarm of %0d cycles: sensor alarm %b after edge %0d", length, dut.u_sensor.alarm, k);
      end
      for (int p = 0; p < PARTITIONS; p++) begin
        bit stopped = k >= LATENCY && k < length + LATENCY;
        string outcome = stopped ? "reached the array" : "was suppressed";
        if (edge_in_cycle[p] == stopped) begin
          failures++;
          $display("FAIL alarm of %0d cycles: partition %0d, edge %0d after the alarm edge %s", length, p, k, outcome);
        end
      end
    end
  endtask

  initial begin
    ms_sensor_env::droop_code = 6'h00;
    repeat (10) @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    @(posedge hclk);
    #0.1 hresetn = 1'b1;
    repeat (100) @(posedge clk);

    foreach (seen_edges[p])
      seen_edges[p] = array_edges[p];
    next_cycle();
    for (int p = 0; p < PARTITIONS; p++)
      if (!edge_in_cycle[p]) begin
        failures++;
        $display("FAIL partition %0d array clock idle before any alarm", p);
      end

    for (int length = 1; length <= 6; length++)
      alarm_pulse(length);
    alarm_pulse(40);

    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d array clock edges out of place", failures);
    $finish;
  end

  initial begin
    #20us;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
