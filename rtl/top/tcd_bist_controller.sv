// ============================================================================
// tcd_bist_controller.sv -- March C- sequencer for all macros
// ============================================================================

module tcd_bist_controller (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        request,
  input  logic [11:0] engine_fail,
  input  logic [1:0]  reorder_fail,

  output logic        active,
  output logic        busy,
  output logic        bist_mode,
  output logic [7:0]  bist_address,
  output logic        bist_data,
  output logic        bist_write,
  output logic        bist_read,
  output logic        bist_port,

  output logic        mbist_done,
  output logic        mbist_fail,
  output logic [13:0] result,
  output logic        result_done
);

  // The macros leave their functional ports only after the run flag has
  // fallen and the read side has stopped, well under 24 core cycles, so no
  // receive-side read meets a BIST access.
  localparam int WAIT_W      = 6;
  localparam int MODE_CYCLE  = 24;
  localparam int MARCH_CYCLE = 32;

  // The last fail flag is set five cycles after the last strobe, one of
  // them in the spine stage, and reaches the controller through the flags'
  // own stage at six
  localparam int DRAIN_CYCLES = 6;

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  typedef enum logic [2:0] {
    IDLE,
    SETTLE,
    MARCH,
    DRAIN,
    DONE
  } state_t;

  state_t            state;
  logic [WAIT_W-1:0] wait_count;
  logic              finished;
  logic              failed;
  logic [2:0]        element;
  logic              phase;
  logic [7:0]        address;
  logic              two_operations;
  logic              downward;
  logic              next_downward;
  logic [7:0]        last_address;
  logic              op_write;
  logic              op_data;
  logic              op_port;

  assign active = state != IDLE;
  assign busy   = (state == SETTLE) | (state == MARCH) | (state == DRAIN);

  // Both drop with the synchronized request, so they are low by the second
  // edge after mbist_en is seen low
  assign mbist_done = finished & request;
  assign mbist_fail = failed & request;

  // ==========================================================================
  // March C- operations
  // ==========================================================================

  // Elements 1 and 3 read 0 on port B and write 1 on port A, elements 2 and 4
  // read 1 on port A and write 0 on port B. Element 0 writes 0 on port A,
  // element 5 reads 0 on port B.
  assign two_operations = (element >= 3'd1) & (element <= 3'd4);
  assign downward       = element >= 3'd3;
  assign next_downward  = element >= 3'd2;
  assign last_address   = downward ? 8'h00 : 8'hFF;

  always_comb begin
    op_write = 1'b0;
    op_data  = 1'b0;
    op_port  = 1'b0;
    case (element)
      3'd0: begin
        op_write = 1'b1;
      end
      3'd1, 3'd3: begin
        op_write = phase;
        op_data  = phase;
        op_port  = ~phase;
      end
      3'd2, 3'd4: begin
        op_write = phase;
        op_data  = ~phase;
        op_port  = phase;
      end
      default: begin
        op_port  = 1'b1;
      end
    endcase
  end

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      wait_count   <= '0;
      element      <= '0;
      phase        <= 1'b0;
      address      <= '0;
      bist_mode    <= 1'b0;
      bist_address <= '0;
      bist_data    <= 1'b0;
      bist_write   <= 1'b0;
      bist_read    <= 1'b0;
      bist_port    <= 1'b0;
      finished     <= 1'b0;
      failed       <= 1'b0;
      result       <= '0;
      result_done  <= 1'b0;
    end else if (!request) begin
      state      <= IDLE;
      bist_mode  <= 1'b0;
      bist_write <= 1'b0;
      bist_read  <= 1'b0;
      finished   <= 1'b0;
      failed     <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          state       <= SETTLE;
          wait_count  <= '0;
          result      <= '0;
          result_done <= 1'b0;
        end
        SETTLE: begin
          wait_count <= wait_count + 1'b1;
          if (wait_count == WAIT_W'(MODE_CYCLE))
            bist_mode <= 1'b1;
          if (wait_count == WAIT_W'(MARCH_CYCLE)) begin
            state   <= MARCH;
            element <= '0;
            phase   <= 1'b0;
            address <= '0;
          end
        end
        MARCH: begin
          bist_address <= address;
          bist_data    <= op_data;
          bist_write   <= op_write;
          bist_read    <= ~op_write;
          bist_port    <= op_port;
          if (two_operations & ~phase) begin
            phase <= 1'b1;
          end else begin
            phase <= 1'b0;
            if (address != last_address) begin
              address <= downward ? address - 1'b1 : address + 1'b1;
            end else if (element == LAST_ELEMENT) begin
              state      <= DRAIN;
              wait_count <= '0;
            end else begin
              element <= element + 1'b1;
              address <= next_downward ? 8'hFF : 8'h00;
            end
          end
        end
        DRAIN: begin
          bist_write <= 1'b0;
          bist_read  <= 1'b0;
          wait_count <= wait_count + 1'b1;
          if (wait_count == WAIT_W'(DRAIN_CYCLES)) begin
            state       <= DONE;
            result      <= {reorder_fail, engine_fail};
            result_done <= 1'b1;
            finished    <= 1'b1;
            failed      <= (|reorder_fail) | (|engine_fail);
          end
        end
        default: begin
          state <= DONE;
        end
      endcase
    end
  end

endmodule
