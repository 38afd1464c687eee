// Queue whose head is the output register that drives a port.
module pfc_out_queue #(
  parameter int WIDTH = 40,
  parameter int DEPTH = 16                        // places, the output register included
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,                   // head taken at the port
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  localparam int FIFO_DEPTH = DEPTH - 1;
  localparam int POINTER_W  = $clog2(FIFO_DEPTH);
  localparam int COUNT_W    = $clog2(DEPTH);

  logic [WIDTH-1:0]     storage [FIFO_DEPTH];
  logic [POINTER_W-1:0] head;
  logic [POINTER_W-1:0] tail;
  logic [COUNT_W-1:0]   count;

  // MOVES
  logic out_free;
  logic fifo_empty;
  logic from_fifo;
  logic push_fifo;

  assign out_free   = !out_valid || pop;
  assign fifo_empty = count == '0;
  assign from_fifo  = out_free && !fifo_empty;
  assign push_fifo  = push && !(out_free && fifo_empty);

  function automatic logic [POINTER_W-1:0] advance(input logic [POINTER_W-1:0] pointer);
    return (pointer == POINTER_W'(FIFO_DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      out_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= !fifo_empty || push;
    end
  end

  // The port's flags are read as control outputs, so the register is reset
  // rather than left unknown until the first transfer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_data <= '0;
    end else if (from_fifo) begin
      out_data <= storage[head];
    end else if (out_free && push) begin
      out_data <= push_data;
    end
  end

  // FIFO
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      head  <= '0;
      tail  <= '0;
      count <= '0;
    end else begin
      if (push_fifo) begin
        tail <= advance(tail);
      end
      if (from_fifo) begin
        head <= advance(head);
      end
      count <= count + COUNT_W'(push_fifo) - COUNT_W'(from_fifo);
    end
  end

  always_ff @(posedge clk) begin
    if (push_fifo) begin
      storage[tail] <= push_data;
    end
  end

  // ASSERTIONS
  a_no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !push_fifo || count != COUNT_W'(FIFO_DEPTH) || from_fifo);

endmodule
