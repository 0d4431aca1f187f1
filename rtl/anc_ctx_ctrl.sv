// Context controller: powers the tiles down and up, saves and restores the
// notch records through the SRAM, and owns the tile register bus (sequence,
// sync clear, LO delay broadcast and the AHB tile window). Each notch gets a
// fixed slot of SLOTS cycles in both save and restore, so that the gap between
// a notch's phase read and its phase write is the same for all sixteen and is
// known before the write. The restored phase is the saved one advanced by 4f
// times that gap.
module anc_ctx_ctrl #(
  parameter int ISOLATION_ROWS = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         power_down,
  input  logic         power_up,
  input  logic [1:0]   context_select,
  input  logic [3:0]   context_valid,
  input  logic         hold_request,
  input  logic [1:0]   lo_delay,
  input  logic         ctrl_write,
  input  logic         arm_value,
  input  logic         smp_in_valid_q,
  input  logic         pwr_nb_good,
  output logic [2:0]   state,
  output logic         sync_armed,
  output logic         power_good,
  output logic         sequence_done,
  output logic         save_done,
  output logic [1:0]   save_context,
  output logic         pwr_on,
  output logic [ISOLATION_ROWS-1:0] iso_en,
  output logic         tile_rst_n,
  output logic         tile_clock_enable,
  output logic         tile_hold,
  output logic [7:0]   reg_sel,
  output logic         reg_wr,
  output logic [3:0]   reg_addr,
  output logic [31:0]  reg_wdata,
  input  logic [255:0] reg_rdata,
  output logic         sram_busy,
  output logic         sram_request,
  output logic         sram_write,
  output logic [7:0]   sram_address,
  output logic [63:0]  sram_data,
  input  logic [63:0]  sram_rdata,
  input  logic         access_start,
  input  logic [8:2]   access_address,
  input  logic         access_write,
  input  logic [31:0]  access_wdata,
  output logic         access_done,
  output logic         access_error,
  output logic [31:0]  access_rdata
);

  localparam logic [2:0] ON = 3'd0;
  localparam logic [2:0] SAVE = 3'd1;
  localparam logic [2:0] OFF = 3'd2;
  localparam logic [2:0] WAKE = 3'd3;
  localparam logic [2:0] RESTORE = 3'd4;

  localparam int SLOTS = 40;
  localparam int PHASE_READ_SLOT = 4;
  localparam int PHASE_WRITE_SLOT = 35;

  // A phase read issued at the end of cycle k returns the accumulator of
  // cycle k+2, and a write issued at the end of cycle m holds from cycle m+3,
  // so the gap is m - k + 1. The gap is taken in slot 0 of the first notch,
  // PHASE_WRITE_SLOT cycles before its write.
  localparam logic [29:0] GAP_OFFSET = 30'(PHASE_WRITE_SLOT + 1);

  localparam logic [3:0] FREQ = 4'd0;
  localparam logic [3:0] NCTRL = 4'd1;
  localparam logic [3:0] WEIGHT_I = 4'd2;
  localparam logic [3:0] WEIGHT_Q = 4'd3;
  localparam logic [3:0] PHASE = 4'd4;
  localparam logic [3:0] SYNC = 4'd6;
  localparam logic [3:0] LO_DELAY = 4'd7;

  typedef enum logic [3:0] {
    IDLE,
    HOLD,
    SAVING,
    WAIT_LOW,
    WAIT_GOOD,
    RESET,
    SETTLE,
    RESTORING,
    RELEASE,
    OPEN
  } stage_t;

  stage_t      stage;
  logic [1:0]  active_context;
  logic [4:0]  count;
  logic [5:0]  slot;
  logic [3:0]  notch;
  logic        last_slot;
  logic        save_end;
  logic        sequence_hold;
  logic        good_low_seen;
  logic [29:0] cycle;
  logic [3:0][29:0] stamp;
  logic [29:0] gap;
  logic [29:0] multiplicand;
  logic [29:0] multiplier;
  logic [29:0] product;
  logic [6:0]  saved_control;
  logic [31:0] saved_freq;
  logic [17:0] saved_weight_i;
  logic [17:0] saved_weight_q;
  logic [31:0] tile_rdata_q;
  logic [31:0] rdata_any;
  logic [4:0]  sync_count;
  logic        sync_fire;
  logic        broadcast_pending;
  logic        tile_pending;
  logic [2:0]  read_stage;
  logic        tile_issue;
  logic        broadcast_issue;
  logic        sequence_bus;
  logic        sequence_write;
  logic [7:0]  sequence_select;
  logic [3:0]  sequence_addr;
  logic [31:0] sequence_wdata;
  logic [7:0]  notch_tile;

  anc_sync u_good_sync (
    .clk(clk),
    .data_in(pwr_nb_good),
    .data_out(power_good)
  );

  assign last_slot = slot == 6'(SLOTS - 1);

  // Both events come from the sequence's last cycle, so that STATUS shows
  // them from the edge at which STATE changes
  assign save_end = stage == SAVING && last_slot && notch == 4'd15;
  assign save_done = save_end;
  assign sequence_done = save_end || stage == OPEN;
  assign notch_tile = 8'b1 << notch[3:1];
  assign save_context = active_context;
  assign sram_busy = state == SAVE || state == RESTORE;

  // Free-running cycle count for the phase advance
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle <= '0;
    end else begin
      cycle <= cycle + 30'd1;
    end
  end

  // Row copies of the isolation enable
  // A top that asks for one enable per tile row gets copies that load at the
  // same edges as iso_en[0], so that each can sit beside its row's clamps.
  if (ISOLATION_ROWS > 1) begin : isolation_copies
    logic isolate;
    logic open_clamps;

    assign isolate = save_end;
    assign open_clamps = stage == OPEN;

    for (genvar row = 1; row < ISOLATION_ROWS; row++) begin : row_copy
      anc_copy_reg #(
        .RESET_VALUE(1'b1)
      ) u_iso_en (
        .clk(clk),
        .rst_n(rst_n),
        .load(isolate || open_clamps),
        .value(isolate),
        .q(iso_en[row])
      );
    end

