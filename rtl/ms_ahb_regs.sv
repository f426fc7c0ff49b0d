// AHB-Lite register slave on hclk with the hclk ends of the core crossings.
module ms_ahb_regs (
  input  logic        hclk,
  input  logic        hresetn,

  input  logic        ahb_sel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  ahb_addr,     // word registers, bits 1:0 ignored
  input  logic [1:0]  ahb_trans,    // bit 1 marks NONSEQ and SEQ
  input  logic        ahb_write,
  input  logic [2:0]  ahb_size,     // every size is a word access
  input  logic [31:0] ahb_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_ready,
  output logic        ahb_readyout,
  output logic [31:0] ahb_rdata,
  output logic        ahb_resp,
  output logic        irq,

  output logic        config_req,
  output logic [7:0]  config_word,
  input  logic        config_ack_async,

  input  logic        status_req_async,
  input  logic [51:0] status_word_async,
  output logic        status_ack,

  input  logic        temp_valid_async,
  input  logic [9:0]  temp_code_async
);

  localparam logic [31:0] ID_VALUE = 32'h4D53_0100;

  // REGISTER RESET
  logic reg_rst_n;

  ms_reset_sync u_reset_sync (
    .clk       (hclk),
    .rst_n_in  (hresetn),
    .rst_n_out (reg_rst_n)
  );

  // FRONT END
  // Runs on hresetn directly, so that a transfer started while the registers are still in
  // reset is held with wait states instead of being lost.
  logic       phase_valid;
  logic       phase_write;
  logic [5:0] phase_word;
  logic       phase_done;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      phase_valid <= 1'b0;
    end else if (ahb_ready) begin
      phase_valid <= ahb_sel & ahb_trans[1];
    end
  end

  always_ff @(posedge hclk) begin
    if (ahb_ready & ahb_sel & ahb_trans[1]) begin
      phase_write <= ahb_write;
      phase_word <= ahb_addr[7:2];
    end
  end

  assign ahb_readyout = ~(phase_valid & ~reg_rst_n);
  assign ahb_resp = 1'b0;
  assign phase_done = phase_valid & reg_rst_n;

  // REGISTERS
  logic [1:0]  ctrl;
  logic [5:0]  threshold;
  logic [2:0]  irq_status;
  logic [2:0]  irq_enable;
  logic [9:0]  temp_code;
  logic        temp_seen;
  logic        write_strobe;
  logic [51:0] status;
  logic        status_strobe;
  logic [2:0]  status_events;

  assign write_strobe = phase_done & phase_write;
  assign status_events = status_strobe ? status[51:49] : 3'd0;

  always_ff @(posedge hclk) begin
    if (!reg_rst_n) begin
      ctrl <= 2'b11;
      threshold <= 6'h20;
      irq_status <= '0;
      irq_enable <= '0;
    end else begin
      if (write_strobe && phase_word == 6'h00) ctrl <= ahb_wdata[1:0];
      if (write_strobe && phase_word == 6'h01) threshold <= ahb_wdata[5:0];
      if (write_strobe && phase_word == 6'h06) irq_enable <= ahb_wdata[2:0];
      if (write_strobe && phase_word == 6'h05) irq_status <= (irq_status & ~ahb_wdata[2:0]) | status_events;
      else irq_status <= irq_status | status_events;
    end
  end

  assign irq = |(irq_status & irq_enable);

  // READ DATA
  always_comb begin
    ahb_rdata = '0;
    if (phase_valid & ~phase_write) begin
      case (phase_word)
        6'h00: ahb_rdata = {30'd0, ctrl};
        6'h01: ahb_rdata = {26'd0, threshold};
        6'h02: ahb_rdata = {15'd0, temp_seen, 6'd0, temp_code};
        6'h03: ahb_rdata = {status[16:1], 15'd0, status[0]};
        6'h04: ahb_rdata = {status[48:33], status[32:17]};
        6'h05: ahb_rdata = {29'd0, irq_status};
        6'h06: ahb_rdata = {29'd0, irq_enable};
        6'h07: ahb_rdata = ID_VALUE;
        default: ahb_rdata = '0;
      endcase
    end
  end

  // CONFIG SENDER
  ms_cross_send #(
    .WIDTH (8)
  ) u_config (
    .clk       (hclk),
    .rst_n     (reg_rst_n),
    .word_in   ({threshold, ctrl}),
    .ack_async (config_ack_async),
    /* verilator lint_off PINCONNECTEMPTY */
    .load      (),
    /* verilator lint_on PINCONNECTEMPTY */
    .req       (config_req),
    .word      (config_word)
  );

  // STATUS RECEIVER
  ms_cross_receive #(
    .WIDTH        (52),
    .ACK_IN_RESET (1'b0)
  ) u_status (
    .clk        (hclk),
    .rst_n      (reg_rst_n),
    .req_async  (status_req_async),
    .word_async (status_word_async),
    .ack        (status_ack),
    .strobe     (status_strobe),
    .word       (status)
  );

  // TEMPERATURE
  logic temp_toggle;
  logic temp_last;

  ms_sync #(.WIDTH(1)) u_temp_sync (
    .clk (hclk),
    .d   (temp_valid_async),
    .q   (temp_toggle)
  );

  always_ff @(posedge hclk) begin
    temp_last <= temp_toggle;
  end

  always_ff @(posedge hclk) begin
    if (!reg_rst_n) begin
      temp_code <= '0;
      temp_seen <= 1'b0;
    end else if (temp_toggle != temp_last) begin
      temp_code <= temp_code_async;
      temp_seen <= 1'b1;
    end
  end

endmodule
