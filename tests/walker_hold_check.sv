`timescale 1ns/1ps

// WALKER HOLD
// A beat that waits only for the walker, with the output buffer free and no
// rewind due, is held for at most 78 clk_pix cycles, the bound of a seek
// through the longest backlog, and one cycle more for every two double-bit
// entries that the seek examined in the hold. No entry is examined twice in
// one hold (specification, Defect walker).
module walker_hold_check (
  input logic        clk,
  input logic        rst,
  input logic        held,
  input logic        seek_begin,
  input logic        scan_decide,
  input logic [12:0] scan_index,
  input logic [1:0]  scan_open,
  input logic [1:0]  scan_damaged
);

  localparam int HOLD_LIMIT = 78;

  int held_cycles = 0;
  int damaged_seen = 0;       // double-bit entries examined in the current hold, each once
  bit examined[int];          // entries examined in the current hold
  int repeats = 0;            // entries examined again in the current hold
  int longest = 0;
  int longest_damaged = 0;    // double-bit entries examined in the longest hold
  int seeks = 0;
  int examined_total = 0;
  int damaged_total = 0;
  int repeat_total = 0;

  // A pair's first entry is examined when it is open. Its second is examined
  // only behind an open double-bit first entry, as the next double-bit entry
  // of the run or as the entry that decides the probe.
  logic first_examined;
  logic first_damaged;
  logic second_examined;
  logic second_damaged;

  assign first_examined = scan_decide & scan_open[0];
  assign first_damaged = first_examined & scan_damaged[0];
  assign second_examined = first_damaged & scan_open[1];
  assign second_damaged = second_examined & scan_damaged[1];

  function automatic void examine(int index, bit damaged);
    examined_total++;
    if (examined.exists(index)) begin
      repeats++;
      repeat_total++;
      if (repeats == 1) begin
        $error("entry %0d examined twice while one beat is held", index);
      end
    end else begin
      examined[index] = 1'b1;
      damaged_seen += int'(damaged);
      damaged_total += int'(damaged);
    end
  endfunction

  // The bound takes every entry examined in the hold, so it is judged when the hold ends.
  function automatic void judge();
    if (held_cycles > HOLD_LIMIT + damaged_seen / 2) begin
      $error("a beat held by the walker for %0d cycles, with %0d double-bit entries examined (limit %0d)",
             held_cycles, damaged_seen, HOLD_LIMIT + damaged_seen / 2);
    end
    if (repeats > 1) begin
      $error("%0d entries examined again in a hold of %0d cycles", repeats, held_cycles);
    end
  endfunction

  always @(posedge clk) begin
    if (rst || !held) begin
      if (held_cycles > 0) begin
        judge();
      end
      held_cycles = 0;
      damaged_seen = 0;
      repeats = 0;
      examined.delete();
    end else begin
      held_cycles++;
      if (first_examined) begin
        examine(int'(scan_index), first_damaged);
      end
      if (second_examined) begin
        examine(int'(scan_index) + 1, second_damaged);
      end
      if (held_cycles > longest) begin
        longest = held_cycles;
        longest_damaged = damaged_seen;
      end
    end
    if (!rst && seek_begin) begin
      seeks++;
    end
  end

  // A run without a seek shows nothing here.
  final begin
    if (held_cycles > 0) begin
      judge();
    end
    $display("NOTE walker hold: %0d seeks, %0d entries examined (%0d double-bit, %0d again), longest hold %0d cycles (limit %0d)",
             seeks, examined_total, damaged_total, repeat_total, longest, HOLD_LIMIT + longest_damaged / 2);
    if (seeks == 0) begin
      $error("no seek: nothing was checked");
    end
  end

endmodule

bind defect_walker walker_hold_check u_walker_hold_check (
  .clk          (clk),
  .rst          (rst),
  .held         (head_valid & wanted & walking & ~rewind_due & space & ~head_pop),
  .seek_begin   (seek_begin),
  .scan_decide  (scan_decide),
  .scan_index   (scan_index),
  .scan_open    (scan_open),
  .scan_damaged (scan_damaged)
);
