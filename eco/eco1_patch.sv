// Release 1.1 as a patch on 1.0's netlist: the phase level registers and their shadows, the
// phase multiplexer in front of the black level subtractor, and overrides on the read data,
// read response and write response registers for the new addresses.
// A port named after a 1.0 register is that register's output; d_in.NAME is the net on the
// register's D pin today and d_out.NAME takes its place; loads.NAME takes over every load of
// the register's output; gclk.NAME is the gated clock of a 1.0 clock gate.
module eco1_patch (
    input  logic        cfg_clk,
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic        cfg_rst_n,
    input  logic        pix_rst_n,
    input  logic [7:0]  s_axil_awaddr,
    input  logic        s_axil_awvalid,
    input  logic [31:0] s_axil_wdata,
    input  logic [3:0]  s_axil_wstrb,
    input  logic        s_axil_wvalid,
    input  logic [7:0]  s_axil_araddr,
    input  logic        s_axil_arvalid,

    input  logic        \u_cfg_reset.stage2_q ,
    input  logic        \u_pix_reset.stage2_q ,
    input  logic        \u_csr.aw_held_q ,
    input  logic [7:0]  \u_csr.aw_address_q ,
    input  logic        \u_csr.awready_q ,
    input  logic        \u_csr.w_held_q ,
    input  logic [31:0] \u_csr.w_data_q ,
    input  logic [3:0]  \u_csr.w_strobe_q ,
    input  logic        \u_csr.wready_q ,
    input  logic        \u_csr.arready_q ,
    input  logic        \u_csr.update_pending ,
    input  logic [11:0] \u_csr.black ,
    input  logic [10:0] \u_ingress.delay_row_q ,
    input  logic [10:0] \u_ingress.delay_column_q ,
    input  logic        \gclk.u_csr.u_shadow_gate.u_cell ,

    input  logic [31:0] \d_in.u_csr.rdata_q ,
    output logic [31:0] \d_out.u_csr.rdata_q ,
    input  logic [1:0]  \d_in.u_csr.rresp_q ,
    output logic [1:0]  \d_out.u_csr.rresp_q ,
    input  logic [1:0]  \d_in.u_csr.bresp_q ,
    output logic [1:0]  \d_out.u_csr.bresp_q ,
    output logic [11:0] \loads.u_csr.black
);

    localparam logic [5:0]  WORD_INFO          = 6'd9;
    localparam logic [5:0]  WORD_PHASE_LEVELS0 = 6'd13;
    localparam logic [5:0]  WORD_PHASE_LEVELS1 = 6'd14;
    localparam logic [11:0] RESET_PHASE_BLACK  = 12'd64;

    function automatic logic [31:0] apply_strobe(input logic [31:0] old_value,
                                                 input logic [31:0] new_value,
                                                 input logic [3:0]  strobe);
        apply_strobe = {strobe[3] ? new_value[31:24] : old_value[31:24],
                        strobe[2] ? new_value[23:16] : old_value[23:16],
                        strobe[1] ? new_value[15:8] : old_value[15:8],
                        strobe[0] ? new_value[7:0] : old_value[7:0]};
    endfunction

    // resets as the 1.0 logic sees them
    logic cfg_reset_n;
    logic pix_reset_n;

    assign cfg_reset_n = test_mode ? cfg_rst_n : \u_cfg_reset.stage2_q ;
    assign pix_reset_n = test_mode ? pix_rst_n : \u_pix_reset.stage2_q ;

    // write and read channels
    logic        aw_fire;
    logic        w_fire;
    logic        write_fire;
    logic        ar_fire;
    logic [5:0]  write_word;
    logic [5:0]  read_word;
    logic [31:0] write_data;
    logic [3:0]  write_strobe;

    assign aw_fire      = s_axil_awvalid & \u_csr.awready_q & cfg_reset_n;
    assign w_fire       = s_axil_wvalid & \u_csr.wready_q & cfg_reset_n;
    assign write_fire   = (\u_csr.aw_held_q | aw_fire) & (\u_csr.w_held_q | w_fire);
    assign ar_fire      = s_axil_arvalid & \u_csr.arready_q & cfg_reset_n;
    assign write_word   = \u_csr.aw_held_q ? \u_csr.aw_address_q [7:2] : s_axil_awaddr[7:2];
    assign read_word    = s_axil_araddr[7:2];
    assign write_data   = \u_csr.w_held_q ? \u_csr.w_data_q : s_axil_wdata;
    assign write_strobe = \u_csr.w_held_q ? \u_csr.w_strobe_q : s_axil_wstrb;

    // phase level registers, each word behind its own clock gate
    logic [11:0] \u_csr.black_p0_q ;
    logic [11:0] \u_csr.black_p1_q ;
    logic [11:0] \u_csr.black_p2_q ;
    logic [11:0] \u_csr.black_p3_q ;
    logic        \u_csr.phase_enable_q ;
    logic [31:0] levels0_image;
    logic [31:0] levels1_image;
    logic [31:0] levels0_merged;
    logic [31:0] levels1_merged;
    logic        write_levels0;
    logic        write_levels1;
    logic        levels0_clk;
    logic        levels1_clk;

    assign levels0_image  = {\u_csr.phase_enable_q , 3'd0, \u_csr.black_p1_q , 4'd0, \u_csr.black_p0_q };
    assign levels1_image  = {4'd0, \u_csr.black_p3_q , 4'd0, \u_csr.black_p2_q };
    assign levels0_merged = apply_strobe(levels0_image, write_data, write_strobe);
    assign levels1_merged = apply_strobe(levels1_image, write_data, write_strobe);
    assign write_levels0  = write_fire & ~\u_csr.update_pending & write_word == WORD_PHASE_LEVELS0;
    assign write_levels1  = write_fire & ~\u_csr.update_pending & write_word == WORD_PHASE_LEVELS1;

    sg13g2_slgcp_1 \u_csr.u_phase_levels0_gate.u_cell (
        .CLK (cfg_clk),
        .GATE(write_levels0 | ~cfg_reset_n),
        .SCE (scan_en),
        .GCLK(levels0_clk)
    );

    sg13g2_slgcp_1 \u_csr.u_phase_levels1_gate.u_cell (
        .CLK (cfg_clk),
        .GATE(write_levels1 | ~cfg_reset_n),
        .SCE (scan_en),
        .GCLK(levels1_clk)
    );

    always_ff @(posedge levels0_clk) begin
        if (!cfg_reset_n) begin
            \u_csr.black_p0_q     <= RESET_PHASE_BLACK;
            \u_csr.black_p1_q     <= RESET_PHASE_BLACK;
            \u_csr.phase_enable_q <= 1'b0;
        end else begin
            \u_csr.black_p0_q     <= levels0_merged[11:0];
            \u_csr.black_p1_q     <= levels0_merged[27:16];
            \u_csr.phase_enable_q <= levels0_merged[31];
        end
    end

    always_ff @(posedge levels1_clk) begin
        if (!cfg_reset_n) begin
            \u_csr.black_p2_q <= RESET_PHASE_BLACK;
            \u_csr.black_p3_q <= RESET_PHASE_BLACK;
        end else begin
            \u_csr.black_p2_q <= levels1_merged[11:0];
            \u_csr.black_p3_q <= levels1_merged[27:16];
        end
    end

    // shadows, loaded with 1.0's on the same gated clock
    logic [47:0] \u_csr.phase_black ;
    logic        \u_csr.phase_enable ;

    always_ff @(posedge \gclk.u_csr.u_shadow_gate.u_cell ) begin
        if (!pix_reset_n) begin
            \u_csr.phase_black  <= {4{RESET_PHASE_BLACK}};
            \u_csr.phase_enable <= 1'b0;
        end else begin
            \u_csr.phase_black  <= {\u_csr.black_p3_q , \u_csr.black_p2_q , \u_csr.black_p1_q , \u_csr.black_p0_q };
            \u_csr.phase_enable <= \u_csr.phase_enable_q ;
        end
    end

    // black level of the sample's phase, in front of the 1.0 subtractor
    logic [1:0] bayer_phase;

    assign bayer_phase = {\u_ingress.delay_row_q [0], \u_ingress.delay_column_q [0]};
    assign \loads.u_csr.black = \u_csr.phase_enable ? \u_csr.phase_black [12 * bayer_phase +: 12] : \u_csr.black ;

    // Reads of the new words replace the 1.0 read data, which answers them with zero and
    // SLVERR. INFO differs from 1.0 only in bit 8, the low bit of REVISION.
    logic read_levels0;
    logic read_levels1;
    logic read_info;

    assign read_levels0 = ar_fire & read_word == WORD_PHASE_LEVELS0;
    assign read_levels1 = ar_fire & read_word == WORD_PHASE_LEVELS1;
    assign read_info    = ar_fire & read_word == WORD_INFO;

    for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_rdata
        if (bit_index < 12 || (bit_index >= 16 && bit_index < 28) || bit_index == 31) begin : g_used
            assign \d_out.u_csr.rdata_q [bit_index] = read_levels0 ? levels0_image[bit_index]
                                                    : read_levels1 ? levels1_image[bit_index]
                                                    : (bit_index == 8 && read_info) | \d_in.u_csr.rdata_q [bit_index];
        end else begin : g_kept
            assign \d_out.u_csr.rdata_q [bit_index] = \d_in.u_csr.rdata_q [bit_index];
        end
    end

    assign \d_out.u_csr.rresp_q [0] = \d_in.u_csr.rresp_q [0];
    assign \d_out.u_csr.rresp_q [1] = ~(read_levels0 | read_levels1) & \d_in.u_csr.rresp_q [1];

    // writes to the new words are refused only while UPDATE is set
    logic write_new;

    assign write_new = cfg_reset_n & write_fire
                     & (write_word == WORD_PHASE_LEVELS0 | write_word == WORD_PHASE_LEVELS1);
    assign \d_out.u_csr.bresp_q [0] = \d_in.u_csr.bresp_q [0];
    assign \d_out.u_csr.bresp_q [1] = write_new ? \u_csr.update_pending : \d_in.u_csr.bresp_q [1];

endmodule
