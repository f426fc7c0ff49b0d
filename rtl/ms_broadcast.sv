// Broadcast sender: a short queue and one registered beat held until every addressed partition took it.
module ms_broadcast #(
  parameter int QUEUE_DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_core_n,

  input  logic        beat_push,
  input  logic [63:0] beat_data,
  input  logic [1:0]  beat_kind,
  input  logic [8:0]  beat_addr,
  input  logic [3:0]  beat_mask,
  output logic        beat_pop,

  output logic [63:0] bcast_data,
  output logic [1:0]  bcast_kind,
  output logic [8:0]  bcast_addr,
  output logic [3:0]  bcast_valid,
  input  logic [3:0]  bcast_ready
);

  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);

  // QUEUE
  logic [78:0]             queue [QUEUE_DEPTH];   // data, kind, address, partition mask
  logic [78:0]             head;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;

  // SENDER
  logic [3:0] pending;
  logic [3:0] remaining;
  logic       sender_free;

  assign head = queue[read_pointer];
  assign remaining = pending & ~bcast_ready;
  assign sender_free = remaining == 4'd0;
  assign beat_pop = sender_free & (count != '0);
  assign bcast_valid = pending;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      pending <= '0;
    end else begin
      if (beat_push) write_pointer <= write_pointer + 1'b1;
      if (beat_pop) read_pointer <= read_pointer + 1'b1;
      count <= count + (POINTER_BITS+1)'(beat_push) - (POINTER_BITS+1)'(beat_pop);
      if (beat_pop) pending <= head[3:0];
      else pending <= remaining;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_push) queue[write_pointer] <= {beat_data, beat_kind, beat_addr, beat_mask};
    if (beat_pop) {bcast_data, bcast_kind, bcast_addr} <= head[78:4];
  end

endmodule
