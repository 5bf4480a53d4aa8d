// Board around the image
`timescale 1ns / 1ps
`default_nettype none
`ifdef TB_PROBES
`include "sim/unit/tx/flush_margin.v"
`endif

module tb_top (
    input  wire       osc_clk,
    input  wire       rst_n,

    input  wire       cam0_rx_clk,
    input  wire [2:0] cam0_rx_data,
    output wire       cam0_tx_clk,
    output wire [2:0] cam0_tx_data,
    output wire       cam0_fsync,
    output wire       cam0_reset_n,
    output wire       cam0_scl_level,
    output wire       cam0_sda_level,

    input  wire       cam1_rx_clk,
    input  wire [2:0] cam1_rx_data,
    output wire       cam1_tx_clk,
    output wire [2:0] cam1_tx_data,
    output wire       cam1_fsync,
    output wire       cam1_reset_n,
    output wire       cam1_scl_level,
    output wire       cam1_sda_level,

    input  wire       cam2_rx_clk,
    input  wire [2:0] cam2_rx_data,
    output wire       cam2_tx_clk,
    output wire [2:0] cam2_tx_data,
    output wire       cam2_fsync,
    output wire       cam2_reset_n,
    output wire       cam2_scl_level,
    output wire       cam2_sda_level,

    input  wire       cam3_rx_clk,
    input  wire [2:0] cam3_rx_data,
    output wire       cam3_tx_clk,
    output wire [2:0] cam3_tx_data,
    output wire       cam3_fsync,
    output wire       cam3_reset_n,
    output wire       cam3_scl_level,
    output wire       cam3_sda_level,

    input  wire       spi_sclk,
    input  wire       spi_cs_n,
    input  wire       spi_mosi,
    output wire       spi_miso,
    output wire       irq_n,

    output wire       qspi_cs_n,
    output wire [3:0] qspi_level,

    input  wire [3:0] i2c_scl_pull,
    input  wire [3:0] i2c_sda_pull,
    input  wire [3:0] qspi_drive,
    input  wire [3:0] qspi_drive_level,
    output wire       qspi_mclk,
    output wire       qspi_mclk_off,
    output wire [3:0] qspi_image_oe,
    output wire [3:0] qspi_image_out
`ifdef TB_LINK_STATE
    ,
    output wire [11:0] link_state
`endif
`ifdef TB_PROBES
    ,
    output wire        probe_ctrl_reset,
    output wire        probe_spi_write,
    output wire [3:0]  probe_rx_reset,
    output wire [3:0]  probe_pipeline_reset,
    output wire [3:0]  probe_tx_reset,
    output wire [3:0]  probe_tx_strobe,
    output wire [3:0]  probe_tx_underrun,
    output wire [39:0] probe_rx_write,
    output wire [39:0] probe_rx_read,
    output wire [43:0] probe_tx_write,
    output wire [43:0] probe_tx_read,
    output wire [3:0]  probe_tx_filling,
    output wire [3:0]  probe_tx_sending,
    output wire [127:0] probe_h_active_reads,
    output wire [127:0] probe_h_active_misses,
    output wire [127:0] probe_h_active_least,
    output wire [31:0]  probe_h_active_window,
    output wire [127:0] probe_flush_cuts,
    output wire [127:0] probe_flush_measured,
    output wire [127:0] probe_flush_least,
    output wire [127:0] probe_flush_misses,
    output wire [127:0] probe_table_writes,
    output wire [127:0] probe_table_misses
`endif
);

`ifdef TB_PROBES
    // Show the resets and the accesses that meet them, so that the harness can place an access in the
    // first cycle after a reset and measure where it fell. Only the RTL builds have this hierarchy.
    assign probe_ctrl_reset = dut.ctrl_reset;
    assign probe_spi_write  = dut.control.write;

    assign probe_rx_reset = {dut.gen_camera[3].channel.rx_reset, dut.gen_camera[2].channel.rx_reset,
                             dut.gen_camera[1].channel.rx_reset, dut.gen_camera[0].channel.rx_reset};
    assign probe_pipeline_reset = {dut.gen_camera[3].channel.pipeline_reset, dut.gen_camera[2].channel.pipeline_reset,
                                   dut.gen_camera[1].channel.pipeline_reset, dut.gen_camera[0].channel.pipeline_reset};
    assign probe_tx_reset = {dut.gen_camera[3].channel.tx_reset, dut.gen_camera[2].channel.tx_reset,
                             dut.gen_camera[1].channel.tx_reset, dut.gen_camera[0].channel.tx_reset};

    // The transmitter's synchronized line strobe, whose every change is a strobe
    assign probe_tx_strobe = {dut.gen_camera[3].channel.transmitter.line_level,
                              dut.gen_camera[2].channel.transmitter.line_level,
                              dut.gen_camera[1].channel.transmitter.line_level,
                              dut.gen_camera[0].channel.transmitter.line_level};

    // The transmitter's one-cycle flag of a row that ran out of data
    assign probe_tx_underrun = {dut.gen_camera[3].channel.tx_underrun, dut.gen_camera[2].channel.tx_underrun,
                                dut.gen_camera[1].channel.tx_underrun, dut.gen_camera[0].channel.tx_underrun};
