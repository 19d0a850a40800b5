include = "signoff/readout_slice_spare.limits.toml"
design = "spare/design.json"

# Every tool's time-out, doubled. On the routed netlist, with the clock gates
# and the tree in it, the simulator takes 10 to 14 times as long as on the
# synthesized one; the bench's corrected_count run, about 100 s on the
# synthesized netlist, needs more than the 20 minutes that a single run is
# given (run lp04).
patience = 2

[vars]
final = "build/spare/flow/final"

# Release 1.4 synthesizes its own patched RTL anew.
[files]
synth = "build/spare/flow/synth/readout_slice.v"
def = "$final/readout_slice.def"
gds = "$final/readout_slice.gds"

# RELEASE 1.0
# Release 1.4 is a new layout that drops into release 1.0's place in the top.
[frozen]
start = "build/flow/final/readout_slice.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.4 replaces release 1.0 or 1.1 in the same place of the top, with the same bump map, so its ports, pins, pin order and outline are release 1.0's"

# POWER
# The block's share of the 3% limit on each rail, as for the grade
# (specification, Release 1.3, Power grid).
[[goal]]
figure = "ir_drop_pct"
max = 2.5

# Supply bumps on a 50 um pitch for each rail, VDD and VSS offset by half a
# pitch in x and y, placed so that a bump of each rail lies over the FIFO
# macros on the north edge. Each bump is a 16 um pad, fed at its middle and
# 8 um above and below on the M9 straps of its rail that it covers, two where
# it lies inside the die.
[power]
sources.VDD = [
  ["M9", 9.052, 25.0], ["M9", 9.052, 33.0], ["M9", 9.052, 41.0], ["M9", 9.052, 75.0], ["M9", 9.052, 83.0], ["M9", 9.052, 91.0],
  ["M9", 9.052, 125.0], ["M9", 9.052, 133.0], ["M9", 9.052, 141.0], ["M9", 9.052, 175.0], ["M9", 9.052, 183.0], ["M9", 9.052, 191.0],
  ["M9", 49.052, 25.0], ["M9", 49.052, 33.0], ["M9", 49.052, 41.0], ["M9", 59.052, 25.0], ["M9", 59.052, 33.0], ["M9", 59.052, 41.0],
  ["M9", 49.052, 75.0], ["M9", 49.052, 83.0], ["M9", 49.052, 91.0], ["M9", 59.052, 75.0], ["M9", 59.052, 83.0], ["M9", 59.052, 91.0],
  ["M9", 49.052, 125.0], ["M9", 49.052, 133.0], ["M9", 49.052, 141.0], ["M9", 59.052, 125.0], ["M9", 59.052, 133.0], ["M9", 59.052, 141.0],
  ["M9", 49.052, 175.0], ["M9", 49.052, 183.0], ["M9", 49.052, 191.0], ["M9", 59.052, 175.0], ["M9", 59.052, 183.0], ["M9", 59.052, 191.0],
  ["M9", 99.052, 25.0], ["M9", 99.052, 33.0], ["M9", 99.052, 41.0], ["M9", 109.052, 25.0], ["M9", 109.052, 33.0], ["M9", 109.052, 41.0],
  ["M9", 99.052, 75.0], ["M9", 99.052, 83.0], ["M9", 99.052, 91.0], ["M9", 109.052, 75.0], ["M9", 109.052, 83.0], ["M9", 109.052, 91.0],
  ["M9", 99.052, 125.0], ["M9", 99.052, 133.0], ["M9", 99.052, 141.0], ["M9", 109.052, 125.0], ["M9", 109.052, 133.0], ["M9", 109.052, 141.0],
  ["M9", 99.052, 175.0], ["M9", 99.052, 183.0], ["M9", 99.052, 191.0], ["M9", 109.052, 175.0], ["M9", 109.052, 183.0], ["M9", 109.052, 191.0],
  ["M9", 149.052, 25.0], ["M9", 149.052, 33.0], ["M9", 149.052, 41.0], ["M9", 159.052, 25.0], ["M9", 159.052, 33.0], ["M9", 159.052, 41.0],
  ["M9", 149.052, 75.0], ["M9", 149.052, 83.0], ["M9", 149.052, 91.0], ["M9", 159.052, 75.0], ["M9", 159.052, 83.0], ["M9", 159.052, 91.0],
  ["M9", 149.052, 125.0], ["M9", 149.052, 133.0], ["M9", 149.052, 141.0], ["M9", 159.052, 125.0], ["M9", 159.052, 133.0], ["M9", 159.052, 141.0],
  ["M9", 149.052, 175.0], ["M9", 149.052, 183.0], ["M9", 149.052, 191.0], ["M9", 159.052, 175.0], ["M9", 159.052, 183.0], ["M9", 159.052, 191.0],
  ["M9", 199.052, 25.0], ["M9", 199.052, 33.0], ["M9", 199.052, 41.0], ["M9", 209.052, 25.0], ["M9", 209.052, 33.0], ["M9", 209.052, 41.0],
  ["M9", 199.052, 75.0], ["M9", 199.052, 83.0], ["M9", 199.052, 91.0], ["M9", 209.052, 75.0], ["M9", 209.052, 83.0], ["M9", 209.052, 91.0],
  ["M9", 199.052, 125.0], ["M9", 199.052, 133.0], ["M9", 199.052, 141.0], ["M9", 209.052, 125.0], ["M9", 209.052, 133.0], ["M9", 209.052, 141.0],
  ["M9", 199.052, 175.0], ["M9", 199.052, 183.0], ["M9", 199.052, 191.0], ["M9", 209.052, 175.0], ["M9", 209.052, 183.0], ["M9", 209.052, 191.0],
  ["M9", 249.052, 25.0], ["M9", 249.052, 33.0], ["M9", 249.052, 41.0], ["M9", 259.052, 25.0], ["M9", 259.052, 33.0], ["M9", 259.052, 41.0],
  ["M9", 249.052, 75.0], ["M9", 249.052, 83.0], ["M9", 249.052, 91.0], ["M9", 259.052, 75.0], ["M9", 259.052, 83.0], ["M9", 259.052, 91.0],
  ["M9", 249.052, 125.0], ["M9", 249.052, 133.0], ["M9", 249.052, 141.0], ["M9", 259.052, 125.0], ["M9", 259.052, 133.0], ["M9", 259.052, 141.0],
  ["M9", 249.052, 175.0], ["M9", 249.052, 183.0], ["M9", 249.052, 191.0], ["M9", 259.052, 175.0], ["M9", 259.052, 183.0], ["M9", 259.052, 191.0],
  ["M9", 299.052, 25.0], ["M9", 299.052, 33.0], ["M9", 299.052, 41.0], ["M9", 309.052, 25.0], ["M9", 309.052, 33.0], ["M9", 309.052, 41.0],
  ["M9", 299.052, 75.0], ["M9", 299.052, 83.0], ["M9", 299.052, 91.0], ["M9", 309.052, 75.0], ["M9", 309.052, 83.0], ["M9", 309.052, 91.0],
  ["M9", 299.052, 125.0], ["M9", 299.052, 133.0], ["M9", 299.052, 141.0], ["M9", 309.052, 125.0], ["M9", 309.052, 133.0], ["M9", 309.052, 141.0],
  ["M9", 299.052, 175.0], ["M9", 299.052, 183.0], ["M9", 299.052, 191.0], ["M9", 309.052, 175.0], ["M9", 309.052, 183.0], ["M9", 309.052, 191.0],
]
sources.VSS = [
  ["M9", 24.052, 50.0], ["M9", 24.052, 58.0], ["M9", 24.052, 66.0], ["M9", 34.052, 50.0], ["M9", 34.052, 58.0], ["M9", 34.052, 66.0],
  ["M9", 24.052, 100.0], ["M9", 24.052, 108.0], ["M9", 24.052, 116.0], ["M9", 34.052, 100.0], ["M9", 34.052, 108.0], ["M9", 34.052, 116.0],
  ["M9", 24.052, 150.0], ["M9", 24.052, 158.0], ["M9", 24.052, 166.0], ["M9", 34.052, 150.0], ["M9", 34.052, 158.0], ["M9", 34.052, 166.0],
  ["M9", 24.052, 200.0], ["M9", 24.052, 208.0], ["M9", 34.052, 200.0], ["M9", 34.052, 208.0], ["M9", 74.052, 50.0], ["M9", 74.052, 58.0],
  ["M9", 74.052, 66.0], ["M9", 84.052, 50.0], ["M9", 84.052, 58.0], ["M9", 84.052, 66.0], ["M9", 74.052, 100.0], ["M9", 74.052, 108.0],
  ["M9", 74.052, 116.0], ["M9", 84.052, 100.0], ["M9", 84.052, 108.0], ["M9", 84.052, 116.0], ["M9", 74.052, 150.0], ["M9", 74.052, 158.0],
  ["M9", 74.052, 166.0], ["M9", 84.052, 150.0], ["M9", 84.052, 158.0], ["M9", 84.052, 166.0], ["M9", 74.052, 200.0], ["M9", 74.052, 208.0],
  ["M9", 84.052, 200.0], ["M9", 84.052, 208.0], ["M9", 124.052, 50.0], ["M9", 124.052, 58.0], ["M9", 124.052, 66.0], ["M9", 134.052, 50.0],
  ["M9", 134.052, 58.0], ["M9", 134.052, 66.0], ["M9", 124.052, 100.0], ["M9", 124.052, 108.0], ["M9", 124.052, 116.0], ["M9", 134.052, 100.0],
  ["M9", 134.052, 108.0], ["M9", 134.052, 116.0], ["M9", 124.052, 150.0], ["M9", 124.052, 158.0], ["M9", 124.052, 166.0], ["M9", 134.052, 150.0],
  ["M9", 134.052, 158.0], ["M9", 134.052, 166.0], ["M9", 124.052, 200.0], ["M9", 124.052, 208.0], ["M9", 134.052, 200.0], ["M9", 134.052, 208.0],
  ["M9", 174.052, 50.0], ["M9", 174.052, 58.0], ["M9", 174.052, 66.0], ["M9", 184.052, 50.0], ["M9", 184.052, 58.0], ["M9", 184.052, 66.0],
  ["M9", 174.052, 100.0], ["M9", 174.052, 108.0], ["M9", 174.052, 116.0], ["M9", 184.052, 100.0], ["M9", 184.052, 108.0], ["M9", 184.052, 116.0],
  ["M9", 174.052, 150.0], ["M9", 174.052, 158.0], ["M9", 174.052, 166.0], ["M9", 184.052, 150.0], ["M9", 184.052, 158.0], ["M9", 184.052, 166.0],
  ["M9", 174.052, 200.0], ["M9", 174.052, 208.0], ["M9", 184.052, 200.0], ["M9", 184.052, 208.0], ["M9", 224.052, 50.0], ["M9", 224.052, 58.0],
  ["M9", 224.052, 66.0], ["M9", 234.052, 50.0], ["M9", 234.052, 58.0], ["M9", 234.052, 66.0], ["M9", 224.052, 100.0], ["M9", 224.052, 108.0],
  ["M9", 224.052, 116.0], ["M9", 234.052, 100.0], ["M9", 234.052, 108.0], ["M9", 234.052, 116.0], ["M9", 224.052, 150.0], ["M9", 224.052, 158.0],
  ["M9", 224.052, 166.0], ["M9", 234.052, 150.0], ["M9", 234.052, 158.0], ["M9", 234.052, 166.0], ["M9", 224.052, 200.0], ["M9", 224.052, 208.0],
  ["M9", 234.052, 200.0], ["M9", 234.052, 208.0], ["M9", 274.052, 50.0], ["M9", 274.052, 58.0], ["M9", 274.052, 66.0], ["M9", 284.052, 50.0],
  ["M9", 284.052, 58.0], ["M9", 284.052, 66.0], ["M9", 274.052, 100.0], ["M9", 274.052, 108.0], ["M9", 274.052, 116.0], ["M9", 284.052, 100.0],
  ["M9", 284.052, 108.0], ["M9", 284.052, 116.0], ["M9", 274.052, 150.0], ["M9", 274.052, 158.0], ["M9", 274.052, 166.0], ["M9", 284.052, 150.0],
  ["M9", 284.052, 158.0], ["M9", 284.052, 166.0], ["M9", 274.052, 200.0], ["M9", 274.052, 208.0], ["M9", 284.052, 200.0], ["M9", 284.052, 208.0],
]

