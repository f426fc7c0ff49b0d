// Assertions behind the timing exceptions of the top, bound into the design.

// CORE RESET
module core_reset_checks (
  input logic clk,
  input logic rst_n,
  input logic first_stage,
  input logic rst_port_n,
  input logic rst_core_n
);

  int edges = 0;
  int changes = 0;
  logic rst_n_before;

  always @(posedge clk) begin
    if (edges < 3) edges <= edges + 1;
    if (edges >= 3 && rst_n != rst_n_before) changes <= changes + 1;
    rst_n_before <= rst_n;
  end

  // rst_n may reach only the first synchronizer flop, and the core's resets come two and three flops after it.
  // The first flop is allowed to take the pin at the edge where it changes, because the bench, like silicon, can
  // move rst_n on a clk edge.
  core_reset_synchronized: assert property (@(posedge clk) disable iff (edges < 3)
      (first_stage == $past(rst_n) || first_stage == rst_n) &&
      rst_port_n == $past(first_stage) && rst_core_n == $past(rst_port_n))
    else $error("core_reset_synchronized: rst_n %b, flops %b %b %b, one edge before %b %b %b", rst_n, first_stage,
                rst_port_n, rst_core_n, $past(rst_n), $past(first_stage), $past(rst_port_n));

  final $display("EXCEPTION CHECK core_reset_synchronized %m %0d changes of rst_n", changes);

endmodule

// SENSOR TEMPERATURE CODE
module temperature_checks (
  input logic       hclk,
  input logic       reg_rst_n,
  input logic       temp_toggle,
  input logic       temp_last,
  input logic [9:0] temp_code_async
);

  logic capture;
  int captures = 0;

  assign capture = reg_rst_n && temp_toggle != temp_last;

  always @(posedge hclk)
    if (capture) captures <= captures + 1;

  // Checked one edge after the capture: the code held from the edge before the toggle was first sampled to the
  // edge after the capture, which is what lets its paths go without a hold check.
  temp_code_settled: assert property (@(posedge hclk) $past(capture) |->
      temp_code_async == $past(temp_code_async, 1) && temp_code_async == $past(temp_code_async, 2) &&
      temp_code_async == $past(temp_code_async, 3) && temp_code_async == $past(temp_code_async, 4))
    else $error("temp_code_settled: temp_code %03h moved between the toggle and the edge after its capture",
                temp_code_async);

  final $display("EXCEPTION CHECK temp_code_settled %m %0d captures", captures);

endmodule

// HELD WORDS BETWEEN CLK AND HCLK
module crossing_checks #(
  parameter int WIDTH = 8
) (
  input logic             clk,
  input logic             rst_n,
  input logic             req,
  input logic             ack,
  input logic [WIDTH-1:0] word_async
);

  logic capture;
  int captures = 0;

  assign capture = rst_n && req && !ack;

  always @(posedge clk)
    if (capture) captures <= captures + 1;

  // Checked one edge after the capture: the word held from the edge at which the request was first sampled.
  crossing_word_settled: assert property (@(posedge clk) $past(capture) |->
      word_async == $past(word_async, 1) && word_async == $past(word_async, 2) && word_async == $past(word_async, 3))
    else $error("crossing_word_settled: held word moved while the request was being synchronized");

  final $display("EXCEPTION CHECK crossing_word_settled %m %0d captures", captures);

endmodule

// BINDINGS
bind motion_stats core_reset_checks u_core_reset_checks (
  .clk         (clk),
  .rst_n       (rst_n),
  .first_stage (u_reset_sync.meta),
  .rst_port_n  (rst_port_n),
  .rst_core_n  (rst_core_n)
);

bind ms_ahb_regs temperature_checks u_temperature_checks (
  .hclk            (hclk),
  .reg_rst_n       (reg_rst_n),
  .temp_toggle     (temp_toggle),
  .temp_last       (temp_last),
  .temp_code_async (temp_code_async)
);

bind ms_cross_receive crossing_checks #(
  .WIDTH (WIDTH)
) u_crossing_checks (
  .clk        (clk),
  .rst_n      (rst_n),
  .req        (req),
  .ack        (ack),
  .word_async (word_async)
);
