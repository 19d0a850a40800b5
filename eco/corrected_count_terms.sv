// Terms that release 1.1 adds to release 1.0's register read, access error and ID.
module corrected_count_terms (
  // RELEASE 1.0 REGISTERS, as their QN pins give them
  input  logic [7:0]  held_address_n,
  input  logic        held_write_n,
  input  logic        execute_n,
  input  logic        table_pending_n,
  input  logic        table_busy_n,
  input  logic        walker_active_n,
  input  logic        table_done_n,
  input  logic [23:0] corrected_held_n,

  // RELEASE 1.0 NEXT STATE
  input  logic [23:0] rdata_next,        // D of cross_rdata[23:0]
  input  logic        error_next,        // D of cross_error
  output logic [23:0] rdata_next_count,
  output logic        error_next_count,

  // APB
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:2] paddr,
  input  logic        apb_reset_n,       // output of the pclk domain's reset select
  input  logic        prdata_id,         // release 1.0's apb_prdata[0]
  output logic        prdata_id_count
);

  localparam logic [7:0] CORRECTED_COUNT_ADDRESS = 8'h4C;

  logic [7:0]  held_address;
  logic        count_address;
  logic        table_request;
  logic        table_refused;
  logic        table_finish;
  logic [23:0] corrected_held;

  assign held_address = ~held_address_n;
  assign corrected_held = ~corrected_held_n;
  assign count_address = held_address == CORRECTED_COUNT_ADDRESS;

  // HANDSHAKE, as release 1.0 decodes it
  assign table_request = ~table_pending_n & walker_active_n;
  assign table_refused = ~table_pending_n & ~walker_active_n;
  assign table_finish = (~table_busy_n | table_request) & ~table_done_n;

  // READ DATA
  // Release 1.0 answers 0x130 with zero data, so the held count is ORed in.
  assign rdata_next_count = rdata_next
                          | ({24{~table_finish & (~execute_n | table_refused) & held_write_n & count_address}}
                             & corrected_held);

  // ACCESS ERROR
  // Release 1.0 ends every access to 0x130 with an error, so the term clears it.
  assign error_next_count = error_next & ~(~table_finish & ~table_refused & ~execute_n & count_address);

  // ID
  // Bit 0 of the ID read becomes 1: 0x5244_0101.
  assign prdata_id_count = prdata_id | (psel & penable & apb_reset_n & ~pwrite & (paddr == 10'h000));

endmodule
