// flicker_tiles directed test
`timescale 1ns / 1ps
`default_nettype none

module tb_flicker_tiles;

    parameter WIDTH  = 132;
    parameter HEIGHT = 136;
    parameter GAP    = 9;
    parameter FRAMES = 12;
    localparam COLUMNS = (WIDTH + 63) / 64;
    localparam ROWS    = (HEIGHT + 63) / 64;
    localparam COUNT   = 40;

    reg clk;
    initial clk = 1'b0;
    always #5 clk = ~clk;

    reg        reset;
    reg        enable;
    reg        clear;
    reg [8:0]  count;
    reg        site_valid;
    reg        site_sol;
    reg        site_eol;
    reg        site_sof;
    reg        site_eof;
    reg        site_gray;
    reg        site_at_margin;
    reg        site_dark_sign;
    wire       site_flicker;

    flicker_tiles dut (
        .clk            (clk),
        .reset          (reset),
        .enable         (enable),
        .count          (count),
        .keep_count     (count[8:1] == 8'd0 ? {7'd0, count[0]} : count[8:1]),
        .clear          (clear),
        .site_valid     (site_valid),
        .site_sol       (site_sol),
        .site_eol       (site_eol),
        .site_sof       (site_sof),
        .site_eof       (site_eof),
        .site_gray      (site_gray),
        .site_at_margin (site_at_margin),
        .site_dark_sign (site_dark_sign),
        .site_flicker   (site_flicker)
    );

    integer passed;
    integer failed;
    integer collisions;

    // Assert that no address is read in the cycle in which it is written
    always @(posedge clk)
        if (dut.read_enable && dut.write_enable && dut.address == dut.write_address) begin
            collisions = collisions + 1;
            if (collisions <= 5)
                $display("flicker: address %0d read and written in one cycle at %0t", dut.address, $time);
        end

    // Expect the decision three cycles after the site
    reg [2:0] expected;
    always @(posedge clk) begin
        #1;
        if (site_flicker !== expected[2]) begin
            failed = failed + 1;
            if (failed <= 10)
                $display("flicker: decision %b, model %b at %0t", site_flicker, expected[2], $time);
        end else if (expected[2])
            passed = passed + 1;
    end

    // Reference tile map: {ACTIVE, HISTORY, COUNT}
    reg [17:0] model [0:1023];
    reg        model_counting;
    integer    index;

    function recurrence(input [7:0] history);
        integer high, middle, low;
        begin
            recurrence = 1'b0;
            for (high = 2; high < 8; high = high + 1)
                for (middle = 1; middle < high; middle = middle + 1)
                    for (low = 0; low < middle; low = low + 1)
                        if (history[high] && !history[middle] && history[low])
                            recurrence = 1'b1;
        end
    endfunction

    task model_walk(input integer tile_row);
        integer column;
        reg [7:0] history;
        reg       active;
        begin
            for (column = 0; column < COLUMNS; column = column + 1) begin
                history = {model[tile_row * 32 + column][15:9],
                           model[tile_row * 32 + column][8:0] >= count
                           || (model[tile_row * 32 + column][9]
                               && model[tile_row * 32 + column][8:0] >= (count / 2 > 1 ? count / 2 : 9'd1))};
                active  = recurrence(history) ? 1'b1 : (history == 8'd0 ? 1'b0 : model[tile_row * 32 + column][17]);
                model[tile_row * 32 + column] = {active, history, 9'd0};
            end
        end
    endtask

    task model_clear;
        begin
            for (index = 0; index < 1024; index = index + 1)
                model[index] = 18'd0;
        end
    endtask

    // Make every fourth site of a lit tile dark and every 197th of the others, or none of the others
    // in the COUNT 1 phase, which starts at frame count_one_start
    integer count_one_start;

    function lit(input integer frame, input integer tile);
        begin
            if (frame >= count_one_start)
                lit = tile % 2 == 0 ? frame - count_one_start == 0 || frame - count_one_start == 2
                                    : frame - count_one_start == 4 || frame - count_one_start == 6;
            else
            case (tile % 9)
                0: lit = frame == 0 || frame == 2;
                1: lit = frame >= 1 && frame <= 5;
                2: lit = frame % 3 == 0;
                3: lit = 1'b0;
                4: lit = frame == 4 || frame == 6 || frame == 7;
                5: lit = frame % 2 == 1;
                6: lit = frame == 0 || frame == 7;
                7: lit = frame >= 2;
                default: lit = frame == 1 || frame == 4 || frame == 8;
            endcase
        end
    endfunction

    task idle(input integer cycles);
        integer cycle;
        begin
            for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
                @(negedge clk);
                {site_valid, site_sol, site_eol, site_sof, site_eof} = 5'd0;
                site_gray      = 1'($random);
                site_at_margin = 1'($random);
                site_dark_sign = 1'($random);
                expected       = {expected[1:0], 1'b0};
            end
        end
    endtask

    // Send one frame and its two flush rows, with a one-cycle clear or reset before row
    // clear_row unless it is negative
    task send_frame(input integer frame, input integer clear_row, input reset_instead);
        integer x, y, tile;
        reg     dark;
        reg     counted;
        begin
            counted = model_counting;
            for (y = 0; y < HEIGHT + 2; y = y + 1) begin
                if (y == clear_row) begin
                    @(negedge clk);
                    clear    = ~reset_instead;
                    reset    = reset_instead;
                    expected = {expected[1:0], 1'b0};
                    @(negedge clk);
                    clear    = 1'b0;
                    reset    = 1'b0;
                    expected = {expected[1:0], 1'b0};
                    counted  = 1'b0;
                    model_clear;
                end
                site_gray = y < HEIGHT && (y % 17 == 5);
                for (x = 0; x < WIDTH; x = x + 1) begin
                    @(negedge clk);
                    tile = (y / 64) * 32 + x / 64;
                    site_valid     = 1'b1;
                    site_sol       = x == 0;
                    site_eol       = x == WIDTH - 1;
                    site_sof       = x == 0 && y == 0;
                    site_eof       = x == WIDTH - 1 && y == HEIGHT - 1;
                    site_at_margin = 1'($random);
                    site_dark_sign = 1'b0;
                    if (y < HEIGHT && (lit(frame, (y / 64) * COLUMNS + x / 64) ? (x + 3 * y + frame) % 4 == 0
                                       : frame < count_one_start && (x + 3 * y + frame) % 197 == 0)) begin
                        site_at_margin = 1'b1;
                        site_dark_sign = 1'b1;
                    end
                    dark = site_at_margin & site_dark_sign & ~site_gray;
                    if (y < HEIGHT && counted) begin
                        expected = {expected[1:0], site_at_margin & model[tile][17]};
                        if (dark && model[tile][8:0] != 9'd511)
                            model[tile][8:0] = model[tile][8:0] + 9'd1;
                    end else
                        expected = {expected[1:0], 1'b0};
                end
                if (y < HEIGHT && counted && (y % 64 == 63 || y == HEIGHT - 1))
                    model_walk(y / 64);
                idle(GAP);
            end
            idle(200);
            compare_words(frame);
        end
    endtask

    task compare_words(input integer frame);
        integer wrong;
        begin
            wrong = 0;
            for (index = 0; index < 1024; index = index + 1)
                if (dut.words[index] !== model[index]) begin
                    wrong = wrong + 1;
                    if (wrong <= 5)
                        $display("flicker: frame %0d word %0d is %h, model %h", frame, index,
                                 dut.words[index], model[index]);
                end
            if (wrong != 0)
                failed = failed + 1;
            else
                passed = passed + 1;
            $display("flicker: frame %0d, %0d active tiles in the model, %0d words differ", frame,
                     active_count(0), wrong);
        end
    endtask

    function integer active_count(input integer unused);
        integer tile;
        begin
            active_count = 0 * unused;
            for (tile = 0; tile < 1024; tile = tile + 1)
                active_count = active_count + model[tile][17];
        end
    endfunction

    integer frame;

    initial begin
        passed         = 0;
        failed         = 0;
        collisions     = 0;
        expected       = 3'd0;
        count          = COUNT;
        count_one_start = FRAMES + 11;
        enable         = 1'b1;
        clear          = 1'b0;
        reset          = 1'b1;
        model_counting = 1'b1;
        {site_valid, site_sol, site_eol, site_sof, site_eof, site_gray} = 6'd0;
        site_at_margin = 1'b0;
        site_dark_sign = 1'b0;
        model_clear;
        $display("flicker: %0d x %0d sites, %0d x %0d tiles, %0d idle cycles after every row",
                 WIDTH, HEIGHT, COLUMNS, ROWS, GAP);

        // Let the clear after reset finish
        repeat (4) @(negedge clk);
        reset = 1'b0;
        idle(1100);

        // Count and walk
        for (frame = 0; frame < FRAMES; frame = frame + 1)
            send_frame(frame, -1, 1'b0);

        // Clear in mid-frame, after which the frame adds nothing and the map is zero
        send_frame(FRAMES, HEIGHT / 2, 1'b0);
        idle(1100);
        compare_words(FRAMES);
        model_counting = 1'b1;
        for (frame = FRAMES + 1; frame < FRAMES + 4; frame = frame + 1)
            send_frame(frame, -1, 1'b0);

        // Switch the mode off for a frame, then on with the next sof inside the clear
        enable         = 1'b0;
        model_counting = 1'b0;
        send_frame(FRAMES + 4, -1, 1'b0);
        enable = 1'b1;
        model_clear;
        idle(20);
        send_frame(FRAMES + 5, -1, 1'b0);
        idle(1100);
        model_counting = 1'b1;
        for (frame = FRAMES + 6; frame < FRAMES + 9; frame = frame + 1)
            send_frame(frame, -1, 1'b0);

        // Reset in mid-frame clears the map too, and the next site comes in the first cycle after
        send_frame(FRAMES + 9, HEIGHT / 3, 1'b1);
        idle(1100);
        compare_words(FRAMES + 9);
        model_counting = 1'b1;
        send_frame(FRAMES + 10, -1, 1'b0);

        // Activate the even tiles at COUNT, then write COUNT 1 with them active and leave them without a
        // dark site. The odd tiles, inactive at the write, see two dark frames with a clear one between.
        // Each tile must clear eight walks after its last dark frame, so none is active at the end.
        for (frame = count_one_start; frame < count_one_start + 3; frame = frame + 1)
            send_frame(frame, -1, 1'b0);
        $display("flicker: COUNT 1 written with %0d active tiles in the model", active_count(0));
        if (active_count(0) == 0)
            failed = failed + 1;
        count = 9'd1;
        for (frame = count_one_start + 3; frame < count_one_start + 15; frame = frame + 1) begin
            send_frame(frame, -1, 1'b0);
            if (frame == count_one_start + 10 || frame == count_one_start + 14)
                $display("flicker: COUNT 1 walk %0d, %0d active tiles in the model", frame - count_one_start,
                         active_count(0));
        end
        if (active_count(0) != 0)
            failed = failed + 1;

        if (collisions != 0)
            failed = failed + collisions;
        $display("flicker: %0d read and write collisions", collisions);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1);
        $finish;
    end

endmodule

`default_nettype wire
