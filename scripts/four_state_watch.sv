// Four-state output watch

module four_state_watch #(
  parameter string NAME = "",
  parameter int    WIDTH = 1
) (
  input logic             clk,
  input logic             active,
  input logic             wrong,
  input logic [WIDTH-1:0] value,
  input int               cycle
);

  int               samples = 0;
  int               errors = 0;
  int               first_cycle;
  logic [WIDTH-1:0] first_value;

  // Sample in the middle of the cycle
  always @(negedge clk) begin
    if (active) begin
      samples++;
      if (wrong) begin
        if (errors == 0) begin
          first_cycle = cycle;
          first_value = value;
        end
        errors++;
      end
    end
  end

  // Print the result and count it
  // A watch that never sampled fails, because its window was never reached.
  task automatic report(inout int passed, inout int failed);
    if (samples == 0) begin
      $display("FAIL %s: never sampled", NAME);
      failed++;
    end else if (errors == 0) begin
      $display("PASS %s: %0d cycles", NAME, samples);
      passed++;
    end else begin
      $display("FAIL %s: wrong in %0d of %0d cycles, first in cycle %0d (%h)", NAME, errors, samples,
               first_cycle, first_value);
      failed++;
    end
  endtask

endmodule
