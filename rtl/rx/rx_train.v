// DELAYF training on the idle pattern
`default_nettype none

module rx_train #(
    parameter TAPS         = 128,
    parameter STRIDE_SHIFT = 2,
    parameter SETTLE       = 6,
    parameter SAMPLES      = 24,
    parameter MIN_EYE      = 16,
    parameter RETRIES      = 160
) (
    input  wire        clk,
    input  wire        reset,
    input  wire        start,
    input  wire [11:0] nibbles,
    input  wire [2:0]  delay_cflag,
    output reg  [2:0]  delay_loadn,
    output reg  [2:0]  delay_move,
    output wire [2:0]  delay_direction,
    output reg         sweeping,
    output reg         centering,
    output reg         trained
);
    localparam [3:0] IDLE         = 4'd0;
    localparam [3:0] LOAD         = 4'd1;
    localparam [3:0] SEEK         = 4'd2;
    localparam [3:0] SEEK_MOVE    = 4'd3;
    localparam [3:0] SETTLE_TAP   = 4'd4;
    localparam [3:0] SAMPLE_TAP   = 4'd5;
    localparam [3:0] JUDGE        = 4'd6;
    localparam [3:0] STEP         = 4'd7;
    localparam [3:0] DECIDE       = 4'd8;
    localparam [3:0] CENTER_LOAD  = 4'd9;
    localparam [3:0] CENTER_STEP  = 4'd10;
    localparam [3:0] VERIFY       = 4'd11;
    localparam [3:0] VERIFY_CHECK = 4'd12;

    localparam integer STRIDE      = 1 << STRIDE_SHIFT;
    localparam integer TAP_END     = TAPS - 1;
    localparam integer POINT_END   = TAPS - STRIDE;
    localparam integer MOVE_CYCLES = 4 * STRIDE - 1;
    localparam integer EYE_POINTS  = MIN_EYE >> STRIDE_SHIFT;
    localparam integer SEEK_END    = TAPS - MIN_EYE;
    localparam integer SEEK_CYCLES = 4 * MIN_EYE - 1;
    localparam [6:0]   LAST_TAP    = TAP_END[6:0];
    localparam [6:0]   LAST_POINT  = POINT_END[6:0];
    localparam [6:0]   LAST_SEEK   = SEEK_END[6:0];
    localparam [6:0]   SEEK_STEP   = MIN_EYE[6:0];
    localparam [5:0]   MOVE_LAST   = MOVE_CYCLES[5:0];
    localparam [7:0]   SEEK_LAST   = SEEK_CYCLES[7:0];
    localparam [5:0]   SETTLE_LAST = SETTLE - 1;
    localparam [5:0]   SAMPLE_LAST = SAMPLES;
    localparam [7:0]   EYE_MINIMUM = EYE_POINTS[7:0];
    localparam [7:0]   RETRY_LAST  = RETRIES - 1;

    // Every move adds delay
    assign delay_direction = 3'b000;

    reg [3:0]  state;
    reg [6:0]  step;
    reg [7:0]  count;
    reg [7:0]  retries;
    reg        witnessed;
    reg [2:0]  point_good;
    reg [20:0] target;
    reg [2:0]  moving;
    reg        tap_done;
    reg        second_half;
    reg [6:0]  seek_tap;
    reg        last_point;
    reg        last_tap;
    reg        seek_at_end;
    reg        retry_end;
    reg        count_end;
    reg        count_zero;
    reg        count_low;
    reg        cflag_any;
    reg  [2:0] lane_good;

    // Compare the counters a cycle early, off the state decode; none of them
    // changes within four cycles of its use
    always @(posedge clk) begin
        last_point  <= step >= LAST_POINT;
        last_tap    <= step == LAST_TAP;
        seek_at_end <= seek_tap >= LAST_SEEK;
        retry_end   <= retries == RETRY_LAST;
    end

    // Lanes 1 and 2 sweep while lane 0 waits on a tap that shows the idle
    // pattern, then lane 0 sweeps while lane 1 waits at its centre, so that
    // a lane in its eye always shows whether the link is idle
    wire [2:0] swept  = second_half ? 3'b001 : 3'b110;
    wire [2:0] parked = second_half ? 3'b010 : 3'b001;

    wire sampling     = state == SAMPLE_TAP || state == VERIFY_CHECK || state == SEEK;
    wire sample_first = sampling && count_zero;
    wire sample_last  = sampling && count_end;
    wire clear        = state == LOAD;

    // Every state is entered with the count at zero and counts up by one a
    // cycle to its own last value, which count_end flags a cycle ahead, so no
    // last value may be zero (SETTLE of two or more). The compare is a sum of
    // terms because a case on the state becomes a ROM whose address register
    // takes the whole next-state logic.
    wire end_ahead = (state == LOAD && count == 8'd2 + {2'b00, SETTLE_LAST})
                  || (sampling && count == {2'b00, SAMPLE_LAST} - 1'b1)
                  || (state == SEEK_MOVE && count == SEEK_LAST - 1'b1)
                  || ((state == SETTLE_TAP || state == VERIFY) && count == {2'b00, SETTLE_LAST} - 1'b1)
                  || (state == STEP && count == {2'b00, MOVE_LAST} - 1'b1)
                  || (state == DECIDE && count == 8'd1)
                  || ((state == CENTER_LOAD || state == CENTER_STEP) && count == 8'd2);

    wire count_clear = count_end || state == IDLE || state == JUDGE || state > VERIFY_CHECK
                    || (state == STEP && last_point);

    always @(posedge clk) begin
        count      <= count_clear ? 8'd0 : count + 1'b1;
        count_end  <= !count_clear && end_ahead;
        count_zero <= count_clear;
        count_low  <= count_clear || count_zero;
    end

    // Decode the status flags from the registered state
    always @(posedge clk) begin
        sweeping  <= !reset && (state == LOAD || state == SEEK || state == SEEK_MOVE || state == SETTLE_TAP
                             || state == SAMPLE_TAP || state == JUDGE || state == STEP || state == DECIDE);
        centering <= !reset && (state == CENTER_LOAD || state == CENTER_STEP || state == VERIFY
                             || state == VERIFY_CHECK);
    end

    wire [2:0]  eye_valid;
    wire [20:0] centers;
    wire [2:0]  reached = {step == target[20:14], step == target[13:7], step == target[6:0]};
    wire        witness = |(lane_good & parked);

    // Judge each tap and track the longest run of good taps per lane
    genvar lane;
    generate
        for (lane = 0; lane < 3; lane = lane + 1) begin : gen_lane
            wire [3:0] nibble = nibbles[4*lane +: 4];
            reg  [3:0] first;
            reg  [3:0] good_nibble;
            reg  [7:0] run_length;
            reg  [6:0] run_start;
            reg  [3:0] run_nibble;
            reg  [7:0] best_length;
            reg  [6:0] best_start;
            reg  [6:0] center;
            reg        valid;

            wire       extend = run_length != 8'd0 && good_nibble == run_nibble;
            wire [7:0] longer = run_length + 1'b1;

            // Half the run's width in taps drops the lowest bit
            /* verilator lint_off UNUSEDSIGNAL */
            wire [7:0] span = (best_length - 1'b1) << STRIDE_SHIFT;
            /* verilator lint_on UNUSEDSIGNAL */

            assign eye_valid[lane]      = valid;
            assign centers[7*lane +: 7] = center;

            // Find the centre of the longest run, which the decisions wait for
            always @(posedge clk) begin
                center <= best_start + span[7:1];
                valid  <= best_length >= EYE_MINIMUM;
            end

            // Keep a window only if its first nibble is idle and every sample
            // repeats it, and remember the nibble of a counted window in which
            // the lane was good
            always @(posedge clk) begin
                if (sample_first) begin
                    first           <= nibble;
                    lane_good[lane] <= nibble == 4'b1010 || nibble == 4'b0101;
                end else if (sampling && nibble != first) begin
                    lane_good[lane] <= 1'b0;
                end
                if (state == JUDGE && witness && lane_good[lane])
                    good_nibble <= first;
            end

            // Extend the run, or start one, and remember the longest
            always @(posedge clk)
                if (clear) begin
                    run_length  <= 8'd0;
                    best_length <= 8'd0;
                    best_start  <= 7'd0;
                end else if (tap_done && swept[lane]) begin
                    if (!point_good[lane]) begin
                        run_length <= 8'd0;
                    end else if (extend) begin
                        run_length <= longer;
                        if (run_length >= best_length) begin
                            best_length <= longer;
                            best_start  <= run_start;
                        end
                    end else begin
                        run_length <= 8'd1;
                        run_start  <= step;
                        run_nibble <= good_nibble;
                        if (best_length == 8'd0) begin
                            best_length <= 8'd1;
                            best_start  <= step;
                        end
                    end
                end
        end
    endgenerate

    // A window counts only when the parked lane shows the idle pattern,
    // because rows on the link make every lane look bad. A tap is scored
    // after two such windows, good on a lane if either was. RETRIES windows
    // without one, which outlasts a full-size row pair, score it bad.

    always @(posedge clk)
        tap_done <= state == JUDGE && !reset && !cflag_any
                 && ((witness && witnessed) || (!witness && retry_end));

    // Seek, sweep each half, centre every lane and verify
    always @(posedge clk) begin
        trained <= 1'b0;

        if (reset) begin
            state       <= IDLE;
            delay_loadn <= 3'b111;
            delay_move  <= 3'b000;
        end else begin
            case (state)
                IDLE:
                    if (start)
                        state <= LOAD;

                // Return every tap to zero
                LOAD: begin
                    second_half <= 1'b0;
                    seek_tap    <= 7'd0;
                    delay_loadn <= count_low ? 3'b000 : 3'b111;
                    if (count_end)
                        state <= SEEK;
                end

                // Find a tap where lane 0 shows the idle pattern, MIN_EYE taps at a time
                SEEK:
                    if (sample_last) begin
                        if (lane_good[0]) begin
                            state <= SETTLE_TAP;
                            step  <= 7'd0;
                        end else begin
                            state <= SEEK_MOVE;
                        end
                    end

                SEEK_MOVE: begin
                    if (seek_at_end) begin
                        delay_loadn[0] <= !count_low;
                        delay_move[0]  <= 1'b0;
                    end else begin
                        delay_move[0] <= !count[1];
                    end
                    if (count_end) begin
                        seek_tap <= seek_at_end ? 7'd0 : seek_tap + SEEK_STEP;
                        state    <= SEEK;
                    end
                end

                SETTLE_TAP: begin
                    retries    <= 8'd0;
                    witnessed  <= 1'b0;
                    point_good <= 3'b000;
                    if (count_end)
                        state <= SAMPLE_TAP;
                end

                SAMPLE_TAP:
                    if (sample_last) begin
                        cflag_any <= |(delay_cflag & swept);
                        state     <= JUDGE;
                    end

                // A swept lane never stands at its last tap, so CFLAG means the
                // tap count is lost and training starts again
                JUDGE:
                    if (cflag_any) begin
                        state <= LOAD;
                    end else if (witness) begin
                        point_good <= point_good | lane_good;
                        witnessed  <= 1'b1;
                        state      <= witnessed ? STEP : SAMPLE_TAP;
                    end else if (retry_end) begin
                        state <= STEP;
                    end else begin
                        retries <= retries + 1'b1;
                        state   <= SAMPLE_TAP;
                    end

                // Pulse MOVE on the swept lanes for two cycles and hold it low
                // for two, once per tap of the stride
                STEP:
                    if (last_point) begin
                        state <= DECIDE;
                    end else begin
                        delay_move <= count[1] ? 3'b000 : swept;
                        if (count[1:0] == 2'd3)
                            step <= step + 1'b1;
                        if (count_end)
                            state <= SETTLE_TAP;
                    end

                // After the first half, park lane 1 at its centre and sweep
                // lane 0; after the second, centre every lane
                DECIDE:
                    if (count_end) begin
                        target <= centers;
                        if (!second_half && eye_valid[1]) begin
                            state  <= CENTER_LOAD;
                            moving <= 3'b010;
                        end else if (second_half && &eye_valid) begin
                            state  <= CENTER_LOAD;
                            moving <= 3'b111;
                        end else begin
                            state <= LOAD;
                        end
                    end

                // Return every lane to zero, lane 0 for its own sweep
                CENTER_LOAD: begin
                    delay_loadn <= count_low ? 3'b000 : 3'b111;
                    step        <= 7'd0;
                    if (count_end)
                        state <= CENTER_STEP;
                end

                // Step each moving lane up to its own centre
                CENTER_STEP: begin
                    delay_move <= count_low ? moving & ~reached : 3'b000;
                    moving     <= moving & ~reached;
                    if (count_end) begin
                        step <= step + 1'b1;
                        if (last_tap || moving == 3'b000) begin
                            if (second_half) begin
                                state <= VERIFY;
                            end else begin
                                state       <= SETTLE_TAP;
                                step        <= 7'd0;
                                second_half <= 1'b1;
                            end
                        end
                    end
                end

                VERIFY: begin
                    retries <= 8'd0;
                    if (count_end)
                        state <= VERIFY_CHECK;
                end

                // Every lane must show the idle pattern at its centre in one window
                VERIFY_CHECK:
                    if (sample_last) begin
                        retries <= retries + 1'b1;
                        if (&lane_good) begin
                            state   <= IDLE;
                            trained <= 1'b1;
                        end else if (retry_end) begin
                            state <= LOAD;
                        end
                    end

                default:
                    state <= IDLE;
            endcase
        end
    end
endmodule

`default_nettype wire
