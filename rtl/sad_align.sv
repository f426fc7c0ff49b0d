// Bank capture, rotation and byte alignment into the difference array input registers.
module sad_align
  import ms_pkg::*;
(
  input  logic                        clk,
  input  logic [255:0]                bank_data,       // read cycle, bank b in bits 64b+63:64b
  input  logic [63:0]                 block_row,       // address cycle
  input  logic [4:0]                  rotation,        // align cycle
  output logic [8*SEGMENT_PIXELS-1:0] segment,
  output logic [63:0]                 current_row
);

  // CAPTURE
  // The bank outputs are registered before any logic because of the macro's long clock-to-output.
  logic [255:0] capture;
  logic [63:0]  row_address;
  logic [63:0]  row_read;

  always_ff @(posedge clk) begin
    row_address <= block_row;
    row_read <= row_address;
    capture <= bank_data;
  end

  // ROTATION AND ALIGNMENT
  // Pixel x of the reference row sits at x mod 32 of the four captured words, so one rotation by the
  // segment start modulo 32 does both the bank rotation and the byte alignment.
  logic [7:0] window [32];
  logic [7:0] aligned [SEGMENT_PIXELS];

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      window[i] = capture[8*i +: 8];
    end
    for (int p = 0; p < SEGMENT_PIXELS; p++) begin
      aligned[p] = window[5'(rotation + 5'(p))];
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < SEGMENT_PIXELS; p++) begin
      segment[8*p +: 8] <= aligned[p];
    end
    current_row <= row_read;
  end

endmodule
