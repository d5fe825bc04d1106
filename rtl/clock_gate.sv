// Clock gate wrapper

module clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  // Open the gate during reset, or the synchronous reset of the gated registers never acts
  logic open;
  assign open = enable | ~rst_n;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (open),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
