`timescale 1ps/1ps
`default_nettype none

module vnle_compare_tb;

    import vnle_compare_setting::*;
    import vnle_compare_common::*;

    localparam int TERMS = SECOND_ORDER_TERMS;
    localparam int COEFFICIENT_BITS = 20 * (TERMS + 2);
    localparam int SIGNS = 2 * TERMS + 4;
    localparam int CLK_HALF_PS = 400;
    localparam int KNOWN_AFTER_ENABLED = 32;
    localparam int REPORTED_MISMATCHES = 12;

    // Comparison starts with the state after edge 0, the first edge of the first reset, and no reset is needed for
    // it. The candidate's one register without a 3.0 counterpart, coefficient_edges, decides at which enabled edges a
    // term is clocked, but a term left unclocked already holds its input, so in two states every kept register
    // follows 3.0's from an equal start. From unknown both tiles start unknown, and === compares them as they are.
    localparam int FIRST_COMPARED_EDGE = 0;

    // inputs of both tiles
    logic clk = 1'b0;
    logic rst;
    logic en;
    logic [15:0] feed_x_prev;
    logic [15:0] feed_x_cur;
    logic [15:0] feed_x_next;
    logic [8:0] feed_own_prev;
    logic [8:0] feed_own_cur;
    logic [8:0] feed_own_next;
    logic [8:0] feed_cross_prev;
    logic [8:0] feed_cross_cur;
    logic [8:0] feed_cross_next;
    logic [8:0] feed_own_short;
    logic [8:0] feed_own_long;
    logic [8:0] feed_cross_short;
    logic [8:0] feed_cross_long;
    logic [20*TERMS-1:0] coef_second;
    logic [39:0] coef_third;

    // outputs
    wire [15:0] eq_sym_reference;
    wire [15:0] eq_sym_candidate;
    wire [17:0] grad_err_reference;
    wire [17:0] grad_err_candidate;
    wire [SIGNS-1:0] grad_sign_reference;
    wire [SIGNS-1:0] grad_sign_candidate;
    wire [10:0] pe_term_reference;
    wire [10:0] pe_term_candidate;
    wire [3:0] scan_out_reference;
    wire [3:0] scan_out_candidate;

    vnle_tile_r30 #(
        .SECOND_ORDER_TERMS(TERMS)
    ) u_reference (
        .clk(clk),
        .rst(rst),
        .en(en),
        .feed_x_prev(feed_x_prev),
        .feed_x_cur(feed_x_cur),
        .feed_x_next(feed_x_next),
        .feed_own_prev(feed_own_prev),
        .feed_own_cur(feed_own_cur),
        .feed_own_next(feed_own_next),
        .feed_cross_prev(feed_cross_prev),
        .feed_cross_cur(feed_cross_cur),
        .feed_cross_next(feed_cross_next),
        .feed_own_short(feed_own_short),
        .feed_own_long(feed_own_long),
        .feed_cross_short(feed_cross_short),
        .feed_cross_long(feed_cross_long),
        .coef_second(coef_second),
        .coef_third(coef_third),
        .eq_sym(eq_sym_reference),
        .grad_err(grad_err_reference),
        .grad_sign(grad_sign_reference),
        .pe_term(pe_term_reference),
        .scan_en(1'b0),
        .scan_in(4'b0000),
        .scan_out(scan_out_reference)
    );

    vnle_tile #(
        .SECOND_ORDER_TERMS(TERMS)
    ) u_candidate (
        .clk(clk),
        .rst(rst),
        .en(en),
        .feed_x_prev(feed_x_prev),
        .feed_x_cur(feed_x_cur),
        .feed_x_next(feed_x_next),
        .feed_own_prev(feed_own_prev),
        .feed_own_cur(feed_own_cur),
        .feed_own_next(feed_own_next),
        .feed_cross_prev(feed_cross_prev),
        .feed_cross_cur(feed_cross_cur),
        .feed_cross_next(feed_cross_next),
        .feed_own_short(feed_own_short),
        .feed_own_long(feed_own_long),
        .feed_cross_short(feed_cross_short),
        .feed_cross_long(feed_cross_long),
        .coef_second(coef_second),
        .coef_third(coef_third),
        .eq_sym(eq_sym_candidate),
        .grad_err(grad_err_candidate),
        .grad_sign(grad_sign_candidate),
        .pe_term(pe_term_candidate),
        .scan_en(1'b0),
        .scan_in(4'b0000),
        .scan_out(scan_out_candidate)
    );

    always #(CLK_HALF_PS) clk = ~clk;

    // random words
    function automatic logic [191:0] draw();
        logic [191:0] bits;
        for (int i = 0; i < 6; i++) begin
            bits[32*i +: 32] = $urandom;
        end
        return bits;
    endfunction

    function automatic logic [20:0] pair_sum(logic [19:0] first, logic [19:0] second);
        return {first[19], first} + {second[19], second};
    endfunction

    // equal random start of both tiles, the candidate's pair registers from 3.0's products
    `define START(reference_register, candidate_register) \
        begin \
            logic [191:0] word = draw(); \
            u_reference.reference_register = word; \
            u_candidate.candidate_register = word; \
        end

    logic [1:0] start_edges = 'x;

    // registers that exist for some K alone
    // Their blocks cannot be named where K leaves them out, so each is started and read through a generate block.
    // The start waits for start_drawn, which is set at time 0, well before the first edge.
    logic start_drawn = 1'b0;
    logic [COEFFICIENT_BITS-1:0] start_coefficients;
    wire [COEFFICIENT_BITS-1:0] candidate_coefficients;
    logic [8:0] later_start [4:7];
    wire [8:0] later_reference [4:7];
    wire [8:0] later_candidate [4:7];
    string later_names [4:7] = '{"u_terms.term[4].own_following.own_next", "u_terms.term[5].cross_following.cross_next",
                                 "u_terms.term[6].own_means.own_long", "u_terms.term[7].cross_means.cross_long"};

    for (genvar k = 0; k < TERMS + 2; k++) begin : coefficient
        assign candidate_coefficients[20*k +: 20] = u_candidate.coefficient[k].value;

        initial begin
            wait (start_drawn);
            u_candidate.coefficient[k].value = start_coefficients[20*k +: 20];
        end
    end

    `define LATER(index, block, register) \
        if (TERMS > index) begin : block \
            assign later_reference[index] = u_reference.u_terms.term[index].block.register; \
            assign later_candidate[index] = u_candidate.u_terms.term[index].block.register; \
            initial begin \
                wait (start_drawn); \
                u_reference.u_terms.term[index].block.register = later_start[index]; \
                u_candidate.u_terms.term[index].block.register = later_start[index]; \
            end \
        end

    `LATER(4, own_following, own_next)
    `LATER(5, cross_following, cross_next)
    `LATER(6, own_means, own_long)
    `LATER(7, cross_means, cross_long)

    // the candidate's unpaired product K-1 of an odd K against 3.0's product register
    wire [19:0] unpaired_real;
    wire [19:0] unpaired_imag;

    if (TERMS % 2) begin : unpaired
        assign unpaired_real = u_candidate.u_second_order.unpaired.product_real;
        assign unpaired_imag = u_candidate.u_second_order.unpaired.product_imag;

        initial begin
            wait (start_drawn);
            u_candidate.u_second_order.unpaired.product_real = u_reference.u_second_order.products_real[20*(TERMS-1) +: 20];
            u_candidate.u_second_order.unpaired.product_imag = u_reference.u_second_order.products_imag[20*(TERMS-1) +: 20];
        end
    end

    task automatic start_state();
        logic [191:0] bits;

        `START(reset, reset)

        bits = draw();
        u_reference.second_coefficients = bits;
        start_coefficients[0 +: 20*TERMS] = bits;
        bits = draw();
        u_reference.third_coefficients = bits;
        start_coefficients[20*TERMS +: 40] = bits;

        if (START_EDGES < 0) begin
            u_candidate.coefficient_edges = $urandom;
        end else begin
            u_candidate.coefficient_edges = START_EDGES;
        end
        start_edges = u_candidate.coefficient_edges;

        `START(u_terms.x_prev, u_terms.x_prev)
        `START(u_terms.x_cur, u_terms.x_cur)
        `START(u_terms.x_next, u_terms.x_next)
        `START(u_terms.own_prev, u_terms.own_prev)
        `START(u_terms.own_cur, u_terms.own_cur)
        `START(u_terms.cross_prev, u_terms.cross_prev)
        `START(u_terms.cross_cur, u_terms.cross_cur)
        `START(u_terms.own_short, u_terms.own_short)
        `START(u_terms.cross_short, u_terms.cross_short)
        for (int k = 4; k < 8; k++) begin
            later_start[k] = draw();
        end
        `START(u_terms.terms, u_terms.terms)
        `START(u_terms.prev_real, u_terms.prev_real)
        `START(u_terms.prev_imag, u_terms.prev_imag)
        `START(u_terms.next_real, u_terms.next_real)
        `START(u_terms.next_imag, u_terms.next_imag)
        `START(u_terms.signs, u_terms.signs)
        `START(u_terms.symbol, u_terms.symbol)

        bits = draw();
        u_reference.u_second_order.products_real = bits;
        bits = draw();
        u_reference.u_second_order.products_imag = bits;
        for (int k = 0; k < TERMS / 2; k++) begin
            bits[21*k +: 21] = pair_sum(u_reference.u_second_order.products_real[40*k +: 20],
                                        u_reference.u_second_order.products_real[40*k+20 +: 20]);
            bits[84+21*k +: 21] = pair_sum(u_reference.u_second_order.products_imag[40*k +: 20],
                                           u_reference.u_second_order.products_imag[40*k+20 +: 20]);
        end
        u_candidate.u_second_order.pairs_real = bits[0 +: 84];
        u_candidate.u_second_order.pairs_imag = bits[84 +: 84];
        `START(u_second_order.sum_real, u_second_order.sum_real)
        `START(u_second_order.sum_imag, u_second_order.sum_imag)

        `START(u_third_order.prev_real_8, u_third_order.prev_real_8)
        `START(u_third_order.prev_imag_8, u_third_order.prev_imag_8)
        `START(u_third_order.next_real_8, u_third_order.next_real_8)
        `START(u_third_order.next_imag_8, u_third_order.next_imag_8)
        `START(u_third_order.coefficients_delayed, u_third_order.coefficients_delayed)
        `START(u_third_order.first_real_real, u_third_order.first_real_real)
        `START(u_third_order.first_imag_imag, u_third_order.first_imag_imag)
        `START(u_third_order.first_real_imag, u_third_order.first_real_imag)
        `START(u_third_order.first_imag_real, u_third_order.first_imag_real)
        `START(u_third_order.second_real_real, u_third_order.second_real_real)
        `START(u_third_order.second_imag_imag, u_third_order.second_imag_imag)
        `START(u_third_order.second_real_imag, u_third_order.second_real_imag)
        `START(u_third_order.second_imag_real, u_third_order.second_imag_real)
        `START(u_third_order.third_real, u_third_order.third_real)
        `START(u_third_order.third_imag, u_third_order.third_imag)

        `START(u_gain.symbol_8, u_gain.symbol_8)
        `START(u_gain.symbol_9, u_gain.symbol_9)
        `START(u_gain.gain_real, u_gain.gain_real)
        `START(u_gain.gain_imag, u_gain.gain_imag)
        `START(u_gain.symbol_10, u_gain.symbol_10)
        `START(u_gain.real_real, u_gain.real_real)
        `START(u_gain.imag_imag, u_gain.imag_imag)
        `START(u_gain.real_imag, u_gain.real_imag)
        `START(u_gain.imag_real, u_gain.imag_real)
        `START(u_gain.third_real_11, u_gain.third_real_11)
        `START(u_gain.third_imag_11, u_gain.third_imag_11)
        `START(u_gain.total_real, u_gain.total_real)
        `START(u_gain.total_imag, u_gain.total_imag)

        `START(u_rounding.wide_real, u_rounding.wide_real)
        `START(u_rounding.wide_imag, u_rounding.wide_imag)
        `START(u_rounding.narrow, u_rounding.narrow)

        `START(u_gradient.signs_8, u_gradient.signs_8)
        `START(u_gradient.signs_9, u_gradient.signs_9)
        `START(u_gradient.signs_10, u_gradient.signs_10)
        `START(u_gradient.signs_11, u_gradient.signs_11)
        `START(u_gradient.signs_12, u_gradient.signs_12)
        `START(u_gradient.signs_13, u_gradient.signs_13)
        `START(u_gradient.grad_err, u_gradient.grad_err)
        `START(u_gradient.grad_sign, u_gradient.grad_sign)

        `START(u_phase.pe_term, u_phase.pe_term)

        start_drawn = 1'b1;
    endtask

    // comparison of every value, unknown bits included
    int edge_index;
    int compared_edges = 0;
    int enabled_after_first_reset = 0;
    value_comparison comparison = new("3.0", REPORTED_MISMATCHES);

    `define SAME(reference_register, candidate_register) \
        comparison.same(`"candidate_register`", u_reference.reference_register, u_candidate.candidate_register);

    task automatic compare_all();
        logic [COEFFICIENT_BITS-1:0] reference_coefficients = {u_reference.third_coefficients,
                                                                u_reference.second_coefficients};

        // ports
        comparison.same("eq_sym", eq_sym_reference, eq_sym_candidate);
        comparison.same("grad_err", grad_err_reference, grad_err_candidate);
        comparison.same("grad_sign", grad_sign_reference, grad_sign_candidate);
        comparison.same("pe_term", pe_term_reference, pe_term_candidate);
        comparison.same("scan_out", scan_out_reference, scan_out_candidate);

        // coefficient registers
        `SAME(reset, reset)
        for (int k = 0; k < TERMS + 2; k++) begin
            comparison.same($sformatf("coefficient[%0d].value", k), reference_coefficients[20*k +: 20],
                            candidate_coefficients[20*k +: 20]);
        end

        // input registers and terms
        `SAME(u_terms.x_prev, u_terms.x_prev)
        `SAME(u_terms.x_cur, u_terms.x_cur)
        `SAME(u_terms.x_next, u_terms.x_next)
        `SAME(u_terms.own_prev, u_terms.own_prev)
        `SAME(u_terms.own_cur, u_terms.own_cur)
        `SAME(u_terms.cross_prev, u_terms.cross_prev)
        `SAME(u_terms.cross_cur, u_terms.cross_cur)
        `SAME(u_terms.own_short, u_terms.own_short)
        `SAME(u_terms.cross_short, u_terms.cross_short)
        for (int k = 4; k < TERMS; k++) begin
            comparison.same(later_names[k], later_reference[k], later_candidate[k]);
        end
        `SAME(u_terms.terms, u_terms.terms)
        `SAME(u_terms.prev_real, u_terms.prev_real)
        `SAME(u_terms.prev_imag, u_terms.prev_imag)
        `SAME(u_terms.next_real, u_terms.next_real)
        `SAME(u_terms.next_imag, u_terms.next_imag)
        `SAME(u_terms.signs, u_terms.signs)
        `SAME(u_terms.symbol, u_terms.symbol)

        // second order, pair k against the sum of 3.0's products 2k and 2k+1, an odd K's last product alone
        for (int k = 0; k < TERMS / 2; k++) begin
            comparison.same($sformatf("u_second_order.pairs_real[%0d]", k),
                            pair_sum(u_reference.u_second_order.products_real[40*k +: 20],
                                     u_reference.u_second_order.products_real[40*k+20 +: 20]),
                            u_candidate.u_second_order.pairs_real[21*k +: 21]);
            comparison.same($sformatf("u_second_order.pairs_imag[%0d]", k),
                            pair_sum(u_reference.u_second_order.products_imag[40*k +: 20],
                                     u_reference.u_second_order.products_imag[40*k+20 +: 20]),
                            u_candidate.u_second_order.pairs_imag[21*k +: 21]);
        end
        if (TERMS % 2) begin
            comparison.same("u_second_order.unpaired.product_real",
                            u_reference.u_second_order.products_real[20*(TERMS-1) +: 20], unpaired_real);
            comparison.same("u_second_order.unpaired.product_imag",
                            u_reference.u_second_order.products_imag[20*(TERMS-1) +: 20], unpaired_imag);
        end
        `SAME(u_second_order.sum_real, u_second_order.sum_real)
        `SAME(u_second_order.sum_imag, u_second_order.sum_imag)

        // third order
        `SAME(u_third_order.prev_real_8, u_third_order.prev_real_8)
        `SAME(u_third_order.prev_imag_8, u_third_order.prev_imag_8)
        `SAME(u_third_order.next_real_8, u_third_order.next_real_8)
        `SAME(u_third_order.next_imag_8, u_third_order.next_imag_8)
        `SAME(u_third_order.coefficients_delayed, u_third_order.coefficients_delayed)
        `SAME(u_third_order.first_real_real, u_third_order.first_real_real)
        `SAME(u_third_order.first_imag_imag, u_third_order.first_imag_imag)
        `SAME(u_third_order.first_real_imag, u_third_order.first_real_imag)
        `SAME(u_third_order.first_imag_real, u_third_order.first_imag_real)
        `SAME(u_third_order.second_real_real, u_third_order.second_real_real)
        `SAME(u_third_order.second_imag_imag, u_third_order.second_imag_imag)
        `SAME(u_third_order.second_real_imag, u_third_order.second_real_imag)
        `SAME(u_third_order.second_imag_real, u_third_order.second_imag_real)
        `SAME(u_third_order.third_real, u_third_order.third_real)
        `SAME(u_third_order.third_imag, u_third_order.third_imag)

        // gain and total
        `SAME(u_gain.symbol_8, u_gain.symbol_8)
        `SAME(u_gain.symbol_9, u_gain.symbol_9)
        `SAME(u_gain.gain_real, u_gain.gain_real)
        `SAME(u_gain.gain_imag, u_gain.gain_imag)
        `SAME(u_gain.symbol_10, u_gain.symbol_10)
        `SAME(u_gain.real_real, u_gain.real_real)
        `SAME(u_gain.imag_imag, u_gain.imag_imag)
        `SAME(u_gain.real_imag, u_gain.real_imag)
        `SAME(u_gain.imag_real, u_gain.imag_real)
        `SAME(u_gain.third_real_11, u_gain.third_real_11)
        `SAME(u_gain.third_imag_11, u_gain.third_imag_11)
        `SAME(u_gain.total_real, u_gain.total_real)
        `SAME(u_gain.total_imag, u_gain.total_imag)

        // rounding, gradient and phase
        `SAME(u_rounding.wide_real, u_rounding.wide_real)
        `SAME(u_rounding.wide_imag, u_rounding.wide_imag)
        `SAME(u_rounding.narrow, u_rounding.narrow)
        `SAME(u_gradient.signs_8, u_gradient.signs_8)
        `SAME(u_gradient.signs_9, u_gradient.signs_9)
        `SAME(u_gradient.signs_10, u_gradient.signs_10)
        `SAME(u_gradient.signs_11, u_gradient.signs_11)
        `SAME(u_gradient.signs_12, u_gradient.signs_12)
        `SAME(u_gradient.signs_13, u_gradient.signs_13)
        `SAME(u_gradient.grad_err, u_gradient.grad_err)
        `SAME(u_gradient.grad_sign, u_gradient.grad_sign)
        `SAME(u_phase.pe_term, u_phase.pe_term)
    endtask

    // feeds
    task automatic random_feeds();
        logic [191:0] bits = draw();
        {feed_x_prev, feed_x_cur, feed_x_next} = bits[47:0];
        {feed_own_prev, feed_own_cur, feed_own_next, feed_cross_prev, feed_cross_cur, feed_cross_next} = bits[101:48];
        {feed_own_short, feed_own_long, feed_cross_short, feed_cross_long} = bits[137:102];
    endtask

    task automatic unknown_feeds();
        {feed_x_prev, feed_x_cur, feed_x_next} = 'x;
        {feed_own_prev, feed_own_cur, feed_own_next, feed_cross_prev, feed_cross_cur, feed_cross_next} = 'x;
        {feed_own_short, feed_own_long, feed_cross_short, feed_cross_long} = 'x;
    endtask

    // coefficient changes: the whole set, one term (a third-order one in three of ten) or one bit
    typedef enum {HOLD, RARE, OFTEN, TERM, BIT} coefficient_pattern;
    coefficient_pattern pattern = RARE;
    int pattern_left = 0;
    int coefficient_changes[3] = '{0, 0, 0};

    task automatic change_coefficients();
        int kind = between(0, 2);
        int term = between(0, TERMS + 1);
        logic [COEFFICIENT_BITS-1:0] coefficients = {coef_third, coef_second};
        logic [383:0] bits = {draw(), draw()};
        if (pattern == TERM) begin
            kind = 1;
        end else if (pattern == BIT) begin
            kind = 2;
        end
        if (kind == 1 && between(0, 9) < 3) begin
            term = between(TERMS, TERMS + 1);
        end
        case (kind)
            0: coefficients = bits[COEFFICIENT_BITS-1:0];
            1: coefficients[20*term +: 20] = bits[19:0];
            default: coefficients[between(0, COEFFICIENT_BITS - 1)] ^= 1'b1;
        endcase
        {coef_third, coef_second} = coefficients;
        coefficient_changes[kind]++;
    endtask

    task automatic next_coefficients();
        int chance;
        if (pattern_left == 0) begin
            pattern = coefficient_pattern'(between(0, 4));
            pattern_left = pattern == HOLD ? between(500, 4000) : between(50, 1500);
        end
        pattern_left--;
        case (pattern)
            HOLD: chance = 0;
            RARE: chance = 5;
            OFTEN: chance = 700;
            default: chance = 100;
        endcase
        if (between(0, 999) < chance) begin
            change_coefficients();
        end
    endtask

    // stalls: spans of a random enable rate, long stalls among them
    int enable_percent = 100;
    int enable_left = 0;

    task automatic next_enable();
        en = next_in_span(enable_percent, enable_left, 200);
    endtask

    // run
    int reset_left;
    int first_reset;
    int resets = 0;
    int enabled_edges = 0;
    int enabled_in_reset = 0;
    int expected_edges;

    initial begin
        void'($urandom(SEED));
        expected_edges = EDGES - FIRST_COMPARED_EDGE;
        first_reset = between(1, 12);
        reset_left = first_reset;
        rst = 1'b1;
        next_enable();
        if (RANDOM_START) begin
            random_feeds();
            {coef_third, coef_second} = {draw(), draw()};
            start_state();
        end else begin
            unknown_feeds();
            {coef_third, coef_second} = 'x;
        end

        for (edge_index = 0; edge_index < EDGES; edge_index++) begin
            @(posedge clk);
            if (en === 1'b1 && edge_index >= first_reset) begin
                enabled_after_first_reset++;
            end
            if (en === 1'b1) begin
                enabled_edges++;
                enabled_in_reset += rst === 1'b1;
            end
            @(negedge clk);
            comparison.edge_index = edge_index;
            comparison.must_be_known = RANDOM_START || enabled_after_first_reset >= KNOWN_AFTER_ENABLED;
            if (edge_index >= FIRST_COMPARED_EDGE) begin
                compared_edges++;
                compare_all();
            end

            // inputs of the next edge
            if (!RANDOM_START && edge_index + 1 == first_reset) begin
                {coef_third, coef_second} = {draw(), draw()};
            end
            if (edge_index + 1 >= first_reset || RANDOM_START) begin
                random_feeds();
                next_coefficients();
            end
            if (reset_left > 0) begin
                reset_left--;
            end else if (edge_index + 1 > first_reset && between(0, 999) < 2) begin
                reset_left = between(1, 12);
                resets++;
            end
            rst = reset_left > 0;
            next_enable();
        end

        $display("%s start, seed %0d, coefficient_edges %b: %0d edges, %0d enabled, %0d of them in reset",
                 RANDOM_START ? "random" : "unknown", SEED, start_edges, EDGES, enabled_edges, enabled_in_reset);
        $display("first reset %0d edges, %0d resets after it; coefficients changed %0d times in whole, %0d in one term, %0d in one bit",
                 first_reset, resets, coefficient_changes[0], coefficient_changes[1], coefficient_changes[2]);
        $display("compared %0d edges of %0d expected, %0d values, %0d mismatches, %0d unknown",
                 compared_edges, expected_edges, comparison.values, comparison.mismatches, comparison.unknown_values);
        if (compared_edges == expected_edges && comparison.values > 0 && comparison.mismatches == 0
                && comparison.unknown_values == 0) begin
            $display("PASS compare with 3.0");
        end else begin
            $display("FAIL compare with 3.0");
        end
        $finish;
    end

endmodule

`default_nettype wire
