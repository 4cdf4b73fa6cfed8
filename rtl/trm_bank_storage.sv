// Bank storage beside the four SRAMs. A read from the input register always
// takes the SRAMs in its cycle. The write register holds the one write picked
// from the queues and writes it in the next cycle that has no read, while the
// arbiter refills it in that same cycle. Read data is registered once here.

module trm_bank_storage (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,

    input  logic         read_hit,
    input  logic [1:0]   read_port,
    input  logic [9:0]   read_entry,
    input  logic [5:0]   read_tag,

    input  logic [3:0]   write_pop,
    input  logic [9:0]   write_entry,
    input  logic [127:0] write_data,
    output logic [3:0]   write_commit,

    output logic         read_data_valid,
    output logic [1:0]   read_data_port,
    output logic [5:0]   read_data_tag,
    output logic [127:0] read_data
);

    // Write register
    logic         write_load;
    logic         held_valid;
    logic [3:0]   held_port;
    logic [9:0]   held_entry;
    logic [127:0] held_data;
    logic         held_gated_clk;
    logic         commit;

    assign write_load = |write_pop;
    assign commit = held_valid && !read_hit;
    assign write_commit = {4{commit}} & held_port;

    trm_clock_gate u_write_gate (
        .clk(clk),
        .enable(write_load | rst),
        .test_enable(scan_en),
        .gated_clk(held_gated_clk)
    );

    always_ff @(posedge held_gated_clk) begin
        held_port <= write_pop;
        held_entry <= write_entry;
        held_data <= write_data;
    end

    always_ff @(posedge clk) begin
        if (rst)
            held_valid <= 1'b0;
        else if (write_load)
            held_valid <= 1'b1;
        else if (commit)
            held_valid <= 1'b0;
    end

    // SRAM command, the read first
    logic [3:0]   sram_enable;
    logic         sram_write;
    logic [7:0]   sram_address;
    logic [3:0][127:0] sram_read_data;

    assign sram_write = !read_hit;
    assign sram_address = read_hit ? read_entry[7:0] : held_entry[7:0];

    for (genvar sram = 0; sram < 4; sram++) begin : g_sram
        assign sram_enable[sram] = read_hit ? (read_entry[9:8] == sram) : (held_valid && held_entry[9:8] == sram);

        trm_sram_256x128 u_sram (
            .clk(clk),
            .chip_enable(sram_enable[sram]),
            .write_enable(sram_write),
            .address(sram_address),
            .write_data(held_data),
            .read_data(sram_read_data[sram])
        );
    end

    // Read in flight through the SRAM
    logic       sram_valid;
    logic [1:0] sram_port;
    logic [5:0] sram_tag;
    logic [1:0] sram_select;

    always_ff @(posedge clk) begin
        if (rst)
            sram_valid <= 1'b0;
        else
            sram_valid <= read_hit;
    end

    always_ff @(posedge clk) begin
        sram_port <= read_port;
        sram_tag <= read_tag;
        sram_select <= read_entry[9:8];
    end

    // Read data register
    logic data_gated_clk;

    trm_clock_gate u_data_gate (
        .clk(clk),
        .enable(sram_valid | rst),
        .test_enable(scan_en),
        .gated_clk(data_gated_clk)
    );

    always_ff @(posedge data_gated_clk) begin
        read_data <= sram_read_data[sram_select];
        read_data_port <= sram_port;
        read_data_tag <= sram_tag;
    end

    always_ff @(posedge clk) begin
        if (rst)
            read_data_valid <= 1'b0;
        else
            read_data_valid <= sram_valid;
    end

endmodule
