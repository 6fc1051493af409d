`timescale 1ps/1ps
`default_nettype none

module vnle_input_compare_tb;

    import vnle_input_compare_setting::*;
    import vnle_compare_common::*;

    localparam int CLK_HALF_PS = 400;
    localparam int INPUT_DELAY_PS = 50;
    localparam int REPORTED_MISMATCHES = 12;

    // inputs of both units
    // The inputs change a little after each rising edge, not at the falling one, so that a register clocked on the
    // wrong edge takes the next word and shows.
    logic clk = 1'b0;
    logic rst_delay;
    logic cr_valid;
    logic [63:0] cr_sym_a;
    logic [63:0] cr_sym_b;

    vnle_input_compare_pair u_pair (.clk, .rst_delay, .cr_valid, .cr_sym_a, .cr_sym_b);

    always #(CLK_HALF_PS) clk = ~clk;

    // random words
    function automatic logic [63:0] draw();
        return {$urandom, $urandom};
    endfunction

    // equal random start of both units, port registers included
    `define START(register) \
        begin \
            logic [63:0] word = draw(); \
            u_pair.u_reference.register = word; \
            u_pair.u_candidate.register = word; \
        end

    task automatic start_state();
        `START(en_column)
        `START(en_top)
        `START(word_valid)
        `START(port_sym_a)
        `START(port_sym_b)
        `START(symbols_a)
        `START(symbols_b)
        `START(square_sums_a)
        `START(square_sums_b)
    endtask

    // comparison of every output, unknown bits included
    int edge_index;
    int compared_edges = 0;
    value_comparison comparison = new("3.1", REPORTED_MISMATCHES);

    task automatic compare_all();
        comparison.same("en_column", u_pair.en_column[0], u_pair.en_column[1]);
        comparison.same("en_top", u_pair.en_top[0], u_pair.en_top[1]);
        comparison.same("word_valid", u_pair.word_valid[0], u_pair.word_valid[1]);
        comparison.same("symbols_a", u_pair.symbols_a[0], u_pair.symbols_a[1]);
        comparison.same("symbols_b", u_pair.symbols_b[0], u_pair.symbols_b[1]);
        comparison.same("square_sums_a", u_pair.square_sums_a[0], u_pair.square_sums_a[1]);
        comparison.same("square_sums_b", u_pair.square_sums_b[0], u_pair.square_sums_b[1]);
    endtask

    // valid: spans of a random rate, long stalls among them
    int valid_percent = 100;
    int valid_left = 0;

    task automatic next_valid();
        cr_valid = next_in_span(valid_percent, valid_left, 600);
    endtask

    // Symbols are random at every edge. In one stall edge of four they are unknown, as from a source that drives
    // nothing without cr_valid, and no output may take them.
    int unknown_symbols = 0;

    task automatic next_symbols();
        if (!cr_valid && between(0, 3) == 0) begin
            {cr_sym_a, cr_sym_b} = 'x;
            unknown_symbols++;
        end else begin
            {cr_sym_a, cr_sym_b} = {draw(), draw()};
        end
    endtask

    // run
    int unknown_edges;
    int pulse_left;
    int pulses = 0;
    int accepted = 0;
    int stalls = 0;
    int masked = 0;
    int port_differs = 0;
    int loads = 0;
    bit loading;

    task automatic next_inputs();
        if (edge_index + 1 < unknown_edges) begin
            {rst_delay, cr_valid, cr_sym_a, cr_sym_b} = 'x;
            return;
        end
        if (pulse_left == 0 && between(0, 999) < 2) begin
            pulse_left = between(1, 12);
            pulses++;
        end
        rst_delay = pulse_left > 0;
        if (pulse_left > 0) begin
            pulse_left--;
        end
        next_valid();
        next_symbols();
    endtask

    // The start is set 1 ps in, when the gate latches already wait for a change of their enables.
    initial begin
        void'($urandom(SEED));
        #1;
        if (RANDOM_START) begin
            unknown_edges = 0;
            pulse_left = 0;
            start_state();
        end else begin
            unknown_edges = between(1, 4);
            pulse_left = between(1, 12);
            pulses++;
        end
        edge_index = -1;
        next_inputs();

        for (edge_index = 0; edge_index < EDGES; edge_index++) begin
            loading = u_pair.en_top[0] === 1'b1;
            accepted += cr_valid === 1'b1 && rst_delay === 1'b0;
            stalls += cr_valid === 1'b0;
            masked += cr_valid === 1'b1 && rst_delay === 1'b1;

            @(posedge clk);
            #(INPUT_DELAY_PS);
            if (loading) begin
                loads++;
            end
            comparison.edge_index = edge_index;
            comparison.must_be_known = RANDOM_START || loads > 0;
            compared_edges++;
            compare_all();
            port_differs += {u_pair.u_reference.port_sym_a, u_pair.u_reference.port_sym_b}
                !== {u_pair.u_candidate.port_sym_a, u_pair.u_candidate.port_sym_b};

            next_inputs();
        end

        $display("%s start, seed %0d: %0d edges, %0d words accepted, %0d stalled, %0d valid under rst_delay, %0d rst_delay pulses",
                 RANDOM_START ? "random" : "unknown", SEED, EDGES, accepted, stalls, masked, pulses);
        $display("unknown inputs for %0d edges, unknown symbols at %0d stall edges, port registers unequal after %0d edges",
                 unknown_edges, unknown_symbols, port_differs);
        $display("compared %0d edges of %0d expected, %0d values, %0d mismatches (%0d between known values), %0d unknown",
                 compared_edges, EDGES, comparison.values, comparison.mismatches, comparison.known_mismatches,
                 comparison.unknown_values);
        if (compared_edges == EDGES && comparison.values > 0 && comparison.mismatches == 0 && comparison.unknown_values == 0
                && accepted > 0 && port_differs > 0 && masked > 0) begin
            $display("PASS compare with 3.1");
        end else begin
            $display("FAIL compare with 3.1");
        end
        $finish;
    end

endmodule

`default_nettype wire
