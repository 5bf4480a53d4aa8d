// ODDRX2F behavioral model
`timescale 1ns / 1ps

module ODDRX2F (
    input      SCLK,
    input      ECLK,
    input      RST,
    input      D3,
    input      D2,
    input      D1,
    input      D0,
    output reg Q
);
    parameter GSR = "ENABLED";

    // D0 is sent first and D3 last, or the reverse with ODDRX2F_D3_FIRST
    // defined, to model the other order. A word is loaded on every second ECLK
    // rising edge, counted from the first edge after RST is released, so the
    // load cycle of each instance is set by the end of its own reset.
    reg [3:0] hold;
    reg [3:0] shift;
    reg       phase;

    initial begin
        Q = 1'b0;
        hold = 4'b0000;
        shift = 4'b0000;
        phase = 1'b0;
    end

    always @(posedge SCLK or posedge RST)
        if (RST)
            hold <= 4'b0000;
        else
`ifdef ODDRX2F_D3_FIRST
            hold <= {D0, D1, D2, D3};
`else
            hold <= {D3, D2, D1, D0};
`endif

    always @(posedge ECLK or negedge ECLK or posedge RST) begin
        if (RST) begin
            phase <= 1'b0;
            shift <= 4'b0000;
            Q <= 1'b0;
        end else if (ECLK) begin
            phase <= ~phase;
            if (phase) begin
                shift <= hold;
                Q <= hold[0];
            end else
                Q <= shift[2];
        end else
            Q <= phase ? shift[3] : shift[1];
    end
endmodule
