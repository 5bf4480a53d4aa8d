// One camera pipeline
`default_nettype none

module camera_channel #(
    parameter [1:0] CAMERA          = 2'd0,
    parameter       TX_OUTPUT_DELAY = 0,
    parameter       RX_Q0_FIRST     = 1,
    parameter       TX_D0_FIRST     = 1
) (
    // pads
    input  wire        rx_clk_pad,
    input  wire [2:0]  rx_data_pad,
    output wire        tx_clk_pad,
    output wire [2:0]  tx_data_pad,

    // core domain
    input  wire        clk,
    input  wire        reset,
    input  wire        rx_restart,
    input  wire        pipeline_reset_request,
    input  wire        settings_ready,

    // master timing
    input  wire        line_start_in,
    input  wire        frame_start_in,
    input  wire        read_start_in,
    input  wire [10:0] read_row_in,
    input  wire        apply_in,
    input  wire        line_toggle_in,

    // settings, applied in the core domain
    input  wire [10:0] h_active_in,
    input  wire [10:0] v_active_in,
    input  wire [3:0]  watchdog_rows_in,
    input  wire        enable_in,
    input  wire        prefer_spd_in,
    input  wire        static_defect_in,
    input  wire        dynamic_defect_in,
    input  wire [3:0]  spd_offset_in,
    input  wire [11:0] black_lpd_r_in,
    input  wire [11:0] black_lpd_c_in,
    input  wire [11:0] black_lpd_b_in,
    input  wire [11:0] black_spd_r_in,
    input  wire [11:0] black_spd_c_in,
    input  wire [11:0] black_spd_b_in,
    input  wire [15:0] ratio_r_in,
    input  wire [15:0] ratio_c_in,
    input  wire [15:0] ratio_b_in,
    input  wire [11:0] lpd_sat_r_in,
    input  wire [11:0] lpd_sat_c_in,
    input  wire [11:0] lpd_sat_b_in,
    input  wire [11:0] spd_floor_r_in,
    input  wire [11:0] spd_floor_c_in,
    input  wire [11:0] spd_floor_b_in,
    input  wire [11:0] threshold_lpd_in,
    input  wire [11:0] threshold_spd_in,
    input  wire [17:0] green_c_in,
    input  wire [17:0] green_r_in,
    input  wire [17:0] green_b_in,
    input  wire [17:0] matrix_00_in,
    input  wire [17:0] matrix_01_in,
    input  wire [17:0] matrix_02_in,
    input  wire [17:0] matrix_10_in,
    input  wire [17:0] matrix_11_in,
    input  wire [17:0] matrix_12_in,
    input  wire [17:0] matrix_20_in,
    input  wire [17:0] matrix_21_in,
    input  wire [17:0] matrix_22_in,
    input  wire [10:0] stats_window_x_start_in,
    input  wire [10:0] stats_window_x_end_in,
    input  wire [10:0] stats_window_y_start_in,
    input  wire [10:0] stats_window_y_end_in,
    input  wire        flicker_enable_in,
    input  wire [7:0]  flicker_margin_in,
    input  wire [8:0]  flicker_count_in,
    input  wire        timing_restart_in,

    // table write port
    input  wire        table_clk,
    input  wire        table_write,
    input  wire [3:0]  table_id,
    input  wire [11:0] table_address,
    input  wire [35:0] table_data,

    // statistics read port, on table_clk
    input  wire [7:0]  stats_address,
    output wire [31:0] stats_data,

    // transmit clocks
    input  wire        tx_eclk,
    input  wire        tx_sclk,
    input  wire        tx_reset_request,
    output wire        tx_eclk_stop,

    // status, core domain
    output wire        rx_locked,
    output wire [3:0]  rx_state,
    output wire [2:0]  link_state,
    output wire        clock_present,
    output wire        lost,
    output wire        live,
    output reg         row_missing_toggle,
    output reg         frame_toggle,
    output reg         stats_done_toggle,
    output wire [10:0] flicker_active_tiles,
    output wire        flicker_status_toggle,

    // status, tx domain
    output reg         tx_underrun_toggle
);
    // Register the master timing and settings inside the camera's region. The
    // copies are kept apart, because merged copies would route across regions.
    // Yosys merges flip-flops with equal inputs unless the process itself
    // carries keep, so the attribute sits on the always block as well.
    (* keep = "true" *) reg [3:0] watchdog_rows;
    (* keep = "true" *) reg enable;
    (* keep = "true" *) reg prefer_spd;
    (* keep = "true" *) reg static_defect;
    (* keep = "true" *) reg dynamic_defect;
    (* keep = "true" *) reg [3:0] spd_offset;
    (* keep = "true" *) reg line_start;
    (* keep = "true" *) reg read_start;
    (* keep = "true" *) reg [10:0] read_row;
    (* keep = "true" *) reg apply;
    (* keep = "true" *) reg line_toggle;
    (* keep = "true" *) reg [10:0] h_active;
    (* keep = "true" *) reg [10:0] v_active;
    (* keep = "true" *) reg [11:0] black_lpd_r;
    (* keep = "true" *) reg [11:0] black_lpd_c;
    (* keep = "true" *) reg [11:0] black_lpd_b;
    (* keep = "true" *) reg [11:0] black_spd_r;
    (* keep = "true" *) reg [11:0] black_spd_c;
    (* keep = "true" *) reg [11:0] black_spd_b;
    (* keep = "true" *) reg [15:0] ratio_r;
    (* keep = "true" *) reg [15:0] ratio_c;
    (* keep = "true" *) reg [15:0] ratio_b;
    (* keep = "true" *) reg [11:0] lpd_sat_r;
    (* keep = "true" *) reg [11:0] lpd_sat_c;
    (* keep = "true" *) reg [11:0] lpd_sat_b;
    (* keep = "true" *) reg [11:0] spd_floor_r;
    (* keep = "true" *) reg [11:0] spd_floor_c;
    (* keep = "true" *) reg [11:0] spd_floor_b;
    (* keep = "true" *) reg [11:0] threshold_lpd;
    (* keep = "true" *) reg [11:0] threshold_spd;
    (* keep = "true" *) reg [17:0] green_c;
    (* keep = "true" *) reg [17:0] green_r;
    (* keep = "true" *) reg [17:0] green_b;
    (* keep = "true" *) reg [17:0] matrix_00;
    (* keep = "true" *) reg [17:0] matrix_01;
    (* keep = "true" *) reg [17:0] matrix_02;
    (* keep = "true" *) reg [17:0] matrix_10;
    (* keep = "true" *) reg [17:0] matrix_11;
    (* keep = "true" *) reg [17:0] matrix_12;
    (* keep = "true" *) reg [17:0] matrix_20;
    (* keep = "true" *) reg [17:0] matrix_21;
    (* keep = "true" *) reg [17:0] matrix_22;
    (* keep = "true" *) reg [10:0] stats_window_x_start;
    (* keep = "true" *) reg [10:0] stats_window_x_end;
    (* keep = "true" *) reg [10:0] stats_window_y_start;
    (* keep = "true" *) reg [10:0] stats_window_y_end;

    (* keep = "true" *)
    always @(posedge clk) begin
        watchdog_rows <= watchdog_rows_in;
        enable <= enable_in;
        prefer_spd <= prefer_spd_in;
        static_defect <= static_defect_in;
        dynamic_defect <= dynamic_defect_in;
        spd_offset <= spd_offset_in;
        line_start <= line_start_in;
        read_start <= read_start_in;
        read_row <= read_row_in;
        apply <= apply_in;
        line_toggle <= line_toggle_in;
        h_active <= h_active_in;
        v_active <= v_active_in;
        black_lpd_r <= black_lpd_r_in;
        black_lpd_c <= black_lpd_c_in;
        black_lpd_b <= black_lpd_b_in;
        black_spd_r <= black_spd_r_in;
        black_spd_c <= black_spd_c_in;
        black_spd_b <= black_spd_b_in;
        ratio_r <= ratio_r_in;
        ratio_c <= ratio_c_in;
        ratio_b <= ratio_b_in;
        lpd_sat_r <= lpd_sat_r_in;
        lpd_sat_c <= lpd_sat_c_in;
        lpd_sat_b <= lpd_sat_b_in;
        spd_floor_r <= spd_floor_r_in;
        spd_floor_c <= spd_floor_c_in;
        spd_floor_b <= spd_floor_b_in;
        threshold_lpd <= threshold_lpd_in;
        threshold_spd <= threshold_spd_in;
        green_c <= green_c_in;
        green_r <= green_r_in;
        green_b <= green_b_in;
        matrix_00 <= matrix_00_in;
        matrix_01 <= matrix_01_in;
        matrix_02 <= matrix_02_in;
        matrix_10 <= matrix_10_in;
        matrix_11 <= matrix_11_in;
        matrix_12 <= matrix_12_in;
        matrix_20 <= matrix_20_in;
        matrix_21 <= matrix_21_in;
        matrix_22 <= matrix_22_in;
        stats_window_x_start <= stats_window_x_start_in;
        stats_window_x_end <= stats_window_x_end_in;
        stats_window_y_start <= stats_window_y_start_in;
        stats_window_y_end <= stats_window_y_end_in;
    end

    // Link monitor and receive gearbox sequencer
    wire seq_restart;
    wire seq_eclk_stop;
    wire seq_gearbox_reset;
    wire seq_ready;
    wire rx_hold;
    wire relock;
    wire clock_toggle;
    wire row_missing;
    wire row_present;
    wire row_zero_ready;
    wire link_live;
    wire relock_event;
    /* verilator lint_off UNUSEDSIGNAL */
    wire row_dropped;
    wire lost_event;
    /* verilator lint_on UNUSEDSIGNAL */

    rx_clock_seq rx_sequencer (
        .clk          (clk),
        .reset        (reset),
        .restart      (seq_restart),
        .eclk_stop    (seq_eclk_stop),
        .gearbox_reset(seq_gearbox_reset),
        .ready        (seq_ready)
    );

    // The monitor takes the frame start a cycle ahead of the aligner's copy of
    // read_start, so that a camera going live there sends its row 0.
    link_monitor monitor (
        .clk            (clk),
        .reset          (reset),
        .clock_toggle   (clock_toggle),
        .restart_request(rx_restart),
        .seq_ready      (seq_ready),
        .rx_locked      (rx_locked),
        .line_start     (line_start),
        .frame_start    (frame_start_in),
        .read_row       (read_row),
        .v_active       (v_active),
        .watchdog_rows  (watchdog_rows),
        .row_missing    (row_missing),
        .row_present    (row_present),
        .row_zero_ready (row_zero_ready),
        .seq_restart    (seq_restart),
        .rx_hold        (rx_hold),
        .relock         (relock),
        .link_live      (link_live),
        .clock_present  (clock_present),
        .state          (link_state),
        .lost_event     (lost_event),
        .relock_event   (relock_event)
    );

    assign lost = !link_live;

    // Receive gearbox and receiver
    wire        rx_sclk;
    wire [11:0] rx_bits;
    wire [2:0]  delay_loadn;
    wire [2:0]  delay_move;
    wire [2:0]  delay_direction;
    wire [2:0]  delay_cflag;
    wire        rx_reset;

    rx_phy #(
        .RX_Q0_FIRST(RX_Q0_FIRST)
    ) rx_gearbox (
        .rx_clk         (rx_clk_pad),
        .rx_data        (rx_data_pad),
        .eclk_stop      (seq_eclk_stop),
        .gearbox_reset  (seq_gearbox_reset),
        .delay_loadn    (delay_loadn),
        .delay_move     (delay_move),
        .delay_direction(delay_direction),
        .delay_cflag    (delay_cflag),
        .rx_sclk        (rx_sclk),
        .rx_bits        (rx_bits)
    );

    // Hold the receiver while the gearbox restarts or the clock is absent
    reset_sync rx_reset_sync (
        .clk      (rx_sclk),
        .reset_in (seq_gearbox_reset || rx_hold),
        .reset_out(rx_reset)
    );

    wire [35:0] fifo_data;
    wire        fifo_empty;
    wire        fifo_read;

    lvds_rx receiver (
        .rx_sclk        (rx_sclk),
        .rx_reset       (rx_reset),
        .rx_bits        (rx_bits),
        .delay_loadn    (delay_loadn),
        .delay_move     (delay_move),
        .delay_direction(delay_direction),
        .delay_cflag    (delay_cflag),
        .clock_toggle   (clock_toggle),
        .clk            (clk),
        .reset          (reset),
        .fifo_data      (fifo_data),
        .fifo_empty     (fifo_empty),
        .fifo_read      (fifo_read),
        .rx_locked      (rx_locked),
        .rx_state       (rx_state),
        .relock         (relock)
    );

    // Take a pipeline reset at the apply point, when no pixel is in flight
    reg       pipeline_pending;
    reg [4:0] pipeline_count;
    reg       pipeline_reset;

    // Register the pipeline reset, which fans out to every unit of the camera
    always @(posedge clk)
        pipeline_reset <= reset || pipeline_count != 5'd0;

    always @(posedge clk) begin
        if (reset) begin
            pipeline_pending <= 1'b0;
            pipeline_count <= 5'd0;
        end else begin
            if (pipeline_reset_request)
                pipeline_pending <= 1'b1;
            if (apply && (pipeline_pending || pipeline_reset_request)) begin
                pipeline_pending <= 1'b0;
                pipeline_count <= 5'd16;
            end else if (pipeline_count != 5'd0) begin
                pipeline_count <= pipeline_count - 5'd1;
            end
        end
    end

    assign live = link_live && enable && settings_ready;

    // Exposure alignment
    wire        align_valid, align_sol, align_eol, align_sof, align_eof, align_gray;
    wire [11:0] align_lpd_code, align_spd_code, align_lpd_black, align_spd_black;

    expo_align align (
        .clk           (clk),
        .reset         (pipeline_reset),
        .ring_reset    (reset),
        .fifo_data     (fifo_data),
        .fifo_empty    (fifo_empty),
        .fifo_read     (fifo_read),
        .read_start    (read_start),
        .read_row      (read_row),
        .h_active      (h_active),
        .v_active      (v_active),
        .camera_live   (live),
        .static_defect (static_defect),
        .dynamic_defect(dynamic_defect),
        .spd_offset    (spd_offset),
        .black_lpd_r   (black_lpd_r),
        .black_lpd_c   (black_lpd_c),
        .black_lpd_b   (black_lpd_b),
        .black_spd_r   (black_spd_r),
        .black_spd_c   (black_spd_c),
        .black_spd_b   (black_spd_b),
        .threshold_lpd (threshold_lpd),
        .threshold_spd (threshold_spd),
        .table_clk     (table_clk),
        .table_write   (table_write),
        .table_id      (table_id),
        .table_address (table_address),
        .table_data    (table_data),
        .out_valid     (align_valid),
        .out_sol       (align_sol),
        .out_eol       (align_eol),
        .out_sof       (align_sof),
        .out_eof       (align_eof),
        .out_gray      (align_gray),
        .out_lpd_code  (align_lpd_code),
        .out_spd_code  (align_spd_code),
        .out_lpd_black (align_lpd_black),
        .out_spd_black (align_spd_black),
        .row_dropped   (row_dropped),
        .row_missing   (row_missing),
        .row_present   (row_present),
        .row0_ready    (row_zero_ready)
    );

    // Register the LED-flicker settings and the timing restart inside the camera's region
    // The walk's dead band keeps a set frame bit from half of COUNT, and from at least one dark
    // site, so that a tile still clears at COUNT 1. COUNT 0 keeps 0, which every count reaches.
    // The merge has no LUTs left for this floor.
    (* keep = "true" *) reg flicker_enable;
    (* keep = "true" *) reg [7:0] flicker_margin;
    (* keep = "true" *) reg [8:0] flicker_count;
    (* keep = "true" *) reg [7:0] flicker_keep;
    (* keep = "true" *) reg timing_restart;

    always @(posedge clk) begin
        flicker_enable <= flicker_enable_in;
        flicker_margin <= flicker_margin_in;
        flicker_count <= flicker_count_in;
        flicker_keep <= flicker_count_in[8:1] == 8'd0 ? {7'd0, flicker_count_in[0]} : flicker_count_in[8:1];
        timing_restart <= timing_restart_in;
    end

    // Clear the tile map after a timing restart and when the camera goes live again, so that no
    // tile keeps history from rows of another geometry or cable session
    reg flicker_clear;

    always @(posedge clk)
        flicker_clear <= !reset && (timing_restart || relock_event);

    // Count the tiles that each frame's walks leave active
    // The count sits outside the merge, whose growth limit it would break. A frame's last walk
    // ends within 70 cycles of its last site, long before the next frame's first site, so the
    // count is taken there. The toggle and the count have no reset, so that a count that falls
    // to zero after a reset still reaches the control block with a toggle edge.
    wire flicker_tile_active;
    reg  flicker_tile_seen;
    reg  flicker_frame_start;
    reg  [10:0] flicker_tiles;
    reg  [10:0] flicker_active_count;
    reg  flicker_toggle;

    initial begin
        flicker_toggle       = 1'b0;
        flicker_active_count = 11'd0;
    end

    always @(posedge clk) begin
        flicker_tile_seen   <= flicker_tile_active;
        flicker_frame_start <= align_valid & align_sof;
        if (pipeline_reset || flicker_clear || !flicker_enable || flicker_frame_start)
            flicker_tiles <= 11'd0;
        else if (flicker_tile_seen)
            flicker_tiles <= flicker_tiles + 11'd1;
        if (flicker_frame_start)
            flicker_active_count <= flicker_tiles;
        if (flicker_frame_start)
            flicker_toggle <= ~flicker_toggle;
    end

    assign flicker_active_tiles  = flicker_active_count;
    assign flicker_status_toggle = flicker_toggle;

    // HDR merge
    wire        merge_valid, merge_sol, merge_eol, merge_sof, merge_eof, merge_gray;
    wire [23:0] merge_plane;
    wire        merge_spd_alone, merge_lpd_alone;

    hdr_merge #(
        .LPD_WEIGHT_FILE("rtl/tables/lpd_weight.hex"),
        .SPD_WEIGHT_FILE("rtl/tables/spd_weight.hex"),
        .NOISE_FILE     ("rtl/tables/noise.hex"),
        .MOTION_FILE    ("rtl/tables/motion.hex")
    ) merge (
        .clk             (clk),
        .reset           (pipeline_reset),
        .in_valid        (align_valid),
        .in_sol          (align_sol),
        .in_eol          (align_eol),
        .in_sof          (align_sof),
        .in_eof          (align_eof),
        .in_gray         (align_gray),
        .in_lpd_code     (align_lpd_code),
        .in_spd_code     (align_spd_code),
        .in_lpd_black    (align_lpd_black),
        .in_spd_black    (align_spd_black),
        .ratio_r         (ratio_r),
        .ratio_c         (ratio_c),
        .ratio_b         (ratio_b),
        .lpd_saturation_r(lpd_sat_r),
        .lpd_saturation_c(lpd_sat_c),
        .lpd_saturation_b(lpd_sat_b),
        .spd_floor_r     (spd_floor_r),
        .spd_floor_c     (spd_floor_c),
        .spd_floor_b     (spd_floor_b),
        .prefer_spd      (prefer_spd),
        .flicker_enable  (flicker_enable),
        .flicker_margin  (flicker_margin),
        .flicker_count   (flicker_count),
        .flicker_keep    (flicker_keep),
        .flicker_clear   (flicker_clear),
        .flicker_tile_active(flicker_tile_active),
        .table_clk       (table_clk),
        .table_write     (table_write),
        .table_id        (table_id),
        .table_address   (table_address),
        .table_data      (table_data),
        .out_valid       (merge_valid),
        .out_sol         (merge_sol),
        .out_eol         (merge_eol),
        .out_sof         (merge_sof),
        .out_eof         (merge_eof),
        .out_gray        (merge_gray),
        .out_plane       (merge_plane),
        .out_spd_alone   (merge_spd_alone),
        .out_lpd_alone   (merge_lpd_alone)
    );

    // RCCB reconstruction and colour matrix
    wire        recon_valid, recon_sol, recon_eol, recon_sof, recon_eof, recon_gray;
    wire [16:0] recon_red, recon_green, recon_blue;
    wire [3:0]  recon_exponent;

    rccb_recon recon (
        .clk         (clk),
        .reset       (pipeline_reset),
        .in_valid    (merge_valid),
        .in_sol      (merge_sol),
        .in_eol      (merge_eol),
        .in_sof      (merge_sof),
        .in_eof      (merge_eof),
        .in_gray     (merge_gray),
        .in_plane    (merge_plane),
        .green_c     (green_c),
        .green_r     (green_r),
        .green_b     (green_b),
        .matrix_00   (matrix_00),
        .matrix_01   (matrix_01),
        .matrix_02   (matrix_02),
        .matrix_10   (matrix_10),
        .matrix_11   (matrix_11),
        .matrix_12   (matrix_12),
        .matrix_20   (matrix_20),
        .matrix_21   (matrix_21),
        .matrix_22   (matrix_22),
        .out_valid   (recon_valid),
        .out_sol     (recon_sol),
        .out_eol     (recon_eol),
        .out_sof     (recon_sof),
        .out_eof     (recon_eof),
        .out_gray    (recon_gray),
        .out_red     (recon_red),
        .out_green   (recon_green),
        .out_blue    (recon_blue),
        .out_exponent(recon_exponent)
    );

    // Tone curve and YUV
    wire        tone_valid, tone_sol, tone_eol, tone_sof, tone_eof, tone_gray;
    wire [15:0] tone_word;

    tone_yuv #(
        .TONE_FILE("rtl/tables/tone_pairs.hex")
    ) tone_stage (
        .clk          (clk),
        .reset        (pipeline_reset),
        .in_valid     (recon_valid),
        .in_sol       (recon_sol),
        .in_eol       (recon_eol),
        .in_sof       (recon_sof),
        .in_eof       (recon_eof),
        .in_gray      (recon_gray),
        .in_red       (recon_red),
        .in_green     (recon_green),
        .in_blue      (recon_blue),
        .in_exponent  (recon_exponent),
        .out_valid    (tone_valid),
        .out_sol      (tone_sol),
        .out_eol      (tone_eol),
        .out_sof      (tone_sof),
        .out_eof      (tone_eof),
        .out_gray     (tone_gray),
        .out_word     (tone_word),
        .table_clk    (table_clk),
        .table_write  (table_write),
        .table_id     (table_id),
        .table_address(table_address),
        .table_data   (table_data)
    );

    // Frame statistics
    wire stats_done;

    camera_stats stats (
        .clk            (clk),
        .reset          (pipeline_reset),
        .window_x_start (stats_window_x_start),
        .window_x_end   (stats_window_x_end),
        .window_y_start (stats_window_y_start),
        .window_y_end   (stats_window_y_end),
        .plane_valid    (merge_valid),
        .plane_sol      (merge_sol),
        .plane_sof      (merge_sof),
        .plane_eof      (merge_eof),
        .plane_gray     (merge_gray),
        .plane          (merge_plane),
        .plane_spd_alone(merge_spd_alone),
        .plane_lpd_alone(merge_lpd_alone),
        .luma_valid     (tone_valid),
        .luma_sol       (tone_sol),
        .luma_sof       (tone_sof),
        .luma_eof       (tone_eof),
        .luma_gray      (tone_gray),
        .luma           (tone_word[15:8]),
        .done           (stats_done),
        .read_clk       (table_clk),
        .read_address   (stats_address),
        .read_data      (stats_data)
    );

    // Carry each active row's live flag from its read to the transmitter, so
    // that the status word's camera-valid bit matches the row's gray decision
    reg [3:0] live_slots;
    reg [1:0] live_write;
    reg [1:0] live_read;

    always @(posedge clk) begin
        if (pipeline_reset) begin
            live_write <= 2'd0;
            live_read <= 2'd0;
        end else begin
            if (read_start && read_row < v_active) begin
                live_slots[live_write] <= live;
                live_write <= live_write + 2'd1;
            end
            if (tone_valid && tone_sol)
                live_read <= live_read + 2'd1;
        end
    end

    wire row_live = live_slots[live_read];

    // Count row and frame events for the control block
    always @(posedge clk) begin
        if (reset) begin
            row_missing_toggle <= 1'b0;
            frame_toggle <= 1'b0;
            stats_done_toggle <= 1'b0;
        end else begin
            if (row_missing)
                row_missing_toggle <= ~row_missing_toggle;
            if (tone_valid && tone_sof)
                frame_toggle <= ~frame_toggle;
            if (stats_done)
                stats_done_toggle <= ~stats_done_toggle;
        end
    end

    // Transmit gearbox sequencer, transmitter and gearbox
    wire        tx_reset;
    wire        tx_gearbox_reset;
    wire [11:0] tx_bits;
    wire        tx_underrun;

    tx_start_seq tx_sequencer (
        .tx_sclk      (tx_sclk),
        .reset_request(tx_reset_request),
        .eclk_stop    (tx_eclk_stop),
        .gearbox_reset(tx_gearbox_reset),
        .tx_reset     (tx_reset)
    );

    lvds_tx #(
        .CAMERA(CAMERA)
    ) transmitter (
        .clk         (clk),
        .reset       (pipeline_reset),
        .in_valid    (tone_valid),
        .in_sol      (tone_sol),
        .in_eol      (tone_eol),
        .in_sof      (tone_sof),
        .in_eof      (tone_eof),
        .in_gray     (tone_gray),
        .in_word     (tone_word),
        .camera_valid(row_live),
        .h_active    (h_active),
        .line_toggle (line_toggle),
        .tx_sclk     (tx_sclk),
        .tx_reset    (tx_reset),
        .tx_bits     (tx_bits),
        .underrun    (tx_underrun)
    );

    // Keep the underrun toggle out of the transmitter reset, which does not reach the control
    // block, so that the reset never makes an edge that the control block takes for an event
    initial tx_underrun_toggle = 1'b0;

    always @(posedge tx_sclk)
        if (tx_underrun)
            tx_underrun_toggle <= ~tx_underrun_toggle;

    tx_phy #(
        .OUTPUT_DELAY(TX_OUTPUT_DELAY),
        .TX_D0_FIRST (TX_D0_FIRST)
    ) tx_gearbox (
        .tx_sclk      (tx_sclk),
        .tx_eclk      (tx_eclk),
        .gearbox_reset(tx_gearbox_reset),
        .tx_bits      (tx_bits),
        .tx_clk       (tx_clk_pad),
        .tx_data      (tx_data_pad)
    );
endmodule

`default_nettype wire
