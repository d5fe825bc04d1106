// Collector lane

module lane #(
  parameter int GUARD_DEPTH = 16
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         running,

  // Sample pins
  input  logic [15:0]  smp_data,
  input  logic         smp_valid,

  // Shared bin tracking
  input  logic         bin_valid_s0,
  input  logic         bin_boundary,
  input  logic [8:0]   current_bin,
  input  logic [8:0]   next_bin,
  input  logic         bin_seen,
  output logic         armed,

  // Close of the previous bin
  input  logic         close,
  input  logic         close_armed,
  input  logic         close_accept,
  input  logic [8:0]   close_bin,
  output logic         snapshot_load,

  // Result for the haze word
  output logic         result_full,
  output logic         result_updated,
  output logic [15:0]  result_haze,
  input  logic         result_taken,

  // Settings
  input  logic [15:0]  k_factor,
  input  logic [15:0]  c_factor,
  input  logic [3:0]   haze_shift,
  input  logic [3:0]   noise_shift,
  input  logic [15:0]  min_count,
  input  logic [23:0]  init_haze,
  input  logic [23:0]  init_noise,

  // Register and map access
  input  logic         register_write,
  input  logic [3:0]   register_address,
  input  logic [31:0]  register_write_data,
  output logic [31:0]  register_read_data,
  input  logic         init_request,
  output logic         init_busy,
  input  logic         host_request,
  input  logic         host_write,
  input  logic [9:0]   host_address,
  output logic         host_done,
  output logic [31:0]  host_read_data,

  // Detection outputs
  output logic         det_flag,
  output logic [15:0]  det_excess
);

  localparam logic [3:0] OFFSET_ADDRESS = 4'h0;
  localparam logic [3:0] UNARMED_ADDRESS = 4'h1;
  localparam logic [3:0] LOST_ADDRESS = 4'h2;
  localparam logic [3:0] SAMPLES_ADDRESS = 4'h3;
  localparam logic [3:0] RESERVED_ADDRESS = 4'h4;
  localparam logic [3:0] FLAGS_ADDRESS = 4'h5;

  logic [15:0] sample_s0;
  logic        valid_s0;
  logic [15:0] x_s1;
  logic        valid_s1;
  logic [15:0] x_s2;
  logic [16:0] residual_s2;
  logic        counted_s2;
  logic        bin_start_s2;
  logic        crossing_s3;
  logic [15:0] excess_s3;

  logic        run_q;
  logic        arm;
  logic        armed_now;
  logic [15:0] haze_now;
  logic [15:0] current_haze;
  logic [15:0] current_threshold;
  logic        prepare_request;
  logic        unarmed_start;
  logic        bin_lost;

  logic        prepared_ready;
  logic [8:0]  prepared_bin;
  logic [15:0] prepared_threshold;
  logic [15:0] prepared_haze;

  logic        snapshot_full;
  logic [31:0] snapshot_sum;
  logic [47:0] snapshot_sum_squares;
  logic [15:0] snapshot_count;
  logic [8:0]  snapshot_bin;
  logic        snapshot_release;

  logic        register_clk;
  logic [15:0] offset;
  logic [15:0] unarmed_count;
  logic [15:0] lost_count;
  logic [31:0] sample_count;
  logic [31:0] flag_count;
  logic        offset_write;
  logic        unarmed_write;
  logic        lost_write;
  logic        samples_write;
  logic        flags_write;

  // S0 input registers. The pin reset lets a sample in from the first cycle
  // after reset, while the rest of the lane leaves reset one cycle later.
  always_ff @(posedge clk) begin
    sample_s0 <= smp_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_s0 <= 1'b0;
    end else begin
      valid_s0 <= smp_valid;
    end
  end

  // S1 offset and clamp
  always_ff @(posedge clk) begin
    x_s1 <= sample_s0 > offset ? sample_s0 - offset : 16'd0;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_s1 <= 1'b0;
    end else begin
      valid_s1 <= valid_s0 && bin_valid_s0;
    end
  end

  // Arm the new bin at its boundary
  assign arm = running && prepared_ready && prepared_bin == current_bin;
  assign armed_now = bin_boundary ? arm : armed;
  assign haze_now = bin_boundary ? prepared_haze : current_haze;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      armed <= 1'b0;
    end else if (bin_boundary) begin
      armed <= arm;
    end else if (!running) begin
      armed <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (bin_boundary) begin
      current_haze <= prepared_haze;
      current_threshold <= prepared_threshold;
    end
  end

  // Request the next bin at each boundary and when the lane starts
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      run_q <= 1'b0;
    end else begin
      run_q <= running;
    end
  end

  assign prepare_request = running && (bin_boundary || (!run_q && bin_seen));
  assign unarmed_start = running && bin_boundary && !arm;

  // S2 residual
  always_ff @(posedge clk) begin
    x_s2 <= x_s1;
    residual_s2 <= {1'b0, x_s1} - {1'b0, haze_now};
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      counted_s2 <= 1'b0;
      bin_start_s2 <= 1'b0;
    end else begin
      counted_s2 <= valid_s1 && armed_now && running;
      bin_start_s2 <= bin_boundary;
    end
  end

  // S3 crossing and excess
  always_ff @(posedge clk) begin
    excess_s3 <= residual_s2[15:0] - current_threshold;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      crossing_s3 <= 1'b0;
    end else begin
      crossing_s3 <= counted_s2 && $signed(residual_s2) > $signed({1'b0, current_threshold});
    end
  end

  // S4 output registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      det_flag <= 1'b0;
    end else begin
      det_flag <= crossing_s3;
    end
  end

  always_ff @(posedge clk) begin
    det_excess <= crossing_s3 ? excess_s3 : 16'd0;
  end

  // Guard line, accumulators and snapshot
  lane_accumulator #(
    .GUARD_DEPTH (GUARD_DEPTH)
  ) u_accumulator (
    .clk                  (clk),
    .reset_n              (reset_n),
    .scan_en              (scan_en),
    .running              (running),
    .sample               (x_s2),
    .sample_counted       (counted_s2),
    .bin_start            (bin_start_s2),
    .crossing             (crossing_s3),
    .close                (close),
    .close_armed          (close_armed),
    .close_accept         (close_accept),
    .close_bin            (close_bin),
    .snapshot_load        (snapshot_load),
    .bin_lost             (bin_lost),
    .snapshot_full        (snapshot_full),
    .snapshot_sum         (snapshot_sum),
    .snapshot_sum_squares (snapshot_sum_squares),
    .snapshot_count       (snapshot_count),
    .snapshot_bin         (snapshot_bin),
    .snapshot_release     (snapshot_release)
  );

  // Update engine and map
  lane_engine u_engine (
    .clk                  (clk),
    .reset_n              (reset_n),
    .scan_en              (scan_en),
    .running              (running),
    .prepare_request      (prepare_request),
    .prepare_bin          (next_bin),
    .bin_boundary         (bin_boundary),
    .prepared_ready       (prepared_ready),
    .prepared_bin         (prepared_bin),
    .prepared_threshold   (prepared_threshold),
    .prepared_haze        (prepared_haze),
    .snapshot_full        (snapshot_full),
    .snapshot_sum         (snapshot_sum),
    .snapshot_sum_squares (snapshot_sum_squares),
    .snapshot_count       (snapshot_count),
    .snapshot_bin         (snapshot_bin),
    .snapshot_release     (snapshot_release),
    .result_full          (result_full),
    .result_updated       (result_updated),
    .result_haze          (result_haze),
    .result_taken         (result_taken),
    .k_factor             (k_factor),
    .c_factor             (c_factor),
    .haze_shift           (haze_shift),
    .noise_shift          (noise_shift),
    .min_count            (min_count),
    .init_haze            (init_haze),
    .init_noise           (init_noise),
    .init_request         (init_request),
    .init_busy            (init_busy),
    .host_request         (host_request),
    .host_write           (host_write),
    .host_address         (host_address),
    .host_write_data      (register_write_data),
    .host_done            (host_done),
    .host_read_data       (host_read_data)
  );

  // Decode register writes
  assign offset_write = register_write && register_address == OFFSET_ADDRESS;
  assign unarmed_write = register_write && register_address == UNARMED_ADDRESS;
  assign lost_write = register_write && register_address == LOST_ADDRESS;
  assign samples_write = register_write && register_address == SAMPLES_ADDRESS;
  assign flags_write = register_write && register_address == FLAGS_ADDRESS;

  // Offset and bin counters change at most once a bin
  clock_gate u_register_gate (
    .clk       (clk),
    .rst_n     (reset_n),
    .enable    (register_write || unarmed_start || bin_lost),
    .scan_en   (scan_en),
    .gated_clk (register_clk)
  );

  always_ff @(posedge register_clk) begin
    if (!reset_n) begin
      offset <= 16'd0;
    end else if (offset_write) begin
      offset <= register_write_data[15:0];
    end
  end

  // A write clears a counter, and an event in the same cycle is lost
  always_ff @(posedge register_clk) begin
    if (!reset_n || unarmed_write) begin
      unarmed_count <= 16'd0;
    end else if (unarmed_start && unarmed_count != 16'hffff) begin
      unarmed_count <= unarmed_count + 16'd1;
    end
  end

  always_ff @(posedge register_clk) begin
    if (!reset_n || lost_write) begin
      lost_count <= 16'd0;
    end else if (bin_lost && lost_count != 16'hffff) begin
      lost_count <= lost_count + 16'd1;
    end
  end

  // Count samples and flags
  always_ff @(posedge clk) begin
    if (!reset_n || samples_write) begin
      sample_count <= 32'd0;
    end else if (valid_s1 && running) begin
      sample_count <= sample_count + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || flags_write) begin
      flag_count <= 32'd0;
    end else if (crossing_s3) begin
      flag_count <= flag_count + 32'd1;
    end
  end

  // Read the lane registers; the reserved word is kept for a later field
  always_comb begin
    case (register_address)
      OFFSET_ADDRESS: register_read_data = {16'd0, offset};
      UNARMED_ADDRESS: register_read_data = {16'd0, unarmed_count};
      LOST_ADDRESS: register_read_data = {16'd0, lost_count};
      SAMPLES_ADDRESS: register_read_data = sample_count;
      RESERVED_ADDRESS: register_read_data = 32'd0;
      FLAGS_ADDRESS: register_read_data = flag_count;
      default: register_read_data = 32'd0;
    endcase
  end

endmodule
