// Tone and YUV testbench
`timescale 1ns / 1ps
`default_nettype none

module tb_tone_yuv;

    parameter TONE_PAIR_FILE = "tone_pairs.hex";

    reg clk = 1'b0;
    always #5 clk = ~clk;
    reg table_clk = 1'b0;
    always #10 table_clk = ~table_clk;

    reg        reset = 1'b1;
    reg        in_valid = 1'b0;
    reg        in_sol = 1'b0;
    reg        in_eol = 1'b0;
    reg        in_sof = 1'b0;
    reg        in_eof = 1'b0;
    reg        in_gray = 1'b0;
    reg [16:0] in_red = 17'd0;
    reg [16:0] in_green = 17'd0;
    reg [16:0] in_blue = 17'd0;
    reg  [3:0] in_exponent = 4'd0;
    reg        table_write = 1'b0;
    reg  [3:0] table_id = 4'd0;
    reg [11:0] table_address = 12'd0;
    reg [35:0] table_data = 36'd0;

    wire        out_valid;
    wire        out_sol;
    wire        out_eol;
    wire        out_sof;
    wire        out_eof;
    wire        out_gray;
    wire [15:0] out_word;

`ifdef NETLIST
    tone_yuv dut (
`else
    tone_yuv #(.TONE_FILE(TONE_PAIR_FILE)) dut (
