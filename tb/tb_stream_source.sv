`timescale 1ns / 1ps

// Sensor side: AXI4-Stream master and s_axis_tready checker
module tb_stream_source (
    input  logic        pix_clk,
    input  int unsigned cycle,
    input  logic        s_axis_tready,
    output logic [15:0] s_axis_tdata,
    output logic [1:0]  s_axis_tuser,
    output logic        s_axis_tlast,
    output logic        s_axis_tvalid,
    output int          errors,
    output logic        done
);

    localparam int BEATS = 40960;
    localparam int TRANSITIONS = 8192;

    logic [95:0] stim [0:BEATS];
    logic [63:0] ready_trace [0:TRANSITIONS];
    int          beat_count;
    int          ready_count;
    int          beat;
    int          transition;
    int unsigned last_accept;
    logic        drove_valid;
    logic        seen_ready;
    logic        expect_ready;
    logic        checking;
    string       test;
    string       cases;

    initial begin
        errors = 0;
        done = 1'b0;
        beat = 0;
        transition = 0;
        last_accept = 0;
        drove_valid = 1'b0;
        seen_ready = 1'b0;
        expect_ready = 1'b0;
        checking = 1'b0;
        s_axis_tvalid = 1'b0;
        s_axis_tdata = '0;
        s_axis_tuser = '0;
        s_axis_tlast = 1'b0;
        if (!$value$plusargs("test=%s", test))
            test = "none";
        if (!$value$plusargs("cases=%s", cases))
            cases = "tests/cases";
        $readmemh($sformatf("%0s/%0s/stim.hex", cases, test), stim);
        $readmemh($sformatf("%0s/%0s/ready.hex", cases, test), ready_trace);
        beat_count = int'(stim[0]);
        ready_count = int'(ready_trace[0]);
        if (beat_count <= 0 || beat_count > BEATS || ready_count <= 0 || ready_count > TRANSITIONS) begin
            $display("BENCH FAIL source: no stimulus for test %0s", test);
            errors = errors + 1;
        end
    end

    function automatic int unsigned offer_cycle(input logic [95:0] record);
        int unsigned wait_value;
        wait_value = record[63:32];
        if (record[20])
            return (wait_value > last_accept + 1) ? wait_value : last_accept + 1;
        return last_accept + wait_value + 1;
    endfunction

    always @(negedge pix_clk) begin
        logic [95:0] record;

        // handshake on the edge just passed
        if (drove_valid && seen_ready) begin
            record = stim[beat + 1];
            if (cycle != record[95:64]) begin
                $display("BENCH FAIL source: beat %0d accepted in cycle %0d, expected %0d",
                         beat, cycle, record[95:64]);
                errors = errors + 1;
            end
            last_accept = cycle;
            beat = beat + 1;
        end

        // s_axis_tready for the coming edge
        while (transition < ready_count && ready_trace[transition + 1][63:32] <= cycle + 1) begin
            expect_ready = ready_trace[transition + 1][0];
            checking = 1'b1;
            transition = transition + 1;
        end
        if (checking && s_axis_tready !== expect_ready) begin
            $display("BENCH FAIL source: s_axis_tready %b in cycle %0d, expected %b (beat %0d)",
                     s_axis_tready, cycle + 1, expect_ready, beat);
            errors = errors + 1;
        end
        seen_ready = s_axis_tready;

        // next beat
        drove_valid = 1'b0;
        if (beat < beat_count) begin
            record = stim[beat + 1];
            drove_valid = cycle + 1 >= offer_cycle(record);
        end
        s_axis_tvalid = drove_valid;
        if (drove_valid) begin
            s_axis_tdata = record[15:0];
            s_axis_tuser = record[17:16];
            s_axis_tlast = record[18];
        end else begin
            s_axis_tdata = 16'($urandom);
            s_axis_tuser = 2'($urandom);
            s_axis_tlast = 1'($urandom);
        end
        done = beat == beat_count;
    end

endmodule
