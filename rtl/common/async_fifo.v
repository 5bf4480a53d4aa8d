// Dual-clock FIFO
`default_nettype none

module async_fifo #(
    parameter WIDTH     = 36,
    parameter ADDR_BITS = 9
) (
    input  wire             write_clk,
    input  wire             write_reset,
    input  wire             write_enable,
    input  wire [WIDTH-1:0] write_data,
    output wire             write_full,

    input  wire             read_clk,
    input  wire             read_reset,
    input  wire             read_enable,
    output reg  [WIDTH-1:0] read_data,
    output wire             read_empty,
    output wire             read_flush
);
    localparam PTR_BITS = ADDR_BITS + 1;
    localparam [PTR_BITS-1:0] PTR_ZERO = {PTR_BITS{1'b0}};
    localparam [PTR_BITS-1:0] PTR_ONE  = {{(PTR_BITS-1){1'b0}}, 1'b1};

    // A reset of either side is turned into one flush that the read side
    // runs. The side that asks for it stops moving its pointer, the other
    // side stops too, and a pointer is cleared only while the far side is
    // stopped, because a cleared Gray pointer changes several bits at once.
    localparam [1:0] READ_SETTLE = 2'd0;
    localparam [1:0] READ_RUN    = 2'd1;
    localparam [1:0] READ_ASK    = 2'd2;
    localparam [1:0] READ_CLEAR  = 2'd3;

    reg [WIDTH-1:0] memory [0:(1<<ADDR_BITS)-1];

    // Write side registers
    reg [ADDR_BITS-1:0] write_address;
    reg [PTR_BITS-1:0] write_binary_next;
    reg [PTR_BITS-1:0] write_gray;
    reg [PTR_BITS-1:0] write_gray_next;
    reg                write_match;
    reg                write_request;
    reg                write_ack;
    reg                write_blocked;
    wire               flush_command_w;
    wire [PTR_BITS-1:0] read_gray_w;

    // Read side registers
    reg [ADDR_BITS-1:0] read_address;
    reg [PTR_BITS-1:0] read_binary_next;
    reg [PTR_BITS-1:0] read_gray;
    reg [PTR_BITS-1:0] read_gray_next;
    reg                read_match;
    reg [1:0]          read_state;
    reg                read_pending;
    wire               write_request_r;
    wire               write_ack_r;
    wire [PTR_BITS-1:0] write_gray_r;

    // Power-up values match the end of a flush
    initial begin
        write_address     = {ADDR_BITS{1'b0}};
        write_binary_next = PTR_ONE;
        write_gray        = PTR_ZERO;
        write_gray_next   = PTR_ONE;
        write_match       = 1'b0;
        write_request     = 1'b1;
        write_ack         = 1'b0;
        write_blocked     = 1'b1;
        read_address      = {ADDR_BITS{1'b0}};
        read_binary_next  = PTR_ONE;
        read_gray         = PTR_ZERO;
        read_gray_next    = PTR_ONE;
        read_match        = 1'b1;
        read_state        = READ_SETTLE;
        read_pending      = 1'b1;
    end

    // Cross the pointers and the flush handshake. READ_ASK and READ_CLEAR are
    // the two states with bit 1 set, so the command leaves one flop.
    sync_bit #(.WIDTH(PTR_BITS + 1)) write_side_sync (
        .clk     (write_clk),
        .reset   (1'b0),
        .data_in ({read_state[1], read_gray}),
        .data_out({flush_command_w, read_gray_w})
    );

    sync_bit #(.WIDTH(PTR_BITS + 2)) read_side_sync (
        .clk     (read_clk),
        .reset   (1'b0),
        .data_in ({write_request, write_ack, write_gray}),
        .data_out({write_request_r, write_ack_r, write_gray_r})
    );

    // Full and empty are registered from both possible next pointers. They
    // lag the far pointer by one cycle, which only errs towards full or empty.
    wire [PTR_BITS-1:0] full_pattern = {~read_gray_w[PTR_BITS-1:PTR_BITS-2], read_gray_w[PTR_BITS-3:0]};
    wire [PTR_BITS-1:0] write_after  = write_binary_next + 1'b1;
    wire [PTR_BITS-1:0] read_after   = read_binary_next + 1'b1;

    // Write port
    wire write_hold = write_reset || write_blocked || flush_command_w;
    wire write_accept = write_enable && !write_hold && !write_match;

    assign write_full = write_hold || write_match;

    always @(posedge write_clk)
        if (write_accept)
            memory[write_address] <= write_data;

    // Clear the write pointer on the flush command, then acknowledge
    always @(posedge write_clk) begin
        if (flush_command_w) begin
            write_address     <= {ADDR_BITS{1'b0}};
            write_binary_next <= PTR_ONE;
            write_gray        <= PTR_ZERO;
            write_gray_next   <= PTR_ONE;
        end else if (write_accept) begin
            write_address     <= write_binary_next[ADDR_BITS-1:0];
            write_binary_next <= write_after;
            write_gray        <= write_gray_next;
            write_gray_next   <= write_after ^ (write_after >> 1);
        end

        write_match <= write_accept ? write_gray_next == full_pattern : write_gray == full_pattern;
        write_ack   <= flush_command_w && write_gray == PTR_ZERO;

        if (write_reset)
            write_request <= 1'b1;
        else if (flush_command_w)
            write_request <= 1'b0;

        // Keep write_request || write_ack in one flop for the accept decode
        write_blocked <= write_reset || (write_request && !flush_command_w)
                      || (flush_command_w && write_gray == PTR_ZERO);
    end

    // Read port
    wire read_hold = read_reset || read_state != READ_RUN;
    wire read_accept = read_enable && !read_hold && !read_match;

    assign read_empty = read_hold || read_match;
    assign read_flush = read_state != READ_RUN;

    always @(posedge read_clk)
        if (read_accept)
            read_data <= memory[read_address];

    // Run the flush
    always @(posedge read_clk) begin
        if (read_accept) begin
            read_address     <= read_binary_next[ADDR_BITS-1:0];
            read_binary_next <= read_after;
            read_gray        <= read_gray_next;
            read_gray_next   <= read_after ^ (read_after >> 1);
        end

        read_match <= read_accept ? read_gray_next == write_gray_r : read_gray == write_gray_r;

        if (read_reset) begin
            read_state   <= READ_SETTLE;
            read_pending <= 1'b1;
        end else begin
            case (read_state)
                READ_SETTLE:
                    if (!write_ack_r)
                        read_state <= read_pending || write_request_r ? READ_ASK : READ_RUN;
                READ_RUN:
                    if (write_request_r)
                        read_state <= READ_ASK;
                READ_ASK:
                    if (write_ack_r) begin
                        read_address     <= {ADDR_BITS{1'b0}};
                        read_binary_next <= PTR_ONE;
                        read_gray        <= PTR_ZERO;
                        read_gray_next   <= PTR_ONE;
                        read_pending     <= 1'b0;
                        read_state       <= READ_CLEAR;
                    end
                default:
                    if (!write_request_r)
                        read_state <= READ_SETTLE;
            endcase
        end
    end
endmodule

`default_nettype wire
