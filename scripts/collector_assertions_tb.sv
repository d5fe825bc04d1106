// Collector assertion probe

`timescale 1ns / 1ps

module collector_assertions_tb;

  logic        clk = 1'b0;
  logic        rst_n;
  logic [63:0] smp_data;
  logic [3:0]  smp_valid;
  logic [8:0]  bin_index;
  logic        bin_valid;
  logic [3:0]  det_flag;
  logic [63:0] det_excess;
  logic        haze_valid;
  logic [63:0] haze_data;
  logic [3:0]  haze_updated;
  logic [8:0]  haze_bin;
  logic [7:0]  haze_tag;
  logic        cfg_req;
  logic        cfg_we;
  logic [12:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        scan_en;
  logic [5:0]  scan_in;
  logic [5:0]  scan_out;
  string       test;

  collector dut (.*);

  always #0.5 clk = ~clk;

  // Hold the inputs idle and the reset low from the first instant
  initial begin
    rst_n = 1'b0;
    smp_data = '0;
    smp_valid = '0;
    bin_index = '0;
    bin_valid = 1'b0;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    if (!$value$plusargs("test=%s", test)) begin
      test = "idle";
    end

    // Release the reset and wait
    // A pulse case starts out of reset and gives a reset of one cycle only, as a reset copy can
    // while its synchronizer settles from a random start. That must not arm the assertions.
    if (test.substr(0, 4) == "pulse") begin
      rst_n = 1'b1;
      repeat (4) @(posedge clk);
      rst_n <= 1'b0;
      @(posedge clk);
      rst_n <= 1'b1;
    end else begin
      repeat (8) @(posedge clk);
      rst_n <= 1'b1;
    end
    repeat (8) @(posedge clk);

    // Break the register protocol: a second request while the first is outstanding
    if (test == "double_request" || test == "pulse_double_request") begin
      cfg_req <= 1'b1;
      repeat (2) @(posedge clk);
      cfg_req <= 1'b0;
    end

    repeat (20) @(posedge clk);
    $display("collector_assertions_tb: %s done", test);
    $finish;
  end

endmodule

// Model of the kit's clock gate for the probe: a latch open while the clock is low
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enabled;

  always_latch begin
    if (!CLK) begin
      enabled = ENA || SE;
    end
  end

  assign GCLK = CLK && enabled;

endmodule
