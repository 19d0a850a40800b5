`timescale 1ns/1ps

// FIFO WRITE RESET
// rst_pix_n asserts the FIFO's write reset too. Into the bond receiver's drop
// registers, which rst_bond_n alone resets, and into the FIFO macros' write
// enables it may only pass on a clk_bond edge. The checks bind into the two
// modules, so that a flat netlist, which has neither, leaves them out.
module fifo_write_check (
  input logic wclk,
  input logic wrst,
  input logic full,
  input logic write_enable
);

  realtime edge_at = -1.0;
  int      write_resets = 0;
  int      full_changes = 0;

  always @(posedge wclk) begin
    edge_at = $realtime;
  end

  // A change in the time step of a clk_bond edge is that edge's update. Before
  // the first edge the signals only settle from their start values.
  function automatic void check_change(string name);
    if (edge_at >= 0.0 && $realtime != edge_at) begin
      $error("%s changed at %0.3f ns, %0.3f ns after the last clk_bond edge", name, $realtime, $realtime - edge_at);
    end
  endfunction

  always @(posedge wrst) begin
    write_resets++;
  end

  always @(full) begin
    full_changes++;
    check_change("u_crossing_fifo.full");
  end

  always @(write_enable) begin
    check_change("u_crossing_fifo.write_enable");
  end

  // A run without a write reset shows nothing here.
  final begin
    if (write_resets == 0 || full_changes == 0) begin
      $error("%0d write resets and %0d changes of full: nothing was checked", write_resets, full_changes);
    end
  end

endmodule

module drop_terms_check (
  input logic        clk,
  input logic        fifo_write,
  input logic [1:0]  lost_now,
  input logic [16:0] dropped_sum,
  input logic        long_row_next
);

  realtime edge_at = -1.0;

  always @(posedge clk) begin
    edge_at = $realtime;
  end

  function automatic void check_change(string name);
    if (edge_at >= 0.0 && $realtime != edge_at) begin
      $error("%s changed at %0.3f ns, %0.3f ns after the last clk_bond edge", name, $realtime, $realtime - edge_at);
    end
  endfunction

  always @(fifo_write) begin
    check_change("u_bond_receiver.fifo_write");
  end

  always @(lost_now) begin
    check_change("u_bond_receiver.lost_now");
  end

  always @(dropped_sum) begin
    check_change("u_bond_receiver.dropped_sum");
  end

  always @(long_row_next) begin
    check_change("the next u_bond_receiver.pending_long_row");
  end

endmodule

bind crossing_fifo fifo_write_check u_fifo_write_check (
  .wclk         (wclk),
  .wrst         (wrst),
  .full         (full),
  .write_enable (write_enable)
);

bind bond_receiver drop_terms_check u_drop_terms_check (
  .clk           (clk),
  .fifo_write    (fifo_write),
  .lost_now      (lost_now),
  .dropped_sum   (dropped_sum),
  .long_row_next ((pending_long_row & ~fifo_write) | long_discard)
);
