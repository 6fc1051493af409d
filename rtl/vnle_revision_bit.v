`default_nettype none

module vnle_revision_bit #(
    parameter VALUE = 0
) (
    output wire value
);

    wire high;
    wire low;

    // Both cells carry dont_touch, because synthesis removes a tie cell with an open output and a metal-only
    // revision needs the other cell of the pair in place.
    (* dont_touch = "true" *)
    TIEHIx1_ASAP7_75t_L u_tie_high (
        .H(high)
    );

    (* dont_touch = "true" *)
    TIELOx1_ASAP7_75t_L u_tie_low (
        .L(low)
    );

    assign value = VALUE ? high : low;

endmodule

`default_nettype wire
