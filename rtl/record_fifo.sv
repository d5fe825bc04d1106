// Defect record FIFO

module record_fifo (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         record_valid,
  input  logic [31:0]  record_position,
  input  logic [15:0]  record_length,
  input  logic [15:0]  record_mask,
  input  logic [15:0]  record_peak,
  input  logic [3:0]   record_segment,
  input  logic [31:0]  record_excess,
  input  logic [8:0]   record_bin,
  output logic         entry_valid,
  output logic [159:0] entry,
  input  logic         entry_taken,
  output logic         record_drop,
  output logic [31:0]  written_count,
  output logic         full
);

  // Lay out the record
  // Bits 255:160 are always zero and are not kept in the output register.
  logic [255:0] record;

  assign record[15:0] = written_count[15:0];
  assign record[31:16] = record_length;
  assign record[63:32] = record_position;
  assign record[79:64] = record_mask;
  assign record[95:80] = record_peak;
  assign record[99:96] = record_segment;
  assign record[108:100] = record_bin;
  assign record[127:109] = '0;
  assign record[159:128] = record_excess;
  assign record[255:160] = '0;

  // Count the stored records
  logic [7:0] write_address;
  logic [7:0] read_address;
  logic [8:0] stored;
  logic       write;
  logic       read;
  logic       read_pending;

  assign full = stored[8];
  assign write = record_valid & !full;
  assign record_drop = record_valid & full;

  // Read only in a cycle without a write, because the SRAMs have one port.
  // Records arrive at least two cycles apart, so a read waits one cycle at most.
  assign read = !write & (stored != 9'd0) & !read_pending & (!entry_valid | entry_taken);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_address <= 8'd0;
      read_address <= 8'd0;
      stored <= 9'd0;
      written_count <= 32'd0;
      read_pending <= 1'b0;
    end else begin
      if (write) begin
        write_address <= write_address + 8'd1;
        written_count <= written_count + 32'd1;
      end
      if (read) begin
        read_address <= read_address + 8'd1;
      end
      if (write) begin
        stored <= stored + 9'd1;
      end else if (read) begin
        stored <= stored - 9'd1;
      end
      read_pending <= read;
    end
  end

  // Keep the record in two SRAMs at one address
  logic [7:0]   address;
  logic [127:0] read_low;
  logic [127:0] read_high;

  assign address = write ? write_address : read_address;

  record_ram u_record_low (
    .clk        (clk),
    .enable     (write | read),
    .write      (write),
    .address    (address),
    .write_data (record[127:0]),
    .read_data  (read_low)
  );

  record_ram u_record_high (
    .clk        (clk),
    .enable     (write | read),
    .write      (write),
    .address    (address),
    .write_data (record[255:128]),
    .read_data  (read_high)
  );

  // Capture the read in the cycle after it
  logic entry_clk;

  clock_gate u_entry_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (read_pending),
    .scan_en   (scan_en),
    .gated_clk (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry <= {read_high[31:0], read_low};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else if (read_pending) begin
      entry_valid <= 1'b1;
    end else if (entry_taken) begin
      entry_valid <= 1'b0;
    end
  end

  // The upper SRAM word carries only the integrated excess
  logic unused_high;

  assign unused_high = ^read_high[127:32];

endmodule
