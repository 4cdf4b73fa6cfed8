// Rhodonite-TRM task-payload ring manager. The south end holds the four port
// fronts, read dispatch, credits, the port output registers and the control
// unit. Requests reach the eight bank partitions through the south and mid
// request stations, and their returns come back through the matching return
// stations to the port output registers, eight cycles after acceptance.

module rhodonite_trm (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         cluster0_req_valid,
    output logic         cluster0_req_ready,
    input  logic [2:0]   cluster0_req_opcode,
    input  logic [31:0]  cluster0_req_operand,
    input  logic [5:0]   cluster0_req_tag,
    input  logic [127:0] cluster0_req_data,
    output logic         cluster0_rsp_valid,
    output logic [1:0]   cluster0_rsp_status,
    output logic [5:0]   cluster0_rsp_tag,
    output logic [127:0] cluster0_rsp_data,

    input  logic         cluster1_req_valid,
    output logic         cluster1_req_ready,
    input  logic [2:0]   cluster1_req_opcode,
    input  logic [31:0]  cluster1_req_operand,
    input  logic [5:0]   cluster1_req_tag,
    input  logic [127:0] cluster1_req_data,
    output logic         cluster1_rsp_valid,
    output logic [1:0]   cluster1_rsp_status,
    output logic [5:0]   cluster1_rsp_tag,
    output logic [127:0] cluster1_rsp_data,

    input  logic         cluster2_req_valid,
    output logic         cluster2_req_ready,
    input  logic [2:0]   cluster2_req_opcode,
    input  logic [31:0]  cluster2_req_operand,
    input  logic [5:0]   cluster2_req_tag,
    input  logic [127:0] cluster2_req_data,
    output logic         cluster2_rsp_valid,
    output logic [1:0]   cluster2_rsp_status,
    output logic [5:0]   cluster2_rsp_tag,
    output logic [127:0] cluster2_rsp_data,

    input  logic         cluster3_req_valid,
    output logic         cluster3_req_ready,
    input  logic [2:0]   cluster3_req_opcode,
    input  logic [31:0]  cluster3_req_operand,
    input  logic [5:0]   cluster3_req_tag,
    input  logic [127:0] cluster3_req_data,
    output logic         cluster3_rsp_valid,
    output logic [1:0]   cluster3_rsp_status,
    output logic [5:0]   cluster3_rsp_tag,
    output logic [127:0] cluster3_rsp_data,

    output logic         frontend_out_valid,
    input  logic         frontend_out_ready,
    output logic [63:0]  frontend_out_data,
    input  logic         frontend_in_valid,
    output logic         frontend_in_ready,
    input  logic [63:0]  frontend_in_data,

    input  logic         scan_en,
    input  logic         scan_mode,
    // verilator lint_off UNUSEDSIGNAL
    // The top's own chains (16 to 19) are stitched after placement, so their inputs have no load in RTL.
    input  logic [19:0]  scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output logic [19:0]  scan_out
);

    // Reset synchronizer and release
    logic rst_sync;
    logic rst;
    logic ports_open;

    trm_reset_sync u_reset_sync (
        .clk(clk),
        .rst_n(rst_n),
        .scan_mode(scan_mode),
        .rst_sync(rst_sync)
    );

    trm_reset_tree u_reset_tree (
        .clk(clk),
        .rst_sync(rst_sync),
        .rst(rst),
        .ports_open(ports_open)
    );

    // Port fronts
    logic [3:0]            head_read;
    logic [3:0][7:0]       head_bank;
    logic [3:0]            read_grant;
    logic [3:0][7:0]       write_full;
    logic [3:0][7:0]       write_pending;
    logic [3:0][7:0]       retire_full;
    logic [3:0]            read_valid;
    logic [3:0][12:0]      read_line;
    logic [3:0][5:0]       read_tag;
    logic [3:0]            write_load;
    logic [3:0]            write_valid;
    logic [3:0]            write_retire;
    logic [3:0][12:0]      write_line;
    logic [3:0][127:0]     write_data;
    logic [3:0]            write_issue;
    logic [3:0]            retire_issue;
    logic [3:0]            ctl_req_valid;
    logic [3:0][2:0]       ctl_req_opcode;
    logic [3:0][31:0]      ctl_req_operand;
    logic [3:0][5:0]       ctl_req_tag;
    logic [3:0]            ctl_next_alloc;
    logic [3:0][5:0]       ctl_next_tag;
    logic [3:0][63:0]      ctl_req_grant;
    logic [3:0]            ctl_write_valid;
    logic [3:0][2:0]       ctl_write_bank;
    logic [3:0]            ctl_retire_range_error;

    trm_port_front u_port0 (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .ports_open(ports_open),
        .req_valid(cluster0_req_valid),
        .req_ready(cluster0_req_ready),
        .req_opcode(cluster0_req_opcode),
        .req_operand(cluster0_req_operand),
        .req_tag(cluster0_req_tag),
        .req_data(cluster0_req_data),
        .head_read(head_read[0]),
        .head_bank(head_bank[0]),
        .read_grant(read_grant[0]),
        .write_full(write_full[0]),
        .retire_full(retire_full[0]),
        .read_valid(read_valid[0]),
        .read_line(read_line[0]),
        .read_tag(read_tag[0]),
        .write_load(write_load[0]),
        .write_valid(write_valid[0]),
        .write_retire(write_retire[0]),
        .write_line(write_line[0]),
        .write_data(write_data[0]),
        .write_issue(write_issue[0]),
        .retire_issue(retire_issue[0]),
        .ctl_req_valid(ctl_req_valid[0]),
        .ctl_req_opcode(ctl_req_opcode[0]),
        .ctl_req_operand(ctl_req_operand[0]),
        .ctl_req_tag(ctl_req_tag[0]),
        .ctl_next_alloc(ctl_next_alloc[0]),
        .ctl_next_tag(ctl_next_tag[0]),
        .ctl_req_grant(ctl_req_grant[0]),
        .ctl_write_valid(ctl_write_valid[0]),
        .ctl_write_bank(ctl_write_bank[0]),
        .ctl_retire_range_error(ctl_retire_range_error[0])
    );

    trm_port_front u_port1 (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .ports_open(ports_open),
        .req_valid(cluster1_req_valid),
        .req_ready(cluster1_req_ready),
        .req_opcode(cluster1_req_opcode),
        .req_operand(cluster1_req_operand),
        .req_tag(cluster1_req_tag),
        .req_data(cluster1_req_data),
        .head_read(head_read[1]),
        .head_bank(head_bank[1]),
        .read_grant(read_grant[1]),
        .write_full(write_full[1]),
        .retire_full(retire_full[1]),
        .read_valid(read_valid[1]),
        .read_line(read_line[1]),
        .read_tag(read_tag[1]),
        .write_load(write_load[1]),
        .write_valid(write_valid[1]),
        .write_retire(write_retire[1]),
        .write_line(write_line[1]),
        .write_data(write_data[1]),
        .write_issue(write_issue[1]),
        .retire_issue(retire_issue[1]),
        .ctl_req_valid(ctl_req_valid[1]),
        .ctl_req_opcode(ctl_req_opcode[1]),
        .ctl_req_operand(ctl_req_operand[1]),
        .ctl_req_tag(ctl_req_tag[1]),
        .ctl_next_alloc(ctl_next_alloc[1]),
        .ctl_next_tag(ctl_next_tag[1]),
        .ctl_req_grant(ctl_req_grant[1]),
        .ctl_write_valid(ctl_write_valid[1]),
        .ctl_write_bank(ctl_write_bank[1]),
        .ctl_retire_range_error(ctl_retire_range_error[1])
    );

    trm_port_front u_port2 (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .ports_open(ports_open),
        .req_valid(cluster2_req_valid),
        .req_ready(cluster2_req_ready),
        .req_opcode(cluster2_req_opcode),
        .req_operand(cluster2_req_operand),
        .req_tag(cluster2_req_tag),
        .req_data(cluster2_req_data),
        .head_read(head_read[2]),
        .head_bank(head_bank[2]),
        .read_grant(read_grant[2]),
        .write_full(write_full[2]),
        .retire_full(retire_full[2]),
        .read_valid(read_valid[2]),
        .read_line(read_line[2]),
        .read_tag(read_tag[2]),
        .write_load(write_load[2]),
        .write_valid(write_valid[2]),
        .write_retire(write_retire[2]),
        .write_line(write_line[2]),
        .write_data(write_data[2]),
        .write_issue(write_issue[2]),
        .retire_issue(retire_issue[2]),
        .ctl_req_valid(ctl_req_valid[2]),
        .ctl_req_opcode(ctl_req_opcode[2]),
        .ctl_req_operand(ctl_req_operand[2]),
        .ctl_req_tag(ctl_req_tag[2]),
        .ctl_next_alloc(ctl_next_alloc[2]),
        .ctl_next_tag(ctl_next_tag[2]),
        .ctl_req_grant(ctl_req_grant[2]),
        .ctl_write_valid(ctl_write_valid[2]),
        .ctl_write_bank(ctl_write_bank[2]),
        .ctl_retire_range_error(ctl_retire_range_error[2])
    );

    trm_port_front u_port3 (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .ports_open(ports_open),
        .req_valid(cluster3_req_valid),
        .req_ready(cluster3_req_ready),
        .req_opcode(cluster3_req_opcode),
        .req_operand(cluster3_req_operand),
        .req_tag(cluster3_req_tag),
        .req_data(cluster3_req_data),
        .head_read(head_read[3]),
        .head_bank(head_bank[3]),
        .read_grant(read_grant[3]),
        .write_full(write_full[3]),
        .retire_full(retire_full[3]),
        .read_valid(read_valid[3]),
        .read_line(read_line[3]),
        .read_tag(read_tag[3]),
        .write_load(write_load[3]),
        .write_valid(write_valid[3]),
        .write_retire(write_retire[3]),
        .write_line(write_line[3]),
        .write_data(write_data[3]),
        .write_issue(write_issue[3]),
        .retire_issue(retire_issue[3]),
        .ctl_req_valid(ctl_req_valid[3]),
        .ctl_req_opcode(ctl_req_opcode[3]),
        .ctl_req_operand(ctl_req_operand[3]),
        .ctl_req_tag(ctl_req_tag[3]),
        .ctl_next_alloc(ctl_next_alloc[3]),
        .ctl_next_tag(ctl_next_tag[3]),
        .ctl_req_grant(ctl_req_grant[3]),
        .ctl_write_valid(ctl_write_valid[3]),
        .ctl_write_bank(ctl_write_bank[3]),
        .ctl_retire_range_error(ctl_retire_range_error[3])
    );


    // Dispatch and credits
    logic [7:0][3:0] bank_write_done;
    logic [7:0][3:0] bank_retire_credit;

    trm_read_dispatch u_read_dispatch (
        .clk(clk),
        .rst(rst),
        .head_read(head_read),
        .head_bank(head_bank),
        .write_pending(write_pending),
        .read_grant(read_grant)
    );

    trm_credits u_credits (
        .clk(clk),
        .rst(rst),
        .write_issue(write_issue),
        .retire_issue(retire_issue),
        .issue_bank(head_bank),
        .write_done(bank_write_done),
        .retire_credit(bank_retire_credit),
        .write_full(write_full),
        .write_pending(write_pending),
        .retire_full(retire_full)
    );

    // Request stations, the mid one fed by the south one for write and increment lanes
    logic              rst_south;
    logic              rst_mid;
    logic              inc_valid;
    logic [9:0]        inc_record;
    logic [15:0]       inc_count;

    logic [3:0]        south_read_valid;
    logic [3:0][12:0]  south_read_line;
    logic [3:0][5:0]   south_read_tag;
    logic [3:0]        south_write_valid;
    logic [3:0]        south_write_retire;
    logic [3:0][12:0]  south_write_line;
    logic [3:0][127:0] south_write_data;
    logic              south_inc_valid;
    logic [9:0]        south_inc_record;
    logic [15:0]       south_inc_count;

    logic [3:0]        mid_read_valid;
    logic [3:0][12:0]  mid_read_line;
    logic [3:0][5:0]   mid_read_tag;
    logic [3:0]        mid_write_valid;
    logic [3:0]        mid_write_retire;
    logic [3:0][12:0]  mid_write_line;
    logic [3:0][127:0] mid_write_data;
    logic              mid_inc_valid;
    logic [9:0]        mid_inc_record;
    logic [15:0]       mid_inc_count;

    trm_request_station #(
        .UPPER_HALF(1'b0)
    ) u_south_request_station (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .rst_out(rst_south),
        .read_load(head_read),
        .read_valid_in(read_valid),
        .read_line_in(read_line),
        .read_tag_in(read_tag),
        .read_valid(south_read_valid),
        .read_line(south_read_line),
        .read_tag(south_read_tag),
        .write_load(write_load),
        .write_valid_in(write_valid),
        .write_retire_in(write_retire),
        .write_line_in(write_line),
        .write_data_in(write_data),
        .write_valid(south_write_valid),
        .write_retire(south_write_retire),
        .write_line(south_write_line),
        .write_data(south_write_data),
        .inc_valid_in(inc_valid),
        .inc_record_in(inc_record),
        .inc_count_in(inc_count),
        .inc_valid(south_inc_valid),
        .inc_record(south_inc_record),
        .inc_count(south_inc_count)
    );

    trm_request_station #(
        .UPPER_HALF(1'b1)
    ) u_mid_request_station (
        .clk(clk),
        .rst(rst_south),
        .scan_en(scan_en),
        .rst_out(rst_mid),
        .read_load(head_read),
        .read_valid_in(read_valid),
        .read_line_in(read_line),
        .read_tag_in(read_tag),
        .read_valid(mid_read_valid),
        .read_line(mid_read_line),
        .read_tag(mid_read_tag),
        .write_load(south_write_valid),
        .write_valid_in(south_write_valid),
        .write_retire_in(south_write_retire),
        .write_line_in(south_write_line),
        .write_data_in(south_write_data),
        .write_valid(mid_write_valid),
        .write_retire(mid_write_retire),
        .write_line(mid_write_line),
        .write_data(mid_write_data),
        .inc_valid_in(south_inc_valid),
        .inc_record_in(south_inc_record),
        .inc_count_in(south_inc_count),
        .inc_valid(mid_inc_valid),
        .inc_record(mid_inc_record),
        .inc_count(mid_inc_count)
    );

    // Bank partitions, pairs 1 and 2 on the south station and pairs 3 and 4 on the mid station
    logic [7:0]        ret_valid;
    logic [7:0][1:0]   ret_port;
    logic [7:0][5:0]   ret_tag;
    logic [7:0][127:0] ret_data;
    logic [7:0][3:0]   partition_write_done;
    logic [7:0][3:0]   partition_retire_credit;
    logic [7:0]        partition_inc_done;
    logic [7:0][6:0]   partition_inc_done_slot;
    logic [7:0]        partition_done_valid;
    logic [7:0][6:0]   partition_done_slot;
    logic [7:0]        partition_retire_error;
    trm_bank u_bank0 (
        .clk(clk),
        .rst(rst_south),
        .bank_id(3'd0),
        .read0_valid(south_read_valid[0]),
        .read0_line(south_read_line[0]),
        .read0_tag(south_read_tag[0]),
        .read1_valid(south_read_valid[1]),
        .read1_line(south_read_line[1]),
        .read1_tag(south_read_tag[1]),
        .read2_valid(south_read_valid[2]),
        .read2_line(south_read_line[2]),
        .read2_tag(south_read_tag[2]),
        .read3_valid(south_read_valid[3]),
        .read3_line(south_read_line[3]),
        .read3_tag(south_read_tag[3]),
        .write0_valid(south_write_valid[0]),
        .write0_retire(south_write_retire[0]),
        .write0_line(south_write_line[0]),
        .write0_data(south_write_data[0]),
        .write1_valid(south_write_valid[1]),
        .write1_retire(south_write_retire[1]),
        .write1_line(south_write_line[1]),
        .write1_data(south_write_data[1]),
        .write2_valid(south_write_valid[2]),
        .write2_retire(south_write_retire[2]),
        .write2_line(south_write_line[2]),
        .write2_data(south_write_data[2]),
        .write3_valid(south_write_valid[3]),
        .write3_retire(south_write_retire[3]),
        .write3_line(south_write_line[3]),
        .write3_data(south_write_data[3]),
        .inc_valid(south_inc_valid),
        .inc_record(south_inc_record),
        .inc_count(south_inc_count),
        .ret_valid(ret_valid[0]),
        .ret_port(ret_port[0]),
        .ret_tag(ret_tag[0]),
        .ret_data(ret_data[0]),
        .write_done(partition_write_done[0]),
        .retire_credit(partition_retire_credit[0]),
        .inc_done(partition_inc_done[0]),
        .inc_done_slot(partition_inc_done_slot[0]),
        .done_valid(partition_done_valid[0]),
        .done_slot(partition_done_slot[0]),
        .retire_error(partition_retire_error[0]),
        .scan_en(scan_en),
        .scan_in(scan_in[1:0]),
        .scan_out(scan_out[1:0])
    );

    trm_bank u_bank1 (
        .clk(clk),
        .rst(rst_south),
        .bank_id(3'd1),
        .read0_valid(south_read_valid[0]),
        .read0_line(south_read_line[0]),
        .read0_tag(south_read_tag[0]),
        .read1_valid(south_read_valid[1]),
        .read1_line(south_read_line[1]),
        .read1_tag(south_read_tag[1]),
        .read2_valid(south_read_valid[2]),
        .read2_line(south_read_line[2]),
        .read2_tag(south_read_tag[2]),
        .read3_valid(south_read_valid[3]),
        .read3_line(south_read_line[3]),
        .read3_tag(south_read_tag[3]),
        .write0_valid(south_write_valid[0]),
        .write0_retire(south_write_retire[0]),
        .write0_line(south_write_line[0]),
        .write0_data(south_write_data[0]),
        .write1_valid(south_write_valid[1]),
        .write1_retire(south_write_retire[1]),
        .write1_line(south_write_line[1]),
        .write1_data(south_write_data[1]),
        .write2_valid(south_write_valid[2]),
        .write2_retire(south_write_retire[2]),
        .write2_line(south_write_line[2]),
        .write2_data(south_write_data[2]),
        .write3_valid(south_write_valid[3]),
        .write3_retire(south_write_retire[3]),
        .write3_line(south_write_line[3]),
        .write3_data(south_write_data[3]),
        .inc_valid(south_inc_valid),
        .inc_record(south_inc_record),
        .inc_count(south_inc_count),
        .ret_valid(ret_valid[1]),
        .ret_port(ret_port[1]),
        .ret_tag(ret_tag[1]),
        .ret_data(ret_data[1]),
        .write_done(partition_write_done[1]),
        .retire_credit(partition_retire_credit[1]),
        .inc_done(partition_inc_done[1]),
        .inc_done_slot(partition_inc_done_slot[1]),
        .done_valid(partition_done_valid[1]),
        .done_slot(partition_done_slot[1]),
        .retire_error(partition_retire_error[1]),
        .scan_en(scan_en),
        .scan_in(scan_in[3:2]),
        .scan_out(scan_out[3:2])
    );

    trm_bank u_bank2 (
        .clk(clk),
        .rst(rst_south),
        .bank_id(3'd2),
        .read0_valid(south_read_valid[0]),
        .read0_line(south_read_line[0]),
        .read0_tag(south_read_tag[0]),
        .read1_valid(south_read_valid[1]),
        .read1_line(south_read_line[1]),
        .read1_tag(south_read_tag[1]),
        .read2_valid(south_read_valid[2]),
        .read2_line(south_read_line[2]),
        .read2_tag(south_read_tag[2]),
        .read3_valid(south_read_valid[3]),
        .read3_line(south_read_line[3]),
        .read3_tag(south_read_tag[3]),
        .write0_valid(south_write_valid[0]),
        .write0_retire(south_write_retire[0]),
        .write0_line(south_write_line[0]),
        .write0_data(south_write_data[0]),
        .write1_valid(south_write_valid[1]),
        .write1_retire(south_write_retire[1]),
        .write1_line(south_write_line[1]),
        .write1_data(south_write_data[1]),
        .write2_valid(south_write_valid[2]),
        .write2_retire(south_write_retire[2]),
        .write2_line(south_write_line[2]),
        .write2_data(south_write_data[2]),
        .write3_valid(south_write_valid[3]),
        .write3_retire(south_write_retire[3]),
        .write3_line(south_write_line[3]),
        .write3_data(south_write_data[3]),
        .inc_valid(south_inc_valid),
        .inc_record(south_inc_record),
        .inc_count(south_inc_count),
        .ret_valid(ret_valid[2]),
        .ret_port(ret_port[2]),
        .ret_tag(ret_tag[2]),
        .ret_data(ret_data[2]),
        .write_done(partition_write_done[2]),
        .retire_credit(partition_retire_credit[2]),
        .inc_done(partition_inc_done[2]),
        .inc_done_slot(partition_inc_done_slot[2]),
        .done_valid(partition_done_valid[2]),
        .done_slot(partition_done_slot[2]),
        .retire_error(partition_retire_error[2]),
        .scan_en(scan_en),
        .scan_in(scan_in[5:4]),
        .scan_out(scan_out[5:4])
    );

    trm_bank u_bank3 (
        .clk(clk),
        .rst(rst_south),
        .bank_id(3'd3),
        .read0_valid(south_read_valid[0]),
        .read0_line(south_read_line[0]),
        .read0_tag(south_read_tag[0]),
        .read1_valid(south_read_valid[1]),
        .read1_line(south_read_line[1]),
        .read1_tag(south_read_tag[1]),
        .read2_valid(south_read_valid[2]),
        .read2_line(south_read_line[2]),
        .read2_tag(south_read_tag[2]),
        .read3_valid(south_read_valid[3]),
        .read3_line(south_read_line[3]),
        .read3_tag(south_read_tag[3]),
        .write0_valid(south_write_valid[0]),
        .write0_retire(south_write_retire[0]),
        .write0_line(south_write_line[0]),
        .write0_data(south_write_data[0]),
        .write1_valid(south_write_valid[1]),
        .write1_retire(south_write_retire[1]),
        .write1_line(south_write_line[1]),
        .write1_data(south_write_data[1]),
        .write2_valid(south_write_valid[2]),
        .write2_retire(south_write_retire[2]),
        .write2_line(south_write_line[2]),
        .write2_data(south_write_data[2]),
        .write3_valid(south_write_valid[3]),
        .write3_retire(south_write_retire[3]),
        .write3_line(south_write_line[3]),
        .write3_data(south_write_data[3]),
        .inc_valid(south_inc_valid),
        .inc_record(south_inc_record),
        .inc_count(south_inc_count),
        .ret_valid(ret_valid[3]),
        .ret_port(ret_port[3]),
        .ret_tag(ret_tag[3]),
        .ret_data(ret_data[3]),
        .write_done(partition_write_done[3]),
        .retire_credit(partition_retire_credit[3]),
        .inc_done(partition_inc_done[3]),
        .inc_done_slot(partition_inc_done_slot[3]),
        .done_valid(partition_done_valid[3]),
        .done_slot(partition_done_slot[3]),
        .retire_error(partition_retire_error[3]),
        .scan_en(scan_en),
        .scan_in(scan_in[7:6]),
        .scan_out(scan_out[7:6])
    );

    trm_bank u_bank4 (
        .clk(clk),
        .rst(rst_mid),
        .bank_id(3'd4),
        .read0_valid(mid_read_valid[0]),
        .read0_line(mid_read_line[0]),
        .read0_tag(mid_read_tag[0]),
        .read1_valid(mid_read_valid[1]),
        .read1_line(mid_read_line[1]),
        .read1_tag(mid_read_tag[1]),
        .read2_valid(mid_read_valid[2]),
        .read2_line(mid_read_line[2]),
        .read2_tag(mid_read_tag[2]),
        .read3_valid(mid_read_valid[3]),
        .read3_line(mid_read_line[3]),
        .read3_tag(mid_read_tag[3]),
        .write0_valid(mid_write_valid[0]),
        .write0_retire(mid_write_retire[0]),
        .write0_line(mid_write_line[0]),
        .write0_data(mid_write_data[0]),
        .write1_valid(mid_write_valid[1]),
        .write1_retire(mid_write_retire[1]),
        .write1_line(mid_write_line[1]),
        .write1_data(mid_write_data[1]),
        .write2_valid(mid_write_valid[2]),
        .write2_retire(mid_write_retire[2]),
        .write2_line(mid_write_line[2]),
        .write2_data(mid_write_data[2]),
        .write3_valid(mid_write_valid[3]),
        .write3_retire(mid_write_retire[3]),
        .write3_line(mid_write_line[3]),
        .write3_data(mid_write_data[3]),
        .inc_valid(mid_inc_valid),
        .inc_record(mid_inc_record),
        .inc_count(mid_inc_count),
        .ret_valid(ret_valid[4]),
        .ret_port(ret_port[4]),
        .ret_tag(ret_tag[4]),
        .ret_data(ret_data[4]),
        .write_done(partition_write_done[4]),
        .retire_credit(partition_retire_credit[4]),
        .inc_done(partition_inc_done[4]),
        .inc_done_slot(partition_inc_done_slot[4]),
        .done_valid(partition_done_valid[4]),
        .done_slot(partition_done_slot[4]),
        .retire_error(partition_retire_error[4]),
        .scan_en(scan_en),
        .scan_in(scan_in[9:8]),
        .scan_out(scan_out[9:8])
    );

    trm_bank u_bank5 (
        .clk(clk),
        .rst(rst_mid),
        .bank_id(3'd5),
        .read0_valid(mid_read_valid[0]),
        .read0_line(mid_read_line[0]),
        .read0_tag(mid_read_tag[0]),
        .read1_valid(mid_read_valid[1]),
        .read1_line(mid_read_line[1]),
        .read1_tag(mid_read_tag[1]),
        .read2_valid(mid_read_valid[2]),
        .read2_line(mid_read_line[2]),
        .read2_tag(mid_read_tag[2]),
        .read3_valid(mid_read_valid[3]),
        .read3_line(mid_read_line[3]),
        .read3_tag(mid_read_tag[3]),
        .write0_valid(mid_write_valid[0]),
        .write0_retire(mid_write_retire[0]),
        .write0_line(mid_write_line[0]),
        .write0_data(mid_write_data[0]),
        .write1_valid(mid_write_valid[1]),
        .write1_retire(mid_write_retire[1]),
        .write1_line(mid_write_line[1]),
        .write1_data(mid_write_data[1]),
        .write2_valid(mid_write_valid[2]),
        .write2_retire(mid_write_retire[2]),
        .write2_line(mid_write_line[2]),
        .write2_data(mid_write_data[2]),
        .write3_valid(mid_write_valid[3]),
        .write3_retire(mid_write_retire[3]),
        .write3_line(mid_write_line[3]),
        .write3_data(mid_write_data[3]),
        .inc_valid(mid_inc_valid),
        .inc_record(mid_inc_record),
        .inc_count(mid_inc_count),
        .ret_valid(ret_valid[5]),
        .ret_port(ret_port[5]),
        .ret_tag(ret_tag[5]),
        .ret_data(ret_data[5]),
        .write_done(partition_write_done[5]),
        .retire_credit(partition_retire_credit[5]),
        .inc_done(partition_inc_done[5]),
        .inc_done_slot(partition_inc_done_slot[5]),
        .done_valid(partition_done_valid[5]),
        .done_slot(partition_done_slot[5]),
        .retire_error(partition_retire_error[5]),
        .scan_en(scan_en),
        .scan_in(scan_in[11:10]),
        .scan_out(scan_out[11:10])
    );

    trm_bank u_bank6 (
        .clk(clk),
        .rst(rst_mid),
        .bank_id(3'd6),
        .read0_valid(mid_read_valid[0]),
        .read0_line(mid_read_line[0]),
        .read0_tag(mid_read_tag[0]),
        .read1_valid(mid_read_valid[1]),
        .read1_line(mid_read_line[1]),
        .read1_tag(mid_read_tag[1]),
        .read2_valid(mid_read_valid[2]),
        .read2_line(mid_read_line[2]),
        .read2_tag(mid_read_tag[2]),
        .read3_valid(mid_read_valid[3]),
        .read3_line(mid_read_line[3]),
        .read3_tag(mid_read_tag[3]),
        .write0_valid(mid_write_valid[0]),
        .write0_retire(mid_write_retire[0]),
        .write0_line(mid_write_line[0]),
        .write0_data(mid_write_data[0]),
        .write1_valid(mid_write_valid[1]),
        .write1_retire(mid_write_retire[1]),
        .write1_line(mid_write_line[1]),
        .write1_data(mid_write_data[1]),
        .write2_valid(mid_write_valid[2]),
        .write2_retire(mid_write_retire[2]),
        .write2_line(mid_write_line[2]),
        .write2_data(mid_write_data[2]),
        .write3_valid(mid_write_valid[3]),
        .write3_retire(mid_write_retire[3]),
        .write3_line(mid_write_line[3]),
        .write3_data(mid_write_data[3]),
        .inc_valid(mid_inc_valid),
        .inc_record(mid_inc_record),
        .inc_count(mid_inc_count),
        .ret_valid(ret_valid[6]),
        .ret_port(ret_port[6]),
        .ret_tag(ret_tag[6]),
        .ret_data(ret_data[6]),
        .write_done(partition_write_done[6]),
        .retire_credit(partition_retire_credit[6]),
        .inc_done(partition_inc_done[6]),
        .inc_done_slot(partition_inc_done_slot[6]),
        .done_valid(partition_done_valid[6]),
        .done_slot(partition_done_slot[6]),
        .retire_error(partition_retire_error[6]),
        .scan_en(scan_en),
        .scan_in(scan_in[13:12]),
        .scan_out(scan_out[13:12])
    );

    trm_bank u_bank7 (
        .clk(clk),
        .rst(rst_mid),
        .bank_id(3'd7),
        .read0_valid(mid_read_valid[0]),
        .read0_line(mid_read_line[0]),
        .read0_tag(mid_read_tag[0]),
        .read1_valid(mid_read_valid[1]),
        .read1_line(mid_read_line[1]),
        .read1_tag(mid_read_tag[1]),
        .read2_valid(mid_read_valid[2]),
        .read2_line(mid_read_line[2]),
        .read2_tag(mid_read_tag[2]),
        .read3_valid(mid_read_valid[3]),
        .read3_line(mid_read_line[3]),
        .read3_tag(mid_read_tag[3]),
        .write0_valid(mid_write_valid[0]),
        .write0_retire(mid_write_retire[0]),
        .write0_line(mid_write_line[0]),
        .write0_data(mid_write_data[0]),
        .write1_valid(mid_write_valid[1]),
        .write1_retire(mid_write_retire[1]),
        .write1_line(mid_write_line[1]),
        .write1_data(mid_write_data[1]),
        .write2_valid(mid_write_valid[2]),
        .write2_retire(mid_write_retire[2]),
        .write2_line(mid_write_line[2]),
        .write2_data(mid_write_data[2]),
        .write3_valid(mid_write_valid[3]),
        .write3_retire(mid_write_retire[3]),
        .write3_line(mid_write_line[3]),
        .write3_data(mid_write_data[3]),
        .inc_valid(mid_inc_valid),
        .inc_record(mid_inc_record),
        .inc_count(mid_inc_count),
        .ret_valid(ret_valid[7]),
        .ret_port(ret_port[7]),
        .ret_tag(ret_tag[7]),
        .ret_data(ret_data[7]),
        .write_done(partition_write_done[7]),
        .retire_credit(partition_retire_credit[7]),
        .inc_done(partition_inc_done[7]),
        .inc_done_slot(partition_inc_done_slot[7]),
        .done_valid(partition_done_valid[7]),
        .done_slot(partition_done_slot[7]),
        .retire_error(partition_retire_error[7]),
        .scan_en(scan_en),
        .scan_in(scan_in[15:14]),
        .scan_out(scan_out[15:14])
    );


    assign scan_out[19:16] = 4'b0000;

    // Return stations, pairs 1 and 2 in channel 1 and pairs 3 and 4 in channel 2
    logic [3:0]        near_lane_valid;
    logic [3:0][5:0]   near_lane_tag;
    logic [3:0][127:0] near_lane_data;
    logic [3:0]        mid_lane_valid;
    logic [3:0][5:0]   mid_lane_tag;
    logic [3:0][127:0] mid_lane_data;
    logic [7:0]        bank_inc_done;
    logic [7:0][6:0]   bank_inc_done_slot;
    logic [7:0]        bank_done_valid;
    logic [7:0][6:0]   bank_done_slot;
    logic [7:0]        bank_retire_error;

    trm_return_station u_near_return_station (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .ret_valid(ret_valid[3:0]),
        .ret_port(ret_port[3:0]),
        .ret_tag(ret_tag[3:0]),
        .ret_data(ret_data[3:0]),
        .write_done_in(partition_write_done[3:0]),
        .retire_credit_in(partition_retire_credit[3:0]),
        .inc_done_in(partition_inc_done[3:0]),
        .inc_done_slot_in(partition_inc_done_slot[3:0]),
        .done_valid_in(partition_done_valid[3:0]),
        .done_slot_in(partition_done_slot[3:0]),
        .retire_error_in(partition_retire_error[3:0]),
        .lane_valid(near_lane_valid),
        .lane_tag(near_lane_tag),
        .lane_data(near_lane_data),
        .write_done(bank_write_done[3:0]),
        .retire_credit(bank_retire_credit[3:0]),
        .inc_done(bank_inc_done[3:0]),
        .inc_done_slot(bank_inc_done_slot[3:0]),
        .done_valid(bank_done_valid[3:0]),
        .done_slot(bank_done_slot[3:0]),
        .retire_error(bank_retire_error[3:0])
    );

    trm_return_station u_mid_return_station (
        .clk(clk),
        .rst(rst_south),
        .scan_en(scan_en),
        .ret_valid(ret_valid[7:4]),
        .ret_port(ret_port[7:4]),
        .ret_tag(ret_tag[7:4]),
        .ret_data(ret_data[7:4]),
        .write_done_in(partition_write_done[7:4]),
        .retire_credit_in(partition_retire_credit[7:4]),
        .inc_done_in(partition_inc_done[7:4]),
        .inc_done_slot_in(partition_inc_done_slot[7:4]),
        .done_valid_in(partition_done_valid[7:4]),
        .done_slot_in(partition_done_slot[7:4]),
        .retire_error_in(partition_retire_error[7:4]),
        .lane_valid(mid_lane_valid),
        .lane_tag(mid_lane_tag),
        .lane_data(mid_lane_data),
        .write_done(bank_write_done[7:4]),
        .retire_credit(bank_retire_credit[7:4]),
        .inc_done(bank_inc_done[7:4]),
        .inc_done_slot(bank_inc_done_slot[7:4]),
        .done_valid(bank_done_valid[7:4]),
        .done_slot(bank_done_slot[7:4]),
        .retire_error(bank_retire_error[7:4])
    );

    // Station merge in channel 1
    logic [3:0]        read_lane_valid;
    logic [3:0][5:0]   read_lane_tag;
    logic [3:0][127:0] read_lane_data;

    trm_return_merge u_return_merge (
        .near_valid(near_lane_valid),
        .near_tag(near_lane_tag),
        .near_data(near_lane_data),
        .mid_valid(mid_lane_valid),
        .mid_tag(mid_lane_tag),
        .mid_data(mid_lane_data),
        .lane_valid(read_lane_valid),
        .lane_tag(read_lane_tag),
        .lane_data(read_lane_data)
    );

    // Control unit
    logic [3:0]       ctl_rsp_valid;
    logic [3:0][1:0]  ctl_rsp_status;
    logic [3:0][5:0]  ctl_rsp_tag;
    logic [3:0][63:0] ctl_rsp_data;

    trm_control u_control (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .ports_open(ports_open),
        .ctl_req_valid(ctl_req_valid),
        .ctl_req_opcode(ctl_req_opcode),
        .ctl_req_operand(ctl_req_operand),
        .ctl_req_tag(ctl_req_tag),
        .ctl_next_alloc(ctl_next_alloc),
        .ctl_next_tag(ctl_next_tag),
        .ctl_req_grant(ctl_req_grant),
        .ctl_write_valid(ctl_write_valid),
        .ctl_write_bank(ctl_write_bank),
        .ctl_retire_range_error(ctl_retire_range_error),
        .ctl_rsp_valid(ctl_rsp_valid),
        .ctl_rsp_status(ctl_rsp_status),
        .ctl_rsp_tag(ctl_rsp_tag),
        .ctl_rsp_data(ctl_rsp_data),
        .inc_valid(inc_valid),
        .inc_record(inc_record),
        .inc_count(inc_count),
        .bank_write_done(bank_write_done),
        .bank_inc_done(bank_inc_done),
        .bank_inc_done_slot(bank_inc_done_slot),
        .bank_done_valid(bank_done_valid),
        .bank_done_slot(bank_done_slot),
        .bank_retire_error(bank_retire_error),
        .frontend_out_valid(frontend_out_valid),
        .frontend_out_ready(frontend_out_ready),
        .frontend_out_data(frontend_out_data),
        .frontend_in_valid(frontend_in_valid),
        .frontend_in_ready(frontend_in_ready),
        .frontend_in_data(frontend_in_data)
    );

    // Port output registers
    logic [3:0]        rsp_valid;
    logic [3:0][1:0]   rsp_status;
    logic [3:0][5:0]   rsp_tag;
    logic [3:0][127:0] rsp_data;

    trm_response_merge u_response_merge (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .read_valid(read_lane_valid),
        .read_tag(read_lane_tag),
        .read_data(read_lane_data),
        .ctl_valid(ctl_rsp_valid),
        .ctl_status(ctl_rsp_status),
        .ctl_tag(ctl_rsp_tag),
        .ctl_data(ctl_rsp_data),
        .rsp_valid(rsp_valid),
        .rsp_status(rsp_status),
        .rsp_tag(rsp_tag),
        .rsp_data(rsp_data)
    );

    assign cluster0_rsp_valid = rsp_valid[0];
    assign cluster0_rsp_status = rsp_status[0];
    assign cluster0_rsp_tag = rsp_tag[0];
    assign cluster0_rsp_data = rsp_data[0];
    assign cluster1_rsp_valid = rsp_valid[1];
    assign cluster1_rsp_status = rsp_status[1];
    assign cluster1_rsp_tag = rsp_tag[1];
    assign cluster1_rsp_data = rsp_data[1];
    assign cluster2_rsp_valid = rsp_valid[2];
    assign cluster2_rsp_status = rsp_status[2];
    assign cluster2_rsp_tag = rsp_tag[2];
    assign cluster2_rsp_data = rsp_data[2];
    assign cluster3_rsp_valid = rsp_valid[3];
    assign cluster3_rsp_status = rsp_status[3];
    assign cluster3_rsp_tag = rsp_tag[3];
    assign cluster3_rsp_data = rsp_data[3];

endmodule
