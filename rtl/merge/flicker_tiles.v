// LED-flicker tile map
`default_nettype none

module flicker_tiles (
    input  wire        clk,
    input  wire        reset,

    // Settings
    input  wire        enable,
    input  wire [8:0]  count,
    input  wire [7:0]  keep_count,
    input  wire        clear,

    // Site at the tile stage
    input  wire        site_valid,
    input  wire        site_sol,
    input  wire        site_eol,
    input  wire        site_sof,
    input  wire        site_eof,
    input  wire        site_gray,
    input  wire        site_at_margin,
    input  wire        site_dark_sign,

    // PS alone for the site, three cycles after it
    output reg         site_flicker,

    // One pulse for each tile that a walk leaves active
    output wire        tile_active
);

    // Tile words: {ACTIVE, HISTORY[7:0], COUNT[8:0]}
    (* ram_style = "block", no_rw_check *)
    reg [17:0] words [0:1023];
    /* verilator lint_off UNUSEDSIGNAL */
    // The oldest history bit is read but drops out of the walk.
    reg [17:0] read_word;
    /* verilator lint_on UNUSEDSIGNAL */

    reg       enable_previous;
    reg       clearing;
    reg       counting;
    reg       walking;
    reg       phase;
    reg [4:0] column;
    reg [4:0] row;
    reg [5:0] span_site;
    reg [5:0] row_site;
    reg [9:0] write_address;

    wire [9:0] address = {row, column};

    // Request a clear on reset, on the clear pulse and when the mode is switched on
    wire request = reset | clear | (enable & ~enable_previous);

    always @(posedge clk)
        enable_previous <= enable;

    // Decide whether the site is counted
    // A frame counts only if its sof finds the mode on and no clear running or requested.
    wire start_ok = enable & ~clearing & ~request;
    wire tracked  = site_valid & (site_sof ? start_ok : counting);

    always @(posedge clk)
        if (request || !enable)
            counting <= 1'b0;
        else if (site_valid && site_sof)
            counting <= start_ok;
        else if (site_valid && site_eof)
            counting <= 1'b0;

    // Count the sites of a span and the rows of a tile row
    // Both run through a de Bruijn sequence from zero, which needs no adder. State 100000 is
    // the 64th.
    wire span_end = span_site == 6'b100000;
    wire row_end  = row_site == 6'b100000;

    always @(posedge clk)
        if (tracked) begin
            if (site_sol)
                span_site <= 6'd0;
            else
                span_site <= {span_site[4:0], span_site[5] ^ span_site[4] ^ (span_site[4:0] == 5'd0)};
            if (site_sof)
                row_site <= 6'd0;
            else if (site_sol)
                row_site <= {row_site[4:0], row_site[5] ^ row_site[4] ^ (row_site[4:0] == 5'd0)};
        end

    // Step the tile address
    // The address doubles as the walk and clear counter in the blanking. The walk counts the
    // column down from the row's last tile, and the clear counts every address up.
    wire walk_read    = walking & ~phase;
    wire walk_capture = walking & phase;
    wire column_zero  = column == 5'd0;
    wire row_wrap     = tracked & site_sol & ~site_sof & row_end;
    wire [4:0] column_step = column + {{4{walking}}, 1'b1};

    always @(posedge clk) begin
        if (request || (tracked && site_sol))
            column <= 5'd0;
        else if (clearing || (tracked && span_end) || (walk_capture && !column_zero))
            column <= column_step;

        if (request || (tracked && site_sof))
            row <= 5'd0;
        else if (row_wrap || (clearing && &column))
            row <= row + 5'd1;
    end

    // Carry the site through the read
    reg tracked_t1, first_t1, eol_t1, dark_t1, at_margin_t1;
    reg tracked_t2, first_t2, last_t2, dark_t2, at_margin_t2;
    reg row_done_t1, row_done_t2, row_done_t3;
    wire last_t1 = eol_t1 | span_end;

    always @(posedge clk) begin
        if (request) begin
            tracked_t1  <= 1'b0;
            tracked_t2  <= 1'b0;
            row_done_t1 <= 1'b0;
            row_done_t2 <= 1'b0;
            row_done_t3 <= 1'b0;
        end else begin
            tracked_t1  <= tracked;
            tracked_t2  <= tracked_t1;
            row_done_t1 <= tracked & site_eol & (row_end | site_eof);
            row_done_t2 <= row_done_t1;
            row_done_t3 <= row_done_t2;
        end
        first_t1     <= site_sol | span_end;
        eol_t1       <= site_eol;
        dark_t1      <= site_at_margin & site_dark_sign & ~site_gray;
        at_margin_t1 <= site_at_margin;
        first_t2     <= first_t1;
        last_t2      <= last_t1;
        dark_t2      <= dark_t1;
        at_margin_t2 <= at_margin_t1;
    end

    // Read the tile word at the first site of a span and in the walk
    wire read_enable = (tracked_t1 & first_t1) | walk_read;

    always @(posedge clk)
        if (read_enable)
            read_word <= words[address];

    // Count the dark sites of the span
    // The first site loads the stored count, and its own dark bit is added with the second
    // site's, so that the block RAM output only ever feeds a register. Every span has at least
    // two sites, because H_ACTIVE is even. The count holds at 511.
    reg        walk_compare;
    reg  [8:0] running;
    reg        first_dark;
    wire [9:0] sum = {1'b0, running} + {8'd0, {1'b0, dark_t2} + {1'b0, first_dark}};

    always @(posedge clk) begin
        if (request || walk_compare)
            running <= 9'd0;
        else if ((tracked_t2 && first_t2) || walk_capture)
            running <= read_word[8:0];
        else if (tracked_t2)
            running <= sum[9] ? 9'd511 : sum[8:0];
        if (request)
            first_dark <= 1'b0;
        else if (tracked_t2)
            first_dark <= first_t2 & dark_t2;
    end

    // Select PS alone where the tile is active
    always @(posedge clk)
        site_flicker <= tracked_t2 & read_word[17] & at_margin_t2;

    // Step the history and test for a recurrence
    // The walk takes the dead band's count after a set frame bit and COUNT otherwise, so that
    // one compare serves both.
    reg        was_active;
    reg  [6:0] kept_history;
    reg        frame_bit;
    wire [8:0] threshold = kept_history[0] ? {1'b0, keep_count} : count;

    always @(posedge clk)
        if (request) begin
            was_active   <= 1'b0;
            kept_history <= 7'd0;
            frame_bit    <= 1'b0;
        end else begin
            if (walk_capture) begin
                was_active   <= read_word[17];
                kept_history <= read_word[15:9];
            end
            if (walk_compare)
                frame_bit <= running >= threshold;
        end

    wire [7:0] history = {kept_history, frame_bit};

    // Test for a recurrence that the new frame bit completes
    // A recurrence within the older seven bits already set ACTIVE at an earlier walk, and the
    // tile has stayed active since, so only a set frame bit below a clear bit below a set bit
    // is looked for.
    reg     gap_below_set;
    reg     clear_seen;
    integer bit_index;
    always @* begin
        gap_below_set = 1'b0;
        clear_seen    = 1'b0;
        for (bit_index = 0; bit_index < 7; bit_index = bit_index + 1) begin
            if (clear_seen && kept_history[bit_index])
                gap_below_set = 1'b1;
            clear_seen = clear_seen | ~kept_history[bit_index];
        end
    end

    wire active = (frame_bit & gap_below_set) | (was_active & (history != 8'd0));

    // Write the span count, the walked word or zero
    // The count is zero in a walk or clear write, because the compare and the request clear it.
    reg write_span;
    reg write_walk;
    reg write_clear;

    wire write_enable = write_span | write_walk | write_clear;

    assign tile_active = write_walk & active;

    always @(posedge clk) begin
        if (write_enable)
            words[write_address][8:0] <= running;
        if (write_walk || write_clear)
            words[write_address][17:9] <= {active, history};
    end

    always @(posedge clk) begin
        if (request) begin
            write_span   <= 1'b0;
            walk_compare <= 1'b0;
            write_walk   <= 1'b0;
            write_clear  <= 1'b0;
        end else begin
            write_span   <= tracked_t2 & last_t2;
            walk_compare <= walk_capture;
            write_walk   <= walk_compare;
            write_clear  <= clearing;
        end
        if (walk_capture || clearing || (tracked_t1 && last_t1))
            write_address <= address;
    end

    // Walk the tile row in the blanking
    // A tile is read, captured, compared and written in four cycles, and a new tile starts every
    // second cycle.
    always @(posedge clk) begin
        phase <= walking & ~phase;
        if (request)
            walking <= 1'b0;
        else if (row_done_t3)
            walking <= 1'b1;
        else if (walk_capture && column_zero)
            walking <= 1'b0;
    end

    // Clear every word
    always @(posedge clk)
        if (request)
            clearing <= 1'b1;
        else if (clearing && &address)
            clearing <= 1'b0;

endmodule

`default_nettype wire
