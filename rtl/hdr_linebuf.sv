// Row buffers and the 5x5 window with mirrored edges.
// We read a word from all four macros at the tick of its first column and take
// its samples out of the capture registers three cycles later, so nothing has
// to be fetched before a row starts. The current row is packed five samples a
// word and written to macro (row mod 4) after the word's last column, which is
// always after the read of the oldest row's copy of that word. Each window row
// comes from the stream or from the macro holding its mirrored row, and
// columns are mirrored at both ends of the row.
module hdr_linebuf (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         tick_valid,
    input  logic         tick_flush,
    input  logic         tick_replay,
    input  logic [11:0]  tick_sample,
    input  logic [10:0]  tick_column,
    input  logic [10:0]  tick_row,
    input  logic         tick_short,
    input  logic         tick_frame_start,
    input  logic [8:0]   width4,
    input  logic [10:0]  height,
    output logic         win_valid,
    output logic [299:0] win,
    output logic [7:0]   win_tag
);

    // clock gates
    logic       unit_clk;
    logic       capture_clk;
    logic [4:1] stage_valid_q;
    logic       read_done_q;
    logic       win_valid_q;

    hdr_clock_gate u_unit_gate (
        .clk      (clk),
        .enable   (tick_valid | (|stage_valid_q) | win_valid_q | !rst_n),
        .scan_en  (scan_en),
        .gated_clk(unit_clk)
    );

    hdr_clock_gate u_capture_gate (
        .clk      (clk),
        .enable   (read_done_q | !rst_n),
        .scan_en  (scan_en),
        .gated_clk(capture_clk)
    );

    // word position
    logic       column_tick;
    logic       first_column;
    logic       last_column;
    logic [2:0] slot;
    logic [7:0] word;
    logic [2:0] slot_q;
    logic [7:0] word_q;
    logic       read_word;
    logic       write_word;

    assign column_tick  = tick_valid & !tick_flush;
    assign first_column = tick_column == 11'd0;
    assign last_column  = tick_column == {width4 - 9'd1, 2'b11};
    assign slot         = first_column ? 3'd0 : slot_q;
    assign word         = first_column ? 8'd0 : word_q;
    assign read_word    = column_tick & (slot == 3'd0);
    assign write_word   = column_tick & !tick_replay & ((slot == 3'd4) | last_column);

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_q <= '0;
            word_q <= '0;
        end else if (column_tick) begin
            slot_q <= (slot == 3'd4) ? 3'd0 : slot + 3'd1;
            word_q <= (slot == 3'd4) ? word + 8'd1 : word;
        end
    end

    // A one-sample last word is read and completed by the same tick. Its write
    // waits one cycle, which is always a flush tick, so the oldest row's word
    // is still read first.
    logic       deferred_q;
    logic [1:0] deferred_macro_q;

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            deferred_q       <= 1'b0;
            deferred_macro_q <= '0;
        end else begin
            deferred_q       <= write_word & read_word;
            deferred_macro_q <= tick_row[1:0];
        end
    end

    // row-buffer macros
    logic        read_q;
    logic        write_q   [4];
    logic [8:0]  address_q [4];
    logic [59:0] pack_q    [4];
    logic [63:0] read_data [4];
    logic [59:0] capture_q [4];

    // Every read goes to all four macros, so they share one enable register,
    // and the capture registers load in the cycle after it.
    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_q      <= 1'b0;
            read_done_q <= 1'b0;
        end else begin
            read_q      <= read_word;
            read_done_q <= read_q;
        end
    end

    for (genvar m = 0; m < 4; m++) begin : g_row
        logic packing;

        assign packing = column_tick & !tick_replay & (tick_row[1:0] == 2'(m));

        always_ff @(posedge unit_clk or negedge rst_n) begin
            if (!rst_n) begin
                write_q[m] <= 1'b0;
            end else begin
                write_q[m] <= (packing & write_word & !read_word)
                            | (deferred_q & (deferred_macro_q == 2'(m)));
            end
        end

        // A deferred write keeps the address of the read just before it.
        always_ff @(posedge unit_clk) begin
            if (read_word | (packing & write_word)) begin
                address_q[m] <= {tick_short, word};
            end
        end

        // slot 0 clears the rest, so a partial last word ends in zeros
        always_ff @(posedge unit_clk) begin
            if (packing) begin
                for (int s = 0; s < 5; s++) begin
                    if (slot == 3'(s)) begin
                        pack_q[m][12*s +: 12] <= tick_sample;
                    end else if (slot == 3'd0) begin
                        pack_q[m][12*s +: 12] <= 12'd0;
                    end
                end
            end
        end

        always_ff @(posedge capture_clk) begin
            capture_q[m] <= read_data[m][59:0];
        end
    end

    hdr_sram_512x64 u_row0 (
        .clk         (clk),
        .write_enable(write_q[0]),
        .read_enable (read_q),
        .address     (address_q[0]),
        .write_data  ({4'd0, pack_q[0]}),
        .read_data   (read_data[0])
    );

    hdr_sram_512x64 u_row1 (
        .clk         (clk),
        .write_enable(write_q[1]),
        .read_enable (read_q),
        .address     (address_q[1]),
        .write_data  ({4'd0, pack_q[1]}),
        .read_data   (read_data[1])
    );

    hdr_sram_512x64 u_row2 (
        .clk         (clk),
        .write_enable(write_q[2]),
        .read_enable (read_q),
        .address     (address_q[2]),
        .write_data  ({4'd0, pack_q[2]}),
        .read_data   (read_data[2])
    );

    hdr_sram_512x64 u_row3 (
        .clk         (clk),
        .write_enable(write_q[3]),
        .read_enable (read_q),
        .address     (address_q[3]),
        .write_data  ({4'd0, pack_q[3]}),
        .read_data   (read_data[3])
    );

    // window row sources
    // Offset o selects row c - o, where 0 is the stream and 1 to 4 the macro
    // holding that row. Replay rows are told apart by comparing with H only,
    // because H + 1 wraps to 0 in the 11-bit row index when H is 2047.
    logic        top_two;
    logic        top_three;
    logic        bottom_zero;
    logic        bottom_one;
    logic [2:0]  offset [5];
    logic [14:0] source;

    assign top_two     = !tick_replay & (tick_row == 11'd2);
    assign top_three   = !tick_replay & (tick_row == 11'd3);
    assign bottom_zero = tick_replay & (tick_row == height);
    assign bottom_one  = tick_replay & (tick_row != height);

    assign offset[0] = top_two ? 3'd0 : (top_three ? 3'd2 : 3'd4);
    assign offset[1] = top_two ? 3'd1 : 3'd3;
    assign offset[2] = 3'd2;
    assign offset[3] = bottom_one ? 3'd3 : 3'd1;
    assign offset[4] = bottom_zero ? 3'd2 : (bottom_one ? 3'd4 : 3'd0);

    for (genvar i = 0; i < 5; i++) begin : g_source
        assign source[3*i +: 3] = {offset[i] == 3'd0, tick_row[1:0] - offset[i][1:0]};
    end

    // tags
    logic       emit;
    logic [6:0] tag;
    logic [3:0] edge_column;

    assign emit = tick_valid & (tick_replay | (tick_row[10:1] != 10'd0)) & (tick_column[10:1] != 10'd0);

    assign edge_column[0] = tick_column == 11'd2;
    assign edge_column[1] = tick_column == 11'd3;
    assign edge_column[2] = tick_column == {width4, 2'b00};
    assign edge_column[3] = tick_column == {width4, 2'b01};

    assign tag[0] = tick_short;
    assign tag[1] = edge_column[0];
    assign tag[2] = edge_column[3];
    assign tag[3] = tick_column[0];
    assign tag[4] = tick_row[0];
    assign tag[5] = top_two;
    assign tag[6] = bottom_one;

    // pipeline to the capture stage
    logic        stage_emit_q   [4:1];
    logic [2:0]  stage_slot_q   [3:1];
    logic [11:0] stage_sample_q [3:1];
    logic [14:0] stage_source_q [3:1];
    logic [6:0]  stage_tag_q    [4:1];
    logic [2:1]  stage_edge_q   [4:1];

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid_q <= '0;
        end else begin
            stage_valid_q <= {stage_valid_q[3:1], tick_valid};
        end
    end

    always_ff @(posedge unit_clk) begin
        stage_emit_q[1]   <= emit;
        stage_slot_q[1]   <= slot;
        stage_sample_q[1] <= tick_sample;
        stage_source_q[1] <= source;
        stage_tag_q[1]    <= tag;
        stage_edge_q[1]   <= edge_column[2:1];
        for (int s = 2; s <= 3; s++) begin
            stage_slot_q[s]   <= stage_slot_q[s-1];
            stage_sample_q[s] <= stage_sample_q[s-1];
            stage_source_q[s] <= stage_source_q[s-1];
        end
        for (int s = 2; s <= 4; s++) begin
            stage_emit_q[s] <= stage_emit_q[s-1];
            stage_tag_q[s]  <= stage_tag_q[s-1];
            stage_edge_q[s] <= stage_edge_q[s-1];
        end
    end

    // column vector
    logic [11:0] macro_sample [4];
    logic [59:0] column_data;
    logic        column_clip;

    always_comb begin
        for (int m = 0; m < 4; m++) begin
            macro_sample[m] = 12'd0;
            for (int s = 0; s < 5; s++) begin
                if (stage_slot_q[3] == 3'(s)) begin
                    macro_sample[m] = capture_q[m][12*s +: 12];
                end
            end
        end
        column_clip = 1'b0;
        for (int i = 0; i < 5; i++) begin
            if (stage_source_q[3][3*i+2]) begin
                column_data[12*i +: 12] = stage_sample_q[3];
            end else begin
                column_data[12*i +: 12] = macro_sample[stage_source_q[3][3*i +: 2]];
            end
            column_clip = column_clip | (&column_data[12*i +: 12]);
        end
    end

    // five most recent columns, newest first
    logic [59:0] history_q [5];
    logic [4:0]  history_clip_q;

    always_ff @(posedge unit_clk) begin
        if (stage_valid_q[3]) begin
            history_q[0]      <= column_data;
            history_clip_q[0] <= column_clip;
            for (int j = 1; j < 5; j++) begin
                history_q[j]      <= history_q[j-1];
                history_clip_q[j] <= history_clip_q[j-1];
            end
        end
    end

    // horizontal mirror
    // Edge columns 0 and 3 travel in the tag as bits 1 and 2.
    logic [2:0]  pick [5];
    logic [59:0] window_column [5];
    logic        clip_flag;

    always_comb begin
        pick[0] = 3'd4;
        pick[1] = 3'd3;
        pick[2] = 3'd2;
        pick[3] = 3'd1;
        pick[4] = 3'd0;
        if (stage_tag_q[4][1]) begin
            pick[0] = 3'd0;
            pick[1] = 3'd1;
        end
        if (stage_edge_q[4][1]) begin
            pick[0] = 3'd2;
        end
        if (stage_edge_q[4][2]) begin
            pick[4] = 3'd2;
        end
        if (stage_tag_q[4][2]) begin
            pick[3] = 3'd3;
            pick[4] = 3'd4;
        end
        clip_flag = 1'b0;
        for (int d = 0; d < 5; d++) begin
            window_column[d] = history_q[pick[d]];
            clip_flag        = clip_flag | history_clip_q[pick[d]];
        end
    end

    // window output
    logic [299:0] win_q;
    logic [7:0]   win_tag_q;

    always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            win_valid_q <= 1'b0;
        end else begin
            win_valid_q <= stage_valid_q[4] & stage_emit_q[4];
        end
    end

    always_ff @(posedge unit_clk) begin
        for (int i = 0; i < 5; i++) begin
            for (int d = 0; d < 5; d++) begin
                win_q[12*(5*i + d) +: 12] <= window_column[d][12*i +: 12];
            end
        end
        win_tag_q <= {clip_flag, stage_tag_q[4]};
    end

    assign win_valid = win_valid_q;
    assign win       = win_q;
    assign win_tag   = win_tag_q;

endmodule
