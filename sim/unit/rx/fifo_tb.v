// Dual-clock FIFO testbench
`timescale 1ps / 1ps
`default_nettype none

module fifo_tb;
    parameter ROUNDS = 200;
    parameter SEED   = 1;

    integer write_half_ps = 3333;
    integer read_half_ps  = 5000;

    reg         write_clk = 1'b0;
    reg         read_clk  = 1'b0;
    reg         write_reset = 1'b1;
    reg         read_reset  = 1'b1;
    reg         write_enable = 1'b0;
    reg  [35:0] write_data = 36'd0;
    wire        write_full;
    reg         read_enable = 1'b0;
    wire [35:0] read_data;
    wire        read_empty;

    async_fifo #(.WIDTH(36), .ADDR_BITS(9)) dut (
        .write_clk   (write_clk),
        .write_reset (write_reset),
        .write_enable(write_enable),
        .write_data  (write_data),
        .write_full  (write_full),
        .read_clk    (read_clk),
        .read_reset  (read_reset),
        .read_enable (read_enable),
        .read_data   (read_data),
        .read_empty  (read_empty)
    );

    always #(write_half_ps) write_clk = !write_clk;
    always #(read_half_ps) read_clk = !read_clk;

    integer seed = SEED;
    integer passed = 0;
    integer failed = 0;
    integer write_rate = 50;
    integer read_rate = 50;

    // Entry is a sequence number and its check bits
    function [35:0] entry;
        input [23:0] number;
        entry = {number[11:0] ^ number[23:12] ^ 12'h5A3, number};
    endfunction

    reg [23:0] next_number = 24'd0;
    reg [23:0] flush_floor = 24'd0;
    reg [23:0] last_read = 24'd0;
    reg        have_last = 1'b0;
    integer    quiet = 0;
    reg        recent = 1'b1;
    integer    reads = 0;
    integer    writes = 0;
    integer    misses = 0;

    task miss;
        input [8*64-1:0] text;
        begin
            if (misses < 10)
                $display("fifo_tb: MISS at %0t ps: %0s", $time, text);
            misses = misses + 1;
        end
    endtask

    // Writer
    always @(posedge write_clk) begin
        if (write_reset && !write_full)
            miss("write port open during write reset");
        if (dut.write_blocked != (dut.write_request || dut.write_ack))
            miss("write_blocked differs from write_request or write_ack");
        if (write_enable && !write_full) begin
            next_number <= next_number + 1'b1;
            writes = writes + 1;
        end
        write_enable <= ($unsigned($random(seed)) % 100) < write_rate;
        write_data   <= entry(write_enable && !write_full ? next_number + 1'b1 : next_number);
    end

    // Reader and its checks
    reg read_pending = 1'b0;
    always @(posedge read_clk) begin
        if (read_reset && !read_empty)
            miss("read port open during read reset");
        if (read_pending) begin
            if (read_data != entry(read_data[23:0]))
                miss("corrupt entry");
            else if (read_data[23:0] < flush_floor)
                miss("entry written before a flush was read after it");
            else if (have_last && !recent && read_data[23:0] != last_read + 1'b1) begin
                miss("entry lost or repeated");
                $display("fifo_tb: read %0d after %0d", read_data[23:0], last_read);
            end
            else if (have_last && read_data[23:0] <= last_read)
                miss("entry out of order");
            last_read <= read_data[23:0];
            have_last <= 1'b1;
            reads = reads + 1;
        end
        read_pending <= read_enable && !read_empty;

        // Allow a gap in the first read after any reset activity
        if (write_reset || read_reset)
            quiet = 0;
        else if (quiet < 64)
            quiet = quiet + 1;
        if (read_pending)
            recent = quiet < 64;
        else if (quiet < 64)
            recent = 1'b1;
        read_enable <= ($unsigned($random(seed)) % 100) < read_rate;
    end

    // Reset one side, the other or both, at random points
    reg write_reset_request = 1'b1;
    reg read_reset_request  = 1'b1;

    always @(posedge write_clk)
        write_reset <= write_reset_request;

    always @(posedge read_clk)
        read_reset <= read_reset_request;

    task reset_side;
        input integer which;
        input integer cycles;
        begin
            if (which != 1) write_reset_request = 1'b1;
            if (which != 0) read_reset_request = 1'b1;
            repeat (cycles + 2) @(posedge read_clk);
            // A read reset discards what was written before it
            if (which != 0)
                flush_floor = next_number;
            write_reset_request = 1'b0;
            read_reset_request = 1'b0;
        end
    endtask

    integer round;
    integer which;
    integer verbose = 0;
    integer reads_before;
    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = SEED;
        if ($value$plusargs("write_half_ps=%d", write_half_ps)) ;
        if ($value$plusargs("read_half_ps=%d", read_half_ps)) ;
        if ($value$plusargs("verbose=%d", verbose)) ;
        $display("fifo_tb: write half period %0d ps, read half period %0d ps, seed %0d",
                 write_half_ps, read_half_ps, seed);
        repeat (8) @(posedge read_clk);
        write_reset_request = 1'b0;
        read_reset_request = 1'b0;
        for (round = 0; round < ROUNDS; round = round + 1) begin
            write_rate = 10 + $unsigned($random(seed)) % 91;
            read_rate = 10 + $unsigned($random(seed)) % 91;
            reads_before = reads;
            repeat (200 + $unsigned($random(seed)) % 2000) @(posedge read_clk);
            if (reads == reads_before) begin
                $display("fifo_tb: MISS round %0d moved no data", round);
                misses = misses + 1;
            end
            which = $unsigned($random(seed)) % 3;
            if (verbose)
                $display("fifo_tb: round %0d resets side %0d at %0t ps, %0d written", round, which, $time, next_number);
            reset_side(which, 1 + $unsigned($random(seed)) % 6);
            if (misses == 0)
                passed = passed + 1;
            else
                failed = failed + 1;
            misses = 0;
            if (round % 10 == 9)
                $display("fifo_tb: round %0d, %0d written, %0d read", round + 1, writes, reads);
        end
        $display("fifo_tb: %0d passed, %0d failed", passed, failed);
        $finish;
    end
endmodule

`default_nettype wire
