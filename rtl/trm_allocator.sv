// Allocator. One ALLOC is taken every two cycles, round robin over the ports.
// A take in cycle t reads the ring state and reservation in t+1, and the
// grant updates head, free lines, record count and reservation at the end of
// t+2, just before the next take can read them. Releases are folded into the
// same free-line and record-count update, and CANCELs are ordered around the
// take by the cycle in which they arrive. A refused ALLOC marks its port
// waiting with its tag, and counts the takes of every other ALLOC that pass
// it: at four it goes ahead of the others, and at fifteen it holds. We see a
// holding ALLOC one cycle early in its port's head register, and keep only
// that cycle free for it, so a hold costs the other ports at most one cycle
// however late its repeat comes.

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
    input  logic [3:0]   ctl_next_alloc,
    input  logic [23:0]  ctl_next_tag,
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
    // A refused ALLOC marks its port waiting with its tag, and every take of
    // another ALLOC (of any port, the waiting port's other tags included)
    // adds one to the port's passes, up to PASS_HOLD. A waiting port whose
    // marking ALLOC issues with PASS_AHEAD passes or more goes ahead of the
    // other ports. A port with PASS_HOLD passes holds: in the cycle before its
    // marking ALLOC reaches us, seen in the port's head register, nothing is
    // taken, and in the cycle it arrives only holding ALLOCs can be taken.
    // Holders that meet within one cycle are served in their own round-robin
    // order. The wait ends when the marking ALLOC is taken or cancelled, and
    // only then.
    localparam logic [3:0] PASS_AHEAD = 4'd4;
    localparam logic [3:0] PASS_HOLD = 4'd15;

    logic [1:0] priority_port;
    logic [1:0] hold_priority;
    logic [3:0] waiting;
    logic [5:0] waiting_tag [4];
    logic [3:0] passes [4];
    logic [3:0] marked;
    logic [3:0] holding;
    logic [3:0] hold_here;
    logic [3:0] hold_coming;
    logic [3:0] ahead;
    logic       any_ahead;
    logic       hold_valid;
    logic [1:0] hold_port;
    logic [1:0] hold_candidate;
    logic [3:0] eligible;

    for (genvar port = 0; port < 4; port++) begin : g_passes
        assign marked[port] = alloc_request[port] && waiting[port] && request_tag[port] == waiting_tag[port];
        assign holding[port] = waiting[port] && passes[port] == PASS_HOLD;
        assign hold_here[port] = holding[port] && marked[port];
        assign hold_coming[port] = holding[port] && ctl_next_alloc[port] &&
                                   ctl_next_tag[6*port +: 6] == waiting_tag[port];
        assign ahead[port] = marked[port] && passes[port] >= PASS_AHEAD;
    end

    assign any_ahead = |ahead;

    // First holder, here or coming, in hold order
    // The hold order moves only past a holder that was taken while another
    // holder was here or coming. Moved on every holder take, a holder taken
    // alone could set it back in front of a port that then lost each meeting.
    logic [2:0] hold_count;
    logic       hold_contest;
    logic       hold_contested;

    always_comb begin
        hold_count = 3'd0;
        for (int port = 0; port < 4; port++) begin
            hold_count = hold_count + 3'(hold_here[port] | hold_coming[port]);
        end
    end

    assign hold_contest = hold_count > 3'd1;

    always_comb begin
        hold_valid = 1'b0;
        hold_port = hold_priority;
        hold_candidate = hold_priority;
        for (int step = 3; step >= 0; step--) begin
            hold_candidate = hold_priority + 2'(step);
            if (hold_here[hold_candidate] || hold_coming[hold_candidate]) begin
                hold_valid = 1'b1;
                hold_port = hold_candidate;
            end
        end
    end

    for (genvar port = 0; port < 4; port++) begin : g_eligible
        assign eligible[port] = hold_valid ? (hold_here[port] && hold_port == 2'(port)) :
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
            hold_priority <= 2'd0;
            hold_contested <= 1'b0;
            stage1_valid <= 1'b0;
        end else begin
            stage1_valid <= take;
            if (take) begin
                priority_port <= pick_port + 2'd1;
            end
            if (take && hold_valid && (hold_contest || hold_contested)) begin
                hold_priority <= pick_port + 2'd1;
            end
            hold_contested <= hold_valid && hold_contest && !take;
        end
    end

    // Wait and pass counts
    logic [3:0] taken_port;
    logic [3:0] taken_marked;
    logic [3:0] refused;
    logic [3:0] passed;
    logic [3:0] waiting_ended;
    logic [3:0] waiting_next;

    for (genvar port = 0; port < 4; port++) begin : g_waiting
        assign taken_port[port] = take && pick_port == 2'(port);
        assign taken_marked[port] = taken_port[port] && request_tag[port] == waiting_tag[port];
        assign refused[port] = alloc_request[port] & ~taken_port[port];
        assign passed[port] = take && !taken_marked[port];
        assign waiting_ended[port] = taken_marked[port] |
                                     (cancel_request[port] && request_tag[port] == waiting_tag[port]);
        assign waiting_next[port] = (waiting[port] | refused[port]) & ~waiting_ended[port];
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            waiting <= 4'd0;
            for (int port = 0; port < 4; port++) begin
                waiting_tag[port] <= 6'd0;
                passes[port] <= 4'd0;
            end
        end else begin
            waiting <= waiting_next;
            for (int port = 0; port < 4; port++) begin
                if (refused[port] && !waiting[port]) begin
                    waiting_tag[port] <= request_tag[port];
                end
                if (!waiting_next[port]) begin
                    passes[port] <= 4'd0;
                end else if (passed[port] && passes[port] != PASS_HOLD) begin
                    passes[port] <= passes[port] + 4'd1;
                end
            end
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
