// ============================================================================
// tcd_survivor_store.sv -- survivor macros with write priority
// ============================================================================

module tcd_survivor_store
  import tcd_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   test_mode,
  input  logic                                   run,

  input  logic                                   write_request,
  input  logic [7:0]                             write_address,
  input  logic                                   write_used,
  input  logic [STATES-1:0][DECISION_W-1:0]      write_decision,
  input  logic [STATES-1:0][1:0]                 write_index,

  input  logic                                   read_request,
  input  logic [7:0]                             read_address,
  output logic                                   read_grant,
  output logic [STATES-1:0][SURVIVOR_W-1:0]      read_data,

  input  logic                                   mbist_en,
  input  logic [7:0]                             mbist_addr,
  input  logic                                   mbist_data,
  input  logic                                   mbist_write,
  input  logic                                   mbist_read,
  output logic [1:0]                             mbist_fail
);

  localparam int HALF_STATES = STATES / 2;

  // The forward pass writes in the cycle after each stage 3 and always wins,
  // so the traceback reads in the other two cycles. A write whose word the
  // traceback never reads keeps its cycle but selects no macro.
  logic                                    access_enable;
  logic                                    access_write;
  logic                                    access_read;
  logic [7:0]                              access_address;
  logic [STATES-1:0][SURVIVOR_W-1:0]       write_data;

  assign read_grant = run & read_request & ~write_request;

  // No reset: these registers drive the macros' pins, and a reset that
  // cleared them between two clock edges would cut an access short. They
  // fall through run at the first edge after the reset reaches it.
  always_ff @(posedge clk) begin
    access_enable <= run & ~mbist_en & (write_request ? write_used : read_request);
    access_write  <= run & ~mbist_en & write_request & write_used;
    access_read   <= ~mbist_en & read_grant;
    if (write_request) begin
      access_address <= write_address;
    end else if (read_request) begin
      access_address <= read_address;
    end
  end

  // Entry: zero, branch decisions, predecessor index
  for (genvar state = 0; state < STATES; state++) begin : g_entry
    assign write_data[state] = {2'b00, write_decision[state], write_index[state]};
  end

  // States 0 to 3 in macro 0, states 4 to 7 in macro 1
  tcd_survivor_ram u_survivor0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .enable      (access_enable),
    .write       (access_write),
    .read        (access_read),
    .address     (access_address),
    .write_data  (write_data[HALF_STATES-1:0]),
    .read_data   (read_data[HALF_STATES-1:0]),
    .mbist_en    (mbist_en),
    .mbist_addr  (mbist_addr),
    .mbist_data  (mbist_data),
    .mbist_write (mbist_write),
    .mbist_read  (mbist_read),
    .mbist_fail  (mbist_fail[0])
  );

  tcd_survivor_ram u_survivor1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .enable      (access_enable),
    .write       (access_write),
    .read        (access_read),
    .address     (access_address),
    .write_data  (write_data[STATES-1:HALF_STATES]),
    .read_data   (read_data[STATES-1:HALF_STATES]),
    .mbist_en    (mbist_en),
    .mbist_addr  (mbist_addr),
    .mbist_data  (mbist_data),
    .mbist_write (mbist_write),
    .mbist_read  (mbist_read),
    .mbist_fail  (mbist_fail[1])
  );

endmodule
