// ------------------------------------------------------------------
// veneer_chip.sv   Veneer-Demod chip with its pad ring
// ------------------------------------------------------------------

module veneer_chip (
  input  wire        CLK,
  input  wire        RST_N,
  input  wire        SAMP_CLK,
  input  wire [3:0]  SAMP_I,
  input  wire [3:0]  SAMP_Q,
  input  wire        SPI_SCK,
  input  wire        SPI_CS_N,
  input  wire        SPI_MOSI,
  output wire        SPI_MISO,
  output wire        IRQ,
  output wire        TPULSE,
  input  wire        TEST_CLK,
  input  wire        SCAN_EN,
  input  wire        TEST_MODE,
  input  wire [11:0] SCAN_IN,
  output wire [11:0] SCAN_OUT
);

  wire        clk;
  wire        rst_n;
  wire        samp_clk;
  wire [3:0]  samp_i;
  wire [3:0]  samp_q;
  wire        spi_sck;
  wire        spi_cs_n;
  wire        spi_mosi;
  wire        spi_miso;
  wire        irq;
  wire        tpulse;
  wire        test_clk;
  wire        scan_en;
  wire        test_mode;
  wire [11:0] scan_in;
  wire [11:0] scan_out;

  // ----------------------------------------------------------------
  // Core
  // ----------------------------------------------------------------
  veneer_core u_core (
    .CLK       (clk),
    .RST_N     (rst_n),
    .SAMP_CLK  (samp_clk),
    .SAMP_I    (samp_i),
    .SAMP_Q    (samp_q),
    .SPI_SCK   (spi_sck),
    .SPI_CS_N  (spi_cs_n),
    .SPI_MOSI  (spi_mosi),
    .SPI_MISO  (spi_miso),
    .IRQ       (irq),
    .TPULSE    (tpulse),
    .TEST_CLK  (test_clk),
    .SCAN_EN   (scan_en),
    .TEST_MODE (test_mode),
    .SCAN_IN   (scan_in),
    .SCAN_OUT  (scan_out)
  );

  // Pads are named u_pad_<side><position>_<signal>, with positions
  // counted from the south-west corner along each side. Supply pins of
  // every pad are joined by the ring, not in this netlist.

  // ----------------------------------------------------------------
  // West side, south to north
  // ----------------------------------------------------------------
  (* keep *)
  sg13g2_IOPadVss u_pad_w01_vss ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_w02_iovdd ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_w03_vdd ();

  sg13g2_IOPadIn u_pad_w04_samp_i0 (
    .pad (SAMP_I[0]),
    .p2c (samp_i[0])
  );

  sg13g2_IOPadIn u_pad_w05_samp_i1 (
    .pad (SAMP_I[1]),
    .p2c (samp_i[1])
  );

  sg13g2_IOPadIn u_pad_w06_samp_i2 (
    .pad (SAMP_I[2]),
    .p2c (samp_i[2])
  );

  sg13g2_IOPadIn u_pad_w07_samp_i3 (
    .pad (SAMP_I[3]),
    .p2c (samp_i[3])
  );

  sg13g2_IOPadIn u_pad_w08_samp_clk (
    .pad (SAMP_CLK),
    .p2c (samp_clk)
  );

  sg13g2_IOPadIn u_pad_w09_samp_q0 (
    .pad (SAMP_Q[0]),
    .p2c (samp_q[0])
  );

  sg13g2_IOPadIn u_pad_w10_samp_q1 (
    .pad (SAMP_Q[1]),
    .p2c (samp_q[1])
  );

  sg13g2_IOPadIn u_pad_w11_samp_q2 (
    .pad (SAMP_Q[2]),
    .p2c (samp_q[2])
  );

  sg13g2_IOPadIn u_pad_w12_samp_q3 (
    .pad (SAMP_Q[3]),
    .p2c (samp_q[3])
  );

  (* keep *)
  sg13g2_IOPadIOVss u_pad_w13_iovss ();

  (* keep *)
  sg13g2_IOPadVss u_pad_w14_vss ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_w15_iovdd ();

  // ----------------------------------------------------------------
  // North side, west to east
  // ----------------------------------------------------------------
  (* keep *)
  sg13g2_IOPadVdd u_pad_n01_vdd ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_n02_iovss ();

  (* keep *)
  sg13g2_IOPadVss u_pad_n03_vss ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_n04_iovdd ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_n05_vdd ();

  sg13g2_IOPadIn u_pad_n06_rst_n (
    .pad (RST_N),
    .p2c (rst_n)
  );

  sg13g2_IOPadIn u_pad_n07_clk (
    .pad (CLK),
    .p2c (clk)
  );

  sg13g2_IOPadIn u_pad_n08_spi_sck (
    .pad (SPI_SCK),
    .p2c (spi_sck)
  );

  sg13g2_IOPadIn u_pad_n09_spi_cs_n (
    .pad (SPI_CS_N),
    .p2c (spi_cs_n)
  );

  sg13g2_IOPadIn u_pad_n10_spi_mosi (
    .pad (SPI_MOSI),
    .p2c (spi_mosi)
  );

  sg13g2_IOPadOut30mA u_pad_n11_spi_miso (
    .pad (SPI_MISO),
    .c2p (spi_miso)
  );

  sg13g2_IOPadOut30mA u_pad_n12_irq (
    .pad (IRQ),
    .c2p (irq)
  );

  sg13g2_IOPadOut30mA u_pad_n13_tpulse (
    .pad (TPULSE),
    .c2p (tpulse)
  );

  // ----------------------------------------------------------------
  // East side, south to north
  // ----------------------------------------------------------------
  (* keep *)
  sg13g2_IOPadVss u_pad_e01_vss ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_e02_iovss ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_e03_vdd ();

  sg13g2_IOPadIn u_pad_e04_test_mode (
    .pad (TEST_MODE),
    .p2c (test_mode)
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_e05_scan_in6 (
    .pad (SCAN_IN[6]),
    .p2c (scan_in[6])
  );

  sg13g2_IOPadOut30mA u_pad_e06_scan_out6 (
    .pad (SCAN_OUT[6]),
    .c2p (scan_out[6])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_e07_scan_in7 (
    .pad (SCAN_IN[7]),
    .p2c (scan_in[7])
  );

  sg13g2_IOPadOut30mA u_pad_e08_scan_out7 (
    .pad (SCAN_OUT[7]),
    .c2p (scan_out[7])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_e09_scan_in8 (
    .pad (SCAN_IN[8]),
    .p2c (scan_in[8])
  );

  sg13g2_IOPadOut30mA u_pad_e10_scan_out8 (
    .pad (SCAN_OUT[8]),
    .c2p (scan_out[8])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_e11_scan_in9 (
    .pad (SCAN_IN[9]),
    .p2c (scan_in[9])
  );

  sg13g2_IOPadOut30mA u_pad_e12_scan_out9 (
    .pad (SCAN_OUT[9]),
    .c2p (scan_out[9])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_e13_scan_in10 (
    .pad (SCAN_IN[10]),
    .p2c (scan_in[10])
  );

  sg13g2_IOPadOut30mA u_pad_e14_scan_out10 (
    .pad (SCAN_OUT[10]),
    .c2p (scan_out[10])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_e15_scan_in11 (
    .pad (SCAN_IN[11]),
    .p2c (scan_in[11])
  );

  sg13g2_IOPadOut30mA u_pad_e16_scan_out11 (
    .pad (SCAN_OUT[11]),
    .c2p (scan_out[11])
  );

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_e17_iovdd ();

  (* keep *)
  sg13g2_IOPadVss u_pad_e18_vss ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_e19_iovss ();

  // ----------------------------------------------------------------
  // South side, west to east
  // ----------------------------------------------------------------
  (* keep *)
  sg13g2_IOPadVdd u_pad_s01_vdd ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_s02_iovss ();

  (* keep *)
  sg13g2_IOPadIn u_pad_s03_scan_in0 (
    .pad (SCAN_IN[0]),
    .p2c (scan_in[0])
  );

  sg13g2_IOPadOut30mA u_pad_s04_scan_out0 (
    .pad (SCAN_OUT[0]),
    .c2p (scan_out[0])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_s05_scan_in1 (
    .pad (SCAN_IN[1]),
    .p2c (scan_in[1])
  );

  sg13g2_IOPadOut30mA u_pad_s06_scan_out1 (
    .pad (SCAN_OUT[1]),
    .c2p (scan_out[1])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_s07_scan_in2 (
    .pad (SCAN_IN[2]),
    .p2c (scan_in[2])
  );

  sg13g2_IOPadOut30mA u_pad_s08_scan_out2 (
    .pad (SCAN_OUT[2]),
    .c2p (scan_out[2])
  );

  sg13g2_IOPadIn u_pad_s09_test_clk (
    .pad (TEST_CLK),
    .p2c (test_clk)
  );

  sg13g2_IOPadIn u_pad_s10_scan_en (
    .pad (SCAN_EN),
    .p2c (scan_en)
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_s11_scan_in3 (
    .pad (SCAN_IN[3]),
    .p2c (scan_in[3])
  );

  sg13g2_IOPadOut30mA u_pad_s12_scan_out3 (
    .pad (SCAN_OUT[3]),
    .c2p (scan_out[3])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_s13_scan_in4 (
    .pad (SCAN_IN[4]),
    .p2c (scan_in[4])
  );

  sg13g2_IOPadOut30mA u_pad_s14_scan_out4 (
    .pad (SCAN_OUT[4]),
    .c2p (scan_out[4])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_s15_scan_in5 (
    .pad (SCAN_IN[5]),
    .p2c (scan_in[5])
  );

  sg13g2_IOPadOut30mA u_pad_s16_scan_out5 (
    .pad (SCAN_OUT[5]),
    .c2p (scan_out[5])
  );

  (* keep *)
  sg13g2_IOPadVss u_pad_s17_vss ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_s18_iovdd ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_s19_vdd ();
endmodule
