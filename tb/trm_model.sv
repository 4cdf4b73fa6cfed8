// Reference model of the ports and registers of rhodonite_trm

package trm_model_pkg;

    localparam int RECORDS = 640;
    localparam int LINES = 8192;
    localparam int PORTS = 4;
    localparam int BANKS = 8;
    localparam int MAX_SIZE = 1024;

    // Error counters are judged with this margin on either side of a register
    // read, since the cycle in which an error is counted is not specified.
    localparam int COUNTER_MARGIN = 64;

    // A configuration write is taken to act within this many cycles.
    localparam int CONFIG_WINDOW = 16;

    // A record's last RETIRE shows as its release in a TAIL reply no sooner
    // than 15 cycles later, and its space goes to an ALLOC issued no sooner
    // than 11 cycles later. A record with children counts as released only
    // after these margins, which keep three cycles of slack.
    localparam int TAIL_MARGIN = 12;
    localparam int ALLOC_MARGIN = 8;

    localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;
    localparam longint NEVER_TAKEN = -10;

    localparam bit [2:0] OP_READ = 3'd0;
    localparam bit [2:0] OP_WRITE = 3'd1;
    localparam bit [2:0] OP_ALLOC = 3'd2;
    localparam bit [2:0] OP_LAUNCH = 3'd3;
    localparam bit [2:0] OP_RETIRE = 3'd4;
    localparam bit [2:0] OP_CANCEL = 3'd5;

    localparam bit [1:0] STATUS_OK = 2'd0;
    localparam bit [1:0] STATUS_RETRY = 2'd1;
    localparam bit [1:0] STATUS_ERROR = 2'd2;

    localparam bit [7:0] REG_CONTROL = 8'h00;
    localparam bit [7:0] REG_RECORD_LIMIT = 8'h01;
    localparam bit [7:0] REG_RING_STATUS = 8'h02;
    localparam bit [7:0] REG_HEAD = 8'h03;
    localparam bit [7:0] REG_TAIL = 8'h04;
    localparam bit [7:0] REG_RESERVATION = 8'h05;
    localparam bit [7:0] REG_RETIRE_ERRORS = 8'h06;
    localparam bit [7:0] REG_LAUNCH_ERRORS = 8'h07;
    localparam bit [7:0] REG_REQUEST_ERRORS = 8'h08;
    localparam bit [7:0] REG_ID = 8'h09;

    localparam int COUNT_RETIRE = 0;
    localparam int COUNT_LAUNCH = 1;
    localparam int COUNT_REQUEST = 2;

    // timeline event kinds, in the order they are applied within one cycle
    localparam int EVENT_CONFIG = 0;
    localparam int EVENT_CANCEL = 1;
    localparam int EVENT_ALLOC = 2;
    localparam int EVENT_LAUNCH = 3;
    localparam int EVENT_RETIRE = 4;
    localparam int EVENT_BAD_CODE = 5;
    localparam int EVENT_DESCRIPTOR = 6;
    localparam int EVENT_REPLY = 7;

    function automatic bit [63:0] grant_word(int record, int base, int size);
        bit [63:0] word;
        word = '0;
        word[9:0] = 10'(record);
        word[28:16] = 13'(base);
        word[42:32] = 11'(size);
        return word;
    endfunction

    function automatic bit [31:0] launch_operand(int record, int children);
        return {16'(children), 6'd0, 10'(record)};
    endfunction

    function automatic bit [63:0] register_read_word(bit [7:0] address);
        return {2'd1, 6'd0, address, 48'd0};
    endfunction

    function automatic bit [63:0] register_write_word(bit [7:0] address, bit [31:0] value);
        return {2'd0, 6'd0, address, 16'd0, value};
    endfunction

    class trm_request;
        int port;
        bit [2:0] opcode;
        bit [31:0] operand;
        bit [5:0] tag;
        bit [127:0] data;
        longint not_before;
        bit accepted;
        bit answered;
        bit discarded;
        longint accept_cycle;
        longint issue_cycle;
        longint previous_issue;
        trm_request previous_request;
        bit issue_guessed;
        int held_before;
        bit [1:0] status;
        bit [127:0] rsp_data;
        longint rsp_cycle;

        function new(int port, bit [2:0] opcode, bit [31:0] operand, bit [5:0] tag, bit [127:0] data);
            this.port = port;
            this.opcode = opcode;
            this.operand = operand;
            this.tag = tag;
            this.data = data;
            not_before = 0;
            accept_cycle = -1;
            issue_cycle = -1;
            previous_issue = -1;
            issue_guessed = 0;
            rsp_cycle = -1;
        endfunction

        function bit has_response();
            return opcode == OP_READ || opcode == OP_ALLOC || opcode == OP_LAUNCH;
        endfunction

        function bit never_waits();
            return opcode == OP_ALLOC || opcode == OP_LAUNCH || opcode == OP_CANCEL || opcode > OP_CANCEL;
        endfunction

        function bit done();
            return discarded || (has_response() ? answered : accepted);
        endfunction
    endclass

    class trm_config;
        bit [63:0] word;
        longint not_before;
        bit accepted;
        bit answered;
        bit discarded;
        longint accept_cycle;
        longint reply_cycle;
        bit [63:0] reply;

        function new(bit [63:0] word);
            this.word = word;
            not_before = 0;
            accept_cycle = -1;
            reply_cycle = -1;
        endfunction

        function bit is_read();
            return word[63:62] == 2'd1;
        endfunction

        function bit done();
            return discarded || (is_read() ? answered : accepted);
        endfunction
    endclass

    typedef struct {
        int port;
        longint accept;
        bit [127:0] data;
    } version_t;

    typedef struct {
        longint bound;
        longint landed_by;
    } fence_t;

    typedef struct {
        int id;
        bit id_phase;
        int base;
        bit base_phase;
        int size;
        longint grant_issue;
        bit launched;
        longint launch_issue;
        longint launch_accept;
        int launch_port;
        int children;
        int remaining;
        longint done_cycle;
        longint descriptor_cycle;
    } record_t;

    typedef struct {
        bit held;
        int port;
        int tag;
        int size;
    } reservation_t;

    // Arbiter limits: passes that put a waiting port ahead, and passes that
    // make it hold
    localparam int PASS_AHEAD = 4;
    localparam int PASS_HOLD = 15;

    // States kept after an answer that no state allows
    localparam int ARBITER_STATES = 16;

    // One state of the allocator's arbiter that the answers so far allow.
    // A waiting port keeps the tag of the ALLOC that marked it. The hold
    // pointer orders holders and moves only on a take during a hold.
    typedef struct {
        bit [PORTS-1:0] waiting;
        bit [PORTS-1:0][5:0] waiting_tags;
        bit [PORTS-1:0][3:0] passes;
        int pointer;
        int hold_pointer;
        bit hold_contested;
        longint last_take;
    } arbiter_t;

    // A CANCEL that ends its port's wait, where the port waits with its tag,
    // at the end of a cycle from first to last. A CANCEL behind a request of
    // unknown issue has no last cycle, and the port's next ALLOC accepted
    // after it settles it.
    typedef struct {
        int port;
        int tag;
        longint first;
        longint last;
        longint accept;
    } wait_end_t;

    typedef struct {
        longint cycle;
        bit enable;
        int limit;
    } config_state_t;

    typedef struct {
        int record;
        int base;
        int size;
        int children;
        longint launch_accept;
    } expected_descriptor_t;

    typedef struct {
        longint cycle;
        int kind;
        int port;
        trm_request request;
        trm_config access;
        bit [63:0] word;
    } event_t;

    class trm_model;

        int errors;
        int notes;
        int error_print_limit;
        longint now;

        // per-port request order
        trm_request outstanding[PORTS][$];
        trm_request last_accepted[PORTS];

        // ring contents
        version_t versions[LINES][$];
        fence_t fences[PORTS][BANKS][$];

        // allocator state, replayed in issue order
        record_t ring[$];
        int lines_in_use;
        int head_line;
        bit head_phase;
        int head_record;
        bit head_record_phase;
        int tail_line;
        bit tail_phase;
        int tail_record;
        bit tail_record_phase;
        longint alloc_cycles[$];
        int freed_lines[$];
        reservation_t hypotheses[$];
        arbiter_t arbiters[$];
        longint arbiter_cycle;
        wait_end_t wait_ends[$];
        config_state_t config_history[$];
        bit alloc_enable;
        int record_limit;
        longint clear_reservation_cycle;

        expected_descriptor_t expected_descriptors[PORTS][$];
        trm_request cancels_waiting[$];
        trm_config reads_waiting[$];

        longint counter_events[3][$];
        longint counter_clear[3];

        event_t timeline[$];
        longint processed;

        // TAIL values of the last releases, which a register read can still
        // show, each with the first reply cycle that may show it
        bit [31:0] recent_tails[$];
        longint recent_tails_from[$];

        // statistics for the final summary
        int unchecked_register_reads;
        int answers [3][3];
        int checked_reads;
        int grants;
        int releases;

        function new();
            error_print_limit = 40;
            errors = 0;
            notes = 0;
            reset(0);
        endfunction

        function void fail(string message);
            errors++;
            if (errors <= error_print_limit)
                $display("ERROR cycle %0d: %s", now, message);
            else if (errors == error_print_limit + 1)
                $display("ERROR cycle %0d: further errors are counted but not printed", now);
        endfunction

        function void note(string message);
            notes++;
            if (notes <= 20)
                $display("NOTE cycle %0d: %s", now, message);
        endfunction

        // Reset clears the ring but not its lines, which become undefined.
        function void reset(longint cycle);
            version_t undefined;
            now = cycle;
            undefined.port = -1;
            undefined.accept = -1;
            undefined.data = '0;
            for (int line = 0; line < LINES; line++) begin
                versions[line].delete();
                versions[line].push_back(undefined);
            end
            for (int port = 0; port < PORTS; port++) begin
                for (int index = 0; index < outstanding[port].size(); index++)
                    outstanding[port][index].discarded = 1;
                outstanding[port].delete();
                last_accepted[port] = null;
                expected_descriptors[port].delete();
                for (int bank = 0; bank < BANKS; bank++)
                    fences[port][bank].delete();
            end
            foreach (reads_waiting[index])
                reads_waiting[index].discarded = 1;
            reads_waiting.delete();
            cancels_waiting.delete();
            ring.delete();
            lines_in_use = 0;
            head_line = 0;
            head_phase = 0;
            head_record = 0;
            head_record_phase = 0;
            tail_line = 0;
            tail_phase = 0;
            tail_record = 0;
            tail_record_phase = 0;
            alloc_cycles.delete();
            hypotheses.delete();
            hypotheses.push_back('{held: 0, port: 0, tag: 0, size: 0});
            arbiters.delete();
            arbiters.push_back('{waiting: '0, waiting_tags: '0, passes: '0, pointer: 0, hold_pointer: 0,
                                 hold_contested: 0, last_take: NEVER_TAKEN});
            arbiter_cycle = cycle;
            wait_ends.delete();
            alloc_enable = 1;
            record_limit = RECORDS;
            config_history.delete();
            config_history.push_back('{cycle: -1000, enable: 1, limit: RECORDS});
            clear_reservation_cycle = -1000;
            for (int counter = 0; counter < 3; counter++) begin
                counter_events[counter].delete();
                counter_clear[counter] = -1000;
            end
            timeline.delete();
            processed = cycle;
            recent_tails.delete();
            recent_tails.push_back(32'd0);
            recent_tails_from.delete();
            recent_tails_from.push_back(cycle);
        endfunction

        // ----------------------------------------------------------------
        // line versions

        function longint landed_by(version_t version, int bank);
            longint best;
            if (version.port < 0)
                return -NEVER;
            best = NEVER;
            for (int index = 0; index < fences[version.port][bank].size(); index++)
                if (fences[version.port][bank][index].bound > version.accept &&
                    fences[version.port][bank][index].landed_by < best)
                    best = fences[version.port][bank][index].landed_by;
            return best;
        endfunction

        // Every write of the port accepted before bound is in the SRAMs of the bank by landed_by.
        function void add_fence(int port, int bank, longint bound, longint landed);
            fence_t kept[$];
            for (int index = 0; index < fences[port][bank].size(); index++) begin
                fence_t point;
                point = fences[port][bank][index];
                if (point.bound >= bound && point.landed_by <= landed)
                    return;
                if (!(point.bound <= bound && point.landed_by >= landed))
                    kept.push_back(point);
            end
            kept.push_back('{bound: bound, landed_by: landed});
            fences[port][bank] = kept;
        endfunction

        function void add_fence_all_banks(int port, longint bound, longint landed);
            for (int bank = 0; bank < BANKS; bank++)
                add_fence(port, bank, bound, landed);
        endfunction

        // Whether version later must land after version earlier.
        function bit lands_after(version_t later, version_t earlier, longint earlier_landed);
            if (later.port < 0)
                return 0;
            if (earlier.port < 0)
                return 1;
            if (later.port == earlier.port && later.accept > earlier.accept)
                return 1;
            return earlier_landed <= later.accept;
        endfunction

        function longint oldest_read_in_flight();
            longint oldest;
            oldest = now;
            for (int port = 0; port < PORTS; port++)
                for (int index = 0; index < outstanding[port].size(); index++)
                    if (outstanding[port][index].opcode == OP_READ && !outstanding[port][index].answered &&
                        outstanding[port][index].accept_cycle < oldest)
                        oldest = outstanding[port][index].accept_cycle;
            return oldest;
        endfunction

        function void prune_line(int line);
            version_t kept[$];
            longint landed[$];
            longint horizon;
            int bank;
            bank = line % BANKS;
            horizon = oldest_read_in_flight();
            for (int index = 0; index < versions[line].size(); index++)
                landed.push_back(landed_by(versions[line][index], bank));
            for (int index = 0; index < versions[line].size(); index++) begin
                bit dead;
                dead = 0;
                for (int other = 0; other < versions[line].size(); other++)
                    if (other != index && landed[other] <= horizon &&
                        lands_after(versions[line][other], versions[line][index], landed[index]))
                        dead = 1;
                if (!dead)
                    kept.push_back(versions[line][index]);
            end
            while (kept.size() > 48) begin
                void'(kept.pop_front());
                note($sformatf("line %0d keeps too many versions; the oldest is dropped", line));
            end
            versions[line] = kept;
        endfunction

        function bit read_allowed(int port, int line, longint accepted, longint answered, bit [127:0] value);
            longint landed[$];
            bit certain[$];
            int bank;
            bank = line % BANKS;
            for (int index = 0; index < versions[line].size(); index++) begin
                version_t version;
                version = versions[line][index];
                landed.push_back(landed_by(version, bank));
                certain.push_back(version.port < 0 || (version.port == port && version.accept < accepted) ||
                                  landed[index] <= accepted);
            end
            for (int index = 0; index < versions[line].size(); index++) begin
                version_t version;
                bit excluded;
                version = versions[line][index];
                if (version.port >= 0 && version.accept >= answered)
                    continue;
                if (version.port == port && version.accept > accepted)
                    continue;
                excluded = 0;
                for (int other = 0; other < versions[line].size(); other++)
                    if (other != index && certain[other] && lands_after(versions[line][other], version, landed[index]))
                        excluded = 1;
                if (excluded)
                    continue;
                if (version.port < 0 || version.data == value)
                    return 1;
            end
            return 0;
        endfunction

        function string describe_line(int line);
            string text;
            text = "";
            for (int index = 0; index < versions[line].size(); index++)
                if (versions[line][index].port < 0)
                    text = {text, " undefined"};
                else
                    text = {text, $sformatf(" port%0d@%0d=%032h", versions[line][index].port,
                                            versions[line][index].accept, versions[line][index].data)};
            return text;
        endfunction

        // ----------------------------------------------------------------
        // port events

        function void accept(trm_request request, longint cycle);
            int port;
            now = cycle;
            port = request.port;
            request.accepted = 1;
            request.accept_cycle = cycle;
            request.previous_request = null;
            request.previous_issue = -1;
            if (last_accepted[port] != null) begin
                if (issue_of(last_accepted[port]) >= 0)
                    request.previous_issue = issue_of(last_accepted[port]);
                else
                    request.previous_request = last_accepted[port];
            end
            last_accepted[port] = request;
            outstanding[port].push_back(request);
            case (request.opcode)
                OP_WRITE: begin
                    int line;
                    line = int'(request.operand[12:0]);
                    versions[line].push_back('{port: port, accept: cycle, data: request.data});
                    prune_line(line);
                end
                OP_RETIRE: schedule(cycle, EVENT_RETIRE, port, request, null, '0);
                OP_CANCEL: cancels_waiting.push_back(request);
                OP_READ, OP_ALLOC, OP_LAUNCH: ;
                default: schedule(cycle, EVENT_BAD_CODE, port, request, null, '0);
            endcase
            tidy(port);
        endfunction

        // Issue cycle of a request, or -1 while it cannot be known.
        function longint issue_of(trm_request request);
            longint previous;
            if (request.issue_cycle >= 0)
                return request.issue_cycle;
            if (!request.never_waits() || request.has_response())
                return -1;
            if (request.previous_request != null) begin
                previous = issue_of(request.previous_request);
                if (previous < 0)
                    return -1;
            end else
                previous = request.previous_issue;
            return (previous + 1 > request.accept_cycle + 1) ? previous + 1 : request.accept_cycle + 1;
        endfunction

        // Finished requests stay a while, since a later answer can still show that
        // they were accepted while older ones had not issued.
        function void tidy(int port);
            while (outstanding[port].size() > 0 && outstanding[port][0].done() &&
                   now - outstanding[port][0].accept_cycle > 256)
                void'(outstanding[port].pop_front());
        endfunction

        // Pairs a response with the oldest request on the port that is owed one.
        // Returns null when no request is owed a response.
        function trm_request response(int port, longint cycle, bit [1:0] status, bit [5:0] tag, bit [127:0] data);
            trm_request request;
            longint issue;
            longint previous;
            bit found;
            now = cycle;
            found = 0;
            for (int index = 0; index < outstanding[port].size(); index++)
                if (!found && outstanding[port][index].has_response() && !outstanding[port][index].answered) begin
                    request = outstanding[port][index];
                    found = 1;
                end
            if (!found)
                return null;
            request.answered = 1;
            request.status = status;
            request.rsp_data = data;
            request.rsp_cycle = cycle;
            issue = cycle - 7;
            request.issue_cycle = issue;
            if (status != 2'd3)
                answers[request.opcode == OP_READ ? 0 : (request.opcode == OP_ALLOC ? 1 : 2)][status]++;

            if (tag != request.tag)
                fail($sformatf("port %0d: response tag %0d, the oldest request owed one has tag %0d", port, tag,
                               request.tag));
            if (issue < request.accept_cycle + 1)
                fail($sformatf("port %0d: response %0d cycles after acceptance, fewer than 8", port,
                               cycle - request.accept_cycle));
            if (status == 2'd3)
                fail($sformatf("port %0d: status 3 sent", port));
            if (!(status == STATUS_OK && (request.opcode == OP_READ || request.opcode == OP_ALLOC)) && data != '0)
                fail($sformatf("port %0d: response data %032h where zero is due", port, data));

            // issue order and the never-wait rule
            previous = (request.previous_request != null) ? issue_of(request.previous_request) : request.previous_issue;
            if (previous >= 0 && issue <= previous)
                fail($sformatf("port %0d: request issued in cycle %0d, not after its predecessor (%0d)", port, issue,
                               previous));
            if (request.never_waits() && (request.previous_request == null || previous >= 0)) begin
                longint expected;
                expected = (previous + 1 > request.accept_cycle + 1) ? previous + 1 : request.accept_cycle + 1;
                if (issue != expected)
                    fail($sformatf("port %0d: %s accepted in cycle %0d answered %0d cycles later; it never waits, so %0d was due",
                                   port, request.opcode == OP_ALLOC ? "ALLOC" : "LAUNCH", request.accept_cycle,
                                   cycle - request.accept_cycle, expected + 7 - request.accept_cycle));
            end
            count_held(port, request);

            case (request.opcode)
                OP_READ: begin
                    int line;
                    line = int'(request.operand[12:0]);
                    if (status != STATUS_OK)
                        fail($sformatf("port %0d: READ answered with status %0d", port, status));
                    else if (!read_allowed(port, line, request.accept_cycle, cycle, data))
                        fail($sformatf("port %0d: READ of line %0d (accepted %0d) returned %032h; allowed:%s", port,
                                       line, request.accept_cycle, data, describe_line(line)));
                    checked_reads++;
                    add_fence(port, line % BANKS, request.accept_cycle, cycle);
                end
                OP_ALLOC: schedule(issue, EVENT_ALLOC, port, request, null, '0);
                OP_LAUNCH: schedule(issue, EVENT_LAUNCH, port, request, null, '0);
                default: ;
            endcase
            tidy(port);
            return request;
        endfunction

        // A port holds at most three requests that have not issued.
        function void count_held(int port, trm_request issued);
            bit after;
            after = 0;
            for (int index = 0; index < outstanding[port].size(); index++) begin
                if (after && outstanding[port][index].accept_cycle < issued.issue_cycle) begin
                    outstanding[port][index].held_before++;
                    if (outstanding[port][index].held_before == 3)
                        fail($sformatf("port %0d: request accepted in cycle %0d while three older ones had not issued",
                                       port, outstanding[port][index].accept_cycle));
                end
                if (outstanding[port][index] == issued)
                    after = 1;
            end
        endfunction

        // Requests that are owed a response and have waited too long.
        function int lost_responses(longint cycle, int patience);
            int lost;
            lost = 0;
            for (int port = 0; port < PORTS; port++)
                for (int index = 0; index < outstanding[port].size(); index++)
                    if (outstanding[port][index].has_response() && !outstanding[port][index].answered &&
                        !outstanding[port][index].discarded &&
                        cycle - outstanding[port][index].accept_cycle > patience) begin
                        if (lost == 0)
                            fail($sformatf("port %0d: request accepted in cycle %0d (opcode %0d, tag %0d) has no response after %0d cycles",
                                           port, outstanding[port][index].accept_cycle,
                                           outstanding[port][index].opcode, outstanding[port][index].tag,
                                           cycle - outstanding[port][index].accept_cycle));
                        lost++;
                    end
            return lost;
        endfunction

        function int in_flight();
            int count;
            count = 0;
            for (int port = 0; port < PORTS; port++)
                for (int index = 0; index < outstanding[port].size(); index++)
                    if (outstanding[port][index].has_response() && !outstanding[port][index].answered)
                        count++;
            return count + reads_waiting.size();
        endfunction

        function void frontend_in(trm_config access, longint cycle);
            now = cycle;
            access.accepted = 1;
            access.accept_cycle = cycle;
            if (access.is_read())
                reads_waiting.push_back(access);
            schedule(cycle, EVENT_CONFIG, 0, null, access, access.word);
        endfunction

        // Returns 1 for a launch descriptor.
        function bit frontend_out(longint cycle, bit [63:0] word);
            now = cycle;
            case (word[63:62])
                2'd1: begin
                    schedule(cycle, EVENT_DESCRIPTOR, int'(word[61:60]), null, null, word);
                    return 1;
                end
                2'd2: begin
                    trm_config access;
                    if (reads_waiting.size() == 0) begin
                        fail($sformatf("front end: register reply %016h with no read waiting", word));
                        return 0;
                    end
                    access = reads_waiting.pop_front();
                    access.answered = 1;
                    access.reply = word;
                    access.reply_cycle = cycle;
                    schedule(cycle, EVENT_REPLY, 0, null, access, word);
                end
                default: fail($sformatf("front end: word %016h of kind %0d", word, word[63:62]));
            endcase
            return 0;
        endfunction

        function void schedule(longint cycle, int kind, int port, trm_request request, trm_config access,
                               bit [63:0] word);
            event_t item;
            int place;
            item.cycle = cycle;
            item.kind = kind;
            item.port = port;
            item.request = request;
            item.access = access;
            item.word = word;
            place = timeline.size();
            while (place > 0 && (timeline[place - 1].cycle > cycle ||
                                 (timeline[place - 1].cycle == cycle && (timeline[place - 1].kind > kind ||
                                  (timeline[place - 1].kind == kind && timeline[place - 1].port > port)))))
                place--;
            timeline.insert(place, item);
        endfunction

        // Allocator, launch and retire decisions are replayed in issue order eight
        // cycles behind the ports. An ALLOC or LAUNCH only shows its issue cycle
        // when its answer arrives seven cycles later, and the arbiter needs the
        // ALLOCs of the next cycle as well, since a holding port's ALLOC at its
        // head keeps the allocator free one cycle ahead. Where the documents
        // leave the cycle of a release or a landed write open, the model keeps
        // the range that is possible and checks every answer against it.
        function void end_of_cycle(longint cycle);
            longint horizon;
            now = cycle;
            horizon = cycle - 8;
            place_cancels(horizon);
            while (timeline.size() > 0 && timeline[0].cycle <= horizon) begin
                event_t item;
                advance_arbiter(timeline[0].cycle - 1);
                item = timeline.pop_front();
                if (item.kind == EVENT_ALLOC) begin
                    trm_request batch[$];
                    batch.push_back(item.request);
                    while (timeline.size() > 0 && timeline[0].cycle == item.cycle && timeline[0].kind == EVENT_ALLOC)
                        batch.push_back(timeline.pop_front().request);
                    alloc_batch(item.cycle, batch);
                end else
                    apply(item);
            end
            advance_arbiter(horizon);
            if (horizon > processed)
                processed = horizon;
        endfunction

        function void place_cancels(longint horizon);
            trm_request waiting[$];
            foreach (cancels_waiting[index]) begin
                trm_request request;
                longint issue;
                request = cancels_waiting[index];
                issue = issue_of(request);
                if (issue < 0 && request.accept_cycle + 1 <= horizon + 1) begin
                    issue = (request.accept_cycle + 1 > horizon + 1) ? request.accept_cycle + 1 : horizon + 1;
                    request.issue_guessed = 1;
                    note($sformatf("port %0d: CANCEL accepted in cycle %0d sits behind a request of unknown issue; taken to issue in cycle %0d",
                                   request.port, request.accept_cycle, issue));
                end
                if (issue >= 0)
                    schedule(issue, EVENT_CANCEL, request.port, request, null, '0);
                else
                    waiting.push_back(request);
            end
            cancels_waiting = waiting;
        endfunction

        function void apply(event_t item);
            case (item.kind)
                EVENT_CONFIG: apply_config(item.access);
                EVENT_CANCEL: apply_cancel(item.request, item.cycle);
                EVENT_LAUNCH: apply_launch(item.request, item.cycle);
                EVENT_RETIRE: apply_retire(item.request, item.cycle);
                EVENT_BAD_CODE: counter_events[COUNT_REQUEST].push_back(item.cycle);
                EVENT_DESCRIPTOR: apply_descriptor(item.word, item.cycle);
                EVENT_REPLY: check_reply(item.access);
                default: ;
            endcase
        endfunction

        // ----------------------------------------------------------------
        // configuration

        function void apply_config(trm_config access);
            bit [63:0] word;
            config_state_t state;
            word = access.word;
            if (word[63:62] != 2'd0)
                return;
            state = config_history[$];
            state.cycle = access.accept_cycle;
            case (word[55:48])
                REG_CONTROL: begin
                    state.enable = word[0];
                    if (word[1]) begin
                        foreach (hypotheses[index])
                            hypotheses[index].held = 0;
                        dedupe_hypotheses();
                        clear_reservation_cycle = access.accept_cycle;
                    end
                    if (word[2])
                        for (int counter = 0; counter < 3; counter++)
                            counter_clear[counter] = access.accept_cycle;
                end
                REG_RECORD_LIMIT: state.limit = int'(word[9:0]);
                default: return;
            endcase
            config_history.push_back(state);
            alloc_enable = state.enable;
            record_limit = state.limit;
            while (config_history.size() > 2 && config_history[1].cycle < access.accept_cycle - 4 * CONFIG_WINDOW)
                void'(config_history.pop_front());
        endfunction

        // Configuration values that may hold for an ALLOC issued in a cycle.
        function void config_candidates(longint cycle, output config_state_t states[$]);
            states.delete();
            foreach (config_history[index]) begin
                longint lasts_to;
                lasts_to = (index + 1 < config_history.size()) ? config_history[index + 1].cycle + CONFIG_WINDOW : NEVER;
                if (config_history[index].cycle <= cycle + 2 && lasts_to >= cycle)
                    states.push_back(config_history[index]);
            end
        endfunction

        // ----------------------------------------------------------------
        // allocator

        function bit record_done_by(record_t record, longint cycle);
            return record.launched && record.launch_issue < cycle && record.done_cycle >= 0 && record.done_cycle < cycle;
        endfunction

        function int releasable_by(longint cycle);
            int count;
            count = 0;
            while (count < ring.size() && record_done_by(ring[count], cycle))
                count++;
            return count;
        endfunction

        // The same, where a record with children counts only from margin
        // cycles after its last RETIRE
        function int released_by(longint cycle, int margin);
            int count;
            count = 0;
            while (count < ring.size() && record_done_by(ring[count], cycle) &&
                   (ring[count].children == 0 || ring[count].done_cycle + margin < cycle))
                count++;
            return count;
        endfunction

        // Lines that releasing the oldest records frees, by count, while one
        // cycle's ALLOCs are judged
        function void count_freed(int most);
            freed_lines.delete();
            freed_lines.push_back(0);
            for (int index = 0; index < most && index < ring.size(); index++)
                freed_lines.push_back(freed_lines[index] + ring[index].size);
        endfunction

        function bit fits(int released, int need_lines, int need_records, int limit);
            int free_lines;
            int allocated;
            int effective_limit;
            free_lines = LINES - lines_in_use;
            if (released < freed_lines.size())
                free_lines += freed_lines[released];
            else
                for (int index = 0; index < released; index++)
                    free_lines += ring[index].size;
            allocated = ring.size() - released;
            effective_limit = (limit > RECORDS) ? RECORDS : limit;
            return free_lines >= need_lines && effective_limit - allocated >= need_records;
        endfunction

        // Whether the observed answer of a taken ALLOC is allowed under one state.
        function bit alloc_allowed(trm_request request, reservation_t held, config_state_t state, int most_released,
                                   output reservation_t after, output int released_needed);
            int size;
            int need_lines;
            int need_records;
            bit own;
            size = int'(request.operand[10:0]);
            after = held;
            released_needed = 0;
            if (size == 0 || size > MAX_SIZE)
                return request.status == STATUS_ERROR;
            if (request.status == STATUS_ERROR)
                return 0;
            if (!state.enable)
                return request.status == STATUS_RETRY;
            own = held.held && held.port == request.port && held.tag == int'(request.tag);
            need_lines = size;
            need_records = 1;
            if (held.held && !own) begin
                need_lines = size + held.size;
                need_records = 2;
            end
            if (request.status == STATUS_OK) begin
                if (!fits(most_released, need_lines, need_records, state.limit))
                    return 0;
                released_needed = most_released;
                for (int count = 0; count < most_released; count++)
                    if (fits(count, need_lines, need_records, state.limit)) begin
                        released_needed = count;
                        break;
                    end
                if (own)
                    after.held = 0;
                return 1;
            end
            if (fits(0, need_lines, need_records, state.limit))
                return 0;
            if (own)
                after.size = size;
            else if (!held.held)
                after = '{held: 1, port: request.port, tag: int'(request.tag), size: size};
            return 1;
        endfunction

        function void dedupe_hypotheses();
            reservation_t kept[$];
            foreach (hypotheses[index]) begin
                bit seen;
                reservation_t item;
                item = hypotheses[index];
                if (!item.held)
                    item = '{held: 0, port: 0, tag: 0, size: 0};
                seen = 0;
                foreach (kept[other])
                    if (kept[other].held == item.held && kept[other].port == item.port &&
                        kept[other].tag == item.tag && kept[other].size == item.size)
                        seen = 1;
                if (!seen)
                    kept.push_back(item);
            end
            hypotheses = kept;
        endfunction

        // Adds a reservation state to a list unless it holds it already, which
        // keeps the list short where many arbiter states agree.
        function void add_hypothesis(ref reservation_t list[$], input reservation_t item);
            if (!item.held)
                item = '{held: 0, port: 0, tag: 0, size: 0};
            foreach (list[index])
                if (list[index].held == item.held && list[index].port == item.port && list[index].tag == item.tag &&
                    list[index].size == item.size)
                    return;
            list.push_back(item);
        endfunction

        function string describe_hypotheses();
            string text;
            text = "";
            foreach (hypotheses[index])
                if (hypotheses[index].held)
                    text = {text, $sformatf(" [port %0d tag %0d size %0d]", hypotheses[index].port,
                                            hypotheses[index].tag, hypotheses[index].size)};
                else
                    text = {text, " [none]"};
            return text;
        endfunction

        // ----------------------------------------------------------------
        // arbiter

        function string status_name(bit [1:0] status);
            return status == STATUS_OK ? "OK" : (status == STATUS_RETRY ? "RETRY" : "ERROR");
        endfunction

        // The tag of a port that does not wait is left out.
        function bit same_arbiter(arbiter_t first, arbiter_t second);
            if (!(first.waiting == second.waiting && first.passes == second.passes &&
                  first.pointer == second.pointer && first.hold_pointer == second.hold_pointer &&
                  first.hold_contested == second.hold_contested && first.last_take == second.last_take))
                return 0;
            for (int port = 0; port < PORTS; port++)
                if (first.waiting[port] && first.waiting_tags[port] != second.waiting_tags[port])
                    return 0;
            return 1;
        endfunction

        function void dedupe_arbiters();
            arbiter_t kept[$];
            foreach (arbiters[index]) begin
                bit seen;
                seen = 0;
                foreach (kept[other])
                    if (!seen && same_arbiter(kept[other], arbiters[index]))
                        seen = 1;
                if (!seen)
                    kept.push_back(arbiters[index]);
            end
            arbiters = kept;
        endfunction

        function string describe_arbiter(arbiter_t state);
            string tags;
            tags = "";
            for (int port = 0; port < PORTS; port++)
                tags = {tags, state.waiting[port] ? $sformatf(" %0d", state.waiting_tags[port]) : " -"};
            return $sformatf("waiting ports %b, tags%s, passes %0d %0d %0d %0d, pointer %0d, hold pointer %0d",
                             state.waiting, tags, state.passes[0], state.passes[1], state.passes[2], state.passes[3],
                             state.pointer, state.hold_pointer);
        endfunction

        // A CANCEL ends a wait only where the port waits with the CANCEL's tag.
        function void end_waits(int port, int tag, bit branch);
            int count;
            count = arbiters.size();
            for (int index = 0; index < count; index++) begin
                arbiter_t state;
                state = arbiters[index];
                if (!state.waiting[port] || int'(state.waiting_tags[port]) != tag)
                    continue;
                state.waiting[port] = 0;
                state.passes[port] = 0;
                if (branch)
                    arbiters.push_back(state);
                else
                    arbiters[index] = state;
            end
        endfunction

        // Waits that CANCELs have ended by the start of a cycle. Where a CANCEL
        // may have ended one, both states are kept.
        function void settle_waits(longint cycle, trm_request by_port [PORTS]);
            wait_end_t kept[$];
            foreach (wait_ends[index]) begin
                wait_end_t item;
                item = wait_ends[index];
                if (item.last < cycle)
                    end_waits(item.port, item.tag, 0);
                else if (item.last == NEVER && by_port[item.port] != null &&
                         by_port[item.port].accept_cycle > item.accept)
                    end_waits(item.port, item.tag, 0);
                else begin
                    if (item.last == NEVER && cycle - 1 >= item.first)
                        end_waits(item.port, item.tag, 1);
                    kept.push_back(item);
                end
            end
            wait_ends = kept;
            dedupe_arbiters();
        endfunction

        // Whether a port issues an ALLOC with the tag that marked it
        function bit marked(arbiter_t state, int port, trm_request by_port [PORTS]);
            return by_port[port] != null && state.waiting[port] && state.waiting_tags[port] == by_port[port].tag;
        endfunction

        function bit holding(arbiter_t state, int port);
            return state.waiting[port] && state.passes[port] == PASS_HOLD;
        endfunction

        // The first holding port from the hold pointer whose marking ALLOC
        // issues in this cycle or the next one, or -1
        function int hold_port(arbiter_t state, trm_request by_port [PORTS], trm_request next_by_port [PORTS]);
            for (int step = 0; step < PORTS; step++) begin
                int port;
                port = (state.hold_pointer + step) % PORTS;
                if (holding(state, port) && (marked(state, port, by_port) || marked(state, port, next_by_port)))
                    return port;
            end
            return -1;
        endfunction

        function bit goes_ahead(arbiter_t state, int port, trm_request by_port [PORTS]);
            if (port < 0)
                return 0;
            return marked(state, port, by_port) && state.passes[port] >= PASS_AHEAD;
        endfunction

        // The port whose ALLOC a state takes, or -1
        function int taken_port(arbiter_t state, longint cycle, trm_request by_port [PORTS],
                                trm_request next_by_port [PORTS]);
            int held;
            if (state.last_take == cycle - 1)
                return -1;
            held = hold_port(state, by_port, next_by_port);
            if (held >= 0)
                return marked(state, held, by_port) ? held : -1;
            for (int step = 0; step < PORTS; step++) begin
                int port;
                port = (state.pointer + step) % PORTS;
                if (goes_ahead(state, port, by_port))
                    return port;
            end
            for (int step = 0; step < PORTS; step++) begin
                int port;
                port = (state.pointer + step) % PORTS;
                if (by_port[port] != null)
                    return port;
            end
            return -1;
        endfunction

        function string refusal_reason(arbiter_t state, longint cycle, trm_request by_port [PORTS],
                                       trm_request next_by_port [PORTS]);
            int held;
            int taken;
            if (state.last_take == cycle - 1)
                return $sformatf("the allocator took an ALLOC in cycle %0d and is busy", cycle - 1);
            held = hold_port(state, by_port, next_by_port);
            if (held >= 0 && !marked(state, held, by_port))
                return $sformatf("port %0d holds with tag %0d, whose ALLOC issues in cycle %0d, so nothing is taken (%s)",
                                 held, state.waiting_tags[held], cycle + 1, describe_arbiter(state));
            if (held >= 0)
                return $sformatf("port %0d holds with tag %0d and comes first in hold order (%s)", held,
                                 state.waiting_tags[held], describe_arbiter(state));
            taken = taken_port(state, cycle, by_port, next_by_port);
            if (goes_ahead(state, taken, by_port))
                return $sformatf("port %0d waits with %0d passes and goes ahead (%s)", taken, state.passes[taken],
                                 describe_arbiter(state));
            return $sformatf("port %0d is the first in round-robin order (%s)", taken, describe_arbiter(state));
        endfunction

        // One cycle of a state, in which the ALLOC of port taken (or none) is
        // taken. A refused ALLOC marks its port with its tag, unless the port
        // waits already. A take ends its port's wait only where it carries the
        // marking tag, and adds a pass to every port that still waits after
        // the cycle, so the taken port gains one when another of its tags is
        // taken.
        function void step_arbiter(arbiter_t state, longint cycle, trm_request by_port [PORTS],
                                   trm_request next_by_port [PORTS], int taken, ref arbiter_t successors[$]);
            arbiter_t after;
            int holders;
            after = state;
            after.last_take = NEVER_TAKEN;
            holders = 0;
            for (int port = 0; port < PORTS; port++)
                if (holding(state, port) && (marked(state, port, by_port) || marked(state, port, next_by_port)))
                    holders++;
            after.hold_contested = holders > 1 && taken < 0;
            for (int port = 0; port < PORTS; port++)
                if (by_port[port] != null && port != taken && !after.waiting[port]) begin
                    after.waiting[port] = 1;
                    after.waiting_tags[port] = by_port[port].tag;
                end
            if (taken >= 0) begin
                if (marked(state, taken, by_port)) begin
                    after.waiting[taken] = 0;
                    after.passes[taken] = 0;
                end
                for (int port = 0; port < PORTS; port++)
                    if (after.waiting[port] && after.passes[port] != 4'(PASS_HOLD))
                        after.passes[port] = after.passes[port] + 4'd1;
                if (holders >= 1 && (holders > 1 || state.hold_contested))
                    after.hold_pointer = (taken + 1) % PORTS;
                after.pointer = (taken + 1) % PORTS;
                after.last_take = cycle;
            end
            successors.push_back(after);
        endfunction

        // Cycles in which no ALLOC issued, up to and including last
        function void advance_arbiter(longint last);
            trm_request none [PORTS];
            for (int port = 0; port < PORTS; port++)
                none[port] = null;
            while (arbiter_cycle < last) begin
                arbiter_t successors[$];
                arbiter_cycle++;
                settle_waits(arbiter_cycle, none);
                foreach (arbiters[index])
                    step_arbiter(arbiters[index], arbiter_cycle, none, none, -1, successors);
                arbiters = successors;
                dedupe_arbiters();
            end
        endfunction

        // The ALLOCs that issue in one cycle are judged in every arbiter state
        // still possible. A state takes none in the cycle after a take. Where a
        // holding port's marking ALLOC issues in this cycle or the next, the
        // first such port from the hold pointer decides: its ALLOC is taken if
        // it is here, and none if it is still coming. Otherwise the state takes
        // the first from the pointer of the marking ALLOCs of ports with four
        // passes or more, else the first from the pointer. Every ALLOC that a
        // state does not take must be answered RETRY, and the one it takes is
        // decided as before.
        function void alloc_batch(longint cycle, trm_request batch[$]);
            int answered;
            trm_request winner;
            trm_request by_port [PORTS];
            trm_request next_by_port [PORTS];
            arbiter_t successors[$];
            config_state_t states[$];
            reservation_t next[$];
            int most_released;
            int released_needed;
            bit consistent;
            bit took;
            string reason;

            if (cycle - clear_reservation_cycle <= CONFIG_WINDOW && clear_reservation_cycle - cycle <= CONFIG_WINDOW)
                note($sformatf("ALLOC issued in cycle %0d close to a CLEAR_RESERVATION; the reservation is taken as cleared first", cycle));
            if (cycle <= arbiter_cycle)
                fail($sformatf("model: ALLOCs issued in cycle %0d are judged after the arbiter passed cycle %0d", cycle,
                               arbiter_cycle));
            advance_arbiter(cycle - 1);
            arbiter_cycle = cycle;
            answered = 0;
            winner = null;
            for (int port = 0; port < PORTS; port++) begin
                by_port[port] = null;
                next_by_port[port] = null;
            end
            foreach (batch[index]) begin
                by_port[batch[index].port] = batch[index];
                if (batch[index].status != STATUS_RETRY) begin
                    answered++;
                    winner = batch[index];
                end
            end

            // ALLOCs of the next cycle, answered by now
            if (now < cycle + 8)
                fail($sformatf("model: ALLOCs issued in cycle %0d are judged in cycle %0d, before every ALLOC of the next cycle is answered",
                               cycle, now));
            foreach (timeline[index])
                if (timeline[index].cycle == cycle + 1 && timeline[index].kind == EVENT_ALLOC)
                    next_by_port[timeline[index].port] = timeline[index].request;
            settle_waits(cycle, by_port);
            if (answered > 1) begin
                fail($sformatf("%0d ALLOCs issued in cycle %0d were taken; at most one is", answered, cycle));
                winner = null;
            end

            most_released = released_by(cycle, ALLOC_MARGIN);
            count_freed(most_released);
            config_candidates(cycle, states);
            released_needed = most_released;
            consistent = 0;
            took = 0;
            reason = "";
            if (answered <= 1)
                foreach (arbiters[choice]) begin
                    arbiter_t state;
                    int taken;
                    bit allowed;
                    string why;
                    state = arbiters[choice];
                    taken = taken_port(state, cycle, by_port, next_by_port);
                    allowed = 1;
                    why = "";
                    foreach (batch[index])
                        if (batch[index].port != taken && batch[index].status != STATUS_RETRY && allowed) begin
                            allowed = 0;
                            why = $sformatf("ALLOC of %0d lines on port %0d tag %0d issued in cycle %0d answered %s, but %s",
                                            int'(batch[index].operand[10:0]), batch[index].port, batch[index].tag,
                                            cycle, status_name(batch[index].status),
                                            refusal_reason(state, cycle, by_port, next_by_port));
                        end
                    if (allowed && taken >= 0) begin
                        allowed = 0;
                        foreach (hypotheses[held])
                            foreach (states[index]) begin
                                reservation_t after;
                                int needed;
                                if (alloc_allowed(by_port[taken], hypotheses[held], states[index], most_released,
                                                  after, needed)) begin
                                    allowed = 1;
                                    add_hypothesis(next, after);
                                    if (needed < released_needed)
                                        released_needed = needed;
                                end
                            end
                        if (!allowed)
                            why = $sformatf("ALLOC of %0d lines on port %0d tag %0d issued in cycle %0d, which the allocator takes, answered %s; free lines %0d, up to %0d more from %0d releasable records, %0d records allocated, limit %0d, enable %0d, reservation%s",
                                            int'(by_port[taken].operand[10:0]), taken, by_port[taken].tag, cycle,
                                            status_name(by_port[taken].status), LINES - lines_in_use,
                                            released_lines(most_released), most_released, ring.size(),
                                            record_limit, alloc_enable, describe_hypotheses());
                    end else if (allowed)
                        foreach (hypotheses[held])
                            add_hypothesis(next, hypotheses[held]);
                    if (!allowed) begin
                        if (reason == "")
                            reason = why;
                        continue;
                    end
                    consistent = 1;
                    if (taken >= 0)
                        took = 1;
                    step_arbiter(state, cycle, by_port, next_by_port, taken, successors);
                end

            // After an answer that no state allows, the states go on as if the
            // port answered OK or ERROR had been taken, or, with every ALLOC
            // answered RETRY, any one or none, and with every wait kept or ended.
            // A fault in the waits is then reported once. Every record that may
            // have been released by then is taken as released, so that the ring
            // does not grow behind a faulty allocator.
            if (!consistent) begin
                if (answered <= 1)
                    fail(arbiters.size() > 1 ?
                         $sformatf("%s (in each of %0d allocator states)", reason, arbiters.size()) : reason);
                released_needed = most_released;
                took = (winner != null);
                foreach (arbiters[choice])
                    for (int ended = 0; ended < 2; ended++)
                        if (ended == 0 || arbiters[choice].waiting != '0) begin
                            arbiter_t state;
                            state = arbiters[choice];
                            if (ended == 1) begin
                                state.waiting = '0;
                                state.passes = '0;
                            end
                            if (winner != null)
                                step_arbiter(state, cycle, by_port, next_by_port, winner.port, successors);
                            else begin
                                step_arbiter(state, cycle, by_port, next_by_port, -1, successors);
                                foreach (batch[index])
                                    step_arbiter(state, cycle, by_port, next_by_port, batch[index].port, successors);
                            end
                        end
                arbiters = successors;
                dedupe_arbiters();
                while (arbiters.size() > ARBITER_STATES)
                    void'(arbiters.pop_back());
            end else begin
                arbiters = successors;
                dedupe_arbiters();
                hypotheses = next;
                dedupe_hypotheses();
            end
            freed_lines.delete();
            if (took) begin
                alloc_cycles.push_back(cycle);
                while (alloc_cycles.size() > 64)
                    void'(alloc_cycles.pop_front());
            end
            if (winner == null)
                return;
            if (winner.status == STATUS_ERROR) begin
                counter_events[COUNT_REQUEST].push_back(cycle);
                return;
            end
            if (winner.status == STATUS_OK) begin
                release_records(released_needed, cycle);
                grant(winner, cycle);
            end
        endfunction

        function int released_lines(int count);
            int lines;
            lines = 0;
            for (int index = 0; index < count && index < ring.size(); index++)
                lines += ring[index].size;
            return lines;
        endfunction

        function void release_records(int count, longint cycle);
            for (int index = 0; index < count; index++) begin
                record_t record;
                record = ring.pop_front();
                lines_in_use -= record.size;
                add_fence_all_banks(record.launch_port, record.launch_accept, cycle);
                tail_line = (record.base + record.size) % LINES;
                tail_phase = record.base_phase ^ (record.base + record.size >= LINES);
                tail_record = (record.id + 1) % RECORDS;
                tail_record_phase = record.id_phase ^ (record.id + 1 == RECORDS);
                recent_tails.push_back(register_value(REG_TAIL));
                recent_tails_from.push_back(record.children > 0 ? record.done_cycle + TAIL_MARGIN : record.done_cycle);
                while (recent_tails.size() > 32) begin
                    void'(recent_tails.pop_front());
                    void'(recent_tails_from.pop_front());
                end
                releases++;
            end
        endfunction

        function void grant(trm_request request, longint cycle);
            record_t record;
            int size;
            bit [63:0] expected;
            size = int'(request.operand[10:0]);
            expected = grant_word(head_record, head_line, size);
            if (request.rsp_data != {64'd0, expected})
                fail($sformatf("port %0d: grant %016h for ALLOC of %0d lines issued in cycle %0d, %016h due (record %0d, base %0d)",
                               request.port, request.rsp_data[63:0], size, cycle, expected, head_record, head_line));
            record.id = head_record;
            record.id_phase = head_record_phase;
            record.base = head_line;
            record.base_phase = head_phase;
            record.size = size;
            record.grant_issue = cycle;
            record.launched = 0;
            record.launch_issue = -1;
            record.launch_accept = -1;
            record.launch_port = -1;
            record.children = 0;
            record.remaining = 0;
            record.done_cycle = -1;
            record.descriptor_cycle = -1;
            ring.push_back(record);
            lines_in_use += size;
            head_phase = head_phase ^ (head_line + size >= LINES);
            head_line = (head_line + size) % LINES;
            head_record_phase = head_record_phase ^ (head_record + 1 == RECORDS);
            head_record = (head_record + 1) % RECORDS;
            grants++;
        endfunction

        function void apply_cancel(trm_request request, longint cycle);
            wait_end_t item;
            bit merged;
            merged = 0;
            if (request.issue_guessed)
                foreach (wait_ends[index])
                    if (wait_ends[index].port == request.port && wait_ends[index].tag == int'(request.tag) &&
                        wait_ends[index].last == NEVER) begin
                        wait_ends[index].accept = request.accept_cycle;
                        merged = 1;
                    end
            item.port = request.port;
            item.tag = int'(request.tag);
            item.first = request.issue_guessed ? request.accept_cycle + 1 : cycle;
            item.last = request.issue_guessed ? NEVER : cycle;
            item.accept = request.accept_cycle;
            if (!merged)
                wait_ends.push_back(item);
            foreach (hypotheses[index])
                if (hypotheses[index].held && hypotheses[index].port == request.port &&
                    hypotheses[index].tag == int'(request.tag))
                    hypotheses[index].held = 0;
            dedupe_hypotheses();
        endfunction

        // ----------------------------------------------------------------
        // launch, descriptors and retire

        function int find_record(int id);
            foreach (ring[index])
                if (ring[index].id == id)
                    return index;
            return -1;
        endfunction

        function int launches_queued(int port, longint cycle);
            int count;
            count = 0;
            foreach (ring[index])
                if (ring[index].launched && ring[index].launch_port == port && ring[index].launch_issue < cycle &&
                    (ring[index].children == 0 || ring[index].descriptor_cycle < 0 ||
                     ring[index].descriptor_cycle >= cycle))
                    count++;
            return count;
        endfunction

        function void apply_launch(trm_request request, longint cycle);
            int id;
            int children;
            int index;
            bit error;
            string reason;
            id = int'(request.operand[9:0]);
            children = int'(request.operand[31:16]);
            index = (id < RECORDS) ? find_record(id) : -1;
            error = 1;
            if (id >= RECORDS)
                reason = "record out of range";
            else if (request.data[9:0] != 10'(id))
                reason = "grant word names another record";
            else if (index < 0)
                reason = "record not allocated";
            else if (ring[index].launched)
                reason = "record launched already";
            else
                error = 0;
            if (error) begin
                if (request.status != STATUS_ERROR)
                    fail($sformatf("port %0d: LAUNCH of record %0d issued in cycle %0d answered %0d; ERROR is due (%s)",
                                   request.port, id, cycle, request.status, reason));
                else
                    counter_events[COUNT_LAUNCH].push_back(cycle);
                return;
            end
            if (request.status == STATUS_ERROR && cycle <= ring[index].grant_issue + 7) begin
                note($sformatf("port %0d: LAUNCH of record %0d issued in cycle %0d, before its ALLOC was answered, answered ERROR",
                               request.port, id, cycle));
                counter_events[COUNT_LAUNCH].push_back(cycle);
                return;
            end
            if (request.status == STATUS_ERROR) begin
                fail($sformatf("port %0d: LAUNCH of record %0d issued in cycle %0d answered ERROR; it is allocated and not launched",
                               request.port, id, cycle));
                counter_events[COUNT_LAUNCH].push_back(cycle);
                return;
            end
            if (request.status == STATUS_RETRY) begin
                if (launches_queued(request.port, cycle) < 2)
                    fail($sformatf("port %0d: LAUNCH of record %0d issued in cycle %0d answered RETRY with at most %0d launches in its queue",
                                   request.port, id, cycle, launches_queued(request.port, cycle)));
                return;
            end
            ring[index].launched = 1;
            ring[index].launch_issue = cycle;
            ring[index].launch_accept = request.accept_cycle;
            ring[index].launch_port = request.port;
            ring[index].children = children;
            ring[index].remaining = children;
            if (children == 0)
                ring[index].done_cycle = cycle;
            else
                expected_descriptors[request.port].push_back('{record: id, base: int'(request.data[28:16]),
                                                               size: int'(request.data[42:32]), children: children,
                                                               launch_accept: request.accept_cycle});
        endfunction

        function void apply_descriptor(bit [63:0] word, longint cycle);
            int port;
            expected_descriptor_t expected;
            bit [63:0] due;
            int index;
            port = int'(word[61:60]);
            if (expected_descriptors[port].size() == 0) begin
                fail($sformatf("front end: descriptor %016h for port %0d, which has no launch waiting for one", word, port));
                return;
            end
            expected = expected_descriptors[port].pop_front();
            due = '0;
            due[63:62] = 2'd1;
            due[61:60] = 2'(port);
            due[57:48] = 10'(expected.record);
            due[44:32] = 13'(expected.base);
            due[26:16] = 11'(expected.size);
            due[15:0] = 16'(expected.children);
            if (word != due)
                fail($sformatf("front end: descriptor %016h, %016h due (launch order of port %0d)", word, due, port));
            add_fence_all_banks(port, expected.launch_accept, cycle);
            index = find_record(expected.record);
            if (index >= 0)
                ring[index].descriptor_cycle = cycle;
        endfunction

        function void apply_retire(trm_request request, longint cycle);
            int id;
            int index;
            id = int'(request.operand[9:0]);
            if (id >= RECORDS) begin
                counter_events[COUNT_RETIRE].push_back(cycle);
                return;
            end
            index = find_record(id);
            if (index < 0 || !ring[index].launched || ring[index].remaining == 0) begin
                counter_events[COUNT_RETIRE].push_back(cycle);
                return;
            end
            if (ring[index].descriptor_cycle < 0 || ring[index].descriptor_cycle >= cycle)
                note($sformatf("port %0d: RETIRE of record %0d accepted before its descriptor; taken as applied after the increment",
                               request.port, id));
            ring[index].remaining--;
            if (ring[index].remaining == 0)
                ring[index].done_cycle = cycle;
        endfunction

        // ----------------------------------------------------------------
        // registers

        function void counter_range(int counter, longint first, longint last, output int low, output int high);
            low = 0;
            high = 0;
            for (int index = 0; index < counter_events[counter].size(); index++) begin
                longint cycle;
                cycle = counter_events[counter][index];
                if (cycle > counter_clear[counter] && cycle + COUNTER_MARGIN <= first)
                    low++;
                if (cycle > counter_clear[counter] - COUNTER_MARGIN && cycle <= last)
                    high++;
            end
            if (low > 65535)
                low = 65535;
            if (high > 65535)
                high = 65535;
        endfunction

        function bit ring_settled(longint first, longint last);
            if (hypotheses.size() != 1)
                return 0;
            if (releasable_by(last + 1) != 0)
                return 0;
            foreach (alloc_cycles[index])
                if (alloc_cycles[index] >= first - 4 && alloc_cycles[index] <= last)
                    return 0;
            return 1;
        endfunction

        function bit [31:0] register_value(bit [7:0] address);
            bit [31:0] value;
            value = '0;
            case (address)
                REG_CONTROL: value[0] = alloc_enable;
                REG_RECORD_LIMIT: value[9:0] = 10'(record_limit);
                REG_RING_STATUS: begin
                    value[13:0] = 14'(lines_in_use);
                    value[25:16] = 10'(ring.size());
                    value[31] = hypotheses[0].held;
                end
                REG_HEAD: begin
                    value[12:0] = 13'(head_line);
                    value[13] = head_phase;
                    value[25:16] = 10'(head_record);
                    value[26] = head_record_phase;
                end
                REG_TAIL: begin
                    value[12:0] = 13'(tail_line);
                    value[13] = tail_phase;
                    value[25:16] = 10'(tail_record);
                    value[26] = tail_record_phase;
                end
                REG_RESERVATION: if (hypotheses[0].held) begin
                    value[10:0] = 11'(hypotheses[0].size);
                    value[21:16] = 6'(hypotheses[0].tag);
                    value[25:24] = 2'(hypotheses[0].port);
                    value[31] = 1;
                end
                REG_ID: value[9:0] = 10'(RECORDS);
                default: ;
            endcase
            return value;
        endfunction

        function void check_reply(trm_config access);
            bit [63:0] word;
            bit [7:0] address;
            bit [31:0] value;
            word = access.reply;
            address = access.word[55:48];
            if (word[63:56] != 8'h80 || word[55:48] != address || word[47:32] != 16'd0)
                fail($sformatf("front end: reply %016h to a read of register %02h is malformed", word, address));
            value = word[31:0];
            case (address)
                REG_RETIRE_ERRORS, REG_LAUNCH_ERRORS, REG_REQUEST_ERRORS: begin
                    int low;
                    int high;
                    int counter;
                    counter = (address == REG_RETIRE_ERRORS) ? COUNT_RETIRE :
                              (address == REG_LAUNCH_ERRORS) ? COUNT_LAUNCH : COUNT_REQUEST;
                    counter_range(counter, access.accept_cycle, access.reply_cycle, low, high);
                    if (value[31:16] != 16'd0 || int'(value[15:0]) < low || int'(value[15:0]) > high)
                        fail($sformatf("front end: register %02h reads %0d, %0d to %0d due", address, value, low, high));
                end
                REG_RING_STATUS, REG_HEAD, REG_TAIL, REG_RESERVATION: begin
                    // Size, tag and port of RESERVATION are only given while one is held.
                    if (address == REG_RESERVATION && !register_value(address)[31])
                        value[30:0] = '0;
                    if (!ring_settled(access.accept_cycle, access.reply_cycle)) begin
                        unchecked_register_reads++;
                        if (address == REG_TAIL)
                            check_moving_tail(value, access.reply_cycle);
                    end
                    else if (value != register_value(address))
                        fail($sformatf("front end: register %02h reads %08h, %08h due", address, value,
                                       register_value(address)));
                end
                default:
                    if (value != register_value(address))
                        fail($sformatf("front end: register %02h reads %08h, %08h due", address, value,
                                       register_value(address)));
            endcase
        endfunction

        function bit [31:0] tail_at(int index);
            bit [31:0] value;
            value = '0;
            value[12:0] = 13'(ring[index].base);
            value[13] = ring[index].base_phase;
            value[25:16] = 10'(ring[index].id);
            value[26] = ring[index].id_phase;
            return value;
        endfunction

        // While records are granted and released, TAIL must still name a
        // record that was the oldest at some point: one just released, or one
        // whose older records were all done by the reply. Passing a record
        // whose children have not all retired is a release too early.
        function void check_moving_tail(bit [31:0] value, longint reply_cycle);
            int done_count;
            done_count = released_by(reply_cycle, TAIL_MARGIN);
            foreach (recent_tails[index])
                if (value == recent_tails[index]) begin
                    if (recent_tails_from[index] >= reply_cycle)
                        fail($sformatf("front end: TAIL reads %08h in cycle %0d, a release that the last RETIRE allows from cycle %0d",
                                       value, reply_cycle, recent_tails_from[index] + 1));
                    return;
                end
            for (int index = 0; index < ring.size(); index++)
                if (value == tail_at(index)) begin
                    if (index > done_count)
                        fail($sformatf("front end: TAIL reads %08h in cycle %0d, past record %0d, which has %0d of %0d children outstanding (done in cycle %0d, launched %0d)",
                                       value, reply_cycle, ring[done_count].id, ring[done_count].remaining,
                                       ring[done_count].children, ring[done_count].done_cycle, ring[done_count].launched));
                    return;
                end
            if (done_count == ring.size() && value == register_value(REG_HEAD))
                return;
            fail($sformatf("front end: TAIL reads %08h, which is not the base of a record that may be the oldest", value));
        endfunction

        // Error count since the last clear, once every event has been seen.
        function int counter_total(int counter);
            int low;
            int high;
            counter_range(counter, now + COUNTER_MARGIN, now, low, high);
            return low;
        endfunction

        // Once the ports have been idle for a while, every release that may have
        // happened is taken to have happened and every write to have landed.
        function void settle(longint cycle);
            end_of_cycle(cycle + 8);
            now = cycle;
            release_records(releasable_by(cycle), cycle);
            for (int port = 0; port < PORTS; port++)
                add_fence_all_banks(port, cycle, cycle);
        endfunction

        function void check_descriptors_delivered();
            for (int port = 0; port < PORTS; port++)
                if (expected_descriptors[port].size() > 0)
                    fail($sformatf("port %0d: %0d launches answered OK never sent their descriptor", port,
                                   expected_descriptors[port].size()));
        endfunction

        function string answer_summary();
            return $sformatf("READ %0d, ALLOC %0d OK %0d RETRY %0d ERROR, LAUNCH %0d OK %0d RETRY %0d ERROR",
                             answers[0][0], answers[1][0], answers[1][1], answers[1][2], answers[2][0], answers[2][1],
                             answers[2][2]);
        endfunction

        function int records_allocated();
            return ring.size();
        endfunction

        function int launch_errors_expected(longint cycle);
            int low;
            int high;
            counter_range(COUNT_LAUNCH, cycle, cycle, low, high);
            return low;
        endfunction

    endclass

endpackage
