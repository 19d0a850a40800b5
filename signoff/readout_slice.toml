include = "signoff/readout_slice.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/readout_slice.v"
def = "build/flow/final/readout_slice.def"
gds = "build/flow/final/readout_slice.gds"

# POWER
# Supply bumps on a 50 um pitch for each rail, VDD and VSS offset by half a
# pitch in x and y, with a VSS row over the FIFO macros. Each bump is a 16 um
# pad, fed at its middle and 8 um above and below on the two M9 straps of its
# rail that it covers.
[power]
sources.VDD = [
  ["M9", 29.052, 20.0], ["M9", 29.052, 28.0], ["M9", 29.052, 36.0], ["M9", 39.052, 20.0], ["M9", 39.052, 28.0], ["M9", 39.052, 36.0],
  ["M9", 29.052, 70.0], ["M9", 29.052, 78.0], ["M9", 29.052, 86.0], ["M9", 39.052, 70.0], ["M9", 39.052, 78.0], ["M9", 39.052, 86.0],
  ["M9", 29.052, 120.0], ["M9", 29.052, 128.0], ["M9", 29.052, 136.0], ["M9", 39.052, 120.0], ["M9", 39.052, 128.0], ["M9", 39.052, 136.0],
  ["M9", 29.052, 170.0], ["M9", 29.052, 178.0], ["M9", 29.052, 186.0], ["M9", 39.052, 170.0], ["M9", 39.052, 178.0], ["M9", 39.052, 186.0],
  ["M9", 79.052, 20.0], ["M9", 79.052, 28.0], ["M9", 79.052, 36.0], ["M9", 89.052, 20.0], ["M9", 89.052, 28.0], ["M9", 89.052, 36.0],
  ["M9", 79.052, 70.0], ["M9", 79.052, 78.0], ["M9", 79.052, 86.0], ["M9", 89.052, 70.0], ["M9", 89.052, 78.0], ["M9", 89.052, 86.0],
  ["M9", 79.052, 120.0], ["M9", 79.052, 128.0], ["M9", 79.052, 136.0], ["M9", 89.052, 120.0], ["M9", 89.052, 128.0], ["M9", 89.052, 136.0],
  ["M9", 79.052, 170.0], ["M9", 79.052, 178.0], ["M9", 79.052, 186.0], ["M9", 89.052, 170.0], ["M9", 89.052, 178.0], ["M9", 89.052, 186.0],
  ["M9", 129.052, 20.0], ["M9", 129.052, 28.0], ["M9", 129.052, 36.0], ["M9", 139.052, 20.0], ["M9", 139.052, 28.0], ["M9", 139.052, 36.0],
  ["M9", 129.052, 70.0], ["M9", 129.052, 78.0], ["M9", 129.052, 86.0], ["M9", 139.052, 70.0], ["M9", 139.052, 78.0], ["M9", 139.052, 86.0],
  ["M9", 129.052, 120.0], ["M9", 129.052, 128.0], ["M9", 129.052, 136.0], ["M9", 139.052, 120.0], ["M9", 139.052, 128.0], ["M9", 139.052, 136.0],
  ["M9", 129.052, 170.0], ["M9", 129.052, 178.0], ["M9", 129.052, 186.0], ["M9", 139.052, 170.0], ["M9", 139.052, 178.0], ["M9", 139.052, 186.0],
  ["M9", 179.052, 20.0], ["M9", 179.052, 28.0], ["M9", 179.052, 36.0], ["M9", 189.052, 20.0], ["M9", 189.052, 28.0], ["M9", 189.052, 36.0],
  ["M9", 179.052, 70.0], ["M9", 179.052, 78.0], ["M9", 179.052, 86.0], ["M9", 189.052, 70.0], ["M9", 189.052, 78.0], ["M9", 189.052, 86.0],
  ["M9", 179.052, 120.0], ["M9", 179.052, 128.0], ["M9", 179.052, 136.0], ["M9", 189.052, 120.0], ["M9", 189.052, 128.0], ["M9", 189.052, 136.0],
  ["M9", 179.052, 170.0], ["M9", 179.052, 178.0], ["M9", 179.052, 186.0], ["M9", 189.052, 170.0], ["M9", 189.052, 178.0], ["M9", 189.052, 186.0],
  ["M9", 229.052, 20.0], ["M9", 229.052, 28.0], ["M9", 229.052, 36.0], ["M9", 239.052, 20.0], ["M9", 239.052, 28.0], ["M9", 239.052, 36.0],
  ["M9", 229.052, 70.0], ["M9", 229.052, 78.0], ["M9", 229.052, 86.0], ["M9", 239.052, 70.0], ["M9", 239.052, 78.0], ["M9", 239.052, 86.0],
  ["M9", 229.052, 120.0], ["M9", 229.052, 128.0], ["M9", 229.052, 136.0], ["M9", 239.052, 120.0], ["M9", 239.052, 128.0], ["M9", 239.052, 136.0],
  ["M9", 229.052, 170.0], ["M9", 229.052, 178.0], ["M9", 229.052, 186.0], ["M9", 239.052, 170.0], ["M9", 239.052, 178.0], ["M9", 239.052, 186.0],
  ["M9", 279.052, 20.0], ["M9", 279.052, 28.0], ["M9", 279.052, 36.0], ["M9", 289.052, 20.0], ["M9", 289.052, 28.0], ["M9", 289.052, 36.0],
  ["M9", 279.052, 70.0], ["M9", 279.052, 78.0], ["M9", 279.052, 86.0], ["M9", 289.052, 70.0], ["M9", 289.052, 78.0], ["M9", 289.052, 86.0],
  ["M9", 279.052, 120.0], ["M9", 279.052, 128.0], ["M9", 279.052, 136.0], ["M9", 289.052, 120.0], ["M9", 289.052, 128.0], ["M9", 289.052, 136.0],
  ["M9", 279.052, 170.0], ["M9", 279.052, 178.0], ["M9", 279.052, 186.0], ["M9", 289.052, 170.0], ["M9", 289.052, 178.0], ["M9", 289.052, 186.0],
]
sources.VSS = [
  ["M9", 4.052, 45.0], ["M9", 4.052, 53.0], ["M9", 4.052, 61.0], ["M9", 14.052, 45.0], ["M9", 14.052, 53.0], ["M9", 14.052, 61.0],
  ["M9", 4.052, 95.0], ["M9", 4.052, 103.0], ["M9", 4.052, 111.0], ["M9", 14.052, 95.0], ["M9", 14.052, 103.0], ["M9", 14.052, 111.0],
  ["M9", 4.052, 145.0], ["M9", 4.052, 153.0], ["M9", 4.052, 161.0], ["M9", 14.052, 145.0], ["M9", 14.052, 153.0], ["M9", 14.052, 161.0],
  ["M9", 4.052, 195.0], ["M9", 4.052, 203.0], ["M9", 4.052, 211.0], ["M9", 14.052, 195.0], ["M9", 14.052, 203.0], ["M9", 14.052, 211.0],
  ["M9", 54.052, 45.0], ["M9", 54.052, 53.0], ["M9", 54.052, 61.0], ["M9", 64.052, 45.0], ["M9", 64.052, 53.0], ["M9", 64.052, 61.0],
  ["M9", 54.052, 95.0], ["M9", 54.052, 103.0], ["M9", 54.052, 111.0], ["M9", 64.052, 95.0], ["M9", 64.052, 103.0], ["M9", 64.052, 111.0],
  ["M9", 54.052, 145.0], ["M9", 54.052, 153.0], ["M9", 54.052, 161.0], ["M9", 64.052, 145.0], ["M9", 64.052, 153.0], ["M9", 64.052, 161.0],
  ["M9", 54.052, 195.0], ["M9", 54.052, 203.0], ["M9", 54.052, 211.0], ["M9", 64.052, 195.0], ["M9", 64.052, 203.0], ["M9", 64.052, 211.0],
  ["M9", 104.052, 45.0], ["M9", 104.052, 53.0], ["M9", 104.052, 61.0], ["M9", 114.052, 45.0], ["M9", 114.052, 53.0], ["M9", 114.052, 61.0],
  ["M9", 104.052, 95.0], ["M9", 104.052, 103.0], ["M9", 104.052, 111.0], ["M9", 114.052, 95.0], ["M9", 114.052, 103.0], ["M9", 114.052, 111.0],
  ["M9", 104.052, 145.0], ["M9", 104.052, 153.0], ["M9", 104.052, 161.0], ["M9", 114.052, 145.0], ["M9", 114.052, 153.0], ["M9", 114.052, 161.0],
  ["M9", 104.052, 195.0], ["M9", 104.052, 203.0], ["M9", 104.052, 211.0], ["M9", 114.052, 195.0], ["M9", 114.052, 203.0], ["M9", 114.052, 211.0],
  ["M9", 154.052, 45.0], ["M9", 154.052, 53.0], ["M9", 154.052, 61.0], ["M9", 164.052, 45.0], ["M9", 164.052, 53.0], ["M9", 164.052, 61.0],
  ["M9", 154.052, 95.0], ["M9", 154.052, 103.0], ["M9", 154.052, 111.0], ["M9", 164.052, 95.0], ["M9", 164.052, 103.0], ["M9", 164.052, 111.0],
  ["M9", 154.052, 145.0], ["M9", 154.052, 153.0], ["M9", 154.052, 161.0], ["M9", 164.052, 145.0], ["M9", 164.052, 153.0], ["M9", 164.052, 161.0],
  ["M9", 154.052, 195.0], ["M9", 154.052, 203.0], ["M9", 154.052, 211.0], ["M9", 164.052, 195.0], ["M9", 164.052, 203.0], ["M9", 164.052, 211.0],
  ["M9", 204.052, 45.0], ["M9", 204.052, 53.0], ["M9", 204.052, 61.0], ["M9", 214.052, 45.0], ["M9", 214.052, 53.0], ["M9", 214.052, 61.0],
  ["M9", 204.052, 95.0], ["M9", 204.052, 103.0], ["M9", 204.052, 111.0], ["M9", 214.052, 95.0], ["M9", 214.052, 103.0], ["M9", 214.052, 111.0],
  ["M9", 204.052, 145.0], ["M9", 204.052, 153.0], ["M9", 204.052, 161.0], ["M9", 214.052, 145.0], ["M9", 214.052, 153.0], ["M9", 214.052, 161.0],
  ["M9", 204.052, 195.0], ["M9", 204.052, 203.0], ["M9", 204.052, 211.0], ["M9", 214.052, 195.0], ["M9", 214.052, 203.0], ["M9", 214.052, 211.0],
  ["M9", 254.052, 45.0], ["M9", 254.052, 53.0], ["M9", 254.052, 61.0], ["M9", 264.052, 45.0], ["M9", 264.052, 53.0], ["M9", 264.052, 61.0],
  ["M9", 254.052, 95.0], ["M9", 254.052, 103.0], ["M9", 254.052, 111.0], ["M9", 264.052, 95.0], ["M9", 264.052, 103.0], ["M9", 264.052, 111.0],
  ["M9", 254.052, 145.0], ["M9", 254.052, 153.0], ["M9", 254.052, 161.0], ["M9", 264.052, 145.0], ["M9", 264.052, 153.0], ["M9", 264.052, 161.0],
  ["M9", 254.052, 195.0], ["M9", 254.052, 203.0], ["M9", 254.052, 211.0], ["M9", 264.052, 195.0], ["M9", 264.052, 203.0], ["M9", 264.052, 211.0],
  ["M9", 304.052, 45.0], ["M9", 304.052, 53.0], ["M9", 304.052, 61.0], ["M9", 314.052, 45.0], ["M9", 314.052, 53.0], ["M9", 314.052, 61.0],
  ["M9", 304.052, 95.0], ["M9", 304.052, 103.0], ["M9", 304.052, 111.0], ["M9", 314.052, 95.0], ["M9", 314.052, 103.0], ["M9", 314.052, 111.0],
  ["M9", 304.052, 145.0], ["M9", 304.052, 153.0], ["M9", 304.052, 161.0], ["M9", 314.052, 145.0], ["M9", 314.052, 153.0], ["M9", 314.052, 161.0],
  ["M9", 304.052, 195.0], ["M9", 304.052, 203.0], ["M9", 304.052, 211.0], ["M9", 314.052, 195.0], ["M9", 314.052, 203.0], ["M9", 314.052, 211.0],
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

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "every register is a 32-bit word; the interface ignores the byte address bits"
