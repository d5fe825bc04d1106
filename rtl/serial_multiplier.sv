// Radix-4 shift-add multiplier

module serial_multiplier (
  input  logic        clk,
  input  logic        load,
  input  logic        run,
  input  logic [47:0] multiplicand,
  input  logic [31:0] multiplier,
  output logic [63:0] product
);

  logic [47:0] multiplicand_q;
  logic [31:0] multiplier_q;
  logic [63:0] partial_high;
  logic [63:0] partial_low;

  // Two multiplier bits per cycle, most significant first. The multiplier is
  // loaded left-aligned, so a k-bit operand takes k/2 cycles.
  assign partial_high = multiplier_q[31] ? {15'd0, multiplicand_q, 1'b0} : 64'd0;
  assign partial_low = multiplier_q[30] ? {16'd0, multiplicand_q} : 64'd0;

  always_ff @(posedge clk) begin
    if (load) begin
      multiplicand_q <= multiplicand;
      multiplier_q <= multiplier;
      product <= 64'd0;
    end else if (run) begin
      multiplier_q <= {multiplier_q[29:0], 2'b00};
      product <= {product[61:0], 2'b00} + partial_high + partial_low;
    end
  end

endmodule
