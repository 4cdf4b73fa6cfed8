// Simulation model of the kit's 256 x 128 SRAM macro. A write replaces the
// row (the kit's model ORs it in), and read data changes only on an enabled
// edge. A write edge returns the row's old contents, as the kit's model does.

module fakeram_256x128 (
    rd_out,
    addr_in,
    we_in,
    wd_in,
    clk,
    ce_in
);

    output reg [127:0] rd_out;
    input      [7:0]   addr_in;
    input              we_in;
    input      [127:0] wd_in;
    input              clk;
    input              ce_in;

    reg [127:0] mem [0:255];

    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in)
                mem[addr_in] <= wd_in;
            rd_out <= mem[addr_in];
        end
    end

endmodule
