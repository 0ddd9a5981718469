// ----------------------------------------------------------------------
// mirabelle_dfe.sv    Chip top with pad ring and core
// ----------------------------------------------------------------------

module mirabelle_dfe (
    input  logic       core_clk,
    input  logic       rst_n,
    input  logic       sym_clk,
    input  logic [9:0] smp_data,
    input  logic       smp_valid,
    input  logic       smp_seg_sync,
    input  logic       smp_fld_sync,
    output logic [9:0] out_soft,
    output logic [2:0] out_dec,
    output logic       out_valid,
    output logic       out_seg_sync,
    output logic       out_fld_sync,
    input  logic       spi_sclk,
    input  logic       spi_cs_n,
    input  logic       spi_mosi,
    output logic       spi_miso,
    input  logic       tck,
    input  logic       tms,
    input  logic       tdi,
    input  logic       trst_n,
    output logic       tdo,
    output logic       irq,
    output logic       lock,
    input  logic       test_mode
);

    // ------------------------------------------------------------------
    // Core-side nets
    // ------------------------------------------------------------------

    logic       core_clk_p2c;
    logic       rst_n_p2c;
    logic       sym_clk_p2c;
    logic [9:0] smp_data_p2c;
    logic       smp_valid_p2c;
    logic       smp_seg_sync_p2c;
    logic       smp_fld_sync_p2c;
    logic [9:0] out_soft_c2p;
    logic [2:0] out_dec_c2p;
    logic       out_valid_c2p;
    logic       out_seg_sync_c2p;
    logic       out_fld_sync_c2p;
    logic       spi_sclk_p2c;
    logic       spi_cs_n_p2c;
    logic       spi_mosi_p2c;
    logic       spi_miso_c2p;
    logic       tck_p2c;
    logic       tms_p2c;
    logic       tdi_p2c;
    logic       trst_n_p2c;
    logic       tdo_c2p;
    logic       tdo_en;
    logic       irq_c2p;
    logic       lock_c2p;
    logic       test_mode_p2c;

    // ------------------------------------------------------------------
    // Signal pads
    // ------------------------------------------------------------------

    sg13g2_IOPadIn u_pad_core_clk (
        .pad (core_clk),
        .p2c (core_clk_p2c)
    );

    sg13g2_IOPadIn u_pad_rst_n (
        .pad (rst_n),
        .p2c (rst_n_p2c)
    );

    sg13g2_IOPadIn u_pad_sym_clk (
        .pad (sym_clk),
        .p2c (sym_clk_p2c)
    );

    sg13g2_IOPadIn u_pad_smp_data0 (
        .pad (smp_data[0]),
        .p2c (smp_data_p2c[0])
    );

    sg13g2_IOPadIn u_pad_smp_data1 (
        .pad (smp_data[1]),
        .p2c (smp_data_p2c[1])
    );

    sg13g2_IOPadIn u_pad_smp_data2 (
        .pad (smp_data[2]),
        .p2c (smp_data_p2c[2])
    );

    sg13g2_IOPadIn u_pad_smp_data3 (
        .pad (smp_data[3]),
        .p2c (smp_data_p2c[3])
    );

    sg13g2_IOPadIn u_pad_smp_data4 (
        .pad (smp_data[4]),
        .p2c (smp_data_p2c[4])
    );

    sg13g2_IOPadIn u_pad_smp_data5 (
        .pad (smp_data[5]),
        .p2c (smp_data_p2c[5])
    );

    sg13g2_IOPadIn u_pad_smp_data6 (
        .pad (smp_data[6]),
        .p2c (smp_data_p2c[6])
    );

    sg13g2_IOPadIn u_pad_smp_data7 (
        .pad (smp_data[7]),
        .p2c (smp_data_p2c[7])
    );

    sg13g2_IOPadIn u_pad_smp_data8 (
        .pad (smp_data[8]),
        .p2c (smp_data_p2c[8])
    );

    sg13g2_IOPadIn u_pad_smp_data9 (
        .pad (smp_data[9]),
        .p2c (smp_data_p2c[9])
    );

    sg13g2_IOPadIn u_pad_smp_valid (
        .pad (smp_valid),
        .p2c (smp_valid_p2c)
    );

    sg13g2_IOPadIn u_pad_smp_seg_sync (
        .pad (smp_seg_sync),
        .p2c (smp_seg_sync_p2c)
    );

    sg13g2_IOPadIn u_pad_smp_fld_sync (
        .pad (smp_fld_sync),
        .p2c (smp_fld_sync_p2c)
    );

    sg13g2_IOPadOut16mA u_pad_out_soft0 (
        .c2p (out_soft_c2p[0]),
        .pad (out_soft[0])
    );

    sg13g2_IOPadOut16mA u_pad_out_soft1 (
        .c2p (out_soft_c2p[1]),
        .pad (out_soft[1])
    );

    sg13g2_IOPadOut16mA u_pad_out_soft2 (
        .c2p (out_soft_c2p[2]),
        .pad (out_soft[2])
    );

    sg13g2_IOPadOut16mA u_pad_out_soft3 (
        .c2p (out_soft_c2p[3]),
        .pad (out_soft[3])
    );

    sg13g2_IOPadOut16mA u_pad_out_soft4 (
        .c2p (out_soft_c2p[4]),
        .pad (out_soft[4])
    );

    sg13g2_IOPadOut16mA u_pad_out_soft5 (
        .c2p (out_soft_c2p[5]),
        .pad (out_soft[5])
    );

    sg13g2_IOPadOut16mA u_pad_out_soft6 (
        .c2p (out_soft_c2p[6]),
        .pad (out_soft[6])
    );

    sg13g2_IOPadOut16mA u_pad_out_soft7 (
        .c2p (out_soft_c2p[7]),
        .pad (out_soft[7])
    );

    sg13g2_IOPadOut16mA u_pad_out_soft8 (
        .c2p (out_soft_c2p[8]),
        .pad (out_soft[8])
    );

    sg13g2_IOPadOut16mA u_pad_out_soft9 (
        .c2p (out_soft_c2p[9]),
        .pad (out_soft[9])
    );

    sg13g2_IOPadOut16mA u_pad_out_dec0 (
        .c2p (out_dec_c2p[0]),
        .pad (out_dec[0])
    );

    sg13g2_IOPadOut16mA u_pad_out_dec1 (
        .c2p (out_dec_c2p[1]),
        .pad (out_dec[1])
    );

    sg13g2_IOPadOut16mA u_pad_out_dec2 (
        .c2p (out_dec_c2p[2]),
        .pad (out_dec[2])
    );

    sg13g2_IOPadOut16mA u_pad_out_valid (
        .c2p (out_valid_c2p),
        .pad (out_valid)
    );

    sg13g2_IOPadOut16mA u_pad_out_seg_sync (
        .c2p (out_seg_sync_c2p),
        .pad (out_seg_sync)
    );

    sg13g2_IOPadOut16mA u_pad_out_fld_sync (
        .c2p (out_fld_sync_c2p),
        .pad (out_fld_sync)
    );

    sg13g2_IOPadIn u_pad_spi_sclk (
        .pad (spi_sclk),
        .p2c (spi_sclk_p2c)
    );

    sg13g2_IOPadIn u_pad_spi_cs_n (
        .pad (spi_cs_n),
        .p2c (spi_cs_n_p2c)
    );

    sg13g2_IOPadIn u_pad_spi_mosi (
        .pad (spi_mosi),
        .p2c (spi_mosi_p2c)
    );

    sg13g2_IOPadOut16mA u_pad_spi_miso (
        .c2p (spi_miso_c2p),
        .pad (spi_miso)
    );

    sg13g2_IOPadIn u_pad_tck (
        .pad (tck),
        .p2c (tck_p2c)
    );

    sg13g2_IOPadIn u_pad_tms (
        .pad (tms),
        .p2c (tms_p2c)
    );

    sg13g2_IOPadIn u_pad_tdi (
        .pad (tdi),
        .p2c (tdi_p2c)
    );

    sg13g2_IOPadIn u_pad_trst_n (
        .pad (trst_n),
        .p2c (trst_n_p2c)
    );

    sg13g2_IOPadTriOut16mA u_pad_tdo (
        .c2p    (tdo_c2p),
        .c2p_en (tdo_en),
        .pad    (tdo)
    );

    sg13g2_IOPadOut16mA u_pad_irq (
        .c2p (irq_c2p),
        .pad (irq)
    );

    sg13g2_IOPadOut16mA u_pad_lock (
        .c2p (lock_c2p),
        .pad (lock)
    );

    sg13g2_IOPadIn u_pad_test_mode (
        .pad (test_mode),
        .p2c (test_mode_p2c)
    );

    // ------------------------------------------------------------------
    // Supply pads
    // ------------------------------------------------------------------

    (* keep *) sg13g2_IOPadVdd    u_pad_vdd_w0 ();
    (* keep *) sg13g2_IOPadVss    u_pad_vss_w0 ();
    (* keep *) sg13g2_IOPadIOVdd  u_pad_iovdd_w0 ();
    (* keep *) sg13g2_IOPadIOVss  u_pad_iovss_w0 ();

    (* keep *) sg13g2_IOPadVdd    u_pad_vdd_e0 ();
    (* keep *) sg13g2_IOPadVss    u_pad_vss_e0 ();
    (* keep *) sg13g2_IOPadIOVdd  u_pad_iovdd_e0 ();
    (* keep *) sg13g2_IOPadIOVss  u_pad_iovss_e0 ();

    (* keep *) sg13g2_IOPadVdd    u_pad_vdd_n0 ();
    (* keep *) sg13g2_IOPadVdd    u_pad_vdd_n1 ();
    (* keep *) sg13g2_IOPadVss    u_pad_vss_n0 ();
    (* keep *) sg13g2_IOPadVss    u_pad_vss_n1 ();
    (* keep *) sg13g2_IOPadIOVdd  u_pad_iovdd_n0 ();
    (* keep *) sg13g2_IOPadIOVss  u_pad_iovss_n0 ();

    (* keep *) sg13g2_IOPadVdd    u_pad_vdd_s0 ();
    (* keep *) sg13g2_IOPadVdd    u_pad_vdd_s1 ();
    (* keep *) sg13g2_IOPadVss    u_pad_vss_s0 ();
    (* keep *) sg13g2_IOPadVss    u_pad_vss_s1 ();
    (* keep *) sg13g2_IOPadIOVdd  u_pad_iovdd_s0 ();
    (* keep *) sg13g2_IOPadIOVss  u_pad_iovss_s0 ();

    // ------------------------------------------------------------------
    // Bond pads
    // ------------------------------------------------------------------

    // The supply bond pads join their rails in the layout's global
    // connection.

    (* keep *) bondpad_70x70 u_bond_core_clk     (.pad (core_clk));
    (* keep *) bondpad_70x70 u_bond_rst_n        (.pad (rst_n));
    (* keep *) bondpad_70x70 u_bond_sym_clk      (.pad (sym_clk));
    (* keep *) bondpad_70x70 u_bond_smp_data0    (.pad (smp_data[0]));
    (* keep *) bondpad_70x70 u_bond_smp_data1    (.pad (smp_data[1]));
    (* keep *) bondpad_70x70 u_bond_smp_data2    (.pad (smp_data[2]));
    (* keep *) bondpad_70x70 u_bond_smp_data3    (.pad (smp_data[3]));
    (* keep *) bondpad_70x70 u_bond_smp_data4    (.pad (smp_data[4]));
    (* keep *) bondpad_70x70 u_bond_smp_data5    (.pad (smp_data[5]));
    (* keep *) bondpad_70x70 u_bond_smp_data6    (.pad (smp_data[6]));
    (* keep *) bondpad_70x70 u_bond_smp_data7    (.pad (smp_data[7]));
    (* keep *) bondpad_70x70 u_bond_smp_data8    (.pad (smp_data[8]));
    (* keep *) bondpad_70x70 u_bond_smp_data9    (.pad (smp_data[9]));
    (* keep *) bondpad_70x70 u_bond_smp_valid    (.pad (smp_valid));
    (* keep *) bondpad_70x70 u_bond_smp_seg_sync (.pad (smp_seg_sync));
    (* keep *) bondpad_70x70 u_bond_smp_fld_sync (.pad (smp_fld_sync));
    (* keep *) bondpad_70x70 u_bond_out_soft0    (.pad (out_soft[0]));
    (* keep *) bondpad_70x70 u_bond_out_soft1    (.pad (out_soft[1]));
    (* keep *) bondpad_70x70 u_bond_out_soft2    (.pad (out_soft[2]));
    (* keep *) bondpad_70x70 u_bond_out_soft3    (.pad (out_soft[3]));
    (* keep *) bondpad_70x70 u_bond_out_soft4    (.pad (out_soft[4]));
    (* keep *) bondpad_70x70 u_bond_out_soft5    (.pad (out_soft[5]));
    (* keep *) bondpad_70x70 u_bond_out_soft6    (.pad (out_soft[6]));
    (* keep *) bondpad_70x70 u_bond_out_soft7    (.pad (out_soft[7]));
    (* keep *) bondpad_70x70 u_bond_out_soft8    (.pad (out_soft[8]));
    (* keep *) bondpad_70x70 u_bond_out_soft9    (.pad (out_soft[9]));
    (* keep *) bondpad_70x70 u_bond_out_dec0     (.pad (out_dec[0]));
    (* keep *) bondpad_70x70 u_bond_out_dec1     (.pad (out_dec[1]));
    (* keep *) bondpad_70x70 u_bond_out_dec2     (.pad (out_dec[2]));
    (* keep *) bondpad_70x70 u_bond_out_valid    (.pad (out_valid));
    (* keep *) bondpad_70x70 u_bond_out_seg_sync (.pad (out_seg_sync));
    (* keep *) bondpad_70x70 u_bond_out_fld_sync (.pad (out_fld_sync));
    (* keep *) bondpad_70x70 u_bond_spi_sclk     (.pad (spi_sclk));
    (* keep *) bondpad_70x70 u_bond_spi_cs_n     (.pad (spi_cs_n));
    (* keep *) bondpad_70x70 u_bond_spi_mosi     (.pad (spi_mosi));
    (* keep *) bondpad_70x70 u_bond_spi_miso     (.pad (spi_miso));
    (* keep *) bondpad_70x70 u_bond_tck          (.pad (tck));
    (* keep *) bondpad_70x70 u_bond_tms          (.pad (tms));
    (* keep *) bondpad_70x70 u_bond_tdi          (.pad (tdi));
    (* keep *) bondpad_70x70 u_bond_trst_n       (.pad (trst_n));
    (* keep *) bondpad_70x70 u_bond_tdo          (.pad (tdo));
    (* keep *) bondpad_70x70 u_bond_irq          (.pad (irq));
    (* keep *) bondpad_70x70 u_bond_lock         (.pad (lock));
    (* keep *) bondpad_70x70 u_bond_test_mode    (.pad (test_mode));

    (* keep *) bondpad_70x70 u_bond_vdd_w0 ();
    (* keep *) bondpad_70x70 u_bond_vss_w0 ();
    (* keep *) bondpad_70x70 u_bond_iovdd_w0 ();
    (* keep *) bondpad_70x70 u_bond_iovss_w0 ();
    (* keep *) bondpad_70x70 u_bond_vdd_e0 ();
    (* keep *) bondpad_70x70 u_bond_vss_e0 ();
    (* keep *) bondpad_70x70 u_bond_iovdd_e0 ();
    (* keep *) bondpad_70x70 u_bond_iovss_e0 ();
    (* keep *) bondpad_70x70 u_bond_vdd_n0 ();
    (* keep *) bondpad_70x70 u_bond_vdd_n1 ();
    (* keep *) bondpad_70x70 u_bond_vss_n0 ();
    (* keep *) bondpad_70x70 u_bond_vss_n1 ();
    (* keep *) bondpad_70x70 u_bond_iovdd_n0 ();
    (* keep *) bondpad_70x70 u_bond_iovss_n0 ();
    (* keep *) bondpad_70x70 u_bond_vdd_s0 ();
    (* keep *) bondpad_70x70 u_bond_vdd_s1 ();
    (* keep *) bondpad_70x70 u_bond_vss_s0 ();
    (* keep *) bondpad_70x70 u_bond_vss_s1 ();
    (* keep *) bondpad_70x70 u_bond_iovdd_s0 ();
    (* keep *) bondpad_70x70 u_bond_iovss_s0 ();

    // ------------------------------------------------------------------
    // Core
    // ------------------------------------------------------------------

    dfe_core u_core (
        .core_clk     (core_clk_p2c),
        .rst_n        (rst_n_p2c),
        .sym_clk      (sym_clk_p2c),
        .smp_data     (smp_data_p2c),
        .smp_valid    (smp_valid_p2c),
        .smp_seg_sync (smp_seg_sync_p2c),
        .smp_fld_sync (smp_fld_sync_p2c),
        .out_soft     (out_soft_c2p),
        .out_dec      (out_dec_c2p),
        .out_valid    (out_valid_c2p),
        .out_seg_sync (out_seg_sync_c2p),
        .out_fld_sync (out_fld_sync_c2p),
        .spi_sclk     (spi_sclk_p2c),
        .spi_cs_n     (spi_cs_n_p2c),
        .spi_mosi     (spi_mosi_p2c),
        .spi_miso     (spi_miso_c2p),
        .tck          (tck_p2c),
        .tms          (tms_p2c),
        .tdi          (tdi_p2c),
        .trst_n       (trst_n_p2c),
        .tdo          (tdo_c2p),
        .tdo_en       (tdo_en),
        .irq          (irq_c2p),
        .lock         (lock_c2p),
        .test_mode    (test_mode_p2c)
    );

endmodule
