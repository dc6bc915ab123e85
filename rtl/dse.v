// DSE engine: volumetric strain displacement estimator, one kernel per 352-cycle slot

module dse (
    input  wire         clk,
    input  wire         test_clk,
    input  wire         rst_n,
    input  wire         scan_mode,
    input  wire         scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [7:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [7:0]   scan_out,
    input  wire         in_valid,
    input  wire [103:0] in_data,
    output wire         out_valid,
    output wire [63:0]  out_data
);

    // the scan chains are stitched after placement
    assign scan_out = 8'd0;

    // clock and reset
    wire clock;
    wire reset_n;

    dse_clock_mux u_clock_mux (
        .clk(clk),
        .test_clk(test_clk),
        .scan_mode(scan_mode),
        .scan_en(scan_en),
        .clk_out(clock)
    );

    dse_reset_sync u_reset_sync (
        .clk(clock),
        .rst_n(rst_n),
        .scan_mode(scan_mode),
        .rst_sync_n(reset_n)
    );

    // input and tile writer
    wire        word_valid;
    wire [1:0]  word_kind;
    wire [95:0] word_data;
    wire [15:0] active_scale;
    wire        active_line_start;
    wire [3:0]  pre_write_enable;
    wire [31:0] pre_write_address;
    wire [95:0] pre_write_data;
    wire [3:0]  post_write_enable;
    wire [35:0] post_write_address;
    wire [95:0] post_write_data;
    wire        kernel_accept;
    wire        kernel_bank;
    wire        kernel_overrun;
    wire        kernel_framing;

    dse_input u_input (
        .clk(clock),
        .rst_n(reset_n),
        .scan_en(scan_en),
        .in_valid(in_valid),
        .in_data(in_data),
        .kernel_accept(kernel_accept),
        .word_valid(word_valid),
        .word_kind(word_kind),
        .word_data(word_data),
        .active_scale(active_scale),
        .active_line_start(active_line_start)
    );

    dse_tile_writer u_tile_writer (
        .clk(clock),
        .rst_n(reset_n),
        .scan_en(scan_en),
        .word_valid(word_valid),
        .word_kind(word_kind),
        .word_data(word_data),
        .pre_write_enable(pre_write_enable),
        .pre_write_address(pre_write_address),
        .pre_write_data(pre_write_data),
        .post_write_enable(post_write_enable),
        .post_write_address(post_write_address),
        .post_write_data(post_write_data),
        .kernel_accept(kernel_accept),
        .kernel_bank(kernel_bank),
        .kernel_overrun(kernel_overrun),
        .kernel_framing(kernel_framing)
    );

    // memories
    wire [3:0]  pre_read_enable;
    wire [31:0] pre_read_address;
    wire [95:0] pre_read_data;
    wire [3:0]  post_read_enable;
    wire [35:0] post_read_address;
    wire [95:0] post_read_data;

    genvar q;
    generate
        for (q = 0; q < 4; q = q + 1) begin : quad
            dse_sram_pre u_pre (
                .clk(clock),
                .scan_en(scan_en),
                .write_enable(pre_write_enable[q]),
                .write_address(pre_write_address[8*q +: 8]),
                .write_data(pre_write_data[24*q +: 24]),
                .read_enable(pre_read_enable[q]),
                .read_address(pre_read_address[8*q +: 8]),
                .read_data(pre_read_data[24*q +: 24])
            );

            dse_sram_post u_post (
                .clk(clock),
                .scan_en(scan_en),
                .write_enable(post_write_enable[q]),
                .write_address(post_write_address[9*q +: 9]),
                .write_data(post_write_data[24*q +: 24]),
                .read_enable(post_read_enable[q]),
                .read_address(post_read_address[9*q +: 9]),
                .read_data(post_read_data[24*q +: 24])
            );
        end
    endgenerate

    // shift-warp
    wire        read_load;
    wire [3:0]  read_start;
    wire        fraction_load;
    wire [7:0]  read_fraction;
    wire        read_bank;
    wire        column_end;
    wire        read_stop;
    wire        pre_read_next;
    wire        capture_enable;
    wire [95:0] warp_sample;
    wire [95:0] pre_sample;

    dse_warp u_warp (
        .clk(clock),
        .rst_n(reset_n),
        .scan_en(scan_en),
        .read_load(read_load),
        .read_start(read_start),
        .fraction_load(fraction_load),
        .read_fraction(read_fraction),
        .read_bank(read_bank),
        .column_end(column_end),
        .read_stop(read_stop),
        .pre_read_next(pre_read_next),
        .capture_enable(capture_enable),
        .post_read_enable(post_read_enable),
        .post_read_address(post_read_address),
        .post_read_data(post_read_data),
        .pre_read_enable(pre_read_enable),
        .pre_read_address(pre_read_address),
        .pre_read_data(pre_read_data),
        .warp_sample(warp_sample),
        .pre_sample(pre_sample)
    );

    // correlator lanes
    wire         accumulate_next;
    wire         first_next;
    wire [127:0] lane_x;
    wire [127:0] lane_y;

    generate
        for (q = 0; q < 4; q = q + 1) begin : lane
            dse_corr_lane u_lane (
                .clk(clock),
                .rst_n(reset_n),
                .scan_en(scan_en),
                .accumulate_next(accumulate_next),
                .first_next(first_next),
                .pre_sample(pre_sample[24*q +: 24]),
                .warp_sample(warp_sample[24*q +: 24]),
                .sum_x(lane_x[32*q +: 32]),
                .sum_y(lane_y[32*q +: 32])
            );
        end
    endgenerate

    // phase unit
    wire        vector_load;
    wire        vector_sum;
    wire [1:0]  vector_lane;
    wire [13:0] steer_step;
    wire        steer_zero;
    wire [19:0] final_x;
    wire [21:0] final_angle;
    wire        final_zero;
    wire [4:0]  sum_shift;

    dse_phase u_phase (
        .clk(clock),
        .rst_n(reset_n),
        .scan_en(scan_en),
        .kernel_accept(kernel_accept),
        .active_scale(active_scale),
        .lane_x(lane_x),
        .lane_y(lane_y),
        .vector_load(vector_load),
        .vector_sum(vector_sum),
        .vector_lane(vector_lane),
        .steer_step(steer_step),
        .steer_zero(steer_zero),
        .final_x(final_x),
        .final_angle(final_angle),
        .final_zero(final_zero),
        .sum_shift(sum_shift)
    );

    // refinement unit and tracker
    wire [11:0] seed_limited;
    wire        seed_clipped;
    wire [2:0]  line_index;
    wire        kernel_start;
    wire        result_load;
    wire [15:0] seed_value;
    wire        result_valid;
    wire [15:0] result_axial;
    wire [11:0] result_lateral;
    wire [11:0] result_elevational;
    wire [15:0] result_magnitude;
    wire [7:0]  result_tag;

    dse_refine u_refine (
        .clk(clock),
        .rst_n(reset_n),
        .scan_en(scan_en),
        .kernel_accept(kernel_accept),
        .kernel_bank(kernel_bank),
        .kernel_overrun(kernel_overrun),
        .kernel_framing(kernel_framing),
        .active_line_start(active_line_start),
        .seed_limited(seed_limited),
        .seed_clipped(seed_clipped),
        .line_index(line_index),
        .steer_step(steer_step),
        .steer_zero(steer_zero),
        .final_x(final_x),
        .final_angle(final_angle),
        .final_zero(final_zero),
        .sum_shift(sum_shift),
        .read_load(read_load),
        .read_start(read_start),
        .fraction_load(fraction_load),
        .read_fraction(read_fraction),
        .read_bank(read_bank),
        .column_end(column_end),
        .read_stop(read_stop),
        .pre_read_next(pre_read_next),
        .capture_enable(capture_enable),
        .accumulate_next(accumulate_next),
        .first_next(first_next),
        .vector_load(vector_load),
        .vector_sum(vector_sum),
        .vector_lane(vector_lane),
        .kernel_start(kernel_start),
        .result_load(result_load),
        .seed_value(seed_value),
        .result_valid(result_valid),
        .result_axial(result_axial),
        .result_lateral(result_lateral),
        .result_elevational(result_elevational),
        .result_magnitude(result_magnitude),
        .result_tag(result_tag)
    );

    dse_tracker u_tracker (
        .clk(clock),
        .rst_n(reset_n),
        .scan_en(scan_en),
        .kernel_start(kernel_start),
        .line_start(active_line_start),
        .seed_load(result_load),
        .seed_value(seed_value),
        .seed_limited(seed_limited),
        .seed_clipped(seed_clipped),
        .line_index(line_index)
    );

    // output register
    dse_output u_output (
        .clk(clock),
        .rst_n(reset_n),
        .scan_en(scan_en),
        .result_valid(result_valid),
        .result_axial(result_axial),
        .result_lateral(result_lateral),
        .result_elevational(result_elevational),
        .result_magnitude(result_magnitude),
        .result_tag(result_tag),
        .out_valid(out_valid),
        .out_data(out_data)
    );

endmodule
