// Result packing and the output register at the east pins

module dse_output (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        result_valid,
    input  wire [15:0] result_axial,
    input  wire [11:0] result_lateral,
    input  wire [11:0] result_elevational,
    input  wire [15:0] result_magnitude,
    input  wire [7:0]  result_tag,
    output reg         out_valid,
    output reg  [63:0] out_data
);

    wire result_clk;

    // result register
    dse_clock_gate u_result_gate (
        .clk(clk),
        .enable(result_valid),
        .test_enable(scan_en),
        .gated_clk(result_clk)
    );

    always @(posedge result_clk) begin
        out_data <= {result_axial, result_lateral, result_elevational, result_magnitude, result_tag};
    end

    // valid
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= result_valid;
        end
    end

endmodule
