module og2deq_lane_writer #(
    parameter LAST = 0
) (
    input         clk,
    input         rst_n,
    input         phase,
    input         trigger,
    input  [2:0]  beam,
    input  [3:0]  window,
    input         in_valid,
    input  [3:0]  in_index,
    input  [5:0]  app,
    input  [5:0]  ext,
    input         bit_in,
    input  [3:0]  soft_value,
    input         pad,
    input  [7:0]  y,
    output        nwb_we,
    output [7:0]  nwb_addr,
    output [31:0] nwb_data,
    output [31:0] nwb_mask,
    output        ssw_we,
    output [7:0]  ssw_addr,
    output [31:0] ssw_data,
    output        rob_we,
    output [7:0]  rob_addr,
    output [31:0] rob_data,
    output [31:0] rob_mask,
    output        job_done
);

    reg  [2:0] job_beam;
    reg  [3:0] job_window;
    wire [3:0] time_index;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            job_beam <= 3'd0;
            job_window <= 4'd0;
        end else if (trigger) begin
            job_beam <= beam;
            job_window <= window;
        end
    end

    // output r is time 16j + 15 - r
    assign time_index = ~in_index;

    generate
        if (LAST) begin : g_reorder
            reg        rob_we_reg;
            reg [7:0]  rob_addr_reg;
            reg [31:0] rob_data_reg;
            reg [31:0] rob_mask_reg;
            reg        rob_last;
            reg        done_reg;
            wire [5:0] app_clipped;

            // The decision LLR saturates symmetrically, because -32 has no
            // 5-bit magnitude in the decoder's sign-magnitude input.
            assign app_clipped = (app == 6'h20) ? 6'h21 : app;

            // one byte a cycle into the reorder buffer
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    rob_we_reg <= 1'b0;
                    rob_addr_reg <= 8'd0;
                    rob_data_reg <= 32'd0;
                    rob_mask_reg <= 32'd0;
                    rob_last <= 1'b0;
                    done_reg <= 1'b0;
                end else begin
                    rob_we_reg <= in_valid;
                    rob_last <= in_valid & (in_index == 4'd15);
                    done_reg <= rob_we_reg & rob_last;
                    if (in_valid) begin
                        rob_addr_reg <= {job_window[2:0], time_index, job_beam[2]};
                        rob_data_reg <= {4{pad, bit_in, app_clipped}};
                        rob_mask_reg <= 32'hFF << (8 * job_beam[1:0]);
                    end
                end
            end

            assign rob_we = rob_we_reg;
            assign rob_addr = rob_addr_reg;
            assign rob_data = rob_data_reg;
            assign rob_mask = rob_mask_reg;
            assign job_done = done_reg;
            assign nwb_we = 1'b0;
            assign nwb_addr = 8'd0;
            assign nwb_data = 32'd0;
            assign nwb_mask = 32'd0;
            assign ssw_we = 1'b0;
            assign ssw_addr = 8'd0;
            assign ssw_data = 32'd0;
        end else begin : g_pass
            reg        nwb_we_reg;
            reg [7:0]  nwb_addr_reg;
            reg [31:0] nwb_data_reg;
            reg [31:0] nwb_mask_reg;
            reg [27:0] collected;
            reg        ssw_we_reg;
            reg [7:0]  ssw_addr_reg;
            reg [31:0] ssw_data_reg;
            reg        ssw_pending;
            reg        ssw_last;
            reg        done_reg;
            wire       word_done;
            wire       word_ready;

            // entries for the next lane's window buffer, one a cycle
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    nwb_we_reg <= 1'b0;
                    nwb_addr_reg <= 8'd0;
                    nwb_data_reg <= 32'd0;
                    nwb_mask_reg <= 32'd0;
                end else begin
                    nwb_we_reg <= in_valid;
                    if (in_valid) begin
                        nwb_addr_reg <= {job_beam, job_window[1:0], time_index[3:1]};
                        nwb_data_reg <= {2{1'b0, pad, ext, y}};
                        nwb_mask_reg <= time_index[0] ? 32'hFFFF0000 : 32'h0000FFFF;
                    end
                end
            end

            // eight soft symbols a word, written only in cycles with phase 0
            assign word_done = in_valid & (in_index[2:0] == 3'd7);
            assign word_ready = word_done | ssw_pending;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    collected <= 28'd0;
                    ssw_data_reg <= 32'd0;
                    ssw_addr_reg <= 8'd0;
                    ssw_last <= 1'b0;
                    ssw_pending <= 1'b0;
                    ssw_we_reg <= 1'b0;
                    done_reg <= 1'b0;
                end else begin
                    if (in_valid) begin
                        collected <= {collected[23:0], soft_value};
                    end
                    if (word_done) begin
                        ssw_data_reg <= {collected, soft_value};
                        ssw_addr_reg <= {job_beam, job_window, ~in_index[3]};
                        ssw_last <= in_index[3];
                    end
                    ssw_we_reg <= word_ready & phase;
                    ssw_pending <= word_ready & ~phase;
                    done_reg <= ssw_we_reg & ssw_last;
                end
            end

            assign nwb_we = nwb_we_reg;
            assign nwb_addr = nwb_addr_reg;
            assign nwb_data = nwb_data_reg;
            assign nwb_mask = nwb_mask_reg;
            assign ssw_we = ssw_we_reg;
            assign ssw_addr = ssw_addr_reg;
            assign ssw_data = ssw_data_reg;
            assign job_done = done_reg;
            assign rob_we = 1'b0;
            assign rob_addr = 8'd0;
            assign rob_data = 32'd0;
            assign rob_mask = 32'd0;
        end
    endgenerate

endmodule
