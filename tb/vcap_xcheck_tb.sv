`timescale 1ns/1ps

module vcap_xcheck_tb;

    logic         core_clk = 1'b0;
    logic         core_rst_n = 1'b0;
    logic         vid_clk = 1'b0;
    logic         vid_rst_n = 1'b0;
    logic [119:0] vid_pix = '0;
    logic         vid_de = 1'b0;
    logic         vid_hs = 1'b0;
    logic         vid_vs = 1'b0;
    logic         vid_pkt_vld = 1'b0;
    logic         vid_pkt_sop = 1'b0;
    logic [31:0]  vid_pkt_dat = '0;
    logic         mem_clk = 1'b0;
    logic         mem_rst_n = 1'b0;
    logic [39:0]  axi_awaddr;
    logic [7:0]   axi_awlen;
    logic         axi_awvalid;
    logic         axi_awready = 1'b1;
    logic [127:0] axi_wdata;
    logic         axi_wlast;
    logic         axi_wvalid;
    logic         axi_wready = 1'b1;
    logic [1:0]   axi_bresp = 2'b00;
    logic         axi_bvalid = 1'b0;
    logic         axi_bready;
    logic [39:0]  axi_araddr;
    logic [7:0]   axi_arlen;
    logic         axi_arvalid;
    logic         axi_arready = 1'b1;
    logic [127:0] axi_rdata = '0;
    logic [1:0]   axi_rresp = 2'b00;
    logic         axi_rlast = 1'b0;
    logic         axi_rvalid = 1'b0;
    logic         axi_rready;
    logic         sink_clk = 1'b0;
    logic         sink_rst_n = 1'b0;
    logic [29:0]  snk_pix;
    logic         snk_de;
    logic         snk_hs;
    logic         snk_vs;
    logic         snk_pkt_vld;
    logic         snk_pkt_sop;
    logic [31:0]  snk_pkt_dat;
    logic         cfg_rx_vld = 1'b0;
    logic         cfg_rx_sop = 1'b0;
    logic [31:0]  cfg_rx_dat = '0;
    logic         cfg_rx_rdy;
    logic         cfg_tx_vld;
    logic         cfg_tx_sop;
    logic [31:0]  cfg_tx_dat;
    logic         cfg_tx_rdy = 1'b1;
    logic         test_clk = 1'b0;
    logic         test_mode = 1'b0;
    logic         scan_en = 1'b0;
    logic [31:0]  scan_in = 32'h5A5A_A5A5;
    logic [31:0]  scan_out;

    vcap dut (.*);

    always #0.42 core_clk = ~core_clk;
    always #1.68 vid_clk = ~vid_clk;
    always #0.5 mem_clk = ~mem_clk;
    always #5 sink_clk = ~sink_clk;

    // every output but the address and data buses
    wire [81:0] control = {axi_awlen, axi_awvalid, axi_wlast, axi_wvalid, axi_bready, axi_arlen, axi_arvalid, axi_rready,
                           snk_de, snk_hs, snk_vs, snk_pkt_vld, snk_pkt_sop, cfg_rx_rdy, cfg_tx_vld, cfg_tx_sop, scan_out};

    bit checking = 0;
    int samples = 0;

    task automatic report_unknown();
        $display("XCHECK FAIL at %0.3f ns: awlen %b awvalid %b wlast %b wvalid %b bready %b arlen %b arvalid %b rready %b",
                 $realtime, axi_awlen, axi_awvalid, axi_wlast, axi_wvalid, axi_bready, axi_arlen, axi_arvalid, axi_rready);
        $display("XCHECK FAIL snk_de %b snk_hs %b snk_vs %b snk_pkt_vld %b snk_pkt_sop %b cfg_rx_rdy %b cfg_tx_vld %b cfg_tx_sop %b scan_out %b",
                 snk_de, snk_hs, snk_vs, snk_pkt_vld, snk_pkt_sop, cfg_rx_rdy, cfg_tx_vld, cfg_tx_sop, scan_out);
        $finish;
    endtask

    always @(posedge mem_clk) begin
        if (checking) begin
            samples++;
            if ((^control) === 1'bx) report_unknown();
        end
    end

    always @(posedge sink_clk) begin
        if (checking && (^control) === 1'bx) report_unknown();
    end

    // one configuration read after reset drives the response side too
    task automatic read_raster_control();
        @(posedge sink_clk);
        cfg_rx_vld <= 1'b1;
        cfg_rx_sop <= 1'b1;
        cfg_rx_dat <= 32'h2001_0000;
        @(posedge sink_clk);
        while (cfg_rx_rdy !== 1'b1) @(posedge sink_clk);
        cfg_rx_vld <= 1'b0;
        cfg_rx_sop <= 1'b0;
        repeat (40) @(posedge sink_clk);
    endtask

    // checks start once the synchronous resets have had 15 sink_clk cycles to act
    initial begin
        #150;
        checking = 1;
        #150;
        sink_rst_n = 1'b1;
        mem_rst_n = 1'b1;
        vid_rst_n = 1'b1;
        core_rst_n = 1'b1;
        #700;
        read_raster_control();
        #2000;
        if (samples == 0) begin
            $display("XCHECK FAIL no sample taken");
            $finish;
        end
        $display("XCHECK PASS after %0d samples", samples);
        $finish;
    end

endmodule
