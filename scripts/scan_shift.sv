// Scan shift bench

`timescale 1ns / 1ps

module scan_shift;

  localparam int CHAINS = 6;
  localparam int MARGIN = 64;
  localparam realtime PERIOD = 10.0;
  localparam logic [7:0] MARKER = 8'b1110_1000;

  logic         clk;
  logic         rst_n;
  logic [63:0]  smp_data;
  logic [3:0]   smp_valid;
  logic [8:0]   bin_index;
  logic         bin_valid;
  wire  [3:0]   det_flag;
  wire  [63:0]  det_excess;
  wire          haze_valid;
  wire  [63:0]  haze_data;
  wire  [3:0]   haze_updated;
  wire  [8:0]   haze_bin;
  wire  [7:0]   haze_tag;
  logic         cfg_req;
  logic         cfg_we;
  logic [12:0]  cfg_addr;
  logic [31:0]  cfg_wdata;
  wire          cfg_ack;
  wire  [31:0]  cfg_rdata;
  logic         scan_en;
  logic [5:0]   scan_in;
  wire  [5:0]   scan_out;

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

  // Bit shifted into a chain in shift cycle t
  // A marker leads, then 0011 repeats. The marker catches a length that is off by a
  // multiple of 4, which the repeat alone would pass. Odd chains take the inverse, so
  // that two chains joined by mistake do not agree.
  function automatic logic stream_bit(input int chain, input int t);
    logic value;
    if (t < 8) begin
      value = MARKER[7 - t];
    end else begin
      value = (t % 4) >= 2;
    end
    return value ^ chain[0];
  endfunction

  int   length [CHAINS];
  int   given;
  int   longest;
  int   wrong [CHAINS];
  int   first_wrong [CHAINS];
  logic first_seen [CHAINS];
  logic inverted;
  logic expected;

  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2) clk = ~clk;
  end

  initial begin
    // Read the chain lengths
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", chain), given)) begin
        $display("FAIL chain %0d: no length given", chain);
        $finish;
      end
      length[chain] = given;
      if (length[chain] > longest) begin
        longest = length[chain];
      end
      wrong[chain] = 0;
    end

    $display("scan_shift: %0d chains, the longest %0d flops, clock period %0.1f ns", CHAINS, longest,
             PERIOD);

    // Hold the functional inputs and enable shifting
    rst_n = 1'b1;
    smp_data = '0;
    smp_valid = '0;
    bin_index = '0;
    bin_valid = 1'b0;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    scan_en = 1'b1;

    // Shift, then compare each chain's output with its input from length cycles before
    for (int t = 0; t < longest + MARGIN; t++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stream_bit(chain, t);
      end
      @(posedge clk);
      #(PERIOD / 2);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (t + 1 >= length[chain] && t + 1 < length[chain] + MARGIN) begin
          inverted = length[chain] % 2;
          expected = stream_bit(chain, t + 1 - length[chain]) ^ inverted;
          if (scan_out[chain] !== expected) begin
            if (wrong[chain] == 0) begin
              first_wrong[chain] = t + 1;
              first_seen[chain] = scan_out[chain];
            end
            wrong[chain]++;
          end
        end
      end
      if ((t + 1) % 250 == 0) begin
        $display("scan_shift: %0d of %0d shifts", t + 1, longest + MARGIN);
      end
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (wrong[chain] == 0) begin
        $display("PASS chain %0d: %0d flops, %0d bits out %s", chain, length[chain], MARGIN,
                 length[chain] % 2 ? "inverted" : "as shifted in");
      end else begin
        $display("FAIL chain %0d: %0d of %0d bits wrong, first after shift %0d (%b)", chain, wrong[chain],
                 MARGIN, first_wrong[chain], first_seen[chain]);
      end
    end
    $display("scan_shift: done");
    $finish;
  end

endmodule
