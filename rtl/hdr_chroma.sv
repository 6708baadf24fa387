// Chroma of each pixel pair from the residuals of its two pixels. The even
// pixel waits in a hold register until its odd partner arrives. Both then
// leave with the pair's chroma, the even pixel in the cycle after the odd
// pixel's input and the odd pixel in the cycle after that, so a gapless row
// stays gapless.

module hdr_chroma (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        blend_valid,
    input  logic [7:0]  blend_tag,
    input  logic [11:0] blend_luma,
    input  logic [11:0] blend_centre,
    output logic        pix_valid,
    output logic [7:0]  pix_tag,
    output logic [11:0] pix_luma,
    output logic [13:0] pix_chroma1,
    output logic [13:0] pix_chroma2
);

    logic gated_clk;
    logic out_valid_q;
    logic pending_valid_q;
    logic odd;

    assign odd = blend_valid & blend_tag[3];

    hdr_clock_gate u_gate (
        .clk       (clk),
        .enable    (blend_valid | out_valid_q | pending_valid_q | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    // Residual
    logic signed [12:0] residual;

    assign residual = $signed({1'b0, blend_centre}) - $signed({1'b0, blend_luma});

    // Even pixel of the pair
    logic signed [12:0] even_residual_q;
    logic [11:0]        even_luma_q;
    logic [7:0]         even_tag_q;

    always_ff @(posedge gated_clk) begin
        if (blend_valid && !blend_tag[3]) begin
            even_residual_q <= residual;
            even_luma_q <= blend_luma;
            even_tag_q <= blend_tag;
        end
    end

    // Pair chroma
    logic signed [13:0] pair_sum;
    logic signed [13:0] demodulated;
    logic signed [13:0] rounded;
    logic signed [13:0] chroma1;
    logic signed [13:0] chroma2;

    assign pair_sum = 14'(even_residual_q) + 14'(residual);
    assign demodulated = blend_tag[4] ? -pair_sum : pair_sum;
    assign rounded = demodulated + 14'sd1;
    assign chroma1 = blend_tag[4] ? -14'(even_residual_q) : -14'(residual);
    assign chroma2 = rounded >>> 1;

    // Output, odd pixel one cycle behind
    // The shift copies the sign of chroma2 into bits 13 and 12, so only bits
    // 12:0 are stored and the output extends them.
    logic [11:0] out_luma_q;
    logic [7:0]  out_tag_q;
    logic [13:0] out_chroma1_q;
    logic [12:0] out_chroma2_q;
    logic [11:0] pending_luma_q;
    logic [7:0]  pending_tag_q;
    logic [13:0] pending_chroma1_q;
    logic [12:0] pending_chroma2_q;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid_q <= 1'b0;
            pending_valid_q <= 1'b0;
        end else begin
            out_valid_q <= odd | pending_valid_q;
            pending_valid_q <= odd;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (odd) begin
            out_luma_q <= even_luma_q;
            out_tag_q <= even_tag_q;
            out_chroma1_q <= chroma1;
            out_chroma2_q <= chroma2[12:0];
        end else begin
            out_luma_q <= pending_luma_q;
            out_tag_q <= pending_tag_q;
            out_chroma1_q <= pending_chroma1_q;
            out_chroma2_q <= pending_chroma2_q;
        end
        pending_luma_q <= blend_luma;
        pending_tag_q <= blend_tag;
        pending_chroma1_q <= chroma1;
        pending_chroma2_q <= chroma2[12:0];
    end

    assign pix_valid = out_valid_q;
    assign pix_tag = out_tag_q;
    assign pix_luma = out_luma_q;
    assign pix_chroma1 = out_chroma1_q;
    assign pix_chroma2 = {out_chroma2_q[12], out_chroma2_q};

endmodule
