// Frame ring: five single-port macros written as one continuous stream of 32-pixel words.
module ms_frame_ring (
  input  logic        clk,
  input  logic        rst_core_n,

  input  logic        beat_valid,
  input  logic [63:0] beat_data,

  input  logic        read_valid,
  input  logic [10:0] read_word,     // ring word, 0..1274
  input  logic [1:0]  read_quarter,  // 8-pixel quarter of the word
  output logic        read_ready,
  output logic [63:0] read_data
);

  localparam logic [10:0] LAST_WORD = 11'd1274;

  // WORD ASSEMBLY
  logic [1:0]   quarter;
  logic [191:0] assembly;
  logic [10:0]  write_word;
  logic         write_pending;
  logic [10:0]  pending_word;
  logic [63:0]  pending_beat;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      quarter <= '0;
      write_word <= '0;
      write_pending <= 1'b0;
    end else begin
      write_pending <= beat_valid & (quarter == 2'd3);
      if (beat_valid) begin
        quarter <= quarter + 2'd1;
        if (quarter == 2'd3) write_word <= (write_word == LAST_WORD) ? 11'd0 : write_word + 11'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      case (quarter)
        2'd0: assembly[63:0] <= beat_data;
        2'd1: assembly[127:64] <= beat_data;
        2'd2: assembly[191:128] <= beat_data;
        default: begin
          pending_beat <= beat_data;
          pending_word <= write_word;
        end
      endcase
    end
  end

  // MACRO PORTS
  // Writes take the port first; a read waits one cycle behind a write. The assembly register
  // still holds the first three quarters in the write cycle, because the next beat lands after it.
  logic [10:0] port_word;
  logic [2:0]  read_macro_q;
  logic [1:0]  read_quarter_q;
  logic [255:0] macro_rdata [5];

  assign read_ready = ~write_pending;
  assign port_word = write_pending ? pending_word : read_word;

  always_ff @(posedge clk) begin
    if (read_valid & read_ready) begin
      read_macro_q <= read_word[10:8];
      read_quarter_q <= read_quarter;
    end
  end

  for (genvar m = 0; m < 5; m++) begin : g_macro
    logic enable;

    assign enable = (write_pending | read_valid) & (port_word[10:8] == 3'(m));

    ms_ram_256x256 u_ram (
      .clk   (clk),
      .ce    (enable),
      .we    (write_pending),
      .addr  (port_word[7:0]),
      .wdata ({pending_beat, assembly}),
      .rdata (macro_rdata[m])
    );
  end

  // READ DATA SELECT
  logic [255:0] read_line;

  always_comb begin
    case (read_macro_q)
      3'd0: read_line = macro_rdata[0];
      3'd1: read_line = macro_rdata[1];
      3'd2: read_line = macro_rdata[2];
      3'd3: read_line = macro_rdata[3];
      default: read_line = macro_rdata[4];
    endcase
    read_data = read_line[64*read_quarter_q +: 64];
  end

endmodule
