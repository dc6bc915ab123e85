// Reset release synchroniser, bypassed in scan mode

module dse_reset_sync (
    input  wire clk,
    input  wire rst_n,
    input  wire scan_mode,
    output wire rst_sync_n
);

    reg first_stage;
    reg second_stage;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_stage <= 1'b0;
            second_stage <= 1'b0;
        end else begin
            first_stage <= 1'b1;
            second_stage <= first_stage;
        end
    end

    // scan mode hands rst_n straight to the flops so the tester controls reset
    sky130_fd_sc_hd__mux2_2 u_bypass (
        .A0(second_stage),
        .A1(rst_n),
        .S(scan_mode),
        .X(rst_sync_n)
    );

endmodule
