`default_nettype none

module vnle_input_compare_formal (
    input wire clk,
    input wire rst_delay,
    input wire cr_valid,
    input wire [63:0] cr_sym_a,
    input wire [63:0] cr_sym_b
);

    vnle_input_compare_pair u_pair (.clk, .rst_delay, .cr_valid, .cr_sym_a, .cr_sym_b);

    // equal start of every register, port registers included
    reg start = 1'b1;

    always @(posedge clk) begin
        start <= 1'b0;
    end

    always @* begin
        if (start) begin
            assume (u_pair.u_reference.port_sym_a == u_pair.u_candidate.port_sym_a);
            assume (u_pair.u_reference.port_sym_b == u_pair.u_candidate.port_sym_b);
            assume (u_pair.outputs[0] == u_pair.outputs[1]);
        end
    end

    // every output at every edge
    always @* begin
        assert (u_pair.outputs[0] == u_pair.outputs[1]);
    end

endmodule

`default_nettype wire
