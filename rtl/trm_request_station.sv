// Spine request station: one register stage for the read, write and increment lanes and the reset of its pairs.
// The upper-half copy keeps only lanes for banks 4 to 7, so nothing toggles north of it for the lower banks.

module trm_request_station #(
    parameter bit UPPER_HALF = 1'b0
) (
    input  logic                 clk,
    input  logic                 rst,
    input  logic                 scan_en,
    output logic                 rst_out,

    input  logic [3:0]           read_load,
    input  logic [3:0]           read_valid_in,
    input  logic [3:0][12:0]     read_line_in,
    input  logic [3:0][5:0]      read_tag_in,
    output logic [3:0]           read_valid,
    output logic [3:0][12:0]     read_line,
    output logic [3:0][5:0]      read_tag,

    input  logic [3:0]           write_load,
    input  logic [3:0]           write_valid_in,
    input  logic [3:0]           write_retire_in,
    input  logic [3:0][12:0]     write_line_in,
    input  logic [3:0][127:0]    write_data_in,
    output logic [3:0]           write_valid,
    output logic [3:0]           write_retire,
    output logic [3:0][12:0]     write_line,
    output logic [3:0][127:0]    write_data,

    input  logic                 inc_valid_in,
    input  logic [9:0]           inc_record_in,
    input  logic [15:0]          inc_count_in,
    output logic                 inc_valid,
    output logic [9:0]           inc_record,
    output logic [15:0]          inc_count
);

    // Reset to the pairs beyond
    always_ff @(posedge clk) begin
        rst_out <= rst;
    end

    // Lanes for this station's half
    logic [3:0] read_here;
    logic [3:0] write_here;
    logic       inc_here;

    always_comb begin
        for (int p = 0; p < 4; p++) begin
            read_here[p] = read_line_in[p][2] == UPPER_HALF;
            write_here[p] = ~UPPER_HALF | write_line_in[p][2];
        end
        inc_here = ~UPPER_HALF | inc_record_in[2];
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            read_valid <= 4'b0000;
            write_valid <= 4'b0000;
            inc_valid <= 1'b0;
        end else begin
            read_valid <= read_valid_in & read_here;
            write_valid <= write_valid_in & write_here;
            inc_valid <= inc_valid_in & inc_here;
        end
    end

    // Lane fields, loaded only for a lane that can go valid
    for (genvar p = 0; p < 4; p++) begin : gen_port
        logic read_clk;
        logic write_clk;

        trm_clock_gate u_read_gate (
            .clk(clk),
            .enable((read_load[p] & read_here[p]) | rst),
            .test_enable(scan_en),
            .gated_clk(read_clk)
        );

        logic [12:0] line_q;
        logic [5:0]  tag_q;

        always_ff @(posedge read_clk) begin
            line_q <= read_line_in[p];
            tag_q <= read_tag_in[p];
        end

        assign read_line[p] = line_q;
        assign read_tag[p] = tag_q;

        trm_clock_gate u_write_gate (
            .clk(clk),
            .enable((write_load[p] & write_here[p]) | rst),
            .test_enable(scan_en),
            .gated_clk(write_clk)
        );

        logic         retire_q;
        logic [12:0]  write_line_q;
        logic [127:0] data_q;

        always_ff @(posedge write_clk) begin
            retire_q <= write_retire_in[p];
            write_line_q <= write_line_in[p];
            data_q <= write_data_in[p];
        end

        assign write_retire[p] = retire_q;
        assign write_line[p] = write_line_q;
        assign write_data[p] = data_q;
    end

    logic inc_clk;

    trm_clock_gate u_inc_gate (
        .clk(clk),
        .enable((inc_valid_in & inc_here) | rst),
        .test_enable(scan_en),
        .gated_clk(inc_clk)
    );

    always_ff @(posedge inc_clk) begin
        inc_record <= inc_record_in;
        inc_count <= inc_count_in;
    end

endmodule
