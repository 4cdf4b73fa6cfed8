// Spine return station for one half of the banks. The four banks' read returns
// are sorted by port into four lanes and registered. Dispatch sends a port at
// most one read a cycle, so at most one bank drives each lane. A lane's tag and
// data return to zero in the cycle after it was valid, so the return merge
// can join the two stations' lanes with a plain OR. The banks' credit and count
// events take the same register stage.

module trm_return_station (
    input  logic               clk,
    input  logic               rst,
    input  logic               scan_en,

    input  logic [3:0]         ret_valid,
    input  logic [3:0][1:0]    ret_port,
    input  logic [3:0][5:0]    ret_tag,
    input  logic [3:0][127:0]  ret_data,
    input  logic [3:0][3:0]    write_done_in,
    input  logic [3:0][3:0]    retire_credit_in,
    input  logic [3:0]         inc_done_in,
    input  logic [3:0][6:0]    inc_done_slot_in,
    input  logic [3:0]         done_valid_in,
    input  logic [3:0][6:0]    done_slot_in,
    input  logic [3:0]         retire_error_in,

    output logic [3:0]         lane_valid,
    output logic [3:0][5:0]    lane_tag,
    output logic [3:0][127:0]  lane_data,
    output logic [3:0][3:0]    write_done,
    output logic [3:0][3:0]    retire_credit,
    output logic [3:0]         inc_done,
    output logic [3:0][6:0]    inc_done_slot,
    output logic [3:0]         done_valid,
    output logic [3:0][6:0]    done_slot,
    output logic [3:0]         retire_error
);

    // Sort by port
    logic [3:0][3:0]   select;
    logic [3:0]        lane_valid_next;
    logic [3:0][5:0]   lane_tag_next;
    logic [3:0][127:0] lane_data_next;

    always_comb begin
        for (int p = 0; p < 4; p++) begin
            lane_valid_next[p] = 1'b0;
            lane_tag_next[p] = 6'd0;
            lane_data_next[p] = 128'd0;
            for (int b = 0; b < 4; b++) begin
                select[p][b] = ret_valid[b] & (ret_port[b] == 2'(p));
                lane_valid_next[p] = lane_valid_next[p] | select[p][b];
                lane_tag_next[p] = lane_tag_next[p] | (ret_tag[b] & {6{select[p][b]}});
                lane_data_next[p] = lane_data_next[p] | (ret_data[b] & {128{select[p][b]}});
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst)
            lane_valid <= 4'b0000;
        else
            lane_valid <= lane_valid_next;
    end

    for (genvar p = 0; p < 4; p++) begin : gen_lane
        logic lane_clk;

        trm_clock_gate u_lane_gate (
            .clk(clk),
            .enable(lane_valid_next[p] | lane_valid[p] | rst),
            .test_enable(scan_en),
            .gated_clk(lane_clk)
        );

        logic [5:0]   tag_q;
        logic [127:0] data_q;

        always_ff @(posedge lane_clk) begin
            tag_q <= lane_tag_next[p];
            data_q <= lane_data_next[p];
        end

        assign lane_tag[p] = tag_q;
        assign lane_data[p] = data_q;
    end

    // Credit and count events
    always_ff @(posedge clk) begin
        if (rst) begin
            write_done <= '0;
            retire_credit <= '0;
            inc_done <= 4'b0000;
            done_valid <= 4'b0000;
            retire_error <= 4'b0000;
        end else begin
            write_done <= write_done_in;
            retire_credit <= retire_credit_in;
            inc_done <= inc_done_in;
            done_valid <= done_valid_in;
            retire_error <= retire_error_in;
        end
    end

    always_ff @(posedge clk) begin
        inc_done_slot <= inc_done_slot_in;
        done_slot <= done_slot_in;
    end

endmodule
