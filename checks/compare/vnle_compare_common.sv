`default_nettype none

package vnle_compare_common;

    function automatic int between(int low, int high);
        return low + int'($urandom % (high - low + 1));
    endfunction

    // spans of a random rate, long stalls among them: one cycle's draw of the span's rate
    function automatic bit next_in_span(ref int percent, ref int left, input int longest_stall);
        if (left == 0) begin
            case (between(0, 5))
                0, 1: percent = 100;
                2: percent = 90;
                3: percent = 50;
                4: percent = 15;
                default: percent = 0;
            endcase
            left = percent == 0 ? between(1, longest_stall) : between(20, 800);
        end
        left--;
        return between(0, 99) < percent;
    endfunction

    // comparison of one value at a time with the reference release, unknown bits included
    class value_comparison;
        string release_name;
        int reported;
        int edge_index = -1;
        bit must_be_known = 1'b0;
        int values = 0;
        int mismatches = 0;
        int known_mismatches = 0;
        int unknown_values = 0;

        function new(string release_name, int reported);
            this.release_name = release_name;
            this.reported = reported;
        endfunction

        function void same(string name, logic [191:0] reference_value, logic [191:0] candidate_value);
            values++;
            if (candidate_value !== reference_value) begin
                mismatches++;
                known_mismatches += !$isunknown({reference_value, candidate_value});
                if (mismatches <= reported) begin
                    $display("MISMATCH edge %0d %s: %s %0h, candidate %0h", edge_index, name, release_name,
                             reference_value, candidate_value);
                end
            end else if (must_be_known && $isunknown(reference_value)) begin
                unknown_values++;
                if (unknown_values <= reported) begin
                    $display("UNKNOWN edge %0d %s: %0h", edge_index, name, reference_value);
                end
            end
        endfunction
    endclass

endpackage

`default_nettype wire
