// Self-checking testbench of rhodonite_trm, one run per +test=NAME

module trm_tb;

    import trm_model_pkg::*;

    // clock and cycle count

    real period_ns;
    logic clk;
    logic rst_n;
    longint cycle;

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 1.0;
        clk = 0;
        forever begin
            #(period_ns / 2.0);
            clk = ~clk;
        end
    end

    initial cycle = 0;
    always @(posedge clk)
        cycle = cycle + 1;

    // design under test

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

    // bench state

    trm_model model;
    string test_name;
    int unsigned random_state;

    trm_request pending [PORTS][$];
    trm_request presented [PORTS];
    bit taken_last [PORTS];
    trm_config config_pending[$];
    trm_config config_presented;
    bit config_taken_last;

    // 0 always ready, 1 stalled, 2 ready three cycles in four on average
    int out_ready_mode;

    bit [63:0] descriptors_seen[$];
    bit [63:0] frontend_words[$];
    longint frontend_word_cycles[$];
    longint last_descriptor_cycle;
    longint read_responses [PORTS];
    longint write_accepts [PORTS];

    bit in_reset;
    int edges_in_reset;
    int edges_since_release;
    int open_edge;
    string reset_context;
    longint reset_release_cycle;
    bit waiting_for_ready;
    bit last_out_valid;
    bit last_out_ready;
    bit [63:0] last_out_data;
    bit judging;

    int bench_errors;
    int bench_printed;
    int run_seed;
    longint watchdog_limit;
    int running;

    // state shared with forked helpers
    bit stop_traffic;
    bit stop_config;
    longint shared_total;
    int shared_count [PORTS];
    int shared_refused [PORTS];
    bit [63:0] shared_grants [PORTS][$];
    bit [63:0] shared_records[$];
    longint trace_from;

    // Allocator decisions since the last reset, in issue order. An ALLOC's
    // issue cycle comes from its answer. A CANCEL is taken to issue in the
    // cycle after it is accepted, which holds on ports that carry no READ,
    // WRITE or RETIRE, as in the runs that read this log.
    typedef struct {
        longint issue;
        int port;
        bit [2:0] opcode;
        int tag;
        bit taken;
    } decision_t;

    decision_t decisions[$];

    // Takes of other ALLOCs that pass a waiting port before its marking
    // ALLOC goes ahead of the others, and before the port holds
    localparam int AHEAD_PASSES = 4;
    localparam int HOLD_PASSES = 15;

    // A wait of one of the allocator's ports, as check_arbitration follows it
    typedef struct {
        longint start;
        longint last_pass;
        int held_refusals;
    } wait_t;

    // A child that retires in the cycle after its descriptor, on this port
    int retire_on_descriptor;
    trm_request quick_retire;
    longint quick_descriptor_cycle;

    // child jobs started by descriptors
    typedef struct {
        int record;
        int base;
        int size;
        int first;
        int reads;
        int passes;
        longint retire_at;
    } job_t;

    job_t jobs[$];
    trm_request delayed_retires[$];
    bit workers_on [PORTS];
    int job_reads;
    int job_passes;
    int job_retire_delay;
    bit jobs_from_descriptors;
    bit hold_last_child;

    function automatic void bench_fail(string message);
        bench_errors++;
        if (bench_printed < 40) begin
            bench_printed++;
            $display("ERROR cycle %0d: %s", cycle, message);
        end
    endfunction

    function automatic int unsigned next_random();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    function automatic int pick(int limit);
        return int'(next_random() % limit);
    endfunction

    function automatic bit [127:0] random_line();
        return {next_random(), next_random(), next_random(), next_random()};
    endfunction

    // ----------------------------------------------------------------
    // drivers and sampling

    task automatic drive_inputs();
        for (int port = 0; port < PORTS; port++) begin
            if (taken_last[port])
                presented[port] = null;
            taken_last[port] = 0;
            if (presented[port] == null && pending[port].size() > 0 && pending[port][0].not_before <= cycle)
                presented[port] = pending[port].pop_front();
            if (presented[port] != null) begin
                req_valid[port] = 1;
                req_opcode[port] = presented[port].opcode;
                req_operand[port] = presented[port].operand;
                req_tag[port] = presented[port].tag;
                req_data[port] = presented[port].data;
            end else begin
                req_valid[port] = 0;
                req_opcode[port] = '0;
                req_operand[port] = '0;
                req_tag[port] = '0;
                req_data[port] = '0;
            end
        end
        if (config_taken_last)
            config_presented = null;
        config_taken_last = 0;
        if (config_presented == null && config_pending.size() > 0 && config_pending[0].not_before <= cycle)
            config_presented = config_pending.pop_front();
        frontend_in_valid = (config_presented != null);
        frontend_in_data = (config_presented != null) ? config_presented.word : '0;
        case (out_ready_mode)
            0: frontend_out_ready = 1;
            1: frontend_out_ready = 0;
            default: frontend_out_ready = (pick(4) != 0);
        endcase
    endtask

    function automatic bit ports_closed();
        bit closed;
        closed = (frontend_in_ready === 1'b0);
        for (int port = 0; port < PORTS; port++)
            closed = closed && (req_ready[port] === 1'b0);
        return closed;
    endfunction

    function automatic bit outputs_quiet();
        bit quiet;
        quiet = ports_closed() && (frontend_out_valid === 1'b0);
        for (int port = 0; port < PORTS; port++)
            quiet = quiet && (rsp_valid[port] === 1'b0);
        return quiet;
    endfunction

    function automatic string ready_pins();
        return $sformatf("req_ready %b%b%b%b, frontend_in_ready %b", req_ready[3], req_ready[2], req_ready[1], req_ready[0],
                         frontend_in_ready);
    endfunction

    function automatic bit control_unknown();
        bit unknown;
        unknown = $isunknown(frontend_out_valid) || $isunknown(frontend_in_ready);
        for (int port = 0; port < PORTS; port++)
            unknown = unknown || $isunknown(req_ready[port]) || $isunknown(rsp_valid[port]);
        return unknown;
    endfunction

    function automatic void log_decision(longint issue, int port, bit [2:0] opcode, int tag, bit taken);
        decision_t entry;
        int place;
        entry.issue = issue;
        entry.port = port;
        entry.opcode = opcode;
        entry.tag = tag;
        entry.taken = taken;
        place = decisions.size();
        while (place > 0 && decisions[place - 1].issue > issue)
            place--;
        decisions.insert(place, entry);
    endfunction

    task automatic sample_outputs();
        // reset phase
        if (rst_n !== 1'b1) begin
            if (!in_reset) begin
                in_reset = 1;
                model.reset(cycle);
                decisions.delete();
            end
            // The first reset starts from power-up, where rst_n never fell.
            if (judging && edges_in_reset >= 2 && !ports_closed())
                bench_fail($sformatf("%s, %0d edges after rst_n fell; every ready is low from the second%s",
                                     ready_pins(), edges_in_reset, reset_context));
            if (edges_in_reset >= 3 && !outputs_quiet())
                bench_fail("a ready, response or front-end valid is not low three edges into reset");
            for (int port = 0; port < PORTS; port++)
                if (presented[port] != null && req_valid[port] && req_ready[port] === 1'b1) begin
                    presented[port].accepted = 1;
                    presented[port].discarded = 1;
                    taken_last[port] = 1;
                end
            if (config_presented != null && frontend_in_ready === 1'b1) begin
                config_presented.accepted = 1;
                config_presented.discarded = 1;
                config_taken_last = 1;
            end
            last_out_valid = 0;
            return;
        end
        if (in_reset) begin
            in_reset = 0;
            reset_release_cycle = cycle;
            waiting_for_ready = 1;
            judging = 1;
        end
        if (!judging)
            return;

        if (control_unknown())
            bench_fail("a ready or valid output is unknown after reset");

        if (waiting_for_ready) begin
            bit all_ready;
            all_ready = (frontend_in_ready === 1'b1);
            for (int port = 0; port < PORTS; port++)
                all_ready = all_ready && (req_ready[port] === 1'b1);
            if (all_ready) begin
                waiting_for_ready = 0;
                open_edge = edges_since_release;
            end
            else if (cycle - reset_release_cycle >= 16) begin
                bench_fail("ready has not risen on every port 16 cycles after reset");
                waiting_for_ready = 0;
            end
        end

        // +trace_from=N prints the pins for 60 cycles
        if (trace_from > 0 && cycle >= trace_from && cycle < trace_from + 60) begin
            for (int port = 0; port < PORTS; port++)
                $display("TRACE %0d port %0d req %0b/%0b code %0d operand %08h rsp %0b status %0d tag %0d", cycle, port,
                         req_valid[port], req_ready[port], req_opcode[port], req_operand[port], rsp_valid[port],
                         rsp_status[port], rsp_tag[port]);
            $display("TRACE %0d out %0b/%0b %016h in %0b/%0b %016h", cycle, frontend_out_valid, frontend_out_ready,
                     frontend_out_data, frontend_in_valid, frontend_in_ready, frontend_in_data);
        end

        // requests
        for (int port = 0; port < PORTS; port++)
            if (presented[port] != null && req_valid[port] && req_ready[port] === 1'b1) begin
                model.accept(presented[port], cycle);
                taken_last[port] = 1;
                if (presented[port].opcode == OP_WRITE)
                    write_accepts[port]++;
                if (presented[port].opcode == OP_CANCEL)
                    log_decision(cycle + 1, port, OP_CANCEL, int'(presented[port].tag), 0);
            end

        // responses, in request order on each port
        for (int port = 0; port < PORTS; port++)
            if (rsp_valid[port] === 1'b1) begin
                trm_request answered;
                answered = model.response(port, cycle, rsp_status[port], rsp_tag[port], rsp_data[port]);
                assert (answered != null)
                else bench_fail($sformatf("port %0d: response (status %0d, tag %0d) with no request owed one",
                                          port, rsp_status[port], rsp_tag[port]));
                if (answered != null && answered.opcode == OP_READ)
                    read_responses[port]++;
                if (answered != null && answered.opcode == OP_ALLOC)
                    log_decision(cycle - 7, port, OP_ALLOC, int'(rsp_tag[port]), rsp_status[port] != STATUS_RETRY);
            end

        // front-end link
        if (config_presented != null && frontend_in_ready === 1'b1) begin
            model.frontend_in(config_presented, cycle);
            config_taken_last = 1;
        end
        if (last_out_valid && !last_out_ready && (frontend_out_valid !== 1'b1 || frontend_out_data !== last_out_data))
            bench_fail("frontend_out dropped or changed a word before it was taken");
        if (frontend_out_valid === 1'b1 && frontend_out_ready) begin
            frontend_words.push_back(frontend_out_data);
            frontend_word_cycles.push_back(cycle);
            if (model.frontend_out(cycle, frontend_out_data)) begin
                descriptors_seen.push_back(frontend_out_data);
                last_descriptor_cycle = cycle;
                if (retire_on_descriptor >= 0) begin
                    quick_retire = make(retire_on_descriptor, OP_RETIRE, 32'(frontend_out_data[57:48]), 0);
                    quick_descriptor_cycle = cycle;
                    pending[retire_on_descriptor].push_front(quick_retire);
                    retire_on_descriptor = -1;
                end
            end
        end
        last_out_valid = (frontend_out_valid === 1'b1);
        last_out_ready = frontend_out_ready;
        last_out_data = frontend_out_data;

        model.end_of_cycle(cycle);
    endtask

    always @(posedge clk)
        if (rst_n !== 1'b1) begin
            edges_in_reset = edges_in_reset + 1;
            edges_since_release = 0;
        end else begin
            edges_in_reset = 0;
            if (edges_since_release < 1000)
                edges_since_release = edges_since_release + 1;
        end

    // Inputs change on the falling edge and everything is sampled a quarter
    // period later, so a transfer is seen in the cycle whose rising edge ends it.
    initial begin
        for (int port = 0; port < PORTS; port++) begin
            req_valid[port] = 0;
            req_opcode[port] = '0;
            req_operand[port] = '0;
            req_tag[port] = '0;
            req_data[port] = '0;
        end
        frontend_in_valid = 0;
        frontend_in_data = '0;
        frontend_out_ready = 1;
        @(posedge clk);
        forever begin
            @(negedge clk);
            drive_inputs();
            #(period_ns / 4.0);
            sample_outputs();
        end
    end

    // ----------------------------------------------------------------
    // requests

    function automatic trm_request make(int port, bit [2:0] opcode, bit [31:0] operand, int tag,
                                        bit [127:0] data = '0);
        trm_request request;
        request = new(port, opcode, operand, 6'(tag), data);
        return request;
    endfunction

    function automatic void put(trm_request request);
        pending[request.port].push_back(request);
    endfunction

    task automatic await(trm_request request);
        while (!request.done())
            @(posedge clk);
    endtask

    task automatic await_config(trm_config access);
        while (!access.done())
            @(posedge clk);
    endtask

    // Forked helpers count themselves in running.
    task automatic join_all();
        while (running > 0)
            @(posedge clk);
    endtask

    task automatic wait_cycles(int count);
        repeat (count) @(posedge clk);
    endtask

    task automatic read_line(int port, int line, output trm_request request);
        request = make(port, OP_READ, 32'(line), line % 64);
        put(request);
    endtask

    function automatic trm_request write_line(int port, int line, bit [127:0] data);
        trm_request request;
        request = make(port, OP_WRITE, 32'(line), 0, data);
        put(request);
        return request;
    endfunction

    task automatic alloc_once(int port, int size, int tag, output trm_request request);
        request = make(port, OP_ALLOC, 32'(size), tag);
        put(request);
        await(request);
    endtask

    task automatic alloc_until_ok(int port, int size, int tag, output bit [63:0] grant, output longint first);
        trm_request request;
        first = -1;
        grant = '0;
        forever begin
            alloc_once(port, size, tag, request);
            if (first < 0)
                first = request.accept_cycle;
            if (request.discarded)
                return;
            if (request.status == STATUS_OK) begin
                grant = request.rsp_data[63:0];
                return;
            end
            if (request.status == STATUS_ERROR) begin
                bench_fail($sformatf("port %0d: ALLOC of %0d lines answered ERROR", port, size));
                return;
            end
        end
    endtask

    task automatic launch_once(int port, bit [63:0] grant, int children, output bit [1:0] status);
        trm_request request;
        request = make(port, OP_LAUNCH, launch_operand(int'(grant[9:0]), children), int'(grant[9:0]) % 64,
                       {64'd0, grant});
        put(request);
        await(request);
        status = request.status;
    endtask

    // A launch that goes ahead of the port's queued requests.
    task automatic launch_ahead(int port, bit [63:0] grant, int children, output bit [1:0] status);
        trm_request request;
        request = make(port, OP_LAUNCH, launch_operand(int'(grant[9:0]), children), int'(grant[9:0]) % 64,
                       {64'd0, grant});
        pending[port].push_front(request);
        await(request);
        status = request.status;
    endtask

    task automatic launch_until_ok(int port, bit [63:0] grant, int children, int gap);
        bit [1:0] status;
        forever begin
            launch_once(port, grant, children, status);
            if (status == STATUS_OK)
                return;
            if (status == STATUS_ERROR) begin
                bench_fail($sformatf("port %0d: LAUNCH of record %0d answered ERROR", port, grant[9:0]));
                return;
            end
            wait_cycles(gap);
        end
    endtask

    function automatic trm_request retire(int port, int record);
        trm_request request;
        request = make(port, OP_RETIRE, 32'(record), 0);
        put(request);
        return request;
    endfunction

    task automatic config_access(bit [63:0] word, output trm_config access);
        access = new(word);
        config_pending.push_back(access);
        await_config(access);
    endtask

    task automatic reg_read(bit [7:0] address, output bit [31:0] value);
        trm_config access;
        config_access(register_read_word(address), access);
        value = access.reply[31:0];
    endtask

    task automatic reg_write(bit [7:0] address, bit [31:0] value);
        trm_config access;
        config_access(register_write_word(address, value), access);
    endtask

    function automatic bit ports_idle();
        bit idle;
        idle = config_pending.size() == 0 && config_presented == null && jobs.size() == 0 &&
               delayed_retires.size() == 0 && model.in_flight() == 0;
        for (int port = 0; port < PORTS; port++)
            idle = idle && pending[port].size() == 0 && presented[port] == null;
        return idle;
    endfunction

    task automatic wait_idle();
        while (!ports_idle())
            @(posedge clk);
    endtask

    // Idle for long enough that every write has landed and every done record
    // has been released, then let the model take that as fact.
    task automatic quiesce();
        wait_idle();
        wait_cycles(200);
        model.settle(cycle);
    endtask

    task automatic expect_register(bit [7:0] address, bit [31:0] expected, string what);
        bit [31:0] value;
        reg_read(address, value);
        if (value != expected)
            bench_fail($sformatf("%s: register %02h reads %08h, %08h expected", what, address, value, expected));
    endtask

    // The documents give the other fields of RESERVATION only while one is held.
    task automatic expect_no_reservation(string what);
        bit [31:0] value;
        reg_read(REG_RESERVATION, value);
        if (value[31])
            bench_fail($sformatf("%s: RESERVATION reads %08h, none is held", what, value));
    endtask

    // Fills lines with known data from one port.
    task automatic fill_lines(int port, int first, int count, int stride);
        for (int index = 0; index < count; index++)
            void'(write_line(port, (first + index * stride) % LINES, random_line()));
    endtask

    // ----------------------------------------------------------------
    // child jobs

    function automatic void jobs_for(bit [63:0] descriptor);
        int children;
        int size;
        children = int'(descriptor[15:0]);
        size = int'(descriptor[26:16]);
        for (int child = 0; child < children; child++) begin
            job_t job;
            job.record = int'(descriptor[57:48]);
            job.base = int'(descriptor[44:32]);
            job.size = size;
            job.first = (size * child) / children;
            job.reads = (job_reads < 0 || job_reads > size) ? size : job_reads;
            job.passes = job_passes;
            job.retire_at = (hold_last_child && child == children - 1) ? -1 : cycle + job_retire_delay;
            jobs.push_back(job);
        end
    endfunction

    initial begin
        forever begin
            @(posedge clk);
            while (jobs_from_descriptors && descriptors_seen.size() > 0)
                jobs_for(descriptors_seen.pop_front());
        end
    end

    // Retires that a child sends after a delay, so that they do not block the
    // rest of its port's queue.
    initial begin
        forever begin
            trm_request waiting[$];
            @(posedge clk);
            waiting.delete();
            foreach (delayed_retires[index])
                if (delayed_retires[index].not_before <= cycle)
                    put(delayed_retires[index]);
                else
                    waiting.push_back(delayed_retires[index]);
            delayed_retires = waiting;
        end
    end

    task automatic worker(int port);
        forever begin
            @(posedge clk);
            if (workers_on[port] && pending[port].size() < 8 && jobs.size() > 0) begin
                job_t job;
                trm_request request;
                job = jobs.pop_front();
                for (int pass = 0; pass < job.passes; pass++)
                    for (int index = 0; index < job.reads; index++) begin
                        read_line(port, (job.base + (job.first + index) % job.size) % LINES, request);
                    end
                request = make(port, OP_RETIRE, 32'(job.record), 0);
                if (job.retire_at > cycle) begin
                    request.not_before = job.retire_at;
                    delayed_retires.push_back(request);
                end else if (job.retire_at >= 0)
                    put(request);
            end
        end
    endtask

    // ----------------------------------------------------------------
    // reset

    task automatic apply_reset(int cycles);
        @(negedge clk);
        rst_n = 0;
        for (int port = 0; port < PORTS; port++) begin
            for (int index = 0; index < pending[port].size(); index++)
                pending[port][index].discarded = 1;
            pending[port].delete();
            if (presented[port] != null)
                presented[port].discarded = 1;
            presented[port] = null;
        end
        foreach (config_pending[index])
            config_pending[index].discarded = 1;
        config_pending.delete();
        if (config_presented != null)
            config_presented.discarded = 1;
        config_presented = null;
        jobs.delete();
        delayed_retires.delete();
        descriptors_seen.delete();
        repeat (cycles) @(negedge clk);
        rst_n = 1;
    endtask

    task automatic wait_ready();
        bit all_ready;
        do begin
            @(posedge clk);
            all_ready = (frontend_in_ready === 1'b1);
            for (int port = 0; port < PORTS; port++)
                all_ready = all_ready && (req_ready[port] === 1'b1);
        end while (!all_ready && rst_n === 1'b1);
    endtask

    // ----------------------------------------------------------------
    // run: latency

    task automatic test_latency();
        trm_request request;
        int worst [4];
        int line;
        trm_request stream[$];
        bit [63:0] grant;
        longint first;
        bit [1:0] status;

        fill_lines(0, 64, 8, 1);
        wait_idle();
        wait_cycles(64);

        // one read at a time, every port and bank
        for (int pair = 0; pair < 4; pair++)
            worst[pair] = 0;
        for (int port = 0; port < PORTS; port++)
            for (int bank = 0; bank < BANKS; bank++) begin
                read_line(port, 64 + bank, request);
                await(request);
                if (request.rsp_cycle - request.accept_cycle != 8)
                    bench_fail($sformatf("port %0d: uncontended READ of bank %0d took %0d cycles", port, bank,
                                         request.rsp_cycle - request.accept_cycle));
                if (int'(request.rsp_cycle - request.accept_cycle) > worst[bank / 2])
                    worst[bank / 2] = int'(request.rsp_cycle - request.accept_cycle);
                wait_cycles(4);
            end
        $display("FIGURE read_latency_pair1_cycles %0d", worst[0]);
        $display("FIGURE read_latency_pair2_cycles %0d", worst[1]);
        $display("FIGURE read_latency_pair3_cycles %0d", worst[2]);
        $display("FIGURE read_latency_pair4_cycles %0d", worst[3]);
        if (worst[0] != 8 || worst[3] != 8)
            bench_fail($sformatf("read latency is %0d cycles at pair 1 and %0d at pair 4, not 8", worst[0], worst[3]));

        // a read every cycle on every port, never two in one bank
        for (int index = 0; index < 64; index++)
            for (int port = 0; port < PORTS; port++) begin
                line = 64 + (2 * port + index) % BANKS;
                read_line(port, line, request);
                stream.push_back(request);
            end
        foreach (stream[index]) begin
            await(stream[index]);
            if (stream[index].rsp_cycle - stream[index].accept_cycle != 8)
                bench_fail($sformatf("port %0d: READ in a conflict-free stream took %0d cycles", stream[index].port,
                                     stream[index].rsp_cycle - stream[index].accept_cycle));
        end

        // a read right behind the same port's write of the line, every port and bank
        stream.delete();
        for (int port = 0; port < PORTS; port++)
            for (int bank = 0; bank < BANKS; bank++) begin
                line = BANKS * (16 + port) + bank;
                void'(write_line(port, line, random_line()));
                read_line(port, line, request);
                stream.push_back(request);
            end
        foreach (stream[index])
            await(stream[index]);

        // one row in each of a bank's four SRAMs, written upwards and then
        // downwards, and read back after each pass
        stream.delete();
        for (int pass = 0; pass < 2; pass++) begin
            for (int bank = 0; bank < BANKS; bank++)
                for (int sram = 0; sram < 4; sram++)
                    void'(write_line(bank % PORTS, 2048 * (pass == 0 ? sram : 3 - sram) + BANKS * 40 + bank,
                                     random_line()));
            for (int bank = 0; bank < BANKS; bank++)
                for (int sram = 0; sram < 4; sram++) begin
                    read_line(bank % PORTS, 2048 * sram + BANKS * 40 + bank, request);
                    stream.push_back(request);
                end
        end
        foreach (stream[index])
            await(stream[index]);

        // allocation and launch answers take the same slot
        for (int port = 0; port < PORTS; port++) begin
            alloc_once(port, 4, port, request);
            if (request.status != STATUS_OK || request.rsp_cycle - request.accept_cycle != 8)
                bench_fail($sformatf("port %0d: lone ALLOC answered %0d after %0d cycles", port, request.status,
                                     request.rsp_cycle - request.accept_cycle));
            grant = request.rsp_data[63:0];
            request = make(port, OP_LAUNCH, launch_operand(int'(grant[9:0]), 0), 1, {64'd0, grant});
            put(request);
            await(request);
            if (request.status != STATUS_OK || request.rsp_cycle - request.accept_cycle != 8)
                bench_fail($sformatf("port %0d: lone LAUNCH answered %0d after %0d cycles", port, request.status,
                                     request.rsp_cycle - request.accept_cycle));
            wait_cycles(4);
        end
        quiesce();
        expect_register(REG_RING_STATUS, 32'd0, "ring empty after the latency runs");
    endtask

    // ----------------------------------------------------------------
    // run: workload

    task automatic produce(int port, int size, int children, int tag);
        bit [63:0] grant;
        longint first;
        int base;
        alloc_until_ok(port, size, tag, grant, first);
        base = int'(grant[28:16]);
        for (int index = 0; index < size; index++)
            void'(write_line(port, (base + index) % LINES, random_line()));
        launch_until_ok(port, grant, children, 16);
    endtask

    task automatic test_workload();
        longint window_start;
        longint window_end;
        longint counted;
        longint total;
        longint started [PORTS];

        jobs_from_descriptors = 1;
        job_reads = -1;
        job_passes = 1;
        job_retire_delay = 0;

        // records allocated, written and launched on every port
        for (int port = 0; port < PORTS; port++) begin
            automatic int worker_port = port;
            running++;
            fork
                begin
                    for (int record = 0; record < 4; record++)
                        produce(worker_port, 128, 4, worker_port * 8 + record);
                    running--;
                end
            join_none
        end
        join_all();
        while (descriptors_seen.size() > 0 || model.in_flight() > 0)
            @(posedge clk);
        wait_cycles(32);

        // children read every line of their record on all four ports
        for (int port = 0; port < PORTS; port++) begin
            started[port] = read_responses[port];
            workers_on[port] = 1;
        end
        do @(posedge clk);
        while (read_responses[0] == started[0] || read_responses[1] == started[1] ||
               read_responses[2] == started[2] || read_responses[3] == started[3]);
        wait_cycles(16);
        window_start = cycle;
        counted = 0;
        for (int port = 0; port < PORTS; port++)
            counted += read_responses[port];
        while (jobs.size() > 0)
            @(posedge clk);
        window_end = cycle;
        total = 0;
        for (int port = 0; port < PORTS; port++)
            total += read_responses[port];
        $display("NOTE read window from cycle %0d to %0d, %0d lines", window_start, window_end, total - counted);
        if (window_end - window_start < 1000)
            bench_fail("the sustained read window is shorter than 1,000 cycles");
        else begin
            longint rate;
            rate = ((total - counted) * 1000) / (window_end - window_start);
            $display("FIGURE read_lines_per_kcycle %0d", rate);
            if (rate < 3200)
                bench_fail($sformatf("sustained read rate %0d lines per 1,000 cycles, under 3,200", rate));
        end

        // producers and children side by side, then the ring drains
        for (int port = 0; port < PORTS; port++) begin
            automatic int worker_port = port;
            running++;
            fork
                begin
                    for (int record = 0; record < 3; record++)
                        produce(worker_port, 64, 4, 32 + worker_port * 8 + record);
                    running--;
                end
            join_none
        end
        join_all();
        quiesce();
        expect_register(REG_RING_STATUS, 32'd0, "ring empty after the workload");
        begin
            bit [31:0] head;
            reg_read(REG_HEAD, head);
            expect_register(REG_TAIL, head, "tail meets head after the workload");
        end
    endtask

    // ----------------------------------------------------------------
    // run: R1, back-to-back one-line records

    task automatic test_r1();
        longint window_start;
        longint window_end;
        int window;

        window = 3000;
        reg_write(REG_RECORD_LIMIT, 32);
        wait_cycles(40);
        stop_traffic = 0;
        shared_total = 0;
        window_start = cycle + 200;
        window_end = window_start + window;
        for (int port = 0; port < PORTS; port++) begin
            automatic int worker_port = port;
            running++;
            fork
                begin
                    begin
                        trm_request asked[$];
                        while (!stop_traffic) begin
                            if (pending[worker_port].size() == 0) begin
                                trm_request request;
                                request = make(worker_port, OP_ALLOC, 32'd1, worker_port);
                                put(request);
                                asked.push_back(request);
                            end
                            while (asked.size() > 0 && asked[0].done()) begin
                                trm_request answer;
                                answer = asked.pop_front();
                                if (answer.status == STATUS_OK) begin
                                    trm_request start;
                                    if (answer.rsp_cycle >= window_start && answer.rsp_cycle < window_end)
                                        shared_total++;
                                    start = make(worker_port, OP_LAUNCH, launch_operand(int'(answer.rsp_data[9:0]), 0),
                                                 8, answer.rsp_data);
                                    pending[worker_port].push_front(start);
                                end
                            end
                            @(posedge clk);
                        end
                        while (asked.size() > 0) begin
                            trm_request answer;
                            await(asked[0]);
                            answer = asked.pop_front();
                            if (answer.status == STATUS_OK)
                                put(make(worker_port, OP_LAUNCH, launch_operand(int'(answer.rsp_data[9:0]), 0), 8,
                                         answer.rsp_data));
                        end
                    end
                    running--;
                end
            join_none
        end
        while (cycle < window_end)
            @(posedge clk);
        stop_traffic = 1;
        join_all();
        $display("FIGURE r1_grants_per_kcycle %0d", (shared_total * 1000) / window);
        $display("FIGURE r1_releases_per_kcycle_min %0d", ((shared_total - 32) * 1000) / window);
        if (shared_total < window / 2 - 2)
            bench_fail($sformatf("%0d grants in %0d cycles; one every two cycles is due", shared_total, window));
        quiesce();
        expect_register(REG_RING_STATUS, 32'd0, "every one-line record released");
        reg_write(REG_RECORD_LIMIT, RECORDS);
    endtask

    // ----------------------------------------------------------------
    // run: R2, front end stalled under launch traffic

    task automatic test_r2();
        longint reads_before [PORTS];
        longint stall_start;
        int words_before;
        trm_config register_read;
        bit [63:0] first_word;
        bit [63:0] read_word;

        jobs_from_descriptors = 1;
        job_reads = -1;
        job_passes = 1;
        job_retire_delay = 0;

        for (int port = 0; port < PORTS; port++) begin
            automatic int worker_port = port;
            running++;
            fork
                begin
                    for (int record = 0; record < 10; record++) begin
                        bit [63:0] grant;
                        longint first;
                        alloc_until_ok(worker_port, 16, worker_port * 16 + record, grant, first);
                        shared_grants[worker_port].push_back(grant);
                        for (int index = 0; index < 16; index++)
                            void'(write_line(worker_port, (int'(grant[28:16]) + index) % LINES, random_line()));
                    end
                    running--;
                end
            join_none
        end
        join_all();

        // long-lived children keep reading through the stall
        job_passes = 150;
        for (int port = 0; port < PORTS; port++) begin
            launch_until_ok(port, shared_grants[port].pop_front(), 4, 8);
            workers_on[port] = 1;
        end
        while (descriptors_seen.size() > 0 || jobs.size() > 0)
            @(posedge clk);
        wait_cycles(40);
        job_passes = 1;

        stall_start = cycle;
        out_ready_mode = 1;
        for (int port = 0; port < PORTS; port++) begin
            reads_before[port] = read_responses[port];
            shared_count[port] = 0;
            shared_refused[port] = 0;
        end
        for (int port = 0; port < PORTS; port++) begin
            automatic int worker_port = port;
            running++;
            fork
                begin
                    begin
                        bit [63:0] waiting[$];
                        waiting = shared_grants[worker_port];
                        while (waiting.size() > 0 && cycle < stall_start + 1600) begin
                            bit [1:0] status;
                            launch_ahead(worker_port, waiting[0], 2, status);
                            if (status == STATUS_OK) begin
                                void'(waiting.pop_front());
                                shared_count[worker_port]++;
                            end else begin
                                shared_refused[worker_port]++;
                                wait_cycles(40);
                            end
                        end
                        shared_grants[worker_port] = waiting;
                    end
                    running--;
                end
            join_none
        end
        wait_cycles(100);
        read_word = register_read_word(REG_ID);
        register_read = new(read_word);
        config_pending.push_back(register_read);
        for (int index = 0; index < 8; index++) begin
            trm_config extra;
            bit [63:0] word;
            word = register_read_word(8'(index % 2 == 0 ? REG_RECORD_LIMIT : REG_CONTROL));
            extra = new(word);
            config_pending.push_back(extra);
        end
        while (cycle < stall_start + 2000)
            @(posedge clk);
        join_all();

        for (int port = 0; port < PORTS; port++) begin
            $display("NOTE port %0d: %0d launches taken and %0d refused while the front end stalled, %0d lines read",
                     port, shared_count[port], shared_refused[port], read_responses[port] - reads_before[port]);
            if (read_responses[port] - reads_before[port] < 200)
                bench_fail($sformatf("port %0d read only %0d lines while the front end stalled", port,
                                     read_responses[port] - reads_before[port]));
        end
        if (shared_refused[0] + shared_refused[1] + shared_refused[2] + shared_refused[3] == 0)
            bench_fail("no LAUNCH was refused while the front end stalled for 2,000 cycles");
        $display("FIGURE r2_launches_taken_while_stalled %0d", shared_count[0] + shared_count[1] + shared_count[2] + shared_count[3]);

        // The word on the link when it stalled must stay there, so the waiting
        // reply may only pass the descriptors queued behind it.
        words_before = frontend_words.size();
        first_word = frontend_out_data;
        out_ready_mode = 0;
        while (frontend_words.size() < words_before + 2)
            @(posedge clk);
        if (frontend_words[words_before][63:62] != 2'd2 &&
            (frontend_words[words_before] != first_word || frontend_words[words_before + 1][63:62] != 2'd2))
        begin
            int place;
            await_config(register_read);
            place = 0;
            while (words_before + place < frontend_words.size() && frontend_words[words_before + place][63:62] != 2'd2)
                place++;
            bench_fail($sformatf("the register reply waiting since cycle %0d left as word %0d after the stall, behind %0d descriptors",
                                 register_read.accept_cycle, place + 1, place));
        end

        // every record still waiting is launched now
        for (int port = 0; port < PORTS; port++) begin
            automatic int worker_port = port;
            running++;
            fork
                begin
                    while (shared_grants[worker_port].size() > 0)
                        launch_until_ok(worker_port, shared_grants[worker_port].pop_front(), 2, 8);
                    running--;
                end
            join_none
        end
        join_all();
        quiesce();
        expect_register(REG_RING_STATUS, 32'd0, "every record released after the stall");
    endtask

    // ----------------------------------------------------------------
    // run: R3, writers beside a bank saturated by reads

    task automatic test_r3();
        int bank;
        int window;
        longint window_start;
        longint reads_start;
        longint writes_start [PORTS];
        longint reads_count;
        longint writes_count [PORTS];
        longint reads_before [PORTS];
        longint reads_taken [PORTS];
        longint fewest;
        trm_request request;

        bank = 3;
        window = 2400;
        fill_lines(3, bank, 64, BANKS);
        quiesce();
        stop_traffic = 0;
        for (int port = 0; port <= 2; port++) begin
            automatic int worker_port = port;
            running++;
            fork
                begin
                    begin
                        int index;
                        index = 0;
                        while (!stop_traffic) begin
                            if (pending[worker_port].size() < 4) begin
                                if (worker_port == 0)
                                    read_line(0, bank + BANKS * (index % 64), request);
                                else
                                    void'(write_line(worker_port, bank + BANKS * (100 * worker_port + index % 64),
                                                     random_line()));
                                index++;
                            end
                            @(posedge clk);
                        end
                    end
                    running--;
                end
            join_none
        end
        wait_cycles(300);
        window_start = cycle;
        reads_start = read_responses[0];
        for (int port = 0; port < PORTS; port++)
            writes_start[port] = write_accepts[port];
        wait_cycles(window);
        reads_count = read_responses[0] - reads_start;
        for (int port = 0; port < PORTS; port++)
            writes_count[port] = write_accepts[port] - writes_start[port];
        stop_traffic = 1;
        join_all();
        $display("FIGURE r3_reads_per_kcycle %0d", (reads_count * 1000) / window);
        $display("FIGURE r3_writes_port1_per_kcycle %0d", (writes_count[1] * 1000) / window);
        $display("FIGURE r3_writes_port2_per_kcycle %0d", (writes_count[2] * 1000) / window);
        for (int port = 1; port <= 2; port++)
            if (writes_count[port] < window / 16 - 8)
                bench_fail($sformatf("port %0d wrote %0d lines in %0d cycles beside the reads; its slot gives at least %0d",
                                     port, writes_count[port], window, window / 16 - 8));
        if (reads_count < window / 2)
            bench_fail($sformatf("the reading port got %0d lines in %0d cycles", reads_count, window));

        // the written lines read back from a third port
        quiesce();
        for (int port = 1; port <= 2; port++)
            for (int index = 0; index < 64; index++)
                read_line(3, bank + BANKS * (100 * port + index), request);
        quiesce();

        // Every bank in turn is kept busy by one port's reads while the other
        // three write a burst of eight lines into it, more than their queues
        // hold, and then read the lines back. A second round changes the
        // reading port, so every port writes into every bank beside reads.
        for (int round = 0; round < 2 * BANKS; round++) begin
            int busy;
            int reader;
            longint burst_start;
            trm_request readbacks[$];
            busy = round % BANKS;
            reader = (busy + 2 * (round / BANKS)) % PORTS;
            stop_traffic = 0;
            running++;
            fork
                begin
                    while (!stop_traffic) begin
                        if (pending[reader].size() < 4)
                            read_line(reader, busy + BANKS * pick(64), request);
                        @(posedge clk);
                    end
                    running--;
                end
            join_none
            wait_cycles(16);
            burst_start = cycle;
            for (int port = 0; port < PORTS; port++)
                if (port != reader) begin
                    for (int index = 0; index < 8; index++)
                        void'(write_line(port, busy + BANKS * (200 + 16 * port + index), random_line()));
                    for (int index = 0; index < 8; index++) begin
                        read_line(port, busy + BANKS * (200 + 16 * port + index), request);
                        readbacks.push_back(request);
                    end
                end
            foreach (readbacks[index])
                await(readbacks[index]);
            if (cycle - burst_start > 600)
                bench_fail($sformatf("write bursts into bank %0d beside the reads took %0d cycles", busy,
                                     cycle - burst_start));
            stop_traffic = 1;
            join_all();
        end
        quiesce();

        // four ports reading one bank take turns, in every bank
        window = 200;
        fewest = window;
        stop_traffic = 0;
        bank = 0;
        for (int port = 0; port < PORTS; port++) begin
            automatic int worker_port = port;
            running++;
            fork
                begin
                    int index;
                    index = 0;
                    while (!stop_traffic) begin
                        if (pending[worker_port].size() < 4) begin
                            read_line(worker_port, bank + BANKS * (index % 64), request);
                            index++;
                        end
                        @(posedge clk);
                    end
                    running--;
                end
            join_none
        end
        for (int shared = 0; shared < BANKS; shared++) begin
            bank = shared;
            wait_cycles(40);
            for (int port = 0; port < PORTS; port++)
                reads_before[port] = read_responses[port];
            wait_cycles(window);
            for (int port = 0; port < PORTS; port++) begin
                reads_taken[port] = read_responses[port] - reads_before[port];
                if (reads_taken[port] < fewest)
                    fewest = reads_taken[port];
                if (reads_taken[port] < window / 4 - 16)
                    bench_fail($sformatf("port %0d read %0d lines of bank %0d, shared by four readers, in %0d cycles",
                                         port, reads_taken[port], shared, window));
            end
        end
        stop_traffic = 1;
        join_all();
        $display("FIGURE r3_shared_bank_reads_min_per_kcycle %0d", (fewest * 1000) / window);
        quiesce();
    endtask

    // ----------------------------------------------------------------
    // run: R5, a large request among small_size ones

    task automatic test_r5();
        int worst;
        int small_size;
        int delay;
        int bound;

        small_size = 128;
        delay = 600;
        bound = 2 * delay;
        jobs_from_descriptors = 1;
        job_reads = 2;
        job_passes = 1;
        job_retire_delay = delay;
        for (int port = 1; port < PORTS; port++)
            workers_on[port] = 1;
        stop_traffic = 0;
        for (int port = 1; port < PORTS; port++) begin
            automatic int worker_port = port;
            running++;
            fork
                begin
                    while (!stop_traffic) begin
                        bit [63:0] grant;
                        longint first;
                        alloc_until_ok(worker_port, small_size, 1, grant, first);
                        launch_until_ok(worker_port, grant, 1, 8);
                    end
                    running--;
                end
            join_none
        end
        wait_cycles(2500);
        worst = 0;
        for (int round = 0; round < 3; round++) begin
            bit [63:0] grant;
            longint first;
            bit [31:0] status;

            // A port that is refused until it holds refills slowly, so the
            // ring is given up to about 1,500 cycles to fill.
            for (int poll = 0; poll < 50; poll++) begin
                reg_read(REG_RING_STATUS, status);
                if (int'(status[13:0]) > LINES - MAX_SIZE)
                    break;
                wait_cycles(20);
            end
            if (int'(status[13:0]) <= LINES - MAX_SIZE)
                bench_fail($sformatf("only %0d lines in use before large request %0d; the ring should be full", status[13:0],
                                     round));
            alloc_until_ok(0, MAX_SIZE, 7, grant, first);
            $display("NOTE large ALLOC %0d granted %0d cycles after its first attempt", round, cycle - first);
            if (cycle - first > worst)
                worst = int'(cycle - first);
            launch_until_ok(0, grant, 1, 8);
            wait_cycles(300);
        end
        stop_traffic = 1;
        join_all();
        $display("FIGURE r5_max_wait_cycles %0d", worst);
        if (worst > bound)
            bench_fail($sformatf("the 1,024-line request waited %0d cycles, over %0d", worst, bound));
        quiesce();
        expect_register(REG_RING_STATUS, 32'd0, "ring empty after the large requests");
    endtask

    // ----------------------------------------------------------------
    // run: errors

    task automatic test_errors();
        trm_request request;
        bit [63:0] grant;
        bit [63:0] first_grant;
        bit [63:0] idle_grant;
        bit [63:0] waiting_grant;
        longint first;
        bit [1:0] status;

        // requests the port refuses
        alloc_once(0, 0, 1, request);
        if (request.status != STATUS_ERROR)
            bench_fail("ALLOC of 0 lines not answered ERROR");
        wait_cycles(4);
        alloc_once(1, 1025, 1, request);
        if (request.status != STATUS_ERROR)
            bench_fail("ALLOC of 1,025 lines not answered ERROR");
        put(make(2, 3'd6, 32'hffff_ffff, 3));
        put(make(3, 3'd7, 32'h0, 4));
        quiesce();
        expect_register(REG_REQUEST_ERRORS, 32'd4, "two bad sizes and two reserved codes");

        // launches
        launch_once(0, grant_word(5, 0, 1), 1, status);
        if (status != STATUS_ERROR)
            bench_fail("LAUNCH of a record never granted not answered ERROR");
        alloc_until_ok(1, 8, 2, first_grant, first);
        alloc_until_ok(1, 8, 2, idle_grant, first);
        alloc_until_ok(1, 8, 2, waiting_grant, first);
        for (int index = 0; index < 8; index++)
            void'(write_line(1, int'(first_grant[28:16]) + index, random_line()));
        grant = first_grant;
        grant[9:0] = first_grant[9:0] + 10'd1;
        request = make(1, OP_LAUNCH, launch_operand(int'(first_grant[9:0]), 1), 2, {64'd0, grant});
        put(request);
        await(request);
        if (request.status != STATUS_ERROR)
            bench_fail("LAUNCH whose grant word names another record not answered ERROR");
        launch_once(1, first_grant, 1, status);
        if (status != STATUS_OK)
            bench_fail("LAUNCH of an allocated record not answered OK");
        launch_once(1, first_grant, 1, status);
        if (status != STATUS_ERROR)
            bench_fail("second LAUNCH of a record not answered ERROR");
        launch_once(2, grant_word(700, 0, 1), 1, status);
        if (status != STATUS_ERROR)
            bench_fail("LAUNCH of record 700 not answered ERROR");
        while (descriptors_seen.size() == 0)
            @(posedge clk);
        void'(descriptors_seen.pop_front());

        // retires
        void'(retire(2, int'(waiting_grant[9:0])));
        void'(retire(3, int'(first_grant[9:0])));
        wait_cycles(30);
        void'(retire(3, int'(first_grant[9:0])));
        void'(retire(0, 900));
        launch_once(1, idle_grant, 0, status);
        quiesce();
        void'(retire(0, int'(idle_grant[9:0])));
        launch_once(2, idle_grant, 0, status);
        if (status != STATUS_ERROR)
            bench_fail("LAUNCH of a released record not answered ERROR");
        quiesce();
        expect_register(REG_LAUNCH_ERRORS, 32'd5, "five bad launches");
        expect_register(REG_RETIRE_ERRORS, 32'd4, "four dropped retires");
        expect_register(REG_REQUEST_ERRORS, 32'd4, "request errors unchanged");

        // enable, clear and unmapped registers
        reg_write(REG_CONTROL, 32'h0);
        wait_cycles(CONFIG_WINDOW + 4);
        expect_register(REG_CONTROL, 32'h0, "allocation disabled");
        alloc_once(0, 4, 9, request);
        if (request.status != STATUS_RETRY)
            bench_fail("ALLOC with allocation disabled not answered RETRY");
        reg_write(REG_CONTROL, 32'h5);
        wait_cycles(CONFIG_WINDOW + 4);
        expect_register(REG_CONTROL, 32'h1, "enable set, clear reads 0");
        expect_register(REG_LAUNCH_ERRORS, 32'd0, "launch errors cleared");
        expect_register(REG_RETIRE_ERRORS, 32'd0, "retire errors cleared");
        expect_register(REG_REQUEST_ERRORS, 32'd0, "request errors cleared");
        reg_write(8'h09, 32'h55);
        reg_write(8'h30, 32'h1234);
        expect_register(8'h30, 32'h0, "unmapped address");
        expect_register(REG_ID, RECORDS, "identity");
        begin
            trm_config ignored;
            bit [63:0] word;
            word = {2'd2, 6'd0, REG_ID, 48'd0};
            ignored = new(word);
            config_pending.push_back(ignored);
            word = {2'd3, 6'd0, REG_ID, 48'd0};
            ignored = new(word);
            config_pending.push_back(ignored);
        end
        quiesce();
        alloc_once(0, 4, 9, request);
        launch_until_ok(0, request.rsp_data[63:0], 0, 8);
        launch_until_ok(1, waiting_grant, 0, 8);
        quiesce();
        expect_register(REG_RING_STATUS, 32'd0, "ring empty after the error cases");
    endtask

    // ----------------------------------------------------------------
    // run: ring

    task automatic test_ring();
        bit [63:0] grant;
        longint first;
        trm_request request;
        bit [31:0] value;

        expect_register(REG_HEAD, 32'd0, "head after reset");
        expect_register(REG_TAIL, 32'd0, "tail after reset");
        expect_register(REG_RING_STATUS, 32'd0, "ring after reset");
        expect_register(REG_RECORD_LIMIT, RECORDS, "record limit after reset");

        // wrap with the phase bit
        for (int index = 0; index < 9; index++) begin
            alloc_until_ok(index % PORTS, 1000, index, grant, first);
            launch_until_ok(index % PORTS, grant, 0, 8);
        end
        quiesce();
        expect_register(REG_HEAD, {5'd0, 1'b0, 10'd9, 2'd0, 1'b1, 13'(9000 - LINES)}, "head after one wrap");
        expect_register(REG_TAIL, {5'd0, 1'b0, 10'd9, 2'd0, 1'b1, 13'(9000 - LINES)}, "tail after one wrap");

        // full
        for (int index = 0; index < 8; index++) begin
            alloc_until_ok(1, MAX_SIZE, 2, grant, first);
            shared_records.push_back(grant);
        end
        quiesce();
        expect_register(REG_RING_STATUS, {6'd0, 10'd8, 2'd0, 14'(LINES)}, "ring full");
        alloc_once(2, 1, 5, request);
        if (request.status != STATUS_RETRY)
            bench_fail("ALLOC into a full ring not answered RETRY");
        quiesce();
        expect_register(REG_RESERVATION, {1'b1, 5'd0, 2'd2, 2'd0, 6'd5, 5'd0, 11'd1}, "reservation of the refused ALLOC");
        launch_until_ok(3, shared_records.pop_front(), 0, 8);
        quiesce();
        alloc_once(2, 1, 5, request);
        if (request.status != STATUS_OK)
            bench_fail("reserved ALLOC not granted after a release");
        launch_until_ok(2, request.rsp_data[63:0], 0, 8);

        // empty
        while (shared_records.size() > 0)
            launch_until_ok(0, shared_records.pop_front(), 0, 8);
        quiesce();
        expect_register(REG_RING_STATUS, 32'd0, "ring empty again");
        reg_read(REG_HEAD, value);
        expect_register(REG_TAIL, value, "tail meets head");

        // every record number in use
        for (int port = 0; port < PORTS; port++) begin
            automatic int worker_port = port;
            running++;
            fork
                begin
                    for (int index = 0; index < RECORDS / PORTS; index++) begin
                        bit [63:0] each;
                        longint start;
                        alloc_until_ok(worker_port, 1, worker_port, each, start);
                        shared_records.push_back(each);
                    end
                    running--;
                end
            join_none
        end
        join_all();
        quiesce();
        expect_register(REG_RING_STATUS, {6'd0, 10'(RECORDS), 2'd0, 14'(RECORDS)}, "every record number in use");
        alloc_once(0, 1, 7, request);
        if (request.status != STATUS_RETRY)
            bench_fail("ALLOC with every record number in use not answered RETRY");
        while (shared_records.size() > 0)
            launch_until_ok(1, shared_records.pop_front(), 0, 8);
        quiesce();
        alloc_once(0, 1, 7, request);
        if (request.status != STATUS_OK)
            bench_fail("ALLOC not granted once record numbers were free");
        launch_until_ok(0, request.rsp_data[63:0], 0, 8);
        quiesce();
        reg_read(REG_HEAD, value);
        if (value[26] != 1'b1)
            bench_fail($sformatf("head record phase not set after %0d records (HEAD %08h)", RECORDS, value));

        // record limit
        reg_write(REG_RECORD_LIMIT, 32'hffff_fc03);
        wait_cycles(CONFIG_WINDOW + 4);
        expect_register(REG_RECORD_LIMIT, 3, "record limit keeps bits 9 to 0");
        for (int index = 0; index < 3; index++) begin
            alloc_until_ok(0, 2, 10, grant, first);
            shared_records.push_back(grant);
        end
        alloc_once(1, 2, 11, request);
        if (request.status != STATUS_RETRY)
            bench_fail("ALLOC over the record limit not answered RETRY");
        quiesce();
        reg_write(REG_CONTROL, 32'h3);
        reg_write(REG_RECORD_LIMIT, 1023);
        wait_cycles(CONFIG_WINDOW + 4);
        expect_register(REG_RECORD_LIMIT, 1023, "record limit above R");
        alloc_once(1, 2, 11, request);
        if (request.status != STATUS_OK)
            bench_fail("ALLOC with a record limit above R not granted");
        shared_records.push_back(request.rsp_data[63:0]);
        while (shared_records.size() > 0)
            launch_until_ok(2, shared_records.pop_front(), 0, 8);
        quiesce();
        expect_register(REG_RING_STATUS, 32'd0, "ring empty at the end");
    endtask

    // ----------------------------------------------------------------
    // run: hazards

    task automatic test_hazards();
        trm_request request;
        trm_request first_read;
        trm_request second_read;
        bit [63:0] grant;
        bit [63:0] filler [$];
        longint first;
        bit [1:0] status;

        // (a) two reads of one bank, then an ALLOC behind one of them
        fill_lines(3, 0, 4, BANKS);
        quiesce();
        for (int round = 0; round < 8; round++) begin
            int left;
            int right;
            left = round % PORTS;
            right = (round + 1 + round / PORTS) % PORTS;
            read_line(left, BANKS * (round % 4), first_read);
            read_line(right, BANKS * ((round + 1) % 4), second_read);
            request = make(left, OP_ALLOC, 32'd2, 20 + round);
            request.not_before = cycle + 2;
            put(request);
            await(request);
            await(first_read);
            await(second_read);
            if (request.rsp_cycle <= first_read.rsp_cycle)
                bench_fail("ALLOC answered ahead of the READ before it on the same port");
            if (request.status == STATUS_OK)
                launch_until_ok(left, request.rsp_data[63:0], 0, 8);
            wait_cycles(8);
        end
        quiesce();

        // (b) a reservation belongs to its port and tag
        alloc_until_ok(1, MAX_SIZE, 1, grant, first);
        filler.push_back(grant);
        for (int index = 0; index < 7; index++) begin
            alloc_until_ok(1, 1023, 1, grant, first);
            filler.push_back(grant);
        end
        alloc_once(0, MAX_SIZE, 5, request);
        if (request.status != STATUS_RETRY)
            bench_fail("1,024-line ALLOC with 7 lines free not answered RETRY");
        quiesce();
        expect_register(REG_RESERVATION, {1'b1, 5'd0, 2'd0, 2'd0, 6'd5, 5'd0, 11'd1024}, "reservation of port 0 tag 5");
        expect_register(REG_RING_STATUS, {1'b1, 5'd0, 10'd8, 2'd0, 14'(LINES - 7)}, "ring status with a reservation");
        launch_until_ok(1, filler.pop_front(), 0, 8);
        quiesce();
        alloc_once(0, 16, 6, request);
        if (request.status != STATUS_RETRY)
            bench_fail("another tag on the reserving port took reserved lines");
        alloc_once(1, 16, 5, request);
        if (request.status != STATUS_RETRY)
            bench_fail("the reserving tag on another port took reserved lines");
        alloc_once(1, 600, 5, request);
        if (request.status != STATUS_RETRY)
            bench_fail("a 600-line ALLOC with the reserving tag on another port was not refused");
        alloc_once(1, MAX_SIZE, 5, request);
        if (request.status != STATUS_RETRY)
            bench_fail("a 1,024-line ALLOC with the reserving tag on another port was not refused");
        alloc_once(1, 2, 5, request);
        if (request.status != STATUS_OK)
            bench_fail("a 2-line ALLOC with the reserving tag on another port was refused beside the reservation");
        else
            filler.push_back(request.rsp_data[63:0]);
        quiesce();
        expect_register(REG_RESERVATION, {1'b1, 5'd0, 2'd0, 2'd0, 6'd5, 5'd0, 11'd1024},
                        "reservation kept by port 0 tag 5 after port 1 used the tag");
        alloc_once(0, 4, 6, request);
        if (request.status != STATUS_OK)
            bench_fail("a small_size ALLOC beside the reservation was refused");
        else
            filler.push_back(request.rsp_data[63:0]);
        alloc_once(0, MAX_SIZE, 5, request);
        if (request.status != STATUS_OK)
            bench_fail("the reservation's own port and tag were refused");
        else
            filler.push_back(request.rsp_data[63:0]);
        quiesce();
        expect_no_reservation("reservation ends with its grant");
        alloc_once(2, 512, 9, request);
        if (request.status != STATUS_RETRY)
            bench_fail("512-line ALLOC into a full ring not answered RETRY");
        put(make(2, OP_CANCEL, 32'd0, 8));
        quiesce();
        expect_register(REG_RESERVATION, {1'b1, 5'd0, 2'd2, 2'd0, 6'd9, 5'd0, 11'd512}, "CANCEL of another tag");
        put(make(2, OP_CANCEL, 32'd0, 9));
        quiesce();
        expect_no_reservation("CANCEL ends the reservation");
        launch_until_ok(1, filler.pop_front(), 0, 8);
        quiesce();
        alloc_once(3, 1000, 1, request);
        if (request.status != STATUS_OK)
            bench_fail("ALLOC refused after CANCEL");
        else
            filler.push_back(request.rsp_data[63:0]);
        alloc_once(1, MAX_SIZE, 3, request);
        quiesce();
        reg_write(REG_CONTROL, 32'h3);
        wait_cycles(CONFIG_WINDOW + 4);
        expect_no_reservation("CLEAR_RESERVATION");
        while (filler.size() > 0)
            launch_until_ok(2, filler.pop_front(), 0, 8);
        quiesce();

        // (c) launches while the launching port's writes wait in a bank kept
        // busy by reads and by another port's writes
        begin
            bit [63:0] record_x;
            bit [63:0] record_f;
            bit [63:0] record_y;
            bit [63:0] record_z;
            int busy_line;
            alloc_until_ok(0, 8, 1, record_x, first);
            for (int index = 0; index < 8; index++) begin
                alloc_until_ok(2, index < 7 ? MAX_SIZE : MAX_SIZE - 8, 1, record_f, first);
                launch_until_ok(2, record_f, 0, 8);
            end
            busy_line = int'(record_x[28:16]);
            stop_traffic = 0;
            for (int port = 1; port <= 2; port++) begin
                automatic int worker_port = port;
                running++;
                fork
                    begin
                        while (!stop_traffic) begin
                            if (pending[worker_port].size() < 4) begin
                                if (worker_port == 1)
                                    read_line(1, (busy_line + BANKS * (2 + pick(8))) % LINES, first_read);
                                else
                                    void'(write_line(2, (busy_line + BANKS * (16 + pick(32))) % LINES, random_line()));
                            end
                            @(posedge clk);
                        end
                        running--;
                    end
                join_none
            end
            wait_cycles(40);
            descriptors_seen.delete();

            // no children: record X must not be released before its lines are written
            for (int round = 0; round < 4; round++)
                void'(write_line(0, busy_line, random_line()));
            for (int index = 1; index < 8; index++)
                void'(write_line(0, (busy_line + index) % LINES, random_line()));
            launch_until_ok(0, record_x, 0, 8);
            alloc_until_ok(3, 8, 1, record_y, first);
            if (record_y[28:16] != record_x[28:16])
                bench_fail($sformatf("record Y at line %0d, not on record X's lines", record_y[28:16]));
            for (int index = 0; index < 8; index++)
                void'(write_line(3, (int'(record_y[28:16]) + index) % LINES, random_line()));
            for (int index = 0; index < 8; index++)
                read_line(3, (int'(record_y[28:16]) + index) % LINES, request);
            launch_until_ok(3, record_y, 1, 8);
            while (descriptors_seen.size() == 0)
                @(posedge clk);
            void'(descriptors_seen.pop_front());
            for (int index = 0; index < 8; index++)
                read_line(0, (int'(record_y[28:16]) + index) % LINES, request);
            void'(retire(0, int'(record_y[9:0])));

            // children: no child reads before the launching port's writes land
            alloc_until_ok(0, 8, 2, record_z, first);
            for (int round = 0; round < 4; round++)
                void'(write_line(0, int'(record_z[28:16]), random_line()));
            for (int index = 1; index < 8; index++)
                void'(write_line(0, (int'(record_z[28:16]) + index) % LINES, random_line()));
            launch_until_ok(0, record_z, 1, 8);
            while (descriptors_seen.size() == 0)
                @(posedge clk);
            void'(descriptors_seen.pop_front());
            for (int index = 0; index < 8; index++)
                read_line(3, (int'(record_z[28:16]) + index) % LINES, request);
            void'(retire(3, int'(record_z[9:0])));
            wait_cycles(200);
            stop_traffic = 1;
            join_all();
        end
        quiesce();

        // (e) one record launched by two ports in one cycle
        begin
            trm_request lower;
            trm_request higher;
            alloc_until_ok(0, 4, 3, grant, first);
            wait_cycles(4);
            lower = make(1, OP_LAUNCH, launch_operand(int'(grant[9:0]), 0), 1, {64'd0, grant});
            higher = make(2, OP_LAUNCH, launch_operand(int'(grant[9:0]), 0), 2, {64'd0, grant});
            put(higher);
            put(lower);
            await(lower);
            await(higher);
            if (lower.accept_cycle != higher.accept_cycle)
                bench_fail("the two launches of one record were not accepted in one cycle");
            else if (lower.status != STATUS_OK || higher.status != STATUS_ERROR)
                bench_fail($sformatf("launches of one record in one cycle answered %0d on port 1 and %0d on port 2",
                                     lower.status, higher.status));
        end
        quiesce();

        // (f) Zero-child launches right behind their writes: one into a pair 4
        // bank kept busy by another port's reads, then a second one issued while
        // the first record's write_done is still on its way. A new owner of the
        // lines asks for them all the time and must read back its own data.
        begin
            bit [63:0] record_x;
            bit [63:0] record_a;
            bit [63:0] record_b;
            bit [63:0] record_y;
            bit [31:0] head;
            trm_request launches[$];
            int busy_bank;
            int left;

            busy_bank = 7;
            reg_read(REG_HEAD, head);
            left = (busy_bank - int'(head[2:0]) + BANKS) % BANKS;
            if (left > 0) begin
                alloc_until_ok(1, left, 1, grant, first);
                launch_until_ok(1, grant, 0, 8);
            end
            alloc_until_ok(1, 1, 1, record_x, first);
            alloc_until_ok(1, 1, 1, record_a, first);
            alloc_until_ok(1, 2, 1, record_b, first);
            if (int'(record_x[18:16]) != busy_bank)
                bench_fail($sformatf("record X at line %0d, not in bank %0d", record_x[28:16], busy_bank));
            left = LINES - 4;
            while (left > 0) begin
                int size;
                size = left > MAX_SIZE ? MAX_SIZE : left;
                alloc_until_ok(2, size, 1, grant, first);
                launch_until_ok(2, grant, 0, 8);
                left -= size;
            end
            stop_traffic = 0;
            running++;
            fork
                begin
                    while (!stop_traffic) begin
                        if (pending[2].size() < 4)
                            read_line(2, busy_bank + BANKS * pick(64), first_read);
                        @(posedge clk);
                    end
                    running--;
                end
            join_none
            wait_cycles(20);
            descriptors_seen.delete();
            void'(write_line(1, int'(record_x[28:16]), random_line()));
            launches.push_back(make(1, OP_LAUNCH, launch_operand(int'(record_x[9:0]), 0), 1, {64'd0, record_x}));
            put(launches[$]);
            running++;
            fork
                begin
                    alloc_until_ok(3, 4, 2, record_y, first);
                    running--;
                end
            join_none
            await(launches[$]);

            // X's write has landed by now, so both launches find room in the queue
            wait_cycles(24);
            void'(write_line(1, int'(record_a[28:16]), random_line()));
            void'(write_line(1, int'(record_b[28:16]), random_line()));
            void'(write_line(1, (int'(record_b[28:16]) + 1) % LINES, random_line()));
            launches.push_back(make(1, OP_LAUNCH, launch_operand(int'(record_a[9:0]), 0), 2, {64'd0, record_a}));
            put(launches[$]);
            launches.push_back(make(1, OP_LAUNCH, launch_operand(int'(record_b[9:0]), 0), 3, {64'd0, record_b}));
            put(launches[$]);
            foreach (launches[index]) begin
                await(launches[index]);
                if (launches[index].status != STATUS_OK)
                    bench_fail($sformatf("zero-child LAUNCH %0d behind its write answered %0d", index,
                                         launches[index].status));
            end
            while (record_y == '0)
                @(posedge clk);
            if (record_y[28:16] != record_x[28:16])
                bench_fail($sformatf("record Y at line %0d, not on record X's line %0d", record_y[28:16],
                                     record_x[28:16]));
            for (int index = 0; index < 4; index++)
                void'(write_line(3, (int'(record_y[28:16]) + index) % LINES, random_line()));
            launch_until_ok(3, record_y, 1, 8);
            while (descriptors_seen.size() == 0)
                @(posedge clk);
            void'(descriptors_seen.pop_front());
            for (int index = 0; index < 4; index++)
                read_line(0, (int'(record_y[28:16]) + index) % LINES, request);
            void'(retire(0, int'(record_y[9:0])));
            wait_cycles(40);
            stop_traffic = 1;
            join_all();
        end
        quiesce();

        // (g) A launch k cycles after the WRITE before it, for k from 1 to 12,
        // into pair 1 and pair 4, with no child and with one. Nothing else runs.
        for (int far = 0; far < 2; far++)
            for (int children = 0; children < 2; children++)
                for (int gap = 1; gap <= 12; gap++) begin
                    bit [63:0] record;
                    trm_request write;
                    trm_request launch;
                    int line;
                    alloc_until_ok(0, 8, 3, record, first);
                    line = int'(record[28:16]) + ((far == 1 ? 7 : 0) - int'(record[18:16]) + BANKS) % BANKS;
                    write = write_line(0, line % LINES, random_line());
                    while (!write.accepted)
                        @(posedge clk);
                    descriptors_seen.delete();
                    launch = make(0, OP_LAUNCH, launch_operand(int'(record[9:0]), children), 3, {64'd0, record});
                    launch.not_before = write.accept_cycle + gap;
                    put(launch);
                    await(launch);
                    if (launch.status != STATUS_OK || launch.accept_cycle != write.accept_cycle + gap)
                        bench_fail($sformatf("LAUNCH %0d cycles after a write to bank %0d answered %0d, %0d cycles after it",
                                             gap, line % BANKS, launch.status, launch.accept_cycle - write.accept_cycle));
                    if (children > 0) begin
                        while (descriptors_seen.size() == 0)
                            @(posedge clk);
                        void'(descriptors_seen.pop_front());
                        read_line(1, line % LINES, request);
                        await(request);
                        request = retire(1, int'(record[9:0]));
                        await(request);
                    end
                end
        quiesce();
        expect_register(REG_RING_STATUS, 32'd0, "every record of the write-to-launch sweep released");

        // (h) A child retires in the first cycle after its descriptor, on each
        // port, for a record counted in a pair 4 bank.
        begin
            bit [31:0] retire_errors;
            reg_read(REG_RETIRE_ERRORS, retire_errors);
            for (int port = 0; port < PORTS; port++) begin
                bit [63:0] record;
                alloc_until_ok(port, 1, 4, record, first);
                while (record[2:0] < 3'd6) begin
                    launch_until_ok(port, record, 0, 8);
                    alloc_until_ok(port, 1, 4, record, first);
                end
                void'(write_line(port, int'(record[28:16]), random_line()));
                retire_on_descriptor = port;
                launch_until_ok(port, record, 1, 8);
                while (quick_retire == null || !quick_retire.accepted)
                    @(posedge clk);
                if (quick_retire.accept_cycle != quick_descriptor_cycle + 1)
                    bench_fail($sformatf("port %0d: RETIRE accepted %0d cycles after the descriptor, 1 intended", port,
                                         quick_retire.accept_cycle - quick_descriptor_cycle));
                quick_retire = null;
            end
            quiesce();
            expect_register(REG_RETIRE_ERRORS, retire_errors, "retires right behind their increments");
            expect_register(REG_RING_STATUS, 32'd0, "records retired right behind their increments released");
        end

        // (d) every response slot on every port
        for (int port = 0; port < PORTS; port++)
            for (int index = 0; index < 48; index++)
                case (pick(4))
                    0: put(make(port, OP_READ, 32'(pick(64)), index));
                    1: put(make(port, OP_ALLOC, 32'(1 + pick(4)), 40 + port));
                    2: put(make(port, OP_LAUNCH, launch_operand(RECORDS - 1, 1), index, {64'd0, grant_word(RECORDS - 1, 0, 1)}));
                    default: put(make(port, OP_WRITE, 32'(64 + pick(64)), index, random_line()));
                endcase
        wait_idle();
        quiesce();
        while (model.records_allocated() > 0) begin
            bit [31:0] value;
            reg_read(REG_TAIL, value);
            launch_until_ok(0, grant_word(int'(value[25:16]), 0, 1), 0, 8);
            quiesce();
        end
        expect_register(REG_RING_STATUS, 32'd0, "ring empty after the hazards");
    endtask

    // ----------------------------------------------------------------
    // run: records

    bit [63:0] record_grants[int];

    // Every count of the batch has bit 3 set, and the first eight records have
    // enough children for each port to send a burst of retires into one bank.
    function automatic int batch_children(int record);
        return record < BANKS ? 32 : 8 + record % 8;
    endfunction

    task automatic test_records();
        int batch;
        int bad_launches;
        int strays;
        int producers;
        trm_request request;
        trm_request seconds[$];
        bit [31:0] value;

        // a batch of records alive at once, six in every bank
        batch = 6 * BANKS;
        strays = 0;
        for (int port = 0; port < PORTS; port++) begin
            automatic int worker_port = port;
            running++;
            fork
                begin
                    for (int index = 0; index < batch / PORTS; index++) begin
                        bit [63:0] grant;
                        longint first;
                        int base;
                        alloc_until_ok(worker_port, 1 + pick(3), worker_port, grant, first);
                        base = int'(grant[28:16]);
                        for (int line = 0; line < int'(grant[42:32]); line++)
                            void'(write_line(worker_port, (base + line) % LINES, random_line()));
                        launch_until_ok(worker_port, grant, batch_children(int'(grant[9:0])), 8);
                        record_grants[int'(grant[9:0])] = grant;
                    end
                    running--;
                end
            join_none
        end
        join_all();
        while (descriptors_seen.size() < batch)
            @(posedge clk);

        // second launches from another port
        foreach (record_grants[id]) begin
            request = make((id + 1) % PORTS, OP_LAUNCH, launch_operand(id, 1), id % 64, {64'd0, record_grants[id]});
            put(request);
            seconds.push_back(request);
        end
        wait_idle();
        wait_cycles(40);
        reg_read(REG_RING_STATUS, value);
        if (int'(value[25:16]) != batch)
            bench_fail($sformatf("RING_STATUS reads %08h with every child of the batch still running; %0d records are due",
                                 value, batch));

        // Children retire record by record, every port at once. The pause after
        // each record gives a record released too early the time to show in TAIL.
        foreach (record_grants[id]) begin
            bit [63:0] grant;
            trm_request retires[$];
            grant = record_grants[id];
            for (int child = 0; child < batch_children(id); child++) begin
                if (child < PORTS)
                    read_line(child, (int'(grant[28:16]) + child % int'(grant[42:32])) % LINES, request);
                retires.push_back(retire(child % PORTS, id));
            end
            foreach (retires[index])
                await(retires[index]);
            wait_cycles(24);
            reg_read(REG_TAIL, value);
            if (int'(value[25:16]) != id) begin
                void'(retire(id % PORTS, id));
                strays++;
            end
        end
        quiesce();
        expect_register(REG_RING_STATUS, 32'd0, "batch released");

        // Every record number once, under a record limit. The last child of
        // each record retires from port 3, in record order and at least 12
        // cycles after the one before, so each record in turn is the oldest
        // while its last child runs. TAIL is read every few cycles, and every
        // record seen released gets one more RETIRE, which must be dropped.
        // Counts are even, and the eight records of slot 45 take 66 children
        // so that one count in every bank passes 64.
        reg_write(REG_RECORD_LIMIT, 16);
        wait_cycles(CONFIG_WINDOW + 4);
        jobs_from_descriptors = 1;
        hold_last_child = 1;
        job_reads = 1;
        job_passes = 1;
        job_retire_delay = 0;
        descriptors_seen.delete();
        for (int port = 0; port < PORTS - 1; port++)
            workers_on[port] = 1;
        shared_total = 0;
        stop_traffic = 0;
        producers = PORTS - 1;
        for (int port = 0; port < PORTS - 1; port++) begin
            automatic int worker_port = port;
            running++;
            fork
                begin
                    while (shared_total < RECORDS) begin
                        bit [63:0] grant;
                        longint first;
                        int id;
                        trm_request second;
                        alloc_until_ok(worker_port, 1 + pick(2), worker_port, grant, first);
                        shared_total++;
                        id = int'(grant[9:0]);
                        for (int line = 0; line < int'(grant[42:32]); line++)
                            void'(write_line(worker_port, (int'(grant[28:16]) + line) % LINES, random_line()));
                        launch_until_ok(worker_port, grant, id / BANKS == 45 ? 66 : 2 + 2 * (id % 2), 8);
                        second = make((id + 1) % PORTS, OP_LAUNCH, launch_operand(id, 1), id % 64, {64'd0, grant});
                        put(second);
                        seconds.push_back(second);
                    end
                    producers--;
                    running--;
                end
            join_none
        end
        reg_read(REG_TAIL, value);
        running++;
        fork
            begin
                trm_config reads[$];
                int count;
                int released;
                longint last_read;
                count = 0;
                released = int'(value[25:16]);
                last_read = 0;
                while (!stop_traffic || reads.size() > 0) begin
                    if (!stop_traffic && reads.size() < 2 && cycle >= last_read + 2) begin
                        trm_config access;
                        bit [63:0] word;
                        word = register_read_word(count % 16 == 15 ? REG_RETIRE_ERRORS : REG_TAIL);
                        access = new(word);
                        config_pending.push_back(access);
                        reads.push_back(access);
                        last_read = cycle;
                        count++;
                    end
                    while (reads.size() > 0 && reads[0].done()) begin
                        trm_config access;
                        access = reads.pop_front();
                        if (access.word[55:48] == REG_TAIL && !access.discarded)
                            while (released != int'(access.reply[25:16])) begin
                                void'(retire(released % (PORTS - 1), released));
                                strays++;
                                released = (released + 1) % RECORDS;
                            end
                    end
                    @(posedge clk);
                end
                running--;
            end
        join_none
        begin
            int id;
            int sequenced;
            longint last_retire;
            id = int'(value[25:16]);
            sequenced = 0;
            last_retire = 0;
            while (producers > 0 || sequenced < shared_total) begin
                int index;
                trm_request last;
                index = model.find_record(id);
                if (index < 0 || model.ring[index].descriptor_cycle < 0 || model.ring[index].remaining != 1 ||
                    cycle < last_retire + 12) begin
                    @(posedge clk);
                    continue;
                end
                last = retire(PORTS - 1, id);
                await(last);
                last_retire = last.accept_cycle;
                sequenced++;
                id = (id + 1) % RECORDS;
            end
        end
        stop_traffic = 1;
        join_all();
        hold_last_child = 0;
        quiesce();
        reg_write(REG_RECORD_LIMIT, RECORDS);
        $display("NOTE %0d records swept, %0d second launches, %0d retires of released records", shared_total,
                 seconds.size(), strays);

        bad_launches = 0;
        foreach (seconds[index]) begin
            await(seconds[index]);
            if (seconds[index].status != STATUS_ERROR)
                bad_launches++;
        end
        if (bad_launches > 0)
            bench_fail($sformatf("%0d second launches of a record were not answered ERROR", bad_launches));
        expect_register(REG_LAUNCH_ERRORS, seconds.size(), "one error for every second launch");
        expect_register(REG_RETIRE_ERRORS, strays, "one error for every retire of a released record");

        // Every record number launched from every port. Four passes of
        // one-line records from all ports, where pass k launches record r
        // from port (r + k) mod 4. A launch that leaves its record unmarked
        // holds that record and every later one back from release.
        for (int pass = 0; pass < PORTS; pass++) begin
            shared_total = 0;
            for (int port = 0; port < PORTS; port++) begin
                automatic int worker_port = port;
                running++;
                fork
                    begin
                        trm_request asked[$];
                        trm_request launches[$];
                        while (shared_total < RECORDS || asked.size() > 0 || launches.size() > 0) begin
                            if (shared_total < RECORDS && pending[worker_port].size() == 0) begin
                                asked.push_back(make(worker_port, OP_ALLOC, 32'd1, worker_port));
                                put(asked[$]);
                            end
                            while (asked.size() > 0 && asked[0].done()) begin
                                trm_request answer;
                                answer = asked.pop_front();
                                if (answer.status == STATUS_OK) begin
                                    int id;
                                    id = int'(answer.rsp_data[9:0]);
                                    shared_total++;
                                    launches.push_back(make((id + pass) % PORTS, OP_LAUNCH, launch_operand(id, 0), id % 64,
                                                            answer.rsp_data));
                                    put(launches[$]);
                                end
                            end
                            while (launches.size() > 0 && launches[0].done()) begin
                                trm_request launch;
                                launch = launches.pop_front();
                                if (launch.status == STATUS_RETRY) begin
                                    launches.push_back(make(launch.port, OP_LAUNCH, launch.operand, int'(launch.tag),
                                                            launch.data));
                                    put(launches[$]);
                                end
                            end
                            @(posedge clk);
                        end
                        running--;
                    end
                join_none
            end
            join_all();
            quiesce();
            expect_register(REG_RING_STATUS, 32'd0, $sformatf("every record released after launch pass %0d", pass));
        end
    endtask

    // ----------------------------------------------------------------
    // run: reset

    task automatic background_traffic();
        for (int port = 0; port < PORTS; port++) begin
            automatic int worker_port = port;
            running++;
            fork
                begin
                    while (!stop_traffic) begin
                        if (pending[worker_port].size() < 3)
                            case (pick(5))
                                0: put(make(worker_port, OP_READ, 32'(pick(LINES)), pick(64)));
                                1: put(make(worker_port, OP_WRITE, 32'(pick(LINES)), 0, random_line()));
                                2: put(make(worker_port, OP_ALLOC, 32'(1 + pick(64)), worker_port));
                                3: put(make(worker_port, OP_LAUNCH, launch_operand(pick(8), 1), 0,
                                            {64'd0, grant_word(0, 0, 1)}));
                                default: ;
                            endcase
                        @(posedge clk);
                    end
                    running--;
                end
            join_none
        end
    endtask

    task automatic test_reset();
        trm_request request;
        trm_request other;
        bit [63:0] grant;
        longint first;

        // minimum reset alone in mid-traffic, then a request in the first cycle after it
        for (int round = 0; round < 3; round++) begin
            stop_traffic = 0;
            background_traffic();
            wait_cycles(100 + 37 * round);
            stop_traffic = 1;
            apply_reset(4);
            request = make(round % PORTS, OP_ALLOC, 32'd5, 1);
            put(request);
            join_all();
            await(request);
            if (request.status != STATUS_OK || request.rsp_data[63:0] != grant_word(0, 0, 5))
                bench_fail($sformatf("first ALLOC after reset answered %0d with %016h; record 0 at line 0 is due",
                                     request.status, request.rsp_data[63:0]));
            if (request.accept_cycle - reset_release_cycle > 17)
                bench_fail("request presented after reset not accepted within 16 cycles");
            quiesce();

            // every count is zero after the reset, so a retire of any record is dropped
            if (round == 0) begin
                for (int record = 0; record < RECORDS; record++)
                    void'(retire(record % PORTS, record));
                quiesce();
                expect_register(REG_RETIRE_ERRORS, RECORDS, "a retire of every record number after reset");
            end
        end

        // reset in every cycle of a request's life
        for (int offset = 0; offset < 10; offset++) begin
            reg_write(REG_RECORD_LIMIT, 7);
            reg_write(REG_CONTROL, 32'h1);
            fill_lines(2, 0, 8, 1);
            alloc_until_ok(1, 16, 2, grant, first);
            put(make(1, OP_LAUNCH, launch_operand(int'(grant[9:0]), 2), 3, {64'd0, grant}));
            put(make(3, 3'd7, 32'd0, 1));
            read_line(2, offset % 8, other);
            request = make(0, OP_ALLOC, 32'd9, 4);
            put(request);
            while (!request.accepted)
                @(posedge clk);
            wait_cycles(offset);
            apply_reset(4);
            wait_ready();
            expect_register(REG_RECORD_LIMIT, RECORDS, "record limit after reset");
            expect_register(REG_HEAD, 32'd0, "head after reset");
            expect_register(REG_RING_STATUS, 32'd0, "ring after reset");
            expect_register(REG_REQUEST_ERRORS, 32'd0, "request errors after reset");
            alloc_once(3, 3, 1, request);
            if (request.status != STATUS_OK || request.rsp_data[63:0] != grant_word(0, 0, 3))
                bench_fail($sformatf("ALLOC after reset at offset %0d answered %0d with %016h", offset, request.status,
                                     request.rsp_data[63:0]));
            void'(retire(1, 0));

            // the count of the launch before the reset is gone
            shared_records.delete();
            shared_records.push_back(request.rsp_data[63:0]);
            while (shared_records[$][9:0] < grant[9:0]) begin
                bit [63:0] more;
                alloc_until_ok(3, 1, 1, more, first);
                shared_records.push_back(more);
            end
            void'(retire(2, int'(grant[9:0])));
            quiesce();
            expect_register(REG_RETIRE_ERRORS, 32'd2, "retires of record 0 before its launch and of a record launched before the reset");
            while (shared_records.size() > 0)
                launch_until_ok(3, shared_records.pop_front(), 0, 8);
            quiesce();
        end

        // reset with descriptors waiting on a stalled front end, and a long reset
        jobs_from_descriptors = 0;
        out_ready_mode = 1;
        for (int index = 0; index < 4; index++) begin
            alloc_until_ok(index, 4, 1, grant, first);
            launch_until_ok(index, grant, 1, 8);
        end
        wait_cycles(50);
        apply_reset(4);
        out_ready_mode = 0;
        wait_ready();
        wait_cycles(50);
        if (descriptors_seen.size() != 0)
            bench_fail("a descriptor from before the reset left after it");
        apply_reset(20);
        wait_ready();
        alloc_once(2, 1, 1, request);
        if (request.rsp_data[63:0] != grant_word(0, 0, 1))
            bench_fail("ALLOC after a long reset not granted record 0 at line 0");
        launch_until_ok(2, request.rsp_data[63:0], 0, 8);
        quiesce();
    endtask

    // ----------------------------------------------------------------
    // run: random

    task automatic test_random(int length);
        longint finish;

        jobs_from_descriptors = 1;
        job_reads = 3;
        job_passes = 1;
        job_retire_delay = 0;
        out_ready_mode = 2;
        finish = cycle + length;
        stop_traffic = 0;
        for (int port = 0; port < PORTS; port++) begin
            automatic int worker_port = port;
            workers_on[port] = (port != 0);
            running++;
            fork
                begin
                    begin
                        trm_request asking;
                        int tag;
                        int size;
                        bit choose;
                        tag = 0;
                        choose = 1;
                        asking = null;
                        while (!stop_traffic) begin
                            if (asking != null && asking.done()) begin
                                if (asking.status == STATUS_OK)
                                    shared_grants[worker_port].push_back(asking.rsp_data[63:0]);
                                if (asking.status != STATUS_RETRY || pick(16) == 0) begin
                                    if (asking.status == STATUS_RETRY)
                                        put(make(worker_port, OP_CANCEL, next_random(), tag));
                                    tag = (tag + 1) % 64;
                                    choose = 1;
                                end
                                asking = null;
                            end
                            if (pending[worker_port].size() < 2)
                                case (pick(16))
                                    0, 1, 2, 3, 4: put(make(worker_port, OP_READ, {next_random(), 13'(pick(1024))}, pick(64)));
                                    5, 6, 7: put(make(worker_port, OP_WRITE, {next_random(), 13'(pick(1024))}, 0, random_line()));
                                    8, 9: if (asking == null) begin
                                        if (choose)
                                            case (pick(32))
                                                0: size = 0;
                                                1: size = 1025;
                                                2: size = MAX_SIZE;
                                                default: size = 1 + pick(200);
                                            endcase
                                        choose = 0;
                                        asking = make(worker_port, OP_ALLOC, {next_random(), 11'(size)}, tag);
                                        put(asking);
                                    end
                                    10, 11: if (shared_grants[worker_port].size() > 0) begin
                                        bit [63:0] grant;
                                        trm_request launch;
                                        grant = shared_grants[worker_port][0];
                                        launch = make(worker_port, OP_LAUNCH, launch_operand(int'(grant[9:0]), pick(4)),
                                                      pick(64), {next_random(), next_random(), grant});
                                        launch.operand[15:10] = 6'(next_random());
                                        if (pick(20) == 0)
                                            launch.data[9:0] = grant[9:0] + 10'd1;
                                        put(launch);
                                        await(launch);
                                        if (launch.status == STATUS_OK)
                                            void'(shared_grants[worker_port].pop_front());
                                    end
                                    12: if (pick(8) == 0)
                                        void'(retire(worker_port, RECORDS + pick(300)));
                                    13: put(make(worker_port, 3'(6 + pick(2)), next_random(), pick(64)));
                                    default: ;
                                endcase
                            @(posedge clk);
                        end
                        if (asking != null) begin
                            await(asking);
                            if (asking.status == STATUS_OK)
                                shared_grants[worker_port].push_back(asking.rsp_data[63:0]);
                        end
                    end
                    running--;
                end
            join_none
        end
        running++;
        fork
            begin
                while (!stop_traffic) begin
                    bit [31:0] value;
                    case (pick(8))
                        0: reg_read(REG_RING_STATUS, value);
                        1: reg_read(REG_HEAD, value);
                        2: reg_read(REG_RETIRE_ERRORS, value);
                        3: reg_read(REG_LAUNCH_ERRORS, value);
                        4: reg_read(REG_REQUEST_ERRORS, value);
                        5: reg_read(REG_ID, value);
                        6: reg_read(REG_CONTROL, value);
                        default: reg_read(8'(pick(256)), value);
                    endcase
                    wait_cycles(20 + pick(40));
                end
                running--;
            end
        join_none
        wait_cycles(length / 3);
        reg_write(REG_RECORD_LIMIT, 12);
        wait_cycles(length / 6);
        reg_write(REG_RECORD_LIMIT, RECORDS);
        while (cycle < finish)
            @(posedge clk);
        stop_traffic = 1;
        join_all();
        out_ready_mode = 0;
        workers_on[0] = 1;
        for (int port = 0; port < PORTS; port++)
            while (shared_grants[port].size() > 0)
                launch_until_ok(port, shared_grants[port].pop_front(), 0, 8);
        quiesce();
        expect_register(REG_RING_STATUS, 32'd0, "ring empty after random traffic");
        begin
            bit [31:0] value;
            reg_read(REG_RETIRE_ERRORS, value);
            reg_read(REG_LAUNCH_ERRORS, value);
            reg_read(REG_REQUEST_ERRORS, value);
        end
    endtask

    // The word goes through a variable, since Verilator passes a function's
    // result to this constructor as zero.
    function automatic trm_config front_end_word(bit [63:0] word);
        trm_config access;
        access = new(word);
        return access;
    endfunction

    // ----------------------------------------------------------------
    // run: fairness

    // An ALLOC that issues in a given cycle, from a port with nothing queued
    task automatic alloc_at(int port, int size, int tag, longint issue, output trm_request request);
        request = make(port, OP_ALLOC, 32'(size), tag);
        request.not_before = issue - 1;
        put(request);
        await(request);
        if (!request.discarded && request.accept_cycle != issue - 1)
            bench_fail($sformatf("port %0d: ALLOC meant to issue in cycle %0d was accepted in cycle %0d", port, issue,
                                 request.accept_cycle));
    endtask

    // A one-line ALLOC or a CANCEL queued to issue in a given cycle, among
    // the port's queued requests in issue order. Neither waits, so it issues
    // then if the port's earlier requests have issued.
    function automatic trm_request request_at(int port, bit [2:0] opcode, int tag, longint issue);
        trm_request request;
        int place;
        request = make(port, opcode, opcode == OP_ALLOC ? 32'd1 : 32'd0, tag);
        request.not_before = issue - 1;
        place = pending[port].size();
        while (place > 0 && pending[port][place - 1].not_before > request.not_before)
            place--;
        pending[port].insert(place, request);
        return request;
    endfunction

    function automatic void expect_issued(trm_request request, string what);
        if (!request.discarded && request.accept_cycle != request.not_before)
            bench_fail($sformatf("port %0d: %s meant to issue in cycle %0d was accepted in cycle %0d", request.port,
                                 what, request.not_before + 1, request.accept_cycle));
    endfunction

    // Zero-child launches of the grants in a queue, repeated after a RETRY
    task automatic launch_all(int port, ref bit [63:0] grants[$]);
        while (grants.size() > 0)
            launch_until_ok(port, grants.pop_front(), 0, 4);
    endtask

    // A zero-child launch that goes on beside the caller
    task automatic launch_aside(int port, bit [63:0] grant);
        running++;
        fork
            begin
                launch_until_ok(port, grant, 0, 4);
                running--;
            end
        join_none
    endtask

    // Takes and refusals of ALLOCs by issue cycle, from the decisions since reset
    function automatic bit taken_at(longint issue);
        foreach (decisions[index])
            if (decisions[index].issue == issue && decisions[index].opcode == OP_ALLOC && decisions[index].taken)
                return 1;
        return 0;
    endfunction

    // 1 if the port's ALLOC issued in the cycle was taken, 0 if refused, -1 if none issued
    function automatic int answer_at(int port, longint issue);
        foreach (decisions[index])
            if (decisions[index].issue == issue && decisions[index].port == port && decisions[index].opcode == OP_ALLOC)
                return decisions[index].taken ? 1 : 0;
        return -1;
    endfunction

    // ----------------------------------------------------------------
    // arbitration rules

    // The first few breaches in one check are enough to read. The rest are
    // counted without a message, so that later failures of the run are
    // still among the forty printed.
    int rule_failures;

    function automatic void rule_fail(string message);
        rule_failures++;
        if (rule_failures <= 5)
            bench_fail(message);
        else
            bench_errors++;
    endfunction

    // Replays every allocator decision since reset through the wait and pass
    // rules, and checks those that issue from cycle from to cycle to - 1. A
    // refused ALLOC marks its port with its tag, every take of another ALLOC
    // passes the port up to HOLD_PASSES times, and only the take or CANCEL of
    // the marking tag ends the wait. From the cycle after the last pass the
    // port holds. While a holder's marking ALLOC issues in this cycle or the
    // next, only a holding ALLOC may be taken. A holder's marking ALLOC two or
    // more cycles after its last pass must be taken unless another holder's
    // issues within one cycle of it, and it may be refused so at most three
    // times in one wait. Otherwise a marking ALLOC with AHEAD_PASSES passes or
    // more goes ahead of the others, and in a cycle that follows no take an
    // ALLOC that issues must be taken. Takes are read from the answers, so
    // only runs in which every take is answered OK or ERROR can use this.
    task automatic check_arbitration(string name, longint from, longint to, output int holds,
                                     output int most_held_refusals, output int kept_free);
        int alloc_tag [longint];
        int take_port [longint];
        int cancel_tag [longint];
        bit holder_take [longint];
        longint cycles[$];
        bit waiting [PORTS];
        int waiting_tag [PORTS];
        int passes [PORTS];
        int open [PORTS];
        wait_t waits[$];

        holds = 0;
        most_held_refusals = 0;
        kept_free = 0;
        rule_failures = 0;
        foreach (decisions[index]) begin
            longint issue;
            longint key;
            issue = decisions[index].issue;
            key = issue * PORTS + decisions[index].port;
            if (cycles.size() == 0 || cycles[cycles.size() - 1] != issue)
                cycles.push_back(issue);
            if (decisions[index].opcode == OP_CANCEL)
                cancel_tag[key] = decisions[index].tag;
            else begin
                alloc_tag[key] = decisions[index].tag;
                if (decisions[index].taken && take_port.exists(issue))
                    rule_fail($sformatf("%s: ALLOCs of ports %0d and %0d issued in cycle %0d were both taken", name,
                                         take_port[issue], decisions[index].port, issue));
                else if (decisions[index].taken)
                    take_port[issue] = decisions[index].port;
            end
        end
        for (int port = 0; port < PORTS; port++) begin
            waiting[port] = 0;
            waiting_tag[port] = 0;
            passes[port] = 0;
            open[port] = -1;
        end

        foreach (cycles[index]) begin
            longint now;
            int winner;
            int due;
            int holder;
            bit busy;
            bit issued;
            bit checked;
            int ahead;
            bit holding [PORTS];
            bit here [PORTS];
            bit coming [PORTS];
            bit going_ahead [PORTS];

            // Holders here or coming, before this cycle's decision
            now = cycles[index];
            winner = take_port.exists(now) ? take_port[now] : -1;
            busy = take_port.exists(now - 1);
            checked = now >= from && now < to;
            issued = 0;
            due = -1;
            holder = -1;
            ahead = -1;
            for (int port = 0; port < PORTS; port++) begin
                longint key;
                key = now * PORTS + port;
                going_ahead[port] = waiting[port] && passes[port] >= AHEAD_PASSES && alloc_tag.exists(key) &&
                                    alloc_tag[key] == waiting_tag[port];
                if (going_ahead[port] && ahead < 0)
                    ahead = port;
                holding[port] = waiting[port] && passes[port] == HOLD_PASSES;
                here[port] = holding[port] && alloc_tag.exists(key) && alloc_tag[key] == waiting_tag[port];
                coming[port] = holding[port] && alloc_tag.exists(key + PORTS) &&
                               alloc_tag[key + PORTS] == waiting_tag[port];
                if (alloc_tag.exists(key))
                    issued = 1;
                if (coming[port] && !here[port] && due < 0)
                    due = port;
                if ((here[port] || coming[port]) && holder < 0)
                    holder = port;
            end
            holder_take[now] = winner >= 0 && here[winner];

            // Takes and free cycles
            if (checked) begin
                if (winner >= 0 && busy)
                    rule_fail($sformatf("%s: port %0d's ALLOC issued in cycle %0d was taken in the cycle after a take",
                                         name, winner, now));
                else if (winner >= 0 && holder >= 0 && !here[winner])
                    rule_fail($sformatf("%s: port %0d's ALLOC of tag %0d issued in cycle %0d was taken while port %0d holds with tag %0d, which it issues in cycle %0d or %0d; only a holding ALLOC can be taken then",
                                         name, winner, alloc_tag[now * PORTS + winner], now, holder,
                                         waiting_tag[holder], now, now + 1));
                else if (winner >= 0 && holder < 0 && ahead >= 0 && !going_ahead[winner])
                    rule_fail($sformatf("%s: port %0d's ALLOC of tag %0d issued in cycle %0d was taken, while port %0d's marking ALLOC of tag %0d, with %0d passes, goes ahead",
                                         name, winner, alloc_tag[now * PORTS + winner], now, ahead, waiting_tag[ahead],
                                         passes[ahead]));
                if (issued && !busy && winner < 0) begin
                    if (due >= 0)
                        kept_free++;
                    else
                        rule_fail($sformatf("%s: ALLOCs issued in cycle %0d, which follows no take, and none was taken, yet no holding port's marking ALLOC issues in cycle %0d",
                                             name, now, now + 1));
                end
            end

            // Refused holding ALLOCs
            for (int port = 0; port < PORTS; port++)
                if (here[port] && winner != port && now >= waits[open[port]].last_pass + 2) begin
                    bit rival;
                    rival = busy && holder_take.exists(now - 1) && holder_take[now - 1];
                    if (winner >= 0 && here[winner])
                        rival = 1;
                    for (int other = 0; other < PORTS; other++)
                        if (other != port && winner < 0 && coming[other] && !here[other])
                            rival = 1;
                    waits[open[port]].held_refusals = waits[open[port]].held_refusals + 1;
                    if (checked && !rival)
                        rule_fail($sformatf("%s: port %0d holds with tag %0d from cycle %0d, yet its ALLOC of that tag issued in cycle %0d was refused, and no other holding port's marking ALLOC issued within one cycle of it",
                                             name, port, waiting_tag[port], waits[open[port]].last_pass + 1, now));
                    else if (checked && waits[open[port]].held_refusals == 4)
                        rule_fail($sformatf("%s: port %0d holds with tag %0d from cycle %0d, and its ALLOC of that tag issued in cycle %0d was refused for the fourth time in the hold; the fourth is taken at the latest",
                                             name, port, waiting_tag[port], waits[open[port]].last_pass + 1, now));
                end

            // Waits and passes after the decision
            for (int port = 0; port < PORTS; port++) begin
                longint key;
                bit refused;
                bit marked_take;
                bit ended;
                bit going_on;
                key = now * PORTS + port;
                refused = alloc_tag.exists(key) && winner != port;
                marked_take = winner == port && alloc_tag[key] == waiting_tag[port];
                ended = waiting[port] && (marked_take || (cancel_tag.exists(key) && cancel_tag[key] == waiting_tag[port]));
                going_on = (waiting[port] || refused) && !ended;
                if (refused && !waiting[port]) begin
                    wait_t entry;
                    entry.start = now;
                    entry.last_pass = -1;
                    entry.held_refusals = 0;
                    waits.push_back(entry);
                    open[port] = waits.size() - 1;
                    waiting_tag[port] = alloc_tag[key];
                end
                if (!going_on)
                    passes[port] = 0;
                else if (winner >= 0 && !marked_take && passes[port] < HOLD_PASSES) begin
                    passes[port] = passes[port] + 1;
                    if (passes[port] == HOLD_PASSES)
                        waits[open[port]].last_pass = now;
                end
                waiting[port] = going_on;
            end
        end

        if (rule_failures > 5)
            $display("NOTE %s: %0d more breaches of the arbitration rules are counted but not printed", name,
                     rule_failures - 5);
        foreach (waits[index])
            if (waits[index].start >= from && waits[index].start < to && waits[index].last_pass >= 0) begin
                holds++;
                if (waits[index].held_refusals > most_held_refusals)
                    most_held_refusals = waits[index].held_refusals;
            end
    endtask

    // ----------------------------------------------------------------
    // lock-out example

    // The lock-out example. Port 1 asks in every even cycle with tags 0 to 31
    // in turn, ports 2 and 3 launch its records, and a refused ALLOC is
    // repeated in a later even cycle. Port 0 asks with tag 40 in an odd
    // cycle, which finds the allocator busy, and repeats in the first odd
    // cycle at least gap cycles after each RETRY. With others set, port 0
    // also keeps one ALLOC of tags 41 to 63 outstanding, each issued in an
    // even cycle, repeated after a RETRY and followed by the next tag after
    // an OK, and ports 2 and 3 launch those records too. With clearing set,
    // the front end writes CONTROL = 0x3 in every third cycle from 11 cycles
    // before port 0's first ALLOC. With cancelling set, port 0 issues a
    // CANCEL of tag 9, which names nothing, one or two cycles before each
    // repeat. Every cycle in which tag 40 issues follows a take until port 0
    // holds, which it does after HOLD_PASSES takes of other ALLOCs (its own
    // other tags included). Its first repeat two or more cycles after the
    // last of them must then be taken, the hold may keep only the cycle
    // before that repeat free, and port 1 must be served next.
    task automatic lockout(string name, bit clearing, bit cancelling, bit others, int gap, longint length);
        longint start;
        longint window_end;
        longint first_issue;
        longint granted_issue;
        longint last_pass;
        longint hold_issue;
        longint next_issue;
        int attempts;
        int port1_grants;
        int port1_refused;
        int other_grants;
        int passed;
        int clears;
        int holds;
        int most_held_refusals;
        int kept_free;
        longint port0_issues[$];
        longint port1_issues[$];
        bit port1_taken[$];
        bit [63:0] grants[$];
        trm_request cancels[$];
        trm_request request;

        start = cycle + 20 + cycle % 2;
        window_end = start + length;
        first_issue = start + 21;
        port1_grants = 0;
        port1_refused = 0;
        other_grants = 0;
        clears = 0;

        // Port 1, which repeats its refused ALLOCs until they are taken
        running++;
        fork
            begin
                bit in_use [32];
                int again[$];
                int fresh;
                longint slot;
                trm_request asked[$];
                trm_request launches[$];
                fresh = 0;
                slot = start;
                foreach (in_use[tag])
                    in_use[tag] = 0;
                while (slot < window_end || again.size() > 0 || asked.size() > 0 || launches.size() > 0) begin
                    while (asked.size() > 0 && asked[0].done()) begin
                        trm_request answer;
                        answer = asked.pop_front();
                        if (answer.accept_cycle != answer.not_before)
                            bench_fail($sformatf("port 1: ALLOC meant for cycle %0d was accepted in cycle %0d",
                                                 answer.not_before, answer.accept_cycle));
                        port1_issues.push_back(answer.rsp_cycle - 7);
                        port1_taken.push_back(answer.status == STATUS_OK);
                        if (answer.status == STATUS_OK) begin
                            trm_request launch;
                            port1_grants++;
                            in_use[answer.tag] = 0;
                            launch = make(2 + port1_grants % 2, OP_LAUNCH, launch_operand(int'(answer.rsp_data[9:0]), 0),
                                          int'(answer.rsp_data[9:0]) % 64, answer.rsp_data);
                            put(launch);
                            launches.push_back(launch);
                        end else begin
                            port1_refused++;
                            again.push_back(int'(answer.tag));
                        end
                    end
                    while (launches.size() > 0 && launches[0].done()) begin
                        trm_request launch;
                        launch = launches.pop_front();
                        if (launch.status == STATUS_RETRY) begin
                            launch = make(launch.port, OP_LAUNCH, launch.operand, int'(launch.tag), launch.data);
                            put(launch);
                            launches.push_back(launch);
                        end
                    end
                    if ((slot < window_end || again.size() > 0) && cycle >= slot - 3) begin
                        trm_request ask;
                        int tag;
                        while (slot - 1 <= cycle)
                            slot += 2;
                        if (again.size() > 0)
                            tag = again.pop_front();
                        else begin
                            while (in_use[fresh])
                                fresh = (fresh + 1) % 32;
                            tag = fresh;
                            in_use[tag] = 1;
                            fresh = (fresh + 1) % 32;
                        end
                        ask = make(1, OP_ALLOC, 32'd1, tag);
                        ask.not_before = slot - 1;
                        put(ask);
                        asked.push_back(ask);
                        slot += 2;
                    end
                    @(posedge clk);
                end
                running--;
            end
        join_none

        // Port 0's other tags, one outstanding, in even cycles
        if (others) begin
            running++;
            fork
                begin
                    int tag;
                    longint issue;
                    trm_request ask;
                    tag = 41;
                    issue = first_issue + 3;
                    while (issue < window_end || (ask != null && ask.status != STATUS_OK)) begin
                        ask = request_at(0, OP_ALLOC, tag, issue);
                        await(ask);
                        expect_issued(ask, "ALLOC");
                        if (ask.status == STATUS_ERROR) begin
                            bench_fail($sformatf("port 0: one-line ALLOC of tag %0d answered ERROR", tag));
                            break;
                        end
                        if (ask.status == STATUS_OK) begin
                            other_grants++;
                            launch_aside(2 + other_grants % 2, ask.rsp_data[63:0]);
                            tag = tag == 63 ? 41 : tag + 1;
                        end
                        issue = ask.rsp_cycle + 3;
                        if (issue % 2 == 1)
                            issue++;
                    end
                    running--;
                end
            join_none
        end

        if (clearing) begin
            running++;
            fork
                begin
                    longint write_at;
                    write_at = first_issue - 11;
                    while (write_at < window_end) begin
                        trm_config clear;
                        clear = front_end_word(register_write_word(REG_CONTROL, 32'h3));
                        clear.not_before = write_at;
                        config_pending.push_back(clear);
                        await_config(clear);
                        if (clear.accept_cycle != write_at)
                            bench_fail($sformatf("CONTROL write meant for cycle %0d was accepted in cycle %0d",
                                                 write_at, clear.accept_cycle));
                        clears++;
                        write_at += 3;
                    end
                    running--;
                end
            join_none
        end

        // Each CANCEL is queued with its ALLOC, before the answer. One that
        // issues two cycles ahead of the repeat is accepted in the cycle of the
        // RETRY, whose inputs are driven before the answer is sampled.
        attempts = 0;
        granted_issue = -1;
        begin
            longint issue;
            issue = first_issue;
            while (granted_issue < 0 && issue < window_end) begin
                request = request_at(0, OP_ALLOC, 40, issue);
                if (cancelling)
                    cancels.push_back(request_at(0, OP_CANCEL, 9, issue + 9 - attempts % 2));
                await(request);
                expect_issued(request, "ALLOC");
                attempts++;
                port0_issues.push_back(issue);
                if (request.status == STATUS_OK) begin
                    granted_issue = issue;
                    grants.push_back(request.rsp_data[63:0]);
                    if (window_end > issue + 100)
                        window_end = issue + 100;
                end else begin
                    if (request.status == STATUS_ERROR)
                        bench_fail("port 0: one-line ALLOC answered ERROR");
                    issue = request.rsp_cycle + gap;
                    if (issue % 2 == 0)
                        issue++;
                end
            end
        end
        join_all();
        foreach (cancels[index])
            expect_issued(cancels[index], "CANCEL");
        $display("NOTE %s: port 0 issued %0d ALLOCs of tag 40 from cycle %0d%s%s; port 1 was granted %0d and refused %0d from cycle %0d to %0d%s",
                 name, attempts, first_issue, cancelling ? $sformatf(" and %0d CANCELs of tag 9", cancels.size()) : "",
                 others ? $sformatf(", and was granted %0d records of its other tags", other_grants) : "",
                 port1_grants, port1_refused, start, window_end,
                 clearing ? $sformatf(", %0d CLEAR_RESERVATION writes", clears) : "");

        // Takes of other ALLOCs from port 0's mark to its take
        passed = 0;
        last_pass = -1;
        foreach (decisions[index])
            if (decisions[index].opcode == OP_ALLOC && decisions[index].taken && decisions[index].issue >= first_issue &&
                (granted_issue < 0 || decisions[index].issue < granted_issue)) begin
                passed++;
                if (passed == HOLD_PASSES)
                    last_pass = decisions[index].issue;
            end
        hold_issue = -1;
        foreach (port0_issues[index])
            if (hold_issue < 0 && last_pass >= 0 && port0_issues[index] >= last_pass + 2)
                hold_issue = port0_issues[index];
        if (!others) begin
            int after_mark;
            after_mark = 0;
            foreach (port1_issues[index])
                if (port1_issues[index] > first_issue && after_mark < HOLD_PASSES) begin
                    after_mark++;
                    if (!port1_taken[index])
                        bench_fail($sformatf("%s: port 1's ALLOC issued in cycle %0d, its ALLOC %0d after port 0 was marked, answered RETRY; %0d are taken before port 0 holds",
                                             name, port1_issues[index], after_mark, HOLD_PASSES));
                end
        end

        if (granted_issue < 0)
            bench_fail($sformatf("%s: port 0's ALLOC of tag 40 answered RETRY %0d times from cycle %0d to %0d and never granted, while port 1 was granted %0d records%s",
                                 name, attempts, first_issue, window_end, port1_grants,
                                 others ? $sformatf(" and port 0's other tags %0d", other_grants) : ""));
        else begin
            if (attempts == 1)
                bench_fail($sformatf("%s: port 0's first ALLOC, issued in cycle %0d in the cycle after a take, was answered OK",
                                     name, first_issue));
            if (last_pass < 0)
                bench_fail($sformatf("%s: port 0, marked in cycle %0d, was taken in cycle %0d after %0d takes of other ALLOCs; each of its ALLOCs follows a take, so it is taken only when it holds after %0d",
                                     name, first_issue, granted_issue, passed, HOLD_PASSES));
            else if (granted_issue != hold_issue)
                bench_fail($sformatf("%s: port 0, marked in cycle %0d and passed for the last time in cycle %0d, was taken in cycle %0d; it holds from cycle %0d, so its first ALLOC two or more cycles later, in cycle %0d, is due to be taken",
                                     name, first_issue, last_pass, granted_issue, last_pass + 1, hold_issue));
            else begin
                // The hold keeps only the cycle before port 0's repeat free
                if (taken_at(granted_issue - 1))
                    bench_fail($sformatf("%s: an ALLOC issued in cycle %0d was taken, in the cycle before port 0's holding ALLOC in cycle %0d",
                                         name, granted_issue - 1, granted_issue));
                for (longint issue = last_pass + 1; issue < granted_issue - 1; issue++)
                    if (answer_at(1, issue) == 0 && !taken_at(issue - 1) && !taken_at(issue))
                        bench_fail($sformatf("%s: port 1's ALLOC issued in cycle %0d, while port 0 held from cycle %0d, answered RETRY with nothing taken in that cycle or the one before; a hold keeps only the cycle before the holder's ALLOC in cycle %0d free",
                                             name, issue, last_pass + 1, granted_issue));
            end
            next_issue = -1;
            foreach (port1_issues[index])
                if (next_issue < 0 && port1_issues[index] > granted_issue + 1) begin
                    next_issue = port1_issues[index];
                    if (!port1_taken[index])
                        bench_fail($sformatf("%s: port 1's ALLOC issued in cycle %0d, its first after port 0's take in cycle %0d, answered RETRY; port 1 is served next",
                                             name, next_issue, granted_issue));
                end
        end
        if (port1_grants + other_grants < (window_end - start) / 2 - 16)
            bench_fail($sformatf("%s: ports 1 and 0 were granted %0d records in %0d cycles", name,
                                 port1_grants + other_grants, window_end - start));
        check_arbitration(name, start, cycle, holds, most_held_refusals, kept_free);
        $display("FIGURE %s_port0_attempts %0d", name, attempts);
        $display("FIGURE %s_port0_passes %0d", name, passed);
        $display("FIGURE %s_port0_wait_cycles %0d", name, granted_issue < 0 ? window_end - first_issue :
                 granted_issue - first_issue);
        $display("FIGURE %s_port1_grants %0d", name, port1_grants);
        if (others)
            $display("FIGURE %s_port0_other_grants %0d", name, other_grants);
        $display("FIGURE %s_kept_free_cycles %0d", name, kept_free);
        launch_all(0, grants);
        quiesce();
    endtask

    task automatic test_fairness();
        int most_passed;
        int holds;
        int most_held_refusals;
        int kept_free;
        bit [63:0] grants[$];
        trm_request request;

        // (a) lock-out example
        lockout("fairness", 0, 0, 0, 3, 1200);

        // (b) Port 0 is refused in the cycle after a take and then stays
        // silent, while port 1 asks in every cycle. HOLD_PASSES of port 1's
        // ALLOCs are taken, and port 0 then holds. The hold costs port 1
        // nothing while port 0 is silent: port 1 is refused only in the cycle
        // before port 0's repeat, which is taken. In the first way port 0
        // issues six CANCELs of tags that differ from the marking tag in one
        // bit each, so that every bit of the tag compare is used, and repeats
        // 24 cycles into the hold. In the second the front end writes
        // CLEAR_RESERVATION in the hold and port 0 repeats 80 cycles into it,
        // since a hold never times out. Neither may end the wait. In the third
        // port 0 cancels the marking tag, which ends the wait, so its repeat
        // in a busy cycle is refused and no cycle is kept free for it.
        for (int way = 0; way < 3; way++) begin
            longint base;
            longint other_cancel;
            longint ended;
            longint repeat_at;
            longint last;
            longint last_due;
            longint last_pass;
            longint first_after;
            int taken_before;
            int held_back;
            trm_request tries[$];
            trm_request holder;
            trm_request cancels[$];
            trm_request repeated;
            trm_request closing;
            trm_config clear;
            string ending;
            ending = way == 0 ? "other_cancels" : way == 1 ? "clear" : "own_cancel";
            base = cycle + 20 + cycle % 2;
            last_due = base + 6 + 2 * HOLD_PASSES;
            other_cancel = last_due + 4;
            ended = last_due + 24;
            repeat_at = way == 0 ? last_due + 25 : way == 1 ? last_due + 81 : last_due + 27;
            last = repeat_at + 12;
            holder = make(1, OP_ALLOC, 32'd1, 50);
            holder.not_before = base - 1;
            put(holder);
            for (longint issue = base + 8; issue < last; issue++) begin
                trm_request ask;
                ask = make(1, OP_ALLOC, 32'd1, 51);
                ask.not_before = issue - 1;
                put(ask);
                tries.push_back(ask);
            end
            alloc_at(0, 1, 41, base + 1, request);
            if (request.status != STATUS_RETRY)
                bench_fail($sformatf("port 0: ALLOC in the cycle after port 1's take answered %0d", request.status));
            await(holder);
            if (holder.status == STATUS_OK)
                grants.push_back(holder.rsp_data[63:0]);
            if (way == 0) begin
                for (int bit_index = 0; bit_index < 6; bit_index++)
                    cancels.push_back(request_at(0, OP_CANCEL, 41 ^ (1 << bit_index), other_cancel + 2 * bit_index));
            end else if (way == 1) begin
                clear = front_end_word(register_write_word(REG_CONTROL, 32'h3));
                clear.not_before = last_due + 14;
                config_pending.push_back(clear);
            end else
                cancels.push_back(request_at(0, OP_CANCEL, 41, ended));
            repeated = request_at(0, OP_ALLOC, 41, repeat_at);

            // Takes every two cycles from base + 8 up to the last pass
            taken_before = 0;
            held_back = 0;
            last_pass = -1;
            first_after = -1;
            foreach (tries[index]) begin
                longint issue;
                await(tries[index]);
                issue = tries[index].rsp_cycle - 7;
                if (tries[index].status == STATUS_OK)
                    grants.push_back(tries[index].rsp_data[63:0]);
                if (last_pass < 0) begin
                    if (tries[index].status == STATUS_OK) begin
                        taken_before++;
                        if (issue != base + 8 + 2 * (taken_before - 1))
                            bench_fail($sformatf("port 1's ALLOC %0d after port 0's mark was taken in cycle %0d; cycle %0d is due",
                                                 taken_before, issue, base + 8 + 2 * (taken_before - 1)));
                        if (taken_before == HOLD_PASSES)
                            last_pass = issue;
                    end
                end else if (issue < repeat_at - 1) begin
                    if (tries[index].status != STATUS_OK && (issue - base) % 2 == 0)
                        bench_fail($sformatf("%s: port 1's ALLOC issued in cycle %0d answered RETRY while port 0 held in silence from cycle %0d; a hold keeps only the cycle before the holder's repeat free",
                                             ending, issue, last_pass + 1));
                end else if (issue == repeat_at - 1) begin
                    if (way < 2 && tries[index].status == STATUS_OK)
                        bench_fail($sformatf("%s: port 1's ALLOC issued in cycle %0d was taken, in the cycle before port 0's holding repeat in cycle %0d",
                                             ending, issue, repeat_at));
                    else if (way == 2 && tries[index].status != STATUS_OK)
                        bench_fail($sformatf("own_cancel: port 1's ALLOC issued in cycle %0d answered RETRY; port 0's CANCEL of tag 41 in cycle %0d ended its wait, so nothing is kept free for its ALLOC in cycle %0d",
                                             issue, ended, repeat_at));
                    if (tries[index].status != STATUS_OK)
                        held_back++;
                end else if (first_after < 0 && tries[index].status == STATUS_OK)
                    first_after = issue;
            end
            await(repeated);
            expect_issued(repeated, "ALLOC");
            if (repeated.status == STATUS_OK)
                grants.push_back(repeated.rsp_data[63:0]);
            if (way == 1) begin
                await_config(clear);
                if (clear.accept_cycle != last_due + 14)
                    bench_fail($sformatf("CONTROL write meant for cycle %0d was accepted in cycle %0d", last_due + 14,
                                         clear.accept_cycle));
            end
            foreach (cancels[index])
                expect_issued(cancels[index], "CANCEL");
            if (last_pass < 0)
                bench_fail($sformatf("port 1 was taken %0d times from cycle %0d to %0d; %0d pass port 0 before it holds",
                                     taken_before, base + 8, last - 1, HOLD_PASSES));
            else if (way == 0 && repeated.status != STATUS_OK)
                bench_fail($sformatf("other_cancels: port 0 holds with tag 41 from cycle %0d, and its CANCELs of tags %0d to %0d in cycles %0d to %0d each differ in one bit, yet its ALLOC of tag 41 in cycle %0d answered %0d; a CANCEL of another tag leaves the wait",
                                     last_pass + 1, 41 ^ 1, 41 ^ 32, other_cancel, other_cancel + 10, repeat_at,
                                     repeated.status));
            else if (way == 1 && repeated.status != STATUS_OK)
                bench_fail($sformatf("clear: port 0 holds with tag 41 from cycle %0d, with a CLEAR_RESERVATION accepted in cycle %0d, yet its ALLOC of tag 41 in cycle %0d, %0d cycles into the hold, answered %0d; a hold never times out and CLEAR_RESERVATION leaves it",
                                     last_pass + 1, clear.accept_cycle, repeat_at, repeat_at - last_pass - 1,
                                     repeated.status));
            else if (way == 2 && repeated.status != STATUS_RETRY)
                bench_fail($sformatf("own_cancel: port 0's CANCEL of tag 41 in cycle %0d ends its wait, so its ALLOC of tag 41 in cycle %0d, the cycle after port 1's take, is due to be refused, yet it answered %0d",
                                     ended, repeat_at, repeated.status));
            else if (way < 2 && first_after != repeat_at + 2)
                bench_fail($sformatf("%s: port 1 first taken in cycle %0d after port 0's take in cycle %0d; cycle %0d is due",
                                     ending, first_after, repeat_at, repeat_at + 2));

            // A repeat after port 1 stops ends port 0's new wait
            if (way == 2) begin
                closing = request_at(0, OP_ALLOC, 41, last + 4);
                await(closing);
                if (closing.status == STATUS_OK)
                    grants.push_back(closing.rsp_data[63:0]);
                else
                    bench_fail($sformatf("own_cancel: port 0's ALLOC of tag 41 in cycle %0d, with no other ALLOC near, answered %0d",
                                         last + 4, closing.status));
            end
            check_arbitration(ending, base, cycle, holds, most_held_refusals, kept_free);
            $display("NOTE %s: port 1 taken %0d times before the hold, refused %0d times in the cycle before port 0's repeat, first taken again in cycle %0d",
                     ending, taken_before, held_back, first_after);
            if (way == 1)
                $display("FIGURE fairness_silent_hold_cycles %0d", repeat_at - last_pass - 1);
            launch_all(2, grants);
            quiesce();
        end

        // (c) Four ports ask at once, each repeating a refused ALLOC after its
        // own delay. Every decision must keep to the wait and hold rules.
        begin
            int grant_ports[$];
            longint grant_issues[$];
            int wait_ports[$];
            longint wait_from[$];
            longint wait_to[$];
            longint from;
            from = cycle;
            for (int port = 0; port < PORTS; port++) begin
                automatic int worker_port = port;
                running++;
                fork
                    begin
                        bit [63:0] own[$];
                        for (int record = 0; record < 20; record++) begin
                            trm_request ask;
                            int size;
                            longint refused;
                            size = 1 + pick(3);
                            refused = -1;
                            forever begin
                                ask = make(worker_port, OP_ALLOC, 32'(size), worker_port);
                                put(ask);
                                await(ask);
                                if (ask.status == STATUS_OK)
                                    break;
                                if (ask.status == STATUS_ERROR) begin
                                    bench_fail($sformatf("port %0d: ALLOC of %0d lines answered ERROR", worker_port, size));
                                    break;
                                end
                                if (refused < 0)
                                    refused = ask.rsp_cycle - 7;
                                wait_cycles(worker_port * worker_port / 2 + pick(2));
                            end
                            if (ask.status == STATUS_OK) begin
                                grant_ports.push_back(worker_port);
                                grant_issues.push_back(ask.rsp_cycle - 7);
                                own.push_back(ask.rsp_data[63:0]);
                                if (refused >= 0) begin
                                    wait_ports.push_back(worker_port);
                                    wait_from.push_back(refused);
                                    wait_to.push_back(ask.rsp_cycle - 7);
                                end
                            end
                            if (own.size() >= 2)
                                launch_all(worker_port, own);
                            wait_cycles(pick(3));
                        end
                        launch_all(worker_port, own);
                        running--;
                    end
                join_none
            end
            join_all();
            most_passed = 0;
            foreach (wait_ports[index]) begin
                int passed;
                passed = 0;
                foreach (grant_ports[other])
                    if (grant_ports[other] != wait_ports[index] && grant_issues[other] >= wait_from[index] &&
                        grant_issues[other] < wait_to[index])
                        passed++;
                if (passed > most_passed)
                    most_passed = passed;
            end
            check_arbitration("four_ports", from, cycle, holds, most_held_refusals, kept_free);
            $display("NOTE %0d of %0d grants followed a refusal, %0d waits held", wait_ports.size(), grant_ports.size(),
                     holds);
            $display("FIGURE fairness_most_grants_passed %0d", most_passed);
            $display("FIGURE fairness_most_held_refusals %0d", most_held_refusals);
        end
        quiesce();

        // (d) Port 0 is refused in the cycle after a take and passed five
        // times by port 1, which asks in every cycle, and then issues a CANCEL.
        // In the first way the CANCEL has a tag that names nothing, so port 0
        // keeps its wait and its five passes, and its repeat in the busy cycle
        // after the sixth take is refused. In the second way port 0 is also
        // refused once under another tag while it waits, and the CANCEL has
        // the tag of the ALLOC that marked it. That ends the wait, so the
        // repeat of the other tag after the sixth take marks port 0 again
        // with no passes. A CANCEL of the first tag in that new wait must
        // leave it. In both ways port 0 repeats in the busy cycle after the
        // take that gives its last pass, which is refused, and two cycles
        // later, which is taken with the cycle before it kept free. So port 1
        // must be taken in the cycle of the last pass, not kept out before
        // it, and refused in the next free cycle.
        for (int way = 0; way < 2; way++) begin
            longint base;
            longint cancel_at;
            longint remark;
            longint last_due;
            longint repeat_at;
            longint last;
            longint last_pass;
            longint first_after;
            int before_cancel;
            int to_hold;
            int marking_tag;
            int other_tag;
            string what;
            trm_request tries[$];
            trm_request holder;
            trm_request refusals[$];
            trm_request cancels[$];
            trm_request repeated;
            base = cycle + 20 + cycle % 2;
            cancel_at = base + 17;
            remark = way == 0 ? base + 1 : base + 19;
            last_due = (way == 0 ? base + 8 : base + 20) + 2 * (HOLD_PASSES - 1);
            repeat_at = last_due + 3;
            last = repeat_at + 11;
            marking_tag = 42 + 2 * way;
            other_tag = way == 0 ? 63 : marking_tag + 1;
            what = way == 0 ? "other_cancel" : "own_cancel";
            holder = make(1, OP_ALLOC, 32'd1, 52 + 2 * way);
            holder.not_before = base - 1;
            put(holder);
            for (longint issue = base + 8; issue < last; issue++) begin
                trm_request ask;
                ask = make(1, OP_ALLOC, 32'd1, 53 + 2 * way);
                ask.not_before = issue - 1;
                put(ask);
                tries.push_back(ask);
            end

            // Port 0's requests
            refusals.push_back(request_at(0, OP_ALLOC, marking_tag, base + 1));
            if (way == 0) begin
                cancels.push_back(request_at(0, OP_CANCEL, other_tag, cancel_at));
                refusals.push_back(request_at(0, OP_ALLOC, marking_tag, base + 19));
                refusals.push_back(request_at(0, OP_ALLOC, marking_tag, last_due + 1));
                repeated = request_at(0, OP_ALLOC, marking_tag, repeat_at);
            end else begin
                refusals.push_back(request_at(0, OP_ALLOC, other_tag, base + 9));
                cancels.push_back(request_at(0, OP_CANCEL, marking_tag, cancel_at));
                refusals.push_back(request_at(0, OP_ALLOC, other_tag, remark));
                cancels.push_back(request_at(0, OP_CANCEL, marking_tag, base + 25));
                refusals.push_back(request_at(0, OP_ALLOC, other_tag, last_due + 1));
                repeated = request_at(0, OP_ALLOC, other_tag, repeat_at);
            end
            foreach (refusals[index]) begin
                await(refusals[index]);
                expect_issued(refusals[index], "ALLOC");
                if (refusals[index].status != STATUS_RETRY)
                    bench_fail($sformatf("port 0: ALLOC of tag %0d in cycle %0d, the cycle after port 1's take, answered %0d",
                                         refusals[index].tag, refusals[index].not_before + 1,
                                         refusals[index].status));
                if (refusals[index].status == STATUS_OK)
                    grants.push_back(refusals[index].rsp_data[63:0]);
            end
            await(repeated);
            expect_issued(repeated, "ALLOC");
            foreach (cancels[index])
                expect_issued(cancels[index], "CANCEL");
            if (repeated.status == STATUS_OK)
                grants.push_back(repeated.rsp_data[63:0]);
            await(holder);
            if (holder.status == STATUS_OK)
                grants.push_back(holder.rsp_data[63:0]);

            // Takes every two cycles from base + 8 until the hold
            before_cancel = 0;
            to_hold = 0;
            last_pass = -1;
            first_after = -1;
            foreach (tries[index]) begin
                longint issue;
                await(tries[index]);
                issue = tries[index].rsp_cycle - 7;
                if (tries[index].status == STATUS_OK) begin
                    grants.push_back(tries[index].rsp_data[63:0]);
                    if (issue < cancel_at)
                        before_cancel++;
                    if (issue > remark && issue <= last_due) begin
                        to_hold++;
                        if (to_hold == HOLD_PASSES)
                            last_pass = issue;
                    end
                    if (issue > repeat_at && first_after < 0)
                        first_after = issue;
                end
            end
            if (before_cancel != 5)
                bench_fail($sformatf("port 1 was taken %0d times before port 0's CANCEL in cycle %0d; five takes from cycle %0d are due",
                                     before_cancel, cancel_at, base + 8));
            else if (way == 0 && last_pass != last_due)
                bench_fail($sformatf("port 0, marked by its ALLOC of tag %0d in cycle %0d and passed five times, issued a CANCEL of tag %0d, which names nothing, in cycle %0d; %0d of port 1's ALLOCs were taken up to cycle %0d, but the CANCEL leaves the wait and its passes, so %0d are due",
                                     marking_tag, base + 1, other_tag, cancel_at, to_hold, last_due, HOLD_PASSES));
            else if (way == 1 && last_pass != last_due)
                bench_fail($sformatf("port 0, marked by its ALLOC of tag %0d in cycle %0d and passed five times, issued a CANCEL of tag %0d in cycle %0d and was marked again by its ALLOC of tag %0d in cycle %0d; %0d of port 1's ALLOCs were taken after that up to cycle %0d, and %0d fresh passes are due",
                                     marking_tag, base + 1, marking_tag, cancel_at, other_tag, remark, to_hold, last_due,
                                     HOLD_PASSES));
            else if (answer_at(1, last_due + 2) != 0)
                bench_fail($sformatf("%s: port 1's ALLOC in cycle %0d answered %0d; port 0 holds from cycle %0d and its repeat issues in cycle %0d, so that cycle is kept free",
                                     what, last_due + 2, answer_at(1, last_due + 2), last_due + 1, repeat_at));
            else if (repeated.status != STATUS_OK)
                bench_fail($sformatf("%s: port 0 holds from cycle %0d, yet its ALLOC issued in cycle %0d was answered %0d",
                                     what, last_due + 1, repeat_at, repeated.status));
            else if (first_after != repeat_at + 2)
                bench_fail($sformatf("%s: port 1 first taken in cycle %0d after port 0's take in cycle %0d; cycle %0d is due",
                                     what, first_after, repeat_at, repeat_at + 2));
            check_arbitration(what, base, cycle, holds, most_held_refusals, kept_free);
            $display("NOTE %s: port 1 taken %0d times before port 0's CANCEL and %0d times from the %s to the hold, first taken again in cycle %0d",
                     what, before_cancel, to_hold, way == 0 ? "mark" : "second mark", first_after);
            if (way == 0)
                $display("FIGURE fairness_passes_to_hold_other_cancel %0d", to_hold);
            else
                $display("FIGURE fairness_passes_after_cancel %0d", to_hold);
            launch_all(2, grants);
            quiesce();
        end
        expect_register(REG_RING_STATUS, 32'd0, "ring empty after the fairness runs");
    endtask

    // ----------------------------------------------------------------
    // run: clear_lockout

    // The lock-out example with CLEAR_RESERVATION written in every third cycle
    task automatic test_clear_lockout();
        lockout("clear_lockout", 1, 0, 0, 3, 3040);
        expect_register(REG_RING_STATUS, 32'd0, "ring empty after the lock-out");
    endtask

    // ----------------------------------------------------------------
    // run: cancel_lockout

    // The lock-out example with a CANCEL of another tag before each repeat
    task automatic test_cancel_lockout();
        lockout("cancel_lockout", 0, 1, 0, 3, 4000);
        expect_register(REG_RING_STATUS, 32'd0, "ring empty after the lock-out");
    endtask

    // ----------------------------------------------------------------
    // run: tag_lockout

    // The lock-out example with port 0's other tags taken while tag 40 waits
    task automatic test_tag_lockout();
        lockout("tag_lockout", 0, 0, 1, 3, 3000);
        expect_register(REG_RING_STATUS, 32'd0, "ring empty after the lock-out");
    endtask

    // ----------------------------------------------------------------
    // run: late_repeat

    // The lock-out example with port 0 repeating 81 or 82 cycles after each RETRY
    task automatic test_late_repeat();
        lockout("late_repeat", 0, 0, 0, 81, 3000);
        expect_register(REG_RING_STATUS, 32'd0, "ring empty after the lock-out");
    endtask

    // ----------------------------------------------------------------
    // run: load

    // Each port keeps a number of one-line ALLOCs outstanding under tags of
    // its own, and sends the next 1 to 8 cycles after each answer: the same
    // ALLOC after a RETRY, a new one after an OK. With slow_outstanding set,
    // port 0 keeps that many instead and sends the next 16 to 56 cycles after
    // each answer. Every grant is launched at once on its port with no
    // children. Grants are counted by issue cycle over 2,000 cycles from 500
    // cycles after the first ALLOCs.
    task automatic load_phase(int outstanding, int slow_outstanding, int seed, output longint first,
                              output int granted, output int refused, output int port0_granted);
        longint window_start;
        longint window_end;

        random_state = 32'h9e37_79b9 ^ 32'(seed * 7919);
        first = cycle + 10;
        window_start = first + 500;
        window_end = window_start + 2000;
        stop_traffic = 0;
        for (int port = 0; port < PORTS; port++) begin
            automatic int worker_port = port;
            automatic bit slow = port == 0 && slow_outstanding > 0;
            running++;
            fork
                begin
                    trm_request asked[$];
                    trm_request later[$];
                    trm_request launches[$];
                    for (int slot = 0; slot < (slow ? slow_outstanding : outstanding); slot++) begin
                        trm_request ask;
                        ask = make(worker_port, OP_ALLOC, 32'd1, 8 * worker_port + slot);
                        ask.not_before = first - 1;
                        later.push_back(ask);
                    end
                    while (!stop_traffic || asked.size() > 0 || later.size() > 0 || launches.size() > 0) begin
                        trm_request kept[$];

                        // answers
                        foreach (asked[index]) begin
                            trm_request answer;
                            answer = asked[index];
                            if (!answer.done()) begin
                                kept.push_back(answer);
                                continue;
                            end
                            if (answer.discarded)
                                continue;
                            if (answer.status == STATUS_ERROR)
                                bench_fail($sformatf("port %0d: one-line ALLOC answered ERROR", worker_port));
                            else begin
                                trm_request ask;
                                if (answer.status == STATUS_OK) begin
                                    trm_request launch;
                                    launch = make(worker_port, OP_LAUNCH, launch_operand(int'(answer.rsp_data[9:0]), 0),
                                                  int'(answer.rsp_data[9:0]) % 64, answer.rsp_data);
                                    pending[worker_port].push_front(launch);
                                    launches.push_back(launch);
                                end
                                if (answer.status == STATUS_RETRY || !stop_traffic) begin
                                    ask = make(worker_port, OP_ALLOC, 32'd1, int'(answer.tag));
                                    ask.not_before = slow ? answer.rsp_cycle + 15 + pick(41) : cycle + pick(8);
                                    later.push_back(ask);
                                end
                            end
                        end
                        asked = kept;

                        // next ALLOCs, in the order they fall due
                        kept.delete();
                        foreach (later[index])
                            if (later[index].not_before <= cycle) begin
                                later[index].not_before = 0;
                                put(later[index]);
                                asked.push_back(later[index]);
                            end else
                                kept.push_back(later[index]);
                        later = kept;

                        // launches, again at once after a RETRY
                        kept.delete();
                        foreach (launches[index])
                            if (!launches[index].done())
                                kept.push_back(launches[index]);
                            else if (launches[index].status == STATUS_RETRY) begin
                                trm_request launch;
                                launch = make(worker_port, OP_LAUNCH, launches[index].operand,
                                              int'(launches[index].tag), launches[index].data);
                                pending[worker_port].push_front(launch);
                                kept.push_back(launch);
                            end else if (launches[index].status == STATUS_ERROR)
                                bench_fail($sformatf("port %0d: LAUNCH of record %0d answered ERROR", worker_port,
                                                     launches[index].operand[9:0]));
                        launches = kept;
                        @(posedge clk);
                    end
                    running--;
                end
            join_none
        end
        while (cycle < window_end)
            @(posedge clk);
        stop_traffic = 1;
        join_all();

        granted = 0;
        refused = 0;
        port0_granted = 0;
        foreach (decisions[index])
            if (decisions[index].opcode == OP_ALLOC && decisions[index].issue >= window_start &&
                decisions[index].issue < window_end) begin
                if (!decisions[index].taken)
                    refused++;
                else begin
                    granted++;
                    if (decisions[index].port == 0)
                        port0_granted++;
                end
            end
    endtask

    task automatic test_load();
        for (int phase = 0; phase < 4; phase++) begin
            int outstanding;
            int seed;
            longint first;
            int granted;
            int refused;
            int port0_granted;
            int holds;
            int most_held_refusals;
            int kept_free;
            outstanding = phase < 2 ? 8 : 4;
            seed = run_seed + phase % 2;
            load_phase(outstanding, 0, seed, first, granted, refused, port0_granted);
            if (outstanding == 8 && granted < 950)
                bench_fail($sformatf("%0d grants in 2,000 cycles with 8 one-line ALLOCs outstanding a port (seed %0d); at least 950 are due",
                                     granted, seed));
            check_arbitration($sformatf("load%0d_seed%0d", outstanding, seed), first, cycle, holds, most_held_refusals,
                              kept_free);
            $display("NOTE load: %0d outstanding a port, seed %0d: %0d granted and %0d refused in 2,000 cycles, %0d waits held, %0d cycles kept free for holders",
                     outstanding, seed, granted, refused, holds, kept_free);
            $display("FIGURE load%0d_seed%0d_grants %0d", outstanding, seed, granted);
            $display("FIGURE load%0d_seed%0d_holds %0d", outstanding, seed, holds);
            $display("FIGURE load%0d_seed%0d_most_held_refusals %0d", outstanding, seed, most_held_refusals);
            quiesce();
        end
        expect_register(REG_RING_STATUS, 32'd0, "ring empty after the load");
    endtask

    // ----------------------------------------------------------------
    // run: slow_port

    // Ports 1 to 3 as in the load run with eight ALLOCs outstanding, and
    // port 0 with two, repeating 16 to 56 cycles after each answer. Its holds
    // may cost the other ports only the cycle before each of its repeats.
    task automatic test_slow_port();
        for (int phase = 0; phase < 2; phase++) begin
            int seed;
            longint first;
            int granted;
            int refused;
            int port0_granted;
            int holds;
            int most_held_refusals;
            int kept_free;
            seed = run_seed + phase;
            load_phase(8, 2, seed, first, granted, refused, port0_granted);
            if (granted < 900)
                bench_fail($sformatf("slow_port: %0d grants in 2,000 cycles, %0d of them to port 0, with port 0 repeating 16 to 56 cycles after each answer (seed %0d); at least 900 are due",
                                     granted, port0_granted, seed));
            check_arbitration($sformatf("slow_port_seed%0d", seed), first, cycle, holds, most_held_refusals, kept_free);
            $display("NOTE slow_port: seed %0d: %0d granted, %0d of them to port 0, and %0d refused in 2,000 cycles, %0d waits held, %0d cycles kept free for holders",
                     seed, granted, port0_granted, refused, holds, kept_free);
            $display("FIGURE slow_port_seed%0d_grants %0d", seed, granted);
            $display("FIGURE slow_port_seed%0d_port0_grants %0d", seed, port0_granted);
            $display("FIGURE slow_port_seed%0d_refusals %0d", seed, refused);
            $display("FIGURE slow_port_seed%0d_kept_free_cycles %0d", seed, kept_free);
            $display("FIGURE slow_port_seed%0d_most_held_refusals %0d", seed, most_held_refusals);
            quiesce();
        end
        expect_register(REG_RING_STATUS, 32'd0, "ring empty after the slow port");
    endtask

    // ----------------------------------------------------------------
    // run: handover

    // Ports 0 and 2 are refused in the cycle after a take and stay silent,
    // so port 1's next HOLD_PASSES takes give both their passes. In the
    // first round both repeat in the same cycle. Hold order starts at port 0
    // after reset, so port 0 is taken, port 2 is refused, and port 2 is
    // taken at its next repeat. Ports 0 and 3 are then refused under a new
    // tag and hold, and in the second round port 0 repeats one cycle before
    // port 3. Hold order now starts after port 2, the last holder taken, so
    // port 3's coming repeat goes first: nothing is taken in port 0's cycle,
    // port 3 is taken in the next one, and port 0 at its next repeat. Port 1
    // asks in every cycle and is refused only in the busy cycles and in
    // those kept free for a holder.
    task automatic test_handover();
        longint base;
        longint last;
        longint mark [2];
        longint last_due [2];
        longint meet [2];
        longint last_pass [2];
        int taken [2];
        int kept_free;
        int holds;
        int most_held_refusals;
        bit [63:0] grants[$];
        trm_request tries[$];
        trm_request holder;
        trm_request asks[$];
        int ask_due[$];
        longint free_cycles[$];

        // Round cycles, from the mark to the repeats that meet
        base = cycle + 20 + cycle % 2;
        mark[0] = base + 1;
        last_due[0] = base + 6 + 2 * HOLD_PASSES;
        meet[0] = last_due[0] + 11;
        mark[1] = meet[0] + 8;
        last_due[1] = mark[1] - 1 + 2 * HOLD_PASSES;
        meet[1] = last_due[1] + 9;
        last = meet[1] + 15;
        holder = make(1, OP_ALLOC, 32'd1, 50);
        holder.not_before = base - 1;
        put(holder);
        for (longint issue = base + 8; issue < last; issue++) begin
            trm_request ask;
            ask = make(1, OP_ALLOC, 32'd1, 51);
            ask.not_before = issue - 1;
            put(ask);
            tries.push_back(ask);
        end

        // Ports 0, 2 and 3, with the answer due for each ALLOC (1 taken)
        asks.push_back(request_at(0, OP_ALLOC, 41, mark[0]));
        ask_due.push_back(0);
        asks.push_back(request_at(2, OP_ALLOC, 41, mark[0]));
        ask_due.push_back(0);
        asks.push_back(request_at(0, OP_ALLOC, 42, mark[1]));
        ask_due.push_back(0);
        asks.push_back(request_at(3, OP_ALLOC, 42, mark[1]));
        ask_due.push_back(0);
        asks.push_back(request_at(0, OP_ALLOC, 41, meet[0]));
        ask_due.push_back(1);
        asks.push_back(request_at(2, OP_ALLOC, 41, meet[0]));
        ask_due.push_back(0);
        asks.push_back(request_at(2, OP_ALLOC, 41, meet[0] + 5));
        ask_due.push_back(1);
        asks.push_back(request_at(0, OP_ALLOC, 42, meet[1]));
        ask_due.push_back(0);
        asks.push_back(request_at(3, OP_ALLOC, 42, meet[1] + 1));
        ask_due.push_back(1);
        asks.push_back(request_at(0, OP_ALLOC, 42, meet[1] + 6));
        ask_due.push_back(1);
        free_cycles = '{meet[0] - 1, meet[0] + 4, meet[1] - 1, meet[1], meet[1] + 5};

        foreach (asks[index]) begin
            await(asks[index]);
            expect_issued(asks[index], "ALLOC");
            if (asks[index].status == STATUS_OK)
                grants.push_back(asks[index].rsp_data[63:0]);
            if ((asks[index].status == STATUS_OK) != ask_due[index])
                bench_fail($sformatf("handover: port %0d's ALLOC of tag %0d in cycle %0d answered %0d; %s is due",
                                     asks[index].port, asks[index].tag, asks[index].not_before + 1,
                                     asks[index].status, ask_due[index] ? "OK" : "RETRY"));
        end
        await(holder);
        if (holder.status == STATUS_OK)
            grants.push_back(holder.rsp_data[63:0]);
        foreach (tries[index]) begin
            await(tries[index]);
            if (tries[index].status == STATUS_OK)
                grants.push_back(tries[index].rsp_data[63:0]);
        end

        // Port 1's takes that give the holders their passes
        for (int round = 0; round < 2; round++) begin
            taken[round] = 0;
            last_pass[round] = -1;
            foreach (tries[index]) begin
                longint issue;
                issue = tries[index].rsp_cycle - 7;
                if (issue > mark[round] && tries[index].status == STATUS_OK && taken[round] < HOLD_PASSES) begin
                    taken[round]++;
                    if (taken[round] == HOLD_PASSES)
                        last_pass[round] = issue;
                end
            end
            if (last_pass[round] != last_due[round])
                bench_fail($sformatf("handover: port 1's take number %0d after the marks in cycle %0d was in cycle %0d; cycle %0d is due",
                                     HOLD_PASSES, mark[round], last_pass[round], last_due[round]));
        end
        foreach (free_cycles[index])
            if (answer_at(1, free_cycles[index]) != 0 || taken_at(free_cycles[index]))
                bench_fail($sformatf("handover: an ALLOC issued in cycle %0d was taken; a holder's repeat issues in cycle %0d, so that cycle is kept free",
                                     free_cycles[index], free_cycles[index] + 1));
        check_arbitration("handover", base, cycle, holds, most_held_refusals, kept_free);
        $display("NOTE handover: %0d waits held, %0d cycles kept free for holders", holds, kept_free);
        $display("FIGURE handover_kept_free_cycles %0d", kept_free);
        $display("FIGURE handover_holds %0d", holds);
        launch_all(2, grants);
        quiesce();
        expect_register(REG_RING_STATUS, 32'd0, "ring empty after the hand-over");
    endtask

    // ----------------------------------------------------------------
    // run: hold_order

    // Ports 0, 1 and 2 hold while port 3 asks in every cycle. Ports 0 and 2
    // repeat in the same cycle every 50 cycles, and port 1 is taken alone
    // between their meetings. A hold order that a lone holder's take moves
    // can put port 2 first at every meeting; port 0 must still be taken by
    // its fourth repeat in the hold.
    task automatic test_hold_order();
        longint base;
        longint last;
        int holds;
        int most_held_refusals;
        int kept_free;
        bit [63:0] grants[$];
        trm_request tries[$];
        trm_request asks[$];

        base = cycle + 20 + cycle % 2;
        last = base + 400;
        for (longint issue = base; issue < last; issue++) begin
            trm_request ask;
            ask = make(3, OP_ALLOC, 32'd1, 60);
            ask.not_before = issue - 1;
            put(ask);
            tries.push_back(ask);
        end
        for (int port = 0; port < 3; port++)
            asks.push_back(request_at(port, OP_ALLOC, 10 + port, base + 1));
        asks.push_back(request_at(1, OP_ALLOC, 11, base + 41));
        for (int round = 0; round < 6; round++) begin
            longint meeting;
            meeting = base + 48 + 50 * round;
            asks.push_back(request_at(0, OP_ALLOC, 10, meeting));
            asks.push_back(request_at(2, OP_ALLOC, 12, meeting));
            asks.push_back(request_at(1, OP_ALLOC, 11, meeting + 3));
            asks.push_back(request_at(2, OP_ALLOC, 12, meeting + 3));
            asks.push_back(request_at(1, OP_ALLOC, 11, meeting + 43));
        end
        asks.push_back(request_at(0, OP_ALLOC, 10, last + 10));

        foreach (asks[index]) begin
            await(asks[index]);
            if (asks[index].status == STATUS_OK)
                grants.push_back(asks[index].rsp_data[63:0]);
        end
        foreach (tries[index]) begin
            await(tries[index]);
            if (tries[index].status == STATUS_OK)
                grants.push_back(tries[index].rsp_data[63:0]);
        end
        check_arbitration("hold_order", base, cycle, holds, most_held_refusals, kept_free);
        if (holds == 0)
            bench_fail("hold_order: no port came to hold, so the meetings were not tried");
        $display("FIGURE hold_order_holds %0d", holds);
        $display("FIGURE hold_order_most_held_refusals %0d", most_held_refusals);
        launch_all(2, grants);
        quiesce();
        expect_register(REG_RING_STATUS, 32'd0, "ring empty after the hold order");
    endtask

    // ----------------------------------------------------------------
    // run: turns

    function automatic string word_kinds(int first, int count);
        string kinds;
        kinds = "";
        for (int index = first; index < first + count && index < frontend_words.size(); index++)
            kinds = {kinds, frontend_words[index][63:62] == 2'd1 ? "D" : (frontend_words[index][63:62] == 2'd2 ? "R" : "?")};
        return kinds;
    endfunction

    // Retires one child of every descriptor seen, from port 2
    task automatic retire_children();
        while (descriptors_seen.size() > 0) begin
            bit [63:0] descriptor;
            descriptor = descriptors_seen.pop_front();
            for (int child = 0; child < int'(descriptor[15:0]); child++)
                void'(retire(2, int'(descriptor[57:48])));
        end
    endtask

    // A record and a register read whose words reach frontend_out in one
    // cycle, after a reset and after a first word of the given kind. Without
    // a read it measures the lone descriptor, and a lone reply later on.
    task automatic turn_trial(string earlier, longint read_offset, output longint descriptor_at,
                              output longint reply_at, output string kinds);
        longint opened;
        longint launch_cycle;
        int first_word;
        int record;
        trm_request ask;
        trm_request launch;
        trm_config read;

        apply_reset(4);
        wait_ready();
        opened = reset_release_cycle;
        ask = make(0, OP_ALLOC, 32'd2, 1);
        ask.not_before = opened + 20;
        put(ask);
        if (earlier == "D") begin
            ask = make(0, OP_ALLOC, 32'd2, 2);
            ask.not_before = opened + 24;
            put(ask);
            launch = make(1, OP_LAUNCH, launch_operand(0, 1), 0, {64'd0, grant_word(0, 0, 2)});
            launch.not_before = opened + 40;
            put(launch);
        end
        if (earlier == "R") begin
            read = front_end_word(register_read_word(REG_ID));
            read.not_before = opened + 40;
            config_pending.push_back(read);
        end
        wait_idle();
        while (cycle < opened + 80)
            @(posedge clk);
        retire_children();
        wait_idle();
        while (cycle < opened + 120)
            @(posedge clk);

        record = (earlier == "D") ? 1 : 0;
        first_word = frontend_words.size();
        launch_cycle = opened + 140;
        launch = make(1, OP_LAUNCH, launch_operand(record, 1), record, {64'd0, grant_word(record, 2 * record, 2)});
        launch.not_before = launch_cycle;
        put(launch);
        read = front_end_word(register_read_word(REG_RECORD_LIMIT));
        read.not_before = read_offset > -100 ? launch_cycle + read_offset : launch_cycle + 60;
        config_pending.push_back(read);
        await(launch);
        await_config(read);
        while (descriptors_seen.size() == 0 && cycle < launch_cycle + 200)
            @(posedge clk);
        if (launch.status != STATUS_OK || launch.accept_cycle != launch_cycle || read.accept_cycle != read.not_before)
            bench_fail($sformatf("turn trial: LAUNCH answered %0d and accepted in cycle %0d, read accepted in cycle %0d, not in cycles %0d and %0d",
                                 launch.status, launch.accept_cycle, read.accept_cycle, launch_cycle, read.not_before));
        wait_cycles(4);
        descriptor_at = -1;
        reply_at = -1;
        for (int index = first_word; index < frontend_words.size(); index++)
            if (frontend_words[index][63:62] == 2'd1)
                descriptor_at = frontend_word_cycles[index] - launch_cycle;
            else
                reply_at = frontend_word_cycles[index] - read.accept_cycle;
        kinds = word_kinds(first_word, 2);
        retire_children();
        quiesce();
    endtask

    task automatic test_turns();
        trm_request request;
        trm_request launch;
        trm_config reads[$];
        bit [63:0] grant;
        longint give_up;
        longint descriptor_at;
        longint quiet_descriptor;
        longint quiet_reply;
        longint other_descriptor;
        longint other_reply;
        int first_word;
        int replies_ahead;
        int unanswered;
        bit released;
        string kinds;
        string turn_names [3];
        string turn_cases [3];
        string turn_due [3];

        turn_names = '{"", "R", "D"};
        turn_cases = '{"after reset", "after a reply", "after a descriptor"};
        turn_due = '{"RD", "DR", "RD"};

        // (a) One record with a child, launched while the front end reads
        // RING_STATUS in every cycle. The child runs once its descriptor is
        // out, and the reads stop when the record has been released.
        alloc_once(0, 4, 1, request);
        grant = request.rsp_data[63:0];
        launch = make(1, OP_LAUNCH, launch_operand(int'(grant[9:0]), 1), 1, {64'd0, grant});
        put(launch);
        await(launch);
        if (request.status != STATUS_OK || launch.status != STATUS_OK)
            bench_fail($sformatf("ALLOC answered %0d and LAUNCH %0d before the read stream", request.status,
                                 launch.status));
        first_word = frontend_words.size();
        give_up = cycle + 2000;
        descriptor_at = -1;
        released = 0;
        while (!released) begin
            if (cycle < give_up ? config_pending.size() < 2 : reads.size() == 0) begin
                trm_config access;
                access = front_end_word(register_read_word(REG_RING_STATUS));
                config_pending.push_back(access);
                reads.push_back(access);
            end
            while (reads.size() > 0 && reads[0].done()) begin
                trm_config access;
                access = reads.pop_front();
                if (!access.discarded && access.reply[13:0] == 14'd0)
                    released = 1;
            end
            if (descriptor_at < 0 && descriptors_seen.size() > 0) begin
                descriptor_at = last_descriptor_cycle;
                for (int line = 0; line < 4; line++)
                    read_line(2, (int'(grant[28:16]) + line) % LINES, request);
                retire_children();
            end
            if (cycle > give_up + 400)
                break;
            @(posedge clk);
        end
        replies_ahead = 0;
        for (int index = first_word; index < frontend_words.size() && frontend_words[index][63:62] == 2'd2; index++)
            replies_ahead++;
        unanswered = 0;
        wait_cycles(64);
        foreach (reads[index])
            if (!reads[index].done())
                unanswered++;
        $display("NOTE %0d register replies left ahead of the descriptor", replies_ahead);
        if (descriptor_at < 0 || descriptor_at >= give_up)
            bench_fail($sformatf("the descriptor of record %0d, launched in cycle %0d, was held back by %0d register replies until cycle %0d, %0d cycles after the reads stopped",
                                 grant[9:0], launch.accept_cycle, replies_ahead, descriptor_at, descriptor_at - give_up));
        if (unanswered > 0)
            bench_fail($sformatf("%0d register reads of the stream have no reply", unanswered));
        if (!released)
            bench_fail("RING_STATUS never read the record released");
        quiesce();

        // (b) Lone words first, then a reply and a descriptor that reach the
        // output register in one cycle: after reset, after a reply and after a
        // descriptor
        turn_trial("", -100, quiet_descriptor, quiet_reply, kinds);
        turn_trial("D", -100, other_descriptor, other_reply, kinds);
        $display("NOTE lone descriptor %0d cycles after its LAUNCH (record 1: %0d), lone reply %0d cycles after its read (%0d)",
                 quiet_descriptor, other_descriptor, quiet_reply, other_reply);
        $display("FIGURE turns_descriptor_delay_cycles %0d", descriptor_at < 0 ? -1 : descriptor_at - launch.accept_cycle);
        $display("FIGURE turns_lone_descriptor_cycles %0d", quiet_descriptor);
        if (descriptor_at >= 0 && descriptor_at - launch.accept_cycle > quiet_descriptor + 4)
            bench_fail($sformatf("the descriptor beside the read stream left %0d cycles after its LAUNCH; alone it takes %0d",
                                 descriptor_at - launch.accept_cycle, quiet_descriptor));
        foreach (turn_names[index]) begin
            longint offset;
            longint tie;
            longint reply_at;
            offset = (turn_names[index] == "D" ? other_descriptor : quiet_descriptor) - quiet_reply;
            turn_trial(turn_names[index], offset, descriptor_at, reply_at, kinds);
            tie = turn_names[index] == "D" ? other_descriptor : quiet_descriptor;
            if (kinds != turn_due[index] || (kinds == "RD" ? reply_at != quiet_reply : descriptor_at != tie))
                bench_fail($sformatf("%s: a reply and a descriptor reaching frontend_out together left as %s (descriptor after %0d cycles, reply after %0d), %s in cycle %0d is due",
                                     turn_cases[index], kinds, descriptor_at, reply_at, turn_due[index],
                                     turn_due[index] == "RD" ? quiet_reply : tie));
        end

        // (c) Descriptors and replies queued behind a stalled front end, with
        // a descriptor and then a reply held in the output register
        for (int held = 0; held < 2; held++) begin
            bit [63:0] records[$];
            trm_config stalled[$];
            string due;
            string holder;
            bit [1:0] status;
            longint first;
            longint stall_end;
            for (int index = 0; index < 4; index++) begin
                alloc_until_ok(index % 2, 2, 10 + index, grant, first);
                records.push_back(grant);
            end
            quiesce();
            out_ready_mode = 1;
            first_word = frontend_words.size();
            if (held == 1) begin
                trm_config access;
                access = front_end_word(register_read_word(REG_ID));
                config_pending.push_back(access);
                stalled.push_back(access);
                wait_cycles(20);
            end
            foreach (records[index]) begin
                launch_once(index % 2, records[index], 1, status);
                if (status != STATUS_OK)
                    bench_fail($sformatf("LAUNCH %0d behind the stalled front end answered %0d", index, status));
            end
            wait_cycles(60);
            for (int index = held; index < 4; index++) begin
                trm_config access;
                access = front_end_word(register_read_word(index % 2 == 0 ? REG_ID : REG_RECORD_LIMIT));
                config_pending.push_back(access);
                stalled.push_back(access);
            end
            wait_cycles(40);
            if (config_pending.size() > 0 || config_presented != null)
                bench_fail("the front end did not take four register reads while stalled");
            out_ready_mode = 0;
            stall_end = cycle;
            due = held == 1 ? "RDRDRDRD" : "DRDRDRDR";
            holder = held == 1 ? "reply" : "descriptor";
            while (frontend_words.size() < first_word + 8 && cycle < stall_end + 200)
                @(posedge clk);
            wait_cycles(4);
            if (word_kinds(first_word, 8) != due)
                bench_fail($sformatf("with a %s held on the stalled front end, 4 descriptors and 4 replies left as %s, %s is due",
                                     holder, word_kinds(first_word, 8), due));
            for (int index = first_word + 1; index < first_word + 8 && index < frontend_words.size(); index++)
                if (frontend_word_cycles[index] != frontend_word_cycles[index - 1] + 1)
                    bench_fail($sformatf("front-end word %0d after the stall left %0d cycles after the one before",
                                         index - first_word, frontend_word_cycles[index] - frontend_word_cycles[index - 1]));
            retire_children();
            quiesce();
        end
        expect_register(REG_RING_STATUS, 32'd0, "ring empty after the turns");
    endtask

    // ----------------------------------------------------------------
    // run: reset_edge

    // Every port and the front end offer a transfer in every cycle.
    task automatic offer_everywhere(int trial);
        for (int port = 0; port < PORTS; port++) begin
            automatic int worker_port = port;
            running++;
            fork
                begin
                    while (!stop_traffic) begin
                        if (pending[worker_port].size() < 2)
                            case (pick(3))
                                0: put(make(worker_port, OP_READ, 32'(pick(LINES)), pick(64)));
                                1: put(make(worker_port, OP_WRITE, 32'(pick(LINES)), 0, random_line()));
                                default: put(make(worker_port, OP_ALLOC, 32'(1 + pick(8)), worker_port));
                            endcase
                        @(posedge clk);
                    end
                    running--;
                end
            join_none
        end
        running++;
        fork
            begin
                while (!stop_config) begin
                    if (config_pending.size() < 2) begin
                        trm_config access;
                        if (pick(2) == 0)
                            access = front_end_word(register_write_word(REG_RECORD_LIMIT, 32'(RECORDS - 1 - trial)));
                        else
                            access = front_end_word(register_write_word(REG_CONTROL, 32'h1));
                        config_pending.push_back(access);
                    end
                    @(posedge clk);
                end
                running--;
            end
        join_none
    endtask

    task automatic test_reset_edge();
        real fall_phases [5];
        int earliest;
        int latest;

        fall_phases = '{0.1, 0.3, 0.5, 0.7, 0.9};
        earliest = 1000;
        latest = 0;
        for (int trial = 0; trial < 20; trial++) begin
            real fall;
            real rise;
            fall = fall_phases[trial % 5];
            rise = fall_phases[(trial + 2) % 5];
            reset_context = $sformatf(" (trial %0d: rst_n falls %0.1f of a period after an edge, after %0d cycles of traffic)",
                                      trial, fall, 24 + trial / 5);
            stop_traffic = 0;
            stop_config = 0;
            offer_everywhere(trial);
            wait_cycles(24 + trial / 5);
            #(fall * period_ns);
            rst_n = 0;
            repeat (5 + trial % 3) @(posedge clk);
            #(rise * period_ns);

            // The register writes stop with the reset, so that none lands after it.
            stop_config = 1;
            foreach (config_pending[index])
                config_pending[index].discarded = 1;
            config_pending.delete();
            if (config_presented != null)
                config_presented.discarded = 1;
            config_presented = null;
            rst_n = 1;
            wait_ready();
            wait_cycles(8);
            if (open_edge < earliest)
                earliest = open_edge;
            if (open_edge > latest)
                latest = open_edge;
            stop_traffic = 1;
            join_all();
            reset_context = "";
            quiesce();
            expect_register(REG_RECORD_LIMIT, RECORDS, $sformatf("record limit after reset trial %0d", trial));
            expect_register(REG_CONTROL, 32'h1, $sformatf("control after reset trial %0d", trial));
        end
        $display("FIGURE reset_edge_ready_rise_edges_min %0d", earliest);
        $display("FIGURE reset_edge_ready_rise_edges_max %0d", latest);
    endtask

    // ----------------------------------------------------------------
    // main

    function automatic longint run_limit(string name);
        case (name)
            "workload": return 40000;
            "r1": return 12000;
            "r2": return 20000;
            "r5": return 30000;
            "ring": return 20000;
            "records": return 30000;
            "random": return 30000;
            "turns": return 12000;
            "load": return 20000;
            default: return 16000;
        endcase
    endfunction

    task automatic run_test(string name);
        case (name)
            "latency": test_latency();
            "workload": test_workload();
            "r1": test_r1();
            "r2": test_r2();
            "r3": test_r3();
            "r5": test_r5();
            "errors": test_errors();
            "ring": test_ring();
            "hazards": test_hazards();
            "records": test_records();
            "reset": test_reset();
            "random": test_random(6000);
            "fairness": test_fairness();
            "clear_lockout": test_clear_lockout();
            "cancel_lockout": test_cancel_lockout();
            "load": test_load();
            "slow_port": test_slow_port();
            "handover": test_handover();
            "tag_lockout": test_tag_lockout();
            "late_repeat": test_late_repeat();
            "hold_order": test_hold_order();
            "turns": test_turns();
            "reset_edge": test_reset_edge();
            default: bench_fail({"unknown test ", name});
        endcase
    endtask

    // Bench settings back to their start values between the tests of one run
    task automatic restart_bench();
        out_ready_mode = 0;
        retire_on_descriptor = -1;
        quick_retire = null;
        jobs_from_descriptors = 0;
        hold_last_child = 0;
        job_reads = -1;
        job_passes = 1;
        job_retire_delay = 0;
        stop_traffic = 0;
        stop_config = 0;
        reset_context = "";
        for (int port = 0; port < PORTS; port++)
            workers_on[port] = 0;
        apply_reset(4);
        wait_ready();
        wait_cycles(4);
    endtask

    // +test=NAME runs one test, and +test=FIRST,SECOND runs several in turn
    // with a reset between them.
    initial begin
        int seed;
        string names[$];

        model = new();
        rst_n = 0;
        scan_en = 0;
        scan_mode = 0;
        scan_in = '0;
        out_ready_mode = 0;
        in_reset = 0;
        judging = 0;
        edges_in_reset = 0;
        edges_since_release = 0;
        open_edge = 0;
        last_descriptor_cycle = -1;
        reset_context = "";
        stop_config = 0;
        bench_errors = 0;
        bench_printed = 0;
        running = 0;
        retire_on_descriptor = -1;
        quick_retire = null;
        jobs_from_descriptors = 0;
        hold_last_child = 0;
        job_reads = -1;
        job_passes = 1;
        job_retire_delay = 0;
        for (int port = 0; port < PORTS; port++) begin
            presented[port] = null;
            taken_last[port] = 0;
            workers_on[port] = 0;
            read_responses[port] = 0;
            write_accepts[port] = 0;
        end
        config_presented = null;
        config_taken_last = 0;
        if (!$value$plusargs("test=%s", test_name))
            test_name = "latency";
        if (!$value$plusargs("trace_from=%d", trace_from))
            trace_from = 0;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        random_state = 32'h9e37_79b9 ^ 32'(seed * 7919);
        run_seed = seed;
        begin
            int from;
            from = 0;
            for (int index = 0; index <= test_name.len(); index++)
                if (index == test_name.len() || test_name[index] == ",") begin
                    names.push_back(test_name.substr(from, index - 1));
                    from = index + 1;
                end
        end
        watchdog_limit = 0;
        foreach (names[index])
            watchdog_limit += run_limit(names[index]);

        for (int port = 0; port < PORTS; port++) begin
            automatic int worker_port = port;
            fork
                worker(worker_port);
            join_none
        end

        repeat (8) @(negedge clk);
        rst_n = 1;
        wait_ready();
        wait_cycles(4);

        foreach (names[index]) begin
            if (index > 0)
                restart_bench();
            run_test(names[index]);
            if (index < names.size() - 1)
                close_test(names[index]);
        end
        finish_run(names[names.size() - 1]);
    end

    // The cluster's part of draining the ring: every record still allocated is
    // launched and every child still owed retires. Then the ring must be empty,
    // TAIL must meet HEAD and the error counters must hold exactly the errors
    // that the run provoked.
    task automatic drain_ring();
        bit [63:0] unlaunched[$];
        int owed[$];
        bit [31:0] value;
        bit [31:0] head;

        out_ready_mode = 0;
        for (int port = 0; port < PORTS; port++)
            workers_on[port] = 1;
        quiesce();
        foreach (model.ring[index])
            if (!model.ring[index].launched)
                unlaunched.push_back(grant_word(model.ring[index].id, model.ring[index].base, model.ring[index].size));
            else if (model.ring[index].remaining > 0 && model.ring[index].descriptor_cycle >= 0)
                for (int child = 0; child < model.ring[index].remaining; child++)
                    owed.push_back(model.ring[index].id);
        if (unlaunched.size() + owed.size() > 0)
            $display("NOTE drain: %0d records launched and %0d children retired at the end", unlaunched.size(),
                     owed.size());
        foreach (owed[index])
            void'(retire(index % PORTS, owed[index]));
        foreach (unlaunched[index])
            launch_until_ok(0, unlaunched[index], 0, 8);
        quiesce();

        if (model.records_allocated() != 0)
            bench_fail($sformatf("%0d records are still allocated after the drain", model.records_allocated()));
        reg_read(REG_RING_STATUS, value);
        if (value[25:0] != 26'd0)
            bench_fail($sformatf("RING_STATUS reads %08h after the drain; no record and no line may be in use", value));
        reg_read(REG_HEAD, head);
        reg_read(REG_TAIL, value);
        if (value != head)
            bench_fail($sformatf("TAIL reads %08h and HEAD %08h after the drain", value, head));
        reg_read(REG_RETIRE_ERRORS, value);
        if (value != 32'(model.counter_total(COUNT_RETIRE)))
            bench_fail($sformatf("RETIRE_ERRORS reads %0d, the run dropped %0d retires", value,
                                 model.counter_total(COUNT_RETIRE)));
        reg_read(REG_LAUNCH_ERRORS, value);
        if (value != 32'(model.counter_total(COUNT_LAUNCH)))
            bench_fail($sformatf("LAUNCH_ERRORS reads %0d, the run sent %0d bad launches", value,
                                 model.counter_total(COUNT_LAUNCH)));
        reg_read(REG_REQUEST_ERRORS, value);
        if (value != 32'(model.counter_total(COUNT_REQUEST)))
            bench_fail($sformatf("REQUEST_ERRORS reads %0d, the run sent %0d bad requests", value,
                                 model.counter_total(COUNT_REQUEST)));
    endtask

    task automatic close_test(string name);
        drain_ring();
        wait_cycles(50);
        void'(model.lost_responses(cycle, 0));
        model.check_descriptors_delivered();
        $display("NOTE %0d cycles, %0d reads checked, %0d grants, %0d releases seen by the model, %0d register reads taken while the ring moved",
                 cycle, model.checked_reads, model.grants, model.releases, model.unchecked_register_reads);
        $display("NOTE answers: %s", model.answer_summary());
        $display("FIGURE %s_cycles %0d", name, cycle);
    endtask

    task automatic finish_run(string name);
        close_test(name);
        if (model.errors + bench_errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %0d model errors, %0d bench errors", model.errors, bench_errors);
        $finish;
    endtask

    // watchdog
    initial begin
        @(posedge clk);
        forever begin
            @(posedge clk);
            if (cycle > watchdog_limit && watchdog_limit > 0) begin
                $display("ERROR cycle %0d: watchdog, the run did not finish", cycle);
                for (int port = 0; port < PORTS; port++)
                    $display("NOTE port %0d: %0d requests queued, %0s presented, ready %0b", port,
                             pending[port].size(), presented[port] == null ? "none" : "one", req_ready[port]);
                $display("NOTE %0d responses owed, %0d jobs, %0d helpers running, front end ready %0b valid %0b",
                         model.in_flight(), jobs.size(), running, frontend_in_ready, frontend_out_valid);
                $display("BENCH FAIL: watchdog");
                $finish;
            end
            if (judging && cycle % 1024 == 0)
                void'(model.lost_responses(cycle, 4000));
        end
    end

endmodule
