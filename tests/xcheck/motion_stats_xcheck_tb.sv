// Four-state run of the top level that fails on any unknown control output after reset.
`timescale 1ns/1ps

module motion_stats_xcheck_tb;

  localparam int RESET_CYCLES = 8;       // clk cycles with rst_n low
  localparam int KNOWN_EDGE = 3;         // outputs are checked from this edge after a reset is asserted
  localparam int ROWS = 20;              // tile row 0 is reported after 18 rows
  localparam int DRAIN_CYCLES = 1500;
  localparam int LIMIT_CYCLES = 5000;
  localparam logic [31:0] ID_VALUE = 32'h4D53_0100;

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        hresetn = 1'b0;

  logic [63:0] pix_data = '0;
  logic        pix_valid = 1'b0;
  logic        pix_sof = 1'b0;
  logic        pix_sol = 1'b0;
  logic        pix_ready;
  logic [63:0] res_data;
  logic        res_valid;
  logic        res_ready = 1'b1;

  logic        ahb_sel = 1'b0;
  logic [7:0]  ahb_addr = '0;
  logic [1:0]  ahb_trans = '0;
  logic        ahb_write = 1'b0;
  logic [2:0]  ahb_size = 3'b010;
  logic [31:0] ahb_wdata = '0;
  logic        ahb_ready;
  logic        ahb_readyout;
  logic [31:0] ahb_rdata;
  logic        ahb_resp;
  logic        irq;

  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [10:0] scan_in = '0;
  logic [10:0] scan_out;

  // The engine is the only slave on its bus, so HREADY is its own HREADYOUT.
  assign ahb_ready = ahb_readyout;

  motion_stats dut (.*);

  // CLOCKS
  always #0.4445 clk = ~clk;

  initial begin
    #0.31;
    forever #1.25 hclk = ~hclk;
  end

  // FAILURES
  typedef enum int {PIX_READY, RES_VALID, SCAN_OUT, RES_KIND, AHB_READYOUT, AHB_RESP, IRQ, AHB_RDATA, OUTPUTS}
    output_index_t;

  int failures = 0;
  int unknown_count [OUTPUTS];

  function automatic string output_name(output_index_t index);
    case (index)
      PIX_READY: return "pix_ready";
      RES_VALID: return "res_valid";
      SCAN_OUT: return "scan_out";
      RES_KIND: return "res_data kind";
      AHB_READYOUT: return "ahb_readyout";
      AHB_RESP: return "ahb_resp";
      IRQ: return "irq";
      default: return "ahb_rdata";
    endcase
  endfunction

  function automatic void fail(string message);
    failures++;
    $display("FAIL %t: %s", $realtime, message);
  endfunction

  // The first unknown value of each output is reported, and the rest are counted.
  function automatic void expect_known(output_index_t index, logic [63:0] value);
    if (^value === 1'bx) begin
      if (unknown_count[index] == 0)
        fail($sformatf("%s is unknown (%b)", output_name(index), value));
      unknown_count[index]++;
    end
  endfunction

  // CORE SIDE
  int clk_edges = 0;
  int records = 0;

  always @(posedge clk)
    clk_edges <= clk_edges + 1;

  always @(negedge clk) begin
    if (clk_edges >= KNOWN_EDGE) begin
      expect_known(PIX_READY, pix_ready);
      expect_known(RES_VALID, res_valid);
      expect_known(SCAN_OUT, scan_out);
      if (res_valid === 1'b1)
        expect_known(RES_KIND, res_data[63:60]);
    end
  end

  always @(posedge clk)
    if (res_valid === 1'b1 && res_ready)
      records++;

  // AHB SIDE
  int hclk_edges = 0;
  logic irq_seen = 1'b0;

  always @(posedge hclk)
    hclk_edges <= hclk_edges + 1;

  always @(negedge hclk) begin
    if (hclk_edges >= KNOWN_EDGE) begin
      expect_known(AHB_READYOUT, ahb_readyout);
      expect_known(AHB_RESP, ahb_resp);
      expect_known(IRQ, irq);
      if (irq === 1'b1)
        irq_seen = 1'b1;
    end
  end

  task automatic ahb_transfer(logic write, logic [7:0] address, logic [31:0] wdata, output logic [31:0] rdata);
    ahb_sel <= 1'b1;
    ahb_trans <= 2'b10;
    ahb_addr <= address;
    ahb_write <= write;
    do @(posedge hclk); while (ahb_readyout !== 1'b1);

    ahb_sel <= 1'b0;
    ahb_trans <= 2'b00;
    ahb_wdata <= wdata;
    do @(posedge hclk); while (ahb_readyout !== 1'b1);
    rdata = ahb_rdata;
    expect_known(AHB_RDATA, rdata);
  endtask

  // PIXELS
  task automatic send_beat(logic sof, logic sol, logic [63:0] data);
    pix_valid <= 1'b1;
    pix_sof <= sof;
    pix_sol <= sol;
    pix_data <= data;
    do @(posedge clk); while (pix_ready !== 1'b1);
  endtask

  task automatic send_rows(int rows);
    for (int row = 0; row < rows; row++) begin
      send_beat(row == 0, 1'b1, {32'h0, 32'(1000 + row)});
      for (int beat = 0; beat < 30; beat++)
        send_beat(1'b0, 1'b0, {8{8'(row * 7 + beat * 13)}} ^ 64'h0F1E_2D3C_4B5A_6978);
    end
    pix_valid <= 1'b0;
    pix_sof <= 1'b0;
    pix_sol <= 1'b0;
  endtask

  // RESETS
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    #0.2 rst_n = 1'b1;
  end

  initial begin
    repeat (4) @(posedge hclk);
    hresetn <= 1'b1;
  end

  // SEQUENCE
  initial begin
    logic [31:0] rdata;

    $timeformat(-9, 3, " ns", 0);
    foreach (unknown_count[i])
      unknown_count[i] = 0;

    wait (rst_n && hresetn);
    repeat (4) @(posedge hclk);
    ahb_transfer(1'b1, 8'h18, 32'h4, rdata);
    ahb_transfer(1'b0, 8'h1C, 32'h0, rdata);
    if (rdata !== ID_VALUE)
      fail($sformatf("ID reads %h", rdata));

    @(posedge clk);
    send_rows(ROWS);
    repeat (DRAIN_CYCLES) @(posedge clk);

    ahb_transfer(1'b0, 8'h14, 32'h0, rdata);
    ahb_transfer(1'b1, 8'h14, 32'h7, rdata);

    // The checks of res_data and irq are empty unless the run produced records and an interrupt.
    if (records == 0)
      fail("no record left the east port");
    if (!irq_seen)
      fail("irq never rose");

    $display("clk edges %0d, records %0d", clk_edges, records);
    for (int i = 0; i < OUTPUTS; i++)
      if (unknown_count[i] != 0)
        $display("%s unknown at %0d samples", output_name(output_index_t'(i)), unknown_count[i]);
    if (failures == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

  // WATCHDOG
  always @(posedge clk)
    if (clk_edges == LIMIT_CYCLES) begin
      fail("run did not finish");
      $display("XCHECK FAIL");
      $finish;
    end

endmodule
