`timescale 1ns/1ps

// WALKER HOLD
// A beat that waits only for the walker, with the output buffer free and no
// rewind due, is held for at most 78 clk_pix cycles, the bound of a seek
// through the longest backlog, and one cycle more for every two double-bit
// entries examined in the hold. These are the entries that a probe examines
// and the double-bit entries that the walk skips past its first eight, each
// counted once. No entry is examined twice in one hold (specification,
// Defect walker).
//
// A double-bit entry that a probe examined is passed for good until the next
// rewind: the walk never pops it, and no later seek examines it again.
module walker_hold_check (
  input logic        clk,
  input logic        rst,
  input logic        held,
  input logic        rewind,
  input logic        seek_begin,
  input logic        scan_decide,
  input logic [12:0] scan_index,
  input logic [1:0]  scan_open,
  input logic [1:0]  scan_damaged,
  input logic        linear_limit,
  input logic [12:0] first_index,
  input logic        pop_first,
  input logic        pop_second,
  input logic        damaged_first,
  input logic        damaged_second
);

  localparam int HOLD_LIMIT = 78;

  int held_cycles = 0;
  int damaged_seen = 0;       // double-bit entries examined in the current hold, each once
  bit examined[int];          // entries examined in the current hold
  bit walked[int];            // double-bit entries that the walk skipped in the current hold
  int repeats = 0;            // entries examined again in the current hold
  int longest = 0;
  int longest_damaged = 0;    // double-bit entries examined in the longest hold
  int seeks = 0;
  int examined_total = 0;
  int damaged_total = 0;
  int repeat_total = 0;
  int walked_total = 0;

  // double-bit entries examined by a probe since the last rewind, by seek
  int probed[int];
  bit popped_reported = 0;    // the first of each kind is reported until the next rewind
  bit reread_reported = 0;
  int popped_total = 0;       // probed double-bit entries that the walk popped
  int reread_total = 0;       // probed double-bit entries examined again by a later seek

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
      if (!walked.exists(index)) begin
        damaged_seen += int'(damaged);
        damaged_total += int'(damaged);
      end
    end
  endfunction

  function automatic void walk_past(int index);
    if (!walked.exists(index) && !examined.exists(index)) begin
      walked[index] = 1'b1;
      damaged_seen++;
      walked_total++;
    end
  endfunction

  // Seeks are numbered from 1 by seek_begin, which comes before the seek's first decision.
  function automatic void probe_damaged(int index);
    if (probed.exists(index) && probed[index] != seeks) begin
      reread_total++;
      if (!reread_reported) begin
        $error("double-bit entry %0d, examined by seek %0d, examined again by seek %0d", index, probed[index], seeks);
        reread_reported = 1'b1;
      end
    end else if (!probed.exists(index)) begin
      probed[index] = seeks;
    end
  endfunction

  function automatic void walk_pop(int index);
    if (probed.exists(index)) begin
      popped_total++;
      if (!popped_reported) begin
        $error("double-bit entry %0d, examined by seek %0d, popped by the walk", index, probed[index]);
        popped_reported = 1'b1;
      end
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

  // HOLD
  always @(posedge clk) begin
    if (rst || !held) begin
      if (held_cycles > 0) begin
        judge();
      end
      held_cycles = 0;
      damaged_seen = 0;
      repeats = 0;
      examined.delete();
      walked.delete();
    end else begin
      held_cycles++;
      if (first_examined) begin
        examine(int'(scan_index), first_damaged);
      end
      if (second_examined) begin
        examine(int'(scan_index) + 1, second_damaged);
      end
      if (linear_limit && pop_first && damaged_first) begin
        walk_past(int'(first_index));
      end
      if (linear_limit && pop_second && damaged_second) begin
        walk_past(int'(first_index) + 1);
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

  // SINCE THE LAST REWIND
  // Probes are followed whether the beat counts as held or not, since a seek
  // goes on while the output buffer is full.
  always @(posedge clk) begin
    if (!rst) begin
      if (first_damaged) begin
        probe_damaged(int'(scan_index));
      end
      if (second_damaged) begin
        probe_damaged(int'(scan_index) + 1);
      end
      if (pop_first) begin
        walk_pop(int'(first_index));
      end
      if (pop_second) begin
        walk_pop(int'(first_index) + 1);
      end
    end
    if (rst || rewind) begin
      probed.delete();
      popped_reported = 1'b0;
      reread_reported = 1'b0;
    end
  end

  // A run without a seek shows nothing here.
  final begin
    if (held_cycles > 0) begin
      judge();
    end
    $display("NOTE walker hold: %0d seeks, %0d entries examined (%0d double-bit, %0d again), %s, longest hold %0d cycles (limit %0d)",
             seeks, examined_total, damaged_total, repeat_total,
             $sformatf("%0d double-bit entries skipped by the walk in holds, %0d probed ones popped by it, %0d probed again by a later seek",
                       walked_total, popped_total, reread_total),
             longest, HOLD_LIMIT + longest_damaged / 2);
    if (seeks == 0) begin
      $error("no seek: nothing was checked");
    end
  end

endmodule

bind defect_walker walker_hold_check u_walker_hold_check (
  .clk            (clk),
  .rst            (rst),
  .held           (head_valid & wanted & walking & ~rewind_due & space & ~head_pop),
  .rewind         (rewind),
  .seek_begin     (seek_begin),
  .scan_decide    (scan_decide),
  .scan_index     (scan_index),
  .scan_open      (scan_open),
  .scan_damaged   (scan_damaged),
  .linear_limit   (linear_limit),
  .first_index    (first_index),
  .pop_first      (pop_first),
  .pop_second     (pop_second),
  .damaged_first  (damaged_first),
  .damaged_second (damaged_second)
);
