// Flag reducer for one collector

module flag_reducer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  det_flag,
  input  logic [63:0] det_excess,
  output logic [3:0]  flags,
  output logic [15:0] peak,
  output logic [1:0]  peak_lane,
  output logic [17:0] excess_sum
);

  // Capture the collector outputs
  logic [3:0]       flag_in;
  logic [3:0][15:0] excess_in;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flag_in <= 4'b0;
    end else begin
      flag_in <= det_flag;
    end
  end

  always_ff @(posedge clk) begin
    excess_in <= det_excess;
  end

  // Mask lanes without a flag
  logic [3:0][15:0] excess;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      excess[lane] = flag_in[lane] ? excess_in[lane] : 16'd0;
    end
  end

  // Reduce lanes 0 and 1, and lanes 2 and 3, ties to the lower lane
  logic [3:0]       pair_flags;
  logic [1:0][15:0] pair_peak;
  logic [1:0]       pair_upper;
  logic [1:0][16:0] pair_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_flags <= 4'b0;
    end else begin
      pair_flags <= flag_in;
    end
  end

  for (genvar pair = 0; pair < 2; pair++) begin : lane_pair
    logic        upper;
    logic [15:0] pair_peak_q;
    logic        pair_upper_q;
    logic [16:0] pair_sum_q;

    assign upper = excess[2*pair+1] > excess[2*pair];

    always_ff @(posedge clk) begin
      pair_peak_q <= upper ? excess[2*pair+1] : excess[2*pair];
      pair_upper_q <= upper;
      pair_sum_q <= 17'(excess[2*pair]) + 17'(excess[2*pair+1]);
    end

    assign pair_peak[pair] = pair_peak_q;
    assign pair_upper[pair] = pair_upper_q;
    assign pair_sum[pair] = pair_sum_q;
  end

  // Reduce the two pairs
  logic second_wins;

  assign second_wins = pair_peak[1] > pair_peak[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flags <= 4'b0;
    end else begin
      flags <= pair_flags;
    end
  end

  always_ff @(posedge clk) begin
    peak <= second_wins ? pair_peak[1] : pair_peak[0];
    peak_lane <= second_wins ? {1'b1, pair_upper[1]} : {1'b0, pair_upper[0]};
    excess_sum <= 18'(pair_sum[0]) + 18'(pair_sum[1]);
  end

endmodule
