// LAUNCH checks. A LAUNCH seen in cycle c reads its launched bit in two
// registered steps (bits 3:0 in c, bits 9:4 in c+1), checks the allocated range in c+1 and is
// decided in c+2. Launches decided in c-1 to c+1 are not yet in the launched
// bits that it read, so they are compared against it one by one, and the
// lower ports of the same cycle are taken first. The result register sets the
// launched bit and commits the queue entry at the end of c+3.

module trm_launch_check #(
    parameter int RECORDS_PER_BANK = 80
) (
    input  logic                          clk,
    input  logic                          rst,
    input  logic                          scan_en,
    input  logic [3:0]                    ctl_req_valid,
    input  logic [11:0]                   ctl_req_opcode,
    input  logic [127:0]                  ctl_req_operand,
    input  logic [255:0]                  ctl_req_grant,
    input  logic [8*RECORDS_PER_BANK-1:0] launched,
    input  logic [10:0]                   head_record,
    input  logic [10:0]                   tail_record,
    input  logic [7:0]                    queue_count,
    output logic [3:0]                    result_valid,
    output logic [3:0]                    result_ok,
    output logic [3:0]                    result_error,
    output logic [39:0]                   result_record
);

    localparam int RECORDS = 8 * RECORDS_PER_BANK;
    localparam int GROUPS = (RECORDS + 15) / 16;
    localparam logic [2:0] OP_LAUNCH = 3'd3;

    logic [GROUPS*16-1:0] launched_padded;

    assign launched_padded = (GROUPS*16)'(launched);

    // Request fields and first read step
    logic [3:0]        request;
    logic [9:0]        record [4];
    logic [3:0]        field_error;
    logic [GROUPS-1:0] group_sample [4];
    logic [3:0]        hit_previous;

    for (genvar port = 0; port < 4; port++) begin : g_request
        assign request[port] = ctl_req_valid[port] && ctl_req_opcode[3*port +: 3] == OP_LAUNCH;
        assign record[port] = ctl_req_operand[32*port +: 10];
        assign field_error[port] = record[port] >= 10'(RECORDS) || record[port] != ctl_req_grant[64*port +: 10];

        for (genvar group = 0; group < GROUPS; group++) begin : g_group
            assign group_sample[port][group] = launched_padded[group*16 + int'(record[port][3:0])];
        end

        always_comb begin
            hit_previous[port] = 1'b0;
            for (int other = 0; other < 4; other++) begin
                if (result_ok[other] && result_record[10*other +: 10] == record[port]) begin
                    hit_previous[port] = 1'b1;
                end
            end
        end
    end

    logic [3:0]        stage1_valid;
    logic [9:0]        stage1_record [4];
    logic [3:0]        stage1_error;
    logic [GROUPS-1:0] stage1_sample [4];
    logic [3:0]        stage1_same [4];

    always_ff @(posedge clk) begin
        if (rst) begin
            stage1_valid <= 4'd0;
        end else begin
            stage1_valid <= request;
        end
    end

    logic stage1_clock;

    trm_clock_gate u_stage1_gate (
        .clk(clk),
        .enable(|request | rst),
        .test_enable(scan_en),
        .gated_clk(stage1_clock)
    );

    always_ff @(posedge stage1_clock) begin
        for (int port = 0; port < 4; port++) begin
            stage1_record[port] <= record[port];
            stage1_error[port] <= field_error[port] | hit_previous[port];
            stage1_sample[port] <= group_sample[port];
            for (int lower = 0; lower < 4; lower++) begin
                stage1_same[port][lower] <= lower < port && request[lower] && record[lower] == record[port];
            end
        end
    end

    // Second read step and allocated range
    logic [3:0] stage1_launched;
    logic [3:0] stage1_outside;
    logic [3:0] hit_current;
    logic [3:0] deciding_match [4];

    logic [3:0]  stage2_valid;
    logic [9:0]  stage2_record [4];
    logic [3:0]  stage2_error;
    logic [3:0]  stage2_match [4];
    logic [3:0]  stage2_same [4];

    for (genvar port = 0; port < 4; port++) begin : g_stage1
        logic [63:0] sample_padded;
        logic same_phase;
        logic above_tail;
        logic below_head;

        assign sample_padded = 64'(stage1_sample[port]);
        assign stage1_launched[port] = sample_padded[stage1_record[port][9:4]];
        assign same_phase = head_record[10] == tail_record[10];
        assign above_tail = stage1_record[port] >= tail_record[9:0];
        assign below_head = stage1_record[port] < head_record[9:0];
        assign stage1_outside[port] = same_phase ? !(above_tail && below_head) : !(above_tail || below_head);

        always_comb begin
            hit_current[port] = 1'b0;
            for (int other = 0; other < 4; other++) begin
                if (result_ok[other] && result_record[10*other +: 10] == stage1_record[port]) begin
                    hit_current[port] = 1'b1;
                end
                deciding_match[port][other] = stage2_valid[other] && stage2_record[other] == stage1_record[port];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            stage2_valid <= 4'd0;
        end else begin
            stage2_valid <= stage1_valid;
        end
    end

    logic stage2_clock;

    trm_clock_gate u_stage2_gate (
        .clk(clk),
        .enable(|stage1_valid | rst),
        .test_enable(scan_en),
        .gated_clk(stage2_clock)
    );

    always_ff @(posedge stage2_clock) begin
        for (int port = 0; port < 4; port++) begin
            stage2_record[port] <= stage1_record[port];
            stage2_error[port] <= stage1_error[port] | stage1_launched[port] | stage1_outside[port] | hit_current[port];
            stage2_match[port] <= deciding_match[port];
            stage2_same[port] <= stage1_same[port];
        end
    end

    // Decision, lower ports first
    logic [3:0] error;
    logic [3:0] full;
    logic [3:0] ok;

    always_comb begin
        logic [3:0] taken;
        taken = 4'd0;
        for (int port = 0; port < 4; port++) begin
            full[port] = 3'(queue_count[2*port +: 2]) + 3'(result_ok[port]) >= 3'd2;
            error[port] = stage2_error[port] | |(stage2_match[port] & result_ok) | |(stage2_same[port] & taken);
            taken[port] = stage2_valid[port] & ~error[port] & ~full[port];
        end
        ok = taken;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            result_valid <= 4'd0;
            result_ok <= 4'd0;
            result_error <= 4'd0;
        end else begin
            result_valid <= stage2_valid;
            result_ok <= ok;
            result_error <= stage2_valid & error;
        end
    end

    logic result_clock;

    trm_clock_gate u_result_gate (
        .clk(clk),
        .enable(|stage2_valid | rst),
        .test_enable(scan_en),
        .gated_clk(result_clock)
    );

    always_ff @(posedge result_clock) begin
        for (int port = 0; port < 4; port++) begin
            result_record[10*port +: 10] <= stage2_record[port];
        end
    end

    logic unused_fields;
    assign unused_fields = ^{ctl_req_operand[127:106], ctl_req_operand[95:74], ctl_req_operand[63:42],
                             ctl_req_operand[31:10], ctl_req_grant[255:202], ctl_req_grant[191:138],
                             ctl_req_grant[127:74], ctl_req_grant[63:10]};

endmodule
