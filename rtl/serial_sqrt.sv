// Radix-2 integer square root

module serial_sqrt (
  input  logic        clk,
  input  logic        load,
  input  logic        run,
  input  logic [47:0] radicand,
  output logic [23:0] root
);

  logic [47:0] radicand_q;
  logic [25:0] remainder;
  logic [27:0] shifted;
  logic [27:0] trial;
  logic        fits;

  // Bring down two radicand bits and try 4 * root + 1
  assign shifted = {remainder, radicand_q[47:46]};
  assign trial = {2'b00, root, 2'b01};
  assign fits = shifted >= trial;

  // The radicand is loaded left-aligned, so k cycles give a k-bit root
  always_ff @(posedge clk) begin
    if (load) begin
      radicand_q <= radicand;
      remainder <= 26'd0;
      root <= 24'd0;
    end else if (run) begin
      radicand_q <= {radicand_q[45:0], 2'b00};
      remainder <= fits ? 26'(shifted - trial) : shifted[25:0];
      root <= {root[22:0], fits};
    end
  end

endmodule
