
  // Resets
  logic smp_rst_n;
  logic ahb_rst_n;

  anc_rst_sync u_smp_rst_sync (
    .clk(clk_smp),
    .rst_in_n(rst_smp_n),
    .rst_out_n(smp_rst_n)
  );

  // AHB-Lite releases HRESETn on an hclk edge, so it resets the hclk side
  // directly. A synchronizer here would ignore the first transfer after the
  // release.
  assign ahb_rst_n = hresetn;

  // hclk reset state for the clk_smp side's synchronizer
  logic ahb_running;

  always_ff @(posedge hclk) begin
    ahb_running <= hresetn;
  end

  // AHB side
  logic        bridge_start;
  logic [11:2] bridge_address;
  logic        bridge_write;
  logic [31:0] bridge_wdata;
  logic        bridge_done;
  logic        bridge_error;
  logic [31:0] bridge_rdata;
  logic        smp_in_reset;
  logic        request;
  logic        acknowledge;
  logic        acknowledge_error;
  logic [31:0] acknowledge_data;
  logic        irq_level;

  anc_ahb_slave #(
    .NOTCHES(NOTCHES)
  ) u_ahb_slave (
    .clk(hclk),
    .rst_n(ahb_rst_n),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans_active(ahb_htrans[1]),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .bridge_start(bridge_start),
    .bridge_address(bridge_address),
    .bridge_write(bridge_write),
    .bridge_wdata(bridge_wdata),
    .bridge_done(bridge_done),
    .bridge_error(bridge_error),
    .bridge_rdata(bridge_rdata),
    .smp_in_reset(smp_in_reset)
  );

  anc_bridge_hclk u_bridge_hclk (
    .clk(hclk),
    .rst_n(ahb_rst_n),
    .start(bridge_start),
    .done(bridge_done),
    .error(bridge_error),
    .read_data(bridge_rdata),
    .smp_in_reset(smp_in_reset),
    .request(request),
    .acknowledge(acknowledge),
    .smp_error(acknowledge_error),
    .smp_data(acknowledge_data),
    .smp_rst_n(smp_rst_n)
  );

  anc_sync u_irq_sync (
    .clk(hclk),
    .data_in(irq_level),
    .data_out(irq)
  );

  // Register accesses in clk_smp
  logic        access_start;
  logic [11:2] access_address;
  logic        access_write;
  logic [31:0] access_wdata;
  logic        access_done;
  logic        access_error;
  logic [31:0] access_rdata;
  logic        regs_done;
  logic        regs_error;
  logic [31:0] regs_rdata;
  logic        tile_done;
  logic        tile_error;
  logic [31:0] tile_rdata;
  logic        window_done;
  logic        window_error;
  logic [31:0] window_rdata;

  anc_bridge_smp u_bridge_smp (
    .clk(clk_smp),
    .rst_n(smp_rst_n),
    .request(request),
    .address(bridge_address),
    .write(bridge_write),
    .wdata(bridge_wdata),
    .hclk_rst_n(ahb_running),
    .acknowledge(acknowledge),
    .error(acknowledge_error),
    .read_data(acknowledge_data),
    .access_start(access_start),
    .access_address(access_address),
    .access_write(access_write),
    .access_wdata(access_wdata),
    .access_done(access_done),
    .access_error(access_error),
    .access_rdata(access_rdata)
  );

  assign access_done = regs_done | tile_done | window_done;
  assign access_error = regs_error | tile_error | window_error;

  always_comb begin
    if (access_address[11]) begin
      access_rdata = window_rdata;
    end else if (access_address[10]) begin
      access_rdata = tile_rdata;
    end else begin
      access_rdata = regs_rdata;
    end
  end

  // Control registers
  logic       hold_request;
  logic [1:0] context_select;
  logic [1:0] lo_delay;
  logic       ctrl_write;
  logic       arm_value;
  logic       power_down;
  logic       power_up;
  logic       mbist_start;
  logic [2:0] state;
  logic       sync_armed;
  logic       power_good;
  logic       mbist_busy;
  logic       mbist_fail;
  logic       mbist_done;
  logic       sequence_done;
  logic       save_done;
  logic [1:0] save_context;
  logic       context_clear;
  logic [1:0] context_cleared;
  logic [3:0] context_valid;

  anc_smp_regs u_regs (
    .clk(clk_smp),
    .rst_n(smp_rst_n),
    .access_start(access_start && access_address[11:10] == 2'b00),
    .access_address(access_address[4:2]),
    .access_write(access_write),
    .access_wdata(access_wdata),
    .access_done(regs_done),
    .access_error(regs_error),
    .access_rdata(regs_rdata),
    .hold(hold_request),
    .context_select(context_select),
    .lo_delay(lo_delay),
    .ctrl_write(ctrl_write),
    .arm_value(arm_value),
    .power_down(power_down),
    .power_up(power_up),
    .mbist_start(mbist_start),
    .state(state),
    .sync_armed(sync_armed),
    .power_good(power_good),
    .mbist_busy(mbist_busy),
    .mbist_fail(mbist_fail),
    .sequence_done(sequence_done),
    .mbist_done(mbist_done),
    .save_done(save_done),
    .save_context(save_context),
    .context_clear(context_clear),
    .context_cleared(context_cleared),
    .context_valid(context_valid),
    .irq_level(irq_level)
  );

  // Sample path
  logic         smp_in_valid_q;
  logic [3:0]   err_sign;
  logic         err_valid;
  logic [75:0]  est_sum;
  logic [511:0] est_clamped;

  anc_err_stage u_err_stage (
    .clk(clk_smp),
    .rst_n(smp_rst_n),
    .smp_in_valid(smp_in_valid),
    .smp_in_data(smp_in_data),
    .sum(est_sum),
    .smp_in_valid_q(smp_in_valid_q),
    .err_sign(err_sign),
    .err_valid(err_valid),
    .smp_out_valid(smp_out_valid),
    .smp_out_data(smp_out_data)
  );

  anc_est_tree u_est_tree (
    .clk(clk_smp),
    .rst_n(smp_rst_n),
    .est(est_clamped),
    .sum(est_sum)
  );

  // Context controller
  logic         pwr_on;
  logic [ISOLATION_ROWS-1:0] iso_en;
  logic         tile_rst_n;
  logic         tile_clock_enable;
  logic         tile_hold;
  logic [7:0]   reg_sel;
  logic         reg_wr;
  logic [3:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic [255:0] reg_rdata_clamped;
  logic         ctx_busy;
  logic         ctx_request;
  logic         ctx_write;
  logic [7:0]   ctx_address;
  logic [63:0]  ctx_data;
  logic [63:0]  sram_rdata;

  anc_ctx_ctrl #(
    .ISOLATION_ROWS(ISOLATION_ROWS)
  ) u_ctx_ctrl (
    .clk(clk_smp),
    .rst_n(smp_rst_n),
    .power_down(power_down),
    .power_up(power_up),
    .context_select(context_select),
    .context_valid(context_valid),
    .hold_request(hold_request),
    .lo_delay(lo_delay),
    .ctrl_write(ctrl_write),
    .arm_value(arm_value),
    .smp_in_valid_q(smp_in_valid_q),
    .pwr_nb_good(pwr_nb_good),
    .state(state),
    .sync_armed(sync_armed),
    .power_good(power_good),
    .sequence_done(sequence_done),
    .save_done(save_done),
    .save_context(save_context),
    .pwr_on(pwr_on),
    .iso_en(iso_en),
    .tile_rst_n(tile_rst_n),
    .tile_clock_enable(tile_clock_enable),
    .tile_hold(tile_hold),
    .reg_sel(reg_sel),
    .reg_wr(reg_wr),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata_clamped),
    .sram_busy(ctx_busy),
    .sram_request(ctx_request),
    .sram_write(ctx_write),
    .sram_address(ctx_address),
    .sram_data(ctx_data),
    .sram_rdata(sram_rdata),
    .access_start(access_start && access_address[11:9] == 3'b010),
    .access_address(access_address[8:2]),
    .access_write(access_write),
    .access_wdata(access_wdata),
    .access_done(tile_done),
    .access_error(tile_error),
    .access_rdata(tile_rdata)
  );

  assign pwr_nb_on = pwr_on | test_mode;

  // SRAM and MBIST
  logic        mbist_request;
  logic        mbist_write;
  logic [7:0]  mbist_address;
  logic [63:0] mbist_data;
  logic        sram_enable;
  logic        sram_write;
  logic [7:0]  sram_address;
  logic [63:0] sram_data;

  anc_mbist u_mbist (
    .clk(clk_smp),
    .rst_n(smp_rst_n),
    .start(mbist_start),
    .busy(mbist_busy),
    .done(mbist_done),
    .fail(mbist_fail),
    .request(mbist_request),
    .request_write(mbist_write),
    .request_address(mbist_address),
    .request_data(mbist_data),
    .read_data(sram_rdata)
  );

  anc_sram_arbiter u_sram_arbiter (
    .clk(clk_smp),
    .rst_n(smp_rst_n),
    .ctx_busy(ctx_busy),
    .ctx_request(ctx_request),
    .ctx_write(ctx_write),
    .ctx_address(ctx_address),
    .ctx_data(ctx_data),
    .mbist_busy(mbist_busy),
    .mbist_request(mbist_request),
    .mbist_write(mbist_write),
    .mbist_address(mbist_address),
    .mbist_data(mbist_data),
    .access_start(access_start && access_address[11]),
    .access_address(access_address[10:2]),
    .access_write(access_write),
    .access_wdata(access_wdata),
    .access_done(window_done),
    .access_error(window_error),
    .access_rdata(window_rdata),
    .context_clear(context_clear),
    .context_cleared(context_cleared),
    .sram_enable(sram_enable),
    .sram_write(sram_write),
    .sram_address(sram_address),
    .sram_data(sram_data),
    .sram_rdata(sram_rdata)
  );

  anc_sram u_sram (
    .clk(clk_smp),
    .rst_n(smp_rst_n),
    .enable(sram_enable),
    .write(sram_write),
    .address(sram_address),
    .write_data(sram_data),
    .read_data(sram_rdata)
  );

  // Tiles and their clamps
  // The UPF names clamp_pass as the isolation signal, so the net keeps its name
  (* keep *) logic [ISOLATION_ROWS-1:0] clamp_pass;

  assign clamp_pass = ~iso_en | {ISOLATION_ROWS{test_mode}};

  for (genvar t = 0; t < 8; t++) begin : g_tile
    logic        tile_clk;
    logic [63:0] est;
    logic [31:0] reg_rdata;
    logic [3:0]  tile_scan_out;
    logic [99:0] outputs;
    logic [99:0] outputs_clamped;

    anc_icg u_icg (
      .clk(clk_smp),
      .enable(tile_clock_enable),
      .test_enable(test_mode),
      .gated_clk(tile_clk)
    );

    // The tile is a hardened block of a fixed notch count, which must equal
    // the top's NOTCHES
    `ANC_TILE_MODULE u_tile (
      .clk_smp(tile_clk),
      .rst_n(tile_rst_n),
      .err_sign(err_sign),
      .err_valid(err_valid),
      .hold(tile_hold),
      .reg_sel(reg_sel[t]),
      .reg_wr(reg_wr),
      .reg_addr(reg_addr),
      .reg_wdata(reg_wdata),
      .reg_rdata(reg_rdata),
      .est(est),
      .scan_en(scan_en),
      .test_mode(test_mode),
      .scan_in(scan_in[4*t +: 4]),
      .scan_out(tile_scan_out)
    );

    assign outputs = {tile_scan_out, reg_rdata, est};

    for (genvar b = 0; b < 100; b++) begin : g_clamp
      anc_iso_clamp u_clamp (
        .data_in(outputs[b]),
        .pass(clamp_pass[t / 2 % ISOLATION_ROWS]),
        .data_out(outputs_clamped[b])
      );
    end

    assign est_clamped[64*t +: 64] = outputs_clamped[63:0];
    assign reg_rdata_clamped[32*t +: 32] = outputs_clamped[95:64];
    assign scan_out[4*t +: 4] = outputs_clamped[99:96];
  end

  // The top's own chains are stitched in the layout
  assign scan_out[35:32] = 4'b0000;
