// Dual-exposure HDR merge and frequency-domain demosaic front end
module pennon_hdr #(
    parameter int FILTERS = 2
) (
    input  logic        pix_clk,
    input  logic        cfg_clk,
    input  logic        pix_rst_n,
    input  logic        cfg_rst_n,
    input  logic [15:0] s_axis_tdata,
    input  logic [1:0]  s_axis_tuser,
    input  logic        s_axis_tlast,
    input  logic        s_axis_tvalid,
    output logic        s_axis_tready,
    output logic [47:0] m_axis_tdata,
    output logic        m_axis_tuser,
    output logic        m_axis_tlast,
    output logic        m_axis_tvalid,
    input  logic        m_axis_tready,
    input  logic [7:0]  s_axil_awaddr,
    input  logic        s_axil_awvalid,
    output logic        s_axil_awready,
    input  logic [31:0] s_axil_wdata,
    input  logic [3:0]  s_axil_wstrb,
    input  logic        s_axil_wvalid,
    output logic        s_axil_wready,
    output logic [1:0]  s_axil_bresp,
    output logic        s_axil_bvalid,
    input  logic        s_axil_bready,
    input  logic [7:0]  s_axil_araddr,
    input  logic        s_axil_arvalid,
    output logic        s_axil_arready,
    output logic [31:0] s_axil_rdata,
    output logic [1:0]  s_axil_rresp,
    output logic        s_axil_rvalid,
    input  logic        s_axil_rready,
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    // resets
    logic pix_reset_n;
    logic cfg_reset_n;

    hdr_reset_sync u_pix_reset (
        .clk      (pix_clk),
        .rst_n_raw(pix_rst_n),
        .test_mode(test_mode),
        .rst_n    (pix_reset_n)
    );

    hdr_reset_sync u_cfg_reset (
        .clk      (cfg_clk),
        .rst_n_raw(cfg_rst_n),
        .test_mode(test_mode),
        .rst_n    (cfg_reset_n)
    );

    // shadows
    logic [8:0]            width4;
    logic [10:0]           height;
    logic [11:0]           black;
    logic [11:0]           clip;
    logic [47:0]           phase_black;
    logic                  phase_enable;
    logic [10:0]           ratio;
    logic [3:0]            shift_a;
    logic [3:0]            shift_b;
    logic [3:0]            gain_shift;
    logic [3:0]            dir_shift;
    logic [14:0]           alias_threshold;
    logic [11:0]           knee;
    logic [3:0]            knee_shift;
    logic [16:0]           motion_threshold;
    logic [FILTERS*72-1:0] coeff;
    logic                  update_pending;
    logic                  shadow_ack_busy;

    // frame control and events
    logic shadow_load;
    logic configured;
    logic frame_open;
    logic event_order;
    logic event_length;
    logic event_extra;
    logic event_early_sof;
    logic event_replay_sof;
    logic event_noconfig;
    logic event_refused;

    // tick bus
    logic        tick_valid;
    logic        tick_flush;
    logic        tick_replay;
    logic [11:0] tick_sample;
    logic [10:0] tick_column;
    logic [10:0] tick_row;
    logic        tick_short;
    logic        tick_frame_start;

    hdr_ingress u_ingress (
        .clk             (pix_clk),
        .rst_n           (pix_reset_n),
        .scan_en         (scan_en),
        .s_axis_tdata    (s_axis_tdata),
        .s_axis_tuser    (s_axis_tuser),
        .s_axis_tlast    (s_axis_tlast),
        .s_axis_tvalid   (s_axis_tvalid),
        .s_axis_tready   (s_axis_tready),
        .width4          (width4),
        .height          (height),
        .black           (black),
        .clip            (clip),
        .phase_black     (phase_black),
        .phase_enable    (phase_enable),
        .update_pending  (update_pending),
        .shadow_ack_busy (shadow_ack_busy),
        .shadow_load     (shadow_load),
        .configured      (configured),
        .frame_open      (frame_open),
        .event_order     (event_order),
        .event_length    (event_length),
        .event_extra     (event_extra),
        .event_early_sof (event_early_sof),
        .event_replay_sof(event_replay_sof),
        .event_noconfig  (event_noconfig),
        .tick_valid      (tick_valid),
        .tick_flush      (tick_flush),
        .tick_replay     (tick_replay),
        .tick_sample     (tick_sample),
        .tick_column     (tick_column),
        .tick_row        (tick_row),
        .tick_short      (tick_short),
        .tick_frame_start(tick_frame_start)
    );

    // window bus
    logic         win_valid;
    logic [299:0] win;
    logic [7:0]   win_tag;

    hdr_linebuf u_linebuf (
        .clk             (pix_clk),
        .rst_n           (pix_reset_n),
        .scan_en         (scan_en),
        .tick_valid      (tick_valid),
        .tick_flush      (tick_flush),
        .tick_replay     (tick_replay),
        .tick_sample     (tick_sample),
        .tick_column     (tick_column),
        .tick_row        (tick_row),
        .tick_short      (tick_short),
        .tick_frame_start(tick_frame_start),
        .width4          (width4),
        .height          (height),
        .win_valid       (win_valid),
        .win             (win),
        .win_tag         (win_tag)
    );

    // separation
    logic                  bank_valid;
    logic [7:0]            bank_tag;
    logic [11:0]           bank_centre;
    logic [FILTERS*12-1:0] bank_luma;
    logic                  alias_valid;
    logic [FILTERS*7-1:0]  alias_weight;

    hdr_filter_bank #(
        .FILTERS(FILTERS)
    ) u_filter_bank (
        .clk        (pix_clk),
        .rst_n      (pix_reset_n),
        .scan_en    (scan_en),
        .win_valid  (win_valid),
        .win        (win),
        .win_tag    (win_tag),
        .coeff      (coeff),
        .bank_valid (bank_valid),
        .bank_tag   (bank_tag),
        .bank_centre(bank_centre),
        .bank_luma  (bank_luma)
    );

    hdr_alias #(
        .FILTERS(FILTERS)
    ) u_alias (
        .clk            (pix_clk),
        .rst_n          (pix_reset_n),
        .scan_en        (scan_en),
        .win_valid      (win_valid),
        .win            (win),
        .win_tag        (win_tag),
        .shift_a        (shift_a),
        .shift_b        (shift_b),
        .gain_shift     (gain_shift),
        .dir_shift      (dir_shift),
        .alias_threshold(alias_threshold),
        .alias_valid    (alias_valid),
        .alias_weight   (alias_weight)
    );

    logic        blend_valid;
    logic [7:0]  blend_tag;
    logic [11:0] blend_luma;
    logic [11:0] blend_centre;

    hdr_luma_blend #(
        .FILTERS(FILTERS)
    ) u_luma_blend (
        .clk         (pix_clk),
        .rst_n       (pix_reset_n),
        .scan_en     (scan_en),
        .bank_valid  (bank_valid),
        .bank_tag    (bank_tag),
        .bank_centre (bank_centre),
        .bank_luma   (bank_luma),
        .alias_weight(alias_weight),
        .blend_valid (blend_valid),
        .blend_tag   (blend_tag),
        .blend_luma  (blend_luma),
        .blend_centre(blend_centre)
    );

    // pixel bus
    logic        pix_valid;
    logic [7:0]  pix_tag;
    logic [11:0] pix_luma;
    logic [13:0] pix_chroma1;
    logic [13:0] pix_chroma2;

    hdr_chroma u_chroma (
        .clk         (pix_clk),
        .rst_n       (pix_reset_n),
        .scan_en     (scan_en),
        .blend_valid (blend_valid),
        .blend_tag   (blend_tag),
        .blend_luma  (blend_luma),
        .blend_centre(blend_centre),
        .pix_valid   (pix_valid),
        .pix_tag     (pix_tag),
        .pix_luma    (pix_luma),
        .pix_chroma1 (pix_chroma1),
        .pix_chroma2 (pix_chroma2)
    );

    // merge bus
    logic        mrg_valid;
    logic [7:0]  mrg_tag;
    logic [11:0] mrg_short_luma;
    logic [13:0] mrg_short_chroma1;
    logic [13:0] mrg_short_chroma2;
    logic [11:0] mrg_long_luma;
    logic [13:0] mrg_long_chroma1;
    logic [13:0] mrg_long_chroma2;
    logic        mrg_long_clip;

    hdr_align u_align (
        .clk              (pix_clk),
        .rst_n            (pix_reset_n),
        .scan_en          (scan_en),
        .pix_valid        (pix_valid),
        .pix_tag          (pix_tag),
        .pix_luma         (pix_luma),
        .pix_chroma1      (pix_chroma1),
        .pix_chroma2      (pix_chroma2),
        .mrg_valid        (mrg_valid),
        .mrg_tag          (mrg_tag),
        .mrg_short_luma   (mrg_short_luma),
        .mrg_short_chroma1(mrg_short_chroma1),
        .mrg_short_chroma2(mrg_short_chroma2),
        .mrg_long_luma    (mrg_long_luma),
        .mrg_long_chroma1 (mrg_long_chroma1),
        .mrg_long_chroma2 (mrg_long_chroma2),
        .mrg_long_clip    (mrg_long_clip)
    );

    // output
    logic        out_valid;
    logic        out_first;
    logic        out_last;
    logic [47:0] out_data;

    hdr_merge u_merge (
        .clk              (pix_clk),
        .rst_n            (pix_reset_n),
        .scan_en          (scan_en),
        .mrg_valid        (mrg_valid),
        .mrg_tag          (mrg_tag),
        .mrg_short_luma   (mrg_short_luma),
        .mrg_short_chroma1(mrg_short_chroma1),
        .mrg_short_chroma2(mrg_short_chroma2),
        .mrg_long_luma    (mrg_long_luma),
        .mrg_long_chroma1 (mrg_long_chroma1),
        .mrg_long_chroma2 (mrg_long_chroma2),
        .mrg_long_clip    (mrg_long_clip),
        .ratio            (ratio),
        .knee             (knee),
        .knee_shift       (knee_shift),
        .motion_threshold (motion_threshold),
        .out_valid        (out_valid),
        .out_first        (out_first),
        .out_last         (out_last),
        .out_data         (out_data)
    );

    hdr_egress u_egress (
        .clk          (pix_clk),
        .rst_n        (pix_reset_n),
        .scan_en      (scan_en),
        .out_valid    (out_valid),
        .out_first    (out_first),
        .out_last     (out_last),
        .out_data     (out_data),
        .m_axis_tready(m_axis_tready),
        .m_axis_tdata (m_axis_tdata),
        .m_axis_tuser (m_axis_tuser),
        .m_axis_tlast (m_axis_tlast),
        .m_axis_tvalid(m_axis_tvalid),
        .event_refused(event_refused)
    );

    // registers
    hdr_csr #(
        .FILTERS(FILTERS)
    ) u_csr (
        .cfg_clk         (cfg_clk),
        .cfg_rst_n       (cfg_reset_n),
        .pix_clk         (pix_clk),
        .pix_rst_n       (pix_reset_n),
        .scan_en         (scan_en),
        .s_axil_awaddr   (s_axil_awaddr),
        .s_axil_awvalid  (s_axil_awvalid),
        .s_axil_awready  (s_axil_awready),
        .s_axil_wdata    (s_axil_wdata),
        .s_axil_wstrb    (s_axil_wstrb),
        .s_axil_wvalid   (s_axil_wvalid),
        .s_axil_wready   (s_axil_wready),
        .s_axil_bresp    (s_axil_bresp),
        .s_axil_bvalid   (s_axil_bvalid),
        .s_axil_bready   (s_axil_bready),
        .s_axil_araddr   (s_axil_araddr),
        .s_axil_arvalid  (s_axil_arvalid),
        .s_axil_arready  (s_axil_arready),
        .s_axil_rdata    (s_axil_rdata),
        .s_axil_rresp    (s_axil_rresp),
        .s_axil_rvalid   (s_axil_rvalid),
        .s_axil_rready   (s_axil_rready),
        .shadow_load     (shadow_load),
        .configured      (configured),
        .frame_open      (frame_open),
        .event_order     (event_order),
        .event_length    (event_length),
        .event_extra     (event_extra),
        .event_early_sof (event_early_sof),
        .event_replay_sof(event_replay_sof),
        .event_noconfig  (event_noconfig),
        .event_refused   (event_refused),
        .width4          (width4),
        .height          (height),
        .black           (black),
        .clip            (clip),
        .ratio           (ratio),
        .shift_a         (shift_a),
        .shift_b         (shift_b),
        .gain_shift      (gain_shift),
        .dir_shift       (dir_shift),
        .alias_threshold (alias_threshold),
        .knee            (knee),
        .knee_shift      (knee_shift),
        .motion_threshold(motion_threshold),
        .coeff           (coeff),
        .phase_black     (phase_black),
        .phase_enable    (phase_enable),
        .update_pending  (update_pending),
        .shadow_ack_busy (shadow_ack_busy)
    );

    // The flow stitches the scan chains, so the ports stay idle here.
    assign scan_out = 8'd0;

endmodule
