// Four-state reset bench, top level

`timescale 1ns / 1ps

module four_state_top;

  localparam int      CORE_RESET_CYCLES = 64;
  localparam int      PORT_RESET_CYCLES = 8;
  localparam int      RUN_CYCLES = 1000;
  localparam int      STREAM_RESET_ACTED = 5;
  localparam int      PORT_RESET_ACTED = 4;
  localparam realtime PORT_PHASE = 3.3;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         clk_reg = 1'b0;
  logic         rst_reg_n = 1'b0;
  logic [255:0] smp_data = '0;
  logic [15:0]  smp_valid = '0;
  logic [31:0]  pos_word = '0;
  logic         pos_valid = 1'b0;
  logic [63:0]  dma_data;
  logic         dma_valid;
  logic         dma_last;
  logic         dma_ready = 1'b1;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en = 1'b0;
  logic [27:0]  scan_in = '0;
  logic [27:0]  scan_out;

  blustery_det dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .clk_reg   (clk_reg),
    .rst_reg_n (rst_reg_n),
    .smp_data  (smp_data),
    .smp_valid (smp_valid),
    .pos_word  (pos_word),
    .pos_valid (pos_valid),
    .dma_data  (dma_data),
    .dma_valid (dma_valid),
    .dma_last  (dma_last),
    .dma_ready (dma_ready),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Clocks
  // clk_reg starts 3.3 ns late, so its edges never meet a clk edge.
  always #0.5 clk = ~clk;

  initial begin
    #(PORT_PHASE);
    forever begin
      clk_reg = ~clk_reg;
      #5;
    end
  end

  // Count cycles of each clock from time 0, when both resets fall
  int cycle = 0;
  int port_cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk_reg) begin
    port_cycle <= port_cycle + 1;
  end

  // Check windows
  // dma_valid falls by the fifth clk edge of the core reset and reg_ack by the fourth clk_reg edge
  // of the port reset. No request is ever raised, so reg_ack must stay low from then on.
  logic stream_in_reset;
  logic stream_reset_acted;
  logic core_released;
  logic port_reset_acted;

  assign stream_in_reset = cycle >= STREAM_RESET_ACTED && cycle < CORE_RESET_CYCLES;
  assign stream_reset_acted = cycle >= STREAM_RESET_ACTED;
  assign core_released = cycle >= CORE_RESET_CYCLES;
  assign port_reset_acted = port_cycle >= PORT_RESET_ACTED;

  four_state_watch #(.NAME("dma_valid low in reset")) u_valid_reset (
    .clk (clk), .active (stream_in_reset), .wrong (dma_valid !== 1'b0), .value (dma_valid), .cycle (cycle));
  four_state_watch #(.NAME("dma_valid known")) u_valid_known (
    .clk (clk), .active (core_released), .wrong ($isunknown(dma_valid)), .value (dma_valid), .cycle (cycle));
  four_state_watch #(.NAME("dma_last known")) u_last_known (
    .clk (clk), .active (stream_reset_acted), .wrong ($isunknown(dma_last)), .value (dma_last),
    .cycle (cycle));
  four_state_watch #(.NAME("reg_ack low")) u_ack_low (
    .clk (clk_reg), .active (port_reset_acted), .wrong (reg_ack !== 1'b0), .value (reg_ack),
    .cycle (port_cycle));

  // Hold each reset for its minimum length
  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    $display("four_state_top: rst_n released after %0d clk cycles", CORE_RESET_CYCLES);
  end

  initial begin
    repeat (PORT_RESET_CYCLES) @(posedge clk_reg);
    rst_reg_n <= 1'b1;
    $display("four_state_top: rst_reg_n released after %0d clk_reg cycles", PORT_RESET_CYCLES);
  end

  // Run on and report
  int passed = 0;
  int failed = 0;

  initial begin
    $display("four_state_top: both resets low from time 0, inputs idle, dma_ready high");
    repeat (CORE_RESET_CYCLES + RUN_CYCLES) @(posedge clk);
    @(negedge clk);
    $display("four_state_top: ran %0d clk cycles after the core reset", RUN_CYCLES);

    u_valid_reset.report(passed, failed);
    u_valid_known.report(passed, failed);
    u_last_known.report(passed, failed);
    u_ack_low.report(passed, failed);
    $display("four_state_top: done, %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
