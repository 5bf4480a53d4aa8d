// Link monitor relock testbench
`timescale 1ns / 1ps
`default_nettype none

module link_monitor_tb;
    reg clk = 1'b0;
    always #5 clk = ~clk;

    // Geometry and receiver figures, in core cycles where not said
    integer line_cycles;
    integer v_total;
    integer v_active;
    integer training_cycles;
    integer trials;
    integer lead_cycles;
    integer lpd_cycles;
    integer row_cycles;
    integer toggle_cycles;

    reg         reset = 1'b1;
    reg         clock_toggle = 1'b0;
    reg         line_start = 1'b0;
    reg         frame_start = 1'b0;
    reg  [10:0] read_row = 11'd0;
    reg         rx_locked = 1'b0;
    reg         row_zero_ready = 1'b0;
    reg         seq_ready = 1'b1;

    wire        seq_restart;
    wire        rx_hold;
    wire        relock;
    wire        link_live;
    wire        clock_present;
    wire [2:0]  state;
    wire        lost_event;
    wire        relock_event;

    link_monitor dut (
        .clk            (clk),
        .reset          (reset),
        .clock_toggle   (clock_toggle),
        .restart_request(1'b0),
        .seq_ready      (seq_ready),
        .rx_locked      (rx_locked),
        .line_start     (line_start),
        .frame_start    (frame_start),
        .read_row       (read_row),
        .v_active       (v_active[10:0]),
        .watchdog_rows  (4'd0),
        .row_missing    (1'b0),
        .row_present    (1'b0),
        .row_zero_ready (row_zero_ready),
        .seq_restart    (seq_restart),
        .rx_hold        (rx_hold),
        .relock         (relock),
        .link_live      (link_live),
        .clock_present  (clock_present),
        .state          (state),
        .lost_event     (lost_event),
        .relock_event   (relock_event)
    );

    localparam [2:0] RESTART = 3'd1;
    localparam [2:0] TRAIN   = 3'd2;

    // Master timing: a line every line_cycles, row 0 read at each frame start
    reg [63:0] cycle = 64'd0;
    integer    column = 0;

    always @(posedge clk) begin
        cycle <= cycle + 64'd1;
        line_start <= 1'b0;
        frame_start <= 1'b0;
        if (column == line_cycles - 1) begin
            column <= 0;
            line_start <= 1'b1;
            if (read_row == v_total[10:0] - 11'd1) begin
                read_row <= 11'd0;
                frame_start <= 1'b1;
            end else begin
                read_row <= read_row + 11'd1;
            end
        end else begin
            column <= column + 1;
        end
    end

    // Sensor rows: row r starts lead_cycles before master line r, its LPD half ends after lpd_cycles
    // and its SPD half after row_cycles
    integer position;
    integer sensor_row;
    integer offset;

    always @(*) begin
        position = (read_row * line_cycles + column + lead_cycles) % (v_total * line_cycles);
        sensor_row = position / line_cycles;
        offset = position % line_cycles;
    end

    wire in_rows   = sensor_row < v_active;
    wire lpd_start = in_rows && offset == 0;
    wire spd_start = in_rows && offset == lpd_cycles;
    wire lpd_end   = in_rows && offset == lpd_cycles - 1;
    wire spd_end   = in_rows && offset == row_cycles - 1;

    // Clock pair: toggles while connected
    reg     connected = 1'b1;
    integer toggle_count = 0;

    always @(posedge clk)
        if (!connected) begin
            toggle_count <= 0;
        end else if (toggle_count == toggle_cycles - 1) begin
            toggle_count <= 0;
            clock_toggle <= !clock_toggle;
        end else begin
            toggle_count <= toggle_count + 1;
        end

    // Receiver: trains for training_cycles after the monitor releases it, then locks at the end of
    // the first row half that starts after that, as lvds_rx does on row_good. A broken training never
    // ends, which stands for a gearbox left wrong by a contact bounce.
    reg        hold_last = 1'b1;
    reg        break_next = 1'b0;
    reg        training = 1'b0;
    reg        trained = 1'b0;
    reg        half_good = 1'b0;
    reg        row_zero_lpd = 1'b0;
    reg        row_zero_good = 1'b0;
    reg        locked = 1'b0;
    reg [2:0]  locked_sync = 3'd0;
    reg [63:0] train_end = 64'd0;

    always @(posedge clk) begin
        hold_last <= rx_hold;
        locked_sync <= {locked_sync[1:0], locked};
        rx_locked <= locked_sync[2];
        if (rx_hold || !connected) begin
            training <= 1'b0;
            trained <= 1'b0;
            half_good <= 1'b0;
            locked <= 1'b0;
            row_zero_ready <= 1'b0;
        end else begin
            // start a training when the hold ends
            if (hold_last) begin
                training <= 1'b1;
                train_end <= break_next ? ~64'd0 : cycle + training_cycles;
                break_next <= 1'b0;
            end else if (training && cycle >= train_end) begin
                training <= 1'b0;
                trained <= 1'b1;
            end

            // take a row half only if it started trained
            if (lpd_start || spd_start)
                half_good <= trained;
            if ((lpd_end || spd_end) && half_good)
                locked <= 1'b1;

            // mark row 0 complete in the ring while its slot holds it
            if (lpd_end && sensor_row == 0)
                row_zero_lpd <= half_good;
            if (spd_end && sensor_row == 0)
                row_zero_ready <= row_zero_lpd && half_good;
            else if (lpd_start && (sensor_row == 0 || sensor_row == 3))
                row_zero_ready <= 1'b0;
        end
    end

    // Count restarts from TRAIN
    integer restarts = 0;
    reg [2:0] state_last = 3'd0;

    always @(posedge clk) begin
        state_last <= state;
        if (state_last == TRAIN && state == RESTART)
            restarts <= restarts + 1;
    end

    // Run the trials
    integer passed = 0;
    integer failed = 0;
    integer trial;
    integer retry;
    integer frame_cycles;
    integer phase;
    integer step;
    integer restarts_before;
    integer detect_cycles;
    integer healthy_bound;
    integer retry_bound;
    integer worst [0:1];
    integer worst_restarts [0:1];
    integer within_two [0:1];
    reg [63:0] contact;
    reg [63:0] taken;

    initial begin
        if (!$value$plusargs("line=%d", line_cycles)) line_cycles = 100;
        if (!$value$plusargs("v_total=%d", v_total)) v_total = 1125;
        if (!$value$plusargs("v_active=%d", v_active)) v_active = 1080;
        if (!$value$plusargs("training=%d", training_cycles)) training_cycles = 1014;
        if (!$value$plusargs("trials=%d", trials)) trials = 32;
        lead_cycles = (line_cycles * 16 + 5) / 10;
        lpd_cycles = (line_cycles * 44 + 50) / 100;
        row_cycles = (line_cycles * 88 + 50) / 100;
        toggle_cycles = 11;
        frame_cycles = v_total * line_cycles;

        // Bounds of the specification's relock budget, with the clock detection and restart of
        // this model in place of 2.4 us and ten cycles for the registers on the way
        detect_cycles = 16 * toggle_cycles + 40;
        healthy_bound = detect_cycles + training_cycles + frame_cycles + lead_cycles + 10;
        retry_bound = healthy_bound + (64 + v_total - v_active) * line_cycles;
        $display("link_monitor_tb: %0d lines of %0d cycles, %0d active, training %0d cycles, %0d trials each",
                 v_total, line_cycles, v_active, training_cycles, trials);
        $display("link_monitor_tb: bounds %0d cycles (%.2f frames) with every pair, %0d (%.2f frames) after a retry",
                 healthy_bound, healthy_bound * 1.0 / frame_cycles, retry_bound, retry_bound * 1.0 / frame_cycles);

        repeat (20) @(posedge clk);
        reset = 1'b0;

        // first lock
        wait (link_live);

        // trial 0 to trials - 1 with every pair, then the same phases with a broken first training
        step = frame_cycles / trials;
        for (retry = 0; retry < 2; retry = retry + 1) begin
            worst[retry] = 0;
            worst_restarts[retry] = 0;
            within_two[retry] = 0;
            for (trial = 0; trial < trials; trial = trial + 1) begin
                // drop, and wait for the clock loss
                @(posedge clk);
                connected = 1'b0;
                wait (!clock_present);
                repeat (100) @(posedge clk);

                // reconnect at this trial's phase of the frame, moving 20.39 lines against the
                // 64-line retry from one trial to the next
                phase = (trial * step + trial * 2039 % (64 * line_cycles)) % frame_cycles;
                while ((read_row * line_cycles + column) != phase)
                    @(posedge clk);
                break_next = retry != 0;
                contact = cycle;
                restarts_before = restarts;
                connected = 1'b1;
                while (!link_live && cycle - contact < 64'd4 * frame_cycles + 64'd1000000)
                    @(posedge clk);
                taken = cycle - contact;

                if (taken > worst[retry])
                    worst[retry] = taken;
                if (restarts - restarts_before > worst_restarts[retry])
                    worst_restarts[retry] = restarts - restarts_before;
                if (taken <= 2 * frame_cycles)
                    within_two[retry] = within_two[retry] + 1;
                if (!link_live
                    || (retry == 0 && (taken > healthy_bound || taken > 2 * frame_cycles || restarts != restarts_before))
                    || (retry != 0 && (taken > retry_bound || restarts == restarts_before))) begin
                    failed = failed + 1;
                    $display("link_monitor_tb: MISS %0s at phase %0d (line %0d): live after %0d cycles (%.3f frames), %0d restarts",
                             retry ? "broken first training" : "every pair", phase, phase / line_cycles, taken,
                             taken * 1.0 / frame_cycles, restarts - restarts_before);
                end else begin
                    passed = passed + 1;
                end
            end
            $display("link_monitor_tb: %0s: worst %0d cycles (%.3f frames), at most %0d restarts, %0d of %0d within two frames",
                     retry ? "broken first training" : "every pair", worst[retry], worst[retry] * 1.0 / frame_cycles,
                     worst_restarts[retry], within_two[retry], trials);
        end
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end
endmodule

`default_nettype wire
