module vcap_video_source (
    input  logic         vid_clk,
    output logic [119:0] vid_pix,
    output logic         vid_de,
    output logic         vid_hs,
    output logic         vid_vs,
    output logic         vid_pkt_vld,
    output logic         vid_pkt_sop,
    output logic [31:0]  vid_pkt_dat
);

    localparam int MAX_LINES = 4096;

    // line timing in vid_clk cycles, frame timing in lines
    int h_front = 2;
    int h_sync = 2;
    int h_back = 4;
    int blank_active = 16;
    int v_sync = 1;
    int v_back = 2;
    int v_front = 1;

    // a vsync pulse of this many cycles, then the packets and the first line at once. With 0 the
    // blanking is whole lines
    int vsync_cycles = 0;

    // extra packets made by the bench
    bit short_packet = 0;
    bit late_packet = 0;

    // a second line shorter than the first makes a malformed frame
    bit uneven_lines = 0;

    int unsigned random_state = 32'h0BAD_F00D;

    // per-line record of the last frame sent
    int     lines_total = 0;
    bit     busy = 0;
    bit     abort = 0;
    realtime line_first [0:MAX_LINES-1];
    realtime line_last [0:MAX_LINES-1];

    // packet words of one frame, the bench's extras included
    logic [31:0] packet_words [0:1023];
    bit          packet_sops [0:1023];
    int          packet_word_count;
    logic [31:0] late_words [0:8];

    function automatic int unsigned next_random();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state;
    endfunction

    function automatic void seed(input int unsigned value);
        random_state = value ^ 32'h7F4A_7C15;
        if (random_state == 0) random_state = 1;
    endfunction

    initial begin
        vid_pix = '0;
        vid_de = 1'b0;
        vid_hs = 1'b0;
        vid_vs = 1'b0;
        vid_pkt_vld = 1'b0;
        vid_pkt_sop = 1'b0;
        vid_pkt_dat = '0;
    end

    // one vid_clk cycle; pixel and packet buses carry junk when not valid
    task automatic drive(input logic [119:0] pixels, input bit de, input bit hs, input bit vs,
                         input bit packet_valid, input bit packet_sop, input logic [31:0] packet_data);
        @(posedge vid_clk);
        vid_pix <= de ? pixels : {next_random(), next_random(), next_random(), 24'(next_random())};
        vid_de <= de;
        vid_hs <= hs;
        vid_vs <= vs;
        vid_pkt_vld <= packet_valid;
        vid_pkt_sop <= packet_valid && packet_sop;
        vid_pkt_dat <= packet_valid ? packet_data : next_random();
    endtask

    // a frame cut off by the test ends at once with idle outputs
    function automatic bit cut();
        if (!abort) return 0;
        abort = 0;
        busy = 0;
        vid_de <= 1'b0;
        vid_hs <= 1'b0;
        vid_vs <= 1'b0;
        vid_pkt_vld <= 1'b0;
        vid_pkt_sop <= 1'b0;
        return 1;
    endfunction

    function automatic void build_packets(input int record);
        int count;
        packet_word_count = 0;
        count = vcap_tb.frame_packets(record);
        if (short_packet) begin
            // a five-word InfoFrame cut short by the next sop, followed by an audio packet
            for (int w = 0; w < 5; w++) begin
                packet_words[packet_word_count] = (w == 0) ? 32'h0013_0282 : next_random();
                packet_sops[packet_word_count] = (w == 0);
                packet_word_count++;
            end
            for (int w = 0; w < 9; w++) begin
                packet_words[packet_word_count] = (w == 0) ? 32'h0000_0002 : next_random();
                packet_sops[packet_word_count] = (w == 0);
                packet_word_count++;
            end
        end
        for (int p = 0; p < count; p++) begin
            for (int w = 0; w < 9; w++) begin
                packet_words[packet_word_count] = vcap_tb.frame_packet_word(record, p, w);
                packet_sops[packet_word_count] = (w == 0);
                packet_word_count++;
            end
        end
        late_words[0] = 32'h000D_0283;
        for (int w = 1; w < 9; w++) late_words[w] = next_random();
    endfunction

    // a frame: vsync lines, back porch lines, active lines, front porch lines
    task automatic send_frame(input int record);
        int width;
        int height;
        int active;
        int line_cycles;
        int packet_index;
        int blank_lines;
        int blank_cycles;
        int late_index;
        bit gap_done;
        width = vcap_tb.frame_width(record);
        height = vcap_tb.frame_height(record);
        active = (height == 0) ? blank_active : width / 4;
        line_cycles = active + h_front + h_sync + h_back;
        build_packets(record);
        busy = 1;

        // packets go out in the blanking before the first active line, one idle cycle apart
        if (vsync_cycles > 0) begin
            blank_cycles = vsync_cycles;
            if (packet_word_count > 0 && blank_cycles < packet_word_count + packet_word_count / 9 + 4)
                blank_cycles = packet_word_count + packet_word_count / 9 + 4;
        end else begin
            blank_lines = v_sync + v_back;
            while (blank_lines * line_cycles < packet_word_count + packet_word_count / 9 + 4) blank_lines++;
            blank_cycles = blank_lines * line_cycles;
        end
        packet_index = 0;
        gap_done = 0;
        for (int c = 0; c < blank_cycles; c++) begin
            int x;
            bit vs;
            bit hs;
            if (cut()) return;
            x = c % line_cycles;
            vs = (vsync_cycles > 0) ? c < vsync_cycles : c / line_cycles < v_sync;
            hs = x >= active + h_front && x < active + h_front + h_sync;
            if (packet_index >= packet_word_count || c < 2) begin
                drive('0, 0, hs, vs, 0, 0, '0);
            end else if (packet_index > 0 && packet_sops[packet_index] && !gap_done) begin
                drive('0, 0, hs, vs, 0, 0, '0);
                gap_done = 1;
            end else begin
                drive('0, 0, hs, vs, 1, packet_sops[packet_index], packet_words[packet_index]);
                packet_index++;
                gap_done = 0;
            end
        end

        // active lines; a late InfoFrame starts in the blanking of the first line and goes on in the
        // blanking of the next lines, so that all nine words arrive after the first active line has started
        late_index = 0;
        for (int line = 0; line < height; line++) begin
            for (int x = 0; x < line_cycles; x++) begin
                bit hs;
                if (cut()) return;
                hs = x >= active + h_front && x < active + h_front + h_sync;
                if (x < ((uneven_lines && line == 1) ? active / 2 : active)) begin
                    logic [119:0] pixels;
                    for (int k = 0; k < 4; k++)
                        pixels[30*k +: 30] = vcap_tb.frame_pixel(record, 4 * x + k, line);
                    if (x == 0) line_first[line] = $realtime;
                    if (x == active - 1) line_last[line] = $realtime;
                    drive(pixels, 1, hs, 0, 0, 0, '0);
                end else if (late_packet && late_index < 9 && x > active) begin
                    drive('0, 0, hs, 0, 1, late_index == 0, late_words[late_index]);
                    late_index++;
                end else begin
                    drive('0, 0, hs, 0, 0, 0, '0);
                end
            end
            lines_total++;
        end
        for (int line = 0; line < v_front; line++) begin
            for (int x = 0; x < line_cycles; x++) begin
                bit hs;
                if (cut()) return;
                hs = x >= active + h_front && x < active + h_front + h_sync;
                if (late_packet && late_index < 9 && x > active) begin
                    drive('0, 0, hs, 0, 1, late_index == 0, late_words[late_index]);
                    late_index++;
                end else begin
                    drive('0, 0, hs, 0, 0, 0, '0);
                end
            end
        end
        if (late_packet && late_index < 9) vcap_tb.fail("the late InfoFrame does not fit in the blanking of its frame");
        @(posedge vid_clk);
        busy = 0;
    endtask

    // a frame start with nothing after it, to close the frame before
    task automatic send_vsync();
        int line_cycles;
        busy = 1;
        line_cycles = blank_active + h_front + h_sync + h_back;
        for (int line = 0; line < v_sync + 1; line++) begin
            for (int x = 0; x < line_cycles; x++)
                drive('0, 0, x >= blank_active + h_front && x < blank_active + h_front + h_sync, line < v_sync, 0, 0, '0);
        end
        @(posedge vid_clk);
        busy = 0;
    endtask

    // requests from the bench, served by one process
    int request_kind = 0;
    int request_record = 0;

    initial begin
        forever begin
            wait (request_kind != 0);
            if (request_kind == 1) send_frame(request_record);
            else send_vsync();
            request_kind = 0;
        end
    end

    task automatic request(input int kind, input int record);
        wait (request_kind == 0);
        request_record = record;
        request_kind = kind;
        wait (request_kind == 0);
    endtask


endmodule
