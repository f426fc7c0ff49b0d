// West pixel port: pin capture with a two-entry skid buffer, then one fan-out register.
module ms_west_port (
  input  logic        clk,
  input  logic        rst_port_n,
  input  logic        rst_core_n,
  input  logic [63:0] pix_data,
  input  logic        pix_valid,
  input  logic        pix_sof,
  input  logic        pix_sol,
  output logic        pix_ready,
  output logic        beat_valid,
  output logic [63:0] beat_data,
  output logic        beat_sof,
  output logic        beat_sol,
  input  logic        beat_ready
);

  // SKID ENTRIES
  logic        main_valid;
  logic [65:0] main_beat;
  logic        skid_valid;
  logic [65:0] skid_beat;
  logic [65:0] pin_beat;

  logic in_fire;
  logic main_take;
  logic main_load;
  logic beat_load;
  logic skid_valid_next;

  assign pin_beat = {pix_sof, pix_sol, pix_data};
  assign in_fire = pix_valid & pix_ready;
  assign beat_load = ~beat_valid | beat_ready;
  assign main_take = main_valid & beat_load;
  assign main_load = ~main_valid | main_take;

  always_comb begin
    skid_valid_next = skid_valid;
    if (skid_valid) begin
      if (main_load) skid_valid_next = 1'b0;
    end else if (in_fire & ~main_load) begin
      skid_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      if (main_load) main_valid <= skid_valid | in_fire;
      skid_valid <= skid_valid_next;
      if (beat_load) beat_valid <= main_valid;
    end
  end

  // Ready is held low until the core side has left reset
  always_ff @(posedge clk) begin
    if (!rst_port_n) pix_ready <= 1'b0;
    else pix_ready <= rst_core_n & ~skid_valid_next;
  end

  // DATA PATH
  always_ff @(posedge clk) begin
    if (pix_ready) skid_beat <= pin_beat;
    if (main_load) main_beat <= skid_valid ? skid_beat : pin_beat;
    if (beat_load) {beat_sof, beat_sol, beat_data} <= main_beat;
  end

endmodule
