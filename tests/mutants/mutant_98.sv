// EARLY WRITE
// The mutant writes band_last_word while START still waits for advance. The value depends only on bx and by,
// which hold until advance, where the RTL writes the same value, and only BAND reads the register.
module mutant_98_observer (
  input  logic       early,
  input  logic [4:0] band_last_word,
  output logic [4:0] observed
);

  assign observed = early ? 5'd0 : band_last_word;

endmodule

bind ms_block_scheduler mutant_98_observer u_proof_observer (
  .early          (state == START && part == 2'd3 && (first_set || middle_set)),
  .band_last_word (band_last_word),
  .observed       ()
);
