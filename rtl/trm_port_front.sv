// Cluster port front. Requests are taken into a three-entry in-order queue
// whose first entry is the port head register, decoded on the way in. The head
// issues when its resource allows: a read on a dispatch grant, a write or
// retire on a credit for its bank, every other code at once. Issued control
// requests, writes and range errors are registered here for the control unit.

module trm_port_front #(
    parameter int RECORDS_PER_BANK = 80
) (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,
    input  logic         ports_open,

    input  logic         req_valid,
    output logic         req_ready,
    input  logic [2:0]   req_opcode,
    input  logic [31:0]  req_operand,
    input  logic [5:0]   req_tag,
    input  logic [127:0] req_data,

    output logic         head_read,
    output logic [7:0]   head_bank,
    input  logic         read_grant,
    input  logic [7:0]   write_full,
    input  logic [7:0]   retire_full,

    output logic         read_valid,
    output logic [12:0]  read_line,
    output logic [5:0]   read_tag,

    output logic         write_load,
    output logic         write_valid,
    output logic         write_retire,
    output logic [12:0]  write_line,
    output logic [127:0] write_data,
    output logic         write_issue,
    output logic         retire_issue,

    output logic         ctl_req_valid,
    output logic [2:0]   ctl_req_opcode,
    output logic [31:0]  ctl_req_operand,
    output logic [5:0]   ctl_req_tag,
    output logic [63:0]  ctl_req_grant,
    output logic         ctl_next_alloc,
    output logic [5:0]   ctl_next_tag,
    output logic         ctl_write_valid,
    output logic [2:0]   ctl_write_bank,
    output logic         ctl_retire_range_error
);

    localparam int RECORDS = 8 * RECORDS_PER_BANK;
    localparam int DEPTH = 3;

    typedef struct packed {
        logic         is_read;
        logic         is_write;
        logic         is_retire;
        logic         is_range_error;
        logic         is_control;
        logic [2:0]   opcode;
        logic [31:0]  operand;
        logic [5:0]   tag;
        logic [127:0] data;
    } entry_t;

    // Decode on entry
    entry_t incoming;
    logic   retire_code;
    logic   record_in_range;

    assign retire_code = req_opcode == 3'd4;
    assign record_in_range = req_operand[9:0] < 10'(RECORDS);

    always_comb begin
        incoming.is_read = req_opcode == 3'd0;
        incoming.is_write = req_opcode == 3'd1;
        incoming.is_retire = retire_code & record_in_range;
        incoming.is_range_error = retire_code & ~record_in_range;
        incoming.is_control = req_opcode == 3'd2 || req_opcode == 3'd3 || req_opcode >= 3'd5;
        incoming.opcode = req_opcode;
        incoming.operand = req_operand;
        incoming.tag = req_tag;
        incoming.data = req_data;
    end

    // Queue state
    entry_t [DEPTH-1:0] entry;
    logic   [DEPTH-1:0] valid;
    entry_t             head;

    assign head = entry[0];

    // Issue at the head
    logic issue_read;
    logic issue_write;
    logic issue_retire;
    logic issue_drop;
    logic issue_control;
    logic issue;

    assign head_read = valid[0] & head.is_read;
    assign head_bank = 8'b1 << head.operand[2:0];

    assign issue_read = read_grant;
    assign issue_write = valid[0] & head.is_write & |(head_bank & ~write_full);
    assign issue_retire = valid[0] & head.is_retire & |(head_bank & ~retire_full);
    assign issue_drop = valid[0] & head.is_range_error;
    assign issue_control = valid[0] & head.is_control;
    assign issue = issue_read | issue_write | issue_retire | issue_drop | issue_control;

    // Shift on issue, then append
    logic               accept;
    logic [DEPTH-1:0]   kept;
    logic [DEPTH-1:0]   fill;
    logic [DEPTH-1:0]   valid_next;
    logic [DEPTH-1:0]   entry_enable;

    assign accept = req_valid & req_ready;

    always_comb begin
        for (int i = 0; i < DEPTH; i++) begin
            if (i == DEPTH - 1)
                kept[i] = valid[i] & ~issue;
            else
                kept[i] = issue ? valid[i+1] : valid[i];
        end
        for (int i = 0; i < DEPTH; i++) begin
            if (i == 0)
                fill[i] = accept & ~kept[i];
            else
                fill[i] = accept & ~kept[i] & kept[i-1];
        end
        valid_next = kept | fill;
        for (int i = 0; i < DEPTH; i++) begin
            if (i == DEPTH - 1)
                entry_enable[i] = fill[i];
            else
                entry_enable[i] = fill[i] | (issue & valid[i+1]);
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            valid <= '0;
            req_ready <= 1'b0;
        end else begin
            valid <= valid_next;
            req_ready <= ports_open & ~valid_next[DEPTH-1];
        end
    end

    // Queue entries
    for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
        logic entry_clk;

        trm_clock_gate u_entry_gate (
            .clk(clk),
            .enable(entry_enable[i] | rst),
            .test_enable(scan_en),
            .gated_clk(entry_clk)
        );

        entry_t held;

        if (i == DEPTH - 1) begin : gen_last
            always_ff @(posedge entry_clk) begin
                held <= incoming;
            end
        end else begin : gen_inner
            always_ff @(posedge entry_clk) begin
                if (fill[i])
                    held <= incoming;
                else
                    held <= entry[i+1];
            end
        end

        assign entry[i] = held;
    end

    // Read lane
    assign read_valid = issue_read;
    assign read_line = head.operand[12:0];
    assign read_tag = head.tag;

    // Write and retire lane, record number in the low bits for a retire
    assign write_load = valid[0] & (head.is_write | head.is_retire);
    assign write_valid = issue_write | issue_retire;
    assign write_retire = head.is_retire;
    assign write_line = {head.operand[12:10] & {3{~head.is_retire}}, head.operand[9:0]};
    assign write_data = head.data;
    assign write_issue = issue_write;
    assign retire_issue = issue_retire;

    // Requests for the control unit
    // The allocator sees an ALLOC at the head one cycle before it issues to
    // it, so that it can keep that cycle free for a holding port.
    logic control_clk;

    assign ctl_next_alloc = valid[0] & head.opcode == 3'd2;
    assign ctl_next_tag = head.tag;

    trm_clock_gate u_control_gate (
        .clk(clk),
        .enable(issue_control | rst),
        .test_enable(scan_en),
        .gated_clk(control_clk)
    );

    always_ff @(posedge control_clk) begin
        ctl_req_opcode <= head.opcode;
        ctl_req_operand <= head.operand;
        ctl_req_tag <= head.tag;
        ctl_req_grant <= head.data[63:0];
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            ctl_req_valid <= 1'b0;
            ctl_write_valid <= 1'b0;
            ctl_retire_range_error <= 1'b0;
        end else begin
            ctl_req_valid <= issue_control;
            ctl_write_valid <= issue_write;
            ctl_retire_range_error <= issue_drop;
        end
    end

    always_ff @(posedge clk) begin
        ctl_write_bank <= head.operand[2:0];
    end

endmodule