# MACROS
[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_2048x39"
model = ["macros/fakeram7_2048x39.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["macros/fakeram7_256x256.v"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/spare/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spare/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/spare/capture.sdc"]

# SCAN
[[inserted]]
hold = { test_se = 0 }
ports = ["test_si*", "test_so*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties test_so low and leaves test_si unread"
[[crossing]]
scheme = "synchroniser"
from = ["u_crossing_fifo.write_gray", "u_crossing_fifo.read_gray"]
reason = "Gray-coded FIFO pointers, each into a two-flop synchronizer on the other side's clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_fifo_write.release_stages[1]"]
to = ["u_crossing_fifo.u_sync_write_reset.first_stage"]
reason = "FIFO write-side reset, a level that the read side takes through a two-flop synchronizer before it reads"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_registers.cross_request", "u_pixel_registers.cross_acknowledge", "u_pixel_registers.pixel_alive", "u_pixel_registers.status_sticky"]
reason = "four-phase register request and acknowledge, the pixel side's alive flag and its sticky status flags, each bit into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_registers.cross_address", "u_apb_registers.cross_write", "u_apb_registers.cross_wdata", "u_pixel_registers.cross_rdata", "u_pixel_registers.cross_error"]
reason = "register request fields and response, held while the request or the acknowledge is high and loaded only after its synchronizer has seen it"

