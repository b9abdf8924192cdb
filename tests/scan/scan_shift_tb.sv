// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

    `include "chains.svh"

    localparam real PERIOD = 10.0;

    // Every stream starts with a flush of zeros, then a walking one, an
    // alternating run and a pseudo-random run that differs by chain, so that
    // two chains of equal length that are swapped are told apart. A tail of
    // zeros pushes the last bits out.
    localparam int FLUSH = LONGEST;
    localparam int WALK = LONGEST + 1;
    localparam int ALTERNATE = LONGEST + 8;
    localparam int RANDOM = LONGEST + 64;
    localparam int SHIFTS = FLUSH + WALK + ALTERNATE + RANDOM + LONGEST;

    logic shift_clock = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    wire [CHAINS-1:0] scan_out;

    `include "instance.svh"

    always #(PERIOD / 2) shift_clock = ~shift_clock;

    function automatic logic mixed_bit(int chain, int position);
        logic [31:0] value;
        value = (chain + 1) * 32'h9e3779b9 ^ position * 32'h85ebca6b;
        value = value ^ (value >> 15);
        value = value * 32'hc2b2ae35;
        value = value ^ (value >> 13);
        return value[7];
    endfunction

    function automatic logic stream_bit(int chain, int shift);
        int position;
        position = shift - FLUSH;
        if (position < 0) return 1'b0;
        if (position < WALK) return position == 0;
        position -= WALK;
        if (position < ALTERNATE) return logic'((position + chain) % 2);
        position -= ALTERNATE;
        if (position < RANDOM) return mixed_bit(chain, position);
        return 1'b0;
    endfunction

    function automatic string chain_name(int chain);
        if (LEVEL == "top" && chain < CHAINS - 4)
            return $sformatf("chain %0d (lane %0d chain %0d)", chain, chain / 8, chain % 8);
        if (LEVEL == "top")
            return $sformatf("chain %0d (top chain %0d)", chain, chain - (CHAINS - 4));
        return $sformatf("chain %0d", chain);
    endfunction

    int wrong [CHAINS];
    int first_wrong [CHAINS];
    logic first_got [CHAINS];
    logic first_expected [CHAINS];
    int measured [CHAINS];
    logic previous [CHAINS];

    initial begin
        int passed;
        int failed;
        int length;
        logic expected;
        logic got;

        for (int chain = 0; chain < CHAINS; chain++) begin
            wrong[chain] = 0;
            first_wrong[chain] = -1;
            measured[chain] = -1;
            previous[chain] = 1'bx;
        end
        $display("scan shift: %s, %0d chains, %0d shifts of %0.1f ns", LEVEL, CHAINS, SHIFTS, PERIOD);

        // shift the streams through every chain
        for (int shift = 0; shift < SHIFTS; shift++) begin
            for (int chain = 0; chain < CHAINS; chain++)
                scan_in[chain] = stream_bit(chain, shift);
            @(posedge shift_clock);
            #(PERIOD / 4);
            for (int chain = 0; chain < CHAINS; chain++) begin
                got = scan_out[chain];

                // time the walking one by the first change after the flush
                if (measured[chain] < 0 && shift >= FLUSH && shift < FLUSH + WALK + LONGEST
                        && !$isunknown(got) && !$isunknown(previous[chain]) && got != previous[chain])
                    measured[chain] = shift - FLUSH + 1;
                previous[chain] = got;

                // compare with the stream delayed by the chain
                length = expected_length(chain);
                if (length < 1 || shift < length - 1)
                    continue;
                expected = stream_bit(chain, shift - length + 1) ^ expected_inversion(chain);
                if (got !== expected) begin
                    if (wrong[chain] == 0) begin
                        first_wrong[chain] = shift;
                        first_got[chain] = got;
                        first_expected[chain] = expected;
                    end
                    wrong[chain]++;
                end
            end
            @(negedge shift_clock);
        end

        // report each chain
        passed = 0;
        failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            length = expected_length(chain);
            if (length < 1) begin
                $display("%s: FAILED, broken in the netlist, walking one %s", chain_name(chain),
                         measured[chain] < 0 ? "never seen" : $sformatf("seen after %0d shifts", measured[chain]));
                failed++;
            end else if (wrong[chain] != 0 || measured[chain] != length) begin
                $display("%s: FAILED, %0d flops, %0d of %0d shifts wrong, first at shift %0d (got %b, expected %b), walking one %s",
                         chain_name(chain), length, wrong[chain], SHIFTS - length + 1, first_wrong[chain],
                         first_got[chain], first_expected[chain],
                         measured[chain] < 0 ? "never seen" : $sformatf("seen after %0d shifts", measured[chain]));
                failed++;
            end else begin
                $display("%s: %0d flops, %s, passed", chain_name(chain), length,
                         expected_inversion(chain) ? "inverting" : "not inverting");
                passed++;
            end
        end
        $display("chains: %0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "scan shift failed");
        $finish;
    end

endmodule
