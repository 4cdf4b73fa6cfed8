// Reset release for the top's logic, and the port opening that follows it.
// Two plain flops retime the synchronizer output, so both edges of rst reach
// the logic on a clock edge. ports_open rises OPEN_DELAY cycles after rst
// falls, once the farthest pair's partitions have left reset, and falls with
// the first retiming flop, so that the ready registers are low in the first
// cycle of rst.

module trm_reset_tree (
    input  logic clk,
    input  logic rst_sync,
    output logic rst,
    output logic ports_open
);

    // rst leaves the south station at once and the mid station one cycle later,
    // and each partition registers it again, so banks 4 to 7 leave reset three
    // cycles after rst. Four more cycles cover any reset stage inside a partition.
    localparam int OPEN_DELAY = 7;

    logic rst_retimed;

    always_ff @(posedge clk) begin
        rst_retimed <= rst_sync;
        rst <= rst_retimed;
    end

    // Release count
    logic [2:0] open_count;
    logic       open_reached;
    logic       open_register;

    assign open_reached = open_count == 3'(OPEN_DELAY - 1);

    always_ff @(posedge clk) begin
        if (rst) begin
            open_count <= 3'd0;
            open_register <= 1'b0;
        end else begin
            if (!open_reached)
                open_count <= open_count + 3'd1;
            open_register <= open_reached;
        end
    end

    assign ports_open = open_register & ~rst_retimed;

endmodule