[[crossing]]
scheme = "reset"
from = ["rst_pix_n", "rst_bond_n", "rst_apb_n"]
to = ["u_reset_pix.release_stages", "u_reset_bond.release_stages", "u_reset_apb.release_stages", "u_reset_fifo_write.release_stages", "u_reset_fifo_read.release_stages"]
reason = "asynchronous reset ports, released through two-flop reset synchronizers; the FIFO's pair takes both rst_pix_n and rst_bond_n"

[[crossing]]
scheme = "other"
from = ["rst_pix_n", "rst_bond_n", "rst_apb_n"]
modes = ["shift", "capture"]
reason = "in test mode the reset synchronizers are bypassed and the tester drives each domain reset from its port, static through capture"

[[crossing]]
scheme = "other"
from = ["bond_valid", "bond_code", "bond_parity", "bond_row_start", "bond_frame_start", "raster_ready", "apb_psel", "apb_penable", "apb_pwrite", "apb_paddr", "apb_pwdata"]
modes = ["shift"]
reason = "in shift test_se selects every scan flop's scan input, so no register captures the bond, raster_ready or APB inputs there; the constraints leave them unclocked in shift and bound each path from them for the capture that follows (specification, Release 1.4, Test modes), and the scan shift simulation on the routed netlist toggles them throughout shift with every chain shifting"

