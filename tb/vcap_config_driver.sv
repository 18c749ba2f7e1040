module vcap_config_driver #(
    parameter real INPUT_SKEW = 0.1
) (
    input  logic        sink_clk,
    input  logic        sink_rst_n,
    output logic        cfg_rx_vld,
    output logic        cfg_rx_sop,
    output logic [31:0] cfg_rx_dat,
    input  logic        cfg_rx_rdy,
    input  logic        cfg_tx_vld,
    input  logic        cfg_tx_sop,
    input  logic [31:0] cfg_tx_dat,
    output logic        cfg_tx_rdy
);

    localparam logic [3:0] OP_WRITE = 4'd1;
    localparam logic [3:0] OP_READ = 4'd2;
    localparam logic [3:0] OP_DATA = 4'd3;
    localparam logic [3:0] OP_ERROR = 4'hE;
    localparam int TIMEOUT = 4000;
    localparam int READY_TIMEOUT = 100;

    // controls, set by the test
    int rx_gap_percent = 0;
    int tx_ready_percent = 100;
    bit ready_first = 0;
    int unsigned random_state = 32'h2545_F491;

    // request side
    bit     rx_busy = 0;
    int     words_accepted = 0;
    realtime accept_times[$];
    int     longest_hold = 0;
    bit     ready_seen = 0;

    // the word on offer and the response ready, set by the tasks and driven onto the ports by one process
    logic        offer_valid = 1'b0;
    logic        offer_sop = 1'b0;
    logic [31:0] offer_data = '0;
    bit          offer_shown = 0;
    logic        tx_ready_next = 1'b0;

    // response side
    logic [31:0] response_headers[$];
    logic [31:0] response_words[$];
    int          tickets_issued = 0;
    int          tickets_served = 0;
    int          epoch = 0;
    bit          expect_header = 1;
    logic [31:0] current_header;
    int          current_count;
    int          current_received;
    logic [31:0] current_words[$];
    bit          tx_waiting = 0;
    logic        tx_waiting_sop;
    logic [31:0] tx_waiting_data;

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

    function automatic void seed(input int unsigned value);
        random_state = value ^ 32'h6A09_E667;
        if (random_state == 0) random_state = 1;
    endfunction

    initial begin
        cfg_rx_vld = 1'b0;
        cfg_rx_sop = 1'b0;
        cfg_rx_dat = '0;
        cfg_tx_rdy = 1'b0;
    end

    // the ports change only INPUT_SKEW after a sink_clk edge. several processes offer and release words
    // in one time step, so they write the offer with blocking assignments in causal order, and only this
    // process drives cfg_rx and cfg_tx_rdy
    always @(posedge sink_clk) begin
        #(INPUT_SKEW);
        cfg_rx_vld = offer_valid;
        cfg_rx_sop = offer_sop;
        cfg_rx_dat = offer_data;
        offer_shown = 1;
        cfg_tx_rdy = tx_ready_next;
    end


    // one request word, offered until taken. a sink reset ends a packet that is under way, but a header
    // still waiting stays offered and is taken after the reset. an edge before the word reached the
    // ports does not count
    task automatic offer_word(input logic [31:0] word, input bit sop, output bit lost);
        bit reset_seen;
        int waited;
        lost = 0;
        reset_seen = 0;
        while (chance(rx_gap_percent)) begin
            offer_valid = 1'b0;
            @(posedge sink_clk);
        end

        // a sender that raises valid only once it has seen ready at an edge
        if (ready_first) begin
            waited = 0;
            offer_valid = 1'b0;
            while (!ready_seen) begin
                @(posedge sink_clk);
                ready_seen = cfg_rx_rdy;
                waited++;
                if (waited == READY_TIMEOUT)
                    vcap_tb.fail($sformatf("cfg_rx_rdy stayed low for %0d sink_clk cycles with cfg_rx_vld low, so a sender that waits for ready never sends",
                                           READY_TIMEOUT));
            end
        end
        offer_valid = 1'b1;
        offer_sop = sop;
        offer_data = word;
        offer_shown = 0;
        waited = 0;
        forever begin
            @(posedge sink_clk);
            if (!offer_shown) continue;
            waited++;
            if (waited == TIMEOUT)
                vcap_tb.fail($sformatf("request word %h not taken within %0d sink_clk cycles", word, TIMEOUT));
            if (!sink_rst_n) begin
                reset_seen = !sop;
            end else if (reset_seen) begin
                lost = 1;
                break;
            end else if (cfg_rx_rdy) begin
                break;
            end
        end
        ready_seen = !lost;
        if (!lost) begin
            words_accepted++;
            accept_times.push_back($realtime);
            if (waited > longest_hold) longest_hold = waited;
        end
    endtask

    task automatic release_bus();
        offer_valid = 1'b0;
        offer_sop = 1'b0;
        offer_data = next_random();
    endtask

    task automatic lock();
        while (rx_busy) @(posedge sink_clk);
        rx_busy = 1;
        if (ready_first) begin
            @(posedge sink_clk);
            ready_seen = cfg_rx_rdy;
        end
    endtask

    task automatic unlock();
        release_bus();
        rx_busy = 0;
    endtask

    // a raw packet: words[0] carries sop
    task automatic send_packet(input logic [31:0] words[$], output bit lost);
        lock();
        lost = 0;
        foreach (words[i]) begin
            offer_word(words[i], i == 0, lost);
            if (lost) break;
        end
        unlock();
    endtask

    // words back to back, sop where given
    task automatic send_stream(input logic [31:0] words[$], input bit sops[$], output bit lost);
        lock();
        lost = 0;
        foreach (words[i]) begin
            offer_word(words[i], sops[i], lost);
            if (lost) break;
        end
        unlock();
    endtask

    task automatic send_words(input logic [31:0] words[$], input bit first_sop, output bit lost);
        lock();
        lost = 0;
        foreach (words[i]) begin
            offer_word(words[i], first_sop && i == 0, lost);
            if (lost) break;
        end
        unlock();
    endtask

    task automatic write_words(input logic [15:0] address, input logic [31:0] values[$], output bit lost);
        lock();
        offer_word({OP_WRITE, 12'(values.size()), address}, 1, lost);
        if (!lost) begin
            foreach (values[i]) begin
                offer_word(values[i], 0, lost);
                if (lost) break;
            end
        end
        unlock();
    endtask

    // a read request; the ticket orders the answer among other reads
    task automatic request_read(input logic [15:0] address, input int count, output int ticket, output int ticket_epoch,
                                output bit lost);
        lock();
        offer_word({OP_READ, 12'(count), address}, 1, lost);
        ticket = tickets_issued;
        ticket_epoch = epoch;
        if (!lost) tickets_issued++;
        unlock();
    endtask

    // status: 0 read data, 1 error response, 2 lost to a sink reset
    task automatic collect_read(input logic [15:0] address, input int count, input int ticket, input int ticket_epoch,
                                output logic [31:0] values[$], output int status);
        logic [31:0] header;
        int waited;
        values.delete();
        waited = 0;
        while (!((tickets_served == ticket && response_headers.size() != 0) || epoch != ticket_epoch)) begin
            @(posedge sink_clk);
            waited++;
            if (waited == TIMEOUT)
                vcap_tb.fail($sformatf("read of %0d words at %h not answered within %0d sink_clk cycles", count, address, TIMEOUT));
        end
        if (epoch != ticket_epoch) begin
            status = 2;
            return;
        end
        header = response_headers.pop_front();
        tickets_served++;
        if (header[27:16] != 12'(count) || header[15:0] != address)
            vcap_tb.fail($sformatf("response header %h does not answer a read of %0d words at %h", header, count, address));
        if (header[31:28] == OP_ERROR) begin
            status = 1;
        end else begin
            status = 0;
            for (int i = 0; i < count; i++) values.push_back(response_words.pop_front());
        end
    endtask

    task automatic read_words(input logic [15:0] address, input int count, output logic [31:0] values[$], output int status);
        int ticket;
        int ticket_epoch;
        bit lost;
        request_read(address, count, ticket, ticket_epoch, lost);
        if (lost) begin
            status = 2;
            values.delete();
            return;
        end
        collect_read(address, count, ticket, ticket_epoch, values, status);
    endtask

    // responses
    always @(posedge sink_clk) begin
        if (!vcap_tb.armed) begin
            tx_ready_next = 1'b0;
        end else if (!sink_rst_n) begin
            if (cfg_tx_vld) vcap_tb.fail("cfg_tx_vld high during sink reset");
            if (cfg_rx_vld && cfg_rx_rdy) vcap_tb.fail("cfg_rx handshake during sink reset");
            if (cfg_rx_rdy) vcap_tb.fail("cfg_rx_rdy high during sink reset");
            if (tickets_issued != tickets_served || !expect_header) epoch++;
            response_headers.delete();
            response_words.delete();
            tickets_issued = 0;
            tickets_served = 0;
            expect_header = 1;
            tx_waiting = 0;
            tx_ready_next = 1'b1;
        end else begin
            if (tx_waiting && (!cfg_tx_vld || cfg_tx_sop != tx_waiting_sop || cfg_tx_dat != tx_waiting_data))
                vcap_tb.fail("cfg_tx word changed or dropped before cfg_tx_rdy");
            tx_waiting = cfg_tx_vld && !cfg_tx_rdy;
            tx_waiting_sop = cfg_tx_sop;
            tx_waiting_data = cfg_tx_dat;
            if (cfg_tx_vld && cfg_tx_rdy) take_response_word(cfg_tx_sop, cfg_tx_dat);
            tx_ready_next = chance(tx_ready_percent);
        end
    end

    function automatic void take_response_word(input logic sop, input logic [31:0] word);
        if (!expect_header && sop) begin
            // a read-data response cut short must be followed by the error header of the same read
            if (word[31:28] != OP_ERROR || word[27:0] != current_header[27:0])
                vcap_tb.fail($sformatf("response %h cut short by header %h", current_header, word));
            expect_header = 1;
        end
        if (expect_header) begin
            if (!sop) vcap_tb.fail($sformatf("response word %h without a header", word));
            if (word[31:28] != OP_DATA && word[31:28] != OP_ERROR)
                vcap_tb.fail($sformatf("response header %h has op %h", word, word[31:28]));
            if (tickets_served + response_headers.size() >= tickets_issued)
                vcap_tb.fail($sformatf("response %h with no read outstanding", word));
            current_header = word;
            current_count = int'(word[27:16]);
            current_received = 0;
            current_words.delete();
            if (word[31:28] == OP_ERROR) begin
                response_headers.push_back(word);
            end else begin
                expect_header = 0;
            end
        end else begin
            current_words.push_back(word);
            current_received++;
            if (current_received == current_count) begin
                response_headers.push_back(current_header);
                foreach (current_words[i]) response_words.push_back(current_words[i]);
                expect_header = 1;
            end
        end
    endfunction

endmodule
