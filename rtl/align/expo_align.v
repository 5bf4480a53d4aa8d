// Exposure alignment, defects and black level
`default_nettype none

module expo_align (
    input  wire        clk,
    input  wire        reset,
    input  wire        ring_reset,

    // rx FIFO
    input  wire [35:0] fifo_data,
    input  wire        fifo_empty,
    output wire        fifo_read,

    // master schedule and geometry
    input  wire        read_start,
    input  wire [10:0] read_row,
    input  wire [10:0] h_active,
    input  wire [10:0] v_active,
    input  wire        camera_live,

    // settings
    input  wire        static_defect,
    input  wire        dynamic_defect,
    input  wire [3:0]  spd_offset,
    input  wire [11:0] black_lpd_r,
    input  wire [11:0] black_lpd_c,
    input  wire [11:0] black_lpd_b,
    input  wire [11:0] black_spd_r,
    input  wire [11:0] black_spd_c,
    input  wire [11:0] black_spd_b,
    input  wire [11:0] threshold_lpd,
    input  wire [11:0] threshold_spd,

    // table write port
    input  wire        table_clk,
    input  wire        table_write,
    input  wire [3:0]  table_id,
    input  wire [11:0] table_address,
    input  wire [35:0] table_data,

    // stream
    output reg         out_valid,
    output reg         out_sol,
    output reg         out_eol,
    output reg         out_sof,
    output reg         out_eof,
    output reg         out_gray,
    output reg  [11:0] out_lpd_code,
    output reg  [11:0] out_spd_code,
    output reg  [11:0] out_lpd_black,
    output reg  [11:0] out_spd_black,
    output reg         row_dropped,
    output reg         row_missing,
    output reg         row_present,
    output wire        row0_ready
);
    // Ring write side
    wire        write_lpd;
    wire        write_spd;
    wire [10:0] write_address;
    wire [35:0] write_word;
    reg  [1:0]  read_slot;
    reg  [10:0] read_index;
    wire        slot_ready;
    reg         clear_slot;

    expo_ring_write writer (
        .clk          (clk),
        .reset        (ring_reset),
        .fifo_data    (fifo_data),
        .fifo_empty   (fifo_empty),
        .fifo_read    (fifo_read),
        .h_active     (h_active),
        .write_lpd    (write_lpd),
        .write_spd    (write_spd),
        .write_address(write_address),
        .write_word   (write_word),
        .query_slot   (read_slot),
        .query_row    (read_index),
        .query_ready  (slot_ready),
        .clear        (clear_slot),
        .clear_slot   (read_slot),
        .row0_ready   (row0_ready)
    );

    // Three slots of 640 words per exposure in four EBRs each. Each EBR holds
    // nine bits of every word (2,048 x 9), so the read needs no output mux.
    reg  [10:0] fetch_address;
    wire [35:0] lpd_word;
    wire [35:0] spd_word;

    genvar slice;
    generate
        for (slice = 0; slice < 4; slice = slice + 1) begin : gen_ring
            reg [8:0] lpd_ring [0:2047];
            reg [8:0] spd_ring [0:2047];
            reg [8:0] lpd_read;
            reg [8:0] spd_read;
            reg [8:0] lpd_held;
            reg [8:0] spd_held;

            always @(posedge clk) begin
                if (write_lpd)
                    lpd_ring[write_address] <= write_word[9*slice +: 9];
                if (write_spd)
                    spd_ring[write_address] <= write_word[9*slice +: 9];
            end

            // Register the read data once more, off the slow EBR clock-to-out
            always @(posedge clk) begin
                lpd_read <= lpd_ring[fetch_address];
                spd_read <= spd_ring[fetch_address];
                lpd_held <= lpd_read;
                spd_held <= spd_read;
            end

            assign lpd_word[9*slice +: 9] = lpd_held;
            assign spd_word[9*slice +: 9] = spd_held;
        end
    endgenerate

    // Slot of the row to read
    function [1:0] slot_of_row;
        input [10:0] row;
        reg [4:0] sum;
        reg [2:0] fold;
        begin
            sum = {3'd0, row[1:0]} + {3'd0, row[3:2]} + {3'd0, row[5:4]}
                + {3'd0, row[7:6]} + {3'd0, row[9:8]} + {4'd0, row[10]};
            fold = {1'b0, sum[1:0]} + {1'b0, sum[3:2]} + {2'd0, sum[4]};
            case (fold)
                3'd0, 3'd3, 3'd6: slot_of_row = 2'd0;
                3'd1, 3'd4, 3'd7: slot_of_row = 2'd1;
                default:          slot_of_row = 2'd2;
            endcase
        end
    endfunction

    // Offsets other than -4, -2, 0, 2 and 4 are rounded down to even and
    // clipped, so bit 0 of the setting is never used
    /* verilator lint_off UNUSEDSIGNAL */
    wire [3:0] offset_setting = spd_offset;
    /* verilator lint_on UNUSEDSIGNAL */
    wire signed [3:0] offset_even = {offset_setting[3:1], 1'b0};
    wire signed [3:0] offset = offset_even < -4'sd4 ? -4'sd4 : offset_even > 4'sd4 ? 4'sd4 : offset_even;

    // Set up a row over three cycles after read_start
    reg [2:0]  setup;
    reg        row_normal;
    reg        row_flush;
    reg        live_at_read;
    reg        row_gray;
    reg [10:0] base;
    reg [11:0] last_position;
    reg [11:0] left_limit;
    reg [11:0] right_limit;
    reg [3:0]  inner_pick;
    reg [3:0]  right_base;

    always @(posedge clk) begin
        row_missing <= 1'b0;
        row_present <= 1'b0;
        row_dropped <= 1'b0;
        clear_slot  <= 1'b0;
        if (reset) begin
            setup <= 3'd0;
        end else begin
            setup <= {setup[1:0], read_start};
            if (read_start) begin
                read_index <= read_row;
                row_normal <= read_row < v_active;
                row_flush  <= read_row == v_active || read_row == v_active + 1'b1;
                live_at_read <= camera_live;
            end
            if (setup[0]) begin
                read_slot     <= slot_of_row(read_index);
                last_position <= {1'b0, h_active} + 12'd5;
                left_limit    <= 12'd6 - {{8{offset[3]}}, offset};
                right_limit   <= {1'b0, h_active} + 12'd6 - {{8{offset[3]}}, offset};
                inner_pick    <= 4'd4 - offset;
                right_base    <= h_active[3:0];
            end
            if (setup[1])
                base <= read_slot == 2'd0 ? 11'd0 : read_slot == 2'd1 ? 11'd640 : 11'd1280;
            if (setup[2]) begin
                row_gray    <= row_normal && !(slot_ready && live_at_read);
                row_missing <= row_normal && !slot_ready;
                row_present <= row_normal && slot_ready;
                row_dropped <= row_normal && !(slot_ready && live_at_read);
                clear_slot  <= row_normal;
            end
        end
    end

    // Fetch one pixel position per cycle, six beyond the row for the SPD look-ahead
    reg        fetching;
    reg [11:0] position;
    reg [1:0]  phase;
    reg [9:0]  word;

    always @(posedge clk)
        if (reset) begin
            fetching <= 1'b0;
        end else if (setup[2]) begin
            fetching <= row_normal || row_flush;
            position <= 12'd0;
            phase    <= 2'd0;
            word     <= 10'd0;
        end else if (fetching) begin
            position <= position + 1'b1;
            phase    <= phase == 2'd2 ? 2'd0 : phase + 1'b1;
            if (phase == 2'd2)
                word <= word + 1'b1;
            if (position == last_position)
                fetching <= 1'b0;
        end

    // Stage valid bits and positions
    reg        valid_0, valid_1, valid_2, valid_3, valid_4, valid_5, valid_6, valid_7, valid_8;
    reg [11:0] position_0, position_1, position_2, position_3, position_4, position_5, position_6, position_7;
    reg [11:0] position_8;
    reg [1:0]  phase_0, phase_1, phase_2;

    always @(posedge clk) begin
        if (reset)
            {valid_0, valid_1, valid_2, valid_3, valid_4, valid_5, valid_6, valid_7, valid_8} <= 9'd0;
        else
            {valid_0, valid_1, valid_2, valid_3, valid_4, valid_5, valid_6, valid_7, valid_8}
                <= {fetching, valid_0, valid_1, valid_2, valid_3, valid_4, valid_5, valid_6, valid_7};
        fetch_address <= base + {1'b0, word};
        position_0 <= position;
        position_1 <= position_0;
        position_2 <= position_1;
        position_3 <= position_2;
        position_4 <= position_3;
        position_5 <= position_4;
        position_6 <= position_5;
        position_7 <= position_6;
        position_8 <= position_7;
        phase_0    <= phase;
        phase_1    <= phase_0;
        phase_2    <= phase_1;
    end

    // Pick the pixel out of its word
    reg [11:0] lpd_raw;
    reg [11:0] spd_raw;

    always @(posedge clk) begin
        lpd_raw <= phase_2 == 2'd0 ? lpd_word[35:24] : phase_2 == 2'd1 ? lpd_word[23:12] : lpd_word[11:0];
        spd_raw <= phase_2 == 2'd0 ? spd_word[35:24] : phase_2 == 2'd1 ? spd_word[23:12] : spd_word[11:0];
    end

    // Centre of the correction window is position - 2, prepared a cycle ahead,
    // and the defect walker sees the next centre a further cycle ahead
    reg        centre_in_row;
    reg        left_edge;
    reg        right_edge;
    reg [10:0] centre_ahead;

    always @(posedge clk) begin
        centre_in_row <= valid_2 && position_2 >= 12'd2 && position_2 <= {1'b0, h_active} + 12'd1 && !reset;
        left_edge     <= position_2 < 12'd4;
        right_edge    <= position_2 >= {1'b0, h_active};
        centre_ahead  <= position_1[10:0] - 11'd2;
    end
    wire        listed_lpd;
    wire        listed_spd;

    // Walk the defect list from entry 0 at row 0, match during the row, and
    // drain the row's leftover entries after it but never during a set-up
    reg walking;
    reg restart_walk;

    // Decode the restart from read_start and read_row, a cycle ahead of
    // setup[0] and read_index, so the walker's wide clear leaves one register
    always @(posedge clk)
        restart_walk <= !reset && read_start && read_row == 11'd0;

    always @(posedge clk)
        if (reset || (setup[2] && !row_normal))
            walking <= 1'b0;
        else if (setup[2])
            walking <= 1'b1;

    expo_defect_list defects (
        .clk          (clk),
        .reset        (reset),
        .table_clk    (table_clk),
        .table_write  (table_write),
        .table_id     (table_id),
        .table_address(table_address),
        .table_data   (table_data),
        .restart      (restart_walk),
        .row          (read_index),
        .column_ahead (centre_ahead),
        .match        (walking && centre_in_row),
        .drain        (walking && !fetching && !valid_3 && setup == 3'd0 && !read_start),
        .listed_lpd   (listed_lpd),
        .listed_spd   (listed_spd)
    );

    // Correct each exposure on its own raw neighbours
    wire [11:0] lpd_corrected;
    wire [11:0] spd_corrected;

    expo_correct lpd_correct (
        .clk           (clk),
        .pixel         (lpd_raw),
        .left_edge     (left_edge),
        .right_edge    (right_edge),
        .listed        (listed_lpd),
        .static_enable (static_defect),
        .dynamic_enable(dynamic_defect),
        .threshold     (threshold_lpd),
        .corrected     (lpd_corrected)
    );

    expo_correct spd_correct (
        .clk           (clk),
        .pixel         (spd_raw),
        .left_edge     (left_edge),
        .right_edge    (right_edge),
        .listed        (listed_spd),
        .static_enable (static_defect),
        .dynamic_enable(dynamic_defect),
        .threshold     (threshold_spd),
        .corrected     (spd_corrected)
    );

    // Hold the last nine corrected SPD codes and five LPD codes, so the output
    // column x = position - 6 can read SPD columns x - 4 to x + 4
    reg [107:0] spd_window;
    reg [59:0]  lpd_delay;
    reg [3:0]   pick;

    wire [3:0] even_position = {position_7[3:1], 1'b0};

    always @(posedge clk) begin
        spd_window <= {spd_window[95:0], spd_corrected};
        lpd_delay  <= {lpd_delay[47:0], lpd_corrected};
        if (position_7 < left_limit)
            pick <= even_position - 4'd2;
        else if (position_7 >= right_limit)
            pick <= even_position - right_base;
        else
            pick <= inner_pick;
    end

    // Select the SPD column, the LPD code and the black levels of the site
    reg        valid_9;
    reg        first_9;
    reg        last_9;
    reg [11:0] lpd_9;
    reg [11:0] spd_9;
    reg [11:0] lpd_level;
    reg [11:0] spd_level;

    wire in_row_8   = valid_8 && position_8 >= 12'd6 && position_8 <= last_position;
    wire row_odd    = read_index[0];
    wire column_odd = position_8[0];

    always @(posedge clk) begin
        valid_9 <= in_row_8 && !reset;
        first_9 <= position_8 == 12'd6;
        last_9  <= position_8 == last_position;
        lpd_9   <= lpd_delay[59:48];
        spd_9   <= spd_window[12*pick +: 12];
        if (!row_odd && !column_odd) begin
            lpd_level <= black_lpd_r;
            spd_level <= black_spd_r;
        end else if (row_odd && column_odd) begin
            lpd_level <= black_lpd_b;
            spd_level <= black_spd_b;
        end else begin
            lpd_level <= black_lpd_c;
            spd_level <= black_spd_c;
        end
    end

    // Subtract black, send zeros for gray and flush rows
    wire        zero_row  = row_gray || row_flush;
    wire [12:0] lpd_above = {1'b0, lpd_9} - {1'b0, lpd_level};
    wire [12:0] spd_above = {1'b0, spd_9} - {1'b0, spd_level};

    always @(posedge clk) begin
        out_valid     <= valid_9 && !reset;
        out_sol       <= valid_9 && first_9;
        out_eol       <= valid_9 && last_9;
        out_sof       <= valid_9 && first_9 && row_normal && read_index == 11'd0;
        out_eof       <= valid_9 && last_9 && row_normal && read_index == v_active - 1'b1;
        out_gray      <= valid_9 && row_gray;
        out_lpd_code  <= zero_row ? 12'd0 : lpd_9;
        out_spd_code  <= zero_row ? 12'd0 : spd_9;
        out_lpd_black <= zero_row || lpd_above[12] ? 12'd0 : lpd_above[11:0];
        out_spd_black <= zero_row || spd_above[12] ? 12'd0 : spd_above[11:0];
    end
endmodule

`default_nettype wire
