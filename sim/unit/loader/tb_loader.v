// Calibration loader unit test
`timescale 1ns / 1ps
`default_nettype none
`include "regmap.vh"

module tb_loader;
    `include "images.vh"

    // flash timing: clock out to the flash, clock to output valid and hold, data back to the FPGA
    localparam real CLOCK_OUT = 6.0;
    localparam real FLASH_VALID = 8.0;
    localparam real FLASH_HOLD = 2.0;
    localparam real DATA_BACK = 4.0;

    `include "unit_checks.vh"

    // control block
    reg  spi_sclk = 1'b0;
    reg  spi_cs_n = 1'b1;
    reg  spi_mosi = 1'b0;
    wire spi_miso;
    wire irq_n;
    wire [`REGMAP_SETTINGS_WIDTH-1:0] settings;
    wire settings_ready;
    wire settings_hold;
    wire [3:0]   table_write;
    wire [15:0]  table_id;
    wire [47:0]  table_address;
    wire [143:0] table_data;
    wire [3:0]   scl_low;
    wire [3:0]   sda_low;
    wire         qspi_cs_n;
    wire         qspi_clk;
    wire         qspi_clk_off;
    wire [3:0]   qspi_out;
    wire [3:0]   qspi_oe;
    wire [3:0]   qspi_in;
    wire [31:0]  stats_address;
    wire         timing_restart;
    wire [3:0]   reset_rx;
    wire [3:0]   reset_pipeline;
    wire [3:0]   reset_tx;
    wire         reset_control;

    ctrl_top top (
        .clk_ctrl(clk),
        .reset(reset),
        .spi_sclk(spi_sclk),
        .spi_cs_n(spi_cs_n),
        .spi_mosi(spi_mosi),
        .spi_miso(spi_miso),
        .irq_n(irq_n),
        .settings(settings),
        .settings_ready(settings_ready),
        .settings_hold(settings_hold),
        .table_write(table_write),
        .table_id(table_id),
        .table_address(table_address),
        .table_data(table_data),
        .pll_locked(1'b1),
        .rx_locked(4'd0),
        .camera_lost(4'd0),
        .camera_live(4'd0),
        .clock_present(4'd0),
        .rx_state(16'd0),
        .applied_enable(4'd0),
        .row_dropped_toggle(4'd0),
        .tx_underrun_toggle(4'd0),
        .frame_toggle(4'd0),
        .stats_done_toggle(4'd0),
        .flicker_status_toggle(4'd0),
        .flicker_active_tiles(44'd0),
        .i2c_scl_in(~scl_low),
        .i2c_sda_in(~sda_low),
        .i2c_scl_low(scl_low),
        .i2c_sda_low(sda_low),
        .qspi_cs_n(qspi_cs_n),
        .qspi_clk(qspi_clk),
        .qspi_clk_off(qspi_clk_off),
        .qspi_out(qspi_out),
        .qspi_oe(qspi_oe),
        .qspi_in(qspi_in),
        .stats_address(stats_address),
        .stats_data(128'd0),
        .timing_restart(timing_restart),
        .reset_rx(reset_rx),
        .reset_pipeline(reset_pipeline),
        .reset_tx(reset_tx),
        .reset_control(reset_control)
    );

    // flash: 0x6B quad output fast read, mode 0, image at 0x400000
    reg  [7:0]  flash [0:FLASH_BYTES-1];
    reg  [3:0]  flash_out = 4'hF;
    reg         flash_drive = 1'b0;
    reg  [7:0]  flash_command = 8'd0;
    reg  [23:0] flash_address = 24'd0;
    integer     flash_clocks = 0;
    integer     selects = 0;
    integer     protocol_errors = 0;
    integer     contention = 0;
    reg         flip_second_pass = 1'b0;
    wire        flash_clk;
    assign #(CLOCK_OUT) flash_clk = qspi_clk_off ? 1'b0 : qspi_clk;

    // each line: the flash, the loader or the board pull-up
    wire [3:0] line = flash_drive ? flash_out : (qspi_oe & qspi_out) | ~qspi_oe;
    assign #(DATA_BACK) qspi_in = line;

    always @(negedge qspi_cs_n) begin
        selects = selects + 1;
        flash_clocks = 0;
        if (qspi_clk !== 1'b0 || qspi_clk_off !== 1'b0)
            protocol_errors = protocol_errors + 1;
        if (flip_second_pass && selects % 2 == 0)
            flash[40] = flash[40] ^ 8'h10;
    end

    always @(posedge qspi_cs_n) begin
        flash_drive <= 1'b0;
        if (qspi_clk !== 1'b0)
            protocol_errors = protocol_errors + 1;
    end

    always @(posedge flash_clk)
        if (!qspi_cs_n) begin
            flash_clocks = flash_clocks + 1;
            if (flash_clocks <= 32 && qspi_oe[0] !== 1'b1)
                protocol_errors = protocol_errors + 1;
            if (flash_clocks <= 8)
                flash_command = {flash_command[6:0], qspi_out[0]};
            else if (flash_clocks <= 32)
                flash_address = {flash_address[22:0], qspi_out[0]};
            if (flash_clocks == 32 && (flash_command != 8'h6B || flash_address != 24'h400000))
                protocol_errors = protocol_errors + 1;
        end

    // the nibble of a clock goes out after the falling edge that follows the dummy clocks
    integer nibble;
    always @(negedge flash_clk)
        if (!qspi_cs_n && flash_clocks >= 40) begin
            nibble = flash_clocks - 40;
            #(FLASH_HOLD) flash_out = 4'bxxxx;
            flash_drive = 1'b1;
            #(FLASH_VALID - FLASH_HOLD);
            if (nibble / 2 < FLASH_BYTES)
                flash_out = nibble % 2 ? flash[nibble / 2][3:0] : flash[nibble / 2][7:4];
            else
                flash_out = 4'hF;
        end

    always @(posedge clk) begin
        if (flash_drive && |qspi_oe)
            contention = contention + 1;
        if (qspi_cs_n && (qspi_oe !== 4'b1101 || qspi_out[3:2] !== 2'b11 || qspi_out[0] !== 1'b0))
            protocol_errors = protocol_errors + 1;
    end

    // the fastest flash clock
    realtime clock_rose = 0.0;
    realtime period_min = 1.0e9;
    always @(posedge qspi_clk) begin
        if ($realtime - clock_rose < period_min)
            period_min = $realtime - clock_rose;
        clock_rose = $realtime;
    end

    task load_flash(input [8*24-1:0] name);
        integer n;
        begin
            for (n = 0; n < FLASH_BYTES; n = n + 1)
                flash[n] = 8'hFF;
            if (name != "")
                $readmemh($sformatf("%0s/%0s.hex", `IMAGES, name), flash);
        end
    endtask

    // table writes in order
    reg [3:0]  seen_camera [0:8191];
    reg [3:0]  seen_table [0:8191];
    reg [11:0] seen_index [0:8191];
    reg [35:0] seen_data [0:8191];
    integer    seen = 0;
    integer    c;

    always @(posedge clk)
        for (c = 0; c < 4; c = c + 1)
            if (table_write[c] && seen < 8192) begin
                seen_camera[seen] = c;
                seen_table[seen] = table_id[4*c +: 4];
                seen_index[seen] = table_address[12*c +: 12];
                seen_data[seen] = table_data[36*c +: 36];
                seen = seen + 1;
            end

    // loader writes must avoid the bank's read cycles, and wait for them
    integer collisions = 0;
    integer stalls = 0;
    always @(posedge clk) begin
        if (top.loader_write && (top.read || top.read_done))
            collisions = collisions + 1;
        if (top.loader.write_pending && (top.read || top.read_done))
            stalls = stalls + 1;
    end

    // settings_ready must stay low during a load
    integer ready_errors = 0;
    always @(posedge clk)
        if ((top.loader_busy || top.load_restore) && settings_ready)
            ready_errors = ready_errors + 1;

    // SPI master, mode 0 at 5 MHz
    reg [15:0] status;
    reg [31:0] read_value;

    task spi_frame(input is_read, input [14:0] where, input [31:0] value);
        reg [47:0] out;
        reg [47:0] in;
        integer n;
        begin
            out = {is_read, where, value};
            spi_cs_n = 1'b0;
            #100;
            for (n = 47; n >= 0; n = n - 1) begin
                spi_mosi = out[n];
                #100 spi_sclk = 1'b1;
                in[n] = spi_miso;
                #100 spi_sclk = 1'b0;
            end
            #100 spi_cs_n = 1'b1;
            #200;
            status = in[47:32];
            read_value = in[31:0];
        end
    endtask

    // register storage of the bank
    function [31:0] stored(input [14:0] where);
        if (where < 15'h100)
            stored = top.bank.global_registers[32*where[4:0] +: 32];
        else
            stored = top.bank.camera_registers[2048*(where[10:8] - 1) + 32*where[5:0] +: 32];
    endfunction

    reg [31:0] expected_registers [0:2*RW_REGISTERS-1];
    reg [31:0] reset_registers [0:2*RW_REGISTERS-1];
    reg [31:0] expected_tables [0:5*GOOD_ENTRIES-1];
    reg [31:0] snapshot [0:RW_REGISTERS-1];
    reg        show_differences = 1'b0;

    task take_snapshot;
        integer n;
        for (n = 0; n < RW_REGISTERS; n = n + 1)
            snapshot[n] = stored(expected_registers[2*n][14:0]);
    endtask

    function integer registers_differ(input integer against);
        integer n;
        reg [31:0] want;
        begin
            registers_differ = 0;
            for (n = 0; n < RW_REGISTERS; n = n + 1) begin
                want = against == 0 ? expected_registers[2*n + 1]
                     : against == 1 ? reset_registers[2*n + 1] : snapshot[n];
                if (stored(expected_registers[2*n][14:0]) !== want) begin
                    registers_differ = registers_differ + 1;
                    if (show_differences)
                        $display("    register %h holds %h, expected %h", expected_registers[2*n][14:0],
                                 stored(expected_registers[2*n][14:0]), want);
                end
            end
        end
    endfunction

    function integer tables_differ(input integer first);
        integer n;
        begin
            tables_differ = seen - first == GOOD_ENTRIES ? 0 : 1000;
            for (n = 0; n < GOOD_ENTRIES && first + n < seen; n = n + 1)
                if (seen_camera[first + n] != expected_tables[5*n][3:0]
                    || seen_table[first + n] != expected_tables[5*n + 1][3:0]
                    || seen_index[first + n] != expected_tables[5*n + 2][11:0]
                    || seen_data[first + n] != {expected_tables[5*n + 3][3:0], expected_tables[5*n + 4]})
                    tables_differ = tables_differ + 1;
        end
    endfunction

    // wait for the end of a load, and report how long it took
    integer dones = 0;
    always @(posedge clk)
        if (top.load_done)
            dones = dones + 1;

    realtime load_start;
    realtime load_time;
    task wait_load(input integer dones_before);
        begin
            wait (dones == dones_before + 1);
            load_time = $realtime - load_start;
            @(posedge clk);
        end
    endtask

    task control_reset;
        begin
            @(posedge clk);
            #1 reset = 1'b1;
            repeat (3) @(posedge clk);
            #1 reset = 1'b0;
            load_start = $realtime;
        end
    endtask

    task reload;
        begin
            spi_frame(1'b0, `REGMAP_ADDR_COMMAND, 32'd1 << `REGMAP_COMMAND_RELOAD);
            load_start = $realtime;
        end
    endtask

    integer n;
    integer first;
    integer previous_dones;
    integer refused_writes;
    integer busy_frames;
    reg [8*24-1:0] name;
    initial begin
        $readmemh({`IMAGES, "/good_registers.hex"}, expected_registers);
        $readmemh({`IMAGES, "/reset_registers.hex"}, reset_registers);
        $readmemh({`IMAGES, "/good_tables.hex"}, expected_tables);
        load_flash("good");
        repeat (4) @(posedge clk);
        #1 reset = 1'b0;
        load_start = $realtime;

        $display("loader: boot load of a good image");
        check(top.loader_busy && !settings_ready, "busy with settings_ready low from the reset");
        wait_load(0);
        $display("    %0d-word image loaded in %0.1f us", 57, load_time / 1000.0);
        check(top.loaded && !top.crc_error && !top.loader_busy && settings_ready, "LOADED set, CRC_ERROR clear");
        show_differences = 1'b1;
        check(registers_differ(0) == 0, "every RW register as the image sets it");
        show_differences = 1'b0;
        check(tables_differ(0) == 0, "every table entry of the image written in order");
        check(selects == 2, "one chip select per pass");
        spi_frame(1'b1, `REGMAP_ADDR_STATUS, 32'd0);
        spi_frame(1'b1, `REGMAP_ADDR_IRQ_STATUS, 32'd0);
        check(read_value[`REGMAP_IRQ_STATUS_LOAD_DONE] && !read_value[`REGMAP_IRQ_STATUS_CRC_ERROR], "LOAD_DONE event");
        spi_frame(1'b1, `REGMAP_ADDR_STATUS, 32'd0);
        check(read_value[`REGMAP_STATUS_LOADED] && !read_value[`REGMAP_STATUS_CRC_ERROR]
              && !read_value[`REGMAP_STATUS_LOADER_BUSY], "STATUS after the load");
        spi_frame(1'b1, 15'h100 + `REGMAP_OFFSET_CAM_CTRL, 32'd0);
        check(read_value == 32'h0000_010D, "CAM_CTRL of camera 0 read over SPI");
        check(irq_n === 1'b0, "LOAD_DONE interrupt, enabled by the image");

        $display("loader: reload while SPI frames arrive");
        spi_frame(1'b0, `REGMAP_ADDR_IRQ_STATUS, 32'hFFFFFFFF);
        spi_frame(1'b0, `REGMAP_ADDR_H_ACTIVE, 32'd640);
        spi_frame(1'b0, 15'h200 + `REGMAP_OFFSET_TABLE_ADDR, 32'h0000_0000);
        spi_frame(1'b0, 15'h200 + `REGMAP_OFFSET_TABLE_DATA, 32'h0000_0001);
        spi_frame(1'b1, `REGMAP_ADDR_STATUS, 32'd0);
        check(read_value[`REGMAP_STATUS_TABLES_DIRTY], "TABLES_DIRTY after an SPI table write");
        first = seen;
        previous_dones = dones;
        reload;
        refused_writes = 0;
        busy_frames = 0;
        while (dones == previous_dones) begin
            spi_frame(1'b0, `REGMAP_ADDR_V_ACTIVE, 32'd10);
            spi_frame(1'b1, `REGMAP_ADDR_ID, 32'd0);
            busy_frames = busy_frames + status[0];
            if (status[1:0] == 2'b11 && read_value == 32'h50495350)
                refused_writes = refused_writes + 1;
        end
        $display("    %0d SPI writes refused and their reads served during the reload", refused_writes);
        check(refused_writes >= 2 && refused_writes == busy_frames,
              "every write during the load refused with the busy status, reads served");
        @(posedge clk);
        check(top.loaded && !top.crc_error, "reload complete");
        check(stored(`REGMAP_ADDR_H_ACTIVE) == 32'd1280, "the reload wrote the image over the SPI value");
        check(tables_differ(first) == 0, "table entries written again");
        spi_frame(1'b1, `REGMAP_ADDR_STATUS, 32'd0);
        check(!read_value[`REGMAP_STATUS_TABLES_DIRTY], "a complete load clears TABLES_DIRTY");
        spi_frame(1'b1, `REGMAP_ADDR_IRQ_STATUS, 32'd0);
        check(read_value[`REGMAP_IRQ_STATUS_WRITE_REFUSED] && read_value[`REGMAP_IRQ_STATUS_LOAD_DONE],
              "WRITE_REFUSED and LOAD_DONE events");

        $display("loader: invalid images fail the first pass and write nothing");
        for (n = 0; n < INVALID_IMAGES; n = n + 1) begin
            name = invalid_image(n);
            load_flash(name);
            spi_frame(1'b0, `REGMAP_ADDR_IRQ_STATUS, 32'hFFFFFFFF);
            // change registers that the valid records of the image write
            spi_frame(1'b0, `REGMAP_ADDR_H_ACTIVE, 32'd720 + n);
            spi_frame(1'b0, 15'h200 + `REGMAP_OFFSET_RATIO_R, 32'd300 + n);
            take_snapshot;
            first = seen;
            previous_dones = dones;
            selects = 0;
            reload;
            wait_load(previous_dones);
            spi_frame(1'b1, `REGMAP_ADDR_IRQ_STATUS, 32'd0);
            if (!(top.crc_error && !top.loaded && registers_differ(2) == 0 && seen == first && selects == 1
                  && read_value[`REGMAP_IRQ_STATUS_CRC_ERROR]))
                $display("    %0s: CRC_ERROR %0d, LOADED %0d, %0d registers changed, %0d entries, %0d selects",
                         name, top.crc_error, top.loaded, registers_differ(2), seen - first, selects);
            check(top.crc_error && !top.loaded, "CRC_ERROR set and LOADED clear");
            check(registers_differ(2) == 0 && seen == first, "nothing written");
            check(selects == 1, "no second pass");
            check(read_value[`REGMAP_IRQ_STATUS_CRC_ERROR] && read_value[`REGMAP_IRQ_STATUS_LOAD_DONE],
                  "CRC_ERROR and LOAD_DONE events");
        end

        $display("loader: a second pass that differs restores the reset values");
        load_flash("good");
        flip_second_pass = 1'b1;
        selects = 0;
        previous_dones = dones;
        reload;
        wait_load(previous_dones);
        flip_second_pass = 1'b0;
        repeat (330) @(posedge clk);
        check(selects == 2 && top.crc_error && !top.loaded, "CRC_ERROR after the second pass");
        check(registers_differ(1) == 0, "every RW register at its reset value");
        spi_frame(1'b1, `REGMAP_ADDR_H_ACTIVE, 32'd0);
        check(read_value == 32'd1920, "reset value read over SPI");

        $display("loader: boot load without an image");
        load_flash("");
        previous_dones = dones;
        control_reset;
        wait_load(previous_dones);
        $display("    failed %0.2f us after the reset", load_time / 1000.0);
        check(top.crc_error && !top.loaded && load_time < 3000.0, "fails at the magic within 3 us");
        check(registers_differ(1) == 0, "reset values kept");

        $display("loader: control reset during the second pass");
        load_flash("good");
        previous_dones = dones;
        selects = 0;
        control_reset;
        wait (selects == 2);
        repeat (600) @(posedge clk);
        #1 reset = 1'b1;
        @(posedge clk);
        #1 check(qspi_cs_n && qspi_oe == 4'b1101, "flash released at the first clock of the reset");
        @(posedge clk);
        #1 reset = 1'b0;
        first = seen;
        wait_load(previous_dones);
        check(top.loaded && registers_differ(0) == 0 && tables_differ(first) == 0, "load after the reset complete");

        $display("loader: a whole table of 4,096 entries");
        load_flash("whole_table");
        first = seen;
        previous_dones = dones;
        reload;
        wait_load(previous_dones);
        n = 0;
        for (c = 0; c < 4096; c = c + 1)
            if (seen_camera[first + c] != 3 || seen_table[first + c] != 1 || seen_index[first + c] != c
                || seen_data[first + c] != ((c * 37) & 36'h1FF))
                n = n + 1;
        $display("    %0d-word image loaded in %0.1f us", 4096 + 6, load_time / 1000.0);
        check(top.loaded && seen - first == 4096 && n == 0, "every entry written");

        $display("loader: register writes that meet SPI reads");
        load_flash("burst");
        previous_dones = dones;
        reload;
        // move each frame by a random number of clocks so that reads meet every word phase
        while (dones == previous_dones) begin
            #(($unsigned($random) % 32) * 20 + 3);
            spi_frame(1'b1, `REGMAP_ADDR_ID, 32'd0);
        end
        @(posedge clk);
        n = 0;
        for (c = 0; c < 4; c = c + 1)
            if (stored(BURST_ADDRESSES[15*c +: 15]) != BURST_VALUES[32*c +: 32])
                n = n + 1;
        $display("    %0d loader writes waited for a read cycle", stalls);
        check(top.loaded && n == 0, "last value of each register written");
        check(stalls > 0 && collisions == 0, "writes held back from read cycles");

        $display("loader: flash pins");
        $display("    fastest flash clock period %0.1f ns", period_min);
        check(period_min >= 40.0, "flash clock at most 25 MHz");
        check(protocol_errors == 0, "0x6B at 0x400000, mode 0, IO0 low and IO2, IO3 high outside a command");
        check(contention == 0, "the loader never drives a line that the flash drives");
        check(ready_errors == 0, "settings_ready low during every load");
        check(qspi_clk_off, "flash clock pin released after the load");

        $display("loader: %0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #20_000_000;
        $display("    FAIL the test did not finish within 20 ms");
        $display("loader: %0d passed, %0d failed", passed, failed + 1);
        $finish;
    end
endmodule

`default_nettype wire
