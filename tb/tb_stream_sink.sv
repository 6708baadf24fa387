`timescale 1ns / 1ps

// Pixel side: m_axis_tready driver and in-order scoreboard with latency check
module tb_stream_sink (
    input  logic        pix_clk,
    input  int unsigned cycle,
    input  logic        start,
    input  logic [3:0]  filters,
    input  logic        random_ready,
    input  logic        kill,
    input  int unsigned kill_cycle,
    input  logic [47:0] m_axis_tdata,
    input  logic        m_axis_tuser,
    input  logic        m_axis_tlast,
    input  logic        m_axis_tvalid,
    output logic        m_axis_tready,
    output int          latency,
    output logic        latency_known,
    output real         worst_row_rate,
    output int          errors,
    output logic        done
);

    localparam int BEATS = 32768;
    localparam int LATENCY_BOUND = 64;

    logic [127:0] expected [0:BEATS];
    int           beat_count;
    int           beat;
    int           killed;
    int           refused;
    logic         loaded;
    int unsigned  row_first;
    int           row_beats;
    string        test;
    string        cases;

    initial begin
        errors = 0;
        done = 1'b0;
        loaded = 1'b0;
        beat = 0;
        beat_count = 0;
        killed = 0;
        refused = 0;
        latency = 0;
        latency_known = 1'b0;
        worst_row_rate = 1.0e9;
        row_beats = 0;
        row_first = 0;
        m_axis_tready = 1'b1;
        if (!$value$plusargs("test=%s", test))
            test = "none";
        if (!$value$plusargs("cases=%s", cases))
            cases = "tests/cases";
    end

    function automatic int unsigned due(input int index);
        logic [127:0] record;
        record = expected[index + 1];
        return record[95:64] + 32'(record[61]) + latency;
    endfunction

    always @(negedge pix_clk) begin
        logic [127:0] record;
        logic         present;

        if (start && !loaded) begin
            $readmemh($sformatf("%0s/%0s/out_f%0d.hex", cases, test, filters), expected);
            beat_count = int'(expected[0]);
            loaded = 1'b1;
            if (beat_count < 0 || beat_count > BEATS) begin
                $display("BENCH FAIL sink: bad expected file for FILTERS %0d", filters);
                errors = errors + 1;
                beat_count = 0;
            end
        end

        // beats still in the pipeline at a1 of pix_rst_n are lost
        if (kill && cycle == kill_cycle && latency_known) begin
            while (beat < beat_count && expected[beat + 1][95:64] <= cycle && due(beat) > cycle) begin
                beat = beat + 1;
                killed = killed + 1;
            end
        end

        // m_axis_tready for the coming edge
        present = latency_known && beat < beat_count && due(beat) == cycle + 1;
        if (present)
            m_axis_tready = !expected[beat + 1][63];
        else if (latency_known && random_ready)
            m_axis_tready = 1'($urandom);
        else
            m_axis_tready = 1'b1;

        // Gate-level runs start from random state, so the outputs are judged
        // only from the cycle after a1 of the first pix_rst_n (cycle 2).
        if (cycle < 2) begin
        end else if (m_axis_tvalid === 1'b1) begin
            if (!loaded || beat >= beat_count) begin
                $display("BENCH FAIL sink: unexpected beat in cycle %0d, tdata %h", cycle + 1, m_axis_tdata);
                errors = errors + 1;
            end else begin
                record = expected[beat + 1];
                if (!latency_known) begin
                    latency = int'(cycle + 1 - record[95:64] - 32'(record[61]));
                    latency_known = 1'b1;
                    $display("sink: output latency L = %0d cycles", latency);
                    if (latency < 1 || latency > LATENCY_BOUND) begin
                        $display("BENCH FAIL sink: latency %0d outside 1 to %0d assumed by the cases",
                                 latency, LATENCY_BOUND);
                        errors = errors + 1;
                    end
                end else if (due(beat) != cycle + 1) begin
                    $display("BENCH FAIL sink: beat %0d in cycle %0d, expected in cycle %0d",
                             beat, cycle + 1, due(beat));
                    errors = errors + 1;
                end
                if (m_axis_tdata !== record[47:0] || m_axis_tlast !== record[48]
                        || m_axis_tuser !== record[49]) begin
                    $display("BENCH FAIL sink: beat %0d cycle %0d got %h user %b last %b, expected %h user %b last %b",
                             beat, cycle + 1, m_axis_tdata, m_axis_tuser, m_axis_tlast,
                             record[47:0], record[49], record[48]);
                    $display("  luma %0d/%0d chroma1 %0d/%0d chroma2 %0d/%0d",
                             m_axis_tdata[47:28], record[47:28], $signed(m_axis_tdata[27:14]),
                             $signed(record[27:14]), $signed(m_axis_tdata[13:0]), $signed(record[13:0]));
                    errors = errors + 1;
                end
                if (!m_axis_tready) begin
                    refused = refused + 1;
                    $display("sink: beat %0d refused in cycle %0d", beat, cycle + 1);
                end

                // row rate
                if (row_beats == 0)
                    row_first = cycle + 1;
                row_beats = row_beats + 1;
                if (m_axis_tlast) begin
                    if (real'(row_beats) / real'(cycle + 2 - row_first) < worst_row_rate)
                        worst_row_rate = real'(row_beats) / real'(cycle + 2 - row_first);
                    row_beats = 0;
                end
                beat = beat + 1;
            end
        end else begin
            if (m_axis_tdata !== '0 || m_axis_tuser !== 1'b0 || m_axis_tlast !== 1'b0) begin
                $display("BENCH FAIL sink: m_axis outputs not 0 with tvalid low in cycle %0d", cycle + 1);
                errors = errors + 1;
            end
            if (latency_known && beat < beat_count && due(beat) <= cycle + 1) begin
                $display("BENCH FAIL sink: beat %0d missing in cycle %0d (expected %h)",
                         beat, due(beat), expected[beat + 1][47:0]);
                errors = errors + 1;
                beat = beat + 1;
            end
        end
        done = loaded && beat == beat_count;
    end

endmodule
