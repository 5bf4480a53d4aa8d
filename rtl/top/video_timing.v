// Master video timing
`default_nettype none

module video_timing (
    input  wire        clk,
    input  wire        reset,
    input  wire        restart,

    input  wire [11:0] h_total,
    input  wire [10:0] v_total,
    input  wire [10:0] v_active,
    input  wire [10:0] fsync_line,
    input  wire [11:0] fsync_cycle,
    input  wire [11:0] fsync_width,
    input  wire [11:0] tx_cycle,

    output reg         line_start,
    output reg  [10:0] line_index,
    output reg         read_start,
    output wire [10:0] read_row,
    output reg         frame_start,
    output reg         apply,
    output reg         fsync,
    output reg         line_toggle
);
    // Position of the next output cycle. Every output is registered from it,
    // so an output pulse marks cycle 0 of its line in the cycle it is high.
    reg [11:0] cycle;
    reg [10:0] line;
    reg [11:0] fsync_left;

    // Compare with "at or past the end", so a smaller H_TOTAL taken at the
    // apply point ends the line at once instead of wrapping the counter. The
    // apply line is always the last of its frame, because a larger V_TOTAL
    // taken there would otherwise run the counter on with no frame start.
    reg  apply_line;
    wire line_end  = cycle >= h_total - 12'd1;
    wire frame_end = apply_line || line >= v_total - 11'd1;
    wire line_zero = cycle == 12'd0;
    wire fsync_go  = line == fsync_line && cycle == fsync_cycle;

    // Count cycles and lines. Reset leaves the position at the apply point,
    // so the first cycle after reset applies the settings and a whole frame
    // follows. A restart does the same in mid-frame, and the outputs of its
    // cycle are dropped so that no pulse of the old position follows it.
    wire jump = reset || restart;

    always @(posedge clk) begin
        if (jump) begin
            cycle <= 12'd0;
            line  <= v_total - 11'd1;
        end else if (line_end) begin
            cycle <= 12'd0;
            line  <= frame_end ? 11'd0 : line + 11'd1;
        end else begin
            cycle <= cycle + 12'd1;
        end
    end

    // Mark the apply line from its cycle 0, before the new settings arrive
    always @(posedge clk) begin
        if (jump || line_end)
            apply_line <= 1'b0;
        else if (line_zero && line >= v_total - 11'd1)
            apply_line <= 1'b1;
    end

    // Register the line outputs
    always @(posedge clk) begin
        line_start  <= line_zero;
        line_index  <= line;
        read_start  <= line_zero && line <= v_active + 11'd1;
        frame_start <= line_zero && line == 11'd0;
        apply       <= line_zero && line == v_total - 11'd1;
        if (jump) begin
            line_start  <= 1'b0;
            line_index  <= 11'd0;
            read_start  <= 1'b0;
            frame_start <= 1'b0;
            apply       <= 1'b0;
        end
    end

    assign read_row = line_index;

    // Hold frame sync for FSYNC_WIDTH cycles from its start point. A pulse
    // in progress at a restart keeps its width, so that a sensor never sees a
    // runt pulse, and no pulse starts in the restart cycle.
    always @(posedge clk) begin
        if (fsync_go && !restart) begin
            fsync      <= fsync_width != 12'd0;
            fsync_left <= fsync_width == 12'd0 ? 12'd0 : fsync_width - 12'd1;
        end else if (fsync_left != 12'd0) begin
            fsync_left <= fsync_left - 12'd1;
        end else begin
            fsync <= 1'b0;
        end
        if (reset) begin
            fsync      <= 1'b0;
            fsync_left <= 12'd0;
        end
    end

    // Toggle the transmit line strobe. The toggle stays out of reset, so a
    // reset never makes an edge that a transmitter would take for a strobe.
    initial line_toggle = 1'b0;

    always @(posedge clk)
        if (!jump && cycle == tx_cycle)
            line_toggle <= !line_toggle;
endmodule

`default_nettype wire
