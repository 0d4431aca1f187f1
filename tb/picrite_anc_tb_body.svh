  // dut ports
  logic        clk_smp = 1'b0;
  logic        rst_smp_n = 1'b0;
  logic        smp_in_valid = 1'b0;
  logic [47:0] smp_in_data = '0;
  logic        smp_out_valid;
  logic [47:0] smp_out_data;
  logic        hclk = 1'b0;
  logic        hresetn = 1'b0;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        irq;
  logic        pwr_nb_on;
  logic        pwr_nb_good = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [35:0] scan_in = '0;
  logic [35:0] scan_out;

  // Another slave's data phase, so that HREADY does not follow this slave
  bit hready_other = 0;

  assign ahb_hready = hready_other ? 1'b1 : ahb_hreadyout;

  `ANC_BENCH_DUT dut (
    .clk_smp       (clk_smp),
    .rst_smp_n     (rst_smp_n),
    .smp_in_valid  (smp_in_valid),
    .smp_in_data   (smp_in_data),
    .smp_out_valid (smp_out_valid),
    .smp_out_data  (smp_out_data),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .pwr_nb_on     (pwr_nb_on),
    .pwr_nb_good   (pwr_nb_good),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // run bookkeeping
  string test_name = "workload";
  int    errors = 0;
  int    notches = BUILD_NOTCHES;
  real   watchdog_ns = 20000.0;

  // clocks
  real smp_period = 1.0;
  real hclk_period = 2.5;
  real hclk_start = 0.37;
  real hclk_pause = 0.0;
  int  smp_edge = 0;
  int  hclk_edge = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", smp_period)) smp_period = 1.0;
    forever begin
      #(smp_period / 2.0);
      clk_smp = ~clk_smp;
    end
  end

  // The reset run stretches hclk by 0.47% so that the two clocks drift
  // through every relative phase instead of repeating every 5 ns.
  initial begin
    if ($test$plusargs("test=resets")) begin
      hclk_period = 2.51175;
      hclk_start = 0.05 + 0.01 * ($urandom % 240);
    end
    #(hclk_start);
    forever begin
      #(hclk_period / 2.0);
      hclk = ~hclk;

      // A pause set by a run lengthens the low phase just begun, which moves
      // hclk against clk_smp by that amount from then on.
      if (!hclk && hclk_pause > 0.0) begin
        #(hclk_pause);
        hclk_pause = 0.0;
      end
    end
  end

  always @(posedge clk_smp) smp_edge <= smp_edge + 1;
  always @(posedge hclk) hclk_edge <= hclk_edge + 1;

  // verdict
  task automatic finish_run();
    $display("FIGURE cycles %0d", smp_edge);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  endtask

  task automatic fail(input string message);
    errors = errors + 1;
    $display("BENCH FAIL %0.3f ns: %s", $realtime, message);
  endtask

  // stop at the 25th failure
  initial begin
    wait (errors >= 25);
    finish_run();
  end

  initial begin
    forever begin
      #500;
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: %s still running after %0.0f ns", test_name, watchdog_ns));
        finish_run();
      end
    end
  end

  // VDD_NB regulator
  int reg_rise_cycles = 40;
  int reg_fall_cycles = 30;
  int reg_on_count = 0;
  int reg_off_count = 0;
  int good_edge = -1;
  bit reg_on_before = 0;
  bit reg_judge = 0;

  always @(negedge clk_smp) begin
    if (pwr_nb_on === 1'b1) begin
      if (!reg_on_before && pwr_nb_good && reg_judge && !test_mode)
        fail("pwr_nb_on rose while pwr_nb_good was still high from the last power-down");
      reg_on_before = 1;
      reg_off_count = 0;
      reg_on_count = reg_on_count + 1;
      if (reg_on_count >= reg_rise_cycles) begin
        if (pwr_nb_good !== 1'b1) good_edge = smp_edge + 1;
        pwr_nb_good = 1'b1;
      end
    end else begin
      reg_on_before = 0;
      reg_on_count = 0;
      reg_off_count = reg_off_count + 1;
      if (reg_off_count >= reg_fall_cycles) pwr_nb_good = 1'b0;
    end
  end

  // sample source and output checks
  localparam int SRC_QUIET = 0;
  localparam int SRC_VECTOR = 1;
  localparam int SRC_TONE = 2;
  localparam int SRC_RANDOM = 3;
  localparam int VEC_MAX = 32768;
  localparam real PI = 3.14159265358979323846;

  int          src_mode = SRC_QUIET;
  bit          pulse_request = 0;
  int          pulse_edge = -1;
  logic [47:0] pulse_group = {4{12'd1000}};

  logic [51:0] vec_in [0:VEC_MAX-1];
  logic [51:0] vec_out [0:VEC_MAX-1];
  bit          vec_seen_valid [0:VEC_MAX-1];
  int          vec_len = 0;
  bit          vec_start = 0;
  bit          vec_running = 0;
  bit          vec_done = 0;
  int          vec_c0 = 0;
  int          vec_mismatches = 0;

  logic [31:0] tone_freq [0:1];
  real         tone_amp [0:1];
  real         tone_phase [0:1];
  int          noise_amp = 0;
  bit          sync_watch = 0;
  int          sync_edge = -1;

  logic [48:0] in_hist [0:15];
  int          smp_up_count = 0;
  int          smp_down_count = 0;
  bit          pass_check = 0;
  int          pass_mismatches = 0;
  bit          offset_check = 0;
  bit          offset_or_input = 0;
  int          offset_value = 0;
  int          offset_mismatches = 0;
  bit          nco_check = 0;
  logic [31:0] nco_freq = '0;
  int          nco_weight_i = 0;
  int          nco_weight_q = 0;
  bit          reset_valid_flagged = 0;

  bit          meas_on = 0;
  real         meas_out = 0.0;
  real         meas_in = 0.0;
  int          meas_count = 0;
  int          meas_stop_edge = -1;
  bit          diff_arm = 0;
  int          diff_edge = -1;
  int          diff_window = 0;
  logic [47:0] diff_output = '0;
  bit          trace_arm = 0;
  int          trace_count = 0;
  logic [47:0] trace_output [0:31];

  initial begin
    for (int i = 0; i < 16; i++) in_hist[i] = '0;
    for (int i = 0; i < 2; i++) begin
      tone_freq[i] = '0;
      tone_amp[i] = 0.0;
      tone_phase[i] = 0.0;
    end
  end

  function automatic int lane(input logic [47:0] group, input int k);
    logic signed [11:0] value;
    value = group[12*k +: 12];
    return value;
  endfunction

  function automatic logic [47:0] tone_group(input int capture_edge);
    logic [47:0]     group;
    longint unsigned index;
    longint unsigned phase;
    real             value;
    real             turn;
    int              rounded;
    group = '0;
    for (int k = 0; k < 4; k++) begin
      value = 0.0;
      index = 4 * longint'(capture_edge) + k;
      for (int i = 0; i < 2; i++) begin
        if (tone_amp[i] != 0.0) begin
          phase = (index * tone_freq[i]) & 64'hFFFF_FFFF;
          turn = phase;
          value = value + tone_amp[i] * $cos(2.0 * PI * turn / 4294967296.0 + tone_phase[i]);
        end
      end
      if (noise_amp > 0) value = value + real'(int'($urandom % (2 * noise_amp + 1)) - noise_amp);
      rounded = (value >= 0.0) ? $rtoi(value + 0.5) : -$rtoi(0.5 - value);
      if (rounded > 2047) rounded = 2047;
      if (rounded < -2048) rounded = -2048;
      group[12*k +: 12] = rounded[11:0];
    end
    return group;
  endfunction

  function automatic logic [48:0] offset_output(input logic [48:0] group, input int offset);
    logic [48:0] result;
    int          value;
    result = group;
    for (int k = 0; k < 4; k++) begin
      value = lane(group[47:0], k) - offset;
      if (value > 2047) value = 2047;
      if (value < -2048) value = -2048;
      result[12*k +: 12] = value[11:0];
    end
    return result;
  endfunction

  // One locked notch at nco_freq, synced, with rounded weights: the output
  // after edge u takes the estimate built from the accumulator after u - 8.
  function automatic logic [48:0] nco_output(input logic [48:0] group, input int output_edge);
    logic [48:0] result;
    logic [31:0] acc;
    logic [31:0] phase;
    int          estimate;
    int          value;
    result = group;
    acc = running_phase(nco_freq, output_edge - 8);
    for (int k = 0; k < 4; k++) begin
      phase = acc + 32'(k) * nco_freq;
      estimate = saturate_estimate((nco_weight_i * lo_value(phase[31:22], 0)
                                    + nco_weight_q * lo_value(phase[31:22], 1)) >>> 5);
      value = lane(group[47:0], k) - ((estimate + 8) >>> 4);
      if (value > 2047) value = 2047;
      if (value < -2048) value = -2048;
      result[12*k +: 12] = value[11:0];
    end
    return result;
  endfunction

  always @(negedge clk_smp) begin : sample_engine
    logic [48:0] next_in;
    logic [48:0] seen;
    logic [48:0] expected;
    int          line;
    int          e;
    int          x;
    bit          settled;

    if (rst_smp_n === 1'b1) begin
      smp_up_count = smp_up_count + 1;
      smp_down_count = 0;
    end else begin
      smp_down_count = smp_down_count + 1;
      smp_up_count = 0;
    end

    // next group, captured at edge smp_edge + 1
    next_in = '0;
    if (src_mode == SRC_VECTOR) begin
      if (vec_start) begin
        vec_c0 = smp_edge + 1;
        vec_start = 0;
        vec_running = 1;
      end
      line = smp_edge + 1 - vec_c0;
      if (vec_running && line >= 0 && line < vec_len) next_in = vec_in[line][48:0];
    end else if (src_mode == SRC_TONE) begin
      next_in = {1'b1, tone_group(smp_edge + 1)};
    end else if (src_mode == SRC_RANDOM) begin
      next_in = {($urandom % 4) != 0, 16'($urandom), $urandom};
    end else if (pulse_request) begin
      next_in = {1'b1, pulse_group};
      pulse_request = 0;
      pulse_edge = smp_edge + 1;
    end
    if (sync_watch && next_in[48]) begin
      sync_edge = smp_edge + 1;
      sync_watch = 0;
    end
    smp_in_valid = next_in[48];
    smp_in_data = next_in[47:0];
    in_hist[(smp_edge + 1) & 15] = next_in;

    // output after edge smp_edge, against the group captured two edges earlier
    seen = {smp_out_valid, smp_out_data};
    expected = in_hist[(smp_edge - 2) & 15];
    settled = smp_up_count > 8;

    if (smp_down_count > 4 && smp_out_valid !== 1'b0 && !reset_valid_flagged) begin
      reset_valid_flagged = 1;
      fail("smp_out_valid is not low while rst_smp_n is asserted");
    end

    if (pass_check && settled && seen !== expected) begin
      pass_mismatches = pass_mismatches + 1;
      if (pass_mismatches <= 4)
        fail($sformatf("edge %0d: output %h, expected the input delayed by two cycles %h", smp_edge, seen, expected));
    end

    if (vec_running) begin
      line = smp_edge - 2 - vec_c0;
      if (line >= 0 && line < vec_len) begin
        vec_seen_valid[line] = seen[48] === 1'b1;
        if (seen !== vec_out[line][48:0]) begin
          vec_mismatches = vec_mismatches + 1;
          if (vec_mismatches <= 8)
            fail($sformatf("line %0d: output %h, expected %h", line, seen, vec_out[line][48:0]));
        end
        if (line == vec_len - 1) begin
          vec_running = 0;
          vec_done = 1;
        end
      end
    end

    // input less a known correction, in every lane of every group, or while
    // a notch comes on the input itself
    if (offset_check && settled && seen !== offset_output(expected, offset_value)
        && !(offset_or_input && seen === expected)) begin
      offset_mismatches = offset_mismatches + 1;
      if (offset_mismatches <= 4)
        fail($sformatf("edge %0d: output %h, expected the input less %0d, %h", smp_edge, seen, offset_value,
                       offset_output(expected, offset_value)));
    end

    if (nco_check && settled && seen !== nco_output(expected, smp_edge)
        && !(offset_or_input && seen === expected)) begin
      offset_mismatches = offset_mismatches + 1;
      if (offset_mismatches <= 4)
        fail($sformatf("edge %0d: output %h, expected %h from the notch at f=%h", smp_edge, seen,
                       nco_output(expected, smp_edge), nco_freq));
    end

    if (diff_arm && settled && seen[47:0] !== expected[47:0]) begin
      diff_edge = smp_edge;
      diff_output = seen[47:0];
      diff_arm = 0;
      if (diff_window > 0) begin
        meas_out = 0.0;
        meas_in = 0.0;
        meas_count = 0;
        meas_on = 1;
        meas_stop_edge = smp_edge + diff_window;
      end
    end

    if (trace_arm && diff_edge >= 0 && trace_count < 32) begin
      trace_output[trace_count] = seen[47:0];
      trace_count = trace_count + 1;
    end

    if (meas_on && settled && seen[48] === 1'b1) begin
      for (int k = 0; k < 4; k++) begin
        e = lane(seen[47:0], k);
        x = lane(expected[47:0], k);
        meas_out = meas_out + real'(e * e);
        meas_in = meas_in + real'(x * x);
      end
      meas_count = meas_count + 4;
    end
    if (meas_stop_edge >= 0 && smp_edge >= meas_stop_edge - 1) begin
      meas_on = 0;
      meas_stop_edge = -1;
    end
  end

  // output around each rst_smp_n pulse
  bit rst_tracking = 0;
  int rst_fall_edge = -1;
  int rst_rise_edge = -1;
  bit rst_fall_clean = 0;
  bit rst_rise_clean = 0;
  bit rst_loaded = 0;
  int rst_pulses = 0;
  int rst_loaded_pulses = 0;
  int rst_mismatches = 0;
  bit rst_phase_seen [0:9];

  initial foreach (rst_phase_seen[i]) rst_phase_seen[i] = 0;

  function automatic real clock_phase();
    real offset;
    offset = $realtime - smp_period / 2.0;
    return offset - smp_period * $floor(offset / smp_period);
  endfunction

  // A reset edge within 5 ps of a clock edge may be taken at either edge, so
  // the first edge after it is then left unjudged.
  function automatic bit clear_of_edge(input real phase);
    return phase > 0.005 && phase < smp_period - 0.005;
  endfunction

  always @(negedge rst_smp_n) begin
    real phase;
    if (!rst_tracking) begin
      phase = clock_phase();
      rst_tracking = 1;
      rst_fall_edge = smp_edge;
      rst_rise_edge = -1;
      rst_fall_clean = clear_of_edge(phase);
      rst_loaded = in_hist[(smp_edge - 1) & 15][47:0] != '0;
      rst_phase_seen[int'($floor(10.0 * phase / smp_period)) % 10] = 1;
    end
  end

  always @(posedge rst_smp_n) begin
    if (rst_tracking && rst_rise_edge < 0) begin
      rst_rise_edge = smp_edge;
      rst_rise_clean = clear_of_edge(clock_phase());
    end
  end

  // Zero from the first edge after the fall, through the two synchronizer
  // edges after the rise and the two pipeline edges behind the first capture.
  always @(negedge clk_smp) begin : reset_monitor
    logic [48:0] seen;
    logic [48:0] expected;
    bit          zero_due;
    bit          data_due;
    if (rst_tracking) begin
      seen = {smp_out_valid, smp_out_data};
      expected = in_hist[(smp_edge - 2) & 15];
      zero_due = smp_edge > rst_fall_edge + (rst_fall_clean ? 0 : 1)
                 && (rst_rise_edge < 0 || smp_edge <= rst_rise_edge + (rst_rise_clean ? 4 : 3));
      data_due = rst_rise_edge >= 0 && smp_edge >= rst_rise_edge + (rst_rise_clean ? 5 : 6);
      if ((zero_due && seen !== '0) || (data_due && seen !== expected)) begin
        rst_mismatches = rst_mismatches + 1;
        if (rst_mismatches <= 6)
          fail($sformatf("edge %0d, rst_smp_n fell after edge %0d and rose after edge %0d: output %h, expected %h",
                         smp_edge, rst_fall_edge, rst_rise_edge, seen, zero_due ? 49'h0 : expected));
      end
      if (rst_rise_edge >= 0 && smp_edge >= rst_rise_edge + 8) begin
        rst_tracking = 0;
        rst_pulses = rst_pulses + 1;
        rst_loaded_pulses = rst_loaded_pulses + rst_loaded;
      end
    end
  end

  `include "picrite_anc_tb_ahb.svh"
  `include "picrite_anc_tb_runs.svh"

  initial begin : dispatch
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    $display("run %s, clk_smp %0.3f ns, hclk %0.5f ns", test_name, smp_period, hclk_period);
    if (test_name == "workload" || test_name == "convergence" || test_name == "saturation") run_vectors(test_name);
    else if (test_name == "latency") run_latency();
    else if (test_name == "idle") run_idle();
    else if (test_name == "lo_delay") run_lo_delay();
    else if (test_name == "ahb") run_ahb();
    else if (test_name == "resets") run_resets();
    else if (test_name == "power_cycle") run_power_cycle();
    else if (test_name == "mbist") run_mbist();
    else if (test_name == "long_gap") run_long_gap();
    else fail($sformatf("unknown run %s", test_name));
    finish_run();
  end
