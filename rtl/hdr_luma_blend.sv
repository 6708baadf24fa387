// Weighted sum of the filter outputs, then its rounding shift and saturation

module hdr_luma_blend #(
    parameter int FILTERS = 3
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  scan_en,
    input  logic                  bank_valid,
    input  logic [7:0]            bank_tag,
    input  logic [11:0]           bank_centre,
    input  logic [FILTERS*12-1:0] bank_luma,
    input  logic [FILTERS*7-1:0]  alias_weight,
    output logic                  blend_valid,
    output logic [7:0]            blend_tag,
    output logic [11:0]           blend_luma,
    output logic [11:0]           blend_centre
);

    localparam int LATENCY = 2;

    logic               gated_clk;
    logic [LATENCY-1:0] valid_q;

    hdr_clock_gate u_gate (
        .clk       (clk),
        .enable    (bank_valid | (|valid_q) | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n)
            valid_q <= '0;
        else
            valid_q <= {valid_q[LATENCY-2:0], bank_valid};
    end

    assign blend_valid = valid_q[LATENCY-1];

    // Weighted sum
    logic [20:0] weighted;
    logic [20:0] weighted_q;
    logic [7:0]  tag_q [LATENCY];
    logic [11:0] centre_q [LATENCY];

    always_comb begin
        weighted = 21'd32;
        for (int k = 0; k < FILTERS; k++)
            weighted = weighted + alias_weight[k*7 +: 7] * bank_luma[k*12 +: 12];
    end

    always_ff @(posedge gated_clk) begin
        weighted_q <= weighted;
        tag_q[0] <= bank_tag;
        centre_q[0] <= bank_centre;
        for (int stage = 1; stage < LATENCY; stage++) begin
            tag_q[stage] <= tag_q[stage-1];
            centre_q[stage] <= centre_q[stage-1];
        end
    end

    // Shift and saturation
    logic [11:0] luma_q;

    always_ff @(posedge gated_clk) begin
        luma_q <= |weighted_q[20:18] ? 12'hfff : weighted_q[17:6];
    end

    assign blend_luma = luma_q;
    assign blend_tag = tag_q[LATENCY-1];
    assign blend_centre = centre_q[LATENCY-1];

endmodule