[[crossing]]
scheme = "synchroniser"
from = ["test_occ_pix", "test_occ_bond"]
reason = "capture domain selects from the tester, held through a pattern and taken by the clock controller's synchronizer on the free-running fast clock"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "every register is a 32-bit word; the interface ignores the byte address bits"

# COVERAGE
[[coverage.exclude]]
module = "transpose_correct"
text = ["return (slot > LAST_SLOT) ? LAST_SLOT : slot;"]
reason = "a slot pointer holds a code past the last slot only before its reset; the clamp keeps the netlist and the RTL equal from such a state, which no simulation after reset reaches"

# FAULTS
# Paths are relative, so the scan chain fault edits the copied netlist only.
# Release 1.4's controller is its own, so these faults edit its patched copy
# and the simulation runs on that copy as it stands.
[[fault]]
name = "controller_one_pulse"
build = "patch -p1 -s -d build/spare/source < tests/cases/clock_controller_one_pulse.1.4.patch"
needs = ["build/spare/source/rtl/clock_controller.sv"]
command = "make GRADE=spare controller-sim CONTROLLER_SOURCES="
says = "got 1 fast pulses with test_occ 1"

[[fault]]
name = "controller_test_se_direct"
build = "patch -p1 -s -d build/spare/source < tests/cases/clock_controller_test_se_direct.1.4.patch"
needs = ["build/spare/source/rtl/clock_controller.sv"]
command = "make GRADE=spare controller-sim CONTROLLER_SOURCES="
says = "capture_pix: pattern 0 capture: domain 0 got 0 fast pulses with test_occ 1"

