// Broadcast input, current block registers and result output of a search partition.
module sad_link
  import ms_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reset_pending,
  input  logic        array_edge,

  input  logic [63:0] bcast_data,
  input  logic [1:0]  bcast_kind,
  input  logic [8:0]  bcast_addr,
  input  logic        bcast_valid,
  output logic        bcast_ready,

  output logic        start_valid,
  output logic [7:0]  start_x0,
  output logic [4:0]  start_dy_base,
  output logic [3:0]  start_slot_base,
  output logic [7:0]  start_dy_mask,
  output logic        start_register,
  input  logic        block_begin,

  input  logic        row_register,
  input  logic [2:0]  row_index,
  output logic [63:0] block_row,

  output logic [3:0]  band_write,
  output logic [6:0]  band_address,
  output logic [63:0] band_data,

  input  logic        hold_valid,
  input  logic [31:0] hold_data,
  output logic        result_take,
  output logic [31:0] rslt_data,
  output logic        rslt_valid,
  input  logic        rslt_ready
);

  typedef struct packed {
    logic [1:0]  kind;
    logic [8:0]  address;
    logic [63:0] data;
  } beat_t;

  // SKID BUFFER
  // Slot 0 is always the head, so the band write port is driven straight from flops.
  beat_t      slot [2];
  logic [1:0] slot_valid;
  logic [1:0] kept;         // occupancy after this cycle's pop
  logic [1:0] slot_valid_next;
  logic       accept;
  logic       pop;
  logic       load_first;
  logic       load_second;
  logic       shift_up;
  beat_t      incoming;
  beat_t      head;

  assign incoming = {bcast_kind, bcast_addr, bcast_data};
  assign accept = bcast_valid & bcast_ready;

  assign head = slot[0];
  assign pop = slot_valid[0] & ~((head.kind == KIND_START) & start_valid);
  assign kept = pop ? {1'b0, slot_valid[1]} : slot_valid;
  assign load_first = accept & ~kept[0];
  assign load_second = accept & kept[0];
  assign shift_up = pop & slot_valid[1];

  assign slot_valid_next = kept | {load_second, load_first};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 2'b00;
    end else begin
      slot_valid <= slot_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (load_first) begin
      slot[0] <= incoming;
    end else if (shift_up) begin
      slot[0] <= slot[1];
    end
    if (load_second) begin
      slot[1] <= incoming;
    end
  end

  // READY
  // After a START the link takes nothing until that block has begun, so band writes never overtake
  // the reads of the block before.
  logic start_held;
  logic start_held_next;
  logic start_accept;
  logic start_taken;
  logic pending_next;
  logic ready_next;

  assign start_accept = accept & (bcast_kind == KIND_START);
  assign start_taken = block_begin & array_edge;
  assign start_held_next = start_accept | (start_held & ~start_taken);
  assign pending_next = reset_pending & ~array_edge;
  assign ready_next = ~pending_next & ~start_held_next & ~slot_valid_next[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_held <= 1'b0;
      bcast_ready <= 1'b0;
    end else begin
      start_held <= start_held_next;
      bcast_ready <= ready_next;
    end
  end

  // HEAD DECODE
  logic cur_write;
  logic start_load;
  logic band_load;

  assign cur_write = pop & (head.kind == KIND_CUR);
  assign start_load = pop & (head.kind == KIND_START);
  assign band_load = pop & (head.kind == KIND_BAND);

  // BAND WRITE PORT
  for (genvar b = 0; b < 4; b++) begin : g_band_write
    assign band_write[b] = band_load & (head.address[1:0] == 2'(b));
  end

  assign band_address = {head.address[8:5], head.address[4:2]};
  assign band_data = head.data;

  // BLOCK REGISTERS
  logic [63:0] block_rows [2][8];
  logic        fill_register;   // register that takes the CUR beats

  always_ff @(posedge clk) begin
    if (cur_write) begin
      block_rows[fill_register][head.address[2:0]] <= head.data;
    end
  end

  assign block_row = block_rows[row_register][row_index];

  // START REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_register <= 1'b0;
      start_valid <= 1'b0;
    end else begin
      if (start_load) begin
        fill_register <= ~fill_register;
      end
      if (start_load) begin
        start_valid <= 1'b1;
      end else if (start_taken) begin
        start_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_load) begin
      start_x0 <= head.data[7:0];
      start_dy_base <= head.data[12:8];
      start_slot_base <= head.data[19:16];
      start_dy_mask <= head.data[31:24];
      start_register <= fill_register;
    end
  end

  // RESULT OUTPUT
  assign result_take = hold_valid & ~rslt_valid & array_edge & ~reset_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rslt_valid <= 1'b0;
    end else if (result_take) begin
      rslt_valid <= 1'b1;
    end else if (rslt_ready) begin
      rslt_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (result_take) begin
      rslt_data <= hold_data;
    end
  end

endmodule
