`timescale 1ns/1ps

// WALKER HOLD
// A beat that waits only for the walker, with the output buffer free and no
// rewind due, is held for at most 78 clk_pix cycles, the bound of a seek
// through the longest backlog (specification, Defect walker).
module walker_hold_check (
  input logic clk,
  input logic rst,
  input logic held,
  input logic seek_begin
);

  localparam int HOLD_LIMIT = 78;

  int held_cycles = 0;
  int longest = 0;
  int seeks = 0;

  always @(posedge clk) begin
    if (rst || !held) begin
      held_cycles = 0;
    end else begin
      held_cycles++;
      if (held_cycles > longest) begin
        longest = held_cycles;
      end
      if (held_cycles == HOLD_LIMIT + 1) begin
        $error("a beat held by the walker for more than %0d cycles", HOLD_LIMIT);
      end
    end
    if (!rst && seek_begin) begin
      seeks++;
    end
  end

  // A run without a seek shows nothing here.
  final begin
    $display("NOTE walker hold: %0d seeks, longest hold %0d cycles", seeks, longest);
    if (seeks == 0) begin
      $error("no seek: nothing was checked");
    end
  end

endmodule

bind defect_walker walker_hold_check u_walker_hold_check (
  .clk        (clk),
  .rst        (rst),
  .held       (head_valid & wanted & walking & ~rewind_due & space & ~head_pop),
  .seek_begin (seek_begin)
);