`ifndef SYNTHESIS
    // Registers start random in gate-level runs, so the copies are only
    // compared once a reset has loaded them.
    logic reset_seen = 1'b0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        reset_seen <= 1'b1;
      end else if (reset_seen) begin
        assert (iso_en == {ISOLATION_ROWS{iso_en[0]}})
          else $error("isolation enable copies differ: %b", iso_en);
      end
    end
`endif
  end

  // Power sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= OFF;
      stage <= IDLE;
      count <= '0;
      slot <= '0;
      notch <= '0;
      active_context <= '0;
      pwr_on <= 1'b0;
      iso_en[0] <= 1'b1;
      tile_rst_n <= 1'b0;
      tile_clock_enable <= 1'b0;
      sequence_hold <= 1'b1;
    end else begin
      case (stage)
        IDLE: begin
          count <= '0;
          if (power_down) begin
            state <= SAVE;
            stage <= HOLD;
            active_context <= context_select;
            sequence_hold <= 1'b1;
          end else if (power_up) begin
            state <= WAKE;
            stage <= WAIT_LOW;
            active_context <= context_select;
          end
        end

        // Let the last weight update land
        HOLD: begin
          count <= count + 5'd1;
          if (count == 5'd7) begin
            stage <= SAVING;
            slot <= '0;
            notch <= '0;
          end
        end

        SAVING: begin
          slot <= last_slot ? '0 : slot + 6'd1;
          if (last_slot) begin
            notch <= notch + 4'd1;
            if (notch == 4'd15) begin
              state <= OFF;
              stage <= IDLE;
              iso_en[0] <= 1'b1;
              tile_rst_n <= 1'b0;
              tile_clock_enable <= 1'b0;
              pwr_on <= 1'b0;
            end
          end
        end

        // A power-good still high from the last off command is not taken as new
        WAIT_LOW: begin
          if (good_low_seen) begin
            pwr_on <= 1'b1;
            stage <= WAIT_GOOD;
          end
        end

        WAIT_GOOD: begin
          if (power_good) begin
            tile_clock_enable <= 1'b1;
            stage <= RESET;
          end
        end

        // Tile reset low for 16 clocked cycles
        RESET: begin
          count <= count + 5'd1;
          if (count == 5'd15) begin
            tile_rst_n <= 1'b1;
            count <= '0;
            stage <= SETTLE;
          end
        end

        // LO delay broadcast after the tile reset has cleared
        SETTLE: begin
          count <= count + 5'd1;
          if (count == 5'd15) begin
            count <= '0;
            slot <= '0;
            notch <= '0;
            if (context_valid[active_context]) begin
              state <= RESTORE;
              stage <= RESTORING;
            end else begin
              stage <= RELEASE;
            end
          end
        end

        RESTORING: begin
          slot <= last_slot ? '0 : slot + 6'd1;
          if (last_slot) begin
            notch <= notch + 4'd1;
            if (notch == 4'd15) begin
              stage <= RELEASE;
            end
          end
        end

        RELEASE: begin
          count <= count + 5'd1;
          if (count == 5'd15) begin
            sequence_hold <= 1'b0;
            stage <= OPEN;
          end
        end

        OPEN: begin
          iso_en[0] <= 1'b0;
          state <= ON;
          stage <= IDLE;
        end

        default: begin
          stage <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      good_low_seen <= 1'b0;
    end else if (pwr_on) begin
      good_low_seen <= 1'b0;
    end else if (!power_good) begin
      good_low_seen <= 1'b1;
    end
  end

  // Sequence use of the tile bus and the SRAM
  always_comb begin
    sequence_bus = 1'b0;
    sequence_write = 1'b0;
    sequence_select = notch_tile;
    sequence_addr = {notch[0], slot[2:0]};
    sequence_wdata = '0;
    sram_request = 1'b0;
    sram_write = 1'b0;
    sram_address = {1'b0, active_context, notch, 1'b0};
    sram_data = {25'd0, tile_rdata_q[12:8], tile_rdata_q[1:0], saved_freq};
    case (stage)
      SAVING: begin
        sequence_bus = slot <= 6'(PHASE_READ_SLOT);
        sram_request = slot == 6'd5 || slot == 6'd8;
        sram_write = 1'b1;
        if (slot == 6'd8) begin
          sram_address[0] = 1'b1;
          sram_data = {tile_rdata_q[31:4], saved_weight_q, saved_weight_i};
        end
      end
      SETTLE: begin
        sequence_bus = count == 5'd15;
        sequence_write = 1'b1;
        sequence_select = '1;
        sequence_addr = LO_DELAY;
        sequence_wdata = {30'd0, lo_delay};
      end
      RESTORING: begin
        sram_request = slot <= 6'd1;
        sram_address[0] = slot[0];
        sequence_write = 1'b1;
        case (slot)
          6'd3: begin
            sequence_bus = 1'b1;
            sequence_addr = {notch[0], FREQ[2:0]};
            sequence_wdata = sram_rdata[31:0];
          end
          6'd4: begin
            sequence_bus = 1'b1;
            sequence_addr = {notch[0], NCTRL[2:0]};
            sequence_wdata = {19'd0, saved_control[6:2], 6'd0, saved_control[1:0]};
          end
          6'd5: begin
            sequence_bus = 1'b1;
            sequence_addr = {notch[0], WEIGHT_I[2:0]};
            sequence_wdata = 32'(signed'(sram_rdata[17:0]));
          end
          6'd6: begin
            sequence_bus = 1'b1;
            sequence_addr = {notch[0], WEIGHT_Q[2:0]};
            sequence_wdata = 32'(signed'(sram_rdata[35:18]));
          end
          6'(PHASE_WRITE_SLOT): begin
            sequence_bus = 1'b1;
            sequence_addr = {notch[0], PHASE[2:0]};
            sequence_wdata = {sram_rdata[63:36] + product[29:2], product[1:0], 2'b00};
          end
          default: begin
            sequence_bus = 1'b0;
          end
        endcase
      end
      default: begin
        sequence_bus = 1'b0;
      end
    endcase
  end

  // Save records and the phase advance
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stamp <= '0;
      gap <= '0;
      multiplicand <= '0;
      multiplier <= '0;
      product <= '0;
      saved_control <= '0;
      saved_freq <= '0;
      saved_weight_i <= '0;
      saved_weight_q <= '0;
    end else begin
      if (stage == SAVING) begin
        if (notch == 4'd0 && slot == 6'(PHASE_READ_SLOT)) begin
          stamp[active_context] <= cycle;
        end
        if (slot == 6'd4) begin
          saved_freq <= tile_rdata_q;
        end
        if (slot == 6'd6) begin
          saved_weight_i <= tile_rdata_q[17:0];
        end
        if (slot == 6'd7) begin
          saved_weight_q <= tile_rdata_q[17:0];
        end
      end

      if (stage == RESTORING) begin
        if (notch == 4'd0 && slot == 6'd0) begin
          gap <= cycle - stamp[active_context] + GAP_OFFSET;
        end

        // Serial f x gap modulo 2^30, which is 4f x gap modulo 2^32 once shifted
        if (slot == 6'd3) begin
          multiplicand <= sram_rdata[29:0];
          multiplier <= gap;
          product <= '0;
          saved_control <= sram_rdata[38:32];
        end else begin
          if (multiplier[0]) begin
            product <= product + multiplicand;
          end
          multiplicand <= multiplicand << 1;
          multiplier <= multiplier >> 1;
        end
      end
    end
  end

  // Sync clear and hold
  assign sync_fire = sync_armed & smp_in_valid_q & (state == ON);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync_armed <= 1'b0;
      sync_count <= '0;
      tile_hold <= 1'b1;
      broadcast_pending <= 1'b0;
    end else begin
      if (state != ON || sync_fire) begin
        sync_armed <= 1'b0;
      end else if (ctrl_write) begin
        sync_armed <= arm_value;
      end

      // Hold stays high after the 20 edges that follow the sync capture
      if (sync_fire) begin
        sync_count <= 5'd19;
      end else if (sync_count != 5'd0) begin
        sync_count <= sync_count - 5'd1;
      end
      tile_hold <= hold_request | sequence_hold | sync_fire | (sync_count != 5'd0);

      // A CTRL write while the tiles are out of reset is broadcast in the
      // next free bus cycle, also in the middle of a sequence. One written
      // while they are in reset reaches them with the power-up's own
      // broadcast.
      if (!tile_rst_n || broadcast_issue) begin
        broadcast_pending <= 1'b0;
      end else if (ctrl_write) begin
        broadcast_pending <= 1'b1;
      end
    end
  end

  // Tile bus
  assign broadcast_issue = broadcast_pending & ~sync_fire & ~sequence_bus;
  assign tile_issue = tile_pending & ~sync_fire & ~sequence_bus & ~broadcast_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_sel <= '0;
      reg_wr <= 1'b0;
      reg_addr <= '0;
      reg_wdata <= '0;
    end else if (sync_fire) begin
      reg_sel <= '1;
      reg_wr <= 1'b1;
      reg_addr <= SYNC;
      reg_wdata <= '0;
    end else if (sequence_bus) begin
      reg_sel <= sequence_select;
      reg_wr <= sequence_write;
      reg_addr <= sequence_addr;
      reg_wdata <= sequence_wdata;
    end else if (broadcast_pending) begin
      reg_sel <= '1;
      reg_wr <= 1'b1;
      reg_addr <= LO_DELAY;
      reg_wdata <= {30'd0, lo_delay};
    end else if (tile_issue) begin
      reg_sel <= 8'b1 << access_address[8:6];
      reg_wr <= access_write;
      reg_addr <= access_address[5:2];
      reg_wdata <= access_wdata;
    end else begin
      reg_sel <= '0;
      reg_wr <= 1'b0;
    end
  end

  always_comb begin
    rdata_any = '0;
    for (int t = 0; t < 8; t++) begin
      rdata_any = rdata_any | reg_rdata[32*t +: 32];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_rdata_q <= '0;
    end else begin
      tile_rdata_q <= rdata_any;
    end
  end

  // AHB tile window, open only while ON
  assign access_rdata = tile_rdata_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_pending <= 1'b0;
      read_stage <= '0;
      access_done <= 1'b0;
      access_error <= 1'b0;
    end else begin
      access_done <= read_stage[2];
      access_error <= 1'b0;
      read_stage <= {read_stage[1:0], tile_issue & ~access_write};
      if (access_start) begin
        if (state != ON) begin
          access_done <= 1'b1;
          access_error <= 1'b1;
        end else begin
          tile_pending <= 1'b1;
        end
      end
      if (tile_issue) begin
        tile_pending <= 1'b0;
        if (access_write) begin
          access_done <= 1'b1;
        end
      end
    end
  end

endmodule
