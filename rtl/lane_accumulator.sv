// Guard line and bin accumulators

module lane_accumulator #(
  parameter int GUARD_DEPTH = 16
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         running,

  // Sample leaving S2 and its crossing from S3
  input  logic [15:0]  sample,
  input  logic         sample_counted,
  input  logic         bin_start,
  input  logic         crossing,

  // Close of the previous bin
  input  logic         close,
  input  logic         close_armed,
  input  logic         close_accept,
  input  logic [8:0]   close_bin,
  output logic         snapshot_load,
  output logic         bin_lost,

  // Snapshot for the update engine
  output logic         snapshot_full,
  output logic [31:0]  snapshot_sum,
  output logic [47:0]  snapshot_sum_squares,
  output logic [15:0]  snapshot_count,
  output logic [8:0]   snapshot_bin,
  input  logic         snapshot_release
);

  localparam int LINE_DEPTH = GUARD_DEPTH + 2;
  localparam int WINDOW = 2 * GUARD_DEPTH;
  localparam int COUNTER_WIDTH = $clog2(WINDOW + 1);
  localparam int SQUARE_TAP = GUARD_DEPTH - 1;

  logic [15:0]              line_sample [LINE_DEPTH];
  logic [LINE_DEPTH-1:0]    line_counted;
  logic [LINE_DEPTH-1:0]    line_start;
  logic [15:0]              exit_sample;
  logic                     exit_counted;
  logic                     exit_start;

  logic                     crossing_q;
  logic [COUNTER_WIDTH-1:0] exclusion_count;
  logic                     excluded;
  logic                     kept;

  logic [15:0]              product_low;
  logic [15:0]              product_cross;
  logic [15:0]              product_high;
  logic [31:0]              square;

  logic [15:0]              sum_addend;
  logic [31:0]              square_addend;
  logic [31:0]              sum;
  logic [47:0]              sum_squares;
  logic [15:0]              count;
  logic                     snapshot_clk;

  // Shift the guard line
  always_ff @(posedge clk) begin
    line_sample[0] <= sample;
    for (int i = 1; i < LINE_DEPTH; i++) begin
      line_sample[i] <= line_sample[i - 1];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      line_counted <= '0;
      line_start <= '0;
    end else begin
      line_counted <= {line_counted[LINE_DEPTH-2:0], sample_counted};
      line_start <= {line_start[LINE_DEPTH-2:0], bin_start};
    end
  end

  assign exit_sample = line_sample[LINE_DEPTH - 1];
  assign exit_counted = line_counted[LINE_DEPTH - 1];
  assign exit_start = line_start[LINE_DEPTH - 1];

  // Count the exclusion window. Keep the crossing input registered, so that a
  // second crossing source can join it without a new timing path.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      crossing_q <= 1'b0;
      exclusion_count <= '0;
    end else begin
      crossing_q <= crossing;
      if (crossing_q) begin
        exclusion_count <= COUNTER_WIDTH'(WINDOW);
      end else if (exclusion_count != '0) begin
        exclusion_count <= exclusion_count - 1'b1;
      end
    end
  end

  assign excluded = crossing_q || exclusion_count != '0;
  assign kept = exit_counted && !excluded && (exit_start || count != 16'hffff);

  // Square the sample two entries before the exit
  always_ff @(posedge clk) begin
    product_low <= line_sample[SQUARE_TAP][7:0] * line_sample[SQUARE_TAP][7:0];
    product_cross <= line_sample[SQUARE_TAP][15:8] * line_sample[SQUARE_TAP][7:0];
    product_high <= line_sample[SQUARE_TAP][15:8] * line_sample[SQUARE_TAP][15:8];
    square <= {product_high, product_low} + {7'd0, product_cross, 9'd0};
  end

  // Accumulate kept samples and restart at a bin start
  assign sum_addend = kept ? exit_sample : 16'd0;
  assign square_addend = kept ? square : 32'd0;

  always_ff @(posedge clk) begin
    sum <= exit_start ? {16'd0, sum_addend} : sum + {16'd0, sum_addend};
    sum_squares <= exit_start ? {16'd0, square_addend} : sum_squares + {16'd0, square_addend};
    count <= exit_start ? {15'd0, kept} : count + {15'd0, kept};
  end

  // Load the snapshot at the close
  assign snapshot_load = close && running && close_armed && close_accept && !snapshot_full;
  assign bin_lost = close && close_armed && !snapshot_load;

  clock_gate u_snapshot_gate (
    .clk       (clk),
    .rst_n     (reset_n),
    .enable    (snapshot_load),
    .scan_en   (scan_en),
    .gated_clk (snapshot_clk)
  );

  // The gate is the load enable. It also opens during reset, which loads
  // nothing that is used because the full flag is cleared.
  always_ff @(posedge snapshot_clk) begin
    snapshot_sum <= sum;
    snapshot_sum_squares <= sum_squares;
    snapshot_count <= count;
    snapshot_bin <= close_bin;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      snapshot_full <= 1'b0;
    end else if (snapshot_load) begin
      snapshot_full <= 1'b1;
    end else if (snapshot_release) begin
      snapshot_full <= 1'b0;
    end
  end

endmodule
