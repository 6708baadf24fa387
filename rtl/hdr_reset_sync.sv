// Reset synchronizer, assertion and release both on the clock edge
module hdr_reset_sync (
    input  logic clk,
    input  logic rst_n_raw,
    input  logic test_mode,
    output logic rst_n
);

    logic stage1_q;
    logic stage2_q;

    // No asynchronous clear here, so a late reset edge can never catch a
    // crossing or port register inside its setup window.
    always_ff @(posedge clk) begin
        stage1_q <= rst_n_raw;
        stage2_q <= stage1_q;
    end

    // scan mode hands the raw reset to the tester
    assign rst_n = test_mode ? rst_n_raw : stage2_q;

endmodule
