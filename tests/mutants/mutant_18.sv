// SEQUENCER PIPELINE
// The eight rows of one offset leave the address cycle on consecutive edges, so the stage behind a last row holds
// row 6 of the same group and offset, and with them the same distance. The mutant's candidate_l1 relies on that.
module mutant_18_sequencer_observer (
  input  logic        active,
  input  logic        row_end,
  input  logic [2:0]  group,
  input  logic [5:0]  dy,
  input  logic [5:1]  stage_active,
  input  logic [5:1]  stage_row_last,
  input  logic [14:0] stage_group,        // stage n in bits 3n-1:3n-3
  input  logic [29:0] stage_dy,           // stage n in bits 6n-1:6n-6
  output logic [4:0]  observed
);

  logic [4:0] holds;

  assign holds[0] = !(active && row_end)
                    || (!stage_row_last[1] && stage_group[2:0] == group && stage_dy[5:0] == dy);

  for (genvar n = 1; n < 5; n++) begin : g_stage
    assign holds[n] = !(stage_active[n] && stage_row_last[n])
                      || (!stage_row_last[n+1]
                          && stage_group[3*n +: 3] == stage_group[3*(n-1) +: 3]
                          && stage_dy[6*n +: 6] == stage_dy[6*(n-1) +: 6]);
  end

  // The copy without the mutant gives constant ones, so the comparison asks the mutant's copy for all ones.
`ifdef MUTANT
  assign observed = holds;
`else
  assign observed = '1;
`endif

endmodule

// CANDIDATE DISTANCE
// The mutant loads column 10's candidate_l1 on row 6 and holds it over row 7, so at each last row it already holds
// the distance that the RTL loads there. The key reads it in the next cycle, when score_valid is high.
module mutant_18_minimum_observer (
  input  logic       active,
  input  logic       row_last,
  input  logic [5:0] l1,
  input  logic       score_valid,
  input  logic [5:0] candidate_l1,
  output logic [6:0] observed
);

  logic loaded;

`ifdef MUTANT
  assign loaded = !(active && row_last) || candidate_l1 == l1;
`else
  assign loaded = 1'b1;
`endif

  assign observed = {loaded, score_valid ? candidate_l1 : 6'd0};

endmodule

bind sad_sequencer mutant_18_sequencer_observer u_proof_observer (
  .active         (active),
  .row_end        (row_end),
  .group          (control_address.group),
  .dy             (control_address.dy),
  .stage_active   (stage_active),
  .stage_row_last ({control[5].row_last, control[4].row_last, control[3].row_last, control[2].row_last,
                    control[1].row_last}),
  .stage_group    ({control[5].group, control[4].group, control[3].group, control[2].group, control[1].group}),
  .stage_dy       ({control[5].dy, control[4].dy, control[3].dy, control[2].dy, control[1].dy}),
  .observed       ()
);

bind sad_minimum mutant_18_minimum_observer u_proof_observer (
  .active       (active),
  .row_last     (row_last),
  .l1           (g_candidate[10].l1),
  .score_valid  (score_valid),
  .candidate_l1 (g_candidate[10].candidate_l1),
  .observed     ()
);
