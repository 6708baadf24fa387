// Configuration registers on cfg_clk and their shadows on pix_clk.
// An AXI4-Lite slave writes the register groups, each behind its own clock gate,
// and a start of frame in the pixel domain copies them all into the shadows while
// UPDATE holds the configuration still. STATUS bits live in the pixel domain, and
// every signal that crosses between the clocks comes straight from a register.
// CONTROL.LOCK (release 1.3) refuses configuration writes until cfg_rst_n.
module hdr_csr #(
    parameter int FILTERS = 3
) (
    input  logic                   cfg_clk,
    input  logic                   cfg_rst_n,
    input  logic                   pix_clk,
    input  logic                   pix_rst_n,
    input  logic                   scan_en,

    input  logic [7:0]             s_axil_awaddr,
    input  logic                   s_axil_awvalid,
    output logic                   s_axil_awready,
    input  logic [31:0]            s_axil_wdata,
    input  logic [3:0]             s_axil_wstrb,
    input  logic                   s_axil_wvalid,
    output logic                   s_axil_wready,
    output logic [1:0]             s_axil_bresp,
    output logic                   s_axil_bvalid,
    input  logic                   s_axil_bready,
    input  logic [7:0]             s_axil_araddr,
    input  logic                   s_axil_arvalid,
    output logic                   s_axil_arready,
    output logic [31:0]            s_axil_rdata,
    output logic [1:0]             s_axil_rresp,
    output logic                   s_axil_rvalid,
    input  logic                   s_axil_rready,

    input  logic                   shadow_load,
    input  logic                   configured,
    input  logic                   frame_open,
    input  logic                   event_order,
    input  logic                   event_length,
    input  logic                   event_extra,
    input  logic                   event_early_sof,
    input  logic                   event_replay_sof,
    input  logic                   event_noconfig,
    input  logic                   event_refused,

    output logic [8:0]             width4,
    output logic [10:0]            height,
    output logic [11:0]            black,
    output logic [11:0]            clip,
    output logic [10:0]            ratio,
    output logic [3:0]             shift_a,
    output logic [3:0]             shift_b,
    output logic [3:0]             gain_shift,
    output logic [3:0]             dir_shift,
    output logic [14:0]            alias_threshold,
    output logic [11:0]            knee,
    output logic [3:0]             knee_shift,
    output logic [16:0]            motion_threshold,
    output logic [FILTERS*72-1:0]  coeff,
    output logic [47:0]            phase_black,
    output logic                   phase_enable,
    output logic                   update_pending,
    output logic                   shadow_ack_busy
);

    // register words (address bits 7:2)
    localparam logic [5:0] WORD_CONTROL         = 6'd0;
    localparam logic [5:0] WORD_STATUS          = 6'd1;
    localparam logic [5:0] WORD_FRAME_SIZE      = 6'd2;
    localparam logic [5:0] WORD_LEVELS          = 6'd3;
    localparam logic [5:0] WORD_RATIO           = 6'd4;
    localparam logic [5:0] WORD_ALIAS           = 6'd5;
    localparam logic [5:0] WORD_ALIAS_THRESHOLD = 6'd6;
    localparam logic [5:0] WORD_KNEE            = 6'd7;
    localparam logic [5:0] WORD_MOTION          = 6'd8;
    localparam logic [5:0] WORD_INFO            = 6'd9;
    localparam logic [5:0] WORD_PHASE_LEVELS0   = 6'd13;
    localparam logic [5:0] WORD_PHASE_LEVELS1   = 6'd14;
    localparam logic [5:0] WORD_COEFF           = 6'd16;

    // reset values
    localparam logic [8:0]  RESET_WIDTH4          = 9'd320;
    localparam logic [10:0] RESET_HEIGHT          = 11'd960;
    localparam logic [11:0] RESET_BLACK           = 12'd64;
    localparam logic [11:0] RESET_CLIP            = 12'd4095;
    localparam logic [10:0] RESET_RATIO           = 11'd1024;
    localparam logic [3:0]  RESET_SHIFT_A         = 4'd2;
    localparam logic [3:0]  RESET_SHIFT_B         = 4'd4;
    localparam logic [3:0]  RESET_GAIN_SHIFT      = 4'd4;
    localparam logic [3:0]  RESET_DIR_SHIFT       = 4'd6;
    localparam logic [14:0] RESET_ALIAS_THRESHOLD = 15'd256;
    localparam logic [11:0] RESET_KNEE            = 12'd3584;
    localparam logic [3:0]  RESET_KNEE_SHIFT      = 4'd3;
    localparam logic [16:0] RESET_MOTION          = 17'd512;
    localparam logic [11:0] RESET_PHASE_BLACK     = 12'd64;
    localparam logic [7:0]  REVISION              = 8'd2;

    // coefficient c_j of filter k in byte 9k + j
    localparam logic [287:0] RESET_COEFF_ALL = {
        8'sd0, 8'sd2, 8'sd3, 8'sd2, 8'sd8, 8'sd12, 8'sd3, 8'sd12, 8'sd20,
        8'sd0, -8'sd2, -8'sd4, 8'sd0, 8'sd8, 8'sd16, 8'sd0, 8'sd20, 8'sd40,
        8'sd0, 8'sd0, 8'sd0, -8'sd2, 8'sd8, 8'sd20, -8'sd4, 8'sd16, 8'sd40,
        8'sd0, 8'sd0, 8'sd0, 8'sd0, 8'sd8, 8'sd16, 8'sd0, 8'sd16, 8'sd32
    };
    localparam logic [FILTERS*72-1:0] RESET_COEFF = RESET_COEFF_ALL[FILTERS*72-1:0];

    function automatic logic [31:0] apply_strobe(input logic [31:0] old_value,
                                                 input logic [31:0] new_value,
                                                 input logic [3:0]  strobe);
        logic [31:0] result;
        for (int lane = 0; lane < 4; lane++) begin
            result[8*lane +: 8] = strobe[lane] ? new_value[8*lane +: 8] : old_value[8*lane +: 8];
        end
        return result;
    endfunction

    // AXI4-Lite write channels
    logic        aw_held_q;
    logic [7:0]  aw_address_q;
    logic        w_held_q;
    logic [31:0] w_data_q;
    logic [3:0]  w_strobe_q;
    logic        awready_q;
    logic        wready_q;
    logic        bvalid_q;
    logic [1:0]  bresp_q;

    logic        aw_fire;
    logic        w_fire;
    logic        write_fire;
    logic [5:0]  write_word;
    logic [31:0] write_data;
    logic [3:0]  write_strobe;
    logic        write_refused;
    logic        write_accept;
    logic        aw_held_next;
    logic        w_held_next;
    logic        bvalid_next;

    assign s_axil_awready = awready_q & cfg_rst_n;
    assign s_axil_wready  = wready_q & cfg_rst_n;
    assign s_axil_bvalid  = bvalid_q & cfg_rst_n;
    assign s_axil_bresp   = s_axil_bvalid ? bresp_q : 2'd0;

    assign aw_fire      = s_axil_awvalid & s_axil_awready;
    assign w_fire       = s_axil_wvalid & s_axil_wready;
    assign write_fire   = (aw_held_q | aw_fire) & (w_held_q | w_fire);
    assign write_word   = aw_held_q ? aw_address_q[7:2] : s_axil_awaddr[7:2];
    assign write_data   = w_held_q ? w_data_q : s_axil_wdata;
    assign write_strobe = w_held_q ? w_strobe_q : s_axil_wstrb;
    assign write_accept = write_fire & ~write_refused;

    assign aw_held_next = ~write_fire & (aw_held_q | aw_fire);
    assign w_held_next  = ~write_fire & (w_held_q | w_fire);
    assign bvalid_next  = write_fire | (s_axil_bvalid & ~s_axil_bready);

    always_ff @(posedge cfg_clk) begin
        if (!cfg_rst_n) begin
            aw_held_q <= 1'b0;
            w_held_q  <= 1'b0;
            awready_q <= 1'b0;
            wready_q  <= 1'b0;
            bvalid_q  <= 1'b0;
            bresp_q   <= 2'd0;
        end else begin
            aw_held_q <= aw_held_next;
            w_held_q  <= w_held_next;
            awready_q <= ~aw_held_next & ~bvalid_next;
            wready_q  <= ~w_held_next & ~bvalid_next;
            bvalid_q  <= bvalid_next;
            if (write_fire) begin
                bresp_q <= write_refused ? 2'd2 : 2'd0;
            end else if (!bvalid_next) begin
                bresp_q <= 2'd0;
            end
        end
    end

    always_ff @(posedge cfg_clk) begin
        if (aw_fire) begin
            aw_address_q <= s_axil_awaddr;
        end
        if (w_fire) begin
            w_data_q   <= s_axil_wdata;
            w_strobe_q <= s_axil_wstrb;
        end
    end

    // configuration registers
    logic                  update_q;
    logic                  lock_q;
    logic [8:0]            width4_q;
    logic [10:0]           height_q;
    logic [11:0]           black_q;
    logic [11:0]           clip_q;
    logic [10:0]           ratio_q;
    logic [3:0]            shift_a_q;
    logic [3:0]            shift_b_q;
    logic [3:0]            gain_shift_q;
    logic [3:0]            dir_shift_q;
    logic [14:0]           alias_threshold_q;
    logic [11:0]           knee_q;
    logic [3:0]            knee_shift_q;
    logic [16:0]           motion_q;
    logic [FILTERS*72-1:0] coeff_q;
    logic [11:0]           black_p0_q;
    logic [11:0]           black_p1_q;
    logic [11:0]           black_p2_q;
    logic [11:0]           black_p3_q;
    logic                  phase_enable_q;
    logic [6:0]            status_q;
    logic                  shadow_ack_q;

    // register images as read
    logic [31:0] frame_size_image;
    logic [31:0] levels_image;
    logic [31:0] ratio_image;
    logic [31:0] alias_image;
    logic [31:0] alias_threshold_image;
    logic [31:0] knee_image;
    logic [31:0] motion_image;
    logic [31:0] status_image;
    logic [31:0] phase_levels0_image;
    logic [31:0] phase_levels1_image;
    logic [31:0] info_image;

    assign frame_size_image      = {5'd0, height_q, 7'd0, width4_q};
    assign levels_image          = {4'd0, clip_q, 4'd0, black_q};
    assign ratio_image           = {21'd0, ratio_q};
    assign alias_image           = {16'd0, dir_shift_q, gain_shift_q, shift_b_q, shift_a_q};
    assign alias_threshold_image = {17'd0, alias_threshold_q};
    assign knee_image            = {12'd0, knee_shift_q, 4'd0, knee_q};
    assign motion_image          = {15'd0, motion_q};
    assign status_image          = {22'd0, frame_open, configured, 1'b0, status_q};
    assign phase_levels0_image   = {phase_enable_q, 3'd0, black_p1_q, 4'd0, black_p0_q};
    assign phase_levels1_image   = {4'd0, black_p3_q, 4'd0, black_p2_q};
    assign info_image            = {16'd0, REVISION, 8'(FILTERS)};

    // write decode and refusal
    logic        coeff_word_hit;
    logic        config_word_hit;
    logic [31:0] frame_size_merged;
    logic        frame_size_bad;

    always_comb begin
        coeff_word_hit = 1'b0;
        for (int k = 0; k < FILTERS; k++) begin
            for (int m = 0; m < 3; m++) begin
                if (write_word == WORD_COEFF + 6'(4 * k + m)) begin
                    coeff_word_hit = 1'b1;
                end
            end
        end
    end

    assign config_word_hit   = (write_word >= WORD_FRAME_SIZE && write_word <= WORD_MOTION)
                             | write_word == WORD_PHASE_LEVELS0
                             | write_word == WORD_PHASE_LEVELS1
                             | coeff_word_hit;
    assign frame_size_merged = apply_strobe(frame_size_image, write_data, write_strobe);
    assign frame_size_bad    = frame_size_merged[8:0] < 9'd2
                             || frame_size_merged[8:0] > 9'd320
                             || frame_size_merged[26:16] < 11'd4;

    always_comb begin
        if (write_word == WORD_CONTROL || write_word == WORD_STATUS) begin
            write_refused = 1'b0;
        end else if (!config_word_hit) begin
            write_refused = 1'b1;
        end else if (update_q || lock_q) begin
            write_refused = 1'b1;
        end else begin
            write_refused = (write_word == WORD_FRAME_SIZE) && frame_size_bad;
        end
    end

    // UPDATE, set by software and cleared by the shadow acknowledge
    logic update_set;

    assign update_set = write_fire && write_word == WORD_CONTROL && write_strobe[0] && write_data[0];

    always_ff @(posedge cfg_clk) begin
        if (!cfg_rst_n) begin
            update_q <= 1'b0;
        end else if (shadow_ack_q) begin
            update_q <= 1'b0;
        end else if (update_set) begin
            update_q <= 1'b1;
        end
    end

    // LOCK, set by software and cleared only by cfg_rst_n. Its reset acts as
    // the synchronized reset falls, which no transfer can see before e3.
    logic lock_set;

    assign lock_set = write_fire && write_word == WORD_CONTROL && write_strobe[0] && write_data[1];

    always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
        if (!cfg_rst_n) begin
            lock_q <= 1'b0;
        end else if (lock_set) begin
            lock_q <= 1'b1;
        end
    end

    // STATUS clear request, high for one cfg_clk cycle
    logic [6:0] status_clear_q;

    always_ff @(posedge cfg_clk) begin
        if (!cfg_rst_n) begin
            status_clear_q <= 7'd0;
        end else if (write_fire && write_word == WORD_STATUS && write_strobe[0]) begin
            status_clear_q <= write_data[6:0];
        end else begin
            status_clear_q <= 7'd0;
        end
    end

    // register groups, each on its own gated clock
    logic frame_size_clk;
    logic levels_clk;
    logic ratio_clk;
    logic alias_clk;
    logic alias_threshold_clk;
    logic knee_clk;
    logic motion_clk;
    logic phase_levels0_clk;
    logic phase_levels1_clk;

    hdr_clock_gate u_frame_size_gate (
        .clk      (cfg_clk),
        .enable   ((write_accept && write_word == WORD_FRAME_SIZE) || !cfg_rst_n),
        .scan_en  (scan_en),
        .gated_clk(frame_size_clk)
    );

    hdr_clock_gate u_levels_gate (
        .clk      (cfg_clk),
        .enable   ((write_accept && write_word == WORD_LEVELS) || !cfg_rst_n),
        .scan_en  (scan_en),
        .gated_clk(levels_clk)
    );

    hdr_clock_gate u_ratio_gate (
        .clk      (cfg_clk),
        .enable   ((write_accept && write_word == WORD_RATIO) || !cfg_rst_n),
        .scan_en  (scan_en),
        .gated_clk(ratio_clk)
    );

    hdr_clock_gate u_alias_gate (
        .clk      (cfg_clk),
        .enable   ((write_accept && write_word == WORD_ALIAS) || !cfg_rst_n),
        .scan_en  (scan_en),
        .gated_clk(alias_clk)
    );

    hdr_clock_gate u_alias_threshold_gate (
        .clk      (cfg_clk),
        .enable   ((write_accept && write_word == WORD_ALIAS_THRESHOLD) || !cfg_rst_n),
        .scan_en  (scan_en),
        .gated_clk(alias_threshold_clk)
    );

    hdr_clock_gate u_knee_gate (
        .clk      (cfg_clk),
        .enable   ((write_accept && write_word == WORD_KNEE) || !cfg_rst_n),
        .scan_en  (scan_en),
        .gated_clk(knee_clk)
    );

    hdr_clock_gate u_motion_gate (
        .clk      (cfg_clk),
        .enable   ((write_accept && write_word == WORD_MOTION) || !cfg_rst_n),
        .scan_en  (scan_en),
        .gated_clk(motion_clk)
    );

    hdr_clock_gate u_phase_levels0_gate (
        .clk      (cfg_clk),
        .enable   ((write_accept && write_word == WORD_PHASE_LEVELS0) || !cfg_rst_n),
        .scan_en  (scan_en),
        .gated_clk(phase_levels0_clk)
    );

    hdr_clock_gate u_phase_levels1_gate (
        .clk      (cfg_clk),
        .enable   ((write_accept && write_word == WORD_PHASE_LEVELS1) || !cfg_rst_n),
        .scan_en  (scan_en),
        .gated_clk(phase_levels1_clk)
    );

    logic [31:0] levels_merged;
    logic [31:0] ratio_merged;
    logic [31:0] alias_merged;
    logic [31:0] alias_threshold_merged;
    logic [31:0] knee_merged;
    logic [31:0] motion_merged;
    logic [31:0] phase_levels0_merged;
    logic [31:0] phase_levels1_merged;

    assign levels_merged          = apply_strobe(levels_image, write_data, write_strobe);
    assign ratio_merged           = apply_strobe(ratio_image, write_data, write_strobe);
    assign alias_merged           = apply_strobe(alias_image, write_data, write_strobe);
    assign alias_threshold_merged = apply_strobe(alias_threshold_image, write_data, write_strobe);
    assign knee_merged            = apply_strobe(knee_image, write_data, write_strobe);
    assign motion_merged          = apply_strobe(motion_image, write_data, write_strobe);
    assign phase_levels0_merged   = apply_strobe(phase_levels0_image, write_data, write_strobe);
    assign phase_levels1_merged   = apply_strobe(phase_levels1_image, write_data, write_strobe);

    always_ff @(posedge frame_size_clk) begin
        if (!cfg_rst_n) begin
            width4_q <= RESET_WIDTH4;
            height_q <= RESET_HEIGHT;
        end else begin
            width4_q <= frame_size_merged[8:0];
            height_q <= frame_size_merged[26:16];
        end
    end

    always_ff @(posedge levels_clk) begin
        if (!cfg_rst_n) begin
            black_q <= RESET_BLACK;
            clip_q  <= RESET_CLIP;
        end else begin
            black_q <= levels_merged[11:0];
            clip_q  <= levels_merged[27:16];
        end
    end

    always_ff @(posedge ratio_clk) begin
        if (!cfg_rst_n) begin
            ratio_q <= RESET_RATIO;
        end else begin
            ratio_q <= ratio_merged[10:0];
        end
    end

    always_ff @(posedge alias_clk) begin
        if (!cfg_rst_n) begin
            shift_a_q    <= RESET_SHIFT_A;
            shift_b_q    <= RESET_SHIFT_B;
            gain_shift_q <= RESET_GAIN_SHIFT;
            dir_shift_q  <= RESET_DIR_SHIFT;
        end else begin
            shift_a_q    <= alias_merged[3:0];
            shift_b_q    <= alias_merged[7:4];
            gain_shift_q <= alias_merged[11:8];
            dir_shift_q  <= alias_merged[15:12];
        end
    end

    always_ff @(posedge alias_threshold_clk) begin
        if (!cfg_rst_n) begin
            alias_threshold_q <= RESET_ALIAS_THRESHOLD;
        end else begin
            alias_threshold_q <= alias_threshold_merged[14:0];
        end
    end

    always_ff @(posedge knee_clk) begin
        if (!cfg_rst_n) begin
            knee_q       <= RESET_KNEE;
            knee_shift_q <= RESET_KNEE_SHIFT;
        end else begin
            knee_q       <= knee_merged[11:0];
            knee_shift_q <= knee_merged[19:16];
        end
    end

    always_ff @(posedge motion_clk) begin
        if (!cfg_rst_n) begin
            motion_q <= RESET_MOTION;
        end else begin
            motion_q <= motion_merged[16:0];
        end
    end

    always_ff @(posedge phase_levels0_clk) begin
        if (!cfg_rst_n) begin
            black_p0_q     <= RESET_PHASE_BLACK;
            black_p1_q     <= RESET_PHASE_BLACK;
            phase_enable_q <= 1'b0;
        end else begin
            black_p0_q     <= phase_levels0_merged[11:0];
            black_p1_q     <= phase_levels0_merged[27:16];
            phase_enable_q <= phase_levels0_merged[31];
        end
    end

    always_ff @(posedge phase_levels1_clk) begin
        if (!cfg_rst_n) begin
            black_p2_q <= RESET_PHASE_BLACK;
            black_p3_q <= RESET_PHASE_BLACK;
        end else begin
            black_p2_q <= phase_levels1_merged[11:0];
            black_p3_q <= phase_levels1_merged[27:16];
        end
    end

    // coefficient words: m = 0 and 1 hold four coefficients, m = 2 only c8
    for (genvar k = 0; k < FILTERS; k++) begin : g_filter
        for (genvar m = 0; m < 3; m++) begin : g_word
            localparam int WIDTH = (m == 2) ? 8 : 32;
            localparam int BASE  = (9 * k + 4 * m) * 8;

            logic             word_clk;
            logic [WIDTH-1:0] word_q;
            logic [31:0]      word_merged;

            hdr_clock_gate u_gate (
                .clk      (cfg_clk),
                .enable   ((write_accept && write_word == WORD_COEFF + 6'(4 * k + m)) || !cfg_rst_n),
                .scan_en  (scan_en),
                .gated_clk(word_clk)
            );

            assign word_merged = apply_strobe(32'(word_q), write_data, write_strobe);

            always_ff @(posedge word_clk) begin
                if (!cfg_rst_n) begin
                    word_q <= RESET_COEFF[BASE +: WIDTH];
                end else begin
                    word_q <= word_merged[WIDTH-1:0];
                end
            end

            assign coeff_q[BASE +: WIDTH] = word_q;
        end
    end

    // AXI4-Lite read channel
    logic        arready_q;
    logic        rvalid_q;
    logic [31:0] rdata_q;
    logic [1:0]  rresp_q;
    logic        ar_fire;
    logic        rvalid_next;
    logic [5:0]  read_word;
    logic [31:0] read_image;
    logic        read_hit;

    assign s_axil_arready = arready_q & cfg_rst_n;
    assign s_axil_rvalid  = rvalid_q & cfg_rst_n;
    assign s_axil_rdata   = s_axil_rvalid ? rdata_q : 32'd0;
    assign s_axil_rresp   = s_axil_rvalid ? rresp_q : 2'd0;

    assign ar_fire     = s_axil_arvalid & s_axil_arready;
    assign rvalid_next = ar_fire | (s_axil_rvalid & ~s_axil_rready);
    assign read_word   = s_axil_araddr[7:2];

    always_comb begin
        read_image = 32'd0;
        read_hit   = 1'b1;
        case (read_word)
            WORD_CONTROL:         read_image = {30'd0, lock_q, update_q};
            WORD_STATUS:          read_image = status_image;
            WORD_FRAME_SIZE:      read_image = frame_size_image;
            WORD_LEVELS:          read_image = levels_image;
            WORD_RATIO:           read_image = ratio_image;
            WORD_ALIAS:           read_image = alias_image;
            WORD_ALIAS_THRESHOLD: read_image = alias_threshold_image;
            WORD_KNEE:            read_image = knee_image;
            WORD_MOTION:          read_image = motion_image;
            WORD_INFO:            read_image = info_image;
            WORD_PHASE_LEVELS0:   read_image = phase_levels0_image;
            WORD_PHASE_LEVELS1:   read_image = phase_levels1_image;
            default: begin
                read_hit = 1'b0;
                for (int k = 0; k < FILTERS; k++) begin
                    if (read_word == WORD_COEFF + 6'(4 * k)) begin
                        read_image = coeff_q[72 * k +: 32];
                        read_hit   = 1'b1;
                    end
                    if (read_word == WORD_COEFF + 6'(4 * k + 1)) begin
                        read_image = coeff_q[72 * k + 32 +: 32];
                        read_hit   = 1'b1;
                    end
                    if (read_word == WORD_COEFF + 6'(4 * k + 2)) begin
                        read_image = {24'd0, coeff_q[72 * k + 64 +: 8]};
                        read_hit   = 1'b1;
                    end
                end
            end
        endcase
    end

    always_ff @(posedge cfg_clk) begin
        if (!cfg_rst_n) begin
            arready_q <= 1'b0;
            rvalid_q  <= 1'b0;
            rdata_q   <= 32'd0;
            rresp_q   <= 2'd0;
        end else begin
            arready_q <= ~rvalid_next;
            rvalid_q  <= rvalid_next;
            if (ar_fire) begin
                rdata_q <= read_image;
                rresp_q <= read_hit ? 2'd0 : 2'd2;
            end else if (!rvalid_next) begin
                rdata_q <= 32'd0;
                rresp_q <= 2'd0;
            end
        end
    end

    // The acknowledge rises with the shadow load and falls once UPDATE is
    // seen low, so UPDATE cannot be set again while it is still high.
    always_ff @(posedge pix_clk) begin
        if (!pix_rst_n) begin
            shadow_ack_q <= 1'b0;
        end else begin
            shadow_ack_q <= shadow_load | (shadow_ack_q & update_q);
        end
    end

    assign update_pending  = update_q;
    assign shadow_ack_busy = shadow_ack_q;

    // The clear request is seen on two pix_clk edges. We apply it on the
    // first one only, and spare the bits set on the edge of the write itself,
    // which no read could have shown yet. Any event from the write's edge on
    // therefore survives the clear.
    logic [6:0] status_clear_seen_q;
    logic [6:0] status_set_q;
    logic [6:0] status_clear;
    logic [6:0] status_events;

    assign status_clear  = status_clear_q & ~status_clear_seen_q & ~status_set_q;
    assign status_events = {event_noconfig, event_refused, event_replay_sof, event_early_sof,
                            event_extra, event_length, event_order};

    always_ff @(posedge pix_clk) begin
        if (!pix_rst_n) begin
            status_clear_seen_q <= 7'd0;
            status_set_q        <= 7'd0;
            status_q            <= 7'd0;
        end else begin
            status_clear_seen_q <= status_clear_q;
            status_set_q        <= status_events;
            status_q            <= (status_q & ~status_clear) | status_events;
        end
    end

    // shadows
    logic shadow_clk;

    hdr_clock_gate u_shadow_gate (
        .clk      (pix_clk),
        .enable   (shadow_load | ~pix_rst_n),
        .scan_en  (scan_en),
        .gated_clk(shadow_clk)
    );

    always_ff @(posedge shadow_clk) begin
        if (!pix_rst_n) begin
            width4           <= RESET_WIDTH4;
            height           <= RESET_HEIGHT;
            black            <= RESET_BLACK;
            clip             <= RESET_CLIP;
            ratio            <= RESET_RATIO;
            shift_a          <= RESET_SHIFT_A;
            shift_b          <= RESET_SHIFT_B;
            gain_shift       <= RESET_GAIN_SHIFT;
            dir_shift        <= RESET_DIR_SHIFT;
            alias_threshold  <= RESET_ALIAS_THRESHOLD;
            knee             <= RESET_KNEE;
            knee_shift       <= RESET_KNEE_SHIFT;
            motion_threshold <= RESET_MOTION;
            coeff            <= RESET_COEFF;
            phase_black      <= {4{RESET_PHASE_BLACK}};
            phase_enable     <= 1'b0;
        end else begin
            width4           <= width4_q;
            height           <= height_q;
            black            <= black_q;
            clip             <= clip_q;
            ratio            <= ratio_q;
            shift_a          <= shift_a_q;
            shift_b          <= shift_b_q;
            gain_shift       <= gain_shift_q;
            dir_shift        <= dir_shift_q;
            alias_threshold  <= alias_threshold_q;
            knee             <= knee_q;
            knee_shift       <= knee_shift_q;
            motion_threshold <= motion_q;
            coeff            <= coeff_q;
            phase_black      <= {black_p3_q, black_p2_q, black_p1_q, black_p0_q};
            phase_enable     <= phase_enable_q;
        end
    end

endmodule
