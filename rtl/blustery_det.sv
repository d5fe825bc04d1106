// Blustery-DET top level

module blustery_det (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clk_reg,
  input  logic         rst_reg_n,
  input  logic [255:0] smp_data,
  input  logic [15:0]  smp_valid,
  input  logic [31:0]  pos_word,
  input  logic         pos_valid,
  output logic [63:0]  dma_data,
  output logic         dma_valid,
  output logic         dma_last,
  input  logic         dma_ready,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         scan_en,
  input  logic [27:0]  scan_in,
  output logic [27:0]  scan_out
);

  // Resets
  logic       core_reset_n;
  logic [3:0] collector_reset_n;
  logic       port_reset_n;
  logic       port_core_reset_n;
  logic       bridge_port_reset_n;
  logic       bridge_core_reset_n;

  reset_unit u_reset_unit (
    .clk                 (clk),
    .clk_reg             (clk_reg),
    .rst_n               (rst_n),
    .rst_reg_n           (rst_reg_n),
    .core_reset_n        (core_reset_n),
    .collector_reset_n   (collector_reset_n),
    .port_reset_n        (port_reset_n),
    .port_core_reset_n   (port_core_reset_n),
    .bridge_port_reset_n (bridge_port_reset_n),
    .bridge_core_reset_n (bridge_core_reset_n)
  );

  // Bin unit
  logic [15:0]     angle_zero;
  logic [3:0][8:0] bin_index;
  logic [3:0]      bin_valid;
  logic [31:0]     paired_word;
  logic [8:0]      paired_bin;
  logic            position_seen;
  logic            bin_close;

  bin_unit u_bin_unit (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .pos_word      (pos_word),
    .pos_valid     (pos_valid),
    .angle_zero    (angle_zero),
    .bin_index     (bin_index),
    .bin_valid     (bin_valid),
    .paired_word   (paired_word),
    .paired_bin    (paired_bin),
    .position_seen (position_seen),
    .bin_close     (bin_close)
  );

  // Collectors
  logic [3:0][3:0]  det_flag;
  logic [3:0][63:0] det_excess;
  logic [3:0]       haze_valid;
  logic [3:0][63:0] haze_data;
  logic [3:0][3:0]  haze_updated;
  logic [3:0][8:0]  haze_bin;
  logic [3:0][7:0]  haze_tag;
  logic [3:0]       cfg_req;
  logic [3:0]       cfg_we;
  logic [3:0][12:0] cfg_addr;
  logic [3:0][31:0] cfg_wdata;
  logic [3:0]       cfg_ack;
  logic [3:0][31:0] cfg_rdata;
  logic [3:0][5:0]  collector_scan_out;

  collector u_collector0 (
    .clk          (clk),
    .rst_n        (collector_reset_n[0]),
    .smp_data     (smp_data[63:0]),
    .smp_valid    (smp_valid[3:0]),
    .bin_index    (bin_index[0]),
    .bin_valid    (bin_valid[0]),
    .det_flag     (det_flag[0]),
    .det_excess   (det_excess[0]),
    .haze_valid   (haze_valid[0]),
    .haze_data    (haze_data[0]),
    .haze_updated (haze_updated[0]),
    .haze_bin     (haze_bin[0]),
    .haze_tag     (haze_tag[0]),
    .cfg_req      (cfg_req[0]),
    .cfg_we       (cfg_we[0]),
    .cfg_addr     (cfg_addr[0]),
    .cfg_wdata    (cfg_wdata[0]),
    .cfg_ack      (cfg_ack[0]),
    .cfg_rdata    (cfg_rdata[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[5:0]),
    .scan_out     (collector_scan_out[0])
  );

  collector u_collector1 (
    .clk          (clk),
    .rst_n        (collector_reset_n[1]),
    .smp_data     (smp_data[127:64]),
    .smp_valid    (smp_valid[7:4]),
    .bin_index    (bin_index[1]),
    .bin_valid    (bin_valid[1]),
    .det_flag     (det_flag[1]),
    .det_excess   (det_excess[1]),
    .haze_valid   (haze_valid[1]),
    .haze_data    (haze_data[1]),
    .haze_updated (haze_updated[1]),
    .haze_bin     (haze_bin[1]),
    .haze_tag     (haze_tag[1]),
    .cfg_req      (cfg_req[1]),
    .cfg_we       (cfg_we[1]),
    .cfg_addr     (cfg_addr[1]),
    .cfg_wdata    (cfg_wdata[1]),
    .cfg_ack      (cfg_ack[1]),
    .cfg_rdata    (cfg_rdata[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:6]),
    .scan_out     (collector_scan_out[1])
  );

  collector u_collector2 (
    .clk          (clk),
    .rst_n        (collector_reset_n[2]),
    .smp_data     (smp_data[191:128]),
    .smp_valid    (smp_valid[11:8]),
    .bin_index    (bin_index[2]),
    .bin_valid    (bin_valid[2]),
    .det_flag     (det_flag[2]),
    .det_excess   (det_excess[2]),
    .haze_valid   (haze_valid[2]),
    .haze_data    (haze_data[2]),
    .haze_updated (haze_updated[2]),
    .haze_bin     (haze_bin[2]),
    .haze_tag     (haze_tag[2]),
    .cfg_req      (cfg_req[2]),
    .cfg_we       (cfg_we[2]),
    .cfg_addr     (cfg_addr[2]),
    .cfg_wdata    (cfg_wdata[2]),
    .cfg_ack      (cfg_ack[2]),
    .cfg_rdata    (cfg_rdata[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[17:12]),
    .scan_out     (collector_scan_out[2])
  );

  collector u_collector3 (
    .clk          (clk),
    .rst_n        (collector_reset_n[3]),
    .smp_data     (smp_data[255:192]),
    .smp_valid    (smp_valid[15:12]),
    .bin_index    (bin_index[3]),
    .bin_valid    (bin_valid[3]),
    .det_flag     (det_flag[3]),
    .det_excess   (det_excess[3]),
    .haze_valid   (haze_valid[3]),
    .haze_data    (haze_data[3]),
    .haze_updated (haze_updated[3]),
    .haze_bin     (haze_bin[3]),
    .haze_tag     (haze_tag[3]),
    .cfg_req      (cfg_req[3]),
    .cfg_we       (cfg_we[3]),
    .cfg_addr     (cfg_addr[3]),
    .cfg_wdata    (cfg_wdata[3]),
    .cfg_ack      (cfg_ack[3]),
    .cfg_rdata    (cfg_rdata[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[23:18]),
    .scan_out     (collector_scan_out[3])
  );

  // Scan chains
  // The top's own three chains are stitched in the flow, so their outputs are tied
  // low here and their inputs stay open.
  assign scan_out = {4'b0000, collector_scan_out};

  logic unused_scan_in;

  assign unused_scan_in = ^scan_in[27:24];

  // Flag reducers
  logic [3:0][3:0]  reduced_flags;
  logic [3:0][15:0] reduced_peak;
  logic [3:0][1:0]  reduced_lane;
  logic [3:0][17:0] reduced_sum;

  for (genvar c = 0; c < 4; c++) begin : reducer
    flag_reducer u_flag_reducer (
      .clk        (clk),
      .rst_n      (core_reset_n),
      .det_flag   (det_flag[c]),
      .det_excess (det_excess[c]),
      .flags      (reduced_flags[c]),
      .peak       (reduced_peak[c]),
      .peak_lane  (reduced_lane[c]),
      .excess_sum (reduced_sum[c])
    );
  end

  // Defect fusion
  logic        record_valid;
  logic [31:0] record_position;
  logic [15:0] record_length;
  logic [15:0] record_mask;
  logic [15:0] record_peak;
  logic [3:0]  record_segment;
  logic [31:0] record_excess;
  logic [8:0]  record_bin;

  defect_fusion u_defect_fusion (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .flags           (reduced_flags),
    .peak            (reduced_peak),
    .peak_lane       (reduced_lane),
    .excess_sum      (reduced_sum),
    .paired_word     (paired_word),
    .paired_bin      (paired_bin),
    .record_valid    (record_valid),
    .record_position (record_position),
    .record_length   (record_length),
    .record_mask     (record_mask),
    .record_peak     (record_peak),
    .record_segment  (record_segment),
    .record_excess   (record_excess),
    .record_bin      (record_bin)
  );

  // Record FIFO
  logic         entry_valid;
  logic [159:0] entry;
  logic         entry_taken;
  logic         record_drop;
  logic [31:0]  record_count;
  logic         record_full;

  record_fifo u_record_fifo (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .record_valid    (record_valid),
    .record_position (record_position),
    .record_length   (record_length),
    .record_mask     (record_mask),
    .record_peak     (record_peak),
    .record_segment  (record_segment),
    .record_excess   (record_excess),
    .record_bin      (record_bin),
    .entry_valid     (entry_valid),
    .entry           (entry),
    .entry_taken     (entry_taken),
    .record_drop     (record_drop),
    .written_count   (record_count),
    .full            (record_full)
  );

  // Haze buffer
  logic        haze_beat_valid;
  logic [63:0] haze_beat;
  logic        haze_beat_taken;
  logic        haze_bin_drop;
  logic [2:0]  haze_mismatch_words;
  logic [2:0]  haze_overflow_words;
  logic        haze_low_space;

  haze_buffer u_haze_buffer (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .haze_valid     (haze_valid),
    .haze_data      (haze_data),
    .haze_updated   (haze_updated),
    .haze_bin       (haze_bin),
    .haze_tag       (haze_tag),
    .bin_close      (bin_close),
    .beat_valid     (haze_beat_valid),
    .beat           (haze_beat),
    .beat_taken     (haze_beat_taken),
    .bin_drop       (haze_bin_drop),
    .mismatch_words (haze_mismatch_words),
    .overflow_words (haze_overflow_words),
    .low_space      (haze_low_space)
  );

  // Stream merge
  stream_merge u_stream_merge (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .record_valid (entry_valid),
    .record       (entry),
    .record_taken (entry_taken),
    .haze_valid   (haze_beat_valid),
    .haze_beat    (haze_beat),
    .haze_taken   (haze_beat_taken),
    .dma_data     (dma_data),
    .dma_valid    (dma_valid),
    .dma_last     (dma_last),
    .dma_ready    (dma_ready)
  );

  // Register port
  logic        request_toggle;
  logic        request_write;
  logic [15:0] request_address;
  logic [31:0] request_data;
  logic        answer_toggle;
  logic [31:0] answer_data;
  logic        bridge_ready;

  reg_port u_reg_port (
    .clk_reg         (clk_reg),
    .port_reset_n    (port_reset_n),
    .core_reset_n    (port_core_reset_n),
    .scan_en         (scan_en),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .request_toggle  (request_toggle),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .answer_toggle   (answer_toggle),
    .answer_data     (answer_data),
    .bridge_ready    (bridge_ready)
  );

  logic        register_write;
  logic [11:0] register_address;
  logic [31:0] register_data;
  logic [31:0] register_read_data;

  reg_bridge u_reg_bridge (
    .clk                (clk),
    .core_reset_n       (core_reset_n),
    .port_core_reset_n  (bridge_core_reset_n),
    .port_reset_n       (bridge_port_reset_n),
    .scan_en            (scan_en),
    .request_toggle     (request_toggle),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_data       (request_data),
    .answer_toggle      (answer_toggle),
    .answer_data        (answer_data),
    .bridge_ready       (bridge_ready),
    .register_write     (register_write),
    .register_address   (register_address),
    .register_data      (register_data),
    .register_read_data (register_read_data),
    .cfg_req            (cfg_req),
    .cfg_we             (cfg_we),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_ack            (cfg_ack),
    .cfg_rdata          (cfg_rdata)
  );

  // Top registers
  top_registers u_top_registers (
    .clk                 (clk),
    .rst_n               (core_reset_n),
    .scan_en             (scan_en),
    .write               (register_write),
    .address             (register_address),
    .write_data          (register_data),
    .read_data           (register_read_data),
    .angle_zero          (angle_zero),
    .record_drop         (record_drop),
    .haze_bin_drop       (haze_bin_drop),
    .haze_mismatch_words (haze_mismatch_words),
    .haze_overflow_words (haze_overflow_words),
    .record_count        (record_count),
    .position_seen       (position_seen),
    .record_full         (record_full),
    .haze_low_space      (haze_low_space)
  );

endmodule
