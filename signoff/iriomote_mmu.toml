# ============================================================================
# iriomote_mmu.toml : sign-off configuration of the flat block
# ============================================================================

include = "signoff/iriomote_mmu.limits.toml"
design  = "design.json"

# Layout results
[files]
synth = "build/flow/1_synth/iriomote_mmu.v"
def   = "build/flow/6_final/iriomote_mmu.def"
gds   = "build/flow/6_final/iriomote_mmu.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/iriomote_mmu_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/iriomote_mmu_shift.sdc"]

# SRAMs of the kit
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# Scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched after global placement"
