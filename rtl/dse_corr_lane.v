// Correlator lane: pre sample times the conjugate of the warped post sample, summed over a pass. The four
// partial products are registered ahead of the accumulators, so the multiplier and the accumulator adder
// each get a cycle of their own.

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

    // stage strobes
    reg multiply;
    reg multiply_first;
    reg accumulate;
    reg first;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            multiply <= 1'b0;
            multiply_first <= 1'b0;
            accumulate <= 1'b0;
            first <= 1'b0;
        end else begin
            multiply <= accumulate_next;
            multiply_first <= first_next;
            accumulate <= multiply;
            first <= multiply_first;
        end
    end

    wire product_clk;
    wire lane_clk;

    dse_clock_gate u_product_gate (
        .clk(clk),
        .enable(multiply),
        .test_enable(scan_en),
        .gated_clk(product_clk)
    );

    dse_clock_gate u_lane_gate (
        .clk(clk),
        .enable(accumulate),
        .test_enable(scan_en),
        .gated_clk(lane_clk)
    );

    // partial products
    wire signed [11:0] pre_i;
    wire signed [11:0] pre_q;
    wire signed [11:0] warp_i;
    wire signed [11:0] warp_q;
    reg  signed [23:0] product_ii;
    reg  signed [23:0] product_qq;
    reg  signed [23:0] product_qi;
    reg  signed [23:0] product_iq;

    assign pre_i = pre_sample[23:12];
    assign pre_q = pre_sample[11:0];
    assign warp_i = warp_sample[23:12];
    assign warp_q = warp_sample[11:0];

    always @(posedge product_clk) begin
        product_ii <= pre_i * warp_i;
        product_qq <= pre_q * warp_q;
        product_qi <= pre_q * warp_i;
        product_iq <= pre_i * warp_q;
    end

    // accumulation
    wire signed [31:0] base_x;
    wire signed [31:0] base_y;
    wire signed [31:0] term_ii;
    wire signed [31:0] term_qq;
    wire signed [31:0] term_qi;
    wire signed [31:0] term_iq;

    assign base_x = first ? 32'sd0 : sum_x;
    assign base_y = first ? 32'sd0 : sum_y;
    assign term_ii = {{8{product_ii[23]}}, product_ii};
    assign term_qq = {{8{product_qq[23]}}, product_qq};
    assign term_qi = {{8{product_qi[23]}}, product_qi};
    assign term_iq = {{8{product_iq[23]}}, product_iq};

    always @(posedge lane_clk) begin
        sum_x <= base_x + term_ii + term_qq;
        sum_y <= base_y + term_qi - term_iq;
    end

endmodule
