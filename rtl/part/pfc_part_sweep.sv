// Clock hand that clears one reference row every sweep interval.
module pfc_part_sweep (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clearing,
  input  logic [15:0] cfg_sweep_interval,
  input  logic        port_free,
  output logic        write,
  output logic [4:0]  row
);

  // INTERVAL REGISTER
  logic [15:0] interval;

  always_ff @(posedge clk) begin
    interval <= cfg_sweep_interval;
  end

  // INTERVAL COUNTER
  // A tick that comes while the previous clear still waits for the port is
  // merged with it, so a busy port can only delay the hand, never make it skip a row.
  logic [15:0] count;
  logic        tick;
  logic        pending;

  assign tick  = (interval != 16'd0) & (count + 16'd1 >= interval);
  assign write = pending & port_free & ~clearing;

  always_ff @(posedge clk) begin
    if (!rst_n || clearing) begin
      count   <= 16'd0;
      pending <= 1'b0;
      row     <= 5'd0;
    end else begin
      if (tick) begin
        count <= 16'd0;
      end else if (interval != 16'd0) begin
        count <= count + 16'd1;
      end
      pending <= tick | (pending & ~write);
      if (write) begin
        row <= row + 5'd1;
      end
    end
  end

endmodule
