`timescale 1ps/1ps
`default_nettype none

module vnle_xprop_tb;

    localparam int CLK_HIGH_PS = 444;
    localparam int CLK_LOW_PS = 445;
    localparam int CLK_PERIOD_PS = CLK_HIGH_PS + CLK_LOW_PS;
    localparam int CORE_RESET_CYCLES = 8;
    localparam int SLAVE_RESET_CYCLES = 4;
    localparam int TRAFFIC_CYCLES = 400;
    localparam int MIN_WORDS = 200;
    localparam int AXI_WAIT_CYCLES = 64;
    localparam int WRITES = 13;
    localparam int READS = 9;
    localparam int STATUS_READS = 4;
    localparam int CONTROL_READS = 4;
    localparam int TILES = 8;
    localparam int CORE_RESETS = 2;

    // clock, reset and test
    reg clk = 1'b0;
    reg rst_n = 1'b0;
    reg scan_en = 1'b0;
    reg [35:0] scan_in = '0;
    wire [35:0] scan_out;

    // carrier recovery
    reg cr_valid = 1'b0;
    reg [63:0] cr_sym_a = '0;
    reg [63:0] cr_sym_b = '0;
    wire cr_phase_valid;
    wire [11:0] cr_phase_err_a;
    wire [11:0] cr_phase_err_b;

    // demapper
    wire dm_valid;
    wire [63:0] dm_sym_a;
    wire [63:0] dm_sym_b;

    // axi4-lite
    reg s_axil_aclk = 1'b0;
    reg s_axil_aresetn = 1'b0;
    reg [7:0] s_axil_awaddr = '0;
    reg s_axil_awvalid = 1'b0;
    wire s_axil_awready;
    reg [31:0] s_axil_wdata = '0;
    reg [3:0] s_axil_wstrb = '0;
    reg s_axil_wvalid = 1'b0;
    wire s_axil_wready;
    wire [1:0] s_axil_bresp;
    wire s_axil_bvalid;
    reg s_axil_bready = 1'b1;
    reg [7:0] s_axil_araddr = '0;
    reg s_axil_arvalid = 1'b0;
    wire s_axil_arready;
    wire [31:0] s_axil_rdata;
    wire [1:0] s_axil_rresp;
    wire s_axil_rvalid;
    reg s_axil_rready = 1'b1;

    vnle_top dut (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out),
        .cr_valid(cr_valid),
        .cr_sym_a(cr_sym_a),
        .cr_sym_b(cr_sym_b),
        .cr_phase_valid(cr_phase_valid),
        .cr_phase_err_a(cr_phase_err_a),
        .cr_phase_err_b(cr_phase_err_b),
        .dm_valid(dm_valid),
        .dm_sym_a(dm_sym_a),
        .dm_sym_b(dm_sym_b),
        .s_axil_aclk(s_axil_aclk),
        .s_axil_aresetn(s_axil_aresetn),
        .s_axil_awaddr(s_axil_awaddr),
        .s_axil_awvalid(s_axil_awvalid),
        .s_axil_awready(s_axil_awready),
        .s_axil_wdata(s_axil_wdata),
        .s_axil_wstrb(s_axil_wstrb),
        .s_axil_wvalid(s_axil_wvalid),
        .s_axil_wready(s_axil_wready),
        .s_axil_bresp(s_axil_bresp),
        .s_axil_bvalid(s_axil_bvalid),
        .s_axil_bready(s_axil_bready),
        .s_axil_araddr(s_axil_araddr),
        .s_axil_arvalid(s_axil_arvalid),
        .s_axil_arready(s_axil_arready),
        .s_axil_rdata(s_axil_rdata),
        .s_axil_rresp(s_axil_rresp),
        .s_axil_rvalid(s_axil_rvalid),
        .s_axil_rready(s_axil_rready)
    );

    // Both clocks change in one process, so that aclk rises with every second clk edge in the same time step.
    always begin
        #CLK_LOW_PS;
        clk = 1'b1;
        s_axil_aclk = ~s_axil_aclk;
        #CLK_HIGH_PS;
        clk = 1'b0;
    end

    // unknown outputs, sampled in the middle of every cycle
    bit checking = 1'b0;
    int errors = 0;
    int cycles = 0;
    int words = 0;
    int phases = 0;
    int writes = 0;
    int reads = 0;
    int status_reads = 0;
    int control_reads = 0;

    int unknown_cycles [string];
    int first_unknown [string];

    task automatic known(input string name, input logic [63:0] value, input bit qualified);
        if (qualified && $isunknown(value)) begin
            if (!unknown_cycles.exists(name)) begin
                unknown_cycles[name] = 0;
                first_unknown[name] = cycles;
            end
            unknown_cycles[name]++;
            errors++;
        end
    endtask

    always @(negedge clk) begin
        if (checking) begin
            cycles++;
            known("dm_valid", dm_valid, 1'b1);
            known("cr_phase_valid", cr_phase_valid, 1'b1);
            known("s_axil_awready", s_axil_awready, 1'b1);
            known("s_axil_wready", s_axil_wready, 1'b1);
            known("s_axil_arready", s_axil_arready, 1'b1);
            known("s_axil_bvalid", s_axil_bvalid, 1'b1);
            known("s_axil_rvalid", s_axil_rvalid, 1'b1);
            known("s_axil_bresp", s_axil_bresp, 1'b1);
            known("s_axil_rresp", s_axil_rresp, 1'b1);
            known("dm_sym_a", dm_sym_a, dm_valid === 1'b1);
            known("dm_sym_b", dm_sym_b, dm_valid === 1'b1);
            known("cr_phase_err_a", cr_phase_err_a, cr_phase_valid === 1'b1);
            known("cr_phase_err_b", cr_phase_err_b, cr_phase_valid === 1'b1);
            known("s_axil_rdata", s_axil_rdata, s_axil_rvalid === 1'b1);
            words += (dm_valid === 1'b1);
            phases += (cr_phase_valid === 1'b1);
        end
    end

    // clock gate enables of the coefficient registers, in every tile
    int gate_tiles = 0;
    int gate_enables = 0;
    int gate_resets = 0;
    int gate_edges = 0;
    int gate_unknowns = 0;
    bit unknown_gates [string];
    string first_unknown_gate;
    int first_unknown_gate_cycle;

    task automatic gate_enable(input string name, input logic value);
        if ($isunknown(value)) begin
            if (gate_unknowns == 0) begin
                first_unknown_gate = name;
                first_unknown_gate_cycle = cycles;
            end
            unknown_gates[name] = 1'b1;
            gate_unknowns++;
            errors++;
        end
    endtask

    bind vnle_tile vnle_xprop_gate_enables #(
        .TERMS(COEFFICIENT_TERMS)
    ) u_xprop_gate_enables (
        .clk(clk),
        .reset(reset),
        .en(en),
        .term_enables({coefficient[9].u_gate.u_cell.ENA, coefficient[8].u_gate.u_cell.ENA,
                       coefficient[7].u_gate.u_cell.ENA, coefficient[6].u_gate.u_cell.ENA,
                       coefficient[5].u_gate.u_cell.ENA, coefficient[4].u_gate.u_cell.ENA,
                       coefficient[3].u_gate.u_cell.ENA, coefficient[2].u_gate.u_cell.ENA,
                       coefficient[1].u_gate.u_cell.ENA, coefficient[0].u_gate.u_cell.ENA})
    );

    // carrier recovery traffic with random stalls
    bit traffic = 1'b0;

    always @(negedge clk) begin
        cr_valid <= traffic && ($urandom % 8 != 0);
        cr_sym_a <= {$urandom, $urandom};
        cr_sym_b <= {$urandom, $urandom};
    end

    task automatic write_register(input logic [7:0] address, input logic [31:0] data);
        int waited;
        @(negedge clk);
        s_axil_awaddr = address;
        s_axil_wdata = data;
        s_axil_wstrb = 4'hf;
        s_axil_awvalid = 1'b1;
        s_axil_wvalid = 1'b1;
        waited = 0;
        do begin
            @(posedge s_axil_aclk);
            waited++;
        end while (!(s_axil_awready === 1'b1 && s_axil_wready === 1'b1) && waited < AXI_WAIT_CYCLES);
        @(negedge clk);
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        while (s_axil_bvalid !== 1'b1 && waited < AXI_WAIT_CYCLES) begin
            @(posedge s_axil_aclk);
            waited++;
        end
        if (waited >= AXI_WAIT_CYCLES) begin
            errors++;
            $error("write to %h got no response", address);
        end else begin
            writes++;
        end
    endtask

    task automatic read_register(input logic [7:0] address);
        int waited;
        @(negedge clk);
        s_axil_araddr = address;
        s_axil_arvalid = 1'b1;
        waited = 0;
        do begin
            @(posedge s_axil_aclk);
            waited++;
        end while (s_axil_arready !== 1'b1 && waited < AXI_WAIT_CYCLES);
        @(negedge clk);
        s_axil_arvalid = 1'b0;
        while (s_axil_rvalid !== 1'b1 && waited < AXI_WAIT_CYCLES) begin
            @(posedge s_axil_aclk);
            waited++;
        end
        if (waited >= AXI_WAIT_CYCLES) begin
            errors++;
            $error("read of %h got no response", address);
        end else begin
            reads++;
        end
    endtask

    // The read data is taken in the middle of a cycle in which s_axil_rvalid is high, away from the aclk edges.
    task automatic read_after_reset(input logic [7:0] address, input logic [31:0] expected, input string name,
                                    ref int count);
        int waited;
        @(negedge clk);
        s_axil_araddr = address;
        s_axil_arvalid = 1'b1;
        waited = 0;
        do begin
            @(posedge s_axil_aclk);
            waited++;
        end while (s_axil_arready !== 1'b1 && waited < AXI_WAIT_CYCLES);
        @(negedge clk);
        s_axil_arvalid = 1'b0;
        while (s_axil_rvalid !== 1'b1 && waited < 2 * AXI_WAIT_CYCLES) begin
            @(negedge clk);
            waited++;
        end
        if (s_axil_rvalid !== 1'b1) begin
            errors++;
            $error("read of %s at %h got no response", name, address);
        end else if (s_axil_rdata !== expected) begin
            errors++;
            $error("%s at %h reads %h after reset, not %h", name, address, s_axil_rdata, expected);
        end else begin
            count++;
        end
    endtask

    // STATUS clear, and CONTROL with FREEZE set and PHASE_OFF clear
    task automatic reset_reads;
        read_after_reset(8'h0c, 32'h0, "STATUS", status_reads);
        read_after_reset(8'h8c, 32'h0, "STATUS", status_reads);
        read_after_reset(8'h00, 32'h1, "CONTROL", control_reads);
        read_after_reset(8'h80, 32'h1, "CONTROL", control_reads);
    endtask

    task automatic register_traffic;
        write_register(8'h04, 32'h0000_0303);
        write_register(8'h84, 32'h0000_0404);
        write_register(8'h20, 32'h0000_1000);
        write_register(8'h00, 32'h0000_0000);
        write_register(8'h80, 32'h0000_0000);
        read_register(8'h08);
        read_register(8'h20);
        read_register(8'h04);
        write_register(8'h0c, 32'h0000_0000);
        read_register(8'h02);
    endtask

    task automatic wait_cycles(input int count);
        repeat (count) @(negedge clk);
    endtask

    initial begin
        // both resets from an unknown start, at their minimum lengths, cr_valid low throughout
        fork
            begin
                #(CORE_RESET_CYCLES * CLK_PERIOD_PS + CLK_LOW_PS / 2);
                rst_n = 1'b1;
            end
            begin
                #(2 * SLAVE_RESET_CYCLES * CLK_PERIOD_PS + CLK_LOW_PS / 2);
                s_axil_aresetn = 1'b1;
            end
        join
        @(negedge clk);
        checking = 1'b1;
        reset_reads();

        // traffic and register accesses
        traffic = 1'b1;
        fork
            register_traffic();
            wait_cycles(TRAFFIC_CYCLES);
        join
        $display("after both resets: %0d words and %0d phase errors", words, phases);
        if (words < MIN_WORDS || phases < MIN_WORDS) begin
            errors++;
            $error("fewer than %0d words after both resets", MIN_WORDS);
        end

        // rst_n alone in mid-traffic, with a write and a read on their way
        words = 0;
        phases = 0;
        fork
            begin
                wait_cycles(3);
                rst_n = 1'b0;
                wait_cycles(CORE_RESET_CYCLES);
                rst_n = 1'b1;
            end
            write_register(8'h24, 32'h0000_2000);
            read_register(8'h24);
        join
        reset_reads();
        fork
            register_traffic();
            wait_cycles(TRAFFIC_CYCLES);
        join
        $display("after rst_n alone: %0d words and %0d phase errors", words, phases);
        if (words < MIN_WORDS || phases < MIN_WORDS) begin
            errors++;
            $error("fewer than %0d words after rst_n alone", MIN_WORDS);
        end
        $display("%0d writes and %0d reads answered", writes, reads);
        if (writes != WRITES || reads != READS) begin
            errors++;
            $error("%0d writes and %0d reads expected", WRITES, READS);
        end
        $display("%0d STATUS reads known and zero and %0d CONTROL reads known and 0x1 after reset", status_reads,
                 control_reads);
        if (status_reads != STATUS_READS || control_reads != CONTROL_READS) begin
            errors++;
            $error("%0d STATUS and %0d CONTROL reads expected", STATUS_READS, CONTROL_READS);
        end
        $display("%0d clock gate enables of %0d tiles checked at %0d enabled tile edges after the core resets",
                 gate_enables, gate_tiles, gate_edges);
        if (gate_tiles != TILES || gate_resets != TILES * CORE_RESETS) begin
            errors++;
            $error("clock gate enables checked after %0d core resets in %0d tiles, not after %0d in %0d", gate_resets,
                   gate_tiles, CORE_RESETS, TILES);
        end
        if (gate_unknowns != 0)
            $error("%0d clock gate enables unknown in %0d samples, first %s in cycle %0d after the reset",
                   unknown_gates.num(), gate_unknowns, first_unknown_gate, first_unknown_gate_cycle);
        foreach (unknown_cycles[name])
            $error("%s unknown in %0d cycles, first in cycle %0d after the reset", name, unknown_cycles[name], first_unknown[name]);
        if (errors == 0)
            $display("PASS four-state reset: %0d cycles, no unknown control output", cycles);
        else
            $error("FAIL four-state reset: %0d errors", errors);
        $finish;
    end

endmodule

// The check starts at the second enabled edge after each core reset. The top's broadcast registers have no reset and
// can hold unknown values up to their first enabled edge, so the first edge may compare and load unknown inputs. The
// second still compares those unknown registers, and only its forced load keeps the enables known.
module vnle_xprop_gate_enables #(
    parameter int TERMS = 10
) (
    input wire clk,
    input wire reset,
    input wire en,
    input wire [TERMS-1:0] term_enables
);

    string tile;
    bit after_reset = 1'b0;
    int edges = 0;

    initial begin
        tile = $sformatf("%m");
        for (int i = tile.len() - 1; i > 0; i--) begin
            if (tile[i] == ".") begin
                tile = tile.substr(0, i - 1);
                break;
            end
        end
        vnle_xprop_tb.gate_tiles++;
        vnle_xprop_tb.gate_enables += TERMS;
    end

    // values before the edge, which the gates' latches hold
    always @(posedge clk) begin
        if (reset === 1'b1) begin
            after_reset = 1'b1;
            edges = 0;
        end else if (after_reset && en !== 1'b0) begin
            edges++;
            if (edges >= 2) begin
                vnle_xprop_tb.gate_resets += (edges == 2);
                vnle_xprop_tb.gate_edges++;
                for (int k = 0; k < TERMS; k++)
                    vnle_xprop_tb.gate_enable($sformatf("%s.coefficient[%0d].u_gate", tile, k), term_enables[k]);
            end
        end
    end

endmodule

`default_nettype wire
