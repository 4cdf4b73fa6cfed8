// Saturating 16-bit error counter

module trm_error_counter #(
    parameter int WIDTH = 4
) (
    input  logic             clk,
    input  logic             rst,
    input  logic             scan_en,
    input  logic             clear,
    input  logic [WIDTH-1:0] increment,
    output logic [15:0]      count
);

    logic [15:0] sum;
    logic [4:0]  low_sum;
    logic        near_top;
    logic        count_clock;

    // Below 0xfff0 an increment of at most 15 cannot overflow, so the
    // saturation only needs the low four bits and stays off the carry chain.
    assign near_top = &count[15:4];
    assign sum = count + 16'(increment);
    assign low_sum = 5'(count[3:0]) + 5'(increment);

    trm_clock_gate u_count_gate (
        .clk(clk),
        .enable(clear | |increment | rst),
        .test_enable(scan_en),
        .gated_clk(count_clock)
    );

    // A clear in the same cycle as an increment wins.
    always_ff @(posedge count_clock) begin
        if (rst || clear) begin
            count <= 16'd0;
        end else if (near_top) begin
            count <= {12'hfff, low_sum[4] ? 4'hf : low_sum[3:0]};
        end else begin
            count <= sum;
        end
    end

endmodule
