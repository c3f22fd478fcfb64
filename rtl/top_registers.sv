// Register block on the AXI clock: control, the CLEAR toggle, and the read view of status and counters.
module top_registers
  import soapstone_pkg::*;
  import top_pkg::*;
(
  input  logic                      axi_clk,
  input  logic                      axi_reset_n,

  // ACCESSES
  input  logic                      write_valid,
  input  logic [9:0]                write_address,
  input  logic [31:0]               write_data,
  input  logic [3:0]                write_strobe,
  output logic                      write_error,
  input  logic [9:0]                read_address,
  output logic [31:0]               read_data,
  output logic                      read_error,

  // TO THE CORE DOMAIN
  output logic                      count_enable,
  output logic                      clear_toggle,
  output logic                      register_active,

  // FROM THE CORE DOMAIN, READ OVER THE SYNCHRONOUS CROSSING
  input  logic                      ready,
  input  logic [8:0]                retry_used,
  input  logic [COUNTERS-1:0][31:0] count,
  input  logic [31:0]               error_log
);

  // DECODE
  logic known_write;

  always_comb
    case (write_address)
      REG_ID, REG_CONFIG, REG_CTRL, REG_CLEAR, REG_STATUS, REG_REQUESTS, REG_COMPS, REG_RETRIES, REG_GRANTS,
      REG_SNOOPS, REG_ACKS, REG_STALE_ACKS, REG_GRANT_ACKS, REG_ERROR_LOG, REG_ERROR_COUNT:
        known_write = 1'b1;
      default:
        known_write = 1'b0;
    endcase

  assign write_error = !known_write;

  // CONTROL AND CLEAR
  always_ff @(posedge axi_clk)
    if (!axi_reset_n) begin
      count_enable <= 1'b1;
      clear_toggle <= 1'b0;
      register_active <= 1'b0;
    end else begin
      register_active <= 1'b1;
      if (write_valid && write_address == REG_CTRL && write_strobe[0])
        count_enable <= write_data[0];
      if (write_valid && write_address == REG_CLEAR && write_strobe[0] && write_data[0])
        clear_toggle <= !clear_toggle;
    end

  // READ
  always_comb begin
    read_data = '0;
    read_error = 1'b0;
    case (read_address)
      REG_ID:
        read_data = BLOCK_ID;
      REG_CONFIG:
        read_data = BLOCK_CONFIG;
      REG_CTRL:
        read_data = {31'd0, count_enable};
      REG_CLEAR:
        read_data = '0;
      REG_STATUS:
        read_data = {7'd0, retry_used, 14'd0, retry_used == 9'(RETRY_ENTRIES), ready};
      REG_REQUESTS:
        read_data = count[COUNT_REQUESTS];
      REG_COMPS:
        read_data = count[COUNT_COMPS];
      REG_RETRIES:
        read_data = count[COUNT_RETRIES];
      REG_GRANTS:
        read_data = count[COUNT_GRANTS];
      REG_SNOOPS:
        read_data = count[COUNT_SNOOPS];
      REG_ACKS:
        read_data = count[COUNT_ACKS];
      REG_STALE_ACKS:
        read_data = count[COUNT_STALE_ACKS];
      REG_GRANT_ACKS:
        read_data = count[COUNT_GRANT_ACKS];
      REG_ERROR_LOG:
        read_data = error_log;
      REG_ERROR_COUNT:
        read_data = count[COUNT_ERRORS];
      default:
        read_error = 1'b1;
    endcase
  end

endmodule
