`default_nettype none

module ICGx2_ASAP7_75t_L (
    input wire CLK,
    input wire ENA,
    input wire SE,
    output wire GCLK
);

    reg enable_latch;

    // transparent while CLK is low
    always @(CLK or ENA or SE) begin
        if (!CLK) begin
            enable_latch = ENA | SE;
        end
    end

    assign GCLK = CLK & enable_latch;

endmodule

// the SLVT cell that the top's flow gives the port clock gate, with the same function
module ICGx4_ASAP7_75t_SL (
    input wire CLK,
    input wire ENA,
    input wire SE,
    output wire GCLK
);

    ICGx2_ASAP7_75t_L u_function (
        .CLK(CLK),
        .ENA(ENA),
        .SE(SE),
        .GCLK(GCLK)
    );

endmodule

module TIEHIx1_ASAP7_75t_L (
    output wire H
);

    assign H = 1'b1;

endmodule

module TIELOx1_ASAP7_75t_L (
    output wire L
);

    assign L = 1'b0;

endmodule

`default_nettype wire
