include = "signoff/ddmp_top.limits.toml"
design = "design.json"
patience = 6

# Results folder, set with -D build=PATH for a build kept elsewhere
[vars]
build = "build"

[files]
synth = "$build/ddmp_top/synth/ddmp_top.v"
def = "$build/ddmp_top/final/ddmp_top.def"
gds = "$build/ddmp_top/final/ddmp_top.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "ddmp_part"
lef = "$build/ddmp_part/views/ddmp_part.lef"
gds = "$build/ddmp_part/final/ddmp_part.gds"
lib = { slow = "$build/ddmp_part/views/ddmp_part_slow.lib", typical = "$build/ddmp_part/views/ddmp_part_typ.lib", fast = "$build/ddmp_part/views/ddmp_part_fast.lib" }

[[mode]]
name = "func"
sdc = ["sdc/ddmp_top/func.sdc"]

[[mode]]
name = "bist"
sdc = ["sdc/ddmp_top/bist.sdc"]

[[mode]]
name = "capture"
sdc = ["sdc/ddmp_top/capture.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/ddmp_top/shift.sdc"]

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["capture", "shift"]
reason = "In test mode the reset synchronizers are bypassed, so the tester drives every register's reset from the pins and keeps both resets still while it shifts and captures"

[[crossing]]
scheme = "other"
from = ["ring_sel", "ring_ce", "ring_se", "ring_ue", "u_ring.u_sib_bist.shift_cell", "u_part3.ring_so"]
modes = ["capture", "shift"]
reason = "In test mode the partitions' ring runs on their group clock, which their functional timing view cannot show. These pins are timed against that clock at the partition level"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
to = ["u_part*.rst_n", "u_part*.ring_rst_n"]
reason = "Each partition releases both resets through its own two-stage synchronizers, which its own crossing check covers"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "Asserted asynchronously and released through the two-stage reset synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.ring_active", "u_ring.bist_run_register", "u_ring.config_wait_register", "u_ring.u_config_tx.request_register", "u_ring.u_config_rx.acknowledge_register", "u_ring.u_e1_tx.request_register", "u_ring.e1_written_register", "u_ring.u_snapshot.u_tx.request_register", "u_ring.u_snapshot.u_rx.acknowledge_register"]
reason = "Single-bit flags and the requests and acknowledges of the ring handshakes, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.config_holding", "u_ring.e1_holding"]
to = ["u_ring.config_core", "u_ring.e1_core"]
reason = "Configuration and E1 words are held in the ring for the whole handshake, and the core takes them through a clock gate opened by the synchronized request"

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
reason = "Scan flip-flops, lockup latches and retiming flip-flops are added after the floorplan, and the chains are stitched after placement. scan_en and the scan inputs are held low in functional use"

# ALLOWED STRUCTURES
[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "Negative-level lockup latches on clk start the scan chains of stagger groups 1 to 3, so that a chain can enter a later group without a hold race"

# COVERAGE EXCLUSIONS
[[coverage.exclude]]
module = "ddmp_part_code"
text = ["assign rotate1 = offset[0]", "assign rotate2 = offset[1]"]
reason = "The pass offset is (p L) mod 64, a multiple of 4 at LANES = 28, so the two lowest rotation stages never shift"
