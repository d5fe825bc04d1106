// Top scan shift bench

`timescale 1ns / 1ps

module top_scan_shift;

  localparam int CHAINS = 28;
  localparam int MARGIN = 64;
  localparam realtime PERIOD = 10.0;
  localparam logic [7:0] MARKER = 8'b1110_1000;

  logic          clk;
  logic          rst_n;
  logic          clk_reg;
  logic          rst_reg_n;
  logic [255:0]  smp_data;
  logic [15:0]   smp_valid;
  logic [31:0]   pos_word;
  logic          pos_valid;
  wire  [63:0]   dma_data;
  wire           dma_valid;
  wire           dma_last;
  logic          dma_ready;
  logic          reg_req;
  logic          reg_we;
  logic [15:0]   reg_addr;
  logic [31:0]   reg_wdata;
  wire           reg_ack;
  wire  [31:0]   reg_rdata;
  logic          scan_en;
  logic [27:0]   scan_in;
  wire  [27:0]   scan_out;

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

  // Bit shifted into a chain in shift cycle t
  // A marker leads, then the chain's number in five bits, then 0011 repeats. The marker
  // catches a length that is off by a multiple of 4, which the repeat alone would pass, and
  // the number catches two chains of equal length that are swapped.
  function automatic logic stream_bit(input int chain, input int t);
    logic [4:0] number;
    number = chain[4:0];
    if (t < 8) begin
      return MARKER[7 - t];
    end else if (t < 13) begin
      return number[12 - t];
    end
    return ((t % 4) >= 2) ^ chain[0];
  endfunction

  int   length [CHAINS];
  int   given;
  int   longest;
  int   wrong [CHAINS];
  int   first_wrong [CHAINS];
  logic first_seen [CHAINS];
  logic inverted;
  logic expected;

  // Run both clocks in phase at the shift period
  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2) clk = ~clk;
  end

  initial begin
    clk_reg = 1'b0;
    forever #(PERIOD / 2) clk_reg = ~clk_reg;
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

    $display("top_scan_shift: %0d chains, the longest %0d flops, clock period %0.1f ns", CHAINS, longest,
             PERIOD);

    // Hold the functional inputs and enable shifting
    rst_n = 1'b1;
    rst_reg_n = 1'b1;
    smp_data = '0;
    smp_valid = '0;
    pos_word = '0;
    pos_valid = 1'b0;
    dma_ready = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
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
        $display("top_scan_shift: %0d of %0d shifts", t + 1, longest + MARGIN);
      end
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (wrong[chain] == 0 && length[chain] % 2 == 1) begin
        $display("PASS chain %0d: %0d flops, %0d bits out inverted", chain, length[chain], MARGIN);
      end else if (wrong[chain] == 0) begin
        $display("PASS chain %0d: %0d flops, %0d bits out as shifted in", chain, length[chain], MARGIN);
      end else begin
        $display("FAIL chain %0d: %0d of %0d bits wrong, first after shift %0d (%b)", chain, wrong[chain],
                 MARGIN, first_wrong[chain], first_seen[chain]);
      end
    end
    $display("top_scan_shift: done");
    $finish;
  end

endmodule
