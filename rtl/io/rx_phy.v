// Receive gearbox of one camera
`default_nettype none

module rx_phy #(
    parameter RX_Q0_FIRST = 1
) (
    input  wire        rx_clk,
    input  wire [2:0]  rx_data,
    input  wire        eclk_stop,
    input  wire        gearbox_reset,
    input  wire [2:0]  delay_loadn,
    input  wire [2:0]  delay_move,
    input  wire [2:0]  delay_direction,
    output wire [2:0]  delay_cflag,
    output wire        rx_sclk,
    output wire [11:0] rx_bits
);
    wire rx_eclk;

    // Edge clock and divided system clock
    ECLKSYNCB edge_sync (
        .ECLKI(rx_clk),
        .STOP (eclk_stop),
        .ECLKO(rx_eclk)
    );

    CLKDIVF #(
        .DIV("2.0")
    ) divider (
        .CLKI   (rx_eclk),
        .RST    (gearbox_reset),
        .ALIGNWD(1'b0),
        .CDIVX  (rx_sclk)
    );

    // Delay and deserialize each lane, earliest bit to the top of the nibble.
    // RX_Q0_FIRST names the IDDRX2F output that holds the earliest bit, an
    // order no available documentation confirms, so bring-up may clear it.
    genvar lane;
    generate
        for (lane = 0; lane < 3; lane = lane + 1) begin : gen_lane
            wire       delayed;
            wire [3:0] word;

            DELAYF #(
                .DEL_MODE ("USER_DEFINED"),
                .DEL_VALUE(0)
            ) delay (
                .A        (rx_data[lane]),
                .LOADN    (delay_loadn[lane]),
                .MOVE     (delay_move[lane]),
                .DIRECTION(delay_direction[lane]),
                .Z        (delayed),
                .CFLAG    (delay_cflag[lane])
            );

            IDDRX2F deserializer (
                .D      (delayed),
                .SCLK   (rx_sclk),
                .ECLK   (rx_eclk),
                .RST    (gearbox_reset),
                .ALIGNWD(1'b0),
                .Q0     (word[3]),
                .Q1     (word[2]),
                .Q2     (word[1]),
                .Q3     (word[0])
            );

            if (RX_Q0_FIRST) begin : gen_q0_first
                assign rx_bits[4*lane +: 4] = word;
            end else begin : gen_q3_first
                assign rx_bits[4*lane +: 4] = {word[0], word[1], word[2], word[3]};
            end
        end
    endgenerate
endmodule

`default_nettype wire
