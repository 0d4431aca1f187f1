  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_CMD = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_EN = 12'h010;
  localparam logic [31:0] ID_BASE = 32'h414E_4300;

  localparam int STATE_ON = 0;
  localparam int STATE_SAVE = 1;
  localparam int STATE_OFF = 2;
  localparam int STATE_WAKE = 3;
  localparam int STATE_RESTORE = 4;

  localparam int TILES = 8;
  localparam int R_FREQ = 0;
  localparam int R_NCTRL = 1;
  localparam int R_WEIGHT_I = 2;
  localparam int R_WEIGHT_Q = 3;
  localparam int R_PHASE = 4;
  localparam int R_SYNC = 6;
  localparam int R_LO_DELAY = 7;

  localparam logic [31:0] CMD_POWER_DOWN = 32'h1;
  localparam logic [31:0] CMD_POWER_UP = 32'h2;
  localparam logic [31:0] CMD_MBIST_START = 32'h4;

  localparam int RESP_OKAY = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_ABORT = 2;
  localparam int RESP_HANG = 3;

  // Outputs are judged 0.2 ns ahead of the hclk edge that samples them.
  localparam real SAMPLE_LEAD = 0.2;

  function automatic logic [11:0] tile_reg(input int tile, input int r);
    return 12'h400 + 12'(tile * 64 + r * 4);
  endfunction

  function automatic logic [11:0] sram_half(input int word, input int half);
    return 12'h800 + 12'(word * 8 + half * 4);
  endfunction

  function automatic string resp_name(input int resp);
    if (resp == RESP_OKAY) return "OKAY";
    if (resp == RESP_ERROR) return "ERROR";
    if (resp == RESP_ABORT) return "aborted by hresetn";
    return "no end";
  endfunction

  // AHB-Lite master
  int          ahb_wait_limit = 64;
  bit          op_write [0:3];
  logic [11:0] op_addr [0:3];
  logic [31:0] op_wdata [0:3];
  logic [2:0]  op_size [0:3];
  logic [31:0] op_rdata [0:3];
  int          op_resp [0:3];
  int          op_waits [0:3];
  int          op_start_edge [0:3];
  int          op_end_edge [0:3];

  task automatic bus_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
  endtask

  // Up to four transfers, pipelined so that the next address phase overlaps
  // the current data phase. A transfer that hresetn cuts short ends as aborted.
  task automatic ahb_pipe(input int count);
    int next_op;
    int data_op;
    int waits;
    next_op = 0;
    data_op = -1;
    waits = 0;
    for (int i = 0; i < count; i++) begin
      op_resp[i] = RESP_ABORT;
      op_rdata[i] = 'x;
      op_waits[i] = 0;
      op_start_edge[i] = smp_edge;
      op_end_edge[i] = smp_edge;
    end

    @(negedge hclk);
    forever begin
      if (next_op < count) begin
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
        ahb_haddr = op_addr[next_op];
        ahb_hwrite = op_write[next_op];
        ahb_hsize = op_size[next_op];
      end else begin
        bus_idle();
      end
      if (data_op >= 0) ahb_hwdata = op_write[data_op] ? op_wdata[data_op] : 32'h0;

      #(hclk_period / 2.0 - SAMPLE_LEAD);
      if (hresetn !== 1'b1) begin
        bus_idle();
        return;
      end

      if (ahb_hreadyout === 1'b1) begin
        if (data_op >= 0) begin
          op_resp[data_op] = (ahb_hresp === 1'b1) ? RESP_ERROR : RESP_OKAY;
          op_rdata[data_op] = ahb_hrdata;
          op_waits[data_op] = waits;
          op_end_edge[data_op] = smp_edge;
        end
        waits = 0;
        if (next_op < count) begin
          data_op = next_op;
          op_start_edge[next_op] = smp_edge;
          next_op = next_op + 1;
        end else begin
          break;
        end
      end else begin
        waits = waits + 1;
        if (waits > ahb_wait_limit) begin
          if (data_op >= 0) op_resp[data_op] = RESP_HANG;
          fail($sformatf("AHB transfer to 0x%03h did not end within %0d hclk cycles",
                         op_addr[data_op >= 0 ? data_op : next_op], ahb_wait_limit));
          bus_idle();
          return;
        end
      end
      @(negedge hclk);
    end
  endtask

  // Every task call is inlined by Verilator, and the bench makes several
  // hundred register accesses, so one process makes every transfer and judges
  // it. A caller hands over the access and waits in the same time step, which
  // keeps the bus timing of a direct call.
  localparam int ACCESS_PIPE = 0;
  localparam int ACCESS_READ = 1;
  localparam int ACCESS_WRITE = 2;
  localparam int ACCESS_CHECK = 3;
  localparam int ACCESS_ERROR = 4;

  bit          bus_request = 0;
  int          bus_count = 0;
  int          access_kind = ACCESS_PIPE;
  logic [31:0] access_data;
  string       access_what;

  task automatic serve_access();
    if (access_kind == ACCESS_PIPE) begin
      ahb_pipe(bus_count);
      return;
    end
    ahb_pipe(1);
    if (access_kind == ACCESS_ERROR) begin
      if (op_resp[0] != RESP_ERROR)
        fail($sformatf("%s: %s of 0x%03h (hsize %0d) ended %s, expected ERROR", access_what,
                       op_write[0] ? "write" : "read", op_addr[0], op_size[0], resp_name(op_resp[0])));
    end else if (access_kind == ACCESS_WRITE) begin
      if (op_resp[0] != RESP_OKAY)
        fail($sformatf("write of %h to 0x%03h: %s", op_wdata[0], op_addr[0], resp_name(op_resp[0])));
    end else begin
      if (op_resp[0] != RESP_OKAY) fail($sformatf("read of 0x%03h: %s", op_addr[0], resp_name(op_resp[0])));
      else if ($isunknown(op_rdata[0])) fail($sformatf("read of 0x%03h returned %h", op_addr[0], op_rdata[0]));
      if (access_kind == ACCESS_CHECK && op_rdata[0] !== access_data)
        fail($sformatf("%s: 0x%03h reads %h, expected %h", access_what, op_addr[0], op_rdata[0], access_data));
    end
  endtask

  initial begin : bus_server
    forever begin
      wait (bus_request);
      serve_access();
      bus_request = 0;
    end
  end

  task automatic ahb_run(input int count);
    access_kind = ACCESS_PIPE;
    bus_count = count;
    bus_request = 1;
    wait (!bus_request);
  endtask

  task automatic ahb_access(input int kind, input bit write, input logic [11:0] addr, input logic [31:0] data,
                            input logic [2:0] size, input string what);
    access_kind = kind;
    access_data = data;
    access_what = what;
    op_write[0] = write;
    op_addr[0] = addr;
    op_wdata[0] = data;
    op_size[0] = size;
    bus_request = 1;
    wait (!bus_request);
  endtask

  task automatic ahb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              input logic [2:0] size, output logic [31:0] rdata, output int resp,
                              output int waits);
    op_write[0] = write;
    op_addr[0] = addr;
    op_wdata[0] = wdata;
    op_size[0] = size;
    ahb_run(1);
    rdata = op_rdata[0];
    resp = op_resp[0];
    waits = op_waits[0];
  endtask

  // bus protocol monitor
  bit mon_data = 0;
  bit mon_error_first = 0;
  bit mon_in_reset = 0;

  initial begin
    forever begin
      @(negedge hclk);
      #(hclk_period / 2.0 - SAMPLE_LEAD);
      if (hresetn !== 1'b1) begin
        // No edge has reset the slave yet at the first sample that sees
        // hresetn low, so HREADYOUT is judged from the second one on.
        if (mon_in_reset && ahb_hreadyout !== 1'b1)
          fail("ahb_hreadyout not high in hresetn");
        mon_data = 0;
        mon_error_first = 0;
      end else if ($isunknown(ahb_hreadyout) || $isunknown(ahb_hresp)) begin
        fail("ahb_hreadyout or ahb_hresp unknown after hresetn");
      end else begin
        if (!mon_data && ahb_hresp)
          fail("ERROR outside a data phase");
        if (!mon_data && !ahb_hreadyout)
          fail("slave not ready outside a data phase");
        if (mon_data && mon_error_first && !(ahb_hreadyout && ahb_hresp))
          fail("ERROR response did not take its second cycle");
        if (mon_data && !mon_error_first && ahb_hreadyout && ahb_hresp)
          fail("ERROR response without its first cycle");
        mon_error_first = mon_data && ahb_hresp && !ahb_hreadyout;
        if (ahb_hready) mon_data = ahb_hsel && ahb_htrans[1];
      end
      mon_in_reset = hresetn !== 1'b1;
    end
  end

  // register access
  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    ahb_access(ACCESS_READ, 1'b0, addr, 32'h0, 3'd2, "");
    data = op_rdata[0];
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    ahb_access(ACCESS_WRITE, 1'b1, addr, data, 3'd2, "");
  endtask

  task automatic reg_check(input logic [11:0] addr, input logic [31:0] expected, input string what);
    ahb_access(ACCESS_CHECK, 1'b0, addr, expected, 3'd2, what);
  endtask

  task automatic expect_error(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              input logic [2:0] size, input string what);
    ahb_access(ACCESS_ERROR, write, addr, wdata, size, what);
  endtask

  task automatic sram_write(input int word, input logic [63:0] data);
    reg_write(sram_half(word, 0), data[31:0]);
    reg_write(sram_half(word, 1), data[63:32]);
  endtask

  task automatic sram_read(input int word, output logic [63:0] data);
    logic [31:0] low;
    logic [31:0] high;
    reg_read(sram_half(word, 0), low);
    reg_read(sram_half(word, 1), high);
    data = {high, low};
  endtask

  task automatic wait_irq(input logic level, input int cycles, input string what);
    for (int i = 0; i < cycles; i++) begin
      if (irq === level) return;
      @(negedge hclk);
    end
    fail($sformatf("%s: irq not %b within %0d hclk cycles", what, level, cycles));
  endtask

  // sequencing
  task automatic wait_state(input int state, input int polls, input string what);
    logic [31:0] status;
    for (int i = 0; i < polls; i++) begin
      reg_read(ADDR_STATUS, status);
      if (status[2:0] == state[2:0]) return;
    end
    fail($sformatf("%s: STATE still %0d after %0d polls, expected %0d", what, status[2:0], polls, state));
  endtask

  task automatic wait_smp_side(input string what);
    logic [31:0] rdata;
    int          resp;
    int          waits;
    for (int i = 0; i < 40; i++) begin
      ahb_transfer(1'b0, ADDR_STATUS, 32'h0, 3'd2, rdata, resp, waits);
      if (resp == RESP_OKAY) return;
      if (resp != RESP_ERROR) break;
    end
    fail($sformatf("%s: clk_smp registers still answer ERROR", what));
  endtask

  task automatic start_up();
    int smp_low;
    int hclk_low;
    rst_smp_n = 1'b0;
    hresetn = 1'b0;
    test_mode = 1'b1;
    repeat (4) @(negedge clk_smp);
    if (pwr_nb_on !== 1'b1) fail("pwr_nb_on not forced high by test_mode");
    test_mode = 1'b0;

    smp_low = 40 + $urandom % 24;
    hclk_low = 17 + $urandom % 8;
    fork
      begin
        repeat (smp_low) @(negedge clk_smp);
        #(0.01 * ($urandom % 90));
        rst_smp_n = 1'b1;
      end
      // hresetn is released just after an hclk edge, as AHB-Lite requires
      begin
        repeat (hclk_low) @(posedge hclk);
        #(0.05 + 0.01 * ($urandom % 50));
        hresetn = 1'b1;
      end
    join
    if (pwr_nb_on !== 1'b0) fail("pwr_nb_on not low after reset");
    reg_judge = 1;

    check_id();
    wait_smp_side("start-up");
  endtask

  task automatic check_id();
    logic [31:0] data;
    int          resp;
    int          waits;
    ahb_transfer(1'b0, ADDR_ID, 32'h0, 3'd2, data, resp, waits);
    if (resp != RESP_OKAY) fail($sformatf("ID read: %s", resp_name(resp)));
    else if (waits != 0) fail($sformatf("ID read took %0d wait states", waits));
    else if (data !== (ID_BASE | BUILD_NOTCHES))
      fail($sformatf("ID reads %h, expected %h", data, ID_BASE | BUILD_NOTCHES));
  endtask

  task automatic power_up(input bit keep_done);
    logic [31:0] status;
    reg_write(ADDR_CMD, CMD_POWER_UP);
    wait_state(STATE_ON, 600, "power-up");
    reg_read(ADDR_STATUS, status);
    if (!status[8]) fail("SEQ_DONE not set after power-up");
    if (!status[4]) fail("PWR_GOOD not set after power-up");
    if (pwr_nb_on !== 1'b1) fail("pwr_nb_on low after power-up");
    if (!keep_done) begin
      reg_write(ADDR_STATUS, 32'h100);
      reg_read(ADDR_STATUS, status);
      if (status[8]) fail("SEQ_DONE not cleared by writing 1");
    end
  endtask

  // STATUS back to back until OFF. CTX_VALID[ctx] may only be seen set in
  // SAVE when an earlier save had already set it.
  task automatic save_watch(input int ctx, input bit fresh, input bit pass_when_off, output int save_polls);
    logic [31:0] status;
    bit          early;
    save_polls = 0;
    early = 0;
    for (int i = 0; i < 600; i++) begin
      reg_read(ADDR_STATUS, status);
      if (status[2:0] == STATE_OFF) begin
        pass_check = pass_check | pass_when_off;
        break;
      end
      if (status[2:0] == STATE_SAVE) begin
        save_polls = save_polls + 1;
        if (fresh && status[16 + ctx] && !early) begin
          early = 1;
          fail($sformatf("CTX_VALID[%0d] set while STATE is still SAVE (poll %0d of the save)", ctx, save_polls));
        end
      end
    end
    if (status[2:0] != STATE_OFF) fail($sformatf("power-down: STATE still %0d after 600 polls", status[2:0]));
    if (fresh && save_polls == 0) fail("power-down: no STATUS poll fell inside the save");
    if (!status[8]) fail("SEQ_DONE not set after power-down");
    if (!status[16 + ctx]) fail($sformatf("CTX_VALID[%0d] not set after power-down", ctx));
    if (pwr_nb_on !== 1'b0) fail("pwr_nb_on high after power-down");
    reg_write(ADDR_STATUS, 32'h100);
  endtask

  task automatic power_down(input int ctx);
    logic [31:0] status;
    int          save_polls;
    reg_read(ADDR_STATUS, status);
    reg_write(ADDR_CMD, CMD_POWER_DOWN);
    save_watch(ctx, !status[16 + ctx], 0, save_polls);
  endtask

  task automatic notch_setup(input int tile, input int notch, input logic [31:0] freq,
                             input logic [31:0] nctrl);
    reg_write(tile_reg(tile, 8 * notch + R_FREQ), freq);
    reg_write(tile_reg(tile, 8 * notch + R_WEIGHT_I), 32'h0);
    reg_write(tile_reg(tile, 8 * notch + R_WEIGHT_Q), 32'h0);
    reg_write(tile_reg(tile, 8 * notch + R_NCTRL), nctrl);
  endtask

  // residual power, per sample, over valid outputs
  task automatic measure(input int cycles, output real out_power, output real in_power);
    meas_out = 0.0;
    meas_in = 0.0;
    meas_count = 0;
    meas_stop_edge = -1;
    meas_on = 1;
    repeat (cycles) @(negedge clk_smp);
    meas_on = 0;
    out_power = meas_count > 0 ? meas_out / meas_count : -1.0;
    in_power = meas_count > 0 ? meas_in / meas_count : -1.0;
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(negedge clk_smp);
  endtask
