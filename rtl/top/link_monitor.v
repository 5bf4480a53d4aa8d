// Camera link monitor
`default_nettype none

module link_monitor #(
    parameter [7:0]  ABSENT_CYCLES = 8'd200,
    parameter [4:0]  PRESENT_EDGES = 5'd16,
    parameter [6:0]  RETRY_LINES   = 7'd64
) (
    input  wire        clk,
    input  wire        reset,

    input  wire        clock_toggle,
    input  wire        restart_request,
    input  wire        seq_ready,
    input  wire        rx_locked,

    input  wire        line_start,
    input  wire        frame_start,
    input  wire [10:0] read_row,
    input  wire [10:0] v_active,
    input  wire [3:0]  watchdog_rows,
    input  wire        row_missing,
    input  wire        row_present,
    input  wire        row_zero_ready,

    output reg         seq_restart,
    output reg         rx_hold,
    output reg         relock,
    output wire        link_live,
    output wire        clock_present,
    output reg  [2:0]  state,
    output reg         lost_event,
    output reg         relock_event
);
    localparam [2:0] NOCLOCK = 3'd0;
    localparam [2:0] RESTART = 3'd1;
    localparam [2:0] TRAIN   = 3'd2;
    localparam [2:0] WAIT    = 3'd3;
    localparam [2:0] LIVE    = 3'd4;

    // Synchronize the reset-free clock-present toggle
    wire toggle_sync;
    sync_bit toggle_sync_inst (
        .clk     (clk),
        .reset   (1'b0),
        .data_in (clock_toggle),
        .data_out(toggle_sync)
    );

    reg       toggle_last;
    reg [7:0] quiet;
    reg [4:0] edges;
    reg       present;
    wire      toggle_edge = toggle_sync ^ toggle_last;

    // Declare the clock absent after 2 us without an edge, present after 16 edges
    always @(posedge clk) begin
        toggle_last <= toggle_sync;
        if (reset) begin
            quiet <= 8'd0;
            edges <= 5'd0;
            present <= 1'b0;
        end else if (toggle_edge) begin
            quiet <= 8'd0;
            if (!present) begin
                edges <= edges + 5'd1;
                if (edges == PRESENT_EDGES - 5'd1)
                    present <= 1'b1;
            end
        end else if (quiet == ABSENT_CYCLES) begin
            present <= 1'b0;
            edges <= 5'd0;
        end else begin
            quiet <= quiet + 8'd1;
        end
    end

    assign clock_present = present;

    // Count consecutive missing rows inside the active window
    // The aligner decides present or missing for each active row in one cycle, four cycles after
    // its read start, so the count is cleared by that decision and never by the read start.
    reg [3:0] missing;
    wire      active_row = read_row < v_active;

    always @(posedge clk) begin
        if (reset || state != LIVE || row_present)
            missing <= 4'd0;
        else if (row_missing && missing != 4'hF)
            missing <= missing + 4'd1;
    end

    wire row_loss = state == LIVE && watchdog_rows != 4'd0 && missing >= watchdog_rows;

    // Note a complete sensor row 0 while waiting for the frame start
    reg row_zero_seen;

    always @(posedge clk) begin
        if (reset || state != WAIT)
            row_zero_seen <= 1'b0;
        else if (row_zero_ready)
            row_zero_seen <= 1'b1;
    end

    // Retry timer in lines
    reg [6:0] lines;
    wire      retry_expired = lines == RETRY_LINES;

    // Take an expired retry only inside the master active window. A receiver that
    // has trained in the vertical blanking then waits for row 0 of the next frame,
    // which completes before the master reads it, instead of training again.
    reg active_line;

    always @(posedge clk)
        active_line <= active_row;

    // Sequence restart, training, wait and live video
    always @(posedge clk) begin
        seq_restart <= 1'b0;
        relock <= 1'b0;
        lost_event <= 1'b0;
        relock_event <= 1'b0;
        if (line_start && !retry_expired)
            lines <= lines + 7'd1;

        if (reset) begin
            state <= NOCLOCK;
            rx_hold <= 1'b1;
            lines <= 7'd0;
        end else if (!present && state != NOCLOCK) begin
            state <= NOCLOCK;
            rx_hold <= 1'b1;
            lost_event <= state == LIVE;
        end else begin
            case (state)
                NOCLOCK:
                    if (present) begin
                        state <= RESTART;
                        seq_restart <= 1'b1;
                    end
                RESTART:
                    if (seq_ready && !seq_restart) begin
                        state <= TRAIN;
                        rx_hold <= 1'b0;
                        lines <= 7'd0;
                    end
                TRAIN:
                    if (rx_locked) begin
                        state <= WAIT;
                    end else if (retry_expired && active_line) begin
                        state <= RESTART;
                        rx_hold <= 1'b1;
                        seq_restart <= 1'b1;
                    end
                WAIT:
                    if (!rx_locked) begin
                        state <= TRAIN;
                        lines <= 7'd0;
                    end else if (frame_start && row_zero_seen) begin
                        state <= LIVE;
                        relock_event <= 1'b1;
                    end
                LIVE:
                    if (row_loss) begin
                        state <= TRAIN;
                        relock <= 1'b1;
                        lines <= 7'd0;
                        lost_event <= 1'b1;
                    end
                default:
                    state <= NOCLOCK;
            endcase

            if (restart_request) begin
                state <= RESTART;
                rx_hold <= 1'b1;
                seq_restart <= 1'b1;
            end
        end
    end

    assign link_live = state == LIVE;
endmodule

`default_nettype wire
