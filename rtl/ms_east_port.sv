// East result port: arbitration between the record sources and a two-entry output skid buffer.
module ms_east_port (
  input  logic        clk,
  input  logic        rst_port_n,
  input  logic        rst_core_n,

  input  logic        vectors_enable,
  input  logic        tiles_enable,

  input  logic        vector_valid,
  input  logic [63:0] vector_record,
  output logic        vector_pop,
  input  logic        tile_valid,
  input  logic [63:0] tile_record,
  output logic        tile_pop,

  output logic [63:0] res_data,
  output logic        res_valid,
  input  logic        res_ready
);

  // TILE INPUT QUEUE
  // The gradient unit sits at the west edge. Its records wait in a two-entry queue whose space comes
  // from a flop, so that neither the enables nor the arbitration reach its accumulators in one cycle.
  logic [63:0] tile_queue [2];
  logic        tile_write;
  logic        tile_read;
  logic [1:0]  tile_count;
  logic        tile_space;
  logic        tile_head_valid;
  logic        tile_head_pop;
  logic [63:0] tile_head;

  assign tile_space = tile_count != 2'd2;
  assign tile_pop = tile_valid & tile_space;
  assign tile_head_valid = tile_count != 2'd0;
  assign tile_head = tile_queue[tile_read];

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      tile_write <= 1'b0;
      tile_read <= 1'b0;
      tile_count <= 2'd0;
    end else begin
      if (tile_pop) tile_write <= ~tile_write;
      if (tile_head_pop) tile_read <= ~tile_read;
      tile_count <= tile_count + 2'(tile_pop) - 2'(tile_head_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (tile_pop) tile_queue[tile_write] <= tile_record;
  end

  // ARBITRATION
  // Sources take turns, and a record of a disabled kind is dropped as it leaves its queue.
  logic vector_send;
  logic tile_send;
  logic pick_tile;
  logic pick_vector;
  logic last_tile;
  logic in_ready;
  logic in_fire;
  logic [63:0] in_record;

  assign vector_send = vector_valid & vectors_enable;
  assign tile_send = tile_head_valid & tiles_enable;
  assign pick_tile = tile_send & (~vector_send | ~last_tile);
  assign pick_vector = vector_send & ~pick_tile;
  assign in_fire = in_ready & (pick_tile | pick_vector);
  assign in_record = pick_tile ? tile_head : vector_record;
  assign vector_pop = (vector_valid & ~vectors_enable) | (in_ready & pick_vector);
  assign tile_head_pop = (tile_head_valid & ~tiles_enable) | (in_ready & pick_tile);

  always_ff @(posedge clk) begin
    if (!rst_core_n) last_tile <= 1'b0;
    else if (in_fire) last_tile <= pick_tile;
  end

  // OUTPUT SKID BUFFER
  logic        skid_valid;
  logic [63:0] skid_record;
  logic        out_load;

  assign in_ready = ~skid_valid;
  assign out_load = ~res_valid | res_ready;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      skid_valid <= 1'b0;
    end else if (skid_valid) begin
      if (out_load) skid_valid <= 1'b0;
    end else if (in_fire & ~out_load) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_port_n) res_valid <= 1'b0;
    else if (out_load) res_valid <= rst_core_n & (skid_valid | in_fire);
  end

  always_ff @(posedge clk) begin
    if (in_ready) skid_record <= in_record;
    if (out_load) res_data <= skid_valid ? skid_record : in_record;
  end

endmodule
