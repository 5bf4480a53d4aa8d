// Output link transmitter
`default_nettype none

module lvds_tx #(
    parameter [1:0] CAMERA         = 2'd0,
    parameter       FIFO_ADDR_BITS = 10
) (
    // Core side
    input  wire        clk,
    input  wire        reset,
    input  wire        in_valid,
    input  wire        in_sol,
    // Rows are framed by sol and the row length, so eol and eof are not used
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire        in_eol,
    input  wire        in_eof,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire        in_sof,
    input  wire        in_gray,
    input  wire [15:0] in_word,
    input  wire        camera_valid,
    input  wire [10:0] h_active,
    input  wire        line_toggle,

    // Transmit side
    input  wire        tx_sclk,
    input  wire        tx_reset,
    output wire [11:0] tx_bits,
    output reg         underrun
);
    localparam [1:0] ENTRY_PIXEL  = 2'd0;
    localparam [1:0] ENTRY_HEADER = 2'd1;

    localparam [15:0] IDLE_WORD = 16'hAAAA;
    localparam [15:0] GRAY_WORD = 16'h8080;

    // Write a header entry at each row start, then the pixel words
    wire        write_full;
    reg         entry_write;
    reg  [17:0] entry_data;
    reg  [10:0] row_count;
    reg         held_valid;
    reg  [15:0] held_word;
    reg         row_open;

    wire        row_start  = in_valid && in_sol;
    wire [10:0] row_index  = in_sof ? 11'd0 : row_count + 11'd1;
    wire        refused    = entry_write && write_full;

    // Delay each pixel by one cycle so that the header goes first. A row that
    // loses a word (FIFO flush or overflow) is dropped to its end, and writing
    // resumes at the next row start.
    always @(posedge clk) begin
        held_valid  <= in_valid && !reset;
        held_word   <= in_word;
        entry_write <= 1'b0;

        if (row_start) begin
            row_count   <= row_index;
            row_open    <= 1'b1;
            entry_write <= 1'b1;
            entry_data  <= {ENTRY_HEADER, 1'b0, in_sof, in_gray, camera_valid, 1'b0, row_index};
        end else if (refused) begin
            row_open    <= 1'b0;
        end else if (held_valid && row_open) begin
            entry_write <= 1'b1;
            entry_data  <= {ENTRY_PIXEL, held_word};
        end

        if (reset) begin
            row_count   <= 11'd0;
            row_open    <= 1'b0;
            entry_write <= 1'b0;
        end
    end

    // Cross to the transmit clock
    wire        fifo_empty;
    wire        fifo_flush;
    wire        fifo_read;
    wire [17:0] fifo_data;

    async_fifo #(
        .WIDTH    (18),
        .ADDR_BITS(FIFO_ADDR_BITS)
    ) fifo (
        .write_clk   (clk),
        .write_reset (reset),
        .write_enable(entry_write),
        .write_data  (entry_data),
        .write_full  (write_full),
        .read_clk    (tx_sclk),
        .read_reset  (tx_reset),
        .read_enable (fifo_read),
        .read_data   (fifo_data),
        .read_empty  (fifo_empty),
        .read_flush  (fifo_flush)
    );

    // Synchronize the line strobe. The edge register follows the toggle
    // during reset, so no strobe is left over when the reset ends.
    wire line_level;
    reg  line_last;

    sync_bit line_sync (
        .clk     (tx_sclk),
        .reset   (1'b0),
        .data_in (line_toggle),
        .data_out(line_level)
    );

    always @(posedge tx_sclk)
        line_last <= line_level;

    // Keep a show-ahead buffer of four entries. The FIFO output lands in one
    // register with no logic in front of it, because the block RAM output
    // alone takes most of the cycle. The head flags show an entry from the
    // cycle after it reaches the buffer.
    reg  [17:0] landing;
    reg         landed;
    reg  [71:0] buffer;
    reg   [1:0] buffer_write;
    reg   [1:0] buffer_read;
    reg   [2:0] buffer_count;
    reg         fetched;
    reg         head_header;
    reg         head_pixel;
    wire        buffer_pop;

    wire [2:0] buffer_claimed = buffer_count + {2'd0, fetched} + {2'd0, landed};

    assign fifo_read = !fifo_empty && !tx_reset && buffer_claimed < 3'd4;

    always @(posedge tx_sclk) begin
        landing <= fifo_data;
        if (landed)
            case (buffer_write)
                2'd0:    buffer[17:0]  <= landing;
                2'd1:    buffer[35:18] <= landing;
                2'd2:    buffer[53:36] <= landing;
                default: buffer[71:54] <= landing;
            endcase
    end

    // Pick the entry at the read pointer and the type of the one after it
    reg [17:0] entry_here;
    reg  [1:0] type_next;
    always @* begin
        case (buffer_read)
            2'd0:    begin entry_here = buffer[17:0];  type_next = buffer[35:34]; end
            2'd1:    begin entry_here = buffer[35:18]; type_next = buffer[53:52]; end
            2'd2:    begin entry_here = buffer[53:36]; type_next = buffer[71:70]; end
            default: begin entry_here = buffer[71:54]; type_next = buffer[17:16]; end
        endcase
    end

    // The entry type is kept decoded in the head flags
    /* verilator lint_off UNUSEDSIGNAL */
    wire [17:0] head = entry_here;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge tx_sclk) begin
        fetched <= fifo_read;
        landed  <= fetched;
        if (landed)
            buffer_write <= buffer_write + 2'd1;
        if (buffer_pop)
            buffer_read <= buffer_read + 2'd1;
        buffer_count <= buffer_count + {2'd0, landed} - {2'd0, buffer_pop};
        head_header  <= buffer_pop ? buffer_count >= 3'd2 && type_next == ENTRY_HEADER
                                   : buffer_count != 3'd0 && entry_here[17:16] == ENTRY_HEADER;
        head_pixel   <= buffer_pop ? buffer_count >= 3'd2 && type_next != ENTRY_HEADER
                                   : buffer_count != 3'd0 && entry_here[17:16] != ENTRY_HEADER;
        if (tx_reset) begin
            fetched      <= 1'b0;
            landed       <= 1'b0;
            buffer_write <= 2'd0;
            buffer_read  <= 2'd0;
            buffer_count <= 3'd0;
            head_header  <= 1'b0;
            head_pixel   <= 1'b0;
        end
    end

    // Send one 16-bit word per lane every four cycles
    localparam [2:0] SECTION_IDLE   = 3'd0;
    localparam [2:0] SECTION_START  = 3'd1;
    localparam [2:0] SECTION_HEADER = 3'd2;
    localparam [2:0] SECTION_PIXEL  = 3'd3;
    localparam [2:0] SECTION_END    = 3'd4;
    localparam [2:0] SECTION_STATUS = 3'd5;
    localparam [2:0] SECTION_CRC    = 3'd6;

    reg   [2:0] section;
    reg   [1:0] phase;
    reg   [1:0] sync_index;
    reg  [47:0] lanes;
    reg  [47:0] staged;
    reg  [10:0] pixels_left;
    reg         fetch_slot;
    reg   [2:0] plan_section;
    reg  [15:0] plan_word;
    reg         plan_pixels;
    reg         row_frame_start;
    reg         row_gray;
    reg         row_camera_valid;
    reg  [10:0] row_number;
    reg  [11:0] frame_count;
    reg  [15:0] crc;
    reg  [15:0] crc_word;
    reg         crc_enable;

    // Flags that decide a buffer pop, with their values for the next cycle.
    // The pop then takes one LUT level, which keeps the head loop short.
    reg         idle;
    reg         fetch_active;
    reg         pixels_remain;
    reg         row_underrun;
    reg         header_sink;
    reg         pixel_sink;

    wire row_begin  = header_sink && head_header;
    wire want_pixel = fetch_active && pixels_remain;
    wire take_pixel = pixel_sink && head_pixel;
    wire missing    = want_pixel && !take_pixel;
    wire discard    = idle && head_pixel;
    wire slot_end   = phase == 2'd3;

    assign buffer_pop = row_begin || take_pixel || discard;

    wire plan_fetch = plan_section == SECTION_HEADER || (plan_pixels && pixels_remain);

    wire idle_next          = tx_reset || (!row_begin && (slot_end ? plan_section == SECTION_IDLE : idle));
    wire fetch_active_next  = !tx_reset && !row_begin && (slot_end ? plan_fetch : fetch_slot && phase != 2'd2);
    wire pixels_remain_next = row_begin ? h_active != 11'd0 : want_pixel ? pixels_left != 11'd1 : pixels_remain;
    wire row_underrun_next  = !row_begin && (row_underrun || missing);
    wire strobe_next        = line_level != line_last && !tx_reset;

    always @(posedge tx_sclk) begin
        idle          <= idle_next;
        fetch_active  <= fetch_active_next;
        pixels_remain <= pixels_remain_next;
        row_underrun  <= row_underrun_next;
        header_sink   <= idle_next && strobe_next;
        pixel_sink    <= fetch_active_next && pixels_remain_next && !row_underrun_next;
    end

    // Count the entries fetched before the last flush and mark a row that
    // began on one of them, or that a flush met. The flush shows on the read
    // side before the buffer runs dry, so it is seen ahead of the first
    // missing word.
    reg   [2:0] stale_entries;
    reg         flush_last;
    reg         row_excused;

    always @(posedge tx_sclk) begin
        flush_last <= fifo_flush;
        if (fifo_flush && !flush_last)
            stale_entries <= buffer_claimed - {2'd0, buffer_pop};
        else if (buffer_pop && stale_entries != 3'd0)
            stale_entries <= stale_entries - 3'd1;
        if (row_begin)
            row_excused <= stale_entries != 3'd0 || fifo_flush;
        else if (fifo_flush)
            row_excused <= 1'b1;
        if (tx_reset) begin
            stale_entries <= 3'd0;
            row_excused   <= 1'b0;
        end
    end

    // Pick the sync word of a start or end of row
    function [15:0] sync_word;
        input [1:0] index;
        input       row_end;
        case (index)
            2'd0:    sync_word = 16'hFFFF;
            2'd3:    sync_word = row_end ? 16'h9000 : 16'h8000;
            default: sync_word = 16'h0000;
        endcase
    endfunction

    // Advance the CRC-16/CCITT-FALSE by one word, most significant bit first
    function [15:0] crc_next;
        input [15:0] state;
        input [15:0] word;
        integer i;
        reg feedback;
        begin
            crc_next = state;
            for (i = 15; i >= 0; i = i - 1) begin
                feedback = crc_next[15] ^ word[i];
                crc_next = {crc_next[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
            end
        end
    endfunction

    wire [15:0] header_word = {1'b1, row_frame_start, CAMERA, 1'b0, row_number};
    wire [15:0] status_word = {1'b1, row_camera_valid, row_gray, 1'b0, frame_count};

    // Plan the section and word of the next slot
    reg  [2:0] next_section;
    reg [15:0] next_word;
    reg        next_pixels;
    always @* begin
        next_section = SECTION_IDLE;
        next_word    = IDLE_WORD;
        next_pixels  = 1'b0;
        case (section)
            SECTION_START: begin
                next_section = sync_index == 2'd3 ? SECTION_HEADER : SECTION_START;
                next_word    = sync_index == 2'd3 ? header_word : sync_word(sync_index + 2'd1, 1'b0);
            end
            SECTION_HEADER, SECTION_PIXEL: begin
                next_section = fetch_slot ? SECTION_PIXEL : SECTION_END;
                next_word    = sync_word(2'd0, 1'b1);
                next_pixels  = fetch_slot;
            end
            SECTION_END: begin
                next_section = sync_index == 2'd3 ? SECTION_STATUS : SECTION_END;
                next_word    = sync_index == 2'd3 ? status_word : sync_word(sync_index + 2'd1, 1'b1);
            end
            SECTION_STATUS: begin
                next_section = SECTION_CRC;
                next_word    = crc;
            end
            default: ;
        endcase
    end

    always @(posedge tx_sclk) begin
        // Take the next pixel word or stand in for it
        if (fetch_active) begin
            case (phase)
                2'd0:    staged[15:0]  <= take_pixel ? head[15:0] : GRAY_WORD;
                2'd1:    staged[31:16] <= take_pixel ? head[15:0] : GRAY_WORD;
                default: staged[47:32] <= take_pixel ? head[15:0] : GRAY_WORD;
            endcase
        end
        if (want_pixel)
            pixels_left <= pixels_left - 11'd1;
        crc_word   <= take_pixel ? head[15:0] : GRAY_WORD;
        crc_enable <= want_pixel;
        if (crc_enable)
            crc <= crc_next(crc, crc_word);

        if (phase == 2'd2) begin
            plan_section <= next_section;
            plan_word    <= next_word;
            plan_pixels  <= next_pixels;
        end

        // Shift each lane by one nibble, or load the next word at the slot end
        lanes <= {lanes[43:32], IDLE_WORD[3:0], lanes[27:16], IDLE_WORD[3:0], lanes[11:0], IDLE_WORD[3:0]};
        phase <= phase + 2'd1;

        if (row_begin) begin
            row_frame_start  <= head[14];
            row_gray         <= head[13];
            row_camera_valid <= head[12];
            row_number       <= head[10:0];
            if (head[14])
                frame_count <= frame_count + 12'd1;
            pixels_left <= h_active;
            crc         <= 16'hFFFF;
            section     <= SECTION_START;
            sync_index  <= 2'd0;
            fetch_slot  <= 1'b0;
            phase       <= 2'd0;
            lanes       <= {3{sync_word(2'd0, 1'b0)}};
        end else if (slot_end) begin
            section    <= plan_section;
            sync_index <= plan_section == section ? sync_index + 2'd1 : 2'd0;
            fetch_slot <= plan_fetch;
            lanes      <= plan_pixels ? staged : {3{plan_word}};
        end

        // Flag the first missing word of a row. The writer is slower than the
        // link, so a row never catches up once a word is missing, and every
        // later word of the row is sent as gray to keep the pixels in place.
        // A row cut by a FIFO flush is not flagged, because its words were
        // removed by a reset, not sent late.
        underrun <= missing && !row_underrun && !row_excused && !fifo_flush;

        if (tx_reset) begin
            section     <= SECTION_IDLE;
            fetch_slot  <= 1'b0;
            crc_enable  <= 1'b0;
            frame_count <= 12'd0;
            underrun    <= 1'b0;
            phase       <= 2'd0;
            plan_section <= SECTION_IDLE;
            lanes       <= {3{IDLE_WORD}};
        end
    end

    assign tx_bits = {lanes[47:44], lanes[31:28], lanes[15:12]};
endmodule

`default_nettype wire