`endif
        .clk          (clk),
        .reset        (reset),
        .in_valid     (in_valid),
        .in_sol       (in_sol),
        .in_eol       (in_eol),
        .in_sof       (in_sof),
        .in_eof       (in_eof),
        .in_gray      (in_gray),
        .in_red       (in_red),
        .in_green     (in_green),
        .in_blue      (in_blue),
        .in_exponent  (in_exponent),
        .out_valid    (out_valid),
        .out_sol      (out_sol),
        .out_eol      (out_eol),
        .out_sof      (out_sof),
        .out_eof      (out_eof),
        .out_gray     (out_gray),
        .out_word     (out_word),
        .table_clk    (table_clk),
        .table_write  (table_write),
        .table_id     (table_id),
        .table_address(table_address),
        .table_data   (table_data)
    );

    reg [1023:0] folder;
    reg [1023:0] path;
    integer      stimulus;
    integer      expected;
    integer      fields;
    integer      edge_count = 0;
    integer      phase_base = 0;
    integer      passed = 0;
    integer      failed = 0;
    integer      rows_seen = 0;
    integer      row_errors = 0;
    reg          checking = 1'b0;
    reg          pending = 1'b0;

    // Expected word at the head of the list
    integer      want_cycle;
    reg          want_sol;
    reg          want_eol;
    reg          want_sof;
    reg          want_eof;
    reg          want_gray;
    reg   [15:0] want_word;

    task read_expected;
        begin
            fields = $fscanf(expected, "%h %h %h %h %h %h %h\n", want_cycle, want_sol, want_eol,
                             want_sof, want_eof, want_gray, want_word);
            pending = fields == 7;
        end
    endtask

    task report;
        input [8*40-1:0] what;
        begin
            failed = failed + 1;
            row_errors = row_errors + 1;
            if (failed <= 12)
                $display("tone_yuv: %0s at cycle %0d: got %b%b%b%b%b %h, want cycle %0d %b%b%b%b%b %h",
                         what, edge_count - phase_base + 1, out_sol, out_eol, out_sof, out_eof, out_gray,
                         out_word, want_cycle, want_sol, want_eol, want_sof, want_eof, want_gray, want_word);
        end
    endtask

    // Compare every output word with the next expected one
    always @(posedge clk) begin
        edge_count <= edge_count + 1;
        #1;
        if (checking && out_valid) begin
            if (!pending)
                report("extra word");
            else if (edge_count - phase_base + 1 != want_cycle)
                report("word out of time");
            else if ({out_sol, out_eol, out_sof, out_eof, out_gray, out_word} !==
                     {want_sol, want_eol, want_sof, want_eof, want_gray, want_word})
                report("wrong word");
            else
                passed = passed + 1;
            if (pending)
                read_expected;
            if (out_eol) begin
                rows_seen = rows_seen + 1;
                if (rows_seen % 10 == 0 || row_errors != 0)
                    $display("tone_yuv: row %0d done, %0d errors", rows_seen, row_errors);
                row_errors = 0;
            end
        end
    end

    // Stream one phase of stimulus
    reg        next_reset;
    reg        next_valid;
    reg        next_sol;
    reg        next_eol;
    reg        next_sof;
    reg        next_eof;
    reg        next_gray;
    reg [16:0] next_red;
    reg [16:0] next_green;
    reg [16:0] next_blue;
    reg  [3:0] next_exponent;
    integer    lines;

    task run_phase;
        input [8*16-1:0] name;
        begin
            $sformat(path, "%0s/stimulus_%0s.txt", folder, name);
            stimulus = $fopen(path, "r");
            $sformat(path, "%0s/expected_%0s.txt", folder, name);
            expected = $fopen(path, "r");
            if (stimulus == 0 || expected == 0) begin
                $display("tone_yuv: cannot open the vectors of phase %0s in %0s", name, folder);
                $fatal(1);
            end
            read_expected;
            lines = 0;
            @(negedge clk);
            phase_base = edge_count + 1;
            checking = 1'b1;
            while ($fscanf(stimulus, "%h %h %h %h %h %h %h %h %h %h %h\n", next_reset, next_valid,
                           next_sol, next_eol, next_sof, next_eof, next_gray, next_red, next_green,
                           next_blue, next_exponent) == 11) begin
                if (lines != 0)
                    @(negedge clk);
                reset       = next_reset;
                in_valid    = next_valid;
                in_sol      = next_sol;
                in_eol      = next_eol;
                in_sof      = next_sof;
                in_eof      = next_eof;
                in_gray     = next_gray;
                in_red      = next_red;
                in_green    = next_green;
                in_blue     = next_blue;
                in_exponent = next_exponent;
                lines = lines + 1;
            end
            @(negedge clk);
            in_valid = 1'b0;
            checking = 1'b0;
            if (pending) begin
                failed = failed + 1;
                $display("tone_yuv: phase %0s ended with words still expected, first at cycle %0d",
                         name, want_cycle);
                while (pending) begin
                    failed = failed + 1;
                    read_expected;
                end
            end
            $display("tone_yuv: phase %0s, %0d cycles, %0d passed, %0d failed so far", name, lines,
                     passed, failed);
            $fclose(stimulus);
            $fclose(expected);
        end
    endtask

    // Write the tone table through the port
    integer    writes;
    integer    write_count;
    reg  [3:0] write_id;
    reg [11:0] write_address;
    reg [35:0] write_data;
    integer    write_gap;
    integer    gap;

    task load_table;
        begin
            $sformat(path, "%0s/writes.txt", folder);
            writes = $fopen(path, "r");
            if (writes == 0) begin
                $display("tone_yuv: cannot open %0s", path);
                $fatal(1);
            end
            write_count = 0;
            while ($fscanf(writes, "%h %h %h %h\n", write_id, write_address, write_data, write_gap) == 4) begin
                @(negedge table_clk);
                table_write   = 1'b1;
                table_id      = write_id;
                table_address = write_address;
                table_data    = write_data;
                @(negedge table_clk);
                table_write   = 1'b0;
                table_address = ~write_address;
                for (gap = 0; gap < write_gap; gap = gap + 1)
                    @(negedge table_clk);
                write_count = write_count + 1;
            end
            repeat (4) @(negedge table_clk);
            $fclose(writes);
            $display("tone_yuv: %0d table writes done", write_count);
        end
    endtask

    // Track the tone RAM words that valid pixels read. The largest plane value,
    // mantissa 2^17 - 1 at exponent 8, must read word 351, the last whose upper
    // half holds a table entry.
    localparam integer LAST_READ_WORD = 351;
    integer highest_word = -1;
    integer reads_beyond = 0;

`ifndef NETLIST
    wire        read_valid = dut.flag_pipe[7*3];
    wire [26:0] read_words = {dut.gen_tone[2].index4, dut.gen_tone[1].index4, dut.gen_tone[0].index4};
    integer     lane;
    integer     word;

    always @(posedge clk) begin
        if (read_valid) begin
            for (lane = 0; lane < 3; lane = lane + 1) begin
                word = {23'd0, read_words[9*lane +: 9]};
                if (word > highest_word)
                    highest_word = word;
                if (word > LAST_READ_WORD)
                    reads_beyond = reads_beyond + 1;
            end
        end
    end
`endif

    task check_reach;
        begin
`ifdef NETLIST
            $display("tone_yuv: SKIP  tone RAM address check, the netlist has no index4 register by name");
`else
            if (highest_word == LAST_READ_WORD && reads_beyond == 0) begin
                passed = passed + 1;
                $display("tone_yuv: PASS  tone RAM reads of valid pixels end at word %0d", highest_word);
            end else begin
                failed = failed + 1;
                $display("tone_yuv: FAIL  tone RAM reads of valid pixels reach word %0d, %0d reads beyond word %0d",
                         highest_word, reads_beyond, LAST_READ_WORD);
            end
`endif
        end
    endtask

    initial begin
        if (!$value$plusargs("vectors=%s", folder)) begin
            $display("tone_yuv: no +vectors folder given");
            $fatal(1);
        end
        $display("tone_yuv: vectors from %0s", folder);
        repeat (20) @(negedge clk);
        reset = 1'b0;
        repeat (4) @(negedge clk);

        run_phase("a");
        load_table;
        run_phase("b");

        $display("tone_yuv: %0d rows seen", rows_seen);
        check_reach;
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end
endmodule

`default_nettype wire
