// Defect event fusion

module defect_fusion (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [3:0][3:0]  flags,
  input  logic [3:0][15:0] peak,
  input  logic [3:0][1:0]  peak_lane,
  input  logic [3:0][17:0] excess_sum,
  input  logic [31:0]      paired_word,
  input  logic [8:0]       paired_bin,
  output logic             record_valid,
  output logic [31:0]      record_position,
  output logic [15:0]      record_length,
  output logic [15:0]      record_mask,
  output logic [15:0]      record_peak,
  output logic [3:0]       record_segment,
  output logic [31:0]      record_excess,
  output logic [8:0]       record_bin
);

  // Register the reducer outputs east of the keep-out
  logic [15:0]      flag_in;
  logic [3:0][15:0] peak_in;
  logic [3:0][1:0]  lane_in;
  logic [3:0][17:0] sum_in;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flag_in <= 16'b0;
    end else begin
      flag_in <= flags;
    end
  end

  always_ff @(posedge clk) begin
    peak_in <= peak;
    lane_in <= peak_lane;
    sum_in <= excess_sum;
  end

  // Reduce collectors 0 and 1, and collectors 2 and 3, ties to the lower segment
  logic [15:0]      pair_flags;
  logic [1:0][15:0] pair_peak;
  logic [1:0][3:0]  pair_segment;
  logic [1:0][18:0] pair_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_flags <= 16'b0;
    end else begin
      pair_flags <= flag_in;
    end
  end

  for (genvar pair = 0; pair < 2; pair++) begin : collector_pair
    logic        upper;
    logic [15:0] pair_peak_q;
    logic [3:0]  pair_segment_q;
    logic [18:0] pair_sum_q;

    assign upper = peak_in[2*pair+1] > peak_in[2*pair];

    always_ff @(posedge clk) begin
      pair_peak_q <= upper ? peak_in[2*pair+1] : peak_in[2*pair];
      pair_segment_q <= upper ? {2'(2*pair+1), lane_in[2*pair+1]} : {2'(2*pair), lane_in[2*pair]};
      pair_sum_q <= 19'(sum_in[2*pair]) + 19'(sum_in[2*pair+1]);
    end

    assign pair_peak[pair] = pair_peak_q;
    assign pair_segment[pair] = pair_segment_q;
    assign pair_sum[pair] = pair_sum_q;
  end

  // Register the cycle summary
  logic        second_wins;
  logic [15:0] cycle_flags;
  logic [15:0] cycle_peak;
  logic [3:0]  cycle_segment;
  logic [19:0] cycle_sum;

  assign second_wins = pair_peak[1] > pair_peak[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle_flags <= 16'b0;
    end else begin
      cycle_flags <= pair_flags;
    end
  end

  always_ff @(posedge clk) begin
    cycle_peak <= second_wins ? pair_peak[1] : pair_peak[0];
    cycle_segment <= second_wins ? pair_segment[1] : pair_segment[0];
    cycle_sum <= 20'(pair_sum[0]) + 20'(pair_sum[1]);
  end

  // Delay the paired position to the cycle summary
  // Eleven stages match the flag path from the collector pins: five in the collector,
  // three in the reducer and three here.
  localparam int POSITION_DELAY = 11;

  logic [POSITION_DELAY-1:0][40:0] position_line;
  logic [31:0]                     cycle_word;
  logic [8:0]                      cycle_bin;

  always_ff @(posedge clk) begin
    position_line <= {position_line[POSITION_DELAY-2:0], paired_bin, paired_word};
  end

  assign cycle_word = position_line[POSITION_DELAY-1][31:0];
  assign cycle_bin = position_line[POSITION_DELAY-1][40:32];

  // Open, extend and close the event
  logic        event_active;
  logic [31:0] event_word;
  logic [8:0]  event_bin;
  logic [15:0] event_length;
  logic [15:0] event_mask;
  logic [15:0] event_peak;
  logic [3:0]  event_segment;
  logic [31:0] event_excess;
  logic        any_flag;
  logic        at_limit;
  logic        open_event;
  logic        close_event;
  logic        new_peak;
  logic [32:0] excess_total;

  assign any_flag = |cycle_flags;
  assign at_limit = event_length == 16'hFFFF;
  assign open_event = any_flag & (!event_active | at_limit);
  assign close_event = event_active & (!any_flag | at_limit);
  assign new_peak = (cycle_peak > event_peak) | ((cycle_peak == event_peak) & (cycle_segment < event_segment));
  assign excess_total = 33'(event_excess) + 33'(cycle_sum);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_active <= 1'b0;
    end else if (open_event) begin
      event_active <= 1'b1;
    end else if (close_event) begin
      event_active <= 1'b0;
    end
  end

  // Clock the event fields only in flagged cycles
  logic event_clk;

  clock_gate u_event_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (any_flag),
    .scan_en   (scan_en),
    .gated_clk (event_clk)
  );

  always_ff @(posedge event_clk) begin
    if (open_event) begin
      event_word <= cycle_word;
      event_bin <= cycle_bin;
      event_length <= 16'd1;
      event_mask <= cycle_flags;
      event_peak <= cycle_peak;
      event_segment <= cycle_segment;
      event_excess <= 32'(cycle_sum);
    end else begin
      event_length <= event_length + 16'd1;
      event_mask <= event_mask | cycle_flags;
      if (new_peak) begin
        event_peak <= cycle_peak;
        event_segment <= cycle_segment;
      end
      event_excess <= excess_total[32] ? 32'hFFFF_FFFF : excess_total[31:0];
    end
  end

  // Hand the closed event to the record FIFO
  logic record_clk;

  clock_gate u_record_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (close_event),
    .scan_en   (scan_en),
    .gated_clk (record_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= close_event;
    end
  end

  always_ff @(posedge record_clk) begin
    record_position <= event_word;
    record_length <= event_length;
    record_mask <= event_mask;
    record_peak <= event_peak;
    record_segment <= event_segment;
    record_excess <= event_excess;
    record_bin <= event_bin;
  end

endmodule
