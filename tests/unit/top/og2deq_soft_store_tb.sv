`timescale 1ns/1ps

module og2deq_soft_store_tb;

    reg         clk = 1'b0;
    reg         writer_active = 1'b0;
    reg         reader_active = 1'b0;
    reg         a_re = 1'b0;
    reg  [7:0]  a_addr = 8'd0;
    reg         w_we = 1'b0;
    reg  [7:0]  w_addr = 8'd0;
    reg  [31:0] w_data = 32'd0;
    reg         b_re = 1'b0;
    reg  [7:0]  b_addr = 8'd0;
    reg         collide = 1'b0;
    wire [31:0] a_rdata;
    wire [31:0] b_rdata;
    reg  [31:0] image [0:255];
    integer     errors = 0;
    integer     i;
    integer     k;

    og2deq_soft_store dut (
        .clk           (clk),
        .scan_en       (1'b0),
        .scan_mode     (1'b0),
        .writer_active (writer_active),
        .reader_active (reader_active),
        .a_re          (a_re),
        .a_addr        (a_addr),
        .a_rdata       (a_rdata),
        .w_we          (w_we),
        .w_addr        (w_addr),
        .w_data        (w_data),
        .b_re          (b_re),
        .b_addr        (b_addr),
        .b_rdata       (b_rdata)
    );

    always #(3.7035) clk = ~clk;

    initial begin
        #1ms;
        $display("BENCH FAIL watchdog");
        $finish;
    end

    // a read in cycle t is checked from edge t+2 on
    reg        a_pending [0:1];
    reg        b_pending [0:1];
    reg [31:0] a_expect [0:1];
    reg [31:0] b_expect [0:1];
    reg [31:0] a_held;
    reg [31:0] b_held;
    reg        a_valid = 1'b0;
    reg        b_valid = 1'b0;

    initial begin
        a_pending[0] = 1'b0;
        a_pending[1] = 1'b0;
        b_pending[0] = 1'b0;
        b_pending[1] = 1'b0;
    end

    always @(posedge clk) begin
        #(0.5);
        if (a_pending[1]) begin
            a_held = a_expect[1];
            a_valid = 1'b1;
        end
        if (b_pending[1]) begin
            b_held = b_expect[1];
            b_valid = 1'b1;
        end
        if (a_valid && a_rdata !== a_held) begin
            errors = errors + 1;
            $display("ERROR %0t port a %h, expected %h", $time, a_rdata, a_held);
        end
        if (b_valid && b_rdata !== b_held) begin
            errors = errors + 1;
            $display("ERROR %0t port b %h, expected %h", $time, b_rdata, b_held);
        end
        a_pending[1] = a_pending[0];
        a_expect[1] = a_expect[0];
        b_pending[1] = b_pending[0];
        b_expect[1] = b_expect[0];
    end

    // stimulus on the falling edge
    // The reader keeps its gate open one cycle past its last read so that the
    // data register is clocked.
    initial begin
        if ($test$plusargs("collide")) begin
            collide = 1'b1;
        end
        // fill every word first, since an unwritten word reads unknown
        for (i = 0; i < 256; i = i + 1) begin
            @(negedge clk);
            writer_active = 1'b1;
            w_we = 1'b1;
            w_addr = i;
            w_data = $urandom;
            image[i] = w_data;
        end
        for (i = 0; i < 4000; i = i + 1) begin
            @(negedge clk);
            writer_active = ($urandom % 4) != 0;
            reader_active = ($urandom % 4) != 0;
            k = $urandom % 4;
            w_we = writer_active && (i % 2 == 0) && k != 0;
            w_addr = $urandom;
            w_data = $urandom;
            b_re = reader_active && (i % 2 == 1) && k != 0;
            b_addr = $urandom;
            a_re = reader_active && ($urandom % 2);
            a_addr = $urandom;
            if (a_re && w_we && a_addr == w_addr) begin
                a_re = 1'b0;
            end
            if (collide && i == 3000) begin
                b_re = 1'b1;
                w_we = 1'b1;
            end
            if (a_re || b_re) begin
                reader_active = 1'b1;
            end
            if (a_pending[0] || b_pending[0]) begin
                reader_active = 1'b1;
            end
            if (w_we) begin
                writer_active = 1'b1;
            end
            a_pending[0] = a_re;
            a_expect[0] = image[a_addr];
            b_pending[0] = b_re && !w_we;
            b_expect[0] = image[b_addr];
            if (w_we) begin
                image[w_addr] = w_data;
            end
        end
        @(negedge clk);
        a_re = 1'b0;
        b_re = 1'b0;
        w_we = 1'b0;
        repeat (4) @(negedge clk);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors", errors);
        end
        $finish;
    end

endmodule
