// =============================================================================
// tb_control_unit.sv    Replay rule and domain reset testbench
// =============================================================================

`timescale 1ns / 1ps

module tb_control_unit;

    import "DPI-C" function void tb_result(int failed);

    localparam logic [15:0] TYPE_READ  = 16'h0010;
    localparam logic [15:0] TYPE_WRITE = 16'h0011;
    localparam logic [15:0] TYPE_OPEN  = 16'h0012;

    localparam logic [31:0] ADDR_ID       = 32'h0000;
    localparam logic [31:0] ADDR_SCRATCH  = 32'h0008;
    localparam logic [31:0] ADDR_CYCLES   = 32'h000C;
    localparam logic [31:0] ADDR_REQUESTS = 32'h0010;
    localparam logic [31:0] ADDR_REPLAYS  = 32'h0014;
    localparam logic [31:0] ADDR_DROPPED  = 32'h0018;
    localparam logic [31:0] ADDR_BAD_TYPE = 32'h001C;
    localparam logic [31:0] ADDR_REFUSALS = 32'h0024;
    localparam logic [31:0] ADDR_SESSION  = 32'h002C;
    localparam logic [31:0] ID_VALUE      = 32'h48554231;

    localparam int QUIET_CYCLES = 400;
    localparam int LIMIT_CYCLES = 40000;

    // =========================================================================
    // Clocks
    // =========================================================================

    logic clk_eth  = 1'b0;
    logic clk_ctrl = 1'b0;
    logic [3:0] domain_clk = 4'b0;

    always #4.0 clk_eth = !clk_eth;

    // clk_ctrl is offset from clk_eth so the two edges never coincide
    initial begin
        #1.3;
        forever #8.0 clk_ctrl = !clk_ctrl;
    end

    // bus domains 0 core, 1 eth, 2 bx, 3 link
    always #6.25  domain_clk[0] = !domain_clk[0];
    always #4.0   domain_clk[1] = !domain_clk[1];
    always #12.5  domain_clk[2] = !domain_clk[2];
    always #3.125 domain_clk[3] = !domain_clk[3];

    // =========================================================================
    // Device
    // =========================================================================

    logic             rst_eth_n  = 1'b0;
    logic             rst_ctrl_n = 1'b0;
    logic             req_valid  = 1'b0;
    logic             req_ready;
    logic [15:0]      req_type     = '0;
    logic [15:0]      req_sequence = '0;
    logic [31:0]      req_address  = '0;
    logic [31:0]      req_data     = '0;
    logic [47:0]      req_mac      = '0;
    logic [31:0]      req_ip       = '0;
    logic [15:0]      req_port     = '0;
    logic             resp_valid;
    logic             resp_ready = 1'b1;
    logic [111:0]     resp_data;
    logic [47:0]      resp_mac;
    logic [31:0]      resp_ip;
    logic [15:0]      resp_port;
    logic [3:0]       bus_request;
    logic [3:0][42:0] bus_word;
    logic [3:0]       bus_answer;
    logic [3:0]       bus_refused;
    logic [3:0][32:0] bus_response;
    logic [8:0]       reset_request;
    logic [8:0]       domain_in_reset = '0;
    logic [3:0]       domain_rst_n    = '0;
    logic [15:0]      lock_hold;
    logic [15:0]      calib_delay;
    logic             flash_cs_n, flash_mosi, flash_sck_model, reconfig_n;
    logic             i2c_scl_drive, i2c_sda_drive;
    logic             mdc, mdio_out, mdio_drive, phy_reset_n;

    control_unit dut (
        .clk_eth          (clk_eth),
        .rst_eth_n        (rst_eth_n),
        .clk_ctrl         (clk_ctrl),
        .rst_ctrl_n       (rst_ctrl_n),
        .rst_power_n      (1'b1),
        .req_valid        (req_valid),
        .req_ready        (req_ready),
        .req_type         (req_type),
        .req_sequence     (req_sequence),
        .req_address      (req_address),
        .req_data         (req_data),
        .req_mac          (req_mac),
        .req_ip           (req_ip),
        .req_port         (req_port),
        .resp_valid       (resp_valid),
        .resp_ready       (resp_ready),
        .resp_data        (resp_data),
        .resp_mac         (resp_mac),
        .resp_ip          (resp_ip),
        .resp_port        (resp_port),
        .bus_request      (bus_request),
        .bus_word         (bus_word),
        .bus_answer       (bus_answer),
        .bus_refused      (bus_refused),
        .bus_response     (bus_response),
        .reset_request    (reset_request),
        .domain_in_reset  (domain_in_reset),
        .lock_hold        (lock_hold),
        .calib_delay      (calib_delay),
        .timing_present   (1'b1),
        .timing_lost      (1'b0),
        .core_on_local    (1'b0),
        .core_forced      (1'b0),
        .count_losses     (32'd0),
        .count_resets     (32'd0),
        .count_reserved   (32'd0),
        .count_marks_lost (32'd0),
        .flash_cs_n       (flash_cs_n),
        .flash_mosi       (flash_mosi),
        .flash_miso       (1'b1),
        .flash_sck_model  (flash_sck_model),
        .reconfig_n       (reconfig_n),
        .i2c_scl_in       (1'b1),
        .i2c_sda_in       (1'b1),
        .i2c_scl_drive    (i2c_scl_drive),
        .i2c_sda_drive    (i2c_sda_drive),
        .mdc              (mdc),
        .mdio_out         (mdio_out),
        .mdio_drive       (mdio_drive),
        .mdio_in          (1'b1),
        .phy_reset_n      (phy_reset_n)
    );

    // =========================================================================
    // Domain slaves
    // =========================================================================

    for (genvar d = 0; d < 4; d++) begin : slave
        reg_basic page (
            .clk          (domain_clk[d]),
            .rst_n        (domain_rst_n[d]),
            .rst_ctrl_n   (rst_ctrl_n),
            .bus_request  (bus_request[d]),
            .bus_word     (bus_word[d]),
            .bus_answer   (bus_answer[d]),
            .bus_refused  (bus_refused[d]),
            .bus_response (bus_response[d])
        );
    end

    // bus domain to page and to its bit of domain_in_reset
    function automatic int page_of(int d);
        return d == 0 ? 1 : d == 1 ? 2 : d == 2 ? 3 : 4;
    endfunction

    function automatic int flag_of(int d);
        return d == 0 ? 2 : d == 1 ? 3 : d == 2 ? 0 : 1;
    endfunction

    function automatic int domain_of(logic [31:0] address);
        case (address[15:12])
            4'd1:    return 0;
            4'd2:    return 1;
            4'd3:    return 2;
            4'd4:    return 3;
            default: return -1;
        endcase
    endfunction

    // =========================================================================
    // Checks
    // =========================================================================

    int passed = 0;
    int failed = 0;

    function automatic void check(bit condition, string message);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            $display("FAIL %s", message);
        end
    endfunction

    // =========================================================================
    // Bus monitor
    // =========================================================================

    // every rising request is one access posted to its domain
    int         posts [4];
    int         scratch_writes [4];
    int         posts_in_reset [4];
    logic [3:0] request_last = '0;

    initial for (int d = 0; d < 4; d++) begin
        posts[d]          = 0;
        scratch_writes[d] = 0;
        posts_in_reset[d] = 0;
    end

    always @(posedge clk_ctrl) begin
        for (int d = 0; d < 4; d++) begin
            if (bus_request[d] && !request_last[d]) begin
                posts[d]++;
                if (bus_word[d][42] && bus_word[d][41:32] == 10'd1)
                    scratch_writes[d]++;
                if (domain_in_reset[flag_of(d)]) begin
                    posts_in_reset[d]++;
                    $display("FAIL domain %0d: access posted while its reset flag is set", d);
                end
            end
        end
        request_last <= bus_request;
    end

    // =========================================================================
    // Response monitor
    // =========================================================================

    typedef struct {
        logic [111:0] data;
        logic [47:0]  mac;
        logic [31:0]  ip;
        logic [15:0]  port;
    } response_t;

    response_t responses [$];

    always @(negedge clk_eth) begin
        if (resp_valid && resp_ready)
            responses.push_back('{resp_data, resp_mac, resp_ip, resp_port});
    end

    // occasional stalls on the response side
    always @(posedge clk_eth) begin
        #0.5;
        resp_ready <= ($urandom_range(0, 3) != 0);
    end

    // =========================================================================
    // Reference model of the replay rule
    // =========================================================================

    bit           kept_valid;
    logic [15:0]  kept_sequence;
    logic [31:0]  kept_session;
    logic [111:0] kept_response;
    int           count_requests, count_replays, count_dropped, count_bad_type, count_refusals;
    logic [31:0]  scratch_model [5];

    function automatic void model_reset();
        kept_valid     = 1'b0;
        kept_sequence  = '0;
        kept_session   = '0;
        kept_response  = '0;
        count_requests = 0;
        count_replays  = 0;
        count_dropped  = 0;
        count_bad_type = 0;
        count_refusals = 0;
        for (int p = 0; p < 5; p++)
            scratch_model[p] = '0;
    endfunction

    typedef enum {DROP, REPLAY, EXECUTE} action_t;

    function automatic action_t decide(logic [15:0] kind, logic [15:0] serial, logic [31:0] data);
        if (kind != TYPE_READ && kind != TYPE_WRITE && kind != TYPE_OPEN)
            return DROP;
        if (kind == TYPE_OPEN && (!kept_valid || data != kept_session))
            return EXECUTE;
        if (!kept_valid)
            return DROP;
        if (serial == kept_sequence)
            return REPLAY;
        if (kind != TYPE_OPEN && serial == kept_sequence + 16'd1)
            return EXECUTE;
        return DROP;
    endfunction

    // =========================================================================
    // Request driver
    // =========================================================================

    logic [15:0] next_sequence;
    int          case_replies;
    bit          last_replied;
    response_t   last_response;

    task automatic wait_ctrl(int cycles);
        repeat (cycles) @(posedge clk_ctrl);
    endtask

    // Sends one request, waits for its response or for the front end to go
    // quiet, and compares the outcome with the reference model.
    task automatic transact(logic [15:0] kind, logic [15:0] serial, logic [31:0] address,
                            logic [31:0] data, string label, bit release_race = 1'b0);
        action_t     action;
        int          earlier;
        int          domain;
        int          posts_before [4];
        int          quiet;
        int          cycles;
        logic [47:0] mac;
        logic [31:0] ip;
        logic [15:0] port;
        logic [1:0]  status;
        logic [31:0] read_data;
        bit          check_read;
        bit          status_known;

        action = decide(kind, serial, data);
        domain = domain_of(address);
        for (int d = 0; d < 4; d++)
            posts_before[d] = posts[d];
        mac    = {32'h02000000, 16'($urandom)};
        ip     = $urandom;
        port   = 16'($urandom);
        earlier = responses.size();

        @(posedge clk_eth);
        #0.5;
        req_valid    = 1'b1;
        req_type     = kind;
        req_sequence = serial;
        req_address  = address;
        req_data     = data;
        req_mac      = mac;
        req_ip       = ip;
        req_port     = port;
        do @(negedge clk_eth); while (!req_ready);
        @(posedge clk_eth);
        #0.5;
        req_valid = 1'b0;
        req_type  = $urandom;
        req_data  = $urandom;

        quiet  = 0;
        cycles = 0;
        while (cycles < LIMIT_CYCLES) begin
            @(negedge clk_eth);
            cycles++;
            quiet = req_ready ? quiet + 1 : 0;
            if (responses.size() > earlier && req_ready)
                break;
            if (responses.size() == earlier && quiet >= QUIET_CYCLES)
                break;
        end
        check(cycles < LIMIT_CYCLES, $sformatf("%s: front end busy after %0d cycles", label, cycles));

        last_replied = responses.size() > earlier;
        check(responses.size() <= earlier + 1, $sformatf("%s: more than one response", label));

        if (action == DROP) begin
            check(!last_replied, $sformatf("%s: dropped request answered", label));
            if (kind == TYPE_READ || kind == TYPE_WRITE || kind == TYPE_OPEN)
                count_dropped++;
            else
                count_bad_type++;
        end else begin
            check(last_replied, $sformatf("%s: no response (seq %0d, kept %0d, %s)", label,
                                          serial, kept_sequence, action.name()));
        end

        if (last_replied) begin
            last_response = responses[$];
            case_replies++;
            check(last_response.mac == mac && last_response.ip == ip && last_response.port == port,
                  $sformatf("%s: response not addressed to the requester", label));
        end

        if (action == REPLAY) begin
            count_replays++;
            if (last_replied)
                check(last_response.data == kept_response,
                      $sformatf("%s: replay %h differs from kept response %h", label,
                                last_response.data, kept_response));
        end

        if (action == EXECUTE) begin
            count_requests++;
            status       = 2'd0;
            status_known = 1'b1;
            check_read   = 1'b0;
            read_data  = '0;
            if (kind != TYPE_OPEN) begin
                if (address[31:16] != 0 || address[1:0] != 0 || address[15:12] > 4)
                    status = 2'd2;
                else if (domain >= 0 && release_race && last_replied && last_response.data[15:0] == 16'd1)
                    status = 2'd1;
                else if (domain >= 0 && !release_race && domain_in_reset[flag_of(domain)])
                    status = 2'd1;
                else if (domain >= 0) begin
                    if (address[11:0] == 12'h004) begin
                        check_read = 1'b1;
                        read_data  = scratch_model[domain + 1];
                        if (kind == TYPE_WRITE)
                            scratch_model[domain + 1] = data;
                    end else if (address[11:0] == 12'h000) begin
                        status = kind == TYPE_WRITE ? 2'd2 : 2'd0;
                    end else begin
                        status = 2'd2;
                    end
                end else begin
                    case (address)
                        ADDR_ID: begin
                            status     = kind == TYPE_WRITE ? 2'd2 : 2'd0;
                            check_read = 1'b1;
                            read_data  = ID_VALUE;
                        end
                        ADDR_SCRATCH: begin
                            check_read = 1'b1;
                            read_data  = scratch_model[0];
                            if (kind == TYPE_WRITE)
                                scratch_model[0] = data;
                        end
                        ADDR_REQUESTS: begin
                            check_read = 1'b1;
                            read_data  = count_requests;
                        end
                        ADDR_REPLAYS: begin
                            check_read = 1'b1;
                            read_data  = count_replays;
                        end
                        ADDR_DROPPED: begin
                            check_read = 1'b1;
                            read_data  = count_dropped;
                        end
                        ADDR_BAD_TYPE: begin
                            check_read = 1'b1;
                            read_data  = count_bad_type;
                        end
                        ADDR_REFUSALS: begin
                            check_read = 1'b1;
                            read_data  = count_refusals;
                        end
                        ADDR_SESSION: begin
                            check_read = 1'b1;
                            read_data  = kept_session;
                        end
                        32'h0FFC:
                            status = 2'd2;
                        default:
                            status_known = 1'b0;
                    endcase
                end
                if (status == 2'd1)
                    count_refusals++;
            end

            if (last_replied) begin
                check(last_response.data[111:96] == (kind | 16'h8000),
                      $sformatf("%s: response type %h", label, last_response.data[111:96]));
                check(last_response.data[95:80] == serial,
                      $sformatf("%s: response serial %0d, expected %0d", label,
                                last_response.data[95:80], serial));
                if (status_known)
                    check(last_response.data[15:0] == 16'(status),
                          $sformatf("%s: status %0d, expected %0d (%s %h)", label, last_response.data[15:0],
                                    status, kind == TYPE_WRITE ? "write" : "read", address));
                if (kind == TYPE_READ && status == 2'd0 && check_read)
                    check(last_response.data[47:16] == read_data,
                          $sformatf("%s: read %h, expected %h", label, last_response.data[47:16], read_data));
                if (kind != TYPE_OPEN)
                    check(last_response.data[79:48] == address,
                          $sformatf("%s: response address %h", label, last_response.data[79:48]));
            end

            kept_valid    = 1'b1;
            kept_sequence = serial;
            if (kind == TYPE_OPEN)
                kept_session = data;
            if (last_replied)
                kept_response = last_response.data;
        end

        // only an executed access with status 0 or 2 reaches a domain
        for (int d = 0; d < 4; d++) begin
            int expected;
            expected = posts_before[d];
            if (action == EXECUTE && kind != TYPE_OPEN && d == domain && status != 2'd1
                && address[31:16] == 0 && address[1:0] == 0)
                expected++;
            check(posts[d] == expected, $sformatf("%s: domain %0d received %0d accesses, expected %0d",
                                                  label, d, posts[d] - posts_before[d],
                                                  expected - posts_before[d]));
        end

        if (action == EXECUTE && kind != TYPE_OPEN)
            next_sequence = serial + 16'd1;
        else if (action == EXECUTE)
            next_sequence = serial + 16'd1;
    endtask

    task automatic power_up(bit eth_too);
        wait_ctrl(2);
        rst_ctrl_n = 1'b0;
        if (eth_too)
            rst_eth_n = 1'b0;
        wait_ctrl(16);
        @(posedge clk_ctrl);
        #0.5;
        rst_ctrl_n = 1'b1;
        @(posedge clk_eth);
        #0.5;
        rst_eth_n = 1'b1;
        wait_ctrl(32);
        while (responses.size() > 0)
            void'(responses.pop_front());
        model_reset();
        next_sequence = 16'd0;
    endtask

    // =========================================================================
    // Case files
    // =========================================================================

    function automatic void split(string line, ref string words [$]);
        string word;
        words.delete();
        word = "";
        for (int i = 0; i < line.len(); i++) begin
            byte character;
            character = line.getc(i);
            if (character == "#")
                break;
            if (character == " " || character == "\t" || character == "\n" || character == "\r") begin
                if (word.len() > 0)
                    words.push_back(word);
                word = "";
            end else begin
                word = {word, string'(character)};
            end
        end
        if (word.len() > 0)
            words.push_back(word);
    endfunction

    function automatic bit field(string words [$], string key, output string value);
        for (int i = 1; i < words.size(); i++) begin
            int cut;
            cut = -1;
            for (int j = 0; j < words[i].len(); j++)
                if (words[i].getc(j) == "=" && cut < 0)
                    cut = j;
            if (cut > 0 && words[i].substr(0, cut - 1) == key) begin
                value = words[i].substr(cut + 1, words[i].len() - 1);
                return 1'b1;
            end
        end
        value = "";
        return 1'b0;
    endfunction

    function automatic logic [31:0] number(string text);
        if (text.len() > 2 && (text.substr(0, 1) == "0x" || text.substr(0, 1) == "0X"))
            return text.substr(2, text.len() - 1).atohex();
        return text.atoi();
    endfunction

    function automatic logic [15:0] operation(string text);
        case (text)
            "read":  return TYPE_READ;
            "write": return TYPE_WRITE;
            "open":  return TYPE_OPEN;
            default: return 16'hFFFF;
        endcase
    endfunction

    // scratch of a case is the clk_bx page scratch, whose writes the bus
    // monitor counts
    function automatic logic [31:0] address_of(string text);
        if (text == "scratch")
            return 32'h3004;
        return number(text);
    endfunction

    task automatic replay_case(string path);
        int          file;
        int          line_number;
        string       line;
        string       words [$];
        string       value;
        response_t   replies [$];
        int          writes_base;
        int          steps;
        string       label;

        file = $fopen(path, "r");
        check(file != 0, $sformatf("%s: cannot open", path));
        if (file == 0)
            return;

        line_number = 0;
        steps       = 0;
        writes_base = scratch_writes[2];
        while ($fgets(line, file) > 0) begin
            line_number++;
            split(line, words);
            if (words.size() == 0)
                continue;
            label = $sformatf("%s:%0d", path, line_number);
            steps++;

            case (words[0])
                "unit":
                    check(words.size() == 2 && words[1] == "register", {label, ": unit is not register"});

                "reset": begin
                    power_up(1'b1);
                    replies.delete();
                    writes_base = scratch_writes[2];
                end

                "send": begin
                    logic [15:0] kind;
                    logic [15:0] serial;
                    logic [31:0] address;
                    logic [31:0] data;
                    kind     = field(words, "op", value) ? operation(value) : 16'hFFFF;
                    serial = field(words, "seq", value) ? number(value) : 16'd0;
                    address  = field(words, "addr", value) ? address_of(value) : 32'd0;
                    data     = field(words, "data", value) ? number(value) : 32'd0;
                    check(kind != 16'hFFFF, {label, ": send without a known op"});
                    transact(kind, serial, address, data, label);
                    if (last_replied)
                        replies.push_back(last_response);
                end

                "expect": begin
                    if (words.size() >= 2 && words[1] == "reply") begin
                        check(replies.size() > 0, {label, ": expected reply missing"});
                        if (replies.size() > 0) begin
                            response_t reply;
                            reply = replies.pop_front();
                            if (field(words, "op", value))
                                check(reply.data[111:96] == (operation(value) | 16'h8000),
                                      $sformatf("%s: reply type %h", label, reply.data[111:96]));
                            if (field(words, "seq", value))
                                check(reply.data[95:80] == number(value),
                                      $sformatf("%s: reply serial %0d", label, reply.data[95:80]));
                            if (field(words, "status", value))
                                check(reply.data[15:0] == number(value),
                                      $sformatf("%s: reply status %0d", label, reply.data[15:0]));
                        end
                    end else if (words.size() == 2 && words[1] == "no-reply") begin
                        check(replies.size() == 0, {label, ": unexpected reply"});
                    end else if (words.size() >= 2 && words[1] == "writes") begin
                        check(field(words, "addr", value) && value == "scratch",
                              {label, ": writes only counted for scratch"});
                        check(field(words, "count", value)
                              && scratch_writes[2] - writes_base == number(value),
                              $sformatf("%s: %0d scratch writes, expected %s", label,
                                        scratch_writes[2] - writes_base, value));
                    end else begin
                        check(1'b0, {label, ": unknown expectation"});
                    end
                end

                default:
                    check(1'b0, {label, ": unknown directive ", words[0]});
            endcase
        end
        $fclose(file);
        check(steps > 0, $sformatf("%s: no steps", path));
        check(replies.size() == 0, $sformatf("%s: %0d replies left unexpected", path, replies.size()));
    endtask

    // =========================================================================
    // Domain reset boundary
    // =========================================================================

    // Holds domain d in reset, sends a write that must be refused and its
    // retry, then releases the reset and sends a write offset cycles of
    // clk_eth after the flag clears (negative: earlier it clears).
    int boundary_refused [4]  = '{0, 0, 0, 0};
    int boundary_executed [4] = '{0, 0, 0, 0};

    task automatic reset_boundary(int d, int offset);
        logic [31:0] address;
        logic [31:0] value;
        int          writes_before;
        int          posts_before;
        string       label;

        address = {16'd0, 4'(page_of(d)), 12'h004};
        value   = $urandom;
        label   = $sformatf("domain %0d offset %0d", d, offset);

        @(posedge domain_clk[d]);
        #0.2;
        domain_rst_n[d] = 1'b0;
        @(posedge clk_ctrl);
        #0.5;
        domain_in_reset[flag_of(d)] = 1'b1;
        wait_ctrl(4);

        posts_before = posts[d];
        transact(TYPE_WRITE, next_sequence, address, value, {label, " refused"});
        check(last_replied && last_response.data[15:0] == 16'd1, {label, ": write in reset not status 1"});
        transact(TYPE_WRITE, next_sequence - 16'd1, address, value, {label, " refused retry"});
        check(posts[d] == posts_before, {label, ": access reached a domain in reset"});

        // release the domain, then the flag 15 clk_ctrl cycles later
        @(posedge domain_clk[d]);
        #0.2;
        domain_rst_n[d] = 1'b1;
        writes_before = scratch_writes[d];
        fork
            begin
                wait_ctrl(15);
                #0.5;
                domain_in_reset[flag_of(d)] = 1'b0;
            end
            begin
                // the flag clears about 30 clk_eth cycles from here
                int start;
                start = 30 + offset;
                if (start > 0)
                    repeat (start) @(posedge clk_eth);
                transact(TYPE_WRITE, next_sequence, address, value, label, 1'b1);
            end
        join

        check(last_replied, {label, ": no response"});
        if (last_replied) begin
            if (last_response.data[15:0] == 16'd1)
                check(scratch_writes[d] == writes_before, {label, ": refused write reached the domain"});
            else
                check(last_response.data[15:0] == 16'd0 && scratch_writes[d] == writes_before + 1,
                      {label, ": write after reset not executed once"});
            if (last_response.data[15:0] == 16'd1)
                boundary_refused[d]++;
            else
                boundary_executed[d]++;
            if (offset >= 0)
                check(last_response.data[15:0] == 16'd0,
                      $sformatf("%s: write issued after the flag cleared answered with status %0d",
                                label, last_response.data[15:0]));
        end

        transact(TYPE_READ, next_sequence, address, 32'd0, {label, " read back"});
    endtask

    // =========================================================================
    // Sequence
    // =========================================================================

    logic [15:0] random_kind;
    logic [15:0] random_sequence;
    logic [31:0] random_address;
    logic [31:0] random_data;

    initial begin
        model_reset();
        case_replies  = 0;
        next_sequence = 0;
        domain_rst_n  = '0;
        #100;
        domain_rst_n  = '1;
        power_up(1'b1);

        // requests earlier the first open
        transact(TYPE_READ,  16'd0, ADDR_ID,      32'd0,        "read earlier open");
        transact(TYPE_WRITE, 16'd1, ADDR_SCRATCH, 32'h12345678, "write earlier open");
        transact(TYPE_WRITE, 16'd0, 32'h3004,     32'h12345678, "remote write earlier open");
        check(posts[2] == 0, "write earlier open reached clk_bx");

        // first open, then its retry and a stale copy of the same session
        transact(TYPE_OPEN, 16'd100, 32'd0, 32'h0000_0007, "first open");
        transact(TYPE_OPEN, 16'd100, 32'd0, 32'h0000_0007, "open retry");
        transact(TYPE_OPEN, 16'd99,  32'd0, 32'h0000_0007, "stale open below");
        transact(TYPE_OPEN, 16'd102, 32'd0, 32'h0000_0007, "stale open above");

        // identification and scratch
        transact(TYPE_READ,  16'd101, ADDR_ID,      32'd0,        "ID read");
        transact(TYPE_WRITE, 16'd102, ADDR_ID,      32'd0,        "ID write");
        transact(TYPE_READ,  16'd103, ADDR_SCRATCH, 32'd0,        "scratch reset value");
        transact(TYPE_WRITE, 16'd104, ADDR_SCRATCH, 32'hA5C3_0F96, "scratch write");
        transact(TYPE_READ,  16'd105, ADDR_SCRATCH, 32'd0,        "scratch read");
        transact(TYPE_WRITE, 16'd106, ADDR_SCRATCH, 32'h5A3C_F069, "scratch write 2");
        transact(TYPE_WRITE, 16'd106, ADDR_SCRATCH, 32'h0000_0000, "scratch write retry");
        transact(TYPE_READ,  16'd107, ADDR_SCRATCH, 32'd0,        "scratch read 2");

        // retry of a read answered from the kept response
        transact(TYPE_READ,  16'd108, ADDR_CYCLES,  32'd0, "cycles read");
        wait_ctrl(50);
        transact(TYPE_READ,  16'd108, ADDR_CYCLES,  32'd0, "cycles read retry");

        // out-of-window sequences
        transact(TYPE_WRITE, 16'd110, ADDR_SCRATCH, 32'd1, "write kept + 2");
        transact(TYPE_WRITE, 16'd107, ADDR_SCRATCH, 32'd1, "write kept - 1");
        transact(TYPE_WRITE, 16'd0,   ADDR_SCRATCH, 32'd1, "write far below");
        transact(TYPE_READ,  16'd109, ADDR_SCRATCH, 32'd0, "scratch unchanged by drops");

        // unknown type
        transact(16'h0013, 16'd110, ADDR_SCRATCH, 32'd1, "bad type");
        transact(16'h8011, 16'd110, ADDR_SCRATCH, 32'd1, "response type as request");

        // remote pages
        transact(TYPE_WRITE, 16'd110, 32'h3004, 32'hCAFE_0001, "bx scratch write");
        transact(TYPE_WRITE, 16'd110, 32'h3004, 32'hCAFE_0002, "bx scratch retry");
        check(scratch_writes[2] == 1, "retried bx write applied more than once");
        transact(TYPE_READ,  16'd111, 32'h3004, 32'd0,         "bx scratch read");
        transact(TYPE_WRITE, 16'd112, 32'h1004, 32'h1111_0000, "core scratch write");
        transact(TYPE_WRITE, 16'd113, 32'h2004, 32'h2222_0000, "eth scratch write");
        transact(TYPE_WRITE, 16'd114, 32'h4004, 32'h4444_0000, "link scratch write");
        transact(TYPE_READ,  16'd115, 32'h1004, 32'd0,         "core scratch read");
        transact(TYPE_READ,  16'd116, 32'h2004, 32'd0,         "eth scratch read");
        transact(TYPE_READ,  16'd117, 32'h4004, 32'd0,         "link scratch read");
        transact(TYPE_READ,  16'd118, 32'h0009, 32'd0,         "unaligned address");
        transact(TYPE_READ,  16'd119, 32'h10008, 32'd0,        "address bit 16");
        transact(TYPE_READ,  16'd120, 32'h5000, 32'd0,         "page 5");
        transact(TYPE_WRITE, 16'd121, 32'h3000, 32'd0,         "bx cycles write");

        // new session reopens at any serial
        transact(TYPE_OPEN,  16'd500, 32'd0, 32'h0000_0008, "new session");
        transact(TYPE_WRITE, 16'd122, ADDR_SCRATCH, 32'd3, "old session serial");
        transact(TYPE_WRITE, 16'd501, ADDR_SCRATCH, 32'd4, "write after reopen");
        transact(TYPE_OPEN,  16'd501, 32'd0, 32'h0000_0008, "stale open on kept serial");
        transact(TYPE_READ,  16'd502, ADDR_SESSION, 32'd0, "session read");

        // serial wrap
        transact(TYPE_OPEN,  16'hFFFF, 32'd0, 32'h0000_0009, "open at 0xFFFF");
        transact(TYPE_WRITE, 16'h0000, ADDR_SCRATCH, 32'd5, "write across the wrap");

        // counters
        transact(TYPE_READ, 16'h0001, ADDR_REPLAYS,  32'd0, "REPLAYS");
        transact(TYPE_READ, 16'h0002, ADDR_DROPPED,  32'd0, "DROPPED");
        transact(TYPE_READ, 16'h0003, ADDR_BAD_TYPE, 32'd0, "BAD_TYPE");
        transact(TYPE_READ, 16'h0004, ADDR_REQUESTS, 32'd0, "REQUESTS");

        // domain resets at every offset around the release of each domain
        for (int d = 0; d < 4; d++)
            for (int offset = -24; offset <= 3; offset++)
                reset_boundary(d, offset);
        for (int d = 0; d < 4; d++)
            check(boundary_refused[d] > 0 && boundary_executed[d] > 0,
                  $sformatf("domain %0d: sweep did not cross the release (%0d refused, %0d executed)",
                            d, boundary_refused[d], boundary_executed[d]));
        transact(TYPE_READ, next_sequence, ADDR_REFUSALS, 32'd0, "REFUSALS");
        for (int d = 0; d < 4; d++)
            check(posts_in_reset[d] == 0, $sformatf("domain %0d: %0d accesses posted in reset",
                                                    d, posts_in_reset[d]));

        // clk_ctrl reset forgets the session
        power_up(1'b0);
        transact(TYPE_WRITE, 16'h0006, ADDR_SCRATCH, 32'd6, "write after clk_ctrl reset");
        transact(TYPE_OPEN,  16'h0010, 32'd0, 32'h0000_0009, "open after clk_ctrl reset");
        transact(TYPE_READ,  16'h0011, ADDR_SCRATCH, 32'd0, "scratch after clk_ctrl reset");

        // random requests around the kept serial
        for (int n = 0; n < 400; n++) begin
            case ($urandom_range(0, 9))
                0:       random_kind = TYPE_OPEN;
                1:       random_kind = 16'($urandom_range(0, 3)) << 4;
                2, 3, 4: random_kind = TYPE_READ;
                default: random_kind = TYPE_WRITE;
            endcase
            case ($urandom_range(0, 7))
                0, 1:    random_sequence = kept_sequence;
                2:       random_sequence = kept_sequence - 16'd1;
                3:       random_sequence = kept_sequence + 16'd2;
                4:       random_sequence = $urandom;
                default: random_sequence = kept_sequence + 16'd1;
            endcase
            case ($urandom_range(0, 6))
                0:       random_address = ADDR_ID;
                1:       random_address = 32'h1004;
                2:       random_address = 32'h3004;
                3:       random_address = 32'h4004;
                4:       random_address = 32'h0FFC;
                default: random_address = ADDR_SCRATCH;
            endcase
            random_data = (random_kind == TYPE_OPEN && $urandom_range(0, 1)) ? kept_session
                                                                            : 32'($urandom_range(0, 3));
            if (random_kind != TYPE_OPEN)
                random_data = $urandom;
            transact(random_kind, random_sequence, random_address, random_data,
                     $sformatf("random %0d", n));
        end

        // case files
        replay_case("../../cases/murphi_replay_retry.txt");
        replay_case("../../cases/murphi_replay_stale_open.txt");
        replay_case("../../cases/murphi_replay_restart.txt");

        $display("%0d passed, %0d failed", passed, failed);
        tb_result(failed);
    end

endmodule
