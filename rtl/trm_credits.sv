// Write and retire credits per port and bank, counted in thermometer code

module trm_credits (
    input  logic        clk,
    input  logic        rst,

    input  logic [3:0]  write_issue,
    input  logic [3:0]  retire_issue,
    input  logic [31:0] issue_bank,
    input  logic [31:0] write_done,
    input  logic [31:0] retire_credit,

    output logic [31:0] write_full,
    output logic [31:0] write_pending,
    output logic [31:0] retire_full
);

    // Index 8*p+b is port p, bank b. The banks' pulses arrive as 4*b+p.
    logic [31:0] write_up;
    logic [31:0] write_down;
    logic [31:0] retire_up;
    logic [31:0] retire_down;

    always_comb begin
        for (int p = 0; p < 4; p++) begin
            for (int b = 0; b < 8; b++) begin
                write_up[8*p+b] = write_issue[p] & issue_bank[8*p+b];
                retire_up[8*p+b] = retire_issue[p] & issue_bank[8*p+b];
                write_down[8*p+b] = write_done[4*b+p];
                retire_down[8*p+b] = retire_credit[4*b+p];
            end
        end
    end

    // Four writes in flight per queue
    logic [31:0][3:0] write_count;

    always_ff @(posedge clk) begin
        for (int i = 0; i < 32; i++) begin
            if (rst)
                write_count[i] <= 4'b0000;
            else if (write_up[i] && !write_down[i])
                write_count[i] <= {write_count[i][2:0], 1'b1};
            else if (write_down[i] && !write_up[i])
                write_count[i] <= {1'b0, write_count[i][3:1]};
        end
    end

    // Two retires in flight per queue
    logic [31:0][1:0] retire_count;

    always_ff @(posedge clk) begin
        for (int i = 0; i < 32; i++) begin
            if (rst)
                retire_count[i] <= 2'b00;
            else if (retire_up[i] && !retire_down[i])
                retire_count[i] <= {retire_count[i][0], 1'b1};
            else if (retire_down[i] && !retire_up[i])
                retire_count[i] <= {1'b0, retire_count[i][1]};
        end
    end

    always_comb begin
        for (int i = 0; i < 32; i++) begin
            write_full[i] = write_count[i][3];
            write_pending[i] = write_count[i][0];
            retire_full[i] = retire_count[i][1];
        end
    end

endmodule
