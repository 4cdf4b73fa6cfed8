// Bank request intake. Every lane from the spine is registered at the pins.
// A write that names this bank waits in its port's four-entry queue and a
// retire in its port's two-entry queue, and the head picked by an arbiter is
// selected here, on the spine side, so that only one write crosses to the SRAMs.

module trm_bank_intake (
    input  logic               clk,
    input  logic               rst,
    input  logic               scan_en,
    input  logic [2:0]         bank_id,

    input  logic [3:0]         read_valid_in,
    input  logic [3:0][12:0]   read_line_in,
    input  logic [3:0][5:0]    read_tag_in,
    input  logic [3:0]         write_valid_in,
    input  logic [3:0]         write_retire_in,
    input  logic [3:0][12:0]   write_line_in,
    input  logic [3:0][127:0]  write_data_in,
    input  logic               inc_valid_in,
    input  logic [9:0]         inc_record_in,
    input  logic [15:0]        inc_count_in,

    output logic               read_hit,
    output logic [1:0]         read_port,
    output logic [9:0]         read_entry,
    output logic [5:0]         read_tag,

    output logic [3:0]         write_pending,
    input  logic [3:0]         write_select,
    input  logic [3:0]         write_pop,
    output logic [9:0]         write_entry,
    output logic [127:0]       write_data,

    output logic [3:0]         retire_pending,
    input  logic [3:0]         retire_pop,
    output logic [6:0]         retire_slot,

    output logic               inc_hit,
    output logic [6:0]         inc_slot,
    output logic [15:0]        inc_count
);

    // Read lane input registers
    logic [3:0]       read_valid;
    logic [3:0][12:0] read_line;
    logic [3:0][5:0]  read_lane_tag;

    for (genvar port = 0; port < 4; port++) begin : g_read_lane
        logic read_gated_clk;

        trm_clock_gate u_gate (
            .clk(clk),
            .enable(read_valid_in[port] | rst),
            .test_enable(scan_en),
            .gated_clk(read_gated_clk)
        );

        logic [12:0] line_held;
        logic [5:0]  tag_held;

        always_ff @(posedge read_gated_clk) begin
            line_held <= read_line_in[port];
            tag_held <= read_tag_in[port];
        end

        assign read_line[port] = line_held;
        assign read_lane_tag[port] = tag_held;
    end

    always_ff @(posedge clk) begin
        if (rst)
            read_valid <= 4'd0;
        else
            read_valid <= read_valid_in;
    end

    // Read lane for this bank, at most one a cycle
    logic [3:0] read_match;

    always_comb begin
        read_entry = 10'd0;
        read_tag = 6'd0;
        for (int port = 0; port < 4; port++) begin
            read_match[port] = read_valid[port] && (read_line[port][2:0] == bank_id);
            read_entry = read_entry | ({10{read_match[port]}} & read_line[port][12:3]);
            read_tag = read_tag | ({6{read_match[port]}} & read_lane_tag[port]);
        end
    end

    assign read_hit = |read_match;
    assign read_port = {read_match[3] | read_match[2], read_match[3] | read_match[1]};

    // Write lane input registers
    logic [3:0]        write_valid;
    logic [3:0]        write_retire;
    logic [3:0][12:0]  write_line;
    logic [3:0][127:0] write_lane_data;

    for (genvar port = 0; port < 4; port++) begin : g_write_lane
        logic write_gated_clk;

        trm_clock_gate u_gate (
            .clk(clk),
            .enable(write_valid_in[port] | rst),
            .test_enable(scan_en),
            .gated_clk(write_gated_clk)
        );

        logic         retire_held;
        logic [12:0]  line_held;
        logic [127:0] data_held;

        always_ff @(posedge write_gated_clk) begin
            retire_held <= write_retire_in[port];
            line_held <= write_line_in[port];
            data_held <= write_data_in[port];
        end

        assign write_retire[port] = retire_held;
        assign write_line[port] = line_held;
        assign write_lane_data[port] = data_held;
    end

    always_ff @(posedge clk) begin
        if (rst)
            write_valid <= 4'd0;
        else
            write_valid <= write_valid_in;
    end

    // Write queues, four entries a port
    logic [3:0][9:0]   write_head_entry;
    logic [3:0][127:0] write_head_data;

    for (genvar port = 0; port < 4; port++) begin : g_write_queue
        logic             push;
        logic [1:0]       tail;
        logic [1:0]       head;
        logic [2:0]       count;
        logic [2:0]       count_next;
        logic             pending;
        logic [3:0][9:0]  entry_line;
        logic [3:0][127:0] entry_data;

        assign push = write_valid[port] && !write_retire[port] && (write_line[port][2:0] == bank_id);

        always_comb begin
            count_next = count;
            if (push && !write_pop[port])
                count_next = count + 3'd1;
            else if (!push && write_pop[port])
                count_next = count - 3'd1;
        end

        // The pending flag is kept in its own register, so the arbiter and the
        // 128-bit write select behind it do not wait for the count compare.
        always_ff @(posedge clk) begin
            if (rst) begin
                tail <= 2'd0;
                head <= 2'd0;
                count <= 3'd0;
                pending <= 1'b0;
            end else begin
                if (push)
                    tail <= tail + 2'd1;
                if (write_pop[port])
                    head <= head + 2'd1;
                count <= count_next;
                pending <= count_next != 3'd0;
            end
        end

        for (genvar slot = 0; slot < 4; slot++) begin : g_entry
            logic entry_gated_clk;

            trm_clock_gate u_gate (
                .clk(clk),
                .enable((push && tail == slot) | rst),
                .test_enable(scan_en),
                .gated_clk(entry_gated_clk)
            );

            logic [9:0]   line_held;
            logic [127:0] data_held;

            always_ff @(posedge entry_gated_clk) begin
                line_held <= write_line[port][12:3];
                data_held <= write_lane_data[port];
            end

            assign entry_line[slot] = line_held;
            assign entry_data[slot] = data_held;
        end

        assign write_pending[port] = pending;
        assign write_head_entry[port] = entry_line[head];
        assign write_head_data[port] = entry_data[head];
    end

    // Selected write, one-hot select from the slot arbiter
    always_comb begin
        write_entry = 10'd0;
        write_data = 128'd0;
        for (int port = 0; port < 4; port++) begin
            write_entry = write_entry | ({10{write_select[port]}} & write_head_entry[port]);
            write_data = write_data | ({128{write_select[port]}} & write_head_data[port]);
        end
    end

    // Retire queues, two entries a port
    logic [3:0][6:0] retire_head_slot;

    for (genvar port = 0; port < 4; port++) begin : g_retire_queue
        logic            push;
        logic            tail;
        logic            head;
        logic [1:0]      count;
        logic [1:0][6:0] entry_slot;

        assign push = write_valid[port] && write_retire[port] && (write_line[port][2:0] == bank_id);

        always_ff @(posedge clk) begin
            if (rst) begin
                tail <= 1'b0;
                head <= 1'b0;
                count <= 2'd0;
            end else begin
                if (push)
                    tail <= ~tail;
                if (retire_pop[port])
                    head <= ~head;
                if (push && !retire_pop[port])
                    count <= count + 2'd1;
                else if (!push && retire_pop[port])
                    count <= count - 2'd1;
            end
        end

        always_ff @(posedge clk) begin
            if (push)
                entry_slot[tail] <= write_line[port][9:3];
        end

        assign retire_pending[port] = count != 2'd0;
        assign retire_head_slot[port] = entry_slot[head];
    end

    always_comb begin
        retire_slot = 7'd0;
        for (int port = 0; port < 4; port++) begin
            retire_slot = retire_slot | ({7{retire_pop[port]}} & retire_head_slot[port]);
        end
    end

    // Increment lane
    logic        inc_valid;
    logic [9:0]  inc_record;
    logic [15:0] inc_lane_count;
    logic        inc_gated_clk;

    trm_clock_gate u_inc_gate (
        .clk(clk),
        .enable(inc_valid_in | rst),
        .test_enable(scan_en),
        .gated_clk(inc_gated_clk)
    );

    always_ff @(posedge inc_gated_clk) begin
        inc_record <= inc_record_in;
        inc_lane_count <= inc_count_in;
    end

    always_ff @(posedge clk) begin
        if (rst)
            inc_valid <= 1'b0;
        else
            inc_valid <= inc_valid_in;
    end

    assign inc_hit = inc_valid && (inc_record[2:0] == bank_id);
    assign inc_slot = inc_record[9:3];
    assign inc_count = inc_lane_count;

endmodule
