// Sensor stream checks, frame state and the column tick timeline.
// We decide the fate of each row on its first beat from the frame state, then
// count columns, pad short rows, skip the tail of long rows and hold
// s_axis_tready low for the row gaps, all on the beats as they are accepted.
// The tick bus repeats that timeline three cycles later, which leaves room for
// a shadow load at a start of frame before black level and clip are applied
// to the frame's first sample.
module hdr_ingress (
    input  logic        clk,
    // tready and the frame state take the reset as data, every other flop as
    // an asynchronous clear
    /* verilator lint_off SYNCASYNCNET */
    input  logic        rst_n,
    /* verilator lint_on SYNCASYNCNET */
    input  logic        scan_en,
    input  logic [15:0] s_axis_tdata,
    input  logic [1:0]  s_axis_tuser,
    input  logic        s_axis_tlast,
    input  logic        s_axis_tvalid,
    output logic        s_axis_tready,
    input  logic [8:0]  width4,
    input  logic [10:0] height,
    input  logic [11:0] black,
    input  logic [11:0] clip,
    input  logic [47:0] phase_black,
    input  logic        phase_enable,
    input  logic        update_pending,
    input  logic        shadow_ack_busy,
    output logic        shadow_load,
    output logic        configured,
    output logic        frame_open,
    output logic        event_order,
    output logic        event_length,
    output logic        event_extra,
    output logic        event_early_sof,
    output logic        event_replay_sof,
    output logic        event_noconfig,
    output logic        tick_valid,
    output logic        tick_flush,
    output logic        tick_replay,
    output logic [11:0] tick_sample,
    output logic [10:0] tick_column,
    output logic [10:0] tick_row,
    output logic        tick_short,
    output logic        tick_frame_start
);

    localparam logic [1:0] STATE_WAIT   = 2'd0;
    localparam logic [1:0] STATE_ROWS   = 2'd1;
    localparam logic [1:0] STATE_REPLAY = 2'd2;

    localparam logic [1:0] PHASE_IDLE = 2'd0;
    localparam logic [1:0] PHASE_LIVE = 2'd1;
    localparam logic [1:0] PHASE_PAD  = 2'd2;
    localparam logic [1:0] PHASE_SKIP = 2'd3;

    logic        tready_q;
    logic [1:0]  frame_state_q;
    logic        drop_q;
    logic        configured_q;
    logic        expect_short_q;
    logic [10:0] next_row_q;
    logic [1:0]  phase_q;
    logic [10:0] column_q;
    logic [10:0] row_q;
    logic        short_q;
    logic        replay_row_q;
    logic [1:0]  flush_q;
    logic [2:0]  gap_q;
    logic [5:0]  replay_wait_q;
    logic        replay_columns_q;
    logic [1:0]  replay_count_q;
    logic        replay_final_q;
    logic [5:0]  drain_q;

    // beat
    logic accept;
    logic first_beat;
    logic beat_sof;
    logic beat_short;
    logic beat_last;
    logic update_set;

    assign s_axis_tready = tready_q & rst_n;
    assign accept        = s_axis_tvalid & s_axis_tready;
    assign first_beat    = accept & (phase_q == PHASE_IDLE);
    assign beat_sof      = s_axis_tuser[0];
    assign beat_short    = s_axis_tuser[1];
    assign beat_last     = s_axis_tlast;

    // An UPDATE still high while the last load is acknowledged is already
    // used up, so it must not load the shadows a second time. Nor may it load
    // them while an abandoned frame still has beats in the pipeline.
    assign update_set = update_pending & !shadow_ack_busy & (drain_q == 6'd0);

    // first beat of a row
    logic row_start;
    logic frame_start;
    logic load;
    logic drop_set;
    logic drop_clear;
    logic abandon;
    logic order;
    logic extra;
    logic early_sof;
    logic replay_sof;
    logic noconfig;

    always_comb begin
        row_start   = 1'b0;
        frame_start = 1'b0;
        load        = 1'b0;
        drop_set    = 1'b0;
        drop_clear  = 1'b0;
        abandon     = 1'b0;
        order       = 1'b0;
        extra       = 1'b0;
        early_sof   = 1'b0;
        replay_sof  = 1'b0;
        noconfig    = 1'b0;
        if (first_beat) begin
            case (frame_state_q)
                STATE_WAIT: begin
                    if (beat_sof) begin
                        if (update_set | configured_q) begin
                            load = update_set;
                            if (beat_short) begin
                                order    = 1'b1;
                                drop_set = 1'b1;
                            end else begin
                                frame_start = 1'b1;
                                row_start   = 1'b1;
                                drop_clear  = 1'b1;
                            end
                        end else begin
                            noconfig = 1'b1;
                            drop_set = 1'b1;
                        end
                    end else begin
                        extra = !drop_q;
                    end
                end
                STATE_ROWS: begin
                    if (beat_sof) begin
                        early_sof = 1'b1;
                        if (beat_short) begin
                            order    = 1'b1;
                            drop_set = 1'b1;
                            abandon  = 1'b1;
                        end else begin
                            frame_start = 1'b1;
                            row_start   = 1'b1;
                            drop_clear  = 1'b1;
                        end
                    end else if (beat_short == expect_short_q) begin
                        row_start = 1'b1;
                    end else begin
                        order = 1'b1;
                    end
                end
                default: begin
                    if (beat_sof) begin
                        replay_sof = 1'b1;
                        drop_set   = 1'b1;
                    end else begin
                        extra = !drop_q;
                    end
                end
            endcase
        end
    end

    // row progress
    logic        live_beat;
    logic        stream_tick;
    logic        pad_tick;
    logic        replay_tick;
    logic        flush_tick;
    logic        at_last_column;
    logic        row_end;
    logic        replay_row_end;
    logic        pad_start;
    logic        too_long;
    logic        gap_start;
    logic        frame_end;
    logic [10:0] start_row;

    assign live_beat      = accept & (phase_q == PHASE_LIVE);
    assign stream_tick    = row_start | live_beat;
    assign pad_tick       = phase_q == PHASE_PAD;
    assign replay_tick    = replay_columns_q;
    assign flush_tick     = |flush_q;
    assign at_last_column = column_q == {width4 - 9'd1, 2'b11};
    assign too_long       = live_beat & at_last_column & !beat_last;
    assign pad_start      = stream_tick & beat_last & !(live_beat & at_last_column);
    assign row_end        = ((live_beat | pad_tick) & at_last_column);
    assign replay_row_end = replay_tick & at_last_column;
    assign gap_start      = row_end | (accept & beat_last & !stream_tick);
    assign frame_end      = row_end & short_q & (row_q == height - 11'd1);
    assign start_row      = frame_start ? 11'd0 : next_row_q;

    // the increment is kept off the input path
    logic [10:0] next_row_plus_one;

    assign next_row_plus_one = next_row_q + 11'd1;

    // ready and row gap
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tready_q <= 1'b0;
        end else begin
            tready_q <= !(gap_start | pad_start | (pad_tick & !row_end) | (gap_q != 3'd0));
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gap_q <= '0;
        end else if (gap_start) begin
            gap_q <= 3'd7;
        end else if (gap_q != 3'd0) begin
            gap_q <= gap_q - 3'd1;
        end
    end

    // row phase and column
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase_q  <= PHASE_IDLE;
            column_q <= '0;
        end else begin
            case (phase_q)
                PHASE_IDLE: begin
                    if (row_start) begin
                        phase_q <= beat_last ? PHASE_PAD : PHASE_LIVE;
                    end else if (first_beat & !beat_last) begin
                        phase_q <= PHASE_SKIP;
                    end
                end
                PHASE_LIVE: begin
                    if (accept) begin
                        if (at_last_column) begin
                            phase_q <= beat_last ? PHASE_IDLE : PHASE_SKIP;
                        end else if (beat_last) begin
                            phase_q <= PHASE_PAD;
                        end
                    end
                end
                PHASE_PAD: begin
                    if (at_last_column) begin
                        phase_q <= PHASE_IDLE;
                    end
                end
                default: begin
                    if (accept & beat_last) begin
                        phase_q <= PHASE_IDLE;
                    end
                end
            endcase
            if (row_end | replay_row_end) begin
                column_q <= '0;
            end else if (stream_tick | pad_tick | replay_tick) begin
                column_q <= column_q + 11'd1;
            end
        end
    end

    // Frame state and configured flag. Both are read on cfg_clk as STATUS, so
    // they take the reset as data and their outputs are masked by it.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            frame_state_q <= STATE_WAIT;
            configured_q  <= 1'b0;
        end else begin
            if (load) begin
                configured_q <= 1'b1;
            end
            if (frame_start) begin
                frame_state_q <= STATE_ROWS;
            end else if (abandon) begin
                frame_state_q <= STATE_WAIT;
            end else if (frame_end) begin
                frame_state_q <= STATE_REPLAY;
            end else if (replay_wait_q == 6'd1 && replay_final_q) begin
                frame_state_q <= STATE_WAIT;
            end
        end
    end

    // An abandoned frame drains for as long as the replay does after its
    // last column.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drain_q <= '0;
        end else if (abandon) begin
            drain_q <= 6'd56;
        end else if (drain_q != 6'd0) begin
            drain_q <= drain_q - 6'd1;
        end
    end

    // row bookkeeping
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drop_q         <= 1'b0;
            expect_short_q <= 1'b0;
            next_row_q     <= '0;
            row_q          <= '0;
            short_q        <= 1'b0;
            replay_row_q   <= 1'b0;
        end else begin
            if (drop_set) begin
                drop_q <= 1'b1;
            end else if (drop_clear) begin
                drop_q <= 1'b0;
            end
            if (row_start) begin
                row_q          <= start_row;
                short_q        <= beat_short;
                replay_row_q   <= 1'b0;
                expect_short_q <= !beat_short;
                if (frame_start) begin
                    next_row_q <= {10'd0, beat_short};
                end else if (beat_short) begin
                    next_row_q <= next_row_plus_one;
                end
            end else if (replay_wait_q == 6'd1 && !replay_final_q) begin
                row_q        <= height + {10'd0, replay_count_q[1]};
                short_q      <= replay_count_q[0];
                replay_row_q <= 1'b1;
            end
        end
    end

    // Replay rows start nine cycles after the end of the row before, like
    // live rows at the minimum gap, and the state stays in REPLAY for 56
    // cycles after the last replay column to let the pipeline drain.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            replay_wait_q    <= '0;
            replay_columns_q <= 1'b0;
            replay_count_q   <= '0;
            replay_final_q   <= 1'b0;
        end else begin
            if (frame_end) begin
                replay_wait_q  <= 6'd8;
                replay_count_q <= '0;
                replay_final_q <= 1'b0;
            end else if (replay_row_end) begin
                replay_wait_q  <= (replay_count_q == 2'd3) ? 6'd56 : 6'd8;
                replay_final_q <= replay_count_q == 2'd3;
                replay_count_q <= replay_count_q + 2'd1;
            end else if (replay_wait_q != 6'd0) begin
                replay_wait_q <= replay_wait_q - 6'd1;
            end
            if (replay_row_end) begin
                replay_columns_q <= 1'b0;
            end else if (replay_wait_q == 6'd1 && !replay_final_q) begin
                replay_columns_q <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flush_q <= '0;
        end else begin
            flush_q <= {flush_q[0], row_end | replay_row_end};
        end
    end

    // events
    logic [5:0] event_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            event_q <= '0;
        end else begin
            event_q <= {noconfig, replay_sof, early_sof, extra, too_long | pad_start, order};
        end
    end

    // The shadows copy the registers on the same edge that reads UPDATE for
    // this decision. A cfg_rst_n that clears UPDATE and the registers together
    // then cannot leave a load of reset values behind a pending UPDATE.
    assign shadow_load      = load;
    assign configured       = configured_q & rst_n;
    assign frame_open       = (frame_state_q != STATE_WAIT) & rst_n;
    assign event_order      = event_q[0];
    assign event_length     = event_q[1];
    assign event_extra      = event_q[2];
    assign event_early_sof  = event_q[3];
    assign event_replay_sof = event_q[4];
    assign event_noconfig   = event_q[5];

    // tick timeline, registered as accepted
    logic        beat_valid_q;
    logic        beat_flush_q;
    logic        beat_replay_q;
    logic        beat_zero_q;
    logic        beat_short_q;
    logic        beat_frame_start_q;
    logic [10:0] beat_column_q;
    logic [10:0] beat_row_q;
    logic [11:0] beat_raw_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_valid_q <= 1'b0;
        end else begin
            beat_valid_q <= stream_tick | pad_tick | replay_tick | flush_tick;
        end
    end

    always_ff @(posedge clk) begin
        beat_flush_q       <= flush_tick;
        beat_replay_q      <= row_start ? 1'b0 : replay_row_q;
        beat_zero_q        <= !stream_tick;
        beat_short_q       <= row_start ? beat_short : short_q;
        beat_frame_start_q <= frame_start;
        beat_row_q         <= row_start ? start_row : row_q;
        beat_raw_q         <= s_axis_tdata[11:0];
        if (flush_tick) begin
            beat_column_q <= {width4, 1'b0, flush_q[1]};
        end else begin
            beat_column_q <= column_q;
        end
    end

    // second stage waits for the shadows
    logic        data_clk;
    logic        delay_valid_q;
    logic        delay_flush_q;
    logic        delay_replay_q;
    logic        delay_zero_q;
    logic        delay_short_q;
    logic        delay_frame_start_q;
    logic [10:0] delay_column_q;
    logic [10:0] delay_row_q;
    logic [11:0] delay_raw_q;
    logic        tick_valid_q;

    hdr_clock_gate u_data_gate (
        .clk      (clk),
        .enable   (beat_valid_q | delay_valid_q | !rst_n),
        .scan_en  (scan_en),
        .gated_clk(data_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            delay_valid_q <= 1'b0;
            tick_valid_q  <= 1'b0;
        end else begin
            delay_valid_q <= beat_valid_q;
            tick_valid_q  <= delay_valid_q;
        end
    end

    always_ff @(posedge data_clk) begin
        delay_flush_q       <= beat_flush_q;
        delay_replay_q      <= beat_replay_q;
        delay_zero_q        <= beat_zero_q;
        delay_short_q       <= beat_short_q;
        delay_frame_start_q <= beat_frame_start_q;
        delay_column_q      <= beat_column_q;
        delay_row_q         <= beat_row_q;
        delay_raw_q         <= beat_raw_q;
    end

    // black level of the sample's Bayer phase
    logic [1:0]  bayer_phase;
    logic [11:0] phase_level;
    logic [11:0] sample_black;

    assign bayer_phase  = {delay_row_q[0], delay_column_q[0]};
    assign phase_level  = phase_black[12 * bayer_phase +: 12];
    assign sample_black = phase_enable ? phase_level : black;

    // black level and clip
    logic [12:0] above_black;
    logic [11:0] level;

    assign above_black = {1'b0, delay_raw_q} - {1'b0, sample_black};

    always_comb begin
        if (delay_zero_q) begin
            level = 12'd0;
        end else if (delay_raw_q >= clip) begin
            level = 12'd4095;
        end else if (above_black[12]) begin
            level = 12'd0;
        end else begin
            level = above_black[11:0];
        end
    end

    logic        tick_flush_q;
    logic        tick_replay_q;
    logic        tick_short_q;
    logic        tick_frame_start_q;
    logic [10:0] tick_column_q;
    logic [10:0] tick_row_q;
    logic [11:0] tick_sample_q;

    always_ff @(posedge data_clk) begin
        tick_flush_q       <= delay_flush_q;
        tick_replay_q      <= delay_replay_q;
        tick_short_q       <= delay_short_q;
        tick_frame_start_q <= delay_frame_start_q & delay_valid_q;
        tick_column_q      <= delay_column_q;
        tick_row_q         <= delay_row_q;
        tick_sample_q      <= level;
    end

    assign tick_valid       = tick_valid_q;
    assign tick_flush       = tick_flush_q;
    assign tick_replay      = tick_replay_q;
    assign tick_sample      = tick_sample_q;
    assign tick_column      = tick_column_q;
    assign tick_row         = tick_row_q;
    assign tick_short       = tick_short_q;
    assign tick_frame_start = tick_frame_start_q;

endmodule
