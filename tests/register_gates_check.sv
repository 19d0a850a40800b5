`timescale 1ns/1ps

// WINDOW SLOTS
module slot_gate_check
  import readout_pkg::*;
#(
  parameter int READ_WINDOW = 2
) (
  input logic                                      clk,
  input logic [READ_WINDOW-1:0]                    land_line,
  input logic [READ_WINDOW-1:0]                    land_partner,
  input logic                                      land_buffer,
  input logic [3:0]                                land_stale,
  input logic [1:0][3:0][PIXELS_BITS+TAG_BITS-1:0] read_data,
  input logic [LANES-1:0][PIXEL_BITS-1:0]          slot_line [READ_WINDOW][4],
  input logic [LANES-1:0][CODE_BITS-1:0]           slot_partner [READ_WINDOW][4],
  input logic [3:0]                                slot_line_stale [READ_WINDOW],
  input logic [3:0]                                slot_partner_stale [READ_WINDOW]
);

  // Copies on the ungated clock, loaded as release 1.1 loads the slots. The slots have
  // no reset, so a copy is compared only after its first load.
  logic [LANES-1:0][PIXEL_BITS-1:0] line_copy [READ_WINDOW][4];
  logic [LANES-1:0][CODE_BITS-1:0]  partner_copy [READ_WINDOW][4];
  logic [3:0]                       line_stale_copy [READ_WINDOW];
  logic [3:0]                       partner_stale_copy [READ_WINDOW];
  logic [READ_WINDOW-1:0]           line_loaded = '0;
  logic [READ_WINDOW-1:0]           partner_loaded = '0;

  always_ff @(posedge clk) begin
    for (int s = 0; s < READ_WINDOW; s++) begin
      for (int cx = 0; cx < 4; cx++) begin
        if (land_line[s]) begin
          line_copy[s][cx] <= read_data[land_buffer][cx][PIXELS_BITS-1:0];
          line_stale_copy[s][cx] <= land_stale[cx];
        end
        if (land_partner[s]) begin
          for (int k = 0; k < LANES; k++) begin
            partner_copy[s][cx][k] <= read_data[land_buffer][cx][k*PIXEL_BITS +: CODE_BITS];
          end
          partner_stale_copy[s][cx] <= land_stale[cx];
        end
      end
      if (land_line[s]) begin
        line_loaded[s] <= 1'b1;
      end
      if (land_partner[s]) begin
        partner_loaded[s] <= 1'b1;
      end
    end
  end

  for (genvar s = 0; s < READ_WINDOW; s++) begin : g_slot
    for (genvar cx = 0; cx < 4; cx++) begin : g_column
      assert property (@(posedge clk) line_loaded[s] |-> slot_line[s][cx] === line_copy[s][cx])
        else $error("slot %0d column %0d: line word differs from release 1.1", s, cx);
      assert property (@(posedge clk) partner_loaded[s] |-> slot_partner[s][cx] === partner_copy[s][cx])
        else $error("slot %0d column %0d: partner word differs from release 1.1", s, cx);
    end

    assert property (@(posedge clk) line_loaded[s] |-> slot_line_stale[s] === line_stale_copy[s])
      else $error("slot %0d: line stale bits differ from release 1.1", s);
    assert property (@(posedge clk) partner_loaded[s] |-> slot_partner_stale[s] === partner_stale_copy[s])
      else $error("slot %0d: partner stale bits differ from release 1.1", s);
  end

endmodule

// TABLE ACCESS
module table_access_gate_check (
  input logic        clk,
  input logic        table_request,
  input logic        table_write,
  input logic [11:0] table_index,
  input logic [31:0] table_wdata,
  input logic [31:0] table_inject_data,
  input logic [6:0]  table_inject_check,
  input logic [6:0]  write_check,
  input logic        access_write,
  input logic        access_table,
  input logic [10:0] access_address,
  input logic [38:0] access_word
);

  logic        write_copy;
  logic        table_copy;
  logic [10:0] address_copy;
  logic [38:0] word_copy;
  logic        loaded = 1'b0;

  always_ff @(posedge clk) begin
    if (table_request) begin
      write_copy <= table_write;
      table_copy <= table_index[0];
      address_copy <= table_index[11:1];
      word_copy <= {write_check ^ table_inject_check, table_wdata ^ table_inject_data};
      loaded <= 1'b1;
    end
  end

  assert property (@(posedge clk) loaded |->
      {access_write, access_table, access_address, access_word} === {write_copy, table_copy, address_copy, word_copy})
    else $error("table access registers differ from release 1.1");

endmodule

// REGISTER REQUEST
module request_gate_check (
  input logic        clk,
  input logic        capture,
  input logic [7:0]  cross_address,
  input logic        cross_write,
  input logic [31:0] cross_wdata,
  input logic [7:0]  held_address,
  input logic        held_write,
  input logic [31:0] held_wdata
);

  logic [7:0]  address_copy;
  logic        write_copy;
  logic [31:0] wdata_copy;
  logic        loaded = 1'b0;

  always_ff @(posedge clk) begin
    if (capture) begin
      address_copy <= cross_address;
      write_copy <= cross_write;
      wdata_copy <= cross_wdata;
      loaded <= 1'b1;
    end
  end

  assert property (@(posedge clk) loaded |->
      {held_address, held_write, held_wdata} === {address_copy, write_copy, wdata_copy})
    else $error("held request registers differ from release 1.1");

endmodule

bind transpose_correct slot_gate_check #(.READ_WINDOW(READ_WINDOW)) u_slot_gate_check (.*);
bind defect_walker table_access_gate_check u_table_access_gate_check (.*);
bind pixel_registers request_gate_check u_request_gate_check (.*);
