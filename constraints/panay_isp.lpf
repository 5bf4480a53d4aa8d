# panay-isp pin and bank plan, LFE5U-85F-8BG756

# Reference clock, bank 0, upper-left PLL input
LOCATE COMP "osc_clk" SITE "B3";
IOBUF PORT "osc_clk" IO_TYPE=LVCMOS33;
FREQUENCY PORT "osc_clk" 25.00075 MHZ;

# Camera 0 receive, bank 7, ECLK0 and left CLKDIV0
LOCATE COMP "cam0_rx_clk" SITE "P6";
LOCATE COMP "cam0_rx_data[0]" SITE "L7";
LOCATE COMP "cam0_rx_data[1]" SITE "K5";
LOCATE COMP "cam0_rx_data[2]" SITE "J4";
IOBUF PORT "cam0_rx_clk" IO_TYPE=LVDS;
IOBUF PORT "cam0_rx_data[0]" IO_TYPE=LVDS;
IOBUF PORT "cam0_rx_data[1]" IO_TYPE=LVDS;
IOBUF PORT "cam0_rx_data[2]" IO_TYPE=LVDS;
FREQUENCY PORT "cam0_rx_clk" 300.03 MHZ;

# Camera 0 transmit, bank 7, ECLK1 from the upper-left PLL
LOCATE COMP "cam0_tx_clk" SITE "N3";
LOCATE COMP "cam0_tx_data[0]" SITE "K6";
LOCATE COMP "cam0_tx_data[1]" SITE "H6";
LOCATE COMP "cam0_tx_data[2]" SITE "L2";
IOBUF PORT "cam0_tx_clk" IO_TYPE=LVDS;
IOBUF PORT "cam0_tx_data[0]" IO_TYPE=LVDS;
IOBUF PORT "cam0_tx_data[1]" IO_TYPE=LVDS;
IOBUF PORT "cam0_tx_data[2]" IO_TYPE=LVDS;

# Camera 1 receive, bank 6, ECLK1 and left CLKDIV1
LOCATE COMP "cam1_rx_clk" SITE "R7";
LOCATE COMP "cam1_rx_data[0]" SITE "U6";
LOCATE COMP "cam1_rx_data[1]" SITE "T4";
LOCATE COMP "cam1_rx_data[2]" SITE "V6";
IOBUF PORT "cam1_rx_clk" IO_TYPE=LVDS;
IOBUF PORT "cam1_rx_data[0]" IO_TYPE=LVDS;
IOBUF PORT "cam1_rx_data[1]" IO_TYPE=LVDS;
IOBUF PORT "cam1_rx_data[2]" IO_TYPE=LVDS;
FREQUENCY PORT "cam1_rx_clk" 300.03 MHZ;

# Camera 1 transmit, bank 6, ECLK0 from the lower-left PLL
LOCATE COMP "cam1_tx_clk" SITE "R6";
LOCATE COMP "cam1_tx_data[0]" SITE "R4";
LOCATE COMP "cam1_tx_data[1]" SITE "P2";
LOCATE COMP "cam1_tx_data[2]" SITE "N1";
IOBUF PORT "cam1_tx_clk" IO_TYPE=LVDS;
IOBUF PORT "cam1_tx_data[0]" IO_TYPE=LVDS;
IOBUF PORT "cam1_tx_data[1]" IO_TYPE=LVDS;
IOBUF PORT "cam1_tx_data[2]" IO_TYPE=LVDS;

# Camera 2 receive, bank 2, ECLK0 and right CLKDIV0
LOCATE COMP "cam2_rx_clk" SITE "P27";
LOCATE COMP "cam2_rx_data[0]" SITE "L26";
LOCATE COMP "cam2_rx_data[1]" SITE "K28";
LOCATE COMP "cam2_rx_data[2]" SITE "J29";
IOBUF PORT "cam2_rx_clk" IO_TYPE=LVDS;
IOBUF PORT "cam2_rx_data[0]" IO_TYPE=LVDS;
IOBUF PORT "cam2_rx_data[1]" IO_TYPE=LVDS;
IOBUF PORT "cam2_rx_data[2]" IO_TYPE=LVDS;
FREQUENCY PORT "cam2_rx_clk" 300.03 MHZ;

# Camera 2 transmit, bank 2, ECLK1 from the upper-right PLL
LOCATE COMP "cam2_tx_clk" SITE "N30";
LOCATE COMP "cam2_tx_data[0]" SITE "K27";
LOCATE COMP "cam2_tx_data[1]" SITE "H27";
LOCATE COMP "cam2_tx_data[2]" SITE "L31";
IOBUF PORT "cam2_tx_clk" IO_TYPE=LVDS;
IOBUF PORT "cam2_tx_data[0]" IO_TYPE=LVDS;
IOBUF PORT "cam2_tx_data[1]" IO_TYPE=LVDS;
IOBUF PORT "cam2_tx_data[2]" IO_TYPE=LVDS;

