// Read dispatch. Every bank takes at most one read a cycle, chosen round robin
// over the ports whose head is a read to it. A read waits while its own port
// has a write to that bank in flight. A bank with any write in flight is kept
// free of reads one cycle in four, staggered by bank, so its writes get SRAM
// cycles.

module trm_read_dispatch (
    input  logic        clk,
    input  logic        rst,

    input  logic [3:0]  head_read,
    input  logic [31:0] head_bank,
    input  logic [31:0] write_pending,

    output logic [3:0]  read_grant
);

    // Index 8*p+b is port p, bank b
    logic [3:0] phase;

    always_ff @(posedge clk) begin
        if (rst)
            phase <= 4'b0001;
        else
            phase <= {phase[2:0], phase[3]};
    end

    logic [7:0] write_slot;

    always_comb begin
        for (int b = 0; b < 8; b++) begin
            write_slot[b] = phase[b % 4] & (write_pending[b] | write_pending[8+b] | write_pending[16+b] | write_pending[24+b]);
        end
    end

    // Requests per bank
    logic [7:0][3:0] request;

    always_comb begin
        for (int b = 0; b < 8; b++) begin
            for (int p = 0; p < 4; p++) begin
                request[b][p] = head_read[p] & head_bank[8*p+b] & ~write_pending[8*p+b] & ~write_slot[b];
            end
        end
    end

    // Round robin per bank, first port at or after the pointer
    logic [7:0][1:0] first_port;
    logic [7:0][3:0] grant;

    always_comb begin
        for (int b = 0; b < 8; b++) begin
            grant[b] = 4'b0000;
            for (int offset = 3; offset >= 0; offset--) begin
                if (request[b][2'(first_port[b] + 2'(offset))]) begin
                    grant[b] = 4'b0000;
                    grant[b][2'(first_port[b] + 2'(offset))] = 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int b = 0; b < 8; b++) begin
            if (rst)
                first_port[b] <= 2'd0;
            else if (grant[b][0])
                first_port[b] <= 2'd1;
            else if (grant[b][1])
                first_port[b] <= 2'd2;
            else if (grant[b][2])
                first_port[b] <= 2'd3;
            else if (grant[b][3])
                first_port[b] <= 2'd0;
        end
    end

    always_comb begin
        for (int p = 0; p < 4; p++) begin
            read_grant[p] = grant[0][p] | grant[1][p] | grant[2][p] | grant[3][p] | grant[4][p] | grant[5][p] | grant[6][p] | grant[7][p];
        end
    end

endmodule
