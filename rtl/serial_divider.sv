// Radix-2 restoring divider

module serial_divider (
  input  logic        clk,
  input  logic        load,
  input  logic        run,
  input  logic [31:0] dividend_high,
  input  logic [47:0] dividend_low,
  input  logic [31:0] divisor,
  output logic [47:0] quotient
);

  logic [31:0] remainder;
  logic [31:0] divisor_q;
  logic [32:0] shifted;
  logic [32:0] difference;
  logic        fits;

  // Bring down the next dividend bit and try the divisor
  assign shifted = {remainder, quotient[47]};
  assign difference = shifted - {1'b0, divisor_q};
  assign fits = !difference[32];

  // The dividend's low bits are loaded left-aligned into the quotient register
  // and leave at its top while quotient bits enter at the bottom. The high part
  // must be below the divisor, so k cycles give a k-bit quotient.
  always_ff @(posedge clk) begin
    if (load) begin
      remainder <= dividend_high;
      quotient <= dividend_low;
      divisor_q <= divisor;
    end else if (run) begin
      remainder <= fits ? difference[31:0] : shifted[31:0];
      quotient <= {quotient[46:0], fits};
    end
  end

endmodule
