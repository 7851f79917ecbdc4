// ============================================================================
// pattern_chip.sv
// Chip pins in the column order of the patterns
// ============================================================================

module pattern_chip (
  input  logic [0:26] drive,
  output wire  [0:12] observe
);

  kilsyth_top u_chip (
    .core_clk     (drive[0]),
    .bus_clk      (drive[1]),
    .spi_sck      (drive[2]),
    .rst_n        (drive[3]),
    .bist_mode    (drive[4]),
    .scan_mode    (drive[5]),
    .scan_en      (drive[6]),
    .spi_cs_n     (drive[7]),
    .spi_mosi     (drive[8]),
    .cmd_valid    (drive[9]),
    .cmd_data     (drive[10:17]),
    .res_ready    (drive[18]),
    .servo_strobe (drive[19]),
    .servo_pos    (drive[20:26]),
    .bist_done    (observe[0]),
    .bist_fail    (observe[1]),
    .spi_miso     (observe[2]),
    .cmd_ready    (observe[3]),
    .res_valid    (observe[4]),
    .res_data     (observe[5:12])
  );

endmodule
