// Control block
`include "regmap.vh"

`default_nettype none

module ctrl_top (
    input  wire                              clk_ctrl,
    input  wire                              reset,

    // SPI host port and interrupt
    input  wire                              spi_sclk,
    input  wire                              spi_cs_n,
    input  wire                              spi_mosi,
    output wire                              spi_miso,
    output wire                              irq_n,

    // frame settings for settings_cdc
    output wire [`REGMAP_SETTINGS_WIDTH-1:0] settings,
    output wire                              settings_ready,
    output wire                              settings_hold,

    // table write ports, camera c on [c]
    output wire [3:0]                        table_write,
    output wire [15:0]                       table_id,
    output wire [47:0]                       table_address,
    output wire [143:0]                      table_data,

    // status levels from other domains
    input  wire                              pll_locked,
    input  wire [3:0]                        rx_locked,
    input  wire [3:0]                        camera_lost,
    input  wire [3:0]                        camera_live,
    input  wire [3:0]                        clock_present,
    input  wire [15:0]                       rx_state,
    input  wire [3:0]                        applied_enable,

    // event toggles from other domains
    input  wire [3:0]                        row_dropped_toggle,
    input  wire [3:0]                        tx_underrun_toggle,
    input  wire [3:0]                        frame_toggle,
    input  wire [3:0]                        stats_done_toggle,
    input  wire [3:0]                        flicker_status_toggle,

    // LED-flicker active-tile counts, camera c in [11c +: 11], steady between their toggles
    input  wire [43:0]                       flicker_active_tiles,

    // sensor I2C, open drain, camera c on [c]
    input  wire [3:0]                        i2c_scl_in,
    input  wire [3:0]                        i2c_sda_in,
    output wire [3:0]                        i2c_scl_low,
    output wire [3:0]                        i2c_sda_low,

    // calibration flash
    output wire                              qspi_cs_n,
    output wire                              qspi_clk,
    output wire                              qspi_clk_off,
    output wire [3:0]                        qspi_out,
    output wire [3:0]                        qspi_oe,
    input  wire [3:0]                        qspi_in,

    // statistics windows, camera c in [8c +: 8] and [32c +: 32]
    output wire [31:0]                       stats_address,
    input  wire [127:0]                      stats_data,

    // master timing restart
    output wire                              timing_restart,

    // reset requests
    output wire [3:0]                        reset_rx,
    output wire [3:0]                        reset_pipeline,
    output wire [3:0]                        reset_tx,
    output wire                              reset_control
);
    // synchronize status levels
    localparam integer LEVELS = 37;
    (* async_reg = "true" *) reg [LEVELS-1:0] level_meta;
    (* async_reg = "true" *) reg [LEVELS-1:0] level_sync;

    always @(posedge clk_ctrl) begin
        level_meta <= {pll_locked, rx_locked, camera_lost, camera_live, clock_present, rx_state, applied_enable};
        level_sync <= level_meta;
    end

    wire        pll_locked_sync = level_sync[36];
    wire [3:0]  rx_locked_sync = level_sync[35:32];
    wire [3:0]  camera_lost_sync = level_sync[31:28];
    wire [3:0]  camera_live_sync = level_sync[27:24];
    wire [3:0]  clock_present_sync = level_sync[23:20];
    wire [15:0] rx_state_sync = level_sync[19:4];
    wire [3:0]  applied_enable_sync = level_sync[3:0];

    // synchronize event toggles and turn each edge into a pulse
    (* async_reg = "true" *) reg [19:0] toggle_meta;
    (* async_reg = "true" *) reg [19:0] toggle_sync;
    reg [19:0] toggle_last;

    always @(posedge clk_ctrl) begin
        toggle_meta <= {flicker_status_toggle, stats_done_toggle, row_dropped_toggle, tx_underrun_toggle, frame_toggle};
        toggle_sync <= toggle_meta;
        toggle_last <= toggle_sync;
    end

    wire [15:0] toggle_event = reset ? 16'd0 : toggle_sync[15:0] ^ toggle_last[15:0];

    // Sample each camera's active-tile count on the synchronized edge of its toggle, when the count
    // has been steady for two control periods. The samples run through a control reset, because
    // the count changes only at a toggle and would otherwise read zero until the next frame.
    wire [3:0] flicker_update = toggle_sync[19:16] ^ toggle_last[19:16];
    reg [43:0] flicker_tiles;

    initial flicker_tiles = 44'd0;

    genvar c;
    generate
        for (c = 0; c < 4; c = c + 1) begin : flicker_sample
            always @(posedge clk_ctrl)
                if (flicker_update[c])
                    flicker_tiles[11*c +: 11] <= flicker_active_tiles[11*c +: 11];
        end
    endgenerate

`ifndef SYNTHESIS
    // check that each count was steady over the two control edges before its sample
    reg [43:0] flicker_seen [0:1];
    wire [3:0] flicker_unsteady;
    integer flicker_samples;
    integer flicker_capture_errors;

    initial begin
        flicker_samples = 0;
        flicker_capture_errors = 0;
    end

    generate
        for (c = 0; c < 4; c = c + 1) begin : flicker_steady
            assign flicker_unsteady[c] = flicker_active_tiles[11*c +: 11] !== flicker_seen[0][11*c +: 11]
                                      || flicker_active_tiles[11*c +: 11] !== flicker_seen[1][11*c +: 11];
        end
    endgenerate

    always @(posedge clk_ctrl) begin
        flicker_seen[0] <= flicker_active_tiles;
        flicker_seen[1] <= flicker_seen[0];
        if (|flicker_update)
            flicker_samples <= flicker_samples + 1;
        if (|(flicker_update & flicker_unsteady)) begin
            flicker_capture_errors <= flicker_capture_errors + 1;
            $display("ctrl_top: active-tile count of cameras %b changed within two control cycles of its sample at %0t",
                     flicker_update & flicker_unsteady, $time);
        end
    end
`endif

    // SPI host port
    wire [7:0]  spi_status;
    wire [14:0] address;
    wire        read;
    wire [31:0] read_data;
    wire        read_done;
    wire        write;
    wire [31:0] write_data;

    spi_slave spi (
        .clk(clk_ctrl),
        .reset(reset),
        .spi_sclk(spi_sclk),
        .spi_cs_n(spi_cs_n),
        .spi_mosi(spi_mosi),
        .spi_miso(spi_miso),
        .status(spi_status),
        .address(address),
        .read(read),
        .read_data(read_data),
        .read_done(read_done),
        .write(write),
        .write_data(write_data)
    );

    // calibration loader
    wire        loader_busy;
    wire        crc_error;
    wire        loaded;
    wire        load_done;
    wire        load_restore;
    wire        reload;
    wire        sweep_done;
    wire        loader_write;
    wire [14:0] loader_address;
    wire [35:0] loader_data;

    qspi_loader loader (
        .clk(clk_ctrl),
        .reset(reset),
        .start(reload),
        .bank_ready(sweep_done),
        .bus_busy(read | read_done),
        .busy(loader_busy),
        .loaded(loaded),
        .crc_error(crc_error),
        .done(load_done),
        .restore(load_restore),
        .register_write(loader_write),
        .register_address(loader_address),
        .write_data(loader_data),
        .qspi_cs_n(qspi_cs_n),
        .qspi_clk(qspi_clk),
        .qspi_clk_off(qspi_clk_off),
        .qspi_out(qspi_out),
        .qspi_oe(qspi_oe),
        .qspi_in(qspi_in)
    );

    // sensor I2C masters
    wire [3:0]  i2c_start;
    wire [3:0]  i2c_read;
    wire [3:0]  i2c_wide;
    wire [27:0] i2c_device;
    wire [63:0] i2c_register;
    wire [63:0] i2c_data;
    wire [3:0]  i2c_busy;
    wire [3:0]  i2c_done;
    wire [3:0]  i2c_nack;
    wire [3:0]  i2c_timeout;
    wire [63:0] i2c_read_data;

    // share the bus timing ticks, 100 ns and 1 us
    reg [2:0] tick_count;
    reg [3:0] slow_count;
    reg       tick;
    reg       slow_tick;

    always @(posedge clk_ctrl)
        if (reset) begin
            tick_count <= 3'd0;
            slow_count <= 4'd0;
            tick <= 1'b0;
            slow_tick <= 1'b0;
        end else begin
            tick <= tick_count == 3'd4;
            slow_tick <= tick_count == 3'd4 && slow_count == 4'd9;
            tick_count <= tick_count == 3'd4 ? 3'd0 : tick_count + 3'd1;
            if (tick_count == 3'd4)
                slow_count <= slow_count == 4'd9 ? 4'd0 : slow_count + 4'd1;
        end

    generate
        for (c = 0; c < 4; c = c + 1) begin : sensor
            i2c_master i2c (
                .clk(clk_ctrl),
                .reset(reset),
                .tick(tick),
                .slow_tick(slow_tick),
                .start(i2c_start[c]),
                .read(i2c_read[c]),
                .wide(i2c_wide[c]),
                .device(i2c_device[7*c +: 7]),
                .register_address(i2c_register[16*c +: 16]),
                .data(i2c_data[16*c +: 16]),
                .busy(i2c_busy[c]),
                .done(i2c_done[c]),
                .nack(i2c_nack[c]),
                .timeout(i2c_timeout[c]),
                .read_data(i2c_read_data[16*c +: 16]),
                .scl_in(i2c_scl_in[c]),
                .sda_in(i2c_sda_in[c]),
                .scl_low(i2c_scl_low[c]),
                .sda_low(i2c_sda_low[c])
            );
        end
    endgenerate

    reg_bank bank (
        .clk(clk_ctrl),
        .reset(reset),
        .spi_address(address),
        .read(read),
        .read_data(read_data),
        .read_done(read_done),
        .write(write),
        .spi_write_data(write_data),
        .spi_status(spi_status),
        .loader_write(loader_write),
        .loader_address(loader_address),
        .loader_data(loader_data),
        .loader_restore(load_restore),
        .sweep_done(sweep_done),
        .loader_busy(loader_busy),
        .crc_error(crc_error),
        .loaded(loaded),
        .pll_locked(pll_locked_sync),
        .rx_locked(rx_locked_sync),
        .camera_lost(camera_lost_sync),
        .camera_live(camera_live_sync),
        .clock_present(clock_present_sync),
        .rx_state(rx_state_sync),
        .applied_enable(applied_enable_sync),
        .flicker_active_tiles(flicker_tiles),
        .row_dropped(toggle_event[11:8]),
        .tx_underrun(toggle_event[7:4]),
        .frame_sent(toggle_event[3:0]),
        .load_done(load_done),
        .stats_done(toggle_event[15:12]),
        .table_write(table_write),
        .table_id(table_id),
        .table_address(table_address),
        .table_data(table_data),
        .i2c_start(i2c_start),
        .i2c_read(i2c_read),
        .i2c_wide(i2c_wide),
        .i2c_device(i2c_device),
        .i2c_register(i2c_register),
        .i2c_data(i2c_data),
        .i2c_busy(i2c_busy),
        .i2c_done(i2c_done),
        .i2c_nack(i2c_nack),
        .i2c_timeout(i2c_timeout),
        .i2c_read_data(i2c_read_data),
        .stats_index(stats_address),
        .stats_data(stats_data),
        .reload(reload),
        .timing_restart(timing_restart),
        .settings(settings),
        .settings_hold(settings_hold),
        .reset_rx(reset_rx),
        .reset_pipeline(reset_pipeline),
        .reset_tx(reset_tx),
        .reset_control(reset_control),
        .irq_n(irq_n)
    );

    // Hold settings_ready low in the cycle of a restore too, because the loader is no
    // longer busy then while the bank still holds part of the image.
    assign settings_ready = ~loader_busy & ~load_restore;
endmodule

`default_nettype wire
