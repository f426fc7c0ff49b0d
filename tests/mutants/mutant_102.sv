// SEQUENCER PIPELINE
// The eight rows of one offset leave the address cycle on consecutive edges, so the stage behind a last row
// holds row 6 of the same offset. The mutant's score_offset relies on that.
module mutant_102_sequencer_observer (
  input  logic        active,
  input  logic        row_end,
  input  logic [2:0]  offset,
  input  logic [5:1]  stage_active,
  input  logic [5:1]  stage_row_last,
  input  logic [14:0] stage_offset,       // stage n in bits 3n-1:3n-3
  output logic [4:0]  observed
);

  logic [4:0] holds;

  assign holds[0] = !(active && row_end) || (!stage_row_last[1] && stage_offset[2:0] == offset);

  for (genvar n = 1; n < 5; n++) begin : g_stage
    assign holds[n] = !(stage_active[n] && stage_row_last[n])
                      || (!stage_row_last[n+1] && stage_offset[3*n +: 3] == stage_offset[3*(n-1) +: 3]);
  end

  // The copy without the mutant gives constant ones, so the comparison asks the mutant's copy for all ones.
`ifdef MUTANT
  assign observed = holds;
`else
  assign observed = '1;
`endif

endmodule

// SCORE OFFSET
// The mutant loads score_offset on row 6 and holds it over row 7, so at each last row it already holds the
// offset that the RTL loads there. The quad stage takes it in the next cycle, when score_valid is high.
module mutant_102_minimum_observer (
  input  logic       active,
  input  logic       row_last,
  input  logic [2:0] offset,
  input  logic       score_valid,
  input  logic [2:0] score_offset,
  output logic [3:0] observed
);

  logic loaded;

`ifdef MUTANT
  assign loaded = !(active && row_last) || score_offset == offset;
`else
  assign loaded = 1'b1;
`endif

  assign observed = {loaded, score_valid ? score_offset : 3'd0};

endmodule

bind sad_sequencer mutant_102_sequencer_observer u_proof_observer (
  .active         (active),
  .row_end        (row_end),
  .offset         (offset),
  .stage_active   (stage_active),
  .stage_row_last ({control[5].row_last, control[4].row_last, control[3].row_last, control[2].row_last,
                    control[1].row_last}),
  .stage_offset   ({control[5].offset, control[4].offset, control[3].offset, control[2].offset, control[1].offset}),
  .observed       ()
);

bind sad_minimum mutant_102_minimum_observer u_proof_observer (
  .active       (active),
  .row_last     (row_last),
  .offset       (offset),
  .score_valid  (score_valid),
  .score_offset (score_offset),
  .observed     ()
);
