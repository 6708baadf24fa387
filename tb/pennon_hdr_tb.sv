`timescale 1ns / 1ps

// Self-checking top-level testbench of pennon_hdr; the run is chosen by +test=NAME
module pennon_hdr_tb;

    localparam int unsigned WATCHDOG_CYCLES = 120000;

    real         period_ns;
    logic        pix_clk;
    logic        cfg_clk;
    int unsigned cycle;
    string       test;

    logic        pix_rst_n;
    logic        cfg_rst_n;
    logic        test_mode;
    logic        scan_pix_rst_n;
    logic [15:0] s_axis_tdata;
    logic [1:0]  s_axis_tuser;
    logic        s_axis_tlast;
    logic        s_axis_tvalid;
    logic        s_axis_tready;
    logic [47:0] m_axis_tdata;
    logic        m_axis_tuser;
    logic        m_axis_tlast;
    logic        m_axis_tvalid;
    logic        m_axis_tready;
    logic [7:0]  s_axil_awaddr;
    logic        s_axil_awvalid;
    logic        s_axil_awready;
    logic [31:0] s_axil_wdata;
    logic [3:0]  s_axil_wstrb;
    logic        s_axil_wvalid;
    logic        s_axil_wready;
    logic [1:0]  s_axil_bresp;
    logic        s_axil_bvalid;
    logic        s_axil_bready;
    logic [7:0]  s_axil_araddr;
    logic        s_axil_arvalid;
    logic        s_axil_arready;
    logic [31:0] s_axil_rdata;
    logic [1:0]  s_axil_rresp;
    logic        s_axil_rvalid;
    logic        s_axil_rready;
    logic [7:0]  scan_out;

    logic [3:0]  filters;
    logic        started;
    logic        kill;
    int unsigned kill_cycle;
    logic        workload;
    logic        random_ready;
    logic        finish;
    int          latency;
    logic        latency_known;
    real         worst_row_rate;
    logic        source_done;
    logic        sink_done;
    int          source_errors;
    int          sink_errors;
    int          axil_errors;
    int          top_errors;
    int          max_errors;

    // clocks: cfg_clk is pix_clk divided by two, rising edges aligned
    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 8.695;
        if (!$value$plusargs("test=%s", test))
            test = "none";
        if (!$value$plusargs("max_errors=%d", max_errors))
            max_errors = 40;
        $display("run %0s, pix_clk period %0.3f ns", test, period_ns);
        cycle = 0;
        top_errors = 0;
        pix_clk = 1'b0;
        cfg_clk = 1'b0;
        forever begin
            #(period_ns / 2.0);
            pix_clk = 1'b1;
            cfg_clk = !cfg_clk;
            #(period_ns / 2.0);
            pix_clk = 1'b0;
        end
    end

    always @(posedge pix_clk)
        cycle <= cycle + 1;

    // In scan mode pix_rst_n reaches the logic directly, so the tester moves it a quarter period
    // after the edges where the synchronizer would, and the ports keep their functional timing.
    always @(pix_rst_n)
        scan_pix_rst_n <= #(1.75 * period_ns) pix_rst_n;

    pennon_hdr dut (
        .pix_clk        (pix_clk),
        .cfg_clk        (cfg_clk),
        .pix_rst_n      (test_mode ? scan_pix_rst_n : pix_rst_n),
        .cfg_rst_n      (cfg_rst_n),
        .s_axis_tdata   (s_axis_tdata),
        .s_axis_tuser   (s_axis_tuser),
        .s_axis_tlast   (s_axis_tlast),
        .s_axis_tvalid  (s_axis_tvalid),
        .s_axis_tready  (s_axis_tready),
        .m_axis_tdata   (m_axis_tdata),
        .m_axis_tuser   (m_axis_tuser),
        .m_axis_tlast   (m_axis_tlast),
        .m_axis_tvalid  (m_axis_tvalid),
        .m_axis_tready  (m_axis_tready),
        .s_axil_awaddr  (s_axil_awaddr),
        .s_axil_awvalid (s_axil_awvalid),
        .s_axil_awready (s_axil_awready),
        .s_axil_wdata   (s_axil_wdata),
        .s_axil_wstrb   (s_axil_wstrb),
        .s_axil_wvalid  (s_axil_wvalid),
        .s_axil_wready  (s_axil_wready),
        .s_axil_bresp   (s_axil_bresp),
        .s_axil_bvalid  (s_axil_bvalid),
        .s_axil_bready  (s_axil_bready),
        .s_axil_araddr  (s_axil_araddr),
        .s_axil_arvalid (s_axil_arvalid),
        .s_axil_arready (s_axil_arready),
        .s_axil_rdata   (s_axil_rdata),
        .s_axil_rresp   (s_axil_rresp),
        .s_axil_rvalid  (s_axil_rvalid),
        .s_axil_rready  (s_axil_rready),
        .scan_en        (1'b0),
        .test_mode      (test_mode),
        .scan_in        (8'h00),
        .scan_out       (scan_out)
    );

    tb_stream_source source (
        .pix_clk       (pix_clk),
        .cycle         (cycle),
        .s_axis_tready (s_axis_tready),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tuser  (s_axis_tuser),
        .s_axis_tlast  (s_axis_tlast),
        .s_axis_tvalid (s_axis_tvalid),
        .errors        (source_errors),
        .done          (source_done)
    );

    tb_stream_sink sink (
        .pix_clk        (pix_clk),
        .cycle          (cycle),
        .start          (started),
        .filters        (filters),
        .random_ready   (random_ready),
        .kill           (kill),
        .kill_cycle     (kill_cycle),
        .m_axis_tdata   (m_axis_tdata),
        .m_axis_tuser   (m_axis_tuser),
        .m_axis_tlast   (m_axis_tlast),
        .m_axis_tvalid  (m_axis_tvalid),
        .m_axis_tready  (m_axis_tready),
        .latency        (latency),
        .latency_known  (latency_known),
        .worst_row_rate (worst_row_rate),
        .errors         (sink_errors),
        .done           (sink_done)
    );

    tb_axil_master axil (
        .pix_clk       (pix_clk),
        .cycle         (cycle),
        .latency       (latency),
        .latency_known (latency_known),
        .pix_rst_n     (pix_rst_n),
        .cfg_rst_n     (cfg_rst_n),
        .test_mode     (test_mode),
        .awaddr        (s_axil_awaddr),
        .awvalid       (s_axil_awvalid),
        .awready       (s_axil_awready),
        .wdata         (s_axil_wdata),
        .wstrb         (s_axil_wstrb),
        .wvalid        (s_axil_wvalid),
        .wready        (s_axil_wready),
        .bresp         (s_axil_bresp),
        .bvalid        (s_axil_bvalid),
        .bready        (s_axil_bready),
        .araddr        (s_axil_araddr),
        .arvalid       (s_axil_arvalid),
        .arready       (s_axil_arready),
        .rdata         (s_axil_rdata),
        .rresp         (s_axil_rresp),
        .rvalid        (s_axil_rvalid),
        .rready        (s_axil_rready),
        .filters       (filters),
        .started       (started),
        .kill          (kill),
        .kill_cycle    (kill_cycle),
        .workload      (workload),
        .random_ready  (random_ready),
        .finish        (finish),
        .errors        (axil_errors)
    );

    // control outputs are never unknown once the resets have acted
    always @(negedge pix_clk) begin
        if (cycle > 4 && $isunknown({s_axis_tready, m_axis_tvalid, m_axis_tuser, m_axis_tlast,
                                     s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp,
                                     s_axil_arready, s_axil_rvalid, s_axil_rresp})) begin
            $display("BENCH FAIL unknown control output in cycle %0d", cycle + 1);
            top_errors = top_errors + 1;
        end
    end

    // end of run and watchdog
    always @(negedge pix_clk) begin
        int total;
        total = source_errors + sink_errors + axil_errors + top_errors;
        if (total > max_errors) begin
            $display("BENCH FAIL too many errors, stopping in cycle %0d", cycle);
            $finish;
        end
        if (cycle > WATCHDOG_CYCLES) begin
            $display("BENCH FAIL watchdog: no end of run after %0d cycles", cycle);
            $finish;
        end
        if (finish) begin
            if (!source_done)
                $display("BENCH FAIL sensor beats left at the end of the run");
            if (!sink_done)
                $display("BENCH FAIL expected output beats missing at the end of the run");
            if (workload)
                $display("FIGURE pixels_per_cycle %0.4f", worst_row_rate);
            $display("FIGURE cycles %0d", cycle);
            if (total == 0 && source_done && sink_done)
                $display("BENCH PASS");
            else
                $display("BENCH FAIL %0d errors", total);
            $finish;
        end
    end

endmodule
