// March C- sequencer on the registered memory BIST command bus.
module pfc_mbist_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mbist_mode,
  input  logic        start,
  input  logic        start_checker,

  // COMMAND BUS
  output logic        bist_valid,
  output logic        bist_write,
  output logic [7:0]  bist_addr,
  output logic        bist_value,
  output logic        bist_checker,
  output logic        bist_clear,

  // STATUS
  output logic        busy,
  output logic        done,
  output logic [15:0] cycles
);

  // Cycles from the last command at the bus register until the collar fail
  // bits have settled: collar input register, memory access, read data
  // register, compare.
  localparam logic [2:0] DRAIN_CYCLES = 3'd4;

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  typedef enum logic [1:0] {
    IDLE,
    MARCH,
    DRAIN
  } state_t;

  state_t      state;
  logic [2:0]  element;                           // 0 up w0 ... 5 up r0
  logic        second_operation;
  logic [7:0]  address;
  logic        checkerboard;                      // background of this pass
  logic        checkerboard_pending;              // second pass still to run
  logic [2:0]  drain_count;
  logic [15:0] cycle_count;

  logic        accept_start;
  logic        two_operations;
  logic        descending;
  logic        last_operation;
  logic        last_address;
  logic        command_write;
  logic        command_value;
  logic [7:0]  first_address_next;
  logic [15:0] cycle_count_next;

  assign accept_start = start && mbist_mode && state == IDLE;

  // MARCH ELEMENTS
  // Elements 1 to 4 read the old value and write its inverse at each address.
  // Reads expect 0 in elements 1, 3 and 5, writes store 1 in elements 1 and 3.
  assign two_operations     = element != 3'd0 && element != LAST_ELEMENT;
  assign descending         = element == 3'd3 || element == 3'd4;
  assign last_operation     = !two_operations || second_operation;
  assign last_address       = descending ? address == 8'h00 : address == 8'hFF;
  assign command_write      = element == 3'd0 || second_operation;
  assign command_value      = command_write ? element[0] : !element[0];
  assign first_address_next = (element == 3'd2 || element == 3'd3) ? 8'hFF : 8'h00;

  assign cycle_count_next = (cycle_count == 16'hFFFF) ? cycle_count : cycle_count + 16'd1;

  // SEQUENCER
  always_ff @(posedge clk) begin
    if (!rst_n || !mbist_mode) begin
      state                <= IDLE;
      element              <= 3'd0;
      second_operation     <= 1'b0;
      address              <= 8'h00;
      checkerboard         <= 1'b0;
      checkerboard_pending <= 1'b0;
      drain_count          <= 3'd0;
    end else begin
      case (state)
        IDLE: begin
          if (accept_start) begin
            state                <= MARCH;
            element              <= 3'd0;
            second_operation     <= 1'b0;
            address              <= 8'h00;
            checkerboard         <= 1'b0;
            checkerboard_pending <= start_checker;
          end
        end
        MARCH: begin
          if (!last_operation) begin
            second_operation <= 1'b1;
          end else begin
            second_operation <= 1'b0;
            if (!last_address) begin
              address <= descending ? address - 8'd1 : address + 8'd1;
            end else if (element != LAST_ELEMENT) begin
              element <= element + 3'd1;
              address <= first_address_next;
            end else if (checkerboard_pending) begin
              checkerboard         <= 1'b1;
              checkerboard_pending <= 1'b0;
              element              <= 3'd0;
              address              <= 8'h00;
            end else begin
              state       <= DRAIN;
              drain_count <= 3'd0;
            end
          end
        end
        DRAIN: begin
          drain_count <= drain_count + 3'd1;
          if (drain_count == DRAIN_CYCLES) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign busy = state != IDLE;

  // COMMAND BUS
  always_ff @(posedge clk) begin
    if (!rst_n || !mbist_mode) begin
      bist_valid   <= 1'b0;
      bist_write   <= 1'b0;
      bist_addr    <= 8'h00;
      bist_value   <= 1'b0;
      bist_checker <= 1'b0;
      bist_clear   <= 1'b0;
    end else begin
      bist_valid   <= state == MARCH;
      bist_write   <= state == MARCH && command_write;
      bist_addr    <= address;
      bist_value   <= command_value;
      bist_checker <= checkerboard;
      bist_clear   <= accept_start;
    end
  end

  // RESULT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done        <= 1'b0;
      cycles      <= '0;
      cycle_count <= '0;
    end else if (accept_start) begin
      done        <= 1'b0;
      cycle_count <= '0;
    end else if (busy && mbist_mode) begin
      cycle_count <= cycle_count_next;
      if (state == DRAIN && drain_count == DRAIN_CYCLES) begin
        done   <= 1'b1;
        cycles <= cycle_count_next;
      end
    end
  end

endmodule
