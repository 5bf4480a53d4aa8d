// Transmit gearbox of one camera
`default_nettype none

module tx_phy #(
    parameter OUTPUT_DELAY = 0,
    parameter TX_D0_FIRST  = 1
) (
    input  wire        tx_sclk,
    input  wire        tx_eclk,
    input  wire        gearbox_reset,
    input  wire [11:0] tx_bits,
    output wire        tx_clk,
    output wire [2:0]  tx_data
);
    // Lane 3 is the forwarded clock, a 1010 pattern at 300 MHz, edge aligned.
    // TX_D0_FIRST names the ODDRX2F input sent first, an order no available
    // documentation confirms. Clearing it reverses every nibble, the clock's
    // too, so a gearbox that sends D3 first still puts 1010 on the clock pin.
    wire [15:0] words = {4'b1010, tx_bits};
    wire [15:0] ordered;
    wire [3:0]  serial;
    wire [3:0]  pins;

    assign {tx_clk, tx_data} = pins;

    // Serialize each lane, top of the nibble first
    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : gen_lane
            if (TX_D0_FIRST) begin : gen_d0_first
                assign ordered[4*lane +: 4] = words[4*lane +: 4];
            end else begin : gen_d3_first
                assign ordered[4*lane +: 4] = {words[4*lane], words[4*lane+1], words[4*lane+2], words[4*lane+3]};
            end

            ODDRX2F serializer (
                .SCLK(tx_sclk),
                .ECLK(tx_eclk),
                .RST (gearbox_reset),
                .D0  (ordered[4*lane+3]),
                .D1  (ordered[4*lane+2]),
                .D2  (ordered[4*lane+1]),
                .D3  (ordered[4*lane]),
                .Q   (serial[lane])
            );

            // nextpnr 0.11 gives a bank's edge clocks out in the order it
            // meets the IOLOGIC cells, and meets those with a DELAYF last. A
            // zero-tap output DELAYF therefore hands the bank's ECLK0 to the
            // receiver, as the edge clock plan needs on banks 7 and 2.
            if (OUTPUT_DELAY) begin : gen_delay
                wire unused_cflag;

                DELAYF #(
                    .DEL_MODE ("USER_DEFINED"),
                    .DEL_VALUE(0)
                ) delay (
                    .A        (serial[lane]),
                    .LOADN    (1'b1),
                    .MOVE     (1'b0),
                    .DIRECTION(1'b0),
                    .Z        (pins[lane]),
                    .CFLAG    (unused_cflag)
                );
            end else begin : gen_direct
                assign pins[lane] = serial[lane];
            end
        end
    endgenerate
endmodule

`default_nettype wire
