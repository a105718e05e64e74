// Self-checking top-level testbench of ordos_dpr
`timescale 1ns/1ps

module ordos_dpr_tb;

  localparam int FRAMES_MAX = 64;
  localparam int INPUT_MAX = 32768;
  localparam int RGB_MAX = 32768;
  localparam int DMAP_MAX = 32768;
  localparam int CHAIN_BITS = 252;
  localparam int SAMPLES = CHAIN_BITS + 12;
  localparam int ERRORS_MAX = 12;
  localparam int UPDATE_RESET_ERRORS_MAX = 64;

  // run selection
  string test_name;
  string case_name;
  int unsigned seed;
  real period_ns;
  int timeout_us;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [63:0] pix_tdata = '0;
  logic pix_tvalid = 1'b0;
  logic pix_tuser = 1'b0;
  logic pix_tlast = 1'b0;
  wire pix_tready;
  wire [95:0] rgb_tdata;
  wire rgb_tvalid;
  wire rgb_tuser;
  wire rgb_tlast;
  logic rgb_tready = 1'b0;
  wire [15:0] dmap_tdata;
  wire dmap_tvalid;
  wire dmap_tuser;
  wire dmap_tlast;
  logic dmap_tready = 1'b0;
  logic ring_en = 1'b0;
  logic ring_upd = 1'b0;
  logic ring_di = 1'b0;
  wire ring_do;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  ordos_dpr dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .pix_tdata   (pix_tdata),
    .pix_tvalid  (pix_tvalid),
    .pix_tuser   (pix_tuser),
    .pix_tlast   (pix_tlast),
    .pix_tready  (pix_tready),
    .rgb_tdata   (rgb_tdata),
    .rgb_tvalid  (rgb_tvalid),
    .rgb_tuser   (rgb_tuser),
    .rgb_tlast   (rgb_tlast),
    .rgb_tready  (rgb_tready),
    .dmap_tdata  (dmap_tdata),
    .dmap_tvalid (dmap_tvalid),
    .dmap_tuser  (dmap_tuser),
    .dmap_tlast  (dmap_tlast),
    .dmap_tready (dmap_tready),
    .ring_en     (ring_en),
    .ring_upd    (ring_upd),
    .ring_di     (ring_di),
    .ring_do     (ring_do),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // clocks
  initial begin
    int period_ps;
    int high_ps;
    real high_ns;
    real low_ns;
    period_ns = 0.943;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    high_ns = high_ps / 1000.0;
    low_ns = (period_ps - high_ps) / 1000.0;
    forever begin
      #(low_ns);
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  end

  // The ring clock starts at an odd offset so that its edges walk across the clk period.
  initial begin
    #(1.337);
    forever begin
      ring_clk = 1'b1;
      #(2.5);
      ring_clk = 1'b0;
      #(2.5);
    end
  end

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // case files
  logic [255:0] config_words [FRAMES_MAX];
  logic [107:0] count_words [FRAMES_MAX];
  logic [67:0] input_beats [INPUT_MAX];
  logic [99:0] rgb_beats [RGB_MAX];
  logic [19:0] dmap_beats [DMAP_MAX];

  int frames;
  int input_start [FRAMES_MAX];
  int input_count [FRAMES_MAX];
  int rgb_start [FRAMES_MAX];
  int rgb_count [FRAMES_MAX];
  int dmap_start [FRAMES_MAX];
  int dmap_count [FRAMES_MAX];
  logic [7:0] frame_flags [FRAMES_MAX];
  int frame_pairs [FRAMES_MAX];
  int frame_rows [FRAMES_MAX];

  // run state
  int errors = 0;
  int errors_max = ERRORS_MAX;
  bit checking = 1'b0;
  int rgb_index = 0;
  int rgb_limit = 0;
  int dmap_index = 0;
  int dmap_limit = 0;
  int rgb_received = 0;
  int dmap_received = 0;
  longint rgb_first_cycle = -1;
  longint rgb_last_cycle = -1;
  longint dmap_first_cycle = -1;
  longint dmap_last_cycle = -1;
  realtime rgb_first_time = 0;
  realtime rgb_last_time = 0;
  int accepted = 0;
  realtime input_last_time = 0;
  bit source_abort = 1'b0;
  bit expect_disabled = 1'b0;
  int source_mode = 0;
  int rgb_sink_mode = 0;
  int dmap_sink_mode = 0;
  bit dmap_hold = 1'b0;
  int gaps_even = 0;
  int gaps_odd = 0;
  int input_blocked = 0;
  int input_blocked_run = 0;
  int rgb_stalled_cycles = 0;
  int dmap_stalled_cycles = 0;
  int unsigned random_state [3];
  logic [251:0] chain_word = '0;
  bit ring_samples [SAMPLES];
  int ring_offset = -1;
  bit helper_busy = 1'b0;
  logic [251:0] helper_word;

  // reporting
  task automatic report_error(input string text);
    errors++;
    $display("ERROR %0.3f ns %s: %s", $realtime, test_name, text);
    if (errors >= errors_max) begin
      $display("stopping after %0d errors", errors);
      finish_run();
    end
  endtask

  task automatic finish_run();
    $display("run %s on case %s: %0d RGB and %0d disparity beats checked, %0d input beats accepted, %0d cycles",
             test_name, case_name, rgb_received, dmap_received, accepted, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  endtask

  function automatic int unsigned draw(input int stream, input int unsigned range);
    int unsigned state;
    state = random_state[stream];
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    random_state[stream] = state;
    return state % range;
  endfunction

  // configuration fields
  function automatic int pairs_of(input logic [251:0] word);
    int width_q;
    width_q = int'(word[24:16]);
    if (width_q < 16) width_q = 16;
    if (width_q > 256) width_q = 256;
    return 2 * width_q;
  endfunction

  function automatic int rows_of(input logic [251:0] word);
    int height;
    height = int'(word[37:25]);
    if (height < 4) height = 4;
    return height;
  endfunction

  function automatic string rgb_place(input int index);
    for (int k = 0; k < frames; k++) begin
      if (index >= rgb_start[k] && index < rgb_start[k] + rgb_count[k]) begin
        return $sformatf("frame %0d row %0d pair %0d", k, (index - rgb_start[k]) / frame_pairs[k],
                         (index - rgb_start[k]) % frame_pairs[k]);
      end
    end
    return "past the last frame";
  endfunction

  function automatic string dmap_place(input int index);
    for (int k = 0; k < frames; k++) begin
      if (index >= dmap_start[k] && index < dmap_start[k] + dmap_count[k]) begin
        return $sformatf("frame %0d row %0d pair %0d", k, (index - dmap_start[k]) / frame_pairs[k],
                         (index - dmap_start[k]) % frame_pairs[k]);
      end
    end
    return "past the last frame";
  endfunction

  // case loading
  task automatic load_case();
    string folder;
    int loaded;
    int input_total;
    int rgb_total;
    int dmap_total;
    folder = {"tests/cases/", case_name, "/"};
    for (int i = 0; i < FRAMES_MAX; i++) begin
      config_words[i] = '1;
      count_words[i] = '1;
    end
    for (int i = 0; i < INPUT_MAX; i++) input_beats[i] = '1;
    for (int i = 0; i < RGB_MAX; i++) rgb_beats[i] = '1;
    for (int i = 0; i < DMAP_MAX; i++) dmap_beats[i] = '1;
    $readmemh({folder, "config.hex"}, config_words);
    $readmemh({folder, "counts.hex"}, count_words);
    $readmemh({folder, "input.hex"}, input_beats);
    $readmemh({folder, "rgb.hex"}, rgb_beats);
    $readmemh({folder, "dmap.hex"}, dmap_beats);

    frames = 0;
    while (frames < FRAMES_MAX && config_words[frames][255:252] == 4'h0) frames++;
    loaded = 0;
    while (loaded < FRAMES_MAX && count_words[loaded][107:104] == 4'h0) loaded++;
    if (frames == 0 || loaded != frames) begin
      report_error($sformatf("case %s: %0d configuration lines and %0d count lines", case_name, frames, loaded));
      finish_run();
    end

    input_total = 0;
    rgb_total = 0;
    dmap_total = 0;
    for (int k = 0; k < frames; k++) begin
      frame_flags[k] = count_words[k][103:96];
      input_start[k] = input_total;
      input_count[k] = int'(count_words[k][95:64]);
      rgb_start[k] = rgb_total;
      rgb_count[k] = int'(count_words[k][63:32]);
      dmap_start[k] = dmap_total;
      dmap_count[k] = int'(count_words[k][31:0]);
      frame_pairs[k] = pairs_of(config_words[k][251:0]);
      frame_rows[k] = rows_of(config_words[k][251:0]);
      input_total += input_count[k];
      rgb_total += rgb_count[k];
      dmap_total += dmap_count[k];
    end
    if (input_total > INPUT_MAX || rgb_total > RGB_MAX || dmap_total > DMAP_MAX) begin
      report_error($sformatf("case %s is larger than the bench's memories", case_name));
      finish_run();
    end
    loaded = 0;
    while (loaded < INPUT_MAX && input_beats[loaded][67:66] == 2'b00) loaded++;
    if (loaded != input_total) report_error($sformatf("input.hex holds %0d beats, counts.hex %0d", loaded, input_total));
    loaded = 0;
    while (loaded < RGB_MAX && rgb_beats[loaded][99:98] == 2'b00) loaded++;
    if (loaded != rgb_total) report_error($sformatf("rgb.hex holds %0d beats, counts.hex %0d", loaded, rgb_total));
    loaded = 0;
    while (loaded < DMAP_MAX && dmap_beats[loaded][19:18] == 2'b00) loaded++;
    if (loaded != dmap_total) report_error($sformatf("dmap.hex holds %0d beats, counts.hex %0d", loaded, dmap_total));
    if (errors != 0) finish_run();
    $display("case %s: %0d frames, %0d input, %0d RGB and %0d disparity beats", case_name, frames, input_total,
             rgb_total, dmap_total);
  endtask

  // output checks
  // With tally set, RGB beats are counted instead of reported: those equal to the expected beat, and those
  // equal to the beat tally_other places further on in rgb.hex, the same pixels under another configuration.
  bit tally = 1'b0;
  int tally_other = 0;
  int tally_received = 0;
  int tally_expected = 0;
  int tally_matched_other = 0;

  always @(posedge clk) begin
    if (checking && rgb_tvalid && rgb_tready) begin
      if (tally) begin
        tally_received++;
        if (rgb_index < rgb_limit && {rgb_tlast, rgb_tuser, rgb_tdata} == rgb_beats[rgb_index][97:0]) begin
          tally_expected++;
        end
        if (rgb_index + tally_other >= 0 && rgb_index + tally_other < RGB_MAX &&
            {rgb_tlast, rgb_tuser, rgb_tdata} == rgb_beats[rgb_index + tally_other][97:0]) begin
          tally_matched_other++;
        end
      end else if (rgb_index >= rgb_limit) begin
        report_error($sformatf("unexpected RGB beat %0d (%s): tlast %b tuser %b tdata %h", rgb_index,
                               rgb_place(rgb_index), rgb_tlast, rgb_tuser, rgb_tdata));
      end else if ({rgb_tlast, rgb_tuser, rgb_tdata} != rgb_beats[rgb_index][97:0]) begin
        report_error($sformatf("RGB beat %0d (%s): expected tlast %b tuser %b tdata %h, got tlast %b tuser %b tdata %h",
                               rgb_index, rgb_place(rgb_index), rgb_beats[rgb_index][97], rgb_beats[rgb_index][96],
                               rgb_beats[rgb_index][95:0], rgb_tlast, rgb_tuser, rgb_tdata));
      end
      if (rgb_first_cycle < 0) begin
        rgb_first_cycle = cycle;
        rgb_first_time = $realtime;
      end
      rgb_last_cycle = cycle;
      rgb_last_time = $realtime;
      rgb_index++;
      rgb_received++;
    end
  end

  always @(posedge clk) begin
    if (checking && dmap_tvalid && dmap_tready) begin
      if (dmap_index >= dmap_limit) begin
        report_error($sformatf("unexpected disparity beat %0d (%s): tlast %b tuser %b tdata %h", dmap_index,
                               dmap_place(dmap_index), dmap_tlast, dmap_tuser, dmap_tdata));
      end else if ({dmap_tlast, dmap_tuser, dmap_tdata} != dmap_beats[dmap_index][17:0]) begin
        report_error($sformatf("disparity beat %0d (%s): expected tlast %b tuser %b disp %0d conf %0d, got tlast %b tuser %b disp %0d conf %0d",
                               dmap_index, dmap_place(dmap_index), dmap_beats[dmap_index][17], dmap_beats[dmap_index][16],
                               $signed(dmap_beats[dmap_index][11:0]), dmap_beats[dmap_index][15:12], dmap_tlast, dmap_tuser,
                               $signed(dmap_tdata[11:0]), dmap_tdata[15:12]));
      end
      if (dmap_first_cycle < 0) dmap_first_cycle = cycle;
      dmap_last_cycle = cycle;
      dmap_index++;
      dmap_received++;
    end
  end

  // stream rules and reset behaviour
  // Outputs are judged only once the first reset has acted, because a netlist starts from any state.
  logic [2:0] reset_history = 3'b111;
  logic rgb_waiting = 1'b0;
  logic [97:0] rgb_waiting_beat;
  logic dmap_waiting = 1'b0;
  logic [17:0] dmap_waiting_beat;
  wire rules_off = !checking || !rst_n || reset_history != 3'b111;

  always @(posedge clk) begin
    reset_history <= {reset_history[1:0], rst_n};
    if (!rst_n && reset_history[1:0] == 2'b00) checking <= 1'b1;
    if (!rst_n && reset_history[1:0] == 2'b00 && (pix_tready || rgb_tvalid || dmap_tvalid)) begin
      report_error($sformatf("during the pixel reset: pix_tready %b rgb_tvalid %b dmap_tvalid %b", pix_tready,
                             rgb_tvalid, dmap_tvalid));
    end
    if (expect_disabled && pix_tready) begin
      report_error("pix_tready high after the pixel reset before any update was applied");
    end
  end

  always @(posedge clk) begin
    if (rules_off) begin
      rgb_waiting <= 1'b0;
      dmap_waiting <= 1'b0;
    end else begin
      if (rgb_waiting && !rgb_tvalid) begin
        report_error("rgb_tvalid fell without a transfer");
      end else if (rgb_waiting && {rgb_tlast, rgb_tuser, rgb_tdata} != rgb_waiting_beat) begin
        report_error($sformatf("RGB beat changed while stalled: %h became %h", rgb_waiting_beat,
                               {rgb_tlast, rgb_tuser, rgb_tdata}));
      end
      if (dmap_waiting && !dmap_tvalid) begin
        report_error("dmap_tvalid fell without a transfer");
      end else if (dmap_waiting && {dmap_tlast, dmap_tuser, dmap_tdata} != dmap_waiting_beat) begin
        report_error($sformatf("disparity beat changed while stalled: %h became %h", dmap_waiting_beat,
                               {dmap_tlast, dmap_tuser, dmap_tdata}));
      end
      rgb_waiting <= rgb_tvalid && !rgb_tready;
      rgb_waiting_beat <= {rgb_tlast, rgb_tuser, rgb_tdata};
      dmap_waiting <= dmap_tvalid && !dmap_tready;
      dmap_waiting_beat <= {dmap_tlast, dmap_tuser, dmap_tdata};
    end
  end

  // stall statistics
  always @(posedge clk) begin
    if (pix_tvalid && !pix_tready && rst_n) begin
      input_blocked++;
      input_blocked_run++;
    end else begin
      input_blocked_run = 0;
    end
    if (rgb_tvalid && !rgb_tready) rgb_stalled_cycles++;
    if (dmap_tvalid && !dmap_tready) dmap_stalled_cycles++;
  end

  // sinks
  int rgb_run = 0;
  bit rgb_run_ready = 1'b1;
  int dmap_run = 0;
  bit dmap_run_ready = 1'b1;

  task automatic pick_run(input int mode, input int stream, output bit ready, output int length);
    int pick;
    if (mode == 0) begin
      ready = 1'b1;
      length = 1;
    end else if (mode == 1) begin
      ready = draw(stream, 100) >= 8;
      length = ready ? 4 + int'(draw(stream, 60)) : 1 + int'(draw(stream, 6));
    end else begin
      ready = draw(stream, 100) >= 40;
      if (ready) begin
        length = 1 + int'(draw(stream, 40));
      end else begin
        pick = int'(draw(stream, 100));
        if (pick < 50) length = 1 + int'(draw(stream, 3));
        else if (pick < 85) length = 4 + int'(draw(stream, 28));
        else length = 60 + int'(draw(stream, 200));
      end
    end
  endtask

  always @(posedge clk) begin
    if (rgb_run <= 0) pick_run(rgb_sink_mode, 1, rgb_run_ready, rgb_run);
    rgb_run--;
    rgb_tready <= rgb_run_ready;
    if (dmap_run <= 0) pick_run(dmap_sink_mode, 2, dmap_run_ready, dmap_run);
    dmap_run--;
    dmap_tready <= dmap_run_ready && !dmap_hold;
  end

  // source
  function automatic int source_gap();
    int pick;
    if (source_mode == 0) return 0;
    if (source_mode == 1) return draw(0, 100) < 5 ? 1 + int'(draw(0, 3)) : 0;
    if (draw(0, 100) >= 25) return 0;
    pick = int'(draw(0, 100));
    if (pick < 60) return 1;
    if (pick < 90) return 2 + int'(draw(0, 4));
    return 6 + int'(draw(0, 35));
  endfunction

  // Inputs change at the falling edge, because Verilator runs a blocking write after an edge ahead of the
  // design's own processes at that edge.
  task automatic present(input int index);
    @(negedge clk);
    pix_tvalid = 1'b1;
    pix_tlast = input_beats[index][65];
    pix_tuser = input_beats[index][64];
    pix_tdata = input_beats[index][63:0];
  endtask

  task automatic source_idle();
    @(negedge clk);
    pix_tvalid = 1'b0;
  endtask

  // Sends beats first to first+count-1, each held until taken. source_abort ends the block at once.
  task automatic send_block(input int first, input int count);
    int gap;
    int waited;
    for (int i = first; i < first + count; i++) begin
      gap = source_gap();
      if (gap > 0) begin
        if ((i - first) % 2 == 0) gaps_even++;
        else gaps_odd++;
        source_idle();
        repeat (gap) @(posedge clk);
      end
      present(i);
      waited = 0;
      @(posedge clk);
      while (!pix_tready && !source_abort && waited < 30000) begin
        @(posedge clk);
        waited++;
      end
      if (source_abort) break;
      if (!pix_tready) begin
        report_error($sformatf("input beat %0d not taken for %0d cycles; RGB beat %0d of %0d, disparity beat %0d of %0d",
                               i, waited, rgb_index, rgb_limit, dmap_index, dmap_limit));
        finish_run();
      end
      accepted++;
      input_last_time = $realtime;
    end
    source_idle();
  endtask

  // pixel domain helpers
  task automatic clocks(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic expect_frames(input int first, input int last);
    rgb_index = rgb_start[first];
    dmap_index = dmap_start[first];
    rgb_limit = rgb_start[last] + rgb_count[last];
    dmap_limit = dmap_start[last] + dmap_count[last];
  endtask

  task automatic wait_outputs(input int last, input int budget);
    int waited;
    int rgb_end;
    int dmap_end;
    rgb_end = rgb_start[last] + rgb_count[last];
    dmap_end = dmap_start[last] + dmap_count[last];
    waited = 0;
    while ((rgb_index < rgb_end || dmap_index < dmap_end) && waited < budget) begin
      @(posedge clk);
      waited++;
    end
    if (rgb_index < rgb_end || dmap_index < dmap_end) begin
      report_error($sformatf("frame %0d incomplete %0d cycles after its last input: RGB beat %0d of %0d (next %s), disparity beat %0d of %0d (next %s), last RGB beat at %0.3f ns",
                             last, budget, rgb_index - rgb_start[last], rgb_count[last], rgb_place(rgb_index),
                             dmap_index - dmap_start[last], dmap_count[last], dmap_place(dmap_index), rgb_last_time));
    end
  endtask

  // ring domain helpers
  task automatic ring_cycles(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

  // Shifts word in, bit 0 first, and samples ring_do at every edge. With end_reset set, ring_rst_n rises
  // in the cycle of the first shift.
  task automatic ring_shift_now(input logic [251:0] word, input bit end_reset);
    for (int i = 0; i < SAMPLES; i++) begin
      @(negedge ring_clk);
      if (end_reset && i == 0) ring_rst_n = 1'b1;
      ring_en = i < CHAIN_BITS;
      ring_di = i < CHAIN_BITS ? word[i] : 1'b0;
      @(posedge ring_clk);
      ring_samples[i] = ring_do;
    end
  endtask

  task automatic ring_shift(input logic [251:0] word);
    ring_shift_now(word, 1'b0);
    chain_word = word;
  endtask

  task automatic ring_pulse();
    @(negedge ring_clk);
    ring_upd = 1'b1;
    @(negedge ring_clk);
    ring_upd = 1'b0;
  endtask

  task automatic ring_update();
    ring_pulse();
    ring_cycles(2);
  endtask

  task automatic apply_config(input logic [251:0] word);
    ring_shift(word);
    expect_disabled = 1'b0;
    ring_update();
    ring_cycles(16);
  endtask

  // chain bit j as shifted out by the last ring_shift
  function automatic logic [251:0] ring_read();
    logic [251:0] word;
    for (int j = 0; j < CHAIN_BITS; j++) word[j] = ring_samples[j + ring_offset];
    return word;
  endfunction

  // Finds where chain bit 0 lies among the samples from the configuration bits of a known word.
  task automatic ring_calibrate(input logic [251:0] word);
    int found;
    bit same;
    found = 0;
    for (int offset = 0; offset + CHAIN_BITS <= SAMPLES; offset++) begin
      same = 1'b1;
      for (int j = 12; j < CHAIN_BITS; j++) begin
        if (ring_samples[offset + j] != word[j]) same = 1'b0;
      end
      if (same) begin
        if (found == 0) ring_offset = offset;
        found++;
      end
    end
    if (found != 1) begin
      report_error($sformatf("the configuration read back through ring_do matches at %0d offsets, not one", found));
      finish_run();
    end
    $display("ring_do shows chain bit 0 at sample %0d after the first shift", ring_offset);
  endtask

  // Loads the status into the chain with an update of the current word, and shifts it out.
  task automatic read_status(output logic [11:0] status);
    logic [251:0] word;
    word = chain_word;
    ring_update();
    ring_shift(word);
    if (ring_offset < 0) ring_calibrate(word);
    word = ring_read();
    if (word[251:12] != chain_word[251:12]) begin
      report_error($sformatf("configuration bits read back through the ring differ: expected %h, got %h",
                             chain_word[251:12], word[251:12]));
    end
    status = word[11:0];
    $display("status at %0.3f ns: pending %b dropped %b err_tlast %b err_tuser %b frame_count %0d", $realtime,
             status[0], status[1], status[2], status[3], status[11:4]);
  endtask

  task automatic check_status(input logic [11:0] status, input logic [11:0] expected, input logic [11:0] mask,
                              input string when);
    if ((status & mask) != (expected & mask)) begin
      report_error($sformatf("status %s: expected pending %b dropped %b err_tlast %b err_tuser %b frame_count %0d, got pending %b dropped %b err_tlast %b err_tuser %b frame_count %0d",
                             when, expected[0], expected[1], expected[2], expected[3], expected[11:4], status[0],
                             status[1], status[2], status[3], status[11:4]));
    end
  endtask

  // resets at power-up
  task automatic power_up();
    ring_cycles(4);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    clocks(4);
    @(negedge clk);
    rst_n = 1'b1;
    clocks(4);
  endtask

  // A frame that an early tuser ends runs straight into the next one.
  function automatic bit is_chained(input int k);
    int start;
    start = -1;
    for (int i = input_start[k]; i < input_start[k] + input_count[k]; i++) begin
      if (start < 0 && input_beats[i][64]) start = i;
    end
    if (start < 0) return 1'b0;
    return input_start[k] + input_count[k] - start < frame_pairs[k] * frame_rows[k];
  endfunction

  // Runs frames first to last with their configurations. The next configuration is shifted in while
  // the current update is still pending and while the frame runs, and it is applied after the frame's
  // last input beat, so the update waits for that frame's drain and its acknowledge returns mid-shift.
  task automatic run_frames(input int first, input int last, input bit status_reads);
    logic [11:0] status;
    logic [7:0] flags;
    bit changed;
    expect_frames(first, last);
    flags = '0;
    for (int k = first; k <= last; k++) begin
      changed = k == first || config_words[k] != config_words[k - 1];
      if (changed) begin
        if (k == first || status_reads) ring_shift(config_words[k][251:0]);
        wait (!helper_busy);
        expect_disabled = 1'b0;
        ring_update();
      end
      if (!status_reads && k < last && config_words[k + 1] != config_words[k]) begin
        helper_busy = 1'b1;
        helper_word = config_words[k + 1][251:0];
        fork
          begin
            ring_shift(helper_word);
            helper_busy = 1'b0;
          end
        join_none
      end
      if (changed) ring_cycles(16);
      send_block(input_start[k], input_count[k]);
      flags |= frame_flags[k];
      if (status_reads && !is_chained(k)) begin
        wait_outputs(k, 20000);
        clocks(200);
        read_status(status);
        read_status(status);
        check_status(status, {8'(k + 1), flags[1], flags[0], 2'b00}, 12'hfff, $sformatf("after frame %0d", k));
        flags = '0;
      end
    end
    wait_outputs(last, 40000);
  endtask

  task automatic quiet_end(input int count);
    clocks(count);
    if (rgb_index != rgb_limit || dmap_index != dmap_limit) begin
      report_error($sformatf("at the end RGB beat %0d of %0d, disparity beat %0d of %0d", rgb_index, rgb_limit,
                             dmap_index, dmap_limit));
    end
  endtask

  // runs
  task automatic run_workload();
    real pixels;
    real disparities;
    realtime idle_start;
    power_up();
    run_frames(0, 0, 1'b0);
    pixels = 2.0 * rgb_received / real'(rgb_last_cycle - rgb_first_cycle + 1);
    disparities = dmap_received / real'(dmap_last_cycle - dmap_first_cycle + 1);
    $display("FIGURE pixels_per_cycle %0.4f", pixels);
    $display("FIGURE disparities_per_cycle %0.4f", disparities);
    if (pixels < 2.0) report_error($sformatf("%0.4f pixels a cycle, below 2", pixels));
    if (disparities < 1.0) report_error($sformatf("%0.4f disparities a cycle, below 1", disparities));

    // idle with the clock running
    clocks(200);
    idle_start = $realtime;
    clocks(2000);
    $display("FIGURE load_start_ns %0.3f", rgb_first_time);
    $display("FIGURE load_end_ns %0.3f", input_last_time);
    $display("FIGURE idle_start_ns %0.3f", idle_start);
    $display("FIGURE idle_end_ns %0.3f", $realtime);
    quiet_end(1);
  endtask

  task automatic run_plain(input int source, input int sinks);
    source_mode = source;
    rgb_sink_mode = sinks;
    dmap_sink_mode = sinks;
    power_up();
    run_frames(0, frames - 1, 1'b0);
    quiet_end(300);
  endtask

  // The bench is held to twelve runs, so the edges case follows the shift case in the same run.
  task automatic run_shift();
    run_plain(0, 0);
    case_name = "edges";
    load_case();
    run_frames(0, frames - 1, 1'b0);
    quiet_end(300);
  endtask

  task automatic run_stalls();
    run_plain(2, 2);
    $display("input gaps before even beats %0d, odd beats %0d; input held %0d cycles; RGB stalled %0d, disparity stalled %0d cycles",
             gaps_even, gaps_odd, input_blocked, rgb_stalled_cycles, dmap_stalled_cycles);
    if (gaps_even == 0 || gaps_odd == 0) report_error("input gaps did not fall at both slot parities");
    if (input_blocked == 0) report_error("the output stalls never held the input");
  endtask

  task automatic run_malformed();
    logic [11:0] status;
    power_up();
    chain_word = config_words[0][251:0];
    apply_config(chain_word);
    read_status(status);
    check_status(status, 12'h000, 12'hfff, "after power-up");
    run_frames(0, frames - 1, 1'b1);
    quiet_end(300);
  endtask

  // One frame and then an idle source: every beat up to the last tlast must leave.
  task automatic run_idle();
    power_up();
    run_frames(0, 0, 1'b0);
    quiet_end(1000);
  endtask

  // Sends frame k with an extra tlast on pair 5 of row 1. That sets err_tlast and leaves both outputs as
  // they are, because rows are counted from the configuration.
  task automatic send_stray_tlast(input int k);
    int index;
    index = input_start[k] + frame_pairs[k] + 5;
    input_beats[index][65] = ~input_beats[index][65];
    expect_frames(k, k);
    send_block(input_start[k], input_count[k]);
    input_beats[index][65] = ~input_beats[index][65];
    wait_outputs(k, 20000);
    clocks(200);
  endtask

  // Issues ring_upd with the input unit between frames and asserts rst_n for 8 cycles. rst_n is driven low
  // at the falling clk edge that follows the delay-th rising edge after the ring_clk edge that samples
  // ring_upd.
  task automatic update_with_reset(input int delay);
    @(negedge ring_clk);
    ring_upd = 1'b1;
    @(posedge ring_clk);
    fork
      begin
        @(negedge ring_clk);
        ring_upd = 1'b0;
      end
      begin
        clocks(delay);
        @(negedge clk);
        rst_n = 1'b0;
        clocks(8);
        @(negedge clk);
        rst_n = 1'b1;
      end
    join
    ring_cycles(16);
  endtask

  task automatic run_reset_pixel();
    logic [11:0] status;
    logic [11:0] snapshot;
    logic [7:0] flags;
    int counted;
    logic [251:0] word;
    int ready_cycles;
    int pairs;
    int base;
    pairs = frame_pairs[0];
    if (frames < 3 || config_words[2] != config_words[1]) begin
      report_error("case reset needs three frames, frame 2 under the configuration of frame 1");
      finish_run();
    end
    power_up();
    apply_config(config_words[0][251:0]);
    expect_frames(0, 0);

    // frame 0 cut by a pixel reset while the source goes on
    fork
      begin
        send_block(input_start[0], input_count[0]);
        send_block(input_start[1], input_count[1]);
      end
      begin
        wait (accepted >= 3 * pairs + 37);
        @(negedge clk);
        rst_n = 1'b0;
        clocks(8);
        @(negedge clk);
        rst_n = 1'b1;
        clocks(3);
        $display("pixel reset at frame 0 row 3 pair 37 done at %0.3f ns", $realtime);
        expect_disabled = 1'b1;
        expect_frames(1, 1);
        clocks(200);
        apply_config(config_words[1][251:0]);
      end
    join
    wait_outputs(1, 20000);

    // frame 2 cut by a pixel reset while dmap_tready is held low, with an update issued inside the reset
    rgb_limit = rgb_start[2] + rgb_count[2];
    dmap_limit = dmap_start[2] + dmap_count[2];
    base = accepted;
    fork
      begin
        send_block(input_start[2], input_count[2]);
      end
      begin
        wait (accepted >= base + 4 * pairs + 11);
        dmap_hold = 1'b1;
        ring_shift(config_words[2][251:0]);
        @(posedge clk);
        for (int waited = 0; input_blocked_run < 100 && waited < 5000; waited++) @(posedge clk);
        if (input_blocked_run < 100) report_error("the input was never held while dmap_tready was low");
        @(negedge clk);
        rst_n = 1'b0;
        source_abort = 1'b1;
        $display("pixel reset with dmap_tready low at %0.3f ns, input held %0d cycles", $realtime, input_blocked_run);
        ring_pulse();
      end
    join
    clocks(40);
    expect_frames(2, 2);
    source_abort = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    pix_tvalid = 1'b1;
    pix_tlast = input_beats[input_start[2]][65];
    pix_tuser = input_beats[input_start[2]][64];
    pix_tdata = input_beats[input_start[2]][63:0];
    fork
      begin
        clocks(20);
        dmap_hold = 1'b0;
      end
      begin
        int waited;
        waited = 0;
        @(posedge clk);
        while (!pix_tready && waited < 400) begin
          @(posedge clk);
          waited++;
        end
        if (!pix_tready) begin
          report_error("the update issued during the pixel reset was not applied after it");
          finish_run();
        end
        $display("first beat of frame 2 taken in the first ready cycle, %0d cycles after the reset", waited + 1);
        accepted++;
        send_block(input_start[2] + 1, input_count[2] - 1);
      end
    join
    wait_outputs(2, 20000);

    // the pixel reset cleared the count, so only frame 2 is counted
    clocks(200);
    read_status(status);
    read_status(status);
    check_status(status, {8'd1, 4'h0}, 12'hfff, "after the pixel resets and frame 2");

    // an update with enable 0 holds the input until the next update, then frame 2 runs again
    word = config_words[2][251:0];
    word[12] = 1'b0;
    apply_config(word);
    expect_frames(2, 2);
    present(input_start[2]);
    ready_cycles = 0;
    repeat (300) begin
      @(posedge clk);
      if (pix_tready) ready_cycles++;
    end
    if (ready_cycles != 0) report_error($sformatf("pix_tready high in %0d cycles with enable 0", ready_cycles));
    fork
      apply_config(config_words[2][251:0]);
      begin
        @(posedge clk);
        while (!pix_tready) @(posedge clk);
        accepted++;
        send_block(input_start[2] + 1, input_count[2] - 1);
      end
    join
    wait_outputs(2, 20000);

    // pixel resets around the edge that applies an update
    // Two frames have been counted since the second pixel reset.
    counted = 2;
    send_stray_tlast(2);
    counted++;
    flags = frame_flags[2] | 8'h01;

    // The request rises one ring_clk edge (5.3 clk cycles) after the edge that samples ring_upd, and the
    // update is applied at the 8th or 9th clk edge after that one. rst_n sampled at edge delay+1 clears the
    // pixel domain at edge delay+2, so a delay up to 6 comes before the update, one of 8 or more after it,
    // and 7 can go either way. The status read is either the snapshot or, taken after the reset, all 0.
    for (int delay = 3; delay <= 10; delay++) begin
      snapshot = {8'(counted), flags[1], flags[0], 2'b00};
      update_with_reset(delay);
      read_status(status);
      if (status == snapshot) begin
        $display("rst_n sampled %0d clk edges after ring_upd: update applied before the reset", delay + 1);
        if (delay < 7) report_error($sformatf("update applied before a pixel reset sampled %0d clk edges after ring_upd", delay + 1));
      end else if (status == 12'h000) begin
        $display("rst_n sampled %0d clk edges after ring_upd: update applied after the reset", delay + 1);
        if (delay > 7) report_error($sformatf("snapshot cleared by a pixel reset sampled %0d clk edges after ring_upd", delay + 1));
      end else begin
        report_error($sformatf("status with rst_n sampled %0d clk edges after ring_upd is neither frame_count %0d err_tlast %b err_tuser %b nor 0: got pending %b dropped %b err_tlast %b err_tuser %b frame_count %0d",
                               delay + 1, snapshot[11:4], snapshot[2], snapshot[3], status[0], status[1], status[2],
                               status[3], status[11:4]));
      end
      apply_config(config_words[2][251:0]);
      send_stray_tlast(2);
      counted = 1;
    end
    quiet_end(300);
  endtask

  // one-cycle ring resets around an update
  typedef enum int {TAKEN, DROPPED} ring_outcome_t;

  // Issues ring_upd, drives ring_rst_n low for one ring_clk cycle so that it is sampled offset edges after
  // the edge that samples ring_upd, and issues a second ring_upd in the first cycle after the release.
  task automatic update_with_ring_reset(input int offset);
    for (int index = 0; index <= offset + 1; index++) begin
      @(negedge ring_clk);
      ring_upd = index == 0 || index == offset + 1;
      ring_rst_n = index != offset;
    end
    @(negedge ring_clk);
    ring_upd = 1'b0;
  endtask

  // The reset cleared the chain, so the update after the release loads only the status bits. Taken, it
  // reads pending 0 and dropped 0. Dropped, it reads both as 1.
  task automatic ring_reset_outcome(input string phase, input ring_outcome_t expected, output bit taken);
    logic [251:0] word;
    ring_shift(chain_word);
    word = ring_read();
    taken = word[1:0] == 2'b00;
    if (word[251:2] != '0 || word[0] != word[1]) begin
      report_error($sformatf("ring reset %s: the update after the release left %h in the chain, the status of neither a taken nor a dropped update",
                             phase, word));
    end else begin
      $display("ring reset %s: update after the release %0s", phase, taken ? "taken" : "dropped and flagged");
    end
    if (expected == DROPPED && taken) begin
      report_error($sformatf("ring reset %s: the update after the release was taken (pending 0 dropped 0), not dropped and flagged",
                             phase));
    end
    if (expected == TAKEN && !taken) begin
      report_error($sformatf("ring reset %s: the update after the release was not taken (pending %b dropped %b)", phase,
                             word[0], word[1]));
    end
  endtask

  // A taken update carries the cleared chain, so once applied it disables the block. A dropped one leaves
  // the block enabled and pix_tready high.
  task automatic ring_reset_effect(input string phase, input bit taken);
    int ready_cycles;
    ready_cycles = 0;
    repeat (100) begin
      @(posedge clk);
      if (pix_tready) ready_cycles++;
    end
    if (taken && ready_cycles != 0) begin
      report_error($sformatf("ring reset %s: the update after the release reads as taken, but pix_tready was high in %0d of 100 cycles, so the pixel domain never applied it (stale acknowledge)",
                             phase, ready_cycles));
    end
    if (!taken && ready_cycles != 100) begin
      report_error($sformatf("ring reset %s: the update after the release reads as dropped, but pix_tready was high in only %0d of 100 cycles",
                             phase, ready_cycles));
    end
  endtask

  // The update is issued between frames and restored afterwards, and the status read that follows must
  // find nothing pending and the frame count unchanged.
  task automatic ring_reset_between_frames(input int offset, input string label, input ring_outcome_t expected,
                                           input int count);
    logic [11:0] status;
    string phase;
    bit taken;
    phase = $sformatf("sampled %0d ring_clk edges after ring_upd (%s)", offset, label);
    update_with_ring_reset(offset);
    ring_cycles(16);
    ring_reset_outcome(phase, expected, taken);
    ring_reset_effect(phase, taken);
    ring_update();
    ring_cycles(16);
    read_status(status);
    check_status(status, {8'(count), 4'h0}, 12'hfff, {"after the ring reset ", phase});
  endtask

  task automatic run_reset_ring();
    logic [11:0] status;
    logic [251:0] pattern;
    logic [251:0] word;
    string phase;
    bit taken;
    int base;
    if (frames < 3 || config_words[2] != config_words[1]) begin
      report_error("case reset needs three frames, frame 2 under the configuration of frame 1");
      finish_run();
    end
    source_mode = 1;
    power_up();
    chain_word = config_words[0][251:0];
    apply_config(chain_word);
    read_status(status);
    check_status(status, 12'h000, 12'hfff, "after power-up");
    run_frames(0, 0, 1'b0);
    expect_frames(1, 2);
    apply_config(config_words[1][251:0]);
    for (int j = 0; j < CHAIN_BITS; j++) pattern[j] = draw(0, 2) == 1;
    pattern[0] = 1'b1;
    pattern[251] = 1'b1;

    fork
      begin
        send_block(input_start[1], input_count[1]);
        send_block(input_start[2], input_count[2]);
      end
      begin
        wait (accepted >= input_start[1] + 8);

        // ring reset in the middle of a shift, then a shift from its first cycle
        for (int i = 0; i < 60; i++) begin
          @(negedge ring_clk);
          ring_en = 1'b1;
          ring_di = config_words[1][i];
        end
        @(negedge ring_clk);
        ring_rst_n = 1'b0;
        ring_di = 1'b1;
        ring_cycles(3);
        if (ring_do !== 1'b0) report_error("ring_do is not 0 during the ring reset");
        $display("ring reset at %0.3f ns, with %0d input beats taken", $realtime, accepted);
        ring_shift_now(pattern, 1'b1);
        word = ring_read();
        if (word != '0) report_error($sformatf("the chain holds %h after the ring reset, not 0", word));
        ring_shift(config_words[1][251:0]);
        word = ring_read();
        if (word != pattern) begin
          report_error($sformatf("pattern shifted from the first cycle after the ring reset: expected %h, got %h",
                                 pattern, word));
        end

        // an update while one is pending
        ring_pulse();
        ring_update();
        ring_shift(config_words[1][251:0]);
        word = ring_read();
        status = word[11:0];
        $display("status after two close updates: pending %b dropped %b", status[0], status[1]);
        check_status(status, 12'h003, 12'h00f, "after an update while one was pending");
        if (word[251:12] != config_words[1][251:12]) report_error("configuration bits changed by the dropped update");
      end
    join
    wait_outputs(2, 20000);
    clocks(100);

    // ring_upd with ring_en: the update is taken and the chain holds still
    @(negedge ring_clk);
    ring_upd = 1'b1;
    ring_en = 1'b1;
    ring_di = 1'b1;
    @(negedge ring_clk);
    ring_upd = 1'b0;
    ring_en = 1'b0;
    ring_di = 1'b0;
    ring_cycles(2);
    ring_shift(config_words[1][251:0]);
    word = ring_read();
    status = word[11:0];
    if (word[251:12] != config_words[1][251:12]) begin
      report_error($sformatf("the chain moved under ring_upd with ring_en: expected %h, got %h", config_words[1][251:12],
                             word[251:12]));
    end
    check_status(status, 12'h000, 12'h00f, "after the dropped update");
    read_status(status);
    check_status(status, {8'd3, 4'h0}, 12'hfff, "after all frames");

    // one-cycle ring resets around an update between frames
    // Between frames the acknowledge is high at edges 2 to 4 after the edge that samples ring_upd, so a
    // reset sampled at edges 1 to 3 interrupts it. The reset clears the handshake, so the update in the
    // first cycle after the release is taken in every phase and must be applied.
    ring_reset_between_frames(0, "with ring_upd", TAKEN, 3);
    ring_reset_between_frames(1, "acknowledge high, first edge", TAKEN, 3);
    ring_reset_between_frames(2, "acknowledge high, second edge", TAKEN, 3);
    ring_reset_between_frames(3, "acknowledge high, third edge", TAKEN, 3);
    ring_reset_between_frames(4, "acknowledge falling", TAKEN, 3);
    ring_reset_between_frames(5, "acknowledge falling", TAKEN, 3);
    ring_reset_between_frames(6, "handshake ending", TAKEN, 3);
    ring_reset_between_frames(12, "handshake done", TAKEN, 3);

    // one-cycle ring reset before the acknowledge rises, with the update waiting for the drain of frame 2
    phase = "sampled 2 ring_clk edges after ring_upd during frame 2 (acknowledge not risen)";
    expect_frames(2, 2);
    base = accepted;
    fork
      begin
        send_block(input_start[2], input_count[2]);
      end
      begin
        wait (accepted >= base + 2 * frame_pairs[2]);
        update_with_ring_reset(2);
        if (accepted >= base + input_count[2]) report_error($sformatf("ring reset %s: frame 2 ended first", phase));
        ring_cycles(16);
        ring_reset_outcome(phase, TAKEN, taken);
      end
    join
    wait_outputs(2, 20000);
    clocks(200);
    ring_reset_effect(phase, taken);
    ring_update();
    ring_cycles(16);
    read_status(status);
    check_status(status, {8'd4, 4'h0}, 12'hfff, {"after the ring reset ", phase});
    quiet_end(300);
  endtask

  // updates across a pixel reset
  // Frame 0 of the case runs under configuration A and frame 1 under B, which is A with bayer 2, on the
  // same pixels. Every RGB beat of the two frames differs, so a frame's RGB beats tell B from A, and under
  // the defaults (enable 0) no beat is taken at all.
  localparam int UPDATE_RESET_CYCLES = 4;
  localparam int UPDATE_RESET_STARTS = 12;

  // With both sinks ready and the source valid in every cycle, the last RGB beat of a frame is transferred
  // one clk edge after the edge that ends the drain and applies a waiting update.
  localparam int APPLY_TO_LAST_RGB = 1;

  // Issues ring_upd and returns at the ring_clk edge at which the registered update acts (edge a).
  task automatic issue_update();
    @(negedge ring_clk);
    ring_upd = 1'b1;
    @(negedge ring_clk);
    ring_upd = 1'b0;
    @(posedge ring_clk);
  endtask

  task automatic pixel_reset(input int length);
    @(negedge clk);
    rst_n = 1'b0;
    clocks(length);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // RGB beats of frame k are tallied against frame k's data and frame other's
  task automatic start_tally(input int k, input int other);
    expect_frames(k, k);
    tally_other = rgb_start[other] - rgb_start[k];
    tally_received = 0;
    tally_expected = 0;
    tally_matched_other = 0;
    tally = 1'b1;
  endtask

  // Offers frame k from its tuser beat with its RGB beats tallied. A first beat that is not taken within
  // 400 cycles leaves the frame out.
  task automatic tally_frame(input int k, input int other, output bit taken, output int received,
                             output int expected, output int matched_other);
    int waited;
    start_tally(k, other);
    present(input_start[k]);
    waited = 0;
    @(posedge clk);
    while (!pix_tready && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    taken = pix_tready;
    if (taken) begin
      accepted++;
      send_block(input_start[k] + 1, input_count[k] - 1);
      wait_outputs(k, 20000);
      clocks(20);
    end else begin
      source_idle();
    end
    tally = 1'b0;
    received = tally_received;
    expected = tally_expected;
    matched_other = tally_matched_other;
  endtask

  // Reports a frame 1 that did not run under B.
  task automatic judge_frame(input string label, input bit taken, input int received, input int expected,
                             input int matched_other, output bit under_b);
    string outcome;
    under_b = taken && received == rgb_count[1] && expected == rgb_count[1];
    if (!taken) begin
      outcome = "not taken, pix_tready low for 400 cycles";
    end else if (under_b) begin
      outcome = $sformatf("under B, %0d of %0d RGB beats as B", expected, rgb_count[1]);
    end else if (received == rgb_count[1] && matched_other == rgb_count[1]) begin
      outcome = $sformatf("under A, %0d of %0d RGB beats as A", matched_other, rgb_count[1]);
    end else begin
      outcome = $sformatf("%0d RGB beats, %0d as B and %0d as A", received, expected, matched_other);
    end
    $display("%s: frame 1 %s", label, outcome);
    if (!under_b) report_error($sformatf("%s: frame 1 %s, not under B", label, outcome));
  endtask

  // With A in force and the block idle, B is shifted in and issued, and rst_n is low for four cycles from
  // the start-th clk cycle after edge a. ring_upd is issued again in the first ring_clk cycle after the
  // reset with the chain still holding B, and must find the first update pending. Frame 1 then follows
  // with no other update, and A is shifted in while it runs, which also reads out the second update's
  // flags. The status read that applies A again must find nothing pending.
  task automatic update_across_reset(input int start, output bit pending, output bit under_b);
    logic [251:0] word;
    logic [11:0] status;
    string label;
    bit taken;
    int received;
    int expected;
    int matched_other;
    label = $sformatf("reset from clk cycle %0d after edge a", start);
    ring_shift(config_words[1][251:0]);
    issue_update();
    clocks(start);
    pixel_reset(UPDATE_RESET_CYCLES);
    @(negedge ring_clk);
    ring_upd = 1'b1;
    @(negedge ring_clk);
    ring_upd = 1'b0;
    ring_cycles(20);

    fork
      tally_frame(1, 0, taken, received, expected, matched_other);
      ring_shift(config_words[0][251:0]);
    join
    word = ring_read();
    pending = word[0];
    $display("%s: second ring_upd read pending %b dropped %b", label, word[0], word[1]);
    if (word[251:12] != config_words[1][251:12]) begin
      report_error($sformatf("%s: the chain moved under the second ring_upd: %h", label, word[251:12]));
    end
    if (word[1:0] != 2'b11) begin
      report_error($sformatf("%s: second ring_upd read pending %b dropped %b, not both 1", label, word[0], word[1]));
    end
    judge_frame(label, taken, received, expected, matched_other, under_b);

    read_status(status);
    check_status(status, 12'h000, 12'h003, {label, ", status read after frame 1"});
  endtask

  // With A in force and B in the chain, ring_upd is issued during frame 0 and waits for its drain. rst_n is
  // low for four cycles from the gap-th clk cycle after the edge that ends the drain and applies B. Frame 1
  // then follows with no other update.
  task automatic update_at_drain_reset(input int gap, output bit under_b);
    logic [251:0] word;
    logic [11:0] status;
    string label;
    bit taken;
    int received;
    int expected;
    int matched_other;
    int base;
    label = $sformatf("reset from clk cycle %0d after the drain", gap);
    ring_shift(config_words[1][251:0]);
    start_tally(0, 1);
    base = accepted;
    fork
      send_block(input_start[0], input_count[0]);
      begin
        wait (accepted >= base + 2 * frame_pairs[0]);
        ring_pulse();
      end
    join
    wait (rgb_index >= rgb_start[0] + rgb_count[0]);
    tally = 1'b0;
    if (accepted != base + input_count[0] || tally_received != rgb_count[0] || tally_expected != rgb_count[0]) begin
      report_error($sformatf("%s: frame 0 took %0d beats and left %0d RGB beats, %0d of them as A", label,
                             accepted - base, tally_received, tally_expected));
    end
    clocks(gap - APPLY_TO_LAST_RGB);
    pixel_reset(UPDATE_RESET_CYCLES);
    ring_cycles(20);

    fork
      tally_frame(1, 0, taken, received, expected, matched_other);
      ring_shift(config_words[0][251:0]);
    join
    word = ring_read();
    if (word[1:0] != 2'b00) begin
      report_error($sformatf("%s: ring_upd during frame 0 read pending %b dropped %b, not taken", label, word[0],
                             word[1]));
    end
    judge_frame(label, taken, received, expected, matched_other, under_b);

    read_status(status);
    check_status(status, 12'h000, 12'h003, {label, ", status read after frame 1"});
  endtask

  // The bench is held to twelve runs, so the updates across a pixel reset follow the reset_pixel run.
  task automatic run_resets_pixel();
    run_reset_pixel();

    // both resets low again, as at power-up
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b0;
    expect_disabled = 1'b0;
    case_name = "update_reset";
    load_case();
    run_update_reset();
  endtask

  task automatic run_update_reset();
    logic [11:0] status;
    bit taken;
    int received;
    int expected;
    int matched_other;
    bit pending [UPDATE_RESET_STARTS + 1];
    bit under_b [UPDATE_RESET_STARTS + 1];
    int gaps [3] = '{2, 6, 12};
    bit drain_under_b [3];
    int passed;
    if (frames != 2 || config_words[1] != (config_words[0] | 256'h8000) || config_words[0][15:14] != 2'd0) begin
      report_error("case update_reset needs two frames, frame 1 under frame 0's configuration with bayer 2");
      finish_run();
    end
    // every case reports its misses
    errors_max = UPDATE_RESET_ERRORS_MAX;
    power_up();
    chain_word = config_words[0][251:0];
    apply_config(chain_word);
    read_status(status);
    check_status(status, 12'h000, 12'hfff, "after power-up");

    // frame 0 under A, tallied against B's data
    tally_frame(0, 1, taken, received, expected, matched_other);
    $display("frame 0 under A: %0d RGB beats, %0d as A and %0d as B", received, expected, matched_other);
    if (!taken || received != rgb_count[0] || expected != rgb_count[0] || matched_other != 0) begin
      report_error($sformatf("frame 0 under A left %0d RGB beats, %0d as A and %0d as B", received, expected,
                             matched_other));
    end

    for (int start = 1; start <= UPDATE_RESET_STARTS; start++) begin
      update_across_reset(start, pending[start], under_b[start]);
    end
    for (int i = 0; i < 3; i++) update_at_drain_reset(gaps[i], drain_under_b[i]);

    $display("reset      second ring_upd   frame 1");
    passed = 0;
    for (int start = 1; start <= UPDATE_RESET_STARTS; start++) begin
      $display("a + %-5d  %-16s  %s", start, pending[start] ? "pending 1" : "pending 0",
               under_b[start] ? "B" : "not B");
      if (pending[start] && under_b[start]) passed++;
    end
    for (int i = 0; i < 3; i++) begin
      $display("drain + %-2d %-16s  %s", gaps[i], "not issued", drain_under_b[i] ? "B" : "not B");
      if (drain_under_b[i]) passed++;
    end
    $display("update_reset: %0d of %0d cases with B in force after the reset", passed, UPDATE_RESET_STARTS + 3);
    clocks(300);
  endtask

  // watchdog
  initial begin
    int limit;
    limit = 200;
    void'($value$plusargs("timeout_us=%d", limit));
    #(limit * 1000.0);
    report_error($sformatf("watchdog: no verdict after %0d us; RGB beat %0d of %0d, disparity beat %0d of %0d, %0d input beats taken",
                           limit, rgb_index, rgb_limit, dmap_index, dmap_limit, accepted));
    finish_run();
  end

  // main
  initial begin
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    case (test_name)
      "reset_pixel", "reset_ring": case_name = "reset";
      "idle": case_name = "narrow";
      default: case_name = test_name;
    endcase
    void'($value$plusargs("case=%s", case_name));
    random_state[0] = 32'h9e3779b9 ^ (seed * 32'h85ebca6b);
    random_state[1] = 32'h7f4a7c15 ^ (seed * 32'hc2b2ae35);
    random_state[2] = 32'h2545f491 ^ (seed * 32'h27d4eb2f);
    $display("run %s, case %s, seed %0d", test_name, case_name, seed);
    load_case();
    case (test_name)
      "workload": run_workload();
      "stalls": run_stalls();
      "narrow", "edges": run_plain(0, 0);
      "shift": run_shift();
      "clip", "random", "config": run_plain(1, 1);
      "malformed": run_malformed();
      "reset_pixel": run_resets_pixel();
      "reset_ring": run_reset_ring();
      "idle": run_idle();
      "update_reset": run_update_reset();
      default: report_error($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
