// AHB-Lite slave: decode, ID, error responses and the wait states of the crossing
module anc_ahb_slave #(
  parameter int NOTCHES = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic        ahb_htrans_active,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  output logic        bridge_start,
  output logic [11:2] bridge_address,
  output logic        bridge_write,
  output logic [31:0] bridge_wdata,
  input  logic        bridge_done,
  input  logic        bridge_error,
  input  logic [31:0] bridge_rdata,
  input  logic        smp_in_reset
);

  localparam logic [31:0] ID_VALUE = 32'h414E_4300 | 32'(NOTCHES);

  logic accept;
  logic is_id;
  logic is_register;
  logic is_tile;
  logic is_sram;
  logic bad;
  logic busy;
  logic first;

  // Address phase decode
  assign accept = ahb_hsel & ahb_htrans_active & ahb_hready;
  assign is_id = ahb_haddr[11:2] == 10'd0;
  assign is_register = ahb_haddr[11:5] == 7'd0 && ahb_haddr[4:2] <= 3'd4;
  assign is_tile = ahb_haddr[11:9] == 3'b010;
  assign is_sram = ahb_haddr[11];
  assign bad = ahb_hsize != 3'b010 || ahb_haddr[1:0] != 2'b00 || !(is_register || is_tile || is_sram);

  assign bridge_start = busy & first;

  // Request data for the crossing. The clk_smp side may still start an
  // access from them for up to 3 ns after our reset has dropped the request
  // (two of its edges and the crossing's bound), so in reset they are
  // cleared only at the third edge, 5 ns after the request fell.
  logic [1:0] reset_age;

  always_ff @(posedge clk) begin
    reset_age <= rst_n ? 2'b00 : {reset_age[0], 1'b1};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      if (reset_age[1]) begin
        bridge_address <= '0;
        bridge_write <= 1'b0;
        bridge_wdata <= '0;
      end
    end else begin
      if (ahb_hreadyout && accept && !bad && !is_id && !smp_in_reset) begin
        bridge_address <= ahb_haddr[11:2];
        bridge_write <= ahb_hwrite;
      end
      if (!ahb_hreadyout && busy && first && bridge_write) begin
        bridge_wdata <= ahb_hwdata;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= '0;
      busy <= 1'b0;
      first <= 1'b0;
    end else begin
      first <= 1'b0;

      // Idle, or the last cycle of a response
      if (ahb_hreadyout) begin
        ahb_hresp <= 1'b0;
        if (accept) begin
          if (bad || (!is_id && smp_in_reset)) begin
            ahb_hreadyout <= 1'b0;
            ahb_hresp <= 1'b1;
          end else if (is_id) begin
            if (!ahb_hwrite) begin
              ahb_hrdata <= ID_VALUE;
            end
          end else begin
            ahb_hreadyout <= 1'b0;
            busy <= 1'b1;
            first <= 1'b1;
          end
        end

      // Waiting on the crossing
      end else if (busy) begin
        if (bridge_done) begin
          busy <= 1'b0;
          if (bridge_error) begin
            ahb_hresp <= 1'b1;
          end else begin
            ahb_hreadyout <= 1'b1;
            ahb_hrdata <= bridge_rdata;
          end
        end

      // First cycle of ERROR
      end else begin
        ahb_hreadyout <= 1'b1;
      end
    end
  end

endmodule
