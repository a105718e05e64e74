// Scan shift of every chain of the scan-inserted ordos_dpr netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int DEPTH = 8192;
  localparam int MARGIN = 256;
  localparam real PERIOD_NS = 10.0;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Functional inputs stay low. With scan_en high every chained flop takes SI, so reset is not
  // needed. Unused spare flops have CLK, SE, SI and D tied low, keep their random start value and
  // drive nothing. A spare flop that a patch uses is chained like any other.
  ordos_dpr dut (
    .clk         (clk),
    .rst_n       (1'b0),
    .ring_clk    (ring_clk),
    .ring_rst_n  (1'b0),
    .pix_tdata   (64'd0),
    .pix_tvalid  (1'b0),
    .pix_tuser   (1'b0),
    .pix_tlast   (1'b0),
    .pix_tready  (),
    .rgb_tdata   (),
    .rgb_tvalid  (),
    .rgb_tuser   (),
    .rgb_tlast   (),
    .rgb_tready  (1'b0),
    .dmap_tdata  (),
    .dmap_tvalid (),
    .dmap_tuser  (),
    .dmap_tlast  (),
    .dmap_tready (1'b0),
    .ring_en     (1'b0),
    .ring_upd    (1'b0),
    .ring_di     (1'b0),
    .ring_do     (),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // both clocks at the shift period, in phase
  always begin
    #(PERIOD_NS / 2.0);
    clk = ~clk;
    ring_clk = ~ring_clk;
  end

  int length [CHAINS];
  int cycles;
  bit pattern [CHAINS][DEPTH];
  bit observed [CHAINS][DEPTH];
  int failures = 0;

  // Each chain gets its own maximal-length sequence, so only the true delay lines it up.
  task automatic make_patterns();
    logic [15:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 16'hace1 ^ 16'(chain * 16'h1357);
      for (int t = 0; t < DEPTH; t++) begin
        pattern[chain][t] = state[0];
        state = {state[0] ^ state[2] ^ state[3] ^ state[5], state[15:1]};
      end
    end
  endtask

  function automatic string polarity(input bit inverted);
    return inverted ? "inverted" : "true";
  endfunction

  // Returns the delay and polarity under which the output repeats the input, or -1.
  function automatic int find_delay(input int chain, output bit inverted);
    for (int delay = 1; delay + MARGIN <= cycles; delay++) begin
      bit aligned;
      inverted = observed[chain][delay] ^ pattern[chain][0];
      aligned = 1'b1;
      for (int t = delay; t < cycles; t++) begin
        if (observed[chain][t] != (pattern[chain][t - delay] ^ inverted)) begin
          aligned = 1'b0;
          break;
        end
      end
      if (aligned) return delay;
    end
    inverted = 1'b0;
    return -1;
  endfunction

  initial begin
    int longest;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $display("SCAN SHIFT FAIL: no length for chain %0d", chain);
        $finish;
      end
      if (length[chain] > longest) longest = length[chain];
    end
    cycles = longest + MARGIN;
    if (cycles >= DEPTH) begin
      $display("SCAN SHIFT FAIL: chains of %0d registers exceed the bench depth", longest);
      $finish;
    end
    make_patterns();

    // Two cycles let every clock gate latch its test enable before the pattern starts.
    repeat (2) @(negedge clk);

    // Inputs change and outputs are sampled at the falling edge, so observed[t] is the output
    // after t rising edges of the pattern.
    for (int t = 0; t < cycles; t++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][t];
      end
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][t + 1] = scan_out[chain];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      bit inverted;
      bit expect_inverted;
      int delay;
      delay = find_delay(chain, inverted);
      expect_inverted = length[chain] % 2 == 1;
      if (delay == length[chain] && inverted == expect_inverted) begin
        $display("chain %0d: %0d registers, pattern arrives after %0d cycles %s, as expected", chain,
                 length[chain], delay, polarity(inverted));
      end else if (delay < 0) begin
        $display("chain %0d: %0d registers, pattern never arrives at scan_out[%0d]", chain, length[chain],
                 chain);
        failures++;
      end else begin
        $display("chain %0d: %0d registers, pattern arrives after %0d cycles %s, expected %0d cycles %s", chain,
                 length[chain], delay, polarity(inverted), length[chain], polarity(expect_inverted));
        failures++;
      end
    end
    if (failures == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
