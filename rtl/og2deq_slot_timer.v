module og2deq_slot_timer (
    input            clk,
    input            rst_n,
    input            trigger,
    output reg       run,
    output reg [3:0] count
);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run <= 1'b0;
            count <= 4'd0;
        end else if (trigger) begin
            run <= 1'b1;
            count <= 4'd0;
        end else if (run) begin
            run <= count != 4'd15;
            count <= count + 4'd1;
        end
    end

endmodule
