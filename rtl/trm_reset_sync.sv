// Reset synchronizer with asynchronous assertion and synchronous release, bypassed in scan mode

module trm_reset_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic scan_mode,
    output logic rst_sync
);

    // Kit flops with asynchronous set and reset are instantiated by name, so
    // that scan insertion leaves them alone. They have only an inverted output,
    // so the first flop is cleared and the second one set while rst_n is low,
    // and released_n rises on the second edge after rst_n rises.
    logic first_n;
    logic released_n;

    DFFASRHQNx1_ASAP7_75t_R u_first (
        .CLK(clk),
        .D(1'b1),
        .RESETN(rst_n),
        .SETN(1'b1),
        .QN(first_n)
    );

    DFFASRHQNx1_ASAP7_75t_R u_second (
        .CLK(clk),
        .D(first_n),
        .RESETN(1'b1),
        .SETN(rst_n),
        .QN(released_n)
    );

    // Scan mode takes the reset straight from the pin
    assign rst_sync = scan_mode ? ~rst_n : ~released_n;

endmodule
