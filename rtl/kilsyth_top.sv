// ============================================================================
// kilsyth_top.sv
// Chip top: pad ring around the cache manager core
// ============================================================================

module kilsyth_top (
  input  wire        core_clk,
  input  wire        bus_clk,
  input  wire        spi_sck,
  input  wire        rst_n,
  input  wire        bist_mode,
  input  wire        scan_mode,
  input  wire        scan_en,
  input  wire  [7:0] cmd_data,
  input  wire        cmd_valid,
  output logic       cmd_ready,
  output logic [7:0] res_data,
  output logic       res_valid,
  input  wire        res_ready,
  input  wire        spi_cs_n,
  input  wire        spi_mosi,
  output logic       spi_miso,
  input  wire  [6:0] servo_pos,
  input  wire        servo_strobe,
  output logic       bist_done,
  output logic       bist_fail
);

  // Core side of the pads
  logic       core_clk_core;
  logic       bus_clk_core;
  logic       spi_sck_core;
  logic       rst_n_core;
  logic       bist_mode_core;
  logic       scan_mode_core;
  logic       scan_en_core;
  logic [7:0] cmd_data_core;
  logic       cmd_valid_core;
  logic       cmd_ready_core;
  logic [7:0] res_data_core;
  logic       res_valid_core;
  logic       res_ready_core;
  logic       spi_cs_n_core;
  logic       spi_mosi_core;
  logic       spi_miso_core;
  logic [6:0] servo_pos_core;
  logic       servo_strobe_core;
  logic       bist_done_core;
  logic       bist_fail_core;

  // Input pads
  sg13g2_IOPadIn u_pad_cmd_data_0 (.pad(cmd_data[0]), .p2c(cmd_data_core[0]));
  sg13g2_IOPadIn u_pad_cmd_data_1 (.pad(cmd_data[1]), .p2c(cmd_data_core[1]));
  sg13g2_IOPadIn u_pad_cmd_data_2 (.pad(cmd_data[2]), .p2c(cmd_data_core[2]));
  sg13g2_IOPadIn u_pad_cmd_data_3 (.pad(cmd_data[3]), .p2c(cmd_data_core[3]));
  sg13g2_IOPadIn u_pad_cmd_data_4 (.pad(cmd_data[4]), .p2c(cmd_data_core[4]));
  sg13g2_IOPadIn u_pad_cmd_data_5 (.pad(cmd_data[5]), .p2c(cmd_data_core[5]));
  sg13g2_IOPadIn u_pad_cmd_data_6 (.pad(cmd_data[6]), .p2c(cmd_data_core[6]));
  sg13g2_IOPadIn u_pad_cmd_data_7 (.pad(cmd_data[7]), .p2c(cmd_data_core[7]));
  sg13g2_IOPadIn u_pad_cmd_valid (.pad(cmd_valid), .p2c(cmd_valid_core));
  sg13g2_IOPadIn u_pad_res_ready (.pad(res_ready), .p2c(res_ready_core));
  sg13g2_IOPadIn u_pad_core_clk (.pad(core_clk), .p2c(core_clk_core));
  sg13g2_IOPadIn u_pad_bus_clk (.pad(bus_clk), .p2c(bus_clk_core));
  sg13g2_IOPadIn u_pad_spi_sck (.pad(spi_sck), .p2c(spi_sck_core));
  sg13g2_IOPadIn u_pad_spi_cs_n (.pad(spi_cs_n), .p2c(spi_cs_n_core));
  sg13g2_IOPadIn u_pad_spi_mosi (.pad(spi_mosi), .p2c(spi_mosi_core));
  sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(rst_n_core));
  sg13g2_IOPadIn u_pad_bist_mode (.pad(bist_mode), .p2c(bist_mode_core));
  sg13g2_IOPadIn u_pad_servo_pos_0 (.pad(servo_pos[0]), .p2c(servo_pos_core[0]));
  sg13g2_IOPadIn u_pad_servo_pos_1 (.pad(servo_pos[1]), .p2c(servo_pos_core[1]));
  sg13g2_IOPadIn u_pad_servo_pos_2 (.pad(servo_pos[2]), .p2c(servo_pos_core[2]));
  sg13g2_IOPadIn u_pad_servo_pos_3 (.pad(servo_pos[3]), .p2c(servo_pos_core[3]));
  sg13g2_IOPadIn u_pad_servo_pos_4 (.pad(servo_pos[4]), .p2c(servo_pos_core[4]));
  sg13g2_IOPadIn u_pad_servo_pos_5 (.pad(servo_pos[5]), .p2c(servo_pos_core[5]));
  sg13g2_IOPadIn u_pad_servo_pos_6 (.pad(servo_pos[6]), .p2c(servo_pos_core[6]));
  sg13g2_IOPadIn u_pad_servo_strobe (.pad(servo_strobe), .p2c(servo_strobe_core));
  sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(scan_en_core));
  sg13g2_IOPadIn u_pad_scan_mode (.pad(scan_mode), .p2c(scan_mode_core));

  // Output pads
  sg13g2_IOPadOut16mA u_pad_cmd_ready (.pad(cmd_ready), .c2p(cmd_ready_core));
  sg13g2_IOPadOut16mA u_pad_res_data_0 (.pad(res_data[0]), .c2p(res_data_core[0]));
  sg13g2_IOPadOut16mA u_pad_res_data_1 (.pad(res_data[1]), .c2p(res_data_core[1]));
  sg13g2_IOPadOut16mA u_pad_res_data_2 (.pad(res_data[2]), .c2p(res_data_core[2]));
  sg13g2_IOPadOut16mA u_pad_res_data_3 (.pad(res_data[3]), .c2p(res_data_core[3]));
  sg13g2_IOPadOut16mA u_pad_res_data_4 (.pad(res_data[4]), .c2p(res_data_core[4]));
  sg13g2_IOPadOut16mA u_pad_res_data_5 (.pad(res_data[5]), .c2p(res_data_core[5]));
  sg13g2_IOPadOut16mA u_pad_res_data_6 (.pad(res_data[6]), .c2p(res_data_core[6]));
  sg13g2_IOPadOut16mA u_pad_res_data_7 (.pad(res_data[7]), .c2p(res_data_core[7]));
  sg13g2_IOPadOut16mA u_pad_res_valid (.pad(res_valid), .c2p(res_valid_core));
  sg13g2_IOPadOut16mA u_pad_bist_done (.pad(bist_done), .c2p(bist_done_core));
  sg13g2_IOPadOut16mA u_pad_bist_fail (.pad(bist_fail), .c2p(bist_fail_core));
  sg13g2_IOPadOut16mA u_pad_spi_miso (.pad(spi_miso), .c2p(spi_miso_core));

  // Supply pads, one of each kind per side
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_east ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_west ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_west ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west ();

  // Core
  kilsyth_core u_core (
    .core_clk     (core_clk_core),
    .bus_clk      (bus_clk_core),
    .spi_sck      (spi_sck_core),
    .rst_n        (rst_n_core),
    .bist_mode    (bist_mode_core),
    .scan_mode    (scan_mode_core),
    .scan_en      (scan_en_core),
    .cmd_data     (cmd_data_core),
    .cmd_valid    (cmd_valid_core),
    .cmd_ready    (cmd_ready_core),
    .res_data     (res_data_core),
    .res_valid    (res_valid_core),
    .res_ready    (res_ready_core),
    .spi_cs_n     (spi_cs_n_core),
    .spi_mosi     (spi_mosi_core),
    .spi_miso     (spi_miso_core),
    .servo_pos    (servo_pos_core),
    .servo_strobe (servo_strobe_core),
    .bist_done    (bist_done_core),
    .bist_fail    (bist_fail_core)
  );

endmodule
