// HDR merge
`default_nettype none

module hdr_merge #(
    parameter LPD_WEIGHT_FILE = "",
    parameter SPD_WEIGHT_FILE = "",
    parameter NOISE_FILE      = "",
    parameter MOTION_FILE     = ""
) (
    input  wire        clk,
    input  wire        reset,

    // Stream in
    input  wire        in_valid,
    input  wire        in_sol,
    input  wire        in_eol,
    input  wire        in_sof,
    input  wire        in_eof,
    input  wire        in_gray,
    input  wire [11:0] in_lpd_code,
    input  wire [11:0] in_spd_code,
    input  wire [11:0] in_lpd_black,
    input  wire [11:0] in_spd_black,

    // Settings
    input  wire [15:0] ratio_r,
    input  wire [15:0] ratio_c,
    input  wire [15:0] ratio_b,
    input  wire [11:0] lpd_saturation_r,
    input  wire [11:0] lpd_saturation_c,
    input  wire [11:0] lpd_saturation_b,
    input  wire [11:0] spd_floor_r,
    input  wire [11:0] spd_floor_c,
    input  wire [11:0] spd_floor_b,
    input  wire        prefer_spd,

    // LED-flicker mode
    input  wire        flicker_enable,
    input  wire [7:0]  flicker_margin,
    input  wire [8:0]  flicker_count,
    input  wire [7:0]  flicker_keep,
    input  wire        flicker_clear,
    output wire        flicker_tile_active,

    // Table write port
    input  wire        table_clk,
    input  wire        table_write,
    input  wire [3:0]  table_id,
    input  wire [11:0] table_address,
    input  wire [35:0] table_data,

    // Stream out
    output wire        out_valid,
    output wire        out_sol,
    output wire        out_eol,
    output wire        out_sof,
    output wire        out_eof,
    output wire        out_gray,
    output reg  [23:0] out_plane,

    // Priority select of each plane value, for the statistics
    output wire        out_spd_alone,
    output wire        out_lpd_alone
);

    localparam VALID = 0;
    localparam SOL   = 1;
    localparam EOL   = 2;
    localparam SOF   = 3;
    localparam EOF   = 4;
    localparam GRAY  = 5;

    localparam TABLE_LPD_WEIGHT = 4'd1;
    localparam TABLE_SPD_WEIGHT = 4'd2;
    localparam TABLE_NOISE      = 4'd3;
    localparam TABLE_MOTION     = 4'd4;

    localparam [12:0] MOTION_ONE = 13'd4096;

    // Tables
    // The motion table is read at two addresses per pixel, so synthesis builds it as two copies
    // that are written together.
    reg [8:0]  lpd_weight_table [0:4095];
    reg [8:0]  spd_weight_table [0:4095];
    reg [35:0] noise_table      [0:255];
    reg [8:0]  motion_table     [0:256];

    generate
        if (LPD_WEIGHT_FILE != "") begin : lpd_weight_init
            initial $readmemh(LPD_WEIGHT_FILE, lpd_weight_table);
        end
        if (SPD_WEIGHT_FILE != "") begin : spd_weight_init
            initial $readmemh(SPD_WEIGHT_FILE, spd_weight_table);
        end
        if (NOISE_FILE != "") begin : noise_init
            initial $readmemh(NOISE_FILE, noise_table);
        end
        if (MOTION_FILE != "") begin : motion_init
            initial $readmemh(MOTION_FILE, motion_table);
        end
    endgenerate

    // Write the tables from the control clock
    // Addresses past the end of a table are dropped, so that no write aliases into a valid entry.
    always @(posedge table_clk) begin
        if (table_write && table_id == TABLE_LPD_WEIGHT)
            lpd_weight_table[table_address] <= table_data[8:0];
        if (table_write && table_id == TABLE_SPD_WEIGHT)
            spd_weight_table[table_address] <= table_data[8:0];
        if (table_write && table_id == TABLE_NOISE && table_address[11:8] == 4'd0)
            noise_table[table_address[7:0]] <= table_data;
        if (table_write && table_id == TABLE_MOTION && table_address <= 12'd256)
            motion_table[table_address[8:0]] <= table_data[8:0];
    end

    // Register the input
    reg [5:0]  flags_s1;
    reg [11:0] lpd_code_s1;
    reg [11:0] spd_code_s1;
    reg [11:0] lpd_black_s1;
    reg [11:0] spd_black_s1;
    always @(posedge clk) begin
        if (reset)
            flags_s1 <= 6'd0;
        else
            flags_s1 <= {6{in_valid}} & {in_gray, in_eof, in_sof, in_eol, in_sol, 1'b1};
        lpd_code_s1  <= in_lpd_code;
        spd_code_s1  <= in_spd_code;
        lpd_black_s1 <= in_lpd_black;
        spd_black_s1 <= in_spd_black;
    end

    // Count the CFA phase from sof and sol
    reg  row_odd;
    reg  column_odd;
    wire row_odd_s1    = flags_s1[SOL] ? (~flags_s1[SOF] & ~row_odd) : row_odd;
    wire column_odd_s1 = ~flags_s1[SOL] & column_odd;
    wire red_s1        = ~row_odd_s1 & ~column_odd_s1;
    wire blue_s1       = row_odd_s1 & column_odd_s1;

    always @(posedge clk)
        if (reset) begin
            row_odd    <= 1'b0;
            column_odd <= 1'b0;
        end else if (flags_s1[VALID]) begin
            row_odd    <= row_odd_s1;
            column_odd <= ~column_odd_s1;
        end

    // Select the settings of the site's channel
    reg [15:0] ratio_s2;
    reg [11:0] saturation_s2;
    reg [11:0] floor_s2;
    reg [11:0] lpd_code_s2;
    reg [11:0] spd_code_s2;
    reg [11:0] lpd_black_s2;
    reg [11:0] spd_black_s2;
    always @(posedge clk) begin
        ratio_s2      <= red_s1 ? ratio_r : blue_s1 ? ratio_b : ratio_c;
        saturation_s2 <= red_s1 ? lpd_saturation_r : blue_s1 ? lpd_saturation_b : lpd_saturation_c;
        floor_s2      <= red_s1 ? spd_floor_r : blue_s1 ? spd_floor_b : spd_floor_c;
        lpd_code_s2   <= lpd_code_s1;
        spd_code_s2   <= spd_code_s1;
        lpd_black_s2  <= lpd_black_s1;
        spd_black_s2  <= spd_black_s1;
    end

    // Look up both weights
    reg [8:0] lpd_weight_read_s2;
    reg [8:0] spd_weight_read_s2;
    always @(posedge clk) begin
        lpd_weight_read_s2 <= lpd_weight_table[lpd_code_s1];
        spd_weight_read_s2 <= spd_weight_table[spd_code_s1];
    end

    // Scale the SPD by its ratio and compare both codes with their limits
    /* verilator lint_off UNUSEDSIGNAL */
    // Bits below the rounding bit drop out.
    reg [27:0] ps_product_s3;
    /* verilator lint_on UNUSEDSIGNAL */
    reg        saturated_s3;
    reg        floored_s3;
    reg [11:0] lpd_black_s3;
    reg [7:0]  noise_address_s3;
    reg [8:0]  lpd_weight_s3;
    reg [8:0]  spd_weight_s3;
    always @(posedge clk) begin
        ps_product_s3    <= spd_black_s2 * ratio_s2;
        saturated_s3     <= lpd_code_s2 >= saturation_s2;
        floored_s3       <= spd_code_s2 <= floor_s2;
        lpd_black_s3     <= lpd_black_s2;
        noise_address_s3 <= spd_code_s2[11:4];
        lpd_weight_s3    <= lpd_weight_read_s2;
        spd_weight_s3    <= spd_weight_read_s2;
    end

    // Round PS to 1/16 LPD code
    reg [23:0] ps_s4;
    reg [11:0] lpd_black_s4;
    reg        usable_s4;
    always @(posedge clk) begin
        ps_s4        <= ps_product_s3[27:4] + {23'd0, ps_product_s3[3]};
        lpd_black_s4 <= lpd_black_s3;
        usable_s4    <= ~saturated_s3 & ~floored_s3;
    end

    // Take the difference and its magnitude
    wire [24:0] pl_s4       = {9'd0, lpd_black_s4, 4'd0};
    wire [24:0] ps_minus_pl = {1'b0, ps_s4} - pl_s4;
    wire [23:0] pl_minus_ps = pl_s4[23:0] - ps_s4;

    reg [23:0] magnitude_s5;
    reg        usable_s5;
    reg        spd_above_s5;
    always @(posedge clk) begin
        usable_s5    <= usable_s4;
        spd_above_s5 <= ~ps_minus_pl[24];
        if (!usable_s4)
            magnitude_s5 <= 24'd0;
        else if (ps_minus_pl[24])
            magnitude_s5 <= pl_minus_ps;
        else
            magnitude_s5 <= ps_minus_pl[23:0];
    end

    // Hold five sites of the row
    // The centre site x is at stage 7, so x + 2 is at stage 5 and x - 2 at stage 9.
    reg [23:0] magnitude_s6;
    reg [23:0] magnitude_s7;
    reg [23:0] magnitude_s8;
    reg [23:0] magnitude_s9;
    reg        usable_s6;
    reg        usable_s7;
    reg        usable_s8;
    reg        usable_s9;
    reg        spd_above_s6;
    reg        spd_above_s7;
    reg        spd_above_s8;
    reg        spd_above_s9;
    always @(posedge clk) begin
        magnitude_s6 <= magnitude_s5;
        magnitude_s7 <= magnitude_s6;
        magnitude_s8 <= magnitude_s7;
        magnitude_s9 <= magnitude_s8;
        usable_s6    <= usable_s5;
        usable_s7    <= usable_s6;
        usable_s8    <= usable_s7;
        usable_s9    <= usable_s8;
        spd_above_s6 <= spd_above_s5;
        spd_above_s7 <= spd_above_s6;
        spd_above_s8 <= spd_above_s7;
        spd_above_s9 <= spd_above_s8;
    end

    // Carry the stream flags
    // Only valid stays in registers with reset all the way. The other flags (marks below) ride the
    // block RAM delays from stage 3, and the output clears them wherever valid is low.
    wire [5:0] flags_s3;
    wire       valid_s22;
    wire       valid_s40;
    delay_line #(.WIDTH(6), .DEPTH(2)) flags_to_s3 (
        .clk(clk), .reset(reset), .in(flags_s1), .out(flags_s3));
    delay_line #(.WIDTH(1), .DEPTH(19)) valid_to_s22 (
        .clk(clk), .reset(reset), .in(flags_s3[VALID]), .out(valid_s22));
    delay_line #(.WIDTH(1), .DEPTH(18)) valid_to_s40 (
        .clk(clk), .reset(reset), .in(valid_s22), .out(valid_s40));

    // Carry the row ends past the five sites, as {eol, sol}
    wire [1:0] ends_s5;
    wire [1:0] ends_s6;
    wire [1:0] ends_s7;
    wire       sol_s8;
    delay_line #(.WIDTH(2), .DEPTH(2)) ends_to_s5 (
        .clk(clk), .reset(reset), .in(flags_s3[EOL:SOL]), .out(ends_s5));
    delay_line #(.WIDTH(2), .DEPTH(1)) ends_to_s6 (
        .clk(clk), .reset(reset), .in(ends_s5), .out(ends_s6));
    delay_line #(.WIDTH(2), .DEPTH(1)) ends_to_s7 (
        .clk(clk), .reset(reset), .in(ends_s6), .out(ends_s7));
    delay_line #(.WIDTH(1), .DEPTH(1)) sol_to_s8 (
        .clk(clk), .reset(reset), .in(ends_s7[0]), .out(sol_s8));

    // Read the noise entry of the centre site
    wire [7:0] noise_address_s6;
    delay_line #(.WIDTH(8), .DEPTH(3)) noise_address_to_s6 (
        .clk(clk), .reset(1'b0), .in(noise_address_s3), .out(noise_address_s6));

    reg [35:0] noise_read_s7;
    reg [35:0] noise_s8;
    always @(posedge clk) begin
        noise_read_s7 <= noise_table[noise_address_s6];
        noise_s8      <= noise_read_s7;
    end

    // Mask the neighbours at the row ends
    wire left_in_row  = ~ends_s7[0] & ~sol_s8;
    wire right_in_row = ~ends_s7[1] & ~ends_s6[1];
    wire take_left    = usable_s9 & left_in_row;
    wire take_right   = usable_s5 & right_in_row;

    reg [24:0] pair_s8;
    reg [23:0] right_s8;
    reg [1:0]  count_s8;
    always @(posedge clk) begin
        pair_s8  <= {1'b0, magnitude_s7} + {1'b0, take_left ? magnitude_s9 : 24'd0};
        right_s8 <= take_right ? magnitude_s5 : 24'd0;
        count_s8 <= {1'b0, usable_s7} + {1'b0, take_left} + {1'b0, take_right};
    end

    // Class the site for the flicker count
    // A site is dark only where PS >= PL at the site and at each neighbour in the sum, so the
    // sites beside an LED that the LPD catches never count. The three terms are registered
    // apart, which synthesizes smaller than one five-input term.
    reg centre_above_s8;
    reg left_agrees_s8;
    reg right_agrees_s8;
    reg dark_sign_s9;
    always @(posedge clk) begin
        centre_above_s8 <= spd_above_s7;
        left_agrees_s8  <= ~take_left | spd_above_s9;
        right_agrees_s8 <= ~take_right | spd_above_s5;
        dark_sign_s9    <= centre_above_s8 & left_agrees_s8 & right_agrees_s8;
    end

    wire dark_sign_s22;
    delay_line #(.WIDTH(1), .DEPTH(13)) dark_sign_to_s22 (
        .clk(clk), .reset(1'b0), .in(dark_sign_s9), .out(dark_sign_s22));

    // Sum the differences and the thresholds
    wire [17:0] threshold_s8 = noise_s8[17:0];

    reg [25:0] total_s9;
    reg [19:0] count_threshold_s9;
    reg        count_zero_s9;
    always @(posedge clk) begin
        total_s9           <= {1'b0, pair_s8} + {2'd0, right_s8};
        count_threshold_s9 <= (count_s8[0] ? {2'd0, threshold_s8} : 20'd0) +
                              (count_s8[1] ? {1'b0, threshold_s8, 1'b0} : 20'd0);
        count_zero_s9      <= count_s8 == 2'd0;
    end

    // Subtract the noise allowance
    reg [26:0] excess_s10;
    reg        count_zero_s10;
    always @(posedge clk) begin
        excess_s10     <= {1'b0, total_s9} - {7'd0, count_threshold_s9};
        count_zero_s10 <= count_zero_s9;
    end

    // Find the block-float shift of the excess
    // A negative excess gives a meaningless index, which the quiet flag overrides.
    reg [3:0]  lead;
    integer    bit_index;
    always @* begin
        lead = 4'd0;
        for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
            if (excess_s10[18 + bit_index])
                lead = bit_index[3:0] + 4'd1;
    end

    reg [25:0] excess_s11;
    reg [3:0]  shift_s11;
    reg        quiet_s11;
    always @(posedge clk) begin
        excess_s11 <= excess_s10[25:0];
        shift_s11  <= lead;
        quiet_s11  <= count_zero_s10 | excess_s10[26] | (excess_s10 == 27'd0);
    end

    // Block-float the excess to 18 bits
    wire [17:0] inverse_s12;
    delay_line #(.WIDTH(18), .DEPTH(4)) inverse_to_s12 (
        .clk(clk), .reset(1'b0), .in(noise_s8[35:18]), .out(inverse_s12));

    /* verilator lint_off UNUSEDSIGNAL */
    // The shift leaves at most 18 significant bits.
    wire [25:0] excess_shifted = excess_s11 >> shift_s11;
    /* verilator lint_on UNUSEDSIGNAL */

    // Clear the mantissa of a quiet site, so that its index is zero as the flicker margin
    // compare expects. The quiet flag still overrides the motion factor there.
    reg [17:0] mantissa_s12;
    reg [3:0]  back_shift_s12;
    always @(posedge clk) begin
        mantissa_s12   <= quiet_s11 ? 18'd0 : excess_shifted[17:0];
        back_shift_s12 <= 4'd8 - shift_s11;
    end

    // Multiply by the inverse threshold
    reg [35:0] index_product_s13;
    reg [3:0]  back_shift_s13;
    always @(posedge clk) begin
        index_product_s13 <= mantissa_s12 * inverse_s12;
        back_shift_s13    <= back_shift_s12;
    end

    // Shift the index to U8.8
    /* verilator lint_off UNUSEDSIGNAL */
    wire [35:0] index_fixed = index_product_s13 >> 6;
    /* verilator lint_on UNUSEDSIGNAL */

    reg [29:0] index_wide_s14;
    always @(posedge clk)
        index_wide_s14 <= index_fixed[29:0] >> back_shift_s13;

    // Clip the index and address both motion entries
    wire index_over = |index_wide_s14[29:16];

    reg [15:0] index_s15;
    reg [8:0]  upper_address_s15;
    always @(posedge clk) begin
        index_s15         <= index_over ? 16'hffff : index_wide_s14[15:0];
        upper_address_s15 <= index_over ? 9'd256 : {1'b0, index_wide_s14[15:8]} + 9'd1;
    end

    reg [8:0] lower_read_s16;
    reg [8:0] upper_read_s16;
    reg [7:0] fraction_s16;
    always @(posedge clk) begin
        lower_read_s16 <= motion_table[{1'b0, index_s15[15:8]}];
        upper_read_s16 <= motion_table[upper_address_s15];
        fraction_s16   <= index_s15[7:0];
    end

    reg [8:0] lower_s17;
    reg [8:0] upper_s17;
    reg [7:0] fraction_s17;
    always @(posedge clk) begin
        lower_s17    <= lower_read_s16;
        upper_s17    <= upper_read_s16;
        fraction_s17 <= fraction_s16;
    end

    // Interpolate the motion factor
    // (16 M[i] << 4) + 8 is written as {M[i], 8'h08}, and the sum stays within 8 to 2^18 - 1,
    // so it is formed modulo 2^18.
    reg [9:0]  slope_s18;
    reg [16:0] base_s18;
    reg [7:0]  fraction_s18;
    always @(posedge clk) begin
        slope_s18    <= {1'b0, upper_s17} - {1'b0, lower_s17};
        base_s18     <= {lower_s17, 8'h08};
        fraction_s18 <= fraction_s17;
    end

    /* verilator lint_off UNUSEDSIGNAL */
    // The product stays within +/-(511 x 255), so its sign bit repeats bit 17.
    reg signed [18:0] slope_product_s19;
    /* verilator lint_on UNUSEDSIGNAL */
    reg        [16:0] base_s19;
    always @(posedge clk) begin
        slope_product_s19 <= $signed(slope_s18) * $signed({1'b0, fraction_s18});
        base_s19          <= base_s18;
    end

    /* verilator lint_off UNUSEDSIGNAL */
    wire [17:0] interpolated = {1'b0, base_s19} + slope_product_s19[17:0];
    /* verilator lint_on UNUSEDSIGNAL */

    reg [13:0] motion_s20;
    always @(posedge clk)
        motion_s20 <= interpolated[17:4];

    // Compare the whole motion index with the flicker margin
    reg at_margin_s16;
    always @(posedge clk)
        at_margin_s16 <= index_s15[15:8] >= flicker_margin;

    wire at_margin_s22;
    delay_line #(.WIDTH(1), .DEPTH(6)) at_margin_to_s22 (
        .clk(clk), .reset(1'b0), .in(at_margin_s16), .out(at_margin_s22));

    // Override the factor where no motion was seen
    wire quiet_s20;
    delay_line #(.WIDTH(1), .DEPTH(9)) quiet_to_s20 (
        .clk(clk), .reset(1'b0), .in(quiet_s11), .out(quiet_s20));

    // Hold both weights, the limits and the marks in block RAM
    wire [8:0] lpd_weight_s20;
    wire [8:0] spd_weight_s20;
    wire       saturated_s20;
    wire       floored_s20;
    wire [4:0] marks_s20;
    delay_line #(.WIDTH(25), .DEPTH(17), .BLOCK_RAM(1)) weights_to_s20 (
        .clk(clk), .reset(reset),
        .in({lpd_weight_s3, spd_weight_s3, saturated_s3, floored_s3, flags_s3[GRAY:SOL]}),
        .out({lpd_weight_s20, spd_weight_s20, saturated_s20, floored_s20, marks_s20}));

    wire       saturated_s22;
    wire       floored_s22;
    wire [4:0] marks_s22;
    wire       saturated_s24;
    wire       floored_s24;
    wire [4:0] marks_s24;
    delay_line #(.WIDTH(7), .DEPTH(2)) marks_to_s22 (
        .clk(clk), .reset(1'b0), .in({saturated_s20, floored_s20, marks_s20}),
        .out({saturated_s22, floored_s22, marks_s22}));
    delay_line #(.WIDTH(7), .DEPTH(2)) marks_to_s24 (
        .clk(clk), .reset(1'b0), .in({saturated_s22, floored_s22, marks_s22}),
        .out({saturated_s24, floored_s24, marks_s24}));

    // Find the flicker tiles
    // marks is {gray, eof, sof, eol, sol}.
    wire flicker_s25;
    flicker_tiles tiles (
        .clk            (clk),
        .reset          (reset),
        .enable         (flicker_enable),
        .count          (flicker_count),
        .keep_count     (flicker_keep),
        .clear          (flicker_clear),
        .site_valid     (valid_s22),
        .site_sol       (marks_s22[0]),
        .site_eol       (marks_s22[1]),
        .site_sof       (marks_s22[2]),
        .site_eof       (marks_s22[3]),
        .site_gray      (marks_s22[4]),
        .site_at_margin (at_margin_s22),
        .site_dark_sign (dark_sign_s22),
        .site_flicker   (flicker_s25),
        .tile_active    (flicker_tile_active)
    );


    reg [12:0] motion_s21;
    reg [8:0]  scaled_weight_s21;
    reg [8:0]  kept_weight_s21;
    reg        prefer_s21;
    always @(posedge clk) begin
        if (quiet_s20 || motion_s20 > {1'b0, MOTION_ONE})
            motion_s21 <= MOTION_ONE;
        else
            motion_s21 <= motion_s20[12:0];
        scaled_weight_s21 <= prefer_spd ? lpd_weight_s20 : spd_weight_s20;
        kept_weight_s21   <= prefer_spd ? spd_weight_s20 : lpd_weight_s20;
        prefer_s21        <= prefer_spd;
    end

    // Scale the weight of the exposure that is not preferred
    reg [21:0] weighted_s22;
    reg [8:0]  kept_weight_s22;
    reg        prefer_s22;
    always @(posedge clk) begin
        weighted_s22    <= scaled_weight_s21 * motion_s21;
        kept_weight_s22 <= kept_weight_s21;
        prefer_s22      <= prefer_s21;
    end

    /* verilator lint_off UNUSEDSIGNAL */
    wire [21:0] scaled_rounded = weighted_s22 + 22'd8;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [17:0] scaled_term    = scaled_rounded[21:4];
    wire [17:0] kept_term      = {1'b0, kept_weight_s22, 8'd0};

    reg [17:0] lpd_term_s23;
    reg [17:0] spd_term_s23;
    always @(posedge clk) begin
        lpd_term_s23 <= prefer_s22 ? scaled_term : kept_term;
        spd_term_s23 <= prefer_s22 ? kept_term : scaled_term;
    end

    // Sum the weights
    reg [17:0] weight_sum_s24;
    reg [17:0] spd_term_s24;
    always @(posedge clk) begin
        weight_sum_s24 <= lpd_term_s23 + spd_term_s23;
        spd_term_s24   <= spd_term_s23;
    end

    // Divide the SPD weight by the sum
    // A zero sum is replaced by one to keep the reciprocal defined, and the select ignores it.
    wire        weight_zero_s24 = weight_sum_s24 == 18'd0;
    wire [17:0] divisor_s24     = {weight_sum_s24[17:1], weight_sum_s24[0] | weight_zero_s24};

    wire [17:0] reciprocal_s33;
    wire [4:0]  exponent_s33;
    recip #(.DIVISOR_WIDTH(18)) weight_recip (
        .clk        (clk),
        .divisor    (divisor_s24),
        .reciprocal (reciprocal_s33),
        .exponent   (exponent_s33)
    );

    // Hold the SPD term in block RAM through the reciprocal, with the select inputs and marks
    // The flicker select enters a stage behind the rest, so it leaves at stage 34.
    wire [17:0] spd_term_s33;
    wire        weight_zero_s33;
    wire        saturated_s33;
    wire        flicker_s34;
    wire        floored_s33;
    wire [4:0]  marks_s33;
    delay_line #(.WIDTH(27), .DEPTH(9), .BLOCK_RAM(1)) spd_term_to_s33 (
        .clk(clk), .reset(reset),
        .in({spd_term_s24, weight_zero_s24, saturated_s24, flicker_s25, floored_s24, marks_s24}),
        .out({spd_term_s33, weight_zero_s33, saturated_s33, flicker_s34, floored_s33, marks_s33}));

    wire [16:0] alpha_s37;
    scale #(.NUMERATOR_WIDTH(18), .NUMERATOR_SHIFT(17), .QUOTIENT_WIDTH(17)) weight_scale (
        .clk        (clk),
        .numerator  (spd_term_s33),
        .reciprocal (reciprocal_s33),
        .exponent   (exponent_s33),
        .quotient   (alpha_s37)
    );

    // Bring the select inputs and both exposures to the blend
    wire saturated_s37;
    wire flicker_s37;
    wire floored_s37;
    wire weight_zero_s37;
    delay_line #(.WIDTH(3), .DEPTH(4)) limits_to_s37 (
        .clk(clk), .reset(1'b0), .in({saturated_s33, floored_s33, weight_zero_s33}),
        .out({saturated_s37, floored_s37, weight_zero_s37}));
    delay_line #(.WIDTH(1), .DEPTH(3)) flicker_to_s37 (
        .clk(clk), .reset(1'b0), .in(flicker_s34), .out(flicker_s37));

    // LPD saturation and then flicker select PS alone
    wire spd_alone_s37 = saturated_s37 | flicker_s37;

    // Hold PS and the LPD value in block RAM
    // The difference is formed again at the blend, because with the LPD value it needs 37 bits
    // and a block RAM word holds 36.
    wire [23:0] ps_s36;
    wire [11:0] lpd_black_s36;
    delay_line #(.WIDTH(36), .DEPTH(32), .BLOCK_RAM(1)) exposures_to_s36 (
        .clk(clk), .reset(reset), .in({ps_s4, lpd_black_s4}), .out({ps_s36, lpd_black_s36}));

    reg [23:0] ps_s37;
    reg [11:0] lpd_black_s37;
    always @(posedge clk) begin
        ps_s37        <= ps_s36;
        lpd_black_s37 <= lpd_black_s36;
    end

    wire [24:0] difference_s37 = {1'b0, ps_s37} - {9'd0, lpd_black_s37, 4'd0};

    // Fold the priority select into the blend factor
    // A factor of exactly 2^17 gives PS and a factor of zero gives PL, so one blend serves every branch.
    reg [17:0] factor_s38;
    reg [7:0]  offset_high_s38;
    reg [16:0] low_s38;
    reg [15:0] pl_s38;
    always @(posedge clk) begin
        if (spd_alone_s37)
            factor_s38 <= 18'h20000;
        else if (floored_s37 || weight_zero_s37)
            factor_s38 <= 18'd0;
        else
            factor_s38 <= {1'b0, alpha_s37};
        offset_high_s38 <= {~difference_s37[24], difference_s37[23:17]};
        low_s38         <= difference_s37[16:0];
        pl_s38          <= {lpd_black_s37, 4'd0};
    end

    // Blend
    // The difference is split into an offset-binary high part and an unsigned low part, so both
    // products are unsigned. The offset of 2^24 adds factor << 7, which the base takes back. The
    // result lies between PL and PS, so the sums are formed modulo 2^24 and need no clip.
    /* verilator lint_off UNUSEDSIGNAL */
    reg [34:0] low_product_s39;
    reg [25:0] high_product_s39;
    /* verilator lint_on UNUSEDSIGNAL */
    reg [23:0] base_s39;
    always @(posedge clk) begin
        low_product_s39  <= low_s38 * factor_s38;
        high_product_s39 <= offset_high_s38 * factor_s38;
        base_s39         <= {8'd0, pl_s38} - {factor_s38[16:0], 7'd0};
    end

    reg [23:0] partial_s40;
    reg [17:0] rounding_s40;
    always @(posedge clk) begin
        partial_s40  <= base_s39 + high_product_s39[23:0];
        rounding_s40 <= {1'b0, low_product_s39[33:17]} + {17'd0, low_product_s39[16]};
    end

    always @(posedge clk)
        out_plane <= partial_s40 + {6'd0, rounding_s40};

    // Bring the select to the plane
    delay_line #(.WIDTH(2), .DEPTH(4)) select_to_s41 (
        .clk(clk), .reset(1'b0), .in({spd_alone_s37, (floored_s37 | weight_zero_s37) & ~spd_alone_s37}),
        .out({out_spd_alone, out_lpd_alone}));

    // Clear the marks wherever valid is low
    wire [4:0] marks_s40;
    delay_line #(.WIDTH(5), .DEPTH(7)) marks_to_s40 (
        .clk(clk), .reset(1'b0), .in(marks_s33), .out(marks_s40));

    reg [5:0] flags_s41;
    always @(posedge clk)
        if (reset)
            flags_s41 <= 6'd0;
        else
            flags_s41 <= {6{valid_s40}} & {marks_s40, 1'b1};

    assign out_valid = flags_s41[VALID];
    assign out_sol   = flags_s41[SOL];
    assign out_eol   = flags_s41[EOL];
    assign out_sof   = flags_s41[SOF];
    assign out_eof   = flags_s41[EOF];
    assign out_gray  = flags_s41[GRAY];

endmodule

`default_nettype wire
