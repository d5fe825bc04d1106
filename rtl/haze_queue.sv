// Haze word queue for one collector

module haze_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        haze_valid,
  input  logic [63:0] haze_data,
  input  logic [3:0]  haze_updated,
  input  logic [8:0]  haze_bin,
  input  logic [7:0]  haze_tag,
  output logic        head_valid,
  output logic [63:0] head_data,
  output logic [3:0]  head_updated,
  output logic [8:0]  head_bin,
  output logic [7:0]  head_tag,
  input  logic        pop,
  output logic        overflow
);

  // Capture the haze word beside the collector
  logic        word_valid;
  logic [84:0] word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= haze_valid;
    end
  end

  always_ff @(posedge clk) begin
    word <= {haze_tag, haze_bin, haze_updated, haze_data};
  end

  // Track the four entries
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] count;
  logic       push;

  assign push = word_valid & (count != 3'd4);
  assign overflow = word_valid & (count == 3'd4);
  assign head_valid = count != 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      if (push & !pop) begin
        count <= count + 3'd1;
      end else if (pop & !push) begin
        count <= count - 3'd1;
      end
    end
  end

  // Store each entry behind its own clock gate
  wire [3:0][84:0] entries;

  for (genvar index = 0; index < 4; index++) begin : entry
    logic        entry_clk;
    logic [84:0] value;

    clock_gate u_entry_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (push & (write_pointer == 2'(index))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= word;
    end

    assign entries[index] = value;
  end

  // Present the head
  assign {head_tag, head_bin, head_updated, head_data} = entries[read_pointer];

endmodule
