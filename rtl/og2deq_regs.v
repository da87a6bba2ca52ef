module og2deq_regs #(
    parameter LANES = 3
) (
    input          clk_cfg,
    input          rst_cfg_n,
    input          clk_rd,
    input          rst_rd_n,
    input          scan_mode,
    input          cfg_req,
    input          cfg_we,
    input  [11:0]  cfg_addr,
    input  [31:0]  cfg_wdata,
    output         cfg_ack,
    output [31:0]  cfg_rdata,
    output         rst_rd_sync_n,
    output [3:0]   eq_step,
    output [3:0]   ic_step,
    output [2:0]   apr_weight,
    output [109:0] eq_seed,
    output [47:0]  ic_seed,
    output         seed_load,
    output         ready,
    output         drain_cmd,
    output         clear_cmd,
    input          boundary,
    input          rot_err,
    input          drained,
    input          draining,
    input          in_flight,
    input  [31:0]  rot_count
);

    wire         rst_cfg_sync_n;
    wire         settings_req;
    wire [168:0] settings_hold;
    wire         settings_ack;
    wire         reload_req;
    wire         reload_ack;
    wire         command_req;
    wire [1:0]   command_hold;
    wire         command_ack;
    wire         status_req;
    wire [35:0]  status_hold;
    wire         status_ack;

    // reset synchronizers
    og2deq_reset_sync u_cfg_reset (
        .clk       (clk_cfg),
        .rst_in_n  (rst_cfg_n),
        .scan_mode (scan_mode),
        .rst_out_n (rst_cfg_sync_n)
    );

    og2deq_reset_sync u_rd_reset (
        .clk       (clk_rd),
        .rst_in_n  (rst_rd_n),
        .scan_mode (scan_mode),
        .rst_out_n (rst_rd_sync_n)
    );

    // clk_cfg side
    og2deq_regs_cfg #(
        .LANES (LANES)
    ) u_cfg (
        .clk           (clk_cfg),
        .rst_n         (rst_cfg_sync_n),
        .cfg_req       (cfg_req),
        .cfg_we        (cfg_we),
        .cfg_addr      (cfg_addr),
        .cfg_wdata     (cfg_wdata),
        .cfg_ack       (cfg_ack),
        .cfg_rdata     (cfg_rdata),
        .settings_req  (settings_req),
        .settings_hold (settings_hold),
        .settings_ack  (settings_ack),
        .reload_req    (reload_req),
        .reload_ack    (reload_ack),
        .command_req   (command_req),
        .command_hold  (command_hold),
        .command_ack   (command_ack),
        .status_req    (status_req),
        .status_hold   (status_hold),
        .status_ack    (status_ack)
    );

    // clk_rd side
    og2deq_settings_cross u_settings (
        .clk           (clk_rd),
        .rst_n         (rst_rd_sync_n),
        .settings_req  (settings_req),
        .settings_hold (settings_hold),
        .settings_ack  (settings_ack),
        .reload_req    (reload_req),
        .reload_ack    (reload_ack),
        .boundary      (boundary),
        .eq_step       (eq_step),
        .ic_step       (ic_step),
        .apr_weight    (apr_weight),
        .eq_seed       (eq_seed),
        .ic_seed       (ic_seed),
        .seed_load     (seed_load),
        .ready         (ready)
    );

    og2deq_command_cross u_command (
        .clk          (clk_rd),
        .rst_n        (rst_rd_sync_n),
        .ready        (ready),
        .command_req  (command_req),
        .command_hold (command_hold),
        .command_ack  (command_ack),
        .drain_cmd    (drain_cmd),
        .clear_cmd    (clear_cmd)
    );

    og2deq_status_cross u_status (
        .clk         (clk_rd),
        .rst_n       (rst_rd_sync_n),
        .ready       (ready),
        .status_req  (status_req),
        .status_ack  (status_ack),
        .status_hold (status_hold),
        .rot_err     (rot_err),
        .drained     (drained),
        .draining    (draining),
        .in_flight   (in_flight),
        .rot_count   (rot_count)
    );

endmodule
