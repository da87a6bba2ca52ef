module og2deq_intake #(
    parameter LANES = 3
) (
    input             clk,
    input             rst_n,
    input             smp_valid,
    input      [2:0]  smp_beam,
    input      [7:0]  smp_data,
    input             ready,
    input             drain_cmd,
    input             clear_cmd,
    input             pipe_idle,
    output reg        rot_valid,
    output reg [63:0] rot_data,
    output reg [7:0]  rot_pad,
    output            boundary,
    output reg        rot_err,
    output reg        drained,
    output            draining,
    output            in_flight,
    output reg [31:0] rot_count
);

    localparam [3:0] DRAIN_WINDOWS = 2 * LANES;

    reg        in_valid;
    reg [2:0]  in_beam;
    reg [7:0]  in_data;
    reg        in_ready;

    reg [2:0]  position;
    reg        waiting;
    reg        armed;
    reg        padded;
    reg        finishing;
    reg        real_seen;
    reg [2:0]  idle_count;
    reg [3:0]  time_low;
    reg [3:0]  windows_left;
    reg [4:0]  settle;

    wire       take;
    wire       continues;
    wire       starts;
    wire       add;
    wire       breaks;
    wire       held;
    wire       arm;
    wire       pad_now;
    wire       complete;
    wire       real_pass;
    wire       window_end;
    wire [3:0] windows_base;
    wire [3:0] windows_next;
    wire       real_next;
    wire       stop;
    wire       end_drain;
    wire       quiet;
    integer    i;

    // sample registers beside the pins, with ready delayed to match
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
            in_beam <= 3'd0;
            in_data <= 8'd0;
            in_ready <= 1'b0;
        end else begin
            in_valid <= smp_valid;
            in_beam <= smp_beam;
            in_data <= smp_data;
            in_ready <= ready;
        end
    end

    // rotation check
    assign take = in_valid & in_ready;
    assign continues = ~waiting & (in_beam == position);
    assign starts = take & (in_beam == 3'd0);
    assign add = take & (continues | in_beam == 3'd0);
    assign breaks = take & ~waiting & ~continues;
    assign held = (position != 3'd0);

    // drain
    assign arm = drain_cmd & ~armed & ~finishing & (real_seen | held);
    assign pad_now = armed & ~in_valid & (idle_count == 3'd7);
    assign complete = (add & in_beam == 3'd7) | pad_now;
    assign real_pass = (add & in_beam == 3'd7) | (pad_now & held);
    assign window_end = complete & (time_low == 4'd15);
    assign windows_base = real_pass ? DRAIN_WINDOWS : windows_left;
    assign windows_next = (windows_base == 4'd0) ? 4'd0 : windows_base - {3'd0, window_end};
    assign real_next = real_seen | real_pass;
    assign stop = pad_now & (~real_next | windows_next == 4'd0);
    assign end_drain = starts & armed & padded;
    assign quiet = (settle == 5'd31);

    // rotation registers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rot_data <= 64'd0;
            rot_pad <= 8'd0;
        end else begin
            for (i = 0; i < 8; i = i + 1) begin
                if (add & in_beam == i) begin
                    rot_data[8 * i +: 8] <= in_data;
                    rot_pad[i] <= 1'b0;
                end else if (pad_now & i >= position) begin
                    rot_data[8 * i +: 8] <= 8'd0;
                    rot_pad[i] <= 1'b1;
                end
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            position <= 3'd0;
            waiting <= 1'b1;
            rot_valid <= 1'b0;
        end else begin
            rot_valid <= complete;
            if (add) begin
                position <= in_beam + 3'd1;
                waiting <= 1'b0;
            end else if (breaks) begin
                position <= 3'd0;
                waiting <= 1'b1;
            end else if (pad_now) begin
                position <= 3'd0;
            end
        end
    end

    // a break in the same cycle as a clear leaves the error set
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rot_err <= 1'b0;
        end else if (breaks) begin
            rot_err <= 1'b1;
        end else if (clear_cmd) begin
            rot_err <= 1'b0;
        end
    end

    // rotation index and drain windows
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            time_low <= 4'd0;
            windows_left <= 4'd0;
            rot_count <= 32'd0;
        end else if (complete) begin
            time_low <= time_low + 4'd1;
            windows_left <= windows_next;
            if (real_pass) begin
                rot_count <= rot_count + 32'd1;
            end
        end
    end

    // idle run while armed, counting the cycle of arming
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            idle_count <= 3'd0;
        end else if (in_valid | pad_now | ~(armed | arm)) begin
            idle_count <= 3'd0;
        end else begin
            idle_count <= idle_count + 3'd1;
        end
    end

    // drain state
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            armed <= 1'b0;
            padded <= 1'b0;
            finishing <= 1'b0;
            real_seen <= 1'b0;
            drained <= 1'b0;
        end else begin
            if (arm) begin
                armed <= 1'b1;
                padded <= 1'b0;
            end else if (stop | end_drain) begin
                armed <= 1'b0;
            end else if (pad_now) begin
                padded <= 1'b1;
            end

            // real_seen clears only when a drain completes. A read that ends
            // a drain, or starts while one is finishing, keeps it, so the
            // earlier read's decisions still count.
            if (finishing & quiet & ~starts) begin
                real_seen <= 1'b0;
            end else if (real_pass) begin
                real_seen <= 1'b1;
            end

            if (starts) begin
                finishing <= 1'b0;
            end else if (stop) begin
                finishing <= 1'b1;
            end else if (finishing & quiet) begin
                finishing <= 1'b0;
            end

            // a drain with nothing real inside completes at once
            if (starts | arm) begin
                drained <= 1'b0;
            end else if (drain_cmd & ~armed & ~finishing) begin
                drained <= 1'b1;
            end else if (finishing & quiet) begin
                drained <= 1'b1;
            end
        end
    end

    // pipe_idle can be high for a few cycles while the last rotation is still
    // in the equalizer or passing between lanes, so it must hold for 31 cycles.
    // The count starts saturated so that nothing is in flight after reset.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            settle <= 5'd31;
        end else if (~pipe_idle | windows_left != 4'd0 | armed) begin
            settle <= 5'd0;
        end else if (~quiet) begin
            settle <= settle + 5'd1;
        end
    end

    assign boundary = ~held;
    assign draining = armed | finishing;
    assign in_flight = held | real_seen | finishing;

endmodule
