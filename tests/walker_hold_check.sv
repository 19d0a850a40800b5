`timescale 1ns/1ps

// WALKER HOLD
// A beat that waits only for the walker, with the output buffer free and no
// rewind due, is held for at most 78 clk_pix cycles, the bound of a seek
// through the longest backlog, and three cycles more for each probe that reads
// a double-bit error (specification, Defect walker).
module walker_hold_check (
  input logic clk,
  input logic rst,
  input logic held,
  input logic seek_begin,
  input logic probe_unread
);

  localparam int HOLD_LIMIT = 78;
  localparam int UNREAD_CYCLES = 3;

  int held_cycles = 0;
  int unread_probes = 0;      // probes of the current hold that read a double-bit error
  int longest = 0;
  int seeks = 0;
  int unread_total = 0;

  // The bound takes every probe of the hold, so it is judged when the hold ends.
  function automatic void judge();
    if (held_cycles > HOLD_LIMIT + UNREAD_CYCLES * unread_probes) begin
      $error("a beat held by the walker for %0d cycles, with %0d probes that read a double-bit error (limit %0d)",
             held_cycles, unread_probes, HOLD_LIMIT + UNREAD_CYCLES * unread_probes);
    end
  endfunction

  always @(posedge clk) begin
    if (rst || !held) begin
      if (held_cycles > 0) begin
        judge();
      end
      held_cycles = 0;
      unread_probes = 0;
    end else begin
      held_cycles++;
      if (probe_unread) begin
        unread_probes++;
        unread_total++;
      end
      if (held_cycles > longest) begin
        longest = held_cycles;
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
    $display("NOTE walker hold: %0d seeks, %0d probes that read a double-bit error, longest hold %0d cycles",
             seeks, unread_total, longest);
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
  .probe_unread (probe_decide & probe_in_range & probe_damaged[probe[0]])
);
