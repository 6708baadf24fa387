`timescale 1ns / 1ps

// Four-state reset check: no control output is X or Z once each reset has acted
module pennon_hdr_fourstate_tb;

    localparam real PERIOD = 8.695;
    localparam int CYCLES = 400;

    logic        pix_clk = 1'b0;
    logic        cfg_clk = 1'b0;
    logic        pix_rst_n = 1'b0;
    logic        cfg_rst_n = 1'b0;
    int          cycle = 0;
    int          errors = 0;

    logic [15:0] s_axis_tdata = '0;
    logic [1:0]  s_axis_tuser = '0;
    logic        s_axis_tlast = 1'b0;
    logic        s_axis_tvalid = 1'b0;
    logic        s_axis_tready;
    logic [47:0] m_axis_tdata;
    logic        m_axis_tuser;
    logic        m_axis_tlast;
    logic        m_axis_tvalid;
    logic [7:0]  s_axil_araddr = 8'h24;
    logic        s_axil_arvalid = 1'b0;
    logic        s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid;
    logic [1:0]  s_axil_bresp, s_axil_rresp;
    logic [31:0] s_axil_rdata;
    logic [7:0]  scan_out;

    pennon_hdr dut (
        .pix_clk(pix_clk), .cfg_clk(cfg_clk), .pix_rst_n(pix_rst_n), .cfg_rst_n(cfg_rst_n),
        .s_axis_tdata(s_axis_tdata), .s_axis_tuser(s_axis_tuser), .s_axis_tlast(s_axis_tlast),
        .s_axis_tvalid(s_axis_tvalid), .s_axis_tready(s_axis_tready),
        .m_axis_tdata(m_axis_tdata), .m_axis_tuser(m_axis_tuser), .m_axis_tlast(m_axis_tlast),
        .m_axis_tvalid(m_axis_tvalid), .m_axis_tready(1'b1),
        .s_axil_awaddr(8'h00), .s_axil_awvalid(1'b0), .s_axil_awready(s_axil_awready),
        .s_axil_wdata(32'h0), .s_axil_wstrb(4'h0), .s_axil_wvalid(1'b0), .s_axil_wready(s_axil_wready),
        .s_axil_bresp(s_axil_bresp), .s_axil_bvalid(s_axil_bvalid), .s_axil_bready(1'b1),
        .s_axil_araddr(s_axil_araddr), .s_axil_arvalid(s_axil_arvalid), .s_axil_arready(s_axil_arready),
        .s_axil_rdata(s_axil_rdata), .s_axil_rresp(s_axil_rresp), .s_axil_rvalid(s_axil_rvalid),
        .s_axil_rready(1'b1),
        .scan_en(1'b0), .test_mode(1'b0), .scan_in(8'h00), .scan_out(scan_out)
    );

    // Icarus 13 reports any concatenation as unknown in $isunknown, so the reduction is used
    function automatic logic unknown(input logic [15:0] bits);
        return (^bits) === 1'bx;
    endfunction

    // cfg_clk rises on odd pix_clk edges
    always begin
        #(PERIOD / 2.0);
        pix_clk = 1'b1;
        cfg_clk = !cfg_clk;
        #(PERIOD / 2.0);
        pix_clk = 1'b0;
    end

    always @(posedge pix_clk)
        cycle <= cycle + 1;

    // minimum resets: pix_rst_n low on edges 1 to 4, cfg_rst_n on cfg edges 1, 3, 5, 7
    always @(negedge pix_clk) begin
        if (cycle == 4)
            pix_rst_n <= 1'b1;
        if (cycle == 8)
            cfg_rst_n <= 1'b1;

        // a few reads and a dropped frame once the ports are up
        s_axil_arvalid <= cycle >= 20 && cycle % 16 < 2;
        s_axis_tvalid <= cycle >= 30 && cycle < 38;
        s_axis_tuser <= cycle == 30 ? 2'b01 : 2'b00;
        s_axis_tlast <= cycle == 37;
        s_axis_tdata <= 16'(cycle * 97);

        // pix_clk ports after a1 = edge 2, cfg_clk ports after a1 = edge 3
        if (cycle >= 2 && unknown({s_axis_tready, m_axis_tvalid, m_axis_tuser, m_axis_tlast})) begin
            $display("FAIL cycle %0d: tready %b m_axis valid %b user %b last %b",
                     cycle, s_axis_tready, m_axis_tvalid, m_axis_tuser, m_axis_tlast);
            errors = errors + 1;
        end
        if (cycle >= 3 && unknown({s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp,
                                      s_axil_arready, s_axil_rvalid, s_axil_rresp})) begin
            $display("FAIL cycle %0d: awready %b wready %b bvalid %b bresp %b arready %b rvalid %b rresp %b",
                     cycle, s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp,
                     s_axil_arready, s_axil_rvalid, s_axil_rresp);
            errors = errors + 1;
        end
        if (errors > 10 || cycle == CYCLES) begin
            if (errors == 0)
                $display("FOURSTATE PASS: no unknown control output in %0d cycles after reset", CYCLES);
            else
                $display("FOURSTATE FAIL: %0d cycles with unknown control outputs", errors);
            $finish(errors != 0);
        end
    end

endmodule
