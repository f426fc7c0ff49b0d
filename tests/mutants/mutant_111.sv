// GROUP COUNTER
// In the mutant every reader sees group ^ 4, and the hold path feeds that back, so the stored bit flips on every
// edge in which group holds. While a block runs, the stored value is the RTL's group with bit 2 flipped on the odd
// rows, and what the readers see is right on the odd rows, row 7 among them.
module mutant_111_sequencer_observer (
  input  logic         active,
  input  logic [2:0]   group_value,
  input  logic [5:1]   stage_active,
  input  logic [5:1]   stage_last,
  input  logic [119:0] stage_control,     // control[n] in bits 24n-1:24n-24
  output logic [127:0] observed
);

  logic [119:0] control_seen;

  // Group and block_first of a stage count only on a last row, which is the only row that the minimum loads.
  for (genvar n = 1; n <= 5; n++) begin : g_stage
    logic [23:0] entry;       // row_first, row_last, block_first, group, offset, dy, dy_valid, x0
    logic        counted;

    assign entry = stage_control[24*(n-1) +: 24];
    assign counted = stage_active[n] && entry[22];
    assign control_seen[24*(n-1) +: 24] = {entry[23:22], counted ? entry[21:18] : 4'd0, entry[17:0]};
  end

  assign observed = {active ? group_value : 3'd0, stage_active & stage_last, control_seen};

endmodule

// SCORE STAGE
// Keys and the score flags are loaded on every last row, also while the sequencer idles after a reset, but they
// are used only when score_valid is high.
module mutant_111_minimum_observer #(
  parameter int KEY_BITS = 384
) (
  input  logic                score_valid,
  input  logic [KEY_BITS-1:0] keys,
  input  logic [2:0]          score_group,
  input  logic                score_first,
  input  logic                score_last,
  output logic [KEY_BITS+4:0] observed
);

  assign observed = score_valid ? {keys, score_group, score_first, score_last} : '0;

endmodule

`ifdef MUTANT
bind sad_sequencer mutant_111_sequencer_observer u_proof_observer (
  .active        (active),
  .group_value   (group_state ^ {row[0], 2'b00}),
  .stage_active  (stage_active),
  .stage_last    (stage_last),
  .stage_control ({control[5], control[4], control[3], control[2], control[1]}),
  .observed      ()
);
`else
bind sad_sequencer mutant_111_sequencer_observer u_proof_observer (
  .active        (active),
  .group_value   (group),
  .stage_active  (stage_active),
  .stage_last    (stage_last),
  .stage_control ({control[5], control[4], control[3], control[2], control[1]}),
  .observed      ()
);
`endif

bind sad_minimum mutant_111_minimum_observer #(.KEY_BITS($bits(keys))) u_proof_observer (
  .score_valid (score_valid),
  .keys        (keys),
  .score_group (score_group),
  .score_first (score_first),
  .score_last  (score_last),
  .observed    ()
);
