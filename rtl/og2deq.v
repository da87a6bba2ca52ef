module og2deq #(
    parameter LANES = 3
) (
    input         clk_rd,
    input         rst_rd_n,
    input         smp_valid,
    input  [2:0]  smp_beam,
    input  [7:0]  smp_data,
    output        dec_valid,
    output [2:0]  dec_beam,
    output        dec_bit,
    output [5:0]  dec_llr,
    input         clk_cfg,
    input         rst_cfg_n,
    input         cfg_req,
    input         cfg_we,
    input  [11:0] cfg_addr,
    input  [31:0] cfg_wdata,
    output        cfg_ack,
    output [31:0] cfg_rdata,
    input         scan_mode,
    input         scan_en,
    input  [8:0]  scan_in,
    output [8:0]  scan_out
);

    wire         rst_n;
    wire [3:0]   eq_step;
    wire [3:0]   ic_step;
    wire [2:0]   apr_weight;
    wire [109:0] eq_seed;
    wire [47:0]  ic_seed;
    wire         seed_load;
    wire         ready;
    wire         drain_cmd;
    wire         clear_cmd;
    wire         pipe_idle;
    wire         rot_valid;
    wire [63:0]  rot_data;
    wire [7:0]   rot_pad;
    wire         boundary;
    wire         rot_err;
    wire         drained;
    wire         draining;
    wire         in_flight;
    wire [31:0]  rot_count;
    wire         eq_gclk;
    wire         eq_busy;
    wire         eq_valid;
    wire [2:0]   eq_beam;
    wire         eq_wb_we;
    wire [7:0]   eq_wb_addr;
    wire [31:0]  eq_wb_data;
    wire [31:0]  eq_wb_mask;
    wire         out_idle;
    reg          phase;

    // lane outputs, one slice a lane
    wire [LANES-1:0]    lane_gclk;
    wire [LANES-1:0]    lane_active;
    wire [LANES-1:0]    lane_job_done;
    wire [LANES-1:0]    lane_idle;
    wire [LANES-1:0]    nwb_we;
    wire [8*LANES-1:0]  nwb_addr;
    wire [32*LANES-1:0] nwb_data;
    wire [32*LANES-1:0] nwb_mask;
    wire [LANES-1:0]    ssw_we;
    wire [8*LANES-1:0]  ssw_addr;
    wire [32*LANES-1:0] ssw_data;
    wire [LANES-1:0]    ssr_a_re;
    wire [8*LANES-1:0]  ssr_a_addr;
    wire [LANES-1:0]    ssr_b_re;
    wire [8*LANES-1:0]  ssr_b_addr;
    wire [LANES-1:0]    rob_we;
    wire [8*LANES-1:0]  rob_addr;
    wire [32*LANES-1:0] rob_data;
    wire [32*LANES-1:0] rob_mask;

    // lane inputs, lane 0 from the equalizer and lane N from lane N-1
    wire [LANES-1:0]    wb_clk;
    wire [LANES-1:0]    wb_we;
    wire [8*LANES-1:0]  wb_addr;
    wire [32*LANES-1:0] wb_data;
    wire [32*LANES-1:0] wb_mask;
    wire [LANES-1:0]    up_job_done;
    wire [32*LANES-1:0] ssr_a_rdata;
    wire [32*LANES-1:0] ssr_b_rdata;

    assign wb_clk = {lane_gclk[LANES-2:0], eq_gclk};
    assign wb_we = {nwb_we[LANES-2:0], eq_wb_we};
    assign wb_addr = {nwb_addr[8*LANES-9:0], eq_wb_addr};
    assign wb_data = {nwb_data[32*LANES-33:0], eq_wb_data};
    assign wb_mask = {nwb_mask[32*LANES-33:0], eq_wb_mask};
    assign up_job_done = {lane_job_done[LANES-2:0], 1'b0};
    assign ssr_a_rdata[31:0] = 32'd0;
    assign ssr_b_rdata[31:0] = 32'd0;

    // register port, crossings and reset synchronizers
    og2deq_regs #(
        .LANES (LANES)
    ) u_regs (
        .clk_cfg       (clk_cfg),
        .rst_cfg_n     (rst_cfg_n),
        .clk_rd        (clk_rd),
        .rst_rd_n      (rst_rd_n),
        .scan_mode     (scan_mode),
        .cfg_req       (cfg_req),
        .cfg_we        (cfg_we),
        .cfg_addr      (cfg_addr),
        .cfg_wdata     (cfg_wdata),
        .cfg_ack       (cfg_ack),
        .cfg_rdata     (cfg_rdata),
        .rst_rd_sync_n (rst_n),
        .eq_step       (eq_step),
        .ic_step       (ic_step),
        .apr_weight    (apr_weight),
        .eq_seed       (eq_seed),
        .ic_seed       (ic_seed),
        .seed_load     (seed_load),
        .ready         (ready),
        .drain_cmd     (drain_cmd),
        .clear_cmd     (clear_cmd),
        .boundary      (boundary),
        .rot_err       (rot_err),
        .drained       (drained),
        .draining      (draining),
        .in_flight     (in_flight),
        .rot_count     (rot_count)
    );

    // global phase
    always @(posedge clk_rd or negedge rst_n) begin
        if (!rst_n) begin
            phase <= 1'b0;
        end else begin
            phase <= ~phase;
        end
    end

    // intake
    og2deq_intake #(
        .LANES (LANES)
    ) u_intake (
        .clk       (clk_rd),
        .rst_n     (rst_n),
        .smp_valid (smp_valid),
        .smp_beam  (smp_beam),
        .smp_data  (smp_data),
        .ready     (ready),
        .drain_cmd (drain_cmd),
        .clear_cmd (clear_cmd),
        .pipe_idle (pipe_idle),
        .rot_valid (rot_valid),
        .rot_data  (rot_data),
        .rot_pad   (rot_pad),
        .boundary  (boundary),
        .rot_err   (rot_err),
        .drained   (drained),
        .draining  (draining),
        .in_flight (in_flight),
        .rot_count (rot_count)
    );

    // equalizer and its root gate
    // The gate also opens for seed_load, which comes from the ungated
    // register port while the equalizer may be idle, and it stays open while
    // rst_n is low, as the lane gates do.
    og2deq_clock_gate u_cg_eq (
        .clk         (clk_rd),
        .enable      (rot_valid | eq_busy | seed_load | ~rst_n),
        .test_enable (scan_en),
        .gclk        (eq_gclk)
    );

    og2deq_equalizer u_eq (
        .clk       (eq_gclk),
        .rst_n     (rst_n),
        .rot_valid (rot_valid),
        .rot_data  (rot_data),
        .rot_pad   (rot_pad),
        .eq_step   (eq_step),
        .eq_seed   (eq_seed),
        .seed_load (seed_load),
        .busy      (eq_busy),
        .eq_valid  (eq_valid),
        .eq_beam   (eq_beam),
        .eq_pad    (),
        .eq_sample (),
        .wb_we     (eq_wb_we),
        .wb_addr   (eq_wb_addr),
        .wb_data   (eq_wb_data),
        .wb_mask   (eq_wb_mask)
    );

    // detector lanes
    genvar n;
    generate
        for (n = 0; n < LANES; n = n + 1) begin : g_lane
            og2deq_lane #(
                .FIRST (n == 0),
                .LAST  (n == LANES - 1)
            ) u_lane (
                .clk         (clk_rd),
                .rst_n       (rst_n),
                .scan_en     (scan_en),
                .scan_mode   (scan_mode),
                .phase       (phase),
                .ic_step     (ic_step),
                .apr_weight  (apr_weight),
                .ic_seed     (ic_seed),
                .seed_load   (seed_load),
                .eq_valid    ((n == 0) ? eq_valid : 1'b0),
                .eq_beam     ((n == 0) ? eq_beam : 3'd0),
                .up_job_done (up_job_done[n]),
                .wb_clk      (wb_clk[n]),
                .wb_we       (wb_we[n]),
                .wb_addr     (wb_addr[8*n +: 8]),
                .wb_data     (wb_data[32*n +: 32]),
                .wb_mask     (wb_mask[32*n +: 32]),
                .ssr_a_re    (ssr_a_re[n]),
                .ssr_a_addr  (ssr_a_addr[8*n +: 8]),
                .ssr_a_rdata (ssr_a_rdata[32*n +: 32]),
                .ssr_b_re    (ssr_b_re[n]),
                .ssr_b_addr  (ssr_b_addr[8*n +: 8]),
                .ssr_b_rdata (ssr_b_rdata[32*n +: 32]),
                .ssw_we      (ssw_we[n]),
                .ssw_addr    (ssw_addr[8*n +: 8]),
                .ssw_data    (ssw_data[32*n +: 32]),
                .nwb_we      (nwb_we[n]),
                .nwb_addr    (nwb_addr[8*n +: 8]),
                .nwb_data    (nwb_data[32*n +: 32]),
                .nwb_mask    (nwb_mask[32*n +: 32]),
                .rob_we      (rob_we[n]),
                .rob_addr    (rob_addr[8*n +: 8]),
                .rob_data    (rob_data[32*n +: 32]),
                .rob_mask    (rob_mask[32*n +: 32]),
                .gclk        (lane_gclk[n]),
                .active      (lane_active[n]),
                .job_done    (lane_job_done[n]),
                .idle        (lane_idle[n])
            );
        end
    endgenerate

    // soft-symbol stores, store n between lanes n and n+1
    generate
        for (n = 0; n < LANES - 1; n = n + 1) begin : g_soft
            og2deq_soft_store u_ss (
                .clk           (clk_rd),
                .scan_en       (scan_en),
                .scan_mode     (scan_mode),
                .writer_active (lane_active[n]),
                .reader_active (lane_active[n+1]),
                .a_re          (ssr_a_re[n+1]),
                .a_addr        (ssr_a_addr[8*(n+1) +: 8]),
                .a_rdata       (ssr_a_rdata[32*(n+1) +: 32]),
                .w_we          (ssw_we[n]),
                .w_addr        (ssw_addr[8*n +: 8]),
                .w_data        (ssw_data[32*n +: 32]),
                .b_re          (ssr_b_re[n+1]),
                .b_addr        (ssr_b_addr[8*(n+1) +: 8]),
                .b_rdata       (ssr_b_rdata[32*(n+1) +: 32])
            );
        end
    endgenerate

    // output
    og2deq_output u_out (
        .clk       (clk_rd),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .scan_mode (scan_mode),
        .job_done  (lane_job_done[LANES-1]),
        .rob_clk   (lane_gclk[LANES-1]),
        .rob_we    (rob_we[LANES-1]),
        .rob_addr  (rob_addr[8*LANES-8 +: 8]),
        .rob_data  (rob_data[32*LANES-32 +: 32]),
        .rob_mask  (rob_mask[32*LANES-32 +: 32]),
        .dec_valid (dec_valid),
        .dec_beam  (dec_beam),
        .dec_bit   (dec_bit),
        .dec_llr   (dec_llr),
        .idle      (out_idle)
    );

    assign pipe_idle = (&lane_idle) & out_idle;

    // chains are stitched in the layout
    assign scan_out = 9'd0;

endmodule
