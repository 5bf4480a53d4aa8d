// expo_align testbench
`timescale 1ps / 1ps
`default_nettype none

module align_tb;
    parameter integer MAX_ENTRIES = 65536;
    parameter integer MAX_EVENTS  = 4096;

    reg clk = 1'b0;
    reg table_clk = 1'b0;
    always #5000 clk = !clk;
    always #10000 table_clk = !table_clk;

    reg         reset = 1'b1;
    reg         ring_reset = 1'b1;
    reg  [35:0] fifo_data = 36'd0;
    wire        fifo_empty;
    wire        fifo_read;
    reg         read_start = 1'b0;
    reg  [10:0] read_row = 11'd0;
    reg  [10:0] h_active = 11'd0;
    reg  [10:0] v_active = 11'd0;
    reg         camera_live = 1'b0;
    reg         static_defect = 1'b0;
    reg         dynamic_defect = 1'b0;
    reg  [3:0]  spd_offset = 4'd0;
    reg  [11:0] black [0:5];
    reg  [11:0] threshold_lpd = 12'd0;
    reg  [11:0] threshold_spd = 12'd0;
    reg         table_write = 1'b0;
    reg  [3:0]  table_id = 4'd0;
    reg  [11:0] table_address = 12'd0;
    reg  [35:0] table_data = 36'd0;
    wire        out_valid, out_sol, out_eol, out_sof, out_eof, out_gray;
    wire [11:0] out_lpd_code, out_spd_code, out_lpd_black, out_spd_black;
    wire        row_dropped, row_missing, row_present, row0_ready;

    expo_align dut (
        .clk           (clk),
        .reset         (reset),
        .ring_reset    (ring_reset),
        .fifo_data     (fifo_data),
        .fifo_empty    (fifo_empty),
        .fifo_read     (fifo_read),
        .read_start    (read_start),
        .read_row      (read_row),
        .h_active      (h_active),
        .v_active      (v_active),
        .camera_live   (camera_live),
        .static_defect (static_defect),
        .dynamic_defect(dynamic_defect),
        .spd_offset    (spd_offset),
        .black_lpd_r   (black[0]),
        .black_lpd_c   (black[1]),
        .black_lpd_b   (black[2]),
        .black_spd_r   (black[3]),
        .black_spd_c   (black[4]),
        .black_spd_b   (black[5]),
        .threshold_lpd (threshold_lpd),
        .threshold_spd (threshold_spd),
        .table_clk     (table_clk),
        .table_write   (table_write),
        .table_id      (table_id),
        .table_address (table_address),
        .table_data    (table_data),
        .out_valid     (out_valid),
        .out_sol       (out_sol),
        .out_eol       (out_eol),
        .out_sof       (out_sof),
        .out_eof       (out_eof),
        .out_gray      (out_gray),
        .out_lpd_code  (out_lpd_code),
        .out_spd_code  (out_spd_code),
        .out_lpd_black (out_lpd_black),
        .out_spd_black (out_spd_black),
        .row_dropped   (row_dropped),
        .row_missing   (row_missing),
        .row_present   (row_present),
        .row0_ready    (row0_ready)
    );

    // Stimulus files
    integer    entry_count = 0;
    integer    event_count = 0;
    integer    entry_cycle [0:MAX_ENTRIES-1];
    reg [35:0] entry_value [0:MAX_ENTRIES-1];
    integer    event_cycle [0:MAX_EVENTS-1];
    integer    event_kind [0:MAX_EVENTS-1];
    integer    event_first [0:MAX_EVENTS-1];
    reg [35:0] event_second [0:MAX_EVENTS-1];

    // rx FIFO model: an entry shows at its cycle and is read a cycle later
    integer cycle = 0;
    integer pushed = 0;
    integer popped = 0;
    assign fifo_empty = popped == pushed;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (pushed < entry_count && entry_cycle[pushed] <= cycle)
            pushed <= pushed + 1;
        if (fifo_read && !fifo_empty) begin
            fifo_data <= entry_value[popped];
            popped    <= popped + 1;
        end
    end

    // Table writes cross to the control clock through a small queue
    integer    table_pushed = 0;
    integer    table_done = 0;
    reg [11:0] table_queue_address [0:1023];
    reg [35:0] table_queue_data [0:1023];

    always @(posedge table_clk) begin
        table_write <= 1'b0;
        if (table_done < table_pushed) begin
            table_write   <= 1'b1;
            table_id      <= 4'd0;
            table_address <= table_queue_address[table_done];
            table_data    <= table_queue_data[table_done];
            table_done    <= table_done + 1;
        end
    end

    // Apply the events of each cycle
    integer next_event = 0;
    integer reset_left = 0;
    integer reads = 0;
    integer read_cycle = 0;
    reg     finished = 1'b0;

    always @(posedge clk) begin
        read_start <= 1'b0;
        if (reset_left > 0) begin
            reset_left <= reset_left - 1;
            if (reset_left == 1)
                reset <= 1'b0;
        end
        while (next_event < event_count && event_cycle[next_event] <= cycle) begin
            case (event_kind[next_event])
                1: begin
                    read_start <= 1'b1;
                    read_row   <= event_first[next_event];
                    reads      <= reads + 1;
                    read_cycle <= cycle + 1;
                end
                2: camera_live <= event_first[next_event] != 0;
                3: case (event_first[next_event])
                       0: static_defect  <= event_second[next_event][0];
                       1: dynamic_defect <= event_second[next_event][0];
                       2: spd_offset     <= event_second[next_event][3:0];
                       9: threshold_lpd  <= event_second[next_event][11:0];
                       10: threshold_spd <= event_second[next_event][11:0];
                       default: black[event_first[next_event] - 3] <= event_second[next_event][11:0];
                   endcase
                4: begin
                    table_queue_address[table_pushed] = event_first[next_event];
                    table_queue_data[table_pushed] = event_second[next_event];
                    table_pushed = table_pushed + 1;
                end
                5: begin
                    reset      <= 1'b1;
                    reset_left <= event_first[next_event];
                    $display("align_tb: cycle %0d, pipeline reset for %0d cycles", cycle, event_first[next_event]);
                end
                default: finished <= 1'b1;
            endcase
            next_event = next_event + 1;
        end
    end

    // Log the stream, the pulses and the latency of every row
    integer log;
    integer rows_out = 0;
    always @(posedge clk) begin
        if (out_valid)
            $fwrite(log, "pixel %0d %0d %0d %0d %0d %0d %03x %03x %03x %03x\n", out_sol, out_eol, out_sof,
                    out_eof, out_gray, reads, out_lpd_code, out_spd_code, out_lpd_black, out_spd_black);
        if (out_valid && out_sol) begin
            $fwrite(log, "latency %0d\n", cycle - read_cycle);
            rows_out = rows_out + 1;
            if (rows_out % 20 == 0)
                $display("align_tb: cycle %0d, %0d rows out", cycle, rows_out);
        end
        if (row_missing)
            $fwrite(log, "missing %0d\n", reads);
        if (row_dropped)
            $fwrite(log, "dropped %0d\n", reads);
        if (!out_valid && (out_sol || out_eol || out_sof || out_eof || out_gray))
            $fwrite(log, "stray flags at cycle %0d\n", cycle);
    end

    // Compare the registered walker restart, the ring writer's row test and
    // its slot marks with their direct forms, from the second cycle on
    integer decode_checks = 0;
    integer decode_misses = 0;
    reg     decode_armed = 1'b0;
    wire [11:0] end_count = dut.writer.entry[11:0];
    wire restart_direct   = dut.setup[0] && dut.read_index == 11'd0;
    wire whole_direct     = !dut.writer.entry[12] && !dut.writer.overflow && end_count == {1'b0, h_active}
                         && end_count <= 12'd1920
                         && {1'b0, dut.writer.pairs} == ({1'b0, end_count[11:1]} + {11'd0, end_count[0]});

    // Keep the slot marks as they were set before the row end was registered
    reg  [5:0] complete_direct = 6'd0;
    genvar mark;
    generate
        for (mark = 0; mark < 6; mark = mark + 1) begin : gen_mark
            wire starts = dut.writer.take_start && dut.writer.entry[11] == mark / 3
                       && dut.writer.start_slot == mark % 3;
            wire clears = dut.writer.clear && dut.writer.clear_slot == mark % 3;
            wire ends   = dut.writer.take_end && dut.writer.active && dut.writer.exposure == mark / 3
                       && dut.writer.slot == mark % 3 && whole_direct && dut.writer.mark_valid[mark];

            always @(posedge clk)
                if (dut.writer.reset || starts)
                    complete_direct[mark] <= 1'b0;
                else if (ends && !clears)
                    complete_direct[mark] <= 1'b1;
        end
    endgenerate

    always @(posedge clk) begin
        decode_armed <= 1'b1;
        if (decode_armed) begin
            decode_checks = decode_checks + 1;
            if (dut.restart_walk != restart_direct) begin
                decode_misses = decode_misses + 1;
                $display("align_tb: MISS cycle %0d, walker restart %0d, direct %0d", cycle, dut.restart_walk,
                         restart_direct);
            end
            if (dut.writer.mark_complete != complete_direct) begin
                decode_misses = decode_misses + 1;
                $display("align_tb: MISS cycle %0d, complete marks %b, direct %b", cycle, dut.writer.mark_complete,
                         complete_direct);
            end
            if (dut.writer.active && dut.writer.row_whole != whole_direct) begin
                decode_misses = decode_misses + 1;
                $display("align_tb: MISS cycle %0d, whole row %0d, direct %0d", cycle, dut.writer.row_whole,
                         whole_direct);
            end
        end
    end

    // Read the case and run it
    reg [8*256-1:0] folder;
    integer file;
    integer status;
    integer value;
    integer first;
    integer kind;
    reg [35:0] second;
    integer width;
    integer height;
    initial begin
        if (!$value$plusargs("case=%s", folder))
            $fatal(1, "align_tb: +case=<folder> is missing");
        if (!$value$plusargs("h_active=%d", width) || !$value$plusargs("v_active=%d", height))
            $fatal(1, "align_tb: the geometry plusargs are missing");
        h_active = width[10:0];
        v_active = height[10:0];
        black[0] = 12'd0; black[1] = 12'd0; black[2] = 12'd0;
        black[3] = 12'd0; black[4] = 12'd0; black[5] = 12'd0;

        file = $fopen({folder, "/entries.txt"}, "r");
        if (file == 0)
            $fatal(1, "align_tb: no entries.txt");
        while (!$feof(file) && entry_count < MAX_ENTRIES) begin
            status = $fscanf(file, "%d %h\n", value, second);
            if (status != 2)
                $fatal(1, "align_tb: unparsed line %0d in entries.txt", entry_count + 1);
            begin
                entry_cycle[entry_count] = value;
                entry_value[entry_count] = second;
                entry_count = entry_count + 1;
            end
        end
        $fclose(file);

        file = $fopen({folder, "/events.txt"}, "r");
        if (file == 0)
            $fatal(1, "align_tb: no events.txt");
        while (!$feof(file) && event_count < MAX_EVENTS) begin
            status = $fscanf(file, "%d %d %d %h\n", value, kind, first, second);
            if (status != 4)
                $fatal(1, "align_tb: unparsed line %0d in events.txt", event_count + 1);
            event_cycle[event_count] = value;
            event_kind[event_count] = kind;
            event_first[event_count] = first;
            event_second[event_count] = second;
            event_count = event_count + 1;
        end
        $fclose(file);

        log = $fopen({folder, "/received.txt"}, "w");
        $display("align_tb: %0dx%0d rows, %0d FIFO entries, %0d events", width, height, entry_count, event_count);

        repeat (4) @(posedge clk);
        ring_reset <= 1'b0;
        reset <= 1'b0;
        wait (finished);
        repeat (10) @(posedge clk);
        $fclose(log);
        $display("align_tb: %0d reads, %0d rows out, %0d entries left in the FIFO", reads, rows_out, pushed - popped);
        $display("align_tb: %0d cycles of decode checks, %0d misses", decode_checks, decode_misses);
        if (decode_misses != 0)
            $fatal(1, "align_tb: the registered decodes differ from their direct forms");
        $finish;
    end
endmodule

`default_nettype wire
