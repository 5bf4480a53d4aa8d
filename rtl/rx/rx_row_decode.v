// Lane deskew and row decode
`default_nettype none

module rx_row_decode #(
    parameter MAX_SKEW = 4
) (
    input  wire        clk,
    input  wire        clear,
    input  wire        enable,
    input  wire [2:0]  word_valid,
    input  wire [35:0] words,
    input  wire [2:0]  word_sync,
    output wire        entry_write,
    output wire [35:0] entry_data,
    input  wire        entry_full,
    output reg         row_good,
    output reg         row_error,
    output reg         row_boundary
);
    localparam [2:0] SEARCH = 3'd0;
    localparam [2:0] HEADER = 3'd1;
    localparam [2:0] CHECK  = 3'd2;
    localparam [2:0] ROW    = 3'd3;
    localparam [2:0] CLOSE  = 3'd4;

    localparam [2:0] LANE_DATA  = 3'd0;
    localparam [2:0] LANE_EOR1  = 3'd1;
    localparam [2:0] LANE_EOR2  = 3'd2;
    localparam [2:0] LANE_EOR3  = 3'd3;
    localparam [2:0] LANE_DONE  = 3'd4;

    localparam [4:0] SKEW_COUNT = MAX_SKEW + 1;

    // Lane FIFOs hold the word, its sync tag and its class
    localparam SOR  = 12;
    localparam EOR  = 13;
    localparam ONES = 14;
    localparam ZERO = 15;
    localparam TAG  = 16;

    wire [50:0] head;
    wire [2:0]  present;
    wire [2:0]  over_skew;
    reg  [2:0]  pop;

    genvar g;
    generate
        for (g = 0; g < 3; g = g + 1) begin : gen_lane
            reg  [16:0] memory [0:15];
            reg  [4:0]  write_pointer;
            reg  [4:0]  read_pointer;
            wire [11:0] value = words[12*g +: 12];
            wire        sync = word_sync[g];
            wire        full = write_pointer == {~read_pointer[4], read_pointer[3:0]};
            wire        push = word_valid[g] && !full;
            wire [4:0]  depth = write_pointer - read_pointer;

            always @(posedge clk)
                if (push)
                    memory[write_pointer[3:0]] <= {sync, value == 12'h000, value == 12'hFFF,
                                                   sync && value == 12'h900, sync && value == 12'h800, value};

            always @(posedge clk)
                if (clear) begin
                    write_pointer <= 5'd0;
                    read_pointer  <= 5'd0;
                end else begin
                    if (push)
                        write_pointer <= write_pointer + 1'b1;
                    if (pop[g])
                        read_pointer <= read_pointer + 1'b1;
                end

            // Register the head; it is stale for one cycle after a pop
            reg [16:0] head_word;
            reg        head_present;
            reg        crowded;

            always @(posedge clk) begin
                head_word    <= memory[read_pointer[3:0]];
                head_present <= write_pointer != read_pointer && !clear && !pop[g];
                crowded      <= depth > SKEW_COUNT;
            end

            assign over_skew[g] = crowded;

            assign head[17*g +: 17] = head_word;
            assign present[g]       = head_present;
        end
    endgenerate

    wire [16:0] head_0 = head[16:0];
    wire [16:0] head_1 = head[33:17];
    wire [16:0] head_2 = head[50:34];

    // Decoder state
    reg        active;
    reg [2:0]  state;
    reg        agree;
    reg [2:0]  lane_state_0;
    reg [2:0]  lane_state_1;
    reg [2:0]  lane_state_2;
    reg        tail;
    reg        lane_error;
    reg [9:0]  word_count;
    reg [11:0] pixel_count;

    // Pixel packer
    reg [47:0] pixel;
    reg [2:0]  held;

    // Entry register and row drop after a refused write
    reg        entry_valid;
    reg        entry_start;
    reg [35:0] entry_value;
    reg        dropping;

    assign entry_write = entry_valid && (entry_start || !dropping);
    assign entry_data  = entry_value;

    // Classify the heads
    wire [2:0] head_sor;
    wire [2:0] lane_open;
    wire [2:0] lane_data;
    assign head_sor[0]  = present[0] && head_0[SOR];
    assign head_sor[1]  = present[1] && head_1[SOR];
    assign head_sor[2]  = present[2] && head_2[SOR];
    assign lane_open[0] = lane_state_0 != LANE_DONE;
    assign lane_open[1] = lane_state_1 != LANE_DONE;
    assign lane_open[2] = lane_state_2 != LANE_DONE;
    assign lane_data[0] = lane_state_0 == LANE_DATA;
    assign lane_data[1] = lane_state_1 == LANE_DATA;
    assign lane_data[2] = lane_state_2 == LANE_DATA;

    wire [2:0] head_eor = present & {head_2[EOR], head_1[EOR], head_0[EOR]};
    wire skewed = |(head_sor & over_skew);
    wire [2:0] stray_tag = present & ~head_sor & {head_2[TAG] && !head_2[EOR], head_1[TAG] && !head_1[EOR],
                                                  head_0[TAG] && !head_0[EOR]};
    wire headers_agree = head_0[11:0] == head_1[11:0] && head_1[11:0] == head_2[11:0];

    // A row step pops one word from every lane that has not finished. The
    // words are decoded a cycle later, from the heads that the pop left stale.
    wire row_step = state == ROW && ((present | ~lane_open) == 3'b111) && held != 3'd4;
    reg  row_take;
    wire [2:0] ends = lane_open & lane_data & {head_2[ONES], head_1[ONES], head_0[ONES]};
    wire [2:0] pixels = lane_open & lane_data & ~ends;
    wire pixels_prefix = pixels == 3'b000 || pixels == 3'b001 || pixels == 3'b011 || pixels == 3'b111;
    wire [1:0] pixel_number = {1'b0, pixels[0]} + {1'b0, pixels[1]} + {1'b0, pixels[2]};

    // Check the end-of-row words of one lane
    function [3:0] lane_next;
        input [2:0]  current;
        input [16:0] word;
        begin
            case (current)
                LANE_DATA: lane_next = {1'b0, word[ONES] ? LANE_EOR1 : LANE_DATA};
                LANE_EOR1: lane_next = word[ZERO] ? {1'b0, LANE_EOR2} : {1'b1, LANE_DONE};
                LANE_EOR2: lane_next = word[ZERO] ? {1'b0, LANE_EOR3} : {1'b1, LANE_DONE};
                LANE_EOR3: lane_next = {!word[EOR], LANE_DONE};
                default:   lane_next = {1'b0, LANE_DONE};
            endcase
        end
    endfunction

    wire [3:0] next_0 = lane_next(lane_state_0, head_0);
    wire [3:0] next_1 = lane_next(lane_state_1, head_1);
    wire [3:0] next_2 = lane_next(lane_state_2, head_2);
    wire [2:0] next_done = {next_2[2:0] == LANE_DONE || !lane_open[2], next_1[2:0] == LANE_DONE || !lane_open[1],
                            next_0[2:0] == LANE_DONE || !lane_open[0]};
    wire step_error = (lane_open[0] && next_0[3]) || (lane_open[1] && next_1[3]) || (lane_open[2] && next_2[3])
                   || !pixels_prefix || (tail && pixels != 3'b000);

    always @(*) begin
        pop = 3'b000;
        if (active) begin
            case (state)
                SEARCH:
                    if (&head_sor)
                        pop = 3'b111;
                    else if (skewed)
                        pop = head_sor | (present & ~head_sor);
                    else
                        pop = present & ~head_sor;
                CHECK:
                    pop = 3'b111;
                ROW:
                    pop = row_step ? lane_open : 3'b000;
                default:
                    pop = 3'b000;
            endcase
        end
    end

    always @(posedge clk) begin
        row_good  <= 1'b0;
        row_error <= 1'b0;
        row_boundary <= 1'b0;

        // Drop the rest of a row once the FIFO refuses one of its entries
        if (entry_valid && entry_start)
            dropping <= entry_full;
        else if (entry_valid && entry_full)
            dropping <= 1'b1;

        entry_valid <= 1'b0;
        entry_start <= 1'b0;

        active   <= enable && !clear;
        row_take <= row_step && !clear;

        if (clear || !active) begin
            state    <= SEARCH;
            held     <= 3'd0;
            dropping <= 1'b1;
        end else begin
            // Write two pixels per entry
            if (held >= 3'd2) begin
                entry_valid <= 1'b1;
                entry_value <= {2'b00, 10'd0, pixel[47:24]};
            end

            case (state)
                // Mark a row boundary at the SORs of a row, or at the EOR of a row that the
                // search passes over. The search pops every present head that is not a SOR, so
                // the EOR heads are tested without the pop decode.
                SEARCH: begin
                    row_boundary <= &head_sor || |head_eor;
                    if (&head_sor)
                        state <= HEADER;
                    else if (skewed || |stray_tag)
                        row_error <= 1'b1;
                end

                // Compare the headers, then take them a cycle later
                HEADER:
                    if (&present) begin
                        agree <= headers_agree;
                        state <= CHECK;
                    end

                CHECK: begin
                    if (agree) begin
                        entry_valid <= 1'b1;
                        entry_start <= 1'b1;
                        entry_value <= {2'b01, 22'd0, head_0[11:0]};
                        state       <= ROW;
                    end else begin
                        row_error <= 1'b1;
                        state     <= SEARCH;
                    end
                    lane_state_0 <= LANE_DATA;
                    lane_state_1 <= LANE_DATA;
                    lane_state_2 <= LANE_DATA;
                    tail         <= 1'b0;
                    lane_error   <= 1'b0;
                    word_count   <= 10'd0;
                    pixel_count  <= 12'd0;
                end

                ROW:
                    if (row_take) begin
                        lane_state_0 <= next_0[2:0];
                        lane_state_1 <= next_1[2:0];
                        lane_state_2 <= next_2[2:0];
                        if (pixels != 3'b000 && pixels != 3'b111)
                            tail <= 1'b1;
                        if (step_error)
                            lane_error <= 1'b1;
                        word_count  <= word_count + 1'b1;
                        pixel_count <= pixel_count + {10'd0, pixel_number};
                        if (&next_done || &word_count) begin
                            if (&word_count)
                                lane_error <= 1'b1;
                            state <= CLOSE;
                        end
                    end

                default:
                    // Flush an odd pixel, then close the row
                    if (held == 3'd1) begin
                        entry_valid <= 1'b1;
                        entry_value <= {2'b00, 10'd0, pixel[47:36], 12'h000};
                    end else if (held == 3'd0) begin
                        entry_valid <= 1'b1;
                        entry_value <= {2'b10, 21'd0, lane_error, pixel_count};
                        row_good    <= !lane_error;
                        row_error   <= lane_error;
                        state       <= SEARCH;
                    end
            endcase

            // Shift out two pixels and append the new ones in lane order
            begin : pack
                reg [2:0]  remain;
                reg [47:0] next;
                remain = held >= 3'd2 ? held - 3'd2 : held;
                next   = held >= 3'd2 ? {pixel[23:0], 24'd0} : pixel;
                if (state == CLOSE && held == 3'd1)
                    remain = 3'd0;
                if (row_take) begin
                    if (remain == 3'd0)
                        next = {head_0[11:0], head_1[11:0], head_2[11:0], 12'd0};
                    else
                        next = {next[47:36], head_0[11:0], head_1[11:0], head_2[11:0]};
                    remain = remain + {1'b0, pixel_number};
                end
                pixel <= next;
                held  <= remain;
            end
        end
    end
endmodule

`default_nettype wire
