// IDDRX2F behavioral model
`timescale 1ns / 1ps

module IDDRX2F (
    input      D,
    input      SCLK,
    input      ECLK,
    input      RST,
    input      ALIGNWD,
    output reg Q3,
    output reg Q2,
    output reg Q1,
    output reg Q0
);
    parameter GSR = "ENABLED";

    // Q0 is the earliest bit of the word and Q3 the latest, or the reverse
    // with IDDRX2F_Q3_FIRST defined, to model the other order
    reg       rise_bit;
    reg [1:0] early_pair;
    reg [3:0] word;
    reg       phase;
    reg       align_last;
    reg       slip_request;
    reg       slip_done;

    initial begin
        {Q3, Q2, Q1, Q0} = 4'b0000;
        rise_bit = 1'b0;
        early_pair = 2'b00;
        word = 4'b0000;
        phase = 1'b0;
        align_last = 1'b0;
        slip_request = 1'b0;
        slip_done = 1'b0;
    end

    // Capture on both edges of ECLK
    always @(posedge ECLK or posedge RST)
        if (RST)
            rise_bit <= 1'b0;
        else
            rise_bit <= D;

    always @(negedge ECLK or posedge RST) begin
        if (RST) begin
            phase <= 1'b0;
            early_pair <= 2'b00;
            word <= 4'b0000;
            slip_done <= slip_request;
        end else if (!phase) begin
            early_pair <= {D, rise_bit};
            if (slip_request != slip_done)
                slip_done <= slip_request;
            else
                phase <= 1'b1;
        end else begin
            word <= {D, rise_bit, early_pair};
            phase <= 1'b0;
        end
    end

    // Transfer the word to SCLK
    always @(posedge SCLK or posedge RST) begin
        if (RST) begin
            {Q3, Q2, Q1, Q0} <= 4'b0000;
            align_last <= 1'b0;
        end else begin
`ifdef IDDRX2F_Q3_FIRST
            {Q0, Q1, Q2, Q3} <= word;
`else
            {Q3, Q2, Q1, Q0} <= word;
`endif
            align_last <= ALIGNWD;
            if (ALIGNWD && !align_last)
                slip_request <= ~slip_request;
        end
    end
endmodule
