// clk_smp half of the four-phase crossing: starts one access per request edge
module anc_bridge_smp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        request,
  input  logic [11:2] address,
  input  logic        write,
  input  logic [31:0] wdata,
  input  logic        hclk_rst_n,
  output logic        acknowledge,
  output logic        error,
  output logic [31:0] read_data,
  output logic        access_start,
  output logic [11:2] access_address,
  output logic        access_write,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic        access_error,
  input  logic [31:0] access_rdata
);

  logic request_level;
  logic hclk_running;
  logic request_seen;
  logic serving;
  logic busy;
  logic start;

  anc_sync u_request_sync (
    .clk(clk),
    .data_in(request),
    .data_out(request_level)
  );

  anc_sync u_reset_sync (
    .clk(clk),
    .data_in(hclk_rst_n),
    .data_out(hclk_running)
  );

  assign start = request_level & ~request_seen & ~busy & hclk_running;

  // The edge detector resets to "seen", so a request still high after our
  // reset is not served twice. It clears whenever the request is low, also
  // during an access, so that a request raised after an hclk reset is served
  // once the access cut by that reset has ended.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_seen <= 1'b1;
      busy <= 1'b0;
      access_start <= 1'b0;
      access_address <= '0;
      access_write <= 1'b0;
      access_wdata <= '0;
    end else begin
      access_start <= start;
      if (!request_level) begin
        request_seen <= 1'b0;
      end else if (start) begin
        request_seen <= 1'b1;
      end
      if (start) begin
        busy <= 1'b1;
        access_address <= address;
        access_write <= write;
        access_wdata <= wdata;
      end else if (access_done) begin
        busy <= 1'b0;
      end
    end
  end

  // An access belongs to the request that started it. An hclk reset or a
  // dropped request orphans it, and its end is then not acknowledged.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      serving <= 1'b0;
    end else if (start) begin
      serving <= 1'b1;
    end else if (!request_level || !hclk_running) begin
      serving <= 1'b0;
    end
  end

`ifndef SYNTHESIS
  // The request data are bounded to one clk_smp period by a maximum delay and
  // are captured only after the synchronized request rises. They must
  // therefore hold still at every edge at which an access may still start.
  logic [42:0] request_data_last;

  always_ff @(posedge clk) begin
    request_data_last <= {address, write, wdata};
    if (rst_n && request_level && !request_seen) begin
      assert ({address, write, wdata} == request_data_last)
        else $error("request data changed while an access may start: %h to %h",
                    request_data_last, {address, write, wdata});
    end
  end
`endif

  // Return data held while acknowledge is high
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else if (!request_level || !hclk_running) begin
      acknowledge <= 1'b0;
    end else if (access_done && serving) begin
      acknowledge <= 1'b1;
    end
  end

  // The hclk side can still complete from an acknowledge that it saw before
  // our reset reached it, and it does so only while its request is high. In
  // reset the return data are therefore cleared only once the request is
  // seen low.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      if (!request_level) begin
        error <= 1'b0;
        read_data <= '0;
      end
    end else if (request_level && hclk_running && access_done && serving) begin
      error <= access_error;
      read_data <= access_rdata;
    end
  end

endmodule
