// Statistics testbench
`timescale 1ns / 1ps
`default_nettype none

module tb_stats;

    // Core clock at 100 MHz and a control clock near 50 MHz that drifts against it
    reg clk = 1'b0;
    always #5 clk = ~clk;
    reg read_clk = 1'b0;
    initial begin
        #3.3;
        forever #10.15 read_clk = ~read_clk;
    end

    reg        reset = 1'b1;
    reg [10:0] window_x_start = 11'd0;
    reg [10:0] window_x_end = 11'd0;
    reg [10:0] window_y_start = 11'd0;
    reg [10:0] window_y_end = 11'd0;
    reg [6:0]  plane_flags = 7'd0;
    reg [23:0] plane = 24'd0;
    reg [4:0]  luma_flags = 5'd0;
    reg [7:0]  luma = 8'd0;
    reg [7:0]  read_address = 8'd0;
    wire       done;
    wire [31:0] read_data;

    camera_stats dut (
        .clk            (clk),
        .reset          (reset),
        .window_x_start (window_x_start),
        .window_x_end   (window_x_end),
        .window_y_start (window_y_start),
        .window_y_end   (window_y_end),
        .plane_valid    (plane_flags[0]),
        .plane_sol      (plane_flags[1]),
        .plane_sof      (plane_flags[2]),
        .plane_eof      (plane_flags[3]),
        .plane_gray     (plane_flags[4]),
        .plane          (plane),
        .plane_spd_alone(plane_flags[5]),
        .plane_lpd_alone(plane_flags[6]),
        .luma_valid     (luma_flags[0]),
        .luma_sol       (luma_flags[1]),
        .luma_sof       (luma_flags[2]),
        .luma_eof       (luma_flags[3]),
        .luma_gray      (luma_flags[4]),
        .luma           (luma),
        .done           (done),
        .read_clk       (read_clk),
        .read_address   (read_address),
        .read_data      (read_data)
    );

    reg [1023:0] folder;
    reg [1023:0] path;
    integer      stimulus;
    integer      capture;
    integer      cycle = 0;
    integer      swaps = 0;
    integer      words = 0;
    reg          running = 1'b0;
    reg          reset_before = 1'b0;

    // Log resets and swaps at the core edge that takes them
    always @(posedge clk) begin
        #1;
        if (running) begin
            cycle = cycle + 1;
            if (reset && !reset_before)
                $fwrite(capture, "R %0d\n", $rtoi(($realtime - 1.0) * 1000.0));
            reset_before = reset;
            if (done) begin
                swaps = swaps + 1;
                $fwrite(capture, "D %0d %0d\n", $rtoi(($realtime - 1.0) * 1000.0), cycle);
                if (swaps % 10 == 0)
                    $display("stats: %0d swaps by cycle %0d, %0d words read", swaps, cycle, words);
            end
        end
    end

    // Sweep the entries from the control clock, as the control block does
    always @(posedge read_clk)
        read_address <= read_address + 8'd1;

    // Log each word with the edge that took its address, one edge after it was set
    reg [7:0] issued_1 = 8'd0;
    reg [7:0] issued_2 = 8'd0;
    integer   taken = 0;
    integer   settled = 0;

    always @(posedge read_clk) begin
        #1;
        if (running && settled >= 2) begin
            $fwrite(capture, "W %0d %02h %08h\n", taken, issued_2, read_data);
            words = words + 1;
        end
        if (running)
            settled = settled + 1;
        issued_2 = issued_1;
        issued_1 = read_address;
        taken = $rtoi(($realtime - 1.0) * 1000.0);
    end

    // Check that no quarter of the double buffer is read within one control period of a write to it.
    // The buffer has no routed path between the clocks, so this stands in for the crossing's bound.
    // The netlist has no store or buffer_address to probe, so its run leaves this out.
`ifndef STATS_NETLIST
    localparam real COLLISION_NS = 20.0;

    realtime quarter_written [0:3];
    realtime quarter_read [0:3];
    integer  buffer_writes = 0;
    integer  buffer_reads = 0;
    integer  collisions = 0;
    integer  index;

    initial
        for (index = 0; index < 4; index = index + 1) begin
            quarter_written[index] = -1.0e9;
            quarter_read[index] = -1.0e9;
        end

    always @(posedge clk)
        if (running && dut.store) begin
            buffer_writes = buffer_writes + 1;
            quarter_written[dut.store_address[8:7]] = $realtime;
            if ($realtime - quarter_read[dut.store_address[8:7]] < COLLISION_NS) begin
                collisions = collisions + 1;
                if (collisions <= 5)
                    $display("stats: quarter %0d written %0.2f ns after a read", dut.store_address[8:7],
                             $realtime - quarter_read[dut.store_address[8:7]]);
            end
        end

    always @(posedge read_clk)
        if (running) begin
            buffer_reads = buffer_reads + 1;
            quarter_read[dut.buffer_address[8:7]] = $realtime;
            if ($realtime - quarter_written[dut.buffer_address[8:7]] < COLLISION_NS) begin
                collisions = collisions + 1;
                if (collisions <= 5)
                    $display("stats: quarter %0d read %0.2f ns after a write", dut.buffer_address[8:7],
                             $realtime - quarter_written[dut.buffer_address[8:7]]);
            end
        end

`endif

    // Drive one stimulus line per core cycle
    reg [31:0] token [0:8];
    integer    fields;
    integer    lines = 0;

    initial begin
        if (!$value$plusargs("vectors=%s", folder)) begin
            $display("stats: no +vectors=FOLDER");
            $fatal(1);
        end
        $sformat(path, "%0s/stimulus.txt", folder);
        stimulus = $fopen(path, "r");
        $sformat(path, "%0s/capture.txt", folder);
        capture = $fopen(path, "w");
        if (stimulus == 0 || capture == 0) begin
            $display("stats: cannot open the files in %0s", folder);
            $fatal(1);
        end

        repeat (4) @(negedge clk);
        running = 1'b1;
        fields = $fscanf(stimulus, "%h %h %h %h %h %h %h %h %h\n", token[0], token[1], token[2], token[3],
                         token[4], token[5], token[6], token[7], token[8]);
        while (fields == 9) begin
            reset          = token[0][0];
            window_x_start = token[1][10:0];
            window_x_end   = token[2][10:0];
            window_y_start = token[3][10:0];
            window_y_end   = token[4][10:0];
            plane_flags    = token[5][6:0];
            plane          = token[6][23:0];
            luma_flags     = token[7][4:0];
            luma           = token[8][7:0];
            lines = lines + 1;
            @(negedge clk);
            fields = $fscanf(stimulus, "%h %h %h %h %h %h %h %h %h\n", token[0], token[1], token[2], token[3],
                             token[4], token[5], token[6], token[7], token[8]);
        end
        if (!$feof(stimulus)) begin
            $display("stats: stimulus line %0d not understood", lines + 1);
            $fatal(1);
        end
        $display("stats: %0d cycles driven, %0d swaps, %0d words read", lines, swaps, words);
`ifndef STATS_NETLIST
        $fwrite(capture, "C %0d %0d %0d\n", buffer_writes, buffer_reads, collisions);
`else
        $fwrite(capture, "C netlist\n");
`endif
        $fclose(capture);
        $finish;
    end
endmodule

`default_nettype wire
