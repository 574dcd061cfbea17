// ============================================================================
// tcd_packet_decoder.sv -- configuration links, requests and responses
// ============================================================================

module tcd_packet_decoder (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cfg_in_valid,
  output logic        cfg_in_ready,
  input  logic [15:0] cfg_in_data,
  output logic        cfg_out_valid,
  input  logic        cfg_out_ready,
  output logic [15:0] cfg_out_data,

  output logic        request,
  output logic [3:0]  request_command,
  output logic [11:0] request_address,
  output logic [15:0] request_data,
  input  logic [3:0]  response_code,
  input  logic [15:0] response_data
);

  typedef enum logic [2:0] {
    WORD0,
    WORD1,
    EXECUTE,
    REPLY0,
    REPLY1
  } state_t;

  state_t      state;
  logic        in_transfer;
  logic [15:0] reply_data;

  assign in_transfer = cfg_in_valid & cfg_in_ready;
  assign request     = state == EXECUTE;

  // Ready rises at the first edge after reset, so a word offered before that
  // waits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= WORD0;
      cfg_in_ready    <= 1'b0;
      cfg_out_valid   <= 1'b0;
      cfg_out_data    <= '0;
      request_command <= '0;
      request_address <= '0;
      request_data    <= '0;
      reply_data      <= '0;
    end else begin
      case (state)
        WORD0: begin
          cfg_in_ready <= 1'b1;
          if (in_transfer) begin
            request_command <= cfg_in_data[15:12];
            request_address <= cfg_in_data[11:0];
            state           <= WORD1;
          end
        end
        WORD1: begin
          if (in_transfer) begin
            request_data <= cfg_in_data;
            cfg_in_ready <= 1'b0;
            state        <= EXECUTE;
          end
        end
        EXECUTE: begin
          cfg_out_valid <= 1'b1;
          cfg_out_data  <= {response_code, request_address};
          reply_data    <= response_data;
          state         <= REPLY0;
        end
        REPLY0: begin
          if (cfg_out_ready) begin
            cfg_out_data <= reply_data;
            state        <= REPLY1;
          end
        end
        REPLY1: begin
          if (cfg_out_ready) begin
            cfg_out_valid <= 1'b0;
            cfg_out_data  <= '0;
            cfg_in_ready  <= 1'b1;
            state         <= WORD0;
          end
        end
        default: begin
          state <= WORD0;
        end
      endcase
    end
  end

endmodule
