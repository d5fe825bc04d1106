// Four-state reset bench, collector

`timescale 1ns / 1ps

module four_state_collector;

  localparam int RESET_CYCLES = 64;
  localparam int RUN_CYCLES = 500;
  localparam int RESET_ACTED = 2;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [63:0]  smp_data = '0;
  logic [3:0]   smp_valid = '0;
  logic [8:0]   bin_index = '0;
  logic         bin_valid = 1'b0;
  logic [3:0]   det_flag;
  logic [63:0]  det_excess;
  logic         haze_valid;
  logic [63:0]  haze_data;
  logic [3:0]   haze_updated;
  logic [8:0]   haze_bin;
  logic [7:0]   haze_tag;
  logic         cfg_req = 1'b0;
  logic         cfg_we = 1'b0;
  logic [12:0]  cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         scan_en = 1'b0;
  logic [5:0]   scan_in = '0;
  logic [5:0]   scan_out;

  collector dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .smp_data     (smp_data),
    .smp_valid    (smp_valid),
    .bin_index    (bin_index),
    .bin_valid    (bin_valid),
    .det_flag     (det_flag),
    .det_excess   (det_excess),
    .haze_valid   (haze_valid),
    .haze_data    (haze_data),
    .haze_updated (haze_updated),
    .haze_bin     (haze_bin),
    .haze_tag     (haze_tag),
    .cfg_req      (cfg_req),
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  always #0.5 clk = ~clk;

  // Count cycles from the first one with rst_n low
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Check windows
  // The control outputs are 0 from cycle 2 of the reset on. Every output must be known from the
  // release on, and a data output must be 0 whenever its qualifier is not 1.
  logic in_reset;
  logic released;

  assign in_reset = cycle >= RESET_ACTED && cycle < RESET_CYCLES;
  assign released = cycle >= RESET_CYCLES;

  logic excess_without_flag;

  always_comb begin
    excess_without_flag = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      if (det_flag[lane] !== 1'b1 && det_excess[16 * lane +: 16] !== 16'd0) begin
        excess_without_flag = 1'b1;
      end
    end
  end

  four_state_watch #(.NAME("det_flag low in reset"), .WIDTH(4)) u_flag_reset (
    .clk (clk), .active (in_reset), .wrong (det_flag !== 4'd0), .value (det_flag), .cycle (cycle));
  four_state_watch #(.NAME("haze_valid low in reset")) u_haze_valid_reset (
    .clk (clk), .active (in_reset), .wrong (haze_valid !== 1'b0), .value (haze_valid), .cycle (cycle));
  four_state_watch #(.NAME("cfg_ack low in reset")) u_ack_reset (
    .clk (clk), .active (in_reset), .wrong (cfg_ack !== 1'b0), .value (cfg_ack), .cycle (cycle));

  four_state_watch #(.NAME("det_flag known"), .WIDTH(4)) u_flag_known (
    .clk (clk), .active (released), .wrong ($isunknown(det_flag)), .value (det_flag), .cycle (cycle));
  four_state_watch #(.NAME("haze_valid known")) u_haze_valid_known (
    .clk (clk), .active (released), .wrong ($isunknown(haze_valid)), .value (haze_valid), .cycle (cycle));
  four_state_watch #(.NAME("cfg_ack known")) u_ack_known (
    .clk (clk), .active (released), .wrong ($isunknown(cfg_ack)), .value (cfg_ack), .cycle (cycle));

  four_state_watch #(.NAME("det_excess 0 without a flag"), .WIDTH(64)) u_excess_zero (
    .clk (clk), .active (released), .wrong (excess_without_flag), .value (det_excess), .cycle (cycle));
  four_state_watch #(.NAME("haze_data 0 without haze_valid"), .WIDTH(64)) u_haze_data_zero (
    .clk (clk), .active (released), .wrong (haze_valid !== 1'b1 && haze_data !== '0), .value (haze_data),
    .cycle (cycle));
  four_state_watch #(.NAME("haze_updated 0 without haze_valid"), .WIDTH(4)) u_haze_updated_zero (
    .clk (clk), .active (released), .wrong (haze_valid !== 1'b1 && haze_updated !== '0),
    .value (haze_updated), .cycle (cycle));
  four_state_watch #(.NAME("haze_bin 0 without haze_valid"), .WIDTH(9)) u_haze_bin_zero (
    .clk (clk), .active (released), .wrong (haze_valid !== 1'b1 && haze_bin !== '0), .value (haze_bin),
    .cycle (cycle));
  four_state_watch #(.NAME("haze_tag 0 without haze_valid"), .WIDTH(8)) u_haze_tag_zero (
    .clk (clk), .active (released), .wrong (haze_valid !== 1'b1 && haze_tag !== '0), .value (haze_tag),
    .cycle (cycle));
  four_state_watch #(.NAME("cfg_rdata 0 without cfg_ack"), .WIDTH(32)) u_rdata_zero (
    .clk (clk), .active (released), .wrong (cfg_ack !== 1'b1 && cfg_rdata !== '0), .value (cfg_rdata),
    .cycle (cycle));

  // Hold the reset, release it and run on
  int passed = 0;
  int failed = 0;

  initial begin
    $display("four_state_collector: rst_n low in cycles 0 to %0d, inputs idle", RESET_CYCLES - 1);
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    $display("four_state_collector: rst_n released, running %0d cycles", RUN_CYCLES);
    repeat (RUN_CYCLES) @(posedge clk);
    @(negedge clk);

    u_flag_reset.report(passed, failed);
    u_haze_valid_reset.report(passed, failed);
    u_ack_reset.report(passed, failed);
    u_flag_known.report(passed, failed);
    u_haze_valid_known.report(passed, failed);
    u_ack_known.report(passed, failed);
    u_excess_zero.report(passed, failed);
    u_haze_data_zero.report(passed, failed);
    u_haze_updated_zero.report(passed, failed);
    u_haze_bin_zero.report(passed, failed);
    u_haze_tag_zero.report(passed, failed);
    u_rdata_zero.report(passed, failed);
    $display("four_state_collector: done, %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
