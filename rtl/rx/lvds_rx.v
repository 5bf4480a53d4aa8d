// Sensor link receiver
`default_nettype none

module lvds_rx #(
    parameter TAPS         = 128,
    parameter STRIDE_SHIFT = 2,
    parameter SETTLE       = 6,
    parameter SAMPLES      = 24,
    parameter MIN_EYE      = 16,
    parameter RETRIES      = 160,
    parameter ERROR_LIMIT  = 2
) (
    // rx side
    input  wire        rx_sclk,
    input  wire        rx_reset,
    input  wire [11:0] rx_bits,
    output wire [2:0]  delay_loadn,
    output wire [2:0]  delay_move,
    output wire [2:0]  delay_direction,
    input  wire [2:0]  delay_cflag,
    output reg         clock_toggle,

    // core side
    input  wire        clk,
    input  wire        reset,
    output wire [35:0] fifo_data,
    output wire        fifo_empty,
    input  wire        fifo_read,
    output wire        rx_locked,
    output wire [3:0]  rx_state,
    input  wire        relock
);
    localparam [3:0] STATE_RESET  = 4'd0;
    localparam [3:0] STATE_TRAIN  = 4'd1;
    localparam [3:0] STATE_CENTER = 4'd2;
    localparam [3:0] STATE_ALIGN  = 4'd3;
    localparam [3:0] STATE_LOCKED = 4'd4;

    // Clock-present toggle, never reset: one edge every 16 cycles, a 213 ns period
    reg [3:0] toggle_count;

    initial begin
        toggle_count = 4'd0;
        clock_toggle = 1'b0;
    end

    always @(posedge rx_sclk) begin
        toggle_count <= toggle_count + 1'b1;
        if (&toggle_count)
            clock_toggle <= !clock_toggle;
    end

    // Give each branch its own copy of the reset a cycle later. The keep
    // attribute stops synthesis from merging the copies back into one flop,
    // which would load the synchronizer's output with every reset pin again.
    reg reset_sequence;
    reg reset_train;
    reg reset_align;
    reg reset_fifo;

    (* keep *) always @(posedge rx_sclk) reset_sequence <= rx_reset;
    (* keep *) always @(posedge rx_sclk) reset_train    <= rx_reset;
    (* keep *) always @(posedge rx_sclk) reset_fifo     <= rx_reset;

    // Register the gearbox bits and count word phases
    reg [11:0] bits;
    reg [1:0]  phase;

    always @(posedge rx_sclk) begin
        bits  <= rx_bits;
        phase <= reset_sequence || phase == 2'd2 ? 2'd0 : phase + 1'b1;
    end

    // Relock request from the core
    wire relock_rx;

    sync_pulse relock_sync (
        .source_clk  (clk),
        .source_reset(reset),
        .pulse_in    (relock),
        .target_clk  (rx_sclk),
        .target_reset(rx_reset),
        .pulse_out   (relock_rx)
    );

    // DELAYF training
    reg  [3:0] state;
    reg        train_start;
    wire       sweeping;
    wire       centering;
    wire       trained;

    rx_train #(
        .TAPS        (TAPS),
        .STRIDE_SHIFT(STRIDE_SHIFT),
        .SETTLE      (SETTLE),
        .SAMPLES     (SAMPLES),
        .MIN_EYE     (MIN_EYE),
        .RETRIES     (RETRIES)
    ) train (
        .clk            (rx_sclk),
        .reset          (reset_train),
        .start          (train_start),
        .nibbles        (bits),
        .delay_cflag    (delay_cflag),
        .delay_loadn    (delay_loadn),
        .delay_move     (delay_move),
        .delay_direction(delay_direction),
        .sweeping       (sweeping),
        .centering      (centering),
        .trained        (trained)
    );

    // Word alignment per lane, held in reset until a cycle after the
    // sequencer enters alignment
    reg         hunt;
    wire [2:0]  lane_locked;
    wire [2:0]  word_valid;
    wire [35:0] words;
    wire [2:0]  word_sync;
    wire [2:0]  slip;
    wire        aligning = state == STATE_ALIGN || state == STATE_LOCKED;

    always @(posedge rx_sclk)
        reset_align <= rx_reset || reset_sequence || !aligning;

    genvar lane;
    generate
        for (lane = 0; lane < 3; lane = lane + 1) begin : gen_lane
            rx_lane_align align (
                .clk       (rx_sclk),
                .reset     (reset_align),
                .hunt      (hunt),
                .nibble    (bits[4*lane +: 4]),
                .phase     (phase),
                .locked    (lane_locked[lane]),
                .word_valid(word_valid[lane]),
                .word      (words[12*lane +: 12]),
                .word_sync (word_sync[lane]),
                .slip      (slip[lane])
            );
        end
    endgenerate

    // Deskew, decode and pack the rows
    reg         decode_clear;
    wire        entry_write;
    wire [35:0] entry_data;
    wire        entry_full;
    wire        row_good;
    wire        row_error;
    wire        row_boundary;

    rx_row_decode decode (
        .clk        (rx_sclk),
        .clear      (decode_clear),
        .enable     (aligning && &lane_locked),
        .word_valid (word_valid),
        .words      (words),
        .word_sync  (word_sync),
        .entry_write(entry_write),
        .entry_data (entry_data),
        .entry_full (entry_full),
        .row_good   (row_good),
        .row_error  (row_error),
        .row_boundary(row_boundary)
    );

    // Count rows with errors, not error events
    // One bad row can raise several events (a stray tag and then the other lanes' skew, or a
    // slip and the row error it causes), so the first event counts and the rest wait for the
    // decoder's next row boundary.
    reg  row_counted;
    wire error_event = row_error || |slip;
    wire error_row   = error_event && !row_counted;

    always @(posedge rx_sclk)
        if (reset_sequence || hunt || row_boundary)
            row_counted <= 1'b0;
        else if (error_event)
            row_counted <= 1'b1;

    // Sequence training, alignment and lock
    reg [1:0] errors;
    reg       locked;

    // Set decode_clear for the decoder's reset copy or for hunt, a cycle
    // ahead of both
    always @(posedge rx_sclk) begin
        train_start  <= 1'b0;
        hunt         <= 1'b0;
        decode_clear <= rx_reset;
        locked       <= state == STATE_LOCKED && !reset_sequence;
        if (reset_sequence) begin
            state  <= STATE_RESET;
            errors <= 2'd0;
        end else begin
            case (state)
                STATE_RESET: begin
                    train_start <= 1'b1;
                    state       <= STATE_TRAIN;
                end
                STATE_TRAIN:
                    if (centering)
                        state <= STATE_CENTER;
                STATE_CENTER:
                    if (trained)
                        state <= STATE_ALIGN;
                    else if (sweeping)
                        state <= STATE_TRAIN;
                default: begin
                    if (relock_rx || (error_row && errors == ERROR_LIMIT - 1)) begin
                        hunt         <= 1'b1;
                        decode_clear <= 1'b1;
                        errors       <= 2'd0;
                        state        <= STATE_ALIGN;
                    end else if (error_row) begin
                        errors <= errors + 1'b1;
                    end else if (row_good) begin
                        errors <= 2'd0;
                        state  <= STATE_LOCKED;
                    end
                end
            endcase
        end
    end

    // rx to core FIFO
    /* verilator lint_off UNUSEDSIGNAL */
    wire fifo_flush;
    /* verilator lint_on UNUSEDSIGNAL */

    async_fifo #(
        .WIDTH    (36),
        .ADDR_BITS(9)
    ) fifo (
        .write_clk   (rx_sclk),
        .write_reset (reset_fifo),
        .write_enable(entry_write),
        .write_data  (entry_data),
        .write_full  (entry_full),
        .read_clk    (clk),
        .read_reset  (reset),
        .read_enable (fifo_read),
        .read_data   (fifo_data),
        .read_empty  (fifo_empty),
        .read_flush  (fifo_flush)
    );

    // Status levels in the core domain from rx registers, cleared while the rx
    // side is in reset
    wire       rx_reset_core;
    wire       locked_core;
    wire [3:0] state_core;

    sync_bit #(.WIDTH(1), .RESET_VALUE(1'b1)) reset_to_core (
        .clk     (clk),
        .reset   (reset),
        .data_in (rx_reset),
        .data_out(rx_reset_core)
    );

    sync_bit #(.WIDTH(5)) status_to_core (
        .clk     (clk),
        .reset   (reset),
        .data_in ({locked, state}),
        .data_out({locked_core, state_core})
    );

    assign rx_locked = locked_core && !rx_reset_core;
    assign rx_state  = rx_reset_core ? STATE_RESET : state_core;
endmodule

`default_nettype wire
