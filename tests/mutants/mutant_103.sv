// ROW LIMITS
// The mutant reloads frame_base in every FRAME_WAIT cycle. The last load before FRAME_WAIT ends is the RTL's own,
// and the row store reads protect_row and ring_guard_row only while their active flags are high.
module mutant_103_observer (
  input  logic       waiting,
  input  logic [8:0] frame_base,
  input  logic       protect_active,
  input  logic [8:0] protect_row,
  input  logic       ring_guard_active,
  input  logic [8:0] ring_guard_row,
  output logic [26:0] observed
);

  assign observed = {waiting ? 9'd0 : frame_base,
                     protect_active ? protect_row : 9'd0,
                     ring_guard_active ? ring_guard_row : 9'd0};

endmodule

bind ms_block_scheduler mutant_103_observer u_proof_observer (
  .waiting           (state == FRAME_WAIT),
  .frame_base        (frame_base),
  .protect_active    (protect_active),
  .protect_row       (protect_row),
  .ring_guard_active (ring_guard_active),
  .ring_guard_row    (ring_guard_row),
  .observed          ()
);
