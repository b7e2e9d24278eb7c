module reset_synchronizer (
  input  logic core_clk,
  input  logic cfg_clk,
  input  logic core_rst_n,
  input  logic cfg_rst_n,

  output logic core_reset_n,
  output logic cfg_reset_n,
  output logic core_reset_n_in_cfg,
  output logic cfg_reset_n_in_core
);

  // own domains
  sync_cell u_core_sync (
    .clk      (core_clk),
    .data_in  (core_rst_n),
    .data_out (core_reset_n)
  );

  sync_cell u_cfg_sync (
    .clk      (cfg_clk),
    .data_in  (cfg_rst_n),
    .data_out (cfg_reset_n)
  );

  // each synchronized reset into the other domain
  sync_cell u_core_to_cfg_sync (
    .clk      (cfg_clk),
    .data_in  (core_reset_n),
    .data_out (core_reset_n_in_cfg)
  );

  sync_cell u_cfg_to_core_sync (
    .clk      (core_clk),
    .data_in  (cfg_reset_n),
    .data_out (cfg_reset_n_in_core)
  );

endmodule
