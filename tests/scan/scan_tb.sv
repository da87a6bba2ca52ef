`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = 9;
  localparam int MARGIN = 16;
  localparam int MAX_SHOWN = 20;
  localparam real HALF_PERIOD = 20.0;

  logic clk_rd = 1'b0;
  logic clk_cfg = 1'b0;
  logic [8:0] scan_in = 9'd0;
  wire [8:0] scan_out;
  wire dec_valid;
  wire [2:0] dec_beam;
  wire dec_bit;
  wire [5:0] dec_llr;
  wire cfg_ack;
  wire [31:0] cfg_rdata;

  // shift mode with both resets held inactive
  og2deq dut (
    .clk_rd(clk_rd),
    .rst_rd_n(1'b1),
    .smp_valid(1'b0),
    .smp_beam(3'd0),
    .smp_data(8'd0),
    .dec_valid(dec_valid),
    .dec_beam(dec_beam),
    .dec_bit(dec_bit),
    .dec_llr(dec_llr),
    .clk_cfg(clk_cfg),
    .rst_cfg_n(1'b1),
    .cfg_req(1'b0),
    .cfg_we(1'b0),
    .cfg_addr(12'd0),
    .cfg_wdata(32'd0),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .scan_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // both clocks at the shift period, rising together
  always #(HALF_PERIOD) clk_rd = ~clk_rd;
  always #(HALF_PERIOD) clk_cfg = ~clk_cfg;

  int length [CHAINS];
  int polarity [CHAINS];
  bit pattern [CHAINS][$];
  int mismatches [CHAINS];
  int checked [CHAINS];
  int shown = 0;
  int unsigned random_state = 1;

  // comma-separated decimal numbers, one a chain
  task automatic read_list(input string text, output int values [CHAINS]);
    int count = 0;
    for (int i = 0; i < CHAINS; i++)
      values[i] = 0;
    for (int k = 0; k < text.len() && count < CHAINS; k++) begin
      if (text[k] == ",")
        count++;
      else if (text[k] >= "0" && text[k] <= "9")
        values[count] = values[count] * 10 + (text[k] - "0");
    end
  endtask

  function automatic bit next_bit();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state[7];
  endfunction

  int seed = 1;
  int cycles = 0;
  int total = 0;
  string lengths;
  string inverted;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    random_state = seed * 32'h9E37_79B9 + 1;

    // lengths and polarity from the traced netlist
    if (!$value$plusargs("lengths=%s", lengths) || !$value$plusargs("inverted=%s", inverted)) begin
      $display("SCAN FAIL: no chain lengths given");
      $finish;
    end
    read_list(lengths, length);
    read_list(inverted, polarity);
    for (int i = 0; i < CHAINS; i++) begin
      if (length[i] < 1) begin
        $display("SCAN FAIL: no length for chain %0d", i);
        $finish;
      end
      for (int k = 0; k < length[i] + MARGIN; k++)
        pattern[i].push_back(next_bit());
      if (2 * length[i] + MARGIN > cycles)
        cycles = 2 * length[i] + MARGIN;
    end

    // sample before driving, so bit k leaves after exactly length shifts
    @(negedge clk_rd);
    for (int t = 0; t < cycles; t++) begin
      for (int i = 0; i < CHAINS; i++) begin
        if (t >= length[i] && t < 2 * length[i] + MARGIN) begin
          checked[i]++;
          if (scan_out[i] !== (pattern[i][t - length[i]] ^ polarity[i][0])) begin
            mismatches[i]++;
            if (shown < MAX_SHOWN)
              $display("SCAN FAIL: chain %0d bit %0d: expected %0b, got %0b at shift %0d", i, t - length[i],
                       pattern[i][t - length[i]] ^ polarity[i][0], scan_out[i], t);
            shown++;
          end
        end
      end
      for (int i = 0; i < CHAINS; i++)
        scan_in[i] = t < length[i] + MARGIN ? pattern[i][t] : 1'b0;
      @(negedge clk_rd);
    end

    for (int i = 0; i < CHAINS; i++) begin
      $display("chain %0d: %0d flops, %0d bits checked, %0d mismatches", i, length[i], checked[i], mismatches[i]);
      total += mismatches[i];
    end
    if (total == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL: %0d mismatches", total);
    $finish;
  end

endmodule
