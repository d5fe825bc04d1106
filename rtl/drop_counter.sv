// Saturating drop counter

module drop_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic [2:0]  amount,
  output logic [15:0] count
);

  logic [16:0] total;

  assign total = 17'(count) + 17'(amount);

  // Count the drops of the clearing cycle too, so that none is lost
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 16'd0;
    end else if (clear) begin
      count <= 16'(amount);
    end else if (total[16]) begin
      count <= 16'hFFFF;
    end else begin
      count <= total[15:0];
    end
  end

endmodule
