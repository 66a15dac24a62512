// Pad ring of the receiver chip: one kit I/O cell per signal, the supply and reserved pads, and the core.
module brx_chip (
  input  wire       core_clk,
  input  wire       smp_clk,
  input  wire       host_clk,
  input  wire       core_rst_n,
  input  wire       host_rst_n,
  input  wire       test_mode,
  input  wire       scan_en,
  input  wire [5:0] b0_i,
  input  wire [5:0] b0_q,
  input  wire [5:0] b1_i,
  input  wire [5:0] b1_q,
  input  wire [7:0] hi_data,
  input  wire       hi_valid,
  input  wire       ho_ready,
  output wire       hi_ready,
  output wire [7:0] ho_data,
  output wire       ho_valid
);

  // CORE SIDE OF THE PADS
  logic       core_clk_in;
  logic       smp_clk_in;
  logic       host_clk_in;
  logic       core_rst_n_in;
  logic       host_rst_n_in;
  logic       test_mode_in;
  logic       scan_en_in;
  logic [5:0] b0_i_in;
  logic [5:0] b0_q_in;
  logic [5:0] b1_i_in;
  logic [5:0] b1_q_in;
  logic [7:0] hi_data_in;
  logic       hi_valid_in;
  logic       ho_ready_in;
  logic       hi_ready_out;
  logic [7:0] ho_data_out;
  logic       ho_valid_out;

  // CLOCKS, RESETS AND TEST
  sg13g2_IOPadIn u_pad_core_clk (.pad(core_clk), .p2c(core_clk_in));
  sg13g2_IOPadIn u_pad_smp_clk (.pad(smp_clk), .p2c(smp_clk_in));
  sg13g2_IOPadIn u_pad_host_clk (.pad(host_clk), .p2c(host_clk_in));
  sg13g2_IOPadIn u_pad_core_rst_n (.pad(core_rst_n), .p2c(core_rst_n_in));
  sg13g2_IOPadIn u_pad_host_rst_n (.pad(host_rst_n), .p2c(host_rst_n_in));
  sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(test_mode_in));
  sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(scan_en_in));

  // BEAM 0 SAMPLES
  sg13g2_IOPadIn u_pad_b0_i_0 (.pad(b0_i[0]), .p2c(b0_i_in[0]));
  sg13g2_IOPadIn u_pad_b0_i_1 (.pad(b0_i[1]), .p2c(b0_i_in[1]));
  sg13g2_IOPadIn u_pad_b0_i_2 (.pad(b0_i[2]), .p2c(b0_i_in[2]));
  sg13g2_IOPadIn u_pad_b0_i_3 (.pad(b0_i[3]), .p2c(b0_i_in[3]));
  sg13g2_IOPadIn u_pad_b0_i_4 (.pad(b0_i[4]), .p2c(b0_i_in[4]));
  sg13g2_IOPadIn u_pad_b0_i_5 (.pad(b0_i[5]), .p2c(b0_i_in[5]));
  sg13g2_IOPadIn u_pad_b0_q_0 (.pad(b0_q[0]), .p2c(b0_q_in[0]));
  sg13g2_IOPadIn u_pad_b0_q_1 (.pad(b0_q[1]), .p2c(b0_q_in[1]));
  sg13g2_IOPadIn u_pad_b0_q_2 (.pad(b0_q[2]), .p2c(b0_q_in[2]));
  sg13g2_IOPadIn u_pad_b0_q_3 (.pad(b0_q[3]), .p2c(b0_q_in[3]));
  sg13g2_IOPadIn u_pad_b0_q_4 (.pad(b0_q[4]), .p2c(b0_q_in[4]));
  sg13g2_IOPadIn u_pad_b0_q_5 (.pad(b0_q[5]), .p2c(b0_q_in[5]));

  // BEAM 1 SAMPLES
  sg13g2_IOPadIn u_pad_b1_i_0 (.pad(b1_i[0]), .p2c(b1_i_in[0]));
  sg13g2_IOPadIn u_pad_b1_i_1 (.pad(b1_i[1]), .p2c(b1_i_in[1]));
  sg13g2_IOPadIn u_pad_b1_i_2 (.pad(b1_i[2]), .p2c(b1_i_in[2]));
  sg13g2_IOPadIn u_pad_b1_i_3 (.pad(b1_i[3]), .p2c(b1_i_in[3]));
  sg13g2_IOPadIn u_pad_b1_i_4 (.pad(b1_i[4]), .p2c(b1_i_in[4]));
  sg13g2_IOPadIn u_pad_b1_i_5 (.pad(b1_i[5]), .p2c(b1_i_in[5]));
  sg13g2_IOPadIn u_pad_b1_q_0 (.pad(b1_q[0]), .p2c(b1_q_in[0]));
  sg13g2_IOPadIn u_pad_b1_q_1 (.pad(b1_q[1]), .p2c(b1_q_in[1]));
  sg13g2_IOPadIn u_pad_b1_q_2 (.pad(b1_q[2]), .p2c(b1_q_in[2]));
  sg13g2_IOPadIn u_pad_b1_q_3 (.pad(b1_q[3]), .p2c(b1_q_in[3]));
  sg13g2_IOPadIn u_pad_b1_q_4 (.pad(b1_q[4]), .p2c(b1_q_in[4]));
  sg13g2_IOPadIn u_pad_b1_q_5 (.pad(b1_q[5]), .p2c(b1_q_in[5]));

  // HOST INPUT LINK
  sg13g2_IOPadIn u_pad_hi_data_0 (.pad(hi_data[0]), .p2c(hi_data_in[0]));
  sg13g2_IOPadIn u_pad_hi_data_1 (.pad(hi_data[1]), .p2c(hi_data_in[1]));
  sg13g2_IOPadIn u_pad_hi_data_2 (.pad(hi_data[2]), .p2c(hi_data_in[2]));
  sg13g2_IOPadIn u_pad_hi_data_3 (.pad(hi_data[3]), .p2c(hi_data_in[3]));
  sg13g2_IOPadIn u_pad_hi_data_4 (.pad(hi_data[4]), .p2c(hi_data_in[4]));
  sg13g2_IOPadIn u_pad_hi_data_5 (.pad(hi_data[5]), .p2c(hi_data_in[5]));
  sg13g2_IOPadIn u_pad_hi_data_6 (.pad(hi_data[6]), .p2c(hi_data_in[6]));
  sg13g2_IOPadIn u_pad_hi_data_7 (.pad(hi_data[7]), .p2c(hi_data_in[7]));
  sg13g2_IOPadIn u_pad_hi_valid (.pad(hi_valid), .p2c(hi_valid_in));
  sg13g2_IOPadOut16mA u_pad_hi_ready (.pad(hi_ready), .c2p(hi_ready_out));

  // HOST OUTPUT LINK
  sg13g2_IOPadOut16mA u_pad_ho_data_0 (.pad(ho_data[0]), .c2p(ho_data_out[0]));
  sg13g2_IOPadOut16mA u_pad_ho_data_1 (.pad(ho_data[1]), .c2p(ho_data_out[1]));
  sg13g2_IOPadOut16mA u_pad_ho_data_2 (.pad(ho_data[2]), .c2p(ho_data_out[2]));
  sg13g2_IOPadOut16mA u_pad_ho_data_3 (.pad(ho_data[3]), .c2p(ho_data_out[3]));
  sg13g2_IOPadOut16mA u_pad_ho_data_4 (.pad(ho_data[4]), .c2p(ho_data_out[4]));
  sg13g2_IOPadOut16mA u_pad_ho_data_5 (.pad(ho_data[5]), .c2p(ho_data_out[5]));
  sg13g2_IOPadOut16mA u_pad_ho_data_6 (.pad(ho_data[6]), .c2p(ho_data_out[6]));
  sg13g2_IOPadOut16mA u_pad_ho_data_7 (.pad(ho_data[7]), .c2p(ho_data_out[7]));
  sg13g2_IOPadOut16mA u_pad_ho_valid (.pad(ho_valid), .c2p(ho_valid_out));
  sg13g2_IOPadIn u_pad_ho_ready (.pad(ho_ready), .p2c(ho_ready_in));

  // CORE SUPPLY
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_west_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_west_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_east_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south_1 ();

  // I/O SUPPLY
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south_0 ();

  // Reserved for the process and temperature monitor, which the core leaves unconnected. The
  // floorplan joins each pad to its bond pad by a net of the layout alone.
  (* keep *) sg13g2_IOPadAnalog u_pad_reserved_west_0 ();
  (* keep *) sg13g2_IOPadAnalog u_pad_reserved_west_1 ();
  (* keep *) sg13g2_IOPadAnalog u_pad_reserved_south_0 ();
  (* keep *) sg13g2_IOPadAnalog u_pad_reserved_south_1 ();

  // CORE
  brx_core u_core (
    .core_clk   (core_clk_in),
    .smp_clk    (smp_clk_in),
    .host_clk   (host_clk_in),
    .core_rst_n (core_rst_n_in),
    .host_rst_n (host_rst_n_in),
    .test_mode  (test_mode_in),
    .scan_en    (scan_en_in),
    .b0_i       (b0_i_in),
    .b0_q       (b0_q_in),
    .b1_i       (b1_i_in),
    .b1_q       (b1_q_in),
    .hi_data    (hi_data_in),
    .hi_valid   (hi_valid_in),
    .ho_ready   (ho_ready_in),
    .hi_ready   (hi_ready_out),
    .ho_data    (ho_data_out),
    .ho_valid   (ho_valid_out)
  );

endmodule