`endif

    // Pull up the open-drain and flash lines, which no device drives here
    wire cam0_scl, cam0_sda, cam1_scl, cam1_sda, cam2_scl, cam2_sda, cam3_scl, cam3_sda;
    wire [3:0] qspi_io;

    pullup (cam0_scl);
    pullup (cam0_sda);
    pullup (cam1_scl);
    pullup (cam1_sda);
    pullup (cam2_scl);
    pullup (cam2_sda);
    pullup (cam3_scl);
    pullup (cam3_sda);
    pullup (qspi_io[0]);
    pullup (qspi_io[1]);
    pullup (qspi_io[2]);
    pullup (qspi_io[3]);

    assign cam0_scl_level = cam0_scl;
    assign cam0_sda_level = cam0_sda;
    assign cam1_scl_level = cam1_scl;
    assign cam1_sda_level = cam1_sda;
    assign cam2_scl_level = cam2_scl;
    assign cam2_sda_level = cam2_sda;
    assign cam3_scl_level = cam3_scl;
    assign cam3_sda_level = cam3_sda;
    assign qspi_level = qspi_io;

    // Let the sensor I2C targets pull their lines low and the flash drive its data lines
    assign cam0_scl = i2c_scl_pull[0] ? 1'b0 : 1'bz;
    assign cam0_sda = i2c_sda_pull[0] ? 1'b0 : 1'bz;
    assign cam1_scl = i2c_scl_pull[1] ? 1'b0 : 1'bz;
    assign cam1_sda = i2c_sda_pull[1] ? 1'b0 : 1'bz;
    assign cam2_scl = i2c_scl_pull[2] ? 1'b0 : 1'bz;
    assign cam2_sda = i2c_sda_pull[2] ? 1'b0 : 1'bz;
    assign cam3_scl = i2c_scl_pull[3] ? 1'b0 : 1'bz;
    assign cam3_sda = i2c_sda_pull[3] ? 1'b0 : 1'bz;
    assign qspi_io[0] = qspi_drive[0] ? qspi_drive_level[0] : 1'bz;
    assign qspi_io[1] = qspi_drive[1] ? qspi_drive_level[1] : 1'bz;
    assign qspi_io[2] = qspi_drive[2] ? qspi_drive_level[2] : 1'bz;
    assign qspi_io[3] = qspi_drive[3] ? qspi_drive_level[3] : 1'bz;

    // Probe the flash clock at USRMCLK and the image's own data line drivers, which only the control
    // testbench build asks for, because the stand-in image has neither
`ifdef TB_FLASH_PROBES
    assign qspi_mclk = dut.`TB_USRMCLK.MCLK;
    assign qspi_mclk_off = dut.`TB_USRMCLK.USRMCLKTS;
    assign qspi_image_oe = dut.control.qspi_oe;
    assign qspi_image_out = dut.control.qspi_out;
`else
    assign qspi_mclk = 1'b0;
    assign qspi_mclk_off = 1'b1;
    assign qspi_image_oe = 4'd0;
    assign qspi_image_out = 4'd0;
`endif

    // Pass the gearbox bit order only when it differs, because the stand-in image and the netlist
    // have no parameters