# Camera 3 receive, bank 3, ECLK1 and right CLKDIV1
LOCATE COMP "cam3_rx_clk" SITE "R26";
LOCATE COMP "cam3_rx_data[0]" SITE "U27";
LOCATE COMP "cam3_rx_data[1]" SITE "T29";
LOCATE COMP "cam3_rx_data[2]" SITE "V27";
IOBUF PORT "cam3_rx_clk" IO_TYPE=LVDS;
IOBUF PORT "cam3_rx_data[0]" IO_TYPE=LVDS;
IOBUF PORT "cam3_rx_data[1]" IO_TYPE=LVDS;
IOBUF PORT "cam3_rx_data[2]" IO_TYPE=LVDS;
FREQUENCY PORT "cam3_rx_clk" 300.03 MHZ;

# Camera 3 transmit, bank 3, ECLK0 from the lower-right PLL
LOCATE COMP "cam3_tx_clk" SITE "R27";
LOCATE COMP "cam3_tx_data[0]" SITE "R29";
LOCATE COMP "cam3_tx_data[1]" SITE "P31";
LOCATE COMP "cam3_tx_data[2]" SITE "N32";
IOBUF PORT "cam3_tx_clk" IO_TYPE=LVDS;
IOBUF PORT "cam3_tx_data[0]" IO_TYPE=LVDS;
IOBUF PORT "cam3_tx_data[1]" IO_TYPE=LVDS;
IOBUF PORT "cam3_tx_data[2]" IO_TYPE=LVDS;

# Sensor control, cameras 0 and 1, bank 0
LOCATE COMP "cam0_scl" SITE "A2";
LOCATE COMP "cam0_sda" SITE "A3";
LOCATE COMP "cam0_fsync" SITE "A4";
LOCATE COMP "cam0_reset_n" SITE "A5";
LOCATE COMP "cam1_scl" SITE "D7";
LOCATE COMP "cam1_sda" SITE "C7";
LOCATE COMP "cam1_fsync" SITE "B7";
LOCATE COMP "cam1_reset_n" SITE "A7";
IOBUF PORT "cam0_scl" IO_TYPE=LVCMOS33;
IOBUF PORT "cam0_sda" IO_TYPE=LVCMOS33;
IOBUF PORT "cam0_fsync" IO_TYPE=LVCMOS33;
IOBUF PORT "cam0_reset_n" IO_TYPE=LVCMOS33;
IOBUF PORT "cam1_scl" IO_TYPE=LVCMOS33;
IOBUF PORT "cam1_sda" IO_TYPE=LVCMOS33;
IOBUF PORT "cam1_fsync" IO_TYPE=LVCMOS33;
IOBUF PORT "cam1_reset_n" IO_TYPE=LVCMOS33;

# Sensor control, cameras 2 and 3, bank 1
LOCATE COMP "cam2_scl" SITE "A25";
LOCATE COMP "cam2_sda" SITE "B25";
LOCATE COMP "cam2_fsync" SITE "C25";
LOCATE COMP "cam2_reset_n" SITE "D25";
LOCATE COMP "cam3_scl" SITE "E25";
LOCATE COMP "cam3_sda" SITE "F25";
LOCATE COMP "cam3_fsync" SITE "A26";
LOCATE COMP "cam3_reset_n" SITE "B26";
IOBUF PORT "cam2_scl" IO_TYPE=LVCMOS33;
IOBUF PORT "cam2_sda" IO_TYPE=LVCMOS33;
IOBUF PORT "cam2_fsync" IO_TYPE=LVCMOS33;
IOBUF PORT "cam2_reset_n" IO_TYPE=LVCMOS33;
IOBUF PORT "cam3_scl" IO_TYPE=LVCMOS33;
IOBUF PORT "cam3_sda" IO_TYPE=LVCMOS33;
IOBUF PORT "cam3_fsync" IO_TYPE=LVCMOS33;
IOBUF PORT "cam3_reset_n" IO_TYPE=LVCMOS33;

# MCU host port and board reset, bank 4
LOCATE COMP "spi_sclk" SITE "AM28";
LOCATE COMP "spi_cs_n" SITE "AM29";
LOCATE COMP "spi_mosi" SITE "AL28";
LOCATE COMP "spi_miso" SITE "AK28";
LOCATE COMP "irq_n" SITE "AK32";
LOCATE COMP "rst_n" SITE "AJ32";
IOBUF PORT "spi_sclk" IO_TYPE=LVCMOS33;
IOBUF PORT "spi_cs_n" IO_TYPE=LVCMOS33;
IOBUF PORT "spi_mosi" IO_TYPE=LVCMOS33;
IOBUF PORT "spi_miso" IO_TYPE=LVCMOS33;
IOBUF PORT "irq_n" IO_TYPE=LVCMOS33;
IOBUF PORT "rst_n" IO_TYPE=LVCMOS33;

# Calibration flash on the configuration pins, bank 8
LOCATE COMP "qspi_cs_n" SITE "AJ3";
LOCATE COMP "qspi_io[0]" SITE "AK2";
LOCATE COMP "qspi_io[1]" SITE "AJ2";
LOCATE COMP "qspi_io[2]" SITE "AM2";
LOCATE COMP "qspi_io[3]" SITE "AL1";
IOBUF PORT "qspi_cs_n" IO_TYPE=LVCMOS33;
IOBUF PORT "qspi_io[0]" IO_TYPE=LVCMOS33;
IOBUF PORT "qspi_io[1]" IO_TYPE=LVCMOS33;
IOBUF PORT "qspi_io[2]" IO_TYPE=LVCMOS33;
IOBUF PORT "qspi_io[3]" IO_TYPE=LVCMOS33;
