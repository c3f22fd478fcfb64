// Event counters and the error log, counted on the core clock and read from the register block.
module top_counters
  import soapstone_pkg::*;
  import top_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset_n,

  // COMMANDS FROM THE REGISTER BLOCK
  input  logic                       count_enable,      // level
  input  logic                       clear_toggle,      // each change is one CLEAR
  input  logic                       register_active,   // the register block is out of reset

  // EVENTS
  input  logic                       request_event,
  input  logic                       comp_event,
  input  logic                       retry_event,
  input  logic                       grant_event,
  input  logic                       snoop_event,
  input  logic                       ack_event,
  input  logic                       stale_event,
  input  logic                       grant_ack_event,

  // ERRORS
  input  logic                       request_error,
  input  logic [27:0]                request_error_flit,
  input  logic                       response_error,
  input  logic [2:0]                 response_error_code,
  input  logic [27:0]                response_error_flit,
  input  logic                       parked_error,
  input  logic [27:0]                parked_error_flit,

  output logic [COUNTERS-1:0][31:0]  count,
  output logic [31:0]                error_log
);

  // A byte takes the carry when every byte below it is all ones, so the carry does not ripple through 32 bits
  function automatic logic [31:0] increment(input logic [31:0] value);
    logic [3:0] byte_full;
    logic       carry;
    for (int index = 0; index < 4; index++)
      byte_full[index] = &value[8 * index +: 8];
    carry = 1'b1;
    for (int index = 0; index < 4; index++) begin
      increment[8 * index +: 8] = carry ? value[8 * index +: 8] + 8'd1 : value[8 * index +: 8];
      carry = carry && byte_full[index];
    end
  endfunction

  // EVENT REGISTERS
  logic [COUNT_ERRORS-1:0] event_seen;
  logic [1:0]              errors_seen;
  logic                    error_seen;
  logic [2:0]              error_code;
  logic [27:0]             error_flit;

  always_ff @(posedge clk)
    if (!reset_n) begin
      event_seen <= '0;
      errors_seen <= '0;
      error_seen <= 1'b0;
    end else begin
      event_seen[COUNT_REQUESTS] <= request_event;
      event_seen[COUNT_COMPS] <= comp_event;
      event_seen[COUNT_RETRIES] <= retry_event;
      event_seen[COUNT_GRANTS] <= grant_event;
      event_seen[COUNT_SNOOPS] <= snoop_event;
      event_seen[COUNT_ACKS] <= ack_event;
      event_seen[COUNT_STALE_ACKS] <= stale_event;
      event_seen[COUNT_GRANT_ACKS] <= grant_ack_event;
      errors_seen <= 2'(request_error) + 2'(response_error) + 2'(parked_error);
      error_seen <= request_error || response_error || parked_error;
    end

  // Errors in one cycle are all counted, and the one with the lowest code is logged
  always_ff @(posedge clk)
    if (request_error) begin
      error_code <= ERROR_REQUEST_OPCODE;
      error_flit <= request_error_flit;
    end else if (response_error) begin
      error_code <= response_error_code;
      error_flit <= response_error_flit;
    end else begin
      error_code <= ERROR_PARKED_WORD;
      error_flit <= parked_error_flit;
    end

  // CLEAR
  // The register block's reset returns the toggle to 0 and drops register_active in the same edge, so that change
  // is never taken as a CLEAR.
  logic clear_seen;
  logic clear;

  always_ff @(posedge clk)
    clear_seen <= clear_toggle;

  assign clear = clear_seen != clear_toggle && register_active;

  // COUNTERS
  for (genvar counter = 0; counter < COUNT_ERRORS; counter++) begin : g_counter
    always_ff @(posedge clk)
      if (!reset_n || clear)
        count[counter] <= '0;
      else if (count_enable && event_seen[counter])
        count[counter] <= increment(count[counter]);
  end

  // Up to three errors can come in one cycle. They are added to the two lowest bits, and a carry out of those
  // increments the bits above.
  logic [2:0]  errors_low;
  logic [29:0] errors_high;

  assign errors_low = {1'b0, count[COUNT_ERRORS][1:0]} + {1'b0, errors_seen};
  assign errors_high = 30'(increment({2'b00, count[COUNT_ERRORS][31:2]}));

  always_ff @(posedge clk)
    if (!reset_n || clear)
      count[COUNT_ERRORS] <= '0;
    else if (count_enable && error_seen)
      count[COUNT_ERRORS] <= {errors_low[2] ? errors_high : count[COUNT_ERRORS][31:2], errors_low[1:0]};

  // ERROR LOG
  always_ff @(posedge clk)
    if (!reset_n || clear)
      error_log <= '0;
    else if (error_seen && !error_log[31])
      error_log <= {1'b1, error_code, error_flit};

endmodule
