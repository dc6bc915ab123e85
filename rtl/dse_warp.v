// Shift-warp at the macros. Each of the eight macros has its own read-address generator, loaded with the
// column start (8 + i) and the bank once per pass and then stepped locally, one sample at a time and on to the
// next column at the end of a 17-sample post column. A macro's read-address pins lie on three of its edges, so
// each edge group gets its own register copy of its bits, loaded from the generator's next state. Read data is
// captured straight from the macro pins, and each quadrant interpolates post samples n and n + 1 by the fraction.

module dse_warp (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        read_load,
    input  wire [3:0]  read_start,
    input  wire        fraction_load,
    input  wire [7:0]  read_fraction,
    input  wire        read_bank,
    input  wire        column_end,
    input  wire        read_stop,
    input  wire        pre_read_next,
    input  wire        capture_enable,
    output wire [3:0]  post_read_enable,
    output wire [35:0] post_read_address,
    input  wire [95:0] post_read_data,
    output wire [3:0]  pre_read_enable,
    output wire [31:0] pre_read_address,
    input  wire [95:0] pre_read_data,
    output wire [95:0] warp_sample,
    output wire [95:0] pre_sample
);

    genvar q;
    generate
        for (q = 0; q < 4; q = q + 1) begin : quad
            // The generators, pin copies and fraction registers of the four quadrants share their inputs, and
            // each pin copy has the same inputs as its generator bits. They are all marked keep, on the registers
            // and on their processes, to stop synthesis merging the copies.

            // post read-address generator
            (* keep *) reg       post_enable;
            (* keep *) reg       post_bank;
            (* keep *) reg [7:0] post_offset;
            wire                 post_enable_next;
            wire                 post_bank_next;
            reg  [7:0]           post_offset_next;

            assign post_enable_next = read_load | (post_enable & ~read_stop);
            assign post_bank_next = read_load ? read_bank : post_bank;

            always @(*) begin
                if (read_load) begin
                    post_offset_next = {4'd0, read_start};
                end else if (post_enable) begin
                    post_offset_next = post_offset + (column_end ? 8'd16 : 8'd1);
                end else begin
                    post_offset_next = post_offset;
                end
            end

            (* keep *)
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    post_enable <= 1'b0;
                end else begin
                    post_enable <= post_enable_next;
                end
            end

            (* keep *)
            always @(posedge clk) begin
                post_bank <= post_bank_next;
                post_offset <= post_offset_next;
            end

            // post address pins: addr1[1:0] on the band edge, addr1[6:2] and csb1 on the centre edge,
            // addr1[8:7] on the strip edge
            (* keep *) reg       post_select;
            (* keep *) reg [1:0] post_band_address;
            (* keep *) reg [4:0] post_centre_address;
            (* keep *) reg [1:0] post_strip_address;

            (* keep *)
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    post_select <= 1'b0;
                end else begin
                    post_select <= post_enable_next;
                end
            end

            (* keep *)
            always @(posedge clk) begin
                post_band_address <= post_offset_next[1:0];
                post_centre_address <= post_offset_next[6:2];
                post_strip_address <= {post_bank_next, post_offset_next[7]};
            end

            assign post_read_enable[q] = post_select;
            assign post_read_address[9*q +: 9] = {post_strip_address, post_centre_address, post_band_address};

            // pre read-address generator
            (* keep *) reg       pre_enable;
            (* keep *) reg       pre_bank;
            (* keep *) reg [6:0] pre_offset;
            wire                 pre_bank_next;
            reg  [6:0]           pre_offset_next;

            assign pre_bank_next = read_load ? read_bank : pre_bank;

            always @(*) begin
                if (read_load) begin
                    pre_offset_next = 7'd0;
                end else if (pre_enable) begin
                    pre_offset_next = pre_offset + 7'd1;
                end else begin
                    pre_offset_next = pre_offset;
                end
            end

            (* keep *)
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    pre_enable <= 1'b0;
                end else begin
                    pre_enable <= pre_read_next;
                end
            end

            (* keep *)
            always @(posedge clk) begin
                pre_bank <= pre_bank_next;
                pre_offset <= pre_offset_next;
            end

            // pre address pins: addr1[0] on the band edge, addr1[3:1] and csb1 on the centre edge,
            // addr1[7:4] on the strip edge
            (* keep *) reg       pre_select;
            (* keep *) reg       pre_band_address;
            (* keep *) reg [2:0] pre_centre_address;
            (* keep *) reg [3:0] pre_strip_address;

            (* keep *)
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    pre_select <= 1'b0;
                end else begin
                    pre_select <= pre_read_next;
                end
            end

            (* keep *)
            always @(posedge clk) begin
                pre_band_address <= pre_offset_next[0];
                pre_centre_address <= pre_offset_next[3:1];
                pre_strip_address <= {pre_bank_next, pre_offset_next[6:4]};
            end

            assign pre_read_enable[q] = pre_select;
            assign pre_read_address[8*q +: 8] = {pre_strip_address, pre_centre_address, pre_band_address};

            // read-data capture and interpolation
            wire       capture_clk;
            (* keep *) reg [7:0] fraction;
            reg [23:0] post_data;
            reg [23:0] post_previous;
            reg [23:0] pre_data;
            reg [23:0] warp;

            dse_clock_gate u_capture_gate (
                .clk(clk),
                .enable(capture_enable),
                .test_enable(scan_en),
                .gated_clk(capture_clk)
            );

            // The fraction is first used three cycles after the start address is loaded, so it is taken from
            // the registered shift one cycle later to keep it off the shift update path.
            (* keep *)
            always @(posedge clk) begin
                if (fraction_load) begin
                    fraction <= read_fraction;
                end
            end

            wire signed [11:0] first_i;
            wire signed [11:0] first_q;
            wire signed [11:0] second_i;
            wire signed [11:0] second_q;
            wire signed [8:0]  first_weight;
            wire signed [8:0]  second_weight;
            /* verilator lint_off UNUSEDSIGNAL */
            wire signed [20:0] blend_i;
            wire signed [20:0] blend_q;
            /* verilator lint_on UNUSEDSIGNAL */

            assign first_i = post_previous[23:12];
            assign first_q = post_previous[11:0];
            assign second_i = post_data[23:12];
            assign second_q = post_data[11:0];

            // a + ((b - a) f >>> 8) is computed as (a (255 - f) + a + b f) >>> 8, which is the same value
            // but needs one adder tree instead of a subtractor, a multiplier and an adder in series
            assign first_weight = {1'b0, ~fraction};
            assign second_weight = {1'b0, fraction};
            assign blend_i = first_i * first_weight + $signed({{9{first_i[11]}}, first_i}) + second_i * second_weight;
            assign blend_q = first_q * first_weight + $signed({{9{first_q[11]}}, first_q}) + second_q * second_weight;

            always @(posedge capture_clk) begin
                post_data <= post_read_data[24*q +: 24];
                pre_data <= pre_read_data[24*q +: 24];
                post_previous <= post_data;
                warp <= {blend_i[19:8], blend_q[19:8]};
            end

            assign warp_sample[24*q +: 24] = warp;
            assign pre_sample[24*q +: 24] = pre_data;
        end
    endgenerate

endmodule
