`timescale 1ns/1ps

// FIFO WRITE RESET
// rst_pix_n asserts the FIFO's write reset too. Into the bond receiver's drop
// registers, which rst_bond_n alone resets, it may only pass on a clk_bond edge.
module fifo_reset_check (
  input logic        clk,
  input logic        pixel_reset_n,
  input logic        bond_reset_n,
  input logic        test_mode,
  input logic        full,
  input logic        write_enable,
  input logic        fifo_write,
  input logic [1:0]  lost_now,
  input logic [16:0] dropped_sum,
  input logic        long_row_next
);

  realtime edge_at = -1.0;
  int      pixel_resets = 0;
  int      full_changes = 0;

  always @(posedge clk) begin
    edge_at = $realtime;
  end

  // A change in the time step of a clk_bond edge is that edge's update. The
  // bond domain's own reset and the test modes, where the reset ports act
  // directly, are left out.
  function automatic void check_change(string name);
    if (test_mode === 1'b0 && bond_reset_n === 1'b1 && $realtime != edge_at) begin
      $error("%s changed at %0.3f ns, %0.3f ns after the last clk_bond edge", name, $realtime, $realtime - edge_at);
    end
  endfunction

  always @(negedge pixel_reset_n) begin
    if (test_mode === 1'b0 && bond_reset_n === 1'b1) begin
      pixel_resets++;
    end
  end

  always @(full) begin
    full_changes++;
    check_change("u_crossing_fifo.full");
  end

  always @(write_enable) begin
    check_change("u_crossing_fifo.write_enable");
  end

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

  // A run without a pixel reset in functional mode shows nothing here.
  final begin
    if (pixel_resets == 0 || full_changes == 0) begin
      $error("%0d pixel resets with the bond domain out of reset and %0d changes of full: nothing was checked",
             pixel_resets, full_changes);
    end
  end

endmodule

bind readout_slice fifo_reset_check u_fifo_reset_check (
  .clk           (clk_bond_root),
  .pixel_reset_n (rst_pix_n),
  .bond_reset_n  (rst_bond_n),
  .test_mode     (test_mode),
  .full          (u_crossing_fifo.full),
  .write_enable  (u_crossing_fifo.write_enable),
  .fifo_write    (u_bond_receiver.fifo_write),
  .lost_now      (u_bond_receiver.lost_now),
  .dropped_sum   (u_bond_receiver.dropped_sum),
  .long_row_next ((u_bond_receiver.pending_long_row & ~u_bond_receiver.fifo_write) | u_bond_receiver.long_discard)
);
