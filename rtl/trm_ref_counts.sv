// Reference counts of the bank's records, one 16-bit counter and launched flag
// per slot in flops. Increments come from the input register and retires from
// the retire arbiter. Both are decoded into one-hot slot selects and registered,
// and in the next cycle a shared adder applies the increment while every slot
// has its own decrementer, so one of each is applied a cycle.

module trm_ref_counts #(
    parameter int RECORDS_PER_BANK = 80
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,

    input  logic        inc_hit,
    input  logic [6:0]  inc_slot,
    input  logic [15:0] inc_count,
    input  logic        retire_hit,
    input  logic [6:0]  retire_slot,

    output logic        inc_done,
    output logic [6:0]  inc_done_slot,
    output logic        done_valid,
    output logic [6:0]  done_slot,
    output logic        retire_error
);

    // Decoded operations
    logic                        inc_valid;
    logic [RECORDS_PER_BANK-1:0] inc_select;
    logic [6:0]                  inc_slot_held;
    logic [15:0]                 inc_amount;
    logic [15:0]                 inc_amount_less_one;
    logic [15:0]                 inc_zero_target;
    logic                        dec_valid;
    logic [RECORDS_PER_BANK-1:0] dec_select;
    logic [6:0]                  dec_slot_held;

    always_ff @(posedge clk) begin
        if (rst) begin
            inc_valid <= 1'b0;
            dec_valid <= 1'b0;
        end else begin
            inc_valid <= inc_hit && (32'(inc_slot) < RECORDS_PER_BANK);
            dec_valid <= retire_hit;
        end
    end

    for (genvar slot = 0; slot < RECORDS_PER_BANK; slot++) begin : g_decode
        always_ff @(posedge clk) begin
            if (rst) begin
                inc_select[slot] <= 1'b0;
                dec_select[slot] <= 1'b0;
            end else begin
                inc_select[slot] <= inc_hit && (inc_slot == slot);
                dec_select[slot] <= retire_hit && (retire_slot == slot);
            end
        end
    end

    // Operands for an increment alone, an increment with a retire on the same
    // slot, and the count at which that pair leaves zero behind.
    always_ff @(posedge clk) begin
        inc_slot_held <= inc_slot;
        inc_amount <= inc_count;
        inc_amount_less_one <= inc_count - 16'd1;
        inc_zero_target <= 16'd1 - inc_count;
        dec_slot_held <= retire_slot;
    end

    // Counter array
    logic [RECORDS_PER_BANK-1:0]       launched;
    logic [RECORDS_PER_BANK-1:0][15:0] count;
    logic [15:0]                       inc_sum;
    logic                              reaches_zero;

    for (genvar slot = 0; slot < RECORDS_PER_BANK; slot++) begin : g_slot
        logic        dec_apply;
        logic        update;
        logic        slot_gated_clk;
        logic [15:0] slot_count;
        logic        slot_launched;

        assign dec_apply = dec_select[slot] && (launched[slot] || inc_select[slot]);
        assign update = inc_select[slot] || dec_apply;

        trm_clock_gate u_gate (
            .clk(clk),
            .enable(update | rst),
            .test_enable(scan_en),
            .gated_clk(slot_gated_clk)
        );

        // The shared sum already holds a retire of the same slot
        always_ff @(posedge slot_gated_clk) begin
            if (rst) begin
                slot_count <= 16'd0;
                slot_launched <= 1'b0;
            end else begin
                if (inc_select[slot])
                    slot_count <= inc_sum;
                else
                    slot_count <= slot_count - 16'd1;
                slot_launched <= !(dec_select[slot] && reaches_zero);
            end
        end

        assign count[slot] = slot_count;
        assign launched[slot] = slot_launched;
    end

    // Increment, with a retire of the same slot folded in
    logic [15:0] incremented_count;
    logic        same_slot;

    always_comb begin
        incremented_count = 16'd0;
        for (int slot = 0; slot < RECORDS_PER_BANK; slot++) begin
            incremented_count = incremented_count | ({16{inc_select[slot]}} & count[slot]);
        end
    end

    assign same_slot = inc_valid && dec_valid && (inc_slot_held == dec_slot_held);
    assign inc_sum = incremented_count + (same_slot ? inc_amount_less_one : inc_amount);

    // Zero test on the retired slot
    logic [15:0] retired_count;
    logic        retired_launched;
    logic        dropped;

    always_comb begin
        retired_count = 16'd0;
        for (int slot = 0; slot < RECORDS_PER_BANK; slot++) begin
            retired_count = retired_count | ({16{dec_select[slot]}} & count[slot]);
        end
    end

    assign retired_launched = |(dec_select & launched);
    assign reaches_zero = retired_count == (same_slot ? inc_zero_target : 16'd1);
    assign dropped = dec_valid && !same_slot && !retired_launched;

    // Events
    always_ff @(posedge clk) begin
        if (rst) begin
            inc_done <= 1'b0;
            done_valid <= 1'b0;
            retire_error <= 1'b0;
        end else begin
            inc_done <= inc_valid;
            done_valid <= dec_valid && !dropped && reaches_zero;
            retire_error <= dropped;
        end
    end

    always_ff @(posedge clk) begin
        inc_done_slot <= inc_slot_held;
        done_slot <= dec_slot_held;
    end

endmodule
