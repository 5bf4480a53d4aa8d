// hdr_merge testbench
`timescale 1ns / 1ps
`default_nettype none

module tb_merge;

    parameter LPD_WEIGHT_FILE = "";
    parameter SPD_WEIGHT_FILE = "";
    parameter NOISE_FILE      = "";
    parameter MOTION_FILE     = "";
    localparam LATENCY = 41;
    localparam DEPTH   = 256;

    `include "merge_harness.vh"

    // Expected pixels in flight
    reg [25:0] want_plane [0:DEPTH-1];
    reg [4:0]  want_flags [0:DEPTH-1];
    integer    sent_cycle [0:DEPTH-1];
    integer    cycle;
    integer    passed;
    integer    failed;
    integer    case_passed;
    integer    case_failed;

    // Check every output against the oldest pixel in flight
    always @(posedge clk) begin
        #1;
        cycle = cycle + 1;
        if (out_valid) begin
            if (head == tail) begin
                failed = failed + 1;
                case_failed = case_failed + 1;
                if (failed <= 20)
                    $display("merge: output %h with no pixel in flight at cycle %0d", out_plane, cycle);
            end else if ({out_spd_alone, out_lpd_alone, out_plane} !== want_plane[head % DEPTH] ||
                         {out_gray, out_eof, out_sof, out_eol, out_sol} !== want_flags[head % DEPTH] ||
                         cycle - sent_cycle[head % DEPTH] != LATENCY) begin
                failed = failed + 1;
                case_failed = case_failed + 1;
                if (failed <= 20)
                    $display("merge: pixel %0d gave %h flags %b after %0d cycles, model %h flags %b",
                             head, {out_spd_alone, out_lpd_alone, out_plane}, {out_gray, out_eof, out_sof, out_eol, out_sol},
                             cycle - sent_cycle[head % DEPTH], want_plane[head % DEPTH],
                             want_flags[head % DEPTH]);
                head = head + 1;
            end else begin
                passed = passed + 1;
                case_passed = case_passed + 1;
                head = head + 1;
            end
        end
    end

    // Stimulus
    reg [511:0]  case_name;
    integer      fields;
    integer      command;
    integer      count;
    integer      index;
    reg [35:0]   value [0:10];

    task expect_fields;
        input integer got;
        input integer want;
        begin
            if (got != want) begin
                $display("merge: command %0d has %0d fields, %0d expected", command, got, want);
                failed = failed + 1;
            end
        end
    endtask

    task end_case;
        begin
            if (case_name != 0)
                $display("merge: %0s: %0d passed, %0d failed", case_name, case_passed, case_failed);
            case_passed = 0;
            case_failed = 0;
        end
    endtask

    initial begin
        head        = 0;
        tail        = 0;
        cycle       = 0;
        passed      = 0;
        failed      = 0;
        dropped     = 0;
        case_passed = 0;
        case_failed = 0;
        case_name   = 0;
        set_defaults;

        open_vectors("merge");

        // Hold reset, and offer pixels that must not be taken
        reset = 1'b1;
        repeat (8) begin
            @(negedge clk);
            idle_inputs;
            in_valid = 1'b1;
        end
        @(negedge clk);
        reset = 1'b0;
        idle_inputs;

        fields = $fscanf(file, "%h", command);
        while (fields == 1) begin
            case (command)
                0: begin
                    fields = $fscanf(file, "%h %h %h %h %h %h\n", value[0], value[1], value[2], value[3],
                                     value[4], value[5]);
                    expect_fields(fields, 6);
                    step;
                    {in_gray, in_eof, in_sof, in_eol, in_sol} = value[0][4:0];
                    in_valid     = 1'b1;
                    in_lpd_code  = value[1][11:0];
                    in_spd_code  = value[2][11:0];
                    in_lpd_black = value[3][11:0];
                    in_spd_black = value[4][11:0];
                    want_plane[tail % DEPTH] = value[5][25:0];
                    want_flags[tail % DEPTH] = value[0][4:0];
                    sent_cycle[tail % DEPTH] = cycle;
                    tail = tail + 1;
                end
                1: begin
                    count = 0;
                    for (index = 0; index < 10; index = index + 1)
                        count = count + $fscanf(file, "%h", value[index]);
                    expect_fields(count, 10);
                    step;
                    idle_inputs;
                    drain;
                    {ratio_r, ratio_c, ratio_b} = {value[0][15:0], value[1][15:0], value[2][15:0]};
                    {lpd_saturation_r, lpd_saturation_c, lpd_saturation_b} =
                        {value[3][11:0], value[4][11:0], value[5][11:0]};
                    {spd_floor_r, spd_floor_c, spd_floor_b} = {value[6][11:0], value[7][11:0], value[8][11:0]};
                    prefer_spd = value[9][0];
                end
                2: begin
                    fields = $fscanf(file, "%h %h %h\n", value[0], value[1], value[2]);
                    expect_fields(fields, 3);
                    write_table(value[0][3:0], value[1][11:0], value[2]);
                end
                3: begin
                    fields = $fscanf(file, "%h\n", count);
                    expect_fields(fields, 1);
                    repeat (count) begin
                        step;
                        idle_inputs;
                    end
                end
                4: begin
                    end_case;
                    case_name = 0;
                    fields = $fscanf(file, "%h\n", case_name);
                    expect_fields(fields, 1);
                end
                5: begin
                    fields = $fscanf(file, "%h\n", count);
                    expect_fields(fields, 1);
                    hold_reset(count);
                end
                default: begin
                    $display("merge: unknown command %0d", command);
                    failed = failed + 1;
                end
            endcase
            fields = $fscanf(file, "%h", command);
        end
        if (!$feof(file)) begin
            $display("merge: unparsed text in %0s", path);
            failed = failed + 1;
        end
        $fclose(file);

        step;
        idle_inputs;
        repeat (LATENCY + 8) step;
        end_case;
        if (head != tail) begin
            $display("merge: %0d pixels never came out", tail - head);
            failed = failed + (tail - head);
        end
        if (passed == 0) begin
            $display("merge: no pixels checked");
            failed = failed + 1;
        end
        $display("merge: %0d pixels dropped by reset", dropped);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1);
        $finish;
    end

endmodule

`default_nettype wire
