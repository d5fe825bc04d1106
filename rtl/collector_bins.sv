// Collector bin tracking

module collector_bins #(
  parameter int GUARD_DEPTH = 16
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         rst_n,

  // Bin pins
  input  logic [8:0]   bin_index,
  input  logic         bin_valid,

  // Boundary at S1, shared by the lanes
  input  logic [3:0]   lane_armed,
  input  logic [3:0]   lane_running,
  output logic         bin_valid_s0,
  output logic         bin_boundary,
  output logic [8:0]   current_bin,
  output logic [8:0]   next_bin,
  output logic         bin_seen,

  // Close of the previous bin, when its marker leaves the guard lines
  output logic         close,
  output logic [8:0]   close_bin,
  output logic [3:0]   close_armed
);

  localparam int CLOSE_DELAY = GUARD_DEPTH + 3;

  logic [8:0]             bin_s0;
  logic                   boundary_next;
  logic                   step_up;
  logic                   step_down;
  logic                   step_negative;
  logic                   step_negative_next;
  logic                   close_s1;
  logic [8:0]             previous_bin;

  logic [CLOSE_DELAY-1:0] delay_close;
  logic [8:0]             delay_bin [CLOSE_DELAY];
  logic [3:0]             delay_armed [CLOSE_DELAY];

  // S0 input registers
  always_ff @(posedge clk) begin
    bin_s0 <= bin_index;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bin_valid_s0 <= 1'b0;
    end else begin
      bin_valid_s0 <= bin_valid;
    end
  end

  // Detect the boundary and the bin step
  assign boundary_next = bin_valid_s0 && (!bin_seen || bin_s0 != current_bin);
  assign step_up = bin_s0 == current_bin + 9'd1;
  assign step_down = bin_s0 == current_bin - 9'd1;

  always_comb begin
    step_negative_next = step_negative;
    if (bin_seen && step_up) begin
      step_negative_next = 1'b0;
    end else if (bin_seen && step_down) begin
      step_negative_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bin_boundary <= 1'b0;
      close_s1 <= 1'b0;
      bin_seen <= 1'b0;
      step_negative <= 1'b0;
    end else begin
      bin_boundary <= boundary_next;
      close_s1 <= boundary_next && bin_seen;
      if (boundary_next) begin
        bin_seen <= 1'b1;
        step_negative <= step_negative_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (boundary_next) begin
      previous_bin <= current_bin;
      current_bin <= bin_s0;
      next_bin <= step_negative_next ? bin_s0 - 9'd1 : bin_s0 + 9'd1;
    end
  end

  // Delay the close until the boundary's marker leaves the guard lines. The
  // armed flags are taken as the closing bin ends and cleared in every stage
  // while the lane is stopped, so that a lane stopped at any time before the
  // close does not load a partial bin.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      delay_close <= '0;
    end else begin
      delay_close <= {delay_close[CLOSE_DELAY-2:0], close_s1};
    end
  end

  always_ff @(posedge clk) begin
    delay_bin[0] <= previous_bin;
    delay_armed[0] <= lane_armed & lane_running;
    for (int i = 1; i < CLOSE_DELAY; i++) begin
      delay_bin[i] <= delay_bin[i - 1];
      delay_armed[i] <= delay_armed[i - 1] & lane_running;
    end
  end

  assign close = delay_close[CLOSE_DELAY - 1];
  assign close_bin = delay_bin[CLOSE_DELAY - 1];
  assign close_armed = delay_armed[CLOSE_DELAY - 1];

endmodule
