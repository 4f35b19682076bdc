include = "signoff/ddmp_part.limits.toml"
design = "designs/ddmp_part.json"
patience = 4

# Results folder, set with -D build=PATH for a build kept elsewhere
[vars]
build = "build"

[files]
synth = "$build/ddmp_part/synth/ddmp_part.v"
def = "$build/ddmp_part/final/ddmp_part.def"
gds = "$build/ddmp_part/final/ddmp_part.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# The top's SRAMs, which the bench simulates around the partition
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["sdc/ddmp_part/func.sdc"]

[[mode]]
name = "bist"
sdc = ["sdc/ddmp_part/bist.sdc"]

[[mode]]
name = "capture"
sdc = ["sdc/ddmp_part/capture.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/ddmp_part/shift.sdc"]

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["capture", "shift"]
reason = "In test mode the reset synchronizers are bypassed, so the tester drives every register's reset from the pins and keeps both resets still while it shifts and captures"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "Asserted asynchronously and released through the two-stage reset synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.ring_active", "u_ring.u_snapshot.u_tx.request_register", "u_ring.u_snapshot.u_rx.acknowledge_register"]
reason = "Ring-ready flag and the request and acknowledge of the status handshake, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_snapshot.hold"]
to = ["u_ring.u_snapshot.copy_register"]
reason = "The status word is held in the core for the whole handshake, and the ring copies it through a clock gate opened by the synchronized acknowledge"

# INSERTED LOGIC
[[inserted]]
hold = { scan_en = 0, scan_in = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "Scan flip-flops replace the plain ones after the floorplan, and the chains are stitched after placement. scan_en and the scan inputs are held low in functional use"

# PORT BUDGETS
# Every partition input comes from a register of the top above the partition
# and every output goes to one, so 60% of the period is left outside.
[[timing.port]]
name = "*"
input_pct = [0, 60]
output_pct = [0, 60]
driver = "sg13g2_buf_4"
load_ff = 10

# COVERAGE EXCLUSIONS
[[coverage.exclude]]
module = "ddmp_part_code"
text = ["assign rotate1 = offset[0]", "assign rotate2 = offset[1]"]
reason = "The pass offset is (p L) mod 64, a multiple of 4 at LANES = 28, so the two lowest rotation stages never shift"
