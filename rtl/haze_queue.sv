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

  // Register the pop beside the queue
  // The pop comes from the tag compare beside the haze SRAM, which can be most of the
  // die's width away, so it gets a cycle of its own for the wire.
  logic pop_local;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_local <= 1'b0;
    end else begin
      pop_local <= pop;
    end
  end

  // Track the head and the three entries behind it
  // The head register is the fourth entry, so the queue still holds 4 words.
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [1:0] stored;
  logic       full;
  logic       push;
  logic       push_head;
  logic       push_entry;
  logic       refill;

  assign full = head_valid & (stored == 2'd3);
  assign push = word_valid & !full;
  assign refill = pop_local & (stored != 2'd0);
  assign push_head = push & (!head_valid | (pop_local & (stored == 2'd0)));
  assign push_entry = push & !push_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      stored <= 2'd0;
      head_valid <= 1'b0;
      overflow <= 1'b0;
    end else begin
      if (push_entry) begin
        write_pointer <= (write_pointer == 2'd2) ? 2'd0 : write_pointer + 2'd1;
      end
      if (refill) begin
        read_pointer <= (read_pointer == 2'd2) ? 2'd0 : read_pointer + 2'd1;
      end
      if (push_entry & !refill) begin
        stored <= stored + 2'd1;
      end else if (refill & !push_entry) begin
        stored <= stored - 2'd1;
      end
      if (push_head | refill) begin
        head_valid <= 1'b1;
      end else if (pop_local) begin
        head_valid <= 1'b0;
      end
      overflow <= word_valid & full;
    end
  end

  // Store each entry behind its own clock gate
  wire [2:0][84:0] entries;

  for (genvar index = 0; index < 3; index++) begin : entry
    logic        entry_clk;
    logic [84:0] value;

    clock_gate u_entry_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (push_entry & (write_pointer == 2'(index))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= word;
    end

    assign entries[index] = value;
  end

  // Load the head register from the oldest entry or straight from the new word
  logic        head_clk;
  logic [84:0] head;

  clock_gate u_head_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (push_head | refill),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= refill ? entries[read_pointer] : word;
  end

  assign {head_tag, head_bin, head_updated, head_data} = head;

endmodule
