// Control unit of the ring manager: allocator, record table, launch checks,
// fence and launch queues, in-order release and the front-end registers.
// Every ALLOC and LAUNCH seen on ctl_req in cycle c is answered on ctl_rsp in
// cycle c+5. Both units deliver their result in c+3, and the answer is merged
// per port then and driven from the output register two edges later.

module trm_control #(
    parameter int RECORDS_PER_BANK = 80
) (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,
    input  logic         ports_open,
    input  logic [3:0]   ctl_req_valid,
    input  logic [11:0]  ctl_req_opcode,
    input  logic [127:0] ctl_req_operand,
    input  logic [23:0]  ctl_req_tag,
    input  logic [3:0]   ctl_next_alloc,
    input  logic [23:0]  ctl_next_tag,
    input  logic [255:0] ctl_req_grant,
    input  logic [3:0]   ctl_write_valid,
    input  logic [11:0]  ctl_write_bank,
    input  logic [3:0]   ctl_retire_range_error,
    output logic [3:0]   ctl_rsp_valid,
    output logic [7:0]   ctl_rsp_status,
    output logic [23:0]  ctl_rsp_tag,
    output logic [255:0] ctl_rsp_data,
    output logic         inc_valid,
    output logic [9:0]   inc_record,
    output logic [15:0]  inc_count,
    input  logic [31:0]  bank_write_done,
    input  logic [7:0]   bank_inc_done,
    input  logic [55:0]  bank_inc_done_slot,
    input  logic [7:0]   bank_done_valid,
    input  logic [55:0]  bank_done_slot,
    input  logic [7:0]   bank_retire_error,
    output logic         frontend_out_valid,
    input  logic         frontend_out_ready,
    output logic [63:0]  frontend_out_data,
    input  logic         frontend_in_valid,
    output logic         frontend_in_ready,
    input  logic [63:0]  frontend_in_data
);

    localparam int RECORDS = 8 * RECORDS_PER_BANK;
    localparam logic [2:0] OP_ALLOC = 3'd2;
    localparam logic [2:0] OP_LAUNCH = 3'd3;
    localparam logic [1:0] STATUS_OK = 2'd0;
    localparam logic [1:0] STATUS_RETRY = 2'd1;
    localparam logic [1:0] STATUS_ERROR = 2'd2;

    // Allocator
    logic         alloc_enable;
    logic [9:0]   record_limit;
    logic         clear_reservation;
    logic         release_valid;
    logic [10:0]  release_size;
    logic [9:0]   release_record;
    logic         table_claim;
    logic         table_write_valid;
    logic [9:0]   table_write_record;
    logic [31:0]  table_write_entry;
    logic         alloc_result_valid;
    logic [1:0]   alloc_result_port;
    logic [1:0]   alloc_result_status;
    logic [42:0]  alloc_result_grant;
    logic [13:0]  head_line;
    logic [10:0]  head_record;
    logic [13:0]  tail_line;
    logic [10:0]  tail_record;
    logic [13:0]  free_lines;
    logic [9:0]   record_count;
    logic         reservation_held;
    logic [1:0]   reservation_port;
    logic [5:0]   reservation_tag;
    logic [10:0]  reservation_size;

    trm_allocator #(
        .RECORDS_PER_BANK(RECORDS_PER_BANK)
    ) u_allocator (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .ctl_req_valid(ctl_req_valid),
        .ctl_req_opcode(ctl_req_opcode),
        .ctl_req_operand(ctl_req_operand),
        .ctl_req_tag(ctl_req_tag),
        .ctl_next_alloc(ctl_next_alloc),
        .ctl_next_tag(ctl_next_tag),
        .alloc_enable(alloc_enable),
        .record_limit(record_limit),
        .clear_reservation(clear_reservation),
        .release_valid(release_valid),
        .release_size(release_size),
        .table_claim(table_claim),
        .table_write_valid(table_write_valid),
        .table_write_record(table_write_record),
        .table_write_entry(table_write_entry),
        .result_valid(alloc_result_valid),
        .result_port(alloc_result_port),
        .result_status(alloc_result_status),
        .result_grant(alloc_result_grant),
        .head_line(head_line),
        .head_record(head_record),
        .tail_line(tail_line),
        .tail_record(tail_record),
        .free_lines(free_lines),
        .record_count(record_count),
        .reservation_held(reservation_held),
        .reservation_port(reservation_port),
        .reservation_tag(reservation_tag),
        .reservation_size(reservation_size)
    );

    // Record table
    logic        table_read_valid;
    logic [9:0]  table_read_record;
    logic        table_read_done;
    logic [31:0] table_read_entry;

    trm_record_table #(
        .RECORDS_PER_BANK(RECORDS_PER_BANK)
    ) u_record_table (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .write_valid(table_write_valid),
        .write_record(table_write_record),
        .write_entry(table_write_entry),
        .read_valid(table_read_valid),
        .read_record(table_read_record),
        .read_done(table_read_done),
        .read_entry(table_read_entry)
    );

    // Launched and done flags
    logic [RECORDS-1:0] launched;
    logic [RECORDS-1:0] done;
    logic [3:0]         launch_result_valid;
    logic [3:0]         launch_result_ok;
    logic [3:0]         launch_result_error;
    logic [39:0]        launch_result_record;
    logic               zero_done_valid;

    trm_record_flags #(
        .RECORDS_PER_BANK(RECORDS_PER_BANK)
    ) u_record_flags (
        .clk(clk),
        .rst(rst),
        .launch_valid(launch_result_ok),
        .launch_record(launch_result_record),
        .bank_done_valid(bank_done_valid),
        .bank_done_slot(bank_done_slot),
        .zero_done_valid(zero_done_valid),
        .zero_done_record(inc_record),
        .clear_valid(release_valid),
        .clear_record(release_record),
        .launched(launched),
        .done(done)
    );

    // In-order release
    trm_release #(
        .RECORDS_PER_BANK(RECORDS_PER_BANK)
    ) u_release (
        .clk(clk),
        .rst(rst),
        .launched(launched),
        .done(done),
        .head_record(head_record),
        .table_claim(table_claim),
        .read_done(table_read_done),
        .read_entry(table_read_entry),
        .read_valid(table_read_valid),
        .read_record(table_read_record),
        .release_valid(release_valid),
        .release_size(release_size),
        .release_record(release_record)
    );

    // Launch checks
    logic [7:0] queue_count;

    trm_launch_check #(
        .RECORDS_PER_BANK(RECORDS_PER_BANK)
    ) u_launch_check (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .ctl_req_valid(ctl_req_valid),
        .ctl_req_opcode(ctl_req_opcode),
        .ctl_req_operand(ctl_req_operand),
        .ctl_req_grant(ctl_req_grant),
        .launched(launched),
        .head_record(head_record),
        .tail_record(tail_record),
        .queue_count(queue_count),
        .result_valid(launch_result_valid),
        .result_ok(launch_result_ok),
        .result_error(launch_result_error),
        .result_record(launch_result_record)
    );

    // Fence, increment lane and descriptors
    logic        descriptor_valid;
    logic [63:0] descriptor_word;
    logic        descriptor_pop;

    trm_fence u_fence (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .ctl_req_valid(ctl_req_valid),
        .ctl_req_opcode(ctl_req_opcode),
        .ctl_req_operand(ctl_req_operand),
        .ctl_req_grant(ctl_req_grant),
        .ctl_write_valid(ctl_write_valid),
        .ctl_write_bank(ctl_write_bank),
        .bank_write_done(bank_write_done),
        .commit_valid(launch_result_ok),
        .commit_record(launch_result_record),
        .bank_inc_done(bank_inc_done),
        .bank_inc_done_slot(bank_inc_done_slot),
        .descriptor_pop(descriptor_pop),
        .queue_count(queue_count),
        .inc_valid(inc_valid),
        .inc_record(inc_record),
        .inc_count(inc_count),
        .zero_done_valid(zero_done_valid),
        .descriptor_valid(descriptor_valid),
        .descriptor_word(descriptor_word)
    );

    // Front-end registers
    trm_config #(
        .RECORDS_PER_BANK(RECORDS_PER_BANK)
    ) u_config (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .ports_open(ports_open),
        .frontend_in_valid(frontend_in_valid),
        .frontend_in_ready(frontend_in_ready),
        .frontend_in_data(frontend_in_data),
        .frontend_out_valid(frontend_out_valid),
        .frontend_out_ready(frontend_out_ready),
        .frontend_out_data(frontend_out_data),
        .descriptor_valid(descriptor_valid),
        .descriptor_word(descriptor_word),
        .descriptor_pop(descriptor_pop),
        .head_line(head_line),
        .head_record(head_record),
        .tail_line(tail_line),
        .tail_record(tail_record),
        .free_lines(free_lines),
        .record_count(record_count),
        .reservation_held(reservation_held),
        .reservation_port(reservation_port),
        .reservation_tag(reservation_tag),
        .reservation_size(reservation_size),
        .ctl_req_valid(ctl_req_valid),
        .ctl_req_opcode(ctl_req_opcode),
        .alloc_error(alloc_result_valid && alloc_result_status == STATUS_ERROR),
        .launch_error(launch_result_error),
        .bank_retire_error(bank_retire_error),
        .ctl_retire_range_error(ctl_retire_range_error),
        .alloc_enable(alloc_enable),
        .record_limit(record_limit),
        .clear_reservation(clear_reservation)
    );

    // Answer slots
    logic [3:0]  answer_request;
    logic [3:0]  answer_valid [3];
    logic [3:0]  answer_launch [3];
    logic [23:0] answer_tag [3];
    logic [2:0]  answer_clock;

    for (genvar port = 0; port < 4; port++) begin : g_answer
        assign answer_request[port] = ctl_req_valid[port]
                                   && (ctl_req_opcode[3*port +: 3] == OP_ALLOC || ctl_req_opcode[3*port +: 3] == OP_LAUNCH);
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            for (int stage = 0; stage < 3; stage++) begin
                answer_valid[stage] <= 4'd0;
            end
        end else begin
            answer_valid[0] <= answer_request;
            answer_valid[1] <= answer_valid[0];
            answer_valid[2] <= answer_valid[1];
        end
    end

    logic [3:0]  stage_launch [3];
    logic [23:0] stage_tag [3];
    logic [2:0]  stage_load;

    for (genvar port = 0; port < 4; port++) begin : g_answer_launch
        assign stage_launch[0][port] = ctl_req_opcode[3*port +: 3] == OP_LAUNCH;
    end

    assign stage_tag[0] = ctl_req_tag;
    assign stage_launch[1] = answer_launch[0];
    assign stage_tag[1] = answer_tag[0];
    assign stage_launch[2] = answer_launch[1];
    assign stage_tag[2] = answer_tag[1];
    assign stage_load = {|answer_valid[1], |answer_valid[0], |answer_request};

    for (genvar stage = 0; stage < 3; stage++) begin : g_answer_stage
        logic [3:0]  launch_bits;
        logic [23:0] tag_bits;

        trm_clock_gate u_answer_gate (
            .clk(clk),
            .enable(stage_load[stage] | rst),
            .test_enable(scan_en),
            .gated_clk(answer_clock[stage])
        );

        always_ff @(posedge answer_clock[stage]) begin
            launch_bits <= stage_launch[stage];
            tag_bits <= stage_tag[stage];
        end

        assign answer_launch[stage] = launch_bits;
        assign answer_tag[stage] = tag_bits;
    end

    // Merge of allocator and launch results
    logic [3:0]  merged_valid;
    logic [7:0]  merged_status;
    logic [3:0]  merged_grant;
    logic [3:0]  final_valid;
    logic [7:0]  final_status;
    logic [23:0] final_tag;
    logic [3:0]  final_grant;
    logic [42:0] final_grant_word;

    always_comb begin
        for (int port = 0; port < 4; port++) begin
            merged_valid[port] = answer_valid[2][port];
            if (answer_launch[2][port]) begin
                merged_status[2*port +: 2] = launch_result_error[port] ? STATUS_ERROR
                                           : (launch_result_ok[port] ? STATUS_OK : STATUS_RETRY);
                merged_grant[port] = 1'b0;
            end else if (alloc_result_valid && alloc_result_port == 2'(port)) begin
                merged_status[2*port +: 2] = alloc_result_status;
                merged_grant[port] = alloc_result_status == STATUS_OK;
            end else begin
                merged_status[2*port +: 2] = STATUS_RETRY;
                merged_grant[port] = 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            final_valid <= 4'd0;
            final_status <= 8'd0;
            final_grant <= 4'd0;
        end else begin
            final_valid <= merged_valid;
            final_status <= merged_status;
            final_grant <= merged_valid & merged_grant;
        end
    end

    always_ff @(posedge clk) begin
        final_tag <= answer_tag[2];
        final_grant_word <= alloc_result_grant;
    end

    // Answer register
    always_ff @(posedge clk) begin
        if (rst) begin
            ctl_rsp_valid <= 4'd0;
            ctl_rsp_status <= 8'd0;
            ctl_rsp_tag <= 24'd0;
            ctl_rsp_data <= 256'd0;
        end else begin
            ctl_rsp_valid <= final_valid;
            for (int port = 0; port < 4; port++) begin
                ctl_rsp_status[2*port +: 2] <= final_valid[port] ? final_status[2*port +: 2] : 2'd0;
                ctl_rsp_tag[6*port +: 6] <= final_valid[port] ? final_tag[6*port +: 6] : 6'd0;
                ctl_rsp_data[64*port +: 64] <= final_grant[port] ? 64'(final_grant_word) : 64'd0;
            end
        end
    end

    logic unused_launch;
    assign unused_launch = ^launch_result_valid;

endmodule
