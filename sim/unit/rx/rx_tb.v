// lvds_rx testbench
`timescale 1ps / 1ps
`default_nettype none

module rx_tb;
    parameter integer UI_PS     = 1667;
    parameter integer CLOSE_PS  = 300;
    parameter integer TAP_PS    = 25;
    parameter integer JITTER_PS = 60;
    parameter integer MAX_WORDS = 200000;

    // rx SCLK carries four bits per lane, the core runs at 100 MHz
    reg rx_sclk = 1'b0;
    reg clk = 1'b0;
    always #(2 * UI_PS) rx_sclk = !rx_sclk;
    always #5000 clk = !clk;

    reg         rx_reset = 1'b1;
    reg         reset = 1'b1;
    reg  [11:0] rx_bits = 12'd0;
    wire [2:0]  delay_loadn;
    wire [2:0]  delay_move;
    wire [2:0]  delay_direction;
    wire [2:0]  delay_cflag;
    wire        clock_toggle;
    wire [35:0] fifo_data;
    wire        fifo_empty;
    reg         fifo_read = 1'b0;
    wire        rx_locked;
    wire [3:0]  rx_state;
    reg         relock = 1'b0;

    lvds_rx dut (
        .rx_sclk        (rx_sclk),
        .rx_reset       (rx_reset),
        .rx_bits        (rx_bits),
        .delay_loadn    (delay_loadn),
        .delay_move     (delay_move),
        .delay_direction(delay_direction),
        .delay_cflag    (delay_cflag),
        .clock_toggle   (clock_toggle),
        .clk            (clk),
        .reset          (reset),
        .fifo_data      (fifo_data),
        .fifo_empty     (fifo_empty),
        .fifo_read      (fifo_read),
        .rx_locked      (rx_locked),
        .rx_state       (rx_state),
        .relock         (relock)
    );

    // Case settings
    integer words = 0;
    integer skew [0:2];
    integer relock_at = -1;
    integer slip_at = -1;
    integer slip_lane = 0;
    integer core_reset_at = -1;
    integer rx_reset_at = -1;
    integer stall_at = -1;
    integer seed = 1;
    integer failures = 0;
    integer checks = 0;

    reg [11:0] lane0 [0:MAX_WORDS-1];
    reg [11:0] lane1 [0:MAX_WORDS-1];
    reg [11:0] lane2 [0:MAX_WORDS-1];

    // DELAYF model: 128 taps, DIRECTION 0 adds delay
    integer tap [0:2];
    integer extra [0:2];
    genvar g;
    generate
        for (g = 0; g < 3; g = g + 1) begin : gen_delay
            initial tap[g] = 0;
            always @(negedge delay_loadn[g])
                tap[g] = 0;
            always @(posedge delay_move[g])
                if (delay_loadn[g]) begin
                    if (!delay_direction[g] && tap[g] < 127)
                        tap[g] = tap[g] + 1;
                    else if (delay_direction[g] && tap[g] > 0)
                        tap[g] = tap[g] - 1;
                end
            assign delay_cflag[g] = delay_direction[g] ? tap[g] == 0 : tap[g] == 127;
        end
    endgenerate

    // Sent bit of one lane, idle outside the stream
    function stream_bit;
        input integer lane;
        input integer index;
        reg [11:0] word;
        begin
            if (index < 0 || index >= words * 12) begin
                stream_bit = index[0] == 1'b0;
            end else begin
                word = lane == 0 ? lane0[index / 12] : lane == 1 ? lane1[index / 12] : lane2[index / 12];
                stream_bit = word[11 - index % 12];
            end
        end
    endfunction

    // Sample every bit cell through the lane's delay with random jitter; near
    // an edge the bit is random
    integer cycle = 0;
    integer lane;
    integer slot;
    reg [63:0] position;
    integer bit_index;
    integer phase_ps;
    localparam integer BIAS = 4096;
    always @(posedge rx_sclk) begin
        cycle <= cycle + 1;
        for (lane = 0; lane < 3; lane = lane + 1)
            for (slot = 0; slot < 4; slot = slot + 1) begin
                position  = (4 * cycle + slot + BIAS) * UI_PS - skew[lane] - tap[lane] * TAP_PS
                          + $signed($random(seed)) % (JITTER_PS + 1);
                bit_index = position / UI_PS - BIAS - extra[lane];
                phase_ps  = position % UI_PS;
                if (phase_ps < CLOSE_PS || phase_ps >= UI_PS - CLOSE_PS)
                    rx_bits[4 * lane + 3 - slot] <= $random(seed);
                else
                    rx_bits[4 * lane + 3 - slot] <= stream_bit(lane, bit_index);
            end
        if (cycle == slip_at) begin
            extra[slip_lane] = extra[slip_lane] + 5;
            $display("rx_tb: cycle %0d, lane %0d slips by five bits", cycle, slip_lane);
        end
    end

    // Read every entry as soon as the FIFO shows one, with random stalls and
    // one long stall that overflows the FIFO
    integer log;
    integer entries = 0;
    reg     read_valid = 1'b0;
    always @(posedge clk) begin
        if (read_valid) begin
            $fwrite(log, "%09x\n", fifo_data);
            entries = entries + 1;
            if (entries % 2000 == 0)
                $display("rx_tb: cycle %0d, %0d entries read", cycle, entries);
        end
        if (reset && !fifo_empty) begin
            $display("rx_tb: MISS FIFO shows an entry during the core reset");
            failures = failures + 1;
        end
        read_valid <= fifo_read && !fifo_empty;
        fifo_read  <= ($random(seed) & 7) != 0 && !(stall_at >= 0 && cycle >= stall_at && cycle < stall_at + 6000);
    end

    // Report state changes
    reg [3:0] last_state = 4'd0;
    always @(posedge clk)
        if (rx_state != last_state) begin
            $display("rx_tb: cycle %0d, rx_state %0d, taps %0d %0d %0d", cycle, rx_state, tap[0], tap[1], tap[2]);
            last_state <= rx_state;
        end

    reg last_locked = 1'b0;
    always @(posedge clk)
        if (rx_locked != last_locked) begin
            $display("rx_tb: cycle %0d, rx_locked %0d", cycle, rx_locked);
            last_locked <= rx_locked;
        end

    // Count clock-present toggles
    integer toggles = 0;
    reg     toggle_last = 1'b0;
    always @(posedge clk) begin
        toggle_last <= clock_toggle;
        if (toggle_last != clock_toggle)
            toggles = toggles + 1;
    end

    // Check that a trained lane samples near the centre of its eye, which
    // leaves 533 ps on either side
    task check_eye;
        integer margin;
        begin
            for (lane = 0; lane < 3; lane = lane + 1) begin
                phase_ps = ((BIAS * UI_PS - skew[lane] - tap[lane] * TAP_PS) % UI_PS);
                margin = phase_ps - CLOSE_PS;
                if (UI_PS - CLOSE_PS - phase_ps < margin)
                    margin = UI_PS - CLOSE_PS - phase_ps;
                checks = checks + 1;
                if (margin < 400) begin
                    failures = failures + 1;
                    $display("CHECK FAIL lane %0d tap %0d eye margin %0d ps", lane, tap[lane], margin);
                end else begin
                    $display("CHECK PASS lane %0d tap %0d eye margin %0d ps", lane, tap[lane], margin);
                end
            end
        end
    endtask

    always @(posedge clk)
        if (rx_state == 4'd3 && last_state != 4'd3 && last_state != 4'd4)
            check_eye;

    // Events in mid-traffic
    always @(posedge clk) begin
        relock <= cycle >= relock_at && cycle < relock_at + 2 && relock_at >= 0;
        if (relock_at >= 0 && cycle == relock_at)
            $display("rx_tb: cycle %0d, relock request", cycle);
    end

    always @(posedge clk)
        if (core_reset_at >= 0 && cycle >= core_reset_at && cycle < core_reset_at + 24)
            reset <= 1'b1;
        else if (cycle > 40)
            reset <= 1'b0;

    always @(posedge rx_sclk)
        if (rx_reset_at >= 0 && cycle >= rx_reset_at && cycle < rx_reset_at + 20)
            rx_reset <= 1'b1;
        else if (cycle > 20)
            rx_reset <= 1'b0;

    // Compare the registers that stand in for a decode with the decode
    // itself on every rx cycle
    integer    register_checks = 0;
    integer    register_misses = 0;
    reg        sampled = 1'b0;
    reg  [2:0] head_valid = 3'b000;
    reg  [2:0] head_stale = 3'b000;
    reg  [7:0] count_last;
    integer    judged;
    reg  [2:0] steady = 3'b000;
    reg  [2:0] idle_first = 3'b000;

    function [3:0] first_nibble;
        input integer index;
        first_nibble = index == 0 ? dut.train.gen_lane[0].first
                     : index == 1 ? dut.train.gen_lane[1].first : dut.train.gen_lane[2].first;
    endfunction

    always @(*)
        case (dut.train.state)
            4'd1:              count_last = 8'd3 + {2'b00, dut.train.SETTLE_LAST};
            4'd2, 4'd5, 4'd12: count_last = {2'b00, dut.train.SAMPLE_LAST};
            4'd3:              count_last = dut.train.SEEK_LAST;
            4'd4, 4'd11:       count_last = {2'b00, dut.train.SETTLE_LAST};
            4'd7:              count_last = {2'b00, dut.train.MOVE_LAST};
            4'd8:              count_last = 8'd2;
            default:           count_last = 8'd3;
        endcase

    task register_miss;
        input [8*48-1:0] text;
        begin
            if (register_misses < 10)
                $display("rx_tb: MISS cycle %0d, %0s", cycle, text);
            register_misses = register_misses + 1;
        end
    endtask

    always @(posedge rx_sclk) begin
        head_valid <= {dut.decode.gen_lane[2].write_pointer != dut.decode.gen_lane[2].read_pointer,
                       dut.decode.gen_lane[1].write_pointer != dut.decode.gen_lane[1].read_pointer,
                       dut.decode.gen_lane[0].write_pointer != dut.decode.gen_lane[0].read_pointer}
                    & ~{3{dut.decode.clear}};
        head_stale <= dut.decode.pop;
        for (judged = 0; judged < 3; judged = judged + 1)
            if (dut.train.sample_first) begin
                steady[judged]     <= 1'b1;
                idle_first[judged] <= dut.bits[4*judged +: 4] == 4'b1010 || dut.bits[4*judged +: 4] == 4'b0101;
            end else if (dut.train.sampling && dut.bits[4*judged +: 4] != first_nibble(judged)) begin
                steady[judged] <= 1'b0;
            end
        if (dut.train.sample_first)
            sampled <= 1'b1;

        if (cycle > 30) begin
            register_checks = register_checks + 1;
            if (dut.train.count_zero != (dut.train.count == 8'd0))
                register_miss("count_zero");
            if (dut.train.count_low != (dut.train.count < 8'd2))
                register_miss("count_low");
            if (dut.train.state != 4'd0 && dut.train.state != 4'd6
                && dut.train.count_end != (dut.train.count == count_last))
                register_miss("count_end");
            if (sampled && dut.train.lane_good != (steady & idle_first))
                register_miss("lane_good");
            if (dut.train.state == 4'd7 && dut.train.last_point != (dut.train.step >= dut.train.LAST_POINT))
                register_miss("last_point");
            if (dut.train.state == 4'd10 && dut.train.count_end && dut.train.last_tap != (dut.train.step == dut.train.LAST_TAP))
                register_miss("last_tap");
            if (dut.train.state == 4'd3 && dut.train.seek_at_end != (dut.train.seek_tap >= dut.train.LAST_SEEK))
                register_miss("seek_at_end");
            if ((dut.train.state == 4'd6 || (dut.train.state == 4'd12 && dut.train.count_end))
                && dut.train.retry_end != (dut.train.retries == dut.train.RETRY_LAST))
                register_miss("retry_end");
            if (dut.decode.present != (head_valid & ~head_stale))
                register_miss("head_present");
            if (dut.decode_clear != (dut.reset_sequence || dut.hunt))
                register_miss("decode_clear");
            if ((dut.reset_sequence || !dut.aligning) && !dut.reset_align)
                register_miss("reset_align");
            if (dut.fifo.write_blocked != (dut.fifo.write_request || dut.fifo.write_ack))
                register_miss("write_blocked");
        end
    end

    reg [8*256-1:0] folder;
    integer skew_0;
    integer skew_1;
    integer skew_2;
    initial begin
        extra[0] = 0;
        extra[1] = 0;
        extra[2] = 0;
        if (!$value$plusargs("case=%s", folder))
            $fatal(1, "rx_tb: +case=<folder> is missing");
        if (!$value$plusargs("words=%d", words) || !$value$plusargs("skew0=%d", skew_0)
            || !$value$plusargs("skew1=%d", skew_1) || !$value$plusargs("skew2=%d", skew_2))
            $fatal(1, "rx_tb: the case plusargs are missing");
        skew[0] = skew_0;
        skew[1] = skew_1;
        skew[2] = skew_2;
        if (words > MAX_WORDS)
            $fatal(1, "rx_tb: %0d words exceed MAX_WORDS", words);
        if ($value$plusargs("relock_at=%d", relock_at)) ;
        if ($value$plusargs("slip_at=%d", slip_at)) ;
        if ($value$plusargs("slip_lane=%d", slip_lane)) ;
        if ($value$plusargs("core_reset_at=%d", core_reset_at)) ;
        if ($value$plusargs("rx_reset_at=%d", rx_reset_at)) ;
        if ($value$plusargs("stall_at=%d", stall_at)) ;
        if ($value$plusargs("seed=%d", seed)) ;
        $readmemh({folder, "/lane0.hex"}, lane0, 0, words - 1);
        $readmemh({folder, "/lane1.hex"}, lane1, 0, words - 1);
        $readmemh({folder, "/lane2.hex"}, lane2, 0, words - 1);
        log = $fopen({folder, "/received.hex"}, "w");
        $display("rx_tb: %0d words per lane, lane skew %0d %0d %0d ps", words, skew[0], skew[1], skew[2]);

        wait (cycle == words * 3 + 400);
        checks = checks + 1;
        if (toggles < cycle / 16 - 8 || toggles > cycle / 16 + 8) begin
            failures = failures + 1;
            $display("CHECK FAIL clock toggle edges %0d over %0d cycles", toggles, cycle);
        end else begin
            $display("CHECK PASS clock toggle edges %0d over %0d cycles", toggles, cycle);
        end
        checks = checks + 1;
        if (!rx_locked) begin
            failures = failures + 1;
            $display("CHECK FAIL receiver not locked at the end");
        end else begin
            $display("CHECK PASS receiver locked at the end");
        end
        $fclose(log);
        checks = checks + 1;
        if (register_misses != 0) begin
            failures = failures + 1;
            $display("CHECK FAIL %0d of %0d register comparisons missed", register_misses, register_checks);
        end else begin
            $display("CHECK PASS %0d register comparisons", register_checks);
        end
        $display("rx_tb: %0d entries read, %0d bench checks, %0d failed", entries, checks, failures);
        $finish;
    end
endmodule

`default_nettype wire
