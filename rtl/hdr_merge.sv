// HDR merge of the long and short exposure of one pixel.
// Stage 1 scales the short values by the exposure ratio, stage 2 finds the short
// weight w from the knee, the long clip flag and the motion test. Each channel
// is then blended as 4096 L + w (S - 64 L), the products in stage 3 and the
// sums with rounding and saturation in stage 4.
module hdr_merge (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        mrg_valid,
    input  logic [7:0]  mrg_tag,
    input  logic [11:0] mrg_short_luma,
    input  logic [13:0] mrg_short_chroma1,
    input  logic [13:0] mrg_short_chroma2,
    input  logic [11:0] mrg_long_luma,
    input  logic [13:0] mrg_long_chroma1,
    input  logic [13:0] mrg_long_chroma2,
    input  logic        mrg_long_clip,
    input  logic [10:0] ratio,
    input  logic [11:0] knee,
    input  logic [3:0]  knee_shift,
    input  logic [16:0] motion_threshold,
    output logic        out_valid,
    output logic        out_first,
    output logic        out_last,
    output logic [47:0] out_data
);

    logic gated_clk;
    logic scale_valid_q;
    logic weight_valid_q;
    logic product_valid_q;
    logic out_valid_q;

    hdr_clock_gate u_gate (
        .clk      (clk),
        .enable   (mrg_valid | scale_valid_q | weight_valid_q | product_valid_q | out_valid_q | ~rst_n),
        .scan_en  (scan_en),
        .gated_clk(gated_clk)
    );

    // valid chain
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            scale_valid_q   <= 1'b0;
            weight_valid_q  <= 1'b0;
            product_valid_q <= 1'b0;
            out_valid_q     <= 1'b0;
        end else begin
            scale_valid_q   <= mrg_valid;
            weight_valid_q  <= scale_valid_q;
            product_valid_q <= weight_valid_q;
            out_valid_q     <= product_valid_q;
        end
    end

    // stage 1: ratio scaling and knee weight
    logic        [12:0] knee_excess;
    logic        [12:0] knee_scaled;
    logic        [11:0] knee_rounded;
    logic        [22:0] scaled_luma;
    logic signed [24:0] scaled_chroma1;
    logic signed [23:0] scaled_chroma2;

    // rnd(x, n) for n = 0..15 as ((2x >> n) + 1) >> 1, which is x itself for n = 0
    assign knee_excess  = (mrg_long_luma > knee) ? {mrg_long_luma - knee, 1'b0} : 13'd0;
    assign knee_scaled  = (knee_excess >> knee_shift) + 13'd1;
    assign knee_rounded = knee_scaled[12:1];

    // The short chroma2 is a 13-bit value extended to 14 bits, so its product
    // fits in 24 bits.
    assign scaled_luma    = mrg_short_luma * ratio;
    assign scaled_chroma1 = $signed(mrg_short_chroma1) * $signed({1'b0, ratio});
    assign scaled_chroma2 = $signed(mrg_short_chroma2[12:0]) * $signed({1'b0, ratio});

    logic        [7:0]  scale_tag_q;
    logic        [11:0] scale_long_luma_q;
    logic        [13:0] scale_long_chroma1_q;
    logic        [13:0] scale_long_chroma2_q;
    logic               scale_long_clip_q;
    logic        [6:0]  scale_knee_weight_q;
    logic        [22:0] scale_short_luma_q;
    logic signed [24:0] scale_short_chroma1_q;
    logic signed [23:0] scale_short_chroma2_q;

    always_ff @(posedge gated_clk) begin
        scale_tag_q           <= mrg_tag;
        scale_long_luma_q     <= mrg_long_luma;
        scale_long_chroma1_q  <= mrg_long_chroma1;
        scale_long_chroma2_q  <= mrg_long_chroma2;
        scale_long_clip_q     <= mrg_long_clip;
        scale_knee_weight_q   <= (knee_rounded > 12'd64) ? 7'd64 : knee_rounded[6:0];
        scale_short_luma_q    <= scaled_luma;
        scale_short_chroma1_q <= scaled_chroma1;
        scale_short_chroma2_q <= scaled_chroma2;
    end

    // stage 2: motion test, short weight and short-minus-long differences
    logic signed [23:0] luma_difference;
    logic signed [25:0] chroma1_difference;
    logic signed [25:0] chroma2_difference;
    logic signed [24:0] motion_limit;
    logic signed [24:0] motion_above;
    logic signed [24:0] motion_below;
    logic               motion;
    logic        [6:0]  saturation_weight;
    logic        [6:0]  short_weight;

    assign luma_difference    = $signed({1'b0, scale_short_luma_q}) - $signed({6'd0, scale_long_luma_q, 6'd0});
    assign chroma1_difference = scale_short_chroma1_q - ($signed(scale_long_chroma1_q) * 26'sd64);
    assign chroma2_difference = 26'(scale_short_chroma2_q) - ($signed(scale_long_chroma2_q) * 26'sd64);

    // rnd(|d|, 6) > MOTION_THRESHOLD is |d| >= 64 MOTION_THRESHOLD + 32,
    // tested on both signs at once to keep the absolute value off the path
    assign motion_limit = $signed({2'd0, motion_threshold, 6'd32});
    assign motion_above = $signed({1'b0, scale_short_luma_q}) - $signed({7'd0, scale_long_luma_q, 6'd0}) - motion_limit;
    assign motion_below = $signed({7'd0, scale_long_luma_q, 6'd0}) - $signed({2'd0, scale_short_luma_q}) - motion_limit;
    assign motion       = ~motion_above[24] | ~motion_below[24];

    assign saturation_weight = scale_long_clip_q ? 7'd64 : scale_knee_weight_q;

    always_comb begin
        if (!motion) begin
            short_weight = saturation_weight;
        end else if (saturation_weight >= 7'd32) begin
            short_weight = 7'd64;
        end else begin
            short_weight = 7'd0;
        end
    end

    logic        [7:0]  weight_tag_q;
    logic        [6:0]  weight_short_q;
    logic        [11:0] weight_long_luma_q;
    logic        [13:0] weight_long_chroma1_q;
    logic        [13:0] weight_long_chroma2_q;
    logic signed [23:0] weight_luma_difference_q;
    logic signed [25:0] weight_chroma1_difference_q;
    logic signed [25:0] weight_chroma2_difference_q;

    always_ff @(posedge gated_clk) begin
        weight_tag_q                <= scale_tag_q;
        weight_short_q              <= short_weight;
        weight_long_luma_q          <= scale_long_luma_q;
        weight_long_chroma1_q       <= scale_long_chroma1_q;
        weight_long_chroma2_q       <= scale_long_chroma2_q;
        weight_luma_difference_q    <= luma_difference;
        weight_chroma1_difference_q <= chroma1_difference;
        weight_chroma2_difference_q <= chroma2_difference;
    end

    // stage 3: products w (S - 64 L)
    // w is at most 64, so a full weight becomes a shift and the multipliers
    // need only the low six bits
    logic signed [6:0]  fine_weight;
    logic signed [30:0] luma_product;
    logic signed [31:0] chroma1_product;
    logic signed [31:0] chroma2_product;

    assign fine_weight = {1'b0, weight_short_q[5:0]};

    always_comb begin
        if (weight_short_q[6]) begin
            luma_product    = 31'(weight_luma_difference_q) * 31'sd64;
            chroma1_product = 32'(weight_chroma1_difference_q) * 32'sd64;
            chroma2_product = 32'(weight_chroma2_difference_q) * 32'sd64;
        end else begin
            luma_product    = weight_luma_difference_q * fine_weight;
            chroma1_product = weight_chroma1_difference_q * fine_weight;
            chroma2_product = weight_chroma2_difference_q * fine_weight;
        end
    end

    logic        [7:0]  product_tag_q;
    logic        [11:0] product_long_luma_q;
    logic        [13:0] product_long_chroma1_q;
    logic        [13:0] product_long_chroma2_q;
    logic signed [30:0] product_luma_q;
    logic signed [31:0] product_chroma1_q;
    logic signed [31:0] product_chroma2_q;

    always_ff @(posedge gated_clk) begin
        product_tag_q          <= weight_tag_q;
        product_long_luma_q    <= weight_long_luma_q;
        product_long_chroma1_q <= weight_long_chroma1_q;
        product_long_chroma2_q <= weight_long_chroma2_q;
        product_luma_q         <= luma_product;
        product_chroma1_q      <= chroma1_product;
        product_chroma2_q      <= chroma2_product;
    end

    // stage 4: 4096 L + w (S - 64 L) with rounding, shift and saturation
    logic signed [31:0] luma_sum;
    logic signed [32:0] chroma1_sum;
    logic signed [32:0] chroma2_sum;
    logic        [20:0] luma_rounded;
    logic signed [17:0] chroma1_rounded;
    logic signed [17:0] chroma2_rounded;
    logic        [19:0] luma_result;
    logic        [13:0] chroma1_result;
    logic        [13:0] chroma2_result;

    assign luma_sum    = $signed({8'd0, product_long_luma_q, 12'd256}) + product_luma_q;
    assign chroma1_sum = $signed(product_long_chroma1_q) * 33'sd4096 + 33'sd16384 + product_chroma1_q;
    assign chroma2_sum = $signed(product_long_chroma2_q) * 33'sd4096 + 33'sd16384 + product_chroma2_q;

    // the luma sum blends non-negative terms, so its sign bits are dropped
    assign luma_rounded    = luma_sum[29:9];
    assign chroma1_rounded = chroma1_sum[32:15];
    assign chroma2_rounded = chroma2_sum[32:15];

    assign luma_result    = luma_rounded[20] ? 20'hfffff : luma_rounded[19:0];
    assign chroma1_result = (chroma1_rounded > 18'sd8191) ? 14'h1fff
                          : (chroma1_rounded < -18'sd8192) ? 14'h2000
                          : chroma1_rounded[13:0];
    assign chroma2_result = (chroma2_rounded > 18'sd8191) ? 14'h1fff
                          : (chroma2_rounded < -18'sd8192) ? 14'h2000
                          : chroma2_rounded[13:0];

    logic [7:0]  out_tag_q;
    logic [47:0] out_data_q;

    always_ff @(posedge gated_clk) begin
        out_tag_q  <= product_tag_q;
        out_data_q <= {luma_result, chroma1_result, chroma2_result};
    end

    assign out_valid = out_valid_q;
    assign out_first = out_tag_q[5] & out_tag_q[1];
    assign out_last  = out_tag_q[2];
    assign out_data  = out_data_q;

endmodule
