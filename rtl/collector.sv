// Collector partition

module collector #(
  parameter int GUARD_DEPTH = 16
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [63:0]  smp_data,
  input  logic [3:0]   smp_valid,

  input  logic [8:0]   bin_index,
  input  logic         bin_valid,

  output logic [3:0]   det_flag,
  output logic [63:0]  det_excess,

  output logic         haze_valid,
  output logic [63:0]  haze_data,
  output logic [3:0]   haze_updated,
  output logic [8:0]   haze_bin,
  output logic [7:0]   haze_tag,

  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [12:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  input  logic         scan_en,
  input  logic [5:0]   scan_in,
  output logic [5:0]   scan_out
);

  logic             reset_n;

  logic             bin_valid_s0;
  logic             bin_boundary;
  logic [8:0]       current_bin;
  logic [8:0]       next_bin;
  logic             bin_seen;
  logic [3:0]       lane_armed;
  logic             close;
  logic [8:0]       close_bin;
  logic [3:0]       close_armed;
  logic             close_accept;
  logic [3:0]       will_update;
  logic             haze_drop;
  logic             head_expired;

  logic [3:0]       run;
  logic [15:0]      k_factor;
  logic [15:0]      c_factor;
  logic [3:0]       haze_shift;
  logic [3:0]       noise_shift;
  logic [15:0]      min_count;
  logic [23:0]      init_haze;
  logic [23:0]      init_noise;

  logic [3:0]       lane_register_write;
  logic [3:0]       lane_register_address;
  logic [31:0]      register_write_data;
  logic [3:0][31:0] lane_register_read_data;
  logic [3:0]       host_request;
  logic             host_write;
  logic [9:0]       host_address;
  logic [3:0]       host_done;
  logic [3:0][31:0] host_read_data;
  logic [3:0]       init_request;
  logic [3:0]       init_busy;
  logic             request_outstanding;

  logic [3:0]       result_full;
  logic [3:0]       result_updated;
  logic [3:0][15:0] result_haze;
  logic [3:0]       result_taken;

  // Register the core reset once for its fan-out
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Chains are stitched in the flow
  assign scan_out = 6'd0;

  collector_bins #(
    .GUARD_DEPTH (GUARD_DEPTH)
  ) u_bins (
    .clk          (clk),
    .reset_n      (reset_n),
    .rst_n        (rst_n),
    .bin_index    (bin_index),
    .bin_valid    (bin_valid),
    .lane_armed   (lane_armed),
    .lane_running (run),
    .bin_valid_s0 (bin_valid_s0),
    .bin_boundary (bin_boundary),
    .current_bin  (current_bin),
    .next_bin     (next_bin),
    .bin_seen     (bin_seen),
    .close        (close),
    .close_bin    (close_bin),
    .close_armed  (close_armed)
  );

  collector_registers u_registers (
    .clk                     (clk),
    .reset_n                 (reset_n),
    .rst_n                   (rst_n),
    .scan_en                 (scan_en),
    .cfg_req                 (cfg_req),
    .cfg_we                  (cfg_we),
    .cfg_addr                (cfg_addr),
    .cfg_wdata               (cfg_wdata),
    .cfg_ack                 (cfg_ack),
    .cfg_rdata               (cfg_rdata),
    .run                     (run),
    .k_factor                (k_factor),
    .c_factor                (c_factor),
    .haze_shift              (haze_shift),
    .noise_shift             (noise_shift),
    .min_count               (min_count),
    .init_haze               (init_haze),
    .init_noise              (init_noise),
    .haze_drop               (haze_drop),
    .head_expired            (head_expired),
    .lane_register_write     (lane_register_write),
    .lane_register_address   (lane_register_address),
    .register_write_data     (register_write_data),
    .lane_register_read_data (lane_register_read_data),
    .host_request            (host_request),
    .host_write              (host_write),
    .host_address            (host_address),
    .host_done               (host_done),
    .host_read_data          (host_read_data),
    .init_request            (init_request),
    .init_busy               (init_busy),
    .request_outstanding     (request_outstanding)
  );

  for (genvar i = 0; i < 4; i++) begin : g_lane
    lane #(
      .GUARD_DEPTH (GUARD_DEPTH)
    ) u_lane (
      .clk                 (clk),
      .reset_n             (reset_n),
      .rst_n               (rst_n),
      .scan_en             (scan_en),
      .running             (run[i]),
      .smp_data            (smp_data[16 * i +: 16]),
      .smp_valid           (smp_valid[i]),
      .bin_valid_s0        (bin_valid_s0),
      .bin_boundary        (bin_boundary),
      .current_bin         (current_bin),
      .next_bin            (next_bin),
      .bin_seen            (bin_seen),
      .armed               (lane_armed[i]),
      .close               (close),
      .close_armed         (close_armed[i]),
      .close_accept        (close_accept),
      .close_bin           (close_bin),
      .snapshot_load       (will_update[i]),
      .result_full         (result_full[i]),
      .result_updated      (result_updated[i]),
      .result_haze         (result_haze[i]),
      .result_taken        (result_taken[i]),
      .k_factor            (k_factor),
      .c_factor            (c_factor),
      .haze_shift          (haze_shift),
      .noise_shift         (noise_shift),
      .min_count           (min_count),
      .init_haze           (init_haze),
      .init_noise          (init_noise),
      .register_write      (lane_register_write[i]),
      .register_address    (lane_register_address),
      .register_write_data (register_write_data),
      .register_read_data  (lane_register_read_data[i]),
      .init_request        (init_request[i]),
      .init_busy           (init_busy[i]),
      .host_request        (host_request[i]),
      .host_write          (host_write),
      .host_address        (host_address),
      .host_done           (host_done[i]),
      .host_read_data      (host_read_data[i]),
      .det_flag            (det_flag[i]),
      .det_excess          (det_excess[16 * i +: 16])
    );
  end

  collector_events u_events (
    .clk            (clk),
    .reset_n        (reset_n),
    .close          (close),
    .close_bin      (close_bin),
    .will_update    (will_update),
    .close_accept   (close_accept),
    .haze_drop      (haze_drop),
    .head_expired   (head_expired),
    .result_full    (result_full),
    .result_updated (result_updated),
    .result_haze    (result_haze),
    .result_taken   (result_taken),
    .haze_valid     (haze_valid),
    .haze_data      (haze_data),
    .haze_updated   (haze_updated),
    .haze_bin       (haze_bin),
    .haze_tag       (haze_tag)
  );

  // The assertions below judge the collector only once its reset has acted
  // A simulation that starts from random or all-ones state can hold reset_n high, with every
  // register at an arbitrary value, for the cycles that the reset needs to reach the collector.
  // This flag starts low and is set once reset_n has been low at 4 clock edges in a row. A single
  // low edge, which a reset copy can show while its synchronizer settles from a random start, does
  // not arm the assertions (run T8's gate-level sign-off). The top holds the reset for at least 64
  // cycles (specification, section Reset lengths), so every reset of the design arms them. The flag
  // and its count feed only the assertions, which synthesis leaves out, so that they have no cells.
  logic       reset_seen = 1'b0;
  logic [2:0] reset_length = 3'd0;

  always_ff @(posedge clk) begin
    if (reset_n) begin
      reset_length <= 3'd0;
    end else if (reset_length != 3'd4) begin
      reset_length <= reset_length + 3'd1;
    end
    if (!reset_n && reset_length == 3'd3) begin
      reset_seen <= 1'b1;
    end
  end

  // A flag leaves exactly five cycles after its sample was on the pins
  for (genvar i = 0; i < 4; i++) begin : g_flag_latency
    assert property (@(posedge clk) disable iff (!reset_n || !reset_seen)
      !det_flag[i] || $past(smp_valid[i] && bin_valid, 5));
  end

  // One register request is outstanding at a time
  assert property (@(posedge clk) disable iff (!reset_n || !reset_seen) !cfg_req || !request_outstanding);

endmodule
