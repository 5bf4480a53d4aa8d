// hdr_merge flicker select test
`timescale 1ns / 1ps
`default_nettype none

module tb_flicker_merge #(
    parameter MARGIN     = 0,
    parameter NOISE_FILE = ""
);

    localparam WIDTH   = 132;
    localparam HEIGHT  = 70;
    localparam GAP     = 10;
    localparam LATENCY = 41;
    localparam DEPTH   = 256;

    // Codes and differences of each margin. Above 0 the SPD code takes entry 3 of the default noise
    // table (T of 1,887), the lit sites stand 500 codes from PL, and the rows from 64 on are quiet.
    // At margin 0 the noise table is left empty, so every index is 0.
    localparam [11:0] CODE  = MARGIN == 0 ? 12'd1000 : 12'd48;
    localparam [11:0] FLOOR = MARGIN == 0 ? 12'd72 : 12'd16;
    localparam [11:0] LIT   = MARGIN == 0 ? 12'd10 : 12'd500;

    reg clk;
    initial clk = 1'b0;
    always #5 clk = ~clk;

    reg        reset;
    reg        in_valid;
    reg        in_sol;
    reg        in_eol;
    reg        in_sof;
    reg        in_eof;
    reg [11:0] in_lpd_black;
    reg [11:0] in_spd_black;
    wire       out_valid;
    wire       out_spd_alone;
    wire [23:0] out_plane;
    /* verilator lint_off UNUSEDSIGNAL */
    wire       out_sol, out_eol, out_sof, out_eof, out_gray, out_lpd_alone;
    wire        tile_active;
    /* verilator lint_on UNUSEDSIGNAL */

    // Codes sit between the SPD floor and the LPD saturation, so that only the flicker select
    // gives PS alone
    hdr_merge #(.NOISE_FILE(NOISE_FILE)) dut (
        .clk              (clk),
        .reset            (reset),
        .in_valid         (in_valid),
        .in_sol           (in_sol),
        .in_eol           (in_eol),
        .in_sof           (in_sof),
        .in_eof           (in_eof),
        .in_gray          (1'b0),
        .in_lpd_code      (CODE),
        .in_spd_code      (CODE),
        .in_lpd_black     (in_lpd_black),
        .in_spd_black     (in_spd_black),
        .ratio_r          (16'h0100),
        .ratio_c          (16'h0100),
        .ratio_b          (16'h0100),
        .lpd_saturation_r (12'd4000),
        .lpd_saturation_c (12'd4000),
        .lpd_saturation_b (12'd4000),
        .spd_floor_r      (FLOOR),
        .spd_floor_c      (FLOOR),
        .spd_floor_b      (FLOOR),
        .prefer_spd       (1'b0),
        .flicker_enable   (1'b1),
        .flicker_margin   (MARGIN[7:0]),
        .flicker_count    (9'd100),
        .flicker_keep     (8'd50),
        .flicker_clear    (1'b0),
        .flicker_tile_active  (tile_active),
        .table_clk        (1'b0),
        .table_write      (1'b0),
        .table_id         (4'd0),
        .table_address    (12'd0),
        .table_data       (36'd0),
        .out_valid        (out_valid),
        .out_sol          (out_sol),
        .out_eol          (out_eol),
        .out_sof          (out_sof),
        .out_eof          (out_eof),
        .out_gray         (out_gray),
        .out_plane        (out_plane),
        .out_spd_alone    (out_spd_alone),
        .out_lpd_alone    (out_lpd_alone)
    );

    // Expected select and PS of the pixels in flight
    reg     want_alone [0:DEPTH-1];
    reg [23:0] want_ps [0:DEPTH-1];
    integer head;
    integer tail;
    integer passed;
    integer failed;
    integer selected;

    always @(posedge clk) begin
        #1;
        if (out_valid) begin
            if (head == tail) begin
                failed = failed + 1;
                $display("flicker-merge: output with no pixel in flight");
            end else begin
                if (out_spd_alone !== want_alone[head % DEPTH] ||
                    (want_alone[head % DEPTH] && out_plane !== want_ps[head % DEPTH])) begin
                    failed = failed + 1;
                    if (failed <= 10)
                        $display("flicker-merge: pixel %0d gave PS alone %b plane %h, expected %b %h",
                                 head, out_spd_alone, out_plane, want_alone[head % DEPTH],
                                 want_ps[head % DEPTH]);
                end else
                    passed = passed + 1;
                selected = selected + {31'd0, out_spd_alone};
                head = head + 1;
            end
        end
    end

    // Frames 0 and 2 have PS above PL in tile (1, 0), and PS sits one code below PL everywhere
    // else, so the tile is active in frame 3. In the same frames tile (2, 0) has PS above PL in
    // every other column pair, whose neighbours x - 2 and x + 2 have PS below PL, so none of its
    // sites is dark and the tile stays clear.
    // Above margin 0 the lit sites of frame 3 have PL far above PS, which selects PS alone as well,
    // and the rows from 64 on have PS one code above PL in frames 0, 2 and 3. That difference is
    // within the noise allowance, so the index of those sites is 0, below the margin, and tiles
    // (0, 1) and (1, 1) must stay clear.
    task send_frame(input integer frame);
        integer x, y;
        reg     lit;
        reg     striped;
        reg     quiet;
        begin
            for (y = 0; y < HEIGHT + 2; y = y + 1) begin
                for (x = 0; x < WIDTH; x = x + 1) begin
                    @(negedge clk);
                    lit          = y < 64 && x >= 64 && x < 128;
                    striped      = y < 64 && x >= 128 && x % 4 < 2;
                    lit          = lit || striped;
                    quiet        = MARGIN != 0 && y >= 64 && frame != 1;
                    in_valid     = 1'b1;
                    in_sol       = x == 0;
                    in_eol       = x == WIDTH - 1;
                    in_sof       = x == 0 && y == 0;
                    in_eof       = x == WIDTH - 1 && y == HEIGHT - 1;
                    in_lpd_black = 12'd500 + x[11:0] % 12'd7;
                    in_spd_black = in_lpd_black + ((frame == 0 || frame == 2) && lit ? LIT : 12'hfff);
                    if (MARGIN != 0 && frame == 3 && lit)
                        in_spd_black = in_lpd_black - LIT;
                    if (quiet)
                        in_spd_black = in_lpd_black + 12'd1;
                    want_alone[tail % DEPTH] = frame == 3 && lit && !striped;
                    want_ps[tail % DEPTH]    = {8'd0, in_spd_black, 4'd0};
                    tail = tail + 1;
                end
                @(negedge clk);
                {in_valid, in_sol, in_eol, in_sof, in_eof} = 5'd0;
                repeat (GAP - 1) @(negedge clk);
            end
            repeat (100) @(negedge clk);
            $display("flicker-merge: frame %0d sent, %0d PS alone so far", frame, selected);
        end
    endtask

    integer frame;

    initial begin
        head     = 0;
        tail     = 0;
        passed   = 0;
        failed   = 0;
        selected = 0;
        {in_valid, in_sol, in_eol, in_sof, in_eof} = 5'd0;
        in_lpd_black = 12'd0;
        in_spd_black = 12'd0;
        reset = 1'b1;
        repeat (4) @(negedge clk);
        reset = 1'b0;
        repeat (1100) @(negedge clk);

        for (frame = 0; frame < 4; frame = frame + 1)
            send_frame(frame);
        repeat (LATENCY + 8) @(negedge clk);

        if (head != tail) begin
            $display("flicker-merge: %0d pixels never came out", tail - head);
            failed = failed + 1;
        end
        if (selected != 64 * 64) begin
            $display("flicker-merge: %0d sites took PS alone, 4096 expected", selected);
            failed = failed + 1;
        end
        if (dut.tiles.words[1] !== {1'b1, 8'b00001010, 9'd0}) begin
            $display("flicker-merge: tile (1, 0) word %h", dut.tiles.words[1]);
            failed = failed + 1;
        end
        if (dut.tiles.words[2] !== 18'd0) begin
            $display("flicker-merge: tile (2, 0) word %h, striped sites counted as dark", dut.tiles.words[2]);
            failed = failed + 1;
        end
        if (MARGIN != 0 && (dut.tiles.words[32] !== 18'd0 || dut.tiles.words[33] !== 18'd0)) begin
            $display("flicker-merge: tile (0, 1) word %h, tile (1, 1) word %h, quiet sites counted as dark at margin %0d",
                     dut.tiles.words[32], dut.tiles.words[33], MARGIN);
            failed = failed + 1;
        end
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1);
        $finish;
    end

endmodule

`default_nettype wire
