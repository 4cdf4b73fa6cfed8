// Port output registers. Each port's response is the OR of the merged read
// lane and the control unit's answer. In-order issue with the fixed response
// slot puts at most one of them in any cycle. The read lane is zero while not
// valid, so only the control unit's answer is masked. Fields return to zero in
// the cycle after a response.

module trm_response_merge (
    input  logic               clk,
    input  logic               rst,
    input  logic               scan_en,

    input  logic [3:0]         read_valid,
    input  logic [3:0][5:0]    read_tag,
    input  logic [3:0][127:0]  read_data,
    input  logic [3:0]         ctl_valid,
    input  logic [3:0][1:0]    ctl_status,
    input  logic [3:0][5:0]    ctl_tag,
    input  logic [3:0][63:0]   ctl_data,

    output logic [3:0]         rsp_valid,
    output logic [3:0][1:0]    rsp_status,
    output logic [3:0][5:0]    rsp_tag,
    output logic [3:0][127:0]  rsp_data
);

    logic [3:0]        valid_next;
    logic [3:0][1:0]   status_next;
    logic [3:0][5:0]   tag_next;
    logic [3:0][127:0] data_next;

    always_comb begin
        for (int p = 0; p < 4; p++) begin
            valid_next[p] = read_valid[p] | ctl_valid[p];
            status_next[p] = ctl_status[p] & {2{ctl_valid[p]}};
            tag_next[p] = read_tag[p] | (ctl_tag[p] & {6{ctl_valid[p]}});
            data_next[p] = read_data[p] | {64'd0, ctl_data[p] & {64{ctl_valid[p]}}};
        end
    end

    always_ff @(posedge clk) begin
        if (rst)
            rsp_valid <= 4'b0000;
        else
            rsp_valid <= valid_next;
    end

    for (genvar p = 0; p < 4; p++) begin : gen_port
        logic port_clk;

        trm_clock_gate u_port_gate (
            .clk(clk),
            .enable(valid_next[p] | rsp_valid[p] | rst),
            .test_enable(scan_en),
            .gated_clk(port_clk)
        );

        logic [1:0]   status_q;
        logic [5:0]   tag_q;
        logic [127:0] data_q;

        // Clear the fields in reset too: a station lane flushed a cycle late
        // by a short reset could otherwise leave a stale tag and line here.
        always_ff @(posedge port_clk) begin
            if (rst) begin
                status_q <= 2'd0;
                tag_q <= 6'd0;
                data_q <= 128'd0;
            end
            else begin
                status_q <= status_next[p];
                tag_q <= tag_next[p];
                data_q <= data_next[p];
            end
        end

        assign rsp_status[p] = status_q;
        assign rsp_tag[p] = tag_q;
        assign rsp_data[p] = data_q;
    end

endmodule
