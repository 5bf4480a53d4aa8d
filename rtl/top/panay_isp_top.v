// Four-camera RCCB HDR processor
`include "regmap.vh"

`default_nettype none

module panay_isp_top #(
    parameter RX_Q0_FIRST = 1,
    parameter TX_D0_FIRST = 1
) (
    input  wire       osc_clk,
    input  wire       rst_n,

    input  wire       cam0_rx_clk,
    input  wire [2:0] cam0_rx_data,
    output wire       cam0_tx_clk,
    output wire [2:0] cam0_tx_data,
    inout  wire       cam0_scl,
    inout  wire       cam0_sda,
    output wire       cam0_fsync,
    output wire       cam0_reset_n,

    input  wire       cam1_rx_clk,
    input  wire [2:0] cam1_rx_data,
    output wire       cam1_tx_clk,
    output wire [2:0] cam1_tx_data,
    inout  wire       cam1_scl,
    inout  wire       cam1_sda,
    output wire       cam1_fsync,
    output wire       cam1_reset_n,

    input  wire       cam2_rx_clk,
    input  wire [2:0] cam2_rx_data,
    output wire       cam2_tx_clk,
    output wire [2:0] cam2_tx_data,
    inout  wire       cam2_scl,
    inout  wire       cam2_sda,
    output wire       cam2_fsync,
    output wire       cam2_reset_n,

    input  wire       cam3_rx_clk,
    input  wire [2:0] cam3_rx_data,
    output wire       cam3_tx_clk,
    output wire [2:0] cam3_tx_data,
    inout  wire       cam3_scl,
    inout  wire       cam3_sda,
    output wire       cam3_fsync,
    output wire       cam3_reset_n,

    input  wire       spi_sclk,
    input  wire       spi_cs_n,
    input  wire       spi_mosi,
    output wire       spi_miso,
    output wire       irq_n,

    output wire       qspi_cs_n,
    inout  wire [3:0] qspi_io
);
    // Clocks
    wire       clk_core;
    wire       clk_ctrl;
    wire [3:0] tx_eclk;
    wire [3:0] tx_sclk;
    wire [3:0] tx_eclk_stop;
    wire [3:0] pll_lock;

    clock_gen clocks (
        .osc_clk     (osc_clk),
        .tx_eclk_stop(tx_eclk_stop),
        .clk_core    (clk_core),
        .clk_ctrl    (clk_ctrl),
        .tx_eclk     (tx_eclk),
        .tx_sclk     (tx_sclk),
        .pll_lock    (pll_lock)
    );

    // Power-on and control resets
    wire power_on = !rst_n || !pll_lock[0];
    wire core_reset;
    wire ctrl_reset;
    wire reset_control;

    reset_sync core_reset_sync (
        .clk      (clk_core),
        .reset_in (power_on),
        .reset_out(core_reset)
    );

    reset_sync ctrl_reset_sync (
        .clk      (clk_ctrl),
        .reset_in (power_on || reset_control),
        .reset_out(ctrl_reset)
    );

    // Control block
    wire [`REGMAP_SETTINGS_WIDTH-1:0] ctrl_settings;
    wire                              ctrl_settings_ready;
    wire                              ctrl_settings_hold;
    wire [3:0]                        table_write;
    wire [15:0]                       table_id;
    wire [47:0]                       table_address;
    wire [143:0]                      table_data;
    wire [3:0]                        reset_rx;
    wire [3:0]                        reset_pipeline;
    wire [3:0]                        reset_tx;

    wire [3:0]  rx_locked;
    wire [15:0] rx_state;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [11:0] link_state;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [3:0]  clock_present;
    wire [3:0]  camera_lost;
    wire [3:0]  camera_live;
    wire [3:0]  row_missing_toggle;
    wire [3:0]  frame_toggle;
    wire [3:0]  tx_underrun_toggle;

    wire [3:0]  applied_enable;

    wire [3:0]   i2c_scl_low;
    wire [3:0]   i2c_sda_low;
    wire         qspi_clk;
    wire         qspi_clk_off;
    wire [3:0]   qspi_out;
    wire [3:0]   qspi_oe;
    wire [31:0]  stats_address;
    wire [127:0] stats_data;
    wire [3:0]   stats_done_toggle;
    wire [3:0]   flicker_status_toggle;
    wire [43:0]  flicker_active_tiles;
    wire         timing_restart;

    ctrl_top control (
        .clk_ctrl          (clk_ctrl),
        .reset             (ctrl_reset),
        .spi_sclk          (spi_sclk),
        .spi_cs_n          (spi_cs_n),
        .spi_mosi          (spi_mosi),
        .spi_miso          (spi_miso),
        .irq_n             (irq_n),
        .settings          (ctrl_settings),
        .settings_ready    (ctrl_settings_ready),
        .settings_hold     (ctrl_settings_hold),
        .table_write       (table_write),
        .table_id          (table_id),
        .table_address     (table_address),
        .table_data        (table_data),
        .pll_locked        (&pll_lock),
        .rx_locked         (rx_locked),
        .camera_lost       (camera_lost),
        .camera_live       (camera_live),
        .clock_present     (clock_present),
        .rx_state          (rx_state),
        .applied_enable    (applied_enable),
        .row_dropped_toggle(row_missing_toggle),
        .tx_underrun_toggle(tx_underrun_toggle),
        .frame_toggle      (frame_toggle),
        .stats_done_toggle (stats_done_toggle),
        .flicker_status_toggle(flicker_status_toggle),
        .flicker_active_tiles(flicker_active_tiles),
        .i2c_scl_in        ({cam3_scl, cam2_scl, cam1_scl, cam0_scl}),
        .i2c_sda_in        ({cam3_sda, cam2_sda, cam1_sda, cam0_sda}),
        .i2c_scl_low       (i2c_scl_low),
        .i2c_sda_low       (i2c_sda_low),
        .qspi_cs_n         (qspi_cs_n),
        .qspi_clk          (qspi_clk),
        .qspi_clk_off      (qspi_clk_off),
        .qspi_out          (qspi_out),
        .qspi_oe           (qspi_oe),
        .qspi_in           (qspi_io),
        .stats_address     (stats_address),
        .stats_data        (stats_data),
        .timing_restart    (timing_restart),
        .reset_rx          (reset_rx),
        .reset_pipeline    (reset_pipeline),
        .reset_tx          (reset_tx),
        .reset_control     (reset_control)
    );

    // Settings crossing into the core domain
    wire [`REGMAP_SETTINGS_WIDTH-1:0] settings;
    wire                              settings_ready;
    wire                              apply;

    settings_cdc settings_crossing (
        .clk_ctrl     (clk_ctrl),
        .ctrl_reset   (ctrl_reset),
        .ctrl_settings(ctrl_settings),
        .ctrl_ready   (ctrl_settings_ready),
        .ctrl_hold    (ctrl_settings_hold),
        .clk_core     (clk_core),
        .core_reset   (core_reset),
        .apply        (apply),
        .core_settings(settings),
        .core_ready   (settings_ready)
    );

    wire [10:0] h_active;
    wire [10:0] v_active;
    wire [11:0] h_total;
    wire [10:0] v_total;
    wire [10:0] fsync_line;
    wire [11:0] fsync_cycle;
    wire [11:0] fsync_width;
    wire [11:0] tx_cycle;
    wire [3:0] watchdog_rows;
    wire enable [0:3];
    wire prefer_spd [0:3];
    wire static_defect [0:3];
    wire dynamic_defect [0:3];
    wire [3:0] spd_offset [0:3];
    wire sensor_reset [0:3];
    wire [11:0] black_lpd_r [0:3];
    wire [11:0] black_lpd_c [0:3];
    wire [11:0] black_lpd_b [0:3];
    wire [11:0] black_spd_r [0:3];
    wire [11:0] black_spd_c [0:3];
    wire [11:0] black_spd_b [0:3];
    wire [15:0] ratio_r [0:3];
    wire [15:0] ratio_c [0:3];
    wire [15:0] ratio_b [0:3];
    wire [11:0] lpd_sat_r [0:3];
    wire [11:0] lpd_sat_c [0:3];
    wire [11:0] lpd_sat_b [0:3];
    wire [11:0] spd_floor_r [0:3];
    wire [11:0] spd_floor_c [0:3];
    wire [11:0] spd_floor_b [0:3];
    wire [11:0] defect_threshold_lpd [0:3];
    wire [11:0] defect_threshold_spd [0:3];
    wire [17:0] green_c [0:3];
    wire [17:0] green_r [0:3];
    wire [17:0] green_b [0:3];
    wire [17:0] matrix_00 [0:3];
    wire [17:0] matrix_01 [0:3];
    wire [17:0] matrix_02 [0:3];
    wire [17:0] matrix_10 [0:3];
    wire [17:0] matrix_11 [0:3];
    wire [17:0] matrix_12 [0:3];
    wire [17:0] matrix_20 [0:3];
    wire [17:0] matrix_21 [0:3];
    wire [17:0] matrix_22 [0:3];
    wire [10:0] stats_window_x_start [0:3];
    wire [10:0] stats_window_x_end [0:3];
    wire [10:0] stats_window_y_start [0:3];
    wire [10:0] stats_window_y_end [0:3];
    wire flicker_enable [0:3];
    wire [7:0] flicker_margin [0:3];
    wire [8:0] flicker_count [0:3];

    settings_unpack unpack (
        .settings(settings),
        .h_active(h_active),
        .v_active(v_active),
        .h_total(h_total),
        .v_total(v_total),
        .fsync_line(fsync_line),
        .fsync_cycle(fsync_cycle),
        .fsync_width(fsync_width),
        .tx_cycle(tx_cycle),
        .watchdog_rows(watchdog_rows),
        .cam0_enable(enable[0]),
        .cam0_prefer_spd(prefer_spd[0]),
        .cam0_static_defect(static_defect[0]),
        .cam0_dynamic_defect(dynamic_defect[0]),
        .cam0_spd_offset(spd_offset[0]),
        .cam0_sensor_reset(sensor_reset[0]),
        .cam0_black_lpd_r(black_lpd_r[0]),
        .cam0_black_lpd_c(black_lpd_c[0]),
        .cam0_black_lpd_b(black_lpd_b[0]),
        .cam0_black_spd_r(black_spd_r[0]),
        .cam0_black_spd_c(black_spd_c[0]),
        .cam0_black_spd_b(black_spd_b[0]),
        .cam0_ratio_r(ratio_r[0]),
        .cam0_ratio_c(ratio_c[0]),
        .cam0_ratio_b(ratio_b[0]),
        .cam0_lpd_sat_r(lpd_sat_r[0]),
        .cam0_lpd_sat_c(lpd_sat_c[0]),
        .cam0_lpd_sat_b(lpd_sat_b[0]),
        .cam0_spd_floor_r(spd_floor_r[0]),
        .cam0_spd_floor_c(spd_floor_c[0]),
        .cam0_spd_floor_b(spd_floor_b[0]),
        .cam0_defect_threshold_lpd(defect_threshold_lpd[0]),
        .cam0_defect_threshold_spd(defect_threshold_spd[0]),
        .cam0_green_c(green_c[0]),
        .cam0_green_r(green_r[0]),
        .cam0_green_b(green_b[0]),
        .cam0_matrix_00(matrix_00[0]),
        .cam0_matrix_01(matrix_01[0]),
        .cam0_matrix_02(matrix_02[0]),
        .cam0_matrix_10(matrix_10[0]),
        .cam0_matrix_11(matrix_11[0]),
        .cam0_matrix_12(matrix_12[0]),
        .cam0_matrix_20(matrix_20[0]),
        .cam0_matrix_21(matrix_21[0]),
        .cam0_matrix_22(matrix_22[0]),
        .cam0_stats_window_x_start(stats_window_x_start[0]),
        .cam0_stats_window_x_end(stats_window_x_end[0]),
        .cam0_stats_window_y_start(stats_window_y_start[0]),
        .cam0_stats_window_y_end(stats_window_y_end[0]),
        .cam0_flicker_enable(flicker_enable[0]),
        .cam0_flicker_margin(flicker_margin[0]),
        .cam0_flicker_count(flicker_count[0]),
        .cam1_enable(enable[1]),
        .cam1_prefer_spd(prefer_spd[1]),
        .cam1_static_defect(static_defect[1]),
        .cam1_dynamic_defect(dynamic_defect[1]),
        .cam1_spd_offset(spd_offset[1]),
        .cam1_sensor_reset(sensor_reset[1]),
        .cam1_black_lpd_r(black_lpd_r[1]),
        .cam1_black_lpd_c(black_lpd_c[1]),
        .cam1_black_lpd_b(black_lpd_b[1]),
        .cam1_black_spd_r(black_spd_r[1]),
        .cam1_black_spd_c(black_spd_c[1]),
        .cam1_black_spd_b(black_spd_b[1]),
        .cam1_ratio_r(ratio_r[1]),
        .cam1_ratio_c(ratio_c[1]),
        .cam1_ratio_b(ratio_b[1]),
        .cam1_lpd_sat_r(lpd_sat_r[1]),
        .cam1_lpd_sat_c(lpd_sat_c[1]),
        .cam1_lpd_sat_b(lpd_sat_b[1]),
        .cam1_spd_floor_r(spd_floor_r[1]),
        .cam1_spd_floor_c(spd_floor_c[1]),
        .cam1_spd_floor_b(spd_floor_b[1]),
        .cam1_defect_threshold_lpd(defect_threshold_lpd[1]),
        .cam1_defect_threshold_spd(defect_threshold_spd[1]),
        .cam1_green_c(green_c[1]),
        .cam1_green_r(green_r[1]),
        .cam1_green_b(green_b[1]),
        .cam1_matrix_00(matrix_00[1]),
        .cam1_matrix_01(matrix_01[1]),
        .cam1_matrix_02(matrix_02[1]),
        .cam1_matrix_10(matrix_10[1]),
        .cam1_matrix_11(matrix_11[1]),
        .cam1_matrix_12(matrix_12[1]),
        .cam1_matrix_20(matrix_20[1]),
        .cam1_matrix_21(matrix_21[1]),
        .cam1_matrix_22(matrix_22[1]),
        .cam1_stats_window_x_start(stats_window_x_start[1]),
        .cam1_stats_window_x_end(stats_window_x_end[1]),
        .cam1_stats_window_y_start(stats_window_y_start[1]),
        .cam1_stats_window_y_end(stats_window_y_end[1]),
        .cam1_flicker_enable(flicker_enable[1]),
        .cam1_flicker_margin(flicker_margin[1]),
        .cam1_flicker_count(flicker_count[1]),
        .cam2_enable(enable[2]),
        .cam2_prefer_spd(prefer_spd[2]),
        .cam2_static_defect(static_defect[2]),
        .cam2_dynamic_defect(dynamic_defect[2]),
        .cam2_spd_offset(spd_offset[2]),
        .cam2_sensor_reset(sensor_reset[2]),
        .cam2_black_lpd_r(black_lpd_r[2]),
        .cam2_black_lpd_c(black_lpd_c[2]),
        .cam2_black_lpd_b(black_lpd_b[2]),
        .cam2_black_spd_r(black_spd_r[2]),
        .cam2_black_spd_c(black_spd_c[2]),
        .cam2_black_spd_b(black_spd_b[2]),
        .cam2_ratio_r(ratio_r[2]),
        .cam2_ratio_c(ratio_c[2]),
        .cam2_ratio_b(ratio_b[2]),
        .cam2_lpd_sat_r(lpd_sat_r[2]),
        .cam2_lpd_sat_c(lpd_sat_c[2]),
        .cam2_lpd_sat_b(lpd_sat_b[2]),
        .cam2_spd_floor_r(spd_floor_r[2]),
        .cam2_spd_floor_c(spd_floor_c[2]),
        .cam2_spd_floor_b(spd_floor_b[2]),
        .cam2_defect_threshold_lpd(defect_threshold_lpd[2]),
        .cam2_defect_threshold_spd(defect_threshold_spd[2]),
        .cam2_green_c(green_c[2]),
        .cam2_green_r(green_r[2]),
        .cam2_green_b(green_b[2]),
        .cam2_matrix_00(matrix_00[2]),
        .cam2_matrix_01(matrix_01[2]),
        .cam2_matrix_02(matrix_02[2]),
        .cam2_matrix_10(matrix_10[2]),
        .cam2_matrix_11(matrix_11[2]),
        .cam2_matrix_12(matrix_12[2]),
        .cam2_matrix_20(matrix_20[2]),
        .cam2_matrix_21(matrix_21[2]),
        .cam2_matrix_22(matrix_22[2]),
        .cam2_stats_window_x_start(stats_window_x_start[2]),
        .cam2_stats_window_x_end(stats_window_x_end[2]),
        .cam2_stats_window_y_start(stats_window_y_start[2]),
        .cam2_stats_window_y_end(stats_window_y_end[2]),
        .cam2_flicker_enable(flicker_enable[2]),
        .cam2_flicker_margin(flicker_margin[2]),
        .cam2_flicker_count(flicker_count[2]),
        .cam3_enable(enable[3]),
        .cam3_prefer_spd(prefer_spd[3]),
        .cam3_static_defect(static_defect[3]),
        .cam3_dynamic_defect(dynamic_defect[3]),
        .cam3_spd_offset(spd_offset[3]),
        .cam3_sensor_reset(sensor_reset[3]),
        .cam3_black_lpd_r(black_lpd_r[3]),
        .cam3_black_lpd_c(black_lpd_c[3]),
        .cam3_black_lpd_b(black_lpd_b[3]),
        .cam3_black_spd_r(black_spd_r[3]),
        .cam3_black_spd_c(black_spd_c[3]),
        .cam3_black_spd_b(black_spd_b[3]),
        .cam3_ratio_r(ratio_r[3]),
        .cam3_ratio_c(ratio_c[3]),
        .cam3_ratio_b(ratio_b[3]),
        .cam3_lpd_sat_r(lpd_sat_r[3]),
        .cam3_lpd_sat_c(lpd_sat_c[3]),
        .cam3_lpd_sat_b(lpd_sat_b[3]),
        .cam3_spd_floor_r(spd_floor_r[3]),
        .cam3_spd_floor_c(spd_floor_c[3]),
        .cam3_spd_floor_b(spd_floor_b[3]),
        .cam3_defect_threshold_lpd(defect_threshold_lpd[3]),
        .cam3_defect_threshold_spd(defect_threshold_spd[3]),
        .cam3_green_c(green_c[3]),
        .cam3_green_r(green_r[3]),
        .cam3_green_b(green_b[3]),
        .cam3_matrix_00(matrix_00[3]),
        .cam3_matrix_01(matrix_01[3]),
        .cam3_matrix_02(matrix_02[3]),
        .cam3_matrix_10(matrix_10[3]),
        .cam3_matrix_11(matrix_11[3]),
        .cam3_matrix_12(matrix_12[3]),
        .cam3_matrix_20(matrix_20[3]),
        .cam3_matrix_21(matrix_21[3]),
        .cam3_matrix_22(matrix_22[3]),
        .cam3_stats_window_x_start(stats_window_x_start[3]),
        .cam3_stats_window_x_end(stats_window_x_end[3]),
        .cam3_stats_window_y_start(stats_window_y_start[3]),
        .cam3_stats_window_y_end(stats_window_y_end[3]),
        .cam3_flicker_enable(flicker_enable[3]),
        .cam3_flicker_margin(flicker_margin[3]),
        .cam3_flicker_count(flicker_count[3])
    );

    // Master timing, restarted on request from the control block. A restart also
    // resets every camera's pipeline at the apply point that it jumps to, because
    // rows of the cut frame would otherwise stay in the pipeline.
    wire        restart;

    sync_pulse restart_sync (
        .source_clk  (clk_ctrl),
        .source_reset(ctrl_reset),
        .pulse_in    (timing_restart),
        .target_clk  (clk_core),
        .target_reset(core_reset),
        .pulse_out   (restart)
    );

    wire        line_start;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [10:0] line_index;
    /* verilator lint_on UNUSEDSIGNAL */
    wire        read_start;
    wire [10:0] read_row;
    wire        frame_start;
    wire        fsync;
    wire        line_toggle;

    video_timing timing (
        .clk        (clk_core),
        .reset      (core_reset),
        .restart    (restart),
        .h_total    (h_total),
        .v_total    (v_total),
        .v_active   (v_active),
        .fsync_line (fsync_line),
        .fsync_cycle(fsync_cycle),
        .fsync_width(fsync_width),
        .tx_cycle   (tx_cycle),
        .line_start (line_start),
        .line_index (line_index),
        .read_start (read_start),
        .read_row   (read_row),
        .frame_start(frame_start),
        .apply      (apply),
        .fsync      (fsync),
        .line_toggle(line_toggle)
    );

    // Sensor control outputs, registered in the core domain
    reg [3:0] fsync_out;
    reg [3:0] sensor_reset_n;

    always @(posedge clk_core) begin
        if (core_reset)
            sensor_reset_n <= 4'd0;
        else
            sensor_reset_n <= ~{sensor_reset[3], sensor_reset[2], sensor_reset[1], sensor_reset[0]};
    end

    // Give each sensor its own frame-sync flip-flop, placed near its pad. Yosys
    // merges flip-flops with equal inputs unless each process carries keep.
    genvar sensor;
    generate
        for (sensor = 0; sensor < 4; sensor = sensor + 1) begin : gen_fsync
            (* keep = "true" *)
            always @(posedge clk_core) begin
                if (core_reset)
                    fsync_out[sensor] <= 1'b0;
                else
                    fsync_out[sensor] <= fsync;
            end
        end
    endgenerate

    assign {cam3_fsync, cam2_fsync, cam1_fsync, cam0_fsync} = fsync_out;
    assign {cam3_reset_n, cam2_reset_n, cam1_reset_n, cam0_reset_n} = sensor_reset_n;

    // Sensor I2C, open drain
    assign cam0_scl = i2c_scl_low[0] ? 1'b0 : 1'bz;
    assign cam0_sda = i2c_sda_low[0] ? 1'b0 : 1'bz;
    assign cam1_scl = i2c_scl_low[1] ? 1'b0 : 1'bz;
    assign cam1_sda = i2c_sda_low[1] ? 1'b0 : 1'bz;
    assign cam2_scl = i2c_scl_low[2] ? 1'b0 : 1'bz;
    assign cam2_sda = i2c_sda_low[2] ? 1'b0 : 1'bz;
    assign cam3_scl = i2c_scl_low[3] ? 1'b0 : 1'bz;
    assign cam3_sda = i2c_sda_low[3] ? 1'b0 : 1'bz;

    // Calibration flash, its clock through the configuration clock pin
    USRMCLK flash_clock (
        .USRMCLKI (qspi_clk),
        .USRMCLKTS(qspi_clk_off)
    );

    assign qspi_io[0] = qspi_oe[0] ? qspi_out[0] : 1'bz;
    assign qspi_io[1] = qspi_oe[1] ? qspi_out[1] : 1'bz;
    assign qspi_io[2] = qspi_oe[2] ? qspi_out[2] : 1'bz;
    assign qspi_io[3] = qspi_oe[3] ? qspi_out[3] : 1'bz;

    // Camera pads by index
    wire [3:0]  rx_clk_pad  = {cam3_rx_clk, cam2_rx_clk, cam1_rx_clk, cam0_rx_clk};
    wire [11:0] rx_data_pad = {cam3_rx_data, cam2_rx_data, cam1_rx_data, cam0_rx_data};
    wire [3:0]  tx_clk_pad;
    wire [11:0] tx_data_pad;

    assign {cam3_tx_clk, cam2_tx_clk, cam1_tx_clk, cam0_tx_clk} = tx_clk_pad;
    assign {cam3_tx_data, cam2_tx_data, cam1_tx_data, cam0_tx_data} = tx_data_pad;

    // Camera pipelines
    genvar camera;
    generate
        for (camera = 0; camera < 4; camera = camera + 1) begin : gen_camera
            wire rx_restart;
            wire pipeline_request;

            sync_pulse rx_restart_sync (
                .source_clk  (clk_ctrl),
                .source_reset(ctrl_reset),
                .pulse_in    (reset_rx[camera]),
                .target_clk  (clk_core),
                .target_reset(core_reset),
                .pulse_out   (rx_restart)
            );

            sync_pulse pipeline_request_sync (
                .source_clk  (clk_ctrl),
                .source_reset(ctrl_reset),
                .pulse_in    (reset_pipeline[camera]),
                .target_clk  (clk_core),
                .target_reset(core_reset),
                .pulse_out   (pipeline_request)
            );

            assign applied_enable[camera] = enable[camera] && settings_ready;

            camera_channel #(
                .CAMERA         (camera),
                .TX_OUTPUT_DELAY(camera % 2 == 0),
                .RX_Q0_FIRST    (RX_Q0_FIRST),
                .TX_D0_FIRST    (TX_D0_FIRST)
            ) channel (
                .rx_clk_pad            (rx_clk_pad[camera]),
                .rx_data_pad           (rx_data_pad[3*camera +: 3]),
                .tx_clk_pad            (tx_clk_pad[camera]),
                .tx_data_pad           (tx_data_pad[3*camera +: 3]),
                .clk                   (clk_core),
                .reset                 (core_reset),
                .rx_restart            (rx_restart),
                .pipeline_reset_request(pipeline_request || restart),
                .settings_ready        (settings_ready),
                .line_start_in            (line_start),
                .frame_start_in           (frame_start),
                .read_start_in            (read_start),
                .read_row_in           (read_row),
                .apply_in                 (apply),
                .line_toggle_in           (line_toggle),
                .h_active_in           (h_active),
                .v_active_in           (v_active),
                .watchdog_rows_in         (watchdog_rows),
                .enable_in             (enable[camera]),
                .prefer_spd_in         (prefer_spd[camera]),
                .static_defect_in      (static_defect[camera]),
                .dynamic_defect_in     (dynamic_defect[camera]),
                .spd_offset_in         (spd_offset[camera]),
                .black_lpd_r_in        (black_lpd_r[camera]),
                .black_lpd_c_in        (black_lpd_c[camera]),
                .black_lpd_b_in        (black_lpd_b[camera]),
                .black_spd_r_in        (black_spd_r[camera]),
                .black_spd_c_in        (black_spd_c[camera]),
                .black_spd_b_in        (black_spd_b[camera]),
                .ratio_r_in            (ratio_r[camera]),
                .ratio_c_in            (ratio_c[camera]),
                .ratio_b_in            (ratio_b[camera]),
                .lpd_sat_r_in          (lpd_sat_r[camera]),
                .lpd_sat_c_in          (lpd_sat_c[camera]),
                .lpd_sat_b_in          (lpd_sat_b[camera]),
                .spd_floor_r_in        (spd_floor_r[camera]),
                .spd_floor_c_in        (spd_floor_c[camera]),
                .spd_floor_b_in        (spd_floor_b[camera]),
                .threshold_lpd_in      (defect_threshold_lpd[camera]),
                .threshold_spd_in      (defect_threshold_spd[camera]),
                .green_c_in            (green_c[camera]),
                .green_r_in            (green_r[camera]),
                .green_b_in            (green_b[camera]),
                .matrix_00_in          (matrix_00[camera]),
                .matrix_01_in          (matrix_01[camera]),
                .matrix_02_in          (matrix_02[camera]),
                .matrix_10_in          (matrix_10[camera]),
                .matrix_11_in          (matrix_11[camera]),
                .matrix_12_in          (matrix_12[camera]),
                .matrix_20_in          (matrix_20[camera]),
                .matrix_21_in          (matrix_21[camera]),
                .matrix_22_in          (matrix_22[camera]),
                .stats_window_x_start_in(stats_window_x_start[camera]),
                .stats_window_x_end_in (stats_window_x_end[camera]),
                .stats_window_y_start_in(stats_window_y_start[camera]),
                .stats_window_y_end_in (stats_window_y_end[camera]),
                .flicker_enable_in     (flicker_enable[camera]),
                .flicker_margin_in     (flicker_margin[camera]),
                .flicker_count_in      (flicker_count[camera]),
                .timing_restart_in     (restart),
                .table_clk             (clk_ctrl),
                .table_write           (table_write[camera]),
                .table_id              (table_id[4*camera +: 4]),
                .table_address         (table_address[12*camera +: 12]),
                .table_data            (table_data[36*camera +: 36]),
                .stats_address         (stats_address[8*camera +: 8]),
                .stats_data            (stats_data[32*camera +: 32]),
                .tx_eclk               (tx_eclk[camera]),
                .tx_sclk               (tx_sclk[camera]),
                .tx_reset_request      (!rst_n || !pll_lock[camera] || reset_tx[camera]),
                .tx_eclk_stop          (tx_eclk_stop[camera]),
                .rx_locked             (rx_locked[camera]),
                .rx_state              (rx_state[4*camera +: 4]),
                .link_state            (link_state[3*camera +: 3]),
                .clock_present         (clock_present[camera]),
                .lost                  (camera_lost[camera]),
                .live                  (camera_live[camera]),
                .row_missing_toggle    (row_missing_toggle[camera]),
                .frame_toggle          (frame_toggle[camera]),
                .stats_done_toggle     (stats_done_toggle[camera]),
                .flicker_active_tiles  (flicker_active_tiles[11*camera +: 11]),
                .flicker_status_toggle (flicker_status_toggle[camera]),
                .tx_underrun_toggle    (tx_underrun_toggle[camera])
            );
        end
    endgenerate
endmodule

`default_nettype wire
