// hdr_merge testbench harness

    // Clocks: core at 100 MHz, table port at 50 MHz with its own phase
    reg clk;
    reg table_clk;
    initial begin
        clk = 1'b0;
        table_clk = 1'b0;
    end
    always #5 clk = ~clk;
    always begin
        #3;
        forever #10 table_clk = ~table_clk;
    end

    reg        reset;
    reg        in_valid;
    reg        in_sol;
    reg        in_eol;
    reg        in_sof;
    reg        in_eof;
    reg        in_gray;
    reg [11:0] in_lpd_code;
    reg [11:0] in_spd_code;
    reg [11:0] in_lpd_black;
    reg [11:0] in_spd_black;
    reg [15:0] ratio_r;
    reg [15:0] ratio_c;
    reg [15:0] ratio_b;
    reg [11:0] lpd_saturation_r;
    reg [11:0] lpd_saturation_c;
    reg [11:0] lpd_saturation_b;
    reg [11:0] spd_floor_r;
    reg [11:0] spd_floor_c;
    reg [11:0] spd_floor_b;
    reg        prefer_spd;
    reg        flicker_enable;
    reg [7:0]  flicker_margin;
    reg [8:0]  flicker_count;
    reg        flicker_clear;
    wire       flicker_tile_active;
    reg        table_write;
    reg [3:0]  table_id;
    reg [11:0] table_address;
    reg [35:0] table_data;
    wire       out_valid;
    wire       out_sol;
    wire       out_eol;
    wire       out_sof;
    wire       out_eof;
    wire       out_gray;
    wire       out_spd_alone;
    wire       out_lpd_alone;
    wire [23:0] out_plane;

    hdr_merge #(
        .LPD_WEIGHT_FILE (LPD_WEIGHT_FILE),
        .SPD_WEIGHT_FILE (SPD_WEIGHT_FILE),
        .NOISE_FILE      (NOISE_FILE),
        .MOTION_FILE     (MOTION_FILE)
    ) dut (
        .clk                 (clk),
        .reset               (reset),
        .in_valid            (in_valid),
        .in_sol              (in_sol),
        .in_eol              (in_eol),
        .in_sof              (in_sof),
        .in_eof              (in_eof),
        .in_gray             (in_gray),
        .in_lpd_code         (in_lpd_code),
        .in_spd_code         (in_spd_code),
        .in_lpd_black        (in_lpd_black),
        .in_spd_black        (in_spd_black),
        .ratio_r             (ratio_r),
        .ratio_c             (ratio_c),
        .ratio_b             (ratio_b),
        .lpd_saturation_r    (lpd_saturation_r),
        .lpd_saturation_c    (lpd_saturation_c),
        .lpd_saturation_b    (lpd_saturation_b),
        .spd_floor_r         (spd_floor_r),
        .spd_floor_c         (spd_floor_c),
        .spd_floor_b         (spd_floor_b),
        .prefer_spd          (prefer_spd),
        .flicker_enable      (flicker_enable),
        .flicker_margin      (flicker_margin),
        .flicker_count       (flicker_count),
        .flicker_keep        (flicker_count[8:1] == 8'd0 ? {7'd0, flicker_count[0]} : flicker_count[8:1]),
        .flicker_clear       (flicker_clear),
        .flicker_tile_active (flicker_tile_active),
        .table_clk           (table_clk),
        .table_write         (table_write),
        .table_id            (table_id),
        .table_address       (table_address),
        .table_data          (table_data),
        .out_valid           (out_valid),
        .out_sol             (out_sol),
        .out_eol             (out_eol),
        .out_sof             (out_sof),
        .out_eof             (out_eof),
        .out_gray            (out_gray),
        .out_plane           (out_plane),
        .out_spd_alone       (out_spd_alone),
        .out_lpd_alone       (out_lpd_alone)
    );

    // Pixels in flight, oldest at head
    integer head;
    integer tail;

    // Start with no table write, the mode off and the release 1.0 defaults
    task set_defaults;
        begin
            release_pending = 1'b0;
            table_write     = 1'b0;
            table_id        = 4'd0;
            table_address   = 12'd0;
            table_data      = 36'd0;
            flicker_enable  = 1'b0;
            flicker_margin  = 8'd16;
            flicker_count   = 9'd16;
            flicker_clear   = 1'b0;
            {ratio_r, ratio_c, ratio_b} = {3{16'h4000}};
            {lpd_saturation_r, lpd_saturation_c, lpd_saturation_b} = {3{12'd4000}};
            {spd_floor_r, spd_floor_c, spd_floor_b} = {3{12'd72}};
            prefer_spd = 1'b0;
            idle_inputs;
        end
    endtask

    // Open the file that +vectors names
    reg [1023:0] path;
    integer      file;
    task open_vectors(input [127:0] name);
        begin
            if (!$value$plusargs("vectors=%s", path)) begin
                $display("%0s: no +vectors file given", name);
                $fatal(1);
            end
            file = $fopen(path, "rb");
            if (file == 0) begin
                $display("%0s: cannot open %0s", name, path);
                $fatal(1);
            end
            $display("%0s: vectors from %0s", name, path);
        end
    endtask

    task idle_inputs;
        begin
            in_valid     = 1'b0;
            in_sol       = $random;
            in_eol       = $random;
            in_sof       = $random;
            in_eof       = $random;
            in_gray      = $random;
            in_lpd_code  = $random;
            in_spd_code  = $random;
            in_lpd_black = $random;
            in_spd_black = $random;
        end
    endtask

    // Advance one cycle, ending a pending reset so that the next pixel meets the first free cycle
    reg release_pending;
    task step;
        begin
            @(negedge clk);
            flicker_clear = 1'b0;
            if (release_pending) begin
                reset = 1'b0;
                release_pending = 1'b0;
            end
        end
    endtask

    task drain;
        begin
            while (head != tail)
                step;
            repeat (4) step;
        end
    endtask

    // Hold reset for a number of cycles while pixels are offered, dropping those in flight
    integer dropped;
    task hold_reset(input integer cycles);
        begin
            step;
            reset = 1'b1;
            dropped = dropped + (tail - head);
            head = tail;
            idle_inputs;
            in_valid = 1'b1;
            repeat (cycles - 1) begin
                step;
                idle_inputs;
                in_valid = 1'b1;
            end
            release_pending = 1'b1;
        end
    endtask

    // Write one table entry once the pixels in flight are out
    task write_table(input [3:0] id, input [11:0] address, input [35:0] data);
        begin
            if (head != tail || in_valid || release_pending) begin
                step;
                idle_inputs;
                drain;
            end
            @(negedge table_clk);
            table_write   = 1'b1;
            table_id      = id;
            table_address = address;
            table_data    = data;
            @(posedge table_clk);
            #1;
            table_write   = 1'b0;
            table_data    = {$random, $random};
        end
    endtask
