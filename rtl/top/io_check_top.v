// I/O check design
`default_nettype none

module io_check_top #(
    parameter RX_Q0_FIRST = 1,
    parameter TX_D0_FIRST = 1
) (
    input  wire       osc_clk,
    input  wire       rst_n,
    input  wire       cam0_rx_clk,
    input  wire [2:0] cam0_rx_data,
    output wire       cam0_tx_clk,
    output wire [2:0] cam0_tx_data,
    inout  wire       cam0_scl,
    inout  wire       cam0_sda,
    output wire       cam0_fsync,
    output wire       cam0_reset_n,
    input  wire       cam1_rx_clk,
    input  wire [2:0] cam1_rx_data,
    output wire       cam1_tx_clk,
    output wire [2:0] cam1_tx_data,
    inout  wire       cam1_scl,
    inout  wire       cam1_sda,
    output wire       cam1_fsync,
    output wire       cam1_reset_n,
    input  wire       cam2_rx_clk,
    input  wire [2:0] cam2_rx_data,
    output wire       cam2_tx_clk,
    output wire [2:0] cam2_tx_data,
    inout  wire       cam2_scl,
    inout  wire       cam2_sda,
    output wire       cam2_fsync,
    output wire       cam2_reset_n,
    input  wire       cam3_rx_clk,
    input  wire [2:0] cam3_rx_data,
    output wire       cam3_tx_clk,
    output wire [2:0] cam3_tx_data,
    inout  wire       cam3_scl,
    inout  wire       cam3_sda,
    output wire       cam3_fsync,
    output wire       cam3_reset_n,
    input  wire       spi_sclk,
    input  wire       spi_cs_n,
    input  wire       spi_mosi,
    output wire       spi_miso,
    output wire       irq_n,
    output wire       qspi_cs_n,
    inout  wire [3:0] qspi_io
);

    // Gather the camera pins
    wire [3:0]  rx_clk_pin = {cam3_rx_clk, cam2_rx_clk, cam1_rx_clk, cam0_rx_clk};
    wire [11:0] rx_data_pin = {cam3_rx_data, cam2_rx_data, cam1_rx_data, cam0_rx_data};
    wire [3:0]  tx_clk_pin;
    wire [11:0] tx_data_pin;

    assign {cam3_tx_clk, cam2_tx_clk, cam1_tx_clk, cam0_tx_clk} = tx_clk_pin;
    assign {cam3_tx_data, cam2_tx_data, cam1_tx_data, cam0_tx_data} = tx_data_pin;

    // Clocks and power-on reset
    wire       clk_core;
    wire       clk_ctrl;
    wire [3:0] tx_eclk;
    wire [3:0] tx_sclk;
    wire [3:0] tx_eclk_stop;
    wire [3:0] pll_lock;
    wire       power_on_reset = ~rst_n | ~pll_lock[0];
    wire       core_reset;
    wire       ctrl_reset;

    clock_gen clocks (
        .osc_clk     (osc_clk),
        .tx_eclk_stop(tx_eclk_stop),
        .clk_core    (clk_core),
        .clk_ctrl    (clk_ctrl),
        .tx_eclk     (tx_eclk),
        .tx_sclk     (tx_sclk),
        .pll_lock    (pll_lock)
    );

    reset_sync core_reset_sync (
        .clk      (clk_core),
        .reset_in (power_on_reset),
        .reset_out(core_reset)
    );

    reset_sync ctrl_reset_sync (
        .clk      (clk_ctrl),
        .reset_in (power_on_reset),
        .reset_out(ctrl_reset)
    );

    wire [3:0] rx_parity_ctrl;

    genvar camera;
    generate
        for (camera = 0; camera < 4; camera = camera + 1) begin : gen_camera
            // Receive gearbox, restarted from the core clock
            wire        rx_eclk_stop;
            wire        rx_gearbox_reset;
            wire        rx_ready;
            wire        rx_sclk;
            wire        rx_reset;
            wire [11:0] rx_bits;
            wire [2:0]  delay_cflag;
            reg  [2:0]  delay_move;
            reg  [2:0]  delay_direction;
            reg         rx_parity;

            rx_clock_seq rx_sequencer (
                .clk          (clk_core),
                .reset        (core_reset),
                .restart      (1'b0),
                .eclk_stop    (rx_eclk_stop),
                .gearbox_reset(rx_gearbox_reset),
                .ready        (rx_ready)
            );

            rx_phy #(
                .RX_Q0_FIRST(RX_Q0_FIRST)
            ) receiver (
                .rx_clk         (rx_clk_pin[camera]),
                .rx_data        (rx_data_pin[3*camera+2:3*camera]),
                .eclk_stop      (rx_eclk_stop),
                .gearbox_reset  (rx_gearbox_reset),
                .delay_loadn    ({3{~rx_reset}}),
                .delay_move     (delay_move),
                .delay_direction(delay_direction),
                .delay_cflag    (delay_cflag),
                .rx_sclk        (rx_sclk),
                .rx_bits        (rx_bits)
            );

            reset_sync rx_reset_sync (
                .clk      (rx_sclk),
                .reset_in (~rx_ready),
                .reset_out(rx_reset)
            );

            // Fold the received bits into one register
            always @(posedge rx_sclk) begin
                rx_parity <= ^{rx_bits, delay_cflag};
                delay_move <= rx_reset ? 3'b000 : rx_bits[11:9];
                delay_direction <= rx_bits[8:6];
            end

            sync_bit rx_parity_sync (
                .clk     (clk_ctrl),
                .reset   (ctrl_reset),
                .data_in (rx_parity),
                .data_out(rx_parity_ctrl[camera])
            );

            // Transmit gearbox with a PRBS on every lane
            wire        tx_gearbox_reset;
            wire        tx_reset;
            reg  [14:0] prbs_state;
            reg  [11:0] tx_bits;
            wire [14:0] prbs_advanced = prbs_next(prbs_state);

            tx_start_seq tx_sequencer (
                .tx_sclk      (tx_sclk[camera]),
                .reset_request(~rst_n | ~pll_lock[camera]),
                .eclk_stop    (tx_eclk_stop[camera]),
                .gearbox_reset(tx_gearbox_reset),
                .tx_reset     (tx_reset)
            );

            always @(posedge tx_sclk[camera]) begin
                if (tx_reset) begin
                    prbs_state <= 15'h7fff ^ camera;
                    tx_bits <= 12'h000;
                end else begin
                    prbs_state <= prbs_advanced;
                    tx_bits <= prbs_advanced[11:0];
                end
            end

            // Cameras 0 and 2 take ECLK0 of their bank for the receiver
            tx_phy #(
                .OUTPUT_DELAY(camera % 2 == 0),
                .TX_D0_FIRST (TX_D0_FIRST)
            ) transmitter (
                .tx_sclk      (tx_sclk[camera]),
                .tx_eclk      (tx_eclk[camera]),
                .gearbox_reset(tx_gearbox_reset),
                .tx_bits      (tx_bits),
                .tx_clk       (tx_clk_pin[camera]),
                .tx_data      (tx_data_pin[3*camera+2:3*camera])
            );
        end
    endgenerate

    // Advance x^15 + x^14 + 1 by twelve bits
    function [14:0] prbs_next(input [14:0] state);
        integer step;
        begin
            prbs_next = state;
            for (step = 0; step < 12; step = step + 1)
                prbs_next = {prbs_next[13:0], prbs_next[14] ^ prbs_next[13]};
        end
    endfunction

    // Control-side stub: sensor pins, flash and MCU port
    reg  [23:0] ctrl_count;
    reg         miso_bit;
    wire [2:0]  spi_ctrl;
    wire [7:0]  pin_readback = {cam3_sda, cam3_scl, cam2_sda, cam2_scl,
                                cam1_sda, cam1_scl, cam0_sda, cam0_scl};

    sync_bit #(
        .WIDTH(3)
    ) spi_sync (
        .clk     (clk_ctrl),
        .reset   (ctrl_reset),
        .data_in ({spi_sclk, spi_cs_n, spi_mosi}),
        .data_out(spi_ctrl)
    );

    always @(posedge clk_ctrl) begin
        if (ctrl_reset) begin
            ctrl_count <= 24'd0;
            miso_bit <= 1'b0;
        end else begin
            ctrl_count <= ctrl_count + 24'd1;
            miso_bit <= ^{rx_parity_ctrl, spi_ctrl, pin_readback, qspi_io};
        end
    end

    assign spi_miso = miso_bit;
    assign irq_n = ~ctrl_count[23];

    assign cam0_scl = ctrl_count[8] ? 1'b0 : 1'bz;
    assign cam0_sda = ctrl_count[9] ? 1'b0 : 1'bz;
    assign cam1_scl = ctrl_count[10] ? 1'b0 : 1'bz;
    assign cam1_sda = ctrl_count[11] ? 1'b0 : 1'bz;
    assign cam2_scl = ctrl_count[12] ? 1'b0 : 1'bz;
    assign cam2_sda = ctrl_count[13] ? 1'b0 : 1'bz;
    assign cam3_scl = ctrl_count[14] ? 1'b0 : 1'bz;
    assign cam3_sda = ctrl_count[15] ? 1'b0 : 1'bz;

    assign {cam3_fsync, cam2_fsync, cam1_fsync, cam0_fsync} = ctrl_count[19:16];
    assign {cam3_reset_n, cam2_reset_n, cam1_reset_n, cam0_reset_n} = {4{~ctrl_reset}};

    // Flash clock leaves through the configuration clock pin
    USRMCLK flash_clock (
        .USRMCLKI (ctrl_count[2]),
        .USRMCLKTS(ctrl_reset)
    );

    assign qspi_cs_n = ctrl_count[22];
    assign qspi_io = ctrl_count[21] ? ctrl_count[7:4] : 4'bzzzz;
endmodule

`default_nettype wire
