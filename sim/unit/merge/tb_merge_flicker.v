// hdr_merge testbench on LED-flicker scenes
`timescale 1ns / 1ps
`default_nettype none

module tb_merge_flicker;

    parameter FAIL_LIMIT      = 200;
    parameter LPD_WEIGHT_FILE = "";
    parameter SPD_WEIGHT_FILE = "";
    parameter NOISE_FILE      = "";
    parameter MOTION_FILE     = "";
    localparam LATENCY = 41;
    localparam DEPTH   = 256;

    localparam PIXEL        = 0;
    localparam IDLE         = 1;
    localparam RATIO        = 2;
    localparam LIMITS       = 3;
    localparam FLICKER_CTRL = 4;
    localparam CLEAR        = 5;
    localparam RESET        = 6;
    localparam TABLE        = 7;
    localparam CASE         = 8;
    localparam FRAME        = 9;
    localparam TILES        = 10;
    localparam WORD         = 11;

    `include "merge_harness.vh"

    integer passed;
    integer failed;
    integer cycle;
    integer frame;
    integer frame_passed;
    integer frame_failed;
    integer pulses;
    integer collisions;
    integer late_walks;
    reg [119:0] case_name;

    task fail;
        begin
            failed = failed + 1;
            frame_failed = frame_failed + 1;
        end
    endtask

    // Assert that no tile word is read in the cycle in which it is written, and that a tile row's
    // walk has ended when the next row's first site reaches the tile map
    // The walk may take its last tile in that cycle, because the site reads its word one cycle later.
    wire walk_ending = dut.tiles.walk_capture && dut.tiles.column_zero;

    always @(posedge clk) begin
        if (dut.tiles.read_enable && dut.tiles.write_enable && dut.tiles.address == dut.tiles.write_address) begin
            collisions = collisions + 1;
            fail;
            if (collisions <= 5)
                $display("merge-flicker: %0s frame %0d: tile word %0d read and written in one cycle",
                         case_name, frame, dut.tiles.address);
        end
        if (dut.tiles.walking && !walk_ending && dut.tiles.site_valid) begin
            late_walks = late_walks + 1;
            fail;
            if (late_walks <= 5)
                $display("merge-flicker: %0s frame %0d: walk still running when a site reaches the tile map",
                         case_name, frame);
        end
    end

    // Count the tiles that the walks leave active
    always @(posedge clk)
        if (flicker_tile_active)
            pulses = pulses + 1;

    // Expected pixels in flight: {select code, SPD alone, LPD alone, plane}, site and flags
    reg [28:0] want_plane [0:DEPTH-1];
    reg [4:0]  want_flags [0:DEPTH-1];
    reg [10:0] want_x     [0:DEPTH-1];
    reg [10:0] want_y     [0:DEPTH-1];
    integer    sent_cycle [0:DEPTH-1];

    // Check every output against the oldest pixel in flight
    always @(posedge clk) begin
        #1;
        cycle = cycle + 1;
        if (out_valid) begin
            if (head == tail) begin
                fail;
                if (failed <= 20)
                    $display("merge-flicker: %0s frame %0d: output %h with no pixel in flight", case_name, frame,
                             out_plane);
            end else begin
                if ({out_spd_alone, out_lpd_alone, out_plane} !== want_plane[head % DEPTH][25:0] ||
                    {out_gray, out_eof, out_sof, out_eol, out_sol} !== want_flags[head % DEPTH] ||
                    cycle - sent_cycle[head % DEPTH] != LATENCY) begin
                    fail;
                    if (failed <= 20)
                        $display("merge-flicker: %0s frame %0d site (%0d, %0d): plane %h SPD alone %b LPD alone %b flags %b after %0d cycles, model %h %b %b flags %b select %0d",
                                 case_name, frame, want_x[head % DEPTH], want_y[head % DEPTH], out_plane,
                                 out_spd_alone, out_lpd_alone, {out_gray, out_eof, out_sof, out_eol, out_sol},
                                 cycle - sent_cycle[head % DEPTH], want_plane[head % DEPTH][23:0],
                                 want_plane[head % DEPTH][25], want_plane[head % DEPTH][24],
                                 want_flags[head % DEPTH], want_plane[head % DEPTH][28:26]);
                end else begin
                    passed = passed + 1;
                    frame_passed = frame_passed + 1;
                end
                head = head + 1;
            end
        end
    end

    // Stimulus
    reg [127:0]  word;
    integer      bytes;
    integer      records;

    task end_frame;
        begin
            if (case_name != 0 && frame >= 0)
                $display("merge-flicker: %0s frame %0d: %0d passed, %0d failed", case_name, frame, frame_passed,
                         frame_failed);
            frame_passed = 0;
            frame_failed = 0;
        end
    endtask

    task finish;
        begin
            if (head != tail) begin
                $display("merge-flicker: %0d pixels never came out", tail - head);
                failed = failed + (tail - head);
            end
            if (passed == 0) begin
                $display("merge-flicker: no pixels checked");
                failed = failed + 1;
            end
            $display("merge-flicker: %0d records, %0d pixels dropped by reset, %0d read and write collisions, %0d late walks",
                     records, dropped, collisions, late_walks);
            $display("%0d passed, %0d failed", passed, failed);
            if (failed != 0)
                $fatal(1);
            $finish;
        end
    endtask

    initial begin
        head            = 0;
        tail            = 0;
        cycle           = 0;
        passed          = 0;
        failed          = 0;
        dropped         = 0;
        records         = 0;
        pulses          = 0;
        collisions      = 0;
        late_walks      = 0;
        frame           = -1;
        frame_passed    = 0;
        frame_failed    = 0;
        case_name       = 0;
        set_defaults;

        open_vectors("merge-flicker");

        reset = 1'b1;
        repeat (4) @(negedge clk);
        reset = 1'b0;

        bytes = $fread(word, file);
        while (bytes == 16) begin
            records = records + 1;
            case (word[127:120])
                PIXEL: begin
                    step;
                    {in_gray, in_eof, in_sof, in_eol, in_sol} = word[116:112];
                    in_valid     = 1'b1;
                    in_lpd_code  = word[111:100];
                    in_spd_code  = word[99:88];
                    in_lpd_black = word[87:76];
                    in_spd_black = word[75:64];
                    want_plane[tail % DEPTH] = {word[31:29], word[25:0]};
                    want_flags[tail % DEPTH] = word[116:112];
                    want_x[tail % DEPTH]     = word[42:32];
                    want_y[tail % DEPTH]     = word[53:43];
                    sent_cycle[tail % DEPTH] = cycle;
                    tail = tail + 1;
                end
                IDLE: begin
                    step;
                    idle_inputs;
                    repeat (word[31:0] - 1)
                        step;
                end
                RATIO, LIMITS: begin
                    step;
                    idle_inputs;
                    drain;
                    if (word[127:120] == RATIO) begin
                        {ratio_r, ratio_c, ratio_b} = word[111:64];
                        prefer_spd = word[0];
                    end else begin
                        {lpd_saturation_r, lpd_saturation_c, lpd_saturation_b} = word[99:64];
                        {spd_floor_r, spd_floor_c, spd_floor_b} = word[35:0];
                    end
                end
                FLICKER_CTRL: begin
                    step;
                    idle_inputs;
                    flicker_enable = word[0];
                    flicker_margin = word[15:8];
                    flicker_count  = word[24:16];
                end
                CLEAR: begin
                    step;
                    idle_inputs;
                    flicker_clear = 1'b1;
                    pulses = 0;
                end
                RESET: begin
                    hold_reset(word[31:0]);
                    pulses = 0;
                end
                TABLE:
                    write_table(word[115:112], word[111:100], word[35:0]);
                CASE: begin
                    end_frame;
                    case_name = word[119:0];
                    frame = -1;
                    $display("merge-flicker: case %0s", case_name);
                end
                FRAME: begin
                    end_frame;
                    frame = word[31:0];
                end
                TILES: begin
                    step;
                    idle_inputs;
                    drain;
                    if (pulses != word[10:0]) begin
                        fail;
                        $display("merge-flicker: %0s frame %0d: walks left %0d tiles active, model %0d", case_name,
                                 frame, pulses, word[10:0]);
                    end else
                        passed = passed + 1;
                    pulses = 0;
                end
                WORD: begin
                    if (dut.tiles.words[word[73:64]] !== word[17:0]) begin
                        fail;
                        if (frame_failed <= 5)
                            $display("merge-flicker: %0s frame %0d: tile word %0d is %h, model %h", case_name,
                                     frame, word[73:64], dut.tiles.words[word[73:64]], word[17:0]);
                    end else
                        passed = passed + 1;
                end
                default: begin
                    $display("merge-flicker: unknown command %0d in record %0d", word[127:120], records);
                    fail;
                end
            endcase
            if (failed >= FAIL_LIMIT) begin
                $display("merge-flicker: stopping after %0d failures", failed);
                end_frame;
                finish;
            end
            bytes = $fread(word, file);
        end
        if (bytes != 0 || !$feof(file)) begin
            $display("merge-flicker: %0d bytes of a partial record at the end of %0s", bytes, path);
            failed = failed + 1;
        end
        $fclose(file);

        step;
        idle_inputs;
        repeat (LATENCY + 8) step;
        end_frame;
        finish;
    end

endmodule

`default_nettype wire
