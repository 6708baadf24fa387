`timescale 1ns / 1ps

// Configuration side: AXI4-Lite master, reset sequencer and slave protocol checker
module tb_axil_master (
    input  logic        pix_clk,
    input  int unsigned cycle,
    input  int          latency,
    input  logic        latency_known,
    output logic        pix_rst_n,
    output logic        cfg_rst_n,
    output logic        test_mode,
    output logic [7:0]  awaddr,
    output logic        awvalid,
    input  logic        awready,
    output logic [31:0] wdata,
    output logic [3:0]  wstrb,
    output logic        wvalid,
    input  logic        wready,
    input  logic [1:0]  bresp,
    input  logic        bvalid,
    output logic        bready,
    output logic [7:0]  araddr,
    output logic        arvalid,
    input  logic        arready,
    input  logic [31:0] rdata,
    input  logic [1:0]  rresp,
    input  logic        rvalid,
    output logic        rready,
    output logic [3:0]  filters,
    output logic        started,
    output logic        kill,
    output int unsigned kill_cycle,
    output logic        workload,
    output logic        random_ready,
    output logic        finish,
    output int          errors
);

    localparam int OPS = 2048;
    localparam int unsigned INFO_CYCLE = 15;
    localparam logic [3:0] END = 4'd0, WRITE = 4'd1, READ = 4'd2, WRITE_READ = 4'd3;
    localparam logic [3:0] PIX_RESET = 4'd4, CFG_RESET = 4'd5, BOTH_RESET = 4'd6, SCAN_RESET = 4'd7;

    logic [159:0] ops [0:OPS];
    int           op_count;
    int           axi_op;
    int           reset_op;
    string        test;
    string        cases;
    logic         verbose;

    // transaction in progress
    logic         busy;
    logic [159:0] current;
    int unsigned  start_cycle;
    int unsigned  aw_edge;
    int unsigned  w_edge;
    int unsigned  ar_edge;
    logic         aw_done;
    logic         w_done;
    logic         ar_done;
    logic         b_done;
    logic         r_done;
    logic         need_write;
    logic         need_read;
    int           wait_b;
    int           wait_r;
    logic         info_pending;

    // reset timing, in pix_clk edges
    int unsigned  first_pix_edges;
    int unsigned  pix_release;
    logic         pix_release_pending;
    int unsigned  scan_release;
    int unsigned  cfg_a1;
    int unsigned  cfg_e2;
    int unsigned  cfg_release;
    logic         cfg_release_pending;

    // expected slave state
    logic         aw_held;
    logic         w_held;
    logic         b_pending;
    logic         r_pending;
    logic         d_awvalid, d_wvalid, d_bready, d_arvalid, d_rready;
    logic         o_awready, o_wready, o_bvalid, o_arready, o_rvalid;
    logic [1:0]   d_bresp_q;
    logic [31:0]  d_rdata_q;
    logic [1:0]   d_rresp_q;

    initial begin
        errors = 0;
        pix_rst_n = 1'b0;
        cfg_rst_n = 1'b0;
        test_mode = 1'b0;
        scan_release = 0;
        awaddr = '0;
        awvalid = 1'b0;
        wdata = '0;
        wstrb = '0;
        wvalid = 1'b0;
        bready = 1'b0;
        araddr = '0;
        arvalid = 1'b0;
        rready = 1'b0;
        filters = '0;
        started = 1'b0;
        kill = 1'b0;
        kill_cycle = 0;
        workload = 1'b0;
        random_ready = 1'b0;
        finish = 1'b0;
        op_count = 0;
        axi_op = 0;
        reset_op = 0;
        busy = 1'b0;
        current = '0;
        start_cycle = 0;
        aw_edge = 0;
        w_edge = 0;
        ar_edge = 0;
        aw_done = 1'b0;
        w_done = 1'b0;
        ar_done = 1'b0;
        b_done = 1'b0;
        r_done = 1'b0;
        need_write = 1'b0;
        need_read = 1'b0;
        wait_b = 0;
        wait_r = 0;
        info_pending = 1'b1;
        if (!$value$plusargs("pix_reset_edges=%d", first_pix_edges))
            first_pix_edges = 8;
        pix_release = first_pix_edges + 1;
        pix_release_pending = 1'b1;
        cfg_a1 = 3;
        cfg_e2 = 13;
        cfg_release = 9;
        cfg_release_pending = 1'b1;
        aw_held = 1'b0;
        w_held = 1'b0;
        b_pending = 1'b0;
        r_pending = 1'b0;
        d_awvalid = 1'b0;
        d_wvalid = 1'b0;
        d_bready = 1'b0;
        d_arvalid = 1'b0;
        d_rready = 1'b0;
        o_awready = 1'b0;
        o_wready = 1'b0;
        o_bvalid = 1'b0;
        o_arready = 1'b0;
        o_rvalid = 1'b0;
        d_bresp_q = '0;
        d_rdata_q = '0;
        d_rresp_q = '0;
        if (!$value$plusargs("test=%s", test))
            test = "none";
        if (!$value$plusargs("cases=%s", cases))
            cases = "tests/cases";
        verbose = $test$plusargs("verbose");
    end

    function automatic int unsigned op_cycle(input logic [159:0] op);
        int unsigned at;
        at = op[127:96];
        if (op[91])
            at = at + latency;
        if (at % 2 == 0)
            at = at + 1;
        return at;
    endfunction

    task automatic fail(input string message);
        $display("BENCH FAIL axil: %0s", message);
        errors = errors + 1;
    endtask

    task automatic abandon();
        busy = 1'b0;
        awvalid = 1'b0;
        wvalid = 1'b0;
        arvalid = 1'b0;
        bready = 1'b0;
        rready = 1'b0;
    endtask

    task automatic begin_op(input logic [159:0] op);
        int skew;
        current = op;
        busy = 1'b1;
        start_cycle = cycle + 1;
        skew = int'($signed(op[71:68]));
        need_write = op[95:92] == WRITE || op[95:92] == WRITE_READ;
        need_read = op[95:92] == READ || op[95:92] == WRITE_READ;
        if (op[95:92] == WRITE_READ) begin
            aw_edge = start_cycle;
            w_edge = start_cycle;
            ar_edge = start_cycle + 32'(skew > 0 ? 2 * skew : 0);
        end else begin
            aw_edge = start_cycle + 32'(skew < 0 ? -2 * skew : 0);
            w_edge = start_cycle + 32'(skew > 0 ? 2 * skew : 0);
            ar_edge = start_cycle;
        end
        aw_done = !need_write;
        w_done = !need_write;
        b_done = !need_write;
        ar_done = !need_read;
        r_done = !need_read;
        wait_b = int'(op[67:64]);
        wait_r = int'(op[67:64]);
        awaddr = op[87:80];
        araddr = op[87:80];
        wdata = op[63:32];
        wstrb = op[79:76];
    endtask

    always @(negedge pix_clk) begin
        logic         cfg_edge_next;
        logic         aw_hs, w_hs, b_hs, ar_hs, r_hs;
        logic         exp_awready, exp_wready, exp_arready, exp_bvalid, exp_rvalid;
        logic [159:0] op;
        int unsigned  a0;
        int unsigned  edge_done;

        cfg_edge_next = (cycle + 1) % 2 == 1;

        // initial reset release, before edge 9 unless +pix_reset_edges shortens it
        if (pix_release_pending && cycle + 1 == pix_release) begin
            pix_rst_n = 1'b1;
            pix_release_pending = 1'b0;
        end
        if (cfg_release_pending && cycle + 1 == cfg_release) begin
            cfg_rst_n = 1'b1;
            cfg_release_pending = 1'b0;
        end
        if (test_mode && cycle + 1 == scan_release)
            test_mode = 1'b0;

        // reset ops
        while (started && reset_op < op_count && ops[reset_op + 1][95:92] >= PIX_RESET
               && ops[reset_op + 1][127:96] == cycle + 1) begin
            op = ops[reset_op + 1];
            if (op[95:92] == SCAN_RESET) begin
                test_mode = 1'b1;
                scan_release = cycle + 1 + op[63:32] + 5;
            end
            if (op[95:92] == PIX_RESET || op[95:92] == BOTH_RESET || op[95:92] == SCAN_RESET) begin
                pix_rst_n = 1'b0;
                pix_release = cycle + 1 + op[63:32];
                pix_release_pending = 1'b1;
                kill_cycle = cycle + 2;
                kill = 1'b1;
            end
            if (op[95:92] == CFG_RESET || op[95:92] == BOTH_RESET) begin
                a0 = (cycle + 1) % 2 == 1 ? cycle + 1 : cycle + 2;
                cfg_rst_n = 1'b0;
                cfg_a1 = a0 + 2;
                cfg_e2 = a0 + 2 * op[63:32] + 4;
                cfg_release = a0 + 2 * op[63:32];
                cfg_release_pending = 1'b1;
                if (busy)
                    $display("axil: transaction abandoned at cfg_rst_n in cycle %0d", cycle + 1);
                abandon();
            end
            reset_op = reset_op + 1;
            while (reset_op < op_count && ops[reset_op + 1][95:92] < PIX_RESET)
                reset_op = reset_op + 1;
        end
        // response outputs are 0 while their valid is low
        if (cycle > 4) begin
            if (bvalid !== 1'b1 && bresp !== 2'b00)
                fail($sformatf("bresp %b with bvalid low in cycle %0d", bresp, cycle + 1));
            if (rvalid !== 1'b1 && (rdata !== '0 || rresp !== 2'b00))
                fail($sformatf("rdata %h rresp %b with rvalid low in cycle %0d", rdata, rresp, cycle + 1));
        end

        if (cfg_edge_next) begin
            // handshakes on the cfg_clk edge just passed (cycle - 1)
            aw_hs = d_awvalid && o_awready;
            w_hs = d_wvalid && o_wready;
            b_hs = d_bready && o_bvalid;
            ar_hs = d_arvalid && o_arready;
            r_hs = d_rready && o_rvalid;
            edge_done = cycle - 1;
            if (verbose && (aw_hs || w_hs || b_hs || ar_hs || r_hs))
                $display("axil: edge %0d aw %b w %b b %b ar %b r %b addr %h/%h bresp %0d rdata %h",
                         edge_done, aw_hs, w_hs, b_hs, ar_hs, r_hs, awaddr, araddr, d_bresp_q, d_rdata_q);

            // expected slave state after that edge
            if (cycle >= 2 && !(edge_done > cfg_a1 && edge_done <= cfg_e2)) begin
                if (b_hs)
                    b_pending = 1'b0;
                if (r_hs)
                    r_pending = 1'b0;
                if (aw_hs)
                    aw_held = 1'b1;
                if (w_hs)
                    w_held = 1'b1;
                if (aw_held && w_held) begin
                    aw_held = 1'b0;
                    w_held = 1'b0;
                    b_pending = 1'b1;
                end
                if (ar_hs)
                    r_pending = 1'b1;
            end
            if (edge_done >= cfg_a1 && edge_done <= cfg_e2) begin
                aw_held = 1'b0;
                w_held = 1'b0;
                b_pending = 1'b0;
                r_pending = 1'b0;
            end

            // master bookkeeping
            if (busy && cfg_rst_n) begin
                if (aw_hs) begin
                    if (edge_done != aw_edge)
                        fail($sformatf("write address to %h accepted on edge %0d, expected %0d",
                                       current[87:80], edge_done, aw_edge));
                    aw_done = 1'b1;
                    awvalid = 1'b0;
                end
                if (w_hs) begin
                    if (edge_done != w_edge)
                        fail($sformatf("write data to %h accepted on edge %0d, expected %0d",
                                       current[87:80], edge_done, w_edge));
                    w_done = 1'b1;
                    wvalid = 1'b0;
                end
                if (ar_hs) begin
                    if (edge_done != ar_edge)
                        fail($sformatf("read address %h accepted on edge %0d, expected %0d",
                                       current[87:80], edge_done, ar_edge));
                    ar_done = 1'b1;
                    arvalid = 1'b0;
                end
                if (b_hs) begin
                    if (d_bresp_q !== current[75:74])
                        fail($sformatf("write %h to %h strobe %h: bresp %0d, expected %0d in cycle %0d",
                                       current[63:32], current[87:80], current[79:76], d_bresp_q,
                                       current[75:74], edge_done));
                    b_done = 1'b1;
                    bready = 1'b0;
                end
                if (r_hs) begin
                    if (info_pending) begin
                        filters = d_rdata_q[3:0];
                        info_pending = 1'b0;
                        $display("axil: INFO reads FILTERS = %0d, REVISION = %0d", d_rdata_q[3:0], d_rdata_q[15:8]);
                        if (d_rresp_q != 2'b00 || !(d_rdata_q[3:0] inside {4'd2, 4'd3, 4'd4})
                                || d_rdata_q[15:8] != 8'd2 || (d_rdata_q & 32'hFFFF00F0) != 0)
                            fail($sformatf("INFO read %h resp %0d", d_rdata_q, d_rresp_q));
                        else
                            load_ops();
                    end else if (d_rresp_q !== current[73:72]
                                 || ((d_rdata_q ^ current[31:0]) & current[159:128]) != 0)
                        fail($sformatf("read %h in cycle %0d: %h resp %0d, expected %h mask %h resp %0d",
                                       current[87:80], edge_done, d_rdata_q, d_rresp_q, current[31:0],
                                       current[159:128], current[73:72]));
                    r_done = 1'b1;
                    rready = 1'b0;
                end
                if (aw_done && w_done && b_done && ar_done && r_done)
                    busy = 1'b0;
            end

            // slave outputs for the coming edge
            if (cycle + 1 > cfg_a1 && cycle + 1 <= cfg_e2) begin
                exp_awready = 1'b0;
                exp_wready = 1'b0;
                exp_arready = 1'b0;
                exp_bvalid = 1'b0;
                exp_rvalid = 1'b0;
            end else begin
                exp_awready = !aw_held && !b_pending;
                exp_wready = !w_held && !b_pending;
                exp_arready = !r_pending;
                exp_bvalid = b_pending;
                exp_rvalid = r_pending;
            end
            if (cycle + 1 > cfg_a1 && (awready !== exp_awready || wready !== exp_wready
                    || arready !== exp_arready || bvalid !== exp_bvalid || rvalid !== exp_rvalid))
                fail($sformatf("slave outputs on edge %0d: awready %b wready %b arready %b bvalid %b rvalid %b, expected %b %b %b %b %b",
                               cycle + 1, awready, wready, arready, bvalid, rvalid,
                               exp_awready, exp_wready, exp_arready, exp_bvalid, exp_rvalid));
            o_awready = awready;
            o_wready = wready;
            o_arready = arready;
            o_bvalid = bvalid;
            o_rvalid = rvalid;
            d_bresp_q = bresp;
            d_rdata_q = rdata;
            d_rresp_q = rresp;

            // start the next transaction
            if (info_pending && !busy && cycle + 1 == INFO_CYCLE) begin
                begin_op({32'hFFFFFFFF, 32'(INFO_CYCLE), READ, 4'd0, 8'h24, 4'h0, 2'd0, 2'd0, 8'd0, 64'd0});
                arvalid = 1'b1;
            end
            if (started && cfg_rst_n && axi_op < op_count) begin
                op = ops[axi_op + 1];
                if (op[91] && !latency_known) begin
                    fail("relative op before the output latency is known");
                    axi_op = axi_op + 1;
                end else if (op_cycle(op) == cycle + 1) begin
                    if (busy)
                        fail($sformatf("op %0d due on edge %0d while the last one is in progress",
                                       axi_op, cycle + 1));
                    if (op[95:92] == END) begin
                        finish = 1'b1;
                    end else begin
                        begin_op(op);
                        awvalid = need_write && aw_edge == start_cycle;
                        wvalid = need_write && w_edge == start_cycle;
                        arvalid = need_read && ar_edge == start_cycle;
                    end
                    axi_op = axi_op + 1;
                    while (axi_op < op_count && ops[axi_op + 1][95:92] >= PIX_RESET)
                        axi_op = axi_op + 1;
                end else if (op_cycle(op) < cycle + 1) begin
                    fail($sformatf("op %0d at %0d was missed", axi_op, op_cycle(op)));
                    axi_op = axi_op + 1;
                end
            end

            // delayed channel of a skewed write, response readies after their delay
            if (busy && need_write && !aw_done && aw_edge == cycle + 1)
                awvalid = 1'b1;
            if (busy && need_write && !w_done && w_edge == cycle + 1)
                wvalid = 1'b1;
            if (busy && need_read && !ar_done && ar_edge == cycle + 1)
                arvalid = 1'b1;
            if (busy && !b_done && (bvalid === 1'b1 || bready)) begin
                if (wait_b > 0)
                    wait_b = wait_b - 1;
                else
                    bready = 1'b1;
            end
            if (busy && !r_done && (rvalid === 1'b1 || rready)) begin
                if (wait_r > 0)
                    wait_r = wait_r - 1;
                else
                    rready = 1'b1;
            end
            d_awvalid = awvalid;
            d_wvalid = wvalid;
            d_bready = bready;
            d_arvalid = arvalid;
            d_rready = rready;
        end
    end

    task automatic load_ops();
        $readmemh($sformatf("%0s/%0s/cfg_f%0d.hex", cases, test, filters), ops);
        op_count = int'(ops[0][31:0]);
        if (op_count <= 0 || op_count > OPS || ops[op_count][95:92] != END) begin
            fail($sformatf("no op list for test %0s FILTERS %0d", test, filters));
            op_count = 0;
            return;
        end
        workload = ops[op_count][32];
        random_ready = ops[op_count][33];
        while (reset_op < op_count && ops[reset_op + 1][95:92] < PIX_RESET)
            reset_op = reset_op + 1;
        while (axi_op < op_count && ops[axi_op + 1][95:92] >= PIX_RESET)
            axi_op = axi_op + 1;
        started = 1'b1;
    endtask

endmodule
