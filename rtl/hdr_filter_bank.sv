// Luma filters on the 5x5 window. The nine symmetric pre-adds are shared by
// all filters and registered first. Each filter then forms radix-4 Booth
// partial products of its own coefficients and reduces them, with the sign
// and rounding constants, to a registered carry-save pair, which the next
// stage adds, rounds and saturates. Two delay stages bring the latency up to
// that of hdr_alias.

module hdr_filter_bank #(
    parameter int FILTERS = 3
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  scan_en,
    input  logic                  win_valid,
    input  logic [299:0]          win,
    input  logic [7:0]            win_tag,
    input  logic [FILTERS*72-1:0] coeff,
    output logic                  bank_valid,
    output logic [7:0]            bank_tag,
    output logic [11:0]           bank_centre,
    output logic [FILTERS*12-1:0] bank_luma
);

    // Keep equal to LATENCY in hdr_alias. Both outputs meet in hdr_luma_blend
    // with no delay in between.
    localparam int LATENCY = 5;

    // Booth rows, the constant row, and one row per product for the +1 of its
    // top digit
    localparam int WIDTH = 26;
    localparam int DIGITS = 4;
    localparam int ROWS = 9 * DIGITS + 1 + 9;

    // Every Booth row is offset by 2**15 to keep it unsigned, which adds
    // 2**15 * (1 + 4 + 16 + 64) per product. The constant row takes the
    // offsets back and adds the rounding half.
    localparam logic [WIDTH-1:0] OFFSET = WIDTH'(64 - 9 * 85 * 32768);

    function automatic logic [11:0] sample(logic [299:0] window, int dy, int dx);
        return window[12*((dy+2)*5+(dx+2)) +: 12];
    endfunction

    function automatic int rows_after(int levels);
        int rows;
        rows = ROWS;
        for (int level = 0; level < levels; level++)
            rows = rows - rows / 3;
        return rows;
    endfunction

    function automatic int level_count();
        int levels;
        levels = 0;
        while (rows_after(levels) > 2)
            levels++;
        return levels;
    endfunction

    localparam int LEVELS = level_count();

    logic               gated_clk;
    logic [LATENCY-1:0] valid_q;

    hdr_clock_gate u_gate (
        .clk       (clk),
        .enable    (win_valid | (|valid_q) | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n)
            valid_q <= '0;
        else
            valid_q <= {valid_q[LATENCY-2:0], win_valid};
    end

    assign bank_valid = valid_q[LATENCY-1];

    // Symmetric pre-adds
    logic [13:0] presum [9];
    logic [13:0] presum_q [9];

    always_comb begin
        for (int i = 0; i < 3; i++) begin
            for (int j = 0; j < 3; j++) begin
                if (i == 0 && j == 0)
                    presum[0] = {2'b00, sample(win, 0, 0)};
                else if (i == 0)
                    presum[j] = {2'b00, sample(win, 0, -j)} + {2'b00, sample(win, 0, j)};
                else if (j == 0)
                    presum[3*i] = {2'b00, sample(win, -i, 0)} + {2'b00, sample(win, i, 0)};
                else
                    presum[3*i+j] = {2'b00, sample(win, -i, -j)} + {2'b00, sample(win, -i, j)}
                                  + {2'b00, sample(win, i, -j)} + {2'b00, sample(win, i, j)};
            end
        end
    end

    always_ff @(posedge gated_clk) begin
        for (int index = 0; index < 9; index++)
            presum_q[index] <= presum[index];
    end

    // Tag and centre
    // The first centre stage is presum_q[0], which holds the same sample. Both
    // delay lines are packed arrays, so that synthesis keeps their names.
    logic [LATENCY-1:0][7:0]  tag_q;
    logic [LATENCY-1:1][11:0] centre_q;

    always_ff @(posedge gated_clk) begin
        tag_q[0] <= win_tag;
        centre_q[1] <= presum_q[0][11:0];
        for (int stage = 1; stage < LATENCY; stage++)
            tag_q[stage] <= tag_q[stage-1];
        for (int stage = 2; stage < LATENCY; stage++)
            centre_q[stage] <= centre_q[stage-1];
    end

    assign bank_tag = tag_q[LATENCY-1];
    assign bank_centre = centre_q[LATENCY-1];

    // Filters
    for (genvar k = 0; k < FILTERS; k++) begin : g_filter
        logic [WIDTH-1:0] sum;
        logic [WIDTH-1:0] carry;
        logic [WIDTH-1:4] sum_q;
        logic [WIDTH-1:4] carry_q;
        logic [WIDTH-1:4] total;
        logic [11:0]      luma_q [LATENCY-2];

        // Booth rows
        always_comb begin
            logic [7:0]  weight;
            logic [2:0]  digit;
            logic        single;
            logic        double;
            logic        negative;
            logic [14:0] magnitude;
            logic [15:0] signed_row;
            logic [WIDTH-1:0] rows [ROWS];
            logic [WIDTH-1:0] next [ROWS];

            for (int row = 0; row < ROWS; row++)
                rows[row] = '0;
            rows[9*DIGITS] = OFFSET;
            for (int j = 0; j < 9; j++) begin
                weight = coeff[(k*9+j)*8 +: 8];
                for (int d = 0; d < DIGITS; d++) begin
                    digit = {weight[2*d+1], weight[2*d], d == 0 ? 1'b0 : weight[2*d-1]};
                    single = digit[1] ^ digit[0];
                    double = digit == 3'b100 || digit == 3'b011;
                    negative = digit[2];
                    magnitude = single ? {1'b0, presum_q[j]} : double ? {presum_q[j], 1'b0} : 15'd0;
                    signed_row = negative ? ~{1'b0, magnitude} : {1'b0, magnitude};
                    rows[DIGITS*j+d] |= WIDTH'({~signed_row[15], signed_row[14:0]}) << (2*d);

                    // The +1 of a negated row goes into a free low bit of the
                    // next row of the same product, or for the top digit into
                    // a row of its own.
                    if (d < DIGITS - 1)
                        rows[DIGITS*j+d+1][2*d] = negative;
                    else
                        rows[9*DIGITS+1+j][2*d] = negative;
                end
            end

            // Carry-save reduction
            for (int level = 0; level < LEVELS; level++) begin
                for (int row = 0; row < ROWS; row++)
                    next[row] = '0;
                for (int group = 0; group < rows_after(level) / 3; group++) begin
                    next[2*group] = rows[3*group] ^ rows[3*group+1] ^ rows[3*group+2];
                    next[2*group+1] = ((rows[3*group] & rows[3*group+1])
                                     | (rows[3*group] & rows[3*group+2])
                                     | (rows[3*group+1] & rows[3*group+2])) << 1;
                end
                for (int rest = 0; rest < rows_after(level) % 3; rest++)
                    next[2*(rows_after(level)/3)+rest] = rows[3*(rows_after(level)/3)+rest];
                for (int row = 0; row < ROWS; row++)
                    rows[row] = next[row];
            end
            sum = rows[0];
            carry = rows[1];
        end

        // The reduction leaves carry[3:0] at zero, so nothing carries out of
        // the low four bits and only bits 4 and up are registered.
        always_ff @(posedge gated_clk) begin
            sum_q <= sum[WIDTH-1:4];
            carry_q <= carry[WIDTH-1:4];
        end

        // Final add, rounding and saturation
        assign total = sum_q + carry_q;

        always_ff @(posedge gated_clk) begin
            if (total[WIDTH-1])
                luma_q[0] <= 12'd0;
            else if (|total[WIDTH-2:19])
                luma_q[0] <= 12'hfff;
            else
                luma_q[0] <= total[18:7];
            for (int stage = 1; stage < LATENCY - 2; stage++)
                luma_q[stage] <= luma_q[stage-1];
        end

        assign bank_luma[k*12 +: 12] = luma_q[LATENCY-3];
    end

endmodule
