// Transmit FIFO flush margin

module tx_flush_margin #(
    parameter integer CAMERA   = 0,
    parameter integer PTR_BITS = 11,
    // Tx SCLK edges from the read of a word to the first edge whose cycle can
    // find the next word missing: fetched, landed, buffer and head flags
    parameter integer NEED     = 4
) (
    input wire                write_clk,
    input wire                write_reset,
    input wire                write_accept,
    input wire [PTR_BITS-1:0] write_pointer,
    input wire                read_clk,
    input wire                read_accept,
    input wire [PTR_BITS-1:0] read_pointer,
    input wire                read_flush
);
    // Mark a reset that cuts the writer in mid-stream, with the pointer just past its last word
    reg                wrote_last = 1'b0;
    reg                reset_last = 1'b0;
    reg                cut = 1'b0;
    reg [PTR_BITS-1:0] cut_pointer = {PTR_BITS{1'b0}};
    integer            cuts = 0;

    always @(posedge write_clk) begin
        if (write_reset && !reset_last) begin
            cut = wrote_last;
            cut_pointer = write_pointer;
            if (wrote_last)
                cuts = cuts + 1;
        end
        wrote_last = write_accept;
        reset_last = write_reset;
    end

    // Time the read of that word and the flush that follows, in tx SCLK edges
    integer edges = 0;
    integer read_edge = -1;
    reg     flush_last = 1'b1;
    integer flushes = 0;
    integer measured = 0;
    integer unread = 0;
    integer misses = 0;
    integer least = 1000;
    integer distance;

    always @(posedge read_clk) begin
        edges = edges + 1;
        if (cut && read_accept && read_pointer + 1'b1 == cut_pointer)
            read_edge = edges;

        if (read_flush && !flush_last) begin
            flushes = flushes + 1;
            if (cut && read_edge >= 0) begin
                distance = edges - 1 - read_edge;
                measured = measured + 1;
                if (NEED - distance < least)
                    least = NEED - distance;
                $display("tx_flush_margin: camera %0d read_flush rose at %0.3f us, %0d tx SCLK cycles after the last word written ahead of the reset was read",
                         CAMERA, $realtime * 1.0e-3, distance);
                if (distance > NEED) begin
                    misses = misses + 1;
                    if (misses <= 5)
                        $display("tx_flush_margin: camera %0d read_flush rose %0d tx SCLK cycles after the last word written ahead of the reset was read, at %0.3f us, %0d more than the %0d that the word needs",
                                 CAMERA, distance, $realtime * 1.0e-3, distance - NEED, NEED);
                end
            end else if (cut) begin
                unread = unread + 1;
            end
            cut = 1'b0;
            read_edge = -1;
        end
        flush_last = read_flush;
    end
endmodule