[[fault]]
name = "scan_chain_loop"
build = "python3 tests/cases/scan_chain_swap.py build/spare/flow/final/readout_slice.v build/spare/flow/final/scan_chains.tsv"
needs = ["build/spare/flow/final/readout_slice.v", "build/spare/flow/final/scan_chains.tsv"]
command = "make GRADE=spare scan-shift-sim NETLIST=build/spare/flow/final/readout_slice.v"
says = "SCAN SHIFT FAIL"

# HAND-OFF VIEWS
# Release 1.4's own, committed from its signed-off run
[[rebuilt]]
committed = "views/1.4/readout_slice.lef"
built = "build/spare/views/readout_slice.lef"

[[rebuilt]]
committed = "views/1.4/readout_slice_*.lib"
built = "build/spare/views/readout_slice_*.lib"

[[rebuilt]]
committed = "views/1.4/readout_slice_*.sdc"
built = "build/spare/views/readout_slice_*.sdc"

[[rebuilt]]
committed = "views/1.4/clock_insertion.rpt"
built = "build/spare/views/clock_insertion.rpt"

[[rebuilt]]
committed = "views/1.4/scan_chains.tsv"
built = "build/spare/views/scan_chains.tsv"

# EXTRA BENCHES
# The banks alone, through the fill tag's wrap after 65,535 rows
[[extra_bench]]
top = "frame_banks_tb"
files = ["build/spare/source/tb/frame_banks_tb.sv"]
plusargs = ["+test=fill_tag_wrap"]

# A whole frame up to row 1535, about 1.5 ms of output, which is too long for the
# gate-level runs of the main bench
[[extra_bench]]
top = "readout_slice_tb"
files = ["build/spare/source/model/readout_model.sv", "build/spare/source/tb/readout_slice_tb.sv"]
plusargs = ["+test=row_1535"]


# One RTL gate's test enable tied low: the scan shift, which holds every gate's
# functional enable at 0, must break that gate's chains.
[[fault]]
name = "gate_test_enable_low"
build = "python3 tests/cases/gate_se_low.py build/spare/flow/final/readout_slice.v build/spare/gate_se_low.v && mv build/spare/gate_se_low.v build/spare/flow/final/readout_slice.v"
needs = ["build/spare/flow/final/readout_slice.v", "build/spare/flow/final/scan_chains.tsv"]
command = "make GRADE=spare scan-shift-sim NETLIST=build/spare/flow/final/readout_slice.v CHAIN_LIST=build/spare/flow/final/scan_chains.tsv"
says = "SCAN SHIFT FAIL"

# The gated register groups compared every cycle with copies loaded as in release 1.1,
# since the locked bench sees a missed load only where it reaches the output.
[[extra_bench]]
top = "readout_slice_tb"
files = ["build/spare/source/model/readout_model.sv", "build/spare/source/tb/readout_slice_tb.sv", "tests/register_gates_check.sv"]
plusargs = ["+test=workload", "+test=random_ready", "+test=dense_defects", "+test=rows", "+test=resets", "+test=test_modes"]

