// Array clock stop and release after a sensor alarm, counted at every array clock leaf of the final netlists.
`timescale 1ns/1ps

module alarm_gates_tb;

  localparam int LAST_EDGE_AFTER_RISE = 3;      // edge N+3 is the last to reach the arrays
  localparam int FIRST_EDGE_AFTER_FALL = 4;     // edge N+4 is the first after the release
  localparam int ALARMS = 7;                    // 1 to 6 cycles, then 40
  localparam int MAX_SPAN = 64;

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic [5:0]  droop_code = 6'h00;              // read by the sensor model
  logic        pix_ready;
  logic [63:0] res_data;
  logic        res_valid;
  logic        ahb_readyout;
  logic [31:0] ahb_rdata;
  logic        ahb_resp;
  logic        irq;
  logic [10:0] scan_out;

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

  `include "array_probes.svh"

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

  // LEAF EDGE COUNTS
  int leaf_edges [COPIES][LEAVES];
  int seen_edges [COPIES][LEAVES];

  generate
    for (genvar c = 0; c < COPIES; c++) begin : g_copy
      for (genvar l = 0; l < LEAVES; l++) begin : g_leaf
        initial leaf_edges[c][l] = 0;
        always @(posedge array_leaves[c][l])
          leaf_edges[c][l] = leaf_edges[c][l] + 1;
      end
    end
  endgenerate

  // CYCLE SAMPLES
  // Taken just after the falling edge, once the trees have settled. An edge counts for a copy only if every leaf
  // saw exactly one rising edge and all leaves are low again, so a glitch, an unknown level or a tree that splits
  // is a failure of its own.
  bit reached [COPIES][MAX_SPAN];
  int failures [COPIES];
  int other_failures = 0;

  task automatic next_cycle(input int k);
    @(negedge clk);
    #0.1;
    for (int c = 0; c < COPIES; c++) begin
      int hits;
      int faults;

      hits = 0;
      faults = 0;
      for (int l = 0; l < LEAVES; l++) begin
        int count;

        count = leaf_edges[c][l] - seen_edges[c][l];
        seen_edges[c][l] = leaf_edges[c][l];
        if (count == 1)
          hits++;
        else if (count != 0)
          faults++;
      end
      if (array_leaves[c] !== '0)
        faults++;
      if (faults != 0 || (hits != 0 && hits != LEAVES)) begin
        failures[c]++;
        $display("FAIL %s: %0d of %0d leaves saw one edge at cycle %0d, %0d with a glitch or unknown level",
                 copy_names[c], hits, LEAVES, k, faults);
      end
      reached[c][k] = hits == LEAVES;
    end
  endtask

  // ALARM PULSE
  // Droop is raised between edges, so the sensor launches the alarm at the next edge, which is edge 0 here. The
  // alarm falls at edge length.
  task automatic alarm_pulse(input int length);
    int span;

    span = length + FIRST_EDGE_AFTER_FALL + 6;
    droop_code = 6'h3F;
    for (int k = 0; k < span; k++) begin
      next_cycle(k);
      if (k == length - 1)
        droop_code = 6'h00;
      if ((k == 0 && dut.u_sensor.alarm !== 1'b1) || (k == length && dut.u_sensor.alarm !== 1'b0)) begin
        other_failures++;
        $display("FAIL alarm of %0d cycles: sensor alarm %b after edge %0d", length, dut.u_sensor.alarm, k);
      end
    end

    for (int c = 0; c < COPIES; c++) begin
      int stop;
      int release_edge;
      int missing;
      string verdict;

      stop = -1;
      for (int k = 0; k < span && stop < 0; k++)
        if (!reached[c][k])
          stop = k;
      release_edge = -1;
      for (int k = (stop < 0 ? span : stop); k < span && release_edge < 0; k++)
        if (reached[c][k])
          release_edge = k;
      missing = 0;
      for (int k = (release_edge < 0 ? span : release_edge); k < span; k++)
        if (!reached[c][k])
          missing++;

      verdict = "PASS";
      if (stop - 1 != LAST_EDGE_AFTER_RISE || release_edge - length != FIRST_EDGE_AFTER_FALL || missing != 0) begin
        verdict = "FAIL";
        failures[c]++;
      end
      if (stop < 0)
        $display("%s alarm %2d cycles: no edge suppressed in %0d cycles  %s", copy_names[c], length, span, verdict);
      else if (release_edge < 0)
        $display("%s alarm %2d cycles: last edge %0d after the rise, no edge after the fall  %s",
                 copy_names[c], length, stop - 1, verdict);
      else if (missing != 0)
        $display("%s alarm %2d cycles: last edge %0d after the rise, first edge %0d after the fall, %0d lost  %s",
                 copy_names[c], length, stop - 1, release_edge - length, missing, verdict);
      else
        $display("%s alarm %2d cycles: last edge %0d after the rise, first edge %0d after the fall  %s",
                 copy_names[c], length, stop - 1, release_edge - length, verdict);
    end
  endtask

  // SEQUENCE
  int held_copy = -1;

  initial begin
    if ($value$plusargs("hold_gate_enable=%d", held_copy)) begin
      hold_gate_enable(held_copy);
      $display("clock gate enable of copy %0d held on", held_copy);
    end
  end

  initial begin
    for (int c = 0; c < COPIES; c++)
      failures[c] = 0;
    $display("array clock: %0d leaves in each of %0d copies, sinks %s", LEAVES, COPIES, ARRAY_SINKS);

    repeat (10) @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    @(posedge hclk);
    #0.1 hresetn = 1'b1;
    repeat (100) @(posedge clk);

    for (int c = 0; c < COPIES; c++)
      for (int l = 0; l < LEAVES; l++)
        seen_edges[c][l] = leaf_edges[c][l];
    next_cycle(0);
    for (int c = 0; c < COPIES; c++)
      if (!reached[c][0]) begin
        failures[c]++;
        $display("FAIL %s: array clock idle before any alarm", copy_names[c]);
      end

    for (int length = 1; length <= 6; length++)
      alarm_pulse(length);
    alarm_pulse(40);

    for (int c = 0; c < COPIES; c++) begin
      $display("%s: %0d alarms, %0d failures  %s", copy_names[c], ALARMS, failures[c],
               failures[c] == 0 ? "PASS" : "FAIL");
      other_failures += failures[c];
    end
    if (other_failures == 0)
      $display("ALARM GATES PASS");
    else
      $display("ALARM GATES FAIL");
    $finish;
  end

  initial begin
    #20us;
    $display("ALARM GATES FAIL watchdog");
    $finish;
  end

endmodule
