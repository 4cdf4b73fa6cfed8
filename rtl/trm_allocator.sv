// Allocator. One ALLOC is taken every two cycles, round robin over the ports.
// A take in cycle t reads the ring state and reservation in t+1, and the
// grant updates head, free lines, record count and reservation at the end of
// t+2, just before the next take can read them. Releases are folded into the
// same free-line and record-count update, and CANCELs are ordered around the
// take by the cycle in which they arrive. A port whose ALLOC was refused
// waits and counts the takes of other ports that pass it. A waiting port
// passed four times goes ahead of the others, and one passed seven times
// holds the allocator until it is taken, so a port that keeps asking is
// served after at most ten takes of other ports, while under load the
// allocator still takes an ALLOC in nearly every cycle in which it is free.

module trm_allocator #(
    parameter int RECORDS_PER_BANK = 80
) (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,
    input  logic [3:0]   ctl_req_valid,
    input  logic [11:0]  ctl_req_opcode,
    input  logic [127:0] ctl_req_operand,
    input  logic [23:0]  ctl_req_tag,
    input  logic         alloc_enable,
    input  logic [9:0]   record_limit,
    input  logic         clear_reservation,
    input  logic         release_valid,
    input  logic [10:0]  release_size,
    output logic         table_claim,
    output logic         table_write_valid,
    output logic [9:0]   table_write_record,
    output logic [31:0]  table_write_entry,
    output logic         result_valid,
    output logic [1:0]   result_port,
    output logic [1:0]   result_status,
    output logic [42:0]  result_grant,
    output logic [13:0]  head_line,
    output logic [10:0]  head_record,
    output logic [13:0]  tail_line,
    output logic [10:0]  tail_record,
    output logic [13:0]  free_lines,
    output logic [9:0]   record_count,
    output logic         reservation_held,
    output logic [1:0]   reservation_port,
    output logic [5:0]   reservation_tag,
    output logic [10:0]  reservation_size
);

    localparam int RECORDS = 8 * RECORDS_PER_BANK;
    localparam logic [2:0] OP_ALLOC = 3'd2;
    localparam logic [2:0] OP_CANCEL = 3'd5;
    localparam logic [1:0] STATUS_OK = 2'd0;
    localparam logic [1:0] STATUS_RETRY = 2'd1;
    localparam logic [1:0] STATUS_ERROR = 2'd2;

    // Request decode
    logic [3:0] alloc_request;
    logic [3:0] cancel_request;
    logic [5:0] request_tag [4];
    logic [10:0] request_size [4];

    for (genvar port = 0; port < 4; port++) begin : g_decode
        assign alloc_request[port] = ctl_req_valid[port] && ctl_req_opcode[3*port +: 3] == OP_ALLOC;
        assign cancel_request[port] = ctl_req_valid[port] && ctl_req_opcode[3*port +: 3] == OP_CANCEL;
        assign request_tag[port] = ctl_req_tag[6*port +: 6];
        assign request_size[port] = ctl_req_operand[32*port +: 11];
    end

    // Waiting ports
    // A refused ALLOC marks its port waiting, and every take of another port
    // while it waits adds one to its passes, up to PASS_HOLD. A waiting port
    // with PASS_AHEAD passes or more goes ahead of the ports with fewer. While
    // a port has PASS_HOLD passes, the first such port in round-robin order
    // holds the allocator: only its ALLOC can be taken. A port stops waiting
    // when one of its ALLOCs is taken, when it cancels the ALLOC that marked
    // it, or when it has held the allocator for HOLD_SILENCE + 1 cycles in a
    // row without issuing an ALLOC. A CANCEL of another tag leaves the wait,
    // so a port that cancels other requests between its repeats still
    // collects its passes.
    localparam logic [2:0] PASS_AHEAD = 3'd4;
    localparam logic [2:0] PASS_HOLD = 3'd7;
    localparam logic [5:0] HOLD_SILENCE = 6'd63;

    logic [1:0] priority_port;
    logic [3:0] waiting;
    logic [5:0] waiting_tag [4];
    logic [2:0] passes [4];
    logic [3:0] holding;
    logic [3:0] ahead;
    logic       any_holding;
    logic       any_ahead;
    logic [1:0] held_port;
    logic [1:0] holding_port;
    logic [3:0] eligible;

    for (genvar port = 0; port < 4; port++) begin : g_passes
        assign holding[port] = waiting[port] && passes[port] == PASS_HOLD;
        assign ahead[port] = alloc_request[port] && waiting[port] && passes[port] >= PASS_AHEAD;
    end

    assign any_holding = |holding;
    assign any_ahead = |ahead;

    always_comb begin
        held_port = priority_port;
        holding_port = priority_port;
        for (int step = 3; step >= 0; step--) begin
            holding_port = priority_port + 2'(step);
            if (holding[holding_port]) begin
                held_port = holding_port;
            end
        end
    end

    for (genvar port = 0; port < 4; port++) begin : g_eligible
        assign eligible[port] = any_holding ? (alloc_request[port] && held_port == 2'(port)) :
                                any_ahead ? ahead[port] : alloc_request[port];
    end

    // Round-robin pick
    logic       pick_valid;
    logic [1:0] pick_port;
    logic [1:0] candidate_port;
    logic       take;

    always_comb begin
        pick_valid = 1'b0;
        pick_port = priority_port;
        candidate_port = priority_port;
        for (int step = 3; step >= 0; step--) begin
            candidate_port = priority_port + 2'(step);
            if (eligible[candidate_port]) begin
                pick_valid = 1'b1;
                pick_port = candidate_port;
            end
        end
    end

    // A take in the previous cycle keeps the allocator busy for this one.
    logic        stage1_valid;
    logic [1:0]  stage1_port;
    logic [5:0]  stage1_tag;
    logic [10:0] stage1_size;
    logic        stage1_clock;

    assign take = pick_valid & ~stage1_valid;

    always_ff @(posedge clk) begin
        if (rst) begin
            priority_port <= 2'd0;
            stage1_valid <= 1'b0;
        end else begin
            stage1_valid <= take;
            if (take) begin
                priority_port <= pick_port + 2'd1;
            end
        end
    end

    // Wait and pass counts
    logic [3:0] taken_port;
    logic [3:0] refused;
    logic [3:0] passed;
    logic [3:0] waiting_ended;
    logic [3:0] waiting_next;
    logic [5:0] silence;
    logic       held_silent;
    logic       silence_out;

    // The holding port issues no ALLOC in this cycle, busy or not; after
    // HOLD_SILENCE such cycles in a row, the next one ends its wait. The count
    // starts again when the holding port's wait ends, since only then can
    // another port come to hold the allocator.
    assign held_silent = any_holding && !alloc_request[held_port];
    assign silence_out = held_silent && silence == HOLD_SILENCE;

    for (genvar port = 0; port < 4; port++) begin : g_waiting
        assign taken_port[port] = take && pick_port == 2'(port);
        assign refused[port] = alloc_request[port] & ~taken_port[port];
        assign passed[port] = take && pick_port != 2'(port);
        assign waiting_ended[port] = taken_port[port] |
                                     (cancel_request[port] && request_tag[port] == waiting_tag[port]) |
                                     (silence_out && held_port == 2'(port));
        assign waiting_next[port] = (waiting[port] | refused[port]) & ~waiting_ended[port];
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            waiting <= 4'd0;
            for (int port = 0; port < 4; port++) begin
                waiting_tag[port] <= 6'd0;
                passes[port] <= 3'd0;
            end
            silence <= 6'd0;
        end else begin
            waiting <= waiting_next;
            for (int port = 0; port < 4; port++) begin
                if (refused[port] && !waiting[port]) begin
                    waiting_tag[port] <= request_tag[port];
                end
                if (!waiting_next[port]) begin
                    passes[port] <= 3'd0;
                end else if (passed[port] && passes[port] != PASS_HOLD) begin
                    passes[port] <= passes[port] + 3'd1;
                end
            end
            silence <= (held_silent && !waiting_ended[held_port]) ? silence + 6'd1 : 6'd0;
        end
    end

    trm_clock_gate u_stage1_gate (
        .clk(clk),
        .enable(take | rst),
        .test_enable(scan_en),
        .gated_clk(stage1_clock)
    );

    always_ff @(posedge stage1_clock) begin
        stage1_port <= pick_port;
        stage1_tag <= request_tag[pick_port];
        stage1_size <= request_size[pick_port];
    end

    // Space and record checks
    logic        size_error;
    logic        own_reservation;
    logic        other_reservation;
    logic        fits;
    logic        fits_beside;
    logic        record_free;
    logic        two_records_free;
    logic        cancel_between;
    logic [14:0] needed_beside;

    assign size_error = stage1_size == 11'd0 || stage1_size > 11'd1024;
    assign own_reservation = reservation_held && reservation_port == stage1_port && reservation_tag == stage1_tag;
    assign other_reservation = reservation_held && !own_reservation;
    assign needed_beside = 15'(stage1_size) + 15'(reservation_size);
    assign fits = 14'(stage1_size) <= free_lines;
    assign fits_beside = needed_beside <= 15'(free_lines);
    assign record_free = record_count < record_limit;
    assign two_records_free = 11'(record_count) + 11'd2 <= 11'(record_limit);

    // A CANCEL or CLEAR_RESERVATION in this cycle comes after the take, but the
    // take has already read the reservation, so it must not create one later.
    always_comb begin
        cancel_between = clear_reservation;
        for (int port = 0; port < 4; port++) begin
            if (cancel_request[port] && stage1_port == 2'(port) && request_tag[port] == stage1_tag) begin
                cancel_between = 1'b1;
            end
        end
    end

    logic        stage2_valid;
    logic [1:0]  stage2_port;
    logic [5:0]  stage2_tag;
    logic [10:0] stage2_size;
    logic        stage2_size_error;
    logic        stage2_enabled;
    logic        stage2_own;
    logic        stage2_other;
    logic        stage2_fits;
    logic        stage2_fits_beside;
    logic        stage2_record_free;
    logic        stage2_two_free;
    logic        stage2_cancelled;
    logic        stage2_clock;

    always_ff @(posedge clk) begin
        if (rst) begin
            stage2_valid <= 1'b0;
        end else begin
            stage2_valid <= stage1_valid;
        end
    end

    trm_clock_gate u_stage2_gate (
        .clk(clk),
        .enable(stage1_valid | rst),
        .test_enable(scan_en),
        .gated_clk(stage2_clock)
    );

    always_ff @(posedge stage2_clock) begin
        stage2_port <= stage1_port;
        stage2_tag <= stage1_tag;
        stage2_size <= stage1_size;
        stage2_size_error <= size_error;
        stage2_enabled <= alloc_enable;
        stage2_own <= own_reservation;
        stage2_other <= other_reservation;
        stage2_fits <= fits;
        stage2_fits_beside <= fits_beside;
        stage2_record_free <= record_free;
        stage2_two_free <= two_records_free;
        stage2_cancelled <= cancel_between;
    end

    // Decision
    logic       checked;
    logic       space;
    logic       granted;
    logic       create_reservation;
    logic       resize_reservation;
    logic       end_reservation;
    logic [1:0] status;

    assign checked = stage2_valid & ~stage2_size_error & stage2_enabled;
    assign space = stage2_other ? (stage2_fits_beside & stage2_two_free) : (stage2_fits & stage2_record_free);
    assign granted = checked & space;
    assign create_reservation = checked & ~space & ~stage2_own & ~stage2_other & ~stage2_cancelled;
    assign resize_reservation = checked & ~space & stage2_own;
    assign end_reservation = checked & space & stage2_own;
    assign status = stage2_size_error ? STATUS_ERROR : (granted ? STATUS_OK : STATUS_RETRY);

    // Head and record pointers
    logic [10:0] next_head_record;
    logic [10:0] next_tail_record;
    logic [13:0] released_lines;
    logic [13:0] free_after_release;

    assign next_head_record = head_record[9:0] == 10'(RECORDS - 1) ? {~head_record[10], 10'd0} : head_record + 11'd1;
    assign next_tail_record = tail_record[9:0] == 10'(RECORDS - 1) ? {~tail_record[10], 10'd0} : tail_record + 11'd1;
    assign released_lines = release_valid ? 14'(release_size) : 14'd0;
    assign free_after_release = free_lines + released_lines;

    always_ff @(posedge clk) begin
        if (rst) begin
            head_line <= 14'd0;
            head_record <= 11'd0;
            tail_line <= 14'd0;
            tail_record <= 11'd0;
            free_lines <= 14'd8192;
            record_count <= 10'd0;
        end else begin
            if (granted) begin
                head_line <= head_line + 14'(stage2_size);
                head_record <= next_head_record;
            end
            if (release_valid) begin
                tail_line <= tail_line + 14'(release_size);
                tail_record <= next_tail_record;
            end
            free_lines <= granted ? free_after_release - 14'(stage2_size) : free_after_release;
            if (granted && !release_valid) begin
                record_count <= record_count + 10'd1;
            end else if (release_valid && !granted) begin
                record_count <= record_count - 10'd1;
            end
        end
    end

    // Reservation
    logic cancel_current;
    logic cancel_taken;

    always_comb begin
        cancel_current = 1'b0;
        cancel_taken = 1'b0;
        for (int port = 0; port < 4; port++) begin
            if (cancel_request[port] && reservation_port == 2'(port) && request_tag[port] == reservation_tag) begin
                cancel_current = 1'b1;
            end
            if (cancel_request[port] && stage2_port == 2'(port) && request_tag[port] == stage2_tag) begin
                cancel_taken = 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            reservation_held <= 1'b0;
            reservation_port <= 2'd0;
            reservation_tag <= 6'd0;
            reservation_size <= 11'd0;
        end else begin
            if (create_reservation) begin
                reservation_port <= stage2_port;
                reservation_tag <= stage2_tag;
            end
            if (create_reservation || resize_reservation) begin
                reservation_size <= stage2_size;
            end

            // A CANCEL in the cycle of the update comes after the take.
            if (clear_reservation || end_reservation) begin
                reservation_held <= 1'b0;
            end else if (create_reservation) begin
                reservation_held <= ~cancel_taken;
            end else if (cancel_current) begin
                reservation_held <= 1'b0;
            end
        end
    end

    // Table write of the new record
    assign table_claim = stage2_valid;
    assign table_write_valid = granted;
    assign table_write_record = head_record[9:0];
    assign table_write_entry = {5'd0, stage2_size, 2'd0, head_line};

    // Answer
    logic result_clock;

    always_ff @(posedge clk) begin
        if (rst) begin
            result_valid <= 1'b0;
        end else begin
            result_valid <= stage2_valid;
        end
    end

    trm_clock_gate u_result_gate (
        .clk(clk),
        .enable(stage2_valid | rst),
        .test_enable(scan_en),
        .gated_clk(result_clock)
    );

    always_ff @(posedge result_clock) begin
        result_port <= stage2_port;
        result_status <= status;
        result_grant <= {stage2_size, 3'd0, head_line[12:0], 6'd0, head_record[9:0]};
    end

    logic unused_operand;
    assign unused_operand = ^{ctl_req_operand[127:107], ctl_req_operand[95:75], ctl_req_operand[63:43], ctl_req_operand[31:11]};

endmodule
