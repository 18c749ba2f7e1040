module vcap_axi_slave (
    input  logic         mem_clk,
    input  logic         mem_rst_n,
    input  logic [39:0]  axi_awaddr,
    input  logic [7:0]   axi_awlen,
    input  logic         axi_awvalid,
    output logic         axi_awready,
    input  logic [127:0] axi_wdata,
    input  logic         axi_wlast,
    input  logic         axi_wvalid,
    output logic         axi_wready,
    output logic [1:0]   axi_bresp,
    output logic         axi_bvalid,
    input  logic         axi_bready,
    input  logic [39:0]  axi_araddr,
    input  logic [7:0]   axi_arlen,
    input  logic         axi_arvalid,
    output logic         axi_arready,
    output logic [127:0] axi_rdata,
    output logic [1:0]   axi_rresp,
    output logic         axi_rlast,
    output logic         axi_rvalid,
    input  logic         axi_rready
);

    typedef struct packed {
        logic [39:0] address;
        logic [3:0]  length;
        logic [3:0]  beat;
    } write_burst_t;

    typedef struct packed {
        logic [39:0] address;
        logic [3:0]  length;
        logic [1:0]  response;
        longint      due;
    } response_t;

    typedef struct packed {
        logic [39:0] address;
        logic [3:0]  length;
        logic [3:0]  beat;
        longint      due;
    } read_burst_t;

    // controls, set by the test
    int  aw_ready_percent = 100;
    int  w_ready_percent = 100;
    int  ar_ready_percent = 100;
    int  b_valid_percent = 100;
    int  r_valid_percent = 100;
    int  b_delay_min = 0;
    int  b_delay_max = 0;
    int  r_delay_max = 0;
    bit  stall_w = 0;
    bit  hold_header_b = 0;
    bit  hold_r = 0;
    int  r_beats_before_hold = -1;
    bit  ready_in_reset = 1;
    int  inject_write_errors = 0;
    int  inject_read_errors = 0;
    int  corrupt_headers = 0;
    int  headers_corrupted = 0;
    int unsigned random_state = 32'h1234_5678;

    // bursts outstanding allowed by the interface specification
    int write_limit = 8;
    int read_limit = 4;

    // dram image, one 128-bit word per address[39:4]
    logic [127:0] dram [logic [35:0]];

    write_burst_t write_queue[$];
    response_t    response_queue[$];
    read_burst_t  read_queue[$];

    longint cycle = 0;
    int     writes_outstanding = 0;
    int     reads_outstanding = 0;
    bit     b_shown = 0;
    bit     r_shown = 0;

    // statistics
    int write_bursts = 0;
    int header_writes = 0;
    int writes_outstanding_peak = 0;
    int write_errors_sent = 0;
    int read_errors_sent = 0;

    // valid-hold tracking
    bit          aw_waiting = 0;
    logic [39:0] aw_waiting_address;
    logic [7:0]  aw_waiting_length;
    bit          w_waiting = 0;
    logic [127:0] w_waiting_data;
    logic        w_waiting_last;
    bit          ar_waiting = 0;
    logic [39:0] ar_waiting_address;
    logic [7:0]  ar_waiting_length;

    function automatic int unsigned next_random();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state;
    endfunction

    function automatic bit chance(input int percent);
        if (percent >= 100) return 1'b1;
        if (percent <= 0) return 1'b0;
        return (next_random() % 100) < percent;
    endfunction

    function automatic int pick(input int maximum);
        if (maximum <= 0) return 0;
        return int'(next_random() % (maximum + 1));
    endfunction

    function automatic void seed(input int unsigned value);
        random_state = value ^ 32'h9E37_79B9;
        if (random_state == 0) random_state = 1;
    endfunction

    // words never written read back as a pattern of their address
    function automatic logic [127:0] dram_read(input logic [35:0] word);
        if (dram.exists(word)) return dram[word];
        return {word[31:0] ^ 32'hA5A5_0F0F, ~word[31:0], word[31:0] ^ 32'h3C3C_C3C3, 28'h57A1E00, word[35:32]};
    endfunction

    // a frame's header word read back with another format version, for the decoder's check
    function automatic logic [127:0] replay_word(input read_burst_t burst);
        logic [127:0] word;
        word = dram_read(burst.address[39:4] + 36'(burst.beat));
        if (corrupt_headers > 0 && burst.address[16:4] == 13'd0 && burst.beat == 4'd0) begin
            corrupt_headers--;
            headers_corrupted++;
            word[79:72] = 8'd2;
        end
        return word;
    endfunction

    function automatic bit is_header_burst(input logic [39:0] address, input logic [3:0] length);
        return address[16:4] == 13'd0 && length == 4'd0;
    endfunction

    function automatic bit write_beats_owed();
        return write_queue.size() != 0;
    endfunction

    function automatic bit read_beats_owed();
        return read_queue.size() != 0;
    endfunction

    function automatic void defaults();
        aw_ready_percent = 100;
        w_ready_percent = 100;
        ar_ready_percent = 100;
        b_valid_percent = 100;
        r_valid_percent = 100;
        b_delay_min = 0;
        b_delay_max = 0;
        r_delay_max = 0;
        stall_w = 0;
        hold_header_b = 0;
        hold_r = 0;
        r_beats_before_hold = -1;
        ready_in_reset = 1;
    endfunction

    function automatic void forget_all();
        write_queue.delete();
        response_queue.delete();
        read_queue.delete();
        writes_outstanding = 0;
        reads_outstanding = 0;
        b_shown = 0;
        r_shown = 0;
        aw_waiting = 0;
        w_waiting = 0;
        ar_waiting = 0;
    endfunction

    function automatic void check_burst(input string channel, input logic [39:0] address, input logic [7:0] length);
        if (length > 8'd15)
            vcap_tb.fail($sformatf("%s burst of %0d beats at %h", channel, length + 1, address));
        if (address[3:0] != 4'd0)
            vcap_tb.fail($sformatf("%s address %h is not 16-byte aligned", channel, address));
        if ({1'b0, address[11:4]} + {1'b0, length} > 9'd255)
            vcap_tb.fail($sformatf("%s burst at %h of %0d beats crosses 4 KB", channel, address, length + 1));
    endfunction

    initial begin
        axi_awready = 1'b0;
        axi_wready = 1'b0;
        axi_arready = 1'b0;
        axi_bvalid = 1'b0;
        axi_bresp = 2'b00;
        axi_rvalid = 1'b0;
        axi_rdata = '0;
        axi_rresp = 2'b00;
        axi_rlast = 1'b0;
    end

    always @(posedge mem_clk) begin
        cycle++;
        if (!vcap_tb.armed) begin
            axi_awready <= 1'b0;
            axi_wready <= 1'b0;
            axi_arready <= 1'b0;
        end else if (!mem_rst_n) begin
            // readies stay high so that any valid is a handshake, unless the test holds them low
            if (axi_awvalid) vcap_tb.fail("axi_awvalid high during mem reset");
            if (axi_wvalid) vcap_tb.fail("axi_wvalid high during mem reset");
            if (axi_arvalid) vcap_tb.fail("axi_arvalid high during mem reset");
            if (axi_bready) vcap_tb.fail("axi_bready high during mem reset");
            if (axi_rready) vcap_tb.fail("axi_rready high during mem reset");
            forget_all();
            axi_awready <= ready_in_reset;
            axi_wready <= ready_in_reset;
            axi_arready <= ready_in_reset;
            axi_bvalid <= 1'b0;
            axi_rvalid <= 1'b0;
            axi_rlast <= 1'b0;
        end else if (!quiet_cycle()) begin
            handle_cycle();
        end
    end

    // nothing to do on an idle link with full readiness
    function automatic bit quiet_cycle();
        return !axi_awvalid && !axi_wvalid && !axi_arvalid && !axi_bvalid && !axi_rvalid
            && response_queue.size() == 0 && read_queue.size() == 0
            && !aw_waiting && !w_waiting && !ar_waiting
            && axi_awready && axi_wready && axi_arready && !stall_w
            && aw_ready_percent >= 100 && w_ready_percent >= 100 && ar_ready_percent >= 100;
    endfunction

    task automatic handle_cycle();
        bit aw_handshake;
        bit w_handshake;
        bit b_handshake;
        bit ar_handshake;
        bit r_handshake;
        aw_handshake = axi_awvalid && axi_awready;
        w_handshake = axi_wvalid && axi_wready;
        b_handshake = axi_bvalid && axi_bready;
        ar_handshake = axi_arvalid && axi_arready;
        r_handshake = axi_rvalid && axi_rready;

        // valid held until ready
        if (aw_waiting && (!axi_awvalid || axi_awaddr != aw_waiting_address || axi_awlen != aw_waiting_length))
            vcap_tb.fail("AW changed or dropped before axi_awready");
        if (w_waiting && (!axi_wvalid || axi_wdata != w_waiting_data || axi_wlast != w_waiting_last))
            vcap_tb.fail("W changed or dropped before axi_wready");
        if (ar_waiting && (!axi_arvalid || axi_araddr != ar_waiting_address || axi_arlen != ar_waiting_length))
            vcap_tb.fail("AR changed or dropped before axi_arready");
        aw_waiting = axi_awvalid && !axi_awready;
        aw_waiting_address = axi_awaddr;
        aw_waiting_length = axi_awlen;
        w_waiting = axi_wvalid && !axi_wready;
        w_waiting_data = axi_wdata;
        w_waiting_last = axi_wlast;
        ar_waiting = axi_arvalid && !axi_arready;
        ar_waiting_address = axi_araddr;
        ar_waiting_length = axi_arlen;

        // write address
        if (aw_handshake) begin
            check_burst("write", axi_awaddr, axi_awlen);
            write_queue.push_back('{address: axi_awaddr, length: axi_awlen[3:0], beat: 4'd0});
            writes_outstanding++;
            if (writes_outstanding > writes_outstanding_peak) writes_outstanding_peak = writes_outstanding;
            if (writes_outstanding > write_limit)
                vcap_tb.fail($sformatf("%0d write bursts outstanding", writes_outstanding));
        end

        // write data, never ahead of its address
        if (w_handshake) begin
            write_burst_t burst;
            logic [35:0] word;
            if (write_queue.size() == 0)
                vcap_tb.fail("W beat before its write address");
            burst = write_queue[0];
            word = burst.address[39:4] + 36'(burst.beat);
            dram[word] = axi_wdata;
            if (axi_wlast != (burst.beat == burst.length))
                vcap_tb.fail($sformatf("axi_wlast %0d on beat %0d of a %0d-beat burst at %h",
                                       axi_wlast, burst.beat + 1, burst.length + 1, burst.address));
            if (burst.beat == burst.length) begin
                void'(write_queue.pop_front());
                write_bursts++;
                if (is_header_burst(burst.address, burst.length)) header_writes++;
                response_queue.push_back('{address: burst.address, length: burst.length,
                                           response: (inject_write_errors > 0) ? 2'b10 : 2'b00,
                                           due: cycle + longint'(b_delay_min) + longint'(pick(b_delay_max))});
                if (inject_write_errors > 0) begin
                    inject_write_errors--;
                    write_errors_sent++;
                end
                vcap_tb.observe_write_burst(burst.address, burst.length);
            end else begin
                burst.beat++;
                write_queue[0] = burst;
            end
        end

        // write response, in order
        if (b_handshake) begin
            response_t response;
            response = response_queue.pop_front();
            writes_outstanding--;
            b_shown = 0;
            vcap_tb.observe_write_response(response.address, response.length, response.response);
        end
        if (!b_shown && response_queue.size() != 0 && response_queue[0].due <= cycle
            && !(hold_header_b && is_header_burst(response_queue[0].address, response_queue[0].length))
            && chance(b_valid_percent)) begin
            b_shown = 1;
            axi_bvalid <= 1'b1;
            axi_bresp <= response_queue[0].response;
        end else if (!b_shown) begin
            axi_bvalid <= 1'b0;
        end

        // read address
        if (ar_handshake) begin
            check_burst("read", axi_araddr, axi_arlen);
            read_queue.push_back('{address: axi_araddr, length: axi_arlen[3:0], beat: 4'd0,
                                   due: cycle + 2 + longint'(pick(r_delay_max))});
            reads_outstanding++;
            if (reads_outstanding > read_limit)
                vcap_tb.fail($sformatf("%0d read bursts outstanding", reads_outstanding));
            vcap_tb.observe_read_burst(axi_araddr, axi_arlen[3:0]);
        end

        // read data, in order
        if (r_handshake) begin
            read_burst_t burst;
            burst = read_queue[0];
            r_shown = 0;
            if (r_beats_before_hold > 0) begin
                r_beats_before_hold--;
                if (r_beats_before_hold == 0) hold_r = 1;
            end
            if (burst.beat == burst.length) begin
                void'(read_queue.pop_front());
                reads_outstanding--;
            end else begin
                burst.beat++;
                read_queue[0] = burst;
            end
        end
        if (!r_shown && read_queue.size() != 0 && read_queue[0].due <= cycle && !hold_r && chance(r_valid_percent)) begin
            read_burst_t burst;
            burst = read_queue[0];
            r_shown = 1;
            axi_rvalid <= 1'b1;
            axi_rdata <= replay_word(burst);
            axi_rlast <= burst.beat == burst.length;
            if (inject_read_errors > 0) begin
                inject_read_errors--;
                read_errors_sent++;
                axi_rresp <= 2'b10;
            end else begin
                axi_rresp <= 2'b00;
            end
        end else if (!r_shown) begin
            axi_rvalid <= 1'b0;
            axi_rlast <= 1'b0;
        end

        // back-pressure for the next cycle
        axi_awready <= chance(aw_ready_percent);
        axi_wready <= !stall_w && chance(w_ready_percent);
        axi_arready <= chance(ar_ready_percent);
    endtask

endmodule
