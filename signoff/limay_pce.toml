include = "signoff/limay_pce.limits.toml"
design = "design.json"

# the flow's work folder under build/ (make's FLOW_WORK); -D work=NAME judges another copy
[vars]
work = "flow"

[files]
synth = "build/$work/results/asap7/limay_pce/base/1_2_yosys.v"
odb = "build/$work/results/asap7/limay_pce/base/6_final.odb"
gds = "build/$work/results/asap7/limay_pce/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/limay_pce_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/limay_pce_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# Outputs that are constant by the interface: every burst starts on a 128-byte boundary, and
# is of 16-byte beats (size 4), incrementing, 8 or 16 beats long (interface document, read
# manager).
[[allow]]
what = "constant_output"
names = ["mem_araddr[0]", "mem_araddr[1]", "mem_araddr[2]", "mem_araddr[3]", "mem_araddr[4]",
         "mem_araddr[5]", "mem_araddr[6]", "mem_arlen[0]", "mem_arlen[1]", "mem_arlen[2]",
         "mem_arlen[4]", "mem_arlen[5]", "mem_arlen[6]", "mem_arlen[7]", "mem_arsize", "mem_arburst"]
reason = "bursts are 128-byte aligned, of 16-byte incrementing beats, 8 or 16 beats long"

# Crossings between clk and ring_clk (specification, register ring and clock domains). The
# exchanges are four-phase: a request and its acknowledge each cross through a two-flop
# synchronizer, and the configuration image, the clear request and the status image are held
# while the request that qualifies them is up.
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.cfg_ack", "u_ring.stat_req", "u_tile_control.cfg_req", "u_tile_control.stat_ack", "u_ring_reset_sync.released"]
reason = "request and acknowledge of the configuration and status exchanges, and the ring reset, which tile control samples to drop its configuration request when both resets are asserted"

[[crossing]]
scheme = "qualified"
from = ["u_ring.cfg_image"]
reason = "loaded on the ring_clk edge that raises cfg_ack and held until cfg_req has fallen; a ring reset holds cfg_ack rather than clearing it"

[[crossing]]
scheme = "qualified"
from = ["u_ring.stat_clear"]
reason = "loaded on the ring_clk edge that raises stat_req and held until the exchange is idle again; it has no reset"

[[crossing]]
scheme = "qualified"
from = ["u_tile_control.stat_image"]
reason = "written on the clk edge that raises stat_ack and held until stat_req has fallen; a core reset holds stat_ack rather than clearing it"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.first_stage", "u_core_reset_sync.released"]
modes = ["func"]
reason = "rst_n clears both stages of the core reset synchronizer, so assertion is asynchronous and release takes two clk edges"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.first_stage", "u_ring_reset_sync.released"]
modes = ["func"]
reason = "ring_rst_n clears both stages of the ring reset synchronizer, so assertion is asynchronous and release takes two ring_clk edges"

# Scan is added by the flow: every flop but the four of the reset synchronizers is swapped for its
# scan twin and stitched into nine chains after placement. scan_in and scan_out stand in the RTL, the outputs tied low there.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flops for scan twins and stitches the chains after placement"

# scan shift budgets: the specification gives the test ports their own budget in shift mode, and
# every other port carries the same 2 ns there, so that no path is left unconstrained
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Functional budgets of the test ports, which carry no data in this mode: half a period on clk,
# and the ring's 2 ns on scan_in[8] and scan_out[8], whose delay is at least that
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# Bump landings, one per rail every 50 um in x and y, at the alignment under the bump array that
# gives this outline the fewest feed points (4 by 3 per rail) and unfed strips of 49 um on the
# west and south edges: nominal points at x = 49 + 50i, y = 49 + 50j, each on the nearest M9
# strap of its rail (specification, section on power and IR drop).
[power]
sources.VDD = [
  ["M9", 47.296, 49.0], ["M9", 101.296, 49.0], ["M9", 149.296, 49.0], ["M9", 197.296, 49.0],
  ["M9", 47.296, 99.0], ["M9", 101.296, 99.0], ["M9", 149.296, 99.0], ["M9", 197.296, 99.0],
  ["M9", 47.296, 149.0], ["M9", 101.296, 149.0], ["M9", 149.296, 149.0], ["M9", 197.296, 149.0],
]
sources.VSS = [
  ["M9", 50.296, 49.0], ["M9", 98.296, 49.0], ["M9", 146.296, 49.0], ["M9", 200.296, 49.0],
  ["M9", 50.296, 99.0], ["M9", 98.296, 99.0], ["M9", 146.296, 99.0], ["M9", 200.296, 99.0],
  ["M9", 50.296, 149.0], ["M9", 98.296, 149.0], ["M9", 146.296, 149.0], ["M9", 200.296, 149.0],
]
