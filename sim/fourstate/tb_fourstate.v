// Four-state reset check of the image
`timescale 1ns / 1ps
`default_nettype none

module tb_fourstate;
    localparam integer PIN_CHECKS = 28;
    localparam integer OPEN_DRAIN_FIRST = 19;
    localparam [31:0] ID_VALUE = 32'h50495350;
    localparam [7:0] STATUS_MARKER = 8'hA5;

    // Run settings
    integer window_us;
    integer reset_us;
    integer margin_ns;
    integer release_limit_us;
    reg     sensor_clock;

    initial begin
        if (!$value$plusargs("window_us=%d", window_us))
            window_us = 110;
        if (!$value$plusargs("reset_us=%d", reset_us))
            reset_us = 2;
        if (!$value$plusargs("margin_ns=%d", margin_ns))
            margin_ns = 1000;
        if (!$value$plusargs("release_limit_us=%d", release_limit_us))
            release_limit_us = 50;
        sensor_clock = $test$plusargs("sensor_clock");
    end

    // Oscillator, 25 MHz
    reg osc_clk = 1'b0;
    always #20 osc_clk = !osc_clk;

    reg rst_n = 1'b0;

    // SPI host, idle
    reg spi_sclk = 1'b0;
    reg spi_cs_n = 1'b1;
    reg spi_mosi = 1'b0;

    // Sensor pins, low while the sensors are absent
    reg [3:0]  rx_clk = 4'd0;
    reg [11:0] rx_data = 12'd0;

    genvar camera;
    generate
        for (camera = 0; camera < 4; camera = camera + 1) begin : gen_sensor
            localparam [11:0] IDLE_WORD = 12'hAAA;
            integer bit_index;

            // Send 0xAAA on every lane, MSB first, one bit per clock edge. Each bit
            // changes halfway between two edges, so the data is centre aligned. Steps
            // of 833 and 834 ps give a 3.334 ns clock, and each camera starts 0.7 ns
            // after the one before.
            initial begin
                bit_index = 0;

                // wait for the run settings
                #1;
                if (sensor_clock) begin
                    #(1.0 + 0.7 * camera);
                    forever begin
                        rx_data[3*camera +: 3] = {3{IDLE_WORD[11 - bit_index]}};
                        bit_index = (bit_index + 1) % 12;
                        #0.833 rx_clk[camera] = !rx_clk[camera];
                        #0.834;
                    end
                end
            end
        end
    endgenerate

    // Weak pull-ups of the board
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

    // Pull up the flash lines with a gate array. Four pullups on bit selects of a bus
    // that the image assigns a constant 4'bzzzz resolve to St1 in Icarus 13.
    pullup qspi_pullup [3:0] (qspi_io);

    wire [3:0]  tx_clk;
    wire [11:0] tx_data;
    wire [3:0]  fsync;
    wire [3:0]  reset_n;
    wire        spi_miso;
    wire        irq_n;
    wire        qspi_cs_n;

    panay_isp_top dut (
        .osc_clk     (osc_clk),
        .rst_n       (rst_n),
        .cam0_rx_clk (rx_clk[0]),
        .cam0_rx_data(rx_data[2:0]),
        .cam0_tx_clk (tx_clk[0]),
        .cam0_tx_data(tx_data[2:0]),
        .cam0_scl    (cam0_scl),
        .cam0_sda    (cam0_sda),
        .cam0_fsync  (fsync[0]),
        .cam0_reset_n(reset_n[0]),
        .cam1_rx_clk (rx_clk[1]),
        .cam1_rx_data(rx_data[5:3]),
        .cam1_tx_clk (tx_clk[1]),
        .cam1_tx_data(tx_data[5:3]),
        .cam1_scl    (cam1_scl),
        .cam1_sda    (cam1_sda),
        .cam1_fsync  (fsync[1]),
        .cam1_reset_n(reset_n[1]),
        .cam2_rx_clk (rx_clk[2]),
        .cam2_rx_data(rx_data[8:6]),
        .cam2_tx_clk (tx_clk[2]),
        .cam2_tx_data(tx_data[8:6]),
        .cam2_scl    (cam2_scl),
        .cam2_sda    (cam2_sda),
        .cam2_fsync  (fsync[2]),
        .cam2_reset_n(reset_n[2]),
        .cam3_rx_clk (rx_clk[3]),
        .cam3_rx_data(rx_data[11:9]),
        .cam3_tx_clk (tx_clk[3]),
        .cam3_tx_data(tx_data[11:9]),
        .cam3_scl    (cam3_scl),
        .cam3_sda    (cam3_sda),
        .cam3_fsync  (fsync[3]),
        .cam3_reset_n(reset_n[3]),
        .spi_sclk    (spi_sclk),
        .spi_cs_n    (spi_cs_n),
        .spi_mosi    (spi_mosi),
        .spi_miso    (spi_miso),
        .irq_n       (irq_n),
        .qspi_cs_n   (qspi_cs_n),
        .qspi_io     (qspi_io)
    );

    // Print a progress line stamped in simulated time
    task progress(input string text);
        begin
            $display("fourstate: %8.3f us  %0s", $realtime / 1000.0, text);
            $fflush;
        end
    endtask

    // Reset synchronizer outputs and sequencers of every domain
    wire [3:0] pll_lock = dut.clocks.pll_lock;
    wire       core_reset = dut.core_reset;
    wire       ctrl_reset = dut.ctrl_reset;
    wire [3:0] pipeline_reset;
    wire [3:0] tx_reset;
    wire [3:0] rx_reset;
    wire [3:0] rx_sequencer_ready;
    wire [3:0] rx_locked = dut.rx_locked;

    generate
        for (camera = 0; camera < 4; camera = camera + 1) begin : gen_reset_watch
            assign pipeline_reset[camera]     = dut.gen_camera[camera].channel.pipeline_reset;
            assign tx_reset[camera]           = dut.gen_camera[camera].channel.tx_reset;
            assign rx_reset[camera]           = dut.gen_camera[camera].channel.rx_reset;
            assign rx_sequencer_ready[camera] = dut.gen_camera[camera].channel.seq_ready;
        end
    endgenerate

    // An rx domain without its sensor clock stays in reset by design
    wire released = &pll_lock && !core_reset && !ctrl_reset && !(|pipeline_reset) && !(|tx_reset)
                    && &rx_sequencer_ready && (!sensor_clock || !(|rx_reset));

    always @(pll_lock)
        progress($sformatf("PLL lock %b (camera 3 to 0)", pll_lock));

    always @(negedge core_reset)
        progress("core reset released");

    always @(negedge ctrl_reset)
        progress("control reset released");

    always @(tx_reset)
        progress($sformatf("tx reset %b", tx_reset));

    always @(rx_reset)
        progress($sformatf("rx reset %b", rx_reset));

    always @(rx_locked)
        progress($sformatf("rx locked %b", rx_locked));

    // Report the first row out of each pipeline and the link monitor states
    generate
        for (camera = 0; camera < 4; camera = camera + 1) begin : gen_pipeline_watch
            wire       pipeline_row = dut.gen_camera[camera].channel.tone_valid
                                      && dut.gen_camera[camera].channel.tone_sol;
            wire [2:0] link_state = dut.gen_camera[camera].channel.link_state;

            initial begin
                @(posedge pipeline_row);
                progress($sformatf("camera %0d: first row leaves tone_yuv", camera));
            end

            always @(link_state)
                progress($sformatf("camera %0d: link monitor state %0d", camera, link_state));
        end
    endgenerate

    // Pin check records
    string  check_name [0:PIN_CHECKS-1];
    integer bad_count [0:PIN_CHECKS-1];
    real    first_bad [0:PIN_CHECKS-1];
    string  first_value [0:PIN_CHECKS-1];
    integer edge_samples;
    reg     checking;
    integer index;

    initial begin
        check_name[0] = "spi_miso";
        check_name[1] = "irq_n";
        check_name[2] = "qspi_cs_n";
        for (index = 0; index < 4; index = index + 1) begin
            check_name[3 + index]  = $sformatf("cam%0d_fsync", index);
            check_name[7 + index]  = $sformatf("cam%0d_reset_n", index);
            check_name[11 + index] = $sformatf("cam%0d_tx_clk", index);
            check_name[15 + index] = $sformatf("cam%0d_tx_data", index);
            check_name[19 + index] = $sformatf("cam%0d_scl", index);
            check_name[23 + index] = $sformatf("cam%0d_sda", index);
        end
        check_name[27] = "qspi_io";
        for (index = 0; index < PIN_CHECKS; index = index + 1) begin
            bad_count[index] = 0;
            first_bad[index] = 0.0;
            first_value[index] = "";
        end
        edge_samples = 0;
        checking = 1'b0;
    end

    // Note one driven output, which must be 0 or 1
    task note_driven(input integer check, input [2:0] value);
        begin
            if (^value === 1'bx) begin
                if (bad_count[check] == 0) begin
                    first_bad[check] = $realtime;
                    if (check >= 15)
                        first_value[check] = $sformatf("%b", value);
                    else
                        first_value[check] = $sformatf("%b", value[0]);
                end
                bad_count[check] = bad_count[check] + 1;
            end
        end
    endtask

    // Note one line that may be released to its pull-up, driven low, or (flash lines only) driven high
    task note_line(input integer check, input string strength, input bit high_allowed);
        begin
            if (strength != "Pu1" && strength != "St0" && !(high_allowed && strength == "St1")) begin
                if (bad_count[check] == 0) begin
                    first_bad[check] = $realtime;
                    first_value[check] = strength;
                end
                bad_count[check] = bad_count[check] + 1;
            end
        end
    endtask

    // Look at each pin only when the whole set holds an X or Z, which keeps the run fast
    wire [26:0] driven_pins = {spi_miso, irq_n, qspi_cs_n, fsync, reset_n, tx_clk, tx_data};

    task sample_driven;
        integer k;
        if (^driven_pins === 1'bx) begin
            note_driven(0, {2'b00, spi_miso});
            note_driven(1, {2'b00, irq_n});
            note_driven(2, {2'b00, qspi_cs_n});
            for (k = 0; k < 4; k = k + 1) begin
                note_driven(3 + k, {2'b00, fsync[k]});
                note_driven(7 + k, {2'b00, reset_n[k]});
                note_driven(11 + k, {2'b00, tx_clk[k]});
                note_driven(15 + k, tx_data[3*k +: 3]);
            end
        end
    endtask

    // A variable bit select of a net loses its strength in Icarus, so every line is named
    task sample_open_drain;
        begin
            note_line(19, $sformatf("%v", cam0_scl), 1'b0);
            note_line(20, $sformatf("%v", cam1_scl), 1'b0);
            note_line(21, $sformatf("%v", cam2_scl), 1'b0);
            note_line(22, $sformatf("%v", cam3_scl), 1'b0);
            note_line(23, $sformatf("%v", cam0_sda), 1'b0);
            note_line(24, $sformatf("%v", cam1_sda), 1'b0);
            note_line(25, $sformatf("%v", cam2_sda), 1'b0);
            note_line(26, $sformatf("%v", cam3_sda), 1'b0);
            note_line(27, $sformatf("%v", qspi_io[0]), 1'b1);
            note_line(27, $sformatf("%v", qspi_io[1]), 1'b1);
            note_line(27, $sformatf("%v", qspi_io[2]), 1'b1);
            note_line(27, $sformatf("%v", qspi_io[3]), 1'b1);
        end
    endtask

    // Sample on every edge of every clock that times an output. No sensor clock
    // times an output, so the rx edge and system clocks are left out.
    wire [3:0] tx_eclk = dut.tx_eclk;
    wire [3:0] tx_sclk = dut.tx_sclk;
    wire       clk_core = dut.clk_core;
    wire       clk_ctrl = dut.clk_ctrl;

    always @(osc_clk or clk_core or clk_ctrl or tx_eclk or tx_sclk)
        if (checking) begin
            edge_samples = edge_samples + 1;
            sample_driven;
        end

    // The open-drain lines belong to the control domain, so their drivers can
    // change only at a control clock edge. Reading a strength is slow in Icarus,
    // so these lines are sampled on every edge of clk_ctrl alone.
    always @(clk_ctrl)
        if (checking)
            sample_open_drain;

    // Also catch a driven output that changes between clock edges
    always @(driven_pins)
        if (checking)
            sample_driven;

    // Find the first start-of-row sync (0xFFFF on all three lanes) on each link. Each
    // bit is taken 0.8 ns after an edge of the forwarded clock, near the bit centre.
    real link_row_time [0:3];

    generate
        for (camera = 0; camera < 4; camera = camera + 1) begin : gen_link_watch
            integer ones;

            initial begin
                ones = 0;
                link_row_time[camera] = -1.0;
            end

            always @(tx_clk[camera]) begin
                #0.8;
                if (tx_data[3*camera +: 3] === 3'b111)
                    ones = ones + 1;
                else
                    ones = 0;
                if (ones == 16 && checking && link_row_time[camera] < 0.0) begin
                    link_row_time[camera] = $realtime;
                    progress($sformatf("camera %0d: start-of-row sync on the output pins", camera));
                end
            end
        end
    endgenerate

    // Read one register at 5 MHz in mode 0, MOSI set on the falling edge and MISO taken on the rising edge
    integer miso_samples;
    integer miso_unknown;

    task spi_read(input [14:0] address, output [15:0] status, output [31:0] data);
        reg [47:0] command;
        reg [47:0] received;
        integer    bit_index;
        begin
            command = {1'b1, address, 32'd0};
            received = 48'd0;
            spi_cs_n = 1'b0;
            spi_mosi = command[47];
            #100;
            for (bit_index = 47; bit_index >= 0; bit_index = bit_index - 1) begin
                spi_sclk = 1'b1;
                received = {received[46:0], spi_miso};
                miso_samples = miso_samples + 1;
                if (spi_miso !== 1'b0 && spi_miso !== 1'b1)
                    miso_unknown = miso_unknown + 1;
                #100;
                spi_sclk = 1'b0;
                if (bit_index > 0)
                    spi_mosi = command[bit_index - 1];
                #100;
            end
            spi_cs_n = 1'b1;
            spi_mosi = 1'b0;
            #200;
            status = received[47:32];
            data = received[31:0];
        end
    endtask

    // Count the closing checks
    integer passed;
    integer failed;

    task verdict(input ok, input string name, input string detail);
        begin
            if (ok) begin
                passed = passed + 1;
                $display("fourstate: PASS  %0s  %0s", name, detail);
            end else begin
                failed = failed + 1;
                $display("fourstate: FAIL  %0s  %0s", name, detail);
            end
            $fflush;
        end
    endtask

    function integer unknown_total(input integer unused);
        integer k;
        begin
            unknown_total = 0;
            for (k = 0; k < PIN_CHECKS; k = k + 1)
                unknown_total = unknown_total + bad_count[k];
        end
    endfunction

    // Run sequence
    real       window_start;
    real       window_end;
    integer    step;
    reg [15:0] id_status;
    reg [31:0] id_data;
    string     check_text;
    string     detail_text;

    initial begin
        passed = 0;
        failed = 0;
        miso_samples = 0;
        miso_unknown = 0;
        #1;
        $display("fourstate: sensors %0s, rst_n low for %0d us, margin %0d ns, window %0d us",
                 sensor_clock ? "idle with a 300 MHz clock" : "absent", reset_us, margin_ns, window_us);

        // Hold the board reset, then wait for every domain to leave reset
        #(reset_us * 1000 - 1);
        rst_n = 1'b1;
        progress("rst_n released");
        while (!released && $realtime < release_limit_us * 1000.0)
            #10;
        verdict(released, "every domain out of reset",
                $sformatf("at %0.3f us (PLL lock %b, core %b, control %b, pipeline %b, tx %b, rx sequencer ready %b, rx %b)",
                          $realtime / 1000.0, pll_lock, core_reset, ctrl_reset, pipeline_reset, tx_reset,
                          rx_sequencer_ready, rx_reset));

        // Check every output through the window
        #(margin_ns);
        window_start = $realtime;
        checking = 1'b1;
        progress("window starts");
        for (step = 1; step <= window_us / 10; step = step + 1) begin
            #10000;
            progress($sformatf("%0d sample instants, unknown samples so far: %0d", edge_samples,
                               unknown_total(0)));
        end
        #((window_us % 10) * 1000);

        // Read ID with the checks still running
        progress("SPI read of ID");
        spi_read(15'h000, id_status, id_data);
        checking = 1'b0;
        window_end = $realtime;

        // Report each pin. Strings go through variables, because Icarus passes an
        // empty string for a conditional string expression in a task argument.
        for (index = 0; index < PIN_CHECKS; index = index + 1) begin
            if (index == PIN_CHECKS - 1)
                check_text = $sformatf("%0s released or driven, never X or Z", check_name[index]);
            else if (index >= OPEN_DRAIN_FIRST)
                check_text = $sformatf("%0s only released or driven low", check_name[index]);
            else
                check_text = $sformatf("%0s never X or Z", check_name[index]);
            detail_text = "";
            if (bad_count[index] != 0)
                detail_text = $sformatf("%0d bad samples, first at %0.3f us: %0s", bad_count[index],
                                        first_bad[index] / 1000.0, first_value[index]);
            verdict(bad_count[index] == 0, check_text, detail_text);
        end

        // Report the links and the SPI read
        for (index = 0; index < 4; index = index + 1) begin
            check_text = $sformatf("cam%0d_tx_data carries a start-of-row sync", index);
            detail_text = $sformatf("first at %0.3f us", link_row_time[index] / 1000.0);
            if (link_row_time[index] < 0.0)
                detail_text = $sformatf("none by %0.3f us", window_end / 1000.0);
            verdict(link_row_time[index] >= 0.0, check_text, detail_text);
        end
        verdict(miso_unknown == 0 && miso_samples == 48, "spi_miso known at every rising SCLK edge of the read",
                $sformatf("%0d of %0d samples unknown", miso_unknown, miso_samples));
        verdict(id_status[15:8] === STATUS_MARKER, "status word marker 0xA5", $sformatf("status 0x%h", id_status));
        verdict(id_data === ID_VALUE, "ID reads 0x50495350", $sformatf("read 0x%h", id_data));

        $display("fourstate: window %0.3f to %0.3f us (%0.1f us), %0d sample instants",
                 window_start / 1000.0, window_end / 1000.0, (window_end - window_start) / 1000.0, edge_samples);
        $display("fourstate: levels at the end: irq_n %b, fsync %b, reset_n %b, qspi_cs_n %b, spi_miso %b",
                 irq_n, fsync, reset_n, qspi_cs_n, spi_miso);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end
endmodule

`default_nettype wire
