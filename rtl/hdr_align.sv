// Alignment buffer that pairs every short pixel with the long pixel of the same x.
// Long pixels are packed four to a word and written to the luma and chroma macros.
// A short pixel at x = 4k reads word k, and every short pixel waits three cycles
// in a delay line so that it meets its word in the capture registers, which gives
// a fixed latency of four cycles from the pixel bus to the merge bus.
module hdr_align (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        pix_valid,
    input  logic [7:0]  pix_tag,
    input  logic [11:0] pix_luma,
    input  logic [13:0] pix_chroma1,
    input  logic [13:0] pix_chroma2,
    output logic        mrg_valid,
    output logic [7:0]  mrg_tag,
    output logic [11:0] mrg_short_luma,
    output logic [13:0] mrg_short_chroma1,
    output logic [13:0] mrg_short_chroma2,
    output logic [11:0] mrg_long_luma,
    output logic [13:0] mrg_long_chroma1,
    output logic [13:0] mrg_long_chroma2,
    output logic        mrg_long_clip
);

    // Order of the macro accesses. Long pixel 4k+3 requests the write of word
    // k and short pixel 4k the read of word k. The request registers load on
    // the edge that takes the pixel and the macro acts on the next edge, the
    // same for reads and writes. The bus carries at most one pixel per cycle
    // in row order, so a read and a write never meet in one cycle and the
    // accesses keep the order of their pixels. The short row of sensor row y
    // follows its long row, so word k is written before it is read, whatever
    // the gap. At the minimum row gap the pixel bus idles for eight cycles,
    // and the last word of the long row is written nine cycles before the
    // first read of the short row. Likewise the read of word k for short row
    // y comes before long row y+1 overwrites it.

    logic        gated_clk;
    logic        request_write_q;
    logic        request_read_q;
    logic [2:0]  delay_valid_q;
    logic        out_valid_q;

    hdr_clock_gate u_gate (
        .clk      (clk),
        .enable   (pix_valid | request_write_q | request_read_q | (|delay_valid_q) | out_valid_q | ~rst_n),
        .scan_en  (scan_en),
        .gated_clk(gated_clk)
    );

    // column of the pixel on the bus
    logic [10:0] next_column_q;
    logic [10:0] column;
    logic        is_short;

    assign column   = pix_tag[1] ? 11'd0 : next_column_q;
    assign is_short = pix_tag[0];

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            next_column_q <= 11'd0;
        end else if (pix_valid) begin
            next_column_q <= column + 11'd1;
        end
    end

    // packing of the long row
    // Bits 13 and 12 of chroma2 are equal, so chroma2 is stored as 13 bits up
    // to the macro word and the merge bus, which extend it again.
    logic [35:0] pack_luma_q;
    logic [26:0] pack_chroma_q;
    logic [2:0]  pack_clip_q;

    always_ff @(posedge gated_clk) begin
        if (pix_valid && !is_short) begin
            case (column[1:0])
                2'd0: begin
                    pack_luma_q[11:0] <= pix_luma;
                    pack_clip_q[0]    <= pix_tag[7];
                end
                2'd1: begin
                    pack_luma_q[23:12] <= pix_luma;
                    pack_clip_q[1]     <= pix_tag[7];
                    pack_chroma_q      <= {pix_chroma2[12:0], pix_chroma1};
                end
                2'd2: begin
                    pack_luma_q[35:24] <= pix_luma;
                    pack_clip_q[2]     <= pix_tag[7];
                end
                default: begin
                end
            endcase
        end
    end

    // macro requests
    logic [8:0]  request_address_q;
    logic [63:0] request_luma_q;
    logic [57:0] request_chroma_q;
    logic [63:0] request_chroma_word;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            request_write_q <= 1'b0;
            request_read_q  <= 1'b0;
        end else begin
            request_write_q <= pix_valid & ~is_short & (column[1:0] == 2'd3);
            request_read_q  <= pix_valid & is_short & (column[1:0] == 2'd0);
        end
    end

    always_ff @(posedge gated_clk) begin
        if (pix_valid) begin
            request_address_q <= column[10:2];
        end
        if (pix_valid && !is_short && column[1:0] == 2'd3) begin
            request_luma_q   <= {4'd0, pix_luma, 4'd0, pack_luma_q[35:24],
                                 4'd0, pack_luma_q[23:12], 4'd0, pack_luma_q[11:0]};
            request_chroma_q <= {pix_tag[7], pack_clip_q,
                                 pix_chroma2[12:0], pix_chroma1, pack_chroma_q};
        end
    end

    assign request_chroma_word = {4'd0, request_chroma_q[57:54],
                                  request_chroma_q[53], request_chroma_q[53:27],
                                  request_chroma_q[26], request_chroma_q[26:0]};

    logic [63:0] luma_read_data;
    logic [63:0] chroma_read_data;

    hdr_sram_512x64 u_luma (
        .clk         (clk),
        .write_enable(request_write_q),
        .read_enable (request_read_q),
        .address     (request_address_q),
        .write_data  (request_luma_q),
        .read_data   (luma_read_data)
    );

    hdr_sram_512x64 u_chroma (
        .clk         (clk),
        .write_enable(request_write_q),
        .read_enable (request_read_q),
        .address     (request_address_q),
        .write_data  (request_chroma_word),
        .read_data   (chroma_read_data)
    );

    // Capture every cycle with no logic in front. The macro output holds
    // until the next read, whose word arrives at the earliest one cycle after
    // the last pixel of the present word has been unpacked.
    logic [63:0] capture_luma_q;
    logic [63:0] capture_chroma_q;

    always_ff @(posedge gated_clk) begin
        capture_luma_q   <= luma_read_data;
        capture_chroma_q <= chroma_read_data;
    end

    // delay line of the short pixels
    // The slot stages are packed, so that synthesis keeps their names.
    logic [7:0]      delay_tag_q [3];
    logic [2:0][1:0] delay_slot_q;
    logic [11:0]     delay_luma_q [3];
    logic [13:0]     delay_chroma1_q [3];
    logic [12:0]     delay_chroma2_q [3];

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            delay_valid_q <= 3'd0;
        end else begin
            delay_valid_q <= {delay_valid_q[1:0], pix_valid & is_short};
        end
    end

    always_ff @(posedge gated_clk) begin
        delay_tag_q[0]     <= pix_tag;
        delay_slot_q[0]    <= column[1:0];
        delay_luma_q[0]    <= pix_luma;
        delay_chroma1_q[0] <= pix_chroma1;
        delay_chroma2_q[0] <= pix_chroma2[12:0];
        for (int stage = 1; stage < 3; stage++) begin
            delay_tag_q[stage]     <= delay_tag_q[stage-1];
            delay_slot_q[stage]    <= delay_slot_q[stage-1];
            delay_luma_q[stage]    <= delay_luma_q[stage-1];
            delay_chroma1_q[stage] <= delay_chroma1_q[stage-1];
            delay_chroma2_q[stage] <= delay_chroma2_q[stage-1];
        end
    end

    // unpack and merge bus register
    logic [1:0]  slot;
    logic [27:0] long_pair;
    logic [3:0]  long_clips;

    assign slot       = delay_slot_q[2];
    assign long_pair  = slot[1] ? capture_chroma_q[55:28] : capture_chroma_q[27:0];
    assign long_clips = capture_chroma_q[59:56];

    logic [7:0]  out_tag_q;
    logic [11:0] out_short_luma_q;
    logic [13:0] out_short_chroma1_q;
    logic [12:0] out_short_chroma2_q;
    logic [11:0] out_long_luma_q;
    logic [13:0] out_long_chroma1_q;
    logic [13:0] out_long_chroma2_q;
    logic        out_long_clip_q;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid_q <= 1'b0;
        end else begin
            out_valid_q <= delay_valid_q[2];
        end
    end

    always_ff @(posedge gated_clk) begin
        out_tag_q           <= delay_tag_q[2];
        out_short_luma_q    <= delay_luma_q[2];
        out_short_chroma1_q <= delay_chroma1_q[2];
        out_short_chroma2_q <= delay_chroma2_q[2];
        out_long_luma_q     <= capture_luma_q[16*slot +: 12];
        out_long_chroma1_q  <= long_pair[13:0];
        out_long_chroma2_q  <= long_pair[27:14];
        out_long_clip_q     <= long_clips[slot];
    end

    assign mrg_valid         = out_valid_q;
    assign mrg_tag           = out_tag_q;
    assign mrg_short_luma    = out_short_luma_q;
    assign mrg_short_chroma1 = out_short_chroma1_q;
    assign mrg_short_chroma2 = {out_short_chroma2_q[12], out_short_chroma2_q};
    assign mrg_long_luma     = out_long_luma_q;
    assign mrg_long_chroma1  = out_long_chroma1_q;
    assign mrg_long_chroma2  = out_long_chroma2_q;
    assign mrg_long_clip     = out_long_clip_q;

endmodule
