module og2deq_lane #(
    parameter FIRST = 1,
    parameter LAST  = 0
) (
    input         clk,
    input         rst_n,
    input         scan_en,
    input         scan_mode,
    input         phase,
    input  [3:0]  ic_step,
    input  [2:0]  apr_weight,
    input  [47:0] ic_seed,
    input         seed_load,
    input         eq_valid,
    input  [2:0]  eq_beam,
    input         up_job_done,
    input         wb_clk,
    input         wb_we,
    input  [7:0]  wb_addr,
    input  [31:0] wb_data,
    input  [31:0] wb_mask,
    output        ssr_a_re,
    output [7:0]  ssr_a_addr,
    input  [31:0] ssr_a_rdata,
    output        ssr_b_re,
    output [7:0]  ssr_b_addr,
    input  [31:0] ssr_b_rdata,
    output        ssw_we,
    output [7:0]  ssw_addr,
    output [31:0] ssw_data,
    output        nwb_we,
    output [7:0]  nwb_addr,
    output [31:0] nwb_data,
    output [31:0] nwb_mask,
    output        rob_we,
    output [7:0]  rob_addr,
    output [31:0] rob_data,
    output [31:0] rob_mask,
    output        gclk,
    output        active,
    output        job_done,
    output        idle
);

    // sequencer
    wire        job_start;
    wire [2:0]  job_beam;
    wire [3:0]  job_window;
    wire        job_first;
    wire        seed_pending;

    // window buffer reads
    wire        window_trigger;
    wire [2:0]  window_beam_in;
    wire [3:0]  window_window_in;
    wire        window_first_in;
    wire        wb_rd_en;
    wire [7:0]  wb_rd_addr;
    wire [31:0] wb_rd_data;
    wire [2:0]  window_beam;
    wire [3:0]  window_window;
    wire        window_first;
    wire        fwd_pre;
    wire        fwd_valid;
    wire [3:0]  fwd_index;
    wire        fwd_bank;
    wire [14:0] fwd_entry;
    wire        acq_valid;
    wire [3:0]  acq_index;
    wire [14:0] acq_entry;

    // cancelled symbols
    wire        fz_valid;
    wire [3:0]  fz_index;
    wire        fz_bank;
    wire [7:0]  fz_y;
    wire [7:0]  fz_z;
    wire [5:0]  fz_law;
    wire        fz_pad;
    wire [3:0]  fz_center;
    wire [3:0]  fz_edge;
    wire        az_valid;
    wire [3:0]  az_index;
    wire [7:0]  az_z;
    wire [5:0]  az_law;
    wire        az_pad;

    // forward and acquisition units
    wire        fg_pre_valid;
    wire [3:0]  fg_pre_index;
    wire        fg_pre_bank;
    wire        fg_valid;
    wire [3:0]  fg_index;
    wire [29:0] fg0;
    wire [29:0] fg1;
    wire        fm_we;
    wire [7:0]  fm_addr;
    wire [63:0] forward_metrics;
    wire [2:0]  forward_beam;
    wire [3:0]  forward_window;
    wire        forward_first;
    wire        ag_valid;
    wire [3:0]  ag_index;
    wire [29:0] ag0;
    wire [29:0] ag1;
    wire        handoff;
    wire [63:0] handoff_metrics;

    // sample LIFO and backward unit
    wire        pop_bank;
    wire [3:0]  pop_index;
    wire [7:0]  pop_y;
    wire [7:0]  pop_z;
    wire [5:0]  pop_law;
    wire        pop_pad;
    wire [3:0]  pop_signs;
    wire [3:0]  lifo_edge_first;
    wire [3:0]  lifo_edge_last;
    reg         backward_trigger;
    wire        fm_re;
    wire [7:0]  fm_raddr;
    wire [31:0] fma_data;
    wire [31:0] fmb_data;
    wire        bg_valid;
    wire [3:0]  bg_index;
    wire [63:0] backward_metrics;
    wire [29:0] bg0;
    wire [29:0] bg1;
    wire [7:0]  bg_y;
    wire [7:0]  bg_z;
    wire [5:0]  bg_law;
    wire        bg_pad;
    wire [3:0]  bg_signs;
    wire [2:0]  backward_beam;
    wire [3:0]  backward_window;
    wire        backward_first;
    wire [3:0]  backward_edge_first;
    wire [3:0]  backward_edge_last;

    // LLR unit and writes
    wire        llr_last_valid;
    wire [3:0]  llr_last_index;
    wire        out_valid;
    wire [3:0]  out_index;
    wire [5:0]  out_app;
    wire [5:0]  out_ext;
    wire        out_bit;
    wire [3:0]  out_soft;
    wire        out_pad;
    wire [7:0]  out_y;
    wire [7:0]  out_z;
    wire [3:0]  out_signs;

    // canceller taps
    wire [71:0] taps_forward;
    wire [71:0] taps_acquisition;

    og2deq_lane_sequencer #(
        .FIRST (FIRST)
    ) u_seq (
        .clk            (clk),
        .rst_n          (rst_n),
        .phase          (phase),
        .upstream_event (FIRST ? eq_valid : up_job_done),
        .seed_load      (seed_load),
        .job_start      (job_start),
        .job_beam       (job_beam),
        .job_window     (job_window),
        .job_first      (job_first),
        .seed_pending   (seed_pending),
        .active         (active),
        .idle           (idle)
    );

    // The gate is held open while rst_n is low, so that every register and
    // SRAM read flag behind it is clocked in reset. A reset that is already
    // low when a simulation starts has no falling edge to act on.
    og2deq_clock_gate u_cg (
        .clk         (clk),
        .enable      (active | ~rst_n),
        .test_enable (scan_en),
        .gclk        (gclk)
    );

    // reads of the previous pass's soft symbols
    generate
        if (FIRST) begin : g_no_soft
            assign ssr_a_re = 1'b0;
            assign ssr_a_addr = 8'd0;
            assign ssr_b_re = 1'b0;
            assign ssr_b_addr = 8'd0;
            assign window_trigger = job_start;
            assign window_beam_in = job_beam;
            assign window_window_in = job_window;
            assign window_first_in = job_first;
        end else begin : g_soft
            wire       data_valid;
            wire [2:0] data_slot;
            wire       data_fwd_read;
            wire       data_acq_read;

            og2deq_soft_reader u_soft_reader (
                .clk            (gclk),
                .rst_n          (rst_n),
                .trigger        (job_start),
                .beam           (job_beam),
                .window         (job_window),
                .first          (job_first),
                .fwd_re         (ssr_a_re),
                .fwd_addr       (ssr_a_addr),
                .acq_re         (ssr_b_re),
                .acq_addr       (ssr_b_addr),
                .job_beam       (window_beam_in),
                .job_window     (window_window_in),
                .job_first      (window_first_in),
                .window_trigger (window_trigger),
                .data_valid     (data_valid),
                .data_slot      (data_slot),
                .data_fwd_read  (data_fwd_read),
                .data_acq_read  (data_acq_read)
            );

            wire [11:0] fwd_lo;
            wire [11:0] fwd_hi;
            wire [11:0] acq_lo;
            wire [11:0] acq_hi;

            og2deq_soft_window u_fwd_window (
                .clk        (gclk),
                .rst_n      (rst_n),
                .reverse    (1'b0),
                .data_valid (data_valid),
                .data_slot  (data_slot),
                .data_read  (data_fwd_read),
                .rdata      (ssr_a_rdata),
                .shift      (fwd_valid),
                .last_load  (fwd_valid & (fwd_index == 4'd13)),
                .lo_window  (fwd_lo),
                .hi_window  (fwd_hi)
            );

            og2deq_soft_window u_acq_window (
                .clk        (gclk),
                .rst_n      (rst_n),
                .reverse    (1'b1),
                .data_valid (data_valid),
                .data_slot  (data_slot),
                .data_read  (data_acq_read),
                .rdata      (ssr_b_rdata),
                .shift      (acq_valid),
                .last_load  (acq_valid & (acq_index == 4'd13)),
                .lo_window  (acq_lo),
                .hi_window  (acq_hi)
            );

            og2deq_canceller u_fwd_cancel (
                .clk        (gclk),
                .rst_n      (rst_n),
                .apr_weight (apr_weight),
                .in_valid   (fwd_valid),
                .in_index   (fwd_index),
                .in_bank    (fwd_bank),
                .in_entry   (fwd_entry),
                .lo_window  (fwd_lo),
                .hi_window  (fwd_hi),
                .taps       (taps_forward),
                .out_valid  (fz_valid),
                .out_index  (fz_index),
                .out_bank   (fz_bank),
                .out_y      (fz_y),
                .out_z      (fz_z),
                .out_law    (fz_law),
                .out_pad    (fz_pad),
                .out_center (fz_center),
                .out_edge   (fz_edge)
            );

            // the acquisition stream runs backward in time, so its windows
            // hold s[k+1] in the lowest position
            og2deq_canceller u_acq_cancel (
                .clk        (gclk),
                .rst_n      (rst_n),
                .apr_weight (apr_weight),
                .in_valid   (acq_valid),
                .in_index   (acq_index),
                .in_bank    (1'b0),
                .in_entry   (acq_entry),
                .lo_window  ({acq_lo[3:0], acq_lo[7:4], acq_lo[11:8]}),
                .hi_window  ({acq_hi[3:0], acq_hi[7:4], acq_hi[11:8]}),
                .taps       (taps_acquisition),
                .out_valid  (az_valid),
                .out_index  (az_index),
                .out_bank   (),
                .out_y      (),
                .out_z      (az_z),
                .out_law    (az_law),
                .out_pad    (az_pad),
                .out_center (),
                .out_edge   ()
            );
        end
    endgenerate

    og2deq_window_reader u_window (
        .clk        (gclk),
        .rst_n      (rst_n),
        .trigger    (window_trigger),
        .beam       (window_beam_in),
        .window     (window_window_in),
        .first      (window_first_in),
        .rd_en      (wb_rd_en),
        .rd_addr    (wb_rd_addr),
        .rd_data    (wb_rd_data),
        .job_beam   (window_beam),
        .job_window (window_window),
        .job_first  (window_first),
        .fwd_pre    (fwd_pre),
        .fwd_valid  (fwd_valid),
        .fwd_index  (fwd_index),
        .fwd_bank   (fwd_bank),
        .fwd_entry  (fwd_entry),
        .acq_valid  (acq_valid),
        .acq_index  (acq_index),
        .acq_entry  (acq_entry)
    );

    og2deq_sram u_wb (
        .clk_a     (wb_clk),
        .a_men     (wb_we),
        .a_wen     (wb_we),
        .a_ren     (1'b0),
        .a_addr    (wb_addr),
        .a_din     (wb_data),
        .a_bm      (wb_mask),
        .a_dout    (),
        .clk_b     (gclk),
        .b_men     (wb_rd_en),
        .b_wen     (1'b0),
        .b_ren     (wb_rd_en),
        .b_addr    (wb_rd_addr),
        .b_din     (32'd0),
        .b_bm      (32'd0),
        .b_dout    (wb_rd_data),
        .scan_mode (scan_mode)
    );

    // lane 1 takes the equalized samples as they are
    generate
        if (FIRST) begin : g_plain
            reg        fz_valid_reg;
            reg [3:0]  fz_index_reg;
            reg        fz_bank_reg;
            reg [7:0]  fz_y_reg;
            reg        fz_pad_reg;
            reg        az_valid_reg;
            reg [3:0]  az_index_reg;
            reg [7:0]  az_z_reg;
            reg        az_pad_reg;

            always @(posedge gclk or negedge rst_n) begin
                if (!rst_n) begin
                    fz_valid_reg <= 1'b0;
                    fz_index_reg <= 4'd0;
                    fz_bank_reg <= 1'b0;
                    fz_y_reg <= 8'd0;
                    fz_pad_reg <= 1'b0;
                    az_valid_reg <= 1'b0;
                    az_index_reg <= 4'd0;
                    az_z_reg <= 8'd0;
                    az_pad_reg <= 1'b0;
                end else begin
                    fz_valid_reg <= fwd_valid;
                    fz_index_reg <= fwd_index;
                    fz_bank_reg <= fwd_bank;
                    fz_y_reg <= fwd_entry[7:0];
                    fz_pad_reg <= fwd_entry[14];
                    az_valid_reg <= acq_valid;
                    az_index_reg <= acq_index;
                    az_z_reg <= acq_entry[7:0];
                    az_pad_reg <= acq_entry[14];
                end
            end

            assign fz_valid = fz_valid_reg;
            assign fz_index = fz_index_reg;
            assign fz_bank = fz_bank_reg;
            assign fz_y = fz_y_reg;
            assign fz_z = fz_y_reg;
            assign fz_law = 6'd0;
            assign fz_pad = fz_pad_reg;
            assign fz_center = 4'd0;
            assign fz_edge = 4'd0;
            assign az_valid = az_valid_reg;
            assign az_index = az_index_reg;
            assign az_z = az_z_reg;
            assign az_law = 6'd0;
            assign az_pad = az_pad_reg;
        end
    endgenerate

    // forward unit
    og2deq_branch_metric #(
        .FIRST (FIRST)
    ) u_fwd_branch (
        .clk       (gclk),
        .rst_n     (rst_n),
        .in_valid  (fz_valid),
        .in_index  (fz_index),
        .in_bank   (fz_bank),
        .z         (fz_z),
        .law       (fz_law),
        .pad       (fz_pad),
        .pre_valid (fg_pre_valid),
        .pre_index (fg_pre_index),
        .pre_bank  (fg_pre_bank),
        .out_valid (fg_valid),
        .out_index (fg_index),
        .out_bank  (),
        .g0        (fg0),
        .g1        (fg1)
    );

    og2deq_forward u_forward (
        .clk        (gclk),
        .rst_n      (rst_n),
        .pre_valid  (fg_pre_valid),
        .pre_index  (fg_pre_index),
        .pre_bank   (fg_pre_bank),
        .g_valid    (fg_valid),
        .g_index    (fg_index),
        .g0         (fg0),
        .g1         (fg1),
        .beam       (window_beam),
        .window     (window_window),
        .first      (window_first),
        .fm_we      (fm_we),
        .fm_addr    (fm_addr),
        .metrics    (forward_metrics),
        .job_beam   (forward_beam),
        .job_window (forward_window),
        .job_first  (forward_first)
    );

    // acquisition unit
    og2deq_branch_metric #(
        .FIRST (FIRST)
    ) u_acq_branch (
        .clk       (gclk),
        .rst_n     (rst_n),
        .in_valid  (az_valid),
        .in_index  (az_index),
        .in_bank   (1'b0),
        .z         (az_z),
        .law       (az_law),
        .pad       (az_pad),
        .pre_valid (),
        .pre_index (),
        .pre_bank  (),
        .out_valid (ag_valid),
        .out_index (ag_index),
        .out_bank  (),
        .g0        (ag0),
        .g1        (ag1)
    );

    og2deq_acquisition u_acquisition (
        .clk             (gclk),
        .rst_n           (rst_n),
        .g_valid         (ag_valid),
        .g_index         (ag_index),
        .g0              (ag0),
        .g1              (ag1),
        .handoff         (handoff),
        .handoff_metrics (handoff_metrics)
    );

    // forward-metric pair, states 0 to 3 in u_fma and 4 to 7 in u_fmb
    og2deq_sram u_fma (
        .clk_a     (gclk),
        .a_men     (fm_we),
        .a_wen     (fm_we),
        .a_ren     (1'b0),
        .a_addr    (fm_addr),
        .a_din     (forward_metrics[31:0]),
        .a_bm      (32'hFFFFFFFF),
        .a_dout    (),
        .clk_b     (gclk),
        .b_men     (fm_re),
        .b_wen     (1'b0),
        .b_ren     (fm_re),
        .b_addr    (fm_raddr),
        .b_din     (32'd0),
        .b_bm      (32'd0),
        .b_dout    (fma_data),
        .scan_mode (scan_mode)
    );

    og2deq_sram u_fmb (
        .clk_a     (gclk),
        .a_men     (fm_we),
        .a_wen     (fm_we),
        .a_ren     (1'b0),
        .a_addr    (fm_addr),
        .a_din     (forward_metrics[63:32]),
        .a_bm      (32'hFFFFFFFF),
        .a_dout    (),
        .clk_b     (gclk),
        .b_men     (fm_re),
        .b_wen     (1'b0),
        .b_ren     (fm_re),
        .b_addr    (fm_raddr),
        .b_din     (32'd0),
        .b_bm      (32'd0),
        .b_dout    (fmb_data),
        .scan_mode (scan_mode)
    );

    og2deq_lifo #(
        .FIRST (FIRST),
        .LAST  (LAST)
    ) u_lifo (
        .clk        (gclk),
        .rst_n      (rst_n),
        .push       (fz_valid),
        .push_bank  (fz_bank),
        .push_index (fz_index),
        .push_y     (fz_y),
        .push_z     (fz_z),
        .push_law   (fz_law),
        .push_pad   (fz_pad),
        .push_signs (fz_center),
        .push_edge  (fz_edge),
        .pop_bank   (pop_bank),
        .pop_index  (pop_index),
        .pop_y      (pop_y),
        .pop_z      (pop_z),
        .pop_law    (pop_law),
        .pop_pad    (pop_pad),
        .pop_signs  (pop_signs),
        .edge_first (lifo_edge_first),
        .edge_last  (lifo_edge_last)
    );

    // the backward window starts two cycles after the forward unit has
    // pushed its last symbol
    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            backward_trigger <= 1'b0;
        end else begin
            backward_trigger <= fz_valid & (fz_index == 4'd15);
        end
    end

    og2deq_backward #(
        .FIRST (FIRST)
    ) u_backward (
        .clk             (gclk),
        .rst_n           (rst_n),
        .trigger         (backward_trigger),
        .beam            (forward_beam),
        .window          (forward_window),
        .first           (forward_first),
        .edge_first_in   (lifo_edge_first),
        .edge_last_in    (lifo_edge_last),
        .pop_bank        (pop_bank),
        .pop_index       (pop_index),
        .pop_y           (pop_y),
        .pop_z           (pop_z),
        .pop_law         (pop_law),
        .pop_pad         (pop_pad),
        .pop_signs       (pop_signs),
        .fm_re           (fm_re),
        .fm_addr         (fm_raddr),
        .handoff         (handoff),
        .handoff_metrics (handoff_metrics),
        .out_valid       (bg_valid),
        .out_index       (bg_index),
        .metrics         (backward_metrics),
        .g0              (bg0),
        .g1              (bg1),
        .out_y           (bg_y),
        .out_z           (bg_z),
        .out_law         (bg_law),
        .out_pad         (bg_pad),
        .out_signs       (bg_signs),
        .job_beam        (backward_beam),
        .job_window      (backward_window),
        .job_first       (backward_first),
        .edge_first      (backward_edge_first),
        .edge_last       (backward_edge_last)
    );

    og2deq_llr u_llr (
        .clk        (gclk),
        .rst_n      (rst_n),
        .in_valid   (bg_valid),
        .in_index   (bg_index),
        .forward    ({fmb_data, fma_data}),
        .backward   (backward_metrics),
        .g0         (bg0),
        .g1         (bg1),
        .in_law     (bg_law),
        .in_pad     (bg_pad),
        .in_y       (bg_y),
        .in_z       (bg_z),
        .in_signs   (bg_signs),
        .last_valid (llr_last_valid),
        .last_index (llr_last_index),
        .out_valid  (out_valid),
        .out_index  (out_index),
        .app        (out_app),
        .ext        (out_ext),
        .bit_out    (out_bit),
        .soft_value       (out_soft),
        .out_pad    (out_pad),
        .out_y      (out_y),
        .out_z      (out_z),
        .out_signs  (out_signs)
    );

    og2deq_lane_writer #(
        .LAST (LAST)
    ) u_writer (
        .clk      (gclk),
        .rst_n    (rst_n),
        .phase    (phase),
        .trigger  (llr_last_valid & (llr_last_index == 4'd0)),
        .beam     (backward_beam),
        .window   (backward_window),
        .in_valid (out_valid),
        .in_index (out_index),
        .app      (out_app),
        .ext      (out_ext),
        .bit_in   (out_bit),
        .soft_value     (out_soft),
        .pad      (out_pad),
        .y        (out_y),
        .nwb_we   (nwb_we),
        .nwb_addr (nwb_addr),
        .nwb_data (nwb_data),
        .nwb_mask (nwb_mask),
        .ssw_we   (ssw_we),
        .ssw_addr (ssw_addr),
        .ssw_data (ssw_data),
        .rob_we   (rob_we),
        .rob_addr (rob_addr),
        .rob_data (rob_data),
        .rob_mask (rob_mask),
        .job_done (job_done)
    );

    // canceller taps and their adaptation
    generate
        if (FIRST) begin : g_no_taps
            assign taps_forward = 72'd0;
            assign taps_acquisition = 72'd0;
        end else begin : g_taps
            og2deq_canceller_lms u_lms (
                .clk              (gclk),
                .rst_n            (rst_n),
                .ic_step          (ic_step),
                .ic_seed          (ic_seed),
                .seed_pending     (seed_pending),
                .tap_load         (fwd_pre),
                .tap_beam         (window_beam),
                .tap_copy         (fwd_valid & (fwd_index == 4'd1)),
                .taps_forward     (taps_forward),
                .taps_acquisition (taps_acquisition),
                .in_valid         (out_valid),
                .in_index         (out_index),
                .in_bit           (out_bit),
                .in_pad           (out_pad),
                .in_z             (out_z),
                .in_signs         (out_signs),
                .beam             (backward_beam),
                .first            (backward_first),
                .edge_first       (backward_edge_first),
                .edge_last        (backward_edge_last)
            );
        end
    endgenerate

endmodule
