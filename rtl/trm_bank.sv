// One 16-byte bank of the ring, hardened as a partition and placed eight times.
// Lanes from the spine are registered at the pins. A read that names this bank
// goes straight to its SRAM and comes back on the return lane four cycles after
// it reached the pins. Writes wait in per-port queues and take SRAM cycles that
// no read uses, and retires and increments update the reference counts.

module trm_bank #(
    parameter int RECORDS_PER_BANK = 80
) (
    input  logic         clk,
    input  logic         rst,
    input  logic [2:0]   bank_id,

    input  logic         read0_valid,
    input  logic [12:0]  read0_line,
    input  logic [5:0]   read0_tag,
    input  logic         read1_valid,
    input  logic [12:0]  read1_line,
    input  logic [5:0]   read1_tag,
    input  logic         read2_valid,
    input  logic [12:0]  read2_line,
    input  logic [5:0]   read2_tag,
    input  logic         read3_valid,
    input  logic [12:0]  read3_line,
    input  logic [5:0]   read3_tag,

    input  logic         write0_valid,
    input  logic         write0_retire,
    input  logic [12:0]  write0_line,
    input  logic [127:0] write0_data,
    input  logic         write1_valid,
    input  logic         write1_retire,
    input  logic [12:0]  write1_line,
    input  logic [127:0] write1_data,
    input  logic         write2_valid,
    input  logic         write2_retire,
    input  logic [12:0]  write2_line,
    input  logic [127:0] write2_data,
    input  logic         write3_valid,
    input  logic         write3_retire,
    input  logic [12:0]  write3_line,
    input  logic [127:0] write3_data,

    input  logic         inc_valid,
    input  logic [9:0]   inc_record,
    input  logic [15:0]  inc_count,

    output logic         ret_valid,
    output logic [1:0]   ret_port,
    output logic [5:0]   ret_tag,
    output logic [127:0] ret_data,

    output logic [3:0]   write_done,
    output logic [3:0]   retire_credit,
    output logic         inc_done,
    output logic [6:0]   inc_done_slot,
    output logic         done_valid,
    output logic [6:0]   done_slot,
    output logic         retire_error,

    input  logic         scan_en,
    // verilator lint_off UNUSEDSIGNAL
    // Chains are stitched after placement, so scan_in has no load in RTL.
    input  logic [1:0]   scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output logic [1:0]   scan_out
);

    assign scan_out = 2'b00;

    // Bank reset
    logic bank_rst;

    always_ff @(posedge clk) begin
        bank_rst <= rst;
    end

    // Request intake
    logic         read_hit;
    logic [1:0]   read_port;
    logic [9:0]   read_entry;
    logic [5:0]   read_tag;
    logic [3:0]   write_pending;
    logic [3:0]   write_grant;
    logic [3:0]   write_pop;
    logic [9:0]   write_entry;
    logic [127:0] write_data;
    logic [3:0]   retire_pending;
    logic [3:0]   retire_grant;
    logic [6:0]   retire_slot;
    logic         inc_hit;
    logic [6:0]   inc_slot;
    logic [15:0]  inc_amount;

    trm_bank_intake u_intake (
        .clk(clk),
        .rst(bank_rst),
        .scan_en(scan_en),
        .bank_id(bank_id),
        .read_valid_in({read3_valid, read2_valid, read1_valid, read0_valid}),
        .read_line_in({read3_line, read2_line, read1_line, read0_line}),
        .read_tag_in({read3_tag, read2_tag, read1_tag, read0_tag}),
        .write_valid_in({write3_valid, write2_valid, write1_valid, write0_valid}),
        .write_retire_in({write3_retire, write2_retire, write1_retire, write0_retire}),
        .write_line_in({write3_line, write2_line, write1_line, write0_line}),
        .write_data_in({write3_data, write2_data, write1_data, write0_data}),
        .inc_valid_in(inc_valid),
        .inc_record_in(inc_record),
        .inc_count_in(inc_count),
        .read_hit(read_hit),
        .read_port(read_port),
        .read_entry(read_entry),
        .read_tag(read_tag),
        .write_pending(write_pending),
        .write_select(write_grant),
        .write_pop(write_pop),
        .write_entry(write_entry),
        .write_data(write_data),
        .retire_pending(retire_pending),
        .retire_pop(retire_grant),
        .retire_slot(retire_slot),
        .inc_hit(inc_hit),
        .inc_slot(inc_slot),
        .inc_count(inc_amount)
    );

    // Write slot arbiter, stepping on SRAM cycles free of reads
    logic sram_free;

    assign sram_free = ~read_hit;

    trm_slot_arbiter u_write_arbiter (
        .clk(clk),
        .rst(bank_rst),
        .step(sram_free),
        .request(write_pending),
        .grant(write_grant)
    );

    assign write_pop = write_grant & {4{sram_free}};

    // Retire arbiter, stepping every cycle
    trm_slot_arbiter u_retire_arbiter (
        .clk(clk),
        .rst(bank_rst),
        .step(1'b1),
        .request(retire_pending),
        .grant(retire_grant)
    );

    // SRAMs and read data register
    logic         read_data_valid;
    logic [1:0]   read_data_port;
    logic [5:0]   read_data_tag;
    logic [127:0] read_data;
    logic [3:0]   write_commit;

    trm_bank_storage u_storage (
        .clk(clk),
        .rst(bank_rst),
        .scan_en(scan_en),
        .read_hit(read_hit),
        .read_port(read_port),
        .read_entry(read_entry),
        .read_tag(read_tag),
        .write_pop(write_pop),
        .write_entry(write_entry),
        .write_data(write_data),
        .write_commit(write_commit),
        .read_data_valid(read_data_valid),
        .read_data_port(read_data_port),
        .read_data_tag(read_data_tag),
        .read_data(read_data)
    );

    // Reference counts
    trm_ref_counts #(
        .RECORDS_PER_BANK(RECORDS_PER_BANK)
    ) u_ref_counts (
        .clk(clk),
        .rst(bank_rst),
        .scan_en(scan_en),
        .inc_hit(inc_hit),
        .inc_slot(inc_slot),
        .inc_count(inc_amount),
        .retire_hit(|retire_grant),
        .retire_slot(retire_slot),
        .inc_done(inc_done),
        .inc_done_slot(inc_done_slot),
        .done_valid(done_valid),
        .done_slot(done_slot),
        .retire_error(retire_error)
    );

    // Partition output register
    logic ret_gated_clk;

    trm_clock_gate u_ret_gate (
        .clk(clk),
        .enable(read_data_valid | ret_valid | bank_rst),
        .test_enable(scan_en),
        .gated_clk(ret_gated_clk)
    );

    // Return fields are zero while ret_valid is low, so the spine can merge
    // the banks' lanes with a plain OR.
    always_ff @(posedge ret_gated_clk) begin
        if (bank_rst || !read_data_valid) begin
            ret_valid <= 1'b0;
            ret_port <= 2'd0;
            ret_tag <= 6'd0;
            ret_data <= 128'd0;
        end else begin
            ret_valid <= 1'b1;
            ret_port <= read_data_port;
            ret_tag <= read_data_tag;
            ret_data <= read_data;
        end
    end

    always_ff @(posedge clk) begin
        if (bank_rst) begin
            write_done <= 4'd0;
            retire_credit <= 4'd0;
        end else begin
            write_done <= write_commit;
            retire_credit <= retire_grant;
        end
    end

endmodule
