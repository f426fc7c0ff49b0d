// Core-side status counters and the core ends of the register crossings.
module ms_core_status (
  input  logic        clk,
  input  logic        rst_core_n,

  input  logic        error_event,
  input  logic        frame_event,
  input  logic        alarm,

  input  logic        config_req_async,
  input  logic [7:0]  config_word_async,
  output logic        config_ack,
  output logic [1:0]  ctrl,
  output logic [5:0]  threshold,

  input  logic        status_ack_async,
  output logic        status_req,
  output logic [51:0] status_word
);

  // CONFIG RECEIVER
  logic [7:0] config_word;

  ms_cross_receive #(
    .WIDTH        (8),
    .RESET_WORD   ({6'h20, 2'b11}),
    .ACK_IN_RESET (1'b1)
  ) u_config (
    .clk        (clk),
    .rst_n      (rst_core_n),
    .req_async  (config_req_async),
    .word_async (config_word_async),
    .ack        (config_ack),
    /* verilator lint_off PINCONNECTEMPTY */
    .strobe     (),
    /* verilator lint_on PINCONNECTEMPTY */
    .word       (config_word)
  );

  assign {threshold, ctrl} = config_word;

  // COUNTERS
  logic        alarm_last;
  logic        alarm_rise;
  logic [15:0] alarm_count;
  logic [15:0] frame_count;
  logic [15:0] error_count;
  logic [2:0]  flags;          // input error, alarm rise, frame start counted since the last snapshot
  logic [2:0]  events;
  logic        status_load;

  // The previous alarm level tracks in reset as well, so an alarm held across a core reset is no rise
  always_ff @(posedge clk) begin
    alarm_last <= alarm;
  end

  assign alarm_rise = rst_core_n & alarm & ~alarm_last;
  assign events = {frame_event, alarm_rise, error_event};

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      alarm_count <= '0;
      frame_count <= '0;
      error_count <= '0;
      flags <= '0;
    end else begin
      if (alarm_rise && alarm_count != 16'hFFFF) alarm_count <= alarm_count + 16'd1;
      if (frame_event) frame_count <= frame_count + 16'd1;
      if (error_event && error_count != 16'hFFFF) error_count <= error_count + 16'd1;
      // The events of a load cycle are counted at its edge, after the load, so their flags go with the next
      // snapshot, whose counts include them.
      flags <= status_load ? events : flags | events;
    end
  end

  // STATUS SENDER
  // alarm_last is the level that alarm_count has counted up to, so the snapshot holds the level and the rises
  // of the same cycle.
  ms_cross_send #(
    .WIDTH (52)
  ) u_status (
    .clk       (clk),
    .rst_n     (rst_core_n),
    .word_in   ({flags, error_count, frame_count, alarm_count, alarm_last}),
    .ack_async (status_ack_async),
    .load      (status_load),
    .req       (status_req),
    .word      (status_word)
  );

endmodule
