// Correlator lane: accumulates pre times the conjugate of the warped post sample

module dse_corr_lane (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               scan_en,
    input  wire               accumulate_next,
    input  wire               first_next,
    input  wire [23:0]        pre_sample,
    input  wire [23:0]        warp_sample,
    output reg  signed [31:0] sum_x,
    output reg  signed [31:0] sum_y
);

    reg accumulate;
    reg first;
    wire lane_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            accumulate <= 1'b0;
            first <= 1'b0;
        end else begin
            accumulate <= accumulate_next;
            first <= first_next;
        end
    end

    dse_clock_gate u_lane_gate (
        .clk(clk),
        .enable(accumulate),
        .test_enable(scan_en),
        .gated_clk(lane_clk)
    );

    // complex multiply and accumulate
    wire signed [11:0] pre_i;
    wire signed [11:0] pre_q;
    wire signed [11:0] warp_i;
    wire signed [11:0] warp_q;
    wire signed [31:0] base_x;
    wire signed [31:0] base_y;

    assign pre_i = pre_sample[23:12];
    assign pre_q = pre_sample[11:0];
    assign warp_i = warp_sample[23:12];
    assign warp_q = warp_sample[11:0];
    assign base_x = first ? 32'sd0 : sum_x;
    assign base_y = first ? 32'sd0 : sum_y;

    always @(posedge lane_clk) begin
        sum_x <= base_x + pre_i * warp_i + pre_q * warp_q;
        sum_y <= base_y + pre_q * warp_i - pre_i * warp_q;
    end

endmodule
