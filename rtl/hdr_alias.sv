// Horizontal and vertical carrier energy of each window, smoothed along the
// row and turned into the blend weights of the luma filters. The energies are
// registered ahead of the recursion, whose state registers update in a single
// cycle on every valid pixel and restart on the first pixel of a row. The
// weight arithmetic after the recursion takes three stages, so the unit has the
// same latency as hdr_filter_bank.

module hdr_alias #(
    parameter int FILTERS = 3
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 scan_en,
    input  logic                 win_valid,
    input  logic [299:0]         win,
    input  logic [7:0]           win_tag,
    input  logic [3:0]           shift_a,
    input  logic [3:0]           shift_b,
    input  logic [3:0]           gain_shift,
    input  logic [3:0]           dir_shift,
    input  logic [14:0]          alias_threshold,
    output logic                 alias_valid,
    output logic [FILTERS*7-1:0] alias_weight
);

    // Keep equal to LATENCY in hdr_filter_bank. Both outputs meet in
    // hdr_luma_blend with no delay in between.
    localparam int LATENCY = 5;

    function automatic logic [11:0] sample(logic [299:0] window, int dy, int dx);
        return window[12*((dy+2)*5+(dx+2)) +: 12];
    endfunction

    function automatic logic [13:0] energy(logic [11:0] outer_low, logic [11:0] inner_low,
                                           logic [11:0] centre, logic [11:0] inner_high,
                                           logic [11:0] outer_high);
        logic signed [12:0] slope;
        logic signed [14:0] curvature;
        logic [11:0]        slope_magnitude;
        logic [13:0]        curvature_magnitude;
        slope = $signed({1'b0, inner_low}) - $signed({1'b0, inner_high});
        curvature = $signed({2'b00, centre, 1'b0}) - $signed({3'b000, outer_low})
                  - $signed({3'b000, outer_high});
        slope_magnitude = slope[12] ? 12'(-slope) : slope[11:0];
        curvature_magnitude = curvature[14] ? 14'(-curvature) : curvature[13:0];
        return {2'b00, slope_magnitude} + curvature_magnitude;
    endfunction

    // Kogge-Stone carries, bit k being the carry into bit k
    function automatic logic [19:0] prefix_carry(logic [19:0] left, logic [19:0] right,
                                                 logic carry_in);
        logic [19:0] carry_generate;
        logic [19:0] carry_propagate;
        carry_generate = left & right;
        carry_propagate = left ^ right;
        carry_generate[0] = carry_generate[0] | (carry_propagate[0] & carry_in);
        for (int span = 1; span < 20; span = span * 2) begin
            for (int bit_index = 19; bit_index >= span; bit_index--) begin
                carry_generate[bit_index] = carry_generate[bit_index]
                                          | (carry_propagate[bit_index] & carry_generate[bit_index-span]);
                carry_propagate[bit_index] = carry_propagate[bit_index] & carry_propagate[bit_index-span];
            end
        end
        return {carry_generate[18:0], carry_in};
    endfunction

    // The loop never forms d = 16E - S as a number. With X = 16E and Y = ~S,
    // d = X + Y + 1 and floor(d / 2**n) = (X >> n) + (Y >>> n) + carry into
    // bit n, so the shifts start straight from the registers while the
    // carries of X + Y + 1 are found in parallel. The carry and the rounding
    // bit d[n-1] of each term enter the carry-save adds as carry-ins.
    function automatic logic [17:0] recursion_step(logic [17:0] state, logic [13:0] level,
                                                   logic first, logic [3:0] a, logic [3:0] b);
        logic [19:0] scaled;
        logic [19:0] extended;
        logic [19:0] carry;
        logic [19:0] difference;
        logic [3:0]  below_a;
        logic [3:0]  below_b;
        logic        active_a;
        logic        active_b;
        logic [19:0] high_a;
        logic [19:0] high_b;
        logic [19:0] low_a;
        logic [19:0] low_b;
        logic        carry_a;
        logic        carry_b;
        logic        round_a;
        logic        round_b;
        logic [19:0] sum1;
        logic [19:0] carry1;
        logic [19:0] shifted1;
        logic [19:0] sum2;
        logic [19:0] carry2;
        logic [19:0] shifted2;
        logic [19:0] sum3;
        logic [19:0] carry3;
        logic [19:0] shifted3;
        logic [19:0] total;
        scaled = {2'b00, level, 4'b0000};
        extended = {2'b00, state};
        carry = prefix_carry(scaled, ~extended, 1'b1);
        difference = scaled ^ ~extended ^ carry;
        below_a = a - 4'd1;
        below_b = b - 4'd1;
        active_a = a != 4'd0;
        active_b = b != 4'd0;
        high_a = active_a ? scaled >> a : '0;
        high_b = active_b ? scaled >> b : '0;
        low_a = active_a ? ~(extended >> a) : '0;
        low_b = active_b ? ~(extended >> b) : '0;

        carry_a = active_a & carry[{1'b0, a}];
        carry_b = active_b & carry[{1'b0, b}];
        round_a = active_a & difference[{1'b0, below_a}];
        round_b = active_b & difference[{1'b0, below_b}];

        // Carry-save adds
        sum1 = extended ^ high_a ^ high_b;
        carry1 = (extended & high_a) | (extended & high_b) | (high_a & high_b);
        shifted1 = {carry1[18:0], carry_a};
        sum2 = sum1 ^ shifted1 ^ low_a;
        carry2 = (sum1 & shifted1) | (sum1 & low_a) | (shifted1 & low_a);
        shifted2 = {carry2[18:0], round_a};
        sum3 = sum2 ^ shifted2 ^ low_b;
        carry3 = (sum2 & shifted2) | (sum2 & low_b) | (shifted2 & low_b);
        shifted3 = {carry3[18:0], carry_b};
        total = sum3 ^ shifted3 ^ prefix_carry(sum3, shifted3, round_b);

        if (first)
            return {level, 4'b0000};
        if (total[19])
            return '0;
        if (total[18])
            return '1;
        return total[17:0];
    endfunction

    function automatic logic signed [16:0] round_shift(logic signed [16:0] value,
                                                       logic [3:0] shift);
        logic signed [16:0] partial;
        logic [3:0] amount;
        amount = shift - 4'd1;
        partial = value >>> amount;
        if (shift == 4'd0)
            return value;
        return (partial >>> 1) + $signed({16'd0, partial[0]});
    endfunction

    logic               gated_clk;
    logic               recursion_clk;
    logic [LATENCY-1:0] valid_q;

    hdr_clock_gate u_gate (
        .clk       (clk),
        .enable    (win_valid | (|valid_q) | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    // The recursion state loads only on a valid energy. A separate gate does
    // this so that no hold multiplexer sits in the loop.
    hdr_clock_gate u_recursion_gate (
        .clk       (clk),
        .enable    (valid_q[0] | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (recursion_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n)
            valid_q <= '0;
        else
            valid_q <= {valid_q[LATENCY-2:0], win_valid};
    end

    assign alias_valid = valid_q[LATENCY-1];

    // Energies
    logic [13:0] energy_h_q;
    logic [13:0] energy_v_q;
    logic        first_q;

    always_ff @(posedge gated_clk) begin
        energy_h_q <= energy(sample(win, 0, -2), sample(win, 0, -1), sample(win, 0, 0),
                             sample(win, 0, 1), sample(win, 0, 2));
        energy_v_q <= energy(sample(win, -2, 0), sample(win, -1, 0), sample(win, 0, 0),
                             sample(win, 1, 0), sample(win, 2, 0));
        first_q <= win_tag[1];
    end

    // Recursion
    logic [17:0] recursion_h_q;
    logic [17:0] recursion_v_q;

    always_ff @(posedge recursion_clk) begin
        recursion_h_q <= recursion_step(recursion_h_q, energy_h_q, first_q, shift_a, shift_b);
        recursion_v_q <= recursion_step(recursion_v_q, energy_v_q, first_q, shift_a, shift_b);
    end

    // Directional share and direction
    logic signed [16:0] excess_q;
    logic signed [16:0] balance_q;

    // The sums are registered ahead of the rounding shifts, so that only the
    // two adders follow the recursion state in its cycle. sh and sv are the
    // states rounded to integers, and their rounding bits enter the sums as
    // carry-ins. The excess lies between -32767 and 32768.
    always_ff @(posedge gated_clk) begin
        excess_q <= $signed({3'b000, recursion_h_q[17:4]}) + $signed({3'b000, recursion_v_q[17:4]})
                  - $signed({2'b00, alias_threshold})
                  + $signed({16'd0, recursion_h_q[3]}) + $signed({16'd0, recursion_v_q[3]});
        balance_q <= $signed({3'b000, recursion_v_q[17:4]}) - $signed({3'b000, recursion_h_q[17:4]})
                   + $signed({16'd0, recursion_v_q[3]}) - $signed({16'd0, recursion_h_q[3]});
    end

    logic signed [16:0] gain;
    logic signed [16:0] lean;
    logic [6:0]         directional_q;
    logic [3:0]         direction_q;

    assign gain = round_shift(excess_q[16] ? 17'sd0 : excess_q, gain_shift);
    assign lean = round_shift(balance_q, dir_shift) + 17'sd4;

    always_ff @(posedge gated_clk) begin
        directional_q <= gain > 17'sd64 ? 7'd64 : gain[6:0];
        if (lean < 0)
            direction_q <= 4'd0;
        else if (lean > 17'sd8)
            direction_q <= 4'd8;
        else
            direction_q <= lean[3:0];
    end

    // Filter weights
    logic [6:0]           isotropic;
    logic [FILTERS*7-1:0] weight;
    logic [FILTERS*7-1:1] weight_q;

    assign isotropic = 7'd64 - directional_q;

    if (FILTERS == 4) begin : g_four
        logic [3:0]  middle;
        logic [9:0]  diagonal_product;
        logic [6:0]  diagonal;
        logic [6:0]  remainder;
        logic [10:0] row_product;
        logic [6:0]  row_weight;

        assign middle = direction_q > 4'd4 ? 4'd8 - direction_q : direction_q;
        assign diagonal_product = directional_q * middle[2:0] + 10'd4;
        assign diagonal = diagonal_product[9:3];
        assign remainder = directional_q - diagonal;
        assign row_product = remainder * direction_q + 11'd4;
        assign row_weight = row_product[9:3];
        assign weight = {diagonal, remainder - row_weight, row_weight, isotropic};
    end else if (FILTERS == 3) begin : g_three
        logic [10:0] row_product;
        logic [6:0]  row_weight;

        assign row_product = directional_q * direction_q + 11'd4;
        assign row_weight = row_product[9:3];
        assign weight = {directional_q - row_weight, row_weight, isotropic};
    end else begin : g_two
        assign weight = {directional_q, isotropic};
    end

    always_ff @(posedge gated_clk) begin
        weight_q <= weight[FILTERS*7-1:1];
    end

    // Bit 0 of the isotropic weight equals bit 0 of directional_q, because 64
    // is even. With two filters the directional weight is stored beside it, so
    // bit 0 is taken from there instead of a register of its own.
    if (FILTERS == 2) begin : g_two_low
        assign alias_weight = {weight_q, weight_q[7]};
    end else begin : g_low
        logic low_q;

        always_ff @(posedge gated_clk) begin
            low_q <= weight[0];
        end

        assign alias_weight = {weight_q, low_q};
    end

endmodule
