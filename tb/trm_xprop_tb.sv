// Four-state reset check of rhodonite_trm: control outputs known and ready in time after the shortest reset

`timescale 1ns/1ps

module trm_xprop_tb;

    localparam int PORTS = 4;
    localparam int RESET_CYCLES = 4;
    localparam int WATCH_CYCLES = 40;
    localparam int READY_EARLIEST = 12;
    localparam int READY_LATEST = 16;

    logic clk;
    logic rst_n;

    logic         req_valid [PORTS];
    logic         req_ready [PORTS];
    logic [2:0]   req_opcode [PORTS];
    logic [31:0]  req_operand [PORTS];
    logic [5:0]   req_tag [PORTS];
    logic [127:0] req_data [PORTS];
    logic         rsp_valid [PORTS];
    logic [1:0]   rsp_status [PORTS];
    logic [5:0]   rsp_tag [PORTS];
    logic [127:0] rsp_data [PORTS];

    logic         frontend_out_valid;
    logic         frontend_out_ready;
    logic [63:0]  frontend_out_data;
    logic         frontend_in_valid;
    logic         frontend_in_ready;
    logic [63:0]  frontend_in_data;

    logic         scan_en;
    logic         scan_mode;
    logic [19:0]  scan_in;
    logic [19:0]  scan_out;

    rhodonite_trm dut (
        .clk                  (clk),
        .rst_n                (rst_n),
        .cluster0_req_valid   (req_valid[0]),
        .cluster0_req_ready   (req_ready[0]),
        .cluster0_req_opcode  (req_opcode[0]),
        .cluster0_req_operand (req_operand[0]),
        .cluster0_req_tag     (req_tag[0]),
        .cluster0_req_data    (req_data[0]),
        .cluster0_rsp_valid   (rsp_valid[0]),
        .cluster0_rsp_status  (rsp_status[0]),
        .cluster0_rsp_tag     (rsp_tag[0]),
        .cluster0_rsp_data    (rsp_data[0]),
        .cluster1_req_valid   (req_valid[1]),
        .cluster1_req_ready   (req_ready[1]),
        .cluster1_req_opcode  (req_opcode[1]),
        .cluster1_req_operand (req_operand[1]),
        .cluster1_req_tag     (req_tag[1]),
        .cluster1_req_data    (req_data[1]),
        .cluster1_rsp_valid   (rsp_valid[1]),
        .cluster1_rsp_status  (rsp_status[1]),
        .cluster1_rsp_tag     (rsp_tag[1]),
        .cluster1_rsp_data    (rsp_data[1]),
        .cluster2_req_valid   (req_valid[2]),
        .cluster2_req_ready   (req_ready[2]),
        .cluster2_req_opcode  (req_opcode[2]),
        .cluster2_req_operand (req_operand[2]),
        .cluster2_req_tag     (req_tag[2]),
        .cluster2_req_data    (req_data[2]),
        .cluster2_rsp_valid   (rsp_valid[2]),
        .cluster2_rsp_status  (rsp_status[2]),
        .cluster2_rsp_tag     (rsp_tag[2]),
        .cluster2_rsp_data    (rsp_data[2]),
        .cluster3_req_valid   (req_valid[3]),
        .cluster3_req_ready   (req_ready[3]),
        .cluster3_req_opcode  (req_opcode[3]),
        .cluster3_req_operand (req_operand[3]),
        .cluster3_req_tag     (req_tag[3]),
        .cluster3_req_data    (req_data[3]),
        .cluster3_rsp_valid   (rsp_valid[3]),
        .cluster3_rsp_status  (rsp_status[3]),
        .cluster3_rsp_tag     (rsp_tag[3]),
        .cluster3_rsp_data    (rsp_data[3]),
        .frontend_out_valid   (frontend_out_valid),
        .frontend_out_ready   (frontend_out_ready),
        .frontend_out_data    (frontend_out_data),
        .frontend_in_valid    (frontend_in_valid),
        .frontend_in_ready    (frontend_in_ready),
        .frontend_in_data     (frontend_in_data),
        .scan_en              (scan_en),
        .scan_mode            (scan_mode),
        .scan_in              (scan_in),
        .scan_out             (scan_out)
    );

    // Inputs at zero from the start
    initial begin
        rst_n = 1'b0;
        for (int port = 0; port < PORTS; port++) begin
            req_valid[port] = 1'b0;
            req_opcode[port] = '0;
            req_operand[port] = '0;
            req_tag[port] = '0;
            req_data[port] = '0;
        end
        frontend_out_ready = 1'b0;
        frontend_in_valid = 1'b0;
        frontend_in_data = '0;
        scan_en = 1'b0;
        scan_mode = 1'b0;
        scan_in = '0;
    end

    initial begin
        clk = 1'b0;
        forever #0.5 clk = ~clk;
    end

    int errors = 0;
    int ready_edge [PORTS + 1];

    // Control outputs, the four req_ready and frontend_in_ready last
    function automatic logic [PORTS:0] readies();
        logic [PORTS:0] value;
        for (int port = 0; port < PORTS; port++)
            value[port] = req_ready[port];
        value[PORTS] = frontend_in_ready;
        return value;
    endfunction

    function automatic logic [PORTS:0] valids();
        logic [PORTS:0] value;
        for (int port = 0; port < PORTS; port++)
            value[port] = rsp_valid[port];
        value[PORTS] = frontend_out_valid;
        return value;
    endfunction

    function automatic string ready_name(int index);
        return index < PORTS ? $sformatf("cluster%0d_req_ready", index) : "frontend_in_ready";
    endfunction

    function automatic string valid_name(int index);
        return index < PORTS ? $sformatf("cluster%0d_rsp_valid", index) : "frontend_out_valid";
    endfunction

    task automatic fail(string text);
        errors++;
        $error("xprop: %s", text);
    endtask

    // Sampled at the falling edge, half a cycle after each rising edge
    initial begin
        logic [PORTS:0] ready;
        logic [PORTS:0] valid;
        int unknown_fields;

        for (int index = 0; index <= PORTS; index++)
            ready_edge[index] = -1;

        // Ready outputs are registers, so before the first edge they must be
        // unknown. Anything else means the run did not start from X.
        #0.25;
        ready = readies();
        if ($countbits(ready, 1'bx) != PORTS + 1)
            fail($sformatf("ready outputs are %b before the first edge, so the run is not four-state from X", ready));

        // Shortest reset: rst_n low over the first RESET_CYCLES rising edges
        repeat (RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        ready = readies();
        valid = valids();
        for (int index = 0; index <= PORTS; index++) begin
            if (ready[index] !== 1'b0)
                fail($sformatf("%s is %b at the end of reset", ready_name(index), ready[index]));
            if (valid[index] !== 1'b0)
                fail($sformatf("%s is %b at the end of reset", valid_name(index), valid[index]));
        end
        rst_n = 1'b1;

        for (int edge_number = 1; edge_number <= WATCH_CYCLES; edge_number++) begin
            @(posedge clk);
            @(negedge clk);
            ready = readies();
            valid = valids();
            for (int index = 0; index <= PORTS; index++) begin
                if ($isunknown(ready[index]))
                    fail($sformatf("%s is %b at edge %0d after release", ready_name(index), ready[index], edge_number));
                else if (ready[index] === 1'b1 && ready_edge[index] < 0)
                    ready_edge[index] = edge_number;
                else if (ready[index] === 1'b0 && ready_edge[index] >= 0)
                    fail($sformatf("%s fell at edge %0d with no traffic", ready_name(index), edge_number));
                if (valid[index] !== 1'b0)
                    fail($sformatf("%s is %b at edge %0d after release with no traffic", valid_name(index),
                        valid[index], edge_number));
            end
        end

        for (int index = 0; index <= PORTS; index++) begin
            if (ready_edge[index] < 0)
                fail($sformatf("%s did not rise within %0d edges", ready_name(index), WATCH_CYCLES));
            else if (ready_edge[index] < READY_EARLIEST || ready_edge[index] > READY_LATEST)
                fail($sformatf("%s rose at edge %0d, outside edges %0d to %0d", ready_name(index),
                    ready_edge[index], READY_EARLIEST, READY_LATEST));
            else
                $display("xprop: %s rose at edge %0d after release", ready_name(index), ready_edge[index]);
        end

        // Response fields are reported, not judged
        unknown_fields = 0;
        for (int port = 0; port < PORTS; port++)
            unknown_fields += $countbits({rsp_status[port], rsp_tag[port], rsp_data[port]}, 1'bx, 1'bz);
        $display("xprop: %0d unknown bits on rsp_status, rsp_tag and rsp_data, %0d on frontend_out_data at edge %0d",
            unknown_fields, $countbits(frontend_out_data, 1'bx, 1'bz), WATCH_CYCLES);

        if (errors == 0)
            $display("XPROP PASS");
        else
            $display("XPROP FAIL: %0d errors", errors);
        $finish;
    end

endmodule
