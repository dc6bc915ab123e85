// Frames the word stream into kernels and writes them into the eight macros. The decode counts the pre-frame
// and post-frame words of the kernel in progress, drops kernels that break the framing or spacing rules with
// a sticky flag, and toggles the write bank at each accepted kernel-complete event. Two write stages follow,
// the second replicated for each macro so that every macro's write pins have their own registers.

module dse_tile_writer #(
    parameter SLOT_CYCLES = 352
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        word_valid,
    input  wire [1:0]  word_kind,
    input  wire [95:0] word_data,
    output wire [3:0]  pre_write_enable,
    output wire [31:0] pre_write_address,
    output wire [95:0] pre_write_data,
    output wire [3:0]  post_write_enable,
    output wire [35:0] post_write_address,
    output wire [95:0] post_write_data,
    output reg         kernel_accept,
    output reg         kernel_bank,
    output reg         kernel_overrun,
    output reg         kernel_framing
);

    function integer width_of;
        input integer value;
        integer i;
        begin
            width_of = 1;
            for (i = 1; i < 31; i = i + 1) begin
                if ((value >> i) != 0) begin
                    width_of = i + 1;
                end
            end
        end
    endfunction

    localparam [1:0] KIND_PRE = 2'd0;
    localparam [1:0] KIND_POST = 2'd1;
    localparam [1:0] KIND_CONFIG = 2'd2;
    localparam [6:0] PRE_WORDS = 7'd96;
    localparam [7:0] POST_LAST = 8'd191;
    localparam SPACING_BITS = width_of(SLOT_CYCLES - 1);
    localparam integer SPACING_LOAD = SLOT_CYCLES - 1;
    localparam [SPACING_BITS-1:0] SPACING_START = SPACING_LOAD[SPACING_BITS-1:0];

    reg [6:0] pre_count;
    reg [7:0] post_count;
    reg bank;
    reg overrun_flag;
    reg framing_flag;
    reg [SPACING_BITS-1:0] spacing;

    reg pre_write;
    reg post_write;
    reg [8:0] write_address;
    reg [95:0] write_data;

    wire pre_word;
    wire post_word;
    wire line_start;
    wire pre_full;
    wire in_progress;
    wire post_last;
    wire spacing_done;
    wire [6:0] pre_index;
    wire post_store;
    wire last_word;
    wire accept;
    wire overrun;
    wire framing;
    wire counter_enable;
    wire counter_clk;

    // word decode
    assign pre_word = word_valid & (word_kind == KIND_PRE);
    assign post_word = word_valid & (word_kind == KIND_POST);
    assign line_start = word_valid & (word_kind == KIND_CONFIG) & word_data[16];

    // kernel state
    assign pre_full = (pre_count == PRE_WORDS);
    assign in_progress = (pre_count != 7'd0);
    assign post_last = (post_count == POST_LAST);
    assign spacing_done = (spacing == {SPACING_BITS{1'b0}});

    // A pre-frame word after a full pre-frame group drops the kernel and starts the next one at index 0.
    assign pre_index = pre_full ? 7'd0 : pre_count;
    assign post_store = post_word & pre_full;
    assign last_word = post_store & post_last;
    assign accept = last_word & spacing_done;
    assign overrun = last_word & ~spacing_done;
    assign framing = (pre_word & pre_full) | (post_word & ~pre_full) | (line_start & in_progress);

    // counters
    assign counter_enable = word_valid | ~spacing_done;

    dse_clock_gate u_counter_gate (
        .clk(clk),
        .enable(counter_enable),
        .test_enable(scan_en),
        .gated_clk(counter_clk)
    );

    always @(posedge counter_clk or negedge rst_n) begin
        if (!rst_n) begin
            pre_count <= 7'd0;
            post_count <= 8'd0;
            bank <= 1'b0;
            overrun_flag <= 1'b0;
            framing_flag <= 1'b0;
            spacing <= {SPACING_BITS{1'b0}};
            kernel_bank <= 1'b0;
            kernel_overrun <= 1'b0;
            kernel_framing <= 1'b0;
        end else begin
            if (pre_word) begin
                pre_count <= pre_index + 7'd1;
            end else if ((post_word & ~pre_full) | last_word | line_start) begin
                pre_count <= 7'd0;
            end

            if (post_store & ~post_last) begin
                post_count <= post_count + 8'd1;
            end else if (last_word | pre_word | line_start) begin
                post_count <= 8'd0;
            end

            if (accept) begin
                bank <= ~bank;
                overrun_flag <= 1'b0;
                framing_flag <= 1'b0;
                kernel_bank <= bank;
                kernel_overrun <= overrun_flag;
                kernel_framing <= framing_flag;
            end else begin
                if (overrun) begin
                    overrun_flag <= 1'b1;
                end
                if (framing) begin
                    framing_flag <= 1'b1;
                end
            end

            // cycles left until a last word is no overrun
            if (accept) begin
                spacing <= SPACING_START;
            end else if (!spacing_done) begin
                spacing <= spacing - {{(SPACING_BITS-1){1'b0}}, 1'b1};
            end
        end
    end

    // kernel-complete event and write stage 1
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            kernel_accept <= 1'b0;
            pre_write <= 1'b0;
            post_write <= 1'b0;
        end else begin
            kernel_accept <= accept;
            pre_write <= pre_word;
            post_write <= post_store;
        end
    end

    always @(posedge clk) begin
        write_address <= {bank, pre_word ? {1'b0, pre_index} : post_count};
        write_data <= word_data;
    end

    // Write stage 2 has one register set for each macro, placed at its write edge. The copies share their
    // inputs, so they are marked keep, on the registers and on their processes, to stop synthesis merging them.
    genvar q;
    generate
        for (q = 0; q < 4; q = q + 1) begin : quad
            (* keep *) reg pre_enable;
            (* keep *) reg [7:0] pre_address;
            (* keep *) reg [23:0] pre_data;
            (* keep *) reg post_enable;
            (* keep *) reg [8:0] post_address;
            (* keep *) reg [23:0] post_data;

            (* keep *)
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    pre_enable <= 1'b0;
                    post_enable <= 1'b0;
                end else begin
                    pre_enable <= pre_write;
                    post_enable <= post_write;
                end
            end

            (* keep *)
            always @(posedge clk) begin
                pre_address <= {write_address[8], write_address[6:0]};
                pre_data <= write_data[24*q+23:24*q];
                post_address <= write_address;
                post_data <= write_data[24*q+23:24*q];
            end

            assign pre_write_enable[q] = pre_enable;
            assign pre_write_address[8*q+7:8*q] = pre_address;
            assign pre_write_data[24*q+23:24*q] = pre_data;
            assign post_write_enable[q] = post_enable;
            assign post_write_address[9*q+8:9*q] = post_address;
            assign post_write_data[24*q+23:24*q] = post_data;
        end
    endgenerate

endmodule
