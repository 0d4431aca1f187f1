  localparam logic [31:0] NCTRL_EN = 32'h1;
  localparam logic [31:0] NCTRL_LOCK = 32'h2;
  localparam logic [31:0] NCTRL_STEP6 = 32'h0600;
  localparam logic [31:0] NCTRL_STEP7 = 32'h0700;
  localparam logic [31:0] NCTRL_STEP8 = 32'h0800;
  localparam logic [31:0] NCTRL_STEP10 = 32'h0A00;

  // carriers at 4f of 0.0931, 0.2113, 0.0371 and 0.0613 turn per cycle
  localparam logic [31:0] FREQ_A = 32'h05F5_59B4;
  localparam logic [31:0] FREQ_B = 32'h0D85_F06F;
  localparam logic [31:0] FREQ_C = 32'h025F_D8AE;
  localparam logic [31:0] FREQ_D = 32'h03EC_56D6;

  function automatic logic [31:0] sign_extend18(input logic [31:0] value);
    return {{14{value[17]}}, value[17:0]};
  endfunction

  // quarter-wave table and the LO of a 10-bit phase, as the plan gives them
  function automatic int quarter_sine(input int index);
    return $rtoi(511.0 * $sin(2.0 * PI * (real'(index) + 0.5) / 1024.0) + 0.5);
  endfunction

  function automatic int lo_value(input logic [9:0] p, input bit quadrature);
    int rising;
    int falling;
    rising = quarter_sine(p[7:0]);
    falling = quarter_sine(255 - p[7:0]);
    case ({quadrature, p[9:8]})
      3'b000: return falling;
      3'b001: return -rising;
      3'b010: return -falling;
      3'b011: return rising;
      3'b100: return rising;
      3'b101: return falling;
      3'b110: return -rising;
      default: return -falling;
    endcase
  endfunction

  function automatic int round_weight(input int weight);
    int rounded;
    rounded = (weight + 32) >>> 6;
    if (rounded > 2047) return 2047;
    if (rounded < -2047) return -2047;
    return rounded;
  endfunction

  function automatic int saturate_estimate(input int sum);
    if (sum > 32767) return 32767;
    if (sum < -32768) return -32768;
    return sum;
  endfunction

  // notches at f = 0 see lo = (511, 2) in every lane at phase 0, and (-2, 511) a quarter turn on
  function automatic int dc_share(input int weight_i, input int weight_q, input bit quarter = 0);
    if (quarter) return (round_weight(weight_i) * -2 + round_weight(weight_q) * 511) >>> 5;
    return (round_weight(weight_i) * 511 + round_weight(weight_q) * 2) >>> 5;
  endfunction

  function automatic string case_name(input string name);
    return notches == 2 ? {"sixteen_", name} : name;
  endfunction

  // reset pulses
  bit  smp_pulse_go = 0;
  bit  smp_pulse_low = 0;
  int  smp_pulse_done = 0;
  real smp_pulse_delay = 0.0;
  int  smp_pulse_cycles = 32;
  bit  ahb_pulse_go = 0;
  bit  ahb_pulse_low = 0;
  int  ahb_pulse_done = 0;
  real ahb_pulse_delay = 0.0;
  int  ahb_pulse_cycles = 16;

  initial begin
    forever begin
      wait (smp_pulse_go);
      smp_pulse_go = 0;
      #(smp_pulse_delay);
      rst_smp_n = 1'b0;
      smp_pulse_low = 1;
      #(smp_pulse_cycles * smp_period);
      rst_smp_n = 1'b1;
      smp_pulse_low = 0;
      smp_pulse_done = smp_pulse_done + 1;
    end
  end

  // The release lands 0.3 ns after an hclk edge, so that a master starting
  // at the next falling edge has its address phase in the first cycle.
  initial begin
    forever begin
      wait (ahb_pulse_go);
      ahb_pulse_go = 0;
      #(ahb_pulse_delay);
      hresetn = 1'b0;
      ahb_pulse_low = 1;
      #(ahb_pulse_cycles * hclk_period);
      @(posedge hclk);
      #0.3;
      hresetn = 1'b1;
      ahb_pulse_low = 0;
      ahb_pulse_done = ahb_pulse_done + 1;
    end
  end

  // running phase since the sync (acc is 0 after edge c0+3)
  function automatic logic [31:0] running_phase(input logic [31:0] freq, input int edge_number);
    return 32'(4 * freq * 32'(edge_number - sync_edge - 3));
  endfunction

  function automatic bit phase_fits(input logic [31:0] value, input logic [31:0] freq, input int first_edge,
                                    input int last_edge, input int tolerance);
    logic [31:0] difference;
    for (int t = first_edge - 2; t <= last_edge + 2; t++) begin
      difference = value - running_phase(freq, t);
      if ($signed(difference) <= tolerance && $signed(difference) >= -tolerance) return 1;
    end
    return 0;
  endfunction

  // edge whose running phase the saved PHASE[31:4] holds exactly, or -1
  function automatic int saved_phase_edge(input logic [27:0] saved, input logic [31:0] freq, input int first_edge,
                                          input int last_edge);
    logic [31:0] phase;
    for (int t = first_edge; t <= last_edge; t++) begin
      phase = running_phase(freq, t);
      if (phase[31:4] == saved) return t;
    end
    return -1;
  endfunction

  // The restore adds the whole advance to the saved PHASE[31:4], so the read
  // lags the running phase by exactly the four low bits lost at the save.
  task automatic check_restored_phase(input int tile, input int notch, input logic [31:0] freq, input int ctx,
                                      input int first_edge, input int last_edge);
    logic [63:0] word;
    logic [31:0] lost;
    logic [31:0] value;
    int          save_edge;
    sram_read(ctx * 32 + (2 * tile + notch) * 2 + 1, word);
    save_edge = saved_phase_edge(word[63:36], freq, first_edge, last_edge);
    if (save_edge < 0) begin
      fail($sformatf("tile %0d notch %0d: saved phase %h is no running phase of the save", tile, notch,
                     {word[63:36], 4'h0}));
      return;
    end
    lost = running_phase(freq, save_edge) & 32'hF;
    reg_read(tile_reg(tile, 8 * notch + R_PHASE), value);
    if (!phase_fits(value + lost, freq, op_start_edge[0], op_end_edge[0], 0))
      fail($sformatf("restored PHASE of tile %0d notch %0d reads %h, expected the running phase less %0d", tile,
                     notch, value, lost));
  endtask

  task automatic check_phase(input int tile, input int notch, input logic [31:0] freq, input int tolerance,
                             input string what);
    logic [31:0] value;
    reg_read(tile_reg(tile, 8 * notch + R_PHASE), value);
    if (!phase_fits(value, freq, op_start_edge[0], op_end_edge[0], tolerance))
      fail($sformatf("%s: PHASE of tile %0d notch %0d reads %h, off the running phase of f=%h", what, tile,
                     notch, value, freq));
  endtask

  task automatic check_residual(input real out_power, input real in_power, input real ratio, input string what);
    $display("%s: residual %0.1f, input %0.1f (LSB^2 per sample)", what, out_power, in_power);
    if (in_power <= 0.0) fail($sformatf("%s: no valid output to measure", what));
    else if (out_power > ratio * in_power)
      fail($sformatf("%s: residual %0.1f above %0.3f of the input %0.1f", what, out_power, ratio, in_power));
  endtask

  task automatic check_lo_delay(input logic [1:0] value, input string what);
    for (int t = 0; t < TILES; t++) reg_check(tile_reg(t, R_LO_DELAY), {30'h0, value}, what);
  endtask

  // vector runs
  logic [31:0] cfg_freq [0:15];
  logic [31:0] cfg_nctrl [0:15];

  function automatic real vector_power(input int first, input int last);
    real sum;
    int  count;
    sum = 0.0;
    count = 0;
    for (int i = first; i < last; i++) begin
      if (vec_out[i][48]) begin
        for (int k = 0; k < 4; k++) sum = sum + real'(lane(vec_out[i][47:0], k) * lane(vec_out[i][47:0], k));
        count = count + 4;
      end
    end
    return count > 0 ? sum / count : 0.0;
  endfunction

  task automatic load_vectors(input string name, output logic [1:0] lo_delay);
    logic [35:0] cfg [0:33];
    int          out_len;

    for (int i = 0; i < 34; i++) cfg[i] = {4'hF, 32'h0};
    for (int i = 0; i < VEC_MAX; i++) begin
      vec_in[i] = {4'hF, 48'h0};
      vec_out[i] = {4'hF, 48'h0};
      vec_seen_valid[i] = 0;
    end
    $readmemh({"tests/cases/", name, "_cfg.hex"}, cfg);
    $readmemh({"tests/cases/", name, "_in.hex"}, vec_in);
    $readmemh({"tests/cases/", name, "_out.hex"}, vec_out);

    vec_len = 0;
    while (vec_len < VEC_MAX && vec_in[vec_len][51:49] === 3'b000) vec_len = vec_len + 1;
    out_len = 0;
    while (out_len < VEC_MAX && vec_out[out_len][51:49] === 3'b000) out_len = out_len + 1;
    for (int i = 0; i < 33; i++)
      if (cfg[i][35:32] !== 4'h0) fail($sformatf("%s_cfg.hex: line %0d missing", name, i));
    if (cfg[33][35:32] !== 4'hF) fail($sformatf("%s_cfg.hex: more than 33 lines", name));
    if (vec_len == 0 || vec_len != out_len || vec_len == VEC_MAX)
      fail($sformatf("%s: %0d input lines against %0d output lines", name, vec_len, out_len));
    if (vec_in[0][48] !== 1'b1) fail($sformatf("%s_in.hex: line 0 is not valid", name));
    for (int j = 0; j < 16; j++) begin
      cfg_freq[j] = cfg[2 * j][31:0];
      cfg_nctrl[j] = cfg[2 * j + 1][31:0];
    end
    lo_delay = cfg[32][1:0];
  endtask

  // configure, arm, stream and compare every line
  task automatic stream_vectors(input string name, input logic [1:0] lo_delay, output real start_ns);
    src_mode = SRC_QUIET;
    for (int j = 0; j < 16; j++) begin
      if (j % 2 < notches) notch_setup(j / 2, j % 2, cfg_freq[j], cfg_nctrl[j]);
      else if (cfg_freq[j] != 0 || cfg_nctrl[j] != 0) fail($sformatf("record %0d set for a missing notch", j));
    end
    reg_write(ADDR_CTRL, {22'h0, lo_delay, 8'h00});
    check_lo_delay(lo_delay, "LO_DELAY broadcast");
    reg_write(ADDR_CTRL, {22'h0, lo_delay, 8'h02});
    reg_check(ADDR_CTRL, {22'h0, lo_delay, 8'h02}, "SYNC_ARM before the stream");

    start_ns = $realtime;
    vec_mismatches = 0;
    vec_done = 0;
    vec_start = 1;
    src_mode = SRC_VECTOR;
    wait (vec_done);
    src_mode = SRC_QUIET;
    $display("%s: %0d lines, %0d mismatches", name, vec_len, vec_mismatches);
    reg_check(ADDR_CTRL, {22'h0, lo_delay, 8'h00}, "SYNC_ARM after the stream");
  endtask

  task automatic run_vectors(input string name);
    logic [1:0] lo_delay;
    int         best_start;
    int         best_len;
    int         run_len;
    int         valid_out;
    int         saturated;
    real        first_power;
    real        last_power;
    real        start_ns;

    load_vectors(case_name(name), lo_delay);
    if (errors > 0) return;
    watchdog_ns = 15000.0 + 2.0 * vec_len * smp_period;
    start_up();
    power_up(0);
    stream_vectors(case_name(name), lo_delay, start_ns);
    $display("FIGURE stream_start_ns %0.1f", start_ns);
    $display("FIGURE stream_end_ns %0.1f", $realtime);

    // sustained rate over the longest run of valid input
    best_start = 0;
    best_len = 0;
    run_len = 0;
    for (int i = 0; i < vec_len; i++) begin
      run_len = vec_in[i][48] ? run_len + 1 : 0;
      if (run_len > best_len) begin
        best_len = run_len;
        best_start = i - run_len + 1;
      end
    end
    valid_out = 0;
    for (int i = best_start; i < best_start + best_len; i++) valid_out = valid_out + vec_seen_valid[i];
    if (name == "workload") begin
      $display("sustained window: lines %0d to %0d", best_start, best_start + best_len - 1);
      $display("FIGURE samples_per_cycle %0.3f", best_len > 0 ? 4.0 * valid_out / best_len : 0.0);
    end

    if (name == "convergence") begin
      first_power = vector_power(20, 20 + vec_len / 4);
      last_power = vector_power(vec_len - vec_len / 4, vec_len);
      $display("convergence: output power %0.1f early, %0.1f late", first_power, last_power);
      if (!(last_power < 0.5 * first_power)) fail("convergence: residual power did not fall by half");
    end

    if (name == "saturation") begin
      saturated = 0;
      for (int i = 0; i < vec_len; i++)
        for (int k = 0; k < 4; k++)
          if (vec_out[i][48] && (lane(vec_out[i][47:0], k) == 2047 || lane(vec_out[i][47:0], k) == -2048))
            saturated = saturated + 1;
      $display("saturation: %0d output samples at full scale", saturated);
      if (saturated == 0) fail("saturation: no output sample reaches full scale");
      check_tile_sums();
    end
  endtask

  // One tile's notches locked at f = 0 give a fixed estimate, so every output
  // is the input less a known correction.
  task automatic dc_notch(input int tile, input int notch, input int weight_i, input int weight_q,
                          input bit enable, input bit quarter = 0);
    reg_write(tile_reg(tile, 8 * notch + R_FREQ), 32'h0);
    reg_write(tile_reg(tile, 8 * notch + R_PHASE), quarter ? 32'h4000_0000 : 32'h0);
    reg_write(tile_reg(tile, 8 * notch + R_WEIGHT_I), weight_i);
    reg_write(tile_reg(tile, 8 * notch + R_WEIGHT_Q), weight_q);
    reg_write(tile_reg(tile, 8 * notch + R_NCTRL), (enable ? NCTRL_EN : 32'h0) | NCTRL_LOCK | NCTRL_STEP6);
  endtask

  task automatic dc_estimate(input int tile, input int weight_i0, input int weight_q0, input int weight_i1,
                             input int weight_q1, input bit enable0, input bit enable1, input string what,
                             input bit quarter = 0);
    int sum;
    int estimate;
    int earlier;
    offset_check = 0;
    dc_notch(tile, 0, weight_i0, weight_q0, enable0, quarter);
    if (notches == 2) dc_notch(tile, 1, weight_i1, weight_q1, enable1, quarter);
    sum = (enable0 ? dc_share(weight_i0, weight_q0, quarter) : 0)
          + (notches == 2 && enable1 ? dc_share(weight_i1, weight_q1, quarter) : 0);
    estimate = saturate_estimate(sum);
    wait_cycles(20);
    earlier = offset_mismatches;
    offset_value = (estimate + 8) >>> 4;
    offset_check = 1;
    wait_cycles(24);
    offset_check = 0;
    $display("tile %0d, %s: shares sum to %0d, estimate %0d, output the input less %0d", tile, what, sum,
             estimate, offset_value);
    if (offset_mismatches != earlier) fail($sformatf("tile %0d, %s: estimate is not %0d", tile, what, estimate));
  endtask

  task automatic tile_off(input int tile);
    for (int n = 0; n < notches; n++) reg_write(tile_reg(tile, 8 * n + R_NCTRL), 32'h0);
  endtask

  // tile sums up to and past both limits, the two-notch sum among them
  task automatic check_tile_sums();
    int limit_i;
    int limit_q;
    for (int t = 0; t < TILES; t++) tile_off(t);
    src_mode = SRC_RANDOM;
    dc_estimate(0, 1203 * 64, 0, 1002 * 64, 0, 1, 1, "two strong shares");
    dc_estimate(0, -1203 * 64, 0, -1002 * 64, 0, 1, 1, "two strong negative shares");
    dc_estimate(0, 1023 * 64, -40 * 64, 1029 * 64, 35 * 64, 1, 1, "two shares at the upper limit");
    dc_estimate(0, 1023 * 64, -32 * 64, 1029 * 64, 35 * 64, 1, 1, "two shares one above the upper limit");
    dc_estimate(0, -1023 * 64, -31 * 64, -1029 * 64, 30 * 64, 1, 1, "two shares at the lower limit");
    dc_estimate(0, -1023 * 64, -40 * 64, -1029 * 64, 30 * 64, 1, 1, "two shares one below the lower limit");
    dc_estimate(0, 131071, 131071, -1500 * 64, 311 * 64, 1, 1, "a full share less a strong one");
    dc_estimate(0, 131071, 131071, -1500 * 64, 311 * 64, 1, 0, "a full share alone");
    dc_estimate(0, -131072, -131072, 2047 * 64, 2047 * 64, 0, 1, "the second share alone at full scale");
    for (int n = 0; n < notches; n++)
      for (int c = 0; c < 4; c++) begin
        limit_i = c == 0 ? 131071 : c == 1 ? -131072 : 0;
        limit_q = c == 2 ? 131071 : c == 3 ? -131072 : 0;
        dc_estimate(0, n == 0 ? limit_i : 0, n == 0 ? limit_q : 0, n == 1 ? limit_i : 0, n == 1 ? limit_q : 0,
                    n == 0, n == 1, $sformatf("notch %0d alone at a rounding limit", n), c >= 2);
      end
    tile_off(0);
    dc_estimate(7, -131072, -131072, -1, 17 * 64, 1, 1, "a negative full share");
    dc_estimate(7, 0, 0, 0, 0, 0, 0, "both notches off");
    src_mode = SRC_QUIET;
  endtask

  // loop latency
  task automatic latency_probe(input int tile, input int notch, output int latency);
    logic [47:0] corrected;
    notch_setup(tile, notch, 32'h0, NCTRL_EN | NCTRL_STEP6);
    reg_write(tile_reg(tile, 8 * notch + R_PHASE), 32'h0);
    wait_cycles(40);

    diff_window = 0;
    diff_edge = -1;
    pulse_edge = -1;
    diff_arm = 1;
    pulse_request = 1;
    wait_cycles(40);
    diff_arm = 0;
    latency = (diff_edge >= 0 && pulse_edge >= 0) ? diff_edge - pulse_edge : -1;
    $display("tile %0d notch %0d: group captured at edge %0d, first corrected output after edge %0d",
             tile, notch, pulse_edge, diff_edge);

    // w_I = 4*511 = 2044 gives wr_I = 32, share 511, and 32 off every later sample
    corrected = {4{12'hFE0}};
    if (smp_out_data !== corrected)
      fail($sformatf("tile %0d notch %0d: output %h after the update, expected %h", tile, notch, smp_out_data,
                     corrected));
    reg_check(tile_reg(tile, 8 * notch + R_WEIGHT_I), 32'd2044, "WEIGHT_I after one group");
    reg_check(tile_reg(tile, 8 * notch + R_WEIGHT_Q), 32'd8, "WEIGHT_Q after one group");
  endtask

  function automatic int late_step(input int tile, input int notch);
    return (5 * (2 * tile + notch) + 1) % 17;
  endfunction

  function automatic logic [31:0] two_steps(input int gradient, input int step);
    int increment;
    int weight;
    increment = (gradient * 64) >>> step;
    weight = increment + increment;
    return weight > 131071 ? 32'd131071 : 32'(weight);
  endfunction

  task automatic run_latency();
    int first;
    int second;
    watchdog_ns = 8000.0;
    start_up();
    power_up(0);
    src_mode = SRC_QUIET;
    pulse_group = {4{12'd1000}};

    latency_probe(0, 0, first);
    $display("FIGURE loop_latency_cycles %0d", first);
    if (first < 0 || first > 14) fail($sformatf("loop latency %0d, limit 14", first));
    if (first != 11) fail($sformatf("loop latency %0d, the pipeline gives 11", first));

    // same through the far tile, with the first notch switched off
    reg_write(tile_reg(0, R_NCTRL), NCTRL_STEP6);
    wait_cycles(12);
    pass_check = 1;
    wait_cycles(30);
    pass_check = 0;
    latency_probe(7, notches - 1, second);
    if (second != first) fail($sformatf("loop latency %0d through tile 7, %0d through tile 0", second, first));

    // At STEP 31 a gradient of 2044 moves no weight. A write that clears EN
    // and sets a new STEP lands while the notch still adapts, and the
    // gradients of that edge and the next already take the new STEP, so every
    // weight then stands at exactly two steps of it.
    tone_freq[0] = 32'h0;
    tone_amp[0] = 1500.0;
    tone_phase[0] = 0.0;
    src_mode = SRC_TONE;
    for (int t = 0; t < TILES; t++) tile_off(t);
    for (int t = 0; t < TILES; t++)
      for (int n = 0; n < notches; n++) begin
        reg_write(tile_reg(t, 8 * n + R_FREQ), 32'h0);
        reg_write(tile_reg(t, 8 * n + R_PHASE), 32'h0);
        reg_write(tile_reg(t, 8 * n + R_WEIGHT_I), 32'h0);
        reg_write(tile_reg(t, 8 * n + R_WEIGHT_Q), 32'h0);
      end
    for (int t = 0; t < TILES; t++)
      for (int n = 0; n < notches; n++) reg_write(tile_reg(t, 8 * n + R_NCTRL), NCTRL_EN | 32'h1F00);
    wait_cycles(20);
    for (int t = 0; t < TILES; t++)
      for (int n = 0; n < notches; n++) reg_write(tile_reg(t, 8 * n + R_NCTRL), 32'(late_step(t, n)) << 8);
    wait_cycles(8);
    for (int t = 0; t < TILES; t++)
      for (int n = 0; n < notches; n++) begin
        reg_check(tile_reg(t, 8 * n + R_WEIGHT_I), two_steps(2044, late_step(t, n)),
                  $sformatf("WEIGHT_I after a write of EN 0 and STEP %0d", late_step(t, n)));
        reg_check(tile_reg(t, 8 * n + R_WEIGHT_Q), two_steps(8, late_step(t, n)),
                  $sformatf("WEIGHT_Q after a write of EN 0 and STEP %0d", late_step(t, n)));
      end

    // The same with a tone of an eighth of a turn per sample, which flips its
    // sign every group. The two gradients then are 1022 and 0 in either
    // order, and a gate that misses the second edge repeats the first.
    tone_freq[0] = 32'h2000_0000;
    for (int t = 0; t < TILES; t++)
      for (int n = 0; n < notches; n++) begin
        reg_write(tile_reg(t, 8 * n + R_WEIGHT_I), 32'h0);
        reg_write(tile_reg(t, 8 * n + R_WEIGHT_Q), 32'h0);
      end
    for (int t = 0; t < TILES; t++)
      for (int n = 0; n < notches; n++) reg_write(tile_reg(t, 8 * n + R_NCTRL), NCTRL_EN | 32'h1F00);
    wait_cycles(20);
    for (int t = 0; t < TILES; t++)
      for (int n = 0; n < notches; n++) reg_write(tile_reg(t, 8 * n + R_NCTRL), 32'(late_step(t, n)) << 8);
    wait_cycles(8);
    for (int t = 0; t < TILES; t++)
      for (int n = 0; n < notches; n++) begin
        reg_check(tile_reg(t, 8 * n + R_WEIGHT_I), 32'((1022 * 64) >>> late_step(t, n)),
                  $sformatf("WEIGHT_I after a write of EN 0 and STEP %0d, sign flipping", late_step(t, n)));
        reg_check(tile_reg(t, 8 * n + R_WEIGHT_Q), 32'((4 * 64) >>> late_step(t, n)),
                  $sformatf("WEIGHT_Q after a write of EN 0 and STEP %0d, sign flipping", late_step(t, n)));
      end
    src_mode = SRC_QUIET;
  endtask

  // LO delay of every notch, from the weight step of one error group
  function automatic logic [31:0] probe_freq(input int tile, input int notch);
    return FREQ_A + 32'h0123_4567 * 32'(tile) + 32'h0765_4321 * 32'(notch);
  endfunction

  function automatic int probe_step(input int notch);
    return 6 + notch;
  endfunction

  // With every weight at zero the error group is the input group, and the
  // gradient takes the LO of the phases that the accumulator held 6 + LO_DELAY
  // edges before the group's capture, counted from the sync.
  function automatic int probe_weight(input logic [31:0] freq, input int notch, input int lo_delay,
                                      input logic [47:0] group, input bit quadrature);
    logic [31:0] acc;
    logic [31:0] phase;
    int          gradient;
    int          value;
    acc = running_phase(freq, pulse_edge - 6 - lo_delay);
    gradient = 0;
    for (int k = 0; k < 4; k++) begin
      phase = acc + 32'(k) * freq;
      value = lo_value(phase[31:22], quadrature);
      gradient = gradient + (lane(group, k) < 0 ? -value : value);
    end
    return (gradient * 64) >>> probe_step(notch);
  endfunction

  task automatic lo_delay_probe(input int lo_delay [0:TILES-1], input logic [31:0] ctrl, input bit direct,
                                input logic [47:0] group, input string what);
    logic [31:0] weight_i;
    logic [31:0] weight_q;
    int          expected_i;
    int          expected_q;
    int          separated;
    for (int t = 0; t < TILES; t++)
      for (int n = 0; n < notches; n++)
        notch_setup(t, n, probe_freq(t, n), NCTRL_EN | 32'(probe_step(n)) << 8);

    // every CTRL write broadcasts its LO delay, so the tiles' own values follow the arming write
    reg_write(ADDR_CTRL, ctrl | 32'h2);
    if (direct)
      for (int t = 0; t < TILES; t++) reg_write(tile_reg(t, R_LO_DELAY), 32'(lo_delay[t]));
    for (int t = 0; t < TILES; t++) reg_check(tile_reg(t, R_LO_DELAY), 32'(lo_delay[t]), what);

    sync_edge = -1;
    sync_watch = 1;
    pulse_group = {4{12'd1000}};
    pulse_request = 1;
    wait_cycles(4);
    if (sync_edge < 0) fail($sformatf("%s: no sync group", what));
    while (smp_edge < sync_edge + 24) wait_cycles(1);
    pulse_group = group;
    pulse_request = 1;
    wait_cycles(20);
    reg_check(ADDR_CTRL, ctrl, $sformatf("%s: SYNC_ARM after the sync", what));

    for (int t = 0; t < TILES; t++)
      for (int n = 0; n < notches; n++) begin
        expected_i = probe_weight(probe_freq(t, n), n, lo_delay[t], group, 0);
        expected_q = probe_weight(probe_freq(t, n), n, lo_delay[t], group, 1);
        separated = 1;
        for (int other = 0; other < 4; other++)
          if (other != lo_delay[t] && probe_weight(probe_freq(t, n), n, other, group, 0) == expected_i
              && probe_weight(probe_freq(t, n), n, other, group, 1) == expected_q)
            separated = 0;
        if (!separated)
          fail($sformatf("%s: tile %0d notch %0d cannot tell LO_DELAY %0d from another", what, t, n, lo_delay[t]));
        reg_read(tile_reg(t, 8 * n + R_WEIGHT_I), weight_i);
        reg_read(tile_reg(t, 8 * n + R_WEIGHT_Q), weight_q);
        if ($signed(weight_i) != expected_i || $signed(weight_q) != expected_q)
          fail($sformatf("%s: tile %0d notch %0d weights %0d, %0d after one group, expected %0d, %0d for LO_DELAY %0d",
                         what, t, n, $signed(weight_i), $signed(weight_q), expected_i, expected_q, lo_delay[t]));
      end
  endtask

  task automatic run_lo_delay();
    int          lo_delay [0:TILES-1];
    logic [47:0] groups [0:3];
    logic [31:0] controls [0:3];
    logic [31:0] weight [0:1];
    logic [31:0] other;
    int          moved;
    watchdog_ns = 40000.0;
    start_up();
    power_up(0);
    src_mode = SRC_QUIET;

    // CTRL broadcasts 1 and 2, then each tile's own register takes a value of its own
    controls = '{32'h100, 32'h200, 32'h300, 32'h000};
    groups = '{{12'd300, 12'hA44, 12'h0, 12'd1000}, {12'h832, 12'd1100, 12'hF38, 12'hC7C},
               {12'd1000, 12'hC18, 12'd1000, 12'hC18}, {12'h800, 12'h7FF, 12'hFFF, 12'h0}};
    for (int round = 0; round < 4; round++) begin
      foreach (lo_delay[t]) lo_delay[t] = round < 2 ? round + 1 : (t + 9 - 3 * round) % 4;
      lo_delay_probe(lo_delay, controls[round], round >= 2, groups[round],
                     round < 2 ? "CTRL.LO_DELAY" : "tile LO_DELAY");
    end

    // After a power cycle the controller writes CTRL.LO_DELAY to every tile
    // again. No CTRL write may follow, since it would broadcast as well, so the
    // two notches of a tile run at one phase from a SYNC write and must take
    // exactly the same step.
    reg_write(ADDR_CTRL, 32'h300);
    for (int t = 0; t < TILES; t++) reg_write(tile_reg(t, R_LO_DELAY), 32'h0);
    power_down(0);
    power_up(0);
    check_lo_delay(2'd3, "LO_DELAY broadcast after the tile reset");
    for (int t = 0; t < TILES; t++)
      for (int n = 0; n < notches; n++) notch_setup(t, n, probe_freq(t, 0), NCTRL_EN | NCTRL_STEP6);
    for (int t = 0; t < TILES; t++) reg_write(tile_reg(t, R_SYNC), 32'h1);
    wait_cycles(20);
    pulse_group = {12'd300, 12'hA44, 12'h0, 12'd1000};
    pulse_request = 1;
    wait_cycles(20);
    moved = 0;
    for (int t = 0; t < TILES; t++) begin
      reg_read(tile_reg(t, R_WEIGHT_I), weight[0]);
      reg_read(tile_reg(t, R_WEIGHT_Q), weight[1]);
      moved = moved + (weight[0] != 0 || weight[1] != 0);
      for (int n = 1; n < notches; n++) begin
        reg_read(tile_reg(t, 8 * n + R_WEIGHT_I), other);
        if (other !== weight[0]) fail($sformatf("tile %0d: notch %0d WEIGHT_I %h, notch 0 %h", t, n, other, weight[0]));
        reg_read(tile_reg(t, 8 * n + R_WEIGHT_Q), other);
        if (other !== weight[1]) fail($sformatf("tile %0d: notch %0d WEIGHT_Q %h, notch 0 %h", t, n, other, weight[1]));
      end
    end
    if (moved < TILES) fail($sformatf("only %0d tiles took a step after the power cycle", moved));
  endtask

  // all notches off, then the last one off and on again
  task automatic run_idle();
    real         out_power;
    real         in_power;
    real         early_power;
    real         early_in;
    logic [31:0] weight_i;
    logic [31:0] weight_q;
    int          mismatches;
    logic [1:0]  lo_delay;
    real         start_ns;
    int          tile_b;
    logic [31:0] off_weight_i;
    logic [31:0] off_weight_q;
    logic [31:0] frozen [0:TILES-1][0:1][0:1];
    load_vectors(case_name("idle"), lo_delay);
    if (errors > 0) return;
    watchdog_ns = 30000.0;
    src_mode = SRC_RANDOM;
    pass_check = 1;
    start_up();
    wait_cycles(100);
    power_up(0);
    wait_cycles(200);
    pass_check = 0;
    stream_vectors(case_name("idle"), lo_delay, start_ns);
    reg_write(ADDR_CTRL, 32'h0);
    src_mode = SRC_RANDOM;
    pass_check = 1;
    wait_cycles(100);

    pass_check = 0;
    tone_freq[0] = FREQ_A;
    tone_amp[0] = 700.0;
    tone_phase[0] = 0.3;
    tone_freq[1] = FREQ_B;
    tone_amp[1] = 600.0;
    tone_phase[1] = 1.1;
    noise_amp = 24;
    src_mode = SRC_TONE;
    tile_b = notches == 2 ? 2 : 5;
    notch_setup(2, 0, FREQ_A, NCTRL_EN | NCTRL_STEP7);
    notch_setup(tile_b, notches - 1, FREQ_B, NCTRL_EN | NCTRL_STEP7);
    wait_cycles(500);
    measure(150, out_power, in_power);
    check_residual(out_power, in_power, 0.03, "two notches");

    // one notch off with its carrier gone
    reg_write(tile_reg(tile_b, 8 * (notches - 1) + R_NCTRL), NCTRL_STEP7);
    reg_read(tile_reg(tile_b, 8 * (notches - 1) + R_WEIGHT_I), off_weight_i);
    reg_read(tile_reg(tile_b, 8 * (notches - 1) + R_WEIGHT_Q), off_weight_q);
    tone_amp[1] = 0.0;
    wait_cycles(100);
    measure(150, out_power, in_power);
    check_residual(out_power, in_power, 0.03, "one notch");

    // last notch off, output follows the input
    reg_write(tile_reg(2, R_NCTRL), NCTRL_STEP7);
    reg_read(tile_reg(2, R_WEIGHT_I), weight_i);
    reg_read(tile_reg(2, R_WEIGHT_Q), weight_q);
    mismatches = pass_mismatches;
    wait_cycles(8);
    pass_check = 1;
    wait_cycles(300);
    pass_check = 0;
    if (pass_mismatches != mismatches) fail("output differs from the input with every notch disabled");
    reg_check(tile_reg(2, R_WEIGHT_I), weight_i, "WEIGHT_I kept while disabled");
    reg_check(tile_reg(2, R_WEIGHT_Q), weight_q, "WEIGHT_Q kept while disabled");
    reg_check(tile_reg(tile_b, 8 * (notches - 1) + R_WEIGHT_I), off_weight_i, "WEIGHT_I kept while disabled");
    reg_check(tile_reg(tile_b, 8 * (notches - 1) + R_WEIGHT_Q), off_weight_q, "WEIGHT_Q kept while disabled");

    // the carrier moves while the gate is closed, then the notch comes back
    tone_amp[0] = 900.0;
    tone_phase[0] = 2.3;
    wait_cycles(20);
    reg_write(tile_reg(2, R_NCTRL), NCTRL_EN | NCTRL_STEP7);
    measure(40, early_power, early_in);
    $display("re-enabled notch: residual %0.1f in its first 40 cycles", early_power);
    wait_cycles(500);
    measure(150, out_power, in_power);
    check_residual(out_power, in_power, 0.03, "re-enabled notch");
    if (!(early_power > 10.0 * out_power))
      fail($sformatf("re-enabled notch did not adapt: residual %0.1f at first, %0.1f later", early_power,
                     out_power));

    // a disabled notch adds exactly nothing, whatever its weights
    reg_write(tile_reg(2, R_NCTRL), 32'h0);
    src_mode = SRC_RANDOM;
    dc_estimate(5, 700 * 64, -300 * 64, -1500 * 64, 900 * 64, 1, 0, "second notch disabled");
    dc_estimate(5, 700 * 64, -300 * 64, -1500 * 64, 900 * 64, 0, 1, "first notch disabled");
    dc_estimate(5, 700 * 64, -300 * 64, -1500 * 64, 900 * 64, 1, 1, "both notches");
    dc_estimate(5, 700 * 64, -300 * 64, -1500 * 64, 900 * 64, 0, 0, "both notches disabled");
    dc_estimate(0, -131072, 131071, 131071, -131072, 1, 0, "second notch disabled at full weight");
    dc_estimate(0, -131072, 131071, 131071, -131072, 0, 1, "first notch disabled at full weight");
    dc_estimate(0, -131072, 131071, 131071, -131072, 0, 0, "both notches disabled at full weight");
    mismatches = pass_mismatches;
    pass_check = 1;
    wait_cycles(100);
    pass_check = 0;
    if (pass_mismatches != mismatches) fail("output differs from the input with every notch disabled");

    // A locked notch on a synced carrier frequency is switched off, takes
    // new weights and comes back. Its gated phase, LO and product registers
    // still hold values from before, and the run count must keep its share
    // at zero until they are gone, so every output is the input or the input
    // less the new estimate on the running phase.
    for (int n = 0; n < notches; n++) begin
      tile_off(5);
      src_mode = SRC_QUIET;
      reg_write(tile_reg(5, 8 * n + R_FREQ), FREQ_B + 32'(n) * FREQ_C);
      reg_write(tile_reg(5, 8 * n + R_WEIGHT_I), 900 * 64);
      reg_write(tile_reg(5, 8 * n + R_WEIGHT_Q), -400 * 64);
      reg_write(tile_reg(5, 8 * n + R_NCTRL), NCTRL_EN | NCTRL_LOCK | NCTRL_STEP6);
      reg_write(ADDR_CTRL, 32'h2);
      sync_edge = -1;
      sync_watch = 1;
      src_mode = SRC_RANDOM;
      wait_cycles(30);
      if (sync_edge < 0) fail("re-enabled notch: no sync group");
      mismatches = offset_mismatches;
      nco_freq = FREQ_B + 32'(n) * FREQ_C;
      nco_weight_i = 900;
      nco_weight_q = -400;
      nco_check = 1;
      wait_cycles(30);
      nco_check = 0;
      reg_write(tile_reg(5, 8 * n + R_NCTRL), NCTRL_LOCK | NCTRL_STEP6);
      wait_cycles(20);
      reg_write(tile_reg(5, 8 * n + R_WEIGHT_I), -700 * 64);
      reg_write(tile_reg(5, 8 * n + R_WEIGHT_Q), 300 * 64);
      nco_weight_i = -700;
      nco_weight_q = 300;
      offset_or_input = 1;
      nco_check = 1;
      reg_write(tile_reg(5, 8 * n + R_NCTRL), NCTRL_EN | NCTRL_LOCK | NCTRL_STEP6);
      wait_cycles(30);
      nco_check = 0;
      offset_or_input = 0;
      if (offset_mismatches != mismatches)
        fail($sformatf("notch %0d re-enabled: output other than the input or the estimate of its new weights", n));
    end
    tile_off(5);

    // Every notch adapts, then each is switched off in the middle of it, and
    // no weight may move afterwards, since the gate drains the gradient first.
    tone_freq[0] = FREQ_A;
    tone_amp[0] = 700.0;
    tone_freq[1] = FREQ_B;
    tone_amp[1] = 600.0;
    src_mode = SRC_TONE;
    for (int t = 0; t < TILES; t++)
      for (int n = 0; n < notches; n++) notch_setup(t, n, (t + n) % 2 ? FREQ_B : FREQ_A, NCTRL_EN | NCTRL_STEP10);
    wait_cycles(100);
    for (int t = 0; t < TILES; t++)
      for (int n = 0; n < notches; n++) reg_write(tile_reg(t, 8 * n + R_NCTRL), NCTRL_STEP10);
    for (int t = 0; t < TILES; t++)
      for (int n = 0; n < notches; n++) begin
        reg_read(tile_reg(t, 8 * n + R_WEIGHT_I), frozen[t][n][0]);
        reg_read(tile_reg(t, 8 * n + R_WEIGHT_Q), frozen[t][n][1]);
      end
    wait_cycles(100);
    for (int t = 0; t < TILES; t++)
      for (int n = 0; n < notches; n++) begin
        reg_check(tile_reg(t, 8 * n + R_WEIGHT_I), frozen[t][n][0], "WEIGHT_I of a notch switched off while adapting");
        reg_check(tile_reg(t, 8 * n + R_WEIGHT_Q), frozen[t][n][1], "WEIGHT_Q of a notch switched off while adapting");
      end
  endtask

  // correction after n adaptation steps of every f = 0 notch at STEP 10
  localparam int DC_LEVEL = 1500;
  localparam int HOLD_STEPS_MAX = 4;

  // clamps open after this edge, counted from the edge that sees power-good
  localparam int OPEN_AFTER_RESTORE = 691;

  function automatic int dc_correction(input int steps);
    int weight_i;
    int rounded_i;
    int share;
    weight_i = steps * ((2044 * 64) >>> 10);
    rounded_i = (weight_i + 32) >>> 6;
    share = (rounded_i * 511 - 2) >>> 5;
    if (notches == 2) share = share + ((rounded_i * 511) >>> 5);
    return (TILES * share + 8) >>> 4;
  endfunction

  // Every notch that carries no carrier in the power cycle is disabled, with a
  // record of its own.
  function automatic bit spare_notch(input int tile, input int notch);
    return notch < notches && !(tile == 3 && notch == notches - 1) && !(tile == 6 && notch == 0);
  endfunction

  function automatic logic [31:0] spare_freq(input int tile, input int notch);
    return 32'h0137_5A29 * 32'(2 * tile + notch + 1) ^ 32'h4000_0000;
  endfunction

  function automatic logic [31:0] spare_nctrl(input int tile, input int notch);
    return {19'h0, 5'(3 * tile + notch + 8), 6'h0, 1'((tile + notch) % 2), 1'b0};
  endfunction

  function automatic logic [31:0] spare_weight(input int tile, input int notch, input bit quadrature);
    return sign_extend18(32'h0002_9E37 * 32'(2 * tile + notch + 3) + (quadrature ? 32'h0001_5555 : 32'h0));
  endfunction

  // save, off, quick power-up, restore
  task automatic check_record(input int ctx, input int record, input logic [31:0] freq, input logic [31:0] nctrl,
                              input logic [31:0] weight_i, input logic [31:0] weight_q, input int first_edge,
                              input int last_edge, input bit phase_known);
    logic [63:0] word0;
    logic [63:0] word1;
    logic [63:0] expected;
    sram_read(ctx * 32 + record * 2, word0);
    sram_read(ctx * 32 + record * 2 + 1, word1);
    expected = {25'h0, nctrl[12:8], nctrl[1:0], freq};
    if (word0 !== expected)
      fail($sformatf("context %0d record %0d word 0 is %h, expected %h", ctx, record, word0, expected));
    if (word1[35:0] !== {weight_q[17:0], weight_i[17:0]})
      fail($sformatf("context %0d record %0d weights %h, expected %h", ctx, record, word1[35:0],
                     {weight_q[17:0], weight_i[17:0]}));
    if (phase_known && saved_phase_edge(word1[63:36], freq, first_edge, last_edge) < 0)
      fail($sformatf("context %0d record %0d saved phase %h, off the running phase", ctx, record,
                     {word1[63:36], 4'h0}));
  endtask

  // Edges after which pwr_nb_on last fell and irq last rose. A reader waits
  // two falling edges of clk_smp after the change before it takes them,
  // because this block samples at the same falling edge as the waiting run.
  int   nb_off_edge = -1;
  int   irq_rise_edge = -1;
  logic nb_on_before = 1'b0;
  logic irq_before = 1'b0;

  always @(negedge clk_smp) begin
    if (nb_on_before === 1'b1 && pwr_nb_on === 1'b0) nb_off_edge = smp_edge;
    if (irq_before === 1'b0 && irq === 1'b1) irq_rise_edge = smp_edge;
    nb_on_before = pwr_nb_on;
    irq_before = irq;
  end

  // The next transfer's address phase is taken `offset` ns after clk_smp
  // edge `anchor`. A pause of hclk places it, so every access from there on
  // keeps the same timing against clk_smp.
  task automatic align_transfer(input int anchor, input real offset, input string what);
    real anchor_time;
    if (smp_edge >= anchor) fail($sformatf("%s: edge %0d already passed", what, anchor));
    while (smp_edge < anchor) @(negedge clk_smp);
    anchor_time = $realtime - smp_period / 2.0;
    @(posedge hclk);
    hclk_pause = anchor_time + offset - $realtime - hclk_period;
    if (hclk_pause < 0.0) begin
      fail($sformatf("%s: offset %0.2f ns after edge %0d too short", what, offset, anchor));
      hclk_pause = 0.0;
    end
  endtask

  // STATUS polled back to back across one change of state. Every read must
  // show the old state with its old events or the new state with its new
  // ones, under `mask`. The first read of each sweep point is counted as
  // early or late. A sweep that moves it by one clk_smp edge per point and
  // has both has read at the first edge after the change.
  localparam int CHANGE_OFF = 0;
  localparam int CHANGE_ON = 1;
  localparam int CHANGE_MBIST = 2;
  localparam int SWEEP_POINTS = 20;
  localparam int SWEEP_LEAD = 20;

  int poll_early [0:2] = '{0, 0, 0};
  int poll_late [0:2] = '{0, 0, 0};
  int poll_wrong [0:2] = '{0, 0, 0};

  function automatic real sweep_offset(input int point);
    return 5.62 + point;
  endfunction

  task automatic poll_change(input int change, input logic [31:0] earlier, input logic [31:0] later,
                             input logic [31:0] mask, input string what);
    logic [31:0] status;
    for (int i = 0; i < 16; i++) begin
      reg_read(ADDR_STATUS, status);
      if ((status & mask) == (earlier & mask)) begin
        if (i == 0) poll_early[change] += 1;
      end else begin
        if (i == 0) poll_late[change] += 1;
        if ((status & mask) != (later & mask)) begin
          poll_wrong[change] += 1;
          if (poll_wrong[change] <= 3)
            fail($sformatf("%s: read %0d of the poll gave STATUS %h, expected %h before the change or %h after it (bits %h)",
                           what, i, status, earlier, later, mask));
        end
        return;
      end
    end
    fail($sformatf("%s: STATUS still %h after 16 reads", what, status));
  endtask

  task automatic sweep_verdict(input int change, input string what);
    $display("%s: first read before the change at %0d points, after it at %0d, %0d wrong reads", what,
             poll_early[change], poll_late[change], poll_wrong[change]);
    if (poll_wrong[change] > 3)
      fail($sformatf("%s: %0d wrong reads over %0d sweep points", what, poll_wrong[change], SWEEP_POINTS));
    if (poll_early[change] == 0 || poll_late[change] == 0)
      fail($sformatf("%s: the first reads of the sweep did not fall on both sides of the change", what));
  endtask

  // Power-down into context 1 with context 0 valid, then power-up with it.
  // A read that shows OFF must show SEQ_DONE and CTX_VALID 0011, and one
  // that shows ON must show SEQ_DONE. The first pass only measures the save,
  // from the aligned POWER_DOWN to the edge at which pwr_nb_on falls and
  // STATE turns OFF.
  task automatic status_change_sweep();
    logic [31:0] status;
    int          command_edge;
    int          save_edges;
    int          edges;
    string       what;

    reg_write(ADDR_CTRL, 32'h0000_0010);
    sram_write(96, 64'h0);
    save_edges = -1;
    for (int point = -1; point < SWEEP_POINTS; point++) begin
      sram_write(32, 64'h0);
      reg_read(ADDR_STATUS, status);
      if ((status & ~32'h100) != 32'h0001_0010)
        fail($sformatf("STATUS %h before the power-down of sweep point %0d, expected ON with CTX_VALID 0001", status,
                       point));

      // power-down
      what = $sformatf("power-down, sweep point %0d, first read %0.2f ns after edge OFF-%0d", point,
                       sweep_offset(point), SWEEP_LEAD);
      command_edge = smp_edge + 3;
      align_transfer(command_edge, sweep_offset(0), what);
      reg_write(ADDR_CMD, CMD_POWER_DOWN);
      reg_write(ADDR_STATUS, 32'h100);
      if (point < 0) begin
        wait (pwr_nb_on === 1'b0);
        repeat (2) @(negedge clk_smp);
        save_edges = nb_off_edge - command_edge;
        $display("power-down: pwr_nb_on falls after edge %0d from the aligned command", save_edges);
        reg_read(ADDR_STATUS, status);
        if ((status | 32'h10) != 32'h0003_0112)
          fail($sformatf("power-down: STATUS %h after OFF, expected 00030112 (PWR_GOOD either)", status));
      end else begin
        align_transfer(command_edge + save_edges - SWEEP_LEAD, sweep_offset(point), what);
        poll_change(CHANGE_OFF, 32'h0001_0011, 32'h0003_0112, 32'hFFFF_FFEF, what);
        wait (pwr_nb_on === 1'b0);
        repeat (2) @(negedge clk_smp);
        edges = nb_off_edge - command_edge;
        if (edges != save_edges)
          fail($sformatf("%s: pwr_nb_on fell after edge %0d from the command, %0d in the first pass", what,
                         edges, save_edges));
      end
      reg_write(ADDR_STATUS, 32'h100);

      // power-up with the context just saved
      what = $sformatf("power-up, sweep point %0d, first read %0.2f ns after edge g+%0d", point,
                       sweep_offset(point), OPEN_AFTER_RESTORE - SWEEP_LEAD);
      good_edge = -1;
      reg_write(ADDR_CMD, CMD_POWER_UP);
      wait (good_edge >= 0);
      if (point >= 0) begin
        align_transfer(good_edge + OPEN_AFTER_RESTORE - SWEEP_LEAD, sweep_offset(point), what);
        poll_change(CHANGE_ON, 32'h0003_0014, 32'h0003_0110, 32'hFFFF_FFFF, what);
      end
      wait_state(STATE_ON, 800, what);
    end
    sweep_verdict(CHANGE_OFF, "power-down sweep");
    sweep_verdict(CHANGE_ON, "power-up sweep");
  endtask

  // CTRL.LO_DELAY written during the restore, after the power-up's own
  // broadcast at edge g+34, must still reach every tile by ON.
  task automatic lo_delay_in_restore();
    logic [31:0] status;
    reg_write(ADDR_CTRL, 32'h0000_0110);
    check_lo_delay(2'd1, "LO_DELAY before the power cycle");
    power_down(1);
    good_edge = -1;
    reg_write(ADDR_CMD, CMD_POWER_UP);
    wait (good_edge >= 0);
    while (smp_edge < good_edge + 55) wait_cycles(1);
    reg_write(ADDR_CTRL, 32'h0000_0310);
    $display("CTRL write of LO_DELAY 3 between edges g+%0d and g+%0d", op_start_edge[0] - good_edge,
             op_end_edge[0] - good_edge);
    reg_read(ADDR_STATUS, status);
    if (status[2:0] != STATE_RESTORE)
      fail($sformatf("CTRL write meant for the restore: STATE %0d right after it", status[2:0]));
    wait_state(STATE_ON, 800, "power-up with LO_DELAY written during the restore");
    reg_check(ADDR_CTRL, 32'h0000_0310, "CTRL written during the restore");
    check_lo_delay(2'd3, "LO_DELAY written during the restore");
  endtask

  task automatic run_power_cycle();
    real         out_power;
    real         in_power;
    real         base_power;
    real         release_power;
    logic [31:0] weight [0:3];
    logic [31:0] status;
    int          notch_c;
    int          command_edge;
    int          off_edge;
    int          gap;
    int          save_polls;
    int          correction;
    int          steps;
    int          mismatches;
    watchdog_ns = 80000.0;
    start_up();
    power_up(0);
    notch_c = notches - 1;

    // two carriers, LO delay 1, synced stream
    reg_write(ADDR_CTRL, 32'h100);
    notch_setup(3, notch_c, FREQ_C, NCTRL_EN | NCTRL_STEP8);
    notch_setup(6, 0, FREQ_D, NCTRL_EN | NCTRL_STEP8);
    for (int t = 0; t < TILES; t++)
      for (int n = 0; n < notches; n++)
        if (spare_notch(t, n)) begin
          reg_write(tile_reg(t, 8 * n + R_FREQ), spare_freq(t, n));
          reg_write(tile_reg(t, 8 * n + R_WEIGHT_I), spare_weight(t, n, 0));
          reg_write(tile_reg(t, 8 * n + R_WEIGHT_Q), spare_weight(t, n, 1));
          reg_write(tile_reg(t, 8 * n + R_NCTRL), spare_nctrl(t, n));
        end
    tone_freq[0] = FREQ_C;
    tone_amp[0] = 800.0;
    tone_phase[0] = 0.7;
    tone_freq[1] = FREQ_D;
    tone_amp[1] = 600.0;
    tone_phase[1] = 2.1;
    noise_amp = 24;
    sync_watch = 1;
    reg_write(ADDR_CTRL, 32'h102);
    src_mode = SRC_TONE;
    wait_cycles(700);
    measure(150, out_power, in_power);
    check_residual(out_power, in_power, 0.03, "before power-down");

    // freeze the weights, take the reference
    reg_write(ADDR_CTRL, 32'h101);
    wait_cycles(20);
    measure(150, base_power, in_power);
    reg_read(tile_reg(3, 8 * notch_c + R_WEIGHT_I), weight[0]);
    reg_read(tile_reg(3, 8 * notch_c + R_WEIGHT_Q), weight[1]);
    reg_read(tile_reg(6, R_WEIGHT_I), weight[2]);
    reg_read(tile_reg(6, R_WEIGHT_Q), weight[3]);
    check_phase(3, notch_c, FREQ_C, 0, "running");
    check_phase(6, 0, FREQ_D, 0, "running");

    // save, with power-good slow to fall
    reg_fall_cycles = 400;
    command_edge = smp_edge;
    reg_write(ADDR_CMD, CMD_POWER_DOWN);
    save_watch(0, 1, 1, save_polls);
    off_edge = smp_edge;
    $display("first save: %0d STATUS polls in SAVE", save_polls);
    reg_read(ADDR_STATUS, status);
    if (status[19:16] !== 4'b0001) fail($sformatf("STATUS %h after the save", status));

    // isolated tiles keep passing the input
    wait_cycles(24);
    pass_check = 0;

    // power-up while power-good is still high
    if (pwr_nb_good !== 1'b1) fail("regulator model: power-good already low, the quick case is not exercised");
    diff_window = 48;
    diff_edge = -1;
    diff_arm = 1;
    reg_write(ADDR_CMD, CMD_POWER_UP);
    reg_read(ADDR_STATUS, status);
    if (status[2:0] != STATE_WAKE) fail($sformatf("STATE %0d while power-good is still high", status[2:0]));
    expect_error(1'b1, ADDR_CMD, CMD_MBIST_START, 3'd2, "MBIST_START during the power-up");
    expect_error(1'b1, ADDR_CMD, CMD_POWER_DOWN, 3'd2, "POWER_DOWN during the power-up");
    expect_error(1'b1, ADDR_CMD, CMD_POWER_UP, 3'd2, "POWER_UP during the power-up");
    if (pwr_nb_on !== 1'b0) fail("pwr_nb_on raised before power-good fell");
    wait_state(STATE_ON, 800, "power-up");
    wait (diff_edge >= 0 && !meas_on);
    diff_window = 0;
    release_power = meas_count > 0 ? meas_out / meas_count : -1.0;
    gap = diff_edge - command_edge;
    $display("gap %0d cycles: %0.3f and %0.3f carrier periods", gap, gap * 4.0 * FREQ_C / 4294967296.0,
             gap * 4.0 * FREQ_D / 4294967296.0);
    $display("residual %0.1f held before power-down, %0.1f right after release", base_power, release_power);
    if (!(release_power >= 0.0 && release_power <= 2.0 * base_power + 200.0))
      fail($sformatf("residual %0.1f right after release, %0.1f before power-down", release_power, base_power));

    // The clamps open on a fixed count from power-good, and the restored
    // estimates reach the output through pair_q, sum_q, err_q and smp_out_q.
    $display("power-good seen at edge %0d, first corrected output after edge %0d", good_edge, diff_edge);
    if (diff_edge != good_edge + OPEN_AFTER_RESTORE + 4)
      fail($sformatf("first corrected output after edge %0d, expected %0d with power-good seen at edge %0d",
                     diff_edge, good_edge + OPEN_AFTER_RESTORE + 4, good_edge));

    // context 0 in the SRAM
    for (int j = 0; j < 16; j++) begin
      if (j == 6 + notch_c) check_record(0, j, FREQ_C, NCTRL_EN | NCTRL_STEP8, weight[0], weight[1], command_edge,
                                         off_edge, 1);
      else if (j == 12) check_record(0, j, FREQ_D, NCTRL_EN | NCTRL_STEP8, weight[2], weight[3], command_edge,
                                     off_edge, 1);
      else if (spare_notch(j / 2, j % 2))
        check_record(0, j, spare_freq(j / 2, j % 2), spare_nctrl(j / 2, j % 2), spare_weight(j / 2, j % 2, 0),
                     spare_weight(j / 2, j % 2, 1), command_edge, off_edge, 1);
      else check_record(0, j, 32'h0, 32'h0, 32'h0, 32'h0, command_edge, off_edge, 1);
    end

    // restored registers
    reg_check(tile_reg(3, 8 * notch_c + R_WEIGHT_I), sign_extend18(weight[0]), "restored WEIGHT_I");
    reg_check(tile_reg(3, 8 * notch_c + R_WEIGHT_Q), sign_extend18(weight[1]), "restored WEIGHT_Q");
    reg_check(tile_reg(6, R_WEIGHT_I), sign_extend18(weight[2]), "restored WEIGHT_I");
    reg_check(tile_reg(6, R_WEIGHT_Q), sign_extend18(weight[3]), "restored WEIGHT_Q");
    reg_check(tile_reg(3, 8 * notch_c + R_FREQ), FREQ_C, "restored FREQ");
    reg_check(tile_reg(6, R_NCTRL), NCTRL_EN | NCTRL_STEP8, "restored NCTRL");
    check_restored_phase(3, notch_c, FREQ_C, 0, command_edge, off_edge);
    check_restored_phase(6, 0, FREQ_D, 0, command_edge, off_edge);
    for (int t = 0; t < TILES; t++)
      for (int n = 0; n < notches; n++)
        if (spare_notch(t, n)) begin
          reg_check(tile_reg(t, 8 * n + R_FREQ), spare_freq(t, n), "restored FREQ");
          reg_check(tile_reg(t, 8 * n + R_NCTRL), spare_nctrl(t, n), "restored NCTRL");
          reg_check(tile_reg(t, 8 * n + R_WEIGHT_I), spare_weight(t, n, 0), "restored WEIGHT_I");
          reg_check(tile_reg(t, 8 * n + R_WEIGHT_Q), spare_weight(t, n, 1), "restored WEIGHT_Q");
          check_restored_phase(t, n, spare_freq(t, n), 0, command_edge, off_edge);
        end
    check_lo_delay(2'd1, "LO_DELAY after the power cycle");
    reg_read(ADDR_STATUS, status);
    if (status[19:16] !== 4'b0001) fail($sformatf("CTX_VALID %b after the restore", status[19:16]));
    reg_fall_cycles = 30;

    // adaptation resumes
    reg_write(ADDR_CTRL, 32'h100);
    wait_cycles(300);
    measure(150, out_power, in_power);
    check_residual(out_power, in_power, 0.03, "after the power cycle");

    // Every first notch at f = 0 with WEIGHT_Q = -64, beside a second one with
    // zero weights, gives a tile estimate of -1 in every lane, so the sum
    // cancels and the output equals the input, while a single clamp left open
    // on any estimate bit from 3 up shows at the output.
    reg_write(ADDR_CTRL, 32'h131);
    for (int t = 0; t < TILES; t++) begin
      for (int n = 0; n < notches; n++) begin
        reg_write(tile_reg(t, 8 * n + R_NCTRL), 32'h0);
        reg_write(tile_reg(t, 8 * n + R_FREQ), 32'h0);
        reg_write(tile_reg(t, 8 * n + R_PHASE), 32'h0);
        reg_write(tile_reg(t, 8 * n + R_WEIGHT_I), 32'h0);
        reg_write(tile_reg(t, 8 * n + R_WEIGHT_Q), n == 0 ? -32'sd64 : 32'h0);
        reg_write(tile_reg(t, 8 * n + R_NCTRL), NCTRL_EN | NCTRL_STEP10);
      end
    end
    tone_freq[0] = 32'h0;
    tone_amp[0] = real'(DC_LEVEL);
    tone_phase[0] = 0.0;
    tone_amp[1] = 0.0;
    noise_amp = 0;
    wait_cycles(20);
    pass_check = 1;
    reg_write(ADDR_CMD, CMD_POWER_DOWN);
    save_watch(3, 1, 0, save_polls);
    $display("second save: %0d STATUS polls in SAVE", save_polls);
    wait_cycles(200);
    pass_check = 0;

    // While the error stays positive every restored notch steps WEIGHT_I by
    // 127 a cycle in lockstep, so each output from the first corrected one on
    // is known exactly. A notch whose run count was still short when the
    // clamps opened, or that adapted while they were closed, breaks the match.
    reg_write(ADDR_CTRL, 32'h130);
    diff_edge = -1;
    trace_count = 0;
    trace_arm = 1;
    diff_arm = 1;
    power_up(0);
    wait_cycles(40);
    diff_arm = 0;
    trace_arm = 0;
    if (diff_edge < 0 || trace_count < 32) fail("no corrected output after the restore of the f = 0 notches");
    else begin
      correction = DC_LEVEL - lane(diff_output, 0);
      steps = -1;
      for (int n = 0; n <= 40 && steps < 0; n++) if (dc_correction(n) == correction) steps = n;
      $display("first corrected output after edge %0d: %0d LSB below the input, %0d weight steps", diff_edge,
               correction, steps);
      if (steps < 0 || steps > HOLD_STEPS_MAX)
        fail($sformatf("first correction after the restore %0d LSB, expected %0d steps or fewer (%0d LSB)",
                       correction, HOLD_STEPS_MAX, dc_correction(HOLD_STEPS_MAX)));
      else begin
        mismatches = 0;
        for (int i = 0; i < 32; i++)
          for (int k = 0; k < 4; k++)
            if (DC_LEVEL - lane(trace_output[i], k) != dc_correction(steps + i)) begin
              mismatches = mismatches + 1;
              if (mismatches <= 4)
                fail($sformatf("output %0d after the first correction, lane %0d: %0d LSB below the input, expected %0d",
                               i, k, DC_LEVEL - lane(trace_output[i], k), dc_correction(steps + i)));
            end
      end
    end
    reg_read(ADDR_STATUS, status);
    if (status[19:16] !== 4'b1001) fail($sformatf("CTX_VALID %b after the second restore", status[19:16]));

    // power-down into context 1, power-up into a context never saved
    reg_write(ADDR_CTRL, 32'h111);
    reg_write(ADDR_CMD, CMD_POWER_DOWN);
    expect_error(1'b1, ADDR_CMD, CMD_MBIST_START, 3'd2, "MBIST_START during the save");
    expect_error(1'b0, tile_reg(0, R_FREQ), 32'h0, 3'd2, "tile window during the save");
    save_watch(1, 1, 0, save_polls);
    reg_write(ADDR_CTRL, 32'h120);
    power_up(0);
    for (int t = 0; t < TILES; t++)
      for (int n = 0; n < notches; n++)
        for (int r = 0; r < 5; r++) reg_check(tile_reg(t, 8 * n + r), 32'h0, "notch after an empty context");
    check_lo_delay(2'd1, "LO_DELAY after the third power cycle");
    reg_read(ADDR_STATUS, status);
    if (status[19:16] !== 4'b1011) fail($sformatf("CTX_VALID %b after the empty restore", status[19:16]));
    wait_cycles(4);
    pass_check = 1;
    wait_cycles(100);
    pass_check = 0;

    // STATUS events against the state changes, then LO_DELAY during a restore
    status_change_sweep();
    lo_delay_in_restore();
  endtask

  // MBIST
  task automatic mbist_run(input int state);
    logic [31:0] status;
    int          start_edge;
    int          polls;
    start_edge = smp_edge;
    reg_write(ADDR_CMD, CMD_MBIST_START);
    reg_read(ADDR_STATUS, status);
    if (!status[3]) fail("MBIST_BUSY not set");
    if (status[19:16] !== 4'b0000) fail($sformatf("CTX_VALID %b while MBIST runs", status[19:16]));
    if (status[2:0] != state) fail($sformatf("STATE %0d while MBIST runs", status[2:0]));
    expect_error(1'b1, ADDR_CMD, CMD_MBIST_START, 3'd2, "MBIST_START while MBIST runs");
    expect_error(1'b1, ADDR_CMD, state == STATE_ON ? CMD_POWER_DOWN : CMD_POWER_UP, 3'd2,
                 "power command while MBIST runs");
    expect_error(1'b0, sram_half(10, 1), 32'h0, 3'd2, "SRAM read while MBIST runs");
    expect_error(1'b1, sram_half(150, 1), 32'h1234_5678, 3'd2, "SRAM write while MBIST runs");
    if (state == STATE_ON) reg_check(tile_reg(4, R_FREQ), 32'h1357_9BDF, "tile window while MBIST runs");

    polls = 0;
    do begin
      reg_read(ADDR_STATUS, status);
      polls = polls + 1;
    end while (!status[9] && polls < 600);
    $display("MBIST done within %0d cycles", smp_edge - start_edge);
    if (!status[9]) fail("MBIST_DONE not set");
    if (status[3]) fail("MBIST_BUSY still set after MBIST_DONE");
    if (status[10]) fail("MBIST_FAIL set on a good SRAM");
    if (smp_edge - start_edge < 2560) fail($sformatf("MBIST done in %0d cycles, March C- needs 2560 accesses",
                                                      smp_edge - start_edge));
    wait_irq(1'b1, 20, "MBIST_DONE with IRQ_EN[9]");
    reg_write(ADDR_STATUS, 32'h200);
    reg_read(ADDR_STATUS, status);
    if (status[9]) fail("MBIST_DONE not cleared by writing 1");
    wait_irq(1'b0, 20, "MBIST_DONE cleared");
  endtask

  // A read that shows MBIST_BUSY low after a start must show MBIST_DONE. The
  // first pass only measures the run, from the aligned MBIST_START to the
  // rise of irq. IRQ_LAG is roughly how many clk_smp edges irq trails the end
  // of the run through its register and synchronizer, so that the sweep is
  // centred on the end. The rise itself moves by an edge with the hclk phase
  // and is only taken once.
  localparam int IRQ_LAG = 6;

  task automatic mbist_done_sweep();
    int    command_edge;
    int    run_edges;
    string what;
    run_edges = -1;
    for (int point = -1; point < SWEEP_POINTS; point++) begin
      what = $sformatf("MBIST end, sweep point %0d, first read %0.2f ns after edge irq-%0d", point,
                       sweep_offset(point), SWEEP_LEAD + IRQ_LAG);
      command_edge = smp_edge + 3;
      align_transfer(command_edge, sweep_offset(0), what);
      reg_write(ADDR_CMD, CMD_MBIST_START);
      if (point >= 0) begin
        align_transfer(command_edge + run_edges - IRQ_LAG - SWEEP_LEAD, sweep_offset(point), what);
        poll_change(CHANGE_MBIST, 32'h0000_0018, 32'h0000_0210, 32'hFFFF_FFFF, what);
      end
      wait (irq === 1'b1);
      if (point < 0) begin
        repeat (2) @(negedge clk_smp);
        run_edges = irq_rise_edge - command_edge;
        $display("MBIST: irq rises after edge %0d from the aligned command", run_edges);
      end
      reg_write(ADDR_STATUS, 32'h200);
      wait_irq(1'b0, 20, "MBIST_DONE cleared in the sweep");
    end
    sweep_verdict(CHANGE_MBIST, "MBIST sweep");
  endtask

  task automatic run_mbist();
    logic [63:0] word;
    watchdog_ns = 90000.0;
    src_mode = SRC_RANDOM;
    pass_check = 1;
    start_up();
    power_up(0);
    for (int n = 0; n < notches; n++) reg_write(tile_reg(4, 8 * n + R_FREQ), 32'h1357_9BDF);
    power_down(0);
    sram_write(150, 64'hDEAD_BEEF_0BAD_F00D);
    reg_write(ADDR_IRQ_EN, 32'h200);

    mbist_run(STATE_OFF);
    sram_read(0, word);
    if (word !== 64'h0) fail($sformatf("SRAM word 0 is %h after MBIST", word));
    sram_read(150, word);
    if (word !== 64'h0) fail($sformatf("SRAM word 150 is %h after MBIST", word));
    sram_read(255, word);
    if (word !== 64'h0) fail($sformatf("SRAM word 255 is %h after MBIST", word));

    // MBIST dropped context 0
    power_up(0);
    for (int n = 0; n < notches; n++)
      reg_check(tile_reg(4, 8 * n + R_FREQ), 32'h0, "FREQ after power-up with the context cleared by MBIST");
    reg_write(tile_reg(4, R_FREQ), 32'h1357_9BDF);
    mbist_run(STATE_ON);

    // MBIST_DONE against the fall of MBIST_BUSY
    mbist_done_sweep();
  endtask

  // registers and error responses
  function automatic logic [31:0] tile_pattern(input int tile, input int r);
    return {4'(tile), 4'(r), 8'hA5 ^ 8'(tile * 16 + r), 16'(32'h9E37 * (tile * 16 + r + 1))};
  endfunction

  function automatic logic [31:0] tile_readback(input int r, input logic [31:0] written);
    if (r >= 8 && notches < 2) return 32'h0;
    case (r % 8)
      R_FREQ: return written;
      R_NCTRL: return written & 32'h0000_1F03;
      R_WEIGHT_I, R_WEIGHT_Q: return sign_extend18(written);
      R_LO_DELAY: return r == R_LO_DELAY ? written & 32'h3 : 32'h0;
      default: return 32'h0;
    endcase
  endfunction

  task automatic run_ahb();
    logic [31:0] status;
    logic [31:0] value;
    logic [63:0] word;
    int          resp;
    int          waits;
    int          words [0:9];
    logic [31:0] bad_commands [0:7];
    int          reserved [0:3];
    int          save_polls;
    watchdog_ns = 40000.0;
    reserved = '{5, 13, 14, 15};
    bad_commands = '{32'h0, 32'h3, 32'h5, 32'h6, 32'h7, 32'h8, 32'h10, 32'h8000_0002};
    start_up();

    // ID and reset values
    ahb_transfer(1'b1, ADDR_ID, 32'hFFFF_FFFF, 3'd2, value, resp, waits);
    check_id();
    reg_check(ADDR_CTRL, 32'h0, "CTRL after reset");
    reg_check(ADDR_IRQ_EN, 32'h0, "IRQ_EN after reset");
    reg_check(ADDR_CMD, 32'h0, "CMD");
    reg_check(ADDR_STATUS, 32'h2, "STATUS after reset");

    // CTRL and IRQ_EN fields
    reg_write(ADDR_CTRL, 32'hFFFF_FFFD);
    reg_check(ADDR_CTRL, 32'h0000_0331, "CTRL fields");
    reg_write(ADDR_CTRL, 32'h0000_0210);
    reg_check(ADDR_CTRL, 32'h0000_0210, "CTRL fields");
    reg_write(ADDR_IRQ_EN, 32'hFFFF_FFFF);
    reg_check(ADDR_IRQ_EN, 32'h0000_0300, "IRQ_EN fields");
    reg_write(ADDR_IRQ_EN, 32'h0);
    reg_check(ADDR_IRQ_EN, 32'h0, "IRQ_EN cleared");

    // error responses
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      expect_error(1'b0, ADDR_CTRL, 32'h0, 3'(size), "hsize not word");
      expect_error(1'b1, ADDR_CTRL, 32'h0000_0101, 3'(size), "hsize not word");
    end
    expect_error(1'b0, ADDR_ID, 32'h0, 3'd1, "ID with hsize not word");
    expect_error(1'b0, sram_half(3, 0), 32'h0, 3'd0, "SRAM with hsize not word");
    reg_check(ADDR_CTRL, 32'h0000_0210, "CTRL after refused writes");
    for (int a = 0; a < 8; a++) begin
      expect_error(1'b0, 12'h004 + 12'(a % 3 + 1), 32'h0, 3'd2, "unaligned");
      expect_error(1'b1, 12'h404 + 12'(64 * a) + 12'(a % 3 + 1), 32'h1, 3'd2, "unaligned");
      expect_error(1'b0, 12'h800 + 12'(200 * a) + 12'(a % 3 + 1), 32'h0, 3'd2, "unaligned");
    end
    for (int a = 0; a < 8; a++) begin
      value = (a < 4) ? 12'h014 + 12'(a * 332) : 12'h600 + 12'((a - 4) * 124);
      expect_error(1'b0, value[11:0], 32'h0, 3'd2, "hole");
      expect_error(1'b1, value[11:0], 32'hFFFF_FFFF, 3'd2, "hole");
    end
    expect_error(1'b0, 12'h3FC, 32'h0, 3'd2, "hole");
    expect_error(1'b0, 12'h7FC, 32'h0, 3'd2, "hole");
    reg_check(ADDR_CTRL, 32'h0000_0210, "CTRL after hole writes");
    foreach (bad_commands[i]) expect_error(1'b1, ADDR_CMD, bad_commands[i], 3'd2, "CMD other than one bit");
    expect_error(1'b1, ADDR_CMD, CMD_POWER_DOWN, 3'd2, "POWER_DOWN while OFF");
    expect_error(1'b0, tile_reg(0, R_FREQ), 32'h0, 3'd2, "tile window while OFF");
    expect_error(1'b1, tile_reg(7, R_NCTRL), 32'h1, 3'd2, "tile window while OFF");
    reg_check(ADDR_STATUS, 32'h2, "STATUS after refused commands");

    // SRAM window holding register and address bits
    sram_write(200, 64'h0123_4567_89AB_CDEF);
    reg_write(sram_half(200, 0), 32'h5555_AAAA);
    sram_read(200, word);
    if (word !== 64'h0123_4567_89AB_CDEF) fail($sformatf("low-half write reached the SRAM: %h", word));
    reg_write(sram_half(200, 1), 32'h3C3C_C3C3);
    sram_read(200, word);
    if (word !== 64'h3C3C_C3C3_5555_AAAA) fail($sformatf("high-half write gave %h", word));
    words[0] = 0;
    for (int i = 1; i < 9; i++) words[i] = 1 << (i - 1);
    words[9] = 255;
    foreach (words[i]) sram_write(words[i], {32'(words[i]) ^ 32'hC0DE_0000, ~32'(words[i])});
    foreach (words[i]) begin
      sram_read(words[i], word);
      if (word !== {32'(words[i]) ^ 32'hC0DE_0000, ~32'(words[i])})
        fail($sformatf("SRAM word %0d reads %h", words[i], word));
    end

    // pipelined transfers
    op_write[0] = 1; op_addr[0] = sram_half(77, 0); op_wdata[0] = 32'hAAAA_0001; op_size[0] = 3'd2;
    op_write[1] = 1; op_addr[1] = sram_half(77, 1); op_wdata[1] = 32'hBBBB_0002; op_size[1] = 3'd2;
    op_write[2] = 0; op_addr[2] = sram_half(77, 0); op_wdata[2] = 32'h0;         op_size[2] = 3'd2;
    op_write[3] = 0; op_addr[3] = ADDR_ID;          op_wdata[3] = 32'h0;         op_size[3] = 3'd2;
    ahb_run(4);
    if (op_resp[0] != RESP_OKAY || op_resp[1] != RESP_OKAY || op_resp[2] != RESP_OKAY || op_resp[3] != RESP_OKAY
        || op_rdata[2] !== 32'hAAAA_0001 || op_rdata[3][31:4] !== ID_BASE[31:4])
      fail($sformatf("pipelined transfers: %0d %0d %0d %0d, %h %h", op_resp[0], op_resp[1], op_resp[2], op_resp[3],
                     op_rdata[2], op_rdata[3]));
    op_write[0] = 0; op_addr[0] = 12'h020;   op_size[0] = 3'd2;
    op_write[1] = 0; op_addr[1] = ADDR_CTRL; op_size[1] = 3'd2;
    op_write[2] = 1; op_addr[2] = ADDR_CTRL; op_wdata[2] = 32'h0000_0120; op_size[2] = 3'd1;
    op_write[3] = 0; op_addr[3] = sram_half(77, 1); op_size[3] = 3'd2;
    ahb_run(4);
    if (op_resp[0] != RESP_ERROR || op_resp[1] != RESP_OKAY || op_rdata[1] !== 32'h0000_0210
        || op_resp[2] != RESP_ERROR || op_resp[3] != RESP_OKAY || op_rdata[3] !== 32'hBBBB_0002)
      fail($sformatf("pipelined errors: %0d %0d %0d %0d, %h %h", op_resp[0], op_resp[1], op_resp[2], op_resp[3],
                     op_rdata[1], op_rdata[3]));

    // power-up, SEQ_DONE, irq
    reg_write(ADDR_CTRL, 32'h0);
    power_up(1);
    repeat (10) @(negedge hclk);
    if (irq !== 1'b0) fail("irq high with IRQ_EN clear");
    reg_write(ADDR_IRQ_EN, 32'h100);
    wait_irq(1'b1, 20, "SEQ_DONE with IRQ_EN[8]");
    reg_write(ADDR_STATUS, 32'h200);
    reg_write(ADDR_STATUS, 32'hFFFF_FCFF);
    reg_read(ADDR_STATUS, status);
    if (status[2:0] != STATE_ON || !status[8] || !status[4]) fail($sformatf("STATUS %h after writes of 0", status));
    reg_write(ADDR_STATUS, 32'h100);
    reg_read(ADDR_STATUS, status);
    if (status[8]) fail("SEQ_DONE not cleared by writing 1");
    wait_irq(1'b0, 20, "SEQ_DONE cleared");
    reg_write(ADDR_IRQ_EN, 32'h0);
    expect_error(1'b1, ADDR_CMD, CMD_POWER_UP, 3'd2, "POWER_UP while ON");

    // tile reset values, then phases at f = 0
    for (int t = 0; t < TILES; t++)
      for (int r = 0; r < 16; r++) reg_check(tile_reg(t, r), 32'h0, "tile register after tile reset");
    for (int t = 0; t < TILES; t++)
      for (int n = 0; n < notches; n++) reg_write(tile_reg(t, 8 * n + R_PHASE), tile_pattern(t, 8 * n + R_PHASE));
    for (int t = 0; t < TILES; t++)
      for (int n = 0; n < notches; n++)
        reg_check(tile_reg(t, 8 * n + R_PHASE), tile_pattern(t, 8 * n + R_PHASE), "PHASE read-back");
    reg_write(tile_reg(2, R_LO_DELAY), 32'h2);
    foreach (reserved[i]) reg_write(tile_reg(2, reserved[i]), 32'hFFFF_FFFF);
    foreach (reserved[i]) reg_check(tile_reg(2, reserved[i]), 32'h0, "reserved tile address");
    reg_check(tile_reg(2, R_LO_DELAY), 32'h2, "LO_DELAY after writes to reserved addresses");
    reg_write(tile_reg(3, R_SYNC), 32'h1);
    for (int t = 2; t < 5; t++)
      for (int n = 0; n < notches; n++)
        reg_check(tile_reg(t, 8 * n + R_PHASE), t == 3 ? 32'h0 : tile_pattern(t, 8 * n + R_PHASE), "PHASE after SYNC");
    reg_check(tile_reg(3, R_SYNC), 32'h0, "SYNC reads 0");

    // SYNC_ARM disarmed, then armed
    reg_write(ADDR_CTRL, 32'h2);
    reg_check(ADDR_CTRL, 32'h2, "SYNC_ARM armed");
    reg_write(ADDR_CTRL, 32'h0);
    pulse_request = 1;
    wait_cycles(8);
    reg_check(tile_reg(5, R_PHASE), tile_pattern(5, R_PHASE), "PHASE after a disarmed group");
    reg_write(ADDR_CTRL, 32'h2);
    pulse_request = 1;
    wait_cycles(8);
    reg_check(ADDR_CTRL, 32'h0, "SYNC_ARM after the sync");
    for (int t = 0; t < TILES; t++)
      for (int n = 0; n < notches; n++) reg_check(tile_reg(t, 8 * n + R_PHASE), 32'h0, "PHASE after the sync");

    // every other register of every tile
    for (int t = 0; t < TILES; t++)
      for (int r = 0; r < 16; r++)
        if (r % 8 != R_PHASE && r != R_SYNC) reg_write(tile_reg(t, r), tile_pattern(t, r));
    for (int t = 0; t < TILES; t++)
      for (int r = 0; r < 16; r++)
        if (r % 8 != R_PHASE && r != R_SYNC)
          reg_check(tile_reg(t, r), tile_readback(r, tile_pattern(t, r)), $sformatf("tile %0d register %0d", t, r));
    reg_write(ADDR_CTRL, 32'h300);
    check_lo_delay(2'd3, "LO_DELAY broadcast");
    reg_write(ADDR_CTRL, 32'h110);
    check_lo_delay(2'd1, "LO_DELAY broadcast");

    // save into context 1 and check the records
    power_down(1);
    expect_error(1'b0, tile_reg(2, R_FREQ), 32'h0, 3'd2, "tile window while OFF");
    for (int j = 0; j < 16; j++) begin
      if (j % 2 < notches)
        check_record(1, j, tile_pattern(j / 2, 8 * (j % 2) + R_FREQ),
                     tile_readback(R_NCTRL, tile_pattern(j / 2, 8 * (j % 2) + R_NCTRL)),
                     tile_pattern(j / 2, 8 * (j % 2) + R_WEIGHT_I), tile_pattern(j / 2, 8 * (j % 2) + R_WEIGHT_Q),
                     0, 0, 0);
      else check_record(1, j, 32'h0, 32'h0, 32'h0, 32'h0, 0, 0, 0);
    end

    // restore it
    power_up(0);
    for (int t = 0; t < TILES; t++)
      for (int r = 0; r < 16; r++)
        if (r % 8 < 4)
          reg_check(tile_reg(t, r), tile_readback(r, tile_pattern(t, r)), $sformatf("restored tile %0d register %0d", t, r));
    check_lo_delay(2'd1, "LO_DELAY after restore");

    // more contexts, then clear them by SRAM writes
    reg_write(ADDR_CTRL, 32'h120);
    reg_write(ADDR_CMD, CMD_POWER_DOWN);
    ahb_wait_limit = 2000;
    ahb_transfer(1'b0, sram_half(200, 0), 32'h0, 3'd2, value, resp, waits);
    ahb_wait_limit = 64;
    $display("SRAM read during the save: %0d wait states", waits);
    if (resp != RESP_OKAY || value !== 32'h5555_AAAA)
      fail($sformatf("SRAM window during the save: %s, %h", resp_name(resp), value));
    save_watch(2, 0, 0, save_polls);
    reg_write(ADDR_CTRL, 32'h130);
    power_up(0);
    reg_check(tile_reg(1, R_NCTRL), 32'h0, "NCTRL after an empty context");
    power_down(3);
    reg_read(ADDR_STATUS, status);
    if (status[19:16] !== 4'b1110) fail($sformatf("CTX_VALID %b, expected 1110", status[19:16]));
    sram_write(130, 64'h1);
    reg_read(ADDR_STATUS, status);
    if (status[19:16] !== 4'b1110) fail($sformatf("CTX_VALID %b after a write to a free word", status[19:16]));
    sram_write(69, 64'h2);
    reg_read(ADDR_STATUS, status);
    if (status[19:16] !== 4'b1010) fail($sformatf("CTX_VALID %b after a write into context 2", status[19:16]));
    sram_write(32, 64'h3);
    reg_read(ADDR_STATUS, status);
    if (status[19:16] !== 4'b1000) fail($sformatf("CTX_VALID %b after a write into context 1", status[19:16]));
  endtask

  // resets
  int outcome_count [0:3][0:1];
  int first_access_waits = 0;

  task automatic word_outcome(input int write_resp, input logic [63:0] old_word, input logic [63:0] new_word,
                              input logic [63:0] word, input string what);
    if (write_resp == RESP_OKAY && word !== new_word)
      fail($sformatf("%s: write answered OKAY, word is %h, expected %h", what, word, new_word));
    else if (word !== new_word && word !== old_word)
      fail($sformatf("%s: word is %h, neither old %h nor new %h", what, word, old_word, new_word));
    if (write_resp >= 0 && write_resp < 4) outcome_count[write_resp][word === new_word] += 1;
  endtask

  task automatic smp_reset_during_write(input real delay);
    logic [63:0] old_word;
    logic [63:0] new_word;
    logic [31:0] high;
    logic [31:0] low;
    logic [31:0] status;
    int          write_resp;
    int          resp;
    int          waits;
    int          done_before;
    bit          low_at_start;
    bit          served;

    old_word = {$urandom, $urandom};
    new_word = {$urandom, $urandom};
    reg_write(ADDR_CTRL, 32'h0000_0231);
    sram_write(250, old_word);
    reg_write(sram_half(250, 0), new_word[31:0]);
    done_before = smp_pulse_done;
    smp_pulse_delay = delay;
    smp_pulse_go = 1;
    ahb_transfer(1'b1, sram_half(250, 1), new_word[63:32], 3'd2, high, write_resp, waits);
    if (write_resp != RESP_OKAY && write_resp != RESP_ERROR)
      fail($sformatf("write across rst_smp_n: %s", resp_name(write_resp)));

    // while the clk_smp side is in reset
    wait (smp_pulse_low || smp_pulse_done != done_before);
    if (smp_pulse_low) begin
      repeat (3) @(negedge hclk);
      check_id();
      low_at_start = smp_pulse_low;
      ahb_transfer(1'b0, ADDR_CTRL, 32'h0, 3'd2, high, resp, waits);
      if (low_at_start && smp_pulse_low && resp != RESP_ERROR)
        fail($sformatf("CTRL read during rst_smp_n: %s", resp_name(resp)));
    end

    // back-to-back reads from the release on
    wait (smp_pulse_done != done_before);
    served = 0;
    for (int i = 0; i < 40 && !served; i++) begin
      ahb_transfer(1'b0, sram_half(250, 1), 32'h0, 3'd2, high, resp, waits);
      if (resp == RESP_OKAY) served = 1;
      else if (resp != RESP_ERROR) break;
    end
    if (!served) fail("no access served after rst_smp_n");
    reg_read(sram_half(250, 0), low);
    word_outcome(write_resp, old_word, new_word, {high, low}, $sformatf("rst_smp_n %0.2f ns into a write", delay));
    reg_check(ADDR_CTRL, 32'h0, "CTRL after rst_smp_n");
    reg_read(ADDR_STATUS, status);
    if (status[2:0] != STATE_OFF || status[19:16] !== 4'b0000) fail($sformatf("STATUS %h after rst_smp_n", status));
  endtask

  task automatic ahb_reset_during_write(input real delay);
    logic [63:0] old_word;
    logic [63:0] new_word;
    logic [31:0] high;
    logic [31:0] low;
    logic [31:0] ctrl;
    int          write_resp;
    int          resp;
    int          waits;
    int          done_before;

    old_word = {$urandom, $urandom};
    new_word = {$urandom, $urandom};
    ctrl = {22'h0, 2'($urandom), 2'b00, 2'($urandom), 3'b000, 1'($urandom)};
    reg_write(ADDR_CTRL, ctrl);
    sram_write(250, old_word);
    reg_write(sram_half(250, 0), new_word[31:0]);
    done_before = ahb_pulse_done;
    ahb_pulse_delay = delay;
    ahb_pulse_go = 1;
    ahb_transfer(1'b1, sram_half(250, 1), new_word[63:32], 3'd2, high, write_resp, waits);
    if (write_resp != RESP_OKAY && write_resp != RESP_ABORT)
      fail($sformatf("write across hresetn: %s", resp_name(write_resp)));

    // first cycle after the release
    wait (ahb_pulse_done != done_before);
    ahb_transfer(1'b0, sram_half(250, 1), 32'h0, 3'd2, high, resp, waits);
    if (resp != RESP_OKAY) fail($sformatf("first access after hresetn: %s", resp_name(resp)));
    if (waits > first_access_waits) first_access_waits = waits;
    reg_read(sram_half(250, 0), low);
    word_outcome(write_resp, old_word, new_word, {high, low}, $sformatf("hresetn %0.2f ns into a write", delay));
    reg_check(ADDR_CTRL, ctrl, "CTRL across hresetn");
  endtask

  task automatic both_resets(input bit ahb_first);
    logic [63:0] old_word;
    logic [63:0] new_word;
    logic [31:0] high;
    logic [31:0] low;
    int          write_resp;
    int          resp;
    int          waits;
    int          smp_before;
    int          ahb_before;
    bit          served;

    old_word = {$urandom, $urandom};
    new_word = {$urandom, $urandom};
    reg_write(ADDR_CTRL, 32'h0000_0301);
    sram_write(251, old_word);
    reg_write(sram_half(251, 0), new_word[31:0]);
    smp_before = smp_pulse_done;
    ahb_before = ahb_pulse_done;
    smp_pulse_cycles = ahb_first ? 90 : 32;
    ahb_pulse_cycles = ahb_first ? 16 : 40;
    smp_pulse_delay = 0.5 * ($urandom % 20);
    ahb_pulse_delay = smp_pulse_delay;
    smp_pulse_go = 1;
    ahb_pulse_go = 1;
    ahb_transfer(1'b1, sram_half(251, 1), new_word[63:32], 3'd2, high, write_resp, waits);

    // ID in the first cycle after hresetn
    wait (ahb_pulse_done != ahb_before);
    check_id();
    if (ahb_first) begin
      if (!smp_pulse_low) fail("both resets: rst_smp_n released before hresetn");
      expect_error(1'b0, ADDR_CTRL, 32'h0, 3'd2, "CTRL while rst_smp_n is still asserted");
    end
    wait (smp_pulse_done != smp_before);
    served = 0;
    for (int i = 0; i < 40 && !served; i++) begin
      ahb_transfer(1'b0, sram_half(251, 1), 32'h0, 3'd2, high, resp, waits);
      if (resp == RESP_OKAY) served = 1;
      else if (resp != RESP_ERROR) break;
    end
    if (!served) fail("no access served after both resets");
    reg_read(sram_half(251, 0), low);
    word_outcome(write_resp == RESP_OKAY ? RESP_OKAY : RESP_ERROR, old_word, new_word, {high, low}, "both resets");
    reg_check(ADDR_CTRL, 32'h0, "CTRL after both resets");
    smp_pulse_cycles = 32;
    ahb_pulse_cycles = 16;
  endtask

  // An SRAM write that waits for the save has started in clk_smp, so it
  // lands in its own word even though hresetn cuts the transfer short. With
  // read_at_once clear, no clk_smp access is made until pwr_nb_on shows that
  // the save is over, so the cut write is judged alone. With it set, CTRL is
  // read in the first cycle after the release, while the cut write still
  // waits, and must come back with its own value.
  task automatic save_across_hresetn(input bit read_at_once);
    logic [63:0] old_word;
    logic [63:0] new_word;
    logic [63:0] word;
    logic [31:0] high;
    logic [31:0] status;
    logic [31:0] ctrl;
    logic [31:0] value;
    int          word_index;
    int          write_resp;
    int          resp;
    int          waits;
    int          wait_limit;
    int          done_before;

    word_index = read_at_once ? 253 : 252;
    old_word = {$urandom, $urandom};
    new_word = {$urandom, $urandom};
    ctrl = {22'h0, 2'(1 + $urandom % 3), 7'h0, 1'($urandom)};
    if (read_at_once) reg_write(ADDR_CTRL, ctrl);
    sram_write(word_index, old_word);
    reg_write(sram_half(word_index, 0), new_word[31:0]);
    reg_write(ADDR_CMD, CMD_POWER_DOWN);
    done_before = ahb_pulse_done;
    ahb_pulse_delay = 40 * hclk_period;
    ahb_pulse_go = 1;
    ahb_transfer(1'b1, sram_half(word_index, 1), new_word[63:32], 3'd2, high, write_resp, waits);
    if (write_resp != RESP_ABORT)
      fail($sformatf("SRAM write during the save ended %s, expected it cut by hresetn", resp_name(write_resp)));
    wait (ahb_pulse_done != done_before);

    // first access while the cut write still waits
    if (read_at_once) begin
      if (pwr_nb_on !== 1'b1) fail("save already over at the hresetn release, the cut write no longer waits");
      wait_limit = ahb_wait_limit;
      ahb_wait_limit = 2000;
      ahb_transfer(1'b0, ADDR_CTRL, 32'h0, 3'd2, value, resp, waits);
      ahb_wait_limit = wait_limit;
      $display("CTRL read at the hresetn release, cut write waiting: %s, %h after %0d wait states",
               resp_name(resp), value, waits);
      if (resp != RESP_OKAY || value !== ctrl)
        fail($sformatf("CTRL read while the cut write waits: %s, %h, expected OKAY, %h", resp_name(resp), value,
                       ctrl));
      reg_check(ADDR_CTRL, ctrl, "CTRL read again after the cut write");
    end

    wait (pwr_nb_on === 1'b0);
    wait_cycles(20);
    sram_read(word_index, word);
    if (word !== new_word)
      fail($sformatf("SRAM word %0d is %h after hresetn cut its write during the save, expected %h", word_index,
                     word, new_word));
    reg_read(ADDR_STATUS, status);
    if (status[2:0] != STATE_OFF || status[19:16] !== 4'b0001)
      fail($sformatf("STATUS %h after the save with hresetn, expected OFF and CTX_VALID 0001", status));
    reg_write(ADDR_STATUS, 32'h100);
  endtask

  // rst_smp_n cut into one access, falling a swept time after its address
  // phase. The answer may be ERROR, or, once it has crossed, the access's own.
  localparam int CUT_STATUS = 0;
  localparam int CUT_COMMAND = 1;
  localparam int CUT_SRAM_READ = 2;
  localparam int CUT_MBIST_WRITE = 3;
  localparam int CUT_WORD = 249;
  localparam logic [31:0] CUT_PATTERN = 32'hC3A5_5A3C;

  int cut_right [0:3];
  int cut_error [0:3];
  int cut_wrong [0:3];

  function automatic string cut_name(input int kind);
    if (kind == CUT_STATUS) return "a STATUS read with the tiles on";
    if (kind == CUT_COMMAND) return "a POWER_DOWN write while OFF";
    if (kind == CUT_SRAM_READ) return "an SRAM read";
    return "a low-half SRAM write during MBIST";
  endfunction

  function automatic bit write_kind(input int kind);
    return kind == CUT_COMMAND || kind == CUT_MBIST_WRITE;
  endfunction

  task automatic smp_reset_cut(input int kind, input real fall);
    logic [31:0] expected;
    logic [31:0] wdata;
    logic [31:0] data;
    logic [11:0] addr;
    bit          write;
    int          resp;
    int          waits;
    int          done_before;
    string       allowed;

    expected = 32'h0;
    wdata = 32'h0;
    write = write_kind(kind);
    if (kind == CUT_STATUS) begin
      power_up(1);
      expected = 32'h0000_0110;
      reg_check(ADDR_STATUS, expected, "STATUS before the cut read");
      addr = ADDR_STATUS;
    end else if (kind == CUT_COMMAND) begin
      addr = ADDR_CMD;
      wdata = CMD_POWER_DOWN;
    end else if (kind == CUT_SRAM_READ) begin
      addr = sram_half(CUT_WORD, 0);
      expected = CUT_PATTERN;
    end else begin
      reg_write(ADDR_CMD, CMD_MBIST_START);
      addr = sram_half(140, 0);
      wdata = 32'h1357_2468;
    end

    // the transfer's address phase is taken one hclk period after this edge
    done_before = smp_pulse_done;
    @(posedge hclk);
    smp_pulse_delay = hclk_period + fall;
    smp_pulse_go = 1;
    ahb_transfer(write, addr, wdata, 3'd2, data, resp, waits);
    if (resp == RESP_ERROR) cut_error[kind] += 1;
    else if (resp == RESP_OKAY && !write && data === expected) cut_right[kind] += 1;
    else begin
      cut_wrong[kind] += 1;
      allowed = "ERROR";
      if (!write) allowed = $sformatf("ERROR or OKAY with %h", expected);
      if (cut_wrong[kind] <= 2)
        fail($sformatf("rst_smp_n %0.2f ns after the address phase of %s: %s with %h, expected %s", fall,
                       cut_name(kind), resp_name(resp), data, allowed));
    end

    wait (smp_pulse_done != done_before);
    wait_smp_side($sformatf("rst_smp_n across %s", cut_name(kind)));
  endtask

  // An SRAM read answers later than a register read, so its sweep starts later.
  task automatic smp_reset_cut_sweep(input int kind);
    real first;
    first = kind == CUT_SRAM_READ ? 4.5 : 0.0;
    cut_right[kind] = 0;
    cut_error[kind] = 0;
    cut_wrong[kind] = 0;
    for (int i = 0; i < 54; i++) smp_reset_cut(kind, first + 0.3 * i);
    $display("rst_smp_n %0.1f to %0.1f ns across %s: %0d answered, %0d ERROR, %0d wrong of 54", first,
             first + 15.9, cut_name(kind), cut_right[kind], cut_error[kind], cut_wrong[kind]);
    if (cut_wrong[kind] > 2)
      fail($sformatf("rst_smp_n across %s: %0d of 54 fall times gave a wrong answer", cut_name(kind),
                     cut_wrong[kind]));
    if (!write_kind(kind) && (cut_right[kind] == 0 || cut_error[kind] == 0))
      fail($sformatf("rst_smp_n across %s: the sweep did not meet both an answered and a cut read",
                     cut_name(kind)));
  endtask

  // hresetn falls a swept time after the address phase of a CTRL write. The
  // write lands whole or not at all, and the slave serves the next access.
  task automatic hresetn_across_ctrl(input real fall, input int point, inout int landed, inout int dropped);
    logic [31:0] value;
    int          write_resp;
    int          resp;
    int          waits;
    int          done_before;
    string       what;
    string       allowed;

    reg_write(ADDR_CTRL, 32'h0000_0120);
    done_before = ahb_pulse_done;
    @(posedge hclk);
    ahb_pulse_delay = hclk_period + fall;
    ahb_pulse_go = 1;
    ahb_transfer(1'b1, ADDR_CTRL, 32'h0000_0331, 3'd2, value, write_resp, waits);
    wait (ahb_pulse_done != done_before);
    ahb_transfer(1'b0, ADDR_CTRL, 32'h0, 3'd2, value, resp, waits);

    what = $sformatf("hresetn %0.2f ns after the address phase of a CTRL write of 00000331 (point %0d)", fall, point);
    if (write_resp != RESP_OKAY && write_resp != RESP_ABORT)
      fail($sformatf("%s: write %s", what, resp_name(write_resp)));
    if (resp != RESP_OKAY) fail($sformatf("%s: next CTRL read %s", what, resp_name(resp)));
    else if (value === 32'h0000_0331) landed += 1;
    else if (value === 32'h0000_0120 && write_resp == RESP_ABORT) dropped += 1;
    else begin
      allowed = "00000331";
      if (write_resp == RESP_ABORT) allowed = "00000331 or the old 00000120";
      fail($sformatf("%s: write %s, CTRL then reads %h, expected %s", what, resp_name(write_resp), value, allowed));
    end
  endtask

  // hresetn while another slave holds the data phase, then transfers from
  // the first cycle after the release. HREADYOUT must stay high in reset.
  task automatic ready_through_hresetn(input bit idle_first);
    string what;
    string ending;
    int    low_edges;
    int    first_low;
    int    waits;
    bit    taken;

    what = idle_first ? "IDLE transfers in the first two cycles, then a read" : "read in the first cycle";
    reg_write(ADDR_CTRL, 32'h0000_0321);

    // reset over 17 hclk edges, released just after the last
    @(negedge hclk);
    hready_other = 1;
    hresetn = 1'b0;
    low_edges = 0;
    first_low = -1;
    for (int i = 1; i <= 17; i++) begin
      #(hclk_period / 2.0 - SAMPLE_LEAD);
      if (ahb_hreadyout !== 1'b1) begin
        low_edges += 1;
        if (first_low < 0) first_low = i;
      end
      if (i < 17) @(negedge hclk);
    end
    @(posedge hclk);
    #0.3;
    hresetn = 1'b1;
    if (low_edges > 0)
      fail($sformatf("hresetn, %s: ahb_hreadyout not high at %0d of the 17 hclk edges in reset, from edge %0d on",
                     what, low_edges, first_low));

    // IDLE transfers that select the slave take no wait state
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_haddr = ADDR_CTRL;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    if (idle_first) begin
      ahb_htrans = 2'b00;
      @(negedge hclk);
      hready_other = 0;
      for (int i = 1; i <= 2; i++) begin
        if (i == 2) begin
          @(negedge hclk);
          ahb_htrans = 2'b10;
        end
        #(hclk_period / 2.0 - SAMPLE_LEAD);
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
          fail($sformatf("hresetn, %s: IDLE in cycle %0d after release: HREADYOUT %b, HRESP %b, expected zero-wait OKAY",
                         what, i, ahb_hreadyout, ahb_hresp));
      end
    end else begin
      ahb_htrans = 2'b10;
      #(hclk_period / 2.0 - SAMPLE_LEAD);
    end

    // NONSEQ read of CTRL, held until HREADY takes it
    taken = ahb_hready === 1'b1;
    for (int i = 0; i < 64 && !taken; i++) begin
      @(negedge hclk);
      #(hclk_period / 2.0 - SAMPLE_LEAD);
      taken = ahb_hready === 1'b1;
    end
    @(negedge hclk);
    hready_other = 0;
    bus_idle();
    if (!taken) begin
      fail($sformatf("hresetn, %s: read of CTRL never taken", what));
      return;
    end
    for (waits = 0; waits <= 64; waits++) begin
      #(hclk_period / 2.0 - SAMPLE_LEAD);
      if (ahb_hreadyout === 1'b1) break;
      @(negedge hclk);
    end
    ending = "OKAY";
    if (ahb_hreadyout !== 1'b1) ending = "not";
    else if (ahb_hresp !== 1'b0) ending = "ERROR";
    if (ending != "OKAY" || ahb_hrdata !== 32'h0000_0321)
      fail($sformatf("hresetn, %s: read of CTRL ended %s with %h after %0d wait states, expected OKAY with 00000321",
                     what, ending, ahb_hrdata, waits));
    @(negedge hclk);
    reg_check(ADDR_CTRL, 32'h0000_0321, "CTRL after the reads across hresetn");
  endtask

  task automatic run_resets();
    logic [31:0] status;
    logic [31:0] value;
    logic [63:0] saved [0:1];
    logic [63:0] word;
    int          resp;
    int          waits;
    int          done_before;
    int          phases;
    int          mismatches;
    int          landed;
    int          dropped;
    real         sweep_start;
    watchdog_ns = 120000.0;
    ahb_wait_limit = 100;
    src_mode = SRC_RANDOM;
    pass_check = 1;
    start_up();

    // rst_smp_n and hresetn alone, swept across one transfer
    foreach (outcome_count[i, j]) outcome_count[i][j] = 0;
    for (int i = 0; i < 30; i++) smp_reset_during_write(0.73 * i);
    $display("rst_smp_n sweep: OKAY %0d, ERROR with the old word %0d, ERROR with the new word %0d",
             outcome_count[RESP_OKAY][1], outcome_count[RESP_ERROR][0], outcome_count[RESP_ERROR][1]);
    if (outcome_count[RESP_OKAY][1] == 0 || outcome_count[RESP_ERROR][0] + outcome_count[RESP_ERROR][1] == 0)
      fail("rst_smp_n sweep did not meet both a finished and a cut transfer");
    foreach (outcome_count[i, j]) outcome_count[i][j] = 0;
    for (int i = 0; i < 30; i++) ahb_reset_during_write(1.13 * i);
    $display("hresetn sweep: OKAY %0d, aborted with the old word %0d, aborted with the new word %0d",
             outcome_count[RESP_OKAY][1], outcome_count[RESP_ABORT][0], outcome_count[RESP_ABORT][1]);
    $display("hresetn sweep: first access after the release took up to %0d wait states", first_access_waits);
    if (outcome_count[RESP_OKAY][1] == 0 || outcome_count[RESP_ABORT][0] + outcome_count[RESP_ABORT][1] == 0)
      fail("hresetn sweep did not meet both a finished and a cut transfer");

    // hresetn with the tiles on and irq high
    power_up(1);
    reg_write(ADDR_IRQ_EN, 32'h100);
    wait_irq(1'b1, 20, "SEQ_DONE with IRQ_EN[8]");
    reg_write(ADDR_CTRL, 32'h0000_0211);
    done_before = ahb_pulse_done;
    ahb_pulse_cycles = 16 + $urandom % 8;
    ahb_pulse_delay = 3.0 + 0.1 * ($urandom % 30);
    ahb_pulse_go = 1;
    while (ahb_pulse_done == done_before) begin
      ahb_transfer(1'b0, ADDR_STATUS, 32'h0, 3'd2, value, resp, waits);
      if (resp == RESP_ERROR) fail("STATUS read around hresetn answered ERROR");
      if (hresetn !== 1'b1) wait (ahb_pulse_done != done_before);
    end
    ahb_pulse_cycles = 16;
    reg_check(ADDR_CTRL, 32'h0000_0211, "CTRL across hresetn");
    reg_read(ADDR_STATUS, status);
    if (status[2:0] != STATE_ON) fail($sformatf("STATE %0d after hresetn with the tiles on", status[2:0]));
    wait_irq(1'b1, 20, "irq after hresetn");

    // rst_smp_n with the tiles on and context 0 saved
    reg_write(ADDR_CTRL, 32'h0);
    reg_write(ADDR_STATUS, 32'h100);
    power_down(0);
    sram_read(0, saved[0]);
    sram_read(1, saved[1]);
    power_up(0);

    // The reset stops the tile clocks before the tiles see their own reset,
    // so a correcting notch keeps its estimate at the tile outputs. Only the
    // clamps then keep it off the output until the next power-up.
    pass_check = 0;
    dc_estimate(2, 1203 * 64, 0, 1002 * 64, 0, 1, 1, "correcting when rst_smp_n falls");
    reg_fall_cycles = 600;
    done_before = smp_pulse_done;
    smp_pulse_cycles = 32 + $urandom % 16;
    smp_pulse_delay = 0.1 * ($urandom % 50);
    smp_pulse_go = 1;
    while (smp_pulse_done == done_before) begin
      ahb_transfer(1'b0, ADDR_STATUS, 32'h0, 3'd2, value, resp, waits);
      if (resp != RESP_OKAY && resp != RESP_ERROR) fail($sformatf("STATUS read around rst_smp_n: %s", resp_name(resp)));
    end
    mismatches = pass_mismatches;
    pass_check = 1;
    smp_pulse_cycles = 32;
    wait_smp_side("rst_smp_n with the tiles on");
    reg_read(ADDR_STATUS, status);
    if (status[2:0] != STATE_OFF || status[19:16] !== 4'b0000 || status[8])
      fail($sformatf("STATUS %h after rst_smp_n with the tiles on", status));
    reg_check(ADDR_IRQ_EN, 32'h0, "IRQ_EN after rst_smp_n");
    if (pwr_nb_on !== 1'b0) fail("pwr_nb_on high after rst_smp_n");
    wait_irq(1'b0, 20, "irq after rst_smp_n");
    sram_read(0, word);
    if (word !== saved[0]) fail($sformatf("SRAM word 0 lost across rst_smp_n: %h, was %h", word, saved[0]));
    sram_read(1, word);
    if (word !== saved[1]) fail($sformatf("SRAM word 1 lost across rst_smp_n: %h, was %h", word, saved[1]));

    if (pass_mismatches != mismatches)
      fail("output corrected by a tile estimate after rst_smp_n, with the tiles isolated");

    // power-up at once, power-good still high from before the reset
    if (pwr_nb_good !== 1'b1) fail("regulator model: power-good already low, the quick case is not exercised");
    power_up(0);
    reg_fall_cycles = 30;
    for (int n = 0; n < notches; n++)
      reg_check(tile_reg(0, 8 * n + R_FREQ), 32'h0, "FREQ after power-up with no valid context");
    save_across_hresetn(1'b0);
    power_up(0);
    save_across_hresetn(1'b1);

    // both resets together
    both_resets(1'b1);
    both_resets(1'b0);

    // rst_smp_n across an access whose answer may already have crossed
    sram_write(CUT_WORD, {32'h0F1E_2D3C, CUT_PATTERN});
    for (int kind = 0; kind < 4; kind++) smp_reset_cut_sweep(kind);

    // hresetn across a CTRL write, 25 fall times four times over while hclk drifts
    landed = 0;
    dropped = 0;
    sweep_start = $realtime;
    for (int round = 0; round < 4; round++)
      for (int j = 0; j < 25; j++)
        hresetn_across_ctrl(hclk_period * (0.6 + 0.075 * j), 25 * round + j, landed, dropped);
    $display("hresetn across a CTRL write, %0.0f to %0.0f ns: landed %0d, dropped %0d of 100", sweep_start,
             $realtime, landed, dropped);
    if (landed == 0 || dropped == 0)
      fail("hresetn sweep across a CTRL write did not meet both a landed and a dropped write");

    // HREADYOUT through hresetn
    ready_through_hresetn(1'b0);
    ready_through_hresetn(1'b1);

    // Test mode opens every clamp and runs every tile clock while the
    // controller holds the tiles in reset, so the output must still equal the
    // input. A functional reset follows, as the plan requires.
    reg_read(ADDR_STATUS, status);
    if (status[2:0] != STATE_OFF) fail($sformatf("STATE %0d before test mode, expected OFF", status[2:0]));
    mismatches = pass_mismatches;
    test_mode = 1'b1;
    wait_cycles(60);
    if (pwr_nb_on !== 1'b1) fail("pwr_nb_on not forced high by test_mode");
    test_mode = 1'b0;
    if (pass_mismatches != mismatches) fail("output differs from the input in test mode with the tiles in reset");
    done_before = smp_pulse_done;
    smp_pulse_delay = 0.3;
    smp_pulse_go = 1;
    wait (smp_pulse_done != done_before);
    wait_smp_side("rst_smp_n after test mode");

    // output edges of every rst_smp_n pulse
    wait_cycles(12);
    phases = 0;
    foreach (rst_phase_seen[i]) phases = phases + rst_phase_seen[i];
    $display("rst_smp_n pulses judged at the output: %0d, %0d after nonzero input, falling in %0d of 10 clock phases",
             rst_pulses, rst_loaded_pulses, phases);
    if (rst_loaded_pulses < 20 || phases < 5)
      fail("too few rst_smp_n pulses after nonzero input, or at too few clock phases, to judge the output");
  endtask

  // Save, then restore more than 2^19 cycles after the reset release, so that
  // the cycle count carries into bit 19 between the phase read and its write.
  localparam int LONG_GAP_CYCLES = 1 << 19;

  task automatic run_long_gap();
    int start_edge;
    int command_edge;
    int off_edge;
    watchdog_ns = (LONG_GAP_CYCLES + 20000) * smp_period;
    start_up();
    start_edge = smp_edge;
    power_up(0);

    notch_setup(5, 0, FREQ_A, NCTRL_EN | NCTRL_STEP8);
    reg_write(tile_reg(5, R_WEIGHT_I), 32'h0001_2345);
    reg_write(tile_reg(5, R_WEIGHT_Q), 32'h0003_8765);
    if (notches == 2) begin
      notch_setup(5, 1, FREQ_B, NCTRL_EN | NCTRL_STEP10);
      reg_write(tile_reg(5, 8 + R_WEIGHT_I), 32'h0002_468A);
      reg_write(tile_reg(5, 8 + R_WEIGHT_Q), 32'h0000_1357);
    end
    reg_write(ADDR_CTRL, 32'h2);
    sync_watch = 1;
    pulse_request = 1;
    wait_cycles(8);
    check_phase(5, 0, FREQ_A, 0, "running");
    if (notches == 2) check_phase(5, 1, FREQ_B, 0, "running");

    command_edge = smp_edge;
    power_down(0);
    off_edge = smp_edge;
    if (off_edge - start_edge > LONG_GAP_CYCLES / 2)
      fail($sformatf("save ended %0d cycles after start-up, too late for the carry into bit 19",
                     off_edge - start_edge));

    while (smp_edge < start_edge + LONG_GAP_CYCLES) wait_cycles(1000);
    power_up(0);
    $display("save at edge %0d, restore after edge %0d", command_edge, smp_edge);
    reg_check(tile_reg(5, R_WEIGHT_I), 32'h0001_2345, "restored WEIGHT_I");
    reg_check(tile_reg(5, R_WEIGHT_Q), 32'hFFFF_8765, "restored WEIGHT_Q");
    check_restored_phase(5, 0, FREQ_A, 0, command_edge, off_edge);
    if (notches == 2) begin
      reg_check(tile_reg(5, 8 + R_WEIGHT_I), 32'hFFFE_468A, "restored WEIGHT_I");
      reg_check(tile_reg(5, 8 + R_WEIGHT_Q), 32'h0000_1357, "restored WEIGHT_Q");
      check_restored_phase(5, 1, FREQ_B, 0, command_edge, off_edge);
    end
  endtask
