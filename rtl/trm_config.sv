// Front-end link: register accesses in, replies and launch descriptors out

module trm_config #(
    parameter int RECORDS_PER_BANK = 80
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,
    input  logic        ports_open,
    input  logic        frontend_in_valid,
    output logic        frontend_in_ready,
    input  logic [63:0] frontend_in_data,
    output logic        frontend_out_valid,
    input  logic        frontend_out_ready,
    output logic [63:0] frontend_out_data,
    input  logic        descriptor_valid,
    input  logic [63:0] descriptor_word,
    output logic        descriptor_pop,
    input  logic [13:0] head_line,
    input  logic [10:0] head_record,
    input  logic [13:0] tail_line,
    input  logic [10:0] tail_record,
    input  logic [13:0] free_lines,
    input  logic [9:0]  record_count,
    input  logic        reservation_held,
    input  logic [1:0]  reservation_port,
    input  logic [5:0]  reservation_tag,
    input  logic [10:0] reservation_size,
    input  logic [3:0]  ctl_req_valid,
    input  logic [11:0] ctl_req_opcode,
    input  logic        alloc_error,
    input  logic [3:0]  launch_error,
    input  logic [7:0]  bank_retire_error,
    input  logic [3:0]  ctl_retire_range_error,
    output logic        alloc_enable,
    output logic [9:0]  record_limit,
    output logic        clear_reservation
);

    localparam int RECORDS = 8 * RECORDS_PER_BANK;
    localparam int REPLY_DEPTH = 4;

    // Input word
    logic        accept;
    logic        input_valid;
    logic [1:0]  input_kind;
    logic [7:0]  input_address;
    logic [31:0] input_value;
    logic        input_clock;

    assign accept = frontend_in_valid & frontend_in_ready;

    trm_clock_gate u_input_gate (
        .clk(clk),
        .enable(accept | rst),
        .test_enable(scan_en),
        .gated_clk(input_clock)
    );

    always_ff @(posedge input_clock) begin
        input_kind <= frontend_in_data[63:62];
        input_address <= frontend_in_data[55:48];
        input_value <= frontend_in_data[31:0];
    end

    // Register writes
    logic       write_access;
    logic       read_access;
    logic       control_write;
    logic       limit_write;
    logic       clear_errors;
    logic [9:0] record_limit_value;

    assign write_access = input_valid && input_kind == 2'd0;
    assign read_access = input_valid && input_kind == 2'd1;
    assign control_write = write_access && input_address == 8'h00;
    assign limit_write = write_access && input_address == 8'h01;
    assign clear_reservation = control_write & input_value[1];
    assign clear_errors = control_write & input_value[2];

    always_ff @(posedge clk) begin
        if (rst) begin
            input_valid <= 1'b0;
            alloc_enable <= 1'b1;
            record_limit_value <= 10'(RECORDS);
            record_limit <= 10'(RECORDS);
        end else begin
            input_valid <= accept;
            if (control_write) begin
                alloc_enable <= input_value[0];
            end
            if (limit_write) begin
                record_limit_value <= input_value[9:0];
                record_limit <= input_value[9:0] > 10'(RECORDS) ? 10'(RECORDS) : input_value[9:0];
            end
        end
    end

    // Error counters
    logic [3:0]  retire_increment;
    logic [2:0]  launch_increment;
    logic [2:0]  request_increment;
    logic [15:0] retire_errors;
    logic [15:0] launch_errors;
    logic [15:0] request_errors;
    logic [3:0]  reserved_code;

    for (genvar port = 0; port < 4; port++) begin : g_reserved
        assign reserved_code[port] = ctl_req_valid[port] && ctl_req_opcode[3*port+1 +: 2] == 2'b11;
    end

    logic [3:0] retire_events;
    logic [2:0] launch_events;
    logic [2:0] request_events;

    always_comb begin
        retire_events = 4'd0;
        launch_events = 3'd0;
        request_events = 3'(alloc_error);
        for (int bank = 0; bank < 8; bank++) begin
            retire_events = retire_events + 4'(bank_retire_error[bank]);
        end
        for (int port = 0; port < 4; port++) begin
            retire_events = retire_events + 4'(ctl_retire_range_error[port]);
            launch_events = launch_events + 3'(launch_error[port]);
            request_events = request_events + 3'(reserved_code[port]);
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            retire_increment <= 4'd0;
            launch_increment <= 3'd0;
            request_increment <= 3'd0;
        end else begin
            retire_increment <= retire_events;
            launch_increment <= launch_events;
            request_increment <= request_events;
        end
    end

    trm_error_counter #(.WIDTH(4)) u_retire_errors (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .clear(clear_errors),
        .increment(retire_increment),
        .count(retire_errors)
    );

    trm_error_counter #(.WIDTH(3)) u_launch_errors (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .clear(clear_errors),
        .increment(launch_increment),
        .count(launch_errors)
    );

    trm_error_counter #(.WIDTH(3)) u_request_errors (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .clear(clear_errors),
        .increment(request_increment),
        .count(request_errors)
    );

    // Register reads
    logic [13:0] used_lines;
    logic [31:0] read_value;

    assign used_lines = 14'd8192 - free_lines;

    always_comb begin
        case (input_address)
            8'h00: read_value = {31'd0, alloc_enable};
            8'h01: read_value = {22'd0, record_limit_value};
            8'h02: read_value = {reservation_held, 5'd0, record_count, 2'd0, used_lines};
            8'h03: read_value = {5'd0, head_record, 2'd0, head_line};
            8'h04: read_value = {5'd0, tail_record, 2'd0, tail_line};
            8'h05: read_value = {reservation_held, 5'd0, reservation_port, 2'd0, reservation_tag, 5'd0, reservation_size};
            8'h06: read_value = {16'd0, retire_errors};
            8'h07: read_value = {16'd0, launch_errors};
            8'h08: read_value = {16'd0, request_errors};
            8'h09: read_value = 32'(RECORDS);
            default: read_value = 32'd0;
        endcase
    end

    // Reply queue
    logic [39:0] reply_entry [REPLY_DEPTH];
    logic [1:0]  reply_write;
    logic [1:0]  reply_read;
    logic [2:0]  reply_count;
    logic        reply_available;
    logic        reply_pop;
    logic [3:0]  reply_clock;

    for (genvar entry = 0; entry < REPLY_DEPTH; entry++) begin : g_reply
        trm_clock_gate u_reply_gate (
            .clk(clk),
            .enable((read_access && reply_write == 2'(entry)) | rst),
            .test_enable(scan_en),
            .gated_clk(reply_clock[entry])
        );

        logic [39:0] stored;

        always_ff @(posedge reply_clock[entry]) begin
            stored <= {input_address, read_value};
        end

        assign reply_entry[entry] = stored;
    end

    assign reply_available = reply_count != 3'd0;

    // Ready is registered, so it leaves room for the word in the input
    // register and for one more accepted in the next cycle.
    always_ff @(posedge clk) begin
        if (rst) begin
            reply_write <= 2'd0;
            reply_read <= 2'd0;
            reply_count <= 3'd0;
            frontend_in_ready <= 1'b0;
        end else begin
            if (read_access) begin
                reply_write <= reply_write + 2'd1;
            end
            if (reply_pop) begin
                reply_read <= reply_read + 2'd1;
            end
            reply_count <= reply_count + 3'(read_access) - 3'(reply_pop);
            frontend_in_ready <= ports_open && reply_count + 3'(read_access) + 3'(accept) < 3'(REPLY_DEPTH);
        end
    end

    // Output word
    // A reply and a descriptor that wait together take turns, so that a
    // front end reading a register every cycle still lets descriptors out.
    logic [39:0] reply_head;
    logic        load;
    logic        descriptor_first;
    logic        send_descriptor;
    logic        output_clock;

    assign reply_head = reply_entry[reply_read];
    assign load = ~frontend_out_valid | frontend_out_ready;
    assign send_descriptor = descriptor_valid & (~reply_available | descriptor_first);
    assign reply_pop = load & reply_available & ~send_descriptor;
    assign descriptor_pop = load & send_descriptor;

    always_ff @(posedge clk) begin
        if (rst) begin
            frontend_out_valid <= 1'b0;
            descriptor_first <= 1'b0;
        end else if (load) begin
            frontend_out_valid <= reply_available | descriptor_valid;
            if (reply_available | descriptor_valid) begin
                descriptor_first <= reply_pop;
            end
        end
    end

    trm_clock_gate u_output_gate (
        .clk(clk),
        .enable((load & (reply_available | descriptor_valid)) | rst),
        .test_enable(scan_en),
        .gated_clk(output_clock)
    );

    always_ff @(posedge output_clock) begin
        frontend_out_data <= send_descriptor ? descriptor_word : {2'b10, 6'd0, reply_head[39:32], 16'd0, reply_head[31:0]};
    end

    logic unused_input;
    assign unused_input = ^{input_value[31:10], frontend_in_data[61:56], frontend_in_data[47:32],
                            ctl_req_opcode[9], ctl_req_opcode[6], ctl_req_opcode[3], ctl_req_opcode[0]};

endmodule
