// Seed register along the scan line and the count of kernels since the line start

module dse_tracker (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        kernel_start,
    input  wire        line_start,
    input  wire        seed_load,
    input  wire [15:0] seed_value,
    output wire [11:0] seed_limited,
    output wire        seed_clipped,
    output reg  [2:0]  line_index
);

    reg  [15:0] seed;
    wire        tracker_clk;
    wire        seed_high;
    wire        seed_low;

    dse_clock_gate u_tracker_gate (
        .clk(clk),
        .enable(kernel_start | seed_load),
        .test_enable(scan_en),
        .gated_clk(tracker_clk)
    );

    always @(posedge tracker_clk or negedge rst_n) begin
        if (!rst_n) begin
            seed <= 16'd0;
            line_index <= 3'd0;
        end else begin
            if (seed_load) begin
                seed <= seed_value;
            end
            if (kernel_start) begin
                line_index <= line_start ? 3'd0 : line_index + 3'd1;
            end
        end
    end

    // seed limited to the 12-bit shift range
    assign seed_high = ~seed[15] & (seed[14:11] != 4'b0000);
    assign seed_low = seed[15] & (seed[14:11] != 4'b1111);
    assign seed_clipped = seed_high | seed_low;
    assign seed_limited = seed_high ? 12'h7ff : (seed_low ? 12'h800 : seed[11:0]);

endmodule
