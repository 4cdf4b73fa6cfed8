// Fence and launch queues. Pending-write counters per port and bank give each
// committed LAUNCH the number of its port's earlier writes still in flight per
// bank, and done pulses count them down. Once a queue head has none left it
// either sends its increment on the single lane or, with no children, marks
// the record done. After the bank reports the increment applied, the oldest
// such head moves its descriptor into the descriptor queue.

module trm_fence (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,
    input  logic [3:0]   ctl_req_valid,
    input  logic [11:0]  ctl_req_opcode,
    input  logic [127:0] ctl_req_operand,
    input  logic [255:0] ctl_req_grant,
    input  logic [3:0]   ctl_write_valid,
    input  logic [11:0]  ctl_write_bank,
    input  logic [31:0]  bank_write_done,
    input  logic [3:0]   commit_valid,
    input  logic [39:0]  commit_record,
    input  logic [7:0]   bank_inc_done,
    input  logic [55:0]  bank_inc_done_slot,
    input  logic         descriptor_pop,
    output logic [7:0]   queue_count,
    output logic         inc_valid,
    output logic [9:0]   inc_record,
    output logic [15:0]  inc_count,
    output logic         zero_done_valid,
    output logic         descriptor_valid,
    output logic [63:0]  descriptor_word
);

    localparam logic [2:0] OP_LAUNCH = 3'd3;

    // Pending writes per port and bank
    logic [7:0] write_hit [4];
    logic [7:0] done_hit [4];
    logic [2:0] pending [4][8];

    for (genvar port = 0; port < 4; port++) begin : g_hits
        for (genvar bank = 0; bank < 8; bank++) begin : g_bank
            assign write_hit[port][bank] = ctl_write_valid[port] && ctl_write_bank[3*port +: 3] == 3'(bank);
            assign done_hit[port][bank] = bank_write_done[4*bank + port];
        end
    end

    always_ff @(posedge clk) begin
        for (int port = 0; port < 4; port++) begin
            for (int bank = 0; bank < 8; bank++) begin
                if (rst) begin
                    pending[port][bank] <= 3'd0;
                end else begin
                    pending[port][bank] <= pending[port][bank] + 3'(write_hit[port][bank]) - 3'(done_hit[port][bank]);
                end
            end
        end
    end

    // The queue entry is written three cycles after the LAUNCH. Its port's
    // writes of the two cycles before the commit are taken off the counters
    // again, and the done pulses in between can only belong to earlier writes
    // because a write is done at least five cycles after it was seen here.
    logic [7:0] history [4][2];

    always_ff @(posedge clk) begin
        for (int port = 0; port < 4; port++) begin
            if (rst) begin
                history[port][0] <= 8'd0;
                history[port][1] <= 8'd0;
            end else begin
                history[port][0] <= write_hit[port];
                history[port][1] <= history[port][0];
            end
        end
    end

    logic [2:0] snapshot [4][8];

    always_comb begin
        for (int port = 0; port < 4; port++) begin
            for (int bank = 0; bank < 8; bank++) begin
                snapshot[port][bank] = pending[port][bank] - 3'(done_hit[port][bank])
                                     - 3'(history[port][0][bank]) - 3'(history[port][1][bank]);
            end
        end
    end

    // Launch payload until the commit
    logic [3:0]  launch_request;
    logic [39:0] payload [4];
    logic [3:0]  payload_valid [3];
    logic [39:0] payload_stage [3][4];
    logic [2:0]  payload_clock;

    for (genvar port = 0; port < 4; port++) begin : g_payload
        assign launch_request[port] = ctl_req_valid[port] && ctl_req_opcode[3*port +: 3] == OP_LAUNCH;
        assign payload[port] = {ctl_req_grant[64*port+32 +: 11], ctl_req_grant[64*port+16 +: 13],
                                ctl_req_operand[32*port+16 +: 16]};
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            payload_valid[0] <= 4'd0;
            payload_valid[1] <= 4'd0;
            payload_valid[2] <= 4'd0;
        end else begin
            payload_valid[0] <= launch_request;
            payload_valid[1] <= payload_valid[0];
            payload_valid[2] <= payload_valid[1];
        end
    end

    logic [39:0] payload_input [3][4];
    logic [2:0]  payload_load;

    assign payload_input[0] = payload;
    assign payload_input[1] = payload_stage[0];
    assign payload_input[2] = payload_stage[1];
    assign payload_load = {|payload_valid[1], |payload_valid[0], |launch_request};

    for (genvar stage = 0; stage < 3; stage++) begin : g_payload_stage
        logic [39:0] stored [4];

        trm_clock_gate u_payload_gate (
            .clk(clk),
            .enable(payload_load[stage] | rst),
            .test_enable(scan_en),
            .gated_clk(payload_clock[stage])
        );

        always_ff @(posedge payload_clock[stage]) begin
            stored <= payload_input[stage];
        end

        assign payload_stage[stage] = stored;
    end

    // Launch queues, two entries per port
    logic [1:0]  slot_valid [4];
    logic [3:0]  head;
    logic [3:0]  head_sent;
    logic [3:0]  head_incremented;
    logic [9:0]  slot_record [4][2];
    logic [39:0] slot_payload [4][2];

    logic [3:0]  head_clear;
    logic [3:0]  head_ready;
    logic [9:0]  head_record [4];
    logic [39:0] head_payload [4];
    logic [3:0]  commit_slot;
    logic [3:0]  zero_pop;
    logic [3:0]  push_pop;
    logic [3:0]  sent;
    logic [3:0]  inc_arrived;

    for (genvar port = 0; port < 4; port++) begin : g_queue
        logic [2:0] remaining [2][8];
        logic [7:0] head_remaining_zero;
        logic [2:0] arrived_bank;
        logic [1:0] slot_clock;
        logic       remaining_clock;

        assign head_record[port] = slot_record[port][head[port]];
        assign head_payload[port] = slot_payload[port][head[port]];
        assign commit_slot[port] = head[port] ^ slot_valid[port][head[port]];
        assign queue_count[2*port +: 2] = 2'(slot_valid[port][0]) + 2'(slot_valid[port][1]);

        for (genvar bank = 0; bank < 8; bank++) begin : g_zero
            assign head_remaining_zero[bank] = remaining[head[port]][bank] == 3'd0;
        end

        assign head_clear[port] = &head_remaining_zero;
        assign head_ready[port] = slot_valid[port][head[port]] & ~head_sent[port] & head_clear[port];

        assign arrived_bank = head_record[port][2:0];
        assign inc_arrived[port] = head_sent[port] && !head_incremented[port] && bank_inc_done[arrived_bank]
                                && bank_inc_done_slot[7*arrived_bank +: 7] == head_record[port][9:3];

        for (genvar slot = 0; slot < 2; slot++) begin : g_slot
            trm_clock_gate u_slot_gate (
                .clk(clk),
                .enable((commit_valid[port] && commit_slot[port] == 1'(slot)) | rst),
                .test_enable(scan_en),
                .gated_clk(slot_clock[slot])
            );

            logic [9:0]  stored_record;
            logic [39:0] stored_payload;

            always_ff @(posedge slot_clock[slot]) begin
                stored_record <= commit_record[10*port +: 10];
                stored_payload <= payload_stage[2][port];
            end

            assign slot_record[port][slot] = stored_record;
            assign slot_payload[port][slot] = stored_payload;
        end

        trm_clock_gate u_remaining_gate (
            .clk(clk),
            .enable(commit_valid[port] | |done_hit[port] | rst),
            .test_enable(scan_en),
            .gated_clk(remaining_clock)
        );

        always_ff @(posedge remaining_clock) begin
            for (int slot = 0; slot < 2; slot++) begin
                for (int bank = 0; bank < 8; bank++) begin
                    if (rst) begin
                        remaining[slot][bank] <= 3'd0;
                    end else if (commit_valid[port] && commit_slot[port] == 1'(slot)) begin
                        remaining[slot][bank] <= snapshot[port][bank];
                    end else if (done_hit[port][bank] && remaining[slot][bank] != 3'd0) begin
                        remaining[slot][bank] <= remaining[slot][bank] - 3'd1;
                    end
                end
            end
        end

        always_ff @(posedge clk) begin
            if (rst) begin
                slot_valid[port] <= 2'd0;
                head[port] <= 1'b0;
                head_sent[port] <= 1'b0;
                head_incremented[port] <= 1'b0;
            end else begin
                for (int slot = 0; slot < 2; slot++) begin
                    if (commit_valid[port] && commit_slot[port] == 1'(slot)) begin
                        slot_valid[port][slot] <= 1'b1;
                    end else if ((zero_pop[port] || push_pop[port]) && head[port] == 1'(slot)) begin
                        slot_valid[port][slot] <= 1'b0;
                    end
                end
                if (zero_pop[port] || push_pop[port]) begin
                    head[port] <= ~head[port];
                    head_sent[port] <= 1'b0;
                    head_incremented[port] <= 1'b0;
                end else begin
                    head_sent[port] <= head_sent[port] | sent[port];
                    head_incremented[port] <= head_incremented[port] | inc_arrived[port];
                end
            end
        end
    end

    // Increment lane, round robin over ready heads
    logic [1:0]  action_priority;
    logic        action_valid;
    logic [1:0]  action_port;
    logic [1:0]  candidate_port;
    logic [3:0]  head_nonzero;
    logic        action_nonzero;
    logic        action_clock;

    always_comb begin
        action_valid = 1'b0;
        action_port = action_priority;
        candidate_port = action_priority;
        for (int step = 3; step >= 0; step--) begin
            candidate_port = action_priority + 2'(step);
            if (head_ready[candidate_port]) begin
                action_valid = 1'b1;
                action_port = candidate_port;
            end
        end
    end

    for (genvar port = 0; port < 4; port++) begin : g_action
        assign head_nonzero[port] = head_payload[port][15:0] != 16'd0;
        assign sent[port] = action_valid && action_port == 2'(port) && head_nonzero[port];
        assign zero_pop[port] = action_valid && action_port == 2'(port) && !head_nonzero[port];
    end

    assign action_nonzero = |sent;

    always_ff @(posedge clk) begin
        if (rst) begin
            action_priority <= 2'd0;
            inc_valid <= 1'b0;
            zero_done_valid <= 1'b0;
        end else begin
            if (action_valid) begin
                action_priority <= action_port + 2'd1;
            end
            inc_valid <= action_valid & action_nonzero;
            zero_done_valid <= action_valid & ~action_nonzero;
        end
    end

    trm_clock_gate u_action_gate (
        .clk(clk),
        .enable(action_valid | rst),
        .test_enable(scan_en),
        .gated_clk(action_clock)
    );

    // The lane's record register also names the record done by the zero path.
    always_ff @(posedge action_clock) begin
        inc_record <= head_record[action_port];
        inc_count <= head_payload[action_port][15:0];
    end

    // Age order of applied increments
    logic [3:0] older [4];
    logic [3:0] oldest;
    logic       push;
    logic [1:0] push_port;

    always_comb begin
        push_port = 2'd0;
        for (int port = 0; port < 4; port++) begin
            oldest[port] = head_incremented[port] & ~|(head_incremented & older[port]);
            if (oldest[port]) begin
                push_port = 2'(port);
            end
        end
    end

    // older[q][p] is set when head q got its increment applied before head p.
    always_ff @(posedge clk) begin
        for (int port = 0; port < 4; port++) begin
            for (int other = 0; other < 4; other++) begin
                if (rst) begin
                    older[port][other] <= 1'b0;
                end else if (port != other && inc_arrived[port]) begin
                    older[port][other] <= head_incremented[other] | (inc_arrived[other] & (other < port));
                end else if (port != other && inc_arrived[other]) begin
                    older[port][other] <= 1'b0;
                end
            end
        end
    end

    // Descriptor queue
    logic [51:0] descriptor_entry [4];
    logic [1:0]  descriptor_write;
    logic [1:0]  descriptor_read;
    logic [2:0]  descriptor_count;
    logic [3:0]  descriptor_clock;
    logic [51:0] descriptor_head;

    assign push = |oldest && descriptor_count != 3'd4;

    for (genvar port = 0; port < 4; port++) begin : g_push
        assign push_pop[port] = push && push_port == 2'(port);
    end

    for (genvar entry = 0; entry < 4; entry++) begin : g_descriptor
        trm_clock_gate u_descriptor_gate (
            .clk(clk),
            .enable((push && descriptor_write == 2'(entry)) | rst),
            .test_enable(scan_en),
            .gated_clk(descriptor_clock[entry])
        );

        logic [51:0] stored;

        always_ff @(posedge descriptor_clock[entry]) begin
            stored <= {push_port, head_record[push_port], head_payload[push_port]};
        end

        assign descriptor_entry[entry] = stored;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            descriptor_write <= 2'd0;
            descriptor_read <= 2'd0;
            descriptor_count <= 3'd0;
        end else begin
            if (push) begin
                descriptor_write <= descriptor_write + 2'd1;
            end
            if (descriptor_pop) begin
                descriptor_read <= descriptor_read + 2'd1;
            end
            descriptor_count <= descriptor_count + 3'(push) - 3'(descriptor_pop);
        end
    end

    assign descriptor_head = descriptor_entry[descriptor_read];
    assign descriptor_valid = descriptor_count != 3'd0;
    assign descriptor_word = {2'b01, descriptor_head[51:50], 2'b00, descriptor_head[49:40], 3'd0,
                              descriptor_head[28:16], 5'd0, descriptor_head[39:29], descriptor_head[15:0]};

    logic [3:0] unused_fields;

    for (genvar port = 0; port < 4; port++) begin : g_unused
        assign unused_fields[port] = ^{ctl_req_operand[32*port +: 16], ctl_req_grant[64*port +: 16],
                                       ctl_req_grant[64*port+29 +: 3], ctl_req_grant[64*port+43 +: 21]};
    end

endmodule
