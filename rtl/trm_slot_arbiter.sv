// Slot arbiter: one reserved port per step, idle slots handed on round robin

module trm_slot_arbiter (
    input  logic       clk,
    input  logic       rst,
    input  logic       step,
    input  logic [3:0] request,
    output logic [3:0] grant
);

    // Reserved slot per port, after "Predictable SMT bandwidth partitioning", section 4.3.2
    logic [1:0] reserved;

    always_ff @(posedge clk) begin
        if (rst)
            reserved <= 2'd0;
        else if (step)
            reserved <= reserved + 2'd1;
    end

    // Rotate so the reserved port comes first, take the first requester, rotate back
    logic [3:0] rotated;
    logic [3:0] rotated_grant;

    always_comb begin
        for (int offset = 0; offset < 4; offset++) begin
            rotated[offset] = request[reserved + 2'(offset)];
        end
    end

    always_comb begin
        rotated_grant = 4'b0000;
        if (rotated[0])
            rotated_grant = 4'b0001;
        else if (rotated[1])
            rotated_grant = 4'b0010;
        else if (rotated[2])
            rotated_grant = 4'b0100;
        else if (rotated[3])
            rotated_grant = 4'b1000;
    end

    always_comb begin
        for (int port = 0; port < 4; port++) begin
            grant[port] = rotated_grant[2'(port) - reserved];
        end
    end

endmodule
