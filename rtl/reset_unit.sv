// Reset synchronizers

module reset_unit (
  input  logic       clk,
  input  logic       clk_reg,
  input  logic       rst_n,
  input  logic       rst_reg_n,
  output logic       core_reset_n,
  output logic [3:0] collector_reset_n,
  output logic       port_reset_n,
  output logic       port_core_reset_n,
  output logic       bridge_port_reset_n,
  output logic       bridge_core_reset_n
);

  // Synchronize the core reset pin
  logic core_sync_n;

  sync_2ff u_core_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (rst_n),
    .data_out (core_sync_n)
  );

  // Copy the core reset for the top and each collector
  // Every copy is kept as its own flop, so that the one for a collector can be placed
  // beside it. They share one source, so every collector leaves reset in the same cycle.
  (* keep *)
  always_ff @(posedge clk) begin
    core_reset_n <= core_sync_n;
  end

  for (genvar c = 0; c < 4; c++) begin : collector_copy
    logic copy_n;

    (* keep *)
    always_ff @(posedge clk) begin
      copy_n <= core_sync_n;
    end

    assign collector_reset_n[c] = copy_n;
  end

  // Synchronize the register-port reset pin
  sync_2ff u_port_sync (
    .clk      (clk_reg),
    .rst_n    (1'b1),
    .data_in  (rst_reg_n),
    .data_out (port_reset_n)
  );

  // Carry each reset into the other domain
  sync_2ff u_core_to_port (
    .clk      (clk_reg),
    .rst_n    (1'b1),
    .data_in  (core_reset_n),
    .data_out (port_core_reset_n)
  );

  sync_2ff u_port_to_core (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (port_reset_n),
    .data_out (bridge_port_reset_n)
  );

  // Return the port's copy of the core reset to the bridge
  sync_2ff u_port_core_to_core (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (port_core_reset_n),
    .data_out (bridge_core_reset_n)
  );

endmodule
