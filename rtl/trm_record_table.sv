// Record table: base line, phase and size of every record in 256x32 SRAMs

module trm_record_table #(
    parameter int RECORDS_PER_BANK = 80
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,
    input  logic        write_valid,
    input  logic [9:0]  write_record,
    input  logic [31:0] write_entry,
    input  logic        read_valid,
    input  logic [9:0]  read_record,
    output logic        read_done,
    output logic [31:0] read_entry
);

    localparam int RECORDS = 8 * RECORDS_PER_BANK;
    localparam int MACROS = (RECORDS + 255) / 256;

    // Request register
    logic             access;
    logic [9:0]       access_record;
    logic             request_clock;
    logic [MACROS-1:0] macro_enable;
    logic             macro_write;
    logic [7:0]       macro_row;
    logic [31:0]      macro_data;

    assign access = write_valid | read_valid;
    assign access_record = write_valid ? write_record : read_record;

    always_ff @(posedge clk) begin
        if (rst) begin
            macro_enable <= '0;
            macro_write <= 1'b0;
        end else begin
            for (int index = 0; index < MACROS; index++) begin
                macro_enable[index] <= access && access_record[9:8] == 2'(index);
            end
            macro_write <= write_valid;
        end
    end

    trm_clock_gate u_request_gate (
        .clk(clk),
        .enable(access | rst),
        .test_enable(scan_en),
        .gated_clk(request_clock)
    );

    always_ff @(posedge request_clock) begin
        macro_row <= access_record[7:0];
        macro_data <= write_entry;
    end

    // Macros
    logic [31:0] macro_read [MACROS];

    for (genvar index = 0; index < MACROS; index++) begin : g_macro
        trm_sram_256x32 u_sram (
            .clk(clk),
            .enable(macro_enable[index]),
            .write(macro_write),
            .address(macro_row),
            .write_data(macro_data),
            .read_data(macro_read[index])
        );
    end

    // Read return
    logic             read_pending;
    logic             read_sampled;
    logic [1:0]       pending_macro;
    logic [1:0]       sampled_macro;
    logic             entry_clock;
    logic [31:0]      selected_entry;

    always_ff @(posedge clk) begin
        if (rst) begin
            read_pending <= 1'b0;
            read_sampled <= 1'b0;
            read_done <= 1'b0;
        end else begin
            read_pending <= read_valid & ~write_valid;
            read_sampled <= read_pending;
            read_done <= read_sampled;
        end
    end

    always_ff @(posedge clk) begin
        pending_macro <= read_record[9:8];
        sampled_macro <= pending_macro;
    end

    always_comb begin
        selected_entry = macro_read[0];
        for (int index = 1; index < MACROS; index++) begin
            if (sampled_macro == 2'(index)) begin
                selected_entry = macro_read[index];
            end
        end
    end

    trm_clock_gate u_entry_gate (
        .clk(clk),
        .enable(read_sampled | rst),
        .test_enable(scan_en),
        .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
        read_entry <= selected_entry;
    end

endmodule