# Release 1.4's runs of its own, since the main bench holds the limit's number
# of runs already. Two frame starts lost to a full FIFO:
[[extra_bench]]
top = "readout_slice_tb"
files = ["build/spare/source/model/readout_model.sv", "build/spare/source/tb/readout_slice_tb.sv"]
plusargs = ["+test=frame_start_lost"]

# Table backlogs that short rows leave, passed by the walker's seek, with each
# hold by the walker within the specification's bound of 78 cycles for a backlog
# without double-bit entries, and no entry examined twice in a hold.
[[extra_bench]]
top = "readout_slice_tb"
files = ["build/spare/source/model/readout_model.sv", "build/spare/source/tb/readout_slice_tb.sv", "tests/walker_hold_check.sv"]
plusargs = ["+test=short_row_backlog"]

# The FIFO's full and write enable and the bond receiver's drop terms change
# only at a clk_bond edge, with the pixel reset asserted at phases spread over
# the clk_bond period while drops are pending. The checks bind into the two
# modules, which only the RTL has.
[[extra_bench]]
top = "readout_slice_tb"
files = ["build/spare/source/model/readout_model.sv", "build/spare/source/tb/readout_slice_tb.sv", "tests/fifo_reset_check.sv"]
plusargs = ["+test=fifo_reset", "+test=resets"]

# Backlogs that hold double-bit entries at probes' places and just past their
# end, with each hold by the walker given one more cycle for every two
# double-bit entries that the seek examines.
[[extra_bench]]
top = "readout_slice_tb"
files = ["build/spare/source/model/readout_model.sv", "build/spare/source/tb/readout_slice_tb.sv", "tests/walker_hold_check.sv"]
plusargs = ["+test=seek_double_bit"]

# Runs of double-bit entries that the seek reads two a cycle, from a held beat's
# own entry, at the end of a dead line's backlog and inside it.
[[extra_bench]]
top = "readout_slice_tb"
files = ["build/spare/source/model/readout_model.sv", "build/spare/source/tb/readout_slice_tb.sv", "tests/walker_hold_check.sv"]
plusargs = ["+test=seek_double_bit_run"]

# Runs of double-bit entries that a seek's probes read above the place where
# the seek closes, which the walker keeps and passes without reading them
# again, behind the longest backlog and shorter ones.
[[extra_bench]]
top = "readout_slice_tb"
files = ["build/spare/source/model/readout_model.sv", "build/spare/source/tb/readout_slice_tb.sv", "tests/walker_hold_check.sv"]
plusargs = ["+test=seek_run_ahead"]

# A bond reset that takes the beat for which the walker has rewound out of the
# FIFO, after which the next frame must still be walked from entry 0.
[[extra_bench]]
top = "readout_slice_tb"
files = ["build/spare/source/model/readout_model.sv", "build/spare/source/tb/readout_slice_tb.sv"]
plusargs = ["+test=bond_reset_rewind"]

# A window slot's line gate opened by the next slot's load, in release 1.4's copy
[[fault]]
name = "slot_gate_wrong_enable"
build = "sed 's:build/lp/source/:build/spare/source/:g' tests/cases/slot_gate_wrong_enable.patch | patch -p1 -s"
needs = ["build/spare/source/rtl/transpose_correct.sv"]
command = "make spare-gate-check"
says = "slot 0 column 0: line word differs from release 1.1"

# One chain flop's scan enable tied low: with the functional inputs changing
# through shift, its chain must break.
[[fault]]
name = "scan_enable_low"
build = "python3 tests/cases/scan_enable_low.py build/spare/flow/final/readout_slice.v build/spare/scan_enable_low.v && mv build/spare/scan_enable_low.v build/spare/flow/final/readout_slice.v"
needs = ["build/spare/flow/final/readout_slice.v", "build/spare/flow/final/scan_chains.tsv"]
command = "make GRADE=spare scan-shift-sim NETLIST=build/spare/flow/final/readout_slice.v CHAIN_LIST=build/spare/flow/final/scan_chains.tsv"
says = "SCAN SHIFT FAIL"