`ifdef TB_GEARBOX_ORDER
    panay_isp_top #(
        .RX_Q0_FIRST(`TB_RX_Q0_FIRST),
        .TX_D0_FIRST(`TB_TX_D0_FIRST)
    ) dut (
`else
    panay_isp_top dut (
`endif
        .osc_clk      (osc_clk),
        .rst_n        (rst_n),
        .cam0_rx_clk  (cam0_rx_clk),
        .cam0_rx_data (cam0_rx_data),
        .cam0_tx_clk  (cam0_tx_clk),
        .cam0_tx_data (cam0_tx_data),
        .cam0_scl     (cam0_scl),
        .cam0_sda     (cam0_sda),
        .cam0_fsync   (cam0_fsync),
        .cam0_reset_n (cam0_reset_n),
        .cam1_rx_clk  (cam1_rx_clk),
        .cam1_rx_data (cam1_rx_data),
        .cam1_tx_clk  (cam1_tx_clk),
        .cam1_tx_data (cam1_tx_data),
        .cam1_scl     (cam1_scl),
        .cam1_sda     (cam1_sda),
        .cam1_fsync   (cam1_fsync),
        .cam1_reset_n (cam1_reset_n),
        .cam2_rx_clk  (cam2_rx_clk),
        .cam2_rx_data (cam2_rx_data),
        .cam2_tx_clk  (cam2_tx_clk),
        .cam2_tx_data (cam2_tx_data),
        .cam2_scl     (cam2_scl),
        .cam2_sda     (cam2_sda),
        .cam2_fsync   (cam2_fsync),
        .cam2_reset_n (cam2_reset_n),
        .cam3_rx_clk  (cam3_rx_clk),
        .cam3_rx_data (cam3_rx_data),
        .cam3_tx_clk  (cam3_tx_clk),
        .cam3_tx_data (cam3_tx_data),
        .cam3_scl     (cam3_scl),
        .cam3_sda     (cam3_sda),
        .cam3_fsync   (cam3_fsync),
        .cam3_reset_n (cam3_reset_n),
        .spi_sclk     (spi_sclk),
        .spi_cs_n     (spi_cs_n),
        .spi_mosi     (spi_mosi),
        .spi_miso     (spi_miso),
        .irq_n        (irq_n),
        .qspi_cs_n    (qspi_cs_n),
        .qspi_io      (qspi_io)
    );

`ifdef TB_LINK_STATE
    // Probe each camera's link monitor state for the state log
    assign link_state = dut.link_state;
`endif

`ifdef TB_PROBES
    // Least static time of H_ACTIVE before a row start, after a timing restart at the least
    // TX_CYCLE of 302 (442 tx SCLK periods, 2,946.67 ns). The crossing report takes its bound from here.
    localparam integer H_ACTIVE_STATIC_NS = 2946;
    localparam real    H_ACTIVE_HOLD_NS   = 6.667;

    assign probe_h_active_window = H_ACTIVE_STATIC_NS;

    // Tap the FIFO pointers of every camera. Each next pointer leads its own
    // pointer by one, so their difference is the occupancy.
    genvar camera;
    generate
        for (camera = 0; camera < 4; camera = camera + 1) begin : gen_probe
            assign probe_rx_write[10*camera +: 10] = dut.gen_camera[camera].channel.receiver.fifo.write_binary_next;
            assign probe_rx_read[10*camera +: 10]  = dut.gen_camera[camera].channel.receiver.fifo.read_binary_next;
            assign probe_tx_write[11*camera +: 11] = dut.gen_camera[camera].channel.transmitter.fifo.write_binary_next;
            assign probe_tx_read[11*camera +: 11]  = dut.gen_camera[camera].channel.transmitter.fifo.read_binary_next;

            // Mark where the core writes a row into the tx FIFO and the link sends its pixels
            assign probe_tx_filling[camera] = dut.gen_camera[camera].channel.transmitter.in_valid;
            assign probe_tx_sending[camera] = dut.gen_camera[camera].channel.transmitter.pixels_remain;

            // Check H_ACTIVE at the transmitter around every row start. It crosses from clk_core with
            // no synchronizer, so it must have held still for the routed bound of its crossing
            // (H_ACTIVE_STATIC_NS) when a row start reads it, and must not change in the tx SCLK
            // period after, which covers a change launched on the same edge as the read.
            wire [10:0] tx_h_active = dut.gen_camera[camera].channel.transmitter.h_active;
            realtime    h_active_changed = 0.0;
            realtime    row_begun = -1.0e9;
            realtime    h_active_static;
            reg  [31:0] h_active_reads = 0;
            reg  [31:0] h_active_misses = 0;
            reg  [31:0] h_active_least = 32'hFFFFFFFF;

            always @(tx_h_active) begin
                h_active_changed = $realtime;
                if ($realtime - row_begun < H_ACTIVE_HOLD_NS) begin
                    h_active_misses = h_active_misses + 1;
                    if (h_active_misses <= 5)
                        $display("tb_top: camera %0d H_ACTIVE changed to %0d %0.2f ns after a row start at %0.3f us",
                                 camera, tx_h_active, $realtime - row_begun, $realtime * 1.0e-3);
                end
            end

            always @(posedge dut.gen_camera[camera].channel.tx_sclk)
                if (dut.gen_camera[camera].channel.transmitter.row_begin) begin
                    h_active_reads = h_active_reads + 1;
                    row_begun = $realtime;
                    h_active_static = $realtime - h_active_changed;
                    if (h_active_static < 4.0e9 && h_active_static < h_active_least)
                        h_active_least = $rtoi(h_active_static);
                    if (h_active_static >= H_ACTIVE_STATIC_NS && h_active_static < H_ACTIVE_STATIC_NS + H_ACTIVE_HOLD_NS)
                        $display("tb_top: camera %0d H_ACTIVE read at a row start at %0.3f us, %0.2f ns after it changed, %0.2f ns above the window",
                                 camera, $realtime * 1.0e-3, h_active_static, h_active_static - H_ACTIVE_STATIC_NS);
                    if (h_active_static < H_ACTIVE_STATIC_NS) begin
                        h_active_misses = h_active_misses + 1;
                        if (h_active_misses <= 5)
                            $display("tb_top: camera %0d H_ACTIVE read at a row start at %0.3f us, %0.2f ns after it changed",
                                     camera, $realtime * 1.0e-3, h_active_static);
                    end
                end

            // Check that every table write meets a camera that is not live, and that every
            // pixel that is not gray reaches the transmitter at least three line strobes after the
            // camera's last table write. The table readers lie within 2.1 lines of the transmitter,
            // so no such pixel was formed from a table while it could be written.
            reg  [31:0] table_writes = 0;
            reg  [31:0] table_misses = 0;
            integer     strobes_since_write = 1000;

            always @(posedge dut.gen_camera[camera].channel.table_clk)
                if (dut.gen_camera[camera].channel.table_write) begin
                    table_writes = table_writes + 1;
                    strobes_since_write = 0;
                    if (dut.gen_camera[camera].channel.live) begin
                        table_misses = table_misses + 1;
                        if (table_misses <= 5)
                            $display("tb_top: camera %0d table written at %0.3f us while it is live",
                                     camera, $realtime * 1.0e-3);
                    end
                end

            always @(dut.gen_camera[camera].channel.transmitter.line_level)
                if (strobes_since_write < 1000)
                    strobes_since_write = strobes_since_write + 1;

            always @(posedge dut.gen_camera[camera].channel.clk)
                if (dut.gen_camera[camera].channel.transmitter.in_valid && !dut.gen_camera[camera].channel.transmitter.in_gray
                        && strobes_since_write < 3) begin
                    table_misses = table_misses + 1;
                    if (table_misses <= 5)
                        $display("tb_top: camera %0d pixel not gray at the transmitter at %0.3f us, %0d strobes after a table write",
                                 camera, $realtime * 1.0e-3, strobes_since_write);
                end

            assign probe_table_writes[32*camera +: 32] = table_writes;
            assign probe_table_misses[32*camera +: 32] = table_misses;

            // Measure the tx FIFO flush margin of every core reset that cuts the writer
            tx_flush_margin #(.CAMERA(camera)) flush_margin (
                .write_clk    (dut.gen_camera[camera].channel.transmitter.clk),
                .write_reset  (dut.gen_camera[camera].channel.transmitter.reset),
                .write_accept (dut.gen_camera[camera].channel.transmitter.fifo.write_accept),
                .write_pointer(dut.gen_camera[camera].channel.transmitter.fifo.write_binary_next),
                .read_clk     (dut.gen_camera[camera].channel.tx_sclk),
                .read_accept  (dut.gen_camera[camera].channel.transmitter.fifo.read_accept),
                .read_pointer (dut.gen_camera[camera].channel.transmitter.fifo.read_binary_next),
                .read_flush   (dut.gen_camera[camera].channel.transmitter.fifo.read_flush)
            );

            assign probe_flush_cuts[32*camera +: 32]     = flush_margin.cuts;
            assign probe_flush_measured[32*camera +: 32] = flush_margin.measured;
            assign probe_flush_least[32*camera +: 32]    = flush_margin.least;
            assign probe_flush_misses[32*camera +: 32]   = flush_margin.misses;

            assign probe_h_active_reads[32*camera +: 32]  = h_active_reads;
            assign probe_h_active_misses[32*camera +: 32] = h_active_misses;
            assign probe_h_active_least[32*camera +: 32]  = h_active_least;
        end
    endgenerate
`endif
endmodule

`default_nettype wire
