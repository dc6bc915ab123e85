// Input register at the west pins and the configuration registers. Every word is registered at the pins
// and handed to the tile writer. A configuration word writes the shadow scale and the pending line start as
// it leaves the input register, in the same cycle as the tile writer's decode, and each accepted
// kernel-complete event copies the shadow registers to the active ones that the core reads.

module dse_input (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         in_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [103:0] in_data,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire         kernel_accept,
    output reg          word_valid,
    output reg  [1:0]   word_kind,
    output reg  [95:0]  word_data,
    output reg  [15:0]  active_scale,
    output reg          active_line_start
);

    localparam [15:0] DEFAULT_SCALE = 16'd10430;
    localparam [1:0] KIND_CONFIG = 2'd2;

    reg [15:0] shadow_scale;
    reg pending_line_start;

    wire config_word;
    wire config_enable;
    wire config_clk;

    // input register
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_valid <= 1'b0;
            word_kind <= 2'd0;
        end else begin
            word_valid <= in_valid;
            word_kind <= in_data[97:96];
        end
    end

    always @(posedge clk) begin
        word_data <= in_data[95:0];
    end

    // configuration registers
    assign config_word = word_valid & (word_kind == KIND_CONFIG);

    assign config_enable = config_word | kernel_accept;

    dse_clock_gate u_config_gate (
        .clk(clk),
        .enable(config_enable),
        .test_enable(scan_en),
        .gated_clk(config_clk)
    );

    // The active copy takes the shadow value from before this cycle's configuration word, so a word right
    // after a kernel's last word goes to the next kernel.
    always @(posedge config_clk or negedge rst_n) begin
        if (!rst_n) begin
            shadow_scale <= DEFAULT_SCALE;
            pending_line_start <= 1'b1;
            active_scale <= DEFAULT_SCALE;
            active_line_start <= 1'b1;
        end else begin
            if (config_word) begin
                shadow_scale <= word_data[15:0];
            end
            if (config_word & word_data[16]) begin
                pending_line_start <= 1'b1;
            end else if (kernel_accept) begin
                pending_line_start <= 1'b0;
            end
            if (kernel_accept) begin
                active_scale <= shadow_scale;
                active_line_start <= pending_line_start;
            end
        end
    end

endmodule
