// Top-level registers

module top_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write,
  input  logic [11:0] address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data,
  output logic [15:0] angle_zero,
  input  logic        record_drop,
  input  logic        haze_bin_drop,
  input  logic [2:0]  haze_mismatch_words,
  input  logic [2:0]  haze_overflow_words,
  input  logic [31:0] record_count,
  input  logic        position_seen,
  input  logic        record_full,
  input  logic        haze_low_space
);

  localparam logic [11:0] ANGLE_ZERO = 12'h000;
  localparam logic [11:0] RECORD_DROPS = 12'h001;
  localparam logic [11:0] HAZE_DROPS = 12'h002;
  localparam logic [11:0] HAZE_MISMATCH = 12'h003;
  localparam logic [11:0] RECORD_COUNT = 12'h004;
  localparam logic [11:0] STATUS = 12'h005;
  localparam logic [11:0] HAZE_OVERFLOW = 12'h006;

  // Hold the angle origin
  logic angle_clk;

  clock_gate u_angle_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (write & (address == ANGLE_ZERO)),
    .scan_en   (scan_en),
    .gated_clk (angle_clk)
  );

  always_ff @(posedge angle_clk) begin
    if (!rst_n) begin
      angle_zero <= 16'd0;
    end else begin
      angle_zero <= write_data[15:0];
    end
  end

  // Register the drop counts before the counters
  logic       record_drop_q;
  logic       haze_bin_drop_q;
  logic [2:0] haze_mismatch_q;
  logic [2:0] haze_overflow_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_drop_q <= 1'b0;
      haze_bin_drop_q <= 1'b0;
      haze_mismatch_q <= 3'd0;
      haze_overflow_q <= 3'd0;
    end else begin
      record_drop_q <= record_drop;
      haze_bin_drop_q <= haze_bin_drop;
      haze_mismatch_q <= haze_mismatch_words;
      haze_overflow_q <= haze_overflow_words;
    end
  end

  // Count the drops
  logic [15:0] record_drops;
  logic [15:0] haze_drops;
  logic [15:0] haze_mismatch;
  logic [15:0] haze_overflow;

  drop_counter u_record_drops (
    .clk    (clk),
    .rst_n  (rst_n),
    .clear  (write & (address == RECORD_DROPS)),
    .amount ({2'd0, record_drop_q}),
    .count  (record_drops)
  );

  drop_counter u_haze_drops (
    .clk    (clk),
    .rst_n  (rst_n),
    .clear  (write & (address == HAZE_DROPS)),
    .amount ({2'd0, haze_bin_drop_q}),
    .count  (haze_drops)
  );

  drop_counter u_haze_mismatch (
    .clk    (clk),
    .rst_n  (rst_n),
    .clear  (write & (address == HAZE_MISMATCH)),
    .amount (haze_mismatch_q),
    .count  (haze_mismatch)
  );

  drop_counter u_haze_overflow (
    .clk    (clk),
    .rst_n  (rst_n),
    .clear  (write & (address == HAZE_OVERFLOW)),
    .amount (haze_overflow_q),
    .count  (haze_overflow)
  );

  // Read the addressed register
  // STATUS bit 0 reads 1, because the port answers only once the core is out of reset.
  always_comb begin
    case (address)
      ANGLE_ZERO: read_data = {16'd0, angle_zero};
      RECORD_DROPS: read_data = {16'd0, record_drops};
      HAZE_DROPS: read_data = {16'd0, haze_drops};
      HAZE_MISMATCH: read_data = {16'd0, haze_mismatch};
      RECORD_COUNT: read_data = record_count;
      STATUS: read_data = {28'd0, haze_low_space, record_full, position_seen, 1'b1};
      HAZE_OVERFLOW: read_data = {16'd0, haze_overflow};
      default: read_data = 32'd0;
    endcase
  end

  // No top register takes write data above bit 15
  logic unused_write_data;

  assign unused_write_data = ^write_data[31:16];

endmodule
