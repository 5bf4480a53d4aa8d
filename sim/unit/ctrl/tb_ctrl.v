// Control block unit testbench
`timescale 1ns / 1ps
`include "regmap.vh"

`default_nettype none

module tb_ctrl;
`include "sizes.vh"

    localparam integer W = `REGMAP_SETTINGS_WIDTH;

    // Setup and hold that MISO must give at the SPI pins of this simulation. The setup
    // figure is every term of the MISO timing budget outside the logic (board, buffers,
    // routing) plus the MCU's setup time, so a pass here means the logic fits the budget.
    localparam real MISO_SETUP = 32.0;
    localparam real MISO_HOLD = 5.0;

    // clocks
    reg clk_ctrl = 1'b0;
    reg clk_core = 1'b0;
    always #10 clk_ctrl = ~clk_ctrl;
    initial begin
        #3;
        forever #5 clk_core = ~clk_core;
    end

    reg ctrl_reset = 1'b1;
    reg core_reset = 1'b1;

    // results
    integer passed = 0;
    integer failed = 0;
    integer section_failed = 0;

    task check(input ok, input [8*80-1:0] label);
        begin
            if (ok)
                passed = passed + 1;
            else begin
                failed = failed + 1;
                section_failed = section_failed + 1;
                $display("    FAIL %0s at %0t", label, $time);
            end
        end
    endtask

    task section(input [8*60-1:0] name);
        begin
            section_failed = 0;
            $display("ctrl: %0s", name);
        end
    endtask

    // SPI pins, one MOSI and SCLK, one chip select per device under test
    reg  spi_sclk = 1'b0;
    reg  spi_mosi = 1'b0;
    reg  cs_bank = 1'b1;
    reg  cs_top = 1'b1;
    wire miso_bank;
    wire miso_top;
    reg  use_top = 1'b0;
    wire spi_miso = use_top ? miso_top : miso_bank;

    // status and event inputs of the bank under test
    reg         loader_busy = 1'b0;
    reg         crc_error = 1'b0;
    reg         pll_locked = 1'b0;
    reg  [3:0]  rx_locked = 4'd0;
    reg  [3:0]  camera_lost = 4'd0;
    reg  [3:0]  camera_live = 4'd0;
    reg  [3:0]  clock_present = 4'd0;
    reg  [15:0] rx_state = 16'd0;
    reg  [3:0]  applied_enable = 4'd0;
    reg  [3:0]  row_dropped = 4'd0;
    reg  [3:0]  tx_underrun = 4'd0;
    reg  [3:0]  frame_sent = 4'd0;
    reg  [3:0]  i2c_busy = 4'd0;
    reg  [3:0]  i2c_done = 4'd0;
    reg  [3:0]  i2c_nack = 4'd0;
    reg  [63:0] i2c_read_data = 64'd0;
    reg  [3:0]  i2c_timeout = 4'd0;
    reg         loaded = 1'b0;
    reg         load_done = 1'b0;
    reg  [3:0]  stats_done = 4'd0;
    reg         stats_on = 1'b0;
    reg  [127:0] stats_data = 128'd0;
    reg  [43:0] flicker_tiles = 44'd0;

    // SPI port and register bank
    wire [7:0]  spi_status;
    wire [14:0] address;
    wire        read;
    wire [31:0] read_data;
    wire        read_done;
    wire        write;
    wire [31:0] write_data;

    spi_slave spi (
        .clk(clk_ctrl),
        .reset(ctrl_reset),
        .spi_sclk(spi_sclk),
        .spi_cs_n(cs_bank),
        .spi_mosi(spi_mosi),
        .spi_miso(miso_bank),
        .status(spi_status),
        .address(address),
        .read(read),
        .read_data(read_data),
        .read_done(read_done),
        .write(write),
        .write_data(write_data)
    );

    wire [3:0]   table_write;
    wire [15:0]  table_id;
    wire [47:0]  table_address;
    wire [143:0] table_data;
    wire [3:0]   i2c_start;
    wire [3:0]   i2c_read;
    wire [3:0]   i2c_wide;
    wire [27:0]  i2c_device;
    wire [63:0]  i2c_register;
    wire [63:0]  i2c_data;
    wire [31:0]  stats_index;
    wire [W-1:0] settings;
    wire         settings_hold;
    wire [3:0]   reset_rx;
    wire [3:0]   reset_pipeline;
    wire [3:0]   reset_tx;
    wire         reset_control;
    wire         irq_n;
    wire         reload;
    wire         timing_restart;

    // loader port of the bank
    reg         loader_write = 1'b0;
    reg  [14:0] loader_address = 15'd0;
    reg  [35:0] loader_data = 36'd0;
    reg         loader_restore = 1'b0;
    wire        sweep_done;

    reg_bank bank (
        .clk(clk_ctrl),
        .reset(ctrl_reset),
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
        .loader_restore(loader_restore),
        .sweep_done(sweep_done),
        .loader_busy(loader_busy),
        .crc_error(crc_error),
        .loaded(loaded),
        .pll_locked(pll_locked),
        .rx_locked(rx_locked),
        .camera_lost(camera_lost),
        .camera_live(camera_live),
        .clock_present(clock_present),
        .rx_state(rx_state),
        .applied_enable(applied_enable),
        .flicker_active_tiles(flicker_tiles),
        .row_dropped(row_dropped),
        .tx_underrun(tx_underrun),
        .frame_sent(frame_sent),
        .load_done(load_done),
        .stats_done(stats_done),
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
        .stats_index(stats_index),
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

    // counter stress: events sent and counted per camera, and reads that met a counter write
    integer events_dropped [0:3];
    integer events_frames [0:3];
    integer read_dropped [0:3];
    integer frames_before [0:3];
    integer counter_collisions = 0;
    integer event_camera;
    integer stress_read;
    integer stress_camera;
    reg     counter_stress = 1'b0;
    reg [31:0] counter_value;

    always @(posedge clk_ctrl)
        if (bank.read && bank.counted && bank.visit_write && bank.write_slot == bank.counter_address)
            counter_collisions = counter_collisions + 1;

    // statistics RAM stand-in with one cycle of read latency
    integer k;
    always @(posedge clk_ctrl)
        for (k = 0; k < 4; k = k + 1)
            stats_data[32*k +: 32] <= stats_on ? {8'h5A, 4'd0, k[3:0], 8'd0, stats_index[8*k +: 8]} : 32'd0;

    // settings crossing of the bank
    reg apply = 1'b0;
    wire [W-1:0] core_settings;
    wire core_ready;

    settings_cdc cdc (
        .clk_ctrl(clk_ctrl),
        .ctrl_reset(ctrl_reset),
        .ctrl_settings(settings),
        .ctrl_ready(~loader_busy),
        .ctrl_hold(settings_hold),
        .clk_core(clk_core),
        .core_reset(core_reset),
        .apply(apply),
        .core_settings(core_settings),
        .core_ready(core_ready)
    );

    /* verilator lint_off PINMISSING */
    // Only a few ports of the split are checked by name.
    wire [11:0] core_h_total;
    wire        core_cam1_enable;
    wire [3:0]  core_cam0_spd_offset;
    wire [15:0] core_cam2_ratio_c;
    wire [11:0] core_cam3_defect_threshold_spd;
    wire [17:0] core_cam3_matrix_22;
    wire        core_cam1_flicker_enable;
    wire [7:0]  core_cam1_flicker_margin;
    wire [8:0]  core_cam1_flicker_count;
    wire        core_cam2_flicker_enable;
    wire [7:0]  core_cam2_flicker_margin;
    wire [8:0]  core_cam2_flicker_count;
    settings_unpack unpack (
        .settings(core_settings),
        .h_total(core_h_total),
        .cam1_enable(core_cam1_enable),
        .cam1_flicker_enable(core_cam1_flicker_enable),
        .cam1_flicker_margin(core_cam1_flicker_margin),
        .cam1_flicker_count(core_cam1_flicker_count),
        .cam2_flicker_enable(core_cam2_flicker_enable),
        .cam2_flicker_margin(core_cam2_flicker_margin),
        .cam2_flicker_count(core_cam2_flicker_count),
        .cam0_spd_offset(core_cam0_spd_offset),
        .cam2_ratio_c(core_cam2_ratio_c),
        .cam3_defect_threshold_spd(core_cam3_defect_threshold_spd),
        .cam3_matrix_22(core_cam3_matrix_22)
    );
    /* verilator lint_on PINMISSING */

    // second crossing, driven with a new vector every control cycle
    integer stress_copies = 0;
    reg stress_ctrl_reset = 1'b1;
    reg stress_core_reset = 1'b1;
    reg stress_hold = 1'b0;
    reg stress_ready = 1'b1;
    reg stress_apply = 1'b0;
    reg [31:0] stress_count = 32'd0;
    wire [32*((W + 31) / 32)-1:0] stress_wide = {(W + 31) / 32{stress_count}};
    wire [W-1:0] stress_settings = stress_wide[W-1:0];
    wire [W-1:0] stress_core;
    wire stress_core_ready;

    // run its core side on a clock unrelated to clk_ctrl
    reg clk_stress = 1'b0;
    always #3.85 clk_stress = ~clk_stress;

    always @(posedge clk_ctrl)
        stress_count <= stress_count + 32'd1;

    settings_cdc stress (
        .clk_ctrl(clk_ctrl),
        .ctrl_reset(stress_ctrl_reset),
        .ctrl_settings(stress_settings),
        .ctrl_ready(stress_ready),
        .ctrl_hold(stress_hold),
        .clk_core(clk_stress),
        .core_reset(stress_core_reset),
        .apply(stress_apply),
        .core_settings(stress_core),
        .core_ready(stress_core_ready)
    );

    // control block top, with its own chip select
    reg  [3:0]  top_row_dropped_toggle = 4'd0;
    reg  [3:0]  top_tx_underrun_toggle = 4'd0;
    reg  [3:0]  top_frame_toggle = 4'd0;
    reg  [3:0]  top_camera_live = 4'd0;
    wire [W-1:0] top_settings;
    wire        top_settings_ready;
    wire        top_settings_hold;
    wire [3:0]  top_table_write;
    wire [15:0] top_table_id;
    wire [47:0] top_table_address;
    wire [143:0] top_table_data;
    wire [3:0]  top_reset_rx;
    wire [3:0]  top_reset_pipeline;
    wire [3:0]  top_reset_tx;
    wire        top_reset_control;
    wire        top_irq_n;
    reg  [3:0]  top_stats_done_toggle = 4'd0;
    wire [3:0]  top_scl_low;
    wire [3:0]  top_sda_low;
    wire        top_qspi_cs_n;
    wire        top_qspi_clk;
    wire        top_qspi_clk_off;
    wire [3:0]  top_qspi_out;
    wire [3:0]  top_qspi_oe;
    wire [31:0] top_stats_address;
    wire        top_timing_restart;
    reg  [127:0] top_stats_data;

    // LED-flicker status stand-in on the core side: each count and its toggle change on one core edge
    reg  [43:0] top_flicker_tiles = 44'd0;
    reg  [3:0]  top_flicker_toggle = 4'd0;
    reg  [43:0] flicker_expected;
    reg  [3:0]  flicker_cameras;
    reg  [10:0] flicker_count_value;
    integer flicker_camera;
    integer flicker_new;
    integer flicker_old;
    reg        flicker_request = 1'b0;
    reg        flicker_quiet = 1'b0;
    reg [3:0]  flicker_request_cameras = 4'd0;
    reg [43:0] flicker_request_counts = 44'd0;

    always @(posedge clk_core)
        if (flicker_request)
            for (flicker_camera = 0; flicker_camera < 4; flicker_camera = flicker_camera + 1)
                if (flicker_request_cameras[flicker_camera]) begin
                    top_flicker_tiles[11*flicker_camera +: 11] <= flicker_request_counts[11*flicker_camera +: 11];
                    if (!flicker_quiet)
                        top_flicker_toggle[flicker_camera] <= ~top_flicker_toggle[flicker_camera];
                end

    // change the counts of the cameras given, with their toggles unless quiet, on one core edge
    task flicker_update(input [3:0] cameras, input [43:0] counts, input quiet);
        begin
            @(posedge clk_core);
            #1 flicker_request = 1'b1;
            flicker_request_cameras = cameras;
            flicker_request_counts = counts;
            flicker_quiet = quiet;
            @(posedge clk_core);
            #1 flicker_request = 1'b0;
        end
    endtask

    // statistics stand-in behind ctrl_top, two cycles of read latency
    reg  [31:0] top_stats_address_last;
    always @(posedge clk_ctrl) begin
        top_stats_address_last <= top_stats_address;
        for (k = 0; k < 4; k = k + 1)
            top_stats_data[32*k +: 32] <= {8'hC3, 4'd0, k[3:0], 8'd0, top_stats_address_last[8*k +: 8]};
    end

    ctrl_top top (
        .clk_ctrl(clk_ctrl),
        .reset(ctrl_reset),
        .spi_sclk(spi_sclk),
        .spi_cs_n(cs_top),
        .spi_mosi(spi_mosi),
        .spi_miso(miso_top),
        .irq_n(top_irq_n),
        .settings(top_settings),
        .settings_ready(top_settings_ready),
        .settings_hold(top_settings_hold),
        .table_write(top_table_write),
        .table_id(top_table_id),
        .table_address(top_table_address),
        .table_data(top_table_data),
        .pll_locked(1'b1),
        .rx_locked(4'b0101),
        .camera_lost(4'b0010),
        .camera_live(top_camera_live),
        .clock_present(4'b1111),
        .rx_state(16'h4321),
        .applied_enable(4'd0),
        .row_dropped_toggle(top_row_dropped_toggle),
        .tx_underrun_toggle(top_tx_underrun_toggle),
        .frame_toggle(top_frame_toggle),
        .stats_done_toggle(top_stats_done_toggle),
        .flicker_status_toggle(top_flicker_toggle),
        .flicker_active_tiles(top_flicker_tiles),
        .i2c_scl_in(~top_scl_low),
        .i2c_sda_in(~top_sda_low),
        .i2c_scl_low(top_scl_low),
        .i2c_sda_low(top_sda_low),
        .qspi_cs_n(top_qspi_cs_n),
        .qspi_clk(top_qspi_clk),
        .qspi_clk_off(top_qspi_clk_off),
        .qspi_out(top_qspi_out),
        .qspi_oe(top_qspi_oe),
        .qspi_in(4'hF),
        .stats_address(top_stats_address),
        .stats_data(top_stats_data),
        .timing_restart(top_timing_restart),
        .reset_rx(top_reset_rx),
        .reset_pipeline(top_reset_pipeline),
        .reset_tx(top_reset_tx),
        .reset_control(top_reset_control)
    );

    // watch the table ports and reset requests
    integer table_writes [0:3];
    reg [3:0]  last_table_id [0:3];
    reg [11:0] last_table_address [0:3];
    reg [35:0] last_table_data [0:3];
    integer i2c_starts [0:3];
    integer reset_cycles [0:16];
    integer writes_seen = 0;
    integer top_table_writes = 0;

    initial
        for (k = 0; k < 4; k = k + 1) begin
            table_writes[k] = 0;
            i2c_starts[k] = 0;
        end

    integer m;
    always @(posedge clk_ctrl) begin
        for (m = 0; m < 4; m = m + 1) begin
            if (table_write[m]) begin
                table_writes[m] = table_writes[m] + 1;
                last_table_id[m] = table_id[4*m +: 4];
                last_table_address[m] = table_address[12*m +: 12];
                last_table_data[m] = table_data[36*m +: 36];
            end
            if (i2c_start[m])
                i2c_starts[m] = i2c_starts[m] + 1;
        end
        for (m = 0; m < 17; m = m + 1)
            if ({reset_control, 4'd0, reset_tx, reset_pipeline, reset_rx} >> m & 17'd1)
                reset_cycles[m] = reset_cycles[m] + 1;
        if (write)
            writes_seen = writes_seen + 1;
        if (|top_table_write)
            top_table_writes = top_table_writes + 1;
    end

    // MISO timing at the pins, and the delay from each SCLK edge to the MISO change
    reg in_frame = 1'b0;
    realtime last_rise = 0.0;
    realtime last_fall = 0.0;
    realtime last_change = 0.0;
    realtime cs_fall = 0.0;
    realtime delay_min = 1.0e9;
    realtime delay_max = 0.0;
    realtime first_min = 1.0e9;
    realtime first_max = 0.0;
    integer setup_violations = 0;
    integer hold_violations = 0;
    integer first_bit = 0;

    always @(spi_miso)
        if (in_frame) begin
            last_change = $realtime;
            if ($realtime - last_rise < MISO_HOLD && last_rise > cs_fall)
                hold_violations = hold_violations + 1;
            if (first_bit == 1) begin
                if ($realtime - cs_fall < first_min)
                    first_min = $realtime - cs_fall;
                if ($realtime - cs_fall > first_max)
                    first_max = $realtime - cs_fall;
            end else if (last_fall > cs_fall) begin
                if ($realtime - last_fall < delay_min)
                    delay_min = $realtime - last_fall;
                if ($realtime - last_fall > delay_max)
                    delay_max = $realtime - last_fall;
            end
        end

    // SPI master, mode 0, MSB first
    real t_low = 100.0;
    real t_high = 100.0;
    real t_lead = 0.0;
    real t_trail = 100.0;
    real t_gap = 200.0;
    reg [15:0] frame_status;
    reg [31:0] frame_data;
    integer phase = 0;

    task spi_frame(input is_read, input [14:0] where, input [31:0] value, input integer bits);
        reg [47:0] out;
        reg [47:0] in;
        integer b;
        begin
            out = {is_read, where, value};
            in = 48'd0;
            // start at a varying phase against clk_ctrl
            phase = (phase + 7) % 20;
            #(phase);
            if (use_top)
                cs_top = 1'b0;
            else
                cs_bank = 1'b0;
            cs_fall = $realtime;
            in_frame = 1'b1;
            first_bit = 1;
            #(t_lead);
            for (b = 0; b < bits; b = b + 1) begin
                spi_mosi = b < 48 ? out[47 - b] : 1'b0;
                #(t_low);
                if ($realtime - last_change < MISO_SETUP && last_change > cs_fall)
                    setup_violations = setup_violations + 1;
                if (b < 48)
                    in[47 - b] = spi_miso;
                spi_sclk = 1'b1;
                last_rise = $realtime;
                first_bit = 0;
                #(t_high);
                spi_sclk = 1'b0;
                last_fall = $realtime;
            end
            #(t_trail);
            in_frame = 1'b0;
            cs_top = 1'b1;
            cs_bank = 1'b1;
            #(t_gap);
            frame_status = in[47:32];
            frame_data = in[31:0];
        end
    endtask

    task spi_write(input [14:0] where, input [31:0] value);
        spi_frame(1'b0, where, value, 48);
    endtask

    task spi_read(input [14:0] where, output [31:0] value);
        begin
            spi_frame(1'b1, where, 32'd0, 48);
            value = frame_data;
        end
    endtask

    task expect_read(input [14:0] where, input [31:0] expected, input [8*80-1:0] label);
        reg [31:0] value;
        begin
            spi_read(where, value);
            check(value === expected && frame_status[15:8] == 8'hA5, label);
            if (value !== expected)
                $display("      address %h read %h, expected %h", where, value, expected);
        end
    endtask

    // read while the loader writes in the cycle after the read strobe
    task read_beside_loader(input [14:0] where, input [14:0] target, input [31:0] value,
                            input [31:0] expected, input [8*80-1:0] label);
        fork
            expect_read(where, expected, label);
            begin
                @(posedge read);
                @(posedge clk_ctrl);
                #1 loader_write = 1'b1;
                loader_address = target;
                loader_data = {4'd0, value};
                @(posedge clk_ctrl);
                #1 loader_write = 1'b0;
            end
        join
    endtask

    task wait_ctrl(input integer cycles);
        repeat (cycles) @(posedge clk_ctrl);
    endtask

    // write COMMAND and count the pulses that follow, 1 per reload and 16 per restart
    task write_command(input [31:0] value, output integer pulses);
        begin
            pulses = 0;
            fork
                spi_write(`REGMAP_ADDR_COMMAND, value);
                begin
                    @(posedge write);
                    repeat (4) begin
                        @(posedge clk_ctrl);
                        pulses = pulses + (reload ? 1 : 0) + (timing_restart ? 16 : 0);
                    end
                end
            join
        end
    endtask

    task pulse_apply;
        begin
            @(posedge clk_core);
            #1 apply = 1'b1;
            @(posedge clk_core);
            #1 apply = 1'b0;
            repeat (20) @(posedge clk_core);
        end
    endtask

    task reset_control_domain;
        begin
            @(posedge clk_ctrl);
            #1 ctrl_reset = 1'b1;
            wait_ctrl(3);
            #1 ctrl_reset = 1'b0;
        end
    endtask

    function [14:0] camera_register(input integer camera, input integer offset);
        camera_register = 15'h100 * (camera + 1) + offset[14:0];
    endfunction

    // vectors from the register map model
    reg [31:0] register_table [0:4*REGISTER_COUNT-1];
    reg [31:0] settings_writes [0:4*FRAME_REGISTER_COUNT-1];
    reg [W-1:0] settings_expected [0:2];

    reg [31:0] value;
    reg [31:0] expected;
    reg [31:0] random_value;
    reg [31:0] previous;
    integer r;
    integer c;
    integer n;
    integer cut;
    integer access;
    reg [14:0] reg_address;
    reg [31:0] reg_reset;
    reg [31:0] reg_mask;

    initial begin
        $readmemh({`VECTORS, "/registers.hex"}, register_table);
        $readmemh({`VECTORS, "/settings0_writes.hex"}, settings_writes, 0, 2*FRAME_REGISTER_COUNT-1);
        $readmemh({`VECTORS, "/settings1_writes.hex"}, settings_writes, 2*FRAME_REGISTER_COUNT,
                  4*FRAME_REGISTER_COUNT-1);
        $readmemh({`VECTORS, "/settings_reset.hex"}, settings_expected, 0, 0);
        $readmemh({`VECTORS, "/settings0.hex"}, settings_expected, 1, 1);
        $readmemh({`VECTORS, "/settings1.hex"}, settings_expected, 2, 2);
        for (m = 0; m < 17; m = m + 1)
            reset_cycles[m] = 0;

        // reset both domains
        repeat (8) @(posedge clk_ctrl);
        #1 ctrl_reset = 1'b0;
        core_reset = 1'b0;
        stress_ctrl_reset = 1'b0;
        stress_core_reset = 1'b0;

        section("known control outputs after reset");
        wait_ctrl(2);
        check(^{irq_n, table_write, reset_rx, reset_pipeline, reset_tx, reset_control, i2c_start, miso_bank,
                top_irq_n, top_table_write, top_reset_rx, top_reset_pipeline, top_reset_tx, top_reset_control,
                miso_top, top_settings_ready, core_ready, stress_core_ready} !== 1'bx,
              "no unknown control output (four-state simulators only)");

        section("status word and identity");
        expect_read(`REGMAP_ADDR_ID, 32'h50495350, "ID");
        check(frame_status == 16'hA500, "status word after reset");
        expect_read(`REGMAP_ADDR_VERSION, 32'h00020001, "VERSION");

        section("reset values of every register");
        for (r = 0; r < REGISTER_COUNT; r = r + 1) begin
            access = register_table[4*r];
            reg_address = register_table[4*r + 1][14:0];
            reg_reset = register_table[4*r + 2];
            expect_read(reg_address, access == 2 ? 32'd0 : reg_reset, "reset value");
        end
        $display("    %0d registers read", REGISTER_COUNT);
        check(core_settings === settings_expected[0] && !core_ready, "core side holds the reset values");

        section("write and read back (RW), writes to RO have no effect");
        for (r = 0; r < REGISTER_COUNT; r = r + 1) begin
            access = register_table[4*r];
            reg_address = register_table[4*r + 1][14:0];
            reg_reset = register_table[4*r + 2];
            reg_mask = register_table[4*r + 3];
            random_value = $random;
            if (access == 1) begin
                spi_write(reg_address, random_value);
                expect_read(reg_address, random_value & reg_mask, "RW read back");
                check(frame_status[1] == 1'b0, "accepted write reported");
            end else if (access == 0 || access == 4) begin
                spi_write(reg_address, random_value);
                expect_read(reg_address, reg_reset, "RO unchanged");
            end
        end

        section("frame settings reach the core at apply");
        spi_write(`REGMAP_ADDR_SETTINGS_HOLD, 32'd0);
        for (r = 0; r < FRAME_REGISTER_COUNT; r = r + 1)
            spi_write(settings_writes[2*r][14:0], settings_writes[2*r + 1]);
        check(core_settings === settings_expected[0], "core keeps its copy until apply");
        pulse_apply;
        check(core_settings === settings_expected[1], "settings vector after apply");
        check(core_ready, "core ready after the first copy");
        check(core_h_total == settings_writes[2*2 + 1][11:0], "h_total port");
        check(core_cam2_ratio_c == bank.camera_registers[2048*2 + 32*`REGMAP_OFFSET_RATIO_C +: 16],
              "cam2_ratio_c port");
        check(core_cam3_matrix_22 == bank.camera_registers[2048*3 + 32*`REGMAP_OFFSET_MATRIX_22 +: 18],
              "cam3_matrix_22 port");
        check(core_cam3_defect_threshold_spd ==
              bank.camera_registers[2048*3 + 32*`REGMAP_OFFSET_DEFECT_THRESHOLD + 16 +: 12],
              "cam3_defect_threshold_spd port");

        // hold a group of writes back
        spi_write(`REGMAP_ADDR_SETTINGS_HOLD, 32'd1);
        for (r = 0; r < FRAME_REGISTER_COUNT; r = r + 1)
            spi_write(settings_writes[2*FRAME_REGISTER_COUNT + 2*r][14:0],
                      settings_writes[2*FRAME_REGISTER_COUNT + 2*r + 1]);
        pulse_apply;
        check(core_settings === settings_expected[1], "hold keeps the applied settings");
        spi_write(`REGMAP_ADDR_SETTINGS_HOLD, 32'd0);
        pulse_apply;
        check(core_settings === settings_expected[2], "the held group applies at once");

        section("FLICKER_CTRL applied at the frame boundary");
        spi_write(camera_register(1, `REGMAP_OFFSET_FLICKER_CTRL), 32'd0);
        spi_write(camera_register(2, `REGMAP_OFFSET_FLICKER_CTRL), 32'd0);
        pulse_apply;
        spi_write(camera_register(1, `REGMAP_OFFSET_FLICKER_CTRL), {7'd0, 9'd300, 8'd40, 7'd0, 1'b1});
        expect_read(camera_register(1, `REGMAP_OFFSET_FLICKER_CTRL), {7'd0, 9'd300, 8'd40, 7'd0, 1'b1},
                    "FLICKER_CTRL read back");
        check(!core_cam1_flicker_enable && core_cam1_flicker_margin == 8'd0 && core_cam1_flicker_count == 9'd0,
              "FLICKER_CTRL not taken before the apply");
        pulse_apply;
        check(core_cam1_flicker_enable && core_cam1_flicker_margin == 8'd40 && core_cam1_flicker_count == 9'd300,
              "FLICKER_CTRL fields at the core after the apply");
        check(!core_cam2_flicker_enable && core_cam2_flicker_margin == 8'd0 && core_cam2_flicker_count == 9'd0,
              "another camera's FLICKER_CTRL unchanged");
        spi_write(`REGMAP_ADDR_SETTINGS_HOLD, 32'd1);
        spi_write(camera_register(1, `REGMAP_OFFSET_FLICKER_CTRL), {7'd0, 9'd5, 8'd3, 7'd0, 1'b0});
        pulse_apply;
        check(core_cam1_flicker_enable && core_cam1_flicker_margin == 8'd40 && core_cam1_flicker_count == 9'd300,
              "SETTINGS_HOLD keeps the applied FLICKER_CTRL");
        spi_write(`REGMAP_ADDR_SETTINGS_HOLD, 32'd0);
        pulse_apply;
        check(!core_cam1_flicker_enable && core_cam1_flicker_margin == 8'd3 && core_cam1_flicker_count == 9'd5,
              "held FLICKER_CTRL applied after the hold");

        // Move the apply across the bank's write in 10 ns steps. The core must take the
        // register entirely old or entirely new, and the next apply must take the new value.
        flicker_new = 0;
        flicker_old = 0;
        for (r = 0; r < 40; r = r + 1) begin
            previous = {7'd0, core_cam2_flicker_count, core_cam2_flicker_margin, 7'd0, core_cam2_flicker_enable};
            value = r[0] ? {7'd0, 9'h1FF, 8'hFF, 7'd0, 1'b1} : {7'd0, 9'h0AA, 8'h55, 7'd0, 1'b0};
            fork
                spi_write(camera_register(2, `REGMAP_OFFSET_FLICKER_CTRL), value);
                begin
                    repeat (47) @(posedge spi_sclk);
                    #(10 * r);
                    @(posedge clk_core);
                    #1 apply = 1'b1;
                    @(posedge clk_core);
                    #1 apply = 1'b0;
                end
            join
            repeat (20) @(posedge clk_core);
            expected = {7'd0, core_cam2_flicker_count, core_cam2_flicker_margin, 7'd0, core_cam2_flicker_enable};
            check(expected == previous || expected == value, "FLICKER_CTRL taken entirely old or entirely new");
            if (expected == value)
                flicker_new = flicker_new + 1;
            else
                flicker_old = flicker_old + 1;
            pulse_apply;
            check({7'd0, core_cam2_flicker_count, core_cam2_flicker_margin, 7'd0, core_cam2_flicker_enable} == value,
                  "FLICKER_CTRL taken at the next apply");
        end
        $display("    apply moved over 400 ns around the write: %0d took the new value, %0d the old", flicker_new,
                 flicker_old);
        check(flicker_new > 0 && flicker_old > 0, "both outcomes seen");

        section("status inputs");
        pll_locked = 1'b1;
        rx_locked = 4'b1010;
        camera_lost = 4'b0100;
        camera_live = 4'b0011;
        clock_present = 4'b1101;
        rx_state = 16'h9C5A;
        applied_enable = 4'b0110;
        wait_ctrl(2);
        expect_read(`REGMAP_ADDR_STATUS, {16'd0, 4'b0011, 4'b0100, 4'b1010, 1'b0, 1'b1, 2'b00}, "STATUS");
        check(frame_status[7:4] == 4'b0011, "CAMERA_LIVE in the status word");
        for (c = 0; c < 4; c = c + 1)
            expect_read(camera_register(c, `REGMAP_OFFSET_CAM_STATUS),
                        {23'd0, applied_enable[c], rx_state[4*c +: 4], clock_present[c], camera_live[c],
                         camera_lost[c], rx_locked[c]}, "CAM_STATUS");
        camera_lost = 4'b0000;
        camera_live = 4'b0000;
        applied_enable = 4'b0000;
        flicker_tiles = {11'd1024, 11'd0, 11'd513, 11'd7};
        wait_ctrl(2);
        for (c = 0; c < 4; c = c + 1)
            expect_read(camera_register(c, `REGMAP_OFFSET_FLICKER_STATUS), {21'd0, flicker_tiles[11*c +: 11]},
                        "FLICKER_STATUS");
        spi_write(camera_register(0, `REGMAP_OFFSET_FLICKER_STATUS), 32'd0);
        expect_read(camera_register(0, `REGMAP_OFFSET_FLICKER_STATUS), 32'd7, "FLICKER_STATUS not written");
        flicker_tiles = 44'd0;
        wait_ctrl(2);

        section("interrupt status (W1C) and irq_n");
        spi_write(`REGMAP_ADDR_IRQ_STATUS, 32'hFFFFFFFF);
        spi_write(`REGMAP_ADDR_IRQ_ENABLE, 32'd0);
        expect_read(`REGMAP_ADDR_IRQ_STATUS, 32'd0, "IRQ_STATUS clear");
        check(irq_n === 1'b1, "irq_n high with nothing pending");
        @(posedge clk_ctrl);
        #1 row_dropped = 4'b0100;
        tx_underrun = 4'b0010;
        i2c_done = 4'b1000;
        crc_error = 1'b1;
        camera_lost = 4'b0001;
        load_done = 1'b1;
        stats_done = 4'b0010;
        @(posedge clk_ctrl);
        #1 row_dropped = 4'd0;
        tx_underrun = 4'd0;
        i2c_done = 4'd0;
        load_done = 1'b0;
        stats_done = 4'd0;
        wait_ctrl(2);
        #1 camera_lost = 4'b0000;
        wait_ctrl(2);
        expected = 32'd0;
        expected[`REGMAP_IRQ_STATUS_ROW_DROPPED + 2] = 1'b1;
        expected[`REGMAP_IRQ_STATUS_TX_UNDERRUN + 1] = 1'b1;
        expected[`REGMAP_IRQ_STATUS_I2C_DONE + 3] = 1'b1;
        expected[`REGMAP_IRQ_STATUS_CRC_ERROR] = 1'b1;
        expected[`REGMAP_IRQ_STATUS_LOST] = 1'b1;
        expected[`REGMAP_IRQ_STATUS_RELOCKED] = 1'b1;
        expected[`REGMAP_IRQ_STATUS_LOAD_DONE] = 1'b1;
        expected[`REGMAP_IRQ_STATUS_STATS_DONE + 1] = 1'b1;
        expect_read(`REGMAP_ADDR_IRQ_STATUS, expected, "IRQ_STATUS events");
        check(irq_n === 1'b1 && frame_status[2] == 1'b0, "no interrupt while disabled");
        spi_write(`REGMAP_ADDR_IRQ_ENABLE, 32'h0FFFFFFF);
        wait_ctrl(2);
        check(irq_n === 1'b0, "irq_n asserted when enabled");
        spi_read(`REGMAP_ADDR_ID, value);
        check(frame_status[2] == 1'b1, "interrupt pending in the status word");
        spi_write(`REGMAP_ADDR_IRQ_STATUS, expected & 32'h0000FFFF);
        expect_read(`REGMAP_ADDR_IRQ_STATUS, expected & 32'hFFFF0000, "W1C clears only the ones written");
        // an event in the cycle of the clear wins
        fork
            spi_write(`REGMAP_ADDR_IRQ_STATUS, 32'hFFFFFFFF);
            begin
                @(posedge write);
                #1 tx_underrun = 4'b0001;
                @(posedge clk_ctrl);
                #1 tx_underrun = 4'd0;
            end
        join
        expect_read(`REGMAP_ADDR_IRQ_STATUS, 32'd1 << `REGMAP_IRQ_STATUS_TX_UNDERRUN,
                    "event wins over a clear in the same cycle");
        spi_write(`REGMAP_ADDR_IRQ_STATUS, 32'hFFFFFFFF);
        wait_ctrl(2);
        check(irq_n === 1'b1, "irq_n released after the clear");
        crc_error = 1'b0;

        section("reset requests (WO)");
        spi_write(`REGMAP_ADDR_RESET, 32'h0001_0A53);
        wait_ctrl(8);
        for (m = 0; m < 17; m = m + 1)
            check(reset_cycles[m] == ((32'h0001_0A53 >> m & 1) ? 1 : 0), "one-cycle reset request");
        expect_read(`REGMAP_ADDR_RESET, 32'd0, "RESET reads zero");

        section("commands (WO)");
        spi_write(`REGMAP_ADDR_IRQ_STATUS, 32'hFFFFFFFF);
        write_command(32'h1, n);
        check(n == 1 && frame_status[1] == 1'b0, "RELOAD pulses reload for one cycle");
        write_command(32'h2, n);
        check(n == 16, "RESTART_TIMING pulses timing_restart for one cycle");
        expect_read(`REGMAP_ADDR_COMMAND, 32'd0, "COMMAND reads zero");
        check(frame_status[1] == 1'b0, "restart accepted with no camera enabled");
        applied_enable = 4'b1000;
        write_command(32'h3, n);
        spi_read(`REGMAP_ADDR_ID, value);
        check(n == 0 && frame_status[1] == 1'b1, "restart refused while a camera is enabled, with its reload");
        expect_read(`REGMAP_ADDR_IRQ_STATUS, 32'd1 << `REGMAP_IRQ_STATUS_WRITE_REFUSED, "refused restart flagged");
        spi_write(`REGMAP_ADDR_COMMAND, 32'h1);
        spi_read(`REGMAP_ADDR_ID, value);
        check(frame_status[1] == 1'b0, "RELOAD alone accepted while a camera is enabled");
        applied_enable = 4'b0000;
        spi_write(`REGMAP_ADDR_IRQ_STATUS, 32'hFFFFFFFF);
        loaded = 1'b1;
        wait_ctrl(2);
        expect_read(`REGMAP_ADDR_STATUS, {15'd0, 1'b1, 8'd0, 4'b1010, 4'b0100}, "STATUS.LOADED");
        loaded = 1'b0;

        section("table window");
        spi_write(camera_register(1, `REGMAP_OFFSET_CAM_CTRL), 32'd0);
        spi_write(camera_register(1, `REGMAP_OFFSET_TABLE_ADDR), {12'd0, 4'd3, 4'd0, 12'd250});
        spi_write(camera_register(1, `REGMAP_OFFSET_TABLE_DATA_HIGH), 32'hA);
        for (n = 0; n < 3; n = n + 1) begin
            spi_write(camera_register(1, `REGMAP_OFFSET_TABLE_DATA), 32'hC0DE0000 + n);
            check(table_writes[1] == n + 1 && last_table_id[1] == 4'd3 && last_table_address[1] == 250 + n
                  && last_table_data[1] == {4'hA, 32'hC0DE0000 + n}, "table write port");
        end
        check(table_writes[0] == 0 && table_writes[2] == 0 && table_writes[3] == 0, "other cameras untouched");
        expect_read(camera_register(1, `REGMAP_OFFSET_TABLE_ADDR), {12'd0, 4'd3, 4'd0, 12'd253}, "INDEX advanced");
        expect_read(camera_register(1, `REGMAP_OFFSET_TABLE_DATA), 32'd0, "TABLE_DATA reads zero");
        expect_read(`REGMAP_ADDR_STATUS, 32'h0000_00AC, "TABLES_DIRTY set");
        // a live camera refuses table writes
        spi_write(`REGMAP_ADDR_IRQ_STATUS, 32'hFFFFFFFF);
        spi_write(camera_register(1, `REGMAP_OFFSET_CAM_CTRL), 32'd1);
        spi_write(camera_register(1, `REGMAP_OFFSET_TABLE_DATA), 32'h1);
        spi_read(camera_register(1, `REGMAP_OFFSET_TABLE_ADDR), value);
        check(frame_status[1] == 1'b1, "refused table write reported (ENABLE)");
        check(table_writes[1] == 3 && value[11:0] == 12'd253, "no write and INDEX kept (ENABLE)");
        spi_write(camera_register(1, `REGMAP_OFFSET_CAM_CTRL), 32'd0);
        applied_enable = 4'b0010;
        wait_ctrl(2);
        spi_write(camera_register(1, `REGMAP_OFFSET_TABLE_DATA), 32'h1);
        spi_read(camera_register(1, `REGMAP_OFFSET_TABLE_ADDR), value);
        check(frame_status[1] == 1'b1 && table_writes[1] == 3, "refused table write (applied enable)");
        expect_read(`REGMAP_ADDR_IRQ_STATUS, 32'd1 << `REGMAP_IRQ_STATUS_WRITE_REFUSED, "WRITE_REFUSED set");
        applied_enable = 4'b0000;
        wait_ctrl(2);
        // INDEX wraps after entry 4,095
        spi_write(camera_register(1, `REGMAP_OFFSET_TABLE_ADDR), {12'd0, 4'd1, 4'd0, 12'd4095});
        spi_write(camera_register(1, `REGMAP_OFFSET_TABLE_DATA), 32'h5);
        expect_read(camera_register(1, `REGMAP_OFFSET_TABLE_ADDR), {12'd0, 4'd1, 4'd0, 12'd0}, "INDEX wraps");
        check(frame_status[1] == 1'b0 && table_writes[1] == 4 && last_table_address[1] == 12'd4095,
              "write at entry 4,095");

        section("sensor I2C commands");
        spi_write(camera_register(2, `REGMAP_OFFSET_I2C_TARGET), {7'd0, 1'b1, 1'b0, 7'h36, 16'h3012});
        spi_write(camera_register(2, `REGMAP_OFFSET_I2C_COMMAND), {1'b1, 15'd0, 16'hBEEF});
        check(i2c_starts[2] == 1 && i2c_read[2] && i2c_wide[2] && i2c_device[14 +: 7] == 7'h36
              && i2c_register[32 +: 16] == 16'h3012 && i2c_data[32 +: 16] == 16'hBEEF, "command fields");
        i2c_busy = 4'b0100;
        wait_ctrl(2);
        spi_write(camera_register(2, `REGMAP_OFFSET_I2C_COMMAND), 32'h1234);
        spi_read(camera_register(2, `REGMAP_OFFSET_I2C_STATUS), value);
        check(frame_status[1] == 1'b1 && i2c_starts[2] == 1, "command refused while busy");
        check(value == 32'h0000_0001, "I2C_STATUS busy");
        i2c_read_data = {16'd0, 16'h55AA, 32'd0};
        i2c_nack = 4'b0100;
        i2c_busy = 4'b0000;
        wait_ctrl(2);
        expect_read(camera_register(2, `REGMAP_OFFSET_I2C_STATUS), 32'h55AA_0002, "I2C_STATUS result");
        i2c_nack = 4'b0000;
        i2c_timeout = 4'b0100;
        wait_ctrl(2);
        expect_read(camera_register(2, `REGMAP_OFFSET_I2C_STATUS), 32'h55AA_0004, "I2C_STATUS timeout");
        i2c_timeout = 4'b0000;
        i2c_nack = 4'b0100;
        spi_write(camera_register(2, `REGMAP_OFFSET_I2C_COMMAND), 32'h0);
        spi_read(`REGMAP_ADDR_ID, value);
        check(i2c_starts[2] == 2 && !i2c_read[2] && frame_status[1] == 1'b0, "command accepted when idle");
        i2c_nack = 4'd0;
        i2c_read_data = 64'd0;

        section("counters (RC) and frames");
        repeat (5) begin
            @(posedge clk_ctrl);
            #1 row_dropped = 4'b0001;
            frame_sent = 4'b1000;
            @(posedge clk_ctrl);
            #1 row_dropped = 4'd0;
            frame_sent = 4'd0;
        end
        expect_read(camera_register(0, `REGMAP_OFFSET_DROPPED_ROWS), 32'd5, "DROPPED_ROWS count");
        expect_read(camera_register(0, `REGMAP_OFFSET_DROPPED_ROWS), 32'd0, "cleared by the read");
        expect_read(camera_register(3, `REGMAP_OFFSET_FRAMES), 32'd5, "FRAMES count");
        expect_read(camera_register(3, `REGMAP_OFFSET_FRAMES), 32'd5, "FRAMES not cleared");
        // rows dropped during a read are kept for the next one
        fork
            expect_read(camera_register(0, `REGMAP_OFFSET_DROPPED_ROWS), 32'd0, "read while rows drop");
            begin
                @(posedge read);
                repeat (3) begin
                    wait_ctrl(40);
                    #1 row_dropped = 4'b0001;
                    @(posedge clk_ctrl);
                    #1 row_dropped = 4'd0;
                end
            end
        join
        expect_read(camera_register(0, `REGMAP_OFFSET_DROPPED_ROWS), 32'd3, "rows dropped during the read kept");
        // a read cut short clears nothing
        repeat (2) begin
            @(posedge clk_ctrl);
            #1 row_dropped = 4'b0001;
            @(posedge clk_ctrl);
            #1 row_dropped = 4'd0;
        end
        spi_frame(1'b1, camera_register(0, `REGMAP_OFFSET_DROPPED_ROWS), 32'd0, 40);
        expect_read(camera_register(0, `REGMAP_OFFSET_DROPPED_ROWS), 32'd2, "cut read clears nothing");

        section("counters under an event in every cycle");
        for (event_camera = 0; event_camera < 4; event_camera = event_camera + 1) begin
            spi_read(camera_register(event_camera, `REGMAP_OFFSET_DROPPED_ROWS), counter_value);
            spi_read(camera_register(event_camera, `REGMAP_OFFSET_FRAMES), counter_value);
            frames_before[event_camera] = counter_value;
            events_dropped[event_camera] = 0;
            events_frames[event_camera] = 0;
            read_dropped[event_camera] = 0;
        end
        counter_stress = 1'b1;
        fork
            // send events on every counter, each one in most cycles
            while (counter_stress) begin
                @(posedge clk_ctrl);
                #1 row_dropped = $random;
                frame_sent = $random | 4'b0101;
                for (event_camera = 0; event_camera < 4; event_camera = event_camera + 1) begin
                    events_dropped[event_camera] = events_dropped[event_camera] + row_dropped[event_camera];
                    events_frames[event_camera] = events_frames[event_camera] + frame_sent[event_camera];
                end
            end
            // read both counters of a random camera, and cut some DROPPED_ROWS reads short
            begin
                for (stress_read = 0; stress_read < 120; stress_read = stress_read + 1) begin
                    stress_camera = $unsigned($random) % 4;
                    if (stress_read % 7 == 3)
                        spi_frame(1'b1, camera_register(stress_camera, `REGMAP_OFFSET_DROPPED_ROWS), 32'd0, 30);
                    else begin
                        spi_read(camera_register(stress_camera, `REGMAP_OFFSET_DROPPED_ROWS), counter_value);
                        read_dropped[stress_camera] = read_dropped[stress_camera] + counter_value;
                    end
                    spi_read(camera_register(stress_camera, `REGMAP_OFFSET_FRAMES), counter_value);
                end
                counter_stress = 1'b0;
            end
        join
        @(posedge clk_ctrl);
        #1 row_dropped = 4'd0;
        frame_sent = 4'd0;
        wait_ctrl(20);
        for (event_camera = 0; event_camera < 4; event_camera = event_camera + 1) begin
            spi_read(camera_register(event_camera, `REGMAP_OFFSET_DROPPED_ROWS), counter_value);
            read_dropped[event_camera] = read_dropped[event_camera] + counter_value;
            check(read_dropped[event_camera] == events_dropped[event_camera],
                  "every dropped row read exactly once");
            if (read_dropped[event_camera] != events_dropped[event_camera])
                $display("      camera %0d: %0d rows dropped, %0d read", event_camera,
                         events_dropped[event_camera], read_dropped[event_camera]);
            spi_read(camera_register(event_camera, `REGMAP_OFFSET_FRAMES), counter_value);
            check(counter_value == frames_before[event_camera] + events_frames[event_camera], "every frame counted");
            if (counter_value != frames_before[event_camera] + events_frames[event_camera])
                $display("      camera %0d: FRAMES %0d, expected %0d", event_camera, counter_value,
                         frames_before[event_camera] + events_frames[event_camera]);
        end
        $display("    %0d reads met a write of the same counter", counter_collisions);
        check(counter_collisions > 0, "a read met a write of the same counter");

        section("statistics window");
        stats_on = 1'b1;
        spi_write(camera_register(3, `REGMAP_OFFSET_STATS_INDEX), 32'd10);
        expect_read(camera_register(3, `REGMAP_OFFSET_STATS_DATA), 32'h5A03_000A, "STATS_DATA entry 10");
        expect_read(camera_register(3, `REGMAP_OFFSET_STATS_DATA), 32'h5A03_000B, "STATS_DATA entry 11");
        expect_read(camera_register(3, `REGMAP_OFFSET_STATS_INDEX), 32'd12, "STATS_INDEX advanced");
        spi_frame(1'b1, camera_register(3, `REGMAP_OFFSET_STATS_DATA), 32'd0, 47);
        expect_read(camera_register(3, `REGMAP_OFFSET_STATS_INDEX), 32'd12, "cut read does not advance");
        stats_on = 1'b0;

        section("writes refused while the loader is busy");
        spi_write(`REGMAP_ADDR_IRQ_STATUS, 32'hFFFFFFFF);
        spi_read(`REGMAP_ADDR_H_TOTAL, previous);
        loader_busy = 1'b1;
        spi_write(`REGMAP_ADDR_H_TOTAL, previous ^ 32'h0F0);
        expect_read(`REGMAP_ADDR_H_TOTAL, previous, "write refused");
        check(frame_status[1:0] == 2'b11, "busy and refused in the status word");
        spi_write(`REGMAP_ADDR_IRQ_STATUS, 32'hFFFFFFFF);
        loader_busy = 1'b0;
        expect_read(`REGMAP_ADDR_IRQ_STATUS, 32'd1 << `REGMAP_IRQ_STATUS_WRITE_REFUSED, "WRITE_REFUSED sticky");
        check(frame_status[1:0] == 2'b10, "last write refused, loader idle");
        spi_write(`REGMAP_ADDR_H_TOTAL, previous ^ 32'h0F0);
        expect_read(`REGMAP_ADDR_H_TOTAL, previous ^ 32'h0F0, "write accepted after the loader");
        check(frame_status[1:0] == 2'b00, "accepted write in the status word");

        section("loader writes through the bank");
        n = table_writes[2];
        fork
            begin
                @(posedge clk_ctrl);
                #1 loader_write = 1'b1;
                loader_address = `REGMAP_ADDR_FSYNC_CYCLE;
                loader_data = {4'hF, 32'h0000_0ABC};
                @(posedge clk_ctrl);
                #1 loader_write = 1'b0;
                loader_address = camera_register(2, `REGMAP_OFFSET_RATIO_B);
                loader_data = {4'h0, 32'h0000_1234};
                loader_write = 1'b1;
                @(posedge clk_ctrl);
                #1 loader_address = camera_register(2, `REGMAP_OFFSET_CAM_CTRL);
                loader_data = 36'h0_0000_0001;
                @(posedge clk_ctrl);
                #1 loader_address = camera_register(2, `REGMAP_OFFSET_TABLE_ADDR);
                loader_data = {4'd0, 12'd0, 4'd3, 4'd0, 12'd200};
                @(posedge clk_ctrl);
                #1 loader_address = camera_register(2, `REGMAP_OFFSET_TABLE_DATA);
                loader_data = 36'h9_8765_4321;
                @(posedge clk_ctrl);
                #1 loader_write = 1'b0;
            end
        join
        expect_read(`REGMAP_ADDR_FSYNC_CYCLE, 32'h0000_0ABC, "global register written by the loader");
        expect_read(camera_register(2, `REGMAP_OFFSET_RATIO_B), 32'h0000_1234, "camera register written by the loader");
        check(table_writes[2] == n + 1 && last_table_id[2] == 4'd3 && last_table_address[2] == 12'd200
              && last_table_data[2] == 36'h9_8765_4321,
              "table entry from the loader, bits 35:32 from its data, not refused with ENABLE set");
        expect_read(camera_register(2, `REGMAP_OFFSET_TABLE_ADDR), {12'd0, 4'd3, 4'd0, 12'd201}, "INDEX advanced");
        @(posedge clk_ctrl);
        #1 loader_restore = 1'b1;
        @(posedge clk_ctrl);
        #1 loader_restore = 1'b0;
        check(!sweep_done, "restore sweeps the read-back RAM");
        wait_ctrl(330);
        check(sweep_done, "sweep ends");
        expect_read(`REGMAP_ADDR_FSYNC_CYCLE, 32'd1184, "restore returns registers to their reset values");
        expect_read(camera_register(2, `REGMAP_OFFSET_RATIO_B), 32'h0000_4000, "restore reaches camera registers");
        expect_read(camera_register(2, `REGMAP_OFFSET_CAM_CTRL), 32'h0000_000C, "restore clears ENABLE");
        @(posedge clk_ctrl);
        #1 load_done = 1'b1;
        loaded = 1'b1;
        @(posedge clk_ctrl);
        #1 load_done = 1'b0;
        expect_read(`REGMAP_ADDR_STATUS, 32'h0001_00A4, "a complete load clears TABLES_DIRTY");
        loaded = 1'b0;

        section("reads beside a loader write");
        // keep FSYNC_CYCLE off its reset value, which a read of the wrong source returns
        spi_write(`REGMAP_ADDR_FSYNC_CYCLE, 32'd777);
        spi_read(camera_register(2, `REGMAP_OFFSET_TABLE_ADDR), previous);
        read_beside_loader(`REGMAP_ADDR_ID, `REGMAP_ADDR_FSYNC_CYCLE, 32'd777, 32'h50495350,
                           "ID read beside a loader write to a RAM word");
        read_beside_loader(`REGMAP_ADDR_FSYNC_CYCLE, camera_register(2, `REGMAP_OFFSET_TABLE_ADDR), previous,
                           32'd777, "FSYNC_CYCLE read beside a loader write to TABLE_ADDR");
        spi_read(camera_register(2, `REGMAP_OFFSET_FRAMES), counter_value);
        read_beside_loader(camera_register(2, `REGMAP_OFFSET_FRAMES), `REGMAP_ADDR_FSYNC_CYCLE, 32'd777,
                           counter_value, "FRAMES read beside a loader write to a RAM word");
        check(counter_value != 32'd0, "FRAMES nonzero before the read beside the loader");
        spi_write(`REGMAP_ADDR_IRQ_STATUS, 32'hFFFFFFFF);

        section("frames cut short and frames too long");
        spi_read(`REGMAP_ADDR_V_TOTAL, previous);
        n = writes_seen;
        for (cut = 1; cut < 48; cut = cut + 1) begin
            spi_frame(1'b0, `REGMAP_ADDR_V_TOTAL, ~previous, cut);
        end
        check(writes_seen == n, "no write from 47 cut frames");
        expect_read(`REGMAP_ADDR_V_TOTAL, previous, "value kept after cut frames");
        spi_frame(1'b0, `REGMAP_ADDR_V_TOTAL, 32'h0000_0123, 56);
        expect_read(`REGMAP_ADDR_V_TOTAL, 32'h0000_0123, "bits after the 48th ignored");

        section("SPI clock of 1 MHz and 45/55 duty at 5 MHz");
        t_low = 500.0;
        t_high = 500.0;
        expect_read(`REGMAP_ADDR_ID, 32'h50495350, "1 MHz read");
        t_low = 90.0;
        t_high = 110.0;
        expect_read(`REGMAP_ADDR_ID, 32'h50495350, "5 MHz, 90 ns low");
        spi_write(`REGMAP_ADDR_FSYNC_WIDTH, 32'd777);
        expect_read(`REGMAP_ADDR_FSYNC_WIDTH, 32'd777, "5 MHz, 90 ns low, write");
        t_low = 110.0;
        t_high = 90.0;
        expect_read(`REGMAP_ADDR_ID, 32'h50495350, "5 MHz, 90 ns high");
        t_low = 100.0;
        t_high = 100.0;

        section("control reset");
        // a write cut by a control reset writes nothing, and its tail is not a frame
        spi_write(`REGMAP_ADDR_IRQ_ENABLE, 32'h0000_0F0F);
        n = writes_seen;
        fork
            spi_write(`REGMAP_ADDR_H_ACTIVE, 32'd100);
            begin
                repeat (30) @(posedge spi_sclk);
                reset_control_domain;
            end
        join
        check(writes_seen == n, "no write from a frame cut by the reset");
        expect_read(`REGMAP_ADDR_H_ACTIVE, 32'd1920, "H_ACTIVE back to its reset value");
        expect_read(`REGMAP_ADDR_IRQ_ENABLE, 32'd0, "IRQ_ENABLE back to its reset value");
        // a read in the first cycle after the reset ends
        spi_write(`REGMAP_ADDR_H_TOTAL, 32'd1000);
        @(posedge clk_ctrl);
        #1 ctrl_reset = 1'b1;
        wait_ctrl(3);
        #1 ctrl_reset = 1'b0;
        t_lead = 0.0;
        phase = 19;
        expect_read(`REGMAP_ADDR_H_TOTAL, 32'd2960, "read in the first cycle after the reset");
        check(bank.read_shadow == 1'b0, "that read was served during the sweep");
        expect_read(`REGMAP_ADDR_ID, 32'h50495350, "ID after the reset");
        spi_write(`REGMAP_ADDR_H_TOTAL, 32'd1234);
        expect_read(`REGMAP_ADDR_H_TOTAL, 32'd1234, "write after the sweep");
        // the core leaves ready after a control reset and returns at the next apply
        pulse_apply;
        check(core_ready, "core ready previous the reset");
        reset_control_domain;
        repeat (6) @(posedge clk_core);
        check(!core_ready, "core not ready after a control reset");
        pulse_apply;
        check(core_ready && core_settings === settings_expected[0], "reset values applied at the next apply");
        // the applies during a load after a control reset keep the applied geometry
        wait_ctrl(330);
        spi_write(`REGMAP_ADDR_H_TOTAL, 32'd1500);
        pulse_apply;
        check(core_ready && core_h_total == 12'd1500, "geometry applied before the reset");
        loader_busy = 1'b1;
        reset_control_domain;
        pulse_apply;
        check(!cdc.pending && !core_ready && core_h_total == 12'd1500,
              "apply during the load answered, applied geometry kept");
        pulse_apply;
        check(!core_ready && core_h_total == 12'd1500, "second apply during the load keeps it too");
        loader_busy = 1'b0;
        wait_ctrl(4);
        pulse_apply;
        check(core_ready && core_settings === settings_expected[0], "bank settings applied after the load");

        section("settings crossing under stress");
        for (n = 0; n < 400; n = n + 1) begin
            repeat ($unsigned($random) % 50) @(posedge clk_stress);
            r = $unsigned($random) % 16;
            if (r == 0) begin
                @(posedge clk_ctrl);
                #1 stress_ctrl_reset = 1'b1;
                repeat (1 + $unsigned($random) % 4) @(posedge clk_ctrl);
                #1 stress_ctrl_reset = 1'b0;
            end else if (r == 1) begin
                @(posedge clk_stress);
                #1 stress_core_reset = 1'b1;
                repeat (1 + $unsigned($random) % 4) @(posedge clk_stress);
                #1 stress_core_reset = 1'b0;
            end else if (r == 2) begin
                stress_hold = ~stress_hold;
            end else if (r == 3) begin
                stress_ready = ~stress_ready;
            end else begin
                @(posedge clk_stress);
                #1 stress_apply = 1'b1;
                @(posedge clk_stress);
                #1 stress_apply = 1'b0;
            end
        end
        stress_hold = 1'b0;
        stress_ready = 1'b1;
        repeat (40) @(posedge clk_stress);
        $display("    %0d copies under random applies, holds and resets of both sides", stress_copies);
        check(stress_copies > 200, "copies taken");
        check(stress.capture_errors == 0, "holding register steady at every capture");
        check(cdc.capture_errors == 0, "bank crossing steady at every capture");
        // the crossing still answers, with a value taken after the apply
        @(posedge clk_stress);
        previous = stress_count;
        #1 stress_apply = 1'b1;
        @(posedge clk_stress);
        #1 stress_apply = 1'b0;
        repeat (40) @(posedge clk_stress);
        check(stress_core[31:0] >= previous && stress_core_ready, "fresh copy after the stress");

        section("control block top");
        use_top = 1'b1;
        wait_ctrl(400);
        expect_read(`REGMAP_ADDR_ID, 32'h50495350, "ID through ctrl_top");
        expect_read(`REGMAP_ADDR_STATUS, {16'd0, 4'd0, 4'b0010, 4'b0101, 4'b0110},
                    "synchronized status, CRC_ERROR from a flash without an image");
        expect_read(camera_register(2, `REGMAP_OFFSET_CAM_STATUS), {23'd0, 1'b0, 4'h3, 1'b1, 1'b0, 1'b0, 1'b1},
                    "synchronized camera status");
        top_row_dropped_toggle = 4'b0100;
        top_frame_toggle = 4'b0100;
        wait_ctrl(10);
        top_row_dropped_toggle = 4'b0000;
        wait_ctrl(10);
        expect_read(camera_register(2, `REGMAP_OFFSET_DROPPED_ROWS), 32'd2, "row-dropped toggles counted");
        expect_read(camera_register(2, `REGMAP_OFFSET_FRAMES), 32'd1, "frame toggle counted");
        spi_write(`REGMAP_ADDR_IRQ_ENABLE, 32'h00F0_0000);
        check(top_scl_low == 4'd0 && top_sda_low == 4'd0, "I2C lines released by the stand-in");
        check(top_qspi_cs_n && top_qspi_clk_off && (top_qspi_oe & top_qspi_out) == 4'b1100
              && (top_qspi_oe & ~top_qspi_out) == 4'b0001, "flash idle: deselected, IO0 low, IO2 and IO3 high");
        spi_write(camera_register(0, `REGMAP_OFFSET_I2C_COMMAND), 32'd0);
        expect_read(camera_register(0, `REGMAP_OFFSET_I2C_STATUS), 32'h0000_0001, "I2C master busy");
        wait_ctrl(4000);
        expect_read(camera_register(0, `REGMAP_OFFSET_I2C_STATUS), 32'h0000_0002,
                    "I2C master ends with NACK on a bus without a target");
        check(top_irq_n === 1'b0, "I2C_DONE interrupt");
        spi_write(camera_register(3, `REGMAP_OFFSET_TABLE_ADDR), {12'd0, 4'd5, 4'd0, 12'd7});
        spi_write(camera_register(3, `REGMAP_OFFSET_TABLE_DATA), 32'h0000_0FFF);
        check(top_table_writes == 1 && top_table_write == 4'd0 && top_table_id[12 +: 4] == 4'd5
              && top_table_address[36 +: 12] == 12'd7 && top_table_data[108 +: 36] == 36'hFFF, "table port");
        check(top_settings === settings_expected[0] && top_settings_ready && !top_settings_hold,
              "settings output at reset values");
        spi_write(camera_register(1, `REGMAP_OFFSET_STATS_INDEX), 32'd73);
        expect_read(camera_register(1, `REGMAP_OFFSET_STATS_DATA), 32'hC301_0049, "STATS_DATA from stats_data");
        check(top_stats_address[8 +: 8] == 8'd74, "stats_address follows STATS_INDEX");
        spi_write(`REGMAP_ADDR_IRQ_STATUS, 32'hFFFFFFFF);
        top_stats_done_toggle = 4'b1001;
        wait_ctrl(6);
        expect_read(`REGMAP_ADDR_IRQ_STATUS, 32'b1001 << `REGMAP_IRQ_STATUS_STATS_DONE, "STATS_DONE from the toggles");
        n = 0;
        fork
            spi_write(`REGMAP_ADDR_COMMAND, 32'h2);
            begin
                @(posedge top.write);
                repeat (4) begin
                    @(posedge clk_ctrl);
                    n = n + (top_timing_restart ? 1 : 0);
                end
            end
        join
        check(n == 1, "timing_restart pulse from ctrl_top");

        section("FLICKER_STATUS from the core through ctrl_top");
        flicker_expected = {11'd1024, 11'd300, 11'd2, 11'd77};
        flicker_update(4'b1111, flicker_expected, 1'b0);
        wait_ctrl(6);
        for (c = 0; c < 4; c = c + 1)
            expect_read(camera_register(c, `REGMAP_OFFSET_FLICKER_STATUS), {21'd0, flicker_expected[11*c +: 11]},
                        "count sampled at its toggle");
        flicker_update(4'b0001, {33'd0, 11'd500}, 1'b1);
        wait_ctrl(6);
        expect_read(camera_register(0, `REGMAP_OFFSET_FLICKER_STATUS), 32'd77, "count taken only at its toggle");
        flicker_update(4'b0001, {33'd0, 11'd500}, 1'b0);
        flicker_expected[10:0] = 11'd500;
        // update random cameras together, at least 80 ns after the last update
        for (n = 0; n < 300; n = n + 1) begin
            repeat (7 + $unsigned($random) % 32) @(posedge clk_core);
            flicker_cameras = $random;
            for (c = 0; c < 4; c = c + 1)
                if (flicker_cameras[c]) begin
                    flicker_count_value = $unsigned($random) % 1025;
                    flicker_expected[11*c +: 11] = flicker_count_value;
                end
            flicker_update(flicker_cameras, flicker_expected, 1'b0);
        end
        wait_ctrl(6);
        for (c = 0; c < 4; c = c + 1)
            expect_read(camera_register(c, `REGMAP_OFFSET_FLICKER_STATUS), {21'd0, flicker_expected[11*c +: 11]},
                        "last count after 300 random updates");
        $display("    %0d sampling cycles, %0d with a count that was not steady", top.flicker_samples,
                 top.flicker_capture_errors);
        check(top.flicker_samples > 200, "counts sampled");
        check(top.flicker_capture_errors == 0, "each count steady for two control cycles at its sample");
        // a control reset keeps the sampled counts and takes an update that arrives during it
        fork
            reset_control_domain;
            begin
                @(posedge clk_ctrl);
                flicker_expected[21:11] = 11'd999;
                flicker_update(4'b0010, flicker_expected, 1'b0);
            end
        join
        wait_ctrl(400);
        for (c = 0; c < 4; c = c + 1)
            expect_read(camera_register(c, `REGMAP_OFFSET_FLICKER_STATUS), {21'd0, flicker_expected[11*c +: 11]},
                        "count kept through a control reset");
        use_top = 1'b0;

        section("MISO timing at the pins");
        $display("    MISO changed %0.1f to %0.1f ns after SCLK fell", delay_min, delay_max);
        $display("    first status bit %0.1f to %0.1f ns after CS fell", first_min, first_max);
        check(setup_violations == 0, "MISO setup previous every rising edge");
        check(hold_violations == 0, "MISO hold after every rising edge");
        check(delay_max <= 50.0 && delay_min >= 30.0, "MISO change inside the derived window");
        check(first_max <= 50.0 && first_min >= 30.0, "first status bit inside the derived window");

        $display("ctrl: %0d passed, %0d failed", passed, failed);
        $finish;
    end

    // end a run that hangs, as a failure
    initial begin
        #30_000_000;
        $display("    FAIL the test did not finish within 30 ms");
        $display("ctrl: %0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

    // count the copies of the stress crossing

    always @(posedge clk_stress)
        if (!stress_core_reset && stress.acknowledged)
            stress_copies = stress_copies + 1;
endmodule

`default_nettype wire
