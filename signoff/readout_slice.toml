include = "signoff/readout_slice.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/readout_slice.v"
def = "build/flow/final/readout_slice.def"
gds = "build/flow/final/readout_slice.gds"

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
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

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
reason = "asynchronous reset ports, released through two-flop reset synchronizers; the FIFO's pair takes both rst_pix_n and rst_bond_n"

[[crossing]]
scheme = "other"
from = ["rst_pix_n", "rst_bond_n", "rst_apb_n"]
modes = ["shift", "capture"]
reason = "in test mode the reset synchronizers are bypassed and the tester drives each domain reset from its port, static through capture"

[[crossing]]
scheme = "synchroniser"
from = ["test_occ_pix", "test_occ_bond"]
reason = "capture domain selects from the tester, held through a pattern and taken by the clock controller's synchronizer on the free-running fast clock"
