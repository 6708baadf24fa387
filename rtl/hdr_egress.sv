// Output register of the pixel stream and refused-beat detection
module hdr_egress (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        out_valid,
    input  logic        out_first,
    input  logic        out_last,
    input  logic [47:0] out_data,
    input  logic        m_axis_tready,
    output logic [47:0] m_axis_tdata,
    output logic        m_axis_tuser,
    output logic        m_axis_tlast,
    output logic        m_axis_tvalid,
    output logic        event_refused
);

    logic        gated_clk;
    logic        valid_q;
    logic        first_q;
    logic        last_q;
    logic [47:0] data_q;
    logic        refused_q;

    hdr_clock_gate u_gate (
        .clk      (clk),
        .enable   (out_valid | valid_q | refused_q | ~rst_n),
        .scan_en  (scan_en),
        .gated_clk(gated_clk)
    );

    // The port registers take the reset as data so that a reset edge just
    // before a clock edge cannot disturb them mid-setup.
    always_ff @(posedge gated_clk) begin
        if (!rst_n) begin
            valid_q   <= 1'b0;
            first_q   <= 1'b0;
            last_q    <= 1'b0;
            data_q    <= 48'd0;
            refused_q <= 1'b0;
        end else begin
            valid_q   <= out_valid;
            first_q   <= out_valid & out_first;
            last_q    <= out_valid & out_last;
            data_q    <= out_valid ? out_data : 48'd0;
            refused_q <= m_axis_tvalid & ~m_axis_tready;
        end
    end

    // Masking with rst_n drops the beat in the cycle after a1, before the
    // synchronous clear reaches the registers.
    assign m_axis_tvalid = valid_q & rst_n;
    assign m_axis_tuser  = first_q & rst_n;
    assign m_axis_tlast  = last_q & rst_n;
    assign m_axis_tdata  = data_q & {48{rst_n}};
    assign event_refused = refused_q;

endmodule
