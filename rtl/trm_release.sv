// In-order release. The oldest record not yet released is the candidate. Its
// launched-and-done bit is read in two registered steps (bits 4:0, then 9:5),
// so a release is issued at most every second cycle. The table read gives the
// record's size three cycles after issue, and the tail moves then.

module trm_release #(
    parameter int RECORDS_PER_BANK = 80
) (
    input  logic                          clk,
    input  logic                          rst,
    input  logic [8*RECORDS_PER_BANK-1:0] launched,
    input  logic [8*RECORDS_PER_BANK-1:0] done,
    input  logic [10:0]                   head_record,
    input  logic                          table_claim,
    input  logic                          read_done,
    input  logic [31:0]                   read_entry,
    output logic                          read_valid,
    output logic [9:0]                    read_record,
    output logic                          release_valid,
    output logic [10:0]                   release_size,
    output logic [9:0]                    release_record
);

    localparam int RECORDS = 8 * RECORDS_PER_BANK;
    localparam int GROUPS = (RECORDS + 31) / 32;

    logic [10:0] candidate;
    logic        issued;

    // First step on bits 4:0
    logic [GROUPS*32-1:0] finished;
    logic [GROUPS-1:0]    group_sample;
    logic [4:0]           sample_group;

    assign finished = (GROUPS*32)'(launched & done);

    always_ff @(posedge clk) begin
        for (int group = 0; group < GROUPS; group++) begin
            group_sample[group] <= finished[group*32 + int'(candidate[4:0])];
        end
        sample_group <= candidate[9:5];
    end

    // Second step and issue
    logic [31:0] group_padded;
    logic        candidate_ready;
    logic        issue;

    assign group_padded = 32'(group_sample);
    assign candidate_ready = group_padded[sample_group];

    // The table's input register is taken by the allocator in cycles where it
    // may write a grant, so a release waits for the other cycle of the frame.
    assign issue = candidate_ready & ~issued & ~table_claim & (candidate != head_record);
    assign read_valid = issue;
    assign read_record = candidate[9:0];

    always_ff @(posedge clk) begin
        if (rst) begin
            candidate <= 11'd0;
            issued <= 1'b0;
        end else begin
            issued <= issue;
            if (issue) begin
                candidate <= candidate[9:0] == 10'(RECORDS - 1) ? {~candidate[10], 10'd0} : candidate + 11'd1;
            end
        end
    end

    // Record beside the table read
    logic [9:0] issued_record [3];

    always_ff @(posedge clk) begin
        issued_record[0] <= candidate[9:0];
        issued_record[1] <= issued_record[0];
        issued_record[2] <= issued_record[1];
    end

    assign release_valid = read_done;
    assign release_size = read_entry[26:16];
    assign release_record = issued_record[2];

    logic unused_entry;
    assign unused_entry = ^{read_entry[31:27], read_entry[15:0]};

endmodule
