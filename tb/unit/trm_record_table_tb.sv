// Unit bench of the record table (trm_record_table) with its SRAM models.
//
// The top's release reads the table at most every second cycle, so the
// top-level bench never reads the SRAMs in consecutive cycles. This bench
// does: it fills every record with a distinct entry, then reads different
// records back to back, with writes, idle cycles and reads of a record just
// written mixed in, and compares each returned entry with a model of the
// table. Reads and writes are served in issue order, so the expected entry of
// a read is the model's entry when the read is issued. A write and a read in
// the same cycle: the write is taken and the read is dropped, as the table's
// contract says (read_done follows only a read without a write).
//
// The last line is BENCH PASS or BENCH FAIL.

`timescale 1ns/1ps

module trm_record_table_tb;

    localparam int RECORDS_PER_BANK = 80;
    localparam int RECORDS = 8 * RECORDS_PER_BANK;
    localparam int READ_LATENCY = 3;

    logic        clk = 1'b0;
    logic        rst = 1'b1;
    logic        write_valid = 1'b0;
    logic [9:0]  write_record = '0;
    logic [31:0] write_entry = '0;
    logic        read_valid = 1'b0;
    logic [9:0]  read_record = '0;
    logic        read_done;
    logic [31:0] read_entry;

    trm_record_table #(.RECORDS_PER_BANK(RECORDS_PER_BANK)) dut (
        .clk(clk),
        .rst(rst),
        .scan_en(1'b0),
        .write_valid(write_valid),
        .write_record(write_record),
        .write_entry(write_entry),
        .read_valid(read_valid),
        .read_record(read_record),
        .read_done(read_done),
        .read_entry(read_entry)
    );

    always #0.5 clk = ~clk;

    logic [31:0] table_model [RECORDS];
    logic [31:0] expected [$];
    int          issued [$];
    int          errors = 0;
    int          reads = 0;
    int          back_to_back = 0;
    int          done_count = 0;
    int          cycle = 0;
    logic        last_read = 1'b0;

    function automatic logic [31:0] entry_of(int record, int version);
        return 32'(record) * 32'h9e37_79b9 ^ (32'(version) << 20) ^ 32'h5a5a_0000;
    endfunction

    // Drive one cycle of inputs, record the expectation, and wait for the edge
    task automatic step(input logic do_write, input int wrec, input logic [31:0] wentry,
                        input logic do_read, input int rrec);
        write_valid <= do_write;
        write_record <= 10'(wrec);
        write_entry <= wentry;
        read_valid <= do_read;
        read_record <= 10'(rrec);
        if (do_read && !do_write) begin
            expected.push_back(table_model[rrec]);
            issued.push_back(cycle);
            reads++;
            if (last_read) back_to_back++;
        end
        if (do_write) table_model[wrec] = wentry;
        last_read = do_read && !do_write;
        @(posedge clk);
        #0.1;
    endtask

    // Returned entries, checked against the model in issue order
    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (!rst && read_done) begin
            done_count++;
            if (expected.size() == 0) begin
                $display("BENCH FAIL: read_done at cycle %0d with no read outstanding", cycle);
                errors++;
            end else begin
                automatic logic [31:0] want = expected.pop_front();
                automatic int at = issued.pop_front();
                if (cycle - at != READ_LATENCY) begin
                    $display("BENCH FAIL: read issued at cycle %0d returned at cycle %0d", at, cycle);
                    errors++;
                end
                if (read_entry !== want) begin
                    if (errors < 10)
                        $display("BENCH FAIL: read issued at cycle %0d gave %h, expected %h", at, read_entry, want);
                    errors++;
                end
            end
        end
    end

    initial begin : watchdog
        #200000;
        $display("BENCH FAIL: watchdog");
        $finish;
    end

    initial begin : stimulus
        int seed;
        int record;
        int previous;
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        void'($urandom(seed));
        for (int index = 0; index < RECORDS; index++) table_model[index] = 'x;

        repeat (4) @(posedge clk);
        #0.1;
        rst <= 1'b0;
        repeat (2) @(posedge clk);
        #0.1;

        // Fill every record
        for (int index = 0; index < RECORDS; index++)
            step(1'b1, index, entry_of(index, 0), 1'b0, 0);
        step(1'b0, 0, '0, 1'b0, 0);

        // Back-to-back reads of different records in each SRAM in turn,
        // then across SRAMs
        for (int macro = 0; macro < 3; macro++) begin
            for (int index = 0; index < 64; index++) begin
                record = macro * 256 + ((index * 37) % 128);
                if (record >= RECORDS) record = record % RECORDS;
                step(1'b0, 0, '0, 1'b1, record);
            end
            step(1'b0, 0, '0, 1'b0, 0);
        end
        for (int index = 0; index < 300; index++)
            step(1'b0, 0, '0, 1'b1, $urandom_range(RECORDS - 1));
        step(1'b0, 0, '0, 1'b0, 0);

        // Random mix: reads, writes, reads of a record just written,
        // writes and reads in the same cycle, and idle cycles
        previous = 0;
        for (int index = 0; index < 3000; index++) begin
            automatic int kind = $urandom_range(9);
            automatic int wrec = $urandom_range(RECORDS - 1);
            automatic int rrec = $urandom_range(RECORDS - 1);
            automatic logic [31:0] wentry = entry_of(wrec, index + 1);
            case (kind)
                0, 1:    step(1'b1, wrec, wentry, 1'b0, 0);
                2:       step(1'b1, wrec, wentry, 1'b1, rrec);
                3:       step(1'b0, 0, '0, 1'b1, previous);
                4:       step(1'b0, 0, '0, 1'b0, 0);
                default: step(1'b0, 0, '0, 1'b1, rrec);
            endcase
            if (kind <= 2) previous = wrec;
        end

        step(1'b0, 0, '0, 1'b0, 0);
        repeat (READ_LATENCY + 2) @(posedge clk);

        if (expected.size() != 0) begin
            $display("BENCH FAIL: %0d reads never returned", expected.size());
            errors++;
        end
        if (back_to_back < 1000) begin
            $display("BENCH FAIL: only %0d reads in consecutive cycles", back_to_back);
            errors++;
        end
        $display("FIGURE reads %0d", reads);
        $display("FIGURE back_to_back_reads %0d", back_to_back);
        $display("FIGURE read_done %0d", done_count);
        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL: %0d errors", errors);
        $finish;
    end

endmodule
