// March C- over all 256 words with all-zero and all-one backgrounds.
// One access is issued per cycle and each read is compared three cycles
// later, when the SRAM wrapper holds its data.
module anc_mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  output logic        busy,
  output logic        done,
  output logic        fail,
  output logic        request,
  output logic        request_write,
  output logic [7:0]  request_address,
  output logic [63:0] request_data,
  input  logic [63:0] read_data
);

  logic       running;
  logic [2:0] element;
  logic [7:0] address;
  logic       second;
  logic       descending;
  logic       last_address;
  logic       single;
  logic       value;
  logic [2:0] check;
  logic [2:0] expected;
  logic       drained;

  // Elements: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  assign descending = element == 3'd3 || element == 3'd4;
  assign single = element == 3'd0 || element == 3'd5;
  assign last_address = descending ? address == 8'd0 : address == 8'd255;
  assign request_write = element == 3'd0 || second;
  assign value = ~single & (second ^ ~element[0]);

  assign request = running;
  assign request_address = address;
  assign request_data = {64{value}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      element <= '0;
      address <= '0;
      second <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      element <= '0;
      address <= '0;
      second <= 1'b0;
    end else if (running) begin
      if (!single && !second) begin
        second <= 1'b1;
      end else begin
        second <= 1'b0;
        if (last_address) begin
          if (element == 3'd5) begin
            running <= 1'b0;
          end
          element <= element + 3'd1;
          address <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
        end else if (descending) begin
          address <= address - 8'd1;
        end else begin
          address <= address + 8'd1;
        end
      end
    end
  end

  // Compare pipeline
  assign drained = busy & ~running & ~(|check);
  assign done = drained;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check <= '0;
      expected <= '0;
      busy <= 1'b0;
      fail <= 1'b0;
    end else begin
      check <= {check[1:0], running & ~request_write};
      expected <= {expected[1:0], value};
      if (start) begin
        busy <= 1'b1;
      end else if (drained) begin
        busy <= 1'b0;
      end
      if (start) begin
        fail <= 1'b0;
      end else if (check[2] && read_data != {64{expected[2]}}) begin
        fail <= 1'b1;
      end
    end
  end

endmodule
