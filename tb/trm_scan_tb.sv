// Scan shift bench: a pattern and a walking one through every chain of a stitched netlist

`timescale 1ns/1ps

module trm_scan_tb;

    // CHAINS, LENGTH and INVERTS of the netlist under test, from the chain trace
    `include "scan_chains.svh"

    localparam real PERIOD_NS = 10.0;
    localparam int MIXED_BITS = 64;
    localparam int WALK_BITS = 48;
    localparam int SEQUENCE_BITS = MIXED_BITS + WALK_BITS;

    logic clk;
    logic [CHAINS-1:0] scan_in;
    logic [CHAINS-1:0] scan_out;

    scan_harness harness (
        .clk(clk),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // Bit j of what chain c is given: a pseudo-random run of ones and zeros
    // seeded by the chain, then a single one whose place also depends on the
    // chain, so that two chains swapped or joined cannot match.
    function automatic logic sequence_bit(int chain, int index);
        logic [15:0] state;
        if (index >= SEQUENCE_BITS)
            return 1'b0;
        if (index >= MIXED_BITS)
            return index == MIXED_BITS + 8 + chain % 32;
        state = 16'hace1 ^ 16'(chain * 40503 + 1);
        for (int step = 0; step <= index; step++)
            state = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
        return state[0];
    endfunction

    int max_length;
    int errors [CHAINS];
    int ones_seen [CHAINS];
    int one_at [CHAINS];
    int total_errors;

    initial begin
        logic expected;
        int cycles;

        max_length = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (LENGTH[chain] > max_length)
                max_length = LENGTH[chain];
            errors[chain] = 0;
            ones_seen[chain] = 0;
            one_at[chain] = -1;
        end
        cycles = max_length + SEQUENCE_BITS + 8;
        $display("scan: %0d chains, longest %0d flops, %0d shift cycles", CHAINS, max_length, cycles);

        // scan_out is read with the clock low, after edge k, and the next
        // scan_in bit is driven before edge k+1.
        clk = 1'b0;
        for (int cycle = 0; cycle < cycles; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (cycle >= LENGTH[chain]) begin
                    expected = sequence_bit(chain, cycle - LENGTH[chain]) ^ INVERTS[chain];
                    if (scan_out[chain] !== expected) begin
                        errors[chain]++;
                        if (errors[chain] <= 4)
                            $display("scan: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                                scan_out[chain], expected);
                    end
                    if (cycle - LENGTH[chain] >= MIXED_BITS && (scan_out[chain] ^ INVERTS[chain]) === 1'b1) begin
                        ones_seen[chain]++;
                        one_at[chain] = cycle;
                    end
                end
                scan_in[chain] = sequence_bit(chain, cycle);
            end
            #(PERIOD_NS / 2.0) clk = 1'b1;
            #(PERIOD_NS / 2.0) clk = 1'b0;
        end

        total_errors = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            int measured;
            measured = ones_seen[chain] == 1 ? one_at[chain] - (MIXED_BITS + 8 + chain % 32) : -1;
            $display("scan: chain %0d: %0d flops traced, %0d measured by the walking one, %0d mismatches",
                chain, LENGTH[chain], measured, errors[chain]);
            if (measured != LENGTH[chain] || errors[chain] != 0) begin
                total_errors++;
                $error("scan: chain %0d failed", chain);
            end
        end
        if (total_errors == 0)
            $display("SCAN PASS");
        else
            $display("SCAN FAIL: %0d chains", total_errors);
        $finish;
    end

endmodule
