module vcap_sink_monitor (
    input  logic        sink_clk,
    input  logic        sink_rst_n,
    input  logic [29:0] snk_pix,
    input  logic        snk_de,
    input  logic        snk_hs,
    input  logic        snk_vs,
    input  logic        snk_pkt_vld,
    input  logic        snk_pkt_sop,
    input  logic [31:0] snk_pkt_dat
);

    localparam int MAX_PIXELS = 1 << 16;
    localparam int MAX_PACKET_WORDS = 8 * 9;

    // raster timing as programmed, set by the test
    int h_active = 96;
    int h_front = 4;
    int h_sync = 4;
    int h_back = 4;
    int v_active = 8;
    int v_front = 1;
    int v_sync = 1;
    int v_back = 2;
    bit hs_high = 1;
    bit vs_high = 1;
    bit timing_check = 0;
    bit detect = 1;

    // after the raster is enabled its first frame may start without a visible sync edge, because the new
    // polarity is taken at that frame start; that frame is counted and skipped, and the next is checked
    int skip_state = 0;

    // the frame being collected
    bit      in_frame = 0;
    bit      checked_frame = 0;
    longint  frame_cycle = 0;
    int      frame_number = 0;
    realtime frame_start_time;
    logic [29:0] pixels [0:MAX_PIXELS-1];
    int      line_count = 0;
    int      run_length = 0;
    bit      active_seen = 0;
    logic [31:0] packet_words [0:MAX_PACKET_WORDS-1];
    int      packet_word_count = 0;
    int      packet_position = 0;
    bit      packet_error = 0;
    bit      previous_vs_active = 0;

    // totals
    int frame_starts = 0;
    int frame_starts_since_reset = 0;
    int frames_done = 0;

    function automatic int h_total();
        return h_sync + h_back + h_active + h_front;
    endfunction

    function automatic int v_total();
        return v_sync + v_back + v_active + v_front;
    endfunction

    task automatic arm_timing_check();
        timing_check = 1;
    endtask

    function automatic void start_frame();
        in_frame = 1;
        checked_frame = timing_check;
        frame_cycle = 0;
        frame_number++;
        frame_starts++;
        frame_starts_since_reset++;
        frame_start_time = $realtime;
        line_count = 0;
        run_length = 0;
        active_seen = 0;
        packet_word_count = 0;
        packet_position = 0;
        packet_error = 0;
        vcap_tb.observe_output_frame_start();
    endfunction

    function automatic void check_timing(input bit hs_active, input bit vs_active);
        int line;
        int x;
        bit expected_hs;
        bit expected_vs;
        bit expected_de;
        line = int'(frame_cycle / longint'(h_total()));
        x = int'(frame_cycle % longint'(h_total()));
        expected_hs = x < h_sync;
        expected_vs = line < v_sync;
        expected_de = line >= v_sync + v_back && line < v_sync + v_back + v_active
                      && x >= h_sync + h_back && x < h_sync + h_back + h_active;
        if (hs_active != expected_hs || vs_active != expected_vs || snk_de != expected_de)
            vcap_tb.fail($sformatf("raster timing: line %0d cycle %0d of output frame %0d has hs %0d vs %0d de %0d, expected %0d %0d %0d",
                                   line, x, frame_number, hs_active, vs_active, snk_de, expected_hs, expected_vs, expected_de));
    endfunction

    always @(posedge sink_clk) begin
        bit hs_active;
        bit vs_active;
        if (!vcap_tb.armed || !detect) begin
            in_frame = 0;
            previous_vs_active = 0;
        end else if (!sink_rst_n) begin
            if (snk_pix != 0 || snk_de || snk_hs || snk_vs || snk_pkt_vld || snk_pkt_sop || snk_pkt_dat != 0)
                vcap_tb.fail("snk_* output not 0 during sink reset");
            // RASTER_CTRL resets to both syncs active high, so the 0 outputs after the reset are inactive
            hs_high = 1;
            vs_high = 1;
            skip_state = 0;
            in_frame = 0;
            previous_vs_active = 0;
            frame_starts_since_reset = 0;
        end else begin
            hs_active = snk_hs == hs_high;
            vs_active = snk_vs == vs_high;
            if (skip_state == 1 && vs_active) skip_state = 2;
            if (skip_state == 2 && !vs_active) begin
                skip_state = 0;
                frame_starts++;
                frame_starts_since_reset++;
            end
            if (!snk_de && snk_pix != 0) vcap_tb.fail("snk_pix not 0 outside active video");
            if (snk_pkt_sop && !snk_pkt_vld) vcap_tb.fail("snk_pkt_sop without snk_pkt_vld");

            // a new output frame starts with the first cycle of vertical sync
            if (skip_state == 0 && vs_active && !previous_vs_active) begin
                if (in_frame && checked_frame && timing_check)
                    vcap_tb.fail($sformatf("output frame %0d ended after %0d of %0d lines", frame_number, line_count, v_active));
                start_frame();
            end
            previous_vs_active = vs_active;

            if (in_frame && skip_state == 0) begin
                if (checked_frame && timing_check) check_timing(hs_active, vs_active);
                collect();
                frame_cycle++;
                if (checked_frame && frame_cycle == longint'(h_total()) * v_total()) in_frame = 0;
            end
        end
    end

    function automatic void collect();
        // infoframes: nine consecutive words, all before the first active line
        if (snk_pkt_vld) begin
            if (active_seen) begin
                vcap_tb.fail($sformatf("InfoFrame word after the first active line of output frame %0d", frame_number));
            end
            if (snk_pkt_sop != (packet_position == 0)) packet_error = 1;
            if (packet_word_count < MAX_PACKET_WORDS) packet_words[packet_word_count] = snk_pkt_dat;
            else packet_error = 1;
            packet_word_count++;
            packet_position = (packet_position + 1) % 9;
        end else if (packet_position != 0) begin
            packet_error = 1;
            packet_position = 0;
        end

        // active video
        if (snk_de) begin
            active_seen = 1;
            if (line_count < v_active && run_length < h_active)
                pixels[line_count * h_active + run_length] = snk_pix;
            run_length++;
        end else if (run_length != 0) begin
            if (run_length != h_active)
                vcap_tb.fail($sformatf("output line %0d of frame %0d has %0d active cycles, expected %0d",
                                       line_count, frame_number, run_length, h_active));
            run_length = 0;
            line_count++;
            if (line_count > v_active)
                vcap_tb.fail($sformatf("output frame %0d has more than %0d active lines", frame_number, v_active));
            if (line_count == v_active) begin
                if (packet_position != 0) packet_error = 1;
                frames_done++;
                vcap_tb.observe_output_frame_done();
            end
        end
    endfunction

    function automatic logic [29:0] pixel(input int x, input int y);
        return pixels[y * h_active + x];
    endfunction

endmodule
