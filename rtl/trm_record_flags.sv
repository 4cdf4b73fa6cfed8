// Launched and done bit of every record, in flops

module trm_record_flags #(
    parameter int RECORDS_PER_BANK = 80
) (
    input  logic                        clk,
    input  logic                        rst,
    input  logic [3:0]                  launch_valid,
    input  logic [39:0]                 launch_record,
    input  logic [7:0]                  bank_done_valid,
    input  logic [55:0]                 bank_done_slot,
    input  logic                        zero_done_valid,
    input  logic [9:0]                  zero_done_record,
    input  logic                        clear_valid,
    input  logic [9:0]                  clear_record,
    output logic [8*RECORDS_PER_BANK-1:0] launched,
    output logic [8*RECORDS_PER_BANK-1:0] done
);

    localparam int RECORDS = 8 * RECORDS_PER_BANK;
    localparam int GROUPS = (RECORDS + 31) / 32;

    // Record decoders, split on bits 4:0 and 9:5
    logic [31:0] launch_low [4];
    logic [31:0] launch_high [4];
    logic [31:0] zero_low;
    logic [31:0] zero_high;
    logic [31:0] clear_low;
    logic [31:0] clear_high;

    for (genvar port = 0; port < 4; port++) begin : g_launch_decode
        assign launch_low[port] = 32'(launch_valid[port]) << launch_record[10*port +: 5];
        assign launch_high[port] = 32'd1 << launch_record[10*port+5 +: 5];
    end

    assign zero_low = 32'(zero_done_valid) << zero_done_record[4:0];
    assign zero_high = 32'd1 << zero_done_record[9:5];
    assign clear_low = 32'(clear_valid) << clear_record[4:0];
    assign clear_high = 32'd1 << clear_record[9:5];

    // Slot decoders, one per bank
    logic [127:0] bank_slot_hot [8];

    for (genvar bank = 0; bank < 8; bank++) begin : g_bank_decode
        assign bank_slot_hot[bank] = 128'(bank_done_valid[bank]) << bank_done_slot[7*bank +: 7];
    end

    // Flags
    for (genvar record = 0; record < RECORDS; record++) begin : g_flag
        logic set_launched;
        logic set_done;
        logic clear;

        assign set_launched = (launch_low[0][record % 32] & launch_high[0][record / 32])
                            | (launch_low[1][record % 32] & launch_high[1][record / 32])
                            | (launch_low[2][record % 32] & launch_high[2][record / 32])
                            | (launch_low[3][record % 32] & launch_high[3][record / 32]);
        assign set_done = bank_slot_hot[record % 8][record / 8]
                        | (zero_low[record % 32] & zero_high[record / 32]);
        assign clear = clear_low[record % 32] & clear_high[record / 32];

        always_ff @(posedge clk) begin
            if (rst) begin
                launched[record] <= 1'b0;
                done[record] <= 1'b0;
            end else begin
                launched[record] <= (launched[record] | set_launched) & ~clear;
                done[record] <= (done[record] | set_done) & ~clear;
            end
        end
    end

    logic unused_decode;
    assign unused_decode = ^{launch_high[0][31:GROUPS], launch_high[1][31:GROUPS], launch_high[2][31:GROUPS],
                             launch_high[3][31:GROUPS], zero_high[31:GROUPS], clear_high[31:GROUPS]};

endmodule
