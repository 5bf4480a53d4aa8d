// Output link transmitter testbench
`timescale 1ns / 1ps
`default_nettype none
`include "sim/unit/tx/flush_margin.v"

module tb_lvds_tx;

    parameter [1:0] CAMERA = 2'd2;

    // Core clock at 100 MHz, transmit clock at 150 MHz less 100 ppm
    reg clk = 1'b0;
    always #5 clk = ~clk;
    reg tx_sclk = 1'b0;
    always #3.3337 tx_sclk = ~tx_sclk;

    reg        reset = 1'b1;
    reg        tx_reset = 1'b1;
    reg        tx_reset_request = 1'b1;
    reg        in_valid = 1'b0;
    reg        in_sol = 1'b0;
    reg        in_eol = 1'b0;
    reg        in_sof = 1'b0;
    reg        in_eof = 1'b0;
    reg        in_gray = 1'b0;
    reg [15:0] in_word = 16'd0;
    reg        camera_valid = 1'b0;
    reg [10:0] h_active = 11'd0;
    reg        line_toggle = 1'b0;

    wire [11:0] tx_bits;
    wire        underrun;

    lvds_tx #(.CAMERA(CAMERA)) dut (
        .clk         (clk),
        .reset       (reset),
        .in_valid    (in_valid),
        .in_sol      (in_sol),
        .in_eol      (in_eol),
        .in_eof      (in_eof),
        .in_sof      (in_sof),
        .in_gray     (in_gray),
        .in_word     (in_word),
        .camera_valid(camera_valid),
        .h_active    (h_active),
        .line_toggle (line_toggle),
        .tx_sclk     (tx_sclk),
        .tx_reset    (tx_reset),
        .tx_bits     (tx_bits),
        .underrun    (underrun)
    );

    // Measure the flush margin of every core reset that cuts the writer
    tx_flush_margin #(.CAMERA(CAMERA)) margin (
        .write_clk    (clk),
        .write_reset  (reset),
        .write_accept (dut.fifo.write_accept),
        .write_pointer(dut.fifo.write_binary_next),
        .read_clk     (tx_sclk),
        .read_accept  (dut.fifo.read_accept),
        .read_pointer (dut.fifo.read_binary_next),
        .read_flush   (dut.fifo.read_flush)
    );

    // Take the transmit reset request into the transmit domain
    always @(posedge tx_sclk)
        tx_reset <= tx_reset_request;

    // Record every transmit cycle for the decoder
    reg [1023:0] folder;
    reg [1023:0] path;
    integer      capture;
    integer      tx_cycles = 0;
    integer      underruns = 0;
    reg          recording = 1'b0;

    always @(posedge tx_sclk) begin
        #0.5;
        if (recording) begin
            $fwrite(capture, "%h %0d %0d %0d\n", tx_bits, underrun, tx_reset, line_toggle);
            tx_cycles = tx_cycles + 1;
            if (underrun)
                underruns = underruns + 1;
        end
    end

    // Play the core-side scenario one core cycle per line
    integer scenario;
    integer lines = 0;
    reg        next_reset;
    reg        next_tx_reset;
    reg        next_valid;
    reg        next_sol;
    reg        next_eol;
    reg        next_sof;
    reg        next_eof;
    reg        next_gray;
    reg [15:0] next_word;
    reg        next_camera_valid;
    reg        next_toggle;
    reg [10:0] next_h_active;

    initial begin
        if (!$value$plusargs("vectors=%s", folder)) begin
            $display("lvds_tx: no +vectors folder given");
            $fatal(1);
        end
        $sformat(path, "%0s/scenario.txt", folder);
        scenario = $fopen(path, "r");
        $sformat(path, "%0s/capture.txt", folder);
        capture = $fopen(path, "w");
        if (scenario == 0 || capture == 0) begin
            $display("lvds_tx: cannot open the scenario or the capture in %0s", folder);
            $fatal(1);
        end
        $display("lvds_tx: camera %0d, scenario from %0s", CAMERA, folder);

        repeat (8) @(negedge clk);
        recording = 1'b1;
        while ($fscanf(scenario, "%h %h %h %h %h %h %h %h %h %h %h %h\n", next_reset, next_tx_reset,
                       next_valid, next_sol, next_eol, next_sof, next_eof, next_gray, next_word,
                       next_camera_valid, next_toggle, next_h_active) == 12) begin
            @(negedge clk);
            reset            = next_reset;
            tx_reset_request = next_tx_reset;
            in_valid         = next_valid;
            in_sol           = next_sol;
            in_eol           = next_eol;
            in_sof           = next_sof;
            in_eof           = next_eof;
            in_gray          = next_gray;
            in_word          = next_word;
            camera_valid     = next_camera_valid;
            line_toggle      = next_toggle;
            h_active         = next_h_active;
            lines = lines + 1;
            if (lines % 20000 == 0)
                $display("lvds_tx: %0d core cycles played", lines);
        end
        repeat (100) @(negedge clk);
        recording = 1'b0;
        $fclose(capture);
        $sformat(path, "%0s/flush_margin.txt", folder);
        capture = $fopen(path, "w");
        $fwrite(capture, "flushes %0d cuts %0d measured %0d unread %0d least %0d misses %0d need %0d\n",
                margin.flushes, margin.cuts, margin.measured, margin.unread, margin.least, margin.misses, margin.NEED);
        $fclose(capture);
        $display("lvds_tx: %0d core cycles, %0d transmit cycles recorded, %0d underrun pulses",
                 lines, tx_cycles, underruns);
        $finish;
    end
endmodule

`default_nettype wire
