`timescale 1ns/1ps
`default_nettype none

module vnle_scan_check
    import vnle_scan_chains::*;
(
    output reg clk,
    output reg [CHAINS-1:0] scan_in,
    input wire [CHAINS-1:0] scan_out
);

    localparam real SHIFT_PERIOD = 5.0;
    localparam int PATTERN_BITS = 64;
    localparam int REPORTED_ERRORS = 8;

    initial begin
        clk = 1'b0;
        scan_in = 'x;
    end

    always #(SHIFT_PERIOD / 2) clk = ~clk;


    int longest;
    int errors;
    int checked [CHAINS];
    bit pattern [CHAINS][];

    // after this many rising edges the chain's first bit has reached scan_out
    task automatic check(input int chain, input int edges);
        logic expected;
        logic seen;
        seen = scan_out[chain];
        if (edges < LENGTH[chain]) begin
            if (seen !== 1'bx) begin
                errors++;
                if (errors <= REPORTED_ERRORS)
                    $error("chain %0d: known value %b after %0d of %0d shifts", chain, seen, edges, LENGTH[chain]);
            end
        end else begin
            expected = pattern[chain][edges - LENGTH[chain]] ^ INVERTED[chain];
            checked[chain]++;
            if (seen !== expected) begin
                errors++;
                if (errors <= REPORTED_ERRORS)
                    $error("chain %0d: %b after %0d shifts, expected %b", chain, seen, edges, expected);
            end
        end
    endtask

    initial begin
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (LENGTH[chain] > longest)
                longest = LENGTH[chain];
        end
        for (int chain = 0; chain < CHAINS; chain++) begin
            pattern[chain] = new[longest + PATTERN_BITS];
            for (int index = 0; index < longest + PATTERN_BITS; index++)
                pattern[chain][index] = $urandom & 1;
        end

        // shift from an unknown start
        @(negedge clk);
        for (int shift = 0; shift < longest + PATTERN_BITS; shift++) begin
            for (int chain = 0; chain < CHAINS; chain++)
                scan_in[chain] = pattern[chain][shift];
            @(negedge clk);
            for (int chain = 0; chain < CHAINS; chain++)
                check(chain, shift + 1);
        end

        for (int chain = 0; chain < CHAINS; chain++) begin
            if (LENGTH[chain] == 0 || checked[chain] < PATTERN_BITS) begin
                errors++;
                $error("chain %0d: %0d flops, %0d bits checked", chain, LENGTH[chain], checked[chain]);
            end
        end
        if (errors == 0) begin
            $display("PASS scan shift: %0d chains, %0d shifts at %.1f ns", CHAINS, longest + PATTERN_BITS, SHIFT_PERIOD);
        end else begin
            $error("FAIL scan shift: %0d mismatches", errors);
        end
        $finish;
    end

endmodule

`default_nettype wire
