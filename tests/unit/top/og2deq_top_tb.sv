`timescale 1ns/1ps

module og2deq_top_tb #(
    parameter LANES = 3
);

    reg         clk_rd = 1'b0;
    reg         clk_cfg = 1'b0;
    reg         rst_rd_n = 1'b0;
    reg         rst_cfg_n = 1'b0;
    reg         smp_valid = 1'b0;
    reg  [2:0]  smp_beam = 3'd0;
    reg  [7:0]  smp_data = 8'd0;
    reg         cfg_req = 1'b0;
    reg         cfg_we = 1'b0;
    reg  [11:0] cfg_addr = 12'd0;
    reg  [31:0] cfg_wdata = 32'd0;
    wire        dec_valid;
    wire [2:0]  dec_beam;
    wire        dec_bit;
    wire [5:0]  dec_llr;
    wire        cfg_ack;
    wire [31:0] cfg_rdata;
    wire [8:0]  scan_out;
    integer     errors = 0;
    integer     decisions = 0;
    reg  [31:0] rdata;
    integer     i;

    og2deq #(
        .LANES (LANES)
    ) dut (
        .clk_rd    (clk_rd),
        .rst_rd_n  (rst_rd_n),
        .smp_valid (smp_valid),
        .smp_beam  (smp_beam),
        .smp_data  (smp_data),
        .dec_valid (dec_valid),
        .dec_beam  (dec_beam),
        .dec_bit   (dec_bit),
        .dec_llr   (dec_llr),
        .clk_cfg   (clk_cfg),
        .rst_cfg_n (rst_cfg_n),
        .cfg_req   (cfg_req),
        .cfg_we    (cfg_we),
        .cfg_addr  (cfg_addr),
        .cfg_wdata (cfg_wdata),
        .cfg_ack   (cfg_ack),
        .cfg_rdata (cfg_rdata),
        .scan_mode (1'b0),
        .scan_en   (1'b0),
        .scan_in   (9'd0),
        .scan_out  (scan_out)
    );

    always #(3.7035) clk_rd = ~clk_rd;
    always #(10.0) clk_cfg = ~clk_cfg;

    initial begin
        #2ms;
        $display("BENCH FAIL watchdog");
        $finish;
    end

    // no control output unknown once the resets have acted
    always @(negedge clk_rd) begin
        if (rst_rd_n && $isunknown(dec_valid)) begin
            errors = errors + 1;
            $display("ERROR %0t dec_valid unknown", $time);
        end
        if (dec_valid === 1'b1) begin
            decisions = decisions + 1;
        end
    end

    always @(negedge clk_cfg) begin
        if (rst_cfg_n && ($isunknown(cfg_ack) || $isunknown(cfg_rdata) || scan_out != 9'd0)) begin
            errors = errors + 1;
            $display("ERROR %0t register port output unknown", $time);
        end
    end

    task automatic transfer(input bit we, input [11:0] addr, input [31:0] data, output [31:0] result);
        integer n;
        @(negedge clk_cfg);
        cfg_req = 1'b1;
        cfg_we = we;
        cfg_addr = addr;
        cfg_wdata = data;
        n = 0;
        result = 32'd0;
        while (cfg_ack !== 1'b1 && n < 500) begin
            @(negedge clk_cfg);
            n = n + 1;
        end
        result = cfg_rdata;
        if (n == 500) begin
            errors = errors + 1;
            $display("ERROR no acknowledge at %h", addr);
        end
        cfg_req = 1'b0;
        @(negedge clk_cfg);
    endtask

    initial begin
        #(100.0);
        rst_rd_n = 1'b1;
        rst_cfg_n = 1'b1;
        transfer(1'b0, 12'h000, 32'd0, rdata);
        if (rdata !== {16'h4F32, 8'(LANES), 8'h02}) begin
            errors = errors + 1;
            $display("ERROR ID %h", rdata);
        end
        transfer(1'b0, 12'h00C, 32'd0, rdata);
        if (rdata !== 32'd0) begin
            errors = errors + 1;
            $display("ERROR STATUS %h", rdata);
        end

        // a stretch of rotations, then a drain
        for (i = 0; i < 8 * 400; i = i + 1) begin
            @(negedge clk_rd);
            smp_valid = 1'b1;
            smp_beam = i % 8;
            smp_data = $urandom;
        end
        @(negedge clk_rd);
        smp_valid = 1'b0;
        transfer(1'b0, 12'h010, 32'd0, rdata);
        $display("ROT_COUNT %0d", rdata);
        if (rdata == 32'd0) begin
            errors = errors + 1;
            $display("ERROR no rotation counted");
        end
        transfer(1'b1, 12'h008, 32'h1, rdata);
        repeat (20000) @(negedge clk_rd);
        transfer(1'b0, 12'h00C, 32'd0, rdata);
        $display("STATUS %h after the drain, %0d decisions", rdata, decisions);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors", errors);
        end
        $finish;
    end

endmodule
